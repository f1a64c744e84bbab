ssr_chip placed timing: strobes, port registers and the restore path
=====================================================================

The top was rebuilt from the RTL in which tmr_restore registers each copy's state word (run
``ssr_chip_rebuild``). The state-port loop is gone, and the early sign-off run no longer cuts any arc. What
failed then were the forwarded NAND and playback outputs, 36 endpoints::

  Startpoint: u_seq1.dq_oe_q$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: nand1_dq[7] (output port clocked by nand1_we_n)
     0.000   20.000   clock network delay (ideal)
            -7.162   slack (VIOLATED)

Diagnosis
---------

Before the tree the forwarded clocks were ideal, so the toggle register and pad of each strobe (about
5 ns into 10 pF) were missing from the capture side. Once that latency was counted the outputs still missed
by several nanoseconds, because the registers behind the pads were not beside them. u_pb's registers sat in band D,
1,000 um below the north pads, and u_seq1's DQ registers 1,000 um west of channel 1's pads. ``pb_clk``'s own
toggle register reached its pad through six slew buffers (3.5 ns). The test gate of each DQ output enable
(a NAND2 and an inverter) was placed at the end of the pad group, so the enable crossed the group twice.

With the outputs fixed, ``u_ftl2/state_load`` missed by 0.9 ns. Repair had it at -0.23 ns, and
legalization then moved repair buffers that had landed over macros by up to 454 um. The ftl_ctrl budget for
``state_load`` was also 1 ns short of what the top needs (see ``ftl_ctrl_state_budgets.rst``).

Fixes
-----

================================  ============================================================================
File                              Change
================================  ============================================================================
``flow/forwarded_clocks.tcl``     Before the tree, each forwarded clock gets the arrival through its toggle
                                  register and pad as source latency, at the slow corner for setup and at the
                                  fast corner for the hold figure.
``flow/global_place.tcl``         The registers that launch into an output pad, the gates between them and
                                  the pad, and the registers that capture an input pad are held beside their
                                  pads through global placement. A cell that serves several pads goes to their
                                  mean. Where a macro, keep-out or channel covers the spot, it moves inwards
                                  past it, so the north ports' registers stand in band T below row A.
``flow/detail_place.tcl``         A second setup repair on the legal placement, then legalization again.
``flow/scan_swap.tcl``            The scan enable pins take the core side of the scan_en pad, not the bond
                                  side. The enable net now gets a buffer tree.
``flow/ssr_chip_floorplan.tcl``   A soft blockage over the 80 um channel between the state macros, which
                                  carries u_ftl1's table nets to band T.
================================  ============================================================================

Results
-------

Slow corner, 5 % derates, specified uncertainty, scan flops, placement parasitics, ideal core clock.

===============================  =========  ==========  =========  =========  =========
Step                             Func WNS   Func TNS    Shift WNS  Hold       Cells
===============================  =========  ==========  =========  =========  =========
``ssr_chip_rebuild``             -7.162     -172.243    -0.659     -0.716     36,291
port registers held              -2.221     -13.168     0.436
their test gates held            -0.252     -0.664      -0.243
new ftl_ctrl views               -0.918     -1.662      -0.086
second repair                    +0.253     0.000       0.166
scan enable from the pad core    +0.388     0.000       0.811
resynthesis, channel blockage    -0.164     -1.101      0.444      -1.368     36,612
===============================  =========  ==========  =========  =========  =========

mbist equals func in every row. The last row is run ``ssr_chip_port_registers``: 54 % utilization of the
core, overflow 0.098, chains of 1,825, 1,824 and 1,824 flops, copies 803 um apart, and the floorplan check
and the redundancy check both pass. The remaining misses are the eight ``nand1_dq`` outputs, whose enable
register drives all eight pad enables.

The same flow on later RTL (commit 63aa543, with edits to the page-buffer hub still open in the work tree)
gave func and mbist -0.070 ns (TNS -0.348 ns), shift +0.163 ns, hold -1.479 ns, 36,638 cells, 54.2 %
utilization, overflow 0.0996 and three chains of 1,825 flops. ``ssr_chip_placed.png`` shows that
placement. The figures above and below are from ``ssr_chip_port_registers``.

Lookup and macro paths
----------------------

Worst slack of each stage in mode func, from ``report_checks`` on the final placement.

=====================================================  =========  ============================================
Stage                                                  Slack ns   Worst path
=====================================================  =========  ============================================
E0 to E1, copies through the voter to input registers  1.929      ``u_ftl0/tbl_valid`` to ``u_map0.men_q``
E1 to E2, input registers to the macro pins            7.017      ``u_map3.ren_q`` to ``A_REN``
E2 to E3, table macro read to its dout register        1.027      ``u_state1`` ``A_DOUT[61]``
E3 to E4, dout through correction to ``rsp_*_copyK``   1.166      ``u_map0.dout[47]`` to ``rsp_data_copy0[1]``
E4 to E5, result registers to the copies               6.692      ``rsp_flags_copy2[1]`` to ``u_ftl2``
page-buffer read to its dout register                  1.534      ``u_pbuf0a`` ``A_DOUT[16]``
page-buffer dout into the correction write-back        3.671      ``u_pbuf0a.dout[7]`` to ``u_pbuf0a.din_q[7]``
=====================================================  =========  ============================================

The macro reads are 1.23, 1.67, 1.63 and 1.28 ns for u_map0 to u_map3, 1.65 and 1.03 ns for the state
macros, and 1.53, 2.15, 2.34 and 2.51 ns for the page buffers. The planned early macro clock (about 1.1 ns)
will add to the reads and take from E1 to E2.

Not checked
-----------

Hold is not repaired before the tree. It reads -1.37 ns on the DQ and playback outputs at the fast corner,
where data launched on the edge that raises the strobe is held against that edge, and about -0.7 ns at the
macros' A_DIN, which the early macro clock is planned to cover. The shift result depends on the reset
distribution: in test mode ``rst_n`` reaches every reset pin through the synchronizers' test muxes within a
10 ns bound, and the flow repairs in func only, where that net is buffered as a chain. Shift read between
-1.03 and +0.81 ns over these runs. No clock tree, routing or extraction was run.
