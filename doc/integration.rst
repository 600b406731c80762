Integration notes
=================

icecap-me is delivered as one hard block, ``icecap_me``, of 2585.20 x
1768.00 um. ``make views`` writes its hand-off views from the final layout:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``icecap_me.gds``
   * - Abstract
     - ``icecap_me.lef``
   * - Timing models
     - ``icecap_me_ss.lib``, ``icecap_me_tt.lib``, ``icecap_me_ff.lib``
   * - Netlist
     - ``icecap_me.v``
   * - Parasitics
     - ``icecap_me_ss.spef``, ``icecap_me_tt.spef``, ``icecap_me_ff.spef``
   * - Constraints
     - ``icecap_me.sdc`` (functional), ``icecap_me_shift.sdc`` (scan shift)
   * - Scan chain order
     - ``icecap_me_scan_chains.txt``

The figures below are those of release run ``signoff_e64ac68`` (commit
e64ac68, release 1.13), whose views are listed with their checksums in
``manifest.txt``, unless a paragraph names another run. The run ended SIGNOFF
PASS, and every own check of the final layout passes. The SRAMs have a
typical-only view, which the timing models and every figure below that
involves the SRAMs rest on, so those figures are estimates.

The constraint files of the views are written from a timing session of the
final layout with the clock distributions in place, so each port budget names the
register it counts from, and they source no other file. With the three
corners loaded they give the worst slacks of the project's own constraints
to 0.1 ps. Timed one corner at a time, as the sign-off command times the
block, the project's constraints count each budget from the register nearest
the mean clock arrival at that corner, so port-path slacks can differ from
those of the written files by up to 9 ps (output hold at ff on the layout of
run ``signoff_efa3ae9``; not measured again on the later layouts).

Clocks
------

``core_clk`` and ``reg_clk`` must come from the same PLL, with ``reg_clk`` at
half the frequency and the rising edges aligned at the block's pins.
``pix_clk`` is asynchronous to both. The frequencies are those of the
interface specification (Ports, Clocks and resets).

Paths between ``core_clk`` and ``reg_clk`` are timed as synchronous paths, with
both clocks ideal at the pins and the uncertainty of the constraints (0.4 ns
setup, 50 ps hold). Any offset between the two rising edges at the pins beyond
that comes out of the worst slacks of these paths in the table below. With the
sign-off's extraction, ``reg_clk`` may reach its pin at most 0.177 ns before or
0.221 ns after ``core_clk`` reaches its own.

The clocks are distributed by inverter lines of ``clkinv_8`` with the same
eight stages to every sink (Floorplan, Clock trees). The insertion delay of
``core_clk`` is at most 3.372 ns at the slow corner by the layout's
extraction and 3.429 ns by sign-off's, within the specification's 3.5 ns.
The port budgets of the constraints count from the block's own mean clock
arrival (the sign-off rows of the table), and the clock-to-output arcs of
the timing models include the distributions.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ss 100 C 1.60 V
     - tt 25 C 1.80 V
     - ff -40 C 1.95 V
   * - ``core_clk`` insertion delay, layout extraction
     - 3.060 (2.846 to 3.372)
     - 1.654 (1.536 to 1.826)
     - 1.085 (1.005 to 1.202)
   * - ``core_clk`` insertion delay, sign-off extraction
     - 3.125 (2.900 to 3.429)
     - 1.709 (1.585 to 1.877)
     - 1.123 (1.039 to 1.236)
   * - ``core_clk`` skew, layout / sign-off extraction
     - 0.526 / 0.530
     - 0.290 / 0.292
     - 0.196 / 0.197
   * - ``reg_clk`` insertion delay, layout extraction
     - 2.958 (2.870 to 2.991)
     - 1.612 (1.553 to 1.630)
     - 1.054 (1.010 to 1.066)
   * - ``reg_clk`` insertion delay, sign-off extraction
     - 3.060 (2.993 to 3.090)
     - 1.683 (1.638 to 1.700)
     - 1.100 (1.066 to 1.111)
   * - ``reg_clk`` skew, layout / sign-off extraction
     - 0.121 / 0.097
     - 0.077 / 0.061
     - 0.056 / 0.045
   * - ``pix_clk`` insertion delay, layout extraction
     - 2.950 (2.899 to 3.058)
     - 1.607 (1.576 to 1.659)
     - 1.060 (1.037 to 1.083)
   * - ``pix_clk`` insertion delay, sign-off extraction
     - 3.030 (2.969 to 3.162)
     - 1.668 (1.631 to 1.732)
     - 1.101 (1.075 to 1.131)
   * - ``pix_clk`` skew, layout / sign-off extraction
     - 0.159 / 0.192
     - 0.083 / 0.101
     - 0.045 / 0.056
   * - ``reg_clk`` to ``core_clk``, worst setup / hold slack, sign-off
       extraction
     - 6.406 / 0.690
     - 9.623 / 0.281
     - 10.923 / 0.177
   * - ``core_clk`` to ``reg_clk``, worst setup / hold slack, sign-off
       extraction
     - 3.950 / 0.849
     - 8.354 / 0.392
     - 10.090 / 0.221

