{
  "top": "afu_top",
  "files": [
    "rtl/lib/afu_pkg.sv",
    "rtl/lib/afu_clock_gate.sv",
    "rtl/lib/afu_reset_sync.sv",
    "rtl/lib/afu_sync.sv",
    "rtl/slice/afu_first_one.sv",
    "rtl/slice/afu_miss_ram.sv",
    "rtl/slice/afu_onehot_index.sv",
    "rtl/slice/afu_page_ram.sv",
    "rtl/slice/afu_pmt.sv",
    "rtl/slice/afu_pmt_entry.sv",
    "rtl/slice/afu_replay_queue.sv",
    "rtl/slice/afu_slice.sv",
    "rtl/slice/afu_slice_config.sv",
    "rtl/slice/afu_slice_lookup.sv",
    "rtl/slice/afu_slice_resolve.sv",
    "rtl/slice/afu_tag_ram.sv",
    "rtl/slice/afu_texel_offset.sv",
    "rtl/slice/afu_walker.sv",
    "rtl/slice/afu_word_map.sv",
    "rtl/top/afu_admission.sv",
    "rtl/top/afu_allocator.sv",
    "rtl/top/afu_answer_router.sv",
    "rtl/top/afu_apb_bridge_c.sv",
    "rtl/top/afu_apb_bridge_p.sv",
    "rtl/top/afu_completion_router.sv",
    "rtl/top/afu_issue_window.sv",
    "rtl/top/afu_key_hash.sv",
    "rtl/top/afu_response_fifo.sv",
    "rtl/top/afu_shading_arbiter.sv",
    "rtl/top/afu_top.sv",
    "rtl/top/afu_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afu_top_tb",
    "files": [
      "model/afu_model_pkg.sv",
      "tb/afu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge,races +seed=2",
      "+test=one_slice +seed=3",
      "+test=stall,answer_order +seed=4",
      "+test=pages,frames +seed=5",
      "+test=resets +seed=6",
      "+test=reset_pulses +seed=7",
      "+test=random +seed=9",
      "+test=full_table,lone_hits,fill_hits +seed=10 +lone_seed=17",
      "+test=port_resets,apb_resets,low_room,second_quad +seed=12 +second_seed=22",
      "+test=hot_slice,hit_stream,answer_phase +seed=13 +stream_seed=18 +phase_seed=21",
      "+test=set_misses,busy_slice,fill_burst +seed=14 +fill_seed=16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/afu_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "afu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/afu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
