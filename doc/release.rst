Release notes
=============

Release 1.13
------------

Release 1.13 is commit e64ac68. Its release run is ``signoff_e64ac68``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of e64ac68 with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_e64ac68``, ``make clock-figures`` with the figure script of
commit 439a8f8, ``make picture`` and ``make views
VIEWS_RUN=signoff_e64ac68`` once more on the same build (run
``signoff_e64ac68``). The commits after e64ac68 record that run. Against
release 1.12 the outline, macros, regions and constraints are the same.
Changed are:

* the RTL: a decimated row whose last sample comes just before the next
  start of frame is written to its own frame's buffer, and acceptance waits
  for it (run ``frame_tail``);
* the testbench: runs ``edges`` and ``cut_frame`` send the next start of
  frame in the ``pix_clk`` cycle after a frame's last sample, and fail on
  release 1.12's RTL (run ``frame_tail``);
* the repair stage: a split leaf takes a copy of its gate copy or mid
  buffer, and a driver whose latest sink still comes after 3.35 ns hands
  that leaf to a copy of itself (run ``clock_split``);
* the scan shift check fills the chains last with an alternating pattern,
  since its own bad case of two swapped flops passed on this layout with
  the random fill.

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with both of its items, and every own check passes. Measured
against 1.12 (run ``signoff_da86f93``):

* setup +1.073 ns at ss (+1.019), tt +3.577, ff +4.571; shift mode +21.3;
* hold +0.121 ns at ff (+0.121), the same in both modes;
* recovery +7.283 ns at ss (+8.290), the core reset's latest pin 5.43 ns
  after the synchronizer's clock pin by the flow's extraction (4.31), over
  the 5 ns that Floorplan, Reset distribution sets;
* ``core_clk`` insertion delay 3.372 ns at most (3.433), mean 3.060
  (3.051), spread 0.526 ns (0.599), own check at ss, and 3.429 ns at most
  by sign-off's extraction (3.5004), within the specification's 3.5 ns by
  both; hold buffers 1.53% (1.26%);
* ``reg_clk`` 0.067 ns before ``core_clk`` by sign-off's extraction (0.087
  ns before);
* clock pins at tt 134.1 ps at most (135.5) against 150;
* global-route overflow 1,426 tracks after the tree (2,722), 1,375 after the
  repair and ahead of detailed routing (2,759); detailed routing ends with
  no violation;
* 37,301 cells (37,349), cell area 0.816 mm2 (0.812), power 125.3 mW
  (124.8), IR drop 0.45% (0.29%).

On placement draws 2 to 5 of the same netlist (run ``clock_split``) every
draw routes and passes sign-off's timing, electrical, clock and routing
checks, with setup +1.015 to +1.265 ns at ss, the latest ``core_clk``
register at 3.25 to 3.41 ns by the own check and 3.32 to 3.42 ns by
sign-off's extraction, and overflow of 152 to 876 tracks ahead of detailed
routing. The known weaknesses are listed in Known weaknesses.

Release 1.12
------------

Release 1.12 is commit da86f93. Its release run is ``signoff_da86f93``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of da86f93 with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_da86f93``, ``make clock-figures``, ``make picture`` and
``make views VIEWS_RUN=signoff_da86f93`` once more on the same build (run
``signoff_da86f93``). The commits after da86f93 record that run. Against
release 1.11 the outline, macros, regions and flow are the same, but for the
placed netlist that placement now writes, and the constraints differ by one
comment. Changed are (run ``frame_repairs``):

* four RTL repairs, each with the testbench run that fails without it: a
  start of frame also waits for the patch fetch's issue stage to empty
  (``overlap``); the patch fetch takes a token in every cycle that its
  prepare stage hands one on (``cut_frame``); the refinement issues no ring
  read for a line of an expired row (``overlap``); and waiting decimated rows
  keep their slots in the decimated current memory, at most seven of them
  (``write_hold``);
* the testbench's three new runs, twelve in all;
* CI proves the placed netlist, with its scan chains, equal to the RTL, and
  sees that proof fail on a netlist with one gate swapped;
* the sign-off configuration's reason for the SRAM address and mask pins
  and Floorplan, Macro placement, give the true placement of the buffers of
  ``addr0[8:2]``.

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with both of its items, and every own check passes. Measured
against 1.11 (run ``signoff_1384b5d``):

* setup +1.019 ns at ss (+1.184), tt +4.453, ff +5.230;
* hold +0.121 ns at ff (+0.138), the same in both modes;
* recovery +8.290 ns at ss (+8.317), the core reset's latest pin 4.31 ns
  after the synchronizer's clock pin by the flow's extraction (4.40);
* ``core_clk`` insertion delay 3.433 ns at most (3.192), mean 3.051
  (2.922), spread 0.599 ns (0.518), own check at ss, and 3.5004 ns at most
  by sign-off's extraction (3.249), 0.4 ps over the specification's 3.5 ns
  at one register; hold buffers 1.26% (1.11%);
* ``reg_clk`` 0.087 ns before ``core_clk`` by sign-off's extraction (0.004
  ns before);
* clock pins at tt 135.5 ps at most (130.3) against 150;
* global-route overflow 2,722 tracks after the tree (939), 2,759 after the
  repair and ahead of detailed routing (933); detailed routing ends with no
  violation;
* 37,349 cells (36,889), cell area 0.812 mm2 (0.808), power 124.8 mW
  (124.2), IR drop 0.29% (0.34%).

On placement draws 2 to 5 of the same netlist (run ``frame_repairs``) every
draw routes and passes sign-off's timing, electrical, clock and routing
checks, with setup +1.081 to +1.285 ns at ss and overflow of 164 to 970
tracks ahead of detailed routing. The known weaknesses are listed in Known
weaknesses.

Release 1.11
------------

Release 1.11 is commit 1384b5d. Its release run is ``signoff_1384b5d``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 1384b5d with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_1384b5d``, ``make clock-figures``, ``make picture`` and
``make views VIEWS_RUN=signoff_1384b5d`` once more on the same build (run
``signoff_1384b5d``). The commits after 1384b5d record that run. Against
release 1.10 the RTL, constraints, synthesis, outline, macros, regions,
placement and clock distributions are the same. Changed are (run
``test_enables``):

