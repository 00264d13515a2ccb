{
 "top": "rod_port",
 "files": [
  "rtl/common/rod_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_handshake.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/mem/bank_ram.sv",
  "rtl/mem/capture_ram.sv",
  "rtl/mem/index_ram.sv",
  "rtl/mem/readout_ram.sv",
  "rtl/port/chain_merge.sv",
  "rtl/port/frame_aligner.sv",
  "rtl/port/link_cdc_fifo.sv",
  "rtl/port/link_input.sv",
  "rtl/port/own_queue.sv",
  "rtl/port/port_registers.sv",
  "rtl/port/record_formatter.sv",
  "rtl/port/ready_select.sv",
  "rtl/port/rod_port.sv",
  "rtl/port/spy_capture.sv",
  "rtl/port/zero_suppress.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 3.11876,
   "target_ns": 3.11876
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rod_tb",
  "files": [
   "rtl/common/rod_pkg.sv",
   "rtl/common/clock_gate.sv",
   "rtl/common/reset_handshake.sv",
   "rtl/common/reset_sync.sv",
   "rtl/common/sync_2ff.sv",
   "rtl/mem/bank_ram.sv",
   "rtl/mem/capture_ram.sv",
   "rtl/mem/index_ram.sv",
   "rtl/mem/readout_ram.sv",
   "rtl/top/apb_bridge.sv",
   "rtl/top/apb_slave.sv",
   "rtl/top/bank_array.sv",
   "rtl/top/chain_sink.sv",
   "rtl/top/config_master.sv",
   "rtl/top/event_builder.sv",
   "rtl/top/event_packer.sv",
   "rtl/top/event_reader.sv",
   "rtl/top/event_slots.sv",
   "rtl/top/event_writer.sv",
   "rtl/top/index_array.sv",
   "rtl/top/readout_fifo.sv",
   "rtl/top/readout_tx.sv",
   "rtl/top/rod_top.sv",
   "rtl/top/token_queue.sv",
   "rtl/top/top_registers.sv",
   "rtl/top/trigger_control.sv",
   "rtl/top/ttc_timing.sv",
   "tb/rod_tb_pkg.sv",
   "tb/rod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors_config.hex",
   "tests/cases/vectors_frames.hex",
   "tests/cases/vectors_beats.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_each",
   "+test=reset_min +seed=1",
   "+test=backpressure",
   "+test=link_loss",
   "+test=early_port",
   "+test=window_change",
   "+test=spacing",
   "+test=spy_reset",
   "+test=apb",
   "+test=vectors"
  ],
  "instance": "dut.g_port[0].u_port"
 },
 "spec": "doc/specification.rst",
 "model": "model/rod_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rod_port/config.mk",
  "sdc": [
   "constraints/rod_port.flow.sdc"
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
