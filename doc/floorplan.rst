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
synthesized netlist of the frozen RTL, 36,899 cells by the unit report.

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
     - 0.662 mm2, every flip-flop at the area of its scan twin
   * - Core area beside the macros
     - 1.508 mm2 (core 4.353 mm2, macros 2.845 mm2)
   * - Starting utilization
     - 43.9%

The outline is derived from the cell area of the synthesized netlist. At the
planned starting utilization of 45%, 0.662 mm2 of cells need 1.471 mm2 of core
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
them, and this keeps the utilization at 43.9%.

The outline is frozen with the RTL at commit e26797d. It changes only if a
later netlist moves the starting utilization out of 43.5% to 46.5%, which the
floorplan check enforces.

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
``buf_4`` of its own. Pins held constant keep their tie cell. The buffer is
placed next to its pin, except for ``addr0[8:2]``: these seven pins of each
macro lie on the short side that stands flush with the core edge, so their
buffers are placed in the nearest channel beside the macro, 140 um or more
from the pin. The macro Liberty sets a slew limit of 0.04 ns on these pins that
no cell meets, so the layout reads a run-time copy of the view without it, and
the constraints' design limit of 1.0 ns applies in its place. The run-time copy of the LEF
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
stubs of the vertical channels next to it: the 600 um of the south halves of
channels 0 to 3 next to the central channel, and in channel 4 the first 300 um
of the south half and the first 150 um of the north half. Stubs leave out the
read data strips. The port registers and the register file take the north ends
of the channels. The rest of the vertical channels is kept for routing.

The front region has the stubs of channels 0 and 1, the coarse region that
of channel 2, the search region those of channels 3 and 4; the region edges
in the central channel stand where the three regions keep the areas planned
for them. The search region, whose wiring is the densest, so takes more of
its area in the central channel and less in stubs, and the stubs of
channels 1 and 2 stand below the next region's part of the central channel.
With the search region holding the stub of channel 2 below the west end of
its own part (and the coarse region that of channel 1), the global route
after the tree overflowed by 8,251 tracks, 1,800 of them vertical in that
stub and 2,800 horizontal in the central channel just east of its mouth
(run ``signoff_9c345a7``), against 2,828 with these regions and the former
route settings (run ``signoff_f8451a7``). The search region fills its
boxes to the 60% limit, and neither more area for it in other stubs nor
less elsewhere lowered the overflow (run ``overflow_regions``).

The north halves of channels 1 and 3 carry the AXI4 traffic between the port
registers and the datapath, so they hold no datapath stub. Channel 4 has two
write sides, whose shared write bus runs down the channel, and the refinement
lanes placed in a deep south stub there crowded its mouth. Its datapath area is
therefore split between a short south stub and a short north stub.

The regions hold through placement and legalization. Cells that belong to no
region, such as the buffers of repair and of the scan enable tree, join the
region in which they are placed before each legalization, because the
legalizer keeps a loose cell out of every region and the regions cover the
whole central channel. The regions are released before the clock tree is
built, so that clock, repair and hold buffers stand next to their loads.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Boxes
     - Cells (um2)
     - Area (um2)
     - Starting density
   * - front
     - ``u_pixel_fifo``, ``u_line_counter``, ``u_decimator``, the register
       file's cells that they read
     - central channel from the west core edge to 192 um short of column 1's
       east edge, west strip stub, channel 1 south stub
     - 81,616
     - 141,131
     - 58%
   * - coarse
     - ``u_coarse``, ``u_reference_reader``
     - central channel on to 207 um short of column 2's east edge, channel 2
       south stub
     - 127,237
     - 226,515
     - 56%
   * - search
     - ``u_patch_fetch``, ``u_refine``, ``u_ring``
     - central channel on to 80 um from the east core edge, south stubs of
       channels 3 and 4, north stub of channel 4
     - 384,015
     - 643,087
     - 60%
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
     - ``u_registers`` but for the cells that stand with their readers
     - north 400 um of channel 4
     - 13,309
     - 40,200
     - 33%
   * - read_<macro> (ten)
     - read data register of one macro
     - strip beside its ``dout1`` pins
     - 1,161
     - 9,775
     - 12%

The register file's cells on ``core_clk`` that the front units read stand
with them rather than with the rest of ``u_registers``. These are the staged
and committed configuration registers and the gates between them and their
readers, among them the selection of the next frame's configuration that the
line counter reads in the same cycle as it commits. At the floorplan every
core_clk cell of the register file takes the region where most of its loads
stand, among the front and coarse regions. A load in another region counts
for the register file's own, so the registers that the patch fetch and the
row writer read stay in channel 4 with the AXI4-Lite pins and the
``reg_clk`` side. Before, the line counter's commit reached the register
file 1.8 mm away and came back within the cycle, the worst setup path of
run ``signoff_cff55a0`` at +0.140 ns. Letting the registers that the patch
fetch reads join the search region as well took that region's starting
density past its 60% limit.

The staged and the committed configuration (``stage_*``, ``force_*`` and
``window_ok``) stand with the line counter whatever their loads, since the
line counter decides in the same cycle when they load: its stage and commit
decisions drive their enables, and the committed row count that it reads
feeds those decisions. Left to the load vote, the committed registers stayed
in channel 4, since every unit reads them, and the path from them through
the line counter to the staging registers' enables crossed the die twice: on
draw 2 of trial Y of run ``clock_margin`` it kept +0.131 ns at ss by
sign-off's timing, and on draw 5 of release 1.8's flow +0.006 ns at the
global route. Their outputs reach the other units in the next cycle. In the
release netlist 296 cells so join the front region.

