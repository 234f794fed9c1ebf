Mangalore-LQ specification
==========================

Mangalore-LQ is the load queue of a server-class out-of-order core. It holds
every load from dispatch to retirement, checks each store address and each
invalidation snoop against the loads that have already executed, and reports
the oldest load that must be replayed. There is one instance per core, and the
processor carries 96 cores. The block is built in ASAP7 at 800 MHz as one top
level, ``mangalore_lq``, with four copies of one hardened partition,
``lq_bank`` (instances ``u_bank0`` to ``u_bank3``). It has full scan, clock
gating, memory BIST on its ten SRAM macros and a 1149.1-style TAP.

The pins, the registers and the ordering rules that you verify against are in
the Mangalore-LQ interface.

Queue organization
------------------

Rename dispatches up to two loads a cycle in program order. A load's position
is ``{epoch[3:0], entry}``, where the entry field has ``$clog2(LQ_ENTRIES)``
bits (package ``lq_pkg``). The current epoch fills one bank from entry 0
upward. When the bank is full, the next load opens the next epoch (modulo 16)
in a free bank, and dispatch stalls while no bank is free. Age inside a bank is
therefore the entry index, and age between banks is the epoch order, which the
allocator keeps from the oldest live epoch. At most four epochs are live, so
comparing epochs modulo 16 is never ambiguous.

A bank is released, and its Bloom filter cleared, when its epoch is closed and
its last load retires. A flush moves the tail back and releases every bank
whose epoch lies wholly after the flush position. It leaves the filters as
they are, because a stale filter bit costs a search and never a missed match.

Each entry keeps a 22-bit partial line address, an 8-bit byte mask within the
load's 8-byte word, and the bits valid, executed, violated and snooped, with
the store-set ID of the probe that set the violated bit. The word offset within
the line is not kept, and a load that crosses an 8-byte boundary sets the
union of its byte lanes. Both can only add false reports. A false report costs
a replay, and a missed one breaks memory order, so every approximation in the
design must err toward false reports. A load that crosses a line is detected by
the load pipe, flushed by the ROB and dispatched again by rename as two loads,
one for each line. The ROB tag
(9 bits) and PC (37 bits) of each load stay in the payload memories.

Probes and snoops set marks, which are entry state and stay until the entry
retires, is flushed or is dispatched again. Every cycle each bank offers its
oldest marked load, and the merge at the top keeps the oldest live offer. A
store violation also trains the store-set table through a four-entry queue.
Training is a prediction, so a dropped request costs performance only.

Partition ``lq_bank``
---------------------

===================================================================================  ================  ================
Unit                                                                                 Module            Estimate (cells)
===================================================================================  ================  ================
Entry CAM, 64 x 30 bits, three write ports, three search ports                       ``lq_cam``        14,000
Bloom filter, two 256-bit halves with one hash each, three set and three test ports  ``lq_bloom``      4,000
Entry state, oldest and youngest index, dispatch and retire                          ``lq_bank_ctrl``  2,500
Find-oldest priority tree over the marked entries                                    ``lq_oldest``     1,000
Payload, two ``fakeregfile_32x46`` interleaved even/odd, with collars                ``lq_payload``    1,500
Input and output registers, BIST bus, scan ports                                     ``lq_bank``       2,000
Total                                                                                                  25,000
===================================================================================  ================  ================

Dispatch writes one even and one odd entry a cycle, so each payload memory
takes at most one write a cycle. The search key registers are duplicated, one
copy for each group of 16 entries, so that no key bit drives more than 16
comparators. Without the copies each probe address bit would fan out to 64
comparators in each partition.

Top level ``mangalore_lq``
--------------------------

====================================================================  =================  ================
Unit                                                                  Module             Estimate (cells)
====================================================================  =================  ================
Epoch allocator and dispatch router                                   ``lq_alloc``       1,500
Probe fan-out with the age-range check per bank                       ``lq_fanout``      1,500
Load-write router                                                     ``lq_wroute``      800
Cross-bank merge and violation output                                 ``lq_merge``       1,000
Store-set table, two ``fakeram7_256x32``, each holding all 1,024 IDs  ``lq_ssit``        1,000
Register port, configuration and event counters                       ``lq_regs``        2,000
Microcoded BIST controller                                            ``lq_mbist_ctrl``  1,500
TAP with its instruction and data registers                           ``lq_tap``         700
Total                                                                                    10,000
====================================================================  =================  ================

