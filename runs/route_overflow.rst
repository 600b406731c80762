Global-route overflow
=====================

Run ``route_overflow``: global and detailed routes of the layout with the
designed clock distribution (placement of run ``signoff_588750d``, clock
trees and shift-mode hold repair of the trial flow of run
``clock_distribution``), at several layer adjustments, eight to twelve
threads, and two placement trials on the search region. ``scripts/route_usage.py`` counts the
tracks that the detailed routes use across each gcell of the global route's
congestion report.

With the flow's former adjustments (0.20, 0.25, 0.10 and 0.10 on met1 to
met4) the global route after the tree reported 7,168 tracks of overflow
(8,251 in run ``signoff_588750d``), 6,456 of them in the central channel
between x 900 and 1900 um, where the search region (patch line ring,
refinement lanes, ring read crossbar) stands, and 479 at the ends of channel
2. All of it was in gcell edges short by one to five tracks:

.. list-table::
   :header-rows: 1

   * - Layer
     - Adjustment
     - Capacity, adjusted
     - Capacity, none
     - Demand
     - Overflow
   * - met1
     - 0.20
     - 368,215
     - 475,592
     - 126,342
     - 3,371
   * - met2
     - 0.25
     - 358,975
     - 492,787
     - 195,754
     - 1,095
   * - met3
     - 0.10
     - 309,081
     - 366,009
     - 150,309
     - 2,565
   * - met4
     - 0.10
     - 299,499
     - 358,573
     - 117,414
     - 137

The demand fits the tracks: without adjustments the same placement routes
globally with no overflow, at 35% of the capacity. The detailed routes of the
first layout crossed 2,590 of the 5,252 overflowing gcells with more wires
than the global capacity there, and ended without a violation. Routed wires
against global capacity were at most 1.00 in half of these gcells, 1.25 in
nine tenths and 1.67 in 99 in a hundred. By layer, the routes used these
tracks across an overflowing gcell::

   met1: routed across an overflowing gcell, median 9, nine tenths at most 11, most 16
   met3: routed across an overflowing gcell, median 8, nine tenths at most 10, most 12
   met2: routed across an overflowing gcell, median 8, nine tenths at most 12, most 15
   met4: routed across an overflowing gcell, median 6, nine tenths at most 10, most 11

The global router's capacity on met3 and met4 was wrong. A gcell edge of
6.9 um has 10 tracks on met3 and 7 or 8 on met4, and an adjustment takes
whole tracks, so 0.10 removed 15.6% of met3 and 16.5% of met4, and even 0.05
removed 10% of met3. The detailed router filled all 10 met3 tracks in nine
tenths of the crowded gcells. In the trial flow (``clock_distribution.patch``)
met3 and met4 keep all their tracks.

The reserve on met1 and met2 is needed. Four layouts routed without any
adjustment each ended the global route without overflow, and each paid for
it in detailed routing:

* a data net of four pins within 400 um of half perimeter was routed over
  2.79 mm and drove 537 fF, 4.7 ns of slew at ss, which no repair cured;
* clock nets were detoured up to 4.4 times their half perimeter, and a trunk
  from the clock pin by 0.8 mm;
* the repair rounds on the routed layout left 500 to 1,500 violations after
  each detailed route;
* one layout ended its detailed route with 2,182 violations after 15 rounds.

.. list-table::
   :header-rows: 1

   * - Adjustments (met1, met2, met3, met4)
     - Global overflow
     - First-pass violations
     - Last violations
   * - 0.20, 0.25, 0.10, 0.10 (former)
     - 7,168
     - 34,917
     - 0
   * - 0, 0, 0, 0
     - 0
     - 81,172 to 99,542
     - 0, 0, 0 and 2,182
   * - 0.20, 0.25, 0, 0 (trial flow)
     - 3,336 (met1 2,836, met2 500)
     - 99,542
     - 0

What overflow remains is demand on met1 and met2 in the search region, most
of it over the patch line ring between columns 2 and 3: in x 1090 to 1510 um
and y 700 to 1100 um stood 4,597 cells of ``u_patch_fetch``, 165 of
``u_refine`` and 3,121 buffers of the flow, in a region that the placer had to
fill to 68% (its target of 0.62 raised to 0.68). The router's own estimate
finds about 10% of the die above what detailed routing can fill, up to 139%
of it there. Two placement changes were tried against it, with the trial
flow's adjustments and the trees of trial F of run ``clock_distribution``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Search region filled
     - Global overflow after the tree
   * - as in the release flow
     - 68.0%
     - 4,563
   * - the placer judges routes with the router's adjustments
     - 68.0%
     - 5,666
   * - a 300 um search stub in the north half of channel 2
     - 65.4%
     - 4,321

