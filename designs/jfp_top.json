{
  "top": "jfp_top",
  "files": [
    "rtl/common/jfp_clock_gate.sv",
    "rtl/common/jfp_sync.sv",
    "rtl/common/jfp_reset_synchronizer.sv",
    "rtl/tile/jfp_bank.sv",
    "rtl/tile/jfp_bank_mapper.sv",
    "rtl/tile/jfp_weight_generator.sv",
    "rtl/tile/jfp_interpolator.sv",
    "rtl/tile/jfp_scatter.sv",
    "rtl/tile/jfp_sample_datapath.sv",
    "rtl/tile/jfp_link_rx.sv",
    "rtl/tile/jfp_link_tx.sv",
    "rtl/tile/jfp_exit_queue.sv",
    "rtl/tile/jfp_ray_context.sv",
    "rtl/tile/jfp_sample_generator.sv",
    "rtl/tile/jfp_tile_control.sv",
    "rtl/tile/jfp_tile.sv",
    "rtl/top/jfp_queue_ram.sv",
    "rtl/top/jfp_sum_ram.sv",
    "rtl/top/jfp_reset_sync.sv",
    "rtl/top/jfp_read_arbiter.sv",
    "rtl/top/jfp_brick_loader.sv",
    "rtl/top/jfp_dispatcher.sv",
    "rtl/top/jfp_detector_accumulator.sv",
    "rtl/top/jfp_fill_stage.sv",
    "rtl/top/jfp_drain_merge.sv",
    "rtl/top/jfp_result_writer.sv",
    "rtl/top/jfp_ahb_registers.sv",
    "rtl/top/jfp_job_control.sv",
    "rtl/top/jfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jfp_top_tb",
    "files": [
      "tb/jfp_mem_model.sv",
      "tb/jfp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=forward,write_period",
      "+test=backprojection",
      "+test=refill",
      "+test=stalls +seed=3",
      "+test=reset_core,reset_outputs +seed=5",
      "+test=reset_ahb,reset_start_edge +seed=7",
      "+test=reset_cross,reset_handshake +seed=11",
      "+test=reset_points,reset_done +seed=19 +powerup=minimum +verilator+rand+reset+2 +verilator+seed+19",
      "+test=errors",
      "+test=workload",
      "+test=long_latency +seed=13",
      "+test=fairness,link_hold,link_full +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jfp_model.py",
  "macros": [
    "jfp_tile",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jfp_top/config.mk",
    "sdc": [
      "constraints/jfp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forward_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
