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
| 1.2 (in work) | head of main, RTL of d3baa73 | not run | A pair's trapezoid runs until one of its edges ends or the pair changes (no sliver from a cut that the figure does not need); the first-shot bound counts from the lane's pop (45 cycles, missed, listed); `scan_enable` is timed to every SCE pin in shift. Laid out once: setup -0.411 ns at sign-off, not signed off |
| 1.1 | 021fd23 (A), 08c87d0 (B); layout run of 03818a6 | `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels, faults` | The clock network rebuilt for power and insertion delay: one gate per register, a root buffer at each clock port, an own trunk, sized leaves, no balance chains, and the clock tree routed again and trimmed on the routed database. Clock power 22.1 mW from 58.6 mW, `clk_core` insertion 1.879 to 2.647 ns from 3.834 to 4.109 ns; the clock check's insertion and skew bars and the +0.033 ns margin are still missed (listed) |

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
runs passed, and the views under [views/](views/), the layout pictures and
`runs/signoff.csv` are release 1.1's.

Release 1.2, the head of main, is not signed off. It mends three faults
(Release 1.2 below): slivers from cuts that a figure does not need, a
first-shot bound counted from the cutter's take rather than the lane's pop,
and a scan enable that no mode timed. The first-shot bound is missed (45
cycles from the pop against 12) and listed in `signoff/pending`. Its RTL
(commit d3baa73) was laid out once from an empty `build/`, with both
revisions built and signed off by `make -j2 signoff` (flow at commit
aa2fc41, runs/sweep.rst). Revision A ends `SIGNOFF FAIL fracture_engine (not
signed off): 27 passed; failed: slack, electrical, rebuilt; not applicable:
lock, frozen, levels, record`: setup -0.411 ns at 69 endpoints, hold
-0.005 ns at one endpoint, five slew pins and one capacitance pin, and views
that differ from release 1.1's committed ones. The project's clock check
misses its insertion and skew bars (2.758 ns and 0.726 ns), the first-shot
run fails as listed, and the `scan_enable` check passes. These misses stand
in `signoff/pending`. Revision B, built by its ECO on that revision A
(`check_revb` PASS, 4 of 54,476 cells moved), ends `SIGNOFF FAIL
fracture_engine_revb (not signed off): 27 passed; failed: slack, electrical,
rebuilt; not applicable: lock, levels, faults, record` (setup -0.422 ns, two
slew pins), and its `scan_enable` check passes.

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

The layout run of commit d3baa73 (figures of revision A at sign-off unless
marked; release 1.1 is the run of commit 03818a6):

| Figure | Release 1.2 run | Release 1.1 |
|---|---|---|
| Setup at slow, `func` | -0.411 ns, 69 of 17,050 endpoints (B: -0.422 ns, 71) | +0.022 ns |
| Hold at fast | -0.005 ns, 1 endpoint (B: passes) | +0.031 ns |
| Slew and capacitance | 5 slew pins, 1 capacitance pin (B: 2 slew pins) | pass |
| `scan_enable` to 8,297 SCE pins in shift | setup +16.550 ns at slow, hold +0.464 ns at fast | not timed |
| `clk_core` insertion and skew, project's check at slow | 2.033 to 2.758 ns, 0.726 ns | 1.879 to 2.647 ns, 0.769 ns |
| `clock_power_mw` (goal 29 mW) | 21.35 | 22.10 |
| `power_mw` | 67.85 | 68.71 |
| Port-register skew at slow (bar 0.5 ns) | 0.420 ns | 0.234 ns |
| Clock-pin slew at typical (bar 150 ps) | 78 ps | 78 ps |
| Placed cells, logic cells | 54,476, 34,822 | 53,224 |
| Cell area, utilization | 0.958 mm2, 43.0% | 0.932 mm2 |
| Static IR drop | 0.067% | 0.099% |
| DRC, LVS, antenna, routing | pass | pass |
| Revision B's cells moved | 4 of 54,476, `check_revb` PASS | 0 of 53,224 |

Open in release 1.2:

