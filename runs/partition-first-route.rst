First route of the partition
============================

The partition was taken from placement through the clock tree, global and
detailed routing and finishing with the flow's stages (``make cts-bank
route-bank finish-bank`` in a separate build folder, four threads), with the
flow of commit 47f0ddd and the partition RTL unchanged since commit a689b16.
Timing after routing is from the flow's own extraction, not from a sign-off
run.

=======================  ==========  ==========  ==========  ===========
Stage                    Setup SS    Hold SS     Hold FF     Other
=======================  ==========  ==========  ==========  ===========
Clock tree, repaired     -2.4 ps     +19.1 ps    +9.3 ps     TNS -13.4 ps
Global route, repaired   +5.7 ps     +19.6 ps    +10.1 ps    overflow 0
Detailed route           n/a         n/a         n/a         0 violations
After route, extracted   +93.1 ps    -12.0 ps    -7.5 ps     13 hold misses at FF
=======================  ==========  ==========  ==========  ===========

The setup misses after the tree were all clock-gating checks from the probe
inputs to the search-key clock gates, which the tree clocks about 130 ps
early. They were gone after global route. Global route used 42.6% of the
tracks (M2 61%, M3 60%, M6 7%, the M6 corridor kept free by an obstruction
over the north 20 um). Detailed route went from 12,659 violations in its
first pass to none. Clock insertion after extraction was 166 to 205 ps at SS
(skew 39 ps) and 93 to 116 ps at FF (skew 24 ps). Detailed route took about
72 minutes of the 76-minute run.

The GDS was streamed and the partition's abstract and its three timing views
were written from the routed database, one session a corner. The scan shift
simulation of the final partition netlist passed (12 checks).

Open after this run: hold at both corners misses by up to 12 ps and needs a
repair round after routing or more hold margin before it. The top's global
route did not converge (14,279 overflow with the stock layer adjustment,
4,233 with 0.05 on M4 to M7), with the congestion in the central channel, in
the M6 corridor rows over banks 2 and 3 and at the notch. The placer had put
top logic into the 12 um gaps between the banks, whose nets then cross
partitions, so those gaps need placement blockages. Why the vertical capacity
over bank 0 reads zero is not yet explained. No sign-off run was made.

Correction
----------

The hold figures after extraction above came from a session that read the
extracted parasitics once with two corners loaded, and OpenSTA then left
every net without parasitics. Reading the same SPEF for each corner gives
+18.8 ps hold at SS and +6.1 ps at FF, and setup at SS of -16.4 ps on the
search-key clock-gate enables. The whole sign-off run of this database
agreed: setup -12.6 ps at SS on those enables (3 endpoints), hold +6.1 ps at
FF. The finish stage now reads the SPEF for each corner, and the second
route (``partition-second-route.rst``) closes both.
