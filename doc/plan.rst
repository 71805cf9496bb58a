Fracturing engine specification
===============================

The fracturing engine (``fracture_engine``) turns polygons into shots for one
writing stripe of a variable-shaped-beam mask writer. Polygons arrive from the
pattern decompressor as vertex records. The engine sweeps each polygon in y
into trapezoids, and cutter lanes cut every trapezoid into rectangles and
45-degree right triangles that fit the programmed maximum shot size. Shot
records leave for the shot merger in the notch of the block's L-shaped
outline. The ASIC carries four engines, one per stripe, and this block is
hardened once on IHP SG13G2 as one flat level. Because there is no hierarchy
below it, the block's own timing is its flat timing.

The ports, records and registers are specified bit by bit in the interface
description (``doc/interface.rst``).

Function
--------

The engine is a pipeline of units, each with its own clock gate. The number of
cutter lanes is the top's parameter ``LANES``, which accepts 1 to 3 and is set
to the value whose first synthesis lies nearest 30,000 cells. That value is 1
(see Lane count).

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 42

   * - Unit
     - Module
     - Memories
     - Job
   * - Vertex loader
     - ``vertex_loader``
     - 2 x 256x48
     - Loads one polygon into one buffer while the other is fractured, and checks the polygon contract
   * - Edge sorter
     - ``edge_sorter``
     - 4 x 64x64
     - Forms one edge per straight side, drops horizontal ones and links each edge into the y-ordered event list
   * - Active-edge updater
     - ``active_edge_updater``
     - 4 x 64x64
     - Keeps the x-ordered active-edge table, inserting and retiring edges at each event
   * - Trapezoid former
     - ``trapezoid_former``
     - none
     - Pairs active edges by the even-odd rule and writes each trapezoid as two words to a lane queue
   * - Lane queue
     - ``lane_queue``
     - 1 x 256x48 per lane
     - Holds 128 trapezoids for its lane
   * - Cutter lane
     - ``cutter_lane``
     - none
     - Cuts a trapezoid into shots with evenly spaced cuts
   * - Shot output
     - ``shot_output``
     - 2 x 256x64
     - Merges the lanes round-robin into a 512-entry FIFO with a bypass, and drives the shot port
   * - Register port
     - ``register_port``, ``control_registers``
     - none
     - Request/acknowledge port on ``clk_reg``, and the limits, counters and status on ``clk_core``

At one lane the block holds 13 SRAMs: three 256x48 (two vertex buffers and one
lane queue), eight 64x64 and two 256x64. Each further lane adds one 256x48.
SRAMs, clock gates and synchronizers
are used only through the wrappers ``sram_256x48``, ``sram_64x64``,
``sram_256x64``, ``clock_gate``, ``sync_bits`` and ``reset_sync``.

Records
~~~~~~~

Coordinates are 18-bit unsigned address units within the stripe, and shot
sizes are 12 bits. The record widths follow from the SRAM words.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Record
     - Width
     - Fields
   * - Vertex
     - 48
     - x, y, last-vertex flag, reserved bits that must be zero
   * - Edge (event list)
     - 64
     - y start, y end, x at y start, slope code, link to the next event (bank and index)
   * - Active edge
     - 64
     - 19-bit intercept, y end, slope code, links to the next entry and to the one after it, and half of the pair's start y (the high 9 bits in the left edge's entry, the low 9 bits in the right edge's)
   * - Trapezoid
     - 2 x 48
     - y bottom, y top, x left and x right at y bottom, both slope codes
   * - Shot
     - 64
     - x, y, width, height, 3-bit shape

The slope code is 0 for 135 degrees (x falls as y rises), 1 for vertical and
2 for 45 degrees, so that the tie order of the active-edge table is numeric.
The bit layouts of the vertex, trapezoid and shot records are in the interface
description. The edge and active-edge layouts belong to the front-end RTL.
The fields that a walk compares and the links that it follows occupy the
middle bits of each word, nearest the SRAM address pins at the middle of the
pin edge.

An event-list slot (8 bits, bank in [7:6] and index in [5:0]) is also its
edge's slot in the active-edge table. A slot is freed only when its edge
retires from the table, so the table needs no free list of its own.

Polygon contract
~~~~~~~~~~~~~~~~

A polygon has 3 to 256 vertices, and its last vertex is flagged. The closing
edge runs from the last vertex back to the first. Every edge runs at 0, 45, 90
or 135 degrees, which means ``dx == 0``, ``dy == 0`` or ``|dx| == |dy|``. A
zero-length edge is allowed and is dropped as horizontal. A vertex may lie
inside a straight side, and a vertex may repeat. Neither changes the figure,
so neither changes its trapezoids or shots. Reserved bits are
zero. The polygon must be simple, which means that its edges meet only at
shared vertices. A polygon that passes through one point twice has touching
edges.

The loader checks every rule except simplicity. A polygon that breaks a
checked rule is consumed up to its flagged last vertex, however long it is,
produces no trapezoid and increments ``MALFORMED_COUNT`` once. Crossing edges
are found later by the sweep (see Sweep), which also counts them in
``MALFORMED_COUNT``. The result for a polygon with touching edges is
undefined. Polygons are
fractured in arrival order, but shots of consecutive polygons can interleave
at the shot port.

