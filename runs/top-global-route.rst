Top global route at the notch
=============================

The first full pass stopped at the top's global route: after 50 extra
iterations the router still reported 14,279 overflow with the stock layer
adjustment and 4,233 with 0.05 on M4 to M7. This record covers the runs that
found the cause and the floorplan and settings that followed. Each run
started from the top's placement with the flow's scripts, took the clock tree
through ``flow/cts.tcl`` and then ran ``global_route -allow_congestion`` with
a limit on the congestion iterations, so that the runs could be compared in
about ten minutes each. The partition's abstract came from its first routed
database in every run.

Cause
-----

The congestion report of the first top (2 congestion iterations, 17,112
overflow) put the overflow that had real capacity in the central channel and
in the M6 corridor rows over banks 2 and 3, between x = 150 and 230 um, and
12,280 more in cells of zero capacity inside the notch and the banks, where
nets were pushed for want of room. A count of the nets whose pins lie on both
sides of a vertical cut gave the demand across the notch line:

=========  ==========
Cut at x   Nets
=========  ==========
120 um     1,023
160 um     624
180 um     620
220 um     660
250 um     359
=========  ==========

Of the 620 nets at x = 180 um, 313 reach banks 2 and 3 from the fan-out,
dispatch and load-write registers, and 261 join top cells on both sides. The
placer had spread top logic along the whole channel and into both gaps
between the south banks (539 cells in the gap between banks 2 and 3), so
nets that only join top cells crossed the notch line too. East of the notch
the only horizontal room is the 12 um channel (M2, M4 and M6) and the M6
corridor over the banks, which was 20 um deep. The partition's own routing
used 7% of M6.

Runs
----

===========  ===================================================================  ==========  ================
Run          Change                                                               Overflow    Iterations
===========  ===================================================================  ==========  ================
first        stock placement, corridor 20 um, adjustment 0.25                    17,112      2
exp1         repeaters only in both gaps and the channel past the notch,         1,311       10
             corridor 40 um
exp4         as exp1, target density 0.35, M7 straps every 5.4 um                1,035       10
exp5         as exp4, repeaters only in 20 x 30 um at the notch corner           2,687       10
exp7         as exp4, repeaters only in the channel from bank 2's west edge      not ended   stopped after 45
exp4, 0.10   as exp4, layer adjustment 0.10 at the top                           99          10
===========  ===================================================================  ==========  ================

With the gaps and the eastern channel left to repeaters, the top logic
stayed in its region east of bank 0, and the remaining overflow sat in the
channel at the notch corner, where every net to bank 3 and the east strip
turns east. Keeping cells away from that corner (exp5, exp7) moved more logic
into the channel west of it and made the congestion worse. The 0.25 layer
adjustment had kept a quarter of every layer in reserve over a level whose
cells fill about a sixth of its free area. At 0.10 the overflow fell to 99,
and 79 of those belong to one net sent over bank 0 through cells of zero
capacity.

Changes kept
------------

* Repeaters only in the gaps between the south banks and in the channel east
  of the notch line (``flow/floorplan.tcl``), checked by the CI floorplan
  script as soft blockages.
* The partition keeps M6 free of its own signals within 40 um of its pin
  edge, in place of 20 um (``corridor_depth`` in ``flow/common.tcl``). This
  needs a new partition route, and its abstract opens M6 over the same band.
* A target density of 0.35 at the top, and a layer adjustment of 0.10 at the
  top while the partition keeps 0.25.
* The top's M7 straps every 5.4 um in place of 10.8 um, for the partition's
  static drop (runs/partition-power.rst). M7 carried under 4% of the top's
  signal wiring.

Not yet checked: the full global route with the flow's own iterations and
repair, and detailed routing at the top. The next run of the flow takes them.
