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

<img src="runs/lmx_tile/placed.png" width="240" alt="Placed lmx_tile, registers coloured by rank">

*Placed `lmx_tile`, registers coloured by pipeline rank: memory ports at the
north edge, stage ports and select registers at the south edge (run
`tile-place`, commit `7844df7`).*

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow through placement exist; routing, the clock trees at the top, the
power analysis and the sign-off runs are the next work.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | bench `test=power_virus`, commit `802f043` |
| Request latency | at most 5 cycles | 5 | bench `test=power_virus` |
| Result latency | at most 5 cycles plus the programmed delay | 5 | bench `test=power_virus` |
| Core clock at SS, setup | 941 ps | tile placed: +81 ps worst slack, TNS 0 | tile placement, commit `7844df7` |
| Tile size | about 24,000 cells | 25,902 synthesised (`MIDDLE_COUNT` 4) | `runs/middle_count.rst` |
| Tile starting utilization | 52% | 52.0% at the floorplan | tile placement |
| SLVT share | at most 28% | 0% at placement | tile placement |
| Scan chains | 8 a tile, within 10% | 8 chains of 626 to 650 flops | `make check-floorplan` |
| Hold at FF, skew, IR drop, DRC, LVS | see the specification | not run yet | |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
`signoff` function checks and mutants of the block, the tile flow through
placement with `signoff --early`, and the floorplan and scan check, and ends
with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | reference model and schedule generator tests (pytest) |
| `make tile-place` | tile synthesis, floorplan with scan flops, placement |
| `make check-floorplan` | holds the placed tile to its floorplan and scan targets |
| `make tile-image` | layout picture of the placed tile |
| `make fabric-place` | block top synthesis, floorplan and placement |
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
