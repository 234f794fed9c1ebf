Mangalore-LQ hand-off views
===========================

The hand-off views let you place ``mangalore_lq`` in the core, time it,
extract it and simulate it without the block's own databases. They are written
from the final databases of both levels, the top and the partition ``lq_bank``
that it places four times, and each view is checked as it is written.

Building the views
------------------

Run ``make handoff`` once both levels have finished their flow, which
``make finish-top`` does for both. The target reads ``build/lq_bank/final.*``,
``build/mangalore_lq/final.*`` and the partition's abstract and timing views,
and never starts a flow stage. A missing database stops it with the name of
the file. The views go to ``build/handoff/``, the log of every step to
``build/handoff/logs/``, and the last step lists every view with its size in
``build/handoff/contents.txt``. A step whose check fails removes its view, so
``make handoff`` fails and leaves no unchecked file behind. Each OpenROAD
session uses two threads (``HANDOFF_THREADS``).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - View
     - File in ``build/handoff/``
     - How it is made
     - Caveats
   * - Layout
     - ``mangalore_lq.gds``
     - The finish stage's stream of the top, with the partition's GDS merged
       into its four copies, copied as it is.
     - The SRAM macros are empty cells, because the kit has no layout for
       them.
   * - Abstract
     - ``mangalore_lq.lef``
     - ``write_abstract_lef`` on the top's ``final.odb`` gives the pins.
       ``flow/handoff/lef_outline.py`` keeps the supply pins on M9 only and
       redraws the obstructions over the notched outline.
     - The outline is on the ``OVERLAP`` layer, which the kit's technology
       LEF leaves out. No antenna data.
   * - Timing models
     - ``mangalore_lq_slow.lib``, ``mangalore_lq_typical.lib``,
       ``mangalore_lq_fast.lib``
     - ``write_timing_model`` on ``final.odb`` with ``final.spef``, one
       OpenROAD session per corner, under the ``func`` constraints.
     - Functional mode only. Every corner has the same RC. The SRAMs have a
       typical view only.
   * - Netlists
     - ``lq_bank.v``, ``mangalore_lq.v``
     - The finish stage's ``final.v`` of each level, copied as it is.
     - No fill cells. The top instantiates ``lq_bank``, so read both.
   * - Netlists with supplies
     - ``lq_bank_pg.v``, ``mangalore_lq_pg.v``
     - ``write_verilog -include_pwr_gnd`` on each level's ``final.odb``,
       without the fill cells.
     - For gate-level simulation and LVS. No fill cells.
   * - Parasitics
     - ``lq_bank_slow.spef`` and ``mangalore_lq_slow.spef``, and the same for
       ``typical`` and ``fast``
     - The finish stage's extraction of each level with the kit's
       ``rcx_patterns.rules``, copied once per corner.
     - The three files of a level differ only in their comment line, because
       the kit gives one extraction corner.
   * - Constraints
     - ``lq_bank_func.sdc`` and ``mangalore_lq_func.sdc``, and the same for
       ``shift``, ``capture`` and ``mbist``
     - The project's constraints of each level, read with ``sdc_mode`` on
       ``final.odb`` with its parasitics and the clock tree built, written
       flat by ``write_sdc``.
     - Port delays count from reference pins on the block's clock tree.
       Every register list is spelled out.
   * - Scan chain order
     - ``scan/scan_order.csv``, ``scan/scan_chains.csv``
     - ``flow/handoff/scan_order.py``, which traces every chain through both
       final netlists.
     - Instance names are those of the final netlists. The data inverts at
       each scan flop, so the order file gives each element's input polarity.
   * - BIST program
     - ``bist/bist_program.json``, ``bist/bist_diag_map.csv``
     - ``flow/handoff/bist_program.py``, from the RTL. It also writes the
       Mangalore-LQ BIST program and diagnosis map.
     - The checkerboard is a checkerboard of a logical map of an abstract
       macro.
   * - Arc list
     - ``mangalore_lq_arcs.txt``
     - ``flow/handoff/check_liberty.py`` from the three timing models.
     - A summary for reading, not a view for a tool.

