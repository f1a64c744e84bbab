ssr_chip routing
================

The stages ``flow/ssr_chip_global_route.tcl``, ``flow/ssr_chip_detail_route.tcl`` and
``flow/ssr_chip_finish.tcl`` (``make chip-global-route chip-route chip-final``) route the top on Metal1 to
TopMetal1, with TopMetal2 left to the supply grid, and the GDS recipe adds the seal ring and fill
(``make chip-gds``). Every setting below was judged at global route, in trial sessions on the clock-tree
database, before a detailed route was started.

Global route overflow
---------------------

The first global route, on the placement of ``ssr_chip_port_registers`` (density 0.60, capacity cut by
0.65 on Metal2, 0.5 on Metal3 and 0.15 above), began with 20,303 gcell edges short of tracks and ended
after 100 rounds with 3,056 edges over by 4,067 tracks. The congestion map put nearly all of it in band D
round u_ftl1 (x 1,200 to 2,000 um, y 800 to 1,200 um), and a finer map along the partition's edges. Each
copy brings 175 pins out on its south edge, 117 on its west edge and 77 on its north edge, and its
abstract blocks every routing layer, so those nets leave through the 50 um strips between u_ftl1 and the
SRAM rows, which logic had filled.

===================================================  ======================  ===============
Change (each on top of the one before)               Overflow, gcell edges   Kept
===================================================  ======================  ===============
First route                                          3,056                   
Placement density 0.45                               3,310                   yes
50 um strips above and below each partition and      1,811                   yes
20 um west of it kept for buffers, density 0.38
Capacity cut 0.3 on Metal2 and Metal3                520                     
Cuts 0.3, 0.1, 0.15, 0.05 and 0.1 (Metal2 up)        74                      
Strips reaching 50 um past the partition's ends      64                      yes
Placement density 0.32, 50 um west                   234                     no
Placement density 0.38, 50 um west                   132                     no
Cut 0.3 on Metal2 only                               8                       yes
===================================================  ======================  ===============

The stage keeps a cut of 0.3 on Metal2 and 0.05 on Metal3. What is left is 8 to 15 edges one track over,
at the edges of the SRAM rows and the corners of the strips, all with free tracks; the router's
routability check reports that the design routes (tightest area 140 % of what detailed routing fills with
ease). An incremental route after the repair left 123 edges over, so the stage routes the whole design
again after it and repairs once more, incrementally.

Timing at global route
----------------------

The route after the first repair moved late nets round the congestion, and the worst path went from
+0.37 to -1.67 ns (u_ftl0 ``tbl_index`` to ``u_regs.vote_flags``, 3.1 ns in one NAND4 behind a long
wire). The second, incremental repair after the new route took it to +0.48 ns. Extracted slews came out
up to 35 % over the global-route estimate on nets that cross the SRAM rows on TopMetal1, so
``repair_design`` keeps 40 % of the slew limit in hand there.

Shift mode
----------

Sign-off's first reading of the routed layout failed hold in shift by -2.76 ns on 64 endpoints, the DQ
and record inputs: ``idle_ports.sdc`` set their delays against the ideal clock edge while the registers
see it 3 ns later. It now counts them from the registers' mean arrival, as ``scan.sdc`` does. Six
crossings between the record and core registers, which only shift times as one clock, were left at
-0.26 ns, so the global-route stage reads the shift constraints over the functional ones for one more
hold repair (136 buffers).

Detailed route
--------------

The first detailed route ended with 22 markers, all TopVia1 cut rules on VDD at x = 2857 um. A TopMetal1
strap of the grid straddled the east edges of u_map2, u_state1 and u_pbuf1a, so the SRAM grid's via and
the rails' via stack met under it. ``flow/ssr_chip_grid.tcl`` now offsets the TopMetal1 straps by 9.44 um,
clear of every SRAM edge, and the route ends with no marker.

The router's own extraction puts 1.62 pF of wire on each port net, the bond pad's TopMetal2, where
sign-off reads only the pad pin's 0.24 pF. Its routed report therefore shows the scan inputs' paths
4.3 ns late; sign-off's reading, below, is the one that counts.

Results
-------

Run ``ssr_chip_routed``: slow corner for setup, fast for hold.