With four partitions the block is estimated at 110,000 cells and ten macros.
The fan-out skips a bank whose epoch is older than the store, and a bank skips
its CAM search when its filter misses. Dispatch slot 0 reads one copy of the
store-set table and slot 1 the other.

First synthesis
~~~~~~~~~~~~~~~

``LQ_ENTRIES`` moves the size most, because the CAM, the marks and the write
bypass all scale with it. It is planned at 64, and 48 to 72 are accepted. If
the partition comes out well above its estimate, lower it toward 48. Above 64
the payload moves to two ``fakeregfile_64x64`` and a position grows to 11
bits. The first synthesis, the flow's own at the slow corner (``make
synth-bank``, ``make synth-top``), gave 35,925 cells for ``lq_bank`` at 64
entries and 29,299 at 48. 48 comes nearest the estimate, so ``LQ_ENTRIES`` is
48 and a bank holds 48 loads (192 in the queue). The partition is still about
17% above its estimate, mostly in the CAM's three write ports and the filter's
bypass, so the planned size of a partition is corrected to 29,300 cells. The
cell counts include the buffers that synthesis adds (2,677 in ``lq_bank``, 909
at the top).

=============================================  ===========  ===============
Figure                                         Estimate     First synthesis
=============================================  ===========  ===============
``lq_bank`` cells                              25,000       29,299
``mangalore_lq`` cells outside the partitions  10,000       12,531
Flops in one ``lq_bank``                       about 3,900  3,240
``LQ_ENTRIES``                                 64           48
=============================================  ===========  ===============

Search pipeline
---------------

The bound is 8 cycles from the cycle in which a probe or snoop is transferred
at the pins to the cycle in which ``vio_valid`` first shows its report. A probe
transferred in cycle 1 is reported in cycle 9. The pipeline uses all eight
cycles, so no stage can be added for the collar muxes or the merge. The ROB's
wait of 8 cycles after a probe or snoop before it retires a load that the
search could mark (Mangalore-LQ interface, ROB contract) follows from this
bound.

=====  =====  ==========
Cycle  Level  Work
=====  =====  ==========
1      top    Transfer at the pins, port register loaded at the end of the cycle
2      top    Age relation of each bank's epoch to the store's epoch, fan-out register
3      bank   Wire from the fan-out register, filter hashes and test with write bypass, search key registers loaded only on a hit
4      bank   CAM compare with the younger mask and write bypass, violated and snooped bits set
5      bank   Find-oldest over the marked entries, index registered
6      bank   Collar mux and payload read address, SRAM clocked at the end of the cycle
7      bank   Payload read data into the bank candidate register (position, payload, cause, store-set ID)
8      top    Four-way merge by epoch order with the pending report, output register
9      top    ``vio_valid`` shows the report
=====  =====  ==========

Cycle 3 is the tightest. The probe crosses from the fan-out register in the
central channel to the bank without a bank input register, so up to 200 um of
wire to bank 3 and the bank's filter logic share one cycle. Of the 1,250 ps
period, the 30 ps setup uncertainty and the 5% derate (62 ps) leave 1,158 ps.
The wire gets at most 400 ps, which leaves about 750 ps for the fan-out
register's clock-to-output, two hashes, the 256-to-1 select of each filter
half, the bypass compare and the enable of the key registers. The top's first
clock tree put bank 3's farthest probe pin 356 ps after the fan-out
register's clock (83 ps clock to output and 273 ps of buffered wire), while
the partition's routed run missed the key registers' clock-gate enables by
13 ps with 500 ps given to the top. The partition's probe, snoop and
load-write inputs are therefore constrained at 450 ps, and the flat timing
run checks the path across the boundary. Route-50d then moved 20 ps of that
budget to the partition (430 ps): its partition missed the same enables by
3.5 ps at sign-off, while its top, which clocks the fan-out registers about
80 ps after the partitions' registers, kept 52.4 ps on its worst probe path
at global route. The same inputs' earliest arrival is 30 ps after the mean
clock: at 0 ps the partition's hold repair buffered the shared input nets
ahead of the key clock gates' enables, while route-50d's top brought the
earliest of them to a bank pin 46 ps after that bank's mean register clock at
FF.

Cycle 7 carries the SRAM read. The kit gives 218 ps from clock to read data,
at the typical corner only, so it is taken as 240 ps with a 10% derate. That
leaves about 900 ps for the candidate mux and the register's setup. Every
timing figure that rests on this model is an estimate.

