One edge per straight side
==========================

A vertex inside a straight side split the side into two collinear edges, and
the sweep ended the side's pair where the lower edge retired. At ``LIMITS``
0x0032_0064 (M = 100, m = 50) the square (0,0), (100,0), (100,100), (0,100),
(0,1) gave a 100 by 1 shot and a 100 by 99 shot with ``NARROW_COUNT`` 1. The
contract allows such vertices and repeated ones, and the specification, the
model and the RTL all formed one edge from each two consecutive vertices, so
no run failed (design review, row 47).

The edge sorter now forms one edge from each straight side (commit 21f068e;
specification, Polygon contract, Sweep and Walks). Its edge formation keeps
the side being formed in a register and extends it while each step runs the
same way along the same line, which is the same slope code and the same
direction in y. A zero-length step leaves the side open, and a horizontal step
of nonzero length ends it. A first side that starts at the first vertex is held
until the closing step. The side that reaches the first vertex is then joined
to it when both run the same way, and the two are pushed as one edge. The
finish takes up to two more cycles, each waiting for room in the four-entry
edge buffer. The model's ``polygon_edges`` forms the same sides in the same
order, which decides the order of edges with equal keys.

Tests
-----

The sliver run gains four figures, each from every start vertex and in both
windings, at 100/50, each against its shots given by hand:

- the square above, with a vertex one unit up its left side
- (0,0), (200,0), (200,100), (100,100), (1,1), with a vertex one unit up a
  45-degree side, which must give a 100 by 100 triangle and a 100 by 100
  rectangle
- (0,0), (100,0), (100,149), (100,150), (0,150), with a vertex one unit below
  the top of a vertical side, which must give two 100 by 75 shots
- a figure with two vertices and a repeated one on its 135-degree side and
  two vertices on its left side

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL of commit 034a351
     - RTL of commit 21f068e
   * - ``test=sliver`` at ``LANES`` = 1 and 3
     - fails, first miss 0x0001_0640_0000_0000 (100 by 1 at (0,0))
     - passes
   * - Bench runs of ``tb/run.sh`` with the case files written again
     - 6 of 14 (random, random_large, backpressure, registers, reset_reg, reset_min and both sliver runs fail)
     - 14 of 14
   * - Workload, shots per 1,000 cycles at one and two lanes
     - 778, 778
     - 777, 777
   * - Front-end unit test, measure run
     - 9,516 cycles, 848 trapezoids
     - 9,499 cycles, 819 trapezoids
   * - Longest event-list walk in the unit test
     - 8 entries in 20 cycles
     - 129 entries in 262 cycles
   * - Sorter, descriptor to finished list, rectangle
     - 14 cycles
     - 16 cycles
   * - Mutants surviving the bench (sign-off's ``mutants``, 53 drawn)
     - 4, as listed in the README
     - the same 4

The random, backpressure, register and reset cases changed when they were
written again, because their polygons hold vertices inside straight sides.
The held side is linked last and its insertion walks from the head of the
list, which gives the long walk above, while fewer edges make the
measure run shorter in all. The bench's first-shot run still reads 45
cycles, ``make xprop`` passes, and sign-off's bench (16 of 16), coverage,
mutants and faults (6 of 6) pass (``signoff run ... --only
lock,design,bench,coverage,mutants,faults`` at commit 21f068e).

Layout run
----------

The run of commit 21f068e started from an empty ``build/`` (``make -j2
signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``).
Its settle pass ended at -0.194 ns on the flow's extraction, on paths from
``u_active_edge_updater.old_entries.head`` to the old-entry FIFO's clock
gates and to ``carried_writes``. All of them ran through ``net32246``, which
a ``sg13g2_buf_16`` north of ``table_bank[3]`` drove to one load 160 um
south of it over 2,038 um of guides (0.428 pF, 0.77 ns through the buffer
and its load). The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so
such a net must go round the bank's end, and the settle pass's route had
taken the long way. Sizing cannot help a net that already has the strongest
driver.

A last routed stage now takes the wires off the nets of the paths below
+0.02 ns whose guides exceed twice their pins' half-perimeter plus 150 um,
and routes them alone with every other net's wires in place (commit
ce04138, ``detour_route.tcl`` and ``eco_route.tcl``, stages ``15_detour_cut``
and ``15_detour``). A scratch trial on the settle pass's database, with
``net32246`` unrouted beside the settle's own nets, had given +0.000 ns. The
worktree was moved to commit ce04138 after the settle pass, and make rebuilt
from the new stage on. No earlier stage reads the changed files, so the
result is that of a run of commit ce04138.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, flow's extraction
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - timing repair (``8_repair_timing``)
     - +0.105
     - +0.182 (fast +0.050)
     - +0.042 on the run of commit 034a351
   * - global route, repaired (``9_global_route``)
     - -4.720
     - +0.115 (fast -0.073)
     - 0 overflow; 60 slew, 11 capacitance misses
   * - detailed route, fill (``final``)
     - -5.008
     - +0.105 (fast -0.163)
     - 59 slew, 11 capacitance misses
   * - routed ECO, functional pass (``12_eco_func``)
     - -0.691 before its reroute
     - +0.105 (fast +0.032)
     - detoured nets driven: 13 drivers resized, 6 buffers
   * - routed ECO, last pass (``12_eco_last``)
     - -0.993 before, -0.372 after repair
     - +0.134 (fast +0.030)
     - one driver resized, one buffer
   * - closing pass (``13_close_func``)
     - -0.272 before, -0.100 after repair
     - +0.129 (fast +0.034)
     - no detoured net left to drive
   * - settle pass (``14_settle_func``)
     - -0.196 before, -0.194 after repair
     - +0.138 (fast +0.030)
     - ``net32246`` taken round ``table_bank[3]``
   * - detour reroute (``15_detour``), as ``final_eco``
     - -0.175 before, +0.011 after
     - +0.139 (fast +0.031)
     - one net rerouted; 0 slew, 0 capacitance misses

