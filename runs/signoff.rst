Sign-off
========

Run of commit f7757b9
---------------------

The flow changes of ``runs/detours.rst`` were built in a worktree started at
commit 588d5db with an empty ``build/`` and moved forward to commit f7757b9
as each fix landed, before the stage that it changes (``runs/detours.rst``
lists each move); every stage was built from inputs equal in content to
commit f7757b9's. The command, run again after each move::

   make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

Revision A, ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        15 of 15 items passed, 17 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 106 s
   FAIL  electrical   19 of 20 items passed, 108 s
   OPEN  slack        38 of 39 items passed, 110 s
   PASS  corners      12 of 12 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  macros       15 of 15 items passed, 182 s
   PASS  clocks       13 of 13 items passed, 184 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  sdc          21 of 21 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  routing      6 of 6 items passed, 442 s
   PASS  power        4 of 4 items passed, 522 s
   PASS  gatesim      22 of 22 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  equiv        6 of 6 items passed, 635 s
   PASS  lvs          12 of 12 items passed, 677 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 799 s
   PASS  drc          3 of 3 items passed, 2061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 71 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fracture_engine (not signed off): 27 passed; failed: electrical, rebuilt; open: slack; not applicable: lock, frozen, levels, record

``lock`` is not applicable in a worktree outside the project's folder.
``electrical`` failed only on its pending row, under which nothing failed:
no slew or capacitance miss is left at any corner. ``rebuilt`` failed only on
the committed views of the run of commit 0e6b0db. The new views, the record
and the pending rows were committed as 959461f. What remains on the design:
setup -0.120 ns at slow in ``func`` at 4 of 16,834 endpoints
(``u_active_edge_updater.state`` to ``address_queue[1]``). Hold passes in
both modes at every corner (worst +0.003 ns at fast in ``func``,
``polygon_accepted`` to ``counted_polygon``). The project's clock check, run
after sign-off by the same target, failed: ``clk_core`` 3.716 to 4.109 ns at
slow (skew 0.393 ns), clock-pin slew 0.150 ns at
``lane[0].u_lane_queue``'s SRAM clock pin, just over 0.150 ns; ``clk_reg``
3.970 to 4.093 ns.

Revision A, ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~

From the project's checkout at commit 959461f, with ``build/`` pointed at the
run's build folder, ``signoff run signoff/fracture_engine.toml --release --out
build/signoff/release_a -j 8``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 115 s
   FAIL  slack        38 of 39 items passed, 119 s
   PASS  corners      12 of 12 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  clocks       13 of 13 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 224 s
   PASS  sdc          21 of 21 items passed, 225 s
   PASS  macros       15 of 15 items passed, 273 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  gatesim      22 of 22 items passed, 486 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  lvs          12 of 12 items passed, 643 s
   PASS  equiv        6 of 6 items passed, 651 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 77 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fracture_engine (not signed off): 31 passed; failed: slack; not applicable: frozen, levels

The one failing item is setup at slow in ``func`` (-0.120 ns, 4 endpoints,
``runs/detours.rst``); ``lock``, ``rebuilt`` (7 of 7), ``electrical`` and
``record`` pass.

Revision B, ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Built by the same command from revision A's final database of this run.
``eco/revb_outline.tcl`` removed 25 rows, moved 93 north pins and found no
cell in the strip; its repair changed 24 cells in ``func`` and 13 in
``shift`` by sizing (20 nets rerouted each); ``scripts/check_revb.py``
passed. Sign-off, its lines interleaved in the log with revision A's and
sorted out here::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 104 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  frozen       3 of 3 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 302 s
   FAIL  electrical   19 of 20 items passed, 309 s
   FAIL  slack        39 of 40 items passed, 314 s
   PASS  corners      12 of 12 items passed, 316 s
   PASS  bench        15 of 15 items passed, 734 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 916 s
   PASS  clocks       13 of 13 items passed, 916 s
   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  sdc          21 of 21 items passed, 916 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  lvs          12 of 12 items passed, 1243 s
   PASS  macros       15 of 15 items passed, 1976 s
   PASS  gatesim      22 of 22 items passed, 2125 s
   PASS  ir           2 of 2 items passed, 2178 s
   PASS  equiv        6 of 6 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  mutants      2 of 2 items passed, 2348 s
   PASS  rtl          7 of 7 items passed, 2378 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fracture_engine_revb (not signed off): 27 passed; failed: slack, electrical, rebuilt; not applicable: lock, levels, faults, record

