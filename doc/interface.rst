Seedeater-SSR interface
=======================

Seedeater-SSR records payload data on two NAND flash channels and plays it back. A payload writes bytes into the record
port, the chip protects every 512-byte sector with a BCH code and programs pages on both channels at once, and a later
playback command reads the pages, corrects them and sends them out on the playback port. A host configures the chip,
starts commands and reads status over an SPI slave. This document gives everything that is seen at the pins and in the
registers. The internal structure is in the plan.

Ports
-----

All digital ports are 3.3 V pads. Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the flash data buses
``sg13g2_IOPadInOut16mA``. Times are at the pads.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 100 MHz (25 MHz during scan shift)
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, asserted asynchronously, released through synchronizers. It must stay low for at
       least 50 ns.
   * - ``spi_sck``
     - in
     - 
     - SPI clock, up to 10 MHz, runs only inside a frame
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, changes on the falling edge, 0 outside read data
   * - ``irq``
     - out
     - async
     - Interrupt, active high level
   * - ``rec_clk``
     - in
     - 
     - Record clock, 50 MHz, asynchronous to ``clk``. It may stop while no record command runs and ``rec_ready`` is 0,
       and must run again before the next record command starts.
   * - ``rec_valid``
     - in
     - ``rec_clk``
     - A byte is on ``rec_data``
   * - ``rec_data[7:0]``
     - in
     - ``rec_clk``
     - Record byte
   * - ``rec_ready``
     - out
     - ``rec_clk``
     - The chip can take bytes
   * - ``pb_clk``
     - out
     - 
     - Playback clock, ``clk`` divided by two
   * - ``pb_valid``
     - out
     - ``pb_clk``
     - A byte is on ``pb_data``
   * - ``pb_last``
     - out
     - ``pb_clk``
     - Last byte of a page
   * - ``pb_data[7:0]``
     - out
     - ``pb_clk``
     - Playback byte
   * - ``nandN_ce_n[1:0]``
     - out
     - ``clk``
     - Chip enable of die 0 and die 1 of channel N, active low
   * - ``nandN_cle``
     - out
     - ``nandN_we_n``
     - Command latch enable
   * - ``nandN_ale``
     - out
     - ``nandN_we_n``
     - Address latch enable
   * - ``nandN_we_n``
     - out
     - 
     - Write enable strobe, ``clk`` divided by two while active
   * - ``nandN_re_n``
     - out
     - 
     - Read enable strobe, ``clk`` divided by two while active
   * - ``nandN_wp_n``
     - out
     - ``clk``
     - Write protect, high in operation, low while ``test_mode`` is 1
   * - ``nandN_rb_n``
     - in
     - async
     - Ready/busy, open drain on the board, low while a die is busy
   * - ``nandN_dq[7:0]``
     - inout
     - ``nandN_we_n``, ``nandN_re_n``
     - Flash data bus
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test: every clock domain runs on ``clk``
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable
   * - ``scan_in[2:0]``
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[2:0]``
     - out
     - ``clk``
     - Scan chain outputs, held low while ``test_mode`` is 0

``N`` is 0 or 1. The pad order on the die is given in the plan.

Clocks and timing at the pads
-----------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Rule
   * - Record
     - ``rec_valid`` and ``rec_data`` are sampled on the rising edge of ``rec_clk`` and must be valid from 9 ns after the
       previous rising edge. ``rec_ready`` is driven from a ``rec_clk`` register and is valid 12 ns after the rising edge.
   * - Playback
     - ``pb_valid``, ``pb_last`` and ``pb_data`` change after the falling edge of ``pb_clk`` and are valid at least 8 ns
       before its rising edge, where the sink samples them.
   * - Flash output
     - ``nandN_dq`` (when driven), ``nandN_cle`` and ``nandN_ale`` change with the falling edge of ``nandN_we_n`` and are
       valid at least 8 ns before its rising edge.
   * - Flash input
     - Read data are sampled 20 ns after the falling edge of ``nandN_re_n``. The flash must drive them within 9 ns of
       that edge and hold them until the sample, as in timing mode 5 with extended data output.
   * - SPI
     - At most 10 MHz. Inputs must be valid 40% of a period before the rising edge of ``spi_sck``. ``spi_miso`` is valid
       40% of a period before the rising edge.

