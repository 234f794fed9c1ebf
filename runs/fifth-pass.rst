Fifth pass: edges at the partition pins, and one sign-off run from a clean checkout
===================================================================================

This pass answered the two misses that route-49c left (flat setup and the
top's clock slew) at their common cause, and then started ``make signoff``
from a clean checkout. The partition's ECO stage stopped that run three
times, so the run that reached sign-off was resumed in the same folder after
each fix, and it is not the one-go run from a clean checkout that closes the
design.

Runs
----

Every run below is ``make signoff`` (``tests/signoff.sh``) in a clone of the
repository outside it, with ``THREADS=10`` unless noted.

* route-50: clean clone of ca0934f. The partition reached its ECO (route
  2,172 s), which stopped on ``RSZ-0074``.
* route-50b: clean clone of 408167a. Before its partition route ended, the
  clone was brought to 7f97ccf, which changes only ``flow/eco.tcl``, so every
  stage ran once from that commit's files. Route 2,357 s. The ECO's detailed
  route ended with 338 markers.
* route-50c: the same folder at 3e05279, which again changes only
  ``flow/eco.tcl``. The stages before the ECO were reused by their
  signatures, and the ECO ran on twelve threads. It ended with 336 markers.
* route-50d: the same folder at 1023e41, where the partition's ECO stage
  passes the routed database on. Twelve threads for the top, three sign-off
  jobs for the partition beside it, eight for the top's.

Views without a slew index
--------------------------

Flat timing on route-49c found two paths that the top's sign-off, timed on
the partition's views, passed by 29.6 ps or more: the fan-out register to
bank 3's search-key clock-gate enables (-7.5 ps at SS) and bank 3's candidate
register to the merge (-3.6 ps). Both differences come from the edges at the
partition's pins. ``write_timing_model`` writes each setup and hold arc as one
figure and each clock-to-output arc as a table of load alone, so a view holds
only for the edges that it was written at, and it was written with ideal
edges (no driver). Route-49c's top, read in sign-off's own session at SS, gave
these edges at the partitions' input pins:

=========  ==========  ==========================  ===================
Partition  Clock pin   Data pins, worst            Data pins over 150 ps
=========  ==========  ==========================  ===================
u_bank0    237 ps      up to 237 ps                27 of 359
u_bank1    233 ps      up to 233 ps                44 of 359
u_bank2    23 ps       260 ps (``sn_line[16]``)    226 of 359
u_bank3    250 ps      274 ps (``dsp_odd_pc[29]``) 298 of 359
=========  ==========  ==========================  ===================

The clock tree had put the clock pins of banks 0, 1 and 3 on one leaf,
``clknet_leaf_3_clk``, a BUFx8 at 86 fF across 200 um. The partition timed
alone on its extracted wires shows what the views leave out:

* Clock to ``cand_entry[1]``: 373.0 ps with an ideal clock edge, 405.7 ps
  with a 250 ps edge. The view gave the top 386.5 ps at the pin's load, and
  flat timing 417.5 ps.
* ``pr0_line[10]`` to the key clock gate's enable, slack against the 450 ps
  budget: 70.1 ps with an ideal edge, 39.9 ps at 100 ps, 30.2 ps at 150 ps and
  19.9 ps at 223 ps, the edge that the top gave.

Fix
---

The edges at the partition's pins are now a budget between the levels, like
the port delays (b572ee5, 57f2a3e, ca0934f):

* The flow builds the partition, and writes its views, at 40 ps on ``clk``
  and 150 ps on every other input at SS (0 ps for hold). Sign-off reads the
  BUFx2 drivers that its constraint check asks for, as before.
* The views carry those figures as the pins' ``max_transition``, so the top's
  repair holds its nets into the partitions to them (its route-stage repair
  to 105 ps on global-route parasitics, 30% inside, as before).
* The top's clock tree drives each partition clock pin from a BUFx16f beside
  it, fed from the pin's own net. On route-49c's placement, at the clock-tree
  stage, the pins took 19 to 23 ps.
* The ECO's sizing step on the extracted wires now reads each load pin with
  its own lower limit, such as a partition input, and sizes that net's
  driver. It leaves clock nets to the tree.

The first commit set input transitions in place of the drivers everywhere,
and the early check in CI failed on it (``sdc``: ``no set_driving_cell for
both edges, min and max``, 350 inputs in each mode). The third commit keeps
the drivers for sign-off.

ECO setup repair on a routed partition
--------------------------------------

Route-50 stopped in the partition's ECO. At the flow's budget edges its
routed partition read -9.5 ps at SS on nine search-key clock-gate enables
(from ``lw1_line[8]``, ``pr1_line[8]`` and ``lw2_line[1]``), the class that the
150 ps edge moves, and ``repair_timing -setup`` stopped the stage::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51104_/Y'
   and net '_20862_' at grid (20805, 67545): found route to 1 pins, expected 53

The earlier routed partitions met setup on their extracted wires, so their
ECOs never reached this repair. With ``-skip_buffering -skip_gate_cloning``
(408167a) it stopped in the same place, since the resizer rebuilds each
touched net's parasitics from its global routes whatever the move. The ECO
now repairs setup on its own. A first version tried each cell's SL flavour
and next larger size and undid what did not help (7f97ccf). It read the
paths' points after changing cells and crashed in
``sta::Properties::getProperty`` until the cells were taken from the paths
first. In route-50b it gained 1.3 ps, but every cell that it touched during
the incremental global route lost its wires, and the ECO's detailed route
ended with 338 markers. The present version (3e05279) only moves the L and R
cells of the failing paths to SL, with no undo::

   eco: setup pass 1, 10 paths within 25.0 ps, 25 cells to SL, worst slack now -8.4 ps
   eco: setup pass 2, 9 paths within 25.0 ps, 14 cells to SL, worst slack now -8.2 ps
   eco: setup pass 3, 9 paths within 25.0 ps, 13 cells to SL, worst slack now -6.8 ps
   eco: wires of 0 nets freed for routing, 189 nets without wires already

These paths are long from the pin (filter hash, filter test and the key
registers' enable), and swaps gain little on them. The figure is at the
150 ps budget edge. Sign-off, with the drivers, and the views, which give the
top these arcs, decide whether the levels together meet them.

In route-50c the ECO's detailed route stopped on ``DRT-1231`` (a pin without
an access point, net ``_27561_``), and the stage freed that net and routed
again, as it does. The second route ended with 336 markers (319 metal
spacing, 6 shorts, 11 end-of-line). The detailed route of this ECO is a whole
route of the partition from its guides (track assignment of 260,000 wires,
223,600 um of wire), not a repair of the touched nets, and route-49's ECO
converged only after seven iterations from 942 markers. Since route.odb was
clean and the session had no time for a third partition run, 1023e41
passes the partition on as routed (route-50d). The partition's ECO is
therefore off in route-50d, and the closure wants it on at both levels, so
this stays open.

The same probe explained the ECO's ``wires of 0 nets freed`` of route-49c.
Repair during an incremental global route removes the wires of every net
that it touches: on route-49's routed partition, 320 hold buffers left 2,073
nets without wires, none before. The ECO's own loop then finds nothing left
to free, although every changed net is routed again. The count in the log is
misleading, and it was left as it is in this pass.
Partition sign-off (route-50d)
------------------------------

``SIGNOFF FAIL lq_bank``, 26 passed, failed ``slack`` alone::

   fail setup/func/SS: -0.003462 ns (at least 0), pr1_line[8] to
   u_cam.g_group[2].g_key[1].u_key_gate.u_icg/ENA; 3 of 6653 endpoints miss,
   by 0.00423 ns in all

The same miss stands in ``capture`` and ``mbist``. Everything else passes:
hold +4.2 ps (worst over the corners), drop VDD 0.240% and VSS 0.215%,
clocks, electrical (25 of 25), DRC, LVS, equivalence, crossings, the bench
on RTL and netlists (MBIST program 23,201 cycles), coverage and mutants.

=====================================  ===============  ===============
Partition                              route-49         route-50d
=====================================  ===============  ===============
Setup at SS, sign-off                  +8.4 ps          -3.5 ps (3)
Hold, sign-off                         +9.3 ps (FF)     +4.2 ps
Drop VDD / VSS                         0.260 / 0.221%   0.240 / 0.215%
Cell area                              3,923 um2        3,909 um2
ECO stage                              on               passed on
=====================================  ===============  ===============

The miss is the class that the specification's margin note names: a probe
or load-write line through the filter hash and test to a search-key clock
gate's enable, against the 450 ps input budget. Built at the 150 ps input
edge, the partition's repair at global route reached only +0.2 ps at those
edges (it had 25 ps to reach), and routing took 9.7 ps more. Size-ups and
threshold swaps gain little there (above). What is left is the budget
between the levels: the top's fan-out registers are clocked about 100 ps
after the partition's registers (route-49c's clock report: 539 ps at
``u_fanout.pr_line[42]`` against 233 ps at ``u_bank1/clk`` and about 210 ps
inside the partition), so the top needs most of the 450 ps for its 330 ps of
buffered wire to bank 3. Clocking those registers with the partitions'
registers would let the probe budget fall and give the partition the
difference. That is the next change, and it was not tried in this pass.

