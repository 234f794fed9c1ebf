Mangalore-LQ design review
==========================

Before design work the plan of Mangalore-LQ was reviewed by working concrete
cases through it against the requirements and its own budgets. Rows DR1 to
DR12 are the faults that the review showed. Rows R1 to R6 come from a second
review of the interface and the contracts at the ports. Each fault is fixed in
the Mangalore-LQ specification or the Mangalore-LQ interface, and the last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A snoop hits executed loads A {2,10} and C {2,12}, and only the oldest,
       A, is marked. A retires before its report shows in cycle 9, the report
       is dropped, and C keeps stale data.
     - high
     - A snoop marks every executed match. Marks are entry state and each bank
       offers its oldest mark every cycle, so C is reported once A's report is
       dropped.
     - Testbench, review run (snoop on three executed loads while the oldest
       retires). Pipeline model.
   * - DR2
     - A store match on M {1,30} loses to an older snoop report on L {1,20}. L
       retires before the ROB acts on the report, and M's violation is lost.
     - high
     - Store and snoop matches are kept as separate marks until retire, flush
       or reuse. A report whose load has retired is dropped and the next mark
       is offered.
     - Testbench, review run (store and snoop in one cycle, the snooped load
       retiring). Pipeline model.
   * - DR3
     - A report on {3,25} waits on ``vio_ready`` when the ROB flushes at
       {3,20}. New loads refill {3,20} onward, and a real violation on {3,30}
       is dropped as younger than the stale report.
     - high
     - Every flush clears the pending report and every candidate and search in
       flight at or after its position.
     - Testbench, review run (flush while a report waits on ``vio_ready``).
       Message model.
   * - DR4
     - A ``vio_ready`` captured in a port flop is seen a cycle late, so a
       report held for two ready cycles is transferred twice.
     - high
     - The ready of each output link enables its output register directly.
       Only the input links keep a skid buffer.
     - Testbench, review run and every random run (random ready on ``vio_`` and on the dispatch
       response, each transferred once).
   * - DR5
     - Over a partition the top has only M7, which runs north to south. About
       450 to 550 nets for bank 3 cross the notch line in a 12 um channel with
       437 tracks on M4 and M6.
     - high
     - Each partition keeps an M6 corridor about 20 um deep along its pin edge
       for the top. The filter hashes move into the bank, and the register
       port and TAP stand by the east pins.
     - Top global route and its congestion map. Partition abstract with the
       corridor free.
   * - DR6
     - The kit's macro models OR each write into the old word and start
       unknown. The store-set clear leaves unknowns, a reused payload entry
       returns a merged ROB tag, and March w0 after w1 fails on all ten macros.
     - high
     - The project writes its own model of each macro, matching the Liberty
       pins, and names it in the sign-off configuration.
     - Testbench on RTL and gate-level simulation with these models. The
       mbist run passes on fault-free models and the mbist_fault run catches a
       planted stuck bit.
   * - DR7
     - A load that crosses a line keeps one line address, so an older store to
       the second line misses both the filter and the CAM.
     - medium
     - A line-crossing load becomes two loads with two positions (see R1). A
       load that crosses an 8-byte boundary sets the union of its byte lanes.
     - Testbench, review run (split load with a store to each half).
   * - DR8
     - Three store violations in three cycles each need a two-cycle
       read-modify-write of the store-set table, so trainings collide or are
       lost.
     - medium
     - A four-entry training queue drops a request when full and counts it in
       ``TRAIN_DROPS``. Training is a prediction, so a drop costs performance
       only.
     - Testbench, review run (every report that found room trains, drops
       counted).
   * - DR9
     - With ``LQ_ENTRIES`` above 64 the 65th load wraps to entry 0 in a 6-bit
       field, overwriting entry 0 and breaking age order and flush.
     - medium
     - The entry field is ``$clog2(LQ_ENTRIES)`` bits, and every port's
       position width follows ``lq_pkg``.
     - Testbench and models at the chosen size. A synthesis at 72 entries if
       the size moves above 64.
   * - DR10
     - All ten macros are tested over 256 addresses, so address 32 of a 32-word
       macro aliases word 0 and every payload collar records a false fail.
     - medium
     - Each collar skips operations and compares beyond its own macro's depth.
     - Testbench, mbist run on RTL and on the final netlist, fault-free.
   * - DR11
     - The TAP starts MBIST while 40 loads are live. The program overwrites
       their payload and the store-set table, and a later probe reports a
       background pattern as a ROB tag.
     - medium
     - MBIST starts only while the queue is empty and every link is closed.
       The links stay closed until ``rst_n``, which clears the store-set table
       again.
     - Testbench, mbist run (request in mid-traffic refused, links closed after
       the program until reset).
   * - DR12
     - A die of 290 x 190 um leaves top strips of 20 um and 14 um, wider than
       the 12 um channel limit.
     - medium
     - The outline is derived from the partition side P as 3P + 48 by 2P + 24
       um with a half-size notch. Every gap is at most 12 um except the top
       logic region.
     - Floorplan check in CI (gaps and utilization).
   * - R1
     - Rename does not know a load's address at dispatch, so it cannot split a
       line-crossing load as DR7 needs, and an older store to the second line
       is still missed.
     - high
     - Rename and load-pipe contract. The load pipe detects the crossing and
       sends no write, the ROB flushes from the load, and rename dispatches it
       again as two loads.
     - Testbench, review run (line-crossing load with stores to each half).
   * - R2
     - A flush misses dispatches that were accepted but not yet given a
       position, so loads after the flush point still get positions and
       responses.
     - high
     - A flush kills every dispatch whose response has not been transferred.
       A killed dispatch gets no response.
     - Testbench, review run (flush in the cycles around a dispatch).
   * - R3
     - The ROB can accept a report for a load that it has already flushed, and
       the report can repeat while the ROB acts on it.
     - high
     - A report shown in the cycle of, or the cycle after, the transfer that
       removes its load is stale. The ROB discards it and owes no flush. After
       a report is transferred the block shows no report at or after its load
       until the flush that it is owed.
     - Testbench, review run. Pipeline model.
   * - R4
     - A fixed retire wait after each probe loses violations when the report
       output is stalled, because the held report delays the new one past the
       wait.
     - high
     - The ROB retires nothing in a cycle with ``vio_valid`` high. A held
       report delays later reports only until the cycle after it is
       transferred.
     - Testbench, review run with ``vio_ready`` stalls. Pipeline model.
   * - R5
     - Nothing ties a load's address write to its data read, so a write sent
       after the read can miss a probe for a store whose address arrived in
       between.
     - high
     - Load-pipe contract. The write is transferred no later than the data
       read, including a repeated read.
     - Testbench, collisions run (a load write and a probe in one cycle).
   * - R6
     - Clock gates held open by ``test_mode`` also stay open in capture, which
       hides every fault of their enable logic from scan.
     - medium
     - The test enable of every clock gate is ``scan_en``.
     - Scan shift simulation, and the CI check that every clock gate's test enable comes from ``scan_en``.

One risk was noted without a failing case. The top's static drop was estimated
at about 2.2% against its 1.9% share, and the first extracted run sets the
strap widths.
