Mangalore-LQ interface
======================

Mangalore-LQ holds every load of one core from dispatch to retirement. It
checks each store address and each invalidation snoop against the loads that
have already executed, marks the loads that must be replayed, and reports the
oldest of them to the reorder buffer (ROB). This page gives what you see at
the pins and at the register port, cycle by cycle, so that the block can be
verified from it alone. Sizes come from the package ``lq_pkg``
(``LQ_ENTRIES`` = 48, so a position is 10 bits).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Frequency
     - Notes
   * - ``clk``
     - clock
     - 800 MHz (100 MHz in scan shift)
     - Every functional link, the partitions and the BIST controller.
   * - ``reg_clk``
     - clock
     - 200 MHz (100 MHz in scan shift)
     - Register port only. Asynchronous to ``clk``.
   * - ``tck``
     - clock
     - 50 MHz
     - TAP only. Asynchronous to ``clk``.
   * - ``rst_n``
     - reset, active low
     - held for at least 16 ``clk`` cycles
     - Core reset. Sampled through a two-flop synchronizer.
   * - ``reg_rst_n``
     - reset, active low
     - held for at least 4 ``reg_clk`` cycles
     - Register port reset. Clears ``reg_ack`` at once, and the rest of the port through a two-flop synchronizer in ``reg_clk``. No access starts after the pin falls, but one whose request the port saw at the edge before.
   * - ``trst_n``
     - reset, active low
     - held for at least 2 ``tck`` cycles
     - TAP reset. Asynchronous.

Each reset acts on its own domain alone:

* ``rst_n`` takes effect, and every link closes, within four ``clk`` cycles
  after it falls, because it passes a synchronizer and a distribution
  register. It then clears the queue, every mark, pending report and training
  request, the configuration registers and the event counters. After it is
  released the block clears both copies of the store-set table (256 cycles),
  and every link stays closed (ready low) until that is done. A register
  access that overlaps ``rst_n`` is carried out once the core is out of reset
  and is acknowledged after that, so it sees the reset values. An access
  that was carried out before the reset took effect may still be
  acknowledged while ``rst_n`` is low, up to five ``reg_clk`` cycles after it
  falls. ``rst_n`` also ends a running BIST program and clears the BIST
  status, after which ``MBIST_DIAG`` reads 0, so read ``MBIST_DIAG`` before
  you assert ``rst_n``. With ``test_mode`` high, ``rst_n`` and ``reg_rst_n``
  bypass their synchronizers, so every link closes within two ``clk`` cycles
  after ``rst_n`` falls.
* ``reg_rst_n`` clears the register port's own side of the handshake and
  its output registers. ``reg_ack`` falls as the pin falls and stays low
  until release. The request toward the core, the access fields and
  ``reg_rdata`` are cleared through the synchronizer at the fourth or fifth
  ``reg_clk`` edge after the pin falls (the second with ``test_mode`` high),
  so ``reg_rdata`` may change meanwhile. No access starts after the pin
  falls, except one whose ``reg_req`` the port first saw at the last
  ``reg_clk`` edge before the fall: it starts at the next edge with the
  fields that came with its request. An acknowledged access is not carried
  out again, and the fields that the requester drives while ``reg_req`` is
  low are never taken. An access in flight is abandoned and
  no ``reg_ack`` is given for it. A write in flight may or may not have taken
  effect. The requester is in the same reset domain and holds ``reg_req`` low
  while ``reg_rst_n`` is asserted. The queue runs on unaffected. A new request
  may start in the first ``reg_clk`` cycle after release.
* ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST
  program that is running goes on to its end, and its result can be read
  after the TAP is out of reset.

No link accepts a transfer (its ready is low) while ``rst_n`` is asserted,
during the store-set clear after it, while memory BIST runs, and after memory
BIST until the next ``rst_n``.

Links
-----

Every link is valid/ready. A transfer happens in a cycle in which both are
high at the rising edge of ``clk``. A sender must hold its fields stable while
valid is high and ready is low. Every input is captured in a register at the
pin, and every output is driven from a register. The ready of each input link
comes from a register, so each input stage has a one-entry skid buffer. The
ready of each output link (``dsp_rsp_ready``, ``vio_ready``) enables the output
register directly, so a report or response is transferred exactly once.

Positions
~~~~~~~~~

