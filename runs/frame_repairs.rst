Four RTL defects at frame boundaries and in the write queue
===========================================================

Run ``frame_repairs``: three new testbench runs that fail on the RTL of
release 1.11 (commit 74fd2a3), the four RTL repairs that make them pass, the
testbench on both lane counts, and a trial layout of the repaired netlist
with two further placement draws. The release run of these repairs is
``signoff_da86f93``.

Defects and repairs
-------------------

**A patch fetch that outlives its frame.** The issue stage of
``u_patch_fetch`` steps each line address by ``frame_ref_stride`` and clips
the lines with ``frame_rows``, both taken from the configuration in force.
Acceptance waited for the last beat, the row writer and the reference reader,
but not for the patch fetch, which goes on issuing the reads of a macroblock
whose beat has already left as skipped. The next frame's commit then changed
the stride or the height under the patch. A start of frame now also waits,
within the same window, for ``patch_fetch_idle`` (the issue stage empty).
The other units that read the frame context finish before the last beat
(the coarse engine, the refinement, the output queue) or are already waited
for (the row writer, the reference reader).

**A cut frame's skipped tokens at one every two cycles.** ``token_ready``
was ``!prepare_valid``, so the patch fetch took a token only every second
cycle, also one that needs no fetch. A cut 30-row frame's 1,200 skipped
tokens then took 2,400 cycles, longer than the 2,381-cycle acceptance
window, and the next frame was dropped with nothing stalled. The patch fetch
now takes the next token in the cycle its prepare stage hands one on.

**Waiting decimated rows overwritten.** The decimated current memory keeps
eight rows, row j in slot j mod 8, and the decimator writes the rows of
every frame. The row writer kept seven rows queued beside the one whose
burst it was reading, and nothing kept a slot from reuse while its row
waited, across a start of frame either. Now the row writer holds the slot
of every waiting row (``slot_held``), the burst's own until its last word is
read, and the decimator does not store a row that finishes in a held slot
and reports it as not kept. At most seven rows wait, so the row being
accumulated always has a free slot while fewer than eight rows have
finished since the oldest waiting one. A row that finds seven waiting, or
that was not kept, is not written, and neither is any later row of its
frame, so the rows written are in order and each carries its own pixels.

**The line ring read and written at one word.** ``u_refine`` went on loading
current lines for a macroblock whose row had expired and only marked its
result skipped. Its ring read could then meet the new frame's line 0 at the
same word. It now issues no ring read for such a line; a stand-in arrival
three cycles later, the ring's latency, keeps the engine's sequence, and the
beat is sent skipped as before. A read requested in the cycle before the row
expires still goes out, one cycle later; the first write into the row's slot
comes with the group of the next line's fourth sample, which is written at
least three cycles after that read, so no read meets it.

Tests
-----

Three runs were added to the testbench (commit 70c35e2), so it has twelve.
Each was run on a copy of the RTL of 74fd2a3 and on the repaired RTL, with
the bench's own Verilator options:

.. list-table::
   :header-rows: 1

   * - Run
     - Defect
     - On 74fd2a3
     - Repaired
   * - ``overlap``
     - Patch fetch after its frame, base and stride changed
     - ``frame 2 read 011109e0 (3 beats) outside its reference frame at
       40000000 stride 65528``
     - passes
   * - ``overlap``
     - Patch fetch after its frame, 1 row then 2
     - ``frame 4 read 01102a68 ... outside its reference frame at 01100000
       stride 640``, then the patch fetch's assertion on read data
     - passes
   * - ``overlap``
     - Patch fetch after its frame, 2 rows then 1 (run alone)
     - the patch fetch's assertion on read data in a later frame; without it,
       ``frame 5 macroblock (0,0): seen (0,0) sad 4646, expected (0,0) sad 0``
     - passes
   * - ``overlap``
     - Ring read of an expired row (run alone)
     - ``ring bank 5 read and written at word 79 in one cycle``, and at
       word 99
     - passes
   * - ``cut_frame``
     - Skipped tokens every second cycle
     - ``2 frames dropped after cut frames with the fabric and consumer never
       stalling``
     - passes
   * - ``write_hold``
     - Waiting rows overwritten
     - the row writer's assertion on a full queue; without it, ``decimated
       row 1 pixel 16: seen 116, expected 166``, ``row 10 written after 9
       rows``, and rows 8 to 10 of frame 3 with a dropped frame's pixels
     - passes

