Overflow, setup and clock-pin slew on the placement draws
=========================================================

Run ``draw_margins``: where the global-route overflow of release 1.9 comes
from, the changes tried against it at the global route on placement seeds 1
to 5, and the two misses of release 1.9's draws that the routed repairs can
reach: setup on draw 3 and the clock-pin slew on draw 4. Every trial starts
from release 1.9's netlist and flow (commit 8050606) and changes only what
its row says. Trials ran at four threads, each into its own folder.
Sign-off figures come from ``signoff run signoff/icecap_me.toml -D
layout=DIR --only slack,electrical,clocks,routing`` on the trial's final
layout, each into its own folder. The flow of release 1.10 (commit d51f704)
on the five draws is at the end.

Where the overflow of release 1.9 stands
----------------------------------------

On the release draw (run ``signoff_8050606``) the routes kept for detailed
routing exceed the adjusted capacity by 704 tracks on 587 gcell edges, 487
of them in the central channel. The overflow lies in upright bands of the
search region just west of the mouths of channels 2 and 3 (x 881 to 1000
um and 1346 to 1505 um), horizontal (met1) and upright (met2); met3 and met4
have none. Release 1.8's flow kept 135 tracks on the same seed, 80 of them
in the central channel.

.. image:: congestion_central_19.png
   :width: 600

The central channel from x = 800 to 1650 um on the release draw of 1.9
(global route after the repair), cells coloured by unit
(``u_patch_fetch`` purple, ``u_refine`` red), the overflowing gcells
yellow; the white upright strips are the mouths of channels 2 (left) and 3
(right).

What the measurements read (``scripts/cut_demand.py``,
``scripts/route_usage.py`` and queries of the global-route databases of
runs ``signoff_37104c8`` and ``signoff_8050606``, the same seed):

- **Nets at the overflowing edges.** On both releases an overflowing edge
  carries about 19 nets: 1.5 clock nets, 0.75 clock-gate enables, 0.4 scan
  enables and 16 other signals. The share of each kind is the same in both
  releases; 1.9 has five times as many such edges.
- **Wire in the central channel** (guides of the routes kept for detailed
  routing): 2.562 m in 1.8, 2.609 m in 1.9 (+1.8%). The clock-gate enables
  grew by 33 mm and the scan enables by 17 mm (the gate copies take both),
  the gated clock nets shrank by 40 mm, the spine, segment and tap nets grew
  by 4.5 mm, other signals by 13.5 mm.
- **Cuts.** Across x = 900 um the netlist has 899 nets with pins on both
  sides (772 in 1.8); the register file's nets among them went from 51 to
  98, since its staged and committed configuration now stands with the line
  counter at the west end and every unit reads it. The horizontal routes
  across that cut are 366 on met1 and 446 on met3 over 50 gcell rows (345
  and 436 in 1.8).
- **Cell density.** In 34.5 um squares, 78 squares are over 90% filled by
  cells after the repair (41 in 1.8). The clock cells grew from about 61,500
  to 75,900 um2 (the gate copies), all placed after the global placement.
- **The router's own reading** (GRT-9011/9012): 11.7% of the die asks for
  more than detailed routing can fill, up to 127% to 132% near x = 1408 um.
- **Detailed routing against the global capacity.** At the 587 overflowing
  gcells of the release layout the detailed routes use at most the global
  capacity in 395, and at most 0.96 of it in half of them; 90% stay within
  1.11 of it. The detailed router moves wires out of those gcells, so the
  20% met1 reserve is not what it leaves unused there.

The overflow follows demand that grew by a few percent in a channel already
at the router's limit: the same flow gives 697 to 2,572 tracks on five
seeds, a spread larger than any change below.

Changes tried at the global route
---------------------------------

