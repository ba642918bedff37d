Tile ECO stage
==============

The tile of the committed flow (variant ``v3``, now ``base``: M5 straps at
4.32 um) dropped 0.544% and 0.517% and passed every check of ``signoff`` but
electrical, where 13 pins at FF were up to 4.9 ps over the 320 ps slew limit:

::

   _37278_/A2                            320.00  324.93   -4.93 (VIOLATED)

All 13 are loads of one net, ``place3738`` (``BUFx6f``) driving 40 gate inputs
about 45 um away with 50 fF. Swapping the driver to SLVT left 9 pins over, so
the net needs a buffer near its loads, and with it a new route. The same stage
takes the hold buffers out of the valid paths (``runs/lmx_fabric/valid_fanout.rst``).

The stage
---------

``make tile-eco`` runs ``flow/scripts/eco.tcl`` with the tile's edits
(``flow/lmx_tile/eco.tcl``) on five threads. It reads the routed database and
the flow's extraction at both corners, swaps the hold buffers on the valid
paths for ``BUFx2_ASAP7_75t_SL``, repairs slew, capacitance and hold (5 ps),
places only the new and resized cells, and routes again. In the flow's view
it swapped 64 hold buffers, inserted one buffer for the slew, found no hold
miss, and changed 65 cells.

Routing again
-------------

The first version dropped only the wires of the changed nets. Its detailed
route processed the whole tile anyway, ended two iterations at 1,547 and
1,440 violations, and stopped after 77 minutes:

::

   [ERROR DRT-1231] Pin u_response_network.g_middle\[3\].u_switch.g_output\[2\].u_lane.data_out\[8\]$_DFF_P_/SI does not have access point

The pin belongs to a net that the ECO had not touched. The stage now drops
every signal and clock wire, keeps the global route guides, and routes the
tile again from them, like the flow's own detailed route (2 h 14 min on four
threads for the routed tile ``base``).

The swap set
------------

The swap was meant for the buffer ahead of each ``st_req_valid`` pin's fork,
which delays the clock gate's enable. The edit also swapped the hold buffers
on the branches that reach only the valid registers, 48 of the 64. Those do
not limit setup, because the clock gate's enable does, but without them the
tile's hold times at its valid pins rose (``mem_rsp_valid[12]`` at FF: 86 ps
in the view of the tile of ``331a707``, 106 ps in the view of this ECO), and the top must make that up on every branch. The edit should
keep the buffers whose fan-out reaches no clock gate. This run used the wider
swap.