Sweep
~~~~~

The edge sorter forms one edge from each straight side of the outline.
Consecutive steps that run the same way along one line form one edge, so a
vertex inside a side or a repeated vertex does not end it, and the steps on
either side of the first vertex form one edge when the first vertex lies
inside a side. A horizontal step of nonzero length parts two edges. Each
non-horizontal edge is kept with ``y_start < y_end``, its x at
``y_start`` and its slope code. The events are the distinct values of all
``y_start`` and ``y_end``. At each event the edges that end there retire from
the active-edge table, and the edges that start there are merged in by x at
the event. Edges with equal x are ordered by slope code (135, vertical, 45),
which is their order just above the event. The table therefore holds the
edges with ``y_start <= Y < y_end`` just above event ``Y``, ordered by x.

The former pairs the table's edges at positions (0,1), (2,3) and so on by the
even-odd rule, and a pair is its two edges. A pair forms at the event after
which its two edges stand together at an even position of the table. It
continues through a later event when neither of its edges ends there and the
two still stand together at an even position of the new table. Edges inserted
or retired elsewhere can move it by an even number of positions. At the first
event through which a pair does not continue, it gives one trapezoid from the
event at which it formed (``y_bottom``) to this event (``y_top``), with each
edge's x at ``y_bottom`` and its slope. A pair whose width is zero at both
ends is dropped.

At each event the trapezoids that end there are formed in the order of the
table below the event, which is their x order at the event. Trapezoids
therefore leave the former by their top, lowest first, and in x order at
their common top among those with the same top.
For a simple polygon the result is the same as pairing the sorted edges of
each band between two consecutive events, where a trapezoid is a maximal run
of consecutive bands in which the same two edges form a pair.

As an example, the U (0,0), (300,0), (300,101), (200,101), (200,50), (100,50),
(100,100), (0,100) has events at y = 0, 50, 100 and 101. It gives the base
from 0 to 50, then the left arm from 50 to 100, and then the right arm from 50
to 101. The right arm's pair continues through y = 100, because only the left
arm's edges end there.

The pass at each event also checks the table's order. Each entry's x at the
event is compared with that of the entry before it. Two edges that cross
below the event are out of x order at it, and an out-of-order pair anywhere
in an ordered list implies an out-of-order pair of neighbours, so one compare
per entry finds every crossing of two non-horizontal edges. Edges that cross
exactly at an event have equal x there and are found at the next event, and
until then the table keeps their order from below the crossing. Horizontal
edges are not in the table, so a crossing that involves a horizontal edge is
never found. Such a polygon is not counted in ``MALFORMED_COUNT``, and its
trapezoids are formed by the same rule, so they need not cover its area.

A polygon with crossing edges increments ``MALFORMED_COUNT`` once, at the
first event where two neighbours are out of order. It has passed the loader,
so it is counted in ``POLYGON_COUNT`` as well. The trapezoids that end at
that event or below it are queued and sent. No trapezoid is formed at a later
event, so a pair that is still open at that event is never sent. A pair whose
own edges cross gives a trapezoid that is narrower than zero at its top, and
the shots of such a trapezoid are undefined.

Walks
~~~~~

Both lists are linked lists spread over four SRAM banks. A walk step takes two
``clk_core`` cycles. In the first, one bank is read and its output is
registered beside the bank's pins. In the second, the next bank and index
are taken from the registered entry's link and presented to the SRAM address
pins. No logic may sit between the SRAM data pins and the capture register,
because the SRAM's clock-to-output uses most of the cycle (see Sizes and
margins). The event-list walk reads the linked entry whether or not it
advances, holds the registered entry for one more cycle and compares its key
in the cycle that follows, the other walk's phase, so that the compare
starts from a register and not from the bank select; its decision only
chooses where the new edge is linked, and a write that follows goes out in
the sorter's next cycle as before. The active-edge walk keeps the compare of
its candidate's y start with the current event in a register, updated from
the next values of both.

A walk uses its bank group only in alternate cycles, so two walks share each
group on opposite phases. On the event list, the edge sorter builds polygon
k+1 while the active-edge updater reads polygon k. Both lists live in the
same 256 entries with one free-slot map. The event list is ordered by y
start, then x start, then slope code. An insertion starts from the previous
insertion point when the new key is not smaller, because consecutive edges of
a polygon have nearby y. A side that starts at the first vertex is linked
last, after the closing step, because the side that reaches the first vertex
may join it. Its insertion can walk most of the list (129 entries in 262
cycles is the longest in the front-end unit test).

The active-edge table stores each edge's intercept, which is x for a vertical
edge, x - y + 2^18 at 45 degrees and x + y at 135 degrees, so that every
intercept is a 19-bit unsigned number. An edge's x at the
current y is then one addition away, and a compare against a new edge needs no
adder in the walk, because the new edge's x, x - y + 2^18 and x + y are computed once
and the entry's slope code selects the one to compare with.

