Project checks on the routed design
===================================

ECO database of the re-placed block
-----------------------------------

Flat timing ran on the ECO stage's database (``runs/lmx_fabric/eco.rst``,
318 route violations left) with the extraction of its sign-off run
(``build/signoff/lmx_fabric``) and the rebuilt tile's, on the work tree of
commit ``dcf3118``: ``bash scripts/flat_timing.sh --out
build/flat_timing_eco_ss --corners SS`` beside ``bash scripts/flat_timing.sh
--out build/flat_timing_eco_ff --corners "FF TT"`` (about 3.5 minutes a
corner and mode).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Slew pins
     - Skew (ps)
   * - SS, func
     - -926.18 (305 endpoints)
     - +25.50
     - 124 (worst 2,169.4 ps at ``rebuffer19227/A``)
     - 94.25, pass
   * - SS, shift
     - +7,165.95
     - +25.50
     - 124
     - 94.25, pass
   * - TT, func
     - -654.21 (72)
     - +15.98
     - 86
     - 98.62, pass
   * - TT, shift
     - +7,338.57
     - +15.98
     - 86
     - 98.62, pass
   * - FF, func
     - -502.19 (50)
     - -4.81 (35 endpoints)
     - 76
     - 99.05, pass
   * - FF, shift
     - +7,443.44
     - -4.81 (35)
     - 76
     - 99.05, pass

Every driver was annotated and every flop clocked. The skew now passes at
every corner: the ECO took the delay cell off ``u_tile_2/clk`` (181.6 ps at
SS before). Hold at FF went from -33.2 ps on 2,259 endpoints to -4.8 ps on
35. The setup and slew misses are the ECO's hold buffers on long memory
response valid nets (``signoff/pending``), as in the block's own sign-off
run.

Re-placed block before its ECO stage
------------------------------------

These checks ran on the re-placed block as routed
(``runs/lmx_fabric/replace.rst``), with the extraction of its sign-off run
(``build/signoff/lmx_fabric_base``) and the rebuilt tile's, on commit
``1cc5f22``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat IR (``python3 scripts/flat_ir.py --top-run
       build/signoff/lmx_fabric_base --tile-run build/signoff/lmx_tile``)
     - pass, 0 of 16 instance rails failed: worst 1.727% of 0.7 V at the
       virus power (VSS of ``u_tile_5``, top 1.044% and tile 0.683%), and
       2.159% at 1.25 times, against 2.4%; the block drew 379 mW. On the
       block of ``90e0d0a`` the worst was 3.17%.
   * - Flat timing, func and shift (``bash scripts/flat_timing.sh
       --top-netlist build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.v
       --top-spef build/signoff/lmx_fabric_base/parasitics/CORNER.spef
       --out build/flat_timing_base --corners CORNER``, SS and FF side by
       side)
     - fail. SS: setup -87.9 ps (106 endpoints), hold -18.2 ps (54), 17
       pins over the slew limit (443.3 ps at ``u_tile_7/input611/A``),
       skew 181.6 ps. FF: setup +123.6 ps, hold -33.2 ps (2,259 endpoints),
       4 slew pins, skew 108.5 ps. Every driver annotated. Shift mode reads
       the same hold, slew and skew, and passes setup.
   * - Scan chains, block (``make scan-chains
       SCAN_BLOCK_DB=build/lmx_fabric/results/asap7/lmx_fabric/base/6_final.odb
       SCAN_CHAINS=build/scan_chains_base``)
     - pass, every check of both levels: 9 chains of 45,018 flops, the 8
       on ``clk`` of 5,617 to 5,618 flops (spread 0.0%) and the ``ring_clk``
       chain of 76; every clock gate's test enable driven by
       ``scan_enable``
   * - Scan shift, block (``FABRIC_RESULTS=build/lmx_fabric/results/asap7/lmx_fabric/base
       bash tests/scan_shift/run.sh fabric``)
     - pass: every one of the 9 chains shifts its pattern at its expected
       length (352 s); chains 4 to 7 failed on the rebuilt block, whose
       ``scan_out`` ports had two drivers

The skew comes from a delay cell that the flow's tile-input hold mending
put in front of ``u_tile_2/clk``: the tile's clock pin reads 192 ps of
slew and arrives at 561.1 ps at SS in sign-off, and that tile's registers
are clocked up to 181.6 ps after the table's earliest. The mending now
leaves clock pins alone (commit ``1cc5f22``); the block has not been built
again with it. The flat script counted the port budgets from the top's
registers, as sign-off does (commit ``51d5744``).

