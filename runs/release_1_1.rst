Release 1.1
===========

Release 1.1 of Seedeater-SSR is commit ``ff99800``. It carries the provisions for later changes on metal and via
layers alone: spare cells at both levels and a metal revision field in ``ID`` (run record *ECO provisions of release
1.1*). It is **not signed off**: the partition ``ftl_ctrl`` passes at the release bars, and
the die ``ssr_chip`` fails there on one item alone, the load on its 16 DQ pads, which ``signoff/pending`` lists as it
did for release 1.0. Of the own checks, two fail and stay as listed misses: the scan shift of
the routed netlist, on chain 2, and the routed clock check, on two of its targets. Every other own check passes, the
partition's views now agree with flat timing within 50 ps, and ``make handoff`` writes every view of both levels with
the sign-off reports by mode, as a preliminary hand-off.

How it was run
--------------

A clean clone of the repository at ``ff99800``, its ``build/`` a link to an empty folder, ran on this machine (15
cores), beside the ECO trial's build and sign-off and a few runs of seconds:

.. code-block:: sh

   make signoff THREADS=8 RELEASE=1     # 1 h 8 min, layouts of both levels included
   make handoff                         # 13 s, after it

``make signoff RELEASE=1`` synthesized, placed, routed and streamed both levels from the checkout, wrote the
partition's three timing views in a session each, ran ``signoff run --release`` on each level, the top's second power
and IR-drop run in mode mbist, and then every own check. It ended with make's error status because the top's release
run failed and two own checks failed.

==========================================  ====================================================================
Own check                                   Result
==========================================  ====================================================================
``flat-timing``, ``capture-timing``         pass: setup +0.774 ns (+0.969 ns in shift), hold +0.106 ns; capture at
                                            the shift period setup +0.969 ns, hold +0.106 ns
``boundary-timing``                         pass: every compared pin within 50 ps (new among the own checks)
``scan-shift-routed``                       FAIL on chain 2: its walking one leaves after 2,303 shifts, one more
                                            than its 2,302 flops; chains 0 and 1 pass, flash pins quiet
``scan-spare-fails``                        pass: a spare flop taken into use off the chains is reported
``xprop-routed``                            pass: 21 of 21 control outputs known from the first cycle
``check-lookup``                            pass: five edges on every path to every map and state macro
``chip-clock-check-routed``                 FAIL on two targets: MBIST gated branch -0.190 ns, ``u_ftl1`` +0.199 ns
                                            against 0.15 ns; SRAM advance 1.109 to 1.233 ns passes
``chip-floorplan-check``                    pass: utilization 54.5%, copies 803 um apart, chains 1,830, 1,830 and
                                            1,829 top flops
Every failing case (``*-fails``)            each fails as it must
Pad order, redundancy, four-state bench,    pass
kit SRAM MBIST, hand-off refusal
==========================================  ====================================================================

Chain 2's miss comes from this release's stitch order. Each chain now opens with its partition's segment, straight
from the scan input pad, which removed the optimistic boundary path at ``u_ftl2/scan_in``. In release 1.0 chain 2
opened with the inverted-clock flop ``u_spi.spi_miso``; it now follows the lockup latch behind ``u_ftl2``'s segment,
and that latch holds a stage of its own, so the chain shifts one stage longer than its flops and its output is
unknown in the shift before the walking one. The clock check's misses are described in run record *ssr_chip clock
tree*.

The layouts' databases equal those of the working builds that the ECO trial and the development sign-off runs read,
byte for byte (SHA-256 of ``build/ssr_chip/final.odb`` begins ``b61a1d8a22f5``). A first release run of commit
``e37ac23`` had failed DRC on one density window (M2Fil.h, 24.87% against 25%) and three own checks that did not yet
know the spares; ``ff99800`` fills Metal2 more densely and teaches the checks, and changes no database.

