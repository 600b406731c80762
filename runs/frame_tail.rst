A decimated row lost at a frame's tail
======================================

Run ``frame_tail``: two testbench runs extended to send the next start of
frame in the ``pix_clk`` cycle after a frame's last sample, seen failing on
the RTL of release 1.12 (commit d87711c), and the RTL repair that makes them
pass at both lane counts. The release run of the repair is
``signoff_e64ac68``.

Defect and repair
-----------------

The row writer took a finished decimated row (``row_done``) only while
``frame_current`` was set. The line counter clears ``frame_current`` with
the next start-of-frame sample, which can arrive about three core cycles
after the frame's last sample, while ``row_done`` comes six core cycles
after the row's last group leaves the line counter. With no idle
``pix_clk`` cycle before the start of frame, the frame's last finished row
was never written, and the next frame, which takes that frame as reference,
read back an older row for its last macroblock row. Holding
``frame_current`` longer would not have served, since the burst address is
taken from the frame context in force when the burst starts, and the next
frame's commit replaces it about five cycles after its start of frame. The
acceptance check saw the row writer idle, because the row was still in the
decimator.

The line counter now tags each group with ``group_current``
(``frame_current`` and ``frame_enabled`` when its last sample was taken).
The decimator carries the tag of a row's last group to ``row_done_current``
and raises ``row_finishing`` from that group until ``row_done``. The row
writer takes the row on ``row_done_current``, and acceptance also waits for
``row_finishing`` to fall, so the frame context stays in force until the
row's write is answered (commit 5f5ef3f).

Tests
-----

Commit cb45c5b lets the pixel source end a frame on its last sample, so that
a frame queued behind it starts in the next ``pix_clk`` cycle, and checks at
the port that no idle cycle came between. Run ``edges`` sends its complete
one-row frame 3 that way ahead of frame 4, which takes it as reference. Run
``cut_frame`` gains a fifth cut frame that ends right after line 7, with
decimated row 1 finished. The scoreboard's existing check that every
finished row is written caught the loss. It now also credits each write
response to the frame that owns the row, and expects acceptance to wait for
all of the previous frame's finished rows. Run ``cut_frame`` had missed the
defect because the source ended a cut frame only at the start of the next
line, after the 160-cycle line gap.

``signoff run signoff/icecap_me.toml --only bench`` on a clone of cb45c5b,
whose RTL is that of d87711c::

   FAIL  bench        15 of 17 items passed, 63 s
         fail run/test=edges: BENCH FAIL 4412983.25 ns scoreboard: frame 3 decimated row 3 never written
         fail run/test=cut_frame: BENCH FAIL 1976152.60 ns scoreboard: frame 4 decimated row 1 never written

The other ten runs passed. On the RTL of 5f5ef3f, ``--only design,bench``::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 73 s

and ``--only coverage,mutants`` gave 99.3% of lines and 98.1% of branches,
29 of 30 mutants caught over all modules and 16 of 20 in control logic, with
the same five survivors as before (Surviving mutants of run
signoff_588750d).

At 64 lanes (a copy of the RTL with ``REFINE_LANES`` 64, the bench built and
run by hand with the bench's own simulator options), ``edges`` and
``cut_frame`` fail on d87711c with the same two messages and pass on
5f5ef3f. Of all twelve runs at 64 lanes on 5f5ef3f, eleven pass, and
``workload`` fails on its macroblock interval of 101 cycles, one over the
limit, as on the RTL of releases 1.11 and 1.12 at 64 lanes.

The scoreboard's new checks were each seen to fail on a bad input in a
scratch copy: one idle cycle in place of none ("start of frame came 1 idle
clocks after the last sample, expected none"), the expected reference
inverted, write responses held 40 us (the next frame dropped, "was not
accepted"), and a copy of the repaired RTL whose acceptance ignores the row
writer ("frame 4 accepted although frame 3 wrote its rows until 3877257.11
ns").

Not checked
-----------

* Gaps of one and two idle ``pix_clk`` cycles are not in the testbench. With
  one idle cycle the row was written on d87711c at the phase tried, so such
  a run would not have caught the defect.
* Frame 4's stale row is not seen through its own beats, since the model
  takes the reference rows from what the block read. The loss is caught by
  the check on frame 3's rows.
* Run ``write_hold`` sets ``rows_may_be_lost`` for the whole run, which turns
  off both the check that every finished row is written and the modelling of
  acceptance on write responses.
* A cut frame that writes a row it never finished is not reported.
* The scoreboard now allows the last row of a complete frame to be skipped
  when the next start of frame comes within two line times of its last line,
  as Interface specification, Late macroblocks allows. Run ``edges`` ends
  with one skipped beat in frame 3, which has no reference.
