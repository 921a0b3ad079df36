{
  "top": "wb_slice",
  "files": [
    "rtl/lib/kw_clock_gate.v",
    "rtl/lib/wb_sram_64x64.v",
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
    "rtl/slice/wb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wb_slice_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.v",
      "tb/common/icg_model.v",
      "tb/common/ddr5_checker.sv",
      "tb/slice/wb_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=two_groups",
      "+test=read_wait",
      "+test=broadcast",
      "+test=shrink",
      "+test=starvation",
      "+test=ordering",
      "+test=reset",
      "+test=self_refresh",
      "+test=policy",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/slice/func.sdc"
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