Seedeater-SSR specification
===========================

Seedeater-SSR is a solid-state recorder controller for small-satellite payloads, in IHP SG13G2 at 100 MHz. Payload bytes
arrive on a source-synchronous record port, are protected by a BCH code and written to two ONFI SDR NAND channels, and
are read back, corrected and sent out on a playback port. Three identical flash-translation controllers run in lockstep,
and every one of their outputs is voted two out of three. The tables that map logical to physical blocks and hold each
block's state and erase count are single copies in SRAM under a SEC-DED code. The chip has about 31,000 cells, ten SRAM
macros, 87 pads, memory BIST and three scan chains. What is seen at the pins and in the registers is specified in the
interface document. This document gives the structure, the sizes and the margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Placed as
   * - ``ssr_chip``
     - Pad ring, all top-level units, ten SRAM macros, three instances of ``ftl_ctrl``
     - The die
   * - ``ftl_ctrl``
     - One flash-translation controller
     - A hardened partition, placed as ``u_ftl0``, ``u_ftl1`` and ``u_ftl2``

The controller is hardened once so that its three copies are identical and can be placed far apart. The voters, the
restore walk and every other unit are top-level logic.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``ftl_ctrl``
     - ``u_ftl0..2``
     - Host commands, block allocation by lowest erase count, bad-block marking, table requests, state port
   * - ``tmr_vote``
     - ``u_vote``
     - Bitwise vote of every controller output, per-copy disagreement flags
   * - ``tmr_restore``
     - ``u_restore``
     - Checkpoint walk with triplicated control, per-copy vote of the state words, recovery counts
   * - ``table_engine``
     - ``u_tables``
     - Lookup and read-modify-write pipeline, (64,57) SEC-DED, format, rebase, SPI table access
   * - ``nand_seq``
     - ``u_seq0``, ``u_seq1``
     - ONFI SDR sequences, strobes at clk/2, cache read, status and timeout, R/B# synchronizer
   * - ``bch_enc``
     - ``u_enc``
     - Parity of each sector for both channels, streamed after the sector
   * - ``bch_syn``
     - ``u_syn0``, ``u_syn1``
     - Eight odd syndromes of each sector, one unit per channel
   * - ``bch_kes``
     - ``u_kes``
     - Inversionless Berlekamp-Massey for t = 8, shared by both channels
   * - ``bch_chien``
     - ``u_chien``
     - Chien search, ``CHIEN_PAR`` positions per cycle
   * - ``bch_fix``
     - ``u_fix``
     - Sector bookkeeping, error counts, correction by read-modify-write of the page buffer
   * - ``pbuf_ctrl``
     - ``u_pbuf``
     - Page-buffer use and arbitration between record, program, read, correction and playback, page completion status
   * - ``rec_port``
     - ``u_rec``
     - ``rec_clk`` capture, 16-entry asynchronous FIFO, ``rec_ready``
   * - ``pb_port``
     - ``u_pb``
     - Playback output registers and ``pb_clk``
   * - ``spi_slave``, ``regs``
     - ``u_spi``, ``u_regs``
     - SPI mode 0 slave on ``spi_sck``, register file on ``clk``
   * - ``mbist_ctrl``, ``mbist_collar``
     - ``u_mbist``, ``u_collar_*``
     - March C- through each macro's BIST port
   * - Wrappers
     - 
     - ``sram_1024x64``, ``sram_512x64``, ``sync_bit``, ``rst_sync``, ``clk_gate``, ``clk_mux``, ``vote3``, ``test_and``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
   * - ``u_map0`` to ``u_map3``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - Logical to physical block map, 8,192 entries, two 28-bit entries a word
   * - ``u_state0``, ``u_state1``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - Block state and erase count, 8,192 blocks, four 14-bit entries a word. ``u_state0`` holds channel 0's blocks.
   * - ``u_pbuf0a``, ``u_pbuf0b``, ``u_pbuf1a``, ``u_pbuf1b``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - One 4 KB page each, two per channel. Page byte ``b`` is in word ``b / 8``, bits ``8k+7:8k`` with ``k = b mod 8``.

Each instance is a wrapper around the macro (``u_map0/u_macro`` and so on). The wrapper registers every functional input
(``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``) and captures ``A_DOUT`` in a register every cycle, all of them
next to the macro's pins and on the scan chains. ``A_BM`` and ``A_BIST_BM`` are all ones, since every write is a whole
word. ``A_DLY`` is tied high. ``A_CLK`` and ``A_BIST_CLK`` share the macro's clock. The BIST port is driven only by the
collar's registers, so no test multiplexer sits on a functional path. At the slow corner the 1024x64 read takes 7.27 to
7.58 ns and the 512x64 read 6.42 to 6.56 ns, so nothing but a register follows a data output in that cycle. A read
issued in cycle t reaches the wrapper's output register three edges later.

