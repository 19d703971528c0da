// Jackfruit-FP cluster top

module jfp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out,

  output logic         mrd_req_valid,
  input  logic         mrd_req_ready,
  output logic [26:0]  mrd_req_addr,
  output logic [7:0]   mrd_req_len,
  input  logic         mrd_rsp_valid,
  output logic         mrd_rsp_ready,
  input  logic [255:0] mrd_rsp_data,

  output logic         mwr_req_valid,
  input  logic         mwr_req_ready,
  output logic [26:0]  mwr_req_addr,
  output logic [7:0]   mwr_req_len,
  output logic         mwr_data_valid,
  input  logic         mwr_data_ready,
  output logic [255:0] mwr_data,
  input  logic         mwr_ack,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  // resets
  logic         tile_rst_n;
  logic         core_rst_n;
  logic         core_cross_rst_n;
  logic         bus_rst_n;
  logic         bus_cross_rst_n;
  logic         core_reset_in_bus;

  // crossings
  logic         start_toggle;
  logic         snapshot_toggle;
  logic         start_ack_toggle;
  logic         snapshot_ack_toggle;
  logic         done_toggle;
  logic         busy;
  logic         core_in_reset;
  logic [3:0]   held_mode;
  logic [107:0] held_brick_base;
  logic [107:0] held_desc_base;
  logic [63:0]  held_desc_count;
  logic [26:0]  held_det_base;
  logic [255:0] tile_counters;

  // job settings
  logic         job_start;
  logic         job_done;
  logic         backprojection;
  logic [1:0]   axis;
  logic         direction;
  logic [107:0] brick_base;
  logic [107:0] desc_base;
  logic [63:0]  desc_count;
  logic [26:0]  det_base;
  logic         cfg_snapshot;

  // read port
  logic         brick_request;
  logic [26:0]  brick_addr;
  logic [1:0]   brick_tile;
  logic         brick_grant;
  logic         fetch_request;
  logic [26:0]  fetch_addr;
  logic [7:0]   fetch_length;
  logic [1:0]   fetch_tile;
  logic         fetch_grant;
  logic         response_valid;
  logic         response_brick;
  logic [1:0]   response_tile;
  logic [7:0]   response_beat;
  logic [255:0] response_data;

  // tile side
  logic [3:0]   fill_valid;
  logic [7:0]   fill_addr;
  logic [255:0] fill_data;
  logic [1:0]   east_fill_valid;
  logic [7:0]   east_fill_addr;
  logic [255:0] east_fill_data;
  logic         loaded;
  logic         zero_fill;
  logic [3:0]   ray_in_valid;
  logic [3:0]   ray_in_ready;
  logic [767:0] ray_in_data;
  logic         dispatch_done;
  logic [3:0]   result_valid;
  logic [3:0]   result_ready;
  logic [47:0]  result_pixel;
  logic [127:0] result_sum;
  logic [3:0]   drain_valid;
  logic [7:0]   drain_addr;
  logic [3:0]   drain_data_valid;
  logic [1023:0] drain_data;
  logic [1:0]   west_drain_valid;
  logic [255:0] west_drain_data;
  logic [1:0]   east_drain_valid;
  logic [255:0] east_drain_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         east_sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   tile_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  result_flags;
  logic [3:0]   tile_loaded;
  logic         sw_row_in_ready;
  logic         sw_row_out_valid;
  logic [191:0] sw_row_out_data;
  logic         se_row_in_ready;
  logic         se_row_out_valid;
  logic [191:0] se_row_out_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // accumulator and writer
  logic         sum_read_valid;
  logic [7:0]   sum_read_word;
  logic         sum_read_half;
  logic [255:0] sum_read_data;
  logic         clear_start;
  logic         clearing;
  logic         accumulator_idle;

  // scan chains 0 to 7 through the tiles
  logic [7:0]   scan_chain [5];

  logic         link_sw_nw_valid;
  logic         link_sw_nw_ready;
  logic [191:0] link_sw_nw_data;
  logic         link_nw_sw_valid;
  logic         link_nw_sw_ready;
  logic [191:0] link_nw_sw_data;
  logic         link_nw_ne_valid;
  logic         link_nw_ne_ready;
  logic [191:0] link_nw_ne_data;
  logic         link_ne_nw_valid;
  logic         link_ne_nw_ready;
  logic [191:0] link_ne_nw_data;
  logic         link_ne_se_valid;
  logic         link_ne_se_ready;
  logic [191:0] link_ne_se_data;
  logic         link_se_ne_valid;
  logic         link_se_ne_ready;
  logic [191:0] link_se_ne_data;

  jfp_reset_sync u_reset_sync (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .tile_rst_n       (tile_rst_n),
    .core_rst_n       (core_rst_n),
    .core_cross_rst_n (core_cross_rst_n),
    .bus_rst_n        (bus_rst_n),
    .bus_cross_rst_n  (bus_cross_rst_n),
    .core_reset_in_bus(core_reset_in_bus)
  );

  jfp_ahb_registers u_ahb_registers (
    .hclk               (hclk),
    .rst_n              (bus_rst_n),
    .cross_rst_n        (bus_cross_rst_n),
    .core_reset_active  (core_reset_in_bus),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .start_toggle       (start_toggle),
    .snapshot_toggle    (snapshot_toggle),
    .held_mode          (held_mode),
    .held_brick_base    (held_brick_base),
    .held_desc_base     (held_desc_base),
    .held_desc_count    (held_desc_count),
    .held_det_base      (held_det_base),
    .start_ack_toggle   (start_ack_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .done_toggle        (done_toggle),
    .busy               (busy),
    .clearing           (clearing),
    .core_in_reset      (core_in_reset),
    .tile_counters      (tile_counters)
  );

  jfp_job_control u_job_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cross_rst_n        (core_cross_rst_n),
    .start_toggle       (start_toggle),
    .snapshot_toggle    (snapshot_toggle),
    .held_mode          (held_mode),
    .held_brick_base    (held_brick_base),
    .held_desc_base     (held_desc_base),
    .held_desc_count    (held_desc_count),
    .held_det_base      (held_det_base),
    .start_ack_toggle   (start_ack_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .done_toggle        (done_toggle),
    .busy               (busy),
    .core_in_reset      (core_in_reset),
    .job_done           (job_done),
    .job_start          (job_start),
    .backprojection     (backprojection),
    .axis               (axis),
    .direction          (direction),
    .brick_base         (brick_base),
    .desc_base          (desc_base),
    .desc_count         (desc_count),
    .det_base           (det_base),
    .cfg_snapshot       (cfg_snapshot)
  );

  jfp_read_arbiter u_read_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .brick_request (brick_request),
    .brick_addr    (brick_addr),
    .brick_tile    (brick_tile),
    .brick_grant   (brick_grant),
    .fetch_hold    (zero_fill),
    .fetch_request (fetch_request),
    .fetch_addr    (fetch_addr),
    .fetch_length  (fetch_length),
    .fetch_tile    (fetch_tile),
    .fetch_grant   (fetch_grant),
    .response_valid(response_valid),
    .response_brick(response_brick),
    .response_tile (response_tile),
    .response_beat (response_beat),
    .response_data (response_data),
    .mrd_req_valid (mrd_req_valid),
    .mrd_req_ready (mrd_req_ready),
    .mrd_req_addr  (mrd_req_addr),
    .mrd_req_len   (mrd_req_len),
    .mrd_rsp_valid (mrd_rsp_valid),
    .mrd_rsp_ready (mrd_rsp_ready),
    .mrd_rsp_data  (mrd_rsp_data)
  );

  jfp_brick_loader u_brick_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .job_start     (job_start),
    .backprojection(backprojection),
    .brick_base    (brick_base),
    .brick_request (brick_request),
    .brick_addr    (brick_addr),
    .brick_tile    (brick_tile),
    .brick_grant   (brick_grant),
    .response_valid(response_valid),
    .response_brick(response_brick),
    .response_tile (response_tile),
    .response_beat (response_beat),
    .response_data (response_data),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .zero_fill     (zero_fill),
    .loaded        (loaded)
  );

  jfp_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .job_start     (job_start),
    .desc_base     (desc_base),
    .desc_count    (desc_count),
    .fetch_request (fetch_request),
    .fetch_addr    (fetch_addr),
    .fetch_length  (fetch_length),
    .fetch_tile    (fetch_tile),
    .fetch_grant   (fetch_grant),
    .response_valid(response_valid),
    .response_brick(response_brick),
    .response_tile (response_tile),
    .response_data (response_data),
    .response_beat (fill_data),
    .ray_in_valid  (ray_in_valid),
    .ray_in_ready  (ray_in_ready),
    .ray_in_data   (ray_in_data),
    .done          (dispatch_done)
  );

  jfp_detector_accumulator u_detector_accumulator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_pixel (result_pixel),
    .result_sum   (result_sum),
    .read_valid   (sum_read_valid),
    .read_word    (sum_read_word),
    .read_half    (sum_read_half),
    .read_data    (sum_read_data),
    .clear_start  (clear_start),
    .clearing     (clearing),
    .idle         (accumulator_idle)
  );

  jfp_result_writer u_result_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .job_start       (job_start),
    .backprojection  (backprojection),
    .det_base        (det_base),
    .brick_base      (brick_base),
    .dispatch_done   (dispatch_done),
    .loaded          (loaded),
    .tile_busy       (tile_busy),
    .accumulator_idle(accumulator_idle),
    .clearing        (clearing),
    .sum_read_valid  (sum_read_valid),
    .sum_read_word   (sum_read_word),
    .sum_read_half   (sum_read_half),
    .clear_start     (clear_start),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_data_valid({east_drain_valid, west_drain_valid}),
    .drain_data      ({east_drain_data, west_drain_data}),
    .mwr_req_valid   (mwr_req_valid),
    .mwr_req_ready   (mwr_req_ready),
    .mwr_req_addr    (mwr_req_addr),
    .mwr_req_len     (mwr_req_len),
    .mwr_data_valid  (mwr_data_valid),
    .mwr_data_ready  (mwr_data_ready),
    .mwr_data        (mwr_data),
    .mwr_ack         (mwr_ack),
    .job_done        (job_done)
  );

  // The east tiles take the fill bus from a stage along the spine, since
  // the whole path from the brick loader's registers at the west end into
  // SE missed by 125.1 ps at SS in flat timing.
  jfp_fill_stage #(
    .TILES(2)
  ) u_fill_stage_east (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fill_valid  (fill_valid[3:2]),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .staged_valid(east_fill_valid),
    .staged_addr (east_fill_addr),
    .staged_data (east_fill_data)
  );

  // Drains merge per tile column next to the tiles, so one bus of each
  // column crosses the spine. The sums join the east column's bus.
  jfp_drain_merge #(
    .SOURCES(2)
  ) u_drain_merge_west (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .select      (drain_data_valid[1:0]),
    .data        (drain_data[511:0]),
    .merged_valid(west_drain_valid),
    .merged_data (west_drain_data)
  );

  jfp_drain_merge #(
    .SOURCES(3)
  ) u_drain_merge_east (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .select      ({!backprojection, drain_data_valid[3:2]}),
    .data        ({sum_read_data, drain_data[1023:512]}),
    .merged_valid({east_sum_valid, east_drain_valid}),
    .merged_data (east_drain_data)
  );

  // top chains 8 to 12 are stitched after synthesis
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out = {5'd0, scan_chain[4]};

  // SW tile
  jfp_tile u_tile_sw (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .tile_index      (2'd0),
    .cfg_start       (job_start),
    .cfg_mode        (backprojection),
    .cfg_axis        (axis),
    .cfg_dir         (direction),
    .cfg_snapshot    (cfg_snapshot),
    .fill_valid      (fill_valid[0]),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .drain_valid     (drain_valid[0]),
    .drain_addr      (drain_addr),
    .drain_data_valid(drain_data_valid[0]),
    .drain_data      (drain_data[255:0]),
    .ray_in_valid    (ray_in_valid[0]),
    .ray_in_ready    (ray_in_ready[0]),
    .ray_in_data     (ray_in_data[191:0]),
    .result_valid    (result_valid[0]),
    .result_ready    (result_ready[0]),
    .result_pixel    (result_pixel[11:0]),
    .result_sum      (result_sum[31:0]),
    .result_flags    (result_flags[3:0]),
    .spine_in_valid  (link_nw_sw_valid),
    .spine_in_ready  (link_nw_sw_ready),
    .spine_in_data   (link_nw_sw_data),
    .spine_out_valid (link_sw_nw_valid),
    .spine_out_ready (link_sw_nw_ready),
    .spine_out_data  (link_sw_nw_data),
    .row_in_valid    (1'b0),
    .row_in_ready    (sw_row_in_ready),
    .row_in_data     (192'd0),
    .row_out_valid   (sw_row_out_valid),
    .row_out_ready   (1'b0),
    .row_out_data    (sw_row_out_data),
    .status_busy     (tile_busy[0]),
    .status_loaded   (tile_loaded[0]),
    .status_samples  (tile_counters[31:0]),
    .status_cycles   (tile_counters[63:32])
  );

  // NW tile
  jfp_tile u_tile_nw (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .tile_index      (2'd1),
    .cfg_start       (job_start),
    .cfg_mode        (backprojection),
    .cfg_axis        (axis),
    .cfg_dir         (direction),
    .cfg_snapshot    (cfg_snapshot),
    .fill_valid      (fill_valid[1]),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .drain_valid     (drain_valid[1]),
    .drain_addr      (drain_addr),
    .drain_data_valid(drain_data_valid[1]),
    .drain_data      (drain_data[511:256]),
    .ray_in_valid    (ray_in_valid[1]),
    .ray_in_ready    (ray_in_ready[1]),
    .ray_in_data     (ray_in_data[383:192]),
    .result_valid    (result_valid[1]),
    .result_ready    (result_ready[1]),
    .result_pixel    (result_pixel[23:12]),
    .result_sum      (result_sum[63:32]),
    .result_flags    (result_flags[7:4]),
    .spine_in_valid  (link_sw_nw_valid),
    .spine_in_ready  (link_sw_nw_ready),
    .spine_in_data   (link_sw_nw_data),
    .spine_out_valid (link_nw_sw_valid),
    .spine_out_ready (link_nw_sw_ready),
    .spine_out_data  (link_nw_sw_data),
    .row_in_valid    (link_ne_nw_valid),
    .row_in_ready    (link_ne_nw_ready),
    .row_in_data     (link_ne_nw_data),
    .row_out_valid   (link_nw_ne_valid),
    .row_out_ready   (link_nw_ne_ready),
    .row_out_data    (link_nw_ne_data),
    .status_busy     (tile_busy[1]),
    .status_loaded   (tile_loaded[1]),
    .status_samples  (tile_counters[95:64]),
    .status_cycles   (tile_counters[127:96])
  );

  // NE tile
  jfp_tile u_tile_ne (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .tile_index      (2'd2),
    .cfg_start       (job_start),
    .cfg_mode        (backprojection),
    .cfg_axis        (axis),
    .cfg_dir         (direction),
    .cfg_snapshot    (cfg_snapshot),
    .fill_valid      (east_fill_valid[0]),
    .fill_addr       (east_fill_addr),
    .fill_data       (east_fill_data),
    .drain_valid     (drain_valid[2]),
    .drain_addr      (drain_addr),
    .drain_data_valid(drain_data_valid[2]),
    .drain_data      (drain_data[767:512]),
    .ray_in_valid    (ray_in_valid[2]),
    .ray_in_ready    (ray_in_ready[2]),
    .ray_in_data     (ray_in_data[575:384]),
    .result_valid    (result_valid[2]),
    .result_ready    (result_ready[2]),
    .result_pixel    (result_pixel[35:24]),
    .result_sum      (result_sum[95:64]),
    .result_flags    (result_flags[11:8]),
    .spine_in_valid  (link_se_ne_valid),
    .spine_in_ready  (link_se_ne_ready),
    .spine_in_data   (link_se_ne_data),
    .spine_out_valid (link_ne_se_valid),
    .spine_out_ready (link_ne_se_ready),
    .spine_out_data  (link_ne_se_data),
    .row_in_valid    (link_nw_ne_valid),
    .row_in_ready    (link_nw_ne_ready),
    .row_in_data     (link_nw_ne_data),
    .row_out_valid   (link_ne_nw_valid),
    .row_out_ready   (link_ne_nw_ready),
    .row_out_data    (link_ne_nw_data),
    .status_busy     (tile_busy[2]),
    .status_loaded   (tile_loaded[2]),
    .status_samples  (tile_counters[159:128]),
    .status_cycles   (tile_counters[191:160])
  );

  // SE tile
  jfp_tile u_tile_se (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .tile_index      (2'd3),
    .cfg_start       (job_start),
    .cfg_mode        (backprojection),
    .cfg_axis        (axis),
    .cfg_dir         (direction),
    .cfg_snapshot    (cfg_snapshot),
    .fill_valid      (east_fill_valid[1]),
    .fill_addr       (east_fill_addr),
    .fill_data       (east_fill_data),
    .drain_valid     (drain_valid[3]),
    .drain_addr      (drain_addr),
    .drain_data_valid(drain_data_valid[3]),
    .drain_data      (drain_data[1023:768]),
    .ray_in_valid    (ray_in_valid[3]),
    .ray_in_ready    (ray_in_ready[3]),
    .ray_in_data     (ray_in_data[767:576]),
    .result_valid    (result_valid[3]),
    .result_ready    (result_ready[3]),
    .result_pixel    (result_pixel[47:36]),
    .result_sum      (result_sum[127:96]),
    .result_flags    (result_flags[15:12]),
    .spine_in_valid  (link_ne_se_valid),
    .spine_in_ready  (link_ne_se_ready),
    .spine_in_data   (link_ne_se_data),
    .spine_out_valid (link_se_ne_valid),
    .spine_out_ready (link_se_ne_ready),
    .spine_out_data  (link_se_ne_data),
    .row_in_valid    (1'b0),
    .row_in_ready    (se_row_in_ready),
    .row_in_data     (192'd0),
    .row_out_valid   (se_row_out_valid),
    .row_out_ready   (1'b0),
    .row_out_data    (se_row_out_data),
    .status_busy     (tile_busy[3]),
    .status_loaded   (tile_loaded[3]),
    .status_samples  (tile_counters[223:192]),
    .status_cycles   (tile_counters[255:224])
  );

endmodule
