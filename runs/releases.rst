Releases
========

These are the earlier releases' records, as the README gave them when each was current.
The requirements count a design as signed off when one ``make signoff`` from a clean
checkout gives ``SIGNOFF PASS`` at every level and the project's scripts pass. By that
definition release 1.0 is signed off and releases 1.1 and 1.2 are not: their
``make signoff`` runs ended ``SIGNOFF FAIL`` and the project's clock check and first-shot
run fail, although their ``signoff run ... --release`` runs passed.

Release 1.2
-----------

Release 1.2 changes the RTL, the testbench and the shift constraints
together (runs/sweep.rst).

- Sweep. A pair's trapezoid runs from the event at which the pair forms to
  the event at which one of its edges ends or the pair changes, so a pair
  whose edges do not change at an event is no longer cut there
  (specification, Sweep). The U of the review's row 12 at limits 100/50 now
  gives five shots and ``NARROW_COUNT`` 0 (``test=sliver`` at ``LANES`` = 1 and 3,
  and ``test=review``), where it gave a 100 by 1 shot. The pair's start y is
  kept in its two active-edge records, so no memory changed. The workload's
  trapezoids fall from 6,828 to 1,536, and its rate rises from 527 to 778
  shots per 1,000 cycles, now set by the front end at one lane and at two;
  the back-end unit test holds the lanes' own rate (501 and 1,000 on
  two-shot rectangles, against 475 and 950).
- First-shot bound. It counts from the lane's pop, as the requirement
  states, when the lane holds no earlier trapezoid and no earlier shot waits
  in the merge or the FIFO. The block takes 45 cycles from the pop, since
  both divisions lie on that path (``test=first_shot``, ``make first-shot``),
  which misses the requirement's 12. The RTL assertion holds every run to
  45 + ``LANES`` cycles.
- Scan enable. Shift mode no longer holds ``scan_enable`` by case analysis, so
  its 15 ns budget is timed to the SCE pin of every scan flop and clock gate
  at slow and fast. ``scripts/scan_enable_check.py`` reports every pin and
  fails on a pin without a timed path, a miss, or a run that cannot finish;
  CI runs it on the placed database, where it also fails on the old
  constraints (``tests/cases/shift_scan_enable_held.sdc``), and ``make signoff``
  on both revisions' final databases.
- The change was reviewed independently from the requirements, the plan,
  the specification, the model and the RTL before the layout (review rows
  47 to 52). Rows 48 to 51 are mended; row 47 is open (below).
- The interface description and the specification close the points that
  a reader had to guess (the ``STATUS`` bits, busy on a crossing polygon, the
  lane's 13 trapezoids, the register port's timing across resets and slow
  clocks, the narrow figure and touching edges).

