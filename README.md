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
spine below them, the M7 straps over the tiles (the block of the RTL of
`a1587a5` placed at a density of 0.25, run `tp`, as routed and before its
ECO stage; the flow's own final picture).*

The RTL of commit `c97adf3` registers the synchronised core reset once in
the top, as each tile already did, so that the whole core enters and leaves
reset on the same `clk` edge (`runs/reset_release.rst`). The tile's RTL did
not change. Both levels were built again on commit `a1587a5` from an empty
build folder (`runs/reset_build.rst`).

The tile is signed off: `signoff run signoff/lmx_tile.toml` gave
**SIGNOFF PASS lmx_tile** (27 passed) on that build, again on commit
`e0dd061`, and again on the work tree of commit `f371c16`, with the tile's
files unchanged each time; its record check found every recorded figure
repeated. The block is **not signed off**.
On commit `a1587a5`, at a placement density of 0.35, the block routed globally without overflow and in detail
to 0 violations in 15 passes (70 minutes on fourteen threads). A run of the
sign-off's parasitics, slack, clocks, electrical, power and ir checks on that
routed database before its ECO stage (SIGNOFF PARTIAL, not a sign-off) read
setup -37.7 ps at SS (28 endpoints), hold -28.7 ps at FF (296 scan inputs in
the schedule table), 39 slew pins and 424 memory response data inputs without
a port buffer, and passed IR (VDD 1.30%, VSS 1.02%). An OpenSTA session at TT
on the flow's own extraction read 278 table flop clock pins over the 60 ps
clock slew limit, up to 112.6 ps.
The ECO stage of commit `f371c16` repairs that block on its extraction
(port buffers, the slow table clock nets cut in halves, the slow data nets
split, setup, and hold to 6 ps at FF: 2,081 changed cells) and then routes
the whole block again from a fresh global route. That global route had no
overflow, but the detailed route fell only to 445 violations after 13
passes, its passes growing to about 15 minutes, and it was stopped (runs
`ecg` and `eci`; the block's own route: 0 after 15). Every one of its
violations lay in the schedule table's centre (x 250 to 300 um, y 0 to
50 um), where the block's own route had its last ones as well. All 256
entry clock gates and entry clock buffers stand there, since each entry's
flops spread about 53 um across the table, and the ECO adds 135 hold cells
and 140 clock buffers to the 3,805 cells of that box. Keeping the ECO's new
cells out of the box left its global route in overflow (run `ecj`).

The block was then placed again at a placement density of 0.25 in place of
0.35 (run `tp`, the flow of commit `724b394` with the density set on the command line;
the configuration now holds it). The top's cells spread over 350 um of the
spine where they had taken 260, the box of the table's clock cells held 7.8
signal pins a square um after the global route step where the block at
0.35 held 10.7 when routed, and the block routed to 0 violations in 8
passes (53 minutes on fourteen threads; 15 passes and 70 minutes at 0.35).
Its layout check passed (14 of 14) and its scan chains are as before. A
partial sign-off run on it before its ECO (not a sign-off) read setup
-61.1 ps at SS on 30 endpoints, hold -10.8 ps at FF on 3, 6 slew pins, 920
unbuffered inputs, and passed power and IR (VDD 1.03%, VSS 0.90%). Its ECO
stage (run `ecq`) changed 1,322 cells, and its fresh global route had no
overflow after 3 extra iterations and its detailed route 0 violations
after 10 passes. On that ECO database a run of sign-off's parasitics, slack
and electrical checks (SIGNOFF PARTIAL, not a sign-off) read setup +5.6 ps
at SS and hold +2.3 ps at FF, met in both modes at every corner, every port
buffered, and 4 slew pins over 320 ps at SS (worst 358.4 ps). The full
block sign-off run on it (SIGNOFF FAIL, 23 passed) then passed DRC, LVS,
routing, clock slew (53.9 ps at TT), IR and every function check; its
electrical group fails on those 4 slew pins, its record group on figures
recorded from the old RTL's block, and the other failed groups only on
pending rows that nothing failed under any more, which are now gone. Flat timing of the two
levels fails (setup -63.70 ps at SS on 115 endpoints, hold -3.29 ps at FF
on 92, both at `u_tile_7`'s port inputs), flat skew is 83.12 ps (at most
100), and the block's scan shift test passes (`runs/reset_build.rst`). The last full sign-off run of the block is of the
old RTL (SIGNOFF FAIL, 23 passed, `runs/lmx_fabric/stacks.rst`).

CI (`.ci/run`, which calls `make ci`) passed in a clean clone of commit
`da36355` with an empty HOME (10 passed, 0 failed); the commit after it
sets the block's placement density to 0.25, which CI's block steps
(synthesis and the early check) do not reach, and adds records and
documents.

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
| Block DRC, LVS, routing | clean | DRC, LVS and routing groups pass (0 router violations) on the ECO database of run `ecq` | `signoff run signoff/lmx_fabric.toml -j 14` on that database, work tree of `7c34cdb` (`runs/reset_build.rst`) |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | 0.683% worst rail at 43.75 mW | same |
| Tile size | about 24,000 cells | 25,865 synthesised (`MIDDLE_COUNT` 4) | same |
| Block size | about 15,000 cells of its own | 20,672 synthesised | `signoff --only size` on `a1587a5` |
| Block die area | goal at most 105,000 um2 | 101,247 um2 (708.864 x 142.83 um) | `flow/lmx_fabric/floorplan.py` (`runs/lmx_fabric/rebuild.rst`) |
| Block global route | no overflow | 0 (26.92% usage) at density 0.25; 0 (25.95%) at 0.35, and the ECO stage's fresh global route of that block 0 (26.41%) | block flow, run `tp`; block flow on `a1587a5` and ECO run `ecg` of `f371c16` (`runs/reset_build.rst`) |
| Block detailed route | no violation | density 0.25: 0 after 8 passes, and the ECO stage's route 0 after 10 (run `ecq`); density 0.35: 0 after 15 passes, and the ECO stage's route of `f371c16` stopped at 445 after 13, every violation in the schedule table's centre | runs `tp` and `ecq`; block flow on `a1587a5`, ECO runs `ecg` and `eci` (`runs/reset_build.rst`) |
| Block setup at SS | slack at least 0 | +5.6 ps on the ECO database (run `ecq`, density 0.25), both modes; -61.1 ps on that block before its ECO. Density 0.35: -37.7 ps before its ECO, its ECO's route stopped | partial sign-off runs (`build/signoff/lmx_fabric_eco_partial`, `build/signoff/lmx_fabric_base_routed`) (`runs/reset_build.rst`) |
| Block hold at FF and TT | slack at least 0 | +2.3 ps at FF on the ECO database (run `ecq`), both modes; -10.8 ps at FF (3 endpoints) before its ECO. Density 0.35: -28.7 ps (296 endpoints) before its ECO | same |
| Block slew, port buffers | within the limits; every port buffered | ECO database (run `ecq`): 4 pins over 320 ps at SS (worst `_29711_/A1`, 358.4 ps), 1 at TT and FF; every port buffered. Before its ECO: 6 pins, 920 inputs without a buffer | same |
| Block clock slew at TT | at most 60 ps | 53.9 ps on the ECO database of run `ecq`; 78.8 ps on 18 of 4,183 pins before its ECO. Density 0.35: 112.6 ps (278 pins) in an OpenSTA session on the flow's extraction | full and partial sign-off runs (`build/signoff/lmx_fabric`, `build/signoff/lmx_fabric_base_routed`), `runs/reset_build.rst` |
| Block IR drop, top's share | at most 1.6% | VDD 1.04%, VSS 0.92% on the ECO database of run `ecq` (7.29 and 6.46 mV of 0.7 V); VDD 1.03%, VSS 0.90% before its ECO | full and partial sign-off runs, `runs/reset_build.rst` |
| Flat timing | slack at least 0 | ECO database of run `ecq`: setup -63.70 ps at SS in func (115 endpoints, the worst from `mem_rsp_valid[29]` into `u_tile_7`), +53.28 at TT, +119.28 at FF; hold -3.29 ps at FF (92 endpoints), +16.63 at TT, +25.51 at SS | `scripts/flat_timing.sh` with the sign-off parasitics of both levels (`runs/reset_build.rst`) |
| Skew across the core domain, flat | at most 100 ps | 83.12 ps at SS, 72.60 at TT, 73.08 at FF on the ECO database of run `ecq` | same |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | 1.392% worst (1.739% at 1.25 times), every tile instance and rail passes, on the ECO database of run `ecq` | `scripts/flat_ir.py` on the full block run and the tile's run (`runs/reset_build.rst`) |
| Block outline, channels, M7 bands, SLVT | about 5:1; at most 10 um; one third of M7 free; at most 28% | 4.96:1; 5.04 um; 71 bands, 33.3% of the tracks, no block metal in them; 0.09% flat; top utilization 15.2% at density 0.25 (14 of 14 passed) | `flow/scripts/check_block.py` on the routed block of run `tp`, before its ECO (`runs/reset_build.rst`) |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Scan chains, block | chains within 10% | 8 chains of 5,617 to 5,618 flops on `clk` (spread 0.0%) and one of 76 on `ring_clk`; shift passes through all 9 | `flow/scripts/scan_chains.py` on the routed block of run `tp`; `tests/scan_shift/run.sh fabric` on the ECO database of run `ecq` (`runs/reset_build.rst`) |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,coverage,mutants` on the work tree of `c97adf3` (`runs/reset_release.rst`) |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` on `c97adf3` |

## Open items

- Block sign-off (see the status above and `signoff/pending`). The full
  run on the ECO database of run `ecq` gave SIGNOFF FAIL, 23 passed: the 4
  slew pins of its electrical group are unrepaired, and its record group
  still holds the figures recorded from the old RTL's block (commit
  `dcf3118`), to be recorded again by the first passing run.
