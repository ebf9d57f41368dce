{
  "top": "scc",
  "files": [
    "rtl/scc_pkg.sv",
    "rtl/scc.sv",
    "rtl/scc_aligner.sv",
    "rtl/scc_carry_save_tree.sv",
    "rtl/scc_clock_gate.sv",
    "rtl/scc_clock_mux.sv",
    "rtl/scc_cordic.sv",
    "rtl/scc_corrector.sv",
    "rtl/scc_corrector_slice.sv",
    "rtl/scc_descrambler.sv",
    "rtl/scc_differentiator.sv",
    "rtl/scc_elastic_buffer.sv",
    "rtl/scc_lane_reader.sv",
    "rtl/scc_lane_rx.sv",
    "rtl/scc_multiplier.sv",
    "rtl/scc_pilot_estimator.sv",
    "rtl/scc_pilot_scale_table.sv",
    "rtl/scc_ram_256x128.sv",
    "rtl/scc_regfile_64x64.sv",
    "rtl/scc_register_bridge.sv",
    "rtl/scc_registers.sv",
    "rtl/scc_reset_sync.sv",
    "rtl/scc_sideband_accumulator.sv",
    "rtl/scc_sine64_table.sv",
    "rtl/scc_sine_table.sv",
    "rtl/scc_sync.sv",
    "rtl/scc_synthesizer.sv",
    "rtl/scc_twiddle_table.sv",
    "rtl/scc_waveform_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scc_tb",
    "files": [
      "tb/scc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zero_skew",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=all_resets +seed=1",
      "+test=all_resets +seed=2",
      "+test=lock",
      "+test=lane_fault",
      "+test=loop_restart",
      "+test=no_spur",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "release_1_2/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}