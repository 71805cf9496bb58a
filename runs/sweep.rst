Sweep, first-shot bound and scan enable
=======================================

Three faults changed the RTL and the constraints of the laid-out block
together: slivers from cuts that a figure does not need, a first-shot bound
counted from the wrong point, and a scan enable that no mode timed. This
record gives what each change did, what the tests showed before and after,
and the layout runs that followed.

Slivers
-------

Every event cut every active pair, so a pair whose edges did not change at an
event was still cut there. At ``LIMITS`` 0x0032_0064 (M = 100, m = 50) the U
(0,0), (300,0), (300,101), (200,101), (200,50), (100,50), (100,100), (0,100)
gave its right arm as two trapezoids, and the second one a 100 by 1 shot.
A pair's trapezoid now runs from the event at which the pair forms to the
event at which one of its edges ends or the pair changes (specification,
Sweep). The pair's start y is kept in its two active-edge records, 9 bits in
each, so no memory changed. The merge marks an old pair that runs on and
writes back both records of every new pair, and the former takes both x
values at the pair's start from the right edge's entry.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL of commit 8470d2b
     - RTL of commit d3baa73
   * - The U at 100/50, ``test=sliver`` at ``LANES`` = 1 and 3
     - 6 shots, 0x0001_0640_0190_00c8 among them, ``NARROW_COUNT`` 1 (fails)
     - 5 shots, the right arm 0x0033_0640_00c8_00c8, ``NARROW_COUNT`` 0
   * - Workload trapezoids
     - 6,828
     - 1,536
   * - Workload rate, shots per 1,000 cycles, one lane
     - 527
     - 778
   * - Workload rate at two lanes (``scripts/lanes_scaling.sh``)
     - 779
     - 778

The workload's combs are now front-end bound at every lane count, so the
lanes' own rate is held by the back-end unit test (501 shots per 1,000 cycles
at one lane and 1,000 at two on two-shot rectangles, failing below 475 and
950). The independent review of the change (design review, rows 47 to 52)
found a vertex inside a straight side still ending its edge and so its pair
(row 47, open), and a pass-end write that no run exercised, now covered by 86
polygons in the review run that cross only through horizontal edges
(row 51).

First-shot bound
----------------

The requirement counts the bound from the trapezoid's entry into its lane,
which is the lane's pop. The assertion counted from the cutter's take, after
both divisions, and read 4 cycles there on an idle lane. From the pop, the
issue's rectangle (100,100) to (150,140) at reset limits reads 45 cycles
(``test=first_shot``, both rectangles, before and after the change). The
assertion now opens at the pop of an idle lane with the output side quiet
and holds the block to 45 + ``LANES`` cycles, since the lane's next
trapezoid can take the divider a cycle ahead and each other lane's first shot
can take the merge a cycle ahead (``tests/unit/back``: 45 to 48 cycles over
its runs at one to three lanes). The requirement's 12 cycles are missed and
listed (``first_shot_bound`` in ``signoff/pending``).

Scan enable
-----------

Both modes held ``scan_enable`` by case analysis, which voided its 15 ns
input delay in shift. Shift no longer holds it, so its paths to the SCE pins
of every scan flop and clock gate are timed at both corners, and
``scripts/scan_enable_check.py`` reports them. On a stitched database that
``make pnr`` built in the project's checkout while the constraints changed
(the lines are in the message of commit e96ccdf), the old constraints leave
every one of 7,836 SCE pins without a timed path at either corner, and the
check fails. The tree, repair and shift hold stages run on that database in
a scratch folder gave a worst slack of +15.590 ns for setup at slow and
+0.651 ns for hold at fast over 8,166 SCE pins.

Layout runs
-----------

The run of commit 74e2b2a (a worktree with an empty ``build/``, ``make -j2
signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8``, restarted at commit
a00cb97 after ``scripts/lanes_scaling.sh`` stopped it, and stopped in
global route once commit d3baa73 had replaced its RTL) read these figures at
slow in ``func``, with parasitics from placement:

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Release 1.1 (RTL 2620013)
   * - tree (``7_cts``)
     - -4.546
     - -0.268 (fast -0.159)
     - -2.159
   * - timing repair, setup only
     - -0.457
     - -
     - -
   * - timing repair (``8_repair_timing``), after hold repair and legalization
     - -1.105
     - +0.187 (fast +0.050)
     - +0.078

