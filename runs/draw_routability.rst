Routability on every placement draw
===================================

Run ``draw_routability``: the global route of release run
``signoff_cff55a0`` read gcell by gcell in the stub of channel 3, and
trials of the flow from the floorplan to the global route on placement seeds
1 to 5 at four threads, on the netlist of release 1.7, with each change
below. Figures are the router's and the flow's own unless a sign-off run is
named. The window figures come from ``scripts/window_congestion.py`` and
the cut figures from ``scripts/cut_demand.py``, on the placed DEF and the
guides of the route after the tree.

Stub of channel 3 on the release draw
-------------------------------------

The release draw kept overflow only in the south half of channel 3, the
stub of the search region between ring banks 5 and 6, and there only on
upright gcell edges between y = 469 and 621 um, the part of the stub just
below the 100 um that the mouth's partial blockage keeps at 30% density.
The stub's box is 48.5 um wide (x 1527.2 to 1575.7 um) and 600 um high. The
read data strips of banks 5 and 6 (24 um each) stand either side of it,
with the ``dout1`` pins of both banks on the channel's long sides, and the
supply strap pair of the channel (1.6 um wide, near x 1542 and 1562 um)
runs through its middle.

.. image:: congestion_stub_ch3.png
   :width: 300

The stub of channel 3 after the tree (x 1380 to 1720 um, y 300 to 1000 um),
cells by unit (``u_refine`` red, ``u_patch_fetch`` purple), the supply
straps blue, the router's overflowing gcells yellow.

The south half holds 1,374 cells of 22,739 um2, 33% of its 68,652 um2:

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Cells
     - Area (um2)
   * - ``u_refine`` (refinement lanes)
     - 802
     - 15,286
   * - ``u_ring`` (read data registers of banks 5 and 6, read control)
     - 194
     - 4,643
   * - repair buffers of the placed layout
     - 235
     - 1,600
   * - clock distribution
     - 37
     - 463
   * - scan enable tree
     - 52
     - 390
   * - other (tie, port, SRAM pin and scan output cells)
     - 54
     - 357

The router's capacity of an upright gcell edge is that of met2 and met4.
Each 6.9 um column of the channel has 15 met2 and 7 or 8 met4 tracks. met2
keeps three quarters of them after the route's adjustment of 25%. In the two
strap columns the straps and the met2 pads of their via stacks, one at each
rail crossing, take 4 or 5 met2 and 3 met4 tracks. Demand is the nets whose
guides cross the edge on the layer, at the worst edge of each column:

.. list-table::
   :header-rows: 1

   * - Columns (um)
     - met2 capacity
     - met2 demand
     - met4 capacity
     - met4 demand
     - Upright capacity and demand
   * - read strip of bank 5 (1504.2 to 1531.8)
     - 11
     - 11 to 12
     - 7 or 8
     - 10
     - 18 or 19, 21 or 22
   * - stub (1531.8 to 1573.2), four plain columns
     - 11
     - 11 or 12
     - 7 or 8
     - 10 or 11
     - 18 or 19, 21 or 22
   * - stub, the two strap columns
     - 8 and 7
     - 8
     - 5 and 4
     - 6 and 7
     - 13 and 11, 14 and 15
   * - read strip of bank 6 (1573.2 to 1600.8)
     - 11
     - 11
     - 7 or 8
     - 10 or 11
     - 18 or 19, 21 or 22

Every column of the half is at or past its capacity at its worst edge, so
the overflow is not a local knot: the stub and both read strips are full
from side to side in their upper part. 277 nets cross the top of the half
into the central channel (on met2 and met4). 107 of them start at
refinement-lane cells in the stub, 102 at repair buffers that stand in the
stub on longer nets, 47 at the ring's read data registers and read control,
and 21 at clock, scan enable and other cells. The straps and their via
stacks take 13 of the 259 upright tracks that the half's 14 columns would
otherwise have (5%).

