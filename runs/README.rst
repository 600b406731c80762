Runs
====

Each row is a run that decided something, with its record. Slacks are the
slow corner's in the functional mode, from sign-off's extraction, unless the
row says otherwise. ``signoff.csv`` holds the figures of the last recorded
whole run, which the sign-off's ``record`` check compares.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area
     - Record
   * - ``first_synthesis``
     - 9cd3548
     - synthesis, both lane counts
     - met
     - 0
     -
     -
     -
     - 37,224 cells at 80 lanes, 42,034 at 64
     - ``first_synthesis.rst``
   * - ``first_bench``
     - 4211c95
     - testbench
     -
     -
     -
     -
     -
     -
     - ``first_bench.rst``
   * - ``signoff_b802786``
     - b802786
     - whole sign-off on the GDS
     - +0.248
     - 0
     - -0.534
     - 8,393 after the tree
     - 34 (``npc.2``)
     - 0.858 mm2 of cells, 85.6%
     - ``signoff_b802786.rst``
   * - ``signoff_3f59798``
     - 3f59798
     - whole sign-off on the GDS, recorded
     - +0.497
     - 0
     - -0.252
     - 9,269 after the tree
     - 9 (``npc.2``)
     - 0.830 mm2 of cells, 85.0%
     - ``signoff_3f59798.rst``
   * - ``mutants_6c8ad53``
     - 6c8ad53
     - design, testbench and mutants
     -
     -
     -
     -
     -
     -
     - ``signoff_3f59798.rst``
   * - ``clock_study``
     - 3f59798
     - clock tree and global route, variants
     -
     -
     -
     - 5,621 at best
     -
     -
     - ``clock_study.rst``
   * - ``signoff_c1a12b2``
     - c1a12b2
     - ``make signoff`` from a clean checkout, recorded
     - +0.125
     - 0
     - +0.067
     - 8,251 after the tree
     - 0
     - 0.841 mm2 of cells, 85.2%
     - ``signoff_c1a12b2.rst``
   * - ``signoff_588750d``
     - 588750d
     - ``make signoff`` from a clean checkout, recorded
     - +0.062
     - 0
     - +0.072
     - 8,251 after the tree
     - 0
     - 0.841 mm2 of cells, 85.2%
     - ``signoff_588750d.rst``
   * - ``mutants_f8724be``
     - f8724be and the tests of the next commit
     - mutants, testbench, coverage and gate simulation
     -
     -
     -
     -
     -
     -
     - ``mutants_survivors.rst``
   * - ``route_overflow``
     - 66a75b6 with the trial flow
     - global and detailed route at several layer adjustments, two
       placement trials
     -
     -
     -
     - 3,336 to 7,168 after the tree; 0 with no adjustment
     - 0 to 2,182 router violations
     -
     - ``route_overflow.rst``
   * - ``clock_distribution``
     - 66a75b6 with ``clock_distribution.patch``
     - designed clock distribution, thirteen trials, one to a final layout
     - +0.112 (trial A, flow's extraction)
     - 0
     - +0.102 (trial A, ff)
     - 3,336 to 7,166 after the tree
     - 0 to 31,951 router violations
     -
     - ``clock_distribution.rst``
   * - ``signoff_66a75b6``
     - 66a75b6
     - ``make signoff`` from a clean checkout, recorded; same flow as the
       release
     - +0.062
     - 0
     - +0.072
     - 8,251 after the tree
     - 0
     - 0.841 mm2 of cells, 85.2%
     - ``signoff_66a75b6.rst``
   * - ``signoff_efa3ae9``
     - efa3ae9
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.0
     - +0.062
     - 0
     - +0.072
     - 8,251 after the tree
     - 0
     - 0.841 mm2 of cells, 85.2%
     - ``signoff_efa3ae9.rst``
   * - ``route_capacity``
     - 9c345a7's routed stages (before its root offset) on the tree of
       ``signoff_efa3ae9``
     - global route to final layout, release adjustments and met3/met4 at 0
     - +0.179 and +0.154 (flow's extraction)
     - 0
     - +0.113 and +0.102 (ff)
     - 8,251 and 4,454 after the tree
     - 0
     -
     - ``route_overflow.rst`` (Capacity set true in the release flow)
   * - ``signoff_9c345a7``
     - 9c345a7
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the first run of 1.1's routed repair, SIGNOFF PASS
     - +0.079
     - 0
     - +0.103
     - 8,251 after the tree
     - 0
     - 0.840 mm2 of cells, 85%
     - ``signoff_9c345a7.rst``
   * - ``floorplan_stubs``
     - 9c345a7 with the stubs of channels 1 and 2 moved (f8451a7 for s2)
     - floorplan to final layout, three trials
     - +0.315 (s2), +0.407 (s3), flow's extraction
     - 0
     - +0.133 (s2), +0.140 (s3)
     - 11,150 (s1), 2,828 (s2), 958 (s3) after the tree
     - 0
     - 0.812 mm2 of cells (s2)
     - ``route_overflow.rst`` (Search area moved from a stub to the central
       channel)
   * - ``signoff_f8451a7``
     - f8451a7
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.1, SIGNOFF PASS
     - +0.819
     - 0
     - +0.125
     - 2,828 after the tree
     - 0
     - 0.815 mm2 of cells, 85%
     - ``signoff_f8451a7.rst``
   * - ``overflow_regions``
     - 3e4bb0d with met3/met4 at 0 and the trial's regions or placement
     - floorplan to global route, 18 trials
     - --
     - --
     - --
     - 81 to 4,824 in the central channel, 852 to 6,251 in all, after the
       tree
     - --
     - search region filled to 62 to 76%
     - ``route_overflow.rst`` (Search region areas and routability-driven
       placement)
   * - ``router_rounds``
     - f8451a7's placement and tree; 8058a27's global routes (z4)
     - global route to final layout, three trials
     - +0.311 (z4), flow's extraction
     - 0
     - +0.123 (z4, ff)
     - 708 after the tree, 987 before detailed routing (z4)
     - 0
     - 0.803 mm2 of cells (z4)
     - ``route_overflow.rst`` (Router rounds)
   * - ``signoff_8058a27``
     - 8058a27
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.2, SIGNOFF PASS
     - +0.676
     - 0
     - +0.127
     - 708 after the tree, 987 before detailed routing
     - 0
     - 0.805 mm2 of cells, 84%
     - ``signoff_8058a27.rst``
   * - ``gate_groups``
     - 4932441 with smaller clock-gate groups, on the placement of
       ``signoff_8058a27``
     - clock tree, two trials
     - --
     - --
     - --
     - --
     - --
     - 2,220 and 1,082 gate copies (535 in the release)
     - ``clock_distribution.rst`` (Smaller clock-gate groups)
   * - ``supply_straps``
     - ``signoff_8058a27``'s placement and tree with parts of the power
       grid removed; the flow of ea41d54, d00ecb4 and 385a74e at three
       placement draws
     - global route (seven grids), final layout (eleven flow trials)
     - +0.047 to +0.833, flow's extraction
     - 0
     - --
     - 4 to 6,381 ahead of detailed routing, 46 to 3,866 after the tree
     - 0
     - --
     - ``route_overflow.rst`` (Supply straps, routability and the routes
       kept for detailed routing)
   * - ``signoff_385a74e``
     - 385a74e
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout; stopped
       in ``drc`` by a full disk
     - +1.100 (the same layout in trial k4)
     - 0
     - +0.136
     - 46 after the tree, 4 before detailed routing
     - not run
     - 0.811 mm2 of cells
     - ``signoff_5913fb1.rst`` (first run); ``electrical`` failed on three
       pins of the ``test_mode`` tree at 1.18 ns
   * - ``signoff_5913fb1``
     - 5913fb1
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.3, SIGNOFF PASS
     - +1.102
     - 0
     - +0.136
     - 46 after the tree, 4 before detailed routing
     - 0
     - 0.814 mm2 of cells, 85%
     - ``signoff_5913fb1.rst``
   * - ``placement_draws``
     - 6a3f96f at six placement draws; trials of regions, supply stacks,
       tree, placement, route and repair settings
     - global route (placement estimate at six draws, 46 trials), detailed
       route on three draws
     - +0.83 to +1.38 at the six draws (-0.10 in one trial with a deep
       tree), flow's estimate on the global routes
     - 0
     - +0.126 to +0.149 at ff, flow's estimate
     - 4 to 2,216 ahead of detailed routing, 46 to 1,401 after the tree
       (flow); 3,105 to 5,249 in trials with deep trees
     - 0 after detailed routing (three draws)
     - --
     - ``route_overflow.rst`` (Placement draws)
   * - ``signoff_6a3f96f``
     - 6a3f96f
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.4, SIGNOFF PASS with the lock compared (a first
       pass without the lock folder beside the clone counted 28 checks)
     - +1.102
     - 0
     - +0.136
     - 46 after the tree, 4 before detailed routing
     - 0
     - 0.814 mm2 of cells, 85%
     - ``signoff_6a3f96f.rst``
   * - ``layer_relief``
     - 217ed2c on the release draw and five other placement draws; trials
       of cell spacing and of a smaller met2 reserve
     - detailed route on three draws; routed stages and sign-off's slack,
       electrical, clocks and ir checks on the release draw (trial L1)
     - +0.984 (trial L1)
     - 0
     - +0.139 at ff (trial L1)
     - 0 ahead of detailed routing on the release draw (4 before the
       relief); 638 to 2,216 on draws 2 to 6, which the bounded relief
       leaves alone
     - 0 on the release draw and on draw 3 without relief; 814 and 39,473
       left on draws 2 and 3 with 1,902 and 3,354 nets moved
     - --
     - ``route_overflow.rst`` (Layer relief)
   * - ``signoff_217ed2c``
     - 217ed2c
     - ``make signoff`` and ``make views`` from a clean checkout, recorded:
       the release run of 1.5, SIGNOFF PASS with the lock compared
     - +0.984
     - 0
     - +0.139
     - 46 after the tree, 0 before detailed routing (4 before the relief)
     - 0
     - 0.814 mm2 of cells, 85%
     - ``signoff_217ed2c.rst``
   * - ``signoff_8feaa6a``
     - 8feaa6a
     - ``make signoff``, ``make views`` and ``make clock-figures`` from a
       clean checkout, recorded: the release run of 1.6, SIGNOFF PASS with
       the lock compared; the routed clock repair judged by skew (first
       tried as trial J1 on the routed layout of ``signoff_217ed2c``)
     - +1.011
     - 0
     - +0.126
     - 46 after the tree, 0 before detailed routing (4 before the relief)
     - 0
     - 0.814 mm2 of cells, 85%
     - ``signoff_8feaa6a.rst``
   * - ``clock_inverters``
     - cf582fd and the trials A to K before it, on the placement of
       ``signoff_8feaa6a``; trial K's flow on placement draws 2 and 3
     - tree and global route for trials A to G, the final layout for H to K
       by the flow's extraction, sign-off's slack, electrical, clocks and ir
       checks for K
     - +0.149 (trial K, sign-off's slack check)
     - 0
     - +0.141 (trial K, sign-off's slack check)
     - 0 ahead of detailed routing for K (9 after the repair, 7 after the
       tree); 2 to 264 for the other trials; 449 and 280 on draws 2 and 3
     - 0 for H to K
     - 0.780 mm2 of cells (trial K)
     - ``clock_inverters.rst``
   * - ``signoff_971ad3f``
     - 971ad3f
     - ``make signoff`` and ``make clock-figures`` from a clean checkout,
       recorded: SIGNOFF PASS and every own check passing, not released,
       since ``reg_clk`` arrived 0.23 ns after ``core_clk`` by sign-off's
       extraction
     - +0.149
     - 0
     - +0.141
     - 7 after the tree, 0 before detailed routing (9 before the relief)
     - 0
     - 0.783 mm2 of cells
     - ``clock_inverters.rst`` (Trials)
   * - ``signoff_cff55a0``
     - cff55a0
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout, recorded: the release run of 1.7,
       SIGNOFF PASS with the lock compared and every own check passing
     - +0.140
     - 0
     - +0.141
     - 7 after the tree, 0 before detailed routing (9 before the relief)
     - 0
     - 0.783 mm2 of cells
     - ``signoff_cff55a0.rst``
   * - ``decap_fill``
     - 0b7a7ee's flow with the decap fill of 3e1e057, on the repaired layout
       of ``signoff_cff55a0``
     - final layout and GDS; sign-off's drc, lvs, antenna, ir, electrical,
       routing, placement, grid, slack, equiv, gatesim, structure, size and
       power checks
     - +0.140
     - 0
     - +0.141
     - as ``signoff_cff55a0``
     - 55 (``npc.2``) with decap beside ``and2_0``, 0 with ``fill_1`` there
     - 1.99 nF of decap cells in 0.625 mm2 of rows
     - ``decap_fill.rst``
   * - ``draw_routability``
     - 0b7a7ee to 37104c8: trials B to W on placement seeds 1 to 5, and
       ``make draw`` on seeds 2 to 5 at 37104c8
     - global route for every trial; final layout for trials X, P, Q, W and
       K on some seeds; sign-off's slack, electrical, clocks and routing
       checks for seeds 1 to 3 of the release flow
     - +0.681 to +0.872 (seeds 1 to 3)
     - 0
     - +0.101 to +0.137
     - 73 to 588 ahead of detailed routing on seeds 2 to 5 of the release
       flow; 0 to 3,519 over all trials
     - 0 for the routed draws
     - 0.79 to 0.80 mm2 of cells
     - ``draw_routability.rst``, ``draw_table_37104c8.rst``
   * - ``signoff_37104c8``
     - 37104c8
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.8, SIGNOFF PASS with the lock's three
       items compared and every own check passing
     - +0.681
     - 0
     - +0.101
     - 141 after the tree, 135 before detailed routing
     - 0
     - 0.795 mm2 of cells
     - ``signoff_37104c8.rst``
   * - ``clock_margin``
     - 37104c8 to 8050606: trials E to V on placement seeds 1, 2, 3 and 5,
       and ``make draw`` on seeds 2 to 5 at 8050606
     - final layout for every trial; sign-off's slack, electrical, clocks
       and routing checks for some trials and for seeds 2 to 4 of the release
       flow (seed 5 stopped at the global route stage's overflow check)
     - -0.195 to +1.167 (seeds 2 to 4 of the release flow)
     - -0.390 (seed 3)
     - +0.122 to +0.140
     - 697 to 2,572 ahead of detailed routing on seeds 2 to 5 of the release
       flow
     - 0 for the routed draws
     - 0.80 to 0.82 mm2 of cells
     - ``clock_margin.rst``, ``draw_table_8050606.rst``
   * - ``signoff_8050606``
     - 8050606
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.9, SIGNOFF PASS with the lock's three
       items compared and every own check passing
     - +1.172
     - 0
     - +0.138
     - 967 after the tree, 704 before detailed routing
     - 0
     - 0.810 mm2 of cells
     - ``signoff_8050606.rst``
   * - ``draw_margins``
     - 8050606 to d51f704: placement and route trials on seeds 1 to 5 at
       8050606, the routed repairs on four of its draws, and ``make draw``
       on seeds 2 to 5 at d51f704
     - global route for the placement trials, which stayed over 289 tracks
       on every draw; final layout and sign-off's slack, electrical, clocks
       and routing checks for the routed repairs and seeds 2 to 4 at
       d51f704 (seed 5 stopped at the global route stage's overflow check)
     - +0.588 to +1.282 (seeds 2 to 4 at d51f704)
     - 0
     - +0.118 to +0.131
     - 697 to 2,572 ahead of detailed routing on seeds 2 to 5
     - 0 for the routed draws
     - 0.80 to 0.82 mm2 of cells
     - ``draw_margins.rst``, ``draw_table_d51f704.rst``
   * - ``signoff_d51f704``
     - d51f704
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.10, SIGNOFF PASS with the lock's three
       items compared and every own check passing
     - +1.252
     - 0
     - +0.119
     - 967 after the tree, 704 before detailed routing
     - 0
     - 0.810 mm2 of cells
     - ``signoff_d51f704.rst``
   * - ``test_enables``
     - d51f704 to 1384b5d: test enable tree, slew margin and three other
       trials on seeds 1 to 5 from d51f704's netlist, the reset nets'
       buffer on the routed draws, and ``make draw`` on seeds 2 to 5 at
       1384b5d
     - global route for every trial; final layout and sign-off's slack,
       electrical, clocks and routing checks for the routed trials and
       every draw at 1384b5d, all passing there
     - +0.526 to +1.386 (seeds 2 to 5 at 1384b5d)
     - 0
     - +0.118 to +0.137
     - 368 to 4,139 ahead of detailed routing on seeds 2 to 5
     - 0 for the routed draws
     - 0.808 mm2 of cells on seed 1; seeds 2 to 5 within 1.1% of it by
       the flow's design area
     - ``test_enables.rst``, ``draw_table_1384b5d.rst``
   * - ``signoff_1384b5d``
     - 1384b5d
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.11, SIGNOFF PASS with the lock's three
       items compared and every own check passing
     - +1.184
     - 0
     - +0.138
     - 939 after the tree, 933 before detailed routing
     - 0
     - 0.808 mm2 of cells
     - ``signoff_1384b5d.rst``
   * - ``frame_repairs``
     - 70c35e2 to da86f93: testbench runs ``overlap``, ``cut_frame`` and
       ``write_hold`` on 74fd2a3's RTL and on the four repairs, both lane
       counts, a trial layout, and ``make draw`` on seeds 2 to 5
     - testbench, coverage and mutants; final layout and sign-off's slack,
       electrical, clocks and routing checks for the trial and every draw,
       all passing
     - +1.081 to +1.285 (seeds 2 to 5)
     - 0
     - +0.118 to +0.127
     - 164 to 970 ahead of detailed routing on seeds 2 to 5
     - 0
     - 0.812 mm2 of cells on seed 1
     - ``frame_repairs.rst``, ``draw_table_da86f93.rst``
   * - ``signoff_da86f93``
     - da86f93
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.12, SIGNOFF PASS with the lock's two
       items compared and every own check passing
     - +1.019
     - 0
     - +0.121
     - 2,722 after the tree, 2,759 before detailed routing
     - 0
     - 0.812 mm2 of cells
     - ``signoff_da86f93.rst``
   * - ``frame_tail``
     - cb45c5b to 5f5ef3f: testbench runs ``edges`` and ``cut_frame`` with
       the next start of frame right after a frame's last sample, on
       d87711c's RTL and on the repair, both lane counts
     - testbench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - ``frame_tail.rst``
   * - ``clock_split``
     - d87711c's release layout, then ff9b2e4: the latest ``core_clk``
       register by both extractions, routed trials on that layout, the new
       repair on seed 1, and ``make draw`` on seeds 2 to 5
     - final layout and sign-off's slack, electrical, clocks and routing
       checks for seed 1 and every draw, all passing
     - +1.015 to +1.265 (seeds 2 to 5)
     - 0
     - +0.113 to +0.137
     - 152 to 876 ahead of detailed routing on seeds 2 to 5
     - 0
     - 0.816 mm2 of cells on seed 1
     - ``clock_split.rst``, ``draw_table_e64ac68.rst``
   * - ``signoff_ff9b2e4``
     - ff9b2e4
     - ``make signoff`` from a clean checkout with the whole lock beside it:
       SIGNOFF PASS with the lock's two items compared, but the own check
       ``scan-shift-selftest`` failed (its swapped-flops bad case passed)
     - +1.073
     - 0
     - +0.121
     - 1,426 after the tree, 1,375 before detailed routing
     - 0
     - 0.816 mm2 of cells
     - ``signoff_e64ac68.rst``
   * - ``signoff_e64ac68``
     - e64ac68
     - ``make signoff``, ``make views``, ``make clock-figures`` and ``make
       picture`` from a clean checkout with the whole lock beside it,
       recorded: the release run of 1.13, SIGNOFF PASS with the lock's two
       items compared and every own check passing
     - +1.073
     - 0
     - +0.121
     - 1,426 after the tree, 1,375 before detailed routing
     - 0
     - 0.816 mm2 of cells
     - ``signoff_e64ac68.rst``
