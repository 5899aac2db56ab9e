{
  "top": "dep_core",
  "files": [
    "rtl/dep_log_table.sv",
    "rtl/dep_clock_gate.sv",
    "rtl/dep_map_stage.sv",
    "rtl/dep_sram_256x128.sv",
    "rtl/dep_sram_64x256.sv",
    "rtl/fakeram7_64x256.sv",
    "rtl/dep_booth_recoder.sv",
    "rtl/dep_multiplier.sv",
    "rtl/dep_slice_gain.sv",
    "rtl/dep_slice_log.sv",
    "rtl/dep_slice_pair.sv",
    "rtl/dep_slice_basis.sv",
    "rtl/dep_slice_map.sv",
    "rtl/dep_slice.sv",
    "rtl/dep_sync.sv",
    "rtl/dep_reset_sync.sv",
    "rtl/dep_core_input.sv",
    "rtl/dep_core_sequencer.sv",
    "rtl/dep_core_ref_log.sv",
    "rtl/dep_core_bad_map.sv",
    "rtl/dep_core_reg_port.sv",
    "rtl/dep_core_registers.sv",
    "rtl/dep_core_output.sv",
    "rtl/dep_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9009
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dep_core_tb",
    "files": [
      "tb/dep_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload +reg_ns=0.7",
      "+test=maps +reg_ns=20",
      "+test=startup +reg_ns=2.3 +reg_phase_ns=0.7",
      "+test=reset_traffic +reg_ns=7.3 +reg_phase_ns=2.1",
      "+test=sweep_core +reg_ns=20",
      "+test=sweep_reg +reg_ns=20 +reg_phase_ns=5.2",
      "+test=sweep_both +reg_ns=20 +reg_phase_ns=11.9",
      "+test=sweep_fast +reg_ns=0.55 +reg_phase_ns=0.29",
      "+test=mixed +reg_ns=3.1 +reg_phase_ns=1.37",
      "+test=reset_timing +reg_ns=3.7 +reg_phase_ns=1.13",
      "+test=start_error +reg_ns=20 +reg_phase_ns=6.1",
      "+test=views +reg_ns=1.7 +reg_phase_ns=0.41"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dep_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "dep_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dep_core/config.mk",
    "sdc": [
      "constraints/dep_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
