{
  "top": "tsu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/vtx_in.sv",
    "rtl/vtx_buffer.sv",
    "rtl/prim_in.sv",
    "rtl/vtx_select.sv",
    "rtl/int_to_fp.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip_table.sv",
    "rtl/fp_recip.sv",
    "rtl/det_mul.sv",
    "rtl/det_to_fp.sv",
    "rtl/setup_shared.sv",
    "rtl/view_pipe.sv",
    "rtl/box_empty.sv",
    "rtl/emitter.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_cdc.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "defines": {"TSU_OUT_QUEUE_DEPTH": "5"},
  "bench": {
    "top": "tsu_tb",
    "files": ["tb/tsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=7", "+test=culls +seed=2",
                 "+test=hazards +seed=3", "+test=hazards +seed=8", "+test=ring +seed=4", "+test=ring +seed=9",
                 "+test=resets +seed=5", "+test=resets +seed=6", "+test=resets +seed=10", "+test=empty_boxes +seed=11"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tsu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
