make signoff, third run: the clock tree held and the port delays counted from sign-off's mean (stopped)
=======================================================================================================

``make signoff`` on a fresh clone of commit 7f4f8e3, with ``build`` linked to
the folder of run 28, started at 2026-12-29 16:58:49 UTC. The stages are
stamped by the content of their inputs, so the partition's stages, whose
inputs did not change, were not run again, and the top's flow restarted from
its global placement, whose constraints file changed. This record holds what
the run had done when the commit that adds it was made.

Why run 28 was stopped
----------------------

Run 28 (runs/clean_signoff_2.rst) left two questions after the top's clock
tree: the tree session's mean of the ``core_clk`` flops (571.9 ps at SS) lay
29.6 ps after sign-off's mean on the saved database (542.3 ps), and the worst
AXI output missed setup at SS by 17.4 ps on placement estimates. Both were
read with ``scripts/axi_margins.tcl`` (sign-off's ``mean_clock_arrival`` and
the sign-off constraints, one corner a session, placement estimates):

.. list-table::
   :header-rows: 1

   * - database (run 28, SS)
     - ``core_clk`` mean
     - ``axi_clk`` mean
     - worst AXI output setup
   * - after the tree, before the session's repair (saved for this probe)
     - 571.9 ps
     - 587.4 ps
     - -30.7 ps (``axi_aclken``, before setup repair)
   * - ``4_1_cts`` (after the session's repair)
     - 542.3 ps
     - 587.6 ps
     - -17.7 ps (``axi_arready``)
   * - ``4_cts`` and ``5_1_grt``
     - 542.8 ps
     - 587.8 ps
     - -17.4 ps (``axi_arready``)

The two measures agree on any one database; the mean moved within the tree
session, after the targets were set. A comparison of the cell masters of the
two databases found 15 buffers of the tree whose flavour the session's setup
repair had changed from LVT to SLVT: the seven buffers of the south strip's
root delay chain, the root and first-level buffers and five delay buffers of
that strip's tree, and one leaf buffer. The south strip holds most of the
``core_clk`` flops, so its flops came earlier, the mean with them, while the
port flops, the register block and the banks hang on branches of their own.
The stages after the tree moved the mean by 0.5 ps. Commit 2f9c6bb holds the
tree's 891 buffers dont_touch from the tree session on, until the routed
port skew edits, which lift the mark.

A second difference lay in the constraints. ``at_mean_arrival`` picks the
port delays' reference register when the SDC is read, on the parasitics the
session holds then, and the flow's repair sessions read the SDC before any.
On the ``4_cts`` of this run's first try (the held tree, last section),
the register that such a read picks is reached after the mean that the same
database gives with estimates:

::

    REF slow core_clk: flow reference u_miss.slot_line_q[0]_reg/CLK at 584.8 ps with estimates, mean 572.7, off +12.1
    REF fast core_clk: flow reference u_miss.slot_line_q[31]_reg/CLK at 368.0 ps with estimates, mean 339.5, off +28.5

Every top port was therefore counted 12 to 29 ps later in the flow than
sign-off counts it; the worst AXI input hold at FF read -10.2 ps by
sign-off's reference after the FF hold session had ended at +8.1 ps by its
own. Commit 7f4f8e3 makes the placement estimates before the port delays in
every flow session that reads its constraints with the tree built. Read that
way, the pick lies on the mean:

::

    REF fast core_clk,g_landing[1].u_landing.g_slot[2].response_slot_q[59]_reg/CLK at 339.5, mean 339.5, off -0.0
    REF slow core_clk,g_landing[3].u_landing.g_slot[2].response_slot_q[165]_reg/CLK at 572.7, mean 572.7, off -0.0

and in the shift mode it is the register that a read after estimates picks
(``u_search.hits_q[8]_reg``), where the bare read picked ``axi_rdata[10]_reg``.

A first try of this run on commit 2f9c6bb (the held tree alone) gave, after
the clock tree stages, at SS: ``core_clk`` mean 572.7 ps, ``axi_clk`` mean
587.6 ps (offset +14.8 ps, +18.5 ps at FF), worst AXI output setup +15.0 ps
(``axi_arready``); at FF the worst AXI input hold read -10.2 ps, which led
to the second change. That try was stopped in its global route.

Top clock tree
--------------

The stages before the tree gave the databases of run 28 again (global
placement and resize rerun, the detailed placement's input unchanged). The
tree session (559 s) reports the same means as run 28's before its repair,
and the repair now leaves the tree alone:

::

    clock: core flops 571.9 ps, register block flops 587.5 ps at SS
    clock: 6 port flops 549.0 ps at SS
    clock: 891 tree buffers held dont_touch through the repairs
    [INFO RSZ-0051] Resized 458 instances: 138 up, 6 up match, 0 down, 314 VT
    [INFO RSZ-0032] Inserted 1553 hold buffers.

``scripts/axi_margins.tcl`` on ``4_cts`` (after every clock tree stage), one
corner a session, placement estimates, sign-off constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` mean (sign-off's definition)
     - 572.7 ps
     - 339.5 ps
   * - ``axi_clk`` mean
     - 587.6 ps (+14.8 ps)
     - 358.1 ps (+18.5 ps)
   * - AXI output setup (worst, ``axi_arready``)
     - +15.0 ps
     - +70.0 ps
   * - AXI output hold (worst, ``axi_aclken``)
     - +97.9 ps
     - +62.2 ps
   * - AXI input setup (worst, ``axi_rdata[0]_reg/D``)
     - +575.4 ps
     - +888.8 ps
   * - AXI input hold (worst, ``u_axi.address_held_q_reg/D``)
     - +68.0 ps
     - +10.6 ps

Against run 28 after the same stages, the worst AXI output setup at SS went
from -17.4 to +15.0 ps and the worst AXI input hold at FF, by sign-off's
reference, from the first try's -10.2 to +10.6 ps.

The worst setup path at SS on these estimates (the flow's session reads
-51.6 ps as well) runs from the request port flop
``g_request_port[3].u_port.head_valid_reg`` (clocked at 607.4 ps) to
``u_bank3/breq_id[0]``: 289.6 ps of it are the estimated wire up the bank
channel into the bank pin buffer. The five worst endpoints are all
``u_bank3`` request pins (-51.6 to -21.6 ps). In run 28 the repair's SLVT
tree buffers had clocked the south strip, where these flops stand, earlier,
which shortened these paths at the cost of the targets above. The global
route's repair and the stages after the route work on them.

Global route
------------

The global route (2,627 s) ends with no overflow on any layer (12.67% of the
resources used, 1,049,461 um over 44,764 nets). Its repair starts from
-57.56 ps worst setup (TNS -2,404 ps) on the global route's estimates and
ends at 0.00 ps with hold +10.30 ps (16 buffers, 128 cells resized, 100 of
them to another flavour, 17 hold buffers):

::

    wns max -57.56
    tns max -2404.38
    worst slack min 2.14
    ...
    wns max 0.00
    tns max 0.00
    worst slack min 10.30

``scripts/axi_margins.tcl`` on ``5_1_grt`` (placement estimates, sign-off
constraints): ``core_clk`` mean 572.7 ps (SS) and 339.5 ps (FF),
``axi_clk`` +14.8 and +18.5 ps after it; AXI output setup +13.3 ps at SS
(``axi_arready``), output hold +62.2 ps at FF (``axi_aclken``), input setup
+577.2 ps at SS, input hold +10.7 ps at FF (``u_axi.address_held_q_reg/D``).

The partition's whole sign-off run, beside the top's flow, ended again in
SIGNOFF PASS with 28 checks and the figures of bank run 5. The top's first
detailed route started at 18:12 UTC. Its first pass took 3,497 s (peak
20.4 GB) and left 19,004 violations; its second pass had reached 60% with
14,361 at 19:58 UTC, when this record was last written.

Not run yet
-----------

The top's detailed routes, threshold-voltage stages, ECO round, fill, GDS,
its whole sign-off run, and the own checks that read the final databases
(flat timing, scan shift, gate-level latency, four-state check on the final
netlists, Vt share, latency table). The stages are stamped by content, so a
``make signoff`` in a checkout of the same commit whose ``build`` still holds
this run's databases goes on from the last finished stage.

End of the run
--------------

The run was stopped in the top's first detailed route, and its build folder
was not kept: the next run, run 30
(runs/clean_signoff_4.rst), started again from an empty folder on a clean
checkout of the same flow. Run 30 gave every figure above again, to the
global route's repair.