* the clock gates' test enables: once the clock distributions stand, every
  gate's and copy's test enable is taken back to the net after the two
  inverters from ``test_mode``, the chain that the placement's repair had
  built for the gates alone is removed, and the pins get a tree of
  ``buf_4`` by location (Floorplan, Scan);
* the limits repair on the global routes keeps 20% of the slew limit in
  hand, not 40%;
* after the last repair of the routed layout, a reset distribution's net
  with a load pin over 0.9 ns at ss takes one ``buf_8`` halfway and is
  routed again (Floorplan, Reset distribution).

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with all three of its items, and every own check passes. Measured
against 1.10 (run ``signoff_d51f704``):

* setup +1.184 ns at ss (+1.252), tt +4.085, ff +4.977;
* hold +0.138 ns at ff (+0.119), the same in both modes;
* recovery +8.317 ns at ss (+8.423), the core reset's latest pin 4.40 ns
  after the synchronizer's clock pin by the flow's extraction (4.42);
* ``core_clk`` insertion delay 3.192 ns at most (3.135), mean 2.922
  (2.891), spread 0.518 ns (0.505), own check at ss, and 3.249 ns at most
  by sign-off's extraction (3.182); hold buffers 1.11% (1.05%);
* ``reg_clk`` 0.004 ns before ``core_clk`` by sign-off's extraction (0.12
  ns after);
* clock pins at tt 130.3 ps at most (133.8) against 150;
* global-route overflow 939 tracks after the tree (967), 933 after the
  repair and ahead of detailed routing (704); detailed routing ends with no
  violation;
* cell area 0.808 mm2 (0.810), power 124.2 mW (124.3), IR drop 0.34%
  (0.30%).

On the five placement draws (run ``test_enables``) every draw now routes
and meets every target but the overflow: seed 5, which stopped at the
global route stage, reads +1.386 ns of setup at sign-off and passes its
four checks. The overflow ahead of detailed routing is lower than with
1.10's flow on seeds 2 to 4 (522, 1,919 and 368 tracks, against 883, 2,572
and 697) and higher on the release draw (933 against 704); seed 5 keeps
4,139. The target of zero is missed on every draw. The known weaknesses
are listed in Known weaknesses.

Release 1.10
------------

Release 1.10 is commit d51f704. Its release run is ``signoff_d51f704``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of d51f704 with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_d51f704``, ``make clock-figures``, ``make picture`` and
``make views VIEWS_RUN=signoff_d51f704`` once more on the same build (run
``signoff_d51f704``). The commits after d51f704 record that run. Against
release 1.9 the RTL, constraints, synthesis, outline, macros, regions,
placement, clock distribution and global route are the same. Changed are the
repairs of the routed layout (run ``draw_margins``):

* setup is repaired to 0.85 ns at ss by the flow's extraction, the
  release's 0.5 ns target and the largest gap measured between the flow's
  and sign-off's extraction on a worst path (0.31 ns), in place of 0.1 ns;
* a leaf buffer is split from 0.215 ns of clock-pin slew at ss, in place of
  0.23 ns, from the measured ratio of the typical corner's slew to the slow
  corner's;
* after the last repair, a leaf with a clock pin still over 0.215 ns takes a
  larger size and is routed again;
* the global route stage's overflow check names a route that leaves gcell
  edges without free tracks, where it read no total before.

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with all three of its items, and every own check passes. Measured
against 1.9 (run ``signoff_8050606``):

* setup +1.252 ns at ss (+1.172), tt +4.503, ff +5.254;
* hold +0.119 ns at ff (+0.138), the same in both modes;
* recovery +8.423 ns at ss (+8.423), the core reset's latest pin 4.42 ns
  after the synchronizer's clock pin by the flow's extraction (4.42);
* ``core_clk`` insertion delay 3.135 ns at most (3.132), mean 2.891
  (2.887), spread 0.505 ns (0.503), own check at ss, and 3.182 ns at most
  by sign-off's extraction (3.181); hold buffers 1.05% (1.07%);
* ``reg_clk`` 0.12 ns after ``core_clk`` by sign-off's extraction (0.12);
* clock pins at tt 133.8 ps at most (137.6) against 150;
* global-route overflow 967 tracks after the tree, 704 after the repair and
  704 ahead of detailed routing, as in 1.9; detailed routing ends with no
  violation;
* cell area 0.810 mm2 (0.810), power 124.3 mW (124.2), IR drop 0.30%
  (0.30%).

On the four other placement draws (run ``draw_margins``) seeds 2 to 4 now
meet every target but the overflow: setup at ss +0.998, +0.588 and +1.282
ns at sign-off, where seed 3 missed by 0.195 ns, and clock pins at 131.3 to
135.8 ps, where seed 4 read 154.8. The overflow ahead of detailed routing
is unchanged on every draw (704 to 2,572 tracks) and misses the target of
zero, and seed 5 still stops at the global route stage. The known
weaknesses are listed in Known weaknesses.

Release 1.9
-----------

Release 1.9 is commit 8050606. Its release run is ``signoff_8050606``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 8050606 with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_8050606``, ``make clock-figures``, ``make picture`` and
``make views VIEWS_RUN=signoff_8050606`` once more on the same build
(run ``signoff_8050606``). The commits after 8050606 record that run.
Against release 1.8 the RTL, constraints, synthesis, outline, macros and
reset distributions are the same. Changed are (run ``clock_margin``):

* the clock gate copies, formed within 0.025 pF and 200 um in place of
  0.055 pF and 400 um, so that a copy drives about two leaf buffers
  (Floorplan, Clock trees);
* the staged and committed configuration of the register file and
  ``window_ok``, which stand with the line counter that loads them
  (Floorplan, Regions);
* a routing rule of double spacing on each clock's root, spine and segment
  nets;
* the routed clock repairs: late gate copies hand a leaf to another copy of
  their gate, leaves with a slow clock pin are split, late branches take
  back larger sizes, and early branches whose sizes cannot close the spread
  get a delay buffer.

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with all three of its items, and every own check passes. Measured
against 1.8 (run ``signoff_37104c8``):