Board loads of 10 pF are assumed on every output.

Record port
-----------

The payload sends one byte on each rising edge of ``rec_clk`` at which ``rec_valid`` is 1. The chip raises
``rec_ready`` while a record command is open and its 16-entry input FIFO has at least eight free entries. The source may
send up to four more bytes after ``rec_ready`` falls. A record command takes exactly its page count times 4,096 bytes.
Bytes beyond that, and bytes that arrive when the FIFO is full, are dropped and reported as a record overrun
(``IRQ_STATUS`` bit 6, ``RECORD_STATUS`` bit 0). A record command that ends before all its pages have arrived (an error
or an abort) closes the record: ``rec_ready`` falls, the page being filled is dropped, and bytes still arriving are
dropped as overrun. ``rec_ready`` is 0 while no record is open and while the record path is in reset.

Playback port
-------------

``pb_clk`` runs at 50 MHz whenever the playback path is out of reset. The chip sends one byte per ``pb_clk`` period while
``pb_valid`` is 1. Pages are sent whole, 4,096 bytes each, in the order of the playback command, with ``pb_last`` on the
last byte of each page. There is no back pressure.

Flash channels
--------------

Each channel has two dies on one bus with their own chip enables. The chip uses ONFI SDR commands in timing mode 5, with
``WE#`` and ``RE#`` pulses 10 ns low and 10 ns high.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bus sequence
   * - Page read
     - ``00h``, five address cycles, ``30h``, wait ready, then 4,201 data cycles. When more pages of the same block follow,
       ``31h`` (read cache sequential) is issued after each ready, and ``3Fh`` (read cache end) before the last page.
   * - Page program
     - ``80h``, five address cycles, 4,201 data cycles, ``10h``, wait ready, ``70h`` and one status cycle.
   * - Block erase
     - ``60h``, three row address cycles, ``D0h``, wait ready, ``70h`` and one status cycle.

After ``rst_n`` is released, each sequencer sends ``FFh`` (reset) to both dies of its channel at once and waits for
ready, as ONFI requires before any other command. The ``WE#`` of that ``FFh`` falls five core cycles after the first
clock edge that sees the release, so the 50 ns minimum of ``rst_n`` keeps tRHW (100 ns) after the ``RE#`` rise that the
reset forces during a read. Every operation first waits for ready, bounded by ``TIMEOUT``, so a die that is still busy
after a channel reset is waited for. A cache read never crosses a block: on page 63 the next page is not started.

The column address is 0. The three row address cycles carry ``{block[10:0], page[5:0]}``, least significant byte first.
The die is selected by its chip enable. Status bit 0 set means the program or erase failed. A die that stays busy longer
than ``TIMEOUT`` core cycles ends the operation with a timeout, and its chip enable is released.

A flash page holds eight sectors of 525 bytes and a marker byte at column 4,200. Each sector is 512 data bytes followed
by 13 parity bytes of the BCH code. Data and parity bytes are stored inverted, so an erased page reads as zeros, which is
a codeword. The marker byte is programmed as 00h and is not inverted. The code is the binary BCH code over GF(2^13)
with primitive polynomial x^13 + x^4 + x^3 + x + 1, correcting eight bits per sector. The first bit on the bus (byte 0,
bit 7) is the highest-order coefficient. Beyond eight errors a sector is detected as uncorrectable with high
probability, not with certainty, and such a sector is left uncorrected.

A page whose marker byte reads at least five ones is reported as erased and counted in ``CODEC_FAILS[31:16]``. It is
decoded like any other page, and its corrections are counted in ``CODEC_BITS``, so its buffer holds zeros unless a
sector of it reads more than eight bits wrongly. Such a sector is left as read and counted as uncorrectable, but an
erased page never sets result 6.