Load-write and dispatch pipelines
---------------------------------

A load-pipe write takes three registers before it lands in the CAM and the
filter. Because it lands later than a search of the same cycle reads them, the
bank bypasses both from the writes in flight.

=======  ========================================
Cycle    Load-pipe write transferred in cycle *w*
=======  ========================================
*w*      Transfer at the pins, port register loaded
*w* + 1  Bank chosen from the epoch of the position, route register loaded
*w* + 2  Route register drives the bank pins, bank input register loaded
*w* + 3  CAM flops and filter written at the end of the cycle
=======  ========================================

A probe transferred in the same cycle as the write tests its filter in cycle
*w* + 2 and compares in the CAM in cycle *w* + 3. The filter test therefore
also compares against the writes at the bank pins and in the bank input
register, and the CAM compare against the bank input register. With these two
bypasses a search sees every write transferred in the same cycle or earlier.

=======  =================================
Cycle    Dispatch transferred in cycle *d*
=======  =================================
*d*      Transfer at the pins, port register loaded
*d* + 1  Positions given by the allocator, store-set index hashed and both table copies read
*d* + 2  Route register, table data selected by byte lane, response register loaded
*d* + 3  Response shown on ``dsp_rsp_*``, bank input register, entry and payload written
=======  =================================

A training request is a read-modify-write of one 32-bit word in both table
copies, because the macro has no write mask. It holds the table for two cycles
and dispatch waits. After every ``rst_n`` both copies are cleared in 256
cycles, and every link stays closed until that is done.

Ordering and its models
-----------------------

The ordering rules are stated in the Mangalore-LQ interface (Searches and
reports, ROB contract, Rename and load-pipe contract). They were model-checked
before the RTL was written, with one model of the messages and one of the
search pipeline cycle by cycle. The Mangalore-LQ protocol models page
describes both, their sizes and what each leaves out, and the command that
runs them.

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

The models' writer had to decide the rules below, and each counterexample that
the models found became a directed case of the testbench. Case numbers are
those of the Mangalore-LQ protocol models, section Cases for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Decision or counterexample
     - Model
     - Testbench case
   * - A load reads its data in the cycle of its address write, so a probe or
       snoop transferred in that cycle or later, before the load retires, must
       report it. Without the write bypass at the CAM compare or at the filter
       test the violation is lost (case 1).
     - both
     - "load write and a search in one cycle", also at every position
   * - A retire or flush reaches the bank input register in the cycle in which
       a search of its own cycle reaches the CAM compare, so a later search
       never sees a removed entry. A mark and a write that meet the clearing
       of their entry on one clock edge are lost.
     - pipeline
     - "a retire and a flush", and the random runs
   * - The block owes a flush only for a report that is not stale. Owed for a
       stale report, it blocks every later report (case 2).
     - pipeline
     - "a report accepted in the cycle after a flush"
   * - The owed flush is set only for a load that is still live at the
       transfer, not removed by the retire or flush in the port register.
     - both
     - "a report accepted in the cycle after a flush"
   * - The merge holds back a report at or after the one taken in the same
       cycle, so ``vio_ready`` reaches the merge's choice as well as the output
       register's load enable.
     - both
     - "DR4: a report held, then ready for two cycles"
   * - The merge drops candidates at or after a flush in the port-register
       cycle and in at least the two cycles after it. With one cycle after
       it, a flushed load's candidate is shown three cycles after the flush
       (case 3). The RTL keeps four cycles after it, which the pipeline model
       also passes.
     - pipeline
     - "a flush while a mark is on its way to the output"
   * - A flush at the pins kills the dispatch responses that are not yet
       transferred on its own clock edge. Killed from the port register
       instead, a response is shown for a flushed dispatch (case 6).
     - messages
     - "a flush and a dispatch in one cycle", "a flush while dispatches wait
       without positions"
   * - The ROB contract's retire window of 8 cycles holds, and 7 would too.
       With 6 a violation is lost (case 5).
     - pipeline
     - "retire at the limit of the ROB contract"
   * - The ROB must not retire while ``vio_valid`` is high (contract rule 3).
       A ROB that keeps only the retire window loses a violation (case 4).
     - pipeline
     - the testbench's ROB keeps rule 3 in every run, "DR4: a report held,
       then ready for two cycles"
   * - A report shows at most 8 cycles after its search, and a bound of 7
       fails, so the search pipeline has no spare cycle.
     - pipeline
     - the latency figure of every run, "retire at the limit of the ROB
       contract"

