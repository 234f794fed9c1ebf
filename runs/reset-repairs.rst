Register-port reset, BIST request in reset and scan_en timing
=============================================================

Release 1.0 had two faults in the RTL and one budget that no run timed. This
record covers their repair, a second repair of the register port's reset,
the bench cases that show the faults, the trials before the layout runs,
and the layout runs route-54 to 58. They signed off the partition with the
repairs. The top's last sign-off failed on one routing marker at the notch,
and the top's detailed route with the repaired RTL ends with three markers
at the notch's southwest corner.

Faults
------

``reg_ack`` rose for one ``reg_clk`` cycle while ``reg_rst_n`` was asserted.
``reg_rst_n`` reaches ``lq_regs`` through its synchronizer and the
``port_rst_n`` register, so the port's registers cleared at the fourth or
fifth ``reg_clk`` edge after the pin fell. An acknowledge that returned
before then set ``reg_ack`` for an access that the reset had abandoned,
with ``reg_req`` already low.

A rise of ``MBIST_CTRL`` while ``rst_n`` was asserted was neither started nor
refused. The request synchronizer and its edge register were held at 1 in
reset, so the rise made no edge, and nothing kept it. ``MBIST_STATUS`` then
read 0 for ever, and a test program that polls for done or refused waits
without end.

``scan_en`` and ``test_mode`` have 8 ns against the 10 ns shift clock, but
both were held by case analysis in every mode, the flow set a false path
from ``scan_en``, and the partitions' timing views had no arc on
``scan_en``. No run measured the path from the pin to the 3,240 scan flops
and 57 clock gates of each partition and the top's own.

Repairs
-------

* ``reg_ack`` is now a flop with an asynchronous clear, ``port_clear_n =
  reg_rst_n & (test_mode | port_rst_n)``, which falls with the pin and rises
  with the synchronized reset. The handshake, the access fields and
  ``reg_rdata`` stay on the synchronized reset. The access fields now load
  only as an access starts, so they never change while the ``clk`` side may
  sample them. ASAP7 has no scan flop with an asynchronous clear, so the
  flop is left out of the chains, like the TAP's.
* The request synchronizer and its edge register run through ``rst_n``. A
  rise during reset sets a record, which the controller refuses in the first
  cycle after the reset. A level that stays high across the reset makes no
  edge. The TAP's Test-Logic-Reset flag crosses into ``clk`` and clears the
  record, so that it has a known value after power-up.
* ``shift`` leaves ``scan_en`` and ``test_mode`` free at the top and
  ``scan_en`` free in the partition. In ``shift`` the ``clk`` to ``reg_clk``
  and ``clk`` to ``tck`` bounds start at ``clk``'s registers, so that
  ``test_mode`` is timed against the shift clock. The flow's functional
  sessions time ``scan_en`` against eight functional periods (one shift
  cycle) and repair the hold of ``test_mode``. The partition's views are
  written with ``scan_en`` released, so they carry its arcs. The crossing
  list names ``test_mode`` as static in ``shift``, the new crossing of the
  Test-Logic-Reset flag and the asynchronous clear of ``reg_ack``.

Bench cases (run tb-21)
-----------------------

Both cases sit in the existing runs. Each was run on release 1.0's RTL with
the new bench and on the repaired RTL (``signoff run --only bench``, RTL
only):

.. csv-table::
   :header: "Run", "Release 1.0 RTL", "Repaired RTL"

   "resets (seeds 21 and 56)", "FAIL, 20 errors each", "PASS"
   "mbist", "FAIL, 5 errors", "PASS"
   "the other eight runs", "PASS", "PASS"

On release 1.0 every one of the 20 ``reg_rst_n`` trials failed, for example::

    BENCH FAIL: cycle 7190: reg_rst_n in cycle 2 of a CTRL read, phase step 0: reg_ack rose at reg_clk edge 3 after reg_rst_n fell, with reg_req low and reg_rst_n 0

and the five requests inside the reset read::

    BENCH FAIL: cycle 6338: MBIST_CTRL raised 8 cycles after rst_n fell, in reset, lowered in reset: MBIST_STATUS 0000 after the store-set clear, expected 1000 (refused)

