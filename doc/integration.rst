Integrating the fracturing engine
=================================

The fracturing engine is hardened once as the flat block ``fracture_engine``
on IHP SG13G2 and placed four times on the ASIC, once per writing stripe.
Each instance takes vertex records from its stripe's pattern decompressor on
the west edge and sends shot records to the shot merger that sits in the
notch of its L-shaped outline. The register port and the scan pins are on
the north edge, which faces the dose-correction block. The ports and
registers are specified in the interface description, and the sizes are
derived in the specification.

Outline and placement
---------------------

The block is an L, notched at the south-east corner. Two revisions exist.
Revision B is revision A with a strip along the whole north edge given to the
dose-correction block, and is made from revision A's routed layout by an ECO.
Both have the same notch, the same west and notch pins, and the same pin
order on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Revision A
     - Revision B
   * - Bounding box
     - 2,090 x 2,000 um
     - 2,090 x 1,920 um
   * - Notch (x by y, from the origin)
     - 1,358.5 to 2,090 by 0 to 800 um (731.5 x 800 um)
     - the same
   * - Area of the L
     - 3,594,800 um2
     - 3,427,600 um2
   * - North edge and north pins
     - y = 2,000 um
     - y = 1,920 um

Place each instance in orientation R0 (north up), so that the notch lies at
its south-east corner. The views describe the block in R0, and the pin
coordinates below are relative to its origin at the south-west corner. The
shot merger is placed in the notch against the notch's west-facing wall,
where the shot pins are. The notch belongs to the chip: the block places no
cell, wire or supply shape in it, and the abstract leaves it free on every
layer. Every layer up to TopMetal1 is used inside the L, and TopMetal2 is
free over the whole block.

Put the instance on the 5 nm manufacturing grid. The block's routing tracks
start at its origin with a pitch of 0.48 um in x and 0.42 um in y on Metal1 to
Metal5, so an origin on a multiple of 0.48 um in x and 0.42 um in y keeps the
pins on the chip's tracks.

Pins
----

Signal pins sit on three edges. The west and notch pins are 1.0 x 0.28 um on
Metal3, one per standard-cell row (3.78 um apart). The north pins are
0.28 x 1.0 um on Metal4, 1.92 um apart. Each group runs in the order of the
table, and a bus runs from bit 0 upwards. The table is condensed from the pin
placement view (``fracture_engine_pins.csv``), which gives every pin's layer
and centre.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 42

   * - Pins, in order
     - Edge
     - Layer
     - Centres (um)
   * - ``rst_core_n``, ``clk_core``, ``vertex_valid``, ``vertex_data[47:0]``, ``vertex_ready``
     - West
     - Metal3
     - x = 0.5, y = 976.92 to 1,169.70
   * - ``shot_valid``, ``shot_data[63:0]``, ``shot_ready``
     - Notch, west-facing wall
     - Metal3
     - x = 1,358.0, y = 58.38 to 304.08
   * - ``scan_enable``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``rst_reg_n``, ``clk_reg``, ``reg_req``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - North
     - Metal4
     - x = 1,899.36 to 2,076.00, y = 1,999.5 (revision A) or 1,919.5 (revision B)

In revision B every north pin has moved south by 80 um and kept its x, its
layer and its place in the order. Every other pin is where it is in revision
A. You can therefore plan the chip routing of the north pins once and shift
it by 80 um when revision B is used.

Clocks
------

``clk_core`` is the pattern-memory controller's clock, at 135 MHz, and
enters on the west edge. You must drive it from the same source as the
pattern decompressor, because the vertex stream has no crossing. ``clk_reg``
is the 33 MHz register clock, enters on the north edge and may be
asynchronous to ``clk_core``. Inside the block the two clocks meet only in
the register port's four-phase handshake.

In scan shift both clock ports must carry the 25 MHz scan clock in phase.
Chains that pass between the two clocks' registers carry lockup latches, so
the phase relation is the only requirement.

The block is timed against the clock figures in the specification (Clocks,
resets and modes). The port budgets count from the mean clock arrival at the
block's port registers, so you must balance ``clk_core`` at each instance
with its pattern decompressor and its shot merger.

Ports and budgets
-----------------

