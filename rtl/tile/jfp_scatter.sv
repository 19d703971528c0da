// Scatter read-modify-write lanes

module jfp_scatter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             job_start,
    input  logic             fill_valid,
    input  logic [255:0]     fill_data,
    input  logic             drain_valid,
    input  logic             update_write,
    input  logic             update_window,
    input  logic [7:0]       half,
    input  logic [7:0][7:0]  bank_addr,
    input  logic [7:0][31:0] read_data,
    input  logic             value_load,
    input  logic [15:0]      value,
    input  logic [7:0][15:0] contribution,
    output logic [7:0][15:0] voxel,
    output logic [7:0][7:0]  write_addr,
    output logic [7:0][31:0] write_data
);

    logic forward_valid;

    // track whether the address of the write in flight belongs to this job
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_valid <= 1'b0;
        end else if (fill_valid || drain_valid || job_start) begin
            forward_valid <= 1'b0;
        end else if (update_write) begin
            forward_valid <= 1'b1;
        end
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_lane
        logic        read_half;
        logic [7:0]  read_addr;
        logic [15:0] read_other;
        logic        match;
        logic        forward_half;
        logic [15:0] forward_select;
        logic [15:0] forward_other;
        logic [15:0] old_select;
        logic [15:0] old_other;
        logic        merge_half;
        logic [16:0] total;
        logic [15:0] saturated;
        logic [31:0] last_word;

        // read data, half select and address compare
        always_ff @(posedge clk) begin
            read_half <= half[bank];
            read_addr <= bank_addr[bank];
        end

        always_ff @(posedge clk) begin
            read_other       <= read_half ? read_data[bank][15:0] : read_data[bank][31:16];
            match            <= forward_valid && update_window && read_addr == bank_addr[bank];
            forward_half     <= read_half;
            write_addr[bank] <= read_addr;
        end

        // The voxel register is also the multiplicand register. Backprojection issues every
        // second cycle, so it loads the ray value in the free cycle before the sample's read data.
        always_ff @(posedge clk) begin
            if (value_load) begin
                voxel[bank] <= value;
            end else begin
                voxel[bank] <= read_half ? read_data[bank][31:16] : read_data[bank][15:0];
            end
        end

        // replace the read word by the word written one edge after the read
        assign forward_select = forward_half ? last_word[31:16] : last_word[15:0];
        assign forward_other  = forward_half ? last_word[15:0] : last_word[31:16];

        // fill data takes the lane with a zero contribution
        always_ff @(posedge clk) begin
            if (fill_valid) begin
                old_select <= fill_data[32 * bank +: 16];
                old_other  <= fill_data[32 * bank + 16 +: 16];
                merge_half <= 1'b0;
            end else begin
                old_select <= match ? forward_select : voxel[bank];
                old_other  <= match ? forward_other : read_other;
                merge_half <= forward_half;
            end
        end

        // saturating add and merge
        assign total     = {old_select[15], old_select} + {contribution[bank][15], contribution[bank]};
        assign saturated = total[16] == total[15] ? total[15:0] : {total[16], {15{~total[16]}}};

        assign write_data[bank] = merge_half ? {saturated, old_other} : {old_other, saturated};

        always_ff @(posedge clk) begin
            last_word <= write_data[bank];
        end
    end

endmodule