The requests at the release, during the store-set clear, and the level left
high across a later reset passed on both. In the same run, mutants 30 of 30
and control mutants 18 of 20 were caught, and coverage was 99.45% of lines
and 99.53% of branches. The control survivors are ``lq_mbist_ctrl.sv:263``
(``phase == RUN`` stuck at 1 in ``bist_write``) and ``lq_bank_ctrl.sv:59``
(``index_dead``); neither was chased.

Trials before the layout run (run v1)
-------------------------------------

Both levels were placed with the repairs (``make place-bank``, ``make
place-top BANK_VIEWS_FROM=place``). The early sign-off checks passed at both
levels. The crossing check, run on the placed databases, first failed in
``shift``::

    fail unlisted/shift: 25 crossings with no [[crossing]] entry: test_mode (clk) to u_regs.reg_ack (reg_clk), test_mode (clk) to u_tap.tdo (tck).
    fail synchroniser/u_regs.cross_req*: in mode shift, ... logic between stage 1 ... takes core_rst_n

and passed (23 of 23 and 8 of 8 items) after ``test_mode`` was listed as
static in ``shift`` and the two resets as the synchronizers' clears. The
first views had no arc on ``scan_en``, which led to the view change above.
With ideal clocks the placed top reached bank 0's ``scan_en`` pin with 38.3
ps to spare in ``shift``, bank 3's with 592.4 ps.

The four-state check passed (17 checks), and ``make ci`` in a fresh clone of
efe06cf ended ``11 passed, 0 failed`` (run ci-21).

Route-54, 54b and 54c
---------------------

Run route-54 is ``make signoff THREADS=10 SIGNOFF_BANK_JOBS=3
SIGNOFF_JOBS=8`` from a clean clone of 5aa146c. Commits 6152dcb, 3e60cf0 and
efe06cf (crossing list, documents and bench, no input of any flow stage) were
pulled into the clone while the partition was routed, before any sign-off
step ran. The partition was built to GDS in 2,292 s and signed off::

    SIGNOFF PASS lq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's detailed route did not converge. One marker stayed from the 6th
iteration to the 64th, and the single-threaded passes of the late iterations
took up to 30 minutes each. The first pass ended after 7,628 s with::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net5070
        bbox = (161.2800, 97.8990) - (161.3040, 97.9680) on Layer M5

``net5070`` joins two placement buffers across the central channel, and the
marker lies between the end of one of its vertical M5 wires and the routing
blockage over the notch, whose south edge is at y = 97.968 um. The blockage
holds no metal. The flow freed the net and routed again, and the second pass
kept two markers through its first 15 iterations. The run was stopped.

Run route-54b, from 95114bb, stopped the top's detailed route after 16
iterations. It reached the same marker (the same counts after every
iteration up to the 16th), and its second pass again began with two
markers, so it was stopped as well. Commit 15efd8a then lets a marker between one wire and
a top-level blockage through to sign-off's DRC, and run route-54c is that
flow. Both trials reused route-54's databases up to the top's clock tree:
the partition's route signature was brought up to the new route script by
hand, because the partition takes the default iterations and its result
does not change (it ended with no marker after the 6th iteration).

Run route-54c is ``make signoff THREADS=10 SIGNOFF_BANK_JOBS=3
SIGNOFF_JOBS=8`` in a clone of 15efd8a with route-54's databases up to the
top's clock tree. Commit 57bc96f, which gives the ECO stage's detailed route
the same iteration limit and blockage rule, was pulled in while the top was
routed, before the ECO stage began. The top's route stage took 5,035 s in
three passes of 16 iterations and left one marker, reported three times, to
sign-off's DRC::

    route: detailed route in 2599 s, 1 violations left
    route: detailed route in 3825 s, 2 violations left
    route: detailed route in 5034 s, 3 violations left
    route: marker against a top-level blockage left to sign-off's DRC, (168.5760, 97.8990) - (168.6000, 97.9680) on M5

The ECO stage repaired hold with 102 buffers and sized two drivers for slew,
and its detailed route left the same marker. The flow's own timing after
the ECO (extracted, SS and FF)::

    timing: eco setup slow wns 50.9 ps tns 0.0 ps violations 0
    timing: eco hold slow wns 13.8 ps tns 0.0 ps violations 0
    timing: eco hold fast wns 7.1 ps tns 0.0 ps violations 0
    signoff: flow-top passed in 6556 s

