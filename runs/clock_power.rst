Clock network power of release 1.0
==================================

Release 1.0 draws 105.09 mW at the workload, and its clock network draws
58.56 mW of that, at sign-off's typical corner. The project's clock check reads
3.834 to 4.109 ns of ``clk_core`` insertion delay at slow. This record
breaks the clock power down by what each cell of the tree does, counts the
cells by role and by level, and follows the deepest branch stage by stage, so
that the clock network of release 1.1 can be aimed at the parts that cost the
most.

Every figure comes from one database: revision A's ``final_eco.odb`` of
release 1.0 (commit bd7fd65), rebuilt from an empty build folder with
``make post-eco POST_THREADS=8 PNR_THREADS=8``. Power is sign-off's power
check on that database, run alone from the rebuilt worktree's root::

   signoff run signoff/fracture_engine.toml --only power --out build/signoff/power10 -j 4
   PASS  power        4 of 4 items passed, 202 s
   figures: power_mw=105.09

Its figures are ``power_mw`` 105.094, ``clock_power_mw`` 58.558,
``sequential_power_mw`` 28.430 and ``macro_power_mw`` 11.841, equal to the
release run in ``runs/signoff.csv``. The census and the timing are at slow in
``func``, on an extraction of the same database made as the clock check makes
its own. The clock check, run on that extraction, gives 3.834 to 4.109 ns, 0.275 ns of skew and
0.131 ns of clock-pin slew, as recorded for the release.

How it is measured
------------------

``scripts/clock_census.tcl`` walks ``clk_core`` and ``clk_reg`` from their
ports through every buffer, inverter and clock gate, and writes one row for
each tree cell, register and SRAM. A cell takes the first role below that
fits it:

- gate: an ``sg13g2_slgcp_1``;
- dummy load: the tree builder's ``clkload*`` cells, which drive nothing;
- leaf: a cell that drives register or SRAM clock pins directly;
- balance chain: ``clkbal_*``, ``clkeco_*``, ``clklast_*`` and ``clkclose_*``;
- root and trunk: every other tree cell, the gates' drive buffers among them.

``scripts/clock_power.py`` then sums sign-off's ``power/instances.tsv`` by
these roles. The census's 7,129 tree cells are exactly the instances that
sign-off counts as its clock group, so the network total is sign-off's own.
You can repeat both steps with these commands::

   CLOCK_CENSUS_ODB=.../final_eco.odb CLOCK_CENSUS_TSV=build/census/final_eco.tsv CLOCK_CENSUS_EXTRACT=1 \
       openroad -exit scripts/clock_census.tcl
   python3 scripts/clock_power.py build/census/final_eco.tsv .../build/signoff/power10/power/instances.tsv

The census fails on a database without a tree (on the scan-stitched
database: ``clk_core has no buffer between its port and its registers``), and
the power script fails on a line of either table that it cannot read and on a
clock cell that the census does not list.

Power by role
-------------

Capacitance is the pin and wire capacitance of each role's output nets at
slow. Power is at typical, with the workload's activity, so gated branches
switch less than the clock.

======================  =======  =======  =======  ===========  ============  ========
Role                    Cells    Pins pF  Wire pF  Internal mW  Switching mW  Total mW
======================  =======  =======  =======  ===========  ============  ========
Root and trunk          846      23.95    28.66    11.53        7.49          19.02
Balance chains          3,236    19.48    6.25     6.93         3.93          10.85
Clock gates             402      6.15     0.80     1.42         0.85          2.27
Leaf buffers            2,151    22.93    22.42    20.62        5.55          26.17
Dummy loads             494      0        0        0.24         0             0.24
Clock network           7,129    72.51    58.14    40.74        17.81         58.56
Registers, whole cells  7,790                      27.88        0.55          28.43
SRAMs, whole cells      13                         11.83        0.01          11.84
Block                   169,744                    82.22        22.86         105.09
======================  =======  =======  =======  ===========  ============  ========

The leaf buffers' switching, 5.55 mW, is the switching of the register and
SRAM clock pins and their leaf wires. Shared by capacitance, 2.96 mW of it is
in the clock pins and 2.59 mW in the wires. The pins are the 7,790 register
clock pins (21.4 pF at slow), the 13 SRAM clock pins and the inputs of the
405 dummy loads that hang on leaf nets. No gate drives a register directly,
since every gate copy has a drive buffer or a tree buffer behind it.

