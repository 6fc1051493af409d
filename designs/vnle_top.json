{
  "top": "vnle_top",
  "files": [
    "rtl/vnle_reset_sync.v",
    "rtl/vnle_reset_control.v",
    "rtl/vnle_input_stage.v",
    "rtl/vnle_intensity.v",
    "rtl/vnle_sram_32x46.v",
    "rtl/vnle_sram_128x64.v",
    "rtl/vnle_delay_lines.v",
    "rtl/vnle_window_sums.v",
    "rtl/vnle_marker_chain.v",
    "rtl/vnle_row_bus.v",
    "rtl/vnle_output_stage.v",
    "rtl/vnle_phase_sum.v",
    "rtl/vnle_coef_engine.v",
    "rtl/vnle_core_registers.v",
    "rtl/vnle_axil_slave.v",
    "rtl/vnle_tile.v",
    "rtl/vnle_tile_terms.v",
    "rtl/vnle_tile_second_order.v",
    "rtl/vnle_tile_third_order.v",
    "rtl/vnle_tile_gain.v",
    "rtl/vnle_tile_rounding.v",
    "rtl/vnle_tile_slicer.v",
    "rtl/vnle_tile_gradient.v",
    "rtl/vnle_tile_phase.v",
    "rtl/vnle_clock_gate.v",
    "rtl/vnle_revision_bit.v",
    "rtl/vnle_top.v"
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
      "tb/vnle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=adapt",
      "+test=latency +then=phase_off",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_axi +then=reset_response",
      "+test=reset_both",
      "+test=registers",
      "+test=first_word +then=phase_reset",
      "+test=random_start +seed=1",
      "+test=random_start +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vnle_model.py",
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