Page ``p`` of a record, playback or scrub command that starts at logical block ``L`` is stored in logical block
``L + 2 * (p / 128) + (p mod 2)`` at page ``(p / 2) mod 64``. Even logical blocks are on channel 0 and odd ones on
channel 1, so consecutive pages alternate between the channels and both program or read at once.

SPI
---

The slave uses SPI mode 0 (CPOL 0, CPHA 0), most significant bit first, with ``spi_cs_n`` low for a whole frame. The first
byte is ``{write, address[6:0]}``. Registers are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
   * - Write
     - Command byte with ``write`` = 1, then four data bytes, bit 31 first. The register is written when the 40th bit has
       been received. A frame cut short writes nothing, and bytes after the fourth data byte are ignored.
   * - Read
     - Command byte with ``write`` = 0, one turnaround byte (ignored), then four bytes of read data on ``spi_miso``, bit 31
       first. Reads have no side effects.

The frame logic is cleared while ``spi_cs_n`` is high and while ``rst_n`` is low, so every frame starts clean, including
the first frame after any reset and the frame after one cut short. While the core is in reset, writes are ignored and
reads return zero. A frame must not overlap the release of ``rst_n``.

Registers
---------

Unlisted addresses read zero and ignore writes. Bits outside a register's fields read 0, and so do the write-only
registers ``TABLE_CONTROL``, ``INJECT_STATE`` and ``MBIST_CONTROL``. A write keeps only the fields, except in
``TABLE_DATA_HI``, which keeps all 32 bits written. RW1C bits are cleared by writing 1. All counters saturate.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - [31:8] device code 0x53_5352, [7:4] base revision, [3:0] metal revision (see below)
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] record reset, [1] playback reset, [2] channel 0 reset, [3] channel 1 reset, [4] codec reset. 1 holds the unit in
       reset. Reset value 0.
   * - 0x02
     - ``STATUS``
     - RO
     - [0] busy, [1] idle, [2] MBIST busy, [3] table engine busy in that cycle (it can read 0 between the steps of a
       rebase), [7:4] result of the last command, [31:16] pages done by the running or last command. A record counts
       the pages programmed, a playback the pages played and a scrub the pages read. Erase and format count none. A
       page that times out or is aborted is not counted, nor a later page of a block in which a page failed, timed
       out or was aborted.
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - [0] command done, [1] MBIST done, [2] table access done, [3] recovery, [4] uncorrectable sector, [5] uncorrectable
       table word, [6] record overrun, [7] request refused, [8] flash timeout, [9] vote disagreement
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - Enables for the bits of ``IRQ_STATUS``. Reset value 0.
   * - 0x05
     - ``TIMEOUT``
     - RW
     - [31:0] limit of each wait for R/B# in core cycles. The count is loaded when the wait starts, and the operation
       times out when it has run out with R/B# still low, so with 0 a wait that finds the die busy times out at once.
       Reset value 0x0020_0000.
   * - 0x08
     - ``COMMAND``
     - RW
     - [2:0] opcode. A write starts the command.
   * - 0x09
     - ``COMMAND_BLOCK``
     - RW
     - [12:0] first logical block ``L``
   * - 0x0A
     - ``COMMAND_COUNT``
     - RW
     - [15:0] pages (record, playback, scrub) or logical blocks (erase)
   * - 0x0C
     - ``FAIL_BLOCK``
     - RO
     - [12:0] logical block of the last program failure or die time-out, also of a time-out that completes after
       the command has stopped for another cause
   * - 0x0D
     - ``SCRUB_WORST``
     - RO
     - [3:0] largest number of bits corrected in one sector since the last scrub started, [28:16] its logical block
   * - 0x0E
     - ``ERASE_BASE``
     - RO
     - [7:0] erase-count rebase steps. The base is 2,048 times this value.
   * - 0x10
     - ``TABLE_ADDR``
     - RW
     - [9:0] row, [12:10] macro (0 to 3 map, 4 and 5 state). Macros 6 and 7 are reserved and must not be used.
   * - 0x11
     - ``TABLE_DATA_LO``
     - RW
     - Word bits 31:0 after a read, data bits 31:0 for a write
   * - 0x12
     - ``TABLE_DATA_HI``
     - RW
     - Word bits 63:32 after a read, data bits 56:32 in [24:0] for a write
   * - 0x13
     - ``TABLE_CONTROL``
     - W
     - [1:0] operation: 0 read the stored word, 1 write 57 data bits with fresh check bits, 2 invert stored bit [13:8].
       Operation 3 is reserved and must not be used. A write starts the access.
   * - 0x14
     - ``TABLE_STATUS``
     - RO
     - [0] busy, [1] done, [2] refused, [3] corrected, [4] uncorrectable, [5] unformatted, of the last access
   * - 0x15
     - ``TABLE_ERROR``
     - RO
     - [12:0] ``{macro, row}`` of the last uncorrectable word, [31] valid. A write clears it.
   * - 0x16
     - ``TABLE_COUNTS``
     - RO
     - [15:0] words corrected, [31:16] uncorrectable words. A write clears both.
   * - 0x18
     - ``INJECT_STATE``
     - W
     - [1:0] copy, [4:2] state word, [9:5] bit, [10] defer. Inverts that state bit of that controller copy at once, or with
       [10] set three cycles after the next checkpoint walk starts. Copy 3 changes nothing.
   * - 0x19
     - ``RECOVERY_COUNTS``
     - RO
     - [9:0] copy 0, [19:10] copy 1, [29:20] copy 2: checkpoint walks in which the copy was restored. A write clears them.
   * - 0x1A
     - ``VOTE_FLAGS``
     - RO
     - [2:0] copy k has differed from the vote at an output. A write clears them.
   * - 0x20
     - ``CODEC_BITS``
     - RO
     - [15:0] bits corrected, [31:16] sectors with corrections. A write clears both.
   * - 0x21
     - ``CODEC_FAILS``
     - RO
     - [15:0] uncorrectable sectors, [31:16] erased pages read. A write clears both.
   * - 0x28
     - ``MBIST_CONTROL``
     - W
     - [0] start
   * - 0x29
     - ``MBIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] refused, [12:3] fail per macro in the order map 0 to 3, state 0 and 1, page buffers 0a, 0b,
       1a, 1b
   * - 0x2A
     - ``RECORD_STATUS``
     - RO
     - [0] overrun seen (a write clears it), [1] record open

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is an asynchronous level.

