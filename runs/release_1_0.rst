Release 1.0
===========

Release 1.0 of Seedeater-SSR is commit ``4627b0c``. It is **not signed off**: the partition ``ftl_ctrl`` passes at
the release bars, and the die ``ssr_chip`` fails there on one item alone, the load on its 16 DQ pads, which
``signoff/pending`` lists. Every view of both levels is written and goes to chip integration as a preliminary
hand-off.

How it was run
--------------

A clean clone of the repository at ``4627b0c``, its ``build/`` a link to an empty folder, ran on this machine
(15 cores), beside one continuous-integration run in its first eight minutes and a few runs of seconds:

.. code-block:: sh

   make signoff THREADS=8 RELEASE=1     # 2 h 2 min, layouts of both levels included
   make handoff                         # 21 s, after it
   make mode-reports                    # runs/reports_by_mode.rst

``make signoff RELEASE=1`` synthesized, placed, routed and streamed both levels from the checkout, wrote the
partition's three timing views in a session each, ran ``signoff run --release`` on each level, the top's second
power and IR-drop run in mode mbist, and then every own check. It ended with make's error status because the top's
release run failed; every own check passed.

The layouts are those that closure's last ``make signoff`` (commit ``5687da6``, on the clean build of ``221733a``'s
layouts) signed off: the final databases, DEF and netlists of both levels and the partition's views are equal to
them byte for byte (SHA-256 of ``build/ssr_chip/final.odb`` begins ``effc632478e5``, of ``build/ftl_ctrl/final.odb``
``048aebc1e9dc``), and both GDS files have the same geometry by KLayout's layout comparison; their bytes differ only
in the time stamps that the writer stores.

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
       10.29 pF (slow) and 10.28 pF (typical, fast) against the tables' 10 pF. Levels, goals, DRC, LVS, antennas,
       gate-level simulation, mutants and coverage pass.
   * - ``signoff run signoff/ssr_chip_mbist.toml --only power,ir``
     - SIGNOFF PARTIAL (power and IR alone, by design), both passed
     - 

Figures against the README
--------------------------

Each figure below is the README's, read again from this run; none changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release 1.0
   * - Page clear, eight errors a sector
     - 4,403 cycles
     - 4,403 cycles
   * - MBIST of all ten macros (estimate, behavioural SRAM models)
     - 10,249 cycles
     - 10,249 cycles on the RTL and on the routed netlist (``ssr_chip_mbist_simulation.rst``)
   * - Setup, slow corner
     - top +0.655 ns (func, mbist), +0.997 ns (shift); ``ftl_ctrl`` +0.558 ns
     - the same
   * - Hold, fast and slow corners
     - top +0.094 ns; ``ftl_ctrl`` +0.070 ns
     - the same
   * - Flat timing
     - setup +0.619 ns (+0.985 ns in shift), hold +0.107 ns
     - the same, in every mode
   * - Placed cells, utilization
     - 40,024; 51.9%, 54.2%, 55.0%
     - 40,024; 51.9%, 54.2%, 55.0% (core 5.799 mm2)
   * - Die area
     - 9.730 mm2
     - 9.730 mm2 (9,729,871 um2), goal met
   * - Copies apart
     - 803 um
     - 803 um
   * - Scan chains
     - 2,303, 2,303 and 2,302 flops
     - the same, every chain shifted on the routed netlist, flash pins quiet
   * - Control outputs known after reset
     - 21 of 21
     - 21 of 21
   * - Lookup
     - five edges
     - five edges on every path to every map and state macro
   * - SRAM clock advance
     - 1.09 to 1.24 ns
     - 1.088 to 1.242 ns
   * - Static IR drop, functional workload (estimate)
     - top VDD 0.170%, VSS 0.188%; ``ftl_ctrl`` 0.023%
     - the same (VDD 0.1705%, VSS 0.18825%; ``ftl_ctrl`` 0.0225%)
   * - Static IR drop, MBIST (estimate)
     - 0.554%
     - VDD 0.391%, VSS 0.554%
   * - Power, typical corner (estimate)
     - 72.4 mW, 111.0 mW over MBIST
     - 72.41 mW, 110.99 mW
   * - DRC and LVS
     - clean
     - clean at both levels
   * - Mutants, coverage of the chip bench
     - 27 of 30, 17 of 20; 97.5% lines, 95.7% branches
     - the same
   * - Partition bench
     - 30 of 30, 20 of 20; 99.2%, 98.1%
     - the same
   * - Bench time (budget 40 s)
     - 22.7 to 30.7 s in sign-off runs
     - chip bench 32.3 s, partition bench 3.4 s

The chip bench's time is the one figure that moved: 32.3 s here, against 22.7 s in the release runs of ``d410765``,
with the same bench and binary build. Its runs share the machine with sign-off's other checks, which start at the same
time, and take longer with the load.

Reports by mode
---------------

``runs/reports_by_mode.rst`` holds the excerpt that ``scripts/mode_reports.py`` writes from these runs: setup at the
slow corner and hold at the fast and slow corners for every level and mode, each with its worst path, endpoints,
failing endpoints and total negative slack, and the power and IR drop of the functional workload and of the MBIST
run. No endpoint fails in any mode. In short:

==========  =====  ==============  ==================  ==================
Level       Mode   Setup, slow     Hold, fast          Hold, slow
==========  =====  ==============  ==================  ==================
ssr_chip    func   +0.655 ns       +0.094 ns           +0.308 ns
ssr_chip    mbist  +0.655 ns       +0.094 ns           +0.308 ns
ssr_chip    shift  +0.997 ns       +0.094 ns           +0.308 ns
ftl_ctrl    func   +0.558 ns       +0.070 ns           +0.276 ns
ftl_ctrl    shift  +9.558 ns       +0.070 ns           +0.276 ns
==========  =====  ==============  ==================  ==================

