// Mask of each primitive and its survivor decision. The pass bits of a
// block are ORed into the block's region bit in cycle 4, and at the last
// block of a primitive the mask is either pushed to the output queue or, for
// a passing less-type or greater-type primitive of an open bin, stored as a
// survivor record in cycle 5.
module hzc_mask_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        block_valid,
    input  wire [5:0]  block_region,
    input  wire        block_first,
    input  wire        block_last,
    input  wire        block_storable,
    input  wire [63:0] block_record,
    input  wire [15:0] pass,
    input  wire        bin_begin,
    input  wire        bin_close,
    output wire        push,
    output wire [63:0] push_bits,
    output wire [23:0] push_tag,
    output wire        store,
    output wire [9:0]  store_index,
    output wire [63:0] store_data,
    output wire [10:0] survivors,
    output wire [31:0] culled_count,
    output wire [31:0] spill_count
);

    // Stage 3, pass bits arrive
    reg        valid3;
    reg [5:0]  region3;
    reg        first3;
    reg        last3;
    reg        storable3;
    reg [63:0] record3;

    wire stage3_clock;

    hzc_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (block_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage3_clock)
    );

    always @(posedge clk) begin
        if (reset)
            valid3 <= 1'b0;
        else
            valid3 <= block_valid;
    end

    always @(posedge stage3_clock) begin
        region3 <= block_region;
        first3 <= block_first;
        last3 <= block_last;
        storable3 <= block_storable;
        record3 <= block_record;
    end

    // Mask so far, cycle 4
    reg [63:0] accumulator;

    wire block_pass = |pass;
    wire [63:0] region_bit = {63'd0, block_pass} << region3;
    wire [63:0] mask = (first3 ? 64'd0 : accumulator) | region_bit;
    wire zero = !block_pass & (first3 | (accumulator == 64'd0));

    wire accumulator_clock;

    hzc_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (valid3),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (accumulator_clock)
    );

    always @(posedge accumulator_clock) begin
        accumulator <= mask;
    end

    // Stage 4, decision
    reg        decide4;
    reg [63:0] mask4;
    reg        zero4;
    reg        storable4;
    reg [63:0] record4;

    wire stage4_clock;

    hzc_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (valid3 & last3),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage4_clock)
    );

    always @(posedge clk) begin
        if (reset)
            decide4 <= 1'b0;
        else
            decide4 <= valid3 & last3;
    end

    always @(posedge stage4_clock) begin
        mask4 <= mask;
        zero4 <= zero;
        storable4 <= storable3;
        record4 <= record3;
    end

    // Emit or store, cycle 5
    reg [10:0] stored;
    reg [31:0] culled;
    reg [31:0] spilled;

    wire full = stored[10];
    wire candidate = decide4 & storable4 & !zero4;
    wire keep = candidate & !full;
    wire emit = decide4 & !keep;

    always @(posedge clk) begin
        if (reset | bin_close)
            stored <= 11'd0;
        else if (keep)
            stored <= stored + 11'd1;
    end

    always @(posedge clk) begin
        if (reset | bin_begin) begin
            culled <= 32'd0;
            spilled <= 32'd0;
        end else begin
            if (emit & zero4)
                culled <= culled + 32'd1;
            if (candidate & full)
                spilled <= spilled + 32'd1;
        end
    end

    assign push = emit;
    assign push_bits = mask4;
    assign push_tag = record4[63:40];
    assign store = keep;
    assign store_index = stored[9:0];
    assign store_data = record4;
    assign survivors = stored;
    assign culled_count = culled;
    assign spill_count = spilled;

endmodule
