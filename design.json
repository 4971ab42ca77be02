{
 "top": "mmf_top",
 "files": [
  "rtl/mmf_pkg.sv",
  "rtl/mmf_sync.sv",
  "rtl/mmf_reset_sync.sv",
  "rtl/mmf_reset_tree.sv",
  "rtl/mmf_clock_gate.sv",
  "rtl/mmf_cdc_fifo.sv",
  "rtl/mmf_pipe_rx.sv",
  "rtl/mmf_pipe_order.sv",
  "rtl/mmf_pipe_aligner.sv",
  "rtl/mmf_pipe_out.sv",
  "rtl/mmf_pipe_clock.sv",
  "rtl/mmf_pipe_counters.sv",
  "rtl/mmf_pipe.sv",
  "rtl/mmf_sram_256x128.sv",
  "rtl/mmf_sram_64x256.sv",
  "rtl/mmf_src_adapter.sv",
  "rtl/mmf_allocator.sv",
  "rtl/mmf_crossbar.sv",
  "rtl/mmf_session.sv",
  "rtl/mmf_ahb_regs.sv",
  "rtl/mmf_passthrough.sv",
  "rtl/mmf_clk_mux.sv",
  "rtl/mmf_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fab_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe0_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe0_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe1_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe1_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe2_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe2_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe3_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe3_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe4_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe4_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe5_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe5_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe6_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe6_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "pipe7_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe7_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "fab_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pipe0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pipe7_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mmf_top_tb",
  "files": [
   "tb/mmf_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2 +mixed",
   "+test=mirror +seed=3",
   "+test=rate +seed=4",
   "+test=fabric_reset +seed=5",
   "+test=pipe_reset +seed=6",
   "+test=registers",
   "+test=review +seed=7",
   "+test=latency +seed=8"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/mmf_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "mmf_pipe"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/mmf_top/full_rate.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pipe_word_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}