Timing in every mode and corner
===============================

This table is written by ``scripts/timing_table.py`` (``make timing-table
TIMING_TABLE_LEVELS=tile``) from the tile's sign-off run. The block and flat
rows wait for the rebuilt block's sign-off run and flat timing, which had
not run when it was written. Shift mode runs both clocks at 10 ns, so its
setup slack is about 8.5 ns.

.. list-table:: Timing at commit ``8eea5c1``
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Worst slack (ps)
     - Worst endpoint or violations
     - Result
     - Run
   * - tile
     - func
     - setup, SS
     - 25.8
     - ``req_egress_enable_q[9]$_DFF_P_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - func
     - hold, FF
     - 6.9
     - ``g_memory_request[25].u_port.data_out[5]$_DFF_P_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - func
     - hold, TT
     - 15.0
     - ``g_memory_response[3].u_delay.u_first.valid_out$_SDFF_PN0_/SI``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - func
     - setup, TT
     - 86.1
     - ``rsp_ingress_select_q[42]$_DFF_P_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - func
     - setup, FF
     - 116.2
     - ``rsp_ingress_select_q[6]$_DFF_P_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - func
     - hold, SS
     - 17.5
     - ``g_memory_response[16].u_port.valid_out$_SDFF_PN0_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - setup, SS
     - 8477.8
     - ``g_memory_request[31].u_port.u_clock_gate.u_icg/SE``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - hold, FF
     - 6.9
     - ``g_memory_request[25].u_port.data_out[5]$_DFF_P_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - hold, TT
     - 15.0
     - ``g_memory_response[3].u_delay.u_first.valid_out$_SDFF_PN0_/SI``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - setup, TT
     - 8720.8
     - ``g_memory_response[16].u_delay.u_second.valid_out$_SDFF_PN0_/SE``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - setup, FF
     - 8851.0
     - ``g_memory_response[16].u_delay.u_second.valid_out$_SDFF_PN0_/SE``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
   * - tile
     - shift
     - hold, SS
     - 17.5
     - ``g_memory_response[16].u_port.valid_out$_SDFF_PN0_/D``
     - PASS
     - ``build/signoff/lmx_tile``, PASS
