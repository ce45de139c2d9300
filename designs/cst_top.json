{
  "top": "cst_top",
  "files": [
    "rtl/cst_pkg.sv",
    "rtl/cst_bank_group.sv",
    "rtl/cst_bg_banks.sv",
    "rtl/cst_bg_leader_select.sv",
    "rtl/cst_bg_op_control.sv",
    "rtl/cst_bg_order_queue.sv",
    "rtl/cst_bg_output.sv",
    "rtl/cst_bg_reconv_table.sv",
    "rtl/cst_bg_splitter.sv",
    "rtl/cst_bg_stack_pointers.sv",
    "rtl/cst_clock_gate.sv",
    "rtl/cst_rf_32x46.sv",
    "rtl/cst_secded54_dec.sv",
    "rtl/cst_secded54_enc.sv",
    "rtl/cst_sram_256x64.sv",
    "rtl/cst_ownership.sv",
    "rtl/cst_port_ingress.sv",
    "rtl/cst_reg_core.sv",
    "rtl/cst_reg_slave.sv",
    "rtl/cst_req_xbar.sv",
    "rtl/cst_reset_sync.sv",
    "rtl/cst_rf_64x64.sv",
    "rtl/cst_rsp_fifo.sv",
    "rtl/cst_rsp_strip.sv",
    "rtl/cst_secded48_dec.sv",
    "rtl/cst_secded48_enc.sv",
    "rtl/cst_sync.sv",
    "rtl/cst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cst_tb",
    "files": [
      "tb/cst_ref_model.sv",
      "tb/cst_tb_pkg.sv",
      "tb/cst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=ownership",
      "+test=split",
      "+test=reconverge",
      "+test=stalls",
      "+test=overwrite",
      "+test=hold_off"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cst_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "cst_bank_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cst_top/setup.tcl",
    "sdc": [
      "constraints/cst_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
