Release run of 1.2
==================

Run ``signoff_8058a27``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 8058a27 with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then
``make views VIEWS_RUN=signoff_8058a27`` on the same build. The flow and
sign-off took about 40 minutes.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``make signoff`` still exits 1, because the project's clock tree check fails
on insertion delay; the cell checks, scan shift and four-state simulations
pass, and every self test rejects its bad cases.

What changed against run ``signoff_f8451a7``: met3 and met4 keep their full
track capacity in the global route, and both global routes run without
``-allow_congestion`` for up to 150 rounds, ending by themselves when the
rounds stop gaining (run ``route_overflow``, Router rounds). Synthesis,
floorplan, placement and the trees are the same as in 1.1; every stage from
the global route on is new. The layout equals that of trial z4 of run
``router_rounds`` in every figure of the flow's reports.

Report lines::

   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        48 of 48 items passed, 197 s
   PASS  clocks       22 of 22 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1298 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60 0.67637 ns (at least 0), u_registers.force_dec_base1[17]$_DFFE_PN0P_/Q to u_reference_reader.dec_read_address[31]$_DFFE_PN0P_/D
   hold/func/ff_n40C_1v95 0.12676 ns (at least 0), s_axil_wdata[8] to u_registers.w_data[8]$_DFFE_PP_/D
   port_skew/func/ss_100C_1v60/core_clk 0.21008 ns (at most 0.5), u_coarse.u_window.g_extra[7].word[26]$_DFF_P_/CLK at 5.373, mean 5.162; 0 of 571 port registers over
   port_skew/func/ss_100C_1v60/reg_clk 0.081004 ns (at most 0.7998), u_reg_reset_sync.stage[0]$_DFF_PN0_/CLK at 5.098, mean 5.179; 0 of 185 port registers over
   slew/func/tt_025C_1v80 121.27 ps (at most 150), u_decimator.column_sums[99][10]$_DFF_P_/CLK; 0 of 17435 pins over

   [INFO GRT-9010] 537 gcell edges exceed the adjusted capacity by 708 tracks; all have free tracks.
   [INFO GRT-9010] 706 gcell edges exceed the adjusted capacity by 987 tracks; all have free tracks.

   FAIL  insertion_delay: 5.389 ns at most (u_ring.g_bank[1].u_bank.u_macro/clk1), mean 5.031, over 17085 pins; limit 3.500
   pass  skew: 0.662 ns from u_row_writer.buffer_words[3][28]$_DFFE_PP_/CLK to u_ring.g_bank[1].u_bank.u_macro/clk1; limit 0.700
   pass  hold_buffers: 25354 um2, 3.16% of 802622 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.v: all 181141 instances approved

The two ``GRT-9010`` lines are the global route after the tree and the one
ahead of detailed routing. Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_f8451a7`` (1.1)
     - ``signoff_8058a27`` (1.2)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - global-route overflow after the tree (met1, met2, met3, met4)
     - 2,828 (636, 719, 1,219, 254)
     - 708 (399, 309, 0, 0)
   * - global-route overflow ahead of detailed routing
     - 2,759
     - 987
   * - ``core_clk`` insertion delay at ss, own check: max, mean
     - 5.497, 5.176 ns
     - 5.389, 5.031 ns
   * - ``core_clk`` spread (own check), skew (sign-off's figure)
     - 0.675, 0.945 ns
     - 0.662, 1.038 ns
   * - ``reg_clk`` mean arrival against ``core_clk``'s at ss, sign-off's
       extraction
     - 0.14 ns early (5.186, 5.324)
     - 0.02 ns late (5.179, 5.162)
   * - the same, flow's extraction
     - 0.06 ns late (5.232, 5.176)
     - 0.19 ns late (5.224, 5.031)
   * - setup at ss (tt, ff), functional; shift at ss
     - +0.819 (+4.147, +4.937); +18.738 ns
     - +0.676 (+4.241, +5.024); +19.067 ns
   * - hold at ff (ss, tt), functional; shift at ff
     - +0.125 (+0.622, +0.234); +0.125 ns
     - +0.127 (+0.476, +0.217); +0.127 ns
   * - hold buffers
     - 3.81%
     - 3.16%
   * - cell area, wire length
     - 0.815 mm2, 3.949 m
     - 0.805 mm2, 3.926 m
   * - power (tt, workload), IR drop
     - 122.2 mW, 0.019%
     - 122.2 mW, 0.018%
   * - clock-pin slew at tt, port-register skew
     - 121.4 ps, 0.305 ns
     - 121.3 ps, 0.210 ns
   * - ``row_latency_cycles``, ``mb_interval_cycles``
     - 1,523, 81
     - 1,523, 81

Setup at ss fell by 0.14 ns, on a path from the register file to the
reference reader's read address, and stays above zero with margin; sign-off's
skew figure, which counts the two lockup latches on ``core_clk``, rose by
0.09 ns (the earlier latch arrives 0.35 ns sooner), and the
``clocks`` check passed. ``reg_clk`` now arrives with ``core_clk`` by
sign-off's extraction: the routed tree of ``core_clk`` came out faster by
the flow's extraction (mean 5.031 ns against 5.176), and the root alignment
still aims 0.1 ns past that mean.

Views (``make views VIEWS_RUN=signoff_8058a27``; the one tracked file
changed in the work tree is ``runs/signoff.csv``, which the recorded run
wrote)::

   # icecap_me views of run signoff_8058a27
   # commit 8058a27fb3e988493dce8c0726ed4c5a7281ca67, 1 tracked files changed in the work tree
   # layout build/pnr
   92ad6d47d8faa265c3623a4095870e6468fcda8d74bbfe16fe07db669c30fb38  icecap_me.gds
   37c44593b05d0ed7b1505c3abad7d52d2297bd2436db2f05e56262b48dcf27d7  icecap_me.lef
   1ebcdde62e618a6487b5fde31cb3863f19a2ee9a8ec94724bfed7ad73f3981e4  icecap_me.v
   ff3b20a90e015c664464551599ce84000411ed5d6c2fcc1b5fc57f9b77d2dc70  icecap_me.sdc
   c575f9e83d695aae468ef35b75143c6bc2f3acb98bfbdc5c71ef2fc75ca59874  icecap_me_shift.sdc
   135be322793b28ca10ee0b11b552b97f81732f963d78c353d700d1435b0880a8  icecap_me_scan_chains.txt
   b69e11a66bb45bf43be2bc27b190076d6f037ae5def82258cc18480c5f868d64  icecap_me_ss.lib
   6fa4d06ca59e43e9105cff6286943301ec844f7ea2dfcc25a0a1c11befb9a0f7  icecap_me_tt.lib
   dd6350eac5708060675bb720e6761263d09bf4d31745db89eb228e1e68348779  icecap_me_ff.lib
   2563559210a6a21456210f08e91ce0f74c0a84915d2b10d03ec1c1095c70d0fc  icecap_me_ss.spef
   96aaae02ec98a627ca5b90d871e9acfd98a35afb530400806d9566eb830a168d  icecap_me_tt.spef
   763ce0a94056d80de93b1eaa65d0ce9110f14e12c86a5bab0c4d38dfd3ca1c6a  icecap_me_ff.spef

The scan chain file is the same as in 1.1 (same placement). The timing
exceptions cover 58 endpoints of 83,601 timed, as in 1.1.

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after reset
with register reads, not traffic.
