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
     - ``u_pixel_fifo``, ``u_line_counter``, ``u_decimator``
     - central channel from the west core edge to 192 um short of column 1's
       east edge, west strip stub, channel 1 south stub
     - 74,156
     - 141,131
     - 53%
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

The chain order is written to ``scan_chains.txt`` for shift simulation: a line
for each chain with its ports and length, then one line for each element in
shift order with its kind (flop or lockup), instance name and clock.

Clock trees
-----------

``core_clk``, ``reg_clk`` and ``pix_clk`` each get a tree of ``clkbuf_4`` and
``clkbuf_8`` with a skew target of 0.5 ns. The registers behind a clock gate
are spread over their unit (the 160 flip-flops of a patch line stand by bit
position across the patch line ring), so before the trees are built each
clock gate is copied, one copy for each group of at most 64 registers within
400 um (half the perimeter of their box). The copies share the gate's inputs,
every gate stands at the middle of its registers, and the main tree reaches
them. Groups limited by count alone spanned a third of the ring and needed a
tree of their own of up to 2.4 ns below the gate.

The tree builder's result swings by up to 2 ns with small changes of its
input, so the ``core_clk`` tree is built at three leaf slew aims (0.13, 0.15
and 0.163 ns) and the one whose latest register comes earliest is kept. After
routing, the trees are evened out to a skew of 0.4 ns on the extracted
layout, since routing delays them most in the crowded central channel. The
repair's rounds are judged by skew: judged by the worst slack, it took back
both rounds on the layout of run ``signoff_217ed2c`` and left a ``core_clk``
spread of 0.685 ns; the later repairs regain the slack that a round costs.

``reg_clk`` is timed against ``core_clk`` as one clock, and in shift mode all
three clocks are. The trees of ``reg_clk`` and ``pix_clk`` are therefore
delayed at their roots by ``clkbuf_2`` cells until their mean latency matches
that of ``core_clk`` at the slow corner. The constraints are then read again
with the trees in place, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at both corners. Shift mode keeps
hold and removal checks that functional mode leaves out (resets and the
pixel FIFO crossings), so hold is repaired once more with the shift
constraints. Hold is repaired with buffers only, and the delay cells are not
on the approved list.

Routing delays ``core_clk``'s large tree more than the two small ones, so
after the routed tree repair the roots of ``reg_clk`` and ``pix_clk`` get
more ``clkbuf_2`` cells, each taken at the chain's own delay on the
extracted layout (about 0.17 ns), until their mean latency is within half a
cell of ``core_clk``'s plus 0.1 ns. The flow's extraction reads
``core_clk``'s tree 0.15 to 0.2 ns faster at ss than sign-off's, and
``reg_clk``'s about the same (5.31 against 5.51 ns, and 5.25 against
5.22 ns, on one layout of run ``route_capacity``; 5.18 against 5.32 ns, and
5.23 against 5.19 ns, in run ``signoff_f8451a7``; 5.03 against 5.16 ns, and
5.22 against 5.18 ns, in run ``signoff_8058a27``; 4.92 against 5.03 ns, and
5.00 against 4.97 ns, in run ``signoff_5913fb1``), so an offset of 0.1 ns
keeps ``reg_clk`` within 0.2 ns of ``core_clk`` by either extraction.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency, slow (ns)
     - Spread, slow (ns)
     - Latency, fast (ns)
   * - ``core_clk``
     - 17,085
     - 4.92 (4.69 to 5.18)
     - 0.50
     - 1.69
   * - ``reg_clk``
     - 189
     - 5.00 (4.84 to 5.04)
     - 0.20
     - 1.77
   * - ``pix_clk``
     - 175
     - 4.94 (4.92 to 5.09)
     - 0.17
     - 1.75

Latencies are the middle of the early and late arrival at the registers and at
the twenty SRAM clock pins, from the extracted layout of run
``signoff_5913fb1``. The insertion delay of ``core_clk`` is above the planned
3.5 ns. The tree builder makes trees of fanout about 2 at their upper levels
(9 to 14 cells deep), and the farthest registers and SRAM clock
pins lie about 3 mm of wire from the clock pin, which at about 1 ns a
millimetre of repeated wire takes most of the budget on its own; routing in
the crowded central channel adds up to 0.5 ns (run ``clock_study``).
With the roots aligned on the routed layout, ``reg_clk`` arrives 0.08 ns
after ``core_clk`` on average by the flow's extraction and 0.06 ns before it
by sign-off's (4.967 against 5.026 ns), within the 0.2 ns target for the
edge-aligned clocks; ``pix_clk`` arrives 0.03 ns after ``core_clk`` by
sign-off's extraction. In run ``signoff_8058a27`` the same step gave
0.19 ns after and 0.02 ns after, in run ``signoff_f8451a7``
0.06 ns after and 0.14 ns before, and in run ``signoff_9c345a7``, on the
former floorplan, 0.11 ns after and 0.14 ns before.

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

