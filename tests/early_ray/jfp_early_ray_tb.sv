// Early rays into SE and the core's reset gate

`timescale 1ns/1ps

module jfp_early_ray_tb;

  localparam real DRIVE_DELAY = 0.1;
  localparam int  SPAN = 15 * 65536;

  jfp_top_tb bench ();

  logic         drive_valid = 1'b0;
  logic [191:0] drive_data = '0;
  logic [191:0] rays [$];
  logic         ready_history [$];
  longint       cycle = 0;
  longint       start_cycle = -1;
  longint       fill_end_cycle = -1;
  longint       first_ready_cycle = -1;
  int           sent = 0;
  int           sent_during_fill = 0;
  int           check_from = 2;

  function automatic void fail(input string reason);
    bench.fail($sformatf("early rays: %s", reason));
  endfunction

  function automatic bit inside_brick(input logic [31:0] position);
    return $signed(position) >= 0 && $signed(position) < SPAN;
  endfunction

  // Turn SE's descriptors into ray states as the dispatcher does.
  function automatic void build_rays();
    logic [255:0] beat;
    int           count;
    rays.delete();
    for (int index = 0; index < bench.early_ray_count; index++) begin
      beat = bench.memory.contents[int'(bench.case_desc[3]) + index];
      count = int'(beat[219:208]);
      if (count == 0 || !inside_brick(beat[31:0]) || !inside_brick(beat[63:32]) || !inside_brick(beat[95:64]))
        continue;
      rays.push_back({8'd0, beat[239:224], beat[219:208], beat[203:192], beat[183:160], beat[151:128], beat[119:96],
                      beat[87:64], beat[55:32], beat[23:0]});
    end
  endfunction

  // The self-test starts the check in the cycle after cfg_start, where SE still shows the last job's ready.
  initial begin
    bench.ray_driver_present = 1'b1;
    void'($value$plusargs("check_from=%d", check_from));
  end

  // drive SE's ray_in port in place of the dispatcher while a job with early rays runs
  initial begin
    wait (bench.early_rays_armed);
    force bench.dut.u_tile_se.ray_in_valid = drive_valid;
    force bench.dut.u_tile_se.ray_in_data = drive_data;
    wait (!bench.early_rays_armed);
    release bench.dut.u_tile_se.ray_in_valid;
    release bench.dut.u_tile_se.ray_in_data;
  end

  // Every value is read just after the edge, so it is the one of the cycle that the edge begins.
  always @(posedge bench.clk) begin
    #(DRIVE_DELAY);
    cycle++;
    drive_valid = 1'b0;
    if (bench.early_rays_armed) begin
      if (bench.dut.ray_in_valid[3])
        fail("the dispatcher offers SE a ray, so the driver cannot own its port");

      // the job's start: hold every ray from here on
      if (bench.dut.u_tile_se.cfg_start && start_cycle < 0) begin
        start_cycle = cycle;
        build_rays();
        ready_history.delete();
        $display("%10.1f ns  early rays: cfg_start, %0d rays held for SE", $realtime, rays.size());
      end

      if (start_cycle >= 0) begin
        // ray_in_ready stays 0 from the second cycle after cfg_start through the fill write of word 255
        if (fill_end_cycle < 0 && bench.dut.u_tile_se.fill_valid && bench.dut.u_tile_se.fill_addr == 8'd255)
          fill_end_cycle = cycle;
        if (cycle == start_cycle + 1)
          $display("%10.1f ns  early rays: ray_in_ready %b in the cycle after cfg_start", $realtime,
                   bench.dut.u_tile_se.ray_in_ready);
        if (cycle >= start_cycle + check_from && (fill_end_cycle < 0 || cycle <= fill_end_cycle) &&
            bench.dut.u_tile_se.ray_in_ready !== 1'b0)
          fail($sformatf("ray_in_ready is 1 in cycle %0d after cfg_start, before the fill of word 255",
                         cycle - start_cycle));
        if (first_ready_cycle < 0 && bench.dut.u_tile_se.ray_in_ready === 1'b1 && cycle >= start_cycle + 2) begin
          first_ready_cycle = cycle;
          $display("%10.1f ns  early rays: ray_in_ready rises %0d cycles after cfg_start and %0d after the fill of word 255",
                   $realtime, cycle - start_cycle, cycle - fill_end_cycle);
        end

        // send one ray in each cycle that ready permitted two cycles before
        ready_history.push_back(bench.dut.u_tile_se.ray_in_ready);
        if (ready_history.size() > 2) begin
          if (ready_history.pop_front() === 1'b1 && sent < rays.size()) begin
            drive_valid = 1'b1;
            drive_data = rays[sent];
            sent++;
            if (fill_end_cycle < 0) begin
              sent_during_fill++;
              $display("%10.1f ns  early rays: ray %0d sent to SE in cycle %0d after cfg_start, before its fill ends",
                       $realtime, sent - 1, cycle - start_cycle);
            end
          end
        end
      end
    end else if (start_cycle >= 0 && sent != rays.size()) begin
      fail($sformatf("%0d of %0d rays sent to SE by the end of the job", sent, rays.size()));
    end else if (start_cycle >= 0 && sent_during_fill == 0) begin
      fail("no ray reached SE before its fill ended");
    end
  end

  // Core reset gate

  // hresetn reaches the clk registers that START enables (busy, job_start and the settings copy) only through
  // core_cross_rst_n, and hresetn resets none of them, so the gate may change only at a clk edge. A fall between
  // edges reaches those registers through an enable tree with a different delay to each, which a zero-delay
  // simulation cannot show. rst_n may still drop the gate at any time, because a core reset cancels the job.
  real clk_rise_time = -1.0;
  int  start_cycle_falls = 0;

  always @(posedge bench.clk)
    clk_rise_time = $realtime;

  always @(bench.dut.u_reset_sync.core_cross_rst_n)
    if ($realtime > 0.0 && bench.rst_n === 1'b1 && $realtime != clk_rise_time)
      bench.fail($sformatf("reset gate: core_cross_rst_n went to %b %0.3f ns after a clk edge, with rst_n at 1",
                           bench.dut.u_reset_sync.core_cross_rst_n, $realtime - clk_rise_time));

  // report each hresetn fall in the clk cycle in which a START reaches job control
  always @(negedge bench.hresetn)
    if ($realtime > 0.0 && bench.dut.u_job_control.start_sync !== bench.dut.u_job_control.start_seen) begin
      start_cycle_falls++;
      $display("%10.1f ns  reset gate: hresetn fell %0.3f ns after the clk edge, in the cycle that takes a START",
               $realtime, $realtime - clk_rise_time);
    end

  function automatic bit test_listed(input string name);
    string list = {",", bench.test_name, ","};
    string key = {",", name, ","};
    for (int index = 0; index + key.len() <= list.len(); index++)
      if (list.substr(index, index + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  final begin
    if (test_listed("early_ray") && start_cycle < 0 && !bench.failed)
      $display("BENCH FAIL early rays: no job with early rays ran");
    if (test_listed("reset_start_edge") && start_cycle_falls == 0 && !bench.failed)
      $display("BENCH FAIL reset gate: hresetn never fell in the clk cycle that takes a START");
  end

endmodule
