Walk-loop registers and the last routed passes
==============================================

The release run of commit ad44808 ended at -0.900 ns of setup at slow in
``func``, a functional hold miss at one endpoint, and 9 slew and 1
capacitance misses. These runs take the worst setup groups out by RTL
changes that keep every cycle of the design as it was, and mend the hold and
slew misses in the flow. All figures are the slow corner in ``func`` unless
a corner is named.

What the release run showed
---------------------------

Sign-off's slow setup report gives only five paths a group. Every endpoint
that missed was listed in a session on the release run's final database with
sign-off's slow SPEF (``find_timing_paths``, one path an endpoint, grouped by
the registers' names without bit indices)::

   endpoints  worst (ns)  start -> end
       49      -0.900     issued -> issued, address_queue, table-bank A_MEN/A_WEN/A_REN/A_ADDR
        7      -0.683     write_count -> unit_gate.gate_clone_32..38/GATE
       18      -0.682     minimum_y_end, candidate_y_end -> minimum_y_end
      270      -0.482     old_entries.head -> write_fifo
        6      -0.242     five small groups (an event-bank A_DIN, popped, three gate enables)
      350                 in all

The paths, read in full (``report_checks -fields {cap fanout slew}``):

- ``issued[0]`` drove 319 fF, and the 9-bit compare ``issued == old_count``
  (``all_issued``) drove the read-address mux of four table banks across the
  channel between the bank columns: 2.0 ns from the register to the compare's
  output, 1.5 ns of it slew.
- ``minimum_y_end`` took the lower of itself and the emitted entry's end in
  the cycle of the emit, behind the merge choice (``emit_new``), so the
  merge's compare and an 18-bit compare ran in series.
- The unit clock gate's enable (``activity``) reached every copy of the gate;
  2.2 ns of compare logic (``write_count != 0`` and the others of ``busy``) on
  weak cells stood ahead of 3.3 ns of fanout tree.
- The write queue's four 72-bit slots were enabled by ``write_pushes``, which
  follows the merge choice, so the choice fanned out to 288 flops.

RTL changes
-----------

Each keeps the design's behaviour in every cycle: the workload still takes
31,512 cycles and 527 shots per 1,000 cycles, and the eleven bench runs pass.

1. ``all_issued`` and ``all_old_popped`` come from registers
   (``issue_left``, ``pop_left``) that take the compare of the counts' next
   values (commit f2279c9). The testbench build asserts in every cycle that
   they equal ``issued == old_count`` and ``popped == old_count``
   (``count_flags``). The assertion failed on a first version whose flags
   reset to 1, which Verilator's two-state start left at 0 behind the
   stopped unit clock, and on a deliberate wrong next-state term (the pass-end
   case forced to 1).
2. ``minimum_y_end`` folds the emitted end in one cycle late, through
   ``pending_y_end``; at a pass's end the next event reads the minimum with
   the pending end included (commit f2279c9). The build asserts that no entry
   is emitted in a pass's last cycle (``no_emit_at_pass_end``), on which this
   rests.
3. ``busy`` is a register that takes the next state's term (commit fded72e);
   the build asserts the equality (``busy_state``), seen to fail on a wrong
   next-state term. A push is not a term of its own: entries are pushed only
   in a pass, and never as the polygon ends, since its last pass emits
   nothing.
4. The write queue writes the two slots after its tail whenever
   ``write_count`` says that they are free, pushed or not; the merge choice
   drives only the pointer and the count (commit 10fe977). A slot past the
   tail is read only after a push has written it.

The write queue at three and four entries
-----------------------------------------

The eleven runs of this record fill the write queue to two entries, and to
three only once, for one cycle of ``test=random_large``. A twelfth run,
``test=write_queue``, sends interleaved fingers, which rise from a bottom bar
between fingers that hang from a top bar. Where the fingers begin and end,
nearly every entry of the pass is inserted, retired or relinked. The pass
then pushes a write with almost every entry that it emits, and reads of the
same bank hold the writes back. ``tb/run.sh`` builds the testbench with
``RTL_PROBES``, which counts the cycles at each fill level from the updater's
``write_count`` and fails the run if the queue never holds three entries.
Sign-off's builds leave the probe out, because a sign-off bench may not reach
inside the design.