=====================================  ==============================================
Item                                   Result
=====================================  ==============================================
Cells (with 1,436 partition diodes)    40,323, design area 3.198 mm2, 55 % of the core
Global route overflow                  8 gcell edges, one track each
Wire                                   5.49 m, 337,067 vias
Router markers, antenna violations     0, 0 (10 rings of wire, not counted)
=====================================  ==============================================

Sign-off reading of ``build/ssr_chip/final.def`` with ``--only slack,clocks,electrical`` (slack at each
mode's worst corner, slow for setup and fast for hold):

======  =========  =========  ===========
Mode    Setup ns   Hold ns    TNS ns
======  =========  =========  ===========
func    +0.549     +0.056     0.000
mbist   +0.549     +0.056     0.000
shift   +0.978     +0.056     0.000
======  =========  =========  ===========

slack passes in every mode and corner, and clocks passes (27 items; clock slew 58 ps at the typical
corner, core clock latency 2.98 ns, port skew 0.86 ns in shift against 1.2). electrical fails only on the
output pads' load: each carries the 10 pF board load and its own pin and bond pad, 10.29 pF at the slow
corner, where the pads' delay tables end at 10 pF. The specification's board load and the kit's tables
have to be reconciled, so this stands in ``signoff/pending``. The sign-off run before the last fixes had
shift hold at -2.76 ns and two, then 21, pins over their slew limit.

Clear strips of every copy (release 1.2)
----------------------------------------

Up to release 1.1 only ``u_ftl0`` had its own strips. A variable of the floorplan's partition loop shared its name with
the core's west and east edges, so ``u_ftl1``'s north and south strips stood west of it in band D (x 1,053 to
1,750 um) and ``u_ftl2``'s stretched from x 1,053 um to 50 um short of it, over the state macros' row band. The
strips of the table above were therefore judged on that layout. In release 1.2 every copy has its own, which frees
the wrong strips' area to logic and closes ``u_ftl1``'s and ``u_ftl2``'s pin edges to it. The same flow settings
route the new layout with less overflow and wire:

==============================================  ======================  ======================
Item                                            Release 1.1             Release 1.2
==============================================  ======================  ======================
First global route, edges short of tracks       17,055                  16,493
Global route overflow, gcell edges              19 (26 tracks)          10 (11 tracks)
Global route wire                               6.73 m                  6.51 m
Detailed route wire, vias                       5.70 m, 335,962         5.47 m, 336,116
Router markers                                  0                       0
==============================================  ======================  ======================

Both columns come from builds on the same machine: release 1.1 rebuilt from ``9778fe6``, release 1.2 in the release
run of ``fe7c48e`` (run record *Release 1.2*). The overflow left is 11 tracks over on ten edges of Metal2 and Metal3,
and detailed routing ends with no marker.

GDS
---

``make chip-gds`` streams the final DEF with the kit's cells, pads, bond pads and SRAMs and the partition's
routed GDS, adds the kit's seal ring around the die and then fill tiles inside it. The kit's own metal fill
had not ended after 38 minutes on this die, so ``scripts/fill_tiles.py`` draws all fill, with the cells'
outlines and the top cell's wires and vias as keep-outs. With the platform's fill spacing (1.2 um apart,
1 um from other metal) Metal2 came to 28.8 % of the die. The tiles now keep the kit's fill rules' least
spacings (0.6 and 0.42 um), and 2 um squares take the gaps.

The kit's density deck (``make chip-density``, 22 minutes) on ``build/ssr_chip/final.gds``:

=========  =======  =======  =========  =======  =======
Layer      Density  Minimum  Layer      Density  Minimum
=========  =======  =======  =========  =======  =======
Activ      36.0 %   35 %     Metal3     47.7 %   35 %
GatPoly    17.8 %   15 %     Metal4     50.4 %   35 %
Metal1     38.0 %   35 %     Metal5     48.7 %   35 %
Metal2     36.3 %   35 %     TopMetal1  38.4 %   25 %
                             TopMetal2  31.7 %   25 %
=========  =======  =======  =========  =======  =======

Every global density passes. Fifteen windows of 800 um stay under the 25 % that each must hold: five of
Metal1 (21.4 to 24.7 %), seven of Metal2 (20.7 to 24.4 %) and three of Metal5 (23.7 to 24.9 %), all over
the logic bands D and S and the page-buffer row between them, where the rows are full of cells and the
2.5 um between two rails holds no Metal1 tile with its spacing. These are open. The full DRC, LVS and the
stricter antenna deck were not run.
