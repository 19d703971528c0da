// Reset synchronizers and tile reset pipeline

module jfp_reset_sync (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic tile_rst_n,
  output logic core_rst_n,
  output logic core_cross_rst_n,
  output logic bus_rst_n,
  output logic bus_cross_rst_n,
  output logic core_reset_in_bus
);

  // both synchronized resets also clock into the other domain's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic core_sync_rst_n;
  logic bus_sync_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_in_bus_rst_n;
  logic bus_in_core_rst_n;
  logic core_in_bus_q;
  logic bus_in_core_q;
  logic [2:0] core_pipe;

  // each reset into its own domain
  jfp_reset_synchronizer u_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_rst_n)
  );

  jfp_reset_synchronizer u_bus (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(bus_sync_rst_n)
  );

  // each synchronized reset into the other domain
  jfp_reset_synchronizer u_core_in_bus (
    .clk      (hclk),
    .rst_n_in (core_sync_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_in_bus_rst_n)
  );

  jfp_reset_synchronizer u_bus_in_core (
    .clk      (clk),
    .rst_n_in (bus_sync_rst_n),
    .test_mode(test_mode),
    .rst_n_out(bus_in_core_rst_n)
  );

  // Pipeline the core reset to the tiles. The third stage matches the
  // tile input register, so the top and the tiles leave reset together.
  always_ff @(posedge clk) begin
    core_pipe[0] <= core_sync_rst_n;
    core_pipe[1] <= core_pipe[0];
    core_pipe[2] <= core_pipe[1];
  end

  // bypass the pipeline in test mode
  assign tile_rst_n = test_mode ? core_sync_rst_n : core_pipe[1];
  assign core_rst_n = test_mode ? core_sync_rst_n : core_pipe[2];
  assign bus_rst_n = bus_sync_rst_n;

  // Each synchronizer asserts at once and releases at an edge of its own clock. The other
  // reset's assertion is taken once more at an edge of this domain before it gates anything
  // here, so that the registers which only this domain's reset clears see it change at an edge
  // and all at once. It still arrives no later than a toggle that the other half's reset has
  // just cleared, which needs the two stages of a synchronizer after that half's own edge. The
  // release needs no such register and passes at the synchronizer's own edge: the OR of the
  // synchronizer and its register rises with the synchronizer and falls with the register.
  logic core_in_bus_ok;
  logic bus_in_core_ok;

  always_ff @(posedge clk) begin
    bus_in_core_q <= bus_in_core_rst_n;
  end

  always_ff @(posedge hclk) begin
    core_in_bus_q <= core_in_bus_rst_n;
  end

  assign bus_in_core_ok = bus_in_core_q | bus_in_core_rst_n;
  assign core_in_bus_ok = core_in_bus_q | core_in_bus_rst_n;

  // Clear both crossing halves on either reset. The core half takes the
  // core reset before its pipeline, so it enters reset no later than the
  // bus half and never sees a toggle that the bus half has just cleared.
  assign core_cross_rst_n = core_sync_rst_n & bus_in_core_ok;
  assign bus_cross_rst_n = bus_sync_rst_n & core_in_bus_ok;
  assign core_reset_in_bus = ~core_in_bus_ok;

endmodule
