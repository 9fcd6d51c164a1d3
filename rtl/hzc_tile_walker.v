// Tile walker. It walks the primitive at the head of the input queue, or a
// survivor record during the bin-end sweep, in aligned 4x4-tile blocks, one
// a cycle, into the issue register. A block is not issued in a cycle that
// an earlier updating block reserved for its writes, and a primitive's
// first block waits for a mask queue credit. Bin begin and bin end words
// wait for an empty pipeline, and the walker keeps the bin's state.
module hzc_tile_walker (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         word_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0] word_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire         word_take,
    output wire         word_held,
    input  wire         record_valid,
    input  wire [63:0]  record_data,
    output wire         record_take,
    output wire         sweep_start,
    input  wire         sweep_active,

    input  wire [3:0]   oldest_draw,
    input  wire         slot_reserved,
    input  wire         pipeline_empty,
    input  wire         mask_pop,
    input  wire         record_store,
    input  wire         cull_enable,
    input  wire         retest_enable,

    output wire         bin_open,
    output wire         bin_begin,
    output wire         bin_close,
    output wire         retest_running,
    output wire [15:0]  clear_depth,
    output wire [31:0]  prim_count,

    output wire         issue_valid,
    output wire [7:0]   issue_index,
    output wire [15:0]  issue_touched,
    output wire [15:0]  issue_covered,
    output wire [2:0]   issue_func,
    output wire [15:0]  issue_zmin,
    output wire [15:0]  issue_zmax,
    output wire         issue_test,
    output wire         issue_read,
    output wire         issue_update,
    output wire         issue_coarse,
    output wire         issue_first,
    output wire         issue_last,
    output wire         issue_retest,
    output wire         issue_storable,
    output wire [63:0]  issue_record
);

    localparam RUN = 2'd0;
    localparam SWEEP = 2'd1;
    localparam CLOSE = 2'd2;

    reg [1:0]  mode;
    reg        open;
    reg [15:0] clear;
    reg        bin_cull;
    reg        bin_retest;

    wire sweeping = (mode == SWEEP);

    // Current word, taken from the head of the input queue so that the
    // queue's read mux stays out of the block decode
    reg         current_valid;
    reg [1:0]   kind;
    reg [23:0]  word_tag;
    reg [2:0]   word_func;
    reg         word_write;
    reg [15:0]  word_zmin;
    reg [15:0]  word_zmax;
    reg [23:0]  word_box;
    reg [23:0]  word_cover;
    reg         word_cover_valid;

    wire finished;
    wire take = word_valid & (!current_valid | finished);
    wire current_clock;

    hzc_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (take),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (current_clock)
    );

    always @(posedge clk) begin
        if (reset)
            current_valid <= 1'b0;
        else if (take)
            current_valid <= 1'b1;
        else if (finished)
            current_valid <= 1'b0;
    end

    always @(posedge current_clock) begin
        kind <= word_data[127:126];
        word_tag <= word_data[125:102];
        word_func <= word_data[101:99];
        word_write <= word_data[98];
        word_zmin <= word_data[97:82];
        word_zmax <= word_data[81:66];
        word_box <= word_data[65:42];
        word_cover <= word_data[41:18];
        word_cover_valid <= word_data[17];
    end

    // Source primitive
    // A survivor is culled where r > max (less-type) or r < min, which is the
    // LEQUAL or GEQUAL rule with both depths at r, so a record walks as such.
    wire word_primitive = (mode == RUN) & current_valid & (kind == 2'd0);
    wire record_greater = record_data[15];
    wire [15:0] record_depth = {record_data[14:0], record_greater};

    wire [23:0] tag = sweeping ? record_data[63:40] : word_tag;
    wire [2:0]  func = sweeping ? (record_greater ? 3'd6 : 3'd3) : word_func;
    wire        write = !sweeping & word_write;
    wire [15:0] zmin = sweeping ? record_depth : word_zmin;
    wire [15:0] zmax = sweeping ? record_depth : word_zmax;
    wire [23:0] box = sweeping ? record_data[39:16] : word_box;
    wire        cover_valid = !sweeping & word_cover_valid;

    wire [5:0] x0 = box[23:18];
    wire [5:0] y0 = box[17:12];
    wire [5:0] x1 = box[11:6];
    wire [5:0] y1 = box[5:0];
    wire [5:0] cover_x0 = word_cover[23:18];
    wire [5:0] cover_y0 = word_cover[17:12];
    wire [5:0] cover_x1 = word_cover[11:6];
    wire [5:0] cover_y1 = word_cover[5:0];

    // Block position
    reg       started;
    reg [3:0] column;
    reg [3:0] row;

    wire [3:0] block_x = started ? column : x0[5:2];
    wire [3:0] block_y = started ? row : y0[5:2];
    wire empty_box = (x0 > x1) | (y0 > y1);
    wire row_end = (block_x == x1[5:2]);
    wire last_block = empty_box | (row_end & (block_y == y1[5:2]));

    // Touched and covered tiles
    reg [3:0] inside_x;
    reg [3:0] inside_y;
    reg [3:0] cover_x;
    reg [3:0] cover_y;
    reg [5:0] tile_x;
    reg [5:0] tile_y;

    integer t;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            tile_x = {block_x, t[1:0]};
            tile_y = {block_y, t[1:0]};
            inside_x[t] = (tile_x >= x0) & (tile_x <= x1);
            inside_y[t] = (tile_y >= y0) & (tile_y <= y1);
            cover_x[t] = (tile_x >= cover_x0) & (tile_x <= cover_x1);
            cover_y[t] = (tile_y >= cover_y0) & (tile_y <= cover_y1);
        end
    end

    wire [15:0] touched = {{4{inside_y[3]}} & inside_x, {4{inside_y[2]}} & inside_x,
                           {4{inside_y[1]}} & inside_x, {4{inside_y[0]}} & inside_x};
    wire [15:0] cover_tiles = {{4{cover_y[3]}} & cover_x, {4{cover_y[2]}} & cover_x,
                               {4{cover_y[1]}} & cover_x, {4{cover_y[0]}} & cover_x};
    wire [15:0] covered = {16{cover_valid}} & touched & cover_tiles;

    // Draw numbering, the same as the scoreboard's
    reg       draw_known;
    reg [3:0] draw;
    reg [3:0] draw_state;

    wire new_draw = !draw_known | ({func, write} != draw_state);
    wire [3:0] block_draw = (started | !new_draw) ? draw : draw + 4'd1;

    // Block flags
    // Every block between the box's first and last has a touched tile
    wire any_touched = !empty_box;
    wire less_type = (func == 3'd1) | (func == 3'd3);
    wire greater_type = (func == 3'd4) | (func == 3'd6);
    wire updating = write & (func != 3'd0) & (func != 3'd2);
    wire needs_data = (func != 3'd0) & (func != 3'd7);
    wire coarse_rule = less_type | greater_type | (func == 3'd2);

    wire update = open & updating & any_touched;
    wire test = open & bin_cull;
    wire read = open & any_touched & ((test & needs_data) | update);
    wire coarse = read & test & coarse_rule & !sweeping;
    wire storable = open & !sweeping & bin_retest & (less_type | greater_type);
    wire [14:0] depth = greater_type ? zmax[15:1] : zmin[15:1];

    // Issue decision
    reg [4:0] credits;

    wire walking = word_primitive | (sweeping & record_valid);
    wire load = walking & !slot_reserved & (started | (credits != 5'd0));
    wire first_load = load & !started;

    always @(posedge clk) begin
        if (reset) begin
            started <= 1'b0;
        end else if (load) begin
            started <= !last_block;
            column <= row_end ? x0[5:2] : block_x + 4'd1;
            row <= row_end ? block_y + 4'd1 : block_y;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            draw_known <= 1'b0;
            draw <= 4'd15;
        end else if (first_load & !sweeping) begin
            draw_known <= 1'b1;
            draw <= block_draw;
            draw_state <= {func, write};
        end
    end

    always @(posedge clk) begin
        if (reset)
            credits <= 5'd16;
        else
            credits <= credits - {4'd0, first_load} + {4'd0, mask_pop} + {4'd0, record_store};
    end

    // Bin words
    wire control = (mode == RUN) & current_valid & (kind != 2'd0);
    wire drop = control & ((kind == 2'd3) | ((kind == 2'd2) & !open));
    wire ending = control & (kind != 2'd3) & open & pipeline_empty;
    wire beginning = control & (kind == 2'd1) & !open & pipeline_empty;
    wire closing = (mode == CLOSE) & pipeline_empty;

    always @(posedge clk) begin
        if (reset) begin
            mode <= RUN;
            open <= 1'b0;
        end else begin
            case (mode)
                RUN: begin
                    if (ending)
                        mode <= SWEEP;
                    if (beginning)
                        open <= 1'b1;
                end
                SWEEP: begin
                    if (!sweep_active)
                        mode <= CLOSE;
                end
                default: begin
                    if (closing) begin
                        mode <= RUN;
                        open <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (beginning) begin
            clear <= word_zmin;
            bin_cull <= cull_enable;
            bin_retest <= retest_enable;
        end
    end

    // The clears of the valid bits and counts go out a cycle late, which is
    // safe because no block can reach the coarse test or the mask unit sooner.
    reg begin_pulse;
    reg close_pulse;

    always @(posedge clk) begin
        if (reset) begin
            begin_pulse <= 1'b0;
            close_pulse <= 1'b0;
        end else begin
            begin_pulse <= beginning;
            close_pulse <= closing;
        end
    end

    // Primitive count
    reg [31:0] primitives;

    always @(posedge clk) begin
        if (reset | beginning)
            primitives <= 32'd0;
        else if (word_primitive & load & last_block)
            primitives <= primitives + 32'd1;
    end

    // Issue register
    reg        valid;
    reg [7:0]  index;
    reg [15:0] touched_reg;
    reg [15:0] covered_reg;
    reg [2:0]  func_reg;
    reg [15:0] zmin_reg;
    reg [15:0] zmax_reg;
    reg        test_reg;
    reg        read_reg;
    reg        update_reg;
    reg        coarse_reg;
    reg [3:0]  draw_reg;
    reg        first_reg;
    reg        last_reg;
    reg        retest_reg;
    reg        storable_reg;
    reg [63:0] record_reg;

    wire issue_clock;

    hzc_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (load),
        .reset       (reset),
        .test_enable (test_enable),
        .gclk        (issue_clock)
    );

    always @(posedge clk) begin
        if (reset)
            valid <= 1'b0;
        else
            valid <= load;
    end

    always @(posedge issue_clock) begin
        index <= {block_y, block_x};
        touched_reg <= touched;
        covered_reg <= covered;
        func_reg <= func;
        zmin_reg <= zmin;
        zmax_reg <= zmax;
        test_reg <= test;
        read_reg <= read;
        update_reg <= update;
        coarse_reg <= coarse;
        draw_reg <= block_draw;
        first_reg <= !started;
        last_reg <= last_block;
        retest_reg <= sweeping;
        storable_reg <= storable;
        record_reg <= {tag, box, greater_type, depth};
    end

    // Outputs
    assign finished = (word_primitive & load & last_block) | drop | beginning;
    assign word_take = take;
    assign word_held = current_valid;
    assign record_take = sweeping & load & last_block;
    assign sweep_start = ending;

    assign bin_open = open;
    assign bin_begin = begin_pulse;
    assign bin_close = close_pulse;
    assign retest_running = (mode != RUN);
    assign clear_depth = clear;
    assign prim_count = primitives;

    assign issue_valid = valid;
    assign issue_index = index;
    assign issue_touched = touched_reg;
    assign issue_covered = covered_reg;
    assign issue_func = func_reg;
    assign issue_zmin = zmin_reg;
    assign issue_zmax = zmax_reg;
    assign issue_test = test_reg;
    assign issue_read = read_reg;
    assign issue_update = update_reg;
    // Only the oldest draw may cull on level 1
    assign issue_coarse = coarse_reg & (draw_reg == oldest_draw);
    assign issue_first = first_reg;
    assign issue_last = last_reg;
    assign issue_retest = retest_reg;
    assign issue_storable = storable_reg;
    assign issue_record = record_reg;

endmodule