The stub lowered the overflow by a twentieth; judging routes with the
adjustments raised it. The clock trunks count too: with a rule of double
spacing on 42 trunk nets the global route read 3,336 tracks, since it drops
the rule on crowded nets, but the detailed router then left thousands of
violations.

The release flow is that of run ``signoff_588750d``: it keeps 0.10 on met3
and met4, and its global route after the tree overflows by about 8,250
tracks, which detailed routing clears. The overflow item stays open:
detailed routing does not start from zero overflow in any flow tried, and
the capacity on met3 and met4 was set true only in the trial flow, which did
not reach the release. The next section tries it in the release flow.

Capacity set true in the release flow
-------------------------------------

Run ``route_capacity``: the release flow's stages from the global route on
(the placement and tree of run ``signoff_efa3ae9``, eight and six threads),
with the routed stages of commit 9c345a7 (the limits pass after the
shift-mode hold repair; the roots of ``reg_clk`` and ``pix_clk`` aligned to
``core_clk``'s mean without the 0.1 ns offset), once with the release
adjustments and once with met3 and met4 at 0. The global route after the
tree, by layer (tracks of overflow):

.. list-table::
   :header-rows: 1

   * - Adjustments (met1, met2, met3, met4)
     - met1
     - met2
     - met3
     - met4
     - Total
   * - 0.20, 0.25, 0.10, 0.10 (release)
     - 3,040
     - 1,638
     - 3,156
     - 417
     - 8,251
   * - 0.20, 0.25, 0, 0
     - 3,059
     - 1,395
     - 0
     - 0
     - 4,454

With their tracks counted true, met3 and met4 carry the same demand (148,807
and 150,919 tracks on met3) without overflow, so the 3,573 tracks there in
the release flow come from the capacity model alone. What remains, about
4,450 tracks on met1 and met2, is demand over the patch line ring, where the
router's own estimate finds up to 136% of what detailed routing can fill
near (1407, 731) um.

The layout routed from the true capacity came out worse at every later stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release adjustments
     - met3 and met4 at 0
   * - detailed route, last violations
     - 0
     - 0
   * - routed repair in functional mode: pins at or over a limit at its end
     - 0
     - 181 (31 past the library's limit, worst by 67%)
   * - ``core_clk`` spread after the routed tree repair, flow's extraction
     - 0.649 ns
     - 0.952 ns
   * - final: slew misses
     - 0
     - 10 (worst 1.17 ns)
   * - final: ``core_clk`` latency, max and spread
     - 5.618 ns, 0.653 ns
     - 5.847 ns, 0.963 ns
   * - final: setup slack at ss, hold slack at ff
     - +0.179 ns, +0.113 ns
     - +0.154 ns, +0.102 ns

The detailed routes of the second layout went round the ring further (slews
of 2.3 to 2.5 ns on nets of the refinement lanes before the repair), and its
limits could not be repaired without losing setup: the last round of the
limits pass was undone at -0.381 ns. A first try of this layout also ran
``repair_design`` in shift mode after the hold repair; blind to the
functional paths there, its 189 buffers on 142 nets took functional setup to
-1.25 ns, so the limits pass runs in functional mode only. The release keeps
0.10 on met3 and met4: setting their capacity true removes the overflow that
the model makes there but gives a layout that misses the skew target and
the slew limit, and the overflow that is real demand stays on met1 and met2.

In the trial flow, the make rule of the global route holds the overflow
table's total to the router's own count, since the router writes no congestion report when it
ends without overflow. With one figure of the table changed, the rule
stopped with ``the global route counts '7168' tracks of overflow, the table
7169``.

.. image:: congestion_release.png
   :width: 600

Congestion after the clock tree in the release flow (run
``signoff_66a75b6``: tree builder, adjustments 0.20, 0.25, 0.10 and 0.10;
yellow and orange: gcells over capacity).

.. image:: congestion_search_stub.png
   :width: 600

Congestion after the clock tree in trial H of run ``clock_distribution``:
designed distribution, adjustments 0.20, 0.25, 0 and 0, and the search stub
in the north half of channel 2.

Search area moved from a stub to the central channel
----------------------------------------------------

Run ``floorplan_stubs``: the flow of commit 9c345a7 from the floorplan on, on
the netlist of run ``signoff_9c345a7``, four and eight threads, with the
south stubs of channels 1 and 2 given one region west. In the floorplan up
to then, the search region, whose wiring is the densest, held the stub of
channel 2 below the west end of its part of the central channel, and the
coarse region that of channel 1 below its own part. The overflow of that
floorplan lay at the search region's stub: by 100 um columns, 1,800 tracks
of vertical overflow in the stub itself (x 1,000 to 1,100 um) and 2,800 of
horizontal overflow in the central channel just east of its mouth (x 1,100
to 1,500 um), of 8,251 in all. In the trials the stub of channel 2 goes to
the coarse region and that of channel 1 to the front region, and the region
edges in the central channel move west, so that the search region takes the
area of its former stub in the central channel. Both moved stubs then stand
below the next region's part of the central channel.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stubs and region edges
     - Placer's utilization of the region (front, coarse, search)
     - Demand (tracks)
     - Overflow after the tree (met1, met2, met3, met4)
   * - release (run ``signoff_9c345a7``)
     - channel 1 to coarse, 2 to search
     - 55%, 65%, 68%
     - 579,918
     - 8,251 (3,040, 1,638, 3,156, 417)
   * - s1
     - channel 1 to front, 2 to coarse, front and coarse edges 175 um west
     - 72%, 57%, 67%
     - 635,532
     - 11,150 (3,817, 2,918, 3,564, 851)
   * - s2
     - the same, front edge 82 um and coarse edge 157 um west, areas kept
     - 56%, 64%, 68%
     - 557,204
     - 2,828 (636, 719, 1,219, 254)
   * - s3
     - as s2, met3 and met4 at their true capacity
     - 56%, 64%, 68%
     - 559,330
     - 958 (477, 481, 0, 0)

In s1 the front region's share of the central channel shrank by more than
its new stub gave (the stub of channel 1 is narrowed by two read data
strips), it was filled to 72%, and the wires grew by a tenth. s2 keeps each
region's area and took the overflow to about a third. The rest of s2 and s3
lies at two mouths: horizontal at x 850 to 1,000 um, at the west end of the
search region's part of the central channel, where the wires of the coarse
region's stub in channel 2 climb into it (patch fetch nets most of all), and
vertical in the narrow stub of channel 3 (y 450 to 700 um).

Both layouts routed clean and were carried to the end of the flow:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - s2
     - s3
   * - setup at ss, hold at ff
     - +0.315 ns, +0.133 ns
     - +0.407 ns, +0.140 ns
   * - ``core_clk`` latency max, spread
     - 5.497 ns, 0.675 ns
     - 5.446 ns, 0.720 ns
   * - hold buffers
     - 3.81%
     - 3.10%
   * - slew misses
     - 0
     - 0

s3 misses the 0.7 ns spread of the clock tree check, so the release takes
s2: the floorplan of commit f8451a7, with 0.10 kept on met3 and met4. A
repeat of s2 at eight threads from the floorplan on gave the same figures.
Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the s2 layout
passed, with setup +0.819 ns and hold +0.125 ns.


.. image:: congestion_stubs.png
   :width: 600

Congestion after the clock tree with the stubs of channels 1 and 2 moved one
region west (run ``signoff_f8451a7``, the same layout as trial s2; adjustments 0.20, 0.25,
0.10 and 0.10; yellow and orange: gcells over capacity). Set beside the map
of the former release above, the crowding in the stub of channel 2 and east
of its mouth is gone; what remains stands at the west end of the search
region's part, where the wires of the coarse region's stub in channel 2
climb into the central channel, and at the top of the narrow stub of
channel 3.

Search region areas and routability-driven placement
----------------------------------------------------

Run ``overflow_regions``: the flow of commit 3e4bb0d from the floorplan to the
global route, on the netlist of run ``signoff_f8451a7``, four threads, with
met3 and met4 at their full capacity as in trial s3 above (958 tracks, 489 of
them in the central channel and 446 in the stub of channel 3). Each trial
changes the search region's boxes, another region's edge or the placement.
Overflow is that of the global route after the tree; the fill is the
placer's utilization of the search region; the tree is the flow's estimate
of ``core_clk``'s latest sink at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against s3
     - Search fill
     - Overflow (central channel; crowded stubs)
     - Tree (ns)
   * - v1
     - stub of channel 3 cut to 300 um
     - 69.7%
     - 3,411 (3,106)
     - 4.72
   * - v2, v3
     - v1 with the west end of the search region's part (x 777 to
       984 um) held to 45% or 35% during global placement
     - 74.6%, 75.6%
     - 4,385 (3,757), 5,094 (4,824)
     - 5.06, 4.63
   * - w1
     - a 300 um search stub in the north half of channel 2
     - 65.4%
     - 4,137 (2,854; north half of channel 2 872)
     - 5.27
   * - w2
     - the south stub of channel 4 at 600 um
     - 64.7%
     - 1,338 (81; channel 4 south 993, channel 3 200)
     - 4.85
   * - w3
     - w1 and w2
     - 62.4%
     - 5,488 (3,492; channel 2 north 1,185, channel 4 south 619)
     - 4.86
   * - x1, x2, x3
     - the north stub of channel 4 up to the register region; with the
       stub of channel 3 at 450 um (x2) or the south stub of channel 4 at
       600 um (x3)
     - 66.4%, 67.3%, 63.3%
     - 3,982, 2,822, 2,449 (2,929, 2,658, 1,913)
     - 4.87, 7.33, 7.19
   * - r1
     - routability-driven global placement
     - 67.9%
     - 852 (265; channel 3 557)
     - 7.59
   * - r2
     - r1 with the route adjustments set before placement
     - 67.9%
     - 954 (203; channel 3 713)
     - 7.64
   * - r3
     - r1 and w2
     - 64.7%
     - 1,678 (81; channel 3 813, channel 4 south 723)
     - 4.99
   * - q3, q4, q5
     - r1 (q4: r2) with the stub of channel 3 at 300 um; q5 adds a 300 um
       stub in the north half of channel 3
     - 69.7%, 69.7%, 68.3%
     - 4,051, 4,272, 6,251 (3,809, 4,050, 4,014; q5: channel 3 north 1,241)
     - 7.07, 4.91, 4.74
   * - y1, y2
     - front and coarse region edges 53 and 96 um further west, so that
       front and coarse start at 60% and search at 57%; y2 also
       routability-driven
     - 64.4% (coarse 69.1%)
     - 5,111, 5,174 (3,839, 3,729)
     - 7.22, 4.88

The search region is at its limit. Its cells fill 60% of its boxes at the
floorplan, the limit of the region table, and 68% in global placement. Each
trial that took area from it crowded the central channel (v1, q3, q4), and
each that added area crowded the place where the area was added: the mouth of
channel 2 at the west end of the search part (w1), the mouth of a deep south
stub in channel 4 (w2, r3), where the shared write bus of two banks runs, and
the AXI4 traffic in the north half of channel 3 (q5). Moving area from the
front and coarse regions crowded their own parts of the central channel
(y1, y2). The stub of channel 3 holds about 780 cells of the refinement
lanes, whose operands come from the patch line ring in the central channel,
so its vertical wires crowd its top.

Routability-driven placement spread the central channel (203 to 265 tracks
there) but pushed cells into the stub of channel 3, so the total stayed near
900. In r1 and r2, as in x2, x3, q3 and y1, all three trees that the flow
builds (one at each leaf slew aim) came out in the tree builder's deep form,
with paths of 15 to 36 levels and 7.1 to 9.1 ns at ss by the estimate, and
the flow then has no tree of the shallow form (paths of 9 to 14 levels, 4.6
to 5.0 ns) to choose.
No trial took the overflow to zero, and none was carried further; the
release floorplan stays.

Router rounds
-------------

Run ``router_rounds``: the global routes of the placement and tree of run
``signoff_f8451a7`` with more rounds. With ``-allow_congestion`` the router
ends at the first round in which every gcell edge has free tracks: in the
release run that was round 22 of 50, with each round still taking about 100
tracks off (3,143, 3,062, then 2,828). Without it the router goes on until
its rounds stop gaining, and it ended by itself after 43 to 47 rounds of
the 150 allowed. Trials z1 and z2 changed the global route stage alone (six
threads) and ran on to the final layout; z4 also changed the global route of
the routing stage (eight threads). Figures are from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - met3, met4
     - Overflow after the tree
     - Overflow before detailed routing
     - Setup at ss, hold at ff (ns)
     - ``core_clk`` max, spread (ns)
     - Hold buffers
   * - release (run ``signoff_f8451a7``)
     - 0.10
     - 2,828
     - 2,759
     - +0.315, +0.133
     - 5.497, 0.675
     - 3.81%
   * - z1
     - 0.10
     - 2,100
     - 2,537
     - +0.369, +0.140
     - 5.143, 0.726
     - 2.73%
   * - z2
     - 0
     - 708
     - 1,018
     - +0.991, +0.133
     - 5.410, 0.681
     - 3.13%
   * - z4
     - 0
     - 708 (met1 399, met2 309)
     - 987
     - +0.311, +0.123
     - 5.389, 0.662
     - 3.16%

Every route ended with all gcell edges holding free tracks; what is left is
overflow against the reserve on met1 and met2, at the same two places, the
west end of the search region's part (127% of what detailed routing can
fill, by the router's own estimate) and the top of the stub of channel 3.
Detailed routing ended without violations in every trial. z1 missed the
0.7 ns spread, as s3 had; z2 and z4 held it. Sign-off's ``slack``,
``electrical`` and ``clocks`` checks on the z2 layout passed, with setup
+1.305 ns and hold +0.128 ns. The flow takes z4's settings (commit 8058a27):
met3 and met4 at full capacity, and both global routes without
``-allow_congestion``, up to 150 rounds.

.. image:: congestion_rounds.png
   :width: 600

Congestion after the clock tree in run ``signoff_8058a27`` (the same layout
as trial z4; adjustments 0.20 and 0.25 on met1 and met2, none on met3 and
met4; yellow and orange: gcells over the adjusted capacity). What remains
stands at the west end of the search region's part of the central channel
and at the top of the stub of channel 3.

Supply straps, routability and the routes kept for detailed routing
-------------------------------------------------------------------

Run ``supply_straps``: global routes of the placement and tree of run
``signoff_8058a27`` with parts of the power grid taken out of the database
(four threads), then the flow from the floorplan on, on the netlist of that
run, at three placement draws (``place_seed`` 1, 2 and 3; three to eight
threads). Figures are the router's and the flow's own.

The cause that the earlier runs missed is in the power grid. Every met4
strap, a pair every 40 um over the whole central channel, joined each cell
rail by a met1-to-met4 via stack. Its met2 pad (1.6 by 0.48 um) takes about
five met2 tracks under the strap at every row, and its met3 pad blocks the
met3 tracks along the rail where it crosses the strap: 13,288 such stacks in
all. The grid carried far more than it had to, at 0.018% of IR drop against
the specification's 3%. Taken out of the database, the stacks gave the
global route these figures after the tree:

.. list-table::
   :header-rows: 1

   * - Grid
     - met2 capacity
     - met3 capacity
     - Overflow (met1, met2)
   * - release: a pair every 40 um, each joined to every rail
     - 358,975
     - 366,009
     - 708 (399, 309)
   * - stacks left off every other pair
     - 375,718
     - 384,905
     - 367 (236, 131)
   * - stacks left off three pairs in four
     - 383,893
     - 392,931
     - 343 (185, 158)
   * - straps over the macro columns removed, channels keep theirs
     - 375,575
     - 382,639
     - 220 (81, 139)
   * - one pair in each vertical channel and edge strip
     - 383,479
     - 391,928
     - 390 (155, 235)
   * - the same, with a pair in the middle of each macro column
     - 381,911
     - 390,482
     - 322 (133, 189)
   * - no stack but one edge strip's (capacity bound, rails unfed)
     - 391,383
     - 401,265
     - 35 (29, 6)

The capacity grows with every stack removed, but the router's end point does
not follow it closely. With its timing weights off the same routes ended at
728, 33 and 285 tracks for the release grid, the one-pair grid and the bound,
so that a difference of a few hundred tracks between two such routes is
within the router's scatter. The grid of commit d00ecb4 keeps one pair in
each vertical channel and edge strip, running the whole core height, and no
straps over the macro columns. The rails of the central channel are fed from
the channels, at most about 260 um away. Sign-off's ``ir`` check on the
layout of trial k1 read 0.176% (3.18 mV) of drop, and its current files gave
these worst currents against the technology LEF's average limits:

.. list-table::
   :header-rows: 1

   * - Segment
     - Release grid
     - New grid
     - Limit
   * - met1 rail
     - 0.028 mA
     - 0.065 mA
     - 1.34 mA (2.8 mA/um at 0.48 um)
   * - met1-to-met4 stack
     - 0.029 mA
     - 0.079 mA
     - 1.45 mA (five cuts at 0.29 mA)
   * - met4 strap
     - 0.774 mA
     - 0.774 mA
     - 10.9 mA (6.8 mA/um at 1.6 um)
   * - via4 at an SRAM ring
     - 1.274 mA
     - 1.274 mA
     - 2.49 mA

In release run ``signoff_5913fb1`` the drop was 0.10% (1.79 mV), with
0.046 mA at worst on a rail and 0.050 mA in a stack. Current density is read
here from sign-off's files; no check of the project judges it.

What the grid leaves is placement demand at the two known places. Across
the central channel at x = 938 um the routes after the tree cross 884 times,
against 580 to 820 in the rest of the search region's part. 92 of these
crossings are nets between the coarse region's part of the central
channel (west of x = 777 um) and its stub in channel 2, which pass through
the west end of the search region. The stub of channel 3 holds about 760
cells of the refinement lanes and 200 of the ring, whose wires leave it at
its top. Routability-driven placement spreads both, and the detailed route
now follows the routes that the global route stage leaves after its repair
(``4_groute_repaired.guide``), whose overflow the stage reports, in place of
a fresh global route that ended elsewhere. Flow trials, with the overflow
after the tree, after the repair on the global routes, and ahead of the
detailed route (a fresh route, or the repaired routes where kept):

.. list-table::
   :header-rows: 1

   * - Flow
     - Draw
     - After the tree
     - After repair
     - Ahead of detailed routing
     - ``core_clk`` latest (ns)
     - Setup at ss (ns)
   * - release grid and flow (commit ea41d54)
     - 1, 2, 3
     - 708, 3,866, 3,364
     - 888, 4,820, 4,431
     - 987, 6,381, 5,447
     - 5.389, 6.107, 8.778
     - +0.311, +0.136, +0.469
   * - new grid (k1)
     - 1, 2, 3
     - 285, 1,632, 583
     - 276, 2,979, 960
     - 125, 3,561, 1,499
     - 5.344, 8.586, 8.288
     - +0.739, +0.152, +0.047
   * - new grid, routability-driven placement (k2)
     - 1, 2, 3
     - 46, 569, 1,401
     - 4, 1,436, 2,631
     - 574, 1,819, 1,219
     - 5.222, 5.660, 5.868
     - +0.717, +0.415, +0.810
   * - k2, detailed route on the repaired routes (k4, commit 385a74e)
     - 1
     - 46
     - 4
     - 4
     - 5.183
     - +0.482
   * - k1 with the stub of channel 3 at 450 um (k3)
     - 1
     - 1,025
     - 1,485
     - 2,053
     - 5.655
     - +0.352
   * - k4 with met4 straps of 1.2 um (k6)
     - 1
     - 313
     - 271
     - 271
     - 5.579
     - +0.833

On every draw the new grid took the overflow to 13 to 56% of the release
grid's figures. Routability-driven placement lowered it on two draws
of three and raised it on the third; on all three its trees came out in the
tree builder's shallow form (5.2 to 5.9 ns), where two of three draws on the new
grid without it got deep trees (8.3 and 8.6 ns). Keeping the repaired routes gives the
detailed router the routes whose overflow is reported; a fresh route of the
same layout ended at 574 tracks against their 4. A shorter stub in channel 3
and narrower straps both came out worse. The flow takes k4 (commits d00ecb4
and 385a74e). Detailed routing ended without violations in every trial.

The flow's overflow figures are now checked against the router's log. With
one figure of the repaired table raised by one, the rule stopped with
``FAIL  overflow after repair: the router counts 4 tracks, the table 5``.
The floorplan check read chain 6 of the k4 placement as 158 flip-flops: its
tracer did not follow an inverting buffer (``bufinv_8``) that repair had put
on a scan path, so it counts ``bufinv`` as an inverter since commit 38d2861.

What stays open: the overflow depends on the draw. The same flow leaves 1,436
and 2,631 tracks ahead of detailed routing on draws 2 and 3, and the release
draw leaves 4 tracks on four gcell edges, three of them in the columns of the
channel straps in the stubs of channels 3 and 4. The central channel's
crossing at the coarse region's stub is a floorplan matter that no trial has
removed.

.. image:: congestion_straps.png
   :width: 600

Congestion after the clock tree in run ``signoff_5913fb1`` (met4 straps in
the vertical channels and edge strips only, routability-driven placement;
yellow and orange: gcells over the adjusted capacity). What remains stands
in the stub of channel 3; the central channel is clear.

Placement draws
---------------

Run ``placement_draws``: the flow of commit 6a3f96f from the floorplan of run
``signoff_5913fb1`` at six placement draws (``place_seed`` 1 to 6), the
router's routability estimate of each placement (a global route of a copy
without timing, before the clock tree), and trials from the floorplan, the
placement or the tree on, at two to four threads. Figures are the flow's.