Memories
--------

=====================  =====  ==================  ==========
Macro                  Count  Size (um, kit LEF)  Use
=====================  =====  ==================  ==========
``fakeregfile_32x46``  8      6.08 x 16.80        Payload, two in each partition (even and odd entries), word ``{rob_tag, pc}``
``fakeram7_256x32``    2      8.36 x 42.00        Store-set table, two copies of 256 words of four 8-bit IDs
=====================  =====  ==================  ==========

Every macro sits behind a wrapper (``lq_ram_rf32x46``, ``lq_ram_sp256x32``)
that contains its BIST collar. The register file has separate read and write
clocks, and both are tied to ``clk``. Reads are synchronous, with data in the
cycle after the read.

The project writes its own simulation model of each macro, matching the
Liberty pins, and names it in the sign-off configuration. The kit's models
cannot be used as they are. The RAM model ORs every write into the old word and
starts unknown, so the store-set clear would leave unknowns, training could
only set bits, a reused payload entry would return a merged ROB tag, and the
March write of 0 after 1 would fail on every macro. The register-file models
do not have the Liberty's ports.

Clocks and crossings
--------------------

===========  =================  =============  ==========
Clock        Frequency          In scan shift  Drives
===========  =================  =============  ==========
``clk``      800 MHz (1.25 ns)  100 MHz        Every link, the partitions, the BIST controller
``reg_clk``  200 MHz (5 ns)     100 MHz        The register port's side of its handshake
``tck``      50 MHz (20 ns)     50 MHz         The TAP
===========  =================  =============  ==========

The three clocks are asynchronous to each other. ``clk`` is the only clock of
the partitions. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every
clock, and hold is also checked at the fast corner.

The top's registers in the strip north of bank 0 take their clock across the
partition on M7, from a buffer that stands beside a branch buffer of the tree
in the central channel. Reached round the partition, as the tree builder
first did, they were clocked up to 108 ps after the mean, and the port
registers among them broke the port budgets' 62.5 ps.

The tree builder hangs clock gates on the tree that it times for the
partitions' clock pins, whose own trees add about 200 ps, so every clock gate
of the top is fed from the register tree instead, at the point that puts its
registers about 30 ps after the mean. A late counter costs hold buffers, and
an early one costs setup from the event registers. Leaf buffers that the
tree's last level left more than 60 um from their driver, along the strips
west and north of bank 0 and in the channel north of bank 3, are fed from a
buffer among them.

Apart from the resets, two groups of signals cross between clocks, and each
crosses through ``lq_sync`` (two flops per bit) on its control alone. The
register port uses a four-phase request/acknowledge handshake. The port loads ``reg_we``,
``reg_addr`` and ``reg_wdata`` at the ``reg_clk`` edge that first sees
``reg_req`` and holds them until its request toward the ``clk`` side has
fallen, so the ``clk`` side captures them without a synchronizer once it has
seen the synchronized request. The ``clk`` side holds the read data
stable in the same way until the request falls. The TAP starts the BIST
controller with a level from its ``MBIST_CTRL`` register, whose rising edge the
controller sees after ``lq_sync``. The controller's status flops return through
``lq_sync`` in the ``tck`` domain, and the TAP captures the 150 fail-record
bits only while the synchronized ``done`` is high, when they no longer change.

Resets
~~~~~~

