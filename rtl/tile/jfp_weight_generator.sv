// Trilinear weight generator

module jfp_weight_generator (
    input  logic            clk,
    input  logic            mode,
    input  logic [2:0]      base_parity,
    input  logic [8:0]      frac_x,
    input  logic [8:0]      frac_y,
    input  logic [8:0]      frac_z,
    output logic [7:0][9:0] weight
);

    // Lower-corner products are derived from the upper one, because
    // floor((512 - f) * g / 512) = g - ceil(f * g / 512), which keeps the first level exact.
    logic [17:0]     product_xy;
    logic [8:0]      fraction_x;
    logic [8:0]      fraction_y;
    logic [2:0]      parity;
    logic [8:0]      fraction_z;
    logic [9:0]      floor_xy;
    logic [9:0]      ceiling_xy;
    logic [3:0][9:0] natural_xy;
    logic [3:0][9:0] weight_xy;
    logic [1:0][9:0] weight_z;
    logic [7:0][9:0] weight_next;
    logic [7:0][9:0] weight_held;

    // first level, product of the two fractions
    always_ff @(posedge clk) begin
        product_xy <= frac_x * frac_y;
        fraction_x <= frac_x;
        fraction_y <= frac_y;
        fraction_z <= frac_z;
        parity     <= base_parity;
    end

    // first level, the four corners in bank parity order
    assign floor_xy   = {1'b0, product_xy[17:9]};
    assign ceiling_xy = floor_xy + {9'b0, product_xy[8:0] != 9'b0};

    assign natural_xy[0] = 10'd512 - {1'b0, fraction_x} - {1'b0, fraction_y} + floor_xy;
    assign natural_xy[1] = {1'b0, fraction_x} - ceiling_xy;
    assign natural_xy[2] = {1'b0, fraction_y} - ceiling_xy;
    assign natural_xy[3] = floor_xy;

    always_ff @(posedge clk) begin
        for (int corner = 0; corner < 4; corner++) begin
            weight_xy[corner] <= natural_xy[corner[1:0] ^ parity[1:0]];
        end
        weight_z[0] <= parity[2] ? {1'b0, fraction_z} : 10'd512 - {1'b0, fraction_z};
        weight_z[1] <= parity[2] ? 10'd512 - {1'b0, fraction_z} : {1'b0, fraction_z};
    end

    // second level, one product per bank
    // A factor of 512 passes the other factor through, so the product needs only 9x9 bits.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic [9:0] factor_xy;
        logic [9:0] factor_z;
        logic [9:0] product;

        assign factor_xy = weight_xy[bank % 4];
        assign factor_z  = weight_z[bank / 4];
        assign product   = 10'((18'(factor_xy[8:0]) * 18'(factor_z[8:0])) >> 9);

        assign weight_next[bank] = factor_z[9] ? factor_xy : factor_xy[9] ? factor_z : product;
    end

    // Backprojection multiplies by the weights one cycle earlier than forward, so the
    // mode select sits here, ahead of the register that feeds the multipliers.
    always_ff @(posedge clk) begin
        weight_held <= weight_next;
        weight      <= mode ? weight_next : weight_held;
    end

endmodule