Wires crowd where the vertical channels meet the central channel. During
global placement, cells within 100 um either side of each meeting are held to
30% density by partial blockages. The legalizer would treat these as full
blockages, so they are removed before legalization.

Vertical channel track budget
-----------------------------

A channel's signals are the nets whose global routes on met2 or met4 cross
the middle of a channel half and that reach, through any buffers, a pin
outside that half. Nets wholly inside the half belong to its own cells. The
usable tracks are those of met2 (0.46 um pitch) and met4 (0.92 um pitch) less
the met4 straps, with the global route's adjustment of 25% on met2 (met4 has
none). No half is planned above 70% of its tracks. The table is that of
the global route after the clock tree in run ``signoff_5913fb1``.

.. list-table::
   :header-rows: 1

   * - Channel half
     - Width (um)
     - Signals
     - Usable tracks
     - Use
   * - west strip, north
     - 40.5
     - 41
     - 105
     - 39%
   * - west strip, south
     - 40.5
     - 23
     - 105
     - 22%
   * - channel 1, north
     - 100.5
     - 103
     - 268
     - 38%
   * - channel 1, south
     - 100.5
     - 86
     - 268
     - 32%
   * - channel 2, north
     - 100.5
     - 112
     - 268
     - 42%
   * - channel 2, south
     - 100.5
     - 123
     - 268
     - 46%
   * - channel 3, north
     - 100.5
     - 146
     - 268
     - 55%
   * - channel 3, south
     - 100.5
     - 179
     - 268
     - 67%
   * - channel 4, north
     - 100.5
     - 85
     - 268
     - 32%
   * - channel 4, south
     - 100.5
     - 60
     - 268
     - 22%
   * - east strip, north
     - 39.8
     - 11
     - 103
     - 11%
   * - east strip, south
     - 39.8
     - 16
     - 103
     - 16%

The global route writes this table to ``4_groute_channels.txt`` and the
overflow by area to ``4_groute_overflow.txt``, and that of the routes after
its repair to ``4_groute_repaired_overflow.txt``. The make rule holds both
tables to the router's own count.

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

The clock pins stand at the west end of channel 3 (``core_clk`` at
x 1505 um). The distributions reach their junction in the middle of the
central channel (x 1292 um) through a channel, since the SRAMs cover met1
to met4. From x 1505 um the trunk is 1.10 mm long. From a place over ring
bank 1 (x 1126 to 1230 um), which is nearer the farthest sinks by Manhattan
distance, it would first run along the north margin to channel 2 or 3,
1.34 mm at the best, so the pins stay.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``. Cell rails run on met1 (0.48 um)
along every row. Vertical met4 straps (1.6 um) stand in one pair in the
middle of each vertical channel, 20 um between the two nets, and one pair in
each edge strip, over the whole core height. Horizontal met5 straps (1.6 um)
stand in pairs every 40 um across the whole block and are its supply pins.

The central channel has no met4 straps, and its rails are fed from the
channels and the edge strips, at most about 260 um away. A strap joins every
rail it crosses by a met1-to-met4 via stack, whose met2 and met3 pads take
tracks from the signals. Pairs every 40 um over the central channel took
4.4% of the block's met2 and met3 capacity in the global route for a
drop of 0.018%, and removing
them lowered the global route's overflow by more than half (run
``supply_straps``). In run ``signoff_5913fb1`` the drop is 0.10% against
3%, and the worst rail current 0.046 mA against 1.34 mA.

The rotated macros have the met4 sides of their supply ring horizontal, 1.36
to 3.10 um (``vssd1``) and 4.76 to 6.50 um (``vccd1``) from each short edge. A
pair of met5 straps across the block lies over each pair of ring sides and
joins them by via4 arrays, so every macro is fed at both short edges. The
regular met5 pairs fill the stretches between the ring straps, at least 5 um
from them.

Taps (``tapvpwrvgnd_1``) stand every 14 um in each row. The macros sit on the
core edges, so no row shorter than 14 um is left beside them.

Free row space is filled with decap cells (``decap_12``, ``decap_8``,
``decap_6``, ``decap_4`` and ``decap_3``) after detailed routing and again
after each repair of the routed layout, with ``fill_2`` and ``fill_1`` in the
gaps that no decap cell fits. A decap cell has no shapes above li1 but its
rails, so it can stand under the finished routes. A ``fill_1`` first takes
the free site on either side of each padded cell (``conb_1``, ``and2_0``),
because a decap cell that abuts ``and2_0`` breaks the npc.2 spacing (55
markers in sign-off's DRC of release 1.7's layout filled without it, run
``decap_fill``).

In run ``signoff_37104c8`` the decap cells take 0.614 mm2 of the rows and
add 1.99 nF between ``vccd1`` and ``vssd1``, 3.19 pF a row on average, from
each cell's capacitance at 1.8 V in the typical corner (run ``decap_fill``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Placed
     - Capacitance each (fF)
     - Total (pF)
   * - ``decap_12``
     - 28,494
     - 51.70
     - 1,473.1
   * - ``decap_8``
     - 8,324
     - 31.73
     - 264.1
   * - ``decap_6``
     - 5,578
     - 21.74
     - 121.3
   * - ``decap_4``
     - 7,030
     - 11.77
     - 82.7
   * - ``decap_3``
     - 6,953
     - 6.77
     - 47.1

