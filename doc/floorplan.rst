Floorplan
=========

The ten SRAM macros of icecap-me stand in two rows of five, flush with the
north and south core edges, with their long sides vertical. The central
channel between the rows carries the datapath. Vertical channels separate the
macro columns and lead from the pins on the north edge to the central
channel, and narrow strips run along the west and east core edges. Signals
route on met1 to met4, and met5 carries only the power grid.

The layout scripts are in ``flow/icecap_me`` (settings in ``setup.tcl``) with
shared procedures in ``flow/lib``. The numbers below are those of the
synthesized netlist of 36,558 cells.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2585.20 x 1768.00 um
   * - Core
     - 2564.96 x 1697.28 um (624 rows), aspect ratio 1.51
   * - Core offset from the die edge
     - 10.12 um west and east, 35.36 um north and south
   * - Macro columns
     - 416.54 um wide, 683.10 um high
   * - Vertical channels
     - 100.50 um between columns
   * - Edge strips
     - 40.48 um (west), 39.78 um (east)
   * - Central channel
     - 331.08 um high
   * - Cell area at the floorplan
     - 0.664 mm2, every flip-flop at the area of its scan twin
   * - Core area beside the macros
     - 1.508 mm2 (core 4.353 mm2, macros 2.845 mm2)
   * - Starting utilization
     - 44.1%

The outline is derived from the cell area of the synthesized netlist. At the
planned starting utilization of 45%, 0.664 mm2 of cells need 1.475 mm2 of core
beside the macros, so the core holds 4.32 mm2 in all. The macro rows fix most
of the height and the macro columns most of the width. The width is two edge
strips, five columns and four channels. The height is two macro heights and
the central channel, and with a ratio of 3:2 the core is 2.56 mm by 1.70 mm,
which gives channels of about 100 um and a central channel of about 330 um.

The row count is also bound by the global-route grid of 6.9 um. The macro
height is exactly 99 grid steps, so both short edges of a macro stand at the
same phase of the grid. Macro edges about 0.8 um above a grid line are known
to route cleanly, so the core starts at 35.36 um (0.86 um above a line) and
has 624 rows, which puts the north row's top edge 0.74 um above a line. The nearest row count that reaches 45% exactly (619 rows) takes 13.6 um
from the central channel, where the regions already start near 56%. The
edge strips are 40 um wide, since one long side of each end column faces
them, and this keeps the utilization at 44%.

The margin of 35.36 um north and south of the core carries the wires to the
write-port control pins, which face the die edge, and the pin escapes.

Macro placement
---------------

.. list-table::
   :header-rows: 1

   * - Column
     - West edge (um)
     - North row
     - South row
     - Read data side
   * - 1
     - 50.60
     - decimated reference (R270)
     - decimated current (MXR90)
     - east
   * - 2
     - 567.64
     - ring bank 0 (MYR90)
     - ring bank 4 (R90)
     - west
   * - 3
     - 1084.68
     - ring bank 1 (R270)
     - ring bank 5 (MXR90)
     - east
   * - 4
     - 1601.72
     - ring bank 2 (MYR90)
     - ring bank 6 (R90)
     - west
   * - 5
     - 2118.76
     - ring bank 3 (R270)
     - ring bank 7 (MXR90)
     - east

Macros are found by their master and instance path (``u_reference_reader``,
``u_decimator``, and ``u_ring`` with the bank index), placed on the site grid
and held fixed. Each is turned so that the short side with the read port's
address pins (``addr1[6:2]``) and ``csb1`` faces the central channel and the
short side with the write port's control pins (``addr0[8:2]``, ``csb0``,
``web0``, ``clk0``) faces the die edge. On the long sides, ``dout1``,
``addr1[1:0]`` and ``clk1`` form the read side, and ``din0``, ``wmask0``,
``addr0[1:0]`` and ``addr1[8:7]`` the write side. The read sides alternate
from column to column, so each channel takes either two read sides or two
write sides. The ring banks share their write address, data and mask and
their read address, so two write sides in one channel are served by one bus.

Rows are cut 2 um around each macro. The closest macros are 100.5 um apart
(60 um at least).

