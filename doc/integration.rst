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

The block is not signed off. The tile has passed sign-off, and the block
still fails setup, hold, slew and IR drop in sign-off, and flat timing and
flat IR in the project's own checks. Every open figure stands in
``signoff/pending``, and section `Known limitations and pending items`_
lists them.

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
``clk``, ``u_ring_reset_sync`` on ``ring_clk``). At power-up, hold both
asserted for at least three cycles of each clock with the clocks running.
After that you can assert either one alone at any time, and the interface
specification (section Resets) says what it does. While the core is in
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

Results of the recorded runs
----------------------------

The figures below are those of the latest recorded runs. The block of record
is that of commit ``90e0d0a``, which predates the current floorplan. It was
drawn 668.928 x 151.74 um with 7.92 um channels, 67 M7 bands and the rails
alternating by bump column, on a tile of 76.032 x 99.630 um
(``runs/lmx_fabric/rebuild.rst``, ``runs/checks.rst``). The tile of record
is the ECO tile of commit ``604053a`` (``runs/lmx_tile/signoff.rst``,
recorded at commit ``9653a5d``). Each row names the run that gave it, and
every coordinate in these tables is on that block.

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
     - ``signoff run signoff/lmx_tile.toml -j 3 --record --out
       build/signoff/lmx_tile_pass``, ECO tile of ``604053a``
       (``runs/lmx_tile/signoff.rst``)
   * - Tile setup, ``func`` at SS
     - at least 0
     - +20.9 ps
     - same
   * - Tile hold at FF
     - at least 0
     - +9.0 ps
     - same
   * - Tile port register skew at SS
     - at most 47.05 ps
     - 30.7 ps
     - same
   * - Block verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 24 passed, failed macros, clocks and electrical, open
       ir and slack
     - ``signoff run signoff/lmx_fabric.toml -j 10 --record``, block of
       ``90e0d0a`` (``runs/lmx_fabric/signoff.rst``)
   * - Block setup, ``func`` at SS
     - at least 0
     - -102.0 ps, 72 of 17,852 endpoints
       (``u_ring_target.access_address[3]`` to
       ``u_ring_target.core_read_data[11]``)
     - same
   * - Block hold, ``func`` at FF
     - at least 0
     - -27.2 ps, 1,838 of 17,849 endpoints (``mem_rsp_valid[21]`` to
       ``u_tile_4/mem_rsp_valid[21]``)
     - same
   * - Block hold, ``func`` at TT
     - at least 0
     - -16.9 ps, 92 endpoints
     - same
   * - Block port register skew at SS
     - at most 47.05 ps
     - 31.1 ps
     - same
   * - Block clock slew at TT
     - at most 60 ps
     - 48.5 ps
     - same
   * - Block slew at SS
     - at most 320 ps
     - 2 pins over, worst ``place19711/Y`` at 355.8 ps
     - same
   * - Block global route
     - no overflow
     - 0 overflow, 973,728 um
     - same
   * - Block detailed route, DRC, LVS
     - clean
     - 0 violations after 21 iterations, DRC passed, LVS passed
     - same
   * - Flat setup, ``func`` at SS
     - at least 0
     - -210.1 ps, 449 endpoints
     - ``bash scripts/flat_timing.sh --out build/flat_join/after_all`` with
       the corrected join, block of ``90e0d0a``
       (``runs/lmx_fabric/flat_join.rst``)
   * - Flat setup, ``func`` at FF
     - at least 0
     - +44.3 ps
     - same
   * - Flat hold at SS
     - at least 0
     - +18.9 ps
     - same
   * - Flat hold at FF
     - at least 0
     - -13.5 ps, 44 endpoints
     - same
   * - Skew across the core domain, flat, at SS
     - at most 100 ps
     - 93.2 ps
     - same
   * - Skew across the core domain, flat, at FF
     - at most 100 ps
     - 88.5 ps
     - same
   * - SLVT share, flat
     - at most 28%
     - 0.71% (2,012 of 282,440 logic cells)
     - ``flow/scripts/check_block.py``, block of ``90e0d0a``
       (``runs/checks.rst``)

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
     - 2.627% (18.4 mV) at ``u_tile_6`` (544.32, 97.884) at 374.2 mW
     - block sign-off of ``90e0d0a`` (``runs/lmx_fabric/signoff.rst``)
   * - Top, VSS
     - 1.6%
     - 2.615% (18.3 mV) at ``u_tile_1`` (124.56, 100.18)
     - same
   * - Tile, VDD
     - 0.8%
     - 0.546% at 43.49 mW
     - tile sign-off, ECO tile of ``604053a`` (``runs/lmx_tile/signoff.rst``,
       ``runs/ir_hotspots.rst``)
   * - Tile, VSS
     - 0.8%
     - 0.518%
     - same
   * - Flat, worst VDD
     - 2.4%
     - 3.172% at ``u_tile_6`` (3.966% at 1.25 times)
     - ``python3 scripts/flat_ir.py`` on the two runs above
       (``runs/ir_hotspots.rst``)
   * - Flat, worst VSS
     - 2.4%
     - 3.133% at ``u_tile_1`` (3.916% at 1.25 times)
     - same
   * - Flat, instance rails over the limit
     - none
     - 8 of 16
     - same

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (%)
     - VSS (%)
     - VDD at 1.25 times (%)
     - VSS at 1.25 times (%)
   * - ``u_tile_0``
     - 2.387
     - 2.222
     - 2.984
     - 2.778
   * - ``u_tile_1``
     - 2.412
     - 3.133
     - 3.014
     - 3.916
   * - ``u_tile_2``
     - 1.226
     - 2.932
     - 1.533
     - 3.666
   * - ``u_tile_3``
     - 1.855
     - 2.820
     - 2.318
     - 3.525
   * - ``u_tile_4``
     - 2.534
     - 2.273
     - 3.167
     - 2.841
   * - ``u_tile_5``
     - 2.778
     - 1.249
     - 3.473
     - 1.561
   * - ``u_tile_6``
     - 3.172
     - 2.314
     - 3.966
     - 2.892
   * - ``u_tile_7``
     - 2.114
     - 2.566
     - 2.642
     - 3.207

