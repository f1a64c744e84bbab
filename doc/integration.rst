Seedeater-SSR integration notes
===============================

The die and its controller partition are handed over as views built from the routed databases. ``make handoff``
writes them to ``build/handoff/``, together with the reports of the sign-off runs that judged them, and lists every
file with its SHA-256 digest in ``manifest.csv``. The design is not signed off yet (see the README's status), so the
hand-off is a preliminary one.

Contents
--------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ssr_chip/ssr_chip.gds``
     - The die with its pad ring, bond pads, seal ring and fill, the partition's layout included
   * - ``ssr_chip/ssr_chip.lef``
     - Abstract of the die, 4,060 x 2,396.52 um
   * - ``ssr_chip/ssr_chip_CORNER.lib``
     - Timing model of the die in mode func, one for each of the slow, typical and fast corners
   * - ``ssr_chip/ssr_chip.v``
     - Routed netlist, fill and antenna diode cells included
   * - ``ssr_chip/ssr_chip_CORNER.spef``
     - Parasitics of the routed die
   * - ``ssr_chip/ssr_chip_MODE.sdc``
     - Constraints of modes func, mbist and shift, each in one file
   * - ``ssr_chip/ssr_chip_pads.csv``
     - Pad list in the order of each side
   * - ``ftl_ctrl/ftl_ctrl.*``
     - The same views of the controller partition (``.gds``, ``.lef``, ``.v``, a ``.lib`` and ``.spef`` for each
       corner, and ``.sdc`` for modes func and shift)
   * - ``reports/RUN/``
     - Sign-off reports: setup, hold, slew, capacitance, fanout and skew for each mode and corner, static IR drop and
       power, the MBIST and workload simulations, and ``report.json`` with every figure

Pads
----

The pad list gives each pad's side, its position along that side, its signal or supply, the I/O cell and the centre of
its bond pad in die coordinates. Positions run west to east on the south and north sides and south to north on the
west and east sides, as in the specification's pad table. The south order is the specification's own and still has to
be confirmed against the flash-stack board.

The bond pads are 70 um squares on TopMetal2. In the die's LEF the supply pins (``VDD`` and ``VSS`` at 1.2 V,
``IOVDD`` and ``IOVSS`` at 3.3 V) are the bond pads themselves, and each signal pin is the TopMetal1 strip under its
bond pad where the database joins the pad.

Timing views
------------

Each corner's timing model is written in a session with that corner alone. A session with several corners loaded
would give every model the slow corner's clock-to-output delays. The models come from constraints without the board's
drivers and loads, which the models would otherwise count into every arc, so the tables take the board's drive and
load directly. The die's model covers mode func. The partition's model is the one that the die was built and signed
off with.

The hand-off constraints are those of sign-off: 5% derates, 300 ps of setup uncertainty on the core clock and 600 ps
on the others, 50 ps for hold, 10 pF on every output, a ``sg13g2_buf_4`` driving each input-only pad and a 1.2 ns
transition on DQ. The written files keep the commands but not the reasons for the exceptions, which stand in the
project's constraint files.

The parasitic extraction has one model, so the three corners' SPEF files hold the same values. The nets between a port
and its pad join by abutment and have no wire, so they have no entry in the die's SPEF.

Reports
-------

A sign-off run's reports are copied only when every file that the run read is unchanged since, by its digest in the
run's ``report.json``. Otherwise ``make handoff`` fails and names the changed files, so a hand-off never pairs views
with reports of an earlier build. The MBIST simulation is the bench's MBIST runs in sign-off, which print
``FIGURE mbist_cycles`` for the clean run over all ten macros before the planted fault.
