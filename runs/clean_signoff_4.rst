make signoff, fourth run: the same flow from an empty build folder (stopped)
============================================================================

``make signoff`` on a fresh clone of commit 3b02689, with ``build`` linked to
an empty folder on a machine of 15 cores at 2.0 GHz and 47 GB, started at
2026-12-29 20:44:07 UTC. The flow's inputs are those of commit 7f4f8e3
(run 29, runs/clean_signoff_3.rst): the commits after it change run records
and documents only. This record holds what the run had done when the commit
that adds it was made.

Partition
---------

The partition was built from the checkout in 6,107 s (20:44:07 to 22:25:54),
and its ``final.odb`` has the sha256 of bank run 5's (``bec43597630c``), as
in runs 27 to 29, now on another machine. Its stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - run 27
   * - synthesis to global route (eight stages)
     - 683 s
     - not listed
   * - detailed route
     - 2,723 s
     - 1,107 s
   * - ECO
     - 2,604 s
     - 1,174 s
   * - whole ``make gds``
     - 6,107 s
     - 2,748 s

The partition's whole sign-off run (``signoff run -j 8``, 22:27 to 23:04)
ended in SIGNOFF PASS with 28 checks; not applicable: frozen, antenna,
rebuilt, levels, faults, record. Its figures are bank run 5's: setup
+18.4 ps at SS, hold +7.7 ps at FF, port skew 28.8 ps, clock pin slew
27.9 ps, drop 0.62%, utilisation 53.0%, hit latency 6 cycles to each bank,
128 B a cycle. The own check ``scan_shift_partition`` passed (8 chains, 460
to 461 flops a chain).

Top through its global route
----------------------------

The top's stages gave run 29's figures again at every point that run 29
recorded:

::

    clock: core flops 571.9 ps, register block flops 587.5 ps at SS
    clock: 6 port flops 549.0 ps at SS
    clock: 891 tree buffers held dont_touch through the repairs
    [INFO RSZ-0051] Resized 458 instances: 138 up, 6 up match, 0 down, 314 VT
    [INFO RSZ-0032] Inserted 1553 hold buffers.
    ...                                     (4_cts)
    wns max -51.62
    worst slack min 12.68
    ...                                     (5_1_grt)
    Total         13247513       1677925           12.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1049461 um
    wns max -57.56
    tns max -2404.38
    worst slack min 2.14
    ...
    wns max 0.00
    tns max 0.00
    worst slack min 10.30

.. list-table::
   :header-rows: 1

   * - top stage
     - this run
     - run 29
   * - floorplan, power grid
     - 15 s, 273 s
     - not rerun
   * - global placement, resize, detailed placement
     - 247 s, 244 s, 36 s
     - 389 s, 314 s, not rerun
   * - clock tree stages (regions, tree, hold, shift FF, shift SS, SS)
     - 42, 423, 89, 58, 53, 171 s
     - 58, 559, 101, 62, 66, 206 s
   * - global route
     - 2,159 s
     - 2,627 s

Run 29's stages ran beside the partition's sign-off run and its reports;
this run's top stages from the power grid to the clock tree did too, and its
global route ran beside the end of the partition's sign-off run only.

``scripts/axi_margins.tcl`` on this run's ``5_1_grt`` (one corner a session,
placement estimates, sign-off constraints) reads run 29's figures:

::

    AXI slow: core_clk mean 572.7 ps, axi_clk mean 587.5 ps, offset +14.8 ps
    AXI slow max inputs: 577.2 ps at axi_rdata[0]_reg/D
    AXI slow max outputs: 13.3 ps at axi_arready
    AXI slow min inputs: 69.8 ps at u_axi.address_held_q_reg/D
    AXI slow min outputs: 96.1 ps at axi_aclken
    AXI fast: core_clk mean 339.5 ps, axi_clk mean 358.0 ps, offset +18.5 ps
    AXI fast max inputs: 888.7 ps at axi_rdata[0]_reg/D
    AXI fast max outputs: 70.1 ps at axi_arready
    AXI fast min inputs: 10.7 ps at u_axi.address_held_q_reg/D
    AXI fast min outputs: 62.2 ps at axi_aclken

The top's first detailed route started at 23:42 UTC (twelve threads, peak
22.3 GB). Its passes, as the router reports them:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - wall time
   * - 0
     - 24,033
     - 52 min 42 s
   * - 1
     - 7,202
     - 59 min 31 s
   * - 2
     - 6,294
     - 24 min 1 s
   * - 3
     - 1,168
     - 15 min 56 s
   * - 4
     - 597
     - 8 min 28 s
   * - 5
     - 345
     - 6 min 15 s
   * - 6
     - 278
     - 6 min 7 s

The seventh pass was running at 02:29 UTC, when this record was last
written.

Not run yet
-----------

The top's detailed routes, threshold-voltage stages, ECO round, fill, GDS,
its whole sign-off run, and the own checks that ``make signoff`` runs after
the top's flow (flat timing, scan shift at the top, gate-level latency, four-state check,
``axi_clk`` phase, Vt share, latency table). At the stage times above, the
rest of the top and its sign-off take about nine hours on this machine. The
stages are stamped by content, so a ``make signoff`` in a checkout of the
same flow whose ``build`` still holds this run's databases goes on from the
last finished stage.

End of the run
--------------

The run was stopped in the top's first detailed route, during its seventh
pass, and its build folder was not kept: the next run, run 31
(runs/clean_signoff_5.rst), started again from an empty folder on a clean
checkout of the same flow. Run 31 gave every figure above again, to the
global route's repair and the AXI margins on its estimates.
