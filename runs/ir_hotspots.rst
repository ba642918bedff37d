Hot spots under the virus load
==============================

The block is fed from bumps at a 50 um pitch, with both rails in every bump
column, through M9 and M8. M7 straps carry the supply down to the tiles' M6
supply pins and to the spine's grid, and each tile feeds its own cells from
those M6 pins. The limit of 3% of 0.70 V at 1.25 times the virus power is
2.4% at the virus power, shared as 0.8% in the tile and 1.6% in the top, and
static drop scales with the current. This record shows where each level's
drop comes within 0.3 percentage points of its share, what lies around each
such place, and where the virus power goes by cell class.

The block figures come from the sign-off run of the re-placed block, routed
and before its ECO stage (``build/signoff/lmx_fabric_base``, configuration
``build/probe/base_signoff.toml``, work tree of commit ``a238984``, 379.0 mW).
Its ir check failed. The tile figures come from the tile's sign-off run
(``build/signoff/lmx_tile``, commit ``c3791d2``, SIGNOFF PASS, 43.75 mW),
whose power the block charges to each instance. The scripts ran on the work
tree of commit ``be323a7``. The rebuilt block's unfinished run
(``build/signoff/lmx_fabric``, work tree of commit ``3155230``) is read only
for the before-and-after of the clock delay buffer spreading.

Making the figures
------------------

The three commands ran on one thread each and took 7 s, 7 s and 32 s:

::

   openroad -python -threads 1 scripts/power_classes.py --run build/signoff/lmx_fabric_base \
     --tile-run build/signoff/lmx_tile --cells-out build/h_ir/lmx_fabric_base.cells.tsv
   python3 scripts/ir_hotspots.py --run build/signoff/lmx_tile --out build/h_ir \
     --strap-layers M5,M6
   python3 scripts/ir_hotspots.py --run build/signoff/lmx_fabric_base --out build/h_ir \
     --cells build/h_ir/lmx_fabric_base.cells.tsv \
     --floorplan build/lmx_fabric/floorplan_base/floorplan.json
   cp build/h_ir/lmx_tile_V*.png build/h_ir/lmx_fabric_base_V*.png runs/ir_hotspots/

Both scripts read only sign-off run folders: ``report.json``, the solver's
script ``ir/NET.tcl`` (supply, feed points and the power of each instance),
``ir/NET.voltage.csv``, ``ir/NET.current.csv``, ``power/instances.tsv`` and
``layout/final.odb``, the database that the run signed off. Without
``--cells``, ``ir_hotspots.py`` runs ``power_classes.py`` itself to make its
cell table. Every limit, radius and percentile below is an option. Neither
script can run on the rebuilt block's run, which has no ``report.json``, so
its figures below were read from its ``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv`` and ``power/instances.tsv`` directly. The cell counts
around each place and the power of each 20 um strip of the spine were
counted from ``build/h_ir/lmx_fabric_base.cells.tsv`` in the same way.

Either script stops with ``FAIL`` and exit code 1 on a missing file, an
unexpected header or an unparsed line. ``ir_hotspots.py`` also stops when the
worst drop in a voltage file is not the one in ``report.json``, or when a
floorplan's tiles are not where the database has them. On a copy of the tile
run with one voltage and one power line damaged, and on a missing folder,
they ended:

::

   ir_hotspots: FAIL build/ir_hotspots/bad_tile/ir/VDD.voltage.csv:5000: unparsed line
     (could not convert string to float: '0.69x')
   ir_hotspots: FAIL build/signoff/no_such_run is not a folder
   power_classes: FAIL build/ir_hotspots/bad_tile/power/instances.tsv:100: unparsed line
     (5 fields): place3591  BUFx5_ASAP7_75t_L  ...

On the two runs of this record both scripts ran to ``done`` with no failure.
Every cell of the re-placed block, including its 7,981 tile-input delay
cells (``hold_delay_N``), matched a class rule.

Method
------

The solver reports one voltage node for each instance. A tile instance in the
block run is a single node at the middle of one of its pin straps, since the
block solves the top's grid with each tile as one load. The map paints every
placed cell with its node's drop and each tile outline, lightened, with the
top's drop at that tile's node. Black marks are the rail's feed points (in
the block, the 1.6 um M9 boxes, eight under each bump of the rail, and in
the tile, the M6 pin straps), and rings number the hot places as in the
lists.

