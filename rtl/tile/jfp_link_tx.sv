// Link transmitter

module jfp_link_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   axis,
    input  logic         direction,
    input  logic         send_valid,
    input  logic [183:0] send_data,
    output logic         send_take,
    output logic         out_valid,
    output logic [183:0] out_data,
    input  logic         out_ready,
    output logic         busy
);

    localparam logic [7:0] BRICK_VOXELS = 8'd15;

    logic         ready_q;
    logic [2:0]   chain;
    logic [183:0] converted;

    // ready port register
    // A transfer leaves one cycle after ready is registered, which is two cycles after ready at the port.
    always_ff @(posedge clk) begin
        ready_q <= out_ready;
    end

    assign send_take = ready_q && send_valid;

    // convert to the neighbor's frame
    // A handed-over position lies less than one brick past the face, so only its voxel byte moves by 15.
    assign chain = axis == 2'd0 ? 3'b001 : axis == 2'd1 ? 3'b010 : 3'b100;

    for (genvar a = 0; a < 3; a++) begin : g_convert
        logic [7:0] voxel;

        assign voxel = send_data[24*a+16 +: 8];
        assign converted[24*a +: 24] = {chain[a] ? (direction ? voxel + BRICK_VOXELS : voxel - BRICK_VOXELS) : voxel,
                                        send_data[24*a +: 16]};
    end

    assign converted[183:72] = send_data[183:72];

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send_take;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= converted;
    end

    assign busy = out_valid;

endmodule