The base revision changes with every release that changes the RTL, and the metal revision with a change made on the
metal and via layers alone. A release that lays out the same RTL again keeps the ``ID`` of the release before it. Each
bit of the metal revision is the output of its own tie cell, with a tie of the other value placed beside it, so a
release on the metal and via layers alone changes it without a new base layer.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Base revision
     - Metal revision
   * - 1.0
     - 0x5353_5201
     - none, [7:0] is one revision number (1)
     - none
   * - 1.1
     - 0x5353_5210
     - 1
     - 0
   * - 1.2
     - 0x5353_5220
     - 2
     - 0
   * - 1.3
     - 0x5353_5230
     - 3
     - 0
   * - 1.4
     - 0x5353_5230
     - 3
     - 0

Host commands
-------------

A command is started by writing ``COMMAND``, after ``COMMAND_BLOCK`` and ``COMMAND_COUNT``. It runs in all three
controller copies in lockstep. A command written while the controllers are busy or MBIST runs is refused: nothing
starts and ``IRQ_STATUS`` bit 7 is set. When a command ends, ``IRQ_STATUS`` bit 0 is set and ``STATUS`` gives its result.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Function
   * - 1
     - Record
     - Takes ``COMMAND_COUNT`` pages from the record port into logical blocks from ``L`` on. At the first page of each
       logical block it releases the block's old physical block, takes the free block with the lowest erase count on the
       channel (the lowest number on a tie), erases it and maps it. A block whose erase fails is marked bad and another
       is taken. A program failure marks the block bad, unmaps the logical block and ends the command.
   * - 2
     - Playback
     - Reads ``COMMAND_COUNT`` recorded pages from ``L`` on, corrects them and sends them out on the playback port.
   * - 3
     - Scrub
     - Reads and corrects like playback without sending, and records the largest sector error count in ``SCRUB_WORST``.
   * - 4
     - Erase
     - Releases ``COMMAND_COUNT`` logical blocks from ``L`` on. Their physical blocks become free and keep their erase
       counts. The flash is erased when a block is taken again.
   * - 5
     - Format
     - Writes every table word: all logical blocks unmapped, all physical blocks free with erase count 0. Factory bad
       blocks are then marked by table writes over SPI.

