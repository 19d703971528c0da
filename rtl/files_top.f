rtl/common/jfp_clock_gate.sv
rtl/common/jfp_sync.sv
rtl/common/jfp_reset_synchronizer.sv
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
rtl/top/jfp_queue_ram.sv
rtl/top/jfp_sum_ram.sv
rtl/top/jfp_reset_sync.sv
rtl/top/jfp_read_arbiter.sv
rtl/top/jfp_brick_loader.sv
rtl/top/jfp_dispatcher.sv
rtl/top/jfp_detector_accumulator.sv
rtl/top/jfp_fill_stage.sv
rtl/top/jfp_drain_merge.sv
rtl/top/jfp_result_writer.sv
rtl/top/jfp_ahb_registers.sv
rtl/top/jfp_job_control.sv
rtl/top/jfp_top.sv
