// Result writer

module jfp_result_writer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          job_start,
  input  logic          backprojection,
  input  logic [26:0]   det_base,
  input  logic [107:0]  brick_base,

  input  logic          dispatch_done,
  input  logic          loaded,
  input  logic [3:0]    tile_busy,
  input  logic          accumulator_idle,
  input  logic          clearing,

  output logic          sum_read_valid,
  output logic [7:0]    sum_read_word,
  output logic          sum_read_half,
  output logic          clear_start,

  output logic [3:0]    drain_valid,
  output logic [7:0]    drain_addr,
  input  logic [3:0]    drain_data_valid,
  input  logic [511:0]  drain_data,

  output logic          mwr_req_valid,
  input  logic          mwr_req_ready,
  output logic [26:0]   mwr_req_addr,
  output logic [7:0]    mwr_req_len,
  output logic          mwr_data_valid,
  input  logic          mwr_data_ready,
  output logic [255:0]  mwr_data,
  input  logic          mwr_ack,

  output logic          job_done
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WRITE,
    CLEAR,
    ACKS
  } state_t;

  localparam int unsigned SUM_LATENCY = 3;
  localparam int unsigned DRAIN_LATENCY = 6;
  localparam int unsigned DEPTH = 2;

  state_t      state;
  logic        req_ready_q;
  logic        data_ready_q;
  logic        ack_q;

  logic [2:0]  quiet_cycles;
  logic        quiet;
  logic [2:0]  bursts;
  logic [10:0] beats;
  logic [2:0]  requests_sent;
  logic [2:0]  acks_seen;
  logic [10:0] next_beat;
  logic [10:0] land_beat;
  logic [10:0] issue_beat;

  logic [DRAIN_LATENCY-1:0] flight_valid;
  logic [9:0]  flight_beat [DRAIN_LATENCY];
  logic [2:0]  in_flight;
  logic        out_valid;
  logic [9:0]  out_beat;
  logic [1:0]  out_burst;
  logic        out_column;
  logic [255:0] out_data;
  logic        match;
  logic        fresh;
  logic        land;
  logic        rewind;

  logic [255:0] buffer [DEPTH];
  logic        head_ptr;
  logic        tail_ptr;
  logic [1:0]  buffered;
  logic        head_valid;
  logic [255:0] head_data;
  logic        send;
  logic        push;
  logic        pop;
  logic [3:0]  settled;
  logic        issue;
  logic        request;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      data_ready_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_ready_q <= mwr_req_ready;
      data_ready_q <= mwr_data_ready;
      ack_q <= mwr_ack;
    end
  end

  assign bursts = backprojection ? 3'd4 : 3'd2;
  assign beats = backprojection ? 11'd1024 : 11'd512;

  // job end: everything quiet for four cycles
  assign quiet = dispatch_done && loaded && (tile_busy == 4'd0) && accumulator_idle;

  // Read beats ahead of the port, in every cycle with a registered permit and otherwise while
  // the buffer and the reads in flight leave room. A beat that arrives in order lands in the
  // buffer, or leaves at once, and waits there for a permit. One that finds the buffer full, or
  // a drained beat without its valid, is read again with every later beat in flight.
  assign out_valid = backprojection ? flight_valid[DRAIN_LATENCY-1] : flight_valid[SUM_LATENCY-1];
  assign out_beat = backprojection ? flight_beat[DRAIN_LATENCY-1] : flight_beat[SUM_LATENCY-1];
  assign out_burst = out_beat[9:8];
  assign out_column = backprojection ? out_burst[1] : 1'b1;
  assign out_data = drain_data[256 * out_column +: 256];
  assign match = (state == WRITE) && out_valid && (out_beat == land_beat[9:0]);
  assign fresh = match && (!backprojection || drain_data_valid[out_burst]);

  // the head leaves in any cycle with a registered permit once its burst's request has gone
  assign head_valid = (buffered != 2'd0) || fresh;
  assign head_data = (buffered != 2'd0) ? buffer[head_ptr] : out_data;
  assign send = (state == WRITE) && head_valid && data_ready_q && (requests_sent > 3'(next_beat[9:8]));
  assign pop = send && (buffered != 2'd0);
  assign land = fresh && ((buffered != 2'(DEPTH)) || pop);
  assign rewind = match && !land;
  assign push = land && !(send && (buffered == 2'd0));

  // buffer places still held after this cycle by beats in flight or waiting
  assign settled = 4'(in_flight) - 4'(out_valid) + 4'(buffered) + 4'(push) - 4'(pop);
  assign issue = (state == WRITE) && (issue_beat != beats) && !rewind && (data_ready_q || (settled < 4'(DEPTH)));
  assign request = (state == WRITE) && req_ready_q && (requests_sent != bursts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      buffered <= '0;
      in_flight <= '0;
    end else begin
      if (push) begin
        tail_ptr <= !tail_ptr;
      end
      if (pop) begin
        head_ptr <= !head_ptr;
      end
      buffered <= buffered + 2'(push) - 2'(pop);
      in_flight <= in_flight + 3'(issue) - 3'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail_ptr] <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      quiet_cycles <= '0;
      requests_sent <= '0;
      acks_seen <= '0;
      next_beat <= '0;
      land_beat <= '0;
      issue_beat <= '0;
      flight_valid <= '0;
      mwr_req_valid <= 1'b0;
      mwr_data_valid <= 1'b0;
      clear_start <= 1'b0;
      job_done <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[DRAIN_LATENCY-2:0], issue};
      mwr_req_valid <= request;
      mwr_data_valid <= send;
      clear_start <= 1'b0;
      job_done <= 1'b0;
      if (ack_q) begin
        acks_seen <= acks_seen + 3'd1;
      end
      if (request) begin
        requests_sent <= requests_sent + 3'd1;
      end
      if (send) begin
        next_beat <= next_beat + 11'd1;
      end
      if (land) begin
        land_beat <= land_beat + 11'd1;
      end
      if (rewind) begin
        issue_beat <= land_beat;
      end else if (issue) begin
        issue_beat <= issue_beat + 11'd1;
      end

      case (state)
        IDLE: begin
          if (job_start) begin
            state <= SETTLE;
            quiet_cycles <= '0;
            requests_sent <= '0;
            acks_seen <= '0;
            next_beat <= '0;
            land_beat <= '0;
            issue_beat <= '0;
          end
        end
        SETTLE: begin
          quiet_cycles <= quiet ? quiet_cycles + 3'd1 : 3'd0;
          if (quiet && (quiet_cycles == 3'd3)) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (send && (next_beat == beats - 11'd1)) begin
            if (backprojection) begin
              state <= ACKS;
            end else begin
              state <= CLEAR;
              clear_start <= 1'b1;
            end
          end
        end
        CLEAR: begin
          if (!clear_start && !clearing) begin
            state <= ACKS;
          end
        end
        ACKS: begin
          if (acks_seen == bursts) begin
            state <= IDLE;
            job_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // write requests: detector tile or one brick per tile
  always_ff @(posedge clk) begin
    mwr_req_addr <= backprojection ? brick_base[27 * requests_sent[1:0] +: 27]
                                   : det_base + {18'd0, requests_sent[0], 8'd0};
  end

  assign mwr_req_len = 8'd255;

  // read sources: sum banks forward, tile drains backprojection
  always_ff @(posedge clk) begin
    flight_beat[0] <= issue_beat[9:0];
    for (int stage = 1; stage < DRAIN_LATENCY; stage++) begin
      flight_beat[stage] <= flight_beat[stage - 1];
    end
  end

  // the accumulator registers the sum read at its banks
  assign sum_read_valid = issue && !backprojection;
  assign sum_read_word = issue_beat[8:1];
  assign sum_read_half = issue_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        drain_valid[tile] <= issue && backprojection && (issue_beat[9:8] == 2'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_addr <= issue_beat[7:0];
  end

  // Drains and sums arrive merged per tile column, and the sums come on the
  // east column's bus, beside the banks. Beat k holds pixels 8k to 8k+7.
  always_ff @(posedge clk) begin
    mwr_data <= head_data;
  end

endmodule