For record, playback and scrub, ``L`` must be even, the count at least 1 and the last logical block at most 8,191.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - 0
     - Done without error
   * - 1
     - A table word was unformatted (never formatted, or overwritten by MBIST)
   * - 2
     - A table word had an uncorrectable error
   * - 3
     - A program failed. ``FAIL_BLOCK`` names the logical block.
   * - 4
     - No free block was left on a channel
   * - 5
     - A die did not become ready. ``FAIL_BLOCK`` names the logical block. An erase that times out leaves its block free
       with its count and the logical block unmapped. A program that times out leaves its block in use and the map entry
       with the pages written before it, and a later page of that block is not added.
   * - 6
     - At least one sector of a page that is not erased was uncorrectable (the command went on)
   * - 7
     - A page was read that was never recorded
   * - 8
     - Bad command arguments
   * - 9
     - Aborted by a soft reset of a unit that the command used

An erase count is held relative to a base. When a good block's count reaches 4,032, the controllers raise the base by
2,048 after the command, and every count that is not a bad block's drops by 2,048, stopping at zero.

Tables
------

Four map macros hold the logical-to-physical map, two entries a word, and two state macros hold each physical block's
state and erase count, four entries a word. Each 64-bit word holds 57 data bits under a (64,57) SEC-DED code. The map
entry of logical block ``b`` is in word ``b / 2`` (macro ``b / 2048``), entry ``b mod 2``. The state entry of physical
block ``p`` is in word ``p / 4`` (state macro ``p / 4096``), entry ``p mod 4``. A physical block number is
``{channel, die, block[10:0]}``.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - Map word data
     - [27:0] entry 0, [55:28] entry 1, [56] formatted
   * - State word data
     - [13:0] entry 0, [27:14] entry 1, [41:28] entry 2, [55:42] entry 3, [56] formatted
   * - Map entry
     - [27] valid, [26:20] pages written, [19:13] zero, [12:0] physical block. An invalid entry is written as zero.
   * - State entry
     - [13:12] state (0 free, 1 in use, 2 bad, 3 treated as bad), [11:0] erase count above the base
   * - Stored word
     - Bit i holds code position i. Position 0 is the even parity of the whole word. Positions 1, 2, 4, 8, 16 and 32 are
       Hamming check bits, each the even parity of the positions whose index has that bit set. Data bits 0 to 56 fill the
       other positions in ascending order.

A word read with its formatted bit clear is reported as unformatted. A word that a controller request finds with one
bit in error is written back corrected and counted in ``TABLE_COUNTS``. A read-modify-write that finds two bits in
error writes nothing, fails the request and latches the address in ``TABLE_ERROR``.

Table access over SPI (``TABLE_CONTROL``) and MBIST are refused unless the controllers are idle, so they never meet a
controller request in the tables. Operation 0 returns the stored word with its flags in ``TABLE_STATUS`` and changes
no word and no count. A refused access sets ``TABLE_STATUS`` bit 2 and ``IRQ_STATUS`` bit 7, leaves the other bits of
``TABLE_STATUS`` as the last admitted access left them, and raises no ``IRQ_STATUS`` bit 2.

Triple voting and recovery
--------------------------

Every output of the three controller copies is voted bit by bit. At the end of each flash operation, once no table
request is outstanding, the copies are held for a checkpoint walk of 17 cycles in which each copy's state is
compared with the vote, word by word, and any copy that differs is overwritten with the voted word. Nothing is executed
again. ``RECOVERY_COUNTS`` counts the walks in which each copy was restored, and ``IRQ_STATUS`` bit 3 is set. Flash
operations on either channel go on during a walk, and completions that arrive then are kept until the walk ends.
``INJECT_STATE`` inverts one state bit of one copy so that a test can upset a copy, and ``TABLE_CONTROL`` operation 2
inverts one stored table bit.

