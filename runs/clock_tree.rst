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
