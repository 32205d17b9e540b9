{
 "top": "ptu",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/sram_256x32.sv",
  "rtl/fifo_handshake.sv",
  "rtl/async_fifo.sv",
  "rtl/nco_table.sv",
  "rtl/cordic_stage.sv",
  "rtl/fe_capture.sv",
  "rtl/derotator.sv",
  "rtl/code_correlator.sv",
  "rtl/carrier_loop.sv",
  "rtl/code_loop.sv",
  "rtl/sample_path.sv",
  "rtl/tap_magnitude.sv",
  "rtl/bank_writer.sv",
  "rtl/window_correlator.sv",
  "rtl/first_path.sv",
  "rtl/channel_estimator.sv",
  "rtl/timestamp.sv",
  "rtl/config_regs.sv",
  "rtl/packet_rx.sv",
  "rtl/packet_tx.sv",
  "rtl/clock_control.sv",
  "rtl/reset_control.sv",
  "rtl/ref_time.sv",
  "rtl/ptu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "smp_clk",
   "period_ns": 12.019,
   "target_ns": 12.019
  },
  {
   "port": "sys_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "ref_clk",
   "period_ns": 26.042,
   "target_ns": 26.042
  },
  {
   "port": "test_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "por_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "sys_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ptu_tb",
  "files": [
   "tb/smp_synthesizer.sv",
   "tb/sample_driver.sv",
   "tb/config_driver.sv",
   "tb/result_monitor.sv",
   "tb/ptu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=slips",
   "+test=rearm",
   "+test=paths",
   "+test=transmit",
   "+test=resets",
   "+test=lock",
   "+test=stops",
   "+test=sysstop",
   "+test=statuserr",
   "+test=smpreset",
   "+test=lockpor"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ptu_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
