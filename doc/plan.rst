Prosperon-LMX fabric plan
=========================

The fabric is a pair of three-stage Clos networks, one for requests and one
for results, bit-sliced into eight identical hardened tiles (``lmx_tile``,
instances ``u_tile_0`` to ``u_tile_7`` from west to east) under a block top
(``lmx_fabric``). The top holds the schedule table, the select generator, the
ring node, the configuration registers and the error counters. The behaviour at
the block's ports is specified in the interface document; this plan gives the
structure, the tile contract, the floorplan and the clocking.

RTL freeze
----------

The RTL is frozen at its state of commit ``7844df7``, declared with the
block's second full pass. Later RTL changes need a reason from a report, a
review or a failing test. Commit ``37ac38b`` made two such changes, and
neither moves a port latency:

- The block sign-off of commit ``90e0d0a`` missed setup on three of the top's
  own paths: the register read of the schedule table, the decoded table write
  into the entries' clock gates, and the slot decode into the read trees. These
  paths are now pipelined (section `Schedule table`_).
- A valid pin that ended at a first-rank clock gate left no hold window at the
  tiles (``runs/lmx_fabric/valid_fanout.rst``). The first rank's lanes now load
  on registered enables, so every valid pin reaches flop D pins only (section
  `Slicing`_).

A third change moves the core reset's timing at the ports. The tiles left
reset one ``clk`` edge after the top's own logic, so a memory result sampled
in the first cycle out of reset was neither delivered nor parity-checked (a
failing testbench case). The top's logic now takes the synchronised reset
through a register of its own, as each tile does (section `Core reset`_).

Parameters
----------

``MIDDLE_COUNT`` (``M``) is the number of middle-stage switches, 4 to 6, set in
``rtl/lmx_pkg.sv``. It is 4: the first synthesis of the tile gave 25,888
cells at 4, 30,336 at 5 and 32,806 at 6, and 4 comes nearest the planned
24,000 (``runs/middle_count.rst``). ``MB`` is the width of a middle-switch number: 2 bits for
``M`` = 4, 3 bits for 5 and 6. Throughput does not depend on ``M``: with at
least four middle switches, every schedule that keeps rule 1 can be routed
(a rearrangeable Clos network).

Slicing
-------

Each tile carries one byte lane of every request (8 data bits, 1 parity bit
and its own copy of the valid) and two byte lanes of every result (16 data
bits, 2 parity bits and a valid copy). Tile ``b`` takes request byte ``b`` and
result bytes ``2b`` and ``2b+1`` of every port. The block's valid outputs come
from tile 3, and the valid outputs of the other tiles are left open.

Every lane register gates the clock of its data flops. From rank 2 on, and in
the delay registers, a lane loads only when the valid that it captures is 1,
which the tile takes from its own valid copies. The first rank cannot do that
without putting a valid pin on a clock gate's enable, so it loads on
registered terms instead:

- A stage request lane loads in every cycle in which its registered
  ``stage_enable`` is set, whether or not the stage sent a request.
- A memory result lane loads in every cycle out of reset, because no
  registered term predicts a result.

``st_req_valid`` and ``mem_rsp_valid`` then reach only the D pins of the
rank-1 valid flops. Data that a rank-1 lane loads without a valid goes no
further, because rank 2, the delay registers and the parity checks all
qualify it with the rank-1 valid.

Networks
--------

Request network, stage side to memory side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Switches
     - Inputs
     - Outputs
     - Rank
   * - Ingress
     - 4, switch ``g`` takes stages ``4g`` to ``4g+3``
     - 4 stages
     - ``M``, output ``m`` to middle switch ``m``
     - 2
   * - Middle
     - ``M``
     - 4 ingress switches
     - 8, output ``k`` to egress switch ``k``
     - 3
   * - Egress
     - 8, switch ``k`` feeds memories ``4k`` to ``4k+3``
     - ``M`` middle switches
     - 4 memories, each with an enable
     - 4

The response network is the mirror image: 8 ingress switches of 4 memories
with ``M`` outputs, ``M`` middle switches with 8 inputs and 4 outputs, and 4
egress switches of ``M`` inputs and 4 stage outputs, each with an enable. A
result returns through the middle switch that carried its request.

Every switch output is a multiplexer with a binary select, registered with its
valid. A disabled output captures valid 0. An output that the slot does not use
may carry a copy of another transfer, which never reaches a port.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Rank
     - Request (holds in cycle)
     - Response (holds in cycle)
   * - 1
     - stage port register (``t+1``)
     - memory port register (``u+1``), then 0 to 2 delay registers
   * - 2
     - ingress switch (``t+2``)
     - ingress switch (``u+2+d``)
   * - 3
     - middle switch (``t+3``)
     - middle switch (``u+3+d``)
   * - 4
     - egress switch (``t+4``)
     - egress switch (``u+4+d``)
   * - 5
     - memory port register (``t+5``, on the port)
     - stage port register (``u+5+d``, on the port)

``t`` is the cycle in which the stage port samples a request and ``u`` the
cycle in which the memory port samples a result. ``d`` is ``PORT_DELAY`` of
the memory. The response delay line holds the rank-1 register and two delay
registers, each loaded with its predecessor's valid, and a multiplexer that
``PORT_DELAY`` sets picks one of the three for the ingress switch.

Tile contract
-------------

