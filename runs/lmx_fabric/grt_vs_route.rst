Top register paths from global route to extraction
==================================================

On the block of commit ``90e0d0a``, the worst setup path at SS reads
-102.0 ps in sign-off and in the flow's own final report. That path is
``u_ring_target.access_address[3]`` to ``u_ring_target.core_read_data[11]``.
The -6.3 ps that the global route step ended with (``5_1_grt.log``,
``repair_timing``) belongs to a different endpoint, ``u_tile_7/mem_rsp_valid[28]``.
On the same path the step read +14.1 ps, so the path lost 116.2 ps between
the two views, not 96. A select generator path lost 48.3 ps.

Every figure below was read in ``openroad -threads 1`` at the slow corner,
with the libraries, constraints and ``setRC.tcl`` loaded as the flow loads
them. The global-route view is ``5_1_grt.odb`` with
``estimate_parasitics -global_routing``. The routed view is ``6_final.odb``
with ``6_final.spef``. The scripts are in ``build/h_grt``.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Global route
     - Routed, extracted
     - Lost
   * - ``access_address[3]`` to ``core_read_data[11]``
     - +14.1 ps
     - -102.0 ps
     - 116.2 ps
   * - ``u_control.state[0]`` to ``u_select_generator.entry_memory[28]``
       (same pins in both views)
     - +15.1 ps
     - -33.1 ps
     - 48.3 ps

Where the time goes
-------------------

The clock is not the cause. Launch arrives 1.2 ps later and the required
time moves by 0.2 ps. Of the 114.8 ps lost in the data path, 113 ps are
lost in the stages around three nets that run about 100 um along the spine,
between x = 197 um and x = 294 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Global route
     - Routed
     - Change
   * - wire ``net20227`` to ``place20227/A``
     - 26.0 ps
     - 35.4 ps
     - +9.4 ps
   * - wire ``net20226`` to ``_28885_/B``
     - 12.6 ps
     - 31.6 ps
     - +19.0 ps
   * - ``_28885_`` (NOR2x1), input slew 108 to 148 ps
     - 85.3 ps
     - 102.5 ps
     - +17.2 ps
   * - ``_28886_`` and ``place18565``, slew carried on
     - 117.3 ps
     - 131.4 ps
     - +14.1 ps
   * - ``_29554_`` (AND4x1), load 16.7 to 24.2 fF
     - 119.1 ps
     - 152.6 ps
     - +33.4 ps
   * - wire ``_12828_`` to ``place18007/A``
     - 13.6 ps
     - 28.0 ps
     - +14.5 ps
   * - ``place18007`` (BUFx2), input slew 216 to 318 ps
     - 47.3 ps
     - 53.0 ps
     - +5.7 ps

On the select generator path, ``net18311`` (``place18312`` to
``place18310/A``) takes 19.9 ps in its wire and 13.2 ps in the next stage,
33 ps of the 48.3 ps.

These four nets in both views:

.. list-table::
   :header-rows: 1

   * - Net
     - View
     - Length and layers (um)
     - Vias
     - Wire C (coupling)
     - R to the path's sink
   * - ``_12828_``, AND4x1 to one load, 83 um apart
     - global route
     - 104.3: M6 88.4, M7 12.0, M4 and M5 4.0
     - 28
     - 16.2 fF
     - 1.45 kohm
   * -
     - routed
     - 97.5: M6 79.5, M7 5.4, M4 and M5 12.3
     - 76
     - 23.7 fF (16.4)
     - 2.12 kohm
   * - ``net20226``, BUFx5, 29 loads
     - global route
     - 126.0: M4 27.9, M5 26.8, M6 30.8, M7 10.8, M2 and M3 29.6
     - 122
     - 17.2 fF
     - 0.70 kohm
   * -
     - routed
     - 106.1: M4 24.5, M5 30.6, M6 22.6, M7 5.1, M2 and M3 23.3
     - 198
     - 23.5 fF (14.7)
     - 1.44 kohm
   * - ``net20227``, BUFx6f, 34 loads
     - global route
     - 121.4: M6 36.5, M3 26.8, M2 23.9, M5 18.8, M4 8.0, M7 7.4
     - 118
     - 16.4 fF
     - 1.29 kohm
   * -
     - routed
     - 100.5: M6 31.1, M3 19.2, M5 16.9, M4 15.3, M2 11.4, M7 6.7
     - 178
     - 21.6 fF (13.6)
     - 1.52 kohm
   * - ``net18311``, BUFx5, 20 loads
     - global route
     - 159.6: M7 64.4, M6 49.0, M5 24.5, M4 21.7
     - 154
     - 21.5 fF
     - 1.19 kohm
   * -
     - routed
     - 139.5: M7 48.4, M6 35.5, M5 22.4, M4 16.8, M2 and M3 16.5
     - 217
     - 30.4 fF (18.4)
     - 1.96 kohm

