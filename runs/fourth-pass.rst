Fourth pass: stitched flat timing, partition views and boundary slew
====================================================================

This pass worked through the misses that route-48d and eco-48d left, by
class. It ran on a new machine, so both levels were built again from the
repository. Every run below was made with ``make`` stages in a build folder
outside the repository. None of them is the one-go ``make signoff`` from a
clean checkout that closes the design, which stays the next run.

Runs
----

* route-49, partition: the flow of 85a5b1a, ``make abstract-bank
  picture-bank`` on eight threads. Its stage signature for ``flow/cts.tcl``
  was then brought to 57d2d5a by hand, because the new step there moves no
  sink in the partition (no partition sink lies beyond 40 um of its leaf
  buffer). Partition to GDS in about 70 minutes, 46 of them in routing.
* route-49, top: 57d2d5a, ``make finish-top picture-top`` on eight threads
  on route-49's partition. Route 2,124 s, ECO 1,375 s.
* route-49c, top: 08fbe1e, on route-49's partition with its views
  written again by the new ``flow/abstract.tcl``, twelve threads. The
  partition's signatures for ``flow/common.tcl`` and ``flow/eco.tcl`` were
  brought up to date by hand: the first adds a setting, and the second's new
  step was not run on the partition, whose database is route-49's.
* targets-49 and targets-49c: ``make targets-flat`` on each.

Top clock slew (TAP)
--------------------

The sign-off runs of route-48d and eco-48d failed the 60 ps clock slew limit
at TT at five ``tck`` pins (worst ``u_tap.state[6]``, 64.8 ps). Global
placement had put the TAP's controller, 81 cells, in the empty west strip
beside bank 0, 290 um from its pins, and its fail-record register beside the
BIST controller, which loads it. The tree builder then hung
``u_tap.state[6]`` and the falling-edge clock inverter of ``tdo`` on a leaf
among the fail-record flops, 126 um from its buffer (clock-tree estimate:
126.6 ps at that leaf, 34.7 ps after the fix).

A placement region for the controller in the east strip, as the plan has it,
was tried first. Global placement stopped on it (``GPL-0304``, RePlAce
diverged), because it counts the fixed area of the whole die against the
region (``GPL-0019 Utilization: -0.115 %``). The TAP therefore stays where
global placement puts it, which its 8 ns pin budgets allow, and the fix is
in the clock-tree stage: a sink more than twice the cluster diameter from
its leaf buffer moves to the nearest register leaf of its clock. On
route-49's top three sinks moved, from 114 to 116 um away to 3 to 5 um away.

::

   cts: u_tap.state\[14\]$_DFF_PN0_/CLK moved from clknet_leaf_8_tck, 114.6 um away, to clknet_leaf_9_tck, 3.5 um away
   cts: u_tap.state\[6\]$_DFF_PN0_/CLK moved from clknet_leaf_8_tck, 116.1 um away, to clknet_leaf_9_tck, 2.8 um away
   cts: _21065_/A moved from clknet_leaf_8_tck, 114.2 um away, to clknet_leaf_9_tck, 4.9 um away

Route-49's top sign-off passes every clock item, clock slew 51.5 ps at TT
(64.8 ps in eco-48d). It still ended FAIL, on its stale pending row for the
clocks, which nothing failed under any longer.

Shift-mode constraints
----------------------

The asynchronous bound between ``clk`` and ``reg_clk`` covered every mode,
so in ``shift`` no scan path between the two clocks had a hold check. The
specification now says that the tester drives both from one 100 MHz shift
clock with their rising edges together. In ``shift`` the bound covers only
the flops' D pins, which no flop samples while ``scan_en`` is high, and the
scan paths through the lockup latches are timed as paths between
synchronous clocks. A first version cut the D-pin paths with a full false
path, and the early check refused it::

   FAIL  constrained  32 of 33 items passed
         fail crossings/shift: clk to reg_clk: no bound on the paths to u_regs.reg_rdata[0]$_SDFFE_PN0P_/D, ...