Every address and mask pin (``addr0``, ``wmask0``, ``addr1``) is driven by a
``buf_4`` of its own, placed next to the pin. Pins held constant keep their tie
cell. The macro Liberty sets a slew limit of 0.04 ns on these pins that no cell
meets, so the layout reads a run-time copy of the view without it, and the
constraints' design limit applies in its place. The run-time copy of the LEF
gives every input pin an antenna gate area of 0.06 um2, which the kit's view
lacks.

The read data of each macro is registered in the channel beside its ``dout1``
pins, whose loads must stay within 0.028 pF. The register and the gate ahead
of it are fenced into a strip 24 um wide along those pins and are put level
with their pins before legalization. The strip is wider than the register
because a tap may stand anywhere in a row.

Regions
-------

Each unit is fenced into a region. The datapath takes the central channel and
stubs of the vertical channels next to it: the 600 um of a channel's south
half next to the central channel and, in channels 1, 3 and 4, the first
150 um of its north half.
Stubs leave out the read data strips. The port registers and the register file
take the north ends of the channels. The rest of the vertical channels is kept
for routing, and the reset synchronizers and the buffers added by repair are
not fenced.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Boxes
     - Cells (um2)
     - Area (um2)
     - Starting density
   * - front
     - ``u_pixel_fifo``, ``u_line_counter``, ``u_decimator``
     - central channel from the west core edge to 110 um short of column 1's
       east edge, west strip stub
     - 74,187
     - 139,179
     - 53%
   * - coarse
     - ``u_coarse``, ``u_reference_reader``
     - central channel on to 50 um short of column 2's east edge, channel 1
       stubs
     - 127,168
     - 227,421
     - 56%
   * - search
     - ``u_patch_fetch``, ``u_refine``, ``u_ring``
     - central channel on to 80 um from the east core edge, stubs of channels
       2 to 4
     - 386,656
     - 688,833
     - 56%
   * - output
     - ``u_vector_out``
     - east end of the central channel
     - 12,009
     - 26,486
     - 45%
   * - ports
     - ``u_axi_master``, ``u_row_writer``
     - north 300 um of channels 1 to 3
     - 31,748
     - 59,250
     - 54%
   * - registers
     - ``u_registers``
     - north 400 um of channel 4
     - 20,820
     - 40,200
     - 52%
   * - read_<macro> (ten)
     - read data register of one macro
     - strip beside its ``dout1`` pins
     - 1,161
     - 9,775
     - 12%

Wires crowd where the vertical channels meet the central channel. During
global placement, cells within 40 um either side of each meeting are held to
40% density by partial blockages. The legalizer would treat these as full
blockages, so they are removed before legalization.

Vertical channel track budget
-----------------------------

A channel's signals are the nets whose global routes on met2 or met4 cross
the middle of a channel half and that reach, through any buffers, a pin
outside that half. Nets wholly inside the half belong to its own cells. The
usable tracks are those of met2 (0.46 um pitch) and met4 (0.92 um pitch) less
the met4 straps, scaled by the global-route adjustments of 35% on met2 and
10% on met4. No half is planned above 70% of its tracks.

.. list-table::
   :header-rows: 1

   * - Channel half
     - Width (um)
     - Signals
     - Usable tracks
     - Use
   * - west strip, north
     - 40.5
     - 48
     - 92
     - 52%
   * - west strip, south
     - 40.5
     - 25
     - 92
     - 27%
   * - channel 1, north
     - 100.5
     - 82
     - 229
     - 36%
   * - channel 1, south
     - 100.5
     - 76
     - 229
     - 33%
   * - channel 2, north
     - 100.5
     - 127
     - 229
     - 55%
   * - channel 2, south
     - 100.5
     - 154
     - 229
     - 67%
   * - channel 3, north
     - 100.5
     - 82
     - 231
     - 35%
   * - channel 3, south
     - 100.5
     - 85
     - 231
     - 37%
   * - channel 4, north
     - 100.5
     - 139
     - 231
     - 60%
   * - channel 4, south
     - 100.5
     - 124
     - 231
     - 54%
   * - east strip, north
     - 39.8
     - 7
     - 90
     - 8%
   * - east strip, south
     - 39.8
     - 10
     - 90
     - 11%

