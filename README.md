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

Revision B is signed off (`SIGNOFF PASS` in its release run); revision A is
not, by 0.120 ns of setup at four endpoints. The figures
come from the run of commit f7757b9 (RTL of commit 10fe977), described in
[runs/detours.rst](runs/detours.rst) and [runs/signoff.rst](runs/signoff.rst):
a worktree of commit 588d5db with an empty `build/`, built by `make -j2
signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`,
and moved forward to commits 44dd3c1, 5325826, b376fd9 and f7757b9 as each
flow fix landed, each time before the stage that the fix changes; make
rebuilt every stage whose inputs changed, so every stage was built from
inputs equal in content to commit f7757b9's (the rebuilt functional ECO pass
came out byte-identical to the first). Revision B was built by the same
command from that revision A. Then `signoff run ... --release` ran on each
revision from the project's checkout, after the new views, the record and the
pending rows were committed. The verdicts:

- `make signoff`, revision A: `SIGNOFF FAIL fracture_engine (not signed off):
  27 passed; failed: electrical, rebuilt; open: slack; not applicable: lock,
  frozen, levels, record`. `electrical` failed only on its pending row, under
  which nothing failed any more, and `rebuilt` only on the previous run's
  views; both were corrected before the release run. `lock` is not
  applicable in a worktree outside the project's folder.
- `make signoff`, revision B: `SIGNOFF FAIL fracture_engine_revb (not
  signed off): 27 passed; failed: slack, electrical, rebuilt; not applicable:
  lock, levels, faults, record`. All three failed only on their pending rows,
  under which nothing failed, and on the previous run's views; corrected
  before the release run.
- `--release`, revision A: `SIGNOFF FAIL fracture_engine (not signed off): 31
  passed; failed: slack; not applicable: frozen, levels` (commit 959461f);
  `lock`, `rebuilt` (7 of 7), `electrical` and `record` pass.
- `--release`, revision B: `SIGNOFF PASS fracture_engine_revb: 32 passed;
  not applicable: levels, faults` (commit 39db513). Revision B is signed off.
- The project's clock check (`make clock-check`) fails: `clk_core` skew
  0.393 ns at slow against its 0.300 ns bar (0.679 ns before), and
  0.150 ns of clock-pin slew at an SRAM clock pin, just over 0.150 ns.

Closed:

- The full-size RTL at one lane (13 SRAMs), with the parallelogram cut and
  the crossing-edge detection of the review (rows 13 and 15). The walk loops'
  compares, the unit clock gate's enable and the write queue's slot enables
  start at registers, with every cycle as before (row 36). Sign-off counts
  34,427 logic cells.
- `rtl`, `equiv`, `gatesim` (22 of 22), bench, coverage, mutants, faults and
  the workload goal (527 shots per 1,000 cycles against 475) pass.
- Slew and capacitance pass in both revisions: the nets that the router takes
  round an SRAM bank get strong drivers at global route, and SRAM inputs
  reached with too much slew get a buffer at the pin in the routed ECO
  (row 39, [runs/detours.rst](runs/detours.rst)).
- Hold in both modes at every corner (revision A's worst +0.003 ns at fast
  in `func`, `polygon_accepted` to `counted_polygon`).
- Clock-pin slew (88 ps at typical against 150 ps) and port-register skew
  (0.073 ns in `func`, 0.114 ns in shift) pass; the tree is balanced after
  its edits and twice on the routed database (row 33,
  [runs/clock_balance.rst](runs/clock_balance.rst)).
- Setup repair's rebuffer chains are taken out (row 34); slew and
  capacitance are repaired with a 20% margin (row 35); SRAM data inputs on
  nets shared by bank pairs get a buffer each (row 37).
- Placement, macros, grid, routing, antenna, power (104.7 mW), static IR drop
  (0.093% on VDD, 0.097% on VSS), LVS, equivalence, constraints, exceptions
  and structure pass. DRC passes on the main and extra decks (density not
  checked).
- The hand-off views of both revisions are committed under [views/](views/),
  rebuilt by this run, with the abstract's notch left free.

Open (each stands in `signoff/pending` with its figure and cause):

