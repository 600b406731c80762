Clock margin on every placement draw
====================================

Run ``clock_margin``: trials of the layout flow on placement seeds 1, 2, 3
and 5, on the netlist of release 1.8, each changing the flow of release 1.8
(commit 37104c8) as given below, to find why ``core_clk``'s latest
register, its spread and the clock-pin slew hold on some draws and not on
others, and what holds them on every draw. Figures are the flow's own on the
final layout (latest register and spread at ss by the flow's extraction, the
own check's figure; setup at ss by the flow's final timing) unless a
sign-off run is named. Sign-off figures come from ``signoff run
signoff/icecap_me.toml -D layout=DIR --only slack,electrical,clocks,routing``
on the trial's final layout, each into its own folder. Trials ran at four
threads, except W, S, the seed 5 runs of R and J, U on seed 3 and K, which
ran at three.

What the release draws showed
-----------------------------

On every routed draw of release 1.8 the latest register is a ring line of
the patch fetch, reached through the root, the three spine levels, a
segment, a tap, a copy of the line's clock gate and a leaf buffer. On draw
3 (3.566 ns) the path was, stage by stage at ss (cell delay from input to
output, then the wire to the next cell):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
     - Output slew (ns)
     - Routed wire (um)
     - Wire delay (ns)
   * - root
     - ``clkinv_8``
     - 0.364
     - 0.450
     - 1,061
     - 0.047
   * - spine 1
     - ``clkinv_8``
     - 0.497
     - 0.433
     - 700
     - 0.035
   * - spine 2
     - ``clkinv_8``
     - 0.405
     - 0.318
     - 367
     - 0.016
   * - spine 3
     - ``clkinv_8``
     - 0.308
     - 0.231
     - 194
     - 0.009
   * - segment
     - ``clkinv_8``
     - 0.382
     - 0.364
     - 439
     - 0.009
   * - tap
     - ``clkinv_8``, 15 loads
     - 0.355
     - 0.273
     - 329
     - 0.004
   * - gate copy
     - ``sdlclkp_4``, 3 leaves
     - 0.586
     - 0.334
     - 198
     - 0.002
   * - leaf
     - ``clkbuf_8``, 5 registers
     - 0.462
     - 0.226
     - 282
     - 0.009

The leaf's five registers span 176 um of half perimeter and its routed wire
is 282 um. The ring lines' registers stand where their readers, the
refinement lanes, are, so the registers of one line's gate are spread over
the search region, and its gate copies and leaves carry long wires. The
earliest registers (2.787 ns) were the read data registers of bank 7 at the
east spine end, whose tap, mid buffer and leaf were already at small sizes.
Of 1,993 leaves, 214 had an output slew over 0.20 ns at ss. On draw 2 the
clock pins over sign-off's 150 ps at tt (76 pins, 159.4 ps at worst) hung
from leaves whose output slew at ss was 0.25 to 0.27 ns with four to seven
registers each: sign-off's limit is about 0.25 ns at ss on these leaves.

Trials
------

