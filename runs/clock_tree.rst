Clock tree of release 1.1
=========================

Release 1.0's clock network drew 58.6 mW of the block's 105.1 mW and reached
the registers 3.834 to 4.109 ns after the ``clk_core`` port at slow
(``runs/clock_power.rst`` breaks it down). These trials find a tree for
release 1.1 at the tree stage, on the calibrated placement estimates of
``flow/stages/wire_rc.tcl``, before any of them is routed. Release 1.0's own
tree stage read 3.675 to 3.888 ns on the same estimates, against 3.834 to
4.109 ns on its routed extraction, so the estimates are about 0.1 to 0.2 ns
short of the routed figure.

How the trials were run
-----------------------

Each trial runs only the tree stage (``flow/stages/cts.tcl`` with its own
copy of the settings) on a placed and stitched database, then times every
register clock pin at slow with the stage's wire values, and reads
``report_power``'s clock group at typical on the tool's default activity.
That power figure is not sign-off's, which simulates the workload: release
1.0's tree stage reads 67.2 mW there against sign-off's 58.6 mW, so it serves
only to compare trees. The first three rows use release 1.0's netlist, the
rest the netlist of commit 2620013 (one gate per register), placed with four
threads. The scratch scripts and databases are not kept.

.. list-table:: ``clk_core`` register clock arrivals after the tree stage, slow, calibrated placement estimates
   :header-rows: 1
   :widths: 34 16 12 12 12 14

   * - Tree
     - Arrivals (ns)
     - Spread (ns)
     - Clock power, default activity (mW)
     - Single-load buffers in a row
     - Note
   * - release 1.0 (commit bd7fd65): tree builder, chains of ``clkbal_*``
     - 3.675 to 3.888
     - 0.213
     - 67.2
     - 26
     - 2,234 ``sg13g2_buf_16`` leaves
   * - release 1.0's netlist, tree builder with ``sg13g2_buf_4`` leaves asked for, no chains
     - not timed on the calibrated estimates
     - 1.597 on the check's then uncalibrated estimates
     - 46.8
     - 24
     - 558 delay buffers, 2,128 ``buf_8`` tree buffers
   * - release 1.0's netlist, two-level branches below each gate, tree builder's trunk
     - not timed on the calibrated estimates
     - 1.179 on the uncalibrated estimates
     - 27.8
     - 2
     - gates in series: a unit gate drove 31 inner gates (0.43 pF)
   * - one gate per register, same tree
     - 2.174 to 3.125
     - 0.951
     - 31.8
     - 2
     - ``clk_core`` root legalized 1 mm from its pin (0.275 pF port wire)
   * - root beside the pin, tree builder's trunk (buffers 600 um apart)
     - 2.111 to 3.045
     - 0.934
     - 27.8
     - 2
     - gates one trunk level apart
   * - same, buffers 300 um and 200 um apart
     - median 2.49 and 2.74
     - 0.6
     - -
     - -
     - more trunk levels, later
   * - own trunk in levels of four, ``buf_16`` and ``buf_8``
     - 2.290 to 2.902
     - 0.612
     - 27.5
     - 3
     - a lone register behind a stand-in had three single-load buffers
   * - own trunk, all ``buf_16``, lone sinks on the drive net, then the trim
     - 2.130 to 2.726 before the trim, 2.193 to 2.767 after
     - 0.596, 0.574
     - 26.6
     - 2
     - before the drive and leaf sizes were capped at 8
   * - the same with drive and leaf sizes capped at 8 (commit e2143d5), placed with eight threads
     - 2.193 to 2.741
     - 0.548
     - -
     - 2
     - 7,270 registers between 2.45 and 2.60 ns; its run stopped at global route
   * - lone sinks folded into the nearest leaf with room, stand-ins grouped over 400 um
     - 2.255 to 3.041
     - 0.786
     - -
     - 2
     - long leaf wires made their registers late
   * - at most eight leaves a branch, split by count where the diameter gives more
     - 2.183 to 2.672
     - 0.489
     - -
     - 2
     - the latest branch loses its second drive buffer
   * - the same, and a delay cell as the drive of a register alone in its branch (commit d7b4415)
     - 2.291 to 2.672
     - 0.381
     - -
     - 2
     - the tree of the run in ``runs/signoff.rst``; ``clk_reg`` 2.067 to 2.669 ns
   * - the same with ``sg13g2_dlygate4sd1_1`` as the gate stand-in, not run further
     - 2.337 to 2.672
     - 0.335
     - -
     - 2
     - ``clk_reg`` 2.146 to 2.554 ns