The capacitance is that of the gates of each cell's two transistors. Well
junctions, the grid's own capacitance and the decoupling that idle cells and
the SRAMs give are not counted. The static drop is the same as with bare
fill, since the decap cells draw only their leakage.

Scan
----

At the floorplan every flip-flop is replaced by its scan twin (``sdfxtp`` for
``dfxtp`` and so on) under its own name, with ``SCD`` and ``SCE`` open until
the chains are stitched after the first global placement. The clock gates
already take their test enable from ``test_mode`` in the RTL.

The 17,429 scan flip-flops form eight chains, from ``scan_in[n]`` to
``scan_out[n]``, of 2,178 or 2,179 flip-flops (run ``signoff_66a75b6``). The flip-flops are ordered by
location along vertical bands of the core 20 um wide, up one band and down the
next, and the order is cut into eight equal parts, so each chain covers a
slice of the block. Within a chain the flip-flops of ``reg_clk`` come first,
then those of ``core_clk`` with its gated branches, then those of ``pix_clk``.
A lockup latch (``dlxtn_1``, transparent while the clock of the ending
domain is low) stands at each change of domain. Because ``reg_clk`` and
``pix_clk`` never meet, no chain passes from one to the other directly. No
chain ends on the first stage of a synchronizer. Each ``scan_out`` is driven
through an ``and2_1`` with ``test_mode``, so it is constant 0 in functional
use.

``scan_en`` drives the ``SCE`` pins through a tree of ``buf_4`` built by
location, at most 16 loads a buffer. Repair would take the enable tree, the
lockup latches and the output gates for constant logic, so they are kept as
built until routing.

The clock gates' test enables (their ``SCE`` pins, from ``test_mode``
through two inverters) get a tree of their own once the clock distributions
stand (``buffer_gate_test_enables`` in ``flow/lib/scan.tcl``). The clock
tree stage moves each gate to the centre of its leaf buffers and adds its
copies there, and a copy is first wired to its gate's test enable net.
Every gate's and copy's test enable is then taken back to the net that the
placement repair's buffers repeat, those buffers are removed, and the pins
get a tree of ``buf_4`` by location, at most 16 loads a buffer (136
buffers for about 1,400 pins). Before, each copy joined its gate's place in
a chain of seven buffers that the repair at placement had built for the
gates alone, wherever the copy stood; with the tree, the global route after
the clock tree overflowed by 28 to 297 tracks less on each of five
placement draws (run ``test_enables``).

The chain order is written to ``scan_chains.txt`` for shift simulation: a line
for each chain with its ports and length, then one line for each element in
shift order with its kind (flop or lockup), instance name and clock.

Clock trees
-----------

``core_clk``, ``reg_clk`` and ``pix_clk`` are each built as a distribution
of inverters by the flow's own script (``build_clock_distribution`` in
``flow/lib/clock.tcl``), which finds the clock's sinks by query. Every
register, latch, clock gate and SRAM clock pin is reached through the same
eight stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load at most (pF, estimate at ss)
     - Place
   * - root
     - ``clkinv_8``
     - trunk and two spine inputs
     - at the clock pin
   * - spine, three levels
     - ``clkinv_8``
     - branch wire and its loads
     - on the middle line of the central channel, y 884 um
   * - segment
     - ``clkinv_8``
     - 0.20
     - at a spine end
   * - tap
     - ``clkinv_8``
     - 0.14
     - centre of its loads
   * - gate copy, or mid buffer for free registers and SRAM pins
     - ``sdlclkp_4``, ``clkbuf_4``
     - 0.025 (gate copy), 0.055 (mid buffer)
     - centre of its loads
   * - leaf
     - ``clkbuf_8``
     - 0.065
     - centre of its registers

The root, the spine, the segment and the tap invert, the clock gates and
buffers do not, so every sink sees six inversions and the polarity and duty
cycle of the clock pin. The clock tree check fails on any clock pin after
an odd count.

The spine is a balanced tree of three levels. Its eight ends stand 320 um
apart over the core's width, and each is 1,121 um of wire from the junction
in the middle of the central channel (x 1292 um), so every branch above the
segments has the same wire and load. The trunk runs from the clock pin down
channel 3 to the junction, 1.06 mm. A tap in the central channel goes to the
end nearest its own x, and a tap in a channel or edge strip to the end
nearest that channel, so that its segment runs down the channel as a rib.
The segment inverters of an end share its taps by load, and each inverter
of the last spine level drives at most five of them.

Groups are formed from the sinks up. The loads of a stage are taken within
one zone (the central channel, or the north or south part of a vertical
channel or edge strip), and a zone that would not fill half a group joins
the central channel, which every channel opens into. A zone is cut across
the longer side of its box into as many groups as its estimated load asks
for, with the wire taken as the half perimeter of the group's box at
0.21 fF/um, grown with the pin count as a Steiner tree grows. A group of
less than half the load joins the nearest group that stays within it. Each
gate keeps its own copies, and the copies share the gate's enable; their
test enables come from a tree of their own (Scan).

Balance at the tree is by structure and by cell size. A cell with a
single load moves halfway towards its driver, so that a lone sink's branch
(the clock pin of an SRAM in a corner of the die) shares its wire among its
stages. Then every cell from the segments down whose latest sink comes more
than 0.1 ns before the aim, the clock's latest sink less 0.1 ns, takes the
smaller size of its family that brings that sink latest within the aim.
Clock gates keep ``sdlclkp_4``, since a smaller gate gains most from the
routed wire, and a leaf buffer's output slew stays under 0.20 ns at ss
(about 130 ps at typical, where sign-off allows 150 ps at the clock pins).

