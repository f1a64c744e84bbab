ssr_chip boundary timing, views against flat
============================================

Sign-off times the top with each of the three copies of ``ftl_ctrl`` (``u_ftl0``, ``u_ftl1``, ``u_ftl2``) as the
partition's Liberty view of the corner. Flat timing reads the partition's own routed netlist and parasitics in
their place. This record compares the two at every pin of every copy.

How it was run
--------------

The check is ``scripts/boundary_timing.tcl`` at commit ``f4b015e``, which ``make boundary-timing`` runs. It was run
by hand with the environment that the Makefile gives, on the clean build of the layouts of commit ``221733a``
(both levels' final netlists and the partition's views), one thread a session and two sessions at a time. The
build held no parasitics yet, because its sign-off run had not reached their extraction. They were extracted
from the build's final databases by the flow's extraction step with the Makefile's settings, each level and
corner in a session of its own, into a scratch folder that the sessions read as the build.

``make boundary-timing`` was run again at commit ``5069688`` on the same build, once its whole sign-off had written
the build's own parasitics, and gave the same table and the same six paths to the picosecond. That run named its
logs by corner alone, and the target was corrected to name them by mode and corner.

Each mode and corner takes two OpenSTA sessions with the same kit Liberty, the top's netlist and parasitics, the
mode's constraints and propagated clocks. The first times each copy by the partition's view of that corner, as
sign-off does, and the second by the copy's netlist and parasitics, as flat timing does. Each session finds the
worst path through every pin. The difference is the view's slack less the netlist's, so a positive difference is
slack that the view promises and the netlist does not give. The check lists every pin where the two differ by
more than 50 ps, and fails where the view is the more optimistic by that much.

Results
-------

Each copy has 369 pins, so every mode and check covers 1,107. Differences are in picoseconds.

======  =====  ========  =======  ======  =======  =====  =====  ======  ======  =======  ==========
Mode    Check  Compared  Untimed  Clock   Views    Under  10 to  25 to   50 to   Over     Median
                                          ahead    10     25     50      200     200
======  =====  ========  =======  ======  =======  =====  =====  ======  ======  =======  ==========
func    setup  1,068     36       3       316      893    156    17      1       1        -5
shift   setup  1,068     36       3       316      896    151    17      1       3        -5
func    hold   1,067     37       3       666      1,052  15     0       0       0        +2
shift   hold   1,065     39       3       666      1,050  15     0       0       0        +2
======  =====  ========  =======  ======  =======  =====  =====  ======  ======  =======  ==========

"Views ahead" counts the pins where the view shows more slack than the netlist. At the slow corner the views are
mostly a few picoseconds pessimistic, and at the fast corner a few picoseconds optimistic for hold, never by
more than 25 ps.

Paths over 50 ps
----------------

Six paths at four pins differ by more than 50 ps, all in setup at the slow corner. Slacks are in nanoseconds.

===============  =====  ===========  ======  ======  ==========  =============================================
Pin              Mode   Ends inside  Views   Flat    Difference  Cause
===============  =====  ===========  ======  ======  ==========  =============================================
u_ftl2/scan_in   func   state_q[43]  7.392   6.988   +0.404      latency inside the view's setup arc
u_ftl0/rst_n     shift  abort_q[0]   4.966   4.565   +0.401      latency inside the view's recovery arc
u_ftl1/rst_n     shift  abort_q[0]   4.803   4.392   +0.411      latency inside the view's recovery arc
u_ftl2/rst_n     shift  abort_q[0]   5.132   4.732   +0.400      latency inside the view's recovery arc
u_ftl1/hold      func   state_q[59]  2.224   2.293   -0.069      the view's input capacitance
u_ftl1/hold      shift  state_q[59]  32.224  32.293  -0.069      the view's input capacitance
===============  =====  ===========  ======  ======  ==========  =============================================

