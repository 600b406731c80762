First synthesis at both lane counts
===================================

Run ``first_synthesis``: ``make synth-lanes`` on commit 9cd3548, slow corner
(ss, 100 C, 1.60 V), approved cells only, 13.33 ns with the register-path
margin of the synthesis script. Both lane counts meet the period in synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 80 lanes
     - Cells at 64 lanes
     - Area at 80 lanes (um2, macros in)
   * - ``u_patch_fetch``
     - 13,623
     - 16,037
     - 193,511
   * - ``u_refine``
     - 8,358
     - 10,346
     - 128,054
   * - ``u_coarse``
     - 7,273
     - 7,696
     - 99,941
   * - ``u_decimator``
     - 2,296
     - 2,299
     - 330,326
   * - ``u_registers``
     - 1,406
     - 1,361
     - 17,888
   * - ``u_axi_master``
     - 1,089
     - 1,094
     - 19,258
   * - ``u_ring``
     - 596
     - 598
     - 2,288,488
   * - others
     - 2,583
     - 2,603
     - 323,577
   * - total
     - 37,224 (17,432 flops)
     - 42,034 (18,220 flops)
     - 3,401,043

The 80-lane engine is nearer the planned 38,000 cells and is kept. At 64 lanes
the held current lines and the wider four-line patch port of the patch ring
cost more than the 16 lanes save. Standard-cell area at 80 lanes is 0.556 mm2,
or 0.664 mm2 with every flop at the area of its scan twin, 14% over the
plan's 0.58 mm2, so the outline was derived again from this netlist (see the
floorplan document).

The patch fetcher is 5,600 cells over its estimate: its 6,400 ring bits need
no enable multiplexers, because each ring line has its own clock gate, but the
40-to-1 read multiplexer to the refinement engine takes about 4,000 cells.
