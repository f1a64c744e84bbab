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

Size
----

The first synthesis of the whole chip at ``CHIEN_PAR`` = 8 (the run record ``runs/trial_synthesis.rst``) gives 29,486
standard cells at the top, pads and macros aside, and 2,957 in one ``ftl_ctrl``, so 38,357 for the chip against the
31,000 first planned. The top was planned at 23,500 cells. The difference lies mostly in the decoder (about 10,600
cells against 9,700), the wrappers' macro input and output registers (about 1,400 registers the plan counted under the
table engine and the page-buffer unit), and synthesis keeping every register, which the triplicated sets need. Each step
of ``CHIEN_PAR`` adds about 330 cells, and below 8 the decoder cannot keep up with both channels, so ``CHIEN_PAR`` stays
at 8 and the planned size is corrected to about 38,400 cells (29,500 at the top and 2,960 for each controller copy).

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

Page buffers, record and playback ports
---------------------------------------

Page buffers
~~~~~~~~~~~~

The four 512x64 page buffers hold one 4096-byte page each. Slot ``s`` is buffer ``s`` (``s = 2*ab + channel``), and
page byte ``b`` lies in word ``b/8``, bits ``8*(b%8)+7 .. 8*(b%8)``. A buffer request made in cycle ``t`` is registered
in the buffer's wrapper and its read data appear on ``mem_dout`` in cycle ``t+3``. The buffer output holds the last
word read until the next read of that buffer, and the streams rely on this to keep the next word waiting there.

Each slot is used by one activity at a time, which pbuf_ctrl tracks from the voted channel commands, the sequencer
events, the page results and ``slot_ack``:

=============== ========================================================= =======================================
use             entered on                                                left on
=============== ========================================================= =======================================
free            reset, completion acknowledged                            record claim, channel command
filling         the record reaches this slot and the slot is free         4096th byte (full), record reset, end of
                                                                          the record command
full            4096th record byte written (``slot_full`` rises)          PROGRAM naming the slot
programming     PROGRAM command                                           program event
reading         READ command                                              page result and read event both in
awaiting play   play read decoded                                         its turn in the playback order
playing         playback of the page starts                               its last byte taken
=============== ========================================================= =======================================

A slot is free only when it holds no page, has no command outstanding and all its status has been acknowledged.
An ERASE leaves the use of its slot unchanged, because the controllers erase a block while its page waits full.

Only the two buffers of one channel can be wanted for writing in the same cycle. They share one write data path,
served in this order:

#. read data from the channel (a packed word is written in the cycle after its eighth byte and never waits),
#. the write-back of a correction,
#. a record word, which waits in its register while the FIFO is held.

Reads go to the buffer of the activity that owns it, so they never compete, except that a correction reads a buffer
that is still receiving the next sectors.

Correction
^^^^^^^^^^

A correction is an exclusive-or of a 64-bit mask into one buffer word, done as a read-modify-write: the word is read,
and three cycles later the word exclusive-or the mask is written back. One correction is in progress at a time. It
does not start while the word is being packed from the channel or written, and it starts over when the word begins
to be packed before the write-back. A word needs eight bytes, so a word whose first byte arrives after the
correction's read is still being packed at the write-back. Neither the read data nor the correction is lost. A
write-back also waits while the channel writes read data into either of its buffers, and while the playback loads a
byte, because the playback and the correction share one select of the buffer outputs. The word read stays in the
buffer's output register meanwhile, since no other unit reads a buffer that is being read from the channel.

bch_fix takes one sector result at a time from the Chien search. A sector without failure turns each reported
position ``pos`` of the data region (``pos >= 104``, sector byte ``524 - pos/8`` below 512) into a mask bit. Positions
of one word are merged into one request while they follow each other, which they do because the search reports them
from the top position down. Parity positions are ignored. A failed sector changes nothing and marks the page
uncorrectable. The results of one read must arrive in sector order, and a result for a slot that is not reading or
for another sector than the next one is dropped. The page result (``page_valid``) is given when all eight sectors
have settled and the sequencer's read event for the slot has arrived, with ``page_maxerr`` the largest count of a
sector without failure.

=================== ======= ================================================================================
bch_fix event       width   meaning (one-cycle pulses, for the codec counters)
=================== ======= ================================================================================
``corrected_evt``   1       a sector with at least one error was corrected
``corrected_bits``  4       error count of that sector, parity positions included (valid with the pulse)
``uncorr_evt``      1       a sector was uncorrectable
``erased_evt``      1       a page was reported with the erased marker
=================== ======= ================================================================================

Completion
^^^^^^^^^^

Status is held until ``slot_ack`` and is cleared by it.

================= =================================================== ========================================
command           ``slot_done`` rises                                 flags
================= =================================================== ========================================
ERASE, PROGRAM    at the sequencer event                              ``slot_fail``, ``slot_timeout``
READ (scrub)      when the page result and the read event are in      ``slot_uncorr``, ``slot_erased``,
                                                                      ``slot_maxerr``
READ (play)       when the playback port has taken the page's         as for a scrub read
                  4096th byte
READ, timed out   at the read event                                   ``slot_timeout``
================= =================================================== ========================================

``slot_uncorr`` is not reported for a page whose marker says erased. The sectors of an erased page are corrected as
they settle, so the few bits that an erased page can read wrongly are cleared in the buffer. A timed-out read
transfers no data and is not decoded.

Record port
~~~~~~~~~~~

The record port is source-synchronous on ``rec_clk`` (50 MHz, asynchronous to ``clk``). ``rec_valid`` and
``rec_data`` are captured in registers at the pads on the rising edge of ``rec_clk`` and written into a 16-entry
FIFO whose pointers cross to ``clk`` in Gray code.

=============== ====== =========== ==================================================================================
signal          dir    clock       meaning
=============== ====== =========== ==================================================================================
``rec_clk``     in     \-          record clock
``rec_valid``   in     ``rec_clk`` a byte is offered on this rising edge
``rec_data``    in     ``rec_clk`` the byte
``rec_ready``   out    ``rec_clk`` registered: the record is open and the FIFO has at least 8 free entries
=============== ====== =========== ==================================================================================

A byte offered with ``rec_valid`` high is taken whatever ``rec_ready`` shows. The source must stop within 4
``rec_clk`` cycles of ``rec_ready`` falling. The capture register, the registered ready and those 4 cycles take at
most 7 of the 8 entries that ``rec_ready`` keeps in reserve. A byte that arrives while the FIFO is full is dropped and
pulses ``fifo_overrun_evt`` in ``clk`` once for each byte, through a toggle and a two-register synchronizer, which
counts every drop while ``rec_clk`` is slower than ``clk``.

A record starts with ``rec_go`` and expects ``rec_pages`` pages. Page ``p`` goes into slot ``p mod 4`` and only into
a free slot, so the FIFO is held while the slot is still in use. ``slot_full`` rises with the page's 4096th byte and
falls when a PROGRAM names the slot. ``rec_open`` is high while pages remain, and ``rec_ready`` follows it through a
synchronizer. Bytes that reach the buffer side while no record is open are dropped, one ``rec_overrun_evt`` pulse
each. The source therefore sends exactly the pages it announced.

