8229c68ecd44d8dc4c37cda8a0c4feda  build/part/1_synth.v
116683a1e4cca39b78f48223e97976d8  build/part/6_final.def
48de26df48dcb4378c27ce7138f3d8df  build/part/scupper_part.lef
76705652d514247434ff0b7012eef8f0  build/part/scupper_part_slow.lib
f6083f4f668a13f3df8c30968ed9bfd1  build/part/scupper_part_fast.lib
4ecfc28769a59dc13a99baff970132d2  build/part/scupper_part_typical.lib
fdc0ac048cfaf4182b7525c9bbec5004  build/top/1_synth.v
baffc5d5c4c93c0ca0743a92c353f9ee  build/top/6_final.def