All figures are from the final layout of run ``signoff_e64ac68`` in the
functional mode, written by ``make clock-figures`` (``scripts/clock_figures.tcl``,
one corner and one extraction a session). The slacks are those of paths from
register to register. An insertion delay is the mean
over the clock's sinks, with the earliest and latest in parentheses. Each
sink's delay is the middle of its early and late rising arrival at an
edge-triggered register clock pin or, for ``core_clk``, at one of the twenty
SRAM clock pins (17,098 sinks for ``core_clk``, 189 for ``reg_clk``, 175 for
``pix_clk``). Skew is the latest less the earliest. The layout extraction is
the flow's own (max rules at ss, nominal at tt, min at ff), as in the views'
parasitics, which the clock tree check reads at ss. The sign-off extraction
is that of the sign-off command, which times the block. The layout
extraction's ss figures equal those of the layout's final report and of the
clock tree check, and the sign-off means agree within 2 ps with the clock
arrivals of the sign-off report, which also count the lockup latches but not
the SRAM clock pins. The distributions are the same in scan shift, and the sign-off
report gives the same arrivals there.

The sign-off report gives a ``core_clk`` skew of 0.530 ns at ss. It counts the
two lockup latches on ``core_clk`` (``scan_lockup_0_0`` and
``scan_lockup_4_0``), which open on the falling edge, and leaves out the
SRAM clock pins.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
inside the block, so its release needs no timing at the chip. Each reset is
also the ARESETn of the interfaces on its clock. The fabric port on ``m_axi_``
and the consumer on ``mv_`` must be reset with ``core_rst_n``, the AXI4-Lite
master with ``reg_rst_n`` and the image pipeline's output with ``pix_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - 4 ``pix_clk`` cycles (159 ns)
     - ``core_clk``, ``pix_clk``
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles (159 ns)
     - ``core_clk``, ``pix_clk``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (107 ns)
     - ``reg_clk``, ``core_clk``

The lengths are those of the interface specification (Resets). The core and
pixel resets each clear both sides of the pixel FIFO, and the register reset
reaches the core through a synchronizer, so the clocks listed must run while
the reset is low. A shorter reset may leave the pixel FIFO inconsistent until
the next full reset.

Frame store
-----------

The block needs three buffers in the frame store, all reached through
``m_axi_``:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Register
     - Size
     - Alignment
     - Access
   * - Full-resolution reference frame
     - ``REF_BASE``, ``REF_STRIDE``
     - ``REF_STRIDE`` x 16 x ``FRAME_ROWS`` bytes
     - 8 bytes, stride a multiple of 8
     - read
   * - Decimated buffer 0
     - ``DEC_BASE0``
     - 256 x 4 x ``FRAME_ROWS`` bytes (30 KB at 640x480)
     - 256 bytes
     - read and write
   * - Decimated buffer 1
     - ``DEC_BASE1``
     - as buffer 0
     - 256 bytes
     - read and write

The full-resolution reference frame is usually the encoder's reconstructed
previous frame, so ``REF_BASE`` is rewritten every frame with ``CTRL.UPDATE``
cleared around the write, as the interface specification (Frames,
Configuration) requires for every change.

At 640x480 and 60 frames/s the block reads 1.2 MB/s of decimated rows and up
to 46 MB/s of reference patches (80 beats a macroblock), and writes 1.2 MB/s.
These rates follow from the transactions of the interface specification. Its
latency bound assumes that the fabric returns the first beat of a read 32
core cycles after its address and further beats back to back. In run
``signoff_efa3ae9`` the testbench measured the following:

.. list-table::
   :header-rows: 1

   * - Read latency (core cycles)
     - Run
     - ``row_latency_cycles`` (at most 4,762)
     - ``mb_interval_cycles`` (at most 100)
   * - 32
     - ``test=workload``
     - 1,523
     - 81
   * - 128
     - ``test=latency``
     - 1,697
     - 98

Power and IR drop
-----------------

Power was computed by the sign-off command on the final netlist with its
parasitics at tt 25 C 1.80 V in the functional mode, from the activity of the
testbench's workload (``test=workload``, 6.48 ms at the signed-off periods,
100% of the 213,844 pins annotated), in run ``signoff_e64ac68``. The SRAM
share rests on the macro's typical-only view, and the sign-off configuration
adds the specification's 6 mW to each SRAM on top of it, so the total is an
estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 13.7
   * - Sequential cells
     - 8.9
   * - Combinational cells
     - 1.1
   * - Ten SRAMs, from their typical view with 6 mW each added
     - 101.6
   * - Total
     - 125.3

The static IR drop of that total, with each SRAM at 10.16 mW, is 5.45 mV
(0.30%) on ``vccd1`` and 8.10 mV (0.45%) on ``vssd1`` at 1.80 V, both in
the middle of the central channel, at a tap inverter of ``core_clk`` and at
the first spine level of ``pix_clk``. The decap cells add 1.99 nF between the
supplies (Floorplan, Power grid), which the static figure does not use.
Within the
block the central channel's rails are fed from the met4 straps of the vertical
channels, up to about 260 um away. The sign-off command feeds each net along
the whole length of every one of its met5 straps, which stands for a chip grid
that meets every strap. The drop in the chip's grid up to the straps adds to
the block's, since the specification's 3% per rail is shared between the
levels. A chip that meets the straps only at their ends must add the drop
along them in its own analysis.

