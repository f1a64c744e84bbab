Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each
finding below has a failing case that was worked by hand, and the plan was changed as stated. A second round on the
same plan added C1 to C5. The last column names the bench run (``+test=NAME`` of the top-level testbench), model or
layout run that covers the case, and says where that is not yet in place.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A map write at cycle 0 writes back at about cycle 6. A lookup of the same word at cycle 1 ends at cycle 10, a
       lookup of another word in that macro at cycle 4 takes six cycles, and an SPI access can take the slot. The
       five-cycle lookup bound breaks.
     - The controllers issue one table request at a time and wait for it. SPI access, format and table injection start
       only while the controllers are idle.
     - Assertion on every lookup in the table engine. ``tables`` mixes lookups, table writes and SPI table traffic. The
       pipeline model (``model/table_pipeline.m``). ``make check-lookup`` counts five register edges on every path
       from each copy's request to its result in the routed netlist.
   * - R2
     - With tR = 25 us and the bus idle during tR, a two-channel scrub takes (8,426 + 2,500) / 2 = 5,463 cycles a page
       against the goal of 4,800.
     - The sequencer hides tR with read cache sequential (31h), transferring one page while the flash reads the next.
     - ``FIGURE page_clear_cycles`` of ``workload``, with tR = 25 us in the flash model.
   * - R3
     - Cycles per page are 8 x 4,200 / CHIEN_PAR: 4,800 at 7 and 5,600 at 6. Choosing CHIEN_PAR by cell count alone could
       pick 6.
     - CHIEN_PAR is chosen within 8 to 16. A chip over its size at 8 keeps 8 and the planned size is corrected.
     - Cell count of the first synthesis in ``runs/`` and ``FIGURE page_clear_cycles`` at the chosen value.
   * - R4
     - A reset released through a synchronizer on ``spi_sck`` holds the shifter for the first two edges of the first
       frame, because that clock runs only inside frames. The command is misread.
     - The frame logic is cleared asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low, with no synchronizer on
       ``spi_sck``.
     - ``resets``: an SPI access in the first frame after ``rst_n``, after each soft reset and after a frame cut short.
   * - R5
     - A stray load with select 2 in the restore control loads a stale voted word into every copy, and a flip in a held
       voted word is loaded everywhere.
     - Each copy loads the live vote of the three words, formed at its own boundary, only where its word differs. The
       walk's select and load are triplicated and voted at each copy.
     - The message model (``model/checkpoint.m``) with upsets in the restore control. ``tmr`` with upsets in each copy,
       one during a walk.
   * - R6
     - A flip in a single lookup result register or in the single reset synchronizer reaches all copies alike, so the
       vote cannot mask it.
     - The lookup result, channel status and host command are registered once for each copy. The clk reset has three
       synchronizers and each copy takes their vote.
     - The message model with an upset in a shared input, and the netlist check of C5.
   * - R7
     - Two flipped bits in one map entry, then a write to the other entry of the word, re-encode the word and hide the
       corruption. A bad block becomes allocatable.
     - A read-modify-write that finds a double error writes nothing, fails and latches the address. Single errors found
       by a controller request are written back corrected.
     - ``tables``: single and double errors injected over SPI, then a write to the same word.
   * - R8
     - An MBIST start while the engine reads a macro breaks the datasheet rule around ``A_BIST_EN``. March data replace a
       page awaiting program, and the all-zero words left behind decode as valid entries.
     - MBIST starts only with the data path in soft reset and the controllers idle, otherwise it is refused. Collars
       hold the enables low around ``A_BIST_EN`` changes. Format sets a spare bit, and a word without it reads as
       unformatted.
     - ``mbist``: a refused start during traffic, a clean run, and a lookup afterwards flagged unformatted.
   * - R9
     - A ``buf_4`` driver on the bidirectional DQ ports drives their 10 pF load, adding about 10.9 ns and 15.6 ns of slew,
       so the DQ capture misses by about 6.4 ns.
     - The driver applies to input-only ports. DQ takes the pad's input transition, since its 9 ns already includes the
       flash's drive.
     - Sign-off's sdc and electrical checks, and the DQ read paths in the first placed timing at the slow corner.
   * - R10
     - About 14,300 cells in a 200 um band S reach 82 to 85% after the tree and repair, with 1,400 macro pin nets, while
       band D sits near 15%. A 300 um partition fills a 300 um band D.
     - ``bch_kes`` and ``bch_chien`` move to band D. Band S is 260 um and band D 330 um, and ``ftl_ctrl`` is about
       400 x 230 um.
     - The congestion map and cell density of the top's first global placement, and the floorplan check on partition
       clearance.
   * - R11
     - ``A_DIN`` holds about 1.05 ns and ``A_ADDR`` 0.85 ns after the clock at the slow corner, so 0.5 ns of early macro
       clock leaves about -0.22 ns on every macro input.
     - The macro clocks are planned about 1.1 ns ahead of their I/O registers.
     - Sign-off's setup and hold on the routed top, every mode at both corners, which pass with the macro paths
       among them. ``make chip-clock-check-routed`` measures the advance on the routed top at 1.09 to 1.24 ns, every
       macro within the 0.15 ns that it allows around 1.1 ns.
   * - C1
     - Both channels scrub. A checkpoint for channel 0 holds the copies while channel 1 completes. If the completion is a
       one-cycle pulse and the running command's context is not saved, it is lost and all copies wait forever in
       agreement.
     - Completions are levels held per page buffer until the copies acknowledge them, and the saved state holds the
       context of every outstanding operation on both channels. The message model has two channels.
     - The message model with a completion during a walk. ``workload`` scrubs both channels with a walk after every
       page.
   * - C2
     - A payload sending one byte per 20 ns fills a channel's two page buffers faster than one channel programs them,
       and the record port had no way to stop it. Bytes were dropped in mid-record while playback reported clean data.
     - The record port's ``rec_last`` input becomes the ``rec_ready`` output. The record length comes from the command,
       pages alternate between the channels, and any overrun is reported.
     - ``errors``: a record stream that meets full page buffers, with and without the source obeying ``rec_ready``.
   * - C3
     - A recorded page of all 00h encodes to all-zero parity and is stored as all FFh, exactly like an erased page, so it
       was reported as erased.
     - A marker byte programmed 00h without inversion follows the last sector. A page is erased only if most of the
       marker's bits read 1.
     - ``workload`` records and plays back an all-zero page, and ``errors`` reads an erased page.
   * - C4
     - A block marked bad at erase count 3 never passes half the range, so the erase-count base never rises and good
       blocks wrap or saturate at 4,095.
     - When a good block's count reaches 4,032 the base is raised by 2,048 and every count that is not a bad block's drops
       by 2,048, stopping at zero. Bad blocks take no part.
     - The controller's unit bench (``tests/unit/ftl_ctrl_tb.sv``) holds a block marked bad at count 3 through a rebase
       that another block's count of 4,032 starts, and the table engine's unit bench checks that a rebase leaves bad
       entries alone. No top-level bench run reaches 4,032 erases.
   * - C5
     - The three reset synchronizers, walk controllers and per-copy input registers have the same inputs, so synthesis
       can merge each set into one register, and equivalence checking still passes.
     - Synthesis keeps every register, and the redundant sets carry names that mark their copy. A project script checks
       the final netlist for all three registers of each set.
     - ``make check-redundancy`` in CI on the synthesized netlist of the top, and on the stitched, placed and routed
       ones where they exist (78 sets of three registers), and ``make check-redundancy-fails`` on a hand-written
       merged netlist.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R12
     - A nine-error pattern near a weight-17 codeword decodes wrongly, about once in 10^7 random patterns.
     - Detection beyond eight errors is stated as probable.
     - ``errors``: random nine-error sectors. The reference model's self-check counts detections.
   * - R13
     - Registers outside the walk were never repaired, so an upset output register could later be outvoted by a second
       upset.
     - Output registers are in the walked state, and intermediate registers are cleared at the checkpoint.
     - ``tmr``: an upset of an output register between commands.
   * - R14
     - A 12-bit saturating erase count stops wear levelling after about five days of recording at 20 MB/s.
     - Counts are relative to a base held in the controllers, rebased at half range (see C4).
     - The controller's unit bench (see C4).
   * - R15
     - Scan shift drove random NAND commands to a fitted flash stack.
     - ``test_mode`` forces every ``CE#`` high, ``WP#`` low and the DQ drivers off.
     - ``make scan-shift`` and ``make scan-shift-routed`` check those pads throughout a shift of all three chains,
       on the stitched and on the routed netlists.
   * - R16
     - Erased pages never decode, since an all-ones sector has non-zero syndromes.
     - Data and parity are inverted on the flash, so an erased page reads as all zeros.
     - ``errors``: a read of an erased page.
   * - R17
     - The locked cell counts are twice the planned size.
     - No change. The locked figure is a ceiling against synthesis settings. The project holds its count against the
       planned 31,000 in its own records.
     - Cell counts in ``runs/``.
   * - R18
     - ``irq`` and live scan outputs could not meet a 40% budget behind a die-wide clock tree.
     - ``irq`` is an asynchronous level bounded by ``set_max_delay`` with a reason, and ``scan_out`` stays low outside
       shift.
     - Sign-off's constrained and sdc checks.
