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

Full global route
-----------------

With these changes the flow's own global route of the top (the partition's
first routed views, four threads) converged in 7 min 22 s with 340,400 um of
wire, but only by detours. Nets whose pins lie within 60 um of each other
around the junction of bank 0, bank 1 and the top logic region (x = 60 to
130 um, y = 85 to 110 um) were sent around bank 0 through the west and north
strips, five to nine times their half-perimeter, and a clock net of the
register tree ran 523 um for a 175 um span. Timing on those wires:

::

   timing: groute_before_repair setup slow wns -578.9 ps tns -251998.0 ps violations 1014
   timing: groute_before_repair hold slow wns -414.4 ps tns -62610.3 ps violations 255

The worst path started at a register of the allocator whose clock arrived
888 ps after the edge, against 395 ps at its capture register. Repair then
added 557 buffers and resized 1,794 cells, left setup at -141 ps, and its
incremental global route had not ended after more than an hour, when the run
was stopped.

Two more global routes on the same clock-tree database separated the causes:

==================================================  ==============  ===============
Run                                                 Setup WNS (SS)  Setup TNS (SS)
==================================================  ==============  ===============
As above                                            -578.9 ps       -251,998 ps
M6 open over the whole partition (abstract edited)  -578.9 ps       -251,982 ps
Clock nets allowed on M2 to M7                      -442.8 ps       -90,208 ps
==================================================  ==============  ===============

Opening M6 over every bank changed nothing, so the partitions' M6 is not what
the router lacks. A map of the routing guides shows the demand on M2 and M3
in the channel and the logic region, and almost none on M6 and M7 over the
banks, including bank 0's corridor next to the junction: a net there can
reach a bank pin from the corridor only through M7, which over the banks
carries no guide at all. Letting the clock use M2 and M3 shortened its
detours.

Decision for the first full pass: the top's clock may use M2 to M7, and the
top is routed as placed, with no timing repair after global or detailed
routing (``repair_after_routing`` in ``flow/common.tcl``), so that it reaches
a GDS and sign-off measures its misses. The cause of the missing M7 capacity
over the banks, and a floorplan or pin order that keeps the junction's nets
short, are open.

First full pass of the top
--------------------------

The top was then built from its floorplan on the second route's views
(``make finish-top picture-top``, eight threads, flow of commit 074d16b). Its
first attempt stopped in detailed routing with ``[ERROR DRT-0074] No access
point for PIN/tdo``: the east and west pins were drawn 24 nm along M4 and
96 nm across it. They now run along the layer into the die, and the second
attempt got past it.

::

   route: global route in 361 s
   timing: groute_before_repair setup slow wns -461.2 ps tns -56491.8 ps violations 451
   timing: groute_before_repair hold slow wns -304.5 ps tns -24730.7 ps violations 203
   timing: groute_before_repair hold fast wns -311.5 ps tns -38975.9 ps violations 346

Global route converged with 330,895 um of wire. Detailed routing went from
6,176 violations through 917, 735, 73 and 53 to one violation by its ninth
iteration, and was still at one after more than 40 further iterations.

Detailed routing then reached 0 violations after 4,830 s in all for the route
stage, and the top was finished to GDS. Its final report, with the extracted
SPEF read at each corner:

::

   final setup slow wns -513.0 ps tns -54044.8 ps violations 428
   final hold slow wns -296.9 ps tns -28025.2 ps violations 216
   final setup fast wns 55.3 ps tns 0.0 ps violations 0
   final hold fast wns -300.8 ps tns -39342.4 ps violations 308
   final clk slow registers 2104 insertion 367.2 to 706.2 ps mean 439.3 skew 339.0 ps

The scan shift simulation of the final top netlist with the partition's
final netlist in all four copies passed through all 32 chains (``make
scan-shift LEVEL=mangalore_lq``, 64 checks).

The first GDS placed bank 0, the mirrored copy, one partition height too low,
over bank 1, which sign-off's LVS check found (``u_bank0 (lq_bank) is not at
its place in the GDS``). ``flow/stream.py`` now checks every block copy
against the DEF's corner and moves one that is off it. Streamed again, bank 0
was already in its place and nothing was moved, so the cause of the first
misplacement is not understood.

Sign-off of the top
-------------------

The whole sign-off run of the top (``signoff run signoff/mangalore_lq.toml
-j 6``) on this database, with the first GDS, failed as the flow's report
predicts:

::

   FAIL  slack        63 of 84 items passed
         fail setup/func/SS: -0.51299 ns (at least 0), u_alloc.tail_entry[2]$_SDFFE_PN0P_/QN to u_alloc.held_pc[1]$_DFFE_PP_/D; 427 of 6077 endpoints miss
         fail hold/func/SS: -0.29694 ns (at least 0), u_regs.g_counter[3].count[18]$_SDFF_PN0_/QN to u_alloc.bank_pair[12]$_DFF_P_/SI; 215 of 6067 endpoints miss
   FAIL  electrical   1 of 25 items passed
         fail slew/func/SS: 423 pins over; worst _14891_/B 1.513 ns (at most 0.32)
   FAIL  clocks       35 of 44 items passed
         fail port_skew/func/SS/clk: 0.26685 ns (at most 0.0625), u_merge.vio_valid$_SDFFE_PN0P_/CLK at 0.7062, mean 0.4393
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 2.4609 % (at most 1.9), 17.2 mV at u_bank3 (250.92, 42.093)
         fail drop/VDD: 2.7024 % (at most 1.9), 18.9 mV at u_bank1 (54.984, 42.477)
   FAIL  lvs          1 of 3 items passed

It passed the bench and gate simulation on the final netlist (22 runs),
equivalence, crossings, routing, the grid, coverage, placement, macros and
the constraint checks. Every timing and electrical miss comes from the
detoured wires and clock nets of the global route, which no repair was
allowed to touch in this pass.

Run again with ``--only lvs,drc`` on the second GDS, both pass:

::

   PASS  lvs          7 of 7 items passed, 204 s
   PASS  drc          3 of 3 items passed, 1021 s
         note: the deck ran on 124 of the die's 620 windows; --seed draws others
         note: 73864 markers lie in 18 rules that stock blocks break too, and are not judged

The whole run's verdict was ``SIGNOFF FAIL mangalore_lq (not signed off): 22
passed; failed: ir, drc, lvs, slack, clocks, electrical, levels, record``.

A second whole run on the second GDS, with the configuration of commit
455d7e6 (``signoff run signoff/mangalore_lq.toml -j 10``), passed LVS and DRC
and failed only on the two pending rows that those passes made stale, which
were then removed:

::

   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row mangalore_lq:lvs: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row mangalore_lq:drc: remove the row
   SIGNOFF FAIL mangalore_lq (not signed off): 22 passed; failed: drc, lvs; open: ir, slack, clocks, electrical, levels, record

With those rows gone, every remaining failure of the top is a listed open
item.