The partition has no MBIST mode and no macros. The top's MBIST power and IR-drop run covers the whole die, the three
copies included by their views.

Hand-off
--------

``make handoff`` wrote 139 files to ``build/handoff/`` with 0 faults, each listed with its SHA-256 digest in
``manifest.csv``: every sign-off run's inputs were unchanged since it ran. Its views:

===============================  ===========  ================  =====================================
File                             Bytes        SHA-256 (start)   Content
===============================  ===========  ================  =====================================
``ssr_chip/ssr_chip.gds``        140,449,576  188556ddebf415fc  Die with pad ring, seal ring and fill
``ssr_chip/ssr_chip.lef``        954,641      f661a1cd86c9b7cd  Abstract of the die
``ssr_chip/ssr_chip.v``          11,219,151   340ef58464e8ffea  Routed netlist
``ssr_chip/ssr_chip_pads.csv``   8,904        2aeaa15dac99995f  Pad list in package order
``ssr_chip/ssr_chip_slow.lib``   186,990      4f1722a0e9d270c4  Timing model, slow corner
``ssr_chip/ssr_chip_typ.lib``    183,894      8935115e852bd632  Timing model, typical corner
``ssr_chip/ssr_chip_fast.lib``   184,681      74b71eba450a826e  Timing model, fast corner
``ssr_chip/ssr_chip_slow.spef``  71,343,811   6e6cafe99d129443  Parasitics, slow corner
``ssr_chip/ssr_chip_typ.spef``   71,343,826   bc692af4e79f9cb8  Parasitics, typical corner
``ssr_chip/ssr_chip_fast.spef``  71,343,682   6f70206cda5f7620  Parasitics, fast corner
``ssr_chip/ssr_chip_func.sdc``   26,848       a403985e27e72312  Constraints, mode func
``ssr_chip/ssr_chip_mbist.sdc``  26,848       181f4e23ef1523b9  Constraints, mode mbist
``ssr_chip/ssr_chip_shift.sdc``  22,537       832fd8e6fb3870f6  Constraints, mode shift
``ftl_ctrl/ftl_ctrl.gds``        6,119,784    3bf8db2a09c90273  Partition with its own fill
``ftl_ctrl/ftl_ctrl.lef``        150,563      44b02a5b53e375db  Abstract of the partition
``ftl_ctrl/ftl_ctrl.v``          554,376      13dec70486a76c00  Routed netlist
``ftl_ctrl/ftl_ctrl_slow.lib``   2,202,894    8341a389e4308c40  Timing model, slow corner
``ftl_ctrl/ftl_ctrl_typ.lib``    2,223,687    db6e52df8b96c70f  Timing model, typical corner
``ftl_ctrl/ftl_ctrl_fast.lib``   2,292,201    703f9b34081942e5  Timing model, fast corner
``ftl_ctrl/ftl_ctrl_slow.spef``  5,700,701    df702d2e1dec0010  Parasitics, slow corner
``ftl_ctrl/ftl_ctrl_typ.spef``   5,700,698    73c1bc1a375c89e9  Parasitics, typical corner
``ftl_ctrl/ftl_ctrl_fast.spef``  5,700,619    ede27cee4616d247  Parasitics, fast corner
``ftl_ctrl/ftl_ctrl_func.sdc``   102,849      174465a59102c7a6  Constraints, mode func
``ftl_ctrl/ftl_ctrl_shift.sdc``  103,185      5ebe2a71fe39beb9  Constraints, mode shift
===============================  ===========  ================  =====================================

Beside them, ``reports/by_mode.rst`` and 114 report files under ``reports/ftl_ctrl/`` (41), ``reports/ssr_chip/``
(69) and ``reports/ssr_chip_mbist/`` (4): each run's ``report.json``, setup, hold, slew, capacitance, fanout and
skew reports of every mode and corner, the IR and power logs, the workload and MBIST simulation logs on the RTL,
and the MBIST logs on the routed netlist. The die's netlist and SPEF hold the top alone, with the partition's netlist and
SPEF beside them. The die's GDS holds the partition's layout too.

Other records of this release: ``doc/pad_list.rst`` (the pad list, equal to one written afresh from this routed top,
``make check-pad-order``), ``ssr_chip_mbist_simulation.rst`` and ``ssr_chip_boundary_timing.rst``.

Open items
----------

* DQ load: each of the 16 DQ pads carries 10.29 pF at the slow corner, the specification's 10 pF board load and
  0.292 pF of its own pin, where the kit's bidirectional pads have delay tables to 10 pF. It fails the top's
  release and closes with a kit view of the pad past 10.3 pF or a DQ board load of at most 9.7 pF
  (``ssr_chip_dq_load.rst``).
* Boundary paths: the partition's views read four paths about 0.40 ns better than flat timing (``rst_n`` of each
  copy in shift, ``u_ftl2/scan_in`` in func); flat slack is 4.4 ns or more. ``make boundary-timing`` fails on them.
* South pin order and pad numbering await the flash-stack board.
* The bond pads are the kit's TopMetal2 squares, and the kit's extra rules, which a release of this size leaves out,
  mark 23 minimum-area pieces at the partitions' outlines in an earlier run with them.
* The chip bench's survivors 10, 24, 28, 99, 102 and 108, with their reasons in ``tb/README.rst``; its cycle
  figures hold to one cycle (``ssr_chip_mbist_simulation.rst``); its time, 32.3 s here against 40 s, depends on the
  machine's load.
* No sign-off mode times the scan capture cycle (``test_mode`` 1, ``scan_en`` 0).
* The MBIST runs have no delays and plant one stuck cell in two of the ten macros; see the simulation record.