By master, the leaves are 1,429 ``sg13g2_buf_16`` (22.83 mW, 18.01 mW of it
internal), 711 ``sg13g2_buf_4`` (3.22 mW) and 11 ``sg13g2_buf_8`` (0.12 mW).
A ``buf_16`` leaf drives 4.7 sinks on average (3 to 7), and 555 of the
``buf_4`` leaves drive a single register. The trunk is 805 ``buf_16``
(18.48 mW) and 41 ``buf_8`` gate drive buffers (0.54 mW). Each ``buf_16``
input is 15.9 fF at slow, so the leaves' inputs come to 22.8 pF. Of that,
15.1 pF hangs on trunk nets (950 leaves) and 7.6 pF on the ends of balance
chains (479 leaves). Every balance cell is an ``sg13g2_buf_2``. The dummy
loads draw 0.24 mW themselves, and their 1.40 pF of input capacitance
switches within the trunk and leaf figures above.

Comparison with the grouping by name
------------------------------------

The earlier breakdown of the release run grouped the clock cells by name and
master (58.6 mW of 105.1 mW). Each of its groups is found again, to 0.1 mW:

==================================================  =====  ========  =====================================================
Group by name and master                            Cells  Power mW  Roles in this census
==================================================  =====  ========  =====================================================
``clkbuf_*``, ``sg13g2_buf_16``                     2,234  41.31     805 trunk (18.48 mW), 1,429 leaf (22.83 mW)
``clkbal_*``, ``buf_2`` and ``buf_4``               2,465  8.91      2,284 balance (7.91 mW), 181 leaf ``buf_4`` (1.00 mW)
``clkbuf_*``, ``sg13g2_buf_4``                      530    2.22      530 leaf, the far-sink buffers ``*_far_*``
``clkeco_*``, ``clklast_*``, ``clkclose_*``         952    2.95      952 balance (449, 383 and 120 cells)
``sg13g2_slgcp_1``                                  402    2.27      402 gate
``clkload*``                                        494    0.24      494 dummy load
``*_drive`` and ``*_A_CLK_slew``, ``sg13g2_buf_8``  52     0.66      41 trunk, 11 leaf
==================================================  =====  ========  =====================================================

The two breakdowns differ in three places. The earlier one left out the 52
``buf_8`` cells (the gate drive buffers and the lane queue's SRAM clock
buffer), so its rows add up to 57.8 mW, not 58.6 mW. It also counted all 2,234
``buf_16`` as leaves, but 805 of them are trunk, so the leaves draw 26.17 mW,
not 41.3 mW, and the trunk 19.02 mW. And its 38 pF for the ``buf_16`` inputs
is all 2,234 of them at typical. The leaf inputs alone are 24.4 pF at
typical, about the same as the register clock pins (22.9 pF), not more.

Cells by role and level
-----------------------

Level is the depth in cells from the clock port, for both clocks together.
The sinks column counts register and SRAM clock pins with that many cells
between them and the port. ``clk_reg`` has 168 of the 7,129 cells (85 balance,
47 leaf, 22 trunk, 12 dummy loads and 2 gates) and 74 of the sinks.

=====  =====  =======  ====  ====  ====  =====
Level  Trunk  Balance  Gate  Leaf  Load  Sinks
=====  =====  =======  ====  ====  ====  =====
1      1      3        0     0     0     0
2      0      7        0     0     0     0
3      1      6        0     0     0     0
4      0      10       0     0     0     0
5      1      9        0     0     0     0
6      1      12       0     0     0     0
7      2      13       1     0     0     0
8      2      21       0     0     0     0
9      3      23       0     0     0     0
10     3      28       1     0     0     0
11     8      28       2     0     0     0
12     10     49       1     0     0     0
13     10     68       6     0     0     0
14     17     86       6     1     0     1
15     18     115      9     2     2     2
16     29     131      17    0     1     0
17     41     174      17    9     3     9
18     53     243      20    6     2     10
19     58     345      33    21    4     42
20     98     399      51    17    8     21
21     111    495      74    124   17    243
22     121    464      73    292   14    906
23     117    277      61    497   53    1,917
24     86     145      28    488   87    1,859
25     34     34       0     509   71    2,041
26     2      7        0     132   160   670
27     1      6        2     0     59    0
28     3      3        0     3     0     3
29     1      17       0     3     0     7
30     13     6        0     0     1     0
31     1      12       0     33    11    42
32     0      0        0     14    0     30
33     0      0        0     0     1     0
=====  =====  =======  ====  ====  ====  =====

A register sits 18 to 33 cells from its port, 24.9 on average. Runs of
buffers that each drive one other tree cell are longest at the roots.
``clk_core``'s port feeds a run of 23 (22 ``buf_2`` chain buffers and one
``buf_16``) ahead of the branch of its 10 ungated registers, and
``clk_reg``'s port feeds runs of 27 and 24 ahead of its two branches. Further
runs of 13 and 14 lie ahead of gate copies, and 95 runs are six cells or
longer.

The deepest branch
------------------

