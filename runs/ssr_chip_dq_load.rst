ssr_chip DQ pad load
====================

The Seedeater-SSR top ``ssr_chip`` has a ring of 87 pads. Its 16 flash data pins ``nand0_dq[7:0]`` and
``nand1_dq[7:0]`` use the kit's bidirectional pad ``sg13g2_IOPadInOut16mA``, as the specification's Pads
section gives, each with a ``bondpad_70x70`` below it. The requirements assume a board load of 10 pF on every
output (the interface's Clocks and timing at the pads section), and the top's locked limits hold every port to it
in their catch-all port entry (``load_ff = 10000``). Sign-off lists the pads' outside pins as macro pins, so it
holds their load to the range of their delay tables. The electrical check fails on the 16 DQ pads in every mode
and at every corner. The row stays open in sign-off's pending list, since the check applies the kit's tables as
they stand.

Every figure below comes from the clean build of commit ``eec2283`` (the whole sign-off by ``make signoff`` on a
clean checkout of that commit), unless it names another run. The release run of the same build (``signoff run
signoff/ssr_chip.toml --release``) gives the same figures to the femtofarad, and there the check fails where the
clean build leaves it open.

Sign-off's reading
------------------

Both runs' electrical check gives these items in each of func, mbist and shift (name, status and text from the
report)::

  capacitance/func/slow_1p08V_125C  fail  16 pins over; worst u_pad_nand0_dq_0/pad 1.029e+04 fF (at most 1e+04), ...
  capacitance/func/typ_1p20V_25C    fail  16 pins over; worst u_pad_nand0_dq_0/pad 1.028e+04 fF (at most 1e+04), ...
  capacitance/func/fast_1p32V_m40C  fail  16 pins over; worst u_pad_nand0_dq_0/pad 1.028e+04 fF (at most 1e+04), ...

with the note "69 listed pad pins face the board: their load is held to their delay tables' range, and their slew
is not judged". The timer's own report in the same run gives the full figure in femtofarads, beside the Liberty
limit that the macro pin entry sets aside. These are its lines at the slow, typical and fast corners::

  Pin                                        Limit         Cap       Slack
  u_pad_nand0_dq_0/pad                 2190.959961 10292.156250 -8101.195801 (VIOLATED)
  u_pad_nand0_dq_0/pad                 4199.759766 10284.242188 -6084.482422 (VIOLATED)
  u_pad_nand0_dq_0/pad                 6473.250000 10278.190430 -3804.940674 (VIOLATED)

All 16 DQ pads read the same figures. The output-only pads read exactly 10.000 pF in the same report and pass,
since an output pin carries no capacitance of its own and ``sg13g2_IOPadOut16mA``'s tables reach 15 pF.

Load by part
------------

The parts were read with ``report_net`` in an OpenSTA session (OpenROAD, one thread) on the clean build's
sign-off database and each corner's sign-off parasitics, with the kit's standard-cell and I/O Liberty of that
corner and the same 10 pF load set on the port. This reading was made for this record and is not part of any
sign-off run. The pad's pin is the top of its capacitance range in each corner's I/O Liberty, which is the figure
that the check takes.

=======  ==========  ========  ========  =========  ==========  ===========  ========
Corner   Board load  Pad pin   Bond pad  Port wire  Total       Last index   Over by
=======  ==========  ========  ========  =========  ==========  ===========  ========
slow     10.000 pF   0.292 pF  0         0          10.292 pF   10.000 pF    2.9 %
typical  10.000 pF   0.284 pF  0         0          10.284 pF   10.000 pF    2.8 %
fast     10.000 pF   0.278 pF  0         0          10.278 pF   10.000 pF    2.8 %
=======  ==========  ========  ========  =========  ==========  ===========  ========

The whole excess is the pad's own pin. The bond pad and the port wire add nothing in sign-off's reading. Each
port's net joins its pad and its bond pad by abutment and has no wire, so the extraction writes no parasitics for
the 16 nets (``Wire capacitance: 0.000`` in the reading), and the bond pad has no Liberty view that could give its
pin a capacitance. The pending row and the README's open items once spoke of the pad's "own pin and bond pad", and
were corrected to the pin alone by these figures.

Table range of the kit's bidirectional pads
-------------------------------------------

The kit's I/O Liberty of each sign-off corner (``sg13g2_io`` at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and
-40 C) gives the pad pin of each bidirectional cell these figures. The load index is that of the pin's output
delay and transition tables, six points in each. The last column adds the 10 pF board load to the largest pin
capacitance in the same file, so for the 4 mA and 30 mA pads it is an estimate and not a sign-off reading.

