make signoff, second run: the AXI4-Lite budgets from core_clk (stopped)
=======================================================================

``make signoff`` on a fresh clone of commit a8a4605, with ``build`` linked to
an empty folder, started at 2026-12-28 20:42:22. It is the first rebuild
under the constraints that count the AXI4-Lite ports from the ``core_clk``
mean (runs/axi_reference.rst). The run was stopped in the top's first
detailed route, when the session ended, and was not resumed: run 29
(runs/clean_signoff_3.rst) found why the flow's clock mean differed from
sign-off's and rebuilt the top from its placement with the fixes.

Partition
---------

The partition's inputs did not change, and the rebuild gave ``final.odb``
with the sha256 of bank run 5 (``bec43597630c``). Its whole sign-off run:

::

    PASS  lock size structure design parasitics electrical slack corners lvs equiv crossings routing
          exceptions clocks constrained sdc placement grid coverage rtl bench macros power gatesim
          drc ir mutants goals
    figures: ... setup_slack_ns=0.018392 hold_slack_ns=0.007683 ...
    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``scripts/scan_shift --partition`` passed beside the top's flow (8 chains,
the longest 461 flops).

Machine speed
-------------

This machine (15 cores of a 2.0 GHz Xeon) ran the same stages about two to
three times slower than the machine of run 27:

.. list-table::
   :header-rows: 1

   * - stage
     - run 27 (s)
     - run 28 (s)
   * - partition ``make gds`` (all stages)
     - 2,748
     - 7,361
   * - partition detailed route
     - 1,107
     - 3,233
   * - partition ECO round
     - 1,174
     - 3,187
   * - top global route
     - 1,092
     - 2,248

At that rate the whole run takes well over 10 hours, against the 5 hours
asked, and does not end within one working session.

Top clock tree
--------------

``scripts/axi_margins.tcl`` read the top after the clock tree stages, one
corner a session, on placement estimates and the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` mean (sign-off's definition)
     - 542.8 ps
     - 331.6 ps
   * - ``axi_clk`` mean
     - 587.8 ps
     - 358.2 ps
   * - AXI output setup (worst, ``axi_arready``)
     - -17.4 ps
     - +60.9 ps
   * - AXI output hold (worst, ``axi_aclken``)
     - +125.8 ps
     - +69.2 ps
   * - AXI input setup and hold (worst)
     - +495.4 and +131.1 ps
     - +847.3 and +49.1 ps

Hold no longer binds the AXI outputs that leave the ``core_clk`` flags, and
setup at SS does. The tree session reports its own means at SS:

::

    clock: core flops 571.9 ps, register block flops 587.5 ps at SS
    clock: 6 port flops 549.0 ps at SS

The flow's mean of the ``core_clk`` flops is 29.6 ps later than sign-off's
mean of every ``core_clk`` register on the same database (542.3 ps after the
tree stage alone), so the port flops, which the tree puts 20 ps ahead of the
flow's mean, stand 6 ps after sign-off's, and the register block's flops,
which it puts 10 ps after the flow's mean, stand 45 ps after sign-off's. The
cause of that difference is not found yet. It is not the set of registers:
sign-off's mean on that database covers 8,502 ``core_clk`` registers, every
one an SDFH flop as in the flow's list, and only the divider flop (350 ps) lies
outside 450 to 625 ps. Their arrivals at SS in 25 ps bins:

::

    350: 1   450: 50   475: 1,080   500: 1,954   525: 1,457   550: 3,286   575: 673   600: 1

The cause, found in run 29: the tree session's setup repair gave 15 of the
tree's buffers, on the south strip's root, their SLVT flavour after the
targets were set (runs/clean_signoff_3.rst); the two measures agree on any
one database. The threshold-voltage stages after
each route swap failing setup paths to SLVT, which measured +10 to +17 ps a
cell on these paths in run 25, so the outputs may still meet after routing.

Not run yet
-----------

- The top's routes, ECO round, sign-off run, flat timing, scan shift,
  gate-level latency, four-state check on the final netlists, Vt share and
  latency table.
- Whether sign-off's port skew check judges the ``axi_clk`` registers against
  the ``core_clk`` mean, now that their ports count from it; if it does, the
  45 ps above leaves little of the 50 ps limit.