MBIST
-----

``MBIST_CONTROL`` starts March C- on all ten SRAM macros at once. The start is accepted only while ``CONTROL`` bits 4:0
are all 1 and the controllers are idle, and is refused otherwise (``MBIST_STATUS`` bit 2, ``IRQ_STATUS`` bit 7). At the
end ``MBIST_STATUS`` shows done and one fail bit per macro, and ``IRQ_STATUS`` bit 1 is set. The run takes 10,258 to
10,259 core cycles from the rising edge of ``spi_sck`` that takes the 40th bit of the ``MBIST_CONTROL`` write to the rise
of ``irq`` for ``IRQ_STATUS`` bit 1. MBIST overwrites the tables and page buffers, and every table word then reads as unformatted until
the next format.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every register of the chip. The flash chip enables go high, ``rec_ready``, ``pb_valid`` and ``irq`` go low, and
       ``pb_clk`` stops until release. SRAM contents are kept.
   * - Record (``CONTROL`` bit 0)
     - Empties the record FIFO on both clock sides and drops the page being filled. Pages received but not yet
       programmed may be dropped too and are not counted in pages done. ``rec_ready`` is 0 while it is held. A running
       record command ends with result 9 if the reset cuts a page.
   * - Playback (bit 1)
     - Stops ``pb_clk`` and the playback output at once. Pages waiting for playback are dropped, and a running playback
       ends with result 9 if the reset cuts a page or an operation of it.
   * - Channel 0 or 1 (bits 2, 3)
     - The channel's sequencer returns to idle at once. A strobe that is low rises, and the chip enables follow one
       cycle later, so the flash sees its hold times. Queued and running operations end as aborted, and a running
       command ends with result 9 if the reset cuts a page or an operation of it.
   * - Codec (bit 4)
     - Clears the decoder. A page whose correction it cuts, or that is read while it is held, keeps each sector as
       read, corrected or partly corrected, and a playback still plays it. Such a page sets no result 6 and is not
       counted in pages done, and the command ends with result 9.

A unit held in soft reset accepts no transfer, and takes work again in the first core cycle after its bit is cleared.
The record clock domain is reset by ``rst_n`` and by the record reset alone. A command that does not use a unit held in
reset runs normally. The controllers and the tables are reset only by ``rst_n``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Table macros
     - The controllers issue one table request at a time and wait for it, so a lookup after a write returns the written
       entry. SPI access, format and table error injection start only when the controllers are idle.
   * - Page buffers
     - Each page buffer serves one page at a time: filling, programming, reading with correction, or playback. While a
       page is read, incoming data have priority over correction writes, and neither is lost.
   * - SPI against commands
     - A command written while busy is refused. ``CONTROL``, ``IRQ_ENABLE`` and ``TIMEOUT`` take effect at once, and a new
       ``TIMEOUT`` applies from the next busy wait.
   * - MBIST against traffic
     - A start during traffic is refused. While MBIST runs, commands and table accesses are refused.
   * - Reset against a transfer
     - A reset ends the transfer at once. A record byte taken before the reset is lost, a playback page in flight is not
       completed, and a flash operation in flight is abandoned with its chip enable released.
   * - Two interrupt causes in one cycle
     - Both bits are set.

Test mode
---------

While ``test_mode`` is 1, every clock domain runs on ``clk``, the resets follow ``rst_n`` directly, every ``nandN_ce_n``
is high, every ``nandN_wp_n`` is low and the flash data drivers are off, so scan shifting sends nothing to a fitted flash
stack. The flash data inputs are ignored. ``scan_en`` selects shift. ``rst_n`` must stay high while the chains shift,
since a low ``rst_n`` clears every flop, and the shift timing assumes it. ``scan_out`` is low while ``test_mode`` is 0.
