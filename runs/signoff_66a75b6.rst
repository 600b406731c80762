Whole sign-off run of the release flow
======================================

Run ``signoff_66a75b6``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 66a75b6 with an empty ``build/``, eight threads for synthesis
and layout, while two trials of run ``clock_distribution`` ran beside it. It
took about 46 minutes. The clone had no lock folder beside it, so the
``lock`` check had nothing to compare and reported not applicable; the CI run
of the release commit runs it. The verdict was SIGNOFF OPEN: 27 checks
passed, and ``electrical`` stays open with two slew misses, which
``signoff/pending`` lists. Of the own checks, the clock tree check fails on
insertion delay; the cell checks, scan shift and four-state simulations
pass, and every self test rejects its bad cases.

The flow is that of run ``signoff_588750d``; commits since then changed the
tests, the hand-off views and documents. The run reproduced every figure of
``signoff_588750d`` (``runs/signoff.csv`` unchanged, the same flow
reports and the same layout picture).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_66a75b6``
   * - Setup slack, func, ss / tt / ff
     - +0.062 / +3.094 / +4.339 ns
   * - Setup slack, shift, ss / tt / ff
     - +17.665 / +23.066 / +23.737 ns
   * - Hold slack, func, ss / tt / ff
     - +0.234 / +0.139 / +0.072 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.405 / +0.148 / +0.072 ns
   * - Slew misses at ss
     - 2, at 1.019 ns
   * - core_clk insertion, ss (own check, maximum and mean)
     - 5.59 and 5.30 ns
   * - core_clk skew (own check, sign-off)
     - 0.64 ns, 0.98 ns
   * - Port-register skew, clock-pin slew at tt (sign-off)
     - 0.30 ns, 129 ps
   * - Hold buffers
     - 4.78%
   * - DRC markers, antenna nets, router violations
     - 0, 0, 0
   * - Cell area, utilization, power
     - 0.841 mm2, 85.2%, 127.0 mW
   * - Global-route overflow after the tree
     - 8,251 tracks

Report lines::

   OPEN  electrical   17 of 19 items passed, 188 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_patch_fetch.g_ring_line[28].line_data[106]$_DFF_P_/SCD 1.019 ns (at most 1), hold26792/X 1.019 ns (at most 1)
   PASS  slack        48 of 48 items passed, 195 s
   PASS  clocks       22 of 22 items passed, 385 s
   PASS  lvs          10 of 10 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1434 s
   SIGNOFF OPEN icecap_me (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  insertion_delay: 5.588 ns at most (u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK), mean 5.296, over 17085 pins; limit 3.500
   pass  skew: 0.639 ns from u_coarse.u_window.window[7][2][1]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 40107 um2, 4.78% of 838558 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: 830 samples (5 in reset), 0 with unknown control outputs
   build/pnr/final.v: all 182436 instances approved

``make signoff`` wrote the hand-off views without a run name; ``make views
VIEWS_RUN=signoff_66a75b6`` on the same build names the run in the manifest.
Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after reset
with register reads, not traffic.
