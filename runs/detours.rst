Nets detoured round the SRAMs, and the second routed clock balance
==================================================================

The run of commit 0e6b0db ended at one setup miss (-0.507 ns, 1 endpoint),
7 slew and 4 capacitance misses at slow, and the project's clock check at
0.679 ns of ``clk_core`` skew. These runs trace the first two to one cause,
nets that the router takes round an SRAM bank, and mend the third with a
second balance round. All figures are the slow corner in ``func`` unless a
corner is named.

What the run of commit 0e6b0db showed
-------------------------------------

The last setup endpoint, read in full from sign-off's slow setup report::

     1  288.2961    1.8643    1.3607   10.4245 ^ _63579_/Y (sg13g2_a21oi_2)
                    1.8799    0.1461   10.5705 ^ u_active_edge_updater.pending_y_end[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                             -0.6713   10.0632   library setup time
                                       -0.5074   slack (VIOLATED)

One cell of fanout 1 drove 288 fF with 1.86 ns of slew, and the slew cost
another 0.67 ns of setup time at the flop. The cell and its flop stood 133 um
apart at every stage from global placement on (``_63579_`` at
(1395, 1365) um, the flop at (1394, 1232) um), on either side of
``u_active_edge_updater.table_bank[3]`` (994 to 1779 um in x, 1266 to
1330 um in y). The routed net (``final.def``) leaves the driver on Metal4 and
Metal5, runs east past the bank's end at x = 1904 um and back: about
1,000 um of wire.

The slew and capacitance misses were the same kind of net:

- ``_60618_`` and ``_60624_`` (``sg13g2_a22oi_1``) at (189, 1092) um drive
  ``u_edge_sorter.point_x[14]`` and ``[12]`` at (186, 1361) um, across
  ``u_vertex_loader.buffer[1]`` (10 to 606 um in x): 349.6 and 348.4 fF.
- ``u_shot_output.banks[1]`` ``A_DIN[57]`` (0.849 ns against 0.595 ns) was
  driven by a repair's ``sg13g2_buf_4`` (``load_slew27936``) above the bank,
  while the pin sits on the bank's bottom edge. The tree stage's per-pin
  buffer of that net was not removed: the net was no longer shared by two
  SRAMs at any stage (``buffer_shared_sram_inputs`` found no shared net on the
  databases from ``8_shift_hold`` to ``12_eco_last``); the README's earlier
  note that a later repair removed it was wrong.
- ``_38622_`` (``sg13g2_a21oi_2``), ``candidate_y_end[12]`` and
  ``place18244`` (``sg13g2_buf_1``) were on such nets too.

Every stage before global routing times a net on a Steiner tree that runs
straight across the banks, so those repairs saw 133 to 270 um of wire. The
global-route stage's ``repair_design`` found such nets on global-route
parasitics but rebuffered them on the same straight tree and left them (19
slew and 11 capacitance misses after it), and the routed passes can only
size cells (buffering fails on the routed database, RSZ-0075).

On that run's ``9_global_route.odb``, 401 signal nets had guides longer than
twice their pins' half-perimeter plus 200 um (and at least 400 um), 254 of
them with a driver weaker than size 4, both misses' nets among them.

Flow changes
------------

- ``flow/stages/detours.tcl`` (commit 588d5db, then 44dd3c1 and 5325826): in
  the global-route stage, after the first route, every signal net whose
  guides are at least 400 um long and longer than twice the pins'
  half-perimeter plus 200 um gets a strong driver: a buffer or inverter
  driver is resized to size 8, any other driver gets an ``sg13g2_buf_8``
  beside it that takes over all its loads. Then the stage places and routes
  again before its repair. Settings ``detour_min_length``, ``detour_ratio``,
  ``detour_extra``, ``detour_buffer`` and ``detour_inverter``.
- A size-4 driver counts as weak (commit 44dd3c1), since the ``A_DIN[57]``
  net above had one.
- The pass runs again after the repair's last route, and the stage routes
  once more (commit 5325826): on the first run with the pass (commit 44dd3c1)
  the repair and its reroute left 47 weak drivers on detoured nets, among
  them the worst path's ``place18001`` (``sg13g2_buf_1``, 448 fF, 2.116 ns),
  and repaired setup stayed at -1.055 ns.
- A ``dont_touch`` on the tree stage's SRAM input buffers (commit 588d5db) was
  taken out again (commit 44dd3c1): the hold repair after the tree then
  stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
  'u_vertex_loader.accept_point\[9\]$_DFFE_PN0P_/Q'`` (``insertBufferBeforeLoads:
  no loads specified``), since it cannot put a delay cell ahead of a
  dont_touch load.
- The routed ECO's last pass balances the tree a second time, under the
  functional constraints in its own session, before its setup sizing and hold
  repair (commit b376fd9, ``clklast_*`` buffers).
- The routed ECO's last pass gives every SRAM input whose slew exceeds the
  views' 0.595 ns less the repairs' 20% margin (0.476 ns) a buffer beside the
  pin (``flow/stages/sram_pins.tcl``, commit f7757b9). On the routed database
  of the run below (flow's extraction), the five slew misses were all
  ``A_DIN`` pins of ``u_shot_output.banks[1]`` (0.61 to 0.81 ns): that bank's
  pins face down, its drivers sit above it, and each net runs 1.6 to 1.9 mm
  round the bank's end behind ``sg13g2_buf_8`` and ``sg13g2_buf_4`` drivers,
  so the wire's resistance sets the slew and no driver size mends it. On that
  run's ``12_eco`` database the pass buffered 17 pins, all legalized in the
  channel under the bank. Facing the bank's pins up to its logic would mend
  this at the floorplan; that was not tried.

Experiments
-----------

Each on a database of an earlier run, with the stage's script from the
commit named; the flow's own figures (global-route estimates, or the flow's
extraction of the routed database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the change
     - With the change
   * - Global route of the run of 0e6b0db's ``8_shift_hold``, before repair (588d5db)
     - -10.096 ns; slew 365, capacitance 141
     - -2.787 ns; slew 25, capacitance 8 (245 drivers resized, 250 buffers)
   * - The same, after the stage's repair
     - -2.121 ns; slew 19, capacitance 11, fanout 8
     - -0.597 ns; slew 3, capacitance 3, fanout 8
   * - Global route of the run of 44dd3c1, after repair, with the second pass (5325826)
     - -1.055 ns; slew 13, capacitance 4, fanout 7
     - -0.410 ns; slew 2, capacitance 0, fanout 7 (36 drivers resized, 11 buffers)
   * - Last routed pass on the run of 0e6b0db's ``12_eco``, with a balance round (b376fd9)
     - skew 0.679 ns, SRAM clock-pin slew 0.161 ns (project's clock check); setup before reroute -0.497 ns
     - skew 0.317 ns (``clk_core`` 3.718 to 4.034 ns), slew 0.142 ns; ``clk_reg`` 0.160 ns; setup before reroute -0.421 ns, fast hold +0.030 ns

The balance experiment's clock check read the experiment's database with its
own extraction (``CLOCK_CHECK_EXTRACT=1``); its setup and hold after the
reroute were not read.

The run of commit f7757b9
-------------------------

A worktree of commit 588d5db with an empty ``build/`` was built by ``make -j2
signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``.
Its hold repair after the tree stopped on the ``dont_touch`` buffers
(RSZ-3009 above); the worktree was moved to commit 44dd3c1 and the command
run again, which rebuilt from the tree stage. It was stopped at the start of
detailed routing after the global-route figures above, moved to 5325826 and
run again from global route; moved to b376fd9 while global route ran, before
the ECO stages; and stopped one minute into the last ECO pass, moved to
f7757b9 and run again, which rebuilt the ECO's functional, shift and last
passes (the functional pass's database came out byte-identical to the first
build's). Every stage was thus built from inputs equal in content to commit
f7757b9's: synthesis and the stages to scan stitching read nothing that
changed after 588d5db, and each later stage was rebuilt after the last change
to its inputs. Revision B was built from that revision A by the same command.

Stage figures (the flow's own timing, slow corner in ``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run of 0e6b0db
     - Run of f7757b9
   * - After the tree and its repair (placed)
     - +0.061
     - +0.061
   * - Global route, before repair
     - -10.096; slew 365, capacitance 141
     - -1.066; slew 24, capacitance 10 (302 drivers resized, 250 buffers)
   * - Global route, repaired
     - -2.121; slew 19, capacitance 11, fanout 8
     - -0.667; slew 1, capacitance 0, fanout 9 (second pass: 38 resized, 11 buffers)
   * - Routed, flow's extraction
     - -2.615; 17 slew, 10 capacitance, 8 fanout misses
     - -0.450, hold -0.519 (fast -0.229); 5 slew, 0 capacitance, 9 fanout
   * - Functional ECO, before its reroute
     - -0.277
     - +0.022, fast hold +0.030 (792 cells changed, 1,353 nets rerouted)
   * - Last pass: before it, then before its reroute
     - -0.594, then -0.497
     - -1.208, then -0.004 (17 SRAM pins buffered; 505 cells changed, 809 nets rerouted)
   * - Final database, flow's extraction
     - -0.507
     - -0.120, hold +0.062 (fast +0.003); 0 slew, 0 capacitance, 4 fanout

The global route's hold of -0.471 ns at slow came from the second detour
pass: it ran after the stage's hold repair, and a driver that it made
stronger reached an SRAM data input sooner (``place19555``, ``A_DIN[1]`` of
``u_vertex_loader.buffer[0]``, which needs 1.05 ns of hold at slow). The
routed ECO's functional pass repaired it.

Sign-off of revision A (``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run of 0e6b0db
     - Run of f7757b9
   * - Setup at slow in ``func``
     - -0.507 ns, 1 of 16,834 endpoints
     - -0.120 ns, 4 of 16,834 endpoints (``state`` to ``address_queue[1]``)
   * - Hold, worst over modes and corners
     - +0.030 ns
     - +0.003 ns (``func``, fast)
   * - Slew and capacitance misses at slow
     - 7 and 4
     - 0 and 0
   * - Project's clock check, ``clk_core`` skew; clock-pin slew
     - 0.679 ns; 0.161 ns
     - 0.393 ns; 0.150 ns
   * - Cells placed, logic cells
     - 57,072, 34,427
     - 58,147, 34,427
   * - Power, static IR drop
     - 103.4 mW, 0.10%
     - 104.7 mW, 0.097%

The four setup misses start at ``u_active_edge_updater.state``, whose output
carries a hold delay cell (``hold31084``, ``sg13g2_dlygate4sd3_1``, 0.63 ns)
that the routed ECO's functional pass added ahead of all seven loads (it is in
``12_eco_func`` and not in ``final``); the path then crosses two nets that a
detour buffer drives round a table bank (``_63915__detour``, 370.6 fF). The
last pass sized it to -0.004 ns on the extraction before it; its reroute left
-0.120 ns. The clock check's skew fell from 0.679 to 0.393 ns, not to the
experiment's 0.317 ns, since this run's first routed round started from a
wider spread (2.902 to 4.151 ns against 3.281 to 3.961 ns).
