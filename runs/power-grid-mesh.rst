Static drop at both levels
==========================

The first full pass missed the static drop limit at both levels: the
partition by VDD 0.508% and VSS 0.732% against its 0.5% share, and the top by
VDD 2.70% and VSS 2.46% against its 1.9% share (``partition-second-route``,
``top-global-route``). This record covers the trial analyses that set the
grid of the second full pass.

Method
------

Each trial ran OpenROAD's static analysis in the way that sign-off's ``ir``
check does: the layer resistances, the instance powers and the feed points
were taken from sign-off's own scripts of the first pass
(``build/signoff/NAME/ir``), the supply pins were turned into wires, and the
feed points became the only pins. A trial with the unchanged database gave
2.72% on the top's VDD (sign-off 2.70%) and 0.73% on the partition's VSS
(sign-off 0.732%), so the method reproduces sign-off's figure. Each trial
grid was built with the flow's grid commands on a database without signal
wires (the floorplan at the top, the global-routed partition), because the
grid generator avoids routed wires. These are trial figures, not sign-off
figures.

Top
---

At the top, 81% of the workload's power is drawn by the four partitions and
8% by the two store-set SRAMs, and it reaches them from the bumps through
M9, M8 and M7. Sign-off gives M7 to M9 0.401 ohm a square and V8 6.3 ohm a
cut. With one 1.6 um strap of each rail every 25 um, 25 um of M9 strap is
about 6 ohm, so most of the drop lay in M8 and M9. The technology allows at
most 2 um for an M8 or M9 strap.

==========================================================  ========  ========
Top grid (trial, floorplan database, macro power only)      VDD       VSS
==========================================================  ========  ========
First pass: 1.6 um pairs every 25 um                        2.58%     2.45%
2.0 um pairs every 25 um                                    2.28%
1.6 um pairs every 12.5 um                                  2.07%
2.0 um pairs every 12.5 um                                  1.80%
1.6 um pairs every 25 um, M7 straps 1.0 um                  2.29%
2.0 um pairs every 8.3 um, feed points on every strap       1.11%     1.05%
==========================================================  ========  ========

The trial leaves out the top's standard cells (7 mW of 65 mW), which read
about 5% more drop on the first pass's database. The grid now has 2 um M8
and M9 pairs every 8.3 um, one pair under each bump column and row, and the
bump feed points lie on every strap of the bump's rail under its 16 um pad
(80 points for VDD, 90 for VSS, ``signoff/mangalore_lq.sources.toml``). The
M7 straps stay as they were, since M7 is the only layer that the top's
north to south wires have over the partitions.

Partition
---------

The partition's worst point lay on a group of input and hold buffers at
(76.3, 83.2 um), between the odd payload macro's placement halo and the pin
edge. The core grid's M5 straps stop at the macro's halo, so the nearest
VSS strap to those cells stood at x = 71.5 um, and their rails carried the
group's current for 5 um.

============================================================  ========  ========
Partition grid (trial on the routed partition)                VDD       VSS
============================================================  ========  ========
Sign-off, first pass, --only power,ir                         0.508%    0.732%
Trial, unchanged final database                                         0.73%
Trial, grid rebuilt on the global-routed database             0.44%     0.67%
Same, grid halo around the macros 1.0 or 0.5 um in place of 2           0.67%
Sign-off, twice the top's M7 crossings as feed points         0.499%    0.731%
Trial, M5 straps every 2.7 um in place of 5.4 um              0.23%     0.29%
============================================================  ========  ========

Feeding the partition at twice as many points changed nothing, so the drop
is the partition's own.

M5 straps every 2.7 um (commit d5eb5c7) were then tried in a whole build of
the partition, and taken back (commit acbb23c). They block 11.6% of the
partition's M5 tracks in place of 5.8%, and its timing at SS fell on the
path from a probe input through the filter hash to a key clock gate:

==============================  ====================  ====================
Setup at SS                     M5 every 5.4 um       M5 every 2.7 um
==============================  ====================  ====================
After repair at global route    +10.8 ps              -22.3 ps
After detailed routing          +22.3 ps              -36.1 ps
After the ECO stage             +29.1 ps              -52.9 ps, flow stops
==============================  ====================  ====================

The partition's drop therefore stays open with the grid of the first pass.
A fix must add rail where the buffers crowd without taking M5 from the
routing elsewhere, for example straps only beside the payload macros, or
must keep those buffers away from the macro's halo.

Sign-off figures of the second full pass are in ``clean-signoff``.
