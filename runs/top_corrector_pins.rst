Top: the corrector's south edge
===============================

Run 7 met timing at the top after placement, apart from ``arr_shift_req``, but its trial global route failed on the corrector's access port and reset::

    u_corrector/coef_wdata[0] (dose_corrector)  906.09 1282.40 -376.31 (VIOLATED)
    u_core_registers.coef_addr[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  932.86 1087.17 -154.31 (VIOLATED)
    u_corrector/rst_n (dose_corrector)    833.05  938.86 -105.81 (VIOLATED)
         2   72.0 1076.2  407.0  703.4 v _10304_/Y (INVx1_ASAP7_75t_L)
                  1929.8  579.0 1282.4 v u_corrector/coef_wdata[0] (dose_corrector)

All 248 inputs of the corrector stood on its south edge, which lay 3 um above the top's core edge, and the access port sat on the east half while its registers are at the west end of the top. The strip under the corrector held about 60 horizontal tracks a layer, so the router took these nets far around it (72 fF on one of them).

The corrector's core was made one SRAM high (198.558 x 48.60 um, the same area), which leaves 8.9 um under it at the top, and every input now enters through the west half of its south edge, the access port westmost. The top's FIFO row moved 10 um west to keep clear of the wider corrector.

.. list-table::
   :header-rows: 1

   * - Trial global route
     - Run 7
     - Run 8
   * - Top, worst path other than ``arr_shift_req``
     - -376.3 ps
     - +81.8 ps
   * - Top, route time
     - 89 s
     - 28 s
   * - Corrector, worst path
     - +12.0 ps
     - +2.0 ps
