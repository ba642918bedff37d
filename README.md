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

The tile is signed off: `signoff` gave **SIGNOFF PASS lmx_tile** (27
passed) on the tile built from an empty build folder by `make signoff` on
commit `26fec3e`, with the figures of its earlier sign-off on `c3791d2`
(26 passed) to the tenth of a picosecond, and with `--release` (27 passed)
on commit `b72d45b` (`runs/lmx_fabric/straps_build.rst`,
`runs/lmx_tile/signoff.rst`). The block is **not signed off**. Its last
full sign-off run is of the ECO database of the re-placed block
(`build/signoff/lmx_fabric` of 2026-12-22, work tree of commit `dcf3118`,
now lost with that machine): **SIGNOFF FAIL**, 26 passed; hold, the port
buffers, LVS, routing, power and the function checks passed, and setup
(-892.5 ps at SS), slew and capacitance failed behind hold buffers that
the ECO put on long memory-response valid nets, with IR drop at VDD
1.707% and VSS 1.690% against 1.6% (`runs/lmx_fabric/signoff.rst`). The
ECO now estimates the nets that its repairs create (commit `5c528da`), and
the grid step draws a second M7 strap of each net in every band period,
for which the flow-side estimate read 1.36% and 1.43%
(`runs/lmx_fabric/ir_straps.rst`); as first written it drew the VSS straps
only, which commit `26fec3e` corrected and now checks. The block built with
both routed globally without overflow, but its detailed route fell only to
395 violations in eleven passes (`runs/lmx_fabric/straps_build.rst`): 420
of the 450 after its tenth pass lay within 0.3 um of an M7 strap, where
the via stacks from the M2 rails had pads 0.37 to 0.39 um wide at every
rail. The grid step draws those pads 0.11 to 0.13 um wide since commit
`739bd73`, with the same cuts, and the block so built (variant `stacks`)
gained 4.9% of routing capacity, met setup at global route (+1.7 ps in the
flow's estimate, -58.3 before) and routed in detail to 4 violations by its
34th pass (`runs/lmx_fabric/stacks.rst`). Routed again with the 35-pass
end, it left 6 violations at that place after 2 h 14 min of detailed
route, and a run of the power and ir checks alone on it (not a sign-off)
read VDD 1.178% and VSS 1.022%, and flat IR 1.394% at worst. Its ECO stage
did not finish: the tiles' clock pins arrive 20 to 56 ps later at FF in
the routed extraction than in the global-route estimate that balanced
them, hold repair put 2,916 hold buffers at the memory-response inputs,
2,304 of them in the north row, and the route of the changed nets stalled
at about 41,500 violations (same record). With the tiles balanced again
on the extraction in the ECO stage (commit `21e882a`), the ECO put in 3
hold buffers and routed to 0 violations in 38.5 minutes; a run of the
sign-off's parasitics, slack, clocks, electrical, power, ir and routing
checks on it (SIGNOFF PARTIAL, not a sign-off) passed hold at every
corner, IR (VDD 1.16%, VSS 1.02%), capacitance and routing, and failed
setup at SS (-133.9 ps, 63 endpoints into `u_tile_7` and the far tiles),
slew (23 pins) and clock slew at TT (3 pins at 66.25 ps against 60); flat timing passed hold (+6.25 ps at FF) and skew and
failed setup (-194.2 ps at SS). The ECO's incremental route then sent its
new long nets round the spine on M2 and M3 (net17061: 269 um routed for
111 um between its pins); commit `28bb987` gives that route
`-resistance_aware` (guides of the 294 nets from 13,276 to 3,095 um on M2
and M3 in probes), keeps threshold-voltage swaps in place, and adds a
post-route Vt pass on the routed extraction. A full sign-off run of that
ECO's database (2026-12-23, **SIGNOFF FAIL**, 23 passed) read setup
-39.9 ps on 2 endpoints (from -133.9 on 63), slew on 5 pins (from 23), clock
slew 64.61 ps at TT on 3 pins, hold +4.79 ps, IR and power passing, but
failed drc, routing and lvs: the pass had extracted in the stage's own
session, which drops the router's patches. Commit `3febb49` extracts in a
session of its own and sizes up five table entry clock drivers; its ECO
run did not converge (861 violations after 29 passes) and was stopped, so
no valid routed database of the block exists at the end of that session.
On the work tree of `3febb49` the tile gave **SIGNOFF PASS lmx_tile** (27
passed) again (`runs/lmx_fabric/stacks.rst`). CI passed in a clean clone of `0126adf`
(10 passed, 0 failed). Earlier, CI (`make ci`) passed in a clean
clone of commit `b2a6403` (10 passed, 0 failed; later commits change records only). RTL freeze is
declared at the RTL of commit `7844df7` (doc/plan.rst), with the changes
of commit `37ac38b` made under it for the review findings V3 and V4. What
is open stands in `signoff/pending` and in the list below the table.

## Targets and measured results

Every figure comes from the run named beside it. The tile was built from
an empty build folder on the sources of commit `a96b280`. The block was
placed again on the routed tile with the flow scripts of commit `b72d45b`
(`runs/lmx_fabric/replace.rst`), and its ECO stage ran with those of
commit `dcf3118` (`runs/lmx_fabric/eco.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | 16 | 16.00 | `signoff` bench, tile run on `c3791d2` |
| Request latency | at most 5 cycles | 5 | same |
| Result latency | at most 5 cycles plus the programmed delay | 5 | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (26 on `c3791d2`) | `make signoff`'s tile run on `26fec3e`, from an empty build folder (`build/signoff/lmx_tile`, `runs/lmx_fabric/straps_build.rst`); before it `signoff run signoff/lmx_tile.toml -j 4 --record` on `c3791d2` (`runs/lmx_tile/signoff.rst`) |
| Tile setup at SS, 941 ps | slack at least 0 | +25.8 ps | same |
| Tile hold at FF | slack at least 0 | +6.9 ps | same |
| Tile port register skew | at most 47.05 ps | 23.6 ps at SS (21.3 ps on `c3791d2`, same wire length; not traced) | same |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations | same |
| Tile IR drop at virus power | at most 0.8% (its share of 2.4%) | 0.683% worst rail at 43.75 mW (VDD 0.64%, VSS 0.68% on `c3791d2`) | same |
| Tile size | about 24,000 cells | 25,865 synthesised (`MIDDLE_COUNT` 4) | same |
| Block die area | goal at most 105,000 um2 | 101,247 um2 (708.864 x 142.83 um) | `flow/lmx_fabric/floorplan.py` of the rebuild (`runs/lmx_fabric/rebuild.rst`) |
| Block global route | no overflow | 0; 0 with both second M7 straps at a 22% layer adjustment; 0 with the narrow via stacks | re-placed block, flow scripts of `b72d45b` (`runs/lmx_fabric/replace.rst`); `make signoff` on `9aca952` (`runs/lmx_fabric/straps_build.rst`); variant `stacks` on `739bd73` (`runs/lmx_fabric/stacks.rst`) |
| Block detailed route | no violation | 0 after 26 iterations on the re-placed block; 318 after the ECO stage's route of its changed nets (65 passes, held from the 6th); with both second straps 395 after 11 passes (stopped); with the narrow stacks 4 after 34 passes, at one cell's two pins, still 4 after 48; with the 35-pass end 6 after 34 passes (0 to 33) in 2 h 14 min on 14 threads; its ECO route (2,916 new hold buffers, 2,304 in the north row) 41,515 after 5 passes, stopped | same; `runs/lmx_fabric/eco.rst`; `runs/lmx_fabric/straps_build.rst`; `runs/lmx_fabric/stacks.rst` |
| Block setup at SS, sign-off | slack at least 0 | -892.5 ps on the ECO database (140 of 18,286 endpoints, memory response valid inputs to `u_tile_7` behind an ECO hold buffer driving 80.6 fF); -78.4 ps (18 endpoints) on the routed block before it | full `signoff` run of the ECO database (`build/signoff/lmx_fabric`, `runs/lmx_fabric/signoff.rst`); before it `build/signoff/lmx_fabric_base` |
| Block hold at FF and TT, sign-off | slack at least 0 | pass at every corner and mode on the ECO database; -24.9 ps at FF (1,539 endpoints) before it | same |
| Block slew and capacitance, port buffers | within the limits; every port buffered | ECO database: 100 pins over 320 ps at SS (worst 2.169 ns), 15 over their capacitance limit (80.6 fF against 23.04), every port buffered; before it 4 slew pins and 8 unbuffered inputs | same |
| Block structure, macros, LVS, routing | clean | pass (scan outputs with one driver each, the routed tile's abstract in the database) | same |
| Block outline, channels, M7 bands, SLVT | about 5:1; at most 10 um; one third of M7 free; at most 28% | 4.96:1; 5.04 um; 71 bands, 33.3% of the tracks, no block metal in them; 0.09% flat (262 of 276,028 logic cells) | `flow/scripts/check_block.py` on the rebuilt block, 14 passed, 0 failed (`runs/checks.rst`) |
| Block IR drop, top's share | at most 1.6% | VDD 1.707%, VSS 1.690% on the ECO database at the spine's top row under `u_tile_3` (x = 303 um); with both second M7 straps and the narrow stacks, routed and before its ECO, VDD 1.178% and VSS 1.022% in a run of the power and ir checks alone (SIGNOFF PARTIAL, not a sign-off) | same; `signoff run --only power,ir` on variant `stacks` (`build/signoff/lmx_fabric_stacks_pir`, `runs/lmx_fabric/stacks.rst`) |
| Flat timing | slack at least 0 | ECO database: setup -926.2 ps at SS (305 endpoints, same cause as the block's setup), hold +25.5 ps at SS and -4.8 ps at FF (35 endpoints, from -33.2 ps and 2,259 before the ECO), 124 slew pins at SS | `scripts/flat_timing.sh` on the ECO database with its sign-off extraction (`runs/checks.rst`) |
| Skew across the core domain, flat | at most 100 ps | pass: 94.3 ps at SS and 99.1 ps at FF on the ECO database, since the ECO took the delay cell off `u_tile_2/clk` (181.6 ps before) | same |
| Flat IR per tile instance | at most 2.4% at the virus power (3% at 1.25 times) | pass: worst 1.728% (VSS of `u_tile_5`), 2.160% at 1.25 times, 380 mW, on the ECO database; 1.394% (VSS of `u_tile_0`), 1.743% at 1.25 times, 378.8 mW, on the narrow-stack block before its ECO | `scripts/flat_ir.py` on the sign-off runs of the ECO database and of the tile (`runs/lmx_fabric/signoff.rst`); on the power and ir run of variant `stacks` (`runs/lmx_fabric/stacks.rst`) |
| Scan chains, tile | 8 chains within 10% | 628 to 652 flops, spread 3.7%; shift passes through all 8 | `make scan-chains` and `tests/scan_shift/run.sh tile` on the rebuilt tile |
| Scan chains, block | chains within 10% | 8 chains of 5,617 to 5,618 flops on `clk` (spread 0.0%) and one of 76 on `ring_clk`; shift passes through all 9 | `make scan-chains` and `tests/scan_shift/run.sh fabric` on the re-placed block before its ECO stage (`runs/checks.rst`) |
| Virus toggle share | at least 80% of datapath flops each cycle | 93.3% of the payload data bits of every lane register, at every edge | `make toggle-share` on the bench of this commit (`runs/toggle_share.rst`) |
| RTL coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | block 99.2% of lines and 98.4% of branches; mutants 30 of 30 and 19 of 20 | `signoff run signoff/lmx_fabric.toml --only lock,design,bench,mutants` with the parity test of commit `94e9e21`; coverage from `make ci` on `e791aa3` |
| No unknown control output after each reset | four-state simulation | passes | `make reset-check` |

## Open items

- Block sign-off, cause now found: on the narrow-stack block the tiles'
  long clock nets (260 um of M6 from one leaf buffer to two tiles' clock
  delay chains) read 20 to 56 ps slower at FF in the extraction than in
  the global route step's estimate, on which the tiles were balanced; hold
  at FF on the tiles' memory-response data pins fell from +14.5 to
  -30.8 ps, the ECO stage's hold repair put in 2,916 hold buffers, mostly
  in the north row, and its route stalled near 41,500 violations
  (`runs/lmx_fabric/stacks.rst`). The fix (short clock nets to the tiles,
  or balancing the tiles again on the extraction before hold repair) is
  not yet made. Before it: the ECO stage's route of the changed nets had stopped
  on flop pins under the spine's M7 strap columns (DRT-1231) and held 318
  violations (design review V6, `runs/lmx_fabric/eco.rst`); the block
  with both second straps stalled in its own detailed route at the same
  stacks. The stacks' pads are narrow since commit `739bd73`, the ECO
  routes only the changed nets and those left in a violation again
  (`6d88441`), and moves the one cell whose pins kept the narrow-stack
  block's last violation (`f35a0e1`). No block with the narrow stacks has
  been through the ECO and sign-off yet (`runs/lmx_fabric/stacks.rst`).
- Block setup, slew and capacitance on the ECO database: the ECO's hold
  repair timed the nets it created without parasitics, and put HB4 hold
  buffers at the port end of long memory-response valid nets (one drives
  80.6 fF with 1.18 ns of slew), so setup read -892.5 ps at SS. With
  placement estimates for new nets (commit `5c528da`) the repairs put in
  64 hold buffers where they had put 909 and met setup (+0.71 ps) and hold
  (+10.05 ps) before the route; that run's route was lost with its machine,
  so the fix is not yet measured after routing.
- IR drop of the top, VDD 1.707% and VSS 1.690% against 1.6% in the last
  sign-off run, at the spine's top row under `u_tile_3`. The block with
  both second straps and the narrow stacks, routed and before its ECO,
  read VDD 1.178% and VSS 1.022% in a run of the power and ir checks alone
  (SIGNOFF PARTIAL, `runs/lmx_fabric/stacks.rst`); it stays open until a
  full sign-off run of a finished block reads it. The flow-side estimate puts the local
  causes at 0.06 points (the row's port buffers) and 0.08 points (the
  table's clock cluster), and a second M7 strap of each net per band
  period at 1.36% and 1.43%. The grid step has drawn the VSS straps since
  commit `e34cd42` and the VDD straps since `26fec3e` (the first offsets
  put them in the reserved band, and the grid generator left them out
  silently); no sign-off run of a block with both exists yet
  (`runs/lmx_fabric/ir_straps.rst`, `runs/lmx_fabric/straps_build.rst`).
- Flat timing on the ECO database: setup as the block's, hold -4.8 ps at
  FF on 35 endpoints, 124 slew pins; the skew passes (94.3 ps at SS). The
  tile's timing views leave out the tile's own OCV and are written with
  ideal pin edges, so flat timing is the binding check on paths through
  tile pins (design review V12, decided). Flat IR passes on the ECO
  database (worst 1.728%).
- The request ranks 4 and 5 reach 40% toggle share on their own, since only
  16 of their 32 lanes can be enabled in a cycle (design review T7, V11).
- The release (block views, `signoff run --release` on the block, tag
  `v1.0`) waits for the block's sign-off. `make signoff` ran from an empty
  build folder on 2026-12-22 (commit `26fec3e`): the tile through its
  sign-off in 58 minutes of flow and 16 of sign-off, the block through
  placement and its tree; its global route step then stopped on three
  gcells of the schedule table one track over in the incremental route
  after slew repair (GRT-0116), and, with overflow let through, on EST-0005
  after hold repair had undone its own moves for 84 minutes. The block now
  routes globally at a 22% layer adjustment, at which the same database
  routed without overflow (commit `9aca952`), and the step was started
  again from the tree step's database (`FROM=block_route make signoff`),
  which then ended without overflow in 54.5 minutes (setup -58.3 ps at SS
  on 3 error-counter endpoints before the ECO, hold +10.45 ps); its
  detailed route began at 19:11 UTC and had 395 violations left after its
  tenth pass (no pin without an access point), when the session ended.
  The end-to-end time is therefore not measured. With the narrow stacks
  the block's global route step took 60 minutes and its detailed route
  over 2.5 hours, most of it in passes after the tenth that ran on one
  thread around a few violations (`runs/lmx_fabric/stacks.rst`): 4 from
  pass 34 to pass 48, pass 49 alone over 27 minutes. The block's route now
  ends after 35 passes and leaves the rest to the ECO stage (commit
  `fbcb9b6`): run so, the detailed route to GDS took 2 h 20 min on 14
  threads and left 6 violations to the ECO stage. The whole `make signoff`
  time stays unmeasured against the release's six-hour target.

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
