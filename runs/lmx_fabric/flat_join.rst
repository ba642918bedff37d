Flat timing through the tile pins
=================================

The flat timing check (``scripts/flat_timing.sh``) times the block of commit
``90e0d0a`` with the eight tiles in line: the top's routed netlist and SPEF,
the ECO tile's netlist and SPEF under each instance, and the tiles' port
wiring joined into the top's nets by ``scripts/flat_spef.py``. It read
-229.7 ps of setup at SS on the tiles' select registers, through a joined net
of 756 ps, while the block's sign-off on the tile's timing view passed the
same paths by +107 to +174 ps. Both analyses were wrong, each in its own way.

One select net in both analyses
-------------------------------

The net ``net19271`` carries ``req_egress_select[45]`` from the select
generator through ``place19272`` (``BUFx4f_ASAP7_75t_L``) to four tiles.

.. list-table::
   :header-rows: 1

   * - Piece
     - Source
     - Figures
   * - Top net ``net19271``
     - block SPEF
     - 90.2 fF of wire, 159 resistors; 1.6 kohm from the driver to
       ``u_tile_3``, 5.6 kohm to ``u_tile_2``, 8.9 kohm to ``u_tile_0``
   * - Tile pin ``req_egress_select[45]``
     - tile view, SS
     - 1.072 fF; setup -125.0 ps rise, -110.7 ps fall, both scalar
   * - Tile net ``req_egress_select[45]``
     - tile SPEF
     - 0.36 fF, four resistors of 140 ohm in all, to ``hold4702/A``
       (``HB4xp67_ASAP7_75t_L``)
   * - Register
     - tile netlist
     - ``hold4702``, then ``input752`` (``BUFx2``), then
       ``req_egress_select_q[45]``

The path into ``u_tile_2``, each analysis on its worst edge:

.. list-table::
   :header-rows: 1

   * - ``req_egress_select[45]`` into ``u_tile_2``
     - Sign-off, tile view
     - Flat, old join
     - Flat, new join
   * - Wire delay to the pin or the hold buffer
     - 325.0 ps
     - 423.9 ps
     - 315.3 ps
   * - Slew there
     - 1004.4 ps
     - 1268.6 ps
     - 965.2 ps
   * - Hold buffer delay
     - inside the view's constraint
     - 332.4 ps
     - 275.3 ps
   * - Setup slack at SS
     - +174.2 ps
     - -229.7 ps
     - -63.4 ps

The sign-off column was reproduced in ``sta`` from the tile's view
(``build/lmx_fabric/tile/lmx_tile_SS.lib``), the block's ``6_final.v``, its
sign-off SPEF and ``flow/lmx_fabric/lmx_fabric.sdc``. It gives the same slacks
as the sign-off report (``sta.tsv``: +174.2 ps ``u_tile_2``, +107.5 ps
``u_tile_1``).

The flat join
-------------

The joiner numbered the internal nodes of each tile piece from 1,000,000, once
for every piece. The four pieces of ``net19271`` therefore shared the nodes
``net19271:1000000`` to ``net19271:1000009``, which shorted the four tile pins
together through 69 ohm of the tiles' port wiring, pin to pin, and closed nine
resistor loops. Every hold buffer on the net read the same 423.9 ps and
1268.6 ps, ``u_tile_3`` included, although its own branch gives 83.2 ps. Of
the top's nets, 1,086 reach two or more tile pins, and each was shorted in the
same way.

The joiner also grounded each coupling capacitor of a piece at the first node
of its line, which is often the other net's node. Seven of the 17 capacitors
of this piece ended on nodes with no resistor to the net.

The joiner now numbers the new nodes over the whole joined net, grounds each
coupling capacitor at the node on the net, and checks every joined net: its
resistor loops and separate parts must be those of the top's net and its
pieces together, so a shared or misplaced node stops the join.

The tile's view
---------------

With the join corrected the flat path still fails, and this part is real. The
tile's view is written by ``write_timing_model`` with ``set_drive 0`` on every
input (``flow/lmx_fabric/tile_views.tcl``), so each setup constraint is a
scalar that assumes an ideal edge at the pin, and the view sets no slew limit
on its pins. On its tables a falling edge through ``HB4xp67`` into 1 fF takes
about 76 ps from a 5 ps input edge and 147 ps from a 320 ps one. From the
965 ps edge that the top net delivers, the flat run extrapolates 275 ps. That accounts for about 200 ps of the 238 ps between the
sign-off and the corrected flat slack.

Sign-off's slew check covers the top's own cells and reported two pins. In
the same view, 2,295 of the 9,704 tile input pins see more than 320 ps at SS
(848 over 640 ps, 59 over 1 ns), mostly select and enable pins:

