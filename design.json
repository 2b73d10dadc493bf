{
  "top": "kanyakumari",
  "files": [
    "rtl/kk_sync.sv",
    "rtl/kk_reset_sync.sv",
    "rtl/kk_clock_gate.sv",
    "rtl/kk_sram_2p.sv",
    "rtl/kk_passthrough.sv",
    "rtl/kk_ahb_slave.sv",
    "rtl/kk_registers.sv",
    "rtl/kk_mbist.sv",
    "rtl/kk_bin_power.sv",
    "rtl/kk_reciprocal.sv",
    "rtl/kk_spectrum_input.sv",
    "rtl/kk_lane_control.sv",
    "rtl/kk_whitening_lane.sv",
    "rtl/kk_twiddle_rom.sv",
    "rtl/kk_complex_multiplier.sv",
    "rtl/kk_ifft.sv",
    "rtl/kk_detector.sv",
    "rtl/kanyakumari.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "hclk",
      "period_ns": 16.025,
      "target_ns": 16.025
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kanyakumari_tb",
    "files": [
      "tb/kk_model_pkg.sv",
      "tb/kanyakumari_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect +seed=2",
      "+test=framing +seed=3",
      "+test=ready +seed=4",
      "+test=ahb +seed=5",
      "+test=mbist +seed=6 +sram_fault=nt2 +sram_fault_port=A +sram_fault_bit=5 +sram_fault_session=3 +sram_coupling=sb1-nt3-acc0-fb2",
      "+test=reset +seed=7",
      "+test=bridge +seed=8",
      "+test=zero +seed=9",
      "+test=fullscale +seed=10",
      "+test=pause +seed=11",
      "+test=disable +seed=12 +block_end_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/kk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kanyakumari.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