A load's position is ``{epoch[3:0], entry[5:0]}``. Rename dispatches loads in
program order. The current epoch fills one bank from entry 0 upward. When the
bank is full the next load opens epoch ``epoch + 1`` (modulo 16) in a free bank
at entry 0. Age inside an epoch is the entry index, and age between epochs is
the epoch order counted from the oldest live epoch. At most four epochs are
live. A store carries the position that the next load would take at the
store's dispatch, so the loads younger than the store are those at that
position or later. If the current bank is full that position is
``{epoch + 1, 0}``.

Dispatch from rename (north edge, 500 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``dsp_valid``
     - in
     - 1
     - One or two loads are offered.
   * - ``dsp_ready``
     - out
     - 1
     - The block can take them.
   * - ``dsp_second``
     - in
     - 1
     - A second, younger load is offered with the first.
   * - ``dsp_rob_tag0``, ``dsp_rob_tag1``
     - in
     - 9
     - ROB tags of the first and second load.
   * - ``dsp_pc0``, ``dsp_pc1``
     - in
     - 37
     - PCs of the first and second load.
   * - ``dsp_rsp_valid``
     - out
     - 1
     - A response for one dispatch transfer is shown.
   * - ``dsp_rsp_ready``
     - in
     - 1
     - Rename takes the response.
   * - ``dsp_rsp_second``
     - out
     - 1
     - The response covers two loads.
   * - ``dsp_rsp_pos0``, ``dsp_rsp_pos1``
     - out
     - 10
     - Positions given to the first and second load.
   * - ``dsp_rsp_ssid0``, ``dsp_rsp_ssid1``
     - out
     - 8
     - Store-set IDs read at each load's PC.

Responses come in the order of the dispatch transfers, one per transfer, three
cycles after the transfer when nothing stalls. A transfer that carries two
loads gets two consecutive positions, which may lie in two epochs
(``{e, 47}`` and ``{e+1, 0}``). The store-set ID of a load is the table entry
at ``ssit_index(pc)`` (package ``lq_pkg``: ``pc[11:2] ^ pc[21:12]``) as it
stood when the load's response was formed. Dispatch stalls while no bank is
free, while a training write holds the table, and while the response output is
full.

Retire and flush from the ROB (north edge, 500 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``rt_valid``
     - in
     - 1
     - A retire or a flush is offered.
   * - ``rt_ready``
     - out
     - 1
     - The block can take it.
   * - ``rt_count``
     - in
     - 2
     - Loads to retire from the oldest, 1 or 2. Ignored when ``rt_flush`` is high.
   * - ``rt_flush``
     - in
     - 1
     - Remove every load at or after ``rt_flush_pos``.
   * - ``rt_flush_pos``
     - in
     - 10
     - First position removed.

A flush position is the position of the oldest load to remove, or, if no load
is to be removed, the position that the next load would take. It is never
later than the position after the last load whose dispatch response the ROB
has received. A flush moves the tail back to ``rt_flush_pos`` and releases
every bank whose epoch lies wholly after it. It also kills every dispatch
transfer accepted in the same cycle or earlier whose response has not yet been
transferred. Those dispatches never get a response. A bank is released, and
its filter cleared, when its epoch is closed (the bank is full) and its last
load retires. A flush leaves the filters as they are.

A bank released by a retire in cycle *t* takes a dispatch from cycle *t* + 2.
A dispatch that waited for it shows its response in cycle *t* + 4, and one
transferred in cycle *t* + 1 or later does not wait.

Violation to the ROB (north edge, 600 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``vio_valid``
     - out
     - 1
     - A report is shown.
   * - ``vio_ready``
     - in
     - 1
     - The ROB takes it.
   * - ``vio_pos``
     - out
     - 10
     - Position of the load to replay.
   * - ``vio_rob_tag``
     - out
     - 9
     - Its ROB tag.
   * - ``vio_pc``
     - out
     - 37
     - Its PC.
   * - ``vio_cause``
     - out
     - 1
     - 0 for a store probe, 1 for a snoop. A load marked by both reports 0.

Load-pipe address writes (west edge, 450 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three identical links, ``lp0_``, ``lp1_`` and ``lp2_``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``lpN_valid``
     - in
     - 1
     - A load's address is offered.
   * - ``lpN_ready``
     - out
     - 1
     - The block can take it.
   * - ``lpN_pos``
     - in
     - 10
     - The load's position.
   * - ``lpN_line``
     - in
     - 22
     - Partial line address (address bits that the core chooses, the same for stores and snoops).
   * - ``lpN_mask``
     - in
     - 8
     - Bytes read within the load's 8-byte word.

A write marks the load executed and stores its line and mask. A load whose
bytes cross an 8-byte boundary inside its line sends the union of its byte
lanes. The word offset within the line is not kept, so any two accesses to one
line with overlapping byte lanes match.

Store probes (west edge, 450 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two identical links, ``sp0_`` and ``sp1_``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``spN_valid``
     - in
     - 1
     - A store address is offered.
   * - ``spN_ready``
     - out
     - 1
     - The block can take it.
   * - ``spN_line``
     - in
     - 22
     - The store's line address.
   * - ``spN_mask``
     - in
     - 8
     - Bytes written within its 8-byte word.
   * - ``spN_pos``
     - in
     - 10
     - The position that the next load would take at the store's dispatch.
   * - ``spN_ssid``
     - in
     - 8
     - The store's store-set ID.

A probe sets the violated mark of every executed load at ``spN_pos`` or later
whose line equals ``spN_line`` and whose mask overlaps ``spN_mask``. The mark
keeps the ``spN_ssid`` of the first probe that set it.

Snoop from the L1 data cache (south edge, 650 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``sn_valid``
     - in
     - 1
     - An invalidation is offered.
   * - ``sn_ready``
     - out
     - 1
     - The block can take it.
   * - ``sn_line``
     - in
     - 22
     - The invalidated line.

A snoop sets the snooped mark of every executed, unretired load whose line
equals ``sn_line``, whatever its mask.

Store probes and snoops are never stalled by the violation output. Outside
reset, the store-set clear and memory BIST, ``sp0_ready``, ``sp1_ready`` and
``sn_ready`` stay high, so two probes and one snoop are taken every cycle.

Searches and reports
--------------------

Marks are entry state. A mark stays set until its load retires, is flushed or
its entry is dispatched again, so no match is lost when another report is
chosen. Every cycle each bank offers its oldest marked load, and the block
shows the oldest of the offers that is still live. A report is dropped, and the
next oldest mark offered, when its load has retired or lies at or after a
flush.

A search sees every load-pipe write that was transferred in the same cycle as
the probe or snoop, or earlier.

A probe or snoop transferred in cycle *t* that marks a load shows that report,
or a report for an older load, in cycle *t* + 8 at the latest, provided no
report is held on ``vio_`` (``vio_valid`` high and ``vio_ready`` low). While a
report is held the new one waits, and it is shown no later than the cycle
after the held report is transferred.

When a report for load X is transferred and it is not stale (ROB contract,
rule 2), the block owes it a flush. From the next cycle on it shows no report
at or after X until a flush at or before X, or a retire of X, is transferred
in the cycle of the report's transfer or later. A stale report that is
transferred creates no owed flush.

ROB contract
~~~~~~~~~~~~

The ROB must keep these rules. The testbench's ROB keeps them, and the
pipeline model checks that together with the block they lose no violation.

#. It flushes from the load of every report it accepts (``rt_flush_pos`` at
   or before ``vio_pos``), unless the report is stale (below).
#. A report shown in the cycle of, or the cycle after, a retire or flush
   transfer that removes its load is stale. The ROB discards it and owes no
   flush for it. From the second cycle after that transfer on, no such report
   is shown.
#. It does not retire a load in a cycle in which ``vio_valid`` is high.
#. It does not retire a load X in cycle *T* if a store probe or snoop that
   could mark X was transferred in cycle *T* − 8 or later. A store probe can
   mark X if the store is older than X. Any snoop can mark X unless the ROB
   knows that its line differs from X's.

Rename and load-pipe contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Rename does not know a load's address at dispatch, so a load that crosses
   a line boundary is first dispatched as one load. The load pipe detects the
   crossing when it computes the address and does not complete the load; it
   sends no address write for it. The ROB flushes from that load, and rename
   dispatches it again, marked as crossing, as two loads with two positions,
   one for each line. Each half then gets its own write.
#. A load's address write must be transferred no later than the cycle in
   which the load reads the store queue and the data cache, including a
   repeated read. A write sent later could miss a probe for a store whose
   address arrived in between.
#. A load pipe sends no write for a load at or after a flush after that
   flush's transfer. A write transferred in the same cycle as a flush that
   removes its load is dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Load write and a search in one cycle, same line
     - The search sees the write and marks the load if it is younger and overlaps.
   * - Two load writes to one entry in one cycle
     - The highest-numbered load pipe's address is kept. Rename never issues this.
   * - A search and a flush that removes a matching load, in one cycle
     - The mark may be set. A report for the load, if shown in the cycle of the flush or the next, is stale and the ROB discards it. A retire in the cycle of a search that could mark the load is excluded by the ROB contract, rule 4.
   * - Store probe and snoop marking one load
     - Both marks are kept. The report gives cause 0 (store).
   * - Two probes marking one load in one cycle
     - The mark keeps ``sp0_ssid``.
   * - A flush while a report waits on ``vio_ready``
     - If the report's load is at or after the flush, the report is removed from the second cycle after the flush on, and no mark, candidate or search in flight at or after the flush can report.
   * - A flush and a dispatch in one cycle
     - The dispatch is killed and gets no response.
   * - Dispatch and a training write
     - The training write holds the store-set table for two cycles. Dispatch waits, and its responses keep their order.
   * - A retire and a flush
     - They are separate transfers on one link. Their order is the transfer order.
   * - A register access and a counter update in one cycle
     - A write wins, and that cycle's event is not counted. A read returns the value before the update.
   * - Training requests when the training queue is full
     - The request is dropped and counted (``TRAIN_DROPS``).

Store-set training
------------------

When the ROB accepts a report with cause 0, a training request carrying the
load's PC and the mark's store-set ID enters a four-entry queue. Each request
is a read-modify-write of one word in both copies of the table at
``ssit_index(pc)`` (word ``index[9:2]``, byte lane ``index[1:0]``). It takes
the table for two cycles. A later dispatch of a load with that PC reads the
new ID. A request that finds the queue full is dropped. Stale reports train
nothing.

Register port (east edge, ``reg_clk``, 2 ns)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``reg_we``
     - in
     - 1
     - Write when high.
   * - ``reg_addr``
     - in
     - 6
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, lowers ``reg_req``, and waits for
``reg_ack`` to fall before the next request. The port takes the fields at the
``reg_clk`` edge that first sees ``reg_req`` high. The access is carried out in
the ``clk`` domain between the rise of ``reg_req`` and the rise of ``reg_ack``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0x7
     - bit 0 filter enable (0 makes every filter test hit), bit 1 counter enable, bit 2 training enable (clearing it stops new training requests, and requests already queued are still written)
   * - 0x01
     - ``STATUS``
     - RO
     - 
     - bit 0 queue empty, bit 1 store-set clear busy, bit 2 links closed for BIST, bit 3 BIST done
   * - 0x02
     - ``HEAD_TAIL``
     - RO
     - 0
     - bits 9:0 oldest live position, bits 25:16 position the next load would take
   * - 0x04
     - ``LOADS_DISPATCHED``
     - RW
     - 0
     - Loads whose dispatch response was transferred
   * - 0x05
     - ``LOAD_WRITES``
     - RW
     - 0
     - Load-pipe writes transferred, including a write that a flush of its cycle drops
   * - 0x06
     - ``STORE_PROBES``
     - RW
     - 0
     - Store probes accepted
   * - 0x07
     - ``SNOOPS``
     - RW
     - 0
     - Snoops accepted
   * - 0x08
     - ``SEARCHES_FILTERED``
     - RW
     - 0
     - One for each bank that the fan-out searches and whose filter misses
   * - 0x09
     - ``STORE_VIOLATIONS``
     - RW
     - 0
     - Reports with cause 0 transferred that were not stale
   * - 0x0A
     - ``SNOOP_VIOLATIONS``
     - RW
     - 0
     - Reports with cause 1 transferred that were not stale
   * - 0x0B
     - ``TRAININGS``
     - RW
     - 0
     - Training writes done
   * - 0x0C
     - ``TRAIN_DROPS``
     - RW
     - 0
     - Training requests dropped
   * - 0x0D
     - ``RETIRED_LOADS``
     - RW
     - 0
     - Loads retired
   * - 0x0E
     - ``FLUSHES``
     - RW
     - 0
     - Flush transfers accepted
   * - 0x0F
     - ``DISPATCH_STALLS``
     - RW
     - 0
     - Cycles with ``dsp_valid`` high and ``dsp_ready`` low

Counters count while ``CTRL`` bit 1 is set, wrap at 2^32, and take a written
value. Other addresses read 0 and ignore writes. Bits that the table does not
list read 0 and ignore writes. ``SEARCHES_FILTERED`` counts one for each bank
that the fan-out searches (every live bank for a snoop, the live banks not
older than the store for a probe) and whose filter misses. Free banks count
nothing. ``HEAD_TAIL`` bits 25:16 and ``STATUS`` bit 0 count the loads that
have been given positions. A dispatch that waits in the input stage is not
counted.

Test access (east edge, 8 ns)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - Chains 0 to 7 at the top, 8 + 6k to 13 + 6k in bank k.
   * - ``scan_en``
     - in
     - 1
     - Shift when high. Also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Scan test. Bypasses the reset synchronizers and holds the TAP in reset.
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, out
     - 1
     - 1149.1-style TAP.

The clock gates' test enable is ``scan_en``, so that in capture they follow
their functional enables and their enable logic is tested by scan.

Both ``scan_en`` and ``test_mode`` may change 8 ns after a rising edge of the
10 ns shift clock, as ``scan_in`` does, and reach every scan flop, clock gate
and reset select before the next edge.

TAP instructions (4-bit IR)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits
   * - 0010
     - ``MBIST_CTRL``
     - 1 bit: 1 requests a BIST program. Capture-DR loads the current level. Test-Logic-Reset, by ``trst_n`` or by TMS, clears it, so a later 1 is a new rise.
   * - 0011
     - ``MBIST_STATUS``
     - 4 bits: bit 0 running, bit 1 done, bit 2 any fail, bit 3 refused
   * - 0100
     - ``MBIST_DIAG``
     - 150 bits: the ten fail records
   * - 1111
     - ``BYPASS``
     - 1 bit

``IDCODE`` reads 0x14C51001.

.. list-table:: IDCODE
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - 0x1
   * - 27:12
     - Part number
     - 0x4C51
   * - 11:1
     - Manufacturer identity
     - 0x000, until the integrator's JEDEC code is assigned
   * - 0
     - Fixed
     - 1

Memory BIST
-----------

``MBIST_CTRL`` is a level, and a program is requested on its rise, so write 0
before you request again. Writing 1 to ``MBIST_CTRL`` requests a program. It
starts only if the queue is empty and the block is out of reset and the
store-set clear. Otherwise the request is refused (status bit 3) and the
block runs on. A rise while ``rst_n`` is asserted is refused in the first
cycle after the reset, even if the level has fallen again by then, unless
the TAP passes Test-Logic-Reset before the reset ends. A level that stays
high across ``rst_n`` is no new request. A rise while a program runs is
ignored. Once started, every link closes and stays closed after the program,
until ``rst_n``, because the program overwrites the payload memories and the
store-set table.

``MBIST_CTRL`` takes its new value on the rising edge of ``tck`` that leaves
Update-DR, and the links close within six ``clk`` cycles after that edge.

The program is March SS over four data backgrounds, with all ten macros tested
at once over a 256-word address space. Each macro's collar skips operations
beyond its own depth. The address is ``{row[5:0], column[1:0]}`` on a logical
map in which the macro has four words to a row and the bits of a word are
interleaved by column, so the background bit of every cell of word
``{row, column}`` is:

.. list-table::
   :header-rows: 1

   * - Background
     - Bit written for "0"
   * - solid
     - 0
   * - checkerboard
     - ``row[0] ^ column[0]``
   * - row stripes
     - ``row[0]``
   * - column stripes
     - ``column[0]``

The program takes 23,135 ``clk`` cycles from its start to ``done``: one
clear, 22,528 March operations (256 addresses, 22 operations, four
backgrounds), the shift of the fail records (150 bits, one every four cycles)
and a few cycles of pipeline flush. Before it starts, the links close and the
controller waits 32 cycles for the pipelines to drain.

Each collar records its first failing compare: a fail flag, the address and
the lowest failing bit. After the program the records are shifted into the
``MBIST_DIAG`` register, 15 bits each, in this order from bit 0: store-set
copy 0, store-set copy 1, then for banks 0 to 3 the even and then the odd
payload memory. Within a record, bit 0 is the fail flag, bits 8:1 the address
and bits 14:9 the bit.

``MBIST_DIAG`` reads 0 until the program is done.
