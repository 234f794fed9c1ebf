The top signed off with the repaired register port (runs route-63 to route-65)
===============================================================================

The top's last layout before these runs was route-54c's, on the RTL before
the register port's second repair (commit 9409d4a), and its sign-off failed
on one routing marker at the notch. Commit 68f0aab repaired the tck tree's
slew at the top's clock-tree stage, and no run had yet taken the top from
that clock tree to GDS. Route-63 is that run: ``make signoff`` from the
sources, with the flow as committed.

Route-63
--------

Run route-63 is ``make signoff THREADS=8`` from a clean clone of bb32757, in
a build folder that began empty on a machine with no earlier builds. The
ECO stages ran at both levels, and ``signoff/pending`` held one row,
``mangalore_lq:routing``. The steps ended::

    signoff: flow-bank passed in 2722 s
    signoff: flow-top passed in 5547 s
    signoff: power-sources passed in 5 s
    signoff: signoff-bank passed in 5552 s
    signoff: signoff-top FAILED in 1094 s
    signoff: scan-bank passed in 49 s
    signoff: scan-top passed in 248 s
    signoff: xcheck passed in 18 s
    signoff: targets FAILED in 973 s
    8 passed, 2 failed

The partition's clock-tree and routed databases came out byte for byte as
those of bank-route63 (``cts.odb`` md5 34ef75a9, ``route.odb`` md5 3ae383e0),
and its sign-off ended as before::

    SIGNOFF PASS lq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's clock-tree database equals cts-63's (md5 e1f77fb9). Global routing
took 23 s with no overflow. The first detailed-route pass ended with no
marker, so the route stage wrote its database without the repair that it
runs on markers left at the notch (``flow/route_repair.tcl`` and
``flow/route_fresh.tcl``). Markers after each iteration:

.. csv-table::
   :header: "Iteration", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13"

   "Route-63", "5,437", "767", "609", "109", "105", "101", "59", "31", "31", "3", "3", "1", "1", "0"

Route-62 ended the same pass with three markers at the notch's southwest
corner, on the clock tree from before commit 68f0aab. Which wire of that
corner the new clock tree moved was not traced.

The ECO stage sized one driver for slew on the extracted wires
(``place5708`` to ``BUFx24_ASAP7_75t_L``), swapped 15 cells to SLVT on five
paths within 25 ps, and inserted 33 hold buffers, then routed 92 nets
again to no marker. The stage's own timing::

    timing: eco setup slow wns 34.4 ps tns 0.0 ps violations 0
    timing: eco hold slow wns 19.8 ps tns 0.0 ps violations 0
    timing: eco setup fast wns 279.7 ps tns 0.0 ps violations 0
    timing: eco hold fast wns 8.9 ps tns 0.0 ps violations 0