The tile's ports follow the block's names where they carry a slice of a block
port. Vectors are indexed as below, with ``M`` and ``MB`` as above.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Content
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - the top's synchronised core reset, registered once in the tile, as
       the top registers it once for its own logic, and then used
       synchronously
   * - ``scan_enable``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - scan chains
   * - ``st_req_valid``
     - 16
     - in
     - request valid of stage ``i``
   * - ``st_req_data``
     - 128
     - in
     - request byte of stage ``i`` at ``[8i+7:8i]``
   * - ``st_req_parity``
     - 16
     - in
     - its parity bit at ``[i]``
   * - ``st_rsp_valid``
     - 16
     - out
     - result valid to stage ``i``
   * - ``st_rsp_data``
     - 256
     - out
     - two result bytes to stage ``i`` at ``[16i+15:16i]``
   * - ``st_rsp_parity``
     - 32
     - out
     - their parity bits at ``[2i+1:2i]``
   * - ``mem_req_valid``
     - 32
     - out
     - request valid to memory ``j``
   * - ``mem_req_data``
     - 256
     - out
     - request byte to memory ``j`` at ``[8j+7:8j]``
   * - ``mem_req_parity``
     - 32
     - out
     - its parity bit at ``[j]``
   * - ``mem_rsp_valid``
     - 32
     - in
     - result valid of memory ``j``
   * - ``mem_rsp_data``
     - 512
     - in
     - two result bytes of memory ``j`` at ``[16j+15:16j]``
   * - ``mem_rsp_parity``
     - 64
     - in
     - their parity bits at ``[2j+1:2j]``
   * - ``stage_enable``
     - 16
     - in
     - stage ``i`` may be accepted at rank 1
   * - ``req_ingress_select``
     - ``4 M 2``
     - in
     - ingress switch ``g``, output ``m``, at field ``gM+m``: input 0 to 3
   * - ``req_middle_select``
     - ``M 8 2``
     - in
     - middle switch ``m``, output ``k``, at field ``8m+k``: ingress switch
   * - ``req_egress_select``
     - ``32 MB``
     - in
     - memory ``j`` at field ``j``: middle switch
   * - ``req_egress_enable``
     - 32
     - in
     - memory ``j`` may receive a request
   * - ``rsp_ingress_select``
     - ``8 M 2``
     - in
     - response ingress switch ``k``, output ``m``, at field ``kM+m``:
       memory ``4k`` to ``4k+3``
   * - ``rsp_middle_select``
     - ``M 4 3``
     - in
     - middle switch ``m``, output ``g``, at field ``4m+g``: response
       ingress switch
   * - ``rsp_egress_select``
     - ``16 MB``
     - in
     - stage ``i`` at field ``i``: middle switch
   * - ``rsp_egress_enable``
     - 16
     - in
     - stage ``i`` may receive a result
   * - ``port_delay``
     - 64
     - in
     - delay of memory ``j`` at ``[2j+1:2j]``, 0 to 2
   * - ``st_parity_error``
     - 16
     - out
     - registered: an accepted request of stage ``i`` had a bad byte
   * - ``mem_parity_error``
     - 32
     - out
     - registered: a valid result of memory ``j`` had a bad byte

A field ``f`` of width ``w`` occupies bits ``[wf+w-1:wf]``.

Select timing
~~~~~~~~~~~~~

The tile registers ``stage_enable``, every select and enable, and
``port_delay`` at its south edge. A value that the top drives in cycle ``c`` is
used inside the tile in cycle ``c+1``. For the slot whose requests stage ports
sample in cycle ``t``, the top drives:

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by the top in cycle
     - Used in the tile in cycle
   * - ``stage_enable``
     - ``t-1``
     - ``t``, at the rank-1 capture
   * - ``req_ingress_select``
     - ``t``
     - ``t+1``
   * - ``req_middle_select``
     - ``t+1``
     - ``t+2``
   * - ``req_egress_select``, ``req_egress_enable``
     - ``t+2``
     - ``t+3``
   * - ``rsp_ingress_select``
     - ``t+LAG-2``
     - ``t+LAG-1``
   * - ``rsp_middle_select``
     - ``t+LAG-1``
     - ``t+LAG``
   * - ``rsp_egress_select``, ``rsp_egress_enable``
     - ``t+LAG``
     - ``t+LAG+1``

``LAG`` is ``RESPONSE_LAG``. The rank-1 request valid is
``st_req_valid & stage_enable``, the rank-4 valid of a request is the selected
valid and the egress enable, and likewise on the response side.
``rsp_egress_enable[i]`` for a slot equals the ``stage_enable[i]`` that was
applied to that slot's requests in cycle ``t``, so results are delivered only
for slots in which the fabric was accepting. No lane loads its data registers
while the reset is applied, so a core reset never changes a port's data
register, and the port registers of rank 5 load only with a valid transfer.
The tile's error flags for a transfer sampled in cycle ``t`` are high in cycle
``t+2``.
The top ORs the flags of the eight tiles with a chain of gates along the spine,
between the tiles' flag registers and one register at the centre, so that a
transfer with errors in several tiles is counted once and only 48 flags cross
any cut.

Schedule table
--------------

The schedule table in the top holds its 256 entries in flops, each entry
behind its own clock gate. VALID resets with the core, while MEMORY and MIDDLE
load only on a write. The table has three read ports, each an AND-OR tree on
one-hot slot selects:

.. list-table::
   :header-rows: 1

   * - Read port
     - Slot read in cycle ``c``
     - Reader
   * - Request
     - ``st_slot``, or the start check's slot while the fabric is checking
     - select generator and start check
   * - Response
     - ``st_slot + 2 - RESPONSE_LAG``, modulo 16
     - select generator
   * - Register
     - the slot of the access address
     - ring target, one cycle after the access

The request and response selects are registers. The control decodes both
slots one cycle ahead, from the next values of the slot counter, the start
check's read counter, the run state and ``RESPONSE_LAG``, so each read tree
starts from flops and gives in cycle ``c`` what a decode in cycle ``c`` would
give. The selects that the top drives to the tiles keep every cycle of section
`Select timing`_.

