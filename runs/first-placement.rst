First placement of both levels
==============================

Both levels were taken through synthesis, floorplan, power grid, scan
insertion and placement with the flow's own scripts and the project's
constraints (``make place-bank``, then ``make place-top
BANK_VIEWS_FROM=place``, the steps that CI runs), at ``LQ_ENTRIES`` = 48. The
top reads the partition's abstract and slow-corner timing view written from
its placed database. Timing is at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, the 30 ps setup uncertainty and 5% derates, and with scan flops
and clock gates in.

==========================  =================  ====================
Figure                      ``lq_bank``        ``mangalore_lq``
==========================  =================  ====================
Outline                     85.968 um square   305.904 x 195.936 um
Start utilization           52.3%              (partitions placed)
Placed cells                29,516             17,993
Scan flops, chains          3,240 in 6         2,182 in 8
Chain lengths               540 each           272 to 273
Worst setup slack           +15.1 ps           +116.9 ps
Total negative slack        0                  0
Budget at first placement   -62 ps             -62 ps
==========================  =================  ====================

The partition's worst paths all run from the probe and snoop line inputs
through the filter test to the enable of the search-key clock gates, in the
plan's cycle 3:

::

   Startpoint: pr0_line[4] (input port clocked by clk)
   Endpoint: u_cam.g_group[0].g_key[0].u_key_gate.u_icg
                                 15.1   slack (MET)
   Startpoint: sn_line[4] (input port clocked by clk)
   Endpoint: u_cam.g_group[2].g_key[2].u_key_gate.u_icg
                                 20.9   slack (MET)

These inputs carry the partition's 500 ps budget for the wire from the top's
fan-out register. An earlier placement at the same size, with the load-pipe
write inputs at the 750 ps budget of the bank input register, read -68.9 ps
before repair on the path from ``lw0_line`` through the filter's write bypass.
Those inputs feed the filter test in the same cycle, so they now have the
probes' budget, and the path is no longer among the worst. The CAM compare and
mark update have more than 200 ps.

The floorplan check (``make check-bank``, ``make check-top``) passed every
rule: outline on its grid, every gap 12.000 um, macros on their edges and
turned to face the logic, pins on their sides and layers, the M6 corridor kept
in the settings, the supply pins and the M7 to M9 mesh, all scan flops
chained, lengths within 0.37% and a lockup latch at each of the two clock
changes at the top and at the head of each partition chain.

The scan shift simulation of the placed netlists (``make scan-shift`` and
``make scan-shift LEVEL=mangalore_lq``, gate level with no delays) passed: 12
checks on the partition's six chains and 64 on the top's 32 chains, with the
partition netlist in all four copies. The clock gate check found the test
enable of all 57 gates of the partition and 12 of the top on ``scan_en``.

Not yet judged: timing with a built clock tree, hold, routing congestion and
the real drop of the power grid. The partition side of 85.968 um, against the
plan's first estimate of 82 um, follows from the 48-entry netlist at 52%.