The top's sign-off (pending list of 5aa146c, which was empty) ended::

    SIGNOFF FAIL mangalore_lq (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +56.1 ps at SS in func, capture and mbist and +43.2 ps in shift,
hold +7.1 ps at FF and +11.3 ps at SS, port registers 55.8 ps off the mean,
clock slew 47.4 ps, static drop VDD 1.107% and VSS 1.067%, cell area 2,329
um2, mutants 100% and 90.0% control, coverage 99.45% and 99.53%. The one
failure is::

    FAIL  routing      5 of 6 items passed, 470 s
            fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: net5070 and obstruction: ...

DRC (KLayout) and LVS passed, as did slack (96 items, every mode at SS and
FF), clocks (44), electrical, crossings (23), equivalence, the bench (16
items), gate simulation (22 items, the full BIST program among them),
coverage, mutants, power and IR. The marker is listed in ``signoff/pending``. The
block that fills the notch will have its own metal at the notch's edge, so
the marker is a real spacing risk at the chip level, not a fault of the
check.

The project's own checks ran on route-54c's databases in a copy of its
build: scan shift through the partition's six chains (12 checks) and all 32
chains (64 checks), the four-state check (17 checks), and the target
scripts. SLVT 11.3% partition, 6.6% top, 10.7% chip; partition utilization
52.3% at the start and 58.1% final; widest gap 12.000 um; chains within
0.00% at both levels, 273 flops in each top chain; flat timing::

    flat: func     slow         25.3        0.0      0       11.3        0.0      0       133.9
    flat: func     fast        280.2        0.0      0        2.0        0.0      0        97.7
    flat: shift    slow          0.0        0.0      0       11.3        0.0      0       133.9
    flat: shift    fast          0.0        0.0      0        2.0        0.0      0        97.7
    PASS flat_timing: worst setup 0.0 ps (shift slow), worst hold 2.0 ps (func fast), 8 of 8 sessions (at least 0 ps)

The drop of both levels at 1.25 times the workload (``ir_levels``) did not
run, because it reads the sign-off reports, which were not complete then.
The partition's ``scan_en`` in ``shift`` has +181.0 ps of setup at SS and
+18.4 ps of hold at FF (own timing session on sign-off's parasitics of
route-54).

The notch's edges and a clock rule (runs route-55 to 56b)
---------------------------------------------------------

The marker of route-54c lay between the M5 end of a via and the notch's
south edge. ``net5070`` ran east on M6 along the last track below the edge
(y = 97.872 um) and dropped to M4 at x = 168.588 um, and the via's M5
enclosure ended 0.069 um below the edge. The wire itself kept its spacing.
The router had kept that marker through 64 iterations.

Run route-55 is ``make signoff THREADS=10`` from a clean clone of a8fc587,
which blocks every signal layer 0.2 um deep along both notch edges. The
partition was built in 2,497 s and signed off with route-54's figures
(``SIGNOFF PASS lq_bank``, 27 passed). The top's first detailed pass ended
with one marker after 1,380 s, and the second pass, with that net freed,
ended with two on M3::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net6160
        bbox = (157.1040, 97.7540) - (157.1220, 97.7680) on Layer M3

This is the same fault one layer lower: an M4 wire on the last free track
below the new blockage dropped to M3, and the via's M3 end lay 0.014 um from
the M3 blockage. The run was stopped in its third pass. Commit f19b45f
therefore blocks each edge only on the layers that run along it (M2, M4 and
M6 along the south edge, M3, M5 and M7 along the west edge), so that a via on
the last free track ends 0.2 um from the edge on the layers that run into
it.

Run route-55b ran the route stage of f19b45f alone on route-55's clock-tree
database, with 10 threads on five cores. No marker came near the notch. The
first pass ended after 4,060 s, and the second after 5,388 s, each with one
marker in the register block by the east pins::

    violation type: Metal Spacing
        srcs: net:net4843 net:clknet_0_reg_clk
        bbox = (300.7390, 45.4860) - (300.7940, 45.5040) on Layer M2

``clknet_0_reg_clk`` is the root net of ``reg_clk``'s tree, which the tree
builder holds to twice the spacing (36 nm on M2). ``net4843`` drives 36
gates in the register block, and its M2 pin stub at one of them stood at the
single spacing (18 nm) from the clock wire. Freeing both nets brought the
marker back.

Run route-56 is ``make signoff THREADS=10`` from a clean clone of f19b45f.
The partition was built in 2,709 s and signed off with the same figures
(``SIGNOFF PASS lq_bank``, 27 passed, setup +9.1 ps at SS, hold +2.6 ps at
FF, static drop VDD 0.235%). The top's first detailed pass reproduced
route-55b iteration for iteration (5,463, 828, 551, 63 and 41 markers after
the first five iterations, one after the 13th) and ended after 2,439 s with
the same marker. The run was stopped in its second pass.

Commit ac6de67 made the route stage's retry take the tree's spacing rule
off a clock net that a remaining marker names, and leave its wires as
routed. Run route-56b continued route-56's clone at ac6de67. The change
touched only the top's retry, and the partition ended its first pass with no
marker, so the partition's route signature was brought up to the new script
by hand and its databases and sign-off were kept. The top's route stage ran
again from its clock-tree database::

    route: detailed route in 2308 s, 1 violations left
    route: non-default rule taken off clknet_0_reg_clk
    route: detailed route in 3055 s, 2 violations left
    route: wires of 2 nets with markers freed, routing again
    route: detailed route in 3740 s, 2 violations left
    Error: route.tcl, 270 route: 2 violations left, see build/mangalore_lq/route_drc.rpt

Both markers are the one above, reported twice. With the rule off, the
single spacing of the wires as routed still broke the rule, so the clock's
spacing rule is not the cause, and the retry step was taken out again. The
route stage stopped, and the top has no database past global routing from
this flow.

The database that the stage left (``route_failed.odb``) was read. The
clock's root net has no M2 within 3 um of the marker. Its M4 wire runs right
over it at y = 45.468 um, from x = 297.837 to 301.329 um. The M2 shapes at
the marker are two pin-access vias of one AO21 cell, ``_13545_``: pin A2 on
``net4843`` at (300.753, 45.477) with an M2 wire that ends there, and pin B
on ``_09780_`` at (300.807, 45.513). Which rule the router applies there
(the end-of-line rule of M2 is the likeliest) and why it names the clock
net were not found. Moving that cell by one site, or holding the top's
clock nets off M2 in the register block, are the next trials.

No marker came near the notch in route-55b, 56, 56b or 56c: every
marker of their passes is the one above.

Two trials then freed more nets at the marker: the nets that it names and
the signal nets of every cell within 0.5 um of it, 22 nets here, among them
``_09780_`` on the AO21's pin B. The code was not committed. On route-56b's
``route_failed.odb`` (five threads, 16 iterations) the marker was cleared::

    retry: detailed route in 2151 s
    retry: markers 0

In run route-56c, the route stage with that retry in route-56's clone (ten
threads, from the clock-tree database), the first pass ended as before
(2,193 s, one marker), and the second pass, with the 22 nets freed, ended
after 2,867 s with the same marker. The third pass kept it too,
and the stage failed after 3,562 s. Freeing the cell's nets cleared the
marker only from the state that three passes had left, so it is no fix, and
a different access to the AO21's pins (the cell moved by one site, or the
top's clock nets held off M2 there) is still to be tried.

