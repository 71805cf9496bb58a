Fracturing engine interface
===========================

The fracturing engine takes polygons as a stream of vertex records and sends
shot records, both on ``clk_core``. A register port on ``clk_reg`` sets the
shot limits and reads the counters. Wherever two requests meet on one
address or resource, the outcome is given below, or it is stated that the
order is free. The function itself (the polygon contract, the sweep and the
cutting rule) is in the specification, and the reference model
``model/fracture.py`` computes it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 135 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 33 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-side reset, active low
   * - ``vertex_valid``
     - in
     - 1
     - ``clk_core``
     - Vertex record offered
   * - ``vertex_data``
     - in
     - 48
     - ``clk_core``
     - Vertex record
   * - ``vertex_ready``
     - out
     - 1
     - ``clk_core``
     - Block accepts a vertex
   * - ``shot_valid``
     - out
     - 1
     - ``clk_core``
     - Shot record offered
   * - ``shot_data``
     - out
     - 64
     - ``clk_core``
     - Shot record
   * - ``shot_ready``
     - in
     - 1
     - ``clk_core``
     - Shot merger accepts a shot
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``clk_reg``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     - shift
     - Scan shift enable, also forces every clock gate open
   * - ``test_mode``
     - in
     - 1
     -
     - Replaces each synchronized reset with its raw port
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs, tied low in the RTL until the chains are stitched

Either clock may run below its rated frequency. The bounds in ``clk_reg``
cycles hold at 135 and 33 MHz.

``LANES`` (1 to 3, set to 1) is the only parameter. It changes the ``ID``
register and the number of lanes that the shots are spread over.

Streams
-------

Both streams use valid/ready. A transfer takes place in a ``clk_core`` cycle
in which valid and ready are both high. Once valid is high, it stays high and
the data stays stable until the transfer. The block obeys this on the shot
port, and the upstream must obey it on the vertex port. The outcome when
``vertex_valid`` falls or ``vertex_data`` changes without a transfer is
undefined. While ``rst_core_n`` is low, and until ``vertex_ready`` rises after
it, the upstream may change or drop ``vertex_valid`` and ``vertex_data``.

Vertex records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - x
     - Unsigned x coordinate
   * - [35:18]
     - y
     - Unsigned y coordinate
   * - [36]
     - last
     - Last vertex of the polygon
   * - [47:37]
     - reserved
     - Must be 0

A polygon is the run of vertices up to and including one with ``last`` set.
It must meet the polygon contract in the specification (Polygon contract). A
polygon that breaks a checked rule is still consumed up to its last vertex,
produces no shot and increments ``MALFORMED_COUNT`` once. ``vertex_ready``
can fall at any time, for example while a polygon waits for a free vertex
buffer.

A polygon whose edges cross passes these checks and is counted in
``POLYGON_COUNT``. The sweep finds the crossing at the first event above it
and then increments ``MALFORMED_COUNT`` once. The trapezoids that end at that
event or below it are sent, and no later trapezoid is queued, so a pair still
open at that event is never sent (specification, Sweep). For example, the
polygon (0,0), (10,10), (10,0), (0,10) is found at y = 10, its last event, so
its two trapezoids are sent and both counters rise by 1. A crossing that
involves a horizontal edge is never found, so such a polygon is not counted in
``MALFORMED_COUNT`` and its trapezoids need not cover its area.

Shot records
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - x
     - Left edge of the bounding box
   * - [35:18]
     - y
     - Bottom edge of the bounding box
   * - [47:36]
     - width
     - Bounding-box width, 1 to the maximum
   * - [59:48]
     - height
     - Bounding-box height, 1 to the maximum
   * - [62:60]
     - shape
     - See below
   * - [63]
     - 0
     -

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Shape
     - Figure
   * - 0
     - Rectangle
   * - 1
     - Triangle with its right angle at the bottom left
   * - 2
     - Triangle with its right angle at the bottom right
   * - 3
     - Triangle with its right angle at the top left
   * - 4
     - Triangle with its right angle at the top right

A triangle is a 45-degree right isosceles triangle, so its width equals its
height. Shapes 5 to 7 are never sent.

Shot order
~~~~~~~~~~

Trapezoids are numbered in the order the former queues them, which is
polygon by polygon and, within a polygon, by the y of each trapezoid's top,
lowest first, and in x order at their common top among trapezoids with the
same top. A
trapezoid is queued at the event where its pair ends (specification, Sweep),
so one that reaches higher is queued after those beside it that end lower,
even when it starts below them.
Trapezoid ``i`` since the last core reset goes to lane ``i mod LANES``. A
lane sends its trapezoids in order, and the shots of one trapezoid in the
order of the cutting rule. The shot port carries the lanes' sequences merged,
and how they interleave is free. Shots of consecutive polygons can therefore
interleave too. You can check a port sequence against the model with
``is_interleaving(port, engine.lane_shots)``.

