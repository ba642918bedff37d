Slew on two spine select nets
=============================

The sign-off run of the block of commit ``90e0d0a`` fails the 320 ps slew
limit at SS on two pins (``timing/func/SS/max_slew.rpt``):

::

   place19711/Y                            0.320000    0.355848   -0.035848 (VIOLATED)
   place18889/A                            0.320000    0.322288   -0.002288 (VIOLATED)

Both pins lie on select lines whose drivers in the top sit near the middle
of the spine (x = 361 um) and which run west to tiles 0 to 3. The flow's global route step read
both within the limit. The readings below come from the routed block's
``6_final.odb`` with its ``6_final.spef`` (identical to sign-off's extraction
but for the date line), from ``5_1_grt.odb``, ``4_cts.odb`` and
``3_place.odb`` with the platform's layer RC, and from one replay of the
first global route and its ``repair_design`` on ``4_cts.odb``. The replay
reproduced the flow's own figures (771 slew violations, 533 resized, 180
buffers in 255 nets). Each was read in ``openroad`` at SS with
``report_net``, ``report_wire_length -global_route`` or ``-detailed_route``
and the pin slews.

The two nets
------------

.. list-table::
   :header-rows: 1

   * - 
     - ``net19710``
     - ``net18889``
   * - Signal
     - ``rsp_egress_enable[11]`` to tiles 0, 1 and 2
     - ``req_ingress_select[18]`` to tile 3 and to the repeater ``place18889``,
       which drives tiles 0, 1 and 2
   * - Driver
     - ``place19711``, ``BUFx3_ASAP7_75t_L`` at x = 308 um
     - ``place18890``, ``BUFx5_ASAP7_75t_L`` at x = 361 um
   * - Loads
     - three tile pins at x = 55, 139 and 223 um (1.35 fF each)
     - ``place18889/A`` at x = 227 um and ``u_tile_3`` at x = 310 um
   * - Failing pin
     - driver output, 355.8 ps
     - far load, 322.3 ps (the driver's own output is 132.8 ps)
   * - Limited by
     - the driver's load (80.9 fF)
     - the wire's RC (46.7 fF and 5.33 kohm)

The slew at each stage:

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - ``net19710`` route
     - Wire C
     - ``place19711/Y``
     - ``net18889`` route
     - Wire C
     - ``place18889/A``
   * - Placement, Steiner estimate
     - \-
     - 43.9 fF
     - 200.3 ps
     - \-
     - 23.3 fF
     - 153.8 ps
   * - First global route (replay)
     - 292 um: M6 223, M4 and M5 45, M2 and M3 24
     - 48.2 fF
     - 233.5 ps
     - 215 um: M4 73, M5 68, M6 68, M7 2, M3 3
     - 36.1 fF
     - 196.5 ps
   * - Last global route (``5_1_grt.odb``)
     - 377 um: M6 254, M7 101, M4 and M5 21, M2 2
     - 59.9 fF
     - 285.2 ps
     - same route
     - 36.1 fF
     - 197.3 ps
   * - Routed, extracted
     - 361 um: M6 238, M7 92, M4 and M5 31
     - 76.9 fF
     - 355.8 ps
     - 206 um: M4 73, M5 65, M6 60, M2, M3 and M7 9
     - 46.7 fF
     - 322.3 ps

Detailed routing follows the guides of the last global route: 96% of their
length, on the same layers, with no detour. The length that ``net19710``
gained came earlier. The first global route ran it 292 um, mostly along M6.
After ``repair_design``, one of the incremental global routes of the same
step routed it again, 377 um for a 253 um span of its pins, with 101 um of
M7 that dips up to 32 um south into the spine and climbs back. No slew
repair ran after that route, and ``repair_timing`` keeps only the 320 ps
limit itself, so the net left the step at 285.2 ps.

Causes
------

Three effects add up on these nets.

- The global-route estimate reads the spine's long wires low. Against the
  extraction of the same block, the 2,105 nets over 20 fF read a median 1.17
  times the estimate's capacitance (90th percentile 1.31) and 1.03 times
  its resistance (1.24). These two nets sit in the tail: ``net19710`` 1.28
  and 1.25, ``net18889`` 1.30 and 1.33. About two thirds of their extracted
  capacitance is coupling to neighbouring nets (``net19710``: 48.9 of
  76.9 fF).
- The 30% slew margin is smaller than it looks. On ``5_1_grt.odb``,
  ``repair_design -slew_margin 20`` left ``place19711`` at 285.2 ps, while
  ``-slew_margin 26`` resized it. With the margin taken off the 320 ps
  limit, the resizer counts this driver's slew 10 to 17% below the timer.
  At the first global route it read 233.5 ps in the timer and passed.
- No repair sees a net that the incremental routes lengthen after
  ``repair_design`` (``net19710``, 292 to 377 um).

``net18889`` is held by its wire, not its driver. Two thirds of its 206 um
lie on M4 and M5, at 19 to 20 ohm/um against 12 on M6 and M7, and resizing
the driver cannot lower the far-end slew. The block ECO stage (run of commit
``89a0b12``) shows it. Its ``repair_design`` on the extraction resized
``place19711`` and cleared it, but left ``place18889/A`` at 322.25 ps.

Fix
---

Two changes in ``flow/lmx_fabric/config.mk`` make the global route step
repair what the extraction will read. Neither is in the flow yet.

- Estimate with the block's own layer RC. Add
  ``export LAYER_PARASITICS_FILE = flow/lmx_fabric/setRC.tcl``, a copy of the
  platform's ``setRC.tcl`` with the capacitance of M2 to M7 and of
  ``set_wire_rc -signal`` and ``-clock`` multiplied by 1.17 (M6 0.206 and M7
  0.172 fF/um, for example) and the resistance unchanged. The factor comes
  from the comparison above, so it must be measured again when the spine
  changes.
- Repair once more on the last global route. Add
  ``export POST_GLOBAL_ROUTE_TCL = flow/lmx_fabric/post_global_route.tcl``
  with these commands:

  ::

     estimate_parasitics -global_routing
     global_route -start_incremental
     repair_design_helper
     detailed_placement
     global_route -end_incremental -resistance_aware
     estimate_parasitics -global_routing
     write_guides $::env(RESULTS_DIR)/route.guide
     report_check_types -max_slew -max_capacitance -violators

The ECO stage (``flow/scripts/eco.tcl``) stays the last guard on the
extraction, but it can only resize there, so it does not clear a net that
is held by its wire.

On ``5_1_grt.odb``, with the capacitance scaled by 1.17, the estimate read
``place19711/Y`` at 328.8 ps (355.8 ps extracted) and ``place18889/A`` at
228.3 ps. The step's ``repair_design`` (margins 30 and 20) then resized
``place19711`` to ``BUFx4`` (248.0 ps) and split ``net18889`` with a
``BUFx8`` (117.1 ps). It found 587 slew violations, resized 292 cells and
inserted 227 buffers. With the platform's RC the same state gave 132, 3 and 1.

.. list-table::
   :header-rows: 1

   * - Repair on ``5_1_grt.odb``, margins 30 and 20
     - ``place19711/Y``
     - ``place18889/A``
   * - Before, platform RC
     - 285.2 ps (``BUFx3``)
     - 197.3 ps
   * - After, platform RC
     - 215.0 ps (``BUFx4``)
     - 197.3 ps
   * - Before, capacitance times 1.17
     - 328.8 ps
     - 228.3 ps
   * - After, capacitance times 1.17
     - 248.0 ps (``BUFx4``)
     - 117.1 ps

Not checked
-----------

These repairs ran in memory on the global-route database. Neither change
has been through detailed routing and extraction, so the routed slew after
them, and what the extra buffers do to the spine's congestion and to setup,
are not measured.

The tile pins on these nets see far more than 320 ps. In the extraction,
``u_tile_0/rsp_egress_enable[11]`` reads 719.7 ps and
``u_tile_0/req_ingress_select[18]`` 381.0 ps. The tile's Liberty views give
no ``max_transition`` on their inputs and scalar setup and hold values, so
neither the slew check nor the tile's timing arcs see these slews. The
tile's own sign-off assumed a ``BUFx4`` driving each input. The slew is
real inside the tile, and only a flat run can see it.
