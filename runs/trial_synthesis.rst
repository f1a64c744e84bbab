Trial synthesis of the whole chip
=================================

The first synthesis of every unit together, at the slow corner (1.08 V, 125 C) with ``CHIEN_PAR`` = 8 and the
register-keeping policy that the triplicated sets need. ``ftl_ctrl`` was synthesized on its own and is a black box at
the top. The counts are standard cells, pads and macros aside.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Buffers
     - Area (um2)
   * - ``ssr_chip`` (top logic)
     - 29,486
     - 5,374
     - 1,588
     - 500,079
   * - ``ftl_ctrl`` (one copy)
     - 2,957
     - 422
     - 98
     - 46,696
   * - Chip
     - 38,357
     - 
     - 
     - 

The plan assumed 31,000 cells with the top at 23,500. At ``CHIEN_PAR`` = 8 the chip is already 24% over, and each step
of ``CHIEN_PAR`` adds about 330 cells (unit syntheses at 8, 12 and 16 gave 4,821, 6,372 and 7,466 cells for the Chien
search). ``CHIEN_PAR`` therefore stays at 8, and the planned size in the specification is corrected to about 38,400.

With ideal clocks, the worst core path is the 1024x64 macro read into its output register (7.64 ns against 9.5 ns,
1.86 ns spare). The flash data and playback outputs read about 4 ns short against their forwarded clocks, because the
forwarded clocks' own pad delay is only counted once clocks are propagated. The reset's assertion paths read 24 ns over
their bound before any buffering. None of these figures is from a placed design.

The redundancy check found all 77 triplicated register sets intact in this netlist.