.. list-table:: Cycles at each fill level, ``tb/run.sh`` on commit 05b5312's RTL
   :header-rows: 1

   * - Run
     - Cycles
     - One entry
     - Two
     - Three
     - Four
   * - ``test=write_queue``
     - 4,145
     - 595
     - 240
     - 73
     - 0
   * - ``test=random_large``
     - 42,917
     - 2,648
     - 373
     - 1
     - 0
   * - Other ten runs
     -
     -
     - up to 547
     - 0
     - 0

The run takes 0.04 s, and the twelve runs took 12 s together in sign-off's
bench check. Four mutants of the queue were run on scratch copies of the RTL:

.. list-table:: Queue mutants
   :header-rows: 1

   * - Change
     - Eleven runs
     - ``test=write_queue``
   * - First slot not written at three entries (``write_count <= 3'd2`` for ``!= 3'd4``)
     - pass
     - FAIL, 67,243 errors
   * - A pass may end at three entries (``pass_end`` at ``write_count <= 3'd3``)
     - pass
     - FAIL, 398,331 errors
   * - Second slot written at three entries (``write_count <= 3'd3``)
     - pass
     - pass
   * - Second slot written always
     - pass
     - pass

Both caught mutants fail on shots that the model does not give::

   ERROR at 5970.8 ns, core cycle 806: unexpected shot 003c03c7320d058a (x 66954 y 117891 w 60 h 60 shape 0)
   BENCH FAIL: 67243 errors in test write_queue

The first is kept as the deliberate fault ``tests/faults/write_slot_three.patch``,
which the faults check expects ``test=write_queue`` to catch. The release run
of revision A at commit 3dcef7f passed its faults check (6 of 6) with it,
and its bench (16 of 16) and ``gatesim`` (24 of 24) checks with the twelve
runs.

The two mutants of the second slot's enable change no output, because the
queue never holds four entries. Within a pass a write waits only behind a
read of its bank, and reads stop at three entries, so the count rises by at
most one a cycle up to three. A pass ends only at two entries or fewer, and
no read issues in its last cycle, so its two flush writes leave at most
three. At three entries the head always leaves, and the second slot after
the tail is then the head's own, written in the cycle in which the head is
read out. The bound of three rests on this reasoning and on the twelve runs.
A k-induction of it on the updater alone (SymbiYosys, smtbmc with Z3) did not
close without further lemmas and was not kept.

Flow changes
------------

- Each SRAM on a data-input net that several SRAMs share gets a buffer of its
  own at its pin, in the tree stage (``buffer_shared_sram_inputs`` in
  ``flow/stages/sram_outputs.tcl``): 308 buffers on 138 nets in the run of
  commit 07dd2a2. Every slew miss of the release run was such an ``A_DIN``
  net, routed round the stacked banks to the far bank's pins.
- The routed ECO gains a third pass after the shift-mode pass, on a new
  extraction, under the functional constraints (``POST_ECO_MODE=last``,
  ``12_eco_last``): setup repair by sizing and pin swaps only, then hold
  repair. On the release run's database, its first form (hold only) took the
  flow's fast hold from -0.068 to +0.031 ns with 4 hold cells (17 cells
  changed, 8 nets rerouted). Reading the functional constraints after the
  shift constraints in the shift pass's session stopped OpenROAD with signal
  11 in ``enqueueRefPinInputDelays``, so the pass runs in a session of its
  own.
- A second routed clock balance round in the shift pass was written and taken
  out again with that crash, untried; the routed ECO still balances once.
- A last slew, capacitance and fanout repair after global routing's final
  route (commit 5901505) cut that stage's electrical misses from 19, 11 and 8
  to 2, 3 and 10, but global-route setup stayed at -2.069 ns against
  -2.121 ns, with the worst path on another long net; it was taken out again
  (commit 0e6b0db) and its run stopped in detailed routing.

Runs
----

Stage figures from each stage's log (the flow's own timing: placement or
global-route estimates, then the flow's extraction of the routed database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run, ad44808
     - 07dd2a2 (changes 1 to 3, SRAM input buffers)
     - 10fe977 (and change 4)
   * - Tree stage, after repair
     - -2.060
     - -2.029
     - -1.808
   * - After the tree and its repair (placed)
     - -0.470
     - -0.567 (``old_entries.head`` to ``write_fifo``)
     - +0.061
   * - Global route, repaired
     - -2.308
     - -0.930 (``old_entries.count`` to ``write_fifo``)
     - -2.121 (``read_slot_delayed`` to table-bank ``A_ADDR``)
   * - Routed, flow's extraction
     - -1.629
     - stopped in detailed routing
     - -2.615 (the same path; 17 slew, 10 capacitance, 8 fanout misses)
   * - Functional ECO, before its reroute
     - -0.680
     - -
     - -0.277 (one endpoint left, ``pending_y_end[5]``)
   * - After the shift pass, new extraction
     - -0.900 (final)
     - -
     - -0.594; fast hold -0.021 ns (shift pass: -0.016 ns, RSZ-0064)

The worst routed path of commit 10fe977 ran from ``read_slot_delayed[6]``
through the returned record's link to the table banks' read address, through
an ``sg13g2_nand2_1`` driving 372 fF with 3.4 ns of slew, a net that global
routing's repair left (2.5 ns is the cells' own limit) and the routed ECO's
repair mended.

