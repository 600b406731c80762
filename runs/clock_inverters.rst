Clock distribution of inverters
===============================

Run ``clock_inverters``: the trials that led to the distributions of
commit cf582fd (Floorplan, Clock trees). Every trial starts from the
placement of run ``signoff_8feaa6a`` (release 1.6, placement draw 1) and
runs the flow from the clock tree stage at eight threads, with the flow of
that commit but for the settings the table names. Latencies are those of
``core_clk`` at ss, the middle of the early and late arrival at the
registers and the twenty SRAM clock pins: at the tree on the placement's
wire estimate, and on the final layout by the flow's extraction. Overflow is
that of the global route after the tree, after the repair on the global
routes and after the layer relief, in tracks over the reserve.

Cause
-----

Release 1.6 reached 5.21 ns with the tree builder, whose trees have fanouts
of about two in their upper levels. The insertion delay budget took
``clkbuf_8`` as the strongest driver of the approved list, but a
``clkbuf_8`` is two stages with a small first one. From the slow corner's
tables a line of ``clkinv_8`` repeated every millimetre takes 0.52 ns/mm
against 0.83 ns/mm for ``clkbuf_8`` with its rising edge tracked
(``scripts/clock_budget.py lines``), and a ``clkinv_8`` tap is faster at any
load. The distribution therefore repeats ``clkinv_8`` from the clock pin to
the taps, and keeps buffers below the taps, where the clock gate copies
stand in any case.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells (gate copies, leaf buffers)
     - At the tree: max / mean / spread (ns)
     - Overflow (tracks)
     - Final: max / mean / spread (ns)
   * - A
     - gate copies over the registers as the last stage (at most
       0.030 pF), groups split in halves, spine ends of any load
     - 2,990, 369
     - 3.09 / 2.69 / 0.86
     - --
     - --
   * - B
     - groups cut in as many parts as their load asks for, at most five
       segment inverters on an inverter of the last spine level, gate
       copies at most 0.050 pF
     - 1,929, 225
     - 2.69 / 2.52 / 0.52
     - 26, 264, 264 (253 nets past the bound; 20 with a bound of 300)
     - --
   * - C
     - B with gate copies at 0.12 pF, past the clock-pin slew limit
     - 870, 225
     - 2.81 / 2.58 / 0.64
     - 10, 41, 24
     - --
   * - D
     - a leaf level of ``clkbuf_8`` below the gate copies and below mid
       buffers on the free registers (leaf 0.080 pF, gate copy and mid
       0.070 pF)
     - 434, 1,572
     - 3.01 / 2.78 / 0.68
     - 36, 2, 2
     - --
   * - E
     - D with zones that would not fill half a group joined to the central
       channel, spans of taps to 1,000 um, leaf 0.070 pF, gate copy 0.060 pF
     - 481, 1,617
     - 2.92 / 2.74 / 0.56
     - 24, 22, 7
     - --
   * - F
     - E with loads lowered (leaf 0.050, gate copy 0.045, tap 0.12,
       segment 0.18 pF) and early branches slowed by cell size
     - 685, 2,095
     - 2.88 / 2.73 / 0.46
     - 17, 174, 174
     - --
   * - G
     - E with a ``clkbuf_8`` mid buffer, small groups merged into one of
       their eight nearest, cell sizes
     - 511, 1,615
     - 2.94 / 2.77 / 0.54
     - 33, 223, 223
     - --
   * - H
     - E with small groups merged and cell sizes aimed at the latest sink
     - 481, 1,615
     - 2.92 / 2.78 / 0.58
     - 16, 11, 0
     - 3.43 / 3.17 / 0.86
   * - I
     - H with cells of a single load moved halfway to their driver, sizes
       aimed 0.1 ns before the latest sink, clock gate copies kept at
       ``sdlclkp_4``, leaf 0.065 and gate copy 0.055 pF
     - 537, 1,684
     - 2.95 / 2.74 / 0.49
     - 7, 101, 101
     - 3.30 / 3.01 / 0.62
   * - J
     - I with the setup repair on the global routes kept to the cells of
       failing paths, and a relief that goes on through rounds without gain
     - 537, 1,684
     - 2.95 / 2.74 / 0.49
     - 7, 9, 0 (13 rounds, 35 nets)
     - 3.30 / 2.99 / 0.61
   * - K
     - J with leaf buffers kept under 0.20 ns of output slew at ss by the
       sizing (commit cf582fd)
     - 537, 1,684
     - 2.95 / 2.74 / 0.49
     - 7, 9, 0 (13 rounds, 35 nets)
     - 3.30 / 2.98 / 0.61

