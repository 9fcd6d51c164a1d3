// Level-1 bounds of an updated block, the min and max over its 16 merged
// tiles in two stages: each tile row in cycle 4, the four rows in cycle 5.
// Every minimum of four is taken from all six pairwise comparisons at once,
// so a stage is one comparator and a one-hot select deep.
module hzc_l1_reduce (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire [511:0] merged,
    input  wire [4:3]   stage_writer,
    output wire [31:0]  write_data
);

    function [15:0] smallest;
        input [63:0] value;
        reg [15:0] a;
        reg [15:0] b;
        reg [15:0] c;
        reg [15:0] d;
        reg a_b;
        reg a_c;
        reg a_d;
        reg b_c;
        reg b_d;
        reg c_d;
        begin
            a = value[15:0];
            b = value[31:16];
            c = value[47:32];
            d = value[63:48];
            a_b = a <= b;
            a_c = a <= c;
            a_d = a <= d;
            b_c = b <= c;
            b_d = b <= d;
            c_d = c <= d;
            smallest = ({16{a_b & a_c & a_d}} & a)
                     | ({16{!a_b & b_c & b_d}} & b)
                     | ({16{!a_c & !b_c & c_d}} & c)
                     | ({16{!a_d & !b_d & !c_d}} & d);
        end
    endfunction

    function [15:0] largest;
        input [63:0] value;
        reg [15:0] a;
        reg [15:0] b;
        reg [15:0] c;
        reg [15:0] d;
        reg a_b;
        reg a_c;
        reg a_d;
        reg b_c;
        reg b_d;
        reg c_d;
        begin
            a = value[15:0];
            b = value[31:16];
            c = value[47:32];
            d = value[63:48];
            a_b = a >= b;
            a_c = a >= c;
            a_d = a >= d;
            b_c = b >= c;
            b_d = b >= d;
            c_d = c >= d;
            largest = ({16{a_b & a_c & a_d}} & a)
                    | ({16{!a_b & b_c & b_d}} & b)
                    | ({16{!a_c & !b_c & c_d}} & c)
                    | ({16{!a_d & !b_d & !c_d}} & d);
        end
    endfunction

    // Gated clocks
    wire row_clock;
    wire block_clock;

    hzc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (stage_writer[3]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (row_clock)
    );

    hzc_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (stage_writer[4]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (block_clock)
    );

    // Row bounds, cycle 4
    reg [63:0] row_min;
    reg [63:0] row_max;

    integer row;

    always @(posedge row_clock) begin
        for (row = 0; row < 4; row = row + 1) begin
            row_min[16*row +: 16] <= smallest({merged[128*row+96 +: 16], merged[128*row+64 +: 16],
                                               merged[128*row+32 +: 16], merged[128*row +: 16]});
            row_max[16*row +: 16] <= largest({merged[128*row+112 +: 16], merged[128*row+80 +: 16],
                                              merged[128*row+48 +: 16], merged[128*row+16 +: 16]});
        end
    end

    // Block bounds, cycle 5
    reg [15:0] block_min;
    reg [15:0] block_max;

    always @(posedge block_clock) begin
        block_min <= smallest(row_min);
        block_max <= largest(row_max);
    end

    assign write_data = {block_max, block_min};

endmodule
