ssr_chip clock trees
====================

The stage ``flow/ssr_chip_cts.tcl`` (``make chip-cts``) builds the trees on the detailed placement and
repairs setup and hold behind them. ``scripts/check_clock_tree.tcl`` (``make chip-clock-check``) reports
the insertion delay of each tree, the skew at the port registers, the SRAMs' advance and the partitions'
balance, and fails when one misses. Figures are at the slow corner with placement parasitics unless said
otherwise.

First trees
-----------

The tree builder, left to find the clocks from their sources, built no tree behind the record and SPI
test clock muxes and gave the core clock 627 ps of skew and 575 ps of slew at one register. Given the
nets at clock pins by query, it built a tree on each, but the MBIST clock gate's 52 registers came out
1.84 ns after the rest (4.10 against 2.26 ns), since a gated net that is named gets no balance.

The SRAMs were first taken off the tree and hung on it afterwards. No tree net within 500 um of an SRAM
arrives early enough: those near the SRAMs reach 1.7 to 2.1 ns, against a register mean of 2.27 ns and a
wanted SRAM clock of 1.17 ns. A branch that the tree builder grows from the clock pad to the twenty SRAM
clock pins (A_CLK and A_BIST_CLK) reaches them in 1.83 ns, 0.56 ns ahead of the registers.

Fixes
-----

=====================================  ===========================================================
Change                                 Reason
=====================================  ===========================================================
SRAM branch from the clock pad         the SRAMs' clock stays short; the tree builder hangs each
                                       branch root on a register leaf, so the stage moves the roots
                                       back to the pad
Delay cells at the register tree root  0.56 ns of advance grows to about 1.1 ns; the stage adds
                                       them while measuring the advance as the check does
MBIST gate and test muxes on branches  each gets delay cells until its registers come level with
                                       the rest (test muxes: as the core clock reaches them in
                                       shift mode)
Scan enable and synchronized reset     placement repair had left them on chains 26 and 40 deep
rebuilt as balanced trees              (the reset 5.5 ns); the trees are kept from later repair
Hold of the forwarded outputs          see below
=====================================  ===========================================================

Forwarded outputs
-----------------

With propagated clocks hold read -3.115 ns at the slow corner on ``nand0_dq[4]``: the timer pairs data
launched on the clk edge that raises WE# with that rise, and WE# reaches its pad 9.3 ns after the edge
(Out16mA into 10 pF), against 5.9 ns for the DQ pad. nand_seq changes command, address, data and enables
only on the edge that lowers WE# or a cycle after it rose, and pb_port changes its outputs only on the
edge that lowers pb_clk. ``nand.sdc`` and ``playback.sdc`` now move those hold checks one clk cycle on
(``set_multicycle_path 1 -hold -start``), with that reason beside them. Hold repair then needed 59
buffers, where it had inserted 357 and still missed by 3.14 ns.

Results
-------

Run ``ssr_chip_tree`` (``make chip-cts``, then ``make chip-clock-check``).

============================================  =================  ================
Item                                          Slow               Fast
============================================  =================  ================
Core clock registers (5,193), insertion        2.88 to 2.97 ns    1.32 to 1.44 ns
MBIST gated registers (52)                     2.86 ns mean       1.29 ns mean
rec_clk registers (163)                        1.83 ns mean       0.85 ns mean
spi_sck registers (80)                         1.16 ns mean       0.49 ns mean
Port registers (85), widest from the mean      -0.04 ns           +0.06 ns
SRAM advance over their I/O registers          1.06 to 1.08 ns
Partitions, pin plus view against the mean     0.00 to +0.03 ns   +0.02 to +0.03 ns
============================================  =================  ================

In shift mode the record and SPI registers reach 2.73 and 2.87 ns through their test muxes, against
2.84 ns for the core registers. After the tree, setup and hold repair (hold margin 0.1 ns, 428 hold
buffers) left setup +0.17 ns and hold +0.10 ns in func, on 38,255 cells. The check failed as intended on
``tests/cases/clock_tree_bad.tcl``, which clocks u_map0 from a register leaf
(``make check-clock-tree-fails``: advance -0.11 ns, not 1.10).

The partition views are the routed ones of ftl_ctrl (insertion 0.47 to 0.48 ns at the slow corner).

Release 1.1
-----------

The routed clock check (``make chip-clock-check-routed``) fails on release 1.1's layouts, which carry the spare cells
and the flow's via resistance from the technology LEF. It misses two of its own targets, by at most 0.05 ns each, and
keeps the rest.

============================================  =================  ================
Item                                          Slow               Fast
============================================  =================  ================
MBIST gated registers (52), off the mean      -0.190 ns          -0.173 ns
``u_ftl1``, pin plus view against the mean    +0.199 ns          +0.172 ns
``u_ftl0`` and ``u_ftl2``                     +0.008 to +0.022   +0.025 to +0.036
Port registers (85), widest from the mean     -0.111 ns          -0.058 ns
SRAM advance over their I/O registers         1.109 to 1.233 ns
============================================  =================  ================

The check allows 0.15 ns. The gated branch already stood 0.23 ns early at the tree stage
(``make chip-clock-check`` on placement estimates), because the delay cells that level it come in steps of 0.21 ns
and more, and the stage adds one only where the gap is at least the step less 0.05 ns. ``u_ftl1`` met the target
there (+0.031 ns) and is 0.17 ns later after detailed routing (+0.200 ns on ``9_route``, before any routed repair).
With the platform's old via resistance the extracted gated branch meets the target and ``u_ftl1`` still misses it
(+0.184 ns), so the via resistance explains the first miss and not the second. Sign-off's own clock check passes, and
setup, hold and flat timing hold in every mode with these arrivals. Both misses stay open as listed misses of release
1.1. A finer last delay step for the gated branch and a rebalance of the partition pins on routed parasitics are the
fixes, and neither was tried in this release.

Release 1.2
-----------

The figures are those of release 1.2's release run (``fe7c48e``). The first layout of release 1.2's changes missed seven targets of the routed check: the SRAMs stood 0.903 to 0.994 ns
ahead of their registers, six of them more than 0.15 ns short of 1.10, and the MBIST gated registers 0.174 ns early.
At the tree stage the SRAMs stood 0.664 ns ahead before the delay, a 0.33 ns cell brought them to 0.985 ns, and no
cell fitted the 0.115 ns left. The stage now takes, at each step, the cell that leaves the smallest gap, with a single
buffer (about 0.15 ns) as the finest step, and stops when no cell narrows it. The tree stage then put the SRAMs
1.071 ns ahead and the gated registers 6 ps early, and the routed check passes every target:

============================================  =================  ================
Item                                          Slow               Fast
============================================  =================  ================
MBIST gated registers (52), off the mean      -0.088 ns           -0.103 ns
``u_ftl0``, ``u_ftl1``, ``u_ftl2``            +0.037 to +0.070             +0.056 to +0.057
Port registers (85), widest from the mean     -0.069 ns            -0.023 ns
SRAM advance over their I/O registers         1.001 to 1.059 ns
============================================  =================  ================

``u_ftl1``, 0.199 ns late in release 1.1, now stands within 0.07 ns. The layout around it changed with its clear
strips, and no other cause was looked for.
