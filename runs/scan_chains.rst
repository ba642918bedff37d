Scan chains and clock gates
===========================

The test team gets one scan chain description for each level, written by
``flow/scripts/scan_chains.py`` from the level's database or gate netlist.
It is a JSON file whose first line is its ``generated`` key, which names the
generator, the source and the commit. Each chain gives its ``scan_in`` and
``scan_out`` ports, its clock, its length, whether it inverts, and its flops
from ``scan_in`` to ``scan_out``, each with its clock and the clock gate
that clocks it (``null`` on the free clock). A flop in a tile is named
``u_tile_N/`` followed by its name in the tile. The block's chains are
expanded through the tile's description, so the tile's file must be written
first. ``make scan-chains`` writes both::

    make scan-chains SCAN_TILE_DB=... SCAN_BLOCK_DB=... SCAN_CHAINS=...

The generator fails, and writes no file, when a chain is broken (a scan
load other than exactly one ``SI`` after a flop, a chain that ends at
another chain's ``scan_out``, or a flop that is on no chain), when a chain
mixes clocks, when the chains of one clock are more than 10% apart (longest
less shortest, over the longest), when a flop's ``SE`` or a clock gate's test
enable is not ``scan_enable``, or when a flop other than a reset
synchroniser is not a scan flop. The 10% rule is the plan's (Building the
tile, Checks, and Scan at the top). The ring chain is alone on ``ring_clk``
and is held to no balance.

The run
-------

Both files were written on the working tree over commit ``37ac38b`` from
the landed databases, on one thread::

    make scan-chains
    # tile:  build/lmx_tile/results/asap7/lmx_tile/eco/6_final.odb
    #        (the ECO tile that commit 604053a signed off)
    # block: build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb
    #        (the block run of commit 90e0d0a, on the views of that tile)

The tile took 3 s and the block 5 s. The same figures come out of the tile
netlist written from the tile database and out of the block's
``6_final.v``, read with the kit's LEFs and the tile abstract.

Tile chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverts
     - Clock gates on the chain
     - Changes of clock gate
   * - 0
     - 648
     - no
     - 38
     - 56
   * - 1
     - 638
     - no
     - 40
     - 60
   * - 2
     - 632
     - no
     - 41
     - 58
   * - 3
     - 636
     - no
     - 37
     - 59
   * - 4
     - 651
     - yes
     - 38
     - 61
   * - 5
     - 629
     - yes
     - 38
     - 57
   * - 6
     - 645
     - yes
     - 38
     - 56
   * - 7
     - 626
     - no
     - 34
     - 53

The eight chains hold all 5,105 scan flops on ``clk``, from 626 to 651
flops, a spread of 3.8%. Every link runs from ``QN`` to ``SI`` and no
inverter lies on a link, so a chain of odd length inverts and one of even
length does not.

Block chains
------------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Of them in the top
     - Inverts
   * - 0
     - ``clk``
     - 5,591
     - 407
     - yes
   * - 1
     - ``clk``
     - 5,591
     - 487
     - yes
   * - 2
     - ``clk``
     - 5,590
     - 534
     - no
   * - 3
     - ``clk``
     - 5,591
     - 503
     - yes
   * - 4
     - ``clk``
     - 5,591
     - 383
     - yes
   * - 5
     - ``clk``
     - 5,590
     - 558
     - no
   * - 6
     - ``clk``
     - 5,591
     - 431
     - yes
   * - 7
     - ``clk``
     - 5,590
     - 582
     - no
   * - 8
     - ``ring_clk``
     - 76
     - 76
     - no

Chains 0 to 3 run through tiles 0 to 7 and chains 4 to 7 through tiles 7 to
0, each through the tile chain of its own number. The core chains are
5,590 and 5,591 flops long, a spread of 0.02%. The block holds 44,801 scan
flops (8 x 5,105 in the tiles and 3,961 in the top). The four flops of the
two reset synchronisers (``DFFASRHQNx1``) are not scanned and are listed in
the description.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock gates
     - Gated scan flops
     - Scan flops on the free clock
   * - Tile
     - 304
     - 4,320
     - 785
   * - Top of the block
     - 256
     - 1,792
     - 2,169
   * - Block with its eight tiles
     - 2,688
     - 36,352
     - 8,449

