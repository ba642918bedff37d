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
