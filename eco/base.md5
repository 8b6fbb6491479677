17e7c506c1cc7b6f9a1d041ebefcd611  build/part/1_synth.v
0586cb84eebdbccbe088841ebcae2e1e  build/part/6_final.def
48de26df48dcb4378c27ce7138f3d8df  build/part/scupper_part.lef
114e3ce3baee2169eeb636a6c5d6d31d  build/part/scupper_part_slow.lib
06858838b7759b8671895558a399866e  build/part/scupper_part_fast.lib
49c233f2ac8ff6226f490273b5e974f0  build/part/scupper_part_typical.lib
0261b22896a867f16185f3b026069738  build/top/1_synth.v
3d68519a6ab2247ed4eb4f68f5bc8528  build/top/6_final.def
