# Prosperon-LMX lookup-memory fabric

Prosperon-LMX is the lookup-memory Clos fabric of one packet pipeline of a
12.8 Tb/s switch. In every cycle it carries one 64-bit lookup request from each
of 16 match-action stages to the memory block that a 16-slot schedule assigns,
and returns one 128-bit result per stage on the mirror path: 16 lookups per
cycle at 1.0625 GHz (941 ps). Requests and results cross a pair of three-stage
Clos networks, bit-sliced into eight identical hardened tiles (`lmx_tile`)
under a block top (`lmx_fabric`) that holds the schedule table, the select
generator, the register ring node and the error counters. The target process
is the ASAP7 kit.

<img src="runs/lmx_fabric/routed.png" width="800" alt="Routed lmx_fabric: eight tiles in one row over the spine">

*Routed `lmx_fabric`, 668.928 x 151.74 um: the eight tiles in one row, the
spine's routing below them (block and tile of commit `9653a5d`).*

The design is **not signed off** at the block level. The tile is: `signoff`
gave **SIGNOFF PASS lmx_tile** (26 passed) on the tile of commit `9653a5d`,
the committed flow with its ECO stage. The block passes equivalence, LVS, DRC,
routing, crossings, bench, gatesim, coverage, mutants, slew and capacitance,
the table's clock slew and every constraint audit. It fails setup by 98 ps on
top register paths, hold by 26 ps at FF at tile 7's inputs, the port register
skew of the error counters, and IR drop, which at the virus power is about
twice the top's share. Its tile LEF also differs by 36 nm from the one it was
built on. RTL freeze is declared at the RTL of commit `7844df7` (doc/plan.rst).
What is open stands in `signoff/pending`, and the list below the table gives
the main items.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run at `9653a5d` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | `signoff` tile run at `9653a5d` (`runs/lmx_tile/signoff.rst`) |
| Tile setup at SS, 941 ps | slack at least 0 | +20.9 ps | same |
| Tile hold at FF | slack at least 0 | +9.0 ps | same |
| Tile port register skew | at most 47.05 ps | 30.7 ps at SS | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | VDD 0.55%, VSS 0.52% at 43.5 mW | same |
| Tile size | about 24,000 cells | 25,902 synthesised (`MIDDLE_COUNT` 4) | same |
| SLVT share | at most 28% | 0.75% flat (2,115 of 282,922 logic cells) | `check_block.py` on the block of `9653a5d` |
| M7 bands free of block metal | one third of the tracks | no block metal in the 67 bands | same |
| Block global route | no overflow | 0 | block of `9653a5d` |
| Block detailed route, DRC, LVS | clean | 0 router violations, DRC passed, LVS passed | `signoff` block run on `9653a5d` |
| Block setup at SS | slack at least 0 | -98.0 ps, 110 endpoints (top register paths, 10 valid pins) | same |
| Block hold at FF | slack at least 0 | -25.9 ps, 913 endpoints (data inputs of tile 7) | same |
| Block slew and capacitance | within the limits | passed | same |
| Block clock slew at TT | at most 60 ps | passed (was 145 ps on the table's gated flops) | same |
| Block port register skew | at most 47.05 ps about the mean | 59.0 ps at SS (5 of 28 error-counter registers) | same |
| Skew across the core domain, flat | at most 100 ps | 144.6 ps at SS, 114.0 ps at FF | `scripts/flat_timing.sh` on the block of `9653a5d` |
| Flat timing | slack at least 0 | setup -267.2 ps at SS, hold -6.9 ps at FF | same |
| Block IR drop, top's share | at most 1.6% | VDD 3.41%, VSS 3.47% at 374 mW | `signoff --only power,ir` on the block of `9653a5d` |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | worst 3.99% (4.99% at 1.25 times), VSS at `u_tile_3`; every instance fails | `scripts/flat_ir.py` on both runs |
| Block outline | about 5:1 | 668.928 x 151.74 um (4.41:1) | block of `9653a5d` |
| Channels between tiles | at most 10 um | 7.92 um | same |
| Scan chains | 8 core chains within 10%, ring chain alone | shift passes through the tile's 8 chains; the block's netlist was not shifted on this pass | `make scan-shift` |
| Virus toggle share | at least 80% of datapath flops each cycle | 83.0% of the data and parity flops in the worst cycle; request ranks 4 and 5 at 40% | `make toggle-share` at `0aabff0` |
| Mutants caught | 26 of 30, 14 of 20 in control | block 30 of 30 and 19 of 20; tile passed | `signoff` runs above |
| RTL coverage | 90% of lines and branches | tile 100% of lines and branches; block 99.2% and 98.3% | same |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block setup. 100 of the 110 misses are paths between the top's own
  registers (the select generator, the table's clock-gate enables and the
  ring target's read data). They launch up to 108 ps after they capture,
  because the top's tree clocks its registers from 627 to 735 ps, and they
  cross nets with 140 to 270 ps of slew. The other 10 are `st_req_valid`
  pins. The valid fan-out itself is no longer the main miss
  (`runs/lmx_fabric/valid_fanout.rst`): the tile's valid minimum delay of
  40 ps, its ECO stage and resistance-aware routing took the valid paths from
  -115 ps to -36 ps. An ECO stage for the block repaired setup to +0.1 ps in
  the flow's view, but its incremental global route did not end and it was
  stopped.
- Block hold at FF on tile 7's data inputs (-25.9 ps). The tile delay chains
  are sized at SS, and tile 7 is clocked late at FF (design review, T2).
- The tile ECO also swapped the hold buffers on the branches that reach only
  the valid registers. They do not limit setup, and without them the tiles'
  hold times at the valid pins rose by about 20 ps, which the top must make
  up. The edit should keep them (`runs/lmx_tile/eco.rst`). The ECO also reads
  its constraints before the extraction, so their reference register is
  chosen on unannotated timing.
- Skew across the core domain is 144.6 ps at SS flat (table flops at 590 ps,
  tile 7 at 734 ps), and five error-counter port registers lie 59 ps from the
  mean, against 47 ps.
- IR drop. With M8 and M9 as dense as the deck allows and 16 feed points per
  bump, the top drops 3.41% and 3.47% against 1.6%
  (`runs/lmx_fabric/ir_grid.rst`). M7 straps beside each tile's centre line and
  3 x 7 V6 arrays measured 2.59% on a copy and need a new block run; the rest
  lies between each tile's centre line and its nearest column. The bump
  pads themselves are not drawn (design review, T4).
- The block was placed and routed on the tile views written before the tile
  ECO's final route. The final views differ by at most 1.3 ps and 36 nm of
  obstruction, but `signoff`'s macros check fails on the difference, and the
  block must be rebuilt on them.
- The virus reaches 80% of the data and parity flops in every cycle, but
  request ranks 4 and 5 stay at 40%: only 16 of their 32 lanes can be
  enabled in a cycle, so no legal virus gets past 50% there (design review,
  T7). The valid flops, which the virus holds at 1, bring the block-wide share
  to 77.5%.
- The block's scan shift was not run on this pass, because its chain lengths
  come from the placement log, which a stopped rebuild overwrote.
- The aspect ratio is 4.41, short of about 5:1, because the spine needs 48 um
  for its routing.
- `make signoff` has not been run end to end from a clean checkout. Its
  steps ran one at a time on the runs recorded in `runs/`.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
four-state reset check, the `signoff` lock, design, bench, coverage and
mutant checks of the block, the tile flow
through placement with `signoff --early` and the floorplan and scan check,
and the block's synthesis with `signoff --early` on its netlist. It takes
about 25 minutes and ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | reference model and schedule generator tests (pytest) |
| `make reset-check` | four-state reset check of the block in Icarus |
| `make tile-place` | tile synthesis, floorplan with scan flops, placement |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make fabric-place` | block top synthesis, floorplan and placement on the routed tile's views |
| `make tile-finish tile-eco` | tile to GDS, then its ECO stage, which the block and sign-off use |
| `make -f flow/lmx_fabric/Makefile finish views` | block to GDS, then its abstract, Liberty per corner, netlist, SPEF and SDC |
| `make scan-shift` | shifts patterns through every chain of the tile and block netlists |
| `make toggle-share` | virus activity file and the toggle share by rank |
| `make signoff` | both levels to GDS, `signoff` on each, and every check of the project's own |
| `make signoff-function` | `signoff` lock, design and bench checks of both levels |

Build output goes to `build/`, which can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest and
NumPy.

## Documents

- `doc/interface.rst`: ports, registers, ring frames, resets (the specification)
- `doc/plan.rst`: structure, tile contract, select timing, floorplans and budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip team
- `runs/`: run records and layout pictures
