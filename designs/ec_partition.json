{
  "top": "ec_partition",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram_256x64.sv",
    "rtl/ec_sram_128x64.sv",
    "rtl/ec_framer.sv",
    "rtl/ec_tap.sv",
    "rtl/ec_update.sv",
    "rtl/ec_coef_store.sv",
    "rtl/ec_block_stats.sv",
    "rtl/ec_ring_node.sv",
    "rtl/ec_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "core_clk",
      "period_ns": 1,
      "target_ns": 1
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
    },
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ec_cluster_tb",
    "files": [
      "rtl/ec_reset_sync_run.sv",
      "rtl/ec_clock_switch.sv",
      "rtl/ec_clock_mux.sv",
      "rtl/ec_pll.sv",
      "rtl/ec_stream_station.sv",
      "rtl/ec_selector.sv",
      "rtl/ec_top_ring_node.sv",
      "rtl/ec_cluster.sv",
      "tb/ec_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=short",
      "+test=late",
      "+test=config",
      "+test=resets",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=config_transfer",
      "+test=pll_lock",
      "+test=counter_clear",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ec_partition/config.mk",
    "sdc": [
      "constraints/ec_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
