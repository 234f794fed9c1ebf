First synthesis and the choice of LQ_ENTRIES
==============  =================  ===============  =====================
``LQ_ENTRIES``  ``lq_bank`` cells  Of them buffers  Area (um2, no macros)
==============  =================  ===============  =====================
64 (planned)    35,925             3,356            4,398
48              29,299             2,677            3,593
==============  =================  ===============  =====================

The 64-entry figure is from the build of the flow at the commit that added
the top level. The 48-entry figure is from the same scripts with only the
package's size changed (``make BUILD=build/lead48 synth-bank``).

The specification plans 25,000 cells per partition and accepts 48 to 72
entries. 48 comes nearest, so ``LQ_ENTRIES`` was set to 48. The partition is
still 17% over the plan. Most of it is in the entry CAM (three write ports
into every entry and three comparators of 30 bits per entry) and in the
Bloom filter's bypass of writes in flight, which the plan's estimate of
14,000 and 4,000 cells did not hold. No function was cut and nothing was
added to reach a size. The planned size of a partition is corrected to about
29,300 cells in the specification.

The top, synthesized with the partitions as black boxes, has 12,531 cells
against the plan's 10,000, most of the excess in the register port's twelve
32-bit event counters.

Not checked here: the cell count after scan insertion and timing repair,
which the placement record gives.
