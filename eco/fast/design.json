{
  "top": "ecf_tile",
  "files": [
    "rtl/ecf_pkg.sv",
    "rtl/ecf_sync.sv",
    "rtl/ecf_reset_sync.sv",
    "rtl/ecf_clock_gate.sv",
    "rtl/ecf_bank_ram.sv",
    "rtl/ecf_pair_table.sv",
    "rtl/ecf_pass_bus.sv",
    "rtl/ecf_log2.sv",
    "rtl/ecf_ratio.sv",
    "rtl/ecf_pair_engine.sv",
    "rtl/ecf_pair_unit.sv",
    "rtl/ecf_lane.sv",
    "rtl/ecf_regs.sv",
    "rtl/ecf_reg_port.sv",
    "rtl/ecf_input.sv",
    "rtl/ecf_store.sv",
    "rtl/ecf_sequencer.sv",
    "rtl/ecf_result.sv",
    "rtl/ecf_tile.sv"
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
      "tb/ecf_ref_pkg.sv",
      "tb/ecf_gate_check_pkg.sv",
      "tb/ecf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_beats.hex",
      "tests/cases/model_results.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed",
      "+test=regs",
      "+test=thresholds",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=model"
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
