Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Rows 1 to 10 are the
findings of that review, all fixed in the plan. Rows 11 to 16 came from a
second reading of the plan, rows 17 to 20 from writing the specification
against the register-port RTL and the floorplan sizes, and rows 21 and 22
from the testbench's mutant runs. Row 24 gives the reasoning behind the
crossing check that fixes row 15. Rows 25 to 31 came from the sign-off of the
first full layout and the closure runs after it, and rows 32 to 35 from the
closure run's own sign-off, and rows 36 to 38 from the release run's
sign-off (commit ad44808). Rows 41 to 44 are release 1.0's clock network,
found when its power and insertion delay were measured, and row 45 collects
the review of release 1.1's clock plan, made independently of its writing
from the plan, the scripts and the RTL change before they landed. Rows 47 to
52 come from the review of the sweep change, in which a pair runs from the
event at which it forms to the event at which it ends, made independently of
its writing from the requirements, the plan, the specification, the model and
the RTL before the layout. Row 53 comes from the first layout run of that change;
its two RTL changes were not reviewed independently. Row 54 is the review of
the change that forms one edge per straight side (row 47), made independently
of its writing from the requirements, the plan, the specification, the model
and the RTL before the layout.

Each row names what covers it: a testbench run (``test=NAME``, from the cases
that ``tests/cases/generate.py`` writes), a unit test under ``tests/unit``, a
test of the reference model (``model/test_fracture.py``), a deliberate fault
under ``tests/faults``, or a script. The fourteen testbench runs of
``tb/run.sh`` pass, twelve of them at ``LANES`` = 1 under sign-off and the
sliver run at ``LANES`` = 1 and 3. The mutants that survived the sign-off run and their outcome
are recorded in ``runs/verification.rst``. Two are now caught (rows 21 and
22), and two change nothing at the ports, one of them shown by k-induction.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 10 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - 1
     - Rectangles 1.5 times the maximum wide, two shots each. A walk step is two cycles and a trapezoid needs two edges, so the former gave one trapezoid per four cycles, 500 shots per 1,000 cycles with two lanes.
     - serious
     - Entries link to the next entry and the one after it, and the pass runs two walks on the two phases, one trapezoid per two cycles.
     - fixed
     - ``tests/unit/front``: 63 trapezoids in a row at one per 2 cycles. ``test=workload``: 777 shots per 1,000 cycles at one lane, against the goal of 475. ``scripts/lanes_scaling.sh``: 777 at two lanes, since the event-list walk bounds the comb's insert pass at both (row 48).
   * - 2
     - The polygon (100,0), (200,100), (0,100) inverted for one winding, and the L (0,0), (100,0), (300,200), (150,200), (150,100), (0,100) compared a 45-degree edge's x at y start, giving a width of -50.
     - serious
     - The table stores an intercept, is ordered by x at the current y, and orders equal x as 135, vertical, 45.
     - fixed
     - Model: ``test_v_bottom_both_windings``, ``test_l_shape_both_windings``. ``test=review``: both polygons in both windings from every start vertex. ``tests/faults/tie_order.patch`` fails ``test=review``.
   * - 3
     - The U (0,0), (300,0), (300,200), (200,200), (200,100), (100,100), (100,200), (0,200) with ``shot_ready`` low. The updater and the former raced on one table, and a stalled former followed a reused link.
     - serious
     - One pass per event forms the band below and applies the edits for the band above. No other walk touches the table.
     - fixed
     - Model: ``test_u_shape``. ``test=backpressure``: the U and a comb with ``shot_ready`` low for 6 cycles at each of 72 offsets. ``tests/unit/front``: stress run with the lanes ready 60% of cycles.
   * - 4
     - One rectangle into an idle lane. The two queue words take two cycles, so the budget gave 13 cycles against 12.
     - serious
     - The budget was recounted with the queue read. The bound counts from the lane's pop, as the requirement states (row 14), and the block takes 45 cycles from the pop, because both divisions lie on that path.
     - open, listed (``first_shot_bound`` in ``signoff/pending``)
     - ``test=first_shot``: 45 cycles from the pop for two rectangles into an idle block, against 12 (fails). The RTL assertion holds every run to 45 + ``LANES`` cycles. ``tests/unit/back``: 45 cycles from the pop to the port.
   * - 5
     - ``shot_ready`` low for 600 cycles fills the FIFO, and a first shot then waits behind about 511 shots although ``shot_ready`` is high.
     - serious
     - The bound applies only when no earlier shot waits in the lanes, the merge or the FIFO at entry, with ``shot_ready`` high throughout.
     - fixed
     - ``test=backpressure``: a 700-cycle drop fills the FIFO and the assertion stays quiet. ``tests/faults/first_shot_hold.patch`` (9 cycles) fails ``test=review``, and ``tests/unit/back`` shows at two lanes a hold of 2 cycles quiet and 3 caught.
   * - 6
     - ``rst_reg_n`` cleared address and data after the core captured a request, so the core wrote 0 to address 0. ``rst_core_n`` cleared the read data after ``clk_reg`` saw the acknowledge.
     - serious
     - Only the request and acknowledge flops are reset.
     - fixed
     - ``test=reset_core``: ``rst_core_n`` at each of 64 ``clk_core`` offsets of a read and of a write. ``test=reset_reg``: ``rst_reg_n`` at each of 14 ``clk_reg`` offsets. ``test=reset_min``. ``tests/faults/read_data_reset.patch`` fails ``test=reset_core``.
   * - 7
     - Maximum 100 and minimum 60 cut a rectangle 101 wide into 50 and 51. A maximum of 0 divides by zero. Writing the limits apart passes through an illegal pair.
     - serious
     - ``M >= 1`` and ``m <= ceil(M/2)``, illegal writes ignored and counted, both limits in one register read once per trapezoid.
     - fixed
     - Model: ``test_limits_rule``, ``test_width_maximum_plus_one_minimum_at_half``. ``test=registers``: illegal pairs, width maximum + 1 at half the maximum, a change in mid-polygon. ``tests/unit/back``: changes between figures, and a lane with stale limits fails.
   * - 8
     - With the FIFO pair against the notch wall, the lane buses had about 49 tracks in the halo for about 78 nets, and Metal5 gives no tracks across the FIFO.
     - serious
     - The FIFO pair sits 60 um west of the wall and the buses use that gap.
     - fixed in the plan, route not yet shown
     - ``scripts/check_floorplan.py`` holds the FIFO 60 um off the wall. The global-route congestion runs go in ``runs/placement.rst``, which is not written yet. The first one-lane global route overflowed, mostly over the active-edge SRAM columns.
   * - 9
     - At ``LANES`` = 3 the north-east arm has no room for a third queue above LQ1.
     - minor
     - LQ2 goes in the west leg north of the shot FIFO.
     - fixed, not built at one lane
     - ``scripts/check_floorplan.py`` when three lane queues exist, and its failing layout in ``tests/unit/floorplan``.
   * - 10
     - In revision B a cell in the strip above EL0 and EL1 has no legal row within 100 um.
     - minor
     - Hard blockage above the macro columns, partial blockage east of them.
     - fixed
     - ``scripts/check_floorplan.py`` keep-outs of the strip, and its failing layouts in ``tests/unit/floorplan``. The revision B count of moved cells has not been run.
   * - 11
     - A figure narrower than the minimum, sent as one shot, can exceed the maximum in its other dimension.
     - serious
     - The cutting rule never sends a figure whole. Every figure is cut to fit the maximum in both dimensions, and a shot below the minimum is counted.
     - fixed
     - Model: ``test_rectangle_wider_than_maximum``. ``test=review``: a 5 by 5,000 line at maximum 100 is cut into 50 shots, and a 45-degree line 5 wide into 60 slices.
   * - 12
     - Every event cuts every active pair, so a tall rectangle beside a busy edge is sliced at every event and can give slivers below the minimum.
     - serious
     - A pair's trapezoid runs from the event at which the pair forms to the event at which one of its edges ends or the pair changes. The pair's start y is kept in its two active-edge records, 9 bits in each, in the 8 spare bits and the bit that a 19-bit intercept frees. A vertex inside a straight side no longer ends its edge (row 47).
     - fixed
     - ``test=sliver`` at ``LANES`` = 1 and 3 and ``test=review``: the U with arms 50 and 51 high at limits 100/50 gives five shots and ``NARROW_COUNT`` 0, and the comb with teeth to y = 300 and 299 no shot 1 high. Both fail on the RTL of commit 8470d2b. Model: ``test_sliver_u``, ``test_sliver_comb``, ``test_pair_changes_and_continues``.
   * - 13
     - At limits 100/50 a parallelogram with sloped sides, 100 wide and 150 high, was cut into two slices 75 high, which left rectangles 25 wide. At 150/20 one 60 wide left rectangles 10 wide. The lane's own cut broke the minimum.
     - serious
     - The slice cap of a sloped parallelogram is ``min(M, w0 - m)`` when ``w0 >= 2m``, so the count is the smallest that leaves rectangles at least ``m`` wide, and ``min(M, w0)`` below, where only slices as high as the width can meet the minimum. Where no count keeps every shot at ``m`` or above, the shots below ``m`` are counted in ``NARROW_COUNT``.
     - fixed
     - ``test=review``: 100 by 150 at 100/50 in three slices of 50, 60 by 200 at 150/20 in five slices of 40, 100 by 51 at 100/50 as the exception, with six narrow shots, and two parallelograms below twice the minimum in slices as high as their width. Model: ``test_parallelogram_count_search`` holds the rule against every count on 73,788 parallelograms. ``tests/unit/back``: the 100 by 150 case by hand.
   * - 14
     - A lane takes a trapezoid at most every four cycles, so a trapezoid read from the queue early waits for the previous one, and a bound counted from the queue read fails.
     - serious
     - The bound counts from the pop, as the requirement states, when the lane holds no earlier trapezoid, so the wait behind an earlier trapezoid of the same lane lies outside it. The block misses it (row 4).
     - open, listed (``first_shot_bound``)
     - The RTL assertion in every run. ``test=first_shot`` and ``tests/unit/back``: 45 cycles from the pop to the port.
   * - 15
     - The polygon (0,0), (10,10), (10,0), (0,10) has crossing edges. It was swept as if it were simple, and nothing counted it.
     - serious
     - Each event pass compares every old entry's x at the event with its left neighbour's (row 24). The polygon is counted in ``MALFORMED_COUNT`` once, and its bands above the event are not queued.
     - fixed
     - ``test=review``: that polygon, a crossing below further bands, and edges that cross on an event, each with its counters and the shots that are sent. Model: ``test_crossing_bowtie``, ``test_crossing_drops_later_bands``. ``tests/unit/front``: no crossing reported on the simple polygons of its runs.
   * - 16
     - A read acknowledged just before a core reset.
     - serious
     - Settled in the specification. The access is performed again after the core reset unless ``clk_reg`` saw the acknowledge, and ``rst_core_n`` lasts at least 4 ``clk_core`` and 4 ``clk_reg`` cycles (row 17).
     - settled
     - ``test=reset_core``: a read with ``rst_core_n`` at each of 64 ``clk_core`` offsets.
   * - 17
     - ``rst_core_n`` held for the 4 ``clk_core`` cycles first planned, starting just after the core acknowledges a read. The core comes out of reset about 9 cycles (67 ns) later and performs the still-raised request again, rewriting its read data, while the ``clk_reg`` side copies that data up to about 91 ns after the acknowledge. The copy can mix two values.
     - serious
     - The core reset's minimum length also covers 4 ``clk_reg`` cycles (121.2 ns), so the copy is done before the core can perform again.
     - fixed in the specification
     - ``test=reset_core`` sweeps at that length. ``test=reset_min``: each reset and both together at the minimum length from 12 random states.
   * - 18
     - ``rst_reg_n`` during a write while the requester keeps ``reg_req`` high. The core performs the write, and after the reset the port takes the held request as a new one and performs it again, so an illegal ``LIMITS`` write is counted twice.
     - minor
     - The outcome is stated in the interface description, and the integration notes ask the requester to drop ``reg_req`` during ``rst_reg_n``.
     - settled
     - ``test=reset_reg``: writes, illegal at every other offset, with ``rst_reg_n`` at each offset.
   * - 19
     - Revision B's strip takes 4% of the bounding box from an L of 86%, which raises utilization from 50% to 52.4%, where the requirements quote about 55%.
     - minor
     - None. The utilization measure follows the plan, and the figure is confirmed with the frozen outline.
     - settled: revision B is built and signed off at 46.6% over the core's bounding box, against revision A's 45.0% (run of commit fa3c64c)
     - Sign-off's placement figures of both revisions (``runs/signoff.rst``, ``runs/revb.rst``).
   * - 20
     - LQ0 with its halos (636.5 um) leaves 21.5 um across the north-east arm at the provisional width of 1,880 um, and nothing below 1,818.5 um.
     - minor
     - The frozen outline is 2,090 um wide, so the arm is 731.5 um and leaves 95 um beside LQ0 and its halos.
     - fixed
     - ``scripts/check_floorplan.py`` macro legality.
   * - 21
     - A square with a zero-width spike (vertical, 45 or 135 degrees) or a needle gives a pair of edges with zero width at both ends of a band. A former that queued such a pair passed every run.
     - minor
     - The malformed run sends five spikes, and ``TRAPEZOID_COUNT`` catches a former that queues them. The polygon contract calls a polygon with touching edges undefined, and a spike touches itself, so the run holds the block to the sweep's drop rule where the specification gives no result.
     - open, listed
     - ``test=malformed`` (``runs/verification.rst``).
   * - 22
     - A shot FIFO bypass that let a trapezoid's second shot overtake its first passed every run, because the testbench compared shots as a multiset.
     - serious
     - The testbench checks the order at the port: each lane's trapezoids in turn and each trapezoid's shots in cutting order, with the merge of the lanes free.
     - fixed
     - Every testbench run checks every shot in order. The bypass fault fails ``test=malformed`` and every run but ``test=small`` (``runs/verification.rst``).
   * - 23
     - At the plan's 100 um walk channels and 60 um column gap, the global-route estimate of the one-lane placement overflowed by 2,204 to 2,766, mostly vertical wires over the event-list and active-edge columns. The edge sorter (about 151,000 um2) and the updater (about 174,000 um2) do not fit a 100 um channel (about 100,000 um2 of rows), spill south of the stack and cross it, and each west bank's buses can leave its channel only at the east end.
     - serious
     - The walk channels are 185 um and the column gap 200 um, which leaves the walk logic between its banks and gives the buses their tracks. A fence per walk stopped global placement (GPL-0301) and one fence for the whole stack raised the overflow to 1,889, so neither was kept. The compare-to-address wire is longer than the plan's 400 um, and timing-driven placement with the sorter's unconditional link read closes the walk loops.
     - fixed
     - Global-route estimate with no overflow, and the floorplan check's channel and gap limits (``runs/placement.rst``, ``runs/timing.rst``).
   * - 24
     - Finding crossing edges seemed to need an edge-against-edge check in every band.
     - minor
     - The table is in x order at the band's bottom. If any two entries are out of order at its top, some pair of neighbours between them is out of order too, so the pass, which already reads the entries in order, needs one comparator on each entry and its left neighbour. The entry that the merge takes is registered with no enable, and its x at the event and the compare follow a cycle later, outside the walk loop. Edges that cross exactly at an event have equal x there and are found at the next event.
     - settled
     - Model: ``test_sweep_table_matches_sorted_sweep`` on 300 random simple polygons finds no crossing, ``test_crossing_drops_later_bands``. ``test=review``: the crossing on an event, found one event later.
   * - 25
     - The rtl check found 2,000 of 7,806 registers whose next state differs from the RTL (2,622 on the RTL of commit dd10ffc), first ``lane[0].u_cutter_lane.shot_data[0]``, while equiv proved the routed netlist equal to the synthesized one. Synthesis had re-encoded the cutter lane's ``step_phase`` and the edge sorter's ``engine_state`` one-hot and dropped the codes that reset never reaches, and had tied bit 0 of the unreset right-triangle shape code, which every load sets, to 1. The netlist was right after reset but did not follow the RTL from every start state, which the check compares.
     - serious
     - Synthesis runs without FSM extraction (``SYNTH_ARGS = -nofsm``). The cutter lane holds only the right slope and forms the shape code at the shot select.
     - fixed
     - The rtl check on the synthesized netlist of commit f8f3d20 passes all 7 items, with 36 of 27,073 compare points on 20,000 random cycles. The full sign-off run of the closure (``runs/closure.rst``).
   * - 26
     - Each clock gate served registers spread across the die, so every gated branch spanned it and the tree builder delayed every other branch to the deepest. The trees carried 3.2 ns of insertion delay at slow with 119 to 125 delay buffers, and 71 registers behind one gate in the shot output's prefetch FIFO saw 368 ps of clock-pin slew at typical.
     - serious
     - The clock tree stage copies each gate for every group of at most 48 registers within 150 um and places the copy at the group's centre, builds the trunk with buffers 600 um apart, and puts a buffer at the centre of every group of sinks more than 150 um from their leaf driver.
     - fixed for slew; skew in row 33; insertion delay open (3.834 to 4.109 ns at slow on the run of commit fa3c64c)
     - ``scripts/clock_tree_check.tcl`` on each run (``runs/closure.rst``).
   * - 27
     - Scan chain 7 ended on a ``clk_reg`` register (``u_register_port.reg_rdata[21]``) whose clock arrives 1.8 ns before the mean in shift, which gave -1.02 ns of output hold at ``scan_out[7]`` and 1.77 ns of port skew against 1.2 ns.
     - serious
     - The 71 ``clk_reg`` flops sit in the middle of the last chain between two lockup latches, so every chain starts and ends on ``clk_core``. The stitching stage stops if a chain end is on another clock.
     - fixed
     - Scan stitching's own check, the scan shift check, and the shift mode's port budgets in sign-off (``runs/closure.rst``).
   * - 28
     - SRAM ``A_DOUT`` pins drove up to 123 fF against the 64 fF over which the SRAM is characterized. Every load of these pins is a capture flop, and global placement had put the capture flops up to a few hundred um from their pins.
     - serious
     - The clock tree stage moves each capture flop beside its pin and keeps the pin nets from repair, and a pin with any other load gets a buffer beside it that takes those loads. No pin has another load at present.
     - fixed
     - The electrical check of the full sign-off run (``runs/closure.rst``).
   * - 29
     - A hold repair with the test controls freed read +0.030 ns while the functional report straight after it read -0.751 ns, because the repair timed paths that neither mode has.
     - serious
     - Setup and hold are repaired under the functional constraints, hold in shift in a stage of its own under the shift constraints, and the routed ECO runs once for each mode on the flow's own extraction. Only slew and capacitance repair frees the test controls.
     - fixed
     - The ECO stages' reports and the full sign-off run (``runs/closure.rst``).
   * - 30
     - Routed sign-off setup was -3.13 ns where the placed estimate read -0.196 ns and global route -1.06 ns, so every repair before routing worked on loads that were too small. The platform's wire values put 5.8 times the extraction's resistance on Metal2 and 58% of its capacitance on the placement estimate, and their rewrite of the sheet resistance in the database reaches no extraction.
     - serious
     - The stages take per-corner wire values from ``flow/stages/wire_rc.tcl``, fitted by ``scripts/rc_calibration.sh`` to the kit's extraction of a routed database. On that database the global-route slow WNS reads -7.685 ns against -7.826 ns extracted (-3.238 ns before). Placement stays optimistic on nets that detour round the SRAM rows, which row 31 addresses.
     - fixed for global route, open for placement
     - ``runs/parasitics.rst``, and the closure run's stage figures (``runs/closure.rst``).
   * - 31
     - Half of the active-edge walk loop (504 of 1,106 cells) lay south of the macro stack, because its write-queue count and merge choice follow the merge datapath, and 316 cells of the event-list loop sat in the column gap.
     - serious
     - Global placement moves every loop cell outside its channel into the channel's rows, holds them for a second pass and releases them. No loop cell is left outside its channel.
     - fixed
     - ``scripts/walk_loops.tcl`` and ``runs/walk_loops.rst``, with the pictures ``doc/images/walk_loops.png`` and ``walk_loops_held.png``.
   * - 32
     - The project's clock check counted the 13 SRAM clock pins as registers. It kept SRAMs apart by ``is_macro``, which the timer gives as 0 for them, since it reads them as memories (``is_memory`` 1). The SRAM clocks are early on purpose, so the check's skew included them.
     - serious
     - The check and the balance pass leave out every clock pin whose cell is a macro or a memory.
     - fixed
     - ``scripts/clock_tree_check.tcl`` on the release run; the SRAM pins' arrivals are printed apart.
   * - 33
     - The closure run's two worst setup paths had 0.91 and 1.34 ns of clock skew against them, between copies of one unit's clock gate. The tree builder balanced the gated branches with 518 delay buffers on its own model, and the tree stage's edits after it (gate drive buffers, far-sink buffers, SRAM clocks taken early, gates moved) changed the branches again; ``-delay_buffer_derate 0`` left the builder's balancing as it was.
     - serious
     - ``flow/stages/clock_balance.tcl`` takes the builder's delay buffers out and delays each early branch at its highest early tree cell, top down, on the placed wires, with chains of its own for registers beside other tree cells, and delays ``clk_reg`` to ``clk_core`` for shift. The routed ECO runs one round again on the extraction. Placed spread 2.134 ns before the pass, 0.214 ns after it; insertion delay about 3.6 ns.
     - fixed: routed ``clk_core`` skew 0.275 ns at slow in the project's check on the run of commit fa3c64c, after a third round on the routed database (row 40); port skew and clock slew pass in sign-off
     - ``runs/clock_balance.rst``, ``runs/closing_pass.rst``; the clock check and sign-off's clock checks on the release run.
   * - 34
     - Setup repair strung up to 15 single-load ``sg13g2_buf_1`` rebuffer cells in series on the worst path (1.8 ns) and then stopped on it: -0.641 ns after the tree.
     - serious
     - Chains of four or more rebuffer cells are taken out after setup repair, setup is repaired once more and the new chains are taken out, after the tree, at global route and in the routed ECO. -0.310 ns on the same database.
     - fixed
     - ``runs/clock_balance.rst``, and each repair stage's log, which prints the chains it took out.
   * - 35
     - After the closure run's routed ECO, sign-off's extraction found 23 slew and 10 capacitance misses on nets that the repairs had left just inside their limits on the flow's estimates, up to 30% over at sign-off.
     - serious
     - Slew and capacitance are repaired with a 20% margin at global route and in the routed ECOs of both revisions.
     - fixed: no slew or capacitance miss at any corner in either revision (run of commit fa3c64c), with rows 37 and 39 for the nets that the margin alone did not mend
     - The electrical check of the release run (``runs/signoff.rst``).
   * - 36
     - The release run's 350 setup misses at slow (-0.900 ns) lay in the active-edge updater's walk loops: the 9-bit compares ``issued == old_count`` and ``popped == old_count`` fanned out to the table banks' read address and the merge, the pass minimum was compared behind the merge choice, the unit clock gate's enable had 2.2 ns of compare logic ahead of its fanout to every gate copy, and the merge choice enabled all 288 write-queue flops.
     - serious
     - Four RTL changes that keep every cycle as it was: the compares and ``busy`` come from registers that take the next state's value (asserted equal in the testbench build), the minimum takes the emitted end a cycle late, and the write queue's free slots are written whether pushed or not. Placed setup after the tree went from -0.470 to +0.061 ns; routed sign-off from -0.900 ns at 350 endpoints to -0.507 ns at one (``pending_y_end[5]``).
     - fixed: the walk loops meet timing, and the last misses elsewhere were closed by rows 39 and 40 (sign-off setup +0.033 ns, run of commit fa3c64c)
     - ``runs/walk_registers.rst``; the bench's assertions ``count_flags``, ``no_emit_at_pass_end`` and ``busy_state``. ``test=write_queue`` fills the write queue to three entries and catches a write lost there (``tests/faults/write_slot_three.patch``). The queue never holds four, so the second slot's enable at three and four entries rests on reasoning (listed there).
   * - 37
     - Every slew miss of the release run (9 at slow, worst 2.245 ns against 0.595 ns) was an SRAM ``A_DIN`` pin on a net shared by a pair of banks, routed round the stacked banks to the far bank's pins.
     - serious
     - The tree stage gives each SRAM on a shared data-input net a buffer of its own at its pin (308 buffers on 138 nets).
     - fixed: no slew miss is left (run of commit f7757b9). The ``A_DIN[57]`` miss of the run of commit 0e6b0db was a detoured net, not a removed buffer (row 39)
     - ``buffer_shared_sram_inputs`` in ``flow/stages/sram_outputs.tcl``; sign-off's electrical check.
   * - 38
     - Functional hold missed at one endpoint (-0.068 ns at fast) after the shift-mode ECO, which repaired shift hold only; the functional pass before it had left +0.030 ns. Reading the functional constraints after the shift constraints in one session stopped the timer (signal 11).
     - serious
     - A last routed pass on a new extraction, in a session of its own, sizes for functional setup and repairs functional hold.
     - fixed: functional hold passes at every corner
     - ``flow/stages/eco_fix.tcl`` (``POST_ECO_MODE=last``) and sign-off's hold checks.
   * - 39
     - Nets between a driver and a load on either side of an SRAM bank (785 um wide) look 130 to 270 um long to every stage before global routing, which times a Steiner tree straight across the bank, while the router takes them round the bank's end (about 1 mm). The last setup miss of the run of commit 0e6b0db (``_63579_`` driving 288 fF with 1.86 ns of slew into ``pending_y_end[5]``) and all its slew and capacitance misses were such nets; global route's ``repair_design`` rebuffered them on the straight tree and left them.
     - serious
     - At global route, after the first route and again after the repair's last route, each weak driver of a net whose guides exceed twice the pins' half-perimeter plus 200 um is resized to size 8 or gets a ``sg13g2_buf_8`` beside it. The routed ECO's last pass buffers each SRAM input still over 0.476 ns at the pin.
     - fixed for slew and capacitance (0 misses); global-route setup -2.121 to -0.667 ns, sign-off setup -0.507 ns at 1 endpoint to -0.120 ns at 4; the last four closed by the closing pass (row 40)
     - ``flow/stages/detours.tcl``, ``flow/stages/sram_pins.tcl``, ``runs/detours.rst``; sign-off's electrical and slack checks.
   * - 40
     - After the routed ECO's last pass, revision A missed setup by 0.120 ns at 4 endpoints (``u_active_edge_updater.state`` to ``address_queue[1]``, through a hold delay cell on the register's output and a net detoured round a table bank), the project's clock check read 0.393 ns of ``clk_core`` skew against 0.300 ns, and an SRAM clock pin had 0.150 ns of slew. The last pass's sizing reached -0.004 ns on the extraction before it, and its own reroute lost the rest; the two routed balance rounds time their new buffers without wires.
     - serious
     - A closing pass after the last pass, on its extraction: revision B's routed repair (sizing-only setup repair, hold repair, each mode in a session of its own, then a global and detailed route of the touched nets), with a third ``clk_core`` round first that delays only branches more than 0.22 ns below the latest register, and a buffer at each SRAM clock pin over 0.120 ns of slew.
     - fixed: sign-off setup +0.033 ns, hold +0.033 ns at fast, clock check skew 0.275 ns and clock-pin slew 0.131 ns (run of commit fa3c64c)
     - ``flow/stages/eco_size.tcl``, ``flow/stages/eco_route.tcl``, ``flow/stages/sram_clocks.tcl``, ``runs/closing_pass.rst``; sign-off's slack checks and ``make clock-check``.
   * - 41
     - The ``clk_core`` port drove 317 fF at 0.508 ns of slew to the tree builder's root buffer about a millimetre inside the block, so the chip's tree saw that load on the block's pin (release 1.0, ``make signoff`` of commit bd7fd65).
     - serious
     - A root buffer beside each clock port (``clk_core``'s 77 um from its pin, clear of the vertex buffer's halo; ``clk_reg``'s south of the north strip), placed and fixed before the tree.
     - fixed: the ``clk_core`` pin's capacitance in the views of the run of commit d7b4415 is 0.0274 pF at slow, against 0.3169 pF
     - ``flow/stages/cts.tcl``; the stage stops when a root lies more than 150 um from its pin; the views' clock pin capacitance.
   * - 42
     - Registers behind two clock gates in series: 38 of the 48 gates (every register FIFO's entry and head gates) took their unit's gated clock, so ``lane[0].u_cutter_lane.figures`` and the other FIFOs sat a gate and a tree level deeper than their units' other registers, and the tree balanced every other branch up to them.
     - serious
     - Each FIFO's entry and head gates take the ungated clock and the AND of the unit's enable and their own; the pointers and count stay on the unit's gated clock (commit 2620013).
     - fixed: no gate in series in the synthesized netlist; equiv proves the new netlist equal to release 1.0's in every register's next state and clock
     - sign-off's ``equiv``, ``rtl`` and the locked bench (16 of 16), ``make xprop``, ``make scan-check``.
   * - 43
     - The tree was balanced by chains of single-load ``sg13g2_buf_2`` cells added after it was built (2,465 ``clkbal_*`` cells, up to 26 in a row, and the routed ``clkeco_*``, ``clklast_*`` and ``clkclose_*`` rounds), which set about 2 ns of the 4 ns insertion delay and 8.9 mW.
     - serious
     - The tree is balanced by its structure: an own trunk in levels of four that puts every gate copy at the same depth, a drive buffer and leaves below every gate copy or stand-in, and a trim of trunk, drive and leaf sizes. The balance rounds are off (``clock_balance`` 0). The project's clock check fails a run of more than two single-load buffers.
     - open: no run above two single-load buffers at the tree stage or on the routed database (run of commit d7b4415), but without a balance step the routed ``clk_core`` skew is 1.866 ns against 0.300 ns (``runs/signoff.rst``)
     - ``scripts/clock_tree_check.tcl``, which fails release 1.0's final database on its runs; ``runs/clock_tree.rst``.
   * - 44
     - The tree builder drove its leaves with the strongest cell, 2,234 ``sg13g2_buf_16`` driving four to eight sinks each, whose inputs alone (about 36 pF) outweighed every register clock pin together and drew 41.3 mW.
     - serious
     - Leaves are ``sg13g2_buf_4`` for eight sinks within 100 um, trimmed between sizes 2 and 8; drive buffers beside each gate are ``sg13g2_buf_8``.
     - fixed: sign-off's ``clock_power_mw`` is 20.741 mW against the 29 mW goal, and the block's power 67.31 mW against 105.09 mW (run of commit d7b4415)
     - sign-off's ``power`` figure ``clock_power_mw`` and the goal of 29 mW; ``runs/clock_power.rst``.
   * - 45
     - Review of release 1.1's clock plan and scripts before they landed: switching the balance rounds off needs a tree-stage trial showing skew within 0.300 ns in both modes and no run above two; the tree builder's own delay-buffer chains must go too; the edits after the tree (gate moves, conditional drive buffers, far-sink buffers) each add a level to some branches only; ``clk_reg`` sits about 1 ns ahead of ``clk_core`` in shift; the root buffer setting also set every gate subtree's root to ``buf_16``; the ``clk_core`` root landed on the vertex buffer; SRAM clock timing and the insertion budget were not stated.
     - serious
     - The tree builder is no longer called: the own trunk and the two-level branches give every sink the same depth with no conditional level, the edits after the tree are gone, ``clk_reg``'s root and centre are delay cells, and the ``clk_core`` root steps off the SRAM's halo. SRAM clock pins keep their own gate copy and stay early.
     - open: the tree-stage trials read a spread of 0.38 to 0.57 ns, not within 0.300 ns, so the balance rounds were switched off on the evidence of no single-load runs rather than of skew; routed, the spread is 1.866 ns, set by clock nets detoured round the SRAM rows (``runs/signoff.rst``)
     - ``runs/clock_tree.rst``, ``make clock-check``.
   * - 46
     - Review, by a reviewer not part of it, of the routed clock trim before it landed (commits 7de09cb to 5bdf0e1): the trim raised every early register and cost 0.4 to 0.7 ns of setup before repair in its trials, and the chosen setting's setup and hold were not read; every net of a resized buffer is rerouted and the settle pass trimmed again with a new goal, so the final tree is never the one timed; ``clk_reg``'s stand-in and its drive could both become delay cells, a chain after the tree; a buffer could flip between two sizes; trunk buffers down to ``buf_2`` and drive buffers up to ``buf_16`` left the tree stage's ranges, with internal slew and clock power unread; the record and plan spoke of results that no run had made; the slew repair takes leaves to ``buf_16`` against the plan's size 8; stages 13 and 14 lacked the common inputs, and a clock without registers stopped with a Tcl error.
     - serious
     - The cause of the northern lateness is taken first: the closing pass routes the whole clock tree again with every other net's wires in place (``flow/stages/clock_route.tcl``), which ran the detoured trunk nets straight, and trims after that on its extraction. The settle pass repairs without trimming. Only the stand-in takes delay cells; each buffer moves one way only, and a step that takes a branch past the ceiling is undone; trunk and drive buffers keep the tree stage's ranges. Plan and record say which figures come from scratch sessions and which from the run; the plan states that the slew repair may reach size 16; the stages list the common inputs, and an empty register list stops with FLW 133.
     - partly fixed: the run of commit 03818a6 passes sign-off's slack, clocks and electrical checks in both revisions, and the project's clock check reads clock-pin slew 0.120 ns and ``clk_reg`` skew 0.073 ns within their bars; ``clk_core`` 1.879 to 2.647 ns and skew 0.769 ns still miss the 2.0 ns and 0.300 ns bars (listed in ``signoff/pending``). The split of slow clock buffers tried in commits 528ec33 and 69bf12b loaded the gate copies' outputs and was replaced by a buffer beside each slow register clock pin (``runs/signoff.rst``)
     - ``runs/clock_tree.rst``, ``runs/signoff.rst``, ``make clock-check``.
   * - 47
     - At ``LIMITS`` 0x0032_0064 (M = 100, m = 50), the square (0,0), (100,0), (100,100), (0,100), (0,1) has a vertex inside its left side (vertex words 0x0, 0x64, 0x1900064, 0x1900000, 0x1000040000). The lower part of the side ends at y = 1, so its pair ends there, and the block sends a 100 by 1 shot (0x0001_0640_0000_0000) and a 100 by 99 shot, with ``NARROW_COUNT`` 1, at ``LANES`` = 1, 2 and 3. It should send one 100 by 100 shot (0x0064_0640_0000_0000) with ``NARROW_COUNT`` 0. A vertex inside a 45-degree side, (1,1) in (0,0), (200,0), (200,100), (100,100), (1,1), gives three shots 1 high. The contract allows such vertices, and the random cases of the testbench and the front-end unit test contain them. The specification, the model and the RTL agree, so no run fails.
     - serious
     - The edge sorter forms one edge per straight side (commit 21f068e). Consecutive steps that run the same way along one line form one edge, a zero-length step leaves it open and a horizontal step of nonzero length ends it, and a first side that starts at the first vertex is held to the end and joined with the side that reaches the first vertex. The specification (Polygon contract, Sweep and Walks) and the model state the same. The sweep rule itself is unchanged.
     - fixed
     - ``test=sliver`` at ``LANES`` = 1 and 3: both polygons, a vertex one below the top of a vertical side, and a figure with vertices and a repeated vertex on its 135-degree and left sides, from every start vertex and in both windings, each against hand-given shots. The RTL of commit 034a351 fails it at its first figure (0x0001_0640_0000_0000). Review in row 54.
   * - 48
     - Under the new sweep each tooth of the workload is one trapezoid of 2 to 16 shots (1,536 trapezoids for 16,632 shots, against 6,828 before), and the run gives 778 shots per 1,000 cycles at ``LANES`` = 1, 2 and 3 alike, in 21,373 cycles each. No run now holds a lane to its take every four cycles, on which the goal of 475 and its comment in the locked limits rest. The back-end unit test reads 501 at one lane and 1,000 at two on two-shot rectangles but checks neither. A comb of 31 teeth up and 31 down, each 96 by 64 (two shots at limits 64/16), on a base 16 high, gives 295 at one lane and 297 at two and three, on the RTL of commit 74e2b2a and on that of commit 8470d2b. The specification (Lane count) says that more lanes raise the rate on figures of few shots, which this comb contradicts, and the README still gives 527 against 779 for lane scaling.
     - moderate
     - The back-end unit test fails below 475 at one lane and below 950 at two, so that the take interval and the lane scaling are checked where the lanes bound the rate. The specification (Lane count) states that the front end sets the rate on combs at every lane count, and the README's rate and scaling rows follow.
     - fixed
     - ``tests/unit/back``: 501 and 1,000 shots per 1,000 cycles on two-shot rectangles at one and two lanes, and a lane slowed to a take every five cycles fails both (401 and 802). ``test=workload``: 778 at one lane. The two-shot comb is not a case.
   * - 49
     - The interface description (Shot order) orders trapezoids with the same top left to right, while a trapezoid's x fields are taken at its bottom. In the polygon (600,0), (1000,0), (1000,500), (500,500), (500,600), (400,600), (400,450), (900,450), (900,100), (700,100), (200,600), (100,600), (600,100), two trapezoids end at y = 600. The 135-degree arm, with x left 600 at y 100 and 100 at its top, is queued before the arm from x 400 to 500, which a reader who orders by x left expects first.
     - minor
     - The interface description and the specification (Sweep) say in x order at their common top, which is the order of the active-edge table below that event.
     - fixed
     - The model and the RTL queue them in table order. ``test=review`` could carry the polygon.
   * - 50
     - The specification (Records) gives the active-edge record as 56 of 64 bits with a 20-bit signed intercept. The RTL now fills all 64 bits, with a 19-bit intercept whose sign is rebuilt from the slope code and 9 bits of the pair's start y in each of the pair's two records. Row 12 and the README's open items still say that the record has no room for the start y.
     - minor
     - The Records row names both fields, row 12 is closed against the sliver run, and the README drops the open item.
     - fixed
     - ``test=sliver`` for the start y. The review found that a mutant dropping the then rebuilt sign failed five bench runs; the intercept has since become unsigned (commit d3baa73).
   * - 51
     - The specification (Sweep) says that one compare per entry finds every crossing, but a crossing through a horizontal edge leaves the table in order. The polygon (0,10), (20,10), (20,30), (10,30), (10,0), (0,0), whose vertical edge at x = 10 crosses its horizontal edge at y = 10, is counted in ``POLYGON_COUNT`` only, and both squares are sent. Of 300 random closed paths at the four angles whose edges cross, 93 cross only through horizontal edges, and none of them is found. Only such polygons tell apart the pass-end write of a new pair's left record (the ``window_new_pair[0]`` term of ``flush_first``). Every bench run passes without it, because in a simple polygon an edge's place in the table never changes parity, while a case of 154 such polygons fails.
     - minor
     - The specification (Sweep) and the interface description state that a crossing through a horizontal edge is not found and that such a polygon's trapezoids are formed by the same rule, as the model and the RTL do.
     - fixed
     - ``test=review``: 86 polygons that cross only through horizontal edges (five shapes, both windings, every start vertex), each against hand-worked shots, with the model reporting no crossing. With the ``window_new_pair[0]`` term removed from ``flush_first`` the review run fails (380,709 errors).
   * - 52
     - Review of the sweep change (commits 2b46ed3, e574f73 and 74e2b2a) before the layout, worked through the bench and the front-end unit test against the model. These held. Pairs run on while edges are inserted and retired on both sides of them and move them by two places, in hooks, teeth and chevrons in both windings from every vertex. Start y values from 0 to 2^18 - 2 and 45- and 135-degree edges at the corners of the coordinate range, near both ends of the 19-bit intercept, give the model's trapezoids. Of 87 random polygons whose crossing is found, 47 of them while a pair is open, all match the model, and so do pass-through vertices (row 47 aside), zero-width pairs and ``LANES`` = 1, 2 and 3. The ahead reads and carried writes stay safe with the new-pair writes, and the write queue never holds more than three entries. The specification, the interface description and the model state the same rule and crossing outcome. Of twelve mutants of the new logic and its guards, nine fail the bench. Two of the survivors drop a parity term of ``pair_open`` that the right edge's own test repeats, and the third is row 51's.
     - none
     - No fault in what held. The faults found are rows 47 to 51.
     - settled
     - ``tb/run.sh``, ``tests/unit/front/run.py`` at ``LANES`` = 1, 2 and 3 with seven seeds, and the model's tests. The extra polygons were scratch cases and are not in the tree.
   * - 53
     - The first layout run of the sweep change (commit d3baa73) missed setup by 0.411 ns at sign-off. The active-edge updater compared ``candidate_y_start`` with ``event_y`` (18 bits) ahead of the merge choice, ``pass_end`` and the write queue's count, and the edge sorter's walk compared the 38-bit key of the entry just captured, through the capture's bank select, and enabled ``current_record``'s 64 registers in the same cycle; the run's clock skew (0.726 ns) ran against the sorter's path. The routed passes size cells only and left -0.411 ns.
     - serious
     - The updater keeps the compare in a register, loaded with the compare of both values' next values, made on registers, with the late controls only selecting (commit 034a351). The sorter holds the captured entry for one cycle and decides in the updater's phase; the next link is still read in the sorter's cycle and a write that follows goes out in the same sorter cycle, so every port cycle is as before (specification, Walks). The routed passes also drive the nets that the last global route detoured round an SRAM (commits 95e1de8, d26419f), which carried the second run's worst paths.
     - fixed
     - Run of commit 034a351 (routed passes at d26419f): sign-off setup +0.002 ns and hold +0.029 ns in revision A, +0.002 and +0.031 ns in B; release runs pass at commit 5a0e3c5 (``runs/sweep.rst``). The bench assertion ``current_flag`` holds the register equal to the compare in every run; the front-end unit test's cycle figures are identical to the previous RTL's.
   * - 54
     - Review of the change that forms one edge per straight side (commit 52464e7, then 21f068e), before the layout. It compared every side that the sorter pushes with the model's, in order, on 15,096 polygons at ``LANES`` = 1, 2 and 3 with stalls: 27 degenerate and directed shapes in both windings from every start vertex (outlines on one line, spikes that reverse along a line, a zero-length closing step, the first vertex inside a vertical, 45-degree or 135-degree side or repeated up to three times, horizontal steps at the start and the end), random closed paths and the unit test's random polygons. No side, order or ``list_count`` differed, the edge buffer never overflowed, and no list was handed over with a side pending. Against the previous model run on each polygon with its collinear and repeated vertices removed, the new model gave the same trapezoids on 3,267 random simple polygons. At commit 52464e7 a first side behind a horizontal step was also held to the end, which lowered the small-figure rate from 62 to 55. Of 18 hand mutants of the new logic the bench kills 12. Four survivors drop the direction compare or swap the two final pushes, which changes only outlines that fold back along a line or hold two edges with equal keys, both touching polygons. Two survivors are redundant terms (``!side_is_first`` in ``held_joins`` and a term of the finish's clear) that guard a state no closed outline reaches. The edge buffer's full guard in the finish is caught by ``test=random_large`` alone, and a zero-length step inside a side by the sliver run alone.
     - minor
     - Commit 21f068e pushes a first side behind a horizontal step in order (small-figure rate 62 again), and the model follows. The six surviving mutants are equivalent within the contract and are listed. The specification and the workload figure (777) are updated.
     - fixed
     - ``tb/run.sh`` 14 of 14 and the side comparison on 12,234 polygons at commit 21f068e. The front-end unit test at ``LANES`` = 1, 2 and 3 at commit 52464e7, and at one lane at 21f068e. The comparison harness and its cases were scratch work and are not in the tree. Synthesis, timing and layout were not part of the review.
