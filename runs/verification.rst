Mutant survivors and the simulation checks
==========================================

The top-level testbench (``tb/fracture_engine_tb.sv``) runs the twelve case
files that ``tests/cases/generate.py`` writes from the reference model. It is
judged by sign-off on the RTL at one lane, the lane count set at the top. This
record covers the mutants that the testbench missed, the shot order check that
was added to it, and the two checks of the project's own that sign-off does
not make: the four-state reset check and the scan shift simulation.

Mutant survivors
----------------

You repeat the sign-off run from the project's root with::

   signoff run signoff/fracture_engine.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/v2 -j 6

It took about 2.5 minutes. The bars passed before the change, but four
mutants survived. The mutant numbers below are those of that run, and they
shift by one or two as the RTL changes.

.. list-table:: Survivors and their outcome
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 6
     - ``figure_drop`` stuck at 0 in the trapezoid former
     - Caught by ``test=malformed``
   * - 108
     - ``!spill_not_empty`` inverted in the shot FIFO's ``bypass``
     - Caught by ``test=malformed``, and by every run except ``test=small``
   * - 95
     - ``bank_write[1]`` stuck at 1 in ``bank_enable[1]`` of the shot FIFO
     - Not visible at the ports (see below)
   * - 104
     - ``vertex_index == 0 && !transfer`` stuck at 1 in ``fill_bank_next``
     - Not visible at the ports, proved below

Mutant 6 makes the former queue a pair of edges whose width is zero at both
ends of the band, which the sweep in the specification drops. Only a polygon
with a zero-width spike has such a pair, since two edges of a simple polygon
never coincide. The malformed run therefore gets five of them: a square with a
vertical, a 45-degree and a 135-degree spike, and two needles. The model gives
no trapezoid for a spike, and the mutant queues five empty trapezoids. The
lane sends no shot for them, so ``TRAPEZOID_COUNT`` catches the mutant::

   ERROR at 26623.4 ns, core cycle 3594: TRAPEZOID_COUNT reads 000000b1, expected 000000ac

Note that the specification calls the result of a polygon with touching edges
undefined, and a spike touches itself. The case holds the block to the
sweep's drop rule, which the block implements today. If the specification
keeps that result undefined, this case must go, and mutant 6 cannot be
reached by a legal input.

Mutant 108 lets a shot bypass the FIFO only while the spill buffer holds
another, so the second shot of a trapezoid overtakes the first. The testbench
compared the shots as a multiset and could not see it. It now checks the order
at the port, as the interface document gives it: each lane sends its
trapezoids in turn (trapezoid ``i`` goes to lane ``i mod LANES``) and the shots
of each trapezoid in the order of the cutting rule, while the merge of the
lanes is free. The check keeps every reading of the port that is still
possible, which lane sent each shot, and which limit pair cut a trapezoid that
met a ``LIMITS`` write. It reports the first shot that no reading allows::

   ERROR at 1614.9 ns, core cycle 218: shot 302202204e2013ec (x 5100 y 5000 w 34 h 34 shape 3)
   is out of order, lane 0 next sends 402202204e2013ca (x 5066 y 5000 w 34 h 34 shape 4)

All eleven runs pass with the order check at one lane and with the RTL copied
at two lanes, and every shot of every run is checked in order (16,632 in the
workload run). Note that the mutant delays the first shot of an idle lane by
four cycles (86 to 90 cycles from the last vertex in the review run) and the
RTL's first-shot assertion did not fire, so the 12-cycle bound has more than
the one spare cycle that the plan gives.

Mutant 95 enables the second shot FIFO bank in every cycle in which it is not
written. The extra accesses are reads (``A_REN`` is the inverse of the write
flag) at the read pointer. A read changes no stored word. The bank's output
is captured every cycle, but the captured word is used only in the cycle two
edges after a real read of that bank, and the capture at the edge after that
read samples the read's data before any later access changes the output. The
mutant therefore changes the SRAM's enable pin while idle and its output
between reads that no output uses, and costs only power. It falls under the
case that sign-off sets aside.