A node is hot when its drop is within 0.3 percentage points of the level's
share or over it, with the share read from ``report.json`` (1.6% for the top,
0.8% for the tile). Hot nodes are taken from the worst down, and a node
within 20 um of a place's peak joins that place. At each peak the script
measures, within a radius of 10 um:

.. list-table::
   :header-rows: 1

   * - Measure
     - Source
     - Definition
   * - Feed
     - ``ir/NET.tcl``
     - distance to the nearest feed box of the rail
   * - Strap
     - ``ir/NET.current.csv``
     - distance to the nearest segment on M7 and on M8 (M5 and M6 in the tile)
   * - Clock cells
     - database
     - clock tree buffers and clock gates with their centre in the circle
   * - Density
     - database
     - area of the logic cells in the circle (no fill, decap or tap) over
       the part of the circle that the level's own cells can use
   * - Current
     - ``ir/NET.current.csv``
     - current of the M2 to M3 vias in the circle, and of the M6 to M7 vias
       onto tile pins
   * - Worst cell
     - ``power/instances.tsv``
     - power of the place's hottest cell that is not fill, decap or tap

``NET.current.csv`` gives each segment's current without its direction, so a
cell's own draw cannot be read at its node. The M2 to M3 via stacks carry
each cell's current once. In the tile they add up to 62.5 mA, which is
exactly 43.75 mW at 0.70 V. In the block they add up to 46.0 mA on VDD and
45.4 mA on VSS against 41.4 mA for the top's cells, because some current
goes down one stack and up another. The M6 to M7 vias inside the tile
outlines carry 500.1 mA on VDD and 500.5 mA on VSS against 500.0 mA for the
eight tiles.

A measure counts as a cause where it exceeds the 90th percentile of the same
measure at 2,000 placed nodes sampled over the run (tile nodes left out). The
worst cell counts as heavy above the 98th percentile of the run's cells by
power. The script's screening results give each place one class, taken in
the order of the table, and each class points at a remedy of the
requirements:

.. list-table::
   :header-rows: 1

   * - Class
     - Screening results
     - Reading
     - Local remedy
   * - clock buffer cluster
     - clock cluster
     - more clock buffers and gates in the circle than at nine nodes in ten
     - spread the clock buffers
   * - cell density
     - cell density
     - the circle is fuller than at nine nodes in ten
     - spread the cells
   * - vias
     - far from strap, local current
     - no M7 or M8 strap of the rail nearby (M5 or M6 in the tile), or the
       vias in the circle carry more current than most
     - local straps and vias
   * - grid
     - far from feed, heavy cell alone, or no local excess
     - the place is far from a bump (block) or pin strap (tile), or nothing
       local stands out
     - the grid and bumps as a whole

The classes screen places for a fix. They do not split a drop between its
causes, which is done by hand below for the worst place of the block.

Tile
----

.. image:: ir_hotspots/lmx_tile_VDD.png

.. image:: ir_hotspots/lmx_tile_VSS.png

These are the maps of the rebuilt tile (83.376 x 90.72 um, split M6 pins,
run ``build/signoff/lmx_tile`` of commit ``c3791d2``). The worst drop is
0.638% on VDD and 0.683% on VSS, against the tile's 0.8% share, at the
43.75 mW of the run ``test=power_virus`` at TT. Five places come within 0.3
points of the share:

.. csv-table:: Hot places of the tile
   :header: "Rail", "#", "x, y (um)", "Drop (%)", "Nodes", "Worst cell", "Feed (um)", "M5, M6 (um)", "Clock cells", "Density (%)", "Current (mA)", "Screening", "Class"

   VDD, 1, "81.59, 82.35", 0.638, 27, ``clkbuf_1_1__f_g_memory_response[31].u_port.gated_clk``, 0.7, "2.44, 0.83", 57, 64, 1.808, "no local excess", grid
   VDD, 2, "81.59, 54.27", 0.531, 4, ``clkbuf_1_1__f_g_memory_response[31].u_delay.u_first.gated_clk``, 1.6, "2.44, 1.71", 33, 54, 1.365, "far from strap, heavy cell", vias
   VSS, 1, "81.59, 46.44", 0.683, 9, ``clkbuf_1_0__f_g_memory_response[31].u_delay.u_first.gated_clk``, 1.6, "2.63, 1.72", 39, 49, 1.417, "far from strap, heavy cell", vias
   VSS, 2, "81.54, 81.54", 0.631, 26, ``clkbuf_0_g_memory_response[31].u_port.gated_clk``, 1.1, "2.58, 1.26", 57, 63, 1.898, "no local excess", grid
   VSS, 3, "81.62, 2.70", 0.605, 9, ``hold5367``, 3.8, "2.66, 3.94", 21, 52, 0.771, "far from feed, far from strap", vias