At each event the table is walked in one pass. The pass forms the trapezoids
of the pairs that end at the event and applies the event's retires and
inserts for the band above, rewriting the links of entries behind it and the
start of every pair that forms there. No other walk
touches the table, so a pass that stalls on a full lane queue holds its place
and finds its links unchanged.

Each entry links to the next entry and to the one after it. The pass runs two
walks on the two phases of the step, one over the left edges (even positions)
and one over the right edges (odd positions), each following the link to the
entry after next. One trapezoid is therefore formed per walk step, which is
one every two cycles.

Cutting
~~~~~~~

The limits are the maximum shot size ``M`` and the minimum shot width ``m``,
held together in the ``LIMITS`` register. A pair is legal when ``M >= 1`` and
``m <= ceil(M/2)``. A write of an illegal pair is ignored and counted in
``LIMIT_REJECT_COUNT``. Even cuts can always meet a legal pair on a figure
wider than ``M``, because every piece is then at least half of ``M``. A lane
reads ``LIMITS`` once per trapezoid, when it pops the trapezoid from its queue,
so a write in mid-polygon never mixes two pairs within a trapezoid.

A trapezoid has height ``h = y_top - y_bottom``, base width
``w0 = x_right - x_left`` and slope directions ``dl`` and ``dr`` (-1, 0 and +1
for codes 0, 1 and 2). The cutter works as follows.

1. The slice cap ``S`` is ``M``, except for a parallelogram with sloped sides
   (``dl == dr != 0``). There it is ``min(M, w0 - m)`` when ``w0 >= 2m``, so
   that the rectangle left between the two triangles is at least ``m`` wide,
   and ``min(M, w0)`` when ``w0 < 2m``.
2. The height is cut into ``n_y = ceil(h/S)`` slices. With
   ``q = floor(h/n_y)`` and ``r = h mod n_y``, slice ``k`` has height
   ``s_k = q + 1`` for ``k < r`` and ``q`` otherwise. Slices run bottom to
   top.
3. At the bottom of slice ``k`` (``y_k``), the edges lie at
   ``a0 = x_left + dl*(y_k - y_bottom)`` and
   ``b0 = x_right + dr*(y_k - y_bottom)``.
4. A sloped left edge gives a triangle of size ``s_k``. For ``dl = +1`` it is
   placed at ``x = a0`` with shape 2 (right angle bottom-right). For
   ``dl = -1`` it is placed at ``x = a0 - s_k`` with shape 4 (top-right).
5. The rectangle runs from ``a0 + s_k`` (or ``a0`` when ``dl`` is not +1) to
   ``b0 - s_k`` (or ``b0`` when ``dr`` is not -1). A width ``W > 0`` is cut
   into ``n_x = ceil(W/M)`` pieces of ``floor(W/n_x)``, the first
   ``W mod n_x`` of them one wider, left to right, each ``s_k`` high.
6. A sloped right edge gives a triangle of size ``s_k``. For ``dr = +1`` it
   is placed at ``x = b0`` with shape 3 (top-left). For ``dr = -1`` it is
   placed at ``x = b0 - s_k`` with shape 1 (bottom-left).

Within a slice the shots leave in the order left triangle, rectangle pieces,
right triangle. Every shot fits ``M`` in both dimensions. Every shot whose
width or height is below ``m`` is sent and increments ``NARROW_COUNT`` once.
The cutter never sends a figure whole when it is larger than ``M``.

On a sloped parallelogram with ``w0 >= 2m``, ``n_y`` is the smallest count
whose slices fit ``S``, and a larger count only makes the slices lower. If its
lowest slice is at least ``m``, every shot is at least ``m`` in both
dimensions, and otherwise no slice count keeps both the slices and the
rectangles at ``m`` or above. Below ``2m`` every rectangle is narrower than
``m``, so only slices exactly ``w0`` high, which leave no rectangle, can meet
the minimum. Where no count exists, the parallelogram is cut by the same
rule, and each shot below ``m`` is counted in ``NARROW_COUNT``. At limits
100/50, for example, a parallelogram 100 wide and 150 high is cut into three
slices of 50 with rectangles 50 wide, while one 100 wide and 51 high has no
legal count and is cut into slices of 26 and 25.

Apart from these parallelograms, a shot falls below ``m`` only when its
trapezoid is less than ``m`` wide at its top or its bottom, or less than
``m`` high.

The reference model (``model/fracture.py``) implements the contract, the
sweep and this cutting rule, and the lanes must agree with it exactly.

Lanes and shot output
~~~~~~~~~~~~~~~~~~~~~

The former assigns trapezoids to lanes round-robin, lane 0 first after a
reset, and waits when that lane's queue is full. It writes each trapezoid as
two words (word 0 first) that are never interleaved with another trapezoid's
words. A lane pops a trapezoid from its queue in a cycle in which
``pop_valid`` and ``pop_ready`` are both high, and reads ``LIMITS`` in that
cycle. The popped trapezoid then passes through the lane's staging register,
the slice-height division, a record FIFO of 5, the first slice's width
division and a figure FIFO of 6. The cutter takes its first slice only after
both divisions and only when the lane has sent, or is sending in that cycle,
the last shot of the previous trapezoid. At most 13 trapezoids per lane can
therefore be popped and not yet taken by the cutter. A lane takes a
trapezoid at most every four cycles and emits at most one shot per cycle.