A register access executes in the cycle in which the ring target pulses
``access_valid``. The register port narrows every slot to the addressed stage
and registers the 16 rows with the slot decode, and the read data is their OR
in the next cycle. The ring target takes the read data of every register in
that cycle (``read_valid``), raises its acknowledge at the end of it, and
starts no new access before then. The refused flag is taken in the execute
cycle.

A table write registers its slot and stage decode and the written fields, and
the entry's clock gate is enabled from those flops, so the write lands one
cycle after the access executes. No access can see the gap, because the next
one comes several ring cycles later and the table is locked while the fabric
checks, runs or drains. The write registers have no reset, so a write that
executes in the cycle before a core reset still writes MEMORY and MIDDLE, and
the reset clears VALID.

Tile floorplan and constraints
------------------------------

The tile is hardened once and placed eight times, so its outline, its pins
and its port budgets are fixed here and the block top is built around them.
The outline and the pin plan are produced by ``flow/scripts/tile_floorplan.py``
and the constraints are in ``flow/lmx_tile/lmx_tile.sdc``.

Outline
~~~~~~~

The size follows from the first synthesis at ``MIDDLE_COUNT`` = 4 and the
starting utilization of 52%. Every plain flop is swapped for a scan flop
(``SDFH``) before placement, so the area is counted after the swap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis
     - 25,865, of which 5,105 flops and 304 clock gates
   * - Cell area after synthesis
     - 3,361 um2
   * - Cell area with scan flops and tap cells
     - 3,767 um2
   * - Core area at 52%
     - 7,244 um2
   * - Die
     - 83.376 x 90.720 um
   * - Core
     - 81.648 x 88.560 um (328 rows)
   * - Utilization at the floorplan
     - 52%

The shape is set by the block's outline. Eight tiles 83.376 um wide with
seven channels of 5.040 um fill a die of 71 band periods (708.864 um), and a
tile 90.720 um tall under the 48.060 um spine and the 4.050 um north row gives
a block of 142.830 um, an aspect of 4.96. The wider tile also spreads the 928
memory-side pins of its north edge at 88 nm rather than 80 nm. The width is a
multiple of 0.432 um, the smallest length that is a whole number of sites
(0.054 um), M3 tracks (0.036 um) and M5 tracks (0.048 um). The height is the
core area divided by the core width, rounded to whole rows, and the die adds
a margin of four rows (1.08 um) on the south and north edges, where the pins
are, and two grid steps (0.864 um) on the west and east edges. If the cell
count moves by more than a few percent, the height must be recomputed in the
same way, and the block floorplan with it.

Pins
~~~~

Requests flow from the south edge to the north edge and results flow back, so
the stage side is on the south edge and the memory side on the north edge. The
controls that the top drives enter on the south edge too, below the switch
that uses them. The pins of a group are spread in order over the group's
span of the edge, and all the pins of an edge are then laid out in that order
at an even pitch, alternating between M3 and M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Pins in each group
   * - South
     - stage ports ``4g`` to ``4g+3`` with their ``stage_enable``,
       ``st_parity_error``, ``rsp_egress_select`` and ``rsp_egress_enable``
       bits and ``req_ingress_select`` of ingress switch ``g``, over a
       quarter of the width each
     - 144
   * - South
     - ``req_middle_select`` and ``rsp_middle_select`` of middle switch
       ``m``, over one ``M``-th of the width each
     - 28
   * - South
     - the controls of the north switches of memories ``4k`` to ``4k+3``
       (``req_egress_select``, ``req_egress_enable``, ``port_delay``,
       ``mem_parity_error``, ``rsp_ingress_select``) and scan chain ``k``,
       over an eighth of the width each
     - 34
   * - South
     - ``clk`` at the middle, with ``rst_n`` and ``scan_enable`` beside it
     - 3
   * - North
     - memory ports 0 to 31, each with its request and result bits
     - 29

