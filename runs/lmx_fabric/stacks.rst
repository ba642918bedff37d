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

Detailed route with the 35-pass end (session of 2026-12-23)
-----------------------------------------------------------

The build folder survived again; the narrow-stack block's detailed route of
the night before had been stopped by the session's end in its 53rd pass,
with no routed database. The route was started again from the same global
route database (variant ``stacks``) on fourteen threads, with
``DETAILED_ROUTE_END_ITERATION = 35`` (commit ``fbcb9b6``), at 03:15 UTC,
followed by fill, finish and GDS (``build/logs/chain_s14.sh``, not
committed). It repeated the earlier run pass for pass (28,761, 9,884,
8,252, ... 140 after pass 10, 42 after pass 16, 8 after pass 32) and
ended after pass 33, the 34th pass, with 6 violations: ``-droute_end_iter
35`` stops one pass before the earlier run's 34th pass had reached 4. The
route itself took 8,042 s (2 h 14 min, ``5_2_route.log``), and the whole
step to GDS ended at 05:35 UTC, 2 h 20 min. The 6 lay at the same place,
x = 297.0 to 297.2 um, y = 36.8 to 38.4 um: shorts on M2 (nets
``_01494_`` and ``_18777_``) and M3 (``_18728_``, ``_18809_``) and one
end-of-line conflict on M2 (``_05660_``, ``_05762_``).

IR drop of the routed block (a check run alone, not a sign-off)
---------------------------------------------------------------

``signoff run`` with ``--only power,ir`` on this routed database (before
any ECO; the block's configuration with ``odb`` and ``gds`` set to variant
``stacks``, ``build/cfg/lmx_fabric_stacks.toml``, out
``build/signoff/lmx_fabric_stacks_pir``, two threads, 12 minutes) gave,
as SIGNOFF PARTIAL (two checks run, so no sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database of the re-placed block (sign-off run, 2026-12-22)
     - Narrow-stack block, routed, before its ECO
   * - Virus power
     - 379.0 mW
     - 378.8 mW
   * - VDD drop (limit 1.6%)
     - 1.7073%
     - 1.1777%, 8.24 mV at ``clkbuf_leaf_29_clk`` (532.06, 47.25) um
   * - VSS drop (limit 1.6%)
     - 1.6903%
     - 1.022%, 7.15 mV at ``clkbuf_3_7_0_clk`` (300.56, 35.1) um
   * - Flat IR, worst instance and rail (``scripts/flat_ir.py --top-run
       build/signoff/lmx_fabric_stacks_pir``; limit 2.4%)
     - 1.728%
     - 1.394% (VSS ``u_tile_0``: top 0.711% + tile 0.683%); 1.743% at 1.25
       times the virus power, against 3%

The second M7 strap of each net in every band period took the drop to
about what the flow-side estimate had put it at for straps over the whole
spine (1.36% and 1.43%, ``runs/lmx_fabric/ir_straps.rst``), and below it.
The IR maps of this run are ``runs/ir_hotspots/lmx_fabric_stacks_VDD.png``
and ``..._VSS.png`` (``scripts/ir_hotspots.py``, ``runs/ir_hotspots.rst``):
no node lies within 0.3 points of the limit. This is not the signed-off
figure: the ECO changes the cells, and only a full ``signoff run`` signs
off.

The ECO stage on it: hold at the tile inputs, and a route that stalls
---------------------------------------------------------------------

``make -f flow/lmx_fabric/Makefile eco FLOW_VARIANT=stacks`` (fourteen
threads, from 05:37 UTC):

::

   eco: before
   worst slack max -62.29
   worst slack min -30.79
   [INFO RSZ-0038] Inserted 28 buffers in 35 nets.
   [INFO RSZ-0051] Resized 28 instances: 8 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0046] Found 2930 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: 6 delay cells at tile inputs
   eco: after repair
   worst slack max 5.05
   worst slack min 10.03
   (three pins over the slew limit left, worst place16535/A at 377.3 ps)
   eco: 2990 new or resized cells
   eco: 2990 cells changed, 3010 nets to route again

The changed-net route stopped twice in its first pass on pins of two
untouched error-counter flops found without an access point (DRT-1231,
``count[4]`` SE and ``count[1]`` SI); the stage moved one cell a try. The
third route ran: 63,358 violations after pass 0, then 44,164, 42,911,
41,958 and 41,515 after pass 4 (shorts, end-of-line keep-outs and cut
spacing on every layer from M2 to M7). It was not converging and was
stopped at 07:05 UTC; no ECO database, block sign-off or flat timing of
this block exists.

