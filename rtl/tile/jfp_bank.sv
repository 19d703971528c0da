// Voxel bank

module jfp_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_addr,
    input  logic [31:0] write_data,
    output logic [7:0]  addr,
    output logic [31:0] read_data
);

    logic enable;
    logic write;

    // register the access ahead of the macro edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            write  <= 1'b0;
        end else begin
            enable <= access_valid;
            write  <= access_write;
        end
    end

    always_ff @(posedge clk) begin
        addr <= access_addr;
    end

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
