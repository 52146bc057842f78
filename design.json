{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sram_64x256.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_slice.sv",
    "rtl/lsq_slice_age.sv",
    "rtl/lsq_slice_bist.sv",
    "rtl/lsq_slice_decode.sv",
    "rtl/lsq_slice_dep.sv",
    "rtl/lsq_slice_encode.sv",
    "rtl/lsq_slice_entries.sv",
    "rtl/lsq_slice_fence.sv",
    "rtl/lsq_slice_forward.sv",
    "rtl/lsq_slice_free.sv",
    "rtl/lsq_slice_input.sv",
    "rtl/lsq_slice_match.sv",
    "rtl/lsq_slice_miss.sv",
    "rtl/lsq_slice_pick.sv",
    "rtl/lsq_slice_return.sv",
    "rtl/lsq_slice_select.sv",
    "rtl/lsq_slice_sram_arb.sv",
    "rtl/lsq_top.sv",
    "rtl/lsq_top_bist.sv",
    "rtl/lsq_top_dispatch.sv",
    "rtl/lsq_top_fence.sv",
    "rtl/lsq_top_fill.sv",
    "rtl/lsq_top_ingress.sv",
    "rtl/lsq_top_items.sv",
    "rtl/lsq_top_miss.sv",
    "rtl/lsq_top_order.sv",
    "rtl/lsq_top_reset.sv",
    "rtl/lsq_top_return.sv",
    "rtl/lsq_top_texture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lsq_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/lsq_ref_model.sv",
      "tb/lsq_l1_model.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=forwarding +seed=1",
      "+test=miss,latency +seed=1",
      "+test=group +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed,bist +seed=1",
      "+test=bist_fault +sram_fault +seed=1",
      "+test=reset_traffic,reset_first,reset_short,reset_texture +seed=1",
      "+test=entries +seed=1",
      "+test=barrier_order,barrier_grant,fill_hold +seed=1",
      "+test=shift_reset +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "lsq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
