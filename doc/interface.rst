Prosperon-LMX fabric interface
==============================

The fabric connects the 16 match-action stages of one packet pipeline to a
pool of 32 memory blocks. In every core cycle each stage can send one 64-bit
lookup request to the memory block that the schedule assigns it, and receive
one 128-bit result back on the mirror path. Routing is set entirely by the
schedule table, which you program over the register ring before you start
traffic. Requests are never arbitrated, queued or stalled.

This document specifies what you see at the ports and in the registers. It is
the reference for the testbench and the reference model (``model/lmx_model.py``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 941 ps. Every stage and memory port is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, taken through a
       two-flop synchroniser and one register stage on ``clk``.
   * - ``ring_clk``
     - in
     - Ring clock, 4.0 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released through a
       two-flop synchroniser on ``ring_clk``.

The core is *in reset* from the second ``clk`` edge after ``rst_n`` falls
until the third ``clk`` edge after it rises. At each of those edges, and at
every edge between them, the core's registers load their reset values, so the
cycle after the third edge is the first out of reset. The ring is in reset
from the assertion of ``ring_rst_n`` until two ``ring_clk`` edges after its
release. Hold a reset asserted for at least one cycle of its own clock, and at
power-up hold both asserted for at least three cycles of each clock with the
clocks running.
Section `Resets`_ says what a reset of one domain alone does.

Stage ports
-----------

Stage port ``i`` (0 to 15) uses bits ``[64i+63:64i]`` of ``st_req_data``,
``[8i+7:8i]`` of ``st_req_parity``, ``[128i+127:128i]`` of ``st_rsp_data`` and
``[16i+15:16i]`` of ``st_rsp_parity``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``st_req_valid[15:0]``
     - in
     - A request is presented on stage port ``i``.
   * - ``st_req_data[1023:0]``
     - in
     - Request payload (index and key), 64 bits a port.
   * - ``st_req_parity[127:0]``
     - in
     - One parity bit for each request byte.
   * - ``st_rsp_valid[15:0]``
     - out
     - A result is presented on stage port ``i``. Registered.
   * - ``st_rsp_data[2047:0]``
     - out
     - Result payload, 128 bits a port. Registered.
   * - ``st_rsp_parity[255:0]``
     - out
     - One parity bit for each result byte. Registered.
   * - ``st_slot[3:0]``
     - out
     - Slot numbering for the stages. Registered.

Memory ports
------------

Memory port ``j`` (0 to 31) uses the same bit ranges of the ``mem_req_*`` and
``mem_rsp_*`` vectors.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mem_req_valid[31:0]``
     - out
     - A request is presented to memory ``j``. Registered.
   * - ``mem_req_data[2047:0]``
     - out
     - Request payload, 64 bits a port. Registered.
   * - ``mem_req_parity[255:0]``
     - out
     - Request parity, as received from the stage. Registered.
   * - ``mem_rsp_valid[31:0]``
     - in
     - Memory ``j`` presents a result.
   * - ``mem_rsp_data[4095:0]``
     - in
     - Result payload, 128 bits a port.
   * - ``mem_rsp_parity[511:0]``
     - in
     - One parity bit for each result byte.

Ring and test ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_data[15:0]``
     - in
     - Ring word from the previous node, sampled on ``ring_clk``.
   * - ``ring_in_frame``
     - in
     - High on the first word of a frame.
   * - ``ring_out_data[15:0]``
     - out
     - Ring word to the next node. Registered on ``ring_clk``.
   * - ``ring_out_frame``
     - out
     - High on the first word of a frame. Registered on ``ring_clk``.
   * - ``scan_enable``
     - in
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on ``ring_clk``.
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs.

Parity
------

Every byte of a request or result carries one parity bit, the XOR of the
byte's eight data bits (even parity over nine bits). Byte ``b`` of port ``p``
is ``data[64p+8b+7:64p+8b]`` for a request and ``data[128p+8b+7:128p+8b]`` for
a result, and its parity bit is ``parity[8p+b]`` or ``parity[16p+b]``. The fabric
checks parity but never corrects it or drops a transfer for it: data and parity
leave exactly as they arrived.

Schedule
--------

The schedule has 16 slots. Each slot holds one entry for each stage:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - VALID
     - 1
     - The stage may send a request in this slot.
   * - MEMORY
     - 5
     - Destination memory block ``j``.
   * - MIDDLE
     - 3
     - Middle switch that carries the request and its result, below
       ``MIDDLE_COUNT`` (read it from ``INFO``).

The slot counter starts at 0 in the first cycle after the core leaves reset and advances by one,
modulo 16, in every ``clk`` cycle. ``st_slot`` shows the counter. A request
that stage port ``i`` samples in cycle ``c`` belongs to slot
``st_slot(c - 2)``, the value that ``st_slot`` showed two cycles earlier. A
stage that registers ``st_slot`` and launches its request from a register in
the next cycle therefore sends each request in its own slot.

Routing rules
~~~~~~~~~~~~~

A schedule is routable when, in every slot, no two valid entries break one of
these rules. The start check (section `Starting and stopping`_) enforces them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Two valid entries conflict when they have
   * - 1
     - the same MEMORY.
   * - 2
     - stages in the same ingress group (``i / 4``) and the same MIDDLE.
   * - 3
     - the same MIDDLE and memories in the same egress group (``MEMORY / 4``).

Rule 2 also keeps the result path free between each middle switch and stage
group, and rule 3 between each memory group and middle switch.

Request path
------------

While the fabric is running, a request with ``st_req_valid[i]`` high that
stage port ``i`` samples in cycle ``t`` of slot ``s`` is *accepted* when entry
``(s, i)`` is valid. It leaves on memory port ``MEMORY(s, i)`` in cycle
``t + 5`` with ``mem_req_valid`` high and its data and parity unchanged.

A request with ``st_req_valid[i]`` high whose entry is not valid is dropped and
counted in ``UNSCHEDULED_REQUESTS[i]``. Requests are accepted and counted only
while the fabric is running, from the first slot-0 request of a start to the
last accepted cycle after a stop, and never while it is stopped or checking or
the core is in reset.

A memory port whose slot has no accepted request presents ``mem_req_valid`` low.
Only one accepted request can reach a memory in one cycle, because rule 1 holds.

Result path
-----------

Memory ``j`` is expected to answer a request ``L(j)`` cycles after it leaves
the fabric, and ``PORT_DELAY[j]`` (0 to 2) delays its results so that
``L(j) + PORT_DELAY[j]`` is the same for every memory. ``RESPONSE_LAG`` is
then programmed to ``7 + L(j) + PORT_DELAY[j]``.

A result that memory port ``j`` samples in cycle ``u`` leaves on a stage port in
cycle ``u + 5 + PORT_DELAY[j]``. It leaves on stage port ``i`` with
``st_rsp_valid[i]`` high when all of these hold:

- ``mem_rsp_valid[j]`` was high in cycle ``u``;
- ``u + PORT_DELAY[j] = t + RESPONSE_LAG - 2``, where ``t`` is a cycle in
  which stage ``i`` could send a request, and ``s`` is the slot of ``t``;
- entry ``(s, i)`` is valid with MEMORY ``j``, and the fabric was running in
  cycle ``t``.

The result path follows the schedule, not the requests: a result is delivered
whether or not the stage actually sent a request in slot ``s``. Otherwise
``st_rsp_valid[i]`` is low. A result that matches no entry is discarded
without a count. With correct programming a request sent in cycle ``t`` has its
result on stage port ``i`` in cycle ``t + RESPONSE_LAG + 3``.

Data and parity outputs
~~~~~~~~~~~~~~~~~~~~~~~

``mem_req_data``, ``mem_req_parity``, ``st_rsp_data`` and ``st_rsp_parity`` of
a port hold the last transfer that left on that port while its valid is low.
They are unknown until the first transfer after power-up. A core reset does not
change them.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Request, stage port to memory port
     - 5
   * - Result, memory port to stage port
     - ``5 + PORT_DELAY[j]``

Parity errors
-------------

Each accepted request with at least one byte whose parity is wrong increments
``STAGE_PARITY_ERRORS[i]`` by one. Each result that memory port ``j`` samples
with ``mem_rsp_valid[j]`` high, and at least one byte in error, increments
``MEMORY_PARITY_ERRORS[j]`` by one, whether it is delivered or not. Results are
checked while the fabric is stopped as well, but not while the core is in
reset. A counter reflects a transfer at most 16 cycles after the transfer was
sampled. Counters saturate at 255.

Starting and stopping
---------------------

The fabric is in one of three states, shown in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - stopped
     - No request is accepted. The state after a core reset.
   * - checking
     - The start check reads the 16 slots, one a cycle.
   * - running
     - Requests are accepted as the schedule says.

Writing ``CONTROL.RUN`` as 1 while stopped, with ``STATUS.DRAINED`` set, starts
the check. The check applies the routing rules to every slot. When a slot
breaks a rule, the start is refused: the fabric returns to stopped,
``STATUS.CONFLICT`` is set, and ``CONFLICT_SLOT`` and ``CONFLICT_RULE`` give the
lowest failing slot and the lowest rule that it breaks. Otherwise the fabric
enters running. The first request accepted after a start is a slot-0 request,
sampled between 20 and 48 cycles after the write executes. A refused start
sets ``CONFLICT`` and returns to stopped at most 20 cycles after the write
executes. ``STATUS.CHECKING``
is set from the write until the start is refused or ``STATUS.RUNNING`` is set,
and ``STATUS.RUNNING`` is set from the cycle of that first slot-0 request on.
``CONFLICT_SLOT`` and ``CONFLICT_RULE`` keep their values until the next
refused start or core reset, also when ``CONFLICT`` is cleared. ``CONFLICT_RULE`` holds the
rule number (1 to 3). A refused start does not set ``WRITE_REFUSED``, because
the write itself was taken.

Writing ``CONTROL.RUN`` as 1 while stopped with ``STATUS.DRAINED`` clear is
refused. Writing it as 1 while checking or running changes nothing.

Writing ``CONTROL.RUN`` as 0 stops the fabric. A check in progress is
abandoned. When running, acceptance ends with the requests sampled in the cycle
after the write executes. This also holds for a stop that executes in the cycle
before the first slot-0 request of a start, which is then still accepted.
``STATUS.DRAINED`` stays set while the fabric starts and runs. A stop that
ends acceptance clears it, and it is set again
``RESPONSE_LAG + 8`` cycles after the last cycle in which requests were
accepted. Requests already accepted continue to their memory ports, and their
results are delivered as described above.

The schedule table, ``PORT_DELAY`` and ``RESPONSE_LAG`` are locked from the
write that starts the check until the start is refused, or until
``STATUS.DRAINED`` is set after a stop. A
write to them while locked is refused. Reads are allowed at any time. This keeps the result path on the table
that routed its requests.

Register ring
-------------

The ring is a chain of nodes, one in each fabric, closed through the host. A
node delays every word by one ``ring_clk`` cycle. A frame is three words, the
first marked by ``ring_in_frame``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 (header)
     - ``[15:12]``
     - HOP: the number of nodes to pass before the addressed one
   * -
     - ``[11]``
     - ANSWERED: a node has answered the frame
   * -
     - ``[10:8]``
     - OP: 0 no-op, 1 read, 2 write, 3 collect, 4 to 7 reserved
   * -
     - ``[7]``
     - reserved, passed unchanged
   * -
     - ``[6:4]``
     - STATUS, written by the answering node
   * -
     - ``[3:0]``
     - reserved, passed unchanged
   * - 1
     - ``[15:0]``
     - ADDRESS
   * - 2
     - ``[15:0]``
     - DATA: write data, or read data in the answer to a collect

Words that do not belong to a frame pass unchanged. ``ring_in_frame`` in the
middle of a frame starts a new frame and cuts the old one short.

Addressing
~~~~~~~~~~

A node that receives a frame with ANSWERED clear and HOP 0 answers it: it sets
ANSWERED and STATUS, and may replace DATA. A node that receives a frame with
ANSWERED clear and HOP above 0 passes it on with HOP decreased by one. A frame
with ANSWERED set passes unchanged. Nodes never start frames, so the four
fabrics of a chip share one ring without straps.

Split accesses
~~~~~~~~~~~~~~

A register access takes several ring cycles to cross into the core and back,
longer than a node's one-cycle delay. A read or a write therefore only opens
the access, and you collect its result with a later collect frame. A collect
finds the final status at most 12 ring cycles after word 2 of the access has
passed, with a ``clk`` period below one third of the ``ring_clk`` period
(section `Register crossing`_). A node holds at most one open access.

.. list-table::
   :header-rows: 1

   * - STATUS
     - Name
     - Meaning
   * - 0
     - NONE
     - Sent by the host. A frame that comes back with NONE was not answered.
   * - 1
     - ACCEPTED
     - A read or write opened an access.
   * - 2
     - BUSY
     - A read or write was not opened, because another access is open.
   * - 3
     - PENDING
     - A collect found the open access still in progress.
   * - 4
     - DONE
     - A collect closed an access that completed, or a no-op was answered.
   * - 5
     - REFUSED
     - A collect closed a write that the core refused (it changed nothing).
   * - 6
     - CORE_RESET
     - The core is in reset, or was reset while the access was open.
   * - 7
     - INVALID
     - A reserved OP, or a collect with no access open.

The answers in detail:

- No-op: DONE.
- Read or write: CORE_RESET when the core is in reset; otherwise BUSY when
  an access is open; otherwise ACCEPTED.
  An accepted access starts when word 2 of its frame has passed. When the
  frame is cut short before word 2, the access is abandoned and nothing opens.
- Collect: PENDING while the open access is in progress; the final status
  (DONE, REFUSED or CORE_RESET) once it has completed, which closes it; INVALID
  when no access is open. A collect that closes a read replaces DATA with the
  read data, and one that closes a read with CORE_RESET does not. Any other
  answer leaves DATA unchanged. The access closes when the DATA word of the
  collect has passed, so a collect frame that is cut short before its DATA
  word leaves the access open, and you can collect it again.

A collect never opens an access, and is never answered BUSY.

Register crossing
~~~~~~~~~~~~~~~~~

The configuration registers, the schedule table and the counters are in the
core domain. An access crosses from the ring with a four-phase handshake:
the ring raises a request level with the operation, address and write data
held stable; the core executes the access once, raises an acknowledge level
with the read data and result held stable; the ring takes them and lowers its
request; the core lowers its acknowledge. Each level passes through a two-flop
synchroniser.

An access is executed exactly once, or not at all when a core reset cuts it.
The ring node disregards the core's reset level for the first two ring cycles
of each request, because that level can still show a reset that has already
ended. This needs a ``clk`` period below one third of the ``ring_clk`` period,
which holds in functional operation (941 ps against 4.0 ns).

Resets
------

A core reset alone:

- returns ``CONTROL``, ``STATUS`` (with ``CONFLICT_SLOT`` and
  ``CONFLICT_RULE``), ``RESPONSE_LAG``, ``PORT_DELAY`` and the counters to their
  reset values, and clears the state, the VALID bit of every schedule entry and
  the slot counter. MEMORY and MIDDLE keep their values.
- drives every valid output low from the second ``clk`` edge after ``rst_n``
  falls until the core leaves reset. No request or result is sampled in that
  time.
- makes the ring node answer every read and write with CORE_RESET, and leaves
  it passing and answering frames. The node sees the reset through a
  synchroniser, so it starts and stops answering CORE_RESET up to five ring
  cycles after the core enters and leaves reset.
- ends an open access that the core had not yet acknowledged to the ring with
  CORE_RESET. The core executes nothing after its reset until it has seen the
  ring's request level low, and signals the ring with a level of its own until
  then, so an access is never executed twice. An access that the core executed
  before the reset may still end DONE or REFUSED, when the ring took the
  acknowledge first, or CORE_RESET otherwise. Its effect is in any case undone
  by the reset, except that a ``SCHEDULE`` write that the core executed leaves
  MEMORY and MIDDLE as written. An access whose request level reaches the core only after the
  reset has ended, which a reset shorter than about one ring cycle around the
  access's third word allows, is executed normally and ends DONE or REFUSED.

A ring reset alone:

- clears the node's open access, so that a later collect is answered INVALID.
- holds ``ring_out_data`` and ``ring_out_frame`` at 0 from the second
  ``ring_clk`` edge after ``ring_rst_n`` falls until the ring leaves reset.
  Frames are neither passed nor answered.
- leaves traffic running. An access that the core has already taken is
  completed, and its acknowledge is discarded. The node opens no new access
  until the core has lowered that acknowledge, and answers BUSY until then,
  which is at most 12 ring cycles after the ring leaves reset.

Registers
---------

Registers are 16 bits, at 16-bit word addresses. A read of an unmapped address
returns 0 with DONE. A write to an unmapped or read-only address is refused.
``STATUS`` counts as writable, because of its W1C bits.
Every refused write sets ``STATUS.WRITE_REFUSED`` and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` RUN: reads 1 while checking or running
   * - ``0x0001``
     - ``STATUS``
     - RO, W1C
     - ``0x0004``
     - ``[0]`` RUNNING, ``[1]`` CHECKING, ``[2]`` DRAINED, ``[3]`` CONFLICT
       (W1C), ``[4]`` WRITE_REFUSED (W1C), ``[11:8]`` CONFLICT_SLOT,
       ``[13:12]`` CONFLICT_RULE
   * - ``0x0002``
     - ``RESPONSE_LAG``
     - RW, locked
     - 8
     - ``[4:0]`` cycles from a slot's requests to its results at the response
       ingress switch, 8 to 31; a value below 8 is refused
   * - ``0x0003``
     - ``INFO``
     - RO
     - ``MIDDLE_COUNT``
     - ``[3:0]`` MIDDLE_COUNT
   * - ``0x0100`` + ``j``
     - ``PORT_DELAY[j]``
     - RW, locked
     - 0
     - ``[1:0]`` delay of memory ``j``'s results, 0 to 2; 3 is refused
   * - ``0x0200`` + ``i``
     - ``STAGE_PARITY_ERRORS[i]``
     - RW, write clears
     - 0
     - ``[7:0]`` saturating count
   * - ``0x0220`` + ``j``
     - ``MEMORY_PARITY_ERRORS[j]``
     - RW, write clears
     - 0
     - ``[7:0]`` saturating count
   * - ``0x0240`` + ``i``
     - ``UNSCHEDULED_REQUESTS[i]``
     - RW, write clears
     - 0
     - ``[7:0]`` saturating count
   * - ``0x1000`` + ``16s + i``
     - ``SCHEDULE[s][i]``
     - RW, locked
     - VALID 0
     - ``[15]`` VALID, ``[12:8]`` MEMORY, ``[2:0]`` MIDDLE

Unused bits read as 0, and writes to them are ignored. A counter write clears
the counter whatever the data, and wins over an increment in the same cycle.
``STATUS`` bits 3 and 4 clear where the write has a 1. A write to
``SCHEDULE`` of a valid entry whose MIDDLE is ``MIDDLE_COUNT`` or more is
refused, and the entry keeps its old value. An entry written with VALID 0 keeps
MEMORY and MIDDLE as written, and MIDDLE reads back in the bits that the table
stores (2 bits when ``MIDDLE_COUNT`` is 4). MEMORY and MIDDLE of an entry that
was never written read back unknown.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two stages scheduled to one memory in one slot
     - Refused at start (rule 1). The table cannot run with it.
   * - Two requests on one middle-stage link
     - Refused at start (rules 2 and 3).
   * - A valid request whose entry is not valid
     - Dropped and counted in ``UNSCHEDULED_REQUESTS[i]``.
   * - A memory result with no entry for it
     - Discarded, not counted.
   * - A counter increment and a counter write in one cycle
     - The counter reads 0 afterwards.
   * - A write to the table, ``PORT_DELAY`` or ``RESPONSE_LAG`` while locked
     - Refused, ``WRITE_REFUSED`` set, the register unchanged.
   * - A second read or write while an access is open
     - Answered BUSY; the open access continues.
   * - A stop write and a running check
     - The check is abandoned; the fabric is stopped and DRAINED stays set.
