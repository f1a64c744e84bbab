Seedeater-SSR integration manual
================================

Seedeater-SSR is a solid-state recorder controller in IHP SG13G2 at 100 MHz. The die ``ssr_chip`` carries an 87-pad
ring, ten SRAM macros, memory BIST, three scan chains and three placed copies of the hardened partition ``ftl_ctrl``
(``u_ftl0``, ``u_ftl1`` and ``u_ftl2``). This manual gives the integration team what it needs to place the die in a
package and on a board, and to reuse the partition: the views of both levels, the pads, clocks, resets and modes, the
IR-drop budget that the levels share and the partition's abstract.

This manual describes release 1.4, commit ``1a2c0d6``, which is not signed off. At the release bars the partition
passes and the die fails on the DQ pads' load alone (run record *Release 1.4*). Every view described here is
therefore a preliminary one, and the open items at the end of this manual say what stands between it and a signed-off
release.

Views and corners
-----------------

``make handoff`` writes the views of both levels to ``build/handoff/`` from the routed databases, together with the
reports of the sign-off runs that judged them, and lists every file with its SHA-256 digest in ``manifest.csv``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ssr_chip/ssr_chip.gds``
     - The die with its pad ring, bond pads, seal ring and fill tiles, the partition's layout included
   * - ``ssr_chip/ssr_chip.lef``
     - Abstract of the die, 4,060 x 2,396.52 um
   * - ``ssr_chip/ssr_chip_CORNER.lib``
     - Timing model of the die in mode func, one for each corner
   * - ``ssr_chip/ssr_chip.v``
     - Routed netlist, fill and antenna diode cells included
   * - ``ssr_chip/ssr_chip_CORNER.spef``
     - Parasitics of the routed die, one file for each corner
   * - ``ssr_chip/ssr_chip_MODE.sdc``
     - Constraints of modes func, mbist and shift, one file for each
   * - ``ssr_chip/ssr_chip_pads.csv``
     - The pad list in package order
   * - ``ftl_ctrl/ftl_ctrl.gds``
     - The partition with its own fill tiles, which the top's fill keeps clear of
   * - ``ftl_ctrl/ftl_ctrl.lef``
     - Abstract of the partition, 460.8 x 230.58 um
   * - ``ftl_ctrl/ftl_ctrl_CORNER.lib``
     - Timing model of the partition, the one that the die was built and signed off with
   * - ``ftl_ctrl/ftl_ctrl.v``
     - Routed netlist of the partition
   * - ``ftl_ctrl/ftl_ctrl_CORNER.spef``
     - Parasitics of the routed partition, one file for each corner
   * - ``ftl_ctrl/ftl_ctrl_MODE.sdc``
     - Constraints of modes func and shift, one file for each
   * - ``reports/RUN/``
     - Sign-off reports: setup, hold, slew, capacitance, fanout and skew for each mode and corner, static IR drop and
       power, the MBIST simulations on the RTL and on the routed netlist, the workload simulation, and
       ``report.json`` with every figure
   * - ``reports/by_mode.rst``
     - Summary of those runs by level and mode: setup at the slow corner, hold at the fast and slow corners, each with
       its worst path, endpoints, failing endpoints and total negative slack, and power and IR drop under each run's
       activity

``CORNER`` is one of the kit's three corners with 5% on-chip variation: ``slow`` at 1.08 V and 125 C, ``typ`` at
1.2 V and 25 C, and ``fast`` at 1.32 V and -40 C. Each corner's timing model is written in a session with that
corner alone, because a session with several corners loaded gives every model the slow corner's clock-to-output
delays. The models are written from constraints without the board's drivers and loads, which a model would otherwise
count into every arc, so their tables take the board's drive and load directly.

