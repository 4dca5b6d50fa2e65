{
  "top": "felgueiras4",
  "files": [
    "rtl/felg_pkg.sv",
    "rtl/felg_sync.sv",
    "rtl/felg_reset_sync.sv",
    "rtl/felg_clock_mux.sv",
    "rtl/felg_clock_gate.sv",
    "rtl/felg_ddr_out.sv",
    "rtl/felg_clocks.sv",
    "rtl/felg_input.sv",
    "rtl/felg_bank.sv",
    "rtl/felg_fft_cmul.sv",
    "rtl/felg_fft_butterfly.sv",
    "rtl/felg_fft_twiddle_cache.sv",
    "rtl/felg_fft.sv",
    "rtl/felg_slot_playout.sv",
    "rtl/felg_slot_window.sv",
    "rtl/felg_slot.sv",
    "rtl/felg_halfband.sv",
    "rtl/felg_interp.sv",
    "rtl/felg_twiddle_ram.sv",
    "rtl/felg_twiddle.sv",
    "rtl/felg_cordic.sv",
    "rtl/felg_rotator.sv",
    "rtl/felg_crossbar.sv",
    "rtl/felg_frame_seq.sv",
    "rtl/felg_fifo.sv",
    "rtl/felg_dac.sv",
    "rtl/felg_regs_host.sv",
    "rtl/felg_regs_core.sv",
    "rtl/felg_regs.sv",
    "rtl/felgueiras.sv",
    "rtl/felgueiras4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "dac_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "felg_tb",
    "files": [
      "tb/felg_tb_source.sv",
      "tb/felg_tb_ahb.sv",
      "tb/felg_tb_lanes.sv",
      "tb/felg_tb_check.sv",
      "tb/felg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 240,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lte_single",
      "+test=nr_single",
      "+test=extended",
      "+test=staggered",
      "+test=mode_change",
      "+test=disable",
      "+test=ahb_b2b",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=dac_reset",
      "+test=four_slots"
    ],
    "defines": [
      "FELG_FOUR_SLOTS"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/felg_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/felgueiras_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