Three probes (``flow/lmx_fabric/route_probe/``, not flow steps) found why:

- What changed. The stage stopped before its route
  (``ECO_STOP_BEFORE_ROUTE=1``, six threads, same inputs) and listed its
  2,990 changed cells: 2,971 new, 2,916 of them ``HB4xp67`` hold buffers
  (hold repair's ``RSZ-0032`` line counts only its last pass), and 19
  resized. ``route_probe/hold_cells.py`` put 2,304 of the 2,916 in the
  north row (y of 140 um and more) and 324 at the south edge, driving the
  memory-response data inputs' port buffers (1,526), other hold buffers
  (747) and the tiles' input delay cells (521).
- Why hold failed there. ``route_probe/run.sh clock route stacks`` and
  ``clock grt stacks`` read, on the routed extraction and on the global
  route estimate of the same block, the clock arrival at each tile's clock
  pin and the mean of the top's registers:

  ::

     route, FF: top registers 399.2 ps; tile clk pins 299.5 283.4 284.5 303.1 326.2 308.1 307.9 320.4
     grt,   FF: top registers 392.8 ps; tile clk pins 263.2 262.9 262.9 262.4 270.0 272.4 272.5 269.6
     route, SS: top registers 634.8 ps; tile clk pins 446.5 441.3 442.4 451.0 466.7 458.5 458.1 459.4
     grt,   SS: top registers 624.7 ps; tile clk pins 401.1 411.6 411.7 400.2 398.8 412.5 412.6 398.4

  The tiles' clock pins come 20.5 to 56.2 ps later at FF (30 to 68 ps at
  SS) in the extraction than in the estimate that the global route step
  balanced them on, while the top's registers move 6.4 ps (10.1 at SS).
  Hold at FF on the tiles' memory-response data pins went from +14.5 ps
  (worst, estimate) to -30.8 ps (extraction), total -12,462.5 ps. The
  worst path (``u_tile_4/mem_rsp_data[384]``) shows where: the net from
  ``clkbuf_3_7_0_clk`` to ``wire18425`` took 38.5 ps and 115.9 ps of
  slew (22.1 ps in the estimate), and ``clkbuf_leaf_29_clk`` to the tile's
  clock delay chain 40.8 ps with 124.8 ps of slew. ``route_probe/clock_wires.py``
  read those nets as routed: ``clknet_leaf_29_clk`` (tiles 4 and 7) and
  ``clknet_leaf_15_clk`` (tiles 0 and 3) run 261 and 264 um on M6 for a
  half-perimeter of 267 um, and ``clknet_3_7_0_clk`` 123 um on M6: no
  detour and the layer that the estimate assumes, so the difference is in
  the resistance and capacitance that the estimate gives such long M6
  runs, against the extraction. Tiles 1, 2, 5 and 6, fed by 90 um nets,
  moved least.
- Whether the route stalls without the edits. ``route_probe/run.sh
  reroute stacks`` with the route's six nets in violation dropped and no
  other edit (eight threads): pass 0 ended at 119 violations and stopped
  on the same two error-counter pins (DRT-1231). The 63,358 therefore come
  from the 2,916 hold buffers, packed into the north row's few rows at
  the memory-side pins; the pins without access points come with any new
  route session on this database.

Changes from this (commit ``21e882a``): the ECO's route takes every pin
that one route names without an access point, not only the last
(``flow/scripts/eco_route.tcl``), and the two error-counter flops are in
``flow/lmx_fabric/eco_moves.txt``. For the hold buffers, the ECO edits now
balance the tiles again on the extraction before any repair
(``flow/lmx_fabric/eco_edits.tcl``): ``balance_tile_clocks`` may take
stages off a tile's clock delay chain from its pin end, and chooses, as at
the tree and global route steps, the count with the least estimated skew
at the worse corner. Two probes of the stage stopped before its route
(``ECO_STOP_BEFORE_ROUTE=1``, fourteen threads):