.. list-table::
   :header-rows: 1

   * - Tile pins over 320 ps, SS
     - Pins
     - Worst
   * - ``rsp_ingress_select``
     - 379 of 512
     - 1178 ps
   * - ``req_middle_select``
     - 371 of 512
     - 1185 ps
   * - ``req_egress_select``
     - 347 of 512
     - 1222 ps
   * - ``rsp_middle_select``
     - 268 of 384
     - 1101 ps
   * - ``port_delay``
     - 195 of 512
     - 935 ps
   * - other select, enable, valid and scan pins
     - 735
     - 2377 ps (``u_tile_7/scan_in[6]``)

``scripts/flat_timing.tcl`` now checks the slew at every pin of the flat
netlist, tiles included. The fix belongs to the top's select nets (V3), and
the tile's view should carry the cells' slew limit on its input pins so that
the block's own sign-off sees these edges.

Results
-------

Flat timing on the block of ``90e0d0a`` (``bash scripts/flat_timing.sh --out
build/flat_join/after_all``, 17.5 min at 2 threads). The old figures are the
run in ``build/flat_timing``.

.. list-table::
   :header-rows: 1

   * - Flat check
     - Old join
     - New join
   * - Setup, SS func
     - -229.73 ps, 780 endpoints, total -43,679 ps
     - -210.07 ps, 449 endpoints, total -16,462 ps
   * - Setup, SS shift
     - +6,626.84 ps
     - +6,619.69 ps
   * - Setup, FF func
     - +10.72 ps
     - +44.25 ps
   * - Hold, SS
     - +18.31 ps
     - +18.88 ps
   * - Hold, FF func and shift
     - -11.46 ps, 31 endpoints, total -164.79 ps
     - -13.45 ps, 44 endpoints, total -206.80 ps
   * - Skew, SS and FF
     - 92.99 ps, 88.53 ps
     - 93.22 ps, 88.49 ps
   * - Pins over the slew limit, SS and FF
     - not checked
     - 2,301 and 2,026, worst 2,377.9 and 2,337.5 ps at
       ``u_tile_7/hold6753/A``

The worst setup path is now ``u_select_generator.req_egress_select[37]`` to
``u_tile_1/req_egress_select_q[37]``, which sign-off passes by +38.7 ps with a
1,150 ps edge at the pin:

::

   4   91.2   97.8   80.0 1002.4 v place19283/Y (BUFx4_ASAP7_75t_L)
            1113.0  370.3 1372.8 v u_tile_1/hold4378/A (HB4xp67_ASAP7_75t_L)
   1    0.9   81.5  302.2 1675.0 v u_tile_1/hold4378/Y (HB4xp67_ASAP7_75t_L)
                           -210.1   slack (VIOLATED)

The worst hold endpoint at FF is ``u_tile_4/rsp_middle_select_q[47]``
(-13.45 ps). With the pins no longer shorted, the near tiles' select pins
arrive earlier than before.

Joiner test
-----------

``python3 tests/flat/run.py`` (2 s, one thread) joins a two-tile test net and
times it three ways: the tile's view written as the block flow writes it, the
block on that view, and the tile from its port at the slew that the block
gives each pin. The flat arrival at each tile's capture register must match
the block's arrival at the pin plus the tile's own arrival within 5 ps; it
reads 1.9 to 3.2 ps early, because the view lumps the tile's wiring at the pin
and the driver sees no shielding. Three bad joins are planted in the joined
file and each must be caught: the old shared nodes (+11.0 to +39.5 ps), a
dropped pin resistor (-16.0 to -49.8 ps) and two swapped pins (-24.3 to
+18.8 ps). The joiner must refuse its own output as a top, a tile SPEF in
kohm, and a coupling capacitor with no node on the net.

Run on the joiner of ``90e0d0a`` (``--joiner`` with that file), the test
fails: the flat figures read +6.6 to +35.3 ps against the hierarchical ones,
and the joiner accepts its own output and the stray capacitor.

Not checked
-----------

- The flat delays at edges past 320 ps are extrapolated from the cells' tables
  and only show the size of the miss. No circuit simulation was run.
- The TT corner is not part of the flat check, which runs SS and FF.
- The top's extraction puts capacitance on each tile pin node (0.22 fF here)
  and the tile's adds its own (0.05 fF), so the pin shape may be counted
  twice. The effect is below 1 ps on this net and was not corrected.
- Neither the tile's view nor the sign-off slew check was changed. The
  2,295 pins above come from a separate ``sta`` session on the tile's view,
  not from a sign-off run.
