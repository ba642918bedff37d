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

*Routed `lmx_fabric`, 648.96 x 151.74 um: the eight tiles in one row, the
spine's routing below them (block run `c35a`, commit `0cda6df`, on the tile
of commit `30212e0`).*

The design is **not signed off**. Both levels have been routed to GDS from
the committed flow and run through `signoff` in full; the figures below name
the run and commit that made them. The tile passed 25 of `signoff`'s checks
(setup, hold, DRC, LVS, equivalence, bench and coverage among them) and fails
on its scan output buffers, since fixed in the flow, and on VSS drop at the
virus power. The block passed 17 checks, among them routing, LVS, crossings,
bench, mutants and power, and fails setup at the valid fan-outs, clock slew
in the schedule table, equivalence at four tile scan inputs, M9 width in DRC
and IR drop; its timing audit checks (clocks, sdc, constrained, exceptions)
had not ended when this page was written. What is
open stands in `signoff/pending`, and the list below the table gives the
main items.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run at `30212e0` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile setup at SS, 941 ps | slack at least 0 | +7.1 ps (func), +9.05 ns (shift) | `signoff` tile run at `30212e0` |
| Tile hold at FF | slack at least 0 | +8.2 ps | same |
| Tile clock skew | at most 100 ps | 61.5 ps, latency 243 ps at SS | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | VSS 0.90%, VDD under 0.8% at 43 mW | `signoff --only power,ir` on the same layout, virus window |
| Tile size | about 24,000 cells | 25,902 synthesised (`MIDDLE_COUNT` 4), 30,248 placed | same |
| Tile utilization | 52% at the start | 52.0% at the floorplan, 63.0% routed | same |
| SLVT share | at most 28% | 0.45% flat (1,245 of 277,682 cells) | `check_block.py` on `c35a` |
| M7 bands free of block metal | one third of the tracks | 65 bands, 33.3% of the tracks, no metal in them | same |
| Block global route | no overflow | 0 after 30 iterations | block run `c35a`, commit `0cda6df` (placement of run `d35`) |
| Block detailed route, DRC, LVS | clean | 0 router violations, LVS passed; DRC fails M9.W.5 at the bump pads and M9 straps | `signoff` block run on `c35a` |
| Block setup at SS | slack at least 0 | -205.3 ps, 2,366 endpoints (valid fan-outs) | `signoff` block run on `c35a` |
| Block hold at FF | slack at least 0 | -0.8 ps (-14.5 at SS) | same |
| Skew across the core domain, flat | at most 100 ps | 259 ps at SS, 139 ps at FF | `scripts/flat_timing.sh` on `c35a` and the tile of `30212e0` |
| Block IR drop, top's share | at most 1.6% | VDD 2.29%, VSS 2.15% (tiles at 9.42 mW each) | `signoff` block run on `c35a` |
| Block outline | about 5:1 | 648.96 x 151.74 um (4.28:1) | block runs since `e9feef0` |
| Channels between tiles | at most 10 um | 5.04 um | same |
| Scan chains | 8 core chains within 10%, ring chain alone | 5,590 to 5,591 flops, ring chain 76; shift passes through all 9 on the routed netlist | `make scan-shift` on `c35a` |
| Virus toggle share | at least 80% of datapath flops each cycle | 73.3% over all ranks in the worst cycle; request ranks 4 and 5 at 40% | `make toggle-share` at `6156e49` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30 and 20 of 20; block 29 of 30 and 16 of 20 | `signoff` tile run at `30212e0`; `runs/mutants.rst` |
| RTL coverage | 90% of lines and branches | tile 100% of lines and branches; block 99.2% and 98.3% | `signoff` tile run at `30212e0`; block at `9d51c60` |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- The block's setup misses come from the valid inputs at the middle of each
  edge, which fan out to all eight tiles up to 300 um away within 200 ps
  (`mem_rsp_valid` and `st_req_valid`). No repair has closed them; they need
  a change of plan for the valid fan-out.
- The top's clock tree meets the tile pins without allowing for the tiles'
  own insertion delay, so the table's flops are clocked 260 ps after the
  tiles' at SS, and the table's entry clocks break the slew limit since
  their buffers were bypassed to clear global routing
  (`runs/lmx_fabric/signoff.rst`, `runs/checks.rst`).
- The block's IR drop exceeds its share at the north row's corners, and the
  block's power check still counts each tile at its whole-run average rather
  than its 43 mW at the virus. Flat IR per tile instance has not been run.
- The tile's VSS drop (0.90% against 0.8%) is worst in the rows north of
  its last M6 strap pair, which only M5 feeds.
- The block's M9 bump pads and straps are wider than the deck's 2 um
  maximum for M9.
- The virus reaches 80% in no more than request ranks 1 and 2, because
  complementing a byte leaves its parity unchanged, valid stays high, and only
  16 of the 32 memory request ports can be valid in a slot.
- The aspect ratio is 4.28, short of about 5:1, because the spine needs 48 um
  for its routing.
- RTL freeze has not been declared.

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