The hand-off constraints are those of sign-off. They carry 5% derates, 300 ps of setup uncertainty on ``clk`` and
600 ps on every other clock, 50 ps for hold, 10 pF on every output, a ``sg13g2_buf_4`` driving each input-only pad
and a 1.2 ns transition on DQ. The written files keep the commands but not the reasons for the exceptions, which
stand in the project's constraint files under ``constraints/``.

The parasitic extraction has one model, so the three corners' SPEF files hold the same values. The nets between a
port and its pad join by abutment and have no wire, so they have no entry in the die's SPEF.

A sign-off run's reports are copied only when every file that the run read is unchanged since, by its digest in the
run's ``report.json``. Otherwise ``make handoff`` fails and names the changed files, so a hand-off never pairs views
with the reports of an earlier build.

Pads and pin order
------------------

The pads are listed in *Seedeater-SSR pad list*, in package order, with each pad's side, its position along that
side and its bond pad centre in die coordinates, the pad cell, the port or supply net, the direction, the drive and
the supply domain. ``make pad-list`` writes that document from the routed top, and the hand-off's
``ssr_chip_pads.csv`` holds the same rows with each pad's instance name. Continuous integration holds the committed
list to the order of the specification's pad table (``make check-pad-list``), and the whole sign-off also requires it
to equal a list written afresh from the routed top (``make check-pad-order``).

Signal pads are the kit's ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs and
``sg13g2_IOPadInOut16mA`` for the flash data buses. The die's supplies are ``VDD`` and ``VSS`` for the 1.2 V core and
``IOVDD`` and ``IOVSS`` for the 3.3 V pad ring. The bond pads are 70 um squares on TopMetal2. In the die's LEF the
supply pins are the bond pads themselves, and each signal pin is the TopMetal1 strip under its bond pad where the
database joins the pad.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - The board, through the west pad ``clk``
     - 10 ns, 40 ns in shift
     - All logic outside the two domains below, the ten macros and the three partitions
   * - ``rec_clk``
     - The payload, through the north pad ``rec_clk``
     - 20 ns, asynchronous to ``clk``
     - Record capture, the record FIFO's write side and ``rec_ready``
   * - ``spi_sck``
     - The host, through the west pad ``spi_sck``
     - 100 ns at the fastest, asynchronous, runs only inside a frame
     - SPI shift register
   * - ``pb_clk``
     - Forwarded on its output pad, ``clk`` divided by two
     - 20 ns
     - Times ``pb_valid``, ``pb_last`` and ``pb_data`` at the sink
   * - ``nandN_we_n``, ``nandN_re_n``
     - Forwarded on their output pads, ``clk`` divided by two while active
     - 20 ns
     - ``WE#`` times the command, address and write data at the flash, ``RE#`` the read data from it

``N`` is 0 or 1. Each forwarded clock is a toggle register beside its pad, and the constraints declare it as a clock
generated on the output port. No logic runs on a divided clock. The registers beside each forwarded clock change in
the core cycle in which it falls and never on the edge that raises it, and flash read data are captured two core
cycles after ``RE#`` falls, as a multicycle path from the ``RE#`` clock.

``rec_clk`` crosses to ``clk`` through a Gray-pointer FIFO, ``spi_sck`` through a toggle handshake with held data,
and each R/B# input through a two-register synchronizer. Each crossing is bounded by one core period and has no hold
check. The ``clk`` tree is rooted near the ``clk`` pad and reaches the ten macros, the partitions' clock pins,
balanced against the insertion delay of their views, and the top's registers. The macros' clocks run about 1.1 ns
ahead of their I/O registers at the slow corner, measured at 1.09 to 1.24 ns (``make chip-clock-check-routed`` on the
routed top of ``82ab71e``). The ``rec_clk`` and ``spi_sck`` trees stay local to their pads.

In test mode every domain runs on ``clk``: the ``rec_clk`` and ``spi_sck`` domains take it through test clock
multiplexers, and a lockup latch stands wherever a scan chain crosses from one clock tree to another.

Resets
------

