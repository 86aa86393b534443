{
  "top": "loddon_tbb",
  "files": [
    "rtl/config/loddon_tbb_dual_pkg.sv",
    "rtl/sine_table_pkg.sv",
    "rtl/clock_nand_mux.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sincos.sv",
    "rtl/clock_gen.sv",
    "rtl/adc_port.sv",
    "rtl/async_fifo.sv",
    "rtl/front_end.sv",
    "rtl/carrier_nco.sv",
    "rtl/phase_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/acq_capture.sv",
    "rtl/dechirp.sv",
    "rtl/butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/peak_search.sv",
    "rtl/acq_sequencer.sv",
    "rtl/turnaround.sv",
    "rtl/downlink_nco.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/loddon_tbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_lo",
      "period_ns": 25.64,
      "target_ns": 25.64
    },
    {
      "port": "clk_adc",
      "period_ns": 51.28,
      "target_ns": 51.28
    },
    {
      "port": "clk_dac",
      "period_ns": 19.23,
      "target_ns": 19.23
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loddon_tbb_tb",
    "files": [
      "tb/model_compare.sv",
      "tb/loddon_tbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_switch",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_dac",
      "+test=reset_ring",
      "+test=ring",
      "+test=fifo",
      "+test=handover",
      "+test=test_clock",
      "+test=ramp",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/loddon/loop.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wide.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
