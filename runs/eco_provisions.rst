ECO provisions of release 1.1
=============================

Release 1.0 (``4627b0c``) has no spare cells, and its ``ID`` register is a constant that synthesis folds into the
register read multiplexer. Any logic fix to it after tape-out, and any new revision number, would need new base
layers and so a full mask set. A recorder for flight is normally revised on metal and via layers alone, so release
1.1 takes these provisions while its base layers change anyway. This is a change after RTL freeze (``e6ee40f``), and
this finding is its reason.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``a5c2db3``
     - Synthesis keeps the kit tie cells that the RTL instantiates.
   * - ``70cdd3f``
     - RTL: ``ID`` is split into the device code 0x53_5352, the base revision (1) and a metal revision of four bits,
       each the output of a tie cell behind the new wrapper ``metal_tie``. Release 1.1 reads 0x5353_5210, release 1.0
       read 0x5353_5201. The bench checks each field on its own.
   * - ``d56f579``
     - A spare stage after the scan stitch at both levels: 4 clusters (56 spares) in ``ftl_ctrl`` and 42 clusters
       (588 spares) at the top, each spare on a tie of its own, and a tie of the other value beside each metal
       revision tie. The specification gives the mix, the count and the distances.
   * - ``76ed124``
     - Via resistance from the technology LEF in estimates and extraction, and a second routed repair round.
   * - ``f0bdfc7``
     - ``rst_n`` held high in shift, each partition's segment first on its scan chain, the two crossing entries that
       named the removed paths deleted, ``make boundary-timing`` among the own checks.
   * - ``7f61ad7``, ``b219e1f``
     - The metal-only ECO stage and its sign-off configuration (run record *ECO trial*).

What the first builds found
---------------------------

The clock tree stage of the top stopped at its first run with spares (``invalid command name "NULL"``). It follows
buffers from each reset net to count reset pins, and a spare buffer's output is open. The stage now skips an open
output.

Sign-off of the first top with spares failed ``electrical`` on one pin in every mode at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer15155/A 2.626 ns (at most 2.507)

The net ``net14590`` runs 905 um from an ``sg13g2_inv_2`` to a buffer before ``u_ftl2``. Sign-off's parasitics gave it
4.0 kOhm, the flow's own 1.7 kOhm, with about the same capacitance (0.455 pF against 0.496 pF), so the routed repair
had seen no fault. The platform's RC settings store each via's resistance as 2 Ohm (0.4 Ohm for TopVia1), a tenth of
the technology LEF's cut resistance, which sign-off extracts with. The flow now sets the LEF's values after the
platform's, and both levels were rebuilt. The second build's sign-off found no slew or capacitance fault but the DQ
load. A second routed repair round on fresh parasitics, added at the same time, took one more net that the first
round's wiring had left over its limit.

Before and after
----------------

The figures of release 1.0 are its release run's. Those of 1.1 are sign-off runs of both levels built from the flow of
``f0bdfc7`` (``--record`` for the top, whole runs otherwise), before the release run.

==============================  ================  ================
Figure                          Release 1.0       Release 1.1
==============================  ================  ================
Top cells at synthesis          29,471            29,460
Top placed cells                40,024            42,238
Top cell area                   0.689 mm2         0.714 mm2
Top setup, slow corner          +0.655 ns         +0.742 ns
Top hold                        +0.094 ns         +0.118 ns
Top power, typical (estimate)   72.4 mW           73.6 mW
Top wire length                 5.46 m            5.66 m
``ftl_ctrl`` cell area          60,133 um2        61,481 um2
``ftl_ctrl`` setup, slow        +0.558 ns         +0.578 ns
``ftl_ctrl`` hold, fast         +0.070 ns         +0.071 ns
==============================  ================  ================

The top's timed endpoints fell from 46,200 to 43,792 and its excepted endpoints from 5,700 to 878, because case
analysis on ``rst_n`` in shift leaves the reset's recovery and removal checks out of that mode. The capture cycle
still times them (``make capture-timing``).