Result
------

The run of commit 0e6b0db: a clean worktree of commit 10fe977, built by
``make -j2 signoff POST_THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` up to the shift-mode pass of the routed ECO, then
checked out at commit 0e6b0db, whose scripts differ only in the new last pass
(the functional and shift passes' commands are the same), and built on from
there; revision B was built and signed off at commit 3317906, whose changes
are revision B's repair script alone. The same make targets ran throughout.

.. list-table::
   :header-rows: 1

   * - Figure (slow, ``func``)
     - Release run, ad44808
     - Run of 0e6b0db
   * - Last routed pass, before its reroute
     - -
     - -0.497 (34 cells changed, 55 nets rerouted)
   * - Final database, flow's extraction
     - -0.900, TNS -92.5
     - -0.507, TNS -0.51
   * - Sign-off setup
     - -0.900 ns, 350 of 16,821 endpoints
     - -0.507 ns, 1 of 16,834 endpoints (``old_entries.head[13]`` to ``pending_y_end[5]``)
   * - Sign-off hold, worst over modes and corners
     - -0.068 ns (``func``, fast)
     - +0.030 ns (shift, fast); ``func`` +0.030 ns at fast
   * - Slew and capacitance misses at slow
     - 9 and 1
     - 7 and 4 (one SRAM ``A_DIN`` pin among them)
   * - Project's clock check, ``clk_core`` skew
     - 0.740 ns
     - 0.679 ns
   * - Cells placed, logic cells (sign-off)
     - 56,620, 34,498
     - 57,072, 34,427
   * - Power, static IR drop
     - 102.9 mW, 0.12%
     - 103.4 mW, 0.10%

The last endpoint runs through the merge choice into one bit of
``pending_y_end``; the routed passes can only size it (buffering fails on the
routed database, RSZ-0075). The electrical misses sit on nets that the passes
after the functional ECO rerouted or left, and those passes repair no slew or
capacitance: ``_60618_`` (``sg13g2_a22oi_1``) drives
``u_edge_sorter.point_x[14]``, 270 um away, with 349.6 fF and 4.483 ns.
Both are listed in ``signoff/pending`` with their next steps.