Every hot place lies at the tile's east edge (x = 81.6 um), 2.4 to 2.7 um
from the nearest M5 strap, where nine tile nodes in ten lie within 1.63 um
of one. A strap nearer the east edge is the local fix that applies. It was
not made, since the tile passes its share with 0.12 points in hand.

Block
-----

.. image:: ir_hotspots/lmx_fabric_base_VDD.png

.. image:: ir_hotspots/lmx_fabric_base_VSS.png

The top's worst drop is 1.708% on VDD, at ``input511`` (305.40, 46.17 um),
and 1.692% on VSS, at ``output5448`` (302.48, 45.90 um), against its 1.6%
share at 379.0 mW. The run's ir check reads:

::

   fail drop/VDD: 1.7084 % (at most 1.6), 12 mV at input511 (305.397, 46.17)
   fail drop/VSS: 1.6919 % (at most 1.6), 11.8 mV at output5448 (302.481, 45.9)

No tile pin node is hot. The top's drop at the tile nodes lies between 0.728%
and 1.006% on VDD and between 0.666% and 1.044% on VSS. The hot places fall
in two regions:

.. list-table::
   :header-rows: 1

   * - Region
     - VDD places
     - VDD hot nodes
     - VDD places over 1.6%
     - VSS places
     - VSS hot nodes
     - VSS places over 1.6%
   * - Tile pin nodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Spine (y 0 to 48.06 um)
     - 16
     - 933
     - 1
     - 4
     - 269
     - 1
   * - North row (y 138.78 to 142.83 um)
     - 5
     - 287
     - 0
     - 5
     - 424
     - 0

Every node over the share lies in the spine under ``u_tile_3``, between
x = 296.6 and 307.7 um, in two rows. On VDD 54 of the 59 lie along the
spine's top row (y = 46.17 um) and 5 among clock cells at y = 33.75 to
35.37 um. On VSS the split is 22 at y = 45.90 um and 7 at y = 35.10 um.
Place 1 of each rail holds both rows, since they lie 12 um apart.

The top row is the spine's last cell row under the tile's south edge. In
x = 290 to 320 um it has no M8 and no M7 to M8 via of its own, so its cells
reach M8 through M7 only. The re-placed block put port buffers there
(``output5440`` to ``output5456`` on ``st_rsp_data``, ``input505`` to
``input512`` on ``st_req_data``), 85 of them within 10 um of the VDD peak.
That row now draws 0.377 mW in x = 290 to 320 um, where the rebuilt block's
drew 0.052 mW, and its M2 to M3 via stacks carry 0.53 mA against 0.08 mA.
Its drop rose from 0.928% to 1.708% on VDD. The screening names local
current on VDD, so the class is vias. An M7 to M8 connection along that
row, or a keep-out for port buffers in it near x = 300 um, is the local fix.

The second row is the top's clock. Within 10 um of ``delaybuf_12_clk``
(304.40, 33.75 um, 1.648% on VDD) lie 273 clock cells: 30 ``clkbuf_`` and
18 ``delaybuf_`` cells (``BUFx24``), 97 ``entry_clock_buffer`` and 33
``table_clock_delay`` cells (``BUFx12f``), 83 of the schedule table's
clock gates (``ICGx3``) and 12 clock inverters. All 256 of the table's clock gates lie between
x = 280 and 320 um. That 40 um strip of the spine draws 4.73 mW, 3.48 mW of
it in clock cells, where a 20 um strip of the spine draws 0.61 mW on
average. The same cluster is VDD place 3 (305.91, 9.45 um, 283 clock cells)
and place 18 (285.28, 35.37 um, 21 delay buffers). Spreading the table's
clock gates and buffers over a wider strip is the remedy. It was not tried.

The north row holds most of the tile-input delay cells, which sit in front
of the tiles' memory-side inputs (6,408 of the 7,981, 2.906 mW). Its places
reach 1.365% on VDD and 1.441% on VSS, and most are classed cell density or
vias. Along the spine's south edge, 3,175 port buffers draw 5.509 mW, and
their places reach 1.528% on VDD and are classed grid on VDD and vias on
VSS. Both regions pass the share.

