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

## Status

The design is not signed off. Release 1.3 is the newest release. Its RTL
(commit 21f068e) was laid out from an empty `build/` by `make -j2 signoff`,
with the last routed stage at commit ce04138, and both revisions pass every
sign-off check on that run except `rebuilt`, which compared the views of
release 1.2 that were then committed. The project's own checks miss two
targets. The first-shot run takes 45 cycles from the lane's pop against the
requirement's 12, and the clock check reads `clk_core` skew 0.838 ns against
0.300 ns and insertion up to 2.750 ns against 2.0 ns. Setup +0.011 ns and
hold +0.031 ns miss the +0.033 ns margin. These three stand in
`signoff/pending`. The release runs (`signoff run ... --release`) pass for
both revisions, at commit 03a10e5 for A and 055b9fa for B, with this run's views, layout
pictures and `runs/signoff.csv` committed. The figures in this README come
from that run unless a section names another.

## Releases

The requirements count the design as signed off when one `make signoff`
from a clean checkout gives `SIGNOFF PASS` at every level and the project's
scripts pass. The records of each release are in
[runs/releases.rst](runs/releases.rst) and, for release 1.3, in
[runs/sides.rst](runs/sides.rst).

| Release | Commit | Signed off | What it changed |
|---|---|---|---|
| 1.0 | 3dcef7f (records to bd7fd65) | Yes. `make signoff` from an empty `build/` at bd7fd65 passed for both revisions, and so did the project's scripts | The full-size block at one lane, revision A closed by the routed ECO and its closing pass, revision B by its ECO with no cell moved |
| 1.1 | 021fd23 (A), 08c87d0 (B); layout run of 03818a6 | No. `make signoff` failed, the clock check missed its bars, and setup and hold missed the +0.033 ns margin. Its `--release` runs passed | The clock network rebuilt for power and insertion delay. Clock power 22.1 mW from 58.6 mW |
| 1.2 | 5a0e3c5; layout run of 034a351, routed passes at d26419f | No. `make signoff` failed, the clock check and the first-shot run fail, and setup and hold miss the margin. Its `--release` runs passed | A pair's trapezoid runs until one of its edges ends or the pair changes. The first-shot bound counts from the lane's pop. `scan_enable` is timed to every SCE pin in shift |
| 1.3 | 03a10e5 (A), 055b9fa (B); layout run of 21f068e, last routed stage at ce04138 | No. `make signoff` failed on `rebuilt` alone, the clock check and the first-shot run fail, and setup and hold miss the margin. Its `--release` runs passed | One edge per straight side of the outline, so that a vertex inside a side ends no trapezoid (review rows 47 and 54). A last routed stage reroutes the detoured nets of paths that still fail setup |

### Release 1.3

- Sides. The edge sorter forms one edge from consecutive steps that run the
  same way along one line, across zero-length steps and across the first
  vertex (specification, Polygon contract, Sweep and Walks). At limits
  100/50 the square (0,0), (100,0), (100,100), (0,100), (0,1) now gives one
  100 by 100 shot and `NARROW_COUNT` 0, where it gave a 100 by 1 and a 100 by
  99 shot. `test=sliver` at `LANES` = 1 and 3 carries it with three more
  figures, from every start vertex and in both windings, and fails on the
  RTL of release 1.2. The independent review (row 54) compared every side
  that the sorter pushes with the model's on 15,096 polygons.
- Detour reroute. The settle pass's route had taken one net of the
  old-entry FIFO's enable paths round `table_bank[3]` (2,038 um of guides
  for pins 164 um apart, -0.194 ns). A last routed stage
  (`flow/stages/detour_route.tcl`) takes the wires off the detoured nets of
  the paths that still fail and routes them alone, which gave +0.011 ns.

| Figure | Release 1.3 | Release 1.2 |
|---|---|---|
| Setup at slow, `func` | +0.011 ns (B: +0.011 ns) | +0.002 ns |
| Hold at fast | +0.031 ns (B: +0.031 ns) | +0.029 ns |
| Workload, shots per 1,000 cycles | 777 | 778 |
| `clk_core` insertion and skew, project's check at slow | 1.911 to 2.750 ns, 0.838 ns | 1.974 to 2.864 ns, 0.891 ns |
| `clock_power_mw` (goal 29 mW), `power_mw` | 21.05, 67.39 | 21.68, 68.01 |
| Placed cells, logic cells | 54,548, 35,818 | 54,781, 35,469 |

