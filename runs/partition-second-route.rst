Second route of the partition, with the ECO stage
=================================================

The partition was rebuilt from its floorplan with ``make abstract-bank
picture-bank`` at eight threads, after the changes of commit d30dd16 and the
ECO margin of commit 7ae9a91: the 40 um M6 corridor, wide M5 straps over the
payload macros, a buffer of its own for each SRAM clock pin, 10% slew margin,
25 ps setup margin, and 450 ps for the probe, snoop and load-write inputs.
The RTL is that of commit 4d279de. Timing below is the flow's own, at the
slow and fast corners with both loaded, and after routing it reads the
extracted SPEF at each corner.

==========================  ==========  ==========  ==========  ==========
Stage                       Setup SS    Hold SS     Setup FF    Hold FF
==========================  ==========  ==========  ==========  ==========
Placement (SS only)         +52.5 ps    n/a         n/a         n/a
Clock tree, repaired        +2.3 ps     +11.6 ps    +166.8 ps   +10.0 ps
Global route, repaired      +10.8 ps    +20.1 ps    +165.9 ps   +10.1 ps
Detailed route, extracted   +22.3 ps    +17.7 ps    +158.1 ps   +7.2 ps
ECO, extracted              +29.1 ps    +16.8 ps    +158.0 ps   +9.5 ps
==========================  ==========  ==========  ==========  ==========

The worst setup paths after the clock tree were again the clock-gate enables
of the search-key registers, from the snoop and probe lines through the
filter test. The tree clocks those gates about 100 ps ahead of the registers
(149 ps against a mean of 254 ps at SS), so their gating check has that much
less time than a register. With the inputs at 450 ps they close, and the
first route's miss (-12.6 ps in sign-off with 500 ps) is gone. Delaying the
gates' clock by two buffers each was tried on the same placement with the
500 ps inputs. It gained 31 ps before repair but ended 2 ps worse after it,
and added 345 hold misses, so it was dropped.

The SRAM clock pins now hang on four buffers of their own, beside the nearest
register leaf (6.9 to 8.0 um away), so that a 25 fF pin no longer slows the
leaf's registers. Clock insertion at the registers after the ECO is 235 to
257 ps at SS (skew 21.9 ps) and 130 to 149 ps at FF (skew 19.5 ps).

Detailed routing took 43 minutes and ended with 0 violations. The ECO stage
added 37 hold buffers to reach its 10 ps margin at the fast corner. Its
detailed route again swept the whole die and took 26 minutes, also ending with
0 violations. The final area is 4,162 um2 of cells at 59% utilization.
Stage times: placement 61 s, clock tree 141 s, route 2,589 s, ECO 1,584 s,
finish 86 s, each view about 30 s.

Sign-off
--------

The whole sign-off run of this database (``signoff run signoff/lq_bank.toml
-j 4``, configuration of commit 7ae9a91) passed 25 checks and failed three:

::

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  ir           0 of 2 items passed
         error drop/VSS: power.sources: ['M6', 0.772, 50.193] lies on no wire of VSS
         fail drop/VDD: 0.50814 % (at most 0.5), 3.56 mV at hold5113 (76.329, 83.43)
   FAIL  gatesim      20 of 22 items passed
         fail synth/test=mbist_fault: ... MBIST_STATUS fail bit 0, expected 1
   SIGNOFF FAIL lq_bank (not signed off): 25 passed; failed: gatesim, ir, record

Setup is +28.4 ps at SS and hold +9.5 ps at FF in every mode, clock skew
21.9 ps, power 13.2 mW on the sustained workload, 0 router violations and no
DRC marker outside the rules that stock blocks break. Coverage is 100% of
lines and branches, and 28 of 30 general and 20 of 20 control mutants are
caught.

Three faults of the project's own files, each fixed after this run:

* The generated feed points took every M6-to-M7 via over the partition,
  including one outside its VSS pins. ``flow/power_sources.tcl`` now keeps
  only the vias on the partition's own pin shapes. Run again with ``--only
  power,ir`` the drop is 0.508% on VDD and 0.732% on VSS, both at the top
  rows beside the odd payload macro, and stays open.
* The planted stuck bit of the fault run was not applied in gate simulation,
  because the flattened netlist names the macro ``\u_u_payload.u_odd.u_macro``.
  The macro models now match each name of the fault's path against the end of
  the netlist's name. With ``--only gatesim`` all 22 runs pass.
* The record check has no row yet. ``make signoff`` now runs with
  ``--record``.

A second whole run of the same database with the configuration and models of
commit 455d7e6 (``signoff run signoff/lq_bank.toml -j 5``) ended open, with
only the listed items failing:

::

   PASS  gatesim      22 of 22 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VSS: 0.73186 % (at most 0.5), 5.12 mV at hold5113 (76.329, 83.16)
         fail drop/VDD: 0.50814 % (at most 0.5), 3.56 mV at hold5113 (76.329, 83.43)
   SIGNOFF OPEN lq_bank (not signed off): 26 passed; open: ir, record
