{
  "top": "ics_top",
  "files": [
    "rtl/ics_pkg.sv",
    "rtl/clocking/clock_gate.sv",
    "rtl/clocking/clock_mux.sv",
    "rtl/clocking/synchronizer.sv",
    "rtl/clocking/reset_synchronizer.sv",
    "rtl/clocking/clock_divider.sv",
    "rtl/clocking/clock_generator.sv",
    "rtl/clocking/reset_control.sv",
    "rtl/clocking/frame_counter.sv",
    "rtl/ring/ring_handshake.sv",
    "rtl/ring/ring_head.sv",
    "rtl/ring/ring_input.sv",
    "rtl/ring/ring_tail.sv",
    "rtl/chain/adc_interface.sv",
    "rtl/chain/dac_interface.sv",
    "rtl/chain/decimator.sv",
    "rtl/chain/downconverter.sv",
    "rtl/chain/interpolator.sv",
    "rtl/chain/upconverter.sv",
    "rtl/canceller/canceller_ring.sv",
    "rtl/canceller/canceller_sequencer.sv",
    "rtl/canceller/carry_save_tree.sv",
    "rtl/canceller/coefficient_bank.sv",
    "rtl/canceller/complex_mac.sv",
    "rtl/canceller/lms_engine.sv",
    "rtl/canceller/operand_round.sv",
    "rtl/canceller/reference_path.sv",
    "rtl/canceller/residual_unit.sv",
    "rtl/canceller/signed_dot_product.sv",
    "rtl/canceller/ics_canceller.sv",
    "rtl/top/sram_2p_512x32.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/sram_sp_512x32.sv",
    "rtl/top/ics_top.sv"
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
      "tb/ics_tb.sv"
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
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "ics_canceller"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ics_top_sp/settings.tcl",
    "sdc": [
      "constraints/ics_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "ICS_SINGLE_PORT"
  ]
}
