Block clock tree and routing
============================

The block was taken from synthesis through the clock tree and routing on the
tile's views, with the spine, the clock tree hook and the placement settings
changed between runs as below. Every run used eight threads unless it says
otherwise, and the tile views came from the routed tile (``6_final``) except
where noted.

Spine height
------------

Two spine heights were placed on the tile's placement views and routed
globally with 30 extra iterations (``build/try/fabric_grt/grt.tcl``, not
part of the flow):

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine (um)
     - Die (um)
     - Global route
   * - ``s36``
     - 36.18
     - 648.96 x 139.86
     - still overflowing at extra iteration 14 of 30, stopped after 14 minutes
   * - ``s48``
     - 48.06
     - 648.96 x 151.74
     - no overflow after 8 extra iterations, 2 min 17 s, 904,116 um

The flow's spine is now 48.06 um (``SPINE ?= 48``). The die's aspect falls
from 4.64 to 4.28, which ``flow/scripts/check_block.py`` reports as a miss
against "about 5:1" (its bound is 4.5 to 5.5).

Global placement
----------------

The first run of the 48.06 um spine on the tile's clock tree views diverged
in global placement right after the routability mode gave up:

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        3050 |   0.2224 |  1.047691e+06 |   +7.74% |  3.98e-05 |
        3100 |   0.3712 |  1.220786e+07 |  +20.85% |  1.06e-04 |

The wirelength rose twentyfold and the density penalty reached 1e30. The
block is now placed for wirelength and timing alone
(``GPL_ROUTABILITY_DRIVEN = 0``) and judged at global routing.

Congestion over the schedule table
----------------------------------

After the clock tree, every run overflowed over the schedule table, in a
strip about 30 um wide near x = 250 um in the spine, and the router pushed
the overflow over tile 3, where M2 to M6 have no capacity. Counting the
congested places by the nets they name, the entry clocks of the table's 256
clock gates and their tree nets came first (8,600 mentions), then the entry
write enables (3,800). The builder had put about 900 buffers under those
gates, each of which clocks 7 flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Clock tree hook
     - Setup after tree (ps)
     - Hold after tree (ps)
     - Overflow at iteration 5, 10, 15, 20
   * - ``base``
     - 0.50
     - bounded repair (tile views from ``4_cts``)
     - -136.8
     - -33.5, 3,273 buffers
     - 20,712 at 5; places 4,572, 5,613, 10,840
   * - ``d42``
     - 0.42
     - bounded repair
     - -142.0
     - -3.6, 2,236 buffers
     - 8,496 at 5
   * - ``d35``
     - 0.35
     - bounded repair
     - -114.5
     - \-
     - 6,185 at 5; places 2,114, 1,867, 2,645
   * - ``c35``
     - 0.35
     - tree buffers under the entry gates bypassed
     - -114.7
     - -21.9, 2,670 buffers
     - 1,616, 605, 1,020, 1,685

Two other ways of taking the buffers off failed and were stopped:
``clock_tree_synthesis -clk_nets "clk ring_clk"`` built no tree under the
gates, but the tiles lost their place in the tree's balance (hold -222.6 ps,
``[ERROR RSZ-0060] Max buffer count reached``), and ``remove_buffers`` with
a list of 768 names removed 14,528 buffers, every buffer of the block,
because one name in the list did not match. The hook now bypasses the
buffers in the database (``flow/lmx_fabric/cts.tcl``).

The overflow of ``c35`` fell by a factor of thirteen against ``base`` but did
not converge. Run ``c35a`` continued from the same clock tree with
``-allow_congestion``, and the router then showed what held it back: it
answered the congestion by dropping the non-default rule (double spacing)
of one clock net at a time and running its extra iterations again for each
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
u_schedule_table.gen_slot\[6\].gen_stage\[2\].entry_clk``). The clock tree
had given 287 nets that rule. With the rules cleared before global routing
(``flow/lmx_fabric/pre_global_route.tcl``), overflow fell to 8 after 8
iterations and to 0 after 30, and the incremental routes after repair passed.

The first try of ``c35a`` kept 8 iterations and ``-allow_congestion``: the
incremental route after ``repair_design`` has no such option in the flow
and stopped with ``[ERROR GRT-0116] Global routing finished with
congestion``, so the first route now has 30 iterations.

Setup after the tree
--------------------

Every run's worst setup paths after the tree are the memory-side valid
fan-outs in the north row (``mem_rsp_valid[21]`` to ``u_tile_0``, -114.7 ps
in ``c35``, with 312 failing endpoints): a valid pin at the middle of the
north edge reaches all eight tiles, up to about 300 um away, within its 200
ps share of the cycle. The hook repairs only the worst path, because a full
repair ran for three hours at -121 ps in the previous trial.
