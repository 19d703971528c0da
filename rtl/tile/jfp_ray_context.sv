// Ray-context file

module jfp_ray_context #(
    parameter  int RAY_SLOTS = 8,
    localparam int SLOT_BITS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_enable,

    // admission sources
    input  logic                      link_valid,
    input  logic [183:0]              link_data,
    output logic                      link_take,
    input  logic                      ray_valid,
    input  logic [183:0]              ray_data,
    output logic                      ray_take,

    // admission rule
    output logic [2:0][24:0]          admit_next_position,
    output logic [11:0]               admit_count,
    input  logic [3:0]                admit_outcome,

    // issue
    output logic [RAY_SLOTS-1:0]      slot_ready,
    output logic [RAY_SLOTS-1:0][3:0] slot_outcome,
    input  logic [RAY_SLOTS-1:0]      issue_grant,
    output logic [183:0]              issue_state,
    output logic                      issue_first,

    // write-back
    input  logic                      writeback_valid,
    input  logic [SLOT_BITS-1:0]      writeback_slot,
    input  logic [2:0][23:0]          writeback_position,
    input  logic [11:0]               writeback_count,
    input  logic [3:0]                writeback_outcome,

    output logic                      busy
);

    logic                        source_valid;
    logic [183:0]                source_data;
    logic [2:0][24:0]            source_next_position;

    logic                        admit_valid;
    logic [183:0]                admit_state;
    logic                        admit_load;
    logic                        admit_write;
    logic [RAY_SLOTS-1:0]        free_slot;
    logic [RAY_SLOTS-1:0]        admit_target;

    logic [RAY_SLOTS-1:0]        occupied;
    logic [RAY_SLOTS-1:0][2:0]   recent;
    logic [RAY_SLOTS-1:0][183:0] granted_state;
    logic [RAY_SLOTS-1:0]        granted_first;

    // source select, links first
    assign source_valid = link_valid || ray_valid;
    assign source_data  = link_valid ? link_data : ray_data;

    assign admit_load = !admit_valid || admit_write;
    assign link_take  = admit_load && link_valid;
    assign ray_take   = admit_load && !link_valid && ray_valid;

    for (genvar a = 0; a < 3; a++) begin : g_move
        assign source_next_position[a] = {source_data[24*a+23], source_data[24*a +: 24]}
                                       + {source_data[72+24*a+23], source_data[72+24*a +: 24]};
    end

    // admission register, first end rule
    assign free_slot    = ~occupied;
    assign admit_target = free_slot & (~free_slot + RAY_SLOTS'(1));
    assign admit_write  = admit_valid && |free_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            admit_valid <= 1'b0;
        end else if (admit_load) begin
            admit_valid <= source_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (admit_load) begin
            admit_state         <= source_data;
            admit_next_position <= source_next_position;
        end
    end

    assign admit_count = admit_state[167:156];

    // slot state
    for (genvar slot = 0; slot < RAY_SLOTS; slot++) begin : g_slot
        logic        admit_here;
        logic        writeback_here;
        logic        march_clk;
        logic        ray_clk;
        logic [71:0] position;
        logic [11:0] count;
        logic [3:0]  outcome;
        logic        first;
        logic [71:0] step;
        logic [11:0] pixel;
        logic [15:0] value;

        assign admit_here     = admit_write && admit_target[slot];
        assign writeback_here = writeback_valid && writeback_slot == SLOT_BITS'(slot);

        jfp_clock_gate u_march_gate (
            .clk         (clk),
            .enable      (admit_here || writeback_here),
            .test_enable (test_enable),
            .gated_clk   (march_clk)
        );

        jfp_clock_gate u_ray_gate (
            .clk         (clk),
            .enable      (admit_here),
            .test_enable (test_enable),
            .gated_clk   (ray_clk)
        );

        // position, count and next outcome
        always_ff @(posedge march_clk) begin
            position <= admit_here ? admit_state[71:0] : writeback_position;
            count    <= admit_here ? admit_state[167:156] : writeback_count;
            outcome  <= admit_here ? admit_outcome : writeback_outcome;
            first    <= admit_here;
        end

        // step, pixel and value
        always_ff @(posedge ray_clk) begin
            step  <= admit_state[143:72];
            pixel <= admit_state[155:144];
            value <= admit_state[183:168];
        end

        // occupancy and the last three issue cycles
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                occupied[slot] <= 1'b0;
                recent[slot]   <= '0;
            end else begin
                if (admit_here) begin
                    occupied[slot] <= 1'b1;
                end else if (issue_grant[slot] && outcome != 4'b0000) begin
                    occupied[slot] <= 1'b0;
                end
                recent[slot] <= {recent[slot][1:0], issue_grant[slot]};
            end
        end

        assign slot_ready[slot]    = occupied[slot] && recent[slot] == '0;
        assign slot_outcome[slot]  = outcome;
        assign granted_state[slot] = issue_grant[slot] ? {value, count, pixel, step, position} : '0;
        assign granted_first[slot] = issue_grant[slot] && first;
    end

    // issue read
    always_comb begin
        issue_state = '0;
        for (int slot = 0; slot < RAY_SLOTS; slot++) begin
            issue_state |= granted_state[slot];
        end
    end

    assign issue_first = |granted_first;

    assign busy = admit_valid || |occupied;

endmodule
