{
  "top": "ics_top",
  "files": [
    "build/eco1/src/rtl/ics_pkg.sv",
    "build/eco1/src/rtl/clocking/clock_gate.sv",
    "build/eco1/src/rtl/clocking/clock_mux.sv",
    "build/eco1/src/rtl/clocking/synchronizer.sv",
    "build/eco1/src/rtl/clocking/reset_synchronizer.sv",
    "build/eco1/src/rtl/clocking/clock_divider.sv",
    "build/eco1/src/rtl/clocking/clock_generator.sv",
    "build/eco1/src/rtl/clocking/reset_control.sv",
    "build/eco1/src/rtl/clocking/frame_counter.sv",
    "build/eco1/src/rtl/ring/ring_handshake.sv",
    "build/eco1/src/rtl/ring/ring_head.sv",
    "build/eco1/src/rtl/ring/ring_input.sv",
    "build/eco1/src/rtl/ring/ring_tail.sv",
    "build/eco1/src/rtl/chain/adc_interface.sv",
    "build/eco1/src/rtl/chain/dac_interface.sv",
    "build/eco1/src/rtl/chain/decimator.sv",
    "build/eco1/src/rtl/chain/downconverter.sv",
    "build/eco1/src/rtl/chain/interpolator.sv",
    "build/eco1/src/rtl/chain/upconverter.sv",
    "build/eco1/src/rtl/canceller/canceller_ring.sv",
    "build/eco1/src/rtl/canceller/canceller_sequencer.sv",
    "build/eco1/src/rtl/canceller/carry_save_tree.sv",
    "build/eco1/src/rtl/canceller/coefficient_bank.sv",
    "build/eco1/src/rtl/canceller/complex_mac.sv",
    "build/eco1/src/rtl/canceller/lms_engine.sv",
    "build/eco1/src/rtl/canceller/operand_round.sv",
    "build/eco1/src/rtl/canceller/reference_path.sv",
    "build/eco1/src/rtl/canceller/residual_unit.sv",
    "build/eco1/src/rtl/canceller/signed_dot_product.sv",
    "build/eco1/src/rtl/canceller/ics_canceller.sv",
    "build/eco1/src/rtl/top/sram_2p_512x32.sv",
    "build/eco1/src/rtl/top/delay_line.sv",
    "build/eco1/src/rtl/top/ics_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mac",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ics_tb",
    "files": [
      "build/eco1/src/tb/ics_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=ring",
      "+test=limits",
      "+test=overload",
      "+test=settings_midtraffic",
      "+test=echo_near",
      "+test=echo_far",
      "+test=leakage",
      "+test=reset_midtraffic",
      "+test=saturation_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ics_canceller"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ics_top/settings.tcl",
    "sdc": [
      "constraints/ics_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