The tree builder's trees above do not meet the specification's 3.5 ns. A
designed distribution was tried in their place (run ``clock_distribution``):
gate copies of at most 0.030 pF beside leaf buffers of at most 0.06 pF over
the free registers and SRAM clock pins, mid cells of at most 0.12 pF, taps of
at most 0.16 pF, spine drivers at a junction in the middle of the central
channel, each driving a run of taps, and root buffers at the clock pin, each
with a trunk of its own, all of them ``clkbuf_8``, the strongest clock buffer
of the approved list. It reached 3.80 ns at most on the routed layout, but
no trial of it routed without violations through every stage while holding
the spread to 0.7 ns, so the release keeps the tree builder.

The budget follows the longest path of ``core_clk``: from the clock pin on
the north edge (x 1505 um) a trunk of 1.06 mm down channel 3 to the junction
(x 1270 um), a spine run of up to 1.9 mm to the farthest taps (the south ends
of channel 4 and of the west strip, and the SRAM clock pins of the south
row), then tap, mid and gate copy. Delays are read from the slow corner's
Liberty tables at each stage's input slew and load, with the wire at
0.20 fF/um:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Input slew (ns)
     - Delay (ns)
     - Sum (ns)
   * - root: trunk 1.06 mm and 20 spine pins
     - 0.29
     - 0.06
     - 0.73
     - 0.73
   * - spine: run of 1.9 mm to one tap
     - 0.38
     - 0.75
     - 1.18
     - 1.91
   * - tap
     - 0.16
     - 0.99
     - 0.85
     - 2.75
   * - mid
     - 0.12
     - 0.43
     - 0.59
     - 3.34
   * - gate copy (``sdlclkp_4``)
     - 0.030
     - 0.33
     - 0.48
     - 3.82

The sum, 3.82 ns, is over the 3.5 ns that the specification sets for the
insertion delay before any routing reserve. Routed with the default rule,
these nets have 0.23 fF/um on the extracted layout, which takes the same path
to 4.04 ns. About half of the sum is the 3 mm of wire from the clock pin to
the farthest taps, driven by two stages, with the slow input slew that this
gives the tap. To keep 0.2 ns of routing reserve within 3.5 ns at 0.23 fF/um,
the longest wire from the clock pin to a tap must shrink from about 3.0 mm
to about 2.0 mm (trunk 0.8 mm, spine run 1.2 mm) and the taps must keep to
0.12 pF: that path sums to 3.24 ns. ``clkbuf_8`` is the strongest clock
buffer allowed, so the lengths are what has to shrink: a clock pin nearer
the middle of the die, the far taps (south row of SRAMs, south ends of the
stubs, north port regions) fed from trunks of their own, or shorter datapath
stubs. Repeating the spine does not help, since each ``clkbuf_8`` stage adds
about 0.2 ns of its own: a level of segment drivers between spine and taps
made the estimated tree 0.3 ns slower (run ``clock_distribution``).

