{
  "top": "rhone_ldpc",
  "files": [
    "rtl/rhone_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/cfg_ring.sv",
    "rtl/clock_gate.sv",
    "rtl/fe_correlator.sv",
    "rtl/fe_energy.sv",
    "rtl/fe_window.sv",
    "rtl/jtag_tap.sv",
    "rtl/ldpc_engine.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_unload.sv",
    "rtl/llr_dispatch.sv",
    "rtl/llr_unit.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/out_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/rhone_ldpc.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sym_input.sv",
    "rtl/var_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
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
    "top": "rhone_ldpc_tb",
    "files": [
      "tb/rhone_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=framing +seed=3",
      "+test=window +seed=4",
      "+test=ring +seed=5",
      "+test=early +seed=6",
      "+test=impulse +seed=7",
      "+test=backpressure +seed=8",
      "+test=bist +seed=9",
      "+test=bist_abort +seed=10 +sram_fault=even:B:5:1,odd:A:9:0",
      "+test=resets +seed=11 +sram_fault=even:A:12:0,odd:B:2:1",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rhone_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/rhone_ldpc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
