// Fill stage

module jfp_fill_stage #(
  parameter int unsigned TILES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [TILES-1:0] fill_valid,
  input  logic [7:0]       fill_addr,
  input  logic [255:0]     fill_data,

  output logic [TILES-1:0] staged_valid,
  output logic [7:0]       staged_addr,
  output logic [255:0]     staged_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_addr <= fill_addr;
    staged_data <= fill_data;
  end

endmodule
