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
spine's routing below them (block of commit `f748879` on the tile of commit
`331a707`).*

The design is **not signed off**. Both levels were rebuilt from the committed
flow to GDS and run through `signoff` in full, and the figures below name the
run that made them. The tile passed 25 of `signoff`'s checks and is open on
one item alone, its VSS drop of 0.803% against its 0.8% share. The block
passes equivalence, LVS, routing, crossings, bench, gatesim, coverage,
mutants and power, and fails setup at the valid fan-outs (-115 ps), hold by
3.4 ps at FF, slew on the top's select and valid nets, the clock slew of the
schedule table's gated flops, and IR drop, which at the virus power is about
three times the top's share. RTL freeze has not
been declared, since the valid fan-out still calls for a change of plan.
What is open stands in `signoff/pending`, and the list below the table gives
the main items.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run at `331a707` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile setup at SS, 941 ps | slack at least 0 | +8.2 ps (func), +9.05 ns (shift) | `signoff` tile run at `331a707` |
| Tile hold at FF | slack at least 0 | +5.5 ps | same |
| Tile clock skew | at most 100 ps | 51.1 ps, latency 242 ps at SS | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | VSS 0.803%, VDD under 0.8%, at 42.9 mW | same |
| Tile size | about 24,000 cells | 25,902 synthesised (`MIDDLE_COUNT` 4), 30,191 placed | same |
| Tile utilization | 52% at the start | 52.0% at the floorplan, 62.9% routed | same |
| SLVT share | at most 28% | 0.53% flat (1,479 of 278,995 cells) | `check_block.py` on the block of `f748879` |
| M7 bands free of block metal | one third of the tracks | 67 bands, 33.3% of the tracks, no metal in them | same |
| Block global route | no overflow | 0 | block of `f748879` |
| Block detailed route, DRC, LVS | clean | 0 router violations, 0 DRC in the 215 windows drawn, LVS passed | `signoff` block run on `f748879` |
| Block setup at SS | slack at least 0 | -115.4 ps, 223 endpoints (valid fan-outs) | same |
| Block hold at FF | slack at least 0 | -3.4 ps, 33 endpoints (data inputs of tile 7) | same |
| Block port register skew | at most 47 ps about the mean | 50.9 ps at SS (5 of 28 error counters) | same |
| Block clock slew at TT | at most 60 ps | 145 ps on the table's gated flops (822 of 3,965 pins) | same |
| Skew across the core domain, flat | at most 100 ps | 117.3 ps at SS, 103.4 ps at FF | `scripts/flat_timing.sh` on the block of `f748879` |
| Flat timing | slack at least 0 | setup -248.2 ps at SS, hold -9.0 ps at FF | same |
| Block IR drop, top's share | at most 1.6% | VDD 4.68%, VSS 4.53% at 369 mW | `signoff` block run on `f748879` |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | worst 5.35% (6.68% at 1.25 times), VDD at `u_tile_6`; every instance fails on both rails | `scripts/flat_ir.py` on both runs |
| Block outline | about 5:1 | 668.928 x 151.74 um (4.41:1) | block of `f748879` |
| Channels between tiles | at most 10 um | 7.92 um | same |
| Scan chains | 8 core chains within 10%, ring chain alone | 5,590 to 5,591 flops, ring chain 76; shift passes through all 9 on the routed netlist | `make scan-shift` on the block of `f748879` |
| Virus toggle share | at least 80% of datapath flops each cycle | 73.3% over all ranks in the worst cycle; request ranks 4 and 5 at 40% | `make toggle-share` at `6156e49` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30 and 20 of 20; block 30 of 30 and 19 of 20 | `signoff` runs above |
| RTL coverage | 90% of lines and branches | tile 100% of lines and branches; block 99.2% and 98.3% | same |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Valid fan-out. The block's setup misses all start at a valid input in the
  middle of an edge and end at a tile up to 336 um away. With the clocks
  balanced, the top has about 200 ps for that wire and the routed fan-outs
  take about 250 ps. This needs repeaters placed and routed on the upper
  layers for these 48 nets, or a change of plan for the valid budget, and
  RTL freeze waits for it.
- Slew on the top's select and valid nets (243 pins over 320 ps at SS), and
  one driver 1.3 fF over its capacitance limit. Repair at global route saw
  them inside the limits. An ECO repair on the routed block with the
  extracted parasitics is the next step. Flat timing shows its worst path
  on one such net, 133 ps worse than the block's own timing of it.
- Hold by 3.4 ps at FF on data inputs of tile 7, and 9.0 ps flat. The tile
  clock delay chains are sized at SS, and at FF the tiles come out late.
- Skew across the core domain is 117 ps at SS, inside the top itself (table
  flops at 584 ps, error counters at 701 ps), and five error-counter port
  registers lie 51 ps from the mean, against 47 ps. The table's clock gates,
  upsized and unbuffered, give their flops 145 ps of clock slew at TT against
  60 ps, so they need a buffer under each gate after all.
- IR drop. At the virus power the block draws 369 mW over 0.1015 mm2, and
  the top's grid drops about three times its share. Fourteen bump columns
  and M9 strips cut the drop per milliwatt by 45%. The grid needs more
  metal on M8 and M9 and a check of where the rest of the drop lies.
  The bump pads themselves are not drawn, and four feed points per bump
  stand for each.
- The tile's VSS drop is 0.003 points over its share, at a clock buffer.
  With M5 at 4.32 um (variant `v3`, the committed flow) the tile drops
  0.544% and 0.517% and passes every check but slew at FF, where 13 pins are
  up to 4.9 ps over 320 ps. It replaces the tile under the block once that
  is repaired.
- The virus reaches 80% in no more than request ranks 1 and 2, because
  complementing a byte leaves its parity unchanged, valid stays high, and only
  16 of the 32 memory request ports can be valid in a slot.
- The aspect ratio is 4.41, short of about 5:1, because the spine needs 48 um
  for its routing.
- RTL freeze has not been declared.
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