The release figure of 4 tracks rests on a favourable draw. The router's
estimate of the placements, with the tracks demanded beyond 115% of what
detailed routing fills with ease, and the routes of the flow on each draw:

.. list-table::
   :header-rows: 1

   * - Draw
     - Beyond 115% (tracks)
     - Die above 100%
     - Tightest area (um)
     - After the tree
     - Ahead of detailed routing
     - ``core_clk`` latest (ns)
   * - 1 (release)
     - 51
     - 5%
     - (1380, 897), 114%
     - 46
     - 4
     - 4.83
   * - 2
     - 394
     - 9%
     - (41, 1049), 129%
     - 569
     - 1,143
     - 4.94
   * - 3
     - 321
     - 7%
     - (566, 1049), 161%
     - 1,401
     - 2,216
     - 4.98
   * - 4
     - 1,367
     - 9%
     - (2111, 676), 136%
     - 435
     - 708
     - 7.69
   * - 5
     - 1,031
     - 8%
     - (566, 1049), 161%
     - 1,060
     - 1,389
     - 5.01
   * - 6
     - 1,555
     - 9%
     - (566, 1049), 141%
     - 504
     - 638
     - 7.49

The routes ahead of detailed routing are those of commit 6a3f96f, whose
route after the repair has as many rounds against overflow as the first
route (150 in place of 50). That took draws 2 and 3 from 1,436 and 2,631
tracks to 1,143 and 2,216 and left the release draw's routes unchanged. Two
draws of six got the tree builder's deep form (7.5 and 7.7 ns), with 2,587
and 3,444 hold buffers after the tree against 666 on the release draw.