- Flat timing fails on that database at `u_tile_7`'s port inputs: setup
  -63.70 ps at SS (115 endpoints) and hold -3.29 ps at FF (92), where the
  flat tree clocks the tile's port flops 57 ps before the port budget's
  reference register. The hierarchical slack group, which times the tile
  by its Liberty view, meets both.
- The ECO database of run `ecq` has 4 slew pins over 320 ps at SS (worst
  358.4 ps), and no repair of them has run.
- Flat timing, flat IR, skew across the hierarchy and the block's scan
  shift test have not run on a block of the RTL of `c97adf3`; their last
  figures are from the old RTL (`runs/lmx_fabric/stacks.rst`,
  `runs/checks.rst`). The layout check and the scan chain check ran on the
  routed block of run `tp` before its ECO.
- The table entries' clock nets: one buffer drives each entry's flops over
  up to 88 x 27 um; on the routed block at density 0.25, before its ECO, 18
  of their clock pins read over 60 ps at TT (sign-off, up to 78.8 ps), and
  on the routed block of `a1587a5` at 0.35, 278 (flow's extraction). The ECO stage cuts the
  nets over 62 ps at SS in halves; cutting them into groups of 30 or 50 um
  kept the ECO's global route in overflow, and a tree step that grouped
  them (with the scan runs of `bf89efa`) stopped in global route. The
  flow's tree step does not split them.
- The routed block of `a1587a5` holds 8,615 hold cells: chains of them
  reach 2,825 tile memory-response data inputs and the scan inputs of 1,852
  schedule-table, 562 select-generator and 232 error-counter flops
  (`flow/lmx_fabric/route_probe/hold_sinks.tcl`). Only 105 scan links run
  from a table flop into another register; the bare QN-to-SI links take
  hold delay at the flow's 20 ps margin. The ECO stage adds 1,387 more at
  its 6 ps margin. The repair's summary lines undercount these cells.
- The schedule table's centre holds the block's hardest routing: every
  violation of the ECO's route on the block at density 0.35, and that
  block's own route's last ones, lay in x 250 to 300 um, y 0 to 50 um,
  where the 256 entry clock gates and buffers stand with 672 hold cells
  (10.7 signal pins a square um). At density 0.25 the block routed in 8
  passes; whether its ECO stage, which adds cells there, routes as well is
  not yet known. Each entry's flops still spread across the table, so every
  entry's clock starts in its centre.
- The testbench runs resets shorter than one `clk` cycle but does not judge
  them, since the specification asks for at least one cycle; all read as
  the edge rule gives (`runs/reset_release.rst`).
- One control mutant survives, the ring node's capture condition of the
  core's refused bit, which cannot reach an output (`runs/mutants.rst`).
  The bench's runs take about 41 s, over signoff's aim of 40 s.
- With `MIDDLE_COUNT` 6, the bench's `power_virus` run stops on its own
  check, because the committed virus schedule is written for four middle
  switches.
- Request ranks 4 and 5 reach 40% toggle share on their own, since only 16
  of their 32 lanes can be enabled in a cycle (design review T7, V11).
- The timing views of both levels leave out the OCV and take ideal pin
  edges; the integration notes give the margin to add.
- The release (hand-off views of the block, `signoff run --release` on the
  block, tag `v1.0`, and the end-to-end time of `make signoff`) waits for
  the block's sign-off.
- `flow/lmx_fabric/eco_moves.txt` (cell moves before the ECO route) and the
  tiles' clock balance of `flow/lmx_fabric/eco_edits.tcl`
  (`ECO_TILE_BALANCE`) stay in the tree but out of the build: the moves ran
  at commit `e26c96e` on a block layout of the old RTL, and the balance in
  every block ECO up to commit `fe5dc61`.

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
