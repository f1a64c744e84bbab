ftl_ctrl sign-off
=================

The whole sign-off of ``ftl_ctrl`` was run at commit e719bb9 (``signoff run signoff/ftl_ctrl.toml``, eight minutes of
checks at six cores, 16 minutes in all) on the routed layout and GDS of run ``ftl_ctrl_word_select``
(``ftl_ctrl_routing.rst``), whose RTL is unchanged since. It ends::

  PASS  lvs          8 of 8 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS ftl_ctrl: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.558 ns
   * - Hold slack, fast corner
     - +0.070 ns
   * - Clock skew, insertion delay (slow), port skew
     - 18 ps, 0.568 ns, 10 ps
   * - Static IR drop
     - 0.023% (budget 0.5%)
   * - Power, functional workload, typical corner
     - 2.62 mW
   * - Cells placed, utilization
     - 3,792, 59%
   * - Line and branch coverage, both benches
     - 97.7% and 96.8%
   * - Mutants caught, all and control
     - 86.7% and 95%

The function checks count the chip bench, through which the partition is tested where it stands as ``u_ftl0`` to
``u_ftl2``, and the controller's unit bench beside it. By the chip bench alone, branch coverage is 89.0% and the
mutation score 76.7%, which would not meet the bars at a release. DRC did not check density.

Before this run the partition's sign-off stood OPEN on three items: unread inputs, which now have an allowance with
their reasons; branch coverage (87%) and mutants (73%), which the unit bench and the chip bench's new die and erase
cases raised.
