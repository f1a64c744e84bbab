ssr_chip sign-off
=================

Release 1.0
-----------

``make signoff THREADS=8 RELEASE=1`` on a clean checkout of commit ``4627b0c`` rebuilt the same layouts (equal
databases) and judged the top at the release bars: SIGNOFF FAIL on electrical alone, the DQ load, with 30 checks
passed and the figures of the next section unchanged, but for the chip bench's 32.3 s. The record is
``release_1_0.rst``, and the setup, hold, power and IR-drop figures by mode are in ``reports_by_mode.rst``.

Release with the changed limits and the partition's own bench
-------------------------------------------------------------

The locked top limits changed in two places: ``rec_ready`` falls under the catch-all port entry in place of the
``rec_last`` input, and the die's area became a goal of 9.55 to 10.00 mm2. The partition got a bench of its own
(``ftl_ctrl_signoff.rst``), and the chip bench lost some idle simulated time (``tb/README.rst``, section Run times).
The layout did not change.

``make ftl-gds ftl-views chip-gds THREADS=8`` on a clean worktree of commit ``221733a`` rebuilt both levels in
33 minutes, with DEF, netlist and views equal byte for byte to those of the clean build of ``eec2283``. The worktree
was then moved to ``5687da6``, which changes no layout input, and ``make signoff THREADS=8`` ran every sign-off and
own check on that build. Its runs end::

  SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  OPEN  electrical   19 of 28 items passed, 373 s
  PASS  drc          3 of 3 items passed, 8000 s
  SIGNOFF OPEN ssr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The whole ``make signoff`` took 2 h 41 min and exited with status 0. The second power and IR run in mode mbist gave
110.98 mW and 0.554%, and every own check passed beside its bad input with the figures of the clean build of
``eec2283``: flat timing +0.619 ns setup (+0.985 ns in shift) and +0.107 ns hold, chains of 2,303, 2,303 and 2,302
flops shifted on the routed netlist, 21 of 21 control outputs known after reset, five edges on every lookup, SRAM
clock advance 1.09 to 1.24 ns, 78 sets of triplicated registers, and the pad order. ``make chip-utilization`` gave
the core's utilization::

  1_floorplan.def: cells, macros and partitions 3.007 mm2, core 5.799 mm2, utilization 51.9 %, die 9.730 mm2
  6_detail.def: cells, macros and partitions 3.145 mm2, core 5.799 mm2, utilization 54.2 %, die 9.730 mm2
  final.def: cells, macros and partitions 3.192 mm2, core 5.799 mm2, utilization 55.0 %, die 9.730 mm2

The first line counts the synthesized netlist as the floorplan places it, before scan, buffering and the clock
tree. The specification sizes the core for 53%, which the routed layout exceeds by two points, and the die's area
of 9.730 mm2 lies within its goal.

The lock, timing and goals checks pass on the new limits. The record port's ``rec_ready`` meets the catch-all entry
with the 8.0 ns output delay of the record port's constraints, and sign-off no longer notes an entry without a port.

The release runs were made on the same build from a worktree of ``3f91d1c``, which adds the two benches, and again
from ``d410765``, after the first top release had failed on the recorded power. The top's power rose from 70.83 to
72.41 mW with the bench's change, because the workload run now spends less simulated time idle, and its pads' share
rose from 29.90 to 31.43 mW. The record in ``runs/signoff.csv`` was renewed with ``signoff run signoff/ssr_chip.toml
--only power --record``. The runs on ``d410765`` end::

  SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  FAIL  electrical   19 of 28 items passed, 373 s
          fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_nand0_dq_0/pad 1.029e+04 fF (at most 1e+04)
  PASS  drc          3 of 3 items passed, 3317 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL ssr_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The second power and IR run in mode mbist (``signoff run signoff/ssr_chip_mbist.toml --only power,ir``) on
