// AHB-Lite register block

module jfp_ahb_registers (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         cross_rst_n,
  input  logic         core_reset_active,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  output logic         start_toggle,
  output logic         snapshot_toggle,
  output logic [3:0]   held_mode,
  output logic [107:0] held_brick_base,
  output logic [107:0] held_desc_base,
  output logic [63:0]  held_desc_count,
  output logic [26:0]  held_det_base,
  input  logic         start_ack_toggle,
  input  logic         snapshot_ack_toggle,
  input  logic         done_toggle,
  input  logic         busy,
  input  logic         clearing,
  input  logic         core_in_reset,
  input  logic [255:0] tile_counters
);

  localparam logic [31:0] ID_VALUE = 32'h4A46_5001;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_MODE = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_DET_BASE = 10'h014;

  // address phase
  logic        sel_q;
  logic        trans_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [9:0]  addr_q;
  logic        sampled_in_reset;
  logic [1:0]  ctrl_data_q;

  // data phase
  logic [1:0]  beat;
  logic [1:0]  hold_age;
  logic        active;
  logic        size_ok;
  logic        ctrl_write;
  logic        refuse;
  logic        write_now;
  logic        ctrl_done;
  logic        start_accept;
  logic        snapshot_request;
  logic        start_allowed;

  // registers
  logic [3:0]  mode;
  logic        irq_enable;
  logic        irq_done;
  logic        snapshot_done;
  logic [26:0] brick_base [4];
  logic [26:0] desc_base [4];
  logic [15:0] desc_count [4];
  logic [26:0] det_base;
  logic [31:0] counters [8];

  // next register state
  logic [3:0]  mode_next;
  logic        irq_enable_next;
  logic        irq_done_next;
  logic        snapshot_done_next;
  logic [26:0] brick_base_next [4];
  logic [26:0] desc_base_next [4];
  logic [15:0] desc_count_next [4];
  logic [26:0] det_base_next;
  logic [31:0] counters_next [8];
  logic        start_pending_next;

  // read data
  logic [9:0]  read_addr;
  logic [31:0] read_next;
  logic [31:0] read_data;
  logic        status_read;

  // crossings
  logic        start_pending;
  logic        snapshot_pending;
  logic        start_ack_sync;
  logic        start_ack_seen;
  logic        snapshot_ack_sync;
  logic        snapshot_ack_seen;
  logic        done_sync;
  logic        done_seen;
  logic        busy_sync;
  logic        clearing_sync;
  logic        core_reset_sync;
  logic        core_reset_status;
  logic        start_ack_event;
  logic        snapshot_ack_event;
  logic        done_event;

  // Sample every address phase, in reset too, so that a transfer that
  // arrives before the release is held and then served. A transfer from
  // before the reset is dropped even if the fabric holds hready low.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      sel_q <= ahb_hsel;
      trans_q <= ahb_htrans[1];
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
      addr_q <= ahb_haddr[11:2];
      sampled_in_reset <= !rst_n;
    end else if (!rst_n && (!sampled_in_reset || hold_age == 2'd3)) begin
      trans_q <= 1'b0;
    end
  end

  // A transfer held in reset for three cycles is dropped. A genuine one
  // comes after the bus reset's release and is served within two, so only
  // a transfer left in these registers at power-up can last longer.
  always_ff @(posedge hclk) begin
    if (rst_n || ahb_hready || !active) begin
      hold_age <= '0;
    end else if (hold_age != 2'd3) begin
      hold_age <= hold_age + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    ctrl_data_q <= ahb_hwdata[1:0];
  end

  // Writes to CTRL wait one cycle for the sampled data, then end with
  // OKAY or with the two-cycle ERROR of a refused START. A transfer cut by
  // hresetn is dropped with hreadyout at 1, so that the bus moves on to the
  // IDLE of the reset. Only one sampled in reset is held until the end.
  assign active = sel_q && trans_q;
  assign size_ok = size_q == 3'b010;
  assign ctrl_write = write_q && (addr_q == ADDR_CTRL);
  assign refuse = ctrl_data_q[0] && !start_allowed;

  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp = 1'b0;
    if (active) begin
      if (!rst_n) begin
        ahb_hreadyout = !sampled_in_reset;
      end else if (!size_ok) begin
        ahb_hresp = 1'b1;
        ahb_hreadyout = beat != 2'd0;
      end else if (ctrl_write) begin
        if (beat == 2'd0) begin
          ahb_hreadyout = 1'b0;
        end else if (beat == 2'd2) begin
          ahb_hresp = 1'b1;
        end else if (refuse) begin
          ahb_hresp = 1'b1;
          ahb_hreadyout = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (active && !ahb_hreadyout) begin
      beat <= beat + 2'd1;
    end else begin
      beat <= '0;
    end
  end

  assign write_now = rst_n && active && size_ok && write_q && !ctrl_write;
  assign ctrl_done = rst_n && active && size_ok && ctrl_write && (beat == 2'd1) && !refuse;
  assign start_accept = ctrl_done && ctrl_data_q[0];
  assign snapshot_request = ctrl_done && ctrl_data_q[1];

  assign core_reset_status = core_reset_sync || core_reset_active;

  // A stale toggle may still sit in a synchronizer while either reset holds
  // this half of the crossings, so no event is taken until both end.
  assign start_ack_event = cross_rst_n && (start_ack_sync != start_ack_seen);
  assign snapshot_ack_event = cross_rst_n && (snapshot_ack_sync != snapshot_ack_seen);
  assign done_event = cross_rst_n && (done_sync != done_seen);
  assign start_allowed = !busy_sync && !clearing_sync && !core_reset_status && !start_pending;

  // settings, interrupt and counters
  // The next state is kept apart from the registers because the read data register loads it too.
  always_comb begin
    mode_next = mode;
    irq_enable_next = irq_enable;
    irq_done_next = irq_done;
    snapshot_done_next = snapshot_done;
    det_base_next = det_base;
    for (int tile = 0; tile < 4; tile++) begin
      brick_base_next[tile] = brick_base[tile];
      desc_base_next[tile] = desc_base[tile];
      desc_count_next[tile] = desc_count[tile];
    end
    for (int index = 0; index < 8; index++) begin
      counters_next[index] = counters[index];
    end
    if (write_now) begin
      case (addr_q)
        ADDR_MODE: mode_next = ahb_hwdata[3:0];
        ADDR_IRQ_ENABLE: irq_enable_next = ahb_hwdata[0];
        ADDR_DET_BASE: det_base_next = ahb_hwdata[26:0];
        default: begin
        end
      endcase
      for (int tile = 0; tile < 4; tile++) begin
        if (addr_q == 10'(8 + tile)) begin
          brick_base_next[tile] = ahb_hwdata[26:0];
        end
        if (addr_q == 10'(12 + tile)) begin
          desc_base_next[tile] = ahb_hwdata[26:0];
        end
        if (addr_q == 10'(16 + tile)) begin
          desc_count_next[tile] = ahb_hwdata[15:0];
        end
      end
    end
    if (done_event) begin
      irq_done_next = 1'b1;
    end else if (write_now && (addr_q == ADDR_IRQ_STATUS) && ahb_hwdata[0]) begin
      irq_done_next = 1'b0;
    end
    if (snapshot_ack_event) begin
      snapshot_done_next = 1'b1;
    end else if (snapshot_request) begin
      snapshot_done_next = 1'b0;
    end

    // take the counters on the synchronized snapshot acknowledge
    if (snapshot_ack_event) begin
      for (int index = 0; index < 8; index++) begin
        counters_next[index] = tile_counters[32 * index +: 32];
      end
    end

    if (!rst_n) begin
      mode_next = '0;
      irq_enable_next = 1'b0;
      irq_done_next = 1'b0;
      snapshot_done_next = 1'b0;
      det_base_next = '0;
      for (int tile = 0; tile < 4; tile++) begin
        brick_base_next[tile] = '0;
        desc_base_next[tile] = '0;
        desc_count_next[tile] = '0;
      end
      for (int index = 0; index < 8; index++) begin
        counters_next[index] = '0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    mode <= mode_next;
    irq_enable <= irq_enable_next;
    irq_done <= irq_done_next;
    snapshot_done <= snapshot_done_next;
    det_base <= det_base_next;
    for (int tile = 0; tile < 4; tile++) begin
      brick_base[tile] <= brick_base_next[tile];
      desc_base[tile] <= desc_base_next[tile];
      desc_count[tile] <= desc_count_next[tile];
    end
    for (int index = 0; index < 8; index++) begin
      counters[index] <= counters_next[index];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_done && irq_enable;
    end
  end

  // hold the settings for the core while START crosses
  always_ff @(posedge hclk) begin
    if (start_accept) begin
      held_mode <= {mode[3], (mode[2:1] == 2'd3) ? 2'd2 : mode[2:1], mode[0]};
      held_det_base <= det_base;
      for (int tile = 0; tile < 4; tile++) begin
        held_brick_base[27 * tile +: 27] <= brick_base[tile];
        held_desc_base[27 * tile +: 27] <= desc_base[tile];
        held_desc_count[16 * tile +: 16] <= desc_count[tile];
      end
    end
  end

  // bus half of the crossings
  jfp_sync u_start_ack_sync (
    .clk     (hclk),
    .data_in (start_ack_toggle),
    .data_out(start_ack_sync)
  );

  jfp_sync u_snapshot_ack_sync (
    .clk     (hclk),
    .data_in (snapshot_ack_toggle),
    .data_out(snapshot_ack_sync)
  );

  jfp_sync u_done_sync (
    .clk     (hclk),
    .data_in (done_toggle),
    .data_out(done_sync)
  );

  jfp_sync u_busy_sync (
    .clk     (hclk),
    .data_in (busy),
    .data_out(busy_sync)
  );

  jfp_sync u_clearing_sync (
    .clk     (hclk),
    .data_in (clearing),
    .data_out(clearing_sync)
  );

  jfp_sync u_core_reset_sync (
    .clk     (hclk),
    .data_in (core_in_reset),
    .data_out(core_reset_sync)
  );

  assign start_pending_next = cross_rst_n && (start_accept || (start_pending && !start_ack_event));

  always_ff @(posedge hclk) begin
    start_pending <= start_pending_next;
  end

  always_ff @(posedge hclk) begin
    if (!cross_rst_n) begin
      start_toggle <= 1'b0;
      start_ack_seen <= 1'b0;
      snapshot_toggle <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_ack_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      start_ack_seen <= start_ack_sync;
      snapshot_ack_seen <= snapshot_ack_sync;
      done_seen <= done_sync;
      if (start_accept) begin
        start_toggle <= !start_toggle;
      end
      if (snapshot_request && !snapshot_pending) begin
        snapshot_toggle <= !snapshot_toggle;
        snapshot_pending <= 1'b1;
      end else if (snapshot_ack_event) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  // read data for the next data phase
  // The read data register loads the next state, so that it shows exactly what the registers
  // hold in the data phase. The address is the one that addr_q takes at the same edge.
  assign read_addr = ahb_hready ? ahb_haddr[11:2] : addr_q;

  always_comb begin
    read_next = '0;
    case (read_addr)
      ADDR_ID: read_next = ID_VALUE;
      ADDR_STATUS: read_next = {27'd0, start_pending_next, snapshot_done_next, 3'd0};
      ADDR_MODE: read_next = {28'd0, mode_next};
      ADDR_IRQ_ENABLE: read_next = {31'd0, irq_enable_next};
      ADDR_IRQ_STATUS: read_next = {31'd0, irq_done_next};
      ADDR_DET_BASE: read_next = {5'd0, det_base_next};
      default: begin
      end
    endcase
    for (int tile = 0; tile < 4; tile++) begin
      if (read_addr == 10'(8 + tile)) begin
        read_next = {5'd0, brick_base_next[tile]};
      end
      if (read_addr == 10'(12 + tile)) begin
        read_next = {5'd0, desc_base_next[tile]};
      end
      if (read_addr == 10'(16 + tile)) begin
        read_next = {16'd0, desc_count_next[tile]};
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (read_addr == 10'(32 + index)) begin
        read_next = counters_next[index];
      end
    end
  end

  always_ff @(posedge hclk) begin
    read_data <= read_next;
    status_read <= read_addr == ADDR_STATUS;
  end

  // The busy, clearing and core reset bits join after the register. Their next state is a
  // synchronizer's first stage, which must feed nothing but its second stage, or the register
  // that takes the core reset's synchronizer at an hclk edge. Their sources already reach
  // ahb_hreadyout through START's check.
  assign ahb_hrdata = {read_data[31:3],
                       read_data[2:0] | ({3{status_read}} & {core_reset_status, clearing_sync, busy_sync})};

endmodule
