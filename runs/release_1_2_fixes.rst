Fixes in release 1.2
====================

Release 1.1 (``ff99800``) has four defects that need changes to the RTL and the flow: a reset that can destroy a table
word, clear strips that stand over one controller copy only, scan chain 2 one stage too long, and an RTL assertion that
fails in a copy which an upset has put out of step. All four changes come after RTL freeze (``e6ee40f``), and the
defects are their reasons. They go into one new layout of every layer, release 1.2, so its base revision is 2 and
``ID`` reads 0x5353_5220. Each defect now has a check or a test that fails on release 1.1 and passes on 1.2. The
release run itself is recorded in *Release 1.2*.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``d36daf3``
     - The wrappers' ``men_q``, ``wen_q`` and ``ren_q``, the collars' ``bist_en``, ``bist_men``, ``bist_wen`` and
       ``bist_ren``, and the table engine's write stage (``wr_valid``, ``wr_select``, ``wr_row``, ``wr_word``,
       ``wr_raw`` and the rest of that register group) take the reset at their data inputs and clear on a clock edge.
       The reset crossing's reason covers the assertion path.
   * - ``af0c576``
     - ``make check-macro-controls`` and ``check-macro-controls-fails``, among the own checks.
   * - ``4804a12``
     - The partition loop of the top's floorplan has names of its own, so each copy gets its own strips; the
       floorplan check requires a soft keep-out over the north, south and west strip of every copy, and ``make
       chip-floorplan-check-fails`` shows it failing on a removed strip.
   * - ``10461e1``, ``9e152fb``
     - The scan stitch keeps the lockup latch ahead of a flop on an inverted clock and puts none after it.
   * - ``7dde7e9``, ``524e332``
     - The lookup latency is asserted at the top on the voted request against all three copies' responses, and no
       longer in ``ftl_ctrl`` on each copy's own request; the controller's unit bench asserts the same against its
       stand-in engine. The chip bench has a new run, ``+test=upset +seed=3``.
   * - ``820c5b4``
     - The clock tree stage picks each delay cell by the gap it leaves (below).
   * - ``ee74637``
     - ``ID`` base revision 2.

Reset into the table macros
---------------------------

``rst_n`` falls asynchronously and reached ``men_q``, ``wen_q`` and ``ren_q`` of every wrapper through its
synchronizer's clear path at once, while ``addr_q`` and ``din_q`` kept the write. A fall inside the macro's window
around the clock edge (``A_MEN`` setup 0.32 to 0.46 ns and hold 0.29 to 0.38 ns at the slow corner in the kit's
Liberty) moved ``A_MEN`` and ``A_WEN`` there, and the word written was undefined, in general with more bits wrong than
SEC-DED corrects. Clearing the wrapper registers on a clock edge alone is not enough for the tables: the wrappers take
the write from the engine's write stage at E5, and that stage was cleared at once too, so a fall just before E5 could
change the row or data under a write enable that the wrappers still took. The write stage now clears on a clock edge
as well. A fall of ``rst_n`` then changes no macro pin until the edge after it, and by the following edge every wrapper
enable is clear, so a write that the wrappers have taken completes and no other word is written. A fall just before
E4 can leave the write stage holding part of a new write, but the wrappers' enables, which see the reset at their
data inputs, are already clear at E5. Registers outside the engine reach the wrappers' row only through the engine's
read and write select, a write-stage register, so they can start a read, which changes no word. A write into a page
buffer can still be taken from its controller's asynchronously cleared registers, which is harmless, since no page
buffer holds a page across ``rst_n``.

Zero-delay simulation cannot show the fault, so the check is structural. ``scripts/check_macro_controls.tcl`` reads
the synthesized top in the static timer and walks the netlist by the library's timing arcs. Rule 1 requires every
register that reaches an input of any of the ten macros through combinational cells alone to have its asynchronous
pins held inactive by a constant; rule 2 requires the same of every table-engine register that reaches the wrapper
register behind a table macro's ``A_WEN``, ``A_ADDR`` or ``A_DIN``. On release 1.1's synthesized netlist, rebuilt from
``9778fe6``:

.. code-block:: text

   rule 1: 10 macros, 1542 input pins examined (20 clock pins and 1290 pins tied to a constant left out), 912 registers examined
   macro controls failed: rule 1: 70 asynchronous pins of macro input registers are not held inactive
   rule 2: 6 table macros, 450 write-path pins examined, 450 wrapper registers, 82 registers of u_tables examined, ...
   macro controls failed: rule 2: 82 asynchronous pins of write-stage registers are not held inactive
   rule 1: u_map0.wen_q$_DFF_PP0_ RESET_B reaches u_map0.u_macro/A_WEN, from rst_n, test_mode