Release 1.0's commit still builds as it did: a clean clone of ``4627b0c`` ran ``make ftl-views ftl-gds chip-gds
THREADS=8`` on this machine in 13 min, and its final databases' SHA-256 begin ``effc632478e5`` (``ssr_chip``) and
``048aebc1e9dc`` (``ftl_ctrl``), as release 1.0's record gives.

Verdicts at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - What failed or was left out
   * - ``signoff run signoff/ftl_ctrl.toml --release``
     - SIGNOFF PASS, 28 checks passed
     - Not applicable: frozen, macros, rebuilt, levels, goals, faults
   * - ``signoff run signoff/ssr_chip.toml --release``
     - SIGNOFF FAIL, 30 checks passed
     - electrical: 9 of 28 items fail, the capacitance item of each mode and corner, on the same 16 DQ pads at
       10.29 pF (slow) and 10.28 pF (typical, fast) against the tables' 10 pF. Levels, goals, DRC (density
       included), LVS, antennas, equivalence, the RTL check, gate-level simulation, mutants and coverage pass.
   * - ``signoff run signoff/ssr_chip_mbist.toml --only power,ir``
     - SIGNOFF PARTIAL (power and IR alone, by design), both passed
     - 

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  electrical   19 of 28 items passed, 152 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  lvs          27 of 27 items passed, 1690 s
   SIGNOFF FAIL ssr_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Figures beside release 1.0
--------------------------

Release 1.0's figures are its release run's (run record *Release 1.0*). Those of 1.1 come from this run and its
own checks, but for the placed timing (``make ftl-timing chip-timing`` on the same placed databases) and the spare
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Page clear, eight errors a sector
     - 4,403 cycles
     - 4,403 cycles
   * - MBIST of all ten macros (estimate, behavioural SRAM models)
     - 10,249 cycles
     - 10,249 cycles
   * - Setup, slow corner, top
     - +0.655 ns (func, mbist), +0.997 ns (shift)
     - +0.742 ns (func, mbist), +0.974 ns (shift)
   * - Setup, slow corner, ``ftl_ctrl``
     - +0.558 ns (func), +9.558 ns (shift)
     - +0.578 ns (func), +9.578 ns (shift)
   * - Hold, fast corner
     - top +0.094 ns, ``ftl_ctrl`` +0.070 ns
     - top +0.118 ns, ``ftl_ctrl`` +0.071 ns
   * - Hold, slow corner
     - top +0.308 ns, ``ftl_ctrl`` +0.276 ns
     - top +0.253 ns, ``ftl_ctrl`` +0.273 ns
   * - Placed setup, ideal clocks
     - top +0.389 ns, ``ftl_ctrl`` +0.554 ns
     - top +0.128 ns, ``ftl_ctrl`` +0.575 ns
   * - Flat timing
     - setup +0.619 ns (+0.985 ns in shift), hold +0.107 ns
     - setup +0.774 ns (+0.969 ns in shift), hold +0.106 ns
   * - Partition views against flat timing
     - four pins 0.40 ns optimistic, check failing
     - every compared pin within 50 ps, check passing
   * - Top cells at synthesis, placed cells
     - 29,471; 40,024
     - 29,460; 42,238
   * - Utilization at synthesis, placement, routing
     - 51.9%, 54.2%, 55.0%
     - 51.9% (52.2% with the spares), 54.5%, 55.5%; spares 0.25% of the core
   * - Die area
     - 9.730 mm2
     - 9.730 mm2, goal met
   * - Copies apart
     - 803 um
     - 803 um
   * - Scan chains
     - 2,303, 2,303 and 2,302 flops
     - the same counts; chain 2 shifts one stage longer than its flops (listed miss); spare flops off the chains
   * - Control outputs known after reset
     - 21 of 21
     - 21 of 21
   * - Lookup
     - five edges
     - five edges on every path
   * - SRAM clock advance
     - 1.088 to 1.242 ns
     - 1.109 to 1.233 ns; the gated branch and ``u_ftl1`` miss the check's 0.15 ns (listed miss)
   * - Static IR drop, functional workload (estimate)
     - top VDD 0.171%, VSS 0.188%; ``ftl_ctrl`` 0.023%
     - top VDD 0.169%, VSS 0.197%; ``ftl_ctrl`` 0.018%
   * - Static IR drop, MBIST (estimate)
     - VDD 0.391%, VSS 0.554%
     - VDD 0.397%, VSS 0.555%
   * - Power, typical corner (estimate)
     - 72.41 mW, 110.99 mW over MBIST
     - 73.63 mW, 112.13 mW over MBIST
   * - DRC and LVS
     - clean at both levels
     - clean at both levels, the die's density rules included
   * - Mutants, coverage of the chip bench
     - 27 of 30, 17 of 20; 97.5% lines, 95.7% branches
     - 27 of 30, 17 of 20; 97.5% lines, 95.7% branches, the same survivors
   * - Partition bench
     - 30 of 30, 20 of 20; 99.2%, 98.1%
     - 30 of 30, 20 of 20; 99.2%, 98.1%
   * - Bench time (budget 40 s)
     - chip bench 32.3 s, partition bench 3.4 s
     - chip bench 17.5 s, partition bench 2.9 s