The two instance rails that pass best, ``u_tile_2`` on VDD and ``u_tile_5``
on VSS, have their pin node within 1 um of a bump column of that rail, while
the others lie 15 to 49 um from the nearest column of their rail. The
checkerboard bumps of the current floorplan put both rails in every column,
and their effect is not yet measured.

The top's worst places fall in three regions of the same run
(``scripts/ir_hotspots.py``, ``runs/ir_hotspots.rst``):

.. list-table::
   :header-rows: 1

   * - Region
     - Worst VDD
     - Worst VSS
     - Cause
   * - Tile pin nodes
     - 2.627%, ``u_tile_6``
     - 2.615%, ``u_tile_1``
     - the lateral run to the nearest bump column of the rail, each rail's
       columns being 100 um apart
   * - North row
     - 2.384% at (456.98, 150.39)
     - 2.063% at (211.92, 150.12)
     - on VDD, no strap of its own along the row
   * - Spine
     - 2.026% at (266.65, 36.45)
     - 1.897% at (232.44, 45.90)
     - the schedule table's cluster of 293 clock cells (VDD), no local
       excess (VSS)

The tile's four hot places (0.504% to 0.546%) are ``BUFx24`` clock buffers
about 2 um from an M6 pin strap, three of them among 96 to 117 clock cells
within 10 um.

The grid changes of the last three block runs moved the top's drop as
follows:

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

Virus power
~~~~~~~~~~~

