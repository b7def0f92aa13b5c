{
 "top": "barograph_chip",
 "files": [
  "rtl/barograph_pkg.sv",
  "rtl/cg_cell.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clk_mux_cell.sv",
  "rtl/sram_wrap.sv",
  "rtl/mbist_collar.sv",
  "rtl/read_arbiter.sv",
  "rtl/subch_reader.sv",
  "rtl/ts_accum.sv",
  "rtl/prefetch_fifo.sv",
  "rtl/merge.sv",
  "rtl/out_stage.sv",
  "rtl/pin_ctrl.sv",
  "rtl/pin_slice.sv",
  "rtl/spi_slave.sv",
  "rtl/spi_bridge.sv",
  "rtl/chip_regs.sv",
  "rtl/start_ctrl.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/test_mux.sv",
  "rtl/barograph_core.sv",
  "rtl/barograph_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "CLK",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "SCLK",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "RST_N",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "barograph_tb",
  "files": [
   "tb/pin_model.sv",
   "tb/barograph_tb_pkg.sv",
   "tb/barograph_runs.sv",
   "tb/barograph_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=one_pin",
   "+test=spi",
   "+test=loops",
   "+test=drops",
   "+test=underrun",
   "+test=resets",
   "+test=bist",
   "+test=start",
   "+test=arbiter",
   "+test=wrap"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/pin_model.sv",
 "macros": [
  "RM_IHPSG13_1P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mevents_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
