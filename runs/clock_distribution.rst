Clock distribution
==================

Run ``clock_distribution``: the third attempt at the ``core_clk`` tree, a
designed distribution in place of the tree builder (Floorplan, Clock trees).
The trials start from the synthesized netlist of commit 66a75b6, with eight
threads for trial A and seven for the others, two side by side. The flow of
the last trial, M, is kept as ``clock_distribution.patch`` against that
commit; the others differ from it in the settings that the table gives. Latencies are the middle of the early and late arrival
at the slow corner, at the registers and SRAM clock pins, read by the flow's
own report on the flow's extraction with the max rules; "estimate" means the
placement's wire estimate at the tree stage.

Causes found
------------

The tree of run ``signoff_588750d`` reached 5.59 ns. The first distribution
(trial A) reached 3.80 ns at most on the routed layout. Its latest register
was not the farthest: it hung from a tap beside the junction, whose spine
driver carried 0.25 pF for nine pins. Along that path (trial A, extracted):

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival, late (ns)
     - Input slew (ns)
   * - ``core_clk_root_0/A`` (clock pin, x 1503 um, y 1708 um)
     - 0.059
     - 0.085
   * - ``core_clk_spine_19/A`` (junction, x 1289 um, y 870 um)
     - 0.941
     - 0.868
   * - ``core_clk_tap_48/A``
     - 1.955
     - 0.660
   * - ``core_clk_mid_309/A``
     - 2.868
     - 0.585
   * - gate copy ``u_refine.u_clock_gate.u_gate_copy_55/CLK``
     - 3.470
     - 0.227
   * - register ``u_refine.patch_operand[65]/CLK``
     - 3.987
     - 0.230

Each root drove its own 1.1 mm trunk and 20 spine drivers (0.30 to 0.32 pF),
and 40 spine drivers at the junction each drove a run of taps, the far ones
alone over 1.2 to 1.9 mm of wire (0.28 to 0.42 pF): the taps stand where
their registers are, in the south stubs, by the SRAMs of the south row and
in the north port regions, not on the spine line. The routed wires were 5 to
12% longer than their half perimeter. The wire of the root and spine nets
was 0.21 fF/um with double spacing and 0.23 fF/um without it. From the
Liberty tables, this path sums to 3.8 ns before any routing reserve (the
budget in Floorplan, Clock trees).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Estimate at the tree, max (ns)
     - Global overflow (tracks)
     - Detailed route
     - Routed max / mean / spread (ns)
   * - A
     - 2 roots, 40 spine drivers, 90 taps, gate copies at 0.032 pF, trunk
       and spine nets with double spacing, balancing on the routed layout
     - 3.27
     - 3,336
     - 30,038 violations left at the routing stage, cleared by the next
       stage's route
     - 3.80 / 3.49 / 1.13
   * - B
     - A with a level of segment drivers between spine and taps
     - 3.58
     - --
     - not run
     - --
   * - C
     - A with the wire estimate at 0.25 fF/um and taps of at most 16 pins:
       5 roots, 66 spine drivers, 108 taps
     - 3.25
     - 6,787
     - 31,951 violations left
     - --
   * - D
     - C with the spine drivers' load at 0.20 pF: 59 spine drivers
     - --
     - 7,166
     - stopped
     - --
   * - E
     - A with gate copies at 0.030 pF and the root count from each
       trunk's own load (2 roots, 47 spine drivers)
     - 3.36
     - 3,447
     - 17,290 violations left; extraction refused the layout
     - --
   * - F
     - E without the double spacing
     - 3.36
     - 4,563
     - clean; the next stage's route, after balancing on the routed layout
       and 2,200 hold buffers, left 7,387
     - 4.07 / -- / -- before balancing
   * - G
     - E with double spacing on the root nets alone
     - --
     - 4,723
     - 1,469 violations left
     - --
   * - H
     - F with the search region grown by a 300 um stub in the north half of
       channel 2
     - 3.35
     - 4,321
     - clean; the next stage's route, after balancing and 2,870 hold
       buffers, was still at 1,978 violations when stopped
     - --
   * - I
     - H with a shift-mode hold margin of 0.05 ns (999 hold buffers)
     - --
     - --
     - still at 3,702 violations when stopped
     - --
   * - J
     - H with ``core_clk`` balanced at the tree stage to a spread of 0.4 ns
       (526 delay buffers, two rounds) and only the ``reg_clk`` and
       ``pix_clk`` roots balanced on the routed layout
     - 3.34 (spread 0.45)
     - 4,167, after 1,639 hold buffers at the global route
     - 2,488 violations left; extraction refused the layout
     - --
   * - K
     - H without balancing ``core_clk``
     - 3.35 (spread 0.93)
     - 4,321
     - clean; after 2,306 shift-mode hold buffers clean again; the routed
       repair's route left 859 violations and extraction refused the layout
     - --
   * - L
     - J balanced to a spread of 0.6 ns (116 delay buffers)
     - 3.35 (spread 0.61)
     - 4,248
     - clean; clean after 2,308 shift-mode hold buffers and the routed
       repair; the pass on limits (302 buffers at a margin of 20%) left
       5,633 violations when stopped
     - --
   * - M
     - L with a shift-mode hold margin of 0.05 ns and a margin of 10% in the
       pass on limits
     - as L
     - as L
     - clean after 697 shift-mode hold buffers; after the routed repair
       each pass on limits still found 76 pins over a limit, and their
       routes left 843 and 890 violations; stopped
     - --

