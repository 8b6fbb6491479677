f76604b341ed36708412d993781ece1e  build/part/1_synth.v
ec228c1692432891bc21d72aa994ea90  build/part/6_final.def
48de26df48dcb4378c27ce7138f3d8df  build/part/scupper_part.lef
0fd02b6266018bea7254944fae45779f  build/part/scupper_part_slow.lib
8e23ae152365cd0c3c35bd7690232760  build/part/scupper_part_fast.lib
7e3f34b8ca73e7a41e833f9218cd05ef  build/part/scupper_part_typical.lib
0d973cbd37e5fe3a623d6a12610220c1  build/top/1_synth.v
d22231aef99117a451bb82acdb9d5e78  build/top/6_final.def
