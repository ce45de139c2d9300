{
  "top": "cst_top",
  "files": [
    "build/eco/rtl/cst_pkg.sv",
    "build/eco/rtl/cst_bank_group.sv",
    "build/eco/rtl/cst_bg_banks.sv",
    "build/eco/rtl/cst_bg_leader_select.sv",
    "build/eco/rtl/cst_bg_op_control.sv",
    "build/eco/rtl/cst_bg_order_queue.sv",
    "build/eco/rtl/cst_bg_output.sv",
    "build/eco/rtl/cst_bg_reconv_table.sv",
    "build/eco/rtl/cst_bg_splitter.sv",
    "build/eco/rtl/cst_bg_stack_pointers.sv",
    "build/eco/rtl/cst_clock_gate.sv",
    "build/eco/rtl/cst_rf_32x46.sv",
    "build/eco/rtl/cst_secded54_dec.sv",
    "build/eco/rtl/cst_secded54_enc.sv",
    "build/eco/rtl/cst_sram_256x64.sv",
    "build/eco/rtl/cst_ownership.sv",
    "build/eco/rtl/cst_port_ingress.sv",
    "build/eco/rtl/cst_reg_core.sv",
    "build/eco/rtl/cst_reg_slave.sv",
    "build/eco/rtl/cst_req_xbar.sv",
    "build/eco/rtl/cst_reset_sync.sv",
    "build/eco/rtl/cst_rf_64x64.sv",
    "build/eco/rtl/cst_rsp_fifo.sv",
    "build/eco/rtl/cst_rsp_strip.sv",
    "build/eco/rtl/cst_secded48_dec.sv",
    "build/eco/rtl/cst_secded48_enc.sv",
    "build/eco/rtl/cst_sync.sv",
    "build/eco/rtl/cst_top.sv"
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
      "build/eco/tb/cst_ref_model.sv",
      "build/eco/tb/cst_tb_pkg.sv",
      "build/eco/tb/cst_tb.sv"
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
  "model": "build/eco/tb/cst_ref_model.sv",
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
