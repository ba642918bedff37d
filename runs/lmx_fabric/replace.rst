Block placed again on the routed tile
=====================================

The block of ``runs/lmx_fabric/rebuild.rst`` was placed on the placed tile's
abstract, and its sign-off run (``runs/lmx_fabric/signoff.rst``) found two
drivers on ``scan_out[4]`` to ``[7]``, 5,497 unbuffered outputs, the
placed tile's abstract in its database, hold misses at FF and a VDD hot
spot at a clock delay buffer. The block was built again from synthesis on
the routed tile's views, with these changes to the flow:

- the scan stitch renames the tile net that kept a port's name, and every
  port is buffered again (commit ``df64e42``);
- the clock tree's BUFx24 delay buffers are padded by 30 sites a side before
  legalisation, to spread the cluster under the VDD hot spot (84 cells);
- after global routing, each tile input under 35 ps of hold at FF that keeps
  40 ps of setup at SS gets a delay cell a round, for the roughly 20 ps that
  the routed extraction reads worse than the global-route parasitics at
  those inputs (commit ``b72d45b``);
- the routed block goes through the ECO stage (``runs/lmx_fabric/eco.rst``)
  before sign-off, with margins of 5 ps of setup and 10 ps of hold (commit
  ``a238984``).

Every stage ran on eight threads with the flow scripts of commit ``b72d45b``
(the ECO stage with those of ``3509723``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 9 min
     - 1,228 input and 4,685 output port buffers; four chains of 5,617 to
       5,618 flops
   * - Clock tree
     - 28 min
     - top registers 610.0 to 645.2 ps at SS and 379.9 to 413.0 ps at FF on
       the global-route estimate; tile chains sized for 51.2 to 54.2 ps of
       estimated skew
   * - Global route and its repairs
     - 139 min
     - 0 overflow; setup repair ended at -149.4 ps on 2 endpoints
       (``u_error_counters.stage_error[13]``); hold repair 2,100 buffers in
       24 minutes, -3.95 ps left; 7,935 delay cells at tile inputs in four
       rounds (4,389, 1,910, 838 and 798 inputs) in 67 minutes
   * - Detailed route
     - 79 min
     - 29,412 violations after the first pass, 0 after 26 iterations; one
       short to VSS on M3 stayed from the 20th to the 25th
   * - Finish and GDS
     - 4 min
     - 924,227 um of wire

The delay cells went in one ``insert_buffer`` at a time while the global
routing was incremental, and each call routed the changed nets again at
once, about two cells a second (counted with a probe on
``insert_buffer_before_load_cmd``). Commit ``cc28586`` inserts them on
placement parasitics and routes once a round; that version has not run yet.

At the tree step the same ``stage_error[13]`` path read +215.9 ps on
placement parasitics (SS), and a global route of the tree step's database
in a session of its own read +158.6 ps. The flow's global route step read
-242.3 ps on it before its repair. Sign-off read -78.4 ps on the routed
block.

Variant ``r9``: the second M7 straps, and the mending of commit ``cc28586``
-------------------------------------------------------------------------

``make -f flow/lmx_fabric/Makefile FLOW_VARIANT=r9 route`` ran on the work
tree of commit ``e34cd42`` (the grid step's second M7 strap of each net,
``runs/lmx_fabric/ir_straps.rst``, and the tile-input mending of commits
``cc28586``, ``1cc5f22`` and ``1371931``), eight threads, from 02:03 UTC.
Synthesis, the grid and placement took 8 minutes and the tree step 29; the
tree step's figures are those of the re-placed block to the tenth of a
picosecond (top registers 602.3 to 637.1 ps at SS, the same stages for each
tile), so the straps did not move the placement. The grid check passed on
both rails.

The global route step ended with no overflow: M7 carried 4.31% of its
capacity (3.45% without the straps), 984,728 um. Its repair of slew then
setup ran as before, and the mending before hold repair, now on placement
parasitics with one routing update a round, put 274 delay cells in front of
tile inputs in six rounds. The hold repair that follows then stopped the
tool 41.6 minutes into the step:

::

   [INFO RSZ-0046] Found 1945 endpoints with hold violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    4# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    6# drt::TritonRoute::updateDirtyPAData()
    7# grt::GlobalRouter::updateDirtyRoutes(bool)
    8# est::EstimateParasitics::updateParasitics()
    9# rsz::RepairHold::repairHoldPass(...)

The crash is in the tool's incremental routing update during hold repair,
after the mending's own routing updates (the re-placed block's run, whose
mending in this hook inserted one cell at a time with the routing updated
on each, went through the same hold repair). The variant was not run
again: a full rebuild from here (global route, detailed route, ECO and
sign-off, about five hours) could not end within the session, and the
straps went onto the routed block as an ECO stage instead
(``flow/lmx_fabric/strap_eco.tcl``). The cause was not traced further:
the mending's routing updates in this hook are what changed since the run
that passed, and the flow keeps them until a run shows otherwise.
