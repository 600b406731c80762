Release run of 1.3
==================

Run ``signoff_5913fb1``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 5913fb1 with an empty ``build/`` and the lock folder beside
the clone, eight threads for synthesis and layout, then
``make views VIEWS_RUN=signoff_5913fb1`` on the same build. The flow and
sign-off took about 45 minutes.

The verdict was SIGNOFF PASS: 29 checks passed, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
``make signoff`` still ends with an error, because the project's clock tree
check fails on insertion delay; the cell checks, scan shift and four-state
simulations pass, and every self test rejects its bad cases.

What changed against run ``signoff_8058a27``: the met4 straps stand only in
the vertical channels and edge strips, global placement is
routability-driven, the detailed route follows the global routes that the
global route stage leaves after its repair, and the last limits repair sets
the test and scan enables free (run ``route_overflow``, Supply straps,
routability and the routes kept for detailed routing). Synthesis is the same
as in 1.2; every stage from the floorplan on is new.

A first release run of commit 385a74e (``signoff_385a74e``) failed
``electrical``: the last limits repair ran with ``test_mode`` held constant,
so a 440 um net of its tree kept 1.18 ns of slew at ss on three pins. It
stopped in ``drc`` when the disk filled. Commit 5913fb1 sets the enables free
for that repair; up to the limits repair its layout is the same.