Each reset acts on its own domain alone. The Mangalore-LQ interface (Clocks
and resets) gives what each clears and its minimum length. The lengths are
enough for these reasons.

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - Reset
     - Minimum
     - Why it is enough
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The pin reaches the partition flops through four registers (two
       synchronizer stages, the distribution register and the partition input
       register). A late resolution of the first synchronizer stage can cost
       one edge, so every flop sees at least 15 reset edges. One edge
       clears a flop with a synchronous reset, and eight more fill every stage
       of the search pipeline from reset stages behind it, so pipeline data
       registers without a reset hold known values too. The register handshake
       needs no part of this length, because its request is a held level that
       the ``clk`` side samples again after release.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Assertion clears ``reg_ack`` at once and the request toward the
       ``clk`` side at the fourth or fifth ``reg_clk`` edge. No access starts
       after the pin falls, but one whose request the port saw at the edge
       before, with that request's fields. An access that
       the reset abandons must have returned to idle on the ``clk`` side
       before a new request starts. The ``clk`` side sees the request fall
       within three ``clk`` cycles (3.75 ns, under one ``reg_clk`` cycle) and
       lowers its acknowledge. Release reaches the port three ``reg_clk``
       edges after the pin rises, so with four cycles (20 ns) of assertion
       the acknowledge is low before the port's acknowledge synchronizer
       leaves reset and a new request can start.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - The TAP is reset asynchronously, so its own flops clear at once. The
       length covers the crossing to the BIST controller. The request level
       falls with the reset and must be sampled low by the controller's
       two-flop synchronizer (2.5 ns) so that a later request makes a new rising
       edge. Two ``tck`` cycles (40 ns) are far longer. The status
       synchronizers on the ``tck`` side refill in two edges after release,
       before any data register can be captured.

``rst_n`` is synchronized at the top and distributed as a registered
synchronous reset, which each partition registers again at its input. The
distribution register and the partition input register take reset off the long
wires to the banks, at the cost of two cycles counted above. In ``test_mode``
the synchronizer is bypassed, so scan controls the reset directly.

Modes
-----

===========  =============  ===========  =============================
Mode         ``test_mode``  ``scan_en``  What the mode holds and times
===========  =============  ===========  =============================
``func``     0              0            All three clocks at speed, every port budget, BIST idle
``shift``    1              1            ``clk`` and ``reg_clk`` at 100 MHz, scan paths, every clock gate open, reset synchronizers bypassed, TAP held in reset, scan pins at 8 ns, with ``scan_en`` and ``test_mode`` left free so that their paths are timed
``capture``  1              0            ``clk`` at 800 MHz, functional paths at speed, clock gates following their enables, TAP held in reset
``mbist``    0              0            ``clk`` at 800 MHz, collars selecting the BIST bus, links closed, BIST bus and collar paths at speed
===========  =============  ===========  =============================

Test
----

Scan
~~~~

The block has 32 placement-ordered scan chains, six in each partition and
eight at the top. Chains 0 to 7 are the top's, and chains 8 + 6k to 13 + 6k are
bank k's. The scan ports are declared in the RTL and the flow stitches the
chains, whose lengths at each level must lie within 3% of each other. A
lockup latch, transparent while its clock is low, sits wherever a chain
crosses a partition boundary or changes clock, because the partitions' clock
trees and the top's are built apart and their skew is not bounded. In a
partition it opens the chain, between ``scan_in`` and the first flop. A latch
at the chain's end would change ``scan_out`` only at the falling edge, 5 ns
into the 10 ns shift cycle, and miss the 8 ns output budget of the test pins
by about 3.5 ns. At the head it holds the incoming bit for the half cycle that
protects hold against the upstream chain. The TAP's flops are not scanned,
and the TAP stays in reset while ``test_mode`` is high. Nor is ``reg_ack``'s
flop, because ``reg_rst_n`` clears it asynchronously and ASAP7 has no scan
flop with an asynchronous clear. The handshake runs on a scanned copy of the
acknowledge that the synchronized reset clears.

While shifting, the tester drives ``clk`` and ``reg_clk`` from one 100 MHz
shift clock, with both rising edges at the same time at the pins. The two
clocks are then synchronous, so the ``shift`` constraints time every scan path
between them, each through its lockup latch, for setup and hold at both
corners. Only the functional paths between the two clocks keep the
asynchronous bound of the other modes, at the flops' D pins, which no flop
samples while ``scan_en`` is high. The flat timing run lists each lockup
latch's paths in and out in ``shift``. The scan shift simulation has no cell
or wire delays, so it shows the chains' order and connections, and the
timing of the crossings rests on the flat timing run.

================  ======  ===============
Level             Chains  Flops per chain
================  ======  ===============
``lq_bank``       6       540
``mangalore_lq``  8       273
================  ======  ===============

Clock gates use ``ICGx1_ASAP7_75t_R`` through ``lq_clock_gate``, with the test
enable on ``scan_en``. In shift every gate is open, so every chain shifts. In
capture every gate follows its functional enable, so a fault in the enable
logic changes what the gated flops capture and scan detects it. A test enable
held high by ``test_mode`` would keep the gates open in capture as well and
hide every such fault. The flow checks that each gate's SE pin is driven from
``scan_en``.

