{
  "top": "vtsar_chip",
  "files": [
    "rtl/vtsar_pkg.sv",
    "rtl/egress_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_handshake.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/scan_mux.sv",
    "rtl/ingress_port.sv",
    "rtl/demapper.sv",
    "rtl/pointer_interpreter.sv",
    "rtl/cellizer.sv",
    "rtl/fabric_tx_port.sv",
    "rtl/fabric_rx_port.sv",
    "rtl/decellizer.sv",
    "rtl/egress_context.sv",
    "rtl/egress_skid_buffer.sv",
    "rtl/pointer_generator.sv",
    "rtl/egress_port.sv",
    "rtl/control_unit.sv",
    "rtl/memory_bist.sv",
    "rtl/vtsar_core.sv",
    "rtl/vtsar_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "fabric_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtsar_tb",
    "files": [
      "tb/vtsar_ref_pkg.sv",
      "tb/vtsar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pointer_events.txt",
      "tests/cases/window_relocation.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vc12",
      "+test=pointer_events",
      "+test=window_relocation",
      "+test=control_faults",
      "+test=resets +seed=1",
      "+test=receive_reset",
      "+test=credit_pools",
      "+test=egress_store",
      "+test=bist_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vtsar_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/vtsar_chip.sdc"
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