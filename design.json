{
  "top": "vologda_cfo",
  "files": [
    "rtl/cfo_sync.sv",
    "rtl/cfo_reset_sync.sv",
    "rtl/cfo_clock_gate.sv",
    "rtl/cfo_clock_mux.sv",
    "rtl/cfo_clock_controller.sv",
    "rtl/cfo_delay_ram.sv",
    "rtl/cfo_bin_ram.sv",
    "rtl/cfo_twiddle_rom.sv",
    "rtl/cfo_phasor_rom.sv",
    "rtl/cfo_head_buffer.sv",
    "rtl/cfo_booth_digits.sv",
    "rtl/cfo_booth_sum.sv",
    "rtl/cfo_fourth_power.sv",
    "rtl/cfo_fft_delay.sv",
    "rtl/cfo_fft_rotator.sv",
    "rtl/cfo_fft_stage.sv",
    "rtl/cfo_fft.sv",
    "rtl/cfo_peak_search.sv",
    "rtl/cfo_refine.sv",
    "rtl/cfo_estimator.sv",
    "rtl/cfo_write_reset.sv",
    "rtl/cfo_ingress.sv",
    "rtl/cfo_side_ring.sv",
    "rtl/cfo_delay_line.sv",
    "rtl/cfo_read_align.sv",
    "rtl/cfo_burst_table.sv",
    "rtl/cfo_phasor_lane.sv",
    "rtl/cfo_phasor.sv",
    "rtl/cfo_derotator_lane.sv",
    "rtl/cfo_derotator.sv",
    "rtl/cfo_ctrl_crossing.sv",
    "rtl/cfo_status_crossing.sv",
    "rtl/cfo_regfile.sv",
    "rtl/vologda_cfo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_dsp",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_cfg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_adc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dsp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vologda_cfo_tb",
    "files": [
      "tb/vologda_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=edges",
      "+test=reset_adc",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=regs",
      "+test=phase_a",
      "+test=phase_b",
      "+test=slip",
      "+test=test_modes",
      "+test=reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cfo.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vologda_cfo.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
