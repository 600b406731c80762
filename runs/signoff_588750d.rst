Fourth whole sign-off run, from a clean checkout
================================================

Run ``signoff_588750d``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 588750d with an empty ``build/``, 12 threads for synthesis and
layout. It took 33 minutes, and its figures are in ``runs/signoff.csv``. The
verdict was SIGNOFF OPEN: 28 checks passed, and ``electrical`` stays open with
two slew misses, which ``signoff/pending`` lists. Of the own checks, the clock
tree check fails on insertion delay; the cell checks, scan shift and
four-state simulations pass, and every self test rejects its bad cases.

The only change from run ``signoff_c1a12b2`` is a margin of 10% on each slew
and load limit in the routed repair (commits 66b88ae and 588750d). The layout
before the routed repair is the same, and so is the picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_c1a12b2``
     - ``signoff_588750d``
   * - Setup slack, func, ss / tt / ff
     - +0.125 / +3.200 / +4.396 ns
     - +0.062 / +3.094 / +4.339 ns
   * - Hold slack, func, ss / tt / ff
     - +0.235 / +0.141 / +0.067 ns
     - +0.234 / +0.139 / +0.072 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.399 / +0.142 / +0.067 ns
     - +0.405 / +0.148 / +0.072 ns
   * - Slew misses at ss
     - 4, up to 1.055 ns
     - 2, at 1.019 ns
   * - core_clk insertion, ss (own check, maximum and mean)
     - 5.58 and 5.28 ns
     - 5.59 and 5.30 ns
   * - core_clk skew (own check, sign-off)
     - 0.65 ns, 0.98 ns
     - 0.64 ns, 0.98 ns
   * - Port-register skew, clock-pin slew at tt (sign-off)
     - 0.29 ns, 129 ps
     - 0.30 ns, 129 ps
   * - Hold buffers
     - 4.76%
     - 4.78%
   * - DRC markers, antenna nets, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area, utilization, power
     - 0.841 mm2, 85.2%, 127.0 mW
     - 0.841 mm2, 85.2%, 127.0 mW

Report lines::

   OPEN  electrical   17 of 19 items passed, 161 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_patch_fetch.g_ring_line[28].line_data[106]$_DFF_P_/SCD 1.019 ns (at most 1), hold26792/X 1.019 ns (at most 1)
   PASS  slack        48 of 48 items passed, 172 s
   PASS  clocks       22 of 22 items passed, 323 s
   PASS  drc          3 of 3 items passed, 1363 s
   SIGNOFF OPEN icecap_me (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  insertion_delay: 5.588 ns at most (u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK), mean 5.296, over 17085 pins; limit 3.500
   pass  skew: 0.639 ns from u_coarse.u_window.window[7][2][1]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 40107 um2, 4.78% of 838558 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: 830 samples (5 in reset), 0 with unknown control outputs
   build/pnr/final.v: all 182436 instances approved

The two slew misses sit on the net of a hold buffer that the shift-mode hold
repair added after the routed repair of slew. After the routed tree repair,
``reg_clk`` arrives 0.63 ns before ``core_clk`` on average at ss by
sign-off's extraction (4.87 against 5.51 ns); the paths between them meet
setup and hold. Unchecked: timing, power and IR figures that involve the
SRAMs rest on their typical-only view; the four-state simulation covers an
idle block after reset with register reads, not traffic.
