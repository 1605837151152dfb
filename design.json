{
  "top": "dwtm",
  "files": [
    "rtl/dwt_constants_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/dwtm.sv",
    "rtl/egress_cbs.sv",
    "rtl/egress_l1.sv",
    "rtl/egress_lx.sv",
    "rtl/ingress.sv",
    "rtl/l1_horz.sv",
    "rtl/l1_horz_two_lane.sv",
    "rtl/l1_lift_mirror.sv",
    "rtl/l1_vert.sv",
    "rtl/l1_vert_lane.sv",
    "rtl/lift_half.sv",
    "rtl/lift_scale.sv",
    "rtl/lx_horz.sv",
    "rtl/lx_lane.sv",
    "rtl/lx_hpipe.sv",
    "rtl/lx_hstep.sv",
    "rtl/lx_sched.sv",
    "rtl/lx_vert.sv",
    "rtl/mask.sv",
    "rtl/mask_contrast.sv",
    "rtl/mask_geometry.sv",
    "rtl/mask_log2.sv",
    "rtl/mask_lx_pack.sv",
    "rtl/mask_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_fifo.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.68, "target_ns": 0.68}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dwtm_tb",
    "files": ["tb/dwtm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=wide",
      "+test=wide +seed=6 +gaps=30",
      "+test=b2b",
      "+test=heights",
      "+test=backpressure +seed=1 +stall=40 +gaps=25",
      "+test=backpressure +seed=2 +stall=75",
      "+test=reset +seed=3 +stall=30",
      "+test=epsilon",
      "+test=signed",
      "+test=randstart +seed=5 +gaps=10 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwtm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
