// SURVIVOR_LIMIT writes against a core reset, and back-to-back request pairs, with late synchronizers
`timescale 1ns/1ps

module hzc_eco2_tb;

    localparam real REG_PERIOD = 4.0;
    localparam integer STEP_FIRST = -50;
    localparam integer STEP_LAST = 180;
    localparam integer PHASES = 2;
    localparam integer RESET_CYCLES = 16;
    localparam integer CORE_ACK_CYCLES = 7;
    localparam integer LOCAL_ACK_CYCLES = 2;
    localparam integer KINDS = 13;
    localparam integer PAIR_PHASES = 8;
    localparam integer CHAINS = 300;

    real         core_period = 0.909;
    real         core_stretch = 0.0;
    reg          late = 1'b0;
    reg          request_late = 1'b0;
    reg          port_late = 1'b0;
    reg          pairs = 1'b0;
    integer      seed = 1;
    integer      sweep_phases = PHASES;
    integer      error_limit = 20;
    string       label = "ECO2";
    string       late_more = "";

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg          prim_valid = 1'b0;
    reg  [127:0] prim_data = 128'd0;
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

    hzc dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .prim_valid (prim_valid),
        .prim_ready (prim_ready),
        .prim_data  (prim_data),
        .mask_valid (mask_valid),
        .mask_ready (1'b1),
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

    integer errors = 0;

    task fail(input string message);
        begin
            errors = errors + 1;
            $display("%0s FAIL: %0s (clk_core %.3f ns, late %0d%0s, %0t)", label, message, core_period, late, late_more, $realtime);
            if (errors >= error_limit) begin
                $display("%0s FAIL: %0d errors, stopping", label, errors);
                $finish;
            end
        end
    endtask

    // Clocks
    // The half period is rounded to 1 ps, so the bench knows where each
    // clk_core edge falls. A stretched low phase moves clk_core against
    // clk_reg. Every clk_reg edge lies on an even picosecond.
    function real core_half(input real period);
        core_half = $floor(period * 500.0 + 0.5) / 1000.0;
    endfunction

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.909;
        forever begin
            #(core_half(core_period));
            if (!clk_core && core_stretch > 0.0) begin
                #(core_stretch);
                core_stretch = 0.0;
            end
            clk_core = ~clk_core;
        end
    end

    initial begin
        #1.48;
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end

    // Late acknowledge
    // A third flop after the synchronizer's two, standing for a first flop
    // that resolved to the old level. The synchronizer's own output is
    // overridden, so every later use sees the late level.
    reg acknowledge_late = 1'b0;

    always @(posedge clk_reg)
        acknowledge_late <= dut.u_reg_cdc.u_acknowledge_sync.stage2;

    initial begin
        late = $test$plusargs("late");
        if (late)
            force dut.u_reg_cdc.acknowledge_seen = acknowledge_late;
    end

    always @(negedge clk_reg)
        if (late && dut.u_reg_cdc.acknowledge_seen !== acknowledge_late)
            fail("the acknowledge synchronizer output does not follow the third flop");

    // Late request and port acknowledge
    // The same model on the core side. Only the mended crossing has a port
    // acknowledge synchronizer, and tests/eco3/run.sh defines
    // HZC_PORT_ACKNOWLEDGE_SYNC where the sources contain it.
    reg request_seen_late = 1'b0;

    always @(posedge clk_core)
        request_seen_late <= dut.u_reg_cdc.u_request_sync.stage2;

`ifdef HZC_PORT_ACKNOWLEDGE_SYNC
    reg port_acknowledge_late = 1'b0;

    always @(posedge clk_core)
        port_acknowledge_late <= dut.u_reg_cdc.u_port_acknowledge_sync.stage2;
`endif

    initial begin
        request_late = $test$plusargs("request_late");
        port_late = $test$plusargs("port_late");
        if (request_late) begin
            late_more = {late_more, ", request late"};
            force dut.u_reg_cdc.request_seen = request_seen_late;
        end
        if (port_late) begin
            late_more = {late_more, ", port acknowledge late"};
`ifdef HZC_PORT_ACKNOWLEDGE_SYNC
            force dut.u_reg_cdc.port_acknowledge_seen = port_acknowledge_late;
