Clock tree balance
==================

The closure run (``runs/closure.rst``) left the clock trees with 2.311 to
4.472 ns of insertion delay at slow on the routed database, and its two worst
setup paths had much of that spread against them. These runs find why the
trees were unbalanced, and replace the tree builder's own balancing with a
pass that times the finished tree. All figures are ``clk_core`` at the slow
corner in ``func``.

What the closure run showed
---------------------------

Sign-off's slow setup report of the closure run (commit 46937ac, routed-ECO
stage of 6d29bc7) gives the clock arrivals of its two worst paths. The
capture arrival below is the report's capture time less the 7.407 ns period::

   u_active_edge_updater.issued[0] -> issued[1]            slack -1.483 ns
     launch clock at 3.550 ns (gate_clone_29), capture clock at 2.639 ns (gate_clone_28)
   u_active_edge_updater.candidate_y_end[0] -> minimum_y_end[11]   slack -0.818 ns
     launch clock at 4.232 ns (gate_clone_50), capture clock at 2.889 ns (gate_clone_32)

So 0.91 and 1.34 ns of these misses were clock skew between two copies of
the same unit's clock gate. The launch branch of the first path ran through
14 of the tree builder's delay buffers (``delaybuf_*``).

Causes
------

1. The tree builder balances gated branches with chains of delay buffers on
   its own delay model (``CTS-0033``/``CTS-0036``: 518 delay buffers for
   ``clk_core``). The tree stage then edits the tree: it takes the delay
   buffers out ahead of SRAM clocks, moves clock gates to their loads, gives
   gates a drive buffer (47 in the closure run) and hangs far sinks behind
   buffers of their own.
   Each edit moves a branch's delay after the balancing was done, and
   nothing balanced the tree again.
2. ``-delay_buffer_derate 0`` did not change the builder's balancing: the
   tree stage of the closure netlist inserted 518 delay buffers for
   ``clk_core`` with the derate at 1.0 and at 0 (two runs of
   ``flow/stages/cts.tcl``, logs read).
3. The project's clock check counted the 13 SRAM clock pins as registers.
   It meant to keep them apart with ``is_macro``, but the timer reads the
   SRAMs as memories: ``is_macro`` is 0 and ``is_memory`` is 1 for every
   SRAM instance (read in a session on the tree stage's database). The SRAM
   clocks are early on purpose, so the check's skew figures included them.
   ``scripts/clock_tree_check.tcl`` now leaves out both kinds.

The fix
-------

``flow/stages/clock_balance.tcl``, called by the tree stage after every edit:

- takes the tree builder's delay buffers out (523 in the tree stage of this
  netlist), so that each branch starts at its own delay;
- times every register clock pin on the placed wires (the fitted values of
  ``flow/stages/wire_rc.tcl``), with SRAM clock pins left out;
- walks the tree from the root down and, at the highest tree cell whose
  registers are all at least one step early, puts a chain of
  ``sg13g2_buf_2`` cells between the cell's clock input and the net that fed
  it. Registers that a leaf buffer or gate drives beside other tree cells
  (a far-sink buffer, a second gate) get a chain of their own;
- repeats this six times. The first round takes a step of 0.15 ns for each
  buffer, so that it delays each branch too little rather than too much;
  later rounds measure what the last round's chains added (arrival at the
  last buffer's output less the first buffer's input) and take 1.1 times
  the median;
- then delays ``clk_reg`` to ``clk_core``'s latest register, since one
  tester clock drives both clock ports in shift.

The routed ECO runs one round of the same pass on the flow's extraction,
before its repairs (``flow/stages/eco_fix.tcl``).

Tree stage trials
-----------------

On the closure run's placed and stitched database (netlist of commit
46937ac), running only the tree stage. Figures are the pass's own timing of
the register clock pins on the placed wires; the first row counts the SRAM
clock pins too, since it predates the fix of cause 3.

.. list-table:: ``clk_core`` register clock arrivals after the tree stage, slow, placed wires
   :header-rows: 1

   * - Tree
     - Pins
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - builder's delay buffers kept (the closure run's tree), before the balance pass
     - 7,727 with SRAMs
     - 2.855
     - 4.165
     - 1.310
   * - builder's delay buffers taken out, before the balance pass
     - 7,714
     - 1.445
     - 3.579
     - 2.134
   * - balanced, far-sink reach 150 um, branch chains only
     - 7,714
     - 3.107
     - 3.585
     - 0.478
   * - balanced, far-sink reach 80 um, with chains for registers beside other tree cells (commit f10f4ef)
     - 7,714
     - 3.434
     - 3.648
     - 0.214

