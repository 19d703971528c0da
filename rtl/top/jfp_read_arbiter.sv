// Memory read port arbiter

module jfp_read_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         brick_request,
  input  logic [26:0]  brick_addr,
  input  logic [1:0]   brick_tile,
  output logic         brick_grant,

  input  logic         fetch_hold,
  input  logic         fetch_request,
  input  logic [26:0]  fetch_addr,
  input  logic [7:0]   fetch_length,
  input  logic [1:0]   fetch_tile,
  output logic         fetch_grant,

  output logic         response_valid,
  output logic         response_brick,
  output logic [1:0]   response_tile,
  output logic [7:0]   response_beat,
  output logic [255:0] response_data,

  output logic         mrd_req_valid,
  input  logic         mrd_req_ready,
  output logic [26:0]  mrd_req_addr,
  output logic [7:0]   mrd_req_len,
  input  logic         mrd_rsp_valid,
  output logic         mrd_rsp_ready,
  input  logic [255:0] mrd_rsp_data
);

  localparam int unsigned DEPTH = 8;

  logic         req_ready_q;
  logic         rsp_valid_q;
  logic [255:0] rsp_data_q;

  logic [10:0]  pending_entry [DEPTH];
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   pending_count;
  logic [7:0]   beat_count;

  logic         send;
  logic         last_beat;
  logic [10:0]  granted_entry;
  logic [2:0]   next_read_ptr;
  logic [10:0]  head;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      mrd_rsp_ready <= 1'b0;
    end else begin
      req_ready_q <= mrd_req_ready;
      rsp_valid_q <= mrd_rsp_valid;
      mrd_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= mrd_rsp_data;
  end

  // grant bricks first, fetches in the gaps
  assign send = req_ready_q && (pending_count != 4'(DEPTH));
  assign brick_grant = send && brick_request;
  assign fetch_grant = send && !brick_request && fetch_request && !fetch_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_req_valid <= 1'b0;
    end else begin
      mrd_req_valid <= brick_grant || fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    mrd_req_addr <= brick_request ? brick_addr : fetch_addr;
    mrd_req_len <= brick_request ? 8'd255 : fetch_length;
  end

  // outstanding requests in request order
  assign granted_entry = brick_grant ? {1'b1, brick_tile, 8'd255} : {1'b0, fetch_tile, fetch_length};

  always_ff @(posedge clk) begin
    if (brick_grant || fetch_grant) begin
      pending_entry[write_ptr] <= granted_entry;
    end
  end

  // The head entry is kept in a register of its own, so the beat's tile
  // reaches the dispatcher without the entry multiplexer in its path. It
  // takes a granted entry written into the next head slot directly.
  assign next_read_ptr = last_beat ? read_ptr + 3'd1 : read_ptr;

  always_ff @(posedge clk) begin
    if ((brick_grant || fetch_grant) && (write_ptr == next_read_ptr)) begin
      head <= granted_entry;
    end else begin
      head <= pending_entry[next_read_ptr];
    end
  end

  assign last_beat = rsp_valid_q && (beat_count == head[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      pending_count <= '0;
      beat_count <= '0;
    end else begin
      if (brick_grant || fetch_grant) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (last_beat) begin
        read_ptr <= read_ptr + 3'd1;
        beat_count <= '0;
      end else if (rsp_valid_q) begin
        beat_count <= beat_count + 8'd1;
      end
      pending_count <= pending_count + 4'(brick_grant || fetch_grant) - 4'(last_beat);
    end
  end

  // route each beat by the head entry
  assign response_valid = rsp_valid_q;
  assign response_brick = head[10];
  assign response_tile = head[9:8];
  assign response_beat = beat_count;
  assign response_data = rsp_data_q;

endmodule
