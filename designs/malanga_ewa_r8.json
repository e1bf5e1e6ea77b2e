{
  "top": "malanga_ewa",
  "files": [
    "rtl/ewa_pkg.sv",
    "rtl/ewa_tables_pkg.sv",
    "rtl/ewa_apb_regs.sv",
    "rtl/ewa_bypass.sv",
    "rtl/ewa_clock_gate.sv",
    "rtl/ewa_config_cdc.sv",
    "rtl/ewa_line_bank.sv",
    "rtl/ewa_line_writer.sv",
    "rtl/ewa_normalizer.sv",
    "rtl/ewa_pixel_fifo.sv",
    "rtl/ewa_precheck.sv",
    "rtl/ewa_reset_sync.sv",
    "rtl/ewa_setup.sv",
    "rtl/ewa_sync.sv",
    "rtl/ewa_tap_array.sv",
    "rtl/ewa_tap_lane.sv",
    "rtl/ewa_walker.sv",
    "rtl/malanga_ewa.sv"
  ],
  "inc": [],
  "defines": [
    "EWA_ROWS=8"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.35,
      "target_ns": 12.35
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "malanga_ewa_tb",
    "files": [
      "tb/malanga_ewa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/r8"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +read_check",
      "+test=flat +seed=2 +read_check",
      "+test=scan +seed=3 +read_check",
      "+test=late_lines +seed=4 +read_check",
      "+test=rotation +seed=5 +read_check",
      "+test=fields +seed=6 +read_check",
      "+test=chroma +seed=7 +read_check",
      "+test=settings +seed=8 +read_check",
      "+test=status +seed=9 +read_check",
      "+test=core_reset +seed=10 +read_check",
      "+test=apb_reset +seed=11 +read_check",
      "+test=sd_rotation +seed=12 +read_check"
    ],
    "defines": [
      "EWA_ROWS=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ewa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/case_func.sdc",
      "constraints/environment.sdc",
      "constraints/ports_func.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Digital Down Converter and Sample Rate Converter for Digital Front-End of SDR"
    ]
  }
}
