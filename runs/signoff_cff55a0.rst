Release run of 1.7
==================

Run ``signoff_cff55a0``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit cff55a0 with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then ``make views
VIEWS_RUN=signoff_cff55a0``, ``make clock-figures`` and ``make picture`` on
the same build. The README's picture is ``build/pnr/final.png`` of this
run, drawn again at 1,200 pixels (``scripts/layout_picture.py`` with
``-rd width=1200``).

The verdict was SIGNOFF PASS: 29 checks passed, lock among them, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge (``record`` wrote the run's figures to ``runs/signoff.csv``, which
this record commits). ``make signoff`` ended without error: every own check
passes, the clock tree check included, with the insertion delay of
``core_clk`` at 3.298 ns against 3.5 ns. ``signoff/pending`` is empty.

What changed against release 1.6 (run ``signoff_8feaa6a``): the three clocks
are designed distributions of inverters in place of the tree builder's
trees (commit cf582fd), the setup repair on the global routes keeps to the
cells of failing paths (commit 4a21414), the layer relief goes on through
rounds without gain, the clock tree check has a polarity item (commit
5bff60f), and the routed alignment of ``reg_clk`` takes buffers out as well
as in (commit cff55a0). The trials that led there are in run
``clock_inverters``; this run reproduced trial L1.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 183 s
   PASS  slack        48 of 48 items passed, 197 s
   PASS  clocks       22 of 22 items passed, 393 s
   PASS  routing      6 of 6 items passed, 517 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1365 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   core_clk distribution: leaf 1684 gate_copies 537 mid 53 tap 76 segment 33 spine 15 root 1 moved 36
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   relief round 13: 1 nets moved, overflow 1 -> 0 tracks
   relief: 35 nets on met3-met4
   pass  overflow after the tree: the router counts 7 tracks, the table 7
   pass  overflow kept for detailed routing (after relief round 13): the router counts 0 tracks, the table 0
   clock reg_clk: mean latency 3.140 against 2.945 (core_clk and -0.035), -1 buffers of 0.291 ns added at the port

   pass  clock_polarity: every clock pin after an even number of inversions: 17687 of core_clk, 192 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.298 ns at most (u_patch_fetch.g_ring_line[14].line_data[28]$_DFF_P_/CLK), mean 2.982, over 17085 pins; limit 3.500
   pass  skew: 0.613 ns from u_ring.g_bank[3].u_bank.read_data[8]$_DFFE_PP_/CLK to u_patch_fetch.g_ring_line[14].line_data[28]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 12811 um2, 1.64% of 780639 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 181213 instances approved
   pass  vccd1: 113514 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 113986 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (``signoff_8feaa6a``)
     - 1.7 (``signoff_cff55a0``)
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 5.210, 4.930, 0.496
     - 3.298, 2.982, 0.613
   * - ``core_clk`` at ss by sign-off's extraction: most, mean
       (``make clock-figures``); sign-off's clock skew figure
     - 5.345, 5.028; 0.906
     - 3.367, 3.042; 0.687
   * - ``reg_clk`` mean arrival against ``core_clk``'s at ss, sign-off's and
       the flow's extraction
     - 0.06 early, 0.07 late
     - 0.05 early, 0.12 early
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.011, +3.811, +4.824; +18.4
     - +0.140, +3.935, +4.890; +16.7
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.126, +0.523, +0.221; +0.126
     - +0.141, +0.605, +0.260; +0.141
   * - Hold buffers
     - 3.73%
     - 1.64%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 46, 4, 0
     - 7, 9, 0
   * - Cell area, power
     - 0.814 mm2, 122.5 mW
     - 0.783 mm2, 120.5 mW
   * - IR drop, worst current density ratio
     - 0.099%, 0.512
     - 0.184%, 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.533 ns, 118 ps, 0.19 ns
     - 0.432 ns, 140 ps, 0.24 ns
   * - Wire length, vias
     - 3.966 m, 581,707
     - 3.804 m, 537,431

The insertion delay fell by 1.9 ns, and the distribution took 4% of the
cell area and more than half of the hold buffers off. Setup at ss lost most of its
margin: the worst path runs from the line counter's state to the register
file and back, over long wires, and its launch register comes 0.29 ns after
its capture register, where the tree builder had put them closer. The
repair on the global routes now leaves met paths alone, and the routed
repair aims at 0.1 ns. The IR drop doubled but stays far under 3%: its
worst point is the first spine inverter of ``core_clk`` in the middle of the
central channel, about 250 um from the nearest met4 strap.

Views (``make views VIEWS_RUN=signoff_cff55a0``)::

   # icecap_me views of run signoff_cff55a0
   # commit cff55a0b082aefdb1d328cb892dc748a11de0100, 1 tracked files changed in the work tree
   # layout build/pnr
   4fb18acb181d5a71c478c10cf7d2d01cd492988ba9e13136f290147a67094c5a  icecap_me.gds

The changed file is ``runs/signoff.csv``, which the run's ``record`` check
writes.

Not checked in this run: placement draws other than the release draw (run
``clock_inverters`` took draws 2 and 3 through the global route only).
