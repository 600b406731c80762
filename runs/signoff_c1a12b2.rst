Third whole sign-off run, from a clean checkout
===============================================

Run ``signoff_c1a12b2``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit c1a12b2 with an empty ``build/``, 12 threads for synthesis and
layout and the sign-off command's default cores. It took 34 minutes: the
layout from the netlist to the GDS, the hand-off views, the whole sign-off in
both modes, and the own checks. Its figures were in ``runs/signoff.csv`` until
run ``signoff_588750d`` replaced them. The
verdict was SIGNOFF FAIL with 24 checks passed. ``antenna``, ``drc``,
``slack`` and ``clocks`` failed only because their rows in ``signoff/pending``
had nothing left to fail, and those rows are removed. ``electrical`` stays
open with four slew misses. Of the own checks, the clock tree check fails on
insertion delay; the cell checks, scan shift and four-state simulations pass,
and every self test rejects its bad cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_3f59798``
     - ``signoff_c1a12b2``
   * - Synthesized cells (sign-off's count)
     - 36,765
     - 36,889
   * - Setup slack, func, ss / tt / ff
     - +0.497 / +3.445 / +4.563 ns
     - +0.125 / +3.200 / +4.396 ns
   * - Hold slack, func, ss / tt / ff
     - -0.252 / -0.114 / -0.080 ns
     - +0.235 / +0.141 / +0.067 ns
   * - Hold slack, shift, ss / tt / ff
     - not recorded
     - +0.399 / +0.142 / +0.067 ns
   * - core_clk insertion, ss (own check, maximum and mean)
     - 8.73 and 7.97 ns (flow report)
     - 5.58 and 5.28 ns
   * - core_clk skew (own check, sign-off)
     - 1.42 ns, 1.34 ns
     - 0.65 ns, 0.98 ns
   * - Port-register skew (sign-off)
     - 0.48 ns
     - 0.29 ns
   * - Hold buffers
     - 4.97%
     - 4.76%
   * - Global-route overflow after the tree
     - 9,269 tracks
     - 8,251 tracks
   * - Router violations, DRC markers, antenna nets
     - 0, 9, 10
     - 0, 0, 0
   * - Slew misses (ss)
     - 400
     - 4
   * - Cell area, utilization
     - 0.830 mm2, 85.0%
     - 0.841 mm2, 85.2%
   * - Power, IR drop
     - 121.6 mW, 0.013%
     - 127.0 mW, 0.015%

What changed since run ``signoff_3f59798``, each step judged on a trial layout
of the flow with ``signoff run -D layout=FOLDER`` on a few checks:

* The coarse engine's window and SAD gates hang off the core clock (commit
  cfe9377), and gate copies are bounded to 400 um as well as 64 registers
  (895 copies). The core tree of this run is 9 to 14 cells deep, against 18
  to 26 in run ``signoff_3f59798``.
* In this run the tree builder's latest register came at 5.12, 7.72 and
  4.83 ns for leaf slew aims of 0.13, 0.15 and 0.163 ns on the same
  placement, so the tree is built at three aims and the earliest kept.
* The router added the diode's stated gate area to each net it protected,
  which made one diode count three to four times over against sign-off
  (pix_clk: 1,460 against 4,437 on met4). With a copy of the cell LEF without
  that area, sign-off's antenna check passed where 66 nets had failed.
* The register reset synchronizer's first stage ended a chain's reg_clk part
  and fed a lockup latch, which failed ``crossings``. The stitch now keeps
  each synchronizer's stages together.
* The npc.2 markers stood beside ``and2_0``, which now keeps a free site on
  either side at every legalization.
* Reading the shift constraints after the functional ones left the functional
  false paths in force, so shift-mode hold on the pixel FIFO's crossings was
  never repaired (-0.121 ns at ss). Shift-mode hold is now repaired in a
  session of its own.

Report lines::

   PASS  crossings    7 of 7 items passed, 141 s
   OPEN  electrical   17 of 19 items passed, 193 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew17722/A 1.055 ns (at most 1), antbuf22227/A 1.025 ns (at most 1)
   FAIL  slack        48 of 49 items passed, 199 s
           fail pending/*: nothing fails under the pending row icecap_me:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1440 s
           fail pending/rule/npc.2: nothing fails under the pending row icecap_me:drc:rule/npc.2: remove the row
   figures: ... setup_slack_ns=0.12544 hold_slack_ns=0.067209 ... clock_skew_ns=0.979158 port_skew_ns=0.2922566 clock_slew_ps=128.855

   FAIL  insertion_delay: 5.579 ns at most (u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK), mean 5.280, over 17085 pins; limit 3.500
   pass  skew: 0.646 ns from u_coarse.u_window.window[7][2][1]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 39945 um2, 4.76% of 838439 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: 830 samples (5 in reset), 0 with unknown control outputs
   build/pnr/final.v: all 182471 instances approved

Still open: the core clock tree's insertion delay (5.58 ns against 3.5 ns)
and four slew misses up to 1.055 ns, both in ``signoff/pending``. After the
routed tree repair, ``reg_clk`` arrives 0.63 ns before ``core_clk`` on average
at ss (4.87 against 5.51 ns); the paths between them meet setup and hold, but
the trees are not balanced to each other. Unchecked: timing, power and IR
figures that involve the SRAMs rest on their typical-only view; the four-state
simulation covers an idle block after reset with register reads, not traffic.