Layout and abstract
-------------------

The top's die is a rectangle of 305.904 x 195.936 um with its northeast
quarter notched for the data TLB, so the notch is 152.952 x 97.968 um. The
abstract gives ``SIZE`` as the bounding box and the outline as a polygon on
``OVERLAP``, written last in the obstructions. The kit's technology LEF has
its ``OVERLAP`` layer commented out, so a reader that uses it as it is drops
the polygon with a warning (OpenROAD gives ``ODB-0176``) and keeps every other
obstruction. Add ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` to your
technology LEF if your placer is to put the data TLB in the notch. Without it
the placer sees the whole bounding box as taken, while every routing layer is
still free in the notch.

M1 to M8 are obstructed over the whole outline and nowhere in the notch. On
M4 and M5 the obstruction leaves out exactly the pin shapes, so each pin is
reached from the die edge. M8 carries the top's supply mesh under its M9
straps. M9 holds only the VDD and VSS straps, each a pin, 2 um wide in pairs
every 8.3 um, and you may route M9 between them or tie your grid to them.

The 606 signal pins stand on the edges that the specification gives them,
and none is on the notch:

=====  =====  ====  ============================================
Edge   Layer  Pins  Interfaces
=====  =====  ====  ============================================
North  M5     208   ``dsp_``, ``rt_``, ``vio_``
West   M4     226   ``lp0_``, ``lp1_``, ``lp2_``, ``sp0_``, ``sp1_``
South  M5     26    ``sn_``, ``clk``, ``rst_n``
East   M4     146   ``reg_``, scan and TAP pins, below the notch
=====  =====  ====  ============================================

The partition's abstract is not a hand-off view. The GDS holds the partition
at its four places, and the top's abstract covers it.

Timing models
-------------

Each corner is written in an OpenROAD session of its own. With the slow and
fast corners loaded in one session, a trial fast model of the partition came
out with the slow corner's voltage and close to its delays. The session reads
the top's routed database, its extracted parasitics, the kit's cell views of
that corner and the partition's model of that corner (written by the flow's
abstract stage), then the top's constraints in ``func`` mode with the clock
tree built. The constraints then leave out the input drivers, because
``write_timing_model`` would add a driver's delay to every arc.

=======  ======  ===========  ===============
Model    Kit     Voltage (V)  Temperature (C)
=======  ======  ===========  ===============
slow     SS      0.63         100
typical  TT      0.70         25
fast     FF      0.77         0
=======  ======  ===========  ===============

Every functional input is captured in a register at the pin and every output
leaves a register, so the models hold setup, hold and clock-to-output arcs
and no combinational arc:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Pins
     - Clock
     - Arcs
   * - ``dsp_``, ``rt_``, ``vio_``, ``lp0_`` to ``lp2_``, ``sp0_``, ``sp1_``,
       ``sn_`` inputs
     - ``clk``
     - setup and hold
   * - The same interfaces' outputs
     - ``clk``
     - clock to output
   * - ``reg_`` inputs and outputs
     - ``reg_clk``
     - setup and hold on the inputs, clock to output on the outputs
   * - ``tms``, ``tdi``
     - ``tck``
     - setup and hold
   * - ``trst_n``
     - ``tck``
     - setup and hold at both edges
   * - ``tdo``
     - ``tck``
     - clock to output on the falling edge
   * - ``rst_n``, ``reg_rst_n``
     - ``clk``, ``reg_clk``
     - setup only, as their hold is not checked
   * - ``scan_out``
     - ``clk``
     - clock to output, untimed in ``func``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     -
     - none, as ``func`` holds them by case analysis
   * - ``clk``, ``reg_clk``, ``tck``
     -
     - clock latency to the registers

The setup and hold values count from the clock pin and include the block's
clock tree. ``VDD`` and ``VSS`` appear as input pins without arcs. The models
cover ``func`` alone, so time scan shift and MBIST with the netlists,
parasitics and constraints of those modes.

The SRAMs (``fakeram7_256x32`` at the top, ``fakeregfile_32x46`` in each
partition) have only the kit's typical view, which every corner uses with the
10% derate of the constraints. No arc of the models passes through an SRAM,
but the internal paths behind the port registers do, so the slow and fast
models are estimates wherever an SRAM sets the timing.

Netlists
--------

``lq_bank.v`` and ``mangalore_lq.v`` are the netlists that sign-off and the
project's gate-level simulations read. The top's netlist instantiates
``lq_bank`` four times and the SRAM macros by their kit names, so a
simulation reads both netlists, the kit's cell models and a model of each
macro that matches its Liberty pins. The netlists with supplies add ``VDD``
and ``VSS`` ports and connect both to every instance, the partitions and the
macros included. Neither has the fill cells, which carry no logic. The tap
cells are in both.

Parasitics
----------

The kit's extraction rules for OpenRCX (``rcx_patterns.rules``) hold one
process corner. Every corner's SPEF of a level is therefore the same
extraction, copied from the finish stage's ``final.spef`` with one comment
line that names the corner, and all corners share the same RC. No scaling is
applied, because the kit gives no figure to scale by. The step stops if the
rules ever hold more than one corner. The top's SPEF covers the top's nets
only, so read the partition's SPEF at each instance (``u_bank0`` to
``u_bank3``) for flat timing.

Constraints
-----------

Each mode's file holds the project's constraints as sign-off reads them for
that mode, written flat. It holds the mode's clocks and case analysis
(``scan_en``, ``test_mode``, ``scan_in``), the input drivers and output loads,
the derates and every exception. Port delays keep ``-reference_pin`` on the
register nearest the mean clock arrival, as measured on the extracted clock
tree, so they go on counting from that arrival when you read the file with
the netlist and its parasitics. Every register list, such as the
``set_max_delay`` targets of the asynchronous crossings, is spelled out by
instance. The SRAM derates name the macros by the kit's library and cell
(``fakeram7_256x32/fakeram7_256x32`` at the top,
``fakeregfile_32x46/fakeregfile_32x46`` in the partition), so a tool that reads
the macros under another library name needs those lines changed.

Checks
------

Every check runs in ``make handoff`` and stops it on failure.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Check
   * - Layout
     - KLayout reads the copy. It holds one top cell, and ``lq_bank`` has
       shapes of its own and child cells with shapes, an extent within 1 um
       of the partition's abstract, and four placements that do not overlap.
       No cell is empty but the SRAMs.
   * - Abstract
     - OpenROAD reads the abstract beside the top's ``final.odb``. Its size is
       the die's bounding box. Every signal pin has the database's shape and
       layer and stands on its planned edge, and none is on the notch. VDD and
       VSS have every M9 strap of the database and nothing else. Each of M1
       to M8 is obstructed inside the outline, without overlaps or overlap
       with a pin, over exactly the outline's area less the pins on it, and
       no other layer is obstructed. The ``OVERLAP`` polygon equals the
       outline.
   * - Timing models
     - The three models name their corner, have the netlist's ports and the
       same arcs, and their mean clock to output falls from slow to typical
       to fast.
   * - Netlists
     - The netlist with supplies has the same instances, each connected as in
       ``final.v``, and every instance on ``VDD`` and ``VSS``.
   * - Parasitics
     - Each SPEF is read at its corner on the level's ``final.v``, without a
       message, and every driver with a load is annotated. The unannotated
       drivers are the clock tree's dummy loads, which drive nothing.
   * - Constraints
     - Each file is read into a new session on the level's ``final.v`` and
       SPEF without a message, and the worst 500 endpoints of every path
       group at slow and fast, setup and hold, have the slacks of the session
       that wrote it.
   * - Scan and BIST
     - Each generator stops on its own checks.

No check reads the views in a commercial tool, and neither the abstract nor
the models have been used to place or time the block in a core.
