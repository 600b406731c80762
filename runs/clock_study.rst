Study of the core clock tree
============================

Run ``clock_study``: clock tree, global route and, for two variants, detailed
route and extraction on the placement of run ``signoff_3f59798`` (commit
3f59798), four threads. The RTL change of commit cfe9377, which takes the
coarse engine's and decimator's inner gates off the unit's gated clock, was
stood in for by moving each inner gate's clock pin onto the net of the outer
gate's clock pin. That keeps the tree's shape but not the function.

Causes found, at the slow corner:

* Gates behind gates padded every other branch up to two gate delays and two
  trees: taking them apart moved the tree from 7.5 to 5.0 ns and 18 to 26
  cells deep to 12 to 17.
* Gate copies bounded by count alone (64 registers) covered a third of the
  patch line ring, whose registers of one gate are interleaved with those of
  the others, and needed up to 2.4 ns of tree below the gate. Bounding each
  copy also to 400 um of half perimeter gave 1,017 copies and two levels
  below each gate; 250 and 600 um gave 4.91 and 5.42 ns.
* The tree builder makes trees of fanout about 2 at their upper levels, so
  the depth follows the base-2 logarithm of about 3,500 leaves. A
  ``clkbuf_8`` costs 0.27 ns at 32 fF and 0.44 ns at 126 fF, and a repeated
  line about 1.0 ns a millimetre with 500 um segments. The farthest sinks lie
  3.1 mm of wire from the clock pin.
* The builder's result swings by up to 2 ns with small changes of its input
  (padding a few tie cells took one tree from 5.0 to 7.1 ns).
* Routing delays the tree most in the central channel: routed against
  estimated latency was +0.09 ns at the west end and +0.50 ns at x 1200 to
  1800 um.

.. list-table::
   :header-rows: 1

   * - Variant
     - Latency min / mean / max (ns)
     - Skew (ns)
     - Depth
     - Clock wire
     - Global-route overflow
   * - Flow of commit 3f59798, gates nested
     - 7.16 / 7.36 / 7.52
     - 0.36
     - 18 to 26
     - 597 mm
     - 9,960
   * - Same flow, gates taken apart
     - 4.63 / 4.88 / 5.04
     - 0.41
     - 12 to 17
     - 608 mm
     - 10,355
   * - Copies bounded to 400 um, gates taken apart
     - 4.27 / 4.46 / 4.63
     - 0.36
     - 9 to 13
     - 482 mm
     - 5,621
   * - The same, routed and extracted
     - 4.32 / 4.68 / 5.17
     - 0.85
     -
     -
     -

Tried and not kept (latest register at the tree, ns): copies of integrated
gates by the tree builder 6.34; copies of 16 registers 7.94; buffer distances
of 500 and 250 um 7.38 and 9.00; ``clkbuf_8`` alone 5.71; sink clusters of 40
within 150 um 5.04; non-default rules on every level (overflow rose to about
11,400); an own trunk to 8 or 16 region roots, whose region trees alone took
2.2 to 3.7 ns. Evening out the routed tree to 0.4 ns of skew brought the
routed skew from 0.85 to 0.52 ns at 5.20 ns. The clock pins over the second
channel in place of the third shortened the farthest wire by 0.4 mm, and the
mean of three builds from 5.68 to 5.05 ns, which is within the builder's
swing and was not taken up. Reaching 3.5 ns would need a tree of fanout 4 to
8 a level, which this builder does not make, and less routing delay in the
central channel.
