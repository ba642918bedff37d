Integration notes
=================

``lmx_fabric`` is the lookup-memory fabric of one packet pipeline, and the
chip places four of them, one in each pipeline. Each is a hard block
708.864 um wide and 142.830 um tall. Its 16 stage ports are on the south
edge, its 32 memory ports on the north edge, and the register ring, the
resets and the scan ports on the west edge. Inside, eight identical tiles
(``lmx_tile``, instances ``u_tile_0`` to ``u_tile_7`` from west to east) sit
in one row between the spine along the south edge and a narrow buffer row
along the north edge. What you see at the ports and in the registers is
specified in the interface specification (``doc/interface.rst``), and the
structure, floorplan and clocking in the plan (``doc/plan.rst``).

The tile is signed off. The block is not signed off yet, and the figures of
its newest sign-off run stand in the README's table and in
``signoff/pending``. Section `Known limitations and pending items`_ lists
what is open.

Outline and layers
------------------

``flow/lmx_fabric/floorplan.py`` computes the outline from the tile's
abstract (83.376 x 90.720 um, from ``flow/scripts/tile_floorplan.py``), the
48 um spine and the 5.0 um channels of ``flow/lmx_fabric/Makefile``. The
channel is rounded up to 5.040 um, a multiple of the 0.144 um pin grid, and
the die to a whole number of M7 band periods.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Die
     - 0 to 708.864
     - 0 to 142.830
     - 101,247 um2, aspect 4.96
   * - Spine
     - 0 to 708.864
     - 0 to 48.060
     - schedule table, select generator, ring node, registers, error
       counters, stage port buffers
   * - Tile ``u_tile_k`` (``k`` = 0 to 7)
     - from 3.312 + 88.416 k, 83.376 wide
     - 48.060 to 138.780
     - ``lmx_tile`` in R0
   * - Channel east of ``u_tile_k`` (``k`` = 0 to 6)
     - from 86.688 + 88.416 k, 5.040 wide
     - 48.060 to 138.780
     - no cells
   * - North row
     - 0 to 708.864
     - 138.780 to 142.830
     - memory port buffers, ``mem_rsp_valid`` fan-out

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1 to M6
     - the top's signals (from M2) and rails, and the tiles' own routing
   * - M7
     - the top's north-south signals and power straps, except in the 71
       reserved bands (section `Routing over the block`_)
   * - M8
     - power only, horizontal straps
   * - M9
     - power only, vertical strips under the bump columns, which are also
       the block's supply pins

Pins
----

``flow/lmx_fabric/pins.tcl`` places every stage and memory pin directly under
or over the tile pin that its net reaches, on that pin's layer. The south and
north pins therefore follow each tile's own pin order, with the pins of a port
grouped and the ports in order from west to east within each tile, and they
alternate between M3 and M5. A valid input feeds all eight tiles, so its pin
lies over the copy on tile 3 or 4 that is nearest the die's centre. The
valid outputs come from tile 3. Every pin but ``clk`` reaches 0.384 um into
the die. The positions below follow from the arithmetic of the pin and
floorplan scripts, and the abstract gives each pin's exact shape. Section
`Port timing`_ gives each port's budget.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - South
     - ``st_req_data``, ``st_req_parity`` (in)
     - 1,152
     - 576 on M3, 576 on M5
     - x 4.5 to 700.1, under each tile's stage pins
   * - South
     - ``st_rsp_data``, ``st_rsp_parity`` (out)
     - 2,304
     - 1,152 on M3, 1,152 on M5
     - x 6.6 to 703.4
   * - South
     - ``st_req_valid`` (in)
     - 16
     - 8 on M3, 8 on M5
     - x 310.4 to 392.7, under tiles 3 and 4
   * - South
     - ``st_rsp_valid`` (out)
     - 16
     - 8 on M3, 8 on M5
     - x 271.7 to 347.2, under tile 3
   * - South
     - ``st_slot`` (out)
     - 4
     - M5
     - x 354.828 to 355.404, 0.192 apart
   * - South
     - ``clk`` (in)
     - 1
     - M5, 0.072 um wide and 0.768 um deep
     - x 354.444, under the channel between tiles 3 and 4
   * - North
     - ``mem_req_data``, ``mem_req_parity`` (out)
     - 2,304
     - 1,152 on M3, 1,152 on M5
     - x 4.4 to 702.9, over each tile's memory pins
   * - North
     - ``mem_rsp_data``, ``mem_rsp_parity`` (in)
     - 4,608
     - 2,304 on M3, 2,304 on M5
     - x 5.3 to 704.6
   * - North
     - ``mem_req_valid`` (out)
     - 32
     - 16 on M3, 16 on M5
     - x 269.6 to 348.4, over tile 3
   * - North
     - ``mem_rsp_valid`` (in)
     - 32
     - 16 on M3, 16 on M5
     - x 311.2 to 397.0, over tiles 3 and 4
   * - West
     - ring, resets, ``ring_clk``, scan
     - 56
     - M4
     - y 1.548 to 22.668, table below