Verdicts of the run:

- `make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
  SIGNOFF_FLAGS=--record`, revision A, in a worktree whose `build/` began
  empty at commit 21f068e and was moved to commit ce04138 after the settle
  pass (make rebuilt from the new stage on; no earlier stage reads the
  changed files): `SIGNOFF FAIL fracture_engine (not signed off): 29 passed;
  failed: rebuilt; not applicable: lock, frozen, levels, record`. `rebuilt`
  failed on release 1.2's views, which were then replaced by this run's.
  DRC (1,823 s), LVS, IR, routing, antennas, `equiv`, `rtl`, `gatesim` (24 of
  24), bench, coverage, mutants (the four listed survivors) and faults pass.
- The same target's project checks on revision A: the clock check fails
  (skew 0.838 ns, insertion up to 2.750 ns), the `scan_enable` check
  passes on 8,475 SCE pins (setup +16.605 ns at slow, hold
  +0.326 ns at fast), and the first-shot run reads 45 cycles and fails, all as
  listed.
- Revision B, built by its ECO on that revision A (`check_revb` PASS, 0 of 54,548 cells moved):
  `SIGNOFF FAIL fracture_engine_revb (not signed off): 29 passed;
  failed: rebuilt; not applicable: lock, levels, faults, record`, on release
  1.2's views as for revision A (setup +0.011 ns, hold +0.031 ns, `frozen` 3
  of 3, `rtl` 7 of 7 in 2,078 s, DRC 2,128 s); its `scan_enable` check passes on 8,475 SCE pins (setup +16.616 ns at slow, hold +0.321 ns at fast).
- `--release`, revision A, at commit 03a10e5: `SIGNOFF PASS fracture_engine: 32 passed; not applicable: frozen, levels` (`lock` 3 of 3, `rebuilt` 7 of 7, `slack` 39 of 39, `electrical` 19 of 19, `gatesim` 24 of 24, faults 6 of 6, `record` 18 of 18; DRC on the main deck, the extra deck left out above 10,000 cells as the release run states).
- `--release`, revision B, at commit 055b9fa: `SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels,
  faults` (`frozen` 3 of 3, `rebuilt` 7 of 7, `record` 18 of 18).

## Open items

These stand in `signoff/pending` with their figures, or are listed here.

- The first-shot bound: 45 cycles from the pop against 12
  (`first_shot_bound`). Meeting it needs both divisions off the path from
  the pop, which is a change of the lane's architecture.
- The project's clock check: `clk_core` skew 0.838 ns and insertion up to
  2.750 ns against 0.300 and 2.0 ns (`clock_tree_check`).
- The slack margin: setup +0.011 ns and hold +0.031 ns against release 1.0's
  +0.033 ns (`slack_margin`).
- A sweep in horizontal bands cuts wherever one of a pair's own edges ends.
  The polygon (0,0), (200,0), (200,100), (100,100), (100,101), (0,101) at
  100/50 gives a 100 by 1 shot at its top, as a narrow figure of the sweep,
  although the polygon could be cut into two shots of 100 and more.
- The review's row 21: a square with a zero-width spike or a needle gives a
  pair of edges with zero width at both ends of a band. The specification
  gives no result for it, and the malformed run holds the block to the
  sweep's drop rule (`TRAPEZOID_COUNT`).

## Known weaknesses

These are listed and not yet mended.

- The active-edge updater's write queue never holds four entries, so the
  second slot's enable at three and four entries changes no output and no
  run can show it. `test=write_queue` fills the queue to three entries (73
  cycles) and catches a write lost there, but the bound of three rests on
  reasoning, not on a proof
  ([runs/walk_registers.rst](runs/walk_registers.rst)).
- Setup and hold margins are +0.011 ns and +0.031 ns at sign-off of
  release 1.3 (worst setup endpoint `u_vertex_loader.accept_index[0]`).
  The flow's extraction and sign-off agree to 1 ps on that run, but any
  reroute of the routed database moves them by more: the last pass's own
  reroute took setup from -0.004 to -0.120 ns on the run of commit f7757b9.
