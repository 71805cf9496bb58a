# Ardrossan-FRE trapezoid fracturing engine

`fracture_engine` is the trapezoid fracturing engine of a variable-shaped-beam
mask writer's datapath ASIC. It takes polygons as 48-bit vertex records,
sweeps them into trapezoids and cuts each trapezoid into rectangle and
45-degree triangle shots within the programmed shot limits. It is one flat
block on IHP SG13G2 at 135 MHz, in an L-shaped outline notched at the
south-east for the shot merger, and is placed four times on the chip.
Revision B gives an 80 um strip along the north edge to the dose-correction
block by an ECO on revision A's routed database.

| Revision A, 2,090 x 2,000 um | Revision B, 2,090 x 1,920 um |
|---|---|
| ![Revision A](doc/images/layout.png) | ![Revision B](doc/images/layout_revb.png) |

The specification is in [doc/plan.rst](doc/plan.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with every layout run in [runs/runs.rst](runs/runs.rst) and
the closure in [runs/closure.rst](runs/closure.rst) and
[runs/clock_balance.rst](runs/clock_balance.rst).

## Releases

| Release | Commit | Release runs (`signoff run ... --release`) | What it changed |
|---|---|---|---|
| 1.0 | 3dcef7f (records to bd7fd65) | `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels, faults` | The full-size block at one lane, revision A closed by the routed ECO and its closing pass, revision B by its ECO with no cell moved |
| 1.1 | 021fd23 (A), 08c87d0 (B); layout run of 03818a6 | `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels, faults` | The clock network rebuilt for power and insertion delay: one gate per register, a root buffer at each clock port, an own trunk, sized leaves, no balance chains, and the clock tree routed again and trimmed on the routed database. Clock power 22.1 mW from 58.6 mW, `clk_core` insertion 1.879 to 2.647 ns from 3.834 to 4.109 ns; the clock check's insertion and skew bars and the +0.033 ns margin are still missed (listed) |
| 1.2 | 5a0e3c5 (A and B; README and records after it); layout run of 034a351, routed passes at d26419f | `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels, faults` | A pair's trapezoid runs until one of its edges ends or the pair changes (no sliver from a cut that the figure does not need); the first-shot bound counts from the lane's pop (45 cycles, missed, listed); `scan_enable` is timed to every SCE pin in shift; two compares taken off the walk loops and the routed passes drive detoured nets. Setup +0.002 ns, hold +0.029 ns; the clock check's bars and the +0.033 ns margin are still missed (listed) |

A rebuild of release 1.0 from a clean checkout of commit bd7fd65 with an
empty `build/` (`make -j2 signoff POST_THREADS=8 PNR_THREADS=8
SIGNOFF_JOBS=8` on a 15-core machine) took 4 hours 2 minutes and ended
`SIGNOFF PASS` for both revisions, with setup +0.032586 ns, hold +0.032763
ns, 105.094 mW and the clock check's 3.834 to 4.109 ns and 0.275 ns, equal to
`runs/signoff.csv` and the figures below. Its mutants check passed with
three survivors: `u_control_registers.counted_malformed` never reset,
`u_active_edge_updater.busy` never reset, and `u_shot_output.bank_write[1]`
stuck at 1 in `bank_enable`. They are listed under the known weaknesses.

## Status

Release 1.0 is signed off. One `make signoff` from a clean checkout of
commit bd7fd65 with an empty `build/` ended `SIGNOFF PASS` for both
revisions, and the project's scripts passed.

Release 1.1 is not signed off. Its `make signoff` runs ended `SIGNOFF FAIL`
(revision A on a stale pending row and release 1.0's views, revision B also
on an `rtl` proof that did not finish), none of them started from an empty
`build/`, and the project's clock check misses its insertion-delay bar
(`clk_core` up to 2.647 ns against 2.0 ns) and its skew bar (0.769 ns
against 0.300 ns). These misses and the setup and hold margin (+0.022 and
+0.031 ns against +0.033 ns) are listed in `signoff/pending`. Its release
runs passed; its views, layout pictures and `runs/signoff.csv` have since
been replaced by release 1.2's.

Release 1.2 is signed off: `signoff run ... --release` passes for both
revisions at commit 5a0e3c5. It mends three faults (Release 1.2 below):
slivers from cuts that a figure does not need, a first-shot bound counted
from the cutter's take rather than the lane's pop, and a scan enable that
no mode timed. Its RTL (commit 034a351) was laid out from an empty
`build/` and both revisions were built and signed off by `make -j2
signoff`, with the routed passes at commit d26419f (runs/sweep.rst); its
views, pictures and `runs/signoff.csv` are committed. The first-shot bound
(45 cycles from the pop against 12), the project's clock check (`clk_core`
skew 0.891 ns against 0.300 ns, insertion up to 2.864 ns against 2.0 ns)
and the slack margin (+0.002 ns setup, +0.029 ns hold against +0.033 ns)
are missed and listed in `signoff/pending`; review row 47 stays open
(Release 1.2, Open in release 1.2). The figures in this README come from that run unless a
section names another.

