Block clock balance
===================

The block run ``c35a`` missed setup by 205 ps at sign-off, from the valid
inputs to the tiles. The path report showed why most of it was the clock and
not the wire. The input delay counts from a register of the top near the
mean arrival, and that register was clocked at 776 ps, while the tile's pin
saw the clock at 344 ps. With the tile's insertion delay of 238 ps (the mean
of its view's clock tree paths at SS) the tiles' registers ran about 190 ps
ahead of the top's:

::

   0.7756 ^ u_schedule_table.table_valid[38]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   1.1556 v input external delay
   ...
   1.2847 ^ u_tile_7/clk (lmx_tile)        (941 ps later edge)

The tree builder had put 114 delay buffers in front of the register tree to
balance it against the tiles, since with the platform's clock wire estimate
of 51 ohm/um the long branches to the tiles looked slow. The trials below
ran the tree step alone on the placement of ``c35a`` (tile views of commit
``30212e0``) and measured arrivals at SS with clock wires estimated as M5.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Tile pins (ps)
     - Table flops (ps)
     - Other flops (ps)
     - Outcome
   * - ``c35a``
     - committed flow
     - 355 to 418
     - 739
     - 713
     - tiles' registers about 90 ps early in this estimate, 190 ps at
       sign-off
   * - ``k1``
     - clock gates taken off the net for the tree, then hung on the register
       tree
     - 218 to 344
     - 810
     - 619
     - tiles 125 ps apart, gates late; dropped
   * - ``k2``
     - ICGx3 for the table's gates, tree built with M5 clock wires
     - 355 to 393
     - 664
     - 689
     - tiles' registers about 65 ps early
   * - ``k4``
     - ``k2`` and a BUFx24 chain before each tile pin
     - 505 to 537
     - 664
     - 689
     - 32 setup misses at -33.8 ps before repair

Aiming the chains 80 ps late, to allow for the difference between this
estimate and the routed block, was tried on a full placement (variant
``r1``): hold repair after the tree then met 7,176 misses at the tiles'
inputs (-76 ps) and stopped at -49 ps with 12 buffers a minute. With the
chains aimed at the estimate itself (``r2``) the tree step ended at -47.9 ps
on 129 endpoints after repair and hold closed at +10 ps; the old flow ended
that step at -114.7 ps on 256 endpoints. At global route ``r2`` ended at
-97.0 ps (145 endpoints) against -168.9 ps (738) for ``c35a``.

The flow now balances the chains again before its global route, on the
parasitics of a first global route (variant ``r4``, 229 s). There the top's
registers averaged 719 ps and the tile pins lay at 451 to 507 ps against
481 ps wanted, so one stage was added on tiles 4, 6 and 7. The block's run
on this flow is recorded in ``signoff.rst``.

What is left is the valid wire. On ``r2`` after the tree, ``st_req_valid[7]``
took 259 ps from the block pin to tile 0 and ``mem_rsp_valid[22]`` 251 ps,
against the plan's 200 ps, and the north row left ``mem_rsp_valid`` with
510 ps of slew at the tile pin, which the tile's view answers with 55 ps of
setup time. Buffering every top net to 100 ps of slew after the tree
(variant ``r3``) added 8,122 buffers and ended at -60.7 ps, so it was not
kept.
