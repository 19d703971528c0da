// Memory port model

`timescale 1ns/1ps

module jfp_mem_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mrd_req_valid,
  output logic         mrd_req_ready,
  input  logic [26:0]  mrd_req_addr,
  input  logic [7:0]   mrd_req_len,
  output logic         mrd_rsp_valid,
  input  logic         mrd_rsp_ready,
  output logic [255:0] mrd_rsp_data,

  input  logic         mwr_req_valid,
  output logic         mwr_req_ready,
  input  logic [26:0]  mwr_req_addr,
  input  logic [7:0]   mwr_req_len,
  input  logic         mwr_data_valid,
  output logic         mwr_data_ready,
  input  logic [255:0] mwr_data,
  output logic         mwr_ack
);

  localparam int BEATS = 16384;
  localparam int QUEUE_DEPTH = 4;
  localparam int REPORT_LIMIT = 8;

  // stall channels
  localparam int READ_REQUEST = 0;
  localparam int READ_RESPONSE = 1;
  localparam int WRITE_REQUEST = 2;
  localparam int WRITE_DATA = 3;

  // memory image and expected result
  logic [255:0] contents [BEATS];
  logic [255:0] expected [BEATS];
  bit           expect_flag [BEATS];
  bit           written_flag [BEATS];
  int           expected_beats;

  // settings
  int unsigned random_state;
  int          read_latency;
  int          read_latency_max;
  int          read_depth;
  int          read_depth_peak;
  int          stall_chance [4];
  int          stall_longest [4];
  int          ack_delay_min;
  int          ack_delay_max;
  bit          slow_bricks;
  int          slow_delay;
  logic [26:0] brick_base [4];
  logic [26:0] desc_base [4];
  int          desc_count [4];

  // job record
  longint      cycle;
  int          read_requests;
  int          read_beats;
  int          write_requests;
  int          write_beats;
  int          acks_sent;
  longint      first_write_cycle;
  longint      last_write_cycle;
  longint      first_request_cycle;
  int          unused_permits;
  int          permits_since_beat;
  int          brick_beats [4];
  int          desc_beats [4];
  int          mismatches;
  int          duplicates;
  int          unexpected;
  logic [26:0] burst_address [$];
  logic [7:0]  burst_length [$];

  // read side state
  logic [26:0] read_address [$];
  logic [7:0]  read_length [$];
  longint      read_due [$];
  int          read_beat;
  int          slow_wait;
  bit          read_ready_now;
  bit          read_ready_1;
  bit          read_ready_2;
  bit          response_ready_1;

  // write side state
  logic [26:0] write_address [$];
  logic [7:0]  write_length [$];
  int          write_beat;
  longint      ack_due [$];
  longint      last_ack_due;
  bit          request_ready_now;
  bit          request_ready_1;
  bit          request_ready_2;
  bit          data_ready_now;
  bit          data_ready_1;
  bit          data_ready_2;

  int          stall_left [4];
  int          gap_beat = -1;
  int          write_period = 1;
  int          reset_edges;
  int          run_edges;
  bit          failed = 1'b0;
  bit          released = 1'b0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d)", reason, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stalled(input int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b1;
    end
    if (stall_chance[channel] > 0 && next_random() % 100 < stall_chance[channel]) begin
      stall_left[channel] = next_random() % stall_longest[channel];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // set up defaults
  initial begin
    random_state = 32'h2545f491;
    read_latency = 8;
    read_latency_max = 8;
    read_depth = QUEUE_DEPTH;
    read_depth_peak = 0;
    for (int channel = 0; channel < 4; channel++) begin
      stall_chance[channel] = 0;
      stall_longest[channel] = 1;
      stall_left[channel] = 0;
      brick_base[channel] = '0;
      desc_base[channel] = '0;
      desc_count[channel] = 0;
    end
    ack_delay_min = 4;
    ack_delay_max = 4;
    slow_bricks = 1'b0;
    slow_delay = 0;
    expected_beats = 0;
    cycle = 0;
    reset_edges = 0;
    run_edges = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      contents[beat] = '0;
      expected[beat] = '0;
      expect_flag[beat] = 1'b0;
      written_flag[beat] = 1'b0;
    end
    clear_record();
    drop_traffic();
  end

  // configuration from the bench
  function automatic void configure(input int unsigned seed, input int latency);
    random_state = (seed * 32'h9e3779b9) ^ 32'h2545f491;
    if (random_state == 0)
      random_state = 1;
    read_latency = latency;
    read_latency_max = latency;
  endfunction

  // Draw each read burst's latency between the two bounds. Bursts still answer in request order.
  function automatic void set_read_latency(input int shortest, input int longest);
    read_latency = shortest;
    read_latency_max = (longest < shortest) ? shortest : longest;
  endfunction

  // The read port sets no limit on requests in flight, so the model can take more than the cluster may send.
  function automatic void set_read_depth(input int depth);
    read_depth = depth;
  endfunction

  function automatic void set_stalls(input int channel, input int chance, input int longest);
    stall_chance[channel] = chance;
    stall_longest[channel] = (longest < 1) ? 1 : longest;
  endfunction

  function automatic void set_ack_delay(input int shortest, input int longest);
    ack_delay_min = shortest;
    ack_delay_max = (longest < shortest) ? shortest : longest;
  endfunction

  // Drop mwr_data_ready for one cycle once the given count of result beats is written, without counting it as a
  // stall, so that the bench's check of back-to-back beats sees a gap it does not expect.
  function automatic void set_write_gap(input int beat);
    gap_beat = beat;
  endfunction

  // Give mwr_data_ready only in every period-th cycle, without counting the others as stalls.
  function automatic void set_write_period(input int period);
    write_period = (period < 1) ? 1 : period;
  endfunction

  function automatic void set_slow_bricks(input bit enable, input int delay);
    slow_bricks = enable;
    slow_delay = delay;
  endfunction

  function automatic void set_region(input int tile, input logic [26:0] brick, input logic [26:0] descriptors,
                                     input int count);
    brick_base[tile] = brick;
    desc_base[tile] = descriptors;
    desc_count[tile] = count;
  endfunction

  // forget the results of the last job
  function automatic void clear_record();
    for (int beat = 0; beat < BEATS; beat++)
      written_flag[beat] = 1'b0;
    read_requests = 0;
    read_beats = 0;
    write_requests = 0;
    write_beats = 0;
    acks_sent = 0;
    first_write_cycle = -1;
    last_write_cycle = -1;
    first_request_cycle = -1;
    unused_permits = 0;
    permits_since_beat = 0;
    mismatches = 0;
    duplicates = 0;
    unexpected = 0;
    for (int tile = 0; tile < 4; tile++) begin
      brick_beats[tile] = 0;
      desc_beats[tile] = 0;
    end
    burst_address.delete();
    burst_length.delete();
  endfunction

  // cancel everything in flight, as the far side does in a core reset
  function automatic void drop_traffic();
    read_address.delete();
    read_length.delete();
    read_due.delete();
    read_beat = 0;
    slow_wait = 0;
    read_ready_now = 1'b0;
    read_ready_1 = 1'b0;
    read_ready_2 = 1'b0;
    response_ready_1 = 1'b0;
    write_address.delete();
    write_length.delete();
    write_beat = 0;
    ack_due.delete();
    last_ack_due = 0;
    request_ready_now = 1'b0;
    request_ready_1 = 1'b0;
    request_ready_2 = 1'b0;
    data_ready_now = 1'b0;
    data_ready_1 = 1'b0;
    data_ready_2 = 1'b0;
    for (int channel = 0; channel < 4; channel++)
      stall_left[channel] = 0;
    // bursts that were cut count as acknowledged so that the next job starts even
    acks_sent = write_requests;
  endfunction

  // read one hex file of 256-bit beats
  task automatic read_beats_file(input string path, input bit into_expect, output int count);
    int          handle;
    int          address;
    int          fields;
    int          last;
    string       line;
    logic [255:0] word;

    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    address = 0;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      // trim line end and spaces
      last = line.len() - 1;
      while (last >= 0 && (line.getc(last) == "\n" || line.getc(last) == "\r" || line.getc(last) == " "))
        last--;
      if (last < 0)
        continue;
      line = line.substr(0, last);
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.getc(0) == "@") begin
        fields = $sscanf(line, "@%h", address);
        if (fields != 1)
          fail($sformatf("%s: unreadable address line '%s'", path, line));
        continue;
      end
      if (line.len() != 64)
        fail($sformatf("%s: line '%s' is not one 64-digit beat", path, line));
      fields = $sscanf(line, "%h", word);
      if (fields != 1)
        fail($sformatf("%s: unreadable beat '%s'", path, line));
      if (address < 0 || address >= BEATS)
        fail($sformatf("%s: beat address %0h outside the memory window", path, address));
      if (into_expect) begin
        if (expect_flag[address])
          fail($sformatf("%s: beat %0h given twice", path, address));
        expected[address] = word;
        expect_flag[address] = 1'b1;
      end else begin
        contents[address] = word;
      end
      address++;
      count++;
    end
    $fclose(handle);
  endtask

  // load a case directory
  task automatic load_case(input string directory);
    int memory_count;
    for (int beat = 0; beat < BEATS; beat++) begin
      contents[beat] = '0;
      expect_flag[beat] = 1'b0;
    end
    read_beats_file({directory, "/mem.hex"}, 1'b0, memory_count);
    read_beats_file({directory, "/expect.hex"}, 1'b1, expected_beats);
    if (memory_count == 0 || expected_beats == 0)
      fail($sformatf("%s: empty memory image or expected result", directory));
    clear_record();
  endtask

  // true when both write readies stay 1
  function automatic bit writes_unstalled();
    return stall_chance[WRITE_REQUEST] == 0 && stall_chance[WRITE_DATA] == 0 && write_period == 1;
  endfunction

  function automatic int missing_beats();
    int missing = 0;
    for (int beat = 0; beat < BEATS; beat++)
      if (expect_flag[beat] && !written_flag[beat])
        missing++;
    return missing;
  endfunction

  function automatic int reads_outstanding();
    return read_address.size();
  endfunction

  function automatic int acks_outstanding();
    return write_requests - acks_sent;
  endfunction

  function automatic bit slow_point(input logic [26:0] address);
    if (!slow_bricks)
      return 1'b0;
    for (int tile = 0; tile < 4; tile++)
      if (address == brick_base[tile] || address == brick_base[tile] + 27'd255)
        return 1'b1;
    return 1'b0;
  endfunction

  // count beats of each tile's brick and descriptor list
  function automatic void count_read(input logic [26:0] address);
    for (int tile = 0; tile < 4; tile++) begin
      if (address - brick_base[tile] < 27'd256)
        brick_beats[tile]++;
      if (address - desc_base[tile] < 27'(desc_count[tile]))
        desc_beats[tile]++;
    end
  endfunction

  // check and store one written beat
  function automatic void record_write(input logic [26:0] full_address, input logic [255:0] data);
    logic [13:0] address;
    if (full_address >= 27'(BEATS))
      fail($sformatf("write beat to %0h outside the memory window", full_address));
    address = full_address[13:0];
    if (!expect_flag[address]) begin
      unexpected++;
      if (unexpected <= REPORT_LIMIT)
        $display("memory: unexpected write to beat %0h", address);
    end else if (written_flag[address]) begin
      duplicates++;
      if (duplicates <= REPORT_LIMIT)
        $display("memory: beat %0h written twice", address);
    end else if (data !== expected[address]) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("memory: beat %0h is %h, expected %h", address, data, expected[address]);
    end
    written_flag[address] = 1'b1;
    contents[address] = data;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_traffic();
      mrd_req_ready <= 1'b0;
      mrd_rsp_valid <= 1'b0;
      mrd_rsp_data <= '0;
      mwr_req_ready <= 1'b0;
      mwr_data_ready <= 1'b0;
      mwr_ack <= 1'b0;
      run_edges = 0;

      // check the ports rest once the reset has reached them, from the first reset after power-up on
      if (clk && released) begin
        reset_edges++;
        if (reset_edges > 6 && (mrd_req_valid || mrd_rsp_ready || mwr_req_valid || mwr_data_valid))
          fail($sformatf("memory port active %0d cycles into a core reset: mrd_req_valid %0b, mrd_rsp_ready %0b, mwr_req_valid %0b, mwr_data_valid %0b",
                         reset_edges, mrd_req_valid, mrd_rsp_ready, mwr_req_valid, mwr_data_valid));
      end
    end else begin
      logic [26:0] address;
      logic        send;
      int          delay;

      cycle++;
      reset_edges = 0;
      released = 1'b1;
      run_edges++;

      // read requests
      if (mrd_req_valid) begin
        if (!read_ready_2)
          fail("mrd_req_valid without mrd_req_ready two cycles before");
        if (read_address.size() >= read_depth)
          fail("read request queue overflow");
        read_address.push_back(mrd_req_addr);
        read_length.push_back(mrd_req_len);
        delay = read_latency;
        if (read_latency_max > read_latency)
          delay += int'(next_random() % 32'(read_latency_max - read_latency + 1));
        read_due.push_back(cycle + longint'(delay));
        read_requests++;
        if (read_address.size() > read_depth_peak)
          read_depth_peak = read_address.size();
      end
      read_ready_2 = read_ready_1;
      read_ready_1 = read_ready_now;
      read_ready_now = !stalled(READ_REQUEST) &&
                       (read_address.size() + int'(read_ready_1) + int'(read_ready_2) < read_depth);
      mrd_req_ready <= read_ready_now;

      // response ready rule
      if (run_edges > 16 && !mrd_rsp_ready)
        fail("mrd_rsp_ready is 0 while the core is out of reset");

      // read responses in request order
      send = 1'b0;
      address = '0;
      if (response_ready_1 && read_address.size() > 0 && cycle >= read_due[0]) begin
        address = read_address[0] + 27'(read_beat);
        if (slow_point(address) && slow_wait < slow_delay)
          slow_wait++;
        else if (!stalled(READ_RESPONSE))
          send = 1'b1;
      end
      response_ready_1 = mrd_rsp_ready;
      if (send) begin
        if (address >= 27'(BEATS))
          fail($sformatf("read of beat %0h outside the memory window", address));
        mrd_rsp_data <= contents[address[13:0]];
        count_read(address);
        read_beats++;
        slow_wait = 0;
        read_beat++;
        if (read_beat > int'(read_length[0])) begin
          read_beat = 0;
          void'(read_address.pop_front());
          void'(read_length.pop_front());
          void'(read_due.pop_front());
        end
      end
      mrd_rsp_valid <= send;

      // write requests
      if (mwr_req_valid) begin
        if (!request_ready_2)
          fail("mwr_req_valid without mwr_req_ready two cycles before");
        if (write_address.size() >= QUEUE_DEPTH)
          fail("write request queue overflow");
        if (write_requests == 0)
          first_request_cycle = cycle;
        write_address.push_back(mwr_req_addr);
        write_length.push_back(mwr_req_len);
        burst_address.push_back(mwr_req_addr);
        burst_length.push_back(mwr_req_len);
        write_requests++;
      end
      request_ready_2 = request_ready_1;
      request_ready_1 = request_ready_now;
      request_ready_now = !stalled(WRITE_REQUEST) &&
                          (write_address.size() + int'(request_ready_1) + int'(request_ready_2) < QUEUE_DEPTH);
      mwr_req_ready <= request_ready_now;

      // Count the permitted cycles without a beat between the job's first and last beats.
      if (mwr_data_valid) begin
        unused_permits += permits_since_beat;
        permits_since_beat = 0;
      end else if (data_ready_2 && write_beats > 0) begin
        permits_since_beat++;
      end

      // write data
      if (mwr_data_valid) begin
        if (!data_ready_2)
          fail("mwr_data_valid without mwr_data_ready two cycles before");
        if (write_address.size() == 0)
          fail("write data beat before its burst request");
        record_write(write_address[0] + 27'(write_beat), mwr_data);
        if (write_beats == 0)
          first_write_cycle = cycle;
        last_write_cycle = cycle;
        write_beats++;
        write_beat++;
        if (write_beat > int'(write_length[0])) begin
          write_beat = 0;
          void'(write_address.pop_front());
          void'(write_length.pop_front());
          delay = ack_delay_min + int'(next_random() % 32'(ack_delay_max - ack_delay_min + 1));
          last_ack_due = (cycle + longint'(delay) > last_ack_due) ? cycle + longint'(delay) : last_ack_due + 1;
          ack_due.push_back(last_ack_due);
        end
      end
      data_ready_2 = data_ready_1;
      data_ready_1 = data_ready_now;
      data_ready_now = !stalled(WRITE_DATA) && !(mwr_data_valid && write_beats == gap_beat) &&
                       (cycle % longint'(write_period) == 0);
      mwr_data_ready <= data_ready_now;

      // one acknowledge per burst, in order
      if (ack_due.size() > 0 && ack_due[0] <= cycle + 1) begin
        void'(ack_due.pop_front());
        acks_sent++;
        mwr_ack <= 1'b1;
      end else begin
        mwr_ack <= 1'b0;
      end
    end
  end

endmodule