``d410765`` gave 110.99 mW and 0.554%, since the MBIST window of the run did not change. The top's release run fails
on the DQ pads' load alone, which ``signoff/pending`` lists and which a release counts as
failed (``ssr_chip_dq_load.rst``). The release run of the top took 55 minutes, with the DRC (kit's extra rules left
out) at 3,317 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make signoff``, ``5687da6``
     - Release, ``d410765``
   * - Verdict
     - OPEN, electrical (listed)
     - FAIL, electrical (listed)
   * - Setup, func and mbist / shift
     - +0.655 / +0.997 ns
     - +0.655 / +0.997 ns
   * - Hold
     - +0.094 ns
     - +0.094 ns
   * - Static IR drop
     - 0.188%
     - 0.188%
   * - Power, typical corner (estimate)
     - 70.83 mW
     - 72.41 mW
   * - Die area (goal 9.55 to 10.00 mm2)
     - 9.730 mm2
     - 9.730 mm2
   * - Utilization, routed
     - 55.0%
     - 55.0%
   * - Mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Lines, branches
     - 97.5%, 95.7%
     - 97.5%, 95.7%
   * - Bench, eight runs in the bench check
     - 24.9 s (bench of ``5687da6``)
     - 22.7 s (30.7 s in the release of ``3f91d1c``)

The bench times in whole runs follow the machine's load more than the bench. Each of these runs shared the machine
with another sign-off run, at load averages between 8 and 16. Side by side at one load, the change cut the eight runs
from 23.4 to 21.3 s by hand and from 31.8 to 25.6 s in a bench check (``tb/README.rst``). The partition's bench step
fell from 37.2 s (the chip bench, ``make signoff`` of ``5687da6``) to 3.4 s (its own bench, release of ``d410765``).

Release bars, first run
-----------------------

``signoff run signoff/ssr_chip.toml --release -j 8`` was run on the clean build of commit ``eec2283`` of the fifth
run below, after the partition's own release run (``ftl_ctrl_signoff.rst``). It took 58 minutes, since a release of
this size leaves the kit's extra rules out of the DRC (3,447 s). It ends::

  FAIL  electrical   19 of 28 items passed, 269 s
  PASS  mutants      2 of 2 items passed, 2030 s
  PASS  lvs          27 of 27 items passed, 2640 s
  PASS  drc          3 of 3 items passed, 3447 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail ftl_ctrl: .../rel_ftl/report.json says FAIL
  SIGNOFF FAIL ssr_chip (not signed off): 29 passed; failed: electrical, levels; not applicable: frozen, rebuilt, faults

Two items stand between the top and a release. Electrical fails on the 16 DQ pads' 10.29 pF, which is open in
``signoff/pending`` and at a release counts as failed. Levels fails because the partition's release run stands one
mutant short of its bar. Every other check passed at the release bars with the figures of the fifth run, the chip's
mutants among them (27 of 30 and 17 of 20, with survivors 10, 24, 28, 99, 102 and 108 of ``tb/README.rst``), and the
DRC without the extra rules again found nothing but the 1,062 bond-pad markers that it notes and does not count.

Fifth whole run: a clean checkout with the four-state bench
-----------------------------------------------------------

``make signoff THREADS=8`` was run on a clean worktree of commit ``eec2283``, which adds the bench in four states to
the own checks, with an empty build folder. It exited with status 0 after 3 h 43 min, of which the top's DRC took
8,913 s. The runs end::

  SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  OPEN  electrical   19 of 28 items passed, 334 s
  PASS  lvs          27 of 27 items passed, 3001 s
  PASS  drc          3 of 3 items passed, 8913 s
  SIGNOFF OPEN ssr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Every figure equals that of the fourth run below. At the top these are setup +0.655 ns in func and mbist and
+0.997 ns in shift, hold +0.094 ns, static drop 0.188 %, and power of 70.83 mW and 110.98 mW in the MBIST run
(estimates). The partition gave setup +0.558 ns, hold +0.070 ns and 2.62 mW. The electrical check again fails only on
the 16 DQ pads' 10.29 pF. The own checks gave the same figures as before: flat timing +0.619 ns (func, mbist),
+0.985 ns (shift) and hold +0.107 ns, three chains of 2,303, 2,303 and 2,302 flops shifted, no control output unknown
after reset, five edges on every lookup, SRAM clock advance 1.088 to 1.242 ns and utilization 54.2 % at placement. The
eight bench runs passed in four states, and every check failed on its bad input. Inside the sign-off runs the bench
took 36.6 s at the top and 36.4 s at the partition, with the DRC running beside it. ``make handoff`` then wrote 132
files with no fault, the reports of the three sign-off runs among them.