The root, spine and segment nets of each clock carry a routing rule of
double spacing on every layer (``clock_spacing``), which keeps a free track
either side of each wire. On the routed draws of run ``clock_margin`` the
latest register came 0.05 to 0.13 ns earlier with it. A rule on met3 and met4
alone sent parts of the spine down to met1, where the global router found
room, and tripled their resistance. Where the global route is congested the
router drops the rule for a net (``GRT-0273``), as it did for four segment
nets on draw 5.

The routed layout is repaired again in the repair stage, on its extracted
wires, since the routed wires of the gated branches run longer than the
placement's estimate where the registers of one gate are spread (282 um of
wire for a leaf whose five registers span 176 um of half perimeter, on
draw 3 of run ``clock_margin``):

* A gate copy whose latest sink comes after 3.40 ns and that drives three or
  more leaf buffers hands its farthest leaf to the nearest copy of the same
  gate that drives fewer and comes 0.15 ns earlier. Copies of one gate share
  their clock, enable and test enable, so any copy may drive any of the
  gate's leaves.
* A leaf buffer with a clock pin slower than 0.215 ns at ss is split in two
  (on three placement draws a leaf's slowest pin by sign-off's typical
  corner read at most 0.674 of its ss slew by the flow's extraction, so
  150 ps at tt is about 0.223 ns at ss, and the later repairs slowed one
  leaf by a few ps after the split; run ``draw_margins``). It is split
  across the longer side of its registers' box. The new leaf takes a copy
  of its own gate copy or mid buffer, placed halfway between that cell and
  the leaf, so that no driver gains load: on the release layout of 1.12 a
  gate copy that took a second leaf this way came 94 ps later on average,
  and its latest sink up to 313 ps later (run ``clock_split``).
* The sizes are balanced again with the aim 0.15 ns below the latest sink,
  and a cell whose latest sink comes after the aim takes back the larger
  size of its family that brings that sink earliest: sizes chosen at the
  tree on the estimate left some late branches small.
* A branch whose earliest sink still comes more than 0.6 ns before the
  latest gets a ``clkbuf_1`` ahead of its highest cell whose sinks then all
  stay 0.15 ns before the latest, from the segments down. This is the one
  place where delay is added to balance: the small branches of the east
  spine end and of the reference reader reach their smallest sizes and
  still came 0.7 to 0.8 ns before the latest on some draws.
* A gate copy or mid buffer that drives two or more leaves and whose latest
  sink still comes after 3.35 ns hands the leaf of that sink to a copy of
  itself, placed halfway between the two, and the changed nets are routed
  again ahead of the timing repair. Sign-off's extraction reads the latest
  register about 0.07 ns later than the flow's, most of it on the root and
  spine nets, and the repairs that follow moved the latest by up to
  0.02 ns, so the aim keeps about 0.06 ns to the 3.5 ns target by
  sign-off's extraction (run ``clock_split``).

The gate copies over the leaf buffers, not over the registers, are set by
congestion. A gate copy that drives its registers directly must stay within
about 0.04 pF for the clock-pin slew, which took 2,000 to 3,000 copies,
each with an enable and a test enable to wire; their nets and the buffers
that the repair put on them overflowed the global route by up to
264 tracks (run ``clock_inverters``). A copy drives leaf buffers within
0.025 pF and 200 um, about two of them, which gives about 1,300 copies
(1,300 on the release draw, 1,382 to 1,441 on the other four). With 0.055 pF and
400 um (about 700 copies, three to five leaves each) the gate copies of the
patch fetch's ring lines were the latest stage on every draw, 0.58 to
0.64 ns each, and the latest register came at 3.57 and 3.67 ns on two of
four draws (run ``clock_margin``, trial R). The smaller copies cost routing
room: their enables and test enables reach twice as many cells, and the
overflow ahead of detailed routing rose on every draw (Release notes,
Known weaknesses). The test enables now come from a tree of their own
(Scan).

``reg_clk`` is timed against ``core_clk`` as one clock, and in shift mode
all three clocks are. The same script builds ``reg_clk`` and ``pix_clk``
with the same stages and spine, from their own pins on the north edge. Their
few sinks hang from one or two spine ends, so their branches carry less
load and arrive earlier, and ``clkbuf_2`` cells at their roots delay them to
``core_clk``'s mean latency at the tree. Routing delays them more than
``core_clk``, so on the extracted routed layout the chains lose or gain
cells until their mean is within half a cell of ``core_clk``'s less
0.035 ns. Sign-off's extraction reads ``reg_clk``'s distribution 0.13 ns
slower than the flow's and ``core_clk``'s 0.06 ns slower (run
``signoff_971ad3f``), and the aim halves that difference: in run
``signoff_cff55a0`` ``reg_clk`` arrives 0.12 ns before ``core_clk`` on
average by the flow's extraction and 0.05 ns before by sign-off's (2.993
against 3.042 ns at ss), within the 0.2 ns target for the edge-aligned
clocks. The constraints are then read again with
the distributions in place, so that the port budgets count from the mean
clock arrival, and setup and hold are repaired at both corners. Shift mode
keeps hold and removal checks that functional mode leaves out (resets and
the pixel FIFO crossings), so hold is repaired once more with the shift
constraints. Hold is repaired with buffers only, and the delay cells are not
on the approved list.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency, slow (ns)
     - Spread, slow (ns)
     - Latency, fast (ns)
   * - ``core_clk``
     - 17,085
     - 2.98 (2.69 to 3.30)
     - 0.61
     - 1.05
   * - ``reg_clk``
     - 189
     - 2.86 (2.74 to 2.97)
     - 0.23
     - 1.01
   * - ``pix_clk``
     - 175
     - 2.87 (2.79 to 2.91)
     - 0.12
     - 1.03

