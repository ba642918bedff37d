Top-level IR: what the spine's hot places are made of, and local straps
=====================================================================

The re-placed block's sign-off run (``build/signoff/lmx_fabric_base``,
``runs/lmx_fabric/signoff.rst``) failed its ir check at 1.708% on VDD and
1.692% on VSS against the top's 1.6% share, in the spine under ``u_tile_3``
(``runs/ir_hotspots.rst``). That record named two local causes: a row of
port buffers at the spine's top (85 within 10 um of the VDD peak) and the
schedule table's clock cluster 12 um south of it. This record weighs both,
and a local strap remedy, before any change to the block.

The estimate
------------

``flow/lmx_fabric/ir_probe/run.sh`` runs OpenROAD's static solver on one
rail of a block database: each cell draws its power from a sign-off run's
``power/instances.tsv`` (the virus window), each tile draws 43.75 mW (the
tile's sign-off run), the feed points are 1.6 um M9 boxes at the points of
the grid step's ``bumps.txt``, and each layer's resistance is the kit's
per-micron figure at the layer's minimum width. An optional edit script
changes the grid or the power first. It is the flow's estimate for trying
changes, not a sign-off check: only ``signoff run`` signs off.

It reproduces the sign-off run's figures on the unchanged database, and it
stops on a damaged power table:

::

   flow/lmx_fabric/ir_probe/run.sh build/probe/ir2/base VDD \
     build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb \
     build/signoff/lmx_fabric_base/power/instances.tsv \
     build/lmx_fabric/results/asap7/lmx_fabric/base/bumps.txt
   base VDD 1.71%          (sign-off: 1.7084%)
   base VSS 1.69%          (sign-off: 1.6919%)
   (the same with the power table cut to 100 lines and one bad line added)
   ir_probe: FAIL, see build/probe/ir2/bad_VDD.log
   Error: probe.tcl, 31 ir_probe: unparsed line in build/probe/ir2/bad.tsv:
     place3591  BUFx5_ASAP7_75t_L  ...

Each run takes about 3 minutes on one thread.

Results
-------

All on the re-placed block's routed database (flow scripts of commit
``b72d45b``) with the power of its sign-off run; edit scripts in
``flow/lmx_fabric/ir_probe/``.

.. list-table::
   :header-rows: 1

   * - Edit
     - What it changes
     - VDD
     - VSS
   * - none
     - \-
     - 1.71%
     - 1.69%
   * - ``zero_ports.tcl``
     - no power in the 351 port buffers of the spine's top rows (y over
       43 um) at x 280 to 330 um
     - 1.65%
     - not run
   * - ``zero_clock.tcl``
     - no power in the 779 clock cells of the spine at x 270 to 330 um
       (the table's clock gates, entry and delay buffers, tree buffers)
     - 1.63%
     - not run
   * - ``straps.tcl`` with ``XLO=250 XHI=360``
     - a second M7 strap of each net in each band period over the spine at
       x 250 to 360 um, 5.4 um from the net's own strap in the other net's
       third, with the same via stacks to the M2 rails and vias to M8
     - 1.51%
     - 1.44%
   * - ``straps.tcl``
     - the same over the whole spine (71 straps a net)
     - 1.36%
     - 1.43%

The first two rows bound what moving the port buffers or spreading the
clock cluster can gain: removing their power altogether takes 0.06 and
0.08 points. Most of the drop at the hot place is the current of the tiles
and the spine reaching the cells through the grid. The top's cells reach a
via stack only where an M7 strap of their net crosses their rail, every
9.984 um, over 18 nm M1 and M2 rails; a second strap of each net halves
that distance and doubles the stacks. With the straps over the whole spine
the worst places move to the north row:

::

   VDD: hold_delay_755836610 (195.75, 141.21) 1.356%, hold_delay_276131813
        (395.82, 139.59) 1.350%, output1900 (685.12, 140.67) 1.337%
   VSS: output1942 (421.98, 140.40) 1.434%, FILLER_177_7442 (401.92, 139.86)
        1.345%, FILLER_177_805 (43.50, 139.86) 1.321%

(``flow/lmx_fabric/ir_probe/worst.py``, one place per 20 um; on a voltage
file with one value damaged it ended ``worst: FAIL build/probe/ir2/bad.csv:51:
unparsed line (could not convert string to float: '0.69x')``, exit 1.)

The change in the flow
----------------------

The probe's straps stop at the spine's top and ignore the signal wires, so
they cannot be added to a routed block. The grid step now draws the second
strap of each net in every band period before placement
(``flow/lmx_fabric/pdn.tcl``), over the whole height of the block, outside
the reserved middle third of each period (VDD at 6.792 to 7.336 um and VSS
at 2.648 to 3.192 um of each period, 0.712 um from the other net's strap).
Over the tiles the straps cross the tiles' M6 pins and take V6 arrays
there, and over the north row they add stacks as in the spine. M7 carried
3.45% of its global-routing capacity on the re-placed block
(``5_1_grt.log``), so the straps take tracks that were unused.

The block built with it is variant ``r9``; its sign-off figures are in
``runs/lmx_fabric/signoff.rst`` when that run exists.

Straps on the routed block
--------------------------

The variant built with the grid step's straps stopped in global routing
(``runs/lmx_fabric/replace.rst``, variant ``r9``), so two ways of drawing the
straps on the routed re-placed block were tried, both with the straps over
x = 240 to 420 um (18 a net), where the estimate at 250 to 360 um read 1.51%
and 1.44%:

- Drawn in full, with the detailed router left to move the signal wires
  they meet (``flow/lmx_fabric/strap_eco.tcl``, ``make straps``, commit
  ``629d284``, variant ``straps_trial``, eight threads): 69,006
  violations after the first pass (13,414 shorts on M3 and 10,820 on M5),
  68,984 after the second, and the third stopped on a pin found without an
  access point (``u_select_generator.response_second_group[5]$_DFF_P_/SI``,
  DRT-1231, the pin that stopped the first ECO routes). Stopped at 04:45 UTC.
- Fitted around the signal wires, with no routing
  (``flow/lmx_fabric/fit_straps.py``, commit ``dbabb91``): each strap is
  cut where an M7 signal shape lies within 0.1 um, and a piece is kept only
  if it carries a via to M8 and at least one clear stack. Of the 88,452
  20 nm steps along the 36 straps, 81,192 (92%) lay within 0.1 um of an M7
  signal wire (the top's M7 wires can use only the two thirds of each band
  period that the bands leave, where the straps go too), and no piece
  reached an M8 via;
  the stacks alone were clear at all but 114 rails.

Neither gave a block to sign off. The straps need the grid step, before
routing; the block is not built with them yet.

Correction (2026-12-22): the VDD straps were not drawn
------------------------------------------------------

The grid step's offsets place a strap's centre line, not its west edge, so
the second VDD strap of each period spanned 6.52 to 7.064 um and reached
0.12 um into the reserved band's M7 obstruction (3.312 to 6.64 um of the
period). The grid generator left all 71 of them out without a message:
the grid step of variant ``trial`` (2026-12-22) drew 213 M7 straps in the
spine, and ``flow/lmx_fabric/grid_check.tcl`` on its grid database read
71 VDD and 142 VSS straps of the block's own grid (78 and 144 with the
straps over the tiles), against 142 each. Variant ``r9`` was built with the
same offsets, so it too had the second VSS straps only. The VDD strap now
stands 0.512 um before the VSS strap (6.72 to 7.264 um, 0.08 um from the
band), 5.6 um from its own net's first strap where the probe above put it
at 5.4 um, and the grid step stops unless each net has two M7 straps in
every band period.