Rebuilt tile, commit ``c3791d2``
--------------------------------

These checks ran on the rebuilt tile (``runs/lmx_tile/signoff.rst``), on
the bench of commit ``94e9e21`` and, for the layout check, on the rebuilt
block, its scan shift and its flat timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, tile (``tests/scan_shift/run.sh tile``)
     - pass on the ECO tile's ``6_final.v``: 8 chains of 628 to 652 flops,
       chains 0, 5 and 7 inverted and the rest true, each as expected
       (54 s)
   * - Scan chains, tile (``make build/scan_chains/lmx_tile_scan_chains.json``)
     - pass: every chain from its ``scan_in`` to its ``scan_out``, every
       scan flop on a chain, one clock domain a chain, spread 3.7%
       (628 to 652 of 5,105 flops)
   * - Hand-off views, tile (``make views-tile``, ``make check-views
       VIEWS_LEVELS=lmx_tile``)
     - pass, 0 checks failed: 1,893 pins (946 on M3, 945 on M5), SS, TT and
       FF Liberty with their own tables, both netlists, both mode SDCs,
       three SPEFs, DEF, GDS (60,993 components of 67 masters) and the
       scan description agree; the missing-pin test passed (4 passed)
   * - Virus toggle share (``make toggle-share``)
     - pass: 93.3% of the payload data bits of every lane register at every
       edge, in the block and in every tile; data and parity 83.0%, with
       the valids 77.5%; request ranks 4 and 5 stay under 80% on their own
   * - Timing table, tile (``make timing-table TIMING_TABLE_LEVELS=tile``)
     - 12 rows, none negative (``runs/timing_table.rst``)
   * - Flat timing, rebuilt block, func (``bash scripts/flat_timing.sh
       --corners CORNER`` for SS, TT and FF side by side, on the unfinished
       sign-off run's extraction and the tile's)
     - SS: setup -66.9 ps (53 endpoints, the stage request valid flops of
       ``u_tile_0`` and ``u_tile_7``), hold +18.0 ps, skew 75.4 ps (pass), 1
       pin over the slew limit (350.7 ps at ``_29872_/D``); TT: setup
       +53.7 ps, hold +8.4 ps, skew 77.3 ps, all pass; FF: setup +112.9 ps,
       hold -21.2 ps (80 endpoints, the select registers of ``u_tile_4``),
       skew 80.0 ps (pass). Every session also failed on 8 partly
       annotated drivers (``max_cap13698/Y`` and the other ``scan_out[4]``
       to ``[7]`` nets, whose names the written netlist joins). The shift
       sessions were not read.
   * - Scan shift, rebuilt block (``tests/scan_shift/run.sh fabric``)
     - fail, 4 of 9 chains: chains 0 to 3 and the ring chain shift as
       expected, chains 4 to 7 do not (lengths 5,216, 5,048 and 5,080
       against 5,618, and a corrupt pattern on chain 6), since their
       ``scan_out`` ports have two drivers in the netlist
       (``runs/lmx_fabric/signoff.rst``)
   * - Block layout (``flow/scripts/check_block.py``), rebuilt block
     - 14 passed, 0 failed: outline 708.864 x 142.830 um (4.96:1), channels
       5.040 um, 71 M7 bands of 3.328 um every 9.984 um (3,692 of 11,076
       tracks, 33.3%) with no block metal in them, SLVT 0.09% flat (262 of
       276,028 logic cells), top utilization 14.7%

Third pass, commit ``90e0d0a``
------------------------------

The checks below ran on the ECO tile of commit ``9653a5d`` (``SIGNOFF
PASS``) and the block of commit ``90e0d0a``, with both sign-off runs'
extractions and the block's full sign-off run for the drop (each tile at its
own run's 43.49 mW, 374.2 mW in all).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, block (``tests/scan_shift/run.sh fabric``)
     - pass on the routed block's ``6_final.v`` with the ECO tile's netlist:
       chains of 5,591, 5,591, 5,590, 5,591, 5,591, 5,590, 5,591, 5,590
       and the ring chain of 76, 44,801 scan flops (309 s); it also passed
       on the placed netlist of the same run
   * - Block layout (``flow/scripts/check_block.py``)
     - 13 passed, 1 failed (aspect 4.41 against 4.5 to 5.5); SLVT 0.71% flat
       (2,012 of 282,440 logic cells); no block metal in the M7 bands; top
       utilization 15.6%
   * - Flat timing, SS func and shift
     - setup -229.7 ps (780 endpoints, func), hold +18.3 ps, skew 93.0 ps
       (pass)
   * - Flat timing, FF func and shift
     - setup +10.7 ps, hold -11.5 ps (31 endpoints: select registers of
       ``u_tile_4`` and one error counter), skew 88.5 ps (pass)
   * - Flat IR (``scripts/flat_ir.py``)
     - fail: worst 3.17% at the virus power (3.97% at 1.25 times), VDD at
       ``u_tile_6`` (top 2.63% + tile 0.55%); 8 of the 16 instance rails
       pass, the best VSS at ``u_tile_5``, 1.25%