The table word formats, the SEC-DED code and the erase-count base are given in the interface document.

Page slots and data flow
------------------------

Each page buffer is a slot. Slot ``s`` is ``{buffer, channel}``: slot 0 is ``u_pbuf0a``, 1 ``u_pbuf1a``, 2 ``u_pbuf0b``
and 3 ``u_pbuf1b``. Page ``p`` of a command uses slot ``p mod 4``, so pages alternate between the channels and each
channel alternates between its two buffers. At most one flash operation is outstanding on a slot, so each channel has at
most two queued operations.

A record fills the slots in order from the record FIFO. When a slot holds 4,096 bytes the controllers map the page and
send a program to its channel, which streams the page through ``bch_enc`` to the flash while the next slot fills. A read
streams 4,201 bytes from the flash. Data bytes go into the slot and every byte of a sector goes into the channel's
``bch_syn``. The syndromes of a finished sector go to ``bch_kes`` and ``bch_chien`` while the next sector arrives, and
``bch_fix`` corrects the slot word by word. Playback then reads the slot out at clk/2. A scrub is a read without
playback.

Throughput
~~~~~~~~~~

Each channel moves a byte every second core cycle, so a page transfer takes 8,402 cycles. The flash's array read
(tR = 25 us, 2,500 cycles) is hidden by read cache sequential: after the first page, ``31h`` starts the next page's array
read while the current page leaves the cache register, and only the cache busy time (about 3 us) lies between pages.
With both channels reading, a page clears in about (8,402 + 300 + 20) / 2 = 4,361 cycles, against the goal of 4,800.

The decoder takes one byte per cycle with both channels streaming. A sector arrives every 1,050 cycles on a channel, so
with both channels one sector every 525 cycles reaches the Chien search. At ``CHIEN_PAR`` = 8 the search takes
4,200 / 8 = 525 cycles a sector, which equals that rate, so the search loads the next locator without a gap and may stop
once it has found as many roots as the locator's degree. Below 8 the decoder falls behind the channels, which is why
``CHIEN_PAR`` stays within 8 to 16.

Table engine and lookup
-----------------------

The engine serves one voted request stream. The controllers issue one table request at a time and wait for its
completion. SPI table access, format and table error injection are admitted only while the controllers are idle, so a
lookup always finds its macro free.

.. list-table::
   :header-rows: 1

   * - Edges
     - Work
   * - E0 to E1
     - Copies' request registers through the request voter and the engine's decode to the wrapper's input registers (up to
       2 mm of wire)
   * - E1 to E2
     - Input registers to the macro pins. The macro samples at E2.
   * - E2 to E3
     - Macro read into the wrapper's output register
   * - E3 to E4
     - Entry select and SEC-DED correction into three result registers, one for each copy
   * - E4 to E5
     - Each result register to its copy's input register (up to 2 mm of wire)

An assertion in the engine checks the five cycles on every lookup. A write is a read-modify-write of the whole word with
fresh check bits. A word found with a single-bit error is written back corrected before the request completes. A
read-modify-write that finds a double-bit error writes nothing, completes flagged uncorrectable and latches the word's
address, so a write never covers a second error with fresh check bits.

TMR and roll-forward recovery
-----------------------------

The three copies get the same inputs and every output goes through ``tmr_vote``. No single register feeds all three
copies: the lookup result, the page-slot status and the host command are registered once for each copy, and the clk
reset has three synchronizers, each copy taking the vote of all three. The restore walk is the roll-forward recovery of
"On-line Testing and Recovery in TMR Systems for Real-Time Applications" (section 2, On-line Testing and Roll-Forward
Recovery), done at fixed checkpoints as in "State Recovery of Coarse-Grained TMR Circuits based on Scan Chains and Clock
Gating" (section 3, Concept): a copy that disagreed is brought forward from the voted state, and nothing is executed
again.

The state of a copy is every register that the next command needs, its output registers included, in eight 32-bit words.
Registers that hold only intermediate results are cleared at the checkpoint. A checkpoint comes each time a copy has
consumed a page-slot completion and no table request is outstanding. ``tmr_restore`` then holds all three copies for the
walk. Each copy presents one word at a time, and each copy's load input is the live vote of the three words, formed at
that copy's boundary and loaded only where it differs from the copy's own word. The walk's select and load come from
three walk controllers and are voted at each copy, so an upset in ``tmr_restore`` reaches at most one copy. Eight words
take about ten cycles.