.. list-table::
   :header-rows: 1

   * - Rule
     - Stages taken off, tiles 0 to 7
     - Before repair (setup, hold)
     - After repair
   * - least skew (kept)
     - 1, 1, 1, 2, 3, 2, 2, 2
     - -102.49 ps, +9.25 ps
     - setup -23.3 ps on 5 endpoints (``u_tile_7/mem_rsp_valid[30]``
       worst), 214 cells resized, 9 setup buffers; 3 hold buffers, hold
       +10.1 ps
   * - least skew, but no more stages off than the tile's inputs' worst
       setup slack less 5 ps allows (tried, not kept)
     - 0, 0, 1, 2, 3, 0, 0, 0
     - -58.63 ps, -16.97 ps
     - not run on: the estimated skew of tiles 5 to 7 with the top stayed
       90 to 96 ps at the worse corner, against 100 for the whole domain

Most tiles' inputs already missed setup before repair (-19.6 to -54.1 ps
on tiles 0, 1, 6 and 7), which the repair then mends (+5.05 ps on the
unbalanced block), so the setup slack is no bound on the chain. With the
kept rule the memory response valid inputs of ``u_tile_7`` keep a setup
miss after repair: the valid window of design review V4 is narrow at the
far tiles. The ECO stage with this change runs next below.

Spreading the table's clock cells (a trial, not kept)
-----------------------------------------------------

Padding the schedule table's 256 clock gates and 256 entry clock buffers
by 8 sites a side before the tree step's legalisation (a copy of
``flow/lmx_fabric/cts.tcl`` in the build folder, variant ``spread`` from
the placement of ``stacks``, one thread, 30 minutes) took the densest 4 x
4 um window there from 93% to 85% (``route_probe/density.py``), and the
cells still stood at x = 288 to 316 um, since the table's flops fill the
same windows. The flow-side estimate had bounded the whole clock cluster's
share of the drop at 0.08 points (``runs/lmx_fabric/ir_straps.rst``), and
with the second straps the drop there is 1.02% (VSS, above); the trial was
not carried on.

The ECO stage with the tiles balanced again
-------------------------------------------

``make -f flow/lmx_fabric/Makefile eco FLOW_VARIANT=stacks`` on commit
``21e882a`` (fourteen threads, 07:35 to 08:14 UTC, 38.5 minutes): stages
taken off as in the table above; after repair setup -19.71 ps and hold
+10.12 ps in the flow's view of the extraction; 157 new or resized cells,
244 nets routed again, no pin without an access point (the seven listed
cells moved first); the changed-net route went 5,632, 282, 205, 57, 50,
50, 18, 18, 9, 4, 4 and 0 violations after passes 0 to 11.

``signoff run signoff/lmx_fabric.toml --only
parasitics,slack,clocks,electrical,power,ir,routing -j 12`` on that
database (SIGNOFF PARTIAL, not a sign-off; ``build/signoff/lmx_fabric``,
08:14 to 08:57 UTC):

- slack: 35 of 36 items pass. Hold passes at every corner and mode.
  Setup at SS in func fails: -133.9 ps on 63 of 18,286 endpoints (2.01 ns
  in all), worst ``u_registers.port_delay[15]`` to
  ``u_tile_7/port_delay[15]``, through four BUFx2 placement buffers
  (``place17062`` drives 49 fF at 243 ps of slew) to the tile whose clock
  lost two stages.
- electrical: capacitance passes (its pending row removed, as the check
  asked); slew fails on 23 pins at SS and 20 at TT and FF, worst
  ``place15409/A`` at 695.8 ps, placement buffers on long nets that the
  ECO's slew repair left.
- ir: passes, VDD 1.16% (8.13 mV) and VSS 1.02% (7.13 mV) in the solver's
  logs; the check then asked for its pending row to be removed, which
  this commit does.
- clocks: 14 of 16 items pass; clock slew at TT fails in both modes,
  66.25 ps against 60 on 3 of 4,182 pins (schedule table flops, worst
  ``u_schedule_table.gen_slot[8].gen_stage[4].memory[1]``), not yet traced.
  The run's verdict: SIGNOFF FAIL (not signed off; ir, clocks and
  electrical failed, slack open, the other groups not run), hold slack
  +10.3 ps, setup -133.9 ps, 378.62 mW.
- power, parasitics and routing pass.

Flat timing on it (``scripts/flat_timing.sh --out build/flat_timing_s14_ss
--corners SS`` beside ``--out build/flat_timing_s14_ff --corners "FF
TT"``): hold passes at every corner (+25.5 ps SS, +16.5 TT, +6.25 FF, from
-4.8 ps at FF on the last ECO database), skew passes (70.9 ps SS, 61.4
FF), setup fails in func at SS (-194.2 ps, 232 endpoints) and TT
(-17.25 ps, 1), 30 slew pins at SS; shift mode passes setup and hold.
Flat IR was not run on this database (the partial run's report came at
landing). Next: the setup paths into the far tiles after the chain
stages came off, and the long-net placement buffers behind the slew pins.

