{
  "top": "umon",
  "files": [
    "rtl/umon_pkg.sv",
    "rtl/umon_rst_sync.sv",
    "rtl/umon_rst_ctrl.sv",
    "rtl/umon_clk_div.sv",
    "rtl/umon_clk_gate.sv",
    "rtl/umon_intake.sv",
    "rtl/umon_steer.sv",
    "rtl/umon_tag_ram.sv",
    "rtl/umon_engine.sv",
    "rtl/umon_count_ram.sv",
    "rtl/umon_counter_bank.sv",
    "rtl/umon_alloc.sv",
    "rtl/umon_bist.sv",
    "rtl/umon_ctrl.sv",
    "rtl/umon_regs.sv",
    "rtl/umon.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "umon_tb", "files": ["tb/umon_model.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/umon_tb.sv"],
            "inc": [], "data": [], "seconds": 10,
            "plusargs": ["+test=traffic", "+test=workload", "+test=single_class", "+test=latency",
                         "+test=bank_load", "+test=flip", "+test=core_reset,ignore_reset", "+test=reg_reset,count_reset,reg_reset_write", "+test=bist,ignore_bist,bist_boundary",
                         "+test=bist_fault +mem_fault=g_engine[5].u_engine.g_tag[1]", "+test=bist_fault +mem_fault=u_count.u_macro", "+test=axi,mask_hold,mask_write,mask_reset,mask_edges,ignore_set,ignore_clear"]},
  "spec": "doc/umon_spec.rst",
  "model": "tb/umon_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/umon_func.sdc"]},
  "goal": null,
  "lineage": null
}
