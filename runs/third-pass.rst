Third full pass: partition grid and the top's north clock strip
===============================================================

This pass (run route-48d) rebuilt both levels with ``make signoff`` from a
clean clone of commit 356d9ae (eight threads, ``build/`` empty at the start),
in one go. It carries three changes that the sign-off runs of route-48c
called for. Two commits that change only ``signoff/pending`` (20b9ce7 and
27c12e1) were pulled into the clone while the partition was being built,
before either sign-off run read the list.

Partition drop
--------------

In route-48c the partition's worst drop (VSS 0.732%, VDD 0.508% against
0.5%) sat on the input and hold buffers between the odd payload macro's halo
and the pin edge, at (76.3, 83.2 um). The core grid's M5 straps stop at a
macro's 2 um halo, so the last strap before the odd macro stood at x = 71.7 um
and the buffers drew their current up to 5 um along the 18 nm M1 and M2
rails. The even macro leaves a gap of 3 um on its side.

``flow/pdn.tcl`` now adds one M5 strap pair just outside each payload macro's
halo, on the side of the logic (x = 9.544 and 76.096 um). A trial analysis of
route-48c's partition with these pairs, run as in ``power-grid-mesh``, read
VSS 0.24% and VDD 0.24%. Each pair costs two M5 tracks over the partition's
height, and the partition's clock-tree slack came out as in route-48c
(+2.3 ps at SS).

Top clock tree north of bank 0
------------------------------

The top's port skew (100 ps against 62.5 ps) and its hold misses at FF
(214 endpoints, port inputs to their skid registers) came from one group of
registers. In the routed top of route-48c the nine leaf buffers in the strip
between bank 0 and the north edge were clocked 483 to 525 ps at SS, against
a mean of 417 ps over the 2,104 registers of ``clk``. Every other leaf was
within 45 ps of the mean. The tree builder had hung them on one repeater in
the west strip (``wire5163`` at x = 4.1, y = 116.9 um), fed from a branch
buffer at (66.5, 95.0), so the wire ran round bank 0's west side and then
along the strip.

``flow/cts.tcl`` now moves each group of leaf buffers in such a strip from its
driver outside the strip to a new BUFx12 among them, which shares the input of
the tree's branch buffer above that driver. Its feed then crosses the
partition on M7. On route-48c's placed top, at the tree's placement estimate,
the strip moved from 455 to 472 ps to 407 to 424 ps against a mean of 416 ps.

Top repair margins
------------------

The top passes its routed database on, so its repair after global route must
leave room for routing. In route-48c its broadcast nets to the four
partitions, driven by BUFx2 cells from the west strip, reached 1.31 times
their estimated slew once routed (``place3869/Y``: 0.319 ns estimated,
0.418 ns extracted). The top's repair after global route therefore works 30%
inside the slew limit and 50 ps past zero for setup (``flow/common.tcl``).
The partition keeps 10% and 25 ps.

What ran
--------

::

   signoff: flow-bank passed in 4335 s
   signoff: flow-top passed in 2726 s
   signoff: power-sources passed in 7 s
   signoff: signoff-bank passed in 2733 s
   signoff: signoff-top passed in 1250 s
   signoff: scan-bank passed in 48 s
   signoff: scan-top passed in 302 s
   signoff: xcheck passed in 20 s
   signoff: targets FAILED in 813 s
   9 passed, 1 failed

The targets step failed on flat timing alone. The top's route stage took
2,265 s (1,549 s in route-48c), with 428 hold buffers from the repair after
global route.

