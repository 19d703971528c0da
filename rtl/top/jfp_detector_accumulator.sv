// Detector partial-sum accumulator

module jfp_detector_accumulator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   result_valid,
  output logic [3:0]   result_ready,
  input  logic [47:0]  result_pixel,
  input  logic [127:0] result_sum,

  input  logic         read_valid,
  input  logic [7:0]   read_word,
  input  logic         read_half,
  output logic [255:0] read_data,

  input  logic         clear_start,
  output logic         clearing,
  output logic         idle
);

  localparam int unsigned DEPTH = 4;

  // receive queues
  logic [43:0]  arriving [4];
  logic [43:0]  queue_entry [4][DEPTH];
  logic [1:0]   queue_write_ptr [4];
  logic [1:0]   queue_read_ptr [4];
  logic [2:0]   queue_count [4];
  logic [3:0]   ready_history [2];

  // arbitration
  logic         phase;
  logic [1:0]   round_robin;
  logic [3:0]   eligible;
  logic         pick_valid;
  logic [1:0]   pick;
  logic [43:0]  picked;
  logic [3:0]   pop;

  // update pipeline
  logic         read_stage_valid;
  logic [1:0]   read_stage_bank;
  logic [7:0]   read_stage_word;
  logic [1:0]   read_stage_lane;
  logic [31:0]  read_stage_sum;
  logic         data_stage_valid;
  logic [1:0]   data_stage_bank;
  logic [7:0]   data_stage_word;
  logic [1:0]   data_stage_lane;
  logic [31:0]  data_stage_sum;
  logic         data_stage_forward;
  logic         add_stage_valid;
  logic [1:0]   add_stage_bank;
  logic [7:0]   add_stage_word;
  logic [1:0]   add_stage_lane;
  logic [31:0]  add_stage_sum;
  logic [127:0] add_stage_base;
  logic [31:0]  add_stage_operand;
  logic [127:0] data_base;
  logic [127:0] merged;
  logic [31:0]  total;

  // bank macro inputs
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];

  // sum read
  logic [1:0]   read_half_stage;

  // clear
  logic [7:0]   clear_word;

  // queue entries: pixel and partial sum
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      arriving[tile] = {result_pixel[12 * tile +: 12], result_sum[32 * tile +: 32]};
    end
  end

  // Grant a transfer only when the queue has room for it and for every
  // transfer that the ready cycles before it still allow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= '0;
      ready_history[0] <= '0;
      ready_history[1] <= '0;
      for (int tile = 0; tile < 4; tile++) begin
        queue_write_ptr[tile] <= '0;
        queue_read_ptr[tile] <= '0;
        queue_count[tile] <= '0;
      end
    end else begin
      ready_history[0] <= result_ready;
      ready_history[1] <= ready_history[0];
      for (int tile = 0; tile < 4; tile++) begin
        result_ready[tile] <= (3'(queue_count[tile]) + 3'(result_ready[tile])
                               + 3'(ready_history[0][tile]) + 3'(ready_history[1][tile])) < 3'(DEPTH);
        if (result_valid[tile]) begin
          queue_write_ptr[tile] <= queue_write_ptr[tile] + 2'd1;
        end
        if (pop[tile]) begin
          queue_read_ptr[tile] <= queue_read_ptr[tile] + 2'd1;
        end
        queue_count[tile] <= queue_count[tile] + 3'(result_valid[tile]) - 3'(pop[tile]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (result_valid[tile]) begin
        queue_entry[tile][queue_write_ptr[tile]] <= arriving[tile];
      end
    end
  end

  // round-robin pick among heads whose bank may read next cycle
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      eligible[tile] = (queue_count[tile] != 3'd0) &&
                       (queue_entry[tile][queue_read_ptr[tile]][34] == phase);
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(round_robin + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick = 2'(round_robin + 2'(offset));
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      pop[tile] = pick_valid && (pick == 2'(tile));
    end
  end

  assign picked = queue_entry[pick][queue_read_ptr[pick]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      round_robin <= '0;
      read_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
      add_stage_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (pick_valid) begin
        round_robin <= pick + 2'd1;
      end
      read_stage_valid <= pick_valid;
      data_stage_valid <= read_stage_valid;
      add_stage_valid <= data_stage_valid;
    end
  end

  // pixel p: bank p[3:2], word p[11:4], lane p[1:0]
  always_ff @(posedge clk) begin
    read_stage_bank <= picked[35:34];
    read_stage_word <= picked[43:36];
    read_stage_lane <= picked[33:32];
    read_stage_sum <= picked[31:0];

    // forward when the update two cycles ahead wrote the same word
    data_stage_bank <= read_stage_bank;
    data_stage_word <= read_stage_word;
    data_stage_lane <= read_stage_lane;
    data_stage_sum <= read_stage_sum;
    data_stage_forward <= add_stage_valid && (add_stage_bank == read_stage_bank) &&
                          (add_stage_word == read_stage_word);

    add_stage_bank <= data_stage_bank;
    add_stage_word <= data_stage_word;
    add_stage_lane <= data_stage_lane;
    add_stage_sum <= data_stage_sum;
    add_stage_base <= data_base;
    add_stage_operand <= data_base[32 * data_stage_lane +: 32];
  end

  assign data_base = data_stage_forward ? bank_write_data : bank_read_data[data_stage_bank];

  // add into the lane, merge with the other lanes
  assign total = add_stage_operand + add_stage_sum;

  // Pick each lane at a constant offset. Yosys writes a part-select
  // assigned at a variable offset back as a select with a negative base,
  // which Verilator reads as base 0 and so drops the sum in lanes 1 to 3.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[32 * lane +: 32] = (add_stage_lane == 2'(lane)) ? total : add_stage_base[32 * lane +: 32];
    end
  end

  // clear after reset and on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Drive each bank from registers. A bank reads only in cycles of one
  // phase and writes three edges later in the other, so the sources
  // never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= clearing || read_valid ||
                             (add_stage_valid && (add_stage_bank == 2'(bank))) ||
                             (pick_valid && (picked[35:34] == 2'(bank)));
        bank_write[bank] <= clearing || (add_stage_valid && (add_stage_bank == 2'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (clearing) begin
        bank_addr[bank] <= clear_word;
      end else if (read_valid) begin
        bank_addr[bank] <= read_word;
      end else if (add_stage_valid && (add_stage_bank == 2'(bank))) begin
        bank_addr[bank] <= add_stage_word;
      end else begin
        bank_addr[bank] <= picked[43:36];
      end
    end
  end

  // One update writes per cycle at most, so the banks share one write
  // data register. It still holds the previous update's word in the cycle
  // when the next update forwards from it.
  always_ff @(posedge clk) begin
    bank_write_data <= clearing ? '0 : merged;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    jfp_sum_ram u_sum_ram (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .addr        (bank_addr[bank]),
      .write_data  (bank_write_data),
      .read_data   (bank_read_data[bank])
    );

  end

  // Each beat is half a word, so the half is chosen here and only one beat
  // leaves the banks.
  always_ff @(posedge clk) begin
    read_half_stage <= {read_half_stage[0], read_half};
  end

  assign read_data = read_half_stage[1] ? {bank_read_data[3], bank_read_data[2]}
                                        : {bank_read_data[1], bank_read_data[0]};

  assign idle = (queue_count[0] == 3'd0) && (queue_count[1] == 3'd0) &&
                (queue_count[2] == 3'd0) && (queue_count[3] == 3'd0) &&
                !read_stage_valid && !data_stage_valid && !add_stage_valid;

endmodule