The draws differ in three ways. First, the search region settles in one of
two arrangements: the refinement lanes in the stubs of channels 3 and 4 and
at the east end (draws 1, 4, 5, 6), or the patch fetch in the stubs and the
lanes spread along the central channel (draws 2 and 3). Second, the bottom
left corner of bank 0 at the north mouth of channel 1, where the gcell row
above y = 1048.8 um is nine tenths macro and holds the read port's chip
select pin, with its clock pin just above, is the tightest place in three
draws. Third, the
clock trees differ: 315 mm of tree wire and 2,289 leaf buffers on draw 1,
450 mm and 3,071 to 3,438 on draws 2 and 3, with twice the hold buffers.
Detailed routing ended clean on every draw that was routed (draws 1 to 3,
on the routes of the former 50 rounds), but began with 10,362 violations on
draw 1 against 28,971 and 34,479 on draws 2 and 3, and took 30 s against
3.4 and 6.4 minutes.

Changes tried against the spread, each with its reason, over three draws
(overflow ahead of detailed routing, draws 1, 2 and 3) or six (mean tracks
beyond 115% in the router's estimate of the placement, 787 for the flow):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Result
   * - the refinement lanes in a region of their own (east end, a band
       along the bottom of the central channel and the stubs of channels 3
       and 4), both parts at 60%
     - fix the better arrangement
     - 3,105 (deep tree), 578, 670; estimate 1,139 to 1,993 on three draws
   * - the same with five leaf slew aims, and the coarse region ending at
       the mouth of channel 2 with its stub given to the patch fetch
     - take the coarse region's stub traffic out of the search region
     - 1,980, 924, 5,249 (deep tree)
   * - five leaf slew aims in place of three
     - more chances of the shallow tree
     - 317, 1,436, 2,631 (draw 1 took another shallow tree)
   * - sink clusters bounded (12 sinks and 50 um, or 16 and 80)
     - fewer, steadier leaves
     - 359, 2,972, 2,931 and 274, 803, 2,735, with more leaves, not fewer
   * - one cut in each level of the rail-to-strap stacks, with five aims
       and 150 rounds after the repair
     - free the met2 tracks under the channel straps, where three of the
       release's four edges lie (0.08 mA a stack against 0.29 mA a cut)
     - 297, 1,138; draw 3 stopped in global route at bank 0's corner
   * - the placer's routability aim at 0.9 of the capacity, also with a
       density cap of 0.85
     - room for what the tree and the repairs add
     - 471, 1,539, 797 and 142, 2,018, 2,249; estimate 977
   * - the north macro row 1.48 um lower, so that the bottom edges stand
       just below a gcell row
     - the corner of bank 0
     - estimate 927
   * - placement without timing
     - spread the search region
     - estimate 48,176
   * - global route without timing
     - shorter detours are not needed
     - 420, 1,328, 2,766
   * - design repair on the global routes at 20% of each slew limit and
       10% of each load limit, and hold at 0.1 ns
     - fewer buffers after the first route
     - 27, 887, 2,135, and hold 0.1 ns at ff on the global routes

No change lowered the overflow on every draw, and none came near zero on
more than one. The flow keeps its placement and tree settings and takes the
longer route after the repair. What stays open: the overflow ahead of
detailed routing is 4 tracks on the release draw and 638 to 2,216 on the
other five, and two draws in six get a tree of 7.5 ns or more. The global
router also counts met3 and met4 at a closer pitch than their tracks once the
first rounds leave overflow (met4 from 259,013 to 388,362 tracks on draw 2),
and the detailed router uses it: 19 in 20 of the release's met4 wires
longer than 10 um stand off the 0.92 um track grid. Overflow figures of this record and the
earlier ones are against that capacity.

Layer relief
------------

Run ``layer_relief``: the global route stage of commit 217ed2c on the
placement and tree of run ``signoff_6a3f96f`` (draw 1, eight threads) and on
those of run ``placement_draws`` (draws 2 to 6, two to four threads), with
and without the bound on the nets that the relief moves; detailed routing of
draws 1 to 3; the routed stages of draw 1 and sign-off's ``slack``,
``electrical``, ``clocks`` and ``ir`` checks on its layout (trial L1); and
three other ways to the last tracks, tried on draw 1 first. Figures are the
flow's and sign-off's.

The routes that the release draw kept for detailed routing overflowed by one
track at each of four gcell edges. The router's report gives, for each edge,
its capacity and usage summed over the layers of the edge's direction (met2
and met4 for these upright edges):

