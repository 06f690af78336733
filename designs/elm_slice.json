{
  "top": "elm_slice",
  "files": [
    "rtl/common/elm_clock_gate.sv",
    "rtl/common/elm_reset_sync.sv",
    "rtl/common/elm_ring_access.sv",
    "rtl/common/elm_sync_2ff.sv",
    "rtl/slice/elm_slice_pkg.sv",
    "rtl/slice/elm_lookup_pipe.sv",
    "rtl/slice/elm_node_compare.sv",
    "rtl/slice/elm_record_check.sv",
    "rtl/slice/elm_slice.sv",
    "rtl/slice/elm_slice_ring.sv",
    "rtl/slice/elm_sram_node.sv",
    "rtl/slice/elm_sram_rec.sv",
    "rtl/slice/elm_tree_regs.sv",
    "rtl/slice/elm_update_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "birzai_elm_tb",
    "files": [
      "rtl/top/birzai_elm.sv",
      "rtl/top/elm_drain.sv",
      "rtl/top/elm_lane_in.sv",
      "rtl/top/elm_req_alloc.sv",
      "rtl/top/elm_ring_head.sv",
      "rtl/top/elm_rsp_merge.sv",
      "rtl/top/elm_spine_pipe.sv",
      "rtl/top/elm_update_dispatch.sv",
      "tb/elm_ref_model.sv",
      "tb/elm_stimulus.sv",
      "tb/birzai_elm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=contention +seed=2",
      "+test=fill +seed=3",
      "+test=drain +seed=4",
      "+test=limit +seed=5",
      "+test=update_stall +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9",
      "+test=ring +seed=10",
      "+test=eight_markers +seed=11",
      "+test=reset_ring_phase +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/elm_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elm_slice.tcl",
    "sdc": [
      "constraints/elm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
