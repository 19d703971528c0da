// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
    input  wire clk,
    input  wire ce_in,
    input  wire we_in,
    input  wire [7:0] addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // write or read on the clock edge
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