.. csv-table:: Hot places of the block on VDD
   :header: "#", "x, y (um)", "Drop (%)", "Nodes", "Region", "Worst cell", "Feed (um)", "M7, M8 (um)", "Clock cells", "Density (%)", "Current (mA)", "Screening", "Class", "Around (10 um)"

   1, "305.40, 46.17", 1.708, 350, spine, ``input511``, 24.1, "4.49, 1.71", 22, 34, 1.531, "local current", vias, "85 port buffers, 41 delay cells, 314 logic cells, clock cluster 12 um south"
   2, "366.52, 0.81", 1.528, 121, spine, ``output4752``, 36.6, "4.28, 0.08", 2, 19, 0.353, "no local excess", grid, "108 port buffers, 69 logic cells, 31 registers"
   3, "305.91, 9.45", 1.513, 18, spine, ``clkbuf_3_2_0_clk``, 16.4, "4.99, 1.00", 283, 70, 1.524, "clock cluster, cell density, local current, heavy cell", clock buffer cluster, "96 table clock gates, 100 entry buffers, 312 logic cells"
   4, "532.12, 47.25", 1.509, 27, spine, ``delaybuf_0_clk``, 19.0, "1.57, 1.38", 2, 5, 0.618, "heavy cell", grid, "128 repeaters, 27 delay cells, 2 clock cells"
   5, "405.43, 45.09", 1.498, 16, spine, ``tile_clock_delay_u_tile_4_2``, 23.3, "4.68, 0.63", 7, 34, 1.232, "heavy cell", grid, "369 logic cells, 85 delay cells, 81 repeaters"
   6, "335.72, 45.09", 1.417, 76, spine, ``input932``, 17.2, "4.85, 0.62", 10, 41, 1.564, "local current", vias, "165 logic cells, 131 repeaters, 104 registers"
   7, "695.38, 0.81", 1.406, 73, spine, ``hold21845``, 64.3, "4.89, 1.11", 0, 6, 0.269, "far from feed", grid, "102 port buffers, 30 hold buffers"
   8, "386.56, 0.81", 1.397, 67, spine, ``output5326``, 37.5, "4.21, 1.67", 0, 7, 0.289, "no local excess", grid, "111 port buffers, 30 hold buffers, 12 logic cells"
   9, "195.75, 141.21", 1.365, 126, north row, ``hold_delay_755836610``, 28.8, "4.66, 0.75", 0, 54, 0.833, "cell density", cell density, "571 delay cells, 72 port buffers, 21 hold buffers"
   10, "203.74, 39.69", 1.364, 2, spine, ``clkbuf_4_5__f_clk_regs``, 21.1, "2.67, 1.21", 11, 37, 0.678, "heavy cell", grid, "403 logic cells, 126 registers, 106 repeaters"
   11, "395.82, 139.59", 1.357, 46, north row, ``hold_delay_276131813``, 28.0, "4.05, 0.67", 0, 45, 1.197, "cell density, local current", cell density, "209 delay cells, 197 hold buffers, 76 port buffers"
   12, "675.24, 0.81", 1.350, 58, spine, ``hold22035``, 44.8, "4.92, 1.66", 0, 6, 0.296, "far from feed", grid, "106 port buffers, 32 hold buffers"
   13, "195.48, 0.81", 1.344, 40, spine, ``input213``, 29.4, "4.39, 1.01", 1, 15, 0.378, "heavy cell", grid, "107 port buffers, 52 logic cells, 33 hold buffers"
   14, "685.12, 140.67", 1.343, 22, north row, ``output1900``, 54.0, "4.82, 0.20", 0, 36, 0.358, "far from feed", grid, "171 hold buffers, 122 delay cells, 70 port buffers"
   15, "255.69, 139.59", 1.343, 71, north row, ``hold_delay_765436706``, 25.7, "4.70, 0.40", 0, 46, 1.261, "cell density, local current", cell density, "458 delay cells, 101 hold buffers, 54 port buffers"
   16, "178.42, 46.71", 1.336, 5, spine, ``clkbuf_leaf_15_clk``, 18.1, "2.69, 2.22", 9, 29, 1.548, "far from strap, local current, heavy cell", vias, "239 logic cells, 93 repeaters, 68 delay cells"
   17, "545.10, 0.81", 1.335, 16, spine, ``input184``, 18.6, "4.57, 1.39", 0, 5, 0.298, "heavy cell", grid, "108 port buffers, 5 hold buffers"
   18, "285.28, 35.37", 1.332, 30, spine, ``delaybuf_22_clk``, 29.4, "4.34, 2.90", 64, 42, 0.968, "far from strap, clock cluster, heavy cell", clock buffer cluster, "64 clock cells (21 delay buffers), 415 logic cells, 130 registers"
   19, "246.16, 0.81", 1.328, 18, spine, ``output4241``, 19.3, "4.83, 0.33", 7, 31, 0.593, "no local excess", grid, "188 logic cells, 106 port buffers, 62 hold buffers"
   20, "456.54, 0.81", 1.315, 16, spine, ``input168``, 27.6, "4.11, 0.00", 0, 5, 0.281, "no local excess", grid, "108 port buffers, 5 hold buffers"
   21, "157.09, 139.59", 1.315, 22, north row, ``hold_delay_75229804``, 27.0, "4.05, 0.08", 0, 33, 0.838, "no local excess", grid, "192 delay cells, 104 hold buffers, 69 port buffers"

