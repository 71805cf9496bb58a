Runs
====

Every layout run that decided something, newest last. WNS, TNS and hold are
the slow corner's (``slow_1p08V_125C``, 5% derates, 0.222 ns setup
uncertainty) unless a fast figure is given, with parasitics estimated from
placement. Overflow is the global-route estimate's total. Area is the
standard-cell area without fill. A dash means the stage did not produce the
figure. The records named in the last column hold the tool's lines, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 9 9 12 9 7 10 20

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - first synthesis, 1 to 3 lanes
     - c837028
     - synthesis
     - -1.19 (ideal clocks)
     - -
     - -0.79 (ideal clocks)
     - -
     - -
     - -
     - synthesis.rst
   * - two-lane trial, stale netlist
     - 812e52b
     - clock tree
     - -7.52
     - -8,361
     - -0.64
     - -
     - -
     - 2.549 with macros
     - post_layout.rst
   * - one lane, 1,880 x 1,800 um
     - 8e415da
     - scan stitching
     - -
     - -
     - -
     - 2,766
     - -
     - 0.811
     - placement.rst
   * - one lane, 1,880 x 1,800 um
     - 8e415da
     - timing repair
     - -3.92
     - -730
     - +0.05
     - -
     - -
     - 0.995
     - post_layout.rst
   * - one lane, 1,880 x 1,800 um
     - 8e415da
     - global route (failed)
     - -
     - -
     - -
     - 3,719
     - -
     - 0.995
     - post_layout.rst
   * - 2,090 x 2,000 um, 100 um walk channels
     - 4d272ee
     - timing repair
     - -4.74
     - -2,505
     - +0.054
     - 1,061
     - -
     - 0.987
     - timing.rst
   * - 185 um walk channels, 200 um column gap
     - 4d272ee
     - scan stitching
     - -
     - -
     - -
     - 0
     - -
     - 0.795
     - placement.rst
   * - 182 um channels, untimed placement
     - 4d272ee
     - timing repair
     - -1.04
     - -527
     - +0.05
     - -
     - -
     - 0.990
     - post_layout.rst
   * - 182 um channels, untimed placement
     - 4d272ee
     - detailed route, sign-off timing
     - -5.43 (sign-off)
     - -2,910 (sign-off)
     - -1.05 (sign-off)
     - 0
     - 0
     - 1.004
     - post_layout.rst
   * - timing-driven placement, sorter read, updater compare
     - 7c3d724
     - timing repair
     - -0.233
     - -0.23
     - +0.045
     - 0
     - -
     - -
     - timing.rst
   * - clean rebuild, timing-driven placement
     - 6fceb78
     - timing repair
     - -0.196
     - -1.94
     - +0.049 (fast +0.051)
     - -
     - -
     - 0.99
     - timing.rst
   * - clean rebuild
     - 6fceb78
     - global route and repair
     - -1.057
     - -399
     - +0.052 (fast -0.027)
     - 0
     - -
     - -
     - post_layout.rst
   * - clean rebuild
     - 6fceb78
     - detailed route, full sign-off
     - -3.13 (sign-off)
     - -
     - -0.10 fast (sign-off)
     - 0
     - 0 router; DRC main decks 0
     - -
     - post_layout.rst
   * - 182 um channels, routed ECO with sign-off parasitics
     - 4d272ee
     - ECO, sign-off timing
     - -4.67 (sign-off)
     - -1,561
     - -0.516 (fast -0.139)
     - 0
     - 0
     - -
     - post_layout.rst
   * - walk loops, stock global placement
     - netlist of 06:07 UTC
     - global placement
     - -0.468
     - -19.6
     - -
     - -
     - -
     - 0.756
     - walk_loops.rst
   * - walk loops held in their channels, second placement pass
     - netlist of 06:07 UTC
     - global placement
     - +0.208
     - 0.0
     - -
     - -
     - -
     - 0.758
     - walk_loops.rst
   * - baseline's repaired database routed for the wire calibration, flow's extraction
     - e882948
     - detailed route
     - -5.904
     - -1,999
     - -0.229 (fast -0.166)
     - 0
     - 0 router
     - -
     - parasitics.rst
   * - closure run: calibrated wire values, walk loops held, gate copies, eight threads
     - 46937ac
     - placement, tree and repair
     - -0.262
     - -8.02
     - +0.065 (fast +0.049)
     - -
     - -
     - -
     - closure.rst
   * - closure run
     - 46937ac
     - global route and repair
     - -2.249
     - -71.6
     - +0.047 (fast -0.040)
     - 0
     - -
     - -
     - closure.rst
   * - closure run
     - 46937ac
     - detailed route, flow's extraction
     - -1.395
     - -71.6
     - +0.098 (fast -0.023)
     - 0
     - 0 router
     - -
     - closure.rst
   * - closure run
     - 46937ac
     - routed ECO, functional mode
     - -1.016
     - -31.4
     - +0.136 (fast +0.030)
     - 0
     - 0 router
     - -
     - closure.rst
   * - tree stage trials, balance pass (commit be5a032 with far-sink reach 150 um)
     - 46937ac
     - tree and its repair
     - -0.641
     - -
     - +0.099 (fast +0.041)
     - -
     - -
     - -
     - clock_balance.rst
   * - the same, rebuffer chains taken out and setup repaired again
     - 46937ac
     - tree and its repair
     - -0.310
     - -
     - +0.099 (fast +0.041)
     - -
     - -
     - -
     - clock_balance.rst
   * - first release attempt (tree and repair of commit f10f4ef, global route of c4b5405; placed -0.470 after the tree)
     - 46937ac
     - global route, stopped in its second setup repair
     - -0.465 (first repair)
     - -159.6
     - -
     - -
     - -
     - -
     - clock_balance.rst
   * - release run (commit ad44808, eight threads)
     - 46937ac
     - tree and its repair
     - -0.470
     - -84.9
     - +0.071 (fast +0.050)
     - -
     - -
     - 0.993
     - clock_balance.rst, signoff.rst
   * - release run
     - 46937ac
     - global route and repair
     - -2.308
     - -148.1
     - +0.044 (fast -0.202)
     - 0
     - -
     - 1.012
     - signoff.rst
   * - release run
     - 46937ac
     - detailed route, flow's extraction
     - -1.629
     - -161.3
     - +0.061 (fast -0.148)
     - 0
     - 0 router
     - 1.013
     - signoff.rst
   * - release run
     - 46937ac
     - routed ECO, functional mode, before its reroute
     - -0.680
     - -9.7
     - +0.104 (fast +0.030)
     - -
     - -
     - 1.020
     - signoff.rst
   * - release run
     - 46937ac
     - final database after both ECOs, flow's extraction (equal to sign-off's)
     - -0.900
     - -92.5
     - +0.007 (fast -0.068)
     - 0
     - 0 router
     - 1.021
     - signoff.rst
   * - walk-loop registers, first three RTL changes, SRAM input buffers
     - fded72e
     - after the tree and its repair (flow at 07dd2a2)
     - -0.567
     - -114.5
     - +0.097 (fast +0.049)
     - -
     - -
     - 1.002
     - walk_registers.rst
   * - the same
     - fded72e
     - global route and repair; stopped in detailed routing
     - -0.930
     - -242.9
     - +0.033 (fast -0.088)
     - 0
     - -
     - 1.020
     - walk_registers.rst
   * - write-queue slot enables
     - 10fe977
     - after the tree and its repair
     - +0.061
     - 0.0
     - +0.069 (fast +0.050)
     - -
     - -
     - 0.992
     - walk_registers.rst
   * - the same
     - 10fe977
     - global route and repair
     - -2.121
     - -18.4
     - -0.213 (fast -0.099)
     - 0
     - -
     - 1.010
     - walk_registers.rst
   * - last electrical repair at global route (taken out again)
     - 10fe977
     - global route and repair (flow at 5901505); stopped in detailed routing
     - -2.069
     - -5.2
     - -0.066 (fast -0.089)
     - 0
     - -
     - 1.011
     - walk_registers.rst
   * - write-queue slot enables
     - 10fe977
     - detailed route, flow's extraction
     - -2.615
     - -68.0
     - -0.260 (fast -0.126)
     - 0
     - 0 router
     - 1.010
     - walk_registers.rst
   * - the same
     - 10fe977
     - routed ECO, functional pass, before its reroute
     - -0.277
     - -0.3
     - +0.161 (fast +0.030)
     - -
     - -
     - 1.018
     - walk_registers.rst
   * - the same
     - 10fe977
     - final database after the functional, shift and last passes (flow at 0e6b0db), flow's extraction; sign-off -0.507
     - -0.507
     - -0.5
     - +0.089 (fast +0.030)
     - 0
     - 0 router
     - 1.020
     - walk_registers.rst, signoff.rst
   * - detour pass after the first global route
     - 10fe977
     - global route, repaired (flow at 44dd3c1)
     - -1.055
     - -6.3
     - -0.046 (fast -0.180)
     - 0
     - -
     - 1.022
     - detours.rst
   * - and again after the repair's last route
     - 10fe977
     - global route, repaired (flow at 5325826)
     - -0.667
     - -8.0
     - -0.471 (fast -0.208)
     - 0
     - -
     - 1.023
     - detours.rst
   * - the same
     - 10fe977
     - detailed route, flow's extraction
     - -0.450
     - -16.3
     - -0.519 (fast -0.229)
     - 0
     - 0 router
     - 1.023
     - detours.rst
   * - the same
     - 10fe977
     - routed ECO, last pass with the second balance round and SRAM pin buffers, before its reroute (flow at f7757b9)
     - -0.004
     - -0.0
     - +0.088 (fast +0.031)
     - -
     - -
     - 1.037
     - detours.rst
   * - the same
     - 10fe977
     - final database (flow at f7757b9), flow's extraction; sign-off -0.120
     - -0.120
     - -0.2
     - +0.062 (fast +0.003)
     - 0
     - 0 router
     - 1.037
     - detours.rst, signoff.rst
   * - the same
     - 10fe977
     - closing pass on the last pass's extraction (flow at fa3c64c), before its reroute
     - +0.035
     - 0.0
     - +0.150 (fast +0.036)
     - -
     - -
     - 1.038
     - closing_pass.rst
   * - the same
     - 10fe977
     - final database (flow at fa3c64c), flow's extraction; sign-off +0.033
     - +0.033
     - 0.0
     - +0.160 (fast +0.033)
     - 0
     - 0 router
     - 1.038
     - closing_pass.rst, signoff.rst
   * - release 1.0 rebuilt from an empty build folder (``make post-eco``, eight threads)
     - 10fe977
     - final database (commit bd7fd65); sign-off's power check alone
     - -
     - -
     - -
     - 0
     - -
     - -
     - clock_power.rst (clock network 58.56 of 105.09 mW)
   * - release 1.1 tree-stage trials
     - 10fe977, 2620013
     - tree stage only, eleven trees
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_tree.rst
   * - release 1.1, first run (flow at e2143d5)
     - 2620013
     - global route, stopped on 17 gcells over by one track
     - -
     - -
     - -
     - 17
     - -
     - -
     - signoff.rst
   * - the same, flow at d7b4415
     - 2620013
     - global route, repaired
     - -0.076
     - -0.48
     - -0.113 (fast -0.281)
     - 0
     - -
     - 0.924
     - signoff.rst
   * - the same
     - 2620013
     - final database before the routed ECO, flow's extraction
     - -0.438
     - -9.44
     - +0.005 (fast -0.230)
     - 0
     - 0 router
     - 0.924
     - signoff.rst (clock check: 1.693 to 3.560 ns, skew 1.866 ns)
   * - the same, flow at ccdce93
     - 2620013
     - revision A's final database after the routed ECO and the closing pass, flow's extraction
     - -0.288
     - -0.29
     - +0.186 (fast +0.018)
     - 0
     - 0 router
     - -
     - signoff.rst (clock check: 1.694 to 3.290 ns, skew 1.596 ns)
   * - the same, flow at 1439943 (routed trim on the routed ECO's wires, settle pass trimming again), stopped in sign-off
     - 2620013
     - sign-off of revision A, checks that ended
     - -0.111
     - -
     - -0.012 (fast)
     - 0
     - 0 router
     - -
     - clock_tree.rst (closing route read 1.864 to 2.884 ns)
   * - the same, flow at 22aea17 (clock tree routed again, then trimmed)
     - 2620013
     - sign-off of revision A
     - +0.004
     - -
     - +0.031 (fast)
     - 0
     - 0 router
     - 0.932
     - signoff.rst (clock check: 1.912 to 2.628 ns, skew 0.716 ns)
   * - the same, flow at 69bf12b (slow clock buffers split), stopped in sign-off
     - 2620013
     - sign-off of revision A, checks that ended
     - -0.034
     - -
     - -0.055 (fast)
     - 0
     - 0 router
     - -
     - signoff.rst (clock check: 1.917 to 2.682 ns, skew 0.765 ns)
   * - the same, flow at 03818a6 (register clock pins buffered for slew in place of the split)
     - 2620013
     - sign-off of revision A (all checks but the stale record row pass); release run of revision A at 021fd23 passes
     - +0.022
     - -
     - +0.031 (fast)
     - 0
     - 0 router, DRC pass
     - 0.932
     - signoff.rst (clock check: 1.879 to 2.647 ns, skew 0.769 ns)
   * - release 1.2 (sweep, first-shot bound, scan enable), empty ``build/``, stopped in global route when commit d3baa73 replaced its RTL
     - 74e2b2a
     - timing repair (``8_repair_timing``)
     - -1.105
     - -75.56
     - +0.187 (fast +0.050)
     - -
     - -
     - -
     - sweep.rst (merge loop to the old-entry FIFO's head clock gate)
   * - release 1.2, the merge loop's new logic moved, empty ``build/`` (flow moved to b3133b8 and aa2fc41 for the settle route)
     - d3baa73
     - sign-off of both revisions
     - -0.411 (sign-off; B -0.422)
     - -11.96
     - -0.005 (fast)
     - 0
     - 0 router, DRC pass
     - 0.958
     - sweep.rst (clock check: 2.033 to 2.758 ns, skew 0.726 ns)
   * - release 1.2, two compares off the walk loops, empty ``build/``; the routed ECO's functional pass ended at -1.942 ns and the run was stopped in its last pass
     - 034a351
     - routed ECO, functional pass (``12_eco_func``)
     - -3.835 (``final``)
     - -
     - -0.248 (fast, ``final``)
     - 0
     - 0 router
     - -
     - sweep.rst (ten nets detoured round an SRAM by the global route's last route)
   * - the same, routed passes drive detoured nets (worktree moved to 95e1de8 and d26419f; make rebuilt from ``12_eco_func``)
     - 034a351
     - sign-off of both revisions; release runs at 5a0e3c5 pass
     - +0.002 (sign-off; B +0.002)
     - 0
     - +0.029 (fast; B +0.031)
     - 0
     - 0 router, DRC pass
     - 0.957
     - sweep.rst (clock check: 1.974 to 2.864 ns, skew 0.891 ns)
   * - release 1.3, one edge per straight side, empty ``build/``; the settle pass ended at -0.194 ns on one net taken round ``table_bank[3]``
     - 21f068e
     - settle pass (``14_settle``)
     - -0.194 (``14_settle_func``, after repair)
     - -1.4
     - +0.138 (fast +0.030)
     - 0
     - 0 router
     - -
     - sides.rst (``net32246``: 2,038 um of guides for pins 164 um apart)
   * - the same, a last routed stage reroutes detoured nets of failing paths (worktree moved to ce04138; make rebuilt from ``15_detour_cut``)
     - 21f068e
     - sign-off of both revisions; release runs at 03a10e5 (A) and 055b9fa (B) pass
     - +0.011 (sign-off; B +0.011)
     - 0
     - +0.031 (fast; B +0.031)
     - 0
     - 0 router, DRC pass
     - 0.952
     - sides.rst (clock check: 1.911 to 2.750 ns, skew 0.838 ns)