### Release 1.2

Release 1.2 changes the RTL, the testbench and the shift constraints
together ([runs/sweep.rst](runs/sweep.rst)).

- Sweep. A pair's trapezoid runs from the event at which the pair forms to
  the event at which one of its edges ends or the pair changes, so a pair
  whose edges do not change at an event is no longer cut there
  (specification, Sweep). The U of the review's row 12 at limits 100/50 now
  gives five shots and `NARROW_COUNT` 0 (`test=sliver` at `LANES` = 1 and 3,
  and `test=review`), where it gave a 100 by 1 shot. The pair's start y is
  kept in its two active-edge records, so no memory changed. The workload's
  trapezoids fall from 6,828 to 1,536, and its rate rises from 527 to 778
  shots per 1,000 cycles, now set by the front end at one lane and at two;
  the back-end unit test holds the lanes' own rate (501 and 1,000 on
  two-shot rectangles, against 475 and 950).
- First-shot bound. It counts from the lane's pop, as the requirement
  states, when the lane holds no earlier trapezoid and no earlier shot waits
  in the merge or the FIFO. The block takes 45 cycles from the pop, since
  both divisions lie on that path (`test=first_shot`, `make first-shot`),
  which misses the requirement's 12. The RTL assertion holds every run to
  45 + `LANES` cycles.
- Scan enable. Shift mode no longer holds `scan_enable` by case analysis, so
  its 15 ns budget is timed to the SCE pin of every scan flop and clock gate
  at slow and fast. `scripts/scan_enable_check.py` reports every pin and
  fails on a pin without a timed path, a miss, or a run that cannot finish;
  CI runs it on the placed database, where it also fails on the old
  constraints (`tests/cases/shift_scan_enable_held.sdc`), and `make signoff`
  on both revisions' final databases.
- The change was reviewed independently from the requirements, the plan,
  the specification, the model and the RTL before the layout (review rows
  47 to 52). Rows 48 to 51 are mended; row 47 is open (below).
- The interface description and the specification close the points that
  a reader had to guess (the `STATUS` bits, busy on a crossing polygon, the
  lane's 13 trapezoids, the register port's timing across resets and slow
  clocks, the narrow figure and touching edges).

- Closure (commits 034a351, 95e1de8, d26419f; [runs/sweep.rst](runs/sweep.rst)).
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

| Figure | Release 1.2 | Release 1.1 |
|---|---|---|
| Setup at slow, `func` | +0.002 ns (B: +0.002 ns) | +0.022 ns |
| Hold at fast | +0.029 ns (B: +0.031 ns) | +0.031 ns |
| Slew and capacitance | pass (B: pass) | pass |
| `scan_enable` to 8,365 SCE pins in shift | setup +16.815 ns at slow, hold +0.353 ns at fast (B: +17.131 ns, +0.284 ns) | not timed |
| `clk_core` insertion and skew, project's check at slow | 1.974 to 2.864 ns, 0.891 ns | 1.879 to 2.647 ns, 0.769 ns |
| `clock_power_mw` (goal 29 mW) | 21.68 | 22.10 |
| `power_mw` | 68.01 | 68.71 |
| Port-register skew at slow, `func` (bar 0.5 ns) and shift (bar 1.2 ns) | 0.270 ns, 0.558 ns | 0.234 ns |
| Clock-pin slew at typical (bar 150 ps) | 85 ps | 78 ps |
| Placed cells, logic cells | 54,781, 35,469 | 53,224 |
| Cell area, utilization | 0.957 mm2, 43.0% | 0.932 mm2 |
| Static IR drop | 0.082% | 0.099% |
| DRC, LVS, antenna, routing | pass | pass |
| Revision B's cells moved | 0 of 54,781, `check_revb` PASS | 0 of 53,224 |

