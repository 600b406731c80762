Release run of 1.13
===================

Run ``signoff_e64ac68``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit e64ac68 with an empty ``build/`` and the whole lock folder
beside the clone, eight threads for synthesis and four for the layout, then
``make views VIEWS_RUN=signoff_e64ac68``, ``make clock-figures`` with
``scripts/clock_figures.tcl`` of commit 439a8f8 (which queries the slacks
between the two clocks from register to register), ``make picture`` and
``make views VIEWS_RUN=signoff_e64ac68`` once more on the same build. The
README's picture is ``build/pnr/final.png`` of this run, drawn again at
1,200 pixels (``scripts/layout_picture.py`` with ``-rd width=1200``). A CI
run on a clone of 439a8f8 ran beside the first part of this run.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``, which this
record commits). The lock check compared both of its items.
``make signoff`` printed no failed own check, and every own check passes.
``signoff/pending`` is empty.

A first release run, ``signoff_ff9b2e4``, on a clean clone of ff9b2e4 with
the same settings and placement draws 2 to 5 of run ``clock_split`` beside
it, gave the same layout (``final.def`` of both runs has the same checksum)
and SIGNOFF PASS, but ``make
signoff`` failed its own check ``scan-shift-selftest``: the bad case of two
adjacent flops in swapped order passed, because the random fill had put the
same bit in both::

   scan shift: pass (8 chains, 4462 cycles)
   error: expected exit status 1, got 0
   own check failed: scan-shift-selftest

Commit e64ac68 fills the chains last with an alternating pattern, after
which that case fails with ``FAIL  chain 3 order: 2 elements out of place``
on the same layout. The RTL, constraints and flow of e64ac68 are those of
ff9b2e4.