Memory BIST
~~~~~~~~~~~

The controller broadcasts a registered command bus to the collars of all ten
macros, and each partition registers it again at its input. Each collar
compares its own reads, skips every operation beyond its macro's depth, and
records its first failing address and bit. Because each collar compares
locally, the different bus latencies of the top and the partitions do not
matter. The fail records are shifted out through the TAP's ``MBIST_DIAG``
register.

The program is March SS, whose six elements hold 1 + 5 + 5 + 5 + 5 + 1 = 22
operations for each address, over four data backgrounds. All ten macros are
tested at once over the 256-word address space, one operation a cycle, so the
program takes 22 x 256 x 4 = 22,528 cycles. The overheads come on top of this.
They are the request crossing from ``tck``, a 32-cycle drain of the search
pipeline before the first element, a 2-cycle flush after the last, and the
shift of the 150 fail-record bits into the controller's capture register, one
bit every four cycles (600 cycles). Each element starts in the cycle after the
previous one ends. From start to done the program takes 23,135 cycles. The limit is 40,000
cycles. Testing the macros one after
another would take 22 x 4 x (2 x 256 + 8 x 32) = 67,584 cycles, which is why
they run together.

==============================  ===========================  ==============================
Figure                          Derived                      Measured (testbench, BIST run)
==============================  ===========================  ==============================
Program length, all ten macros  22,528 cycles and overheads  23,201 (at most)
==============================  ===========================  ==============================

The backgrounds (solid, checkerboard, row stripes and column stripes) are
defined on a logical map of an abstract macro, with four words to a row and the
bits of a word interleaved by column (Mangalore-LQ interface, Memory BIST). The
kit's macros have no physical array, so the checkerboard is a checkerboard in
that map only. The BIST reference used for the controller notes that a
checkerboard needs the memory's physical layout. A real memory needs its
vendor's address and bit scramble in the controller, or neighbouring cells can
hold equal values and coupling faults between them go untested.

MBIST starts only while the queue is empty and every link is closed. After the
program the links stay closed until ``rst_n``, because the program overwrites
the payload and the store-set table, and the reset clears the table again.

Floorplan
---------

The partition is a square of side P. Its estimate of 25,000 cells is taken at
about 0.13 um2 a cell, because about one cell in six is a flop of 0.29 um2
(``DFFHQNx1_ASAP7_75t_R``) and the rest are small gates. With its two payload
macros (2 x 102 um2) that is about 3,450 um2, and at the starting utilization
of 52% the partition needs about 6,640 um2, so P is about 82 um. Recompute P
from the first synthesis with the same rule.

The die is a rectangle with its northeast quarter notched for the data TLB. Its
outline follows from P and the 12 um channel limit. Across the south row there
are a west strip, bank 1, a channel, bank 2, a channel, bank 3 and an east
strip, so the width is 3P + 48 um. From south to north there are the bank row,
the central channel, bank 0 and a north strip, so the height is 2P + 24 um. For
P = 82 the die would be 294 x 188 um. The first synthesis set P to 85.968 um
(7,390 um2, the outline goal being at most 7,400 um2), so the die is
305.904 x 195.936 um, a bounding box of 59,938 um2 against the goal of at
most 60,000 um2. The notch is half of each (152.952 x 97.968 um), so the south
row and the central channel fill the height below it exactly, and the outline
covers about 44,950 um2. The only top area wider than 12 um is the top logic
region east of bank 0, about 55 x 86 um.

::

          north pins: dsp_ rt_ vio_   (12 um strip)
        +----------+-------------+
   west | bank 0   | alloc, ssit |          notch (data TLB)
   12um | (MX)     | merge, bist |
   strip+----------+-------------+-----------------+-----------+--+
   lp_  |              central channel, 12 um                     |
   sp_  +-----------+----+------------+----+-------------+--------+
        | bank 1    | ch | bank 2     | ch | bank 3      | reg_   |
        |           |    |            |    |             | test,  |
        |           |    |            |    |             | TAP    |
        +-----------+----+------------+----+-------------+--------+
                    south pins: sn_ (in the gap)

Banks 1, 2 and 3 stand on the south edge with their pins on their north edge,
facing the central channel. Bank 0 is mirrored about the x axis (MX) in the
northwest quarter, so its pins face the same channel. In each partition the
two payload macros stand against the pin edge with their pins facing the
logic. The top logic region holds the allocator, the merge, the BIST
controller and the two store-set macros against the north edge. The fan-out
registers sit in the central channel above the gap between banks 1 and 2,
within 200 um of bank 3's pins.