Verdicts:

- `make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
  SIGNOFF_FLAGS=--record`, revision A, in a worktree whose `build/` began
  empty at commit 034a351 and was moved to commits 95e1de8 and d26419f
  before the routed ECO (make rebuilt from `12_eco_func` on; no earlier
  stage reads the changed files): `SIGNOFF FAIL fracture_engine (not signed
  off): 27 passed; failed: slack, electrical; open: rebuilt; not
  applicable: lock, frozen, levels, record`. `slack` and `electrical`
  failed only on their pending rows, under which nothing failed any more,
  and `rebuilt` on release 1.1's views; the rows were removed and the views
  committed in commits 4aed8c3 and 5a0e3c5. DRC (1,591 s), LVS, IR,
  routing, antennas, `equiv`, `rtl`, `gatesim` (24 of 24), bench,
  coverage, mutants (the four listed survivors) and faults pass.
- The same target's project checks on revision A: the clock check fails
  (`clk_core` skew 0.891 ns against 0.300 ns, insertion up to 2.864 ns
  against 2.0 ns), the `scan_enable` check passes, the first-shot run
  reads 45 cycles and fails; all three as listed.
- The same target's revision B, built by its ECO on that revision A
  (`check_revb` PASS, 0 of 54,781 cells moved, die 4,012,800 um2):
  `SIGNOFF FAIL fracture_engine_revb (not signed off): 27 passed; failed:
  slack, electrical; open: rebuilt; not applicable: lock, levels, faults,
  record`, on its stale pending rows and release 1.1's views as for
  revision A (setup +0.002 ns, hold +0.031 ns); its `scan_enable` check
  passes.
