// Scan flush testbench

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
    localparam int CHAINS = 13;
`else
    localparam int CHAINS = 8;
`endif
    localparam int MARGIN = 256;

    logic              clk = 1'b0;
    logic              hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Only the clocks and test controls are driven. In test mode the top hands rst_n and hresetn straight past its
    // reset synchronizers, so both are held released. Every other input is left open, because a shifting scan flop
    // ignores its D pin.
`ifdef SCAN_FLUSH_TOP
    jfp_top dut (
        .clk       (clk),
        .hclk      (hclk),
        .rst_n     (1'b1),
        .hresetn   (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    jfp_tile dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    string             clock_of [CHAINS];
    int                traced_length [CHAINS];
    int                traced_inverted [CHAINS];
    int                failures = 0;
    string             polarity_name [2] = '{"true", "inverted"};

    // read the traced chains
    task automatic read_trace();
        string path;
        string clock;
        int file;
        int chain;
        int length;
        int inverted;
        bit seen [CHAINS];
        if (!$value$plusargs("trace=%s", path)) $fatal(1, "scan_flush: no +trace=FILE given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "scan_flush: cannot open %s", path);
        while ($fscanf(file, "%d %s %d %d\n", chain, clock, length, inverted) == 4) begin
            if (chain < 0 || chain >= CHAINS || seen[chain]) $fatal(1, "scan_flush: %s lists chain %0d twice or out of range", path, chain);
            seen[chain] = 1'b1;
            clock_of[chain] = clock;
            traced_length[chain] = length;
            traced_inverted[chain] = inverted;
        end
        if (!$feof(file)) $fatal(1, "scan_flush: %s has an unreadable line", path);
        $fclose(file);
        foreach (seen[chain_index]) begin
            if (!seen[chain_index]) $fatal(1, "scan_flush: %s does not list chain %0d", path, chain_index);
            if (clock_of[chain_index] != "clk" && clock_of[chain_index] != "hclk")
                $fatal(1, "scan_flush: chain %0d runs on %s, which the testbench does not drive", chain_index, clock_of[chain_index]);
        end
    endtask

    // Shift the chains of one clock while the other clock stands still, so that a flop on the wrong clock breaks
    // its chain. The stream is a random part, then zeros, then ones, each longer than the longest chain. Both
    // streams are kept flat, one bit per chain and cycle.
    task automatic flush(input string clock);
        logic sent [];
        logic seen [];
        int part = 0;
        int cycles;
        int found;
        int unknown;
        int mismatches;
        int first_mismatch;
        logic polarity;
        bit agrees;

        foreach (clock_of[chain]) if (clock_of[chain] == clock && traced_length[chain] + MARGIN > part) part = traced_length[chain] + MARGIN;
        if (part == 0) return;
        cycles = 3 * part;
        sent = new[cycles * CHAINS];
        seen = new[cycles * CHAINS];
        $display("scan_flush: shifting %0d cycles on %s", cycles, clock);

        // shift
        for (int cycle = 0; cycle < cycles; cycle++) begin
            foreach (clock_of[chain]) begin
                if (clock_of[chain] != clock) scan_in[chain] = 1'b0;
                else if (cycle < part) scan_in[chain] = 1'($urandom);
                else scan_in[chain] = cycle >= 2 * part;
                sent[cycle * CHAINS + chain] = scan_in[chain];
            end
            #1;
            foreach (clock_of[chain]) seen[cycle * CHAINS + chain] = scan_out[chain];
            if (clock == "clk") clk = 1'b1; else hclk = 1'b1;
            #5;
            if (clock == "clk") clk = 1'b0; else hclk = 1'b0;
            #4;
            if (cycle % 1000 == 999) begin
                $display("scan_flush: %s cycle %0d of %0d", clock, cycle + 1, cycles);
                $fflush;
            end
        end

        // Find the delay and polarity under which the output repeats the input from the first delivered bit on.
        foreach (clock_of[chain]) begin
            if (clock_of[chain] != clock) continue;
            found = -1;
            polarity = 1'b0;
            for (int delay = 0; delay < part && found < 0; delay++) begin
                polarity = seen[delay * CHAINS + chain] ^ sent[chain];
                agrees = 1'b1;
                for (int cycle = delay; cycle < cycles && agrees; cycle++)
                    agrees = seen[cycle * CHAINS + chain] === (sent[(cycle - delay) * CHAINS + chain] ^ polarity);
                if (agrees) found = delay;
            end

            // count unknown bits once the chain is full
            unknown = 0;
            for (int cycle = found < 0 ? traced_length[chain] : found; cycle < cycles; cycle++)
                if (seen[cycle * CHAINS + chain] !== 1'b0 && seen[cycle * CHAINS + chain] !== 1'b1) unknown++;

            if (found < 0) begin
                mismatches = 0;
                first_mismatch = -1;
                for (int cycle = traced_length[chain]; cycle < cycles; cycle++) begin
                    if (seen[cycle * CHAINS + chain] !== (sent[(cycle - traced_length[chain]) * CHAINS + chain] ^ traced_inverted[chain][0])) begin
                        mismatches++;
                        if (first_mismatch < 0) first_mismatch = cycle;
                    end
                end
                $display("scan_flush: FAIL chain %0d on %s delivers no pattern: at the traced %0d flops, %0d of %0d bits differ, the first in cycle %0d",
                         chain, clock, traced_length[chain], mismatches, cycles - traced_length[chain], first_mismatch);
                failures++;
            end else begin
                $display("scan_flush: chain %2d on %s, %0d flops, %s (trace %0d, %s)", chain, clock, found,
                         polarity_name[polarity], traced_length[chain], polarity_name[traced_inverted[chain] != 0]);
                if (found != traced_length[chain] || polarity != traced_inverted[chain][0]) begin
                    $display("scan_flush: FAIL chain %0d differs from the trace", chain);
                    failures++;
                end
            end
            if (unknown > 0) begin
                $display("scan_flush: FAIL chain %0d puts %0d unknown bits on scan_out after it is full", chain, unknown);
                failures++;
            end
        end
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        read_trace();
        flush("clk");
        flush("hclk");
        if (failures == 0) $display("SCAN FLUSH PASS");
        else $display("SCAN FLUSH FAIL");
        $finish;
    end

endmodule
