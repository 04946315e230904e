{
  "top": "chubut_dm",
  "files": [
    "rtl/common/dm_clock_gate.sv",
    "rtl/common/dm_reset_sync.sv",
    "rtl/partition/dm_sram_256x64.sv",
    "rtl/partition/dm_table.sv",
    "rtl/partition/dm_queue.sv",
    "rtl/partition/dm_matcher.sv",
    "rtl/partition/dm_dematcher.sv",
    "rtl/partition/dm_part_port.sv",
    "rtl/partition/dm_partition.sv",
    "rtl/top/dm_axi_regs.sv",
    "rtl/top/dm_hub.sv",
    "rtl/top/dm_index_distributor.sv",
    "rtl/top/dm_index_gatherer.sv",
    "rtl/top/dm_north_port.sv",
    "rtl/top/dm_run_control.sv",
    "rtl/top/dm_sequence_distributor.sv",
    "rtl/top/dm_sequence_gatherer.sv",
    "rtl/top/dm_south_port.sv",
    "rtl/top/dm_table_loader.sv",
    "rtl/top/chubut_dm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chubut_dm_tb",
    "files": [
      "model/dm_model_pkg.sv",
      "tb/chubut_dm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +composition=2",
      "+test=core_reset +seed=3",
      "+test=axi_reset +seed=4",
      "+test=joint_reset +seed=5",
      "+test=joint_reset +seed=6",
      "+test=registers +seed=7",
      "+test=enable +seed=8",
      "+test=invalid +seed=9",
      "+test=test_mode +seed=10",
      "+test=capacity +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "dm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/chubut_dm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_gamps",
    "claimed": 12.8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DMA Controller with Generic Number of Communication Channels, Sections 3.1 and 3.2"
    ]
  }
}