Bench time on an idle machine
-----------------------------

The bench of commit ``00a6487``, which is that of ``6c1eff6``, was run again with nothing else running on the machine
(``signoff run CONFIG --only design,bench`` from the clean worktree, three times at the top and once at the
partition). Every run passed, with the same figures as before (page_clear_cycles 4,403, mbist_cycles 10,249), and the
sign-off note on the bench's time did not appear at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Eight runs together
     - Earlier on this machine
   * - ``ssr_chip``
     - 24.3, 25.8 and 24.5 s
     - 40.4 s alone, 44 s at four jobs, 47 s inside the whole run
   * - ``ftl_ctrl``
     - 28.0 s
     - 41 s inside the whole run

The simulated time is the same in every case, so the spread is the machine's speed, which varied by more than half
between runs on this shared host, including runs with only one other job active. The bench meets its budget of 40 s
when the machine is idle and can exceed it when the machine is loaded, and the README records both.

Bench in four states
--------------------

``make bench-four-state`` runs the bench's eight runs on the RTL in four states, with the kit's cell and pad models and
every register starting unknown. It was run from the commit that adds it, on the RTL frozen at ``e6ee40f``, and every
run passed, in about 32 s for the eight runs one after another::

  +test=workload +seed=1: pass
  ...
  bench in four states: 8 runs, 0 failed

The workload printed ``FIGURE page_clear_cycles 4403`` as in the two-state runs. The clean MBIST run printed 10,250
cycles against 10,249 there, with the same start and end times (22,335 and 124,635 ns), a difference in how the
simulators order the bench's events within one time step (``tb/README.rst``).

``make bench-four-state-fails`` runs the same with ``pb_port.sv`` edited so that the playback strobe register has no
reset value. Five runs then fail, the workload among them, because ``pb_clk`` stays unknown and playback never ends::

  +test=workload +seed=1: FAIL (build/bench4/bad/run/run2.log)
  bench in four states: 8 runs, 5 failed

The same edit passes all eight two-state runs in Verilator from its unique initial values (seed 1), where the register
starts at a known level and toggles. Both targets now run in continuous integration and among the own checks of
``make signoff``. They were not part of the clean-checkout run below.

Fourth whole run: both levels from a clean checkout
---------------------------------------------------

``make signoff THREADS=8`` was run on a clean worktree of commit ``6c1eff6`` on a newly set-up machine, with an
empty build folder. It synthesized, laid out and streamed both levels again, signed off each, ran the MBIST power and
IR drop run and the project's own checks, and ended with exit status 0 after about four hours, most of it in the
top's DRC (10,393 s, the kit's extra rules on one core). The RTL is still frozen at ``e6ee40f``, and the flow is
that of ``82ab71e``. The runs end::

  SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  OPEN  electrical   19 of 28 items passed, 386 s
  PASS  lvs          27 of 27 items passed, 3346 s
  PASS  drc          3 of 3 items passed, 10393 s
  SIGNOFF OPEN ssr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Every figure equals that of the third run: setup +0.655 ns in func and mbist and +0.997 ns in shift, hold
+0.094 ns, static drop 0.188 %, power 70.83 mW and, in the MBIST run, 110.98 mW (estimates, as before); the
partition's setup +0.558 ns, hold +0.070 ns and 2.62 mW. The lock, the goals and the record of the figures
(``runs/signoff.csv``) now pass as well, which is why 30 checks pass where the third run counted 29. The electrical
check fails only on the 16 DQ pads' 10.29 pF, as listed in ``signoff/pending``. The own checks gave the third run's
figures too: flat timing setup +0.619 ns (func, mbist) and +0.985 ns (shift), hold +0.107 ns; three chains of 2,303,
2,303 and 2,302 flops shifted, flash pins quiet; 21 of 21 control outputs known after reset; five register edges on
every lookup; SRAM clock advance 1.088 to 1.242 ns; and each check failed on its bad input. ``make handoff`` then
wrote 132 files with no fault, the reports of all three runs among them, since every input that they read was
unchanged.

