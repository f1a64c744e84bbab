ssr_chip first placement
========================

The first netlist of the whole top was taken through floorplan, scan swap, grid, global placement, scan
stitch and detailed placement with repair. The three ftl_ctrl copies were placed as blocks from the
partition's placed views, so their inside is not in these figures.

Figures
-------

==============================  =====================================
Item                            Result
==============================  =====================================
Top netlist                     29,626 cells, 5,374 registers
Placed cells (top only)         35,831
Utilization of the core         54.0 % (cells, SRAMs and partitions)
Global placement overflow       0.099
Scan chains                     1,792, 1,791 and 1,791 top flops, each
                                with 473 in its copy; 1, 3 and 4
                                lockup latches
Partition spacing               803 um (u_ftl0 and u_ftl2 to u_ftl1)
==============================  =====================================

=====  ==========  ===========  =========
Mode   WNS ns      TNS ns       Hold ns
=====  ==========  ===========  =========
func   -10.449     -1082.469    -0.706
mbist  -10.449     -1082.469    -0.706
shift  0.002       0.000        -0.706
=====  ==========  ===========  =========

Timing is at the slow corner with 5 % derates and placement parasitics, before the clock tree, so hold
is not repaired yet. The floorplan check passed (utilization, pin-edge keep-outs, macro orientation,
partition spacing, chain balance).

The state-port loop
-------------------

All 102 failing clk endpoints lie on one round trip. A register in tmr_restore selects a word of each
copy; ftl_ctrl reads it combinationally onto ``state_word``; the top votes the three words and compares
each with its copy; ``state_load`` and ``load_word`` then return into the copies, all in one cycle::

  u_restore.sel_copy2[0]/Q        0.37
  u_ftl2/state_word[0]            3.53
  u_ftl2/state_word[1]            7.73   (through u_ftl2's state_load arc)
  u_ftl0/state_word[0]           12.20
  u_ftl1/state_word[23]          16.10
  u_ftl0/load_word[23]           17.13   required 7.29

Inside ftl_ctrl, ``port_sel`` takes ``inj_word`` when ``inj_valid`` is high and ``state_load`` low, so
``state_word`` depends on ``state_load``. In tmr_restore, ``state_load[k]`` depends on ``state_word[k]``.
The timer cuts that loop at 29 arcs, which the early sign-off run also reports. The path crosses up to
2 mm four times and three block boundaries with 40 % budgets each, so no placement can close it. It needs
a register in the RTL, for example the three words registered at each copy's boundary before the vote,
with the walk taking one more cycle a word.

Forwarded outputs
-----------------

The NAND command, address and DQ outputs read -5.2 ns against WE#, and the playback outputs -4.4 ns
against pb_clk. Before the tree the forwarded clocks are ideal, so the strobes' own register and pad
delay into the 10 pF board load is missing from their side of the check. These paths are to be judged
after clock tree synthesis, with propagated clocks.

Picture
-------

In the first placement logic gathered in band D around u_ftl1 and in the middle of band S, and some of it
filled the 80 um channels between the row-A and row-C macros, which the north pads' nets need. A second
run put soft blockages over those channels (``ssr_chip_placed.png``). The channels stayed clear, func WNS
moved from -10.449 to -9.193 ns (TNS -962.7 ns), still all on the state-port loop, and utilization and
overflow did not change.

In that run shift mode read -0.419 ns on ``irq``, whose 10 ns bound holds the register, the wire to the
west pad and the pad into 10 pF. In func the same path met by 0.002 ns after repair, which the layout
runs in func only. The irq register belongs beside its pad.

Not run
-------

Clock tree, routing, extraction, sign-off timing and IR drop were not run.