Why the ECO's routed nets missed setup and slew
-----------------------------------------------

The partial sign-off run above read its setup and slew misses on the ECO
database's extraction, which is the same as the flow's own (the flow's
``6_final.spef`` and sign-off's ``parasitics/SS.spef`` of that database
have the same size to the byte, and the four nets compared carry the
same resistance in both). The
repair before the route had read -19.71 ps on placement estimates of the
nets it changed; the routed nets were the difference. An odb probe
(``/tmp`` scripts, not kept) compared every net's wiring on the ECO
database with the same net on the routed block before it: 532 nets
differed, and the long new ones were routed at about twice their pins'
half-perimeter, half of it on M2 and M3. ``net17061`` (``place17062`` to
``place17061``, 111 um between its pins) ran 133 um before the ECO and
269 um after, 166 um of it on M2 and M3, behind the worst setup path; its
global-route guides ran down to the die's south edge and back. 20 of the
23 slew pins lay on such nets, most of them behind the 28 repeaters that
the ECO's slew repair had put in (``wire29270`` to ``wire29296``); the
other three (``place15295``, ``place16535``, ``place16782``) had been
over the limit before the ECO too. ``place17061`` itself had only been
swapped from ``BUFx2_ASAP7_75t_L`` to ``_SL``, and was legalised one row
down, so that its input net was routed again.

Four probes of the ECO stage stopped after its incremental global route
(``ECO_STOP_AFTER_GRT=1``, ``flow/scripts/eco_guides.tcl``; three threads
each, the repair of the run above, 294 nets routed again) measured the
guides of the nets routed again:

.. list-table::
   :header-rows: 1

   * - Incremental route
     - Guides, um
     - On M2 and M3, um
     - Over the half-perimeter, nets of 50 um and more, um
     - ``net17061``, um
   * - the flow's 22% adjustment (as routed)
     - 25,102
     - 13,276
     - 5,765
     - 268.5
   * - 22% and ``-resistance_aware``
     - 22,451
     - 3,095
     - 3,176
     - 124.8
   * - 10% and ``-resistance_aware``
     - 22,488
     - 3,083
     - 3,230
     - not listed
   * - 0% and ``-resistance_aware``
     - 22,251
     - 3,091
     - 2,995
     - 126.0

The flow's own global route has used ``-resistance_aware`` since run ra;
the ECO's incremental route had not been given it. The adjustment changes
little, and stays at the flow's 22%.

Changes (commit ``28bb987``): the block's ECO passes ``-resistance_aware``
to its incremental route (``ECO_GRT_ARGS``); a cell whose master changed
only in threshold voltage keeps its place and its wires
(``ECO_VT_IN_PLACE``, since the kit's L, R and SL masters share outline
and pin shapes: 68 of the 157 changed cells, so 121 nets are routed again
in place of 244); and after the route the stage extracts the database
and swaps L cells to SL, in place, on the data paths under 5 ps of setup
at SS, at the drivers of nets over the slew limit and of clock nets whose
pins read over 62 ps at SS, undoing any swap behind a hold path under
8 ps at FF (``flow/scripts/eco_vt.tcl``, ``ECO_VT_PASS``). The tile's ECO
keeps its former behaviour: every option is off by default.

The ECO so changed, and a lost patch
------------------------------------

``make -f flow/lmx_fabric/Makefile eco FLOW_VARIANT=stacks`` on commit
``28bb987`` (fourteen threads, 10:16 to 11:03 UTC): the same repair
(-19.71 ps setup and +10.12 ps hold in its estimate); 68 cells swapped in
place, 89 new or resized, 121 nets routed again; the changed-net route
went 5,700, 720, 532, 156, 130, 103, 92, 89, 89, 28, 28, 15, 15, 2, 2, 2
and 0 violations after passes 0 to 16. On the routed extraction the
stage read setup -48.63 ps and hold +4.79 ps; its pass swapped 5 clock
drivers, 256 cells on 54 setup endpoints and 5 slew drivers, undid none,
and left -44.52 ps on 2 endpoints.