.. list-table::
   :header-rows: 1

   * - Gcell (um)
     - Capacity
     - Usage
     - Net moved
     - Its run on met2 across the edge (um)
   * - (1559.4, 476.1), channel 3, strap column
     - 15
     - 15
     - ``net15003``
     - 89.7
   * - (1559.4, 483.0), channel 3, strap column
     - 15
     - 15
     - ``net2319``
     - 82.8
   * - (2035.5, 593.4), channel 4
     - 22
     - 21
     - ``net12086``
     - 400.2
   * - (2076.9, 669.3), channel 4, strap column
     - 14
     - 12
     - ``net9773``
     - 262.2

At every edge the usage fits the capacity of both layers together: the
track over is met2's, past its 25% reserve, where met4 had a free one. The
router's layer assignment left the wire on the lower layer, and its rounds
against overflow, which reroute nets in the plane, did not move it. The
flow's global route stage now ends with a layer relief (commit 217ed2c): for
each overflowing edge it moves the net that crosses the edge on the lower
layer (met1 across, met2 upright) in the longest run to met3 and met4, and
routes the moved nets again. On the release draw one round moved the four
nets above and left no overflow. Against release 1.4 (run
``signoff_6a3f96f``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layer relief (trial L1)
   * - Overflow after the tree (tracks)
     - 46
     - 46
   * - Overflow after the repair on the global routes
     - 4
     - 4
   * - Overflow ahead of detailed routing
     - 4
     - 0
   * - Detailed route: first-pass and last violations
     - 10,362 and 0
     - 10,326 and 0
   * - Setup at ss, hold at ff (sign-off, ns)
     - +1.102, +0.136
     - +0.984, +0.139
   * - ``core_clk`` mean arrival at its port registers at ss, clock skew
       (sign-off, ns)
     - 5.026, 0.924
     - 4.864, 0.935
   * - Sign-off ``electrical``, IR drop
     - pass, 0.099%
     - pass, 0.100%

The relief was also run without a bound on the other five draws, one net
for each overflowing edge in each of four rounds. It lowered their overflow
by a quarter to a half, with diminishing returns, and it broke detailed
routing on both draws that were routed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Ahead of detailed routing, without relief
     - After rounds 1, 2, 3 and 4
     - Nets moved
     - Detailed route
   * - 2
     - 1,143
     - 688, 564, 537, 515
     - 1,902
     - 814 violations left after 8 rounds (18 minutes)
   * - 3
     - 2,216
     - 1,381, 1,329, 1,313, 1,265
     - 3,354
     - 39,473 violations left; the router stopped after two starts
   * - 4
     - 708
     - 430, 375, 338, 306
     - 1,308
     - not routed
   * - 5
     - 1,389
     - 1,117, 1,036, 970, 892
     - 1,637
     - not routed
   * - 6
     - 638
     - 542, 501, 493, 480
     - 986
     - not routed

Without the relief, draw 3's routes of the same flow routed clean in 5.9
minutes (34,312 first-pass violations). Thousands of nets held to met3 and
met4 need a via stack at each of their pins, and these crowd the cells' own
met1 and met2. The relief is therefore bounded: it moves at most 50 nets in
all, and a round that would pass the bound is not run. On draws 2 to 6 the
first round would move 446 to 1,442 nets, so the relief leaves them as they
were (draw 4 checked: ``504 nets to move at 708 tracks, past the bound of
50 nets; the overflow stays``).

Three other ways to the last tracks were tried on the release draw first:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the cells within one gcell of the overflowing gcells spaced by one
       site on either side (43 cells) and legalized again, their nets routed
       again
     - 4 to 1 track; the last edge, in the strap column of channel 3,
       carries 15 nets through and kept its track
   * - the same at two sites or wider (50 to 160 cells), each step as a
       trial taken back where it did not gain
     - 6 and 5 tracks kept as steps; taken back, the router did not return
       to its earlier state: the same step that gave 1 track gave 314 after
       a step had been taken back, so trials cannot steer the global router
   * - a reserve of 20% on met2 in place of 25% (12 tracks of 15 in place
       of 11)
     - after the tree 46 to 5, ahead of detailed routing 4 to 6; draws 2
       and 3 627 and 2,097 (from 1,143 and 2,216), then mostly on met1
       across the central channel at x = 900 to 1000 um

The detailed router fills more than the reserve leaves where it must: on the
routed layout of run ``signoff_6a3f96f`` it crossed more than 11 met2 wires
at 1,021 gcell edges, 13 or more at 555, and all 15 tracks at some, without
a violation (wire segments on met2 crossing each gcell boundary, counted
from the routed DEF). The earlier runs above showed that routing without the
reserve cost detours and violations in detailed routing, so the flow keeps
it.

What stays open: the relief takes the release draw's four tracks to zero,
but the other five draws of the same flow keep 638 to 2,216 tracks ahead of
detailed routing, which no bounded relief cures and a mass relief makes
worse. A later netlist or placement is likely to land there; detailed
routing ended clean on every such draw that was routed without the relief.

.. image:: congestion_relief.png
   :width: 600

The stubs of channels 3 (left) and 4 (right) between y = 420 and 740 um,
with the congestion markers of the routes after the repair on the release
draw (yellow: one track over the reserve), as the routes of run
``signoff_6a3f96f`` left them; the placement is that of run
``signoff_217ed2c``, which is the same. Blue lines are the met4 straps,
red cells ``u_refine``. After the relief the router leaves no marker, so the
map after is empty. The picture is drawn by ``scripts/layout_picture.py``
with its window option (``-rd window=1470,420,2150,740``).