Sign-off of the run, by the same ``make -j2 signoff`` (revision B built by
its ECO on revision A's final database):

- Revision A: ``SIGNOFF FAIL fracture_engine (not signed off): 29 passed;
  failed: rebuilt; not applicable: lock, frozen, levels, record``, on
  release 1.2's views alone. Setup +0.011 ns at slow in ``func`` at
  ``u_vertex_loader.accept_index[0]``, hold +0.031 ns at fast at an input of
  ``u_active_edge_updater.table_bank[1]``, no slew or capacitance miss. DRC
  (1,823 s), LVS, IR drop (0.059% VDD, 0.063% VSS), routing, antennas,
  ``equiv``, ``rtl``, ``gatesim`` (24 of 24), bench, coverage, mutants (the
  four listed survivors) and faults pass. Clock power 21.05 mW, block power
  67.39 mW, 54,548 placed and 35,818 logic cells.
- Project's checks on revision A's final database: the clock check fails
  (``clk_core`` 1.911 to 2.750 ns, skew 0.838 ns), the ``scan_enable`` check
  passes on 8,475 SCE pins (setup +16.605 ns at slow, hold +0.326 ns at
  fast), and the first-shot run reads 45 cycles and fails, as listed.
- Revision B: ``SIGNOFF FAIL fracture_engine_revb (not signed off): 29 passed;
  failed: rebuilt; not applicable: lock, levels, faults, record``, on release
  1.2's views as for revision A. ``check_revb`` PASS with 0 of 54,548 cells
  moved, setup +0.011 ns, hold +0.031 ns, ``frozen`` 3 of 3, ``rtl`` 7 of 7
  (2,078 s), DRC (2,128 s); its ``scan_enable`` check passes on 8,475 SCE pins (setup +16.616 ns at slow, hold +0.321 ns at fast).

The views, layout pictures and records of this run were committed, and the
release runs passed: ``SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen,
levels`` at commit 03a10e5 and ``SIGNOFF PASS fracture_engine_revb: 32
passed; not applicable: levels, faults`` at commit 055b9fa, each from the
project's checkout with ``build/`` pointed at the run's build folder.
