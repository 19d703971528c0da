// Link receiver

module jfp_link_rx #(
    parameter  int WIDTH = 184,
    parameter  int SIDES = 1,
    parameter  int DEPTH = 2,
    parameter  bit PAIRED = 1'b1,
    localparam int POINTER_BITS = $clog2(DEPTH),
    localparam int COUNT_BITS = $clog2(DEPTH + 1),
    localparam int CLAIM_BITS = $clog2(DEPTH + 5)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        accept,
    input  logic [SIDES-1:0]            side_select,
    input  logic [SIDES-1:0]            in_valid,
    input  logic [SIDES-1:0][WIDTH-1:0] in_data,
    output logic [SIDES-1:0]            in_ready,
    output logic                        head_valid,
    output logic [WIDTH-1:0]            head_data,
    input  logic                        head_take,
    output logic                        busy
);

    logic [SIDES-1:0]            in_valid_q;
    logic [SIDES-1:0][WIDTH-1:0] in_data_q;
    logic                        arrival_valid;
    logic [WIDTH-1:0]            arrival_data;
    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [POINTER_BITS-1:0]     write_ptr;
    logic [POINTER_BITS-1:0]     read_ptr;
    logic [COUNT_BITS-1:0]       count;
    logic                        permit;
    logic [1:0]                  permit_history;
    logic [CLAIM_BITS-1:0]       claimed;
    logic                        room;

    // input registers
    // The port registers have no reset, so no gate stands between a pin and its flop. Senders
    // hold valid at 0 during reset, and the fifo pointers ignore it until reset ends.
    always_ff @(posedge clk) begin
        in_valid_q <= in_valid;
        in_data_q  <= in_data;
    end

    // select the side that may send
    // Only the selected side is ever given ready, so nothing arrives on the other one.
    always_comb begin
        arrival_valid = 1'b0;
        arrival_data  = '0;
        for (int side = 0; side < SIDES; side++) begin
            arrival_valid |= side_select[side] && in_valid_q[side];
            arrival_data  |= side_select[side] ? in_data_q[side] : '0;
        end
    end

    // fifo
    always_ff @(posedge clk) begin
        if (arrival_valid) begin
            entry[write_ptr] <= arrival_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (arrival_valid) begin
                write_ptr <= write_ptr == POINTER_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
            end
            if (head_take) begin
                read_ptr <= read_ptr == POINTER_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
            end
            count <= count + COUNT_BITS'(arrival_valid) - COUNT_BITS'(head_take);
        end
    end

    assign head_valid = count != '0;
    assign head_data  = entry[read_ptr];

    // Ready permits a transfer two cycles ahead, so every permit still in flight
    // and the word in the input register hold a place in the fifo.
    assign permit  = |in_ready;
    assign claimed = CLAIM_BITS'(count) + CLAIM_BITS'(arrival_valid) - CLAIM_BITS'(head_take)
                   + CLAIM_BITS'(permit) + CLAIM_BITS'(permit_history[0]) + CLAIM_BITS'(permit_history[1]);

    // With PAIRED, a run of ready starts only with room for two transfers, so it always lasts two
    // cycles or more: the dispatcher waits for two ready cycles in a row, and alternating ones
    // would starve it. A link transmitter sends on every single permit, so the link receiver
    // gives ready whenever one entry is free.
    assign room = (permit || !PAIRED) ? claimed < CLAIM_BITS'(DEPTH) : claimed <= CLAIM_BITS'(DEPTH - 2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_ready       <= '0;
            permit_history <= '0;
        end else begin
            for (int side = 0; side < SIDES; side++) begin
                in_ready[side] <= accept && side_select[side] && room;
            end
            permit_history <= {permit_history[0], permit};
        end
    end

    assign busy = arrival_valid || head_valid;

endmodule