Sign-off's routing check alone, on copies of the top's configuration that
named the route stage's database (run rt-63) and the ECO stage's (run
eco-63), passed six of six items each. The top's sign-off in route-63
passed every check but one item of the routing check::

    fail pending/*: nothing fails under the pending row mangalore_lq:routing: remove the row
    SIGNOFF FAIL mangalore_lq (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record

Signoff-63
----------

Commit 5865acd emptied ``signoff/pending``. Run signoff-63 is
``signoff run signoff/mangalore_lq.toml -j 6 --record`` at 5865acd in
route-63's clone, on its databases, into a folder of its own::

    SIGNOFF PASS mangalore_lq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal route-63's sign-off of the top. ``runs/signoff.csv`` is
the record that it wrote.

Figures
-------

.. csv-table::
   :header: "Figure", "Route-54c (RTL before 9409d4a)", "Route-63 and signoff-63"

   "Top verdict", "FAIL, routing (one M5 marker)", "PASS"
   "Setup at SS, func", "+56.1 ps", "+34.4 ps"
   "Setup at SS, shift", "+43.2 ps", "+35.3 ps"
   "Hold at FF and SS", "+7.1 ps, +11.3 ps", "+8.5 ps, +19.8 ps"
   "Worst slew at SS", "passes", "0.147 ns at ``u_bank2/pr1_line[4]`` (at most 0.15)"
   "Clock slew at TT", "47.4 ps", "43.7 ps"
   "Port registers off the mean (SS)", "55.8 ps", "28.2 ps"
   "Static drop VDD, VSS", "1.107%, 1.067%", "1.107%, 1.040%"
   "Cells after synthesis, placed", "12,585, 17,498", "12,918, 18,042"
   "Router markers, routing-check violations", "1, 1", "0, 0"

The top's worst setup path at SS runs from the fan-out register
``u_fanout.pr_line[26]`` to ``u_bank3/pr1_line[4]``, and its worst hold path
at FF from ``sn_line[2]`` to its port register.

Own checks
----------

In route-63, on the final netlists: the scan shift through the
partition's six chains (12 checks) and through all 32 chains of the top with
the partitions' netlists (64 checks), the four-state check (17 checks), and
the target scripts::

    PASS slvt_share: 11.3% lq_bank, 6.2% top, 10.7% chip (at most 35%)
    PASS partition_utilization: start 52.3% (target 52%, tolerance 1 point), final 58.1%
    PASS top_gaps: widest gap 12.000 um at u_bank0 north, facing the die edge (at most 12 um)
    PASS scan_lengths: spread 0.00% in lq_bank, 0.37% in mangalore_lq, 32 chains (at most 3%, 32 chains)
    PASS ir_levels: VDD 1.678% at 1.25 times the workload's power, both levels together (at most 3%)
    PASS clock_skew: largest skew 177.9 ps, clk at flat (slow) (no limit in the specification, every clock measured)
    FAIL flat_timing: worst setup -6.8 ps (shift slow), worst hold 5.2 ps (func fast), 8 of 8 sessions (at least 0 ps)

Flat timing, by mode and corner (slack in ps)::

    flat: mode     corner  setup wns        tns  fails   hold wns        tns  fails  clk spread
    flat: func     slow          0.6        0.0      0       18.7        0.0      0       177.9
    flat: func     fast        280.3        0.0      0        5.2        0.0      0       133.4
    flat: shift    slow         -6.8     -181.7     40       18.7        0.0      0       177.9
    flat: shift    fast          0.0        0.0      0        5.2        0.0      0       133.4

Capture and mbist read as func. The 26 lockup latches read 0.0 ps of setup
in shift, since they borrow time, and +47.5 ps (SS) and +19.7 ps (FF) of
hold.

Both sign-offs ran the bench's eleven runs on the final netlists from four
start states, among them the two register-port and BIST reset runs
(``+test=resets`` with seeds 21 and 56) and the full BIST program
(``+test=mbist``, 23,201 cycles, and ``+test=mbist_fault``). The top's
equivalence check proved 138 of 138 outputs, 2,408 of 2,408 registers and
1,526 of 1,526 macro inputs equal to the synthesized netlist, with
``scan_en`` at 0.

Flat timing misses
------------------

The 40 failing endpoints in ``shift`` at SS all start at ``scan_en``, and
the 20 that the report lists end at scan flops of ``u_bank1`` (17, the
worst at ``u_bloom.half1[3]``) and ``u_bank0`` (3). The worst path, from
the flat report and the top's sign-off report of the same path:

.. csv-table::
   :header: "Point", "Flat", "Top's sign-off, with the partition's view"

   "``scan_en`` pin, after the 8 ns input delay", "8,543.2 ps", "8,543.2 ps"
   "``u_bank1/scan_en``", "between 9,014.8 and 9,055.6 ps", "9,019.3 ps"
   "Data at the flop's SE", "10,294.9 ps", "in the view"
   "Capture clock", "10,387.9 ps at the flop", "10,211.0 ps at ``u_bank1/clk``"
   "Setup", "69.7 ps (the flop's)", "1,126.3 ps (the view's scalar fall value at the pin)"
   "Required time, with 30 ps of uncertainty", "10,288.2 ps", "9,054.6 ps"
   "Slack", "-6.8 ps", "+35.3 ps"

Taking the clock at ``u_bank1/clk`` and the data at ``u_bank1/scan_en`` as
the sign-off report gives them, the flat path inside the partition needs a
setup value of 1,168.4 ps at the pin (1,275.6 ps to the flop's SE, plus
69.7 ps of setup, less 176.9 ps of clock from the pin to the flop).

The view reads 42.1 ps short on this pin. Its value is one number with no
slew index, written by the abstract stage from the partition's routed
database at SS. Why it differs from the flat path was not found. The top's
part of the path carries three hold buffers on the ``scan_en`` trunk
(``hold8249``, ``hold8234`` and ``hold9887``, 73 ps at SS); which endpoints
need them was not traced. The miss stands in ``signoff/pending`` under
``flat_timing``.

Func, capture and mbist hold their worst setup path at +0.6 ps at SS in
flat timing, where the top's sign-off reads +34.4 ps: the fan-out register
``u_fanout.pr_line[26]`` to the search-key clock gate
``u_bank3/u_cam.g_group[2].g_key[1].u_key_gate.u_icg``.

Route-64: scan_en repaired alone
--------------------------------

Commit 8cfd518 made the top's ECO time ``scan_en`` 50 ps late for one
setup repair by the resizer, then restore the input delay. Run route-64 is
``make signoff THREADS=8 SIGNOFF_BANK_JOBS=4`` at 8cfd518 in a copy of
route-63's build folder. The partition's ECO, GDS and views ran again and
came out byte for byte as route-63's, and the top ran again from its ECO::

    eco: scan_en timed 50 ps late, worst slack -14.6 to 33.4 ps
    timing: eco setup slow wns 26.7 ps tns 0.0 ps violations 0
    timing: eco hold fast wns 8.9 ps tns 0.0 ps violations 0

``SIGNOFF PASS lq_bank`` again. The top's sign-off failed one check::

    fail slew/func/SS: 1 pins over; worst u_bank2/pr1_line[4] 0.1615 ns (at most 0.15)
    SIGNOFF FAIL mangalore_lq (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing, run by hand on route-64's final databases into a folder of its
own (``make targets-flat``), passed in ``shift`` (0.0 ps setup at the lockup
latches, +14.2 ps hold at SS) and missed in ``func`` at SS by 7.0 ps on 3
endpoints, the search-key clock gates of bank 3 behind ``u_fanout.pr_line[26]``.
On that path the stage after ``wire10355``, which drives both
``u_bank3/pr1_line[4]`` (through ``place5813``) and ``u_bank2/pr1_line[4]``,
took 116.9 ps against route-63's 109.5 ps, and its load rose from 25.3 fF to
25.6 fF: its wiring changed in the ECO's detailed route, which also put
``u_bank2/pr1_line[4]`` over its slew limit. Which change of the ECO freed
that net was not traced. The top's sign-off read the func path at +26.7 ps,
33.7 ps above flat timing, about what the views leave on the clock-gate class
in route-63 (+34.4 ps against +0.6 ps). The views' shortfall is therefore not
particular to ``scan_en``, and route-64's repair was replaced by a repair of
every path within 50 ps (commit 34c6253). Route-64 was stopped in its
scan shift step, after the partition's scan shift had passed.

Route-65: the top's paths repaired to 50 ps
-------------------------------------------

Commit 34c6253 makes the top's ECO repair every path within 50 ps by the
resizer, after its threshold swaps and before its hold repair. Run route-65
is ``make signoff THREADS=8 SIGNOFF_BANK_JOBS=3`` at 34c6253 in another
copy of route-63's build folder. As in route-64, the partition's ECO, GDS
and views came out byte for byte as route-63's, and the top ran again from
its ECO::

    eco: setup repaired to 50 ps, worst slack 35.4 to 51.4 ps
    timing: eco setup slow wns 35.8 ps tns 0.0 ps violations 0
    timing: eco hold slow wns 19.7 ps tns 0.0 ps violations 0
    timing: eco hold fast wns 8.9 ps tns 0.0 ps violations 0

The resizer found seven endpoints within 50 ps and inserted one buffer, and
the hold repair 33 buffers, as in route-63. The ECO's detailed route ended
with no marker, and the reroute left the worst path at +35.8 ps. The steps
ended::

    signoff: flow-bank passed in 133 s
    signoff: flow-top passed in 2146 s
    signoff: power-sources passed in 8 s
    signoff: signoff-bank passed in 2154 s
    signoff: signoff-top passed in 1258 s
    signoff: scan-bank passed in 44 s
    signoff: scan-top passed in 296 s
    signoff: xcheck passed in 21 s
    signoff: targets passed in 998 s
    10 passed, 0 failed

The sign-off runs ended::

    SIGNOFF PASS lq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mangalore_lq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``signoff/pending`` then held only the ``flat_timing`` row, which sign-off
does not read. Flat timing passes in route-65, so the row is gone.

.. csv-table::
   :header: "Figure", "Route-63 (signoff-63)", "Route-65"

   "Setup at SS, func", "+34.4 ps", "+35.8 ps"
   "Setup at SS, shift", "+35.3 ps", "+52.3 ps"
   "Hold at FF and SS", "+8.5 ps, +19.8 ps", "+8.5 ps, +14.5 ps"
   "Worst slew at SS", "0.147 ns at ``u_bank2/pr1_line[4]``", "0.140 ns at ``u_bank3/pr0_line[0]``"
   "Port registers off the mean (SS)", "28.2 ps", "29.3 ps"
   "Static drop VDD, VSS", "1.107%, 1.040%", "1.107%, 1.040%"
   "Cells placed, cell area", "18,042, 2,343.6 um2", "18,043, 2,343.7 um2"
   "Flat setup, func at SS", "+0.6 ps", "+8.3 ps"
   "Flat setup, shift at SS", "-6.8 ps", "0.0 ps (lockup latches, which borrow time); every scan_en path met"
   "Flat hold at FF", "+5.2 ps", "+5.1 ps"

The scan shift passed 12 and 64 checks and the four-state check 17. The
target scripts::

    PASS slvt_share: 11.3% lq_bank, 6.2% top, 10.7% chip (at most 35%)
    PASS partition_utilization: start 52.3% (target 52%, tolerance 1 point), final 58.1%
    PASS top_gaps: widest gap 12.000 um at u_bank0 north, facing the die edge (at most 12 um)
    PASS scan_lengths: spread 0.00% in lq_bank, 0.37% in mangalore_lq, 32 chains (at most 3%, 32 chains)
    PASS ir_levels: VDD 1.678% at 1.25 times the workload's power, both levels together (at most 3%)
    PASS clock_skew: largest skew 178.5 ps, clk at flat (slow) (no limit in the specification, every clock measured)
    PASS flat_timing: worst setup 0.0 ps (shift slow), worst hold 5.1 ps (func fast), 8 of 8 sessions (at least 0 ps)

    flat: mode     corner  setup wns        tns  fails   hold wns        tns  fails  clk spread
    flat: func     slow          8.3        0.0      0       14.5        0.0      0       178.5
    flat: func     fast        280.3        0.0      0        5.1        0.0      0       134.0
    flat: shift    slow          0.0        0.0      0       14.5        0.0      0       178.5
    flat: shift    fast          0.0        0.0      0        5.1        0.0      0       134.0

In shift the 0.0 ps is the lockup latches', which borrow time.

Not done
--------

* No hand-off views and no release were made from route-65.
* The route stage's repair of markers at the notch did not run in route-63,
  so the top's signal wires keep the route stage's 0.2 um from the notch's
  edges throughout.
* Route-64 and route-65 ran in copies of route-63's build folder, so the
  top's floorplan to route and the partition's synthesis to route of the
  signed-off layout were built from an empty folder in route-63, at a commit
  whose inputs to those stages are the same.
* Why the partition's views read paths into a partition 34 to 42 ps short
  of flat timing was not found. The ECO's 50 ps covers what route-63 showed.
* The lock check had nothing to compare in the clones and is not
  applicable in every sign-off run here. The project's limit files are the
  copies in ``signoff/``.
