{
  "top": "rxdsp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/afe_port.sv",
    "rtl/agc.sv",
    "rtl/ffe.sv",
    "rtl/pcs_port.sv",
    "rtl/tx_fifo.sv",
    "rtl/echo_head.sv",
    "rtl/tx_history.sv",
    "rtl/echo_bank.sv",
    "rtl/echo_tail_sum.sv",
    "rtl/slicer_loop.sv",
    "rtl/dfe.sv",
    "rtl/notch.sv",
    "rtl/lms_engine.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/rxdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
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
    "top": "tb_rxdsp",
    "files": [
      "tests/tb/cfg_master.sv",
      "tests/tb/tb_rxdsp.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=dsp_reset",
      "+test=cfg_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=registers",
      "+test=freeze",
      "+test=fifo",
      "+test=tone,saturation,limits",
      "+test=depth",
      "+test=bursts +verilator+rand+reset+2 +verilator+seed+7",
      "+test=dsp_reset +verilator+rand+reset+2 +verilator+seed+19"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxdsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
