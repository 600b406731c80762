Interface specification
=======================

icecap-me takes 8-bit luma on a pixel stream, writes a 4:1 decimated copy of
each frame to memory, and sends one integer motion vector with its SAD for
every 16x16 macroblock against the previous frame. This document states what
is seen at the ports and registers. It is complete enough to verify the block
from, and the reference model follows it.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 75 MHz (13.33 ns).
   * - ``reg_clk``
     - in
     - Register clock, 37.5 MHz, ``core_clk`` divided by two from the same
       PLL, rising edges aligned with rising edges of ``core_clk``.
   * - ``pix_clk``
     - in
     - Pixel clock, 25.2 MHz, asynchronous to the other two.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asserted asynchronously. Also the
       ARESETn of the ``m_axi_`` and ``mv_`` interfaces.
   * - ``reg_rst_n``
     - in
     - Register domain reset, active low. Also the ARESETn of ``s_axil_``.
   * - ``pix_rst_n``
     - in
     - Pixel domain reset, active low. Also the ARESETn of ``pix_``.

Pixel input (``pix_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Stream slave in the usual video convention.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_tdata[7:0]``
     - in
     - Luma sample.
   * - ``pix_tvalid``
     - in
     - Sample valid.
   * - ``pix_tready``
     - out
     - High whenever the block is out of reset (see Resets). It is never
       used for flow control, so the source never stalls.
   * - ``pix_tuser``
     - in
     - Start of frame, on the first sample of a frame.
   * - ``pix_tlast``
     - in
     - End of line, on the last sample of each line.

Vector output (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Stream master, one beat per macroblock in raster order.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mv_tdata[31:0]``
     - out
     - The beat (see Vector beat).
   * - ``mv_tvalid``
     - out
     - Beat valid.
   * - ``mv_tready``
     - in
     - Consumer ready. The block holds ``mv_tdata``, ``mv_tuser`` and
       ``mv_tlast`` stable while ``mv_tvalid`` is high and ``mv_tready`` low.
   * - ``mv_tuser``
     - out
     - High on the beat of macroblock (0, 0) of a frame.
   * - ``mv_tlast``
     - out
     - High on the last macroblock of each macroblock row (column 39).

AXI4 master (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

64-bit data, 32-bit byte addresses. The optional AXI4 signals are left out
and take their protocol defaults: every transaction has ID 0, AxSIZE is the
full 8-byte width, AxBURST is INCR, WSTRB is all ones, and AxLOCK, AxCACHE,
AxPROT, AxQOS and AxREGION are zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arvalid``
     - out
     - Read address channel.
   * - ``m_axi_arready``
     - in
     -
   * - ``m_axi_rdata[63:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``,
       ``m_axi_rvalid``
     - in
     - Read data channel.
   * - ``m_axi_rready``
     - out
     -
   * - ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awvalid``
     - out
     - Write address channel.
   * - ``m_axi_awready``
     - in
     -
   * - ``m_axi_wdata[63:0]``, ``m_axi_wlast``, ``m_axi_wvalid``
     - out
     - Write data channel.
   * - ``m_axi_wready``
     - in
     -
   * - ``m_axi_bresp[1:0]``, ``m_axi_bvalid``
     - in
     - Write response channel.
   * - ``m_axi_bready``
     - out
     -

AXI4-Lite slave (``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

32-bit data and an 8-bit byte address. AxPROT is left out.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``
     - in
     - Write address channel.
   * - ``s_axil_awready``
     - out
     -
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``
     - in
     - Write data channel.
   * - ``s_axil_wready``
     - out
     -
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``
     - out
     - Write response channel.
   * - ``s_axil_bready``
     - in
     -
   * - ``s_axil_araddr[7:0]``, ``s_axil_arvalid``
     - in
     - Read address channel.
   * - ``s_axil_arready``
     - out
     -
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``
     - out
     - Read data channel.
   * - ``s_axil_rready``
     - in
     -

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - High in scan shift and capture. Opens every clock gate, bypasses the
       reset synchronizers and enables ``scan_out``. Low in functional use.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional use.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one a chain.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, zero while ``test_mode`` is low.

Pictures
--------

A frame is 640 pixels wide and ``FRAME_ROWS`` macroblock rows high (16 lines
each, 1 to 30 rows, 30 for 640x480). Macroblock (x, y) covers columns 16x to
16x+15 of lines 16y to 16y+15, with x from 0 to 39. The pixel at column c of
line l is written p(c, l).

A frame starts with a sample that has ``pix_tuser`` high. That sample is
p(0, 0). Each line carries exactly 640 samples, the last with ``pix_tlast``
high. Samples are counted only when ``pix_tvalid`` and ``pix_tready`` are both
high. The gaps between samples, lines and frames are free, and the block
relies only on the sustained rate of 640x480 at 60 frames/s in 800x525 timing
(one sample a ``pix_clk`` at most).

Lines after line ``16 * FRAME_ROWS - 1`` and before the next start of frame are
ignored. A line error is a line that ends before its 640th sample, or whose
640th sample lacks ``pix_tlast``. It cuts the frame short: the rest of the
frame is discarded up to the next start of frame, and the sticky
``LINE_ERROR`` is set. A start of frame in the middle of a line before line
``16 * FRAME_ROWS`` is a line error too, and starts the new frame. A frame is
complete when all its ``16 * FRAME_ROWS`` lines have arrived without a line
error.

The decimated picture
~~~~~~~~~~~~~~~~~~~~~

The decimated picture is 160 pixels wide and ``4 * FRAME_ROWS`` rows high.
Its pixel at column i of row j is the rounded mean of a 4x4 block::

   d(i, j) = (sum of p(4i + a, 4j + b) for a, b in 0..3 + 8) >> 4

Each decimated row is written to memory as 160 bytes, pixel i at byte i, at
``DEC_BASE + 256 * j`` where ``DEC_BASE`` is the frame's write buffer (see
Decimated buffers). The remaining 96 bytes of each 256-byte slot are not
written. A frame cut short writes the rows it finished before the cut, and no
others. A row is finished once its last sample has arrived, however soon the
next start of frame follows.

Motion search
-------------

Each macroblock is searched in two steps, against the previous frame.
Macroblock (x, y) can be searched once column 16x + 15 of line 16y + 15 has
arrived. The coarse step uses the decimated pictures, and the refinement uses
the full-resolution reference frame at ``REF_BASE``. The reference line l
starts at byte ``REF_BASE + l * REF_STRIDE``, with pixel c at byte offset c.

Coarse search
~~~~~~~~~~~~~

The current block of macroblock (x, y) is the 4x4 decimated block at
decimated column 4x and row 4y of the current frame. The reference is the
previous frame's decimated picture, as the block itself wrote it to memory.
A candidate (u, v) has u from -8 to 8 and v from -3 to 3, and its cost is::

   coarse_sad(u, v) = sum over a, b in 0..3 of |d_cur(4x + a, 4y + b) - d_ref(4x + u + a, 4y + v + b)|

A candidate is scored only if its block lies inside the decimated picture,
that is ``0 <= 4x + u <= 156`` and ``0 <= 4y + v <= 4 * FRAME_ROWS - 4``.
Candidate (0, 0) always lies inside. The coarse vector is the scored
candidate of least cost, with ties resolved by the tie rule.

Refinement
~~~~~~~~~~

The refinement searches the full-resolution offsets (4u + r, 4v + s) around
the coarse vector (u, v), with r and s from -2 to 2::

   sad(r, s) = sum over a, b in 0..15 of |p_cur(16x + a, 16y + b) - p_ref(16x + 4u + r + a, 16y + 4v + s + b)|

A candidate is scored only if its block lies inside the picture, that is
``0 <= 16x + 4u + r <= 624`` and ``0 <= 16y + 4v + s <= 16 * FRAME_ROWS - 16``.
Candidate (0, 0) always lies inside. The result is the scored candidate of
least SAD under the tie rule, and the vector sent is (4u + r, 4v + s), from
-34 to 34 horizontally and -14 to 14 vertically.

Tie rule
~~~~~~~~

Among candidates of equal cost, candidate (0, 0) of the step wins. Otherwise
the first in raster order wins: the least vertical offset, and within it the
least horizontal offset. The rule is the same in both steps and for either
refinement lane count.

Reference reads
~~~~~~~~~~~~~~~

The refinement of macroblock (x, y) reads a 20x20 patch whose top left pixel
is at column ``cx = 16x + 4u - 2`` and line ``cy = 16y + 4v - 2``. The patch is
clipped to the picture: lines outside 0 to ``16 * FRAME_ROWS - 1`` are not
read, and each read line covers only columns ``max(cx, 0)`` to
``min(cx + 19, 639)``, rounded out to whole 8-byte beats. A line is read with
one INCR burst of 3 or 4 beats, split in two at a 4 KB address boundary. The
patch of a macroblock that is sent ``skipped`` may still be read, within that
patch and its own frame's configuration. No read falls outside the reference
frame buffer.

Vector beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``sad``
     - SAD of the chosen refinement candidate, 0 to 65,280.
   * - 22:16
     - ``mv_x``
     - Horizontal vector in pixels, two's complement, -34 to 34.
   * - 28:23
     - ``mv_y``
     - Vertical vector in lines, two's complement, -14 to 14.
   * - 29
     - ``no_reference``
     - The frame has no reference (see Frames). The macroblock was not
       searched.
   * - 30
     - ``skipped``
     - The macroblock was not searched because its lines were overwritten
       or its frame ended first (see Late macroblocks).
   * - 31
     - ``read_error``
     - A reference read for this macroblock returned SLVERR or DECERR.

When any of bits 29 to 31 is set, bits 28:0 are zero. At most one of them is
set, with ``skipped`` taking precedence over ``read_error``.

Frames
------

Configuration
~~~~~~~~~~~~~

The configuration in force is loaded from the programmed registers at each
accepted start of frame, and only while ``CTRL.UPDATE`` is set. Software
clears ``UPDATE`` before it changes registers and sets it again after the last
write, so a frame never starts with half of an update. The registers are
copied into a staging set when the start of frame is accepted and committed
four core cycles later. A register reset near that moment either leaves the
previous configuration in force or lets the values programmed before the
reset load, complete, and never loads cleared or mixed values. ``ENABLE``, ``FRAME_ROWS``, ``REF_BASE``,
``REF_STRIDE``, ``DEC_BASE0`` and ``DEC_BASE1`` are all loaded together.

Acceptance
~~~~~~~~~~

A start of frame is accepted once the previous accepted frame has finished:
its last beat has entered the output queue, the reference reads of its patches
have all been issued, the writes of its finished decimated rows have been
answered and its decimated reads have returned. If that is not so at the
start of frame and does not become so within 2,381 core cycles (one line
time), the new frame is dropped: the block writes and searches nothing for it
and sends no beats, and ``DROP_COUNT`` and the sticky ``FRAME_DROPPED`` count
it. A start of frame
that arrives while an earlier one waits for acceptance replaces it, and the
earlier one is dropped. At every start of frame, macroblocks of the previous
frame that have not yet started their refinement are marked ``skipped`` (see
Late macroblocks).

An accepted frame with ``ENABLE`` clear in force is not processed: no memory
traffic and no beats. An accepted frame with ``ENABLE`` set is processed: its
decimated rows are written and every one of its ``40 * FRAME_ROWS``
macroblocks gets exactly one beat, in raster order.

Decimated buffers
~~~~~~~~~~~~~~~~~

The block alternates between two decimated buffers, ``DEC_BASE0`` and
``DEC_BASE1``. Each processed frame writes its decimated rows to one and reads
the previous frame's from the other, and the next processed frame swaps them.
The first processed frame after a core reset writes to ``DEC_BASE0``.
``STATUS.BUFFER`` shows the buffer that the frame in progress writes.

A processed frame has a reference when the start of frame before it was
accepted, that frame was processed and complete, and both had the same
``FRAME_ROWS``. A processed frame without a reference still writes its
decimated rows but reads nothing, and each of its beats carries
``no_reference``. In a frame without a reference, a macroblock whose row has
expired may carry ``skipped`` instead of ``no_reference``. The first frame
after a core reset or after ``ENABLE`` is set therefore has no reference.

Late macroblocks
~~~~~~~~~~~~~~~~

The pixel input is never stalled, and the lines of macroblock row y stay in
the block only until line 16y + 20 of the same frame arrives. A macroblock row
is expired when line 16y + 19 has ended, when its frame is cut short, or at
the next start of frame. A macroblock whose refinement has not started when
its row expires is not searched, and its beat carries ``skipped``. So does a
macroblock whose refinement, held up by the fabric, reads one of its current
lines after its row has expired, since that line may already have been
overwritten. Its beat is
still sent in order, with ``mv_tlast`` on column 39, so a row always has 40
beats. Each skipped beat counts in ``SKIP_COUNT`` and sets the sticky
``ROW_SKIPPED``. With the fabric and ``mv_tready`` never stalling, lines at
least 800 ``pix_clk`` cycles apart, and the next start of frame at least two
line times after a frame's last line, no macroblock is skipped.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With ``mv_tready`` held high and a fabric that returns the first read beat 32
core cycles after the read address handshake and further beats back to back,
the last beat of every macroblock row leaves within 4,762 core cycles of the
row's last pixel transfer at the pixel port, and consecutive beats of one row
are at most 100 core cycles apart. The testbench measures both figures as
``row_latency_cycles`` and ``mb_interval_cycles``.

AXI4 transactions
-----------------

Every read and write has ID 0, so responses return in order. Read bursts are
3 or 4 beats for reference patches and 20 beats for decimated rows, and at
most 32 read bursts are outstanding. Write bursts are 20 beats (``AWLEN`` 19),
one per decimated row, at most 4 outstanding, and the write data of a burst
follows its address in order. ``m_axi_rready`` is low only while the
decimated reference path is full, and ``m_axi_bready`` is high whenever the
core domain is out of reset.

The reference patch reads and the decimated row reads share the read address
channel. When both are ready in the same cycle, the one not taken last goes
first, so the two alternate, and after a core reset the decimated reads go
first. Reads and writes are not ordered against each other: a decimated row
written in one frame is read in the next, from the other buffer. If the two
decimated buffers overlap, the coarse search may read rows that the current
frame has already overwritten; its vectors may then be poor while the SAD sent
stays exact.

Up to seven finished decimated rows can wait for the write channel. If the
fabric holds writes back for longer, about 28 line times, the row that finds
seven waiting is not written, and neither is any later row of its frame, so
the next frame's coarse search reads stale rows from its decimated buffer.
A waiting row keeps its own pixels however long it waits. The row eight
after it, which shares its place in the block's memory, is then neither kept
nor written if it finishes first (after about 32 line times), so the coarse
vectors of its macroblock row may be poor as well. The SAD sent stays
exact.

A read response of SLVERR or DECERR on a reference patch marks the
macroblock's beat ``read_error``. One on a decimated row leaves the data as
returned, so the coarse vectors of that row may be poor while the SAD sent
stays exact. Every response other than OKAY, read or write, increments
``ERROR_COUNT`` and sets the sticky ``AXI_ERROR``, once a beat for reads and
once a burst for writes. EXOKAY counts as an error.

Registers
---------

The register file is on ``reg_clk``. Every register is 32 bits wide and
word-aligned, and its reset value applies after ``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x1CEC0100
     - Block identifier and version.
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, process frames. [1] ``UPDATE``, load the
       configuration at each start of frame.
   * - 0x08
     - ``FRAME_ROWS``
     - RW
     - 30
     - [4:0] macroblock rows a frame, 1 to 30.
   * - 0x0C
     - ``REF_BASE``
     - RW
     - 0
     - [31:3] byte address of the full-resolution reference frame. [2:0]
       read as zero.
   * - 0x10
     - ``REF_STRIDE``
     - RW
     - 640
     - [15:3] bytes between reference lines. [2:0] read as zero.
   * - 0x14
     - ``DEC_BASE0``
     - RW
     - 0
     - [31:8] decimated buffer 0. [7:0] read as zero.
   * - 0x18
     - ``DEC_BASE1``
     - RW
     - 0
     - [31:8] decimated buffer 1. [7:0] read as zero.
   * - 0x1C
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, a processed frame is being searched or its decimated rows
       are still being written. [1] ``BUFFER``, the decimated buffer being
       written. [2] ``CORE_RESET``, the core domain is in reset, set within
       three ``reg_clk`` cycles of ``core_rst_n`` falling and clear within
       four of its rising. Sticky: [8] ``AXI_ERROR``, [9] ``ROW_SKIPPED``,
       [10] ``FRAME_DROPPED``, [11] ``LINE_ERROR``.
   * - 0x20
     - ``COMMAND``
     - WO
     - 0
     - [0] ``CLEAR_STATUS``, clear the sticky bits. [1]
       ``CLEAR_COUNTS``, clear the four counters. Reads as zero.
   * - 0x24
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames processed.
   * - 0x28
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] frames dropped.
   * - 0x2C
     - ``SKIP_COUNT``
     - RO
     - 0
     - [15:0] skipped beats.
   * - 0x30
     - ``ERROR_COUNT``
     - RO
     - 0
     - [15:0] error responses on ``m_axi_``.

The counters wrap at 65,536. ``BUSY``, ``BUFFER``, the sticky bits and the
counters are held in the core domain and are cleared by ``core_rst_n``, not by
``reg_rst_n``. ``FRAME_COUNT`` counts accepted frames with ``ENABLE`` in
force, at their acceptance.

Accesses
~~~~~~~~

A write takes effect on the bytes whose ``s_axil_wstrb`` bit is set. The
slave answers as follows:

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read or write of a listed offset, as its access allows
     - OKAY
     - As listed. Reserved bits read as zero.
   * - Write of ``FRAME_ROWS`` whose 32-bit value after the byte enables,
       reserved bits included, lies outside 1 to 30
     - SLVERR
     - None.
   * - Write of an RO register
     - SLVERR
     - None.
   * - Read of ``COMMAND``
     - OKAY
     - Reads zero.
   * - Address not a multiple of 4, listed or not
     - SLVERR
     - None.
   * - Unlisted offset
     - DECERR
     - None, reads zero.

The slave accepts one write (address and data, in either order or together)
and one read at a time. A write takes effect once its address and data are
both accepted, so a read accepted in a later cycle returns the new value. A
read and a write accepted in the same cycle are both carried out, and the read
returns the value before the write. A ``COMMAND`` write reaches the core
domain within eight core cycles. A command written while ``STATUS.CORE_RESET``
is set has no effect.

A command and a counter increment in the same core cycle: the clear wins and
the increment is lost. A sticky bit set and cleared in the same cycle stays
set.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block, and each is the ARESETn of the interfaces on its clock. No port accepts
a transfer while the logic behind it is in reset: ``pix_tready``,
``m_axi_rready``, ``m_axi_bready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low, and ``mv_tvalid``, ``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are
low. ``mv_tlast``, ``mv_tuser`` and ``m_axi_wlast`` are also low from reset
until the first beat. Addresses and data are undefined while their valid is
low.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``pix_clk`` cycles (159 ns)
     - The whole core domain returns to reset: search, output queue,
       configuration in force (processing disabled), status and counters.
       Both sides of the pixel FIFO are cleared. ``pix_tready`` is low from
       at most 3 ``pix_clk`` edges after the assertion until both sides are
       out of reset. The programmed registers keep their values. After the
       release, samples are discarded until the next start of frame, and
       the first processed frame has no reference. The fabric and the vector
       consumer are reset with the core, so transfers in flight are
       abandoned.
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles (159 ns)
     - Both sides of the pixel FIFO are cleared, ``pix_tready`` is low until
       both are out of reset, and samples are discarded until the next
       start of frame. The frame in progress is cut short: its macroblocks
       already searched keep their beats, and the rest are sent as
       ``skipped``.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (107 ns)
     - The AXI4-Lite slave and the programmed registers return to their
       reset values. ``UPDATE`` is then clear, so the configuration in force
       and the running frame are untouched, and no command is issued.

In functional use, when ``pix_rst_n`` is released while ``core_rst_n`` is
high, ``pix_tready`` rises on the fifth rising edge of ``pix_clk`` counted
from the release, where an edge at the release itself counts as the first. A
release that falls in the recovery window of the pixel reset synchronizer
takes one edge more, so the rise comes on the fifth or the sixth edge and
never earlier.

Resets that overlap act as each would alone. A reset shorter than its minimum
length may leave the pixel FIFO inconsistent until the next full reset.

Test mode
---------

With ``test_mode`` high the block is a set of eight scan chains clocked by
the three clock ports, each at most 20 MHz in shift. ``scan_en`` selects shift.
Chains are of nearly equal length, and a chain that crosses clock domains
has a lockup latch at the crossing.

With ``test_mode`` high and ``scan_en`` low, each reset port still resets its
domain with the effects that the table under Resets lists, since the
synchronizers pass it straight through. Other functional behaviour with
``test_mode`` high is not specified.