``rst_n`` is the chip reset, active low. It is asserted asynchronously and released through synchronizers, three in
the ``clk`` domain and one in the ``rec_clk`` domain. Each partition copy and the top's logic take their reset from a
vote of their own over the three ``clk`` synchronizers. The record soft reset also asserts the ``rec_clk``
synchronizer. The SPI frame logic has no synchronizer, because it is cleared while ``spi_cs_n`` is high or ``rst_n``
is low, and a frame must not overlap the release of ``rst_n``. The constraints bound ``rst_n`` like the R/B# inputs,
to one core period with no hold check.

The soft resets are synchronous clears in the ``clk`` domain, set by the ``CONTROL`` register over SPI: record,
playback, channel 0, channel 1 and codec. The controllers and the tables are reset only by ``rst_n``. What each reset
clears is given in *Seedeater-SSR interface*, Resets. While ``test_mode`` is 1 each synchronizer passes ``rst_n``
straight through, so scan controls every reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered by
     - Clocks
     - Constraints
   * - func
     - ``test_mode`` and ``scan_en`` at 0, MBIST idle
     - All of the clocks above
     - Functional paths, ``A_BIST_EN`` held at 0
   * - mbist
     - ``test_mode`` at 0 and an MBIST start over SPI
     - As in func
     - The MBIST controller to the macros' BIST ports and their outputs to the compare, ``A_BIST_EN`` held at 1
   * - shift
     - ``test_mode`` and ``scan_en`` at 1
     - ``clk`` alone, at its shift period
     - Scan paths, every port held to 40% of the period against ``clk``

The die leaves reset in mode func. MBIST starts when the host writes 1 to bit 0 of ``MBIST_CONTROL`` (0x28). The start
is accepted only while the controllers are idle and ``CONTROL`` bits 4:0 are all 1, which holds the record, playback,
channel and codec units in soft reset. Otherwise it is refused with ``MBIST_STATUS`` bit 2 and ``IRQ_STATUS`` bit 7.
MBIST runs March C- on all ten macros at once. At the end ``MBIST_STATUS`` shows done (bit 1) and one fail bit per macro
(bits 12:3), in the order ``u_map0`` to ``u_map3``, ``u_state0``, ``u_state1``, ``u_pbuf0a``, ``u_pbuf0b``,
``u_pbuf1a`` and ``u_pbuf1b``, and ``IRQ_STATUS`` bit 1 is set. The clean run over all ten macros took as long as *Seedeater-SSR interface*, MBIST, gives on the RTL and on the
routed netlist, and a stuck cell planted in ``u_state1`` or ``u_pbuf1a`` set that macro's fail bit alone (release 1.0, run record *ssr_chip MBIST
simulation*; an estimate, from behavioural SRAM models without delays). MBIST overwrites the tables and the page buffers, so every table word reads as
unformatted until the next format. The registers are described in *Seedeater-SSR interface*, Registers and MBIST.

Scan shifts with ``test_mode`` at 1, ``scan_en`` at 1 and ``rst_n`` held high, which the shift constraints assume.
Chain N runs from ``scan_in[N]`` through ``u_ftlN`` first and then a third of the top's flops to ``scan_out[N]``, and the chains hold 2,303, 2,303 and 2,302 flops
(``make scan-shift-routed`` on the routed top of ``82ab71e``). While ``test_mode`` is 1 every flash chip enable is
high, every ``WP#`` is low, the DQ drivers are off and the DQ inputs are held off the read capture registers, so
shifting sends nothing to a fitted flash stack. The ``scan_out`` pads are low while ``test_mode`` is 0. Capture runs
with ``test_mode`` at 1 and ``scan_en`` at 0; no sign-off constraint set covers it, and ``constraints/ssr_chip/capture.sdc``
times it flat at the shift period.

Revisions and spare cells
-------------------------

