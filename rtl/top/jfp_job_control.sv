// Job control

module jfp_job_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cross_rst_n,

  input  logic         start_toggle,
  input  logic         snapshot_toggle,
  input  logic [3:0]   held_mode,
  input  logic [107:0] held_brick_base,
  input  logic [107:0] held_desc_base,
  input  logic [63:0]  held_desc_count,
  input  logic [26:0]  held_det_base,
  output logic         start_ack_toggle,
  output logic         snapshot_ack_toggle,
  output logic         done_toggle,
  output logic         busy,
  output logic         core_in_reset,

  input  logic         job_done,
  output logic         job_start,
  output logic         backprojection,
  output logic [1:0]   axis,
  output logic         direction,
  output logic [107:0] brick_base,
  output logic [107:0] desc_base,
  output logic [63:0]  desc_count,
  output logic [26:0]  det_base,

  output logic         cfg_snapshot
);

  // Tile counters settle within a few cycles of cfg_snapshot. Wait eight
  // before the acknowledge lets the register block capture them.
  localparam logic [3:0] SNAPSHOT_SETTLE = 4'd8;

  logic       start_sync;
  logic       start_seen;
  logic       start_event;
  logic       snapshot_sync;
  logic       snapshot_seen;
  logic       snapshot_event;
  logic [3:0] snapshot_wait;

  jfp_sync u_start_sync (
    .clk     (clk),
    .data_in (start_toggle),
    .data_out(start_sync)
  );

  jfp_sync u_snapshot_sync (
    .clk     (clk),
    .data_in (snapshot_toggle),
    .data_out(snapshot_sync)
  );

  // no event while either reset holds this half of the crossings
  assign start_event = cross_rst_n && (start_sync != start_seen);
  assign snapshot_event = cross_rst_n && (snapshot_sync != snapshot_seen);

  // core half of the crossings
  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      start_seen <= 1'b0;
      start_ack_toggle <= 1'b0;
      snapshot_seen <= 1'b0;
      snapshot_ack_toggle <= 1'b0;
      done_toggle <= 1'b0;
      snapshot_wait <= '0;
      cfg_snapshot <= 1'b0;
    end else begin
      start_seen <= start_sync;
      snapshot_seen <= snapshot_sync;
      cfg_snapshot <= snapshot_event;
      if (start_event) begin
        start_ack_toggle <= !start_ack_toggle;
      end
      if (job_done) begin
        done_toggle <= !done_toggle;
      end
      if (snapshot_event) begin
        snapshot_wait <= SNAPSHOT_SETTLE;
      end else if (snapshot_wait != 4'd0) begin
        snapshot_wait <= snapshot_wait - 4'd1;
      end
      if (snapshot_wait == 4'd1) begin
        snapshot_ack_toggle <= !snapshot_ack_toggle;
      end
    end
  end

  // job sequence: busy rises with the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job_start <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
      job_start <= start_event && !busy;
      if (start_event && !busy) begin
        busy <= 1'b1;
      end else if (job_done) begin
        busy <= 1'b0;
      end
    end
  end

  // copy the held settings on the synchronized START
  always_ff @(posedge clk) begin
    if (start_event && !busy) begin
      backprojection <= held_mode[0];
      axis <= held_mode[2:1];
      direction <= held_mode[3];
      brick_base <= held_brick_base;
      desc_base <= held_desc_base;
      desc_count <= held_desc_count;
      det_base <= held_det_base;
    end
  end

endmodule
