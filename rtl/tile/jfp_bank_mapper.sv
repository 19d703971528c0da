// Bank mapper

module jfp_bank_mapper (
    input  logic [3:0]      base_x,
    input  logic [3:0]      base_y,
    input  logic [3:0]      base_z,
    output logic [7:0][7:0] word_addr,
    output logic [7:0]      half
);

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        localparam logic PARITY_X = 1'((bank >> 0) & 1);
        localparam logic PARITY_Y = 1'((bank >> 1) & 1);
        localparam logic PARITY_Z = 1'((bank >> 2) & 1);

        logic [2:0] upper_x;
        logic [2:0] upper_y;
        logic [2:0] upper_z;

        // step to the upper corner where the parity differs
        assign upper_x = base_x[3:1] + {2'b0, base_x[0] & ~PARITY_X};
        assign upper_y = base_y[3:1] + {2'b0, base_y[0] & ~PARITY_Y};
        assign upper_z = base_z[3:1] + {2'b0, base_z[0] & ~PARITY_Z};

        assign word_addr[bank] = {upper_z, upper_y, upper_x[2:1]};
        assign half[bank]      = upper_x[0];
    end

endmodule