No trial gave a layout that both routed without violations through every
stage and held the 0.7 ns spread: balancing ``core_clk`` to within 0.4 ns
cost the detailed route its convergence, and without it the spread stayed
near 1 ns. The trade of skew against insertion delay is not taken, so the
release flow keeps the tree builder of run ``signoff_588750d`` (5.59 ns at
most, spread 0.64 ns) and the distribution stays a study for the next
release. Trial A, the one that reached a final layout, failed sign-off on
items that later trials mended (a net and an instance of one name, which
the netlist reader refused; clock-pin slew of 160 ps at tt behind gate
copies of 0.032 pF; antennas on held clock nets) and had 3.80 ns at most
with a spread of 1.13 ns.

What was not done
-----------------

The budget shows that 3.5 ns needs the longest clock wire from the pin to a
tap shortened from about 3 mm to about 2 mm. No trial moved the clock pin,
fed the far taps from trunks of their own or shortened the datapath stubs;
the insertion delay of ``core_clk`` stays open. Trials B, D, G and I were
stopped or not routed once their figures showed them worse than the trial
they changed; their routed latencies were not measured.

Smaller clock-gate groups
-------------------------

Run ``gate_groups``: the tree stage of commit 4932441 on the placement of run
``signoff_8058a27``, three threads, with the tree builder and smaller groups
of registers for each clock-gate copy, so that a copy could drive its
registers with no tree of its own below it (the fan-out level that the budget
asks to remove). Latest sink of ``core_clk`` at ss by the estimate, for the
flow's three leaf slew aims:

.. list-table::
   :header-rows: 1

   * - Groups (sinks, span)
     - Gate copies
     - Tree at 0.130, 0.150, 0.163 ns (ns)
     - Kept tree: max, spread (ns)
   * - 64, 400 um (release)
     - 535
     - 8.346, 8.297, 4.629
     - 4.634, 0.308
   * - 16, 100 um
     - 2,220
     - 8.172, 7.749, 4.943
     - 4.952, 0.283
   * - 32, 200 um
     - 1,082
     - 8.282, 7.444, 6.754
     - 6.754, 0.368

More copies give the upper tree more sinks, and its levels grew faster than
the levels below the gates shrank: the best tree came out 0.32 ns later with
groups of 16, and with groups of 32 every tree came out in the deep form.
Neither was carried further; the release keeps groups of 64 within 400 um.