The detailed router kept the guides. Each net is 83 to 93% of its global
route length, on the same layers, with no detour. It did not drop the
layer assignment either, since ``_12828_`` still runs 82% of its length on
M6.

What changed is capacitance and resistance per micron. The extracted wire
capacitance is 1.32 to 1.47 times the estimate, and 60 to 69% of it is
coupling to neighbouring nets. The resistance to the path's sink rises by
18 to 106%. ``_12828_`` shows why. Its M6 run changes track 34 times through
short M5 and M7 jogs, each a via pair, and 15 of these jogs lie within
0.5 um of the grid's M7 straps, whose M2 to M7 via stacks block M6 tracks
at every rail. Across the block, 47% of the short M5 and M7 jogs lie that
close to a strap, while those strips cover 31% of the width. Routed nets
carry 1.9 to 2.4 times the vias of their global route.

Cause
-----

To split the loss, the routed SPEF was rewritten with the estimate's
parasitics, or with scaled ones, on chosen nets and read into the routed
database (``build/h_grt/hybrid.py``). Written out as SPEF and read back,
the estimate gives the paths 10.7 and 11.5 ps more than in the flow's memory
(+24.8 and +26.6 ps), so the full swing in this frame is 126.8 ps and
59.7 ps.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Register path
     - Select path
   * - routed everywhere (sign-off)
     - -102.0 ps
     - -33.1 ps
   * - estimate on the four nets only
     - -7.1 ps
     - -6.1 ps
   * - four nets with the estimate's capacitance, routed resistance
     - -27.0 ps
     - -16.5 ps
   * - four nets with the estimate's resistance, routed capacitance
     - -77.4 ps
     - -19.7 ps
   * - four nets with 30% of their coupling
     - +15.7 ps
     - -9.4 ps
   * - estimate everywhere
     - +24.8 ps
     - +26.6 ps

The four nets explain 95 ps of the register path. About three quarters of
that is their capacitance and a quarter their resistance. The weak drivers
magnify it, because the AND4x1 pays 4.5 ps for every femtofarad on a 97 um
wire and hands a 310 ps slew to the next stage.

The estimate cannot see this. It prices every micron of a layer at the
platform's ``setRC.tcl`` values, an average fitted on other designs. Over
the 12,187 nets longer than 5 um, the extraction reads a median of 1.02 to
1.20 times the estimate's capacitance, depending on length, with the 90th
percentile at 1.27 to 1.34. The critical nets sit in that tail, because the
ring target's read multiplexer and the select generator are the densest
routing in the spine and their long wires have neighbours at minimum
spacing on both sides. The repair after global routing stopped at +14 ps
(``SETUP_SLACK_MARGIN = 10``), and nothing after it repairs, since the route
and finish steps only extract.

A better average does not close it. On ``5_1_grt.odb``, new layer values
moved the register path as follows.