The cause is the stub's own demand. A stub of 600 um holds the cells of a
datapath whose partners stand in the central channel, so the nets of every
cell in the stub pass its top, and the top is full whatever the box's
density. Shortening the stub (below) moved the same cells into the central
channel and raised the overflow there.

The other draws
---------------

On the other draws the overflow is not in the stub but in the central
channel, on gcell edges across it (horizontal routes), in bands at
x = 800 to 1000 um and 1300 to 1800 um. The central channel is 331 um, 48
gcell rows, high, and the macros close met1 to met3 above and below it, so
every wire that runs east or west passes through those 48 rows or the die's
margins. At x = 1700 um on seed 2, 402 nets crossed on met1 and 453 on
met3, against about 768 and 480 tracks: met3 was at 94%, met1 at 52%. 57%
of the crossings are nets between repair buffers, long nets of the datapath
broken by the repair. Across the whole channel height at x = 973 um (east
of the coarse region), nets were counted by the units at their ends, before
any buffer:

.. list-table::
   :header-rows: 1

   * - Nets crossing x = 973 um, by the units at their ends
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``u_patch_fetch`` to ``u_patch_fetch``
     - 268
     - 249
     - 246
   * - ``u_coarse`` to ``u_coarse``
     - 134
     - 148
     - 138
   * - all
     - 828
     - 841
     - 785

.. image:: congestion_central_draw4.png
   :width: 600

The central channel after the tree on seed 4 of trial X (1,384 tracks), the
router's overflowing gcells yellow: bands across the whole channel west of
the mouth of channel 2 and between it and channel 3, where ``u_patch_fetch``
(purple) and ``u_refine`` (red) interleave.

The coarse region's stub stands in channel 2, below the search region's part
of the central channel, and 134 to 148 of the coarse engine's own nets (165
on seed 4 of trial X) run
through the west end of the search region to reach it. The draws that
overflow do so there (x 800 to 1000 um) and where the patch fetch and the
refinement lanes interleave (x 1300 to 1800 um). Which of the two the
search region's arrangement favours differs from draw to draw.

Changes tried
-------------

Each change was run from the floorplan (or from the tree's database, where
it touches only the global route) on seeds 1 to 3 or 1 to 5. The table
gives the overflow after the tree and ahead of detailed routing, in tracks,
for seeds 1 to 5; a dash is a seed not run. Trials that went on to the final
layout give ``core_clk``'s latest arrival and spread at ss there, by the
flow's extraction, against 3.5 and 0.7 ns.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Overflow, seeds 1 to 5
     - Final ``core_clk`` latest and spread
   * - none: the flow of release 1.7 (trial C)
     - the before figures
     - 7/0, 504/449, 192/280, 37/37, 64/427
     - seed 1 3.298/0.613 (run ``signoff_cff55a0``), seed 2 3.581/0.827
   * - B: the stub of channel 3 cut to the 300 um next to the mouth, the north
       stub of channel 4 taken to 282 um for the area
     - the stub's nets all pass its top
     - 620/599, 477/429, 406/406, -, -
     - -
   * - R: the register file's core_clk cells with their readers (front, coarse
       and search regions)
     - the line counter's round trip through the register file (Floorplan,
       Regions)
     - 43/11, 1250/922, 544/509, -, -
     - -
   * - F: a region of its own for the refinement lanes and the ring (east
       628 um and the stubs of channel 4), the patch fetch west of it with the
       stub of channel 3
     - fix the arrangement of the good draws
     - 1299/1289, 1090/1276, 3144/3519, -, -
     - -
   * - X: the reset distributions and R
     - the flow to compare the next changes with
     - 46/22, 214/279, 266/241, 1384/1343, 271/203
     - seed 1 3.332/0.683, seed 2 3.596/0.848
   * - P: X with each stub below its own region's part of the central channel
       (front: west strip; coarse: channel 1; search: channels 2, 3 and 4),
       region edges moved to keep the areas
     - the coarse region's stub traffic through the search region
     - 518/358, 135/160, 179/151, 111/86, 91/89
     - seeds 1, 2, 4, 5: 3.677/0.936, 3.543/0.883, 3.534/0.776, 3.527/0.806
   * - P without the partial blockages at the channel mouths
     - the blockages push cells between the mouths
     - 184/170, 147/265, 156/155, 241/237, -
     - -
   * - the global route's met1 reserve at 10% (on the placements of C, X and P)
     - met1 half used at the full cuts, met3 full
     - C 15/0, 5/1, 79/107, 17/15, 299/451; X 54/48, 62/75, 61/58, 414/409,
       61/22; P 39/23, 235/227, 57/56, 27/0, 16/8
     - -
   * - the same with no met1 reserve (on C and P)
     - as above
     - C 16/3, 0/0, 1/0, -, -; P 117/109, 8/6, 40/24, 3/0, 10/0
     - P seeds 2 and 4: 3.594/0.839, 3.502/0.748
   * - met1 reserve 10% and met2 reserve 15% (on C)
     - the stub's met2 over its reserve
     - 2/0, 82/74, 32/31, -, -
     - -
   * - P with the register file following the front and coarse regions only
     - the search region past its 60% density limit under R
     - 555/550, -, -, -, -
     - 3.590/0.838
   * - the release flow: X with the register file following the front and
       coarse regions only
     - as above
     - 141/135 (seed 1); the other seeds in the table below
     - seed 1 3.461/0.684