Mutant 104 lets the vertex loader switch its fill buffer in mid-polygon as
well as between polygons. The switch also needs the fill buffer to be
occupied, and it never is in mid-polygon, so the mutant changes no state at
all. A polygon's buffer is marked occupied only at its last vertex, which
also resets ``vertex_index``, and ``vertex_ready`` is high only while the fill
buffer is free. The claim was proved by k-induction (SymbiYosys, smtbmc with
Z3) on ``vertex_loader`` with the clock gate as a wire and the SRAM read data
tied off, neither of which feeds that state. The proof in ``tb/formal/``
asserts that the extra switch condition is never enabled, with these two
lemmas:

* ``vertex_ready`` implies that the fill buffer is not occupied.
* ``vertex_index != 0`` implies that the fill buffer is not occupied.

You run it with::

   cd tb/formal && sby -f -d ../../build/formal/fill_bank fill_bank.sby

It passed at depth 6 in under a second. The same harness with a false lemma
(the fill buffer is never occupied) failed in the base case at step 4, as it
should.

.. list-table:: Mutant bars, before and after
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 29 of 30 caught (97%)
     - 30 of 30 caught (100%)
   * - Control logic
     - 17 of 20 caught (85%)
     - 18 of 20 caught (90%)

The bench still has eleven runs, and sign-off timed them at 12 seconds
together.

Four-state reset check
----------------------

``scripts/xprop_check.py`` simulates the RTL in Icarus with the kit's SRAM
models under ``FUNCTIONAL`` and the clock gate model in
``tests/xprop/sg13g2_slgcp_1.v``. That model leaves the gate's latch unknown
when the clock is unknown, so an X on a clock is not hidden. The testbench
(``tests/xprop/xprop_tb.sv``) starts with every flop unknown and asserts both
resets for 8 ``clk_reg`` cycles, above both minimum lengths. It then releases
``rst_reg_n`` and then ``rst_core_n`` between clock edges and idles for 300
core cycles. Finally it reads ``ID`` over the register port, sends one 50 by
50 square and reads ``SHOT_COUNT``. It checks that ``vertex_ready``,
``shot_valid``, ``reg_ack`` and ``scan_out`` are known at every core edge and
at every change from the release of ``rst_reg_n`` on, and that the first three
are low during reset. It also checks the read data, the shot and the count.

Run it with::

   scripts/xprop_check.py [--build DIR] [--rtl-dir DIR]

It takes about a second::

   xprop: before reset, vertex_ready x, shot_valid x, reg_ack x, scan_out 00000000
   xprop: resets released at 288.171 ns
   xprop: 300 idle core cycles, 301 checks, 0 unknown
   xprop: ID reads 46520001
   xprop: square sent at 2754.294 ns
   xprop: 1 shot, SHOT_COUNT 1, 3372 checks, 0 unknown
   XPROP PASS

With ``--rtl-dir`` pointing at a copy of ``rtl/`` in which ``shot_valid`` had
lost its reset, the check failed as it should::

   XPROP ERROR at 34.336 ns: in reset: vertex_ready 0, shot_valid x, reg_ack 0, expected 0
   xprop check FAILED: the testbench reported errors

Icarus cannot read the RTL's concurrent first-shot assertion, so the check
compiles with ``-gsupported-assertions``, which leaves it out. Icarus's
``$isunknown`` also reads a concatenation as unknown when no bit is, so the
testbench tests a reduction instead. Only the ports are checked. The
register read data and the shot data are undefined before their first use,
since those registers have no reset.

Scan shift check
----------------

``scripts/scan_shift_check.py`` takes the stitched netlist and the chain list
that scan stitching writes. It reads the chains, checks that there are eight
and that their lengths lie within 10% of each other, and checks that every
scan flop of the netlist sits in exactly one chain. It then writes cell models
from the kit's typical Liberty with Yosys's ``read_liberty``, adds the clock
gate model above, and simulates the netlist in Icarus with
``tests/scan/scan_shift_tb.sv``. In shift mode (``test_mode`` and
``scan_enable`` high, resets off) one 25 MHz clock drives both clock ports,
and a random pattern runs through all eight chains for the longest chain's
length plus 256 cycles. For each chain the script finds every delay at which
``scan_out`` repeats ``scan_in``, and that delay must be exactly the chain's
listed length.

