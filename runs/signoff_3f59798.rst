Second whole sign-off run, recorded
===================================

Run ``signoff_3f59798``: a clean synthesis, ``make final`` and ``signoff run
signoff/icecap_me.toml --record`` on commit 3f59798, six threads for the flow
and eight for the sign-off. Its figures are in ``runs/signoff.csv``. The
verdict was SIGNOFF FAIL: 23 checks passed, 5 failed and ``mutants`` could not
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_b802786``
     - ``signoff_3f59798``
   * - Synthesized cells
     - 36,776
     - 36,765
   * - Placed WNS, ideal clocks, ss
     - +2.96 ns
     - -0.26 ns
   * - Setup slack, func, ss / tt / ff
     - +0.248 / +3.048 / +4.329 ns
     - +0.497 / +3.445 / +4.563 ns
   * - Hold slack, func, ss / tt / ff
     - -0.534 / -0.277 / -0.100 ns
     - -0.252 / -0.114 / -0.080 ns
   * - core_clk insertion, ss (sign-off mean, own check maximum)
     - 8.24 ns, not measured
     - 5.94 ns, 6.52 ns
   * - core_clk skew (sign-off, own check)
     - 1.49 ns, not measured
     - 1.34 ns, 1.13 ns
   * - Hold buffers
     - 7.61%
     - 4.97%
   * - Global-route overflow after the tree
     - 8,393 tracks
     - 9,269 tracks
   * - Router violations, DRC markers
     - 0, 34
     - 0, 9
   * - Cell area, utilization
     - 0.858 mm2, 85.6%
     - 0.830 mm2, 85.0%
   * - Power, IR drop
     - 123.4 mW, 0.013%
     - 121.6 mW, 0.013%
   * - Off-list instances in the final netlist (cell check)
     - not run
     - 0 of 179,769

The ``rtl`` and ``sdc`` faults of the first run are gone, and ``crossings``
passes too: the new netlist gave the stitch another order, so no chain now
passes from a synchronizer's first stage to a lockup latch. Nothing in the
stitch prevents it yet.

``mutants`` could not start::

   ERROR mutants  with no mutant on, run test=reset_sweep,verilator+rand+reset+2,verilator+seed+1
                  of icecap_me_tb does not pass on the RTL as Yosys reads it:
                  BENCH FAIL 122609.34 ns scoreboard: frame 0 decimated row 0 pixel 0: seen 140, expected 70

The decimator's column-sum ring had a clock gate driven by the unit's gated
clock. With two gates in series the simulator may update the second latch
after the edge it should hold, and the Yosys reading of this netlist did.
Commit 6c8ad53 drives the ring gate from the core clock with both enables,
after which the mutants check passes (run ``mutants_6c8ad53``: 27 of 30 and
16 of 20 caught). The coarse engine still has gates driven by its gated
clock, which is listed as a weakness.

The remaining failures are listed in ``signoff/pending``. The flow's own
global route after the clock tree overflows by 9,269 tracks, mostly in the
central channel, and detailed routing still ends with no violation, so the
flow does not stop there. Unchecked: the scan shift simulation and the
four-state simulation do not exist yet, and timing, power and IR figures that
involve the SRAMs are estimates from their typical-only view.
