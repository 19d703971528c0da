rtl/common/jfp_clock_gate.sv
rtl/tile/jfp_bank.sv
rtl/tile/jfp_bank_mapper.sv
rtl/tile/jfp_weight_generator.sv
rtl/tile/jfp_interpolator.sv
rtl/tile/jfp_scatter.sv
rtl/tile/jfp_sample_datapath.sv
rtl/tile/jfp_link_rx.sv
rtl/tile/jfp_link_tx.sv
rtl/tile/jfp_exit_queue.sv
rtl/tile/jfp_ray_context.sv
rtl/tile/jfp_sample_generator.sv
rtl/tile/jfp_tile_control.sv
rtl/tile/jfp_tile.sv