Each trapezoid is cut with exactly one limits pair, the one held in
``LIMITS`` in the cycle in which its lane pops it from the lane queue
(``pop_valid`` and ``pop_ready`` both high). A lane pops ahead of its cutter,
and at most 13 trapezoids per lane can be popped and not yet taken by the
cutter. These keep the pair that they were popped with, so a ``LIMITS``
write reaches only
the trapezoids popped after it. To change the limits between two polygons
with certainty, wait for ``STATUS`` busy 0 before the write.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable, and hold them until ``reg_ack`` rises.
2. The block performs the access on ``clk_core`` and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. You may raise ``reg_req`` for the next access
   right after the ``clk_reg`` edge at which you sample ``reg_ack`` low.

At the functional frequencies, with the port idle, ``reg_req`` raised after
the synchronized release of ``rst_reg_n`` and no reset in between,
``reg_ack`` rises within 6 ``clk_reg`` cycles of ``reg_req`` and falls within
2 ``clk_reg`` cycles of ``reg_req`` falling. The port is idle once the
previous access's acknowledge has crossed back low inside the block, which
can delay the start of an access that follows at once by a few ``clk_reg``
cycles. At 135 MHz on ``clk_core`` and 33 MHz on ``clk_reg``, the bound also
holds for an access raised in the cycle after ``reg_ack`` is seen low.

The access is performed in one ``clk_core`` cycle. A read returns the
register's value in that cycle, and a write takes effect at the end of it.

``clk_reg`` may stop while ``reg_req`` and ``reg_ack`` are both low.

Registers
~~~~~~~~~

Registers are 32 bits at word addresses. Counters are 32 bits, wrap, and are
cleared only by ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 16 45

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4652_0001
     - 0x4652_0000 plus ``LANES``
   * - 0x01
     - ``LIMITS``
     - RW
     - 0x0000_0FFF
     - [11:0] maximum shot size M, [27:16] minimum width m, other bits 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000_0004
     - [0] busy, [1] a vertex buffer holds a polygon, or part of one, that the edge sorter has not yet read, [2] no shot waits in the shot FIFO, its bypass or the port register
   * - 0x03
     - ``POLYGON_COUNT``
     - RO
     - 0
     - Polygons that pass the loader's checks
   * - 0x04
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - Polygons dropped for a broken rule, and polygons whose edges cross
   * - 0x05
     - ``TRAPEZOID_COUNT``
     - RO
     - 0
     - Trapezoids queued to the lanes
   * - 0x06
     - ``SHOT_COUNT``
     - RO
     - 0
     - Shots transferred on the shot port
   * - 0x07
     - ``NARROW_COUNT``
     - RO
     - 0
     - Shots whose width or height is below m
   * - 0x08
     - ``LIMIT_REJECT_COUNT``
     - RO
     - 0
     - Ignored ``LIMITS`` writes
   * - others
     -
     -
     - 0
     - Read as 0

Writes to read-only registers and to unmapped addresses are ignored and
counted nowhere.

A ``LIMITS`` write is legal when ``M >= 1`` and ``m <= (M + 1) >> 1``. A legal
write stores M and m, and bits outside the two fields are dropped. An illegal
write leaves ``LIMITS`` unchanged and increments ``LIMIT_REJECT_COUNT`` once.

A shot below m is sent and counted in ``NARROW_COUNT``. Apart from narrow
figures, this happens only to a parallelogram with sloped sides for which no
slice count keeps every shot at m or above. A narrow figure is a trapezoid
less than m wide at its top or its bottom, or less than m high. The
specification (Cutting) gives the slice count and this exception.

``STATUS.busy`` is 1 while any accepted vertex has not yet led to its
polygon's last shot transfer or to the polygon's drop, including a polygon
that is only partly loaded. For a polygon whose edges cross, busy stays 1
until the sweep has passed its last event.

