{
  "top": "acq_tile",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_slot.sv",
    "rtl/acq_slot_group.sv",
    "rtl/acq_tile_lane.sv",
    "rtl/acq_tile_best.sv",
    "rtl/acq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kidwelly_acq_tb",
    "files": [
      "rtl/acq_sync.sv",
      "rtl/acq_reset_sync.sv",
      "rtl/acq_history_ram.sv",
      "rtl/acq_pattern_ram.sv",
      "rtl/acq_capture.sv",
      "rtl/acq_history_control.sv",
      "rtl/acq_feeder.sv",
      "rtl/acq_gather.sv",
      "rtl/acq_broadcast_stage.sv",
      "rtl/acq_config_fetch.sv",
      "rtl/acq_load_generator.sv",
      "rtl/acq_pass_control.sv",
      "rtl/acq_report_stage.sv",
      "rtl/acq_register_port.sv",
      "rtl/acq_register_file.sv",
      "rtl/acq_divider.sv",
      "rtl/acq_search_best.sv",
      "rtl/acq_cordic_stage.sv",
      "rtl/acq_cordic.sv",
      "rtl/acq_fit_sums.sv",
      "rtl/acq_fit_mac.sv",
      "rtl/acq_fit_round.sv",
      "rtl/acq_pilot_tracker.sv",
      "rtl/acq_fit.sv",
      "rtl/kidwelly_acq.sv",
      "tb/fakeram7_64x256.sv",
      "tb/fakeram7_128x64.sv",
      "tb/kidwelly_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=after_reset",
      "+test=core_reset +seed=1",
      "+test=cfg_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=transfer_sweep",
      "+test=registers",
      "+test=planted +seed=4",
      "+test=slot_sweep +seed=5"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/acq_tile.tcl",
    "sdc": [
      "constraints/acq_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
