Tile clock tree and global route trial
======================================

The tile was taken on from its placed database (commit ``975185f``) through
the clock tree and into global routing with the stock flow continuation
(``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk``), to
see which classes of problem come next. The run was stopped in global routing.

Clock tree
----------

With the constraints read again after the tree (``flow/lmx_tile/cts.tcl``),
timing repair met setup with +10.1 ps and inserted 4,190 hold buffers (11.9%
more area), and still left hold at -4.5 ps worst and -288.5 ps total, on the
south-edge control registers (``req_egress_select_q``). Their inputs have a
minimum input delay of 0 ps while the clock reaches them about 200 ps late, so
every control input needs a chain of hold buffers. The tile's minimum input
delays should come from the top's real earliest arrival (clock-to-output of
the top's select registers and the spine wire), agreed in both constraint
sets and checked flat.

Global route
------------

The router reported congestion after its first five iterations and did not
converge. After 25 iterations 1,427 places still overflowed, by 3,601 tracks
in all, and every one of them lies within 15 um of the south or north edge
(790 at the south, 637 at the north, none in the middle of the tile). The
offending nets are the port and control nets that run from the pins to their
first registers.

.. list-table::
   :header-rows: 1

   * - Report
     - Places
     - Overflow
     - Horizontal / vertical places
   * - after 5 iterations
     - 1,229
     - 2,822
     - 149 / 1,080
   * - after 25 iterations
     - 1,427
     - 3,601
     - 712 / 715

The edges carry 963 (south) and 928 (north) pins at an average pitch of about
80 nm, and the port registers sit in a band of 52% density right against
them. The vertical resources near the edges are taken by the pins' own
stubs, and the router pushes the overflow into horizontal detours. The next
run should leave a low-density band along both pin edges (a partial placement
blockage) and check the pin order against the register positions, before any
change to the tile's size.

Not reached: detailed routing, parasitics, and every sign-off check of the
routed tile.

A first try at that band, with ``create_blockage -max_density 30`` over 8 um
along each pin edge in a scratch flow variant, stopped in detailed placement
(``DPL-0033``): the legality check flags the tap cells that lie inside the
blockages. The band must leave the tap columns out, or be placed before the
taps are inserted.