- Sign-off of the layout: setup at slow in both revisions, one hold
  endpoint at fast and the slew and capacitance pins in revision A, two
  slew pins in revision B, each in `signoff/pending` with its figure. The
  worst setup paths are the active-edge updater's pass-end logic and the
  edge sorter's walk loop, which lost about 0.8 ns at placement against
  release 1.1 although the sorter's RTL did not change; the routed passes
  size cells only and cannot recover them. The views, pictures and
  sign-off record stay release 1.1's until release 1.2 signs off; the run's
  own picture is `doc/images/layout_run_d3baa73.png`.
- The first-shot bound: 45 cycles from the pop against 12 (`first_shot_bound`
  in `signoff/pending`). Meeting it needs both divisions off the path from
  the pop, which is a change of the lane's architecture.
- Review row 47: a vertex inside a straight side ends its edge and so its
  pair, and gives a shot 1 high. At limits 100/50 the square (0,0), (100,0),
  (100,100), (0,100), (0,1) gives a 100 by 1 shot and a 100 by 99 shot with
  `NARROW_COUNT` 1. The edge sorter could join collinear edges, or the merge
  could carry a pair through an edge that retires where a collinear edge
  starts; the specification, the model and the RTL agree on the present
  result, so no run fails.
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
- Setup and hold margins are 0.033 ns at sign-off. The flow's extraction
  and sign-off agree to 1 ps on this run, but any reroute of the routed
  database moves them by more: the last pass's own reroute took setup from
  -0.004 to -0.120 ns on the run of commit f7757b9.
- The detour pass reads the global route's guides, and a later route can
  detour a net that an earlier one took straight: after its second pass, 24
  weak drivers on detoured nets were left in the stage's database; the
  routed ECO's SRAM pin buffers and sign-off show none of them missing a
  limit.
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
- Four mutants survive the bench of the head of main (`make bench`, commit
  c802ad8): the reset of `u_control_registers.counted_malformed` removed,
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

These are release 1.0's layout figures; release 1.1's are under Release 1.1
above and in `runs/signoff.csv`. The rows marked "head" are the RTL and
testbench figures of the head of main (commit d3baa73), whose layout
figures are under Release 1.2. Revision A and B columns are the sign-off
figures of the run of commit fa3c64c (release runs at 979bafa, b91890b and
3dcef7f); the placed figure is the same run's stage after the tree and its
repair. The last three rows are release 1.1's targets, read on release 1.0's
rebuilt final database (commit bd7fd65, [runs/clock_power.rst](runs/clock_power.rst)).

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | +0.033 ns | +0.033 ns |
| Hold, every mode and corner | >= 0 | PASS, worst +0.033 ns | PASS, worst +0.033 ns |
| Placed setup after tree and repair | -0.37 ns at most | +0.061 ns | - |
| Slew and capacitance | within the views' limits | PASS | PASS |
| Clock-pin slew at typical | <= 150 ps | 88 ps | 88 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.099 ns, 0.094 ns | 0.099 ns, 0.094 ns |
| Clock skew, project's check at slow | <= 0.3 ns | 0.275 ns | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 0 of 58,276 (limit 11,324 in the configuration) |
| Shot rate on the workload, head | >= 475 per 1,000 cycles | 778 (release 1.0: 527) | same RTL |
| Lane scaling, head | one lane about half of two | workload 778 against 778 (front-end bound); two-shot rectangles in the back-end unit test 501 against 1,000 | same RTL |
| First shot after the lane's pop, head | <= 12 cycles | 45 cycles on an idle lane, missed (release 1.0 counted 4 cycles from the take) | same RTL |
| Logic cells | about 30,000 | 34,427 (58,276 placed) | same netlist |
| Scan chains | 8 within 10% | 8 of 973 to 974 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.093% VDD, 0.097% VSS | 0.093% VDD, 0.097% VSS |
| Power, workload at typical | - | 105.1 mW | 105.1 mW |
| Global-route overflow, router markers | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean, no waiver | PASS (density not checked), LVS PASS | PASS (density not checked), LVS PASS |
| Clock network power, workload at typical | <= 29 mW | 58.56 mW | not measured |
| `clk_core` insertion delay, project's check at slow | <= 2.0 ns | 4.109 ns | not run |
| Single-load buffers in a row, project's check | <= 2 | 23 (`clk_reg`: 27) | not run |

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
clean clone with an empty `HOME` it took 19 minutes (commit c452a4a) and
21 minutes (commit f7ac6b9, beside a sign-off run).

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