``signoff run signoff/lmx_fabric.toml -j 8`` on that database (full run,
11:46 to 12:25 UTC, ``build/signoff/lmx_fabric``): **SIGNOFF FAIL**, 23
passed; failed routing, drc, lvs and record; open slack, clocks and
electrical.

- slack: hold passes at every corner and mode (+4.79 ps). Setup at SS in
  func -39.9 ps on 2 of 18,286 endpoints (53.1 ps in all), both from the
  input ``st_req_valid[8]`` to ``u_tile_7`` and ``u_tile_6``, through a
  tile-input hold delay cell (``hold_delay_7522``) at the far end of a
  45 fF net (from -133.9 ps on 63).
- electrical: slew 5 pins at SS (worst ``place15264/A``, 385.4 ps) and 3
  at TT and FF (from 23 and 20); capacitance passes.
- clocks: clock slew at TT 64.61 ps on the same 3 table pins (from 66.25).
- ir and power pass (378.64 mW); the bench, gate simulation, mutants,
  sdc, exceptions and constraints pass.
- drc, routing and lvs failed on the wiring: 31,629 ``V1.M2.EN.2``, 3,691
  ``M3.S.6``, 740 ``M2.S.6`` and a few spacing markers in drc, about
  14,900 corner-spacing markers on M2 to M7 in routing, and two M2 shapes
  of the database missing from the GDS. The routing check's note named
  the cause: no wire had a patch, since ``extract_parasitics`` drops
  them. The DEF of that database holds 3 ``RECT`` shapes in its nets
  against 120,085 on the ECO database before it: the pass had extracted
  in the ECO's own session, before the database was written.
- record: cell area, setup slack and wire length differ from the
  recorded figures of the re-placed block's run, as they should for this
  database; not recorded, since the block is not signed off.

Changes (commit ``3febb49``): the pass extracts the written database in a
session of its own and reads its SPEF; and before the repairs the block's
ECO edits give a ``BUFx24`` to each clock net whose pins read over 62 ps
at SS on the extraction (``ECO_CLOCK_UPSIZE_SLEW``), since the swap to SL
of the table entry's ``BUFx12f`` took its pins from 66.25 to 64.61 ps only.

The ECO on commit ``3febb49`` (stopped)
---------------------------------------

``make -f flow/lmx_fabric/Makefile eco FLOW_VARIANT=stacks`` on commit
``3febb49`` (fourteen threads, from 12:36 UTC): the five table entry clock
drivers over 62 ps at SS (``entry_clock_buffer_30``, ``_126``, ``_222``,
``_225``, ``_234``) became ``BUFx24_ASAP7_75t_L``; the repair then read
-25.74 ps of setup and +10.12 ps of hold in its estimate (-19.71 without
the five), with 70 cells swapped in place, 94 new or resized and 131 nets
routed again. The changed-net route stopped in its first pass on
``u_select_generator.rsp_middle_select[36]`` (SE without an access point,
DRT-1231); the stage moved that flop and routed again: 950, 6,907, 1,780,
1,478 ... 870 and 861 violations after passes 1 to 29, the last four
passes at 861. It was not converging and was stopped at 14:23 UTC; no
database of it exists, and where the 861 lie was not read (the router
writes its report at the end). The five upsized clock drivers in the
schedule table, whose windows are the block's densest (93% in a 4 x 4 um
window, above), are the only change in kind against the run of
``28bb987``, which routed to 0 in 17 passes; that they caused it is not
shown.

The tile on commit ``3febb49``
------------------------------

``signoff run signoff/lmx_tile.toml -j 3 --out build/signoff/lmx_tile`` on
the routed tile in the build folder, work tree of commit ``3febb49``
(12:39 to about 13:05 UTC): **SIGNOFF PASS lmx_tile**, 27 passed; setup
+25.8 ps, hold +6.9 ps, 43.753 mW, the figures of its recorded run.

State at the end of this session: the block's last routed database is
the ECO of ``28bb987`` with its patches lost
(``build/lmx_fabric/results/asap7/lmx_fabric/eco_patchloss``, not a
hand-off database); the block is not signed off. Next: the ECO of
``3febb49`` without the clock upsizing (or with the upsized drivers
padded), which should route as ``28bb987`` did, and then its sign-off;
the two setup endpoints on ``st_req_valid[8]`` into ``u_tile_6`` and
``u_tile_7`` and the five slew pins stay to be fixed.
