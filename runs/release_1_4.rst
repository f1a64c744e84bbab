Release 1.4
===========

Release 1.4 of Seedeater-SSR is commit ``1a2c0d6``. Its RTL is release 1.3's. It mends the top's TopMetal2 supply
ring, whose two loops along the south and north sides stood 3 um apart where rule TM2.bR asks for 5 um beside a line
wider than 5 um, and it is laid out again from the clock tree onwards, with two closure changes that the new routing
needed. ``ID`` still reads 0x5353_5230, as in release 1.3. It is **not signed off**: the partition ``ftl_ctrl`` passes
at the release bars, and the die ``ssr_chip`` fails there on one item alone, the load on its 16 DQ pads, which
``signoff/pending`` lists as it did for releases 1.0 to 1.3. Every own check passes.

What changed
------------

* **TopMetal2 ring** (``81a18d2``). The two loops of the core ring are 6 um wide. Along the south and north sides they
  are on TopMetal2 and were 3 um apart over 3,395 um, which breaks TM2.bR: markers at (2029.92, 330.70) and
  (2029.92, 2065.82), the middle of each gap. The sign-off DRC did not report them. The TopMetal2 gap is now 5 um, and
  TopMetal1, which runs up the west and east sides and has no such rule, keeps 3 um. Both loops still fit in the
  19.7 um before the pads.
* **Own check of TM2.bR** (``81a18d2``). ``make chip-wide-space`` checks the rule on the top's GDS with shielding off.
  It finds the two markers on release 1.3's GDS and none on 1.4's. ``make wide-space-fails`` checks it on a small
  layout of five line pairs, of which it must mark exactly the two that break the rule. The kit's rule decks, run on
  a pair of 6 um lines 3 um apart, mark nothing: with shielding on, a wide line's own edge hides the pair.
* **Clock tree stage** (``1b14623``). The ring's move changed the detailed route, although placement and the clock tree
  stayed as they were, and the routed clock check then found ``u_map1`` and ``u_state0`` clocked 1.271 ns ahead of
  their registers, past its 1.25 ns (release 1.3: 1.243 ns). The tree stage had put one 0.69 ns delay cell behind the
  register tree for a gap of 0.525 ns, which left the SRAMs 1.198 ns ahead at placement, not 1.1. Each delay cell is
  now the one from which the gap can come nearest to zero with at most two more cells: a 0.33 ns and a 0.21 ns cell,
  1.092 ns at placement.
* **Routed repair stage** (``748331c``). With the new tree the MBIST clock gate's registers came +0.167 ns off the mean
  of ``clk`` when routed, past the check's 0.15 ns. Each of the two routed repair passes now measures each clock gate's
  registers on extracted parasitics and, beyond 0.05 ns, makes the one change to the delay cells in front of the gate
  that brings them nearest the mean. The first pass took out a buffer (to +0.071 ns), the second swapped a 0.21 ns
  delay cell for a buffer; the routed check reads -0.031 ns.
* **Chip bench** (``ad3a527``). No run reached a cache close before, the 3Fh that ends a read cache sequence which the
  next command does not continue. The resets run now ends with a channel 0 reset while page 0 of a scrub of four
  pages is read from an open sequence, and the flash model reports a read, program or erase command while a sequence
  is open. The one-line fault ``state != ST_BUSY`` for ``state == ST_BUSY`` in ``rtl/nand_seq.sv`` (line 634), which
  raises CE# for the close before its 3Fh and passed every run before, fails the resets run there.

How it was run
--------------

A clean clone of the repository at ``1a2c0d6``, beside the lock folder, its ``build/`` a link to an empty folder, ran on
this machine (15 cores). The commands are those of ``make signoff RELEASE=1``, with the own checks run beside the
top's sign-off runs instead of after them, to save time:

.. code-block:: sh

   make THREADS=8 ftl-gds ftl-views chip-gds                  # 8 min, both levels from synthesis to GDS
   git describe --always --dirty --abbrev=7 > build/signoff/commit
   signoff run signoff/ftl_ctrl.toml --release -j 8           # 2 min
   make -k THREADS=4 own-checks                                # beside the next two, 28 min
   signoff run signoff/ssr_chip.toml --release -j 8           # 35 min, DRC 2,054 s and LVS 2,083 s of it, side by side
   signoff run signoff/ssr_chip_mbist.toml --only power,ir -j 8
   make handoff