The bench's eight runs took 47 s together inside the top's run and 41 s inside the partition's, against the bench's
budget of under 40 s. Run on their own, with only the top's DRC busy on one of the machine's 15 cores (``signoff run
signoff/ssr_chip.toml --only design,bench``), they took 44 s at four jobs and 40.4 s at one, against 27.7 to 29.7 s on
the machine of the earlier runs. The bench and the simulated time are unchanged, so the difference lies in the
machine; on this one the bench misses its time budget, which the README lists as open.

Third whole run
---------------

The top was signed off whole in run ``ssr_chip_partition_gates`` (``signoff run signoff/ssr_chip.toml -j 10
--record``, signoff 1.6d, from a clean worktree of commit ``4f990c8``) on the layout that the flow of commit
``82ab71e`` built, with the RTL still frozen at ``e6ee40f``. That flow differs from the second run's in one step: the
floorplan enters each partition input's gate for every layer (below). It ends::

  OPEN  electrical   19 of 28 items passed, 307 s
  PASS  antenna      1 of 1 items passed, 151 s
  PASS  lvs          27 of 27 items passed, 2761 s
  PASS  drc          3 of 3 items passed, 7493 s
          note: not counted: 1062 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN ssr_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults,
  record

The run took 125 minutes. The one open item is the DQ pads' load of 10.29 pF against the 10 pF at which the kit's
bidirectional pads' tables end, which ``signoff/pending`` lists. Every other figure is the second run's to the
picosecond or within 0.03 mW:

============================================  ==========================================
Figure                                        Value
============================================  ==========================================
Setup slack, func and mbist, slow corner      +0.655 ns (``u_seq0.dq_oe_q[6]`` to ``nand0_dq[6]``)
Setup slack, shift, slow corner               +0.997 ns
Hold slack, every mode, fast corner           +0.094 ns
Port skew of clk, slow corner                 0.130 ns (at most 0.5)
Placed cells, utilization                     40,024, 55.0 %
Static IR drop, functional workload           VDD 0.170 %, VSS 0.188 % (at most 2.5 %)
Power, functional workload, typical corner    70.8 mW, 29.9 mW of it in the pads (estimate)
MBIST run in mode mbist, typical corner       111.0 mW; static drop VDD 0.391 %, VSS 0.554 % (estimate)
============================================  ==========================================

The MBIST figures come from ``signoff run signoff/ssr_chip_mbist.toml --only power,ir -j 4`` on the same layout.

Partition pins' gates
~~~~~~~~~~~~~~~~~~~~~

The second run left ``antenna`` open on one net, ``net5571`` into ``u_ftl1/slot_full[0]``, at 276 times its gate on
Metal2 (below). The check was tried again under signoff 1.6d on that layout and marked the same net. The abstract
gives 149 of the partition's inputs their gate from Metal3 up, and the check counts such a gate on every layer, so
it judges the top's Metal2 at the pin against it. The floorplan stage now enters each of those gates for every layer
as well, so that the router repairs and checks the top by the same reading. On the new layout the router's own
repair added one jumper on that net (384 jumpers on 379 nets, where the second run's layout had 383 on 378), and
nothing else in the DEF moved but the names of five repair diodes. Timing at the end of the flow was unchanged. The
antenna row left ``signoff/pending``, and the project's own antenna check, which had stood in for it, was dropped,
since sign-off's check now serves.

The kit's antenna deck, made stricter as ``signoff help closing`` gives it (a diode counts only where it is larger
than 0.16 um2), was run by hand with KLayout on the whole GDS of this layout, partitions included: 72 minutes, no
marker in any rule. That run was not tried on a bad input, so it shows only that the deck found nothing.

