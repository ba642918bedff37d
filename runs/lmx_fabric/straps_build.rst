Block built with the second M7 straps, from an empty build folder
=================================================================

The build folder was lost twice on 2026-12-22 with the machine that held
it: once during the ECO stage's route of commit ``5c528da``
(``runs/lmx_fabric/eco.rst``), and once during a ``make signoff`` begun at
09:39 UTC, of which nothing was kept. This record is of the build that
followed on a new machine, from an empty build folder, on commit
``26fec3e``. It differs from the re-placed block (``runs/lmx_fabric/replace.rst``)
in three ways:

- the grid step draws a second M7 strap of each net in every band period
  over the whole block (``runs/lmx_fabric/ir_straps.rst``). As first
  written (commit ``e34cd42``) it drew the VSS straps only: the VDD strap's
  centre line lay 0.12 um too close to the reserved band, and the grid
  generator left all 71 out without a message. Commit ``26fec3e`` moves it
  and makes the grid step count the straps (``flow/lmx_fabric/grid_check.tcl``),
  which failed on the grid of the first trial below (71 VDD straps against
  142) and passed on the second (142 and 142; 284 in the spine with the
  straps over the tiles, where the first drew 213);
- the tile-input mending after global route inserts its delay cells by
  database edits and routes them once a round (commit ``2c1a89f``), where
  one ``insert_buffer`` at a time took 67 of the re-placed block's 139
  minutes of global route;
- the ECO stage estimates the nets that its repairs create (commit
  ``5c528da``).

Tile
----

``make tile-finish`` from 13:24 UTC, eight threads, then ``make signoff``
(``scripts/signoff_all.sh``) from 14:19:58 UTC, which found the tile routed
and ran its ECO, views and sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - 9 min
     - 25,865 cells synthesised, as before
   * - Detailed route
     - 44 min (eight threads)
     - 11,167 violations after the first pass, 0 after the ninth
   * - ECO stage
     - 2 min 29 s with the tile's finish
     - extraction: setup +25.73 ps, hold +6.89 ps; no cell changed, the
       routing stays
   * - Views
     - 48 s
     - one corner to a session
   * - ``signoff run signoff/lmx_tile.toml -j 4`` (``build/signoff/lmx_tile``)
     - 16 min
     - **SIGNOFF PASS lmx_tile**, 27 passed: setup +25.8 ps at SS, hold
       +6.9 ps at FF, port register skew 23.6 ps, IR 0.683% (4.78 mV) at
       43.75 mW, 197,493 um of wire; the record check passed (20 of 20)

The tile's figures are those of its sign-off run on commit ``c3791d2``
(``runs/lmx_tile/signoff.rst``) to the tenth of a picosecond, except the
port register skew, which reads 23.6 ps where that run read 21.3 ps. The
wire length is the same to the micron (197,493 um), and the figures that
the record check compares passed, so the layout repeats; this run used
``signoff`` 1.6d, and the cause of the 2.3 ps was not traced.

Block trial on the tile's global-route views
--------------------------------------------

While the tile routed, variant ``trial`` built the block up to global
route on views written from the tile's global-route database
(``make -f flow/lmx_fabric/Makefile FLOW_VARIANT=trial TILE_STAGE=5_1_grt
... CORES=6 grt``), to try the new global route step before the block
proper reached it. It is not a sign-off build: its tile views are not the
routed tile's. Its first start showed the missing VDD straps (above) and was
stopped in the tree step; the second, from 13:46 UTC on commit
``26fec3e``, ran:

.. list-table::
   :header-rows: 1

   * - Part of the global route step
     - Time
     - Result
   * - First route
     - 14 min
     - 0 overflow after 30 extra iterations; M7 at 5.92% of its capacity
       (4.31% in variant ``r9`` with half the second straps)
   * - Slew and capacitance repair
     - 15 min
     - 797 buffers on 469 nets
   * - Setup repair
     - 4 min
     - -335.9 ps to -85.5 ps at SS, 171 endpoints to 8 (worst
       ``u_tile_0/rsp_egress_enable[9]``)
   * - Mending before hold repair (one ``insert_buffer`` at a time)
     - 
     - 316 delay cells in six rounds
   * - Hold repair
     - 19 min
     - 1,653 hold buffers on 2,812 endpoints, worst +8.4 ps of its 20 ps
       margin left
   * - Mending after the step (database edits, commit ``2c1a89f``)
     - about 6 min
     - 8,349 delay cells in four rounds (4,478, 3,434, 361 and 76 inputs
       under 35 ps); legalised with at most 2.8 um of movement; the
       incremental route after it ran without a crash
   * - End of the step
     - 72 min in all
     - stopped by an error of the step's own reporting: the hook that
       counts the incremental routes was edited while the step ran, and its
       first half had been read before the edit; no database was written

The mending by database edits took about 6 minutes for 8,349 cells where
one ``insert_buffer`` at a time took 67 minutes for 7,935, and the step
took 72 minutes where the re-placed block's took 139.

Block
-----

``make signoff`` placed the block in 7 min 21 s (14:23 to 14:30 UTC) and
built its tree. The global route step then stopped after 36 minutes (tree
and route together): its first route ended with no overflow, slew repair
put in 621 buffers on 384 nets, and the incremental route after it
ended with GRT-0116 (congestion, the tool proposing a layer adjustment of
22% for the 25% set). The flow's own incremental routes pass no
``-allow_congestion``, where the first route does. The trial, on views
that differ from these only in timing, had passed the same point with 797
buffers. Commit ``dfa0cc4`` lets every incremental route of the step end
with overflow and write a congestion report, and the step's hook says which
routes ended with overflow; ``make signoff`` gained ``FROM=step`` to resume
at a step and ran again from the block's global route at 15:18:47 UTC
(``FROM=block_route make signoff``). The tile's sign-off of the first
start stands; the second start does not run it again.

