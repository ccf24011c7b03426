.. ============================================================================
.. midge_grid.rst  Top grid redesign and the LVS short of top run 2
.. ============================================================================

=====================================
Top grid redesign
=====================================

Top run 2 failed the rule deck on its power grid and LVS on one VDD to VSS
short. The grid had never been through the deck before that run.

.. code-block:: text

   fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (71.00, 75.00) in midge ...
   fail rule/V6.S.1-2-3: 37125 of 'Min. spacing between V6 : 45nm' at (152.01, 144.18) in midge ...
   fail shorts: 1 shorts: VDD to VSS

1 Causes
========

- The M9 straps under the bump columns were 6 um wide, against a maximum
  of 2 um.
- The top grid joined M7 to the M2 rails of its own rows by five-layer via
  stacks (``add_pdn_connect {M2 M7}``) with the tool's default cut arrays,
  whose V6 cuts stand 34 nm apart against 45 nm. The same stacks sat on
  every rail under every M7 strap and blocked M3 to M6 in the strips, where
  the detailed route of top run 2 left its M3 spacing markers.
- The short does not lie in the grid. The top of run 2 was placed and
  routed on the abstract of the first routed tile and merged with the GDS
  of the third, whose rows sit one row further in. Every M1 and M2 rail end
  at the tiles' east and west edges therefore changed net between the
  abstract and the layout (1,908 of 2,060 supply pin shapes). A KLayout
  trace of the merged GDS alone keeps VDD and VSS apart; the short appears
  only where sign-off joins the layout to the abstract's pins, for example
  on M2 at (111.870, 137.691) um at lane 0's east edge.

2 New grid
==========

The following table gives the grid as built by ``flow/midge/pdn.tcl``.

======  =======================  ===================  ============================
Layer   Width, spacing, pitch    VDD centres          Extent
======  =======================  ===================  ============================
M1, M2  0.018 um followpins      rows                 rows
M5      0.12, 0.072, 5.4 um      x = 4.86 + 5.4k      rows of the strips and column
M6      0.288, 0.096, 5.4 um     y = 3.50 + 5.4k      one pair in each strip
M7      0.544, 2.156, 5.4 um     x = 3.51 + 5.4k      whole die
M8      1.8, 1.2, 6.0 um         y = 4.0 + 6k         whole die
M9      1.5, 1.0, 5.0 um         x = 1.25 + 5k        whole die, cut under pads
======  =======================  ===================  ============================

M7 lands on the M6 straps and on the tiles' M6 pins through 4 x 7 V6 arrays
at a 0.078 um cut pitch (46 nm between cuts), and M9 on M8 through V8 arrays
at 0.114 um. The rails reach M5 through V2 to V4 at each M5 strap, as in the
tile. The 5 um M9 pitch divides the 50 um bump pitch, so every pad sees the
same pattern. Under each pad the M9 stripes of the other net are cut by M9
blockages 9 um either side of the pad centre, so that the pad lies over
three whole stripes of its own net only. The 108 bump points of the
sign-off configuration lie on M9 of their own net.

3 Results
=========

The deck was run on the grid alone, on the floorplan of a trial variant
with the tile's M5, V5 and M6 merged, in a window of x 0 to 110 um and y 0
to 150 um (two bump columns, the west column and tile 0), with
``tests/grid/grid_drc.sh``. V1 and the device layers were left out, since
the deck's V1 enclosure checks on the followpin arrays did not finish; V1 is
the same in both grids. Counts are of the repeated cell, not of every
instance, so they understate the die (V6.S reads 7 here against 37,125 in
sign-off).

=====================================  ===========  ===========
Rule                                   Old grid     New grid
=====================================  ===========  ===========
M9.W.5 (M9 maximum width)              4            0
V6.S.1-2-3 (V6 spacing)                7            0
V7.S, V8.S                             0            0
M5.W.2                                 4,880        0
M5.S.2, M5.S.5, M5.W.5 (in the tile)   10           10
V2 to V7 .AUX.2                        204          198
Total                                  5,105        208
=====================================  ===========  ===========

Sign-off judges neither M5.W.2 nor the .AUX.2 rules, which stock blocks
break too. The remaining M5 markers lie inside the tile's own M5 and are
the same in both grids.

Static drop on the placed trial top (``make midge-ir``, 137 mW with each
tile at 15.5 mW) was 0.71% on VDD and 0.65% on VSS against 1.8%; the old
grid read 0.72% and 0.66% in the same run.

Not run on the trial: the whole die through the deck, V1, routing and
sign-off's ir check. The short's cause is removed by building the top on
one set of tile views, LEF and GDS from the same run, which ``make
midge-gds`` now does.
