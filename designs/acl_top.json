{
  "top": "acl_top",
  "files": [
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram_256x64.sv",
    "rtl/acl_sram_256x128.sv",
    "rtl/acl_range_encoder.sv",
    "rtl/acl_trie.sv",
    "rtl/acl_bucket.sv",
    "rtl/acl_verify_lane.sv",
    "rtl/acl_best_hit.sv",
    "rtl/acl_part_slot.sv",
    "rtl/acl_part.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_request.sv",
    "rtl/acl_slot_fill.sv",
    "rtl/acl_merge.sv",
    "rtl/acl_result.sv",
    "rtl/acl_passthrough.sv",
    "rtl/acl_cfg_port.sv",
    "rtl/acl_cmd_sync.sv",
    "rtl/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acl_tb",
    "files": [
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_writes",
      "+test=trie_random",
      "+test=ports_80_88",
      "+test=priorities",
      "+test=full_load",
      "+test=parity",
      "+test=core_reset",
      "+test=core_reset_ack",
      "+test=cfg_reset",
      "+test=stale_ack",
      "+test=power_up +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "acl_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_top/config.mk",
    "sdc": [
      "constraints/acl_top.sdc"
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
