Mangalore-LQ integration notes
==============================

Mangalore-LQ is the load queue of one core. It holds up to 192 loads in four
banks of 48 entries, checks two store addresses and one invalidation snoop a
cycle against the loads that have executed, and reports the oldest load that
must be replayed to the reorder buffer (ROB). You place it as one hard block,
``mangalore_lq``, which contains four copies of the hardened partition
``lq_bank``, ten SRAM macros, full scan, memory BIST and a TAP.

Each measured figure on this page names the run that made it, as the Runs
page names it. A figure read from a flow script or a constraint file is a set
figure and is marked as such. The partition is signed off and the top is
not (see Open items).

Outline
-------

The die is a rectangle of 305.904 x 195.936 um with its northeast quarter
notched for the data TLB. The floorplan script (``flow/floorplan.tcl``)
derives it from the partition side P as 3P + 48 by 2P + 24 um, and the notch
takes half of each side. P is 85.968 um, the side of the square that holds the
partition's synthesized cells and macros at 52% starting utilization (run
place-48). These are set figures, and the specification's limits fix the
outline from RTL freeze on.

.. list-table:: Outline, from the die's southwest corner
   :header-rows: 1

   * - Vertex
     - x (um)
     - y (um)
   * - Southwest
     - 0
     - 0
   * - Southeast
     - 305.904
     - 0
   * - East end of the notch
     - 305.904
     - 97.968
   * - Inner corner of the notch
     - 152.952
     - 97.968
   * - North end of the notch
     - 152.952
     - 195.936
   * - Northwest
     - 0
     - 195.936

The outline covers 44,953 um2, and its bounding box of 59,938 um2 is held
under the specification's 60,000 um2. The core area lies 1.08 um inside the
die edge.

.. list-table:: Partition placement (set in the floorplan script)
   :header-rows: 1

   * - Instance
     - Lower left corner (um)
     - Orientation
     - Position
   * - ``u_bank0``
     - (12.000, 97.968)
     - MX
     - Northwest quarter, pins facing south
   * - ``u_bank1``
     - (12.000, 0)
     - R0
     - South row, west
   * - ``u_bank2``
     - (109.968, 0)
     - R0
     - South row, middle
   * - ``u_bank3``
     - (207.936, 0)
     - R0
     - South row, east, under the notch

Each partition is an 85.968 um square with its pins on the edge that faces
the central channel. Every strip and channel between the parts and the die
edge is 12 um wide (widest 12.000 um, run route-65). The only wider top
area is the top logic region east of bank 0, 54.984 um wide, which holds the
allocator, the merge, the BIST controller and the two store-set macros
against the north edge. The gaps between the south banks and the channel east
of the notch hold repeaters only. The block uses every layer up to M9 over
its outline, so your wiring goes round it. The notch lies outside the block
and is left free for the data TLB.

Pins
----

Every signal pin stands on the die edge, on M5 on the north and south edges
and on M4 on the west and east edges. The floorplan script spreads the pins
of each edge evenly over its span on the layer's tracks, in dictionary order
of their names from the west or south end. The counts below are bits, taken
from the ports of the RTL and the pin plan in ``flow/common.tcl``. The block
has 606 signal pins, 436 inputs and 170 outputs.

.. list-table:: North edge, M5, x = 1.08 to 151.872 um
   :header-rows: 1

   * - Interface
     - Prefix
     - Layer
     - Inputs
     - Outputs
     - Pins
   * - Dispatch from rename
     - ``dsp_``
     - M5
     - 95
     - 39
     - 134
   * - Retire and flush from the ROB
     - ``rt_``
     - M5
     - 14
     - 1
     - 15
   * - Violation to the ROB
     - ``vio_``
     - M5
     - 1
     - 58
     - 59
   * - North edge
     -
     -
     - 110
     - 98
     - 208