An acknowledged access started again (runs tb-26 to route-57)
-------------------------------------------------------------

The first repair above cleared ``reg_ack`` at the pin, but ``reg_ack`` also
held the handshake's start off (``start = req_q && !cross_req && !reg_ack &&
!ack_seen``) and fell on ``!req_q``, both on the synchronized reset. When a
requester kept ``reg_req`` high for an edge or more after it saw
``reg_ack`` and then lowered it with ``reg_rst_n``, ``req_q`` still held the
high level, ``ack_seen`` had fallen and ``reg_ack`` was now clear, so
``start`` was true at the first edge after the pin fell. The request toward
the core rose again, the fields loaded from the pins, which the requester in
reset may change, and the ``clk`` side carried out the access before the
synchronized reset cleared the request. A ``CTRL`` write of 5 with 0 on the
pins during the reset left ``CTRL`` at 0, and a write of 0 to ``SNOOPS`` was
carried out a second time. Release 1.0 did not have this fault, since its
``reg_ack`` stayed high until the synchronized reset.

The same cause had a second place. The fields loaded as the access started,
one edge after the port first saw ``reg_req``. A request first seen at the
last edge before the pin fell therefore started at the next edge with the
fields that the requester, already in reset, had put on the pins: a write
nobody requested. Release 1.0 had this one too.