What changed against release 1.12 (run ``signoff_da86f93``): one RTL repair
in commit 5f5ef3f (run ``frame_tail``), the extended testbench runs of
commit cb45c5b, the repair stage's clock changes in commit ff9b2e4 (run
``clock_split``) and the scan shift check. The netlist has 48 cells fewer,
so the layout differs from placement on.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        48 of 48 items passed, 376 s
   PASS  clocks       22 of 22 items passed, 682 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  lvs          10 of 10 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 2752 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   u_registers cells with their readers in region front: 300
   u_core_reset_sync distribution: leaf0 79 branch1 20 trunk2 9 trunk3 5 trunk4 2 root 1
   core_clk distribution: leaf 2107 gate_copies 1455 mid 54 tap 137 segment 48 spine 19 root 1 moved 1132
   gate test enables: 1518 test enables moved to 1 root net(s), 9 buffers removed, 136 built
   clock nets with clock_spacing: 85
   [INFO GRT-9010] 1061 gcell edges exceed the adjusted capacity by 1426 tracks; all have free tracks.
   [INFO GRT-9010] 1035 gcell edges exceed the adjusted capacity by 1375 tracks; all have free tracks.
   relief round 1: 987 nets to move at 1375 tracks, past the bound of 50 nets; the overflow stays
   pass  overflow after the tree: the router counts 1426 tracks, the table 1426
   pass  overflow kept for detailed routing (after repair): the router counts 1375 tracks, the table 1375
   core_clk leaf buffers moved to other gate copies: 0
   core_clk leaf buffers split: 143, with drivers of their own: 143
   core_clk delay buffers on early branches: 60
   clock reg_clk: mean latency 2.951 against 3.012 (core_clk and -0.035), 0 buffers of 0.299 ns added at the port
   core_clk late drivers relieved by a copy: 3
   core_clk leaf buffers upsized for clock-pin slew: 25, still over: 10
   reset nets buffered for slew: 1 core_reset_trunk3_0_out
   reset_tree u_core_reset_sync sinks 875 levels 7 latest 5.425 recovery 7.283

   pass  clock_polarity: every clock pin after an even number of inversions: 18756 of core_clk, 192 of reg_clk, 175 of pix_clk
   pass  insertion_delay: 3.372 ns at most (u_patch_fetch.g_ring_line[36].line_data[73]$_DFF_P_/CLK), mean 3.060, over 17098 pins; limit 3.500
   pass  skew: 0.526 ns from u_refine.patch_operand[103]$_DFFE_PP_/CLK to u_patch_fetch.g_ring_line[36].line_data[73]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 12424 um2, 1.53% of 813264 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4462 cycles)
   scan shift check rejects every bad case
   four-state: pass
   build/pnr/final.def: all 151298 instances approved
   pass  vccd1: 109105 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 110026 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.12 (recovery and removal read from sign-off's
timing items of the asynchronous paths):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 (``signoff_da86f93``)
     - 1.13 (``signoff_e64ac68``)
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.019, +4.453, +5.230; +20.1
     - +1.073, +3.577, +4.571; +21.3
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.121, +0.566, +0.229; +0.121
     - +0.121, +0.565, +0.223; +0.121
   * - Recovery at ss, functional and shift mode (ns); removal at ff,
       functional and shift mode
     - +8.290, +25.413; +0.321, +0.176
     - +7.283, +22.685; +0.415, +0.181
   * - Core reset's latest pin after the synchronizer's clock pin, flow's
       extraction (ns)
     - 4.306
     - 5.425
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 3.433, 3.051, 0.599
     - 3.372, 3.060, 0.526
   * - ``core_clk`` at ss by sign-off's extraction: latest, mean;
       sign-off's clock skew figure
     - 3.5004, 3.103; 0.616
     - 3.429, 3.125; 0.530
   * - ``reg_clk`` mean against ``core_clk``'s at ss, sign-off's extraction
     - 0.087 ns before (3.016 against 3.103 ns)
     - 0.067 ns before (3.059 against 3.126 ns)
   * - Hold buffers
     - 1.26%
     - 1.53%
   * - Global-route overflow after the tree, after the repair, ahead of
       detailed routing (tracks)
     - 2,722, 2,759, 2,759
     - 1,426, 1,375, 1,375
   * - Cells (sign-off's count), flip-flops; cell area, power
     - 37,349, 17,436; 0.812 mm2, 124.8 mW (clock network 13.2 mW)
     - 37,301, 17,442; 0.816 mm2, 125.3 mW (clock network 13.7 mW)
   * - IR drop, worst current density ratio
     - 0.285% (vssd1; vccd1 0.263%), 0.512
     - 0.450% (vssd1; vccd1 0.303%), 0.512
   * - Worst slew at ss, clock pin slew at tt, port-register skew
     - 0.538 ns, 135.5 ps, 0.24 ns
     - 0.664 ns, 134.1 ps, 0.26 ns
   * - Wire length, vias
     - 4.263 m, 599,104
     - 4.274 m, 602,130

The worst setup path at ss (+1.073 ns) runs from the ``scan_in[7]`` port,
under the budget that the constraints give the scan ports in the functional
mode, to the scan input of ``u_registers.s_axil_rdata[0]``. The clock keeps
0.071 ns to the specification's insertion delay by sign-off's extraction and
0.128 ns by the own check, and 0.17 ns to the spread target; the routed
repairs split 143 leaves, each with a copy of its driver, relieved 3 late
drivers, put delay buffers on 60 early branches and resized 25 leaves after
the last repair, 10 of them still over 0.215 ns at ss, with 15.9 ps left to
the clock-pin slew limit at sign-off. The worst slew at ss is at
``u_ring.g_bank[7].u_bank.u_macro/addr1[1]``, a read address pin, and the
worst of the address pins whose buffers stand in a channel (Floorplan, Macro
placement) reads 0.450 ns (``addr0[6]`` of ring bank 4); all are held to the
constraints' 1.0 ns in place of the view's 0.04 ns. The core reset's latest
pin misses the 5 ns of Floorplan, Reset distribution (Release notes, Known
weaknesses). The decap capacitance was not measured again.

Views (``make views VIEWS_RUN=signoff_e64ac68``)::

   # icecap_me views of run signoff_e64ac68
   # commit e64ac680e67817460bb446b260a56e174f1caae0, 2 tracked files changed in the work tree
   # layout build/pnr
   419506bbd9948d2f54e8468941051a918c924e64cc5e3df61f61b7761d1f509a  icecap_me.gds

``make clock-figures`` wrote the views again without the run's name, so
``make views VIEWS_RUN=signoff_e64ac68`` ran once more after it; the
manifest above is that of the second run. The changed files in the work
tree are ``runs/signoff.csv``, which ``--record`` writes, and
``scripts/clock_figures.tcl``, taken from commit 439a8f8 for ``make
clock-figures``.
