Release run of 1.6
==================

Run ``signoff_8feaa6a``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 8feaa6a with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then ``make views
VIEWS_RUN=signoff_8feaa6a`` and ``make clock-figures`` on the same build.

The verdict was SIGNOFF PASS: 29 checks passed, lock among them, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge (``record`` wrote the run's figures to ``runs/signoff.csv``, which
this record commits). ``make signoff`` ends with an error for one reason:
the project's clock tree check fails on insertion delay, which the closure
issue lets stand. The cell checks, the scan shift and four-state
simulations, the current density check, the global route's overflow check
and every self test pass.

What changed against release 1.5 (run ``signoff_217ed2c``): the routed clock
repair judges its rounds by skew (commit 8feaa6a). In 1.5 it took back both
rounds, judged by the worst slack, and the ``core_clk`` spread stayed at
0.685 ns against the 0.7 ns target. Everything up to detailed routing is
the same as in 1.5 (``4_groute_repaired.guide`` and ``5_route.def`` have the
same checksums), with the layer relief's four nets and no overflow ahead of
detailed routing. The same change was first tried on 1.5's routed layout
(trial J1: spread 0.496 ns, sign-off's slack, electrical, clocks and ir
checks passing with setup +1.011 ns and hold +0.126 ns), and the release
run reproduced those figures.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  slack        48 of 48 items passed, 162 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  ir           2 of 2 items passed, 514 s
   PASS  drc          3 of 3 items passed, 1280 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   relief round 1: 4 nets moved, overflow 4 -> 0 tracks
   pass  overflow after the tree: the router counts 46 tracks, the table 46
   pass  overflow kept for detailed routing (after relief round 1): the router counts 0 tracks, the table 0

   [INFO CTS-0904] Round 1 kept: skew of core_clk 894.7 ps, of reg_clk 333.7 ps, ...

   FAIL  insertion_delay: 5.210 ns at most (u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK), mean 4.930, over 17085 pins; limit 3.500
   pass  skew: 0.496 ns from u_reference_reader.hold_data[22]$_DFFE_PP_/CLK to u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK; limit 0.700
   pass  hold_buffers: 30248 um2, 3.73% of 810926 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 181793 instances approved
   pass  vccd1: 114104 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 114598 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against releases 1.4 and 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``signoff_6a3f96f``)
     - 1.5 (``signoff_217ed2c``)
     - 1.6 (``signoff_8feaa6a``)
   * - Global-route overflow after the tree, ahead of detailed routing
       (tracks)
     - 46, 4
     - 46, 0
     - 46, 0
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.102, +3.762, +4.795; +18.5
     - +0.984, +3.854, +4.851; +18.5
     - +1.011, +3.811, +4.824; +18.4
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.136, +0.594, +0.224; +0.136
     - +0.139, +0.611, +0.234; +0.139
     - +0.126, +0.523, +0.221; +0.126
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 5.184, 4.922, 0.498
     - 5.128, 4.771, 0.685
     - 5.210, 4.930, 0.496
   * - ``core_clk`` mean arrival at its port registers at ss, sign-off;
       sign-off's clock skew figure
     - 5.026; 0.924
     - 4.864; 0.935
     - 5.027; 0.906
   * - ``reg_clk`` mean arrival against ``core_clk``'s, sign-off's and the
       flow's extraction
     - 0.06 early, 0.08 late
     - 0.06 early, 0.07 late
     - 0.06 early, 0.07 late
   * - Hold buffers
     - 3.78%
     - 3.50%
     - 3.73%
   * - Cell area, power
     - 0.814 mm2, 122.5 mW
     - 0.814 mm2, 122.7 mW
     - 0.814 mm2, 122.5 mW
   * - IR drop, worst current density ratio
     - 0.099%, 0.512
     - 0.100%, 0.512
     - 0.099%, 0.512
   * - Worst slew at ss, clock pin slew at tt
     - 0.532 ns, 118 ps
     - 0.533 ns, 113 ps
     - 0.533 ns, 118 ps
   * - Wire length, vias
     - 3.976 m, 582,779
     - 3.964 m, 579,474
     - 3.966 m, 581,707

The kept round trades 0.08 ns of the latest sink (5.128 to 5.210 ns) for
0.19 ns of spread: it delays the early branches, which the 1.5 layout had
left 0.24 ns ahead of those of 1.4. The insertion delay stays open in
``signoff/pending`` either way.

Views (``make views VIEWS_RUN=signoff_8feaa6a``)::

   # icecap_me views of run signoff_8feaa6a
   # commit 8feaa6a35326d94b6703b3a4e1b10622508d110b, 1 tracked files changed in the work tree
   # layout build/pnr
   5bc5b2ecbdee59224f77874b140dd07a7bdb61285ba90080a10723c67a002801  icecap_me.gds

The changed tracked file is ``runs/signoff.csv``, which the run's
``--record`` wrote before the views were made. ``make clock-figures`` gave
the clock table of the integration notes; its ss figures on the flow's
extraction equal the final report's (4.930 ns mean, 4.714 to 5.210).

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after
reset with register reads, not traffic. The release draw is the most
favourable of six placement draws; on the other five the bounded relief
leaves 638 to 2,216 tracks of overflow ahead of detailed routing
(Global-route overflow, Placement draws and Layer relief).
