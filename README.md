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

The tile is signed off: `signoff` gave **SIGNOFF PASS lmx_tile** (26
passed) on the tile rebuilt at 83.376 x 90.72 um, with every input as
committed at `c3791d2`, and the same with `--release` (27 passed, record
check included) on commit `b72d45b` (`runs/lmx_tile/signoff.rst`). The
block is **not signed off**. It was placed again from synthesis on the
routed tile's views, with the scan-stitch and port-buffer fixes, spread
clock delay buffers and tile-input hold mending, and routed to 0
violations (`runs/lmx_fabric/replace.rst`). A full sign-off run of that
routed block before its ECO stage (`build/signoff/lmx_fabric_base`, a copy
of the configuration that names the `base` database) passed structure,
macros, LVS, routing, gatesim, mutants, power and the function checks, and
failed setup at SS (-78.4 ps on 18 error-counter endpoints), hold at FF
(-24.9 ps, 1,539 tile inputs) and TT (-1.8 ps, 1), slew on 4 pins, the port
buffers of 8 memory response inputs, and IR drop (VDD 1.708%, VSS 1.692%
against 1.6%). The ECO stage, which `make signoff` now runs, met setup
and hold on that block's extraction, but its route stopped on a pin
without an access point, and the full route that followed did not converge
(open items below); on the block before it, the
same stage brought sign-off's slack group to a pass
(`runs/lmx_fabric/eco.rst`). CI (`make ci`) passed in a clean clone of
commit `be323a7` (10 passed, 0 failed). RTL freeze is declared at the RTL
of commit `7844df7` (doc/plan.rst), with the changes of commit `37ac38b`
made under it for the review findings V3 and V4. What is open stands in
`signoff/pending` and in the list below the table.

## Targets and measured results