The worst paths ran from the old-entry FIFO's intercept bits through the x
compare and the take to the FIFO's head clock gate, whose clock comes about
1 ns ahead of the registers that it clocks::

    u_active_edge_updater.old_entries.head[11]$_DFF_P_/CLK  3.013
    ... the x compare, new_first, the take ...
    place8785/X (sg13g2_buf_16)                              8.140
    _54979_/Y (sg13g2_a221oi_1), 77 fF                       9.807
    u_active_edge_updater.old_entries.head_gate.gate/GATE   9.828
    slack (VIOLATED)                                        -1.105

The sweep change had put nine start-half flops and the pair mark on the
take, and a sign rebuilt from the slope code ahead of the compare. Commit
d3baa73 takes them off: each returned entry carries the start half of the
entry read before it through the old-entry FIFO, and a 45-degree intercept is
stored as x - y + 2^18, so every intercept is a 19-bit unsigned number and
the compare needs no sign.

The run of commit d3baa73 (a second worktree with an empty ``build/``, the
same command, both runs side by side until the first was stopped) read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - tree (``7_cts``)
     - -3.639
     - -0.279
     -
   * - timing repair (``8_repair_timing``)
     - -0.712 (setup only -0.667)
     - +0.097 (fast +0.050)
     - worst at ``u_edge_sorter.incoming_after_before``
   * - global route, repaired (``9_global_route``)
     - -0.482
     - -0.187 (fast -0.529)
     - 0 overflow
   * - detailed route, fill (``final``), flow's extraction
     - -0.639
     - -0.731 (fast -0.637)
     - 0 router markers
   * - routed ECO, last pass (``12_eco_last``), before its reroute
     - +0.021
     - +0.073 (fast +0.030)
     -
   * - closing pass (``13_close_func``), after the clock route and trim
     - -0.285 (before repair -0.861)
     - +0.071 (fast +0.033)
     - worst at ``u_edge_sorter.current_record``
   * - settle pass (``14_settle_func``)
     - -0.401
     - +0.103 (fast +0.031)
     - sizing gained nothing
   * - ``final_eco``, flow's extraction
     - -0.411
     - +0.103 (fast -0.005)
     - TNS -11.96 ns

Two placement runs of the second database's timing repair, in a scratch
folder on its tree-stage database, changed nothing: ``-max_passes 10000``
ended at -0.667 ns as the flow did, and a second setup repair reached
-0.580 ns. The worst paths left are the edge sorter's walk loop and its
start logic, whose RTL did not change, while the same stage of release 1.1
read +0.078 ns after timing repair. The loss is taken to follow the new
netlist's placement; the paths were not compared cell by cell.

The settle pass's route stopped twice. Its global route of 217 nets left one
Metal4 gcell a track over its reduced capacity after 100 iterations
(GRT-0116), and once that was allowed (commit b3133b8), the antenna repair's
own reroute marked the guides congested and the next detailed route stopped
with DRT-0352 (allowed too in commit aa2fc41). The stage then routed with 0
markers. Both options change nothing in a route without congestion, and the
run's clock route and closing route had none (0 overflow in their logs), so
their databases were kept: the worktree was moved to each commit and the
outputs of the stages that read ``eco_route.tcl`` were touched, rather than
routed again. The layout picture of this run is
``doc/images/layout_run_d3baa73.png``.


Sign-off of the run of commit d3baa73, by ``make -j2 signoff`` with
``--record`` (revision B built by its ECO on revision A's final database,
``check_revb`` PASS with 4 of 54,476 cells moved):

