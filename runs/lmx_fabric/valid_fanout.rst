Valid fan-out
=============

Every setup miss of the block run of commit ``f748879`` (223 endpoints,
-115.4 ps at SS) started at a valid input and ended at a tile. Each valid pin
lies at the middle of its edge and feeds all eight tiles, up to 336 um away.

Cause
-----

The worst path, ``st_req_valid[2]`` to ``u_tile_0``, spent 363 ps in the top
against a share of 200 ps:

::

   1.0712 v st_req_valid[2] (in)
   1.1086 v input5836/Y (BUFx5_ASAP7_75t_SL)      38.9 fF
   1.1809 v place20395/Y (BUFx6f_ASAP7_75t_SL)    43.8 fF
   1.3276 v place20394/Y (BUFx12f_ASAP7_75t_SL)   22.0 fF
   1.4048 v place20393/Y (BUFx6f_ASAP7_75t_SL)    20.5 fF
   1.4344 v u_tile_0/st_req_valid[2] (lmx_tile)
   -0.1153   slack (VIOLATED)

The repeaters were about 100 um apart, and the router had put the long runs on
M2 and M4: the net from ``place20394`` to ``place20393`` ran 79 um on M2 at
``y = 46.9 um``, and the extracted nets read about 31 ohm/um (2.74 kohm and
19.6 fF for 87 um, 5.20 kohm and 39.8 fF for the 118 um net before it). At
that resistance even ideal repeaters need about 0.9 ps/um, or 300 ps for
336 um. On M6 the platform's figure is 12 ohm/um.

Inside the tile, two things took time from the valid:

- A hold buffer (``HB4xp67``, 77 ps at SS) sat between each ``st_req_valid``
  pin and the fork to the port's clock gate and its valid register. The
  tile's 0 ps minimum input delay asked for it, because the valid register is
  clocked 41 ps after the tile's mean at FF.
- The ``mem_rsp_valid`` path ends at the enable of the port's clock gate,
  which is clocked about 100 ps before the tile's mean and needs 43.5 ps of
  setup at SS. Its own delay is a buffer and an AND gate (47 ps).

Fixes
-----

- The tile's valids have a minimum input delay of 40 ps, which the top
  provides with its own hold repair on the branches to the tiles next to the
  pin. The tile's ECO stage (``flow/lmx_tile/eco.tcl``) swaps the 64 hold
  buffers on the valid paths for ``BUFx2_ASAP7_75t_SL``. Hold at FF stayed at
  +6.1 ps with no new hold buffer.
- Global routing is resistance-aware (``ENABLE_RESISTANCE_AWARE = 1``), which
  puts the nets of least slack on the layers of least resistance.
- Repair keeps 30% of slew margin at the block, so the long nets get
  repeaters closer together.

Run ``ra`` repeated the global route step alone on the tree step's database
of ``f748879`` with resistance-aware layer assignment:

.. list-table::
   :header-rows: 1

   * - Global route step of ``f748879``
     - Stock
     - Resistance-aware (``ra``)
   * - Worst setup before repair
     - -137.7 ps
     - -76.8 ps
   * - Worst setup after repair
     - -112.8 ps (145 endpoints)
     - -54.4 ps (73 endpoints)
   * - M2, M6 usage
     - 29.4%, 25.5%
     - 27.6%, 29.3%
   * - Overflow, wirelength
     - 0, 967,687 um
     - 0, 957,169 um
   * - Step time at 8 threads
     - 19 min
     - 9.6 min

The tile view's setup time of ``st_req_valid[2]`` at SS went from -1.6 ps
(tile of ``331a707``) to -48.6 ps (tile ``v3`` with the ECO edits), while
``mem_rsp_valid[12]`` stayed near -74 ps, since its clock gate, not a hold
buffer, limits it.

Result
------

In the block run of commit ``9653a5d`` the valid pins no longer set the
block's worst slack. Timed on the sign-off run's extraction at SS, 10 valid
pins miss setup, the worst ``u_tile_4/st_req_valid[1]`` by 36.4 ps, against
223 endpoints and -115.4 ps before. Tile 4 lies next to the pins, so that
miss comes from the hold delay that the top now adds on the near branches.
