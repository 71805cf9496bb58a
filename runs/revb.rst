Revision B by ECO, first run
============================

Revision B gives the dose-correction block an 80 um strip along the whole
north edge. This run made it from revision A's routed final database
(``build/post/final.odb``, written at 07:48 UTC from the flow at commit
0aabe93) with ``make revb`` at commit 02e626a, the outline stages having run
at commit a900ae2 with the same effect. Every OpenROAD stage ran on four
threads. The result was judged by ``scripts/check_revb.py`` and by
``signoff run signoff/fracture_engine_revb.toml`` with ``--only
frozen,goals,placement,macros,grid,routing,antenna,timing``.

Outline, pins and cells
-----------------------

``eco/revb_outline.tcl`` cut the die and the core at y = 1,920 um, removed the
25 row segments that reach past it (the top row now ends at 1,916.46 um) and
cut the supply grid back at the new edge. It found no cell in the strip,
because revision A's placement blockages had kept it empty.

::

   North edge moves from 2000.0 to 1920.0 um
   Revision A standard cells, fill aside: 51156
   Rows removed: 25, top row now ends at 1916.46 um
   Supply shapes removed: 2002, of which cut back and kept: 42
   North pins moved: 93
   Cells in the strip: 0
   Nets to reroute: 90, of which 5 only cross the strip

The 90 nets were routed globally with the wired nets as obstructions
(``Routed nets: 90``), and the detailed router went from 39 markers to 0 in
three passes. One antenna round put diodes on 2 nets, and the second found
none. The stage took 613 s.

Timing repair
-------------

