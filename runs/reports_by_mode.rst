Sign-off reports by level and mode
==================================

Written by ``scripts/mode_reports.py`` (``make mode-reports``) from the sign-off runs ``ftl_ctrl`` (SIGNOFF PASS, sign-off 1.6d), ``ssr_chip`` (SIGNOFF FAIL, sign-off 1.6d), ``ssr_chip_mbist`` (SIGNOFF PARTIAL, sign-off 1.6d) of commit ``4627b0c``.
The full reports (``setup.rpt``, ``hold.rpt`` and the electrical reports of each mode and corner, the IR and power logs) go out with the hand-off under ``reports/``.

Timing
------

Setup counts every late check (register setup, recovery, output and latch setup), hold every early one (register hold, removal, output hold). Slack in ns; the total is the sum of negative slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Corner
     - Worst slack
     - Group
     - Worst path
     - Endpoints
     - Failing
     - Total
   * - ftl_ctrl
     - func
     - setup
     - slow_1p08V_125C
     - 0.558
     - output setup
     - ``state_load`` to ``state_word[30]``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - fast_1p32V_m40C
     - 0.070
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - slow_1p08V_125C
     - 0.276
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - setup
     - slow_1p08V_125C
     - 9.558
     - output setup
     - ``state_load`` to ``state_word[30]``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.070
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - slow_1p08V_125C
     - 0.276
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ssr_chip
     - func
     - setup
     - slow_1p08V_125C
     - 0.655
     - output setup
     - ``u_seq0.dq_oe_q[6]$_DFFE_PP0P_/Q`` to ``nand0_dq[6]``
     - 15549
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - fast_1p32V_m40C
     - 0.094
     - hold
     - ``u_pbuf.play_abort[3]$_DFFE_PP0P_/Q`` to ``u_pbuf.play[1]$_DFFE_PP0P_/SCD``
     - 15368
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - slow_1p08V_125C
     - 0.308
     - hold
     - ``u_map3.din_q[43]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[43]``
     - 15368
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - setup
     - slow_1p08V_125C
     - 0.655
     - output setup
     - ``u_seq0.dq_oe_q[6]$_DFFE_PP0P_/Q`` to ``nand0_dq[6]``
     - 15549
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - fast_1p32V_m40C
     - 0.094
     - hold
     - ``u_pbuf.play_abort[3]$_DFFE_PP0P_/Q`` to ``u_pbuf.play[1]$_DFFE_PP0P_/SCD``
     - 15368
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - slow_1p08V_125C
     - 0.308
     - hold
     - ``u_map3.din_q[43]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[43]``
     - 15368
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - setup
     - slow_1p08V_125C
     - 0.997
     - setup
     - ``u_regs.irq$_DFF_PP0_/Q`` to ``irq``
     - 15388
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.094
     - hold
     - ``u_pbuf.play_abort[3]$_DFFE_PP0P_/Q`` to ``u_pbuf.play[1]$_DFFE_PP0P_/SCD``
     - 12972
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - slow_1p08V_125C
     - 0.308
     - hold
     - ``u_map3.din_q[43]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[43]``
     - 12972
     - 0
     - 0.000

Power and static IR drop
------------------------

Power at the typical corner alone, from the activity of the named zero-delay bench run, with each hardened partition counted by its Liberty view; IR drop static, from that power, with the supplies ideal at the pads. All of these are estimates. Power in mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Activity
     - Total
     - Internal
     - Switching
     - Leakage
     - Macros
     - Pads
     - IR drop VDD; VSS
   * - ftl_ctrl
     - 2.618 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 2.62
     - 2.14
     - 0.48
     - 0.001
     - 0.00
     - 0.00
     - 0.0225 % (at most 0.5), 0.27 mV at clkbuf_leaf_3_clk (19.181, 211.256); 0.019667 % (at most 0.5), 0.236 mV at ch_seq[1]$_DFF_PN0_ (449.223, 162.237)
   * - ssr_chip
     - 72.41 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 72.41
     - 35.21
     - 29.33
     - 0.015
     - 8.38
     - 31.42
     - 0.1705 % (at most 2.5), 2.05 mV at clkbuf_6_5_0__01295_ (1196.4, 820.767); 0.18825 % (at most 2.5), 2.26 mV at clkbuf_3_1_0__01295_ (2233.2, 1178.97)
   * - ssr_chip_mbist
     - 111 mW on the run +test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2, mode mbist, corner typ_1p20V_25C
     - 110.99
     - 95.91
     - 7.21
     - 0.015
     - 76.57
     - 0.02
     - 0.39117 % (at most 2.5), 4.69 mV at _28326_ (1779.48, 1130.53); 0.55358 % (at most 2.5), 6.64 mV at u_map2.u_macro (2462, 1884.35)
