{
  "top": "umon",
  "files": [
    "build/umon/r12/src/rtl/umon_pkg.sv",
    "build/umon/r12/src/rtl/umon_rst_sync.sv",
    "build/umon/r12/src/rtl/umon_rst_ctrl.sv",
    "build/umon/r12/src/rtl/umon_clk_div.sv",
    "build/umon/r12/src/rtl/umon_clk_gate.sv",
    "build/umon/r12/src/rtl/umon_intake.sv",
    "build/umon/r12/src/rtl/umon_steer.sv",
    "build/umon/r12/src/rtl/umon_tag_ram.sv",
    "build/umon/r12/src/rtl/umon_engine.sv",
    "build/umon/r12/src/rtl/umon_count_ram.sv",
    "build/umon/r12/src/rtl/umon_counter_bank.sv",
    "build/umon/r12/src/rtl/umon_alloc.sv",
    "build/umon/r12/src/rtl/umon_bist.sv",
    "build/umon/r12/src/rtl/umon_ctrl.sv",
    "build/umon/r12/src/rtl/umon_regs.sv",
    "build/umon/r12/src/rtl/umon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umon_tb",
    "files": [
      "build/umon/r12/src/tb/umon_model.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "build/umon/r12/src/tb/umon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=single_class",
      "+test=latency",
      "+test=bank_load",
      "+test=flip",
      "+test=core_reset,ignore_reset",
      "+test=reg_reset",
      "+test=bist,ignore_bist",
      "+test=bist_fault +mem_fault=g_engine[5].u_engine.g_tag[1]",
      "+test=bist_fault +mem_fault=u_count.u_macro",
      "+test=axi,mask_hold,mask_write,mask_reset,mask_edges,ignore_set,ignore_clear"
    ]
  },
  "spec": "doc/umon_spec.rst",
  "model": "build/umon/r12/src/tb/umon_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/umon_func.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}