Partition placement
===================

The partition was taken through floorplan, power grid, scan flop swap,
global placement with stitching by location, and legalization at 941 ps with
scan flops, clock gates, 5% OCV and 30 ps uncertainty on ideal clocks.

The first run used the 4-lane RTL of that hour (30,757 cells). The outline
came out at 126.144 x 95.04 um from a cell area of 4,646.6 um2 and
3,170.1 um2 of macros, and placement reached 59.6% utilization.

==================  ===========
Figure              4 lanes
==================  ===========
WNS                 +21.1 ps
TNS                 0
Worst input path    +97 ps (``rst_n``)
Worst output path   +61 ps (``ro_data[154]``)
Hold, ideal clock   -11.8 ps (inputs with a 0 ps minimum budget)
==================  ===========

The worst register path is a 16 x 8 partial product behind the lane's enable
multiplexer, which meets, so nothing went back to the RTL. The hold misses are
left to the repair after the clock tree. An equivalence check of the placed
netlist against the RTL passed, and the same check failed on a copy with one
AND gate turned into an OR gate.

The floorplan and scan check was seen to fail on a copy with a square
95.04 x 95.04 um outline and one scan input opened (7 findings).