The flat skew now passes at both corners (144.6 and 114.0 ps before), since
the table's flops are clocked with the top's other registers. The worst flat
setup paths run from the select generator into the tiles' select registers,
and the flat extraction gives the joined net from the top's buffer into the
tile's first hold buffer 756 ps, where the block's sign-off, with the tile's
Liberty, reads the same net's top part within its limits. Whether the
joined SPEF (``scripts/flat_spef.py``) is right on those nets was not
examined; the flat setup figure stands as measured.


Second pass, commit ``9653a5d``
-------------------------------

The checks below ran on the ECO tile (``SIGNOFF PASS``) and the routed block
of commit ``9653a5d``, with the sign-off runs' extractions, and the block's
drop from ``signoff run signoff/lmx_fabric.toml --only power,ir,levels,macros
--out build/signoff/lmx_fabric_ir`` (each tile at its own run's 43.49 mW,
374 mW in all).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, tile (``tests/scan_shift/run.sh tile``)
     - pass on the ECO tile's ``6_final.v`` (47 s)
   * - Scan shift, block
     - not run: the script reads the chain lengths from the block's
       placement log, which a stopped rebuild of the placement overwrote
   * - Block layout (``flow/scripts/check_block.py``)
     - 13 passed, 1 failed (aspect 4.41 against 4.5 to 5.5); SLVT 0.75% flat;
       no block metal in the M7 bands; top utilization 15.6%
   * - Flat timing, SS func
     - setup -267.2 ps (907 endpoints), hold +14.8 ps, skew 144.6 ps (fail)
   * - Flat timing, SS shift
     - setup +6,967.6 ps, hold +14.8 ps, skew 144.6 ps (fail)
   * - Flat timing, FF func and shift
     - setup +34.6 ps, hold -6.9 ps (24 endpoints), skew 114.0 ps (fail)
   * - Flat IR (``scripts/flat_ir.py``)
     - fail: worst 3.99% at the virus power (4.99% at 1.25 times), VSS at
       ``u_tile_3`` (top 3.47% + tile 0.52%); the best instance is VSS at
       ``u_tile_4``, 2.54%
   * - Virus toggle share (``make toggle-share``, commit ``0aabff0``)
     - 83.0% of the block's data and parity flops in the worst cycle (pass);
       request ranks 4 and 5 at 40.0% (fail, design review T7)

The block's full sign-off run started while the tile's was rewriting
``build/signoff/lmx_tile``, so its power and ir checks counted the tiles at
0 mW (25.8 mW in all, drop 1.34%) and its levels check found no tile run.
Those figures in ``runs/signoff.csv`` are wrong for that reason, and the
``--only`` run above replaces them.

First pass, commit ``f748879``
------------------------------

