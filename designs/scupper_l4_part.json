{
 "top": "scupper_part",
 "files": [
  "rtl/scupper_pkg.sv",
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
  "sync": true
 },
 "bench": {
  "top": "scupper_part_tb",
  "files": [
   "tb/scupper_tb_pkg.sv",
   "tb/scupper_part_tb_pkg.sv",
   "tb/partition_input_rules.sv",
   "tb/scupper_part_tb.sv"
  ],
  "inc": [],
  "defines": [
   "SCUPPER_LANES=4"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=passes +seed=2",
   "+test=passes +seed=11 +part=7",
   "+test=hold +seed=3",
   "+test=hold +seed=4 +part=2",
   "+test=gaps +seed=5",
   "+test=drop +seed=6",
   "+test=reset +seed=7",
   "+test=random +seed=8 +part=4",
   "+test=random +seed=9 +part=1",
   "+test=random +seed=10 +part=0",
   "+test=late_starts"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/scupper_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/part.mk",
  "sdc": [
   "constraints/scupper_l4_part_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