- `--release`, revision A, at commit 5a0e3c5 (views, both records and
  pending rows of this run committed; run from the project's checkout with
  `build/` pointed at the run's build folder): `SIGNOFF PASS fracture_engine:
  32 passed; not applicable: frozen, levels` (`lock` 3 of 3, `rebuilt` 7 of
  7, `slack` 39 of 39, `electrical` 19 of 19, `gatesim` 24 of 24, faults 6 of
  6, `record` 18 of 18; DRC on the main deck, the extra deck left out above
  10,000 cells as the release run states).
- `--release`, revision B, at commit 5a0e3c5: `SIGNOFF PASS
  fracture_engine_revb: 32 passed; not applicable: levels, faults` (`frozen`
  3 of 3, `rebuilt` 7 of 7, `record` 18 of 18).

Open in release 1.2:

- The first-shot bound: 45 cycles from the pop against 12 (`first_shot_bound`
  in `signoff/pending`). Meeting it needs both divisions off the path from
  the pop, which is a change of the lane's architecture.
- The project's clock check: `clk_core` skew 0.891 ns and insertion up to
  2.864 ns against 0.300 and 2.0 ns (`clock_tree_check`).
- The slack margin: setup +0.002 ns and hold +0.029 ns against release 1.0's
  +0.033 ns (`slack_margin`).
- Review row 47: a vertex inside a straight side ends its edge and so its
  pair, and gives a shot 1 high. At limits 100/50 the square (0,0), (100,0),
  (100,100), (0,100), (0,1) gives a 100 by 1 shot and a 100 by 99 shot with
  `NARROW_COUNT` 1. The edge sorter could join collinear edges, or the merge
  could carry a pair through an edge that retires where a collinear edge
  starts; the specification, the model and the RTL agree on the present
  result, so no run fails. Not attempted in this release: any RTL change
  needs a new layout run of about four hours.
- A sweep in horizontal bands cuts wherever one of a pair's own edges ends.
  The polygon (0,0), (200,0), (200,100), (100,100), (100,101), (0,101) at
  100/50 still gives a 100 by 1 shot at its top, as a narrow figure of the
  sweep, although the polygon could be cut into two shots of 100 and more.

### Release 1.1

Release 1.1 rebuilds the clock network for power and insertion delay.

- A record of release 1.0's clock network ([runs/clock_power.rst](runs/clock_power.rst)):
  58.56 of 105.09 mW in 7,129 clock cells (26.2 mW in leaf buffers, 19.0 mW
  in root and trunk buffers, 10.9 mW in balance chains), with
  `scripts/clock_census.tcl` and `scripts/clock_power.py`.
- One clock gate per register (commit 2620013): every register FIFO's entry
  and head gates take the ungated clock and the AND of the unit's enable and
  their own. `equiv` proves the netlist equal to release 1.0's in every
  register's next state and clock.
- A new tree stage ([runs/clock_tree.rst](runs/clock_tree.rst)): a root
  buffer beside each clock port, an own trunk in levels of four, a drive
  buffer and `sg13g2_buf_4` leaves of at most eight registers below each gate
  copy or stand-in, a trim by drive strength, and no balance chains.
- After the routed ECO, the closing pass routes the whole clock tree again
  with every other net's wires in place (`flow/stages/clock_route.tcl`): the
  block's global route had taken the trunk's northern nets round the SRAM
  rows (0.52 ns of wire against 0.06 ns to the south), and rerouted alone
  they run straight. It then trims the tree's buffers by drive strength on
  that route's extraction (`flow/stages/clock_route_trim.tcl`), gives
  `clk_reg`'s stand-in a delay cell, upsizes slow clock drivers, buffers the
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
flow files after it, so that `make -j2 signoff SIGNOFF_FLAGS=--record`
rebuilt from the clock route on; the earlier stages' inputs differ from
03818a6's only by two refactors shown to write a byte-identical tree-stage
database ([runs/signoff.rst](runs/signoff.rst)). It is not a rebuild from
an empty `build/`, which takes about five hours on this machine.

Verdicts:

- `make signoff`, revision A (run of commit 03818a6): `SIGNOFF FAIL
  fracture_engine (not signed off): 29 passed; failed: record; open:
  rebuilt; not applicable: lock, frozen, levels`. `record` failed only on
  its pending row, under which nothing failed (the run wrote its figures to
  `runs/signoff.csv`), and `rebuilt` only on release 1.0's views, which
  were committed from this run afterwards; slack (39 of 39), clocks (13 of
  13), electrical (19 of 19), DRC, LVS, equivalence and the bench pass.
- `make signoff`, revision B (built by its ECO on that revision A,
  `check_revb` PASS, 0 of 53,224 cells moved): `SIGNOFF FAIL
  fracture_engine_revb (not signed off): 28 passed; failed: rtl, record;
  open: rebuilt; not applicable: lock, levels, faults`. `record` and
  `rebuilt` as for revision A. `rtl` read 976 of 7,879 registers' next
  states and 10 SRAM clock inputs as differing from the RTL, after 2,534 s
  on a machine loaded with revision A's release run and a CI run (744 s for
  revision A's passing `rtl`), while `equiv` proved the same netlist equal
  to the synthesised netlist in every output, register and SRAM input, and
  revision A's `rtl` proved that netlist's twin, with the same cells, equal
  to the RTL. Slack, clocks and electrical pass as in revision A.
- `--release`, revision A, at commit 021fd23 (views, record and pending
  rows of this run committed; `build/` pointed at the run's build folder):
  `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels`
  (`lock`, `rebuilt` 7 of 7, `record` pass).
- `--release`, revision B, at commit 08c87d0: `SIGNOFF PASS
  fracture_engine_revb: 32 passed; not applicable: levels, faults`
  (`rtl` 7 of 7 in 638 s, `lock`, `rebuilt` 7 of 7, `record` pass).

| Figure, revision A unless marked | Release 1.0 | Release 1.1 (run of 03818a6) |
|---|---|---|
| `clock_power_mw` (goal 29 mW) | 58.558 | 22.103 (B: 22.103) |
| `power_mw` | 105.094 | 68.71 |
| `clk_core` insertion at slow, project's check (bar 2.0 ns) | 3.834 to 4.109 ns | 1.879 to 2.647 ns (mean 2.156) |
| `clk_core` skew at slow, project's check (bar 0.300 ns) | 0.275 ns | 0.769 ns |
| `clk_reg` skew at slow | - | 0.073 ns |
| Clock-pin slew, project's check at slow (bar 0.150 ns) | 0.131 ns | 0.120 ns |
| Single-load buffers in a row (bar 2) | 23 | 2 |
| `clk_core` pin capacitance, slow view | 317 fF | 29.5 fF |
| Setup at slow, A and B | +0.033, +0.033 ns | +0.022, +0.022 ns |
| Hold at fast, A and B | +0.033, +0.033 ns | +0.031, +0.031 ns |
| Clock-pin slew at typical (sign-off, bar 150 ps) | 88 ps | 78 ps |
| Port-register skew at slow (sign-off, bar 0.5 ns) | 0.099 ns | 0.234 ns |
| Placed cells | 58,276 | 53,224 |
| Revision B's cells moved | 0 | 0 of 53,224 |

### Release 1.0

Both revisions are signed off: `signoff run ... --release` gives `SIGNOFF
PASS` for revision A and for revision B at commit 3dcef7f, which adds the
testbench's twelfth run (`test=write_queue`) to the layout records of commits
979bafa and b91890b, where both had passed before.
The figures come from the run of commit fa3c64c (RTL of commit 10fe977),
described in [runs/closing_pass.rst](runs/closing_pass.rst) and
[runs/signoff.rst](runs/signoff.rst). That run is the worktree of the run of
commit f7757b9 ([runs/detours.rst](runs/detours.rst): a worktree of commit
588d5db with an empty `build/`, moved forward to commits 44dd3c1, 5325826,
b376fd9 and f7757b9 before the stage each fix changes), moved to commit
fa3c64c, and built again by `make -j2 signoff POST_THREADS=8 PNR_THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`. Make rebuilt the closing pass that
fa3c64c adds after the routed ECO's last pass and every stage after it,
revision B included; no input of an earlier stage changed, so every stage
was built from inputs equal in content to commit fa3c64c's. The same closing
pass, run first in a scratch folder on the same database, gave a
byte-identical result. Then the new views, the record and the pending rows
were committed, and `signoff run ... --release` ran on each revision from the
project's checkout with `build/` pointed at the run's build folder. The
verdicts:

- `make signoff`, revision A: `SIGNOFF FAIL fracture_engine (not signed off):
  28 passed; failed: slack, rebuilt; not applicable: lock, frozen, levels,
  record`. `slack` failed only on its pending row, under which nothing failed
  any more, and `rebuilt` only on the previous run's views; both were
  corrected before the release run (commit 979bafa). `lock` is not
  applicable in a worktree outside the project's folder.
- `make signoff`, revision B: `SIGNOFF FAIL fracture_engine_revb (not signed
  off): 29 passed; failed: rebuilt; not applicable: lock, levels, faults,
  record`, on the previous run's views; corrected before its release run
  (commit b91890b).
- The project's clock check (`make clock-check`, run by the same target)
  passes in both modes: `clk_core` 3.834 to 4.109 ns at slow, skew 0.275 ns
  against its 0.300 ns bar, clock-pin slew up to 0.131 ns.
- `--release`, revision A: `SIGNOFF PASS fracture_engine: 32 passed; not
  applicable: frozen, levels` (commit 979bafa); `lock`, `rebuilt` (7 of 7),
  `slack` (39 of 39) and `record` pass.
- `--release`, revision B: `SIGNOFF PASS fracture_engine_revb: 32 passed;
  not applicable: levels, faults` (commit b91890b).
- A rebuild from an empty `build/` in a fresh worktree of commit 2549e06
  (`make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8`) was
  still running when these records landed. Its databases from scan
  stitching to revision A's `final_eco.odb` came out byte-identical to the
  run of commit fa3c64c's (every stage compared, except the global-route
  stage's database, which differs while the detailed route built from it is
  identical). Its sign-off verdicts are not recorded.
- `--release` again on both at commit 3dcef7f, with the twelve bench runs:
  `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels`
  and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels,
  faults` (bench 16 of 16, `gatesim` 24 of 24, faults 6 of 6).

Closed:

- The full-size RTL at one lane (13 SRAMs), with the parallelogram cut and
  the crossing-edge detection of the review (rows 13 and 15). The walk loops'
  compares, the unit clock gate's enable and the write queue's slot enables
  start at registers, with every cycle as before (row 36). Sign-off counts
  34,427 logic cells.
- `rtl`, `equiv`, `gatesim` (24 of 24), bench, coverage, mutants, faults and
  the workload goal (527 shots per 1,000 cycles against 475) pass.
- Setup in both revisions: +0.033 ns at slow in `func`. The routed ECO's
  last pass had left -0.120 ns at four endpoints; a closing pass on its
  extraction, revision B's routed repair sequence now shared by both
  revisions, sized three buffers (row 40,
  [runs/closing_pass.rst](runs/closing_pass.rst)).
- Hold in both modes at every corner (worst +0.033 ns at fast in `func`).
- Slew and capacitance pass in both revisions: the nets that the router takes
  round an SRAM bank get strong drivers at global route, and SRAM inputs
  reached with too much slew get a buffer at the pin in the routed ECO
  (row 39, [runs/detours.rst](runs/detours.rst)).
- The clock trees: balanced after their edits, twice on the routed database
  and a third time, on the outliers alone, in the closing pass; the
  project's clock check passes (skew 0.275 ns, from 0.393 ns), and an SRAM
  clock pin at 0.150 ns of slew got a buffer of its own (rows 33 and 40,
  [runs/clock_balance.rst](runs/clock_balance.rst)). Sign-off's clock-pin
  slew is 88 ps at typical against 150 ps, port-register skew 0.099 ns in
  `func` and 0.094 ns in shift.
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
  committed under [views/](views/), rebuilt by this run, with the abstract's
  notch left free.

Open:

- The review's row 12: every event cuts every active pair, so a U with a
  1-unit step at limits 100/50 gives a 100 by 1 shot (counted in
  `NARROW_COUNT`). Fixing it needs an 18-bit start y per pair, which the
  64-bit active-edge record lacks.
- The review's row 21: a square with a zero-width spike or a needle gives a
  pair of edges with zero width at both ends of a band. The specification
  gives no result for it, and the malformed run holds the block to the
  sweep's drop rule (`TRAPEZOID_COUNT`).
- Release 1.0's clock insertion delay is about 4 ns at slow (3.834 to
  4.109 ns), set by the balance chains and the branches behind two clock
  gates in series; the integration notes give it to the chip's tree.
  Release 1.1 addresses it, and its own open items follow.