Supply straps
-------------

The block's supply pins are horizontal met5 straps, 1.6 um wide, from x =
10.12 um to x = 2575.08 um (coordinates from the block's lower left corner).
The chip's met5 straps must continue them at the same heights and widths,
net for net. The straps over the macros' supply rings break the regular 40 um pitch.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lower edges (y, um)
   * - ``vccd1``
     - 46
     - 40.19, 65.31 to 705.31 every 40, 712.03, 752.40 to 1032.40 every 40,
       1054.37, 1079.49 to 1719.49 every 40, 1726.21
   * - ``vssd1``
     - 46
     - 36.79, 45.31 to 685.31 every 40, 715.43, 732.40 to 1012.40 every 40,
       1050.97, 1059.49 to 1699.49 every 40, 1729.61

Pins and keep-outs
------------------

Every signal pin is on the outline. Pins on the north and south edges are on
met2 (0.14 x 0.485 um) and met4 (0.30 x 0.80 um), and those on the west and
east edges on met3 (0.80 x 0.30 um). The abstract carries each pin's antenna
areas.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Span of pin centres (um)
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 113
     - north
     - x 492.9 to 565.6
   * - ``m_axi_r*``
     - 69
     - north
     - x 986.7 to 1082.6
   * - ``m_axi_ar*``, clocks and resets
     - 48
     - north
     - x 1503.7 to 1599.7
   * - ``s_axil_*``
     - 98
     - north
     - x 2028.4 to 2106.6
   * - ``pix_t*``
     - 12
     - west
     - y 930.6 to 1016.3
   * - ``mv_t*``
     - 36
     - east
     - y 781.0 to 1020.3
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - south
     - x 986.7 to 1599.7

The clock pins are ``core_clk`` on met2 at x = 1504.89 um, ``pix_clk`` on met4
at x = 1503.74 um and ``reg_clk`` on met2 at x = 1599.65 um, all on the north
edge.

The abstract obstructs the whole outline on the wells, li1 and met1 to met4.
Met5 carries only the supply straps and is left open in the abstract so that
the chip's straps can reach them. The chip must route no signal on met5 over
the block.

Test
----

Scan is full, in eight chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each ``scan_out`` is gated by ``test_mode``, so it is zero
in functional use. In shift the tester drives all three clock ports in phase
at up to 20 MHz, holds ``test_mode`` and ``scan_en`` high and the three resets
high, and strobes every port 20 ns into the 50 ns period, counted from the
mean clock arrival. ``test_mode`` opens every clock gate and passes each reset
port straight through its synchronizer. In capture ``test_mode`` stays high
and ``scan_en`` is low. Capture is not a timed mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Order from ``scan_in``
     - Lockup latch
   * - 0
     - 2,180
     - 2,007 ``core_clk``, 173 ``pix_clk``
     - ``scan_lockup_0_0`` on ``core_clk``
   * - 1
     - 2,180
     - ``core_clk``
     -
   * - 2
     - 2,180
     - ``core_clk``
     -
   * - 3
     - 2,181
     - ``core_clk``
     -
   * - 4
     - 2,180
     - 2,178 ``core_clk``, 2 ``pix_clk``
     - ``scan_lockup_4_0`` on ``core_clk``
   * - 5
     - 2,180
     - 2 ``reg_clk``, 2,178 ``core_clk``
     - ``scan_lockup_5_0`` on ``reg_clk``
   * - 6
     - 2,180
     - 185 ``reg_clk``, 1,995 ``core_clk``
     - ``scan_lockup_6_0`` on ``reg_clk``
   * - 7
     - 2,181
     - 2 ``reg_clk``, 2,179 ``core_clk``
     - ``scan_lockup_7_0`` on ``reg_clk``

Each lockup latch (``dlxtn_1``) is transparent while the clock of the domain
that ends is low. The chains are stitched by location, so their contents
change with every layout. The test program must take them from the chain file
of the views (``icecap_me_scan_chains.txt``), which lists every element in
shift order with its clock. In run ``signoff_e64ac68`` shift-mode timing met
setup by 21.3 ns at ss and hold by 0.121 ns at ff, and the scan shift
simulation of the final netlist passed every chain in 4,462 cycles with the
resets held high.

Open items
----------

The following items of run ``signoff_e64ac68`` concern the chip:

* Power, IR drop and the SRAM paths of the timing models rest on the SRAM's
  typical-only view and are estimates.
* Seven address pins of each SRAM (``addr0[8:2]``) are driven from the
  nearest channel, 140 um or more away, and read up to 0.450 ns of slew at
  ss against the view's 0.04 ns, which no cell meets (the read address pins,
  driven from beside the pin, up to 0.664 ns); the SRAM timing at those pins
  rests on the view's tables at that slew.
* The IR drop assumes a supply that meets every strap along its whole
  length.
