Seventh pass: the top's clock gates and far leaves
====================================================

Route-51 left the top with two classes, both in its clock tree: setup
-6.8 ps at SS on one event counter's increment, and port-register skew of
75.1 ps against the 62.5 ps that a port register may be off the mean. Both
were read on route-51's databases, fixed in the clock-tree stage
(``flow/cts.tcl``), tried on route-51's placement up to global route, and
then built by one ``make signoff`` from a clean checkout (run route-52).

Counter setup
-------------

The failing path of route-51's sign-off::

    Startpoint: u_regs.step[36]$_SDFF_PN0_
    Endpoint: u_regs.g_counter[9].count[28]$_SDFF_PN0_
                          516.7  516.7   clock network delay (propagated)
                         1611.2   data arrival time
                          398.1 1648.1   clock network delay (propagated)
                           -6.8   slack (VIOLATED)

The tree builder reported ``Clock net "clk" for macros has 16 sinks``: the
four partition clock pins and the twelve counters' clock gates. It treats a
clock gate as a macro sink, so the gates hang on the tree that is timed for
the partitions' pins, whose own trees add about 200 ps. Counter 9's gate took
its clock at 281.2 ps (routed, SS) from a chain of delay buffers, while the
register tree's leaves reached the step registers at 516.7 ps.

Counter 9 differs from the other eleven in its placement. Six of its 32
count registers were placed in the channel north of bank 3 (x = 212 to
273 um, against 101 to 150 um for the rest), and the tree builder moved the
gate to the centre of its registers' bounding box, (187.4, 113.9) um, from
(130.8, 122.0) um. Its gated tree then spans 170 um. The placement estimate
of the clock-tree stage put that tree 47 ps slower than route-51's
extraction, and the macro tree's delay chain 41 ps slower, which is why the
clock-tree stage saw this path at +0.2 ps.

Fix: every clock gate of the top that is not on the register tree is fed
from a new buffer on the register tree. The joining pin is picked by its
arrival and its distance, so that the gated registers land 30 ps after the
mean of the clock's registers. Gates that join one net within a cluster
diameter share one buffer. Late is chosen over early, because the counters
capture only from the main tree's registers and launch only into themselves
and the register port's clock crossing, so a late counter costs hold buffers
and an early one costs setup. The partition is left alone: its macro tree
holds only clock gates, and the tree builder balances it with the registers
(34.7 ps skew over all 3,246 registers in route-51).

Port-register skew
------------------

The sign-off's worst port register was ``sp_port_mask[14]`` at 566.3 ps
against a mean of 491.1 ps at SS (33 of 663 over). Its clock path on the
routed top::

     34.2  439.7 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     34.7  474.4 ^ wire7277/Y (BUFx16f_ASAP7_75t_SL)
    124.8  599.3 ^ clkbuf_leaf_31_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree's last level joined the repeater ``wire7277`` at (95.6, 187.4) um,
at the east end of the strip north of bank 0, to nine leaf buffers along
that strip and down the west strip beside bank 0. Leaf 31 stood at
(2.9, 138.2) um, 142 um from the repeater, and clocked the store-probe port
registers at the west edge. Leaves 67 to 70 in the channel north of bank 3
and by the east pins had the same shape, 74 to 113 um from their repeaters.

Fix: leaf buffers more than 1.5 cluster diameters (60 um) from their driver
are grouped, each group within one diameter, and each group is fed from a
new buffer at its centre, which shares the input of the branch buffer above
the driver, as the existing step for the strip north of bank 0 does.

Trials on route-51's placement
------------------------------

Each trial ran the clock-tree stage on route-51's top placement (the same
placement that a clean run of these commits builds) and, for the last two,
the global route, timed at SS and FF on global-route parasitics. Port
registers here are those of the ``sp_``, ``lp_``, ``sn_``, ``rt_``, ``dsp_``
and ``vio_`` ports (297 registers), measured against the mean of all 2,104
registers of ``clk``. Route-51's own global route is given for comparison.

.. csv-table::
   :header: "Trial", "Stage", "Setup SS (ps)", "Hold SS / FF (ps)", "Port registers off the mean (ps)"

   "route-51 as built", "clock tree", "+0.2", "n/a / -28.8", "n/a"
   "route-51 as built", "global route", "-9.2", "+28.4 / +9.5", "-30.4 to +107.8"
   "gates fed one by one", "clock tree", "+16.9", "+13.2 / +10.0", "n/a"
   "and far leaves moved", "global route", "-32.1", "+20.9 / -7.7", "up to +47.9"
   "and gates grouped, 30 ps late", "global route", "+19.4", "+22.4 / +7.0", "-22.6 to +26.5"

The third trial showed a side effect of the first form of the gate step:
eleven feed buffers on one branch net (``clknet_2_2_0_clk_regs``) slowed that
branch, and the step registers below it came 50 ps later, which brought the
counter path back to -32.1 ps. One buffer per group of gates removed it.

Counter 9's gated registers are estimated at 514.8 ps against a mean of
514.0 ps in the last trial, short of the 30 ps lag, because the nearest early
pin was the register tree's root net. Its path stays the worst of the top at
global route (+19.4 ps).

Route-52
--------

Run route-52 is ``make signoff`` from a clean clone of commit 15f5ee5, with
``THREADS=12``, ``SIGNOFF_BANK_JOBS=3`` and ``SIGNOFF_JOBS=8``, in one go.
The partition's databases came out byte for byte as route-51's (same
commit inputs and thread count), and so did the top's placement. The top's
clock-tree stage gave the same figures as the last trial.