How far the wire can shrink is bounded by where the clock sinks stand. On the
routed layout of run ``signoff_f8451a7``, the registers and SRAM clock pins
of ``core_clk`` reach from x 15 to 2569 um and from y 36 um up: the
write-port clock pins (``clk0``) of the south row of SRAMs face the south
edge of the die, and the west edge strip holds registers down to its south
end. From the clock pin's place (x 1505 um on the north edge) the farthest
sink is 3.14 mm away by Manhattan distance; from the best place on the
north edge (x 1230 um) still 2.87 mm, on the south edge 2.85 mm, on the
west and east edges 3.20 and 3.35 mm, and from the middle of the die
1.99 mm (the layout of run ``signoff_efa3ae9`` gave 2.88 mm on the north
edge). A line of
``clkbuf_8`` repeated at the best spacing that keeps its slew under the 1 ns
limit (stages of about 1.5 mm, 0.35 pF, 0.90 ns of slew) takes 0.72 ns a
millimetre at ss by the Liberty tables (0.80 ns at 1 mm stages, 1.02 ns at
0.5 mm), so 2.85 mm takes about 2.1 ns, and with the fan-out stages of the
table above (tap, mid and gate copy, 1.9 ns at the slews such a line gives)
the path sums to about 4.0 ns. Within this floorplan no clock pin place
reaches 3.5 ns at ss, and turning the macros does not change that. The two
clock pins of a macro stand at opposite corners (``clk0`` at one end of the
write port's short side, ``clk1`` at the far end of the read side), so a
south-row macro turned over brings ``clk0`` to the central channel and
``clk1`` to within 30 um of the die's south edge. With the macro rows flush
with the north and south core edges, one clock pin of every macro lies by
the far edge: from its best place on the north edge (x 1126 um) the clock
pin is 2.77 mm from the farthest SRAM clock pin, and 2.60 mm if the
decimator's macro were mirrored so that its ``clk0`` stood at its east end,
which would turn its read side to the west edge strip. An SRAM clock pin
needs no gate copy, so the line and a leaf buffer take it to about 2.4 ns.
The registers bind. Were every register in the central channel, its west
end would still lie 2.33 mm from the middle of the north edge, and 1.7 ns of
line with the 1.9 ns of tap, mid and gate copy make 3.6 ns. The central
channel (0.85 mm2) cannot hold the block's 0.82 mm2 of cells within the
regions' 60% density limit, so registers stay in the stubs, 2.9 mm away,
and the fan-out below the taps has to shrink too. Without the mid level
(about 0.6 ns) such a path sums to about 3.4 ns before any routing reserve,
with each tap loaded by 15 or more gate copies and leaf buffers. A designed
distribution without the mid level was not tried; with the tree builder,
smaller clock-gate groups meant to drop the level below each gate made the
tree later (run ``gate_groups``).

``make check-clock-tree`` reads the final database with its slow-corner
parasitics and fails if the insertion delay of ``core_clk`` at any register or
SRAM clock pin exceeds 3.5 ns, if the spread of these latencies exceeds
0.7 ns, or if the hold buffers take more than 8% of the standard-cell area.
Its self test first runs the check with limits just above the layout's own
figures, where it must pass, and then on a copy with one register behind
twelve ``clkbuf_1`` cells and extra hold buffers, where all three items must
fail.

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
nets again, in up to four rounds and for at most 50 nets in all. Thousands
of moved nets crowd the vias to met3 and met4 at their pins: on two other
placement draws a relief without the bound left 814 and 39,473 detailed
routing violations, where the same draw without it routed clean (run
``layer_relief``). The relief is for the last few edges of a placement.

In the release run the global route after the clock tree overflows by 46
tracks, 42 of them in the stub of channel 3 and 4 over the macros' edges. The
routes after the repair overflow by 4 tracks on four gcell edges in the
stubs of channels 3 and 4, three of them in the columns of the channel
straps, each with the usage of met2 and met4 together within their capacity;
the relief moves four nets and leaves no overflow ahead of detailed
routing, which ends with no violation. The figures depend on the placement
draw: at five other seeds the same flow leaves 638 to 2,216 tracks ahead of
detailed routing, which the bounded relief leaves alone, and two of them
get a clock tree of 7.5 ns or more (runs ``placement_draws`` and
``layer_relief``).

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
tie load gets its own ``conb_1`` beside it. Filler cells (``fill_1`` to
``fill_8``) fill the rows after routing, and every cell's supply pins are
checked again.

``conb_1`` and ``and2_0`` break the ``npc.2`` spacing beside some neighbours
(``o21ai``, ``o32ai``, ``xor2``), so they keep a free site on either side at
every legalization.

Estimates before routing read slews and loads low against the extracted
layout, so design repair keeps 40% of each slew limit and 20% of each load
limit in hand, at placement and again on the global routes. The test and
scan enable nets, which the constraints hold constant but which switch on the
tester, are repaired too, with the enables set free on the global routes.
Every port has a ``buf_4`` beside it (``test_mode``, which the functional
constraints hold constant, gets its own).

The routed layout is repaired on its extracted parasitics (``make eco``). The
clock trees are evened out first and the roots of ``reg_clk`` and ``pix_clk``
aligned again (Clock trees), then timing, slew and load are repaired in
functional mode and routed again after each round. Hold under the shift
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
-1.25 ns in one trial (``runs/route_overflow.rst``), so this pass runs in
functional mode only.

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
       buffers, read registers at their pins, design repair, legalization,
       timing repair on ideal clocks
     - ``2_place.odb``, ``.def``, ``2_place_units.txt``, ``scan_chains.txt``
   * - ``make cts``
     - clock gate copies, clock trees, root delays of ``reg_clk`` and
       ``pix_clk``, setup and hold repair at both corners
     - ``3_cts.odb``, ``.def``
   * - (next step of ``make global-route``)
     - hold repair under the shift constraints
     - ``3_shift.odb``, ``.def``
   * - ``make global-route``
     - global route, overflow by area, channel budget, antenna diodes, repair
       on the routes, the repaired routes, the layer relief and the overflow
       by area of the routes kept
     - ``4_groute.odb``, ``.def``, ``.guide``, ``4_groute_overflow.txt``,
       ``4_groute_channels.txt``, ``4_groute_units.txt``,
       ``4_groute_repaired.guide``, ``4_groute_repaired_overflow.txt``
   * - ``make route``
     - detailed route on the repaired global routes, filler cells
     - ``5_route.odb``, ``.def``, ``5_route_drc.rpt``
   * - ``make eco``
     - repair of the routed layout: clock trees, root delays of ``reg_clk``
       and ``pix_clk``, timing and limits in functional mode; then, in a
       session with the shift constraints alone, hold, antennas and filler
       cells; then slew and load once more in functional mode
     - ``5_eco.odb``, ``5_eco_shift.odb``, ``5_eco_limits.odb``, ``.def``,
       ``5_eco_drc.rpt``
   * - ``make final``
     - extraction at both corners, timing, clock and hold reports, GDS
     - ``6_final.odb``, ``final.def``, ``final.gds``, ``6_final_*.spef``
   * - ``make picture``
     - cells by unit, regions, straps, congestion markers
     - ``layout.png``, ``congestion.png``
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