`endif
        end
    end

    always @(negedge clk_core) begin
        if (request_late && dut.u_reg_cdc.request_seen !== request_seen_late)
            fail("the request synchronizer output does not follow the third flop");
`ifdef HZC_PORT_ACKNOWLEDGE_SYNC
        if (port_late && dut.u_reg_cdc.port_acknowledge_seen !== port_acknowledge_late)
            fail("the port acknowledge synchronizer output does not follow the third flop");
`endif
    end

    // Core reset edges
    // The logic enters reset at the third clk_core edge that samples the pin
    // low and leaves it at the third that samples it high.
    integer  low_edges = 0;
    integer  high_edges = 0;
    realtime fall_time = 0;
    realtime enter_time = 0;
    realtime leave_time = 0;

    always @(negedge rst_core_n)
        fall_time = $realtime;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            low_edges = low_edges + 1;
            high_edges = 0;
            if (low_edges == 3)
                enter_time = $realtime;
        end else begin
            high_edges = high_edges + 1;
            if (high_edges == 3 && low_edges >= 3)
                leave_time = $realtime;
            if (high_edges > 3)
                low_edges = 0;
        end
    end

    // Primitive input
    reg [127:0] words [0:1023];
    integer word_count = 0;
    integer word_next = 0;

    always @(posedge clk_core) begin
        if (prim_valid && prim_ready === 1'b1)
            word_next = word_next + 1;
        #0.1;
        if (!rst_core_n) begin
            word_count = 0;
            word_next = 0;
        end
        prim_valid = word_next < word_count;
        prim_data = words[word_next];
    end

    task push(input [127:0] word);
        begin
            words[word_count] = word;
            word_count = word_count + 1;
        end
    endtask

    // Register port
    // An access starts half a nanosecond after a rising clk_reg edge and
    // returns half a nanosecond after the edge at which reg_ack is sampled
    // high, so the next one follows in the cycle after the acknowledge. The
    // times kept are those of the rising edges at which reg_req is first
    // sampled and reg_ack is sampled high.
    realtime request_time = 0;
    realtime ack_time = 0;
    reg      acked = 1'b0;
    reg [31:0] read_data = 32'd0;
    integer  latency = 0;
    integer  latency_most = 0;
    integer  latency_after_write = 0;

    task access(input write, input [7:0] address, input [31:0] data);
        integer cycles;
        begin
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            request_time = $realtime + REG_PERIOD - 0.5;
            acked = 1'b0;
            cycles = 0;
            while (!acked && cycles < 64) begin
                @(posedge clk_reg);
                cycles = cycles + 1;
                if (reg_ack === 1'b1) begin
                    acked = 1'b1;
                    ack_time = $realtime;
                    read_data = reg_rdata;
                end
            end
            latency = cycles - 1;
            #0.5;
            reg_req = 1'b0;
            if (!acked)
                fail("register port hung");
        end
    endtask

    // Core register read that meets no reset, within seven cycles with the
    // late synchronizer too
    task read_quiet(input [7:0] address);
        begin
            access(1'b0, address, 32'd0);
            if (latency > latency_most)
                latency_most = latency;
            if (latency > CORE_ACK_CYCLES)
                fail($sformatf("read of %02h acknowledged %0d clk_reg cycles after reg_req, more than seven", address, latency));
        end
    endtask

    // A write's request ends one cycle after a read's, so a request in the
    // cycle after a limit write's acknowledge may take one cycle more where
    // the synchronizer resolves late
    task read_after_write(input [10:0] value);
        begin
            access(1'b1, 8'h06, {21'd0, value});
            access(1'b0, 8'h03, 32'd0);
            if (latency > latency_after_write)
                latency_after_write = latency;
            if (latency > CORE_ACK_CYCLES + late)
                fail($sformatf("read after a limit write acknowledged %0d clk_reg cycles after reg_req", latency));
        end
    endtask

    // Moves clk_core so that one of its rising edges comes phase ns after
    // the next rising edge of clk_reg, and returns at that clk_reg edge
    task align_core(input real phase);
        realtime target;
        realtime pending;
        real cycle;
        begin
            cycle = 2.0 * core_half(core_period);
            @(posedge clk_reg);
            target = $realtime + REG_PERIOD + phase;
            @(negedge clk_core);
            pending = $realtime + core_half(core_period);
            core_stretch = target - pending - cycle * $floor((target - pending) / cycle);
            @(posedge clk_reg);
        end
    endtask

    // One-tile LESS primitives that pass against the far clear depth, so the
    // bin stores up to its limit and spills the rest
    task check_bin(input [10:0] limit);
        integer i;
        integer polls;
        reg [11:0] tile;
        reg [23:0] tag;
        begin
            push({2'd1, 24'd0, 3'd0, 1'b0, 16'hFFFF, 82'd0});
            for (i = 0; i < limit + 4; i = i + 1) begin
                tile = i * 37 + 11;
                tag = i;
                push({2'd0, tag, 3'd1, 1'b0, 16'h4000, 16'h4000, tile[5:0], tile[11:6],
                      tile[5:0], tile[11:6], 24'd0, 1'b0, 17'd0});
            end
            while (word_next < word_count)
                @(posedge clk_core);
            @(posedge clk_reg);
            #0.5;
            polls = 0;
            read_data = 32'd0;
            while (read_data[2] !== 1'b1 && polls < 20) begin
                read_quiet(8'h02);
                polls = polls + 1;
            end
            if (read_data[26:16] !== limit)
                fail($sformatf("bin after a write of %0d stored %0d survivors", limit, read_data[26:16]));
            read_quiet(8'h05);
            if (read_data !== 32'd4)
                fail($sformatf("bin of %0d after a write of %0d spilled %0d", limit + 4, limit, read_data));
        end
    endtask

    // Sweep
    // The core reset is held for exactly 16 clk_core cycles, its pin
    // falling at each twentieth of a clk_reg cycle from 10 ns before the
    // write's request is sampled to 36 ns after it. The phase is an odd
    // number of picoseconds, so no pin or clk_reg edge meets a clk_core edge.
    integer  round;
    integer  step;
    integer  acked_before;
    integer  acked_in;
    integer  acked_after;
    real     phase;
    real     cycle;
    realtime planned_request;
    realtime planned_fall;
    realtime ack_write;
    realtime request_write;
    string   what;
    reg [10:0] old_limit;
    reg [10:0] new_limit;

    task limit_sweep;
        begin
            // Reads back to back, each at another phase
            repeat (40)
                read_quiet(8'h03);
            repeat (40)
                read_after_write(11'($unsigned($random(seed)) % 2048));

            for (round = 0; round < sweep_phases; round = round + 1) begin
                phase = (2 * ($unsigned($random(seed)) % $rtoi(cycle * 450.0) + $rtoi(cycle * 25.0)) + 1) / 1000.0;
                acked_before = 0;
                acked_in = 0;
                acked_after = 0;
                for (step = STEP_FIRST; step <= STEP_LAST; step = step + 1) begin
                    old_limit = step % 2 ? 11'd12 : 11'd3;
                    new_limit = step % 2 ? 11'd3 : 11'd12;
                    access(1'b1, 8'h06, {21'd0, old_limit});
                    align_core(phase);

                    // The write's request is first sampled four clk_reg cycles on
                    planned_request = $realtime + 4 * REG_PERIOD;
                    planned_fall = planned_request + step * REG_PERIOD / 20.0;
                    fork
                        begin
                            repeat (3) @(posedge clk_reg);
                            #0.5;
                            access(1'b1, 8'h06, {21'h1FFFFF, new_limit});
                        end
                        begin
                            #(planned_fall - $realtime);
                            rst_core_n = 1'b0;
                            #(RESET_CYCLES * cycle);
                            rst_core_n = 1'b1;
                        end
                    join
                    repeat (4) @(posedge clk_core);
                    if (request_time < planned_request - 0.001 || request_time > planned_request + 0.001)
                        fail("write request not sampled at the planned edge");

                    // Rules by the edge at which reg_ack was sampled
                    ack_write = ack_time;
                    request_write = request_time;
                    what = $sformatf("write of %03h after %03h at phase %.3f ns, pin falling %.1f ns from the request",
                                     new_limit, old_limit, phase, planned_fall - planned_request);
                    @(posedge clk_reg);
                    #0.5;
                    access(1'b0, 8'h06, 32'd0);
                    if (ack_write < fall_time) begin
                        acked_before = acked_before + 1;
                        if (read_data !== 32'h400)
                            fail($sformatf("%0s, acknowledged before the reset: read %08h, not 400", what, read_data));
                    end else if (ack_write <= leave_time) begin
                        acked_in = acked_in + 1;
                        if (read_data !== 32'h400 && read_data !== {21'd0, new_limit})
                            fail($sformatf("%0s, acknowledged in the reset: read %08h, not 400 or %03h", what, read_data, new_limit));
                        if (request_write > enter_time)
                            fail($sformatf("%0s: requested after the core logic entered reset, acknowledged before it left", what));
                    end else begin
                        acked_after = acked_after + 1;
                        if (read_data !== {21'd0, new_limit})
                            fail($sformatf("%0s, acknowledged after the reset: read %08h, not %03h", what, read_data, new_limit));
                        if (request_write <= leave_time && ack_write > leave_time + CORE_ACK_CYCLES * REG_PERIOD)
                            fail($sformatf("%0s: acknowledged %.3f ns after the core logic left reset", what, ack_write - leave_time));
                        if (read_data === {21'd0, new_limit})
                            check_bin(new_limit);
                    end
                end
                $display("clk_core %.3f ns at phase %.3f ns, late %0d%0s: %0d acknowledged before the reset, %0d in it, %0d after",
                         core_period, phase, late, late_more, acked_before, acked_in, acked_after);
                if (acked_before == 0 || acked_in == 0 || acked_after == 0)
                    fail($sformatf("the sweep at phase %.3f ns missed an outcome", phase));
            end

            $display("core register reads, most back to back: acknowledged at most %0d clk_reg cycles after reg_req", latency_most);
            $display("read in the cycle after a limit write's acknowledge: at most %0d clk_reg cycles", latency_after_write);
        end
    endtask

    // Request pairs
    // Each kind of request is followed, in the cycle after its acknowledge,
    // by each kind, at random clk_core phases, and then random chains run the
    // same way. The core stays idle, so every read has one right value.
    integer    latency_after [0:KINDS-1];
    integer    core_least = 99;
    integer    core_most = 0;
    integer    local_least = 99;
    integer    local_most = 0;
    integer    pair_count = 0;
    reg [1:0]  control_value = 2'b11;
    reg [10:0] limit_value = 11'h400;
    reg        watching = 1'b0;
    real       pair_phase = 0.0;
    string     order = "";

    function string kind_name(input integer kind);
        case (kind)
            0:       kind_name = "read 00";
            1:       kind_name = "write 00";
            2:       kind_name = "read 01";
            3:       kind_name = "write 01";
            4:       kind_name = "read 02";
            5:       kind_name = "read 03";
            6:       kind_name = "read 04";
            7:       kind_name = "read 05";
            8:       kind_name = "read 06";
            9:       kind_name = "write 06";
            10:      kind_name = "write 03";
            11:      kind_name = "read unmapped";
            default: kind_name = "write unmapped";
        endcase
    endfunction

    // CONTROL is written with the value it holds, so culling stays as it is.
    // An idle core reads STATUS as 4 (block idle) and every count as 0.
    task request(input integer kind);
        reg        write;
        reg [7:0]  address;
        reg [31:0] data;
        reg [31:0] expected;
        reg        core;
        begin
            write = kind == 1 || kind == 3 || kind == 9 || kind == 10 || kind == 12;
            data = $random(seed);
            expected = 32'd0;
            case (kind)
                0, 1:    address = 8'h00;
                2, 3:    address = 8'h01;
                4:       address = 8'h02;
                5, 10:   address = 8'h03;
                6:       address = 8'h04;
                7:       address = 8'h05;
                8, 9:    address = 8'h06;
                default: address = 8'h07 + $unsigned($random(seed)) % 249;
            endcase
            case (kind)
                0:       expected = 32'h485A4301;
                2:       expected = {30'd0, control_value};
                3:       data[1:0] = control_value;
                4:       expected = 32'd4;
                8:       expected = {21'd0, limit_value};
                default: expected = 32'd0;
            endcase
            core = kind >= 4 && kind <= 9;

            access(write, address, data);
            if (kind == 9)
                limit_value = data[10:0];

            if (core) begin
                if (latency < core_least)
                    core_least = latency;
                if (latency > core_most)
                    core_most = latency;
                if (latency > CORE_ACK_CYCLES)
                    fail($sformatf("%0s%0s acknowledged %0d clk_reg cycles after reg_req, more than seven", kind_name(kind), order, latency));
            end else begin
                if (latency < local_least)
                    local_least = latency;
                if (latency > local_most)
                    local_most = latency;
                if (latency != LOCAL_ACK_CYCLES)
                    fail($sformatf("%0s (address %02h)%0s acknowledged %0d clk_reg cycles after reg_req, not two", kind_name(kind), address, order, latency));
            end
            if (read_data !== expected)
                fail($sformatf("%0s (address %02h)%0s returned %08h, not %08h", kind_name(kind), address, order, read_data, expected));
        end
    endtask

    // The request just made must have started in the cycle after the
    // previous one's acknowledge
    task followed(input integer previous, input realtime previous_ack);
        begin
            if (request_time < previous_ack + REG_PERIOD - 0.001 || request_time > previous_ack + REG_PERIOD + 0.001)
                fail($sformatf("request after %0s not started in the cycle after its acknowledge", kind_name(previous)));
            if (latency > latency_after[previous])
                latency_after[previous] = latency;
        end
    endtask

    // Six idle cycles let the crossing settle before the clock is moved
    task settle_and_align;
        begin
            repeat (6) @(posedge clk_reg);
            pair_phase = (2 * ($unsigned($random(seed)) % $rtoi(cycle * 500.0)) + 1) / 1000.0;
            align_core(pair_phase);
            #0.5;
            order = $sformatf(" from idle (phase %.3f ns)", pair_phase);
        end
    endtask

    task next_order(input integer previous);
        order = $sformatf(" right after %0s (phase %.3f ns)", kind_name(previous), pair_phase);
    endtask

    task pair_test;
        integer  first;
        integer  second;
        integer  kind;
        integer  chain;
        integer  length;
        integer  k;
        realtime first_ack;
        string   most;
        begin
            for (kind = 0; kind < KINDS; kind = kind + 1)
                latency_after[kind] = 0;
            error_limit = 1000;
            watching = 1'b1;

            for (first = 0; first < KINDS; first = first + 1)
                for (second = 0; second < KINDS; second = second + 1)
                    for (k = 0; k < PAIR_PHASES; k = k + 1) begin
                        settle_and_align;
                        request(first);
                        first_ack = ack_time;
                        next_order(first);
                        request(second);
                        followed(first, first_ack);
                        pair_count = pair_count + 1;
                    end

            // Chains of three to eight
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                settle_and_align;
                length = 3 + $unsigned($random(seed)) % 6;
                first = $unsigned($random(seed)) % KINDS;
                request(first);
                for (k = 1; k < length; k = k + 1) begin
                    first_ack = ack_time;
                    second = $unsigned($random(seed)) % KINDS;
                    next_order(first);
                    request(second);
                    followed(first, first_ack);
                    first = second;
                end
            end

            most = "";
            for (kind = 0; kind < KINDS; kind = kind + 1)
                most = {most, kind == 0 ? "" : ", ", $sformatf("%0s %0d", kind_name(kind), latency_after[kind])};
            $display("pairs at clk_core %.3f ns, late %0d%0s: %0d pairs and %0d chains, core requests %0d to %0d cycles, others %0d to %0d",
                     core_period, late, late_more, pair_count, CHAINS, core_least, core_most, local_least, local_most);
            $display("pairs at clk_core %.3f ns, late %0d%0s: most cycles after %0s",
                     core_period, late, late_more, most);
        end
    endtask

    // Acknowledge pulse and read data outside it
    reg acknowledge_before = 1'b0;

    always @(posedge clk_reg) begin
        if (watching) begin
            if (reg_ack === 1'b1 && acknowledge_before)
                fail("reg_ack high in two cycles in a row");
            if (reg_ack === 1'b1 && reg_req !== 1'b1)
                fail("reg_ack high with no request open");
            if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
                fail($sformatf("reg_rdata %08h outside the acknowledge cycle", reg_rdata));
        end
        acknowledge_before = reg_ack === 1'b1;
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("phases=%d", sweep_phases));
        void'($value$plusargs("label=%s", label));
        pairs = $test$plusargs("pairs");
`ifndef HZC_PORT_ACKNOWLEDGE_SYNC
        if ($test$plusargs("port_late"))
            fail("+port_late asked for, but the crossing has no port acknowledge synchronizer");
`endif
        repeat (6) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (20) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (20) @(posedge clk_core);
        cycle = 2.0 * core_half(core_period);

        @(posedge clk_reg);
        #0.5;
        if (pairs)
            pair_test;
        else
            limit_sweep;

        if (errors == 0)
            $display("%0s PASS", label);
        else
            $display("%0s FAIL: %0d errors", label, errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("%0s FAIL: watchdog", label);
        $finish;
    end

endmodule
