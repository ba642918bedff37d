Prosperon-LMX fabric plan
=========================

The fabric is a pair of three-stage Clos networks, one for requests and one
for results, bit-sliced into eight identical hardened tiles (``lmx_tile``,
instances ``u_tile_0`` to ``u_tile_7`` from west to east) under a block top
(``lmx_fabric``). The top holds the schedule table, the select generator, the
ring node, the configuration registers and the error counters. The behaviour at
the block's ports is specified in the interface document; this plan gives the
structure, the tile contract, the floorplan and the clocking.

Parameters
----------

``MIDDLE_COUNT`` (``M``) is the number of middle-stage switches, 4 to 6, set in
``rtl/lmx_pkg.sv``. ``MB`` is the width of a middle-switch number: 2 bits for
``M`` = 4, 3 bits for 5 and 6. Throughput does not depend on ``M``: with at
least four middle switches, every schedule that keeps rule 1 can be routed
(a rearrangeable Clos network).

Slicing
-------

Each tile carries one byte lane of every request (8 data bits, 1 parity bit
and its own copy of the valid) and two byte lanes of every result (16 data
bits, 2 parity bits and a valid copy). Tile ``b`` takes request byte ``b`` and
result bytes ``2b`` and ``2b+1`` of every port. Each tile gates the clocks of its
lane registers with its own valid copies. The block's valid outputs come from
tile 3, and the valid outputs of the other tiles are left open.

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
     - the top's synchronised core reset, synchronous in the tile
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
for slots in which the fabric was accepting. A lane's data registers load only
when the valid that they capture is 1 after the reset is applied, so a core
reset never loads a port's data register. The tile's
error flags for a transfer sampled in cycle ``t`` are high in cycle ``t+2``.
The top ORs the flags of the eight tiles with a chain of gates along the spine,
between the tiles' flag registers and one register at the centre, so that a
transfer with errors in several tiles is counted once and only 48 flags cross
any cut.