The budgets below are the time that your side may use outside the block, in
each mode, counted from the mean clock arrival at the block's port registers.
Every port was timed with an ``sg13g2_buf_4`` driver and a 20 fF load, which
stands for one input buffer of the neighbour and about 200 um of wire. A
longer route or a weaker driver on your side comes out of your share of the
budget.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Interface
     - Clock
     - Functional mode (``func``)
     - Scan shift (``shift``, 25 MHz)
   * - Vertex stream
     - ``clk_core``
     - 3.3 ns input delay on ``vertex_valid`` and ``vertex_data``, 3.3 ns output delay for ``vertex_ready``
     - Inputs held at 0, ``vertex_ready`` not captured
   * - Shot stream
     - ``clk_core``
     - 3.0 ns output delay for ``shot_valid`` and ``shot_data``, 3.0 ns input delay on ``shot_ready``
     - ``shot_ready`` held at 0, outputs not captured
   * - Register port
     - ``clk_reg``
     - 15 ns each way
     - Inputs held at 0, outputs not captured
   * - Scan and test
     - both
     - ``scan_enable``, ``test_mode`` and ``scan_in`` held at 0, ``scan_out`` not captured
     - 15 ns each way on ``scan_in``, ``scan_enable`` and ``scan_out``, ``test_mode`` held at 1
   * - Resets
     - none
     - Asserted asynchronously, released through the block's synchronizers
     - Released well before shifting starts

In shift mode ``scan_enable`` is timed from its port to the scan enable pin
(``SCE``) of every scan flop and clock gate at the slow and fast corners, so
you may switch it between shift and capture at any time from a rising edge of
the scan clock to 15 ns after it. In functional mode it is held at 0 and is
not timed.

The budgets count from the mean clock arrival at the block's registers. That
arrival was large in release 1.0: in the run of revision A of commit fa3c64c
(``runs/closing_pass.rst``) the ``clk_core`` registers' clocks arrive 3.834
to 4.109 ns after the port at slow (mean 3.968 ns, the project's clock check on
the routed database), and the ``clk_reg`` registers' 3.974 to 4.101 ns. The Liberty views carry these
latencies in their arcs, so the chip's tree should take the block's clock
ports early by about that much when it balances the block against its
neighbours.

Release 1.1 rebuilt the clock tree. Each clock port drives one root buffer
beside its pin, so the chip's tree sees a single input. The views of revision
A under ``views/rev_a``, written by release 1.3's run of commit 21f068e (each
corner's view from a session with that corner alone), give these figures;
revision B's views carry the same clock ports. The project's clock check on
the same routed database reads the ``clk_core`` registers at 1.911 to
2.750 ns at slow, 2.178 ns on average (``runs/sides.rst``), so the chip's
tree should take the ports early by about 2.2 ns rather than release 1.0's
4 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Port
     - Corner
     - Pin capacitance (pF)
     - Clock tree path, min to max (ns)
     - Release 1.0 pin capacitance (pF)
   * - ``clk_core``
     - slow
     - 0.0299
     - 1.579 to 2.544
     - 0.3169
   * - ``clk_core``
     - typical
     - 0.0295
     - 1.042 to 1.717
     - 0.2864
   * - ``clk_core``
     - fast
     - 0.0293
     - 0.724 to 1.238
     - 0.2561
   * - ``clk_reg``
     - slow
     - 0.0218
     - 2.148 to 2.344
     - 0.0585
   * - ``clk_reg``
     - typical
     - 0.0197
     - 1.329 to 1.457
     - 0.0533
   * - ``clk_reg``
     - fast
     - 0.0177
     - 0.873 to 0.957
     - 0.0481

The upstream must hold ``vertex_valid`` and ``vertex_data`` until the
transfer, as the interface description states. The SDC view of each mode
holds exactly these constraints.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released inside the block through two flops in their own domains. Their
minimum low times are in the interface description (Resets). Note that the
core reset must also last 4 ``clk_reg`` cycles while ``clk_reg`` runs. In
test mode (``test_mode`` high) the raw reset ports drive the flops directly.

Register port and software
--------------------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``, and its steps are given in the interface description (Register
port). ``reg_rdata`` is valid only while ``reg_ack`` is high. To avoid a register write being performed twice, drop
``reg_req`` while ``rst_reg_n`` is low. A core reset returns ``LIMITS`` to its
reset value, so your software must write the limits again after it.

