Narrow via stacks under the M7 straps
=====================================

The block built with both second M7 straps (``runs/lmx_fabric/straps_build.rst``,
commit ``9aca952``) routed globally without overflow, but its detailed route
fell slowly: 395 violations after its eleventh pass. This record finds the
cause in the router's report, changes the grid step's via stacks (commit
named in ``git log`` with this file), and follows the block so built.

The stalled route
-----------------

The build folder of the session of 2026-12-22 (afternoon) was still there
on the morning of the next session, with the block's global-route database
(``5_1_grt.odb`` of variant ``base``) and the router's reports of its tenth
pass. The detailed route was started again from that database, on the same
commit and eight threads, and repeated the first run pass for pass
(40,418, 14,534, 12,590, 3,218, 1,967, 1,386, 1,029, 872, 673, 534, 450
and 395 violations after passes 0 to 11, in 96 minutes both times), which
shows the step repeats at a pinned thread count. It was stopped there.

The router's report after its tenth pass (``5_route_drc.rpt-10.rpt``, 450
violations) was read by location and layer:

- 163 shorts on M3 and 53 on M2, 134 end-of-line keep-outs (69 on M2),
  37 metal spacing, 36 end-of-line spacing, 8 cut spacing; VDD or VSS is
  one of the two nets in 177 of them;
- 388 of the 450 lie in x = 280 to 320 um, y = 20 to 40 um of the spine
  (the schedule table under ``u_tile_3``), where the placement reads 59% of
  the area in cells (2,528 cells in x = 280 to 320 um, y = 15 to 35 um),
  against 40% and 46% in the windows of the same size either side;
- 420 of the 450 lie within 0.3 um of an M7 strap, where the straps with
  that margin cover half of x = 270 to 330 um.

Under each M7 strap the grid has a via stack from the M2 rail to M7 at
every rail of the strap's net. At the grid step's cut pitch of 0.34 um the
stack's pads were 0.368 um wide on M2 and M3, 0.38 um on M4 and 0.394 um
on M6 (two cuts 0.34 um apart on V2, V3, V4 and V6; one on V5), read from
the grid of the floorplan database with ``pdngen`` run alone. M3 is the
vertical layer at a 0.144 um pitch, so each pad closed about four M3
tracks under the strap, at every second rail; with the second straps there
are four straps in each 9.984 um band period, and about a fifth of the
spine's width lies under a strap. The record of the ECO stage
(``runs/lmx_fabric/eco.rst``) had found its 318 remaining violations and
its pins without access points at the same stacks.

The change
----------

``add_pdn_connect -layers {M2 M7}`` now takes ``-cut_pitch {0.08 0.08}
-max_columns 2``: two cuts 80 nm apart on each of V2, V3, V4 and V6 (one
on V5 as before), centred under the strap. The pads are then 0.108 um wide
on M2 and M3, 0.126 um on M4 and 0.134 um on M6, and each keeps the kit's
minimum area (M3 0.108 x 0.034 um against 0.000666 um2; M4 0.126 x 0.024
against 0.002). One column of cuts (``-max_columns 1``) gave M3 pads of
0.018 x 0.034 um, under the minimum area, and was not used. The number of
cuts on each level is the same as before, so the stack's resistance is
unchanged; the straps, their places and the M8 and M9 grid are unchanged.

Variant ``stacks``
------------------

The block was built again from its synthesis (the netlist of variant
``base``, unchanged) with the new grid, seven threads, from 21:17 UTC,
while the stalled route still ran:

.. list-table::
   :header-rows: 1

   * - Global route step
     - ``base`` (0.34 um stacks)
     - ``stacks`` (0.08 um stacks)
   * - Routing capacity, M1 to M9 (gcell edges)
     - 5,745,917
     - 6,025,309 (+4.9%)
   * - Usage after the first route
     - 26.96%
     - 25.70%
   * - Overflow
     - 0
     - 0
   * - Slew and capacitance repair
     - 550 buffers on 345 nets
     - 581 buffers on 370 nets
   * - Setup after repair, SS (flow's estimate)
     - -58.3 ps on 3 error-counter endpoints
     - +1.7 ps
   * - Hold repair, 20 ps margin
     - 345 buffers, worst +10.45 ps
     - 85 buffers, worst +3.44 ps
   * - Tile-input delay cells (during and after the step)
     - 190 and 6,433
     - 146 and 7,523
   * - Time
     - 54.5 min (eight threads)
     - 60.3 min (seven threads)

The detailed route of variant ``stacks`` started at 22:43 UTC on fourteen
threads, the block's route step running alone; ``make signoff`` now builds
the block at seven threads up to global route and routes it in detail at
fourteen (``scripts/signoff_all.sh``).

Detailed route
--------------

Violations after each pass, against the block of variant ``base`` with
the wide stacks (same netlist and placement script; eight threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 11
   * - ``base``
     - 40,418
     - 14,534
     - 12,590
     - 3,218
     - 1,386
     - 450
     - 395 (stopped)
   * - ``stacks``
     - 28,761
     - 9,884
     - 8,252
     - 1,317
     - 399
     - 140
     - 101

``stacks`` went on: 42 after pass 16, 8 after pass 24, held at 8 to pass
32, and 4 after pass 34, one place then left (below), still 4 after pass
48 at 01:55 UTC. The passes after the tenth ran almost on one thread: the
few violations lie in one of the router's work boxes, and passes took from
seconds to eight minutes, and pass 49 over 27 minutes. The block's route
therefore now ends after 35 passes (``DETAILED_ROUTE_END_ITERATION`` in
``flow/lmx_fabric/config.mk``) and leaves what is left to the ECO stage;
that setting has not yet run.

The 140 violations after pass 10 (``5_route_drc.rpt-10.rpt``) lay, 134 of
them, in x = 286 to 298 um, y = 37 to 40 um, and 129 within 0.3 um of a
strap; their signal nets are the select generator's decode, sums of
products (``AND3x1``, ``AO32x1``, ``AO22x1``) of nine to seventeen pins a
net that feed ``u_select_generator.rsp_ingress_select``, whose ``AO32x1``
cells stand in columns between the VDD and VSS straps of a pair (x = 296.3
and 297.3 um). From pass 34 on the route kept one place: four end-of-line
markers on M2 at x = 297.0 um, y = 38.5 um, between the access stubs of
pins A3 and A2 of one ``AO32x1`` (``_21171_``, nets ``_05668_`` and
``_18777_``), 54 nm apart. The ECO stage moves that cell by eight sites
before it routes (``flow/lmx_fabric/eco_moves.txt``), and routes again
the nets that the block's route left in a violation.

The clock gating of the schedule table, read in the same database: the
256 gates (``ICGx3``) and the 256 entry clock buffers stand in a column
about 24 um wide at x = 288 to 316 um, each buffer at the centre of its
entry's seven flops (``flow/lmx_fabric/cts.tcl``), which spread over 60 to
90 um; with the hold buffers of the tree step, the densest windows of
4 x 4 um there hold 82 to 94% of their area in cells after the tree step
and up to 96% after global route, where no window held over 48% after
placement. That column routed
without a violation, but it is the place that the IR records name as the
table's clock cluster.