The top's detailed route took 5,383 s and 29 iterations to reach no marker
(5,338 after the first iteration, 17 after the sixth, 3 from the 24th to
the 28th); route-51's took 1,229 s. The ECO added 40 hold buffers and 3
repair buffers (2 hold endpoints at FF before it, -3.4 ps) and routed them
with no marker.

.. csv-table::
   :header: "Stage (top)", "Setup SS (ps)", "Hold SS (ps)", "Hold FF (ps)"

   "clock tree", "+2.7", "+27.9", "+8.2"
   "global route", "+19.4", "+22.4", "+7.0"
   "routed, before the ECO", "+52.8", "+10.6", "-3.4"
   "after the ECO", "+54.8", "+27.5", "+9.3"

The counter path of route-51 is now +57.6 ps at SS (an own probe on the
final database with its extracted parasitics, not sign-off)::

    519.6   step[36] clock (launch, late)
    1559.3  data arrival time (data path 1,039.7 ps; route-51: 1,094.5 ps)
    387.1   count[28] clock (capture, early; route-51: 398.1 ps)
     33.4   clock reconvergence pessimism (route-51: 10.2 ps)
     57.6   slack

The capture clock did not come later, as the gate step aimed. The gain is
the clock path that launch and capture now share down to
``clkbuf_regs_0_clk``, which returns 23.2 ps more pessimism, and a data path
54.8 ps shorter after the clock-tree stage's repair (2,041 hold buffers, with
no miss left; route-51's stopped at its buffer limit with RSZ-0064).

Sign-off of route-52, from ``build/signoff/*/report.json``:

.. csv-table::
   :header: "Figure", "lq_bank", "mangalore_lq"

   "Setup at SS", "+13.1 ps", "+54.8 ps (``u_wroute.lw_line[49]`` to ``u_bank3/lw2_line[5]``)"
   "Hold at SS and FF", "+7.0 ps, +4.0 ps", "+27.5 ps, +9.3 ps"
   "Port registers off the mean (SS)", "8.8 ps", "22.9 ps (0 of 663 over 62.5 ps)"
   "Clock slew at TT", "33.3 ps", "45.9 ps"
   "Static drop VDD, VSS", "0.235%, 0.230%", "1.107%, 1.065%"
   "Cell area", "3,872 um2", "2,331 um2"
   "Verdict", "SIGNOFF PASS lq_bank (27 passed)", "SIGNOFF FAIL mangalore_lq (26 passed; failed: slack, clocks)"

The top's two failed checks each failed on one item alone, the pending row
that route-51 had left::

    slack  pending/*             nothing fails under the pending row mangalore_lq:slack: remove the row
    clocks pending/port_skew/*   nothing fails under the pending row mangalore_lq:clocks:port_skew/*: remove the row

Every other item of both checks passed. The rows were removed in 851d2a9,
which changes no input of any stage.

The rest of route-52 passed: scan shift through the partition's six chains
(12 checks) and through all 32 chains of the top with the partitions' final
netlists (64 checks), the four-state check (17 checks), and every target
script. Flat timing, on the partition's SPEF stitched into the top's::

    flat: mode     corner  setup wns        tns  fails   hold wns        tns  fails  clk spread
    flat: func     slow         26.7        0.0      0       20.0        0.0      0       147.3
    flat: func     fast        278.1        0.0      0        6.6        0.0      0       100.8
    flat: shift    slow          0.0        0.0      0       29.3        0.0      0       147.3
    flat: shift    fast          0.0        0.0      0        8.2        0.0      0        97.2
    PASS flat_timing: worst setup 0.0 ps (shift slow), worst hold 6.6 ps (func fast), 8 of 8 sessions (at least 0 ps)

The 0.0 ps in shift is the lockup latches' time borrowing (``time borrowed
from endpoint`` in ``shift_slow.setup.rpt``), as in route-51.

``make signoff`` ended ``9 passed, 1 failed`` (the top's sign-off) after
about three and a half hours: partition flow 2,434 s, top flow 7,227 s, the top's
sign-off 1,069 s, target scripts 998 s.

Release bars and hand-off
-------------------------

In route-52's clone, updated to c6de5c0 (``signoff/pending`` empty, no stage
input changed), both release bars ran on route-52's databases, each into its
own folder, beside ``make handoff``:

.. csv-table::
   :header: "Command", "Verdict"

   "``signoff run signoff/lq_bank.toml --release -j 5 --out build/signoff/lq_bank-release``", "SIGNOFF PASS lq_bank: 28 passed"
   "``signoff run signoff/mangalore_lq.toml --release -j 8 --out build/signoff/mangalore_lq-release``", "SIGNOFF PASS mangalore_lq: 29 passed"
   "``make handoff HANDOFF_THREADS=2``", "28 views in build/handoff"

``make handoff`` was started while ``make signoff`` ran its target scripts,
since it reads only the final databases and no sign-off output. It wrote the top's GDS
with the partitions merged in, the top's LEF abstract, Liberty of the top at
the slow, typical and fast corners with its arc list, the final and power-pin
netlists and the SPEF of both levels at each corner, the SDC of both levels in
the four modes, the scan chain order and the BIST program and diagnosis map.
The same target had written the same 28 views from route-51's databases
earlier in this pass.