With the bound kept on the D pins the early check passes (33 of 33), and
route-49's whole top sign-off passes setup and hold in ``shift`` at every
corner. The flat run lists each of the 26 lockup latches (two at the top in
chain 7, one at the head of each partition chain) with its paths in and out:

=======================  =====================  =====================
Figure (targets-49)      FF                     SS
=======================  =====================  =====================
Worst hold into a latch  +11.6 ps (u_bank3)     +31.0 ps
Top latches, hold in     +13.8 and +23.7 ps     n/a
=======================  =====================  =====================

The setup slack into a partition's head latch reads 0.0 ps, which is the
latch borrowing time, not a miss. The scan shift simulation has no delays,
so the crossings' timing rests on these reports.

CI's early check of the top now reads the placed top database. It passes
there in 65 s (local CI at 08fbe1e, 11 passed).

Flat timing
-----------

The flat run read the top's SPEF for every net across a partition pin, so
the partition's side of those nets was missing, and it counted port delays
from the mean arrival over both levels' registers. Now a script joins each
partition's SPEF to the top's at the pin node (1,720 nets joined, no pin
without a net inside), the summary fails on any net with part of its wire,
and port delays count from the mean over the top's own registers, as in the
top's sign-off.

===========================  ======================  ======================
Flat timing                  eco-48d (old run)       targets-49
===========================  ======================  ======================
Nets with one level's wires  813                     0
Setup, worst                 +13.3 ps                -85.3 ps (SS, func)
Hold, worst                  -29.7 ps (FF)           +3.6 ps (FF)
Pins over the slew limit     not counted             707 (SS), 305 (FF)
===========================  ======================  ======================

The setup miss runs from bank 3's candidate registers to the merge. The top's
own timing of the same path had ``u_bank3/cand_entry[0]`` 267 ps after the
partition's clock pin, where flat timing has it 391 ps after. The partition's
slow view gave the arc 255 ps with a 5.8 fF load, while the partition alone
on its SPEF reads 344 ps: the abstract stage extracted the routed wires but
never read them back, so ``write_timing_model`` timed the partition on its
pin loads alone (clock-to-Q 64.1 ps there against 75.2 ps on the SPEF). The
stage now writes the extraction and reads it back (e2c3992).

The slew count found the second fault. The views gave the partition's input
pins no ``max_transition``, so the top repaired none of its nets into a
partition, and sign-off, which reads the views, saw no limit there. On
route-49's routed top 547 partition pins were over 0.32 ns, up to 0.74 ns
(``u_bank3/pr0_ssid[3]``). Each input pin of the views now carries the port
buffer's 320 ps limit, and the top repairs those nets.

Top slew after the ECO
----------------------

Route-49's top, like eco-48d, ended with 5 driver pins over 0.32 ns after its
ECO. All were small drivers of long nets (INVx3, BUFx2), whose extracted load
was larger than the ECO's ``repair_design`` estimated. The ECO stage now
sizes each driver within the slew margin on the SPEF before its repair. Run
on route-49's routed top in a scratch session, it sized 36 drivers and left
none over 0.288 ns; the worst went from 341.4 to 262.6 ps.

Route-49c
---------

Route-49c built the top again on the corrected views. With the partition's
pins limited, the top's placement repair buffered 180 nets more (1,445
buffers against 1,265), and its routed database needed no driver sizing in
the ECO stage (``eco: 0 drivers sized up``); the ECO added 23 cells and
routed them with no marker. Its whole sign-off run, with the pending list of
that moment, ends::

   SIGNOFF FAIL mangalore_lq (not signed off): 28 passed; failed: clocks

   FAIL  clocks       40 of 44 items passed, 552 s
         fail slew/func/TT: 64.521 ps (at most 60), u_regs.g_counter[9].count[14]$_SDFF_PN0_/CLK; 6 of 2405 pins over

The TAP's sinks are fixed (twelve stray ``tck`` sinks moved, 92 to 96 um
away to 4 to 12 um away), but in this placement event counter 9 of the
register port is spread over 70 um, and the leaf behind its clock gate
reaches its flops 55 to 73 um from its buffer, under the stray step's 80 um.
That leaf is behind a clock gate, which the stray step rightly leaves alone.