Power
~~~~~

The functional power rose from the first run's 63.0 mW to the second's 70.9 mW, and the MBIST run's from 103.2 to
111.0 mW, with no change to the workloads. The cause is the partitions, not the layout. Both runs of this layout say
``each ftl_ctrl counts with the 2.616 mW of its own run``: sign-off counts each copy with the power of the partition's
own passing run, 7.85 mW for the three, and it had no such run on the first run's GDS. The layout of commit
``94d0fa7``, built again from its own checkout, gives 63.03 mW under signoff 1.6d (``--only power``), and the sum
of this layout's instances, partitions left out, is 62.98 mW. The macros' share of the MBIST run, 76.6 mW against
68.7 mW, holds the same 7.85 mW.

The project's own checks on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the routed database of ``82ab71e`` gives the second run's figures in every check: flat timing
setup +0.619 ns (func, mbist) and +0.985 ns (shift), hold +0.107 ns; the three chains of 2,303, 2,303 and 2,302 flops
shifted with the flash pins quiet; 21 of 21 control outputs known after reset; five register edges in every lookup;
SRAM clock advance 1.088 to 1.242 ns; the floorplan, pad order and 78 sets of triplicated registers clean. Each
also failed on its bad input. The routed picture, drawn again from this layout, is unchanged.

Placed timing of the same flow (``make ftl-timing chip-timing``, slow corner, 5 % OCV, ideal clocks): the top
+0.389 ns in func and mbist and +0.791 ns in shift at 37,339 cells and 54 % utilization, ``ftl_ctrl`` +0.554 ns in
func at 3,265 cells. Hold before the clock tree (-0.706 ns at the top) is not judged there; the tree and routing
stages repair it (+0.094 ns at sign-off).

Second whole run
----------------