- Closure (commits 034a351, 95e1de8, d26419f; runs/sweep.rst).
  The first layout run (commit d3baa73) missed setup by 0.411 ns on the
  active-edge updater's merge loop and the edge sorter's walk loop. The active-edge updater now keeps the compare of
  its candidate's y start with the event in a register, and the edge sorter
  compares a held copy of the walked entry in the cycle after it is read;
  every cycle at the block's ports is as before. The routed ECO's passes
  and revision B's ECO now give a strong driver to each net that the last
  global route took round an SRAM, as the global route stage does for the
  ones it finds: ten such nets had carried the worst paths of the second
  run (-3.835 ns at the final stage). The two RTL changes were not reviewed
  independently; the front-end unit test's cycle figures, the bench's
  figures and its assertions (among them a new one that holds the
  updater's register equal to the compare) are unchanged or pass.

The layout run of commit 034a351 (routed passes at commit d26419f; figures
of revision A at sign-off unless marked; release 1.1 is the run of commit
03818a6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup at slow, ``func``
     - +0.002 ns (B: +0.002 ns)
     - +0.022 ns
   * - Hold at fast
     - +0.029 ns (B: +0.031 ns)
     - +0.031 ns
   * - Slew and capacitance
     - pass (B: pass)
     - pass
   * - ``scan_enable`` to 8,365 SCE pins in shift
     - setup +16.815 ns at slow, hold +0.353 ns at fast (B: +17.131 ns, +0.284 ns)
     - not timed
   * - ``clk_core`` insertion and skew, project's check at slow
     - 1.974 to 2.864 ns, 0.891 ns
     - 1.879 to 2.647 ns, 0.769 ns
   * - ``clock_power_mw`` (goal 29 mW)
     - 21.68
     - 22.10
   * - ``power_mw``
     - 68.01
     - 68.71
   * - Port-register skew at slow, ``func`` (bar 0.5 ns) and shift (bar 1.2 ns)
     - 0.270 ns, 0.558 ns
     - 0.234 ns
   * - Clock-pin slew at typical (bar 150 ps)
     - 85 ps
     - 78 ps
   * - Placed cells, logic cells
     - 54,781, 35,469
     - 53,224
   * - Cell area, utilization
     - 0.957 mm2, 43.0%
     - 0.932 mm2
   * - Static IR drop
     - 0.082%
     - 0.099%
   * - DRC, LVS, antenna, routing
     - pass
     - pass
   * - Revision B's cells moved
     - 0 of 54,781, ``check_revb`` PASS
     - 0 of 53,224

Verdicts:

- `make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
  SIGNOFF_FLAGS=--record``, revision A, in a worktree whose ``build/` began
  empty at commit 034a351 and was moved to commits 95e1de8 and d26419f
  before the routed ECO (make rebuilt from ``12_eco_func`` on; no earlier
  stage reads the changed files): `SIGNOFF FAIL fracture_engine (not signed
  off): 27 passed; failed: slack, electrical; open: rebuilt; not
  applicable: lock, frozen, levels, record``. ``slack`` and ``electrical`
  failed only on their pending rows, under which nothing failed any more,
  and ``rebuilt`` on release 1.1's views; the rows were removed and the views
  committed in commits 4aed8c3 and 5a0e3c5. DRC (1,591 s), LVS, IR,
  routing, antennas, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), bench,
  coverage, mutants (the four listed survivors) and faults pass.
- The same target's project checks on revision A: the clock check fails
  (``clk_core`` skew 0.891 ns against 0.300 ns, insertion up to 2.864 ns
  against 2.0 ns), the ``scan_enable`` check passes, the first-shot run
  reads 45 cycles and fails; all three as listed.
- The same target's revision B, built by its ECO on that revision A
  (``check_revb`` PASS, 0 of 54,781 cells moved, die 4,012,800 um2):
  `SIGNOFF FAIL fracture_engine_revb (not signed off): 27 passed; failed:
  slack, electrical; open: rebuilt; not applicable: lock, levels, faults,
  record`, on its stale pending rows and release 1.1's views as for
  revision A (setup +0.002 ns, hold +0.031 ns); its ``scan_enable`` check
  passes.
- ``--release``, revision A, at commit 5a0e3c5 (views, both records and
  pending rows of this run committed; run from the project's checkout with
  ``build/`` pointed at the run's build folder): `SIGNOFF PASS fracture_engine:
  32 passed; not applicable: frozen, levels`` (``lock`` 3 of 3, ``rebuilt` 7 of
  7, ``slack`` 39 of 39, ``electrical`` 19 of 19, ``gatesim`` 24 of 24, faults 6 of
  6, ``record`` 18 of 18; DRC on the main deck, the extra deck left out above
  10,000 cells as the release run states).
- ``--release``, revision B, at commit 5a0e3c5: `SIGNOFF PASS
  fracture_engine_revb: 32 passed; not applicable: levels, faults`` (``frozen`
  3 of 3, ``rebuilt`` 7 of 7, ``record`` 18 of 18).

Open in release 1.2:

- The first-shot bound: 45 cycles from the pop against 12 (``first_shot_bound``
  in ``signoff/pending``). Meeting it needs both divisions off the path from
  the pop, which is a change of the lane's architecture.
- The project's clock check: ``clk_core`` skew 0.891 ns and insertion up to
  2.864 ns against 0.300 and 2.0 ns (``clock_tree_check``).
- The slack margin: setup +0.002 ns and hold +0.029 ns against release 1.0's
  +0.033 ns (``slack_margin``).
- Review row 47: a vertex inside a straight side ends its edge and so its
  pair, and gives a shot 1 high. At limits 100/50 the square (0,0), (100,0),
  (100,100), (0,100), (0,1) gives a 100 by 1 shot and a 100 by 99 shot with
  ``NARROW_COUNT`` 1. The edge sorter could join collinear edges, or the merge
  could carry a pair through an edge that retires where a collinear edge
  starts; the specification, the model and the RTL agree on the present
  result, so no run fails. Not attempted in this release: any RTL change
  needs a new layout run of about four hours.
- A sweep in horizontal bands cuts wherever one of a pair's own edges ends.
  The polygon (0,0), (200,0), (200,100), (100,100), (100,101), (0,101) at
  100/50 still gives a 100 by 1 shot at its top, as a narrow figure of the
  sweep, although the polygon could be cut into two shots of 100 and more.

Release 1.1
-----------

Release 1.1 rebuilds the clock network for power and insertion delay.

- A record of release 1.0's clock network (runs/clock_power.rst):
  58.56 of 105.09 mW in 7,129 clock cells (26.2 mW in leaf buffers, 19.0 mW
  in root and trunk buffers, 10.9 mW in balance chains), with
  ``scripts/clock_census.tcl`` and ``scripts/clock_power.py``.
- One clock gate per register (commit 2620013): every register FIFO's entry
  and head gates take the ungated clock and the AND of the unit's enable and
  their own. ``equiv`` proves the netlist equal to release 1.0's in every
  register's next state and clock.
- A new tree stage (runs/clock_tree.rst): a root
  buffer beside each clock port, an own trunk in levels of four, a drive
  buffer and ``sg13g2_buf_4`` leaves of at most eight registers below each gate
  copy or stand-in, a trim by drive strength, and no balance chains.
- After the routed ECO, the closing pass routes the whole clock tree again
  with every other net's wires in place (``flow/stages/clock_route.tcl``): the
  block's global route had taken the trunk's northern nets round the SRAM
  rows (0.52 ns of wire against 0.06 ns to the south), and rerouted alone
  they run straight. It then trims the tree's buffers by drive strength on
  that route's extraction (``flow/stages/clock_route_trim.tcl``), gives
  ``clk_reg``'s stand-in a delay cell, upsizes slow clock drivers, buffers the
  few register clock pins that a size-16 buffer still reaches with too much
  slew, and steps drivers over their capacitance limit to the next size. A
  settle pass repairs once more on the extraction of the closing pass's own
  route, without trimming again (review row 46, reviewed by a reviewer not
  part of the change).
- The project's clock check with release 1.1's bars; review rows 41 to 46;
  the plan's clock section; Make's thread counts default to 8.

The run of commit 03818a6 is a worktree whose build folder up to the routed
ECO's last pass was copied from the first release 1.1 run (commit d7b4415,
flow at ccdce93), with the worktree's files dated before it and the changed
flow files after it, so that ``make -j2 signoff SIGNOFF_FLAGS=--record``
rebuilt from the clock route on; the earlier stages' inputs differ from
03818a6's only by two refactors shown to write a byte-identical tree-stage
database (runs/signoff.rst). It is not a rebuild from
an empty ``build/``, which takes about five hours on this machine.

Verdicts:

- ``make signoff``, revision A (run of commit 03818a6): `SIGNOFF FAIL
  fracture_engine (not signed off): 29 passed; failed: record; open:
  rebuilt; not applicable: lock, frozen, levels``. ``record` failed only on
  its pending row, under which nothing failed (the run wrote its figures to
  ``runs/signoff.csv``), and ``rebuilt`` only on release 1.0's views, which
  were committed from this run afterwards; slack (39 of 39), clocks (13 of
  13), electrical (19 of 19), DRC, LVS, equivalence and the bench pass.
- ``make signoff``, revision B (built by its ECO on that revision A,
  ``check_revb`` PASS, 0 of 53,224 cells moved): `SIGNOFF FAIL
  fracture_engine_revb (not signed off): 28 passed; failed: rtl, record;
  open: rebuilt; not applicable: lock, levels, faults``. ``record` and
  ``rebuilt`` as for revision A. ``rtl`` read 976 of 7,879 registers' next
  states and 10 SRAM clock inputs as differing from the RTL, after 2,534 s
  on a machine loaded with revision A's release run and a CI run (744 s for
  revision A's passing ``rtl``), while ``equiv`` proved the same netlist equal
  to the synthesised netlist in every output, register and SRAM input, and
  revision A's ``rtl`` proved that netlist's twin, with the same cells, equal
  to the RTL. Slack, clocks and electrical pass as in revision A.
- ``--release``, revision A, at commit 021fd23 (views, record and pending
  rows of this run committed; ``build/`` pointed at the run's build folder):
  ``SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels``
  (``lock``, ``rebuilt`` 7 of 7, ``record`` pass).
- ``--release``, revision B, at commit 08c87d0: `SIGNOFF PASS
  fracture_engine_revb: 32 passed; not applicable: levels, faults`
  (``rtl`` 7 of 7 in 638 s, ``lock``, ``rebuilt`` 7 of 7, ``record`` pass).

.. list-table::
   :header-rows: 1

   * - Figure, revision A unless marked
     - Release 1.0
     - Release 1.1 (run of 03818a6)
   * - ``clock_power_mw`` (goal 29 mW)
     - 58.558
     - 22.103 (B: 22.103)
   * - ``power_mw``
     - 105.094
     - 68.71
   * - ``clk_core`` insertion at slow, project's check (bar 2.0 ns)
     - 3.834 to 4.109 ns
     - 1.879 to 2.647 ns (mean 2.156)
   * - ``clk_core`` skew at slow, project's check (bar 0.300 ns)
     - 0.275 ns
     - 0.769 ns
   * - ``clk_reg`` skew at slow
     - -
     - 0.073 ns
   * - Clock-pin slew, project's check at slow (bar 0.150 ns)
     - 0.131 ns
     - 0.120 ns
   * - Single-load buffers in a row (bar 2)
     - 23
     - 2
   * - ``clk_core`` pin capacitance, slow view
     - 317 fF
     - 29.5 fF
   * - Setup at slow, A and B
     - +0.033, +0.033 ns
     - +0.022, +0.022 ns
   * - Hold at fast, A and B
     - +0.033, +0.033 ns
     - +0.031, +0.031 ns
   * - Clock-pin slew at typical (sign-off, bar 150 ps)
     - 88 ps
     - 78 ps
   * - Port-register skew at slow (sign-off, bar 0.5 ns)
     - 0.099 ns
     - 0.234 ns
   * - Placed cells
     - 58,276
     - 53,224
   * - Revision B's cells moved
     - 0
     - 0 of 53,224

Release 1.0
-----------

Both revisions are signed off: ``signoff run ... --release`` gives `SIGNOFF
PASS` for revision A and for revision B at commit 3dcef7f, which adds the
testbench's twelfth run (``test=write_queue``) to the layout records of commits
979bafa and b91890b, where both had passed before.
The figures come from the run of commit fa3c64c (RTL of commit 10fe977),
described in runs/closing_pass.rst and
runs/signoff.rst. That run is the worktree of the run of
commit f7757b9 (runs/detours.rst: a worktree of commit
588d5db with an empty ``build/``, moved forward to commits 44dd3c1, 5325826,
b376fd9 and f7757b9 before the stage each fix changes), moved to commit
fa3c64c, and built again by `make -j2 signoff POST_THREADS=8 PNR_THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`. Make rebuilt the closing pass that
fa3c64c adds after the routed ECO's last pass and every stage after it,
revision B included; no input of an earlier stage changed, so every stage
was built from inputs equal in content to commit fa3c64c's. The same closing
pass, run first in a scratch folder on the same database, gave a
byte-identical result. Then the new views, the record and the pending rows
were committed, and ``signoff run ... --release`` ran on each revision from the
project's checkout with ``build/`` pointed at the run's build folder. The
verdicts:

- ``make signoff``, revision A: `SIGNOFF FAIL fracture_engine (not signed off):
  28 passed; failed: slack, rebuilt; not applicable: lock, frozen, levels,
  record``. ``slack` failed only on its pending row, under which nothing failed
  any more, and ``rebuilt`` only on the previous run's views; both were
  corrected before the release run (commit 979bafa). ``lock`` is not
  applicable in a worktree outside the project's folder.
- ``make signoff``, revision B: `SIGNOFF FAIL fracture_engine_revb (not signed
  off): 29 passed; failed: rebuilt; not applicable: lock, levels, faults,
  record`, on the previous run's views; corrected before its release run
  (commit b91890b).
- The project's clock check (``make clock-check``, run by the same target)
  passes in both modes: ``clk_core`` 3.834 to 4.109 ns at slow, skew 0.275 ns
  against its 0.300 ns bar, clock-pin slew up to 0.131 ns.
- ``--release``, revision A: `SIGNOFF PASS fracture_engine: 32 passed; not
  applicable: frozen, levels`` (commit 979bafa); ``lock``, ``rebuilt` (7 of 7),
  ``slack`` (39 of 39) and ``record`` pass.
- ``--release``, revision B: `SIGNOFF PASS fracture_engine_revb: 32 passed;
  not applicable: levels, faults` (commit b91890b).
- A rebuild from an empty ``build/`` in a fresh worktree of commit 2549e06
  (``make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8``) was
  still running when these records landed. Its databases from scan
  stitching to revision A's ``final_eco.odb`` came out byte-identical to the
  run of commit fa3c64c's (every stage compared, except the global-route
  stage's database, which differs while the detailed route built from it is
  identical). Its sign-off verdicts are not recorded.
- ``--release`` again on both at commit 3dcef7f, with the twelve bench runs:
  ``SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels``
  and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels,
  faults`` (bench 16 of 16, ``gatesim` 24 of 24, faults 6 of 6).

Closed:

- The full-size RTL at one lane (13 SRAMs), with the parallelogram cut and
  the crossing-edge detection of the review (rows 13 and 15). The walk loops'
  compares, the unit clock gate's enable and the write queue's slot enables
  start at registers, with every cycle as before (row 36). Sign-off counts
  34,427 logic cells.
- ``rtl``, ``equiv``, ``gatesim`` (24 of 24), bench, coverage, mutants, faults and
  the workload goal (527 shots per 1,000 cycles against 475) pass.
- Setup in both revisions: +0.033 ns at slow in ``func``. The routed ECO's
  last pass had left -0.120 ns at four endpoints; a closing pass on its
  extraction, revision B's routed repair sequence now shared by both
  revisions, sized three buffers (row 40,
  runs/closing_pass.rst).
- Hold in both modes at every corner (worst +0.033 ns at fast in ``func``).
- Slew and capacitance pass in both revisions: the nets that the router takes
  round an SRAM bank get strong drivers at global route, and SRAM inputs
  reached with too much slew get a buffer at the pin in the routed ECO
  (row 39, runs/detours.rst).
- The clock trees: balanced after their edits, twice on the routed database
  and a third time, on the outliers alone, in the closing pass; the
  project's clock check passes (skew 0.275 ns, from 0.393 ns), and an SRAM
  clock pin at 0.150 ns of slew got a buffer of its own (rows 33 and 40,
  runs/clock_balance.rst). Sign-off's clock-pin
  slew is 88 ps at typical against 150 ps, port-register skew 0.099 ns in
  ``func`` and 0.094 ns in shift.
- Setup repair's rebuffer chains are taken out (row 34); slew and
  capacitance are repaired with a 20% margin (row 35); SRAM data inputs on
  nets shared by bank pairs get a buffer each (row 37).
- Placement, macros, grid, routing, antenna, power (105.1 mW), static IR drop
  (0.093% on VDD, 0.097% on VSS), LVS, equivalence, constraints, exceptions
  and structure pass. DRC passes on the main and extra decks in `make
  signoff` (density not checked); the release runs leave the extra deck out
  above 10,000 cells, as they state.
- Revision B: 0 of 58,276 standard cells moved (sign-off's count), the
  outline check passes, and the hand-off views of both revisions are
  committed under views/, rebuilt by this run, with the abstract's
  notch left free.

Open:

- The review's row 12: every event cuts every active pair, so a U with a
  1-unit step at limits 100/50 gives a 100 by 1 shot (counted in
  ``NARROW_COUNT``). Fixing it needs an 18-bit start y per pair, which the
  64-bit active-edge record lacks.
- The review's row 21: a square with a zero-width spike or a needle gives a
  pair of edges with zero width at both ends of a band. The specification
  gives no result for it, and the malformed run holds the block to the
  sweep's drop rule (``TRAPEZOID_COUNT``).
- Release 1.0's clock insertion delay is about 4 ns at slow (3.834 to
  4.109 ns), set by the balance chains and the branches behind two clock
  gates in series; the integration notes give it to the chip's tree.
  Release 1.1 addresses it, and its own open items follow.
- Release 1.1: the project's clock check misses its insertion-delay bar
  (``clk_core`` up to 2.647 ns against 2.0 ns) and its skew bar (0.769 ns
  against 0.300 ns) after three attempts (the tree builder's trunk, the own
  trunk with a trim at the tree stage, and the clock route and trim on the
  routed database; runs/clock_tree.rst). About
  0.55 ns lies between the port and the trunk's first level, 0.2 to 0.4 ns
  in the single-strength ``sg13g2_slgcp_1`` gate copies, and the latest
  registers hang on long leaf wires of two gate copies of the active-edge
  updater. Listed in ``signoff/pending``.
- Release 1.1: no ``make signoff`` from an empty ``build/`` has been run at its
  head. The run of commit 03818a6 rebuilt from the clock route on, on the
  first run's earlier stages, and its own ``make signoff`` verdicts are FAIL on
  a stale pending row and, in revision B, on an ``rtl`` proof that a loaded
  machine did not complete (passed in the release run).
- Release 1.1: setup +0.022 ns and hold +0.031 ns at sign-off in revision A,
  against the target of release 1.0's +0.033 ns (listed in
  ``signoff/pending``).