The tree builder's trunk put some gates one level below others, so their
registers were 0.3 to 0.4 ns early, and with ``-distance_between_buffers``
of 300 or 200 um it added levels and grew later. The own trunk puts every
gate copy, stand-in and SRAM gate exactly three buffers below the centre. Its
remaining spread comes from the wire of each level, which the equal-count
splits make long where the SRAM rows leave the logic sparse (the north-west
quadrant's gates were about 0.4 ns late before the trim), and from gate
copies whose 40 to 47 registers need two drive buffers on one
``sg13g2_slgcp_1`` output.

The last rows are on the placed database of the run of commit e2143d5, which
the run of commit d7b4415 shares. In the run of commit e2143d5, 7,270 of the
7,718 registers lay between 2.45 and 2.60 ns, and the spread came from two
kinds of branch: gate copies of the cutter's record slots with 40 to 47
registers, whose leaves needed two drive buffers on one gate output (the
latest, 2.74 ns), and a few ungated registers alone in their branches
(``u_control_registers.counted_*`` and the reset synchronizer, 2.19 ns),
which hang on the drive buffer without a leaf, so that single-load buffers
stay at two in a row. Splitting such a branch by count into at most eight
leaves and giving the lone register a delay cell as its drive cut the spread
from 0.548 to 0.381 ns. Folding lone registers into a neighbouring leaf made
that leaf's wire long and its registers late.

The trim steps one size at a time and, in its first form, timed the tree
with the resized cells' nets left without parasitics, so that it read about
0.65 ns early and resized the wrong way. It now estimates the wires again at
the start of each round. Upsizing a drive buffer to ``buf_16`` slowed the
branch it meant to speed, since its input loads the gate's weak output, so
drive and leaf buffers stop at size 8.

In the run's tree ``clk_reg`` spans 2.067 to 2.669 ns. Four of its 72
registers (the ``reg_reset`` and ``ack_sync`` synchronizers) sit behind a
gate stand-in, whose ``sg13g2_buf_1`` is about 0.3 ns faster than the
``sg13g2_slgcp_1`` it stands in for, and the trim toward ``clk_core``'s median
slowed the port gate's branches to its weakest drive and left the stand-in's
branch at its weakest sizes. A delay cell as the stand-in brings the spread to
0.41 ns for ``clk_reg`` and 0.335 ns for ``clk_core`` at the tree stage (last
row), which was found after the run had passed its tree stage.

What this leaves
----------------

The insertion delay at the tree stage is 2.1 to 2.8 ns against the 2.0 ns
target, and the spread is about 0.57 ns against 0.300 ns. About 0.8 ns of the
delay is the root's millimetre of wire to the centre and the centre's four
long branches, and about 0.4 ns is the gate copy itself, whose single drive
strength is ``sg13g2_slgcp_1``'s. The routed results of the run of this tree
are in ``runs/signoff.rst``.

Routed trim
-----------

On the first run's routed ECO database (``12_eco_last`` of the run of
commit d7b4415, flow at ccdce93) the trunk's third level reached its gate
copies at 1.27 to 1.41 ns south of the centre and at 1.89 to 2.46 ns north
of it, at slow on the flow's extraction. The wire from the centre buffer
to ``clk_core_trunk_1`` took 0.52 ns and to ``clk_core_trunk_3`` 0.41 ns,
against 0.06 ns to ``clk_core_trunk_0`` at about the same distance: the
northern trunk nets carry 0.32 to 0.38 pF against 0.11 to 0.14 pF for the
southern ones over similar spans, since they run round the SRAM rows. The
tree stage's estimates cannot see that. A first form of the fix (commit
7de09cb) trimmed the tree's buffers on the routed extraction after the routed
ECO (``flow/stages/clock_route_trim.tcl``). A resized
buffer keeps its pins, and a test on that database showed that the timer
keeps the extraction on its nets after ``replace_cell`` (the arrival below
``clk_core_trunk_0`` read the same after a resize and a fresh read of the
extraction), so each round times the routed wires exactly.

