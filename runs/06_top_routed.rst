Top clock tree, routing and first sign-off runs
===============================================

The top was taken from its placed database through the clock tree, global
and detailed routing to a GDS with the routed partition merged in, on the
partition views of the frozen RTL (commit afba60f for the flow).

Routing
-------

The first global routes overflowed at the mouths of the east column, where
the egress bus turns east to its pins beside the hub memories. Flush against
the strip, the memories took half the tracks of the gcells on their edges.
They now stand 5 um off the strip. The layout tool's repair also buffered
against crosstalk, which no limit asks for, and added 36,000 buffers on the
bus nets over the partitions at the global route; that option is off.

==========================  =============
Figure (routed, extracted)  Value
==========================  =============
Setup WNS at SS             +27.7 ps
Hold WNS at FF              +7.0 ps
Insertion delay SS, FF      436 ps, 275 ps
Register skew SS, FF        71.9 ps, 37.7 ps
SRAMs ahead of registers    83 ps at SS
Router violations           0
Cells, utilization          54,084, 70%
==========================  =============

First sign-off
--------------

The first whole run failed on five items::

   fail macros: 8 of 5334 macro inputs differ from the synthesised netlist:
     u_part0/scan_in[0], ...
   fail gds/cells: 8 cells differ between the GDS and the database:
     u_part1 (scupper_part) is not at its place in the GDS, ...
   fail slew/func/SS: 14 pins over; worst rebuffer75/A 0.3436 ns (at most 0.32)
   fail drop/VDD: 4.281 % (at most 2), 30 mV at u_hub.u_scale.u_macro
   fail drop/VSS: 3.3409 % (at most 2), 23.4 mV at u_hub.u_scale.u_macro

The GDS merge placed the mirrored south partitions at the wrong origin; after
its fix LVS passes (7 of 7). The M7, M8 and M9 straps were made twice as
dense, and the drop fell to 2.42% on VDD, still over the top's 2.0% share.
The partitions' scan inputs are rewired by the top's chains, which the RTL
connects straight to the top's scan inputs. The configuration can name only
top ports as inserted, so the equivalence checks compare those eight pins
with the RTL; with ``scan_en`` held at 0 they reach no flop.

Second sign-off
---------------

The memories got dense M5 straps of their own and the global-route repair a
20% slew margin (commit 8b97829). The drop fell to 1.61% on VDD and 1.34% on
VSS, and LVS, IR, routing, macros and slack at SS pass. What stays open::

   fail slew/func/SS: 23 pins over; worst rebuffer509/A 0.3604 ns (at most 0.32)
   fail hold/func/FF: -0.000372 ns (at least 0), in_data[98] to
     u_ingress.skid_data[98]; 1 of 23275 endpoints miss

The slew misses are on buffers of nets that run the spine's length, and the
hold miss is on an input whose minimum budget is 0 against the mean clock
arrival. Both are listed in ``signoff/pending`` with the equivalence items
above.

Third run
---------

The slew misses sat on the scan-enable tree, which the repair skipped while
case analysis held it. The global-route stage now repairs that tree with the
case analysis lifted, and the route stage adds a repair and reroute round.
A run of the timing and layout checks on that layout passed slack (setup
+40.3 ps at SS, hold +8.8 ps at FF), electrical (worst slew 0.232 ns),
clocks, routing and macros. Equivalence, LVS, DRC, IR and the rest have not
been run on it; they passed or failed as above on the previous layout, and
only repair cells and wiring changed.
