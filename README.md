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
| 1.1 | in work | not run; the first run's `make signoff` (commit d7b4415, flow at ccdce93) gave `SIGNOFF FAIL fracture_engine (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt, record` and `SIGNOFF FAIL fracture_engine_revb (not signed off): 27 passed; failed: clocks, electrical, rebuilt, record` | The clock network rebuilt for power and insertion delay (one gate per register, a root buffer at each clock port, an own trunk, sized leaves, no balance chains): clock power 20.7 mW from 58.6 mW |

A rebuild of release 1.0 from a clean checkout of commit bd7fd65 with an
empty `build/` (`make -j2 signoff POST_THREADS=8 PNR_THREADS=8
SIGNOFF_JOBS=8` on a 15-core machine) took 4 hours 2 minutes and ended
`SIGNOFF PASS` for both revisions, with setup +0.032586 ns, hold +0.032763
ns, 105.094 mW and the clock check's 3.834 to 4.109 ns and 0.275 ns, equal to
`runs/signoff.csv` and the figures below. Its mutants check passed with
three survivors: `u_control_registers.counted_malformed` never reset,
`u_active_edge_updater.busy` never reset, and `u_shot_output.bank_write[1]`
stuck at 1 in `bank_enable`. They are listed under the known weaknesses,
since the testbench is locked at release 1.0.

## Status

Release 1.0 is signed off, and release 1.1 is in work. The RTL and flow at
the head of the repository are release 1.1's and are not signed off, while
the views under [views/](views/) and the layout pictures are still release
1.0's. Release 1.1's first layout run reached both revisions' sign-off,
which fails, and no release run of release 1.1 has been made. The run's flow is that of commit ccdce93; the
head's tree stage differs only by commit 5f5fa9e, which wrote a
byte-identical tree-stage database on the same placed database.

### Release 1.1, in work

Release 1.1 rebuilds the clock network for power and insertion delay. What
landed:

- A record of release 1.0's clock network ([runs/clock_power.rst](runs/clock_power.rst)),
  from a rebuild of commit bd7fd65 and sign-off's power check on it (58.56 of
  105.09 mW in 7,129 clock cells: 26.2 mW in leaf buffers, 19.0 mW in root
  and trunk buffers, 10.9 mW in balance chains), with
  `scripts/clock_census.tcl` and `scripts/clock_power.py`.
- One clock gate per register (commit 2620013): every register FIFO's entry
  and head gates take the ungated clock and the AND of the unit's enable and
  their own. Sign-off's `equiv` proves the new netlist equal to release 1.0's
  in every register's next state and clock, and the locked bench passes
  (16 of 16), as do `make xprop` and `make scan-check`.
- A new tree stage (`flow/stages/cts.tcl`, [runs/clock_tree.rst](runs/clock_tree.rst)):
  a root buffer beside each clock port, an own trunk in levels of four that
  puts every gate copy at the same depth, a drive buffer and `sg13g2_buf_4`
  leaves of at most eight registers below each gate copy or gate stand-in, a
  trim by drive strength, and no balance chains. The tree builder is no
  longer called, and the routed ECO's balance rounds are off.
- The project's clock check with release 1.1's bars (`clk_core` insertion at
  most 2.0 ns in `func`, and no more than two single-load buffers in a row).
  It fails release 1.0's final database on both (4.109 ns, a run of 23).
- Review rows 41 to 45 and the plan's clock section.
- Make's thread counts default to 8, the count of every recorded run.

At the tree stage of the run of commit d7b4415 (calibrated placement
estimates, slow), `clk_core` reaches its registers at 2.291 to 2.673 ns
(release 1.0: 3.675 to 3.888 ns on the same estimates), with at most two
single-load buffers in a row. The project's clock check fails there on
insertion (2.673 ns against 2.0 ns), on skew (0.382 ns for `clk_core`,
0.626 ns for `clk_reg`, against 0.300 ns) and on clock-pin slew (0.240 ns
against 0.150 ns, which the closing pass now repairs by upsizing). The tree
stage's default-activity estimate of clock power fell from 67.2 mW (release
1.0) to about 27 mW. The run's stages after the tree are in
[runs/signoff.rst](runs/signoff.rst).

That run (worktree of commit e2143d5 with an empty `build/`, moved to
commits d7b4415 and ccdce93 before the stages each changes, `make -j2
signoff`) routed with no overflow, no router marker and no antenna
violation. On its final database before the routed ECO the project's clock
check reads `clk_core` at 1.693 to 3.560 ns (mean 2.271 ns; release 1.0 read
2.902 to 4.151 ns at the same point), skew 1.866 ns and clock-pin slew
0.759 ns, with no run of single-load buffers above two. The late half of the
registers sit below clock nets that the router took round the SRAM rows,
which the detour pass at global route leaves alone since they are clock
nets, and the flow no longer has a routed balance step. The routed ECO and
the closing pass (which now upsizes 40 clock buffers for slew) brought
revision A's final database to `clk_core` 1.694 to 3.290 ns (mean 2.262 ns),
skew 1.596 ns, clock-pin slew 0.253 ns and `clk_reg` skew 0.547 ns, with
setup -0.288 ns at one endpoint and hold +0.018 ns at fast on the flow's
extraction.