These are the project's own checks, for what ``signoff`` does not measure.
Each ran on the routed tile of commit ``331a707`` and the routed block of
commit ``f748879`` (``lmx_fabric/signoff.rst``), and each was seen to fail
once on a bad input, as its script's comments say.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Scan shift, tile
     - ``bash tests/scan_shift/run.sh tile``
     - pass: 8 chains of 626 to 650 flops at their expected lengths and
       inversions, 5,105 scan flops, on ``6_final.v`` (Verilator, 47 s)
   * - Scan shift, block
     - ``bash tests/scan_shift/run.sh fabric``
     - pass: chains of 5,590 and 5,591 flops and the ring chain of 76, all
       at their expected lengths, on the block's ``6_final.v`` with eight
       copies of the tile's (309 s)
   * - Block layout
     - ``flow/scripts/check_block.py`` on the block's ``6_final.odb``
     - 13 passed, 1 failed. Die 668.928 x 151.74 um, aspect 4.41 (fail
       against 4.5 to 5.5); tiles in one row in R0; channels 7.92 um; 67 M7
       bands of 3.328 um every 9.984 um (33.3% of the tracks) with no block
       metal in them; SLVT share 0.53% flat; top utilization 14.7%
   * - Flat timing
     - ``bash scripts/flat_timing.sh --tile-spef ... --top-spef ...``
     - fail, below
   * - Flat IR
     - ``python3 scripts/flat_ir.py``
     - fail, below
   * - Virus toggle share
     - ``make toggle-share``
     - fail: request ranks 1 and 2 at 80.0%, response rank 1 and the delay
       line at 84.2%, request ranks 4 and 5 at 40.0% in the worst cycle,
       request rank 3 and response ranks 2 to 5 at 42 to 54% every eighth
       cycle (commit ``6156e49``, RTL activity; the RTL and bench have not
       changed since)
   * - Four-state reset check
     - ``make reset-check``
     - pass on the RTL (27 s); not run on the netlists

Flat timing
-----------

The whole block was timed in ``sta`` with the top's and the tile's routed
netlists and the SPEFs that ``signoff`` extracted (one RC set serves every
corner), the tile's read under each instance and the tiles' port wiring
joined into the top's by ``scripts/flat_spef.py``. No driver was left
unannotated.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
     - Block ``c35a``, setup, hold, skew
   * - SS func
     - -248.2 (918 endpoints)
     - +8.8
     - 117.3
     - -304.3, -33.8, 259.4
   * - SS shift
     - +6,635
     - +8.8
     - 117.3
     - +7,422, -33.8, 259.4
   * - FF func
     - -43.1 (12)
     - -9.0 (13)
     - 103.4
     - -48.0, -32.8, 139.4
   * - FF shift
     - +6,878
     - -9.0 (13)
     - 103.4
     - +7,672, -32.8, 139.4

The delay chains at the tile clock pins brought the skew from 259 to 117 ps
at SS. What is left lies inside the top: at SS the earliest register is a
table flop at 584 ps and the latest an error counter at 701 ps. At FF the
latest is a tile register (``u_tile_7``, 468 ps), since the chains were
sized at SS.

The worst flat setup path is a select, ``u_select_generator`` to
``u_tile_3``, not a valid input:

::

   4   90.7  185.8   89.2  922.1 v place19305/Y (BUFx3_ASAP7_75t_L)
   1    0.8   88.8  756.5 1678.6 v u_tile_3/hold5313/Y (HB4xp67_ASAP7_75t_L)
                             -248.2   slack (VIOLATED)

The 756 ps stage is the top's wire from a BUFx3 that drives four tiles
(90.7 fF, the same nets that break the slew limit at sign-off) and the
tile's hold buffer at the pin. The block's own sign-off, which times the
tile by its view, puts its worst path at -115.4 ps on a valid input, so the
two views of this net differ by more than 100 ps. The difference was not
traced further in this run.

Flat IR
-------

``python3 scripts/flat_ir.py`` read both ``signoff`` runs over the virus
window: the block at 369 mW fed at its 84 feed points on each rail, and the
tile at 42.9 mW, whose own worst drop (0.666% on VDD, 0.803% on VSS) it adds
to the top's drop at each instance.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top's drop at the tiles (%)
     - Sum, worst instance (%)
   * - VDD
     - 2.90 to 4.68
     - 5.35 (``u_tile_6``)
   * - VSS
     - 2.67 to 4.53
     - 5.33 (``u_tile_3``)

Every instance fails on both rails against 2.4% at the virus power, and the
worst is 6.68% at 1.25 times the virus power against 3%. The top's grid
carries about three times its share.

Hand-off views
--------------

``make -f flow/lmx_fabric/Makefile CORES=1 views`` wrote the block's
abstract, Liberty at SS, TT and FF (one corner to a session), netlist, SDC
and SPEF from the routed block in 3 minutes. ``flow/scripts/free_bands.py``
split the abstract's M7 obstruction around the 67 bands (``free_bands: 1 M7
obstructions split around 67 bands``). The views rest on the tile's views of
commit ``331a707`` and were not read back by a chip-level run.

Not run
-------

- The four-state reset check on the netlists.
- The virus toggle share on the netlists' activity.
- ``make signoff`` end to end from a clean checkout. Its steps ran one at a
  time as recorded here and in the sign-off records.