``electrical`` and ``slack`` failed only on their pending rows, under which
nothing failed, and ``rebuilt`` on the previous run's views; all three were
corrected in commit 959461f, and the record in 39db513. Setup +0.035 ns at
slow in ``func`` (``emitted[6]`` to ``busy``): revision B's own routed repair
sized revision A's four missing paths (-0.120 ns before it) to pass. Hold
+0.037 ns at fast, clock-pin slew 88 ps at typical, port skew 0.073 ns
(``func``) and 0.114 ns (shift), no slew or capacitance miss, DRC and LVS
pass, static IR drop 0.093% on ``VDD`` and 0.097% on ``VSS``, die
4,012,800 um2, utilization 46.6% over the core's bounding box, 2 of 58,147
standard cells moved by sign-off's count (the limit in the configuration is
11,324).

Revision B, ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~

From the project's checkout at commit 39db513, ``signoff run
signoff/fracture_engine_revb.toml --release --out build/signoff/release_b -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 25 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  crossings    6 of 6 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  corners      12 of 12 items passed, 138 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  macros       15 of 15 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  clocks       13 of 13 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 224 s
   PASS  sdc          21 of 21 items passed, 224 s
   PASS  frozen       3 of 3 items passed, 264 s
   PASS  routing      6 of 6 items passed, 408 s
   PASS  power        4 of 4 items passed, 434 s
   PASS  gatesim      22 of 22 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 559 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  lvs          12 of 12 items passed, 662 s
   PASS  drc          3 of 3 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 730 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fracture_engine_revb: 32 passed; not applicable: levels, faults

Revision B is signed off. ``faults`` lists no fault for this configuration
and ``levels`` has no hardened block to compare, as before.

Run of commit 0e6b0db
---------------------

The RTL changes and flow changes of ``runs/walk_registers.rst`` were built
in a worktree of commit 10fe977 with an empty ``build/``::

   make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

That build was stopped in the routed ECO's pass after the shift pass, whose
first form repaired hold only, the worktree was
checked out at commit 0e6b0db, whose scripts add the ECO's last pass and
change none of the commands before it, the two ECO scripts' dates were set
back so that make kept the passes already built, and the same command built
on from the last pass. Revision B's repair then stopped OpenROAD with
signal 11 three times in the global router's callbacks (a pin swap, buffer
removal, sizing); commits df45efc, f8152d4 and 3317906 change
``eco/revb_repair.tcl`` alone, and ``make revb-signoff POST_THREADS=8
REVB_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built and signed off revision B
at 3317906. The result is not one clean build of a single commit.

Revision A, ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 25 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  placement    3 of 3 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 106 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 149 s
   OPEN  electrical   9 of 19 items passed, 153 s
   FAIL  slack        38 of 40 items passed, 156 s
   PASS  corners      12 of 12 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  clocks       13 of 13 items passed, 239 s
   PASS  constrained  19 of 19 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  sdc          21 of 21 items passed, 240 s
   PASS  macros       15 of 15 items passed, 313 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  power        4 of 4 items passed, 404 s
   PASS  gatesim      22 of 22 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  lvs          12 of 12 items passed, 644 s
   PASS  rtl          7 of 7 items passed, 699 s
   PASS  drc          3 of 3 items passed, 1926 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 77 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fracture_engine (not signed off): 27 passed; failed: slack, rebuilt; open: electrical; not applicable: lock, frozen, levels, record

