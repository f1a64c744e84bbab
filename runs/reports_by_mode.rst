Sign-off reports by level and mode
==================================

Written by ``scripts/mode_reports.py`` (``make mode-reports``) from the sign-off runs ``ftl_ctrl`` (SIGNOFF PASS, sign-off 1.6d), ``ssr_chip`` (SIGNOFF FAIL, sign-off 1.6d), ``ssr_chip_mbist`` (SIGNOFF PARTIAL, sign-off 1.6d) of commit ``1a2c0d6``.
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
     - 0.662
     - output setup
     - ``state_load`` to ``state_word[26]``
     - 1581
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - fast_1p32V_m40C
     - 0.074
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1581
     - 0
     - 0.000
   * - ftl_ctrl
     - func
     - hold
     - slow_1p08V_125C
     - 0.279
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1581
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - setup
     - slow_1p08V_125C
     - 9.662
     - output setup
     - ``state_load`` to ``state_word[26]``
     - 1581
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.074
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1581
     - 0
     - 0.000
   * - ftl_ctrl
     - shift
     - hold
     - slow_1p08V_125C
     - 0.279
     - hold
     - ``scan_in`` to ``state_q[43]$_DFFE_PN0P_/SCD``
     - 1581
     - 0
     - 0.000
   * - ssr_chip
     - func
     - setup
     - slow_1p08V_125C
     - 0.489
     - output setup
     - ``u_seq1.dq_oe_q[0]$_DFFE_PP0P_/Q`` to ``nand1_dq[0]``
     - 15395
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - fast_1p32V_m40C
     - 0.124
     - hold
     - ``u_spi.held_wdata[24]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - func
     - hold
     - slow_1p08V_125C
     - 0.316
     - hold
     - ``u_map2.din_q[7]$_DFF_P_/Q`` to ``u_map2.u_macro/A_DIN[7]``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - setup
     - slow_1p08V_125C
     - 0.489
     - output setup
     - ``u_seq1.dq_oe_q[0]$_DFFE_PP0P_/Q`` to ``nand1_dq[0]``
     - 15395
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - fast_1p32V_m40C
     - 0.124
     - hold
     - ``u_spi.held_wdata[24]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - mbist
     - hold
     - slow_1p08V_125C
     - 0.316
     - hold
     - ``u_map2.din_q[7]$_DFF_P_/Q`` to ``u_map2.u_macro/A_DIN[7]``
     - 15214
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - setup
     - slow_1p08V_125C
     - 0.982
     - setup
     - ``u_regs.irq$_DFF_PP0_/Q`` to ``irq``
     - 12977
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - fast_1p32V_m40C
     - 0.124
     - hold
     - ``u_spi.held_wdata[24]$_DFFE_PP_/Q`` to ``scan_lockup_1_3/D``
     - 12972
     - 0
     - 0.000
   * - ssr_chip
     - shift
     - hold
     - slow_1p08V_125C
     - 0.316
     - hold
     - ``u_map2.din_q[7]$_DFF_P_/Q`` to ``u_map2.u_macro/A_DIN[7]``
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
     - 2.645 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 2.64
     - 2.15
     - 0.49
     - 0.001
     - 0.00
     - 0.00
     - 0.019333 % (at most 0.5), 0.232 mV at state_q[190]$_DFF_PN0_ (11.467, 212.171); 0.017917 % (at most 0.5), 0.215 mV at ch_page[8]$_DFF_PN0_ (445.383, 48.837)
   * - ssr_chip
     - 73.39 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
     - 73.39
     - 35.89
     - 29.55
     - 0.016
     - 8.46
     - 31.42
     - 0.18042 % (at most 2.5), 2.16 mV at clkbuf_4_0__f_macro_clock14823 (1196.4, 706.352); 0.1915 % (at most 2.5), 2.3 mV at clkbuf_leaf_346__01295_ (2059.44, 1519.95)
   * - ssr_chip_mbist
     - 111.9 mW on the run +test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2, mode mbist, corner typ_1p20V_25C
     - 111.86
     - 96.54
     - 7.37
     - 0.015
     - 76.65
     - 0.02
     - 0.39358 % (at most 2.5), 4.72 mV at clkbuf_5_4_0__01295_ (1684.08, 1568.19); 0.55608 % (at most 2.5), 6.67 mV at u_map2.u_macro (2462, 1884.35)
