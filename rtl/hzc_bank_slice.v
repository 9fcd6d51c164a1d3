// One level-0 bank's row of a block: read register, forwarding registers,
// the 6:1 forwarding mux and four lanes with their own control registers.
// The read register takes the macro data in cycle 2, or the clear depth for
// a block not yet written in the bin. In cycle 3 each lane merges onto the
// youngest older update of the same block, picked by a one-hot select
// registered in cycle 2, and the merged row of an updating block then walks
// through stages 3 to 6 and the write-hold register, the forwarding sources.
module hzc_bank_slice (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire [127:0] read_data,
    input  wire         level0_valid,
    input  wire [15:0]  clear_depth,
    input  wire         read_load,
    input  wire [6:2]   stage_writer,
    input  wire [5:0]   forward_match,
    input  wire         lane_load,
    input  wire [2:0]   func,
    input  wire [15:0]  zmin,
    input  wire [15:0]  zmax,
    input  wire         test,
    input  wire         update,
    input  wire         culled,
    input  wire [3:0]   touched,
    input  wire [3:0]   covered,
    output wire [127:0] merged,
    output wire [3:0]   pass,
    output wire [127:0] write_data
);

    // Gated clocks of the wide registers
    wire read_clock;
    wire [6:3] stage_clock;
    wire hold_clock;

    hzc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (read_clock)
    );

    hzc_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage_writer[2]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage_clock[3])
    );

    hzc_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage_writer[3]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage_clock[4])
    );

    hzc_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage_writer[4]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage_clock[5])
    );

    hzc_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage_writer[5]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (stage_clock[6])
    );

    hzc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (stage_writer[6]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (hold_clock)
    );

    // Read register
    reg [127:0] read_row;

    always @(posedge read_clock) begin
        read_row <= level0_valid ? read_data : {4{clear_depth, clear_depth}};
    end

    // Forwarding select and lane controls, a copy in each slice
    // A row that is neither touched nor updated ignores both, so each copy
    // loads only for its own row. The copies then differ, and synthesis
    // keeps them apart instead of merging them into one wide fanout.
    wire lane_clock;

    hzc_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_load & ((touched != 4'd0) | update)),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (lane_clock)
    );

    reg [4:0]  older_select;
    reg [3:0]  recent_select;
    reg [15:0] lane_zmin;
    reg [15:0] lane_zmax;
    reg        flat_primitive;
    reg        pass_all;
    reg        rule_less;
    reg        rule_lequal;
    reg        rule_equal;
    reg        rule_greater;
    reg        rule_gequal;
    reg        rule_notequal;
    reg        merge_less;
    reg        merge_greater;
    reg        merge_replace;
    reg        lane_culled;
    reg [3:0]  lane_touched;
    reg [3:0]  lane_covered;

    // The stage-3 select has a copy in each lane, loaded only when that
    // lane's tile matters, which cuts its fanout to one tile and keeps the
    // copies apart in synthesis.
    integer lane;

    always @(posedge read_clock) begin
        older_select <= {forward_match[5:2], forward_match[0]};
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (touched[lane] | update)
                recent_select[lane] <= forward_match[1];
        end
    end

    always @(posedge clk) begin
        lane_touched <= touched;
    end

    // Function decoded to one-hot flags
    always @(posedge lane_clock) begin
        lane_zmin <= zmin;
        lane_zmax <= zmax;
        flat_primitive <= (zmin == zmax);
        pass_all <= !test | (func == 3'd7);
        rule_less <= test & (func == 3'd1);
        rule_lequal <= test & (func == 3'd3);
        rule_equal <= test & (func == 3'd2);
        rule_greater <= test & (func == 3'd4);
        rule_gequal <= test & (func == 3'd6);
        rule_notequal <= test & (func == 3'd5);
        merge_less <= update & ((func == 3'd1) | (func == 3'd3));
        merge_greater <= update & ((func == 3'd4) | (func == 3'd6));
        merge_replace <= update & ((func == 3'd5) | (func == 3'd7));
        lane_culled <= culled;
        lane_covered <= covered;
    end

    // Forwarding sources
    reg [127:0] stage3_row;
    reg [127:0] stage4_row;
    reg [127:0] stage5_row;
    reg [127:0] stage6_row;
    reg [127:0] hold_row;

    // The stage-3 source closes the back-to-back loop through the lanes, so
    // it enters the mux last and the other five are combined ahead of it.
    wire [127:0] older_row = ({128{older_select[0]}} & read_row)
                           | ({128{older_select[1]}} & stage4_row)
                           | ({128{older_select[2]}} & stage5_row)
                           | ({128{older_select[3]}} & stage6_row)
                           | ({128{older_select[4]}} & hold_row);

    // Lanes
    wire [127:0] lane_row;
    wire [3:0]   lane_pass;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_lane
            hzc_lane u_lane (
                .tile           (recent_select[column] ? stage3_row[32*column+31:32*column]
                                                       : older_row[32*column+31:32*column]),
                .zmin           (lane_zmin),
                .zmax           (lane_zmax),
                .flat_primitive (flat_primitive),
                .pass_all       (pass_all),
                .rule_less      (rule_less),
                .rule_lequal    (rule_lequal),
                .rule_equal     (rule_equal),
                .rule_greater   (rule_greater),
                .rule_gequal    (rule_gequal),
                .rule_notequal  (rule_notequal),
                .merge_less     (merge_less),
                .merge_greater  (merge_greater),
                .merge_replace  (merge_replace),
                .culled         (lane_culled),
                .touched        (lane_touched[column]),
                .covered        (lane_covered[column]),
                .pass           (lane_pass[column]),
                .merged         (lane_row[32*column+31:32*column])
            );
        end
    endgenerate

    // Merged row and its write path
    reg [3:0] pass_bits;

    always @(posedge clk) begin
        pass_bits <= lane_pass;
    end

    always @(posedge stage_clock[3]) begin
        stage3_row <= lane_row;
    end

    always @(posedge stage_clock[4]) begin
        stage4_row <= stage3_row;
    end

    always @(posedge stage_clock[5]) begin
        stage5_row <= stage4_row;
    end

    always @(posedge stage_clock[6]) begin
        stage6_row <= stage5_row;
    end

    always @(posedge hold_clock) begin
        hold_row <= stage6_row;
    end

    assign merged = stage3_row;
    assign pass = pass_bits;
    assign write_data = stage6_row;

endmodule