The deepest ``clk_core`` register is
``u_control_registers.counted_trapezoid``, 29 cells from the port, with its
clock at 4.036 ns at slow. Arrival and slew are at each cell's output, and
for the port at the first cell's input. Load is the output net's pin and wire
capacitance.

=====  =====================================  =========  ======  =======  ==========  =======
Stage  Cell                                   Master     Fanout  Load fF  Arrival ns  Slew ns
=====  =====================================  =========  ======  =======  ==========  =======
port   ``clk_core``                           port       4       316.9    0.441       0.578
1      ``clklast_core_0_0_0``                 buf_2      1       4.3      0.732       0.059
2      ``clkeco_core_0_0_0``                  buf_2      1       5.0      0.855       0.036
3      ``clkeco_core_0_0_1``                  buf_2      1       3.9      0.961       0.032
4      ``clkeco_core_0_0_2``                  buf_2      1       4.3      1.066       0.033
5      ``clkeco_core_0_0_3``                  buf_2      1       5.5      1.174       0.036
6      ``clkeco_core_0_0_4``                  buf_2      1       3.7      1.281       0.032
7      ``clkeco_core_0_0_5``                  buf_2      1       5.7      1.389       0.037
8      ``clkbal_core_1_0_0``                  buf_2      1       2.7      1.493       0.029
9      ``clkbal_core_1_0_1``                  buf_2      1       4.1      1.595       0.033
10     ``clkbal_core_1_0_2``                  buf_2      1       3.4      1.698       0.031
11     ``clkbal_core_0_0_0``                  buf_2      1       5.2      1.804       0.036
12     ``clkbal_core_0_0_1``                  buf_2      1       6.0      1.915       0.038
13     ``clkbal_core_0_0_2``                  buf_2      1       5.9      2.028       0.038
14     ``clkbal_core_0_0_3``                  buf_2      1       5.6      2.140       0.037
15     ``clkbal_core_0_0_4``                  buf_2      1       4.2      2.247       0.033
16     ``clkbal_core_0_0_5``                  buf_2      1       6.8      2.359       0.040
17     ``clkbal_core_0_0_6``                  buf_2      1       8.0      2.478       0.043
18     ``clkbal_core_0_0_7``                  buf_2      1       5.4      2.592       0.036
19     ``clkbal_core_0_0_8``                  buf_2      1       5.1      2.702       0.035
20     ``clkbal_core_0_0_9``                  buf_2      1       4.8      2.810       0.035
21     ``clkbal_core_0_0_10``                 buf_2      1       3.8      2.915       0.032
22     ``clkbal_core_0_0_11``                 buf_2      1       19.8     3.058       0.078
23     ``clkbuf_regs_0_clk_core``             buf_16     1       18.9     3.188       0.031
24     ``clkbuf_0_clk_core_regs``             buf_16     2       149.8    3.324       0.078
25     ``clkbuf_1_1__f_clk_core_regs``        buf_16     5       178.0    3.494       0.078
26     ``clkeco_core_0_361_0``                buf_2      1       6.3      3.698       0.042
27     ``clkbal_core_2_364_0``                buf_2      1       2.7      3.805       0.029
28     ``clkbal_core_0_46_0``                 buf_2      1       4.4      3.908       0.033
29     ``clkbuf_1_1__f_clk_core_regs_far_1``  buf_4      1       4.0      4.035       0.035
sink   ``counted_trapezoid`` clock pin        sdfrbpq_1                   4.036       0.035
=====  =====================================  =========  ======  =======  ==========  =======

Of its 4.036 ns, the port's driver and wire take 0.44 ns, the 22 chain
buffers at the root 2.62 ns and three more chain buffers near the leaf
0.41 ns. The branch carries only 10 registers, which have no clock gate, and
its chains bring them to the gated registers' delay. The
latest register, ``lane[0].u_cutter_lane.figures.slots[1].value[44]`` at
4.109 ns, is 24 cells deep. Its branch passes four ``buf_16`` trunk levels,
the lane's gate copy and its drive buffer, three more ``buf_16``, the figure
slot's gate copy, one more ``buf_16`` and a ``buf_16`` leaf, with 12
single-load ``buf_2`` in between. The deepest ``clk_reg`` register, ``u_register_port.request``, is
32 cells deep at 4.101 ns, behind 24 chain buffers at its port.

What was not measured
---------------------

- The clock-pin part of the registers' and SRAMs' internal power. Sign-off
  gives each instance's internal power as one figure, so it stays inside the
  registers' 27.88 mW and the SRAMs' 11.83 mW.
- The split of the leaf switching between pins and wire rests on capacitance
  at slow, while the power is at typical.
- Glitch power, which sign-off leaves out.
- Revision B, the ``shift`` mode and the fast corner. Only revision A's
  database was counted, in ``func`` at slow.
- No other sign-off check was run on this rebuild for this record.
