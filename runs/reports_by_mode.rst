Sign-off reports by level and mode
==================================

Written by ``scripts/mode_reports.py`` (``make mode-reports``) from the sign-off runs ``ftl_ctrl`` (SIGNOFF PASS, sign-off 1.6d), ``ssr_chip`` (SIGNOFF FAIL, sign-off 1.6d), ``ssr_chip_mbist`` (SIGNOFF PARTIAL, sign-off 1.6d) of commit ``ff99800``.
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
     - 0.742
     - setup
     - ``u_ftl2/busy`` to ``u_regs.host_valid[2]$_DFF_PP0_/D``
     - 15550
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - fast_1p32V_m40C
     - 0.118
     - hold
     - ``u_spi.held_wdata[16]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 15369
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - slow_1p08V_125C
     - 0.253
     - hold
     - ``u_map3.din_q[2]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[2]``
     - 15369
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - setup
     - slow_1p08V_125C
     - 0.742
     - setup
     - ``u_ftl2/busy`` to ``u_regs.host_valid[2]$_DFF_PP0_/D``
     - 15550
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - fast_1p32V_m40C
     - 0.118
     - hold
     - ``u_spi.held_wdata[16]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 15369
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - slow_1p08V_125C
     - 0.253
     - hold
     - ``u_map3.din_q[2]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[2]``
     - 15369
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - setup
     - slow_1p08V_125C
     - 0.974
     - setup
     - ``u_regs.irq$_DFF_PP0_/Q`` to ``irq``
     - 12978
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.118
     - hold
     - ``u_spi.held_wdata[16]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 12973
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - slow_1p08V_125C
     - 0.253
     - hold
     - ``u_map3.din_q[2]$_DFF_P_/Q`` to ``u_map3.u_macro/A_DIN[2]``
     - 12973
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
     - 73.63 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 73.63
     - 35.95
     - 29.68
     - 0.016
     - 8.50
     - 31.43
     - 0.16942 % (at most 2.5), 2.03 mV at clkbuf_4_0__f_macro_clock15320 (1196.4, 706.352); 0.19658 % (at most 2.5), 2.36 mV at clkbuf_2_0_0__01295_ (1994.16, 1134.39)
   * - ssr_chip_mbist
     - 112.1 mW on the run +test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2, mode mbist, corner typ_1p20V_25C
     - 112.13
     - 96.64
     - 7.49
     - 0.015
     - 76.70
     - 0.02
     - 0.39742 % (at most 2.5), 4.77 mV at _31323_ (1470.83, 1568.37); 0.5545 % (at most 2.5), 6.65 mV at u_map2.u_macro (2462, 1884.35)
