Release 1.2
===========

Release 1.2 of Seedeater-SSR is commit ``fe7c48e``. It mends four defects of release 1.1 in the RTL and the flow (run
record *Fixes in release 1.2*) and is laid out anew on every layer, with base revision 2 (``ID`` reads 0x5353_5220).
It is **not signed off**: the partition ``ftl_ctrl`` passes at the release bars, and the die ``ssr_chip`` fails there
on one item alone, the load on its 16 DQ pads, which ``signoff/pending`` lists as it did for releases 1.0 and 1.1.
Every own check passes, those that failed on release 1.1 among them.

How it was run
--------------

A clean clone of the repository at ``fe7c48e``, its ``build/`` a link to an empty folder, ran on this machine (15
cores):

.. code-block:: sh

   make signoff THREADS=8 RELEASE=1     # 2 h 35 min, layouts of both levels included
   make handoff                         # 30 s, after it

``make signoff RELEASE=1`` synthesized, placed, routed and streamed both levels from the checkout, wrote the
partition's three timing views in a session each, ran ``signoff run --release`` on each level, the top's second power
and IR-drop run in mode mbist, and then every own check. It ended with make's error status only because the top's
release run failed. The top's DRC took 4,446 s and its LVS 3,605 s, against 1,687 and 1,690 s in release 1.1's run;
the cause of the longer run was not looked into.

The clone lay where no ``../shared/lock`` is, so the lock check of both levels reads N/A in this run.
``signoff run --only lock`` at ``fe7c48e`` in the working checkout passed at both levels (2 of 2 items each).

A first release run of commit ``6766814`` was stopped at the top's fill: the figures in ``runs/signoff.csv``
had been recorded with ``ftl_ctrl``'s development run written to a folder of its own, so the top's power had counted
no copy of the partition (66.2 mW against 74.2 mW) and the record check would have failed. ``17c7532`` recorded the
power again with the partition's run in place, and changes no database.

==========================================  ====================================================================
Own check                                   Result
==========================================  ====================================================================
``flat-timing``, ``capture-timing``         pass: setup +0.752 ns (+0.974 ns in shift), hold +0.113 ns; capture at
                                            the shift period setup +0.974 ns, hold +0.113 ns
``boundary-timing``                         pass: every compared pin within 50 ps in func and shift (median
                                            -6 ps setup, +3 ps hold)
``scan-shift-routed``                       pass: 2,303, 2,303 and 2,302 flops, each chain's walking one out after
                                            exactly its flops; flash pins quiet (release 1.1: chain 2 one too many)
``scan-spare-fails``                        pass: a spare flop taken into use off the chains is reported
``xprop-routed``                            pass: 21 of 21 control outputs known from the first cycle
``check-lookup``                            pass: five edges on every path to every map and state macro
``chip-clock-check-routed``                 pass: every target (release 1.1: two missed)
``chip-floorplan-check``                    pass: utilization 54.4%, copies 803 um apart, every copy's strips kept
                                            out, chains 1,830, 1,830 and 1,829 top flops
``check-macro-controls``                    pass: 70 wrapper and collar registers and 82 write-stage registers
                                            clear on a clock edge (new)
Every failing case (``*-fails``)            each fails as it must, the new ``chip-floorplan-check-fails`` and
                                            ``check-macro-controls-fails`` among them
Pad order, redundancy, four-state bench     pass; the four-state bench runs all nine runs
(nine runs), kit SRAM MBIST, hand-off
refusal
==========================================  ====================================================================

