Release run of 1.8
==================

Run ``signoff_37104c8``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 37104c8 with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_37104c8``, ``make clock-figures`` and ``make
picture`` on the same build. The README's picture is ``build/pnr/final.png``
of this run, drawn again at 1,200 pixels (``scripts/layout_picture.py`` with
``-rd width=1200``).

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared all three of its items: none of the
10 locked files missing or changed, no pending row off the locked list, the
locked limits file included. ``make signoff`` ended without error: every own
check passes. ``signoff/pending`` is empty. The layout is the one of trial W
of run ``draw_routability``, which the same flow and seed gave before.

What changed against release 1.7 (run ``signoff_cff55a0``): the reset
distributions (commit 2efe430), the placement draw target and the pinned
thread count of four (commit 8d4ce46), the decap fill (commit 3e1e057) and
the register file's front part in the front region (commit 37104c8).

Report lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        48 of 48 items passed, 215 s
   PASS  clocks       22 of 22 items passed, 402 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1265 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   u_registers cells with their readers in region front: 146
   u_core_reset_sync distribution: leaf0 79 branch1 18 trunk2 10 trunk3 5 trunk4 2 root 1
   core_clk distribution: leaf 1972 gate_copies 694 mid 57 tap 89 segment 37 spine 16 root 1 moved 84
   [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 141 tracks; all have free tracks.
   [INFO GRT-9010] 107 gcell edges exceed the adjusted capacity by 135 tracks; all have free tracks.
   relief round 1: 105 nets to move at 135 tracks, past the bound of 50 nets; the overflow stays
   pass  overflow after the tree: the router counts 141 tracks, the table 141
   pass  overflow kept for detailed routing (after repair): the router counts 135 tracks, the table 135
   [INFO DRT-0199]   Number of violations = 0.
   clock reg_clk: mean latency 3.045 against 3.075 (core_clk and -0.035), 0 buffers of 0.287 ns added at the port
   reset_tree u_core_reset_sync sinks 867 levels 6 latest 4.606 recovery 8.165

   pass  clock_polarity: every clock pin after an even number of inversions: 17845 of core_clk, 192 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.461 ns at most (u_refine.patch_operand[105]$_DFFE_PP_/CLK), mean 3.120, over 17085 pins; limit 3.500
   pass  skew: 0.684 ns from u_reference_reader.u_memory.read_pending$_DFF_P_/CLK to u_refine.patch_operand[105]$_DFFE_PP_/CLK; limit 0.700
   pass  hold_buffers: 14206 um2, 1.79% of 791758 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 152035 instances approved
   pass  vccd1: 109965 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 110628 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.7:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 (``signoff_cff55a0``)
     - 1.8 (``signoff_37104c8``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +0.140, +3.935, +4.890; +16.7
     - +0.681, +3.319, +4.490; +21.4
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.141, +0.605, +0.260; +0.141
     - +0.101, +0.453, +0.187; +0.101
   * - Recovery at ss, functional and shift mode (ns); removal at ff
     - +0.948, -; -
     - +8.240, +25.247; +0.290 and +0.145
   * - The line counter's path through the register file at ss (ns)
     - +0.140
     - +1.830
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.298, 2.982, 0.613
     - 3.461, 3.120, 0.684
   * - ``core_clk`` at ss by sign-off's extraction: most, mean
       (``make clock-figures``); sign-off's clock skew figure
     - 3.367, 3.042; 0.687
     - 3.504, 3.170; 0.761
   * - Hold buffers
     - 1.64%
     - 1.79%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 7, 9, 0
     - 141, 135, 135
   * - Cell area, power
     - 0.783 mm2, 120.5 mW
     - 0.795 mm2, 121.5 mW
   * - IR drop, worst current density ratio
     - 0.184%, 0.512
     - 0.237%, 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.432 ns, 140 ps, 0.24 ns
     - 0.513 ns, 149.3 ps, 0.27 ns
   * - Wire length, vias
     - 3.804 m, 537,431
     - 4.092 m, 568,430
   * - Decap between the supplies
     - none
     - 1.99 nF

Setup at ss gained 0.54 ns. The line counter's round trip through the
register file, the worst path of 1.7, now has +1.830 ns. The ten worst setup
paths at ss (+0.681 to +0.960 ns) all end at the patch fetch's ring-line
registers: five start at its read head, five at the AXI4 master's read buffer
pointer. They run one way across the search region, and none passes through
the register file. The core reset's recovery gained 7.3 ns; the worst
recovery path at ss is now the reset port into the synchronizer itself. The
clock figures and the overflow are those of another placement: the reset
trees and the moved register file cells changed the draw, and its routes
ahead of detailed routing keep 135 tracks of overflow, over the relief's
bound, where 1.7's draw had 9 and cleared them. Detailed routing ended with
no violation. The clock-pin slew at tt came within 0.7 ps of its limit.

Views (``make views VIEWS_RUN=signoff_37104c8``)::

   # icecap_me views of run signoff_37104c8
   # commit 37104c83c88ca0d97dbf4941cd3afe3d8ff7fb8e, 1 tracked files changed in the work tree
   # layout build/pnr
   a79a44a9628d9cfae1f25833156c40dfbe2c34d443905b42bd9c4ddbc373394d  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_37104c8`` ran once more after it; the
manifest above is that of the second run, with the same checksums. The
changed file in the work tree is ``runs/signoff.csv``, which ``--record``
writes.

``make clock-figures`` put ``core_clk``'s latest register at 3.504 ns at ss
by sign-off's extraction, 4 ps over 3.5 ns, against 3.461 ns by the flow's,
which the clock tree check reads. The own check's limit is met, the
specification's figure by sign-off's extraction is not.
