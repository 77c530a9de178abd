make signoff, sixth run: the same flow from an empty build folder (stopped)
===========================================================================

``make signoff`` on a fresh clone of commit ce6affd, with ``build`` linked to
an empty folder on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB,
started at 2026-12-30 19:48:31 UTC. The flow's inputs are those of commit
7f4f8e3 (runs 29 to 31): the commits after it change run records, documents,
``signoff/pending`` and a probe script outside the build. The build folder
of run 31 was not kept, so this run starts from nothing. This record holds
what the run had done when the commit that adds it was made; the whole run
takes about 14 hours on this machine, more than the session that started
it, which ended it (End of the run, below).

Partition
---------

The partition was built from the checkout by 21:52:41 (7,450 s), and its
``final.odb`` has the sha256 of bank run 5's (``bec43597630c``), as in runs
27 to 31.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - run 31
     - run 30
   * - synthesis to global route (eight stages)
     - 969 s
     - 840 s
     - 683 s
   * - detailed route
     - 3,101 s
     - 3,652 s
     - 2,723 s
   * - ECO
     - 3,365 s
     - 4,026 s (beside the probes)
     - 2,604 s
   * - whole ``make gds``
     - 7,450 s
     - 8,649 s
     - 6,107 s

The partition's whole sign-off run (``signoff run -j 8``, beside the top's
first stages) ended in SIGNOFF PASS with 28 checks; not applicable: frozen,
antenna, rebuilt, levels, faults, record. From its ``report.json``: setup
+18.4 ps at SS, hold +7.7 ps at FF, port skew 28.8 ps, utilization 53.0%,
15,598 cells at synthesis, bank run 5's figures. The own check
``scan_shift_partition`` passed (status 0).

Two of the reports that run by hand outside the build, as they stand at
commit ce6affd, read a copy of this run's partition ``3_place.odb`` (two
threads, beside the flow)::

    scripts/placement_density.tcl: densest 10 um bin 0.59 of cell area
      (20, 40) um, 1,766 pins; no hold buffers yet
    scripts/rail_straps.tcl: rails with a stretch over 12.0 um: 0, cells on them: 0

Top through its global route
----------------------------

The top's stages gave the figures of runs 29 to 31 again at every point
that they recorded::

    clock: core flops 571.9 ps, register block flops 587.5 ps at SS
    clock: 6 port flops 549.0 ps at SS
    clock: 891 tree buffers held dont_touch through the repairs
    [INFO RSZ-0051] Resized 458 instances: 138 up, 6 up match, 0 down, 314 VT
    [INFO RSZ-0032] Inserted 1553 hold buffers.
    wns max -51.62                          (4_cts)
    worst slack min 12.68
    Total         13247513       1677925           12.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1049461 um
    wns max -57.56                          (5_1_grt)
    worst slack min 2.14
    wns max 0.00
    worst slack min 10.30

.. list-table::
   :header-rows: 1

   * - top stage
     - this run
     - run 31
   * - floorplan, power grid
     - 20 s, 282 s
     - 19 s, 396 s
   * - global placement, resize, detailed placement
     - 276 s, 254 s, 40 s
     - 404 s, 350 s, 51 s
   * - clock tree stages (regions, tree, hold, shift FF, shift SS, SS)
     - 50, 488, 101, 81, 77, 240 s
     - 65, 641, 135, 94, 92, 284 s
   * - global route
     - 2,840 s
     - 2,870 s

``scripts/axi_margins.tcl`` as it stands at commit ce6affd, on this run's
``5_1_grt`` (one corner a session, placement estimates, sign-off
constraints), reads the figures of runs 30 and 31::

    AXI slow: core_clk mean 572.7 ps, axi_clk mean 587.5 ps, offset +14.8 ps
    AXI slow max outputs: 13.3 ps at axi_arready
    AXI slow min inputs: 69.8 ps at u_axi.address_held_q_reg/D
    AXI fast: core_clk mean 339.5 ps, axi_clk mean 358.0 ps, offset +18.5 ps
    AXI fast min inputs: 10.7 ps at u_axi.address_held_q_reg/D
    AXI fast min outputs: 62.2 ps at axi_aclken

The top's first detailed route started after the global route, on twelve
threads. It began at 23:13 UTC; its first pass ended with
24,033 violations after 55 min 12 s (10 h 24 min of processor time, 19.9 GB
peak), run 30's count, and its second pass was 70% done with 11,802
violations at 00:57 UTC (14,361 at 60%, run 29's reading), when this record
was written. The router thus repeats its counts exactly at twelve threads
on this machine.

End of the run
--------------

The last reading of the top's first detailed route, at 00:57 UTC, had its
second pass 70% done with 11,802 violations. The stop of the session that
started the run ended it, and its build folder was not kept, so nothing of
it remains. Not run: the rest of the top's first detailed route, its
threshold-voltage stages, ECO round, second and late routes, fill, GDS, its
whole sign-off run, and the own checks that ``make signoff`` runs after the
top's flow (flat timing, scan shift at the top, gate-level latency,
four-state check on the final netlists, ``axi_aclken`` phase, Vt share,
latency table); each stays in ``signoff/pending``. Run 33
(`clean_signoff_7.rst <clean_signoff_7.rst>`_) starts again from an empty
build folder.
