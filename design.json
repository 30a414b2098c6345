{
 "top": "scu",
 "files": [
  "rtl/scu_pkg.sv",
  "rtl/scu.sv",
  "rtl/scu_bridge.sv",
  "rtl/scu_clock_gate.sv",
  "rtl/scu_core_port.sv",
  "rtl/scu_csr.sv",
  "rtl/scu_directory.sv",
  "rtl/scu_event_counter.sv",
  "rtl/scu_filter_ram.sv",
  "rtl/scu_global_bus.sv",
  "rtl/scu_inflight.sv",
  "rtl/scu_local_bus.sv",
  "rtl/scu_mem_link.sv",
  "rtl/scu_out_buffer.sv",
  "rtl/scu_reset_sync.sv",
  "rtl/scu_scrubber.sv",
  "rtl/scu_secded31_decode.sv",
  "rtl/scu_secded31_encode.sv",
  "rtl/scu_secded72_check.sv",
  "rtl/scu_skid_buffer.sv",
  "rtl/scu_sync.sv",
  "rtl/scu_tmr_reg.sv",
  "rtl/scu_wb_ram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "clk_axi",
   "period_ns": 16.0,
   "target_ns": 16.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "scu_tb",
  "files": [
   "tb/scu_tb_pkg.sv",
   "tb/scu_core_agent.sv",
   "tb/scu_memory_model.sv",
   "tb/scu_axi_master.sv",
   "tb/scu_scoreboard.sv",
   "tb/scu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=conflict",
   "+test=writeback",
   "+test=victim",
   "+test=ecc",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=backpressure",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=framing"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/scu_ref.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/scu_func.sdc"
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