// Self-checking testbench of hzc

// Random words. Module tasks are inlined at every call by the simulator,
// so the generators are class methods to keep the build small.
class hzc_stimulus;
  typedef enum int {BOX_SMALL, BOX_MEDIUM, BOX_LARGE, BOX_TILE, BOX_EMPTY, BOX_ALIGNED, BOX_BIN} box_style_t;

  static function bit [15:0] depth();
    bit [16:0] value;
    value = 17'($urandom_range(8)) * 17'h2000;
    if ($urandom_range(1))
      value = value + 17'($urandom_range(16'h0400)) - 17'h0200;
    if (value[16])
      value = value > 17'h18000 ? 17'h0000 : 17'h0FFFF;
    return value[15:0];
  endfunction

  static function bit [15:0] depth_above(bit [15:0] zmin);
    bit [16:0] zmax;
    case ($urandom_range(3))
      0: zmax = zmin;
      1: zmax = zmin + 17'($urandom_range(16'h0100));
      2: zmax = zmin + 17'($urandom_range(16'h2000));
      default: zmax = zmin + 17'($urandom_range(16'hFFFF));
    endcase
    return zmax[16] ? 16'hFFFF : zmax[15:0];
  endfunction

  static function bit [15:0] clear_depth();
    case ($urandom_range(3))
      0: return 16'hFFFF;
      1: return 16'h8000;
      2: return 16'h0000;
      default: return depth();
    endcase
  endfunction

  static function box_style_t style(bit partial_only);
    int pick = $urandom_range(99);
    if (partial_only) begin
      if (pick < 30) return BOX_SMALL;
      if (pick < 50) return BOX_TILE;
      if (pick < 65) return BOX_EMPTY;
      if (pick < 90) return BOX_MEDIUM;
      if (pick < 97) return BOX_LARGE;
      return BOX_BIN;
    end
    if (pick < 40) return BOX_SMALL;
    if (pick < 60) return BOX_MEDIUM;
    if (pick < 65) return BOX_LARGE;
    if (pick < 75) return BOX_TILE;
    if (pick < 80) return BOX_EMPTY;
    if (pick < 99) return BOX_ALIGNED;
    return BOX_BIN;
  endfunction

  static function bit [23:0] box(box_style_t style);
    int width, height;
    bit [5:0] x0, y0, x1, y1;
    case (style)
      BOX_SMALL: begin width = $urandom_range(1, 6); height = $urandom_range(1, 6); end
      BOX_MEDIUM: begin width = $urandom_range(1, 20); height = $urandom_range(1, 20); end
      BOX_LARGE: begin width = $urandom_range(16, 64); height = $urandom_range(16, 64); end
      BOX_ALIGNED: begin width = 4 * $urandom_range(1, 3); height = 4 * $urandom_range(1, 3); end
      BOX_BIN: begin width = 64; height = 64; end
      default: begin width = 1; height = 1; end
    endcase
    x0 = 6'($urandom_range(64 - width));
    y0 = 6'($urandom_range(64 - height));
    if (style == BOX_ALIGNED) begin
      x0[1:0] = 0;
      y0[1:0] = 0;
    end
    x1 = 6'(x0 + width - 1);
    y1 = 6'(y0 + height - 1);

    // Empty in one direction, anything in the other
    if (style == BOX_EMPTY) begin
      x0 = 6'($urandom_range(1, 63));
      x1 = 6'($urandom_range(x0 - 1));
      if ($urandom_range(1))
        return {6'($urandom), x0, 6'($urandom), x1};
    end
    return {x0, y0, x1, y1};
  endfunction

  static function bit [127:0] random_primitive(bit [2:0] func, bit write, box_style_t style);
    bit [5:0] x0, y0, x1, y1, cx0, cy0, cx1, cy1;
    bit [15:0] zmin;
    {x0, y0, x1, y1} = box(style);
    zmin = depth();

    // Covered rectangle mostly inside the box, sometimes anywhere
    cx0 = 6'($urandom_range(x0, x1));
    cy0 = 6'($urandom_range(y0, y1));
    cx1 = 6'($urandom_range(cx0, x0 > x1 ? x0 : x1));
    cy1 = 6'($urandom_range(cy0, y0 > y1 ? y0 : y1));
    if ($urandom_range(9) == 0)
      {cx0, cy0, cx1, cy1} = 24'($urandom);
    return hzc_model_pkg::primitive_word($urandom, func, write, zmin, depth_above(zmin),
                                         x0, y0, x1, y1, $urandom_range(1), cx0, cy0, cx1, cy1);
  endfunction

  static function bit [127:0] block_primitive(bit [23:0] tag, bit [2:0] func, bit write,
                                    bit [15:0] zmin, bit [15:0] zmax, int block_x, int block_y);
    bit [5:0] x0 = 6'(4 * block_x);
    bit [5:0] y0 = 6'(4 * block_y);
    return hzc_model_pkg::primitive_word(tag, func, write, zmin, zmax, x0, y0, x0 + 3, y0 + 3,
                                         1, x0, y0, x0 + 3, y0 + 3);
  endfunction

  static function bit [127:0] reserved();
    return {2'b11, 126'({$urandom, $urandom, $urandom, $urandom})};
  endfunction

  // Lane cases at the edges of the depth range, where one wrong bit in a
  // comparison changes the outcome. Each tile of a block has its own lane,
  // and the mask only shows regions, so every tile is tested alone too.
  static bit [127:0] lane_words [$];

  static function void tile_tests(int block, bit [2:0] func, bit [15:0] zmin, bit [15:0] zmax);
    bit [5:0] x0 = 6'(4 * (block % 16));
    bit [5:0] y0 = 6'(4 * (block / 16 % 16));
    for (int t = 0; t < 16; t++)
      lane_words.push_back(hzc_model_pkg::primitive_word($urandom, func, 0, zmin, zmax,
                                                         x0 + 6'(t % 4), y0 + 6'(t / 4),
                                                         x0 + 6'(t % 4), y0 + 6'(t / 4)));
    lane_words.push_back(block_primitive($urandom, func, 0, zmin, zmax, block % 16, block / 16 % 16));
  endfunction

  static function void set_block(int block, bit [15:0] tile_min, bit [15:0] tile_max);
    lane_words.push_back(block_primitive($urandom, hzc_model_pkg::FUNC_ALWAYS, 1, tile_min, tile_max,
                                         block % 16, block / 16 % 16));
  endfunction

  // Every test function against bounds and depths at the edges
  static function void lane_tests();
    bit [15:0] edges [4] = '{16'h0000, 16'h0001, 16'hFFFE, 16'hFFFF};
    bit [2:0] funcs [6] = '{hzc_model_pkg::FUNC_LESS, hzc_model_pkg::FUNC_LEQUAL, hzc_model_pkg::FUNC_GREATER,
                            hzc_model_pkg::FUNC_GEQUAL, hzc_model_pkg::FUNC_EQUAL, hzc_model_pkg::FUNC_NOTEQUAL};
    int block = 0;
    for (int low = 0; low < 4; low++)
      for (int high = low; high < 4; high++)
        for (int depth = 0; depth < 4; depth++)
          for (int f = 0; f < 6; f++) begin
            set_block(block, edges[low], edges[high]);
            tile_tests(block, funcs[f], edges[depth], edges[depth]);
            block++;
          end
  endfunction

  // Updates of one bound by a depth one step either side of it, or equal
  static function void lane_updates();
    bit [15:0] fresh [6] = '{16'h0000, 16'hFFFE, 16'h0001, 16'hFFFF, 16'h0000, 16'hFFFF};
    bit [15:0] stored [6] = '{16'h0001, 16'hFFFF, 16'h0000, 16'hFFFE, 16'h0000, 16'hFFFF};
    bit [2:0] funcs [3] = '{hzc_model_pkg::FUNC_LEQUAL, hzc_model_pkg::FUNC_GEQUAL, hzc_model_pkg::FUNC_NOTEQUAL};
    bit [5:0] x0, y0;
    int block = 0;
    for (int f = 0; f < 3; f++)
      for (int covered = 0; covered < 2; covered++)
        for (int pair = 0; pair < 6; pair++)
          for (int max_side = 0; max_side < 2; max_side++) begin
            x0 = 6'(4 * (block % 16));
            y0 = 6'(4 * (block / 16));
            if (max_side) begin
              set_block(block, 16'h0000, stored[pair]);
              lane_words.push_back(hzc_model_pkg::primitive_word($urandom, funcs[f], 1, 16'h0000, fresh[pair],
                                                                 x0, y0, x0 + 3, y0 + 3, covered, x0, y0, x0 + 3, y0 + 3));
              tile_tests(block, hzc_model_pkg::FUNC_LEQUAL, 16'h0001, 16'h0001);
              tile_tests(block, hzc_model_pkg::FUNC_LEQUAL, 16'hFFFE, 16'hFFFE);
              tile_tests(block, hzc_model_pkg::FUNC_LEQUAL, 16'hFFFF, 16'hFFFF);
            end else begin
              set_block(block, stored[pair], 16'hFFFF);
              lane_words.push_back(hzc_model_pkg::primitive_word($urandom, funcs[f], 1, fresh[pair], 16'hFFFF,
                                                                 x0, y0, x0 + 3, y0 + 3, covered, x0, y0, x0 + 3, y0 + 3));
              tile_tests(block, hzc_model_pkg::FUNC_GEQUAL, 16'h0000, 16'h0000);
              tile_tests(block, hzc_model_pkg::FUNC_GEQUAL, 16'h0001, 16'h0001);
              tile_tests(block, hzc_model_pkg::FUNC_GEQUAL, 16'hFFFE, 16'hFFFE);
            end
            block++;
          end
  endfunction

  // Survivors whose retest depth lies within two steps of the final bound
  static function void lane_retests(bit greater);
    bit [15:0] bounds [6] = '{16'h0000, 16'h0001, 16'h0002, 16'hFFFD, 16'hFFFE, 16'hFFFF};
    bit [16:0] depth;
    lane_words.push_back(hzc_model_pkg::bin_begin_word(greater ? 16'h0000 : 16'hFFFF));
    for (int block = 0; block < 6; block++)
      for (int step = -2; step <= 2; step++) begin
        depth = 17'(bounds[block]) + 17'(step);
        if (!depth[16])
          tile_tests(block, greater ? hzc_model_pkg::FUNC_GEQUAL : hzc_model_pkg::FUNC_LEQUAL,
                     depth[15:0], depth[15:0]);
      end
    for (int block = 0; block < 6; block++)
      set_block(block, greater ? bounds[block] : 16'h0000, greater ? 16'hFFFF : bounds[block]);
    lane_words.push_back(hzc_model_pkg::bin_end_word());
  endfunction
endclass

module hzc_tb;
  import hzc_model_pkg::*;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_PRIM_COUNT = 8'h03;
  localparam bit [7:0] ADDR_CULLED_COUNT = 8'h04;
  localparam bit [7:0] ADDR_SPILL_COUNT = 8'h05;
  localparam bit [31:0] ID_VALUE = 32'h485A4301;

  localparam int REGISTER_TIMEOUT = 64;
  localparam int DRAIN_TIMEOUT = 40000;
  localparam int QUIET_CYCLES = 64;
  localparam int IDLE_POLLS = 2000;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 200000.0;

  // Clocks and pins
  real core_period = 0.909;
  real reg_period = 4.0;
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;

  logic prim_valid = 0;
  logic [127:0] prim_data = '0;
  logic mask_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire prim_ready;
  wire mask_valid;
  wire [63:0] mask_bits;
  wire [23:0] mask_tag;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [7:0] scan_out;

  hzc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_bits(mask_bits),
    .mask_tag(mask_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(reg_period * 0.37);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // Bench state
  hzc_model model = new();
  string test_name = "random";
  int seed = 1;
  int error_count = 0;
  bit [127:0] send_queue [$];
  int words_pushed = 0;
  int words_taken = 0;
  int masks_taken = 0;
  longint core_cycle = 0;
  longint taken_cycle [$];
  int valid_percent = 100;
  int ready_percent = 100;
  bit ready_held_low = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (test %s, seed %0d, core cycle %0d, %0t)",
             message, test_name, seed, core_cycle, $realtime);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL: watchdog at %0t, %0d words taken, %0d masks taken, %0d expected",
             $realtime, words_taken, masks_taken, model.expected.size());
    $finish;
  end

  // Draws held by the scoreboard, counted at the ports. A word taken in
  // cycle n opens its draw in cycle n + 2, and a draw closes after the cycle
  // in which the mask of its last primitive reaches the pin, which is also
  // the cycle in which that primitive leaves the pipeline. The youngest draw
  // stays held until the next one opens. So the count is exact only while
  // every mask comes from a first test and mask_ready is high.
  typedef struct {
    longint opened;
    longint answered;
    int unanswered;
  } draw_t;

  draw_t draws [$];
  bit draw_watch = 0;
  bit draw_known = 0;
  bit [3:0] youngest_state = 0;
  bit hold_due = 0;
  int draw_peak = 0;
  longint draw_peak_cycle = 0;

  function automatic void start_draw_watch();
    draws.delete();
    if (draw_known)
      draws.push_back('{core_cycle, core_cycle, 0});
    draw_peak = 0;
    hold_due = 0;
    draw_watch = 1;
  endfunction

  function automatic void watch_draws(bit taken, bit opened, bit answered);
    int held = 0;
    bit closed;

    // prim_ready is a flop, so it falls in the cycle after 14 are held
    if (hold_due && prim_ready)
      fail("prim_ready high in the cycle after the scoreboard held 14 draws");

    if (answered) begin
      foreach (draws[i])
        if (draws[i].unanswered != 0) begin
          draws[i].unanswered--;
          draws[i].answered = core_cycle;
          break;
        end
    end
    if (opened)
      draws.push_back('{core_cycle + 2, 0, 1});
    else if (taken)
      draws[$].unanswered++;

    foreach (draws[i]) begin
      closed = i + 1 < draws.size() && draws[i].unanswered == 0 &&
               core_cycle > draws[i].answered && core_cycle >= draws[i + 1].opened;
      if (draws[i].opened <= core_cycle && !closed)
        held++;
    end
    while (draws.size() > 1 && draws[0].unanswered == 0 &&
           core_cycle > draws[0].answered && core_cycle >= draws[1].opened)
      void'(draws.pop_front());

    if (held > draw_peak) begin
      draw_peak = held;
      draw_peak_cycle = core_cycle;
    end
    if (held > 16)
      fail($sformatf("%0d draws held, a 17th draw was taken at the input", held));
    hold_due = held >= 14;
  endfunction

  // Core side. The logic is surely in reset from the fourth edge that
  // samples the pin low through the third edge that samples it high.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 0;
  bit core_started = 0;
  bit mask_held = 0;
  bit [63:0] held_bits = 0;
  bit [23:0] held_tag = 0;

  always @(posedge clk_core) begin
    mask_word_t expected_mask;
    bit word_taken;
    bit [127:0] taken_word;
    bit primitive_taken;
    bit draw_opened;
    bit mask_taken;
    core_cycle++;

    // Reset tracking
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 3)
        core_low_edges = 0;
    end
    core_in_reset = core_low_edges >= 4;
    if (!rst_core_n && core_low_edges == 4) begin
      core_started = 1;
      model.reset_core();
      mask_held = 0;
      draw_known = 0;
    end

    // No transfer while in reset
    if (core_started && core_in_reset && (prim_ready || mask_valid))
      fail($sformatf("prim_ready %0b mask_valid %0b while the core is in reset", prim_ready, mask_valid));

    // Input transfer
    word_taken = core_started && !core_in_reset && prim_valid && prim_ready;
    primitive_taken = 0;
    draw_opened = 0;
    if (word_taken) begin
      taken_word = send_queue.pop_front();
      model.take(taken_word);
      words_taken++;
      taken_cycle.push_back(core_cycle);
      if (taken_word[127:126] == KIND_PRIMITIVE) begin
        primitive_taken = 1;
        draw_opened = !draw_known || taken_word[101:98] != youngest_state;
        draw_known = 1;
        youngest_state = taken_word[101:98];
      end
    end

    // Mask held while not taken
    if (mask_held && rst_core_n && (!mask_valid || mask_bits != held_bits || mask_tag != held_tag))
      fail($sformatf("mask word changed before it was taken: tag %06h bits %016h, now valid %0b tag %06h bits %016h",
                     held_tag, held_bits, mask_valid, mask_tag, mask_bits));
    mask_held = core_started && rst_core_n && mask_valid && !mask_ready;
    held_bits = mask_bits;
    held_tag = mask_tag;

    // Mask transfer
    mask_taken = core_started && !core_in_reset && mask_valid && mask_ready;
    if (mask_taken) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("extra mask word: tag %06h bits %016h", mask_tag, mask_bits));
      end else begin
        expected_mask = model.expected.pop_front();
        if (mask_tag != expected_mask.tag || mask_bits != expected_mask.bits)
          fail($sformatf("mask word %0d: expected tag %06h bits %016h, seen tag %06h bits %016h",
                         masks_taken, expected_mask.tag, expected_mask.bits, mask_tag, mask_bits));
      end
      masks_taken++;
    end
    if (draw_watch)
      watch_draws(primitive_taken, draw_opened, mask_taken);

    // Next inputs
    prim_valid <= send_queue.size() != 0 && $urandom_range(99) < valid_percent;
    prim_data <= send_queue.size() != 0 ? send_queue[0] : {$urandom, $urandom, $urandom, $urandom};
    mask_ready <= !ready_held_low && $urandom_range(99) < ready_percent;
  end

  // Register port checks
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_in_reset = 0;
  bit reg_started = 0;
  bit previous_ack = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
      if (reg_high_edges > 3)
        reg_low_edges = 0;
    end
    reg_in_reset = reg_low_edges >= 4;
    if (reg_in_reset)
      reg_started = 1;

    if (reg_started) begin
      if (reg_in_reset && reg_ack)
        fail("reg_ack while the register logic is in reset");
      if (reg_ack && previous_ack)
        fail("reg_ack high for more than one cycle");
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
      if (!reg_ack && reg_rdata != 0)
        fail($sformatf("reg_rdata %08h outside an acknowledge", reg_rdata));
    end
    previous_ack = reg_ack;
  end

  // Register agent. Requests queued with no gap follow each other back to
  // back. A request is dropped once the register reset reaches the logic,
  // unless it is to be kept, in which case it is taken again afterwards.
  // The agent drives and samples the port at the falling edge, because a
  // process that the simulator resumes on the rising edge races the design.
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] care;
    int gap;
  } register_request_t;

  register_request_t register_queue [$];
  int registers_asked = 0;
  int registers_done = 0;
  bit [31:0] register_data = 0;
  bit register_acked = 0;
  bit keep_request_in_reset = 0;

  initial begin
    register_request_t request;
    int waited;
    int low_edges;
    forever begin
      @(negedge clk_reg);
      if (register_queue.size() == 0) begin
        reg_req = 0;
        reg_write = 1'($urandom);
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
        continue;
      end
      request = register_queue.pop_front();
      repeat (request.gap) begin
        reg_req = 0;
        @(negedge clk_reg);
      end
      reg_req = 1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      register_acked = 0;
      register_data = 0;
      waited = 0;
      low_edges = 0;
      while (!register_acked) begin
        @(negedge clk_reg);
        waited = rst_reg_n ? waited + 1 : 0;
        low_edges = rst_reg_n ? 0 : low_edges + 1;
        if (reg_ack) begin
          register_acked = 1;
          register_data = reg_rdata;
        end else if (low_edges >= 4 && !keep_request_in_reset) begin
          break;
        end else if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("register port hung on address %02h", request.address));
          break;
        end
      end
      if (register_acked && (register_data & request.care) != (request.expected & request.care))
        fail($sformatf("register %02h: expected %08h (care %08h), read %08h",
                       request.address, request.expected, request.care, register_data));
      registers_done++;
    end
  end

  function automatic void register_access(bit write, bit [7:0] address, bit [31:0] data = 0,
                                          bit [31:0] expected = 0, bit [31:0] care = 0, int gap = 0);
    register_queue.push_back('{write, address, data, expected, care, gap});
    registers_asked++;
  endfunction

  function automatic void check_register(bit [7:0] address, bit [31:0] expected, bit [31:0] care = '1);
    register_access(0, address, 0, expected, care);
  endfunction

  task automatic wait_registers();
    while (registers_done < registers_asked)
      @(posedge clk_reg);
  endtask

  // Traffic helpers
  function automatic void push(bit [127:0] word);
    send_queue.push_back(word);
    words_pushed++;
  endfunction

  // One draw: a run of primitives with the same function and write bit
  function automatic void push_draw(bit partial_only);
    bit [2:0] func = 3'($urandom_range(7));
    bit write = $urandom_range(3) != 0;
    repeat ($urandom_range(1, 5))
      push(hzc_stimulus::random_primitive(func, write, hzc_stimulus::style(partial_only)));
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    int waited = 0;
    while (send_queue.size() != 0 || model.expected.size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("drain timeout: %0d words unsent, %0d masks missing",
                       send_queue.size(), model.expected.size()));
        send_queue.delete();
        model.expected.delete();
      end
    end
    wait_core(QUIET_CYCLES);
    wait_registers();
  endtask

  // Survivors give no mask, so idle is read from STATUS
  task automatic wait_idle();
    int polls = 0;
    wait_quiet();
    do begin
      register_access(0, ADDR_STATUS);
      wait_registers();
      polls++;
    end while (!register_data[2] && polls < IDLE_POLLS);
    if (!register_data[2])
      fail($sformatf("block not idle after %0d reads of STATUS (%08h)", polls, register_data));
  endtask

  // Counts compared with the model while idle
  task automatic check_counts();
    wait_idle();
    check_register(ADDR_STATUS, model.quiet_status(), model.bin_open ? 32'hFFFF_FFFF : 32'hF800_FFFF);
    check_register(ADDR_PRIM_COUNT, model.prim_count);
    check_register(ADDR_CULLED_COUNT, model.culled_count);
    if (model.bin_open)
      check_register(ADDR_SPILL_COUNT, model.spill_count);
    wait_registers();
  endtask

  // CONTROL is written while idle and left to settle before the next bin begin
  task automatic set_control(bit [1:0] value);
    wait_idle();
    register_access(1, ADDR_CONTROL, {$urandom, value} & 32'hFFFF_FFFF);
    wait_registers();
    repeat (4) @(posedge clk_reg);
    wait_core(4);
    model.control = value;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * $urandom_range(99) / 100.0));
    rst_core_n = 0;
    #(core_period * cycles);
    rst_core_n = 1;
  endtask

  // The register reset moves away from the falling edge, where the agent samples it
  task automatic pulse_reg_reset(int cycles);
    @(posedge clk_reg);
    #(reg_period * ($urandom_range(1) ? 0.1 : 0.6) + reg_period * 0.3 * $urandom_range(99) / 100.0);
    rst_reg_n = 0;
    model.control = 2'b11;
    #(reg_period * cycles);
    rst_reg_n = 1;
  endtask

  task automatic power_up();
    fork
      begin
        wait_core(20);
        #(core_period * 0.4);
        rst_core_n = 1;
      end
      begin
        repeat (6) @(posedge clk_reg);
        #(reg_period * 0.4);
        rst_reg_n = 1;
      end
    join
    wait_core(8);
    repeat (4) @(posedge clk_reg);
  endtask

  // Blocks per cycle over words [first, first + count) of the input
  function automatic real window_rate(int first, int count);
    return real'(count) / real'(taken_cycle[first + count] - taken_cycle[first]);
  endfunction

  // Tests
  task automatic test_workload();
    int test_first;
    int update_first;

    // Test-only stream over random blocks, half of them culled
    push(bin_begin_word(16'h8000));
    test_first = words_pushed;
    repeat (2400) begin
      bit [15:0] zmin = 16'($urandom_range(16'h6000, 16'h9FFF));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, zmin, zmin + 16'h0100,
                               $urandom_range(15), $urandom_range(15)));
    end
    push(bin_end_word());

    // Updating stream on one block, each primitive nearer than the last
    push(bin_begin_word(16'hFFFF));
    update_first = words_pushed;
    for (int i = 0; i < 1500; i++)
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 1, 16'hF000 - 16'(8 * i), 16'hF000 - 16'(8 * i), 5, 9));
    push(bin_end_word());
    wait_quiet();

    $display("FIGURE test_rate %.4f", window_rate(test_first + 200, 2000));
    $display("FIGURE update_rate %.4f", window_rate(update_first + 100, 1200));
  endtask

  // Hand-worked cases checked against the model before they go to the block
  function automatic void expect_masks(hzc_model reference, bit [23:0] tags [], bit [63:0] bits []);
    if (reference.expected.size() != tags.size())
      fail($sformatf("self-check: model gave %0d masks, %0d worked by hand", reference.expected.size(), tags.size()));
    foreach (tags[i]) begin
      if (i < reference.expected.size() &&
          (reference.expected[i].tag != tags[i] || reference.expected[i].bits != bits[i]))
        fail($sformatf("self-check: mask %0d: model tag %06h bits %016h, by hand tag %06h bits %016h",
                       i, reference.expected[i].tag, reference.expected[i].bits, tags[i], bits[i]));
    end
    reference.expected.delete();
  endfunction

  task automatic test_selfcheck();
    hzc_model reference = new();
    bit [127:0] words [$];
    int first;

    // Bin 1: tests, updates, survivors and the retest
    words.push_back(bin_begin_word(16'h8000));
    words.push_back(primitive_word(1, FUNC_LESS, 1, 16'h4000, 16'h5000, 0, 0, 9, 9, 1, 0, 0, 7, 7));
    words.push_back(primitive_word(2, FUNC_LESS, 0, 16'h6000, 16'h6000, 0, 0, 15, 0));
    words.push_back(primitive_word(3, FUNC_EQUAL, 0, 16'h5000, 16'h5000, 7, 7, 8, 8));
    words.push_back(primitive_word(4, FUNC_GREATER, 0, 16'h3000, 16'h3000, 0, 0, 0, 0));
    words.push_back(primitive_word(5, FUNC_NEVER, 1, 16'h0000, 16'hFFFF, 20, 20, 20, 20));
    words.push_back(primitive_word(6, FUNC_ALWAYS, 1, 16'h1000, 16'h2000, 16, 16, 16, 16));
    words.push_back(primitive_word(20, FUNC_LESS, 0, 16'h3000, 16'h3000, 16, 16, 16, 16));
    words.push_back(primitive_word(7, FUNC_GEQUAL, 1, 16'h9000, 16'hA000, 16, 16, 17, 16, 1, 16, 16, 16, 16));
    words.push_back(primitive_word(8, FUNC_NOTEQUAL, 0, 16'h8000, 16'h8000, 18, 16, 18, 16));
    words.push_back(bin_end_word());
    foreach (words[i])
      reference.take(words[i]);
    expect_masks(reference, '{3, 4, 5, 6, 8, 1, 2, 20, 7},
                 '{64'h0303, 0, 0, 64'h40000, 0, 64'h0303, 64'h0002, 64'h40000, 64'h40000});
    if (reference.prim_count != 9 || reference.culled_count != 3)
      fail($sformatf("self-check: counts %0d %0d, by hand 9 3", reference.prim_count, reference.culled_count));

    // Bin 2: the retest culls, and the rounded depth keeps a tile
    first = words.size();
    words.push_back(bin_begin_word(16'hFFFF));
    words.push_back(primitive_word(9, FUNC_LESS, 0, 16'h8000, 16'h8000, 0, 0, 0, 0));
    words.push_back(primitive_word(10, FUNC_LEQUAL, 0, 16'h3001, 16'h3001, 9, 0, 9, 0));
    words.push_back(primitive_word(11, FUNC_LESS, 1, 16'h2000, 16'h2000, 0, 0, 0, 0, 1, 0, 0, 0, 0));
    words.push_back(primitive_word(12, FUNC_LESS, 1, 16'h3000, 16'h3000, 9, 0, 9, 0, 1, 9, 0, 9, 0));
    words.push_back(primitive_word(13, FUNC_LESS, 0, 16'h2001, 16'h2001, 0, 0, 0, 0));
    words.push_back(bin_end_word());

    // Bin 3: greater-type rounding, then words outside a bin
    words.push_back(bin_begin_word(16'h0000));
    words.push_back(primitive_word(14, FUNC_GREATER, 0, 16'h4FFE, 16'h4FFE, 0, 0, 0, 0));
    words.push_back(primitive_word(15, FUNC_GEQUAL, 1, 16'h4FFF, 16'h4FFF, 0, 0, 0, 0, 1, 0, 0, 0, 0));
    words.push_back(bin_begin_word(16'h0000));
    words.push_back(primitive_word(16, FUNC_LESS, 0, 16'hFFFF, 16'hFFFF, 0, 0, 63, 63));
    words.push_back(bin_end_word());
    words.push_back(primitive_word(17, FUNC_NEVER, 0, 16'hFFFF, 16'hFFFF, 0, 0, 63, 63));
    words.push_back(primitive_word(18, FUNC_LESS, 1, 16'h0000, 16'h0000, 5, 5, 4, 5));
    words.push_back({2'b11, 126'h0});
    words.push_back(bin_end_word());
    words.push_back(primitive_word(19, FUNC_LESS, 1, 16'h0000, 16'h0000, 8, 0, 8, 8));
    for (int i = first; i < words.size(); i++)
      reference.take(words[i]);
    expect_masks(reference, '{13, 9, 10, 11, 12, 14, 15, 16, 17, 18, 19},
                 '{0, 0, 64'h2, 64'h1, 64'h2, 64'h1, 64'h1, 0, 64'hFFFF_FFFF_FFFF_FFFF, 0, 64'h0202});
    if (reference.prim_count != 4 || reference.culled_count != 2)
      fail($sformatf("self-check: counts %0d %0d, by hand 4 2", reference.prim_count, reference.culled_count));

    // S1 by hand: NOTEQUAL writes back to back on one block
    first = words.size();
    words.push_back(bin_begin_word(16'hFFFF));
    words.push_back(hzc_stimulus::block_primitive(21, FUNC_NOTEQUAL, 1, 16'h4000, 16'h4000, 3, 12));
    words.push_back(hzc_stimulus::block_primitive(22, FUNC_NOTEQUAL, 1, 16'hFFFF, 16'hFFFF, 3, 12));
    words.push_back(hzc_stimulus::block_primitive(23, FUNC_LESS, 0, 16'h8000, 16'h8000, 3, 12));
    words.push_back(bin_end_word());
    for (int i = first; i < words.size(); i++)
      reference.take(words[i]);
    expect_masks(reference, '{21, 22, 23}, '{64'h1 << 49, 64'h1 << 49, 64'h1 << 49});

    foreach (words[i])
      push(words[i]);
    check_counts();
  endtask

  // Several bins of random draws under random flow control
  task automatic test_random(int bin_count, bit partial_only);
    for (int bin_index = 0; bin_index < bin_count; bin_index++) begin
      if ($urandom_range(3) == 0)
        set_control(2'($urandom_range(3)));
      valid_percent = $urandom_range(1) ? 100 : $urandom_range(20, 90);
      ready_percent = $urandom_range(1) ? 100 : $urandom_range(20, 90);
      push(bin_begin_word(hzc_stimulus::clear_depth()));
      repeat ($urandom_range(10, 40)) begin
        push_draw(partial_only);
        if ($urandom_range(29) == 0)
          push(hzc_stimulus::reserved());
      end

      // A bin keeps the settings it began with
      if ($urandom_range(3) == 0) begin
        set_control(2'($urandom_range(3)));
        repeat ($urandom_range(1, 10))
          push_draw(partial_only);
      end
      if ($urandom_range(4) != 0)
        push(bin_end_word());
      if ($urandom_range(3) == 0)
        push_draw(partial_only);
      if ($urandom_range(2) == 0)
        check_counts();
    end
  endtask

  // Partial blocks: every single tile of one block, then random boxes
  task automatic test_partial();
    push(bin_begin_word(16'h8000));
    for (int i = 0; i < 16; i++)
      push(primitive_word($urandom, FUNC_LESS, 1, 16'h4000 + 16'(i), 16'h4000 + 16'(i),
                          6'(20 + i % 4), 6'(36 + i / 4), 6'(20 + i % 4), 6'(36 + i / 4),
                          1, 0, 0, 63, 63));
    push(primitive_word($urandom, FUNC_GEQUAL, 0, 16'h4008, 16'h4008, 20, 36, 23, 39));
    push(primitive_word($urandom, FUNC_LEQUAL, 1, 16'h2000, 16'h3000, 0, 0, 63, 63, 1, 1, 1, 62, 62));
    push(primitive_word($urandom, FUNC_EQUAL, 0, 16'h3000, 16'h3000, 0, 0, 63, 63));
    push(primitive_word($urandom, FUNC_LESS, 0, 16'h2800, 16'h2800, 3, 5, 2, 60));
    push(bin_end_word());
    test_random(12, 1);
  endtask

  // More survivors than the list holds
  task automatic test_spill();
    set_control(2'b11);
    valid_percent = 80;
    ready_percent = 80;
    push(bin_begin_word(16'hFFFF));
    for (int i = 0; i < 1300; i++) begin
      if (i % 50 == 7)
        push(hzc_stimulus::random_primitive(FUNC_ALWAYS, 1, hzc_stimulus::BOX_SMALL));
      else if (i % 13 == 3)
        push(hzc_stimulus::random_primitive(FUNC_GREATER, 0, hzc_stimulus::BOX_SMALL));
      else
        push(hzc_stimulus::random_primitive(i % 3 == 0 ? FUNC_LEQUAL : FUNC_LESS, i % 5 == 0, hzc_stimulus::BOX_SMALL));
    end
    check_counts();
    if (model.survivors.size() != SURVIVOR_LIMIT || model.spill_count == 0)
      fail($sformatf("spill case reached %0d survivors and %0d spills", model.survivors.size(), model.spill_count));
    repeat (40)
      push(hzc_stimulus::random_primitive(FUNC_GEQUAL, 1, hzc_stimulus::BOX_MEDIUM));
    push(bin_end_word());
    check_counts();

    // Retest off, then on again for a list filled to exactly the limit
    set_control(2'b01);
    push(bin_begin_word(16'hFFFF));
    repeat (30)
      push(hzc_stimulus::random_primitive(FUNC_LESS, 0, hzc_stimulus::BOX_SMALL));
    check_counts();
    set_control(2'b11);
    push(bin_begin_word(16'h0000));
    repeat (SURVIVOR_LIMIT)
      push(primitive_word($urandom, FUNC_GREATER, 0, 16'h1000, 16'h1000, 0, 0, 3, 3));
    check_counts();
    push(primitive_word($urandom, FUNC_GREATER, 0, 16'h1000, 16'h1000, 1, 1, 1, 1));
    check_counts();
    push(bin_end_word());
  endtask

  // Bin boundaries and words outside a bin
  task automatic test_bins();
    push(hzc_stimulus::random_primitive(FUNC_LESS, 1, hzc_stimulus::BOX_MEDIUM));
    push(bin_end_word());
    push(hzc_stimulus::reserved());
    push(hzc_stimulus::random_primitive(FUNC_NEVER, 0, hzc_stimulus::BOX_EMPTY));
    check_counts();
    for (int round = 0; round < 6; round++) begin
      push(bin_begin_word(hzc_stimulus::clear_depth()));
      repeat (6)
        push_draw(0);
      case (round % 3)
        0: begin
          push(bin_end_word());
          push(bin_begin_word(hzc_stimulus::clear_depth()));
        end
        1: push(bin_begin_word(hzc_stimulus::clear_depth()));
        default: begin
          push(hzc_stimulus::reserved());
          push(bin_end_word());
          push(bin_end_word());
          push(hzc_stimulus::random_primitive(FUNC_GREATER, 1, hzc_stimulus::BOX_LARGE));
          push(bin_begin_word(hzc_stimulus::clear_depth()));
        end
      endcase
      repeat (4)
        push_draw(0);
      check_counts();
      push(bin_end_word());
      push(hzc_stimulus::random_primitive(FUNC_ALWAYS, 1, hzc_stimulus::BOX_BIN));
      check_counts();
    end
    push(bin_begin_word(16'h1234));
    push(bin_end_word());
    push(bin_begin_word(16'h1234));
    push(bin_begin_word(16'h4321));
    push(bin_end_word());
    check_counts();
  endtask

  // Long stretches of mask_ready low, inside a bin and during the retest
  task automatic test_backpressure();
    int survivors_first;
    push(bin_begin_word(16'hFFFF));
    repeat (120)
      push_draw(0);
    while (words_taken < 100)
      @(posedge clk_core);
    ready_held_low = 1;
    wait_core(3000);
    ready_held_low = 0;
    wait_core(200);
    ready_held_low = 1;
    wait_core(1500);
    ready_held_low = 0;
    repeat (300)
      push(hzc_stimulus::random_primitive(FUNC_LESS, 0, hzc_stimulus::BOX_SMALL));
    wait_quiet();
    survivors_first = masks_taken;
    push(bin_end_word());
    while (masks_taken < survivors_first + 20)
      @(posedge clk_core);
    ready_held_low = 1;
    wait_core(2000);
    ready_held_low = 0;
    ready_percent = 10;
    wait_core(400);
    ready_percent = 100;
    test_random(3, 0);
  endtask

  // Every register, unmapped addresses, read-only writes, back-to-back requests
  task automatic test_registers();
    bit [31:0] value;
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONTROL, 32'h3);
    check_counts();
    for (int i = 0; i < 32; i++) begin
      register_access(1, ADDR_CONTROL, 32'h1 << i);
      check_register(ADDR_CONTROL, i < 2 ? 32'h1 << i : 32'h0);
    end
    register_access(1, ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'h3);
    for (int address = ADDR_ID; address <= ADDR_SPILL_COUNT; address++)
      if (address != ADDR_CONTROL)
        register_access(1, 8'(address), $urandom | 32'h1);
    check_register(ADDR_ID, ID_VALUE);
    check_counts();

    // Unmapped addresses read 0 and ignore writes
    for (int address = 6; address < 256; address++) begin
      register_access(1, 8'(address), $urandom, 0, 0, $urandom_range(2));
      check_register(8'(address), 0);
    end
    check_register(ADDR_CONTROL, 32'h3);
    check_register(ADDR_ID, ID_VALUE);

    // Random back-to-back requests
    repeat (60) begin
      value = $urandom;
      case ($urandom_range(3))
        0: check_register(ADDR_ID, ID_VALUE);
        1: begin
          register_access(1, ADDR_CONTROL, value);
          check_register(ADDR_CONTROL, value & 32'h3);
        end
        2: register_access(0, 8'($urandom_range(2, 255)), 0, 0, 0, $urandom_range(1));
        default: register_access(1, 8'($urandom_range(6, 255)), value);
      endcase
    end
    wait_registers();
    set_control(2'b10);
    check_register(ADDR_CONTROL, 32'h2);

    // Counts after bins with each setting, and reads that meet traffic
    for (int round = 0; round < 4; round++) begin
      set_control(2'(round));
      push(bin_begin_word(hzc_stimulus::clear_depth()));
      repeat (12)
        push_draw(0);
      repeat (20)
        register_access(0, 8'($urandom_range(0, 7)), 0, 0, 0, $urandom_range(2));
      check_counts();
      push(bin_end_word());
      check_counts();
    end
  endtask

  // A read of a core register with a reset at one offset from its request
  task automatic read_across_reset(bit core_reset, bit reg_reset, int offset, bit keep_request);
    bit [31:0] count;
    push(bin_begin_word(16'hFFFF));
    repeat ($urandom_range(1, 4))
      push(hzc_stimulus::random_primitive(FUNC_EQUAL, 0, hzc_stimulus::BOX_SMALL));
    wait_idle();
    count = model.prim_count;
    keep_request_in_reset = keep_request;
    @(posedge clk_reg);
    #(reg_period / 4.0);
    register_access(0, ADDR_PRIM_COUNT);
    fork
      wait_registers();
      begin
        if (core_reset) begin
          wait_core(offset);
          pulse_core_reset(16);
        end
      end
      begin
        if (reg_reset) begin
          repeat (offset / 4) @(posedge clk_reg);
          pulse_reg_reset(4);
        end
      end
    join
    keep_request_in_reset = 0;
    if (register_acked && register_data != count && !(core_reset && register_data == 0))
      fail($sformatf("PRIM_COUNT read across a reset at offset %0d: %08h, before %08h",
                     offset, register_data, count));
    if (!register_acked && !reg_reset)
      fail("read across a core reset was not acknowledged");
    wait_core(8);
    check_register(ADDR_PRIM_COUNT, model.prim_count);
    wait_registers();
  endtask

  task automatic test_resets();
    int length;
    bit [31:0] count;

    // Resets in mid-traffic, each alone and both together
    for (int round = 0; round < 12; round++) begin
      valid_percent = $urandom_range(1) ? 100 : 60;
      ready_percent = $urandom_range(1) ? 100 : 50;
      push(bin_begin_word(hzc_stimulus::clear_depth()));
      repeat (30)
        push_draw(0);
      push(bin_end_word());
      wait_core($urandom_range(20, 400));
      length = round % 2 == 0 ? 16 : $urandom_range(17, 60);
      case (round % 3)
        0: pulse_core_reset(length);
        1: pulse_reg_reset(length / 4);
        default: fork
          pulse_core_reset(length);
          pulse_reg_reset(4 + length % 3);
        join
      endcase

      // First cycle after the reset: words are offered and a core register is read
      check_register(ADDR_CULLED_COUNT, 0, 0);
    end
    valid_percent = 100;
    ready_percent = 100;
    check_counts();

    // Core reset with words offered across its start, at both ends of the reset length
    for (int round = 0; round < 4; round++) begin
      repeat (40)
        push(hzc_stimulus::random_primitive(FUNC_LESS, 1, hzc_stimulus::BOX_ALIGNED));
      wait_core($urandom_range(3, 30));
      pulse_core_reset(round < 2 ? 16 : 100);
      if (!prim_valid)
        fail("prim_valid was not held across the reset");
    end
    wait_quiet();

    // A read while the core is held in reset is answered before the reset ends
    push(bin_begin_word(16'hFFFF));
    push(hzc_stimulus::random_primitive(FUNC_EQUAL, 0, hzc_stimulus::BOX_SMALL));
    wait_idle();
    count = model.prim_count;
    fork
      pulse_core_reset(600);
      begin
        wait_core(40);
        register_access(0, ADDR_PRIM_COUNT);
        wait_registers();
        if (!register_acked || rst_core_n || (register_data != 0 && register_data != count))
          fail($sformatf("read in a long core reset: acknowledged %0b, reset pin %0b, data %08h, before %08h",
                         register_acked, rst_core_n, register_data, count));
      end
    join

    // Register reset with a request held across it, and one raised as it ends
    for (int round = 0; round < 3; round++) begin
      set_control(2'b00);
      fork
        pulse_reg_reset(4 + round);
        begin
          wait (!rst_reg_n);
          wait (rst_reg_n);
          reg_req = 1;
          reg_write = 0;
          reg_addr = ADDR_CONTROL;
          check_register(ADDR_CONTROL, 32'h3);
        end
      join
      check_register(ADDR_ID, ID_VALUE);
      wait_registers();
    end
    check_counts();

    // A register read with a reset in each of its cycles
    for (int offset = 0; offset < 48; offset++)
      read_across_reset(1, 0, offset, 0);
    for (int offset = 0; offset < 48; offset += 4) begin
      read_across_reset(0, 1, offset, offset % 8 == 0);
      read_across_reset(1, 1, offset, offset % 8 == 4);
    end
    check_counts();
  endtask

  task automatic push_lane_words();
    foreach (hzc_stimulus::lane_words[i])
      push(hzc_stimulus::lane_words[i]);
    hzc_stimulus::lane_words.delete();
  endtask

  // Every lane at the edges of the depth range
  task automatic test_lanes();
    set_control(2'b01);
    push(bin_begin_word(16'h8000));
    hzc_stimulus::lane_tests();
    hzc_stimulus::lane_updates();
    push_lane_words();
    push(bin_end_word());
    set_control(2'b11);
    hzc_stimulus::lane_retests(0);
    hzc_stimulus::lane_retests(1);
    push_lane_words();
  endtask

  // Review cases
  task automatic test_review();
    int pair_first;
    longint cycles;

    // R1: a first touch in the bin after a bin that left tighter bounds
    for (int spacing = 0; spacing < 8; spacing++) begin
      push(bin_begin_word(16'hFFFF));
      push(primitive_word($urandom, FUNC_ALWAYS, 1, 16'h1000, 16'h1000, 0, 0, 63, 7, 1, 0, 0, 63, 7));
      push(bin_begin_word(16'hFFFF));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 1, 16'h8000, 16'h8000, 2, 0));
      for (int i = 0; i < spacing; i++)
        push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, spacing % 2, 16'h9000, 16'h9000, 4 + i, i % 2));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 1, 16'h5000, 16'h5000, 2, 0));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, 16'h4000, 16'h4000, 2, 0));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LEQUAL, 0, 16'h5000, 16'h5000, 2, 1));
      push(bin_end_word());
    end

    // R2: same-block access at every distance after an updating block
    for (int distance = 1; distance <= 8; distance++) begin
      bit greater = distance % 2;
      push(bin_begin_word(greater ? 16'h0000 : 16'hFFFF));
      push(hzc_stimulus::block_primitive($urandom, greater ? FUNC_GREATER : FUNC_LESS, 1,
                               greater ? 16'hC000 : 16'h3000, greater ? 16'hC000 : 16'h3000, 7, 7));
      for (int i = 1; i < distance; i++)
        push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, 16'h8000, 16'h8000, i, 3));
      if (greater)
        push(primitive_word($urandom, FUNC_GREATER, 1, 16'hD000, 16'hE000, 28, 28, 31, 31));
      else
        push(primitive_word($urandom, FUNC_LESS, 1, 16'h2000, 16'h2800, 28, 28, 31, 31));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, 16'h8000, 16'h8000, 1, 3));
      push(hzc_stimulus::block_primitive($urandom, FUNC_EQUAL, 0, greater ? 16'h1000 : 16'h8000,
                               greater ? 16'h1000 : 16'h8000, 7, 7));
      push(bin_end_word());
    end

    // R6: writing draws alternating with test-only draws of another function
    push(bin_begin_word(16'h8000));
    for (int i = 0; i < 24; i++) begin
      bit [15:0] depth = 16'h8000 + 16'(16'h0400 * (i + 1));
      push(primitive_word($urandom, FUNC_ALWAYS, 1, depth, depth, 0, 8, 15, 11, 1, 0, 8, 15, 11));
      push(primitive_word($urandom, FUNC_LESS, 0, depth - 16'h0200, depth - 16'h0100, 0, 8, 15, 11));
    end
    for (int i = 0; i < 40; i++) begin
      bit [15:0] depth = 16'h9000 + 16'(16'h0100 * i);
      push(hzc_stimulus::block_primitive($urandom, i % 2 ? FUNC_GEQUAL : FUNC_ALWAYS, i % 2 == 0, depth, depth, 9, 9));
    end
    push(bin_end_word());

    // Many draws in flight: a long writing primitive holds the walker while
    // the queue fills with one-block draws, which then issue back to back
    push(bin_begin_word(16'h8000));
    for (int round = 0; round < 12; round++) begin
      push(primitive_word($urandom, FUNC_ALWAYS, 1, 16'hA000 + 16'(round), 16'hA000 + 16'(round),
                          0, 40, 63, 43, 1, 0, 40, 63, 43));
      for (int i = 0; i < 24; i++)
        push(hzc_stimulus::block_primitive($urandom, i % 2 ? FUNC_GEQUAL : FUNC_LESS, round % 2 && i % 3 == 0,
                                           16'h9FF0 + 16'(i), 16'hA008 + 16'(round), i % 16, 10));
    end
    push(bin_end_word());

    // R6 after writing draws of 1 to 17 primitives, twice over
    for (int length = 1; length <= 34; length++) begin
      push(bin_begin_word(16'h8000));
      for (int i = 1; i < (length - 1) % 17 + 1; i++)
        push(hzc_stimulus::block_primitive($urandom, FUNC_ALWAYS, 1, 16'hC000, 16'hC000, i % 16, 14));
      push(hzc_stimulus::block_primitive($urandom, FUNC_ALWAYS, 1, 16'hC000, 16'hC000, 6, 6));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, 16'hA000, 16'hA000, 6, 6));
      push(bin_end_word());
    end

    // S1: NOTEQUAL writes back to back on one block
    push(bin_begin_word(16'hFFFF));
    push(hzc_stimulus::block_primitive($urandom, FUNC_NOTEQUAL, 1, 16'h4000, 16'h4000, 3, 12));
    push(hzc_stimulus::block_primitive($urandom, FUNC_NOTEQUAL, 1, 16'hFFFF, 16'hFFFF, 3, 12));
    push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, 16'h8000, 16'h8000, 3, 12));
    push(bin_end_word());
    wait_quiet();

    // S2: one block with the write bit alternating
    push(bin_begin_word(16'hFFFF));
    pair_first = words_pushed;
    for (int i = 0; i < 400; i++) begin
      bit [15:0] depth = 16'hF000 - 16'(16 * i);
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 1, depth, depth, 10, 4));
      push(hzc_stimulus::block_primitive($urandom, FUNC_LESS, 0, depth - 16'h0008, depth - 16'h0008, 10, 4));
    end
    push(bin_end_word());
    wait_quiet();

    // One reservation of jitter is allowed at the ends of the window
    cycles = taken_cycle[pair_first + 2 * 350] - taken_cycle[pair_first + 2 * 50];
    $display("FIGURE s2_pair_cycles %.3f", real'(cycles) / 300.0);
    if (cycles > 3 * 300 + 6)
      fail($sformatf("S2: 300 pairs took %0d cycles, more than 3 each", cycles));

    // 16 draws in flight. A long primitive holds the walker while the input
    // queue fills with one-block draws of alternating state, which then
    // issue one a cycle behind it with prim_valid and mask_ready high
    // (tests/cases/model_entry_limit.txt at full size). Masks are taken at
    // the first test, so the draws can be counted at the ports.
    set_control(2'b01);
    start_draw_watch();
    for (int lead = 0; lead < 2; lead++) begin
      push(bin_begin_word(16'h1000));
      push(primitive_word($urandom, lead ? FUNC_ALWAYS : FUNC_LESS, lead, 16'h2000, 16'h2000,
                          0, 0, 63, 7, 1, 0, 0, 63, 7));

      // The tests read the blocks that the writing lead updates last, while
      // those writes are in flight, so a draw that lost its entry would cull
      // on a stale level-1 bound.
      for (int i = 0; i < 48; i++)
        push(hzc_stimulus::block_primitive($urandom, i % 2 ? FUNC_LESS : FUNC_LEQUAL, 0,
                                           16'h1800 + 16'(i), 16'h1900, 15 - i % 4, 1));
      wait_quiet();
    end
    draw_watch = 0;
    $display("FIGURE draws_held_peak %0d", draw_peak);
    if (draw_peak != 16)
      fail($sformatf("16 draws: the scoreboard held at most %0d draws (core cycle %0d), never 16",
                     draw_peak, draw_peak_cycle));
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();

    case (test_name)
      "workload": test_workload();
      "selfcheck": test_selfcheck();
      "random": test_random(14, 0);
      "partial": test_partial();
      "spill": test_spill();
      "bins": test_bins();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "review": test_review();
      "lanes": test_lanes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain, then watch for extra masks
    wait_quiet();
    wait_core(200);
    $display("%s: %0d words, %0d masks, %0d core cycles", test_name, words_taken, masks_taken, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