.. list-table:: West edge, M4, y = 1.08 to 194.856 um
   :header-rows: 1

   * - Interface
     - Prefix
     - Layer
     - Inputs
     - Outputs
     - Pins
   * - Load-pipe address writes
     - ``lp0_``, ``lp1_``, ``lp2_``
     - M4
     - 123
     - 3
     - 126
   * - Store probes
     - ``sp0_``, ``sp1_``
     - M4
     - 98
     - 2
     - 100
   * - West edge
     -
     -
     - 221
     - 5
     - 226

.. list-table:: South edge, M5, x = 97.968 to 109.968 um (the gap between banks 1 and 2)
   :header-rows: 1

   * - Interface
     - Prefix
     - Layer
     - Inputs
     - Outputs
     - Pins
   * - Snoop from the L1 data cache
     - ``sn_``
     - M5
     - 23
     - 1
     - 24
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - M5
     - 2
     - 0
     - 2
   * - South edge
     -
     -
     - 25
     - 1
     - 26

.. list-table:: East edge, M4, y = 1.08 to 96.888 um (below the notch)
   :header-rows: 1

   * - Interface
     - Prefix
     - Layer
     - Inputs
     - Outputs
     - Pins
   * - Register port, with ``reg_clk`` and ``reg_rst_n``
     - ``reg_``
     - M4
     - 42
     - 33
     - 75
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``
     - M4
     - 33
     - 32
     - 65
   * - Test mode
     - ``test_mode``
     - M4
     - 1
     - 0
     - 1
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - M4
     - 4
     - 1
     - 5
   * - East edge
     -
     -
     - 80
     - 66
     - 146

The fields of each link are listed in the Mangalore-LQ interface, one
section for each link.

Power
-----

The block carries its own supply mesh on M8 and M9 and expects bumps on a
50 um grid over its outline, VDD and VSS in a checkerboard. The power grid
script (``flow/pdn.tcl``) aligns the mesh to bump columns at x = 25 to 275 um
and rows at y = 25 to 175 um, in steps of 50 um from the die's southwest
corner, each bump with a 16 um pad. A bump whose pad would reach into the
notch is left out, and a bump whose column and row numbers add up to an even
number is VDD. That gives 18 bumps, 9 for each rail, with VDD at (25, 25) um.
Sign-off feeds each bump at five points on every M9 strap of its rail under
the pad, 80 points for VDD and 90 for VSS (generated by
``flow/power_sources.tcl``). These are set figures.

.. list-table:: Supply layers (set in the power grid script)
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - ``mangalore_lq``
     - M9 (north to south) and M8 (east to west)
     - A VDD and VSS pair of 2 um straps 2 um apart every 8.333 um, one pair under each bump column and row
   * - ``mangalore_lq``
     - M7
     - 0.544 um straps every 5.4 um, which feed the partitions' M6 pins
   * - ``lq_bank``
     - M1 and M2 rails, M5 and M6 straps every 5.4 um
     - Supply pins on M6, one extra M5 pair beside each payload macro

The block's supply pins are its M9 straps, so you connect the core's bumps to
them directly over the outline. The partitions take their supply only from
the top's M7 straps, and nothing of yours reaches them.

The specification limits the static drop to 3% on each rail at 1.25 times the
workload's power. Static drop scales with current, so the limit is 2.4% at the
workload's power. The drops of the two levels add at a partition cell, and the
specification splits the 2.4% as 1.9% for the top and 0.5% for a partition.
The analysis adds the specification's SRAM powers as macro power (2.0 mW for
each 32x46 macro and 2.5 mW for each 256x32 macro, 21 mW in all).

.. list-table:: Static drop
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Measured
     - Run
   * - Workload power (testbench, sustained workload)
     - no limit, about 57 mW estimated
     - 64.4 mW
     - route-65
   * - Static drop of the top, at the workload
     - 1.9%
     - VDD 1.107%, VSS 1.040%
     - route-65
   * - Static drop of a partition, at the workload
     - 0.5%
     - VDD 0.235%, VSS 0.231%
     - route-65
   * - Both levels, at 1.25 times the workload
     - 3%
     - VDD 1.678%, VSS 1.589%
     - route-65

