// Projector tile

module jfp_tile #(
    parameter int RAY_SLOTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic [1:0]   tile_index,

    input  logic         cfg_start,
    input  logic         cfg_mode,
    input  logic [1:0]   cfg_axis,
    input  logic         cfg_dir,
    input  logic         cfg_snapshot,

    input  logic         fill_valid,
    input  logic [7:0]   fill_addr,
    input  logic [255:0] fill_data,
    input  logic         drain_valid,
    input  logic [7:0]   drain_addr,
    output logic         drain_data_valid,
    output logic [255:0] drain_data,

    input  logic         ray_in_valid,
    output logic         ray_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [191:0] ray_in_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         result_valid,
    input  logic         result_ready,
    output logic [11:0]  result_pixel,
    output logic [31:0]  result_sum,
    output logic [3:0]   result_flags,

    input  logic         spine_in_valid,
    output logic         spine_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [191:0] spine_in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         spine_out_valid,
    input  logic         spine_out_ready,
    output logic [191:0] spine_out_data,

    input  logic         row_in_valid,
    output logic         row_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [191:0] row_in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         row_out_valid,
    input  logic         row_out_ready,
    output logic [191:0] row_out_data,

    output logic         status_busy,
    output logic         status_loaded,
    output logic [31:0]  status_samples,
    output logic [31:0]  status_cycles
);

    localparam int SLOT_BITS      = 4;

    // fifo depths
    // Three receiver entries refill four slots fast enough when their rays end together,
    // where two entries lose a few samples per thousand cycles.
    localparam int RECEIVER_DEPTH = 3;
    localparam int LINK_DEPTH     = 2;

    logic                      reset_n;

    logic                      mode;
    logic [1:0]                axis;
    logic                      direction;
    logic                      has_next;
    logic                      row_downstream;
    logic                      row_upstream;
    logic                      job_start;
    logic                      issue_open;
    logic                      accept_rays;
    logic                      activity;
    logic                      sample_issued;

    logic                      bank_fill_valid;
    logic [7:0]                bank_fill_addr;
    logic [255:0]              bank_fill_data;
    logic                      bank_drain_valid;
    logic [7:0]                bank_drain_addr;

    logic                      link_head_valid;
    logic [183:0]              link_head;
    logic                      link_head_take;
    logic                      ray_head_valid;
    logic [183:0]              ray_head;
    logic                      ray_head_take;

    logic [2:0][24:0]          admit_next_position;
    logic [11:0]               admit_count;
    logic [3:0]                admit_outcome;
    logic [RAY_SLOTS-1:0]      slot_ready;
    logic [RAY_SLOTS-1:0][3:0] slot_outcome;
    logic [RAY_SLOTS-1:0]      issue_grant;
    logic [183:0]              issue_state;
    logic                      issue_first;
    logic                      writeback_valid;
    logic [SLOT_BITS-1:0]      writeback_slot;
    logic [2:0][23:0]          writeback_position;
    logic [11:0]               writeback_count;
    logic [3:0]                writeback_outcome;

    logic                      result_room;
    logic                      handoff_room;
    logic                      reserve_result;
    logic                      reserve_handoff;
    logic                      result_open;
    logic [11:0]               open_pixel;
    logic [3:0]                open_flags;
    logic                      handoff_write;
    logic [183:0]              handoff_data;
    logic                      handoff_valid;
    logic [183:0]              handoff_head;
    logic                      spine_send_take;
    logic                      row_send_take;

    logic                      iss_valid;
    logic [SLOT_BITS-1:0]      iss_slot;
    logic                      iss_first;
    logic                      iss_last;
    logic [3:0]                iss_base_x;
    logic [3:0]                iss_base_y;
    logic [3:0]                iss_base_z;
    logic [8:0]                iss_frac_x;
    logic [8:0]                iss_frac_y;
    logic [8:0]                iss_frac_z;
    logic [15:0]               iss_value;
    logic                      sum_valid;
    logic [31:0]               sum_value;

    // Sums leave in issue order, so the exit queue needs no slot number.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SLOT_BITS-1:0]      sum_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    logic                      link_rx_busy;
    logic                      ray_rx_busy;
    logic                      context_busy;
    logic                      generator_busy;
    logic                      exit_busy;
    logic                      spine_tx_busy;
    logic                      row_tx_busy;
    logic                      datapath_busy;

    // Scan chains are stitched after synthesis. The reserved state bits are sent as 0.
    assign scan_out                = '0;
    assign spine_out_data[191:184] = '0;
    assign row_out_data[191:184]   = '0;

    // reset register
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // control, fill and drain
    jfp_tile_control u_control (
        .clk              (clk),
        .rst_n            (reset_n),
        .tile_index       (tile_index),
        .cfg_start        (cfg_start),
        .cfg_mode         (cfg_mode),
        .cfg_axis         (cfg_axis),
        .cfg_dir          (cfg_dir),
        .cfg_snapshot     (cfg_snapshot),
        .fill_valid       (fill_valid),
        .fill_addr        (fill_addr),
        .fill_data        (fill_data),
        .drain_valid      (drain_valid),
        .drain_addr       (drain_addr),
        .sample_issued    (sample_issued),
        .activity         (activity),
        .mode             (mode),
        .axis             (axis),
        .direction        (direction),
        .has_next         (has_next),
        .row_downstream   (row_downstream),
        .row_upstream     (row_upstream),
        .job_start        (job_start),
        .issue_open       (issue_open),
        .accept_rays      (accept_rays),
        .bank_fill_valid  (bank_fill_valid),
        .bank_fill_addr   (bank_fill_addr),
        .bank_fill_data   (bank_fill_data),
        .bank_drain_valid (bank_drain_valid),
        .bank_drain_addr  (bank_drain_addr),
        .status_busy      (status_busy),
        .status_loaded    (status_loaded),
        .status_samples   (status_samples),
        .status_cycles    (status_cycles)
    );

    // link and ray inputs
    // A job brings rays from one neighbor only, so both link sides share one fifo behind their
    // port registers, and only the upstream side is given ready.
    jfp_link_rx #(
        .SIDES (2),
        .DEPTH (RECEIVER_DEPTH),
        .PAIRED(1'b0)
    ) u_link_rx (
        .clk         (clk),
        .rst_n       (reset_n),
        .accept      (accept_rays),
        .side_select ({row_upstream, !row_upstream}),
        .in_valid    ({row_in_valid, spine_in_valid}),
        .in_data     ({row_in_data[183:0], spine_in_data[183:0]}),
        .in_ready    ({row_in_ready, spine_in_ready}),
        .head_valid  (link_head_valid),
        .head_data   (link_head),
        .head_take   (link_head_take),
        .busy        (link_rx_busy)
    );

    jfp_link_rx #(
        .SIDES (1),
        .DEPTH (RECEIVER_DEPTH),
        .PAIRED(1'b1)
    ) u_ray_rx (
        .clk         (clk),
        .rst_n       (reset_n),
        .accept      (accept_rays),
        .side_select (1'b1),
        .in_valid    (ray_in_valid),
        .in_data     (ray_in_data[183:0]),
        .in_ready    (ray_in_ready),
        .head_valid  (ray_head_valid),
        .head_data   (ray_head),
        .head_take   (ray_head_take),
        .busy        (ray_rx_busy)
    );

    // ray contexts
    // The slot clock gates take scan_en straight from the port, because a registered copy would
    // itself shift with the chain. Rays sent on a ready of the job before wait in the receivers
    // until the fill has written word 255, so none marches on the old brick.
    jfp_ray_context #(
        .RAY_SLOTS (RAY_SLOTS)
    ) u_ray_context (
        .clk                 (clk),
        .rst_n               (reset_n),
        .test_enable         (scan_en),
        .link_valid          (link_head_valid && status_loaded),
        .link_data           (link_head),
        .link_take           (link_head_take),
        .ray_valid           (ray_head_valid && status_loaded),
        .ray_data            (ray_head),
        .ray_take            (ray_head_take),
        .admit_next_position (admit_next_position),
        .admit_count         (admit_count),
        .admit_outcome       (admit_outcome),
        .slot_ready          (slot_ready),
        .slot_outcome        (slot_outcome),
        .issue_grant         (issue_grant),
        .issue_state         (issue_state),
        .issue_first         (issue_first),
        .writeback_valid     (writeback_valid),
        .writeback_slot      (writeback_slot),
        .writeback_position  (writeback_position),
        .writeback_count     (writeback_count),
        .writeback_outcome   (writeback_outcome),
        .busy                (context_busy)
    );

    // slot issue and end rules
    jfp_sample_generator #(
        .RAY_SLOTS (RAY_SLOTS)
    ) u_sample_generator (
        .clk                 (clk),
        .rst_n               (reset_n),
        .mode                (mode),
        .axis                (axis),
        .direction           (direction),
        .has_next            (has_next),
        .issue_open          (issue_open),
        .admit_next_position (admit_next_position),
        .admit_count         (admit_count),
        .admit_outcome       (admit_outcome),
        .slot_ready          (slot_ready),
        .slot_outcome        (slot_outcome),
        .issue_grant         (issue_grant),
        .issue_state         (issue_state),
        .issue_first         (issue_first),
        .result_room         (result_room),
        .handoff_room        (handoff_room),
        .reserve_result      (reserve_result),
        .reserve_handoff     (reserve_handoff),
        .result_open         (result_open),
        .open_pixel          (open_pixel),
        .open_flags          (open_flags),
        .handoff_write       (handoff_write),
        .handoff_data        (handoff_data),
        .writeback_valid     (writeback_valid),
        .writeback_slot      (writeback_slot),
        .writeback_position  (writeback_position),
        .writeback_count     (writeback_count),
        .writeback_outcome   (writeback_outcome),
        .iss_valid           (iss_valid),
        .iss_slot            (iss_slot),
        .iss_first           (iss_first),
        .iss_last            (iss_last),
        .iss_base_x          (iss_base_x),
        .iss_base_y          (iss_base_y),
        .iss_base_z          (iss_base_z),
        .iss_frac_x          (iss_frac_x),
        .iss_frac_y          (iss_frac_y),
        .iss_frac_z          (iss_frac_z),
        .iss_value           (iss_value),
        .sample_issued       (sample_issued),
        .busy                (generator_busy)
    );

    // gather, scatter and banks
    jfp_sample_datapath #(
        .RAY_SLOTS (RAY_SLOTS)
    ) u_sample_datapath (
        .clk              (clk),
        .rst_n            (reset_n),
        .mode             (mode),
        .job_start        (job_start),
        .iss_valid        (iss_valid),
        .iss_slot         (iss_slot),
        .iss_first        (iss_first),
        .iss_last         (iss_last),
        .iss_base_x       (iss_base_x),
        .iss_base_y       (iss_base_y),
        .iss_base_z       (iss_base_z),
        .iss_frac_x       (iss_frac_x),
        .iss_frac_y       (iss_frac_y),
        .iss_frac_z       (iss_frac_z),
        .iss_value        (iss_value),
        .sum_valid        (sum_valid),
        .sum_slot         (sum_slot),
        .sum_value        (sum_value),
        .fill_valid       (bank_fill_valid),
        .fill_addr        (bank_fill_addr),
        .fill_data        (bank_fill_data),
        .drain_valid      (bank_drain_valid),
        .drain_addr       (bank_drain_addr),
        .drain_data_valid (drain_data_valid),
        .drain_data       (drain_data),
        .busy             (datapath_busy)
    );

    // exit queue and result port
    jfp_exit_queue #(
        .LINK_DEPTH (LINK_DEPTH)
    ) u_exit_queue (
        .clk             (clk),
        .rst_n           (reset_n),
        .reserve_result  (reserve_result),
        .reserve_handoff (reserve_handoff),
        .result_room     (result_room),
        .handoff_room    (handoff_room),
        .result_open     (result_open),
        .open_pixel      (open_pixel),
        .open_flags      (open_flags),
        .handoff_write   (handoff_write),
        .handoff_data    (handoff_data),
        .sum_valid       (sum_valid),
        .sum_value       (sum_value),
        .result_valid    (result_valid),
        .result_pixel    (result_pixel),
        .result_sum      (result_sum),
        .result_flags    (result_flags),
        .result_ready    (result_ready),
        .handoff_valid   (handoff_valid),
        .handoff_head    (handoff_head),
        .handoff_take    (spine_send_take || row_send_take),
        .busy            (exit_busy)
    );

    // link outputs toward the next tile
    jfp_link_tx u_spine_tx (
        .clk        (clk),
        .rst_n      (reset_n),
        .axis       (axis),
        .direction  (direction),
        .send_valid (handoff_valid && !row_downstream),
        .send_data  (handoff_head),
        .send_take  (spine_send_take),
        .out_valid  (spine_out_valid),
        .out_data   (spine_out_data[183:0]),
        .out_ready  (spine_out_ready),
        .busy       (spine_tx_busy)
    );

    jfp_link_tx u_row_tx (
        .clk        (clk),
        .rst_n      (reset_n),
        .axis       (axis),
        .direction  (direction),
        .send_valid (handoff_valid && row_downstream),
        .send_data  (handoff_head),
        .send_take  (row_send_take),
        .out_valid  (row_out_valid),
        .out_data   (row_out_data[183:0]),
        .out_ready  (row_out_ready),
        .busy       (row_tx_busy)
    );

    assign activity = link_rx_busy || ray_rx_busy || context_busy || generator_busy
                   || exit_busy || spine_tx_busy || row_tx_busy || datapath_busy;

endmodule
