Flat and hierarchical setup on a stage request valid
====================================================

On the previous routed block (``prev/6_final.odb`` and ``prev/6_final.v``,
sign-off extraction ``build/signoff/lmx_fabric/parasitics/SS.spef``, ECO tile
with ``build/signoff/lmx_tile/parasitics/SS.spef``) the path from
``st_req_valid[8]`` into ``u_tile_0`` passes the hierarchical sign-off at SS
by +0.3 ps and fails flat timing by -66.9 ps. The top's part of the path is
the same in both analyses, 337.3 ps from the port to the tile pin with a
97.3 ps falling edge there (97.4 ps at ``hold5861/A`` in the flat session). The 67.2 ps between them come from the register
that the port budget counts from (27.3 ps) and from the tile's timing view
(39.8 ps). With both corrected, the two analyses agree that the path misses
by about 40 ps.

The port budget reference
-------------------------

``flow/lmx_fabric/lmx_fabric.sdc`` counts the 380 ps input budget from the
register nearest the mean clk arrival (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``). Sign-off reads the tiles as macros, and the helper
leaves macros out of the mean, so only the top's registers count. The flat
session links the tiles' netlists, and their 40,840 registers count as well.
Each register enters the mean at the middle of its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Registers in the mean, flat session
     - Count
     - Mean
     - Nearest register
     - Its late arrival
   * - All
     - 44,944
     - 689.4 ps
     - ``u_tile_0/g_stage_request[4].u_port.data_out[6]$_DFF_P_``
     - 737.4 ps
   * - Outside the tiles
     - 4,104
     - 666.0 ps
     - ``u_schedule_table.gen_slot[12].gen_stage[5].memory[3]$_DFF_P_``
     - 710.1 ps

The second row is the register and the arrival of the sign-off report, so
the flat check launches every clk input 27.3 ps later than sign-off does. The
same flat session with the reference taken from the top's registers alone
(a ``::reference_register`` proc, which the SDC already calls when it
exists) reads:

::

   710.1  710.1   clock network delay (propagated)
   380.0 1090.1 v input external delay
  -39.7   slack (VIOLATED)
  flat_timing: FAIL SS func setup_slack_ps -39.65 (at least 0, 20 endpoints below)
  flat_timing: PASS SS func hold_slack_ps 6.80 (at least 0, 0 endpoints below)

Against -66.91 ps with 53 endpoints before. Hold at SS moves from +18.0 ps to
+6.8 ps (``u_tile_3/g_memory_response[6].u_port.valid_out$_SDFF_PN0_/D``),
because the input paths now start earlier.

The tile's view
---------------

The view's setup arc for ``st_req_valid[8]`` is a scalar, -96.1 ps rise and
-78.3 ps fall, so the data may reach the pin 78.3 ps after the tile's clk
pin. The pin reaches one register, ``g_stage_request[8].u_port.valid_out``,
through ``hold5861`` (``HB4xp67``), ``input1193`` and ``_37388_``. Rebuilt as
``flow/lmx_fabric/tile_views.tcl`` writes it, the view matches
``build/lmx_fabric/tile/lmx_tile_SS.lib`` line for line except the 320 ps slew
limit that the script adds. The fall arc is that register's own figures,
underated and with ideal edges at both pins: 122.47 ps of data, less
219.32 ps of clock, plus 18.54 ps of setup, gives -78.31 ps.

``write_timing_model`` leaves out the derates and the clock uncertainty.
Written again with the derates at 1.0, or with the setup uncertainty at 0,
the view comes out identical. The block adds its 28 ps of uncertainty once,
at ``u_tile_0/clk``, in both analyses. The tile's 5% OCV is therefore not
applied anywhere in hierarchical sign-off.

The tile was then timed alone with the edges that the block gives its pins,
first underated as the view is written and then with the 5% derates:

.. list-table::
   :header-rows: 1

   * - Tile session, SS
     - Data, pin to D
     - Clock, pin to CLK
     - Setup arc
   * - View as written, ideal edges
     - 122.5 ps
     - 219.3 ps
     - -78.3 ps
   * - 97.4 ps edge at ``st_req_valid[8]``
     - 148.5 ps
     - 219.3 ps
     - -52.2 ps
   * - and 21.6 ps edge at ``clk``
     - 148.5 ps
     - 225.7 ps
     - -58.6 ps
   * - and the 5% derates
     - 156.0 ps
     - 214.4 ps
     - -39.9 ps
   * - Flat session, inside ``u_tile_0``
     - 155.8 ps
     - 212.8 ps
     - -38.5 ps

