{
  "top": "atg_top",
  "files": [
    "rtl/atg_pkg.sv",
    "rtl/atg_bank.sv",
    "rtl/atg_bank_fill.sv",
    "rtl/atg_bank_lookup.sv",
    "rtl/atg_bank_pending.sv",
    "rtl/atg_bank_tags.sv",
    "rtl/atg_clock_gate.sv",
    "rtl/atg_control.sv",
    "rtl/atg_egress.sv",
    "rtl/atg_fill_fifo.sv",
    "rtl/atg_fill_unit.sv",
    "rtl/atg_ingress.sv",
    "rtl/atg_lane_queue.sv",
    "rtl/atg_plru.sv",
    "rtl/atg_regfile_128x64.sv",
    "rtl/atg_remap_table.sv",
    "rtl/atg_request_crossbar.sv",
    "rtl/atg_reset_sync.sv",
    "rtl/atg_response_crossbar.sv",
    "rtl/atg_secded_decode.sv",
    "rtl/atg_secded_encode.sv",
    "rtl/atg_slot_buffer.sv",
    "rtl/atg_slot_scheduler.sv",
    "rtl/atg_sram_256x128.sv",
    "rtl/atg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "atg_tb",
    "files": [
      "tb/tb_axi_master.sv",
      "tb/tb_fabric_station.sv",
      "tb/tb_fill_walker.sv",
      "tb/tb_link_layer.sv",
      "tb/atg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_banks",
      "+test=one_bank",
      "+test=cold",
      "+test=thrash",
      "+test=faults",
      "+test=races",
      "+test=ecc",
      "+test=credits",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atg_model.py",
  "macros": [
    "atg_bank",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/atg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}