- Release 1.1: the project's clock check misses its insertion-delay bar
  (`clk_core` up to 2.647 ns against 2.0 ns) and its skew bar (0.769 ns
  against 0.300 ns) after three attempts (the tree builder's trunk, the own
  trunk with a trim at the tree stage, and the clock route and trim on the
  routed database; [runs/clock_tree.rst](runs/clock_tree.rst)). About
  0.55 ns lies between the port and the trunk's first level, 0.2 to 0.4 ns
  in the single-strength `sg13g2_slgcp_1` gate copies, and the latest
  registers hang on long leaf wires of two gate copies of the active-edge
  updater. Listed in `signoff/pending`.
- Release 1.1: no `make signoff` from an empty `build/` has been run at its
  head. The run of commit 03818a6 rebuilt from the clock route on, on the
  first run's earlier stages, and its own `make signoff` verdicts are FAIL on
  a stale pending row and, in revision B, on an `rtl` proof that a loaded
  machine did not complete (passed in the release run).
- Release 1.1: setup +0.022 ns and hold +0.031 ns at sign-off in revision A,
  against the target of release 1.0's +0.033 ns (listed in
  `signoff/pending`).

Known weaknesses, listed and not yet mended:

- The active-edge updater's write queue never holds four entries, so the
  second slot's enable at three and four entries changes no output and no
  run can show it. `test=write_queue` fills the queue to three entries (73
  cycles) and catches a write lost there, but the bound of three rests on
  reasoning, not on a proof
  ([runs/walk_registers.rst](runs/walk_registers.rst)).
