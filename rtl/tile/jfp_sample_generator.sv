// Sample generator

module jfp_sample_generator #(
    parameter  int RAY_SLOTS = 8,
    localparam int SLOT_BITS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      mode,
    input  logic [1:0]                axis,
    input  logic                      direction,
    input  logic                      has_next,
    input  logic                      issue_open,

    // admission rule
    input  logic [2:0][24:0]          admit_next_position,
    input  logic [11:0]               admit_count,
    output logic [3:0]                admit_outcome,

    // slot issue
    input  logic [RAY_SLOTS-1:0]      slot_ready,
    input  logic [RAY_SLOTS-1:0][3:0] slot_outcome,
    output logic [RAY_SLOTS-1:0]      issue_grant,
    input  logic [183:0]              issue_state,
    input  logic                      issue_first,

    // exit queue
    input  logic                      result_room,
    input  logic                      handoff_room,
    output logic                      reserve_result,
    output logic                      reserve_handoff,
    output logic                      result_open,
    output logic [11:0]               open_pixel,
    output logic [3:0]                open_flags,
    output logic                      handoff_write,
    output logic [183:0]              handoff_data,

    // write-back
    output logic                      writeback_valid,
    output logic [SLOT_BITS-1:0]      writeback_slot,
    output logic [2:0][23:0]          writeback_position,
    output logic [11:0]               writeback_count,
    output logic [3:0]                writeback_outcome,

    // issue bundle
    output logic                      iss_valid,
    output logic [SLOT_BITS-1:0]      iss_slot,
    output logic                      iss_first,
    output logic                      iss_last,
    output logic [3:0]                iss_base_x,
    output logic [3:0]                iss_base_y,
    output logic [3:0]                iss_base_z,
    output logic [8:0]                iss_frac_x,
    output logic [8:0]                iss_frac_y,
    output logic [8:0]                iss_frac_z,
    output logic [15:0]               iss_value,

    output logic                      sample_issued,
    output logic                      busy
);

    localparam logic [24:0] FACE          = 25'd983040;
    localparam logic [24:0] FACE_TWICE    = 25'd1966080;
    localparam logic [24:0] FACE_NEGATIVE = 25'h1F10000;

    logic [RAY_SLOTS-1:0]      eligible;
    logic [RAY_SLOTS-1:0]      after_last;
    logic [RAY_SLOTS-1:0]      candidates;
    logic [SLOT_BITS-1:0]      last_slot;
    logic [SLOT_BITS-1:0]      grant_slot;
    logic [3:0]                grant_outcome;

    logic                      issue_valid;
    logic [SLOT_BITS-1:0]      issue_slot;
    logic                      issue_first_q;
    logic [3:0]                issue_outcome;
    logic [2:0][23:0]          issue_position;
    logic [2:0][23:0]          issue_step;
    logic [11:0]               issue_count;
    logic [11:0]               issue_pixel;
    logic [15:0]               issue_value;

    logic [2:0][24:0]          moved_position;
    logic [11:0]               moved_count;

    logic                      update_valid;
    logic [SLOT_BITS-1:0]      update_slot;
    logic [2:0][23:0]          update_position;
    logic [2:0][23:0]          update_step;
    logic [11:0]               update_count;

    logic                      rule_valid;
    logic [SLOT_BITS-1:0]      rule_slot;
    logic [2:0][23:0]          rule_position;
    logic [2:0][24:0]          rule_next_position;
    logic [11:0]               rule_count;

    // Outcome flags after a sample, in the result flag encoding (0 means the ray goes on).
    function automatic logic [3:0] end_rule(
        input logic [2:0][24:0] position,
        input logic [11:0]      count,
        input logic [1:0]       chain_axis,
        input logic             down,
        input logic             next_exists
    );
        logic [2:0]  below;
        logic [2:0]  above;
        logic [2:0]  in_brick;
        logic [2:0]  chain;
        logic [24:0] chain_position;
        logic        toward;
        logic        against;
        logic        converted_inside;
        logic        others_inside;

        below    = {position[2][24], position[1][24], position[0][24]};
        above    = ~below & {position[2] >= FACE, position[1] >= FACE, position[0] >= FACE};
        in_brick = ~below & ~above;

        chain          = chain_axis == 2'd0 ? 3'b001 : chain_axis == 2'd1 ? 3'b010 : 3'b100;
        chain_position = chain_axis == 2'd0 ? position[0] : chain_axis == 2'd1 ? position[1] : position[2];

        toward  = down ? |(chain & below) : |(chain & above);
        against = down ? |(chain & above) : |(chain & below);

        // The converted position stays inside only if the step crossed one brick.
        converted_inside = down ? chain_position >= FACE_NEGATIVE : chain_position < FACE_TWICE;
        others_inside    = &(in_brick | chain);

        if (count == 12'd1) begin
            end_rule = 4'b0010;
        end else if (&in_brick) begin
            end_rule = 4'b0000;
        end else if (next_exists && toward && converted_inside && others_inside) begin
            end_rule = 4'b0001;
        end else if (against) begin
            end_rule = 4'b1100;
        end else begin
            end_rule = 4'b0100;
        end
    endfunction

    assign admit_outcome = end_rule(admit_next_position, admit_count, axis, direction, has_next);

    // eligible slots
    // A last sample needs its result entry (forward) and its link entry (handoff) free. Backprojection
    // reserves no result entries and starts with none in use, so result_room stays 1 there.
    for (genvar slot = 0; slot < RAY_SLOTS; slot++) begin : g_eligible
        assign eligible[slot] = issue_open && slot_ready[slot]
                             && (slot_outcome[slot] == 4'b0000
                                 || (result_room && (!slot_outcome[slot][0] || handoff_room)));
    end

    // round-robin pick
    assign after_last  = {RAY_SLOTS{1'b1}} << (5'(last_slot) + 5'd1);
    assign candidates  = |(eligible & after_last) ? eligible & after_last : eligible;
    assign issue_grant = candidates & (~candidates + RAY_SLOTS'(1));

    always_comb begin
        grant_slot    = '0;
        grant_outcome = '0;
        for (int slot = 0; slot < RAY_SLOTS; slot++) begin
            grant_slot    |= issue_grant[slot] ? SLOT_BITS'(slot) : '0;
            grant_outcome |= issue_grant[slot] ? slot_outcome[slot] : '0;
        end
    end

    assign reserve_result  = |issue_grant && grant_outcome != 4'b0000 && !mode;
    assign reserve_handoff = |issue_grant && grant_outcome[0];

    // cycle 0: issue register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            last_slot   <= SLOT_BITS'(RAY_SLOTS - 1);
        end else begin
            issue_valid <= |issue_grant;
            if (|issue_grant) begin
                last_slot <= grant_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        issue_slot     <= grant_slot;
        issue_first_q  <= issue_first;
        issue_outcome  <= grant_outcome;
        issue_position <= issue_state[71:0];
        issue_step     <= issue_state[143:72];
        issue_pixel    <= issue_state[155:144];
        issue_count    <= issue_state[167:156];
        issue_value    <= issue_state[183:168];
    end

    assign sample_issued = issue_valid;

    // cycle 1: position split and update
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
        end else begin
            iss_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        iss_slot   <= issue_slot;
        iss_first  <= issue_first_q;
        iss_last   <= issue_outcome != 4'b0000;
        iss_base_x <= issue_position[0][19:16];
        iss_base_y <= issue_position[1][19:16];
        iss_base_z <= issue_position[2][19:16];
        iss_frac_x <= issue_position[0][15:7];
        iss_frac_y <= issue_position[1][15:7];
        iss_frac_z <= issue_position[2][15:7];
        iss_value  <= issue_value;
    end

    for (genvar a = 0; a < 3; a++) begin : g_move
        assign moved_position[a] = {issue_position[a][23], issue_position[a]}
                                 + {issue_step[a][23], issue_step[a]};
    end

    assign moved_count = issue_count - 12'd1;

    // exit entries
    assign result_open   = issue_valid && issue_outcome != 4'b0000 && !mode;
    assign open_pixel    = issue_pixel;
    assign open_flags    = issue_outcome;
    assign handoff_write = issue_valid && issue_outcome[0];
    assign handoff_data  = {issue_value, moved_count, issue_pixel, issue_step,
                            moved_position[2][23:0], moved_position[1][23:0], moved_position[0][23:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= issue_valid && issue_outcome == 4'b0000;
        end
    end

    // A ray that goes on lies inside the brick, so 24 bits hold its new position.
    always_ff @(posedge clk) begin
        update_slot     <= issue_slot;
        update_position <= {moved_position[2][23:0], moved_position[1][23:0], moved_position[0][23:0]};
        update_step     <= issue_step;
        update_count    <= moved_count;
    end

    // cycle 2: position after the following sample
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rule_valid <= 1'b0;
        end else begin
            rule_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        rule_slot     <= update_slot;
        rule_position <= update_position;
        rule_count    <= update_count;
    end

    for (genvar a = 0; a < 3; a++) begin : g_next
        always_ff @(posedge clk) begin
            rule_next_position[a] <= {1'b0, update_position[a]} + {update_step[a][23], update_step[a]};
        end
    end

    // cycle 3: end rule and write-back
    assign writeback_valid    = rule_valid;
    assign writeback_slot     = rule_slot;
    assign writeback_position = rule_position;
    assign writeback_count    = rule_count;
    assign writeback_outcome  = end_rule(rule_next_position, rule_count, axis, direction, has_next);

    assign busy = issue_valid || iss_valid || update_valid || rule_valid;

endmodule
