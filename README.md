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

The block is not signed off. The figures below come from the run of commit
0e6b0db (RTL of commit 10fe977), described in
[runs/walk_registers.rst](runs/walk_registers.rst): a clean worktree of commit
10fe977 with an empty `build/`, built by `make -j2 signoff POST_THREADS=8
PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from synthesis into the
routed ECO's pass after the shift pass, then checked out at commit 0e6b0db (which adds the
ECO's last pass and changes no earlier command) and built on to revision A's
GDS, views and sign-off; revision B was built and signed off at commit
3317906 (revision B's repair script only). It is not one clean build of a
single commit. Then `signoff run ... --release` ran on each revision from the
project's checkout at the commits named in [runs/signoff.rst](runs/signoff.rst),
after the new views, the record and the pending rows were committed. The
verdicts:

- `make signoff`, revision A: `SIGNOFF FAIL fracture_engine (not signed off):
  27 passed; failed: slack, rebuilt; open: electrical; not applicable: lock,
  frozen, levels, record`. `rebuilt` failed only on the previous release
  run's committed views, and `slack` also on the functional hold row that
  nothing failed under any more; both were corrected before the release run.
  `lock` is not applicable in a worktree outside the project's folder.
- `make signoff`, revision B: `SIGNOFF FAIL fracture_engine_revb (not
  signed off): 27 passed; failed: rebuilt; open: slack, electrical; not
  applicable: lock, levels, faults, record`. `rebuilt` failed only on the
  previous release run's views, corrected before the release run.
- `--release`, revision A (commit e816903): `SIGNOFF FAIL fracture_engine (not
  signed off): 30 passed; failed: slack, electrical; not applicable: frozen,
  levels`. A release allows nothing open; `lock`, `rebuilt` (7 of 7) and
  `record` (18 of 18) pass.
- `--release`, revision B: (commit 4890538): `SIGNOFF FAIL fracture_engine_revb
  (not signed off): 30 passed; failed: slack, electrical; not applicable:
  levels, faults`; `lock`, `rebuilt`, `frozen`, `goals` and `record` pass.
- The project's clock check (`make clock-check`) fails: `clk_core` skew
  0.679 ns at slow against its 0.300 ns bar, and 0.161 ns of clock-pin slew
  at an SRAM clock pin against 0.150 ns.

Closed:

- The full-size RTL at one lane (13 SRAMs), with the parallelogram cut and
  the crossing-edge detection of the review (rows 13 and 15). The walk loops'
  compares, the unit clock gate's enable and the write queue's slot enables
  now start at registers, with every cycle as before (row 36). Sign-off
  counts 34,427 logic cells.
- `rtl`, `equiv`, `gatesim` (22 of 22), bench, coverage, mutants, faults and
  the workload goal (527 shots per 1,000 cycles against 475) pass.
- Hold in both modes at every corner (worst +0.030 ns at fast): the routed
  ECO's last pass repairs functional hold after the shift pass (row 38).
- Clock-pin slew (91 ps at typical against 150 ps) and port-register skew
  (0.242 ns) pass; the tree is balanced after its edits (row 33,
  [runs/clock_balance.rst](runs/clock_balance.rst)).
- Setup repair's rebuffer chains are taken out (row 34); slew and
  capacitance are repaired with a 20% margin (row 35); SRAM data inputs on
  nets shared by bank pairs get a buffer each (row 37).
- Placement, macros, grid, routing, antenna, power (103.4 mW), static IR drop
  (0.10% on VDD, 0.09% on VSS), LVS, equivalence, constraints, exceptions and structure pass. DRC
  passes on the main and extra decks (density not checked).
- The hand-off views of both revisions are committed under [views/](views/),
  rebuilt by this run, with the abstract's notch left free.

Open (each stands in `signoff/pending` with its figure and cause):

- Setup: -0.507 ns at slow in `func` at one of 16,834 endpoints
  (`u_active_edge_updater.old_entries.head[13]` through the merge choice to
  `pending_y_end[5]`), from -0.900 ns at 350 endpoints in the release run of
  commit ad44808. Placed setup after the tree and its repair is +0.061 ns,
  inside the 5% target. The routed passes can only size cells on that path
  (buffering fails on the routed database, RSZ-0075).
- Slew and capacitance: 7 and 4 misses at slow, worst `_60618_`
  (`sg13g2_a22oi_1`) driving `u_edge_sorter.point_x[14]` 270 um away
  (349.6 fF, 4.483 ns); one SRAM `A_DIN` pin is left (0.849 ns against
  0.595 ns). The routed passes after the functional ECO repair no slew or
  capacitance.
- The project's clock check: `clk_core` registers at 3.281 to 3.961 ns at
  slow (skew 0.679 ns) after one routed balance round; insertion delay is
  about 3.7 ns, not the 1.5 ns aimed at, set by the branches behind two clock
  gates in series.
- The review's row 12: every event cuts every active pair, so a U with a
  1-unit step at limits 100/50 gives a 100 by 1 shot (counted in
  `NARROW_COUNT`). Fixing it needs an 18-bit start y per pair, which the
  64-bit active-edge record lacks.
- Revision B: setup -0.470 ns at slow in `func` at one endpoint (the same
  `pending_y_end[5]`), and 7 slew and 3 capacitance misses on revision A's
  nets; hold passes. 0 of 57,072 standard cells moved (the rows in the strip
  held no cell); die 4,012,800 um2; utilization 46.1% over the core's
  bounding box. Its repair sizes cells only (see below).

Known weaknesses, listed and not yet mended:

- The bench never fills the active-edge updater's write queue past two
  entries, so the slot enables at three and four entries rest on reasoning:
  with them wrong, all eleven runs still pass
  ([runs/walk_registers.rst](runs/walk_registers.rst)).
- The SRAM input buffers of the tree stage are not protected from the later
  repairs' buffer removal; at least one is gone from the final database.
- The code that builds a buffer chain repeats in `clock_balance.tcl` (branch
  chains and register chains) and, by shape, in the tree stage's far-sink
  buffers and `remove_rebuffer_chains` (the `duplicates` tool's report).
- The routed ECO balances the clock in one round only; a second round in the
  shift pass could not read the functional constraints there (signal 11).
- Revision B's routed repair sizes cells only: with the global router's
  callbacks live, pin swaps, buffer removal and sizing each stopped OpenROAD
  with signal 11 until an incremental route was opened.

## Targets and results

Revision A and B columns are the sign-off figures of the run of commit
0e6b0db (revision B at 3317906); the placed figure is the same run's stage
after the tree and its repair.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | -0.507 ns, 1 endpoint | -0.470 ns, 1 endpoint |
| Hold, every mode and corner | >= 0 | PASS, worst +0.030 ns | PASS, worst +0.030 ns |
| Placed setup after tree and repair | -0.37 ns at most | +0.061 ns | - |
| Clock-pin slew at typical | <= 150 ps | 91 ps | 91 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.242 ns | 0.242 ns |
| Clock skew, project's check at slow | <= 0.3 ns | 0.679 ns | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 0 of 57,072 (limit 11,324) |
| Shot rate on the workload | >= 475 per 1,000 cycles | 527 | same RTL |
| Lane scaling | one lane about half of two | 527 against 779 | same RTL |
| First shot after take | <= 12 cycles | 4 cycles on an idle lane | same RTL |
| Logic cells | about 30,000 | 34,427 | same netlist |
| Scan chains | 8 within 10% | 8 of 973 to 974 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.10% VDD, 0.09% VSS | 0.10% VDD, 0.09% VSS |
| Power, workload at typical | - | 103.4 mW | 103.4 mW |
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
took 19 minutes (commit d4dd1fc).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 1 into `build/synth/1` |
| `make pnr` | floorplan, macros, scan replacement, power grid, global placement, scan stitching, floorplan check |
| `make post-eco` | clock tree, repair, global and detailed route, fill, and the routed ECO's functional, shift and last passes, to `build/post/final_eco.gds` |
| `make clock-check` | the clock-tree insertion delay, skew and slew of the final database in each mode |
| `make lanes` | the workload at one and at two lanes |
| `make revb` | revision B by its ECO on revision A's final database, into `build/revb` |
| `make signoff` | both revisions from a clean checkout to GDS and views, the project's own checks and sign-off of both (about three hours on eight threads) |

`build/` holds every generated file and is never committed.
