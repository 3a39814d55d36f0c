{
  "top": "bfx_top",
  "files": [
    "build/r23/src/rtl/bfx_pkg.sv",
    "build/r23/src/rtl/bfx_carrier.sv",
    "build/r23/src/rtl/bfx_carrier_config.sv",
    "build/r23/src/rtl/bfx_carrier_outfifo.sv",
    "build/r23/src/rtl/bfx_carrier_sequencer.sv",
    "build/r23/src/rtl/bfx_clock_gate.sv",
    "build/r23/src/rtl/bfx_clock_mux.sv",
    "build/r23/src/rtl/bfx_delay_slope.sv",
    "build/r23/src/rtl/bfx_delay_table.sv",
    "build/r23/src/rtl/bfx_egress.sv",
    "build/r23/src/rtl/bfx_ingress.sv",
    "build/r23/src/rtl/bfx_lane.sv",
    "build/r23/src/rtl/bfx_mbist.sv",
    "build/r23/src/rtl/bfx_mbist_ctrl.sv",
    "build/r23/src/rtl/bfx_reg_drain.sv",
    "build/r23/src/rtl/bfx_reg_engine.sv",
    "build/r23/src/rtl/bfx_reg_front.sv",
    "build/r23/src/rtl/bfx_rotation.sv",
    "build/r23/src/rtl/bfx_sram_256x128.sv",
    "build/r23/src/rtl/bfx_sram_256x32.sv",
    "build/r23/src/rtl/bfx_sram_bist_port.sv",
    "build/r23/src/rtl/bfx_sync.sv",
    "build/r23/src/rtl/bfx_tap.sv",
    "build/r23/src/rtl/bfx_top.sv",
    "build/r23/src/rtl/bfx_top_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfx_tb",
    "files": [
      "build/r23/src/tb/bfx_tb_pkg.sv",
      "build/r23/src/tb/bfx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=latency",
      "+test=vectors",
      "+test=config",
      "+test=bank_swap",
      "+test=delay_split",
      "+test=sos_errors",
      "+test=backpressure",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=mbist +sram_fault=u_psram1.u_macro"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "bfx_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfx_top_r23.cfg.tcl",
    "sdc": [
      "constraints/bfx_top_compact.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
