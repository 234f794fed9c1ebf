Routing view of the partition at the top
========================================

The top's first full pass converged in global routing only by sending nets
around bank 0, and was routed without timing repair (``top-global-route``).
This record covers the runs that found why the global router had so little
room over the partitions, and the routing view that the route stage now
gives it.

Cause
-----

A global route of the top's clock-tree database with no congestion
iterations (``global_route -allow_congestion -congestion_iterations 0``)
leaves the router's first demand in its congestion report, with the
capacity of every overflowing cell. Over the partitions two capacities
stood out:

::

   violation type: Horizontal congestion
           comment: capacity:3 usage:...      (5,581 cells, over the M6 corridor of every copy)
   violation type: Vertical congestion
           comment: capacity:0 usage:1 overflow:1   (1,962 cells, over bank 0 beyond its corridor)

A cell of the corridor should give about eight M6 tracks, and a cell beyond
it about eight M7 tracks, since the abstract blocks neither layer there. The
same route was repeated with edited copies of the abstract, read with the
top's DEF:

=========================================================  ==========  ===============================
Abstract given to the global router                        Overflow    Capacities over the partitions
=========================================================  ==========  ===============================
As written (M1 to M5 blocked, M6 beyond the corridor)      64,304      M6 3 in the corridor, M7 0 beyond
M6 obstruction left out                                    62,272      M6 3, M7 no longer 0
M5 and M6 obstructions left out                            32,767      M6 8
M5 and M6 left out, the same shapes as top blockages       33,084      M6 8, M7 no longer 0
=========================================================  ==========  ===============================

The global router therefore takes a block's obstruction on one layer away
from the layer above it as well, while a routing blockage of the top's own
does not. Removing the top's M7 straps changed nothing (64,025). Earlier,
opening M6 over the whole partition had changed nothing either, because M5
below it stayed blocked (``top-global-route``).

Fix
---

For global routing the top now swaps every copy to a view of the partition
without its M5 and M6 obstructions, with the partition's own timing, and
places the same shapes as routing blockages of the top
(``flow/routing_view.tcl``). The abstract is put back before timing, and the
blockages are removed before detailed routing, which sees the partition's
own abstract. The ECO stage does the same around its incremental global
route.

Trial on the first pass's clock-tree database
---------------------------------------------

The route stage's global route and repair, four threads, on the top's
clock-tree database of the first full pass (flow of commit fe6acce, with
repair after global routing forced on):

::

   route: 8 partition shapes on M5 and M6 stand as routing blockages
   route: global route in 9 s
   timing: groute_before_repair setup slow wns -74.8 ps tns -526.9 ps violations 22
   timing: groute_before_repair hold fast wns -54.8 ps tns -3769.4 ps violations 271
   timing: groute setup slow wns 3.1 ps tns 0.0 ps violations 0
   timing: groute hold slow wns 27.6 ps tns 0.0 ps violations 0
   timing: groute hold fast wns 5.3 ps tns 0.0 ps violations 0

=====================================  ==================  ==================
Figure                                 First pass          Routing view
=====================================  ==================  ==================
Global route time                      361 s               9 s
Wire length                            330,895 um          304,751 um
M6 and M7 resources                    427,693, 546,974    614,226, 835,983
Nets 40 um or more beyond their span   72                  0
Setup at SS before repair              -461.2 ps           -74.8 ps
Setup at SS after repair               not repaired        +3.1 ps
Hold at FF after repair                not repaired        +5.3 ps
=====================================  ==================  ==================

A net's excess is the half-perimeter of its routing guides less that of its
pins.

Detailed routing of the trial database (four threads, the partition's own
abstract back in place) took 3,317 s and went from 5,401 markers after its
first iteration through 663 to two, both on one net where it met bank 0's
east edge on M6:

::

   violation type: Metal Spacing
           srcs: inst:u_bank0 net:net4562
           bbox = (97.9680, 176.7680) - (97.9730, 176.8000) on Layer M6

A second detailed route after freeing that net's wires worked over the whole
die again and still had 85 markers after its first iteration, when it was
stopped to free the cores for the full build. The route stage now frees the
wires of the nets with markers and routes again, twice at most, and stops if
markers remain.

The ECO stage's first part, on the trial's routed database with its two
markers, read the extracted wires and repaired:

::

   timing: eco_before setup slow wns 43.6 ps tns 0.0 ps violations 0
   timing: eco_before hold slow wns -5.7 ps tns -7.9 ps violations 2
   timing: eco_before hold fast wns -25.8 ps tns -2417.2 ps violations 210
   eco: 400 cells added, 0 removed, 84 changed in layout or place
   eco: wires of 566 nets freed for routing
   eco: global route in 44 s

Its detailed route was not run on the trial. The full build of the second
pass is recorded in ``clean-signoff``.
