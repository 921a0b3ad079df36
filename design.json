{
  "top": "kunzite_wb",
  "files": [
    "rtl/lib/kw_clock_gate.v",
    "rtl/lib/wb_sram_64x64.v",
    "rtl/lib/kw_sync.v",
    "rtl/lib/kw_reset_sync.v",
    "rtl/slice/wb_age_matrix.v",
    "rtl/slice/wb_bank_table.v",
    "rtl/slice/wb_data_store.v",
    "rtl/slice/wb_dfi_out.v",
    "rtl/slice/wb_ingress.v",
    "rtl/slice/wb_occupancy.v",
    "rtl/slice/wb_power.v",
    "rtl/slice/wb_prefix_or.v",
    "rtl/slice/wb_read_queue.v",
    "rtl/slice/wb_scheduler.v",
    "rtl/slice/wb_wq_group.v",
    "rtl/slice/wb_write_queue.v",
    "rtl/slice/wb_slice.v",
    "rtl/top/kunzite_wb.v",
    "rtl/top/kw_addr_hash.v",
    "rtl/top/kw_ahb_regs.v",
    "rtl/top/kw_config_ctl.v",
    "rtl/top/kw_crossbar.v",
    "rtl/top/kw_crossbar_output.v",
    "rtl/top/kw_fabric_port.v",
    "rtl/top/kw_iso_clamp.v",
    "rtl/top/kw_iso_handshake.v",
    "rtl/top/kw_power_seq.v",
    "rtl/top/kw_slice_clock.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kunzite_wb_tb",
    "files": [
      "tb/common/icg_model.v",
      "rtl/macros/fakeregfile_64x64.v",
      "tb/common/ddr5_checker.sv",
      "tb/top/kw_tb_phy.sv",
      "tb/top/kunzite_wb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=power",
      "+test=ctlreset",
      "+test=hreset",
      "+test=ahb",
      "+test=crossbar",
      "+test=random",
      "+test=policy",
      "+test=drain",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "wb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Approach for Adaptive DRAM Temperature and Power Management, Sections III.B, III.C and V.B"
    ]
  }
}