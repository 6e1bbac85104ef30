{
  "top": "dsp_core",
  "files": [
    "build/r17/base/src/rtl/dsp_pkg.sv",
    "build/r17/base/src/rtl/asap7/dsp_clock_gate.sv",
    "build/r17/base/src/rtl/dsp_sync.sv",
    "build/r17/base/src/rtl/dsp_regfile.sv",
    "build/r17/base/src/rtl/dsp_alu.sv",
    "build/r17/base/src/rtl/dsp_shf.sv",
    "build/r17/base/src/rtl/dsp_multiplier.sv",
    "build/r17/base/src/rtl/dsp_mac.sv",
    "build/r17/base/src/rtl/dsp_load_return.sv",
    "build/r17/base/src/rtl/dsp_lsu.sv",
    "build/r17/base/src/rtl/dsp_cluster.sv",
    "build/r17/base/src/rtl/dsp_inbuf.sv",
    "build/r17/base/src/rtl/dsp_control.sv",
    "build/r17/base/src/rtl/dsp_cfg_port.sv",
    "build/r17/base/src/rtl/dsp_cfg_core.sv",
    "build/r17/base/src/rtl/dsp_passthrough.sv",
    "build/r17/base/src/rtl/dsp_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsp_core_tb",
    "files": [
      "build/r17/base/src/tb/dsp_core_tb_memory.sv",
      "build/r17/base/src/tb/dsp_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r17/base/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cfg_period_ns=10",
      "+test=alu_shifter +cfg_period_ns=10",
      "+test=mac +cfg_period_ns=10",
      "+test=lsu +cfg_period_ns=10",
      "+test=collide +cfg_period_ns=10",
      "+test=xread +cfg_period_ns=10",
      "+test=stall_lsu +cfg_period_ns=10",
      "+test=gaps_stalls +cfg_period_ns=10",
      "+test=register_port +cfg_period_ns=10",
      "+test=reset +cfg_period_ns=10",
      "+test=port_reset +cfg_period_ns=10",
      "+test=random +cfg_period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/setup.tcl",
    "sdc": [
      "constraints/asap7/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
