{
  "top": "ecf_tile",
  "files": [
    "build/v2/source/rtl/ecf_pkg.sv",
    "build/v2/source/rtl/ecf_sync.sv",
    "build/v2/source/rtl/ecf_reset_sync.sv",
    "build/v2/source/rtl/ecf_clock_gate.sv",
    "build/v2/source/rtl/ecf_bank_ram.sv",
    "build/v2/source/rtl/ecf_pair_table.sv",
    "build/v2/source/rtl/ecf_pass_bus.sv",
    "build/v2/source/rtl/ecf_log2.sv",
    "build/v2/source/rtl/ecf_ratio.sv",
    "build/v2/source/rtl/ecf_pair_engine.sv",
    "build/v2/source/rtl/ecf_pair_unit.sv",
    "build/v2/source/rtl/ecf_lane.sv",
    "build/v2/source/rtl/ecf_regs.sv",
    "build/v2/source/rtl/ecf_reg_port.sv",
    "build/v2/source/rtl/ecf_input.sv",
    "build/v2/source/rtl/ecf_store.sv",
    "build/v2/source/rtl/ecf_sequencer.sv",
    "build/v2/source/rtl/ecf_result.sv",
    "build/v2/source/rtl/ecf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ecf_tile_tb",
    "files": [
      "build/v2/source/tb/ecf_ref_pkg.sv",
      "build/v2/source/tb/ecf_gate_check_pkg.sv",
      "build/v2/source/tb/ecf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_beats.hex",
      "tests/cases/model_results_eco1.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=regs",
      "+test=thresholds",
      "+test=core_reset +then=core_reset_edge",
      "+test=reg_reset +then=reg_reset_edge",
      "+test=model",
      "+test=error_pass",
      "+test=control"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3
  },
  "spec": "doc/spec.rst",
  "model": "model/ecf_model.py",
  "macros": [
    {
      "name": "fakeram7_64x28",
      "model": "rtl/macros/fakeram7_64x28.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ecf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_jet_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