A lane reads ``LIMITS`` when it pops a trapezoid from its queue, which can
be well ahead of the cut. To apply new limits from a given polygon on, wait
until ``STATUS`` reads busy 0, then write ``LIMITS``, then send the polygon.
Read the counters after ``STATUS`` reads busy 0, since each counter follows
its event by a cycle.

Shot rate
---------

The block is built with one cutter lane (``LANES`` = 1, 13 SRAMs), the lane
count whose first synthesis lay nearest the planned 30,000 cells. On the
testbench's workload it sends 777 shots per 1,000 ``clk_core`` cycles, which
meets the specification's goal of at least 475 for one lane. On combs the
front end sets this rate, so a second lane does not raise it.

Power
-----

The block's supply pins are its TopMetal1 stripes: pairs of 8 um wide
``VDD`` and ``VSS`` stripes, 4 um apart, repeated every 100 um and running
north-south across the whole block. East of the notch's west wall they run
from the notch's north wall to the north edge. Connect them from the chip's TopMetal2 grid with
TopVia2 wherever your straps cross them. The block has no shape on
TopMetal2.

The specification allows a static drop of 3% per rail. Because the chip
grid's drop adds to the block's, the limit is shared between the two levels.
The block's share is 1%, measured from its own TopMetal1 pins at the power of
the testbench's workload, which leaves 2% for the chip grid down to those
pins. The block's sign-off bar stays at the specification's 3%, so the share
is held by the drop that each sign-off run reports. The run of revision A of commit fa3c64c
(``runs/signoff.rst``) measured 0.093% on ``VDD`` and 0.097% on ``VSS``.

Revision B
----------

The dose-correction block to the north grows once its larger proximity table
is approved, and revision B gives it the strip along the north edge, 4% of
revision A's height (80 um). Macros, the clock root and the clock gates lie
outside that strip in revision A already, so they do not move.

The ECO (``make revb``) starts from revision A's final database. It cuts the
die, the core and the rows at y = 1,920 um, moves each north pin south at its
own x, cuts the supply stripes and their pins back at the new edge, legalizes
the cells of the strip south with every other cell held in place, and
reroutes the changed nets. It then repairs the timing of each mode on the
extracted parasitics, reroutes and fills, and revision A's own stages write
the final database, the GDS and the views. Revision A's sources and scripts
are not changed, so ``make`` still rebuilds revision A.

The first revision B run (``runs/revb.rst``, commit 02e626a) moved 578 of
revision A's 51,156 standard cells (1.13%), all of them cells resized by the
timing repair, since the strip held none. Cells and macros fill 51.2% of
revision B's L, against 48.4% in revision A's final database. Revision B's
timing is not closed yet, and the run record lists its misses.

Hand-off views
--------------

For each revision the block is handed over with the views below, each signed
off at the same limits. ``make post-views`` writes revision A's into
``build/post/views`` and ``make revb`` writes revision B's into
``build/revb/views``. The abstract, the Liberty files, the SDC files and the
pin placement of each revision are kept in the repository, while the GDS, the
netlist and the SPEF are built and not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Use
   * - GDS (``final_eco.gds``)
     - Chip assembly. It holds the block's layers up to TopMetal1 and the SRAM layouts.
   * - Netlist (``fracture_engine.v``)
     - Chip simulation and equivalence, with scan inserted
   * - LEF abstract (``fracture_engine.lef``)
     - Chip floorplan and routing. The L is drawn as a polygon on the ``OVERLAP`` layer and the obstructions lie inside the L only, so the notch is free on every layer. The supply pins are the TopMetal1 stripes.
   * - Liberty, slow, typical and fast (``fracture_engine_CORNER.lib``)
     - Chip timing with the port budgets above. Each is written from the routed block's extracted parasitics in a session with that corner alone, from an SDC without the input drivers, so that no driver's delay is counted into the block's arcs.
   * - SPEF (``fracture_engine_CORNER.spef``)
     - The block's parasitics at each corner, for flat chip timing
   * - SDC, ``func`` and ``shift`` (``fracture_engine_MODE.sdc``)
     - The block's constraints by mode, with the reference register of the port budgets resolved
   * - Pin placement (``fracture_engine_pins.csv``)
     - Pin name, direction, layer, centre and edge, for chip routing