- Revision A: ``SIGNOFF FAIL fracture_engine (not signed off): 27 passed;
  failed: slack, electrical, rebuilt; not applicable: lock, frozen, levels,
  record``. Setup -0.411 ns at slow in ``func`` at 69 of 17,050 endpoints
  (``u_active_edge_updater.candidate_y_start[16]`` to ``carried_writes[0]``),
  hold -0.005 ns at fast at one endpoint (``write_fifo[250]`` to a table
  bank's ``A_DIN[34]``), slew at 5 pins and capacitance at one
  (``window_valid[1]``, 443.8 fF), and views that differ from release 1.1's.
  DRC (1,777 s), LVS, IR drop (0.067%), routing, antennas, equivalence,
  ``rtl``, ``gatesim``, bench, coverage, mutants and faults pass; clock power
  21.35 mW, block power 67.85 mW.
- Project's checks on revision A's final database: the clock check fails at
  ``clk_core`` 2.033 to 2.758 ns (mean 2.317 ns) and skew 0.726 ns, with
  clock-pin slew 0.120 ns and ``clk_reg`` skew 0.261 ns within their bars;
  the ``scan_enable`` check passes on 8,297 SCE pins (setup +16.550 ns at
  slow, hold +0.464 ns at fast); the first-shot run reads 45 cycles and fails
  against 12.
- Revision B: ``SIGNOFF FAIL fracture_engine_revb (not signed off): 27
  passed; failed: slack, electrical, rebuilt; not applicable: lock, levels,
  faults, record``. Setup -0.422 ns at 71 endpoints on the same path, hold
  +0.031 ns, slew at 2 pins, die 4,012,800 um2, clock power 21.35 mW; its
  ``scan_enable`` check passes (setup +16.564 ns at slow, hold +0.461 ns at
  fast).

A second settle pass on that run's database (a scratch session in its
worktree, ``eco_size.tcl`` in each mode on the extraction of ``14_settle``
and ``eco_route.tcl``, outputs named ``15_touch``) took hold at fast from
-0.005 to +0.027 ns and the capacitance miss away on the flow's extraction of
its route, left setup at -0.412 ns, and kept two slew misses, both on one net:
a221oi_1 ``_47496_`` feeding the settle pass's hold cell ``hold33480``
(2.59 ns against 2.51 ns), a net that the settle route had taken round an
SRAM. No pass of the flow drove such nets on the routed database.

Closure of the sweep change
---------------------------

