Tile routing to GDS
===================

The tile was built from the committed files with ``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=flow/lmx_tile/config.mk finish`` on eight
threads (commit ``30212e0``), through the clock tree, global and detailed
routing, fill and GDS.

.. image:: routed.png
   :width: 40%

Pin-edge congestion
-------------------

In the first trial (``routing_trial.rst``) global routing did not converge,
with every overflow within 15 um of the pin edges. A global route of this
session's placed database, before the clock tree, had no overflow at all
(wirelength 224,800 um, 7 s), so the placement and the pin plan were not the
cause. The hold buffers were: with a minimum input delay of 0 ps on every
port, the clock tree step put about 4,200 buffers on the port nets, right
against the pins.

Two changes went into this run:

- The selects, enables, port delays, the reset and ``scan_in`` leave
  registers, so their minimum input delay is now 20 ps, the least
  clock-to-output of a scan flop at FF (``flow/lmx_tile/lmx_tile.sdc`` and
  ``signoff/lmx_tile.toml``).
- The clock tree hook frees the HB delay cells for hold repair, which the
  platform's ``*xp*`` pattern bars (``flow/lmx_tile/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold area after the tree
     - Hold left after the tree (ps)
     - Global route overflow
   * - trial, 0 ps minimum, plain buffers
     - +11.9%
     - -4.5
     - 3,601 after 25 iterations
   * - this run
     - +5.5%
     - -14.2 (one ``scan_in`` link; RSZ-0064)
     - 0

The hold repair after the tree stopped on one endpoint with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin`` and
left -328.9 ps in total, all on scan links between clock-gated and free
branches. The repair after global routing inserted 53 more hold buffers and
ended with +10.0 ps worst hold at the flow's margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Global route
     - 0 overflow, 254,189 um
   * - Detailed route
     - 7 iterations, violations 11,748, 1,654, 1,182, 23, 1, 1, 0; 82 minutes
   * - Routed wire
     - 205,896 um, 328,184 vias
   * - Cell area without fill
     - 4,560 um2, 63.0% of the core
   * - Flow's final report (SS)
     - worst setup -11.82 ps, TNS -16.38 ps; hold met (+7.29 ps); no slew,
       capacitance or fanout violation

The setup misses are on clock-gate enables in the request network's egress
switches (``u_request_network.g_egress[0].u_switch.g_output[3].u_lane``), the
same endpoints that the repair after global routing left at -3.5 ps. The
sign-off figures of this layout are in ``signoff.rst``.