.. csv-table:: Hot places of the block on VSS
   :header: "#", "x, y (um)", "Drop (%)", "Nodes", "Region", "Worst cell", "Feed (um)", "M7, M8 (um)", "Clock cells", "Density (%)", "Current (mA)", "Screening", "Class", "Around (10 um)"

   1, "302.48, 45.90", 1.692, 116, spine, ``output5448``, 23.2, "4.90, 0.18", 23, 34, 0.643, "heavy cell", grid, "106 port buffers, 45 delay cells, 324 logic cells, clock cluster 11 um south"
   2, "421.98, 140.40", 1.441, 274, north row, ``output1942``, 36.6, "4.59, 2.92", 0, 45, 0.599, "far from strap", vias, "219 delay cells, 173 hold buffers, 69 port buffers"
   3, "232.66, 1.08", 1.416, 102, spine, ``hold24156``, 45.6, "4.96, 4.12", 2, 29, 0.572, "far from feed, far from strap", vias, "198 logic cells, 106 port buffers, 60 hold buffers"
   4, "212.65, 1.08", 1.399, 45, spine, ``input1165``, 28.6, "4.92, 2.58", 4, 28, 0.575, "far from strap", vias, "181 logic cells, 108 port buffers, 59 hold buffers"
   5, "532.06, 46.98", 1.375, 6, spine, ``clkbuf_leaf_29_clk``, 18.0, "4.85, 0.47", 2, 5, 1.652, "local current, heavy cell", vias, "128 repeaters, 27 delay cells, 2 clock cells"
   6, "401.92, 139.86", 1.350, 37, north row, ``hold_delay_272531777``, 18.6, "3.74, 2.41", 0, 48, 1.469, "cell density, local current", cell density, "228 hold buffers, 216 delay cells, 69 port buffers"
   7, "43.50, 139.86", 1.326, 61, north row, ``hold_delay_27029322``, 34.7, "2.75, 2.36", 0, 33, 0.573, "no local excess", grid, "189 delay cells, 116 hold buffers, 72 port buffers"
   8, "4.62, 139.86", 1.323, 43, north row, ``output2617``, 65.3, "3.43, 3.97", 0, 12, 0.151, "far from feed, far from strap", vias, "92 delay cells, 38 port buffers, 28 hold buffers"
   9, "222.62, 141.48", 1.302, 9, north row, ``hold28043``, 37.6, "4.30, 3.98", 0, 66, 0.559, "far from strap, cell density", cell density, "598 delay cells, 123 hold buffers, 69 port buffers"

VSS place 1 is classed grid, since only its worst cell stands out at the
peak, but it shares the top row and the clock cluster of VDD place 1 and
has the same causes. At the top a cell counts as heavy above 4.5 uA, while
the median cell draws 0.14 uA, so the mark means little there.

Clock delay buffer spreading
----------------------------