Two compares left the loops on which the run of commit d3baa73 missed
setup (commit 034a351; both changes leave every cycle at the block's ports
as it was, and the front-end unit test's cycle figures are identical):

- Active-edge updater. ``candidate_y_start == event_y`` (18 bits) sat ahead
  of the merge choice, ``pass_end`` and the write queue's count. The compare
  is now a register, loaded with the compare of both values' next values;
  those compares are made on registers, and ``candidate_load``,
  ``polygon_start`` and ``pass_end`` only select among them. The register
  holds the inequality, so that its reset value is low like every other
  register of the unit: a bench build whose first reset had no falling edge
  left a register with a high reset value unset, and the new assertion
  ``current_flag`` fired on the first version. The assertion holds the
  register equal to the compare in every bench run.
- Edge sorter. The walk's 38-bit key compare started from the capture's bank
  select and ended on the 64 enables of ``current_record`` in one cycle. The
  walk now holds the captured entry (``walk_hold``) in its own cycle and
  decides in the updater's cycle that follows; the next link is read in the
  sorter's cycle as before, and a write that follows goes out in the same
  sorter cycle, so the bank accesses are unchanged (specification, Walks).

``make bench`` on commit 034a351: bench 16 of 16, coverage, mutants (the four
listed survivors) and faults 6 of 6 pass.

The run of commit 034a351 started from an empty ``build/`` (``make -j2
signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``).
Timing repair after the tree read +0.042 ns, against -0.712 ns in the run
of commit d3baa73, and the sorter's walk loop held 229 cells against 2,672.
The global route stage, however, ended at -3.133 ns: its last route took
ten nets round an SRAM after its detour step had driven the ones it found
(guides 590 to 2,678 um for pins 113 to 386 um apart), and two of them
carried the worst paths at the ``final`` stage: a22oi_1 ``_64643_`` with
6.1 ns of slew into ``address_queue[0]`` (-3.835 ns) and buf_1
``rebuffer32489`` with 3.9 ns into ``address_queue[14]`` (-1.445 ns). The
routed ECO's functional pass repaired to -1.942 ns and stopped there, since
buffering fails on the routed database (RSZ-0075 on those drivers). The run
was stopped in the last pass and the routed passes were given the global
route stage's driver step on the routed guides: ``eco_fix.tcl``'s
functional and last passes (commit 95e1de8) and ``eco_size.tcl``'s
functional session, which the closing pass, the settle pass and revision B's
ECO run (commit d26419f). The worktree was moved to each commit, make
rebuilt from ``12_eco_func`` on, and no stage before it reads the changed
files, so the result is that of a run of commit d26419f.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (run of commit 034a351, routed passes at d26419f)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - tree (``7_cts``)
     - -2.153
     - -0.373 (fast -0.167)
     -
   * - timing repair (``8_repair_timing``)
     - +0.042
     - +0.164 (fast +0.050)
     -
   * - global route, repaired (``9_global_route``)
     - -3.133
     - -0.170 (fast -0.293)
     - 0 overflow; 21 slew, 6 capacitance misses
   * - detailed route, fill (``final``), flow's extraction
     - -3.835
     - -0.133 (fast -0.248)
     - 23 slew, 6 capacitance misses
   * - routed ECO, functional pass (``12_eco_func``)
     - -2.148 (before its reroute)
     - +0.073 (fast +0.030)
     - ten detoured nets driven: 5 drivers resized, 5 buffers
   * - routed ECO, last pass (``12_eco_last``)
     - -0.414 before, -0.020 after repair
     - +0.081 (fast +0.030)
     - five more detoured nets driven
   * - closing pass (``13_close_func``), after the clock route and trim
     - -0.280 before, +0.011 after repair
     - +0.061 (fast +0.030)
     - no detoured net left
   * - settle pass (``14_settle_func``)
     - +0.005
     - +0.043 (fast +0.030)
     - one driver resized
   * - ``final_eco``, flow's extraction
     - +0.002
     - +0.043 (fast +0.029)
     - 0 slew, 0 capacitance misses

Sign-off of that run, by the same ``make -j2 signoff`` (revision B built by
its ECO on revision A's final database, ``check_revb`` PASS with 0 of 54,781
cells moved):

- Revision A: ``SIGNOFF FAIL fracture_engine (not signed off): 27 passed;
  failed: slack, electrical; open: rebuilt; not applicable: lock, frozen,
  levels, record``. ``slack`` and ``electrical`` failed only on the pending
  rows of the run of commit d3baa73, under which nothing failed (setup
  +0.002 ns at slow in ``func`` at ``u_active_edge_updater.carried_writes[1]``,
  hold +0.029 ns at fast at ``u_active_edge_updater.capture[3][34]`` SCD, no
  slew or capacitance miss), and ``rebuilt`` on release 1.1's views. DRC
  (1,591 s), LVS, IR drop (0.082% VDD, 0.050% VSS), routing, antennas,
  ``equiv``, ``rtl``, ``gatesim`` (24 of 24), bench, coverage, mutants and
  faults pass; clock power 21.68 mW, block power 68.01 mW, 54,781 placed and
  35,469 logic cells.
- Project's checks on revision A's final database: the clock check fails at
  ``clk_core`` 1.974 to 2.864 ns (mean 2.278 ns) and skew 0.891 ns (the same
  in shift), with clock-pin slew 0.118 ns and ``clk_reg`` 2.260 to 2.488 ns
  within their bars; the ``scan_enable`` check passes on 8,365 SCE pins
  (setup +16.815 ns at slow, hold +0.353 ns at fast); the first-shot run
  reads 45 cycles and fails against 12.
- Revision B: ``SIGNOFF FAIL fracture_engine_revb (not signed off): 27
  passed; failed: slack, electrical; open: rebuilt; not applicable: lock,
  levels, faults, record``, on its stale pending rows and release 1.1's
  views (setup +0.002 ns, hold +0.031 ns); its ``scan_enable`` check passes
  (setup +17.131 ns at slow, hold +0.284 ns at fast).

The pending rows were removed and the views, pictures and both records
committed (commits 4aed8c3 and 5a0e3c5). From the project's checkout at
commit 5a0e3c5, with ``build/`` pointed at the run's build folder,
``signoff run signoff/fracture_engine.toml --release --out
build/signoff/release_a -j 8`` ended ``SIGNOFF PASS fracture_engine: 32
passed; not applicable: frozen, levels`` and ``signoff run
signoff/fracture_engine_revb.toml --release --out build/signoff/release_b -j
6`` ended ``SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable:
levels, faults``, side by side. The layout picture of the run is
``doc/images/layout.png`` (revision B: ``doc/images/layout_revb.png``).
