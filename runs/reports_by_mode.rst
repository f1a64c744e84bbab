Sign-off reports by level and mode
==================================

Written by ``scripts/mode_reports.py`` (``make mode-reports``) from the sign-off runs ``ftl_ctrl`` (SIGNOFF PASS, sign-off 1.6d), ``ssr_chip`` (SIGNOFF FAIL, sign-off 1.6d), ``ssr_chip_mbist`` (SIGNOFF PARTIAL, sign-off 1.6d) of commit ``fe7c48e``.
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
     - 0.578
     - output setup
     - ``state_load`` to ``state_word[17]``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - fast_1p32V_m40C
     - 0.071
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - slow_1p08V_125C
     - 0.273
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - setup
     - slow_1p08V_125C
     - 9.578
     - output setup
     - ``state_load`` to ``state_word[17]``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.071
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - slow_1p08V_125C
     - 0.273
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1577
     - 0
     - 0.000
   * - ssr_chip
     - func
     - setup
     - slow_1p08V_125C
     - 0.639
     - setup
     - ``u_kes.state[0]$_DFFE_PP0P_/Q`` to ``u_kes.operand_b2[7]$_DFFE_PP_/D``
     - 15395
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - fast_1p32V_m40C
     - 0.128
     - hold
     - ``u_syn1.syn[25]$_DFFE_PP_/Q`` to ``u_syn1.syn[6]$_DFFE_PP_/SCD``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - slow_1p08V_125C
     - 0.370
     - hold
     - ``u_seq1.write_ptr$_DFFE_PP0P_/Q`` to ``u_seq1.entry_op[2]$_DFFE_PP0P_/SCD``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - setup
     - slow_1p08V_125C
     - 0.639
     - setup
     - ``u_kes.state[0]$_DFFE_PP0P_/Q`` to ``u_kes.operand_b2[7]$_DFFE_PP_/D``
     - 15395
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - fast_1p32V_m40C
     - 0.128
     - hold
     - ``u_syn1.syn[25]$_DFFE_PP_/Q`` to ``u_syn1.syn[6]$_DFFE_PP_/SCD``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - slow_1p08V_125C
     - 0.370
     - hold
     - ``u_seq1.write_ptr$_DFFE_PP0P_/Q`` to ``u_seq1.entry_op[2]$_DFFE_PP0P_/SCD``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - setup
     - slow_1p08V_125C
     - 0.977
     - setup
     - ``u_regs.irq$_DFF_PP0_/Q`` to ``irq``
     - 12977
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.128
     - hold
     - ``u_syn1.syn[25]$_DFFE_PP_/Q`` to ``u_syn1.syn[6]$_DFFE_PP_/SCD``
     - 12972
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - slow_1p08V_125C
     - 0.370
     - hold
     - ``u_seq1.write_ptr$_DFFE_PP0P_/Q`` to ``u_seq1.entry_op[2]$_DFFE_PP0P_/SCD``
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
     - 2.66 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 2.66
     - 2.18
     - 0.48
     - 0.001
     - 0.00
     - 0.00
     - 0.018333 % (at most 0.5), 0.22 mV at state_q[40]$_DFFE_PN0P_ (12.427, 14.628); 0.01775 % (at most 0.5), 0.213 mV at ch_block[0]$_DFF_PN0_ (447.783, 33.717)
   * - ssr_chip
     - 74.19 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 74.19
     - 36.53
     - 29.67
     - 0.016
     - 8.50
     - 31.42
     - 0.18542 % (at most 2.5), 2.22 mV at clkbuf_4_0__f_macro_clock15075 (1196.4, 706.352); 0.19925 % (at most 2.5), 2.39 mV at clkbuf_2_0_0__01295_ (2061.36, 831.989)
   * - ssr_chip_mbist
     - 112.5 mW on the run +test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2, mode mbist, corner typ_1p20V_25C
     - 112.45
     - 97.11
     - 7.34
     - 0.015
     - 76.70
     - 0.02
     - 0.39317 % (at most 2.5), 4.72 mV at clkbuf_8_43_0__01295_ (1326.96, 1568.19); 0.5535 % (at most 2.5), 6.64 mV at u_map2.u_macro (2462, 1884.35)
