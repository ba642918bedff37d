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
spine below them, the M7 straps over the tiles (the rebuilt block).*

The tile is signed off: `signoff` gave **SIGNOFF PASS lmx_tile** (26
passed) on the tile rebuilt at 83.376 x 90.72 um, with every input as
committed at `c3791d2` (`runs/lmx_tile/signoff.rst`). The block is **not
signed off**. It was rebuilt on that tile at 708.864 x 142.83 um (4.96:1),
with both rails in every bump column, pipelined top register paths and
per-corner port budgets, and routed to 0 violations. Its sign-off run had
not ended at the stop, and its GDS had not been written in time for its
drc and lvs checks. The groups that ended (`runs/lmx_fabric/signoff.rst`) show
setup met in every mode and corner (+0.3 ps at SS, against -102.0 ps on the
block of commit `90e0d0a`), slew and capacitance met, the top's IR drop at
1.617% on VDD and 1.529% on VSS against 1.6%, routing, mutants and LVS
passed, and four further misses: hold at FF (-18.5 ps, 2,104 endpoints) and
TT (-3.9 ps, 3), two drivers on `scan_out[4]` to `[7]` in the written
netlist, 5,497 unbuffered outputs, and a tile abstract in the block's
database from the placed tile. The last three are fixed in the flow for the
next placement. The
block's layout check passed every item, outline 4.96:1 included. CI
(`make ci`) passed in a clean clone of commit `b98ce65` (10 passed, 0
failed); the later commits change documents and `scripts/signoff_all.sh`
alone. RTL freeze is declared at the RTL of commit
`7844df7` (doc/plan.rst), with the changes of commit `37ac38b` made under
it for the review findings V3 and V4. What is open stands in
`signoff/pending` and in the list below the table.

## Targets and measured results

Every figure comes from the run named beside it. The tile and block runs
were built from an empty build folder on the sources of commit
`a96b280`, the block with the flow scripts of commit `e791aa3` and routed
with those of commit `3155230`.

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
| Block die area | goal at most 105,000 um2 | 101,247 um2 (708.864 x 142.83 um) | `flow/lmx_fabric/floorplan.py` of the rebuild (`runs/lmx_fabric/rebuild.rst`) |
| Block global route | no overflow | 0 | rebuild, commit `e791aa3` (`runs/lmx_fabric/rebuild.rst`) |
| Block detailed route | no violation | 0 after 11 iterations | same |
| Block setup at SS, sign-off | slack at least 0 | +0.3 ps (TT +123.4 ps, FF +182.6 ps) | unfinished `signoff` run on the rebuilt block, work tree of `3155230` (`runs/lmx_fabric/signoff.rst`) |
| Block hold at FF and TT, sign-off | slack at least 0 | -18.5 ps at FF (2,104 of 18,283 endpoints), -3.9 ps at TT (3) | same |
| Block slew and capacitance | within the limits | met; 5,497 outputs lack a port buffer | same |
| Block structure | no fighting drivers | `scan_out[4]` to `[7]` driven twice in the netlist | same |
| Block outline, channels, M7 bands, SLVT | about 5:1; at most 10 um; one third of M7 free; at most 28% | 4.96:1; 5.04 um; 71 bands, 33.3% of the tracks, no block metal in them; 0.09% flat (262 of 276,028 logic cells) | `flow/scripts/check_block.py` on the rebuilt block, 14 passed, 0 failed (`runs/checks.rst`) |
| Block IR drop, top's share | at most 1.6% | VDD 1.617% (at a clock delay buffer of the spine), VSS 1.529% at about 371.7 mW | unfinished `signoff` run on the rebuilt block (`runs/lmx_fabric/signoff.rst`) |
| Flat timing | slack at least 0 | setup -66.9 ps at SS (53 endpoints, far tiles' valid flops), hold -21.2 ps at FF (80, select registers of `u_tile_4`); TT passes | `scripts/flat_timing.sh` on the rebuilt block (`runs/checks.rst`) |
| Skew across the core domain, flat | at most 100 ps | 75.4 ps at SS, 77.3 ps at TT, 80.0 ps at FF | same |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | not measured on the rebuilt block; worst 3.17% on the block of `90e0d0a` | `scripts/flat_ir.py` on the runs of `90e0d0a` |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` on the bench of this commit (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,mutants` with the parity test of commit `94e9e21`; coverage from `make ci` on `e791aa3` |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block sign-off. The rebuilt block's run had not ended at the stop; drc,
  bench, clocks, sdc and the other long checks have no result on it yet.
  Routing and mutants passed, and lvs passed in a run of its own once the
  GDS was written (`do-gds`, now in `make signoff`).
- Block hold at FF and TT (-18.5 ps, 2,104 endpoints at FF), all at tile
  inputs, worst at the valid inputs of `u_tile_3`. The flow's global route
  read +2.29 ps at worst on the same endpoints, so its view of the tile
  inputs at FF still reads about 20 ps better than sign-off's. Hold repair
  at global route stalled on the valid inputs beside their pins until delay
  cells went in first (`flow/lmx_fabric/tile_input_hold.tcl`), and then
  spent about 45 minutes and 1,385 buffers on reaching its 20 ps margin.
  The ECO stage on the extraction, which now routes only the nets that it
  changes, has not run on the block (design review V6).
- Two drivers on `scan_out[4]` to `[7]` in the block's netlist, 5,497
  outputs without a port buffer, and the tile abstract in the block's
  database, which came from the placed tile (sign-off's macros check found
  10 differences from the routed tile's). All three come from the flow and
  are fixed for the next placement (`flow/lmx_fabric/scan_stitch.tcl`,
  `flow/lmx_fabric/config.mk`, `scripts/signoff_all.sh`).
- Flat timing on the rebuilt block misses setup at SS by 66.9 ps on the
  far tiles' valid flops, which the hierarchical run passes, and hold at
  FF by 21.2 ps on the select registers of `u_tile_4`; the flat skew is
  75.4 to 80.0 ps. The top's IR drop is 1.617% on VDD against 1.6%, at
  a clock delay buffer in the spine, and 1.529% on VSS (2.63% and 2.61%
  before); flat IR needs the run's end and was not measured.
- The block's scan shift fails on chains 4 to 7, whose `scan_out` ports
  have two drivers (above).
- The request ranks 4 and 5 reach 40% toggle share on their own, since only
  16 of their 32 lanes can be enabled in a cycle (design review T7, V11).
- The release (block views, `signoff run --release`, tag `v1.0`) waits for
  the block's sign-off. `make signoff` has not been run end to end from a
  clean checkout; its stages ran one at a time, in its order, in the build
  of `runs/lmx_fabric/rebuild.rst`.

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
