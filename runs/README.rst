Runs
====

One row for each run that decided something, newest last. Slack is the worst
setup slack at SS (0.63 V, 100 C) with the flow's constraints, from placement
parasitics unless the stage says otherwise. Hold is at FF. A dash means that
the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``lmx_tile`` first placement
     - ``5ce3cd8``
     - placement
     - +33
     - 0
     - \-
     - \-
     - \-
     - 3,789
   * - ``lmx_tile`` clock tree trial
     - ``5ce3cd8``
     - clock tree
     - about 0
     - \-
     - -41
     - \-
     - \-
     - about 4,230
   * - ``lmx_tile`` with a local reset register
     - ``7844df7``
     - placement
     - +81 (+88 in ``func``)
     - 0
     - \-
     - \-
     - \-
     - 3,818

   * - ``lmx_fabric`` ``base``, 28 um spine
     - ``5ce3cd8``
     - global route on placement
     - \-
     - \-
     - \-
     - 70,242
     - \-
     - \-
   * - ``lmx_fabric`` ``s36``, 36 um spine
     - ``5ce3cd8``
     - global route on placement
     - -39.75
     - -278.7
     - \-
     - 13,290
     - \-
     - \-

   * - ``lmx_fabric`` ``base``, rebuilt from committed files
     - ``8b28260``
     - placement
     - +12.25
     - 0
     - \-
     - \-
     - \-
     - \-

   * - ``lmx_tile`` clock tree and global route trial
     - ``975185f``
     - global route, stopped
     - +10.1 (after the tree)
     - 0
     - -4.5
     - 3,601 (1,427 places)
     - \-
     - about 4,270

   * - ``lmx_tile`` routed, ``signoff`` in full
     - ``30212e0``
     - GDS
     - +7.1 (signoff, SS)
     - 0
     - +8.2 (signoff, FF)
     - 0
     - 0
     - 4,528

   * - ``lmx_fabric`` ``s48``, 48.06 um spine
     - ``30212e0``
     - global route on placement
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-

   * - ``lmx_fabric`` ``base``, routability mode, tile views from ``4_cts``
     - ``e9feef0``
     - global placement, diverged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - ``lmx_fabric`` ``base``, density 0.50
     - ``a2413e5``
     - global route, stopped
     - -136.8 (after the tree)
     - \-
     - -33.5
     - 20,712 at iteration 5
     - \-
     - \-

   * - ``lmx_fabric`` ``d35`` and ``d42``
     - ``a2413e5``
     - global route, stopped
     - -114.5 and -142.0 (after the tree)
     - \-
     - \-
     - 6,185 and 8,496 at iteration 5
     - \-
     - \-

   * - ``lmx_fabric`` ``c35``, entry clock buffers bypassed
     - ``160aa57``
     - global route, stopped
     - -114.7 (after the tree)
     - -4,451
     - -21.9
     - 605 to 1,685
     - \-
     - \-

   * - ``lmx_fabric`` ``c35a``, clock rules cleared (now ``base``)
     - ``0cda6df``
     - GDS, ``signoff`` in full
     - -205.3 (signoff, SS)
     - 2,366 endpoints
     - -0.8 (signoff, FF)
     - 0
     - 0 router violations
     - 4,769 (top)

   * - ``lmx_tile`` ``v2``, scan_out buffers, four threads
     - ``bd8488b``
     - GDS, ``signoff`` in full
     - -0.8 (signoff, SS)
     - 1 endpoint
     - \-
     - 0
     - 0 router violations
     - \-

   * - ``lmx_tile``, spread straps and 10 ps setup margin
     - ``331a707``
     - GDS, ``signoff`` in full
     - +8.2 (signoff, SS)
     - 0
     - +5.5 (signoff, FF)
     - 0
     - 0 router violations, 0 DRC
     - 4,521

   * - ``lmx_tile`` ``v3``, M5 at 4.32 um, four threads
     - ``d2e5530``
     - GDS, ``signoff`` in full
     - +4.1 (signoff, SS)
     - 0
     - +6.8 (signoff, FF)
     - 0
     - 0 router violations, 0 DRC
     - \-

   * - ``lmx_fabric`` ``k4``, tree step alone with tile delay chains
     - ``7ff3acd``
     - clock tree, on the placement of ``c35a``
     - -33.8 (before repair)
     - -234
     - \-
     - \-
     - \-
     - \-

   * - ``lmx_fabric`` ``r1``, chains aimed 80 ps late
     - ``f523294``
     - clock tree, stopped
     - +0.0
     - 0
     - -49.2 (7,176 misses before repair)
     - \-
     - \-
     - \-

   * - ``lmx_fabric`` ``r2``, chains aimed at the estimate
     - ``f523294``
     - global route, stopped
     - -97.0 (global route)
     - -2,487
     - +10.0 (flow)
     - 0
     - \-
     - \-

   * - ``lmx_fabric`` ``r3``, top nets buffered to 100 ps after the tree
     - ``f523294``
     - clock tree, dropped
     - -60.7
     - -1,109
     - +10.0 (flow)
     - \-
     - \-
     - +1.8% buffers

   * - ``lmx_fabric`` ``base``, balanced tiles, 7.92 um channels, M9 strips
     - ``f748879``
     - GDS, ``signoff`` in full
     - -115.4 (signoff, SS)
     - -6,360 (223 endpoints)
     - -3.4 (signoff, FF)
     - 0
     - 0 router violations
     - 4,833 (top)

   * - ``lmx_fabric`` ``ra``, resistance-aware global route on the tree of ``f748879``
     - ``fa85c00``
     - global route
     - -54.4 (global route)
     - -1,620
     - +10.2 (flow)
     - 0
     - \-
     - \-

   * - ``lmx_tile`` ECO stage on ``v3`` (64 hold buffers swapped, one slew buffer)
     - ``604053a``
     - GDS, ``signoff`` in full
     - +20.9 (signoff, SS)
     - 0
     - +9.0 (signoff, FF)
     - \-
     - 0 router violations, 0 DRC
     - 4,555

   * - ``lmx_fabric`` ``base``, table clock buffers, resistance-aware routing, B2 grid
     - ``604053a``
     - GDS, ``signoff`` in full
     - -98.0 (signoff, SS)
     - -2,336 (110 endpoints)
     - -25.9 (signoff, FF)
     - 0
     - 0 router violations
     - \-

   * - ``lmx_fabric`` ``base`` on the final tile views, table clock balance,
       repair of every endpoint, M7 tile straps
     - ``90e0d0a``
     - GDS, ``signoff`` in full
     - -102.0 (signoff, SS; -6.3 at global route)
     - -1,290 (72 endpoints)
     - -27.2 (signoff, FF)
     - 0
     - 0 router violations, DRC passed
     - 5,118 (top)

   * - ``lmx_fabric`` ``eco`` on the block of ``90e0d0a``, full re-route
     - ``89a0b12``
     - detailed route, stopped (386 violations after 17 iterations)
     - +2.5 (ECO's own view, before routing)
     - 0
     - -28.0 (ECO's own view, FF)
     - 594
     - \-
     - \-

   * - ``lmx_tile`` rebuilt, 83.376 x 90.72 um, and its ECO
     - ``a96b280`` (ECO script ``5862759``)
     - sign-off, ``SIGNOFF PASS lmx_tile``
     - +25.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 4,521
   * - ``lmx_fabric`` ``bt``, tile views of the tile's tree step
     - ``4075bbd``
     - global route, stopped in hold repair
     - +10.15 (global route)
     - 0
     - -34.5 against a 20 ps margin
     - 0
     - \-
     - \-
   * - ``lmx_fabric`` rebuilt, 708.864 x 142.83 um
     - ``e791aa3`` (routed on ``3155230``)
     - unfinished sign-off run (``lmx_fabric/signoff.rst``)
     - +0.3 (sign-off)
     - 0
     - -18.5 (sign-off)
     - 0
     - 0 router violations; drc not run
     - 5,202 (top)

   * - ``lmx_fabric`` placed again on the routed tile, spread delay buffers,
       tile-input hold mending
     - ``b72d45b``
     - ``signoff`` in full before the ECO stage (``base_signoff``)
     - -78.4 (sign-off, SS)
     - -366 (18 endpoints)
     - -24.9 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS passed
     - 5,794 (top)
   * - ``lmx_fabric`` ``eco`` on the block of ``3155230``
     - ``b72d45b``
     - changed nets routed, slack group of ``signoff``
     - +2.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - \-
     - 0 router violations
     - \-
   * - ``lmx_fabric`` ``eco`` on the re-placed block
     - ``8b93720``
     - changed-net route stopped (DRT-1231); full route stopped at 354
       violations after 21 iterations
     - +3.63 (ECO's own view, before routing)
     - 0
     - +10.05 (ECO's own view)
     - \-
     - \-
     - \-
   * - ``lmx_fabric`` ``r9`` (grid step's second M7 straps)
     - ``e34cd42``
     - global route, M7 at 4.31%; the tool crashed in hold repair
       (signal 11)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``lmx_fabric`` ``eco`` on the re-placed block, sign-off of its
       database
     - ``dcf3118``
     - changed-net route to its end; ``signoff`` SIGNOFF FAIL, 26 passed
       (``build/signoff/lmx_fabric``)
     - -892.5 (sign-off)
     - -34,380 (sign-off, 140 endpoints)
     - +1.8 (sign-off)
     - \-
     - 318 router violations; drc check passed on 213 of 1,065 windows
     - \-
   * - ``lmx_tile`` from an empty build folder, ``make signoff``
     - ``26fec3e``
     - ECO (no cell changed); ``signoff`` SIGNOFF PASS lmx_tile, 27 passed
       (``build/signoff/lmx_tile``)
     - +25.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 router violations, drc passed
     - \-
   * - ``lmx_fabric`` ``trial`` on the tile's global-route views
     - ``26fec3e``
     - global route step, all 284 M7 straps; no database (the step's own
       reporting stopped it at its end)
     - -85.5 (global route, after setup repair)
     - -331.1
     - +8.4 (global route, 20 ps margin)
     - 0
     - \-
     - \-
   * - ``lmx_fabric`` ``base``, ``make signoff``
     - ``26fec3e``, ``dfa0cc4``
     - global route step, twice: stopped on GRT-0116 after slew repair, then
       with overflow let through, on EST-0005 at its end
     - -194.8 (global route, second start)
     - -469.1
     - +5.6 (global route)
     - 3 gcells of 1 in the incremental routes
     - \-
     - \-
   * - ``lmx_fabric`` ``stacks`` (narrow via stacks)
     - ``739bd73``
     - detailed route ended after pass 33 at 6 violations (35-pass end,
       commit ``fbcb9b6``); power and ir alone: VDD 1.178%, VSS 1.022%,
       flat IR 1.394%; ECO stage stopped, its route stalled at 41,515
       after 2,916 hold buffers at the tile inputs
     - +1.7 (global route, after setup repair); -62.29 on the flow's
       extraction before the ECO
     - 0.0
     - +3.44 (global route, 20 ps margin); -30.79 on the flow's
       extraction, tiles' clock pins 20 to 56 ps late at FF
     - 0
     - 6 router violations after the route; drc not run
     - \-

   * - ``lmx_tile`` from an empty build folder, reset change
     - ``a1587a5``
     - ECO stage (nothing to repair) and ``SIGNOFF PASS lmx_tile``, 27
       passed, every recorded figure repeated
     - +25.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 4,521

   * - ``lmx_fabric`` on the core reset register
     - ``a1587a5``, ECO ``fe5dc61``
     - detailed route 0 violations after 15 passes; partial sign-off before
       the ECO; the ECO's route of 894 changed nets ended at 3,535
     - -37.7 (sign-off extraction, before the ECO); -0.68 in the ECO's Vt
       pass on its unfinished database
     - \-
     - -28.7 (sign-off extraction, before the ECO); +10.08 in the ECO's view
     - 0
     - 3,535 after the ECO's route
     - \-

   * - ``lmx_fabric`` ECO ``ecg`` and ``eci`` (fresh global route) on the
       block of ``a1587a5``
     - ``f371c16``
     - detailed route stopped at 445 violations after 13 passes, every one
       in the schedule table's centre
     - -3.90 in the ECO's view after setup repair
     - \-
     - +6.00 in the ECO's view
     - 0
     - 445 router violations, stopped
     - \-

   * - ``lmx_fabric`` ECO ``ecj`` (new cells kept out of the table's
       centre)
     - ``724b394``
     - global route, stopped in overflow after 30 extra iterations
     - -22.28 in the ECO's view (fast corner's reference register)
     - \-
     - +6.01 in the ECO's view
     - in overflow
     - \-
     - \-

   * - ``lmx_fabric`` ``tp`` (placement density 0.25), now ``base``
     - ``724b394``
     - detailed route 0 violations after 8 passes
     - +10.27 (global route, after setup repair); -61.05 on the flow's
       extraction before the ECO
     - \-
     - +20.04 (global route, 20 ps margin); -10.75 on the flow's
       extraction before the ECO
     - 0
     - 0 router violations
     - \-

Records:

- ``middle_count.rst``: the cell counts that set ``MIDDLE_COUNT``.
- ``lmx_tile/placement.rst``: the tile's placement runs.
- ``lmx_tile/routing_trial.rst``: the tile's clock tree and global route trial.
- ``lmx_fabric/placement.rst``: the block's floorplan, placement and global
  route.
- ``lmx_tile/routing.rst``: the tile's route to GDS.
- ``lmx_fabric/routing.rst``: the block's spine, clock tree and congestion
  runs.
- ``lmx_fabric/clock_balance.rst``: the block's tile clock balance trials.
- ``lmx_tile/signoff.rst`` and ``lmx_fabric/signoff.rst``: the sign-off runs.
- ``checks.rst``: the project's own checks on the routed design.
- ``lmx_fabric/valid_fanout.rst``: the valid fan-out's setup misses, cause
  and fixes.
- ``lmx_fabric/ir_grid.rst``: where the top's drop lies, and the grid variants.
- ``lmx_tile/eco.rst``: the tile's ECO stage.
- ``lmx_fabric/rebuild.rst``: the rebuild at the 5:1 outline, its trials
  and its tree and global route.
- ``lmx_fabric/grt_vs_route.rst``: the top register paths from global route
  to extraction.
- ``ir_hotspots.rst``: hot spots and power by class under the virus load.
- ``lmx_fabric/flat_vs_hier.rst``: a stage request valid path traced flat
  and through the tile's view.
- ``lmx_fabric/eco.rst``: the block's ECO stage.
- ``lmx_fabric/replace.rst``: the block placed again on the routed tile.
- ``lmx_fabric/ir_straps.rst``: the top's hot place weighed with the
  flow-side IR estimate, and the second M7 straps.
- ``lmx_fabric/straps_build.rst``: the build from an empty build folder
  with both second M7 straps, its global route stops and their diagnosis.
- ``lmx_fabric/stacks.rst``: the stalled detailed route at the wide via
  stacks under the M7 straps, the narrow stacks and the block built with
  them, its IR drop, and its ECO stage's hold buffers
  from the tiles' clock nets read late after routing; the ECO's detoured
  incremental route, its resistance-aware route and post-route Vt pass,
  the full sign-off run whose drc, routing and lvs failed on lost router
  patches, the stopped ECO of commit 3febb49, and the tile's SIGNOFF PASS
  on that commit's work tree.
- ``reset_release.rst``: the core reset register of the top, its test and
  the function checks.
- ``reset_build.rst``: both levels built again on the RTL with that
  register; the block's ECO runs, the table's clock slew, the block
  placed again with grouped table clocks and scan runs, which stopped in
  global route, and the ECO stage with a fresh global route of the whole
  block, its split clock and data nets and its slow detailed route; where
  that route stalls (the schedule table's centre), and the block placed
  again at a density of 0.25, which routed in 8 passes.
