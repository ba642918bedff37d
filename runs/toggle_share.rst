Virus toggle share
==================

The check of the virus toggle share held two figures until now: the data and
parity flops of the whole block, and every rank of every tile with its data,
parity and valid flops. Request ranks 4 and 5 cannot pass the second in any
virus that meets the load's conditions, so ``make toggle-share`` failed on
every run and stood on the pending list. The plan (Block floorplan, clocking
and power, Virus load) now names the set that the 80% applies to, the data
bits of every lane register, with the reason, and the ceiling of each other
set. ``scripts/toggle_share.py`` holds that set, over the block and in each
tile, and reports the others.

The run
-------

The activity was made on the working tree over commit ``f1358e9``, with the
RTL change that loads the stage request lanes on the registered stage enable
and the memory result lanes in every cycle out of reset, and with the table's
pipeline registers in the top. Neither changes the virus activity, because
every port is valid and enabled in every cycle of the virus. ::

    bash scripts/virus_activity.sh build/h_toggle/activity
    python3 scripts/toggle_share.py build/h_toggle/activity/lmx_fabric_virus.vcd \
        --csv build/h_toggle/toggle_share.csv

The bench passed its ``power_virus`` test in the same run::

    FIGURE virus_start_ns 20073.648
    FIGURE virus_end_ns 21957.648
    FIGURE lookups_per_cycle 16.00
    FIGURE request_latency_cycles 5
    FIGURE result_latency_cycles 5
    virus_activity: build/h_toggle/activity/lmx_fabric_virus.vcd, 397M, cut at 21957.648 ns

The file holds 2,001 rising edges of ``clk``, from the first edge after the
virus starts to the edge at which the stage ports sample the last virus
payload. The edges lie 942 ps apart, not 941 ps. The bench's clock adds 0.5
before a cast to ``int`` that already rounds, so the low phase comes out one
picosecond long. The toggle share counts edges and does not depend on it, but
the power read from this file over time is about 0.1% low. A flop
toggles at an edge when its Q after that edge differs from its Q after the
edge before. A change stamped with the time of an edge counts at that edge.
The first ten edges are left out while the ranks fill, so the share is taken
at edges 11 to 2,001 (1,991 edges), and the held figure is its lowest value::

    toggle_share: payload data share at edges 1 to 10, left out: 36.4, 36.9, 48.5, 60.3, 73.4, 80.3, 85.3, 90.1, 93.3, 93.3
    toggle_share: window of 1991 edges, edge 11 to 2001 of the file, 20082969 to 21957549 time units
    set                   flops  min %  mean %  worst edge
    payload data          30720   93.3    93.3  11 at 20082969  (held)
    data, parity          34560   83.0    83.0  11 at 20082969  (shown)
    data, parity, valid   36992   77.5    77.7  11 at 20082969  (shown)
    toggle_share: ranks below 80% on their own, not held: request 4, request 5
    TOGGLE SHARE PASS: payload data share at least 80% at every edge, in the block and in every tile

Figures by rank
---------------

Flops are counted over the eight tiles, and every tile gave the same figures.
Min is the lowest share at any edge of the window. Parity and valid give the
mean share of those flops.

.. list-table::
   :header-rows: 1

   * - Rank
     - Data flops
     - Data, min
     - All flops
     - All, min
     - Parity
     - Valid
   * - Request 1, 2
     - 1,024 each
     - 100.0%
     - 1,280 each
     - 80.0%
     - 0.0%
     - 0.0%
   * - Request 3
     - 2,048
     - 100.0%
     - 2,560
     - 80.0%
     - 0.0%
     - 0.0%
   * - Request 4, 5
     - 2,048 each
     - 50.0%
     - 2,560 each
     - 40.0%
     - 0.0%
     - 12.5%
   * - Response 1, 2
     - 4,096 each
     - 100.0%
     - 4,864 each
     - 84.2%
     - 0.0%
     - 0.0%
   * - Response delay
     - 8,192
     - 100.0%
     - 9,728
     - 84.2%
     - 0.0%
     - 0.0%
   * - Response 3, 4, 5
     - 2,048 each
     - 100.0%
     - 2,432 each
     - 84.2%
     - 0.0%
     - 0.0%

Every set stands at the ceiling that the plan derives for it: 28,672 of the
block's 30,720 data flops toggle at every edge of the window. The stimulus
was therefore left as it is. A payload that changes seven bits of a byte
toggles its parity but one data bit less, so it gains nothing on the data and
parity set. Valids of request ranks 4 and 5 that change in every cycle would
need each memory to be used every other cycle. A lane loaded two cycles
apart receives the same payload again, so each of those ranks would lose 128
data toggles in a tile to gain 32 valid toggles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous check (same file)
     - This check
   * - Held set
     - data and parity, 83.0%, and each rank, request 4 and 5 at 40.0%
     - payload data, 93.3% in the block and in every tile
   * - Result
     - ``TOGGLE SHARE FAIL: below 80% in request 4, request 5``, exit 1
     - ``TOGGLE SHARE PASS``, exit 0

On this file the previous check gave the figures that the design review
records for the activity of commit ``0aabff0``.

The check failing
-----------------

With every vector change after the first time stamp removed, so that every
payload holds its first value, the check fails with exit 1::

    awk '/^#/ { n++ } !(n > 1 && /^b/)' build/h_toggle/activity/lmx_fabric_virus.vcd \
        >build/h_toggle/held_payload.vcd
    python3 scripts/toggle_share.py build/h_toggle/held_payload.vcd

    payload data          30720    0.0     0.0  11 at 20082969  (held)
    TOGGLE SHARE FAIL: payload data share below 80% in some edge, in the block at 0.0%, u_tile_0, ...

With only the delay registers of ``u_tile_5`` held, the block stays at 90.0%
and the check fails on that tile alone (66.7%), with exit 1::

    min % by tile        u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
    payload data             93.3     93.3     93.3     93.3     93.3     66.7     93.3     93.3
    TOGGLE SHARE FAIL: payload data share below 80% in some edge, in u_tile_5

Not covered
-----------

The share is taken from the RTL simulation of the lane registers' outputs.
The netlist's activity under the virus, which the sign-off power and IR use,
was not compared with it in this run. The bench's ``signoff`` check was not
run for this record, because neither the bench nor the virus case changed.