Report lines::

   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        48 of 48 items passed, 160 s
   PASS  clocks       22 of 22 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1229 s
   SIGNOFF PASS icecap_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60 1.1023 ns (at least 0), u_registers.force_rows[1]$_DFF_PN1_/Q to u_registers.window_ok$_DFF_PN0_/D
   hold/func/ff_n40C_1v95 0.13595 ns (at least 0), s_axil_araddr[0] to u_registers.s_axil_rdata[0]$_DFFE_PN0P_/D
   port_skew/func/ss_100C_1v60/core_clk 0.24117 ns (at most 0.5), u_axi_master.skid_data[35]$_DFFE_PP_/CLK at 4.784, mean 5.026; 0 of 571 port registers over
   port_skew/func/ss_100C_1v60/reg_clk 0.062453 ns (at most 0.7998), u_reg_reset_sync.stage[0]$_DFF_PN0_/CLK at 4.904, mean 4.967; 0 of 185 port registers over
   slew/func/tt_025C_1v80 118.18 ps (at most 150), u_coarse.u_window.strip[2][10][5]$_DFF_P_/CLK; 0 of 17434 pins over
   slew/func/ss_100C_1v60 0 pins over; worst u_ring.g_bank[7].u_bank.u_macro/addr1[0] 0.5318 ns (at most 1), u_ring.g_bank[4].u_bank.u_macro/addr0[2] 0.4025 ns (at most 1)

   [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   pass  overflow after the tree: the router counts 46 tracks, the table 46
   pass  overflow after repair: the router counts 4 tracks, the table 4

   FAIL  insertion_delay: 5.184 ns at most (u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK), mean 4.922, over 17085 pins; limit 3.500
   pass  skew: 0.498 ns from u_axi_master.skid_data[35]$_DFFE_PP_/CLK to u_patch_fetch.patch_read_length[6]$_DFFE_PP_/CLK; limit 0.700
   pass  hold_buffers: 30669 um2, 3.78% of 811286 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.v: all 181900 instances approved

The two ``GRT-9010`` lines are the global route after the tree and the routes
after the repair on them, which the detailed router follows. Before and
after:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_8058a27`` (1.2)
     - ``signoff_5913fb1`` (1.3)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - global-route overflow after the tree
     - 708 (met1 399, met2 309)
     - 46 (42 in the stub of channel 3, 4 at macro edges)
   * - global-route overflow ahead of detailed routing
     - 987
     - 4
   * - ``core_clk`` insertion delay at ss, own check: max, mean
     - 5.389, 5.031 ns
     - 5.184, 4.922 ns
   * - ``core_clk`` spread (own check), skew (sign-off's figure)
     - 0.662, 1.038 ns
     - 0.498, 0.924 ns
   * - ``reg_clk`` mean arrival against ``core_clk``'s at ss, sign-off's
       extraction
     - 0.02 ns late (5.179, 5.162)
     - 0.06 ns early (4.967, 5.026)
   * - the same, flow's extraction
     - 0.19 ns late (5.224, 5.031)
     - 0.08 ns late (5.003, 4.922)
   * - setup at ss (tt, ff), functional; shift at ss
     - +0.676 (+4.241, +5.024); +19.067 ns
     - +1.102 (+3.762, +4.795); +18.521 ns
   * - hold at ff (ss, tt), functional; shift at ff
     - +0.127 (+0.476, +0.217); +0.127 ns
     - +0.136 (+0.594, +0.224); +0.136 ns
   * - hold buffers
     - 3.16%
     - 3.78%
   * - cell area, wire length
     - 0.805 mm2, 3.926 m
     - 0.814 mm2, 3.976 m
   * - power (tt, workload), IR drop
     - 122.2 mW, 0.018%
     - 122.5 mW, 0.099%
   * - clock-pin slew at tt, port-register skew
     - 121.3 ps, 0.210 ns
     - 118.2 ps, 0.241 ns
   * - ``row_latency_cycles``, ``mb_interval_cycles``
     - 1,523, 81
     - 1,523, 81

The IR drop rose fivefold with the straps taken out of the central channel
and stays far below the 3% limit. Hold buffers rose from 3.16 to 3.78% of
the cell area, against 8%. The scan chains are stitched anew with the new
placement (``doc/integration.rst``, Scan); the timing exceptions cover 56
endpoints of 83,585 timed (58 in 1.2).

Views (``make views VIEWS_RUN=signoff_5913fb1``; the one tracked file
changed in the work tree is ``runs/signoff.csv``, which the recorded run
wrote)::

   # icecap_me views of run signoff_5913fb1
   # commit 5913fb13f29777b376bbfbac4a07cb2804365011, 1 tracked files changed in the work tree
   # layout build/pnr
   e72aa42100f45bff56b6eedbaea2cfe4b226804274eb668e75c2e2c17ae10440  icecap_me.gds
   5e1c571910895dedf4998a207bea112d4b98dc5fc601863d6be3e98c94f5afe7  icecap_me.lef
   8baec85b63b5d279e5a94cd84cfceffe3cc1c77e0887edcfac12040dbecfe33c  icecap_me.v
   43e3d36a528167993eebc2cce5871b69dc62396022bfeca55023c0c344fcd6ac  icecap_me.sdc
   393e0c8e8ae23abaaf22c4166f49515a1726a958cb847bd74b8d84a17861ddcb  icecap_me_shift.sdc
   ec2a95c7f57e02a252e39cdcd95c9e3d282da88b26fd1fa6ddfdfa3ef49ec876  icecap_me_scan_chains.txt
   4658368fc5e58419f3bdc6b1d97c870aef83b402e25eb608e4331fd77802cb52  icecap_me_ss.lib
   15ca2b8d3f53d6bd025b931595445353bfda03585fdc1f909f006fff3a5e722c  icecap_me_tt.lib
   97401b6081458bf1d7d2ec42b2339be3cf807760e2bbb2a2b5ac32cd61318317  icecap_me_ff.lib
   56f672818a1ed607817f051941fef9c0c51652a3b3cbb8694f8657958f9583e4  icecap_me_ss.spef
   dba8ef8655b27e52eee7ffd1853421fb2059038d53aeb033f56114964d935df8  icecap_me_tt.spef
   c489bf156bc549b1bed54652a519316ef3f55f2322f2c7c317f250b92699b724  icecap_me_ff.spef

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; current density is read from sign-off's files and judged
by no check; the four-state simulation covers an idle block after reset with
register reads, not traffic.