On the rebuilt block the worst VDD drop, 1.617%, lay at ``delaybuf_55_clk``
(277.07, 41.31 um), one of the tree builder's ``BUFx24`` delay cells strung
side by side. ``flow/lmx_fabric/cts.tcl`` now pads every delay buffer by 30
sites on each side before legalisation. On the re-placed block the tree
step's log (``build/lmx_fabric/logs/asap7/lmx_fabric/base/4_1_cts.log``)
reads ``cts: 84 delay buffers padded by 30 sites a side``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt block (``build/signoff/lmx_fabric``)
     - Re-placed block (``build/signoff/lmx_fabric_base``)
   * - Delay buffers (``delaybuf_N_clk``, ``BUFx24``)
     - 107, not padded
     - 84, padded 30 sites a side
   * - Distance to the nearest other delay buffer, median
     - 1.40 um
     - 1.94 um
   * - Delay buffers within 10 um of one, median and most
     - 17 and 42
     - 10 and 27
   * - Worst VDD drop within 2 um of (277.07, 41.31 um)
     - 1.617% (``delaybuf_55_clk``)
     - 1.097% (``output5800``, a port buffer)
   * - Worst VDD drop within 10 um of that point
     - 1.617%
     - 1.373%
   * - Worst VDD drop at a delay buffer
     - 1.617%, ``delaybuf_55_clk`` (277.07, 41.31 um)
     - 1.648%, ``delaybuf_12_clk`` (304.40, 33.75 um)
   * - Worst VDD drop
     - 1.617% at ``delaybuf_55_clk``
     - 1.708% at ``input511`` (305.40, 46.17 um)
   * - Worst VSS drop
     - 1.529% at ``clkbuf_3_0_0_clk`` (301.97, 37.26 um)
     - 1.692% at ``output5448`` (302.48, 45.90 um)
   * - Spine strip x = 300 to 320 um, all cells and clock cells
     - 3.610 and 3.208 mW
     - 2.803 and 2.224 mW
   * - Spine top row, x = 290 to 320 um, power and worst VDD drop
     - 0.052 mW, 0.928%
     - 0.377 mW, 1.708%

The place of the old hot spot now reads 1.097% within 2 um and 1.373% within
10 um, so it no longer leads. The name ``delaybuf_55_clk`` now belongs to
another buffer, at (350.62, 25.11 um) and 0.795%, since the builder numbers
its cells anew on each run. The delay buffers stand farther apart, and the
clock power of the strip at x = 300 to 320 um fell by 1.0 mW. The top's
worst drop still rose by 0.09 points, because the re-placed block moved it
to the top row of port buffers and still has a delay buffer at 1.648%.

The block was placed again as a whole, with every port buffered and with
delay cells in front of the tile inputs, so the change at the old spot
cannot be credited to the padding alone. The top's own power rose by
7.25 mW between the two runs, by the tools' cell names:

.. list-table::
   :header-rows: 1

   * - Cells, by name
     - Rebuilt block, cells
     - Rebuilt block (mW)
     - Re-placed block, cells
     - Re-placed block (mW)
   * - Tile-input delay cells (``hold_delay_N``)
     - 25
     - 0.000
     - 7,981
     - 3.501
   * - Hold buffers (``holdN``)
     - 9,563
     - 4.022
     - 9,064
     - 3.295
   * - Port buffers (``inputN``, ``outputN``)
     - 1,215
     - 2.379
     - 5,892
     - 8.047
   * - Repeaters
     - 4,404
     - 1.541
     - 4,751
     - 1.396
   * - Clock buffers
     - 1,209
     - 9.658
     - 1,072
     - 8.606
   * - Registers, clock gates, logic, fill
     - 149,449
     - 4.134
     - 151,033
     - 4.141
   * - **Top's own cells**
     - 
     - **21.733**
     - 
     - **28.986**

Virus power by class
--------------------

``power_classes.py`` takes each instance's power from the run's
``power/instances.tsv``. That is the power that sign-off computed with
OpenSTA at TT, from the activity of the virus window (20,073 to 21,955 ns of
the run ``test=power_virus``) and the run's own extraction, and the one its
IR analysis drew. The class of each instance comes from the run's database
by the rules of ``flow/scripts/cell_classes.py``: tiles, physical cells and
clock gates by master, cells that the tools added by their names, registers
by master, and added buffers whose loads are all scan inputs as scan-path
buffers. The script stops if the table does not add up to the report's
power less its macro power (within 0.5%), or if an instance is missing from
either. Here the block's table adds up to 28.986 mW and the tile's to
43.753 mW, as their reports give. Each tile instance counts with its tile
run's power, as sign-off charges it.