The south edge carries 3,493 pins, the north edge 6,976 and the west edge 56,
which makes 10,525 signal pins. The east edge has none. The west pins are
0.384 um apart, on M4 at x = 0, in this order from the south:

.. list-table::
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``ring_clk``
     - 1.548
   * - ``ring_rst_n``
     - 1.932
   * - ``ring_in_frame``
     - 2.316
   * - ``ring_in_data[0]`` to ``[15]``
     - 2.700 to 8.460
   * - ``ring_out_frame``
     - 8.844
   * - ``ring_out_data[0]`` to ``[15]``
     - 9.228 to 14.988
   * - ``rst_n``
     - 15.372
   * - ``scan_enable``
     - 15.756
   * - ``scan_in[0]`` to ``[8]``
     - 16.140 to 19.212
   * - ``scan_out[0]`` to ``[8]``
     - 19.596 to 22.668

Inside the block, each tile has 963 pins on its south edge (482 on M3, 481 on
M5, 85 nm apart on average) and 928 on its north edge (464 on each layer,
88 nm apart). Its supplies leave as its M6 straps, a VDD and a VSS strap in
every 5.44 um, split into pin segments of about 10 um, and the top's M7
straps land on them. You need these figures only when you read the tile's
own views.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - south edge, M5
     - 941 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``ring_clk``
     - west edge, M4
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps

The two clocks are asynchronous. The register crossing needs a ``clk``
period below one third of the ``ring_clk`` period, which holds in functional
operation. Timing is closed with 5% on-chip variation (derates of 0.95 and
1.05 on cell and net delays).

``clk`` enters under the channel between tiles 3 and 4. The top's tree runs
from there through the spine to the eight tile clock pins, each at the
middle of its tile's south edge behind a chain of ``BUFx24`` delay stages,
and to the spine's own registers. The chains let the tiles' registers meet
the mean arrival at the top's registers. The skew across every register of
the core domain, tiles included, must stay within 100 ps, and the port
registers within 47.05 ps of their mean. ``ring_clk`` reaches only the ring
node, which lies beside its pin.

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchroniser in its own domain (``u_core_reset_sync`` on
``clk``, ``u_ring_reset_sync`` on ``ring_clk``). The core reset then passes
one register in each level, so the core is in reset from the second ``clk``
edge after ``rst_n`` falls until the third edge after it rises. At power-up,
hold both asserted for at least three cycles of each clock with the clocks
running.
After that you can assert either one alone at any time, for at least one
cycle of its own clock, and the interface specification (section Resets)
says what it does. While the core is in
reset the block drives every valid output low and accepts nothing, and the
ring node answers every access with ``CORE_RESET``. You need no sequencing
between the two domains.

Port timing
-----------

The block is closed with these external delays. Each counts from the mean
clock arrival at the block's own registers, taken at the register that a
sign-off session chooses for its corner. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loads 4 fF. The minimum delay of every
port is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, ``func``
     - ``shift``
   * - ``st_req_*`` (in), ``st_rsp_*`` and ``st_slot`` (out)
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``mem_rsp_*`` (in), ``mem_req_*`` (out)
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 1.8 ns
     - 1.8 ns
   * - ``scan_enable``, ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 188 ps, with ten cycles for setup and nine for hold
     - 2.0 ns
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``ring_clk``
     - 188 ps
     - 2.0 ns
   * - ``rst_n``, ``ring_rst_n`` (in)
     - none
     - at most 941 ps to the synchroniser, no hold check
     - at most 10 ns, no hold check

Every data port is registered inside the block on both sides, so the block
adds no combinational path between a stage and a memory. The Liberty views
are written with the block's clock tree propagated, so their arcs count from
the ``clk`` and ``ring_clk`` pins.

Each tile is closed against budgets that split each block budget between the
top's buffers and wire and the tile's own path to its register
(``flow/lmx_tile/lmx_tile.sdc``, derived in the plan, section Port budgets).
They also count from the mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Block budget
     - Top's share
     - Tile delay, max
     - Tile delay, min
   * - ``st_req_data``, ``st_req_parity`` (in)
     - 380 ps
     - 100 ps
     - 480 ps
     - 0 ps
   * - ``st_req_valid`` (in)
     - 380 ps
     - 200 ps
     - 580 ps
     - 40 ps
   * - ``st_rsp_*`` (out)
     - 380 ps
     - 100 ps
     - 480 ps
     - 0 ps
   * - ``mem_rsp_data``, ``mem_rsp_parity`` (in)
     - 470 ps
     - 60 ps
     - 530 ps
     - 0 ps
   * - ``mem_rsp_valid`` (in)
     - 470 ps
     - 200 ps
     - 670 ps
     - 40 ps
   * - ``mem_req_*`` (out)
     - 470 ps
     - 60 ps
     - 530 ps
     - 0 ps
   * - selects, enables, ``stage_enable``, ``port_delay`` (in)
     - none
     - 700 ps
     - 700 ps
     - 20 ps
   * - ``rst_n`` (in)
     - none
     - 550 ps
     - 550 ps
     - 20 ps
   * - ``scan_enable`` (in)
     - none
     - 500 ps
     - 500 ps
     - 0 ps
   * - ``scan_in`` (in)
     - none
     - 700 ps
     - 700 ps
     - 20 ps
   * - ``st_parity_error``, ``mem_parity_error``, ``scan_out`` (out)
     - none
     - 650 ps
     - 650 ps
     - 0 ps

