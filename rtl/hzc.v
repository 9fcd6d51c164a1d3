// Hierarchical-Z occlusion culler, top level
module hzc (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,

    input  wire         prim_valid,
    output wire         prim_ready,
    input  wire [127:0] prim_data,

    output wire         mask_valid,
    input  wire         mask_ready,
    output wire [63:0]  mask_bits,
    output wire [23:0]  mask_tag,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,

    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]   scan_out
);

    // Resets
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

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;

    // Input queue
    wire         draw_hold;
    wire         input_push;
    // verilator lint_off UNUSEDSIGNAL
    wire [127:0] input_push_data;
    // verilator lint_on UNUSEDSIGNAL
    wire         word_valid;
    wire [127:0] word_data;
    wire         word_take;
    wire         input_empty;

    hzc_in_queue u_in_queue (
        .clk         (clk_core),
        .reset_early (core_reset_early),
        .reset       (core_reset),
        .prim_valid  (prim_valid),
        .prim_ready  (prim_ready),
        .prim_data   (prim_data),
        .hold        (draw_hold),
        .push        (input_push),
        .push_data   (input_push_data),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .word_take   (word_take),
        .empty       (input_empty)
    );

    // Draw-order scoreboard
    wire       finish;
    wire [3:0] oldest_draw;
    wire [4:0] draws_held;

    hzc_scoreboard u_scoreboard (
        .clk         (clk_core),
        .reset       (core_reset),
        .push        (input_push),
        .push_kind   (input_push_data[127:126]),
        .push_state  (input_push_data[101:98]),
        .finish      (finish),
        .hold        (draw_hold),
        .oldest_draw (oldest_draw),
        .draws_held  (draws_held)
    );

    // Tile walker
    wire        word_held;
    wire        core_cull_enable;
    wire        core_retest_enable;
    wire        slot_reserved;
    wire        pipeline_empty;
    wire        mask_pop;
    wire        record_store;
    wire        record_valid;
    wire [63:0] record_data;
    wire        record_take;
    wire        sweep_start;
    wire        sweep_active;
    wire        bin_open;
    wire        bin_begin;
    wire        bin_close;
    wire        retest_running;
    wire [15:0] clear_depth;
    wire [31:0] prim_count;

    wire        issue_valid;
    wire [7:0]  issue_index;
    wire [15:0] issue_touched;
    wire [15:0] issue_covered;
    wire [2:0]  issue_func;
    wire [15:0] issue_zmin;
    wire [15:0] issue_zmax;
    wire        issue_test;
    wire        issue_read;
    wire        issue_update;
    wire        issue_coarse;
    wire        issue_first;
    wire        issue_last;
    wire        issue_retest;
    wire        issue_storable;
    wire [63:0] issue_record;

    hzc_tile_walker u_walker (
        .clk            (clk_core),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_take      (word_take),
        .word_held      (word_held),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .record_take    (record_take),
        .sweep_start    (sweep_start),
        .sweep_active   (sweep_active),
        .oldest_draw    (oldest_draw),
        .slot_reserved  (slot_reserved),
        .pipeline_empty (pipeline_empty),
        .mask_pop       (mask_pop),
        .record_store   (record_store),
        .cull_enable    (core_cull_enable),
        .retest_enable  (core_retest_enable),
        .bin_open       (bin_open),
        .bin_begin      (bin_begin),
        .bin_close      (bin_close),
        .retest_running (retest_running),
        .clear_depth    (clear_depth),
        .prim_count     (prim_count),
        .issue_valid    (issue_valid),
        .issue_index    (issue_index),
        .issue_touched  (issue_touched),
        .issue_covered  (issue_covered),
        .issue_func     (issue_func),
        .issue_zmin     (issue_zmin),
        .issue_zmax     (issue_zmax),
        .issue_test     (issue_test),
        .issue_read     (issue_read),
        .issue_update   (issue_update),
        .issue_coarse   (issue_coarse),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .issue_retest   (issue_retest),
        .issue_storable (issue_storable),
        .issue_record   (issue_record)
    );

    // Pipeline control and macro slots
    wire [3:0]   l0_enable;
    wire [3:0]   l0_write;
    wire [31:0]  l0_address;
    wire [511:0] l0_write_data;
    wire [511:0] l0_read_data;
    wire         l1_enable;
    wire         l1_write;
    wire [7:0]   l1_address;
    wire [31:0]  l1_write_data;
    wire [31:0]  l1_read_data;

    wire [7:0]   stage0_index;
    wire         level0_read;
    wire         coarse_culled;
    wire         level0_valid;
    wire [6:2]   stage_writer;
    wire [3:0]   read_load;
    wire [5:0]   forward_match;
    wire         lane_load;

    wire [2:0]   lane_func;
    wire [15:0]  lane_zmin;
    wire [15:0]  lane_zmax;
    wire         lane_test;
    wire         lane_update;
    wire         lane_culled;
    wire [15:0]  lane_touched;
    wire [15:0]  lane_covered;

    wire         block_valid;
    wire [5:0]   block_region;
    wire         block_first;
    wire         block_last;
    wire         block_storable;
    wire [63:0]  block_record;

    hzc_issue u_issue (
        .clk            (clk_core),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .issue_valid    (issue_valid),
        .issue_index    (issue_index),
        .issue_touched  (issue_touched),
        .issue_covered  (issue_covered),
        .issue_func     (issue_func),
        .issue_zmin     (issue_zmin),
        .issue_zmax     (issue_zmax),
        .issue_test     (issue_test),
        .issue_update   (issue_update),
        .issue_coarse   (issue_coarse),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .issue_retest   (issue_retest),
        .issue_storable (issue_storable),
        .issue_record   (issue_record),
        .slot_reserved  (slot_reserved),
        .pipeline_empty (pipeline_empty),
        .finish         (finish),
        .stage0_index   (stage0_index),
        .level0_read    (level0_read),
        .coarse_culled  (coarse_culled),
        .l1_enable      (l1_enable),
        .l1_write       (l1_write),
        .l1_address     (l1_address),
        .l0_enable      (l0_enable),
        .l0_write       (l0_write),
        .l0_address     (l0_address),
        .read_load      (read_load),
        .stage_writer   (stage_writer),
        .forward_match  (forward_match),
        .lane_load      (lane_load),
        .lane_func      (lane_func),
        .lane_zmin      (lane_zmin),
        .lane_zmax      (lane_zmax),
        .lane_test      (lane_test),
        .lane_update    (lane_update),
        .lane_culled    (lane_culled),
        .lane_touched   (lane_touched),
        .lane_covered   (lane_covered),
        .block_valid    (block_valid),
        .block_region   (block_region),
        .block_first    (block_first),
        .block_last     (block_last),
        .block_storable (block_storable),
        .block_record   (block_record)
    );

    // Level-1 read and coarse test
    hzc_coarse_test u_coarse (
        .clk           (clk_core),
        .reset         (core_reset),
        .issue_valid   (issue_valid),
        .issue_index   (issue_index),
        .issue_func    (issue_func),
        .issue_zmin    (issue_zmin),
        .issue_zmax    (issue_zmax),
        .issue_read    (issue_read),
        .issue_coarse  (issue_coarse),
        .clear_depth   (clear_depth),
        .bin_begin     (bin_begin),
        .stage0_index  (stage0_index),
        .l1_read_data  (l1_read_data),
        .l1_enable     (l1_enable),
        .l1_write      (l1_write),
        .l1_address    (l1_address),
        .l0_write      (l0_write[0]),
        .l0_address    (l0_address[7:0]),
        .level0_read   (level0_read),
        .coarse_culled (coarse_culled),
        .level0_valid  (level0_valid)
    );

    // Level-0 bank slices, one per tile row
    wire [511:0] merged;
    wire [15:0]  pass;

    hzc_bank_slice u_slice0 (
        .clk           (clk_core),
        .reset         (core_reset),
        .test_enable   (scan_en),
        .read_data     (l0_read_data[127:0]),
        .level0_valid  (level0_valid),
        .clear_depth   (clear_depth),
        .read_load     (read_load[0]),
        .stage_writer  (stage_writer),
        .forward_match (forward_match),
        .lane_load     (lane_load),
        .func          (lane_func),
        .zmin          (lane_zmin),
        .zmax          (lane_zmax),
        .test          (lane_test),
        .update        (lane_update),
        .culled        (lane_culled),
        .touched       (lane_touched[3:0]),
        .covered       (lane_covered[3:0]),
        .merged        (merged[127:0]),
        .pass          (pass[3:0]),
        .write_data    (l0_write_data[127:0])
    );

    hzc_bank_slice u_slice1 (
        .clk           (clk_core),
        .reset         (core_reset),
        .test_enable   (scan_en),
        .read_data     (l0_read_data[255:128]),
        .level0_valid  (level0_valid),
        .clear_depth   (clear_depth),
        .read_load     (read_load[1]),
        .stage_writer  (stage_writer),
        .forward_match (forward_match),
        .lane_load     (lane_load),
        .func          (lane_func),
        .zmin          (lane_zmin),
        .zmax          (lane_zmax),
        .test          (lane_test),
        .update        (lane_update),
        .culled        (lane_culled),
        .touched       (lane_touched[7:4]),
        .covered       (lane_covered[7:4]),
        .merged        (merged[255:128]),
        .pass          (pass[7:4]),
        .write_data    (l0_write_data[255:128])
    );

    hzc_bank_slice u_slice2 (
        .clk           (clk_core),
        .reset         (core_reset),
        .test_enable   (scan_en),
        .read_data     (l0_read_data[383:256]),
        .level0_valid  (level0_valid),
        .clear_depth   (clear_depth),
        .read_load     (read_load[2]),
        .stage_writer  (stage_writer),
        .forward_match (forward_match),
        .lane_load     (lane_load),
        .func          (lane_func),
        .zmin          (lane_zmin),
        .zmax          (lane_zmax),
        .test          (lane_test),
        .update        (lane_update),
        .culled        (lane_culled),
        .touched       (lane_touched[11:8]),
        .covered       (lane_covered[11:8]),
        .merged        (merged[383:256]),
        .pass          (pass[11:8]),
        .write_data    (l0_write_data[383:256])
    );

    hzc_bank_slice u_slice3 (
        .clk           (clk_core),
        .reset         (core_reset),
        .test_enable   (scan_en),
        .read_data     (l0_read_data[511:384]),
        .level0_valid  (level0_valid),
        .clear_depth   (clear_depth),
        .read_load     (read_load[3]),
        .stage_writer  (stage_writer),
        .forward_match (forward_match),
        .lane_load     (lane_load),
        .func          (lane_func),
        .zmin          (lane_zmin),
        .zmax          (lane_zmax),
        .test          (lane_test),
        .update        (lane_update),
        .culled        (lane_culled),
        .touched       (lane_touched[15:12]),
        .covered       (lane_covered[15:12]),
        .merged        (merged[511:384]),
        .pass          (pass[15:12]),
        .write_data    (l0_write_data[511:384])
    );

    // Level-1 reduction
    hzc_l1_reduce u_l1_reduce (
        .clk          (clk_core),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .merged       (merged),
        .stage_writer (stage_writer[4:3]),
        .write_data   (l1_write_data)
    );

    // Pyramid memories
    hzc_sram_l0 u_sram_l0 (
        .clk        (clk_core),
        .enable     (l0_enable),
        .write      (l0_write),
        .address    (l0_address),
        .write_data (l0_write_data),
        .read_data  (l0_read_data)
    );

    hzc_sram_l1 u_sram_l1 (
        .clk        (clk_core),
        .enable     (l1_enable),
        .write      (l1_write),
        .address    (l1_address),
        .write_data (l1_write_data),
        .read_data  (l1_read_data)
    );

    // Mask unit
    wire        mask_push;
    wire [63:0] mask_push_bits;
    wire [23:0] mask_push_tag;
    wire [9:0]  record_index;
    wire [63:0] record_store_data;
    wire [10:0] survivors;
    wire [31:0] culled_count;
    wire [31:0] spill_count;

    hzc_mask_unit u_mask_unit (
        .clk            (clk_core),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .block_valid    (block_valid),
        .block_region   (block_region),
        .block_first    (block_first),
        .block_last     (block_last),
        .block_storable (block_storable),
        .block_record   (block_record),
        .pass           (pass),
        .bin_begin      (bin_begin),
        .bin_close      (bin_close),
        .push           (mask_push),
        .push_bits      (mask_push_bits),
        .push_tag       (mask_push_tag),
        .store          (record_store),
        .store_index    (record_index),
        .store_data     (record_store_data),
        .survivors      (survivors),
        .culled_count   (culled_count),
        .spill_count    (spill_count)
    );

    // Bin-end sweep and survivor memory
    wire [3:0]   surv_enable;
    wire [3:0]   surv_write;
    wire [31:0]  surv_address;
    wire [255:0] surv_write_data;
    wire [255:0] surv_read_data;

    hzc_sweep u_sweep (
        .clk             (clk_core),
        .reset           (core_reset),
        .start           (sweep_start),
        .survivors       (survivors),
        .active          (sweep_active),
        .store           (record_store),
        .store_index     (record_index),
        .store_data      (record_store_data),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_take     (record_take),
        .surv_enable     (surv_enable),
        .surv_write      (surv_write),
        .surv_address    (surv_address),
        .surv_write_data (surv_write_data),
        .surv_read_data  (surv_read_data)
    );

    hzc_sram_surv u_sram_surv (
        .clk        (clk_core),
        .enable     (surv_enable),
        .write      (surv_write),
        .address    (surv_address),
        .write_data (surv_write_data),
        .read_data  (surv_read_data)
    );

    // Output queue
    wire output_empty;

    hzc_out_queue u_out_queue (
        .clk         (clk_core),
        .reset_early (core_reset_early),
        .reset       (core_reset),
        .push        (mask_push),
        .push_bits   (mask_push_bits),
        .push_tag    (mask_push_tag),
        .pop         (mask_pop),
        .empty       (output_empty),
        .mask_valid  (mask_valid),
        .mask_ready  (mask_ready),
        .mask_bits   (mask_bits),
        .mask_tag    (mask_tag)
    );

    // Status for the register file
    wire        idle = input_empty & !word_held & pipeline_empty & output_empty & !retest_running;
    wire [31:0] status = {5'd0, survivors, 7'd0, draws_held, 1'b0, idle, retest_running, bin_open};

    // Register file and its crossing
    wire        cull_enable;
    wire        retest_enable;
    wire        read_request;
    wire [1:0]  read_select;
    wire        read_done;
    wire [31:0] read_data;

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
        .read_done     (read_done),
        .read_data     (read_data)
    );

    hzc_reg_cdc u_reg_cdc (
        .reg_clk            (clk_reg),
        .reg_reset          (reg_reset),
        .core_clk           (clk_core),
        .core_reset         (core_reset),
        .read_request       (read_request),
        .read_select        (read_select),
        .read_done          (read_done),
        .read_data          (read_data),
        .cull_enable        (cull_enable),
        .retest_enable      (retest_enable),
        .core_cull_enable   (core_cull_enable),
        .core_retest_enable (core_retest_enable),
        .status             (status),
        .prim_count         (prim_count),
        .culled_count       (culled_count),
        .spill_count        (spill_count)
    );

endmodule