The event pulses are registered ahead of the counters, so a counter
increments at the end of the cycle after its event. A read performed in the
cycle of an event or in the cycle after returns the count without that
event, and a read performed two or more cycles after it includes it. Every
access that follows a ``STATUS`` read returning busy 0 sees each counter at
its final value for the vertices accepted so far, and these values equal the
reference model's.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``LIMITS`` write performed in the cycle in which a lane pops a trapezoid
     - The lane uses the old pair for that trapezoid. Trapezoids popped from the next cycle on use the new pair.
   * - ``LIMITS`` write while a polygon is being cut
     - Each trapezoid is cut with one pair. Within a lane, every trapezoid popped up to the write's cycle uses the old pair, including those popped and not yet cut, and every later one the new pair. Which trapezoids of other lanes fall on each side depends on timing and is free.
   * - Counter read performed in the cycle of an event or in the cycle after
     - The read returns the count without that event, which is counted at the end of the cycle after it. No event is lost.
   * - The loader drops a polygon in the cycle in which the sweep finds a crossing in another
     - ``MALFORMED_COUNT`` rises by 2.
   * - Narrow shots from two or three lanes in one cycle
     - ``NARROW_COUNT`` rises by the number of narrow shots.
   * - Illegal ``LIMITS`` write
     - Ignored, and ``LIMIT_REJECT_COUNT`` rises by 1 for each time the access is performed (see the resets below).
   * - Shots of two lanes ready in one cycle
     - The merge takes them round-robin. The port order across lanes is free, and within a lane it is fixed.
   * - ``vertex_valid`` high during ``rst_core_n`` or before ``vertex_ready`` rises after it
     - No transfer. ``vertex_ready`` is low while ``rst_core_n`` is low and until the synchronized release, 2 ``clk_core`` edges after ``rst_core_n`` rises, and can rise in any later cycle.
   * - ``shot_ready`` low with ``shot_valid`` high
     - ``shot_valid`` and ``shot_data`` hold until the transfer.
   * - ``reg_req`` high during ``rst_reg_n``
     - No access starts and ``reg_ack`` is low. The request is taken after the synchronized release, 2 ``clk_reg`` edges after ``rst_reg_n`` rises.

Resets
------

Each reset is asserted asynchronously and released through two flops in its
own domain. In test mode the raw port is used instead, with no release delay.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Traffic
     - Register access in flight
   * - ``rst_core_n`` alone
     - All ``clk_core`` state clears. Polygons, trapezoids and shots in flight are lost, ``LIMITS`` returns to 0x0000_0FFF and every counter clears. ``vertex_ready`` and ``shot_valid`` are low. After the reset, the next vertex accepted starts a new polygon, and lane assignment restarts at lane 0.
     - An access whose acknowledge the ``clk_reg`` side has not yet seen is performed again after the reset, so a read returns the value after the reset and a write takes effect after it. An access whose acknowledge was seen completes with the data read before the reset. A write performed before the reset is undone by the reset, so you must write ``LIMITS`` again after every core reset.
   * - ``rst_reg_n`` alone
     - Vertex and shot traffic, ``LIMITS`` and the counters are not affected.
     - Only the ``clk_reg`` side of the port clears and ``reg_ack`` is low. An access that reached ``clk_core`` is performed once, and one that had not is not performed. Neither is acknowledged. If ``reg_req`` is still high when the reset ends, the port takes it as a new access and performs it again.
   * - Both together
     - As ``rst_core_n`` alone.
     - The access is lost and not acknowledged. If ``reg_req`` is still high when both resets end, it is performed once as a new access.

When a core reset falls while an acknowledge is crossing to ``clk_reg``,
either outcome of the first row can occur, and the read data is then the
value from before the reset or from after it, never a mix of the two. When
``rst_reg_n`` falls while a request is crossing to ``clk_core``, the access
is either performed once or not at all. A request reaches ``clk_core`` at the
first ``clk_core`` edge after the ``clk_reg`` edge at which the idle port
first samples ``reg_req`` high. A register reset that falls before that
``clk_core`` edge withdraws the access, and one that falls after it lets it be
performed once. The testbench should accept either
outcome in these windows and check the register afterwards.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles and, while ``clk_reg`` runs, 4 ``clk_reg`` cycles (121.2 ns)
     - Every ``clk_core`` pipeline, and the read-data capture of an acknowledge already crossing to ``clk_reg``
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (121.2 ns)
     - The ``clk_reg`` side of the port, and the fall of the core's acknowledge to a request that the reset withdrew

The ``clk_reg`` term of the core reset is there because the ``clk_reg`` side
copies the core's read data up to three ``clk_reg`` cycles after the core
raised its acknowledge. A shorter core reset lets the core perform the same
access again while that copy is in progress, so the copied word could mix two
values. Both resets may be asserted and released in any order and in any
cycle of a transfer between the clocks.

Test mode
---------

With ``test_mode`` high, each synchronized reset is replaced by its raw port.
With ``scan_enable`` high, every clock gate is open and the flops form eight
scan chains between ``scan_in`` and ``scan_out``. Neither stream nor the
register port is defined during scan shift.
