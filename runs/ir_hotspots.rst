Hot spots under the virus load
==============================

The block is fed from bumps at a 50 um pitch through M9 and M8, and M7 straps
carry the supply down to the tiles' M6 supply pins and to the spine's grid.
Each tile feeds its own cells from those M6 pins. The limit of 3% of 0.70 V
at 1.25 times the virus power is 2.4% at the virus power, shared as 0.8% in
the tile and 1.6% in the top, and static drop scales with the current. This
record shows where each level's drop comes within 0.3 percentage points of
its share, what lies around each such place, and where the virus power goes
by cell class.

These are the figures of the sign-off run of block commit ``90e0d0a``
(``build/signoff/lmx_fabric``) on the ECO tile of commit ``9653a5d``
(``build/signoff/lmx_tile``, the tile run whose 43.49 mW that block charges
to each instance). They will be made again, with the commands below, on the
rebuilt tile and block, and every figure here will be replaced then.
``build/signoff/lmx_tile_first`` holds an earlier run of the same tile
database, and ``build/signoff/tile_v3`` a run of the tile before its ECO.
Neither was used.

Making the figures
------------------

The three commands ran on one thread each and took 10 s, 9 s and 41 s:

::

   openroad -python -threads 1 scripts/power_classes.py --run build/signoff/lmx_fabric \
     --tile-run build/signoff/lmx_tile --cells-out build/ir_hotspots/lmx_fabric.cells.tsv
   python3 scripts/ir_hotspots.py --run build/signoff/lmx_tile --out build/ir_hotspots \
     --strap-layers M5,M6
   python3 scripts/ir_hotspots.py --run build/signoff/lmx_fabric --out build/ir_hotspots \
     --cells build/ir_hotspots/lmx_fabric.cells.tsv \
     --floorplan build/lmx_fabric/floorplan_base/floorplan.json
   cp build/ir_hotspots/*.png runs/ir_hotspots/

Both scripts read only sign-off run folders: ``report.json``, the solver's
script ``ir/NET.tcl`` (supply, feed points and the power of each instance),
``ir/NET.voltage.csv``, ``ir/NET.current.csv``, ``power/instances.tsv`` and
``layout/final.odb``, the database that the run signed off. Without
``--cells``, ``ir_hotspots.py`` runs ``power_classes.py`` itself to make its
cell table. Every limit, radius and percentile below is an option.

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

Method
------

The solver reports one voltage node for each instance. A tile instance in the
block run is a single node at the middle of one of its pin straps, since the
block solves the top's grid with each tile as one load. The map paints every
placed cell with its node's drop and each tile outline, lightened, with the
top's drop at that tile's node. Black marks are the rail's feed points (the
1.6 um M9 boxes under each bump in the block, the M6 pin straps in the tile),
and rings number the hot places as in the lists.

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
each cell's current once. In the tile they add up to 62.1 mA, which is
exactly 43.49 mW at 0.70 V. In the block they add up to 44.2 mA on VDD
against 37.5 mA for the top's cells, because some current goes down one
stack and up another, and the M6 to M7 vias inside the tile outlines carry
506.6 mA against 497.1 mA for the eight tiles.

A measure counts as a cause where it exceeds the 90th percentile of the same
measure at 2,000 placed nodes sampled over the run (tile nodes left out). The
worst cell counts as heavy above the 98th percentile of the run's cells by
power. The causes point at the remedies of the requirements:

.. list-table::
   :header-rows: 1

   * - Cause
     - Reading
     - Local remedy
   * - far from feed
     - the place is far from a bump (block) or pin strap (tile) of its rail
     - grid and bumps
   * - far from strap
     - no M7 or M8 strap of the rail nearby (M5 or M6 in the tile)
     - local straps and vias
   * - clock cluster
     - many clock buffers and gates in the circle
     - spread the clock buffers
   * - cell density, local current
     - the circle is fuller or draws more than most of the die
     - spread the cells, or add straps and vias
   * - heavy cell
     - the hottest cell itself is among the largest loads
     - resize or move that cell
   * - grid
     - no measure stands out
     - the grid as a whole

The classes screen places for a fix. They do not split a drop between its
causes, which the record of the block grid does by hand for one node.

Tile
----

.. image:: ir_hotspots/lmx_tile_VDD.png

.. image:: ir_hotspots/lmx_tile_VSS.png

These are the rebuilt tile's maps (83.376 x 90.72 um, split M6 pins, run
``build/signoff/lmx_tile`` on commit ``c3791d2``, ``python3
scripts/ir_hotspots.py --run build/signoff/lmx_tile --out build/ir_hotspots
--strap-layers M5,M6``). The worst drop is 0.638% on VDD and 0.683% on VSS,
against the tile's 0.8% share, at the 43.75 mW of the run
``test=power_virus`` at TT. Five places come within 0.3 points of the share:

.. csv-table:: Hot places of the rebuilt tile
   :header: "Rail", "#", "x, y (um)", "Drop (%)", "Nodes", "Worst cell", "Feed (um)", "M6 strap (um)", "Clock cells", "Density (%)", "Current (mA)", "Causes"

   VDD, 1, "81.59, 82.35", 0.638, 27, ``clkbuf_1_1__f_g_memory_response[31].u_port.gated_clk``, 0.7, 0.83, 57, 64, 1.808, "grid (no local excess)"
   VDD, 2, "81.59, 54.27", 0.531, 4, ``clkbuf_1_1__f_g_memory_response[31].u_delay.u_first.gated_clk``, 1.6, 1.71, 33, 54, 1.365, "far from strap, heavy cell"
   VSS, 1, "81.59, 46.44", 0.683, 9, ``clkbuf_1_0__f_g_memory_response[31].u_delay.u_first.gated_clk``, 1.6, 1.72, 39, 49, 1.417, "far from strap, heavy cell"
   VSS, 2, "81.54, 81.54", 0.631, 26, ``clkbuf_0_g_memory_response[31].u_port.gated_clk``, 1.1, 1.26, 57, 63, 1.898, "grid (no local excess)"
   VSS, 3, "81.62, 2.70", 0.605, 9, ``hold5367``, 3.8, 3.94, 21, 52, 0.771, "far from feed, far from strap"

Every hot place now lies at the tile's east edge (x = 81.6 um), 2.4 to 2.7 um
from the nearest M5 strap, where nine tile nodes in ten lie within 1.63 um
of one. The hot places are no longer the clock clusters of the earlier tile
(0.546% and 0.518% there), and the tile's worst drop rose by 0.09 points on
VDD and 0.17 on VSS. A strap nearer the east edge is the local fix that
applies. It was not made, since the tile passes its share with 0.12 points
in hand.

The maps of the earlier tile (ECO tile of commit ``9653a5d``) had four hot
places, each a clock buffer about 2 um from an M6 pin strap, with 96 to 117
clock cells within 10 um; spreading clock buffers was the remedy there.

Block
-----

.. image:: ir_hotspots/lmx_fabric_VDD.png

.. image:: ir_hotspots/lmx_fabric_VSS.png

The top's worst drop is 2.627% on VDD, at the pin node of ``u_tile_6``, and
2.615% on VSS, at ``u_tile_1``, against its 1.6% share at 374.2 mW. The hot
places fall into three regions:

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
     - 7
     - 7
     - 5
     - 7
     - 7
     - 7
   * - North row (y 147.69 to 151.74 um)
     - 18
     - 8,406
     - 11
     - 15
     - 6,610
     - 8
   * - Spine (y 0 to 48.06 um)
     - 17
     - 2,248
     - 4
     - 12
     - 793
     - 4

The tile pin nodes are the worst on both rails. Seven of the eight instances
are hot on each rail. The two that are not, ``u_tile_2`` on VDD (0.681%) and
``u_tile_5`` on VSS (0.730%), have their node within 1 um of a bump column of
that rail in x, while the others lie 15 to 49 um from the nearest column of
their rail.
Their straps are close (M8 within 0.6 um of every hot tile node on VDD, and
within 1.3 um on VSS), and each node draws its tile's 62.1 mA. The script
names them local current and heavy cell, because a whole tile is drawn at
one node, but the comparison between the tiles points at the lateral run to
the bump columns, 100 um apart for each rail. Bumps of both rails in every
column, as the rebuilt block has them, answer that.

The north row above the tiles holds most hot nodes. On VDD its hot places
lie 3.4 to 5.2 um from the nearest M7 or M8 VDD strap, while an M8 VSS strap
runs within 0.6 to 1.2 um of the VSS ones. The VDD side of the north row has no strap of
its own, and a VDD strap along the row with vias down to its rails is the
local fix. Its VDD drop reaches 2.384% (place 2, among port and hold buffers).

The spine's worst VDD place (7, at 266.65, 36.45 um, 2.026%) holds 293 clock
cells within 10 um. They are the schedule table's clock gates
(``u_schedule_table.gen_slot[N]``, 72 ``ICGx3``), their
``entry_clock_buffer`` cells and the ``table_clock_delay`` stages, with 120
``BUFx12f`` and 54 ``BUFx24`` among them. VSS place 17 (272.00, 45.36 um,
1.688%) is the same cluster. It is the one clock cluster of the top, and
spreading it, or placing the table as a designed region, is the remedy. The
tiles' clock delay chains (``tile_clock_delay_u_tile_N_K``, ``BUFx24``) along
y = 45.09 um are hot as well, at 1.39% to 1.65%. Port buffers along the south edge
of the spine reach 1.32% to 1.55%, under the share.

.. csv-table:: Hot places of the block on VDD (block of ``90e0d0a``)
   :header: "#", "x, y (um)", "Drop (%)", "Nodes", "Region", "Worst cell", "Feed (um)", "M7, M8 (um)", "Clock cells", "Density (%)", "Current (mA)", "Causes"

   1, "544.32, 97.88", 2.627, 1, u_tile_6, ``u_tile_6``, 30.9, "1.81, 0.60", 0, 0, 8.279, "local current, heavy cell"
   2, "456.98, 150.39", 2.384, 996, north row, ``hold24892``, 43.3, "3.68, 3.89", 0, 43, 3.004, "far from feed, far from strap, cell density, local current"
   3, "460.37, 97.88", 2.233, 1, u_tile_5, ``u_tile_5``, 43.8, "0.29, 0.14", 0, 0, 8.200, "far from feed, local current, heavy cell"
   4, "546.56, 150.39", 2.145, 1047, north row, ``hold25599``, 34.1, "3.91, 3.89", 0, 42, 4.605, "far from strap, cell density, local current"
   5, "374.79, 150.39", 2.079, 943, north row, ``input1109``, 32.0, "3.99, 3.89", 0, 36, 5.542, "far from strap, local current"
   6, "45.77, 150.39", 2.069, 918, north row, ``output6018``, 33.4, "4.44, 3.92", 0, 29, 3.136, "far from strap, local current"
   7, "266.65, 36.45", 2.026, 539, spine, ``delaybuf_79_clk``, 35.0, "4.31, 2.05", 293, 65, 1.896, "clock cluster, cell density, local current, heavy cell"
   8, "665.52, 150.39", 2.018, 414, north row, ``hold26013``, 51.2, "5.19, 6.29", 0, 23, 0.188, "far from feed, far from strap"
   9, "376.42, 97.88", 1.988, 1, u_tile_4, ``u_tile_4``, 29.3, "0.02, 0.12", 0, 0, 8.790, "local current, heavy cell"
   10, "477.09, 150.39", 1.982, 585, north row, ``output6417``, 30.1, "3.53, 3.94", 0, 48, 0.448, "far from strap, cell density"
   11, "645.43, 150.39", 1.944, 762, north row, ``output7993``, 33.1, "4.92, 3.92", 0, 28, 0.332, "far from strap"
   12, "124.56, 97.88", 1.866, 1, u_tile_1, ``u_tile_1``, 16.8, "2.24, 0.59", 0, 0, 8.233, "local current, heavy cell"
   13, "40.61, 97.88", 1.842, 1, u_tile_0, ``u_tile_0``, 27.7, "0.05, 0.24", 0, 0, 8.319, "local current, heavy cell"
   14, "566.65, 149.85", 1.806, 606, north row, ``input2566``, 38.8, "3.83, 3.35", 0, 49, 0.394, "far from feed, far from strap, cell density"
   15, "127.36, 46.17", 1.754, 168, spine, ``output8256``, 16.7, "2.47, 1.69", 4, 5, 5.297, "local current"
   16, "436.91, 150.39", 1.722, 328, north row, ``hold26212``, 26.3, "3.77, 3.91", 0, 39, 0.542, "far from strap"
   17, "354.78, 150.39", 1.713, 445, north row, ``rebuffer22197``, 41.3, "3.95, 3.89", 0, 34, 0.284, "far from feed, far from strap"
   18, "65.91, 150.39", 1.660, 319, north row, ``output6655``, 39.7, "4.61, 3.89", 0, 36, 0.441, "far from feed, far from strap"
   19, "377.30, 45.09", 1.648, 584, spine, ``tile_clock_delay_u_tile_4_0``, 27.2, "3.49, 0.64", 10, 35, 8.890, "local current, heavy cell"
   20, "464.18, 45.09", 1.641, 216, spine, ``tile_clock_delay_u_tile_5_1``, 39.3, "3.53, 0.59", 5, 2, 5.547, "far from feed, local current, heavy cell"
   21, "625.29, 150.39", 1.573, 231, north row, ``hold25394``, 19.4, "4.88, 3.92", 0, 31, 3.530, "far from strap, local current"
   22, "628.27, 97.88", 1.568, 1, u_tile_7, ``u_tile_7``, 18.7, "0.03, 0.21", 0, 0, 8.322, "local current, heavy cell"
   23, "365.99, 1.35", 1.553, 138, spine, ``output9940``, 39.7, "4.81, 1.15", 0, 15, 0.346, "far from feed"
   24, "238.00, 45.63", 1.541, 70, spine, ``output9121``, 24.3, "3.00, 1.15", 7, 31, 0.704, "heavy cell"
   25, "286.36, 150.39", 1.525, 311, north row, ``input799``, 23.3, "4.57, 3.94", 0, 32, 3.317, "far from strap, local current"
   26, "503.17, 47.25", 1.502, 5, spine, ``delaybuf_0_clk``, 14.6, "2.58, 1.41", 2, 0, 0.255, "heavy cell"
   27, "47.41, 45.09", 1.500, 23, spine, ``tile_clock_delay_u_tile_0_2``, 32.4, "3.90, 0.61", 6, 1, 5.810, "local current, heavy cell"
   28, "526.55, 150.39", 1.472, 142, north row, ``output7410``, 19.9, "3.99, 3.91", 0, 36, 0.563, "far from strap"
   29, "305.18, 44.55", 1.464, 99, spine, ``output8584``, 11.9, "4.27, 0.10", 8, 37, 1.027, "heavy cell"
   30, "135.57, 150.39", 1.459, 207, north row, ``input1772``, 25.3, "4.38, 3.94", 0, 27, 2.026, "far from strap, local current"
   31, "348.46, 33.21", 1.454, 81, spine, ``clkbuf_3_7_0_clk_regs``, 31.0, "2.37, 0.72", 12, 34, 0.441, "heavy cell"
   32, "635.09, 45.09", 1.434, 13, spine, ``tile_clock_delay_u_tile_7_2``, 21.6, "4.71, 0.62", 5, 1, 4.329, "local current, heavy cell"
   33, "386.07, 1.35", 1.433, 47, spine, ``input5340``, 23.5, "4.69, 0.05", 0, 5, 0.343, "grid (no local excess)"
   34, "455.57, 1.35", 1.422, 112, spine, ``input5135``, 42.0, "4.90, 1.15", 0, 6, 0.311, "far from feed"
   35, "25.68, 150.39", 1.399, 49, north row, ``input188``, 19.5, "4.32, 3.92", 0, 25, 0.516, "far from strap"
   36, "548.05, 45.09", 1.394, 19, spine, ``tile_clock_delay_u_tile_6_1``, 33.0, "2.47, 0.60", 5, 2, 4.204, "local current, heavy cell"
   37, "394.88, 150.39", 1.392, 51, north row, ``hold28323``, 18.9, "4.11, 3.93", 0, 33, 0.588, "far from strap"
   38, "645.00, 1.35", 1.389, 69, spine, ``output8796``, 32.7, "4.63, 1.12", 0, 5, 0.306, "grid (no local excess)"
   39, "345.98, 1.35", 1.384, 44, spine, ``output9645``, 33.6, "4.85, 1.12", 0, 23, 0.284, "grid (no local excess)"
   40, "266.30, 150.39", 1.343, 52, north row, ``input3624``, 39.4, "4.66, 3.89", 0, 26, 0.304, "far from feed, far from strap"
   41, "285.25, 46.71", 1.312, 21, spine, ``place19067``, 21.4, "4.31, 2.11", 35, 42, 3.762, "cell density, local current"
   42, "292.46, 97.88", 1.309, 1, u_tile_3, ``u_tile_3``, 17.7, "0.03, 0.21", 0, 0, 7.967, "local current, heavy cell"

.. csv-table:: Hot places of the block on VSS (block of ``90e0d0a``)
   :header: "#", "x, y (um)", "Drop (%)", "Nodes", "Region", "Worst cell", "Feed (um)", "M7, M8 (um)", "Clock cells", "Density (%)", "Current (mA)", "Causes"

   1, "124.56, 100.18", 2.615, 1, u_tile_1, ``u_tile_1``, 32.1, "1.79, 1.30", 0, 0, 9.834, "local current, heavy cell"
   2, "208.51, 100.18", 2.414, 1, u_tile_2, ``u_tile_2``, 44.6, "0.62, 0.38", 0, 0, 9.581, "far from feed, local current, heavy cell"
   3, "292.46, 100.18", 2.302, 1, u_tile_3, ``u_tile_3``, 30.5, "0.70, 0.17", 0, 0, 9.927, "local current, heavy cell"
   4, "211.92, 150.12", 2.063, 847, north row, ``hold26793``, 43.2, "4.19, 0.62", 0, 26, 2.793, "far from feed, local current"
   5, "628.27, 100.18", 2.048, 1, u_tile_7, ``u_tile_7``, 29.1, "0.64, 0.38", 0, 0, 9.344, "local current, heavy cell"
   6, "232.44, 45.90", 1.897, 134, spine, ``input5538``, 23.2, "4.75, 1.57", 6, 27, 0.534, "grid (no local excess)"
   7, "122.61, 150.12", 1.892, 854, north row, ``output7858``, 33.7, "4.38, 0.65", 0, 27, 4.149, "local current"
   8, "622.59, 150.12", 1.841, 918, north row, ``input871``, 33.7, "4.46, 0.65", 0, 31, 2.380, "local current"
   9, "301.56, 150.12", 1.831, 946, north row, ``input1666``, 38.3, "3.98, 0.62", 0, 36, 0.828, "local current"
   10, "12.91, 150.12", 1.804, 650, north row, ``output7067``, 42.3, "4.86, 0.62", 0, 22, 0.281, "far from feed"
   11, "132.22, 45.90", 1.796, 166, spine, ``output8401``, 23.4, "4.36, 1.57", 4, 5, 1.945, "local current"
   12, "544.32, 100.18", 1.796, 1, u_tile_6, ``u_tile_6``, 18.9, "2.22, 1.29", 0, 0, 9.771, "local current, heavy cell"
   13, "191.89, 150.12", 1.766, 425, north row, ``input82``, 30.0, "4.13, 0.67", 0, 25, 0.379, "grid (no local excess)"
   14, "376.42, 100.18", 1.755, 1, u_tile_4, ``u_tile_4``, 19.7, "1.04, 0.80", 0, 0, 8.662, "local current, heavy cell"
   15, "33.02, 150.12", 1.716, 597, north row, ``input613``, 25.4, "4.98, 0.65", 0, 29, 2.107, "local current"
   16, "40.61, 100.18", 1.704, 1, u_tile_0, ``u_tile_0``, 20.6, "0.72, 0.48", 0, 0, 9.419, "local current, heavy cell"
   17, "272.00, 45.36", 1.688, 89, spine, ``delaybuf_18_clk``, 13.5, "4.37, 0.32", 172, 61, 1.630, "clock cluster, cell density, local current, heavy cell"
   18, "303.91, 44.82", 1.676, 144, spine, ``output8575``, 38.4, "3.66, 2.68", 9, 38, 0.540, "far from strap, heavy cell"
   19, "102.36, 150.12", 1.605, 363, north row, ``input3864``, 39.0, "4.45, 0.62", 0, 23, 0.285, "far from feed"
   20, "221.62, 28.08", 1.598, 19, spine, ``clkbuf_3_3_0_clk_regs``, 29.8, "3.90, 1.40", 12, 33, 0.429, "heavy cell"
   21, "231.96, 150.12", 1.542, 250, north row, ``input2202``, 26.2, "4.26, 0.64", 0, 33, 0.472, "grid (no local excess)"
   22, "602.56, 150.12", 1.526, 185, north row, ``input3700``, 39.2, "4.53, 0.62", 0, 24, 0.363, "far from feed"
   23, "281.56, 150.12", 1.524, 210, north row, ``output8138``, 22.4, "3.94, 0.67", 0, 28, 0.766, "local current"
   24, "213.44, 1.08", 1.510, 96, spine, ``input5247``, 42.1, "4.28, 4.42", 5, 31, 0.480, "far from feed, far from strap"
   25, "211.52, 45.36", 1.430, 20, spine, ``_28426_``, 41.9, "3.79, 2.14", 7, 28, 2.484, "far from feed, far from strap, local current"
   26, "321.60, 150.66", 1.415, 200, north row, ``hold23819``, 34.9, "4.04, 1.18", 0, 41, 0.386, "grid (no local excess)"
   27, "293.25, 1.08", 1.380, 28, spine, ``input5190``, 31.4, "4.34, 2.72", 21, 41, 0.415, "far from strap, heavy cell"
   28, "142.64, 150.12", 1.355, 57, north row, ``input2196``, 19.6, "4.80, 0.65", 0, 27, 0.499, "grid (no local excess)"
   29, "192.62, 1.08", 1.352, 52, spine, ``output9753``, 30.9, "4.86, 2.57", 6, 33, 0.500, "far from strap"
   30, "3.70, 1.08", 1.345, 20, spine, ``input4811``, 51.0, "4.35, 4.81", 0, 4, 0.150, "far from feed, far from strap"
   31, "391.69, 150.12", 1.343, 85, north row, ``input2103``, 29.9, "4.25, 0.67", 0, 34, 0.450, "grid (no local excess)"
   32, "642.65, 150.12", 1.330, 23, north row, ``input1588``, 19.5, "4.37, 0.67", 0, 29, 0.586, "grid (no local excess)"
   33, "362.48, 1.08", 1.316, 13, spine, ``input4980``, 18.0, "4.99, 2.55", 0, 20, 0.371, "far from strap"
   34, "311.47, 25.38", 1.312, 12, spine, ``delaybuf_96_clk``, 40.0, "3.90, 1.88", 11, 40, 0.318, "far from feed, heavy cell"

Flat drop
---------

``scripts/flat_ir.py`` adds the tile's own worst drop to the top's drop at
each tile's pin node, from the same two runs (``python3 scripts/flat_ir.py``,
and again with ``--power-scale 1.25 --limit-pct 3.0``):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (%)
     - VSS (%)
     - VDD at 1.25 times (%)
     - VSS at 1.25 times (%)
   * - ``u_tile_0``
     - 2.387
     - 2.222
     - 2.984
     - 2.778
   * - ``u_tile_1``
     - 2.412
     - 3.133
     - 3.014
     - 3.916
   * - ``u_tile_2``
     - 1.226
     - 2.932
     - 1.533
     - 3.666
   * - ``u_tile_3``
     - 1.855
     - 2.820
     - 2.318
     - 3.525
   * - ``u_tile_4``
     - 2.534
     - 2.273
     - 3.167
     - 2.841
   * - ``u_tile_5``
     - 2.778
     - 1.249
     - 3.473
     - 1.561
   * - ``u_tile_6``
     - 3.172
     - 2.314
     - 3.966
     - 2.892
   * - ``u_tile_7``
     - 2.114
     - 2.566
     - 2.642
     - 3.207

Eight of the 16 instance rails exceed 2.4% at the virus power, which is 3%
at 1.25 times. The worst is VDD of ``u_tile_6``, 3.172% and 3.966%.

Virus power by class
--------------------

``power_classes.py`` takes each instance's power from the run's
``power/instances.tsv``. That is the power that sign-off computed with
OpenSTA at TT, from the activity of the virus window (20,073.6 to 21,957.6 ns
of the run ``test=power_virus``) and the run's own extraction, and the one
its IR analysis drew. The class of each instance comes from the run's
database by the rules of ``flow/scripts/cell_classes.py``: tiles, physical
cells and clock gates by master, cells that the tools added by their names,
registers by master, and added buffers whose loads are all scan inputs as
scan-path buffers. The script stops if the table does not add up to the
report's power less its macro power (within 0.5%), or if an instance is
missing from either. Each tile instance counts with its tile run's power, as
sign-off charges it.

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
     - 1,361
     - 15.754
     - 1,107
     - 7.811
     - 133.844
     - 35.8%
   * - Clock gates
     - 304
     - 0.699
     - 256
     - 0.102
     - 5.691
     - 1.5%
   * - Registers
     - 5,105
     - 15.718
     - 3,965
     - 2.926
     - 128.670
     - 34.4%
   * - Hold buffers
     - 2,019
     - 0.958
     - 3,578
     - 1.396
     - 9.057
     - 2.4%
   * - Scan-path buffers
     - 464
     - 0.086
     - 2,125
     - 0.011
     - 0.702
     - 0.2%
   * - Port buffers and repeaters
     - 2,674
     - 1.983
     - 13,347
     - 13.148
     - 29.008
     - 7.8%
   * - Combinational logic
     - 18,501
     - 8.297
     - 14,638
     - 0.845
     - 67.220
     - 18.0%
   * - Fill, decap and tap
     - 30,576
     - 0
     - 127,710
     - 0
     - 0
     - 0
   * - **Total**
     - **61,004**
     - **43.494**
     - **166,726**
     - **26.238**
     - **374.193**
     - **100%**

The flat column is the top plus eight times the tile. The eight tiles draw
347.954 mW (93.0%) and the top's own cells 26.238 mW (7.0%). Every tile
instance counts with the same 43.494 mW, because sign-off charges each
instance its tile run's power, so these runs give no figure for one instance
against another.

In the tile, combinational logic is the Clos datapath of the switches. At the
top it is the schedule, the select generator and the ring node, which is why
the class is not called datapath.

Clock tree buffers and registers take 72% of the tile's power. The tile run's
own groups agree: its clock group (16.453 mW) equals the clock tree buffers
and gates here, and its sequential group (15.718 mW) the registers. All
1,056 of the tile's ``clkbuf_`` cells are ``BUFx24`` (so are the top's 193),
and they draw 15.20 mW, 35% of the tile. Smaller buffers in the tile's tree
would lower every tile's current, and the drop with it in proportion. This
was not tried. At the top, the port buffers and repeaters are the largest
class (13.148 mW of 26.238 mW).

What was not checked
--------------------

- Dynamic IR drop was not run. Every figure here is static.
- The block run solves the top's grid with each tile as one load at one
  node, and the tile run holds its M6 pins ideal. The flat figure adds the
  tile's worst drop, wherever it lies, to the top's drop at the tile's node.
- The voltage files hold instance nodes only, so the maps show no voltage on
  the straps themselves, and every place lies at a cell.
- The causes are screening classes with bars chosen here (10 um, 20 um, the
  90th and 98th percentiles). No local fix was tried, so there is no figure
  before and after a fix yet.
- Vias were judged by their current only. The run's files give no via count
  or resistance at a place.
- Only the sign-off folders were read, together with the floorplan (checked
  against the tile positions in the database) and, by ``flat_ir.py``, the
  bump list ``build/lmx_fabric/results/asap7/lmx_fabric/base/bumps.txt``,
  whose 336 feed points of each rail match the block run's. The tile's ECO
  database was not opened.
- The activity file came from the sign-off run's own bench run
  (``activity/`` in the run folder). This record does not make or commit one.