A new ``rec_go`` discards any record page that no PROGRAM has named. A record command that ends before its pages have
arrived closes the window when ``busy`` falls. ``rec_open`` and ``rec_ready`` fall, the filling slot is freed, and bytes
that still arrive are dropped, one ``rec_overrun_evt`` pulse each.

Playback port
~~~~~~~~~~~~~

======================== ===== =============================================================================
signal                   dir   meaning
======================== ===== =============================================================================
``pb_clk``               out   ``clk``/2, a toggle register at the pad, running whenever playback is out of reset
``pb_valid``             out   a byte is on ``pb_data`` for this ``pb_clk`` period
``pb_data``              out   the byte
``pb_last``              out   the 4096th byte of a page
======================== ===== =============================================================================

``pb_data``, ``pb_valid`` and ``pb_last`` are registers at the pads and change in the ``clk`` cycle in which
``pb_clk`` falls. The sink samples them on the rising edge of ``pb_clk``, half a ``pb_clk`` period later. At most one
byte is sent per ``pb_clk`` period, and ``pb_valid`` is low in a period without data.

Pages are played in the order of their READ commands with play set. When both channels issue such a command in the
same cycle, the two are consecutive pages, and the channel 1 page goes first when the two commands name different
buffers (slots 1 and 2, or 3 and 0). A play read that times out, or that a channel or playback reset aborts, leaves the
order without being played. A play read that the codec reset aborts is played as the decoder left it.

Resets
~~~~~~

The buffers keep their contents through every reset. Each soft reset is synchronous and active high, and the unit
accepts work again in the first cycle after the reset falls.

=============== =========================================================== ==============================================
reset           effect                                                      slots
=============== =========================================================== ==============================================
``rst_n``       everything, status included                                 all free
``srst_rec``    ``fifo_take``, ``rec_open`` and ``rec_ready`` low, the FIFO  the filling page reports ``slot_full`` with
                emptied on both sides (the ``rec_clk`` side through          ``slot_abort`` at once; with no page filling
                ``rec_rst_n``, the ``clk`` side then waits three cycles for  and pages remaining, the next page does so as
                the pointers), the record closed                             soon as its slot is free
``srst_pb``     playback stops at once: ``pb_clk``, ``pb_valid``,            playing and waiting pages complete at once
                ``pb_last`` and ``pb_data`` low, the playback order emptied  with ``slot_abort``; play reads still reading
                                                                             complete with ``slot_abort`` when decoded
``srst_ch[c]``  channel ``c``'s program stream stops and its packed read     every slot of the channel whose command has
                data are dropped                                             no sequencer event yet, and every command
                                                                             issued during the reset, completes at once
                                                                             with ``slot_abort``
``srst_codec``  the correction stops and drops its sector results           every read still waiting for its page result,
                                                                             and every read issued during the reset, is
                                                                             settled uncorrectable and aborted
                                                                             (``slot_uncorr``, ``slot_abort``,
                                                                             ``slot_maxerr`` 0). A scrub read completes
                                                                             at its read event, or at once if that has
                                                                             arrived, and a play read once it is played.
=============== =========================================================== ==============================================

Only the next page of an interrupted record is reported, because the controllers end the record command at its
first aborted page. An aborted record page releases its slot when it is acknowledged.

A read cut by a channel reset may leave sectors in the codec. Their results are dropped because the slot is no
longer reading, and a later read of the same slot expects sector 0 first.

Flash channel sequencers
------------------------

Each NAND channel has its own sequencer (``u_seq0``, ``u_seq1``). It executes the channel commands of
the controllers in order on an ONFI SDR bus with two dies, each selected by its own CE#, and only one
die is selected at a time. A single BCH encoder (``u_enc``) serves the program streams of both
channels. The flash is assumed to run in SDR timing mode 5.

Bus timing
~~~~~~~~~~

WE# and RE# are toggle registers beside their pads. A strobe is low for one core cycle and high for
at least one, so the fastest strobe period is 20 ns. CLE, ALE, DQ and the DQ output enable are
loaded in the cycle in which WE# goes low, so they are stable for 10 ns on either side of the rising
edge at which the flash latches them. They return to their idle values no earlier than one cycle
after that rising edge. No logic runs on a divided clock.

Read data is captured by the core clock edge two cycles (20 ns) after the edge that drives RE# low.
This is a two-cycle path from the RE# generated clock to the capture register, and the RTL
assertion ``read_capture_two_cycles_after_re_fall`` checks that the capture enable follows every RE#
fall by exactly two cycles. R/B# enters through a two-register synchronizer and is only polled.

Every wait is longer than the mode 5 minimum:

============================================  ======  ======
Interval                                      Cycles  Time
============================================  ======  ======
CE# low to the first WE# rise (tCS)           3       30 ns
WE# rise of a confirm to the R/B# level seen  11      110 ns
at the first poll (tWB)
Last address WE# rise to the first data WE#   21      210 ns
rise (tADL)
70h WE# rise to the status RE# fall (tWHR)    12      120 ns
Last RE# rise to the next WE# fall (tRHW)     11      110 ns
R/B# rise to the first data RE# fall (tRR)    3       30 ns
============================================  ======  ======

The cycle counts are minimums, and each of them can only grow by the waits of the state machine.

Commands
~~~~~~~~

