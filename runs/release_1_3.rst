Release 1.3
===========

Release 1.3 of Seedeater-SSR is commit ``adf5c3a``. It mends a defect of release 1.2 in ``ftl_ctrl``, a later page
of a block that lost a page writing the map entry (run record *Fix in release 1.3*), and is laid out anew on every
layer, with base revision 3 (``ID`` reads 0x5353_5230). It is **not signed off**: the partition ``ftl_ctrl`` passes at
the release bars, and the die ``ssr_chip`` fails there on one item alone, the load on its 16 DQ pads, which
``signoff/pending`` lists as it did for releases 1.0 to 1.2. Every own check passes.

How it was run
--------------

A clean clone of the repository at ``adf5c3a``, beside the lock folder, its ``build/`` a link to an empty folder, ran
on this machine (15 cores). The commands are those of ``make signoff RELEASE=1``, with the own checks run beside the
sign-off runs instead of after them, to save time:

.. code-block:: sh

   make THREADS=8 ftl-gds ftl-views chip-gds                  # 14 min, both levels from synthesis to GDS
   git describe --always --dirty --abbrev=7 > build/signoff/commit
   make -k THREADS=4 own-checks                                # beside the next three, 41 min
   signoff run signoff/ftl_ctrl.toml --release -j 8           # 4 min
   signoff run signoff/ssr_chip.toml --release -j 8           # 64 min, DRC 2,989 s and LVS 2,578 s of it, side by side
   signoff run signoff/ssr_chip_mbist.toml --only power,ir -j 8
   make handoff

Two earlier release runs were stopped. The first, of ``8d7c811``, was stopped during the top's layout, to take the
new bench runs into the release commit. The second, of ``cac810e``, was stopped in the top's sign-off run, and it
and the own checks on a working build of the same layout showed three things that the release could not keep.
``ftl_ctrl``'s record check failed, since its wire length had moved 5.8% with the new logic (209,858 um against
198,433 um in ``runs/signoff.csv``). Flat timing, among the own checks, failed on one driver without parasitics: the
clock tree builder had hung the roots of all four clock branches on one leaf of the register tree, and once the roots
went back to the pad that leaf buffer (``clkbuf_leaf_73``) drove nothing. And mutant 98 of ``ftl_ctrl``'s control
draw, ``erase_base`` bit 5 set on a table fault, survived the partition bench. ``a8099fb`` removes a leaf buffer that
the branches leave without loads, ``d998616`` checks ``erase_base`` after the partition bench's table faults, which
catches mutant 98, and ``adf5c3a`` records the figures of the new layout.

==========================================  ====================================================================
Own check                                   Result
==========================================  ====================================================================
``flat-timing``, ``capture-timing``         pass: setup +0.460 ns (+0.964 ns in shift), hold +0.113 ns, no driver
                                            without parasitics; capture at the shift period setup +0.087 ns,
                                            hold +0.113 ns
``boundary-timing``                         pass: every compared pin within 50 ps in func and shift (median
                                            -3 ps setup, +2 ps hold)
``scan-shift-routed``                       pass: 2,303, 2,303 and 2,302 flops, each chain's walking one out after
                                            exactly its flops; lockup latches 1, 3 and 3
``scan-spare-fails``                        pass: a spare flop taken into use off the chains is reported
``xprop-routed``                            pass: 21 of 21 control outputs known from the first cycle
``check-lookup``                            pass: five edges on every path to every map and state macro
``chip-clock-check-routed``                 pass: every target; SRAMs 1.098 to 1.243 ns ahead of their registers,
                                            copies within 0.081 ns of the registers' mean
``chip-floorplan-check``                    pass: utilization 54.5%, every copy's strips kept out, chains 1,830,
                                            1,830 and 1,829 top flops
``check-macro-controls``                    pass
Every failing case (``*-fails``)            each fails as it must
Pad order, redundancy, four-state bench     pass; the four-state bench runs all eleven runs
(eleven runs), kit SRAM MBIST, hand-off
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
     - SIGNOFF PASS, 28 checks passed
     - Not applicable: frozen, macros, rebuilt, levels, goals, faults
   * - ``signoff run signoff/ssr_chip.toml --release``
     - SIGNOFF FAIL, 30 checks passed
     - electrical: 9 of 28 items fail, the capacitance item of each mode and corner, on the same 16 DQ pads at
       10.29 pF (slow) and 10.28 pF (typical, fast) against the tables' 10 pF. Lock, levels, goals, record, DRC (density included), LVS, antennas, equivalence, the RTL check, gate-level simulation, mutants and coverage pass. Not applicable: frozen, rebuilt, faults.
   * - ``signoff run signoff/ssr_chip_mbist.toml --only power,ir``
     - SIGNOFF PARTIAL (power and IR alone, by design), both passed
     - 

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  electrical   19 of 28 items passed, 251 s
   PASS  lvs          27 of 27 items passed, 2578 s
   PASS  drc          3 of 3 items passed, 2989 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ssr_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL ssr_chip_mbist (not signed off): 2 passed; not run: ...

Figures beside release 1.2
--------------------------

