{
 "top": "scupper",
 "files": [
  "rtl/scupper_pkg.sv",
  "rtl/egress_station.sv",
  "rtl/hub.sv",
  "rtl/ingress_station.sv",
  "rtl/inverse_sqrt.sv",
  "rtl/packet_decoder.sv",
  "rtl/reset_sync.sv",
  "rtl/reset_tree.sv",
  "rtl/scupper.sv",
  "rtl/sequencer.sv",
  "rtl/sram_mask.sv",
  "rtl/sram_norm.sv",
  "rtl/update_engine.sv",
  "rtl/clock_gate.sv",
  "rtl/gated_register.sv",
  "rtl/sram_bank.sv",
  "rtl/sram_scale.sv",
  "rtl/multiplier.sv",
  "rtl/signed_square.sv",
  "rtl/lane.sv",
  "rtl/lane_array.sv",
  "rtl/row_intake.sv",
  "rtl/fill_meter.sv",
  "rtl/pass_engine.sv",
  "rtl/row_output.sv",
  "rtl/scupper_part.sv"
 ],
 "defines": [
  "SCUPPER_LANES=4"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "scupper_tb",
  "files": [
   "tb/scupper_tb_pkg.sv",
   "tb/scupper_tb.sv"
  ],
  "inc": [],
  "defines": [
   "SCUPPER_LANES=4"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=headroom",
   "+test=gaps +seed=3",
   "+test=packets",
   "+test=restart +seed=4",
   "+test=sync",
   "+test=reset +seed=5 +rounds=14",
   "+test=cases",
   "+test=stream",
   "+test=mixed +seed=7"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/scupper_model.py",
 "macros": [
  "scupper_part",
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/scupper_func.sdc"
  ]
 },
 "goal": {
  "figure": "block_cycles_times_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
