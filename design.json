{
  "top": "l1pf",
  "files": [
    "rtl/l1pf_clock_gate.sv",
    "rtl/l1pf_reset_reg.sv",
    "rtl/l1pf_sram_64x256.sv",
    "rtl/l1pf_sram_128x64.sv",
    "rtl/l1pf_sram_256x128.sv",
    "rtl/l1pf_lookup.sv",
    "rtl/l1pf_stream_table.sv",
    "rtl/l1pf_deliver.sv",
    "rtl/l1pf_line_store.sv",
    "rtl/l1pf_issue.sv",
    "rtl/l1pf_fill.sv",
    "rtl/l1pf_inval.sv",
    "rtl/l1pf_train.sv",
    "rtl/l1pf_stride.sv",
    "rtl/l1pf_markov.sv",
    "rtl/l1pf_filter.sv",
    "rtl/l1pf_axi.sv",
    "rtl/l1pf_regs.sv",
    "rtl/l1pf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0416, "target_ns": 1.0416},
    {"port": "axi_clk", "period_ns": 2.0832, "target_ns": 2.0832}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "l1pf_tb",
    "files": ["tb/l1pf_tb_pkg.sv", "tb/l1pf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload +seed=1", "+test=predict +seed=2", "+test=ecc +seed=3", "+test=hitqueue +seed=4",
                 "+test=ids +seed=5", "+test=stale +seed=6", "+test=inval +seed=7", "+test=random +seed=8",
                 "+test=latency +seed=9", "+test=reset_core +seed=10", "+test=reset_axi +seed=11",
                 "+test=reset_both +seed=12"]
  },
  "spec": "doc/plan.rst",
  "model": "model/l1pf_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile.flow", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
