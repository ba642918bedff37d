Design review
=============

The plan was reviewed against the statement of work alone before design work,
by reading concrete cases through it. A second reading of the plan added cases
S1 and S2, and the tile contract added R11 when the error-flag chain was
specified. A reading of the block's changes in its first routed pass (wider
channels, tile clock delay chains, the top's scan bands and the M9 strips)
added cases T1 to T5, and the tile's valid budget and the virus figures
added T6 and T7. A reading of the landed block and tile after their first
full pass added V1 to V11, and a trace of one flat path added V12. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that shows it. A row
is open until that test or run exists in this repository and passes. The bench
runs named below passed in signoff's bench check at commit ``802f043``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 20 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A 10 um spine carries about 350 usable east-west tracks, while the cut
       between tiles 3 and 4 carries 480 to 780 nets (selects, delay bits,
       valids, error flags and scan links). A valid pin over tile 0 that
       feeds tile 7 has about 20 ps to spare.
     - Serious
     - Spine sized from the count of nets that cross each cut. Error flags
       ORed along the spine so that 48 cross any cut. Valid pins at the
       middle of their edges, block valid outputs from tile 3.
     - ``make -f flow/lmx_fabric/Makefile cuts`` and ``cuts-placed``
       (``flow/scripts/count_cuts.py``); global route of the top on the tile
       abstracts, overflow by layer. With a 36 um spine the cut between
       tiles 3 and 4 carries 1,454 placed nets against 1,354 usable tracks, and
       global route overflows by 13,290 (``runs/lmx_fabric/placement.rst``).
       At 48.06 um the routed block has no global route overflow and no
       router violation (``runs/lmx_fabric/signoff.rst``). With the tile
       clocks balanced against the top's registers, the valid fan-outs
       still miss setup by 115 ps at sign-off, since the routed wire to a
       tile 336 um away takes about 250 ps of the 200 ps planned
     - open
   * - R2
     - A frame for fabric 1 reaches fabric 1 at hop 0 and is executed again
       by fabrics 2 and 3, so a read returns the last fabric's value.
     - Serious
     - The answering node sets ANSWERED, and answered frames pass unchanged.
     - bench run ``test=ring``
     - passed
   * - R3
     - The address word is registered on ring edge 0 but the data word leaves
       on edge 2, before the core has answered, so a read returns the
       previous access's data.
     - Serious
     - Split accesses: a read or write opens the access, a later collect
       returns its result, one access open at a time, BUSY otherwise.
     - bench run ``test=ring``
     - passed
   * - R4
     - With a long ``RESPONSE_LAG``, results of the last requests still read
       the table after ``RUN`` clears. A table or delay write in that window
       sends a result to the wrong stage or delivers it twice.
     - Serious
     - The table, ``PORT_DELAY`` and ``RESPONSE_LAG`` are locked from the
       start until ``STATUS.DRAINED`` is set after a stop.
     - bench runs ``test=start_stop`` at the 941 ps clock (lock while
       running) and at a 4 ns core clock, where a ring access fits in the
       drain window
     - passed
   * - R5
     - With toggle handshakes, a core reset alone makes the core see a request
       edge and replay the last write, and a ring reset alone completes the
       next read at once with stale data.
     - Serious
     - Four-phase level handshake, request held low in ring reset,
       acknowledge held low in core reset, and a cut access ends with
       CORE_RESET.
     - bench run ``test=reset``
     - passed
   * - R6
     - ``st_slot`` leading by one cycle makes a stage that registers it and
       launches from a register send each request one slot late.
     - Serious
     - ``st_slot`` leads the sampled requests by two cycles.
     - every bench run (the stage model registers ``st_slot``)
     - passed
   * - R7
     - At six middle switches, an entry with middle switch 7 passes the
       conflict rules and the request is lost, while an enabled egress output
       forwards another request's copy.
     - Serious
     - A valid entry whose MIDDLE is ``MIDDLE_COUNT`` or more is refused at
       the write.
     - bench run ``test=conflict``
     - passed
   * - R8
     - The ring chain holds 100 to 200 flops against core chains of several
       thousand, so a 10% balance rule over all chains cannot be met without
       added flops.
     - Moderate
     - The 10% rule covers the core-domain chains. The ring chain is
       specified on its own.
     - ``make check-floorplan`` holds the tile's 8 chains within 10% (626 to
       650 flops, passed). The block's stitch (``flow/lmx_fabric/scan_stitch.tcl``)
       gives core chains of 5,590 and 5,591 flops and a ring chain of 76.
       ``make scan-shift`` shifted through all 8 tile chains and all 9 block
       chains of the routed netlists at their expected lengths
       (``runs/checks.rst``)
     - passed
   * - R9
     - A checkerboard bump array puts VDD and VSS pads in one column, so an M9
       strap under the column shorts them.
     - Serious
     - Bump polarity alternates by column, the array is centred on the die,
       and only whole pads on the die feed it.
     - pdngen on the bare block floorplan with ``check_power_grid`` and a
       check that no VDD strap touches a VSS strap (``flow/lmx_fabric/bumps.tcl``,
       clean in every block floorplan run); flat IR at the virus power for
       every tile instance fails (``runs/checks.rst``), since the top's
       grid drops about three times its share
     - open
   * - R10
     - With lanes that load only on a valid, and only requested memories
       answering, at most 63 to 73% of datapath flops are clocked in the
       virus run.
     - Serious
     - The virus drives all 32 memory result ports valid every cycle,
       ``PORT_DELAY`` 2 on every port, and complemented payloads.
     - bench run ``test=power_virus`` (passed); ``make toggle-share`` on its
       activity: 93.3% of the data bits of every lane register in every
       cycle (``runs/toggle_share.rst``, V11)
     - passed
   * - R11
     - An error-flag chain with a register at every tile delays tile ``k``'s
       flag by a different number of cycles, so one transfer with bad bytes
       in two tiles is counted twice.
     - Moderate
     - The flags are ORed along the spine by gates alone, between the tiles'
       flag registers and one register at the centre.
     - bench run ``test=parity``
     - passed
   * - S1
     - A core reset shorter than a ring cycle clears the acknowledge before
       the ring samples it. After release the core sees the ring's request
       still high and executes the write a second time.
     - Serious
     - After a core reset the core executes nothing until it has seen the
       synchronised request low, and holds a reset flag to the ring until
       then. The ring ends the open access with CORE_RESET.
     - bench run ``test=reset``: eight core resets of 1.5 ns, 6 to 20 ns
       after a write opens, each followed by a read-back that must find the
       register at its reset value. On a copy of the RTL without the reset
       flag (``tests/faults/ring_target_no_reset_flag.patch``) three of the
       eight find the write replayed, and the run fails.
     - passed
   * - S2
     - The plan did not say who sends the frame that returns a result. A node
       that starts its own frame destroys a passing one, and a host that
       sends a second frame has no way to collect.
     - Serious
     - Nodes never start frames. A collect operation returns PENDING or the
       final status and read data, and closes the access.
     - bench run ``test=ring``
     - passed
   * - T1
     - The tile delay chains set the mean of the tiles' registers to the mean
       of the top's. The tile's own clock tree paths span 205 to 269 ps, the
       chain step is 25.7 ps, and the top's registers spread too, so the
       flat skew over the core domain can exceed 100 ps with the means equal.
     - Serious
     - None yet. A finer trim stage and a target at the centre of the
       domain's window rather than its mean are the candidates.
     - ``scripts/flat_timing.sh``: 117.3 ps at SS, 103.4 ps at FF, the
       spread now inside the top (``runs/checks.rst``)
     - open
   * - T2
     - The chains are sized at SS. From SS to FF the tile's insertion delay
       and the top's tree shrink by different factors (0.65 and 0.61 in the
       flat run), so at FF the tiles are clocked late, and data inputs with
       a 0 ps minimum delay lose hold.
     - Moderate
     - None yet. Size the chains against both corners.
     - block sign-off: hold -3.4 ps at FF on 33 inputs of tile 7 (run of
       ``f748879``); on the run of ``90e0d0a`` the hold misses at FF lie at
       every tile's inputs (1,838 endpoints, -27.2 ps), where the flow's
       reference register for the port budgets reads 12 ps late at FF
     - open
   * - T3
     - The grid step compared strip edges in microns, where 9.464 - 8.0 lands
       above 1.464, and dropped the outer strip of two VDD bumps, so the IR
       analysis fed those bumps at three points.
     - Moderate
     - Edges are compared in database units, and the step stops unless
       every bump has its four strips.
     - the grid step on the block floorplan (168 feed points); seen to stop
       with a 10 um pad
     - passed
   * - T4
     - The bump pad is not drawn. The four feed points per bump stand for a
       16 um pad that joins the M9 strips, which the layout does not hold.
     - Moderate
     - None yet. A pad on the kit's Pad layer with its vias to the strips
       would put it in the layout.
     - not run
     - open
   * - T5
     - The block's stitch only warned when its core chains differed by more
       than 10%.
     - Minor
     - The stitch stops with an error.
     - the block's placement step (chains of 5,590 and 5,591 flops)
     - passed
   * - T6
     - A hold buffer at a tile's valid pin, which the tile's 0 ps minimum
       input delay asked for, delayed the clock gate's enable of every tile
       by 77 ps at SS, while only the tiles next to the block's valid pin see
       a short path.
     - Serious
     - The tile's valids have a 40 ps minimum input delay. The tile's ECO
       stage swaps the hold buffers on its valid paths for plain ones, and
       the top's hold repair delays the short branches.
     - tile sign-off (hold at FF with the 40 ps budget), block sign-off
       (hold at FF through the tile's views). On the block of ``90e0d0a``
       the block ECO's own view read, after its repairs, setup at +2.5 ps
       at worst and hold still at -28.0 ps on ``u_tile_4/mem_rsp_valid[21]``
       (-95.8 ps in all), where its hold repair could not add delay
     - open
   * - T7
     - Request ranks 4 and 5 cannot reach 80% per rank in any legal virus.
       Only 16 of their 32 lanes can be enabled in a cycle (16 stages, one
       request per memory), a disabled lane keeps its data, and a byte's
       parity does not change when all its bits do, so at most 8 x 16 of a
       tile's 320 flops plus the lanes whose enable changes can toggle: 50%,
       and 45% with payloads complemented every cycle.
     - Moderate
     - The check holds the requirement's figure over the data bits of every
       lane register (V11) and reports each rank without holding it.
     - ``make toggle-share``: 93.3% in every cycle; request ranks 4 and 5
       at 50% of their data bits, reported
     - passed
   * - V1
     - IR drop stayed at 2.63% against 1.6% after three grid attempts. The
       worked path of the last (``runs/lmx_fabric/ir_grid.rst``) kept its
       three largest terms: about 9.6 mV along M8 from a VDD column up to
       50 um away (columns alternate by rail, 100 um apart), 7.3 mV down the
       M9 column, and 9.1 mV in a tile's M6 pin strap, where the analysis
       draws the pin's whole current at the strap's middle.
     - Serious
     - The rails alternate along every bump column as well as across them,
       the four M9 strips under a column are interleaved by rail, and each
       pad lands on its own rail's strips. Each tile's M6 straps and pins
       are split into segments of about 10 um, so its current enters where
       the M7 straps of both rails cross it.
     - the rebuilt block's sign-off ir check (unfinished run): VDD 1.617%
       at a clock delay buffer in the spine, VSS 1.529%, against 1.6%, from
       2.63% and 2.61% (``runs/lmx_fabric/signoff.rst``). The clock delay
       buffers were then spread (84 cells, 30 sites of padding a side), and
       on the re-placed block the hot spot moved to the row of port buffers
       and tile-input delay cells under the tiles: VDD 1.708%, VSS 1.692%,
       with the top at 29.0 mW against 21.7 (``runs/lmx_fabric/replace.rst``).
       The power by class and flat IR are in ``runs/ir_hotspots.rst``. The
       flow-side estimate (``flow/lmx_fabric/ir_probe/``) then weighed the
       local causes: removing the power of the hot row's port buffers or of
       the table's clock cluster gains 0.06 and 0.08 points, while a second
       M7 strap of each net in each band period, with its via stacks, takes
       the spine to 1.36% (VDD) and 1.43% (VSS). The grid step draws those
       straps since commit ``e34cd42``; the block built with them stopped in
       global routing on a tool crash, and drawing them on the routed block
       failed (``runs/lmx_fabric/ir_straps.rst``), so no sign-off run has
       them yet. As first written the grid step drew the VSS straps only:
       the VDD strap reached 0.12 um into the reserved band and the grid
       generator left all 71 out without a message. Commit ``26fec3e`` draws
       them and makes the grid step count two straps of each net per band
       period (it failed on the grid that lacked them); the block built so
       is recorded in ``runs/lmx_fabric/straps_build.rst``. Built with
       both straps and the narrow via stacks and routed, before its ECO,
       the block read VDD 1.178% and VSS 1.022% in a run of the power and
       ir checks alone (SIGNOFF PARTIAL), flat IR 1.394% at worst, and no
       place within 0.3 points of the limit (``runs/lmx_fabric/stacks.rst``,
       ``runs/ir_hotspots.rst``); no full sign-off run of a finished block
       has it yet
     - open
   * - V2
     - The outline was 4.41:1 against about 5:1, with the tile drawn 76 um
       wide and 99.6 um tall.
     - Moderate
     - The tile is drawn 83.376 x 90.720 um at the same 52%, the channels
       are 5.040 um, and the die is 708.864 x 142.830 um (4.96:1,
       101,247 um2).
     - ``flow/scripts/check_block.py`` on the rebuilt block: 4.96:1,
       channels 5.04 um, 14 passed (``runs/checks.rst``); the sign-off goal
       ``die_area_um2`` waits for the block's full run
     - passed
   * - V3
     - Setup missed by 102 ps on the top's own register paths: the ring
       target's read of the schedule table, the decoded write into 256
       clock-gate enables, and the slot decode into the select generator.
       The same paths read -6.3 ps at global route.
     - Serious
     - The register read takes a further core cycle through row registers,
       a table write lands one cycle after its access from registered
       decodes, and both read slots are decoded one cycle ahead into
       registered one-hot selects (commit ``37ac38b``). A placement region
       for the table and the select generator was tried and made the table's
       paths worse (-291.3 ps at placement against +98.5 ps without). The
       loss between global route and extraction came from coupling on four
       long spine nets, so long nets with under 25 ps of setup slack get
       three times the minimum spacing before global routing (11 nets on
       the rebuild).
     - bench, coverage and mutants on the RTL; the rebuilt block's sign-off
       setup items pass in every mode and corner, +0.3 ps at SS
       (``runs/lmx_fabric/signoff.rst``, unfinished run);
       ``runs/lmx_fabric/grt_vs_route.rst`` for the loss between global
       route and the routed block
     - passed
   * - V4
     - A valid pin ended at a first-rank clock gate's enable clocked about
       100 ps early, so setup was met by a few ps at the far tiles while
       hold missed by 28 ps at the near ones.
     - Serious
     - The stage request lanes load on the registered stage enable and the
       memory result lanes in every cycle out of reset, so the valids reach
       flop D pins only (commit ``37ac38b``). The valid inputs of
       ``u_tile_4``, beside their block pins, still missed hold by up to
       16 ps at global route, where hold repair stalled; a delay cell now
       goes in front of each tile input that misses outright where setup
       has over 40 ps to spare (``flow/lmx_fabric/tile_input_hold.tcl``).
       The rebuild's global route then read +10.18 ps of setup and +2.29 ps
       of hold on every endpoint (``runs/lmx_fabric/rebuild.rst``).
     - block sign-off setup at SS and hold at FF and TT on every valid pin
     - open
   * - V5
     - Hold missed at FF on 1,838 tile inputs. The flow counted the port
       budgets from a register chosen at the tree step, clocked 12 ps later
       at FF than the register that sign-off chooses for that corner. The
       flat block held 282,440 placed cells against about 207,000 planned.
     - Serious
     - Each repair step reads the SDC again with the reference register
       that a sign-off session of its corner would choose
       (``flow/scripts/reference_register.tcl``). The block buffers its
       inputs alone. Placed cells by class are counted by
       ``flow/scripts/cell_classes.py``.
     - block sign-off hold on the rebuilt block; ``runs/cell_classes.rst``
       (207,451 logic cells, 75,000 added in implementation, by cause). The
       rebuilt block still missed hold at FF by 18.5 ps where the flow's
       global route read +2.29 ps; its extraction, read by the flow and by
       sign-off, agreed to the picosecond, so the gap lies between the
       global-route parasitics and the routed wires. Mending the tile
       inputs to 35 ps at global route (7,935 delay cells) still left
       -24.9 ps on 1,539 endpoints once routed, and the ECO stage now
       repairs hold on the extraction (V6)
     - open
   * - V6
     - The block's ECO stage drops every wire and routes the block again;
       its one run overflowed global routing by 594 and stalled near 390
       detailed-route violations.
     - Moderate
     - The ECO drops the wires of the nets whose pins its repair changed
       and routes only those again, and all nets only if that route stops
       (``ECO_REROUTE=changed``), or drops every signal wire and routes
       the block again in detail on the kept guides (the block's setting
       since commit ``e0dd061``). Where the repair changes no cell the
       routing stays, as on the rebuilt tile.
     - the rebuilt tile's ECO (no cell changed, 4 minutes); on the rebuilt
       block's routing, 5,434 hold buffers and 291 tile-input delay cells
       routed to 0 violations in 89 minutes, and sign-off's slack group
       then passed with +2.6 ps of setup and +11.0 ps of hold
       (``runs/lmx_fabric/eco.rst``). On the re-placed block the stage met
       setup and hold on the extraction before routing (+3.63 ps, +10.05
       ps), but its route of the 1,881 changed nets stopped twice on a pin
       without an access point (DRT-1231), and the retry could not read
       the pin from the log in time, so it fell back to routing every net,
       which stalled at 354 violations by its 21st iteration and was
       stopped. Four more runs moved each blocked pin's cell and routed
       again: new pins of schedule-table and select-generator flops kept
       stopping the route, and the last route ran to its end with 318
       violations, shorts to the via stacks under the spine's M7 straps
       among them (``runs/lmx_fabric/eco.rst``). With placement estimates
       for the nets that its repairs create (commit ``5c528da``), hold
       repair put in 64 buffers where it had put 909, and setup and hold
       were met before the route (+0.71 ps, +10.05 ps); that run's route and
       database were lost with the machine. The wide pads of the via
       stacks under the straps were then found to be the common cause of
       the stopped and stalled routes: 420 of the 450 violations after
       the tenth pass of the block with both second straps lay within
       0.3 um of a strap. Since commit ``739bd73`` the stacks' pads are
       0.11 to 0.13 um wide (0.37 to 0.39 before, same cuts), and the
       stage again routes only the changed nets and those that the
       block's route left in a violation (``runs/lmx_fabric/stacks.rst``).
       On the narrow-stack block the stage's hold repair put in 2,916 hold
       buffers, 2,304 of them in the north row at the memory-response
       inputs, and its route of the changed nets stalled at about 41,500
       violations (stopped); a route of only the block's six nets in
       violation, with no edit, left 119 after its first pass. The hold
       misses come from the tiles' clock pins, which the extraction reads
       20 to 56 ps later at FF than the global-route estimate on which the
       tiles were balanced (long M6 clock nets to the tiles; same record).
       The stage now takes every pin that a route names without an access
       point, not only the last. With the tiles balanced again on the
       extraction the stage routed 244 changed nets to 0 violations in
       38.5 minutes; with the incremental route resistance-aware and
       threshold-voltage swaps kept in place (commit ``28bb987``), 121 nets
       in 17 passes, but its post-route extraction dropped the router's
       patches and sign-off failed drc, routing and lvs on them; the run of
       commit ``3febb49`` (extraction apart, five clock drivers sized up)
       stalled at 861 violations and was stopped
       (``runs/lmx_fabric/stacks.rst``). On the block of the new RTL
       (commit ``a1587a5``) the changed-net route stalled at 3,535
       violations after 64 passes, and the route of every net, after
       2,140 hold cells and 650 clock buffers, fell only to 5,989 after ten
       passes and was stopped (``runs/reset_build.rst``). Both began from
       the guides of incremental global routes; the stage of commit
       ``f371c16`` routes the whole block again from a fresh global route,
       which had no overflow, and its detailed route fell from 32,456 to
       445 violations after 13 passes, its passes growing to about 15
       minutes, and was stopped. Every one of its violations lay in the
       schedule table's centre, where all 256 entry clock gates and
       buffers stand and where the block's own route had its last ones;
       keeping the ECO's new cells out of that box left its global route
       in overflow. With the block placed at a density of 0.25 (commit
       ``7c34cdb``) the block routed in 8 passes and its ECO stage in 10,
       to 0 violations, and sign-off's slack group met setup and hold on
       the ECO database (same record)
     - open
   * - V7
     - Flat timing read -229.7 ps at SS on select paths that the
       hierarchical sign-off passed.
     - Serious
     - The flat joiner numbered each tile piece's nodes from one base and
       shorted the tile pins of 1,086 nets; it now numbers per joined net
       and checks each join. The rest of the gap was real: the tile view
       put no slew limit on its inputs, so select nets reached the tiles at
       up to 1 ns. The tile views now carry the kit's 320 ps limit.
     - ``python3 tests/flat/run.py`` (agrees within 5 ps on a plain net,
       fails on three planted bad joins); flat timing of ``90e0d0a`` with
       the fixed join, -210.1 ps (``runs/lmx_fabric/flat_join.rst``). On the
       rebuilt block the remaining 67.2 ps on a stage request valid split
       into 27.3 ps of port budget reference, which the flat script now
       takes from the top's registers as sign-off does, and 39.8 ps that the
       tile's view leaves out (V12, ``runs/lmx_fabric/flat_vs_hier.rst``)
     - open
   * - V8
     - The skew through the hierarchy was 93.0 ps at SS against 100 ps: the
       tile's registers spanned 205 to 269 ps, and the tile delay chains
       were sized at SS alone.
     - Moderate
     - The tile's tree clusters its registers by 12 within 20 um, and early
       leaf nets get a stage; the chains are sized for the least estimated
       skew at the worse of the two corners.
     - tile clock tree trial ``ctsB`` (257 to 297 ps at SS); the routed
       rebuilt tile spans 199.7 to 250.9 ps at SS and 127.1 to 157.4 ps at
       FF in its views, and the block's chains were sized to an estimated
       51.2 to 54.1 ps at the worse corner (``runs/lmx_fabric/rebuild.rst``);
       flat timing skew on the rebuilt block has not run
     - open
   * - V9
     - Two routed nets exceeded 320 ps of slew at SS after passing at
       global route.
     - Moderate
     - Slew and capacitance are repaired again after the last incremental
       global route (``flow/lmx_fabric/post_global_route.tcl``), and the
       tile pins now carry a slew limit.
     - ``runs/lmx_fabric/slew_nets.rst``; the rebuilt block's sign-off slew
       and capacitance items pass at every corner
       (``runs/lmx_fabric/signoff.rst``, unfinished run)
     - passed
   * - V10
     - The tile ECO swapped the hold buffers on branches that reach only the
       valid registers, and read its constraints before the extraction.
     - Minor
     - The swap is gone, since the valids now end at flop D pins, and the
       ECO reads the extraction first. On the rebuilt tile it found nothing
       to repair and kept the routing.
     - tile sign-off of the rebuilt tile, ``SIGNOFF PASS lmx_tile``, setup
       +25.8 ps, hold +6.9 ps (``runs/lmx_tile/signoff.rst``)
     - passed
   * - V11
     - The virus toggle share had no settled flop set, and the per-rank
       figure failed on request ranks 4 and 5, which no legal virus can lift
       past 50%.
     - Moderate
     - The requirement's set is the data bits of every lane register, since
       parity follows its byte and the valids are held at 1 by the load's
       own rule (plan, Virus load).
     - ``make toggle-share``: 93.3% in every cycle
       (``runs/toggle_share.rst``)
     - passed
   * - V12
     - The tile's timing views leave out the tile's own 5% OCV, since
       ``write_timing_model`` ignores derates, and are written with ideal
       edges at the pins (``set_drive 0``). On ``st_req_valid[8]`` into
       ``u_tile_0`` the view's setup arc is 39.8 ps more optimistic than the
       tile timed with the block's 97.4 ps edge and its derates, so the
       hierarchical run passes a path that flat timing misses by about
       40 ps. The view's hold arcs lack the OCV as well.
     - Serious
     - Decided: flat timing (``scripts/flat_timing.sh``, setup at SS, hold
       at FF and TT, both modes) is the binding check on every path through
       a tile pin, as closure requires it on the signed-off commit anyway;
       the hierarchical sign-off stays the check of the top's own paths.
       The views keep ideal pin edges and no OCV, and the integration notes
       say so. Adding block uncertainty at the tile clock pins was not
       chosen, since one figure would over-constrain the paths that the
       views already time right; writing the views at the block's pin edges
       was not chosen, since each scalar arc is then right only at that
       edge.
     - ``runs/lmx_fabric/flat_vs_hier.rst``
     - open
