Whole run of the new routed repair
==================================

Run ``signoff_9c345a7``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 9c345a7 with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then
``make views VIEWS_RUN=signoff_9c345a7`` on the same build. The flow and
sign-off took about 45 minutes.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``make signoff`` still exits 1, because the project's clock tree check fails
on insertion delay; the cell checks, scan shift and four-state simulations
pass, and every self test rejects its bad cases.

What changed against run ``signoff_efa3ae9``: the routed repair aligns the
roots of ``reg_clk`` and ``pix_clk`` to ``core_clk`` again after the routed
tree repair, and a last routed pass repairs slew and load in functional
mode after the shift-mode hold repair (``doc/floorplan.rst``, Clock trees
and Placement and routing). Synthesis, placement, the trees and the routes up
to the routed repair are those of run ``signoff_efa3ae9``. Release 1.1 adds
a floorplan change on top (run ``signoff_f8451a7``).

Report lines::

   PASS  electrical   19 of 19 items passed, 215 s
   PASS  slack        48 of 48 items passed, 225 s
   PASS  clocks       22 of 22 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1439 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slew/func/ss_100C_1v60: 0 pins over; worst u_ring.g_bank[1].u_bank.u_macro/addr0[8] 0.4243 ns (at most 1)
   setup/func/ss_100C_1v60: 0.079242 ns (at least 0), u_axi_master.buffer_read_pointer[1]$_DFFE_PN0P_/Q to u_patch_fetch.g_ring_line[26].line_data[66]$_DFF_P_/D
   hold/func/ff_n40C_1v95: 0.10313 ns (at least 0), u_patch_fetch.g_ring_line[12].line_data[147]$_DFF_P_/Q to u_patch_fetch.g_ring_line[13].line_data[25]$_DFF_P_/SCD
   port_skew/func/ss_100C_1v60/reg_clk: 0.12802 ns (at most 0.7998), u_reg_reset_sync.stage[0]$_DFF_PN0_/CLK at 5.243, mean 5.371; 0 of 185 port registers over
   port_skew/func/ss_100C_1v60/core_clk: 0.21302 ns (at most 0.5), u_axi_master.m_axi_awaddr[1]$_DFFE_PP_/CLK at 5.72, mean 5.507; 0 of 571 port registers over

   FAIL  insertion_delay: 5.592 ns at most (u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK), mean 5.293, over 17085 pins; limit 3.500
   pass  skew: 0.650 ns from u_coarse.u_window.window[7][2][1]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 39015 um2, 4.66% of 837587 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.v: all 182324 instances approved

Before and after, by class:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_efa3ae9``
     - ``signoff_9c345a7``
   * - slew misses at ss, both modes
     - 2 (1.019 ns, net of ``hold26792``)
     - 0
   * - ``reg_clk`` mean arrival against ``core_clk``'s, ss, sign-off's
       extraction
     - 0.63 ns early (4.87 against 5.51 ns)
     - 0.14 ns early (5.371 against 5.507 ns)
   * - the same by the flow's extraction
     - 0.40 ns early (4.90 against 5.30 ns)
     - 0.11 ns late (5.401 against 5.293 ns)
   * - ``core_clk`` insertion delay, ss (own check)
     - 5.588 ns max, 5.296 mean
     - 5.592 ns max, 5.293 mean
   * - ``core_clk`` spread (own check), skew (sign-off's figure)
     - 0.639 ns, 0.978 ns
     - 0.650 ns, 0.980 ns
   * - setup at ss (tt, ff), functional; shift at ss
     - +0.062 ns (+3.094, +4.339); +17.665 ns
     - +0.079 ns (+3.406, +4.539); +17.664 ns
   * - hold at ff (ss, tt), functional; shift at ff
     - +0.072 ns (+0.234, +0.139); +0.072 ns
     - +0.103 ns (+0.526, +0.201); +0.103 ns
   * - hold buffers
     - 4.78%
     - 4.66%
   * - global-route overflow after the tree
     - 8,251 tracks
     - 8,251 tracks (same route)
   * - power (tt, workload), IR drop
     - 127.0 mW, 0.015%
     - 127.0 mW, 0.015%
   * - clock-pin slew at tt, port-register skew
     - 128.9 ps, 0.298 ns
     - 128.8 ps, 0.306 ns
   * - ``row_latency_cycles``, ``mb_interval_cycles``
     - 1,523, 81
     - 1,523, 81

Views (``make views VIEWS_RUN=signoff_9c345a7``; the one tracked file
changed in the work tree is ``runs/signoff.csv``, which the recorded run
wrote)::

   # icecap_me views of run signoff_9c345a7
   # commit 9c345a730ced5ca7fc431ea6b4f92b9990feee78, 1 tracked files changed in the work tree
   # layout build/pnr
   df4f73af24520dce9ae5499d4f221292a8226d14f3f41d9c38a4615d8f5b1cab  icecap_me.gds
   b7eee55d0d274d2ebd2de7c82e599d0d60f4cdfaacb33dc7caa5e6ba04ef88e6  icecap_me.lef
   326d489ebf79dc2787bc58f25a342c6c84857c0728a2b733496578e9161c2ba2  icecap_me.v
   46f0e650af346add8b0747a0d9f6335c360b3388b9780fc6188c3f04afe13990  icecap_me.sdc
   e38487178f7b1e4ebd845844072b64756589296c2fc9eedfac9775a791843bc4  icecap_me_shift.sdc
   3fe898607b89bbd1383d2cca479701df726d833f792864c27584ce2a52ccc74b  icecap_me_scan_chains.txt
   b4467ce89cf05a8e28ecf596b288d0a0b14704179853d160f996d5a2bc2d9c94  icecap_me_ss.lib
   0e424b0a12268db544cdc57387dcbe4ec9a88c07a5720fc880f7f5d04ef90547  icecap_me_tt.lib
   d603bf1e9639f5e98b829ac9260687d67385ebaae32cef5066176469e91f5b32  icecap_me_ff.lib
   cf5a36f37abef19524bf08875cb862b0a244832e7999c3c5681f13396825d505  icecap_me_ss.spef
   a870b81b3c4f5b6afc2a58876078fe27a2f232f063e17c73ade3b08a50972c21  icecap_me_tt.spef
   9e199ca83193bd1ae52ae028aa584daf1087262908fe5db38d69a16a8b4d5a4a  icecap_me_ff.spef

``make views`` read each view back and ended "views check rejects the bad
cases"; the scan chain order is unchanged from run ``signoff_efa3ae9``.

``pix_clk`` is asynchronous in functional mode and timed with the other two
in shift mode; its mean arrival is 5.665 ns at ss by sign-off's extraction,
0.16 ns after ``core_clk``'s, since its root chain took four buffers where
3.6 were asked. Global-route overflow by layer after the tree: met1 3,040,
met2 1,638, met3 3,156, met4 417 tracks (run ``route_overflow`` for
the met3 and met4 capacity).

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after reset
with register reads, not traffic.
