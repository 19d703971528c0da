// Sample datapath

module jfp_sample_datapath #(
    parameter  int RAY_SLOTS = 8,
    localparam int SLOT_BITS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 mode,
    input  logic                 job_start,
    input  logic                 iss_valid,
    input  logic [SLOT_BITS-1:0] iss_slot,
    input  logic                 iss_first,
    input  logic                 iss_last,
    input  logic [3:0]           iss_base_x,
    input  logic [3:0]           iss_base_y,
    input  logic [3:0]           iss_base_z,
    input  logic [8:0]           iss_frac_x,
    input  logic [8:0]           iss_frac_y,
    input  logic [8:0]           iss_frac_z,
    input  logic [15:0]          iss_value,
    output logic                 sum_valid,
    output logic [SLOT_BITS-1:0] sum_slot,
    output logic [31:0]          sum_value,
    input  logic                 fill_valid,
    input  logic [7:0]           fill_addr,
    input  logic [255:0]         fill_data,
    input  logic                 drain_valid,
    input  logic [7:0]           drain_addr,
    output logic                 drain_data_valid,
    output logic [255:0]         drain_data,
    output logic                 busy
);

    // Stage n of these pipes holds the sample in cycle n of the gather pipeline.
    logic [10:3]                stage_valid;
    logic [9:3][SLOT_BITS-1:0]  stage_slot;
    logic [9:3]                 stage_first;
    logic [10:3]                stage_last;
    logic [4:3][15:0]           stage_value;
    logic [2:0][3:0]            stage_base;
    logic [7:0]                 stage_half;
    logic [3:1]                 drain_pending;

    logic [7:0][7:0]            map_addr;
    logic [7:0]                 map_half;
    logic                       update_write;
    logic                       update_window;
    logic                       value_load;
    logic                       access_valid;
    logic                       access_write;
    logic [7:0][7:0]            bank_addr;
    logic [7:0][31:0]           read_data;
    logic [7:0][31:0]           write_data;
    logic [7:0][7:0]            write_addr;
    logic [7:0][9:0]            weight;
    logic [7:0][15:0]           voxel;
    logic [7:0][15:0]           contribution;

    // sample control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[9:3], iss_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_slot  <= {stage_slot[8:3], iss_slot};
        stage_first <= {stage_first[8:3], iss_first};
        stage_last  <= {stage_last[9:3], iss_last};
        stage_value <= {stage_value[3], iss_value};
        stage_base  <= {iss_base_z, iss_base_y, iss_base_x};
    end

    assign busy = iss_valid || stage_valid != '0;

    // bank mapping
    jfp_bank_mapper u_bank_mapper (
        .base_x    (stage_base[0]),
        .base_y    (stage_base[1]),
        .base_z    (stage_base[2]),
        .word_addr (map_addr),
        .half      (map_half)
    );

    always_ff @(posedge clk) begin
        stage_half <= map_half;
    end

    // bank accesses
    // Backprojection reads fall on alternate edges, so update writes never meet a read.
    assign update_write  = mode && stage_valid[6];
    assign update_window = mode && stage_valid[7];
    assign access_valid  = stage_valid[3] || update_write || fill_valid || drain_valid;
    assign access_write  = update_write || fill_valid;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic [7:0] access_addr;

        assign access_addr = ({8{stage_valid[3]}} & map_addr[bank])
                           | ({8{update_write}} & write_addr[bank])
                           | ({8{fill_valid}} & fill_addr)
                           | ({8{drain_valid}} & drain_addr);

        jfp_bank u_bank (
            .clk          (clk),
            .rst_n        (rst_n),
            .access_valid (access_valid),
            .access_write (access_write),
            .access_addr  (access_addr),
            .write_data   (write_data[bank]),
            .addr         (bank_addr[bank]),
            .read_data    (read_data[bank])
        );
    end

    // weights
    jfp_weight_generator u_weight_generator (
        .clk         (clk),
        .mode        (mode),
        .base_parity ({iss_base_z[0], iss_base_y[0], iss_base_x[0]}),
        .frac_x      (iss_frac_x),
        .frac_y      (iss_frac_y),
        .frac_z      (iss_frac_z),
        .weight      (weight)
    );

    // scatter lanes
    assign value_load = mode && stage_valid[4];

    jfp_scatter u_scatter (
        .clk           (clk),
        .rst_n         (rst_n),
        .job_start     (job_start),
        .fill_valid    (fill_valid),
        .fill_data     (fill_data),
        .drain_valid   (drain_valid),
        .update_write  (update_write),
        .update_window (update_window),
        .half          (stage_half),
        .value_load    (value_load),
        .value         (stage_value[4]),
        .bank_addr     (bank_addr),
        .read_data     (read_data),
        .contribution  (contribution),
        .voxel         (voxel),
        .write_addr    (write_addr),
        .write_data    (write_data)
    );

    // multipliers, adder tree and sums
    jfp_interpolator #(
        .RAY_SLOTS (RAY_SLOTS)
    ) u_interpolator (
        .clk                (clk),
        .rst_n              (rst_n),
        .multiplicand       (voxel),
        .weight             (weight),
        .contribution_clear (fill_valid),
        .contribution       (contribution),
        .accumulate_restart (stage_first[9]),
        .accumulate_slot    (stage_slot[9]),
        .accumulate_valid   (!mode && stage_valid[10]),
        .accumulate_last    (stage_last[10]),
        .sum_valid          (sum_valid),
        .sum_slot           (sum_slot),
        .sum_value          (sum_value)
    );

    // drain read data
    // The drain word has its own register, so it can stand at the tile edge away from the lanes.
    always_ff @(posedge clk) begin
        drain_data <= read_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_pending <= '0;
        end else begin
            drain_pending <= {drain_pending[2:1], drain_valid};
        end
    end

    assign drain_data_valid = drain_pending[3];

endmodule