Revision A's sign-off in that run: `SIGNOFF FAIL fracture_engine (not signed
off): 26 passed; failed: slack, clocks, electrical, rebuilt, record; not
applicable: lock, frozen, levels`. Its `clock_power_mw` is 20.741 mW against
the goal of 29 mW (release 1.0: 58.558 mW), and the block draws 67.31 mW
(105.09 mW). The `clk_core` port now loads the chip's tree with 27 fF in the
run's views (317 fF before). It misses setup by 0.288 ns at one endpoint,
port-register skew (0.655 ns against 0.5 ns), clock-pin slew at typical
(201 ps against 150 ps at two pins) and one capacitance limit, and its views
and record are not committed, since the release is not signed off. Revision
B was built on it (`check_revb` PASS, 9 of 53,197 cells moved): `SIGNOFF FAIL
fracture_engine_revb (not signed off): 27 passed; failed: clocks,
electrical, rebuilt, record`, with setup +0.024 ns and the same clock and
capacitance misses. Everything else passed, DRC and LVS
included ([runs/signoff.rst](runs/signoff.rst)).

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
- Release 1.1: the first run's `make signoff` fails for both revisions
  (setup -0.288 ns at one endpoint in revision A, port-register skew,
  clock-pin slew at typical, one capacitance limit; hold +0.018 ns at fast,
  below release 1.0's +0.033 ns), each listed in `signoff/pending`. A
  passing `make signoff` from a clean checkout, `--release` on both
  revisions, the committed views, the record and new layout pictures are
  still to come; the integration notes give the first run's clock figures,
  marked as not signed off.
- Release 1.1: the project's clock check fails, and stands in
  `signoff/pending`. At the tree stage it reads `clk_core` insertion delay
  2.673 ns against 2.0 ns, skew 0.382 ns for `clk_core` and 0.626 ns for
  `clk_reg`, and clock-pin slew 0.240 ns (which the closing pass now
  repairs); on revision A's final database, 3.290 ns, skew 1.596 ns and
  slew 0.253 ns, from clock nets that the router takes round the SRAM
  rows. The detour pass at global route leaves clock nets alone, and the
  flow no longer has a routed balance step. Three trees were tried for insertion delay
  and skew (the tree builder's trunk, its trunk with shorter buffer spacing,
  and the own trunk with the trim; [runs/clock_tree.rst](runs/clock_tree.rst)).
  The root's millimetre of wire to the centre and the centre's four long
  branches take about 0.8 ns, and the single-strength `sg13g2_slgcp_1` gate
  about 0.4 ns. `clk_reg`'s spread comes from its gate stand-in's
  `sg13g2_buf_1`, about 0.3 ns faster than the gate it stands in for; a delay
  cell as the stand-in read 0.335 ns (`clk_core`) and 0.41 ns (`clk_reg`) at
  the tree stage and is not yet in the flow.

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
  three: the trim's walk over register clock arrivals repeats the balance
  pass's (`clock_trim.tcl`, `clock_balance.tcl`), and the clock census
  repeats the clock check's loading of views and extraction
  (`scripts/clock_census.tcl`, `scripts/clock_tree_check.tcl`,
  `post_load.tcl`).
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
- The global route stage's setup repair stopped improving on one scan path
  (`u_vertex_loader.check_reserved` `SCD`, -0.337 ns) for about 500
  iterations on the run of commit d7b4415, which made the stage take 83
  minutes.
- Three mutants survive the bench at release 1.0: the reset of
  `u_control_registers.counted_malformed` removed, the reset of
  `u_active_edge_updater.busy` removed, and `u_shot_output.bank_write[1]`
  stuck at 1 in `bank_enable`. The testbench is locked for release 1.1, so
  they wait for its next change.

## Targets and results

These are release 1.0's figures. Revision A and B columns are the sign-off
figures of the run of commit fa3c64c (release runs at 979bafa, b91890b and
3dcef7f); the placed figure is the same run's stage after the tree and its
repair. The last three rows are release 1.1's targets, read on release 1.0's
rebuilt final database (commit bd7fd65, [runs/clock_power.rst](runs/clock_power.rst)).
Release 1.1 has no sign-off figures yet.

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
| Shot rate on the workload | >= 475 per 1,000 cycles | 527 | same RTL |
| Lane scaling | one lane about half of two | 527 against 779 | same RTL |
| First shot after take | <= 12 cycles | 4 cycles on an idle lane | same RTL |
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
check on a database without a tree (which must fail), and `signoff run
--early` on the placed database. On a clean clone with an empty `HOME` it
took 20 minutes (commit 05b5312).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 1 into `build/synth/1` |
| `make pnr` | floorplan, macros, scan replacement, power grid, global placement, scan stitching, floorplan check |
| `make post-eco` | clock tree, repair, global and detailed route, fill, the routed ECO's functional, shift and last passes and the closing pass, to `build/post/final_eco.gds` |
| `make clock-check` | the clock-tree insertion delay, skew and slew of the final database in each mode |
| `make lanes` | the workload at one and at two lanes |
| `make revb` | revision B by its ECO on revision A's final database, into `build/revb` |
| `make signoff` | both revisions from a clean checkout to GDS and views, the project's own checks and sign-off of both (about four hours on eight threads, 4 h 2 min for release 1.0 on 15 cores) |

`build/` holds every generated file and is never committed. The layout
stages run on `PNR_THREADS` and `POST_THREADS` threads, 8 by default, which is
what every recorded run used. Their results depend on the thread count, so a
plain `make signoff` rebuilds what this README reports, and a run at another
count is a different run.