.. list-table::
   :header-rows: 1

   * - Layer RC in the estimate
     - Register path
     - Worst slack
   * - platform ``setRC.tcl``
     - +14.1 ps
     - -6.7 ps
   * - fitted to the extraction per routed micron (M6 0.211 fF/um and
       9.6 ohm/um, M3 0.129 fF/um, M5 0.148 fF/um)
     - +0.1 ps
     - -8.5 ps
   * - fitted per global-route micron, jogs included (M6 0.219 fF/um and
       15.6 ohm/um)
     - -15.9 ps
     - -30.0 ps
   * - capacitance of M2 to M7 times 1.17 (``runs/lmx_fabric/slew_nets.rst``)
     - -39.1 ps
     - -63.6 ps

With the capacitance times 1.17, the select path reads -18.4 ps, against
-33.1 ps routed. The register path would still lose 63 ps after a repair in
that view, which is more than any margin should cover.

Fix
---

The fix is to keep the critical long nets away from their neighbours, so
that the extraction no longer reads above the estimate. A spacing rule of
three times the minimum, one free track on each side, was tried on 211
nets. These are the signal nets over 40 um of pin span whose driver has less
than 25 ps of setup slack on the placement estimate of ``4_cts.odb``. The
four nets above read 1.5 to 18.3 ps there and are among them. With their
coupling cut to 30%, which that spacing gives on M6 under the platform's
extraction rules, the routed paths read +15.7 ps and +10.1 ps. The worst
slack went from -102.0 to -26.8 ps. At twice the minimum spacing (46% of
the coupling) they read -10.3 ps and +0.1 ps.

The change is in ``flow/lmx_fabric/pre_global_route.tcl``, after the loop
that clears the tree's rules:

::

   # Space the long nets with little setup slack from their neighbours. On
   # the block of commit 90e0d0a, their coupling cost the ring target's
   # read path 95 ps after routing (runs/lmx_fabric/grt_vs_route.rst).
   estimate_parasitics -placement
   create_ndr -name spine_space -spacing {M4 *3 M5 *3 M6 *3 M7 *3}
   set spine_space [[ord::get_db_block] findNonDefaultRule spine_space]
   set dbu [[ord::get_db_block] getDbUnitsPerMicron]
   set spaced 0
   foreach net [[ord::get_db_block] getNets] {
     if {[$net getSigType] ne "SIGNAL"} {
       continue
     }
     set box [$net getTermBBox]
     if {[$box dx] + [$box dy] < 40 * $dbu} {
       continue
     }
     foreach iterm [$net getITerms] {
       if {![$iterm isOutputSignal]} {
         continue
       }
       set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
       set slack [get_property $pin slack_max]
       if {$slack ne "INF" && $slack < 25} {
         $net setNonDefaultRule $spine_space
         incr spaced
       }
     }
   }
   puts "pre_global_route: spaced $spaced nets"

The rule was not put through global routing in that study. It is in the
rebuild of the block (``flow/lmx_fabric/pre_global_route.tcl``), and the
block's routing record gives its effect.

Two other changes work with this one without replacing it. The layer
capacitance times 1.17 in ``runs/lmx_fabric/slew_nets.rst`` makes the
repair after global routing read nearer the extraction. The ECO stage
(``flow/scripts/eco.tcl`` with ``ECO_SETUP=1``) repairs on the extraction
and remains the last guard.

The jogs at the M7 straps add resistance but matter less than the coupling.
They could be reduced in ``flow/lmx_fabric/pdn.tcl`` by connecting M2 to M7
on fewer rails. That changes the grid's IR drop and was not tried.

Not checked
-----------

The spacing rule has not been through detailed routing and extraction. The
figures for it come from scaling the coupling of the extracted nets, so they
leave out the neighbours that the rule pushes aside and the repairs that a
new global route would bring. The 30% and 46% factors come from the M6 rows
of ``rcx_patterns.rules``, not from an extraction of spaced wires. The
selection ran on ``4_cts.odb`` of commit ``90e0d0a``. The pipelined table
reads of commit ``37ac38b`` will change which nets it picks. Hold, power
and the IR drop with the rule were not looked at.