Repair (commit 9409d4a):

* The handshake runs on ``ack_q``, a scanned flop on the synchronized reset,
  which drives ``start`` and falls on ``!req_q`` as ``reg_ack`` did in
  release 1.0. ``reg_ack`` is a second flop with the same next value and the
  asynchronous clear ``port_clear_n``, so it is low from the pin's fall to
  the release. ``port_clear_n`` drives nothing else (read in the top's
  synthesized netlist), and no other signal cleared at the pin feeds logic
  on the synchronized reset, in ``func`` or with ``test_mode`` high.
* The fields load at every edge at which the port has seen no request and
  has no request up toward the core (``!req_q && !cross_req``), so they are
  taken at the edge that first sees ``reg_req`` and held until the request
  toward the core has fallen. They stay on the synchronized reset and do
  not change at the pin's edge.

The interface's ``reg_rst_n`` row and item, the specification's reset table
and crossing text, the integration notes' reset table and the crossing
entry of the fields say what the port now does (commit 59b5d39). Sign-off's
crossing check, run on route-57's placed top with a copy of the top's
configuration that names the placed database in place of the final one
(run cx-26, ``--only crossings``), passed 23 of 23 items with the repaired
RTL.

Bench cases (run tb-26). Two sweeps were added to the ``resets`` runs
(commit 6572c25): an acknowledged ``CTRL`` write of 5 and ``SNOOPS`` write of
0 with ``reg_req`` kept high 0 to 4 edges after the sampled ``reg_ack``,
then ``reg_rst_n`` with 0 on the pins, and a ``CTRL`` write of 3 first
seen at the last edge before ``reg_rst_n`` with 0 driven in reset (``CTRL``
must read 6 or 3). Each at three phase steps and two seeds. With the
RTL before the repair (commit 4a51eb6) and the new bench, ``signoff run
--only bench`` failed 14 of 16 items, both ``resets`` runs with 51 errors
(24 of the first sweep at holds 1 to 4, 27 of the second), for example::

    BENCH FAIL: cycle 9935: reg_rst_n 1 edges after the reg_ack of a CTRL write, phase step 0: register 00 reads 00000000, expected 00000005
    BENCH FAIL: cycle 10071: reg_rst_n 1 edges after the reg_ack of a SNOOPS write, phase step 0: SNOOPS reads 12, expected 24 to 44
    BENCH FAIL: cycle 13828: reg_rst_n 0.50 ns after the first edge of a CTRL write, raised 2.25 ns before it, phase step 0: CTRL reads 00000000, expected 00000006 or 00000003

With the repaired RTL all 16 items pass. A hold of 0 edges passed on both.

A better case for a surviving mutant (run tb-26b). In the mutation check of
tb-26 (``signoff run --only bench,mutants,coverage`` at commit 6572c25) a
new control mutant survived: ``lq_regs.sv:74``, the output of the fields'
load multiplexer of ``we_q`` inverted. ``we_q`` then toggles every
``reg_clk`` cycle while the request is up, and the ``clk`` side, which
samples it within one cycle, sees the right value. A case that raises a
``CTRL`` write or read two ``reg_clk`` cycles into ``rst_n`` and releases
``rst_n`` 3 or 4 ``reg_clk`` edges later plus 1 to 4 ``clk`` cycles makes the
``clk`` side sample at both parities (commit 7bfadf2). With the mutation
applied by hand the bench failed in both ``resets`` runs with 8 errors
each, for example::

    BENCH FAIL: cycle 23400: CTRL write raised in rst_n, released 4 reg_clk and 0 clk cycles later: register 00 reads 00000007, expected 00000004

On the RTL as it is, bench 16 of 16, coverage 99.458% of lines and 99.532%
of branches, mutants 30 of 30 and control mutants 18 of 20. The two control
survivors are those of tb-21.

Moving the cell at the register block's marker (run move-56c). Route-56c's
failed database was read, the route stage's new step (commit 23d32e1,
``flow/route_repair.tcl``) moved the AO21 ``_13545_`` by one site, freed the
wires of its five nets and of the marker's, and routed again (four threads,
16 iterations)::

    route: _13545_ (AO21x1_ASAP7_75t_R) moved by 1 sites, at marker (300.7390, 45.4860) - (300.7940, 45.5040) on M2
    route: 1 cells moved at markers, wires of 5 nets freed
    route: detailed route after moving cells in 2293 s, 0 violations left

