The closing routed pass
=======================

The run of commit f7757b9 left revision A at -0.120 ns of setup at slow in
``func`` (4 of 16,834 endpoints) and the project's clock check at 0.393 ns of
``clk_core`` skew against its 0.300 ns bar, with 0.150 ns of clock-pin slew
at an SRAM clock pin. Revision B's routed repair, run on the same revision A,
had closed the same four paths. This record adds that repair to revision A as
a closing pass after the routed ECO's last pass, with a third clock balance
round in its functional session. All figures are the slow corner in ``func``
unless a corner is named; flow figures are the flow's own extraction.

What the run of commit f7757b9 showed
-------------------------------------

Setup. The four misses start at ``u_active_edge_updater.state``, whose output
carries a hold delay cell (``hold31084``, ``sg13g2_dlygate4sd3_1``, 0.63 ns)
that the functional ECO pass put ahead of all seven loads, and cross a net
that a detour buffer drives round a table bank (``runs/detours.rst``). The
last pass sized the paths to -0.004 ns on the extraction before it, and its
reroute left -0.120 ns. A scratch size-only fourth pass with ``eco_fix.tcl``'s
incremental route reached -0.016 ns and then stopped with RSZ-0074 (no global
route for ``net30901``, the net of ``fanout30902``).

Clock. The clock check's registers, dumped per pin from the final database
with the check's own extraction: 3.716 to 4.109 ns, 5 registers below
3.75 ns (one leaf of ``u_active_edge_updater.new_fifo``,
``clkbuf_3_5__f_u_active_edge_updater.gated_clk_clone_49``), 58 below
3.80 ns and 1,269 below 3.90 ns. The two routed rounds before it each timed
their own new buffers with no wires on the nets that they split, so a branch
could end a round early by more than the 0.3 ns bar. The SRAM clock pin with
0.150 ns of slew is ``lane[0].u_lane_queue.memory.memory/A_CLK``, on
``clknet_leaf_53_clk_core`` (an ``sg13g2_buf_16`` at (1606, 960) um), a net
that also reaches the last pass's balance buffer ``clklast_core_0_64_0`` at
(1339, 110) um: the wire's resistance sets the pin's slew.

Flow changes (commit fa3c64c)
-----------------------------

- Revision B's repair and route scripts became the flow's own routed ECO
  stages, ``flow/stages/eco_size.tcl`` and ``flow/stages/eco_route.tcl``;
  revision B's make rules call them with the same arguments as before.
  ``eco_size.tcl`` repairs one mode a session on a given extraction: in
  ``func`` slew and capacitance with the test controls freed, then setup by
  sizing alone (no pin swap, buffer removal, buffering or cloning), then hold;
  in ``shift`` hold. It lists the touched nets without wires or guides, and
  ``eco_route.tcl`` routes them globally (every other net's wires as
  obstructions) and in detail, and repairs their antennas.
- Revision A runs them after ``12_eco_last`` as ``13_close_func``,
  ``13_close_shift`` and ``13_close`` on the extraction of ``12_eco_last``,
  and ``final_eco`` now reads ``13_close``.
- With ``ECO_CLOCK=1`` (revision A's functional session) the session first
  delays each ``clk_core`` branch whose latest register lies more than a step
  (0.12 ns) below a goal 0.10 ns under the latest register, with the balance
  pass's own procedures (``clkclose_core`` buffers), and gives each SRAM clock
  pin whose slew exceeds the clock check's 0.150 ns less the repairs' 20%
  margin an ``sg13g2_buf_8`` beside it (``flow/stages/sram_clocks.tcl``).
  A round to the latest register, tried first on the same database, delayed
  359 branches; the goal under it delays only the branches that would break
  the bar.
- A first version estimated every net from placement before reading the
  extraction in the functional session; its ``repair_design`` then stopped
  with ``[ERROR EST-0104] inconsistent parasitics state``. The functional
  session reads the extraction alone, as revision B's did.

The run of commit fa3c64c
-------------------------

The worktree of the run of commit f7757b9 was moved to commit fa3c64c and
``make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` run again. Make rebuilt the three new stages and
everything after them (``final_eco``, GDS, picture, views, revision B and
both sign-offs), since nothing before ``12_eco_last`` changed. The same
stages run first in a scratch folder on the same ``12_eco_last`` gave a
byte-identical ``13_close.odb``.

Tool lines of the functional session (``13_close_func.log``)::

   Clock close round clk_core: 7718 registers, insertion 3.716 to 4.109 ns, goal 4.009 ns, 119 branches delayed by 120 buffers
   SRAM clock pin lane[0].u_lane_queue.memory.memory/A_CLK: slew 0.150 ns, buffered
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.120 | ... | u_active_edge_updater.address_queue\[1\]$_DFFE_PN0P_/D
       final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    0.035 | ... | u_active_edge_updater.busy$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Cells changed or added in func: 145, nets with new pins: 0, nets to reroute: 200

The count of changed cells includes the 13 SRAMs, which the stage never locks
since they are not in the ``PLACED`` state; the legalizer placed 132 cells.
The sizing took ``fanout30902`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8``
(the net on which the scratch fourth pass had stopped), ``place17706`` from
``sg13g2_buf_2`` to ``sg13g2_buf_4`` and ``place17798`` from
``sg13g2_buf_1`` to ``sg13g2_buf_2``; ``repair_design`` added five
``sg13g2_buf_1`` for three fanout and one capacitance miss, and hold repair
three ``sg13g2_dlygate4sd3_1``. The shift session found no hold miss under
the margin (fast hold +0.036 ns). The reroute of the 200 nets: no global-route
overflow, 0 router markers, 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of f7757b9
     - Run of fa3c64c
   * - Final database, flow's extraction: setup at slow
     - -0.120 ns
     - +0.033 ns
   * - The same: hold at slow, at fast
     - +0.062 ns, +0.003 ns
     - +0.160 ns, +0.033 ns
   * - The same: slew, capacitance, fanout misses
     - 0, 0, 4
     - 0, 0, 2
   * - Project's clock check, ``clk_core`` in ``func``
     - 3.716 to 4.109 ns, skew 0.393 ns
     - 3.834 to 4.109 ns, skew 0.275 ns
   * - The same, clock-pin slew
     - 0.150 ns (``u_lane_queue`` SRAM)
     - 0.131 ns (``u_control_registers.counted_shot``)
   * - The same, ``scan_clock`` in ``shift``
     - not kept in the records
     - 0.275 ns, 0.131 ns of slew

The clock check figures of the run of fa3c64c were first read on the scratch
folder's ``final_eco`` (byte-identical ``13_close``); ``make clock-check`` in
the run gives them again (``runs/signoff.rst``).
