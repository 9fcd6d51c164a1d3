// White-box checks of hzc rules that the ports cannot show
`timescale 1ns/1ps

// Every clock gate is open in every cycle in which its domain is in reset,
// so each gated flop sees its synchronous reset
module hzc_gate_check (
    input wire clk,
    input wire enable,
    input wire reset,
    input wire gclk
);

    reg latched_reset = 1'b0;
    reg latched_enable = 1'b0;
    reg [8*64-1:0] name;

    initial $sformat(name, "%m");

    always @(negedge clk) begin
        latched_reset = reset;
        latched_enable = enable;
    end

    always @(posedge clk) begin
        #0.1;
        if (latched_reset === 1'b1) begin
            hzc_whitebox_tb.gate_checks = hzc_whitebox_tb.gate_checks + 1;
            if (latched_enable === 1'b0)
                hzc_whitebox_tb.gate_checks_disabled = hzc_whitebox_tb.gate_checks_disabled + 1;
            if (gclk !== 1'b1)
                hzc_whitebox_tb.fail("clock gate closed in a reset cycle", name);
        end
    end

endmodule

// A lane's stage-3 select loads only when its tile is touched or the block
// updates, and otherwise keeps its value
module hzc_select_check (
    input wire       clk,
    input wire       reset,
    input wire       read_load,
    input wire [3:0] touched,
    input wire       update,
    input wire       recent,
    input wire [3:0] select
);

    reg [3:0] kept = 4'd0;
    reg [3:0] previous = 4'd0;
    reg [8*64-1:0] name;
    integer lane;

    initial $sformat(name, "%m");

    always @(negedge clk) begin
        // Selects start unknown in this simulator, so only a known value is held to
        for (lane = 0; lane < 4; lane = lane + 1)
            if (kept[lane] && previous[lane] !== 1'bx && select[lane] !== previous[lane])
                hzc_whitebox_tb.fail("stage-3 select loaded for a lane that is neither touched nor updated", name);

        // Cases in which a load would change the value
        for (lane = 0; lane < 4; lane = lane + 1) begin
            kept[lane] = (touched[lane] | update) === 1'b0;
            if (kept[lane] && (read_load | reset) === 1'b1 && select[lane] !== 1'bx && recent !== select[lane])
                hzc_whitebox_tb.select_events = hzc_whitebox_tb.select_events + 1;
        end
        previous = select;
    end

endmodule

module hzc_whitebox_tb;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg          prim_valid = 1'b0;
    reg  [127:0] prim_data = 128'd0;
    reg          mask_ready = 1'b1;
    wire         prim_ready;
    wire         mask_valid;
    wire [63:0]  mask_bits;
    wire [23:0]  mask_tag;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire [7:0]   scan_out;

    always #0.4545 clk_core = ~clk_core;
    always #2.0 clk_reg = ~clk_reg;

    hzc dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .prim_valid (prim_valid),
        .prim_ready (prim_ready),
        .prim_data  (prim_data),
        .mask_valid (mask_valid),
        .mask_ready (mask_ready),
        .mask_bits  (mask_bits),
        .mask_tag   (mask_tag),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (8'd0),
        .reg_wdata  (32'd0),
        .reg_rdata  (reg_rdata),
        .reg_ack    (reg_ack),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    integer errors = 0;
    integer gate_checks = 0;
    integer gate_checks_disabled = 0;
    integer select_events = 0;
    integer sweep_events = 0;
    integer coarse_reads = 0;
    integer primitives = 0;
    integer masks = 0;

    task fail(input [8*80-1:0] message, input [8*64-1:0] place);
        begin
            errors = errors + 1;
            $display("WHITEBOX FAIL: %0s at %0s, %0t", message, place, $realtime);
        end
    endtask

    // Clock gates of the core domain
    `define GATE(unit, gate) hzc_gate_check check_``unit``_``gate (.clk(clk_core), \
        .enable(dut.unit.gate.enable), .reset(dut.unit.gate.reset), .gclk(dut.unit.gate.gclk));
    `define SLICE_GATES(slice) \
        `GATE(slice, u_read_gate) `GATE(slice, u_stage3_gate) `GATE(slice, u_stage4_gate) \
        `GATE(slice, u_stage5_gate) `GATE(slice, u_stage6_gate) `GATE(slice, u_hold_gate) `GATE(slice, u_lane_gate)

    `GATE(u_walker, u_current_gate)
    `GATE(u_walker, u_issue_gate)
    `GATE(u_issue, u_stage0_gate)
    `GATE(u_issue, u_stage1_gate)
    `GATE(u_issue, u_stage2_gate)
    `GATE(u_l1_reduce, u_row_gate)
    `GATE(u_l1_reduce, u_block_gate)
    `GATE(u_mask_unit, u_stage3_gate)
    `GATE(u_mask_unit, u_accumulator_gate)
    `GATE(u_mask_unit, u_stage4_gate)
    `SLICE_GATES(u_slice0)
    `SLICE_GATES(u_slice1)
    `SLICE_GATES(u_slice2)
    `SLICE_GATES(u_slice3)

    // Stage-3 selects of every bank slice
    `define SELECT(slice) hzc_select_check check_``slice``_select (.clk(clk_core), .reset(dut.slice.reset), \
        .read_load(dut.slice.read_load), .touched(dut.slice.touched), .update(dut.slice.update), \
        .recent(dut.slice.forward_match[1]), .select(dut.slice.recent_select));

    `SELECT(u_slice0)
    `SELECT(u_slice1)
    `SELECT(u_slice2)
    `SELECT(u_slice3)

    // Level-1 reads. A retest block never reads level 1, and a block of the
    // oldest draw that tests with a rule that may cull always does.
    wire issued = dut.issue_valid === 1'b1;
    wire retest = dut.issue_retest === 1'b1;
    wire l1_read = dut.l1_enable === 1'b1 && dut.l1_write === 1'b0;
    wire culling_rule = dut.issue_func != 3'd0 && dut.issue_func != 3'd5 && dut.issue_func != 3'd7;
    wire may_cull = dut.u_walker.read_reg === 1'b1 && dut.u_walker.test_reg === 1'b1 && culling_rule
                    && dut.u_walker.draw_reg === dut.oldest_draw;

    always @(negedge clk_core) begin
        if (issued && retest && l1_read)
            fail("level-1 read for a retest block", "u_coarse");
        if (issued && retest && may_cull)
            sweep_events = sweep_events + 1;
        if (issued && !retest && may_cull) begin
            coarse_reads = coarse_reads + 1;
            if (!l1_read)
                fail("no level-1 read for a block of the oldest draw", "u_coarse");
        end
    end

    // Words and masks
    function [127:0] primitive_word(input [2:0] func, input write, input [15:0] depth,
                                    input [5:0] x0, input [5:0] y0, input [5:0] x1, input [5:0] y1);
        reg [23:0] tag;
        begin
            tag = primitives + 1;
            primitive_word = {2'd0, tag, func, write, depth, depth, x0, y0, x1, y1,
                              x0, y0, x1, y1, 1'b1, 17'd0};
        end
    endfunction

    reg [127:0] words [0:63];
    integer word_count = 0;
    integer word_next = 0;

    task push(input [127:0] word);
        begin
            words[word_count] = word;
            word_count = word_count + 1;
            if (word[127:126] == 2'd0)
                primitives = primitives + 1;
        end
    endtask

    always @(posedge clk_core) begin
        if (prim_valid && prim_ready === 1'b1)
            word_next = word_next + 1;
        if (mask_valid === 1'b1 && mask_ready)
            masks = masks + 1;
        #0.1;
        prim_valid = rst_core_n && word_next < word_count;
        prim_data = words[word_next];
    end

    task drain;
        begin
            while (word_next < word_count || masks < primitives)
                @(posedge clk_core);
            repeat (40) @(posedge clk_core);
        end
    endtask

    task core_reset(input integer cycles);
        begin
            @(posedge clk_core);
            #0.3;
            rst_core_n = 1'b0;
            repeat (cycles) @(posedge clk_core);
            #0.3;
            rst_core_n = 1'b1;
            repeat (8) @(posedge clk_core);
        end
    endtask

    // Each bin writes one block and then, from the next cycle, tests one
    // tile column of it, so the column's lanes take the stage-3 register and
    // the other three lanes of each row must keep their selects. The tests
    // pass and are stored, and the last draw has the retest's rule, so the
    // retest blocks belong to the oldest draw.
    task bin(input greater);
        begin
            push({2'd1, 24'd0, 3'd0, 1'b0, greater ? 16'h0000 : 16'h8000, 82'd0});
            push(primitive_word(greater ? 3'd4 : 3'd1, 1'b1, greater ? 16'hC000 : 16'h4000, 8, 8, 11, 11));
            push(primitive_word(greater ? 3'd6 : 3'd3, 1'b0, greater ? 16'hD000 : 16'h3000, 8, 8, 8, 11));
            push(primitive_word(greater ? 3'd6 : 3'd3, 1'b0, greater ? 16'h1000 : 16'h7000, 20, 20, 21, 21));
            push(primitive_word(greater ? 3'd6 : 3'd3, 1'b0, greater ? 16'hD000 : 16'h3000, 9, 10, 9, 10));
            push({2'd2, 126'd0});
            drain();
        end
    endtask

    initial begin
        // Minimum resets from power-up
        repeat (4) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (20) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (20) @(posedge clk_core);

        bin(1'b0);
        core_reset(16);
        bin(1'b1);

        // Mid-traffic reset, then one more bin
        push({2'd1, 24'd0, 3'd0, 1'b0, 16'hFFFF, 82'd0});
        repeat (8)
            push(primitive_word(3'd7, 1'b1, 16'h5000, 0, 0, 63, 15));
        repeat (30) @(posedge clk_core);
        core_reset(16);
        word_next = word_count;
        primitives = masks;
        bin(1'b0);

        // Each check must have met the case that it guards
        if (gate_checks_disabled == 0)
            fail("no reset cycle with a gate enable low", "bench");
        if (select_events == 0)
            fail("no kept select that a load would have changed", "bench");
        if (sweep_events == 0)
            fail("no retest block of the oldest draw", "bench");
        if (coarse_reads == 0)
            fail("no block of the oldest draw with a rule that may cull", "bench");
        if (masks != primitives)
            fail("masks missing", "bench");
        $display("gate checks %0d (%0d with the enable low), select events %0d, retest blocks %0d, coarse reads %0d, masks %0d",
                 gate_checks, gate_checks_disabled, select_events, sweep_events, coarse_reads, masks);
        if (errors == 0)
            $display("WHITEBOX PASS");
        else
            $display("WHITEBOX FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #40000;
        $display("WHITEBOX FAIL: watchdog");
        $finish;
    end

endmodule