Every gate is an ``ICG`` cell clocked straight from the tree of ``clk``,
with no gate behind another, and clocks at least one scan flop. The test
enable (``SE``) of all 304 gates of the tile and all 256 of the top is
driven from ``scan_enable`` through buffers only, and the ``scan_enable``
pin of each of the eight tiles is driven the same way.

Checks seen to fail
-------------------

In a copy of the tile netlist, the ``SI`` connections of the 1,001st and
3,001st scan flops were swapped (``_03170_`` and ``_04467_``)::

    scan_chains: FAIL  every chain runs from its scan_in to its scan_out: chain 0 reaches scan_out[5] after 240 flops (req_ingress_select_q[17]$_DFF_P_); chain 5 reaches scan_out[0] after 1037 flops (req_egress_enable_q[4]$_DFF_P_)
    scan_chains: FAIL  chains on clk within 10% of the longest: 240 to 1037 flops, spread 76.9%
    scan_chains: FAIL, 2 checks failed, no description written

The same swap in a copy of the block's ``6_final.v`` broke chains 6 and 7
(5,802 and 5,379 flops, each ending at the other's ``scan_out``). With the
test enable of ``g_memory_request[0].u_port.u_clock_gate.u_icg`` moved to a
flop's output in a copy of the tile netlist::

    scan_chains: FAIL  test enable (SE) of every clock gate driven by scan_enable: 1 not, g_memory_request[0].u_port.u_clock_gate.u_icg (rsp_ingress_select_q[43]$_DFF_P_/QN)

Each run exited with 1.

Views agreement
---------------

``flow/scripts/check_views.py`` (``make check-views VIEWS_DIR=...``) reads a
views folder and compares the abstract's pins with the Liberty of each
corner, the netlist's ports, the SDC's port references, the SPEF's ports
and the DEF's pins, names and directions. It also holds the DEF's
``DIEAREA`` to the abstract's ``SIZE``, each Liberty's library name and
nominal conditions to the kit's library of the same corner, the SDC's
instance references and the SPEF's nets and instances to the netlist, the
GDS's top cell and extent to the die, the bump map's rails and places to the
supply pins and the die, and the scan description's ports to the abstract.
A missing view fails.

On the block's current views, written from the base database by ``make -f
flow/lmx_fabric/Makefile views``, every present view agrees: 10,525 signal pins and ``VDD`` and
``VSS`` in the abstract and in all three Liberty files, 10,525 ports in the
netlist, the SDC and the SPEF, and SS, TT and FF at the kit's 0.63 V and
100 C, 0.70 V and 25 C, and 0.77 V and 0 C. The check still fails, because
the folder has no DEF, GDS, bump map or scan description::

    check_views: FAIL  every view present: missing def, gds, bumps, scan

A scratch copy that added the block's routed ``6_final.def`` and
``6_final.gds``, the description above and a bump map typed from the
integration notes (14 columns by 3 rows) passed every check in 12 s. The
same copy with ``scan_out[3]`` taken out of the abstract failed nine
checks, among them::

    check_views: FAIL  SS pins against the abstract: 10527 pins, extra scan_out[3]
    check_views: FAIL  lmx_fabric.v ports against the abstract's signal pins: 10525 ports, extra scan_out[3]
    check_views: FAIL  lmx_fabric.def pins against the abstract: 10527 pins, extra scan_out[3]

Not run
-------

The shift simulation was not run on these databases, so the lengths above
rest on the netlist trace alone. The views folder holds one SPEF for all
corners and one SDC, and the check accepts both. It does not yet ask for a
SPEF per corner or an SDC per mode.