- Setup and hold margins are +0.002 ns and +0.029 ns at sign-off of
  release 1.2 (worst setup endpoint `u_active_edge_updater.carried_writes[1]`).
  The flow's extraction and sign-off agree to 1 ps on that run, but any
  reroute of the routed database moves them by more: the last pass's own
  reroute took setup from -0.004 to -0.120 ns on the run of commit f7757b9.
- The detour pass reads the global route's guides, and a later route can
  detour a net that an earlier one took straight. The routed ECO's
  functional and last passes and the functional session of the closing,
  settle and revision B passes drive the detours left by the route before
  them (15, 0, 1 and 0 nets on the run of commit 034a351), but a detour made
  by the settle pass's own reroute is driven by no later pass; sign-off
  found no slew or capacitance miss on that run.
- `u_shot_output.banks[1]` faces its pins away from the logic that drives
  them, so its data nets run round the bank's end; the floorplan was not
  changed, and the routed ECO buffers 17 of its pins.
- The code that puts a buffer at a pin or builds a buffer chain repeats in
  `clock_balance.tcl`, `sram_pins.tcl`, `sram_clocks.tcl` and, by shape, in
  the tree stage's far-sink buffers and `remove_rebuffer_chains`. The routed
  ECO stages repeat the lock, legalize and reroute block (`eco_fix.tcl`,
  `eco_size.tcl`) and the antenna loop (`eco_route.tcl`,
  `detail_route.tcl`) (the `duplicates` tool's report). Release 1.1 adds
  more: the trims' walk over register clock arrivals repeats the balance
  pass's by shape (`clock_trim.tcl`, `clock_balance.tcl`), the register
  clock pin buffer repeats the SRAM clock pin buffer
  (`sram_clocks.tcl`), the closing and settle stages repeat each other's
  make rules, and the clock census repeats the clock check's loading of
  views and extraction (`scripts/clock_census.tcl`,
  `scripts/clock_tree_check.tcl`, `post_load.tcl`). Release 1.2's
  `scripts/scan_enable_check.tcl` repeats the same loading and extraction
  block (the `duplicates` tool's report against commit ee28d11).
- Setup repair on the routed database sizes cells only. With the global
  router's callbacks live, pin swaps, buffer removal and sizing each stopped
  OpenROAD with signal 11 until an incremental route was opened, and setup
  rebuffering failed there (RSZ-0075). The electrical repair does buffer
  there (5 buffers for fanout and capacitance in the closing pass).
- Placement's wire estimates stay optimistic on nets that the router takes
  round the SRAM rows (review row 30); the detour pass at global route is
  what catches them.
- The routed repair stage's line "Cells changed or added" counts the 13
  SRAMs too, since it never locks them; its records give the real counts.
- The tree stage's trim steps each trunk, drive and leaf buffer one size at
  a time toward the median, greedily and without regard to the buffer above:
  it can step a leaf down to `sg13g2_buf_2` where eight registers then see
  too much slew, which the closing pass repairs afterwards.
- The block's global route takes clock nets round the SRAM rows, and only
  the closing pass's second route of the whole clock tree, with the other
  nets in place, runs them straight; that rests on the router's behaviour
  on this database, not on a rule given to it. The routed trim's goal (0.8
  of the way up the arrivals) raises the early registers, and the register
  clock pins that it buffers for slew (13 and 2 in the run of 03818a6) come
  later than their neighbours.
- The front end's unit test gives each simulation 25 s: a CI run of commit
  021fd23 on this machine while two sign-off runs were going stopped there
  (the `stress` run timed out); the same test passed in the CI runs of
  commit 69bf12b and of commit 021fd23 itself, run again once one of the
  sign-off runs had ended (1,731 s).
- The flow's extraction and sign-off's still differ by up to about 0.1 ns on
  hold at fast after a reroute of clock nets: the run of commit 69bf12b read
  +0.03 ns in the flow and -0.055 ns in sign-off at one scan input.
- The global route stage's setup repair stopped improving on one scan path
  (`u_vertex_loader.check_reserved` `SCD`, -0.337 ns) for about 500
  iterations on the run of commit d7b4415, which made the stage take 83
  minutes.
  On the run of commit 034a351 its hold repair stayed at -0.325 ns on
  `u_edge_sorter.free_map[243]` SCD for about 700 iterations (the stage
  took 46 minutes).
- Four mutants survive the bench (`make bench` at commits c802ad8 and
  034a351, and both release runs at commit 5a0e3c5): the reset of `u_control_registers.counted_malformed` removed,
  the reset of `u_active_edge_updater.busy` removed,
  `u_shot_output.bank_write[1]` stuck at 1 in `bank_enable` (the three of
  release 1.0), and the pass-end write condition `flush_first` of the
  active-edge updater stuck at 1. The last one writes a record back again
  unchanged, which changes no output. Release 1.2 was limited to its three
  faults, so the first three still wait for better tests.
- In a capture cycle of the scan test, a path from one clock tree's
  registers to the other's is timed in no mode: functional mode times the
  two clocks as asynchronous, and shift mode disables the scan flops' D
  checks. Shift mode times `scan_enable` itself to every SCE pin.
- The RTL assertion on the first shot holds the block to its own figure
  (45 + `LANES` cycles), not to the requirement's 12, which is missed.

## Targets and results

These are release 1.2's figures: the sign-off figures of the run of commit
034a351 with the routed passes at commit d26419f (release runs at commit
5a0e3c5), the placed figure that run's stage after the tree and its repair,
and the project's checks of `make signoff` on revision A's final database.
Release 1.0's and release 1.1's are under their sections above and in the
history of `runs/signoff.csv`.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | +0.002 ns | +0.002 ns |
| Hold, every mode and corner | >= 0 | PASS, worst +0.029 ns | PASS, worst +0.031 ns |
| Placed setup after tree and repair | -0.37 ns at most | +0.042 ns | - |
| Slew and capacitance | within the views' limits | PASS | PASS |
| Clock-pin slew at typical | <= 150 ps | 85 ps | 85 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.270 ns, 0.558 ns | 0.270 ns, 0.558 ns |
| Clock skew, project's check at slow | <= 0.3 ns | 0.891 ns, missed (listed) | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 0 of 54,781 (limit 10,956 in the check) |
| Shot rate on the workload | >= 475 per 1,000 cycles | 778 (release 1.0: 527) | same RTL |
| Lane scaling | one lane about half of two | workload 778 against 778 (front-end bound); two-shot rectangles in the back-end unit test 501 against 1,000 | same RTL |
| First shot after the lane's pop | <= 12 cycles | 45 cycles on an idle lane, missed (listed; release 1.0 counted 4 cycles from the take) | same RTL |
| Logic cells | about 30,000 | 35,469 (54,781 placed) | same netlist |
| Scan chains | 8 within 10% | 8 of 995 to 996 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.082% VDD, 0.050% VSS | 0.082% VDD, 0.050% VSS |
| Power, workload at typical | - | 68.0 mW | 68.0 mW |
| Global-route overflow, router markers | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean, no waiver | PASS (density not checked), LVS PASS | PASS (density not checked), LVS PASS |
| Clock network power, workload at typical | <= 29 mW | 21.68 mW | 21.68 mW |
| `clk_core` insertion delay, project's check at slow | <= 2.0 ns | 2.864 ns, missed (listed) | not run |
| Single-load buffers in a row, project's check | <= 2 | 2 (`clk_reg`: 2) | not run |

## Tools

The project needs the installed tools below. Nothing else is fetched except
pytest from PyPI, which `.ci/run` installs.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: bench, coverage, mutants, faults, constraints, timing, layout, DRC and LVS |
| Verilator 5 | the testbench and the unit tests |
| Icarus Verilog | the four-state reset check and the scan shift check |
| Yosys with `read_slang` | synthesis, inside OpenROAD-flow-scripts |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis, the layout stages and the ECOs |
| KLayout | layout pictures and GDS |
| Python 3 with pytest | the reference model and the checking scripts |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | standard cells and SRAMs |

## Running it

The test command, which continuous integration runs:

```sh
make ci
```

It runs the reference model's self-test, the unit tests, the testbench with
coverage, mutants and deliberate faults under `signoff`, the four-state reset
check, synthesis, the layout stages through global placement and scan
stitching with the floorplan check, the scan shift check, the clock-tree
check on a database without a tree (which must fail), the `scan_enable`
check on the placed database (every SCE pin timed, and a failure with
`scan_enable` held), and `signoff run --early` on the placed database. On a
clean clone with an empty `HOME` it took 19 minutes (commit c452a4a),
21 minutes (commit f7ac6b9, beside a sign-off run) and 18 minutes 22
seconds (commit e4b2608, release 1.2's records).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 1 into `build/synth/1` |
| `make pnr` | floorplan, macros, scan replacement, power grid, global placement, scan stitching, floorplan check |
| `make post-eco` | clock tree, repair, global and detailed route, fill, the routed ECO's functional, shift and last passes and the closing pass, to `build/post/final_eco.gds` |
| `make clock-check` | the clock-tree insertion delay, skew and slew of the final database in each mode |
| `make scan-enable-check` | setup and hold from `scan_enable` to every SCE pin of the final database at slow and fast |
| `make first-shot` | the testbench's `first_shot` run: cycles from the lane's pop to the first shot, against 12 (fails, listed) |
| `make lanes` | the workload at one and at two lanes |
| `make revb` | revision B by its ECO on revision A's final database, into `build/revb` |
| `make signoff` | both revisions from a clean checkout to GDS and views, the project's own checks and sign-off of both (about four hours on eight threads, 4 h 2 min for release 1.0 on 15 cores) |

`build/` holds every generated file and is never committed. The layout
stages run on `PNR_THREADS` and `POST_THREADS` threads, 8 by default, which is
what every recorded run used. Their results depend on the thread count, so a
plain `make signoff` rebuilds what this README reports, and a run at another
count is a different run.
