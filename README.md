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

<img src="runs/lmx_fabric/placed.png" width="640" alt="Placed lmx_fabric: eight tiles in one row over the spine">

*Placed `lmx_fabric`: the eight tiles (hatched) in one row, the top's cells
(orange) in the spine along the south edge, and the power straps (`make
fabric-place`, commit `8b28260`).*

The design is **not signed off**. The RTL, the testbench, the reference model
and both levels' flows through placement exist, and the figures below name
the run and commit that made them. Open: the spine of the block still overflows in
global routing (R1); the tile's first global route overflows along both pin
edges (`runs/lmx_tile/routing_trial.rst`); the top's own scan flops are not
stitched; and the block's clock tree, detailed routing, power and IR
analysis and the full sign-off runs have not been run.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | bench `test=power_virus`, commit `802f043` |
| Request latency | at most 5 cycles | 5 | bench `test=power_virus` |
| Result latency | at most 5 cycles plus the programmed delay | 5 | bench `test=power_virus` |
| Core clock at SS, setup | 941 ps | tile placed: +81 ps worst slack, TNS 0 | tile placement, commit `7844df7` |
| Core clock at SS, setup | 941 ps | block placed: +12.25 ps worst slack, TNS 0 | `make fabric-place`, commit `8b28260` |
| Block outline | about 5:1 | 648.96 x 139.86 um (4.64:1) | `make fabric-place`, commit `8b28260` |
| Channels between tiles | at most 10 um | 5.04 um | `make fabric-place`, commit `8b28260` |
| Top's own cells | about 15,000 | 20,512 synthesised | `make fabric-place`, commit `8b28260` |
| Global route of the block | no overflow | 13,290 overflow (M2 6,397, M4 4,661, M6 1,681) | block run `s36` on placement, RTL of `5ce3cd8` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `runs/mutants.rst` |
| No unknown control output after each reset | four-state simulation | passes (996 core and 232 ring cycles checked) | `make reset-check`, commit `950cbee` |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | `signoff --only coverage` on the block, commit `9d51c60` |
| Tile size | about 24,000 cells | 25,902 synthesised (`MIDDLE_COUNT` 4) | `runs/middle_count.rst` |
| Tile starting utilization | 52% | 52.0% at the floorplan | tile placement |
| SLVT share | at most 28% | 0% at placement | tile placement |
| Scan chains | 8 a tile, within 10% | 8 chains of 626 to 650 flops | `make check-floorplan` |
| Hold at FF, skew, IR drop, DRC, LVS | see the specification | not run yet | |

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
| `make tile-image` | layout picture of the placed tile |
| `make fabric-place` | block top synthesis, floorplan and placement, on tile views after the tile's clock tree |
| `make signoff-function` | `signoff` lock, design and bench checks of both levels |

Build output goes to `build/`, which can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, KLayout, and Python 3 with pytest.

## Documents

- `doc/interface.rst`: ports, registers, ring frames, resets (the specification)
- `doc/plan.rst`: structure, tile contract, select timing, floorplans and budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip team
- `runs/`: run records and layout pictures
