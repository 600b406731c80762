Design review
=============

The plan was reviewed against the requirements and the limits by working
concrete cases through it. Each row gives the failing case as it stood in the
plan, its severity, the fix now in the specification, and the testbench run
or layout run that covers it. Runs named ``test=...`` are testbench runs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle frame-start pulse launched on a core edge that is also a
       register edge is never sampled by ``reg_clk``, so the shadowed
       configuration loads in about half the frames. Core event counters in
       the register domain lose events, a one-cycle register strobe acts
       twice in the core, and a register reset clears the configuration in
       force mid-frame.
     - high
     - Configuration in force, counters and sticky bits are in the core
       domain. Commands cross as toggles. The load at frame start is skipped
       while the register reset is asserted.
     - ``test=config``, ``test=resets``, ``test=registers``
   * - R2
     - ``pix_rst_n`` alone resets the FIFO's write pointer against a
       non-zero read pointer, so the core reads stale words, and the core
       reset alone is the mirror case. The line counter then mislabels the
       rest of the frame.
     - high
     - Either reset clears both FIFO sides, ``pix_tready`` is low until both
       are out of reset, and samples are discarded until the next start of
       frame.
     - ``test=resets``, ``test=reset_sweep``
   * - R3
     - A core reset in mid-burst leaves the fabric in the old burst, so stale
       read beats are taken as patch data.
     - high
     - Each reset is the ARESETn of the interfaces on its clock, so the
       fabric and the vector consumer are reset with ``core_rst_n``.
     - ``test=resets``
   * - R4
     - Issuing patch reads only after the previous macroblock's reads have
       returned pays the read latency every macroblock: at 50 cycles the
       interval is 130, and at 80 the row latency exceeds 4,762.
     - high
     - Coarse vectors are queued, a macroblock's reads are issued while the
       previous one's are in flight, and a 40-line patch ring covers the
       latency. The specification states a latency of 32 cycles.
     - ``test=workload`` (32 cycles), ``test=latency`` (128 cycles)
   * - R5
     - In a still scene every patch line takes 4 beats, 80 a macroblock,
       which with decimated reads in the same slot exceeds the read channel.
     - medium
     - Patches are budgeted at 80 beats, and decimated rows are read outside
       the search through a 64-to-32-bit holding register.
     - ``test=still_stalls``
   * - R6
     - With 64 lanes the five-offset schedule needs 160 cycles a macroblock.
     - medium
     - 64 lanes use their own schedule of one candidate over four lines
       (100 cycles). Both lane counts are synthesized at the first count.
     - Run ``first_synthesis`` in runs/
   * - R7
     - About 30,000 cells in a 190 um central channel start at 84 to 92%
       density, above what routes on met1 to met4.
     - high
     - Macro rows flush with the core edges, a central channel of 331 um,
       and a region table with no region above 60%.
     - Floorplan check in CI. Run ``signoff_588750d`` routed without a
       violation.
   * - R8
     - The two middle vertical channels must carry more nets than their
       tracks.
     - high
     - Pins stand above the channel that leads to their users, traffic is
       spread over all channels, and no channel is planned above 70% of its
       tracks.
     - Channel table of the global route. In run ``signoff_588750d`` the
       south half of channel 2 took 76% of its tracks after the clock tree,
       above the planned 70%, and routed without a violation.
   * - R9
     - Flop arrays of two patches and the decimator's column sums make the
       area estimate too small.
     - medium
     - Flop arrays are counted at scan-flop area, and the outline is
       recomputed from the first synthesis.
     - Run ``first_synthesis`` in runs/
   * - R10
     - Ports had no budget in ``shift``, and ``scan_out`` had none in
       ``func``.
     - high
     - Every port has 20 ns of 50 in ``shift``, and ``scan_out`` is gated by
       ``test_mode``.
     - Early sign-off in both modes in CI
   * - R11
     - Macroblocks at the picture's corners fetch patches outside the
       reference frame buffer.
     - low
     - Reads are clipped to the picture and candidates outside it are not
       scored.
     - ``test=edges``
   * - R12
     - The SRAM chip selects were listed under the 0.04 ns slew limit, and
       four read-address pins were placed on the wrong side.
     - low
     - Only ``addr0``, ``wmask0`` and ``addr1`` carry the limit, and the four
       side pins get their buffers in the vertical channels.
     - Timing checks of run ``signoff_b802786``, the first whole sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With an odd number of commands sent, a reset of either domain alone
       clears one side of the command toggle, and the core sees an edge and
       carries out a command nobody wrote.
     - high
     - The core's delayed copy follows the synchronized toggle, issuing
       nothing, while either reset is asserted and for four cycles after.
     - ``test=resets``
   * - S2
     - One domain's reset, brought into another as an asynchronous clear,
       changes FIFO pointers and flags inside the setup window of logic that
       keeps running, and drops ``pix_tready`` at any phase.
     - high
     - The other domain's reset enters through a two-stage synchronizer as a
       synchronous clear, and the pointer synchronizers have three stages so
       the clear arrives first.
     - ``test=reset_sweep``
   * - S3
     - A register reset just before a frame start is seen by the core two or
       three cycles late, so cleared or mixed configuration is loaded.
     - high
     - The registers are staged at frame start and committed four cycles
       later, only if the synchronized register reset stayed inactive.
     - ``test=config``
   * - S4
     - A pixel reset in a macroblock row's last line leaves the row without
       its remaining beats and ``mv_tlast``, and the next frame start
       changes the reference address under the row still being searched.
     - high
     - Late macroblocks are sent as ``skipped`` so every row has 40 beats,
       and a start of frame is accepted only once the previous search has
       finished, which keeps its configuration in force until then.
     - ``test=resets``, ``test=still_stalls``
   * - S5
     - Two registers that must change together can straddle a frame start,
       so one frame runs with half an update.
     - medium
     - ``CTRL.UPDATE`` gates the load, so software clears it around an
       update.
     - ``test=config``