Flash operations on both channels go on during a walk. Their completions are levels held per slot until the copies
acknowledge them, and the saved state holds the context of every outstanding slot, so a completion that arrives during a
walk is taken afterwards.

Synthesis is told to keep every register, because the three reset synchronizers, walk controllers and per-copy input
registers each have equal inputs and would otherwise be merged into one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - Pad ``clk``
     - 10 ns (40 ns in shift)
     - All logic except below
   * - ``rec_clk``
     - Pad ``rec_clk``
     - 20 ns, asynchronous
     - Record capture, FIFO write side, ``rec_ready``
   * - ``spi_sck``
     - Pad ``spi_sck``
     - 100 ns, asynchronous
     - SPI shift register
   * - ``pb_clk``
     - Generated on the output port, clk / 2
     - 20 ns
     - Forwarded
   * - ``nand0_we_n``, ``nand0_re_n``, ``nand1_we_n``, ``nand1_re_n``
     - Generated on the output ports, clk / 2
     - 20 ns
     - Forwarded strobes

No logic runs on a divided clock. Each strobe is a toggle register next to its pad, and the registers beside it change
in the cycle in which the strobe falls. Flash read data are captured two core cycles after ``RE#`` falls. That is a
multicycle path from the ``RE#`` clock, and an assertion in the sequencer checks the capture cycle. ``rec_clk`` crosses to
``clk`` through a Gray-pointer FIFO, ``spi_sck`` through a toggle handshake with held data, and R/B# through a
two-register synchronizer.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through synchronizers: three in the ``clk`` domain (one for each copy,
each copy and the top logic taking the vote) and one in the ``rec_clk`` domain, which the record soft reset also asserts.
The SPI frame logic has no synchronizer, as it is cleared while ``spi_cs_n`` is high or ``rst_n`` is low. The soft resets
are synchronous clears in the ``clk`` domain. While ``test_mode`` is 1 each reset synchronizer passes ``rst_n`` straight
through, so scan controls every reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held
     - Clocks
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST idle
     - All above
     - Functional paths
   * - ``mbist``
     - ``test_mode`` = 0, MBIST running
     - As ``func``
     - MBIST controller to the BIST ports, outputs to the compare
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` at 40 ns. The ``rec_clk`` and ``spi_sck`` domains take ``clk`` through test clock muxes.
     - Scan paths

Test
----

Three chains are balanced to within one flop. Chain 0 runs through ``u_ftl0``, chain 1 through ``u_ftl1`` and chain 2
through ``u_ftl2``, whose flops form one segment between the partition's own ``scan_in`` and ``scan_out`` ports. Each
chain also takes a third of the top's flops. Flops are swapped after the floorplan and stitched by location after the
first global placement, with a lockup latch where a chain crosses between clock trees. No chain ends on a synchronizer's
first stage. While ``test_mode`` is 1 every flash chip enable is high, every ``WP#`` low and the DQ drivers are off.
``scan_out`` pads are gated by ``test_mode``.

MBIST runs March C- (10N) on all ten macros at once. The controller sits in band D, and each macro has a collar beside
its pins that expands a narrow bus into the BIST port and compares the wrapper's output register. The 512-word macros
skip the upper half of each element. Each collar keeps ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and after
``A_BIST_EN`` changes, as the macro's datasheet requires. The run takes about 10 x 1,024 cycles plus a few per element.

Pads
----

Pads are ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadInOut16mA`` for DQ, and the kit's core and I/O supply
pads. Each order runs west to east, or south to north.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
   * - South (38)
     - IOVDD, VSS, nand0_rb_n, nand0_re_n, nand0_ce_n[0], nand0_ce_n[1], nand0_cle, nand0_ale, nand0_we_n, nand0_wp_n,
       nand0_dq[0..7], VDD, VSS, nand1 in the same order (16), VDD, IOVSS
   * - North (26)
     - IOVDD, VSS, rec_clk, rec_valid, rec_ready, rec_data[7..0], VDD, pb_data[7..0], pb_last, pb_valid, pb_clk, IOVSS
   * - West (11)
     - IOVSS, VSS, clk, rst_n, VDD, spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, IOVDD
   * - East (12)
     - IOVSS, VSS, test_mode, scan_en, scan_in[0], scan_out[0], scan_in[1], scan_out[1], scan_in[2], scan_out[2], VDD,
       IOVDD

The south order is this specification's own. The previous part's order did not come with the requirements, so it stays
an open item until it is confirmed against the flash-stack board. ``rec_ready`` takes the position that ``rec_last``
had in the first plan.

Floorplan
---------

The die is 4,060 um wide: 38 south pads on a 90 um pitch (an 80 um pad and a 10 um filler, since supply pads may not
abut) give 3,420 um, two 180 um corners give 360 um, and 140 um a side is left for bond pads and the seal ring. The core
starts 340 um inside the die edge (140 um, a 180 um pad row and a 20 um gap), so it is 3,380 um wide. That holds four
784.48 um macros in a row with three 80 um channels (3,378 um).

The core height comes from 53% utilization of cells, partitions and macros. The ten macros cover 2.184 mm2 (six of
784.48 x 336.46 um and four of 784.48 x 191.34 um), the three partitions about 0.276 mm2 (400 x 230 um each) and the
top's cells about 0.62 mm2 before synthesis, so the core is 3.080 / 0.53 = 5.81 mm2, or 1,719 um high, and the die about
4,060 x 2,400 um. The outline is set from the trial synthesis.

.. list-table::
   :header-rows: 1

   * - Band (north to south)
     - Height (um)
     - Contents
   * - Row A
     - 336.5
     - ``u_map0`` to ``u_map3``, orientation N (pins face south), flush with the core's west and east edges
   * - Band T
     - 200
     - Table engine, the six table macros' I/O registers and collars, request voter, record capture and playback launch
       registers at its ends, reached from the north pads through row A's channels
   * - Row B
     - 336.5
     - ``u_state0`` and ``u_state1`` at the centre, orientation FS (pins face north), ``u_ftl0`` west of them, ``u_ftl2``
       east
   * - Band D
     - 330
     - ``u_ftl1`` at the centre with 50 um clear above and below, ``bch_kes`` and ``bch_chien`` on either side of it,
       ``tmr_restore``, SPI and registers by the west pads, MBIST controller, record FIFO read side, playback path
   * - Row C
     - 191.3
     - ``u_pbuf0a``, ``u_pbuf0b``, ``u_pbuf1a``, ``u_pbuf1b``, orientation N (pins face south)
   * - Band S
     - 260
     - ``nand_seq`` and ``bch_syn`` of each channel under its pads, ``bch_enc`` and ``bch_fix`` between them, the page
       buffers' I/O registers and collars

Band heights include the 40 um halo on each macro's pin edge. The stack is about 1,655 um of the 1,719. The copies are at
least 200 um apart edge to edge (about 1,000 um here), which a project script checks on the placed design. Each partition
routes signals on Metal1 to Metal4, carries its grid on Metal5 and TopMetal1, and has its supply pins on TopMetal1.

Power and clock structure
-------------------------

The top grid has Metal1 rails, Metal5 straps across the core and over the macros, where they cross the SRAMs' Metal4
supply pins, TopMetal1 straps the other way, and TopMetal2 straps for power only, joined to a core ring fed by the five
VDD and five VSS pads. The top's TopMetal2 joins each partition's TopMetal1 pins. Static drop is held to 2.5% at the top
and 0.5% in the partition, 3% in all, under both the functional workload and the MBIST run. Signals stay on Metal1 to
TopMetal1.

The ``clk`` tree is rooted near the west ``clk`` pad and reaches the ten macros, the three partitions' clock pins
(balanced against their views' insertion delay) and the top's registers, with at most eight loads on any clock net. The
macros' clocks are planned about 1.1 ns ahead of their I/O registers at the slow corner, because ``A_DIN`` holds about
1.05 ns and ``A_ADDR`` about 0.85 ns after the clock there, while the inputs have about 9 ns of setup to spare and the
reads gain the 1.1 ns. The ``rec_clk`` and ``spi_sck`` trees stay local to their pads, and ``scan_en`` gets a buffer
tree.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - Lookup E0 to E1 and E4 to E5
     - 10 ns less 0.3 ns uncertainty and 5% derate: 9.2 ns for a register, a vote or decode and up to 2 mm of buffered
       wire
   * - 1024x64 read into its register
     - 7.58 ns read after a clock that arrives 1.1 ns early, against 9.7 ns: about 3 ns left
   * - 512x64 read into its register
     - 6.56 ns against 9.7 ns, with the same early clock
   * - Flash data out
     - Launched at the strobe's falling edge, 8 ns before its rising edge, 10 ns apart: 2 ns for clock skew and the pad
   * - Flash data in
     - 9 ns after ``RE#`` falls against a capture 20 ns later
   * - Record input
     - 9 ns into a 20 ns period
   * - SPI
     - 40% of 100 ns each way
