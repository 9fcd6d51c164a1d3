// Level-1 coarse test and the valid bits of both pyramid levels. The test
// rule is turned into two thresholds in cycle 0 and the level-1 word is
// compared in cycle 1, where the result gates the level-0 read. A block not
// yet written in the bin reads as the clear depth, whose result is found in
// cycle 0 already.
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

    // Thresholds, cycle 0
    // Each rule is turned into one magnitude compare against a 17-bit
    // threshold (cull when max < upper or min >= lower), so cycle 1 holds
    // no equality terms or rule selects behind the macro read.
    wire check_max = (issue_func == 3'd1) | (issue_func == 3'd2) | (issue_func == 3'd3);
    wire check_min = (issue_func == 3'd2) | (issue_func == 3'd4) | (issue_func == 3'd6);
    wire max_strict = (issue_func == 3'd1);
    wire min_strict = (issue_func == 3'd4);

    wire [16:0] upper = !check_max ? 17'd0
                      : max_strict ? {1'b0, issue_zmin} + 17'd1
                      : {1'b0, issue_zmin};
    wire [16:0] lower = !check_min ? 17'h10000
                      : min_strict ? {1'b0, issue_zmax}
                      : {1'b0, issue_zmax} + 17'd1;

    wire clear_cull = ({1'b0, clear_depth} < upper) | ({1'b0, clear_depth} >= lower);
    wire l1_valid = l1_valid_bits[issue_index];
    wire coarse = issue_valid & issue_coarse;

    reg        read_pending;
    reg        data_pending;
    reg        clear_result;
    reg [16:0] upper_bound;
    reg [16:0] lower_bound;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            data_pending <= 1'b0;
            clear_result <= 1'b0;
        end else begin
            read_pending <= issue_valid & issue_read;
            data_pending <= coarse & l1_valid;
            clear_result <= coarse & !l1_valid & clear_cull;
        end
    end

    always @(posedge clk) begin
        upper_bound <= upper;
        lower_bound <= lower;
    end

    // Test, cycle 1
    wire [15:0] l1_min = l1_read_data[15:0];
    wire [15:0] l1_max = l1_read_data[31:16];
    wire data_cull = ({1'b0, l1_max} < upper_bound) | ({1'b0, l1_min} >= lower_bound);

    assign coarse_culled = (data_pending & data_cull) | clear_result;
    assign level0_read = read_pending & !coarse_culled;

    // Level-0 valid bit, sampled with the read
    reg l0_valid;

    always @(posedge clk) begin
        l0_valid <= l0_valid_bits[stage0_index];
    end

    assign level0_valid = l0_valid;

endmodule
