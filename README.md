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
spine's routing below them, the M7 straps over the tiles (block run of
commit `90e0d0a` on its earlier floorplan).*

The tile is signed off: `signoff` gave **SIGNOFF PASS lmx_tile** (26
passed) on the tile rebuilt at 83.376 x 90.72 um, with every input as
committed at `c3791d2` (`runs/lmx_tile/signoff.rst`). The block is **not
signed off**. It was rebuilt on that tile at 708.864 x 142.83 um (4.96:1),
with both rails in every bump column, pipelined top register paths and per-corner
port budgets, and its global route ended with no overflow, +10.18 ps of
setup at SS and +2.29 ps of hold at FF in the flow's own view
(`runs/lmx_fabric/rebuild.rst`). Its detailed routing was in progress when
this README was written, so the rebuilt block has no sign-off run yet, and every block
sign-off figure below is still that of the block of commit `90e0d0a`, which
failed setup, hold, slew and IR drop. CI (`make ci`) passed on commit
`e791aa3` (10 passed, 0 failed). RTL freeze is declared at the RTL of commit
`7844df7` (doc/plan.rst), with the changes of commit `37ac38b` made under
it for the review findings V3 and V4. What is open stands in
`signoff/pending` and in the list below the table.

## Targets and measured results

Every figure comes from the run named beside it. The tile and block runs
were built from an empty build folder on the sources of commit
`a96b280`, the block with the flow scripts of commit `e791aa3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run on `c3791d2` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | `signoff run signoff/lmx_tile.toml -j 4 --record` on `c3791d2` (`runs/lmx_tile/signoff.rst`) |
| Tile setup at SS, 941 ps | slack at least 0 | +25.8 ps | same |
| Tile hold at FF | slack at least 0 | +6.9 ps | same |
| Tile port register skew | at most 47.05 ps | 21.3 ps at SS | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | VDD 0.64%, VSS 0.68% at 43.75 mW | same |
| Tile size | about 24,000 cells | 25,865 synthesised (`MIDDLE_COUNT` 4) | same |
| Block outline | about 5:1 | 708.864 x 142.83 um (4.96:1), 101,247 um2 against the goal of 105,000 | `flow/lmx_fabric/floorplan.py` of the rebuild (`runs/lmx_fabric/rebuild.rst`) |
| Channels between tiles | at most 10 um | 5.04 um | same |
| Block global route | no overflow | 0 | rebuild, commit `e791aa3` (`runs/lmx_fabric/rebuild.rst`) |
| Block setup at SS, flow's view at global route | slack at least 0 | +10.18 ps | same |
| Block hold at FF, flow's view at global route | slack at least 0 | +2.29 ps | same |
| Block setup at SS, sign-off | slack at least 0 | -102.0 ps, 72 endpoints | `signoff` block run on `90e0d0a` (`runs/lmx_fabric/signoff.rst`) |
| Block hold at FF, sign-off | slack at least 0 | -27.2 ps, 1,838 endpoints | same |
| Block IR drop, top's share | at most 1.6% | VDD 2.63%, VSS 2.61% at 374.2 mW | same |
| Flat timing | slack at least 0 | setup -210.1 ps at SS, hold -13.5 ps at FF | `scripts/flat_timing.sh` with the corrected join on the block of `90e0d0a` (`runs/lmx_fabric/flat_join.rst`) |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | worst 3.17% | `scripts/flat_ir.py` on the runs of `90e0d0a` |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` on the bench of this commit (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,mutants` with the parity test of commit `94e9e21`; coverage from `make ci` on `e791aa3` |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block sign-off. The rebuilt block is in detailed routing; its sign-off
  run, flat timing, flat IR, the hand-off views of the block and the
  release (`signoff run --release`, tag `v1.0`) follow it. Detailed routing
  read 25,442 violations after its first pass and 6,548 after its second;
  trial b11 of the same floorplan, with neither the spacing rule nor the
  delay cells at the tile inputs, read 1,576 after its first
  (`runs/lmx_fabric/rebuild.rst`). Why this run starts higher was not
  examined.
- Valid inputs next to their pins. Hold repair at global route could not
  lift the valid inputs of `u_tile_4`, which lie beside their block pins,
  and stalled on them; delay cells now go in first
  (`flow/lmx_fabric/tile_input_hold.tcl`). Hold repair then spent about 45
  minutes and 1,385 buffers on raising 3,168 endpoints to its 20 ps margin.
- The block's ECO stage now routes again only the nets that its repair
  touched (`ECO_REROUTE=changed`); it has not run on the block (design
  review V6).
- Skew through the hierarchy is estimated at 51.2 to 54.1 ps against the
  top's registers at the tree step; the flat figure waits for the routed
  block.
- The request ranks 4 and 5 reach 40% toggle share on their own, since only
  16 of their 32 lanes can be enabled in a cycle (design review T7, V11).
- `make signoff` has not been run end to end from a clean checkout. Its
  stages ran one at a time, in the order that `scripts/signoff_all.sh`
  gives, in the build of `runs/lmx_fabric/rebuild.rst`.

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
| `make signoff` | both levels from RTL to GDS, `signoff` on each, the views and every check of the project's own (`scripts/signoff_all.sh`) |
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
