Block sign-off run
==================

ECO database of the re-placed block
-----------------------------------

The ECO stage's database (``runs/lmx_fabric/eco.rst``: port buffers put
back, the delay cell taken off ``u_tile_2/clk``, setup and hold repaired on
the extraction, 318 route violations left) was signed off with the
project's configuration: ``signoff run signoff/lmx_fabric.toml -j 14
--record --out build/signoff/lmx_fabric``, from 06:20 UTC, on the work tree
of commit ``dcf3118``. The groups that failed or stayed open read:

::

   FAIL  electrical   1 of 14 items passed, 178 s
           fail capacitance/func/SS: 15 pins over; worst hold37020/Y 80.62 fF (at most 23.04),
           wire37011/Y 77.3 fF (at most 23.04)
           fail pending/port_buffers: nothing fails under the pending row
           lmx_fabric:electrical:port_buffers: remove the row
           fail slew/func/SS: 100 pins over; worst rebuffer19227/A 2.169 ns (at most 0.32),
           _29880_/A1 2.111 ns (at most 0.32)
   FAIL  slack        33 of 37 items passed, 178 s
           fail pending/hold/*: nothing fails under the pending row lmx_fabric:slack:hold/*:
           remove the row
           fail setup/func/SS: -0.89248 ns (at least 0), mem_rsp_valid[20] to
           u_tile_7/mem_rsp_valid[20]; 140 of 18286 endpoints miss, by 34.38 ns in all
           fail setup/func/TT: -0.62953 ns ...; 60 of 18286 endpoints miss
           fail setup/func/FF: -0.4814 ns ...; 46 of 18286 endpoints miss
   OPEN  ir           0 of 2 items passed, 706 s
           fail drop/VDD: 1.7073 % (at most 1.6), 12 mV at input511 (305.397, 46.17)
           fail drop/VSS: 1.6903 % (at most 1.6), 11.8 mV at output5448 (302.481, 45.9)
   PASS  drc          3 of 3 items passed, 1678 s
           note: the deck ran on 213 of the die's 1065 windows; --seed draws others

It ended after 59 minutes:

::

   SIGNOFF FAIL lmx_fabric (not signed off): 26 passed; failed: slack, electrical;
   open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with ``hold_slack_ns=0.001784``, ``power_mw=379.84`` and the die area goal
passing (101,250 um2); its figures were written to ``runs/signoff.csv``.
``python3 scripts/flat_ir.py --top-run build/signoff/lmx_fabric --tile-run
build/signoff/lmx_tile`` on it: 0 of 16 instance rails failed, worst 1.728%
(VSS of ``u_tile_5``), 2.160% at 1.25 times the virus power.

Hold passes at every corner and mode, and every port has its buffer, so
the pending rows for both were removed. Structure, macros, LVS, routing,
power, gatesim, mutants and the function checks pass as before. The drc
check passed on the 213 windows that its deck drew; the detailed router
still counted 318 violations in the stage's last route, most of them in
the spine at x = 280 to 400 um, and whether the deck's windows covered
them was not read.

The setup miss is new and has one cause. The worst path runs from the
memory response valid input through its port buffer and a repeater into
``hold37020``, an ``HB4xp67`` hold buffer that the ECO's hold repair put at
the port end of the long net to ``u_tile_7``; it drives 80.6 fF with
1.18 ns of slew. The ECO's repairs time the source's extraction, in which
the nets that they create have no parasitics, so the stage saw none of
this before routing (it read +3.63 ps of setup). The slew and capacitance
misses are the same nets. Before the ECO the block missed setup by
78.4 ps on 18 error-counter paths, which the ECO's setup repair met.

Re-placed block before its ECO stage
------------------------------------

The block placed again on the routed tile (``runs/lmx_fabric/replace.rst``)
was signed off as routed, beside its ECO stage, from a copy of the
configuration that names the ``base`` database
(``build/probe/base_signoff.toml``, so the run is called ``base_signoff``
and the block's pending rows do not apply to it):
``signoff run build/probe/base_signoff.toml -j 7 --out
build/signoff/lmx_fabric_base``, 44 minutes, on the work tree of commit
``a238984``. It ended:

::

   PASS  structure    6 of 6 items passed, 48 s
   FAIL  electrical   10 of 13 items passed, 240 s
           fail slew/func/SS: 4 pins over; worst _29960_/A1 0.3436 ns (at most 0.32), ...
           fail port_buffers: 8 ports meet logic with no buffer or pad between:
           mem_rsp_data[644], mem_rsp_data[654], mem_rsp_data[660], ...
   FAIL  slack        31 of 36 items passed, 241 s
           fail setup/func/SS: -0.078408 ns (at least 0), u_tile_7/st_parity_error[13] to
           u_error_counters.stage_error[13]$_SDFF_PN0_/D; 18 of 18286 endpoints miss
           fail hold/func/TT: -0.001831 ns (at least 0), mem_rsp_valid[20] to u_tile_4/mem_rsp_valid[20]
           fail hold/func/FF: -0.024934 ns (at least 0), mem_rsp_valid[20] to u_tile_4/mem_rsp_valid[20];
           1539 of 18283 endpoints miss, by 14.71 ns in all
   PASS  macros       7 of 7 items passed, 258 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  routing      6 of 6 items passed, 533 s
   FAIL  ir           0 of 2 items passed, 654 s
           fail drop/VDD: 1.7084 % (at most 1.6), 12 mV at input511 (305.397, 46.17)
           fail drop/VSS: 1.6919 % (at most 1.6), 11.8 mV at output5448 (302.481, 45.9)
   PASS  gatesim      18 of 18 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  clocks       16 of 16 items passed, 2632 s
   PASS  sdc          21 of 21 items passed, 2643 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for base_signoff
   figures: ... synth_cells=20748 die_area_um2=1.0125e+05 ... power_mw=379.01 period_ns=0.941
     setup_slack_ns=-0.078408 hold_slack_ns=-0.024934 timed_endpoints=45952
   SIGNOFF FAIL base_signoff (not signed off): 26 passed; failed: ir, slack, electrical,
     record; not applicable: frozen, antenna, rebuilt, faults

The structure and macros misses of the rebuilt block are gone: each
``scan_out`` has one driver, and the database holds the routed tile's
abstract. The die area goal of 105,000 um2 passes (101,250 um2), and so do
drc and LVS on the block's GDS. The record error belongs to the copied
configuration, which has no row in ``runs/signoff.csv``.

Setup misses on the paths from ``u_tile_7``'s error flags to the error
counters, which the flow's global route already read at -242.3 ps before
its repair. Hold misses at the tile inputs, as before, although the flow
mended them to 35 ps at global route. The eight inputs without a port
buffer lost it to setup repair at global route. The drop now peaks at the
row of port buffers and tile-input delay cells under the tiles near
x = 303 um, and the top's cells drew 29.0 mW (the sum of the run's
``power/instances.tsv``) against 21.7 mW on the rebuilt block; the clock
delay buffers, spread by the tree step, no longer lead. The ECO stage that
``make signoff`` runs next repairs setup, hold and slew on the extraction.

Rebuilt block, unfinished run
-----------------------------

The rebuilt block (``runs/lmx_fabric/rebuild.rst``, 708.864 x 142.83 um) was
routed to 0 violations in 11 detailed-route iterations and finished with
``do-finish``, which leaves out the GDS, so the run's drc and lvs checks
could not start. ``signoff run signoff/lmx_fabric.toml -j 11 --record``
began at 17:59 UTC on the work tree of commit ``3155230`` with the block's
pending rows taken out, and it had not ended when the session stopped. The
groups that had ended:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 44 s
   FAIL  structure    5 of 6 items passed, 58 s
           fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
           scan_out[4], scan_out[5], scan_out[6], scan_out[7]
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 92 s
   ERROR drc          0 of 1 items passed, 114 s
           error run: files.gds: there is no file build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.gds
   ERROR lvs          0 of 1 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  corners      11 of 11 items passed, 188 s
   FAIL  electrical   12 of 13 items passed, 188 s
           fail port_buffers: 5497 ports meet logic with no buffer or pad between: mem_req_data[0], ...
   FAIL  slack        32 of 36 items passed, 189 s
           fail hold/func/TT: -0.003932 ns (at least 0), mem_rsp_valid[6] to u_tile_3/mem_rsp_valid[6];
           3 of 18283 endpoints miss, by 0.008159 ns in all
           fail hold/func/FF: -0.018544 ns (at least 0), mem_rsp_valid[6] to u_tile_3/mem_rsp_valid[6];
           2104 of 18283 endpoints miss, by 13.36 ns in all

Later groups of the same run, before the stop:

::

   PASS  rtl          6 of 6 items passed, 343 s
   PASS  gatesim      18 of 18 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  power        4 of 4 items passed, 416 s
   FAIL  ir           1 of 2 items passed, 703 s
           fail drop/VDD: 1.6173 % (at most 1.6), 11.3 mV at delaybuf_55_clk (277.074, 41.31)

   FAIL  macros       6 of 7 items passed, 290 s
           fail lef/lmx_tile: 10 differences from the LEF that the layout was made with: the
           obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, the obstructions
           on M2, the obstructions on M3 and 5 more
   PASS  routing      6 of 6 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 892 s

After ``do-gds``, ``signoff run signoff/lmx_fabric.toml --only drc,lvs -j 4
--out build/signoff/lmx_fabric_drc`` gave ``PASS  lvs  7 of 7 items
passed``; its drc check had not ended at the stop.

The macros miss comes from the early placement: the block was floorplanned
and placed on an abstract written from the placed tile, which its database
keeps, while the routed tile's abstract carries the obstructions of the
tile's routing. ``make signoff`` now places the block only on the routed
tile's views.

VSS dropped 1.529% at worst (from the run's ``ir/VSS.voltage.csv``), and
passes. Against 2.63% and 2.61% on the block of commit ``90e0d0a``, both
rails in every bump column with the M9 strips interleaved by rail, and the
tiles' split M6 pins, cut the top's drop by about 1.0 and 1.1 points. VDD
misses by 0.017 points at a clock delay buffer of the top's tree in the
spine (x = 277.1 um). The top's own cells drew 21.7 mW (the sum of the
run's ``power/instances.tsv``), so the block drew about 371.7 mW with the
eight tiles at 43.75 mW each. ``scripts/flat_ir.py`` needs the run's
``report.json``, which is written at its end, so flat IR was not measured.

The worst setup paths of each corner's report (``timing/func/CORNER/setup.rpt``
of the run) read +0.3 ps at SS, +123.4 ps at TT and +182.6 ps at FF, so
setup passes in every mode and corner, against -102.0 ps on the block of
commit ``90e0d0a``. The pipelined table reads, registered write decodes and
select decodes (commit ``37ac38b``) and the spacing rule took the top's own
register paths off the critical list; the worst SS path now runs from the
ring node's address register to the ring target's, inside the ring clock's
four-phase handshake.

.. list-table::
   :header-rows: 1

   * - Check
     - Block of ``90e0d0a``
     - Rebuilt block
   * - Setup at SS, worst path
     - -102.0 ps, 72 endpoints
     - +0.3 ps
   * - Hold at FF
     - -27.2 ps, 1,838 endpoints
     - -18.5 ps, 2,104 endpoints
   * - Hold at TT
     - -16.9 ps, 92 endpoints
     - -3.9 ps, 3 endpoints
   * - Slew and capacitance
     - 2 slew pins over
     - pass (the only electrical miss is the port buffers)

Three misses have causes that are understood:

- Hold at FF and TT. The flow's global route repaired hold to +2.29 ps at
  worst on its own parasitics, with a 20 ps margin that it could not reach
  everywhere, and sign-off reads the same tile valid inputs about 20 ps
  worse at FF. The gap between the flow's two-corner view and sign-off's
  one-corner view at the tile inputs is not yet explained. The ECO stage,
  which repairs on the extraction with sign-off's reference register and
  now routes only the nets that it changes, is the next step.
- Structure. The scan stitch cut ``scan_out[4]`` to ``[7]`` from their
  tiles' nets, which kept the ports' names, so the written netlist drives
  each port from the tile as well. ``flow/lmx_fabric/scan_stitch.tcl`` now
  renames such a net.
- Port buffers. The flow buffered the inputs alone (commit ``f896edf``),
  and sign-off wants a buffer between every port and a tile pin.
  ``flow/lmx_fabric/config.mk`` buffers every port again.

Both fixes take effect at the block's next placement. Bench, clocks,
sdc, mutants and the other long checks had not reported at the stop.

Run of commit ``90e0d0a``
-------------------------

The block was built again from synthesis on the views of the routed ECO tile
(``make -f flow/lmx_fabric/Makefile finish CORES=8``, 7,252 s). Three changes
went in, each from a figure of the run of ``9653a5d`` below:

- The schedule table's gated flops are brought up to the top's ungated
  registers (``flow/lmx_fabric/table_clock_balance.tcl``). On this placement
  the tree step read them at 649.2 ps against 670.9 ps; five rounds added
  121 buffer stages above the clock gates and ended at 682.0 against
  686.0 ps, and the global-route round added four more (687.6 against
  692.2 ps).
- Setup repair after the tree and after global route takes every violating
  endpoint to +10 ps, bounded at 3,000 iterations. After the tree it took
  the worst slack from -96.7 to -78.7 ps and the total from -2,682 to
  -757 ps (60 endpoints left, all valid pins); after global route, from 145
  endpoints to 7, worst -6.3 ps, total -8.3 ps, and hold to +19.7 ps.
- M7 straps beside each tile's pin centre line, and 3x7 V6 arrays from M7
  onto the tiles' M6 pins (``flow/lmx_fabric/tile_straps.tcl``, 17 straps).

Global routing ended with no overflow (973,728 um); detailed routing took 21
iterations in 68 minutes to 0 violations. ``signoff run
signoff/lmx_fabric.toml -j 10 --record`` took 69 minutes, of which the
constraint audits took 68, and ended:

::

   SIGNOFF FAIL lmx_fabric (not signed off): 24 passed; failed: macros, clocks, electrical;
   open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

macros and clocks failed only on their pending rows, under which nothing
fails any more: the block now sits on the tile views it was built with, and
the port registers lie within 31.1 ps of the mean (error counters, SS)
against 47.05 ps. The rest:

::

   fail setup/func/SS: -0.10204 ns (at least 0), u_ring_target.access_address[3]$_DFFE_PP_/QN to u_ring_target.core_read_data[11]$_DFFE_PP_/D; 72 of 17852 endpoints miss, by 1.29 ns in all
   fail hold/func/FF: -0.027181 ns (at least 0), mem_rsp_valid[21] to u_tile_4/mem_rsp_valid[21]; 1838 of 17849 endpoints miss, by 19.52 ns in all
   fail hold/func/TT: -0.016926 ns (at least 0), mem_rsp_valid[21] to u_tile_4/mem_rsp_valid[21]; 92 of 17849 endpoints miss, by 0.1262 ns in all
   fail slew/func/SS: 2 pins over; worst place19711/Y 0.3558 ns (at most 0.32), place18889/A 0.3223 ns (at most 0.32)
   fail drop/VDD: 2.6269 % (at most 1.6), 18.4 mV at u_tile_6 (544.32, 97.884)
   fail drop/VSS: 2.6147 % (at most 1.6), 18.3 mV at u_tile_1 (124.56, 100.18)

The flow's own final view (``6_final.odb`` with its SPEF) read the same
setup path at -102.04 ps, so the flow and sign-off agree on setup; what the
flow missed lies between global route and the routed extraction. The path
runs through nets of 24 to 42 fF with 100 to 310 ps of slew. On hold, the
flow read -15.3 ps where sign-off reads -27.2 ps: the port budgets count
from a reference register that the tree step chose (a table flop), which at
FF is clocked 12 ps after the one that sign-off chooses for that corner
alone. The valid pins miss both ways at once (design review, T6): the
setup repair leaves them at a few ps, and the hold repair cannot add delay
there without breaking setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of ``9653a5d``
     - This run
   * - Setup at SS
     - -98.0 ps, 110 endpoints
     - -102.0 ps, 72 endpoints (ring target read data, select generator,
       valid pins)
   * - Hold at FF
     - -25.9 ps, 913 endpoints
     - -27.2 ps, 1,838 endpoints (tile data and valid inputs)
   * - Port register skew at SS
     - 59.0 ps
     - 31.1 ps
   * - Clock slew at TT
     - passed
     - 48.5 ps
   * - IR drop, VDD and VSS
     - 3.41%, 3.47% (repeated run)
     - 2.63%, 2.61% at 374.2 mW
   * - Tile LEF
     - 10 differences
     - passed
   * - Slew
     - passed
     - 2 pins over, worst 355.8 ps against 320 ps


ECO stage of commit ``89a0b12``, stopped
----------------------------------------

``make -f flow/lmx_fabric/Makefile eco`` ran on the routed block of
``90e0d0a`` at eight threads. With the extraction read before the
constraints, its view of the routed block read setup -102.04 ps and hold
-28.01 ps, as sign-off does (the flow's reference register had given hold
-15.3 ps). The repairs took setup to +2.49 ps (124 cells resized, one
cloned) and the hold total from -21,013 to -95.8 ps with 23 buffers, worst
still -28.0 ps at ``u_tile_4/mem_rsp_valid[21]`` (design review, T6); 4,107
cells changed in all, with repair_design. Every wire was then dropped and
routed again from a fresh global route, which ended with 594 overflow and
1,105,581 um (the flow's own global route: 0 and 973,728 um; the stage runs
no ``pin_access`` before it, which the flow's step does). Detailed routing
went from 27,303 violations to 386 in 17 iterations and 125 minutes and was
no longer converging, so it was stopped; nothing of it was signed off. The
next attempt keeps the flow's guides, or runs the flow's own pin access and
global route settings before routing.

Run of commit ``9653a5d``
-------------------------

The block was built again from placement to detailed route with the table's
clock buffers, the repair margins and resistance-aware global routing of
commit ``fa85c00`` (ten threads), on tile views written from the tile's ECO
edits before their final route. Detailed routing took 21 iterations in 61
minutes to 0 violations, with no global route overflow. The flow's slack at
global route was -48.5 ps (39 endpoints) and hold +9.2 ps.

Two things happened on the way. The commit of the new grid (``7de2012``)
changed ``pdn.tcl`` while the run was in its last stage, and the flow's make
rebuilt the floorplan and started placement again before it was stopped; the
routed database was kept. The new grid was then put on the routed block with
``flow/lmx_fabric/grid_eco.tcl``, which gives the same shapes as the new
``pdn.tcl`` (``runs/lmx_fabric/ir_grid.rst``). A block ECO stage repaired
setup to +0.1 ps in the flow's view but left hold at -46.6 ps, and its
incremental global route of 7,540 changed cells ran 25 minutes on one
thread without ending, so it was stopped and dropped.

``signoff run signoff/lmx_fabric.toml -j 10 --record`` took 61 minutes and
ended:

::

   SIGNOFF FAIL lmx_fabric (not signed off): 23 passed; failed: macros, ir, clocks, electrical;
   open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

electrical and the clock slew failed only on pending rows under which nothing
fails any more: the select and valid nets and the table's gated flops are
within their limits. ir and levels read the tile's sign-off folder while the
tile's own run was rewriting it (``runs/checks.rst``); ``--only
power,ir,levels,macros`` repeated after the tile's pass read VDD 3.41% and
VSS 3.47% at 374 mW, and levels passed. The checks that failed on the design:

::

   fail setup/func/SS: -0.098042 ns (at least 0), u_ring_target.access_address[0]$_DFFE_PP_/QN to u_ring_target.core_read_data[11]$_DFFE_PP_/D; 110 of 17852 endpoints miss
   fail hold/func/FF: -0.025873 ns (at least 0), st_req_data[510] to u_tile_7/st_req_data[62]; 913 of 17849 endpoints miss
   fail port_skew/func/SS/clk: 0.05902 ns (at most 0.04705), u_error_counters.memory_error[0]$_SDFF_PN0_/CLK at 0.7187, mean 0.6597
   fail lef/lmx_tile: 10 differences from the LEF that the layout was made with
   fail drop/VDD: 3.4084 % (at most 1.6), 23.9 mV at u_tile_4 (376.416, 97.884)
   fail drop/VSS: 3.4721 % (at most 1.6), 24.3 mV at u_tile_3 (292.464, 100.18)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of ``f748879``
     - This run
   * - Setup at SS
     - -115.4 ps, 223 endpoints, all valid inputs
     - -98.0 ps, 110 endpoints: 100 top register paths, 10 valid pins
   * - Hold at FF
     - -3.4 ps, 33 endpoints
     - -25.9 ps, 913 endpoints, all at tile 7's data inputs
   * - Slew, capacitance
     - 243 pins, 1 pin over
     - passed
   * - Clock slew at TT
     - 145 ps on 822 pins
     - passed
   * - Port register skew at SS
     - 50.9 ps
     - 59.0 ps
   * - Drop, VDD and VSS
     - 4.68%, 4.53% at 369 mW
     - 3.41%, 3.47% at 374 mW
   * - DRC, LVS
     - passed, passed
     - passed, passed

The top's setup misses launch up to 108 ps after they capture, since the top's
tree now clocks its registers from 627 to 735 ps at SS, and cross nets with
140 to 270 ps of slew. The hold misses grew because tile 7, clocked late at
FF, now needs more delay at its inputs than the repair at global route put
there.

Run of commit ``f748879``
-------------------------

The block was built again from the committed files (``make -f
flow/lmx_fabric/Makefile CORES=10 finish``) on the tile of commit
``331a707``, with the clock balance of ``clock_balance.rst``, the 7.92 um
channels (die 668.928 x 151.74 um, 14 bump columns), the M9 strips and the
top's scan bands between each chain's last tile and ``scan_out``. The first
attempt stopped in the global route step with ``EST-0104`` (inconsistent
parasitics), because the tile pins were balanced again after a global route
inside that step. The balance moved to the end of the tree step (commit
``f748879``, same flow otherwise), and the run went on from the tree.

.. image:: routed.png
   :width: 100%

The tree step placed 21 delay stages on the tile pins and the global-route
balance one more (tile 0). Global routing ended with no overflow (967,687 um)
and detailed routing took 28 iterations in 47 minutes (22,911 violations
after the first, 324 after the fifth, 0 at the end). The flow's setup slack
was -112.8 ps at global route (145 endpoints, all valid inputs) and hold
+10.0 ps after repair.

Netlist names
~~~~~~~~~~~~~

``signoff``'s netlist checks stopped at once on this database, because the
delay chains named each net after its cell:

::

   ERROR: Cannot add cell `\tile_clock_delay_u_tile_0_0' because a signal
   with the same name was already created

The balance now names the nets ``tile_clock_<tile>_<stage>``. The 22 nets
of this run were renamed the same way in ``6_1_fill.odb`` (``dbNet
rename``), and the final report stage and the GDS merge were run again, so
the database matches what the committed flow writes. No cell or wire moved.

Results
~~~~~~~

``signoff run signoff/lmx_fabric.toml -j 10 --record`` ran every check for
the first time to its end, in 63 minutes (the timing audits behind clocks,
sdc, constrained and exceptions took 62 of them), and wrote the block's
figures to ``runs/signoff.csv``. It ended:

::

   SIGNOFF FAIL lmx_fabric (not signed off): 21 passed; failed: equiv, rtl, drc, slack,
   clocks, electrical, record; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

equiv, rtl, drc and record failed only on pending rows that nothing failed
under any more (the tile scan inputs, the M9 width, the missing record),
which are now removed. The checks that failed on the design:

::

   fail setup/func/SS: -0.11535 ns (at least 0), st_req_valid[2] to u_tile_0/st_req_valid[2]; 223 of 17852 endpoints miss
   fail hold/func/FF: -0.003361 ns (at least 0), st_req_data[504] to u_tile_7/st_req_data[56]; 33 of 17849 endpoints miss
   fail port_skew/func/SS/clk: 0.050894 ns (at most 0.04705), u_error_counters.gen_memory[6].u_memory_parity.count[1]$_SDFFE_PP0P_/CLK at 0.699, mean 0.6481
   fail slew/func/TT: 145.45 ps (at most 60), u_schedule_table.gen_slot[15].gen_stage[5].memory[1]$_DFF_P_/CLK; 822 of 3965 pins over
   fail slew/func/SS: 243 pins over; worst place18751/Y 0.3909 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst place18761/Y 93.5 fF (at most 92.16)
   fail drop/VDD: 4.681 % (at most 1.6), 32.8 mV at u_tile_6 (544.32, 97.884)
   fail drop/VSS: 4.5279 % (at most 1.6), 31.7 mV at u_tile_3 (292.464, 100.18)


.. list-table::
   :header-rows: 1

   * - Check
     - Run ``c35a``
     - This run
   * - equiv, rtl
     - fail (four tile scan inputs rewired)
     - pass
   * - setup at SS, func
     - -205.3 ps, 2,366 endpoints
     - -115.4 ps, 223 endpoints (``st_req_valid[2]`` to ``u_tile_0``)
   * - hold at FF
     - -0.8 ps (-14.5 at SS)
     - -3.4 ps, 33 endpoints (``st_req_data[504]`` to ``u_tile_7``)
   * - output hold, pulse width
     - -5.2 ps, -15.0 ps
     - pass
   * - slew at SS
     - 379 clock pins, worst 437 ps
     - 243 data pins, worst 391 ps (``place18751/Y``)
   * - capacitance
     - pass
     - 1 pin, 93.5 fF against 92.16 (``place18761/Y``)
   * - ``scan_out[8]`` port buffer
     - missing
     - pass
   * - power at the virus
     - 98.7 mW (tiles at their whole-run 9.42 mW)
     - 369 mW (tiles at 42.9 mW)
   * - IR drop, VDD and VSS
     - 2.29%, 2.15%
     - 4.68%, 4.53% against 1.6%
   * - DRC
     - fail (``M9.W.5``, bump pads and straps over 2 um)
     - pass (215 of 1,072 windows drawn)
   * - LVS, routing, crossings, bench, gatesim, coverage, mutants, power
     - pass
     - pass

The remaining setup misses are all valid inputs. With the clocks balanced,
the input's 380 ps (stage side) or 470 ps (memory side) and the tile's own
share leave the top about 200 ps from the block pin to the farthest tile,
336 um away, and the routed fan-outs take about 250 ps. The slew misses sit
on the top's select and valid nets, which leave placement buffers with up to
90 fF over the spine. Global-route parasitics put them inside 320 ps, the
extracted ones do not. The hold misses are data inputs into tile 7: the
delay chains were sized at SS, and at FF the tile's insertion delay shrinks
a little less than the top's tree, so the tiles come out late.

The table's gated flops now have 145 ps of clock slew at TT against the
clock limit of 60 ps, since each upsized gate drives its 7 flops over up to
200 um with no buffer, so a buffer under each gate is needed after all.

The IR drop now counts the tiles at their virus power. At 369 mW over
0.1015 mm2 (3.6 W/mm2) the top's grid drops 32.8 mV on VDD at ``u_tile_6``
and 31.7 mV on VSS at ``u_tile_3``, about three times its 1.6% share. The
change from 12 to 14 columns and from one 4 um strap to four 1.6 um strips
per column cut the drop per milliwatt by about 45% (2.29% at 98.7 mW before,
4.68% at 369 mW now), far from enough.

Run ``c35a``
------------

``signoff run signoff/lmx_fabric.toml -j 10 --out build/signoff/lmx_fabric``
ran on the routed block of run ``c35a`` (``routing.rst``, commit ``0cda6df``),
with the tile's views and GDS from the tile run of commit ``30212e0``. When
this record was written, 50 minutes in, the timing audit sessions behind the
checks clocks, sdc, constrained and exceptions were still running (single
threaded, over 40 minutes each), so those checks and levels, goals and
record have no result here.

.. image:: routed.png
   :width: 100%

The picture is the flow's final routing view of the block: the eight tiles
(blue) in one row, the spine's routing below them and the north row above.

Detailed routing took 21 iterations (24,590 violations after the first, 945
after the fourth, a plateau of about 240 from the sixth to the twelfth, 0
at the end). The flow's final report puts the grid's worst drop at 6.71%,
with its own default activity and sources; ``flow_ir_drop.png`` shows it
along the spine's north edge under tiles 2 to 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, parasitics,
       crossings, corners, macros, bench, coverage, gatesim, power,
       routing, lvs, mutants
     - pass
   * - electrical
     - fail: 379 clock pins over the 320 ps slew limit at SS (worst 437 ps,
       the table's entry clocks, each an ICGx1 driving 7 flops with the
       tree's buffers bypassed); ``scan_out[8]`` has no port buffer
   * - slack
     - fail: setup -205.3 ps in func at SS (``st_req_valid[9]`` to
       ``u_tile_7``, 2,366 of 17,852 endpoints), -54.6 ps at TT; hold
       -14.5 ps at SS and -0.8 ps at FF on scan links into the table;
       output hold -5.2 ps at SS (``u_tile_6/mem_req_data[117]`` to
       ``mem_req_data[949]``); pulse width -15.0 ps on the table's clock
       pins
   * - equiv
     - fail: ``u_tile_7/scan_in[7:4]`` differ from the synthesised netlist,
       since the top's stitched flops now drive them
   * - rtl
     - fail: the same four tile inputs; ``u_start_check.rule_broken[1]``
       and ``[3]`` undecided
   * - ir
     - fail: VDD 2.29% and VSS 2.15% against the top's 1.6%, worst at the
       north row's east and west corners, at 18 bump points each
   * - drc
     - fail: ``M9.W.5`` (maximum M9 width 2 um), 10 markers at the bump
       pads (16 um) and column straps (4 um) in the 208 of 1,040 windows
       that the deck ran on; 184,544 markers in 17 rules that stock blocks
       also break were not judged

The power check counted each tile at 9.42 mW, the whole-workload average of
the tile's run, which predates the virus window. At the window's 43 mW a
tile, the block's drop will be larger.

Causes and next steps
---------------------

- Valid fan-out. Every failing setup path starts at a valid input in the
  middle of its edge and ends at a tile up to 300 um away. The plan gives
  those wires 200 ps, and neither placement nor repair finds it. This needs
  a change of plan, for example a copy of each valid pin per half of the
  block, or a tile budget that leaves the top more of the cycle.
- Clock balance. Flat timing (``../checks.rst``) shows the table's flops
  260 ps after the tiles' at SS. The top's tree must meet the tile pins
  earlier by the tiles' insertion delay, and the table's entries need one
  buffer under each gate rather than none.
- M9 width. The pads and straps on M9 must be built from strips of 2 um
  at most.
- IR. The north row and the die's east and west ends lie outside the bump
  array's reach; the M8 and M9 straps need to reach them, or the grid needs
  more metal there.