Every figure comes from the run named beside it. The tile was built from
an empty build folder on the sources of commit `a96b280`. The block was
placed again on the routed tile with the flow scripts of commit `b72d45b`
(`runs/lmx_fabric/replace.rst`).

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
| Block global route | no overflow | 0 | re-placed block, flow scripts of `b72d45b` (`runs/lmx_fabric/replace.rst`) |
| Block detailed route | no violation | 0 after 26 iterations | same |
| Block setup at SS, sign-off | slack at least 0 | -78.4 ps (18 of 18,286 endpoints, `u_tile_7/st_parity_error[13]` to the error counters) before the ECO stage | full `signoff` run of the re-placed block before its ECO (`build/signoff/lmx_fabric_base`, `runs/lmx_fabric/signoff.rst`) |
| Block hold at FF and TT, sign-off | slack at least 0 | -24.9 ps at FF (1,539 of 18,283 endpoints), -1.8 ps at TT (1) before the ECO stage; +11.0 ps after the ECO stage on the block before it | same; `runs/lmx_fabric/eco.rst` |
| Block slew and capacitance, port buffers | within the limits; every port buffered | 4 pins over 320 ps at SS (worst 343.6 ps); 8 memory response inputs without a buffer | same |
| Block structure, macros, LVS, routing | clean | pass (scan outputs with one driver each, the routed tile's abstract in the database) | same |
| Block outline, channels, M7 bands, SLVT | about 5:1; at most 10 um; one third of M7 free; at most 28% | 4.96:1; 5.04 um; 71 bands, 33.3% of the tracks, no block metal in them; 0.09% flat (262 of 276,028 logic cells) | `flow/scripts/check_block.py` on the rebuilt block, 14 passed, 0 failed (`runs/checks.rst`) |
| Block IR drop, top's share | at most 1.6% | VDD 1.708%, VSS 1.692% at port buffers under the tiles' south edge (x = 303 um); top 29.0 mW, about 379 mW in all | same |
| Flat timing | slack at least 0 | setup -87.9 ps at SS (106 endpoints), hold -18.2 ps at SS and -33.2 ps at FF (2,259); 17 pins over the slew limit at SS | `scripts/flat_timing.sh` on the re-placed block before its ECO stage (`runs/checks.rst`) |
| Skew across the core domain, flat | at most 100 ps | 181.6 ps at SS, 108.5 ps at FF, from a delay cell in front of `u_tile_2/clk` (75.4 to 80.0 ps on the block before) | same |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | pass: worst 1.727% (VSS of `u_tile_5`), 2.159% at 1.25 times, 379 mW | `scripts/flat_ir.py` on the sign-off runs of the re-placed block before its ECO stage and of the tile (`runs/checks.rst`) |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Scan chains, block | chains within 10% | 8 chains of 5,617 to 5,618 flops on `clk` (spread 0.0%) and one of 76 on `ring_clk`; shift passes through all 9 | `make scan-chains` and `tests/scan_shift/run.sh fabric` on the re-placed block before its ECO stage (`runs/checks.rst`) |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` on the bench of this commit (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,mutants` with the parity test of commit `94e9e21`; coverage from `make ci` on `e791aa3` |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block sign-off. The re-placed block's ECO stage met setup and hold on
  the extraction (+3.6 ps, +10.1 ps), but its route of the changed nets
  stopped twice on a pin without an access point (DRT-1231), and its
  fallback, a route of every net, stalled at 354 violations by its 21st
  iteration and was stopped, so the block has no sign-off run of an ECO
  database. The full
  run of the routed block before its ECO failed setup, hold, slew, port
  buffers and IR drop, and passed drc, LVS, structure, macros and the rest
  (table above, `runs/lmx_fabric/signoff.rst`). The retry that should drop
  the blocked pin's nets read the pin from the log, where the line had not
  yet arrived; it now reads the route's own messages, and that version has
  run only on a stand-in route (design review V6).
- Block setup at SS, -78.4 ps on 18 paths from `u_tile_7`'s error flags to
  the error counters. The tree step read +215.9 ps on the worst of them,
  and the flow's global route -242.3 ps before its repair, which ended at
  -149.4 ps; the ECO stage read -78.4 ps and ended its repairs at +3.6 ps,
  before routing (`runs/lmx_fabric/eco.rst`). Why the global route lost so
  much on these paths has not been traced.
- Block hold at FF on tile inputs. After 7,935 delay cells at tile inputs
  at global route, the routed block still missed by 24.9 ps on 1,539
  endpoints, so the routed extraction still reads the tile inputs at FF
  worse than the global route by more than the 20 ps allowed for. The ECO
  stage repairs hold on the extraction (design review V5, V6).
- Eight memory response inputs lost their port buffers to setup repair at
  global route, where the far tiles leave about 9 ps of setup; the repair
  is not yet kept from removing port buffers.
- IR drop of the top, VDD 1.708% and VSS 1.692% against 1.6%, now at the
  row of port buffers and tile-input delay cells under the tiles' south
  edge. Spreading the clock delay buffers removed the last run's hot spot,
  and the top's power rose from 21.7 to 29.0 mW with the port buffers and
  the delay cells (design review V1).
- The tile's timing views leave out the tile's own OCV and are written
  with ideal pin edges, so the hierarchical run reads tile-input setup
  about 40 ps better than flat timing on a stage request valid (design
  review V12, `runs/lmx_fabric/flat_vs_hier.rst`). Flat timing of the
  re-placed block before its ECO stage misses setup at SS by 87.9 ps and
  hold at FF by 33.2 ps, and its skew reads 181.6 ps, since the flow's
  tile-input hold mending put a delay cell in front of `u_tile_2/clk`.
  The mending now leaves clock pins alone, and the block has not been
  built again with that fix. Flat IR passes at every tile instance.
- The request ranks 4 and 5 reach 40% toggle share on their own, since only
  16 of their 32 lanes can be enabled in a cycle (design review T7, V11).
- The release (block views, `signoff run --release` on the block, tag
  `v1.0`) waits for the block's sign-off. `make signoff` has not been run
  end to end from a clean checkout; its stages ran one at a time, in its
  order, in the builds of `runs/lmx_fabric/rebuild.rst` and
  `runs/lmx_fabric/replace.rst`.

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
