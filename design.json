{
  "top": "cardinal_rrt",
  "files": [
    "rtl/rrt_sync.v",
    "rtl/rrt_reset_sync.v",
    "rtl/rrt_clock_gate.v",
    "rtl/rrt_sram_256x128.v",
    "rtl/rrt_sram_256x64.v",
    "rtl/rrt_sram_128x64.v",
    "rtl/rrt_regfile.v",
    "rtl/rrt_mac.v",
    "rtl/rrt_cordic.v",
    "rtl/rrt_fk_schedule.v",
    "rtl/rrt_fk.v",
    "rtl/rrt_distance.v",
    "rtl/rrt_nn.v",
    "rtl/rrt_collision_lane.v",
    "rtl/rrt_check.v",
    "rtl/rrt_sampler.v",
    "rtl/rrt_step.v",
    "rtl/rrt_sequencer.v",
    "rtl/rrt_task_in.v",
    "rtl/rrt_obs_in.v",
    "rtl/rrt_path_out.v",
    "rtl/rrt_regs.v",
    "rtl/rrt_regport.v",
    "rtl/cardinal_rrt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cardinal_rrt_tb",
    "files": [
      "tb/cardinal_rrt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_task",
      "+test=limits",
      "+test=search",
      "+test=bias",
      "+test=resets",
      "+test=capacity",
      "+test=protect",
      "+test=hits",
      "+test=nearest",
      "+test=restarts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cardinal_rrt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_validate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