Latencies are the middle of the early and late arrival at the registers and
at the twenty SRAM clock pins, by the flow's extraction of the final layout
of run ``signoff_cff55a0``.

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

The budget follows the longest path of ``core_clk``: from the clock pin on
the north edge (x 1505 um) the trunk of 1.06 mm to the junction, the three
spine levels of 641, 320 and 160 um to a spine end, a segment down a channel
to the farthest tap (900 um, the south end of channel 3 and the south row's
SRAM write-port clock pins), the tap, the gate copy and the leaf, each
stage at its load limit. Delays are read from the Liberty tables at each
stage's input slew and load, with rise and fall followed separately, and
the wire at 0.116 ohm/um and 0.21 fF/um at ss (``scripts/clock_budget.py
path``, with the stage lists in ``doc/clock_budget``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire (um)
     - Load (pF)
     - Input slew (ns)
     - Delay (ns)
     - Sum (ns)
   * - root ``clkinv_8``
     - 1,060
     - 0.263
     - 0.100
     - 0.431
     - 0.431
   * - spine 1 ``clkinv_8``
     - 641
     - 0.175
     - 0.479
     - 0.468
     - 0.899
   * - spine 2 ``clkinv_8``
     - 320
     - 0.108
     - 0.329
     - 0.313
     - 1.211
   * - spine 3 ``clkinv_8``
     - 160
     - 0.135
     - 0.226
     - 0.291
     - 1.502
   * - segment ``clkinv_8``
     - 900
     - 0.209
     - 0.239
     - 0.419
     - 1.921
   * - tap ``clkinv_8``
     - 400
     - 0.124
     - 0.386
     - 0.351
     - 2.272
   * - gate copy ``sdlclkp_4``
     - 75
     - 0.024
     - 0.245
     - 0.431
     - 2.703
   * - leaf ``clkbuf_8``
     - 150
     - 0.058
     - 0.151
     - 0.349
     - 3.052

The path sums to 3.05 ns at ss, 1.78 ns at tt and 1.13 ns at ff, and its
slowest slew is 0.48 ns, at the junction, against the 1.0 ns limit. To an
SRAM write-port clock pin by a mid buffer and a leaf it sums to 3.11 ns.
Without the leaf level, with gate copies of 0.038 pF over the registers, it
sums to 2.80 ns, but the copies then number in the thousands (Clock trees).

The budget of release 1.6 took ``clkbuf_8`` as the strongest driver of the
approved list and concluded that the wire from the clock pin to the taps
had to shrink from about 3 mm to 2 mm. That was wrong. ``clkinv_8`` has five
times the input capacitance of ``clkbuf_8`` but a single stage, and a line
of it repeated every millimetre takes 0.52 ns/mm at ss against 0.83 ns/mm
for ``clkbuf_8`` (both edges followed), and as a tap over 0.11 pF at
0.4 ns of input slew it takes 0.26 ns against 0.47 ns. The lengths can stay, and the drivers change. The
farthest sinks lie at least 2.85 mm of Manhattan distance from the clock
pin's best place on any edge (the smallest, over the places on each edge, of
the greatest distance to a sink), about 1.5 ns of repeated ``clkinv_8``
line.

Repeated ``clkinv_8`` lines, from the slow corner's tables with each stage
at the slew that the stage before it gives:

.. list-table::
   :header-rows: 1

   * - Stage length (um)
     - 250
     - 500
     - 750
     - 1,000
     - 1,500
   * - ``clkinv_8`` (ns/mm)
     - 0.73
     - 0.58
     - 0.54
     - 0.52
     - 0.50
   * - ``clkinv_8`` slew (ns)
     - 0.15
     - 0.24
     - 0.34
     - 0.44
     - 0.63
   * - ``clkbuf_8`` (ns/mm)
     - 1.43
     - 1.03
     - 0.89
     - 0.83
     - 0.74
   * - ``clkbuf_8`` slew (ns)
     - 0.17
     - 0.30
     - 0.43
     - 0.57
     - 0.83

Every branch has the same stages, so the spread comes from the loads within
a stage. A ``clkbuf_8`` leaf takes 0.24 ns at 0.005 pF and 0.42 ns at its
limit, and no smaller size is slower at a few femtofarads, which is why
light groups are joined to their neighbours and single-load cells moved
towards their drivers (Clock trees).

``make check-clock-tree`` reads the final database with its slow-corner
parasitics and fails if the insertion delay of ``core_clk`` at any register or
SRAM clock pin exceeds 3.5 ns, if the spread of these latencies exceeds
0.7 ns, if the hold buffers take more than 8% of the standard-cell area, or
if any register, latch, clock gate or SRAM clock pin of the three clocks
sees an odd number of inversions from its clock pin. It reads each cell's
sense from its Liberty function. Its self test first runs the check with
limits just above the layout's own figures, where it must pass, and then on
a copy with one register behind twelve ``clkbuf_1`` cells, extra hold
buffers and one inverter of ``core_clk`` taken out (the one with the fewest
clock pins below it, 87 on the release layout), where all four items must
fail.

Reset distribution
------------------

