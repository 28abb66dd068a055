{
  "top": "sinopia_dbc",
  "files": [
    "rtl/resampler_coefficients.sv",
    "rtl/clock_gate.sv",
    "rtl/data_register.sv",
    "rtl/decimator.sv",
    "rtl/estimator.sv",
    "rtl/flag_delay.sv",
    "rtl/flag_segment.sv",
    "rtl/input_capture.sv",
    "rtl/loop_unit.sv",
    "rtl/matcher.sv",
    "rtl/polyphase_filter.sv",
    "rtl/register_port.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/serial_divider.sv",
    "rtl/setting_register.sv",
    "rtl/settings.sv",
    "rtl/statistics.sv",
    "rtl/sync_2ff.sv",
    "rtl/winner.sv",
    "rtl/sram/sram_512x32.sv",
    "rtl/sram/sram_1024x8.sv",
    "rtl/sram/sram_256x32.sv",
    "rtl/sinopia_dbc.sv"
  ],
  "inc": [],
  "defines": [
    "LUMA_LEVEL_STAGE"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.7744,
      "target_ns": 10.7744
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sinopia_dbc_tb",
    "files": [
      "tb/sinopia_dbc_tb_pkg.sv",
      "tb/register_host.sv",
      "tb/video_monitor.sv",
      "tb/video_source.sv",
      "tb/sinopia_dbc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +gap_cycle=5 +gap_first=4 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=strips +gap_cycle=5 +gap_first=1 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=tall +gap_cycle=5 +gap_first=1 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=wide +gap_cycle=5 +gap_first=2 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=clamp_1280 +gap_cycle=5 +gap_first=3 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=cut_interlaced +gap_cycle=5 +gap_first=4 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=flat +gap_cycle=5 +gap_first=2 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=mismatch +gap_cycle=5 +gap_first=3 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=registers +gap_cycle=5 +gap_first=4 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=resets +gap_cycle=5 +gap_first=1 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=black_cut +gap_cycle=5 +gap_first=2 +expect_folder=tests/cases/sinopia_dbc_93",
      "+test=settings_change +gap_cycle=5 +gap_first=3 +expect_folder=tests/cases/sinopia_dbc_93"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/simulate.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/sinopia_dbc_93.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
