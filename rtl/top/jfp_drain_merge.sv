// Drain merge

module jfp_drain_merge #(
  parameter int unsigned SOURCES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [SOURCES-1:0]       select,
  input  logic [256*SOURCES-1:0]   data,

  output logic [SOURCES-1:0]       merged_valid,
  output logic [255:0]             merged_data
);

  logic [255:0] combined;

  // Sources are selected one at a time, so an AND-OR merge serves as the
  // multiplexer.
  always_comb begin
    combined = '0;
    for (int source = 0; source < SOURCES; source++) begin
      combined = combined | (data[256 * source +: 256] & {256{select[source]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= '0;
    end else begin
      merged_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= combined;
  end

endmodule
