Block grid and IR drop
======================

The sign-off run of commit ``f748879`` read a static drop of VDD 4.68% and
VSS 4.53% of 0.70 V in the top at the virus power (369 mW over
668.928 x 151.74 um, about 3.6 W/mm2), against the top's share of 1.6%.

Where the drop lies
-------------------

The worst VDD point was the M6 pin of ``u_tile_6`` at (544.32, 97.884). The
split below is a hand calculation from that run's per-instance currents and
the sign-off extraction's sheet resistances (M7, M8 and M9 0.401 ohm/sq, M6
0.38 ohm/sq, V6 and V7 8.2 ohm a cut, V8 6.3 ohm a cut).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - mV
   * - M9 column, from the bump row at 125.87 um down to y = 97.5 um
     - about 7.3
   * - M8, from the column at x = 509.46 um across to the M7 strap at 540.53 um
     - about 9.6
   * - V8, V7, M7 and the spreading around the feed points
     - about 5
   * - V6 onto the tile pin (6 cuts, 1.36 mA)
     - 1.9
   * - The tile's M6 pin strap, 3.79 um from that via to the pin's middle
     - 9.1

The analysis draws each tile pin's current at the middle of its M6 strap, so
the distance from a tile's centre line to the nearest M7 strap of its net
counts in full. The centre lines of tiles 1 and 6 fall inside reserved M7
bands.

Variants
--------

Each variant was drawn on a copy of the routed database and measured with
``signoff run ... --only ir`` at 369 mW.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - VDD (%)
     - VSS (%)
   * - base
     - run ``f748879``
     - 4.68
     - 4.53
   * - A
     - M8 2.0 um wide at 1.0 um spacing
     - 4.16
     - 4.15
   * - B2c
     - A, six M9 strips between the columns, one feed point a strip
     - 3.91
     - 3.94
   * - B2
     - B2c with four feed points a strip across the pad
     - 3.36
     - 3.43
   * - C
     - B2, 3 x 7 V6 arrays on the tile pins, M7 straps by pdngen (it kept 5 of 17)
     - 2.59
     - 3.27
   * - D
     - B2, 3 x 7 V6 arrays and an M7 strap of each net beside every tile's
       centre line, over the tile rows alone
     - 2.59
     - 2.58
   * - E
     - D, and 1.2 um M9 strips in every remaining gap
     - 2.46
     - 2.41

B2 changes only M8 and M9, which carry no signal, so it went into the flow's
grid (``flow/lmx_fabric/pdn.tcl``) and can be applied to a routed block by
``flow/lmx_fabric/grid_eco.tcl``. That script rebuilds the grid and stops if
any shape below M8 changes. It was seen to stop on a grid script that also
changed the V6 arrays, and on the floorplan of commit ``7de2012`` it gave the
new grid exactly (97,520 shapes) and the same 672 feed points.

D and E change M7 and V6 and need a new block run. E's extra M9 strips lie
closer than pdngen keeps (about 3.2 um) and were drawn with odb. In D, the
north row's cells at the corner farthest from a bump read 16.3 mV VDD and
14.4 mV VSS, so the north row needs rails and via stacks of its own as well.

None of the variants meets 1.6%. What is left, after M8 and M9 are dense, is
the distance from each tile's centre line to its nearest column and M7
strap. A tile pitch of 84.864 um (8.5 band periods) would put every tile's
centre line outside the bands, and M6 pins split along the tile's straps
would let the analysis spread each tile's current. Neither was tried.

The DRC deck was not run on any variant. The M8 and M9 widths, spacings and
via pitches of B2 were read against the deck's rules, and the routing check
of ``signoff`` passed on D.

D in the flow, commit ``90e0d0a``
---------------------------------

Variant D went into the flow: ``flow/lmx_fabric/tile_straps.tcl`` runs after
the grid generator (``flow/lmx_fabric/post_pdn.tcl``) and put 17 M7 straps
beside the tiles' pin centre lines, and the tile grid drops M7 onto the M6
pins at a cut pitch of 0.08 um both ways. ``grid_eco.tcl`` draws the straps
too. The block was then placed and routed on that grid, and its full
sign-off run read, at 374.2 mW:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop (%)
     - Where
   * - VDD
     - 2.63
     - ``u_tile_6`` (544.32, 97.884)
   * - VSS
     - 2.61
     - ``u_tile_1`` (124.56, 100.18)

This is the third well-founded attempt on the grid (the first grid at
4.68% and 4.53%, M8 and M9 at the deck's density at 3.41% and 3.47%, and
the tile straps here) and none meets 1.6%. The figure stays in the pending
list with what limits it; the tile pitch of 84.864 um and split M6 pins
above remain untried. The deck's DRC passed on this run, with the straps
and the 3 x 7 arrays.
