The core clock's latest register after the routed repairs
=========================================================

Run ``clock_split``: where the latest ``core_clk`` register of release 1.12
(run ``signoff_da86f93``) gets its delay, by the flow's extraction and by
sign-off's, trials of routed repairs on that layout, and the repair adopted
in commit ff9b2e4, tried on seed 1 of the netlist of 5f5ef3f. The release
run of that repair is ``signoff_e64ac68``.

The release layout of 1.12
--------------------------

The latest register, ``u_patch_fetch.g_ring_line[26].line_data[57]``, was
reached after 3.433 ns by the flow's extraction and 3.5004 ns by
sign-off's, against the 3.5 ns target. Its path, cell and wire delay of
each stage in ps, the flow's extraction then sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell delay
     - Wire delay
     - Routed wire (um)
   * - root ``clkinv_8``
     - 333.6, 351.4
     - 53.4, 60.9
     - 1,031
   * - spine level 1
     - 437.3, 454.6
     - 69.4, 75.2
     - 798
   * - spine levels 2 and 3, segment
     - +13.2 by sign-off
     - +3.5 by sign-off
     - 357, 245, 437
   * - tap
     - -4.0 by sign-off
     - +0.3 by sign-off
     - 177
   * - gate copy ``sdlclkp_4``
     - 511.5, 510.0
     - +0.3 by sign-off
     - 130
   * - leaf ``clkbuf_8``
     - 432.4, 437.1
     - +0.8 by sign-off
     - 291

Of sign-off's 67.9 ps more, 48.4 ps come on the root and first spine nets,
which carry the double-spacing rule. Sign-off's extraction credits that rule
with 15% less capacitance per um than a net without it, the flow's with 27%
less; the root net's coupling read 91 fF by sign-off and 75 fF by the flow.
Over the 36 latest registers the difference was 26 to 76 ps, and over all
17,092 it was 33 to 110 ps at the gate copies' inputs (mean 62) and -29 to
+50 ps below them. It is therefore a near-constant offset of the upper tree,
not a share of the wire.

The register was late by the flow's extraction because of the leaf split.
Before the repair stage it was at 3.311 ns under a leaf of four registers
whose slowest clock pin read 0.239 ns, over the split's 0.215. The split
gave half of them a new leaf, 95 um from the gate copy, on the same gate
copy, since that copy's latest sink was under the 3.40 ns aim. With the
second leaf's wire the gate copy's delay went from 430 to 512 ps. The 83
gate copies that took a split leaf came 94 ps later on average (18 to
225 ps), their latest sinks up to 313 ps later; the 1,393 others did not
move. The rehome step moved no leaf, since no gate copy with three or more
leaves had a sink over 3.15 ns before the repair.

Trials on that layout
---------------------

Each trial started from the layout after the limits repair, made the change,
routed the changed nets (no violation left) and was extracted by the flow.
The sign-off column is the flow's figure plus the measured difference for
the same register, not a new extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest, flow (ns)
     - Latest, sign-off estimate (ns)
     - Setup ss (ns)
     - Hold ff (ns)
   * - release layout
     - 3.433
     - 3.500
     - 0.833
     - 0.133
   * - rehome again at 3.40 ns
     - 3.433 (no move)
     - 3.500
     -
     -
   * - the late split leaf to another copy of its gate
     - 3.335
     - 3.412
     - 0.833
     - 0.133
   * - the nearest copy for every split leaf, aim 3.30 / 3.25 / 3.20 ns
     - 3.383 / 3.458 / 3.673
     - 3.408 / 3.522 / -
     -
     - 0.079 / 0.029 / -
   * - a gate copy of its own for the split leaves of gate copies over
       3.30 ns (5 cells)
     - 3.297
     - 3.365
     - 0.839
     - 0.133
   * - the same for all 83 split leaves on gate copies
     - 3.326
     - 3.386
     - 0.770
     - 0.101

Hanging leaves on other copies made them late in turn, since a copy with a
single leaf gained 200 to 340 ps from a far one. ``sdlclkp_4`` is the
largest clock gate of the library, so the gate copy cannot be upsized.

The repair adopted
------------------

Commit ff9b2e4 gives the new leaf of a split a copy of its driver (gate copy
or mid buffer) from the start, so that no driver gains load, and after the
sizes are balanced and the early branches delayed, a driver with two or more
leaves whose latest sink comes after 3.35 ns hands that sink's leaf to a copy
of itself (Floorplan, Clock trees). Both runs below start from the same
routed database of the netlist of 5f5ef3f, placement seed 1::

   old repair: leaf buffers split: 143
   new repair: leaf buffers split: 143, with drivers of their own: 143
               core_clk late drivers relieved by a copy: 3

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at ss
     - Old repair
     - New repair
   * - After balance and delay buffers, flow
     - 3.477
     - 3.441
   * - After the relief, flow
     -
     - 3.359
   * - Final layout, flow (own check)
     - 3.488, spread 0.611
     - 3.372, spread 0.526
   * - Final layout, sign-off's extraction
     - not read
     - 3.429, mean 3.125
   * - Hold buffers
     - 1.75%
     - 1.53%

``signoff run signoff/icecap_me.toml -D layout=... --only
slack,electrical,clocks,routing`` on the new repair's layout passed all four
checks, setup +1.073 ns at ss and hold +0.121 ns at ff. The repairs after the
relief moved the latest register by 0.013 ns on this layout, within the
0.02 ns that the aim allows for.

Not checked
-----------

* The sign-off figures of the trials on the 1.12 layout are estimates from
  the measured differences; only the adopted repair was read by sign-off's
  extraction.
* Why sign-off's extraction credits the spacing rule less was not measured
  beyond the count of coupling partners of the root net (88 by the flow,
  142 by sign-off).
* On the trial layout the flow's last report shows one reset pin,
  ``core_reset_trunk2_0/A``, at 1.00 ns against the constraints' 1.0 ns;
  sign-off's electrical check passed.