Verdicts at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - What failed or was left out
   * - ``signoff run signoff/ftl_ctrl.toml --release``
     - SIGNOFF PASS, 27 checks passed
     - Not applicable: lock (no ``../shared`` beside the clone), frozen, macros, rebuilt, levels, goals, faults
   * - ``signoff run signoff/ssr_chip.toml --release``
     - SIGNOFF FAIL, 29 checks passed
     - electrical: 9 of 28 items fail, the capacitance item of each mode and corner, on the same 16 DQ pads at
       10.29 pF (slow) and 10.28 pF (typical, fast) against the tables' 10 pF. Levels, goals, record, DRC (density
       included), LVS, antennas, equivalence, the RTL check, gate-level simulation, mutants and coverage pass. Not
       applicable: lock (as above), frozen, rebuilt, faults.
   * - ``signoff run signoff/ssr_chip_mbist.toml --only power,ir``
     - SIGNOFF PARTIAL (power and IR alone, by design), both passed
     - 

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS ftl_ctrl: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   FAIL  electrical   19 of 28 items passed, 316 s
   PASS  lvs          27 of 27 items passed, 3605 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ssr_chip (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PARTIAL ssr_chip_mbist (not signed off): 2 passed; not run: ...

Figures beside release 1.1
--------------------------

Release 1.1's figures are its release run's (run record *Release 1.1*). Those of 1.2 come from this run and its own
checks, but for the placed timing (``make ftl-timing chip-timing``) and the spare report, which ran on a working build
whose databases equal this run's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Page clear, eight errors a sector
     - 4,403 cycles
     - 4,403 cycles
   * - MBIST of all ten macros (estimate, behavioural SRAM models)
     - 10,249 cycles
     - 10,249 cycles
   * - Setup, slow corner, top
     - +0.742 ns (func, mbist), +0.974 ns (shift)
     - +0.639 ns (func, mbist), +0.977 ns (shift)
   * - Setup, slow corner, ``ftl_ctrl``
     - +0.578 ns (func), +9.578 ns (shift)
     - +0.578 ns (func), +9.578 ns (shift)
   * - Hold, fast corner
     - top +0.118 ns, ``ftl_ctrl`` +0.071 ns
     - top +0.128 ns, ``ftl_ctrl`` +0.071 ns
   * - Hold, slow corner
     - top +0.253 ns, ``ftl_ctrl`` +0.273 ns
     - top +0.370 ns, ``ftl_ctrl`` +0.273 ns
   * - Placed setup, ideal clocks
     - top +0.128 ns, ``ftl_ctrl`` +0.575 ns
     - top +0.538 ns (+0.979 ns in shift), ``ftl_ctrl`` +0.575 ns
   * - Flat timing
     - setup +0.774 ns (+0.969 ns in shift), hold +0.106 ns
     - setup +0.752 ns (+0.974 ns in shift), hold +0.113 ns
   * - Top cells at synthesis, placed cells
     - 29,460; 42,238
     - 29,511; 42,742
   * - Utilization at synthesis, placement, routing
     - 51.9%, 54.5%, 55.5%
     - 51.9%, 54.4%, 55.5%
   * - Die area
     - 9.730 mm2
     - 9.730 mm2, goal met
   * - Top wire, vias
     - 5.66 m
     - 5.47 m, 336,242 vias
   * - Scan chains
     - 2,303, 2,303 and 2,302 flops; chain 2 one shift too many (listed miss)
     - the same counts, every chain shifting exactly its flops; lockup latches 1, 3 and 3
   * - SRAM clock advance
     - 1.109 to 1.233 ns; the gated branch and ``u_ftl1`` missed the check's 0.15 ns (listed miss)
     - 1.001 to 1.059 ns; every target of the routed clock check met
   * - Static IR drop, functional workload (estimate)
     - top VDD 0.169%, VSS 0.197%; ``ftl_ctrl`` 0.018%
     - top VDD 0.185%, VSS 0.199%; ``ftl_ctrl`` 0.018%
   * - Static IR drop, MBIST (estimate)
     - VDD 0.397%, VSS 0.555%
     - VDD 0.393%, VSS 0.554%
   * - Power, typical corner (estimate)
     - 73.63 mW, 112.13 mW over MBIST
     - 74.19 mW, 112.45 mW over MBIST
   * - DRC and LVS
     - clean at both levels, the die's density rules included
     - clean at both levels, the die's density rules included
   * - Mutants, coverage of the chip bench
     - 27 of 30, 17 of 20; 97.5% lines, 95.7% branches
     - 27 of 30, 17 of 20, the same survivors; 97.5% lines, 95.7% branches
   * - Partition bench
     - 30 of 30, 20 of 20; 99.2%, 98.1%
     - 30 of 30, 20 of 20; 99.2%, 98.1%
   * - Bench time (budget 40 s)
     - chip bench 17.5 s (eight runs), partition bench 2.9 s
     - chip bench 43.3 s (nine runs, noted by sign-off), partition bench 4.0 s
   * - Spare cells, farthest cell of synthesis and of all from its cluster
     - 588 and 56; 383.7 um and 661.1 um at the top
     - 588 and 56, the same kinds; 376.6 um and 546.0 um at the top, 264.6 um and 277.4 um in ``ftl_ctrl``

The top's routed setup slack fell by 0.10 ns while its placed slack rose by 0.41 ns; both stay positive in every
mode and corner, and the record check finds every figure within 2% of ``runs/signoff.csv``.

Hand-off
--------

``make handoff`` wrote 139 files to ``build/handoff``, with no fault: for ``ftl_ctrl`` its GDS, LEF, netlist,
Liberty and SPEF for the slow, typical and fast corners and the SDC of modes func and shift (11 files); for
``ssr_chip`` the same with the SDC of func, mbist and shift and the pad list ``ssr_chip_pads.csv`` (13 files); the
reports of the three sign-off runs (115 files, 41 of ``ftl_ctrl``, 69 of ``ssr_chip``, 4 of the mbist run, and
``reports/by_mode.rst``); and ``manifest.csv``. ``runs/reports_by_mode.rst`` is the same summary, written by ``make
mode-reports`` from these runs. The final databases' SHA-256 begin ``adbf742f2999`` (``ssr_chip``) and
``2bd1bd9f89e7`` (``ftl_ctrl``).
