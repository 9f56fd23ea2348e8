{
  "top": "hoylake_acq",
  "files": [
    "rtl/accumulator_store.sv",
    "rtl/acquisition_sequencer.sv",
    "rtl/ahb_slave.sv",
    "rtl/band_accumulator.sv",
    "rtl/booth_multiplier.sv",
    "rtl/candidate_ranking.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/command_crossing.sv",
    "rtl/correlation_array.sv",
    "rtl/correlation_lane.sv",
    "rtl/fabric_registers.sv",
    "rtl/handover_output.sv",
    "rtl/peak_search.sv",
    "rtl/pilot_control.sv",
    "rtl/pilot_engine.sv",
    "rtl/pilot_lane.sv",
    "rtl/pilot_metric.sv",
    "rtl/pilot_peak.sv",
    "rtl/pilot_square.sv",
    "rtl/pilot_template.sv",
    "rtl/replay_control.sv",
    "rtl/replay_window.sv",
    "rtl/reset_port.sv",
    "rtl/rounding_pipeline.sv",
    "rtl/spectrum_capture.sv",
    "rtl/spectrum_engine.sv",
    "rtl/spectrum_store.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/symbol_capture.sv",
    "rtl/symbol_window.sv",
    "rtl/template_regfile.sv",
    "rtl/hoylake_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hoylake_acq_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/spectrum_tap.sv",
      "tb/symbol_tap.sv",
      "tb/handover_monitor.sv",
      "tb/hoylake_acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=workload,search_length",
      "+test=cases,pilot_lanes,ranking_ties",
      "+test=failures",
      "+test=timeouts",
      "+test=abort",
      "+test=review,search",
      "+test=handover",
      "+test=reset_core,core_reset_edges",
      "+test=reset_fab,fab_reset_errors",
      "+test=reset_minimum +seed=7",
      "+test=reset_minimum,profile_follow +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hoylake_acq_func.sdc"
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
