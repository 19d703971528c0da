// Brick loader

module jfp_brick_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic         backprojection,
  input  logic [107:0] brick_base,

  output logic         brick_request,
  output logic [26:0]  brick_addr,
  output logic [1:0]   brick_tile,
  input  logic         brick_grant,

  input  logic         response_valid,
  input  logic         response_brick,
  input  logic [1:0]   response_tile,
  input  logic [7:0]   response_beat,
  input  logic [255:0] response_data,

  output logic [3:0]   fill_valid,
  output logic [7:0]   fill_addr,
  output logic [255:0] fill_data,
  output logic         zero_fill,
  output logic         loaded
);

  logic [2:0] requests_left;
  logic [7:0] zero_addr;
  logic       brick_beat;
  logic       last_brick_beat;

  // one burst per tile, tile 0 first
  assign brick_request = requests_left != 3'd0;
  assign brick_tile = 2'(3'd4 - requests_left);
  assign brick_addr = brick_base[27 * brick_tile +: 27];

  assign brick_beat = response_valid && response_brick;
  assign last_brick_beat = brick_beat && (response_tile == 2'd3) && (response_beat == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_left <= '0;
      zero_fill <= 1'b0;
      zero_addr <= '0;
      loaded <= 1'b1;
    end else if (job_start) begin
      requests_left <= backprojection ? 3'd0 : 3'd4;
      zero_fill <= backprojection;
      zero_addr <= '0;
      loaded <= 1'b0;
    end else begin
      if (brick_grant) begin
        requests_left <= requests_left - 3'd1;
      end
      if (zero_fill) begin
        zero_addr <= zero_addr + 8'd1;
      end
      if (zero_fill && (zero_addr == 8'd255)) begin
        zero_fill <= 1'b0;
      end
      if ((zero_fill && (zero_addr == 8'd255)) || last_brick_beat) begin
        loaded <= 1'b1;
      end
    end
  end

  // fill bus: brick beats, or zeros to every tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else if (zero_fill) begin
      fill_valid <= 4'b1111;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        fill_valid[tile] <= brick_beat && (response_tile == 2'(tile));
      end
    end
  end

  // The fill data register also feeds the descriptor queues. Descriptor
  // fetches wait while the zero fill runs, so the two never meet.
  always_ff @(posedge clk) begin
    if (zero_fill) begin
      fill_addr <= zero_addr;
      fill_data <= '0;
    end else begin
      fill_addr <= response_beat;
      fill_data <= response_data;
    end
  end

endmodule