The stub of channel 3 is not the cause of the other draws' overflow, and
emptying half of it moved its cells and their overflow into the central
channel (B). Fencing the refinement lanes away from the patch fetch made
every draw worse (F): the two units exchange the patch rows and the ring's
read data, and the fence put that exchange across the whole region. Placing
each stub below its own region (P) took the nets crossing x = 973 um from
785 to 841 down to 484 to 502 on the three draws counted, and lowered the
worst draw's overflow from 1,343 to 86 tracks, but the release draw rose from 22 to 358,
and every draw of P that was routed missed the clock targets. The met1
reserve is a setting of the router's model, not of the layout: the detailed
router used 7.6 met1 wires on average, and 12 at most, of the 15 free met1
tracks (rails excepted) of a gcell row at x = 1700 um on the layout of run
``signoff_cff55a0``, so the 20% reserve is not what the detailed route needs there. Without it
most draws came near zero overflow, but the routed clock did not change
(P at seed 4: 0 tracks ahead of detailed routing, 3.502/0.748 ns). The
flow keeps the 20% reserve and the regions of release 1.7.

The clock distribution decides the routed draws more than the overflow
does. Its latest register is a ring line of the patch fetch near the middle
of the central channel (x 1338 to 1542 um), reached through the root, three
spine levels, a segment, a tap, a copy of the line's clock gate and a leaf.
On the draws that miss, the tree has 780 to 845 gate copies and 2,020 to
2,087 leaves, against 602 and 1,686 on seed 1 of X and 694 and 1,972 on the
release draw, and its leaf wire is longer (265 mm on seed 4 of P against
165 mm on seed 1 of X). At the tree every
trial's latest register arrives 2.93 to 3.04 ns after the clock edge. On
the final layout the draws that miss read it 0.50 to 0.69 ns later, against
0.33 and 0.51 ns on the two that meet, and every stage of its path is slower
than the tree's estimate.


Draws of release 1.8
--------------------

``make draw DRAW_SEED=N`` on seeds 2 to 5 at commit 37104c8, four threads
each, through the global route, and seeds 2 and 3 on through the final
layout and sign-off's ``slack``, ``electrical``, ``clocks`` and ``routing``
checks (``DRAW_DEPTH=signoff``), each into its own folder. Seed 1 is the
release draw: its row is read by the same generator from the build of run
``signoff_37104c8``, whose layout the same flow and seed give. The tables are
written by ``make draw-table`` (``scripts/draw_table.py``). ``make
draw-selftest DRAW_SEED=4`` took the relief's total and the core reset's
line out of copies of draw 4's log, and the row generator refused both
(``error: relief_rounds: 0 lines of the relief's total``, ``error:
reset_core_latest_ns``).

