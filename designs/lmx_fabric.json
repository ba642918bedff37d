{
  "top": "lmx_fabric",
  "files": [
    "rtl/lmx_pkg.sv",
    "rtl/lmx_clock_gate.sv",
    "rtl/lmx_sync.sv",
    "rtl/lmx_reset_sync.sv",
    "rtl/lmx_lane.sv",
    "rtl/lmx_switch.sv",
    "rtl/lmx_clos_network.sv",
    "rtl/lmx_delay_line.sv",
    "rtl/lmx_parity_check.sv",
    "rtl/lmx_tile.sv",
    "rtl/lmx_schedule_table.sv",
    "rtl/lmx_select_generator.sv",
    "rtl/lmx_start_check.sv",
    "rtl/lmx_control.sv",
    "rtl/lmx_registers.sv",
    "rtl/lmx_error_counter.sv",
    "rtl/lmx_error_counters.sv",
    "rtl/lmx_ring_node.sv",
    "rtl/lmx_ring_target.sv",
    "rtl/lmx_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmx_fabric_tb",
    "files": [
      "tb/lmx_bench_pkg.sv",
      "tb/lmx_ring_host.sv",
      "tb/lmx_stage_model.sv",
      "tb/lmx_memory_pool.sv",
      "tb/lmx_scoreboard.sv",
      "tb/lmx_fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=parity",
      "+test=unscheduled",
      "+test=ring",
      "+test=start_stop",
      "+test=start_stop +core_period_ns=4.0",
      "+test=conflict",
      "+test=reset",
      "+test=reset_release",
      "+test=power_virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lmx_model.py",
  "macros": [
    "lmx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lmx_fabric/config.mk",
    "sdc": [
      "flow/lmx_fabric/lmx_fabric.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
