make signoff, seventh run: the same flow from an empty build folder (stopped)
=============================================================================

``make signoff`` on a fresh clone of commit 7561bc3, with ``build`` linked to
an empty folder on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB,
started at 2026-12-31 14:29:03 UTC. The flow's inputs are those of commit
7f4f8e3 (runs 29 to 32). The build folder of run 32 was not kept, so this
run starts from nothing. The run was started before the ECO round's edits
beside the held delay cells (commits 689c555 and aa59f56); those change only
the top's ECO sessions, which content-stamp their inputs, so every stage
before them is the stage of the current flow. This record holds what the
run had done when the commit that adds it was made; the whole run takes
about 14 hours on this machine, more than the session that started it.

Partition
---------

The partition was built from the checkout by 16:44:01 (8,097 s), and its
``final.odb`` has the sha256 of bank run 5's (``bec43597630c``), as in runs
27 to 32.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - run 32
   * - synthesis to global route (eight stages)
     - 823 s
     - 969 s
   * - detailed route
     - 3,632 s
     - 3,101 s
   * - ECO
     - 3,500 s
     - 3,365 s
   * - whole ``make gds``
     - 8,097 s
     - 7,450 s

The partition's whole sign-off run (``signoff run -j 8``, beside the top's
first stages) ended in SIGNOFF PASS with 28 checks; not applicable: frozen,
antenna, rebuilt, levels, faults, record. From its ``report.json``: setup
+18.4 ps at SS, hold +7.7 ps at FF, port skew 28.8 ps, bank run 5's figures.
The own check ``scan_shift_partition`` passed (status 0).

Top through its global route
----------------------------

The top's stages gave the figures of runs 29 to 32 again at every point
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
     - run 32
   * - floorplan, power grid
     - 15 s, 293 s
     - 20 s, 282 s
   * - global placement, resize, detailed placement
     - 310 s, 295 s, 53 s
     - 276 s, 254 s, 40 s
   * - clock tree stages (regions, tree, hold, shift FF, shift SS, SS)
     - 52, 553, 106, 85, 83, 226 s
     - 50, 488, 101, 81, 77, 240 s
   * - global route
     - 2,559 s
     - 2,840 s

The top's first detailed route started after the global route, on twelve
threads, at 18:02 UTC. Its first pass ended with 24,033 violations after
54 min 11 s (10 h 16 min of processor time, 20.2 GB peak), the count of runs
30 and 32, and its second pass had begun when this record was written
(19:01 UTC).

End of the run
--------------

The last reading of the top's first detailed route, at 19:01 UTC, had its
first pass done with 24,033 violations and its second pass begun. The stop
of the session that started the run ended it, and its build folder was not
kept, so nothing of it remains. Not run: the rest of the top's first
detailed route, its threshold-voltage stages, the ECO round (the first stage
that the edits of commits 689c555 and aa59f56 reach), second and late
routes, fill, GDS, its whole sign-off run, and the own checks that ``make
signoff`` runs after the top's flow (flat timing, scan shift at the top,
gate-level latency, four-state check on the final netlists, ``axi_aclken``
phase, Vt share, latency table); each stays in ``signoff/pending``. Run 34
(`clean_signoff_8.rst <clean_signoff_8.rst>`_) starts again from an empty
build folder.