The four optimistic paths are timed by ``set_max_delay -ignore_clock_latency``. In shift the reset comes
straight from its pad to each copy under the asynchronous inputs' bound, and in func ``u_ftl2``'s scan input is
launched by the lockup latch ``scan_lockup_2_1`` on ``spi_sck`` under the crossing bound to ``clk``. Each ends at a
register inside the partition, which the view models as a check arc at the pin. The view's arc is counted against
the copy's clock pin, so the clock latency inside the partition is subtracted into it, and the top can ignore the
latency only up to that pin. Flat timing drops the whole latency, as the constraint asks. The view's recovery arc
at ``rst_n`` is 1.699 ns, where the netlist gives 1.782 ns from the pin to the register and 0.317 ns of recovery,
2.099 ns in all. At ``u_ftl2/scan_in`` the view's setup arc is 0.264 ns, against 0.321 ns to the register and
0.347 ns of setup. The 0.40 ns between them is the partition's clock latency to those registers, within the 0.371
to 0.462 ns that the session writing the slow view reports. The flat slack is still 4.4 ns or more, so
sign-off's verdict stands, but it reads these paths 0.40 ns better than they are, and the check fails on them.

At ``u_ftl1/hold`` the view is 69 ps pessimistic. Its pin carries 52 fF, which is the partition's 50 fF wire
from the pin to its input buffer with the buffer's pin, lumped at the pin. Flat timing sees the same wire as a
resistance and capacitance. The pin is driven by ``rebuffer13665``, an ``sg13g2_inv_1`` with a 1.58 ns input slew,
which takes 0.908 ns into the lumped load and 0.862 ns into the wire, and the path reaches the partition 61 ps
later in the view.

No path starts at a register inside the partition and differs by more than 50 ps, and no output pin does.

What was not compared
---------------------

* Mode mbist, the typical corner, hold at the slow corner and setup at the fast one.
* The clock pin ``clk`` of each copy. The view's arcs start there, but it lies on no data path of the netlist,
  so the latency of the tree inside shows only at the data pins.
* Pins untimed in both. ``tbl_rsp_data[19:14]``, ``slot_erased[3:0]`` and ``tbl_rsp_corrected`` have no load
  inside the partition, and case analysis holds ``scan_en`` in both modes, which makes 12 pins a copy. Hold
  also has no check at ``u_ftl2/scan_in`` in func or at ``rst_n`` in shift.
* Paths other than the worst one through each pin, and paths that stay inside the partition.
* Sign-off's own timing reports. They read sign-off's own extraction and Liberty, so this comparison runs both
  sides in sessions of its own, where only the partition's model differs.

The check fails on this build, on the four optimistic paths above. ``make boundary-timing-fails`` sets the late
derate of ``u_ftl1``'s view to 0.8 in place of 1.05, and the check fails there on 209 pins of ``u_ftl1`` in func at
the slow corner.

Release 1.1
-----------

The four optimistic paths are removed at their source. In shift, ``rst_n`` is now held high by case analysis, as the
tester holds it while the chains shift (a low ``rst_n`` would clear them), so no reset path reaches a partition pin
there. The reset's test-mode paths are timed in the capture cycle instead (``make capture-timing``). The scan stitch
now opens each chain with its partition's segment, straight from the scan input pad, so ``u_ftl2/scan_in`` is no
longer launched by a lockup latch on ``spi_sck``, and it has no crossing bound in func. The two crossing entries that
named these paths are gone from the sign-off configuration, and ``crossings`` passes without them.

The views also changed with the flow's via resistance, which now takes the technology LEF's cut resistance (20 Ohm for
Via1 to Via4) in place of a tenth of it, in the partition's extraction as in the top's.

``make boundary-timing`` on the layouts of release 1.1's working tree (both levels rebuilt from commit ``f0bdfc7``)
passes, and it now runs among the own checks of ``make signoff``. ``make boundary-timing-fails`` still fails on its bad
view, as it must.

======  =====  ========  =======  ======  =======  =====  =====  ======  ======  ==========
Mode    Check  Compared  Untimed  Clock   Views    Under  10 to  25 to   Over    Median
                                          ahead    10     25     50      50
======  =====  ========  =======  ======  =======  =====  =====  ======  ======  ==========
func    setup  1,068     36       3       319      890    171    7       0       -7
shift   setup  1,065     39       3       317      891    167    7       0       -7
func    hold   1,068     36       3       642      1,060  8      0       0       +4
shift   hold   1,065     39       3       642      1,057  8      0       0       +4
======  =====  ========  =======  ======  =======  =====  =====  ======  ======  ==========

Every compared pin agrees within 50 ps. ``u_ftl1/hold``, 69 ps pessimistic in release 1.0, is now within 50 ps. Mode
mbist, the typical corner, hold at the slow corner and setup at the fast one are still not compared.
