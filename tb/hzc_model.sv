// Transaction-level reference model of hzc

package hzc_model_pkg;

  localparam bit [1:0] KIND_PRIMITIVE = 2'd0;
  localparam bit [1:0] KIND_BIN_BEGIN = 2'd1;
  localparam bit [1:0] KIND_BIN_END = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam bit [2:0] FUNC_NEVER = 3'd0;
  localparam bit [2:0] FUNC_LESS = 3'd1;
  localparam bit [2:0] FUNC_EQUAL = 3'd2;
  localparam bit [2:0] FUNC_LEQUAL = 3'd3;
  localparam bit [2:0] FUNC_GREATER = 3'd4;
  localparam bit [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0] FUNC_GEQUAL = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS = 3'd7;

  localparam int SURVIVOR_LIMIT = 1024;

  typedef struct packed {
    bit [23:0] tag;
    bit [63:0] bits;
  } mask_word_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [23:0] tag;
    bit [2:0] func;
    bit write;
    bit [15:0] zmin;
    bit [15:0] zmax;
    bit [5:0] x0;
    bit [5:0] y0;
    bit [5:0] x1;
    bit [5:0] y1;
    bit [5:0] cx0;
    bit [5:0] cy0;
    bit [5:0] cx1;
    bit [5:0] cy1;
    bit cvalid;
    bit [16:0] unused;
  } word_t;

  function automatic bit [127:0] primitive_word(bit [23:0] tag, bit [2:0] func, bit write,
                                                bit [15:0] zmin, bit [15:0] zmax,
                                                bit [5:0] x0, bit [5:0] y0, bit [5:0] x1, bit [5:0] y1,
                                                bit cvalid = 0,
                                                bit [5:0] cx0 = 0, bit [5:0] cy0 = 0,
                                                bit [5:0] cx1 = 0, bit [5:0] cy1 = 0);
    word_t word;
    word = '0;
    word.kind = KIND_PRIMITIVE;
    word.tag = tag;
    word.func = func;
    word.write = write;
    word.zmin = zmin;
    word.zmax = zmax;
    word.x0 = x0;
    word.y0 = y0;
    word.x1 = x1;
    word.y1 = y1;
    word.cvalid = cvalid;
    word.cx0 = cx0;
    word.cy0 = cy0;
    word.cx1 = cx1;
    word.cy1 = cy1;
    return word;
  endfunction

  function automatic bit [127:0] bin_begin_word(bit [15:0] clear_depth);
    word_t word;
    word = '0;
    word.kind = KIND_BIN_BEGIN;
    word.zmin = clear_depth;
    return word;
  endfunction

  function automatic bit [127:0] bin_end_word();
    word_t word;
    word = '0;
    word.kind = KIND_BIN_END;
    return word;
  endfunction

  function automatic bit is_less_type(bit [2:0] func);
    return func == FUNC_LESS || func == FUNC_LEQUAL;
  endfunction

  function automatic bit is_greater_type(bit [2:0] func);
    return func == FUNC_GREATER || func == FUNC_GEQUAL;
  endfunction

  function automatic bit updates_pyramid(bit [2:0] func, bit write);
    return write && func != FUNC_NEVER && func != FUNC_EQUAL;
  endfunction

  function automatic int region_bit(int x, int y);
    return 8 * (y >> 3) + (x >> 3);
  endfunction

  class hzc_model;
    // Tile (x, y) at index 64 * y + x
    bit [15:0] tile_min [4096];
    bit [15:0] tile_max [4096];
    bit bin_open;
    bit cull_enable;
    bit retest_enable;

    // CONTROL as the core sees it, set by the bench once a write has settled
    bit [1:0] control;

    bit [63:0] survivors [$];
    mask_word_t expected [$];
    int unsigned prim_count;
    int unsigned culled_count;
    int unsigned spill_count;
    bit draw_held;

    function new();
      control = 2'b11;
      reset_core();
    endfunction

    // Core reset drops every mask not yet taken at the port
    function void reset_core();
      bin_open = 0;
      survivors.delete();
      expected.delete();
      prim_count = 0;
      culled_count = 0;
      spill_count = 0;
      draw_held = 0;
    endfunction

    function void emit(bit [23:0] tag, bit [63:0] bits);
      mask_word_t mask;
      mask.tag = tag;
      mask.bits = bits;
      expected.push_back(mask);
      if (bits == 0)
        culled_count++;
    endfunction

    function bit tile_passes(bit [2:0] func, bit [15:0] zmin, bit [15:0] zmax,
                             bit [15:0] stored_min, bit [15:0] stored_max);
      case (func)
        FUNC_NEVER: return 0;
        FUNC_LESS: return zmin < stored_max;
        FUNC_EQUAL: return zmin <= stored_max && zmax >= stored_min;
        FUNC_LEQUAL: return zmin <= stored_max;
        FUNC_GREATER: return zmax > stored_min;
        FUNC_NOTEQUAL: return !(zmin == zmax && zmax == stored_min && stored_min == stored_max);
        FUNC_GEQUAL: return zmax >= stored_min;
        default: return 1;
      endcase
    endfunction

    function void update_tile(int index, bit [2:0] func, bit covered, bit [15:0] zmin, bit [15:0] zmax);
      if (is_less_type(func)) begin
        if (zmin < tile_min[index])
          tile_min[index] = zmin;
        if (covered && zmax < tile_max[index])
          tile_max[index] = zmax;
      end else if (is_greater_type(func)) begin
        if (zmax > tile_max[index])
          tile_max[index] = zmax;
        if (covered && zmin > tile_min[index])
          tile_min[index] = zmin;
      end else if (covered) begin
        tile_min[index] = zmin;
        tile_max[index] = zmax;
      end else begin
        if (zmin < tile_min[index])
          tile_min[index] = zmin;
        if (zmax > tile_max[index])
          tile_max[index] = zmax;
      end
    endfunction

    function bit [63:0] box_regions(word_t word);
      bit [63:0] bits;
      bits = 0;
      for (int y = word.y0; y <= word.y1; y++)
        for (int x = word.x0; x <= word.x1; x++)
          bits[region_bit(x, y)] = 1;
      return bits;
    endfunction

    function bit [63:0] first_test(word_t word);
      bit [63:0] bits;
      bit writes;
      bit covered;
      bit passes;
      bits = 0;
      writes = updates_pyramid(word.func, word.write);
      for (int y = word.y0; y <= word.y1; y++) begin
        for (int x = word.x0; x <= word.x1; x++) begin
          passes = !cull_enable ||
                   tile_passes(word.func, word.zmin, word.zmax, tile_min[64 * y + x], tile_max[64 * y + x]);
          if (passes) begin
            bits[region_bit(x, y)] = 1;
            covered = word.cvalid &&
                      x >= word.cx0 && x <= word.cx1 && y >= word.cy0 && y <= word.cy1;
            if (writes)
              update_tile(64 * y + x, word.func, covered, word.zmin, word.zmax);
          end
        end
      end
      return bits;
    endfunction

    function bit [63:0] retest(bit [63:0] record);
      bit [23:0] tag;
      bit [5:0] x0, y0, x1, y1;
      bit greater;
      bit [15:0] depth;
      bit [63:0] bits;
      bit culled;
      {tag, x0, y0, x1, y1, greater} = record[63:15];
      depth = {record[14:0], greater};
      bits = 0;
      for (int y = y0; y <= y1; y++) begin
        for (int x = x0; x <= x1; x++) begin
          culled = greater ? depth < tile_min[64 * y + x] : depth > tile_max[64 * y + x];
          if (!cull_enable || !culled)
            bits[region_bit(x, y)] = 1;
        end
      end
      return bits;
    endfunction

    function void end_bin();
      foreach (survivors[i])
        emit(survivors[i][63:40], retest(survivors[i]));
      survivors.delete();
      bin_open = 0;
    endfunction

    function void begin_bin(bit [15:0] clear_depth);
      for (int i = 0; i < 4096; i++) begin
        tile_min[i] = clear_depth;
        tile_max[i] = clear_depth;
      end
      cull_enable = control[0];
      retest_enable = control[1];
      survivors.delete();
      prim_count = 0;
      culled_count = 0;
      spill_count = 0;
      bin_open = 1;
    endfunction

    function void take_primitive(word_t word);
      bit [63:0] bits;
      bit greater;
      bit [14:0] depth;
      prim_count++;
      draw_held = 1;
      if (!bin_open) begin
        emit(word.tag, box_regions(word));
        return;
      end
      bits = first_test(word);
      if (bits != 0 && retest_enable && (is_less_type(word.func) || is_greater_type(word.func))) begin
        if (survivors.size() < SURVIVOR_LIMIT) begin
          greater = is_greater_type(word.func);
          depth = greater ? word.zmax[15:1] : word.zmin[15:1];
          survivors.push_back({word.tag, word.x0, word.y0, word.x1, word.y1, greater, depth});
          return;
        end
        spill_count++;
      end
      emit(word.tag, bits);
    endfunction

    function void take(bit [127:0] data);
      word_t word;
      word = data;
      case (word.kind)
        KIND_PRIMITIVE: take_primitive(word);
        KIND_BIN_BEGIN: begin
          if (bin_open)
            end_bin();
          begin_bin(word.zmin);
        end
        KIND_BIN_END: begin
          if (bin_open)
            end_bin();
        end
        default: ;
      endcase
    endfunction

    // STATUS of a quiet block: idle, bin flag, one draw left after any primitive
    function bit [31:0] quiet_status();
      bit [31:0] status;
      status = 0;
      status[0] = bin_open;
      status[2] = 1;
      status[8:4] = draw_held ? 5'd1 : 5'd0;
      if (bin_open)
        status[26:16] = 11'(survivors.size());
      return status;
    endfunction
  endclass

endpackage
