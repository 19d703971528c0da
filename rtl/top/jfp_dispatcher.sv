// Segment dispatcher

module jfp_dispatcher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [107:0] desc_base,
  input  logic [63:0]  desc_count,

  output logic         fetch_request,
  output logic [26:0]  fetch_addr,
  output logic [7:0]   fetch_length,
  output logic [1:0]   fetch_tile,
  input  logic         fetch_grant,

  input  logic         response_valid,
  input  logic         response_brick,
  input  logic [1:0]   response_tile,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] response_data,
  input  logic [255:0] response_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]   ray_in_valid,
  input  logic [3:0]   ray_in_ready,
  output logic [767:0] ray_in_data,
  output logic         done
);

  localparam int unsigned STATE_BITS = 184;

  logic [15:0]  remaining [4];
  logic [26:0]  next_addr [4];
  logic [6:0]   reserved [4];
  logic [6:0]   occupancy [4];
  logic [5:0]   write_ptr [4];
  logic [5:0]   read_ptr [4];
  logic [3:0]   read_issued;
  logic [3:0]   ready_q;

  logic [3:0]   ram_enable;
  logic [3:0]   ram_write;
  logic [5:0]   ram_addr [4];
  logic [255:0] ram_read_data [4];

  logic [3:0]   want;
  logic [6:0]   take [4];
  logic [1:0]   round_robin;
  logic         pick_valid;
  logic [1:0]   pick;

  logic [3:0]   arrive;
  logic         keep;
  logic [STATE_BITS-1:0] converted;
  logic [3:0]   send;
  logic [3:0]   issue;
  logic         queues_empty;

  // descriptor check and conversion
  function automatic logic inside_brick(input logic [15:0] voxel);
    inside_brick = (voxel[15:4] == 12'd0) && (voxel[3:0] != 4'hF);
  endfunction

  assign keep = (response_data[219:208] != 12'd0) &&
                inside_brick(response_data[31:16]) &&
                inside_brick(response_data[63:48]) &&
                inside_brick(response_data[95:80]);

  // convert the registered beat on its way into the queue
  assign converted = {response_beat[239:224], response_beat[219:208], response_beat[203:192],
                      response_beat[183:160], response_beat[151:128], response_beat[119:96],
                      response_beat[87:64], response_beat[55:32], response_beat[23:0]};

  // fetch candidates: only into unreserved queue space
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      logic [6:0] free;
      logic       fits;
      free = 7'd64 - occupancy[tile] - reserved[tile];
      fits = (remaining[tile][15:7] == 9'd0) && (remaining[tile][6:0] <= free);
      want[tile] = (remaining[tile] != 16'd0) && (fits || (free >= 7'd16));
      take[tile] = fits ? remaining[tile][6:0] : free;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (want[2'(round_robin + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick = 2'(round_robin + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      round_robin <= '0;
    end else begin
      fetch_request <= pick_valid && !fetch_grant && !job_start;
      if (fetch_grant) begin
        round_robin <= fetch_tile + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_tile <= pick;
    fetch_addr <= next_addr[pick];
    fetch_length <= 8'(take[pick] - 7'd1);
  end

  // queue bookkeeping per tile
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      arrive[tile] = response_valid && !response_brick && (response_tile == 2'(tile));
      send[tile] = read_issued[tile] && ready_q[tile];
      issue[tile] = !arrive[tile] && ready_q[tile] && (occupancy[tile] > 7'(send[tile]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < 4; tile++) begin
        remaining[tile] <= '0;
        reserved[tile] <= '0;
        occupancy[tile] <= '0;
        write_ptr[tile] <= '0;
        read_ptr[tile] <= '0;
      end
      read_issued <= '0;
      ready_q <= '0;
      ram_enable <= '0;
      ram_write <= '0;
      ray_in_valid <= '0;
    end else begin
      ready_q <= ray_in_ready;
      read_issued <= issue;
      ray_in_valid <= send;
      for (int tile = 0; tile < 4; tile++) begin
        if (job_start) begin
          remaining[tile] <= desc_count[16 * tile +: 16];
        end else if (fetch_grant && (fetch_tile == 2'(tile))) begin
          remaining[tile] <= remaining[tile] - 16'(fetch_length) - 16'd1;
        end
        reserved[tile] <= reserved[tile]
                          + ((fetch_grant && (fetch_tile == 2'(tile))) ? 7'(fetch_length) + 7'd1 : 7'd0)
                          - 7'(arrive[tile]);
        occupancy[tile] <= occupancy[tile] + 7'(arrive[tile] && keep) - 7'(send[tile]);
        if (arrive[tile] && keep) begin
          write_ptr[tile] <= write_ptr[tile] + 6'd1;
        end
        if (send[tile]) begin
          read_ptr[tile] <= read_ptr[tile] + 6'd1;
        end

        // descriptor writes win over queue reads
        ram_enable[tile] <= (arrive[tile] && keep) || issue[tile];
        ram_write[tile] <= arrive[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (job_start) begin
        next_addr[tile] <= desc_base[27 * tile +: 27];
      end else if (fetch_grant && (fetch_tile == 2'(tile))) begin
        next_addr[tile] <= next_addr[tile] + 27'(fetch_length) + 27'd1;
      end
      if (arrive[tile]) begin
        ram_addr[tile] <= write_ptr[tile];
      end else begin
        ram_addr[tile] <= read_ptr[tile] + 6'(send[tile]);
      end
    end
  end

  // queue macros
  for (genvar tile = 0; tile < 4; tile++) begin : g_queue
    jfp_queue_ram u_queue_ram (
      .clk         (clk),
      .enable      (ram_enable[tile]),
      .write_enable(ram_write[tile]),
      .addr        (ram_addr[tile]),
      .write_data  ({72'd0, converted}),
      .read_data   (ram_read_data[tile])
    );

    // The macro output holds the read word through the valid cycle, so it
    // drives the tile's ray input directly.
    assign ray_in_data[192 * tile +: 192] = {8'd0, ram_read_data[tile][STATE_BITS-1:0]};
  end

  // every list fetched, every queue sent
  always_comb begin
    queues_empty = 1'b1;
    for (int tile = 0; tile < 4; tile++) begin
      if ((remaining[tile] != 16'd0) || (reserved[tile] != 7'd0) || (occupancy[tile] != 7'd0)) begin
        queues_empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b1;
    end else begin
      done <= queues_empty && (ray_in_valid == 4'd0) && !job_start;
    end
  end

endmodule