* setup +1.172 ns at ss (+0.681), tt +4.491, ff +5.252;
* hold +0.138 ns at ff (+0.101), the same in both modes;
* recovery +8.423 ns at ss (+8.240), the core reset's latest pin 4.42 ns
  after the synchronizer's clock pin by the flow's extraction (4.61);
* ``core_clk`` insertion delay 3.132 ns at most (3.461), mean 2.887
  (3.120), spread 0.503 ns (0.684), own check at ss, and 3.181 ns at most
  by sign-off's extraction (3.504); hold buffers 1.07% (1.79%);
* ``reg_clk`` 0.12 ns after ``core_clk`` by sign-off's extraction and
  0.08 ns after by the flow's (0.03 and 0.07 ns before);
* clock pins at tt 137.6 ps at most (149.3) against 150;
* global-route overflow 967 tracks after the tree (141), 704 after the
  repair (135) and 704 ahead of detailed routing (135); detailed routing
  ends with no violation;
* cell area 0.810 mm2 (0.795), power 124.2 mW (121.5), of which the clock
  network 12.6 mW (9.9), IR drop 0.30% (0.24%).

On four other placement draws (run ``clock_margin``) the clock targets hold
on every draw that was routed, where release 1.8's flow held them on one of
three. The global-route overflow ahead of detailed routing misses this
release's target of zero on every draw, by more than release 1.8's flow
did; seed 3 misses setup at ss by 0.195 ns, seed 4 the clock-pin slew by
4.8 ps, and seed 5 stops at the global route stage's overflow check. The
known weaknesses are listed in Known weaknesses.

Release 1.8
-----------

Release 1.8 is commit 37104c8. Its release run is ``signoff_37104c8``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 37104c8 with an
empty ``build/`` and the whole lock folder beside it, then ``make views
VIEWS_RUN=signoff_37104c8``, ``make clock-figures`` and ``make picture`` on
the same build (run ``signoff_37104c8``). The commits after 37104c8
record that run. Against release 1.7 the RTL, constraints, synthesis,
outline, macros and clock distributions are the same. Changed are:

* the synchronized resets, each a tree of ``buf_8`` from its sinks up,
  built at placement and kept from repair, in place of the chains that the
  load-slew repair built (Floorplan, Reset distribution);
* the register file's ``core_clk`` cells that the front units read, which
  now stand in the front region (Floorplan, Regions);
* the fill, which puts decap cells into the free row space ahead of bare
  fill cells (Floorplan, Power grid);
* the layout's thread count, pinned at four, and ``make draw``, which runs
  the flow on another placement seed (Floorplan, Flow).

Sign-off passed all 29 of its checks that had something to judge, the lock
compared with all three of its items, and every own check passes. Measured
against 1.7 (run ``signoff_cff55a0``):

* setup +0.681 ns at ss (+0.140), tt +3.319, ff +4.490; the line counter's
  path through the register file has +1.830 ns (+0.140);
* hold +0.101 ns at ff (+0.141), the same in both modes;
* recovery +8.240 ns at ss (+0.948), the core reset's latest pin 4.61 ns
  after the synchronizer's clock pin by the flow's extraction (12.1);
* ``core_clk`` insertion delay 3.461 ns at most (3.298), mean 3.120
  (2.982), spread 0.684 ns (0.613), own check at ss, and 3.504 ns at most
  by sign-off's extraction (3.367); hold buffers 1.79% (1.64%);
* ``reg_clk`` 0.03 ns before ``core_clk`` by sign-off's extraction and
  0.07 ns before by the flow's (0.05 and 0.12 ns before);
* clock pins at tt 149.3 ps at most (140) against 150;
* global-route overflow 141 tracks after the tree (7), 135 after the repair
  (9) and 135 ahead of detailed routing (0), where the layer relief stops at
  its bound of 50 nets; detailed routing ends with no violation;
* 1.99 nF of decap between the supplies; cell area 0.795 mm2 (0.783),
  power 121.5 mW (120.5), IR drop 0.24% (0.18%).

The global-route overflow ahead of detailed routing missed that release's
target of zero, on the release draw and on each of the four other draws
(run ``draw_routability``), and two of the three routed draws missed the
clock pin slew limit, one the insertion delay and spread. Release 1.8's known
weaknesses differed from those of 1.9 in these points: its clock distribution
closed only on some draws and by 4 ps to 16 ps on the release draw (3.461 ns,
0.684 ns, 149.3 ps), and sign-off's extraction put its latest register 4 ps
over 3.5 ns; its overflow was lower (73 to 588 tracks on the draws); and its
worst setup paths, writes into the ring lines, had +0.681 ns.

Release 1.7
-----------

Release 1.7 is commit cff55a0. Its release run is ``signoff_cff55a0``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of cff55a0 with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_cff55a0``, ``make
clock-figures`` and ``make picture`` on the same build
(run ``signoff_cff55a0``). The commits after cff55a0 record that run.
Against release 1.6 the RTL, constraints, synthesis, floorplan and placement
are the same. Changed are:

* the clock trees: ``core_clk``, ``reg_clk`` and ``pix_clk`` are designed
  distributions of ``clkinv_8`` lines with the same eight stages to every
  sink, balanced by structure and by cell size (Floorplan, Clock trees),
  in place of the tree builder and its routed repair;
* the insertion delay budget, redone from the Liberty tables stage by stage
  with inverters (Floorplan, Insertion delay budget);
* the setup repair on the global routes, which changes only the cells of
  failing paths and moves no cell, and the layer relief, which goes on
  through rounds without gain;
* the routed alignment of ``reg_clk``, which takes root buffers out as well
  as in, and aims 0.035 ns before ``core_clk``'s mean;
* the clock tree check, which also fails on any clock pin after an odd
  number of inversions, and its self test, which takes one inverter out.

Sign-off passed all 29 of its checks that had something to judge, and every
own check passes, the clock tree check included. Measured against 1.6 (run
``signoff_8feaa6a``):

* ``core_clk`` insertion delay 3.298 ns at most (5.210), mean 2.982
  (4.930), spread 0.613 ns (0.496), own check at ss; 3.367 ns at most by
  sign-off's extraction;
* ``reg_clk`` 0.05 ns before ``core_clk`` by sign-off's extraction and
  0.12 ns before by the flow's (0.06 ns before and 0.07 ns after);
