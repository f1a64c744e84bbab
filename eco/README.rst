Metal-only changes
==================

A change to the routed top is made on the metal and via layers alone, with the spare and tie cells that the layout
already holds. Each change has two files here, under one name.

``NAME.patch``
   The change to the RTL and the testbench, as a unified diff from the repository's root. It is applied to a copy in
   ``build/eco/src``, never to ``rtl/`` or ``tb/``, so that the released design still builds as it was. The copy is
   synthesized again, and its netlist is the one that the changed layout must equal.

``NAME.tcl``
   The netlist edit that the change needs, in the commands below. Each names pins of cells that are already placed.
   No cell may be added, removed, moved or resized, and the stage fails if one is.

   ``eco_disconnect CELL/PIN``
      takes the pin off its net.
   ``eco_connect CELL/PIN NET``
      puts the pin on an existing net, taking it off the one it was on.
   ``eco_move_driver CELL/PIN CELL/PIN``
      hands the net that the first output drives to the second output, as a metal revision bit does when it moves
      from one tie to the other.

A spare cell is taken into use by moving its inputs from its tie net (``spare_C_S_tie_net``) to the logic's nets and
its output onto the net it must drive. The spare flops are already on the core clock.

``make eco ECO=NAME`` builds the copy, its netlist and the changed layout in ``build/eco``, and ``make eco-signoff
ECO=NAME`` judges it with ``signoff/ssr_chip_eco.toml`` against the routed top that it starts from. The trial change
``metal_revision_1`` sets bit 0 of the metal revision of release 1.1, so ``ID`` reads 0x5353_5211. It was made on
release 1.1's routed top and runs at commit ``9778fe6``. Its patch does not apply to later RTL, and neither the build
nor CI runs it.
