Tile placement
==============

The tile was taken through synthesis, the floorplan with the scan-flop swap,
and placement by ``make tile-place`` on four threads, at ``MIDDLE_COUNT`` 4.

First placement
---------------

The first placement (commit ``5ce3cd8``) met timing at SS with +33 ps of
worst setup slack. The five worst paths all started at ``rst_n`` (550 ps of
input delay) and ended at lane clock-gate enables and valid registers, five
cells deep, because every lane's load enable is ``valid_in & rst_n`` so that a
core reset never loads a port's data register. The fan-out of ``rst_n`` to
352 valid registers and 304 clock gates took the whole tile share of the
cycle.

The tile now registers ``rst_n`` once and drives its lanes from that register
(commit ``7844df7``). The reset still asserts on a clock edge, which is what
the masking needs, and its fan-out has a whole cycle. The block top no longer
needs its own register for the tiles' reset, so the valid outputs still go low
by the second edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With the local reset register
   * - Worst setup slack at SS (flow constraints)
     - +33 ps
     - +81 ps
   * - Worst setup slack at SS, ``scan_enable`` held low
     - not measured
     - +88 ps
   * - Cells after synthesis
     - 25,888
     - 25,902
   * - Cell area after placement
     - 3,789 um2
     - 3,818 um2
   * - Utilization after placement
     - 53%
     - 53%

With the flow's constraints the worst endpoints are now the scan enable pins
of the memory-port registers, because the flow leaves ``scan_enable`` free at
the functional period so that repair also sees the shift paths
(``placed_endpoints_flow.txt``). With ``scan_enable`` held low, as the
functional sign-off mode holds it, the worst path is a parity error flag to
its output port, with +88 ps (``placed_paths_func.txt``, written by
``flow/scripts/report_placed_paths.tcl``). Register-to-register paths inside
the tile have more than 300 ps to spare.

The placed database first failed the project's floorplan check: 5,182 supply
pins of the buffers that placement repair adds were on no net. A
``global_connect`` after detailed placement fixed it, and the check passes 31
of 31 items (``make check-floorplan``).

Clock tree trial
----------------

One trial of the stock clock tree builder, with the constraints read again
after the tree, repaired setup to about 0 ps and left hold at -41 ps at the
``SI`` and ``D`` pins of the south-edge control registers, after about 4,000
hold buffers (11.7% more area). A first chain order that ignored which clock
gate drives each flop needed 5,799 hold buffers and stopped at the buffer
limit, so the chains now follow clock-gate groups. The tree gave about 265 ps
of insertion delay at SS and 166 ps of skew between clock-gate and flop clock
pins. This is the starting point of the tile's clock tree work.

Not run: routing, IR drop, and sign-off timing at FF.