The step runs in the route and ECO stages at the top when markers stay
after their own retries, two rounds at most (commits 23d32e1 and 794c810).

Run route-57 is ``make signoff`` from commit 794c810 in a build folder
that began empty. The partition had been built to its clock tree
beforehand by ``make cts-bank`` at commit 4a51eb6, whose inputs to those
stages are the same apart from ``lq_regs.sv``; the partition's synthesis
ran again in ``make signoff`` and gave the same netlist, so its later
stages were not redone. The partition was built in 2,529 s and signed off
with the same figures as route-54 (``SIGNOFF PASS lq_bank``, 28 passed,
setup +9.1 ps at SS, hold +2.6 ps at FF and +6.3 ps at SS, static drop VDD
0.235%, port registers 12.8 ps, clock slew 34.1 ps). The top's clock tree
ended at +3.3 ps setup (SS) and +7.7 ps hold (FF), and its global route at
+21.7 ps setup (SS) and -4.1 ps hold on one path at FF, which the ECO
repairs. No marker came near the register block. The first detailed pass
ended after 3,550 s with three M4 markers at the notch's southwest corner,
where the channel's wires turn north between the top logic region and the
notch::

    violation type: Metal Spacing
        srcs: net:VDD net:net6258
        bbox = (152.7200, 96.9420) - (152.8240, 96.9600) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  net:net6415
        bbox = (152.9520, 97.7040) - (152.9630, 97.7680) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  net:net4788
        bbox = (152.9520, 97.7520) - (153.1010, 97.7680) on Layer M4

The second and third lie below the west end of the notch's south strip (on
M4 from y = 97.768 um up to the notch), the first at the M4 pad of a VDD
via stack that climbs to the M5 strap along the notch's west edge
(x = 152.712 to 152.832 um). The strip is 0.2 um deep, and the layer's
spacing table asks 72 nm beside metal wider than 24 nm. The run was
stopped in its second pass.

Run route-58 gave the strips the layer's minimum width as their
design-rule width (commit eeada2f) and ran the route stage again from
route-57's clock-tree database, in a clone with route-57's build folder.
The change touched only the top's part of the route script, so the
partition's route signature was brought up to it by hand, and the
partition's stages were not redone. The detailed route followed route-57's
iteration for iteration (5,469, 821, 596, 76, 63, 63, 17, 17 and 4 markers,
3 after the 16th) and ended its first pass after 3,640 s with the same
three markers, so the setting changed nothing in the router and was taken
out again (commit 436c084). Run route-59, the same with the notch's own
obstructions given the minimum width too, began with the same 5,469 markers
after its first iteration and was stopped.

Run route-60 was a trial of the route stage with a script change that was
not committed: after the first pass it took the notch's six strips away,
wrote the database, and went on to the cell move. The first pass ended
after 3,426 s with the same three markers. The cell move found nothing to
move: the one cell under the VDD marker, the register tree's clock root
buffer ``clkbuf_regs_0_clk`` (BUFx16f, from x = 152.334 to 153.522 um, just
below the marker), already reaches 0.57 um into the placement blockage of
the channel east of the notch's corner, so no shift of one or two sites is
clear of it. The two markers at the strip were passed on as markers against
a top-level blockage, and the VDD marker stopped the stage. The checker was
not run again after the strips were taken away, so whether those two
markers go with them is not known. The database after the first pass is
kept outside the repository for the next trial, which is to move that cell
clear of the corner and to run the checker without the strips.

The notch corner's markers in a router session of its own (runs move-60b to route-62)
-------------------------------------------------------------------------------------

The route stage's cell move counted every placement blockage against a
move, the channel's soft ones too. The floorplan makes those repeater
areas, and the legalizer puts buffers in them, so the clock root buffer
that route-60 could not shift stood there as placed. The two markers at
the strip lie between a wire that turns north round the notch and the west
end of the M4 strip, which the checker merges with the notch's own
obstruction into wide metal. Commit de494d9 changed
``flow/route_repair.tcl``, an input of the top's route and ECO stages
only: before its first round it takes the route stage's notch strips away,
in that round it frees the marker nets even where no cell moves, and only
hard placement blockages keep a moved cell out. Sign-off's routing check
judges the wires against the notch's own obstructions, which the strips
only widened.

