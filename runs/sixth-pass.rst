Sixth pass: the partition's setup class, a threshold-swap ECO, and the top's last short
=======================================================================================

This pass took the three items that route-50d left: the partition's setup
miss at sign-off (-3.5 ps on the key clock gates' enables), the partition's
ECO, which had to be turned off because its reroute did not converge, and
the top's detailed route, which kept one to three markers for three routes
in a row. Each was read at its cause before the next run.

What route-50d left
-------------------

Top detailed route
~~~~~~~~~~~~~~~~~~

Route-50d's top stopped after three detailed routes (3,242 s, then 3,995 s
and 4,839 s from the stage's start) with 1, 2 and 3 markers. Each time the
freed net was routed the same way. The last report (``route_drc.rpt``) held
one short, three times over::

    violation type: Short
        srcs: inst:u_bank0 net:net6734
        bbox = (97.8450, 175.0400) - (97.9680, 175.0720) on Layer M6

The wire of ``net6734`` (``input6740`` to the hold buffer ``hold8368`` and
``_17508_``), written from ``route_failed.odb`` as DEF, runs on M7 at
x = 97.872 um from y = 175.056 to 192.848 um and drops to M6 at
(97.872, 175.056). Bank 0 (orientation MX) ends at x = 97.968 um, so that M7
track lies 0.096 um inside its outline. The partition's abstract has no M7
obstruction (the partition routes M1 to M6) and blocks M6 outside its
corridor, so the via's M6 end (0.027 um to either side of its centre) lies
on the obstruction. The router did not move the via in 60 iterations.

Fix (``flow/route.tcl``): before global routing, the top places an M7
blockage 0.2 um inside and 0.05 um outside each side edge of every partition
copy, along the height of the partition's M6 obstruction, so no M6-to-M7 via
lands on it. The north and south edges get none, since the vertical M7
wires of the top cross them. On route-50d's clock-tree database the step
made eight strips, two per copy; for bank 0 they run from y = 137.968 to
182.879 um, which holds the marker.

Top clock slew at TT
~~~~~~~~~~~~~~~~~~~~

Route-49c's top had 6 clock pins over the 60 ps limit at TT. Route-50d's
clock tree moved six ``tck`` sinks of the TAP from a leaf 92 to 96 um away
to one 1 to 4 um away and split two far sinks of a gated counter clock
(``cts.log``). A probe on route-50d's detailed-routed top
(``route_failed.odb``, with its three markers), extracted with the
platform's rules and timed with the typical libraries in a session of its
own, found no register clock pin over 55 ps and no partition clock pin over
40 ps. The probe is not sign-off; the pending row for the clocks was taken
out for the next sign-off run on its strength.

Partition setup class
~~~~~~~~~~~~~~~~~~~~~

The partition's worst paths run from a probe input to a key clock gate's
enable. At the clock-tree and global-route stages of 4548cfc (budget 430 ps,
below) the worst was +0.8 ps at SS in the flow's own view, and the path
began with a hold buffer on the input net::

    430.0  641.3 v input external delay
      0.0  641.3 v pr1_line[14] (in)          150.0 ps edge
     69.2  710.6 v hold5133/Y (BUFx2_ASAP7_75t_R)
     26.0  736.6 v input3159/Y (BUFx6f_ASAP7_75t_SL)
     ...
           1269.5   u_cam.g_group[2].g_key[1].u_key_gate.u_icg/ENA

At FF the same input reaches the search-key registers
(``u_cam.g_group[0].key_line[36]``) through ``hold5133``, the input buffer
and a second hold buffer: the input's earliest arrival was set at 0 ps after
the mean clock, and the key registers are clocked after it, so the hold
repair buffered the input net ahead of its fan-out, on the setup path of the
enables as well.

Route-50d's top at global route, timed at FF in a session of its own, brought
the earliest probe, snoop or load-write bit to a bank pin at 349.1 ps
(``u_bank2/pr1_from[2]``), 46.0 ps after that bank's mean register clock
(pin 182.0 ps, and 121.1 ps inside the partition at its clock-tree stage);
banks 0, 1 and 3 had 57.1, 58.1 and 63.1 ps. The partition now takes these
inputs' earliest arrival as 30 ps after the mean clock (``flow/sdc/lq_bank.sdc``),
which leaves the top 16 ps at the closest bank, and the views' hold arcs at
the pins carry the partition's need to the top's sign-off.

The latest arrival moved as well: the same top kept 52.4 ps at global route on
its worst probe path to a bank pin (``u_fanout.pr_line[7]`` to bank 3, the
fan-out register clocked at 560.8 ps against 272.6 ps at bank 3's clock pin),
so 20 ps of the probes' budget went to the partition (450 to 430 ps).

Partition ECO by threshold swaps
--------------------------------

The partition's ECO now swaps L and R cells on the paths within the setup
margin to SL, whose layout is the same, and runs no incremental global route,
so no wire is taken away and no detailed route follows. The stage stops if
any cell changed its layout or place, if a driver needs sizing for slew, or
if timing still misses. The top keeps the full repair.

Trial on route-50d's routed partition (``flow/eco.tcl`` of 4548cfc copied
into that run's folder, three threads): three passes moved 25, 14 and 13
cells to SL, setup at SS (flow's view, budget edges) went from -9.5 to
-6.8 ps, and the stage wrote ``eco.odb`` 57 s after it started. The
extraction of the written database gave the same -6.8 ps, and hold stayed at
+8.0 ps at FF. The stage then stopped on the setup miss, as it should: swaps
alone recover a few picoseconds, which is why the budgets above were changed
first.

Run route-51
------------

``make signoff`` (``tests/signoff.sh``) in a clean clone of 1447613 with
``THREADS=12``, ``SIGNOFF_BANK_JOBS=3`` and ``SIGNOFF_JOBS=8``. Two earlier
starts were stopped by hand: one at 4548cfc after its partition's
global route (+0.8 ps at SS with the 430 ps budget alone, the hold buffer
above on the worst path), and one at da97ba9 whose partition ECO stopped on
17 drivers within the slew margin, none over the limit (fixed in 1447613).

In 1447613's run the partition was routed (route 1,825 s, no marker), its ECO
passed, and its sign-off failed only its sdc check: ``signoff/lq_bank.toml``
still asked for the 0 to 450 ps budget on the probe inputs. The top's ECO
then stopped in ``repair_design`` with ``EST-0104`` (inconsistent parasitics
state) after sizing 9 drivers on their extracted wires. A probe on the routed
top gave the same error after a single ``replace_cell`` before the session's
first ``repair_design``, and none with ``repair_design`` first; 9cf424c moves
the slew repair ahead of the sizing, and aee804e sets the partition's port
budget in its configuration to its constraints (0.03 to 0.43 ns). The folder
was brought to 9cf424c and ``make signoff`` was started again in it. The
partition's ECO ran again and wrote the same database (same checksum), so no
later partition stage ran again; the top ran from its ECO on.

Partition (``SIGNOFF PASS lq_bank``, 27 passed)
  ECO: setup at SS in the flow's view +5.6 to +13.0 ps, 45 cells to SL in
  three passes, hold +7.7 ps at FF, no reroute. Sign-off: setup +13.1 ps at
  SS, hold +4.0 ps at FF and +7.0 ps at SS, drop VDD 0.235% and VSS 0.230%,
  port registers 13.2 ps from the mean, clock slew 33.3 ps, cell area
  3,872 um2, outline 7,390 um2, DRC and LVS clean.

Top (``SIGNOFF FAIL mangalore_lq``, 26 passed; failed: slack, clocks)
  Clock tree: setup +0.2 ps at SS, hold -28.8 ps at FF after its repair (the
  hold repair stopped at 632 buffers with ``RSZ-0064`` once setup could not
  be met); global route -9.2 ps setup, +9.5 ps hold; detailed route 1,229 s
  with no marker (eight M7 strips). ECO: 3 drivers sized for slew at
  partition inputs, 179 hold buffers, 185 nets rerouted with no marker in
  1,053 s; setup -6.8 ps at SS (the swap pass found no L or R cell on the
  path), hold +9.5 ps at FF. Sign-off: setup -6.8 ps at SS on 2 endpoints
  in func, capture and mbist; port skew 75.1 ps at SS against 62.5 ps;
  everything else passes, among it hold (+8.3 ps at FF), slew, clock slew at
  TT (42.4 ps), drop (VDD 1.106%, VSS 1.044%), DRC, LVS and the benches.

Project checks (``make scan-shift``, ``make xcheck``, ``make targets``)
  Scan shift passes at both levels on the final netlists, the four-state
  check passes, and every target passes but flat timing: setup -6.8 ps at
  SS on the same two endpoints as the top's sign-off, hold +6.6 ps at FF.
  Drop at 1.25 times the workload VDD 1.677%, SLVT 11.3% partition, 5.8% top,
  10.6% chip, scan lengths within 0.00% and 0.37%.

The top's setup class
---------------------

Sign-off's path (``eco_setup_slow.rpt`` and a session on the ECO database)::

    516.7   u_regs.step[36]$_SDFF_PN0_/CLK  (register tree, 6 buffers below
            nine delay buffers)
    ...     32-bit increment, all SL cells
    1250.0 + 398.1  u_regs.g_counter[9].count[28]/CLK:
            clkbuf_0_clk -> clkbuf_1_0__f_clk -> delaybuf_8..14 ->
            clkbuf_split_0 -> u_regs.g_counter[9].u_gate.u_icg ->
            three buffers of the gated tree
    -6.8    slack

The tree builder reports ``Clock net "clk" for macros has 16 sinks``: the four
partition clock pins and the twelve counters' clock gates. It balances the
register tree after nine delay buffers against that macro tree, so each gate
is clocked with the partition pins and its gated registers about 120 ps
before the register tree's. The counter increments are the top's longest
register paths, and they lose that skew. The fix is a clock-tree step that
feeds each gate from the register tree at the depth that puts its gated
registers at the register tree's time; it was not written in this pass.

The port-register skew class (33 of 663 port registers over 62.5 ps, worst
``sp_port_mask[14]`` 75.1 ps late at SS) has not been traced to its leaf.

Verdicts after the run
----------------------

In route-51's folder, on its databases, with 9cf424c's configuration and
b41a898's ``signoff/pending``:

* ``signoff run signoff/lq_bank.toml --release -j 4`` (own output folder):
  ``SIGNOFF PASS lq_bank: 28 passed``.
* ``signoff run signoff/mangalore_lq.toml -j 8`` (own output folder), with
  the two top rows pending: ``SIGNOFF OPEN mangalore_lq (not signed off): 27
  passed; open: slack, clocks``. The top's release bar was not run, since
  nothing may be open for it.