The resumed global route step ran 129 minutes and stopped again:

.. list-table::
   :header-rows: 1

   * - Part of the step
     - Time
     - Result
   * - First route
     - 7.6 min
     - 0 overflow (M7 5.18%)
   * - Slew and capacitance repair
     - 16 min
     - 621 buffers on 384 nets; the incremental route after it ended with
       overflow (GRT-0115, the tool proposing 22% for the 25% layer
       adjustment), which the step now lets through
   * - Setup repair
     - 5.4 min
     - 98 endpoints to 7, worst -194.8 ps at
       ``u_error_counters.memory_error[24]`` (the trial: -85.5 ps)
   * - Mending before hold repair
     - 
     - 204 delay cells
   * - Hold repair
     - 84 min
     - 2,117 endpoints under the 20 ps margin, worst +5.6 ps at
       ``u_tile_3/st_req_valid[14]`` from the first ten iterations on;
       over 2,117 iterations its buffer count rose to about 230 and fell
       back to a few, again and again (moves undone), and it ended with 31
       hold buffers, where the trial's hold repair, on a route without
       overflow, put in 1,653 in 19 minutes
   * - Incremental routes after it
     - 
     - overflow again (GRT-0115) after hold repair and after power
       recovery
   * - End
     - 
     - ``estimate_parasitics -global_routing`` after the flow's antenna
       step stopped the tool with EST-0005 (no global route), and no
       database was written

Letting the incremental routes end with overflow therefore does not carry
the step through: with overflow left, hold repair undoes its own moves and
the routes are gone by the step's end. The overflow itself has to go.
``make signoff`` had gone on to the block's sign-off on no database and
was stopped.

Where the overflow was
----------------------

Two diagnosis runs (``flow/lmx_fabric/grt_probe.tcl``, run by the flow's ``run``
target on copies of the block's tree-step database, seven threads each,
from 17:31 UTC) took the global route step up to the incremental route
after slew repair and wrote the databases of both routes:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustment
     - First route
     - Slew repair
     - Incremental route after it
   * - ``diag_a``
     - 25% (the platform's)
     - 0 overflow after 13 extra iterations, as in the block's step
     - 621 buffers on 384 nets
     - overflow (GRT-0115): three horizontal gcells one track over their
       capacity of 16 to 23, at (286.1, 25.7), (305.0, 21.1) and
       (303.8, 20.5) um, in the schedule table, on the table's entry
       write enables and gated entry clocks with select nets
   * - ``diag_b``
     - 22% (the tool's proposal)
     - 0 overflow after 10 extra iterations; M2 to M7 at 20.9 to 32.9%
     - 550 buffers on 345 nets
     - no overflow

The block's flow now routes at 22% (``flow/lmx_fabric/fastroute.tcl``,
commit ``9aca952``), read at the floorplan, by the global route step's
hook, since the database keeps the floorplan's setting, and by the ECO; the
wrapper that let the incremental routes end with overflow is gone again,
so a step with overflow stops at once. Whether detailed routing takes the
three points' lower reserve as well is for the route to show. The
diagnosis database also holds 198 markers of a ``PDN``/``Via`` category,
which were not read further.

The block's global route step was started a third time from the same tree
step's database at 18:14:18 UTC (``FROM=block_route make signoff``, commit
``9aca952``).

The third start of the global route step ran 54.5 minutes and wrote its
database (``5_1_grt.odb``, 19:11 UTC):

.. list-table::
   :header-rows: 1

   * - Part of the step
     - Time
     - Result
   * - First route
     - 6.5 min
     - 0 overflow
   * - Slew and capacitance repair
     - about 12 min
     - 550 buffers on 345 nets; the incremental route after it without
       overflow, as in ``diag_b``
   * - Setup repair
     - 43 s
     - worst -58.3 ps at SS on 3 endpoints
       (``u_error_counters.memory_error[15]``)
   * - Mending before hold repair
     - 
     - 190 delay cells
   * - Hold repair
     - 19 min
     - 2,103 endpoints under the 20 ps margin; 345 hold buffers, worst
       +10.45 ps left (``u_tile_3/mem_rsp_valid[11]``)
   * - Hook after the step
     - 8 min
     - 33 buffers on 21 nets, 6,433 delay cells at tile inputs by database
       edits in four rounds (3,767, 2,363, 246 and 57 inputs)
   * - Overflow
     - 
     - none in any route of the step (no GRT-0115 or GRT-0116)

Detailed routing (eight threads) began at 19:11 UTC.

Its violations after each pass, as read from the running log at 20:15 UTC
(the pass before the first counts the guides' conflicts): 40,418, then
14,534 after the first pass (19 minutes; the re-placed block had 29,412),
12,590, 3,218 and 1,967 after the fourth pass, with no pin found without an
access point (no DRT-1231). The route was still running when this was
written; the ECO stage and the block's sign-off of this build could not run
within the session.

At 20:52 UTC the later passes had left 1,029, 872, 673, 534, 450 and 395
violations (the tenth pass), still with no DRT-1231, falling by about 15%
a pass at about six minutes a pass; at that rate the route would not end
before the session, and its end was not seen.