Partition: ``SIGNOFF PASS lq_bank: 27 passed``. Setup +8.4 ps at SS (a snoop
line input to a search-key clock gate's enable), hold +9.3 ps at FF, static
drop VSS 0.221% and VDD 0.260% against 0.5%, port skew 10.6 ps. Its ECO
stage lost 17 ps of setup on rerouting (+21.1 ps before, +3.9 ps after, in
the flow's own timing), which sign-off read as +8.4 ps.

Top, routed as is: ``SIGNOFF OPEN mangalore_lq (not signed off): 26 passed;
open: slack, clocks, electrical``:

::

   OPEN  slack        72 of 84 items passed
         fail hold/func/FF: -0.018051 ns (at least 0), sn_valid to sn_port_valid$_SDFF_PN0_/D; 14 of 6067 endpoints miss
   OPEN  electrical   21 of 25 items passed
         fail slew/func/SS: 8 pins over; worst _12873_/Y 0.3386 ns (at most 0.32)
   OPEN  clocks       40 of 44 items passed
         fail slew/func/TT: 64.793 ps (at most 60), u_tap.state[6]$_DFF_PN0_/CLK; 5 of 2405 pins over

Setup passes at +23.3 ps, and the port skew of ``clk`` passes at 48.0 ps (SS)
and 49.1 ps (FF) against 62.5 ps, with no port register over.

=======================================  ========================  ========================
Top, sign-off                            route-48c                 route-48d
=======================================  ========================  ========================
Setup at SS                              -8.6 ps, 4 endpoints      +23.3 ps
Hold at FF                               -41.1 ps, 214 endpoints   -18.1 ps, 14 endpoints
Pins over the slew limit at SS           135 (worst 0.418 ns)      8 (worst 0.339 ns)
Port skew of clk at SS                   100.5 ps, 180 registers   48.0 ps, none over
Clock pins over 60 ps at TT              1 (139.7 ps)              5 (64.8 ps, TAP)
Register clock arrivals at SS (flow)     343.5 to 490.0 ps         359.4 to 447.4 ps
=======================================  ========================  ========================

The own scripts (``make targets`` parts, and ``make scan-shift`` and ``make
xcheck`` on the final netlists):

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
SLVT share                             12.8% partition, 5.6% top, 11.9% chip (pass)
Partition utilization                  start 52.3%, final 58.8% (pass)
Channels and edge gaps                 widest 12.000 um (pass)
Chain lengths                          within 0.00% (partition) and 0.37% (top) (pass)
Clock skew and insertion               largest skew 110.0 ps, clk across the hierarchy at FF
Flat timing                            setup -36.8 ps (31 endpoints, SS), hold -54.3 ps (377, FF), fail
Both levels' drop at 1.25 times        VDD 1.742%, VSS 1.605% (pass, at most 3%)
Scan shift of the final netlists       partition 12 checks, top 64 checks, 32 chains, pass
Four-state reset check                 pass (17 checks)
=====================================  ==================================================

ECO of the top (run eco-48d)
----------------------------

With the strip buffers and the larger margins the top's routed database
needed only a small repair, so commit fb73693 turns the ECO stage on at the
top too. A trial of that stage on route-48d's routed top, in a folder of its
own, added 42 cells (40 hold buffers, 2 slew buffers) and routed them with no
marker. Its detailed route took 1,986 s on six threads; route-48c's ECO, with
549 added cells, had ended with 216 markers.

The commit was pulled into the clone of route-48d, the signatures of every
stage up to the top's route were brought up to the new ``flow/common.tcl`` by
hand (the setting is one that the partition already had, and no other input
changed), and ``make finish-top picture-top THREADS=6`` ran the top's ECO
stage and its finish. It reproduced the trial exactly:

::

   eco: 42 cells added, 0 removed, 2 changed in layout or place
   eco: wires of 46 nets freed for routing
   eco: wrote build/mangalore_lq/eco.odb in 1983 s
   timing: eco setup slow wns 33.3 ps tns 0.0 ps violations 0
   timing: eco hold slow wns 14.7 ps tns 0.0 ps violations 0
   timing: eco hold fast wns 7.7 ps tns 0.0 ps violations 0

The flow's own slew check of the final top (``report_check_types -max_slew``
on ``final.spef`` at SS) still finds 5 pins over 0.32 ns (worst
``_12464_/Y`` at 0.339 ns). The ECO's ``repair_design`` judged 38 nets over
its 10% margin, but rebuffers on its own estimate of each net, on which
these stay inside the limit.

The top's whole sign-off run on this database, with the pending list of
569be60, ends ``SIGNOFF OPEN mangalore_lq (not signed off): 27 passed; open:
clocks, electrical``. Setup is +33.3 ps at SS, hold +6.6 ps at FF and
+17.1 ps at SS, port skew 48.6 ps (SS) and 49.6 ps (FF), static drop
VDD 1.134%, and DRC and LVS pass:

::

   OPEN  electrical   21 of 25 items passed
         fail slew/func/SS: 5 pins over; worst _12464_/Y 0.3395 ns (at most 0.32), place3902/Y 0.3285 ns (at most 0.32)
   OPEN  clocks       40 of 44 items passed
         fail slew/func/TT: 64.81 ps (at most 60), u_tap.state[6]$_DFF_PN0_/CLK; 5 of 2405 pins over

Flat timing on the final netlists (``make targets-flat``): setup +13.3 ps at
SS, hold -13.6 ps at SS (4 endpoints) and -29.7 ps at FF (363 endpoints),
against -36.8 ps and -54.3 ps before the ECO.

What stays open
---------------

* Five slew pins at the top after its ECO. Their nets run from the west
  strip to the partitions, and ``repair_design`` in the ECO stage estimates
  them inside the limit, so a fix needs either a larger slew margin in the ECO
  or buffers placed by script on the extracted wires.
* Five clock pins of the TAP's ``tck`` tree at up to 64.8 ps at TT, which
  the clock-tree stage must fix, since the ECO repairs no clock net.
* Flat timing hold (-29.7 ps at FF), mostly port inputs whose budget in the
  flat session counts from a mean clock arrival over both levels' registers.
  This was read from the reports, not yet tested by a change.
* ``make signoff`` has not run in one go with the top's ECO stage on. Its next
  clean run takes the flow of fb73693 or later as a whole.
