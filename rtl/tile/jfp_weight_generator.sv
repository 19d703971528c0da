// Trilinear weight generator

module jfp_weight_generator (
    input  logic            clk,
    input  logic [2:0]      base_parity,
    input  logic [8:0]      frac_x,
    input  logic [8:0]      frac_y,
    input  logic [8:0]      frac_z,
    output logic [7:0][9:0] weight
);

    // Lower-corner products are derived from the upper one, because
    // floor((512 - f) * g / 512) = g - ceil(f * g / 512), which keeps both levels exact.
    logic [17:0]     product_xy;
    logic [9:0]      floor_xy;
    logic [9:0]      ceiling_xy;
    logic [3:0][9:0] natural_xy;
    logic [3:0][9:0] weight_xy;
    logic            parity_z;
    logic [8:0]      fraction_z;

    // first level, one product of the two fractions
    assign product_xy = frac_x * frac_y;
    assign floor_xy   = {1'b0, product_xy[17:9]};
    assign ceiling_xy = floor_xy + {9'b0, product_xy[8:0] != 9'b0};

    assign natural_xy[0] = 10'd512 - {1'b0, frac_x} - {1'b0, frac_y} + floor_xy;
    assign natural_xy[1] = {1'b0, frac_x} - ceiling_xy;
    assign natural_xy[2] = {1'b0, frac_y} - ceiling_xy;
    assign natural_xy[3] = floor_xy;

    // reorder to bank parity
    always_ff @(posedge clk) begin
        for (int parity = 0; parity < 4; parity++) begin
            weight_xy[parity] <= natural_xy[parity[1:0] ^ base_parity[1:0]];
        end
        parity_z   <= base_parity[2];
        fraction_z <= frac_z;
    end

    // second level, one product per bank pair
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic [18:0] product;
        logic [9:0]  upper;
        logic [9:0]  lower;

        assign product = weight_xy[pair] * fraction_z;
        assign upper   = product[18:9];
        assign lower   = weight_xy[pair] - upper - {9'b0, product[8:0] != 9'b0};

        always_ff @(posedge clk) begin
            weight[pair]     <= parity_z ? upper : lower;
            weight[pair + 4] <= parity_z ? lower : upper;
        end
    end

endmodule
