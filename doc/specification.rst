Implementation specification
============================

icecap-me is the integer-pel hierarchical motion estimator of a low-delay
H.264 encoder, implemented as one flat block, ``icecap_me``, on sky130
high-density cells with ten SRAM macros at 75 MHz. What is seen at its ports
and registers is specified in the interface specification.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - ``core_clk``
     - 13.33 ns
     - Everything not listed below.
   * - ``reg_clk``
     - 26.66 ns
     - AXI4-Lite slave and programmed registers.
   * - ``pix_clk``
     - 39.68 ns
     - Write side of the pixel FIFO.

``reg_clk`` is ``core_clk`` divided by two, with rising edges aligned, so
paths between the two are timed as synchronous paths. The ``reg_clk`` and
``pix_clk`` distributions are delayed at their roots to the mean latency of
the ``core_clk`` distribution at the slow corner (Floorplan, Clock trees).
The latencies of the final layout are given in the integration notes.
``pix_clk`` meets the core only in the pixel FIFO.

In mode ``func`` the clocks run as above with ``test_mode`` and ``scan_en``
low. In mode ``shift`` every clock port runs at 20 MHz, ``test_mode`` and
``scan_en`` are high, every clock gate is open through its test enable and
each reset synchronizer passes its port straight through.

Resets
~~~~~~

Each domain has a reset synchronizer (``icecap_reset_sync``) that asserts
asynchronously and releases after two edges of its clock. Where one domain
must react to another's reset, the other reset is brought in as data through
a two-stage synchronizer (``icecap_sync``) and used as a synchronous clear.
This keeps a foreign reset from clearing flops asynchronously next to logic
that keeps running.

* Pixel FIFO. The core side is cleared by the core reset and by the pixel
  reset synchronized into the core. The pixel side is cleared by the pixel
  reset and by the core reset synchronized into the pixel domain. The Gray
  pointer synchronizers have three stages, one more than the reset
  synchronizers, so a side is cleared no later than it sees the other side's
  cleared pointer. ``pix_tready`` rises one ``pix_clk`` cycle after the pixel
  side has left both clears.
* Commands. Each command bit is a toggle in the register domain. The core
  holds a two-stage synchronized copy and a delayed copy, and issues the
  command on a difference. While the core reset or the register reset
  synchronized into the core is asserted, and for four core cycles after
  both are released, the delayed copy follows the synchronized copy and no
  command is issued. A reset of either domain alone therefore never issues a
  command, whatever the toggle's parity.
* Configuration. When a start of frame is accepted the programmed registers
  are copied into a staging set. The staging set is committed to the
  configuration in force at the time given in the interface specification
  (Frames, Configuration), if ``UPDATE`` was set and the register reset
  synchronized into the core stayed inactive in every cycle until then.

Units
-----

The search runs as a pipeline over macroblocks in raster order. The coarse
engine takes macroblock k as soon as it is ready, the patch fetcher issues
k's reference reads while k-1's are still in flight, and the refinement
engine scores k once its first patch lines have landed. Every macroblock of a
processed frame passes every stage as a token, searched or not, so beats
leave in order and a row always has 40 beats.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_pixel_fifo``
     - ``icecap_pixel_fifo``
     - 16-entry asynchronous FIFO of 10-bit samples (luma, start of frame,
       end of line), Gray pointers, reset handling above.
   * - ``u_line_counter``
     - ``icecap_line_counter``
     - Counts columns and lines, checks line lengths, packs four samples into
       a group, and runs the frame controller: acceptance, expiry and the
       frame context.
   * - ``u_ring``
     - ``icecap_ring``
     - Eight SRAM banks holding the last 20 full-resolution lines. Writes
       groups, reads 16 pixels of one line for the refinement engine.
   * - ``u_decimator``
     - ``icecap_decimator``
     - 4x4 box average into the decimated current macro, macroblock-ready
       count, read port for the coarse engine and row writer.
   * - ``u_row_writer``
     - ``icecap_row_writer``
     - Writes each finished decimated row to the frame's decimated buffer.
   * - ``u_reference_reader``
     - ``icecap_reference_reader``
     - Reads the previous frame's decimated rows into the decimated reference
       macro, two macroblock rows ahead of the coarse engine.
   * - ``u_coarse``
     - ``icecap_coarse``
     - Coarse search, two candidates a cycle, issues tokens.
   * - ``u_patch_fetch``
     - ``icecap_patch_fetch``
     - Issues the patch line reads and holds the patch line ring.
   * - ``u_refine``
     - ``icecap_refine``
     - ``REFINE_LANES`` absolute-difference lanes, 25 candidate sums, best
       candidate, beat formatting.
   * - ``u_vector_out``
     - ``icecap_vector_out``
     - Eight-entry output queue and the ``mv_`` port.
   * - ``u_axi_master``
     - ``icecap_axi_master``
     - Arbitrates the two readers and the writer, port registers.
   * - ``u_registers``
     - ``icecap_registers``
     - AXI4-Lite slave and programmed registers on ``reg_clk``. Staging,
       configuration in force, commands, status and counters on
       ``core_clk``.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``icecap_sram``
     - One ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 writes, port 1 reads.
       Read data is registered in the wrapper on the rising edge after the
       macro's falling-edge output, so it is valid two cycles after the
       request. The register loads only after a read.
   * - ``icecap_clock_gate``
     - One ``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``test_mode``.
   * - ``icecap_sync``
     - A chain of ``STAGES`` flops (2 or 3) with the receiving domain's reset.
   * - ``icecap_reset_sync``
     - Two flops, asynchronous assertion, synchronous release, and a
       ``test_mode`` bypass.