Run move-60b read route-60's database after its first pass in a new
session, put the six strips back as the route stage makes them, and
sourced the changed script (four threads, 16 iterations)::

    route: notch strips taken away on M7, M6, M5, M4, M3, M2
    route: clkbuf_regs_0_clk (BUFx16f_ASAP7_75t_L) moved by 1 sites, at marker (152.7200, 96.9420) - (152.8240, 96.9600) on M4
    route: 1 cells moved at markers, wires of 5 nets freed
    route: detailed route after moving cells in 2060 s, 0 violations left

Run rt-60b was sign-off's routing check alone on that database, from a copy
of the top's configuration that names it (``signoff run --only routing``):
PASS, 6 of 6 items, in 106 s.

Run route-61 was ``make signoff`` from commit de494d9 in the build folder
of route-57. The partition's stages were up to date and its sign-off ran
again (``SIGNOFF PASS lq_bank``, 28 passed, the figures of route-57); the
top's stages to its clock tree were up to date, and its route stage ran
from route-57's clock-tree database. The first pass ended after 3,761 s
with route-57's three markers, the stage's two retries after 5,825 s with
five and after 7,924 s with seven, all at the same two places. The repair
then took the strips away, moved ``clkbuf_regs_0_clk`` by one site and
freed five nets, and the route ended with eight markers in the same boxes,
the strip's now naming no obstruction::

    violation type: Metal Spacing
        srcs: net:net4788
        bbox = (152.9520, 97.7520) - (153.1010, 97.7680) on Layer M4

The router reads the block's obstructions at its first call in a session
and keeps them, so taking the strips out of the database does not reach it
in the same session; move-60b had read its database in a new one. The run
was stopped in the repair's second round.

Commit b3e4011 therefore runs the repair's moves and routes in a session of
its own (``flow/route_fresh.tcl``): the stage writes its database without
the strips and the marker report, the new session reads them, moves and
frees as before (its first round frees the marker nets even where no cell
moves), routes, and writes the routed nets as a DEF with the NETS section
alone, the cell moves and its marker report. The stage applies the moves,
frees every signal wire, reads the nets back with ``read_def
-floorplan_initialize`` and stops unless the count of routed nets equals
the new session's.

In trial fresh-60c (route-60's database after its first pass, the strips
put back, six threads) the session of its own moved the clock root buffer
by one site, freed five nets and routed them to no marker in 1,461 s
(142, 94, 94, 3, 3 and 0 markers after its iterations). It then did not
get past the regular expression that cut the NETS section out of the
top's DEF: it ran on one thread for over ten minutes and was stopped.
Commit 072a8a0 cuts the section out by position. In trial readback-60d the
stage read move-60b's routed database with the strips put back and sent it
through the session of its own with an empty marker report, which routes
nothing: 18,990 routed nets were read back in 3 s, and sign-off's routing
check alone passed on the result (run rt-60d, 6 of 6 items, wire length
276,900 um as in rt-60b). With one net's wires dropped after the read-back
the stage stopped as it should::

    Error: test.tcl, 27 route: 18989 routed nets read back, the session of its own had 18990

Run route-62 is ``make signoff`` from commit b3e4011, started at 03:03 UTC
in route-57's build folder. The partition's stages were up to date and its
sign-off passed again with route-57's figures (28 passed). The top's route
stage began from route-57's clock-tree database. Commit 072a8a0 changed
``flow/route_fresh.tcl`` 47 minutes later, while the stage was in its
first pass; the stage starts that script only when its repair starts, so
the repair ran the new one, and the stage's signature names the old. The
first pass ended after 3,635 s with route-57's three markers, the retries
after 5,759 s with five and after 7,964 s with seven, all at the notch's
southwest corner. The repair then ran as intended::

    route: notch strips taken away on M2, M3, M4, M5, M6, M7
    route: strips taken away, routing again in a session of its own (log build/mangalore_lq/route_fresh.log)
    route: read back 18990 routed nets and 1 cell moves, 0 violations left
    route: wrote build/mangalore_lq/route.odb in 9110 s

