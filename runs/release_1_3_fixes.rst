Fix in release 1.3
==================

Release 1.2 (``fe7c48e``) can map a logical block to a page that was never programmed, and in one case to a block
marked bad. The recorded data then plays back wrong with result 0. The cause lies in ``ftl_ctrl``, so the change comes
after RTL freeze (``e6ee40f``), and the defect is its reason. It goes into one new layout of every layer, release 1.3,
so its base revision is 3 and ``ID`` reads 0x5353_5230. Both cases now have a run of the chip bench and a case of the
partition bench that fail on release 1.2 and pass on 1.3. The release run itself is recorded in *Release 1.3*.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``c2fc87f``
     - ``ftl_ctrl`` keeps ``slot_lost``, one bit a slot in state word 4 [27:24]. A completion that fails, times out or
       is aborted sets its slot's bit. A successful program on the channel's other slot whose physical block is the
       same leaves the map entry and ``pages_done`` as they are. The bits clear when the command ends. The former
       guard, which asked for RESULT_PROGRAM_FAIL as the command's first stopping cause, is removed. The partition
       bench gives a planted program time-out or failure a busy time of its own and has two new cases in its faults
       run. Interface (result 5, ``STATUS``) and plan (Command flow, Bad blocks, the state table) state what a lost
       page leaves.
   * - ``8d7c811``
     - ``ID`` base revision 3.
   * - ``a425d9e``, ``cac810e``
     - Chip bench runs ``+test=program_timeout`` and ``+test=late_failure``. The flash model gives one row a program
       busy time of its own and a failure that leaves the page erased. The upset run draws from word 4's 28 listed
       bits.
   * - ``a8099fb``
     - The clock tree stage removes a leaf buffer that the clock branches leave without loads (run record *Release
       1.3*).
   * - ``d998616``
     - The partition bench checks ``erase_base`` after its table faults.
   * - ``adf5c3a``
     - ``runs/signoff.csv`` holds the figures of the new layout.

Cause
-----

A completion with ``slot_timeout`` set stopped the command and set ``fail_lblock``, but left the map entry alone. A
later page of the same block, already queued on the channel's other slot, waited for R/B#, was programmed, and its
completion wrote the map entry valid with its own page count. The one guard against this was the branch for a later
page of a block that had just failed, and it required ``outcome`` to be RESULT_PROGRAM_FAIL. A time-out never met
that, and neither did a program failure that followed a time-out, an abort, a table error or a lack of a free block,
since ``outcome`` holds the first stopping cause. In the second case the failed block was first marked bad and its
map entry written invalid, and the later page then mapped the logical block to it again.

The decision now rests on what happened to the block in this command. Only the channel's other slot can hold a later
page of the block, because no page is issued once the command is ending, and a page 0 of the next block there has
another physical block, which the compare tells apart. A time-out now leaves the block used and its map entry with
the pages written before it, as it already did when no later page followed.

Layout, not ECO
---------------

The change is inside the partition, which the top holds three times, while the metal-only ECO stage edits the routed
top alone. Synthesis gives 2,873 cells for ``ftl_ctrl`` against 2,839 (45,545 against 45,332 um2): the four
``slot_lost`` flops replace four constant flops that the state word already held, and the block compare, its two
multiplexers and the new enables take the rest, against 56 spare cells of fixed kinds in each copy. Release 1.3 is
therefore laid out anew on every layer. The ECO trial's scripts stay in ``eco/`` and run at ``9778fe6`` on release
1.1's layout.

Tests
-----

Both chip bench runs set ``TIMEOUT`` to 50,000 cycles after a format and record at the full port rate.
``program_timeout`` records 6 pages at logical block 6, and page 1 of the block (command page 2) stays busy for 53,000
cycles and fails. ``late_failure`` records 12 pages at logical block 20. Channel 1's page 2 (command page 5) stays busy
for 53,000 cycles, and channel 0's page 3 (command page 6), confirmed 5,921 cycles later, stays busy for 48,000 and
fails, so its status is read after channel 1's time-out. Each run checks that its timing makes the case: the chip
enable rises 50,015 cycles after the confirm with R/B# still low, and the queued pages (command pages 4, 7 and 8) are
confirmed after R/B# rises and hold the reference image. In sign-off's bench check on the RTL of release 1.2 (with the
bench's revision set to 2):

.. code-block:: text

   program_timeout: logical block 6: map entry 8300000 after its page 1 timed out, expected valid with 1 page
                    written in block 0
   late_failure:    logical block 20: map entry 8500000 after its program failed, expected invalid

Run with an error limit, ``program_timeout`` goes on to a playback of 6 pages with result 0, 6 pages done and one
erased page in ``CODEC_FAILS``, and ``late_failure`` to logical block 21 mapped with 4 pages written against 2. On
release 1.3 both runs pass: the map entry of block 6 reads valid with 1 page, and its playback stops at command page 2
with result 7 after two correct pages; logical block 20 stays unmapped with physical block 0 bad, logical block 21
keeps 2 pages, and ``FAIL_BLOCK`` names 20, the last failure. Each run takes about 2 s, and the chip bench's eleven
runs took 44 s in all in sign-off's bench check at ``cac810e``.

The partition bench's faults run has the same two cases against its stand-ins, with a time-out of 60,000 cycles and a
failure of 100,000. On release 1.2's ``ftl_ctrl`` it fails on:

.. code-block:: text

   check failed: slow program timeout: map entry beyond the page before it
   check failed: slow program timeout: pages_done
   check failed: program fail after a timeout: failed block still mapped
   check failed: program fail after a timeout: timed-out block's map entry

and on release 1.3 every run of that bench passes. The abort case sets ``slot_lost`` as well, but neither bench
reaches an aborted program followed by a successful page of the same block, since a channel reset aborts every page
queued on the channel. That part rests on reading the RTL.

Not checked
-----------

The chip bench does not check the pages done of the record that stops (4 in ``program_timeout`` and 5 in
``late_failure`` on release 1.3); the partition bench checks 4 in its time-out case. Both chip bench runs assume that
the first allocation after a format takes block 0 of each channel, and fail, not pass, if it does not.
