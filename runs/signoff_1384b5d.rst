Release run of 1.11
===================

Run ``signoff_1384b5d``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 1384b5d with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_1384b5d``, ``make clock-figures``, ``make
picture`` and ``make views VIEWS_RUN=signoff_1384b5d`` once more on the same
build. The README's picture is ``build/pnr/final.png`` of this run, drawn
again at 1,200 pixels (``scripts/layout_picture.py`` with ``-rd
width=1200``).

A first try on a clone of commit 7bf444a, which lacks the reset nets'
buffer of commit 1384b5d, was stopped during its sign-off to give the
trial of that buffer a sign-off slot, and dropped. Two placement draws ran their sign-off
checks beside this run's sign-off, one at a time.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared all three of its items: none of the
10 locked files missing or changed, no pending row off the locked list, the
locked limits file included. ``make signoff`` printed no failed own check
and every own check passes. ``signoff/pending`` is empty.

What changed against release 1.10 (run ``signoff_d51f704``), in commits
5b9f3f0, 7bf444a and 1384b5d (run ``test_enables``): the clock gates' test
enables get a tree by location after the clock distributions; the limits
repair on the global routes keeps 20% of the slew limit in hand, not 40%;
and after the last routed repair a reset distribution's net with a pin over
0.9 ns at ss takes a buffer halfway. The placement is 1.10's; from the
clock tree on the layout differs.

Report lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        48 of 48 items passed, 150 s
   PASS  clocks       22 of 22 items passed, 346 s
   PASS  ir           2 of 2 items passed, 531 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  lvs          10 of 10 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1211 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   u_registers cells with their readers in region front: 296
   u_core_reset_sync distribution: leaf0 81 branch1 23 trunk2 9 trunk3 6 trunk4 3 trunk5 2 root 1
   core_clk distribution: leaf 1963 gate_copies 1300 mid 58 tap 127 segment 44 spine 19 root 1 moved 968
   gate test enables: 1235 test enables moved to 1 root net(s), 7 buffers removed, 136 built
   clock nets with clock_spacing: 80
   [INFO GRT-9010] 653 gcell edges exceed the adjusted capacity by 939 tracks; all have free tracks.
   [INFO GRT-9010] 665 gcell edges exceed the adjusted capacity by 933 tracks; all have free tracks.
   relief round 1: 631 nets to move at 933 tracks, past the bound of 50 nets; the overflow stays
   pass  overflow after the tree: the router counts 939 tracks, the table 939
   pass  overflow kept for detailed routing (after repair): the router counts 933 tracks, the table 933
   core_clk leaf buffers moved to other gate copies: 0
   core_clk leaf buffers split: 52
   core_clk delay buffers on early branches: 0
   clock reg_clk: mean latency 2.890 against 2.881 (core_clk and -0.035), 0 buffers of 0.307 ns added at the port
   core_clk leaf buffers upsized for clock-pin slew: 3, still over: 1
   reset nets buffered for slew: 0
   reset_tree u_core_reset_sync sinks 867 levels 7 latest 4.397 recovery 8.361

   pass  clock_polarity: every clock pin after an even number of inversions: 18451 of core_clk, 191 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.192 ns at most (u_patch_fetch.g_ring_line[31].line_data[155]$_DFF_P_/CLK), mean 2.922, over 17085 pins; limit 3.500
   pass  skew: 0.518 ns from u_decimator.horizontal_sum[0]$_DFFE_PP_/CLK to u_patch_fetch.g_ring_line[31].line_data[155]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 8897 um2, 1.11% of 805156 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 150036 instances approved
   pass  vccd1: 109124 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 109856 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.10 (recovery and removal read from sign-off's
timing reports of the asynchronous paths):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.10 (``signoff_d51f704``)
     - 1.11 (``signoff_1384b5d``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.252, +4.503, +5.254; +21.6
     - +1.184, +4.085, +4.977; +20.7
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.119, +0.545, +0.233; +0.119
     - +0.138, +0.606, +0.249; +0.138
   * - Recovery at ss, functional and shift mode (ns); removal at ff,
       functional and shift mode
     - +8.423, +25.356; +0.321, +0.171
     - +8.317, +25.105; +0.311, +0.195
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.135, 2.891, 0.505
     - 3.192, 2.922, 0.518
   * - ``core_clk`` at ss by sign-off's extraction: most, mean
       (``make clock-figures``); sign-off's clock skew figure
     - 3.182, 2.943; 0.504
     - 3.249, 2.984; 0.543
   * - ``reg_clk`` mean against ``core_clk``'s at ss, sign-off's extraction
     - 0.12 ns after (3.060 against 2.943 ns)
     - 0.004 ns before (2.980 against 2.984 ns)
   * - Hold buffers
     - 1.05%
     - 1.11%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 967, 704, 704
     - 939, 933, 933
   * - Cell area, power
     - 0.810 mm2, 124.3 mW (clock network 12.6 mW)
     - 0.808 mm2, 124.2 mW (clock network 12.6 mW)
   * - IR drop, worst current density ratio
     - 0.295%, 0.512
     - 0.343%, 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.462 ns, 133.8 ps, 0.17 ns
     - 0.514 ns, 130.3 ps, 0.19 ns
   * - Wire length, vias
     - 4.225 m, 572,443
     - 4.205 m, 572,498

The worst setup path at ss (+1.184 ns) runs inside the refinement lanes,
from ``u_refine.patch_operand[89]`` to ``u_refine.difference_value[41][7]``,
the same kind of path as in 1.10. The routed repairs split 52 leaves (58 in
1.10) and resized 3 after the last repair, one of them still over 0.215 ns
at ss; the new reset step found no reset net over 0.9 ns on this draw. The
clock has 0.31 ns to the specification's insertion delay by the own check
and 0.25 ns by sign-off's extraction, 0.18 ns to the spread target, and 20
ps to the clock-pin slew limit. The worst slew at ss is at an SRAM address
pin (``u_ring.g_bank[4].u_bank.u_macro/addr0[6]``), one of the pins held to
the constraints' limit in place of the view's 0.04 ns. The overflow ahead
of detailed routing is 933 tracks on this draw, 229 more than 1.10's, which
detailed routing closed with no violation; on the other four draws it is
lower or the draw now routes (run ``test_enables``). The static IR drop
rose from 0.30% to 0.34% of the supply, at ``core_clk``'s first spine
inverters in the middle of the central channel. The decap capacitance was
not measured again.

Views (``make views VIEWS_RUN=signoff_1384b5d``)::

   # icecap_me views of run signoff_1384b5d
   # commit 1384b5d09d87a773820cdced8aaaeee039c7ef73, 1 tracked files changed in the work tree
   # layout build/pnr
   5abc41bfe702a162e620a2dec060d22bd376ad85aa2b5881069bb3f9ff709e09  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_1384b5d`` ran once more after it; the
manifest above is that of the second run. The changed file in the work tree
is ``runs/signoff.csv``, which ``--record`` writes.
