Clock-gate test enables and the repair margin on the global routes
===================================================================

Run ``test_enables``: two changes at the clock tree and the global route,
measured on placement seeds 1 to 5 from release 1.10's netlist and flow
(commit d51f704), and three further trials that were not kept. Trials ran
at four threads, each into its own folder, through the global route; those
taken further were routed, repaired and extracted by the flow's own stages
and checked by ``signoff run signoff/icecap_me.toml -D layout=DIR --only
slack,electrical,clocks,routing``, each into its own folder. The flow with
both changes (commit 7bf444a) on the five draws is at the end.

What the measurements read
--------------------------

**The clock gates' test enables.** Every clock gate (``sdlclkp``) takes its
test enable (``SCE``) from ``test_mode``, through two ``inv_1`` cells
(``_1027_`` near the ``test_mode`` pin on the south edge and ``_1028_`` in
the central channel). On release 1.10's placement of seed 1 the repair at
placement had buffered that net for the gates then placed: five gates on
the net itself and the others behind a chain of seven ``buf_2`` to
``buf_6`` buffers, four to twelve gates each. The clock tree stage then
moves each gate to the centre of its leaf buffers and adds its copies
(1,300 to 1,441 on the five draws), and each copy took its gate's test
enable net, wherever in the chain that was. The repair on the global
routes then buffered those nets again. The run's earlier record spoke of
the copies' "scan enables"; the pin is the test enable, from
``test_mode``.

**Slew and fanout on the global routes.** On the release draw of 1.10
(run ``signoff_d51f704``), redone from its ``3_shift.odb`` to the global
routes after the tree and the antenna repair, with the enables set free as
the stage sets them, before the limits repair:

