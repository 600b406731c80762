Release run of 1.9
==================

Run ``signoff_8050606``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 8050606 with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_8050606``, ``make clock-figures``, ``make
picture`` and ``make views VIEWS_RUN=signoff_8050606`` once more on the same
build. The README's picture is ``build/pnr/final.png`` of this run, drawn
again at 1,200 pixels (``scripts/layout_picture.py`` with ``-rd
width=1200``).

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared all three of its items: none of the
10 locked files missing or changed, no pending row off the locked list, the
locked limits file included. ``make signoff`` ended without error: every own
check passes. ``signoff/pending`` is empty.

What changed against release 1.8 (run ``signoff_37104c8``), all in commit
8050606 (run ``clock_margin``): gate copies within 0.025 pF and 200 um, the
staged and committed configuration with the line counter in the front
region, a rule of double spacing on the clock trunks, and the routed clock
repairs (leaves handed to other gate copies, slow leaves split, larger sizes
restored on late branches, delay buffers on early branches).

Report lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 287 s
   PASS  slack        48 of 48 items passed, 313 s
   PASS  clocks       22 of 22 items passed, 466 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          10 of 10 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1441 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   u_registers cells with their readers in region front: 296
   u_core_reset_sync distribution: leaf0 81 branch1 23 trunk2 9 trunk3 6 trunk4 3 trunk5 2 root 1
   core_clk distribution: leaf 1963 gate_copies 1300 mid 58 tap 127 segment 44 spine 19 root 1 moved 968
   clock nets with clock_spacing: 80
   [INFO GRT-9010] 786 gcell edges exceed the adjusted capacity by 967 tracks; all have free tracks.
   [INFO GRT-9010] 587 gcell edges exceed the adjusted capacity by 704 tracks; all have free tracks.
   relief round 1: 581 nets to move at 704 tracks, past the bound of 50 nets; the overflow stays
   pass  overflow after the tree: the router counts 967 tracks, the table 967
   pass  overflow kept for detailed routing (after repair): the router counts 704 tracks, the table 704
   [INFO DRT-0199]   Number of violations = 0.
   core_clk leaf buffers moved to other gate copies: 0
   core_clk leaf buffers split: 18
   core_clk delay buffers on early branches: 0
   clock reg_clk: mean latency 2.955 against 2.845 (core_clk and -0.035), 0 buffers of 0.371 ns added at the port
   reset_tree u_core_reset_sync sinks 867 levels 7 latest 4.415 recovery 8.505

   pass  clock_polarity: every clock pin after an even number of inversions: 18451 of core_clk, 191 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.132 ns at most (u_patch_fetch.g_ring_line[4].line_data[68]$_DFF_P_/CLK), mean 2.887, over 17085 pins; limit 3.500
   pass  skew: 0.503 ns from u_coarse.u_window.g_extra[4].word[10]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[4].line_data[68]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 8635 um2, 1.07% of 806924 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 150185 instances approved
   pass  vccd1: 109252 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 109999 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.8:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.8 (``signoff_37104c8``)
     - 1.9 (``signoff_8050606``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +0.681, +3.319, +4.490; +21.4
     - +1.172, +4.491, +5.252; +21.6
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.101, +0.453, +0.187; +0.101
     - +0.138, +0.604, +0.253; +0.138
   * - Recovery at ss, functional and shift mode (ns); removal at ff,
       functional and shift mode
     - +8.240, +25.247; +0.290, +0.145
     - +8.423, +25.359; +0.322, +0.184
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.461, 3.120, 0.684
     - 3.132, 2.887, 0.503
   * - ``core_clk`` at ss by sign-off's extraction: most, mean
       (``make clock-figures``); sign-off's clock skew figure
     - 3.504, 3.170; 0.761
     - 3.181, 2.940; 0.502
   * - ``reg_clk`` mean against ``core_clk``'s at ss, sign-off's extraction
     - 0.03 ns before
     - 0.12 ns after
   * - Hold buffers
     - 1.79%
     - 1.07%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 141, 135, 135
     - 967, 704, 704
   * - Cell area, power
     - 0.795 mm2, 121.5 mW
     - 0.810 mm2, 124.2 mW (clock network 12.6 mW, 9.9 before)
   * - IR drop, worst current density ratio
     - 0.237%, 0.512
     - 0.295%, 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.513 ns, 149.3 ps, 0.27 ns
     - 0.461 ns, 137.6 ps, 0.16 ns
   * - Wire length, vias
     - 4.092 m, 568,430
     - 4.222 m, 571,085

The worst setup path at ss (+1.172 ns) runs inside the refinement lanes,
from a score register to a patch operand register. The clock has 0.37 ns
to the specification's insertion delay by the own check and 0.32 ns by
sign-off's extraction, 0.2 ns to the spread target, and 12 ps to the
clock-pin slew limit. The price is routing room: 704 tracks of overflow
ahead of detailed routing, against 135, which detailed routing closed with
no violation. The decap capacitance was not measured again.

Views (``make views VIEWS_RUN=signoff_8050606``)::

   # icecap_me views of run signoff_8050606
   # commit 805060662496f6ca504ad19fc18e1432c21a4650, 1 tracked files changed in the work tree
   # layout build/pnr
   80db4bfe6938df79a7e59164c1deec0149533109f361030b62b85addd8de9ae3  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_8050606`` ran once more after it; the
manifest above is that of the second run. The changed file in the work tree
is ``runs/signoff.csv``, which ``--record`` writes.