The session of its own moved ``clkbuf_regs_0_clk`` by one site and routed
the five freed nets to no marker in 1,142 s. Sign-off's routing check alone
passed on the stage's database (run rt-62, 6 of 6 items, wire length
276,910 um). The stage itself then stopped with ``invalid command name
"}"``: commit 68f0aab had lengthened ``flow/route.tcl`` during the run,
and after the end of the script that it had read at its start the stage
read the new file's last 255 bytes. Everything that the script asks for
had run by then, but the stage counts as failed, its clock tree is the one
from before that commit's fix, and the run was stopped there.

Trial preview-60e ran the ECO and finish stages of commit 072a8a0 by hand on
readback-60d's database (route-57's clock tree, route-60's first pass and
the repair), six threads, and then the whole sign-off of the top on the
result, beside the partition's sign-off of route-62. It is not a flow
result: the database did not come from the route stage. The ECO sized one
driver for slew, added 22 cells and routed to no marker in 1,746 s (setup
+45.5 ps at SS, hold +15.6 ps at SS and +8.4 ps at FF). Sign-off passed
routing (6 of 6 items; the pending row for the top's routing was then
unused), DRC, LVS, slack (setup +45.5 ps in ``func``, +66.1 ps in
``shift``, hold +8.4 ps at FF), IR (VDD 1.108%, VSS 1.041%), clocks (port
registers of ``clk`` within 24.8 ps of their mean, clock slew 44.2 ps),
crossings, bench, coverage and mutants. The equivalence, size and
gate-level checks did not run, because the top's synthesized netlist had
not been copied into the trial's build folder when it started, and the
record check compared with the release's figures, since the run wrote
none. The electrical check failed on two pins of the tck tree::

    fail slew/func/SS: 2 pins over; worst clkbuf_split_23/A 0.4264 ns (at most 0.32), wire7247/A 0.382 ns (at most 0.32)

Both are on ``clknet_1_1_0_tck``. The clock-tree stage's split step had
given one tck sink at the east edge (the TAP's ``tdo`` register) a buffer
of its own, ``clkbuf_split_23`` at (301.4, 94.5) um, fed from that net's
driver at (140.3, 158.0) um, about 220 um away; the tree builder's repair
of long clock wires had run before the split. Commit 68f0aab runs
``repair_clock_nets`` again after the splits, at the top alone. In run
cts-63 the top's clock tree on route-57's placement then put 3 buffers on 2
long wires; the estimated slew at ``clkbuf_split_23/A`` fell from 239.6 to
71.7 ps, and the stage ended at +7.8 ps setup (SS) and +7.7 ps hold (FF).
The partition's clock-tree stage, run again with the changed script, wrote
a database identical byte for byte to route-57's.

The same commit sends the top's route stage from its first pass straight to
the repair: the two retries in between had cleared nothing at the top
(route-56c) and cost 70 minutes in route-61. The partition keeps them. The
route script is an input of the partition's route stage too, which was run
again in route-57's build folder at that commit (run bank-route63) to
bring its signature up. It took 2,474 s on eight threads, ended with no
marker, and wrote a database identical byte for byte to route-57's (md5
3ae383e0...), so the partition's ECO, GDS and views keep their signatures.

Not done
--------

* Until route-63 (``runs/top-signoff.rst``) the top had no layout and no
  sign-off with the register port's second repair. Route-54c's GDS, the
  last before it, carries the fault of the section "An acknowledged access
  started again" above.
* ``make signoff`` did not run to the end in one go in runs route-54 to
  route-62. Route-57 ran from a build folder that began empty, with the
  partition built to its clock tree beforehand, up to the top's detailed
  route. Route-54c, route-56b and route-58 reused earlier databases with the
  partition's route signature brought up by hand. Route-61 and route-62 ran
  ``make signoff`` in route-57's build folder, whose stages up to the top's
  clock tree had the same inputs.
* Route-62's route stage ran the script that it had read at its start and
  then stopped on the tail of that script, which commit 68f0aab had
  lengthened during the run.
* ``reg_rdata`` is cleared through the synchronizer, so it may change while
  ``reg_rst_n`` is asserted. The interface says so, and ``reg_ack`` is low
  throughout.
* ``reg_ack``'s own flop has an asynchronous clear and no scan twin, so it
  is not scanned; the handshake's copy ``ack_q`` is.
* No new hand-off views were written after route-53, and release 1.0 was not
  followed by a new release.
