Release run of 1.1
==================

Run ``signoff_f8451a7``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit f8451a7 with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then
``make views VIEWS_RUN=signoff_f8451a7`` on the same build. The flow and
sign-off took about 40 minutes.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``make signoff`` still exits 1, because the project's clock tree check fails
on insertion delay; the cell checks, scan shift and four-state simulations
pass, and every self test rejects its bad cases (the floorplan check's now
also a chain link through a single inverter).

What changed against run ``signoff_9c345a7``: the stubs of channels 1 and 2
go one region west, and the search region takes the area of its former stub
in the central channel (``doc/floorplan.rst``, Regions;
run ``route_overflow``, Search area moved from a stub to the central
channel), and the floorplan check traces scan chains
through inverters. Synthesis is the same; placement and everything after it
are new. The layout equals that of trial s2 of run ``floorplan_stubs`` in
every figure of the flow's reports.

Report lines::

   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        48 of 48 items passed, 167 s
   PASS  clocks       22 of 22 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1460 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60 0.81897 ns (at least 0), u_line_counter.state[0]$_DFFE_PN0P_/Q to u_line_counter.frame_has_reference$_DFFE_PN0P_/D
   hold/func/ff_n40C_1v95 0.12514 ns (at least 0), s_axil_wdata[8] to u_registers.w_data[8]$_DFFE_PP_/D
   port_skew/func/ss_100C_1v60/core_clk 0.25429 ns (at most 0.5), u_coarse.u_window.g_extra[7].word[26]$_DFF_P_/CLK at 5.578, mean 5.324; 0 of 571 port registers over
   port_skew/func/ss_100C_1v60/reg_clk 0.10966 ns (at most 0.7998), u_reg_reset_sync.stage[0]$_DFF_PN0_/CLK at 5.077, mean 5.186; 0 of 185 port registers over
   slew/func/tt_025C_1v80 121.37 ps (at most 150), u_decimator.column_sums[74][7]$_DFF_P_/CLK; 0 of 17435 pins over

   FAIL  insertion_delay: 5.497 ns at most (u_patch_fetch.g_ring_line[25].line_data[47]$_DFF_P_/CLK), mean 5.176, over 17085 pins; limit 3.500
   pass  skew: 0.675 ns from u_coarse.u_window.strip[0][3][6]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[25].line_data[47]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 30996 um2, 3.81% of 812493 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.v: all 180750 instances approved

Before and after, by class, against the release run of 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_efa3ae9`` (1.0)
     - ``signoff_9c345a7``
     - ``signoff_f8451a7`` (1.1)
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - slew misses at ss, both modes
     - 2 (1.019 ns)
     - 0
     - 0
   * - global-route overflow after the tree (met1, met2, met3, met4)
     - 8,251 (3,040, 1,638, 3,156, 417)
     - 8,251
     - 2,828 (636, 719, 1,219, 254)
   * - ``reg_clk`` mean arrival against ``core_clk``'s at ss, sign-off's
       extraction
     - 0.63 ns early (4.877, 5.506)
     - 0.14 ns early (5.371, 5.507)
     - 0.14 ns early (5.186, 5.324)
   * - the same, flow's extraction
     - 0.40 ns early
     - 0.11 ns late
     - 0.06 ns late (5.232, 5.176)
   * - ``core_clk`` insertion delay at ss, own check: max, mean
     - 5.588, 5.296 ns
     - 5.592, 5.293 ns
     - 5.497, 5.176 ns
   * - ``core_clk`` spread (own check), skew (sign-off's figure)
     - 0.639, 0.978 ns
     - 0.650, 0.980 ns
     - 0.675, 0.945 ns
   * - setup at ss (tt, ff), functional; shift at ss
     - +0.062 (+3.094, +4.339); +17.665 ns
     - +0.079 (+3.406, +4.539); +17.664 ns
     - +0.819 (+4.147, +4.937); +18.738 ns
   * - hold at ff (ss, tt), functional; shift at ff
     - +0.072 (+0.234, +0.139); +0.072 ns
     - +0.103 (+0.526, +0.201); +0.103 ns
     - +0.125 (+0.622, +0.234); +0.125 ns
   * - hold buffers
     - 4.78%
     - 4.66%
     - 3.81%
   * - cell area, wire length
     - 0.841 mm2, 4.131 m
     - 0.840 mm2, 4.129 m
     - 0.815 mm2, 3.949 m
   * - power (tt, workload), IR drop
     - 127.0 mW, 0.015%
     - 127.0 mW, 0.015%
     - 122.2 mW, 0.019%
   * - clock-pin slew at tt, port-register skew
     - 128.9 ps, 0.298 ns
     - 128.8 ps, 0.306 ns
     - 121.4 ps, 0.305 ns
   * - ``row_latency_cycles``, ``mb_interval_cycles``
     - 1,523, 81
     - 1,523, 81
     - 1,523, 81

Views (``make views VIEWS_RUN=signoff_f8451a7``; the one tracked file
changed in the work tree is ``runs/signoff.csv``, which the recorded run
wrote)::

   # icecap_me views of run signoff_f8451a7
   # commit f8451a7a27508a7b5608f9b31a54d467f838a529, 1 tracked files changed in the work tree
   # layout build/pnr
   2672fa22e00f85c49fb3375a683e4e1fa6cddd9234c0126126b412e9240441f0  icecap_me.gds
   b6be236f8a01f21625fd78fd927f69debd0af4b423d36c1db6634eb8daed9ced  icecap_me.lef
   cb920fedde5d87aa496b9e6bf185d3e346e6317b1a2563539641dbe7fcefd5bd  icecap_me.v
   3353eff690922afceba73c3c1cca317d2a597fabb0af828d0496daa7fa8459d0  icecap_me.sdc
   9672ba9b7b9d95c6b4739b9830d2d412b8e12b55386adb78c9880abae575e81b  icecap_me_shift.sdc
   135be322793b28ca10ee0b11b552b97f81732f963d78c353d700d1435b0880a8  icecap_me_scan_chains.txt
   090c62922e4bb367b78c0d3f5b69fe24ab786f0ae80e9004a988e059d14672d6  icecap_me_ss.lib
   3ad02685f401cf082426d869c685499c658009117892ef31744516e12274ba26  icecap_me_tt.lib
   7e7479b4fd37c521bea28a77e08c8eb4713d920f868a1f2aa695c7ba5f0edb48  icecap_me_ff.lib
   be291d29f73806effb394cc5359892357ae53aeab3d3efb8c4b32f31a859c338  icecap_me_ss.spef
   eb81c0384159ba9c8678cca2b3ba8afc04bf857985ea3a870e35a71148e47da2  icecap_me_tt.spef
   f7d3df0820dcf15b4c31a956a638bca0ea30f2c0d3a141f042c87179072b0ea8  icecap_me_ff.spef

The scan chain order changed with the placement: the test program must take
it from this run's chain file.

The timing exceptions now cover 58 endpoints where the earlier runs had 56,
of 83,601 timed (84,319 before); the count follows the layout's buffers and
was not traced further. ``pix_clk`` is asynchronous in functional mode and
timed with the other two in shift mode; its mean arrival is 5.438 ns at ss
by sign-off's extraction, 0.11 ns after ``core_clk``'s, and its spread rose
from 0.06 to 0.19 ns by the flow's extraction.

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after reset
with register reads, not traffic.
