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

*Routed `lmx_fabric`, 708.864 x 142.83 um: the eight tiles in one row, the
spine below them, the M7 straps over the tiles (the re-placed block before its ECO stage).*

The RTL of commit `c97adf3` registers the synchronised core reset once in
the top, as each tile already did, so that the whole core enters and leaves
reset on the same `clk` edge (`runs/reset_release.rst`). The tile's RTL did
not change. Both levels were built again on commit `a1587a5` from an empty
build folder (`runs/reset_build.rst`).

The tile is signed off: `signoff run signoff/lmx_tile.toml` gave
**SIGNOFF PASS lmx_tile** (27 passed) on that build, and its record check
found every recorded figure repeated. The block is **not signed off**.
BLOCK_STATUS

CI (`make ci`) CI_STATUS

## Targets and measured results

Every figure comes from the run named beside it. "Old RTL" marks a figure of
a block layout built before commit `c97adf3`, which no longer exists; it
stays until the new layout reaches the same stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run on `a1587a5` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `signoff run signoff/lmx_tile.toml -j 4` on `a1587a5`, tile built from an empty build folder (`runs/reset_build.rst`) |
| Tile setup at SS, 941 ps | slack at least 0 | +25.8 ps | same |
| Tile hold at FF | slack at least 0 | +6.9 ps | same |
| Tile port register skew | at most 47.05 ps | 23.6 ps at SS | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | 0.683% worst rail at 43.75 mW | same |
| Tile size | about 24,000 cells | 25,865 synthesised (`MIDDLE_COUNT` 4) | same |
| Block size | about 15,000 cells of its own | 20,672 synthesised | `signoff --only size` on `a1587a5` |
| Block die area | goal at most 105,000 um2 | 101,247 um2 (708.864 x 142.83 um) | `flow/lmx_fabric/floorplan.py` (`runs/lmx_fabric/rebuild.rst`) |
BLOCK_ROWS
| Block outline, channels, M7 bands, SLVT | about 5:1; at most 10 um; one third of M7 free; at most 28% | old RTL: 4.96:1; 5.04 um; 71 bands, 33.3% of the tracks, no block metal in them; 0.09% flat | `flow/scripts/check_block.py` on the rebuilt block (`runs/checks.rst`) |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Scan chains, block | chains within 10% | old RTL: 8 chains of 5,617 to 5,618 flops on `clk` and one of 76 on `ring_clk`; shift passes through all 9 | `make scan-chains` and `tests/scan_shift/run.sh fabric` on the re-placed block (`runs/checks.rst`) |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,coverage,mutants` on the work tree of `c97adf3` (`runs/reset_release.rst`) |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` on `c97adf3` |

## Open items

OPEN_ITEMS

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
four-state reset check, the `signoff` lock, design, bench, coverage and
mutant checks of the block, the tile flow through placement with
`signoff --early` and the floorplan and scan check, and the block's
synthesis with `signoff --early` on its netlist. It takes about 25 minutes
and ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | reference model and schedule generator tests (pytest) |
| `make reset-check` | four-state reset check of the block in Icarus |
| `make tile-place` | tile synthesis, floorplan with scan flops, placement |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make tile-finish tile-eco` | tile to GDS, then its ECO stage, which the block and sign-off use |
| `make -f flow/lmx_fabric/Makefile tile-views` | the tile's abstract and Liberty per corner, one corner to a session, for the block |
| `make fabric-place` | block top synthesis, floorplan and placement |
| `make views` | hand-off views of both levels: GDS, abstract, Liberty per corner, netlists, SPEF, SDC per mode, DEF, bump map, scan chains |
| `make check-views` | agreement of the hand-off views, with a test that fails on a missing pin |
| `make scan-shift` | shifts patterns through every chain of the tile and block netlists |
| `make toggle-share` | virus activity file and the toggle share by rank |
| `make timing-table` | timing of both levels and flat, every mode and corner, from the sign-off runs |
| `make signoff` | both levels from RTL to GDS with their ECO stages, `signoff` on each, the views and every check of the project's own (`scripts/signoff_all.sh`) |
| `make signoff-function` | `signoff` lock, design and bench checks of both levels |

Build output goes to `build/`, which can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`; only its `SIGNOFF PASS` counts
as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and Python 3 with pytest and NumPy.

## Documents

- `doc/interface.rst`: ports, registers, ring frames, resets (the specification)
- `doc/plan.rst`: structure, tile contract, select timing, floorplans and budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip team
- `runs/`: run records and layout pictures