Each reset synchronizer (``u_core_reset_sync``, ``u_reg_reset_sync`` and
``u_pix_reset_sync``) drives the asynchronous reset and set pins of its
domain through its test-mode bypass mux, which stays beside the
synchronizer. The net after the mux is distributed by a tree of buffers that
the flow builds at placement, ahead of design repair (``flow/lib/reset.tcl``).
The sinks are found by query as every load pin of that net: the flip-flops'
``RESET_B`` and ``SET_B`` pins, and the ``D`` pin of each first stage of a
synchronizer that takes the same reset into another domain. Buffers that the
timing-driven global placement left on the net are taken out first.

The tree is built from the sinks up. Each level splits the pins below it by
zone of the floorplan, as the clock distributions do, within the load, span
and fanout of its level, and gives each group a buffer. A leaf buffer stands
at the centre of its sinks. A buffer of a higher level is moved towards the
mux, along one axis and then the other, as far as its load allows and to a
point clear of the macros and their halos, so the levels share the way from
the mux. The trunk level repeats until the pins left fit the root buffer at
the mux. Every sink of a reset is reached through the same number of
buffers, all ``buf_8``, so the polarity is kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Load at most (pF, estimate at ss)
     - Span at most (um, half perimeter)
     - Fanout at most
     - Place
   * - leaf
     - 0.10
     - 250
     - 16
     - centre of its sinks
   * - branch
     - 0.12
     - 600
     - 12
     - towards the mux
   * - trunk, repeated
     - 0.15
     - 5000
     - 4
     - towards the mux
   * - root
     - 0.15
     - none
     - 4
     - at the mux

The cells and nets of the trees are kept from repair from placement on, so
they stay within the slew and load limits by their settings alone. Left to
repair, each net had become a chain of repeaters, most of them with one
load: in run ``signoff_cff55a0`` the core reset reached its latest sink
through 34 buffers in series, 12.1 ns after the synchronizer's clock pin,
with 0.95 ns of recovery slack at ss.

The settings rest on each net's wire estimate, the half perimeter of its
pins' box, and routing can lead a net far past it. On placement draw 5 of
run ``test_enables`` the router led ``core_reset_trunk2_2_out`` round the
crowded stub of channel 2 with 2,481 um of wire for 604 um between its
pins (2.1 ns of slew at ss), and with other routes a trunk net between
channels 2 and 3 took 1,953 um for a half perimeter of 1,138 um, since it
runs down one channel and up the other. So after the last repair of the
routed layout, a net of a distribution with a load pin over 0.9 ns at ss
by the flow's extraction (the constraints' 1 ns less the routed repairs'
10%) takes one ``buf_8`` before all its loads, halfway along the way from
its driver to their centre, along one axis and then the other and clear of
the macros, and the two nets are routed again
(``buffer_slow_reset_nets`` in ``flow/lib/reset.tcl``). On that draw it
buffered two trunk nets, and the core reset's latest pin came at 4.670 ns
with 8.110 ns of recovery slack. The repairs themselves stay off the
distributions: set free for the last repair of limits, they were buffered
against switching neighbours too, and the core reset's latest pin came at
8.605 ns on draw 5, with 4.440 ns of recovery slack, and on draw 1 after
20 buffers in series in place of 7.

The placement, clock tree, global route and final steps print a
``reset_tree`` line for each synchronizer with its sinks, the buffers
between the mux and a sink, the latest arrival at a reset pin after the
synchronizer's clock pin (worse of rise and fall) and the worst recovery
slack of those pins, both at ``ss_100C_1v60``. The latest arrival must be
5 ns or less at ss, and the recovery slack at least 5 ns.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Sinks
     - Buffers in series
     - Buffers
     - Latest arrival at ss (ns)
     - Recovery slack at ss (ns)
   * - ``u_core_reset_sync``
     - 875
     - 7
     - 117
     - 5.425
     - 7.283
   * - ``u_reg_reset_sync``
     - 144
     - 3
     - 13
     - 2.976
     - 23.902
   * - ``u_pix_reset_sync``
     - 14
     - 5
     - 5
     - 3.693
     - 35.763

The figures are the final step's, on the flow's extraction of the layout of
run ``signoff_e64ac68``. There the trunk net ``core_reset_trunk3_0_out``
took the buffer of the routed layout, and the core reset's latest pin comes
after the 5 ns (Release notes, Known weaknesses); it came at 5.17 ns already
on the global routes. The long nets of ``u_pix_reset_sync``'s tree, 500
to 680 um each, are those into reset pins that the repair's coupling
estimate finds moved most by switching neighbours (up to 0.73 of the
supply). No sign-off check judges coupling.

Routing and fill
----------------

Signals route on met1 to met4 and clocks on met3 and met4. The global route
takes away 20% of the tracks on met1 and 25% on met2 for the detailed router.
met3 and met4 keep their full capacity, because an adjustment removes whole
tracks from a gcell edge (10% took 15.6% of met3 and 16.5% of met4). The
central channel is short of horizontal tracks (met1 and met3) under larger
adjustments: with 45% on met1 and 20% on met3 its overflow was about 10,000
tracks, against about 250 over the whole block at the former values before
the clock tree. The router runs up to 150 rounds and stops when they no
longer gain, after the clock tree and again after the repair on the global
routes; allowed to end congested, it stopped at the first round in which
every gcell edge had free tracks. Global placement is routability-driven.

