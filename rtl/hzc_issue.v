// Pipeline control of the pyramid. A block issued by the walker moves one
// stage a cycle, with its level-1 read at edge 0, level-0 read at edge 1,
// merge in cycle 3, level-1 write at edge 6 and level-0 write at edge 7.
// An updating block reserves issue cycle 6 after its own, which frees both
// macros for its writes. The forwarding match is computed in cycle 2 from
// the block indices of the updating blocks in stages 2 to 6.
module hzc_issue (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    input  wire        issue_valid,
    input  wire [7:0]  issue_index,
    input  wire [15:0] issue_touched,
    input  wire [15:0] issue_covered,
    input  wire [2:0]  issue_func,
    input  wire [15:0] issue_zmin,
    input  wire [15:0] issue_zmax,
    input  wire        issue_test,
    input  wire        issue_update,
    input  wire        issue_coarse,
    input  wire        issue_first,
    input  wire        issue_last,
    input  wire        issue_retest,
    input  wire        issue_storable,
    input  wire [63:0] issue_record,
    output wire        slot_reserved,
    output wire        pipeline_empty,
    output wire        finish,

    output wire [7:0]  stage0_index,
    input  wire        level0_read,
    input  wire        coarse_culled,

    output wire        l1_enable,
    output wire        l1_write,
    output wire [7:0]  l1_address,
    output wire [3:0]  l0_enable,
    output wire [3:0]  l0_write,
    output wire [31:0] l0_address,

    output wire [3:0]  read_load,
    output wire [6:2]  stage_writer,
    output wire [5:0]  forward_match,
    output wire        lane_load,
    output wire [2:0]  lane_func,
    output wire [15:0] lane_zmin,
    output wire [15:0] lane_zmax,
    output wire        lane_test,
    output wire        lane_update,
    output wire        lane_culled,
    output wire [15:0] lane_touched,
    output wire [15:0] lane_covered,

    output wire        block_valid,
    output wire [5:0]  block_region,
    output wire        block_first,
    output wire        block_last,
    output wire        block_storable,
    output wire [63:0] block_record
);

    // Write bubble reservation, bit k for the cycle k ahead
    reg [5:1] reserved;

    always @(posedge clk) begin
        if (reset)
            reserved <= 5'd0;
        else
            reserved <= {issue_valid & issue_update, reserved[5:2]};
    end

    assign slot_reserved = reserved[1];

    reg [6:0] valid;
    reg [6:1] writer;
    reg [3:0] read_rows;

    // Gated clocks of the wide stages
    wire [2:0] payload_clock;

    hzc_clock_gate u_stage0_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (payload_clock[0])
    );

    hzc_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (valid[0]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (payload_clock[1])
    );

    hzc_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid[1]),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (payload_clock[2])
    );

    // Stage 0, coarse test and level-0 read
    reg [7:0]  stage0_index_reg;
    reg [15:0] stage0_touched;
    reg [15:0] stage0_covered;
    reg [2:0]  stage0_func;
    reg [15:0] stage0_zmin;
    reg [15:0] stage0_zmax;
    reg        stage0_test;
    reg        stage0_update;
    reg [3:0]  stage0_rows;
    reg        stage0_first;
    reg        stage0_last;
    reg        stage0_retest;
    reg        stage0_storable;
    reg [63:0] stage0_record;

    always @(posedge payload_clock[0]) begin
        stage0_index_reg <= issue_index;
        stage0_touched <= issue_touched;
        stage0_covered <= issue_covered;
        stage0_func <= issue_func;
        stage0_zmin <= issue_zmin;
        stage0_zmax <= issue_zmax;
        stage0_test <= issue_test;
        stage0_update <= issue_update;
        stage0_rows <= {|issue_touched[15:12], |issue_touched[11:8], |issue_touched[7:4], |issue_touched[3:0]}
                     | {4{issue_update}};
        stage0_first <= issue_first;
        stage0_last <= issue_last;
        stage0_retest <= issue_retest;
        stage0_storable <= issue_storable;
        stage0_record <= issue_record;
    end

    // Valid and writer flags, stages 0 to 6
    always @(posedge clk) begin
        if (reset) begin
            valid <= 7'd0;
            writer <= 6'd0;
            read_rows <= 4'd0;
        end else begin
            valid <= {valid[5:0], issue_valid};
            writer <= {writer[5:1], stage0_update & level0_read};
            read_rows <= level0_read ? stage0_rows : 4'd0;
        end
    end

    // Stage 1, level-0 data arrives
    reg [7:0]  stage1_index;
    reg [15:0] stage1_touched;
    reg [15:0] stage1_covered;
    reg [2:0]  stage1_func;
    reg [15:0] stage1_zmin;
    reg [15:0] stage1_zmax;
    reg        stage1_test;
    reg        stage1_culled;
    reg        stage1_first;
    reg        stage1_last;
    reg        stage1_retest;
    reg        stage1_storable;
    reg [63:0] stage1_record;

    always @(posedge payload_clock[1]) begin
        stage1_index <= stage0_index_reg;
        stage1_touched <= stage0_touched;
        stage1_covered <= stage0_covered;
        stage1_func <= stage0_func;
        stage1_zmin <= stage0_zmin;
        stage1_zmax <= stage0_zmax;
        stage1_test <= stage0_test;
        stage1_culled <= coarse_culled;
        stage1_first <= stage0_first;
        stage1_last <= stage0_last;
        stage1_retest <= stage0_retest;
        stage1_storable <= stage0_storable;
        stage1_record <= stage0_record;
    end

    // Stage 2, lanes; the bank slices keep their own copies of the lane
    // fields, so only the mask unit's fields stay here
    reg [7:0]  stage2_index;
    reg        stage2_first;
    reg        stage2_last;
    reg        stage2_retest;
    reg        stage2_storable;
    reg [63:0] stage2_record;

    always @(posedge payload_clock[2]) begin
        stage2_index <= stage1_index;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_retest <= stage1_retest;
        stage2_storable <= stage1_storable;
        stage2_record <= stage1_record;
    end

    // Stages 3 to 6, write-back
    reg [7:0] stage3_index;
    reg [7:0] stage4_index;
    reg [7:0] stage5_index;
    reg [7:0] stage6_index;
    reg [6:3] finishing;

    always @(posedge clk) begin
        stage3_index <= stage2_index;
        stage4_index <= stage3_index;
        stage5_index <= stage4_index;
        stage6_index <= stage5_index;
        finishing <= {finishing[5:3], stage2_last & !stage2_retest};
    end

    assign finish = valid[6] & finishing[6];
    assign pipeline_empty = !issue_valid & (valid == 7'd0);

    // Macro slots
    assign l1_enable = (issue_valid & issue_coarse) | writer[5];
    assign l1_write = writer[5];
    assign l1_address = writer[5] ? stage5_index : issue_index;

    assign l0_enable = ({4{level0_read}} & stage0_rows) | {4{writer[6]}};
    assign l0_write = {4{writer[6]}};
    assign l0_address = {4{writer[6] ? stage6_index : stage0_index_reg}};

    // Forwarding match, youngest source first
    wire [5:1] source_match;

    assign source_match[1] = writer[2] & (stage2_index == stage1_index);
    assign source_match[2] = writer[3] & (stage3_index == stage1_index);
    assign source_match[3] = writer[4] & (stage4_index == stage1_index);
    assign source_match[4] = writer[5] & (stage5_index == stage1_index);
    assign source_match[5] = writer[6] & (stage6_index == stage1_index);

    assign forward_match[0] = (source_match == 5'd0);
    assign forward_match[1] = source_match[1];
    assign forward_match[2] = source_match[2] & !source_match[1];
    assign forward_match[3] = source_match[3] & (source_match[2:1] == 2'd0);
    assign forward_match[4] = source_match[4] & (source_match[3:1] == 3'd0);
    assign forward_match[5] = source_match[5] & (source_match[4:1] == 4'd0);

    // Outputs
    assign stage0_index = stage0_index_reg;

    assign read_load = read_rows;
    assign stage_writer = writer[6:2];

    assign lane_load = valid[1];
    assign lane_func = stage1_func;
    assign lane_zmin = stage1_zmin;
    assign lane_zmax = stage1_zmax;
    assign lane_test = stage1_test;
    assign lane_update = writer[1];
    assign lane_culled = stage1_culled;
    assign lane_touched = stage1_touched;
    assign lane_covered = stage1_covered;

    assign block_valid = valid[2];
    // A block lies in one region, bit 8 * (by >> 1) + (bx >> 1)
    assign block_region = {stage2_index[7:5], stage2_index[3:1]};
    assign block_first = stage2_first;
    assign block_last = stage2_last;
    assign block_storable = stage2_storable;
    assign block_record = stage2_record;

endmodule
