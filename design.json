{
  "top": "vwc",
  "files": [
    "rtl/vwc_sync.sv",
    "rtl/vwc_reset_sync.sv",
    "rtl/vwc_clock_gate.sv",
    "rtl/vwc_clock_gate_slvt.sv",
    "rtl/vwc_sram_64x256.sv",
    "rtl/vwc_sram_256x128.sv",
    "rtl/vwc_sram_128x64.sv",
    "rtl/vwc_slice_in.sv",
    "rtl/vwc_merge.sv",
    "rtl/vwc_tag.sv",
    "rtl/vwc_data.sv",
    "rtl/vwc_evict.sv",
    "rtl/vwc_slice.sv",
    "rtl/vwc_ingress.sv",
    "rtl/vwc_pack_lane.sv",
    "rtl/vwc_pack.sv",
    "rtl/vwc_steer.sv",
    "rtl/vwc_fence.sv",
    "rtl/vwc_egress_rx.sv",
    "rtl/vwc_egress.sv",
    "rtl/vwc_apb.sv",
    "rtl/vwc_cfg_sync.sv",
    "rtl/vwc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vwc_tb",
    "files": ["tb/models/fakeram7_64x256.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_128x64.v", "model/vwc_ref.sv", "tb/vwc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=formats", "+test=random +seed=1", "+test=random +seed=2", "+test=virus", "+test=latency", "+test=reset", "+test=apb", "+test=epoch_wrap", "+test=capacity", "+test=fence_storm", "+test=review", "+test=line_rate"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vwc_ref.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64", "vwc_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/vwc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
