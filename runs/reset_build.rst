Both levels built again for the core reset register
====================================================

The block's RTL gained the top's core reset register (``top_rst_n``,
``runs/reset_release.rst``), so the block is laid out again from RTL. The
tile's RTL did not change. This session began on a new machine with an empty
build folder, so the tile was built again from its committed files as well,
with ``make tile-place``, ``make tile-finish``, ``make tile-eco`` and
``make -f flow/lmx_fabric/Makefile tile-views`` at their pinned thread counts
(eight, eight and five), on commit ``a1587a5``.

Tile
----

Placement took 4 minutes, the route to GDS 59 and the ECO 2. The ECO found
nothing to repair and left the routing as it was::

   eco: before
   worst slack max 25.73
   worst slack min 6.89
   eco: no cell changed, the routing stays

``signoff run signoff/lmx_tile.toml -j 4 --out build/signoff/lmx_tile`` on
that database took 16 minutes::

   SIGNOFF PASS lmx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its record check passed, so every recorded figure repeated: setup +25.8 ps at
SS, hold +6.9 ps at FF, port skew 23.6 ps, IR drop 0.683%, 43.75 mW, 0 DRC
and router violations, 25,865 synthesised cells. The tile built on this
machine is therefore the tile of record, and its views feed the block below.

Block
-----

The block ran on the routed tile's views as ``scripts/signoff_all.sh`` runs
it: placement, the tree and global route on seven threads, the detailed route
on fourteen, from 01:58 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Synthesis to placement
     - 7 min
     - 20,672 synthesised cells of the top's own
   * - Clock tree
     - 15 min
     - the tiles' clock pins balanced with 0 to 2 added stages each, skew
       57 to 65 ps at the worse corner in the step's estimate; setup -31.8 ps
       at ``u_tile_7/mem_rsp_valid[29]`` left to the next step
   * - Global route
     - 57 min
     - no overflow (25.95% usage); 485 buffers on 300 slew nets; setup
       +10.2 ps at SS after repair in the flow's estimate; hold repair put
       2,130 buffers, mostly on scan-in paths of the schedule table, and
       stopped at +3.93 ps under its 20 ps margin; 5,361 tile-input delay
       cells
   * - Detailed route
     - 70 min (fourteen threads)
     - 0 violations after pass 14 (29,982, 10,645, 9,175, 1,648, 753, 405,
       149, 71, 64, 64, 41, 41, 2, 2, 0); peak memory 27.4 GB
   * - Fill, reports and GDS
     - 6 min
     -

The tile-input delay cells and the 2,130 hold buffers stand against 7,669
and 85 on the narrow-stack block of the old RTL (``runs/lmx_fabric/stacks.rst``);
where the hold buffers went, and why the shift paths of the table needed
them this time, was not read.

Block ECO stage
~~~~~~~~~~~~~~~

``make -f flow/lmx_fabric/Makefile eco`` (fourteen threads, commit
``fe5dc61``, without the cell moves and the clock drivers' upsizing of the
old layouts) from 04:33 UTC. On the routed extraction, before any edit::

   eco: before
   worst slack max -39.50
   worst slack min -28.71

It buffered 424 data ports again, took one or two delay stages off the
clock pins of five tiles (skew 81.5 ps at the worse corner after it), put in
429 hold buffers and 2 tile-input delay cells, and read setup -39.45 ps and
hold +10.08 ps after repair in its own view (the changed nets estimated from
placement). 900 cells changed, and 894 nets were routed again. The first
route stopped on the scan enable of
``u_select_generator.response_first_middle[27]`` without an access point
(DRT-1231); the cell could not move (the legaliser put it back at its place)
and its 5 nets were routed again with the rest.