Within a stage port the order is the request (valid, data, parity), the
port's controls, then the result (valid, data, parity). With
``MIDDLE_COUNT`` = 4 the south edge carries 963 pins and the north edge 928.
They are spread over the width less 1 um at each corner, which gives an
average pitch of 77 nm and 80 nm, so each layer carries a pin about every
155 nm, at least two tracks apart on M3 (36 nm) and M5 (48 nm). The supplies
leave the tile as the M6 straps of its grid, at the west and east edges. The
tile routes signals on M2 to M6 (M1 holds the cells' pins and rails).

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the tile's registers, as
the block's budgets count from the mean arrival at the block's registers. A
tile input delay is the block's input delay plus the share of the top between
the block pin and the tile pin (buffers and wire). What remains of the cycle,
941 ps less 28 ps of uncertainty less the tile input delay, is the tile's own
share, from its pin to its register including setup. Outputs work the same way
in the other direction. Controls, the reset and scan come from registers of
the top, so their tile delay is the top's share alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - Block budget (ps)
     - Top share (ps)
     - Tile delay (ps)
     - Tile share (ps)
   * - ``st_req_data``, ``st_req_parity`` (in)
     - 380
     - 100
     - 480
     - 433
   * - ``st_req_valid`` (in)
     - 380
     - 200
     - 580
     - 333
   * - ``st_rsp_*`` (out)
     - 380
     - 100
     - 480
     - 433
   * - ``mem_rsp_data``, ``mem_rsp_parity`` (in)
     - 470
     - 60
     - 530
     - 383
   * - ``mem_rsp_valid`` (in)
     - 470
     - 200
     - 670
     - 243
   * - ``mem_req_*`` (out)
     - 470
     - 60
     - 530
     - 383
   * - selects, enables, ``stage_enable``, ``port_delay`` (in)
     - none
     - 700
     - 700
     - 213
   * - ``rst_n`` (in)
     - none
     - 550
     - 550
     - 363
   * - ``scan_enable`` (in)
     - none
     - 500
     - 500
     - 413
   * - ``scan_in`` (in)
     - none
     - 700
     - 700
     - 213
   * - ``st_parity_error``, ``mem_parity_error``, ``scan_out`` (out)
     - none
     - 650
     - 650
     - 263

The shares are set by distance. A stage-side block pin lies directly under its
tile pin, across the 48 um spine, so the top needs one buffer and about 50 um
of wire. A memory-side block pin lies over its tile pin, across the 4 um north
row. A valid pin lies at the middle of its edge and fans out to all eight
tiles, up to about 336 um away, so its share is twice that of the data. The
controls leave top registers in the spine and reach all eight tiles, and the
tile registers them right at its south edge, so most of the cycle goes to the
top. The reset reaches every valid register and clock gate, and the scan enable
every scan flop, so the tile keeps more of the cycle for them. The scan enable
is held at 0 in functional sign-off, and its budget binds only in the
implementation flow and against the 10 ns shift clock. The error flags leave tile registers and pass the top's OR
chain to one register at the centre. The selects, enables, port delays, the
reset and ``scan_in`` leave registers (the top's, or the previous tile's last
scan flop), so their minimum delay is 20 ps, the least clock-to-output of a
scan flop at FF. The valids (``st_req_valid``, ``mem_rsp_valid``) have a
minimum delay of 40 ps, which the top must provide with its own hold repair on
the branches to the tiles next to the valid pin. A hold buffer inside the tile
would slow the valid of every tile, the far ones included, where the top has no
time to spare. Every other minimum delay is 0 ps, which assumes no delay in
the top. With 0 ps on the controls, the tile's clock tree step added 11.9% of
area in hold buffers, and they crowded the pin edges until global routing
failed. In scan shift the clock is 10 ns and the same delays apply.

Constraints and modes
~~~~~~~~~~~~~~~~~~~~~

The SDC takes its mode from ``SIGNOFF_MODE`` (``func`` or ``shift``).
In ``func`` the clock is 941 ps and ``scan_enable`` is held at 0 by case
analysis. In ``shift`` the clock is 10 ns and ``scan_enable`` is free, so the
shift and the slow capture are both timed. Both modes have 28 ps of setup and
8 ps of hold uncertainty and 5% derates, early and late, on cells and nets.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF, which stands
for the input of a top buffer and up to 20 um of wire.

The implementation flow reads the same file without ``SIGNOFF_MODE``. It then
gets the functional clock with ``scan_enable`` free, so that placement and
repair also see the shift paths, which hold repair needs once the clock tree
is built. Paths from ``scan_enable`` are bounded at 10 ns there, the shift
period at which sign-off times them. At the core period they had been the
first 925 setup endpoints of the repair after the clock tree.

A sign-off session loads one corner and counts the port budgets from the
register nearest that corner's mean. The flow loads the slow and the fast
corner together, so before each repair it reads the SDC again with the
reference register chosen for the corner that the repair works on, slow for
setup and fast for hold (``flow/scripts/reference_register.tcl``).

Clock tree
~~~~~~~~~~

The tree builder clusters the registers by 12 within 20 um. With its
defaults, 20 within 50 um, one leaf buffer of the ungated registers took
91 ps at FF, the registers spanned 230 to 303 ps at SS on placement
parasitics, and hold repair stopped at -19.6 ps on a scan input. After the
tree, ``flow/lmx_tile/clock_balance.tcl`` adds a BUFx12f stage to each leaf
net whose registers are early by more than 10 ps against the tile's mean.
On the placement of commit ``37ac38b`` the registers then spanned 257 to
297 ps, and hold was repaired to +4.8 ps.

Scan
~~~~

Every ``DFFHQNx`` flop is replaced by the ``SDFHx`` flop of the same drive
after the floorplan, with ``SE`` on ``scan_enable``. Both have ``D``, ``CLK``
and ``QN``, so the data path keeps its polarity. After global placement the
scan flops are grouped by the clock gate that clocks them, and a flop on the
free clock forms a group of its own. The groups are cut into eight strips of
about equal flop count from west to east, one for each chain, and each chain
runs north through the west half of its strip and back south through the east
half, from ``scan_in[k]`` to ``scan_out[k]``, taking the flops of a group one
after another. A chain thus crosses from one gated branch of the clock tree to
another only between groups, which keeps the skew between branches off most
shift paths and so saves hold buffers. Each link goes from ``QN`` to ``SI``,
so a chain inverts where it holds an odd number of flops. The tile has no
flop with an asynchronous reset, because the reset synchronisers are in the top.

Building the tile
~~~~~~~~~~~~~~~~~

The flow is OpenROAD-flow-scripts with the settings in
``flow/lmx_tile/config.mk``, which includes the settings that the tile and the
top share (``flow/scripts/asap7.mk``). Run it from the repository's root. Each
stage leaves its database in ``build/lmx_tile/results/asap7/lmx_tile/base/``
(``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``) and its logs and
reports beside it, and restarts from the stage that changed::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk synth
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk floorplan
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk place

The hooks run at these points:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - Floorplan, after the rows
     - ``flow/lmx_tile/pins.tcl``
     - places every pin from the pin plan, fixed
   * - Floorplan, at the end
     - ``flow/lmx_tile/floorplan.tcl``
     - swaps the flops for scan flops (``flow/scripts/scan_swap.tcl``)
   * - Power grid
     - ``flow/lmx_tile/pdn.tcl``
     - M1 and M2 rails, M5 straps at 4.32 um and M6 straps at 5.44 um, M6 pins
   * - Power grid, at the end
     - ``flow/lmx_tile/post_pdn.tcl``
     - splits every M6 strap and its pin into segments of about 10 um
   * - Global placement, at the end
     - ``flow/lmx_tile/place.tcl``
     - stitches the chains (``flow/scripts/scan_stitch.tcl``)
   * - Clock tree, at the end
     - ``flow/lmx_tile/cts.tcl``
     - delays the early leaf clock nets (``flow/lmx_tile/clock_balance.tcl``),
       then repairs setup and hold, each with the SDC read again for its
       corner, and legalises

The routed tile then gets one ECO stage (``flow/scripts/eco.tcl``), which
``make tile-eco`` runs on five threads. It reads the routed database with the
flow's extraction at both corners, and then the SDC, so that the port
budgets' reference register is chosen on extracted timing. It repairs slew
and capacitance, then hold with the SDC read again for the fast corner,
places only the new and resized cells, and routes the tile again from its
guides. Its database, GDS and reports are in
``build/lmx_tile/results/asap7/lmx_tile/eco/``, and the block and sign-off use
that tile.

The picture of the placed tile, with each rank in its own colour, is drawn
from a DEF of the database::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk 3_place.odb.def
    klayout -zz -rd layout=build/lmx_tile/results/asap7/lmx_tile/base/3_place.odb.def \
        -rd png=build/lmx_tile/lmx_tile_placed.png -r flow/scripts/layout_image.py

Checks
~~~~~~

``flow/scripts/check_floorplan.py`` holds the flow settings, the floorplan
database and the placed database to these targets:

- The top routing layer is M6 in the settings and in the database, and no
  supply metal lies above M6.
- The utilization at the floorplan is 52%, within 2 points.
- Every port is placed on its edge, on M3 or M5, the stage and memory ports
  are in order from west to east, and ``clk`` is at the middle of the south
  edge.
- Every flop is a scan flop with ``SE`` driven from ``scan_enable``, except
  flops with an asynchronous reset.
- In the placed tile, eight chains run from ``scan_in`` to ``scan_out``
  through every scan flop, within 10% of each other in length.

It reports each check as it runs and exits with a non-zero code when any of
them fails::

    openroad -python -no_splash -exit flow/scripts/check_floorplan.py \
        --config flow/lmx_tile/config.mk \
        build/lmx_tile/results/asap7/lmx_tile/base/2_floorplan.odb \
        build/lmx_tile/results/asap7/lmx_tile/base/3_place.odb

Block floorplan, clocking and power
-----------------------------------

The block places the eight tiles in one row between two strips of its own
logic. The spine along the south edge holds the schedule table, the select
generator, the ring node, the registers, the error counters and the buffers
of the stage ports. The north row holds the buffers of the memory ports and
the fan-out of ``mem_rsp_valid``. ``flow/lmx_fabric/floorplan.py`` computes
every size below from the tile's abstract, so when the tile changes you run
the flow again rather than edit numbers.

Running the flow
~~~~~~~~~~~~~~~~

Run these from the top of the repository. Each stage leaves its database in
``build/lmx_fabric/results/asap7/lmx_fabric/base/`` and starts from the one
before it.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -f flow/lmx_fabric/Makefile tile-views``
     - ``build/lmx_fabric/tile/``: the tile's abstract LEF and one Liberty
       view for each of SS, TT and FF, written in one session per corner from
       the tile after its ECO stage (``build/lmx_tile/results/asap7/lmx_tile/eco/``)
   * - ``make -f flow/lmx_fabric/Makefile synth``
     - ``1_synth.odb``, with ``lmx_tile`` as a macro
   * - ``make -f flow/lmx_fabric/Makefile floorplan``
     - ``2_floorplan.odb``: tiles, pins, scan flops, power grid and bumps
   * - ``make -f flow/lmx_fabric/Makefile place``
     - ``3_place.odb``
   * - ``make -f flow/lmx_fabric/Makefile grt``
     - ``5_1_grt.odb``, after the clock tree
   * - ``make -f flow/lmx_fabric/Makefile finish``
     - ``6_final.odb``, routed
   * - ``make -f flow/lmx_fabric/Makefile views``
     - ``build/lmx_fabric/views/``: the block's abstract, Liberty per
       corner, netlist, SPEF and SDC
   * - ``make -f flow/lmx_fabric/Makefile cuts``
     - the cut table below, from the synthesized netlist
   * - ``make -f flow/lmx_fabric/Makefile cuts-placed``
     - the same count over every placed net, the spine's own logic included
   * - ``make -f flow/lmx_fabric/Makefile picture``
     - ``build/lmx_fabric/lmx_fabric_placed.png``

Die
~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Spine
     - 0 to 708.864
     - 0 to 48.060
     - top logic, stage port buffers
   * - Tile ``u_tile_k``
     - 3.312 + 88.416 k, 83.376 wide
     - 48.060 to 138.780
     - ``lmx_tile`` in R0, ``k`` = 0 to 7 from west to east
   * - Channel
     - 5.040 wide
     - 48.060 to 138.780
     - no cells
   * - North row
     - 0 to 708.864
     - 138.780 to 142.830
     - memory port buffers, ``mem_rsp_valid`` fan-out

The width follows from the row of tiles. Eight tiles of 83.376 um and seven
channels of 5.040 um take 702.288 um, and with 2.5 um at each end the die is
71 band periods (9.984 um, below), 708.864 um. That holds 14 bump columns,
and since the rails alternate along every column, every tile has bumps of
both rails above it. The height is the spine, the tile and the north row,
48.060 + 90.720 + 4.050 = 142.830 um, which gives an aspect of 4.96 and a
die of 101,247 um2. The spine's height is set by its routing (below). The
rows stop 0.54 um inside the north and south edges so that the outer rails
have room for their vias.

The schedule table, the select generator, the run control and the start
check are left to the placer. Gathered by global placement into a region
130 um wide at the middle of the spine, they read -291.3 ps of setup at
placement on the table's row registers, against +98.5 ps at worst with the
placer free (trials ``t11r`` and ``t11``, ``runs/lmx_fabric/rebuild.rst``).

The channel width is a multiple of 0.144 um, the smallest step that keeps the
tile's M3 pins (0.036 um pitch) and M5 pins (0.048 um pitch) on the top's
tracks, and every tile origin is a multiple of it. Rows are cut 4.0 um from
each tile, so the channels and the 2.6 um at the east and west ends hold no
cells.

Spine height
~~~~~~~~~~~~

Every east-west net of the top runs in the spine or the north row, because
the tiles block M1 to M6 and M7 runs north and south. The flow lays out 25.9
horizontal tracks per um on M2 (seven in each 0.270 um row), 20.8 on M4 and
15.6 on M6, which is 62.4 per um together. With 60% of them usable, a strip
carries 37.4 nets per um of its height.

``flow/scripts/count_cuts.py`` counts the nets that cross each cut between
tiles. It reads the synthesized netlist and the floorplan, puts tile pins and
block pins where the floorplan puts them, and draws every other cell to the
mean of its nets. It fails when a cut needs more tracks than its strip has.
Given a placed DEF (``--def``), it takes the cells' real positions and counts
every net. At ``MIDDLE_COUNT`` = 4 the estimate from the netlist is:

.. list-table::
   :header-rows: 1

   * - Cut between tiles
     - x (um)
     - Nets in the spine
     - Nets in the north row
   * - 0-1
     - 82.6
     - 535
     - 32
   * - 1-2
     - 166.5
     - 569
     - 32
   * - 2-3
     - 250.5
     - 519
     - 32
   * - 3-4
     - 334.4
     - 477
     - 32
   * - 4-5
     - 418.4
     - 519
     - 32
   * - 5-6
     - 502.3
     - 563
     - 32
   * - 6-7
     - 586.3
     - 515
     - 32

The busiest cut needs 15.2 um of spine, and ``MIDDLE_COUNT`` = 6 would add
152 select lines (about 19 um). The spine's own logic sets its height,
though. The schedule table, its two read ports and the select generator
(about 4,000 flops and their multiplexers) sit in the middle of the spine,
and in a flat strip their wiring runs mostly east and west, on the same
tracks as the crossing nets. At 28.080 um, global routing of the placed block
overflowed M2 and M4 over the middle 250 um of the spine. At 36.180 um (134
rows, 1,354 nets at 60%) the overflow fell by a factor of five with the same
wirelength. At 36.180 um, global routing with 30 extra iterations still
overflowed after 14 of them, while at 48.060 um the placed block routed
with no overflow after 8, so the spine is 48.060 um. Spreading the logic along the spine
instead (a lower placement density) tripled the wirelength and made the
overflow worse. Counted over every placed net (``cuts-placed``), the cuts
carry 556 to 1,054 nets except the one between tiles 3 and 4, under the
spine's logic, which carries 1,454 against 1,354, so the middle of the spine
runs at 64% of its tracks.

The north row carries only the 32 ``mem_rsp_valid`` nets across each cut,
against 151 tracks. Its height is set by the buffers of the 6,976 memory pins
above it, about nine to each um of width.

Pins
~~~~

``flow/lmx_fabric/pins.tcl`` places the block pins by following each port's
net to the tile pins that it reaches.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``st_req_data``, ``st_req_parity``, ``st_rsp_data``, ``st_rsp_parity``
     - south
     - as the tile pin
     - under the tile pin
   * - ``st_req_valid``, ``mem_rsp_valid``
     - south, north
     - as the tile pin
     - under or over the copy on tile 3 or 4 that lies nearest the centre
   * - ``st_rsp_valid``, ``mem_req_valid``
     - south, north
     - as the tile pin
     - under or over the pin of tile 3, which drives them
   * - ``mem_req_data``, ``mem_req_parity``, ``mem_rsp_data``, ``mem_rsp_parity``
     - north
     - as the tile pin
     - over the tile pin
   * - ``clk``
     - south
     - M5
     - under the channel between tiles 3 and 4, on the nearest M5 track
   * - ``st_slot``
     - south
     - M5
     - beside ``clk``
   * - ring, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_enable``, ``scan_in``, ``scan_out``
     - west
     - M4
     - beside the spine, 0.384 um apart

Clocking
~~~~~~~~

``clk`` enters at the middle of the south edge. The top's tree runs from there
through the spine to the eight tile clock pins, each at the middle of its
tile's south edge, and to the spine's registers. A tile clocks its registers
its own insertion delay after its pin (238 ps at SS, the mean of the tile
view's clock tree paths), so the tile pins must be reached that much earlier
than the top's registers.

The tree builder balances the tile pins against the registers itself, but
with the platform's clock wire estimate (51 ohm/um) it judged the long
branches to the tiles slow, and on the routed block the tiles' registers were
clocked about 180 ps before the top's. The flow therefore estimates clock
wires as M5 (19 ohm/um) while the tree is built, and then puts a chain of
BUFx24 cells (about 25.7 ps each at SS) in front of each tile's clock pin, so
that pin plus insertion delay meets the mean arrival at the top's registers
in the estimate that repair sees. On the first routed block the routed tile
branches came out faster and the routed register tree slower than this
estimate, by 84 ps together. A target that allowed for that put the tiles
80 ps late in the estimate, and hold repair then met 7,176 misses at the
tiles' inputs. The global route step therefore routes the block once before
its own route, measures the arrivals again on the global route's parasitics
and extends the chains where a tile is early
(``flow/lmx_fabric/tile_clock_balance.tcl``).

The schedule table's 256 entries each gate the clock of their 7 flops with
an ICG, enabled from the registered write decode. The builder's buffers under
these gates (about 900) overflowed global routing over the table, so the flow
removes them after the tree is built, and
each gate, upsized to ICGx3, drives its flops through one BUFx12f at their
centre. That leaves the table's flops early, about 20 ps in the tree step's
estimate and 70 ps in flat timing of the routed block of commit
``9653a5d``, so the flow then adds BUFx12f stages between each gate's clock
net and the gates on it until their flops meet the mean of the top's
ungated registers within half a stage, and once more on the global route's
parasitics (``flow/lmx_fabric/table_clock_balance.tcl``). After the tree is
built, the flow reads the constraints again so that the port budgets count
from the mean clock arrival at the registers, then repairs setup over every
violating endpoint to +10 ps, within 3,000 iterations, and hold to 20 ps,
after the tree and again after global routing.

A block ECO stage (``make -f flow/lmx_fabric/Makefile eco``) repairs the
routed block on its own extraction and routes it again in full. It reads the
extraction before the constraints, so that the reference register of the
port budgets is chosen on routed timing: the one that the tree step chooses
can drift by the route, and on the block of commit ``90e0d0a`` it read 12 ps
late at FF against the register that sign-off chooses for that corner. Its
first run (commit ``89a0b12``) repaired setup to +2.5 ps in its own view, but
its fresh global route overflowed and detailed routing stalled, so the block
of record is still the one without it.
``ring_clk`` enters on the west edge and reaches only the ring node, which
lies beside it.

Core reset
~~~~~~~~~~

The core reset passes the two-flop synchroniser ``u_core_reset_sync`` at the
west edge and then exactly one register in each level, ``top_rst_n`` for the
top's own logic and ``lane_rst_n`` in each tile, which gives its fan-out a
whole cycle. Every unit of the core therefore enters reset on the second
``clk`` edge after ``rst_n`` falls and leaves it on the third edge after
``rst_n`` rises, as the interface specification gives. A unit fed straight
from the synchroniser would leave reset one edge before the tiles, and a
memory result sampled in that cycle would be neither delivered nor checked.

Scan at the top
~~~~~~~~~~~~~~~

The tiles' chains are joined in the RTL: block chains 0 to 3 enter tile 0 and
run east through every tile, and chains 4 to 7 enter tile 7 and run west, so
that ``scan_in`` and ``scan_out`` stay on the west edge. After global
placement, ``flow/lmx_fabric/scan_stitch.tcl`` shares the top's own core flops
out among the eight chains, in bands of the spine from south to north, so
that the chains come within 10% of each other. Each band goes between the
chain's last tile and ``scan_out``: an east chain's band is taken from east
to west on the way back, and a west chain's band east through its south half
and back west through its north half. The tiles' scan pins therefore keep
the connections of the RTL. The ring node's 76 flops form chain 8 alone, with
a buffer at ``scan_out[8]``, which the RTL ties low.

M7 bands
~~~~~~~~

The chip keeps one third of the M7 tracks for its own routes. The die is
divided into 71 periods of 156 M7 tracks (9.984 um at the 0.064 um pitch), and
the middle 52 tracks (3.328 um) of each period are reserved by an M7
obstruction over the full height. The routers see the obstructions, and the
power grid puts its M7 straps in the outer thirds, so no metal of the block
enters a band.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails in the spine and the north row
   * - M7
     - vertical
     - 0.544
     - 9.984 for each net
     - VDD centred in the first third of each band period, VSS in the last;
       vias to the tiles' M6 straps and via stacks to the M2 rails. Over each
       tile, one or two more straps of each net stand beside the tile's pin
       centre line where the bands allow, and only over the tile
       (``flow/lmx_fabric/tile_straps.tcl``)
   * - M8
     - horizontal
     - 2.0
     - 6.0, VDD and VSS 3.0 apart (1.0 um spacing, the deck's least)
     - crosses M7 and M9
   * - M9
     - vertical
     - 1.6
     - four strips 4.8 apart under each bump column, VDD and VSS
       interleaved; six strips of alternating nets 4.8 apart between each
       pair of columns
     - the bump pads land on the strips under them

Vias from M2 to M7 and from M7 to M8 use a cut pitch of 0.08 um, the vias
from M8 to M9 0.114 um, and those from M7 onto the tiles' M6 straps 0.08 um
in both directions (three rows of seven cuts on each crossing, where the
rest of the stack uses two rows), because the kit's default arrays break its
via spacing rules above M6 and each tile pin's whole current passes there.

The bump array has a pitch of 50 um in both directions and is centred on the
die, with two columns on either side of the centre line. Its 14 columns lie at
x = 29.432 + 50 k um (``k`` = 0 to 13) and its three rows at y = 21.415,
71.415 and 121.415 um. The next columns and rows would not lie wholly on the
die, so they are left out, which leaves 42 bumps, 21 on each net. The rails
alternate along each column and from column to column, like the squares of a
checkerboard, with VDD at the south-west bump. With the rails alternating by
column alone, the VDD columns were 100 um apart, and the current ran up to
50 um along M8 to reach one (design review, V1).

The kit allows M9 no wider than 2 um, so a bump's 16 um pad is not drawn as
one shape. The four M9 strips of its column span the pad's width, 16.0 um
from edge to edge, and alternate VDD and VSS, since the column's bumps do.
The pad lands by vias on the two strips of its own rail only. Each bump
therefore feeds the grid at 8 points, on each of its two strips at four rows
4 um apart across the pad. With one point a strip at the centre row, the drop
read about 0.55 points higher. The pad itself, the bump's landing above M9, is not
drawn, so the feed points stand for it in the IR analysis. The strips between
the columns do not lie under a pad and join the others through M8. The
floorplan stage writes these points to ``bumps.txt`` beside the databases,
and ``flow/lmx_fabric/bump_sources.py`` turns that file into the sources of
the block's sign-off configuration.

The floorplan stage runs ``check_power_grid`` on both nets, with the tiles and
tap cells placed, and compares every VDD strap with every VSS strap on each
layer. It stops if a supply pin does not reach the grid or if two straps of
different nets touch.

Virus load
~~~~~~~~~~

The virus power comes from the bench's ``power_virus`` run, whose activity
file you make with ``make virus-activity``. For 2,000 cycles every stage
request port and every memory result port is valid in every cycle,
``PORT_DELAY`` is 2 on every port, and the schedule
(``tests/cases/schedule_virus.hex``) uses every middle-stage link. It spends
eight slots on the lower 16 memories and eight on the upper 16, with each
stage on one route within a half. Every stage sends the complement of stage
0's previous payload, and every memory answers with the complement of memory
0's previous result. Every loaded lane then changes all of its data bits,
whichever transfer it carried in the cycle before.

The 80% toggle share is held over the payload data flops. These are the data
bits of the lane registers of every datapath rank in every tile: request
ranks 1 to 5, response rank 1, both delay registers and response ranks 2 to
5, which is 3,840 flops in a tile and 30,720 in the block. The payload is the
index and key of a request and the 128 bits of a result, and its parity and
valid travel beside it in the same lane registers. The other flops of the
ranks are left out for these reasons:

- A parity bit follows its byte, and a byte whose eight bits all change keeps
  its parity. No payload can toggle more than eight of a byte lane's nine
  flops.
- The valid flops stay at 1, because the load requires every port to be
  valid in every cycle. Only the valids of request ranks 4 and 5 change, when
  the schedule moves between the two halves of the memories.
- The registered selects, enables and port delays, the error flags and the
  whole top (schedule table, select generator, ring node and counters) follow
  the schedule and the registers, not the payload.

Request ranks 4 and 5 stay in the set although only 16 of their 32 lanes can
load in a cycle, because a memory takes at most one request and a lane
without a request keeps its data. Counting every flop of the ranks, the
valids too, the share cannot reach 80% in any virus that meets the load's
conditions, so that reading is not the requirement's.

.. list-table::
   :header-rows: 1

   * - Set
     - Flops in a tile
     - Highest share in a cycle
     - Held
   * - Payload data
     - 3,840
     - 93.3% (256 data flops of request ranks 4 and 5 hold)
     - at least 80%
   * - Data and parity
     - 4,320
     - 83.0% (as above, and 8 of every 9 flops of a byte lane)
     - no
   * - Data, parity and valid
     - 4,624
     - 78.9% (only the 64 valids of request ranks 4 and 5 can change)
     - no
   * - Request rank 4 or 5, data
     - 256
     - 50.0%
     - no

A flop toggles in a cycle when its Q after a rising clock edge differs from
its Q after the edge before. ``make toggle-share`` runs
``scripts/toggle_share.py`` on the activity file. It leaves out the first ten
edges of the virus window, while the ranks fill, and takes the share at every
later edge. The script fails when the share of the payload data flops is
under 80% at any of those edges, over the block or in any one tile. It also
reports the other sets of the table and each rank alone, without holding
them.

IR drop budget
~~~~~~~~~~~~~~

Static drop is linear in current, so the limit at 1.25 times the virus power
becomes a limit at the virus power itself.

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
   * - Top, from the bumps to the tile pins and to the spine's cells
     - 1.6
     - 11.2

The top's share covers the pads, the M9 and M8 straps, the M7 straps and the
vias onto the tiles' M6 straps. The tiles repeat every 88.416 um and the bumps every 50 um, with the
rails alternating along and across the columns, so every tile meets the bump
array at its own offset. The floorplan is symmetric about its centre line to within 0.05 um,
and the mirror swaps the rails, so VDD of tile ``7-k`` sees what VSS of tile
``k`` sees. Tiles 0 to 3 on both rails therefore cover all eight offsets.

Timing exceptions
-----------------

Every exception of the block's constraints (``flow/lmx_fabric/lmx_fabric.sdc``)
is listed here with the reason that it holds.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay`` of one core period and ``set_false_path -hold`` from
       ``rst_n`` and ``ring_rst_n``
     - all
     - Both resets are asserted asynchronously and reach only their two-flop
       synchronisers, so they have no clock. The bound keeps their wires short.
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` between ``clk`` and ``ring_clk``
     - all
     - The two clocks are asynchronous. Only the register crossing joins
       them, and its request, acknowledge and reset-flag levels pass through
       two-flop synchronisers while the address, data and result beside them
       are held stable until the level has been seen. The bound limits the
       skew of the held bits against their level to one core cycle.
   * - ``set_multicycle_path -setup 10 -hold 9`` from ``scan_enable`` and
       ``scan_in[7:0]``, and to ``scan_out[7:0]``
     - ``func``
     - A scan flop captures ``SI`` only while ``SE`` is high, and ``SE`` is
       ``scan_enable``. In the functional mode ``scan_enable`` is held at 0
       (case analysis at sign-off), so no path from ``scan_in`` to a
       register and no path from a chain to ``scan_out`` is ever captured, and
       ``scan_enable`` itself does not change. The tester moves these ports
       only in the shift mode, where they are timed in one 10 ns cycle. Ten
       core cycles keep the implementation flow from buffering 600 um chains
       for a path that never carries data at 941 ps. The proof that no
       ``scan_in`` value reaches a register in ``func`` is ``signoff``'s
       equivalence of the routed block with its RTL and its synthesised
       netlist, both run with ``scan_enable`` held at 0 (passed on the block
       of commit ``f748879``). ``scan_out`` carries no functional data.
   * - ``set_max_delay`` of ten core periods from ``scan_enable``
     - implementation flow only
     - The flow leaves ``scan_enable`` free so that repair sees the shift
       paths. It reaches the ring node's flops as well, where the crossing
       bound would otherwise time it in one core cycle.

The tile's constraints carry no exception.