The detailed router follows the global routes that the global route stage
leaves after its repair and a layer relief (``4_groute_repaired.guide``),
whose overflow by area that stage reports (``4_groute_repaired_overflow.txt``).
A fresh global route of the same layout would end elsewhere. Where an edge
still overflows after the repair, its lower layer (met1 across, met2
upright) is full to the reserve; the relief moves the net that crosses the
edge on that layer in the longest run to met3 and met4 and routes the moved
nets again, in up to 30 rounds and for at most 50 nets in all. Thousands
of moved nets crowd the vias to met3 and met4 at their pins: on two other
placement draws a relief without the bound left 814 and 39,473 detailed
routing violations, where the same draw without it routed clean (run
``layer_relief``). The relief is for the last few edges of a placement.

In run ``signoff_e64ac68`` the global route after the clock tree overflows
by 1,426 tracks and the routes after the repair by 1,375, each edge with
free tracks on another layer. The relief would move 987 nets, past its
bound, so the 1,375 tracks are kept for detailed routing, which ends with no
violation. On the same seed release 1.12's netlist kept 2,759 tracks (run
``signoff_da86f93``), release 1.11's 933 (run ``signoff_1384b5d``, 367 of
them in the central channel and 501 in the stub of channel 4) and release
1.8's 135 (run ``signoff_37104c8``). The figures depend on the placement
draw: at four other seeds the same flow and netlist keep 152 to 876 tracks
(run ``clock_split``; runs ``draw_routability``, ``draw_margins`` and
``test_enables`` measure where the demand comes from, and the changes tried
against it).

Antenna diodes (``diode_2``) are added on the global routes with a margin of
30% below the ratios, the detailed router cures what remains, and the repair
of the routed layout adds diodes once more with the same margin. The kit's LEF
gives the diode's pin a gate area beside its diffusion, and the router adds
that area to every net it protects, so that one diode counted three to four
times over against sign-off, which counts its diffusion alone. The layout
therefore reads a run-time copy of the cell LEF without the diode's gate area.
The run-time copy of the SRAM LEF gives each input pin a gate area of
0.06 um2 and each output pin a drain area of 0.4347 um2, the diffusion of the
kit's smallest diode, since the kit's view has neither. A diode also stands
beside each SRAM input that is not held constant and beside each gate that an
SRAM output drives. A tie output has no diffusion in its view either, so each
tie load gets its own ``conb_1`` beside it. Decap and filler cells fill the
rows after routing (Power grid), and every cell's supply pins are checked
again.

``conb_1`` and ``and2_0`` break the ``npc.2`` spacing beside some neighbours
(``o21ai``, ``o32ai``, ``xor2``), so they keep a free site on either side at
every legalization.

Estimates before routing read slews and loads low against the extracted
layout, so design repair keeps 40% of each slew limit and 20% of each load
limit in hand at placement. On the global routes it keeps 20% of each slew
limit: after the clock tree of release 1.10's draw, 455 of the 562 drivers
over 0.6 ns there were within 0.8 ns, and the routed repairs, which keep
10% on the extracted wires, repair what routing slows past the limit. The
repair on the global routes so inserted 36 to 50% fewer buffers on five
placement draws (run ``test_enables``). The test and
scan enable nets, which the constraints hold constant but which switch on the
tester, are repaired too, with the enables set free on the global routes.
On the global routes, setup is repaired on the cells of failing paths alone
and no cell is moved. Sizing every cell together, most of them on paths
that met, changed the overflow of the route after the repair by a hundred
tracks and more in the datapath stub of channel 3 (run
``clock_inverters``).
Every port has a ``buf_4`` beside it (``test_mode``, which the functional
constraints hold constant, gets its own).

The routed layout is repaired on its extracted parasitics (``make eco``). The
early branches of the clock distributions are slowed again by cell size and
the roots of ``reg_clk`` and ``pix_clk`` aligned again (Clock trees), then
timing, slew and load are repaired in
functional mode and routed again after each round. Setup is repaired to
0.85 ns at ss by the flow's extraction: the release's 0.5 ns at sign-off
and the largest gap measured between the two extractions on a worst path,
0.31 ns on a placement draw where the flow read +0.118 ns and sign-off
-0.195 ns (run ``draw_margins``); elsewhere the flow reads setup lower than
sign-off. Hold under the shift
constraints and antennas follow in a session of their own, because the
functional constraints' exceptions would stay in force after the shift
constraints are read. The repair extracts with the max rules alone and times
no typical corner, so hold keeps 0.1 ns in hand. The detailed router leads
some of the shift-mode hold buffers' nets round the crowded search region
(a ``clkbuf_1`` drove 271 um of wire to a register 35 um away, at 1.02 ns
of slew, in run ``signoff_efa3ae9``), so a last pass repairs slew and load
on the extracted layout in functional mode, with setup held and no hold
repair, and routes again. A repair of the limits under the shift
constraints, blind to the functional paths, took functional setup to
-1.25 ns in one trial (run ``route_overflow``), so this pass runs in
functional mode only. After it, a ``core_clk`` leaf buffer with a clock pin
still over the split's 0.215 ns at ss takes the smallest larger size that
brings its pins within it, or its largest, and its nets are routed again:
the leaves split in the repair stage, and the repairs since, left such
leaves (on placement draw 3 a split leaf of two registers read 0.254 ns at
ss, 151.0 ps at sign-off's typical corner, and 135.8 ps once resized; run
``draw_margins``).