==================  =======  ===============  ===========  ================  =====================
Cell                Corner   Load index       Pin, top     max_capacitance   Pin plus 10 pF board
==================  =======  ===============  ===========  ================  =====================
IOPadInOut4mA       slow     1.0 to 10.0 pF   0.213 pF     0.600 pF          10.213 pF
IOPadInOut4mA       typical  1.0 to 10.0 pF   0.209 pF     1.076 pF          10.209 pF
IOPadInOut4mA       fast     1.0 to 10.0 pF   0.206 pF     1.651 pF          10.206 pF
IOPadInOut16mA      slow     1.0 to 10.0 pF   0.292 pF     2.191 pF          10.292 pF
IOPadInOut16mA      typical  1.0 to 10.0 pF   0.284 pF     4.200 pF          10.284 pF
IOPadInOut16mA      fast     1.0 to 10.0 pF   0.278 pF     6.473 pF          10.278 pF
IOPadInOut30mA      slow     1.0 to 10.0 pF   0.388 pF     0.669 pF          10.388 pF
IOPadInOut30mA      typical  1.0 to 10.0 pF   0.374 pF     4.835 pF          10.374 pF
IOPadInOut30mA      fast     1.0 to 10.0 pF   0.363 pF     9.999 pF          10.363 pF
==================  =======  ===============  ===========  ================  =====================

Every bidirectional pad's tables end at 10 pF at every corner, as they do in the kit's files for the higher core
supply, and every one adds its own pin, so none of them can take a 10 pF board load within its tables. The tri-state output pads end at 10 pF as well, with 0.25 pF on
``sg13g2_IOPadTriOut16mA``'s pin at the slow corner. Only the output-only pads reach further (15 pF for
``sg13g2_IOPadOut16mA``, 30 pF for ``sg13g2_IOPadOut30mA``), but they cannot turn their driver off while the
flash drives DQ. The kit also ships a placeholder I/O Liberty with no corner, whose tables run from 0.5 to 30 pF
over two points. It is not characterised, so it is no sign-off view.

Ways tried or ruled out
-----------------------

.. list-table::
   :header-rows: 1

   * - Way
     - Figure
     - Run or reasoned
   * - Port pin on the pad's TopMetal1 pin under the bond pad, in place of a pin on the bond pad
     - 10.29 pF before and after
     - Run. Commit ``fe66705`` made the change for the routing check (ssr_chip supply ring and port pins). The load
       was 10.29 pF at the slow corner in ``ssr_chip_routed`` (layout of ``452bc93``) and stayed 10.29 pF in the
       third, fourth and fifth whole sign-off runs (ssr_chip sign-off), the last of them the clean build of
       ``eec2283``.
   * - Shorter port wiring
     - 0 pF of wire now
     - Measured in the reading above and reasoned. The net has no wire to shorten. The router's own extraction once
       put 1.62 pF on each port net from the bond pad's metal (``ssr_chip_routed``, ``452bc93``), which the flow
       leaves out since commit ``0c5d4f9``, and sign-off never counted it.
   * - Stronger bidirectional pad, ``sg13g2_IOPadInOut30mA``
     - 10.388 pF at slow (estimate), tables to 10 pF
     - Reasoned from the kit's Liberty, not run. Its pin is larger, so the load rises.
   * - Weaker bidirectional pad, ``sg13g2_IOPadInOut4mA``
     - 10.213 pF at slow (estimate), tables to 10 pF
     - Reasoned from the kit's Liberty, not run. Still over, with a quarter of the drive.
   * - DQ split across two pads, a tri-state output pad and an input pad
     - at least 10.25 pF on the output pad (estimate)
     - Reasoned, not run. Both pins hang on one board net, so the output pad sees its own 0.25 pF and the input
       pad's pin besides. Two bidirectional pads on one net would see 10.58 pF. On two board pins each port takes
       its own 10 pF under the requirements.
   * - Lower board load
     - at most 9.707 pF needed
     - Reasoned. The requirements fix 10 pF on every pad, and a named port entry may only tighten the catch-all
       one, so a lower DQ load lies outside the requirements as they stand.
   * - Own characterisation of the pad past 10 pF
     - none made
     - Reasoned, not run. It would not be a kit view, and sign-off applies the kit's tables.

What would close it
-------------------

Either of two changes would close the row, and neither lies within the project's reach. The first is a kit view
of the bidirectional pad characterised past the load it carries, with a last load index of at least 10.293 pF at
the slow corner, 10.285 pF at typical and 10.279 pF at fast, so in practice a table that ends at 10.3 pF or
beyond at every corner. The second is a DQ board load of at most 9.707 pF (10 pF less the slow corner's
0.292 pF pin), about 9.7 pF, agreed in the requirements and taken into the locked limits. A pad with a smaller
pin would not close it, since the kit has no bidirectional pad whose tables reach past 10 pF.

Not checked
-----------

No other pad was placed, routed or signed off, so every figure for another cell is a sum from its Liberty. The
bond pad's own capacitance is not modelled anywhere in sign-off. From the technology LEF's area and edge
capacitance of Metal2, its lowest plate would add about 0.1 pF (an estimate, more if the Metal1 under it is tied
to a supply), which a view for the real load would have to cover. The delays past 10 pF are the timer's
extrapolation of the kit's tables and were not compared with a simulation, although the top's worst output setup
path ends at a DQ pad (+0.655 ns at the slow corner, ``u_seq0.dq_oe_q[6]`` to ``nand0_dq[6]``). The flash's own
pin capacitance and the board trace, which make up the 10 pF, are not known to this design.