=====================  ==========
Edge                   Pins
=====================  ==========
North                  ``dsp_``, ``rt_``, ``vio_``
West                   ``lp0_``, ``lp1_``, ``lp2_``, ``sp0_``, ``sp1_``, with their port registers in the west strip
South                  ``sn_``, entering through the gap between banks 1 and 2
East, below the notch  ``reg_``, scan and TAP pins, with the register port's synchronizers and the TAP in the east strip
=====================  ==========

Partitions route to M6 and the top routes signals to M7, which runs north to
south over the partitions, so east-west buses can run only in the central
channel and over the partitions' pin edges. One partition has about 430 signal pins (load writes
111, dispatch 99, probes 90, candidate 62, snoop 23, BIST 16, scan 14 and the
rest), and all of bank 3's pass under the notch. The 12 um central channel
gives 250 tracks on M4 and 187 on M6. Each partition also keeps M6 free of its
own signals in a corridor along its pin edge. The plan's 20 um corridor
(312 M6 tracks) was not enough once the top's own nets were counted: about
620 nets cross the notch line, 261 of them between top cells on both sides,
and the top's global route overflowed there. The corridor is therefore 40 um
deep (625 M6 tracks), the gaps between the south banks and the channel east
of the notch take repeaters only, so that top logic stays in its region, and
the top keeps a tenth of each layer in reserve for the router in place of a
quarter (the run record of the top's first global route). Check the corridor in the
partition's abstract and the top's global-route congestion map.

================  ======================================  ==========
Level             Signal layers                           Supply
================  ======================================  ==========
``lq_bank``       M1 to M6, M6 kept free in the corridor  Pins on M6
``mangalore_lq``  M1 to M7, M7 north to south             Mesh on M8 and M9
================  ======================================  ==========

Power
-----

Bumps stand on a 50 um grid over the outline, VDD and VSS in a checkerboard,
so 18 of them (9 VDD and 9 VSS) fall on the die. They are given to sign-off as source
points across each bump pad. The top mesh on M8 and M9 feeds the partitions'
M6 supply pins through M7.

The limit is a 3% static drop on each rail at 1.25 times the workload's power.
Static drop scales with current, so at the workload's power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add at a partition cell, so the
limit is split as 1.9% for the top and 0.5% for a partition. The partition
takes the smaller share because its grid is short and fed from above over its
whole area. The ten macros add 8 x 2.0 + 2 x 2.5 = 21 mW of macro power. A
first estimate of the workload's power is about 57 mW, which puts the top's
drop near its share, so the first extracted run sets the width and pitch of
the M7 to M9 straps.

========================================  ===========  ==========================================
Figure                                    Estimate     Measured
========================================  ===========  ==========================================
Workload power (testbench, workload run)  about 57 mW  65.2 mW (route-49c)
Static drop, top                          limit 1.9%   VDD 1.131%, VSS 1.105% (route-49c)
Static drop, partition                    limit 0.5%   VDD 0.260%, VSS 0.221% (route-49)
========================================  ===========  ==========================================

Budgets to hold at the first placement
--------------------------------------

========================================================  ==========
Budget                                                    Figure
========================================================  ==========
Period at SS, 0.63 V, 100 C                               1,250 ps, with 30 ps setup uncertainty and a 5% derate
Placed worst slack, with scan flops and clock gates       no worse than -62 ps (the 5% derate)
Wire from the fan-out register to the bank's filter test  at most 400 ps, and 430 ps from the register's clock to a bank pin
Transition at a partition's clock pin, SS                 at most 40 ps, from a buffer beside the pin
Transition at a partition's other input pins, SS          at most 150 ps
SRAM clock to read data                                   218 ps typical, taken as 240 ps
SLVT cells                                                at most 35%
Partition utilization at the start                        52%
Top channels and strips                                   at most 12 um wide
Cells                                                     25,000 per partition and 10,000 at the top until the first synthesis
========================================================  ==========

The partition's timing views have one figure for each setup or hold arc and no
slew index, so they are right only for the edges that they were written at. The
partition is therefore built and modelled at the two transitions above, its views
carry them as pin limits, and the top's repair holds its nets into the partitions
to them.