Each unit that idles during blanking (decimator, coarse engine, patch
fetcher, refinement engine, row writer and reference reader) runs on a clock
gate whose enable is high while the unit has work or a pending input. Finer
gates inside a unit (the decimator's column-sum ring, the coarse engine's
window and block registers) also take ``core_clk``, with the AND of the
unit's enable and their own. No gate is driven by another gate's output,
because the order of two gates' latches in series is left to the simulator.

SRAM wrapper ports
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``core_clk``, ungated.
   * - ``write_enable``
     - in
     - Write ``write_data`` to ``write_address`` under ``write_mask``.
   * - ``write_mask[3:0]``
     - in
     - Byte mask.
   * - ``write_address[8:0]``, ``write_data[31:0]``
     - in
     -
   * - ``read_enable``
     - in
     - Read ``read_address``.
   * - ``read_address[8:0]``
     - in
     -
   * - ``read_data[31:0]``
     - out
     - Registered, valid two cycles after ``read_enable``, held until the
       next read.

A read and a write of the same word in the same cycle are not allowed. The
units' addressing avoids them.

Signals between units
---------------------

All are on ``core_clk`` and active high. A valid and ready pair transfers
when both are high, and the sender holds its fields while valid is high and
ready low.

Frame context
~~~~~~~~~~~~~

Driven by ``u_line_counter`` from the configuration in force in
``u_registers``. The levels hold from ``frame_begin`` to the next
``frame_begin``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``frame_begin``
     - 1
     - Pulse: a start of frame was accepted and the context below is the
       new frame's.
   * - ``frame_enabled``
     - 1
     - The accepted frame is processed.
   * - ``frame_has_reference``
     - 1
     - The accepted frame has a decimated and full-resolution reference.
   * - ``frame_current``
     - 1
     - The accepted frame is the newest frame at the pixel input. Falls at
       the next start of frame, accepted or not.
   * - ``frame_rows``
     - 5
     - Macroblock rows, 1 to 30.
   * - ``frame_ref_base``
     - 32
     - Reference frame address, bits [2:0] zero.
   * - ``frame_ref_stride``
     - 16
     - Reference line pitch, bits [2:0] zero.
   * - ``frame_dec_write_base``
     - 32
     - Decimated buffer written, bits [7:0] zero.
   * - ``frame_dec_read_base``
     - 32
     - Decimated buffer read, bits [7:0] zero.
   * - ``rows_expired``
     - 5
     - Macroblock rows of the accepted frame that are expired, 0 to
       ``frame_rows``. Zero at ``frame_begin``, never falls within a frame,
       and equals ``frame_rows`` once ``frame_current`` is low or the frame
       was cut short.

The frame controller raises ``frame_begin`` when it accepts a start of frame
and the units report idle: ``row_finishing`` from ``u_decimator`` is low (no
group that ends a decimated row of the frame in force is in the decimator's
pipeline or at ``row_done``), ``row_writer_idle`` from ``u_row_writer``,
``reference_reader_idle`` from ``u_reference_reader``, ``patch_fetch_idle``
from ``u_patch_fetch`` (no patch of the previous frame still being issued, since
the issue stage steps and clips its lines with the frame context), and the
search is idle (the last token of the previous accepted frame has produced its
beat at ``u_vector_out``, which pulses ``frame_done``).

Pixel groups
~~~~~~~~~~~~

