Fifth pass: edges at the partition pins, and one sign-off run from a clean checkout
===================================================================================

This pass answered the two misses that route-49c left (flat setup and the
top's clock slew) at their common cause, and then ran ``make signoff`` once
from a clean checkout of one commit.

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

The first clean run of this flow, route-50 (ca0934f, ten threads), stopped in
the partition's ECO. At the flow's budget edges its routed partition read
-9.5 ps at SS on nine search-key clock-gate enables (inputs ``lw1_line[8]``,
``pr1_line[8]``, ``lw2_line[1]``), the class that the 150 ps edge moves, and
``repair_timing -setup`` stopped the stage::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51104_/Y'
   and net '_20862_' at grid (20805, 67545): found route to 1 pins, expected 53

The earlier routed partitions met setup on their extracted wires, so their
ECOs never reached this repair. With ``-skip_buffering -skip_gate_cloning``
(408167a) it stopped in the same place, since the resizer rebuilds each
touched net's parasitics from its global routes whatever the move. The ECO
now repairs setup on its own (7f97ccf): for each path within the 25 ps margin
it tries every cell's SL flavour, whose layout is the same, and the next
larger size, and keeps a change only where the endpoint gains and the worst
slack holds. A first version read the paths' points after changing cells and
crashed in ``sta::Properties::getProperty``, so the cells are now taken from
the paths before any change. On route-50's routed partition::

   eco: setup pass 1, 10 paths within 25.0 ps, 15 changes kept, worst slack now -8.4 ps
   eco: setup pass 2, 9 paths within 25.0 ps, 4 changes kept, worst slack now -8.2 ps
   eco: setup pass 3, 9 paths within 25.0 ps, 3 changes kept, worst slack now -8.2 ps

These paths are long from the pin (filter hash, filter test and the key
registers' enable), and the swaps gain little on them. The figure is at the
150 ps budget edge. Sign-off, with the drivers, and the views, which give
the top these arcs, decide whether the levels together meet them.

The same probe explained the ECO's ``wires of 0 nets freed`` of route-49c.
Repair during an incremental global route removes the wires of every net
that it touches: on route-49's routed partition, 320 hold buffers left 2,073
nets without wires, none before. The ECO's own loop then finds nothing left
to free, although every changed net is routed again. The count in the log is
misleading, and it was left as it is in this pass.