In the third row the earliest registers (``u_active_edge_updater.capture[3][*]``)
sat on leaf nets that also drove a far-sink buffer, so their leaf buffer was
as late as that buffer's registers and no chain above could help them. The
fourth row adds the chains for such registers, and is what the tree stage
does now. Insertion delay rose to about 3.6 ns, set by the deepest branch:
``lane[0].u_cutter_lane.figures.slots[*]`` registers behind two clock gates
in series (the lane's unit gate, whose branch holds three tree levels, and
the slot's own gate), 20 cells from the port. The issue's aim of about
1.5 ns is not met; skew is what the setup paths and port budgets see.

Rebuffer chains after the tree
------------------------------

After the balanced tree, timing repair left -0.641 ns at slow on placed
wires. Its worst path (``old_entries.head`` to ``write_fifo``) held 15
single-load ``sg13g2_buf_1`` rebuffer cells in series (1.8 ns), which setup
repair had strung and then stopped on. On that database (the balance of
commit be5a032 with far-sink reach 150 um), in one session:

.. list-table:: Setup after the tree and repair, slow, placed wires
   :header-rows: 1

   * - Step
     - Rebuffer chains of 4 or more
     - WNS (ns)
   * - after the tree stage's repair
     - 4 chains, 46 cells
     - -0.641
   * - chains taken out
     - 0
     - -0.409
   * - setup repaired again
     - 4 new chains, 78 cells
     - -
   * - those chains taken out
     - 0
     - -0.310

The tree stage's repair and the routed ECO now take out chains of four or
more rebuffer cells after setup repair, repair once more and take out the new
chains (``remove_rebuffer_chains`` in ``flow/stages/post_load.tcl``).

The first version called ``remove_buffers`` with the chain's names. In the
tree stage of the first release attempt (commit f10f4ef) it took out 51
buffers for 45 names, and at global route (commit c4b5405) 41 for 7 names;
setup repair after
that ran for 40 minutes with the worst slack swinging between -0.364 and
-2.385 ns on 332 endpoints, and the run was stopped. Global route's first
repair had reached -0.465 ns on global-route parasitics. The chains are now
taken out in the database: the chain's loads move to the net that fed its
first cell, and its cells and nets are deleted. On the database of the table
above this gives the same -0.409 ns as before. Global route no longer takes
chains out, since its repair had left one chain of 7 cells.

Routed ECO round
----------------

One round of the pass on the closure run's routed database (``final.odb``
with the flow's extraction), in a session that saved nothing: register
arrivals went from 2.311 to 4.473 ns to 3.721 to 4.356 ns, with 463 buffers
on 310 branches, and the flow's setup WNS from -1.395 to -1.275 ns before any
repair. The new buffers' nets carry no parasitics until the next extraction,
so the figures after the round are a little early.

Run of commit 0e6b0db
---------------------

The tree stage of the run of commit 0e6b0db (``runs/walk_registers.rst``)
balanced ``clk_core`` to 3.675 to 3.888 ns on placed wires (round 5 of its
log). On the routed database the ECO's round read 2.904 to 3.950 ns on the
flow's extraction, delayed 325 branches by 398 buffers, and read 3.145 to
3.911 ns after them, on nets of which the new ones carry no parasitics. The
project's clock check on the final database then read 3.281 to 3.961 ns at
slow (skew 0.679 ns against 0.300 ns; 0.740 ns in the release run of
ad44808). A second routed round was written into the shift pass and taken
out again untried, since that session cannot read the functional
constraints (signal 11).

Run of commit f7757b9
---------------------

The routed ECO's last pass now runs a second balance round, under the
functional constraints in its own session (commit b376fd9,
``runs/detours.rst``). On the run of commit 0e6b0db's shift-pass database it
took the project's clock check from 0.679 to 0.317 ns of skew. In the run of
commit f7757b9, from the flow's logs (extraction before each round; the
figures after a round count the new buffers' nets without parasitics):

.. list-table::
   :header-rows: 1

   * - Round
     - ``clk_core`` before
     - Branches delayed
     - ``clk_core`` after
   * - Tree stage, placed wires (round 5 of its log)
     - -
     - -
     - 3.675 to 3.888 ns
   * - Routed ECO, functional pass
     - 2.902 to 4.151 ns
     - 365, by 441 buffers
     - 3.024 to 4.111 ns
   * - Routed ECO, last pass
     - 3.284 to 4.078 ns
     - 367, by 380 buffers
     - 3.532 to 4.072 ns

The project's clock check on the final database then read 3.716 to
4.109 ns at slow (skew 0.393 ns against 0.300 ns) and clock-pin slew 0.150 ns
at ``lane[0].u_lane_queue``'s SRAM clock pin, just over 0.150 ns;
``clk_reg`` 3.970 to 4.093 ns (0.124 ns). The routed spread before the first
round (1.25 ns) is wider than on the run of commit 0e6b0db (1.05 ns); a third
round was not run.

Run of commit fa3c64c
---------------------

The closing pass after the last pass (``runs/closing_pass.rst``) runs a third
round on the extraction of the last pass's database. From the per-register
arrivals of the run of commit f7757b9 (3.716 to 4.109 ns, 5 registers below
3.75 ns, 58 below 3.80 ns), a round to the latest register would delay 359
branches; the third round instead takes a goal 0.10 ns under the latest
register and a step of 0.12 ns, so only branches more than 0.22 ns early get
buffers: 119 branches, 120 buffers. The SRAM clock pin of
``lane[0].u_lane_queue`` (0.150 ns of slew, its leaf net also reaching a
balance buffer 850 um away) got a buffer of its own.

.. list-table::
   :header-rows: 1

   * - Project's clock check at slow
     - Run of f7757b9
     - Run of fa3c64c
   * - ``clk_core`` in ``func``
     - 3.716 to 4.109 ns, skew 0.393 ns
     - 3.834 to 4.109 ns, skew 0.275 ns
   * - ``clk_reg`` in ``func``
     - 3.970 to 4.093 ns, skew 0.124 ns
     - 3.974 to 4.101 ns, skew 0.127 ns
   * - ``scan_clock`` in ``shift``
     - not kept in the records
     - 3.834 to 4.109 ns, skew 0.275 ns
   * - Clock-pin slew
     - 0.150 ns (``u_lane_queue`` SRAM)
     - 0.131 ns (``u_control_registers.counted_shot``)
   * - SRAM clock pins
     - 2.582 to 3.401 ns
     - 2.724 to 3.401 ns

``make clock-check`` passes in both modes. Insertion delay stays at about
4 ns, not the 1.5 ns aimed at.
