ssr_chip scan capture timing
============================

None of the sign-off modes times the scan capture cycle: func and mbist hold ``test_mode`` low, and shift holds
``scan_en`` high. ``make capture-timing`` times it flat, in the same OpenSTA sessions as ``make flat-timing``
(each copy of ``ftl_ctrl`` by its own netlist and parasitics), with ``constraints/ssr_chip/capture.sdc``:
``test_mode`` high and ``scan_en`` low, so that every domain runs on ``clk`` through its test clock multiplexer and the
flops take their functional data, ``clk`` at the shift period of 40 ns, the ports at 40% of it against ``clk`` as in
shift, and the asynchronous inputs' bounds. ``A_BIST_EN`` is left free, so both of the macros' ports are timed.

How it was run
--------------

``make capture-timing capture-timing-fails`` at commit ``9ef873d``, in a worktree whose build folder reads the
layouts, netlists and parasitics of the release 1.0 build (clean checkout of ``4627b0c``), with those four
parasitics files held as up to date (``make -o``) so that nothing else was rebuilt. Two minutes and 21 seconds, one
session a corner.

Results
-------

=======  ==============  =============  ===============  ==============  ==============
Corner   Setup (ns)      Hold (ns)      Setup across     Hold across     Unannotated
                                        the copies       the copies      drivers
=======  ==============  =============  ===============  ==============  ==============
slow     +0.985          +0.240         +4.392           +0.596          0
fast     +3.858          +0.107         +7.708           +0.210          0
=======  ==============  =============  ===============  ==============  ==============

No endpoint fails. The worst setup path is ``u_regs.irq`` to the ``irq`` port under its 4 ns bound, as in shift;
within ``clk``'s own group the worst is ``scan_in[2]`` to the falling-edge register ``u_spi.spi_miso`` (+4.668 ns
slow). The worst hold paths are the register-to-macro paths that also bind in func: ``u_pbuf0b.din_q[0]`` to its
macro at the slow corner and ``u_map3.din_q[8]`` to its macro at the fast one. The former crossings between
``rec_clk``, ``spi_sck`` and ``clk``, which run on one clock in test mode, are timed too and are no worse than these.

``make capture-timing-fails`` times the fast corner with u_ftl1's early cell delays at 1% of their value
(``tests/cases/capture_timing_bad.tcl``), and the check fails as it must::

    flat timing failed: hold slack -0.250 ns is negative at scan_lockup_1_1/D

Not covered
-----------

* Capture at speed: only the 40 ns shift period was timed, so a test that pulses ``clk`` at 10 ns for capture has no
  setup figure here. Hold does not depend on the period.
* Sign-off's own checks in this mode (slew, capacitance, clocks), since it is not a sign-off mode, and the typical
  corner.
