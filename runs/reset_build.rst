Both levels built again for the core reset register
====================================================

The block's RTL gained the top's core reset register (``top_rst_n``,
``runs/reset_release.rst``), so the block is laid out again from RTL. The
tile's RTL did not change. This session began on a new machine with an empty
build folder, so the tile was built again from its committed files as well,
with ``make tile-place``, ``make tile-finish``, ``make tile-eco`` and
``make -f flow/lmx_fabric/Makefile tile-views`` at their pinned thread counts
(eight, eight and five), on commit ``a1587a5``.

Tile
----

Placement took 4 minutes, the route to GDS 59 and the ECO 2. The ECO found
nothing to repair and left the routing as it was::

   eco: before
   worst slack max 25.73
   worst slack min 6.89
   eco: no cell changed, the routing stays

``signoff run signoff/lmx_tile.toml -j 4 --out build/signoff/lmx_tile`` on
that database took 16 minutes::

   SIGNOFF PASS lmx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its record check passed, so every recorded figure repeated: setup +25.8 ps at
SS, hold +6.9 ps at FF, port skew 23.6 ps, IR drop 0.683%, 43.75 mW, 0 DRC
and router violations, 25,865 synthesised cells. The tile built on this
machine is therefore the tile of record, and its views feed the block below.