Release 1.2's figures are its release run's (run record *Release 1.2*). Those of 1.3 come from this run and its own
checks, but for the placed timing (``make ftl-timing chip-timing``) and the spare report, which ran on a working build
whose databases equal this run's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Page clear, eight errors a sector
     - 4,403 cycles
     - 4,403 cycles
   * - MBIST of all ten macros (estimate, behavioural SRAM models), from the rise of ``spi_cs_n``
     - 10,249 cycles
     - 10,249 cycles
   * - Setup, slow corner, top
     - +0.639 ns (func, mbist), +0.977 ns (shift)
     - +0.245 ns (func, mbist), +0.981 ns (shift)
   * - Setup, slow corner, ``ftl_ctrl``
     - +0.578 ns (func), +9.578 ns (shift)
     - +0.662 ns (func), +9.662 ns (shift)
   * - Hold, fast corner
     - top +0.128 ns, ``ftl_ctrl`` +0.071 ns
     - top +0.123 ns, ``ftl_ctrl`` +0.074 ns
   * - Hold, slow corner
     - top +0.370 ns, ``ftl_ctrl`` +0.273 ns
     - top +0.309 ns, ``ftl_ctrl`` +0.279 ns
   * - Placed setup, ideal clocks
     - top +0.538 ns (+0.979 ns in shift), ``ftl_ctrl`` +0.575 ns
     - top +0.167 ns (+0.973 ns in shift), ``ftl_ctrl`` +0.603 ns
   * - Flat timing
     - setup +0.752 ns (+0.974 ns in shift), hold +0.113 ns
     - setup +0.460 ns (+0.964 ns in shift), hold +0.113 ns
   * - Cells at synthesis: top, each copy
     - 29,511; 2,839
     - 29,608; 2,873
   * - Placed cells in the routed top
     - 42,742
     - 42,253
   * - Utilization at synthesis, placement, routing
     - 51.9%, 54.4%, 55.5%
     - 51.9%, 54.5%, 55.4%
   * - Die area
     - 9.730 mm2
     - 9.730 mm2, goal met
   * - Top wire, vias
     - 5.47 m, 336,242 vias
     - 5.31 m, 332,638 vias; global route overflow 4 edges
   * - ``ftl_ctrl`` wire
     - 198,433 um
     - 209,858 um, 29,920 vias
   * - Scan chains
     - 2,303, 2,303 and 2,302 flops; lockup latches 1, 3 and 3
     - the same
   * - SRAM clock advance
     - 1.001 to 1.059 ns
     - 1.098 to 1.243 ns; every target of the routed clock check met
   * - Static IR drop, functional workload (estimate)
     - top VDD 0.185%, VSS 0.199%; ``ftl_ctrl`` 0.018%
     - top VDD 0.178%, VSS 0.192%; ``ftl_ctrl`` 0.019%
   * - Static IR drop, MBIST (estimate)
     - VDD 0.393%, VSS 0.554%
     - VDD 0.393%, VSS 0.556%
   * - Power, typical corner (estimate)
     - 74.19 mW, 112.45 mW over MBIST
     - 73.37 mW, 111.86 mW over MBIST; ``ftl_ctrl`` 2.64 mW
   * - DRC and LVS
     - clean at both levels, the die's density rules included
     - clean at both levels, the die's density rules included
   * - Mutants, coverage of the chip bench
     - 27 of 30, 17 of 20; 97.5% lines, 95.7% branches
     - 27 of 30, 17 of 20, the same survivors; 97.6% lines, 95.8% branches
   * - Partition bench
     - 30 of 30, 20 of 20; 99.2%, 98.1%
     - all and control mutants 100%; 99.2% lines, 98.1% branches
   * - Bench time (budget 40 s)
     - chip bench 43.3 s (nine runs), partition bench 4.0 s
     - chip bench 42.3 s (eleven runs, noted by sign-off), partition bench 4.2 s
   * - Spare cells, farthest cell of synthesis and of all from its cluster
     - 588 and 56; 376.6 um and 546.0 um at the top
     - 588 and 56, the same kinds; 369.3 um and 460.6 um at the top, 207.1 um in ``ftl_ctrl``

The top's setup slack fell by 0.39 ns, in placement as in routing. Its worst path runs from the synchronized reset
``u_rst_sync1.release_second`` through about 25 repeaters to ``u_pbuf.fix_step[1]``. It was read, not changed, since
the slack stays positive in every mode and corner. The record check finds every figure within 2% of
``runs/signoff.csv``, which ``adf5c3a`` recorded from a working build of the same databases.

Hand-off
--------

``make handoff`` wrote 139 files to ``build/handoff`` in 59 s, with no fault: the views of ``ftl_ctrl`` (GDS, LEF,
netlist, Liberty and SPEF for the slow, typical and fast corners and the SDC of modes func and shift) and of
``ssr_chip`` (the same with the SDC of func, mbist and shift and the pad list), the reports of the three sign-off runs
with ``reports/by_mode.rst``, and ``manifest.csv``. ``runs/reports_by_mode.rst`` is the same summary, written by
``make mode-reports`` from these runs. The final databases' SHA-256 begin ``eedfcf6e31d9`` (``ssr_chip``) and
``34309dc1eb82`` (``ftl_ctrl``).
