ssr_chip supply ring and port pins
==================================

The partial sign-off of the first routed top (commit ``452bc93``) left the grid, the IR drop and two routing
items open. These runs found why and fixed the floorplan and grid stages (commit ``fe66705``).

Findings
--------

The grid check reported that VDD and VSS had no block pin and no source. The routed database showed more than
that. VDD had no ring at all, and VSS only its inner loop::

    VSS TopMetal2 RING 324.32 2062.32 3735.52 2072.32
    VSS TopMetal1 RING 324.32 324.2 334.32 2072.32
    (no VDD ring shapes)

The ring was asked for 10 um loops 4 um apart, 6 um outside the core, which is 30 um in all, while the pads'
inner edge lies 19.7 um from the core. The outer loop overlapped the pads and was dropped without a message.
The pads' supply pins were not on VDD and VSS either. The floorplan joined the pad ring by abutment before any
global connection, so each supply bus became a net of its own (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and so
on), and the core grid met the pads nowhere.

The routing check stopped with DRT-0302 on ``clk``, because each port had two pins, one that the bond pad
placement made on the bond pad and one that the flow added on the pad. Both were on TopMetal2, which put 69 port
nets above the signal layers.

Fixes
-----

* The pads' ``vdd``, ``vss``, ``iovdd`` and ``iovss`` pins join VDD, VSS, IOVDD and IOVSS before abutment, so
  the buses and the bond pads of the supply pads are on those nets, and each gets a port.
* The ring's loops are 6 um wide and 3 um apart, 2 um outside the core, 17 um in all. (Since commit ``81a18d2``
  the TopMetal2 loops along the south and north sides are 5 um apart, 19 um in all, for rule TM2.bR.)
* The grid generator joins the pads on the west and east sides (``-connect_to_pad_layers``). On the north and
  south sides the ring runs along the pads' buses and it draws nothing, so the grid stage draws straps to each
  core supply pad there: VDD on TopMetal2 from the pad's inner TopMetal2 pin, VSS on TopMetal1 from its bus,
  placed between the core's TopMetal1 straps and passing under the VDD loop, with vias onto the VSS loop. A
  first version took the pin's strip at the bond edge and crossed the whole pad, which left 33 spacing faults
  and three shorts in the detailed route. Both nets pass ``check_power_grid``.
* Each signal port gets one pin, on its pad's TopMetal1 pin under the bond pad.

Results
-------

Partial sign-off runs (``--only`` every layout and timing check), before on the ``452bc93`` layout and after on
the working tree of ``fe66705``:

=============================  ===============================  ==========================================
Check                          Before                           After
=============================  ===============================  ==========================================
grid                           VDD and VSS cannot be fed        passes, 11 items
IR drop, VDD                   not computed                     0.131 % (1.57 mV), fed at the five pads
IR drop, VSS                   not computed                     0.189 % (2.27 mV)
routing rules                  stops with DRT-0302              two Metal1 markers on one clock net
top layer                      69 port nets on TopMetal2        passes
=============================  ===============================  ==========================================

The two Metal1 markers came from the router's own check in sign-off, which the router's final pass had not
reported. They were gone after the repair stage that now follows detailed routing (``ssr_chip_shift_hold.rst``).
The drop figures rest on the partitions' power from their Liberty views and on activity from a zero-delay run,
so they are estimates.