These drops assume a bump at every grid point above. If your bump map
differs, the top's drop must be analysed again with your bumps as its feed
points.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - In scan shift
     - Domain
   * - ``clk``
     - south
     - 800 MHz (1.25 ns)
     - 100 MHz
     - Every link, the four partitions and the BIST controller
   * - ``reg_clk``
     - east
     - 200 MHz (5 ns)
     - 100 MHz
     - The register port's side of its handshake
   * - ``tck``
     - east
     - 50 MHz (20 ns)
     - 50 MHz, with the TAP held in reset
     - The TAP

The three clocks are asynchronous to each other. The constraints give every
clock 30 ps of setup and 8 ps of hold uncertainty, and timing is checked
for setup at SS (0.63 V, 100 C) and for hold at SS and FF. The top's register
clock arrivals of ``clk`` lie 429.2 to 586.1 ps after the pin at SS, with a
mean of 496.6 ps (the flow's own figure, run route-65). Balance your clock tree to the block's
mean register arrival, because every port budget counts from it (see Port
budgets).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - What it clears
   * - ``rst_n``
     - south
     - 16 ``clk`` cycles
     - The queue, every mark, the pending report, the training requests, the
       configuration registers, the event counters and the BIST status, and
       it ends a running BIST program. After release the block clears both
       store-set copies in 256 cycles with every link closed.
   * - ``reg_rst_n``
     - east
     - 4 ``reg_clk`` cycles
     - The register port's side of the handshake and its output registers.
       ``reg_ack`` falls with the pin, and the rest clears through the
       synchronizer. No access starts after the pin falls, but one whose
       request the port saw at the edge before. An access in flight is
       abandoned and gets no ``reg_ack``.
   * - ``trst_n``
     - east
     - 2 ``tck`` cycles
     - The TAP, which goes to Test-Logic-Reset with IDCODE selected. A BIST
       program that is running goes on to its end.

Each reset acts on its own domain alone, all three are active low, and all
three may be asserted at any time. ``rst_n`` and ``reg_rst_n`` pass two-flop
synchronizers, and ``rst_n`` closes every link within four ``clk`` cycles.
``reg_rst_n`` also clears ``reg_ack`` directly, and its release follows the
synchronizer. Read ``MBIST_DIAG`` before you assert ``rst_n``, which clears
the BIST status.
``trst_n`` resets the TAP asynchronously. The requester on the register port
must be in the ``reg_rst_n`` domain and hold ``reg_req`` low while that reset
is asserted. No link accepts a transfer (its ready is low) while ``rst_n`` is
asserted, during the store-set clear, while memory BIST runs, and after BIST
until the next ``rst_n``. The Mangalore-LQ interface, section Clocks and
resets, gives what an access that overlaps a reset sees, and the Mangalore-LQ
specification, section Resets, shows why each length is enough.

Two groups of signals cross between clocks, each through two-flop
synchronizers on its control alone:

* The register port uses a four-phase request and acknowledge. Raise
  ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, hold
  them until ``reg_ack`` rises, then lower ``reg_req`` and wait for
  ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid while
  ``reg_ack`` is high. The access itself is carried out in the ``clk``
  domain.
* The TAP starts the BIST controller with the level of its ``MBIST_CTRL``
  register, which the controller samples in ``clk``, and a flag of
  Test-Logic-Reset crosses the same way. The controller's status returns
  through synchronizers in ``tck``, and the TAP captures the 150 fail-record
  bits only once the synchronized done is high.

Test modes
----------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - How you enter it
   * - ``func``
     - 0
     - 0
     - All three at speed
     - Tie ``test_mode`` and ``scan_en`` low and release the resets.
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``reg_clk`` from one 100 MHz shift clock
     - The tester raises ``test_mode`` and ``scan_en``.
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 800 MHz
     - The tester lowers ``scan_en`` and keeps ``test_mode`` high.
   * - ``mbist``
     - 0
     - 0
     - ``clk`` at 800 MHz
     - A request through the TAP while the queue is empty (below).

In use, tie ``test_mode`` and ``scan_en`` low. The functional and BIST
constraints assume it. ``test_mode`` bypasses the synchronizers of
``rst_n`` and ``reg_rst_n``, so scan controls the resets directly, and it
holds the TAP in reset. ``scan_en`` selects the scan input of every scan flop
and opens every clock gate. While shifting, the tester drives ``clk`` and
``reg_clk`` from one 100 MHz shift clock, with both rising edges at the same
time at the pins (the Mangalore-LQ specification, section Scan). The shift
constraints rely on this to time the scan paths between the two clocks
through their lockup latches.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register. The codes below are those of the
RTL (``lq_tap``).

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``, selected after reset
     - 32 bits, reads 0x14C51001
   * - 0010
     - ``MBIST_CTRL``
     - 1 bit, and 1 requests a BIST program
   * - 0011
     - ``MBIST_STATUS``
     - 4 bits, bit 0 running, bit 1 done, bit 2 any fail, bit 3 refused
   * - 0100
     - ``MBIST_DIAG``
     - 150 bits, the ten fail records
   * - 1111
     - ``BYPASS``
     - 1 bit. Every other code selects it too.

To run the program:

#. Release ``rst_n`` and let the store-set clear finish (bit 1 of the
   ``STATUS`` register goes low).