.. include:: draw_table_37104c8.rst

Before, with the flow of release 1.7 (trial C), the same seeds gave these
figures at the global route, read from the trials' databases with the
flow's own reports (the tree, the hold buffers and the reset lines that the
release flow prints):

.. list-table::
   :header-rows: 1

   * - Draw
     - Overflow after the tree, after the repair, ahead of detailed routing
     - Relief rounds, nets moved
     - ``core_clk`` latest, spread at ss (ns)
     - Setup at ss (ns)
     - Hold buffers (% of cell area)
     - Core reset: buffers in series, latest (ns), recovery at ss (ns)
   * - 1
     - 7, 9, 0
     - 13, 35
     - 3.181, 0.531
     - -0.182 (the core reset's recovery)
     - 0.66
     - 20, 9.721, 3.199
   * - 2
     - 504, 449, 449
     - 0, 0
     - 3.221, 0.546
     - +0.004
     - 0.78
     - 21, 11.068, 1.804
   * - 3
     - 192, 280, 280
     - 0, 0
     - 3.165, 0.507
     - +0.471
     - 0.86
     - 27, 11.452, 1.387
   * - 4
     - 37, 60, 37
     - 1, 47
     - 3.198, 0.488
     - +0.344
     - 0.87
     - 15, 9.180, 3.881
   * - 5
     - 64, 427, 427
     - 0, 0
     - 3.213, 0.573
     - +0.079
     - 0.84
     - 21, 10.319, 2.591

Against the targets of this release:

.. list-table::
   :header-rows: 1

   * - Target
     - Met on
     - Missed on
   * - no global-route overflow ahead of detailed routing
     - none
     - every draw: 135, 76, 588, 492 and 73 tracks on seeds 1 to 5
   * - setup at ss at least +0.5 ns (sign-off)
     - seeds 1, 2 and 3 (+0.681, +0.872, +0.816)
     - not routed: seeds 4 and 5 (+0.402 and +0.006 ns at the global route
       by the flow's estimate)
   * - hold met at every corner in both modes
     - seeds 1, 2 and 3
     - 
   * - recovery at ss at least 5 ns, removal met
     - seeds 1, 2 and 3 (8.24, 8.36, 8.27 ns)
     - 
   * - core reset's latest arrival at most 5 ns
     - every draw (4.2 to 4.7 ns)
     - 
   * - ``core_clk`` at most 3.5 ns and spread at most 0.7 ns (flow's
       extraction, equal to the own check's)
     - seeds 1 and 2 (3.461/0.684, 3.439/0.678)
     - seed 3 (3.566/0.779)
   * - clock pins within 150 ps at tt (sign-off's ``clocks``)
     - seed 1 (149.3 ps)
     - seeds 2 and 3 (159.4 and 156.3 ps at ``u_patch_fetch`` ring line
       registers, 76 pins over on seed 2)
   * - hold buffers under 8%
     - every draw (0.7 to 2.0%)
     - 
   * - detailed routing clean
     - seeds 1, 2 and 3 (0 violations)
     - 

Every draw keeps overflow, so each has had the three attempts that the
measurements above founded (a shorter stub, stubs below their own regions,
and a smaller met1 reserve) and more, without a flow that clears all draws.
What limits them is the central channel's horizontal capacity: 48 gcell
rows of met1 and met3 between the macro rows, through which every
east-west wire of the datapath passes, full on met3 at the cuts where the
patch fetch and the refinement lanes meet. The clock distribution is the
second limit: its latest register and its spread depend on how widely the
gated ring lines of the patch fetch are spread, and on two draws of three
the leaf stage's slew misses the clock pin limit at tt.

What was not done
-----------------

Seeds 4 and 5 were not routed. The met1 reserve trials were not routed
beyond one seed each of P. No trial changed the RTL, the outline or the
macro places.
