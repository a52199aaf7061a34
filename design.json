{
  "top": "godavari_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/test_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/byte_fifo.sv",
    "rtl/rmii_port.sv",
    "rtl/mac_rx.sv",
    "rtl/mac_tx.sv",
    "rtl/trunk_buffers.sv",
    "rtl/window_table.sv",
    "rtl/trunk_engine.sv",
    "rtl/reg_file.sv",
    "rtl/swap_ctrl.sv",
    "rtl/bank_port.sv",
    "rtl/branch_engine.sv",
    "rtl/dc_unit.sv",
    "rtl/mdio_master.sv",
    "rtl/mbist.sv",
    "rtl/godavari_core.sv",
    "rtl/godavari_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "godavari_tb",
    "files": [
      "tb/godavari_pkg.sv",
      "tb/godavari_model.sv",
      "tb/godavari_rmii.sv",
      "tb/godavari_ring.sv",
      "tb/godavari_mdio_phy.sv",
      "tb/godavari_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=windows",
      "+test=registers",
      "+test=trunk_errors",
      "+test=overload",
      "+test=branch_faults",
      "+test=clocks",
      "+test=mdio",
      "+test=bist",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/godavari_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trunk_process_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
