// Four-state reset check of the cluster

`timescale 1ns/1ps

module jfp_xcheck_tb;

  localparam real CLK_HALF  = 0.46875;
  localparam real HCLK_HALF = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 600;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [12:0]  scan_out;
  logic         mrd_req_valid;
  logic [26:0]  mrd_req_addr;
  logic [7:0]   mrd_req_len;
  logic         mrd_rsp_ready;
  logic         mwr_req_valid;
  logic [26:0]  mwr_req_addr;
  logic [7:0]   mwr_req_len;
  logic         mwr_data_valid;
  logic [255:0] mwr_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [7:0]   control;
  int           unknown_cycles;
  bit           skip_reset;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  jfp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out),
    .mrd_req_valid  (mrd_req_valid),
    .mrd_req_ready  (1'b1),
    .mrd_req_addr   (mrd_req_addr),
    .mrd_req_len    (mrd_req_len),
    .mrd_rsp_valid  (1'b0),
    .mrd_rsp_ready  (mrd_rsp_ready),
    .mrd_rsp_data   (256'd0),
    .mwr_req_valid  (mwr_req_valid),
    .mwr_req_ready  (1'b1),
    .mwr_req_addr   (mwr_req_addr),
    .mwr_req_len    (mwr_req_len),
    .mwr_data_valid (mwr_data_valid),
    .mwr_data_ready (1'b1),
    .mwr_data       (mwr_data),
    .mwr_ack        (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  assign control = {mrd_req_valid, mrd_rsp_ready, mwr_req_valid, mwr_data_valid,
                    ahb_hreadyout, ahb_hresp, ahb_irq, |scan_out};

  // hold both resets for the minimum length
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
      $display("xcheck: resets left released");
    end
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("xcheck: resets released at %0t", $time);
  end

  // check the control outputs after the reset pipelines have settled
  initial begin
    unknown_cycles = 0;
    repeat (RESET_CYCLES + 8) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 5)
          $display("xcheck: unknown control output %b at %0t", control, $time);
        unknown_cycles++;
      end
    end
    $display("xcheck: %0d of %0d cycles with an unknown control output", unknown_cycles, CHECK_CYCLES);
    if (unknown_cycles == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