- The detour pass reads the global route's guides, and a later route can
  detour a net that an earlier one took straight. The routed ECO's
  functional and last passes and the functional session of the closing,
  settle and revision B passes drive the detours left by the route before
  them (19, 2, 0, 0 and 0 nets on the run of commit 21f068e), but a detour made
  by the settle pass's own reroute is driven by no later pass. The last
  routed stage reroutes such nets only on paths below +0.02 ns, and only
  once (one net on the run of commit 21f068e).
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
  034a351, the release runs at commit 5a0e3c5, and the run of commit
  21f068e): the reset of `u_control_registers.counted_malformed` removed,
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
- Six hand mutants of the side formation survive the bench (review row 54).
  Four drop the direction compare or swap the two final pushes, which
  changes only outlines that fold back along a line or hold two edges with
  equal keys, both touching polygons whose result is undefined. Two are
  redundant terms that guard a state no closed outline reaches. Only
  `test=random_large` catches the edge buffer's full guard in the finish
  cycles, and only the sliver run catches a zero-length step inside a side.
- The detour reroute's pin-spread loop repeats the one in
  `scripts/walk_loops.tcl` and `find_detoured_nets` (the `duplicates`
  tool's report against commit 4e217bf). Sharing it would change
  `detours.tcl`, which every routed pass reads.
- A side that starts at the first vertex is linked into the event list
  last, after the closing step, because the side that reaches the first
  vertex may join it. Its insertion can walk most of the list: the longest
  walk in the front-end unit test is 129 entries in 262 cycles (8 entries
  before release 1.3), and the sorter takes 16 cycles from descriptor to
  list for a rectangle (14 before). The unit test's measure run is 17 cycles
  shorter in all.

## Targets and results

These are release 1.3's figures: the sign-off figures of the run of commit
21f068e with the last routed stage at commit ce04138 (release runs at commits
03a10e5 and 055b9fa), the placed figure of that run's stage after the tree and its
repair, and the project's checks of `make signoff` on revision A's final
database. The earlier releases' figures are in
[runs/releases.rst](runs/releases.rst) and in the history of
`runs/signoff.csv`.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | +0.011 ns | +0.011 ns |
| Hold, every mode and corner | >= 0 | PASS, worst +0.031 ns | PASS, worst +0.031 ns |
| Placed setup after tree and repair | -0.37 ns at most | +0.105 ns | - |
| Slew and capacitance | within the views' limits | PASS | PASS |
| Clock-pin slew at typical | <= 150 ps | 83 ps | 83 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.139 ns, 0.543 ns | 0.139 ns, 0.543 ns |
| Clock skew, project's check at slow | <= 0.3 ns | 0.838 ns, missed (listed) | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 0 of 54,548 cells moved |
| Shot rate on the workload | >= 475 per 1,000 cycles | 777 (release 1.0: 527) | same RTL |
| Lane scaling | one lane about half of two | workload 777 against 777 (front-end bound); two-shot rectangles in the back-end unit test 501 against 1,000 | same RTL |
| First shot after the lane's pop | <= 12 cycles | 45 cycles on an idle lane, missed (listed; release 1.0 counted 4 cycles from the take) | same RTL |
| Logic cells | about 30,000 | 35,818 (54,548 placed) | same netlist |
| Scan chains | 8 within 10% | 8 of 1,010 to 1,011 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.059% VDD, 0.063% VSS | 0.059% VDD, 0.063% VSS |
| Power, workload at typical | - | 67.4 mW | 67.4 mW |
| Global-route overflow, router markers | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean, no waiver | PASS (density not checked), LVS PASS | PASS (density not checked), LVS PASS |
| Clock network power, workload at typical | <= 29 mW | 21.05 mW | 21.05 mW |
| `clk_core` insertion delay, project's check at slow | <= 2.0 ns | 2.750 ns, missed (listed) | not run |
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
clean clone with an empty `HOME` it took 18 minutes 22 seconds on commit
e4b2608, and 24 minutes 35 seconds and 24 minutes 29 seconds on commits
d8c86e8 and 055b9fa of release 1.3, each beside a layout or release run.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 1 into `build/synth/1` |
| `make pnr` | floorplan, macros, scan replacement, power grid, global placement, scan stitching, floorplan check |
| `make post-eco` | clock tree, repair, global and detailed route, fill, the routed ECO's functional, shift and last passes, the closing and settle passes and the detour reroute, to `build/post/final_eco.gds` |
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