``ID`` (0x00) reads the device code, the base revision and the metal revision, 0x5353_5230 for releases 1.3 and
1.4, which differ on TopMetal2 and in the clock tree and routing but not in their revision number. Each
metal revision bit is a tie cell with a tie of the other value placed beside it, and each level carries spare cells
(56 in each ``ftl_ctrl`` copy, 588 at the top) with every input tied and every output open, so a later fix and its
revision number can be made on the metal and via layers alone. The spares sit in the layout's ordinary rows and need
nothing from the integrator. ``eco/README.rst`` describes how a change is made.

IR-drop budget
--------------

Static drop is held to 3% of each rail under both the functional workload and the MBIST run. The levels share that
budget as below, and each level's sign-off limits hold it to its own share.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Functional workload
     - MBIST run in mode mbist
     - Run (commit)
   * - ``ssr_chip``
     - 2.5%
     - VDD 0.180%, VSS 0.192%
     - VDD 0.394%, VSS 0.556%
     - release 1.4 (``1a2c0d6``), run record *Sign-off reports by level and mode*
   * - ``ftl_ctrl``
     - 0.5%
     - 0.019%
     - Not run at this level; the top's MBIST run counts each copy by its view
     - release 1.4 (``1a2c0d6``), the same record

Every figure is an estimate, since it rests on the partitions' power from their Liberty views and on activity from a
zero-delay run.

Partition abstract
------------------

``ftl_ctrl`` is 460.8 x 230.58 um. It routes its signals up to Metal4 and carries its grid on Metal5 and TopMetal1.
The abstract blocks Metal1 to TopMetal1 over the whole outline, so no top wire crosses a copy below TopMetal2, and the
top's TopMetal2 carries power alone.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Ports
   * - North
     - 77, in the middle 72 um
     - Metal2 and Metal4
     - The table interface (``tbl_*``), which faces band T
   * - West
     - 117
     - Metal3
     - ``clk``, ``rst_n``, scan, host command, state port, checkpoint clear, hold and error injection, which face the
       register file and the restore walk by the west pads
   * - South
     - 175
     - Metal2 and Metal4
     - Channel commands, slot completion, the record window and the voted status, which face bands D and S

The top keeps 50 um above and below each copy, reaching 50 um past its ends, and 20 um west of it free of logic, as
soft keep-outs in which only buffers may stand. The abstract gives each input's gate from the layer where the wire
inside the partition first reaches it, and the top's floorplan enters that gate for every layer, so that the router's
antenna repair and sign-off's antenna check read the top's wiring at such a pin alike.

The partition's supply pins are ``VDD`` and ``VSS``, twelve TopMetal1 straps each, 3.28 um wide at a 40 um pitch
across the rows. Inside, the Metal1 rails follow the rows and reach TopMetal1 through via stacks, and Metal5 straps
mid-row, four rows apart, join TopMetal1 as well. The top's TopMetal2 straps cross the copies and join each copy's
TopMetal1 supply pins by vias alone.

The partition's ports are budgeted at 40% of the period each way against the clock, which holds up to 2 mm of
buffered top wire and the top's register or voter. ``state_word`` and ``state_load`` have budgets of their own, set
by the restore walk. Outputs see 0.06 pF, the top's first repeater and about 300 um of wire.

Status and open items
---------------------

