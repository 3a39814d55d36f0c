{
  "top": "bfx_carrier",
  "files": [
    "rtl/bfx_pkg.sv",
    "rtl/bfx_carrier.sv",
    "rtl/bfx_carrier_config.sv",
    "rtl/bfx_carrier_outfifo.sv",
    "rtl/bfx_carrier_sequencer.sv",
    "rtl/bfx_lane.sv",
    "rtl/bfx_clock_gate.sv",
    "rtl/bfx_mbist.sv",
    "rtl/bfx_sram_256x128.sv",
    "rtl/bfx_sram_256x32.sv",
    "rtl/bfx_sram_bist_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfx_tb",
    "files": [
      "rtl/bfx_clock_mux.sv",
      "rtl/bfx_delay_slope.sv",
      "rtl/bfx_delay_table.sv",
      "rtl/bfx_egress.sv",
      "rtl/bfx_ingress.sv",
      "rtl/bfx_mbist_ctrl.sv",
      "rtl/bfx_reg_engine.sv",
      "rtl/bfx_reg_front.sv",
      "rtl/bfx_rotation.sv",
      "rtl/bfx_sync.sv",
      "rtl/bfx_tap.sv",
      "rtl/bfx_top.sv",
      "rtl/bfx_top_skid.sv",
      "tb/bfx_tb_pkg.sv",
      "tb/bfx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_carrier0",
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=config",
      "+test=bank_swap",
      "+test=delay_split",
      "+test=sos_errors",
      "+test=backpressure",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_psram1.u_macro"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfx_carrier_spare.cfg.tcl",
    "sdc": [
      "constraints/bfx_carrier_spare.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
