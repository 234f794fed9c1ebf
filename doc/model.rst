Mangalore-LQ protocol models
============================

Memory ordering and replay are the main job of Mangalore-LQ, so the protocol
behind them is model-checked with two small Murphi models. The message model
(``model/lq_messages.m``) follows the transfers between rename, the ROB, the
load pipe, the cache and the block with arbitrary delays. The pipeline model
(``model/lq_pipeline.m``) follows the search pipeline cycle by cycle, with the
registers of the plan and a ROB that keeps the ROB contract of the interface
specification. Both are checked with rumur.

Running the models
------------------

You need the Debian package ``rumur`` and gcc. The verifiers are generated
with ``--pack-state off`` and compiled with ``gcc -O2 -mcx16 -lpthread``. Every
file they produce goes to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C model model``
     - Checks both models as the interface specification states them. Fails if
       either finds an error or runs past ``LIMIT`` (300 s).
   * - ``make -C model model-wrong``
     - Checks each deliberately wrong variant and fails unless every one of
       them is caught.
   * - ``make -C model model PIPELINE_SET="RETIRE_WINDOW=7"``
     - Overrides constants of a model (``MESSAGES_SET`` for the message
       model). A name that is not a constant of the model is an error.

``THREADS`` (2) sets the verifier's threads. A failing check names the log,
which holds the counterexample trace. In the pipeline model each rule firing
is one clock cycle, and its parameters are that cycle's inputs.

Both models renumber every position one epoch down when the oldest load leaves
the first epoch, and swap the two banks, so that rotated states count once.
Read positions in a trace with that in mind.

Results
~~~~~~~

Measured with ``make -C model model`` on 2 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``lq_messages``
     - 6,928,488
     - 173 s
     - no error, liveness holds
   * - ``lq_pipeline``
     - 2,178,797
     - 189 s
     - no error

Message model
-------------

The model has two banks of two entries, four epochs (eight positions) and one
line address. The block is reduced to what orders its messages:

* the epoch allocator, with the bank release rule and the filter cleared on
  release;
* the retire link's port register, in which the top removes retired and
  flushed loads from the merge and the output register;
* an in-order pipe of up to three transfers from the ports to the banks
  (dispatch, load write, retire, flush, probe, snoop), in transfer order;
* the entries with their executed bit and violated and snooped marks, and the
  filters;
* the merge, which shows the oldest offer that is still live, not behind an
  owed flush, and not behind a flush that the banks have not applied yet;
* the output register and the owed flush.

Rename dispatches one load at a time, one store is outstanding, and the store
unit probes it with any line. The cache snoops at any time. The load pipe
writes any load that has its response. The ROB retires, flushes, takes
responses and takes reports under the ROB contract. Up to two searches are in
flight, and one response waits.

What each step may receive is checked. These are errors:

.. list-table::
   :header-rows: 1

   * - Error
     - Meaning
   * - load with stale data retired
     - A load that read before a probe of an older store or before a snoop of
       its line retired without a report that the ROB acted on.
   * - report for a retired or flushed load acted on
     - The ROB took a report that is not stale by rule 2 of the ROB contract
       and whose load is gone.
   * - report at or after an owed flush
     - The block showed a report that its owed flush should hold back.
   * - report for an empty entry, names another load, with a cause that its load does not have
     - The report's data does not match the entry.
   * - response for a load that waits for none, with the wrong position
     - Rename received a response that it cannot match.
   * - dispatch into an occupied entry, load write for an empty entry or another load, second load write, retire of an empty entry, retire with no live load, flush beyond the tail, load write for a position that is not live
     - A bank or the top received a transfer that its state does not expect.

The liveness property "every load can drain" states that from every state the
queue can empty with no search, report or owed flush left, so no deadlock and
no stuck owed flush exist.

