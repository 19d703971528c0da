// Interpolator and ray sums

module jfp_interpolator #(
    parameter  int RAY_SLOTS = 8,
    localparam int SLOT_BITS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [7:0][15:0]     multiplicand,
    input  logic [7:0][9:0]      weight,
    input  logic                 contribution_clear,
    output logic [7:0][15:0]     contribution,
    input  logic                 accumulate_restart,
    input  logic [SLOT_BITS-1:0] accumulate_slot,
    input  logic                 accumulate_valid,
    input  logic                 accumulate_last,
    output logic                 sum_valid,
    output logic [SLOT_BITS-1:0] sum_slot,
    output logic [31:0]          sum_value
);

    logic [7:0][20:0]        partial_low;
    logic [7:0][20:0]        partial_high;
    logic [7:0][25:0]        product;
    logic [1:0][27:0]        pair_sum;
    logic [19:0]             sample;
    logic [31:0]             prior;
    logic [SLOT_BITS-1:0]    slot;
    logic [31:0]             total;
    logic [31:0]             sums [RAY_SLOTS];

    // multiply, two 16x5 partial products
    // The operand registers already hold the ray value (backprojection) or the voxel (forward).
    for (genvar bank = 0; bank < 8; bank++) begin : g_multiplier
        always_ff @(posedge clk) begin
            partial_low[bank]  <= $signed(multiplicand[bank]) * $signed({1'b0, weight[bank][4:0]});
            partial_high[bank] <= $signed(multiplicand[bank]) * $signed({1'b0, weight[bank][9:5]});
        end

        always_ff @(posedge clk) begin
            if (contribution_clear) begin
                product[bank] <= '0;
            end else begin
                product[bank] <= {{5{partial_low[bank][20]}}, partial_low[bank]} + {partial_high[bank], 5'b0};
            end
        end

        assign contribution[bank] = product[bank][24:9];
    end

    // adder tree, eight to two
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 2; pair++) begin
            pair_sum[pair] <= 28'($signed(product[4 * pair]))     + 28'($signed(product[4 * pair + 1]))
                            + 28'($signed(product[4 * pair + 2])) + 28'($signed(product[4 * pair + 3]));
        end
    end

    // adder tree, two to one, and scale
    always_ff @(posedge clk) begin
        sample <= 20'(($signed({pair_sum[0][27], pair_sum[0]}) + $signed({pair_sum[1][27], pair_sum[1]})) >>> 9);
    end

    // fetch the running sum of the slot
    always_ff @(posedge clk) begin
        prior <= '0;
        if (!accumulate_restart) begin
            for (int index = 0; index < RAY_SLOTS; index++) begin
                if (accumulate_slot == SLOT_BITS'(index)) begin
                    prior <= sums[index];
                end
            end
        end
        slot <= accumulate_slot;
    end

    // accumulate
    assign total = prior + 32'($signed(sample));

    always_ff @(posedge clk) begin
        for (int index = 0; index < RAY_SLOTS; index++) begin
            if (accumulate_valid && slot == SLOT_BITS'(index)) begin
                sums[index] <= total;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= accumulate_valid && accumulate_last;
        end
    end

    always_ff @(posedge clk) begin
        sum_slot  <= slot;
        sum_value <= total;
    end

endmodule