* setup +0.140 ns at ss (+1.011), hold +0.141 ns at ff (+0.126), hold
  buffers 1.64% (3.73%);
* global-route overflow 7 tracks after the tree (46), 9 after the repair
  (4), 0 ahead of detailed routing (0);
* cell area 0.783 mm2 (0.814), power 120.5 mW (122.5), IR drop 0.18%
  (0.10%).

Nothing stays open in ``signoff/pending``. A first whole run of the
distribution, ``signoff_971ad3f`` at commit 971ad3f, also ended SIGNOFF PASS
with every own check passing, but put ``reg_clk`` 0.23 ns after
``core_clk`` by sign-off's extraction, which commit cff55a0 mends (run
``clock_inverters``). The known weaknesses are listed in Known weaknesses.

Release 1.7's known weaknesses differed from those of 1.8 in three points.
Its release draw cleared the overflow with 13 rounds of the layer relief,
while draws 2 and 3 kept 449 and 280 tracks. Setup at ss had +0.140 ns on
the line counter's round trip through the register file. The core reset ran
through a chain of 34 buffers with +0.948 ns of recovery slack.

Release 1.6
-----------

Release 1.6 is commit 8feaa6a. Its release run is ``signoff_8feaa6a``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 8feaa6a with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_8feaa6a`` and ``make
clock-figures`` on the same build (run ``signoff_8feaa6a``). The
commits after 8feaa6a record that run. Against release 1.5 everything up to
detailed routing is the same; changed is the routed clock repair, which
judges its rounds by skew. In 1.5 it took back both rounds, judged by the
worst slack, and the ``core_clk`` spread stayed at 0.685 ns against the
0.7 ns target. New since 1.5 are also ``make clock-figures``, which writes
the clock figures of the integration notes, and a window option of the
layout picture.

Sign-off passed all 29 of its checks that had something to judge, among
them lock, bench, gate-level simulation, coverage, mutants, equivalence, RTL
match, crossings, setup and hold in both modes at every corner, electrical
limits, clocks, power, IR drop, routing, DRC, antennas and LVS. The scan
shift simulation through all eight chains, the four-state simulation of the
final netlist, the current density check, the global route's overflow check
and the cell check of every netlist pass. Measured against 1.5 (run
``signoff_217ed2c``):

* ``core_clk`` spread 0.496 ns (0.685), insertion delay 5.210 ns at most,
  mean 4.930 (5.128, 4.771), own check at ss;
* setup +1.011 ns at ss (+0.984), hold +0.126 ns at ff (+0.139), hold
  buffers 3.73% (3.50%);
* global-route overflow ahead of detailed routing 0 tracks (0), after the
  tree 46 (46);
* IR drop 0.099% (0.100%), power 122.5 mW (122.7).

Open in 1.6: the ``core_clk`` insertion delay, 5.210 ns against 3.5 ns,
which stayed open in ``signoff/pending``. Its known weaknesses were those of
1.5 but for the thin spread margin: the tree builder's swings of up to 3 ns
with small changes of its input, the favourable placement draw, and a
routed clock repair whose result depended on the routes.

Known weaknesses
----------------

These weaknesses apply to release 1.13 (run ``signoff_e64ac68``). Its
placement draws 2 to 5 are in run ``clock_split``; where an item rests on
release 1.11's netlist, it names run ``test_enables``.

* The core reset's latest pin comes 5.43 ns after the synchronizer's clock
  pin on the release draw by the flow's extraction, over the 5 ns that
  Floorplan, Reset distribution sets, with 7.283 ns of recovery slack at ss.
  It was 5.17 ns at the global route, and the buffer that the routed layout
  put on the trunk net ``core_reset_trunk3_0_out`` for slew added a level.
  On seeds 2 to 5 it came at 4.17 to 4.93 ns. The same draw with release
  1.12's clock repair read 5.42 ns, so the repair is not the cause; the
  netlist of 1.13 placed differently. No change was tried.
* The global route keeps overflow for detailed routing on every draw: 1,375
  tracks on the release draw and 152 to 876 on seeds 2 to 5, against 164 to
  2,759 with release 1.12's netlist, 522 to 4,139 with release 1.11's and
  73 to 588 with release 1.8's flow.
  It sits in the central channel, whose 48 gcell rows of met1 and met3
  carry every east-west wire of the datapath, and in the datapath stubs of
  channels 2 and 4; on release 1.11's netlist the central channel was 65%
  filled by cells after placement and 73% once the clock tree and the
  repairs had added theirs, up to 86% in 138 um bands (run
  ``test_enables``). The route after the repair moves by hundreds of tracks
  with any change. Detailed routing ended with no violation on all five
  draws. No change tried cleared it on any draw: placement against the
  router's reserve, placement aiming at 90% of the routes' capacity, the
  load-slew repair at the tree, each stub below its own region, clock nets
  on every layer, routes without timing weights, room beside the registers
  for the clock cells and the reset nets on met3 and met4 each left 155
  tracks or more on every draw tried (runs ``draw_routability``,
  ``clock_margin``, ``draw_margins`` and ``test_enables``).
* Seven address pins of each SRAM (``addr0[8:2]``) lie on the short side
  that stands flush with the core edge, so their buffers stand in the
  nearest channel, 140 um or more away, and not beside the pin as for every
  other address and mask pin. The worst of these 70 pins reads 0.450 ns of
  slew at ss (``addr0[6]`` of ring bank 4, run ``signoff_e64ac68``), within
  the constraints' 1.0 ns that holds them in place of the view's 0.04 ns,
  which no cell meets. The block's worst slew, 0.664 ns at ss, is at a read
  address pin (``addr1[1]`` of ring bank 7).
* Sign-off's extraction reads the latest ``core_clk`` register about
  0.06 ns later than the flow's, most of it on the root and spine nets
  (run ``clock_split``); the repair aims at 3.35 ns by the flow's to keep
  the 3.5 ns by sign-off's. On the five draws of 1.13 the latest came at
  3.25 to 3.41 ns by the flow's extraction and 3.32 to 3.43 ns by
  sign-off's. The own check judges the flow's.
* While the write channel holds a decimated row back for more than about
  32 line times, the row keeps its slot in the decimated current memory,
  and the row eight after it, which finishes there, is neither stored nor
  written, so the coarse search of its macroblock row reads an older row
  and its vectors may be poor; the SAD sent stays exact.
