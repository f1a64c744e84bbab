ECO trial: metal revision 1
===========================

The metal-only ECO stage was tried once on the routed top of release 1.1, to show that a change can be made on the
metal and via layers alone and signed off there. The trial sets bit 0 of the metal revision, so that ``ID`` reads
0x5353_5211. It is not a release, and nothing of it enters ``make signoff`` or the hand-off.

How it was run
--------------

The change is ``eco/metal_revision_1``: a patch that sets ``METAL_REVISION`` to 1 in ``rtl/regs.sv`` and in the
testbench's expected value, and a netlist edit of one line.

.. code-block:: tcl

   eco_move_driver {u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell/L_LO} \
     {u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell_opposite/L_HI}

``make eco`` at commit ``fc02200`` applied the patch to a copy of the RTL and bench in ``build/eco/src``, wrote the
golden netlist (the synthesized top with the spare stage's opposite ties and the same edit), and ran the ECO stage on a
copy of the routed top, whose database equals the release run's byte for byte (SHA-256 ``b61a1d8a22f5``). The stage
read the database with its fill in place, started an incremental global route, moved the bit's net from the low tie to
the high tie beside it, compared every cell's name, master, location, orientation and placement status with the start
and found no change, removed the net's wires, and routed it again.

.. code-block:: text

   change: u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell/L_LO disconnected
   change: u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell_opposite/L_HI to _01984_
   change: nets routed again 1 (_01984_)
   [INFO DRT-0199]   Number of violations = 0.

The layout was streamed, sealed and filled as the release's is, and ``make eco-signoff`` judged it with
``signoff/ssr_chip_eco.toml``.

Sign-off
--------

``make eco-signoff`` ran every check of ``eco_checks`` in one run, and LVS once more on its own: the frozen,
equivalence, RTL, structure and crossing checks, the bench on the patched RTL and gate-level simulation of the changed
netlists, placement, macros, the supply grid, routing, antennas, DRC and LVS, and the timing group (corners,
parasitics, slack, clocks, electrical, SDC, constraints and exceptions). The configuration takes the die's name, so
``signoff/pending`` applies to it as to the release.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS: placement, base_layers, pins, pin_order, outline and clock_tree unchanged, and TopMetal2 and TopVia2
       untouched (8 of 8 items)
   * - equiv, rtl
     - PASS (6 of 6 and 7 of 7 items): the changed layout equals the golden netlist, and matches the patched RTL
   * - bench, gatesim
     - PASS (13 of 13 and 16 of 16 items); every run on the changed netlists prints ``ID 53535211: base revision 1,
       metal revision 1`` (56 runs)
   * - slack, corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS; setup +0.742 ns and hold +0.118 ns, as in the release
   * - electrical
     - OPEN on the DQ load alone, the item of ``signoff/pending``, as in the release
   * - routing, antenna, placement, grid, macros, structure, crossings
     - PASS
   * - drc
     - PASS (3 of 3 items), with the kit's extra rules left out as in the release run
   * - lvs
     - ERROR in the whole run (27 of 28 items): the partition's GDS had been filled again since its last sign-off, so
       nothing showed that the black box ``ftl_ctrl`` was clean. After ``signoff run signoff/ftl_ctrl.toml`` passed on
       that GDS (SIGNOFF PASS, 28 checks), ``signoff run signoff/ssr_chip_eco.toml --only lvs`` passed (27 of 27
       items, 1,571 s)

Sign-off's frozen figures count ``cells_added`` 1, ``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 3. The stage's own comparison of every cell found none added or removed, and the frozen placement
and base_layers items find no change, so the one added and one removed cell are read here as the bit's driver, a low
tie that gave way to a high one on the net. The first run's list of changed wires names the bit's net and two
neighbours whose Metal1 the router moved (``_06015_``, ``net8479``), which fits the three rerouted nets.

First attempt
-------------

The first form of the stage took as its golden netlist a new synthesis of the patched RTL, as sign-off's notes on
functional changes describe. Synthesis draws every cell anew after any edit of the text: with bit 0 of the metal
revision changed and nothing else, the two netlists differed in 286,000 lines. Equivalence of the changed layout with
the new netlist then failed on one register of logic that the change does not touch.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 106 s
           error registers: 1 of 5489 registers' next states are undecided: u_chien.hit_mask[7]

A longer time-out left the same point undecided. The golden netlist is now the released synthesized netlist with the
same edit, which equivalence proves against the changed layout, while the RTL check proves the changed layout against
the patched RTL. That first run also listed the metal and via layers under ``[frozen] layers``, which names layers
that must stay as they were, and failed on the changed wires of Metal1, Via1 and Metal2. The configuration now keeps
``base_layers``, which allows changes on metal and vias alone, and freezes only the supply-only TopMetal2 and TopVia2.
