{
  "top": "cuprite_siso",
  "files": [
    "rtl/siso_apr.v",
    "rtl/siso_branch.v",
    "rtl/siso_buffer.v",
    "rtl/siso_clock_gate.v",
    "rtl/siso_clock_latch_gate.v",
    "rtl/siso_clock_mux.v",
    "rtl/siso_clock_or.v",
    "rtl/siso_clocks.v",
    "rtl/siso_core_regs.v",
    "rtl/siso_engine.v",
    "rtl/siso_input.v",
    "rtl/siso_max_select.v",
    "rtl/siso_output.v",
    "rtl/siso_reset_sync.v",
    "rtl/siso_ring.v",
    "rtl/siso_ring_core.v",
    "rtl/siso_sequencer.v",
    "rtl/siso_sram_1024x32.v",
    "rtl/siso_sram_1024x64.v",
    "rtl/siso_sync.v",
    "rtl/siso_sync_clear.v",
    "rtl/siso_sync_neg.v",
    "rtl/siso_timing.v",
    "rtl/cuprite_siso.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 9.009,
      "target_ns": 9.009
    },
    {
      "port": "clk_b",
      "period_ns": 10.417,
      "target_ns": 10.417
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuprite_siso_tb",
    "files": [
      "tb/cuprite_siso_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=ring +seed=6",
      "+test=switch +seed=7",
      "+test=switch_resets +seed=8",
      "+test=realign +seed=9",
      "+test=noisy +seed=10",
      "+test=default +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/siso_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "engine_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}