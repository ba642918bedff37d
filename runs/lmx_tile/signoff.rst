Tile sign-off run
=================

Release run
-----------

``signoff run signoff/lmx_tile.toml --release -j 4 --out
build/signoff/lmx_tile_release`` ran on the same tile database and
configuration at commit ``b72d45b`` (the tile's inputs unchanged since
``c3791d2``) and took 25 minutes. With ``--release`` nothing may be open,
and the run adds the record check. It printed:

::

   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=43.753 period_ns=0.941 setup_slack_ns=0.025816
     hold_slack_ns=0.006893 timed_endpoints=27797 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS lmx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
     levels, goals, faults

Rebuilt tile, 83.376 x 90.72 um
-------------------------------

The tile was built from an empty build folder on the sources of commit
``a96b280``, whose tile inputs are unchanged to commit ``ec0f2dc``
(``make tile-finish``, eight threads, 94 minutes, 77 of them in detailed
routing, 7 iterations from 11,167 violations to 0). The finish report read
+22.4 ps of setup and no slew or capacitance violation. The ECO stage
(``make tile-eco``, five threads) read +25.7 ps of setup and +6.9 ps of hold
on the extraction and changed no cell, so with the ECO script of commit
``5862759`` it kept the routing and took 4 minutes. The first attempt, with
the earlier script, had begun to route all 31,004 nets again and was
stopped. ``signoff run signoff/lmx_tile.toml -j 4 --record`` took 25
minutes and ended:

::

   SIGNOFF PASS lmx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO tile of commit ``9653a5d``
     - Rebuilt tile
   * - Setup at SS, func
     - +20.9 ps
     - +25.8 ps
   * - Hold at FF, func
     - +9.0 ps
     - +6.9 ps
   * - Port register skew at SS
     - 30.7 ps
     - 21.3 ps
   * - IR drop at the virus power, VDD and VSS
     - 0.55%, 0.52%
     - 0.64%, 0.68% (at most 0.8%)
   * - Virus power
     - 43.5 mW
     - 43.75 mW
   * - Synthesised cells, die area
     - 25,902, 7,575 um2
     - 25,865, 7,564 um2
   * - Wire length
     - 206,792 um
     - 197,490 um

The bench gained the parity counts of commit ``94e9e21``, which the tile's
sign-off reads too, and the run was repeated on commit ``c3791d2``, every
input as committed there, with the same result and figures:

::

   SIGNOFF PASS lmx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

The worst drop of each rail lies at a clock buffer of
``g_memory_response[31]`` at x = 81.6 um, at the east edge, where the split
M6 pins meet the tile's last straps. Both rails keep 0.12 to 0.16 points of
the tile's 0.8% share.

ECO tile, commit ``604053a``
----------------------------

The tile of the committed flow (variant ``v3``, renamed ``base``) went
through the ECO stage of ``runs/lmx_tile/eco.rst`` (``make tile-eco``, five
threads, 115 minutes, detailed routing 7 iterations to 0 violations).
``signoff run signoff/lmx_tile.toml -j 4 --record`` took 21 minutes and
ended:

::

   FAIL  ir           2 of 3 items passed, 1002 s
           fail pending/drop/VSS: nothing fails under the pending row lmx_tile:ir:drop/VSS: remove the row
   SIGNOFF FAIL lmx_tile (not signed off): 25 passed; failed: ir; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Every check passed. The ir check failed only on the pending row of the
earlier tile, which was then removed, and the run was repeated with
``-j 3 --record --out build/signoff/lmx_tile_pass`` (35 minutes, beside the
block's run). It ended:

::

   SIGNOFF PASS lmx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

That folder then replaced ``build/signoff/lmx_tile``, which the block's checks
and the project's flat scripts read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``331a707``
     - ECO tile
   * - Setup slack, func at SS
     - +8.2 ps
     - +20.9 ps
   * - Hold slack at FF
     - +5.5 ps
     - +9.0 ps
   * - Port register skew at SS
     - \-
     - 30.7 ps (limit 47.05 ps)
   * - Power over the virus window
     - 42.9 mW
     - 43.5 mW
   * - Worst drop, VDD and VSS
     - under 0.8%, 0.803%
     - 0.55%, 0.52%
   * - Slew at FF
     - passed
     - passed (the one net of ``v3`` now has a buffer)
   * - DRC, LVS, coverage, mutants
     - 0, passed, passed, passed
     - 0, passed, 100% of lines and branches, passed

The virus window now comes from the bench in which every port sends the same
complemented payload (commit ``0aabff0``).

Run of commit ``331a707``
-------------------------

The tile was built again from the committed files (``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk NUM_CORES=8
finish``, 99 minutes, 79 of them in detailed routing, 7 iterations to 0
violations, 0 global route overflow). Two changes went in: the M5 straps are
centred and the M6 pitch reaches the north edge of the core (the rows there
had no strap above them in the run below), and repair keeps 10 ps of setup
margin. ``signoff run signoff/lmx_tile.toml -j 4 --record`` took 22 minutes
and ended:

::

   OPEN  ir           1 of 2 items passed, 870 s
           fail drop/VSS: 0.80314 % (at most 0.8), 5.62 mV at clkbuf_3_0__f_clk (22.14, 19.44)
   SIGNOFF OPEN lmx_tile (not signed off): 25 passed; open: ir; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Every other check passed, and ``runs/signoff.csv`` now holds the tile's row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``30212e0``
     - Commit ``331a707``
   * - Setup slack, func at SS
     - +7.1 ps
     - +8.2 ps
   * - Hold slack at FF
     - +8.2 ps
     - +5.5 ps
   * - Clock latency and skew at SS
     - 243 ps, 61.5 ps
     - 242 ps, 51.1 ps
   * - Power over the virus window
     - 43 mW
     - 42.9 mW
   * - Worst VSS drop at that power
     - 0.90%, in the rows north of the last M6 pair
     - 0.803%, at a clock buffer between M5 pairs
   * - Cells placed, utilization
     - 30,248, 63.0%
     - 30,191, 62.9%
   * - DRC, LVS, electrical
     - 0, passed, fail (scan_out buffers)
     - 0, passed, passed

The drop now peaks in the interior, at a BUFx24 of the clock tree, 2.7 um
from the nearest M5 pair, so the flow now runs M5 at a 4.32 um pitch
(commit ``d2e5530``). The block uses the tile of this run.

Variant ``v3``, M5 at 4.32 um
-----------------------------

The tile was built with the M5 pitch of commit ``d2e5530`` as variant
``v3`` on four threads (detailed routing 7 iterations to 0 violations), and
``signoff`` ran on it with the configuration copied to
``build/try/tile_v3`` with the variant's paths (``--out
build/signoff/tile_v3``, not recorded). The drop fell well inside the share,
and every check passed but one:

::

   FAIL  electrical   11 of 13 items passed, 142 s
           fail slew/func/FF: 13 pins over; worst _37278_/A2 0.3249 ns (at most 0.32)
   SIGNOFF FAIL lmx_tile (not signed off): 25 passed; failed: ir, electrical

The ir check failed only on the pending row of the base tile, under which
nothing failed here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``331a707``
     - Variant ``v3``
   * - VDD, VSS drop at the virus power
     - under 0.8%, 0.803%
     - 0.544%, 0.517%
   * - Setup at SS, hold at FF
     - +8.2 ps, +5.5 ps
     - +4.1 ps, +6.8 ps
   * - Clock skew at SS
     - 51.1 ps
     - 56.3 ps
   * - Cells placed, utilization
     - 30,191, 62.9%
     - 30,427, 63.4%
   * - Slew at FF
     - pass
     - 13 pins up to 4.9 ps over 320 ps

The slew misses are 13 inputs of one fanout at FF. They call for a slew
repair on the routed variant before it replaces the tile under the block.

Run of commit ``30212e0``
-------------------------

``signoff run signoff/lmx_tile.toml -j 4 --out build/signoff/lmx_tile`` on the
routed tile of commit ``30212e0`` (``routing.rst``) took 25 minutes and ended
``SIGNOFF FAIL lmx_tile (not signed off): 25 passed; failed: electrical,
record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +7.1 ps (+79.2 at TT, +109.5 at FF)
   * - Setup slack, shift at SS
     - +9,047 ps
   * - Hold slack at FF
     - +8.2 ps (+21.6 at SS)
   * - Clock latency and skew at SS
     - 243 ps, 61.5 ps; port registers within 37.3 ps of the mean
   * - Clock slew
     - 23.1 ps
   * - DRC, LVS, router violations
     - 0, passed, 0
   * - Cells, cell area, utilization
     - 30,248 placed, 4,528 um2, 63.0%
   * - Wire
     - 205,897 um, 328,184 vias
   * - Mutants, coverage
     - 29 of 30 and 20 of 20 in control; 100% of lines and branches

The failures:

::

   FAIL  electrical   12 of 13 items passed, 582 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lmx_tile: run once with --record, and commit it

The RTL ties ``scan_out`` low, so the port had no buffer, and the stitch
joined it straight to the last flop. ``flow/scripts/scan_stitch.tcl`` now adds
a buffer to each such port (``bd8488b``). The tile was built again with it as
variant ``v2`` on four threads; its own run is recorded below.

Power at the virus
------------------

This run took power over the whole power-virus run, 9.42 mW, because the
configuration traffic before the 2,000 virus cycles was counted too. The
configuration now takes power between the bench's ``virus_start_ns`` and
``virus_end_ns`` figures. Over that window alone (``signoff --only power,ir``
on the same layout) the tile draws 43 mW and its VSS rail drops 0.90%,
against its 0.8% share:

::

   FAIL  ir           1 of 2 items passed, 463 s
           fail drop/VSS: 0.89971 % (at most 0.8), 6.3 mV at input606 (74.925, 97.74)

The worst drop lies in the rows north of the last M6 strap pair, which
starts at y = 92.7 um, so those rows are fed by M5 alone. The tile's M6
straps need an offset that puts a pair within reach of the north edge.

Rebuild with buffered scan outputs
----------------------------------

The tile was built again from placement with the buffered ``scan_out``
ports (variant ``v2``, commit ``bd8488b``, four threads), and
``signoff`` ran on it with the virus window (configuration copied to
``build/try/tile_v2`` with the variant's paths). It ended ``SIGNOFF FAIL
lmx_tile (not signed off): 23 passed; failed: slack, electrical; open: ir,
record``. The port buffers now pass, and the pending row for them failed
as "nothing fails under the pending row", which applies to this variant
only. Setup missed by 0.8 ps on one endpoint (``port_delay[41]`` to its
register), and VSS dropped 0.872% at 42.9 mW. Placement on four threads
differs from the run on eight, so the slack moved. The block still uses the
tile of commit ``30212e0``.
