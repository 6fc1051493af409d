{
  "top": "vnle_top",
  "files": [
    "build/vnle_top_eco/source/rtl/vnle_reset_sync.v",
    "build/vnle_top_eco/source/rtl/vnle_reset_control.v",
    "build/vnle_top_eco/source/rtl/vnle_input_stage.v",
    "build/vnle_top_eco/source/rtl/vnle_intensity.v",
    "build/vnle_top_eco/source/rtl/vnle_sram_32x46.v",
    "build/vnle_top_eco/source/rtl/vnle_sram_128x64.v",
    "build/vnle_top_eco/source/rtl/vnle_delay_lines.v",
    "build/vnle_top_eco/source/rtl/vnle_window_sums.v",
    "build/vnle_top_eco/source/rtl/vnle_marker_chain.v",
    "build/vnle_top_eco/source/rtl/vnle_row_bus.v",
    "build/vnle_top_eco/source/rtl/vnle_output_stage.v",
    "build/vnle_top_eco/source/rtl/vnle_phase_sum.v",
    "build/vnle_top_eco/source/rtl/vnle_coef_engine.v",
    "build/vnle_top_eco/source/rtl/vnle_core_registers.v",
    "build/vnle_top_eco/source/rtl/vnle_axil_slave.v",
    "build/vnle_top_eco/source/rtl/vnle_tile.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_terms.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_second_order.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_third_order.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_gain.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_rounding.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_slicer.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_gradient.v",
    "build/vnle_top_eco/source/rtl/vnle_tile_phase.v",
    "build/vnle_top_eco/source/rtl/vnle_clock_gate.v",
    "build/vnle_top_eco/source/rtl/vnle_revision_bit.v",
    "build/vnle_top_eco/source/rtl/vnle_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vnle_tb",
    "files": [
      "build/vnle_top_eco/source/tb/vnle_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vnle_top_eco/source/tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=adapt",
      "+test=latency +then=phase_off",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=first_word +then=phase_reset",
      "+test=random_start +seed=1",
      "+test=random_start +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/vnle_top_eco/source/model/vnle_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "sim/fakeregfile_32x46.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "vnle_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.mk",
    "sdc": [
      "constraints/vnle_top.func.sdc",
      "constraints/vnle_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
