Release 1.0: one make signoff from the release commit
=====================================================

Route-52 built both levels from commit 15f5ee5, and its top's sign-off
failed only on two rows of ``signoff/pending`` that the run itself had closed.
The rows were removed afterwards, so that no ``make signoff`` had yet ended
``SIGNOFF PASS`` at both levels in one go. Run route-53 is that run, from a
clean clone of the release commit 8cfb353, followed by the release bars and
``make handoff`` in the same clone.

Route-53
--------

Run route-53 is ``make signoff THREADS=12 SIGNOFF_BANK_JOBS=3
SIGNOFF_JOBS=8`` from a clean clone of 8cfb353, in one go, with the ECO
stages on at both levels and ``signoff/pending`` empty. It ended::

    signoff: flow-bank passed in 2567 s
    signoff: flow-top passed in 7501 s
    signoff: signoff-bank passed in 7510 s
    signoff: signoff-top passed in 1201 s
    signoff: scan-bank passed in 36 s
    signoff: scan-top passed in 246 s
    signoff: xcheck passed in 19 s
    signoff: targets passed in 1081 s
    10 passed, 0 failed

The sign-off runs ended::

    SIGNOFF PASS lq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mangalore_lq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The build inputs of 8cfb353 are those of route-52's commit 15f5ee5, and the
thread count was the same. Every stage database, netlist, partition
timing view and abstract of both levels came out byte for byte as
route-52's (compared with ``cmp``), and so did both layout pictures. The
GDS files differ in their date records; the top's merged GDS, compared
record by record, differs in nothing else. The figures of both
sign-off reports equal route-52's, apart from the bench's run time:

.. csv-table::
   :header: "Figure", "lq_bank", "mangalore_lq"

   "Setup at SS", "+13.1 ps", "+54.8 ps"
   "Hold at SS and FF", "+7.0 ps, +4.0 ps", "+27.5 ps, +9.3 ps"
   "Port registers off the mean (SS)", "8.8 ps", "22.9 ps"
   "Clock slew at TT", "33.3 ps", "45.9 ps"
   "Static drop VDD, VSS", "0.235%, 0.230%", "1.107%, 1.065%"
   "Cell area", "3,872 um2", "2,331 um2"
   "Power (sign-off's figure)", "12.9 mW", "64.3 mW"

The top's detailed route took 5,703 s against route-52's 5,383 s, with the
same marker count after every iteration. The other checks of ``make
signoff`` passed: scan shift through the partition's six chains (12 checks)
and all 32 chains of the top with the partitions' final netlists (64
checks), the four-state check (17 checks), and seven target scripts. Flat
timing equals route-52's::

    flat: func     slow         26.7        0.0      0       20.0        0.0      0       147.3
    flat: func     fast        278.1        0.0      0        6.6        0.0      0       100.8
    flat: shift    slow          0.0        0.0      0       29.3        0.0      0       147.3
    flat: shift    fast          0.0        0.0      0        8.2        0.0      0        97.2
    PASS flat_timing: worst setup 0.0 ps (shift slow), worst hold 6.6 ps (func fast), 8 of 8 sessions (at least 0 ps)

The 26 lockup latches hold by 60.5 ps at SS and 25.6 ps at FF in ``shift``,
and the 0.0 ps of setup there is their time borrowing.

Release bars and hand-off
-------------------------

In route-53's clone, with nothing changed, after ``make signoff``:

.. csv-table::
   :header: "Command", "Verdict"

   "``signoff run signoff/lq_bank.toml --release -j 5 --out build/signoff/lq_bank-release``", "SIGNOFF PASS lq_bank: 28 passed"
   "``signoff run signoff/mangalore_lq.toml --release -j 7 --out build/signoff/mangalore_lq-release``", "SIGNOFF PASS mangalore_lq: 29 passed"
   "``make handoff HANDOFF_THREADS=2``", "28 views in build/handoff"

Both bars list lock as not applicable, since the clone has no locked copy
to compare. ``signoff lock`` in the project's own checkout ends ``LOCK
PASS``. ``make handoff`` ran beside the target scripts and the bars, as it
reads only the final databases. It wrote the top's GDS with the partitions
merged in, the top's LEF abstract, Liberty of the top at the slow, typical
and fast corners with its arc list, the final and power-pin netlists and the
SPEF of both levels at each corner, the SDC of both levels in the four
modes, the scan chain order and the BIST program and diagnosis map. Against
route-52's views, the SPEF files differ only in their ``*DATE`` line and
the GDS only in its library and cell date records; every other view is the
same byte for byte.

Bench after the release
-----------------------

