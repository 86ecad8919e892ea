{
  "top": "kedge_esp",
  "files": [
    "rtl/kedge_pkg.sv",
    "rtl/kedge_arbiter.sv",
    "rtl/kedge_clock_gate.sv",
    "rtl/kedge_config.sv",
    "rtl/kedge_credit_port.sv",
    "rtl/kedge_esp.sv",
    "rtl/kedge_ingress.sv",
    "rtl/kedge_lane.sv",
    "rtl/kedge_map.sv",
    "rtl/kedge_part.sv",
    "rtl/kedge_part_input.sv",
    "rtl/kedge_part_pages.sv",
    "rtl/kedge_part_read.sv",
    "rtl/kedge_part_table.sv",
    "rtl/kedge_part_write.sv",
    "rtl/kedge_reset.sv",
    "rtl/kedge_slot.sv",
    "rtl/kedge_sram.sv",
    "rtl/kedge_sync.sv",
    "rtl/kedge_tick.sv",
    "rtl/kedge_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kedge_esp_tb",
    "files": [
      "tb/kedge_tb_pkg.sv",
      "tb/kedge_esp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=seal",
      "+test=starve",
      "+test=stall",
      "+test=format",
      "+test=reset_core",
      "+test=reset_ref",
      "+test=reset_random +seed=3",
      "+test=fair",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kedge_model.py",
  "macros": [
    "fakeram_256x128",
    "kedge_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kedge_esp/config.mk",
    "sdc": [
      "constraints/kedge_esp.func.sdc",
      "constraints/kedge_esp.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