The top was signed off whole again in run ``ssr_chip_pad_straps`` (``signoff run signoff/ssr_chip.toml -j 10
--record``, from a clean worktree of commit ``f86e2bb``) on the layout that the flow of commit ``0641566`` built, with
the RTL still frozen at ``e6ee40f``. That flow split the north and south VDD pad straps into fingers and kept the fill
clear of the seal ring; the rest of the flow is the first run's. It ends::

  PASS  lvs          27 of 27 items passed, 2594 s
  PASS  drc          3 of 3 items passed, 7285 s
          note: not counted: 1062 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN ssr_chip (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt,
  faults, record

The run took 122 minutes, 121 of them in the decks. Both open items stand in ``signoff/pending``: the DQ pads' load of
10.29 pF against the 10 pF at which the kit's bidirectional pads' tables end, and one antenna item that is a fault of
the check (below).

===========================  ===========================================================================
Group                        Result
===========================  ===========================================================================
project                      lock passes
function                     design, bench (13 items), coverage (97.1 % of lines, 95.2 % of branches),
                             mutants and gatesim (16 items) pass
logic                        size (27,875 cells), structure, crossings (16), equiv and rtl pass
timing                       corners, parasitics, slack (69), clocks (27), sdc (34), constrained (26)
                             and exceptions pass; electrical is open on the DQ pads' load
layout                       placement, macros, grid, routing and ir pass, power passes at 70.9 mW;
                             antenna is open on one partition pin (below)
decks                        DRC passes with the density rules, LVS passes all 27 items, and levels
                             finds the partition's own passing run on the same GDS
===========================  ===========================================================================

============================================  ==========================================
Figure                                        Value
============================================  ==========================================
Setup slack, func and mbist, slow corner      +0.655 ns
Setup slack, shift, slow corner               +0.997 ns
Hold slack, every mode, fast corner           +0.094 ns
Port skew of clk, slow corner                 0.130 ns (at most 0.5)
Placed cells, utilization                     40,024, 55.0 %
Static IR drop, functional workload           VDD 0.170 %, VSS 0.188 % (at most 2.5 %)
Power, functional workload, typical corner    70.9 mW, 29.9 mW of it in the pads
============================================  ==========================================

Power rose from the first run's 63.0 mW, and the MBIST run's from 103.2 to 111.0 mW, 76.6 mW of it in the macros
where the first run had 68.7 mW. The workloads are the same bench runs over the same windows; the third run (above) finds
the cause in the partitions' own power, which sign-off counts once the partition's run is on the same GDS. Both figures rest on the partitions' Liberty power and on activity from a zero-delay run, so they are
estimates. The second power run (``signoff run signoff/ssr_chip_mbist.toml --only power,ir``) gives a static drop of
0.554 % at most.

Every rule that the first run's deck marked is gone, but the bond pads' exits, which sign-off notes and does not count
(1,062 markers where the kit's bond pad meets its I/O cell). The kit's extra rules, which sign-off runs on a die of this
size at every run but a release, ran too, and mark two minimum-area rules inside the copies' outlines, where the run
does not count them: M1.d at 22 Metal1 via landings of 0.06 um2 on the
west edges of the three copies, and M3.d at one Metal3 piece inside ``u_ftl0``'s south edge. Each copy of ``ftl_ctrl``
has passed on its own, so the deck reads it as a black box and keeps only pieces of its wiring near the outline. The
pieces it measures are the landings alone, while in the GDS each overlaps a Metal1 wire of the partition that runs
further in::

  Metal1 of ftl_ctrl at (543.040, 1404.190) to (547.165, 1404.350)      in the die's GDS
  Metal1 of the via     at (542.975, 1404.165) to (543.265, 1404.375)   in the die's GDS and in the deck's input

A merge of every metal from Metal1 to Metal5 across the copies' edges of the full GDS, run by hand, found no polygon
under the kit's minimum area. A release of a design over 10,000 cells leaves the extra rules out, so these markers
count in no run of sign-off.

Antennas
--------

The first check of this layout marked one net::

  fail nets: 1 nets break an antenna rule: net5571 on Metal2 at u_ftl1/slot_full[0] (ratio 276.12, at most 200.00)

The partition's abstract gives that pin's gate from Metal3 up (``ANTENNAGATEAREA 0.1807 LAYER Metal3``), since inside
the partition the pin's Metal2 reaches the gate only through Metal3. The top's wire to the pin runs 230 um on Metal2
before it rises, and sign-off's check counts the gate on Metal2 as well. The layout stage's own antenna check, which
takes each gate from its layer, finds no violation on the routed top (``make check-antennas``, dropped since). Given the same gate
on Metal2 too, it marks this net at 286 and fails (``make check-antennas-fails``). The item stood in
``signoff/pending`` as a tool row until the third run (above). A diode on the net, which the global route stage placed beside the pin, joins it
through Metal3 and so does not change sign-off's Metal2 figure. An ECO that gave 48 partition pins a diode again after
the routed repair left this net's figure as it was, and was dropped.

The project's own checks
------------------------

Run on the same routed database, each target of ``make own-checks`` in turn. Every check also failed, as it must, on its
bad input.

=========================================  =================================================================
Check                                      Result
=========================================  =================================================================
Flat timing, func, mbist, shift            setup +0.619 / +0.619 / +0.985 ns (slow), hold +0.107 ns (fast),
                                           boundary paths of the copies +1.010 ns setup, +0.210 ns hold
Scan shift on the routed netlists          chains of 2,303, 2,303 and 2,302 flops shifted, flash pins quiet
Four-state reset, routed netlists          21 of 21 control outputs known from the first cycle
Lookup stages                              five register edges on every path from each copy through all six
                                           table macros
Clock tree, routed                         port registers within 0.103 ns of the mean; partitions within
                                           0.037 ns; SRAM advance 1.088 to 1.242 ns, every macro within the
                                           0.15 ns that the check allows around 1.1 ns
Floorplan, pad order, triple registers     pass, as in the first run
Antennas by each pin's layer               pass (above)
=========================================  =================================================================

The SRAM advance came within the check's window without a change to the clock tree stage. Routing after the new
grid slowed the register tree by less than before, so the three macros that stood at 1.255 to 1.287 ns now stand at
1.215 to 1.242 ns, with 8 ps left to the bound at ``u_map1``.

First whole run
---------------

The top was signed off whole (``signoff run signoff/ssr_chip.toml -j 8 --record``) on the routed database that the
flow of commit ``94d0fa7`` built, with the RTL frozen at ``e6ee40f``. Its decks were run again (``--only
drc,lvs,levels,macros``) on the GDS that the fill of commit ``1207794`` made from the same database, with the
partition's GDS carrying its own fill. These are the checks as they stood:

===========================  ===========================================================================
Group                        Result
===========================  ===========================================================================
project                      lock passes
function                     design, bench (13 items), coverage, mutants and gatesim (16 items) pass
logic                        size, structure, crossings (16), equiv and rtl pass
timing                       corners, parasitics, slack (69), clocks (27), sdc (34), constrained (26)
                             and exceptions pass; electrical is open on the DQ pads' load
layout                       placement, macros, grid, routing, antenna, power and ir pass
decks                        LVS passes every pin, port, open and short item and fails only inside
                             ``ftl_ctrl``, for want of the partition's own passing run on the same GDS
                             at the time; DRC is open (below)
===========================  ===========================================================================

The whole run ends ``SIGNOFF FAIL ssr_chip (not signed off): 26 passed; failed: drc, lvs, levels; open:
electrical``, where ``levels`` found no run of the partition on the GDS it read. Its deck, on the GDS of the earlier
fill, took 170 minutes and marked:

=====================================  ========  ================================================================
Rule                                   Markers   Where and why
=====================================  ========  ================================================================
Pad.fR_M2 to Pad.fR_TM2 (recommended)  1,149     the metal exits of every bond pad, which stands at the kit's
                                                 70 um offset below its pad; not yet understood
TM1Fil.c, TM2Fil.c                     298, 514  fill tiles 2.6 um from the seal ring's TopMetal rings, against
                                                 3 um: the fill is bounded by the EdgeSeal layer
M1Fil.c to M5Fil.c, AFil.c1, GFil.d    10, 4, 6  the same at the seal ring's corners
GFil.j                                 57,753    GatPoly fill crossing Activ fill with no end cap, both on grids
                                                 of their own
Slt.c.TM2                              3         the VDD straps to the three north and south VDD pads are 65 um
                                                 of TopMetal2, where 30 um is the most without slits
M2Fil.h                                1         one 800 um window at 24.71 % Metal2, which held the partition
                                                 with no fill of its own
=====================================  ========  ================================================================

The partition's fill and the nested Activ and GatPoly tiles went into the GDS that the decks were run on again. There
LVS passes whole, the partition's inside included now that its own run passes on the same GDS::

  PASS  macros       15 of 15 items passed, 242 s
  PASS  lvs          27 of 27 items passed, 2681 s

The deck's parts that had ended by then on the final GDS mark no density window, so the partition's fill closed the
last Metal2 window. They mark the same pad exits, fill beside the seal ring and wide straps as before, and two rules
that the earlier GDS did not break: M1.d, 22 Metal1 pieces of 0.06 um2 at the partitions' west edges, and M3.d, one
such Metal3 piece inside ``u_ftl0``'s outline. The cause of these two is not known yet. The front-end deck and two
of the extra decks were still running, so DRC on the final GDS is not complete in this record.

Timing, function and layout (first run)
---------------------------------------

Every mode was timed at the slow, typical and fast corners on extracted parasitics. Setup slack is +0.645 ns in
func and mbist and +0.998 ns in shift at the slow corner, hold +0.098 ns at the fast corner, with 46,200 endpoints
timed and 20 exceptions. The bench, its coverage and 50 mutants pass on the RTL, and every run passes on the
synthesized and the final netlist from three random starts and from all ones (gatesim). The final netlist is proved
equal to the synthesized one and to the RTL. Placement, macros, grid, routing (no marker, no open, no short) and
antennas pass, and power is 63.0 mW on the functional workload with a static drop of 0.146 % on VDD and 0.152 % on
VSS. The only open item among these is the DQ pads' load (``electrical``), which ``signoff/pending`` lists.

The second power run (``signoff run signoff/ssr_chip_mbist.toml --only power,ir``) takes the clean MBIST of the
first mbist run as its workload, from 22,335 to 124,635 ns, in mode mbist: 103.2 mW, 68.7 mW of it in the macros,
and a static drop of 0.359 % on VDD and 0.520 % on VSS. Both power figures rest on the partitions' Liberty power
and on activity from a zero-delay run, so they are estimates.

Equivalence and the partitions' scan inputs
-------------------------------------------

The first whole run failed ``equiv`` and ``rtl`` on one macro input::

  fail macros: 1 of 3332 macro inputs differ from the synthesised netlist: u_ftl2/scan_in

The RTL ties each partition's ``scan_in`` to its scan input pad, and the flow rewires it into its chain behind a
flop or, for ``u_ftl2``, a lockup latch that has no partner in the synthesized netlist. The input is read only
while ``scan_en`` is 1, so ``[[inserted]]`` now holds ``ftl_ctrl/scan_in`` at 0 beside ``scan_en``, and both checks
pass (``equiv`` in 32 s, ``rtl`` in 267 s).

A GDS that was not the database's
---------------------------------

The same first run read a GDS whose cells did not stand where the database had them (in the one row compared, an
antenna diode 7 um away), written by a GDS build that overlapped a rebuild of the layout, and its LVS reported
38,441 opens and 7,494 shorts, VDD with VSS among them. The GDS was streamed again from
the final DEF and checked cell by cell against it before the decks ran again. ``make chip-gds`` rebuilds it whenever
the routed database changes, so only a hand-run stage could leave it behind.

Fill
----

Fifteen 800 um windows over the logic bands were under the kit's 25 % on Metal1, Metal2 and Metal5 after the first
fill. Tiles set 0.42 um apart, Metal1 and Metal2 tiles laid along their layer's direction and least-width squares
in the filler cells' rows on Metal1 and in the rest of Metal2 left one window, at 24.71 % Metal2, over the partition
``u_ftl1``, whose GDS had no fill and 11.4 % Metal2. The partition now carries fill of its own
(``ftl_ctrl_signoff.rst``), which adds about 4,500 um2 of Metal2 to that window, where 1,845 um2 was missing. The partition's first fill showed that the Activ and GatPoly tiles, each laid on
a grid of its own, broke GFil.d and GFil.j where they met. The die's fill laid them the same way, and the whole run's deck
marked 57,753 GFil.j markers on it, with six GFil.d at a corner of the seal ring. Each Activ tile now carries its GatPoly bar across its
middle, which a 200 um trial region passed without a marker where the two separate grids gave 2,744.

The project's own checks (first run)
------------------------------------

Run on the same routed database (``make own-checks``):

=========================================  =================================================================
Check                                      Result
=========================================  =================================================================
Flat timing, func, mbist, shift            setup +0.672 / +0.672 / +0.985 ns (slow), hold +0.107 ns (fast),
                                           boundary paths of the copies +0.765 ns setup, +0.206 ns hold
Scan shift on the routed netlists          three chains of 2,303, 2,303, 2,302 flops shifted, flash pins quiet
Four-state reset, routed netlists          21 of 21 control outputs known from the first cycle
Lookup stages                              five register edges on every path from each copy through all six
                                           table macros
Clock tree, routed                         port registers within 0.113 ns of the mean; partitions within
                                           0.049 ns; SRAM advance 1.127 to 1.287 ns, three over 1.25 (open)
Floorplan                                  54.2 % placed, copies 803 um apart, chains 1,830 / 1,830 / 1,829
                                           top flops, layers and pins as planned
Pad order                                  every side as the specification's table
Triplicated registers                      78 sets of three in the synthesized, stitched, placed and routed
                                           netlists
=========================================  =================================================================

Each check also failed, as it must, on its bad input. Flat timing runs in OpenSTA on SPEF files that the router
extracts at one nominal corner, so its slow and fast figures share parasitics, while sign-off scales them by 1.12
and 0.88.
