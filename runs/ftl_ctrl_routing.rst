ftl_ctrl clock tree, routing and sign-off
=========================================

The partition was taken from its detailed placement (run ``ftl_ctrl_budgets``) through the clock tree,
global and detailed routing, fill and GDS, and its views for the top were written from the routed database.
Two runs decided the flow. ``ftl_ctrl_routed_first`` routed the placement as it stood, and
``ftl_ctrl_port_buffers`` added a buffer at every port after the sign-off of the first run failed on them.
``ftl_ctrl_word_select`` is the same flow rebuilt by make from the RTL revision that selects the state
words one at a time, and is the layout handed to the top.

Stages
------

=====================  ===========================================================================
Stage                  Settings
=====================  ===========================================================================
Clock tree             clusters of at most 8 clock pins, skew bound 0.1 ns, then the SDC read again
                       with the tree built, repair of setup (margin 0.05 ns) and hold (margin 0.05 ns)
Global route           Metal2 to Metal4, capacity cut by 0.65 on Metal2 and 0.15 on Metal3 and Metal4,
                       repair, antenna diodes with a ratio margin of 30 %
Detailed route         Metal1 to Metal4
Finish                 fill cells without decap, database, DEF and netlist, then extraction
GDS                    KLayout, with the kit's cells and the pin shapes as drawn metal
Views                  Liberty for slow, typ and fast, each in a session of its own from
                       ``constraints/ftl_ctrl/views.sdc``, and the LEF abstract from the slow session
=====================  ===========================================================================

Metal3 keeps most of its capacity because it carries all horizontal signal wire, with Metal5 taken by the
grid. In ``ftl_ctrl_routed_first`` global routing began with 467 tracks of overflow and converged to none
in six rounds.

Port buffers
------------

The sign-off of ``ftl_ctrl_routed_first`` failed ``electrical``::

  fail port_buffers: 278 ports meet logic with no buffer or pad between: busy, ch_block[0], ...

Every port went straight to a gate or a register, and ``scan_out`` shared its net with ``tbl_data[22]``.
The clock-tree stage now buffers every input and output port before the tree is built. It runs after the
scan stitch, so the scan ports get their buffers too. It added 146 input and 209 output buffers and cost the
``state_load`` to ``state_word`` feed-through 0.23 ns of its slack.

Results
-------

Stage figures come from the flow's own reports with the layout constraints (``scan_en`` free), both corners
loaded, placement or global-route estimates up to the detailed route and extraction after it. Sign-off
figures are per mode, the worst setup at the slow corner and the worst hold at the fast one.

=========================  ==============  ======  ======  =======  ========  ===  ========
Run                        Stage           WNS ns  TNS ns  Hold ns  Overflow  DRC  Area um2
=========================  ==============  ======  ======  =======  ========  ===  ========
``ftl_ctrl_routed_first``  clock tree      +0.675  0.000   +0.053                  57,132
``ftl_ctrl_routed_first``  global route    +0.499  0.000   +0.053   0              57,469
``ftl_ctrl_routed_first``  detailed route                                     0
``ftl_ctrl_routed_first``  final           +0.607  0.000   +0.052             0    57,469
``ftl_ctrl_routed_first``  sign-off func   +0.766  0.000   +0.070             0    57,469
``ftl_ctrl_port_buffers``  clock tree      +0.404  0.000   +0.051                  59,227
``ftl_ctrl_port_buffers``  global route    +0.294  0.000   +0.060   0              59,942
``ftl_ctrl_port_buffers``  detailed route                                     0
``ftl_ctrl_port_buffers``  final           +0.397  0.000   +0.066             0    59,942
``ftl_ctrl_port_buffers``  sign-off func   +0.536  0.000   +0.084             0    59,942
``ftl_ctrl_port_buffers``  sign-off shift  +9.536  0.000   +0.084             0    59,942
``ftl_ctrl_word_select``   clock tree      +0.363  0.000   +0.051                  59,529
``ftl_ctrl_word_select``   global route    +0.317  0.000   +0.059   0              60,133
``ftl_ctrl_word_select``   detailed route                                     0
``ftl_ctrl_word_select``   final           +0.422  0.000   +0.059             0    60,133
``ftl_ctrl_word_select``   sign-off func   +0.558  0.000   +0.070             0    60,133
``ftl_ctrl_word_select``   sign-off shift  +9.558  0.000   +0.070             0    60,133
=========================  ==============  ======  ======  =======  ========  ===  ========

In ``ftl_ctrl_word_select`` the tree has 73 buffers on four levels under 473 clock pins, and its own skew is
16 ps by the tree builder. Sign-off reads a mean insertion delay of 0.568 ns at the slow corner, 0.360 ns
at the typical one and 0.244 ns at the fast one, a clock skew of 0.018 ns and a largest clock slew of 51 ps.
Global routing converged from 463 tracks of overflow to none, antenna repair found nothing to mend, and
the detailed route ended with no violation. Sign-off found no antenna, routing, DRC or LVS fault. The
worst setup path is ``state_load`` to ``state_word[30]`` at the slow corner, and the worst hold path
``scan_in`` to the first scan register at the fast corner.

=================  =========  =====================================================
Stage              Wall time  Note
=================  =========  =====================================================
Clock tree         3 s        with port buffers, repair and legalization
Global route       2 s        with repair and antenna diodes
Detailed route     12 s       8 threads
Finish             1 s
GDS                6 s
Views              3 s        three sessions
Sign-off           12 min     ``-j 8``, most of it in the mutants and coverage runs
=================  =========  =====================================================

The stricter copy of the kit's antenna deck that ``signoff help closing`` gives found no violation in
``build/ftl_ctrl/final.gds`` (one and a half minutes).

The function checks of the first run failed on the chip bench as it stood then. That bench failed from
random starts with every module as RTL too, so none of it came from the partition's netlists. With the
bench committed since, the bench and both gate simulations pass.

Sign-off of ``ftl_ctrl_word_select`` is OPEN. Three checks fail, each with a row in ``signoff/pending``,
and none of them on the layout.

============================  ===============================================================
Item                          Figure
============================  ===============================================================
structure: unread_input       11 inputs unread, each behind a lint waiver in the RTL
coverage: branches            87.0 % against 90 %, the erase command and the rebase unreached
mutants: all                  22 of 30 caught (73.3 %) against 85 %, 3 more proved equivalent
============================  ===============================================================

Not run
-------

The views were written from the flow's nominal extraction at each corner, while sign-off scales the
capacitance by 1.12 and 0.88 at the slow and fast corners. No flat timing with the top was run, and metal
density was not checked.
