Placed cells by class
=====================

The specification puts the block at about 207,000 placed cells: eight tiles
of about 24,000 cells and a top of about 15,000. The routed block of commit
``90e0d0a`` holds 282,440 cells flat, without fill, decap and tap cells (the
count behind the SLVT share in ``check_block.py``). This record splits that
count by class for the tile of record (the ECO tile of commit ``9653a5d``,
``build/lmx_tile/results/asap7/lmx_tile/eco/6_final.odb``) and the block of
record (``build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb``), and
finds where the excess comes from. The count ran with:

::

   openroad -python -threads 2 flow/scripts/cell_classes.py \
     --tile build/lmx_tile/results/asap7/lmx_tile/eco/6_final.odb \
     --block build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb

It takes about 10 s. Given the tile's database as the block, it stops with
``FAIL no tile instance in the block``, and with one hold buffer renamed in
a copy of the tile it stops with ``FAIL 1 tile cells unattributed``.

Method
------

The script reads both databases and gives every instance one class. Tile
instances, fill and decap cells (``CORE_SPACER``), tap and end cells, and
the clock gates (``ICG*``, instantiated in the RTL) are known by their
master. The cells that the tools and flow scripts add are known by name:

.. list-table::
   :header-rows: 1

   * - Name
     - Added by
     - Class
   * - ``clkbuf_``, ``clkload``, ``delaybuf_``
     - clock tree builder
     - clock tree
   * - ``entry_clock_buffer_``, ``table_clock_delay_``, ``tile_clock_delay_``
     - the block's clock hooks
     - clock tree
   * - ``hold``
     - hold repair
     - hold buffer
   * - ``input``, ``output``
     - port buffering in placement
     - port buffer
   * - ``place``, ``wire``, ``load_slew``, ``max_length``
     - ``repair_design``
     - repeater
   * - ``rebuffer``, ``clone``, ``split``
     - ``repair_timing``
     - repeater
   * - ``scan_out_buffer_``
     - scan stitch
     - scan-path buffer

Every other cell must carry a synthesis name (``_N_``, or a name with ``$``
or ``.``) and counts as logic, unless it is a buffer on a clock net. Any
other name fails the count.