The figures below come from *Seedeater-SSR*, Status, and name the run and commit that made them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run (commit)
   * - ``ftl_ctrl`` at the release bars
     - SIGNOFF PASS, 28 checks
     - the sign-off runs of ``make signoff RELEASE=1`` on a clean checkout of ``1a2c0d6`` (release 1.4)
   * - ``ssr_chip`` at the release bars
     - SIGNOFF FAIL on electrical alone (the DQ load), 30 checks passed
     - the same run
   * - Setup, slow corner, every mode
     - top +0.489 ns (func and mbist) and +0.982 ns (shift), ``ftl_ctrl`` +0.662 ns (func) and +9.662 ns (shift)
     - the same run, run record *Sign-off reports by level and mode*
   * - Hold, fast and slow corners, every mode
     - top +0.124 ns fast and +0.316 ns slow, ``ftl_ctrl`` +0.074 ns fast and +0.279 ns slow
     - the same run and record
   * - Flat timing, every mode
     - setup +0.459 ns (+0.965 ns in shift), hold +0.108 ns
     - the same run
   * - Power, typical corner
     - 73.4 mW on the functional workload, 111.9 mW over the clean MBIST run (estimates)
     - the same run and record
   * - Static IR drop
     - VDD 0.180%, VSS 0.192% on the functional workload; VDD 0.394%, VSS 0.556% over MBIST; ``ftl_ctrl`` 0.019% (estimates)
     - the same run and record
   * - MBIST
     - all ten macros clean in the bench on the RTL and the netlists, 10,249 cycles from the rise of ``spi_cs_n``,
       which the bench raises 100 ns after the 40th rising edge of ``spi_sck`` (estimate)
     - the same run; run record *ssr_chip MBIST simulation* (release 1.0) for the planted faults

These items are open.

- The 16 DQ pads carry 10.29 pF at the slow corner, where the delay tables of every bidirectional pad in the kit end
  at 10 pF. The load is the board load of the hand-off constraints and the pad's own pin, 0.292 pF slow, 0.284 pF
  typical and 0.278 pF fast, with nothing from the bond pad or the port wire. It closes with a kit view of the pad past
  10.3 pF or a DQ board load of at most 9.7 pF. The row stands in sign-off's pending list and is recorded in run
  record *ssr_chip DQ pad load* (clean build of ``eec2283``).
- The south pin order is this design's own. It stays open until it is confirmed against the flash-stack board.
- The bond pads are the kit's TopMetal2 squares. Each port's pin stands on its pad's TopMetal1 pin under the bond
  pad, so no signal wire uses TopMetal2, but the bond pads themselves are on that layer.
- The kit's extra rules marked 23 minimum-area pieces in release 1.0, where the deck cuts the partitions' wiring at
  their outlines. Sign-off does not count them, since they lie inside copies that passed on their own, and a release
  of a design of this size leaves the extra rules out. They were not run on releases 1.1 to 1.4 (run record
  *ssr_chip sign-off*).
- The sign-off DRC does not report rule TM2.bR, 5 um of space beside a TopMetal2 line wider than 5 um over a run of
  more than 50 um, and passed release 1.3, whose ring loops broke it along the south and north sides. Release 1.4's
  loops are 5 um apart there, and ``make chip-wide-space``, one of the project's own checks, finds no marker on its
  GDS (run record *Release 1.4*).
- Mutation testing of the chip leaves survivors, each listed with the reason that it survives in *Testbench of
  ssr_chip*, Mutation testing. The reasons rest on reading the RTL, not on a proof.
- The chip bench's eleven runs took 25.8 s in the release run of release 1.4 and 42.3 s in that of release 1.3,
  against their budget of 40 s, which sign-off notes and does not fail; their time depends on the machine and its
  load (*Testbench of ssr_chip*).
- The MBIST runs are zero-delay simulations with behavioural SRAM models that plant one stuck cell in two of the ten
  macros, and the bench's cycle figures hold to one cycle (run record *ssr_chip MBIST simulation*).
- The partition's Liberty views, by which sign-off times the top, agree with flat timing within 50 ps at every compared
  pin of the three copies, in func and shift, for setup at the slow corner and hold at the fast one. Mode mbist, the
  typical corner, hold at the slow corner and setup at the fast one were not compared (run record *ssr_chip boundary
  timing*).
- No sign-off mode times the scan capture cycle, with ``test_mode`` high and ``scan_en`` low. Flat timing of it at
  the shift period of 40 ns meets setup by 0.468 ns and hold by 0.108 ns in the release run of release 1.4; capture
  at speed is not timed (run record
  *ssr_chip scan capture timing*).
