// Cluster testbench

`timescale 1ns/1ps

module jfp_top_tb;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_MODE        = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h014;
  localparam logic [11:0] REG_BRICK_BASE  = 12'h020;
  localparam logic [11:0] REG_DESC_BASE   = 12'h030;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h040;
  localparam logic [11:0] REG_DET_BASE    = 12'h050;
  localparam logic [11:0] REG_COUNTERS    = 12'h080;
  localparam logic [31:0] ID_VALUE        = 32'h4A465001;

  // status bits
  localparam int BUSY = 0;
  localparam int CLEARING = 1;
  localparam int CORE_RESET = 2;
  localparam int SNAPSHOT_DONE = 3;
  localparam int START_PENDING = 4;

  // transfer codes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // reset kinds
  localparam int CORE = 0;
  localparam int FABRIC = 1;
  localparam int BOTH = 2;

  localparam real HCLK_PERIOD = 2.0;
  localparam longint JOB_TIMEOUT = 60000;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  int unsigned bench_state;
  int          core_reset_cycles;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  // memory ports
  logic         mrd_req_valid;
  logic         mrd_req_ready;
  logic [26:0]  mrd_req_addr;
  logic [7:0]   mrd_req_len;
  logic         mrd_rsp_valid;
  logic         mrd_rsp_ready;
  logic [255:0] mrd_rsp_data;
  logic         mwr_req_valid;
  logic         mwr_req_ready;
  logic [26:0]  mwr_req_addr;
  logic [7:0]   mwr_req_len;
  logic         mwr_data_valid;
  logic         mwr_data_ready;
  logic [255:0] mwr_data;
  logic         mwr_ack;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = WORD;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         ahb_hready;
  logic         fabric_drives_hready = 1'b0;
  logic         fabric_hready = 1'b1;

  // A fabric multiplexer normally returns the slave's own hreadyout; some tests drive it apart.
  assign ahb_hready = fabric_drives_hready ? fabric_hready : ahb_hreadyout;

  jfp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mrd_req_valid  (mrd_req_valid),
    .mrd_req_ready  (mrd_req_ready),
    .mrd_req_addr   (mrd_req_addr),
    .mrd_req_len    (mrd_req_len),
    .mrd_rsp_valid  (mrd_rsp_valid),
    .mrd_rsp_ready  (mrd_rsp_ready),
    .mrd_rsp_data   (mrd_rsp_data),
    .mwr_req_valid  (mwr_req_valid),
    .mwr_req_ready  (mwr_req_ready),
    .mwr_req_addr   (mwr_req_addr),
    .mwr_req_len    (mwr_req_len),
    .mwr_data_valid (mwr_data_valid),
    .mwr_data_ready (mwr_data_ready),
    .mwr_data       (mwr_data),
    .mwr_ack        (mwr_ack),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  jfp_mem_model memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mrd_req_valid  (mrd_req_valid),
    .mrd_req_ready  (mrd_req_ready),
    .mrd_req_addr   (mrd_req_addr),
    .mrd_req_len    (mrd_req_len),
    .mrd_rsp_valid  (mrd_rsp_valid),
    .mrd_rsp_ready  (mrd_rsp_ready),
    .mrd_rsp_data   (mrd_rsp_data),
    .mwr_req_valid  (mwr_req_valid),
    .mwr_req_ready  (mwr_req_ready),
    .mwr_req_addr   (mwr_req_addr),
    .mwr_req_len    (mwr_req_len),
    .mwr_data_valid (mwr_data_valid),
    .mwr_data_ready (mwr_data_ready),
    .mwr_data       (mwr_data),
    .mwr_ack        (mwr_ack)
  );

  // Reporting

  // Report only the first failure, because $finish lets the current time step run to its end.
  bit failed = 1'b0;

  // A reset sweep names its point here, after the reason, so that a failure begins alike at every point.
  string point_detail = "";

  function automatic void fail(input string reason);
    string where = point_detail == "" ? point_detail : {point_detail, ", "};
    if (!failed && !memory.failed)
      $display("BENCH FAIL %s (%sat %0.1f ns, clk cycle %0d)", reason, where, $realtime, clk_edges);
    failed = 1'b1;
    $finish;
  endfunction

  task automatic note(input string message);
    if (!failed && !memory.failed)
      $display("%10.1f ns  %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Edge counts for reset lengths

  // Updated with nonblocking assignments so that a reader at an edge sees the edges strictly before it.
  longint clk_edges = 0;
  longint hclk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  // Monitors

  bit   job_active = 1'b0;
  bit   activity_allowed = 1'b0;
  logic irq_last = 1'b0;
  logic response_error_last = 1'b0;
  bit   in_data_phase = 1'b0;
  int   fabric_reset_edges = 0;
  bit   fabric_released = 1'b0;

  // check that no job moves memory unless one was started
  always @(posedge clk)
    if (rst_n && !activity_allowed && (mrd_req_valid || mwr_req_valid || mwr_data_valid))
      fail($sformatf("memory traffic with no job started: mrd_req_valid %0b, mwr_req_valid %0b, mwr_data_valid %0b",
                     mrd_req_valid, mwr_req_valid, mwr_data_valid));

  // check that done waits for every acknowledge
  always @(posedge hclk) begin
    if (hresetn && job_active && ahb_irq && !irq_last)
      if (memory.acks_outstanding() != 0 || memory.missing_beats() != 0)
        fail($sformatf("ahb_irq rose with %0d bursts unacknowledged and %0d result beats missing",
                       memory.acks_outstanding(), memory.missing_beats()));
    if (hresetn && job_active && ahb_irq && !irq_last && memory.reads_outstanding() != 0)
      fail($sformatf("ahb_irq rose with %0d read bursts still unanswered", memory.reads_outstanding()));
    irq_last <= ahb_irq;
  end

  // check the slave side of AHB-Lite
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edges++;
      if (fabric_released && fabric_reset_edges > 2 && !ahb_hreadyout)
        fail($sformatf("ahb_hreadyout is 0 in hclk cycle %0d of hresetn", fabric_reset_edges));
      response_error_last <= 1'b0;
      in_data_phase = 1'b0;
    end else begin
      fabric_reset_edges = 0;
      fabric_released = 1'b1;
      if (!in_data_phase && !ahb_hreadyout)
        fail("ahb_hreadyout is 0 outside a data phase");
      if (ahb_hreadyout && ahb_hresp && !response_error_last)
        fail("ERROR response without its first cycle");
      if (response_error_last && !(ahb_hreadyout && ahb_hresp))
        fail("ERROR response not completed in its second cycle");
      response_error_last <= ahb_hresp && !ahb_hreadyout;
      if (ahb_hready)
        in_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // check that the memory ports act in the sixth clk cycle after rst_n rises, counted from the first edge after it
  int   release_edges = 1 << 20;
  int   releases_checked = 0;
  int   idle_cycles = 5;
  real  core_release_time = 0.0;

  initial
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

  always @(posedge rst_n)
    release_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_edges < (1 << 20)) begin
      release_edges++;
      // The value sampled at this edge is the one of the cycle before it.
      if (release_edges <= idle_cycles + 1 && (mrd_rsp_ready !== 1'b0 || mrd_req_valid !== 1'b0 ||
                                               mwr_req_valid !== 1'b0 || mwr_data_valid !== 1'b0))
        fail($sformatf("memory port active in cycle %0d after rst_n rose: mrd_rsp_ready %b, mrd_req_valid %b, mwr_req_valid %b, mwr_data_valid %b",
                       release_edges - 1, mrd_rsp_ready, mrd_req_valid, mwr_req_valid, mwr_data_valid));
      if (release_edges == idle_cycles + 2 && mrd_rsp_ready !== 1'b1)
        fail($sformatf("mrd_rsp_ready is %b in cycle %0d after rst_n rose", mrd_rsp_ready, idle_cycles + 1));
      if (release_edges == idle_cycles + 2)
        releases_checked++;
    end
  end

  // Port event times

  real last_ack_time = 0.0;
  real last_data_time = 0.0;
  real core_assert_time = 0.0;
  real fabric_assert_time = 0.0;
  real fabric_release_time = 0.0;
  int  first_cycle_transfers = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (mwr_ack)
        last_ack_time = $realtime;
      if (mwr_data_valid)
        last_data_time = $realtime;
    end

  always @(negedge rst_n)
    core_assert_time = $realtime;

  always @(negedge hresetn)
    fabric_assert_time = $realtime;

  always @(posedge hresetn)
    fabric_release_time = $realtime;

  // check that the AHB-Lite outputs change only at an hclk edge or when hresetn falls
  // The master and every slave that takes HREADY from the fabric sample them at the hclk edge, so a change
  // between edges can be taken differently by each. Changes at time 0 are the power-up values.
  real         hclk_rise_time = -1.0;
  logic [34:0] bus_outputs_last;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq) begin
    string changes;
    changes = "";
    if (ahb_hreadyout !== bus_outputs_last[34])
      changes = {changes, $sformatf(", ahb_hreadyout %b to %b", bus_outputs_last[34], ahb_hreadyout)};
    if (ahb_hresp !== bus_outputs_last[33])
      changes = {changes, $sformatf(", ahb_hresp %b to %b", bus_outputs_last[33], ahb_hresp)};
    if (ahb_hrdata !== bus_outputs_last[32:1])
      changes = {changes, $sformatf(", ahb_hrdata %h to %h", bus_outputs_last[32:1], ahb_hrdata)};
    if (ahb_irq !== bus_outputs_last[0])
      changes = {changes, $sformatf(", ahb_irq %b to %b", bus_outputs_last[0], ahb_irq)};
    if ($realtime > 0.0 && $realtime != hclk_rise_time && $realtime != fabric_assert_time && changes != "")
      fail($sformatf("AHB-Lite outputs changed %0.3f ns after an hclk edge with hresetn at %b%s", $realtime - hclk_rise_time,
                     hresetn, changes));
    bus_outputs_last = {ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq};
  end

  // count memory transfers in the first clk cycle after hresetn ends
  always @(posedge hresetn) begin
    @(posedge clk);
    @(posedge clk);
    if (rst_n && (mrd_req_valid || mrd_rsp_valid || mwr_req_valid || mwr_data_valid || mwr_ack))
      first_cycle_transfers++;
  end

  // AHB-Lite master

  // The bench drives every input a little after the clock edge and reads the outputs of the cycle at that point,
  // so that no input change races with the edge that samples it.
  localparam real DRIVE_DELAY = 0.1;

  task automatic next_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(random_below(2));
    ahb_hprot = 4'(random_below(16));
  endtask

  // Run one transfer from the current cycle on, and return in the cycle after it completes.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                              output int waits, output bit aborted);
    bit sampled;

    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;

    // address phase
    ahb_address(write, address, size);
    do begin
      sampled = ahb_hready;
      next_hclk();
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
    end while (!sampled);

    // data phase
    ahb_idle();
    ahb_hwdata = write ? write_data : 32'(next_random());
    while (!ahb_hreadyout) begin
      waits++;
      next_hclk();
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    next_hclk();
  endtask

  bit irq_enabled = 1'b0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          aborted;
    if (address == REG_IRQ_ENABLE)
      irq_enabled = data[0];
    // Writes to CTRL may take one wait state, because hreadyout is registered before the write data arrives.
    ahb_transfer(1'b1, address, WORD, data, unused, error, waits, aborted);
    if (aborted || error || waits > (address == REG_CTRL ? 1 : 0))
      fail($sformatf("write of %h to %h: error %0d, %0d wait states", data, address, error, waits));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;
    ahb_transfer(1'b0, address, WORD, 32'h0, data, error, waits, aborted);
    if (aborted || error || waits != 0)
      fail($sformatf("read of %h: error %0d, %0d wait states", address, error, waits));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Write START; one wait state, and a refusal may add the first cycle of its ERROR response.
  task automatic write_start(output bit accepted);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          aborted;
    ahb_transfer(1'b1, REG_CTRL, WORD, 32'h1, unused, error, waits, aborted);
    if (aborted || waits < 1 || waits > (error ? 2 : 1))
      fail($sformatf("START write ended with error %0d after %0d wait states", error, waits));
    accepted = !error;
  endtask

  // Write then read in pipelined transfers, the read address phase overlapping the write data phase.
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    bit sampled;

    ahb_address(1'b1, write_address, WORD);
    do begin
      sampled = ahb_hready;
      next_hclk();
    end while (!sampled);
    ahb_address(1'b0, read_address, WORD);
    ahb_hwdata = data;
    do begin
      sampled = ahb_hready;
      if (sampled && ahb_hresp)
        fail("pipelined write ended with ERROR");
      next_hclk();
    end while (!sampled);
    ahb_idle();
    while (!ahb_hreadyout)
      next_hclk();
    if (ahb_hresp)
      fail("pipelined read ended with ERROR");
    read_data = ahb_hrdata;
    next_hclk();
  endtask

  // Self-test knobs

  // Each knob spoils the stimulus of a reset outcome check (cross_point, done_point, reset_point, the SNAPSHOT in
  // a core reset and the START refused during the sum clear), or the bench's own expectation where no stimulus
  // can, so that bench-selftest can see every one of them fail. No sign-off run gives them.
  string skip_reset = "";
  string extra_reset = "";
  string stray = "";
  string cross_write = "";
  int    clear_cycles = 200;
  int    reset_settle = 8;
  int    rst_n_lag = 0;
  int    hresetn_lag = 0;
  real   both_skew_ns = 0.0;
  bit    both_skew_given = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("extra_reset=%s", extra_reset));
    void'($value$plusargs("stray=%s", stray));
    void'($value$plusargs("cross_write=%s", cross_write));
    void'($value$plusargs("clear_cycles=%d", clear_cycles));
    void'($value$plusargs("reset_settle=%d", reset_settle));
    void'($value$plusargs("rst_n_lag=%d", rst_n_lag));
    void'($value$plusargs("hresetn_lag=%d", hresetn_lag));
    both_skew_given = $value$plusargs("both_skew_ns=%f", both_skew_ns);
    if ((skip_reset != "" && skip_reset != "rst_n" && skip_reset != "hresetn") ||
        (extra_reset != "" && extra_reset != "rst_n" && extra_reset != "hresetn"))
      fail($sformatf("+skip_reset=%s or +extra_reset=%s names no reset", skip_reset, extra_reset));
    if (stray != "" && stray != "start" && stray != "snapshot" && stray != "irq_clear")
      fail($sformatf("+stray=%s is no known write", stray));
    if (cross_write != "" && cross_write != "byte" && cross_write != "mode")
      fail($sformatf("+cross_write=%s is no known write", cross_write));
  end

  // Give the lag in clk cycles between the point that the checks judge and a reset of this kind.
  function automatic int reset_lag(input int kind);
    return kind == CORE ? rst_n_lag : kind == FABRIC ? hresetn_lag : 0;
  endfunction

  // Delay a reset by its lag knob, when the lag is positive.
  task automatic wait_reset_lag(input int kind);
    if (reset_lag(kind) > 0)
      #(real'(reset_lag(kind)) * period_ns);
  endtask

  // Write as a second bus master would, if +stray names this write. A stray START may start a job, so memory
  // traffic is allowed from then on.
  task automatic stray_write(input string name);
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          aborted;
    if (stray != name)
      return;
    note($sformatf("stray %s written", name));
    if (name == "start")
      activity_allowed = 1'b1;
    if (name == "irq_clear")
      ahb_transfer(1'b1, REG_IRQ_STATUS, WORD, 32'h1, unused, error, waits, aborted);
    else
      ahb_transfer(1'b1, REG_CTRL, WORD, name == "start" ? 32'h1 : 32'h2, unused, error, waits, aborted);
  endtask

  // Resets

  // Hold rst_n for 16 clk edges and 4 hclk edges, then release it just after a clk edge.
  task automatic hold_core_reset();
    longint hclk_start = hclk_edges;
    int     count = 0;
    while (count < core_reset_cycles || hclk_edges - hclk_start < 4) begin
      @(posedge clk);
      count++;
    end
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Hold hresetn for 4 hclk edges and 16 clk edges, then release it just after an hclk edge.
  task automatic hold_fabric_reset();
    longint clk_start = clk_edges;
    int     count = 0;
    while (count < 4 || clk_edges - clk_start < 16) begin
      @(posedge hclk);
      count++;
    end
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  function automatic string mode_name(input bit backprojection);
    return backprojection ? string'("backprojection") : string'("forward");
  endfunction

  function automatic string transfer_name(input bit on_snapshot);
    return on_snapshot ? string'("SNAPSHOT") : string'("START");
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == CORE)
      return "rst_n";
    if (kind == FABRIC)
      return "hresetn";
    return "both resets";
  endfunction

  // Assert the chosen resets at their minimum length, hresetn skew_ns after rst_n when both are chosen (a
  // negative skew asserts hresetn first). A variant of 0 or more presents that AHB-Lite transfer in the first hclk
  // cycle after hresetn ends, while rst_n may still be held.
  task automatic pulse_reset(input int kind, input real skew_ns = 0.0, input int access_variant = -1);
    bit core = (kind != FABRIC || extra_reset == "rst_n") && skip_reset != "rst_n";
    bit fabric = (kind != CORE || extra_reset == "hresetn") && skip_reset != "hresetn";

    if (kind == BOTH && both_skew_given)
      skew_ns = both_skew_ns;
    // An extra hresetn leads rst_n by 10 ns, so it has ended when the next transfer comes, and that one is not held.
    if (kind == CORE && fabric)
      skew_ns = -10.0;
    fork
      if (core) begin
        if (fabric && skew_ns < 0.0)
          #(-skew_ns);
        rst_n = 1'b0;
        hold_core_reset();
      end
      if (fabric) begin
        if (core && skew_ns > 0.0)
          #(skew_ns);
        hresetn = 1'b0;
        irq_enabled = 1'b0;
        ahb_idle();
        hold_fabric_reset();
        if (access_variant >= 0)
          access_after_release(access_variant);
      end
    join
  endtask

  // Wait until the core is out of reset and the detector sums are cleared.
  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 400)
        fail($sformatf("core not ready, STATUS %h", status));
    end while (status[CORE_RESET] || status[CLEARING]);
  endtask

  // Cases

  string       case_name;
  logic [31:0] case_offsets [$];
  logic [31:0] case_values [$];
  logic [31:0] case_mode;
  logic [26:0] case_brick [4];
  logic [26:0] case_desc [4];
  logic [15:0] case_count [4];
  logic [26:0] case_det;

  task automatic load_case(input string name);
    string       directory;
    string       line;
    int          handle;
    int          fields;
    int          last;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] words [$];
    bit          ended;

    directory = {"tests/cases/", name};
    case_name = name;
    memory.load_case(directory);

    // read the register writes
    handle = $fopen({directory, "/regs.hex"}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s/regs.hex", directory));
    while ($fgets(line, handle) != 0) begin
      last = line.len() - 1;
      while (last >= 0 && (line.getc(last) == "\n" || line.getc(last) == "\r" || line.getc(last) == " "))
        last--;
      if (last < 0)
        continue;
      line = line.substr(0, last);
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h", first, second);
      if (fields < 1)
        fail($sformatf("%s/regs.hex: unreadable line '%s'", directory, line));
      words.push_back(first);
      if (fields == 2)
        words.push_back(second);
    end
    $fclose(handle);

    // split into offset and value pairs
    case_offsets.delete();
    case_values.delete();
    case_mode = '0;
    case_det = '0;
    for (int tile = 0; tile < 4; tile++) begin
      case_brick[tile] = '0;
      case_desc[tile] = '0;
      case_count[tile] = '0;
    end
    ended = 1'b0;
    for (int index = 0; index + 1 < words.size(); index += 2) begin
      if (words[index] == 32'hFFFFFFFF) begin
        ended = 1'b1;
        break;
      end
      case_offsets.push_back(words[index]);
      case_values.push_back(words[index + 1]);
      if (words[index] == 32'(REG_MODE))
        case_mode = words[index + 1];
      if (words[index] == 32'(REG_DET_BASE))
        case_det = words[index + 1][26:0];
      for (int tile = 0; tile < 4; tile++) begin
        if (words[index] == 32'(REG_BRICK_BASE) + 32'(4 * tile))
          case_brick[tile] = words[index + 1][26:0];
        if (words[index] == 32'(REG_DESC_BASE) + 32'(4 * tile))
          case_desc[tile] = words[index + 1][26:0];
        if (words[index] == 32'(REG_DESC_COUNT) + 32'(4 * tile))
          case_count[tile] = words[index + 1][15:0];
      end
    end
    if (!ended)
      fail($sformatf("%s/regs.hex has no end marker", directory));
    for (int tile = 0; tile < 4; tile++)
      memory.set_region(tile, case_brick[tile], case_desc[tile], int'(case_count[tile]));
    note($sformatf("case %s loaded: %s, %0d expected beats", name, mode_name(case_mode[0]),
                   memory.expected_beats));
  endtask

  task automatic program_case();
    foreach (case_offsets[index])
      reg_write(case_offsets[index][11:0], case_values[index]);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
  endtask

  // Check every written beat, every acknowledge and the order of the bursts.
  task automatic check_results(input string label);
    int          missing;
    int          bursts;
    logic [26:0] address;

    missing = memory.missing_beats();
    if (memory.mismatches != 0 || memory.duplicates != 0 || memory.unexpected != 0 || missing != 0)
      fail($sformatf("%s: %0d wrong, %0d repeated, %0d unexpected and %0d missing result beats", label,
                     memory.mismatches, memory.duplicates, memory.unexpected, missing));
    if (memory.acks_outstanding() != 0)
      fail($sformatf("%s: done with %0d bursts unacknowledged", label, memory.acks_outstanding()));
    bursts = case_mode[0] ? 4 : 2;
    if (memory.burst_address.size() != bursts)
      fail($sformatf("%s: %0d write bursts, expected %0d", label, memory.burst_address.size(), bursts));
    for (int burst = 0; burst < bursts; burst++) begin
      address = case_mode[0] ? case_brick[burst] : case_det + 27'(256 * burst);
      if (memory.burst_address[burst] != address || memory.burst_length[burst] != 8'd255)
        fail($sformatf("%s: burst %0d to %h with length %0d, expected %h with 255", label, burst,
                       memory.burst_address[burst], memory.burst_length[burst], address));
    end
    // the write port carries one beat per cycle while it is never stalled
    if (memory.writes_unstalled() && memory.last_write_cycle - memory.first_write_cycle != longint'(memory.write_beats - 1))
      fail($sformatf("%s: %0d result beats took %0d cycles with mwr_req_ready and mwr_data_ready at 1", label,
                     memory.write_beats, memory.last_write_cycle - memory.first_write_cycle + 1));
    note($sformatf("%s: %0d result beats in %0d bursts match", label, memory.write_beats, bursts));
  endtask

  task automatic start_job();
    logic [31:0] status;
    bit          accepted;
    memory.clear_record();
    activity_allowed = 1'b1;
    job_active = 1'b1;
    write_start(accepted);
    if (!accepted)
      fail($sformatf("START of %s refused", case_name));
    read_status(status);
    if (!status[BUSY] && !status[START_PENDING])
      fail($sformatf("STATUS %h right after an accepted START", status));
  endtask

  // Poll STATUS until the job has ended, then check its results.
  task automatic finish_job(input string label, input bit done_kept);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint      start = clk_edges;

    forever begin
      repeat (24) @(posedge hclk);
      read_status(status);
      if (!status[BUSY] && !status[START_PENDING])
        break;
      if (clk_edges - start > JOB_TIMEOUT)
        fail($sformatf("%s: job still busy after %0d cycles, STATUS %h", label, JOB_TIMEOUT, status));
    end
    check_results(label);
    if (done_kept) begin
      reg_read(REG_IRQ_STATUS, irq_status);
      if (irq_status != 32'h1)
        fail($sformatf("%s: IRQ_STATUS %h after the job", label, irq_status));
      if (ahb_irq !== irq_enabled)
        fail($sformatf("%s: ahb_irq %0b after the job with IRQ_ENABLE %0b", label, ahb_irq, irq_enabled));
      reg_write(REG_IRQ_STATUS, 32'h1);
      repeat (2) next_hclk();
      if (ahb_irq !== 1'b0)
        fail($sformatf("%s: ahb_irq still 1 after IRQ_STATUS was cleared", label));
    end
    job_active = 1'b0;
    activity_allowed = 1'b0;
    note($sformatf("%s: done after %0d cycles", label, clk_edges - start));
  endtask

  task automatic run_job(input string name);
    load_case(name);
    program_case();
    start_job();
    finish_job(name, 1'b1);
  endtask

  // Snapshots

  real snapshot_time;

  function automatic logic [31:0] cycles_between(input logic [31:0] later, input logic [31:0] earlier);
    return later - earlier;
  endfunction

  task automatic snapshot(output logic [31:0] samples [4], output logic [31:0] cycles [4]);
    logic [31:0] status;
    int          polls = 0;
    reg_write(REG_CTRL, 32'h2);
    snapshot_time = $realtime;
    read_status(status);
    if (status[SNAPSHOT_DONE])
      fail("SNAPSHOT did not clear STATUS.snapshot_done");
    do begin
      read_status(status);
      polls++;
      if (polls > 100)
        fail("snapshot never completed");
    end while (!status[SNAPSHOT_DONE]);
    for (int tile = 0; tile < 4; tile++) begin
      reg_read(REG_COUNTERS + 12'(8 * tile), samples[tile]);
      reg_read(REG_COUNTERS + 12'(8 * tile + 4), cycles[tile]);
    end
  endtask

  // Wait until every tile holds its brick and issues samples.
  task automatic wait_marching(input string name, input logic [31:0] idle_samples [4],
                               output logic [31:0] samples [4], output logic [31:0] cycles [4]);
    bit marching;
    int polls = 0;
    do begin
      repeat (100) @(posedge clk);
      snapshot(samples, cycles);
      marching = 1'b1;
      for (int tile = 0; tile < 4; tile++)
        if (samples[tile] == idle_samples[tile])
          marching = 1'b0;
      polls++;
      if (polls > 100)
        fail($sformatf("%s: not every tile issues samples", name));
    end while (!marching);
  endtask

  // Runs

  task automatic test_forward();
    run_job("fwd_up_x");
    run_job("fwd_down_y");
  endtask

  // Report whether descriptors reached the tiles while the zero fill still ran.
  task automatic run_job_with_early_rays(input string name);
    int arrived = 0;
    load_case(name);
    program_case();
    start_job();
    repeat (150) @(posedge clk);
    for (int tile = 0; tile < 4; tile++)
      arrived += memory.desc_beats[tile];
    note($sformatf("%s: %0d descriptors arrived in the first 150 cycles of the zero fill", name, arrived));
    finish_job(name, 1'b1);
  endtask

  task automatic test_backprojection();
    run_job_with_early_rays("bp_up_x");
    run_job("bp_down_z");
    run_job("bp_saturate");
  endtask

  function automatic string ordinal(input int number);
    if (number % 10 == 1 && number != 11)
      return $sformatf("%0dst", number);
    if (number % 10 == 2 && number != 12)
      return $sformatf("%0dnd", number);
    if (number % 10 == 3 && number != 13)
      return $sformatf("%0drd", number);
    return $sformatf("%0dth", number);
  endfunction

  // Run a job with mwr_data_ready at 1 only in every period-th cycle. Every beat must leave in a permitted cycle,
  // with no permit left unused between the first beat and the last.
  task automatic run_periodic_job(input string name, input int period);
    string  label;
    longint start;
    int     latency;
    int     first_wait;

    label = $sformatf("%s with mwr_data_ready in every %s cycle", name, ordinal(period));
    load_case(name);
    program_case();
    memory.set_write_period(period);
    start_job();

    // wait for the first write request, then for every beat at the permitted rate
    start = clk_edges;
    while (memory.write_requests == 0) begin
      @(posedge clk);
      if (clk_edges - start > JOB_TIMEOUT)
        fail($sformatf("%s: no write request after %0d cycles", label, JOB_TIMEOUT));
    end
    start = clk_edges;
    while (memory.write_beats < memory.expected_beats) begin
      @(posedge clk);
      if (clk_edges - start > longint'(period * memory.expected_beats + 100))
        fail($sformatf("%s: %0d of %0d result beats within %0d cycles of the first write request", label,
                       memory.write_beats, memory.expected_beats, clk_edges - start));
    end
    finish_job(label, 1'b1);

    // The first beat is read once the request has gone, three cycles for a sum and six for a drain, and leaves in
    // the first permitted cycle after that.
    latency = case_mode[0] ? 6 : 3;
    first_wait = int'(memory.first_write_cycle - memory.first_request_cycle);
    if (first_wait >= latency + period)
      fail($sformatf("%s: the first beat came %0d cycles after the first request", label, first_wait));
    if (memory.unused_permits != 0)
      fail($sformatf("%s: %0d permitted cycles without a beat between the first beat and the last", label,
                     memory.unused_permits));
    note($sformatf("%s: every permitted cycle carried a beat, the first %0d cycles after the first request", label,
                   first_wait));
    memory.set_write_period(1);
  endtask

  // Periods that divide the read latency and periods that do not, with sums and with drains.
  task automatic test_write_period();
    int forward_periods [4] = '{2, 4, 7, 9};
    int backprojection_periods [4] = '{4, 5, 3, 8};
    memory.set_ack_delay(3, 12);
    foreach (forward_periods[index])
      run_periodic_job(index % 2 == 0 ? "fwd_up_x" : "fwd_workload", forward_periods[index]);
    foreach (backprojection_periods[index])
      run_periodic_job(index % 2 == 0 ? "bp_up_x" : "bp_down_z", backprojection_periods[index]);
    memory.set_ack_delay(4, 4);
  endtask

  // Run a case with every descriptor list emptied, so the results are all zero.
  task automatic run_empty_job(input string name);
    string label = {name, " without rays"};
    load_case(name);
    program_case();
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(REG_DESC_COUNT + 12'(4 * tile), 32'h0);
      memory.set_region(tile, case_brick[tile], case_desc[tile], 0);
    end
    for (int beat = 0; beat < memory.BEATS; beat++)
      if (memory.expect_flag[beat])
        memory.expected[beat] = '0;
    start_job();
    finish_job(label, 1'b1);

    // check that a forward job read its whole brick even with no rays to trace
    for (int tile = 0; tile < 4; tile++)
      if (memory.desc_beats[tile] != 0 || memory.brick_beats[tile] != (case_mode[0] ? 0 : 256))
        fail($sformatf("%s: tile %0d read %0d brick and %0d descriptor beats", label, tile,
                       memory.brick_beats[tile], memory.desc_beats[tile]));
  endtask

  // Two backprojection jobs on the same bank words back to back, a forward refill, then empty and slow-read jobs.
  task automatic test_refill();
    run_job("bp_word_a");
    load_case("bp_word_b");
    program_case();
    start_job();
    finish_job("bp_word_b", 1'b1);
    run_job("fwd_up_x");

    // empty jobs on banks that still hold the last brick
    run_empty_job("bp_word_a");
    run_empty_job("fwd_down_y");

    // refetch descriptors from a far side that takes many read bursts and answers late
    memory.configure(seed, 160);
    memory.set_read_depth(24);
    run_job("fwd_workload");
    note($sformatf("up to %0d read bursts were in flight", memory.read_depth_peak));
  endtask

  task automatic set_stalls(input int chance, input int longest);
    for (int channel = 0; channel < 4; channel++)
      memory.set_stalls(channel, chance, longest);
  endtask

  // Back-pressure on every port, late acknowledges and late brick beats.
  task automatic test_stalls();
    memory.configure(seed, 12 + random_below(20));
    set_stalls(25 + random_below(20), 4 + random_below(12));
    memory.set_ack_delay(200, 700);
    memory.set_slow_bricks(1'b1, 300 + random_below(200));
    run_job("fwd_up_x");
    run_job_with_early_rays("bp_up_x");
    run_job("bp_saturate");
    memory.set_ack_delay(400, 400);
    run_job("fwd_down_y");
    run_job("bp_down_z");
  endtask

  // Long and varying read latency, with room for far more read bursts than the cluster keeps in flight, so
  // that only the cluster's own bookkeeping limits them. Responses still return in request order.
  task automatic test_long_latency();
    memory.configure(seed, 8);
    memory.set_read_depth(64);
    memory.set_read_latency(600, 1800);
    run_job("fwd_workload");
    note($sformatf("up to %0d read bursts were in flight", memory.read_depth_peak));
    memory.set_read_latency(100, 2400);
    run_job("fwd_down_y");
  endtask

  // Wait until the memory model has seen the given traffic.
  task automatic wait_read_beats(input int beats);
    longint start = clk_edges;
    while (memory.read_beats < beats) begin
      @(posedge clk);
      if (clk_edges - start > JOB_TIMEOUT)
        fail($sformatf("only %0d read beats of %0d arrived", memory.read_beats, beats));
    end
  endtask

  task automatic wait_write_beats(input int beats);
    longint start = clk_edges;
    while (memory.write_beats < beats) begin
      @(posedge clk);
      if (clk_edges - start > JOB_TIMEOUT)
        fail($sformatf("only %0d write beats of %0d arrived", memory.write_beats, beats));
    end
  endtask

  // Wait until ahb_irq shows the job done.
  task automatic wait_irq();
    longint start = clk_edges;
    while (ahb_irq !== 1'b1) begin
      @(posedge clk);
      if (clk_edges - start > JOB_TIMEOUT)
        fail($sformatf("ahb_irq still 0 after %0d cycles", JOB_TIMEOUT));
    end
  endtask

  // After a core reset: START is refused until the sum clear ends, then the core takes a job.
  task automatic expect_start_refused_during_clear();
    logic [31:0] status;
    bit          accepted;
    bit          clearing_seen = 1'b0;
    longint      release_edge = clk_edges;

    write_start(accepted);
    if (accepted)
      fail("START accepted right after a core reset");
    while (clk_edges - release_edge < clear_cycles) begin
      read_status(status);
      if (status[BUSY] || status[START_PENDING])
        fail($sformatf("STATUS %h after a core reset", status));
      clearing_seen |= status[CLEARING];
      write_start(accepted);
      if (accepted)
        fail($sformatf("START accepted during the sum clear, %0d cycles after a core reset", clk_edges - release_edge));
    end
    if (!clearing_seen)
      fail("STATUS.clearing never seen after a core reset");
    wait_core_ready();
  endtask

  task automatic test_reset_core();
    logic [31:0] status;

    // settings survive a long core reset
    note("core reset with register accesses during it");
    rst_n = 1'b0;
    repeat (8) @(posedge hclk);
    read_status(status);
    if (!status[CORE_RESET])
      fail($sformatf("STATUS %h during a core reset", status));
    reg_write(REG_DET_BASE, 32'h0000_1234);
    begin
      bit accepted;
      write_start(accepted);
      if (accepted)
        fail("START accepted during a core reset");
    end
    repeat (40) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reg_write(REG_MODE, 32'h6);
    reg_expect(REG_MODE, 32'h6);
    reg_expect(REG_DET_BASE, 32'h0000_1234);
    expect_start_refused_during_clear();

    // minimum core reset during the brick read bursts
    load_case("fwd_up_x");
    program_case();
    start_job();
    wait_read_beats(150 + random_below(300));
    #(real'(random_below(1000)) * period_ns / 1000.0);
    wait_reset_lag(CORE);
    note("minimum core reset during brick reads");
    pulse_reset(CORE);
    activity_allowed = 1'b0;
    job_active = 1'b0;
    expect_start_refused_during_clear();
    start_job();
    finish_job("fwd_up_x after a reset during reads", 1'b1);

    // minimum core reset while rays march and sums accumulate
    start_job();
    wait_read_beats(1024);
    repeat (20 + random_below(150)) @(posedge clk);
    #(real'(random_below(1000)) * period_ns / 1000.0);
    wait_reset_lag(CORE);
    note("minimum core reset while rays march");
    pulse_reset(CORE);
    activity_allowed = 1'b0;
    job_active = 1'b0;
    expect_start_refused_during_clear();
    start_job();
    finish_job("fwd_up_x after a reset while marching", 1'b1);

    // minimum core reset with result bursts and acknowledges in flight
    memory.set_ack_delay(150, 300);
    load_case("bp_word_a");
    program_case();
    start_job();
    wait_write_beats(300 + random_below(400));
    wait_reset_lag(CORE);
    note("minimum core reset during result writes");
    pulse_reset(CORE);
    activity_allowed = 1'b0;
    job_active = 1'b0;
    expect_start_refused_during_clear();
    memory.set_ack_delay(4, 40);
    start_job();
    finish_job("bp_word_a after a reset during writes", 1'b1);

    // the next job reuses the same bank words across a reset
    pulse_reset(CORE);
    wait_core_ready();
    run_job("bp_word_b");
  endtask

  // rst_n falls between hclk edges in a data phase: the OKAY cycle of a START, or a STATUS read. The outputs hold
  // until the next hclk edge, which the output monitor checks, and no job runs after the reset.
  task automatic reset_in_data_phase(input bit on_read, input real lag_ns);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    string       label;

    label = $sformatf("rst_n %0.0f ps into %s", 1000.0 * lag_ns,
                      on_read ? string'("a STATUS read") : string'("the OKAY cycle of a START"));
    wait_core_ready();
    next_hclk();
    fork
      ahb_transfer(!on_read, on_read ? REG_STATUS : REG_CTRL, WORD, 32'h1, data, error, waits, aborted);
      begin
        // A read's data phase begins at the edge that samples its address, the OKAY cycle of a START one later.
        repeat (on_read ? 1 : 2) @(posedge hclk);
        #(lag_ns);
        rst_n = 1'b0;
        hold_core_reset();
      end
    join
    if (aborted || (on_read ? error || waits != 0 : waits != (error ? 2 : 1)))
      fail($sformatf("%s: the transfer ended with error %0d after %0d wait states", label, error, waits));
    if (on_read)
      note($sformatf("%s: read %h", label, data));
    else
      note($sformatf("%s: %s", label, error ? string'("ERROR") : string'("OKAY")));
    expect_start_refused_during_clear();
  endtask

  task automatic test_reset_outputs();
    for (int point = 0; point < 5; point++) begin
      reset_in_data_phase(1'b0, 0.2 + 0.35 * real'(point));
      reset_in_data_phase(1'b1, 0.2 + 0.35 * real'(point));
    end
  endtask

  task automatic check_fabric_reset_values();
    reg_expect(REG_MODE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_DET_BASE, 32'h0);
    for (int tile = 0; tile < 4; tile++) begin
      reg_expect(REG_BRICK_BASE + 12'(4 * tile), 32'h0);
      reg_expect(REG_DESC_BASE + 12'(4 * tile), 32'h0);
      reg_expect(REG_DESC_COUNT + 12'(4 * tile), 32'h0);
    end
  endtask

  // Wait for the end of the data phase under way and return its response.
  task automatic finish_data_phase(output logic [31:0] read_data, output bit error);
    while (!ahb_hreadyout)
      next_hclk();
    read_data = ahb_hrdata;
    error = ahb_hresp;
    next_hclk();
  endtask

  // Present a transfer in the first hclk cycle after hresetn ends, and check that it is completed.
  task automatic access_after_release(input int variant);
    logic [31:0] data;
    logic [31:0] value;
    bit          error;

    value = 32'(next_random()) & 32'h07FF_FFFF;
    fabric_drives_hready = 1'b1;
    case (variant)
      // a write sampled in the first cycle, the fabric's hready at 1
      0: begin
        fabric_hready = 1'b1;
        ahb_address(1'b1, REG_DET_BASE, WORD);
        next_hclk();
        fabric_drives_hready = 1'b0;
        ahb_idle();
        ahb_hwdata = value;
        finish_data_phase(data, error);
        if (error)
          fail("first write after hresetn ended with ERROR");
        reg_expect(REG_DET_BASE, value);
      end

      // the same write while another slave still holds the bus for one cycle
      1: begin
        fabric_hready = 1'b0;
        ahb_address(1'b1, REG_BRICK_BASE + 12'h8, WORD);
        next_hclk();
        fabric_hready = 1'b1;
        next_hclk();
        fabric_drives_hready = 1'b0;
        ahb_idle();
        ahb_hwdata = value;
        finish_data_phase(data, error);
        if (error)
          fail("first write after hresetn behind a waited transfer ended with ERROR");
        reg_expect(REG_BRICK_BASE + 12'h8, value);
      end

      // a write in the first cycle and a pipelined read behind it
      2: begin
        fabric_hready = 1'b1;
        ahb_address(1'b1, REG_DESC_BASE + 12'h4, WORD);
        next_hclk();
        fabric_drives_hready = 1'b0;
        ahb_address(1'b0, REG_ID, WORD);
        ahb_hwdata = value;
        // Let the fabric's hready settle before sampling it in this time step.
        #0.01;
        while (!ahb_hready)
          next_hclk();
        if (ahb_hresp)
          fail("first write after hresetn ended with ERROR");
        next_hclk();
        ahb_idle();
        finish_data_phase(data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("read behind the first write after hresetn gave %h", data));
        reg_expect(REG_DESC_BASE + 12'h4, value);
      end

      // a read of ID in the first cycle
      // a SNAPSHOT or a START in the first cycle, which the caller follows up
      4, 5: begin
        fabric_hready = 1'b1;
        ahb_address(1'b1, REG_CTRL, WORD);
        next_hclk();
        fabric_drives_hready = 1'b0;
        ahb_idle();
        ahb_hwdata = variant == 4 ? 32'h2 : 32'h1;
        finish_data_phase(data, error);
        if (error)
          fail($sformatf("%s in the first cycle after hresetn ended with ERROR", transfer_name(variant == 4)));
      end

      default: begin
        fabric_hready = 1'b1;
        ahb_address(1'b0, REG_ID, WORD);
        next_hclk();
        fabric_drives_hready = 1'b0;
        ahb_idle();
        finish_data_phase(data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("first read after hresetn gave %h", data));
      end
    endcase
    note($sformatf("first-cycle access %0d after hresetn completed", variant));
  endtask

  task automatic first_cycle_access(input int variant);
    ahb_idle();
    pulse_reset(FABRIC, 0.0, variant);
  endtask

  task automatic test_reset_ahb();
    logic [31:0] status;
    bit          accepted;

    // reset the fabric side while rays march
    load_case("fwd_up_x");
    if (case_det == 0)
      fail("fwd_up_x has DET_BASE 0");
    program_case();
    start_job();
    wait_read_beats(1024);
    repeat (random_below(300)) @(posedge clk);
    #(real'(random_below(2000)) / 1000.0);
    note("minimum hresetn during a forward job");
    pulse_reset(FABRIC);
    repeat (8) @(posedge hclk);
    read_status(status);
    if (!status[BUSY])
      fail($sformatf("STATUS %h after hresetn in a running job", status));
    check_fabric_reset_values();
    write_start(accepted);
    if (accepted)
      fail("START accepted while the job runs after hresetn");
    finish_job("fwd_up_x across hresetn", 1'b1);

    // reset the fabric side during the result writes, so that done can be lost
    load_case("bp_up_x");
    program_case();
    memory.set_ack_delay(100, 200);
    start_job();
    wait_write_beats(100 + random_below(800));
    note("minimum hresetn during result writes");
    pulse_reset(FABRIC);
    repeat (8) @(posedge hclk);
    check_fabric_reset_values();
    finish_job("bp_up_x across hresetn", 1'b0);
    memory.set_ack_delay(4, 4);

    // first transfer after hresetn
    for (int variant = 0; variant < 4; variant++)
      first_cycle_access(variant);

    // a normal job afterwards
    run_job("fwd_down_y");
  endtask

  // One reset of the given kind in one cycle of a START or SNAPSHOT transfer, then exactly one job. With
  // past_handshake the reset comes after STATUS could already show the transfer complete, so its outcome is fixed.
  // With edge_lead, the reset instead falls edge_lead ns before the end of clk cycle offset after the hclk edge
  // that takes the transfer, counted from 1.
  task automatic cross_point(input int kind, input bit on_snapshot, input int offset, input bit past_handshake = 1'b0,
                             input real skew_ns = 0.0, input real edge_lead = 0.0);
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] samples [4];
    logic [31:0] cycles [4];
    bit          error;
    int          waits;
    bit          aborted;
    bit          job_running;
    real         delay;
    logic [11:0] address;
    logic [2:0]  size;
    string       label;

    label = $sformatf("%s in a %s", reset_name(kind), transfer_name(on_snapshot));
    point_detail = $sformatf("cycle %0d of the transfer", offset);
    if (edge_lead > 0.0)
      point_detail = $sformatf("%0.0f ps before the end of clk cycle %0d after the transfer", 1000.0 * edge_lead, offset);

    // A spoiled crossing write is of byte size, which ends with ERROR, or goes to MODE, which has no wait state.
    address = cross_write == "mode" ? REG_MODE : REG_CTRL;
    size = cross_write == "byte" ? 3'd0 : WORD;

    // random start state
    repeat (random_below(16)) @(posedge hclk);
    load_case(case_name);
    program_case();
    activity_allowed = 1'b1;
    job_active = 1'b1;
    if (on_snapshot) begin
      bit accepted;
      write_start(accepted);
      if (!accepted)
        fail("START refused before a snapshot");
      repeat (50 + random_below(300)) @(posedge clk);
    end

    // the transfer and the reset
    next_hclk();
    if (kind == CORE)
      delay = (real'(offset) + real'(random_below(1000)) / 1000.0) * period_ns;
    else
      delay = (real'(offset) + real'(random_below(1000)) / 1000.0) * HCLK_PERIOD;
    fork
      ahb_transfer(1'b1, address, size, on_snapshot ? 32'h2 : 32'h1, unused, error, waits, aborted);
      begin
        // the transfer is taken at its third hclk edge
        if (edge_lead > 0.0) begin
          repeat (3) @(posedge hclk);
          repeat (offset) @(posedge clk);
          #(period_ns - edge_lead);
        end else begin
          #(delay);
        end
        pulse_reset(kind, skew_ns);
      end
    join
    repeat (reset_settle) @(posedge hclk);
    if (!aborted && (on_snapshot ? error || waits > 1 : waits < 1 || waits > 2))
      fail($sformatf("%s: the write ended with error %0d after %0d wait states", label, error, waits));

    // learn whether a job runs
    read_status(status);
    if (status[START_PENDING])
      fail($sformatf("%s: START still pending, STATUS %h", label, status));
    job_running = status[BUSY];
    if (kind != FABRIC && job_running)
      fail($sformatf("%s: a job runs after the core reset, STATUS %h", label, status));
    if (kind == FABRIC && on_snapshot && !job_running)
      fail($sformatf("%s: hresetn stopped the job, STATUS %h", label, status));
    if (kind == FABRIC && past_handshake && !job_running)
      fail($sformatf("%s: hresetn after the START was taken stopped the job, STATUS %h", label, status));
    if (kind != CORE && status[SNAPSHOT_DONE])
      fail($sformatf("%s: STATUS.snapshot_done is 1 with no SNAPSHOT since hresetn, STATUS %h", label, status));
    if (kind == CORE && on_snapshot && past_handshake && !status[SNAPSHOT_DONE])
      fail($sformatf("%s: a completed snapshot lost its STATUS.snapshot_done in a core reset, STATUS %h", label,
                     status));
    stray_write("snapshot");

    if (job_running) begin
      finish_job({label, ", job kept"}, 1'b1);
    end else begin
      activity_allowed = 1'b0;
      job_active = 1'b0;
      wait_core_ready();
      begin
        logic [31:0] later;
        read_status(later);
        if (on_snapshot && later[SNAPSHOT_DONE] !== status[SNAPSHOT_DONE])
          fail($sformatf("%s: STATUS.snapshot_done went from %0d to %0d after the reset", label,
                         status[SNAPSHOT_DONE], later[SNAPSHOT_DONE]));
      end
      repeat (100) @(posedge clk);
      program_case();
      start_job();
      finish_job({label, ", job started again"}, 1'b1);
    end

    // no second job, and snapshots still work
    stray_write("start");
    repeat (100) @(posedge clk);
    read_status(status);
    if (status[BUSY] || status[START_PENDING])
      fail($sformatf("%s: a second job after one START, STATUS %h", label, status));
    snapshot(samples, cycles);
    point_detail = "";
  endtask

  task automatic test_reset_cross();
    load_case("bp_word_a");
    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int offset = 0; offset < 10; offset++)
        cross_point(FABRIC, transfer == 1, offset);
      for (int offset = 0; offset < 10; offset++)
        cross_point(BOTH, transfer == 1, offset);
      for (int offset = 0; offset < 20; offset++)
        cross_point(CORE, transfer == 1, offset);
    end
  endtask

  // hresetn just before a clk edge in each clk cycle of a START's way into the core. The synchronized START meets
  // job control in cycle 2, and the job starts at the edge that ends it.
  task automatic test_reset_start_edge();
    real leads [2] = '{0.1, 0.5};
    load_case("bp_word_a");
    for (int offset = 1; offset <= 6; offset++)
      foreach (leads[index])
        cross_point(FABRIC, 1'b0, offset, 1'b0, 0.0, leads[index]);
  endtask

  // Measure how long a START or SNAPSHOT takes from its address phase until STATUS shows it complete.
  task automatic measure_handshake(input bit on_snapshot, output real length_ns);
    logic [31:0] status;
    bit          accepted;
    real         begun;

    load_case(case_name);
    program_case();
    activity_allowed = 1'b1;
    job_active = 1'b1;
    next_hclk();
    begun = $realtime;
    if (on_snapshot) begin
      reg_write(REG_CTRL, 32'h2);
    end else begin
      write_start(accepted);
      if (!accepted)
        fail("START refused while measuring its handshake");
    end
    do
      read_status(status);
    while (on_snapshot ? !status[SNAPSHOT_DONE] : status[START_PENDING] || !status[BUSY]);
    length_ns = $realtime - begun;
    if (!on_snapshot)
      finish_job("handshake measurement", 1'b1);
    activity_allowed = 1'b0;
    job_active = 1'b0;
    note($sformatf("a %s is complete at STATUS %0.1f ns after its address phase", transfer_name(on_snapshot),
                   length_ns));
  endtask

  // Sweep each reset over every cycle of the START and SNAPSHOT crossings, from the address phase until three
  // hclk cycles after STATUS shows the transfer complete.
  task automatic test_reset_handshake();
    real length_ns;
    int  points;
    int  kinds [3] = '{CORE, FABRIC, BOTH};
    real step;

    load_case("bp_word_a");
    for (int transfer = 0; transfer < 2; transfer++) begin
      measure_handshake(transfer == 1, length_ns);
      foreach (kinds[index]) begin
        step = kinds[index] == CORE ? period_ns : HCLK_PERIOD;
        points = int'((length_ns + 3.0 * HCLK_PERIOD) / step) + 1;
        note($sformatf("%s sweep of %0d points", reset_name(kinds[index]), points));
        for (int offset = 0; offset < points; offset++)
          cross_point(kinds[index], transfer == 1, offset, real'(offset) * step > length_ns,
                      real'(random_below(801) - 400) / 100.0);
      end
    end
    note($sformatf("%0d core reset releases checked at the memory ports", releases_checked));
  endtask

  // Done event, busy and clearing levels

  localparam real EVENT_MARGIN = 16.0;

  // Build the job of a done sweep: a forward job of short rays, whose done waits for the sum clear, or a
  // backprojection job, whose done waits for the last acknowledge.
  task automatic load_done_job(input bit backprojection);
    if (backprojection)
      load_case("bp_word_a");
    else
      load_short_rays(4);
    program_case();
  endtask

  // Run a job without a reset and measure how long after its last data beat STATUS shows it done.
  task automatic measure_done(input bit backprojection, output real latency_ns);
    logic [31:0] status;

    load_done_job(backprojection);
    start_job();
    wait_write_beats(backprojection ? 1024 : 512);
    do
      read_status(status);
    while (status[BUSY]);
    latency_ns = $realtime - last_data_time;
    finish_job("done measurement", 1'b1);
    note($sformatf("%s job: STATUS shows done %0.1f ns after the last data beat",
                   mode_name(backprojection), latency_ns));
  endtask

  // One reset at offset clk cycles from the point where the measurement saw STATUS show the job done, then the
  // done event that the specification allows.
  task automatic done_point(input int kind, input bit backprojection, input int offset, input real latency_ns);
    logic [31:0] status;
    logic [31:0] irq_status;
    real         done_time;
    real         target;
    bit          complete;
    bit          accepted;
    bit          must_set;
    bit          must_clear;
    string       label;

    label = $sformatf("%s around the %s done", reset_name(kind), mode_name(backprojection));
    point_detail = $sformatf("cycle %0d from the done", offset + reset_lag(kind));
    load_done_job(backprojection);
    start_job();
    wait_write_beats(backprojection ? 1024 : 512);
    done_time = last_data_time + latency_ns;
    target = done_time + (real'(offset + reset_lag(kind)) + real'(random_below(1000)) / 1000.0) * period_ns;
    if (target > $realtime)
      #(target - $realtime);
    complete = memory.acks_outstanding() == 0 && memory.missing_beats() == 0;
    pulse_reset(kind, 0.0, kind == CORE ? -1 : random_below(4));

    // START in the first cycle after a core reset
    if (kind != FABRIC) begin
      write_start(accepted);
      if (accepted)
        fail($sformatf("%s: START accepted in the first cycle after the core reset", label));
    end
    stray_write("start");

    // the job's end and its results
    repeat (reset_settle) @(posedge hclk);
    #(DRIVE_DELAY);
    read_status(status);
    if (status[START_PENDING])
      fail($sformatf("%s: STATUS %h after the reset", label, status));
    if (kind != FABRIC && status[BUSY])
      fail($sformatf("%s: a job runs after the core reset, STATUS %h", label, status));
    if (kind == FABRIC) begin
      finish_job(label, 1'b0);
    end else begin
      if (complete)
        check_results(label);
      activity_allowed = 1'b0;
      job_active = 1'b0;
    end

    // The done event crosses shortly before done_time. A core reset cancels it with the job, and hresetn clears
    // it when it came before and loses it while the hclk side is in reset.
    reg_read(REG_IRQ_STATUS, irq_status);
    must_set = 1'b0;
    must_clear = 1'b1;
    if (kind == CORE) begin
      must_set = core_assert_time > done_time + EVENT_MARGIN / 2.0;
      must_clear = !complete || core_assert_time < done_time - EVENT_MARGIN;
    end else if (kind == FABRIC) begin
      must_set = fabric_release_time < done_time - EVENT_MARGIN;
      must_clear = fabric_assert_time > done_time + EVENT_MARGIN / 2.0;
    end
    if (must_set && irq_status != 32'h1)
      fail($sformatf("%s: IRQ_STATUS %h, the done event was lost", label, irq_status));
    if (must_clear && irq_status != 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h, expected no done event", label, irq_status));
    note($sformatf("%s, %s: asserted %0.1f ns from the done, IRQ_STATUS.done %0d, results %s", label, point_detail,
                   (kind == FABRIC ? fabric_assert_time : core_assert_time) - done_time, irq_status[0],
                   complete || kind == FABRIC ? string'("complete") : string'("cut")));

    if (kind != FABRIC)
      wait_core_ready();
    reg_write(REG_IRQ_STATUS, 32'h1);
    point_detail = "";
  endtask

  // Step through a sweep in single cycles within 8 cycles of the centre and in steps of coarse elsewhere.
  function automatic int next_offset(input int offset, input int centre, input int coarse);
    return (offset >= centre - 8 && offset < centre + 8) ? offset + 1 : offset + coarse;
  endfunction

  // Sweep each reset over the cycles in which a job's done event, its busy level and the end of the sum clear
  // cross to hclk. The window reaches back until hresetn ends before the done event.
  task automatic test_reset_done();
    real latency_ns;
    int  first;
    int  last;
    int  fabric_cycles;

    memory.set_ack_delay(60, 60);
    fabric_cycles = int'(16.0 * HCLK_PERIOD / period_ns) / 2;
    for (int backprojection = 0; backprojection < 2; backprojection++) begin
      measure_done(backprojection == 1, latency_ns);
      first = -int'(EVENT_MARGIN / period_ns) - 4;
      last = int'(EVENT_MARGIN / period_ns / 2.0) + 4;
      for (int offset = first; offset <= last; offset = next_offset(offset, 0, 3))
        done_point(CORE, backprojection == 1, offset, latency_ns);
      for (int offset = first - fabric_cycles; offset <= last; offset = next_offset(offset, -fabric_cycles, 4))
        done_point(FABRIC, backprojection == 1, offset, latency_ns);
      for (int offset = first; offset <= last; offset += 3)
        done_point(BOTH, backprojection == 1, offset, latency_ns);
    end
    load_case("fwd_down_y");
    program_case();
    start_job();
    finish_job("fwd_down_y after the done sweep", 1'b1);
  endtask

  // Resets at random points

  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b1;

  // Read registers and rewrite the job's settings until told to stop, as a second bus master would. A transfer
  // cut by hresetn is dropped.
  task automatic background_traffic();
    logic [31:0] data;
    logic [11:0] address;
    bit          write;
    bit          error;
    int          waits;
    bit          aborted;
    int          pick;

    traffic_done = 1'b0;
    while (!traffic_stop && hresetn) begin
      pick = random_below(4);
      write = pick == 3;
      address = pick == 0 ? REG_STATUS : pick == 1 ? REG_ID : REG_MODE;
      data = '0;
      if (write) begin
        pick = random_below(case_offsets.size());
        address = case_offsets[pick][11:0];
        data = case_values[pick];
      end
      ahb_transfer(write, address, WORD, data, data, error, waits, aborted);
      if (aborted)
        break;
      if (error || waits != 0)
        fail($sformatf("background transfer to %h, write %0d: error %0d, %0d wait states", address, write, error,
                       waits));
      if (!write && address == REG_ID && data !== ID_VALUE)
        fail($sformatf("background read of ID gave %h", data));
      repeat (random_below(3)) next_hclk();
    end
    traffic_done = 1'b1;
  endtask

  // Check the settings after a core reset, which keeps them, or after hresetn, which clears them. The first
  // access after hresetn may have written DET_BASE, BRICK_BASE[2] or DESC_BASE[1].
  task automatic check_settings(input int kind, input string label);
    logic [31:0] data;
    logic [31:0] expected;
    foreach (case_offsets[index]) begin
      if (kind != CORE && case_offsets[index][11:0] inside {REG_DET_BASE, REG_BRICK_BASE + 12'h8, REG_DESC_BASE + 12'h4})
        continue;
      reg_read(case_offsets[index][11:0], data);
      expected = kind == CORE ? case_values[index] : 32'h0;
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", label, case_offsets[index], data, expected));
    end
    reg_expect(REG_IRQ_ENABLE, kind == CORE ? 32'h1 : 32'h0);
  endtask

  // One reset of the given kind at a point drawn from the first span cycles of a job, with the bus busy, then the
  // outcome that the specification gives and the same job once more.
  localparam int ANYWHERE = 0;
  localparam int DURING_READS = 1;
  localparam int DURING_WRITES = 2;
  localparam int AFTER_DONE = 3;

  function automatic string phase_name(input int phase);
    if (phase == DURING_READS)
      return "during reads";
    if (phase == DURING_WRITES)
      return "during writes";
    if (phase == AFTER_DONE)
      return "after the done";
    return "at a drawn point";
  endfunction

  task automatic reset_point(input int kind, input string name, input int span, input int phase);
    logic [31:0] status;
    logic [31:0] irq_status;
    bit          complete;
    bit          done_before;
    bit          must_set;
    bit          must_clear;
    real         skew;
    int          transfers;
    string       label;

    label = $sformatf("%s in a job", reset_name(kind));
    point_detail = {name, " ", phase_name(phase)};
    load_case(name);
    program_case();
    memory.set_read_latency(8 + random_below(16), 24 + random_below(80));
    memory.set_ack_delay(4, 4 + random_below(200));
    start_job();

    // random start state, with the bus busy
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none
    // A brick burst goes on for at least 40 beats after the reset, so the far side sends a response beat in the
    // first cycle after hresetn ends.
    if (phase == DURING_READS)
      wait_read_beats(random_below(case_mode[0] ? 1 : 4) * 256 + 16 + random_below(200));
    else if (phase == DURING_WRITES)
      wait_write_beats(random_below(case_mode[0] ? 4 : 2) * 256 + 16 + random_below(200));
    else if (phase == AFTER_DONE) begin
      wait_irq();
      repeat (random_below(200)) @(posedge clk);
    end
    else
      repeat (random_below(span)) @(posedge clk);
    #(real'(random_below(1000)) * period_ns / 1000.0);
    skew = kind == BOTH ? real'(random_below(1601) - 800) / 100.0 : 0.0;
    complete = memory.acks_outstanding() == 0 && memory.missing_beats() == 0;
    done_before = ahb_irq;
    note($sformatf("%s, %s, after %0d read and %0d written beats, skew %0.2f ns", label, point_detail,
                   memory.read_beats, memory.write_beats, skew));
    transfers = first_cycle_transfers;
    wait_reset_lag(kind);
    traffic_stop = 1'b1;
    pulse_reset(kind, skew, kind == CORE ? -1 : random_below(4));
    wait (traffic_done);
    if (kind != FABRIC)
      note($sformatf("%s: rst_n held for %0.1f ns", label, core_release_time - core_assert_time));
    if (kind != CORE)
      note($sformatf("%s: hresetn held for %0.1f ns", label, fabric_release_time - fabric_assert_time));
    if (phase == DURING_READS && kind == FABRIC && first_cycle_transfers == transfers)
      fail($sformatf("%s: no memory transfer in the first clk cycle after hresetn", label));

    if (kind == FABRIC) begin
      // the job runs on, and its done event counts only if it comes after the release
      finish_job(label, 1'b0);
      stray_write("irq_clear");
      reg_read(REG_IRQ_STATUS, irq_status);
      must_set = last_ack_time > fabric_release_time + EVENT_MARGIN;
      must_clear = done_before;
      if ((must_set && irq_status != 32'h1) || (must_clear && irq_status != 32'h0))
        fail($sformatf("%s: IRQ_STATUS %h with the last acknowledge at %0.1f ns and hresetn from %0.1f to %0.1f ns",
                       label, irq_status, last_ack_time, fabric_assert_time, fabric_release_time));
      check_settings(kind, label);
      program_case();
    end else begin
      // the core starts afresh: START refused until the sum clear ends
      activity_allowed = 1'b0;
      job_active = 1'b0;
      expect_start_refused_during_clear();
      check_settings(kind, label);
      stray_write("irq_clear");
      reg_read(REG_IRQ_STATUS, irq_status);
      if (kind == BOTH && irq_status != 32'h0)
        fail($sformatf("%s: IRQ_STATUS %h after both resets", label, irq_status));
      if (kind == CORE && !complete && irq_status != 32'h0)
        fail($sformatf("%s: IRQ_STATUS %h for a job cut by the core reset", label, irq_status));
      if (kind == CORE && done_before && irq_status != 32'h1)
        fail($sformatf("%s: IRQ_STATUS %h, a core reset cleared the done of a finished job", label, irq_status));
      if (kind == BOTH)
        program_case();
      else
        reg_write(REG_IRQ_STATUS, 32'h1);
    end

    // the same job again
    start_job();
    finish_job({label, ", run again"}, 1'b1);
    point_detail = "";
  endtask

  // A SNAPSHOT, then a START, in the first cycle after hresetn with the core idle. The START runs a job from the
  // reset values of the settings: a forward job with no rays, bricks from beat 0 and the sums to beat 0.
  task automatic start_after_release();
    logic [31:0] status;
    int          polls = 0;

    ahb_idle();
    pulse_reset(FABRIC, 0.0, 4);
    do begin
      read_status(status);
      polls++;
      if (polls > 100)
        fail($sformatf("SNAPSHOT in the first cycle after hresetn never completed, STATUS %h", status));
    end while (!status[SNAPSHOT_DONE]);

    begin_zero_case("reset values", '0);
    for (int tile = 0; tile < 4; tile++) begin
      case_brick[tile] = '0;
      case_desc[tile] = '0;
      case_count[tile] = '0;
    end
    build_case_writes();
    activity_allowed = 1'b1;
    job_active = 1'b1;
    pulse_reset(FABRIC, 0.0, 5);
    read_status(status);
    if (!status[BUSY] && !status[START_PENDING])
      fail($sformatf("START in the first cycle after hresetn started no job, STATUS %h", status));
    finish_job("START in the first cycle after hresetn", 1'b0);
  endtask

  // A SNAPSHOT written while rst_n is 0 ends with OKAY and takes no snapshot, also when rst_n rises in its data
  // phase. One with its address phase in the first hclk cycle after rst_n rises is taken.
  task automatic snapshot_in_core_reset();
    logic [31:0] status;
    rst_n = 1'b0;
    next_hclk();
    reg_write(REG_CTRL, 32'h2);
    hold_core_reset();
    wait_core_ready();
    repeat (100) @(posedge clk);
    read_status(status);
    if (status[SNAPSHOT_DONE])
      fail($sformatf("a SNAPSHOT written while rst_n was 0 completed, STATUS %h", status));
    note("a SNAPSHOT written during the core reset took no snapshot");

    // release rst_n just after the edge that samples the address phase
    // The core's synchronized reset rises before the next hclk edge, so the bus half of the crossings leaves reset
    // on the edge that ends the data phase, too late to take the SNAPSHOT.
    rst_n = 1'b0;
    repeat (2 * core_reset_cycles) @(posedge clk);
    next_hclk();
    fork
      begin
        next_hclk();
        reg_write(REG_CTRL, 32'h2);
      end
      begin
        #(2.0 * HCLK_PERIOD + real'(rst_n_lag) * period_ns);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join
    wait_core_ready();
    repeat (100) @(posedge clk);
    read_status(status);
    if (status[SNAPSHOT_DONE])
      fail($sformatf("a SNAPSHOT sampled in the last hclk cycle of rst_n completed, STATUS %h", status));
    note("a SNAPSHOT sampled in the last hclk cycle of rst_n took no snapshot");

    for (int phase = 0; phase < 16; phase++)
      snapshot_after_core_release((real'(phase) + 0.5) * HCLK_PERIOD / 16.0);
    point_detail = "";
    wait_core_ready();
  endtask

  // A SNAPSHOT with its address phase in the first hclk cycle after rst_n rises, release_ns after an hclk edge,
  // is taken, and STATUS.snapshot_done rises by hclk cycle 13, 12 cycles after the address phase.
  task automatic snapshot_after_core_release(input real release_ns);
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          aborted;
    longint      clk_start;
    longint      hclk_start;
    longint      first_edge;
    int          cycle;
    int          done_cycle = 0;
    string       label = "a SNAPSHOT in the first hclk cycle after rst_n";

    point_detail = $sformatf("rst_n released %0.0f ps after an hclk edge", 1000.0 * release_ns);

    // hold rst_n for 16 clk and 4 hclk cycles, up to an hclk edge
    next_hclk();
    rst_n = 1'b0;
    clk_start = clk_edges;
    hclk_start = hclk_edges;
    do
      @(posedge hclk);
    while (clk_edges - clk_start < core_reset_cycles || hclk_edges - hclk_start < 4);

    // release between hclk edges and write in the cycle that the next edge begins
    // An rst_n_lag of 5 clk cycles or more holds the reset past the edge that samples the address phase, so the
    // SNAPSHOT is sampled in reset and must not be taken.
    fork
      begin
        #(release_ns + (rst_n_lag > 0 ? real'(rst_n_lag) * period_ns : 0.0));
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        #(release_ns);
        next_hclk();
        first_edge = hclk_edges;
        ahb_transfer(1'b1, REG_CTRL, WORD, 32'h2, unused, error, waits, aborted);
      end
    join
    if (aborted || error || waits != 1)
      fail($sformatf("%s: the write ended with error %0d after %0d wait states", label, error, waits));

    // poll STATUS until snapshot_done shows, up to hclk cycle 30
    // A read returns the state of its data phase, the cycle before the one in which it returns.
    cycle = int'(hclk_edges - first_edge) + 1;
    while (cycle < 31 && done_cycle == 0) begin
      read_status(status);
      cycle = int'(hclk_edges - first_edge) + 1;
      if (status[SNAPSHOT_DONE])
        done_cycle = cycle - 1;
    end
    if (done_cycle == 0)
      fail($sformatf("%s: STATUS.snapshot_done is 0 in hclk cycle 13 and still in cycle %0d, STATUS %h", label,
                     cycle - 1, status));
    if (done_cycle > 13)
      fail($sformatf("%s: STATUS.snapshot_done is 0 in hclk cycle 13 and 1 in cycle %0d", label, done_cycle));
    note($sformatf("rst_n released %0.0f ps after an hclk edge: STATUS shows the SNAPSHOT done in hclk cycle %0d",
                   1000.0 * release_ns, done_cycle));
  endtask

  task automatic test_reset_points();
    string names [4] = '{"fwd_up_x", "bp_up_x", "fwd_down_y", "bp_down_z"};
    int    kinds [3] = '{CORE, FABRIC, BOTH};
    reset_point(FABRIC, "bp_down_z", 0, AFTER_DONE);
    reset_point(CORE, "fwd_up_x", 0, AFTER_DONE);
    for (int round = 0; round < 3; round++)
      foreach (kinds[index])
        reset_point(kinds[index], names[random_below(4)], 3200, ANYWHERE);
    reset_point(FABRIC, "fwd_up_x", 0, DURING_READS);
    reset_point(FABRIC, "bp_up_x", 0, DURING_WRITES);
    reset_point(CORE, "fwd_down_y", 0, DURING_READS);
    reset_point(BOTH, "bp_down_z", 0, DURING_WRITES);
    start_after_release();
    snapshot_in_core_reset();
    note($sformatf("%0d core reset releases checked at the memory ports, %0d hresetn releases with a memory transfer in the first cycle",
                   releases_checked, first_cycle_transfers));
  endtask

  // Sizes other than 32 bits end with ERROR and change nothing.
  task automatic check_size_errors();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    logic [2:0]  sizes [5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5};

    reg_write(REG_DET_BASE, 32'h0000_0155);
    foreach (sizes[index]) begin
      ahb_transfer(1'b1, REG_DET_BASE, sizes[index], 32'h0000_0AAA, data, error, waits, aborted);
      if (!error || waits != 1)
        fail($sformatf("write of size %0d: error %0d, %0d wait states", sizes[index], error, waits));
      ahb_transfer(1'b0, REG_ID, sizes[index], 32'h0, data, error, waits, aborted);
      if (!error || waits != 1)
        fail($sformatf("read of size %0d: error %0d, %0d wait states", sizes[index], error, waits));
    end
    reg_expect(REG_DET_BASE, 32'h0000_0155);

    // a START of the wrong size starts nothing
    ahb_transfer(1'b1, REG_CTRL, 3'd0, 32'h1, data, error, waits, aborted);
    if (!error)
      fail("byte write of START accepted");
    repeat (300) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  task automatic check_register_fields();
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h054, 12'h060, 12'h07C, 12'h0C0, 12'h400, 12'hFFC};
    logic [31:0] data;

    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MODE, 32'hFFFF_FFFF);
    reg_expect(REG_MODE, 32'h0000_000F);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_DET_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_DET_BASE, 32'h07FF_FFFF);
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(REG_BRICK_BASE + 12'(4 * tile), 32'hFFFF_FFFF);
      reg_expect(REG_BRICK_BASE + 12'(4 * tile), 32'h07FF_FFFF);
      reg_write(REG_DESC_BASE + 12'(4 * tile), 32'hFFFF_FFFF);
      reg_expect(REG_DESC_BASE + 12'(4 * tile), 32'h07FF_FFFF);
      reg_write(REG_DESC_COUNT + 12'(4 * tile), 32'hFFFF_FFFF);
      reg_expect(REG_DESC_COUNT + 12'(4 * tile), 32'h0000_FFFF);
    end
    for (int index = 0; index < 16; index++) begin
      reg_read(REG_COUNTERS + 12'(4 * index), data);
      reg_write(REG_COUNTERS + 12'(4 * index), ~data);
      reg_expect(REG_COUNTERS + 12'(4 * index), data);
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0);
    end
    reg_expect(REG_DET_BASE, 32'h07FF_FFFF);

    // a read right behind a write of the same register
    write_then_read(REG_DET_BASE, 32'h0000_2468, REG_DET_BASE, data);
    if (data !== 32'h0000_2468)
      fail($sformatf("pipelined read behind a write gave %h", data));
  endtask

  task automatic check_irq(input logic expected, input string when);
    repeat (3) @(posedge hclk);
    // Step off the edge, so that the next transfer is not driven on it.
    #(DRIVE_DELAY);
    if (ahb_irq !== expected)
      fail($sformatf("ahb_irq is %0b %s", ahb_irq, when));
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] first_samples [4];
    logic [31:0] first_cycles [4];
    logic [31:0] samples [4];
    logic [31:0] cycles [4];
    bit          accepted;
    real         first_time;
    longint      elapsed;

    check_register_fields();
    check_size_errors();

    // START while busy and settings changed during the job
    load_case("fwd_up_x");
    program_case();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_job();
    write_start(accepted);
    if (accepted)
      fail("second START accepted right behind the first");
    wait_read_beats(400);
    read_status(status);
    if (!status[BUSY])
      fail($sformatf("STATUS %h during a job", status));
    write_start(accepted);
    if (accepted)
      fail("START accepted while busy");
    reg_write(REG_MODE, 32'h0000_0009);
    reg_write(REG_DET_BASE, 32'h0000_3000);
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(REG_BRICK_BASE + 12'(4 * tile), 32'h0000_3800);
      reg_write(REG_DESC_COUNT + 12'(4 * tile), 32'h0000_0001);
    end
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h2);
    finish_job("fwd_up_x with START while busy", 1'b1);
    check_irq(1'b0, "with IRQ_ENABLE 0");

    // interrupt enable and clear
    load_case("fwd_up_x");
    program_case();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_job();
    finish_job("fwd_up_x with the interrupt disabled", 1'b0);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b0, "with IRQ_ENABLE 0 and done set");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "with IRQ_ENABLE 1 and done set");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b1, "after writing 0 to IRQ_STATUS");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after clearing IRQ_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // two idle snapshots count cycles and no samples
    snapshot(first_samples, first_cycles);
    first_time = snapshot_time;
    repeat (1000 + random_below(100)) @(posedge clk);
    snapshot(samples, cycles);
    elapsed = longint'((snapshot_time - first_time) / period_ns);
    for (int tile = 0; tile < 4; tile++) begin
      if (samples[tile] != first_samples[tile])
        fail($sformatf("tile %0d issued %0d samples while idle", tile, samples[tile] - first_samples[tile]));
      if (longint'(cycles_between(cycles[tile], first_cycles[tile])) < elapsed - 8 ||
          longint'(cycles_between(cycles[tile], first_cycles[tile])) > elapsed + 8)
        fail($sformatf("tile %0d counted %0d cycles in about %0d", tile, cycles[tile] - first_cycles[tile],
                       elapsed));
    end
  endtask

  // Take snapshot windows of at least 2000 cycles while every tile marches, and print the lowest rate.
  task automatic measure_workload(input string name, input string figure, input int windows);
    logic [31:0] idle_samples [4];
    logic [31:0] idle_cycles [4];
    logic [31:0] samples [4];
    logic [31:0] cycles [4];
    logic [31:0] last_samples [4];
    logic [31:0] last_cycles [4];
    logic [31:0] sample_count;
    logic [31:0] cycle_count;
    int          rate;
    int          lowest = 1 << 30;
    int          window_lowest;

    load_case(name);
    program_case();
    snapshot(idle_samples, idle_cycles);
    start_job();

    wait_marching(name, idle_samples, samples, cycles);
    note($sformatf("%s: every tile issues samples", name));

    // windows of different lengths and phases
    last_samples = samples;
    last_cycles = cycles;
    for (int window = 0; window < windows; window++) begin
      repeat (2000 + 3 * window + random_below(5)) @(posedge clk);
      #(real'(window) * 0.29 + real'(random_below(1000)) / 1000.0);
      snapshot(samples, cycles);
      window_lowest = 1 << 30;
      for (int tile = 0; tile < 4; tile++) begin
        sample_count = samples[tile] - last_samples[tile];
        cycle_count = cycles[tile] - last_cycles[tile];
        if (cycle_count < 2000)
          fail($sformatf("%s: window %0d holds %0d cycles", name, window, cycle_count));
        if (cycle_count[0])
          fail($sformatf("%s: window %0d holds an odd count of %0d cycles", name, window, cycle_count));
        if (cycle_count != cycles[0] - last_cycles[0])
          fail($sformatf("%s: tiles disagree on the cycles of window %0d", name, window));
        rate = int'((64'(sample_count) * 1000) / 64'(cycle_count));
        if (rate < window_lowest)
          window_lowest = rate;
      end
      note($sformatf("%s: window %0d of %0d cycles, lowest tile %0d samples per kcycle", name, window,
                     cycles[0] - last_cycles[0], window_lowest));
      if (window_lowest < lowest)
        lowest = window_lowest;
      last_samples = samples;
      last_cycles = cycles;
    end

    // the last window must still have had rays queued
    repeat (200) @(posedge clk);
    snapshot(samples, cycles);
    for (int tile = 0; tile < 4; tile++)
      if (samples[tile] == last_samples[tile])
        fail($sformatf("%s: tile %0d ran out of rays during the windows", name, tile));

    $display("FIGURE %s %0d", figure, lowest);
    finish_job(name, 1'b1);
  endtask

  task automatic test_workload();
    measure_workload("fwd_workload", "forward_samples_per_kcycle", 2);
    measure_workload("bp_workload", "backprojection_samples_per_kcycle", 4);
  endtask

  // Build a forward job of single-sample rays through zero bricks, so that every sample ends a segment and every
  // detector sum is 0. All pixels lie in sum bank 0, which takes one update every two cycles, so results from every
  // tile wait at the accumulator at once.
  // Clear the memory image and expect a forward job that writes zero sums to det.
  task automatic begin_zero_case(input string name, input logic [26:0] det);
    for (int index = 0; index < memory.BEATS; index++) begin
      memory.contents[index] = '0;
      memory.expect_flag[index] = 1'b0;
    end
    case_name = name;
    case_mode = '0;
    case_det = det;
    for (int index = 0; index < 512; index++) begin
      memory.expected[int'(det) + index] = '0;
      memory.expect_flag[int'(det) + index] = 1'b1;
    end
    memory.expected_beats = 512;
    memory.clear_record();
  endtask

  // Turn the case settings into register writes, and give the memory model each tile's regions.
  task automatic build_case_writes();
    case_offsets.delete();
    case_values.delete();
    case_offsets.push_back(32'(REG_MODE));
    case_values.push_back(case_mode);
    case_offsets.push_back(32'(REG_DET_BASE));
    case_values.push_back(32'(case_det));
    for (int tile = 0; tile < 4; tile++) begin
      case_offsets.push_back(32'(REG_BRICK_BASE) + 32'(4 * tile));
      case_values.push_back(32'(case_brick[tile]));
      case_offsets.push_back(32'(REG_DESC_BASE) + 32'(4 * tile));
      case_values.push_back(32'(case_desc[tile]));
      case_offsets.push_back(32'(REG_DESC_COUNT) + 32'(4 * tile));
      case_values.push_back(32'(case_count[tile]));
      memory.set_region(tile, case_brick[tile], case_desc[tile], int'(case_count[tile]));
    end
  endtask

  // Build a forward job of single-sample rays through zero bricks, so that every sample ends a segment and every
  // detector sum is 0. All pixels lie in sum bank 0, which takes one update every two cycles, so results from every
  // tile wait at the accumulator at once.
  task automatic load_short_rays(input int rays);
    logic [255:0] beat;

    begin_zero_case("short rays", 27'h3800);
    for (int tile = 0; tile < 4; tile++) begin
      case_brick[tile] = 27'(256 * tile);
      case_desc[tile] = 27'h0400 + 27'(rays * tile);
      case_count[tile] = 16'(rays);
    end

    // descriptors inside the brick, one sample each
    for (int tile = 0; tile < 4; tile++)
      for (int ray = 0; ray < rays; ray++) begin
        beat = '0;
        for (int axis = 0; axis < 3; axis++)
          beat[32 * axis +: 32] = {12'd0, 4'(random_below(15)), 16'(next_random())};
        for (int axis = 3; axis < 6; axis++)
          beat[32 * axis +: 32] = 32'(next_random());
        beat[32 * 6 +: 32] = {4'd0, 12'd1, 4'd0, 12'(next_random()) & 12'hFF3};
        beat[32 * 7 +: 32] = 32'(next_random());
        memory.contents[int'(case_desc[tile]) + ray] = beat;
      end
    build_case_writes();
    note($sformatf("%0d single-sample rays per tile built", rays));
  endtask

  // Rays offered before the fill ends

  // Set by a bench that drives SE's ray_in port in place of the dispatcher.
  bit ray_driver_present = 1'b0;
  bit early_rays_armed = 1'b0;
  int early_ray_count = 0;

  // SE's descriptors are left out of the list that the dispatcher reads, and the driver offers them on SE's ray_in
  // port from cfg_start on, so the rays that the last ready of the job before permits reach SE during its fill. SE
  // holds another case's brick until then, and the results must still be those of the whole case.
  task automatic test_early_ray();
    if (!ray_driver_present)
      fail("early_ray needs the ray driver in tests/early_ray");
    run_job("fwd_down_y");
    load_case("fwd_up_x");
    program_case();
    early_ray_count = int'(case_count[3]);
    reg_write(REG_DESC_COUNT + 12'hC, 32'h0);
    memory.set_region(3, case_brick[3], case_desc[3], 0);
    early_rays_armed = 1'b1;
    start_job();
    finish_job("fwd_up_x with SE's rays from the driver", 1'b1);
    early_rays_armed = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Link capacity

  localparam int VOXEL = 65536;

  // A descriptor at x along the chain axis, stepping step_x, with y and z fixed inside the brick.
  function automatic logic [255:0] x_descriptor(input int x, input int step_x, input int count);
    logic [255:0] beat = '0;
    beat[31:0] = 32'(x);
    beat[63:32] = 32'(7 * VOXEL + VOXEL / 4);
    beat[95:64] = 32'(5 * VOXEL + VOXEL / 2);
    beat[127:96] = 32'(step_x);
    beat[223:192] = {4'd0, 12'(count), 4'd0, 12'(next_random())};
    return beat;
  endfunction

  // In a forward job up x through zero bricks, NW's four slots are held by long rays of its own for thousands of
  // cycles. SW sends seven rays toward it and has 24 rays that end in SW. Six of the seven fit the link (four
  // taken by NW, two in SW's exit queue). The seventh, the longest, waits at its last sample, and every ray that
  // ends in SW is traced meanwhile.
  task automatic test_link_hold();
    int          handoff_samples [7] = '{60, 60, 60, 60, 60, 60, 116};
    int          retiring = 24;
    int          long_count = 1000;
    int          room = 6;
    int          expected;
    logic [31:0] idle_samples [4];
    logic [31:0] idle_cycles [4];
    logic [31:0] samples [4];
    logic [31:0] cycles [4];

    begin_zero_case("link hold", 27'h3800);
    for (int tile = 0; tile < 4; tile++) begin
      case_brick[tile] = 27'(256 * tile);
      case_desc[tile] = 27'h0400 + 27'(64 * tile);
      case_count[tile] = '0;
    end
    case_count[0] = 16'(7 + retiring);
    case_count[1] = 16'd4;

    // SW: rays that cross x = 15 after their samples in SW, then rays that end in SW
    expected = 0;
    foreach (handoff_samples[ray]) begin
      memory.contents[int'(case_desc[0]) + ray] = x_descriptor(15 * VOXEL - handoff_samples[ray] * VOXEL / 8, VOXEL / 8,
                                                               handoff_samples[ray] + 20);
      expected += handoff_samples[ray];
    end
    for (int ray = 0; ray < retiring; ray++) begin
      memory.contents[int'(case_desc[0]) + 7 + ray] = x_descriptor(2 * VOXEL, VOXEL / 4, 8);
      expected += 8;
    end
    // the rays that do not fit the link have not issued their last sample
    void'($value$plusargs("link_room=%d", room));
    for (int ray = room; ray < $size(handoff_samples); ray++)
      expected -= 1;

    // NW: long rays that barely move
    for (int ray = 0; ray < 4; ray++)
      memory.contents[int'(case_desc[1]) + ray] = x_descriptor(VOXEL, 1, long_count);
    build_case_writes();

    program_case();
    snapshot(idle_samples, idle_cycles);
    start_job();
    wait_read_beats(1024 + 7 + retiring + 4);
    repeat (2000) @(posedge clk);
    snapshot(samples, cycles);
    if (samples[1] - idle_samples[1] >= 32'(4 * long_count - 200))
      fail($sformatf("link hold: NW issued %0d samples, so its long rays no longer hold its slots",
                     samples[1] - idle_samples[1]));
    if (samples[0] - idle_samples[0] != 32'(expected))
      fail($sformatf("link hold: SW issued %0d samples while NW took no ray, expected %0d with room for %0d rays",
                     samples[0] - idle_samples[0], expected, room));
    note($sformatf("link hold: SW issued %0d samples while NW took no ray, as expected with room for %0d rays",
                   expected, room));
    finish_job("link hold", 1'b1);
  endtask

  // A descriptor at (x, y, z) stepping step_x along x.
  function automatic logic [255:0] ray_descriptor(input int x, input int y, input int z, input int step_x,
                                                   input int count);
    logic [255:0] beat = '0;
    beat[31:0] = 32'(x);
    beat[63:32] = 32'(y);
    beat[95:64] = 32'(z);
    beat[127:96] = 32'(step_x);
    beat[223:192] = {4'd0, 12'(count), 4'd0, 12'(next_random())};
    beat[255:224] = 32'(next_random());
    return beat;
  endfunction

  // Give the samples that a ray entering at x takes in its tile before it crosses x = 15 or runs out.
  function automatic int samples_to_face(input int x, input int step_x, input int count);
    int samples = 1;
    while (samples < count && x + samples * step_x < 15 * VOXEL)
      samples++;
    return samples;
  endfunction

  // In a job up x, twelve rays of NW that do not move hold all its slots, and the rest wait on ray_in, so NW's
  // admission stage holds one of its own. SW hands eight rays over at x = 15. NW's link receiver takes three and
  // SW's exit queue two, so three wait in SW's slots at their last sample. The job is then cut by a core reset,
  // since NW's rays would take some 50,000 cycles.
  task automatic link_full(input bit backprojection);
    int          rays = 8;
    int          held = 5;
    int          expected = 0;
    int          x = 14 * VOXEL;
    int          step_x = 'h1B5;
    int          marching;
    string       label;
    logic [31:0] idle_samples [4];
    logic [31:0] idle_cycles [4];
    logic [31:0] first_samples [4];
    logic [31:0] first_cycles [4];
    logic [31:0] samples [4];
    logic [31:0] cycles [4];

    label = $sformatf("full link, %s", mode_name(backprojection));
    void'($value$plusargs("link_held=%d", held));
    begin_zero_case(label, 27'h3800);
    case_mode = {31'd0, backprojection};
    for (int tile = 0; tile < 4; tile++) begin
      case_brick[tile] = 27'(256 * tile);
      case_desc[tile] = 27'h0400 + 27'(64 * tile);
      case_count[tile] = '0;
    end
    case_count[0] = 16'(rays);
    case_count[1] = 16'd12;

    // SW: rays entering near the x = 15 face, y and z between 6 and 9
    for (int ray = 0; ray < rays; ray++) begin
      memory.contents[int'(case_desc[0]) + ray] = ray_descriptor(x, 6 * VOXEL + ray * 3 * VOXEL / 8,
                                                                 35 * VOXEL / 4 - ray * 3 * VOXEL / 8, step_x, 400);
      expected += samples_to_face(x, step_x, 400);
    end

    // NW: long rays with no step
    for (int ray = 0; ray < 12; ray++)
      memory.contents[int'(case_desc[1]) + ray] = ray_descriptor(15 * VOXEL / 2, 15 * VOXEL / 2, 15 * VOXEL / 2, 0,
                                                                 4095);
    build_case_writes();
    program_case();

    // two snapshots 2000 cycles apart, once SW has nothing left to move
    snapshot(idle_samples, idle_cycles);
    start_job();
    repeat (4000) @(posedge clk);
    snapshot(first_samples, first_cycles);
    repeat (2000) @(posedge clk);
    snapshot(samples, cycles);
    marching = backprojection ? 750 : 1500;
    if (samples[1] - first_samples[1] < 32'(marching))
      fail($sformatf("%s: NW issued %0d samples in 2000 cycles, so its rays no longer hold its slots", label,
                     samples[1] - first_samples[1]));
    if (samples[0] != first_samples[0])
      fail($sformatf("%s: SW issued %0d samples between snapshots 2000 cycles apart", label,
                     samples[0] - first_samples[0]));
    if (samples[0] - idle_samples[0] != 32'(expected - (rays - held)))
      fail($sformatf("%s: SW issued %0d samples, expected %0d of its %0d with %0d rays held on the link", label,
                     samples[0] - idle_samples[0], expected - (rays - held), expected, held));
    note($sformatf("%s: SW issued %0d samples of its %0d, so %0d rays are held on the link", label,
                   samples[0] - idle_samples[0], expected, held));

    // cut the job
    pulse_reset(CORE);
    activity_allowed = 1'b0;
    job_active = 1'b0;
    wait_core_ready();
  endtask

  task automatic test_link_full();
    link_full(1'b0);
    link_full(1'b1);
  endtask

  // The accumulator serves the four tiles in round-robin order, so while all of them have results waiting, each
  // one's samples advance at about the same rate.
  task automatic test_fairness();
    logic [31:0] idle_samples [4];
    logic [31:0] idle_cycles [4];
    logic [31:0] samples [4];
    logic [31:0] cycles [4];
    logic [31:0] last_samples [4];
    logic [31:0] count [4];
    logic [31:0] most;

    load_short_rays(800);
    program_case();
    snapshot(idle_samples, idle_cycles);
    start_job();

    wait_marching("short rays", idle_samples, samples, cycles);

    // compare the tiles over windows of about 1000 cycles
    last_samples = samples;
    for (int window = 0; window < 3; window++) begin
      repeat (1000 + random_below(50)) @(posedge clk);
      snapshot(samples, cycles);
      most = 0;
      for (int tile = 0; tile < 4; tile++) begin
        count[tile] = samples[tile] - last_samples[tile];
        if (count[tile] > most)
          most = count[tile];
      end
      note($sformatf("short rays: window %0d, samples per tile %0d %0d %0d %0d", window, count[0], count[1],
                     count[2], count[3]));
      if (most < 100)
        fail($sformatf("short rays: only %0d samples in window %0d", most, window));
      for (int tile = 0; tile < 4; tile++)
        if (2 * count[tile] < most)
          fail($sformatf("short rays: tile %0d issued %0d samples in window %0d, another tile %0d", tile,
                         count[tile], window, most));
      last_samples = samples;
    end
    finish_job("short rays", 1'b1);
  endtask

  task automatic run_test(input string name);
    case (name)
      "forward":        test_forward();
      "backprojection": test_backprojection();
      "refill":         test_refill();
      "stalls":         test_stalls();
      "long_latency":   test_long_latency();
      "fairness":       test_fairness();
      "link_hold":      test_link_hold();
      "link_full":      test_link_full();
      "write_period":   test_write_period();
      "early_ray":      test_early_ray();
      "reset_core":     test_reset_core();
      "reset_outputs":  test_reset_outputs();
      "reset_start_edge": test_reset_start_edge();
      "reset_ahb":      test_reset_ahb();
      "reset_cross":    test_reset_cross();
      "reset_points":   test_reset_points();
      "reset_handshake":test_reset_handshake();
      "reset_done":     test_reset_done();
      "snapshot_reset": snapshot_in_core_reset();
      "errors":         test_errors();
      "workload":       test_workload();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence

  initial begin
    real   watchdog_ns;
    real   skew;
    string powerup = "long";
    string tests [$];
    int    write_gap = -1;

    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("powerup=%s", powerup));
    if (powerup != "long" && powerup != "minimum")
      fail($sformatf("+powerup=%s is neither long nor minimum", powerup));
    bench_state = (seed * 32'h01000193) ^ 32'h811C9DC5;
    if (bench_state == 0)
      bench_state = 1;
    core_reset_cycles = 16;
    while (real'(core_reset_cycles) * period_ns < 4.0 * HCLK_PERIOD)
      core_reset_cycles++;
    memory.configure(seed, 8);
    if ($value$plusargs("write_gap=%d", write_gap))
      memory.set_write_gap(write_gap);
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));

    // split the test list at its commas
    tests.push_back("");
    foreach (test_name[index])
      if (test_name[index] == ",")
        tests.push_back("");
      else
        tests[$] = {tests[$], test_name.substr(index, index)};

    // start both clocks
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.3 + real'(random_below(1000)) / 1000.0);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none

    // arm the watchdog
    watchdog_ns = 400_000.0 * real'(tests.size());
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // power-up reset of both domains
    ahb_idle();
    if (powerup == "minimum") begin
      // Hold each reset for its minimum, counted in edges of both clocks, and start one up to 8 ns after the other.
      skew = real'(random_below(1601) - 800) / 100.0;
      note($sformatf("power-up resets at their minimum length, hresetn %0.2f ns after rst_n", skew));
      fork
        begin
          if (skew < 0.0)
            #(-skew);
          hold_core_reset();
        end
        begin
          if (skew > 0.0)
            #(skew);
          hold_fabric_reset();
        end
      join
    end else begin
      repeat (32) @(posedge clk);
      fork
        begin
          next_hclk();
          hresetn = 1'b1;
        end
        begin
          next_clk();
          rst_n = 1'b1;
        end
      join
    end
    repeat (4) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE);
    wait_core_ready();
    note("out of reset");

    foreach (tests[index]) begin
      note($sformatf("test %s begins", tests[index]));
      run_test(tests[index]);
    end

    // nothing may move once the last job has ended
    repeat (200) @(posedge clk);
    if (!failed && !memory.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