Spare cells
-----------

``make spare-report`` on the routed layouts, which equal the release run's. Every spare survived repair, resizing and
the clock tree as it was placed: the spare stage's kinds and counts are those of the routed databases, and sign-off's
structure, equivalence and RTL checks pass at both levels with no entry for them.

==================================  ===========  ==================
Cell                                Top          Each ``ftl_ctrl``
==================================  ===========  ==================
``sg13g2_nand2_1``                  84           8
``sg13g2_nor2_1``                   84           8
``sg13g2_inv_1``, ``sg13g2_inv_4``  42 each      4 each
``sg13g2_buf_1``, ``sg13g2_buf_4``  42 each      4 each
``sg13g2_a21oi_1``                  42           4
``sg13g2_o21ai_1``                  42           4
``sg13g2_mux2_1``                   42           4
``sg13g2_xor2_1``                   42           4
``sg13g2_sdfrbpq_1``                84           8
All spares (clusters)               588 (42)     56 (4)
Their tie cells                     588          56
Share of the core's area            0.25%        1.37%
==================================  ===========  ==================

The farthest cell of synthesis lies 383.7 um from its nearest cluster at the top and 264.6 um in ``ftl_ctrl``. The
farthest cell of all is a buffer that repair placed on a long wire in a channel of row A, 661.1 um from its nearest
cluster (277.4 um in ``ftl_ctrl``). The metal revision's four tie cells each have a tie of the other value on the next
site (1.92 um apart).

ECO trial
---------

The metal-only ECO stage was tried once on the routed top of this release, whose database it read byte for byte, by
setting bit 0 of the metal revision (run record *ECO trial*). It moved one net from a low tie to the high tie beside
it, rerouted that net alone with no cell added, removed, moved or resized, and its own sign-off configuration passes
the frozen, equivalence, RTL, timing, routing, DRC and LVS checks (LVS in a run of its own), with ``ID`` reading
0x5353_5211 in the bench on the changed netlists. The trial is not part of the release or of its hand-off.

Hand-off
--------

``make handoff`` wrote 139 files to ``build/handoff``, with no fault: for ``ftl_ctrl`` its GDS, LEF, netlist,
Liberty and SPEF for the slow, typical and fast corners and the SDC of modes func and shift (11 files); for
``ssr_chip`` the same with the SDC of func, mbist and shift and the pad list ``ssr_chip_pads.csv`` (13 files); the
reports of the three sign-off runs (115 files, 41 of ``ftl_ctrl``, 69 of ``ssr_chip``, 4 of the mbist run, and
``reports/by_mode.rst``); and ``manifest.csv``. ``runs/reports_by_mode.rst`` is the same summary, written by ``make
mode-reports`` from these runs.