Each trial below ran the trim from the same database and extraction in a
scratch session (not kept) and timed every ``clk_core`` register clock pin
at slow; the setup and hold figures are the flow's, on the same extraction,
before any repair. Trunk buffers range from ``buf_2`` to ``buf_16``, drive
buffers from ``buf_1`` to ``buf_16``, and leaf buffers are only made
stronger.

.. list-table:: Routed trim trials on the first run's routed ECO database, slow, flow's extraction
   :header-rows: 1
   :widths: 34 18 10 10 10 18

   * - Trim
     - Arrivals (ns)
     - Median (ns)
     - Setup before repair (ns)
     - Hold before repair (ns)
     - Note
   * - none
     - 1.693 to 3.555
     - 2.407
     - -0.02
     - +0.03
     - clock-pin slew up to 0.759 ns
   * - goal 2.4 ns, leaves up to ``buf_16``
     - 2.213 to 3.318
     - 2.503
     - -0.346
     - +0.002
     -
   * - goal 2.6 ns, leaves up to ``buf_16``
     - 2.369 to 3.292
     - 2.620
     - -0.434
     - -0.043
     - 611 leaves at ``buf_16``; clock-pin slew 0.420 ns
   * - goal 2.8 ns, leaves up to ``buf_16``
     - 2.362 to 3.817
     - 2.862
     - -0.688
     - -0.094
     - trunk buffers above early and late branches were slowed
   * - goal at 0.7 of the arrivals (2.588 ns), leaves up to ``buf_8``
     - 2.369 to 3.305
     - 2.610
     - -0.432
     - +0.002
     -
   * - goal at 0.8 (2.661 ns)
     - 2.366 to 3.443
     - 2.660
     - -0.532
     - 0.000
     -
   * - goal at 0.6 (2.483 ns), no branch slowed whose latest register is past the goal by 0.6 ns
     - 2.241 to 3.318
     - 2.523
     - not read
     - not read
     -
   * - goal at 0.8, reach 0.45 ns (the flow's setting)
     - 2.369 to 3.295
     - 2.666
     - not read
     - not read
     - 797 buffers resized; 10th to 90th percentile 2.613 to 2.812 ns
   * - the same with drive buffers up to ``buf_8``
     - 2.369 to 3.351
     - 2.666
     - not read
     - not read
     - 693 resized

The trim could only slow the southern branches: the northern trunk buffers
were already ``buf_16``. The latest registers (2.95 to 3.30 ns) all lay below
``clk_core_trunk_1`` and ``clk_core_trunk_3_0``, whose branches reached their
gate copies at 2.25 to 2.46 ns.

The first form in a run
~~~~~~~~~~~~~~~~~~~~~~~

The worktree of the first run was moved to commit 1439943 (the trim at 0.8
with a reach of 0.45 ns and leaves up to ``buf_8``; ``clk_reg``'s stand-in
trimmed with delay cells; a settle pass that trimmed and repaired again) and
``make -j2 signoff SIGNOFF_FLAGS=--record`` rebuilt from the closing pass on.
The closing pass's route rerouted the 948 nets of the 797 resized buffers,
among them the trunk's centre net, and on that route's extraction
``clk_core_trunk_1``'s input came 0.08 ns after the centre buffer's output
instead of 0.52 ns (``clk_core_trunk_3``'s 0.17 instead of 0.41 ns): rerouted alone, with every other net's wires in place,
the northern trunk nets ran straight. The tree that the trim had balanced
on the detoured wires read 1.864 to 2.884 ns, now late in the south, and the
settle pass's second trim, with a new goal, took it to 2.405 to 3.289 ns
before rerouting 643 nets once more. The run was stopped during sign-off's
DRC decks, once the new form below was ready; the checks that had ended
read, for revision A, setup -0.111 ns at slow at 13 endpoints
(``vertex_valid`` to ``u_vertex_loader.accept_point[26]``), hold -0.012 ns
at fast (``u_active_edge_updater.write_fifo[265]`` to ``new_head[6]``'s scan
input), port-register skew within its bar, clock-pin slew 231.74 ps at
typical at one pin (``u_active_edge_updater.old_entries.head[57]``), and
``u_shot_output.prefetch.head[0]`` driving 314 fF against 300; revision B
passed slack with the same slew and capacitance misses.

An independent review of that form (``doc/design_review.rst``, row 46)
found, besides, that stand-in and drive could both become delay cells (a
chain after the tree), that a buffer could flip between two sizes, that the
trunk and drive ranges had left the tree stage's (``buf_2`` trunks, ``buf_16``
drives on the weak gate output), and that the settle pass took a new goal.

The second form: route the clock tree again, then trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 22aea17 takes the wires off all 2,217 clock nets of the routed ECO's
last pass and routes them again with every other net in place
(``flow/stages/clock_route.tcl``, then ``eco_route.tcl``), and trims on that
route's extraction: trunk buffers ``buf_4`` to ``buf_16``, drive buffers
``buf_1`` to ``buf_8``, each buffer moving one way only, a step that takes a
branch past the ceiling undone, and only the stand-in of ``clk_reg`` given
delay cells. The settle pass no longer trims. The trials below ran the clock
route (six threads, 13 minutes, no router marker after two antenna rounds)
and then the trim in scratch sessions on the same first-run database as
above; figures at slow on the flow's extraction.

.. list-table:: Trim after the clock route, first run's routed ECO database, slow
   :header-rows: 1
   :widths: 34 18 12 18 18

   * - Trim
     - ``clk_core`` arrivals (ns)
     - Median (ns)
     - 10th to 90th percentile (ns)
     - Note
   * - clock route alone
     - 1.786 to 2.781
     - 1.993
     - 1.882 to 2.218
     - clock-pin slew up to 0.369 ns
   * - goal at 0.5, with a fault that let each buffer move one step only
     - 1.827 to 2.666
     - 2.012
     - 1.951 to 2.199
     - 603 buffers resized
   * - goal at 0.7 (2.111 ns)
     - 1.879 to 2.662
     - 2.126
     - 2.089 to 2.213
     - 419 resized
   * - goal at 0.8 (2.170 ns), the flow's setting
     - 1.967 to 2.644
     - 2.189
     - 2.155 to 2.286
     - 552 resized; ``clk_reg`` 2.452 to 2.488 ns (1.965 to 2.487 before), its stand-in ``sg13g2_dlygate4sd3_1``

With the trunk routed straight, the latest registers (2.56 to 2.64 ns) hang
on three leaves of ``u_active_edge_updater``'s gate copies 32 and 34, whose
``buf_8`` leaf takes 0.33 to 0.36 ns to drive its wire. The clock route and
the trim were not timed for setup and hold in these sessions; the closing
and settle passes repair both. The results of the runs of commits 22aea17
and 03818a6 are in ``runs/signoff.rst``; on the final database of the latter
the project's clock check reads ``clk_core`` at 1.879 to 2.647 ns (skew
0.769 ns) and ``clk_reg`` at 2.422 to 2.495 ns.
