// Four-state reset check of hzc: every register starts unknown and every
// clock-gate latch starts closed; after the minimum resets no control output
// may be unknown, and one bin must give a known mask and register read.
`timescale 1ns/1ps
module xcheck_tb;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg          prim_valid = 1'b0;
    reg  [127:0] prim_data = 128'd0;
    reg          mask_ready = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         prim_ready;
    wire         mask_valid;
    wire [63:0]  mask_bits;
    wire [23:0]  mask_tag;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire [7:0]   scan_out;

    integer      core_cycle = 0;
    integer      errors = 0;
    integer      masks = 0;
    reg          checking = 1'b0;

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
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .reg_ack    (reg_ack),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // Control outputs
    always @(negedge clk_core) begin
        core_cycle = core_cycle + 1;
        if (checking && (^{prim_ready, mask_valid, scan_out} === 1'bx)) begin
            $display("XCHECK FAIL: unknown control output at core cycle %0d: prim_ready=%b mask_valid=%b scan_out=%b",
                     core_cycle, prim_ready, mask_valid, scan_out);
            errors = errors + 1;
        end
        if (checking && mask_valid === 1'b1 && mask_ready && (^{mask_bits, mask_tag} === 1'bx)) begin
            $display("XCHECK FAIL: unknown mask word at core cycle %0d: %h %h", core_cycle, mask_tag, mask_bits);
            errors = errors + 1;
        end
        if (checking && mask_valid === 1'b1 && mask_ready)
            masks = masks + 1;
    end

    always @(negedge clk_reg) begin
        if (checking && (reg_ack === 1'bx)) begin
            $display("XCHECK FAIL: unknown reg_ack at %0t", $time);
            errors = errors + 1;
        end
        if (checking && reg_ack === 1'b1 && (^reg_rdata === 1'bx)) begin
            $display("XCHECK FAIL: unknown reg_rdata at %0t", $time);
            errors = errors + 1;
        end
    end

    task send(input [127:0] word);
        begin
            @(posedge clk_core);
            #0.1;
            prim_data = word;
            prim_valid = 1'b1;
            @(posedge clk_core);
            while (prim_ready !== 1'b1)
                @(posedge clk_core);
            #0.1;
            prim_valid = 1'b0;
        end
    endtask

    task read_register(input [7:0] address);
        integer wait_cycles;
        begin
            @(posedge clk_reg);
            #0.1;
            reg_addr = address;
            reg_write = 1'b0;
            reg_req = 1'b1;
            wait_cycles = 0;
            @(posedge clk_reg);
            while (reg_ack !== 1'b1 && wait_cycles < 200) begin
                @(posedge clk_reg);
                wait_cycles = wait_cycles + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("XCHECK FAIL: no reg_ack for address %h", address);
                errors = errors + 1;
            end
            #0.1;
            reg_req = 1'b0;
        end
    endtask

    initial begin
        // Minimum resets from the unknown start
        repeat (4) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (16 - 9) @(posedge clk_core);
        checking = 1'b1;
        repeat (9) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (20) @(posedge clk_core);
        mask_ready = 1'b1;

        // One bin: begin, a LESS primitive with writes over one block, end
        send({2'd1, 24'd0, 3'd0, 1'b0, 16'hffff, 16'd0, 24'd0, 24'd0, 1'b0, 17'd0});
        send({2'd0, 24'h00abcd, 3'd1, 1'b1, 16'h1000, 16'h2000, 6'd0, 6'd0, 6'd3, 6'd3, 6'd0, 6'd0, 6'd3, 6'd3, 1'b1, 17'd0});
        send({2'd2, 126'd0});
        repeat (200) @(posedge clk_core);
        read_register(8'h00);
        read_register(8'h02);
        repeat (20) @(posedge clk_core);

        if (masks != 1) begin
            $display("XCHECK FAIL: %0d mask words seen, 1 expected", masks);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000;
        $display("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