The gate copies are the cost. A copy that drives its registers directly
must stay within about 0.04 pF for the 150 ps clock-pin slew at typical, so
trials A and B needed 2,000 to 3,000 copies, each with its enable and scan
enable pins to wire. Their enable and scan enable nets crossed the sixteen
fanout limit on 37 nets against 9 in 1.6, and the repair on the global
routes buffered them. Trial D moved the slew limit onto a leaf level of
``clkbuf_8``, which can drive 0.07 pF within it, and the copies fell to
about 500. That level costs about 0.35 ns, which the distribution has in
hand.

The spread comes from light cells: a leaf buffer over two registers or a
gate copy over one leaf buffer is 0.2 to 0.3 ns faster than one at its full
load, and no smaller size is slower at a few femtofarads. Trials E to I
take them on by joining light zones and groups to their neighbours, by
moving a cell of a single load halfway to its driver, so that the branch's
wire is shared among its stages (the clock pin of the decimated reference
SRAM in the die's north-west corner was the earliest sink of trial H), and
by smaller sizes for the remaining early branches. Trial H aimed the sizes
at the latest sink itself, and gate copies cut to ``sdlclkp_2`` gained most
from the routed wire, so that they became the latest sinks after routing
(3.43 ns). From trial I the sizes aim 0.1 ns before the latest sink and
clock gates keep their size.

The overflow of the global route after its repair moved between 2 and 264
tracks from trial to trial, always in the datapath stub of channel 3,
south half, between x 1504 and 1566 um, where the met4 supply straps and
their via stacks leave 15 tracks a gcell edge. It follows the repair, not
the distribution: the route after the tree stayed between 7 and 36 tracks.
In trial I the setup repair resized 961 cells, most of them on paths that
met, and moved cells off sagging rails; kept to the cells of failing paths
it resized 202, and the overflow after the repair fell from 101 to 9
tracks. The layer relief then took 13 rounds to clear the last tracks, some
of them without gain, so it now goes on while the overflow stays under the
figure it started from.

Trial J failed sign-off's clock-pin slew at typical on five registers
(151.38 ps against 150 ps), behind leaf buffers that the routed sizing had
cut to ``clkbuf_1`` and ``clkbuf_2``. Trial K holds leaf buffers to
0.20 ns at ss, about 130 ps at typical. The quick sign-off of trial K
(``--only slack,electrical,clocks,ir``) passed all four, with setup
+0.149 ns and hold +0.141 ns.

The flow of trial K, committed as 971ad3f, then ran whole from a fresh
clone (run ``signoff_971ad3f``, ``make signoff SIGNOFF_FLAGS=--record``):
SIGNOFF PASS with 29 checks, every own check passing, and the figures of
trial K. ``make clock-figures`` then showed ``reg_clk`` 0.23 ns after
``core_clk`` by sign-off's extraction (3.274 against 3.042 ns at ss) and
0.16 ns after by the flow's, past the 0.2 ns target. Sign-off's extraction
reads the distribution of ``reg_clk`` 0.13 ns slower than the flow's and
that of ``core_clk`` 0.06 ns slower, where the tree builder's trees had read
the other way, and the routed alignment could only add buffers. In trial L1
the alignment also takes buffers out of the root chain and aims 0.035 ns
before ``core_clk``'s mean (commit cff55a0); run from that run's routed
layout, it took one buffer out:

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` mean against ``core_clk``'s at ss (ns)
     - flow's extraction
     - sign-off's extraction
   * - ``signoff_971ad3f``
     - +0.162 (3.145, 2.983)
     - +0.232 (3.274, 3.042)
   * - trial L1
     - -0.119 (2.863, 2.982)
     - -0.049 (2.993, 3.042)

In trial L1 sign-off's slack and clocks checks passed, with setup
+0.140 ns and hold +0.141 ns.

Tried and not kept:

* The nets that run 400 um or more along a channel on met3 and met4 ahead
  of the first global route. The overflow after the relief went from 7 to
  0 on trial E's layout, from 24 to 4 on trial C's, and from 2 to 45 on
  trial D's; on the release layout of 1.6 it went from 0 to 413.
* 500 rounds in place of 150 for the route after the repair: the same
  overflow on trials D and E.

Budget and measured stages
--------------------------

The budget follows the path to the farthest registers with every load at
its limit (Floorplan, Insertion delay budget). The measured stages are those
of the latest register of trial K on the final layout, extracted, at ss;
the last column gives the range over all cells of the stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Latest register (ns, load pF)
     - All cells of the stage (ns)
   * - root ``clkinv_8``
     - 0.43
     - 0.36 (0.242)
     - 0.36
   * - spine 1
     - 0.47
     - 0.47 (0.208)
     - 0.23 to 0.47 over the three levels
   * - spine 2
     - 0.31
     - 0.33 (0.117)
     -
   * - spine 3
     - 0.29
     - 0.29 (0.139)
     -
   * - segment
     - 0.42
     - 0.39 (0.208)
     - 0.24 to 0.39
   * - tap
     - 0.35
     - 0.34 (0.127)
     - 0.22 to 0.34
   * - gate copy ``sdlclkp_4`` (mid buffer on free registers)
     - 0.56
     - 0.56 (0.062)
     - 0.33 to 0.56 (mid 0.28 to 0.46)
   * - leaf ``clkbuf_8``
     - 0.42
     - 0.39 (0.046)
     - 0.20 to 0.44
   * - sum, with wire
     - 3.25
     - 3.30
     -

No stage departs from the budget by more than 0.07 ns; the root is faster
than budgeted, since its trunk carries 0.242 pF against the 0.263 pF taken.
The earliest register (2.69 ns) sits at the north end of the east strip,
behind a tap of 0.037 pF and a mid buffer of 0.019 pF that are already at
``clkinv_2`` and ``clkbuf_2``.

The same stages trial by trial, the most over the cells of each stage in
ns at ss, at the tree on the placement's estimate, and on the final layout
by the flow's extraction where the trial was routed. In trials B and C the
gate copy is the last stage and the leaf buffer drives the free registers
beside it; there the budget without the leaf level applies (gate copy
0.49 ns). The spine column covers its three levels.

.. list-table::
   :header-rows: 1

   * - Trial
     - root
     - spine
     - segment
     - tap
     - mid
     - gate copy
     - leaf
   * - budget
     - 0.43
     - 0.47
     - 0.42
     - 0.35
     - 0.47
     - 0.56
     - 0.42
   * - B
     - 0.35
     - 0.41
     - 0.37
     - 0.33
     - --
     - 0.51
     - 0.44
   * - C
     - 0.35
     - 0.41
     - 0.36
     - 0.31
     - --
     - 0.72
     - 0.43
   * - D
     - 0.35
     - 0.40
     - 0.37
     - 0.30
     - 0.45
     - 0.55
     - 0.45
   * - E
     - 0.35
     - 0.40
     - 0.37
     - 0.30
     - 0.45
     - 0.54
     - 0.44
   * - F
     - 0.35
     - 0.40
     - 0.34
     - 0.27
     - 0.40
     - 0.48
     - 0.38
   * - G
     - 0.35
     - 0.40
     - 0.35
     - 0.30
     - 0.43
     - 0.50
     - 0.42
   * - H
     - 0.35
     - 0.40
     - 0.35
     - 0.30
     - 0.45
     - 0.53
     - 0.45
   * - H, final
     - 0.38
     - 0.49
     - 0.37
     - 0.33
     - 0.49
     - 0.63
     - 0.53
   * - I and K
     - 0.35
     - 0.41
     - 0.34
     - 0.30
     - 0.42
     - 0.51
     - 0.42
   * - I, final
     - 0.36
     - 0.47
     - 0.39
     - 0.34
     - 0.47
     - 0.56
     - 0.48
   * - K, final
     - 0.36
     - 0.47
     - 0.39
     - 0.34
     - 0.46
     - 0.56
     - 0.44

Two stages departed from the budget. Trial C's gate copies at 0.12 pF took
0.72 ns against 0.49, which is why the copies' load stays low. Trial H's
final gate copies and leaves took 0.63 and 0.53 ns against 0.56 and 0.42,
behind the copies cut to ``sdlclkp_2`` and the leaves cut to smaller sizes,
which gain most from the routed wire. In trial K every stage is within its
budget but the leaf, 0.02 ns over.

Placement draws
---------------

Trial K's flow on two other placement draws (``place_seed`` 2 and 3, three
threads each), through the global route:

.. list-table::
   :header-rows: 1

   * - Draw
     - At the tree: max / mean / spread (ns)
     - Overflow after the tree, after the repair, after the relief (tracks)
   * - 1 (release)
     - 2.95 / 2.74 / 0.49
     - 7, 9, 0
   * - 2
     - 2.98 / 2.76 / 0.53
     - 504, 449, 449 (424 nets past the bound)
   * - 3
     - 2.91 / 2.75 / 0.45
     - 192, 280, 280 (214 nets past the bound)

The insertion delay and spread belong to the structure: the three draws
are within 0.07 ns of each other at the tree. The overflow belongs to the
draw, as it did with the tree builder (Global-route overflow, Placement
draws), and the other two draws were not routed further.

What was not done
-----------------

Trials A to G were judged at the tree and the global route and not
routed. The draws were placed at three threads, where the release flow
pins eight. The clock pin stays at x 1505 um (Floorplan, Pin plan).