Clock-domain crossings
----------------------

Apart from the two resets, only the register access crosses between
``ring_clk`` and ``clk``. It is a four-phase handshake of levels, with the
address, data and result held stable beside them. The tile has one clock
and no crossing. The block's sign-off configuration
(``signoff/lmx_fabric.toml``) declares each crossing:

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Scheme
   * - ``u_ring_node.ring_request``
     - ``ring_clk`` to ``clk``
     - two-flop synchroniser
   * - ``u_ring_target.core_acknowledge``, ``u_ring_target.core_reset_flag``
     - ``clk`` to ``ring_clk``
     - two-flop synchroniser
   * - ``u_ring_node.ring_address``, ``ring_write``, ``ring_write_data``
     - ``ring_clk`` to ``clk``
     - qualified, held from before the request rises until the acknowledge
       is seen
   * - ``u_ring_target.core_read_data``, ``core_refused``
     - ``clk`` to ``ring_clk``
     - qualified, held from before the acknowledge rises until the request
       falls
   * - ``rst_n`` to ``u_core_reset_sync``
     - asynchronous, released on ``clk``
     - reset synchroniser
   * - ``ring_rst_n`` to ``u_ring_reset_sync``
     - asynchronous, released on ``ring_clk``
     - reset synchroniser

The block's constraints (``flow/lmx_fabric/lmx_fabric.sdc``) hold these
exceptions, each with the reason given in the plan (section Timing
exceptions):

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - all
     - The clocks are asynchronous. The bound keeps the skew of the held
       bits against their level within one core cycle.
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - all
     - The resets have no clock and reach only their synchronisers.
   * - ``set_multicycle_path -setup 10 -hold 9`` from ``scan_enable`` and
       ``scan_in[7:0]``, and to ``scan_out[7:0]``
     - ``func``
     - The tester moves these ports only at the 10 ns shift period.
   * - ``set_max_delay`` of 9.41 ns from ``scan_enable``
     - implementation flow only
     - The flow leaves ``scan_enable`` free so that repair sees the shift
       paths.

The core period is 941 ps in ``func`` and 10 ns in ``shift``. In sign-off,
``scan_enable`` is held at 0 in ``func`` and at 1 in ``shift``.

Bringing up a fabric
--------------------

Each fabric is one node of the register ring. Address it with HOP equal to
its position on the ring, counted from 0 at the node nearest the host. A
typical bring-up is:

#. Release both resets. ``STATUS`` reads ``0x0004`` (stopped and drained).
#. Read ``INFO`` for ``MIDDLE_COUNT``.
#. Write the 256 ``SCHEDULE`` entries that the pipeline compiler produced.
#. Measure or take from the compiler each memory's latency ``L(j)``, write
   ``PORT_DELAY[j]`` so that ``L(j) + PORT_DELAY[j]`` is the same for every
   memory, and write ``RESPONSE_LAG`` as ``7 + L(j) + PORT_DELAY[j]``.
#. Write ``CONTROL.RUN`` as 1 and read ``STATUS`` until ``RUNNING`` or
   ``CONFLICT`` is set. On a conflict, ``CONFLICT_SLOT`` and ``CONFLICT_RULE``
   name the slot and the routing rule that it breaks.

Every read and write is a split access. Send the read or write frame, then
send collect frames until the answer is no longer ``PENDING``. A fabric holds
one access open at a time and answers another with ``BUSY``.

To change the schedule, write ``CONTROL.RUN`` as 0, wait for
``STATUS.DRAINED``, and write the table again. Writes to the table,
``PORT_DELAY`` and ``RESPONSE_LAG`` are refused until then.

Stages
------

A stage must register ``st_slot`` and launch its request from a register in
the next cycle. Its request is then sampled by the fabric in the slot that
``st_slot`` named. A stage may leave ``st_req_valid`` low in any slot. A valid
request in a slot where the stage has no schedule entry is dropped and counted
in ``UNSCHEDULED_REQUESTS``.

Routing over the block
----------------------

One third of the M7 tracks are yours. The die is divided into 71 periods of
156 M7 tracks (9.984 um at the 0.064 um pitch), and the middle 52 tracks of
each period form a band 3.328 um wide that holds no metal of the block, power
included, over the full height from y = 0 to 142.830 um.

.. list-table::
   :header-rows: 1

   * - Band
     - West edge (um)
     - East edge (um)
   * - ``k`` = 0 to 70
     - 3.312 + 9.984 k
     - 6.640 + 9.984 k
   * - first
     - 3.312
     - 6.640
   * - last
     - 702.192
     - 705.520