* A frame waits for the reference reads of the previous frame's last patch
  to be issued, also when that macroblock was sent skipped; with a fabric
  that holds the read address channel back for more than a line time, the
  new frame is then dropped.
* The testbench runs only the 80-lane build, since it may not override
  parameters. Run by hand at 64 lanes, its workload reaches a macroblock
  interval of 101 core cycles, one over the limit of 100, the same as
  releases 1.11 and 1.12 at 64 lanes, and the late refinement of run
  ``overlap`` does not reach the ring collision there (runs
  ``frame_repairs`` and ``frame_tail``). The release is the 80-lane build.
* The testbench sends a start of frame with no idle ``pix_clk`` cycle
  after a frame's last sample, but not with one or two, and it does not
  report a cut frame that writes a row it never finished (run
  ``frame_tail``).
* The scoreboard lets a frame that starts while decimated write responses
  are outstanding be dropped without checking the acceptance window, and its
  model of drops leaves out the patch fetch's issue and the decimated reads.
* The testbench's twelve runs take 75 to 92 s of simulation in all, over the
  40 s that keeps the gate-level and mutant runs short.
* The reset distributions' wire estimate is the half perimeter of each
  group's box, which a net between two vertical channels, or one that the
  router leads round a crowded stub, exceeds. After the last repair such a
  net takes one buffer halfway (one trunk net on the release draw of 1.13,
  two on seed 2 and one on seed 4), but the buffer's
  own routes are judged by sign-off alone, and the branch then has one
  buffer more in series than the others.
* The routed repairs hold setup to 0.85 ns by the flow's extraction on the
  strength of one measured gap of 0.31 ns to sign-off's (draw 3 of release
  1.9); a path with a larger gap would come out under 0.5 ns at sign-off.
  On draw 3 the margin left +0.526 ns.
* The clock-pin slew is held by a ratio measured on three draws (the
  typical corner's slew at most 0.674 of the slow corner's). On
  draws 1 to 5 the last repair stage counted 10, 3, 9, 5 and 1 leaves still
  over the split's 0.215 ns at ss after the resize; sign-off read 130.9 to
  135.6 ps at the clock pins of the five draws.
* ``reg_clk``'s root chain moves its mean arrival in steps of 0.2 to 0.4 ns
  at ss, so the alignment lands anywhere within half a step of its aim; on
  the release layout ``reg_clk`` arrives 0.067 ns before ``core_clk`` by
  sign-off's extraction, against 0.2 ns allowed.
* The register file's registers that the patch fetch and the row writer read
  stay in channel 4; letting them follow their readers took the search
  region past its 60% starting density.
* The reset trees' long nets of ``pix_rst_n`` are moved by up to 0.73 of
  the supply by switching neighbours in the repair's coupling estimate,
  which no sign-off check judges.
* The decap capacitance is that of the cells' schematics at the typical
  corner, without the layout's parasitics, and was not measured again on
  the layouts of 1.9 to 1.13.
* Five mutants survive, each listed with its reason (Surviving mutants of
  run signoff_588750d). The draw of 1.13 numbers that record's mutant 108
  as 109, the same change at ``icecap_patch_fetch`` line 494.
* SRAM timing, power and IR figures rest on the macro's typical-only view
  and are estimates (run ``signoff_e64ac68``).
* The antenna areas of the SRAM LEF are assumed (Floorplan, Macro
  placement).
* The IR drop is computed with the supply fed over all of the block's met5
  pins, so the current density check sees the most current in the via4
  arrays at the SRAM rings.
* The four-state simulation covers an idle block after reset with register
  reads, not traffic.

Release 1.5
-----------

Release 1.5 is commit 217ed2c. Its release run is ``signoff_217ed2c``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 217ed2c with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_217ed2c`` on the same
build (run ``signoff_217ed2c``). The commits after 217ed2c record that
run. Against release 1.4 the RTL, constraints, synthesis, floorplan,
placement, clock trees and scan chains are the same; changed is the end of
the global route stage:

* a layer relief follows the repair on the global routes. For each gcell
  edge that still overflows, the net that crosses it on the lower layer
  (met1 across, met2 upright) in the longest run is moved to met3 and met4
  and routed again, in up to four rounds and for at most 50 nets in all.
  The routes after the repair overflowed by 4 tracks on four edges, each
  with the usage of met2 and met4 together within their capacity; one round
  moved four nets and left no overflow, and detailed routing ended clean;
* the global router's congestion markers are cleared before each route
  after the first, since the router writes an earlier route's markers into
  the report of a route that ends without overflow;
* the overflow check of the global route stage holds the table of the routes
  kept for detailed routing to the last relief route.

The routes differ from those of 1.4 from the relief on (Global-route
overflow, Layer relief).

Sign-off passed all 29 of its checks that had something to judge. Measured
against 1.4 (run ``signoff_6a3f96f``):

* global-route overflow ahead of detailed routing 0 tracks (4), after the
  tree 46 (46), all over the reserve;
* setup +0.984 ns at ss (+1.102), hold +0.139 ns at ff (+0.136), hold
  buffers 3.50% (3.78%);
* ``core_clk`` insertion delay 5.128 ns at most, mean 4.771 (5.184, 4.922),
  spread 0.685 ns (0.498) against the 0.7 ns target, own check at ss;
* IR drop 0.100% (0.099%), power 122.7 mW (122.5), worst current density
  ratio 0.512 (0.512).

Open in 1.5: the ``core_clk`` insertion delay, 5.128 ns against 3.5 ns,
which stays open in ``signoff/pending``.

Known weaknesses of 1.5 are those of 1.4, and: the relief is bounded and
takes on the last few edges only; without the bound it lowered the other
five placement draws' overflow by a quarter to a half but left detailed
routing unclosed on the two draws routed (814 and 39,473 violations), so
those draws keep 638 to 2,216 tracks (run ``layer_relief``). The
``core_clk`` spread came within 15 ps of its target after the routed clock
repair on the new routes.

Release 1.4
-----------

