First whole sign-off run
========================

Run ``signoff_b802786``: a clean synthesis, ``make final`` (floorplan to GDS)
and ``signoff run signoff/icecap_me.toml`` on commit b802786, eight threads.
The flow took about 11 minutes and the sign-off 25. The verdict was SIGNOFF
FAIL, with 21 checks passed and 9 failed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 36,776 cells, 17,429 flops
   * - Placement, ideal clocks, slow corner
     - WNS +2.96 ns, TNS 0
   * - Clock tree, slow corner
     - core insertion 7.40 to 8.87 ns (mean 8.07), spread 1.47 ns
   * - Hold buffers
     - 14,311 cells, 65,251 um2, 7.61% of standard-cell area
   * - Global route after the tree
     - 8,393 tracks of overflow (central channel 6,998, channel 2 south 960)
   * - Detailed route
     - 0 violations, 0 antenna violations by the router's check
   * - Sign-off setup slack (func, ss / tt / ff)
     - +0.248 / +3.048 / +4.329 ns
   * - Sign-off hold slack (func, ss / tt / ff)
     - -0.534 / -0.277 / -0.100 ns
   * - Cell area, utilization
     - 0.858 mm2, 85.6% with the macros
   * - Power (workload), IR drop
     - 123.4 mW, of which 101.6 mW the SRAMs at 6 mW each plus their
       Liberty power; 0.013%
   * - Testbench figures
     - ``row_latency_cycles`` 1,523, ``mb_interval_cycles`` 81
   * - Coverage, mutants
     - 99.0% of lines, 98.1% of branches; 90% and 80% of mutants caught

Failures
--------

The report's lines::

   FAIL  rtl          registers: 400 of 17429 registers' next states differ from the RTL: u_refine.final_sad[0][0], ...
   FAIL  crossings    reset/core_rst_n: reg_rst_n to u_reg_reset_sync.stage[0]: stage 1 of 2 ... feeds scan_lockup_5_0, u_reg_reset_sync.stage[1]
   FAIL  antenna      nets: 6 nets break an antenna rule: pix_clk on met4 at pix_clk_delay10174/A (ratio 5301.52, at most 2773.88), ...
   FAIL  drc          rule/npc.2: 34 of 'npc.2 : min. npc spacing ...'
   FAIL  slack        hold/func/ss_100C_1v60: -0.53441 ns, scan_lockup_5_0/Q to u_patch_fetch.g_ring_line[24].line_data[110]$_DFF_P_/SCD
   FAIL  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.79878 ns (at most 0.5), 15 of 572 port registers over
   FAIL  electrical   slew/func/ss_100C_1v60: 366 pins over; worst scan_enable_1_2152/A 2.194 ns (at most 1)
   FAIL  sdc          input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for icecap_me

Causes and fixes:

* ``rtl``: the refinement's write index to its 25 final sums could point
  past the array in unreachable states, and synthesis folded those writes onto
  real registers. Fixed in commit 3f59798 by decoding each row.
* ``sdc``: the specification gives scan ports a budget in ``shift`` only.
  Fixed in commit 85b7f40 with a functional-mode entry in the configuration.
* ``crossings`` and the worst hold miss: the scan stitch put a lockup latch
  right after the first stage of the register reset synchronizer. The stitch
  must keep each synchronizer's stages together. Open.
* ``electrical``: the upper levels of the scan-enable tree (``buf_4``, long
  nets, held don't-touch so that repair keeps the tree) and the nets into the
  SRAM address-pin buffers. Open.
* ``clocks`` (port skew) and the clock-tree targets: the tree is 14 to 19
  cells deep because the registers behind each clock gate spread over their
  unit. Open.
* ``drc``: ``npc.2`` next to tie cells, which need placement padding before
  every legalization, not only at placement. Open.
* ``antenna``: six long nets, among them ``pix_clk`` after its root delay
  buffers. Open.
* ``record``: the next whole run records its figures.

Unchecked here: the own scripts for insertion delay, skew, hold-buffer area,
scan shift and the four-state simulation do not exist yet, and the SRAM
timing, power and IR figures rest on the typical-only SRAM view, so they are
estimates.