Every command lowers the CE# of its die and then waits for R/B# high before its first bus cycle,
so a die still busy from an earlier operation is waited for. The column address is always zero.
The row address is ``{block[10:0], page[5:0]}``, sent least significant byte first in three cycles:
``{block[1:0], page}``, ``block[9:2]`` and ``{7'b0, block[10]}``. An erase sends zero in the page
bits.

=====================  =================================================================
Operation              Bus sequence
=====================  =================================================================
Power-up reset         FFh to both dies at once, then wait for R/B#
Read                   00h, two column and three row cycles, 30h, wait for R/B#, then
                       4201 RE# cycles
Program                80h, two column and three row cycles, 4201 data cycles, 10h, wait
                       for R/B#, 70h, one status RE# cycle
Erase                  60h, three row cycles, D0h, wait for R/B#, 70h, one status RE# cycle
=====================  =================================================================

The power-up reset runs once after ``rst_n`` is released and sends no event. Both CE# are low for
it, because it only writes the bus. Commands that arrive meanwhile wait in the queue.

The queue holds two commands, one for each slot of the channel, and they run in the order received.
An operation code other than read, program or erase ends at once with an event and no bus activity.
After a command ends, CE# rises unless a cache sequence stays open, and the bus stays idle for a
recovery of eight cycles before the next command begins.

Page layout
~~~~~~~~~~~

A page on the flash holds 4201 bytes: eight sectors of 512 data bytes followed by their 13 parity
bytes, and a marker byte at column 4200. Data and parity bytes are inverted on the bus in both
directions. The marker is programmed as 00h without inversion. On a read, the page is reported as
erased when at least five of the eight marker bits read 1.

Cache read
~~~~~~~~~~

A read with ``cmd_seq`` = 1 tells the sequencer that the next command of the channel will read the
next page of the same block. After the array read of the first page (30h) the sequencer issues read
cache sequential (31h), waits for R/B#, and transfers the first page from the cache register while
the flash reads the next page into its data register. CE# stays low while the sequence is open.

A later read of the expected page (same die, same block, page plus one) starts with 31h again when
its own ``cmd_seq`` is 1, or with read cache end (3Fh) when it is 0, waits for R/B# and transfers
the page. Any other command that finds the sequence open is preceded by 3Fh and a wait for R/B#,
and the page in the cache register is discarded. The sequencer ignores ``cmd_seq`` on page 63, so a
sequence never crosses a block boundary.

The array read time (tR) is hidden behind the previous transfer. A cached page takes the 8402 cycles
of its transfer, the flash's busy time after 31h, and about 16 cycles of the sequencer's own. In the
unit testbench, with the flash busy for 2.1 us after 31h and tR = 25 us, a cached page takes 8628
cycles.

Status and timeout
~~~~~~~~~~~~~~~~~~

A program or erase ends with read status (70h) and one status byte. Its bit 0 (FAIL) is reported as
``evt_fail``.

Every wait for R/B# high, before a command and after a confirm, is bounded by ``timeout_cycles``.
When R/B# is still low after that many cycles, the command ends with ``evt_timeout``, CE# rises,
and an open cache sequence is forgotten. The next command is then executed normally, starting with
its own wait for R/B#. The power-up reset also ends at a timeout, without an event.

Events
~~~~~~

``evt_valid`` pulses for one cycle at the end of each command, with the fields below held until the
next event. For a read it comes three cycles after the last ``rx_valid`` of the page.

==============  =================================================================
Signal          Meaning
==============  =================================================================
evt_slot        buffer of the command (a = 0, b = 1)
evt_op          operation of the command, as received
evt_fail        status FAIL of a program or erase
evt_timeout     R/B# stayed low longer than ``timeout_cycles``
evt_erased      read only: the marker byte has at least five bits set
==============  =================================================================

Program stream
~~~~~~~~~~~~~~

``tx_start`` pulses for one cycle after the 80h cycle, with ``tx_slot`` naming the buffer. The
sequencer then takes the page's 4096 data bytes in order. A byte moves at a clock edge where both
``tx_valid`` and ``tx_take`` are high. ``tx_take`` does not depend on ``tx_valid``. It is high at most
every second cycle, and the first ``tx_take`` comes 30 cycles or more after ``tx_start``. A byte
that is not valid when ``tx_take`` is high is asked for again two cycles later, and the WE# cycle
waits for it. The source must therefore offer one byte every second cycle to keep the bus at full
rate. After 512 bytes the sequencer sends the sector's 13 parity bytes from the encoder and takes
no byte for 26 cycles.

Read stream
~~~~~~~~~~~

Every byte of the eight sectors is passed on with ``rx_valid`` high for one cycle, at most every
second cycle, 4200 bytes per page. The marker byte is not passed on. There is no back pressure.
The tags are valid with ``rx_valid``.

==============  =================================================================
Signal          Meaning
==============  =================================================================
rx_byte         byte as read, inverted back
rx_slot         buffer of the command
rx_data         1 for the 512 data bytes of a sector, 0 for its parity bytes
rx_addr         page data byte, 0 to 4095 (valid when ``rx_data`` is 1)
rx_sector       sector, 0 to 7
rx_first        first byte of a sector
rx_last         last (525th) byte of a sector
==============  =================================================================

Encoder
~~~~~~~

The encoder keeps one 104-bit remainder for each channel and one shared byte-parallel step for
g(x). The two channels take turns cycle by cycle, and each sequencer aligns its program data cycles
with its turn, so both channels can program at once at full rate. ``in_ready[c]`` is high in the
cycle before channel c's turn. A request registered at the end of that cycle is processed in the
turn, and channel c's remainder top byte is on ``parity`` in the next cycle in which ``in_ready[c]``
is high.

==============  ======  =============================================================
Port            Width   Meaning
==============  ======  =============================================================
in_ready        2       channel c may register a request at the end of this cycle
in_valid        2       step request of each channel
in_first        2       first data byte of a sector: start from a zero remainder
in_shift        2       parity byte: shift the remainder by one byte with no feedback
in_byte         2 x 8   data byte of each channel, not inverted
parity          8       top byte of the remainder of the channel whose ``in_ready`` is high
==============  ======  =============================================================

After the 13 parity shifts of a sector the remainder is zero again. ``in_first`` makes a program
cut short by a soft reset harmless to the next one.

Soft reset
~~~~~~~~~~

``srst`` takes effect at the first clock edge at which it is high. The queue and the running command
are cleared and WE# and RE# go high. CE# rises and the DQ drivers turn off in the same cycle, or one
cycle later when a strobe was low, so that the flash sees its CE#, CLE, ALE and data hold times after
the strobe's rising edge. No event is sent for the commands cleared. ``pbuf_ctrl`` completes their slots as aborted. ``tx_take`` and ``rx_valid`` stay
low during the reset. A command is accepted in the first cycle after ``srst`` falls, and its bus
activity begins after the eight-cycle recovery. The flash may still be busy or hold an open cache
sequence, so the sequencer remembers an open sequence through the soft reset and ends it with 3Fh
before the next command unless that command continues it.

Test mode
~~~~~~~~~

While ``test_mode`` is 1, both CE# are forced high, WP# low and the DQ drivers off, so that scan
shifting sends nothing to the flash. These three gates follow the pad registers and are the only
logic between a register and a NAND pad. In function WP# is low during ``rst_n`` and high after it.

The DQ inputs are also held at zero ahead of the read capture register while ``test_mode`` is 1.
Scan capture then never reads the pads. In shift, with no such gate, each DQ input would meet the
core clock at its pad with no hold margin outside the chip, and needs about 1.9 ns of delay at the
fast corner, which is 4.8 ns at the slow one. The functional read path, two core cycles from the
falling RE# edge, has about 3.5 ns to spare at the slow corner, so the two could not both be met.

Sector code and decoder
-----------------------

Code
~~~~

Every sector of a page is protected by a binary BCH code over GF(2^13) that corrects up to eight bit errors. The field
is built from the primitive polynomial x^13 + x^4 + x^3 + x + 1, with alpha a root. The generator polynomial g(x) is
the least common multiple of the minimal polynomials of alpha^1, alpha^3, ..., alpha^15. It has degree 104 and, with
bit k holding the coefficient of x^k, reads 0x115F914E07B0C138741C5C4FB23. The code of length 8191 is shortened to
4,200 bits.

A sector is 512 data bytes followed by 13 parity bytes (525 bytes). The codeword c(x) is read from the bytes in order,
most significant bit first, so bit 7 of byte 0 is the coefficient of x^4199 and bit 0 of byte 524 that of x^0. The
parity is r(x) = m(x) x^104 mod g(x), and its coefficient of x^103 is bit 7 of parity byte 0.

On the flash every data and parity byte is inverted, on program and on read. An erased sector (all FFh) therefore reads
as all zeros, which is a codeword. Column 4200 of a page, after the eight sectors, holds a marker byte that is
programmed as 00h without inversion and lies outside the code. On a read the marker is taken raw, and the page is
erased when at least five of its eight bits read 1. The sectors of an erased page are decoded like those of any other
page, and only its completion differs (Page buffers, Completion).

An error at position j (0 to 4199, the power of x) lies in byte 524 - floor(j / 8) of the sector, at bit j mod 8.

Decoding
~~~~~~~~

The decoder computes the odd syndromes S1, S3, ..., S15 of the received sector (after inversion back). The even ones
follow by squaring (S2i = Si^2). An inversionless Berlekamp-Massey algorithm reduced to the eight odd steps of a binary
code gives the error locator lambda(x) of degree L and at most eight. The Chien search then evaluates lambda(alpha^-j)
for j = 4199 down to 0, and each zero marks an error at position j.

A sector is uncorrectable when L is above 8, or when the number of roots found in positions 0 to 4199 differs from L.
An uncorrectable sector is left unchanged in the buffer. Up to eight errors are always corrected. Beyond eight errors
the failure is detected with high probability but not with certainty, because a pattern of nine or more errors that
lies within distance eight of another codeword is decoded to that codeword. For random nine-error patterns this happens
roughly once in ten million sectors.

Decoder pipeline
~~~~~~~~~~~~~~~~

The decoder consists of one syndrome unit per channel (u_syn0, u_syn1), one key equation solver shared by both channels
(bch_kes) and one Chien search (bch_chien), each joined to the next by a valid/ready handshake.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Latency
   * - bch_syn
     - Horner step per byte for the eight odd syndromes, one byte per cycle at most
     - Syndromes valid in the cycle after the sector's last byte
   * - bch_kes
     - Berlekamp-Massey with two general GF(2^13) multipliers, 18 cycles for each of the eight steps
     - 146 cycles from syn_valid to loc_valid, or 2 cycles when all syndromes are zero
   * - bch_chien
     - CHIEN_PAR positions per cycle, with a second locator register
     - Up to ceil(4200 / CHIEN_PAR) search cycles, then 4 cycles to res_valid

A syndrome unit accumulates a sector while its previous syndromes wait in an output register. The solver takes a
channel's syndromes when it is idle, alternating between the channels when both wait, and reads them from that output
register during the whole solution. It asserts syn_ready when the locator is complete, which frees the output register.
The output register must be free before the channel completes its next sector, which holds as long as the solver keeps
up with both channels (146 cycles per sector against a sector every 525 cycles). A sector whose syndromes are all zero
is passed on with lambda(x) = 1 and degree 0 without running the algorithm.

The Chien search loads the next locator into a second register while a search runs, and the next search starts in the
cycle after the last group of positions of the current one. The search of a sector stops once it has found as many
roots as the locator's degree. A locator of degree 0, or one flagged as failed, takes one evaluation cycle. A finished
sector leaves through a result register. While that register is still occupied, the whole search pipeline waits.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - res_count
     - Roots found, which is the number of corrected bits when res_fail is 0
   * - res_fail
     - Locator degree above 8, or roots found differ from the degree
   * - res_pos[0..7]
     - Error positions in descending order, slots from res_count on are zero
   * - res_tag
     - {channel, buffer, sector} of the sector

Throughput
~~~~~~~~~~

Each channel delivers a byte every second cycle, so with both channels reading, a sector arrives every 525 cycles on
average. At CHIEN_PAR = 8 a search that runs to position 0 takes 525 cycles, so the search keeps pace with two
channels even when no search stops early, for example on a page of uncorrectable sectors. With eight random errors per
sector the search stops after about 475 cycles on average. The syndrome units and the solver have ample margin.

.. list-table::
   :header-rows: 1

   * - CHIEN_PAR
     - Full search (cycles)
     - Eight random errors (cycles per sector)
   * - 8
     - 525
     - about 475
   * - 12
     - 350
     - about 317
   * - 16
     - 263
     - about 240

Soft reset
~~~~~~~~~~

srst_codec clears every valid flag of the three units, so syndromes, locators and results in flight are lost. The units
accept a new sector in the first cycle after the soft reset falls.

Table engine and checkpoint restore
-----------------------------------

Table engine
~~~~~~~~~~~~

The table engine serves one request stream, the 2-of-3 vote of the three controllers' request registers, and the SPI debug port. It owns no SRAM registers itself. Each of the six table macros (u_map0 to u_map3, u_state0, u_state1) sits behind a wrapper that registers every macro input and the macro output, and the engine drives the wrapper inputs combinationally. All wrappers share one row bus and one data bus, and a macro acts only where its enable is set.

The controllers send one request at a time and wait for its response, so the engine never holds more than one operation. A request or debug access that arrives while busy is high is a protocol error, and an assertion in the engine stops simulation on it.

Lookup timing
^^^^^^^^^^^^^

Every single-word request (TABLE_READ, TABLE_WRITE, TABLE_REBASE) is answered five edges after the edge that sets the request register in the copies (E0).

.. list-table::
   :header-rows: 1

   * - edges
     - work
   * - E0 to E1
     - voted request decoded into the target wrapper's enable, read enable and row
   * - E1 to E2
     - wrapper input registers to the macro, which samples at E2
   * - E2 to E3
     - macro read into the wrapper output register
   * - E3 to E4
     - entry select, SEC-DED decode and correction, merge of the new entry, into the three result registers (one per copy) and the write register
   * - E4 to E5
     - each result register to its copy's input register; the write register, re-encoded, drives the wrapper inputs

A word that must be written (a write, a rebase, or any word found with one bit in error) is in the wrapper input registers at E5 and in the macro at E6. The copies can set their next request register at E6 at the earliest, so the next access reaches the macro at E8, after the write. The engine's busy output falls at E5. The write-back may move one cycle later and still precede every later access, but not two.

Operations
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - request
     - word and entry
     - action
   * - TABLE_READ
     - map: word lblock[12:1], entry lblock[0]; state: word pblock[12:2], entry pblock[1:0]
     - returns the corrected entry (a state entry in bits 13:0, upper bits 0)
   * - TABLE_WRITE
     - as TABLE_READ
     - replaces the entry with req_data (28 bits, or bits 13:0 for state), keeps the rest of the word and re-encodes it; returns the new entry
   * - TABLE_REBASE
     - state word at req_index (entry bits ignored)
     - for each of the four entries whose state is 0 or 1, subtracts 2048 from the count, stopping at 0; bad entries (state 2 and 3) are kept
   * - TABLE_FORMAT
     - all 6,144 words
     - writes data bit 56 (spare) = 1 and every entry 0 in all six macros, one row of all six per cycle, and answers after the last row, about 1,026 cycles after the request

The response flags are the same in the three result registers.

.. list-table::
   :header-rows: 1

   * - stored word
     - flags
     - write
   * - clean
     - none
     - write and rebase store the new word
   * - one bit in error
     - corrected, corrected_evt
     - the corrected word (with the new entry for a write or rebase) is stored
   * - two bits in error
     - uncorrectable, uncorr_evt, uncorr_addr = {macro, row}
     - nothing is written
   * - spare bit 0, not uncorrectable
     - unformatted
     - a write or rebase stores nothing; a single error is still written back

A word that reads as uncorrectable is never re-encoded by a request, so a second error cannot be covered with fresh check bits. An all-zero word, as MBIST leaves it, is a valid codeword with the spare bit clear and reads as unformatted. Three or more bit errors are outside the code and may be miscorrected.

SEC-DED code
^^^^^^^^^^^^

Stored bit i is code position i. Position 0 is the even parity of positions 1 to 63, positions 1, 2, 4, 8, 16 and 32 hold the Hamming check bits, and data bits 0 to 56 fill the remaining positions in ascending order. A syndrome of zero with even overall parity is clean, odd overall parity is a single error at the position given by the syndrome (0 meaning bit 0), and a non-zero syndrome with even parity is a double error.

Debug port
^^^^^^^^^^

Debug accesses come from the register file, and only while the controllers are idle with nothing outstanding. They address a macro (0 to 5) and row directly.

.. list-table::
   :header-rows: 1

   * - dbg_op
     - action
     - dbg_done
   * - 0, raw read
     - returns the stored 64-bit word in dbg_rdata with the decode flags; writes nothing back
     - 4 cycles after dbg_valid
   * - 1, write
     - encodes dbg_wdata (57 data bits) and stores it
     - 2 cycles after dbg_valid
   * - 2, flip
     - reads the stored word, inverts bit dbg_bit without re-encoding and stores it; dbg_rdata holds the word before the flip
     - 4 cycles after dbg_valid
   * - 3
     - treated as a raw read
     - 4 cycles after dbg_valid

Debug accesses raise no corrected_evt or uncorr_evt, so the table counters count only what requests found and wrote back. A raw read leaves an injected error in place, so a bench can inject, inspect and then look the word up.

Ports of table_engine
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - clk, rst_n
     - 1
     - in
     - clock, asynchronous active-low reset
   * - req_valid, req_op, req_table, req_index, req_data
     - 1, 2, 1, 13, 28
     - in
     - voted request, one-cycle pulse in the cycle after E0
   * - rsp_valid, rsp_data, rsp_corrected, rsp_uncorr, rsp_unformatted
     - 3, 3 x 28, 3, 3, 3
     - out
     - one result register per copy, valid from E4 to E5
   * - dbg_valid, dbg_op, dbg_macro, dbg_row, dbg_wdata, dbg_bit
     - 1, 2, 3, 10, 57, 6
     - in
     - debug access, one-cycle pulse, fields read in that cycle only
   * - dbg_done, dbg_rdata, dbg_corrected, dbg_uncorr, dbg_unformatted
     - 1, 64, 1, 1, 1
     - out
     - debug result, held until the next debug access
   * - corrected_evt, uncorr_evt, uncorr_addr
     - 1, 1, 13
     - out
     - one pulse per word found so by a request; address {macro, row} held until the next uncorrectable word
   * - busy
     - 1
     - out
     - an operation or its write is in progress
   * - mem_men, mem_wen, mem_ren, mem_addr, mem_din
     - 6, 6, 6, 6 x 10, 6 x 64
     - out
     - to the wrapper input registers
   * - mem_dout
     - 6 x 64
     - in
     - from the wrapper output registers

Voting and restore
~~~~~~~~~~~~~~~~~~

tmr_vote forms the bitwise 2-of-3 of its three inputs and flags each copy that differs from the result. It is combinational.

A copy raises ckpt_req when it has consumed a channel completion and the table response that follows it, and then stalls. It takes no completion and sends nothing until ckpt_clear. Each of the three walk controllers in tmr_restore runs from its own reset (rst_n_copy[k]) and starts when its 2-of-3 vote of the three ckpt_req is 1.

.. list-table:: Walk, in cycles after the vote of ckpt_req is first 1
   :header-rows: 1

   * - cycle
     - hold
     - state_sel
     - state_load
     - ckpt_clear
   * - 1 to 8
     - 1
     - 0 to 7
     - where the copy's word differs from the vote
     - 0
   * - 9
     - 1
     - 0
     - 0
     - 1
   * - 10
     - 0
     - 0
     - 0
     - 0

At copy k's boundary, hold, state_sel, the load strobe and ckpt_clear are each the vote of the three controllers' registers, and load_word is the live vote of the three copies' state_word. state_load[k] is the voted load strobe qualified by state_word[k] differing from load_word[k]. An upset in any one controller register, or a controller knocked out of step, is therefore outvoted at every copy, and a controller out of step finishes its own walk alone and returns to idle.

recoveries[k] counts the walks in which copy k loaded at least one word, saturating at 1023, and a write to RECOVERY_COUNTS clears all three through recovery_clear. recovery_evt pulses in the clear cycle of a walk in which any copy loaded a word. walk_active is the voted hold.

.. list-table:: Ports of tmr_restore
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - clk, rst_n_copy
     - 1, 3
     - in
     - clock, one asynchronous reset per walk controller and recovery counter
   * - ckpt_req, state_word
     - 3, 3 x 32
     - in
     - raw from each copy
   * - hold, state_load, ckpt_clear, state_sel, load_word
     - 3, 3, 3, 3 x 3, 3 x 32
     - out
     - to each copy, voted at its boundary
   * - recoveries, recovery_evt, walk_active
     - 3 x 10, 1, 1
     - out
     - to the register file
   * - recovery_clear
     - 1
     - in
     - one-cycle pulse from the register file that clears the three counts

Model results
~~~~~~~~~~~~~

Two Murphi models were checked before the RTL was written. The message model of the checkpoint protocol (three copies, a fault-free reference copy, the voter, the engine, two channels with completions held until acknowledged, three walk controllers, and one upset of any register at any cycle) found no error in 27,140 states. The cycle model of the lookup pipeline (two map rows in one macro and one state row in another, single and double errors, debug accesses, format and the restore hold) found no error in 807,474 states. With one structure of the plan removed at a time, each model fails, as listed below. The models, and what they leave out, are described in the model folder of the repository.

.. list-table::
   :header-rows: 1

   * - structure removed or changed
     - failure
   * - one result register for the three copies
     - a flipped lookup bit reaches all copies and the voted channel command carries the wrong block
   * - one walk controller
     - an upset of its hold or step counter holds or clears all three copies
   * - load word taken from one copy
     - the upset copy's word overwrites the others
   * - walk started by any one copy
     - one upset copy holds all three
   * - checkpoint before the table write's response
     - the response arrives during the walk and is lost
   * - completion taken at the checkpoint
     - a second command is sent to a busy channel
   * - debug access admitted during a walk
     - the access is still in the pipeline when the next lookup arrives
   * - read-modify-write over a double error
     - a corrupt word is re-encoded and accepted
   * - write-back two cycles later
     - the earliest next request meets the engine busy

The rules that follow from the models are these. A copy stalls at its checkpoint. ckpt_req rises only after the response to the completion's table write. The copies' completion entry registers keep sampling during a walk and are not cleared by ckpt_clear, so a completion that arrives in the middle of a walk is taken after it. SPI table accesses, and with them table error injection, are admitted only while the controllers are idle, not while they are held for a walk, and a host command and a table access cannot start in the same cycle because both arrive through the serial port one frame at a time.

The completion held in the page-buffer controller is a single register that feeds all three copies. An upset there reaches every copy alike and is not masked by the vote. A state upset after a command's last checkpoint stays in that copy, outvoted, until the first checkpoint of the next command.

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
walk. Each copy presents one word at a time, and the three words are registered in ``tmr_restore``. In the next cycle
each copy's load input is the vote of those three registers, and the copy loads it only where it differs from its own
registered word. The walk's select and load come from three walk controllers and are voted at each copy, so an upset in
``tmr_restore`` reaches at most one copy. A word takes two cycles, so that no path runs from a copy's select through its
state multiplexer and the vote back into a copy within one cycle, which would cross the die twice. Eight words and the
clear take 17 cycles.

Flash operations on both channels go on during a walk. Their completions are levels held per slot until the copies
acknowledge them, and the saved state holds the context of every outstanding slot, so a completion that arrives during a
walk is taken afterwards.

Synthesis is told to keep every register, because the three reset synchronizers, walk controllers and per-copy input
registers each have equal inputs and would otherwise be merged into one.

Flash-translation controller
----------------------------

The flash-translation controller (``ftl_ctrl``) runs the host commands. It
looks up and updates the map and state tables through the table engine, sends
page commands to the two channel sequencers and consumes the slot completions
that the page-buffer controller holds. Three copies (``u_ftl0`` to
``u_ftl2``) run in lockstep from the same inputs, and every output is
majority-voted at the top. Every output comes straight from a register, except
``state_word``, which is a multiplexer of the state registers, and
``scan_out``, which is tied low until the scan chain is stitched.

Command flow
~~~~~~~~~~~~

A host command is taken when ``host_valid`` pulses while ``busy`` is low. The
controller stores the opcode, the first logical block L and the count N, raises
``busy``, lowers ``idle``, clears ``pages_done`` and, for a scrub, clears
``worst_errors`` and ``worst_lblock``. A command that arrives while ``busy`` is
high is ignored.

Record, playback and scrub first check their arguments. L must be even, N at
least 1, and the last logical block, L + 2 * ((N - 1) / 128) + 1 for N > 1,
at most 8191. Erase requires N at least 1 and L + N - 1 at most 8191. A
failed check, or an unknown opcode, ends the command at once with
RESULT_BAD_ARGUMENT. A record then pulses ``rec_go``, with ``rec_pages`` equal
to N.

Pages are issued in order. Page p uses slot p mod 4, so channel p mod 2, with
logical block L + 2 * (p / 128) + (p mod 2) and page (p / 2) mod 64 in that
block. A page waits until its slot is free, and a record page also waits for
``slot_full`` of its slot. While a page waits, completions on other slots are
consumed, so both channels stream at once.

* Record, page 0 of a block. The map entry of the logical block is looked up.
  If it is valid, the old block's state entry is set free with its count kept
  and the map entry is written invalid. The slot then waits for an allocation
  (see below), the chosen block is erased on that slot, and on success its
  state entry becomes used with the count plus one, the map entry becomes
  valid with 0 pages written, and page 0 is programmed.
* Record, other pages. The page is programmed into the block of the
  channel's previous page. It waits while that page's block is still being
  allocated or erased.
* Record completion. A successful program writes the map entry with pages
  written = page + 1 and counts the page in ``pages_done``, unless an earlier
  page of its block was lost (see Bad blocks).
* Playback and scrub. The map entry is looked up. It must be valid with the
  page below its pages written, else the command stops with
  RESULT_NOT_MAPPED. A read is sent with ``ch_play`` set for playback.
  ``ch_seq`` is set when the channel's next page of the command is the next
  page of the same block and is written.
* Read completion. The page is counted in ``pages_done``. ``slot_uncorr``
  sets RESULT_UNCORRECTABLE unless another result is already set, and the
  command goes on. A ``slot_maxerr`` above ``worst_errors`` replaces
  ``worst_errors`` and ``worst_lblock``.
* Erase. For each logical block from L to L + N - 1 with a valid map entry,
  the block's state entry is set free with its count kept and the map entry
  is written invalid. No flash operation is sent.
* Format. One TABLE_FORMAT request is sent, and ``erase_base`` is cleared
  when it completes.

A command stops issuing pages at the first stopping cause, waits for every
outstanding slot to complete, then pulses ``cmd_done``, lowers ``busy`` and
copies the result to ``result``. ``idle`` rises with it unless a rebase is due.

Allocation
~~~~~~~~~~

An allocation serves one slot at a time. It looks up the 4096 state entries
of the slot's channel, indices c * 4096 to c * 4096 + 4095, one request at a
time, and keeps the free entry with the lowest count. A later entry replaces
the kept one only with a strictly lower count, so the lowest block number wins
a tie. A lookup takes six cycles, so an allocation takes about 24,600 cycles.
Completions and ready pages take priority between lookups, and the scan's
progress is part of the checkpoint state. When no entry is free the command
stops with RESULT_NO_FREE.

Bad blocks
~~~~~~~~~~

A failed erase marks the block bad, with its count kept, and the slot is
allocated again. A failed program marks the block bad, writes the map entry
invalid, sets ``fail_lblock`` and stops the command with RESULT_PROGRAM_FAIL.
A program that times out leaves the block used and the map entry with the
pages written before it. A completion that fails, times out or is aborted
sets its slot's bit in ``slot_lost``. A later page of the same block, on the
channel's other slot, that was already sent and succeeds then leaves the map
entry as it is and is not counted in ``pages_done``, whatever stopped the
command first. ``slot_lost`` is cleared when the command ends. Bad entries
(state 2 or 3) are never allocated and never trigger a rebase.

Rebase
~~~~~~

When an allocation raises a good block's count to 4032 or more, a rebase is
due. After the command ends, and before ``idle`` rises, the controller sends
TABLE_REBASE for each of the 2048 state words (index 4 * w, in order), then
increments ``erase_base``. Table error flags on these responses are not acted
on. A host command accepted during the rebase raises ``busy`` and starts when
the rebase is done.

Results
~~~~~~~

The first stopping cause sets the result. RESULT_UNCORRECTABLE does not stop
a command and is replaced by a later stopping cause.

=====================  ====  ==============================================================
Result                 Code  Set when
=====================  ====  ==============================================================
RESULT_OK              0     the command completed without a fault
RESULT_UNFORMATTED     1     a table response is flagged unformatted (stops)
RESULT_TABLE_ERROR     2     a table response is flagged uncorrectable (stops)
RESULT_PROGRAM_FAIL    3     a program reports ``slot_fail`` (stops, sets ``fail_lblock``)
RESULT_NO_FREE         4     an allocation finds no free block (stops)
RESULT_TIMEOUT         5     any completion reports ``slot_timeout`` (stops, sets ``fail_lblock``)
RESULT_UNCORRECTABLE   6     a read reports ``slot_uncorr`` (the command goes on)
RESULT_NOT_MAPPED      7     a page to read is not mapped or not written (stops)
RESULT_BAD_ARGUMENT    8     the arguments or the opcode are invalid (at once)
RESULT_ABORTED         9     any completion reports ``slot_abort`` (stops)
=====================  ====  ==============================================================

========================  ===================================================================
Output                    Meaning
========================  ===================================================================
``busy``                  a command is accepted and has not ended
``idle``                  no command, no outstanding slot, no table request, no rebase
``cmd_done``              one-cycle pulse when a command ends
``result``                result of the last command, held until the next one ends
``pages_done``            pages completed by the running or last command (0 for erase and format)
``fail_lblock``           logical block of the last program failure or timeout
``worst_errors``          largest ``slot_maxerr`` of the reads since the last scrub started
``worst_lblock``          logical block of that read
``erase_base``            number of rebases since the last format
========================  ===================================================================

Checkpoints and the state port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each time a slot completion is consumed, ``slot_ack`` pulses and ``ckpt_req``
rises in the same cycle. No table request is outstanding then. The controller
does nothing further until ``ckpt_clear``, which also lowers ``ckpt_req`` and
clears the intermediate registers (the step of the running job, the job's
page and block registers and the table response register). The restore walk
must therefore follow every ``ckpt_req``, and ``ckpt_clear`` must come at
least three cycles after it, so that the acknowledged ``slot_done`` has fallen
at the controller's input register. Completions that arrive meanwhile stay
held in ``slot_done`` and are consumed after the walk. A completion on a slot
with nothing outstanding is acknowledged with a checkpoint too, and stops a
running command with RESULT_ABORTED when ``slot_abort`` is set.

While ``hold`` is high the state and intermediate registers keep their values
except for loads, the pulse outputs stay low, and the slot and table input
registers keep sampling. Two inputs still act under ``hold``: a host command
is accepted when ``busy`` is low, because every copy takes it alike, and
``inj_valid`` still applies. ``state_load`` writes ``load_word`` into word
``state_sel``. ``inj_valid`` inverts bit ``inj_bit`` of word ``inj_word``. The
upset shares the read multiplexer of the state port, so in that cycle
``state_word`` shows word ``inj_word``, any change the controller makes to that
word in the same cycle is lost, and a load in the same cycle wins.

The state is 216 bits in eight words. Bits not listed read as 0 and ignore
loads.

====  ======  ==================  ==============================================================
Word  Bits    Field               Content
====  ======  ==================  ==============================================================
0     31:16   next_page           next page to issue (next logical block offset for erase)
0     15:0    pages_done          output ``pages_done``
1     31:24   erase_base          output ``erase_base``
1     23:20   outcome             result of the running command so far
1     19:16   result              output ``result``
1     15:0    count               N
2     31      running             arguments accepted, command in progress
2     30      idle                output ``idle``
2     29      busy                output ``busy``
2     28:26   op                  host opcode
2     25:13   fail_lblock         output ``fail_lblock``
2     12:0    lblock              L
3     30:29   alloc_slot          slot the allocation serves
3     28      alloc_found         a free entry has been seen
3     27      alloc_active        allocation scan in progress
3     26      rebase_pending      rebase due
3     25      ending              no further pages, waiting for outstanding slots
3     24:17   slot_state          two bits a slot, slot 3 highest (0 idle, 1 program or read,
                                  2 erase, 3 waiting for allocation)
3     16:13   worst_errors        output ``worst_errors``
3     12:0    worst_lblock        output ``worst_lblock``
4     27:24   slot_lost           one bit a slot, slot 3 highest, set when a page of the slot's
                                  block failed, timed out or was aborted in this command
4     23:12   slot 1 block        {die, block} of slot 1 (the channel is the slot's)
4     11:0    slot 0 block        {die, block} of slot 0
5     23:12   slot 3 block        {die, block} of slot 3
5     11:0    slot 2 block        {die, block} of slot 2
6     23:12   alloc_best          lowest-count free entry so far
6     11:0    alloc_index         next entry to look up, also the next word of a rebase
7     11:0    alloc_count         count of alloc_best
====  ======  ==================  ==============================================================

The page of an outstanding slot is not stored. It is the latest issued page
with that slot number, next_page minus 1 to 4, because a slot is reused only
after its completion is consumed. Its logical block and page follow from it
and L.

Table requests
~~~~~~~~~~~~~~

One request is outstanding at a time. ``tbl_valid`` is a one-cycle pulse from
the E0 register, and the next request waits for the response registered at
E5. The request fields are zero between pulses. A map request's index is the
logical block, a state request's index the physical block, and a rebase's
index 4 * w. An assertion at the top checks that every voted lookup reaches
all three copies at E5. It reads the voted request and not each copy's own,
because a copy put out of step by an upset issues requests that the vote drops
and receives responses to requests that it did not make until the next walk.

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
The SPI frame logic has no synchronizer, as it is cleared while ``spi_cs_n`` is high or ``rst_n`` is low. The registers
on the SRAM macros' pins (the wrappers' enables and the collars' BIST enables) and the table engine's write stage are
the exception to the asynchronous assertion: they take the reset at their data inputs and clear on the next ``clk``
edge. An asynchronous clear there would move ``A_MEN`` or ``A_WEN`` inside the macro's setup or hold window, or change
the row or data of a write that the wrappers still take, and the word written would be undefined. A table write that
the wrappers have taken therefore completes, and every other table word is kept, whenever ``rst_n`` falls. No page
buffer holds a page across ``rst_n``, since every slot returns to free. The soft resets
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
first global placement, with a lockup latch where a chain crosses between clock trees. A flop on an inverted clock has
a lockup latch ahead of it and none after it, so that it is one stage of the chain. No chain ends on a synchronizer's
first stage. While ``test_mode`` is 1 every flash chip enable is high, every ``WP#`` low, the DQ drivers are off and
the DQ inputs are held off the read capture registers. ``scan_out`` pads are gated by ``test_mode``.

MBIST runs March C- (10N) on all ten macros at once. The controller sits in band D, and each macro has a collar beside
its pins that expands a narrow bus into the BIST port and compares the wrapper's output register. The 512-word macros
skip the upper half of each element. Each collar keeps ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and after
``A_BIST_EN`` changes, as the macro's datasheet requires. The run takes 10 x 1,024 cycles plus a few per element, and
the interface document gives its count (MBIST).

Spare cells and revision
------------------------

Each level carries its own spare cells, so that a later fix can be made on the metal and via layers alone, and a fix to
``ftl_ctrl`` stays the same in all three copies. The spares are placed after the first global placement and the scan
stitch, in clusters of 14 cells. About 2% of each level's standard cells are spares: ``ftl_ctrl`` has 2,838 logic cells
at that point and takes 4 clusters (56 spares), and the top has 29,407 and takes 42 clusters (588 spares).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the gates most fixes need, and with an inverter any two-input function
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - a polarity fix, and a stronger drive for a long or loaded net
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a delay for a hold fix, and a repeater
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an enable or a condition in one cell
   * - ``sg13g2_mux2_1``
     - 1
     - a select between the old and a new source, or a load enable
   * - ``sg13g2_xor2_1``
     - 1
     - a parity or compare bit, or a programmable inversion
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register of the kind the design uses, with asynchronous reset

Every spare input is tied low through a tie cell of its own, and every output is left open. The combinational spares and
all ties are marked dont_touch, so repair, resizing and removal leave them. The flip-flops are not, because the clock
tree builder stops at a dont_touch sink. Their clock pin is on the net that clocks most flops (``clk`` at both levels),
so a flop taken into use needs no new branch of the tree, and their reset is tied low like their other inputs, which
keeps them cleared. Spare flip-flops are not on the scan chains. A flop on a chain would drive the next flop's scan
input, where a spare's output must stay open, and a fix that takes one into use can join it to a chain on metal. The
chains keep 2,303, 2,303 and 2,302 flops.

Clusters are sited farthest-first among the logic cells: the first goes to the cell nearest the centre of the logic,
and each next one to the logic cell farthest from every cluster so far. At the spare stage that bounds the distance from
any logic cell to its nearest cluster at 262.6 um in ``ftl_ctrl`` and 364.7 um at the top (Manhattan). On the routed
layouts, where legalization has moved cells and the back end has added buffers, the farthest cell of synthesis lies
264.6 um and 383.7 um from its nearest cluster, and the farthest cell of all is a buffer that repair placed on a long
wire in a channel of row A, 661.1 um from its nearest cluster (277.4 um in ``ftl_ctrl``).

.. list-table::
   :header-rows: 1

   * - Distance to the nearest cluster
     - Added delay one way
     - There and back
   * - 277 um (``ftl_ctrl``, any cell)
     - 0.47 ns
     - 0.86 ns
   * - 384 um (top, cell of synthesis)
     - 0.63 ns
     - 1.00 ns
   * - 661 um (top, any cell)
     - 1.00 ns
     - 1.85 ns

The delays are estimates at the slow corner for a wire of the platform's average signal-layer resistance and
capacitance (2.07 Ohm and 0.173 fF a micron), lumped, behind a drive-1 NAND into a drive-1 buffer and without a repeater.
The worst case there and back costs 18.5% of the 10 ns period, or 1.37 ns with the cluster's ``sg13g2_buf_4`` driving
the way back.

``ID[3:0]``, the metal revision, is four tie cells, one a bit, each behind the wrapper ``metal_tie`` that the RTL sets
to 0 or 1. Synthesis keeps them, and the spare stage places a tie of the other value beside each one. A new metal
revision moves a bit's net from one tie to the other, which changes only metal and vias.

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
       nand0_dq[0..7], VDD, VSS, nand1_rb_n, nand1_re_n, nand1_ce_n[0], nand1_ce_n[1], nand1_cle, nand1_ale, nand1_we_n,
       nand1_wp_n, nand1_dq[0..7], VDD, IOVSS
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
784.48 x 336.46 um and four of 784.48 x 191.34 um). The trial synthesis gave the top's cells 0.500 mm2, and
``ftl_ctrl`` is 460.8 x 230.6 um (0.319 mm2 for three), wider than the first 400 um because its first netlist placed at
74% there. That makes 3.003 mm2 and a core of 3.003 / 0.53 = 5.67 mm2, or 1,677 um high. The floorplan keeps 1,716 um
(454 rows), which leaves room for the buffers that repair and the clock trees add, so the die is 4,060 x 2,396.5 um.
Placement measures 54% utilization of the core.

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

Band heights include the 40 um halo on each macro's pin edge. The stack is about 1,655 um of the 1,716. The copies are at
least 200 um apart edge to edge (803 um in the placed design), which a project script checks on the placed design. Each partition
routes signals on Metal1 to Metal4, carries its grid on Metal5 and TopMetal1, and has its supply pins on TopMetal1.

Power and clock structure
-------------------------

The top grid has Metal1 rails, Metal5 straps across the core and over the macros, where they cross the SRAMs' Metal4
supply pins, TopMetal1 straps the other way, and TopMetal2 straps for power only, joined to a core ring fed by the five
VDD and five VSS pads. The ring's two loops are 6 um wide, 2 um outside the core, and 5 um apart on TopMetal2, which
runs along the south and north sides and needs 5 um beside a line wider than 5 um over more than 50 um (TM2.bR), and
3 um apart on TopMetal1 up the west and east sides, so that both fit in the 19.7 um between the core and the pads'
inner edge. The pads' supply buses join the ring on the west and east sides by
straps from the grid generator, and each core supply pad on the north and south sides by straps of its own: VDD on
TopMetal2 from the pad's TopMetal2 pin onto the outer loop, VSS on TopMetal1 from the pad's bus, under the VDD loop, onto
the inner one. The top's TopMetal2 joins each partition's TopMetal1 pins. Static drop is held to 2.5% at the top
and 0.5% in the partition, 3% in all, under both the functional workload and the MBIST run. Signals stay on Metal1 to
TopMetal1.

The ``clk`` tree is rooted near the west ``clk`` pad and reaches the ten macros, the three partitions' clock pins
(balanced against their views' insertion delay) and the top's registers, with at most eight loads on any clock net. The
macros' clocks are planned about 1.1 ns ahead of their I/O registers at the slow corner, because ``A_DIN`` holds about
1.05 ns and ``A_ADDR`` about 0.85 ns after the clock there, while the inputs have about 9 ns of setup to spare and the
reads gain the 1.1 ns. The register tree starts behind delay cells that give the macros that advance, and the MBIST
clock gate's branch and the test clock multiplexers' inputs get delay cells that bring their registers level with the
rest, all on placement estimates; the routed repair passes level the clock gate's branch again on extracted
parasitics. The ``rec_clk`` and ``spi_sck`` trees stay local to their pads, and ``scan_en`` gets a buffer tree.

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
