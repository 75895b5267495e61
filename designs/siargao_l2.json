{
  "top": "siargao_l2",
  "files": [
    "rtl/lib/*.v",
    "rtl/mem/*.v",
    "rtl/slice/*.v",
    "rtl/top/*.v",
    "rtl/siargao_l2.v",
    "models/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_gpu",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_gpu_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siargao_l2_tb",
    "files": [
      "tb/l2_tb_pkg.sv",
      "tb/l2_ref_model.sv",
      "tb/l2_fabric_model.sv",
      "tb/l2_client_driver.sv",
      "tb/l2_power_driver.sv",
      "tb/siargao_l2_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_gpu",
      "+test=reset_fabric",
      "+test=power",
      "+test=modes",
      "+test=limits",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/l2_ref_model.sv",
  "macros": [
    "l2_slice",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siargao_l2/config.mk",
    "sdc": [
      "constraints/siargao_l2.func.sdc",
      "constraints/siargao_l2.slices_off.sdc",
      "constraints/siargao_l2.scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
