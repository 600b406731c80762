Release run of 1.4
==================

Run ``signoff_6a3f96f``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 6a3f96f with an empty ``build/``, eight threads for
synthesis and layout, then ``make views VIEWS_RUN=signoff_6a3f96f`` on the
same build. The first pass of the run had no lock folder beside the clone,
so sign-off's ``lock`` check had nothing to compare and the verdict counted
28 checks. With the lock folder in place, ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the same build (the layout was up to
date, so only sign-off and the own checks ran) and is the run recorded here.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``make signoff`` still ends with an error, because the project's clock tree
check fails on insertion delay; the cell checks, scan shift and four-state
simulations, the new current density check and every self test pass.

What changed against run ``signoff_5913fb1``: the own check of supply
current density (commit f7bdee1), and as many rounds against overflow in the
global route after the repair as in the first route (commit 6a3f96f). The
second leaves the release draw's routes as they were, so the layout is the
same: ``final.def`` and every view but the GDS have the same checksums as in
1.3, and the GDS differs only in the date stamps of its library and cell
records. Sign-off's 96 figures are the same but for the simulation time.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  slack        48 of 48 items passed, 179 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1198 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

   FAIL  insertion_delay: 5.184 ns at most (u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK), mean 4.922, over 17085 pins; limit 3.500
   pass  skew: 0.498 ns from u_axi_master.skid_data[35]$_DFFE_PP_/CLK to u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK; limit 0.700
   pass  hold_buffers: 30669 um2, 3.78% of 811286 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.def: all 181900 instances approved
   pass  vccd1: 114152 segments within their limits, worst ratio 0.512 at via4 (1809.190, 40.990)-(1807.590, 40.990)
   pass  vssd1: 114668 segments within their limits, worst ratio 0.512 at via4 (1288.950, 37.590)-(1287.350, 37.590)

Current density by segment class, the worse of the two nets:

.. list-table::
   :header-rows: 1

   * - Segment
     - Most current
     - Its limit
     - Worst ratio
   * - met1 rail (0.48 um)
     - 0.046 mA
     - 1.34 mA
     - 0.034
   * - met1-to-met4 stack (via, via2, via3)
     - 0.050 mA
     - 1.45 mA (via, five cuts)
     - 0.035
   * - met4 (channel straps and SRAM ring sides)
     - 0.774 mA
     - 11.8 mA (1.74 um ring side)
     - 0.065
   * - via4 at the SRAM rings
     - 1.27 mA
     - 2.49 mA (one cut)
     - 0.512
   * - met5 straps
     - under 1e-9 mA
     - 16.3 mA
     - --

Sign-off feeds the supply along every met5 strap, so the met5 currents say
nothing, and it feeds each SRAM at the middle of its ring sides, so the
via4 figure is an estimate. A via array that the IR model splits into
several segments is held to one cut for each of them. Other figures are
those of 1.3 (``signoff_5913fb1.rst``): setup +1.102 ns at ss, hold +0.136
ns at ff, global-route overflow 46 after the tree and 4 ahead of detailed
routing, ``core_clk`` 5.184 ns at most.

Views (``make views VIEWS_RUN=signoff_6a3f96f``)::

   # icecap_me views of run signoff_6a3f96f
   # commit 6a3f96f8f04628ef95b911e3376abbbf869c1477, 0 tracked files changed in the work tree
   # layout build/pnr
   c48fc07ec4ddbb4c8c93b3f8b76e27d212b4f46d45df7426427d5ad60b749205  icecap_me.gds

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after
reset with register reads, not traffic. The release draw is the most
favourable of six placement draws (``route_overflow.rst``, Placement draws).