The script's own classes join hold buffers with the tile-input delay cells,
and port buffers with repeaters. The table splits them by name.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile cells
     - Tile (mW)
     - Top cells
     - Top (mW)
     - Flat (mW)
     - Flat share
   * - Clock tree buffers
     - 1,411
     - 16.331
     - 1,072
     - 8.606
     - 139.257
     - 36.7%
   * - Clock gates
     - 304
     - 0.701
     - 256
     - 0.102
     - 5.708
     - 1.5%
   * - Registers
     - 5,105
     - 15.691
     - 4,182
     - 3.232
     - 128.759
     - 34.0%
   * - Hold buffers
     - 1,808
     - 0.821
     - 6,865
     - 3.283
     - 9.854
     - 2.6%
   * - Tile-input delay cells
     - 0
     - 0
     - 7,977
     - 3.501
     - 3.501
     - 0.9%
   * - Scan-path buffers
     - 419
     - 0.088
     - 2,291
     - 0.014
     - 0.716
     - 0.2%
   * - Port buffers
     - 1,874
     - 1.400
     - 5,884
     - 8.047
     - 19.243
     - 5.1%
   * - Repeaters
     - 689
     - 0.583
     - 4,672
     - 1.395
     - 6.058
     - 1.6%
   * - Combinational logic
     - 18,476
     - 8.139
     - 14,485
     - 0.806
     - 65.916
     - 17.4%
   * - Fill, decap and tap
     - 30,907
     - 0
     - 132,109
     - 0
     - 0
     - 0
   * - **Total**
     - **60,993**
     - **43.753**
     - **179,793**
     - **28.986**
     - **379.012**
     - **100%**

The flat column is the top plus eight times the tile. The eight tiles draw
350.027 mW (92.4%) and the top's own cells 28.986 mW (7.6%). In the tile,
combinational logic is the Clos datapath of the switches. At the top it is
the schedule, the select generator and the ring node. The top's scan-path
buffers include 2,199 hold buffers, 4 delay cells and 8 port buffers whose
loads are all scan inputs, so the top holds 7,981 ``hold_delay_N`` cells and
5,892 port buffers in all.

Clock tree buffers and registers take 73% of the tile's power. The tile
run's own groups agree: its clock group (17.032 mW) equals the clock tree
buffers and gates here, and its sequential group (15.691 mW) the registers.
The top's clock group (8.743 mW) is within 0.04 mW of its clock classes.
At the top, the clock tree buffers (8.606 mW) and the port buffers
(8.047 mW) are the largest classes, and the hold buffers and delay cells
together draw 6.784 mW.

Tile instances
--------------

Sign-off charges every tile instance its tile run's 43.753 mW, so these runs
give no power figure for one instance against another. The drop differs by
where each instance lands on the bump array. ``scripts/flat_ir.py`` adds the
tile's own worst drop to the top's drop at each tile's pin node, from the
same two runs:

::

   python3 scripts/flat_ir.py --top-run build/signoff/lmx_fabric_base --tile-run build/signoff/lmx_tile
   python3 scripts/flat_ir.py --top-run build/signoff/lmx_fabric_base --tile-run build/signoff/lmx_tile \
     --power-scale 1.25 --limit-pct 3.0

.. list-table::
   :header-rows: 1

   * - Instance
     - Power (mW)
     - Top VDD (%)
     - Top VSS (%)
     - Flat VDD (%)
     - Flat VSS (%)
     - Flat VDD at 1.25 times (%)
     - Flat VSS at 1.25 times (%)
   * - ``u_tile_0``
     - 43.753
     - 0.728
     - 0.896
     - 1.365
     - 1.579
     - 1.707
     - 1.974
   * - ``u_tile_1``
     - 43.753
     - 0.911
     - 0.666
     - 1.549
     - 1.350
     - 1.937
     - 1.687
   * - ``u_tile_2``
     - 43.753
     - 0.996
     - 0.687
     - 1.634
     - 1.370
     - 2.043
     - 1.712
   * - ``u_tile_3``
     - 43.753
     - 1.006
     - 0.846
     - 1.644
     - 1.529
     - 2.055
     - 1.911
   * - ``u_tile_4``
     - 43.753
     - 0.950
     - 0.967
     - 1.588
     - 1.651
     - 1.985
     - 2.063
   * - ``u_tile_5``
     - 43.753
     - 0.854
     - 1.044
     - 1.492
     - 1.727
     - 1.865
     - 2.159
   * - ``u_tile_6``
     - 43.753
     - 0.743
     - 0.995
     - 1.381
     - 1.678
     - 1.726
     - 2.098
   * - ``u_tile_7``
     - 43.753
     - 0.914
     - 0.767
     - 1.551
     - 1.450
     - 1.939
     - 1.813

