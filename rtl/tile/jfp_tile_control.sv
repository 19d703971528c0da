// Tile control

module jfp_tile_control (
    input  logic         clk,
    input  logic         rst_n,

    // configuration and strap ports
    input  logic [1:0]   tile_index,
    input  logic         cfg_start,
    input  logic         cfg_mode,
    input  logic [1:0]   cfg_axis,
    input  logic         cfg_dir,
    input  logic         cfg_snapshot,

    // fill and drain ports
    input  logic         fill_valid,
    input  logic [7:0]   fill_addr,
    input  logic [255:0] fill_data,
    input  logic         drain_valid,
    input  logic [7:0]   drain_addr,

    // tile activity
    input  logic         sample_issued,
    input  logic         activity,

    // job settings
    output logic         mode,
    output logic [1:0]   axis,
    output logic         direction,
    output logic         has_next,
    output logic         row_downstream,
    output logic         row_upstream,
    output logic         job_start,
    output logic         issue_open,
    output logic         accept_rays,

    // fill and drain toward the banks
    output logic         bank_fill_valid,
    output logic [7:0]   bank_fill_addr,
    output logic [255:0] bank_fill_data,
    output logic         bank_drain_valid,
    output logic [7:0]   bank_drain_addr,

    // status ports
    output logic         status_busy,
    output logic         status_loaded,
    output logic [31:0]  status_samples,
    output logic [31:0]  status_cycles
);

    logic [1:0]  tile_index_q;
    logic        start_q;
    logic        mode_q;
    logic [1:0]  axis_q;
    logic        direction_q;
    logic        snapshot_q;
    logic        start_accept;
    logic        phase;
    logic        snapshot_pending;
    logic [31:0] samples;
    logic [31:0] cycles;

    // port registers
    // Port registers have no reset, so no gate stands between a pin and its flop. The top holds
    // these pulses at 0 during reset, and every register they feed has its own reset.
    always_ff @(posedge clk) begin
        start_q          <= cfg_start;
        snapshot_q       <= cfg_snapshot;
        bank_fill_valid  <= fill_valid;
        bank_drain_valid <= drain_valid;
        tile_index_q     <= tile_index;
        mode_q           <= cfg_mode;
        axis_q           <= cfg_axis;
        direction_q      <= cfg_dir;
        bank_fill_addr   <= fill_addr;
        bank_fill_data   <= fill_data;
        bank_drain_addr  <= drain_addr;
    end

    // job settings, taken only while idle
    assign start_accept = start_q && !activity;

    // ray admission
    assign accept_rays = status_loaded && !start_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode      <= 1'b0;
            axis      <= '0;
            direction <= 1'b0;
            job_start <= 1'b0;
        end else begin
            job_start <= start_accept;
            if (start_accept) begin
                mode      <= mode_q;
                axis      <= axis_q;
                direction <= direction_q;
            end
        end
    end

    // chain neighbors
    assign has_next       = direction ? tile_index_q != 2'd0 : tile_index_q != 2'd3;
    assign row_downstream = direction ? tile_index_q == 2'd2 : tile_index_q == 2'd1;
    assign row_upstream   = direction ? tile_index_q == 2'd1 : tile_index_q == 2'd2;

    // brick loaded
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_loaded <= 1'b0;
        end else if (start_accept) begin
            status_loaded <= 1'b0;
        end else if (bank_fill_valid && bank_fill_addr == 8'd255) begin
            status_loaded <= 1'b1;
        end
    end

    // issue phase and busy
    // Backprojection issues only in the first cycle of each period. The permission is registered
    // one cycle ahead, so the mode does not fan out into the issue logic.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase       <= 1'b0;
            issue_open  <= 1'b1;
            status_busy <= 1'b0;
        end else begin
            phase       <= !phase;
            issue_open  <= !(start_accept ? mode_q : mode) || phase;
            status_busy <= activity;
        end
    end

    // counters and snapshot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            samples          <= '0;
            cycles           <= '0;
            snapshot_pending <= 1'b0;
            status_samples   <= '0;
            status_cycles    <= '0;
        end else begin
            samples <= samples + 32'(sample_issued);
            cycles  <= cycles + 32'd1;
            if (snapshot_pending && !phase) begin
                snapshot_pending <= 1'b0;
                status_samples   <= samples;
                status_cycles    <= cycles;
            end else if (snapshot_q) begin
                snapshot_pending <= 1'b1;
            end
        end
    end

endmodule
