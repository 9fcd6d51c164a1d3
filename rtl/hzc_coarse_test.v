// Level-1 coarse test and the valid bits of both pyramid levels. The test
// rule is decoded in cycle 0 and the level-1 word is compared in cycle 1,
// where the result gates the level-0 read. A block not yet written in the
// bin reads as the clear depth, for which the result is also found in
// cycle 0, so the valid bit only picks between two finished results.
module hzc_coarse_test (
    input  wire        clk,
    input  wire        reset,

    input  wire        issue_valid,
    input  wire [7:0]  issue_index,
    input  wire [2:0]  issue_func,
    input  wire [15:0] issue_zmin,
    input  wire [15:0] issue_zmax,
    input  wire        issue_read,
    input  wire        issue_coarse,
    input  wire [15:0] clear_depth,
    input  wire        bin_begin,

    input  wire [7:0]  stage0_index,
    input  wire [15:0] stage0_zmin,
    input  wire [15:0] stage0_zmax,
    input  wire [31:0] l1_read_data,
    input  wire        l1_enable,
    input  wire        l1_write,
    input  wire [7:0]  l1_address,
    input  wire        l0_write,
    input  wire [7:0]  l0_address,

    output wire        level0_read,
    output wire        coarse_culled,
    output wire        level0_valid
);

    // Valid bits
    reg [255:0] l1_valid_bits;
    reg [255:0] l0_valid_bits;

    always @(posedge clk) begin
        if (bin_begin) begin
            l1_valid_bits <= 256'd0;
            l0_valid_bits <= 256'd0;
        end else begin
            if (l1_enable & l1_write)
                l1_valid_bits[l1_address] <= 1'b1;
            if (l0_write)
                l0_valid_bits[l0_address] <= 1'b1;
        end
    end

    // Rule, cycle 0
    wire check_max = (issue_func == 3'd1) | (issue_func == 3'd2) | (issue_func == 3'd3);
    wire check_min = (issue_func == 3'd2) | (issue_func == 3'd4) | (issue_func == 3'd6);
    wire max_strict = (issue_func == 3'd1);
    wire min_strict = (issue_func == 3'd4);

    wire clear_max_fail = (issue_zmin > clear_depth) | (max_strict & (issue_zmin == clear_depth));
    wire clear_min_fail = (issue_zmax < clear_depth) | (min_strict & (issue_zmax == clear_depth));

    reg read_pending;
    reg coarse_pending;
    reg rule_max;
    reg rule_min;
    reg rule_max_strict;
    reg rule_min_strict;
    reg clear_cull;
    reg l1_valid;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            coarse_pending <= 1'b0;
        end else begin
            read_pending <= issue_valid & issue_read;
            coarse_pending <= issue_valid & issue_coarse;
        end
    end

    always @(posedge clk) begin
        rule_max <= check_max;
        rule_min <= check_min;
        rule_max_strict <= max_strict;
        rule_min_strict <= min_strict;
        clear_cull <= (check_max & clear_max_fail) | (check_min & clear_min_fail);
        l1_valid <= l1_valid_bits[issue_index];
    end

    // Test, cycle 1
    wire [15:0] l1_min = l1_read_data[15:0];
    wire [15:0] l1_max = l1_read_data[31:16];

    wire max_fail = (stage0_zmin > l1_max) | (rule_max_strict & (stage0_zmin == l1_max));
    wire min_fail = (stage0_zmax < l1_min) | (rule_min_strict & (stage0_zmax == l1_min));
    wire data_cull = (rule_max & max_fail) | (rule_min & min_fail);

    assign coarse_culled = coarse_pending & (l1_valid ? data_cull : clear_cull);
    assign level0_read = read_pending & !coarse_culled;

    // Level-0 valid bit, sampled with the read
    reg l0_valid;

    always @(posedge clk) begin
        l0_valid <= l0_valid_bits[stage0_index];
    end

    assign level0_valid = l0_valid;

endmodule