The GDS is the routed DEF streamed by KLayout with the kit's layer map, the
cells taken from the kit's cell library and the SRAM from its own GDS. The
block's pin shapes are also drawn on the routing layers (datatype 20).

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
     - global placement, scan chains and enable tree, port buffers, SRAM pin
       buffers, read registers at their pins, reset distributions, design
       repair, legalization, timing repair on ideal clocks
     - ``2_place.odb``, ``.def``, ``2_place_units.txt``, ``scan_chains.txt``
   * - ``make cts``
     - clock distributions with their gate copies and cell sizes, the
       tree of the clock gates' test enables, root
       delays of ``reg_clk`` and ``pix_clk``, setup and hold repair at both
       corners
     - ``3_cts.odb``, ``.def``
   * - (next step of ``make global-route``)
     - hold repair under the shift constraints
     - ``3_shift.odb``, ``.def``
   * - ``make global-route``
     - spacing rule on the clock trunks, global route, overflow by area,
       channel budget, antenna diodes, repair
       on the routes, the repaired routes, the layer relief and the overflow
       by area of the routes kept
     - ``4_groute.odb``, ``.def``, ``.guide``, ``4_groute_overflow.txt``,
       ``4_groute_channels.txt``, ``4_groute_units.txt``,
       ``4_groute_repaired.guide``, ``4_groute_repaired_overflow.txt``
   * - ``make route``
     - detailed route on the repaired global routes, filler cells
     - ``5_route.odb``, ``.def``, ``5_route_drc.rpt``
   * - ``make eco``
     - repair of the routed layout: late leaves to other gate copies, slow
       leaves split, clock cell sizes, delay buffers on early branches, root
       delays of ``reg_clk`` and ``pix_clk``, timing and limits in
       functional mode; then, in a
       session with the shift constraints alone, hold, antennas and filler
       cells; then slew and load once more in functional mode, leaves
       with a clock pin still over the split's limit resized, and reset
       nets with a pin over 0.9 ns buffered halfway
     - ``5_eco.odb``, ``5_eco_shift.odb``, ``5_eco_limits.odb``, ``.def``,
       ``5_eco_drc.rpt``
   * - ``make final``
     - extraction at both corners, timing, clock and hold reports, GDS
     - ``6_final.odb``, ``final.def``, ``final.gds``, ``6_final_*.spef``
   * - ``make picture``
     - cells by unit, regions, straps, congestion markers
     - ``layout.png``, ``congestion.png``
   * - ``make draw DRAW_SEED=N``
     - the flow through the global route on placement seed N in
       ``build/draws/seed_N``, at the flow's thread count, and a row of its
       figures; with ``DRAW_DEPTH=signoff`` on to the GDS and sign-off's
       ``slack``, ``electrical``, ``clocks`` and ``routing`` checks;
       ``make draw-table DRAW_TABLE=F`` writes the rows found as tables, and
       ``make draw-selftest DRAW_SEED=N`` sees the row refuse copies of the
       draw's log without the relief's total or the core reset's line
     - ``build/draws/seed_N/row.csv``
   * - ``make check-floorplan``
     - the placed layout against this document
     - ``check_floorplan.log``
   * - ``make check-clock-tree``
     - ``core_clk`` insertion delay and skew at the slow corner on the
       extracted layout, hold buffer area
     - ``check_clock_tree.log``

Each step starts from the database of the one before, and make reruns only
the steps whose inputs changed. Until the clock tree, timing is reported at
the slow corner with ideal clocks. From the clock tree on, both corners are
loaded: ``ss_100C_1v60`` with the max wire parasitics for setup and
``ff_n40C_1v95`` with the min ones for hold. The min rules of the kit give
0.56 of the max rules' resistance and 0.87 of their capacitance, which scale
the estimates. The slow corner's estimated capacitance is raised by a
quarter, because extracted clock trees came out 15 to 23% slower than
estimated. The final step extracts with the kit's own rules. Hold is repaired
with 0.1 ns in hand after the clock tree and 0.15 ns on the global routes. Probe cells,
whose output lies on met5, are replaced by ``buf_8`` at the floorplan.

Gates
-----

The steps through placement stop the flow with an error, so that
``make place`` fails, on any of these:

* a constraint that matches nothing while the constraints are read (a port,
  pin, cell, net or clock not found),
* anything that ``check_setup`` reports in the functional mode, such as an
  unconstrained endpoint; at the floorplan before the scan twins, and after
  the chains are stitched,
* a macro outside the core, overlapping another, off the manufacturing grid,
  turned otherwise than planned or not fixed,
* a supply pin of any instance on a net other than ``vccd1`` or ``vssd1``, or
  either net failing ``check_power_grid``.

``make flow-gates-selftest`` runs each gate on a bad copy of the input (a
constraint on a missing port, the vector outputs without output delays, a
macro moved outside the core, onto another, off the grid by 1 nm, or turned,
and a cell's power pin left open) and passes only if each stops at its own
gate.

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed layout to
the starting utilization (within 1.5 points of 45%) and its placed value (at
most 55%), each region's starting density (at most 60%) and placed density (at
most 66%) with every fenced cell inside its boxes, the macros' orientation,
pin sides, fixed status, core edges, grid phase and spacing, the keep-outs
around the macros, the side and span of every port, the routing layers of the
signal pins and wires, the supply straps by layer, every flip-flop as a scan
twin, and the scan chains once they are stitched: every scan input connected,
the chains complete and within one flip-flop of each other in length, and every
scan output gated by ``test_mode``. Its self-test runs it on a copy of the
layout with a turned macro, a moved port, a cell inside a halo, an ungated scan
output and a broken chain, which it must reject.