The flops of the Liberty models update through non-blocking assignments, so a
flop behind a clock gate never sees a neighbour's new value in the same
edge. The kit's Verilog models are known to lose bits that way in Icarus.

Run it with::

   scripts/scan_shift_check.py build/pnr/real/6_scan_stitch.v build/pnr/real/scan_chains.txt

On the stitched netlist of the placed design (two lanes, 14 SRAMs, 10,947
scan flops) it took 1.6 minutes:

.. list-table:: Chains of the placed netlist
   :header-rows: 1

   * - Chain
     - Listed
     - Measured
     - Lockup latches
   * - 0
     - 1368
     - 1368
     - 0
   * - 1
     - 1368
     - 1368
     - 0
   * - 2
     - 1369
     - 1369
     - 0
   * - 3
     - 1368
     - 1368
     - 0
   * - 4
     - 1368
     - 1368
     - 0
   * - 5
     - 1369
     - 1369
     - 0
   * - 6
     - 1368
     - 1368
     - 0
   * - 7
     - 1369
     - 1369
     - 1

The lengths differ by 0.07%. The lockup latch in chain 7, where the chain
passes from ``clk_core`` to ``clk_reg``, adds no cycle, as intended. The check
failed on two bad inputs. In a copy of the netlist in which one flop of
chain 3 was skipped, chain 3 measured 1367 against 1368 listed. In a chain
list with 200 flops moved from chain 0 to chain 1, the lengths of 1168 to
1568 differed by 34%.

RTL changes after the freeze
----------------------------

Review rows 13 and 15 led to two RTL changes after the freeze at commit
6fceb78. Each was first written into the review run as a failing case, with
its shots typed in by hand (commit 564dead), and then fixed in the RTL, the
reference model and the specification.

The cutter lane capped a sloped parallelogram's slices at its width, so at
limits 100/50 a parallelogram 100 wide and 150 high was cut into two slices of
75 with rectangles 25 wide between the triangles, and at 150/20 one 60 wide
left rectangles 10 wide. The cap is now ``min(M, w0 - m)`` when ``w0 >= 2m``
(commits dd10ffc, 7acfa0c and 92608e7). The review run before the fix::

   ERROR at 66953.5 ns, core cycle 9038: unexpected shot 003200a000000032 (x 50 y 0 w 10 h 50 shape 0)
   BENCH FAIL: 93 errors in test review

The sweep did not look for crossing edges. The updater now compares each old
entry's x at the event with its left neighbour's, a cycle after the merge
takes the entry, counts the polygon in ``MALFORMED_COUNT`` and marks the
polygon's later passes so that the former drops their trapezoids (commits
cbea509 and ef669bd). The review case's crossing section, run alone on the RTL
before the fix from a scratch copy that was not kept::

   ERROR at 4319.6 ns, core cycle 584: MALFORMED_COUNT reads 00000000, expected 00000001
   ERROR at 6637.6 ns, core cycle 896: unexpected shot 200a00a001b8006e (x 110 y 110 w 10 h 10 shape 2)

The sign-off run on commit ef669bd::

   signoff run signoff/fracture_engine.toml --only lock,design,bench,coverage,mutants,faults \
       --out build/signoff/rtl-bench -j 4

.. list-table:: Testbench, before and after
   :header-rows: 1

   * - Check
     - Commit 564dead (cases only)
     - Commit ef669bd
   * - ``test=review``
     - FAIL, 93 errors
     - PASS
   * - Other ten runs
     - PASS
     - PASS
   * - Workload rate
     - 527 shots per 1,000 cycles
     - 527 shots per 1,000 cycles
   * - Lines covered
     - not run
     - 99.18% (1,448 of 1,460)
   * - Branches covered
     - not run
     - 98.07% (560 of 571)
   * - Mutants, all modules
     - not run
     - 29 of 30 caught, 1 proved equivalent
   * - Mutants, control logic
     - not run
     - 19 of 20 caught, 2 proved equivalent
   * - Deliberate faults
     - not run
     - 5 of 5 caught