Driven by ``u_line_counter`` to ``u_ring`` and ``u_decimator``, one group for
every four samples of every line of the newest frame up to line 479,
whether or not the frame is accepted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``group_valid``
     - 1
     - A group is present this cycle. At most one group every four cycles.
   * - ``group_first``
     - 1
     - First group of a frame (line 0, column 0).
   * - ``group_line``
     - 9
     - Line, 0 to 479.
   * - ``group_slot``
     - 5
     - Line modulo 20.
   * - ``group_column``
     - 8
     - Column divided by four, 0 to 159.
   * - ``group_data``
     - 32
     - Pixel 4 * ``group_column`` + n in bits [8n + 7 : 8n].
   * - ``group_current``
     - 1
     - The group belongs to the accepted frame in force, and that frame is
       processed (``frame_current`` and ``frame_enabled`` when its last
       sample was taken).

Tokens
~~~~~~

From ``u_coarse`` to ``u_patch_fetch`` (``token_``) and from ``u_patch_fetch``
to ``u_refine`` (``patch_token_``), with the same fields.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``token_valid``, ``token_ready``
     - 1, 1
     - Handshake.
   * - ``token_mb_x``
     - 6
     - Macroblock column, 0 to 39.
   * - ``token_mb_y``
     - 5
     - Macroblock row, 0 to 29.
   * - ``token_vector_x``
     - 5
     - Coarse vector u, two's complement, -8 to 8.
   * - ``token_vector_y``
     - 3
     - Coarse vector v, two's complement, -3 to 3.
   * - ``token_kind``
     - 2
     - 0 search, 1 no reference, 2 skipped.

``u_coarse`` sends one token for each macroblock of a processed frame, in
raster order. A token is skipped if its row is expired when the coarse engine
reaches it, and of kind no reference in a frame without a reference, sent
once the macroblock is ready. ``u_patch_fetch`` turns a search token into a
skipped one if its row is expired before its first read is issued, and
``u_refine`` does so if the row is expired when it accepts the token.
``u_patch_fetch`` takes the next token in the cycle its prepare stage hands one
on, so the skipped tokens of a cut frame pass at one a cycle. Read
errors travel with the patch lines rather than the token, because they are
known only once the last line has landed. Each ring line carries an error
flag, set when any beat of its read returned an error, and ``u_refine`` marks
the beat ``read_error`` if any of its 20 lines has the flag.

Patch lines
~~~~~~~~~~~

``u_patch_fetch`` owns the patch line ring (40 lines of 20 pixels, aligned so
that byte n of a line is patch column n) and gives ``u_refine`` a read port
into it. Every search token gets 20 patch lines in the ring, in order.
Lines that lie outside the picture are entered without a read and hold any
value. ``u_refine`` releases lines in order once no candidate
needs them. A line is only requested from the fabric once a ring line is
free for it, so read data is never refused.

Ring read
~~~~~~~~~

``u_refine`` requests line ``l`` (through its slot ``l mod 20``) and
macroblock column x from ``u_ring``, and receives the 16 pixels p(16x .. 16x +
15, l) three cycles later. A line of a macroblock whose row has expired is not
requested, since its slot may be written by a newer line in the same cycle.
The engine stands in an arrival three cycles later in its place and sends the
beat as skipped. The ring reads the four banks that hold the
requested half of the 32-pixel word, and one crossbar stage on the registered
bank data selects it.

Beats
~~~~~

From ``u_refine`` to ``u_vector_out``: ``beat_valid``, ``beat_ready``,
``beat_data[31:0]`` in the layout of the vector beat, ``beat_mb_x[5:0]`` and
``beat_mb_y[4:0]``. ``u_vector_out`` derives ``mv_tuser`` and ``mv_tlast``
from the coordinates, pulses ``frame_done`` when the frame's last
macroblock enters its queue, and pulses ``beat_skipped`` to the counters.

AXI4 users
~~~~~~~~~~

``u_axi_master`` serves three users with simple channels. Addresses and
lengths are as they go on the port. A user holds a request until it is
taken. When both readers request in the same cycle, the one not taken last
goes first, so the two alternate, and after a core reset the decimated
reference reader goes first. Read data returns in request order on shared
fields with a valid for each user.

.. list-table::
   :header-rows: 1

   * - User
     - Request
     - Data
   * - ``u_patch_fetch``
     - ``patch_read_valid``, ``patch_read_ready``, ``patch_read_address[31:0]``,
       ``patch_read_length[7:0]``
     - ``patch_data_valid``, always accepted
   * - ``u_reference_reader``
     - ``dec_read_valid``, ``dec_read_ready``, ``dec_read_address[31:0]``,
       ``dec_read_length[7:0]``
     - ``dec_data_valid``, ``dec_data_ready``
   * - ``u_row_writer``
     - ``dec_write_valid``, ``dec_write_ready``,
       ``dec_write_address[31:0]``, ``dec_write_length[7:0]``
     - ``dec_wdata_valid``, ``dec_wdata_ready``, ``dec_wdata[63:0]``,
       ``dec_wdata_last``, and ``dec_write_done`` with
       ``dec_write_response[1:0]`` for each burst, always accepted

