Release run of 1.10
===================

Run ``signoff_d51f704``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit d51f704 with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_d51f704``, ``make clock-figures``, ``make
picture`` and ``make views VIEWS_RUN=signoff_d51f704`` once more on the same
build. The README's picture is ``build/pnr/final.png`` of this run, drawn
again at 1,200 pixels (``scripts/layout_picture.py`` with ``-rd
width=1200``).

A first try of the same run on a clone of commit d1d10f5 was stopped by the
machine's memory limit: its ``signoff run`` was killed at 396 s while three
sign-off runs of placement draws ran beside it. That try also lacked the
leaf resize of commit d51f704, so it was dropped, and this run started
again on a fresh clone with nothing else running beside its sign-off.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared all three of its items: none of the
10 locked files missing or changed, no pending row off the locked list, the
locked limits file included. ``make signoff`` ended without error: every own
check passes. ``signoff/pending`` is empty.

What changed against release 1.9 (run ``signoff_8050606``), in commits
25878bf, d1d10f5 and d51f704 (run ``draw_margins``): the routed repairs keep
0.85 ns of setup at ss by the flow's extraction, split leaves from 0.215 ns
of clock-pin slew at ss, and resize leaves still over that after the last
repair; the global route stage's overflow check names a route without an
overflow total. Up to the routed layout the release draw is the same as
1.9's: the same global routes, 967 and 704 tracks of overflow.

Report lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        48 of 48 items passed, 163 s
   PASS  clocks       22 of 22 items passed, 291 s
   PASS  ir           2 of 2 items passed, 488 s
   PASS  routing      6 of 6 items passed, 496 s
   PASS  lvs          10 of 10 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1163 s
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
   core_clk leaf buffers moved to other gate copies: 0
   core_clk leaf buffers split: 58
   core_clk delay buffers on early branches: 0
   clock reg_clk: mean latency 2.956 against 2.848 (core_clk and -0.035), 0 buffers of 0.371 ns added at the port
   core_clk leaf buffers upsized for clock-pin slew: 8, still over: 1
   reset_tree u_core_reset_sync sinks 867 levels 7 latest 4.415 recovery 8.504

   pass  clock_polarity: every clock pin after an even number of inversions: 18451 of core_clk, 191 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.135 ns at most (u_patch_fetch.g_ring_line[4].line_data[86]$_DFF_P_/CLK), mean 2.891, over 17085 pins; limit 3.500
   pass  skew: 0.505 ns from u_coarse.u_window.g_extra[4].word[10]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[4].line_data[86]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 8469 um2, 1.05% of 807299 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 150122 instances approved
   pass  vccd1: 109236 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 109986 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.9 (recovery and removal read from sign-off's
timing reports of the asynchronous paths):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.9 (``signoff_8050606``)
     - 1.10 (``signoff_d51f704``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.172, +4.491, +5.252; +21.6
     - +1.252, +4.503, +5.254; +21.6
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.138, +0.604, +0.253; +0.138
     - +0.119, +0.545, +0.233; +0.119
   * - Recovery at ss, functional and shift mode (ns); removal at ff,
       functional and shift mode
     - +8.423, +25.359; +0.322, +0.184
     - +8.423, +25.356; +0.321, +0.171
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.132, 2.887, 0.503
     - 3.135, 2.891, 0.505
   * - ``core_clk`` at ss by sign-off's extraction: most, mean
       (``make clock-figures``); sign-off's clock skew figure
     - 3.181, 2.940; 0.502
     - 3.182, 2.943; 0.504
   * - ``reg_clk`` mean against ``core_clk``'s at ss, sign-off's extraction
     - 0.12 ns after
     - 0.12 ns after (3.060 against 2.943 ns)
   * - Hold buffers
     - 1.07%
     - 1.05%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 967, 704, 704
     - 967, 704, 704
   * - Cell area, power
     - 0.810 mm2, 124.2 mW
     - 0.810 mm2, 124.3 mW (clock network 12.6 mW)
   * - IR drop, worst current density ratio
     - 0.295%, 0.512
     - 0.295%, 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.461 ns, 137.6 ps, 0.16 ns
     - 0.462 ns, 133.8 ps, 0.17 ns
   * - Wire length, vias
     - 4.222 m, 571,085
     - 4.225 m, 572,443

The worst setup path at ss (+1.252 ns) runs inside the refinement lanes,
from ``u_refine.score_unit[2]`` to ``u_refine.patch_operand[124]``, the
same kind of path as in 1.9. The routed repairs split 58 leaves (18 in 1.9)
and resized 8 after the last repair, one of them still over 0.215 ns at ss.
The clock has 0.37 ns to the specification's insertion delay by the own check
and 0.32 ns by sign-off's extraction, 0.2 ns to the spread target, and 16
ps to the clock-pin slew limit. The overflow ahead of detailed routing is
1.9's, 704 tracks, which detailed routing closed with no violation. The
decap capacitance was not measured again.

Views (``make views VIEWS_RUN=signoff_d51f704``)::

   # icecap_me views of run signoff_d51f704
   # commit d51f704981b6e255adc8edbaa08215fb834a6c23, 1 tracked files changed in the work tree
   # layout build/pnr
   a5175e5456b5c32549a1dac9373c9456257dbaa6bb3aeb0d9884f0ec385ace68  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_d51f704`` ran once more after it; the
manifest above is that of the second run. The changed file in the work tree
is ``runs/signoff.csv``, which ``--record`` writes.