#. Stop dispatch and let every load retire, so that the queue is empty and
   no dispatch, response or report is in flight.
#. Load ``MBIST_CTRL`` and shift in 1. The program is requested on the rise
   of this level, which the controller sees after its synchronizer.
#. Load ``MBIST_STATUS`` and read it until done or refused is set. If
   refused is set, the queue was not empty or the block was still in reset
   or in the store-set clear, and the block runs on. A request made while
   ``rst_n`` is asserted is refused in the first cycle after the reset.
#. Load ``MBIST_DIAG`` and shift out its 150 bits. It reads 0 until the
   program is done.
#. Write 0 to ``MBIST_CTRL`` before you request again.

When the program starts, every link closes and the controller waits 32 cycles
for the pipelines to drain. The program takes 23,135 ``clk`` cycles from its
start to done (the Mangalore-LQ interface, section Memory BIST), and the
testbench's BIST run measured at most 23,201 cycles (run route-65) against
the specification's 40,000. The block stays closed after the program until
``rst_n``, because the program overwrites the payload memories and the
store-set table, and the reset sequence clears the table again. The Memory
BIST program and diagnosis map gives the program and every bit of
``MBIST_DIAG``.

The manufacturer field of the IDCODE (bits 11 to 1) is 0x000 until your JEDEC
code is assigned. ``tdo`` is driven from the falling edge of ``tck`` and is
low outside Shift-IR and Shift-DR. It never goes to high impedance, so it must
not share a wire with another TAP's ``tdo``.

Scan
----

The block has 32 placement-ordered scan chains, eight at the top and six in
each partition.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Level
     - Flops per chain
   * - 0 to 7
     - 7 to 0
     - top (``mangalore_lq``)
     - 273, and 274 in the chain that ends at ``scan_out[7]``
   * - 8 to 13
     - 13 to 8
     - ``u_bank0``
     - 540
   * - 14 to 19
     - 19 to 14
     - ``u_bank1``
     - 540
   * - 20 to 25
     - 25 to 20
     - ``u_bank2``
     - 540
   * - 26 to 31
     - 31 to 26
     - ``u_bank3``
     - 540

The lengths are those of run route-65, with 2,185 scan flops at the top and
3,240 in each partition. The top's chains lie within 0.37% of each other and
the partition's within 0.00%, against the specification's 3%.

