Block rebuild on the 83 um tile
===============================

The block was rebuilt for the closure issue on the RTL of commit ``37ac38b``
(the top's table reads and writes pipelined, the valids off the first rank's
clock gates) and the tile drawn 83.376 x 90.720 um. Two trials judged the
floorplan before the run of record, both on tile views written from the
tile's clock tree step (``make -f flow/lmx_fabric/Makefile tile-views
TILE_STAGE=4_cts``), since the routed tile was not yet there.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``90e0d0a``
     - Now
   * - Tile
     - 76.032 x 99.630 um
     - 83.376 x 90.720 um
   * - Channels
     - 7.920 um
     - 5.040 um
   * - Die
     - 668.928 x 151.740 um, 101,503 um2
     - 708.864 x 142.830 um, 101,247 um2
   * - Aspect
     - 4.41
     - 4.96
   * - Bumps
     - 14 x 3, rails alternating by column
     - 14 x 3, rails alternating along and across the columns
   * - M9 under a column
     - four strips of the column's rail
     - four strips, VDD and VSS interleaved, each pad on its own two

The grid step drew the interleaved strips and checked that no VDD strap
touches a VSS strap, and ``check_power_grid`` passed on both nets. Each of
the 42 bumps feeds eight points in ``bumps.txt``.

Trial t11, placer free
----------------------

Placement on ideal clocks read +98.5 ps of setup at worst (a memory-side
valid into ``u_tile_7``), and the top's own register paths +124 ps and
more. After the clock tree the flow's setup repair ended at -16.2 ps on 25
valid pins and its hold repair at -26.7 ps. Global routing ended with no
overflow (968,593 um, 0 overflow after 8 extra iterations). Its repair took
setup to +11.0 ps on every endpoint; hold repair went from -46.7 ps on 2,381
endpoints to -32.6 ps on one valid pin, ``u_tile_4/mem_rsp_valid[2]``, by its
10th iteration and then ran 620 more without a change, and the step was
stopped there. The bound on hold repair after global routing is now 1,000
iterations.

The tree step's estimate also showed the top's registers spanning 638.7 to
763.1 ps at SS, the error counters and the port delay registers latest, and
the tile chains sized for the least offset from the top's mean at either
corner, which left every tile 11 to 37 ps off at one of them. The chains are
now sized for the least estimated skew at the worse corner, and the top's
tree clusters its sinks by 12 within 20 um as the tile's does.

Trial t11r, schedule region
---------------------------

The schedule table, the select generator, the run control and the start
check (3,630 instances) were put in a region 130 um wide at the middle of the
spine. As a fence the region kept out the buffers that repair puts on its
own nets, and detailed placement failed (DPL-0036). Dropped after global
placement, it left a placement that read -291.3 ps of setup on the table's
row registers and -221.4 ps on the select generator's entry registers,
against +98.5 ps at worst without it. Why global placement did worse with
the region was not examined. The region is not in the flow.

Trial b11, on the routed tile
-----------------------------

Variant ``b11`` (the settings of commit ``f896edf``, with the tile views
written from the routed tile of that build) reached detailed routing in the
session before this rebuild. Its tree step put the top's registers at 601 to
639 ps at SS and estimated 47 to 51 ps of skew for the tile chains; global
routing ended with no overflow, 969,979 um, setup +10.4 ps, and hold
repaired to its margin; the repair after the last incremental route fixed 18
slews. Detailed routing stood at 1,576 violations after its first iteration
when the session stopped, which ended the run and, later, its build folder,
so none of its files remain.

Trial bt, tile views from the tile's tree step
----------------------------------------------

The block was placed on views of the placed tile and taken through its tree
and global route on views of the tile's tree step (``4_cts``), while the tile
was being routed (variant ``bt``, six threads, commit ``4075bbd``). The
spacing rule for long nets with little setup slack
(``runs/lmx_fabric/grt_vs_route.rst``) took 17 nets.