=============================  ==================  ==================
Top sign-off                   route-49            route-49c
=============================  ==================  ==================
Setup (SS)                     +34.9 ps            +29.6 ps
Hold (FF)                      +6.3 ps             +9.7 ps
Hold (SS)                      +17.8 ps            +21.4 ps
Electrical                     5 pins over         pass (25 of 25)
Clock slew at TT               51.5 ps, pass       64.5 ps, 6 pins
Port skew                      50.2 ps             46.6 ps
Static drop                    1.134%              1.131%
Workload power                 64.8 mW             65.2 mW
=============================  ==================  ==================

===========================  ======================  ======================
Flat timing                  targets-49              targets-49c
===========================  ======================  ======================
Setup, worst (SS)            -85.3 ps (56)           -7.5 ps (9)
Hold, worst (FF)             +3.6 ps                 +3.1 ps
Pins over the slew limit     707 (SS)                0
Lockup latches, hold (FF)    +11.6 ps                +24.7 ps
===========================  ======================  ======================

The nine setup misses are two paths. Seven run from the fan-out register
``u_fanout.pr_line[10]`` to search-key clock-gate enables in bank 3
(-7.5 ps). The partition's hold repair put a 120 ps buffer behind that
input pin, because its input budget lets a probe arrive at 0 ps, and the
gates are clocked 210 ps before the fan-out register. The other two run from
bank 3's candidate registers to the merge (-3.6 ps). Both are for the
budgets between the levels: a minimum input delay that the top really
gives, so that the partition needs no such hold buffer, and the merge's
margin against the partition's later candidate arcs.

A second clock-tree step was written for this after route-49c and tried only
at the clock-tree stage on route-49c's placed top (not routed or signed off):
far sinks of any leaf, gated ones included, move to a new buffer among them
that shares the leaf buffer's input, one buffer for each group within 20 um.
It added 7 buffers (counters 8 and 9 and one ``tck`` leaf) and left no
register farther than 60 um from its leaf buffer (4 had been 55 to 73 um
away), with the stage's timing unchanged (setup +33.3 ps at SS, hold
+10.0 ps at FF). It moves nothing in the partition, whose sinks all lie
within 40 um of their leaf buffers.

Scan shift simulation of route-49c's final netlists passes at both levels
(``make scan-shift``), and so does the four-state check (``make xcheck``).

Hand-off
--------

``make handoff`` wrote and checked every view from route-49's databases
(the BIST program once the specification kept its limit sentence): GDS,
LEF abstract, Liberty at three corners, netlists, SPEF, SDC of every mode,
scan chain order (32 chains traced) and the BIST program. Its Liberty came
from route-49's top with the partition views of the old abstract stage. Run
again from an empty folder on route-49c's databases at 61fdba3, it wrote and
checked all 28 views, and the BIST program page that it writes
matched the committed one. ``signoff run --release`` was not run, since the
top is not signed off.

What stays open
---------------

* Flat timing setup -7.5 ps at SS (route-49c), above.
* The top's clock slew at six flops of event counter 9 (route-49c), above:
  the second cause of this class after the TAP's stray sinks. The split step
  that answers it has run only to the clock-tree stage.
* The TAP's controller is placed in the west strip, not in the east strip as
  the plan has it, because a placement region stopped global placement.
* In route-49c's ECO the stage reported ``wires of 0 nets freed`` while it
  added 23 hold buffers; route-49's ECO freed 49. Detailed routing ended with
  no marker and sign-off's LVS and DRC pass, so the new nets were routed, but
  why no old net was counted as freed was not found.
* ``make signoff`` has not run in one go from a clean checkout with this
  flow. The partition of these runs was built by the flow of 85a5b1a, and
  its stage signatures for ``flow/cts.tcl``, ``flow/common.tcl`` and
  ``flow/eco.tcl`` were brought up to date by hand, so the ECO's new sizing
  step has not run on the partition.