.. list-table::
   :header-rows: 1

   * - Limit
     - Pins over
     - Driver pins over
   * - slew 0.6 ns (the stage's 40% margin)
     - 2,526
     - 562
   * - slew 0.8 ns (a 20% margin)
     - 626
     - 107
   * - slew 1.0 ns (the constraints' limit)
     - 409
     - 57
   * - fanout 16 (the flow's bound)
     - 509
     - 509, 231 of them clock leaves, which the repair leaves alone

So 455 of the 562 drivers that the stage repaired for slew were between
0.6 and 0.8 ns by the global routes' estimate. The routed repairs keep 10%
of the limit on the extracted wires (``routed_slew_margin``) and repair
whatever routing slows past it. On that draw the limits repair inserted
1,168 buffers in 1,041 nets.

Trials
------

Overflow after the tree and ahead of detailed routing, in tracks, on seeds
1 to 5; GR setup is the flow's worst slack at ss on the global routes;
"buffers" are those that the limits repair inserted on the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow, seeds 1 to 5
     - GR setup (ns)
     - Buffers
   * - release 1.10
     - none (run ``draw_margins``)
     - 967/704, 783/883, 1547/2572, 698/697, 1516/stops
     - +0.418, +0.279, -0.219, +0.516, -0.992
     - 1,168 (seed 1)
   * - T
     - after the clock distributions, every gate's and copy's test enable
       goes back to the net that the chain repeats, the chain's buffers go,
       and the pins get a tree of ``buf_4`` by location, at most 16 loads a
       buffer (136 buffers, 1,198 to 1,504 pins moved)
     - 939/870, 529/534, 1434/2207, 401/397, 1406/1559
     - +0.421, +0.432, -0.129, +0.328, -2.103
     - 1,106, 1,489, 1,943, 1,490, 1,408
   * - M
     - the limits repair on the global routes keeps 20% of the slew limit
       in hand, not 40%
     - 967/955, 783/781, 1547/2100, 698/691, 1516/1455
     - +0.398, +0.543, +0.173, +0.422, -2.848
     - 783, 906, 1,149, 811, 876
   * - TM
     - T and M (the flow kept)
     - 939/933, 529/522, 1434/1919, 401/368, 1406/4139
     - +1.407, +0.329, +0.354, +0.413, -2.424
     - 711, 824, 972, 842, 791
   * - P
     - TM, and each register padded by three sites in the global placement
       (one left, two right), for the clock cells that the tree puts at the
       registers' centres; the padding goes before the tree
     - 1346/1732, 137/155, 1376/1347, 563/518, 3527/3523
     - +0.368, +0.375, +0.358, +0.383, -0.478
     - 766, 706, 638, 619, 720
   * - R
     - TM, and the reset distributions' root, trunk and branch nets kept to
       met3 and met4 (``route_on_layers``)
     - 1125/1038, 429/422, 1323/1724, -, 1436/1422
     - +0.398, +0.368, +0.328, -, -1.635
     - 729, 810, 978, 849, 806

T lowers the overflow after the tree on all five seeds, by 28 to 297
tracks: the placement is release 1.10's, so the difference is the test
enable wiring and its 136 buffers. M cuts the limits repair's buffers by
36 to 50% against T on every seed, and with M alone the routes after the
repair stay within 2% of those after the tree on seeds 1, 2 and 4. The
route after the repair still moves by hundreds of tracks with any change:
on seed 5 the TM route after the repair ended with the router routing every
net anew (``GRT-9017``, incremental routing left the die too crowded) at
4,139 tracks, where T alone kept 1,559 and M alone 1,455. Between the tree
and the route after the repair the global route stage also inserts 785 to
1,029 hold buffers on every trial.

The density of the central channel (cells other than fill and decap over
its 331 um height, seed 1 of TM) is 65.2% after the global placement,
72.5% after the clock tree and 73.2% after the repair on the global
routes. In 138 um bands the clock tree adds up to 13 points, to 82 to 86%
between x = 1104 and 1518 um. Of the 67,700 um2 added in the central
channel, the cells named in the patch fetch, its gate copies among them,
take 20,900, the leaf buffers 20,200 and the hold buffers 2,600. P, which keeps room beside the registers
for those cells, changes the placement itself and moved the overflow
between seeds (155 tracks on seed 2, 3,523 on seed 5) without lowering it
as a whole. It was not kept.

Routed trials
-------------

TM was routed on all five seeds by the flow's stages and signed off with
the four checks:

.. list-table::
   :header-rows: 1

   * - Seed
     - Sign-off setup at ss (ns)
     - Hold (ns)
     - Recovery at ss (ns)
     - ``core_clk`` (ns)
     - Clock pins at tt (ps)
     - Hold buffers
     - Checks
   * - 1
     - +1.184
     - +0.138
     - +8.317
     - 3.192 / 0.518
     - 130.3
     - 1.11%
     - pass
   * - 2
     - +0.986
     - +0.118
     - +8.348
     - 3.330 / 0.583
     - 132.0
     - 1.09%
     - pass
   * - 3
     - +0.526
     - +0.130
     - +7.920
     - 3.475 / 0.629
     - 136.0
     - 1.56%
     - pass
   * - 4
     - +1.366
     - +0.137
     - +8.246
     - 3.392 / 0.592
     - 131.5
     - 1.24%
     - pass
   * - 5
     - +1.385
     - +0.129
     - +7.137
     - 3.221 / 0.591
     - 135.0
     - 1.34%
     - electrical fails

``core_clk`` is the latest register and the spread at ss by the flow's
extraction of the final layout (the own check's figure); hold buffers are
their share of the standard-cell area on the final layout.

On seed 5 sign-off's ``electrical`` check failed at three pins:
``core_reset_branch1_17/A`` and ``core_reset_branch1_18/A`` at 2.096 ns at
ss against the limit of 1 ns. Their net, ``core_reset_trunk2_2_out``, runs
from ``core_reset_trunk2_2`` at (1025.8, 952.0) um to the two branch
buffers at (1019.8, 348.2) and (1033.2, 394.4) um, 604 um apart, down
channel 2, and was routed with 2,481 um of wire: the route after the
repair, which the router had routed anew, led it round the stub of channel
2, where the route after the tree already overflowed by 875 tracks. The
reset distributions are kept from repair from placement on (Floorplan,
Reset distribution), so no repair took it.

Two answers were tried on seed 5 and not kept:

- **Reset nets set free for the last limits repair** (from TM5's
  ``5_eco_shift.odb``): the slew passed, but the repair also buffered the
  reset nets against neighbours that could flip them (``RSZ-9970``), and
  the core reset came 8.605 ns after the synchronizer's clock pin, with
  4.440 ns of recovery at ss, under the 5 ns target. On seed 1 the same
  stage took the core reset from 7 to 20 levels and 7.465 ns.
- **R** (reset nets above the leaves on met3 and met4, and the last
  limits repair as in the flow): on seed 5 the route after the repair did
  not route anew (1,422 tracks), and no reset net was led round the stub,
  but ``core_reset_trunk2_4_out`` took 1,953 um of wire between pins 1,138
  um apart by half perimeter (``core_reset_trunk2_4`` at the top of channel
  3, a branch buffer in the north half of channel 2, the other in the
  central channel), and sign-off read 1.144 ns at ss at six pins. Seed 1
  passed every check (setup +1.257 ns, recovery +8.143 ns). The reset
  distribution's wire estimate is the half perimeter of each group's box,
  which a net between two vertical channels exceeds by the way down one
  channel and up the other.

The answer kept follows; the distribution's estimate itself is unchanged
(Release notes, Known weaknesses).

Reset nets buffered after the last repair
-----------------------------------------

The answer kept (commit 1384b5d): after the last repair of the routed
layout, a reset distribution's net with a load pin over 0.9 ns at ss by the
flow's extraction (the constraints' 1 ns less the routed repairs' 10%)
takes one ``buf_8`` before all its loads, halfway along the way from its
driver to their centre, along one axis and then the other and clear of the
macros, and both nets are routed again; the distributions stay held
against the repairs. Redone from TM's ``5_eco_shift.odb`` on the five
seeds, it buffered no net on seeds 1 to 4, whose layouts are therefore
TM's, and on seed 5 the two trunk nets ``core_reset_trunk2_2_out`` and
``core_reset_trunk2_4_out``. Seed 5 then passed the four checks, with the
core reset's latest pin at 4.670 ns and 8.110 ns of recovery slack by the
flow's extraction. The step's code was then rewritten to share the route
walk with the distribution's own placement; seed 1's placement and seed
5's two buffers came out the same, to the database unit.

The flow of release 1.11 on five draws
--------------------------------------

``make draw DRAW_SEED=N DRAW_DEPTH=signoff`` ran the flow of commit 1384b5d
on seeds 2 to 5, four threads each, one after another, from an empty draw
folder. Seed 1 is the release draw: its row is read by the same generator
(``scripts/draw_row.py``) from the build of run ``signoff_1384b5d`` and that
run's sign-off report. The tables are written by ``make draw-table``
(``scripts/draw_table.py``). Each row equals that of the same seed in the
trials above (TM, and on seed 5 the reset step), figure for figure.

.. include:: draw_table_1384b5d.rst

Against the targets of the release:

.. list-table::
   :header-rows: 1

   * - Target
     - Met on
     - Missed on
   * - no global-route overflow ahead of detailed routing
     - none
     - every draw: 933, 522, 1,919, 368 and 4,139 tracks on seeds 1 to 5
   * - setup at ss at least +0.5 ns (sign-off)
     - every draw (+1.184, +0.986, +0.526, +1.366, +1.386)
     -
   * - hold met at every corner in both modes
     - every draw (+0.118 to +0.138 ns)
     -
   * - recovery at ss at least 5 ns, removal met
     - every draw (+7.920 to +8.348 ns)
     -
   * - ``core_clk`` at most 3.5 ns and spread at most 0.7 ns (flow's
       extraction, equal to the own check's)
     - every draw (3.192/0.518, 3.330/0.583, 3.475/0.629, 3.392/0.592,
       3.224/0.591)
     -
   * - clock pins within 150 ps at tt (sign-off's ``clocks``)
     - every draw (130.3, 132.0, 136.0, 131.5, 135.0 ps)
     -
   * - hold buffers under 8%
     - every draw (1.09 to 1.56% on the final layouts)
     -
   * - detailed routing clean; sign-off's ``electrical`` and ``routing``
     - every draw (0 violations; both checks pass)
     -

Against release 1.10's flow on the same seeds, seed 5 now routes and meets
every target but the overflow, and the overflow ahead of detailed routing
is lower on seeds 2, 3 and 4 and higher on seed 1 (933 against 704). Draw 3
keeps +0.526 ns of setup, 26 ps over the target (1.10: +0.588), and its
latest register comes at 3.475 ns, 25 ps inside the specification's 3.5 ns
(1.10: 3.468). The overflow target stays open (Release notes, Known
weaknesses).
