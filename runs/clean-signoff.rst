Second full pass: make signoff from a clean clone
==================================================

This pass (run route-48c) rebuilt both levels from a clean clone of the
repository with ``make signoff`` (eight threads, ``build/`` empty at the
start), with the routing view of ``top-routing-view`` and the top's M8 and M9
mesh of ``power-grid-mesh``.

What ran
--------

``make signoff`` from a clean clone of commit acbb23c:

::

   signoff: flow-bank passed in 3897 s
   signoff: signoff-bank FAILED in 3736 s
   signoff: flow-top FAILED
   signoff: failed steps: flow-top signoff-bank signoff-top scan-top targets
   5 passed, 5 failed

The partition's whole sign-off run failed only its ``record`` check, on the
pending rows for the unrecorded run, which that very run made stale. The top
stopped in its ECO stage:

::

   eco: 549 cells added, 0 removed, 88 changed in layout or place
   eco: wires of 721 nets freed for routing
   eco: DRT-1231 on 1 nets (_00404_), wires freed, routing again
   eco: detailed route in 1964 s, 216 violations left

Its routed database before the ECO had no marker. Commit ca0810a passes the
top's routed database on without an ECO, and changes nothing for the
partition. It was pulled into the same clone, the stage signatures of both
levels were brought up to the new ``flow/common.tcl`` by hand so that the
partition and the top up to routing were not built again, and ``make
finish-top picture-top`` ran the top's ECO stage (passing the database on)
and its finish. The remaining steps of ``make signoff`` were then run one by
one: the feed-point check, the scan shift of the top, the target scripts,
and whole sign-off runs of both levels with the pending list of 2fad1c1 (the partition's with that of 29b518f, which differs only in its top rows).
``make signoff`` has therefore run end to end from a clean checkout for the
partition, and for the top up to its ECO stage; its last part ran by hand.

The partition's build reproduced the first pass exactly: its clock-tree,
route and ECO figures are those of run route-48b, since the partition's
stages and settings are unchanged and the thread count is the same.

Results
-------

Partition: ``SIGNOFF OPEN lq_bank (not signed off): 26 passed; open: ir``,
setup +28.4 ps at SS, hold +16.8 ps (SS) and +9.5 ps (FF) in every mode,
DRC, LVS, equivalence, crossings, clocks, electrical, gate simulation and
mutants passing. Its static drop is that of route-48b (VDD 0.508%, VSS
0.732%).

Top, routed as is, whole run with the pending list of 2fad1c1, ``SIGNOFF
OPEN mangalore_lq (not signed off): 25 passed; open: slack, clocks,
electrical, levels``:

::

   PASS  drc          3 of 3 items passed, 754 s
   PASS  lvs          7 of 7 items passed, 215 s
   OPEN  slack        73 of 84 items passed
         fail setup/func/SS: -0.008575 ns (at least 0), u_bank3/cand_entry[1] to u_merge.vio_pc[28]$_DFFE_PP_/D; 4 of 6077 endpoints miss
         fail hold/func/FF: -0.041145 ns (at least 0), dsp_rob_tag0[4] to skid_rob_tag0[4]$_DFFE_PP_/D; 214 of 6067 endpoints miss
   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 135 pins over; worst place3869/Y 0.418 ns (at most 0.32)
   OPEN  clocks       31 of 44 items passed
         fail port_skew/func/SS/clk: 0.10048 ns (at most 0.0625), skid_pc1[11]$_DFFE_PP_/CLK at 0.49, mean 0.3896; 180 of 663 port registers over
         fail slew/func/TT: 139.65 ps (at most 60), u_fanout.pr_from[17]$_SDFF_PN0_/CLK; 1 of 2405 pins over

The top's static drop now passes: VDD 1.14% and VSS 1.06% against 1.9%.

=======================================  =====================  =====================
Top, sign-off                            route-48b (first)      route-48c (second)
=======================================  =====================  =====================
Setup at SS                              -513 ps, 427 endpoints  -8.6 ps, 4 endpoints
Hold at FF                               -301 ps, 308 endpoints  -41.1 ps, 214 endpoints
Pins over the slew limit at SS           423 (worst 1.513 ns)    135 (worst 0.418 ns)
Port skew at SS                          267 ps                  100 ps
Static drop VDD, VSS                     2.70%, 2.46%            1.14%, 1.06%
Detailed route                           4,830 s, stage          1,549 s, stage
DRC and LVS                              pass (second GDS)       pass
=======================================  =====================  =====================

The own scripts (``make targets`` parts, and ``make scan-shift`` on the final
netlists):

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
SLVT share                             12.7% partition, 5.8% top, 11.9% chip (pass)
Partition utilization                  start 52.3%, final 58.9% (pass)
Channels and edge gaps                 widest 12.000 um (pass)
Chain lengths                          within 0.00% (partition) and 0.37% (top) (pass)
Clock skew and insertion               largest skew 151.0 ps, clk across the hierarchy at FF
Flat timing                            setup -65.6 ps (52 endpoints, SS), hold -73.0 ps (403, FF), fail
Both levels' drop at 1.25 times        VDD 2.055%, VSS 2.244% (pass, at most 3%)
Scan shift of the final netlists       partition 12 checks, top 64 checks, 32 chains, pass
Four-state reset check                 pass
=====================================  ==================================================

Flat timing reads 816 nets that cross a partition pin with the top's
parasitics only, so the partition's wire from its pin to its first cell is
left out of those nets. The hold misses at FF are the top's port inputs to
their skid registers and the boundary paths into the partitions, which the
top's missing ECO leaves unrepaired.

What stays open
---------------

* The top's ECO route (216 markers, mostly M1 and M2 around the added cells)
  needs another attempt, so that hold at FF, the slew pins and the port skew
  can be repaired after routing. A trial of the ECO stage on this routed top
  without ``repair_design`` stopped in setup repair with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin '_19137_/Y'``, so the
  incremental global route of the routed database does not serve the
  resizer's rebuffering at the top yet.
* The partition's static drop, for which M5 straps every 2.7 um cost too much
  setup (``power-grid-mesh``).