The abstract (``lmx_fabric.lef`` from the views below) obstructs the rest of
M7 and leaves the bands open, so your router can run north and south through
them. The floorplan's list of bands is in
``build/lmx_fabric/floorplan_base/floorplan.json``. M8 and M9 carry the
block's power over its whole area.

Power grid and bumps
--------------------

The block takes its supplies from bumps at a 50 um pitch in both directions,
centred on the die. Only bumps whose 16 um pads lie wholly on the die are
used, which leaves 14 columns and 3 rows, 42 bumps, 21 on each rail. The
rails alternate along each column and from column to column, like the
squares of a checkerboard, with VDD at the south-west bump, so every tile
has bumps of both rails above it. Your bumps must stand at these centres,
on these rails.

.. list-table::
   :header-rows: 1

   * - Columns
     - x (um)
     - y = 21.415 um
     - y = 71.415 um
     - y = 121.415 um
   * - 0, 2, 4, 6, 8, 10, 12
     - 29.432, 129.432, 229.432, 329.432, 429.432, 529.432, 629.432
     - VDD
     - VSS
     - VDD
   * - 1, 3, 5, 7, 9, 11, 13
     - 79.432, 179.432, 279.432, 379.432, 479.432, 579.432, 679.432
     - VSS
     - VDD
     - VSS

The kit allows M9 no wider than 2 um, so the block does not draw the pads.
Under each column lie four M9 strips, 1.6 um wide and 4.8 um apart, at
x - 7.2 (VDD), x - 2.4 (VSS), x + 2.4 (VDD) and x + 7.2 um (VSS) from the
column's centre x, together 16.0 um from edge to edge. Each pad covers all
four strips, so your pad must land by vias on the two strips of its own rail
only. The block's IR analysis feeds each bump at 8 points, on each of those
two strips at y - 6, y - 2, y + 2 and y + 6 um from the bump's centre, which
stand for the pad. The grid step writes these 336 points to ``bumps.txt``
beside the block's databases, and they are the sources of
``signoff/lmx_fabric.toml``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M9
     - vertical
     - four 1.6 um strips under each bump column, as above, and six of
       alternating rails 4.8 um apart between each pair of columns
   * - M8
     - horizontal
     - 2.0 um wide, a VDD and a VSS strap in every 6.0 um, 1.0 um apart
   * - M7
     - vertical
     - 0.544 um, one of each rail in every band period outside the band,
       and up to two more of each rail over every tile, beside its pin
       centre line, where they shorten the feed
   * - M1, M2
     - horizontal
     - rails of the spine and the north row

The M7 straps drop onto the tiles' M6 supply straps through 3 x 7 via arrays.
The figures of the block's drop start at the bump feed points, so the drop
in the bumps and the package is yours to add.

The limit of 3% of 0.70 V at 1.25 times the virus power is 2.4% at the virus
power itself, because static drop is linear in current. It is shared between
the levels:

.. list-table::
   :header-rows: 1

   * - Share
     - % of 0.70 V
     - mV
   * - Limit at 1.25 times the virus power
     - 3.0
     - 21.0
   * - Limit at the virus power
     - 2.4
     - 16.8
   * - Tile, from its M6 pins to its cells
     - 0.8
     - 5.6
   * - Top, from the bumps to the tile pins and the spine's cells
     - 1.6
     - 11.2

Scan and clock gating
---------------------

Every flop except the four of the two reset synchronisers is a scan flop
(``SDFH``, whose only output is ``QN``). Each link runs from ``QN`` to ``SI``
with no inverter, so a chain of odd length inverts its data. The block has
nine chains. Chains 0 to 3 enter tile 0 and run east through every tile,
chains 4 to 7 enter tile 7 and run west, and each passes through the tile
chain of its own number and then a band of the top's flops before its
``scan_out``, so every scan port is on the west edge. Chain 8 holds the ring
node alone. To shift, run both clocks at 10 ns with ``scan_enable`` high.
Hold ``scan_enable`` at 0 in functional operation.

Every clock gate is an ICG cell behind the wrapper ``lmx_clock_gate``,
clocked straight from the tree of ``clk`` with no gate behind another, and
its test enable is driven from ``scan_enable`` through buffers alone, so
every gated flop shifts while ``scan_enable`` is high. Each of the schedule
table's 256 entries has its own gate, an ``ICGx3`` that drives its 7 flops
through one ``BUFx12f``. No valid pin reaches a clock gate's enable. The
first rank loads on registered terms, so ``st_req_valid`` and
``mem_rsp_valid`` end at flop D pins.