The scoreboard checks that were added fail on the old RTL as above (rows in
order, reads inside their frame's buffer, no drop after cut frames). Each
was also seen to fail on a mutated copy of the repaired RTL: a row writer
that goes on writing after a lost row (``row 11 written after 8 rows``), a
refinement that never marks a late macroblock (a wrong SAD), and acceptance
that waits for neither the search nor the patch fetch (``0 frames dropped,
expected one``).

With the repairs, ``signoff run signoff/icecap_me.toml --only
design,bench,coverage,mutants`` passed all twelve runs (98 s of simulation
in all), coverage (1,550 of 1,561 lines, 728 of 742 branches) and mutants
(29 of 30 and 16 of 20 caught, the same five survivors as listed in
Surviving mutants of run signoff_588750d).

The 64-lane build was run by hand: a copy of the RTL with only the default
of ``REFINE_LANES`` changed to 64, under the same testbench.

.. list-table::
   :header-rows: 1

   * - 64 lanes
     - ``overlap``
     - ``cut_frame``
     - ``write_hold``
     - The nine other runs
   * - RTL of 74fd2a3
     - fails (the patch fetch checks)
     - fails (2 drops)
     - fails (row writer assertion)
     - ``workload``: macroblock interval 101 cycles over 100
   * - Repaired
     - passes
     - passes
     - passes
     - ``workload``: macroblock interval 101 cycles over 100; the other
       eight pass

At 64 lanes the late refinement of ``overlap`` does not reach the ring
collision: only two current-line loads fall after the start of frame there,
so that part of the test does not fail on the old 64-lane RTL. The cut frame
of 29 rows at 64 lanes, cut while macroblock (0, 0) is refined, was run in a
scratch testbench only (about 30 s of simulation): the old RTL drops the next
frame and the repaired one accepts it. The 64-lane workload's interval of
101 cycles is the same on both RTLs and is listed as a known weakness.

Not checked: the write hold with AWREADY and WREADY held together for 36
line times (taken out of ``write_hold`` to keep it short; it passed on the
repaired RTL before it was taken out). The scoreboard lets a frame that
starts while decimated write responses are outstanding be dropped without
checking the window, and its drop model leaves out the patch fetch's issue
and the decimated reads.

Trial layout
------------

The repaired netlist (37,369 cells and 17,436 flip-flops by the unit report,
against 36,899 and 17,429) through the flow at eight threads, placement seed
1, then ``--only slack,electrical,clocks,routing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.11 (``signoff_1384b5d``)
     - Trial
   * - Setup at ss
     - +1.184 ns
     - +1.019 ns
   * - Hold at ff
     - +0.138 ns
     - +0.121 ns
   * - ``core_clk`` latest, skew (sign-off)
     - 3.249 ns, 0.543 ns
     - 3.103 ns, 0.616 ns
   * - Clock-pin slew at tt
     - 130.3 ps
     - 135.5 ps
   * - Worst slew at ss
     - 0.514 ns, ``addr0[6]`` of ring bank 4
     - 0.538 ns, ``addr0[3]`` of ring bank 4
   * - Overflow ahead of detailed routing
     - 933 tracks
     - 2,759 tracks (detailed routing clean)

The release run (``signoff_da86f93``), at four threads from a clean
checkout, gave the same figures.

Placement draws 2 to 5 of the repaired netlist, ``make draw DRAW_SEED=N
DRAW_DEPTH=signoff`` at four threads on a work tree whose RTL, constraints
and flow equal those of da86f93 (the release draw, seed 1, is the release
run), against the same seeds with release 1.11's netlist (run
``test_enables``). The table of all five draws, seed 1 from the release run,
is ``draw_table_da86f93.rst`` (``make draw-table``). Overflow is the tracks kept for detailed routing; setup,
hold and recovery are sign-off's, clock is the own check's latest and spread
on the final layout.

.. list-table::
   :header-rows: 1

   * - Seed
     - Overflow
     - Setup at ss (ns)
     - Hold (ns)
     - Recovery (ns)
     - Clock (ns)
     - Clock pins at tt
     - Sign-off's four checks
   * - 2, release 1.11
     - 522
     - +0.986
     -
     - +8.348
     - 3.330 / 0.583
     - 132.0 ps
     - pass
   * - 2, repaired
     - 780
     - +1.081
     - +0.120
     - +8.251
     - 3.346 / 0.608
     - 134.8 ps
     - pass
   * - 3, release 1.11
     - 1,919
     - +0.526
     -
     - +7.920
     - 3.475 / 0.629
     - 136.0 ps
     - pass
   * - 3, repaired
     - 740
     - +1.142
     - +0.127
     - +7.840
     - 3.303 / 0.595
     - 134.4 ps
     - pass
   * - 4, release 1.11
     - 368
     - +1.366
     -
     - +8.246
     - 3.392 / 0.592
     - 131.5 ps
     - pass
   * - 4, repaired
     - 164
     - +1.285
     - +0.118
     - +8.397
     - 3.469 / 0.605
     - 133.4 ps
     - pass
   * - 5, release 1.11
     - 4,139
     - +1.386
     -
     - +8.226
     - 3.224 / 0.591
     - 135.0 ps
     - pass
   * - 5, repaired
     - 970
     - +1.216
     - +0.120
     - +8.489
     - 3.262 / 0.563
     - 132.7 ps
     - pass

Every draw of the repaired netlist routes with no violation and passes
sign-off's timing, electrical, clock and routing checks, with setup at
least +1.08 ns at ss. The overflow ahead of detailed routing is still above
zero on every draw (164 to 970 tracks on seeds 2 to 5).