Each partition chain opens with a lockup latch (``DLLx1_ASAP7_75t_L``,
transparent while its clock is low) between ``scan_in`` and its first flop,
because the partitions' clock trees and the top's are built apart. At the top
a lockup latch sits wherever a chain changes between ``clk`` and
``reg_clk``, and every top chain begins and ends on ``clk`` flops. The TAP's
flops are not scanned, nor is ``reg_ack``'s, which ``reg_rst_n`` clears
asynchronously. Every scan flop is an ``SDFHx*`` cell, which has only
an inverting output, so the data inverts at each flop of a chain. The test
enable of every clock gate is ``scan_en`` (57 gates in each partition and 12
at the top, run place-48). The scan pins have 8 ns in and out against the
10 ns shift clock (see Port budgets).

The full order of every chain, from ``scan_in`` to ``scan_out``, is a
hand-off file, ``build/handoff/scan/scan_order.csv`` (every element) and ``scan_chains.csv`` (one line a chain), written by
``flow/handoff/scan_order.py``. The Mangalore-LQ scan chain order summarizes
it.

Port budgets
------------

Every functional input is captured in a register at the pin, and every output
leaves a register. The budgets below are the external delays at the pins, set
in the constraints (``flow/sdc/mangalore_lq.sdc``) to the specification's
limits. Each counts from the mean clock arrival at the block's registers of
its clock, not from the clock pin. An input budget of 500 ps lets your logic
deliver the signal up to 500 ps after that mean arrival, and an output budget
of 500 ps leaves you 500 ps after the pin. The minimum delay is 0 on every
pin, so an input must not change before the mean arrival. The constraints
drive every input from a ``BUFx2_ASAP7_75t_R`` and load every output with
4 fF.

.. list-table:: Port budgets (set figures)
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Dispatch and retire
     - ``dsp_``, ``rt_``
     - ``clk``
     - 500
     - 500
   * - Violation
     - ``vio_``
     - ``clk``
     - 600
     - 600
   * - Load pipes and store probes
     - ``lp0_``, ``lp1_``, ``lp2_``, ``sp0_``, ``sp1_``
     - ``clk``
     - 450
     - 450
   * - Snoop
     - ``sn_``
     - ``clk``
     - 650
     - 650
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000
     - 2,000
   * - Scan, timed in ``shift``
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk`` (10 ns)
     - 8,000
     - 8,000
   * - TAP
     - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000

``rst_n`` and ``reg_rst_n`` have no budget. They are bounded at 1.25 ns to
their synchronizers and to ``reg_ack``'s clear, without a hold check. In
``shift`` the constraints leave ``scan_en`` and ``test_mode`` free, so that
their 8 ns are timed at both corners to every scan enable, clock gate, reset
select and the TAP's reset, in the partitions through their timing views.
Outside ``shift``, ``scan_in`` is held at 0, ``scan_out`` is not timed, and
``scan_en`` and ``test_mode`` are held as the Modes table gives. In the hand-off constraints the port
delays keep reference pins on the block's clock tree, so they go on counting
from the extracted arrivals.

Sign-off holds every register on a port path within 62.5 ps of the mean
arrival. The top's port registers lie within 29.3 ps at SS and 20.7 ps at FF,
and the partition's within 9.9 ps at SS and 8.1 ps at FF (run route-65).

Contracts with the core
-----------------------

The block keeps memory order only if the ROB, rename and the load pipes keep
the contracts of the Mangalore-LQ interface. In short:

* The ROB flushes from the load of every report that it accepts, unless the
  report is stale. A report is stale when it is shown in the cycle of, or the
  cycle after, a retire or flush that removes its load. The ROB retires no
  load in a cycle in which ``vio_valid`` is high. It does not retire a load
  in the cycle of a store probe or snoop that could mark it, nor in the 8
  cycles after (section ROB contract).