``make scan-chains`` writes the test description of each level
(``build/scan_chains/lmx_fabric_scan_chains.json`` for the block), with every
chain's ports, clock, length, inversion and flops in order, each with the
clock gate that clocks it. The figures below are from that command on the
block of commit ``90e0d0a`` (``runs/scan_chains.rst``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Of them in the top
     - Inverts
   * - 0
     - ``clk``
     - 5,591
     - 407
     - yes
   * - 1
     - ``clk``
     - 5,591
     - 487
     - yes
   * - 2
     - ``clk``
     - 5,590
     - 534
     - no
   * - 3
     - ``clk``
     - 5,591
     - 503
     - yes
   * - 4
     - ``clk``
     - 5,591
     - 383
     - yes
   * - 5
     - ``clk``
     - 5,590
     - 558
     - no
   * - 6
     - ``clk``
     - 5,591
     - 431
     - yes
   * - 7
     - ``clk``
     - 5,590
     - 582
     - no
   * - 8
     - ``ring_clk``
     - 76
     - 76
     - no

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Scan flops in the block
     - 44,801 (8 x 5,105 in the tiles, 3,961 in the top)
     - ``make scan-chains``, block of ``90e0d0a`` (``runs/scan_chains.rst``)
   * - Clock gates in a tile, in the top, in the block
     - 304, 256, 2,688
     - same
   * - Gated scan flops in the block
     - 36,352
     - same
   * - Scan flops on the free clock in the block
     - 8,449
     - same
   * - Shift through every chain
     - passed
     - ``tests/scan_shift/run.sh fabric`` on the routed block of ``90e0d0a``
       (``runs/checks.rst``)
   * - Shift through every chain, rebuilt block
     - failed on chains 4 to 7, whose ``scan_out`` ports had two drivers
     - ``tests/scan_shift/run.sh fabric`` on the rebuilt block
       (``runs/checks.rst``)
   * - Chains of the re-placed block
     - 9 chains of 45,018 flops, 5,617 to 5,618 on ``clk`` (spread 0.0%)
       and 76 on ``ring_clk``
     - ``make scan-chains`` on the re-placed block before its ECO stage
       (``runs/checks.rst``)
   * - Shift through every chain, re-placed block
     - passed, all 9 chains
     - ``tests/scan_shift/run.sh fabric`` on the same block

The stitch now renames the tile net that kept a port's name, and the
re-placed block's sign-off passes its structure check with one driver on
each ``scan_out`` (``runs/lmx_fabric/signoff.rst``). The chain table above
is of the block of ``90e0d0a``; the re-placed block's chains are in
``build/scan_chains_base/lmx_fabric_scan_chains.json`` when it is built.

Results of the recorded runs
----------------------------

The figures below are those of the latest recorded runs. The block of record
is the re-placed block, placed again from synthesis on the routed tile's
views with the flow scripts of commit ``b72d45b`` and routed to 0 violations
(``runs/lmx_fabric/replace.rst``), on the outline and floorplan above. Its
newest sign-off run is that of the routed block before its ECO stage,
``signoff run build/probe/base_signoff.toml -j 7 --out
build/signoff/lmx_fabric_base`` on the work tree of commit ``a238984``, whose
configuration is a copy of the block's that names the ``base`` database
(``runs/lmx_fabric/signoff.rst``). The tile of record is the tile rebuilt at
83.376 x 90.72 um and signed off at commit ``c3791d2``
(``runs/lmx_tile/signoff.rst``). Each row names the run that gave it. Every
coordinate in these tables is on the re-placed block, and a row measured on
another block says so.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS lmx_tile, 26 passed
     - ``signoff run signoff/lmx_tile.toml -j 4 --record``, rebuilt tile,
       commit ``c3791d2`` (``runs/lmx_tile/signoff.rst``)
   * - Tile setup, ``func`` at SS
     - at least 0
     - +25.8 ps
     - same
   * - Tile hold at FF
     - at least 0
     - +6.9 ps
     - same
   * - Tile port register skew at SS
     - at most 47.05 ps
     - 21.3 ps
     - same
   * - Tile release verdict
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS lmx_tile, 27 passed, record check included
     - ``signoff run signoff/lmx_tile.toml --release -j 4 --out
       build/signoff/lmx_tile_release``, same tile at commit ``b72d45b``
       (``runs/lmx_tile/signoff.rst``)
   * - Block verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 26 passed, failed ir, slack, electrical and record (the
       copied configuration has no row in ``runs/signoff.csv``)
     - block sign-off before the ECO stage, ``build/signoff/lmx_fabric_base``
       (``runs/lmx_fabric/signoff.rst``)
   * - Block setup, ``func`` at SS
     - at least 0
     - -78.4 ps, 18 of 18,286 endpoints
       (``u_tile_7/st_parity_error[13]`` to
       ``u_error_counters.stage_error[13]``)
     - same
   * - Block hold, ``func`` at FF
     - at least 0
     - -24.9 ps, 1,539 of 18,283 endpoints (``mem_rsp_valid[20]`` to
       ``u_tile_4/mem_rsp_valid[20]``)
     - same
   * - Block hold, ``func`` at TT
     - at least 0
     - -1.8 ps on the same path
     - same
   * - Block port register skew at SS, clock slew at TT
     - at most 47.05 ps, at most 60 ps
     - passed (clocks, 16 of 16 items)
     - same
   * - Block slew at SS
     - at most 320 ps
     - 4 pins over, worst ``_29960_/A1`` at 343.6 ps
     - same
   * - Block port buffers
     - a buffer at every port
     - 8 memory response data inputs without one (``mem_rsp_data[644]`` and
       7 more)
     - same
   * - Block global route
     - no overflow
     - 0 overflow
     - the re-placed block's flow (``runs/lmx_fabric/replace.rst``)
   * - Block detailed route, DRC, LVS
     - clean
     - 0 violations after 26 iterations, DRC passed, LVS passed
     - same, and the sign-off run above
   * - Flat setup, ``func`` at SS
     - at least 0
     - -87.9 ps, 106 endpoints
     - ``bash scripts/flat_timing.sh`` on the re-placed block with the
       extraction of ``build/signoff/lmx_fabric_base``, commit ``1cc5f22``
       (``runs/checks.rst``)
   * - Flat setup, ``func`` at FF
     - at least 0
     - +123.6 ps
     - same
   * - Flat hold at SS
     - at least 0
     - -18.2 ps, 54 endpoints
     - same
   * - Flat hold at FF
     - at least 0
     - -33.2 ps, 2,259 endpoints
     - same
   * - Flat slew
     - at most 320 ps
     - 17 pins over at SS (worst 443.3 ps at ``u_tile_7/input611/A``), 4 at
       FF
     - same
   * - Skew across the core domain, flat, at SS
     - at most 100 ps
     - 181.6 ps, from a delay cell in front of ``u_tile_2/clk``
     - same
   * - Skew across the core domain, flat, at FF
     - at most 100 ps
     - 108.5 ps
     - same
   * - SLVT share, flat
     - at most 28%
     - 0.09% (262 of 276,028 logic cells)
     - ``flow/scripts/check_block.py`` on the rebuilt block, which the
       re-placed block replaced (``runs/checks.rst``)

IR drop by rail
~~~~~~~~~~~~~~~

Each level's drop comes from its own sign-off run over the virus window. The
block's run draws each tile as one load at its pin node, and the tile's run
holds its M6 pins ideal. ``scripts/flat_ir.py`` adds the tile's worst drop to
the top's drop at each tile's node.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at the virus power
     - Value
     - Run
   * - Top, VDD
     - 1.6%
     - 1.708% (12 mV) at ``input511`` (305.40, 46.17) at 379.0 mW
     - block sign-off before the ECO stage, ``build/signoff/lmx_fabric_base``
       (``runs/lmx_fabric/signoff.rst``)
   * - Top, VSS
     - 1.6%
     - 1.692% (11.8 mV) at ``output5448`` (302.48, 45.90)
     - same
   * - Tile, VDD
     - 0.8%
     - 0.638% at 43.75 mW
     - tile sign-off of ``c3791d2``, ``build/signoff/lmx_tile``
       (``runs/lmx_tile/signoff.rst``, ``runs/ir_hotspots.rst``)
   * - Tile, VSS
     - 0.8%
     - 0.683%
     - same
   * - Flat, worst VDD
     - 2.4%
     - 1.644% at ``u_tile_3`` (2.055% at 1.25 times)
     - ``python3 scripts/flat_ir.py`` on the two runs above
       (``runs/ir_hotspots.rst``, ``runs/checks.rst``)
   * - Flat, worst VSS
     - 2.4%
     - 1.727% at ``u_tile_5`` (2.159% at 1.25 times)
     - same
   * - Flat, instance rails over the limit
     - none
     - none of 16
     - same

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (%)
     - VSS (%)
     - VDD at 1.25 times (%)
     - VSS at 1.25 times (%)
   * - ``u_tile_0``
     - 1.365
     - 1.579
     - 1.707
     - 1.974
   * - ``u_tile_1``
     - 1.549
     - 1.350
     - 1.937
     - 1.687
   * - ``u_tile_2``
     - 1.634
     - 1.370
     - 2.043
     - 1.712
   * - ``u_tile_3``
     - 1.644
     - 1.529
     - 2.055
     - 1.911
   * - ``u_tile_4``
     - 1.588
     - 1.651
     - 1.985
     - 2.063
   * - ``u_tile_5``
     - 1.492
     - 1.727
     - 1.865
     - 2.159
   * - ``u_tile_6``
     - 1.381
     - 1.678
     - 1.726
     - 2.098
   * - ``u_tile_7``
     - 1.551
     - 1.450
     - 1.939
     - 1.813

The top's own drop at the tile pin nodes is 0.728% to 1.006% on VDD and
0.666% to 1.044% on VSS, so the top fails its share at its own spine cells,
not at the tiles.

The top's worst places fall in the spine and the north row of the same run
(``scripts/ir_hotspots.py``, ``runs/ir_hotspots.rst``):

.. list-table::
   :header-rows: 1

   * - Region
     - Worst VDD
     - Worst VSS
     - Cause
   * - Spine, top row under ``u_tile_3``
     - 1.708% at (305.40, 46.17)
     - 1.692% at (302.48, 45.90)
     - port buffers and tile-input delay cells in the spine's last row,
       which has no M8 and no M7 to M8 via of its own in x = 290 to 320 um,
       12 um north of the schedule table's cluster of 273 clock cells
   * - North row
     - 1.365% at (195.75, 141.21)
     - 1.441% at (421.98, 140.40)
     - tile-input delay cells in front of the memory-side inputs, classed
       cell density or vias, within the share
   * - Tile pin nodes
     - 1.006%, ``u_tile_3``
     - 1.044%, ``u_tile_5``
     - none hot

Every node over 1.6% lies in the spine between x = 296.6 and 307.7 um. An
M7 to M8 connection along the spine's top row, or a keep-out for port
buffers there near x = 300 um, is the local fix, and spreading the table's
clock gates and buffers over a wider strip would relieve the cluster.
Neither has been tried.

The tile's five hot places (0.531% to 0.683%) lie at its east edge
(x = 81.6 um), 2.4 to 2.7 um from the nearest M5 strap, and four of them are
clock buffers of ``g_memory_response[31]``.

The grid changes of the block runs moved the top's drop as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD (%)
     - VSS (%)
     - Power
   * - block of ``f748879``
     - four 1.6 um M9 strips under each column
     - 4.68
     - 4.53
     - 369 mW
   * - block of ``9653a5d``
     - wider M8, M9 between the columns, 16 feed points a bump
     - 3.41
     - 3.47
     - 374 mW
   * - block of ``90e0d0a``
     - M7 straps beside each tile's pin centre line, 3 x 7 via arrays
     - 2.63
     - 2.61
     - 374.2 mW
   * - rebuilt block, unfinished run on ``3155230``
     - both rails in every bump column, M9 strips interleaved by rail, the
       tiles' M6 pins split
     - 1.617
     - 1.529
     - about 371.7 mW
   * - re-placed block, run on ``a238984``
     - the same grid, with every port buffered and delay cells at the tile
       inputs
     - 1.708
     - 1.692
     - 379.0 mW

Virus power
~~~~~~~~~~~

The virus power is that of the bench's ``power_virus`` run over its window of
2,000 cycles, with OpenSTA at TT on each run's own extraction and the
activity of that sign-off run's own bench run. Every tile instance is
charged its tile run's power, so the runs give no figure for one instance
against another. The hand-off activity file comes from ``make
virus-activity`` (``build/activity/lmx_fabric_virus.vcd``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block, flat
     - 379.012 mW (473.8 mW at 1.25 times)
     - block sign-off before the ECO stage, ``build/signoff/lmx_fabric_base``
       (``runs/lmx_fabric/signoff.rst``)
   * - One tile
     - 43.753 mW
     - tile sign-off of ``c3791d2``
   * - Eight tiles
     - 350.027 mW (92.4%)
     - ``scripts/power_classes.py`` on both runs (``runs/ir_hotspots.rst``)
   * - The top's own cells
     - 28.986 mW (7.6%)
     - same
   * - Clock tree buffers, flat
     - 139.257 mW (36.7%)
     - same
   * - Registers, flat
     - 128.759 mW (34.0%)
     - same
   * - Combinational logic, flat
     - 65.916 mW (17.4%)
     - same
   * - Port buffers, flat
     - 19.243 mW (5.1%)
     - same
   * - Hold buffers, flat
     - 9.854 mW (2.6%)
     - same
   * - Repeaters, flat
     - 6.058 mW (1.6%)
     - same
   * - Clock gates, flat
     - 5.708 mW (1.5%)
     - same
   * - Tile-input delay cells, flat
     - 3.501 mW (0.9%)
     - same
   * - Scan-path buffers, flat
     - 0.716 mW (0.2%)
     - same
   * - Virus window
     - 20,073.6 to 21,957.6 ns
     - ``scripts/virus_activity.sh`` on the working tree over commit
       ``f1358e9`` (``runs/toggle_share.rst``)
   * - Lookups per cycle
     - 16.00 (specification 16)
     - same
   * - Request and result latency
     - 5 and 5 cycles (at most 5, result without its programmed delay)
     - same
   * - Toggle share of the payload data flops, lowest cycle
     - 93.3% (at least 80%)
     - ``make toggle-share`` on that file (``runs/toggle_share.rst``)
   * - Toggle share of data and parity flops
     - 83.0%
     - same
   * - Toggle share of data, parity and valid flops
     - 77.5%
     - same

Hand-off views
--------------

``make views`` writes both levels' views from their signed-off databases
into ``build/views/lmx_tile`` and ``build/views/lmx_fabric``, and ``make
check-views`` checks that they agree. Each file name begins with the level's
name (``NAME`` below).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``NAME.gds``
     - the block's holds the eight tiles
   * - Abstract
     - ``NAME.lef``
     - pin layers as drawn; the block's leaves the 71 M7 bands open
   * - Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - one corner to a session, from the constraints without their port
       driving cells. The arcs leave out the 5% OCV of the block and of the
       tiles and take ideal edges at the pins, so add the margins of section
       `Known limitations and pending items`_
   * - Netlist without and with physical cells
     - ``NAME.v``, ``NAME_physical.v``
     - the second holds taps, fill, decaps and the supply connections
   * - Parasitics per corner
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the kit has one set of extraction rules, so the three are the same
       extraction
   * - Constraints per mode
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - written from the committed SDC with the mode set
   * - DEF
     - ``NAME.def``
     -
   * - Bump map (block only)
     - ``lmx_fabric_bumps.txt``
     - position and rail of each of the 42 bumps, checked against the grid
       step's feed points
   * - Scan chain description
     - ``NAME_scan_chains.json``
     - chains, lengths, order and ports

``make check-views`` compares pin names and counts, die size and corner
names across the views, and it was seen to fail on a copy of the tile's
views with one pin removed from the abstract, the FF Liberty or the DEF
(``tests/test_check_views.py``).

Known limitations and pending items
-----------------------------------

The block's sign-off figures, and each check that it still fails, stand in
the README's table and in ``signoff/pending``, each with the run behind it.
The limitations below hold whatever those figures are:

- The Liberty views of both levels leave out the 5% OCV and take ideal
  edges at the pins. The block's views are written on top of the tile's, so
  their arcs lack the OCV of the block and of the tiles alike. On the one
  path measured, the tile's view read setup 39.8 ps optimistic at
  ``st_req_valid[8]`` (design review V12,
  ``runs/lmx_fabric/flat_vs_hier.rst``). When you time the block's pins
  with its Liberty views, add at least 40 ps of setup margin to every arc.
  The block's own OCV share on its port paths was not measured and comes on
  top of that. No hold margin was measured at either level, and the hold
  arcs lack the OCV too, so time hold at the block's pins flat, with the
  netlists and FF parasitics of both levels (``lmx_fabric.v``,
  ``lmx_tile.v`` and their ``_FF.spef``), rather than with the FF Liberty
  view. Flat timing is the binding check on every path through a tile pin.
- The bump pads are not drawn, and the 8 feed points of each bump stand for
  its pad in the IR analysis.
- Dynamic IR drop was not run. Every drop figure is static.
- Request ranks 4 and 5 cannot toggle more than 50% of their data flops in
  any legal virus, because only 16 of their 32 lanes load in a cycle. The
  80% is held over the payload data flops of every rank.
- The virus schedule of the testbench is written for four middle switches,
  so with ``MIDDLE_COUNT`` 6 the ``power_virus`` run stops on its own check
  that every middle-stage link is used.
- The hand-off views have not been read by a chip-level run, and the
  block's release waits for its sign-off.
- The four-state reset check has run on the RTL only, not on the netlists.
- ``make signoff`` has not run end to end from a clean checkout in one
  go, so its time against the six-hour target is not measured.

Rebuilding from the repository
------------------------------

Everything builds from a checkout with the installed tools: the ``signoff``
command, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (in
``/opt/orfs/flow`` unless you set ``FLOW_HOME``), OpenSTA, Yosys with
``read_slang``, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest
and NumPy. Run every command from the top of the repository. Build output
goes to ``build/``, which can be a link to a cache folder. The full sign-off
takes hours.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make tile-finish tile-eco``
     - the tile routed to GDS, then its ECO stage, in
       ``build/lmx_tile/results/asap7/lmx_tile/eco/``
   * - ``make -f flow/lmx_fabric/Makefile tile-views``
     - the tile's abstract and Liberty at SS, TT and FF in
       ``build/lmx_fabric/tile/`` (the block's synthesis runs it when they
       are missing)
   * - ``make -f flow/lmx_fabric/Makefile finish views``
     - the block routed to GDS, then its hand-off views
   * - ``signoff run signoff/lmx_tile.toml --out build/signoff/lmx_tile``
     - the tile's sign-off, which the block's sign-off reads
   * - ``signoff run signoff/lmx_fabric.toml --out build/signoff/lmx_fabric``
     - the block's sign-off
   * - ``make virus-activity``, ``make toggle-share``
     - the virus activity file and its toggle share
   * - ``make scan-chains``
     - the scan chain descriptions of the tile and the block
   * - ``make check-views``
     - the agreement of the hand-off views
   * - ``make signoff``
     - all of the above but ``make scan-chains`` and ``make check-views``,
       then the floorplan targets, the reset check, the scan shift of both
       levels, flat timing, flat IR and the block layout check
       (``scripts/signoff_all.sh``), ending with ``signoff_all: N passed, N
       failed``
   * - ``make ci``
     - the landing checks, about 25 minutes

The block's flow takes its sizes from ``flow/lmx_fabric/Makefile``
(``SPINE`` 48, ``CHANNEL`` 5.0, ``CORES`` 8) and the tile's abstract. The
ECO stages pin their thread counts, so that a run repeats. If the floorplan
changes, the bump feed points move, and you must replace the ``[power]``
sources of ``signoff/lmx_fabric.toml`` with the two lines that this command
prints from the new ``bumps.txt``::

    python3 flow/lmx_fabric/bump_sources.py \
      build/lmx_fabric/results/asap7/lmx_fabric/base/bumps.txt
