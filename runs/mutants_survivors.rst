Surviving mutants of run signoff_588750d
========================================

Run ``signoff_588750d`` left seven mutants that no testbench run caught:
numbers 11, 15 and 17 of the draw over all modules (27 of 30 caught) and 90,
91, 97 and 108 of the control draw (16 of 20 caught). Two of them change what
is seen at the ports in cases that the interface specification did not settle,
and now have tests. The other five change no port in any case that an input
can bring about, as far as the RTL shows, and still survive.

Run ``mutants_f8724be`` is ``signoff run signoff/icecap_me.toml --only mutants
-j 4`` on commit f8724be, with the work tree carrying the new tests and the
specification text below. The RTL is that of commit 588750d, so the draw is
the same. It took 672 s::

   PASS  mutants      2 of 2 items passed, 672 s
   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

Run ``bench_f8724be`` is ``signoff run signoff/icecap_me.toml --only
design,bench,coverage -j 4`` on the same tree. All nine runs pass, and they
took 35 s in all on a loaded machine (the resets run 5.8 s). Coverage stays at
1,535 of 1,550 lines and 724 of 740 branches.

Run ``gatesim_f8724be`` is ``signoff run signoff/icecap_me.toml --only
gatesim -j 4`` on the same tree, with the layout of run ``signoff_588750d``
(``-D layout``). Every run passes on the synthesis netlist and on the final
netlist, from three random starts and from all ones. The final netlist in the
work tree's own layout folder was tried first and fails the workload,
still-stall and errors runs from every start, with the three design faults
that the record of run ``first_bench`` describes, so it is not a netlist of
the current RTL. It passes the resets run with the test-mode resets.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_588750d``
     - ``mutants_f8724be``, ``bench_f8724be``, ``gatesim_f8724be``
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 16 of 20
   * - Testbench runs passed
     - 9 of 9
     - 9 of 9
   * - Gate-level runs passed, both netlists
     - 18 of 18
     - 18 of 18

Pixel ready after a pixel reset
-------------------------------

Mutant 15 takes the reset off the pixel-side copy of the core reset in the
pixel FIFO. During a pixel reset with the core running, that copy keeps its
ones, so ``pix_tready`` rises on the third ``pix_clk`` edge after the release
instead of the fifth. The interface specification only said that
``pix_tready`` is low until both sides are out of reset, and the scoreboard
only checked that it is high twelve edges after both resets.

The interface specification (Resets) now gives the fifth edge after the
release of ``pix_rst_n`` with ``core_rst_n`` high, or the sixth when the
release falls in the synchronizer's recovery window. The reference model holds
the edge number, and the scoreboard checks that ``pix_tready`` is low through
the fourth edge and high at the sixth after every such release, out of test
mode. Every run applies a pixel reset at power-up, so the mutant fails every
run, and sign-off stopped at the errors run::

   BENCH FAIL 443.78 ns scoreboard: pix_tready high at pixel clock edge 3 after the pixel reset, before edge 5

Resets in test mode
-------------------

Mutant 17 feeds a constant one into the test-mode bypass of the register reset
synchronizer, so the register domain is never reset while ``test_mode`` is
high. No run raised ``test_mode``, and the interface specification left all
functional behaviour in test mode open, although its port table says that
test mode bypasses the reset synchronizers.

The interface specification (Test mode) now says that with ``test_mode`` high
and ``scan_en`` low each reset port still resets its domain as the table under
Resets lists. The resets run ends with ``test_mode`` high, pulses
``reg_rst_n``, ``core_rst_n`` and ``pix_rst_n`` in turn at their minimum
lengths, lowers ``test_mode`` and reads back ``CTRL``, ``FRAME_ROWS``,
``REF_BASE``, ``DEC_BASE1``, the status and the counters against the model.
The mutant fails it::

   BENCH FAIL 6598583.28 ns scoreboard: a register port ready is high in register reset
   BENCH FAIL 6600342.83 ns scoreboard: register 04 reads 00000003, expected 00000000

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and line
     - Mutation
     - Why no test caught it
     - New test and verdict
   * - 11 (all)
     - ``icecap_ring``, line 45
     - Read enable of ring bank 0 stuck at 1
     - Bank 0 is read in every cycle and its data register reloads between
       reads. The refinement engine takes ring data only in the cycle that
       ``ring_read_data_valid`` marks, when the word is the requested one
       either way. Only power changes.
     - None, since no change at the ports was found. Survives.
   * - 15 (all)
     - ``icecap_sync``, line 13 (pixel-side copy of the core reset)
     - Stages never reset
     - ``pix_tready`` rises two ``pix_clk`` edges early after a pixel reset.
       The specification gave no edge count, and the scoreboard had only an
       upper bound.
     - Rise edge of ``pix_tready`` after every pixel reset. Caught (errors
       run).
   * - 17 (all)
     - ``icecap_reset_sync``, line 19 (register domain)
     - Reset port stuck at 1 in the test-mode bypass
     - No run raised ``test_mode``, and functional behaviour in test mode was
       unspecified.
     - Resets pulsed in test mode, registers read back. Caught (resets run).
   * - 90 (control)
     - ``icecap_patch_fetch``, line 464
     - Upper bound of patch byte 10 in ``data_byte_enable`` stuck at 1
     - Byte 10 also takes data from beats that start at patch position 2 or
       less. A patch starts at column 16x + 4u - 2, from -2 to 622, so byte 10
       always lies inside the picture and is read. The beat that covers it
       comes after any such beat and writes it last, and the line enters the
       ring with its last beat unchanged.
     - None, since no change at the ports was found. Survives.
   * - 91 (control)
     - ``icecap_patch_fetch``, line 158
     - Clock enable of the patch fetcher stuck at 1
     - The unit's clock gate stays open. Whenever the enable would be low, no
       register of the unit has a reason to change, so the extra edges load
       nothing. Only power changes.
     - None, since no change at the ports was found. Survives.
   * - 97 (control)
     - ``icecap_refine``, line 696
     - ``scan_trigger`` stuck at 0 in the logic of ``scan_done``
     - It would differ only if a new scan started on the last step of a
       running one. A scan lasts 25 cycles and macroblocks are at least 80
       cycles apart, as the engine's assertion on ``scan_trigger`` also
       states.
     - None, since no change at the ports was found. Survives.
   * - 108 (control)
     - ``icecap_patch_fetch``, line 488
     - Write of patch ring line 26 no longer waits for the end of a line
     - Line 26 is written whenever the read data index points at it, which
       happens only while the fetcher waits for or assembles that line's own
       read. Until the new patch takes it, line 26 may still hold the older
       patch's line, but the refinement engine reads that line for the last
       time one scoring unit (five cycles) after the step that frees line 25,
       while a read round trip for the new line 25 takes longer. The line
       lands with its full data as before.
     - None, since no change at the ports was found. Survives.

The reasons for mutants 11, 90, 91, 97 and 108 were found by reading the RTL
and were not proved. Sign-off's proof did not show any of them equivalent,
and it did not set mutant 11 aside under its rule for unused RAM reads. None of them
can be caught by a test at the ports or registers without a change that the
RTL does not have, so they are left as survivors. Both draws are above their
bars.

Not checked
-----------

In test mode the pixel reset is seen only through ``pix_tready``, which is
low during the pulse. The clearing of the pixel FIFO and the discarding of
samples are not checked there, because no frame is sent in test mode. The
rise of ``pix_tready`` after a core reset alone has no edge count in the
specification and is still checked only against the twelve-edge bound. A
rise on the sixth edge after a pixel reset passes, as the specification
allows.
