// Link receiver

module jfp_link_rx #(
    parameter  int WIDTH = 184,
    localparam int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             accept,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             head_take,
    output logic             busy
);

    logic                        in_valid_q;
    logic [WIDTH-1:0]            in_data_q;
    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [1:0]                  write_ptr;
    logic [1:0]                  read_ptr;
    logic [2:0]                  count;
    logic [1:0]                  ready_history;
    logic [3:0]                  claimed;

    // input register
    // The port register has no reset, so no gate stands between the pin and the flop. The sender
    // holds valid at 0 during reset, and the fifo pointers ignore it until reset ends.
    always_ff @(posedge clk) begin
        in_valid_q <= in_valid;
        in_data_q  <= in_data;
    end

    // fifo
    always_ff @(posedge clk) begin
        if (in_valid_q) begin
            entry[write_ptr] <= in_data_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            write_ptr <= write_ptr + 2'(in_valid_q);
            read_ptr  <= read_ptr + 2'(head_take);
            count     <= count + 3'(in_valid_q) - 3'(head_take);
        end
    end

    assign head_valid = count != '0;
    assign head_data  = entry[read_ptr];

    // Ready permits a transfer two cycles ahead, so every permit still in flight
    // and the word in the input register hold a place in the fifo.
    assign claimed = 4'(count) + 4'(in_valid_q) - 4'(head_take)
                   + 4'(in_ready) + 4'(ready_history[0]) + 4'(ready_history[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_ready      <= 1'b0;
            ready_history <= '0;
        end else begin
            in_ready      <= accept && claimed < 4'(DEPTH);
            ready_history <= {ready_history[0], in_ready};
        end
    end

    assign busy = in_valid_q || head_valid;

endmodule