Each from the floorplan through the global route stage on seeds 1 to 5.
Overflow after the tree and ahead of detailed routing, in tracks; GR setup
is the flow's worst slack at ss on the global routes. "stops" is a stage
that ended with the router's GRT-0232 (congestion too high, edges without
free tracks after the repair's route) or, for the release flow's seed 5,
with the stage's overflow check, which the GRT-9014 warning left without a
total (``tools/route_overflow.py`` now names that case).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and reason
     - Overflow, seeds 1 to 5
     - GR setup, seeds 1 to 5 (ns)
   * - release 1.9
     - none
     - 967/704, 783/883, 1547/2572, 698/697, 1516/stops
     - +0.418, +0.279, -0.219, +0.516, -0.992
   * - PA
     - the global placement reads the router's layer adjustments (met1
       20%, met2 25%), so that its room for routes is judged against the
       capacity the router allows
     - 400/728, 563/554, 774/1128, 555/525, 1607/stops
     - +0.415, +0.282, +0.089, +0.767, -
   * - PR
     - routability-driven placement aiming at 90% of the routes' capacity,
       for the clock cells and nets that come after it
     - 744/730 (seed 1)
     - +0.320
   * - L
     - PA and the load-slew repair at the end of the tree stage, so that the
       repair's buffers are in the first full route
     - 418/659, -, 2136/2105, -, -
     - +0.337, -, -0.351, -, -
   * - P
     - each datapath stub below its own region's part of the central
       channel (front: west strip; coarse: channel 1; search: channels 2,
       3 and 4), region edges moved to keep every region's area (run
       ``draw_routability``, trial P, on the new clock distribution)
     - 1385/stops, 610/593, 660/814, 1107/1094, 1198/1168
     - -, +0.398, +0.348, +0.214, +0.360
   * - PP
     - P and PA
     - 1136/1439, 725/707, 919/917, 44/289, 1046/1077
     - +0.039, +0.014, +0.355, +0.481, +0.440
   * - clock layers
     - clock nets allowed on met1 to met4 in place of met3 and met4, so
       that the leaf and gate copy nets need not take the upper layers'
       horizontal tracks
     - 1452/1250, -, 1192/1159, -, -; ``core_clk`` at the global route
       3.286/0.556 and 3.346/0.647 ns (release 1.9: 3.124/0.428,
       3.265/0.588)
     - +0.403, -, +0.256, -, -
   * - critical nets
     - the first full route without timing weights
       (``-critical_nets_percentage 0``), on the placements of release 1.9
       and PA
     - seed 1: 967 to 854 after the tree; PA seed 3: 774 to 610
     - -

The load-slew repair on the global routes inserts 1,016 to 1,361 buffers in
the trials read (657 to 1,091 slew and 219 to 641 fanout misses, among them
the scan enables that the gate copies load), and the hold repair 825 to 898
buffers. On PA's seed 1, with an incremental route after each
repair step, the overflow went 400 (after the tree), 384 (antenna repair),
597 (load-slew repair), 581 (setup), 598 (hold) and 567 at the end, against
728 with the flow's single route after all repairs: the load-slew repair's
buffers make most of the rise. With that repair moved to the tree stage
(L), the stage on the global routes still found about 1,000 buffers to add,
from the routes' longer wires.

No change holds across the draws. Clock nets on every layer made seed 1
worse and the clock later on both seeds tried. PA lowers the overflow on seeds 2, 3 and
4 and the setup miss of seed 3 at the global route, but on seed 5 the
route after the repair ends with edges without free tracks. P and PP move
the overflow between seeds. Every trial leaves 289 tracks or more on every
draw it ran on. The flow of release 1.10 keeps release 1.9's placement and
regions, and the overflow target stays open (Release notes, Known
weaknesses).

Setup on draw 3 and the clock-pin slew on draw 4
------------------------------------------------

**Setup.** On draw 3 of release 1.9, sign-off read -0.195 ns at ss from
``u_line_counter.group_data[25]`` to the write data pin of ring bank 7 at
the east end: a one-way path of 2.3 mm through 17 repeaters of the
load-slew repair, each 0.3 to 0.9 ns. The flow's own timing of the same
final layout read +0.118 ns, so its routed repairs, held to 0.1 ns, saw
nothing to do. On the other routed draws the flow read lower than sign-off
(release draw +0.825 against +1.172, draw 2 +0.935 against +1.118, draw 4
+1.030 against +1.167). The largest gap the flow missed by is 0.31 ns, and
the release targets +0.5 ns at sign-off, so the routed repairs now keep
0.85 ns at ss by the flow's extraction.

**Clock-pin slew.** On draw 4 sign-off read 154.8 ps at the typical corner
at the pins of ``core_clk_leaf_1213``, whose slowest pin read 0.231 ns at ss
by the flow's extraction after the last repair; the split, at 0.23 ns,
came before the repairs that slowed it. Comparing each leaf's slowest clock
pin by sign-off's typical-corner parasitics with the same pin by the flow's
ss extraction, over the 2,069 to 2,153 leaves of the final layouts of draws
2, 3 and 4 with a pin over 0.15 ns at ss: the typical slew is 0.503 to 0.674
of the ss slew (median 0.586 to 0.588). At 0.674, 150 ps is 0.223 ns at
ss; the split now acts from 0.215 ns, leaving 5 ps for the repairs after it.

Both on the routed databases of release 1.9's draws (the routed repairs
redone from ``5_route.odb``; 0.8 ns setup margin and the split at 0.215 ns):

