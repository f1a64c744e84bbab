ftl_ctrl outline and grid
=========================

The first placement of the partition's RTL decided its outline and the width of its Metal5 straps.

Outline
-------

Synthesis of ``rtl/ftl_ctrl.sv`` gave 3,837 cells (54,476 um2) in its first run and 2,957 cells
(46,696 um2) after the RTL's next revision, against 2,500 in the plan. In the planned 400 x 230 um tile
the first netlist placed at 74 % after scan swap and repair, which leaves too little room for the clock
tree, hold buffers and routing on Metal2 to Metal4. The height is bound by band D, which holds u_ftl1
with 50 um clear above and below, so the width grew to 460.8 um. Row B has about 865 um beside each state
macro, so u_ftl0 and u_ftl2 still fit, and the copies stay about 800 um apart.

=========  ============  =========  ==========  ==========  =========
Outline    Netlist       Area um2   Util. %     WNS ns      Hold ns
=========  ============  =========  ==========  ==========  =========
400 x 230  3,837 cells   65,144     74          +0.195 (a)  0.046
460 x 230  2,957 cells   57,007     56          -0.082 (b)  0.049
=========  ============  =========  ==========  ==========  =========

(a) With the layout constraints, in which ``scan_en`` is free. (b) Mode func, slow corner with 5 %
derates and 0.3 ns uncertainty, placement parasitics, ideal clock. The two rows are different netlists.

The worst func path is the feed-through from ``inj_valid`` to ``state_word[4]``, which gets 20 % of the
period between the 40 % budgets on each side (4.0 ns in, 4.0 ns out, 2.0 ns inside less uncertainty).
TNS is -1.368 ns, all on ``state_word``. The -0.5 ns limit for placed timing is met.

Grid
----

With Metal5 straps 1.8 um wide placed mid-row, the grid generator stopped with PDN-0179 (a channel of
unconnected VSS rails over the whole core). Straps of 1.6 um failed alike and 1.0 um passed, because a
wider strap leaves no room for the rails' via stacks to TopMetal1. The straps are 1.0 um, four rows apart
for VDD and VSS, 30.24 um pitch.

Not checked
-----------

No clock tree, routing or extraction has been run, so the timing is an estimate from placement.
