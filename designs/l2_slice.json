{
  "top": "l2_slice",
  "files": [
    "rtl/mem/*.v",
    "rtl/slice/*.v",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "siargao_l2_tb",
    "files": [
      "rtl/lib/*.v",
      "rtl/top/*.v",
      "rtl/siargao_l2.v",
      "tb/l2_tb_pkg.sv",
      "tb/l2_ref_model.sv",
      "tb/l2_fabric_model.sv",
      "tb/l2_client_driver.sv",
      "tb/l2_power_driver.sv",
      "tb/siargao_l2_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "timescale": "1ns/1ps",
    "defines": ["L2_SLICE_AT_DEFAULT_COUNT"],
    "instance": "dut.g_slice[0].u_slice",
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
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2_slice/config.mk",
    "sdc": [
      "constraints/l2_slice.func.sdc",
      "constraints/l2_slice.scan_shift.sdc"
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
