{
  "top": "rxdsp",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_64x64.sv",
    "build/eco1/src/rtl/afe_port.sv",
    "build/eco1/src/rtl/agc.sv",
    "build/eco1/src/rtl/ffe.sv",
    "build/eco1/src/rtl/pcs_port.sv",
    "build/eco1/src/rtl/tx_fifo.sv",
    "build/eco1/src/rtl/echo_head.sv",
    "build/eco1/src/rtl/tx_history.sv",
    "build/eco1/src/rtl/echo_bank.sv",
    "build/eco1/src/rtl/echo_tail_sum.sv",
    "build/eco1/src/rtl/slicer_loop.sv",
    "build/eco1/src/rtl/dfe.sv",
    "build/eco1/src/rtl/notch.sv",
    "build/eco1/src/rtl/lms_engine.sv",
    "build/eco1/src/rtl/cfg_regs.sv",
    "build/eco1/src/rtl/cfg_cdc.sv",
    "build/eco1/src/rtl/rxdsp.sv"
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
      "build/eco1/src/tests/tb/cfg_master.sv",
      "build/eco1/src/tests/tb/tb_rxdsp.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=bursts +cases=build/eco1/src/tests/cases",
      "+test=dsp_reset +cases=build/eco1/src/tests/cases",
      "+test=cfg_reset +cases=build/eco1/src/tests/cases",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1 +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases",
      "+test=freeze +cases=build/eco1/src/tests/cases",
      "+test=fifo,code_map +cases=build/eco1/src/tests/cases",
      "+test=tone,saturation,limits +cases=build/eco1/src/tests/cases",
      "+test=depth +cases=build/eco1/src/tests/cases",
      "+test=bursts +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco1/src/tests/cases",
      "+test=dsp_reset +verilator+rand+reset+2 +verilator+seed+19 +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/rxdsp_model.py",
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