Top (route-50d, not finished)
-----------------------------

The top was built on route-50d's partition and its new views, twelve
threads. At the clock-tree stage each partition clock pin took its own
buffer (``cts: u_bank3/clk on clkbuf_pin_u_bank3 at (244.6, 87.0) um, fed
from clknet_leaf_3_clk``), and the split step moved two counter sinks. With
the 150 ps pin limits the placement repair inserted 1,938 buffers in 562 nets
and the route stage's repair 776 more in 435 nets.

=====================================  ==============  ==============
Top, flow's own timing                 route-49c       route-50d
=====================================  ==============  ==============
Clock tree, setup SS / hold FF         +33.3 / +10.0   +27.1 / +10.0
Global route, setup SS / hold FF       n/a             +49.4 / +9.4
=====================================  ==============  ==============

Its detailed route had 2 to 3 markers left after 21 iterations, where
route-49c's converged in 5, when this record was written. Its ECO, sign-off,
flat timing and target scripts had not run, so none of this pass's changes
to the top is checked beyond global route.

What stays open
---------------

* The partition's setup, -3.5 ps at SS (route-50d), and the probe budget
  between the levels that answers it.
* The partition's ECO route, which did not converge twice.
* Route-50d's top, from detailed route on, and with it the flat timing and
  the top's clock slew.
* One ``make signoff`` from a clean checkout, then the release.