* The load pipe sends no address write for a load that crosses a line. The
  ROB flushes from it, and rename dispatches it again as two loads. A load's
  address write is transferred no later than its data read, including a
  repeated read, and no write is sent for a load after the flush that removes
  it (section Rename and load-pipe contract).
* Dispatch responses come in order, three cycles after the transfer when
  nothing stalls (section Dispatch from rename). Store probes and snoops are
  never stalled, so ``sp0_ready``, ``sp1_ready`` and ``sn_ready`` stay high
  outside reset, the store-set clear and BIST (section Snoop from the L1 data
  cache).

Marks, reports and the 8-cycle bound are in section Searches and reports,
and the outcome wherever requests meet on one address or resource is in
section Requests that meet.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the final
databases of both levels, without starting the flow, and lists the folder in
``build/handoff/contents.txt``. The Mangalore-LQ hand-off views page describes
each file and how it is checked.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1

   * - View
     - Files
   * - GDS of the top, with the partitions merged in
     - ``mangalore_lq.gds``
   * - LEF abstract of the top
     - ``mangalore_lq.lef``
   * - Liberty timing models at SS, TT and FF
     - ``mangalore_lq_slow.lib``, ``mangalore_lq_typical.lib``, ``mangalore_lq_fast.lib``
   * - Netlists, without and with supply pins
     - ``mangalore_lq.v``, ``mangalore_lq_pg.v``, ``lq_bank.v``, ``lq_bank_pg.v``
   * - SPEF at the three corners, for each level
     - ``mangalore_lq_slow.spef`` and so on, ``lq_bank_slow.spef`` and so on
   * - SDC for each mode (``func``, ``shift``, ``capture``, ``mbist``), for each level
     - ``mangalore_lq_func.sdc`` and so on, ``lq_bank_func.sdc`` and so on
   * - Scan chain order
     - ``scan/scan_order.csv``, ``scan/scan_chains.csv``
   * - BIST program and diagnosis map
     - ``bist/bist_program.json``, ``bist/bist_diag_map.csv``

The Liberty models are written with the functional constraints. The abstract
obstructs M1 to M8 over the outline, leaves the notch free, and has its supply
pins on M9. The SRAM macros are empty cells in the GDS, because the kit has no
layout for them. The Mangalore-LQ BIST program and diagnosis map describes the
program and decodes the fail records.

Estimates
---------

These figures rest on models that are not final:

* The kit's SRAM macros have a typical timing view only. The constraints
  derate them by 10% at every corner, and the kit's 218 ps from clock to read
  data is taken as 240 ps. Every timing figure with an SRAM on its path, and
  the Liberty models, are estimates.
* The static drops use the specification's SRAM powers (2.0 mW per 32x46
  macro and 2.5 mW per 256x32 macro) in views without the kit's placeholder
  power tables, so they are estimates too.
* The macros are abstract and have no physical array. The BIST backgrounds,
  the checkerboard among them, are defined on a logical map of an abstract
  macro, and a real memory needs its vendor's address and bit scramble in the
  controller.

Open items
----------

Both levels are signed off on the layout of run route-65 (``SIGNOFF PASS
lq_bank`` and ``SIGNOFF PASS mangalore_lq``). The top keeps its signal
wires 0.2 um from the notch's edges on the layers that run along each edge
(M2, M4 and M6 along the south edge, M3, M5 and M7 along the west edge), so
the data TLB's own metal needs only the layers' spacing rules at the notch.
Flat timing across the hierarchy passes on route-65 (+8.3 ps setup in ``func`` at SS, +5.1 ps hold at FF, and every ``scan_en`` path in ``shift`` met). No hand-off
views have been written from route-65 yet. These items are left open and do
not affect the figures above:

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The TAP's controller is placed in the west strip, not by its pins in the east strip
     - Timing and the ``tck`` clock slew pass (43.7 ps at TT for all clocks of the top)
     - route-65