The clone was made at ``748331c``, and ``1a2c0d6``, which changes ``runs/signoff.csv`` alone, was pulled into it after
the layout and before the first sign-off run. The databases of this run equal those of the working build that
``1a2c0d6`` recorded its figures from, byte for byte (``final.odb`` SHA-256 begins ``68b23986bdad``).

An earlier release run, of ``81a18d2`` (the ring alone), was not kept. Its own checks failed on the routed clock check
(``u_map1`` and ``u_state0`` 1.271 ns ahead of their registers), which the two closure changes above answer. Its top
sign-off run had been started beside the partition's instead of after it, so its levels check found no run of the
partition for the partition's GDS, and its power counted nothing for the three copies (65.44 mW), which failed the
record check. Apart from those, that run failed on the DQ load alone, with DRC and LVS clean.

==========================================  ====================================================================
Own check                                   Result
==========================================  ====================================================================
``chip-wide-space``, ``wide-space-fails``   pass: no TM2.bR marker on the top's GDS; the bad layout's two
                                            marked pairs
``flat-timing``, ``capture-timing``         pass: setup +0.459 ns (+0.965 ns in shift), hold +0.108 ns, no driver
                                            without parasitics; capture at the shift period setup +0.468 ns,
                                            hold +0.108 ns
``boundary-timing``                         pass: every compared pin within 50 ps in func and shift (median
                                            -3 ps setup, +2 ps hold)
``scan-shift-routed``                       pass: 2,303, 2,303 and 2,302 flops, each chain's walking one out after
                                            exactly its flops; lockup latches 1, 3 and 3
``scan-spare-fails``                        pass: a spare flop taken into use off the chains is reported
``xprop-routed``                            pass: 21 of 21 control outputs known from the first cycle
``check-lookup``                            pass: five edges on every path to every map and state macro
``chip-clock-check-routed``                 pass: every target; SRAMs 1.004 to 1.134 ns ahead of their registers,
                                            the MBIST gate's registers -0.031 ns off the mean of ``clk``, copies
                                            within 0.114 ns of the registers' mean
``chip-floorplan-check``                    pass: utilization 54.5%, every copy's strips kept out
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
       10.29 pF (slow) and 10.28 pF (typical, fast) against the tables' 10 pF. Lock, levels, goals, record, DRC
       (density included), LVS, antennas, equivalence, the RTL check, gate-level simulation, mutants and coverage
       pass. Not applicable: frozen, rebuilt, faults. The DRC notes that the kit's extra rules were not run, for a
       release of over 10,000 cells.
   * - ``signoff run signoff/ssr_chip_mbist.toml --only power,ir``
     - SIGNOFF PARTIAL (power and IR alone, by design), both passed
     -

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  electrical   19 of 28 items passed, 167 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  lvs          27 of 27 items passed, 2083 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ssr_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL ssr_chip_mbist (not signed off): 2 passed; not run: ...

Figures beside release 1.3
--------------------------