An added buffer whose loads, followed through buffers and inverters, are
all scan inputs (``SI``, a ``scan_out`` port or a tile's ``scan_in``) counts
as a scan-path buffer, whatever added it. The remaining hold buffers are
split by the path they sit on, traced back to the first driver that is not a
buffer. The stage logs agree with the names where their messages count
reliably. For example, placement inserted 1,202 input and 672 output buffers
in the tile (``RSZ-0027``, ``RSZ-0028`` in ``3_3_place_gp.log``), all of
which remain, and 5,836 and 4,685 at the top, of which 5,820 and 4,681
remain. The hold repair message does not. The tile's tree step logs
``Inserted 10 hold buffers`` while its table shows the area growing by 5.8%,
and the tile holds 2,475 hold buffers. The count therefore rests on the
names.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Tile
     - Top
     - Flat (8 tiles and top)
   * - Logic (synthesised)
     - 23,606
     - 18,603
     - 207,451
   * - Clock gates
     - 304
     - 256
     - 2,688
   * - Clock tree buffers and dummy loads
     - 1,361
     - 1,107
     - 11,995
   * - Hold buffers, off the scan paths
     - 2,019
     - 3,578
     - 19,730
   * - Port buffers
     - 1,874
     - 10,493
     - 25,485
   * - Repeaters from ``repair_design``
     - 744
     - 2,738
     - 8,690
   * - Repeaters from ``repair_timing``
     - 56
     - 116
     - 564
   * - Scan-path buffers
     - 464
     - 2,125
     - 5,837
   * - **Placed, without physical cells**
     - **30,428**
     - **39,016**
     - **282,440**
   * - Fill
     - 15,524
     - 24,453
     - 148,645
   * - Decap
     - 13,967
     - 100,430
     - 212,166
   * - Tap and end cells
     - 1,085
     - 2,827
     - 11,507

Of the scan-path buffers, 456 in the tile and 2,057 at the top are hold
buffers, 67 at the top are port buffers and repeaters, and 8 in the tile
and 1 at the top are the stitch's own output buffers. With them, the flat
block holds 25,435 hold buffers. The clock tree of the tile is 1,056 buffers, 298 dummy loads and 7 delay buffers. That of
the top is 193 buffers, 378 dummy loads, 118 delay buffers, 256 buffers under
the table's clock gates, 125 table balance stages and 37 tile delay chain
stages.

Where the excess comes from
---------------------------

Logic is on plan. The flat block holds 207,451 synthesised cells, with the
tile under its estimate (23,606 against about 24,000) and the top over it
(18,603 against about 15,000). The planned
figure counted synthesised cells alone, so the whole excess of 75,440 is
cells that implementation added:

.. list-table::
   :header-rows: 1

   * - Added by
     - Flat
     - Share of the excess
   * - Port buffers (tile 14,992, top 10,493)
     - 25,485
     - 34%
   * - Hold buffers, scan paths included
     - 25,435
     - 34%
   * - Clock trees and clock gates
     - 14,683
     - 19%
   * - Repeaters, and port and stitch buffers on the scan paths
     - 9,386
     - 12%
   * - Logic over the estimate
     - 451
     - 1%

Most hold buffers sit on input paths. Inside each tile, 1,803 of the 2,019
hold buffers off the scan paths start at an input pin, and the top adds
2,876 more on paths into the tile inputs:

.. list-table::
   :header-rows: 1

   * - Hold buffers by source
     - Tile
     - Top
     - Flat
   * - ``mem_rsp_data``, ``mem_rsp_parity``
     - 1,052
     - 2,386
     - 10,802
   * - ``st_req_data``, ``st_req_parity``
     - 252
     - 331
     - 2,347
   * - Selects, enables and ``port_delay``
     - 426
     - 0
     - 3,408
   * - Valids
     - 64
     - 87
     - 599
   * - ``scan_enable``, ``rst_n``
     - 9
     - 0
     - 72
   * - Registers, logic and tile outputs
     - 216
     - 774
     - 2,502

The tile counts its port budgets from the mean clock arrival at its
registers, with a minimum input delay of 0 ps on data and 20 ps on the
controls, and its own tree spans 205 to 269 ps. Every register clocked
later than the mean needs hold buffers for the difference, its hold time,
8 ps of uncertainty and the flow's 10 ps margin, less the delay of its
input buffer and wire. That comes to about 1.8 buffers for each of the
tile's 512 ``mem_rsp_data`` bits. At the top, the same data paths are padded again to
meet the tile views' hold values, and how much depends on the tile:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - Hold buffers on the top's paths into it
     - 387
     - 266
     - 241
     - 321
     - 419
     - 755
     - 741
     - 362

A buffer shared by several tile pins is counted once for each pin here, so
the row adds up to 3,492 against 2,876 cells. Tiles 5 and 6 take three times
what tile 2 takes, which points to skew at FF between the tiles and the
top's registers (design review, T2) rather than to a budget.

The scan chains are the other large share. A link from one clock gate's
flops to another's sees the skew between the two branches:

.. list-table::
   :header-rows: 1

   * - Scan links
     - Tile
     - Top
   * - Within one clock gate, or both on the free clock
     - 4,637 (107 with hold buffers, 108 buffers)
     - 2,230 (849, 856)
   * - Across clock gates
     - 460 (310, 344)
     - 1,722 (1,521, 1,669)
   * - From a scan port
     - 8 (8, 14)
     - 1 (1, 2)

The tile's stitch keeps each gate's flops together, but makes every flop on
the free clock a group of its own, so the chains still cross between
branches 460 times. The top's stitch takes every flop (or synchroniser pair)
as a unit of its own, because the flops of one table entry lie spread along
the spine and keeping them together would triple the chain wire. Hold repair covers the skew
instead, at 1,669 buffers on 1,722 crossings.

Causes that can be fixed
------------------------

The figures below are estimates from this count. None of the changes has
been built.

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - Cells, flat
   * - The top's output ports are buffered again behind the tiles' own output
       buffers, and each block pin lies over its tile pin
     - ``export BUFFER_PORTS_ARGS = -inputs`` in ``flow/lmx_fabric/config.mk``
       (placement). The top's input buffers stay, since the top's hold at the
       tile inputs counts on their delay.
     - up to 4,681 fewer, less what ``repair_design`` adds back
   * - The top's chains ignore clock gates (chain order)
     - Stitch the table's flops by clock gate in
       ``flow/lmx_fabric/scan_stitch.tcl``, once the table is placed as a
       designed region with each entry's 7 flops beside their gate, so that
       the chain wire does not grow. About 256 to 512 crossings remain.
     - about 1,200 to 1,400 of the 1,669
   * - Tiles clocked late or early at FF (skew), and the port budgets'
       reference register chosen at the tree step
     - Size the tile delay chains against both corners
       (``flow/lmx_fabric/tile_clock_balance.tcl``) and choose the reference
       register per corner in the tree step, as the ECO stage does
       (``flow/lmx_fabric/cts.tcl``)
     - about 1,500, if every tile came to the 241 pin chains of ``u_tile_2``
   * - Tile chains cross branches in location order (chain order)
     - Group the tile's free-clock flops by placement as the gated ones are
       (``flow/scripts/scan_stitch.tcl``), and cross between groups in the
       order of falling clock arrival, where a link never needs hold delay.
       The arrivals are known only after the tree, so the links between
       groups would be chosen again there.
     - up to 2,752 (344 for each tile); the extra wire is not measured
   * - The tile's registers spread about its mean arrival (skew)
     - A tighter tile tree. The 0 ps and 20 ps minimum input delays stay.
     - part of the 14,424 on the tiles' input paths, not estimated

Together these come to about 10,000 cells, which would leave about 272,000.
The rest is the cost of the hierarchy as built. Each tile keeps its port
buffers, since each pin then presents one small load to the top's long
select nets, and the clock trees, the repeaters and the hold buffers that
the budgets need stay.

Not checked
-----------

The clock tree builder's 2,762 dummy loads were not examined. The savings
above are estimates from this count, and none of the changes has been run.
