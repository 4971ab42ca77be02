{
 "top": "mmf_pipe",
 "files": [
  "rtl/mmf_pkg.sv",
  "rtl/mmf_sync.sv",
  "rtl/mmf_reset_sync.sv",
  "rtl/mmf_clock_gate.sv",
  "rtl/mmf_cdc_fifo.sv",
  "rtl/mmf_pipe_rx.sv",
  "rtl/mmf_pipe_order.sv",
  "rtl/mmf_pipe_aligner.sv",
  "rtl/mmf_pipe_out.sv",
  "rtl/mmf_pipe_clock.sv",
  "rtl/mmf_pipe_counters.sv",
  "rtl/mmf_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fab_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe_clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pipe_clk_slow",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  }
 ],
 "reset": {
  "port": "fab_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pipe_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mmf_top_tb",
  "files": [
   "rtl/mmf_sram_256x128.sv",
   "rtl/mmf_sram_64x256.sv",
   "rtl/mmf_src_adapter.sv",
   "rtl/mmf_allocator.sv",
   "rtl/mmf_crossbar.sv",
   "rtl/mmf_session.sv",
   "rtl/mmf_ahb_regs.sv",
   "rtl/mmf_passthrough.sv",
   "rtl/mmf_clk_mux.sv",
   "rtl/mmf_reset_tree.sv",
   "rtl/mmf_top.sv",
   "tb/mmf_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_pipe0",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/mmf_pipe/full_rate.sdc"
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