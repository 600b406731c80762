Release run of 1.12
===================

Run ``signoff_da86f93``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit da86f93 with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_da86f93``, ``make clock-figures``, ``make
picture`` and ``make views VIEWS_RUN=signoff_da86f93`` once more on the same
build. The README's picture is ``build/pnr/final.png`` of this run, drawn
again at 1,200 pixels (``scripts/layout_picture.py`` with ``-rd
width=1200``). Placement draws 2 to 5 of run ``frame_repairs`` and a CI run
on another clone of da86f93 ran beside this run; at most one draw's sign-off
checks ran beside this run's sign-off.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared both of its items: the one locked
file (the limits) unchanged, and the locked limits file included.
``make signoff`` printed no failed own check, and every own check passes.
``signoff/pending`` is empty.

What changed against release 1.11 (run ``signoff_1384b5d``), in commits
52edafe, b3c99c8, 0a14568 and 29994d1 (run ``frame_repairs``): four RTL
repairs at frame boundaries and in the decimated write queue. The testbench
has three new runs (commit 70c35e2), CI proves the placed netlist, and the
reason for the SRAM address pins' slew limit now gives their true placement.
The constraints, outline and flow are 1.11's; the netlist has 470 cells
more, so the layout differs from placement on.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 411 s
   PASS  slack        48 of 48 items passed, 452 s
   PASS  clocks       22 of 22 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  lvs          10 of 10 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 2915 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   u_registers cells with their readers in region front: 297
   u_core_reset_sync distribution: leaf0 79 branch1 20 trunk2 7 trunk3 5 trunk4 2 root 1
   core_clk distribution: leaf 2082 gate_copies 1413 mid 54 tap 129 segment 48 spine 19 root 1 moved 1078
   gate test enables: 1286 test enables moved to 5 root net(s), 4 buffers removed, 164 built
   clock nets with clock_spacing: 85
   [INFO GRT-9010] 1778 gcell edges exceed the adjusted capacity by 2722 tracks; all have free tracks.
   [INFO GRT-9010] 1655 gcell edges exceed the adjusted capacity by 2759 tracks; all have free tracks.
   relief round 1: 1454 nets to move at 2759 tracks, past the bound of 50 nets; the overflow stays
   pass  overflow after the tree: the router counts 2722 tracks, the table 2722
   pass  overflow kept for detailed routing (after repair): the router counts 2759 tracks, the table 2759
   core_clk leaf buffers moved to other gate copies: 0
   core_clk leaf buffers split: 85
   core_clk delay buffers on early branches: 90
   clock reg_clk: mean latency 2.916 against 3.003 (core_clk and -0.035), 0 buffers of 0.324 ns added at the port
   core_clk leaf buffers upsized for clock-pin slew: 9, still over: 2
   reset nets buffered for slew: 0
   reset_tree u_core_reset_sync sinks 874 levels 6 latest 4.306 recovery 8.395

   pass  clock_polarity: every clock pin after an even number of inversions: 18570 of core_clk, 192 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.433 ns at most (u_patch_fetch.g_ring_line[26].line_data[57]$_DFF_P_/CLK), mean 3.051, over 17092 pins; limit 3.500
   pass  skew: 0.599 ns from u_patch_fetch.g_ring_line[34].line_data[140]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[26].line_data[57]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 10215 um2, 1.26% of 808908 um2 of standard cells; limit 8.00%
   all clock tree checks passed
   scan shift: pass (8 chains, 4460 cycles)
   four-state: pass
   build/pnr/final.def: all 150989 instances approved
   pass  vccd1: 109430 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 110340 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.11 (recovery and removal read from sign-off's
timing items of the asynchronous paths):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.11 (``signoff_1384b5d``)
     - 1.12 (``signoff_da86f93``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.184, +4.085, +4.977; +20.7
     - +1.019, +4.453, +5.230; +20.1
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.138, +0.606, +0.249; +0.138
     - +0.121, +0.566, +0.229; +0.121
   * - Recovery at ss, functional and shift mode (ns); removal at ff,
       functional and shift mode
     - +8.317, +25.105; +0.311, +0.195
     - +8.290, +25.413; +0.321, +0.176
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.192, 2.922, 0.518
     - 3.433, 3.051, 0.599
   * - ``core_clk`` at ss by sign-off's extraction: latest, mean;
       sign-off's clock skew figure
     - 3.249, 2.984; 0.543
     - 3.5004, 3.103; 0.616
   * - ``reg_clk`` mean against ``core_clk``'s at ss, sign-off's extraction
     - 0.004 ns before (2.980 against 2.984 ns)
     - 0.087 ns before (3.016 against 3.103 ns)
   * - Hold buffers
     - 1.11%
     - 1.26%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 939, 933, 933
     - 2,722, 2,759, 2,759
   * - Cells (sign-off's count), flip-flops; cell area, power
     - 36,889, 17,429; 0.808 mm2, 124.2 mW
     - 37,349, 17,436; 0.812 mm2, 124.8 mW (clock network 13.2 mW)
   * - IR drop, worst current density ratio
     - 0.343%, 0.512
     - 0.285% (vssd1; vccd1 0.263%), 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.514 ns, 130.3 ps, 0.19 ns
     - 0.538 ns, 135.5 ps, 0.24 ns
   * - Wire length, vias
     - 4.205 m, 572,498
     - 4.263 m, 599,104

The worst setup path at ss (+1.019 ns) runs from ``u_refine.score_row[0]``
to ``u_refine.score_error``, the scorer's step control. The clock has 0.067
ns to the specification's insertion delay by the own check; by sign-off's
extraction the latest register,
``u_patch_fetch.g_ring_line[26].line_data[57]``, is reached after 3.5004 ns,
0.4 ps over the 3.5 ns (``make clock-figures`` prints 3.500; a copy of its
script that prints five decimals, run on the same database and parasitics,
read 3.50040). The clock has 0.10 ns to the
spread target, and 14.5 ps to the clock-pin slew limit; the routed repairs
split 85 leaves, put delay buffers on 90 early branches, and resized 9
leaves after the last repair, two of them still over 0.215 ns at ss. The
worst slew at ss is at ``u_ring.g_bank[4].u_bank.u_macro/addr0[3]``, one of
the seven address pins of each SRAM whose buffer stands in the nearest
channel (Floorplan, Macro placement), held to the constraints' 1.0 ns in
place of the view's 0.04 ns. The overflow ahead of detailed routing is 2,759
tracks on this draw, against 164 to 970 on seeds 2 to 5 of the same netlist
(run ``frame_repairs``); detailed routing closed it with no violation. The
decap capacitance was not measured again.

Views (``make views VIEWS_RUN=signoff_da86f93``)::

   # icecap_me views of run signoff_da86f93
   # commit da86f9309e88209c5634ed87fb12ce17c71f4fb9, 1 tracked files changed in the work tree
   # layout build/pnr
   4bf0f5ff9b77ca00580d4923a853b31c414407bbc436744665257e6ec482bc6a  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_da86f93`` ran once more after it; the
manifest above is that of the second run. The changed file in the work tree
is ``runs/signoff.csv``, which ``--record`` writes.
