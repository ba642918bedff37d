Integration notes
=================

These notes are for the chip team that places the four ``lmx_fabric``
instances of the chip, one in each packet pipeline. The port behaviour is
specified in the interface document, and the floorplan and clocking in the
plan.

Clocks and resets
-----------------

Drive ``clk`` at 941 ps from the pipeline's clock tree, entering at the middle
of the block's south edge. ``ring_clk`` runs at 4.0 ns from the chip's register
ring, with no phase relation to ``clk``. Both resets are active low and may be
asserted at any time, with no minimum width. Each is synchronised inside the
block, so you need no reset sequencing between the two domains. While the core
is in reset the block drives every valid output low and accepts nothing.

In scan shift both clocks run at 10 ns with ``scan_enable`` high. Chains 0 to 7
are on ``clk`` and run east and back west through the eight tiles, so every
scan port is on the west edge. Chain 8 holds the ring node on ``ring_clk``.

Port timing
-----------

The block is closed with these external delays, counted from the mean clock
arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``st_*`` (south edge)
     - ``clk``
     - 380 ps
   * - ``mem_*`` (north edge)
     - ``clk``
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*`` (west edge)
     - ``ring_clk``
     - 1.8 ns

Every data port is registered inside the block, on both sides, so the block
adds no combinational path between a stage and a memory.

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

Every read and write is a split access: send the read or write frame, then
send collect frames until the answer is no longer PENDING. A fabric holds one
access open at a time.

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

Power and routing over the block
--------------------------------

The block takes its supplies from the chip's bump array at a 50 um pitch,
centred on the block. Its M9 carries four 1.6 um strips under each of 14
bump columns, at x = 9.464 + 50 k um from the block's west edge, VDD on the
first column and the nets alternating by column. The bump rows lie at
y = 25.87, 75.87 and 125.87 um. Each bump's 16 um pad must land on the four
strips of its column, since the block's abstract draws no pad. M8 and M9
carry power only.

One third of the M7 tracks, in 67 bands of 3.328 um every 9.984 um across
the block's full height, hold no metal of the block. The abstract
(``lmx_fabric.lef`` from ``make -f flow/lmx_fabric/Makefile views``) leaves
them open, so the chip can route through them.

Under the virus load the block draws about 369 mW (42.9 mW in each tile),
which you need for the chip's own grid analysis. The block's own drop at
that power is not yet within its share.