The 70 are the three enables of all ten wrappers and the four BIST enables of all ten collars, the 82 the write
stage. On release 1.2 both rules pass, and ``make check-macro-controls-fails``, which puts ``u_map0.wen_q``'s reset pin
back on ``rst_n``, fails on that one register.

Clear strips of the copies
--------------------------

The floorplan's partition loop set ``left`` and ``right`` in the script's top scope, where they were the core's edges,
and read the core's edges back from there. After ``u_ftl0`` each copy got a west end beyond its east end, so
``u_ftl1``'s north and south strips stood in band D west of it (x 1,053.2 to 1,749.5 um) and ``u_ftl2``'s ended 50 um
short of it. The floorplan check looked only at the macros' keep-outs. With the strips added to it, on release 1.1's
placement:

.. code-block:: text

   u_ftl1 north strip: 1749.5 1130.2 2310.3 1180.2 um, open
   floorplan check failed: the north strip of u_ftl1 has no keep-out
   u_ftl2 south strip: 3006.2 1186.1 3567.0 1236.1 um, open
   floorplan check failed: the south strip of u_ftl2 has no keep-out
   floorplan check: 4 failures

On release 1.2 every strip of the three copies is kept out. The routing figures of the new layout are in the run record
*Top-level routing*.

Scan chain 2
------------

Since release 1.1 each chain opens with its partition's segment, and ``u_spi.spi_miso``, the one flop on an inverted
clock, came after ``u_ftl2``'s segment instead of at the head of chain 2. The stitch put a lockup latch on both sides
of it. The latch ahead of it, open while the clock is low, lets the falling edge take the bit that the segment held
before its last rising edge, as the flop must. The latch after it, open while the clock is high, holds that bit until
the next rising edge has passed, one stage too many: chain 2 shifted its walking one out after 2,303 shifts for its
2,302 flops. A first fix left out both latches (``10461e1``). ``make scan-shift`` then counted 2,301 shifts, because
without the first latch the segment's last flop replaces its bit at the rising edge before the inverted flop takes
it at the falling one. The stitch now keeps the latch before a flop on an inverted clock and none after it. Chain 2
has three lockup latches, and on the stitched and the routed netlists every chain shifts its walking one out after
exactly its flops. ``u_ftl2/scan_in`` still comes straight from its scan input pad, so no boundary path is added.

Lookup assertion under an upset
-------------------------------

``lookup_latency`` in ``ftl_ctrl`` expected a response at each copy four cycles after that copy's own request. After
``INJECT_STATE`` 0x0D8 (bit 6 of copy 0's ``alloc_index``) between two records at logical block 4, copy 0 scanned 64
entries apart from the others and asked for an entry that the vote dropped. The new run ``+test=upset +seed=3`` does
that case and eight seeded upsets at once or deferred, idle or during a command, and checks results, data, the
mapping, ``VOTE_FLAGS`` and the recovery counts. On the RTL of release 1.1, in sign-off's bench check:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 49 s
     fail run/test=upset,seed=3: %Error: ftl_ctrl.sv:951: Assertion failed in ssr_chip_tb.dut.u_ftl0.lookup_latency

The assertion now stands at the top, on the voted request against the responses at all three copies. The other
assertions were read for the same cause. ``single_request`` reads only its copy's own step and response and stays; it
was also proved by k-induction on a copy of ``ftl_ctrl`` with every input free. The table engine's two assertions read
the voted request and stay. With the change the bench passes 14 of 14 items and the four-state bench 9 of 9 runs. A
copy of the top with the five response signals delayed by one register fails every run that makes a lookup on the new
assertion, and a stand-in engine answering late in the unit bench fails on its assertion, so late lookups are still
caught. Those two copies were made for the check and not kept.

Clock tree delay cells
----------------------

The first layout with these changes missed the routed clock check on seven targets. Its delay step took only cells
that fit the gap: with the SRAMs 0.664 ns ahead and 1.1 ns wanted, it added a 0.33 ns cell and stopped, which left them
0.985 ns ahead after the tree and 0.90 to 0.99 ns routed, and the MBIST gated branch 0.17 ns early. Each step now takes
the cell that leaves the smallest gap, with a single buffer (about 0.15 ns) as the finest. The tree then came out with
the SRAMs 1.071 ns ahead and the gated branch 6 ps early, and the routed check passed every target: SRAMs 1.001 to
1.059 ns ahead, copies within 0.07 ns, the gated branch 0.09 to 0.10 ns early (run record *ssr_chip clock tree*). This also ends release 1.1's two listed misses of that
check.