The route of the changed nets then fell only to 3,552 violations after its
eighth pass and ended its 64 passes at 3,535 (05:36 UTC, 9,716, 4,411,
4,086, 3,619, 3,574 after the first five). Its report
(``eco_route_drc.rpt``) places them by layer and place:

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
   * - x = 250 to 300 um (under ``u_tile_3``, beside the clock entry)
     - 1,466
   * - x = 300 to 350 um
     - 797
   * - y = 40 to 50 um (the spine's top row and the tiles' south edge)
     - 995
   * - y = 130 to 150 um (the north buffer row)
     - 640
   * - on M6, M5, M4
     - 1,665, 541, 476

Shorts are 1,054 of the 3,535 on M6 alone, and the nets in most of them are
new nets of the ECO (``net28698`` to ``net28725``), beside VDD (210) and VSS
(121). The 424 port buffers in the 4 um north row and the 429 hold buffers
are the likely source, since the block's own route had no port buffer to
add; which nets those are was not read. The post-route Vt pass then ran on
the extraction of that database (in a session of its own): setup -40.83 ps
and hold -1.51 ps before it, 162 table clock drivers and 195 setup-path cells
swapped to SL, and setup -0.68 ps after it. That database has 3,535 routing
violations and is no hand-off database; no full sign-off ran on it.

Routed block before its ECO stage (a partial run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` with ``--only parasitics,slack,clocks,electrical,power,ir``
on a copy of the block's configuration that names the routed database of
variant ``base`` (``build/signoff/lmx_fabric_base_routed``, six threads;
SIGNOFF PARTIAL, not a sign-off)::

   PASS  parasitics   3 of 3 items passed, 243 s
   FAIL  electrical   6 of 13 items passed, 244 s
         fail slew/func/SS: 39 pins over; worst hold_delay_5176/A 0.5184 ns (at most 0.32)
         fail port_buffers: 424 ports meet logic with no buffer or pad between: mem_rsp_data[1048], ...
   FAIL  slack        31 of 36 items passed, 244 s
         fail setup/func/SS: -0.03773 ns (at least 0), st_req_valid[11] to u_tile_0/st_req_valid[11]; 28 of 18288 endpoints miss
         fail hold/func/TT: -0.001947 ns (at least 0), ... to u_schedule_table.row_memory_q[26]$_DFF_P_/SI; 2 of 18285 endpoints miss
         fail hold/func/FF: -0.028712 ns (at least 0), ... to u_select_generator.response_first_middle[29]$_DFF_P_/SI; 296 of 18285 endpoints miss
   PASS  power        4 of 4 items passed, 275 s
   PASS  ir           2 of 2 items passed, 586 s

The IR check's worst drop was 9.12 mV on VDD (1.30% of 0.7 V) and 7.17 mV on
VSS (1.02%), against the top's share of 1.6%. The clocks check had not ended
when the session's results were written.

What is left
~~~~~~~~~~~~

No block database of the RTL of ``c97adf3`` is fit for sign-off yet. On the
routed database, ``mem_rsp_data[1048]`` reaches the pin of ``u_tile_1``
directly and ``mem_rsp_data[1049]`` a tile-input delay cell
(``hold_delay_835``), neither through a buffer. Counted on the stage
databases of variant ``base`` (a read-only OpenROAD session each,
``flow/lmx_fabric/route_probe/port_sinks.tcl``), the memory response
ports' nets reach:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ports (of 4,640) driving a hold or delay cell
     - of them HB4xp67
     - Ports driving a BUF
   * - placement
     - 0
     - 0
     - 0 (every ``mem_rsp_data`` port meets its tile pin directly)
   * - clock tree
     - 2,471
     - 2,471
     - 32
   * - global route and final
     - 2,880
     - 1,875
     - 1,336

So the hold repairs of the tree and global route steps put their HB4xp67
cells straight on the port nets in the north row, beside the tile-input
delay cells. Sign-off counted 424 memory response data ports as meeting
logic without a buffer, ``mem_rsp_data[1048]`` (which meets only its tile
pin) among them, and which rule of the check separates those 424 from the
other ports was not read. The next step is to have the
flow's hold repair of those inputs work behind a port buffer (or with the
tile-input delay cells alone), so that the ECO has no port to buffer in the
north row, and to check that the ECO then routes as the block's own route
did.