The rerouted database timed as revision A did (slow setup -7.826 ns, hold
-0.294 ns at slow and -0.202 ns at fast, on the flow's own extraction). The
repair of each mode then ran on that extraction.

Two faults stopped the first repair's detailed route, both with
``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 87 nets at the SRAM
pin rows (y = 931.35, 1,025.85, 1,330.56, 1,515.91 and 1,852.33 um).

- The first try reused revision A's ``eco_fix.tcl``, which extracts, repairs
  and saves in one session. A database saved after ``extract_parasitics``
  keeps diagonal jumps where the router's patches were. The extraction now
  runs in a session of its own (revision A's ``final.tcl`` on the rerouted
  database), and the repair reads its SPEF.
- Buffer removal and pin swaps changed 348 nets' pins without moving a cell,
  so those nets kept their old wires. ``eco/revb_repair.tcl`` now compares
  every net's pins before and after the repair and reroutes each net that
  changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - After the cut
     - After repair, estimated
     - Final, sign-off
   * - Setup WNS at slow, ``func``
     - -7.826 ns
     - -1.767 ns
     - -1.532 ns
   * - Setup TNS at slow, ``func``
     - -2,042 ns
     - -
     - -498.1 ns (589 endpoints)
   * - Hold WNS at fast, ``func``
     - -0.202 ns
     - +0.030 ns
     - -0.170 ns (1 endpoint)
   * - Hold WNS at fast, ``shift``
     - -
     - +0.031 ns
     - -0.170 ns (1 endpoint)
   * - Slew and capacitance misses at slow
     - 221 and 137
     - 59 and 88
     - 65 and 56

The repair changed or added 1,448 cells in ``func`` and 13 in ``shift``. The
3,096 nets were rerouted in 1,208 s with no marker left after two antenna
rounds (41 nets, then 2).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Revision B
     - Source
   * - Die, bounding box
     - 2,090 x 1,920 um, 4,012,800 um2
     - sign-off ``die_area_um2``, goal met
   * - Standard cells moved
     - 578 of revision A's 51,156 (1.13%), none from the strip
     - sign-off ``cells_moved`` and ``check_revb.py``, goal 10,231 met
   * - Cells added, resized, removed
     - 340, 1,095, 0
     - sign-off ``frozen`` figures
   * - Utilization, cells and macros over the L
     - 51.2% (952,928 + 802,824 um2 over 3,427,600 um2)
     - sign-off areas; revision A's final database gives 48.4%
   * - Sign-off ``utilisation_pct`` (over the core's bounding box)
     - 44.4%
     - sign-off
   * - Router markers, antenna violations
     - 0, 0
     - sign-off ``routing`` and ``antenna``
   * - Frozen logic, pin order, clock tree
     - PASS
     - sign-off ``frozen``
   * - DRC, LVS
     - PASS, PASS
     - sign-off ``drc`` and ``lvs``

The 578 moved cells are all cells that the timing repair resized, which
detailed placement was free to move, and none lies in the strip. The check
script passed every item::

   PASS north_pins: 93 of 93 north pins at their x and layer on the new edge, in the same order
   PASS other_pins: 118 of 118 west and notch pins unchanged
   PASS cells_moved: 578 of 51156 standard cells moved (1.13%, limit 10231), 0 removed by repair

What failed or was not run
--------------------------

The partial sign-off ended ``SIGNOFF FAIL`` on ``slack``, ``clocks``,
``electrical`` and ``goals``. Setup misses by 1.532 ns at slow
(``u_vertex_loader.check_count[5]`` to the loader's clock gate), recovery by
0.565 ns from the core reset synchronizer, and hold by 0.170 ns at fast on
one SRAM data input (``u_shot_output.banks[1]`` ``A_DIN[53]``) in both modes.
The clock-pin slew at typical is 394 ps against 150 ps at 72 pins, and 65
slew and 56 capacitance misses remain, led by SRAM pins. Revision A's final
database shows the same kinds of miss before its own repair. ``goals`` was
an error only because the workload goal needs the bench, which this run left
out. The bench, gate simulation, coverage, mutants, equivalence, crossings,
power, IR drop, ``rebuilt`` and the release bars were not run on revision B.
A separate run with ``--only drc,lvs`` passed both on ``build/revb/final_eco.gds``
(the SRAMs are the kit's black boxes in LVS, and density was not checked).

Release run
-----------

The release run (commit ad44808, ``runs/signoff.rst``) built revision B by
``make signoff`` on revision A's final database of the same run. 21 of 56,620
standard cells moved (limit 11,324), and ``scripts/check_revb.py`` passed.
Sign-off: setup -0.703 ns at slow in ``func`` (313 endpoints), hold passes in
both modes at every corner, clock slew 89 ps at typical, port skew 0.244 ns,
8 slew and 1 capacitance misses at slow, DRC and LVS pass, static IR drop
0.12% on ``VDD``. Utilization is 46.2% over the core's bounding box as
sign-off counts it, and 53% for standard cells and macros over the L of the
die less its notch. The figures above this section belong to the earlier
runs on the closure database.

Run of commit 0e6b0db
---------------------

Revision B was built at commit 3317906 on revision A's final database of the
run of commit 0e6b0db (``runs/signoff.rst``). The outline stage reported 25
rows removed, 93 north pins moved, no cell in the strip, and 0 of 57,072
standard cells moved; ``scripts/check_revb.py`` passed every item (outline,
13 macros in place, 93 north pins at their x in order, 118 west and notch
pins unchanged, supply pins cut back). Its functional repair stopped
OpenROAD with signal 11 three times, at the first change each time: in a pin
swap, then with pin swaps left out in buffer removal, then with only sizing
left in sizing, each inside the global router's callback for a changed cell
(``grt::GlobalRouter::addDirtyNet`` and ``getPinGridPositions``). Opening an
incremental global route before the repairs, as revision A's routed ECO
does, let it run; it sizes cells only (15 cells changed in ``func`` and 13 in
``shift``, 8 nets rerouted each).

Sign-off: setup -0.470 ns at slow in ``func`` at one endpoint
(``old_entries.head[17]`` to ``pending_y_end[5]``, -0.507 ns before the
repair), hold passes in both modes at every corner (+0.030 ns at fast), clock
slew 91 ps at typical, port skew 0.242 ns, 7 slew and 3 capacitance misses at
slow on revision A's nets, DRC and LVS pass, static IR drop 0.10% on ``VDD``
and 0.09% on ``VSS``, die 4,012,800 um2, utilization 46.1% over the core's
bounding box as sign-off counts it.

Run of commit f7757b9
---------------------

Revision B was built by the same ``make -j2 signoff`` command as revision A,
on revision A's final database of the run of commit f7757b9
(``runs/detours.rst``, ``runs/signoff.rst``). The outline stage::

   North edge moves from 2000.0 to 1920.0 um
   Revision A standard cells, fill aside: 58147
   Rows removed: 25, top row now ends at 1916.46 um
   Supply shapes removed: 2002, of which cut back and kept: 42
   North pins moved: 93
   Cells in the strip: 0
   Standard cells moved: 0 of 58147 (0.00%), mean displacement 0.0 um, largest 0.0 um
   Nets to reroute: 91, of which 6 only cross the strip

``scripts/check_revb.py`` passed. The rerouted database timed as revision A
did (slow setup -0.120 ns, fast hold +0.003 ns, the flow's extraction). The
repair sized 24 cells in ``func`` and 13 in ``shift`` (20 nets rerouted
each) and read +0.035 ns of setup and +0.037 ns of fast hold on its final
extraction; sign-off read the same (+0.035 ns, ``emitted[6]`` to ``busy``;
+0.037 ns). Sign-off counts 2 of 58,147 standard cells moved (the outline
stage moved none; two resized cells moved in legalization), die
4,012,800 um2, utilization 46.6% over the core's bounding box. Slew and
capacitance have no miss. The verdicts are in ``runs/signoff.rst``.

Revision B's sizing closed the four paths that revision A's last pass left
at -0.120 ns, on a database whose reroute touched 20 nets, where revision A's
last pass rerouted 809. The same sizing as a fourth routed pass on revision
A (mode ``size`` of a scratch copy of ``eco_fix.tcl``, on this run's
``12_eco_last``) reached -0.016 ns in its first iterations and then stopped
with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'fanout30902/X' and net 'net30901'``; revision B's repair script opens the
incremental route differently (``eco/revb_repair.tcl``). It is not part of
the flow.

Run of commit fa3c64c
---------------------

Revision B's repair and route scripts are now the flow's routed ECO stages
(``flow/stages/eco_size.tcl``, ``flow/stages/eco_route.tcl``), called by
revision B's make rules with the same arguments, and revision A runs them as
its closing pass (``runs/closing_pass.rst``). Revision B was built by the same
``make -j2 signoff`` command on revision A's final database of the run of
commit fa3c64c. The outline stage::

   North edge moves from 2000.0 to 1920.0 um
   Revision A standard cells, fill aside: 58276
   Rows removed: 25, top row now ends at 1916.46 um
   Supply shapes removed: 2002, of which cut back and kept: 42
   North pins moved: 93
   Cells in the strip: 0
   Standard cells moved: 0 of 58276 (0.00%), mean displacement 0.0 um, largest 0.0 um
   Nets to reroute: 92, of which 7 only cross the strip

The rerouted database timed as revision A's final database did (slow setup
+0.033 ns, fast hold +0.033 ns, the flow's extraction), so the repair found
nothing to mend in either mode and listed no net to reroute; its route stage
ran with no listed net (0 router markers, 0 antenna nets). Sign-off counts
0 of 58,276 standard cells moved (limit 11,655) and read setup +0.033 ns
(``emitted[6]`` to ``busy``) and hold +0.033 ns. ``scripts/check_revb.py``
passed.

The repair's line ``Cells changed or added in func: 13`` counts the 13 SRAMs,
which the stage never locks since they are not in the ``PLACED`` state; the
run of commit f7757b9's counts above (24 in ``func``, 13 in ``shift``) hold
the same 13, so that repair changed 11 cells in ``func`` and none in
``shift``.