The flat row counts the data from ``u_tile_0/hold5861/A`` and the clock from
436.4 ps, the arrival at ``u_tile_0/clk`` in the sign-off report. Most of the
data edge goes into the hold buffer, 99.9 ps from a 97.4 ps edge against
74.2 ps from an ideal one, underated. The clock edge works the other way,
because the capture clock arrives 6.3 ps later behind a 21.6 ps edge than
behind an ideal one.

Where the 67.2 ps go
--------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Flat worse by
     - Source
   * - Port budget reference, tile register in the flat session
     - 27.3 ps
     - flat session, late arrivals 737.4 and 710.1 ps
   * - Data edge at the tile pin, 97.4 ps against the view's ideal edge
     - 26.1 ps
     - tile views, -78.3 and -52.2 ps
   * - OCV inside the tile, missing from the view (data 7.4 ps late, clock
       11.3 ps early)
     - 18.7 ps
     - tile session, -58.6 ps underated and -39.9 ps derated
   * - Clock edge at ``u_tile_0/clk``, 21.6 ps against the view's ideal edge
     - -6.3 ps
     - tile views, -52.2 and -58.6 ps
   * - Tile clk pin load and the joined clock net
     - 1.4 ps
     - flat 212.8 ps against tile alone 214.4 ps
   * - Top's data path, top's clock path, clock uncertainty
     - 0.0 ps
     - both path reports
   * - Total
     - 67.2 ps
     - +0.3 ps sign-off, -66.9 ps flat

Neither a second count of the uncertainty nor a different register in the
view plays a part. The hierarchical slack with the view corrected would be
0.3 - 39.8 = -39.5 ps, against -39.65 ps flat with the sign-off reference.
The sign-off pass on this pin therefore rests on the view. The missing OCV
and the ideal data edge apply to every setup arc of the view, and the
missing OCV to its hold arcs as well.

Commands
--------

Run on commit ``b72d45b`` with the databases above. The scratch scripts are
in ``build/h_flat/``, and each session used 2 threads.

- ``python3 scripts/flat_spef.py --top build/signoff/lmx_fabric/parasitics/SS.spef
  --tile build/signoff/lmx_tile/parasitics/SS.spef --out build/h_flat/SS_top_joined.spef``
  (30 s, byte for byte the file in ``build/flat_timing``)
- ``build/h_flat/run_flat_probe.sh``: ``sta`` with the environment of
  ``scripts/flat_timing.sh`` for SS func and the ``prev`` netlist, sourcing
  ``scripts/flat_timing.tcl`` unchanged, then measuring the means and
  reporting the path (3.6 min). It reproduces the flat log: -66.91 ps,
  53 endpoints, total -1,273.22 ps.
- ``build/h_flat/run_flat_fix_probe.sh``: the same with the top-only
  ``::reference_register`` (3.3 min)
- ``openroad -threads 2 build/h_flat/tile_probe.tcl``: the view rebuilt as
  ``tile_views.tcl`` does, then without derates, without uncertainty (45 s)
- ``openroad -threads 2 build/h_flat/tile_slew_probe.tcl``: views and paths
  with ``set_input_transition`` at ``st_req_valid[8]`` and ``clk`` in place of
  ``set_drive 0``
- ``SIGNOFF_MODE=func SIGNOFF_CORNER=SS openroad -threads 2
  build/h_flat/tile_sdc_probe.tcl``: the tile with ``flow/lmx_tile/lmx_tile.sdc``,
  the sign-off SPEF and the flat session's libraries. The path meets its
  580 ps budget by +148.0 ps, and the register's clock arrives at 229.4 ps
  early and 266.1 ps late, 13.9 ps of which is the SDC's ``BUFx4`` driver on
  ``clk``.

Not checked
-----------

- Only SS func and only the falling edge of this pin were decomposed. The
  other valid paths of the report (``st_req_valid[13]``, ``[1]``, ``[10]``)
  and the TT and FF corners were not.
- The effect of the top-only reference on FF hold was not run. Inputs start
  earlier with it, so FF hold on the input paths will read lower than the
  -21.2 ps of the flat run.
- The view's hold arcs were not compared with the flat hold paths.
- ``build/flat_timing`` read ``base/6_final.v`` while it still held this
  block. The ``prev`` netlist reproduces its figures exactly, which was taken
  as proof that they match.
- The 97.4 ps edge lies inside the cells' tables, and no circuit simulation
  was run.
