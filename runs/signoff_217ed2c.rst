Release run of 1.5
==================

Run ``signoff_217ed2c``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 217ed2c with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then ``make views
VIEWS_RUN=signoff_217ed2c`` on the same build.

The verdict was SIGNOFF PASS: 29 checks passed, lock among them, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge (``record`` wrote the new figures to ``runs/signoff.csv``, which
this record commits). ``make signoff`` still ends with an error, for one
reason: the project's clock tree check fails on insertion delay, which the
closure issue lets stand. The cell checks, the scan shift and four-state
simulations, the current density check, the overflow check of the global
route stage and every self test pass.

What changed against release 1.4 (run ``signoff_6a3f96f``): the global route
stage ends with the layer relief (commit 217ed2c, Global-route overflow,
Layer relief). Synthesis, floorplan, placement, clock trees and scan chains
are the same (``2_place.def``, ``3_shift.def`` and the chain file have the
same checksums as in 1.4); the routes after the repair on the global routes
are the same too (their guide file has the same checksum as 1.4's routes
ahead of detailed routing). The relief moved four nets to met3 and met4 and
left no overflow; from there on detailed routing and the repairs of the
routed layout came out otherwise. In the final layout the four nets run on
met3 and met4 but for 0.1 to 1.2 um of met1 and met2 at their pins.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  slack        48 of 48 items passed, 187 s
   PASS  routing      6 of 6 items passed, 503 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  drc          3 of 3 items passed, 1381 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   relief round 1: 4 nets moved, overflow 4 -> 0 tracks
   pass  overflow after the tree: the router counts 46 tracks, the table 46
   pass  overflow kept for detailed routing (after relief round 1): the router counts 0 tracks, the table 0

   FAIL  insertion_delay: 5.128 ns at most (u_patch_fetch.g_ring_line[6].line_data[101]$_DFF_P_/CLK), mean 4.771, over 17085 pins; limit 3.500
   pass  skew: 0.685 ns from u_decimator.write_mask[3]$_DFFE_PP_/CLK to u_patch_fetch.g_ring_line[6].line_data[101]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 28377 um2, 3.50% of 811149 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 181141 instances approved
   pass  vccd1: 113964 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 114480 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Figures against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``signoff_6a3f96f``)
     - 1.5 (``signoff_217ed2c``)
   * - Global-route overflow after the tree, ahead of detailed routing
       (tracks)
     - 46, 4
     - 46, 0
   * - Setup at ss, tt, ff (ns); shift mode at ss
     - +1.102, +3.762, +4.795; +18.5
     - +0.984, +3.854, +4.851; +18.5
   * - Hold at ff, ss, tt (ns); shift mode at ff
     - +0.136, +0.594, +0.224; +0.136
     - +0.139, +0.611, +0.234; +0.139
   * - ``core_clk`` insertion delay at ss, own check: most, mean, spread
     - 5.184, 4.922, 0.498
     - 5.128, 4.771, 0.685
   * - ``core_clk`` mean arrival at its port registers at ss, sign-off;
       sign-off's clock skew figure
     - 5.026; 0.924
     - 4.864; 0.935
   * - ``reg_clk`` mean arrival against ``core_clk``'s, sign-off's and the
       flow's extraction
     - 0.06 early, 0.08 late
     - 0.06 early, 0.07 late
   * - Hold buffers
     - 3.78%
     - 3.50%
   * - Cell area, power
     - 0.814 mm2, 122.5 mW
     - 0.814 mm2, 122.7 mW
   * - IR drop, worst current density ratio
     - 0.099%, 0.512
     - 0.100%, 0.512
   * - Worst slew at ss, clock pin slew at tt
     - 0.532 ns, 118 ps
     - 0.533 ns, 113 ps
   * - Wire length, vias
     - 3.976 m, 582,779
     - 3.964 m, 579,474

The ``core_clk`` spread rose from 0.498 to 0.685 ns against the 0.7 ns
target: the tree is the same, and the earliest register now comes 0.24 ns
earlier (``u_decimator.write_mask[3]`` at 4.443 ns, against 4.685 ns for
the earliest in 1.4), after the routed clock repair on the new detailed
routes. The spread passes with 15 ps to spare, so a later change of the
routes may take it over; this is listed as a weakness.

Views (``make views VIEWS_RUN=signoff_217ed2c``)::

   # icecap_me views of run signoff_217ed2c
   # commit 217ed2c87e3dd232865c9719b36db81c58d98e6c, 1 tracked files changed in the work tree
   # layout build/pnr
   5d9a9d73e99c3102989e1502409099ec4c7d9db19fc54837655549cf0eafc1e9  icecap_me.gds

The changed tracked file is ``runs/signoff.csv``, which the run's
``--record`` wrote before the views were made.

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after
reset with register reads, not traffic. The release draw is the most
favourable of six placement draws; on the other five the bounded relief
leaves 638 to 2,216 tracks of overflow ahead of detailed routing
(Global-route overflow, Placement draws and Layer relief).
