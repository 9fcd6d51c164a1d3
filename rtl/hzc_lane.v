// Depth test and merge of one tile
module hzc_lane (
    input  wire [31:0] tile,
    input  wire [2:0]  func,
    input  wire [15:0] zmin,
    input  wire [15:0] zmax,
    input  wire        test,
    input  wire        update,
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
    wire flat = (zmin == zmax) & zmax_at_min & (tile_min == tile_max);

    // Test
    reg can_pass;

    always @(*) begin
        case (func)
            3'd0:    can_pass = 1'b0;
            3'd1:    can_pass = zmin_below_max;
            3'd2:    can_pass = (zmin_below_max | zmin_at_max) & (zmax_above_min | zmax_at_min);
            3'd3:    can_pass = zmin_below_max | zmin_at_max;
            3'd4:    can_pass = zmax_above_min;
            3'd5:    can_pass = !flat;
            3'd6:    can_pass = zmax_above_min | zmax_at_min;
            default: can_pass = 1'b1;
        endcase
    end

    assign pass = touched & !culled & (!test | can_pass);

    // Update
    wire [15:0] lower_min = zmin_below_min ? zmin : tile_min;
    wire [15:0] raised_min = zmin_below_min ? tile_min : zmin;
    wire [15:0] lower_max = zmax_above_max ? tile_max : zmax;
    wire [15:0] raised_max = zmax_above_max ? zmax : tile_max;

    reg [15:0] new_min;
    reg [15:0] new_max;

    always @(*) begin
        case (func)
            3'd1, 3'd3: begin
                new_min = lower_min;
                new_max = covered ? lower_max : tile_max;
            end
            3'd4, 3'd6: begin
                new_min = covered ? raised_min : tile_min;
                new_max = raised_max;
            end
            3'd5, 3'd7: begin
                new_min = covered ? zmin : lower_min;
                new_max = covered ? zmax : raised_max;
            end
            default: begin
                new_min = tile_min;
                new_max = tile_max;
            end
        endcase
    end

    assign merged = (update & pass) ? {new_max, new_min} : tile;

endmodule