- Revision A's setup: -0.120 ns at slow in `func` at 4 of 16,834 endpoints
  (`u_active_edge_updater.state` to `address_queue[1]`), from -0.507 ns at
  one endpoint on the run of commit 0e6b0db. The path starts with a hold
  delay cell (`sg13g2_dlygate4sd3_1`, 0.63 ns) that the routed ECO's
  functional pass put on the register's output ahead of all seven loads.
  The routed passes can only size cells on it (buffering fails on the routed
  database, RSZ-0075). Revision B's own routed sizing on its extraction
  closed the same paths (+0.035 ns); the same sizing as a fourth pass on
  revision A, tried in a scratch copy, stopped with RSZ-0074 at -0.016 ns
  ([runs/revb.rst](runs/revb.rst)).
- The project's clock check: `clk_core` registers at 3.716 to 4.109 ns at
  slow (skew 0.393 ns) after two routed balance rounds; insertion delay is
  about 3.9 ns, not the 1.5 ns aimed at, set by the branches behind two clock
  gates in series.
- The review's row 12: every event cuts every active pair, so a U with a
  1-unit step at limits 100/50 gives a 100 by 1 shot (counted in
  `NARROW_COUNT`). Fixing it needs an 18-bit start y per pair, which the
  64-bit active-edge record lacks.

Known weaknesses, listed and not yet mended:

- The bench never fills the active-edge updater's write queue past two
  entries, so the slot enables at three and four entries rest on reasoning:
  with them wrong, all eleven runs still pass
  ([runs/walk_registers.rst](runs/walk_registers.rst)).
- Revision A's fast-corner functional hold has 0.003 ns to spare, inside the
  difference between the flow's extraction and sign-off's.
- The detour pass reads the global route's guides, and a later route can
  detour a net that an earlier one took straight: after its second pass, 24
  weak drivers on detoured nets were left in the stage's database; the
  routed ECO's SRAM pin buffers and sign-off show none of them missing a
  limit.
- `u_shot_output.banks[1]` faces its pins away from the logic that drives
  them, so its data nets run round the bank's end; the floorplan was not
  changed, and the routed ECO buffers 17 of its pins.
- The code that builds a buffer chain repeats in `clock_balance.tcl` (branch
  chains and register chains) and, by shape, in the tree stage's far-sink
  buffers and `remove_rebuffer_chains` (the `duplicates` tool's report).
- Revision B's routed repair sizes cells only: with the global router's
  callbacks live, pin swaps, buffer removal and sizing each stopped OpenROAD
  with signal 11 until an incremental route was opened.

## Targets and results

Revision A and B columns are the sign-off figures of the run of commit
f7757b9; the placed figure is the same run's stage after the tree and its
repair.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Setup at slow, routed (`func`) | WNS >= 0 | -0.120 ns, 4 endpoints | +0.035 ns |
| Hold, every mode and corner | >= 0 | PASS, worst +0.003 ns | PASS, worst +0.037 ns |
| Placed setup after tree and repair | -0.37 ns at most | +0.061 ns | - |
| Slew and capacitance | within the views' limits | PASS | PASS |
| Clock-pin slew at typical | <= 150 ps | 88 ps | 88 ps |
| Port-register skew | <= 0.5 ns (func), 1.2 ns (shift) | 0.073 ns, 0.114 ns | 0.073 ns, 0.114 ns |
| Clock skew, project's check at slow | <= 0.3 ns | 0.393 ns | not run on B |
| Die area | <= 4,180,000 um2 (A), <= 4,012,800 um2 (B) | 4,180,000 | 4,012,800 |
| Cells moved by the ECO | <= a fifth of A's cells | - | 2 of 58,147 (limit 11,324) |
| Shot rate on the workload | >= 475 per 1,000 cycles | 527 | same RTL |
| Lane scaling | one lane about half of two | 527 against 779 | same RTL |
| First shot after take | <= 12 cycles | 4 cycles on an idle lane | same RTL |
| Logic cells | about 30,000 | 34,427 (58,147 placed) | same netlist |
| Scan chains | 8 within 10% | 8 of 973 to 974 flops, 2 lockup latches | same |
| Static IR drop | <= 3% | 0.093% VDD, 0.097% VSS | 0.093% VDD, 0.097% VSS |
| Power, workload at typical | - | 104.7 mW | 104.7 mW |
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
took 24 minutes (commit f7757b9).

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
