Block placement
===============

The block top was synthesised with ``lmx_tile`` as a macro, floorplanned with
the eight tiles in one row, and placed on four threads. The tile views came
from the tile's database after a clock tree trial (``4_cts``), because views
written before the tree carry about 900 ps of false clock insertion. The top's
RTL was that of commit ``5ce3cd8``.

.. image:: placed.png
   :width: 100%

The picture shows the placed block (the rebuild from the committed flow, below):
the tiles (hatched) in one row, the top's cells (orange) in the spine along
the south edge and in the north row, and the power straps.

Spine height
------------

The first floorplan gave the spine the plan's 28.08 um. A global route of the
placed block (two iterations, on the tile abstracts) overflowed on M2 and M4
over the middle 250 um of the spine, where the schedule table, its read ports
and the select generator sit. Spreading that logic with a lower placement
density tripled the wirelength and made the overflow worse, which showed that
the overflow comes from the logic's own east-west wiring rather than from its
density. The spine went to 36.18 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Placement density
     - Wirelength (m)
     - Overflow (M2 / M4 / M6)
   * - ``base``
     - 28.08
     - 0.50
     - 1.01
     - 70,242 (36,284 / 21,612 / 6,530)
   * - ``d30``
     - 28.08
     - 0.30
     - 3.68
     - 3,225,377
   * - ``s36``
     - 36.18
     - 0.50
     - 1.02
     - 13,290 (6,397 / 4,661 / 1,681)

The overflow at 36.18 um is still far from zero. Counted over every placed net
(``make -f flow/lmx_fabric/Makefile cuts-placed``), the cut between tiles 3
and 4, under the table and select logic, carries 1,454 nets against 1,354
usable tracks, so R1 stays open. The next step is to give the table and the
select generator a floorplan of their own in the spine (for example one read
port and decoder under each half of the row) rather than more height.

Timing
------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty and
ideal clocks, on run ``s36``: worst setup slack -39.75 ps, total -278.7 ps,
within the -47 ps aimed at for this stage. The worst paths are:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cause
   * - ``u_registers.response_lag[1]``
     - ``u_select_generator.rsp_egress_enable[6]``
     - -39.7
     - about 10 levels, ending in a NOR2 with a fan-out of 16
   * - ``mem_rsp_valid[6]``
     - ``u_tile_7``
     - -39.4
     - about 300 um of north-row fan-out
   * - ``st_req_valid[13]``
     - ``u_tile_7``
     - -38.6
     - the same in the spine

The scan ports were at first timed in one core cycle, and ``scan_enable``,
which reaches about 4,000 flops of the top, was the worst path at -262 ps and
drew chains of repair buffers. In the functional mode the tester moves
``scan_in`` and ``scan_enable`` only at the 10 ns shift period, so they now
have ten core cycles (see the plan's timing exceptions).

A clock tree run with timing repair after it was stopped after about three
hours at -121 ps (542 endpoints, worst on ``st_req_valid`` to ``u_tile_7``),
so global routing after the clock tree was not reached.

Rebuild from the committed flow
-------------------------------

``make fabric-place`` then rebuilt the block from the committed files (commit
``8b28260``, the 36.18 um spine, the current RTL with the tile's local reset
register, and the same tile views). Its placed timing at SS, read by
``flow/scripts/report_placed_paths.tcl`` with the tile's slow Liberty view, is
+12.25 ps worst setup slack with TNS 0, in the functional mode and with the
flow's constraints alike (``placed_paths_func.txt``). The worst endpoints are
``mem_rsp_valid`` and ``st_req_valid`` bits reaching ``u_tile_7`` and
``u_tile_0``, the fan-out of a valid pin at the middle of its edge to the
outer tiles. The picture at the top of this record is from this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 648.96 x 139.86 um (aspect 4.64)
   * - Top cells after synthesis (tiles aside)
     - 20,512
   * - Placed top cells
     - 32,746, of which 10,521 port buffers
   * - Top flops
     - 3,961 scan flops and 4 reset synchroniser flops
   * - Utilization at the floorplan
     - 71% of the core with the tiles counted (63,928 um2); the top's own
       3,330 um2 of cells fill about 13% of the spine and the north row
   * - SLVT share
     - 0%
   * - Power grid
     - ``check_power_grid -floorplanning`` clean on VDD and VSS, no VDD strap
       touching a VSS strap
   * - Stage times (``base``)
     - synthesis 1:55, floorplan 3:59, placement 14:00

Not run: routing, hold, IR drop and DRC. The top's own scan flops are not yet
stitched into chains.

Grid check on a bad input
-------------------------

The strap-contact check in ``flow/lmx_fabric/bumps.tcl`` was run once on a
copy of the ``s36`` grid with one VSS strip on M9 drawn across a VDD column
(``tests/faults/bridge_supply_straps.tcl``). It stopped with
``grid: 14 places where VDD and VSS straps touch``, and it passes on every
floorplan that the flow builds.