The model leaves out a second line address (with two lines, and even without
the ROB's other flushes, it had passed 31 million states after 300 s), byte
masks, dispatch of two loads in one cycle, two probes in one cycle, more than
one outstanding store, and store-set training. The merge reads each bank's
oldest mark directly, so the candidate and pending registers and all timing
are left to the pipeline model.

Pipeline model
--------------

The model has two banks of one entry, four epochs (four positions) and one
line address. Every register of the plan's search pipeline is in it, with the
cycle in which it holds a transfer accepted in cycle *t*:

.. list-table::
   :header-rows: 1

   * - Path
     - Registers (cycle)
   * - Store probe and snoop
     - port (*t* + 1), fan-out (*t* + 2, filter test with bypass), search key
       (*t* + 3, CAM compare with bypass, marks set at the end)
   * - Load-pipe write
     - port (*t* + 1), route (*t* + 2), bank input (*t* + 3, lands at the end)
   * - Dispatch
     - port (*t* + 1, allocation), route (*t* + 2), bank input (*t* + 3, entry
       written at the end), response in *t* + 3
   * - Retire and flush
     - port (*t* + 1, top), route (*t* + 2), bank input (*t* + 3, entries
       cleared at the end)
   * - Mark to report
     - find-oldest index (*t* + 5), payload read (*t* + 6), candidate
       (*t* + 7), then the merge with the pending report and the output
       register, shown in *t* + 8

The filter test sees the writes in the route and bank input registers, and the
CAM compare sees the write in the bank input register. The bank's find-oldest,
payload and candidate registers drop entries that the bank input register
removes. The merge drops candidates of retired loads, candidates at or after a
flush in the port register and in the ``FLUSH_WINDOW`` cycles after it, and
candidates at or after the owed flush, including one for the report taken in
the same cycle. The output register is loaded when it is empty, when
``vio_ready`` is high, or when the port register removes its load.

The ROB keeps the ROB contract. It retires the oldest load only outside
``RETIRE_WINDOW`` (8) cycles of every search that could mark it and while
``vio_valid`` is low. It flushes at or before every report that it takes and
that is not stale, discards stale reports, and may also flush for other
reasons. ``vio_ready`` is free in every cycle. At most two of dispatch, load
write, search and retire-link transfer happen in one cycle. At most two
searches are tracked at once, and a search is tracked until it is nine cycles
old and its report is out, which limits how often searches come.

The model checks:

* that no load retires with stale data;
* that no report is shown from the second cycle after the transfer that
  removed its load, and no such report is acted on;
* that the oldest load that a search marks is shown in a live report (or an
  older one), is owed a flush, or is gone by cycle *t* + 8 (``REPORT_BOUND``),
  unless a report is held, in which case it must show in the cycle after the
  held report is transferred.

The report bound stands in for a liveness property. Rumur explores this model
in about three minutes, but its liveness proof would take about nine minutes
more. The model leaves out a second entry per bank (the message model has two),
because with two entries per bank it did not finish within 300 s. It also
leaves out the second probe port and the other load pipes, byte masks, the
payload data other than the position, store-set training and the dispatch
response's own output register.

Decisions
---------

These choices were made to write the models, and the RTL must follow them.

* A load reads its data in the cycle of its address write. A probe of an older
  store, or a snoop of its line, transferred in the same cycle as the write or
  later and before the load retires, leaves it with stale data. The block must
  report it.
* A retire or flush reaches the bank input register (*t* + 3) in the same
  cycle in which a search transferred in its cycle reaches the CAM compare, so
  a search transferred later never sees a removed entry. A mark and a write
  that meet the clearing of their entry on one clock edge are lost.
* The block sets the owed flush only for a load that is still live at the
  transfer, that is, not removed by the retire or flush in the port register.
* The merge holds back a report at or after the one taken in the same cycle,
  so ``vio_ready`` reaches the merge's choice as well as the output register's
  load enable.
* The merge drops candidates at or after a flush in the port-register cycle
  and in the two cycles after it (``FLUSH_WINDOW`` = 2). After that the bank has
  cleared the entries and killed its own find-oldest, payload and candidate
  registers.
* A flush at the pins kills the dispatch responses that are not yet
  transferred on its own clock edge, so no response for a killed dispatch is
  shown in the next cycle.
* In the message model a search counts as in flight for the ROB until its
  oldest mark is shown as a live report, is owed a flush or is gone. The
  pipeline model checks that this happens within eight cycles.

Findings
--------

``RETIRE_WINDOW`` of 8, as the ROB contract states, holds. So does 7
(2,178,797 states in 193 s, no error), because a report that is due shows in
cycle *t* + 8 and rule 3 then holds the retire. With 6 a violation is lost
(case 5 below). The contract is left at 8, one cycle above the least that
holds.

``REPORT_BOUND`` of 7 fails (the report shows in exactly *t* + 8), so the
pipeline has no spare cycle.

The merge's flush window must cover the port-register cycle and the two cycles
after it. With one cycle after it, a candidate of a flushed load is shown three
cycles after the flush (case 3). A window of four cycles after the port
register also holds (2,818,183 states in 276 s), because no load dispatched
after the flush can be marked that early.

Rule 3 is needed. A ROB that retires while ``vio_valid`` is high but keeps the
8-cycle window loses a violation (case 4).

The owed-flush rule, read as written, blocks every later report once a stale
report is taken: a report shown in the cycle after a flush is transferred,
the ROB discards it, and the flush that would clear the owed flush was
transferred before it (case 2). The block must owe a flush only for a report
that is not stale.

The row "A search and the retirement of a matching load in one cycle" of
Requests that meet cannot happen with a ROB that keeps rule 4, because a search
that could mark a load forbids its retirement in the same cycle.

Cases for the testbench
-----------------------

Every case below is a directed case of the testbench. Cases 3 and 5 are in its
review run as "a flush while a mark is on its way to the output" and "retire
at the limit of the ROB contract", and each of those fails on a design whose
flush window or snoop path is one cycle short or late.

Cycle 0 is the first transfer of each case, and the queue is empty after
reset. A is the first load dispatched (position {e, 0}), L a line address. A's
response comes in cycle 3.

.. list-table::
   :header-rows: 1

   * - No.
     - Case
     - Inputs by cycle
     - Expected outcome
     - Found with
   * - 1
     - Write and search in one cycle
     - 0: dispatch A. 3: ``lp0`` write of A at L and ``sn`` snoop of L.
       ``vio_ready`` high. Repeat with an ``sp0`` probe of L at A's position
       instead of the snoop, and with the search one and two cycles after the
       write.
     - A report for A (cause 1, or 0 for the probe) shows no later than 8
       cycles after the search (cycle 11 for the first run).
     - Both models without the CAM bypass (``VARIANT=1``) or the filter bypass
       (``VARIANT=2``).
   * - 2
     - Stale report taken after a flush
     - 0: dispatch A. 3: write A at L, snoop L. 9: dispatch B. 10: flush at A.
       11: the report for A shows with ``vio_ready`` high, and the ROB
       discards it. Dispatch A again (same position). 14: write A at L, snoop
       L.
     - A report for the new A shows by cycle 22.
     - Pipeline model with the owed flush set for a stale report
       (``VARIANT=3``).
   * - 3
     - Flush while a mark is in the candidate pipeline
     - 0: dispatch A. 3: write A at L, snoop L. 7: flush at A. 9: dispatch A
       again.
     - No ``vio_valid`` from cycle 9 on. A report for the old A in cycle 7 or
       8 is allowed, and the ROB discards it.
     - Pipeline model with ``FLUSH_WINDOW=1``, message model without the
       merge's flush filter (``VARIANT=3``).
   * - 4
     - Report held by the ROB
     - 0: dispatch A. 3: write A at L, snoop L. 11 to 20: ``vio_ready`` low.
     - ``vio_valid`` stays high with A from cycle 11 to 20. The testbench's ROB
       issues no retire while ``vio_valid`` is high.
     - Pipeline model with a ROB that ignores rule 3 (``VARIANT=5``).
   * - 5
     - Retire as early as the contract allows
     - 0: dispatch A. 3: write A at L, snoop L. The testbench's ROB offers to
       retire A from cycle 10 on.
     - The report for A shows in cycle 11, and A does not retire. A ROB that
       retires in cycle 10 loses the violation.
     - Pipeline model with ``RETIRE_WINDOW=6``, message model with a ROB that
       retires once the marks are set (``VARIANT=4``).
   * - 6
     - Flush before a dispatch's response
     - 0: dispatch A. 2: flush at A's position.
     - No ``dsp_rsp_valid`` for A in cycle 3 or later.
     - Message model with the responses killed from the port register
       (``VARIANT=5``).

Wrong variants
--------------

``make -C model model-wrong`` shows each model failing on its wrong variants.
It allows each run 600 s. The states and times below are from that command on
2 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Setting
     - Change
     - Error reported
     - States, time
   * - ``lq_messages``
     - ``VARIANT=1``
     - no write bypass at the CAM
     - load with stale data retired
     - 1,235, 0 s
   * - ``lq_messages``
     - ``VARIANT=2``
     - no write bypass at the filter
     - load with stale data retired
     - 1,682, 0 s
   * - ``lq_messages``
     - ``VARIANT=3``
     - merge keeps candidates behind an unapplied flush
     - report for a retired or flushed load acted on
     - 11,095, 0 s
   * - ``lq_messages``
     - ``VARIANT=4``
     - ROB retires once the marks are set
     - load with stale data retired
     - 696, 0 s
   * - ``lq_messages``
     - ``VARIANT=5``
     - responses killed from the port register
     - response for a load that waits for none
     - 162, 0 s
   * - ``lq_pipeline``
     - ``VARIANT=1``
     - no write bypass at the CAM compare
     - report later than the bound
     - 574,442, 25 s
   * - ``lq_pipeline``
     - ``VARIANT=2``
     - filter test without the route register
     - report later than the bound
     - 575,295, 26 s
   * - ``lq_pipeline``
     - ``VARIANT=3``
     - owed flush set for a stale report
     - report later than the bound
     - 2,954,857, 244 s
   * - ``lq_pipeline``
     - ``VARIANT=5``
     - ROB ignores rule 3
     - load with stale data retired
     - 812,619, 47 s
   * - ``lq_pipeline``
     - ``RETIRE_WINDOW=6``
     - ROB retires two cycles early
     - load with stale data retired
     - 303,915, 13 s
   * - ``lq_pipeline``
     - ``FLUSH_WINDOW=1``
     - merge's flush window one cycle short
     - stale report shown two cycles after the transfer that removed its load
     - 962,424, 58 s
   * - ``lq_pipeline``
     - ``REPORT_BOUND=7``
     - bound one cycle short
     - report later than the bound
     - 288,912, 11 s