The shared read fields are ``read_data[63:0]``, ``read_last`` and
``read_response[1:0]``. The master pulses ``axi_error`` to the counters for
every error response.

Memories
--------

All ten macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``icecap_sram``.

.. list-table::
   :header-rows: 1

   * - Macros
     - Owner
     - Organization
   * - Ring banks 0 to 7
     - ``u_ring``
     - p(c, l) in bank (c / 4) mod 8, word (l mod 20) * 20 + c / 32, byte
       c mod 4. 400 of 512 words used.
   * - Decimated reference
     - ``u_reference_reader``
     - 12 decimated rows (three macroblock rows) of the previous frame, row j
       at words (j mod 12) * 40 to + 39. Written from read data through a
       64-to-32-bit holding register, read by ``u_coarse``.
   * - Decimated current
     - ``u_decimator``
     - 8 decimated rows (two macroblock rows), row j at words (j mod 8) * 40
       to + 39. Read by ``u_coarse`` and ``u_row_writer``. A finished row
       is offered to the row writer (``row_done``) when its last group had
       ``group_current`` set, carried through the pipeline as
       ``row_done_current``, so a row whose last sample came just before
       the next start of frame is still written to its own frame's buffer.
       A row waiting for
       the write channel holds its slot (``slot_held[7:0]`` from
       ``u_row_writer``), and a later row that finishes there is not stored.

A macroblock row's lines stay in the ring until line 4 of the next row
overwrites its first line. The coarse search of row y needs decimated
reference rows 4y - 3 to 4y + 6, so the reference reader loads macroblock row
y + 2 once the coarse engine has finished row y.

Refinement schedules
--------------------

``REFINE_LANES`` is 80 or 64.

With 80 lanes, each cycle scores one current line against the five
horizontal offsets of one vertical offset. Current line b meets patch lines b
to b + 4, so the schedule runs b from 0 to 15 and, within it, the vertical
offset from -2 to 2, and takes 80 cycles. Patch line n is released after
current line n, so the engine starts once patch lines 0 to 4 have landed.

With 64 lanes, the current macroblock is first loaded into a buffer in the
engine, and each cycle scores one candidate over four current lines. The
schedule runs the line group from 0 to 3 and, within it, the 25 candidates,
and takes 100 cycles.

Both schedules accumulate all 25 sums before choosing, so the tie rule gives
the same result.

Timing plan
-----------

The slow-corner budget for one stage is 13.33 ns less 0.4 ns of setup
uncertainty, 5% OCV, clock-to-output, the scan multiplexer and setup, about
10.5 ns of logic and wire. Stages are kept to about 8 ns of cells at
synthesis.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - SRAM read data to register
     - Half a cycle, register in the wrapper, no logic.
   * - Ring read crossbar
     - One stage on registered bank data.
   * - Refinement lane
     - Absolute difference in one stage, adder tree in two, accumulation in
       one.
   * - Best-candidate update
     - One stage: two 12-bit SADs against the held best, with the tie rule.
   * - AXI4 master ports
     - Registered next to the pins, in and out.
   * - Configuration in force and counters to the register domain
     - Timed synchronous paths into ``reg_clk`` flops.

Floorplan
---------

The outline, macro placement, regions with their starting densities, channel
track budgets, pins and power grid are given in the floorplan document.

Cell list
---------

Every netlist uses only the approved cells, which a script derives at build
time from the kit's Liberty by removal alone:

* every cell of drive strength above 8, clock buffers included, so the
  strongest clock buffer is ``clkbuf_8``
* the AOI and OAI gates with four transistors in series (the ``a41``,
  ``o41``, ``a2111`` and ``o2111`` families)
* the delay cells (``dlygate``, ``dlymetal``, ``clkdlybuf``)
* the low-power flow cells (``lpflow``)

Of the 428 cells in the Liberty, 347 are approved. Synthesis, tree building,
repair and ECOs take the removed cells as their don't-use set. The two probe
cells (``probe_p_8``, ``probec_p_8``) stay on the list but are also kept out
of the flow, because their output pins are on met5, which carries only power
here. Well taps, fill and the SRAM macros have no Liberty view, carry no logic
and are outside the list. Hold is repaired with buffers only. A check rejects
any netlist, ECOs included, that holds a cell off the list.
