{
  "top": "frx",
  "files": [
    "rtl/frx_gf_pkg.sv",
    "rtl/frx_icg.sv",
    "rtl/frx_sync.sv",
    "rtl/frx_sram_2p.sv",
    "rtl/frx_plane_rx.sv",
    "rtl/frx_plane_rd.sv",
    "rtl/frx_deskew_ctl.sv",
    "rtl/frx_locator.sv",
    "rtl/frx_column.sv",
    "rtl/frx_egress.sv",
    "rtl/frx_csr.sv",
    "rtl/frx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frx_tb",
    "files": ["tb/frx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=erasures", "+test=lost", "+test=lock", "+test=timeout",
                 "+test=window", "+test=backpressure", "+test=restart", "+test=resets", "+test=enable",
                 "+test=relock", "+test=csr"]
  },
  "spec": "doc/spec.rst",
  "model": "model/frx_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/frx_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