Route-52's mutant checks left eight survivors, six at the top and two in the
partition. Commit f0ac170 answers five of them with wider tests and changes
nothing but the testbench:

.. list-table::
   :header-rows: 1

   * - Mutant (level)
     - Change
     - Test that now catches it
   * - 1 (top)
     - ``port_hit[2]`` stuck at 0 in bank 2's bypass of entry 0
     - The same-cycle bypass sweep pairs each of the three load pipes with
       each of the three searches on every entry of every bank (nine rounds,
       three before), so bank 2's entry 0 now sees pipe 2 with store probe 1.
       It fails in ``test=collisions`` with a violation not reported.
   * - 10 (top)
     - bit 3 of bank 3's ``second_oldest`` stuck at 0
     - The stored-path sweep snoops both lines of each retired pair, which
       must mark nothing, since a snoop marks only executed loads that have
       not retired.
   * - 22 (top)
     - one mask bit of bank 0's entry 22 inverted when pipe 1 writes it
     - The stored-path sweep keeps three banks of younger loads live, so
       every bank takes its turn and every entry is written by every pipe
       (it used banks 0 and 1 only).
   * - 99 (top)
     - ``younger[1]`` stuck at 1 in bank 3's store probe mark
     - The stored-path sweep adds a store one position younger than each
       load, on the other probe link, which must mark nothing.
   * - 5 (partition)
     - bit 3 of the failing bit's encoding inverted in the odd payload
       memory's collar
     - The BIST fault run moves the stuck bit to bank 0's odd payload memory
       (address 9, bit 18) after two backgrounds and checks fail records 3
       and 7.

The sign-off command's bench, coverage and mutant checks ran on this bench
in run tbcheck (``signoff run ... --only bench,coverage,mutants``, each level
into its own folder):

.. csv-table::
   :header: "Level", "Bench", "Mutants, all", "Mutants, control", "Survivors"

   "mangalore_lq", "16 of 16 items", "30 of 30 (27 in route-52)", "18 of 20 (17)", "91, 107"
   "lq_bank", "14 of 14 items", "29 of 30 (28)", "20 of 20 (20)", "6"

All eleven runs together took about 11 s of wall time on the loaded machine,
5.3 s of it in ``test=collisions``, against the specification's 40 s.

Three survivors change no output under legal inputs, by reasoning on the RTL
and by the runs below; none was proved by a tool:

* 91 (top), ``phase == RUN`` stuck at 1 in the BIST controller's write
  enable. After the program the microcode holds element 0 (write 0) at
  address 0 with the solid background, so the extra writes during the flush,
  shift and settle phases write 0 to address 0 of each macro, which the last
  read-0 element has just found holding 0. No compare is in flight then.
* 107 (top), the flush term of bank 1's ``index_dead`` stuck at 0. Every
  candidate that the term would kill reaches the merge four cycles after the
  flush, in the last cycle of the merge's own four-cycle kill window, and is
  dropped there. That held for 89 of the term's 93 kills in ``test=review``
  and 110 of 121 in ``test=random``; the others were not traced. All eleven
  runs pass on a scratch copy of the RTL with this change. The margin is
  zero: a shorter kill window in the merge would make the bank's term
  necessary. This is a reasoned survivor, not a proved one.
* 6 (partition), the ``flush_entry < oldest`` branch of the bank's oldest
  pointer stuck at 0. A flush is never older than the queue's head, so the
  bank that holds the cut has ``flush_entry`` at or after ``oldest``, and a
  bank wholly after the cut gets entry 0, where ``oldest`` is non-zero only
  in the head bank. Over the eleven runs (about 2,300 bank flushes) the
  condition never held.

The BIST fault run checks one failing-bit value per collar and fault, so the
other 45 bit values of each collar's encoder are not checked by a test.

Head-53
-------

Run head-53 is the release bars again, at commit f0ac170 on route-53's
databases. The commit changes only the testbench, which no flow stage
reads, so the databases are those of the release. It ran in a clean clone
of f0ac170 whose ``build`` is route-53's:

.. csv-table::
   :header: "Command", "Verdict"

   "``signoff run signoff/lq_bank.toml --release -j 4 --out build/signoff/lq_bank-head``", "SIGNOFF PASS lq_bank: 28 passed"
   "``signoff run signoff/mangalore_lq.toml --release -j 8 --out build/signoff/mangalore_lq-head``", "SIGNOFF PASS mangalore_lq: 29 passed"

Its bench, gate-level simulation on the final netlists, coverage and
mutant checks passed with the wider bench, with the mutant figures of run
tbcheck (top 100% and 90.0%, partition 96.7% and 100%) and the same three
survivors.