The model self-test (18 tests), both unit tests and the four-state reset
check pass on the same commit, and Verilator's lint of the units gives no
warning. The model test ``test_parallelogram_count_search`` compares the cut
with every slice count on 73,788 parallelograms and finds no case in which a
legal count exists and the rule misses it.

Survivor 9 removes the reset of ``counted_malformed`` in the control
registers, which now holds a count of 0 to 2. Its two sources are reset flops
of the same core reset, so the flop reads 0 after the first clock edge of any
reset, and the interface requires 4 ``clk_core`` cycles. The mutant therefore
shows only for a reset shorter than one cycle, which no legal test can apply.
Survivor 96 is mutant 95 above, in the shot FIFO's bank enable.

The cost was taken from each unit mapped alone to the slow Liberty, as the
unit tests' lint and synthesis scripts do, with no wires and no buffering. The
figures are estimates and the flow's synthesis was not run.

.. list-table:: Cost of the changes, unit mappings at slow
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Path added
   * - ``cutter_lane``
     - 2,699 to 2,712
     - 8,632 to 8,931
     - staging flops to the divider's input, 2.91 to 3.40 ns
   * - ``active_edge_updater``
     - 1,523 to 1,566
     - 5,473 to 5,648
     - check flops through the add and compare, 4.31 ns, off the walk loop
   * - ``trapezoid_former``
     - 396 to 401
     - 1,119 to 1,136
     - none
   * - ``control_registers``
     - one more
     - not mapped
     - the malformed increment takes a 2-bit addend

Walk-loop registers
-------------------

Four RTL changes in the active-edge updater (commits f2279c9, fded72e and
10fe977, ``runs/walk_registers.rst``) keep every cycle of the design as it
was; the workload still takes 31,512 cycles. The testbench build asserts
three of them in every cycle (``count_flags``, ``no_emit_at_pass_end``,
``busy_state``). Each assertion was seen to fail: ``count_flags`` on a
version whose flags reset to 1 and on the pass-end case forced to 1,
``busy_state`` on the state term without its ``polygon_end`` condition.
Two more edits to ``busy``'s next value were not caught: dropping the
``write_count`` term, which at a polygon's end is always already zero in the
eleven runs, and dropping the push term, which the design never needs and
which was taken out. The fourth change, the write queue's slot enables, is
not asserted. The eleven runs fill the queue to three entries for one cycle
only, and ``test=write_queue`` was added to hold it there for 73 cycles
(``runs/walk_registers.rst``).

The sign-off run of commit 0e6b0db (RTL of 10fe977) caught 29 of 30 drawn
mutants and 18 of 20 in control logic (19 of 20 before). The survivors are
9 and 96 above, and 103, which removes the reset of ``busy``. ``busy`` is
0 in the reset state, and takes its next value from flops that are all in
reset, at the first edge of the unit clock, which runs while ``busy`` is 1;
so the mutant shows only in the first cycle after a reset shorter than one
clock edge, in a flag that no port reads in that cycle. No test was added
for it.

Not run or not covered
----------------------

* Neither check is yet called by the Makefile or by continuous integration.
* The scan check ran on the netlist after scan stitching only. It has not
  run on a netlist after clock tree synthesis or routing, where the clock
  buffers are added. The placed netlist has two lanes, while the RTL is now
  set at one.
* The scan check uses the typical Liberty for functions only and has no
  delays, so it checks connectivity and order, not shift timing.
* The four-state check covers the ports, not internal valid or state flops,
  and does not apply either reset alone.
* The bench's first-shot bound was not tightened, although mutant 108 shows
  four cycles of slack in it.
* After the RTL changes, synthesis, gate-level simulation and the rtl check
  were not run. The eleven runs pass with ``tb/run.sh`` on copies of the RTL
  at two and at three lanes (779 shots per 1,000 cycles at two), which
  sign-off does not judge.
* No case has a pair whose own edges cross within a band, whose shots the
  specification leaves undefined.
