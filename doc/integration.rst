Integration notes
=================

icecap-me is delivered as one hard block, ``icecap_me``, with its GDS, LEF,
Liberty views for the slow, typical and fast corners, the final netlist, SPEF
and the constraints of both modes. These notes cover what the chip around it
must provide.

Clocks
------

``core_clk`` and ``reg_clk`` must come from the same PLL, with ``reg_clk`` at
half the frequency and rising edges aligned at the block's pins. Paths between
the two are timed as synchronous inside the block, so the chip must balance
the two clocks to the block's pins within the clock uncertainty it assumes
(0.4 ns setup, 50 ps hold). ``pix_clk`` is asynchronous to both.

The block's core clock tree has an insertion delay of at most 3.5 ns at the
slow corner, to match the balanced trees of the neighbouring blocks, and no
clock buffer stronger than ``clkbuf_8``.

Resets
------

Each reset may be asserted and released at any time, asynchronously. The
minimum lengths are given in the interface specification. Each reset also
serves as ARESETn of the interfaces on its clock, so the fabric port on
``m_axi_`` and the consumer on ``mv_`` must be reset with ``core_rst_n``, the
AXI4-Lite master with ``reg_rst_n`` and the image pipeline's output with
``pix_rst_n``.

Memory
------

The block needs three buffers in the frame store, all reached through
``m_axi_``:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Alignment
     - Access
   * - Full-resolution reference frame
     - ``REF_STRIDE`` x 16 x ``FRAME_ROWS`` bytes
     - 8 bytes, stride a multiple of 8
     - read
   * - Decimated buffer 0
     - 256 x 4 x ``FRAME_ROWS`` bytes (30 KB at 640x480)
     - 256 bytes
     - read and write
   * - Decimated buffer 1
     - as buffer 0
     - 256 bytes
     - read and write

At 640x480 and 60 frames/s the block reads 1.2 MB/s of decimated rows and up
to 46 MB/s of reference patches (80 beats a macroblock), and writes 1.2 MB/s. The latency bound
assumes that the fabric returns the first beat of a read 32 core cycles after
its address and further beats back to back.

Software sequence
-----------------

1. Program ``FRAME_ROWS``, ``REF_BASE``, ``REF_STRIDE``, ``DEC_BASE0`` and
   ``DEC_BASE1``.
2. Write ``CTRL`` with ``ENABLE`` and ``UPDATE`` set. The next start of frame
   loads the configuration.
3. For each later change, clear ``UPDATE``, write the registers, and set
   ``UPDATE`` again. All changes then take effect together at one start of
   frame.

The full-resolution reference frame is usually the encoder's reconstructed
previous frame, so ``REF_BASE`` is rewritten every frame with ``UPDATE``
cleared around the write.

Floorplan and power
-------------------

AXI4 master, AXI4-Lite, clocks and resets are on the north edge, the pixel
input on the west edge, the vector stream on the east edge and the scan ports
on the south edge. Signals use met1 to met4. Met5 carries only the block's
horizontal power straps (``vccd1``, ``vssd1``), which the chip's straps must
meet. The block's static IR drop is held within its share of the chip's
limit, with each SRAM taken at 6 mW.

Test
----

Scan is full, in eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with ``test_mode`` and ``scan_en`` high in shift at up to 20 MHz on every
clock port. ``scan_out`` is held at zero while ``test_mode`` is low.