Release 1.4 is commit 6a3f96f. Its release run is ``signoff_6a3f96f``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 6a3f96f with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_6a3f96f`` on the same
build (run ``signoff_6a3f96f``). The commits after 6a3f96f record that
run. Against release 1.3 the RTL, constraints, synthesis and layout are the
same (``final.def`` and every view but the GDS, whose date stamps differ,
have the same checksums); changed are:

* ``make signoff`` also runs the own check of supply current density, which
  holds every segment of sign-off's IR run to the technology LEF's DC
  limits, with its self test. The worst segment carries 0.51 of its limit
  (via4 at an SRAM ring);
* the global route after the repair on the global routes may take as many
  rounds against overflow as the first route. The release draw's routes are
  the same; on two other placement draws the routes ahead of detailed
  routing overflowed by a fifth less.

Sign-off passed all 29 of its checks that had something to judge, with the
figures of 1.3. Open in 1.4 (``signoff/pending``): the ``core_clk``
insertion delay, 5.184 ns against 3.5 ns, and the global-route overflow, 4
tracks ahead of detailed routing and 46 after the tree. Run
``placement_draws`` found the release draw the most favourable of six: the
same flow leaves 638 to 2,216 tracks on the other five, and two of them get
a tree of 7.5 ns or more, so a later netlist may land well away from 1.4's
figures.

Release 1.3
-----------

Release 1.3 is commit 5913fb1. Its release run is ``signoff_5913fb1``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 5913fb1 with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_5913fb1`` on the same
build (run ``signoff_5913fb1``). The commits after 5913fb1 record that
run. Against release 1.2 the RTL, constraints and synthesis are the same;
changed are the power grid, placement and routing:

* the met4 straps stand in one pair in each vertical channel and edge strip
  and no longer over the macro columns. Their met1-to-met4 via stacks at
  every rail took 4.4% of the block's met2 and met3 capacity in the
  global route;
* global placement is routability-driven;
* the detailed router follows the global routes that the global route stage
  leaves after its repair, whose overflow that stage reports, where it used
  to route globally afresh. The make rule holds the overflow tables to the
  router's own count;
