{
  "top": "bucheon_ha",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_reset_sync.sv",
    "rtl/ha_sram_256x128.sv",
    "rtl/ha_rf_64x64.sv",
    "rtl/ha_ingress.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_bi_table.sv",
    "rtl/ha_lookup_arb.sv",
    "rtl/ha_filter_update.sv",
    "rtl/ha_filter_bank.sv",
    "rtl/ha_line_buffer.sv",
    "rtl/ha_egress.sv",
    "rtl/ha_passthru.sv",
    "rtl/ha_ahb_regs.sv",
    "rtl/ha_mbist.sv",
    "rtl/bucheon_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ha_tb",
    "files": [
      "tb/models/ha_macro_hooks_pkg.sv",
      "tb/ha_tb_pkg.sv",
      "tb/ha_tb_model.sv",
      "tb/ha_tb_ahb_master.sv",
      "tb/ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=reset_mesh",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=ecc",
      "+test=races",
      "+test=credits",
      "+test=victims",
      "+test=writeback",
      "+test=banks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
