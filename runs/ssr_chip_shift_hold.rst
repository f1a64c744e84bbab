ssr_chip shift hold, DQ capture and the routed repair
=====================================================

Sign-off judges a pad's port delays against the clock at its pin. The scan inputs in func and mbist, and the idle
functional ports in shift, had been counted from the registers' mean clock arrival, so sign-off read them
2.95 ns late (``[2.975, 6.975]`` and ``[2.953, 18.95]`` ns against 0 and 40 % of the period). Counted from the pin
(commit ``e6ee40f``), every such input must meet hold with no margin outside the chip.

DQ inputs against the read path
-------------------------------

The next layout missed setup in func and mbist at the slow corner::

    setup/func/slow_1p08V_125C: -2.55 ns, nand0_dq[0] to u_seq0.rx_byte[0]$_DFFE_PP0P_/D; 16 of 12962 endpoints miss

Each DQ input carried ten delay cells, about 6 ns at the slow corner. The repair had read the shift constraints
over the functional ones in one session, which left the forwarded strobes in force. In a session with the shift
constraints alone (the new stage ``flow/ssr_chip_shift_hold.tcl``) the worst hold was still -2.56 ns and 313
delay cells went in, and the DQ read path missed setup by 2.85 ns on the extracted parasitics. The cause is
plain in the shift-mode hold path: the DQ input reaches the capture register's data pin 0.2 ns after the pad at
the fast corner, while the clock reaches the register 2.1 ns after its own pad. The fast corner needs about 1.9 ns
of delay, which is 4.8 ns at the slow corner, and the read path, two core cycles from the falling RE# edge, has
about 3.5 ns to spare there.

While shifting, the capture register takes its scan input, so the path is not real, but the scan flop's Liberty
has no condition on its data pin's checks. The sequencer now holds the DQ inputs at zero ahead of the capture
register while ``test_mode`` is 1, so case analysis removes the path in shift, and scan capture never reads the
pads.

Routed loads and slews
----------------------

The same partial sign-off found loads over the 300 fF limit on four repair buffers (up to 341 fF, 40 % over their
global-route estimates) and 2.84 ns of slew on two pins of one long net. An ECO stage (``flow/ssr_chip_eco.tcl``)
now follows detailed routing. It reads each corner's parasitics, extracted in a session of its own because
extraction drops the router's patches, repairs loads and slews with a 10 % margin and hold, and routes again only
the nets of cells that were added, resized or moved.

Results
-------

=============================  =============================  ======================================
Figure                         Before                         After (working tree of ``94d0fa7``)
=============================  =============================  ======================================
shift hold repair, worst       -2.56 ns, 313 delay cells      -0.55 ns, 220 delay cells
setup, func and mbist, slow    -2.55 ns (16 endpoints)        +0.645 ns
hold, every mode, fast         +0.088 ns                      +0.098 ns
ECO stage                                                     12 loads and 5 slews repaired, 13 cells
                                                              resized, 10 buffers and 75 hold buffers
                                                              added, 181 nets routed again, 0 faults
capacitance, besides DQ pads   4 pins over                    none
slew                           2 pins over                    none
routing rules                  2 Metal1 markers               passes
=============================  =============================  ======================================

The figures after are from the partial sign-off ``top_quick2`` on the routed top built by the flow of commit
``94d0fa7``. The router's own timer reads the SPI and port paths worse than sign-off does (``spi_miso`` -1.18 ns
against +2.22), because it times the pad nets with 1.5 pF of bond pad metal; sign-off and the project's flat
timing time those nets on their pins.
