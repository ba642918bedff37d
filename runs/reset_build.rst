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
pin) among them. Its timing session's facts (``sta.tsv`` of the partial run,
read in the next session) give each port the role of what it meets: the 424
meet a tile pin (role ``macro``) and nothing else, while 5,415 inputs meet a
buffer, the HB4xp67 hold cells included. The next step is to have the
flow's hold repair of those inputs work behind a port buffer (or with the
tile-input delay cells alone), so that the ECO has no port to buffer in the
north row, and to check that the ECO then routes as the block's own route
did.

The ECO stage again (next session)
----------------------------------

The build folder kept both levels of commit ``a1587a5``. ``signoff run
signoff/lmx_tile.toml -j 4`` on commit ``e0dd061`` (the tile's files
unchanged) gave again::

   SIGNOFF PASS lmx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The block (variant ``base``, routed to 0 violations) then had two ECO runs
and a probe, from 05:57 UTC.

ECO with every signal net routed again (commit ``e0dd061``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage left out the tile clock balance, sized up the clock drivers over
62 ps at SS, and routed every signal net again on the kept guides. Its log:
161 entry clock buffers sized up to BUFx24, 32 buffers on 39 slew nets,
setup from -39.50 to -5.62 ps and hold from -26.23 ps (1,559 endpoints) to
+10.00 ps in its own view, 2,336 new or resized cells. The incremental global
route of their nets then ran 67 minutes on one thread; a stack sample showed
it in FastRoute's maze routing under ``updateDirtyRoutes``, which, without
``-allow_congestion``, reroutes the nets across overflow again and again. It
was stopped.

The table's clock slew
~~~~~~~~~~~~~~~~~~~~~~

An OpenSTA session at TT on the routed block (the flow's own extraction,
``6_final.spef``, constraints with the tree built;
``flow/lmx_fabric/route_probe/clock_slew.tcl``) read 278 flop clock pins
over sign-off's 60 ps, all in the schedule table, the worst
``u_schedule_table.gen_slot[14].gen_stage[10].middle[1]$_DFF_P_/CLK`` at
112.6 ps. One BUFx12f drives each entry's eight flops, which lie up to
87.6 x 27.3 um apart (``entry_clock_221_18706``): the wire sets that slew,
so a larger driver alone does not mend it.

ECO with the entry clock nets split (working tree of commit ``bf89efa``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage then split each entry clock net over 50 ps at SS into groups of at
most 30 um with a buffer each, and its incremental route allowed congestion.
Its log: 219 nets split by 650 buffers, 65 drivers still sized up, setup
-19.73 ps after repair in its own view, hold from -42.16 ps (1,782
endpoints, the split nets clocking the table's flops earlier) to +10.01 ps,
and 3,325 new or resized cells (``eco_changed.txt``): 2,140 HB4xp67 hold
cells (the repair's summary line reads 217 hold buffers), 650 clock
buffers, 424 port buffers, 33 slew and setup buffers, 11 tile-input delay
cells and 66 resized cells. The incremental route took 30 minutes. The
detailed route of every signal net then read 108,389, 46,406, 26,893,
12,249, 9,733, 8,359, 7,561, 6,991, 6,395 and 5,989 violations after its
first ten passes (about 6 minutes a pass at the end; the block's own route
had 753 after five); falling by 6 to 9% a pass, it was stopped at 09:12 UTC.
A copy of the stage with a fresh global route (``ECO_FULL_ROUTE=1``) stopped
at once: the global route hook creates the non-default rule
``spine_space``, which the routed database already holds (ODB-1005).

The second ECO's worst hold endpoint before its repair was a scan input
(``u_schedule_table.row_memory_q[26]$_DFF_P_/SI``), as was the partial
sign-off run's: a link from a table flop into a top register,
``u_schedule_table.gen_slot[7].gen_stage[11].middle[1]`` into
``u_select_generator.response_first_middle[29]`` (hold -28.7 ps at FF). At FF the table's flop is clocked at 350.6 ps and the
select generator's at 467.3 ps there, although the tree step balances the
two groups' mean arrivals at SS. The scan stitch takes the flops in plain
order along each chain's way; counted on the routed database (a read-only
session tracing each top flop's scan input back through buffers to the flop
that drives it, ``flow/lmx_fabric/route_probe/scan_links.tcl``), 105 of the
4,170 links between the top's own flops run from a table flop into another
register. The repair's summary lines undercount the cells: the second ECO's
reads 217 hold buffers where 2,140 new HB4xp67 cells stood in its list of
changes, so the 2,130 and the 85 of the old RTL's block are figures of those
lines. Counted on the routed database itself
(``flow/lmx_fabric/route_probe/hold_sinks.tcl``, each chain of hold cells
followed from its first cell to the pins it drives), the block holds 8,615
hold cells, and their chains reach:

.. list-table::
   :header-rows: 1

   * - Pins reached
     - Count
   * - tile ``mem_rsp_data`` inputs
     - 2,825
   * - scan inputs of schedule-table flops
     - 1,852
   * - scan inputs of select-generator flops
     - 562
   * - tile ``mem_rsp_parity`` inputs
     - 354
   * - scan inputs of error-counter flops
     - 232
   * - data inputs of schedule-table and select-generator flops
     - 108 and 81
   * - tile ``mem_rsp_valid`` inputs
     - 72

So nearly every scan input of the table gets hold delay, not only the links
from a table flop into another register: a scan link is a bare QN-to-SI
wire, and the flow repairs hold to a margin of 20 ps at FF.

Block placed again (commit ``bf89efa``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ideas then went into the flow, and the block ran again from placement
on the same synthesis and floorplan (from 09:14 UTC): the tree step gives
each group of an entry's flops within 30 um a BUFx12f of its own, and the
scan stitch takes, in each 100 um of a chain's way, the ungated flops before
the gated ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Block of ``a1587a5``
   * - Placement (7 min)
     - 1,792 gated flops found; chains of 5,617 and 5,618 flops
     - same chain lengths
   * - Clock tree (25 min)
     - 996 buffers under the 256 gates; hold repair found 7,196 endpoints
       and put 50 hold buffers; on its global route estimate the top's
       registers spanned 667.5 to 999.7 ps at SS, 332.1 ps of skew; a
       placement estimate of the step's database (clock wires as M5) read
       no register after 800 ps, and the late register was not found
     - 256 buffers; 6,321 endpoints, 363 hold buffers; 578.3 to 635.3 ps
   * - Global route, first pass
     - 31 overflow (M4 16, M6 13, M2 2), 1,069,870 um, 27.89% usage
     - 0 overflow, 987,105 um, 25.95%
   * - Scan links between top flops
     - 4,170, 11,854 um between the flops, 19 from a table flop into
       another register
     - 4,170, 9,724 um, 105
   * - Global route step (44 min, seven threads)
     - repair put 1,121 buffers on 583 slew nets; the incremental route
       after it ended with congestion and stopped the step (GRT-0116)
     - 485 buffers on 300 nets; no overflow

The step stopped before its timing repair, so its hold and setup were not
read. The runs of gated flops cut the table-to-register links from 105 to
19 but add 2,130 um of scan wire, and would not have spared the hold delay
on the other scan links; the extra 82,765 um of the first global
route and the doubled slew repair lie elsewhere, most likely in the 996
entry clock nets, which was not traced. Commit ``1609900`` takes both
changes out of the flow again, so that the committed flow is the one that
routed; the ECO stage keeps its own split of the slow entry clock nets.

What is left after these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No block database of the RTL of ``c97adf3`` is fit for sign-off. The block
of commit ``a1587a5`` stays routed in the build folder (variant ``base``).
Its ECO needs a repair that the changed-net route can finish: the hold
cells on nearly every scan input of the table (1,852 chains) and at the
memory response inputs, the
table's clock slew (278 flop pins over 60 ps at TT), the 424 bare memory
response ports and the setup misses of 20 to 40 ps on port and tile paths.

The ECO stage with a fresh global route (2026-12-24, from 13:54 UTC)
--------------------------------------------------------------------

The build folder still held both routed levels of commit ``a1587a5``. The
ECO runs below each started from the routed block (variant ``base``), under
variant names of their own, with the stage's recipe and the changes named.
Each reads the flow's extraction of the routed block first; its view read
setup -39.50 ps and hold -28.71 ps before any edit, where the partial
sign-off run of the same database read -37.7 and -28.7 ps.

Why the earlier ECO routes stalled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of the stopped ECO (every net, on the guides of an
incremental global route that allowed congestion) began at 108,389
violations in its first pass, where the block's own route began at 29,982.
The 3,535 violations left by the changed-net route of the session before lay
mostly in the spine between x 200 and 400 um, below y 50 um, and 1,665 of
them on M6. A fresh global route of the whole block with the flow's own
settings (``ECO_FULL_ROUTE=1``, after the global route hook reuses the
``spine_space`` rule that the database already holds, in place of creating
it and stopping on ODB-1005) gave guides without overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - Edits before the repairs
     - Global route
   * - ``ecb``, ``ecd`` (stopped after global route)
     - port buffers; entry clock drivers over 62 ps sized up; ``ecd`` also
       the slow data nets split (below)
     - 0 overflow after 9 extra iterations, 1,003,316 and 1,000,733 um
       (8 minutes)
   * - ``eca`` (stopped in global route)
     - as ``ecb``, and every entry clock net over 50 ps at SS cut into groups
       of at most 30 um (219 nets, 650 buffers)
     - still in overflow after 30 extra iterations; it then dropped the
       spacing rule of one net (GRT-0273) and began the 30 iterations again
   * - ``ecc`` (stopped in global route)
     - groups of at most 50 um for nets over 55 ps (193 nets, 468 buffers),
       and the slow data nets split
     - still in overflow at the 27th extra iteration
   * - ``ece`` (stopped in detailed route)
     - port buffers, entry clock drivers sized up, the slow data nets split
     - 0 overflow after 9 extra iterations, 1,001,212 um; detailed route
       29,391 and 12,025 violations after its first two passes (the block's
       own route: 29,982 and 10,645)
   * - ``ecg`` (the stage's recipe)
     - port buffers; each entry clock net over 62 ps at SS cut once, in
       halves (161 nets, 161 buffers); the slow data nets split
     - 0 overflow after 20 extra iterations, 1,013,957 um (26.41% usage)

``ece`` was stopped after its second pass, since it could not meet the clock
slew limit (its entry clock nets keep one buffer each) and the machine's
memory holds one detailed route of this block at a time.

Stale extraction on the split clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the split ECO of the session before, the 65 entry buffers that the
clock-driver upsizing then took to BUFx24 were the kept buffers of split
nets: those nets still carried the extraction of their old wires. With the
split nets estimated from placement after the split (``eco_edits.tcl``), no
kept buffer was sized up, the worst hold before the repair went from
-42.16 ps to -22.04 ps, and the endpoints under the margin from 1,782 to 691
(run ``eca``, 10 ps margin before, 6 ps now).

Slow data nets
~~~~~~~~~~~~~~

A read-only session on the routed block at SS with its extraction found 46
nets with a load over 300 ps. Their drivers replaced by BUFx16f or INVx13
in that session left 20 of them over 300 ps (up to 497.7 ps on a 265 um net
with four tile loads): the wire sets their slew. The ECO's own
``repair_design``, which judges a net on its placement estimate, left them
as routed. The stage now gives the far half of each such net's loads a
BUFx12f of its own (103 nets over 280 ps).

The stage's run (``ecg``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The recipe of ``make -f flow/lmx_fabric/Makefile eco`` at commit
``f371c16`` (ten threads), its variables passed to the flow under variant
``ecg``. It waited 16 minutes at the start of its detailed route while
``ece`` still routed. Its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Edits
     - 424 port buffers; 161 entry clock nets over 62 ps at SS cut in
       halves (worst flop clock slew then 10.1 ps on the new nets and
       50.0 ps on the kept ones at SS, estimated from placement); 103 data
       nets over 280 ps split
   * - Setup repair (every endpoint, 5 ps)
     - -39.50 to -3.90 ps (``u_tile_7/mem_rsp_valid[29]``)
   * - Hold repair (6 ps at FF)
     - 1,213 endpoints from -28.47 ps to +6.00 ps; 3 tile-input delay cells
   * - After the repairs
     - setup -20.38 ps read with the fast corner's reference register for
       the port budgets (the post-route Vt pass reads setup with the slow
       corner's); hold +6.00 ps
   * - Cells changed
     - 2,081: 1,387 HB4xp67 hold cells, 425 BUFx2 (port buffers), 265
       BUFx12f (161 clock, 103 slew, 1 repair), 3 HB1xp67, 1 resized
   * - Global route, fresh
     - 0 overflow after 20 extra iterations, 1,013,957 um, 26.41% usage
       (the block's own: 987,105 um, 25.95%)
   * - Detailed route (every net, 35 passes at most)
     - 32,456, 14,958, 13,275, 4,726, 3,377, 2,542, 1,951, 1,613, 1,306,
       1,023, 647, 500 and 445 violations after its passes 0 to 12 (the
       block's own route: 29,982, 10,645, 9,175, 1,648, 753, 405, 149, 71, then 0
       by its 15th); the later passes took 7 to 11 minutes each; not ended
       when this record was written (19:22 UTC)

The route converges: each pass from the fourth on left about a fifth fewer
violations, where the block's own route halved them. The route writes its
violation report only at its end, so where they lie was not read; the
stage now writes one every five passes as well (``-drc_report_iter_step 5``
in ``flow/scripts/eco_route.tcl``, after this run began). When the run ends,
its results are taken as variant ``eco``, and the ``eco`` target's report
and GDS step, the block sign-off, flat timing, flat IR and the block's
layout check follow.

The tile and CI
~~~~~~~~~~~~~~~

``signoff run signoff/lmx_tile.toml -j 4 --out build/signoff/lmx_tile`` on
the work tree of commit ``f371c16`` (the tile's files unchanged) gave
again::

   SIGNOFF PASS lmx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``.ci/run`` in a clean clone of commit ``f371c16`` with an empty HOME:
``ci: 10 passed, 0 failed``.

What is left after these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is not signed off. Its ECO stage now begins from a global route
without overflow, and its detailed route falls steadily but slowly. The
next steps: read where the route's violations lie (its report every five
passes), and, if they gather in the table, spread the stage's new cells
there (1,387 hold cells at a 6 ps margin, 161 clock and 103 slew buffers);
then sign the block off, with flat timing, flat IR, skew and the block's
checks and scan chains on the same commit as the tile.

Where the ECO's route stalls (2026-12-24, from 20:07 UTC)
---------------------------------------------------------

The build folder kept both routed levels of commit ``a1587a5``. Run ``ecg``
had ended with the session in its 13th pass and left no database, so the
stage's recipe ran again under variant ``eci`` on fourteen threads (the
recipe of ``flow/lmx_fabric/Makefile`` passed to the flow directly, without
make's prerequisites, whose dates the new checkout had renewed). Its edits,
repairs and global route gave ``ecg``'s log figure for figure (2,081 changed
cells, 0 overflow after 20 extra iterations), and its detailed route the
same counts after each pass as ``ecg`` on ten threads (the router's
``DRT-0199`` lines): 32,456, 14,958, 13,275, 4,726, 3,377, 2,542, 1,951,
1,613, 1,306, 1,023, 647, 500 and 445 after passes 0 to 12. Its passes grew from about 7 minutes (the sixth) to about
15 (the twelfth), so its 35 passes could not end within the session, and it was
stopped at 23:11 UTC. The stage now writes its database after the global route as well
(``eco_grt.odb``).

The violations lie in one place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route's reports after passes 5 and 10, counted by
``flow/lmx_fabric/route_probe/drc_bins.py``:

.. list-table::
   :header-rows: 1

   * - Report
     - Entries
     - Where
     - Types and layers
   * - ``eci``, pass 5
     - 2,542
     - 2,541 in x 250 to 300 um, y 0 to 50 um; in 10 um squares, 539 at
       (280, 10), 521 at (280, 20), 385 at (270, 30), 298 at (290, 10)
     - 1,032 end-of-line keep-out, 792 shorts, 226 metal spacing; M2 765,
       M3 705, M4 621
   * - ``eci``, pass 10
     - 647
     - 645 in the same place
     - 255 end-of-line keep-out, 206 shorts (VDD and VSS named 99
       times among their nets); M2 220, M3 188, M4 141
   * - block's own route (variant ``base``), pass 5
     - 405
     - 360 in the same place, 43 at x 400 to 450 um
     - 162 end-of-line keep-out, 108 shorts; M2 141, M3 108, M4 90
   * - block's own route, pass 10
     - 41
     - 36 in the same place
     - 20 shorts

So the block's own route met its hardest place in the same spot, and
cleared it by its 15th pass; the ECO's route meets it with more there. The
spot is the schedule table's centre. In the spine (below y 50 um) the top's
own cells lie between x 170 and 430 um, the table's flops between x 200 and
350 um, and all 256 clock gates of the table's entries and the entry clock
buffers between x 270 and 310 um
(``flow/lmx_fabric/route_probe/top_columns.py`` on the routed block): the
tree step puts each entry's buffer at the centre of its flops, and each
entry's flops spread about 53 um in x, so every entry's buffer stands in the
middle. In the box x 265 to 300 um, y 5 to 40 um
(``flow/lmx_fabric/route_probe/box_cells.py``, cells by their centres):

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Area share
     - Signal and clock pins
   * - Routed block (variant ``base``)
     - 3,805: 672 HB4xp67, 613 SDFHx1, 583 OA22x2, 384 BUFx2, 209 BUFx12f,
       200 ICGx3, 128 BUFx24
     - 0.56
     - 13,083 (10.7 a square um)
   * - ECO after its global route (``eci``)
     - 4,080: 135 more HB4xp67 and 140 more BUFx12f (the entry clock
       split's)
     - 0.60
     - 13,633 (11.1 a square um)

Hold on the routed block at FF, on the flow's extraction
(``flow/lmx_fabric/route_probe/hold_under.tcl``, margin 6 ps): 1,110
endpoints under 6 ps, 296 of them under 0. Tile inputs are 926 of them (196
under 0: 127 ``st_req_data``, 46 ``mem_rsp_data``, 14 ``st_req_parity``),
schedule-table flops 113 (66), select-generator flops 66 (30) and the
control unit's 5 (4). The ECO's hold repair works on these 1,110 and on
those that the clock split adds (1,213 in all).

Cells kept out of the table's centre (run ``ecj``, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two options of the stage were then tried together, on the same recipe: each
split entry's buffer moved to the centre of the flops that it keeps
(``ECO_CLOCK_SPLIT_MOVE``), and every new, resized or moved cell whose
centre lay in the box x 262 to 302 um, y 0 to 45 um taken to the nearer
of its side edges before legalisation (``ECO_KEEP_OUT``). The kept nets'
worst flop clock slew then read 56.1 ps at SS on placement estimates (50.0
in ``eci``), hold repair met 1,148 endpoints, 2,136 cells changed, and 305
of them left the box. The global route was still in overflow after its
30th extra iteration, and then began to drop the spacing rule of one net
at a time (GRT-0273, ``net28258``), as runs ``eca`` and ``ecc`` had; it was
stopped at 22:59 UTC. Cells pushed to the box's edges crowd the columns
beside it, and each moved cell's nets still reach into the box. Both options
stay in the tree, out of the recipe.

A step that routes a database's last violations again, with every clean
wire kept and the wires of the nets in violation dropped, was tried on the
routed tile (variant ``fixtest``, two nets dropped, a script that was not
kept): the router found two scan-enable pins without an access point
(DRT-1231), and after their cells' nets were dropped as well its first pass
ended with 1,340 violations on a tile that had none. The stage therefore
keeps no such step.

Block placed again at a density of 0.25 (run ``tp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block then ran again from placement, on the synthesis and floorplan of
variant ``base``, with the flow of commit ``724b394`` and the global
placement's target density at 0.25 in place of 0.35 (``PLACE_DENSITY`` on
the command line) and nothing else changed: placement, tree
and global route on seven threads, detailed route on fourteen, from 23:11
UTC. The tree step's logs of variant ``base`` in the build folder are of the
re-placement of commit ``bf89efa``, so the table below compares with the
record of the block of ``a1587a5`` above and with its routed database.

.. list-table::
   :header-rows: 1

   * - Step
     - Density 0.25 (``tp``)
     - Block of ``a1587a5`` (0.35)
   * - Spine cells after the tree
     - top's cells between x 130 and 480 um, table flops between x 200 and
       360 um, clock gates and entry buffers between x 290 and 320 um
     - 170 to 430, 200 to 350, 270 to 310 um (routed)
   * - Box of the table's clock cells after the global route step (x 288
       to 323 um, y 5 to 40 um in ``tp``, x 265 to 300 um in the block of
       ``a1587a5``)
     - 2,728 cells, 0.42 of its area, 7.8 signal and clock pins a square um
       (after the tree: 2,612, 0.40, 7.7)
     - 3,805 cells, 0.56, 10.7 (routed database)
   * - Global route, first pass
     - 0 overflow, 1,016,676 um, 26.92% usage
     - 0 overflow, 987,105 um, 25.95%
   * - Global route step (44 minutes)
     - repair put 679 buffers on 372 slew nets; setup +10.27 ps and hold
       +20.04 ps after repair; 3,848 delay cells at tile inputs
     - 485 buffers on 300 nets
   * - Detailed route (fourteen threads)
     - 22,427, 5,798, 4,803, 323, 57, 22, 20 and 0 violations after passes
       0 to 7 (53 minutes)
     - 29,982, 10,645, 9,175, 1,648, 753, 405, 149, 71, then 0 by the 15th
       pass (70 minutes)

The lower density spread the top's cells over 350 um of the spine where
they had taken 260, and left the box of the table's clock cells with about
a quarter fewer pins a square um. The route then needed half the passes of
the block's own route. The configuration's placement density is now 0.25
(``flow/lmx_fabric/config.mk``), so that the flow builds this block, and
variant ``tp`` was taken as variant ``base`` in the build folder (the block
of ``a1587a5`` at 0.35 kept as ``base_d35``). ``flow/scripts/check_block.py`` on
the routed block (before its ECO) passed its 14 checks, the top's
utilization at 15.2% of its rows outside the tiles (5,378 of 35,407 um2)
against the density of 0.25.

Routed block at 0.25 before its ECO (a partial run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` with ``--only parasitics,slack,clocks,electrical,power,ir``
on a copy of the block's configuration that names the routed database of
variant ``base`` (now the block of run ``tp``;
``build/signoff/lmx_fabric_base_routed``, six threads; SIGNOFF PARTIAL, not
a sign-off)::

   PASS  parasitics   3 of 3 items passed, 174 s
   FAIL  electrical   6 of 13 items passed, 175 s
         fail slew/func/SS: 6 pins over; worst hold_delay_3773/A 0.4727 ns (at most 0.32)
         fail port_buffers: 920 ports meet logic with no buffer or pad between: mem_rsp_data[1022], ...
   FAIL  slack        33 of 36 items passed, 175 s
         fail setup/func/SS: -0.06105 ns (at least 0), u_registers.port_delay[51]$_SDFFE_PN0P_/QN to u_tile_7/port_delay[51]; 30 of 18288 endpoints miss
         fail hold/func/FF: -0.010754 ns (at least 0), ... to u_schedule_table.gen_slot[12].gen_stage[14].memory[0]$_DFF_P_/SI; 3 of 18285 endpoints miss
   PASS  power        4 of 4 items passed, 265 s
   PASS  ir           2 of 2 items passed, 582 s

Against the block at 0.35 before its ECO, setup is 23 ps worse (-61.1 ps
against -37.7, on 30 endpoints against 28) and hold much better (3
endpoints to -10.8 ps against 296 to -28.7 ps). The IR check's worst drop
was 7.23 mV on VDD (1.03% of 0.7 V) and 6.31 mV on VSS (0.90%), against the
top's share of 1.6%.

The ECO stage on this block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's recipe then ran on it under variant ``ecq`` (fourteen threads,
from 01:11 UTC). Before its edits its view read setup -61.05 ps and hold
-10.75 ps. It buffered 920 ports, cut 22 entry clock nets over 62 ps at SS
in halves (worst flop clock slew then 38.4 ps on the kept nets and 9.8 ps
on the new ones, at SS on placement estimates) and split 67 data nets over
280 ps. Setup repair met its 5 ps margin on every endpoint (+5.04 ps), and
hold repair took 306 endpoints from -10.75 ps to +6.02 ps; 1,322 cells
changed in all (2,081 on the block at 0.35). Its fresh global route had no
overflow after 3 extra iterations (20 at 0.35), and its detailed route
fell to 0 violations after 10 passes (23,006, 6,581, 5,509, 350, 104, 67,
32, 17, 17 and 0; 59 minutes; the last 67 in x 300 to 350 um, y 25 to
50 um, beside the table's clock gates). On the routed extraction its
threshold voltage pass then read setup -46.41 ps and hold +4.88 ps, swapped
6 clock drivers over 62 ps and 163 cells on 31 setup paths under 5 ps to SL,
then 7 drivers of nets over the slew limit, and undid none for hold: setup
+6.31 ps and hold +2.27 ps after it, in its own view.

The stage's database was taken as variant ``eco`` (results, logs and
reports copied, its constraints as ``6_final.sdc``, the grid step's
``bumps.txt``), and the flow's report and GDS steps ran on it. A run of
the parasitics, slack and electrical checks on it
(``build/signoff/lmx_fabric_eco_partial``, fourteen threads; SIGNOFF
PARTIAL, not a sign-off)::

   PASS  parasitics   3 of 3 items passed, 129 s
   FAIL  electrical   7 of 14 items passed, 130 s
         fail pending/port_buffers: nothing fails under the pending row lmx_fabric:electrical:port_buffers: remove the row
         fail slew/func/SS: 4 pins over; worst _29711_/A1 0.3584 ns (at most 0.32), place15418/A 0.3229 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst _29711_/A1 0.3351 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst _29711_/A1 0.323 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 130 s
         fail pending/setup/*: nothing fails under the pending row lmx_fabric:slack:setup/*: remove the row
         fail pending/hold/*: nothing fails under the pending row lmx_fabric:slack:hold/*: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.005599 hold_slack_ns=0.00227

So setup (+5.6 ps at SS) and hold (+2.3 ps at FF) are met in both modes at
every corner, and every port is buffered; the pending rows of setup, hold
and port buffers are gone. Four slew pins stay over 320 ps at SS, the worst
358.4 ps; no repair of them has run.

``.ci/run`` in a clean clone of commit ``da36355`` with an empty HOME:
``ci: 10 passed, 0 failed``.

Full sign-off run and the project's checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lmx_fabric.toml -j 14 --out build/signoff/lmx_fabric``
then ran on the same database (from 02:32 UTC, on the work tree of commit
``7c34cdb``, whose pending rows still held setup, hold, port buffers, drc,
routing and lvs). Every group that fails on a real check is listed; the
others failed only on a pending row that nothing failed under any more:

::

   PASS  lock, size, placement, structure, design, crossings, equiv, bench,
         parasitics, corners, coverage, grid, macros, rtl, gatesim, power, ir, mutants
   FAIL  electrical   7 of 14 items passed, 168 s
           fail slew/func/SS: 4 pins over; worst _29711_/A1 0.3584 ns (at most 0.32), place15418/A 0.3229 ns (at most 0.32)
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  slack        36 of 38 items passed, 170 s
           fail pending/setup/*, pending/hold/*: nothing fails under the pending row ...: remove the row
   FAIL  lvs          7 of 8 items passed, 652 s
           fail pending/gds/wires: nothing fails under the pending row ...: remove the row
   FAIL  routing      6 of 7 items passed, 729 s
           fail pending/*: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 4 items passed, 1521 s
           fail pending/*: nothing fails under the pending row ...: remove the row

The run ended at 03:32 UTC::

   FAIL  clocks       16 of 17 items passed, 3355 s
           fail pending/slew/*: nothing fails under the pending row lmx_fabric:clocks:slew/*: remove the row
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 5413, recorded as 5970.3 (within 119)
           fail setup_slack_ns: 0.005599, recorded as -0.89248 (within 0.0188)
   SIGNOFF FAIL lmx_fabric (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical, record

The clocks group reads a worst clock slew of 53.9 ps at TT (at most 60)
after the ECO's split of the 22 slow entry nets, so its pending row is gone
as well. The record group compares with the figures recorded from the old
RTL's re-placed block (``--record`` on commit ``dcf3118``); they are to be
recorded again by the first full run of this block that passes. So DRC,
LVS, routing, clocks, IR (7.29 mV on VDD, 1.04% of 0.7 V; 6.46 mV on VSS,
0.92%) and every function check pass on this database,
and those pending rows are gone. The 4 slew pins are the one electrical
miss: ``_29711_/A1`` sits on a net that a BUFx3 (``place15416``) drives,
``place15418/A`` and ``place15224/A`` on buffer chains of the placement
step's repair, and ``_29753_/D`` on a tile output (``tile_memory_error[102]``). Each
needs a stronger driver or a buffer, so a change to the routing; none was
made in this session.

The project's own checks on the same database and the sign-off parasitics
of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``scripts/flat_timing.sh``)
     - 6 of 6 sessions fail. Setup -63.70 ps at SS in func (115
       endpoints; ``mem_rsp_valid[29]`` through top buffers and a hold cell
       inside ``u_tile_7`` to its port flop, which the flat tree clocks at
       567.0 ps against the port budget's reference at 624.5 ps); +53.28
       ps at TT, +119.28 ps at FF. Hold +25.51 ps at SS, +16.63 ps at TT,
       -3.29 ps at FF (92 memory response data inputs of ``u_tile_7``).
       Skew 83.12 ps at SS, 72.60 at TT, 73.08 at FF (at most 100). The
       5 slew pins of sign-off's electrical group (4 at SS) in every
       session.
   * - Flat IR (``scripts/flat_ir.py``, the full block run and the tile's
       run)
     - pass: worst 1.392% of 0.7 V at the virus power (1.739% at 1.25
       times), every tile instance and rail within 2.4%
   * - Scan shift (``tests/scan_shift/run.sh fabric``)
     - pass: 9 chains, 8 of 5,617 or 5,618 flops and the ring chain of
       76, 45,019 scan flops (226 s)
