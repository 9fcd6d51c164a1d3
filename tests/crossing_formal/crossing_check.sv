// Register crossing of hzc from power-on, flops random, under free clock phases
`default_nettype none

module crossing_check;

    // Clocks
    // Each clock is high for one global step after at least one low step,
    // so a step with the clock high is a rising edge. Between two clk_reg
    // edges at least 4 clk_core edges fall strictly inside, and at most 5
    // fall after the first and up to the second, which holds for clk_reg
    // at 4.0 ns and clk_core from 0.833 ns to 0.909 ns at any phase.
    (* anyseq *) wire core_pulse;
    (* anyseq *) wire reg_pulse;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;

    always @($global_clock) begin
        clk_core <= !clk_core & core_pulse;
        clk_reg <= !clk_reg & reg_pulse;
    end

    reg [2:0] core_edges = 3'd0;
    reg       reg_started = 1'b0;

    always @($global_clock) begin
        if (clk_reg) begin
            core_edges <= 3'd0;
            reg_started <= 1'b1;
        end else begin
            core_edges <= core_edges + {2'd0, clk_core};
        end
    end

    always @(*) begin
        assume({1'b0, core_edges} + {3'd0, clk_core} <= 4'd5);
        if (clk_reg & reg_started)
            assume(core_edges >= 3'd4);
    end

    // Reset pins
    // A flop clocked at a step samples what its input was a step before, so
    // the edges that see a pin low are counted against the pin delayed by
    // one step. The counts allow for one edge lost in sampling the pin.
    localparam CORE_RESET_EDGES = `CORE_RESET_EDGES;
    localparam REG_RESET_EDGES = `REG_RESET_EDGES;

    (* anyseq *) wire core_pin_next;
    (* anyseq *) wire reg_pin_next;

    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg core_pin_before = 1'b0;
    reg reg_pin_before = 1'b0;
    reg [4:0] core_low_edges = 5'd0;
    reg [2:0] reg_low_edges = 3'd0;

    always @($global_clock) begin
        rst_core_n <= core_pin_next;
        rst_reg_n <= reg_pin_next;
        core_pin_before <= rst_core_n;
        reg_pin_before <= rst_reg_n;

        if (core_pin_before)
            core_low_edges <= 5'd0;
        else if (clk_core & core_low_edges != 5'd31)
            core_low_edges <= core_low_edges + 5'd1;

        if (reg_pin_before)
            reg_low_edges <= 3'd0;
        else if (clk_reg & reg_low_edges != 3'd7)
            reg_low_edges <= reg_low_edges + 3'd1;
    end

    always @(*) begin
        if (!core_pin_before & rst_core_n)
            assume({1'b0, core_low_edges} + {5'd0, clk_core} >= CORE_RESET_EDGES);
        if (!reg_pin_before & rst_reg_n)
            assume({1'b0, reg_low_edges} + {3'd0, clk_reg} >= REG_RESET_EDGES);
    end

    // Power-on order
    // Both pins are low from power-on, and rst_core_n first rises only after
    // POWER_ON_EDGES clk_reg edges have sampled rst_reg_n low. The register
    // side clears a random request only from its fourth edge, and the core
    // reset must last until the core side has seen that request fall.
    localparam POWER_ON_EDGES = `POWER_ON_EDGES;

    reg       core_pin_risen = 1'b0;
    reg [3:0] power_on_edges = 4'd0;

    always @($global_clock) begin
        if (rst_core_n)
            core_pin_risen <= 1'b1;
        if (clk_reg & !reg_pin_before & power_on_edges != 4'd15)
            power_on_edges <= power_on_edges + 4'd1;
    end

    always @(*)
        if (!core_pin_risen & rst_core_n)
            assume({1'b0, power_on_edges} + {4'd0, clk_reg & !reg_pin_before} >= POWER_ON_EDGES);

    // Design
    wire core_reset_early;
    wire core_reset;
    wire reg_reset_early;
    wire reg_reset;

    hzc_reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_n_pin   (rst_core_n),
        .reset_early (core_reset_early),
        .reset       (core_reset)
    );

    hzc_reset_sync u_reg_reset (
        .clk         (clk_reg),
        .rst_n_pin   (rst_reg_n),
        .reset_early (reg_reset_early),
        .reset       (reg_reset)
    );

    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    (* anyseq *) wire [31:0] status;
    (* anyseq *) wire [31:0] prim_count;
    (* anyseq *) wire [31:0] culled_count;
    (* anyseq *) wire [31:0] spill_count;

    wire        cull_enable;
    wire        retest_enable;
    wire        core_cull_enable;
    wire        core_retest_enable;
    wire        read_request;
    wire [2:0]  read_select;
    wire        core_write;
    wire [10:0] core_data;
    wire        read_done;
    wire [31:0] read_data;
    wire [10:0] survivor_limit;

    hzc_regs u_regs (
        .clk           (clk_reg),
        .reset_early   (reg_reset_early),
        .reset         (reg_reset),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .cull_enable   (cull_enable),
        .retest_enable (retest_enable),
        .read_request  (read_request),
        .read_select   (read_select),
        .core_write    (core_write),
        .core_data     (core_data),
        .read_done     (read_done),
        .read_data     (read_data)
    );

    hzc_reg_cdc u_reg_cdc (
        .reg_clk            (clk_reg),
        .reg_reset          (reg_reset),
        .core_clk           (clk_core),
        .core_reset         (core_reset),
        .read_request       (read_request),
`ifdef PORT_ACKNOWLEDGE
        .port_acknowledge   (reg_ack),
`endif
        .read_select        (read_select),
        .core_write         (core_write),
        .core_data          (core_data),
        .read_done          (read_done),
        .read_data          (read_data),
        .cull_enable        (cull_enable),
        .retest_enable      (retest_enable),
        .core_cull_enable   (core_cull_enable),
        .core_retest_enable (core_retest_enable),
        .survivor_limit     (survivor_limit),
        .status             (status),
        .prim_count         (prim_count),
        .culled_count       (culled_count),
        .spill_count        (spill_count)
    );

    // Port driver
    // A request holds its fields until its acknowledge cycle, and the next
    // one may start in the cycle after. No request starts before the
    // register logic has left its power-on reset, which it does only after
    // the pin has risen.
    (* anyseq *) wire        next_req;
    (* anyseq *) wire        next_write;
    (* anyseq *) wire [7:0]  next_addr;
    (* anyseq *) wire [31:0] next_wdata;

    reg reg_pin_risen = 1'b0;
    reg driver_enabled = 1'b0;

    always @($global_clock) begin
        if (rst_reg_n)
            reg_pin_risen <= 1'b1;
    end

    always @(posedge clk_reg) begin
        if (reg_pin_risen & !reg_reset & !reg_reset_early)
            driver_enabled <= 1'b1;
    end

    always @(posedge clk_reg) begin
        if (!reg_req | reg_ack) begin
            reg_req <= next_req & driver_enabled;
            reg_write <= next_write;
            reg_addr <= next_addr;
            reg_wdata <= next_wdata;
        end
    end

    wire limit_write = reg_req & reg_write & (reg_addr == 8'h06);

    // Values of the step before, which a clocked flop samples
    reg        reg_ack_before = 1'b0;
    reg        limit_write_before = 1'b0;
    reg [10:0] wdata_before = 11'd0;
    reg        core_reset_before = 1'b1;

    always @($global_clock) begin
        reg_ack_before <= reg_ack;
        limit_write_before <= limit_write;
        wdata_before <= reg_wdata[10:0];
        core_reset_before <= core_reset;
    end

    wire acknowledge_taken = clk_reg & reg_ack_before & limit_write_before;

`ifdef CHECK_LIMIT
    // A write's acknowledge sampled at a clk_reg edge while the core logic
    // is out of reset finds the written value in the limit, and the value
    // stays until a core reset or the next write of the limit.
    reg        armed = 1'b0;
    reg [10:0] expected = 11'd0;

    always @($global_clock) begin
        if (core_reset)
            armed <= 1'b0;
        else if (acknowledge_taken & !core_reset_before) begin
            armed <= 1'b1;
            expected <= wdata_before;
        end else if (clk_reg & limit_write_before)
            armed <= 1'b0;
    end

    always @(*) begin
        if (acknowledge_taken & !core_reset_before)
            assert(survivor_limit == wdata_before);
        if (armed)
            assert(survivor_limit == expected);
    end

    // A written value held through a core reset cycle and acknowledged
    // after the core logic has left reset
    reg changed = 1'b0;
    reg survived = 1'b0;

    always @($global_clock) begin
        if (clk_reg & !limit_write_before) begin
            changed <= 1'b0;
            survived <= 1'b0;
        end else begin
            if (limit_write & survivor_limit != reg_wdata[10:0])
                changed <= 1'b1;
            if (changed & core_reset & limit_write & survivor_limit == reg_wdata[10:0])
                survived <= 1'b1;
        end
    end

    always @(*)
        cover(survived & acknowledge_taken & !core_reset_before);
`endif

`ifdef CHECK_BEFORE_FALL
    // A core reset whose pin falls while the core logic is out of reset and
    // no limit write is requested leaves 1,024 as the core logic leaves reset.
    reg new_value_written = 1'b0;
    reg core_pin_high_before = 1'b0;
    reg quiet_fall = 1'b0;

    always @($global_clock) begin
        if (acknowledge_taken & wdata_before != 11'd1024)
            new_value_written <= 1'b1;
        core_pin_high_before <= rst_core_n;
        if (core_pin_high_before & !rst_core_n)
            quiet_fall <= !limit_write & !core_reset;
    end

    always @(*)
        if (core_pin_risen & core_reset_before & !core_reset & quiet_fall)
            assert(survivor_limit == 11'd1024);

    always @(*)
        cover(core_pin_risen & core_reset_before & !core_reset & quiet_fall & new_value_written);
`endif

`ifdef CHECK_POWER_UP
    // With no write of the limit requested yet, the limit is 1,024 as the
    // core logic leaves its power-on reset, and stays so.
    reg core_started = 1'b0;
    reg written = 1'b0;

    always @($global_clock) begin
        if (core_pin_risen & core_reset_before & !core_reset)
            core_started <= 1'b1;
        if (limit_write)
            written <= 1'b1;
    end

    always @(*) begin
        if (core_pin_risen & core_reset_before & !core_reset & !core_started & !written)
            assert(survivor_limit == 11'd1024);
`ifndef RESET_EXIT_ONLY
        if (core_started & !written)
            assert(survivor_limit == 11'd1024);
`endif
    end

    // A write of a new limit acknowledged after the power-on core reset
    always @(*)
        cover(core_started & acknowledge_taken & !core_reset_before & survivor_limit == wdata_before & wdata_before != 11'd1024);
`endif

`ifdef CHECK_LATENCY
    // Acknowledge times, in clk_reg cycles from the cycle in which reg_req
    // rises: 2 for a register on clk_reg and at most 7 for a core register.
    // A register reset restarts the count, and so does a core reset for a
    // write of the limit.
    reg core_reset_in_cycle = 1'b0;

    always @($global_clock)
        core_reset_in_cycle <= (clk_reg ? 1'b0 : core_reset_in_cycle) | core_reset;

    wire core_request = (reg_addr >= 8'h02) & (reg_addr <= 8'h06) & (!reg_write | reg_addr == 8'h06);
    wire restart = reg_reset | reg_reset_early | (limit_write & (core_reset_in_cycle | core_reset));

    reg [3:0] waited = 4'd0;

    always @(posedge clk_reg) begin
        if (!reg_req | reg_ack | restart)
            waited <= 4'd0;
        else if (waited != 4'd15)
            waited <= waited + 4'd1;
    end

    always @(*) begin
        if (reg_req & core_request)
            assert(waited <= 4'd7);
        if (reg_req & !core_request)
            assert(waited <= 4'd2);
    end

    // reg_ack lasts one cycle
    always @(*)
        if (driver_enabled & clk_reg & reg_ack_before)
            assert(!reg_ack);
`endif

endmodule
