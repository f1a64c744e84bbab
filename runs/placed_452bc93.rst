Placed timing of both levels at commit 452bc93
==============================================

Both levels were built from a clean clone of commit 452bc93 with ``make THREADS=8 ftl-timing chip-timing``, which
synthesizes, floorplans, swaps in scan flops, builds the grid, places, stitches the chains and legalizes with repair
(``ftl_ctrl`` also through its routed views, which the top reads). Timing is at the slow corner with 5% derates on
cells and nets, the specified uncertainty, placement parasitics and scan flops, before any clock tree: the core clock
is ideal and the forwarded strobes carry their estimated register and pad latency. The run took 1 minute 36 seconds.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells placed
     - Utilization
   * - ``ftl_ctrl``
     - func
     - +0.554
     - 0
     - +0.049
     - 3,265
     - 55%
   * - ``ftl_ctrl``
     - shift
     - +9.554
     - 0
     - +0.049
     - 3,265
     - 55%
   * - ``ssr_chip``
     - func
     - +0.301
     - 0
     - -0.686
     - 37,298
     - 54%
   * - ``ssr_chip``
     - mbist
     - +0.301
     - 0
     - -0.686
     - 37,298
     - 54%
   * - ``ssr_chip``
     - shift
     - +0.976
     - 0
     - -0.686
     - 37,298
     - 54%

Synthesis gave 29,241 cells at the top (pads and macros aside) and 2,839 in ``ftl_ctrl``, so 37,758 for the chip.
Global placement of the top ended at an overflow of 0.099. The chains hold 1,830, 1,830 and 1,829 of the top's flops,
each with one controller copy's 473 and with 1, 3 and 4 lockup latches. Hold is not repaired before the clock tree,
and its figure at the top is the fast corner's on the macro data inputs and the strobed outputs, which the tree's early
macro clocks and the outputs' hold exception address (see ``ssr_chip_clock_tree.rst``).

The lookup and macro paths, worst slack of each stage in func, read with the same placement parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
     - Worst path
   * - E0 to E1, copies through the voter to the input registers
     - 2.340
     - ``u_ftl2/tbl_table`` to ``u_map3.men_q``
   * - E1 to E2, input registers to the macro pins
     - 8.468
     - ``u_map3.ren_q`` to ``A_REN``
   * - E2 to E3, table macro read into its output register
     - 1.156
     - ``u_state1`` ``A_DOUT[61]``
   * - E3 to E4, output register through correction to the result registers
     - 1.793
     - ``u_map3.dout[11]`` to ``u_tables.rsp_data_copy2[5]``
   * - E4 to E5, result registers to the copies
     - 7.030
     - ``u_tables.rsp_data_copy2[23]`` to ``u_ftl2/tbl_rsp_data[23]``
   * - Page-buffer read into its output register
     - 1.586
     - ``u_pbuf1b`` ``A_DOUT[46]``
   * - Page-buffer output into the correction write-back
     - 3.761
     - ``u_pbuf0a.dout[2]`` to ``u_pbuf0a.din_q[2]``

The macro reads are the tightest paths of the lookup, as planned. The clock tree later moves the macro clocks about
1.1 ns ahead of their registers, which adds to the reads and takes from E1 to E2.