The global route writes this table to ``3_groute_channels.txt`` and the
overflow by area to ``3_groute_overflow.txt``.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Span
   * - AXI4 write address, write data and write response (``m_axi_aw*``,
       ``m_axi_w*``, ``m_axi_b*``)
     - 113
     - north
     - over channel 1
   * - AXI4 read data (``m_axi_r*``)
     - 69
     - north
     - over channel 2
   * - AXI4 read address (``m_axi_ar*``), clocks and resets
     - 48
     - north
     - over channel 3
   * - AXI4-Lite (``s_axil_*``)
     - 98
     - north
     - over channel 4
   * - pixel input (``pix_t*``)
     - 12
     - west
     - central channel
   * - vector stream (``mv_t*``)
     - 36
     - east
     - central channel
   * - scan (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - 18
     - south
     - channels 2 and 3

Each AXI4 group stands over the channel that leads to its users, and the port
registers stand at that channel's north end (the ports region). The write
channels are over channel 1, next to the decimated current macro that the row
writer reads. The read data is over channel 2, whose north half carries no read
data of its own macros, and the read address over channel 3. The AXI4-Lite
group and the register file are over channel 4. Pins on the north and south
edges are on met2 and met4, those on the west and east edges on met3, two
tracks apart.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``. Cell rails run on met1 (0.48 um)
along every row. Vertical met4 straps (1.6 um) stand in pairs every 40 um,
20 um between the two nets, over the core between the edge strips, and one
pair stands in each edge strip. The macros obstruct met1 to met4, so these
straps remain in the channels and the central channel. Horizontal met5 straps
(1.6 um) stand in pairs every 40 um across the whole block and are its supply
pins.

The rotated macros have the met4 sides of their supply ring horizontal, 1.36
to 3.10 um (``vssd1``) and 4.76 to 6.50 um (``vccd1``) from each short edge. A
pair of met5 straps across the block lies over each pair of ring sides and
joins them by via4 arrays, so every macro is fed at both short edges. The
regular met5 pairs fill the stretches between the ring straps, at least 5 um
from them.

Taps (``tapvpwrvgnd_1``) stand every 14 um in each row. The macros sit on the
core edges, so no row shorter than 14 um is left beside them.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Results in ``build/pnr``
   * - ``make floorplan``
     - outline, macros, rows and taps, regions, scan twins, pins, power grid
     - ``1_floorplan.odb``, ``.def``
   * - ``make place``
     - global placement, SRAM pin buffers, read registers at their pins,
       design repair, legalization, timing repair on ideal clocks
     - ``2_place.odb``, ``.def``, ``2_place_units.txt``
   * - ``make global-route``
     - global route, overflow by area, channel budget, timing on the routes
     - ``3_groute.odb``, ``.def``, ``.guide``, ``3_groute_overflow.txt``,
       ``3_groute_channels.txt``, ``3_groute_units.txt``
   * - ``make picture``
     - cells by unit, regions, straps, congestion markers
     - ``layout.png``, ``congestion.png``
   * - ``make check-floorplan``
     - the layout against this document
     - ``check_floorplan.log``

Each step starts from the database of the one before, and make reruns only
the steps whose inputs changed. Timing is reported at the slow corner with the
constraints' derates and uncertainty, worst paths by the unit of the endpoint.

At the floorplan every flip-flop is replaced by its scan twin (``sdfxtp`` for
``dfxtp`` and so on) under its own name, with ``SCD`` and ``SCE`` open until
the chains are stitched after a first placement. Probe cells, whose output lies
on met5, are replaced by ``buf_8``.

The floorplan check (``scripts/check_floorplan.tcl``) holds a placed layout to
the starting utilization (within 1.5 points of 45%) and its placed value (at
most 55%), each region's starting density (at most 60%) and placed density (at
most 66%) with every fenced cell inside its boxes, the macros' orientation,
pin sides, fixed status, core edges, grid phase and spacing, the keep-outs
around the macros, the side and span of every port, the routing layers of the
signal pins and wires, the supply straps by layer, every flip-flop as a scan
twin, and the scan chains once they are stitched. Its self-test runs it on a
copy of the layout with a turned macro, a moved port and a cell inside a halo,
which it must reject.
