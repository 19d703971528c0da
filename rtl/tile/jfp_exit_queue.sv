// Exit queue

module jfp_exit_queue #(
    parameter  int LINK_DEPTH = 2,
    localparam int LINK_POINTER_BITS = LINK_DEPTH > 1 ? $clog2(LINK_DEPTH) : 1,
    localparam int LINK_COUNT_BITS = $clog2(LINK_DEPTH + 1)
) (
    input  logic         clk,
    input  logic         rst_n,

    // reservations at issue
    input  logic         reserve_result,
    input  logic         reserve_handoff,
    output logic         result_room,
    output logic         handoff_room,

    // entries from the issue stage
    input  logic         result_open,
    input  logic [11:0]  open_pixel,
    input  logic [3:0]   open_flags,
    input  logic         handoff_write,
    input  logic [183:0] handoff_data,

    // completed sums
    input  logic         sum_valid,
    input  logic [31:0]  sum_value,

    // result port
    output logic         result_valid,
    output logic [11:0]  result_pixel,
    output logic [31:0]  result_sum,
    output logic [3:0]   result_flags,
    input  logic         result_ready,

    // handoff toward the link transmitter
    output logic         handoff_valid,
    output logic [183:0] handoff_head,
    input  logic         handoff_take,

    output logic         busy
);

    localparam int RESULT_DEPTH = 4;

    logic [RESULT_DEPTH-1:0][11:0] entry_pixel;
    logic [RESULT_DEPTH-1:0][3:0]  entry_flags;
    logic [RESULT_DEPTH-1:0][31:0] entry_sum;
    logic [1:0]                    open_ptr;
    logic [2:0]                    sum_ptr;
    logic [2:0]                    result_read_ptr;
    logic [2:0]                    result_used;
    logic                          result_ready_q;
    logic                          result_send;

    logic [LINK_DEPTH-1:0][183:0]  entry_state;
    logic [LINK_POINTER_BITS-1:0]  handoff_write_ptr;
    logic [LINK_POINTER_BITS-1:0]  handoff_read_ptr;
    logic [LINK_COUNT_BITS-1:0]    handoff_stored;
    logic [LINK_COUNT_BITS-1:0]    handoff_used;

    // reservation counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_used  <= '0;
            handoff_used <= '0;
        end else begin
            result_used  <= result_used + 3'(reserve_result) - 3'(result_send);
            handoff_used <= handoff_used + LINK_COUNT_BITS'(reserve_handoff) - LINK_COUNT_BITS'(handoff_take);
        end
    end

    assign result_room  = result_used < 3'(RESULT_DEPTH);
    assign handoff_room = handoff_used < LINK_COUNT_BITS'(LINK_DEPTH);

    // result entries
    // Pixel and flags are written at issue and the sum when it completes, both in issue order.
    always_ff @(posedge clk) begin
        if (result_open) begin
            entry_pixel[open_ptr] <= open_pixel;
            entry_flags[open_ptr] <= open_flags;
        end
        if (sum_valid) begin
            entry_sum[sum_ptr[1:0]] <= sum_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_ptr        <= '0;
            sum_ptr         <= '0;
            result_read_ptr <= '0;
        end else begin
            open_ptr        <= open_ptr + 2'(result_open);
            sum_ptr         <= sum_ptr + 3'(sum_valid);
            result_read_ptr <= result_read_ptr + 3'(result_send);
        end
    end

    // result port register
    always_ff @(posedge clk) begin
        result_ready_q <= result_ready;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= result_send;
        end
    end

    assign result_send = result_ready_q && result_read_ptr != sum_ptr;

    always_ff @(posedge clk) begin
        result_pixel <= entry_pixel[result_read_ptr[1:0]];
        result_flags <= entry_flags[result_read_ptr[1:0]];
        result_sum   <= entry_sum[result_read_ptr[1:0]];
    end

    // handoff entries
    always_ff @(posedge clk) begin
        if (handoff_write) begin
            entry_state[handoff_write_ptr] <= handoff_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            handoff_write_ptr <= '0;
            handoff_read_ptr  <= '0;
            handoff_stored    <= '0;
        end else begin
            if (handoff_write) begin
                handoff_write_ptr <= handoff_write_ptr == LINK_POINTER_BITS'(LINK_DEPTH - 1) ? '0
                                   : handoff_write_ptr + 1'b1;
            end
            if (handoff_take) begin
                handoff_read_ptr <= handoff_read_ptr == LINK_POINTER_BITS'(LINK_DEPTH - 1) ? '0
                                  : handoff_read_ptr + 1'b1;
            end
            handoff_stored <= handoff_stored + LINK_COUNT_BITS'(handoff_write) - LINK_COUNT_BITS'(handoff_take);
        end
    end

    assign handoff_valid = handoff_stored != '0;
    assign handoff_head  = entry_state[handoff_read_ptr];

    assign busy = result_used != '0 || handoff_used != '0 || result_valid;

endmodule