Each trial starts from the database named and runs the flow on from there.
Latest and spread are ``core_clk``'s at ss on the final layout, against 3.5
and 0.7 ns. Overflow is ahead of detailed routing, in tracks; detailed
routing ended with no violation in every trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (cumulative where said)
     - From
     - Latest / spread, seeds 1, 2, 3 (5) (ns)
     - Other figures
   * - release 1.8
     - none
     - floorplan
     - 3.461/0.684, 3.439/0.678, 3.566/0.779
     - overflow 135, 76, 588; sign-off setup +0.681, +0.872, +0.816; clock
       pins at tt 149.3, 159.4, 156.3 ps
   * - E
     - on the routed layout, gates and leaves whose latest sink comes after
       3.35 ns, and leaves slower than 0.20 ns, split in two
     - routed database
     - 3.663/0.858, 3.781/1.017, 3.859/0.971
     - the taps above split gates took their loads: a tap went from 16 to
       25 loads and from 0.355 to 0.523 ns
   * - G
     - gates whose latest sink comes after 3.42 ns split; delay buffers on
       early branches
     - routed database
     - 3.505/0.603, 3.436/0.598, 3.591/0.630
     - the delay buffers closed the spread; the split gates did not bring
       the latest earlier
   * - N
     - double spacing on met3 and met4 for the root, spine and segment nets
     - tree database
     - 3.384/0.743, 3.345/0.724, 3.522/0.811
     - overflow 292, 125, 707; the first spine net was routed 422 um on
       met1, its resistance 1,042 against 295 ohm, its capacitance 12% less
   * - Q
     - N and delay buffers
     - tree database
     - 3.405/0.598, 3.312/0.584, 3.477/0.630
     - sign-off on seeds 2 and 3: setup +0.731, +0.854; clock pins at tt
       158.4 and 161.2 ps (fail)
   * - W
     - double spacing on every layer, and delay buffers
     - tree database
     - 3.337/0.602, 3.333/0.598, 3.485/0.611
     - overflow 257, 305, 602; the spine stays on met3 and met4
   * - S
     - Q, and leaves with a clock pin slower than 0.23 ns split
     - routed database of Q
     - -, 3.408/0.609, 3.496/0.630
     - sign-off: clock pins at tt 140.5 and 143.8 ps (pass); setup +0.711,
       +0.869
   * - X
     - W and the leaf split of S
     - routed database of W
     - 3.425/0.613, 3.404/0.604, 3.525/0.620
     - on seed 3 the latest gate copy drove one more leaf (five loads,
       0.611 ns)
   * - Y
     - X, with the routed balance 0.15 ns below the latest
     - routed database of W
     - 3.426/0.611, 3.399/0.602, 3.530/0.621
     - sign-off on seed 2: setup +0.131 ns, from the committed row count
       through the line counter to a staging register's enable; clock pins
       140.5 ps
   * - Z
     - Y, with larger sizes restored on late branches
     - routed database of W
     - 3.336/0.601, 3.401/0.603, 3.504/0.607
     - on seed 3 a tap and a leaf sized down at the tree on the estimate
       stayed small without the restore
   * - R
     - Z, with the staged and committed configuration in the front region
     - floorplan
     - 3.571/0.619, 3.430/0.610, 3.668/0.605 (3.350/0.593)
     - flow setup +0.852, +0.616, +0.547 (+0.733); overflow 252, 418, 594
       (655)
   * - J
     - R, with late gate copies handing a leaf to another copy, and split
       leaves hung from a copy that is not late
     - routed database of R
     - 3.571/0.619, 3.430/0.610, 3.602/0.601 (3.350/0.593)
     - the latest gate copies on seeds 1 and 3 drove three or four leaves at
       0.60 to 0.64 ns
   * - T
     - J, gate copies within 0.035 pF and 250 um
     - placed database of R
     - 3.450/0.623, -, 3.446/0.607
     - about 960 gate copies; flow setup +0.217, +0.739; overflow 341, 860
   * - U
     - J, gate copies within 0.025 pF and 200 um
     - placed database of R
     - 3.319/0.540, -, 3.313/0.603
     - about 1,300 gate copies; flow setup +0.679, +0.176, from the
       vector output's row count through the line counter to
       ``window_ok``; overflow 249, 1,011; hold buffers 1.20%
   * - P
     - the routed repairs of J alone, on the layouts of release 1.8
     - routed database of 1.8 (seeds 1 to 3), global route of 1.8 (seeds 4
       and 5)
     - 3.459/0.602, 3.530/0.605, 3.593/0.622 (seed 4 3.593/0.604, seed 5
       3.512/0.607)
     - the spread closes on every draw, the latest register does not: it
       stays on the gate copies of 0.055 pF, and a split leaf's load made
       draw 2 later (3.439 before)
   * - V
     - the release flow without the spacing rule
     - tree database of the release flow's draws
     - 3.251/0.549, 3.314/0.567, 3.587/0.609 (seed 4 3.345/0.588, seed 5
       3.393/0.604)
     - overflow 576, 292, 1,641, 361, 2,579; flow setup +0.948, +0.595,
       +0.275, +0.533, +0.189