Every instance rail passes 2.4% at the virus power, which is 3% at 1.25
times. The worst is VSS of ``u_tile_5``, 1.727% and 2.159%. The top's
failure lies at its own spine cells, not at the tile pins.

Narrow-stack block, routed, before its ECO
------------------------------------------

The block with both second M7 straps of each net per band period and the
narrow via stacks (``runs/lmx_fabric/stacks.rst``), routed and before its
ECO stage, ran the power and ir checks alone (``signoff run`` with
``--only power,ir`` on a copy of the block's configuration with ``odb``
and ``gds`` set to variant ``stacks``, out
``build/signoff/lmx_fabric_stacks_pir``, work tree of commit ``84a1aa0``;
SIGNOFF PARTIAL, so no sign-off). The figures, on one thread each:

::

   openroad -python -threads 1 scripts/power_classes.py --run build/signoff/lmx_fabric_stacks_pir \
     --tile-run build/signoff/lmx_tile --cells-out build/h_ir14/lmx_fabric_stacks.cells.tsv
   python3 scripts/ir_hotspots.py --run build/signoff/lmx_fabric_stacks_pir --out build/h_ir14 \
     --cells build/h_ir14/lmx_fabric_stacks.cells.tsv \
     --floorplan build/lmx_fabric/floorplan_stacks/floorplan.json --name lmx_fabric_stacks
   python3 scripts/flat_ir.py --top-run build/signoff/lmx_fabric_stacks_pir \
     --bumps build/lmx_fabric/results/asap7/lmx_fabric/stacks/bumps.txt [--power-scale 1.25 --limit-pct 3.0]

.. list-table::
   :header-rows: 1

   * - Figure
     - Re-placed block (``lmx_fabric_base``, above)
     - Narrow-stack block (``lmx_fabric_stacks_pir``)
   * - Virus power, flat
     - 379.0 mW
     - 378.8 mW (clock tree and gates 145.0 mW, 38.3%; top 28.8 mW)
   * - Top's worst drop, VDD
     - 1.708% at ``input511`` (305.40, 46.17) um
     - 1.178%, 8.24 mV at ``clkbuf_leaf_29_clk`` (532.06, 47.25) um
   * - Top's worst drop, VSS
     - 1.692% at ``output5448`` (302.48, 45.90) um
     - 1.022%, 7.15 mV at ``clkbuf_3_7_0_clk`` (300.56, 35.1) um
   * - Places within 0.3 points of 1.6%
     - listed under Block
     - none on either rail
   * - Flat, worst instance and rail
     - 1.727% (VSS ``u_tile_5``)
     - 1.394% (VSS ``u_tile_0``), 1.743% at 1.25 times against 3%

.. image:: ir_hotspots/lmx_fabric_stacks_VDD.png
   :width: 800

.. image:: ir_hotspots/lmx_fabric_stacks_VSS.png
   :width: 800

The second straps halved the distance from a cell's rail to a via stack of
its net. No local fix was needed on this run; the ECO stage adds and moves
cells, and only a full sign-off run of the finished block signs off.

What was not checked
--------------------

- Dynamic IR drop was not run. Every figure here is static.
- The block run solves the top's grid with each tile as one load at one
  node, and the tile run holds its M6 pins ideal. The flat figure adds the
  tile's worst drop, wherever it lies, to the top's drop at the tile's node.
  The figures at 1.25 times are scaled, not solved again.
- The voltage files hold instance nodes only, so the maps show no voltage on
  the straps themselves, and every place lies at a cell.
- The classes are screening results with bars chosen here (10 um, 20 um, the
  90th and 98th percentiles). The causes of the block's worst place were
  read by hand from the via currents and the cell table. No local fix was
  tried on this run, so there is no figure after one.
- The before-and-after of the delay buffer padding compares two placements
  that differ in more than the padding.
- Vias were judged by their current only. The run's files give no via count
  or resistance at a place.
- Only the sign-off folders were read, together with the floorplan (checked
  against the tile positions in the database) and, by ``flat_ir.py``, the
  bump list ``build/lmx_fabric/results/asap7/lmx_fabric/base/bumps.txt``,
  whose 168 feed points of each rail match the block run's.
- The activity file came from the sign-off run's own bench run
  (``activity/`` in the run folder). This record does not make or commit one.
