make signoff, eighth run: the flow with the ECO round's dont_touch mends (in progress)
======================================================================================

``make signoff`` on a fresh clone of commit 0de452a, with ``build`` linked to
an empty folder on a machine of 15 cores (AMD EPYC at 2.4 GHz) and 47 GB,
started at 2026-12-31 20:22:41 UTC. The partition's stages up to its routed
report were made on the same build folder from a clone of commit fba33d5 from
19:51 UTC, whose inputs for those stages are those of commit 0de452a; the
``make signoff`` of commit 0de452a took them over by their content stamps
and went on from the partition's ECO stage. The build folder of run 33 was
not kept, so this run starts from nothing. This machine is not the one of
runs 27 to 33 (Xeon at 2.0 GHz): its stages take 38 to 76% of their times
there. This record holds what the run had done when the commit that adds it
was made.

The commits since run 33 change two of the flow's inputs:
``flow/lib/hold_cells.tcl``, which the partition's ECO stage and the top's
hold sessions read (an endpoint on a dont_touch net takes its delay cell in
front of the net's driver), and the top's ECO and threshold-voltage sessions
(``flow/lib/top_eco.tcl``, ``flow/lib/held_cells.tcl``,
``flow/lib/top_vt_eco.tcl``: no edit of a dont_touch net or cell).

Partition
---------

The partition's ECO stage ran again on the changed ``hold_cells.tcl`` and
placed 22 delay cells for hold, none of them behind a dont_touch net (no
line of the walk in its log). Its ``final.odb`` has the sha256 of bank run
5's (``bec43597630c``), as in runs 27 to 33.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - run 33
   * - synthesis to global route (eight stages)
     - 369 s
     - 823 s
   * - detailed route
     - 1,378 s
     - 3,632 s
   * - ECO
     - 1,565 s
     - 3,500 s

The partition's whole sign-off run (``signoff run -j 8``, beside the top's
first stages) ended in SIGNOFF PASS with 28 checks; not applicable: frozen,
antenna, rebuilt, levels, faults, record. From its ``report.json``: setup
+18.4 ps at SS, hold +7.7 ps at FF, port skew 28.8 ps, bank run 5's figures.
The own check ``scan_shift_partition`` passed (status 0).

Top through its global route
----------------------------

The top's stages gave the figures of runs 29 to 33 again at every point
that they recorded::

    clock: core flops 571.9 ps, register block flops 587.5 ps at SS
    clock: 6 port flops 549.0 ps at SS
    clock: 891 tree buffers held dont_touch through the repairs
    [INFO RSZ-0051] Resized 458 instances: 138 up, 6 up match, 0 down, 314 VT
    [INFO RSZ-0032] Inserted 1553 hold buffers.
    [INFO GRT-0018] Total wirelength: 1049461 um
    wns max -57.56                          (5_1_grt)
    worst slack min 2.14
    wns max 0.00
    worst slack min 10.30

.. list-table::
   :header-rows: 1

   * - top stage
     - this run
     - run 33
   * - floorplan, power grid
     - 10 s, 213 s
     - 15 s, 293 s
   * - global placement, resize, detailed placement
     - 228 s, 207 s, 29 s
     - 310 s, 295 s, 53 s
   * - clock tree stages (regions, tree, hold, shift FF, shift SS, SS)
     - 33, 366, 56, 44, 41, 153 s
     - 52, 553, 106, 85, 83, 226 s
   * - global route
     - 1,942 s
     - 2,559 s

The top's first detailed route started after the global route, on twelve
threads, at 21:48 UTC.