Release 1.3's figures are its release run's (run record *Release 1.3*). Those of 1.4 come from this run and its own
checks, but for the placed timing (``make ftl-timing chip-timing``) and the spare report, which ran on the working
build whose databases equal this run's byte for byte. The ring's change left the placed databases as they were
(their components and nets compared with a build of ``ad3a527``, the commit before it), so the placed timing and
the spare cells read as in release 1.3; the clock tree, the routing and the ring differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Page clear, eight errors a sector
     - 4,403 cycles
     - 4,403 cycles
   * - MBIST of all ten macros (estimate, behavioural SRAM models), from the rise of ``spi_cs_n``
     - 10,249 cycles
     - 10,249 cycles
   * - Setup, slow corner, top
     - +0.245 ns (func, mbist), +0.981 ns (shift)
     - +0.489 ns (func, mbist, at ``nand1_dq[0]``), +0.982 ns (shift)
   * - Setup, slow corner, ``ftl_ctrl``
     - +0.662 ns (func), +9.662 ns (shift)
     - the same (layout unchanged)
   * - Hold, fast corner
     - top +0.123 ns, ``ftl_ctrl`` +0.074 ns
     - top +0.124 ns, ``ftl_ctrl`` +0.074 ns
   * - Hold, slow corner
     - top +0.309 ns, ``ftl_ctrl`` +0.279 ns
     - top +0.316 ns, ``ftl_ctrl`` +0.279 ns
   * - Placed setup, ideal clocks
     - top +0.167 ns (+0.973 ns in shift), ``ftl_ctrl`` +0.603 ns
     - the same
   * - Flat timing
     - setup +0.460 ns (+0.964 ns in shift), hold +0.113 ns
     - setup +0.459 ns (+0.965 ns in shift), hold +0.108 ns
   * - Capture timing at the shift period
     - setup +0.087 ns, hold +0.113 ns
     - setup +0.468 ns, hold +0.108 ns, the same worst path (``rst_n`` to ``u_collar_map0.bist_men``)
   * - Cells at synthesis: top, each copy
     - 29,608; 2,873
     - the same
   * - Placed cells in the routed top
     - 42,253
     - 42,775
   * - Utilization at synthesis, placement, routing
     - 51.9%, 54.5%, 55.4%
     - 51.9%, 54.5%, 55.5%
   * - Die area
     - 9.730 mm2
     - 9.730 mm2, goal met
   * - Top wire, vias
     - 5.31 m, 332,638 vias; global route overflow 4 edges
     - 5.30 m, 333,736 vias; global route overflow 9 tracks on 9 edges, none short of tracks
   * - Scan chains
     - 2,303, 2,303 and 2,302 flops; lockup latches 1, 3 and 3
     - the same
   * - SRAM clock advance
     - 1.098 to 1.243 ns
     - 1.004 to 1.134 ns; every target of the routed clock check met
   * - Static IR drop, functional workload (estimate)
     - top VDD 0.178%, VSS 0.192%; ``ftl_ctrl`` 0.019%
     - top VDD 0.180%, VSS 0.192%; ``ftl_ctrl`` 0.019%
   * - Static IR drop, MBIST (estimate)
     - VDD 0.393%, VSS 0.556%
     - VDD 0.394%, VSS 0.556%
   * - Power, typical corner (estimate)
     - 73.37 mW, 111.86 mW over MBIST; ``ftl_ctrl`` 2.64 mW
     - 73.39 mW, 111.86 mW over MBIST; ``ftl_ctrl`` 2.64 mW
   * - DRC and LVS
     - clean at both levels, the die's density rules included
     - the same; TM2.bR, which sign-off does not report, clean by ``make chip-wide-space`` (two markers on 1.3)
   * - Mutants, coverage of the chip bench
     - 27 of 30, 17 of 20, the same survivors; 97.6% lines, 95.8% branches
     - 27 of 30, 17 of 20, the same survivors; 97.9% lines (2,190 of 2,237), 96.2% branches (869 of 903)
   * - Partition bench
     - all and control mutants 100%; 99.2% lines, 98.1% branches
     - the same
   * - Bench time (budget 40 s)
     - chip bench 42.3 s (eleven runs, noted by sign-off), partition bench 4.2 s
     - chip bench 25.8 s (eleven runs), partition bench 4.0 s
   * - Spare cells, farthest cell of synthesis and of all from its cluster
     - 588 and 56; 369.3 um and 460.6 um at the top, 207.1 um in ``ftl_ctrl``
     - 588 and 56; 369.3 um and 461.8 um at the top, 207.1 um in ``ftl_ctrl``

The top's worst setup path is now an output, ``u_seq1.dq_oe_q[0]`` to ``nand1_dq[0]``; the register path from
``u_rst_sync1.release_second`` to ``u_pbuf.fix_step[1]`` that set release 1.3's +0.245 ns no longer leads. The chip
bench took 25.8 s here against 42.3 s in release 1.3's run, with one step more; its time follows the machine's load,
which was not measured in either run. The record check finds every figure within 2% of ``runs/signoff.csv``.

Hand-off
--------

``make handoff`` wrote 139 files to ``build/handoff`` in 21 s, with no fault: the views of ``ftl_ctrl`` (GDS, LEF,
netlist, Liberty and SPEF for the slow, typical and fast corners and the SDC of modes func and shift) and of
``ssr_chip`` (the same with the SDC of func, mbist and shift and the pad list), the reports of the three sign-off runs
with ``reports/by_mode.rst``, and ``manifest.csv``. ``runs/reports_by_mode.rst`` is the same summary, written by
``make mode-reports`` from these runs. The final databases' SHA-256 begin ``68b23986bdad`` (``ssr_chip``) and
``34309dc1eb82`` (``ftl_ctrl``).
