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
spine's routing below them, the M7 straps over the tiles (block of commit
`90e0d0a` on the tile of commit `9653a5d`).*

The design is **not signed off** at the block level. The tile is: `signoff`
gave **SIGNOFF PASS lmx_tile** (26 passed) on the tile of commit `9653a5d`,
the committed flow with its ECO stage. The block, rebuilt on the final tile
views at commit `90e0d0a`, passes 24 check groups, among them equivalence,
LVS, DRC, routing, crossings, bench, gatesim, coverage, mutants and every
constraint audit. The macros and clocks groups failed only on their pending
rows, under which nothing fails any more: the tile views match, and the port
registers lie within 31.1 ps of the mean. The block fails setup by 102 ps on
72 endpoints, hold by 27 ps at FF on the tiles' data and valid inputs, the
slew limit on 2 pins, and IR drop (2.63% against the top's 1.6%, after three
different grid attempts). RTL freeze is
declared at the RTL of commit `7844df7` (doc/plan.rst). What is open stands
in `signoff/pending`, and the list below the table gives the main items.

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
| SLVT share | at most 28% | 0.71% flat (2,012 of 282,440 logic cells) | `check_block.py` on the block of `90e0d0a` |
| M7 bands free of block metal | one third of the tracks | no block metal in the 67 bands | same |
| Block global route | no overflow | 0 (973,728 um) | block of `90e0d0a` |
| Block detailed route, DRC, LVS | clean | 0 router violations, DRC passed, LVS passed | `signoff` block run on `90e0d0a` (`runs/lmx_fabric/signoff.rst`) |
| Block setup at SS | slack at least 0 | -102.0 ps, 72 endpoints (ring target read data, select generator, valid pins) | same |
| Block hold at FF | slack at least 0 | -27.2 ps, 1,838 endpoints (tiles' data and valid inputs); -16.9 ps at TT | same |
| Block slew and capacitance | within the limits | capacitance passed; slew 2 pins over, worst 355.8 ps against 320 ps | same |
| Block clock slew at TT | at most 60 ps | 48.5 ps | same |
| Block port register skew | at most 47.05 ps about the mean | 31.1 ps at SS, 32.6 ps at FF | same |
| Skew across the core domain, flat | at most 100 ps | 93.0 ps at SS, 88.5 ps at FF | `scripts/flat_timing.sh` on the block of `90e0d0a` |
| Flat timing | slack at least 0 | setup -229.7 ps at SS (780 endpoints), hold -11.5 ps at FF (31 endpoints) | same |
| Block IR drop, top's share | at most 1.6% | VDD 2.63%, VSS 2.61% at 374.2 mW | same |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | worst 3.17% (3.97% at 1.25 times), VDD at `u_tile_6`; 8 of 16 instance rails fail | `scripts/flat_ir.py` on the sign-off runs of `9653a5d` (tile) and `90e0d0a` (block) |
| Block outline | about 5:1 | 668.928 x 151.74 um (4.41:1) | `check_block.py` on the block of `90e0d0a` |
| Channels between tiles | at most 10 um | 7.92 um | same |
| Scan chains | 8 core chains within 10%, ring chain alone | shift passes through the tile's 8 chains and the block's 9 (5,590 to 5,591 flops, ring chain 76) | `tests/scan_shift/run.sh` on the routed block of `90e0d0a` |
| Virus toggle share | at least 80% of datapath flops each cycle | 83.0% of the data and parity flops in the worst cycle; request ranks 4 and 5 at 40% | `make toggle-share` at `0aabff0` |
| Mutants caught | 26 of 30, 14 of 20 in control | block 30 of 30 and 19 of 20; tile passed | `signoff` runs above |
| RTL coverage | 90% of lines and branches | tile 100% of lines and branches; block 99.2% and 98.3% | same |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block setup (-102.0 ps, 72 endpoints). Most are paths between the top's
  own registers: the ring target's read data (address register to read
  data, through nets of 24 to 42 fF with 100 to 310 ps of slew), the select
  generator and the table's clock-gate enables. Setup repair over every
  endpoint left 7 misses at global route (worst -6.3 ps), and the routed
  extraction read the same path at -102 ps in the flow's own view as in
  sign-off, so the loss lies between global route and the routed block. The
  rest are valid pins (design review, T6).
- Block hold at FF (-27.2 ps, 1,838 endpoints, all at tile inputs). The
  flow's port budgets count from a reference register that the tree step
  chose, a table flop clocked 12 ps later at FF than the register that
  sign-off chooses for that corner, so the flow's hold repair stopped short.
  At the valid pins the window is gone: setup is met by a few ps and hold
  misses by 27 ps (T6).
- A block ECO stage (`make -f flow/lmx_fabric/Makefile eco`, commit
  `89a0b12`) repairs the routed block on its own extraction, with the
  reference register chosen on that extraction, and routes it again in full.
  In its own view it took setup from -102.0 to +2.5 ps and hold from a
  total of -21,013 ps to -95.8 ps, worst still -28.0 ps on
  `u_tile_4/mem_rsp_valid[21]`. Its fresh global route ended with 594
  overflow, and detailed routing stalled near 390 violations after 17
  iterations (125 minutes), so it was stopped (`runs/lmx_fabric/signoff.rst`).
- Slew: 2 pins over the 320 ps limit at SS (355.8 ps), new on this run.
- IR drop. The M7 straps beside each tile's pin centre line and the 3 x 7 V6
  arrays took the top's drop from 3.41% and 3.47% to 2.63% and 2.61%
  against 1.6% (`runs/lmx_fabric/ir_grid.rst`); flat, 8 of the 16 instance
  rails still exceed 2.4%. The rest lies between each tile's centre line and
  its nearest bump column. The bump pads themselves are not drawn (design
  review, T4).
- Flat timing: setup -229.7 ps at SS on select paths into the tiles, where
  the joined flat extraction reads up to 756 ps on one net (not examined),
  and hold -11.5 ps at FF on 31 endpoints (`runs/checks.rst`).
- The tile ECO also swapped the hold buffers on the branches that reach only
  the valid registers. They do not limit setup, and without them the tiles'
  hold times at the valid pins rose by about 20 ps, which the top must make
  up. The edit should keep them (`runs/lmx_tile/eco.rst`). The tile's ECO
  also reads its constraints before the extraction (the block's reads them
  after it, `ECO_SPEF_FIRST`).
- The virus reaches 80% of the data and parity flops in every cycle, but
  request ranks 4 and 5 stay at 40%: only 16 of their 32 lanes can be
  enabled in a cycle, so no legal virus gets past 50% there (design review,
  T7). The valid flops, which the virus holds at 1, bring the block-wide share
  to 77.5%.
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
| `make -f flow/lmx_fabric/Makefile eco` | the block's ECO stage on the routed block (variant `eco`; its one run was stopped in detailed routing) |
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
