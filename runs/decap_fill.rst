Decap fill
==========

Run ``decap_fill``: the last repair stage and the final stage of the flow
on the repaired layout of release run ``signoff_cff55a0`` (four threads),
with the free row space filled by decap cells, then sign-off's ``drc``,
``lvs``, ``antenna``, ``ir``, ``electrical``, ``routing``, ``placement``,
``grid`` and ``slack`` checks, and in a second run ``equiv``, ``gatesim``,
``structure``, ``size``, ``placement`` and ``power`` on the same layout.

With the decap cells first in the filler list, sign-off's DRC failed on one
rule:

.. code-block:: text

   rule/npc.2: 55 of 'npc.2 : min. npc spacing, should be manually merged if
   less than : 0.27um' at (1534.02, 1611.44) in icecap_me, (2458.16, 842.00)
   in icecap_me, (2463.22, 784.56) in icecap_me and 52 more

All 55 markers stand where a decap cell abuts an ``and2_0``. A decap cell
has an npc band over its whole width, which the fill cells lack, and the
filler placement does not keep the free site that the flow holds on either
side of ``and2_0`` and ``conb_1`` at every legalization. With a ``fill_1``
placed on each of those sites first, every check of both runs passed, LVS
and DRC included, and the project's cell check passed on the synthesized,
floorplan and final netlists and the final DEF. The decap cells draw only
leakage (3.24 pW each by Liberty), so the static drop and sign-off's slack
stayed as they were: 3.31 mV (0.18%) on ``vccd1`` and +0.140 ns of setup at
ss. The flow's own extraction sees the cells' li1 under the met1 wires and
read 0.7% more net capacitance.

Capacitance of each decap cell between ``VPWR`` and ``VGND``, from an AC
analysis at 1 MHz of the kit's cell netlists with the kit's combined model
library (ngspice):

.. code-block:: text

   * decap cell capacitance between VPWR and VGND at 1.8 V, tt corner
   .lib $PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice tt
   .include $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
   .temp 25
   V3 p3 0 dc 1.8 ac 1
   X3 0 0 p3 p3 sky130_fd_sc_hd__decap_3
   (the same for decap_4, decap_6, decap_8 and decap_12)
   .control
   ac lin 1 1meg 1meg
   let c3 = -imag(i(v3))/(2*pi*1e6)
   print c3
   .endc

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (sites)
     - Capacitance (fF)
   * - ``decap_3``
     - 3
     - 6.77
   * - ``decap_4``
     - 4
     - 11.77
   * - ``decap_6``
     - 6
     - 21.74
   * - ``decap_8``
     - 8
     - 31.73
   * - ``decap_12``
     - 12
     - 51.70

The same analysis at ss and ff moved the values by 0.2%, and at 1.60 and
1.95 V by about 1%. A hand estimate from the oxide capacitance and the
transistors' width and length agreed within 8%. The figures leave out the
layout's parasitics, the well junctions (which fill cells have too), the
grid's own capacitance and the decoupling of idle cells and of the SRAM
macros.
