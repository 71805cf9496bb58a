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

The block is not signed off. The figures below come from the release run:
commit ad44808 (RTL of commit 46937ac, unchanged since the closure), built by
`make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record` in a clean worktree with an empty `build/`, from
synthesis to both revisions' GDS, views and sign-off. Then `signoff run ...
--release` ran on each revision from the project's checkout at the commits
named in [runs/signoff.rst](runs/signoff.rst), after the new views, the
record and the pending rows were committed. The verdicts:

- `make signoff`, revision A: `SIGNOFF FAIL fracture_engine (not signed off):
  26 passed; failed: slack, clocks, rebuilt; open: electrical`. `clocks` failed
  only on two pending rows that nothing failed under any more (clock slew and
  port skew now pass), and `rebuilt` only because the committed views were
  the closure run's; both were corrected before the release run.
- `make signoff`, revision B: `SIGNOFF FAIL fracture_engine_revb (not signed
  off): 26 passed; failed: clocks, rebuilt, record; open: slack, electrical`.
  `clocks` and `record` failed only on stale pending rows and `rebuilt` on the
  old views; all three were corrected before the release run.
- `--release`, revision A (commit a67e1b5): `SIGNOFF FAIL fracture_engine (not
  signed off): 30 passed; failed: slack, electrical; not applicable: frozen,
  levels`. A release allows nothing open; `lock`, `rebuilt` and `record` pass.
- `--release`, revision B (commit 06bcc49): `SIGNOFF FAIL fracture_engine_revb
  (not signed off): 30 passed; failed: slack, electrical; not applicable:
  levels, faults`.
- The project's clock check (`make clock-check`) fails: `clk_core` skew
  0.740 ns at slow against its 0.300 ns bar.

Closed:

- The full-size RTL at one lane (13 SRAMs), with the parallelogram cut and
  the crossing-edge detection of the review (rows 13 and 15, serious and
  fixed). Sign-off counts 34,498 logic cells.
- `rtl`, `equiv`, `gatesim` (22 of 22), bench, coverage, mutants, faults and
  the workload goal (527 shots per 1,000 cycles against 475) pass.
- Clock-pin slew (89 ps at typical against 150 ps) and port-register skew
  (0.243 ns in `func` against 0.5 ns, 0.233 ns in shift against 1.2 ns) pass:
  the tree is balanced after its edits (review row 33,
  [runs/clock_balance.rst](runs/clock_balance.rst)), and `clk_reg` lies
  within `clk_core`'s arrivals in shift. The project's clock check no longer
  counts SRAM clock pins as registers (row 32).
- Hold in shift at every corner, and in `func` at slow; every scan chain
  starts and ends on `clk_core` (row 27).
- Setup repair's rebuffer chains are taken out (row 34); slew and
  capacitance are repaired with a 20% margin (row 35).
- Placement, macros, grid, routing, antenna, power (102.9 mW), static IR drop
  (0.12% VDD, 0.08% VSS), LVS, equivalence, constraints, exceptions and
  structure pass. DRC passes on the main and extra decks (density not
  checked).
- The hand-off views of both revisions are committed under [views/](views/),
  rebuilt by this run, with the abstract's notch left free.

Open (each stands in `signoff/pending` with its figure and cause):

- Setup: -0.900 ns at slow in `func`, 350 endpoints, -92.5 ns in all
  (-1.483 ns in the closure run). The worst paths run from the active-edge
  updater's `issued` counter to `issued[1]`, the table banks' address pins and
  `address_queue`, across the channel between the two bank columns; their
  clock skew fell from 0.91 to 0.38 ns. Three attempts did not close it; the
  next step is an RTL register stage in each walk's cross-column path, not
  yet made.
- Placed setup after the tree and its repair: -0.470 ns against the 5%
  target of -0.37 ns (-0.262 ns in the closure run, on an unbalanced tree).
- Hold in `func` at one endpoint: -0.068 ns at fast and -0.036 ns at typical
  (`u_edge_sorter.point_x[7]` to `from_x[7]`). No functional hold repair
  follows the shift-mode ECO.
- Slew and capacitance: 9 and 1 misses at slow (23 and 10 before), worst the
  shot FIFO banks' shared `A_DIN[55]` net, routed round the stacked banks.
- The project's clock check: `clk_core` registers at 3.203 to 3.943 ns at
  slow after routing (skew 0.740 ns; 2.161 ns before), though the tree stage
  balanced them to 0.214 ns on placed wires; routing spread them, and one
  routed balance round brought them back part of the way. Insertion delay is
  about 3.8 ns, not the 1.5 ns aimed at, set by the branches behind two clock
  gates in series.
- The review's row 12: every event cuts every active pair, so a U with a
  1-unit step at limits 100/50 gives a 100 by 1 shot (counted in
  `NARROW_COUNT`). Fixing it needs an 18-bit start y per pair, which the
  64-bit active-edge record lacks.
- Revision B: setup -0.703 ns at slow in `func` (313 endpoints, the same
  walk-loop paths) and 8 slew and 1 capacitance misses on the same nets as
  revision A; hold passes. 21 of 56,620 standard cells moved; die
  4,012,800 um2; utilization 46.2% over the core's bounding box, 53% over
  the L.

Known weaknesses, listed and not yet mended:

- The code that builds a buffer chain repeats in `clock_balance.tcl` (branch
  chains and register chains) and, by shape, in the tree stage's far-sink
  buffers and `remove_rebuffer_chains` (the `duplicates` tool's report). It
  was left as it is so that the scripts stay those that built the release run.
- The routed ECO runs its functional repairs before the shift-mode ECO, and
  nothing repairs functional hold after the shift-mode ECO reroutes.
- The routed ECO balances the clock in one round only, on nets whose new
  buffers carry no parasitics until the next extraction.

## Targets and results

Revision A and B columns are the release run's sign-off figures (commit
ad44808); the placed figure is the same run's tree stage.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | -0.900 ns, 350 endpoints | -0.703 ns, 313 endpoints |
| Hold, every mode and corner | >= 0 | fails at 1 endpoint in `func` (-0.068 ns fast); shift PASS | PASS |
| Placed setup after tree and repair | -0.37 ns at most | -0.470 ns | - |
| Clock-pin slew at typical | <= 150 ps | 89 ps | 89 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.243 ns func, 0.233 ns shift | 0.244 ns func, 0.234 ns shift |
| Clock skew, project's check at slow | <= 0.3 ns | 0.740 ns | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 21 of 56,620 (limit 11,324) |
| Shot rate on the workload | >= 475 per 1,000 cycles | 527 | same RTL |
| Lane scaling | one lane about half of two | 527 against 779 | same RTL |
| First shot after take | <= 12 cycles | 4 cycles on an idle lane | same RTL |
| Logic cells | about 30,000 | 34,498 | same netlist |
| Scan chains | 8 within 10% | 8 of 973 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.12% VDD, 0.08% VSS | 0.12% VDD, 0.08% VSS |
| Power, workload at typical | - | 102.9 mW | 102.9 mW |
| Global-route overflow, router markers | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean, no waiver | PASS (density not checked), LVS PASS | PASS (density not checked), LVS PASS |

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
check on a database without a tree (which must fail), and `signoff run
--early` on the placed database. On a clean clone with an empty `HOME` it
took 18 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 1 into `build/synth/1` |
| `make pnr` | floorplan, macros, scan replacement, power grid, global placement, scan stitching, floorplan check |
| `make post-eco` | clock tree, repair, global and detailed route, fill, and the routed ECO in each mode, to `build/post/final_eco.gds` |
| `make clock-check` | the clock-tree insertion delay, skew and slew of the final database in each mode |
| `make lanes` | the workload at one and at two lanes |
| `make revb` | revision B by its ECO on revision A's final database, into `build/revb` |
| `make signoff` | both revisions from a clean checkout to GDS and views, the project's own checks and sign-off of both (about three hours on eight threads) |

`build/` holds every generated file and is never committed.
