Block ECO stage
===============

The ECO stage repairs the routed block on its own extraction and routes
again only what the repair touched. It reads ``6_final.odb`` and the flow's
``6_final.spef`` at both corners, chooses the port budgets' reference
register as a sign-off session of each corner does, repairs slew and
capacitance, then setup at SS and hold at FF, and puts delay cells in front
of the tile inputs that are still under the hold margin
(``flow/lmx_fabric/eco_hold.tcl``). Unchanged cells are locked through
legalisation. The incremental global route rips up the nets whose pins the
edits changed or moved, and the detailed router routes them again.

Trial on the rebuilt block
--------------------------

The stage ran on the routed block of ``runs/lmx_fabric/signoff.rst`` (the
rebuild routed on commit ``3155230``, moved to the variant ``prev`` when the
block was placed again) with the scripts of commit ``b72d45b``, four
threads, into the variant ``eco_prev``:

::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_fabric/config.mk FLOW_VARIANT=eco_prev \
     NUM_CORES=4 ECO_SOURCE=build/lmx_fabric/results/asap7/lmx_fabric/prev \
     ECO_SDC=flow/lmx_fabric/lmx_fabric.sdc ECO_SPEF_FIRST=1 ECO_REROUTE=changed ECO_SETUP=1 \
     ECO_SETUP_TNS=100 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=20 \
     ECO_HOLD_EDITS=flow/lmx_fabric/eco_hold.tcl RUN_SCRIPT=flow/scripts/eco.tcl \
     RUN_LOG_NAME_STEM=6_0_eco run

Its view of the extraction agreed with sign-off's before any edit (-18.54 ps
of hold at FF on ``u_tile_3/mem_rsp_valid[6]``, the same register chosen
for the budgets). Then:

::

   eco: before
   worst slack max 0.31
   worst slack min -19.16
   [INFO RSZ-0046] Found 5381 endpoints with hold violations.
   eco: round 0, 270 tile inputs under 20 ps of hold with over 40 ps of setup
   eco: round 1, 17 tile inputs under 20 ps of hold with over 40 ps of setup
   eco: round 2, 4 tile inputs under 20 ps of hold with over 40 ps of setup
   eco: 291 delay cells at tile inputs
   eco: after repair
   worst slack max -5.17
   worst slack min 16.23
   eco: 5728 new or resized cells
   [INFO DRT-0199]   Number of violations = 0.
   real    88m37.843s

A comparison of the two databases' instances (``openroad -python``, fill and
tap cells left out) found 5,434 new hold buffers, the 291 delay cells and 3
cells swapped to SLVT by the setup repair, and no cell removed. Legalisation
moved the 5,728 new and resized cells by 0.1 um on average and 5.8 um at
most. The script's count of dropped wires read 0, since the incremental
global route had already taken the wires of the touched nets. Detailed
routing took 70 minutes of the 89, from 5,442 violations after its first
pass to 0, and the run peaked at 22.6 GB.

``signoff run --only parasitics,slack -j 3`` on the result, with a copy of
the block's configuration that names the ``eco_prev`` database
(``build/probe/eco_prev.toml``), passed every slack item:

::

   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  slack        36 of 36 items passed, 235 s
   figures: period_ns=0.941 setup_slack_ns=0.002564 hold_slack_ns=0.011023

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Routed block
     - After the ECO
   * - Setup, worst of every mode and corner
     - +0.3 ps
     - +2.6 ps
   * - Hold, worst of every mode and corner
     - -18.5 ps (2,104 endpoints at FF)
     - +11.0 ps
   * - Router violations
     - 0
     - 0

The ECO's own view read -5.17 ps of setup before routing, where sign-off
read +2.6 ps after it. The database is the old block with its two
structure and port-buffer misses, so only its timing was judged. The other
groups were not run on it.

Re-placed block
---------------

The stage ran on the re-placed block (``runs/lmx_fabric/replace.rst``) as
``make -f flow/lmx_fabric/Makefile eco``, eight threads, with the margins of
commit ``a238984`` (5 ps of setup, 10 ps of hold). Its repairs met both on
the extraction before routing:

::

   eco: before
   worst slack max -78.41
   worst slack min -26.12
   [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
   [INFO RSZ-0051] Resized 26 instances: 6 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0046] Found 1836 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 250 hold buffers.
   eco: 7 delay cells at tile inputs
   eco: after repair
   worst slack max 3.63
   worst slack min 10.05
   eco: 1891 cells changed, 1881 nets to route again