The shot output merges the lanes round-robin into a 512-entry FIFO of two
256x64 SRAMs. A bypass register stage lets a shot reach the port within a few
cycles when the FIFO is empty.

Rates
~~~~~

The rate is set by the slowest of four stages. With ``N`` shots per
trapezoid and ``L`` lanes, in shots per ``clk_core`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stage
     - Rate
     - Reason
   * - Shot port
     - 1
     - One transfer per cycle
   * - Lanes
     - ``L * N / max(4, N)``
     - A trapezoid holds its lane for ``max(4, N)`` cycles
   * - Former
     - ``N / 2``
     - One trapezoid per two-cycle walk step within a band
   * - Front end
     - ``N * T / C``
     - ``T`` trapezoids per polygon, ``C`` cycles per polygon

Two lanes therefore reach one shot per cycle on trapezoids of two or more
shots, and one lane reaches half of that. A third lane raises the rate only
on single-shot trapezoids, up to the former's one trapezoid per two cycles.
At the full rate each lane queue's single port serves two writes and two
reads per trapezoid, so it is busy in every cycle and its schedule must not
lose a slot.

The cycles per polygon ``C`` follow from the front-end steps, whose costs
the front-end unit test (``tests/unit/front``) measures on the RTL. The
Measured figures section gives each cost: loading a vertex, sorting an edge
without and with a walk, an event pass fitted over every pass of the unit
test, a pass on a wide table whose inserts are prefetched, and an insert when
the event-list walk falls behind, which happens because that walk delivers
one record per two cycles. An edge that arrives in an empty edge buffer
starts one cycle later (two with the bank phase), except for the first edge
of a polygon, because the sorter registers its start compares a cycle ahead.
Within a band the former makes one trapezoid per two cycles. The updater
spends no cycle per polygon beyond its passes, and the three steps overlap on
consecutive polygons, so ``C = max(n, sum of sort costs, sum of pass costs)``
for ``n`` vertices. In the testbench's small run, small polygons back to back
finish about one every 16 cycles (the small-figure rate in the Measured
figures section).

The sustained goal is 475 shots per 1,000 ``clk_core`` cycles on the
testbench's workload run, which feeds combs. One lane takes a trapezoid every
four cycles, which is 500 shots per 1,000 cycles on figures of two shots, and
the goal allows 5% below that. The workload's trapezoids hold 2 to 16 shots,
because a pair runs on through the events of its neighbours, so the lane is
not what bounds its rate.

Lane count
~~~~~~~~~~

The first synthesis (``runs/synthesis.rst``, ``runs/cell_counts.csv``) gave
these counts, with buffers and tie cells aside.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20

   * - ``LANES``
     - Cells
     - SRAMs
   * - 1
     - 34,078
     - 13
   * - 2
     - 45,722
     - 14
   * - 3
     - 57,181
     - 15

The value nearest 30,000 cells is 1, so ``LANES`` is set to 1. The workload
run gives 777 shots per 1,000 cycles at one lane and 777 at two
(``scripts/lanes_scaling.sh``), which meets the goal of 475. The front end
sets the rate at both lane counts, because the comb's insert pass waits on
the event-list walk's one record per two cycles. A higher rate on combs needs
an insert pass that is not bound by that walk. The back-end unit test holds
the lanes themselves to their take every four cycles, with 501 shots per
1,000 cycles at one lane and 1,000 at two on two-shot rectangles, and fails
below 475 and 950.

First-shot bound
~~~~~~~~~~~~~~~~

A trapezoid enters its lane when the lane pops it from its queue. Its first
shot must leave the shot port at most 12 ``clk_core`` cycles after that pop.
The bound applies to a trapezoid popped while its lane holds no earlier
trapezoid and no earlier shot waits in the merge or the shot FIFO, with
``shot_ready`` high from the pop to the first shot. The wait behind an earlier
trapezoid of the same lane lies outside the bound.

The block misses this bound. On an idle lane the first shot leaves the port
45 cycles after the pop, because the trapezoid passes the lane's 18-stage
divider twice, for the slice height and then for the first slice's width,
before the cutter takes it. The testbench's ``first_shot`` run
(``tb/run.sh -- +test=first_shot``) measures this on two rectangles sent into
an idle block and fails on it. The miss is listed as open.

An assertion in the RTL counts from the same pop under the same condition and
fails when the first shot takes longer than the measured figure plus one cycle
per lane, which leaves room for a later trapezoid at the divider and for the
other lanes at the merge. The deliberate fault
``tests/faults/first_shot_hold.patch``, which holds a lane's first shot back,
trips it in the review run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 22 22

   * - Clock
     - Edge
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - west
     - 135 MHz (7.407 ns)
     - 25 MHz (40 ns)
     - 0.222 ns, 0.05 ns
   * - ``clk_reg``
     - north
     - 33 MHz (30.303 ns), asynchronous to ``clk_core``
     - 25 MHz, in phase with ``clk_core``
     - 0.909 ns, 0.05 ns

``clk_core`` is the pattern-memory controller's clock, shared so that vertex
data needs no crossing. Setup uncertainty is 3% of each period (1.2 ns in
shift) and hold uncertainty is 50 ps. Derates are 5% early and late. Setup is
closed at ``slow_1p08V_125C`` and hold at ``slow_1p08V_125C`` and
``fast_1p32V_m40C``.

Each clock has an active-low reset (``rst_core_n``, ``rst_reg_n``), asserted
asynchronously and released through a two-flop ``reset_sync`` in its own
domain. In test mode (``test_mode`` high) each synchronized reset is replaced
by its raw port. The register port crosses between the clocks with a
four-phase level handshake, because a toggle handshake reads a reset of one
side as a new request. Only the request and acknowledge flops of the crossing
are reset. The address, write flag, write data and read data registers have
no reset, so a handshake that one reset cuts short still carries the
requester's values. What each reset alone does to traffic and to a register
access in flight, and each reset's minimum length, are given in the interface
description.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
25 MHz scan clock.

Clock gating
~~~~~~~~~~~~

Each unit's registers sit behind a ``clock_gate`` (``sg13g2_slgcp_1``) whose
enable is the unit's activity, derived from ungated inputs and the unit's
state so that the unit always wakes up. ``SCE`` is on ``scan_enable``. There
is no latch, no clock mux other than the gate, and no combinational loop.
Every flop has an asynchronous active-low reset or none.

Every register has exactly one gate between the clock root and its clock pin.
The entries and the head of a register FIFO have gates of their own, and each
of those takes the AND of the unit's enable and its own, and is clocked from
the root rather than from the unit's gate. Two gates in series would add a
gate's delay and a branch level to every register behind them, which the
tree can only balance with delay cells on every other branch.

Clock tree
~~~~~~~~~~

Each clock port drives one root buffer beside its pin, so the chip's tree
sees one input pin and a short wire. The ``clk_core`` pin faces the vertex
buffer, so its root stands just clear of the SRAM's halo, and the ``clk_reg``
pin lies in the north strip, so its root stands just south of the strip.

The trunk is built level by level rather than by the tree builder. A buffer at
the centre of the clock's sinks takes the root's wire, and each level below it
splits its group into four groups of equal count, with a buffer at the centre
of each, until a group holds at most eight sinks. Every gate copy, gate
stand-in and ungated SRAM therefore lies the same number of buffers below the
root. Each gate is copied by region, so that a copy serves at most 48
registers within 150 um and is placed at their centre. Registers without a
gate are grouped in the same way behind a stand-in buffer in the gate's place.

Below each gate copy or stand-in, a drive buffer beside it feeds leaf buffers,
and each leaf buffer takes at most eight registers within 100 um, which the
kit's fanout limit of 8 requires on clock nets too. Leaves start as
``sg13g2_buf_4``, the cell sized for eight register clock pins and their wire.
The branches are then trimmed by drive strength on the placed wires. Each
trunk level from the top, then each drive buffer and each leaf buffer, steps
one size down where its registers are early and one size up where they are
late, with drive and leaf buffers between sizes 2 and 8. No branch holds more
than two single-load buffers in a row, and no delay chain is added after the
tree is built. SRAM clock pins keep a gate copy of their own with no branch
below it, so that they are clocked early.

The placed wires cannot show the wires that the router gives the clock nets.
On the first routed database the block's global route took the trunk's
northern nets round the SRAM rows, and the northern branches reached their
gate copies up to 1 ns after the southern ones; routed again alone, with
every other net's wires in place, the same nets ran straight. After the
routed ECO, the closing pass therefore takes the wires off every clock net and
routes the clock tree again, then trims the same buffers once more on that
route's extraction, from the trunk down, toward a goal 0.8 of the way up the
registers' sorted arrivals: trunk buffers between sizes 4 and 16 and drive
buffers between 1 and 8 step down where their registers are early (unless
their latest register already lies more than 0.45 ns past the goal, and a step
that takes it past that is undone) and up where late, each buffer in one
direction only, and leaf buffers only step up, to size 8 at most, so that no
register clock pin gets a slower edge; the slew repair that follows may still
take a leaf or drive buffer to size 16 where a register clock pin's edge is
over the bar. A resized buffer keeps its place in the tree and adds no cell.
The route stage then reroutes the nets of every
resized cell, and a settle pass repairs clock-pin slew, setup by sizing and
hold on the extraction of that route, without trimming again. A last stage
takes the wires off the nets of paths still below +0.02 ns whose route runs
more than twice their pins' spread plus 150 um, and routes them alone with
every other net's wires in place, so that a net that the settle route took
round the far end of an SRAM bank can take the short way.

In ``shift`` one tester clock drives both ports, and ``clk_reg``'s 72 registers
lie near its port. Its root and trunk centre are delay cells
(``sg13g2_dlygate4sd3_1``), which bring its insertion delay near
``clk_core``'s, and its drive and leaf buffers are trimmed to ``clk_core``'s
median. Its four ungated registers hang below a stand-in buffer, which is
faster than the port gate's ``sg13g2_slgcp_1``; the routed trim gives that
stand-in alone delay cells (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1``, which have a buffer's pins) as sizes below
``sg13g2_buf_1``, toward the median of ``clk_reg``'s registers, so that a
delay cell stands in the gate's place and its drive buffer stays a buffer.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Clock tree target, slow corner unless stated
     - Bar
   * - ``clk_core`` insertion delay to any register in ``func``
     - 2.0 ns
   * - Skew within each clock, both modes
     - 0.300 ns
   * - Clock-pin slew
     - 150 ps
   * - Single-load buffers in a row in any branch
     - 2
   * - Clock network power on the workload, typical
     - 29 mW
   * - Setup and hold slack, every mode and corner, signed off
     - +0.033 ns, release 1.0's

Scan
~~~~

The design has full scan in eight chains whose lengths are within 10% of each
other. The RTL ties ``scan_out`` low. Scan flops are substituted before
placement, and the chains are stitched by placement after global placement,
with a lockup latch where a chain passes from one clock's registers to the
other's. The chain length is the flop count divided by eight.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 20

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget (outside the block)
   * - Vertex stream
     - ``vertex_valid``, ``vertex_data[47:0]`` in, ``vertex_ready`` out
     - west
     - ``clk_core``
     - 3.3 ns in, 3.3 ns out
   * - Shot stream
     - ``shot_valid``, ``shot_data[63:0]`` out, ``shot_ready`` in
     - notch, west-facing wall
     - ``clk_core``
     - 3.0 ns out, 3.0 ns in
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - north
     - ``clk_reg``
     - 15 ns each way
   * - Scan
     - ``scan_enable``, ``scan_in[7:0]``, ``test_mode`` in, ``scan_out[7:0]`` out
     - north
     - both, in ``shift``
     - 15 ns each way
   * - Clocks and resets
     - ``clk_core``, ``rst_core_n``
     - west
     -
     - asynchronous reset
   * -
     - ``clk_reg``, ``rst_reg_n``
     - north
     -
     - asynchronous reset

The return signal of each stream (``vertex_ready``, ``shot_ready``) uses the
stream's own budget. Every port is driven by ``sg13g2_buf_4`` and loaded with
20 fF, which covers a neighbour's input buffer and about 200 um of wire.
Budgets count from the mean clock arrival at the port registers.

The time left inside the block for a port path is the period less the
outside budget and the setup uncertainty, before the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Path
     - Period
     - Outside
     - Left inside
   * - Vertex input to register
     - 7.407 ns
     - 3.3 ns
     - 3.885 ns
   * - Register to shot output
     - 7.407 ns
     - 3.0 ns
     - 4.185 ns
   * - Register port, each way
     - 30.303 ns
     - 15 ns
     - 14.394 ns
   * - Scan, each way (shift)
     - 40 ns
     - 15 ns
     - 23.8 ns

Floorplan
---------

The outline is an L, notched at the south-east corner for the shot merger.
The notch is 35% of the width by 40% of the height. The die is drawn as a
polygon. The outline is fixed at RTL freeze for 50% utilization of the L's
area (see Outline). At one lane the north-east arm holds LQ0 alone.

::

  y=H  +--------------------------------------------------------------+
       |  north strip, 4% of H: no macro, clock root or clock gate     |
       |  [EL0 R0]                 [EL1 R0]                   register |
       |  ------ event-list walk channel ------                port and |
       |  [EL2 MX]                 [EL3 MX]                   scan     |
       |  [AET0 R0]                [AET1 R0]                           |
       |  ------ active-edge walk channel, former ------               |
       |  [AET2 MX]                [AET3 MX]                           |
  west |  [VB1 R0]                                                     |
  edge |  -- vertex loader --      former, lane         -- lane --     |
       |  [VB0 MX]                                      [LQ0 MX]       |
  0.4H |                                  inner  +---------------------+
       |        lane, shot merge           corner|
       |         [FIFO1 R0]                      |  notch: shot merger
       |   ------ shot FIFO, output stage ------ |<- shot port
       |         [FIFO0 MX]                      |
  y=0  +-----------------------------------------+
      x=0                                      0.65W                   W

SRAM pins lie along one long edge, and the SRAMs block Metal1 to Metal4.
Every macro is therefore a horizontal strip in orientation R0 (pins south) or
MX (pins north), and each facing pair shares a channel that holds the logic
on their pins. The channels of the vertex buffers, the lane queue and the
shot FIFO are about 100 um. The two walk channels are 185 um, because the
edge sorter and the active-edge updater need about 151,000 and 174,000 um2
of cells, and a 100 um channel holds about 100,000 um2 of rows: at 100 um
their logic spilled south of the stack and its wires crossed the SRAM
columns, which overflowed the global route (design review, row 23).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Group
     - Macros
     - Place
   * - Event list
     - EL0 to EL3, 2 by 2
     - Against the north edge below the strip, from the west edge, 200 um between the columns
   * - Active-edge table
     - AET0 to AET3, 2 by 2
     - Below the event list, in the same columns
   * - Vertex buffer
     - VB0, VB1
     - West edge beside the vertex pins, facing pair
   * - Lane queue
     - LQ0
     - On the notch's north wall in the north-east arm, against the east edge, pins north
   * - Second lane queue
     - LQ1, only at ``LANES`` of 2 or more
     - Above LQ0, pins south, the two facing across a channel
   * - Third lane queue
     - LQ2, only at ``LANES`` = 3
     - West leg, north of the shot FIFO, pins north
   * - Shot FIFO
     - FIFO0, FIFO1
     - South edge of the west leg, 60 um west of the notch's west wall, facing pair

Each walk's logic sits in its group's channel, between the two address pin
clusters, so the compare-to-address path runs on Metal2 to Metal4 and never
crosses a macro. It is longer than 400 um each way at the wider channels, and
global placement is driven by timing to keep it short. The 200 um gap between
the columns carries the event bus from the event list to the active-edge table and the
vertex bus up from the vertex buffer. The former sits at the east end of the
active-edge channel and feeds the lane queues through the channel east of the
groups. The lane fills the open area north and west of the inner corner.
Its buses reach the FIFO channel down the 60 um gap between the FIFO pair
and the notch's west wall, because Metal5 runs east-west and gives no tracks
across the FIFO. The output stage sits at the east end of the FIFO channel,
beside the shot pins. The register port and its synchronizers sit at the east
end of the north edge.

The floorplan script places every macro by query from these rules, on the
manufacturing grid, with a 20 um halo. The channels and the inner corner
carry soft placement blockages at their mouths, so that the placer does not
fill them solid. The north strip of revision B is kept free of macros, the
clock root and clock gates from the first floorplan.

Sizes and margins
~~~~~~~~~~~~~~~~~

The SRAM areas come from the kit's LEF views. At one lane the block holds 13
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - 256x48
     - 596.48 x 118.78
     - 3
     - 70,850
     - 212,550
   * - 64x64
     - 784.48 x 64.36
     - 8
     - 50,489
     - 403,913
   * - 256x64
     - 784.48 x 118.78
     - 2
     - 93,181
     - 186,361
   * - Total
     -
     - 13
     -
     - 802,824

Outline
~~~~~~~

The notch removes 0.35 x 0.40 = 14% of the bounding box, so the L's area is
``A_L = W x H x (1 - 0.35 x 0.40) = 0.86 W H``. Utilization is the standard-cell
area after scan insertion, clock tree and timing repair, plus the macro area,
over ``A_L``, and it must be 50% at RTL freeze:

``(A_cells + A_macros) / (0.86 W H) = 0.5``, so ``W H = (A_cells + A_macros) / 0.43``.

The RTL is frozen at commit 6fceb78, and the outline with it at 2,090 by
2,000 um. A later RTL change needs a reason from a report, a review finding
or a failing test, and its record in ``runs/``.

The west leg's macro stack (below) sets the least height. The first layout
runs used a provisional outline of 1,880 by 1,800 um, on which the placed
one-lane netlist, after scan stitching, filled 57.0% of the L, so the frozen
outline is larger. The margins below are given at the provisional outline
and are recomputed with the frozen one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Formula
     - Value (um)
   * - Width
     - W
     - 1,880 provisional
   * - Height
     - H
     - 1,800 provisional
   * - West leg width
     - 0.65 W
     - 1,222
   * - Notch (width by height)
     - 0.35 W by 0.4 H
     - 658 by 720
   * - North strip (revision B)
     - 0.04 H
     - 72
   * - Frozen outline W by H, ``A_cells``, utilization
     - as above
     - Frozen at RTL freeze: 2,090 by 2,000 um, ``A_L`` = 3.595 mm2, ``A_cells`` = 0.995 mm2 after tree and repair (``runs/post_layout.rst``), ``A_macros`` = 0.803 mm2, 50.0% of ``A_L``

The north-south stack of the west leg, with a 20 um halo around each macro
and 100 um between the facing edges of a pair, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - From y (um)
     - To y (um)
   * - North strip
     - 1,728
     - 1,800
   * - EL pair with halos
     - 1,459.3
     - 1,728
   * - AET pair with halos
     - 1,190.6
     - 1,459.3
   * - VB pair with halos
     - 813.0
     - 1,190.6
   * - Lane and merge (LQ2 at ``LANES`` = 3)
     - 377.6
     - 813.0
   * - FIFO pair with halos
     - 0
     - 377.6

The resulting margins are these.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Margin
     - Value at 1,880 by 1,800 um
   * - Macro columns (2 x 784.48 + 60 + halos, 1,669 um) against W
     - 211 um left at the east end for the register port
   * - LQ0 with halos (636.5 um) against the north-east arm width (0.35 W)
     - 21.5 um, none below W = 1,818.5 um
   * - LQ0 top with halo (878.8) to the AET halo (1,190.6)
     - 311.8 um, which holds LQ1 at two lanes (top 1,097.6) but not LQ2 as well (158.8 um more)
   * - Lane area in the west leg
     - 435 um high, 276 um after LQ2 at ``LANES`` = 3
   * - FIFO pair west edge, 60 um from the notch wall (0.65 W - 60 - 784.48)
     - x = 377.5 um
   * - SRAM read cycle, 7.407 - 0.222 - 5.6 (clock-to-output with derate)
     - 1.59 ns for wire, the capture register's setup and clock skew

LQ0's margin across the north-east arm is small. If the frozen outline is
narrower than 1,818.5 um, the arm does not hold LQ0 with its halos.

Power
-----

Metal1 rails feed the cells. TopMetal1 stripes run north-south across the
whole block and are its supply pins. Metal5 stripes run east-west across the
core and over every SRAM, where they meet the SRAMs' Metal4 supply pins. The
Metal5 pitch over the SRAMs leaves at least half of the Metal5 tracks for
signals. Signals route on Metal1 to Metal5. Nothing in the block uses
TopMetal2, which belongs to the chip.

The static IR drop must stay within 3% per rail at the power of the workload
run, whose activity is written by the testbench.

Flow
----

Synthesis runs in OpenROAD-flow-scripts with the SRAM views at the slow and
fast corners. The later stages are the project's own Tcl, and each saves a
database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Work
   * - Synthesis
     - ORFS synthesis of ``fracture_engine`` at the chosen ``LANES``
   * - Floorplan
     - L outline, rows, pins by side, keep-outs of the north strip
   * - Macro placement
     - The groups above, by query, on the grid, with halos
   * - Power grid
     - Metal1 rails, Metal5 and TopMetal1 stripes
   * - Scan replacement
     - Scan flops substituted
   * - Global placement
     - Placement with soft blockages at channel mouths
   * - Scan stitching
     - Eight chains by placement, lockup latches between clocks
   * - Clock tree
     - Trees of ``clk_core`` and ``clk_reg``, clock root outside the north strip
   * - Timing repair
     - Setup and hold repair at the sign-off corners
   * - Global and detailed route
     - Metal1 to Metal5
   * - Fill and views
     - Fill, then GDS, netlist, LEF abstract, Liberty per corner, SPEF, SDC per mode and pin placement

Revision B
----------

The dose-correction block to the north grows once its larger proximity table
is approved, and revision B gives it a strip 4% of the height (72 um) along
the whole north edge. Revision B is an ECO on revision A's routed database.
It moves the north edge down, moves each north pin south at its own x in the
same order, trims the stripes, legalizes the cells of the strip south and
reroutes the changed nets. Every other pin stays where it is. At most a fifth
of the standard-cell instances may move. Revision A's sources and scripts stay
untouched, so revision A still rebuilds, and revision B has its own sign-off
configuration with the same limits.

From the first floorplan, no macro, clock root or clock gate lies in the
strip. The strip carries a hard placement blockage above the macro columns,
where a displaced cell would find no row within 100 um, and a partial one east
of them. With the outline at 50%, revision B's utilization by the same measure
is 50% x 0.86 / 0.82 = 52.4%. The requirements quote about 55%. The
difference is listed in the design review.

Measured figures
----------------

Each figure names where it was measured. The bench figures are from the
testbench runs at ``LANES`` = 1 unless a lane count is given.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Figure
     - Target
     - Measured
     - Where measured
   * - Cells, buffers and ties aside
     - about 30,000
     - 34,078
     - First synthesis at one lane (``runs/synthesis.rst``)
   * - Workload rate (shots per 1,000 cycles)
     - at least 475
     - 777
     - ``test=workload``
   * - Workload rate at ``LANES`` = 2, same RTL
     -
     - 777
     - ``scripts/lanes_scaling.sh``
   * - Small-figure rate (single-shot figures per 1,000 cycles)
     -
     - 62
     - ``test=small``
   * - Vertex load
     -
     - 1 cycle per vertex
     - ``tests/unit/front``
   * - Sort per edge without a walk
     -
     - 2 to 5 cycles
     - ``tests/unit/front``
   * - Sort per edge with a walk
     -
     - about 4.2 + 2.0 per entry stepped
     - ``tests/unit/front``
   * - Event pass, fit over all passes
     -
     - about 4.2 + 0.89 per old entry + 1.97 per insert + 0.11 per retire
     - ``tests/unit/front``
   * - Event pass on a wide table, inserts prefetched
     -
     - 1 + 1 per old entry + 1 per insert
     - ``tests/unit/front``
   * - Insert when the event-list walk falls behind
     -
     - 2 cycles
     - ``tests/unit/front``
   * - Trapezoids within a band
     - one per 2 cycles
     - one per 2 cycles
     - ``tests/unit/front``
   * - First-shot latency from the pop, idle lane
     - 12 cycles at most
     - 45 cycles (missed)
     - ``tests/unit/back``, ``test=first_shot``
   * - First-shot hold that trips the assertion at ``LANES`` = 2
     -
     - 3 cycles (2 does not)
     - ``tests/unit/back``, ``tests/faults/first_shot_hold.patch`` in ``test=review``
   * - Layout figures: cell area after scan, tree and repair, outline, utilization, scan chain lengths, power at the workload, static IR drop
     - 50%, chains within 10%, IR drop 3%
     - **Not yet entered**
     - The integrator enters them from the layout runs in ``runs/``
