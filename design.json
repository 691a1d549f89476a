{
  "top": "alphorn_rsc",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_reset_sync.sv",
    "rtl/rsc_clock_gate.sv",
    "rtl/rsc_clock_mux.sv",
    "rtl/rsc_clock_divider.sv",
    "rtl/rsc_sram_256x128.sv",
    "rtl/rsc_sram_256x64.sv",
    "rtl/rsc_regfile_128x64.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/rsc_ingress.sv",
    "rtl/rsc_header_fifo.sv",
    "rtl/rsc_validator.sv",
    "rtl/rsc_flush_scheduler.sv",
    "rtl/rsc_descriptor_store.sv",
    "rtl/rsc_pipeline.sv",
    "rtl/rsc_template_store.sv",
    "rtl/rsc_emit_buffer.sv",
    "rtl/rsc_header_rewriter.sv",
    "rtl/rsc_egress.sv",
    "rtl/rsc_regs.sv",
    "rtl/alphorn_rsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mac_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mac_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alphorn_rsc_tb",
    "files": ["tb/rsc_tb_pkg.sv", "tb/rsc_tb_ingress.sv", "tb/rsc_tb_egress.sv", "tb/rsc_tb_axil_master.sv",
              "tb/rsc_tb_scoreboard.sv", "tb/alphorn_rsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=latency",
      "+test=ordering",
      "+test=limits",
      "+test=stalls",
      "+test=errors",
      "+test=reset_mac",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_joint",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
