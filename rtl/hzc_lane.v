// Depth test and merge of one tile, with the depth function decoded a cycle
// earlier into one-hot rule and merge flags
module hzc_lane (
    input  wire [31:0] tile,
    input  wire [15:0] zmin,
    input  wire [15:0] zmax,
    input  wire        flat_primitive,
    input  wire        pass_all,
    input  wire        rule_less,
    input  wire        rule_lequal,
    input  wire        rule_equal,
    input  wire        rule_greater,
    input  wire        rule_gequal,
    input  wire        rule_notequal,
    input  wire        merge_less,
    input  wire        merge_greater,
    input  wire        merge_replace,
    input  wire        culled,
    input  wire        touched,
    input  wire        covered,
    output wire        pass,
    output wire [31:0] merged
);

    wire [15:0] tile_min = tile[15:0];
    wire [15:0] tile_max = tile[31:16];

    // Comparisons
    wire zmin_below_max = zmin < tile_max;
    wire zmin_at_max = zmin == tile_max;
    wire zmax_above_min = zmax > tile_min;
    wire zmax_at_min = zmax == tile_min;
    wire zmin_below_min = zmin < tile_min;
    wire zmax_above_max = zmax > tile_max;
    wire flat = flat_primitive & zmax_at_min & (tile_min == tile_max);

    // Test
    wire can_pass = pass_all
                  | (rule_less & zmin_below_max)
                  | (rule_lequal & (zmin_below_max | zmin_at_max))
                  | (rule_equal & (zmin_below_max | zmin_at_max) & (zmax_above_min | zmax_at_min))
                  | (rule_greater & zmax_above_min)
                  | (rule_gequal & (zmax_above_min | zmax_at_min))
                  | (rule_notequal & !flat);

    assign pass = touched & !culled & can_pass;

    // Update
    wire [15:0] lower_min = zmin_below_min ? zmin : tile_min;
    wire [15:0] raised_min = zmin_below_min ? tile_min : zmin;
    wire [15:0] lower_max = zmax_above_max ? tile_max : zmax;
    wire [15:0] raised_max = zmax_above_max ? zmax : tile_max;

    wire take_lower_min = merge_less | (merge_replace & !covered);
    wire take_raised_min = merge_greater & covered;
    wire take_zmin = merge_replace & covered;
    wire take_lower_max = merge_less & covered;
    wire take_raised_max = merge_greater | (merge_replace & !covered);
    wire take_zmax = merge_replace & covered;

    wire [15:0] new_min = take_lower_min ? lower_min
                        : take_raised_min ? raised_min
                        : take_zmin ? zmin
                        : tile_min;
    wire [15:0] new_max = take_lower_max ? lower_max
                        : take_raised_max ? raised_max
                        : take_zmax ? zmax
                        : tile_max;

    assign merged = pass ? {new_max, new_min} : tile;

endmodule