.. list-table::
   :header-rows: 1

   * - Draw
     - Leaves split (1.9)
     - Flow setup at ss (1.9) (ns)
     - Sign-off setup at ss (1.9) (ns)
     - Clock pins at tt (1.9) (ps)
     - ``core_clk`` latest / spread (ns)
     - Hold buffers
   * - 1
     - 58 (18)
     - +0.894 (+0.825)
     - -
     - -
     - 3.135 / 0.505
     - 1.05%
   * - 2
     - 133 (42)
     - +0.831 (+0.935)
     - +0.992 (+1.118)
     - 134.6 (143.0)
     - 3.259 / 0.588
     - 1.06%
   * - 3
     - 132 (59)
     - +0.905 (+0.118)
     - +0.597 (-0.195)
     - 148.4 (149.2)
     - 3.476 / 0.612
     - 1.44%
   * - 4
     - 119 (43)
     - +0.908 (+1.030)
     - +1.049 (+1.167)
     - 133.5 (154.8)
     - 3.215 / 0.579
     - 1.17%

On draws 2, 3 and 4 sign-off's four checks passed; draw 1 was not signed
off in this trial (the release run is that draw). Draw 3 kept 0.597 ns at
sign-off where the flow read 0.905 ns: the same 0.31 ns gap, which the
flow's 0.85 ns allows for.

With those two settings committed (commit d1d10f5, 0.85 ns), ``make draw``
on draw 3 kept +0.590 ns at sign-off but read 151.0 ps at the clock pins of
``core_clk_leaf_2164`` at the typical corner (2 pins). That leaf is the
second half of a split: a ``clkbuf_4`` over two registers 168 um apart, at
0.254 ns at ss on the final layout. The split acts once, in the repair stage,
and the leaves it makes and the repairs after it are not judged again. The
last repair stage now gives a leaf whose clock pin is still over 0.215 ns at
ss the smallest larger size that brings it within, or its largest, and
routes its nets again (commit d51f704). Redone from draw 3's
``5_eco_shift.odb``, it resized 17 leaves and counted 6 still over; on the
final layout 7 leaves stay over 0.215 ns, at 0.215 to 0.220 ns (six of them
``clkbuf_8``, the largest size), and sign-off read 135.8 ps at the clock pins, setup
+0.588 ns, and passed its four checks.

The flow of release 1.10 on five draws
--------------------------------------

``make draw DRAW_SEED=N DRAW_DEPTH=signoff`` ran the flow of commit d51f704
on seeds 2 to 5, four threads each, each into its own folder; the layouts
of seeds 2 to 4 were built first with ``make PNR_DIR=build/draws/seed_N
PNR_PLACE_SEED=N final`` and signed off after the release run's sign-off,
one at a time. Seed 1 is the release draw: its row is read by the same
generator (``scripts/draw_row.py``) from the build of run ``signoff_d51f704``
and that run's sign-off report. Seed 5 stopped in the global route stage,
whose check now says why: ``FAIL  overflow: ... the route after 'global
route: after repair' left 1 gcell edges with more wires than free tracks
(GRT-9014) and the router gave no overflow total``. Its row is written by
the same generator from the stage's log and tables. The tables are written
by ``make draw-table`` (``scripts/draw_table.py``).

.. include:: draw_table_d51f704.rst

Up to the global route every draw is the same as with release 1.9's flow.
Against the targets of the release:

.. list-table::
   :header-rows: 1

   * - Target
     - Met on
     - Missed on
   * - no global-route overflow ahead of detailed routing
     - none
     - every draw: 704, 883, 2,572, 697 and 1,514 tracks on seeds 1 to 5
   * - setup at ss at least +0.5 ns (sign-off)
     - seeds 1 to 4 (+1.252, +0.998, +0.588, +1.282)
     - seed 5 not routed (-0.992 ns at the global route)
   * - hold met at every corner in both modes
     - seeds 1 to 4 (+0.118 to +0.131 ns)
     -
   * - recovery at ss at least 5 ns, removal met
     - seeds 1 to 4 (+8.107 to +8.511 ns)
     -
   * - ``core_clk`` at most 3.5 ns and spread at most 0.7 ns (flow's
       extraction, equal to the own check's)
     - seeds 1 to 4 (3.135/0.505, 3.259/0.588, 3.468/0.605, 3.215/0.579)
     - seed 5 not routed (3.239/0.540 at the global route)
   * - clock pins within 150 ps at tt (sign-off's ``clocks``)
     - seeds 1 to 4 (133.8, 131.3, 135.8, 133.5 ps)
     -
   * - hold buffers under 8%
     - every draw (1.05 to 1.44% on the final layouts of seeds 1 to 4, 0.66%
       at the global route on seed 5)
     -
   * - detailed routing clean
     - seeds 1 to 4 (0 violations)
     - seed 5 not routed

Against release 1.9's flow on the same seeds, every routed draw now meets
every target but the overflow: draw 3's setup went from -0.195 to +0.588 ns
and draw 4's clock pins from 154.8 to 133.5 ps. The price is more repair on
the routed layout of the draws that needed it: on draw 3 hold buffers went
from 1.38% to 1.44%, and ``core_clk``'s latest register from 3.454 to
3.468 ns, 32 ps inside the target. Seed 5 and the overflow stay open.