The tree step read the top's registers at 696.0 to 734.2 ps at SS (mean
710.9 ps) and the tile tree at 234.9 to 287.9 ps. The chains came out at one
to three BUFx24 stages, with an estimated skew of 54.0 to 62.2 ps at the
worse corner once rebalanced on global-route parasitics. Setup repair at the
tree step ended at -48.3 ps on 10 valid inputs, and hold repair at -21.2 ps
(-200.5 ps in all) on ``u_tile_4/mem_rsp_valid[6]``. Global routing ended
with no overflow. Its setup repair took every endpoint to +10.15 ps at SS,
and its hold repair stopped at -34.5 ps, 20 ps of it margin, on the same
valid input, where it made no progress over some 2,800 iterations. The run
was stopped there, since the tile views of the tree step clock the tile
later than the routed tile (the sign-off tool's notes on closing), and the block is built
on the routed tile's views.

Rebuild on the routed tile
--------------------------

The block was placed on views of the placed tile (``make -f
flow/lmx_fabric/Makefile place``, six threads) while the tile was routed,
and built from its tree step on views of the routed tile (eight threads).
Those views were first written with the tile constraints' driving cells,
which ``set_drive 0`` does not remove: the clock port's BUFx4 then added
22 ps at SS and 9.5 ps at FF to the tile's clock tree path (221.9 against
199.7 ps, 136.6 against 127.1 ps). The tree step had run on them and was
run again on the corrected views (commit ``ec0f2dc``).

.. list-table::
   :header-rows: 1

   * - Tree step estimate
     - Views with driving cell
     - Corrected views
   * - Top registers at SS
     - 672.1 to 710.4 ps
     - 648.0 to 686.5 ps
   * - Tile tree at SS
     - 221.9 to 274.4 ps
     - 199.7 to 250.9 ps
   * - Tile chains, estimated skew at the worse corner
     - 52.5 to 72.9 ps
     - 51.2 to 72.5 ps at the tree step, 51.2 to 54.1 ps after the
       rebalance on global-route parasitics
   * - Setup after repair at the tree step
     - -29.5 ps (7 valid inputs)
     - -46.3 ps (9 valid inputs)
   * - Hold after repair at the tree step
     - -17.0 ps against a 20 ps margin
     - -22.0 ps against a 20 ps margin

The first global route on the corrected views ended with no overflow and
repaired setup to +10.18 ps at SS. Its hold repair then found 3,173
endpoints under its 20 ps margin, took the total from -167.8 to -83.8 ps in
30 iterations, and stayed at -35.9 ps on ``u_tile_4/mem_rsp_valid[4]`` for
the next 570, resizing cells without a gain. That valid input lies next to
its block pin. It was stopped, and the global route step now puts a delay
cell in front of each tile input that misses hold outright, round by round
until it reaches the repair's margin, where its setup slack exceeds 40 ps
(``flow/lmx_fabric/tile_input_hold.tcl``), before hold repair runs.

With the delay cells in place, global routing (commit ``e791aa3``, eight
threads, 66 minutes) ended as follows.

.. list-table::
   :header-rows: 1

   * - Global route step
     - Figure
   * - Overflow
     - 0
   * - Long nets with the spacing rule
     - 11
   * - Setup after repair at SS
     - +10.18 ps, no endpoint under the 10 ps margin
   * - Delay cells before hold repair
     - 23 on 6 tile inputs, in 6 rounds
   * - Hold after repair at FF
     - +2.29 ps at ``u_tile_3/mem_rsp_valid[15]``, with 1,385 hold buffers
       (3,168 endpoints started under the 20 ps margin)
   * - Delay cells after the last repair
     - 2, at 2 tile inputs under 5 ps

Hold repair took about 45 of the step's 66 minutes, working the endpoints
between 0 and 20 ps up to the margin.

Detailed routing (eight threads, 65 minutes) went from 25,442 violations
after its first pass to 6,548, 5,198, 451, 88, 47, 42, 41 and 41, then two
slower "stubborn tiles" passes of about 25 minutes each ended at 6 and 0.
At 41 the violations were 31 shorts and 6 spacing errors on M3, 2 on M5,
one V6 cut spacing and one M7 spacing error; where they lay was not read.
The finish step extracted the block, and ``do-gds`` streamed it afterwards,
since the flow's ``do-finish`` target leaves the GDS out.

The first detailed route attempt ran global routing a second time, since
the flow's ``do-route`` target includes it; it was stopped, and
``make signoff`` now runs ``do-cts do-route do-finish do-gds``.
