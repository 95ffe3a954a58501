{
  "top": "vcat_ddc",
  "files": [
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_sram.sv",
    "rtl/ddc_position_compare.sv",
    "rtl/ddc_bus_fifo.sv",
    "rtl/ddc_h4_extract.sv",
    "rtl/ddc_lcas_sink.sv",
    "rtl/ddc_align.sv",
    "rtl/ddc_reassembly.sv",
    "rtl/ddc_bank.sv",
    "rtl/ddc_xbar_out.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc_mbist.sv",
    "rtl/ddc_clock_ctrl.sv",
    "rtl/vcat_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "clk_bus",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcat_ddc_tb",
    "files": [
      "tb/vcat_ddc_tb_pkg.sv",
      "tb/vcat_ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=lcas",
      "+test=align_overrun",
      "+test=reset",
      "+test=bist",
      "+test=regs",
      "+test=lcas_start",
      "+test=removal",
      "+test=burst",
      "+test=rs_ack_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_ref.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/vcat_ddc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
