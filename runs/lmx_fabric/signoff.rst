Block sign-off run
==================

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
