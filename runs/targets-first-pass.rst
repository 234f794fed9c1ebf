Project checks on the first full pass
=====================================

The project's own target scripts (``make targets``, ``tests/targets.mk``) ran
on the final databases of run route-48b: the partition of commit 7ae9a91 and
the top of commit 074d16b with the stream fix of commit 5c699b6. The static
drop of the partition is taken from its ``--only power,ir`` run with the
corrected feed points, since the whole run could not read its VSS drop.

=======================  ============================================================  ======
Check                    Figure                                                        Result
=======================  ============================================================  ======
SLVT share               12.7% partition, 6.0% top, 11.9% whole chip (at most 35%)     pass
Partition utilization    52.3% at the start, 58.9% final (52% planned)                 pass
Channel and edge gaps    widest 12.000 um (at most 12 um)                              pass
Scan chain lengths       spread 0.00% partition, 0.37% top, 32 chains (at most 3%)     pass
Clock skew and latency   widest spread 357.8 ps on clk, flat at SS (no limit given)    pass
Static drop, two levels  VDD 4.013% at 1.25 times the workload (at most 3%)            fail
Flat timing              setup -513.0 ps, hold -350.3 ps (func, SS)                    fail
=======================  ============================================================  ======

Flat timing read both final netlists and the SPEF of each level, the
partition's once for each of its four copies, one mode and corner a session
(``flow/flat_timing.tcl``, about 100 s each):

::

   flat: mode     corner  setup wns        tns  fails   hold wns        tns  fails  clk spread
   flat: func     slow       -513.0   -54769.6    440     -350.3   -29994.4    247       357.8
   flat: func     fast         55.3        0.0      0     -319.7   -55048.2    787       328.1
   flat: shift    slow          0.0        0.0      0     -338.1   -24820.4    215       352.6
   flat: shift    fast          0.0        0.0      0     -307.1   -44246.2    643       319.6

Its worst setup equals the top's own sign-off figure, and its hold is 53 ps
worse than the top's, where the partitions' registers meet the top's
detoured clock. Every session reported 2,331 loaded nets without parasitics,
which has not yet been traced, so the flat figures are incomplete. The
scripts were not run through ``make signoff``, which has not yet run end to
end.