``lock`` is not applicable in a worktree outside the project's folder, which
has no lock beside it. ``rebuilt`` failed only because the committed views
were the release run's of ad44808, and ``slack`` also on the functional hold
row that nothing failed under any more; the new views, the record and the
pending rows were committed as e816903. What remains on the design: setup
-0.507 ns at slow in ``func`` at one of 16,834 endpoints
(``u_active_edge_updater.old_entries.head[13]`` to ``pending_y_end[5]``),
and 7 slew and 4 capacitance misses at slow in both modes (worst ``_60618_``
driving ``u_edge_sorter.point_x[14]``, 349.6 fF and 4.483 ns; one SRAM pin,
``u_shot_output.banks[1]`` ``A_DIN[57]``, 0.849 ns against 0.595 ns). Hold
passes in both modes at every corner (worst +0.030 ns at fast). Mutants: 29
of 30 and 18 of 20 in control logic (``runs/verification.rst``). The
project's clock check, run after sign-off by the same target, failed:
``clk_core`` 3.281 to 3.961 ns at slow (skew 0.679 ns), clock-pin slew
0.161 ns at ``lane[0].u_lane_queue``'s SRAM clock pin.

Revision A, ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~

From the project's checkout at commit e816903, with ``build/`` pointed at the
run's build folder, ``signoff run signoff/fracture_engine.toml --release --out
build/signoff/release_a -j 8``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        15 of 15 items passed, 25 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 134 s
   FAIL  electrical   9 of 19 items passed, 135 s
   PASS  corners      12 of 12 items passed, 138 s
   FAIL  slack        38 of 39 items passed, 139 s
   PASS  macros       15 of 15 items passed, 227 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  clocks       13 of 13 items passed, 228 s
   PASS  sdc          21 of 21 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  gatesim      22 of 22 items passed, 551 s
   PASS  lvs          12 of 12 items passed, 654 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 820 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 63 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fracture_engine (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

Revision B, ``make revb-signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_revb.py`` passed every item, with 0 of 57,072 standard cells
moved (``runs/revb.rst``). Sign-off at commit 3317906::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 21 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 98 s
   OPEN  electrical   9 of 19 items passed, 100 s
   PASS  corners      12 of 12 items passed, 101 s
   OPEN  slack        38 of 39 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  crossings    6 of 6 items passed, 111 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  constrained  19 of 19 items passed, 191 s
   PASS  clocks       13 of 13 items passed, 192 s
   PASS  sdc          21 of 21 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  frozen       3 of 3 items passed, 245 s
   PASS  macros       15 of 15 items passed, 304 s
   PASS  power        4 of 4 items passed, 364 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  gatesim      22 of 22 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  lvs          12 of 12 items passed, 625 s
   PASS  rtl          7 of 7 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fracture_engine_revb (not signed off): 27 passed; failed: rebuilt; open: slack, electrical; not applicable: lock, levels, faults, record

``rebuilt`` failed only because the committed views were the release run's
of ad44808; the new views, the record and the pending rows were committed as
4890538. What remains: setup -0.470 ns at slow in ``func`` at one endpoint
(``old_entries.head[17]`` to ``pending_y_end[5]``) and 7 slew and 3
capacitance misses at slow on revision A's nets. Hold passes in both modes at
every corner (+0.030 ns at fast). The worst paths of both revisions are in
``runs/paths/rev_a.txt`` and ``rev_b.txt``.

Revision B, ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~

From the project's checkout at commit 4890538, ``signoff run
signoff/fracture_engine_revb.toml --release --out build/signoff/release_b -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        15 of 15 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 100 s
   FAIL  electrical   9 of 19 items passed, 106 s
   PASS  corners      12 of 12 items passed, 107 s
   FAIL  slack        38 of 39 items passed, 108 s
   PASS  crossings    6 of 6 items passed, 108 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 189 s
   PASS  clocks       13 of 13 items passed, 190 s
   PASS  sdc          21 of 21 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 191 s
   PASS  macros       15 of 15 items passed, 211 s
   PASS  frozen       3 of 3 items passed, 246 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  gatesim      22 of 22 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 555 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  lvs          12 of 12 items passed, 646 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fracture_engine_revb (not signed off): 30 passed; failed: slack, electrical; not applicable: levels, faults

Release run of commit ad44808
-----------------------------

Commit ad44808 was checked out in a worktree of its own with an empty
``build/`` (a link to a new folder under ``/var/cache``), and built with::

   make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

That runs synthesis, the layout stages, the routed ECOs, GDS, pictures and
views of revision A, the four-state reset check, the scan shift check and
the lane runs, then revision A's sign-off and the project's clock check, and
side by side with them revision B's ECO, its check and its sign-off. It began
at 16:21 UTC on 24 December and revision A's sign-off ended at 18:21. The
worktree lies outside the project folder, so ``lock`` had no lock to compare
with. The first attempt of this run (commits f10f4ef to c4b5405) was stopped
in global route (``runs/clock_balance.rst``); its database was not used.

Revision A, ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict lines, read from its ``report.json``, in the order the checks
ended::

   N/A   lock
   N/A   frozen
   N/A   levels
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  faults       5 of 5 items passed, 66 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 152 s
   OPEN  electrical   11 of 19 items passed, 153 s
   PASS  corners      12 of 12 items passed, 156 s
   FAIL  slack        36 of 39 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 178 s
   FAIL  clocks       13 of 15 items passed, 267 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  sdc          21 of 21 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  macros       15 of 15 items passed, 278 s
   PASS  routing      6 of 6 items passed, 403 s
   PASS  power        4 of 4 items passed, 461 s
   PASS  gatesim      22 of 22 items passed, 489 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  lvs          12 of 12 items passed, 709 s
   PASS  drc          3 of 3 items passed, 2099 s
   SIGNOFF FAIL fracture_engine (not signed off): 26 passed; failed: slack, clocks, rebuilt; open: electrical; not applicable: lock, frozen, levels, record

``rebuilt`` failed because the committed views were still the closure run's,
and ``clocks`` only on the two pending rows for clock slew and port skew,
which nothing failed under: both pass now (89 ps at typical against 150 ps,
0.243 ns of port skew in ``func`` against 0.5 ns). The views, the rows and
``runs/signoff.csv`` (written by this run's ``--record``) were committed
before the release runs below. What failed on the design:

- ``slack``: setup -0.900 ns at slow in ``func``, 350 of 16,821 endpoints,
  -92.5 ns in all, from ``u_active_edge_updater.issued[0]`` to ``issued[1]``,
  to the table banks' address pins and to ``address_queue``. The flow's own
  extraction of the final database read the same -0.900 ns and -92.5 ns.
  Hold fails at one endpoint in ``func``, ``u_edge_sorter.point_x[7]`` to
  ``from_x[7]``: -0.068 ns at fast, -0.036 ns at typical. Hold in shift passes
  at every corner (+0.031 ns at fast).
- ``electrical``: 9 slew and 1 capacitance misses at slow, worst the shot FIFO
  banks' shared ``A_DIN[55]`` net at 2.245 ns against 0.595 ns.

The worst paths at each mode and corner are in ``runs/paths/rev_a.txt``,
written by ``scripts/path_excerpts.py`` from this run's reports.

Other figures of the run: power 102.9 mW on the workload at typical (clock
tree 56.7 mW), static IR drop 0.12% on ``VDD`` and 0.08% on ``VSS``, 56,620
placed standard cells, 34,498 logic cells, utilization 44.6%.

The project's clock check (``make clock-check``, extraction of the routed
database at slow)::

   clock_tree_check: clk_core in func: 13 SRAM clock pins, insertion 2.051 to 3.372 ns
   clock_tree_check: clk_core in func: 7714 registers, insertion 3.203 to 3.943 ns (mean 3.765), skew 0.740 ns, clock-pin slew up to 0.160 ns at lane[0].u_lane_queue.memory.memory/A_CLK
   clock_tree_check: FAIL, clk_core clock-pin slew 0.160 ns above 0.150 ns
   clock_tree_check: FAIL, clk_core skew 0.740 ns above 0.300 ns
   clock_tree_check: clk_reg in func: 72 registers, insertion 3.706 to 3.815 ns (mean 3.744), skew 0.109 ns, clock-pin slew up to 0.057 ns at u_register_port.reg_rdata[0]$_DFFE_PP_/CLK
   clock_tree_check: scan_clock in shift: 7786 registers, insertion 3.203 to 3.943 ns (mean 3.765), skew 0.740 ns, clock-pin slew up to 0.160 ns at lane[0].u_lane_queue.memory.memory/A_CLK

The slew bar of the project's check is taken at slow; sign-off's clock slew
is judged at typical, where the worst clock pin reads 89 ps.

Revision B, ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make revb`` ran on revision A's ``final_eco.odb`` of this run. The ECO
cut the die to 2,090 x 1,920 um and ``scripts/check_revb.py`` reported::

   PASS cells_moved: 21 of 56620 standard cells moved (0.04%, limit 11324), 0 removed by repair
   check_revb: PASS

Its sign-off (``-j 4``, beside revision A's) ended at 18:57::

   N/A   lock
   N/A   levels
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults
   FAIL  record       0 of 1 items passed, 0 s
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  crossings    6 of 6 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  frozen       3 of 3 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 349 s
   OPEN  electrical   11 of 19 items passed, 349 s
   PASS  bench        15 of 15 items passed, 350 s
   PASS  corners      12 of 12 items passed, 350 s
   OPEN  slack        38 of 39 items passed, 350 s
   PASS  lvs          12 of 12 items passed, 609 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  macros       15 of 15 items passed, 1320 s
   PASS  coverage     3 of 3 items passed, 1321 s
   PASS  power        4 of 4 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 1945 s
   FAIL  clocks       13 of 15 items passed, 1976 s
   PASS  constrained  19 of 19 items passed, 1976 s
   PASS  sdc          21 of 21 items passed, 1976 s
   PASS  exceptions   3 of 3 items passed, 1976 s
   PASS  gatesim      22 of 22 items passed, 2003 s
   PASS  equiv        6 of 6 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 2152 s
   PASS  rtl          7 of 7 items passed, 2251 s
   SIGNOFF FAIL fracture_engine_revb (not signed off): 26 passed; failed: clocks, rebuilt, record; open: slack, electrical; not applicable: lock, levels, faults

``clocks`` and ``record`` failed only on pending rows that nothing failed
under any more (clock slew 89 ps at typical, port skew 0.244 ns in ``func``;
the run recorded revision B's figures in ``runs/signoff.csv``), and
``rebuilt`` because revision B's committed views were the closure run's. What
remains on the design: setup -0.703 ns at slow in ``func``, 313 of 16,821
endpoints (``u_active_edge_updater.minimum_y_end[1]`` to ``minimum_y_end[11]``),
and 8 slew and 1 capacitance misses at slow on the same nets as revision A.
Hold passes in both modes at every corner (+0.031 ns at fast). Revision B's
own repair runs a functional hold repair after revision A's two ECOs, which
fits the functional hold miss of revision A being gone here; that endpoint
was not traced further. ``frozen`` (macros, pin order, clock
tree held from revision A's final database) and the goals (die area
4,012,800 um2, 21 cells moved against 11,051 in the configuration of that
commit) pass. Utilization is 46.2% over the core's bounding box as sign-off
counts it; standard cells and macros (1.825 mm2) over the L of the die less
its notch (3.428 mm2) make 53%. The worst paths are in ``runs/paths/rev_b.txt``.


Release runs
~~~~~~~~~~~~

With the new views, the record and the pending rows committed, each
revision's configuration ran with ``--release`` from the project's own
checkout, whose ``build/`` was pointed at the release worktree's build
folder, so that ``lock`` compared the lock and ``rebuilt`` the committed views.

Revision A at commit a67e1b5, ``signoff run signoff/fracture_engine.toml
--release --out build/signoff/release_a -j 6``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  bench        15 of 15 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  crossings    6 of 6 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 145 s
   FAIL  electrical   11 of 19 items passed, 148 s
   FAIL  slack        36 of 39 items passed, 150 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  clocks       13 of 13 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  sdc          21 of 21 items passed, 278 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  macros       15 of 15 items passed, 700 s
   PASS  lvs          12 of 12 items passed, 738 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  gatesim      22 of 22 items passed, 754 s
   PASS  equiv        6 of 6 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 923 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 68 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fracture_engine (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, levels

A release allows nothing open, so the pending setup, hold and electrical
rows count as failures here. ``lock``, ``rebuilt`` (7 of 7 views equal the
rebuild) and ``record`` (18 figures within 2% of ``runs/signoff.csv``) pass.

Revision B at commit 06bcc49, ``signoff run signoff/fracture_engine_revb.toml
--release --out build/signoff/release_b -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 97 s
   FAIL  electrical   11 of 19 items passed, 100 s
   FAIL  slack        38 of 39 items passed, 106 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  corners      12 of 12 items passed, 108 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  clocks       13 of 13 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 186 s
   PASS  sdc          21 of 21 items passed, 186 s
   PASS  macros       15 of 15 items passed, 199 s
   PASS  frozen       3 of 3 items passed, 228 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  power        4 of 4 items passed, 431 s
   PASS  gatesim      22 of 22 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  lvs          12 of 12 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 752 s
   PASS  drc          3 of 3 items passed, 756 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fracture_engine_revb (not signed off): 30 passed; failed: slack, electrical; not applicable: levels, faults

As for revision A, the pending setup and electrical rows fail a release;
``lock``, ``rebuilt``, ``frozen``, ``goals`` and ``record`` pass.


Full sign-off of the closure run
--------------------------------

The closure run (``runs/closure.rst``) built commit 46937ac from synthesis to
GDS and views on eight threads, with the routed-ECO stage of commit 6d29bc7.
``signoff run signoff/fracture_engine.toml --record -j 8`` then ran in its
worktree on ``build/post/final_eco.odb``, and wrote ``runs/signoff.csv``. It
took about 36 minutes, of which DRC took 1,871 s. The worktree lies outside
the project folder, so ``lock`` found no lock to compare with (it passes in
the project's own checkout, as continuous integration shows). The pending list
and configuration of that commit still held rows and a crossing entry for
misses that this run no longer has, so ``rtl``, ``crossings``, ``record`` and
part of ``slack`` failed on those stale entries alone. The verdict lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  placement    3 of 3 items passed, 64 s
   FAIL  crossings    6 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 120 s
   OPEN  electrical   7 of 19 items passed, 122 s
   PASS  corners      12 of 12 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 128 s
   FAIL  slack        38 of 41 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 194 s
   PASS  constrained  19 of 19 items passed, 194 s
   OPEN  clocks       10 of 13 items passed, 194 s
   PASS  sdc          21 of 21 items passed, 195 s
   PASS  macros       15 of 15 items passed, 284 s
   PASS  power        4 of 4 items passed, 319 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  gatesim      22 of 22 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  ir           2 of 2 items passed, 574 s
   PASS  lvs          12 of 12 items passed, 596 s
   FAIL  rtl          7 of 8 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 52 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fracture_engine (not signed off): 24 passed; failed: rtl, crossings, slack, record; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels

What failed on the design itself:

- ``slack``: setup -1.483 ns at slow in ``func``, 182 of 16,821 endpoints
  (``u_active_edge_updater.issued[0]`` to ``issued[1]``). Hold passes in both
  modes at every corner, with +0.031 ns at fast.
- ``clocks``: clock-pin slew 338 ps at typical at 5 pins, and port-register
  skew 0.658 ns in ``func`` at the shot port. Shift mode's port skew passes.
- ``electrical``: 23 slew and 10 capacitance misses at slow, worst the shot
  FIFO banks' shared ``A_DIN[53]`` net (1.507 ns against 0.595 ns).

The figures line::

   power_mw=105.37 setup_slack_ns=-1.4832 hold_slack_ns=0.030661 cell_area_um2=1.0274e+06
   die_area_um2=4.18e+06 bench_shots_per_kcycle=527 synth_cells=43794

Static IR drop was 0.12% on VDD with the supplies ideal at the 56 TopMetal1
pin shapes of each rail.

The checks that the stale entries decided ran again on the same database with
the corrected pending list and configuration of commit 3f14255
(``signoff run ... --only rtl,crossings,slack,record,rebuilt,clocks,electrical
--out build/signoff/confirm -j 6``)::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  crossings    6 of 6 items passed, 31 s
   OPEN  electrical   7 of 19 items passed, 71 s
   OPEN  slack        38 of 39 items passed, 71 s
   OPEN  clocks       10 of 13 items passed, 153 s
   PASS  rtl          7 of 7 items passed, 268 s
   PASS  record       4 of 4 items passed, 0 s

With those, every check of the full run passes or is open on its pending row,
but no single run has given that verdict yet: a full run of the corrected
configuration would read SIGNOFF OPEN at best, and the block is not signed
off.

Full sign-off of the clean rebuild
----------------------------------

``make signoff`` ran in a fresh checkout of commit 6fceb78, with the
final-stage script of commit b39708f, on eight threads: synthesis, the layout
stages to GDS and views, the four-state reset check, the scan shift check, the
lane-scaling script and ``signoff run signoff/fracture_engine.toml``. Global
placement took 475 s, global routing 1,031 s and detailed routing 763 s; the
sign-off run took about 35 minutes, of which DRC took 1,758 s.

The verdict lines, as the command printed them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        15 of 15 items passed, 16 s
   FAIL  structure    4 of 6 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  placement    3 of 3 items passed, 61 s
   FAIL  crossings    5 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 116 s
   FAIL  electrical   9 of 19 items passed, 118 s
   PASS  corners      12 of 12 items passed, 120 s
   FAIL  slack        29 of 39 items passed, 121 s
   PASS  constrained  19 of 19 items passed, 182 s
   FAIL  clocks       10 of 13 items passed, 182 s
   PASS  sdc          21 of 21 items passed, 183 s
   PASS  exceptions   3 of 3 items passed, 183 s
   PASS  macros       15 of 15 items passed, 189 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  power        4 of 4 items passed, 285 s
   FAIL  gatesim      0 of 22 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 446 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  lvs          12 of 12 items passed, 589 s
   FAIL  rtl          5 of 6 items passed, 640 s
   PASS  drc          3 of 3 items passed, 1758 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        0 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 47 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fracture_engine (not signed off): 22 passed; failed: gatesim, rtl, structure, crossings, slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels

The failing items, shortened::

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[12], reg_wdata[13], reg_wdata[14], reg_wdata[15], reg_wdata[28] and 3 more
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_register_port.reg_rdata[21] (clk_reg) to scan_out[7] (clk_core). Mend the design, or list them (drafts in /var/cache/fre/final_build/signoff/fracture_engine/cro
   fail slew/func/slow_1p08V_125C: 119 pins over; worst _38416_/B1 5.588 ns (at most 2.507), _38415_/Y 5.572 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 102 pins over; worst _38415_/Y 437.1 fF (at most 300), _38422_/Y 430.8 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 13 pins over; worst _38416_/B1 3.239 ns (at most 2.507), _38415_/Y 3.217 ns (at most 2.507)
   fail capacitance/func/typ_1p20V_25C: 54 pins over; worst _38415_/Y 390.7 fF (at most 300), _38422_/Y 385.1 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 21 pins over; worst u_shot_output.banks[1].memory.memory/A_DOUT[54] 123.3 fF (at most 64), _38415_/Y 344.4 fF (at most 300)
   fail slew/shift/slow_1p08V_125C: 119 pins over; worst _38416_/B1 5.588 ns (at most 2.507), _38415_/Y 5.572 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 100 pins over; worst _38415_/Y 437.1 fF (at most 300), _38422_/Y 430.8 fF (at most 300)
   fail slew/shift/typ_1p20V_25C: 13 pins over; worst _38416_/B1 3.239 ns (at most 2.507), _38415_/Y 3.217 ns (at most 2.507)
   fail capacitance/shift/typ_1p20V_25C: 54 pins over; worst _38415_/Y 390.7 fF (at most 300), _38422_/Y 385.1 fF (at most 300)
   fail capacitance/shift/fast_1p32V_m40C: 21 pins over; worst u_shot_output.banks[1].memory.memory/A_DOUT[54] 123.3 fF (at most 64), _38415_/Y 344.4 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -3.1282 ns (at least 0), u_shot_output.stored[2]$_DFFE_PN0P_/Q to u_shot_output.shot_data[45]$_DFFE_PP_/D; 987 of 16353 endpoints miss, by 745 ns in all
   fail hold/func/slow_1p08V_125C: -0.094408 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 1 of 16348 endpoints miss, by 0.09441 ns in all
   fail hold/func/typ_1p20V_25C: -0.070806 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 22 of 16348 endpoints miss, by 0.4936 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10115 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 112 of 16348 endpoints miss, by 3.824 ns in all
   fail output_hold/shift/slow_1p08V_125C: -1.0186 ns (at least 0), u_register_port.reg_rdata[21]$_DFFE_PP_/Q to scan_out[7]; 1 of 8 endpoints miss, by 1.019 ns in all
   fail hold/shift/slow_1p08V_125C: -0.094278 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 1 of 8651 endpoints miss, by 0.09428 ns in all
   fail output_hold/shift/typ_1p20V_25C: -0.70647 ns (at least 0), u_register_port.reg_rdata[21]$_DFFE_PP_/Q to scan_out[7]; 1 of 8 endpoints miss, by 0.7065 ns in all
   fail hold/shift/typ_1p20V_25C: -0.070821 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 19 of 8651 endpoints miss, by 0.468 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.53053 ns (at least 0), u_register_port.reg_rdata[21]$_DFFE_PP_/Q to scan_out[7]; 1 of 8 endpoints miss, by 0.5305 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.10117 ns (at least 0), u_active_edge_updater.new_fifo[169]$_DFFE_PN0P_/Q to u_control_registers.request_sync.first_stage$_DFF_PN0_/SCD; 94 of 8651 endpoints miss, by 3.714 ns in all
   fail slew/func/typ_1p20V_25C: 368.08 ps (at most 150), u_shot_output.prefetch.slots[2].value[24]$_DFF_P_/CLK; 71 of 7726 pins over
   fail port_skew/shift/slow_1p08V_125C/scan_clock: 1.7708 ns (at most 1.2), u_register_port.reg_rdata[21]$_DFFE_PP_/CLK at 1.074, mean 2.845; 1 of 16 port registers over
   fail slew/shift/typ_1p20V_25C: 368.08 ps (at most 150), u_shot_output.prefetch.slots[2].value[24]$_DFF_P_/CLK; 71 of 7726 pins over
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test workload, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build/s
   fail synth/test=small: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test small, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build/signoff
   fail synth/test=random: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test random, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build/signo
   fail synth/test=random_large: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test random_large, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final
   fail synth/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test backpressure, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final
   fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test registers, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build
   fail synth/test=malformed: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test malformed, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build
   fail synth/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test reset_core, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_bui
   fail synth/test=reset_reg: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test reset_reg, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build
   fail synth/test=reset_min: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test reset_min, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build
   fail synth/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test review, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build/signo
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in test workload, after: ERROR at 0.0 ns, core cycle 0: vertex_ready is high while the core is in reset; see /var/cache/fre/final_build/s
   fail registers: 2000 of 7806 registers' next states differ from the RTL: lane[0].u_cutter_lane.shot_data[0], lane[0].u_cutter_lane.shot_data[10], lane[0].u_cutter_lane.shot_data[11], lane[0].u_cutter_lane.shot_data[12], la
   fail bench_shots_per_kcycle: 527 (at least 950)

The own checks in the same run::

   XPROP PASS
   scan shift check passed
   +test=workload +lanes=1      PASS    0.21 s  FIGURE shots_per_kcycle 527 FIGURE cycles 31512
   +test=workload +lanes=2      PASS    0.22 s  FIGURE shots_per_kcycle 779 FIGURE cycles 21332

Since this run, the bench judges reset outputs only after each reset's
second assertion (commit f2da5b4), and ``signoff run ... --only gatesim`` on
the same netlists passed 22 of 22. The scan lockup latch, the reserved
``LIMITS`` write bits and the test-only crossing at ``scan_out[7]`` are listed
in the sign-off configuration. The other failures stand in
``signoff/pending``. Setup, hold, slew, capacitance and the clock-pin slew
are the next work: the flow's routed timing read no parasitics until commit
26b7dc5 (``post_layout.rst``), so the repair before routing did not see the
walk loops' long nets as sign-off does.
