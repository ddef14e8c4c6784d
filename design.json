{
  "top": "dph_top",
  "files": [
    "rtl/dph_bank.sv",
    "rtl/dph_clock_gate.sv",
    "rtl/dph_clock_gate_direct.sv",
    "rtl/dph_clock_gate_rooted.sv",
    "rtl/dph_core_control.sv",
    "rtl/dph_drain.sv",
    "rtl/dph_fft.sv",
    "rtl/dph_fft_butterfly.sv",
    "rtl/dph_fft_multiplier.sv",
    "rtl/dph_input.sv",
    "rtl/dph_peak.sv",
    "rtl/dph_power.sv",
    "rtl/dph_presum.sv",
    "rtl/dph_regs.sv",
    "rtl/dph_reset_sync.sv",
    "rtl/dph_result_fifo.sv",
    "rtl/dph_sequencer.sv",
    "rtl/dph_sram_256x32.sv",
    "rtl/dph_sram_512x32.sv",
    "rtl/dph_sync_bit.sv",
    "rtl/dph_top.sv",
    "rtl/dph_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dph_tb",
    "files": [
      "tb/dph_tb_pkg.sv",
      "tb/dph_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=short +seed=1 +then=short_dc +cases=tests/cases",
      "+test=stall +seed=1 +then=stall_dc +cases=tests/cases",
      "+test=overrun +seed=1 +then=dc_exclude +cases=tests/cases",
      "+test=drop +seed=1 +then=drop_dc +cases=tests/cases",
      "+test=config +seed=1 +then=config_dc +cases=tests/cases",
      "+test=flags +seed=1 +then=flags_dc +cases=tests/cases",
      "+test=reset_core +seed=1 +then=reset_core_dc +cases=tests/cases",
      "+test=reset_fab +seed=1 +then=reset_fab_dc,reset_fab_held +cases=tests/cases",
      "+test=reset_apb +seed=1 +then=reset_apb_dc,reset_apb_load +cases=tests/cases",
      "+test=reset_min +seed=1 +verilator+rand+reset+1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dph_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
