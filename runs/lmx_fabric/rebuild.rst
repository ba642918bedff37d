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
