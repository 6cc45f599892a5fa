// ============================================================================
// ste_trk.sv : tracking domain top with eight tiles
// ============================================================================
module ste_trk (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // AXI4 manager
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Beam bus
  input  logic [511:0] beam_in_data,
  input  logic         beam_in_valid,
  input  logic [14:0]  beam_in_side,
  output logic [511:0] beam_out_data,
  output logic         beam_out_valid,
  output logic [14:0]  beam_out_side,

  // Register ring
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,

  // Power
  input  logic         pwr_good,
  output logic         pwr_req,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [103:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [103:0] scan_out
);

  // ==========================================================================
  // Resets and power-good
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic core_pwr_good;
  logic ring_pwr_good;

  reset_control u_reset_control (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .pwr_good      (pwr_good),
    .scan_mode     (scan_mode),
    .core_reset_n  (core_reset_n),
    .ring_reset_n  (ring_reset_n),
    .core_pwr_good (core_pwr_good),
    .ring_pwr_good (ring_pwr_good)
  );

  // ==========================================================================
  // Beam bus
  // ==========================================================================

  beam_pipeline u_beam_pipeline (
    .clk       (clk_core),
    .in_data   (beam_in_data),
    .in_valid  (beam_in_valid),
    .in_side   (beam_in_side),
    .out_data  (beam_out_data),
    .out_valid (beam_out_valid),
    .out_side  (beam_out_side)
  );

  // ==========================================================================
  // Tile signals
  // ==========================================================================

  // Tile outputs before the clamps
  logic [7:0]        tile_node_ready;
  logic [7:0]        tile_rdreq_valid;
  logic [7:0][26:0]  tile_rdreq_addr;
  logic [7:0][1:0]   tile_rdreq_len;
  logic [7:0]        tile_rdreq_kernel;
  logic [7:0]        tile_rdreq_last;
  logic [7:0]        tile_res_valid;
  logic [7:0][63:0]  tile_res_entry;
  logic [7:0]        tile_ring_out;
  logic [7:0][11:0]  tile_scan_out;

  // Tile outputs after the clamps
  logic [7:0]        clamped_node_ready;
  logic [7:0]        clamped_rdreq_valid;
  logic [7:0][26:0]  clamped_rdreq_addr;
  logic [7:0][1:0]   clamped_rdreq_len;
  logic [7:0]        clamped_rdreq_kernel;
  logic [7:0]        clamped_rdreq_last;
  logic [7:0]        clamped_res_valid;
  logic [7:0][63:0]  clamped_res_entry;
  logic [7:0]        clamped_ring_out;
  logic [7:0][11:0]  clamped_scan_out;

  // Tile inputs
  logic [7:0]        node_valid;
  logic [47:0]       node_seed;
  logic [7:0]        rdreq_ready;
  logic [7:0]        rd_valid;
  logic [255:0]      rd_data;
  logic              rd_kernel;
  logic              rd_err;
  logic [7:0]        res_ready;
  logic [26:0]       cfg_cur_base;
  logic [26:0]       cfg_prev_base;
  logic [10:0]       cfg_size_r;
  logic [10:0]       cfg_size_a;
  logic [10:0]       cfg_size_e;
  logic [26:0]       cfg_result_base;
  logic [7:0]        tile_ring_in;
  logic [7:0]        tile_clock;
  logic [7:0]        tile_clock_enable;
  logic [7:0]        tile_reset_n;
  logic [7:0]        tile_ring_reset_n;

  // ==========================================================================
  // Power control
  // ==========================================================================

  logic [7:0] core_clamp;
  logic [7:0] ring_clamp;
  logic       tile_mask;
  logic       tile_mask_next;
  logic       tile_ready;
  logic       core_power_fault;
  logic       core_isolation;
  logic       flush;

  power_sequencer u_power_sequencer (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .pwr_good          (core_pwr_good),
    .isolation         (core_isolation),
    .flush             (flush),
    .tile_clock_enable (tile_clock_enable),
    .tile_reset_n      (tile_reset_n),
    .clamp             (core_clamp),
    .tile_mask         (tile_mask),
    .tile_mask_next    (tile_mask_next),
    .tile_ready        (tile_ready),
    .power_fault       (core_power_fault)
  );

  logic isolation_request;
  logic power_request;
  logic pwr_armed;
  logic ring_power_fault;
  logic bypass;
  logic write_isolation;
  logic write_power;
  logic write_power_fault;
  logic ring_tile_ready;
  logic ring_fault_request;

  ring_power_control u_ring_power_control (
    .clk               (clk_ring),
    .rst_n             (ring_reset_n),
    .update            (ring_update),
    .write_isolation   (write_isolation),
    .write_power       (write_power),
    .write_power_fault (write_power_fault),
    .pwr_good          (ring_pwr_good),
    .tile_ready        (ring_tile_ready),
    .fault_request     (ring_fault_request),
    .scan_mode         (scan_mode),
    .isolation_request (isolation_request),
    .power_request     (power_request),
    .pwr_req           (pwr_req),
    .pwr_armed         (pwr_armed),
    .power_fault       (ring_power_fault),
    .bypass            (bypass),
    .ring_clamp        (ring_clamp),
    .tile_ring_reset_n (tile_ring_reset_n)
  );

  // ==========================================================================
  // Register ring and clock crossings
  // ==========================================================================

  logic [2:0]  command_request;
  logic [10:0] ring_node_count;
  logic [10:0] ring_size_r;
  logic [10:0] ring_size_a;
  logic [10:0] ring_size_e;
  logic [26:0] ring_cur_base;
  logic [26:0] ring_prev_base;
  logic [26:0] ring_result_base;
  logic [26:0] ring_seed_base;

  logic        start_command;
  logic        seed_command;
  logic        abort_command;

  logic        busy;
  logic        seeds_valid;
  logic        parity;
  logic        aborted;
  logic        refused;
  logic        read_error;
  logic        write_error;
  logic [10:0] nodes_done;

  logic        ring_clamped;
  logic        ring_busy;
  logic        ring_seeds_valid;
  logic        ring_parity;
  logic        ring_aborted;
  logic        ring_refused;
  logic        ring_read_error;
  logic        ring_write_error;
  logic [10:0] ring_nodes_done;

  ring_segment u_ring_segment (
    .clk               (clk_ring),
    .rst_n             (ring_reset_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .isolation_request (isolation_request),
    .power_request     (power_request),
    .pwr_good          (ring_pwr_good),
    .pwr_armed         (pwr_armed),
    .power_fault       (ring_power_fault),
    .bypass            (bypass),
    .tile_ready        (ring_tile_ready),
    .clamped           (ring_clamped),
    .busy              (ring_busy),
    .seeds_valid       (ring_seeds_valid),
    .parity            (ring_parity),
    .aborted           (ring_aborted),
    .refused           (ring_refused),
    .read_error        (ring_read_error),
    .write_error       (ring_write_error),
    .nodes_done        (ring_nodes_done),
    .ring_clamp        (ring_clamp),
    .tile_ring_out     (clamped_ring_out),
    .tile_ring_in      (tile_ring_in),
    .ring_out          (ring_out),
    .write_isolation   (write_isolation),
    .write_power       (write_power),
    .write_power_fault (write_power_fault),
    .command_request   (command_request),
    .node_count        (ring_node_count),
    .size_r            (ring_size_r),
    .size_a            (ring_size_a),
    .size_e            (ring_size_e),
    .cur_base          (ring_cur_base),
    .prev_base         (ring_prev_base),
    .result_base       (ring_result_base),
    .seed_base         (ring_seed_base)
  );

  ring_crossing u_ring_crossing (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .core_reset_n     (core_reset_n),
    .ring_isolation   (isolation_request),
    .ring_command     (command_request),
    .core_isolation   (core_isolation),
    .start_command    (start_command),
    .seed_command     (seed_command),
    .abort_command    (abort_command),
    .core_tile_ready  (tile_ready),
    .core_clamped     (core_clamp[0]),
    .core_busy        (busy),
    .core_seeds_valid (seeds_valid),
    .core_parity      (parity),
    .core_aborted     (aborted),
    .core_refused     (refused),
    .core_read_error  (read_error),
    .core_write_error (write_error),
    .core_power_fault (core_power_fault),
    .core_nodes_done  (nodes_done),
    .ring_tile_ready  (ring_tile_ready),
    .ring_clamped     (ring_clamped),
    .ring_busy        (ring_busy),
    .ring_seeds_valid (ring_seeds_valid),
    .ring_parity      (ring_parity),
    .ring_aborted     (ring_aborted),
    .ring_refused     (ring_refused),
    .ring_read_error  (ring_read_error),
    .ring_write_error (ring_write_error),
    .ring_power_fault (ring_fault_request),
    .ring_nodes_done  (ring_nodes_done)
  );

  // ==========================================================================
  // Dispatcher, position tables and AXI manager
  // ==========================================================================

  logic         table_read_request;
  logic [9:0]   table_read_node;
  logic         table_read_grant;
  logic         table_read_valid;
  logic [63:0]  table_read_entry;
  logic         table_write_request;
  logic [9:0]   table_write_node;
  logic [127:0] table_write_word;
  logic         table_write_grant;
  logic         seed_write;
  logic [7:0]   seed_word;
  logic [3:0]   seed_macros;

  logic         run_mode;
  logic         seed_mode;
  logic         seed_read_valid;
  logic [26:0]  seed_read_addr;
  logic [3:0]   seed_read_len;
  logic         seed_read_taken;
  logic         seed_beat;
  logic         beat_error;
  logic         result_write_valid;
  logic [9:0]   result_write_node;
  logic [63:0]  result_write_entry;
  logic         result_write_taken;
  logic         write_response;
  logic         write_response_error;
  logic         axi_idle;

  dispatcher u_dispatcher (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .start_command        (start_command),
    .seed_command         (seed_command),
    .abort_command        (abort_command),
    .ring_node_count      (ring_node_count),
    .ring_size_r          (ring_size_r),
    .ring_size_a          (ring_size_a),
    .ring_size_e          (ring_size_e),
    .ring_cur_base        (ring_cur_base),
    .ring_prev_base       (ring_prev_base),
    .ring_result_base     (ring_result_base),
    .ring_seed_base       (ring_seed_base),
    .isolation            (core_isolation),
    .tile_ready           (tile_ready),
    .busy                 (busy),
    .seeds_valid          (seeds_valid),
    .parity               (parity),
    .aborted              (aborted),
    .refused              (refused),
    .read_error           (read_error),
    .write_error          (write_error),
    .nodes_done           (nodes_done),
    .cfg_cur_base         (cfg_cur_base),
    .cfg_prev_base        (cfg_prev_base),
    .cfg_size_r           (cfg_size_r),
    .cfg_size_a           (cfg_size_a),
    .cfg_size_e           (cfg_size_e),
    .cfg_result_base      (cfg_result_base),
    .tile_mask            (tile_mask),
    .tile_mask_next       (tile_mask_next),
    .flush                (flush),
    .node_ready           (clamped_node_ready),
    .node_valid           (node_valid),
    .node_seed            (node_seed),
    .res_valid            (clamped_res_valid),
    .res_entry            (clamped_res_entry),
    .res_ready            (res_ready),
    .table_read_request   (table_read_request),
    .table_read_node      (table_read_node),
    .table_read_grant     (table_read_grant),
    .table_read_valid     (table_read_valid),
    .table_read_entry     (table_read_entry),
    .table_write_request  (table_write_request),
    .table_write_node     (table_write_node),
    .table_write_word     (table_write_word),
    .table_write_grant    (table_write_grant),
    .seed_write           (seed_write),
    .seed_word            (seed_word),
    .seed_macros          (seed_macros),
    .run_mode             (run_mode),
    .seed_mode            (seed_mode),
    .seed_read_valid      (seed_read_valid),
    .seed_read_addr       (seed_read_addr),
    .seed_read_len        (seed_read_len),
    .seed_read_taken      (seed_read_taken),
    .seed_beat            (seed_beat),
    .beat_error           (beat_error),
    .result_write_valid   (result_write_valid),
    .result_write_node    (result_write_node),
    .result_write_entry   (result_write_entry),
    .result_write_taken   (result_write_taken),
    .write_response       (write_response),
    .write_response_error (write_response_error),
    .axi_idle             (axi_idle)
  );

  position_tables u_position_tables (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .read_request  (table_read_request),
    .read_node     (table_read_node),
    .read_half     (parity),
    .read_grant    (table_read_grant),
    .read_valid    (table_read_valid),
    .read_entry    (table_read_entry),
    .write_request (table_write_request),
    .write_node    (table_write_node),
    .write_word    (table_write_word),
    .write_grant   (table_write_grant),
    .seed_write    (seed_write),
    .seed_word     (seed_word),
    .seed_macros   (seed_macros),
    .seed_data     (rd_data)
  );

  axi_manager u_axi_manager (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .rst_pin_n            (rst_core_n),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .rdreq_valid          (clamped_rdreq_valid),
    .rdreq_addr           (clamped_rdreq_addr),
    .rdreq_len            (clamped_rdreq_len),
    .rdreq_kernel         (clamped_rdreq_kernel),
    .rdreq_last           (clamped_rdreq_last),
    .rdreq_ready          (rdreq_ready),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_kernel            (rd_kernel),
    .rd_err               (rd_err),
    .tile_mask            (tile_mask),
    .tile_mask_next       (tile_mask_next),
    .run_mode             (run_mode),
    .seed_mode            (seed_mode),
    .result_base          (cfg_result_base),
    .seed_read_valid      (seed_read_valid),
    .seed_read_addr       (seed_read_addr),
    .seed_read_len        (seed_read_len),
    .seed_read_taken      (seed_read_taken),
    .seed_beat            (seed_beat),
    .beat_error           (beat_error),
    .result_write_valid   (result_write_valid),
    .result_write_node    (result_write_node),
    .result_write_entry   (result_write_entry),
    .result_write_taken   (result_write_taken),
    .write_response       (write_response),
    .write_response_error (write_response_error),
    .idle                 (axi_idle)
  );

  // ==========================================================================
  // Tiles, their clock gates and clamps
  // ==========================================================================

  // The top's own scan chains are stitched by the flow
  assign scan_out[7:0] = 8'd0;

  // Tile 0
  clock_gate u_tile_clock_gate0 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[0])
  );

  ste_tile u_tile0 (
    .clk_core      (tile_clock[0]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[0]),
    .rst_ring_n    (tile_ring_reset_n[0]),
    .node_valid    (node_valid[0]),
    .node_ready    (tile_node_ready[0]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[0]),
    .rdreq_ready   (rdreq_ready[0]),
    .rdreq_addr    (tile_rdreq_addr[0]),
    .rdreq_len     (tile_rdreq_len[0]),
    .rdreq_kernel  (tile_rdreq_kernel[0]),
    .rdreq_last    (tile_rdreq_last[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[0]),
    .res_ready     (res_ready[0]),
    .res_entry     (tile_res_entry[0]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[0]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:8]),
    .scan_out      (tile_scan_out[0])
  );

  tile_clamp u_clamp0 (
    .isolate_core     (core_clamp[0]),
    .isolate_ring     (ring_clamp[0]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[0]),
    .rdreq_valid_in   (tile_rdreq_valid[0]),
    .rdreq_addr_in    (tile_rdreq_addr[0]),
    .rdreq_len_in     (tile_rdreq_len[0]),
    .rdreq_kernel_in  (tile_rdreq_kernel[0]),
    .rdreq_last_in    (tile_rdreq_last[0]),
    .res_valid_in     (tile_res_valid[0]),
    .res_entry_in     (tile_res_entry[0]),
    .scan_out_in      (tile_scan_out[0]),
    .ring_out_in      (tile_ring_out[0]),
    .node_ready_out   (clamped_node_ready[0]),
    .rdreq_valid_out  (clamped_rdreq_valid[0]),
    .rdreq_addr_out   (clamped_rdreq_addr[0]),
    .rdreq_len_out    (clamped_rdreq_len[0]),
    .rdreq_kernel_out (clamped_rdreq_kernel[0]),
    .rdreq_last_out   (clamped_rdreq_last[0]),
    .res_valid_out    (clamped_res_valid[0]),
    .res_entry_out    (clamped_res_entry[0]),
    .scan_out_out     (clamped_scan_out[0]),
    .ring_out_out     (clamped_ring_out[0])
  );

  assign scan_out[19:8] = clamped_scan_out[0];

  // Tile 1
  clock_gate u_tile_clock_gate1 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[1])
  );

  ste_tile u_tile1 (
    .clk_core      (tile_clock[1]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[1]),
    .rst_ring_n    (tile_ring_reset_n[1]),
    .node_valid    (node_valid[1]),
    .node_ready    (tile_node_ready[1]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[1]),
    .rdreq_ready   (rdreq_ready[1]),
    .rdreq_addr    (tile_rdreq_addr[1]),
    .rdreq_len     (tile_rdreq_len[1]),
    .rdreq_kernel  (tile_rdreq_kernel[1]),
    .rdreq_last    (tile_rdreq_last[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[1]),
    .res_ready     (res_ready[1]),
    .res_entry     (tile_res_entry[1]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[1]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:20]),
    .scan_out      (tile_scan_out[1])
  );

  tile_clamp u_clamp1 (
    .isolate_core     (core_clamp[1]),
    .isolate_ring     (ring_clamp[1]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[1]),
    .rdreq_valid_in   (tile_rdreq_valid[1]),
    .rdreq_addr_in    (tile_rdreq_addr[1]),
    .rdreq_len_in     (tile_rdreq_len[1]),
    .rdreq_kernel_in  (tile_rdreq_kernel[1]),
    .rdreq_last_in    (tile_rdreq_last[1]),
    .res_valid_in     (tile_res_valid[1]),
    .res_entry_in     (tile_res_entry[1]),
    .scan_out_in      (tile_scan_out[1]),
    .ring_out_in      (tile_ring_out[1]),
    .node_ready_out   (clamped_node_ready[1]),
    .rdreq_valid_out  (clamped_rdreq_valid[1]),
    .rdreq_addr_out   (clamped_rdreq_addr[1]),
    .rdreq_len_out    (clamped_rdreq_len[1]),
    .rdreq_kernel_out (clamped_rdreq_kernel[1]),
    .rdreq_last_out   (clamped_rdreq_last[1]),
    .res_valid_out    (clamped_res_valid[1]),
    .res_entry_out    (clamped_res_entry[1]),
    .scan_out_out     (clamped_scan_out[1]),
    .ring_out_out     (clamped_ring_out[1])
  );

  assign scan_out[31:20] = clamped_scan_out[1];

  // Tile 2
  clock_gate u_tile_clock_gate2 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[2])
  );

  ste_tile u_tile2 (
    .clk_core      (tile_clock[2]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[2]),
    .rst_ring_n    (tile_ring_reset_n[2]),
    .node_valid    (node_valid[2]),
    .node_ready    (tile_node_ready[2]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[2]),
    .rdreq_ready   (rdreq_ready[2]),
    .rdreq_addr    (tile_rdreq_addr[2]),
    .rdreq_len     (tile_rdreq_len[2]),
    .rdreq_kernel  (tile_rdreq_kernel[2]),
    .rdreq_last    (tile_rdreq_last[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[2]),
    .res_ready     (res_ready[2]),
    .res_entry     (tile_res_entry[2]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[2]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[43:32]),
    .scan_out      (tile_scan_out[2])
  );

  tile_clamp u_clamp2 (
    .isolate_core     (core_clamp[2]),
    .isolate_ring     (ring_clamp[2]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[2]),
    .rdreq_valid_in   (tile_rdreq_valid[2]),
    .rdreq_addr_in    (tile_rdreq_addr[2]),
    .rdreq_len_in     (tile_rdreq_len[2]),
    .rdreq_kernel_in  (tile_rdreq_kernel[2]),
    .rdreq_last_in    (tile_rdreq_last[2]),
    .res_valid_in     (tile_res_valid[2]),
    .res_entry_in     (tile_res_entry[2]),
    .scan_out_in      (tile_scan_out[2]),
    .ring_out_in      (tile_ring_out[2]),
    .node_ready_out   (clamped_node_ready[2]),
    .rdreq_valid_out  (clamped_rdreq_valid[2]),
    .rdreq_addr_out   (clamped_rdreq_addr[2]),
    .rdreq_len_out    (clamped_rdreq_len[2]),
    .rdreq_kernel_out (clamped_rdreq_kernel[2]),
    .rdreq_last_out   (clamped_rdreq_last[2]),
    .res_valid_out    (clamped_res_valid[2]),
    .res_entry_out    (clamped_res_entry[2]),
    .scan_out_out     (clamped_scan_out[2]),
    .ring_out_out     (clamped_ring_out[2])
  );

  assign scan_out[43:32] = clamped_scan_out[2];

  // Tile 3
  clock_gate u_tile_clock_gate3 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[3])
  );

  ste_tile u_tile3 (
    .clk_core      (tile_clock[3]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[3]),
    .rst_ring_n    (tile_ring_reset_n[3]),
    .node_valid    (node_valid[3]),
    .node_ready    (tile_node_ready[3]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[3]),
    .rdreq_ready   (rdreq_ready[3]),
    .rdreq_addr    (tile_rdreq_addr[3]),
    .rdreq_len     (tile_rdreq_len[3]),
    .rdreq_kernel  (tile_rdreq_kernel[3]),
    .rdreq_last    (tile_rdreq_last[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[3]),
    .res_ready     (res_ready[3]),
    .res_entry     (tile_res_entry[3]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[3]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[55:44]),
    .scan_out      (tile_scan_out[3])
  );

  tile_clamp u_clamp3 (
    .isolate_core     (core_clamp[3]),
    .isolate_ring     (ring_clamp[3]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[3]),
    .rdreq_valid_in   (tile_rdreq_valid[3]),
    .rdreq_addr_in    (tile_rdreq_addr[3]),
    .rdreq_len_in     (tile_rdreq_len[3]),
    .rdreq_kernel_in  (tile_rdreq_kernel[3]),
    .rdreq_last_in    (tile_rdreq_last[3]),
    .res_valid_in     (tile_res_valid[3]),
    .res_entry_in     (tile_res_entry[3]),
    .scan_out_in      (tile_scan_out[3]),
    .ring_out_in      (tile_ring_out[3]),
    .node_ready_out   (clamped_node_ready[3]),
    .rdreq_valid_out  (clamped_rdreq_valid[3]),
    .rdreq_addr_out   (clamped_rdreq_addr[3]),
    .rdreq_len_out    (clamped_rdreq_len[3]),
    .rdreq_kernel_out (clamped_rdreq_kernel[3]),
    .rdreq_last_out   (clamped_rdreq_last[3]),
    .res_valid_out    (clamped_res_valid[3]),
    .res_entry_out    (clamped_res_entry[3]),
    .scan_out_out     (clamped_scan_out[3]),
    .ring_out_out     (clamped_ring_out[3])
  );

  assign scan_out[55:44] = clamped_scan_out[3];

  // Tile 4
  clock_gate u_tile_clock_gate4 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[4])
  );

  ste_tile u_tile4 (
    .clk_core      (tile_clock[4]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[4]),
    .rst_ring_n    (tile_ring_reset_n[4]),
    .node_valid    (node_valid[4]),
    .node_ready    (tile_node_ready[4]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[4]),
    .rdreq_ready   (rdreq_ready[4]),
    .rdreq_addr    (tile_rdreq_addr[4]),
    .rdreq_len     (tile_rdreq_len[4]),
    .rdreq_kernel  (tile_rdreq_kernel[4]),
    .rdreq_last    (tile_rdreq_last[4]),
    .rd_valid      (rd_valid[4]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[4]),
    .res_ready     (res_ready[4]),
    .res_entry     (tile_res_entry[4]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[4]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[67:56]),
    .scan_out      (tile_scan_out[4])
  );

  tile_clamp u_clamp4 (
    .isolate_core     (core_clamp[4]),
    .isolate_ring     (ring_clamp[4]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[4]),
    .rdreq_valid_in   (tile_rdreq_valid[4]),
    .rdreq_addr_in    (tile_rdreq_addr[4]),
    .rdreq_len_in     (tile_rdreq_len[4]),
    .rdreq_kernel_in  (tile_rdreq_kernel[4]),
    .rdreq_last_in    (tile_rdreq_last[4]),
    .res_valid_in     (tile_res_valid[4]),
    .res_entry_in     (tile_res_entry[4]),
    .scan_out_in      (tile_scan_out[4]),
    .ring_out_in      (tile_ring_out[4]),
    .node_ready_out   (clamped_node_ready[4]),
    .rdreq_valid_out  (clamped_rdreq_valid[4]),
    .rdreq_addr_out   (clamped_rdreq_addr[4]),
    .rdreq_len_out    (clamped_rdreq_len[4]),
    .rdreq_kernel_out (clamped_rdreq_kernel[4]),
    .rdreq_last_out   (clamped_rdreq_last[4]),
    .res_valid_out    (clamped_res_valid[4]),
    .res_entry_out    (clamped_res_entry[4]),
    .scan_out_out     (clamped_scan_out[4]),
    .ring_out_out     (clamped_ring_out[4])
  );

  assign scan_out[67:56] = clamped_scan_out[4];

  // Tile 5
  clock_gate u_tile_clock_gate5 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[5])
  );

  ste_tile u_tile5 (
    .clk_core      (tile_clock[5]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[5]),
    .rst_ring_n    (tile_ring_reset_n[5]),
    .node_valid    (node_valid[5]),
    .node_ready    (tile_node_ready[5]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[5]),
    .rdreq_ready   (rdreq_ready[5]),
    .rdreq_addr    (tile_rdreq_addr[5]),
    .rdreq_len     (tile_rdreq_len[5]),
    .rdreq_kernel  (tile_rdreq_kernel[5]),
    .rdreq_last    (tile_rdreq_last[5]),
    .rd_valid      (rd_valid[5]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[5]),
    .res_ready     (res_ready[5]),
    .res_entry     (tile_res_entry[5]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[5]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[79:68]),
    .scan_out      (tile_scan_out[5])
  );

  tile_clamp u_clamp5 (
    .isolate_core     (core_clamp[5]),
    .isolate_ring     (ring_clamp[5]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[5]),
    .rdreq_valid_in   (tile_rdreq_valid[5]),
    .rdreq_addr_in    (tile_rdreq_addr[5]),
    .rdreq_len_in     (tile_rdreq_len[5]),
    .rdreq_kernel_in  (tile_rdreq_kernel[5]),
    .rdreq_last_in    (tile_rdreq_last[5]),
    .res_valid_in     (tile_res_valid[5]),
    .res_entry_in     (tile_res_entry[5]),
    .scan_out_in      (tile_scan_out[5]),
    .ring_out_in      (tile_ring_out[5]),
    .node_ready_out   (clamped_node_ready[5]),
    .rdreq_valid_out  (clamped_rdreq_valid[5]),
    .rdreq_addr_out   (clamped_rdreq_addr[5]),
    .rdreq_len_out    (clamped_rdreq_len[5]),
    .rdreq_kernel_out (clamped_rdreq_kernel[5]),
    .rdreq_last_out   (clamped_rdreq_last[5]),
    .res_valid_out    (clamped_res_valid[5]),
    .res_entry_out    (clamped_res_entry[5]),
    .scan_out_out     (clamped_scan_out[5]),
    .ring_out_out     (clamped_ring_out[5])
  );

  assign scan_out[79:68] = clamped_scan_out[5];

  // Tile 6
  clock_gate u_tile_clock_gate6 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[6])
  );

  ste_tile u_tile6 (
    .clk_core      (tile_clock[6]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[6]),
    .rst_ring_n    (tile_ring_reset_n[6]),
    .node_valid    (node_valid[6]),
    .node_ready    (tile_node_ready[6]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[6]),
    .rdreq_ready   (rdreq_ready[6]),
    .rdreq_addr    (tile_rdreq_addr[6]),
    .rdreq_len     (tile_rdreq_len[6]),
    .rdreq_kernel  (tile_rdreq_kernel[6]),
    .rdreq_last    (tile_rdreq_last[6]),
    .rd_valid      (rd_valid[6]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[6]),
    .res_ready     (res_ready[6]),
    .res_entry     (tile_res_entry[6]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[6]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[91:80]),
    .scan_out      (tile_scan_out[6])
  );

  tile_clamp u_clamp6 (
    .isolate_core     (core_clamp[6]),
    .isolate_ring     (ring_clamp[6]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[6]),
    .rdreq_valid_in   (tile_rdreq_valid[6]),
    .rdreq_addr_in    (tile_rdreq_addr[6]),
    .rdreq_len_in     (tile_rdreq_len[6]),
    .rdreq_kernel_in  (tile_rdreq_kernel[6]),
    .rdreq_last_in    (tile_rdreq_last[6]),
    .res_valid_in     (tile_res_valid[6]),
    .res_entry_in     (tile_res_entry[6]),
    .scan_out_in      (tile_scan_out[6]),
    .ring_out_in      (tile_ring_out[6]),
    .node_ready_out   (clamped_node_ready[6]),
    .rdreq_valid_out  (clamped_rdreq_valid[6]),
    .rdreq_addr_out   (clamped_rdreq_addr[6]),
    .rdreq_len_out    (clamped_rdreq_len[6]),
    .rdreq_kernel_out (clamped_rdreq_kernel[6]),
    .rdreq_last_out   (clamped_rdreq_last[6]),
    .res_valid_out    (clamped_res_valid[6]),
    .res_entry_out    (clamped_res_entry[6]),
    .scan_out_out     (clamped_scan_out[6]),
    .ring_out_out     (clamped_ring_out[6])
  );

  assign scan_out[91:80] = clamped_scan_out[6];

  // Tile 7
  clock_gate u_tile_clock_gate7 (
    .clk         (clk_core),
    .enable      (tile_clock_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[7])
  );

  ste_tile u_tile7 (
    .clk_core      (tile_clock[7]),
    .clk_ring      (clk_ring),
    .rst_core_n    (tile_reset_n[7]),
    .rst_ring_n    (tile_ring_reset_n[7]),
    .node_valid    (node_valid[7]),
    .node_ready    (tile_node_ready[7]),
    .node_seed     (node_seed),
    .rdreq_valid   (tile_rdreq_valid[7]),
    .rdreq_ready   (rdreq_ready[7]),
    .rdreq_addr    (tile_rdreq_addr[7]),
    .rdreq_len     (tile_rdreq_len[7]),
    .rdreq_kernel  (tile_rdreq_kernel[7]),
    .rdreq_last    (tile_rdreq_last[7]),
    .rd_valid      (rd_valid[7]),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (tile_res_valid[7]),
    .res_ready     (res_ready[7]),
    .res_entry     (tile_res_entry[7]),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (tile_ring_in[7]),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (tile_ring_out[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[103:92]),
    .scan_out      (tile_scan_out[7])
  );

  tile_clamp u_clamp7 (
    .isolate_core     (core_clamp[7]),
    .isolate_ring     (ring_clamp[7]),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .node_ready_in    (tile_node_ready[7]),
    .rdreq_valid_in   (tile_rdreq_valid[7]),
    .rdreq_addr_in    (tile_rdreq_addr[7]),
    .rdreq_len_in     (tile_rdreq_len[7]),
    .rdreq_kernel_in  (tile_rdreq_kernel[7]),
    .rdreq_last_in    (tile_rdreq_last[7]),
    .res_valid_in     (tile_res_valid[7]),
    .res_entry_in     (tile_res_entry[7]),
    .scan_out_in      (tile_scan_out[7]),
    .ring_out_in      (tile_ring_out[7]),
    .node_ready_out   (clamped_node_ready[7]),
    .rdreq_valid_out  (clamped_rdreq_valid[7]),
    .rdreq_addr_out   (clamped_rdreq_addr[7]),
    .rdreq_len_out    (clamped_rdreq_len[7]),
    .rdreq_kernel_out (clamped_rdreq_kernel[7]),
    .rdreq_last_out   (clamped_rdreq_last[7]),
    .res_valid_out    (clamped_res_valid[7]),
    .res_entry_out    (clamped_res_entry[7]),
    .scan_out_out     (clamped_scan_out[7]),
    .ring_out_out     (clamped_ring_out[7])
  );

  assign scan_out[103:92] = clamped_scan_out[7];

endmodule