* the last limits repair sets the test and scan enables free, so that their
  trees are repaired for slew (a first release run of commit 385a74e failed
  sign-off's ``electrical`` check on three pins of the ``test_mode`` tree);
* the floorplan check follows scan paths through inverting buffers.

Sign-off passed all 29 of its checks that had something to judge. Measured
against 1.2 (run ``signoff_8058a27``):

* global-route overflow after the tree 46 tracks (708), and 4 ahead of
  detailed routing (987), on four gcell edges in the stubs of channels 3
  and 4; detailed routing ends clean;
* ``core_clk`` insertion delay 5.184 ns at most, mean 4.922 (5.389, 5.031),
  spread 0.498 ns (0.662), own check at ss;
* setup +1.102 ns at ss (+0.676), hold +0.136 ns at ff (+0.127), hold
  buffers 3.78% (3.16%), cell area 0.814 mm2 (0.805);
* IR drop 0.099% (0.018%), power 122.5 mW (122.2);
* ``reg_clk``'s mean arrival 0.06 ns before ``core_clk``'s by sign-off's
  extraction and 0.08 ns after by the flow's (0.02 and 0.19 ns after).

Open in 1.3 (``signoff/pending``):

* ``core_clk`` insertion delay, 5.184 ns against 3.5 ns, bound by the
  distance of the farthest sinks from the die's edge and the fan-out levels
  below the taps (Floorplan, Insertion delay budget).
* Global-route overflow, 4 tracks ahead of detailed routing and 46 after the
  tree, over the met1 and met2 reserve. The figure depends on the placement
  draw: at two other seeds the same flow left 1,436 and 2,631 tracks (run
  ``supply_straps``).

Rebuilding 1.3 takes the same command as 1.0 (below). The flow of commit
385a74e gave the same global routes in trial k4 of run ``supply_straps`` and
in a ``make final`` of its own at eight threads.

Known weaknesses of 1.3 are those of 1.2, and: the global-route overflow
changes by hundreds of tracks with small changes of the floorplan or of the
placement draw; the central channel still carries 92 nets between the
coarse region's part and its stub in channel 2 across the west end of the
search region.

Release 1.2
-----------

Release 1.2 is commit 8058a27. Its release run is ``signoff_8058a27``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 8058a27 with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_8058a27`` on the same
build (run ``signoff_8058a27``). The commits after 8058a27 record that
run. Against release 1.1 the RTL, constraints, synthesis, floorplan,
placement and clock trees are the same; changed are the global routes:

* met3 and met4 keep their full track capacity, since an adjustment removes
  whole tracks from a gcell edge (10% took 15.6% of met3 and 16.5% of met4);
* both global routes run without ``-allow_congestion`` for up to 150 rounds.
  Allowed to end congested, the router had stopped at round 22 of 50, the
  first in which every gcell edge had free tracks, while each round still
  gained about 100 tracks. It now ends by itself when the rounds stop
  gaining (43 rounds after the tree).

Sign-off passed all 29 of its checks that had something to judge. Measured
against 1.1 (run ``signoff_f8451a7``):

* global-route overflow after the tree 708 tracks (2,828), all on met1 and
  met2 within their reserve, and 987 ahead of detailed routing (2,759);
  every gcell edge keeps free tracks and detailed routing ends clean;
* ``core_clk`` insertion delay 5.389 ns at most, mean 5.031 (5.497, 5.176),
  spread 0.662 ns (0.675), own check at ss;
* setup +0.676 ns at ss (+0.819), hold +0.127 ns at ff (+0.125), hold
  buffers 3.16% (3.81%), cell area 0.805 mm2 (0.815);
* ``reg_clk``'s mean arrival 0.02 ns after ``core_clk``'s by sign-off's
  extraction (0.14 ns before), 0.19 ns after by the flow's.

Open in 1.2 (``signoff/pending``):

* ``core_clk`` insertion delay, 5.389 ns against 3.5 ns. Turning the SRAMs
  does not shorten the path, since each keeps one of its two clock pins by
  the die's edge, and the registers that the datapath stubs hold need one
  fan-out level fewer below the taps as well (Floorplan, Insertion delay
  budget).
* Global-route overflow, 708 tracks after the tree over the met1 and met2
  reserve, at the west end of the search region's part of the central
  channel and at the top of the stub of channel 3. The search region fills
  its boxes to the 60% limit; moving area to it or from it, and
  routability-driven placement, did not lower the total (run
  ``overflow_regions``).

Rebuilding 1.2 takes the same command as 1.0 (below). The release run gave
the same figures as trial z4 of run ``router_rounds``, run on its own at
eight threads from the tree of run ``signoff_f8451a7``.

Known weaknesses of 1.2 are those of 1.1, and: ``reg_clk``'s alignment is
0.19 ns late by the flow's extraction against the 0.2 ns aim, and 0.02 ns
by sign-off's; sign-off's clock skew figure, which counts the lockup
latches (opening on the falling edge), rose from 0.945 to 1.038 ns; in 6 of
18 trials of run ``overflow_regions`` every tree that the flow builds came out in the tree
builder's deep form (7.1 to 9.1 ns by the estimate), so a later change of
placement may need another choice of tree settings.

Release 1.1
-----------

Release 1.1 is commit f8451a7. Its release run is ``signoff_f8451a7``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of f8451a7 with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_f8451a7`` on the same
build (run ``signoff_f8451a7``). The commits after f8451a7 record that
run. Against release 1.0 the RTL, constraints and synthesis are the same;
changed are:

* the floorplan: the stubs of channels 1 and 2 go one region west (to the
  front and coarse regions), and the search region, whose wiring is the
  densest, takes the area of its former stub in the central channel; the
  region edges move so that each region keeps its planned area (the
  comments of ``flow/icecap_me/setup.tcl`` that describe it were corrected
  in a later commit, with no change of result);
* the repair of the routed layout: the roots of ``reg_clk`` and ``pix_clk``
  are aligned to ``core_clk`` again after the routed tree repair, and a last
  routed pass repairs slew and load in functional mode after the shift-mode
  hold repair (first run alone as ``signoff_9c345a7``, also SIGNOFF PASS);
* the floorplan check traces scan chains through inverters.

The release run ended SIGNOFF PASS: the sign-off command passed all 29 of its
checks that had something to judge (lock, design, size, structure, grid,
bench, macros, placement, crossings, antenna, coverage, parasitics,
electrical, corners, slack, equiv, exceptions, clocks, constrained, sdc,
gatesim, power, ir, rtl, mutants, routing, lvs, drc, goals); frozen, rebuilt,
levels, faults and record had nothing to judge. The own checks that passed:
the cell check of every netlist and the final DEF, the floorplan check, the
scan shift simulation through all eight chains, the four-state simulation
of the final netlist, and the views' read-back checks, each with its self
test. The clock tree check passes on skew (0.675 ns) and hold-buffer area
(3.81%) and fails on insertion delay, so ``make signoff`` exits 1.

Closed since 1.0: the two slew misses (none at any corner in either mode),
and the alignment of ``reg_clk`` (0.14 ns before ``core_clk`` by sign-off's
extraction, 0.06 ns after by the flow's, against 0.2 ns). Setup at ss is
+0.819 ns and hold at ff +0.125 ns in both modes; hold buffers take 3.81% of
the cell area (4.78% in 1.0).

Open in 1.1, each in ``signoff/pending`` with figure and cause:

* Core clock insertion delay: 5.497 ns at most at ss (mean 5.176) against
  3.5 ns. The farthest clock sinks, the write-port clock pins of the south
  row of SRAMs and the south end of the west edge strip, lie at least
  2.85 mm from any place on the die's edge (2.87 mm on the north edge); at
  the best repeated ``clkbuf_8`` line (0.72 ns a millimetre at ss) and the
  fan-out stages of the budget that sums to about 4.0 ns (floorplan
  document, Clock trees, Insertion delay budget). A designed distribution
  reached 3.80 ns but did not route cleanly within the 0.7 ns spread (run
  ``clock_distribution``).
* Global-route overflow: 2,828 tracks after the tree (8,251 in 1.0), at the
  mouth of the coarse region's stub in channel 2 and in the narrow stub of
  channel 3. With met3 and met4 at their true capacity it fell to 958, but
  that layout's ``core_clk`` spread was 0.72 ns, over the 0.7 ns target (run
  ``floorplan_stubs``), so the release keeps 0.10 on met3 and met4.
  Detailed routing clears the overflow.

Known weaknesses of 1.1 are those of 1.0 below, and: the root alignment
leans on the flow's extraction reading ``core_clk``'s tree faster than
sign-off's (0.15 to 0.2 ns at ss); ``pix_clk``'s spread rose to 0.19 ns
(0.22 ns by sign-off's extraction; it is asynchronous in functional mode and
meets hold in shift mode); the timing exceptions cover 58 endpoints, two
more than in 1.0, which was not traced.

Rebuilding 1.1 takes the same command as 1.0 (below). Its flow gave the same
figures at four and eight threads (trials s2 and s4 of run
``floorplan_stubs`` and the release run).

Next release: a designed distribution from the trial flow in
``runs/clock_distribution.patch`` with one fan-out level fewer below the
taps, since registers stay in the datapath stubs about 2.9 mm from the clock
pin and turning the SRAMs does not bring their clock pins nearer (each keeps
one of its two by the die's edge; Floorplan, Insertion delay budget); and
relief at the two remaining crowded mouths, so that the global route can
take met3 and met4 at their true capacity without overflow and within the
spread target.

Release 1.0
-----------

Release 1.0 is commit efa3ae9. Its release run is ``signoff_efa3ae9``:
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of efa3ae9 with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_efa3ae9`` on the same
build (run ``signoff_efa3ae9``). The commits after efa3ae9 record that
run. Its build inputs, the RTL, constraints, flow and sign-off
configuration, are those of runs ``signoff_588750d`` and ``signoff_66a75b6``
but for the views' manifest rule, and all three gave the same figures.

The block is not signed off. The release run ended SIGNOFF OPEN: 28 checks of
the sign-off command passed, ``electrical`` is open, and the clock tree check
fails on insertion delay.

Signed off in the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the sign-off command that passed: lock, design, size, structure,
grid, bench, placement, antenna, macros, crossings, parasitics, corners,
slack (setup and hold in both modes at ss, tt and ff), equiv, coverage,
exceptions, clocks, constrained, sdc, gatesim, power, ir, rtl, routing,
mutants, lvs, drc and goals. The own checks that passed: the cell check of
every netlist and the final DEF, the scan shift simulation through all eight
chains, the four-state simulation of the final netlist, and the views'
read-back checks; each with its self test. The clock tree check passes on
skew (0.64 ns) and hold-buffer area (4.78%) and fails on insertion delay.

Open, with figure and cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each item stands in ``signoff/pending``:

* Core clock insertion delay: ``core_clk`` reaches its registers and SRAM
  clock pins in up to 5.588 ns at ss (mean 5.296, spread 0.639; clock tree
  check) against 3.5 ns. The tree builder makes trees of fanout about 2 at
  their upper levels, and the farthest sinks lie about 3 mm of wire from the
  clock pin. A designed distribution of ``clkbuf_8`` cells reached 3.80 ns
  but did not route cleanly through every stage within the 0.7 ns spread
  (run ``clock_distribution``). The budget in the floorplan document (Clock
  trees, Insertion delay budget) shows that 3.5 ns needs the longest clock
  wire from the pin to a tap cut from about 3 mm to about 2 mm.
* Slew: two pins at 1.019 ns against the 1 ns limit at ss in both modes, on
  the net of one hold buffer that the shift-mode hold repair adds after the
  routed repair of slew.
* Clock alignment: ``reg_clk`` arrives 0.40 ns (flow's extraction) to 0.63 ns
  (sign-off's) before ``core_clk`` on average, against 0.2 ns; the paths
  between them meet setup and hold.
* Global-route overflow: 8,251 tracks after the tree, mostly on met1 and
  met2 over the patch line ring of the search region; its capacity on met3
  and met4 is low by whole tracks. Detailed routing clears it (run
  ``route_overflow``).

Known weaknesses of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

* The tree builder's result swings by up to 3 ns with small changes of its
  input; a changed netlist or placement may land elsewhere.
* Five mutants survive, each listed with its reason (Surviving mutants of
  run signoff_588750d).
* SRAM timing, power and IR figures rest on the macro's typical-only view
  and are estimates; the SRAM LEF copy's antenna areas are assumed.
* The IR drop assumes a supply that meets every met5 strap along its whole
  length.
* The four-state simulation covers an idle block after reset with register
  reads, not traffic.
* The testbench runs only the 80-lane build.

Rebuilding
~~~~~~~~~~

On a machine with the tools of ``tools/README.rst`` and the ``signoff``
command: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty ``build/``, then ``make views VIEWS_RUN=signoff_<commit>``. The runs
``signoff_588750d``, ``signoff_66a75b6`` and ``signoff_efa3ae9`` of this flow
gave the same slacks, latencies and hold-buffer area, and the last two the
same routed DEF; the flow pins its thread count to eight.

Next release
~~~~~~~~~~~~

* A clock distribution whose longest pin-to-tap wire is about 2 mm, from
  the trial flow kept in ``runs/clock_distribution.patch``, with the far
  taps on trunks of their own or a clock pin nearer the middle of the die,
  and the spread held without thousands of hold buffers.
* Met3 and met4 with their full track capacity in the global route, and a
  search region with room enough that detailed routing starts without
  overflow.
* A limits pass after the shift-mode hold repair that counts only pins that
  the repair can mend.

Release run
-----------

A release run is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of the release commit with an empty ``build/`` and the whole lock folder
beside the clone, so that sign-off's lock check compares all three of its
items (the locked files, the pending list and the limits), then ``make views
VIEWS_RUN=signoff_<commit>`` on the same build and, from release 1.6 on,
``make clock-figures``, and from release 1.7 on ``make picture``, whose
``final.png`` is the README's picture.

``make signoff`` builds the layout from the netlist to the GDS and the
hand-off views, and runs ``signoff run signoff/icecap_me.toml`` (every check,
both modes) into ``build/signoff/full``. It then runs the own checks of the
final layout, each with its self test: the cell check of every netlist, the
clock tree check, the scan shift simulation, the four-state simulation and
the current density check of every supply segment of sign-off's IR run
against the technology LEF's DC limits. Every step runs, and the target
fails if any of them fails.

``make views`` writes to ``build/views`` the hand-off views of the final
layout (GDS, abstract LEF, netlist, SPEF and Liberty models at ss, tt and
ff, the constraints of both modes as timed, the scan chain order) with
``manifest.txt``, which names the run and commit. Each model is written in a
session of its own. Every view is read back by a second tool before the
manifest is written:

* the GDS by KLayout (the file that DRC and LVS read, every cell with its
  layout),
* the abstract by OpenROAD's reader (pins, antenna areas, obstructions, met5
  straps),
* the models and constraints by the open timer (clock insertion and port
  arcs against the layout, worst slacks against the project's constraints).

Each of these checks is seen failing on a bad copy.

``make clock-figures`` runs after ``make views`` and ``make signoff``. It
writes each clock's insertion delay and skew and the worst slacks between
``core_clk`` and ``reg_clk`` at ss, tt and ff, on the flow's and on
sign-off's extraction, to ``build/views/work/clock_figures.txt``. These are
the clock figures of the integration notes.

RTL freeze
----------

The RTL is frozen at commit e26797d. Its netlist has 36,899 cells by the
unit report (36,889 by sign-off's count), 17,429 of them flip-flops. The
outline derived from it at a planned starting utilization of 45% is frozen
with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2585.20 x 1768.00 um
   * - Core
     - 2564.96 x 1697.28 um (624 rows)
   * - Starting utilization
     - 43.9% (0.662 mm2 of cells beside 2.845 mm2 of macros)

The row count follows the global-route grid and the macros' grid phase,
which puts the starting utilization 1.1 points under the planned 45%
(Floorplan, Outline). From the freeze on, an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit.

Release 1.12 changed the RTL by four repairs, each named with its failing
testbench run in its commit (52edafe, b3c99c8, 0a14568, 29994d1; run
``frame_repairs``). Release 1.13 changes it by one repair, named with its
two failing testbench runs in its commit (5f5ef3f; run ``frame_tail``). Its
netlist has 37,311 cells by the unit report (37,301 by sign-off's count),
17,442 of them flip-flops, and keeps the frozen outline.