The spacing rule shortens the upper stages for every register, by 0.05 to
0.13 ns at the latest one, but costs routing room in the central channel:
with it, the overflow ahead of detailed routing rose on seeds 1 and 2 and
fell on seed 3. On met3 and met4 alone it sent the spine down to met1. The
leaf split cures the clock-pin slew but loads the gate copy above it; hung
from a copy of the gate that is not late it no longer made the latest
later. The delay buffers close the spread on every draw. None of the routed
repairs can shorten the gated branches themselves: the latest register
follows the heaviest gate copy, and its delay follows the draw. Gate copies
over about two leaves each shortened the latest path by 0.25 to 0.35 ns on
the two draws tried, at the price of more copies and more overflow.

Without the spacing rule the release flow's seed 3 missed 3.5 ns again
(V), and the routed repairs alone, on 1.8's tree, closed the spread but not
the latest register (P).

The release flow on five draws
------------------------------

The release flow (commit 8050606) is U with ``window_ok`` also placed with
the line counter, the last path of U on seed 3. ``make draw DRAW_SEED=N
DRAW_DEPTH=signoff`` ran it on seeds 2 to 5 at commit 8050606, four threads
each, each into its own folder. Seed 1 is the release draw: its row is read
by the same generator from the build of run ``signoff_8050606`` and that
run's sign-off report. Seed 5 stopped in the global route stage: the routes
kept for detailed routing left one gcell edge with more wires than free
tracks, the router then printed its warnings ``GRT-9014`` and ``GRT-9012``
in place of its overflow total ``GRT-9010``, and the stage's overflow check
(``tools/route_overflow.py``) failed, since the log gave no total to
compare with the table's 1,514 tracks. Its row is written from the global
route stage's log and tables, which the stage had written before the check.

.. include:: draw_table_8050606.rst

Against the targets of release 1.9:

.. list-table::
   :header-rows: 1

   * - Target
     - Met on
     - Missed on
   * - no global-route overflow ahead of detailed routing
     - none
     - every draw: 704, 883, 2,572, 697 and 1,514 tracks on seeds 1 to 5
       (135, 76, 588, 492 and 73 with release 1.8's flow)
   * - setup at ss at least +0.5 ns (sign-off)
     - seeds 1, 2 and 4 (+1.172, +1.118, +1.167)
     - seed 3 (-0.195 ns, from the line counter's pixel group register to
       the write data pin of ring bank 7 at the far east; 2 endpoints);
       seed 5 not routed (-0.992 ns at the global route by the flow, the
       coarse engine's window shift select through a buffer tree of 10 ns)
   * - hold met at every corner in both modes
     - seeds 1 to 4 (+0.122 to +0.140 ns)
     -
   * - recovery at ss at least 5 ns, removal met
     - seeds 1 to 4 (+8.116 to +8.479 ns)
     -
   * - ``core_clk`` at most 3.5 ns and spread at most 0.7 ns (flow's
       extraction, equal to the own check's)
     - seeds 1 to 4 (3.132/0.503, 3.197/0.567, 3.454/0.612, 3.204/0.568)
     - seed 5 not routed (3.239/0.540 at the global route)
   * - clock pins within 150 ps at tt (sign-off's ``clocks``)
     - seeds 1, 2 and 3 (137.6, 143.0, 149.2 ps)
     - seed 4 (154.8 ps, 3 pins, under a leaf whose pins stayed under the
       split's 0.23 ns at ss)
   * - hold buffers under 8%
     - every draw (1.03 to 1.38% on the final layouts of seeds 1 to 4, 0.66%
       at the global route on seed 5)
     -
   * - detailed routing clean
     - seeds 1 to 4 (0 violations)
     - seed 5 not routed

Against release 1.8's flow on the same seeds, the clock distribution
closes with margin on every routed draw, where 1.8 closed it on two of three
and missed the clock-pin slew on two of three. The price is routing room:
the gate copies' enables and scan enables, the spacing rule and the
configuration moved to the front region raised the overflow ahead of
detailed routing on every draw, by up to four times, and on seed 5 past
what the stage's check can read. Seed 3's setup miss is a one-way path of
2.3 mm through the crowded centre; with release 1.8's flow the same seed's
worst setup path had +0.816 ns.

What was not done
-----------------

No trial changed the RTL, the outline or the macro places. The gate copy
limits were tried at three settings (0.055, 0.035 and 0.025 pF) on two
placements each. No trial sought to lower the overflow that the smaller
gate copies bring, and seed 5 of the release flow was not routed.
