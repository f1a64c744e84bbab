ftl_ctrl state port budgets and table pins
==========================================

The partition was rebuilt from the current RTL (run ``ftl_ctrl_rebuild``) and gave the same netlist and the
same figures as ``ftl_ctrl_460``. Its only failing paths were the feed-through from ``state_sel``,
``inj_valid`` and ``state_load`` to ``state_word``, which the 40 % budgets on both sides left 2.0 ns less
uncertainty::

  Startpoint: inj_valid (input port clocked by clk)
  Endpoint: state_word[4] (output port clocked by clk)
            -0.082   slack (VIOLATED)

Diagnosis
---------

Since the restore walk registers each copy's word before its vote, ``state_word`` goes straight into a
register of tmr_restore at the top, with no logic before it. Its outside share is 2 mm of wire and that
register's setup, about 1.4 ns, so 20 % is enough. ``state_load`` is the other way round. It leaves the
walk after the 32-bit vote of the held words, the comparison with the copy's own word and the load vote,
and the placed top (run ``ssr_chip_port_registers``) gives it 4.2 ns at the far copy. With 40 % its paths
into the copy's state registers were timed 1 ns shorter than the top can deliver, and the top missed by
0.9 ns at ``u_ftl2/state_load`` through the copy's timing model.

Fix
---

``constraints/ftl_ctrl/ports.sdc`` now gives ``state_word`` a 20 % output budget and ``state_load`` a
50 % input budget, with the derivation beside them. The feed-through then has 40 % of the period from
``state_sel`` and the injection inputs, and 30 % from ``state_load``. ``signoff/ftl_ctrl.toml`` holds the
two ports to these budgets ahead of the 40 % entry for the rest.

The table pins moved from the whole north edge into its middle 72 um, on Metal2 and Metal4 with a spacing
of 0.96 um. u_ftl1 sits below the state macros and reaches band T only through the 80 um channel between
them, above its centre, where the first congestion hotspot of the top was found.

Results
-------

Placed timing at the slow corner with 5 % derates, 0.3 ns setup uncertainty, scan flops and placement
parasitics, before the clock tree.

======================  ==========  ==========  =========  =========  =========  ======
Run                     Func WNS    Func TNS    Shift WNS  Hold       Cells      Util.
======================  ==========  ==========  =========  =========  =========  ======
``ftl_ctrl_rebuild``    -0.082      -1.368      5.918      0.049      3,361      56 %
``ftl_ctrl_budgets``    +0.658      0.000       9.658      0.049      3,232      55 %
======================  ==========  ==========  =========  =========  =========  ======

The worst func path is now ``state_load`` to ``state_word[14]``. The floorplan check passed (51.6 % by
its count of cell area, chain of 473 flops, table pins on the north edge).

Not run
-------

No clock tree, routing or extraction was run, so these are placement estimates. The timing views that the
top reads were written from this placement.
