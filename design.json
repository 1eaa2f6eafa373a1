{
  "top": "avellino_fps",
  "files": [
    "rtl/fps_pkg.sv",
    "rtl/fps_sync.sv",
    "rtl/fps_reset_sync.sv",
    "rtl/fps_register_copy.sv",
    "rtl/fps_clock_gate.sv",
    "rtl/fps_version_ties.sv",
    "rtl/fps_sram_256x128.sv",
    "rtl/fps_sram_256x256.sv",
    "rtl/fps_reg_port.sv",
    "rtl/fps_job_control.sv",
    "rtl/fps_load_unit.sv",
    "rtl/fps_distance_unit.sv",
    "rtl/fps_lane.sv",
    "rtl/fps_selector.sv",
    "rtl/fps_splitter.sv",
    "rtl/fps_store_unit.sv",
    "rtl/fps_divider.sv",
    "rtl/fps_bucket_manager.sv",
    "rtl/avellino_fps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avellino_fps_tb",
    "files": [
      "tb/avellino_fps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=deep",
      "+test=edges",
      "+test=outstall",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=regs +period_ns=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fps_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/avellino_fps_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree Construction for Point Clouds"
    ]
  }
}