The detailed route of the 1,881 nets then stopped in its third iteration on
a pin that it found without an access point:

::

   [ERROR DRT-1231] Pin u_select_generator.response_second_group\[5\]$_DFF_P_/SI
     does not have access point
   eco: detailed routing of the changed nets stopped (DRT-1231), routing every net again

The same pin stopped it again with the script of commit ``8b93720``, which
is meant to drop the wires of that pin's cell and route the changed nets
again. The error reaches Tcl as its number alone, and the script reads the
pin from the run's log, but the line was not yet in the log when the
script read it (the tool's output is buffered), so the script went on to
route every net again. That full route began at 00:17 UTC with every signal wire dropped
and the guides kept, and it did not converge:

::

   Number of violations = 29019 (first pass), 6928, 6370, 1004, 552, 465, 400,
     397, 393, 392, 368, 366, 363, 361, 361, 358, 358, 354, 354, 354, 354

It was stopped at 01:42 UTC in its 21st iteration, at 354 violations, so
the re-placed block has no ECO database and no sign-off run of one. The script now
keeps the route's messages in a string (``utl::teeStringBegin``) and reads
the pin from there; that version was tried only on a stand-in
``detailed_route`` that fails once with the same message, where it found
the cell and routed again, and it has not run on the block.

Re-placed block, session of 2026-12-22
--------------------------------------

The stage gained edits before its repairs (``flow/lmx_fabric/eco_edits.tcl``):
a BUFx2 back on each port that meets a tile pin directly (the 8 memory
response inputs that sign-off's electrical check named) and the removal of
the delay cell that the re-placed block's mending had put in front of
``u_tile_2/clk``. Setup repair now runs without buffer removal, so that it
keeps the port buffers. Every run below started from the re-placed block's
routed database with the same repairs, which read, on the extraction:

::

   eco: before
   worst slack max -78.41
   worst slack min -26.12
   eco: 8 ports buffered again
   eco: delay cell hold_delay_120030252 on u_tile_2/clk taken off
   [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
   final |  1 | 26 | 0 | 0 | 1 | +0.0% |  5.990 | 0.0 | 0.0 | 0 | u_error_counters.stage_error\[11\]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 909 hold buffers.
   eco: 7 delay cells at tile inputs
   eco: after repair
   worst slack max 3.63
   worst slack min 10.05
   eco: 1758 cells changed, 1748 nets to route again

The detailed routes of the 1,748 nets (eight threads) went as follows:

.. list-table::
   :header-rows: 1

   * - Run (log kept beside the stage's log)
     - Script
     - Route
   * - ``6_0_eco.s9a.log``, from 01:54 UTC
     - the retry reads the pin from the route's own messages
     - 7,088 then 285 violations; stopped in the third pass on
       ``u_select_generator.response_second_group[5]$_DFF_P_/SI``
       (DRT-1231). The retry found the message but looked the cell up
       without the escapes that the database keeps, found none, and routed
       every net again; stopped by hand.
   * - ``6_0_eco.s9b.log``, from 02:47 UTC
     - cell looked up as the database names it, and moved by 8 sites
       before its nets are routed again
     - the same pin stopped the third pass; the cell moved 378 nm and the
       route began again (7,455, 589, 463, 307 violations), then
       ``u_schedule_table.gen_slot[10].gen_stage[12].middle[0]$_DFF_P_/D``
       stopped the fifth pass; moved, the route began again (7,574, 557)
       and ``u_schedule_table.gen_slot[10].gen_stage[13].memory[1]$_DFF_P_/SI``
       stopped the third. Stopped by hand at 04:18 UTC for the next run.
   * - ``6_0_eco.s9c_oom.log``, from 04:18 UTC
     - new and resized cells placed with a free site on each side, in case
       new neighbours took the flops' access points
     - the first pass reached 50%; the tool was then killed for want of
       memory (make: Error 137), since two route probes of 20 GB each ran
       beside it
   * - ``6_0_eco.log``, from 05:08 UTC
     - the four cells above moved by 8 sites before the route
       (``flow/lmx_fabric/eco_moves.txt``), fourteen threads
     - 7,672 then 202 violations; the third pass stopped on
       ``u_select_generator.second_group[18]$_DFF_P_/SE``; moved, the route
       began again (7,826, 387) and the third pass stopped on
       ``u_schedule_table.gen_slot[4].gen_stage[13].memory[1]$_DFF_P_/SI``,
       whose cell the legaliser put back where it was; the third route
       (7,991, 537, 410, 327, 319) then held at 318 violations from its
       sixth pass to its 65th and last, and the stage wrote its database at
       06:15 UTC with those 318 violations

The strap trial on the unchanged re-placed block (``runs/lmx_fabric/ir_straps.rst``)
stopped on ``response_second_group[5]`` and ``entry_memory[2]`` as well, with
no new cell anywhere, so new neighbours are not what takes the access
points. All six cells are ``SDFHx1`` flops of the schedule table and the
select generator between x = 310 and 381 um, and each lies under an M7
supply strap of the spine or within 0.19 um of one, where the grid has a via
stack from M2 to M7 on every rail (1,641 of the spine's 4,178 ``SDFH``
flops lie under a strap). The 318 violations that the last route kept lie
in the same area: 166 shorts, 64 of them with VDD and 35 with VSS (for
example ``net15138``, the D net of a moved flop, on M3 at x = 310.97 um,
inside the VDD strap at 310.624 to 311.168 um), most of the rest
end-of-line keep-outs and spacing on M3 and M4, in x = 280 to 400 um of the
spine (131) and x = 380 to 440 um of the north row (45). A route from
scratch reached those pins (the re-placed block's own route, 0 violations);
routing some of their nets again beside the stacks did not. The stacks at
every rail under each strap are the lead for the next build: a placement
keep-out under the strap columns, or stacks on fewer rails, would leave
those pins room. The grid step's second straps (commit ``e34cd42``) double
the strap columns, so the next build has to answer this before it routes.

The ECO database with its 318 violations was signed off in full to measure
what the repairs did (``runs/lmx_fabric/signoff.rst``).

Estimates for the nets that the repairs make (commit ``5c528da``)
-----------------------------------------------------------------

The ECO database's sign-off run read -892.5 ps of setup behind HB4 hold
buffers that hold repair had put in front of long memory-response valid
nets: the stage read the extraction (SPEF) and a net that the repair
created had no parasitics at all, so it looked free. With
``ECO_ESTIMATE_NEW=1`` the stage sets the parasitics source to placement
after reading the extraction, so that every net the repairs create or
change gets a placement estimate while the others keep the extracted
values, and it repairs slew and capacitance again after hold. A probe on
the re-placed block (``build/ptest``, now lost with the build folder) showed the extraction
kept on the unchanged nets: the worst setup slack stayed at -78.41 ps, as
sign-off read it. The route after the repairs now routes every signal and
clock net again in detail on the incremental global route's guides (a
route from scratch reached the pins that the routes of changed nets alone
could not, ``DRT-1231`` above).

The stage ran once with these settings on the re-placed block, fourteen
threads, from about 08:05 UTC on 2026-12-22. Its repair part printed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - port buffers
     - 8 put back
   * - tile clock pins
     - the delay cell in front of ``u_tile_2/clk`` taken off
   * - slew and capacitance
     - 18 buffers on 17 nets
   * - setup repair
     - 16 cells resized; worst slack -78.4 to +5.99 ps
   * - hold repair
     - 64 buffers (909 in the run without estimates); total negative hold
       slack -14,764 to -13.45 ps, worst -11.08 ps left at
       ``u_tile_4/mem_rsp_valid[31]``
   * - tile-input mending
     - 4 delay cells
   * - slew and capacitance again
     - one net
   * - after repair
     - setup +0.71 ps, hold +10.05 ps, no slew or capacitance violator;
       1,732 cells new or resized; detailed placement placed every cell
       (largest move 7 um); 58,338 nets to route

The machine that ran it was shut down during its detailed route, which had
just begun, and the build folder went with it: the figures above are as the
stage printed them in its log, which is lost, and the route, the
database and a sign-off run of it do not exist. The count of 1,732 new or
resized cells against 16 + 18 + 64 + 4 + 8 + 1 inserted or resized was not
explained before the log was lost. The stage runs again on the next block
built from an empty build folder (``runs/lmx_fabric/straps_build.rst``).