The virus power is that of the bench's ``power_virus`` run over its window of
2,000 cycles, with OpenSTA at TT on each run's own extraction. Every tile
instance is charged its tile run's power, so the runs give no figure for one
instance against another. The activity file comes from ``make
virus-activity`` (``build/activity/lmx_fabric_virus.vcd``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block, flat
     - 374.193 mW (467.7 mW at 1.25 times)
     - block sign-off of ``90e0d0a`` (``runs/lmx_fabric/signoff.rst``,
       ``runs/signoff.csv``)
   * - One tile
     - 43.494 mW
     - tile sign-off, ECO tile of ``604053a``
   * - Eight tiles
     - 347.954 mW (93.0%)
     - ``scripts/power_classes.py`` on both runs (``runs/ir_hotspots.rst``)
   * - The top's own cells
     - 26.238 mW (7.0%)
     - same
   * - Clock tree buffers, flat
     - 133.844 mW (35.8%)
     - same
   * - Registers, flat
     - 128.670 mW (34.4%)
     - same
   * - Combinational logic, flat
     - 67.220 mW (18.0%)
     - same
   * - Port buffers and repeaters, flat
     - 29.008 mW (7.8%)
     - same
   * - Hold buffers, flat
     - 9.057 mW (2.4%)
     - same
   * - Clock gates, flat
     - 5.691 mW (1.5%)
     - same
   * - Scan-path buffers, flat
     - 0.702 mW (0.2%)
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
       driving cells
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

These are open on the runs of record:

- Block setup misses by 102.0 ps on the top's own register paths (the ring
  target's read data, the select generator and the table's clock-gate
  enables). The worst of them read +14.1 ps at global route
  (``runs/lmx_fabric/grt_vs_route.rst``). The RTL of commit ``37ac38b``
  pipelines the table's reads and writes and the select decode, which is not
  yet measured on a routed block.
- Block hold misses by 27.2 ps at FF on the tiles' data and valid inputs. The
  flow now chooses the reference register of the port budgets for each
  corner as sign-off does, which is not yet measured.
- Two routed nets exceed the 320 ps slew limit at SS
  (``runs/lmx_fabric/slew_nets.rst``).
- The top's IR drop is 2.63% and 2.61% against its 1.6% share, and 8 of the
  16 flat instance rails exceed 2.4%. The checkerboard bumps and the split
  tile supply pins of the current sources are not yet measured.
- Flat setup misses by 210.1 ps through the top's select nets, which reach
  the tiles with edges up to about 1 ns. The tile views now carry the kit's
  320 ps slew limit on their inputs, which is not yet measured.
- The outline of the block of record is 4.41:1. The current floorplan gives
  4.96:1 and has not yet been routed and signed off.
- The block's ECO stage (``make -f flow/lmx_fabric/Makefile eco``) routes
  every net again. Its one run, of commit ``89a0b12``, took setup to +2.5 ps
  in its own view and stopped in detailed routing with 386 violations, so the
  block of record has no ECO.
- The bump pads are not drawn, and the 8 feed points of each bump stand for
  its pad in the IR analysis.
- Dynamic IR drop was not run. Every drop figure is static.
- Request ranks 4 and 5 cannot toggle more than 50% of their data flops in
  any legal virus, because only 16 of their 32 lanes load in a cycle. The
  80% is held over the payload data flops of every rank.
- The hand-off views have not been read by a chip-level run.
- The four-state reset check has run on the RTL only, not on the netlists.
- ``make signoff`` has not run end to end from a clean checkout. Its steps
  ran one at a time on the runs recorded in ``runs/``.

``signoff/pending`` holds one row for each miss, with the figure of the run
of record:

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
   * - ``lmx_fabric:slack:setup/*``
     - -102.0 ps at SS in ``func``, 72 endpoints
   * - ``lmx_fabric:slack:hold/*``
     - -27.2 ps at FF and -16.9 ps at TT, 1,838 endpoints at FF
   * - ``lmx_fabric:electrical:slew/*``
     - 2 pins over at SS, 355.8 ps and 322.3 ps
   * - ``flat_timing``
     - setup -229.7 ps at SS (780 endpoints), hold -11.5 ps at FF (31
       endpoints), skew 93.0 and 88.5 ps passing
   * - ``block_outline``
     - aspect 4.41 against about 5:1
   * - ``lmx_fabric:ir:drop/*``
     - VDD 2.63% and VSS 2.61% against 1.6% at 374.2 mW
   * - ``flat_ir``
     - worst 3.17% at the virus power (3.97% at 1.25 times), VDD at
       ``u_tile_6``, 8 of 16 instance rails over

The ``flat_timing`` row holds the figure of the join before its correction.
With the corrected join the same block reads -210.1 ps and -13.5 ps, as in
the timing table.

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
