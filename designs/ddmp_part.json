{
 "top": "ddmp_part",
 "files": [
  "rtl/common/ddmp_bist_engine.v",
  "rtl/common/ddmp_clock_gate.v",
  "rtl/common/ddmp_clock_mux.v",
  "rtl/common/ddmp_delay_step.v",
  "rtl/common/ddmp_delay_trim.v",
  "rtl/common/ddmp_handshake_rx.v",
  "rtl/common/ddmp_handshake_tx.v",
  "rtl/common/ddmp_reset_sync.v",
  "rtl/common/ddmp_sib.v",
  "rtl/common/ddmp_sram_256x64.v",
  "rtl/common/ddmp_sram_2p_256x32.v",
  "rtl/common/ddmp_sram_512x64.v",
  "rtl/common/ddmp_status_snapshot.v",
  "rtl/common/ddmp_sync2.v",
  "rtl/part/ddmp_part.v",
  "rtl/part/ddmp_part_clocks.v",
  "rtl/part/ddmp_part_code.v",
  "rtl/part/ddmp_part_freq.v",
  "rtl/part/ddmp_part_lane.v",
  "rtl/part/ddmp_part_map.v",
  "rtl/part/ddmp_part_multiplier.v",
  "rtl/part/ddmp_part_nco.v",
  "rtl/part/ddmp_part_peak.v",
  "rtl/part/ddmp_part_product.v",
  "rtl/part/ddmp_part_records.v",
  "rtl/part/ddmp_part_ring.v",
  "rtl/part/ddmp_part_wipe.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.883,
   "target_ns": 7.883
  },
  {
   "port": "ring_clk",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ddmp_tb",
  "files": [
   "rtl/top/ddmp_buffer_reader.v",
   "rtl/top/ddmp_capture.v",
   "rtl/top/ddmp_config_bank.v",
   "rtl/top/ddmp_replica.v",
   "rtl/top/ddmp_replica_generator.v",
   "rtl/top/ddmp_ring.v",
   "rtl/top/ddmp_sample_buffers.v",
   "rtl/top/ddmp_scheduler.v",
   "rtl/top/ddmp_stream.v",
   "rtl/top/ddmp_stream_stage.v",
   "rtl/top/ddmp_top.v",
   "rtl/top/ddmp_top_bist.v",
   "rtl/top/ddmp_top_calibration.v",
   "rtl/top/ddmp_top_clocks.v",
   "rtl/top/ddmp_top_cordic.v",
   "rtl/top/ddmp_top_divider.v",
   "rtl/top/ddmp_top_peak_input.v",
   "rtl/top/ddmp_top_readout.v",
   "rtl/top/ddmp_top_readout_arbiter.v",
   "rtl/top/ddmp_top_readout_fifo.v",
   "rtl/top/ddmp_top_readout_input.v",
   "rtl/top/ddmp_top_status.v",
   "tb/ddmp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=calibration",
   "+test=resets",
   "+test=bist_fault"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ddmp_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ddmp_part/config.mk",
  "sdc": [
   "sdc/ddmp_part/func.sdc"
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