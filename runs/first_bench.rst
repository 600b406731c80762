First testbench runs on the whole design
========================================

Run ``first_bench``: ``signoff run signoff/icecap_me.toml --only design,bench``
on the RTL of commit 4211c95 and the testbench as it was then. Three runs
failed on design faults, and the fixes are in commits 9cd3548 and c5f99a1.

The workload run measured a macroblock interval of 132 cycles, at macroblock
(36, 0) of every frame with a reference and three or more rows::

   longest macroblock interval: frame 3 macroblock (36,0) at 5378061.82 ns
   FIGURE row_latency_cycles 1572
   FIGURE mb_interval_cycles 132
   BENCH FAIL 6482172.49 ns: macroblock interval 132 cycles over 100

The reference reader loaded the decimated rows of macroblock row 2 as soon as
the coarse engine had finished row 0. The coarse engine takes 63 cycles a
macroblock against the refinement's 80, so it finishes a row about 680 cycles
early, and the 80 decimated beats then shared the read channel with the last
patches of the row. ``m_axi_rready`` stayed low for about 76 cycles while the
holding register wrote them. The reader now waits for the row's last beat.

The still-scene and configuration runs saw a decimated read at ``0x04010400``
in a frame without a reference. In the cycle of ``frame_begin`` the reader
still held the old frame's state but saw the new frame's rows, and issued one
more row. It now issues nothing in that cycle.

The still-scene run also sent macroblock (0, 1) with SAD 1,818 where the
model expected 403 for the same vector. Fabric stalls held its refinement
until the next frame had overwritten its current lines. Such a macroblock is
now sent as ``skipped``, and the interface specification says so.

The error run saw ``read_error`` on beats whose patch had an EXOKAY beat. The
flag is for SLVERR and DECERR only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run ``bench_c5f99a1``)
   * - ``row_latency_cycles``
     - 1,572
     - 1,523
   * - ``mb_interval_cycles``
     - 132
     - 81
   * - runs passed
     - 5 of 9
     - 9 of 9

Run ``bench_c5f99a1`` took 32 s for the nine runs on a loaded machine.
