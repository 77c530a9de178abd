AXI4-Lite budgets from core_clk, and the four-state reset check
===============================================================

Commit a8a4605 times the AXI4-Lite ports from the ``core_clk`` mean and adds
the four-state reset check and a proof of the ``axi_aclken`` phase to
``make signoff`` and CI. This record holds what was run on that commit
before any layout existed under the new constraints.

Cause
-----

Until commit 7c9e739 every AXI input and output delay counted from the mean
arrival of ``axi_clk``, whose registers are reached through the divider flop,
an inverter and the clock mux. The master runs on ``core_clk``, so a chip team
can balance its flops only to the ``core_clk`` mean. On the layout of run 25
the ``axi_clk`` reference register was reached 7.1 ps after the ``core_clk``
mean at SS, which the +4.4 ps of output setup on ``axi_bvalid`` (run 26) did
not cover, and nothing measured the offset at FF after routing.

Fix
---

- The AXI ports count from the ``core_clk`` mean with 800 ps outside, like
  every other port.
- Paths between the master and the register block's ``axi_clk`` flops get a
  multicycle of 2 for setup and 1 for hold. The master launches and samples
  only at edges that end an ``axi_aclken`` cycle, and
  ``formal/aclken_phase.sby`` proves on the RTL of the reset sequencer that
  those cycles end exactly on a rising edge of the divided clock.
- The ``core_clk`` flags that gate the ready and valid outputs keep one
  ``core_clk`` cycle, because they rise between ``axi_clk`` edges.

Early sign-off run on the top's synthesized netlist
---------------------------------------------------

``signoff run signoff/tillite_l1.toml --early build/tillite_l1/1_synth.v``,
commit a8a4605's constraints:

::

    PASS  exceptions   3 of 3 items passed, 91 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
            or false paths inside one clock, at sdc/tillite_l1_func.sdc:80, sdc/tillite_l1_func.sdc:81,
            sdc/tillite_l1_func.sdc:82, sdc/tillite_l1_func.sdc:83
    PASS  constrained  12 of 12 items passed, 95 s
    PASS  sdc          20 of 20 items passed, 95 s
    SIGNOFF PARTIAL tillite_l1 (not signed off): 4 passed

Edges that OpenSTA takes on the same netlist (SS, ideal clocks, the bank's
paths left out):

.. list-table::
   :header-rows: 1

   * - path
     - setup launch and capture (ps)
     - hold launch and capture (ps)
   * - ``axi_awaddr[0]`` to ``ctrl_override_distance[0]_reg`` (``axi_clk``)
     - 1,000 and 3,000
     - 0 and 0
   * - ``axi_rdata[3]_reg`` (``axi_clk``) to ``axi_rdata[3]``
     - 0 and 2,000
     - 0 and 0
   * - ``axi_open[2]_reg`` (``core_clk``) to ``axi_bvalid``
     - 0 and 1,000
     - 0 and 0

The ECO round's hold session sets a hold false path to every output for the
resizer and unsets it afterwards. On this netlist the unset removed the SDC's
hold multicycle to the AXI outputs as well (``axi_rdata[3]`` read -901.3 ps of
hold, captured at 1,000 ps), so the session sets that multicycle again after
the unset (``flow/lib/top_eco.tcl``), after which the same path read +98.7 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``scripts/aclken_phase``
     - RTL of commit a8a4605
     - PASS, successful proof by k-induction
   * - ``scripts/aclken_phase --patch tests/cases/aclken_phase_flag_late.patch``
     - the pin flag one cycle late
     - FAIL as it must, ``DONE (FAIL, rc=2)``
   * - ``scripts/reset_xcheck``
     - RTL and both synthesized netlists of commit a8a4605
     - PASS, 0 unknown control outputs in each of the three sequences at both
       levels (70 s)
   * - ``scripts/reset_xcheck --netlists final``
     - no final database yet
     - FAIL as it must, one MISS for each missing ``final.odb``
   * - ``scripts/test_checks``
     - every planted bad input, the new one included
     - PASS, each check failed as it must

Not run here
------------

- No layout exists yet under these constraints, so the AXI margins against
  ``core_clk`` at SS and FF, the port skew of the ``axi_clk`` registers and the
  four-state check on the final netlists are not measured. ``make signoff``
  on a clean clone of commit a8a4605 (run 28, ``clean_signoff_2.rst``)
  rebuilds both levels for them.
