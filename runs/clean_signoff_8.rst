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

First detailed route
--------------------

The top's first detailed route started after the global route, on twelve
threads, at 21:48 UTC, and ended with no marker after 23 passes and
9,949 s (16 h 55 min of processor time, 22.1 GB peak), the first time that a
top under the current constraints has passed it. Markers by pass::

    24,033  7,202  6,294  1,168  597  345  278  256  240  155  71  53
    36  35  33  33  13  13  2  2  2  1  0

From the ninth pass on, each pass took 7 to 10 minutes for the markers of
one or two dozen tiles (metal spacing on M1, M3 and M6, shorts on M2 and M4).
The threshold-voltage stages then read the routed layout (``5_3_vt``,
``5_4_vt``)::

    eco: setup before -62.4 ps
    eco: round 0, 249 paths under the margin, 719 cells swapped
    eco: 719 cells swapped to SLVT, setup after 14.6 ps      (SS, 89 s)
    eco: 0 swaps taken back, hold after -9.8 ps              (FF, 49 s)

ECO round: edit sessions
------------------------

Every edit session of the round ran through on the current flow, the shift
session (``5_10_shift``), which stopped with RSZ-3009 at commit 7561bc3,
included. From each session's log:

.. list-table::
   :header-rows: 1

   * - session
     - time
     - what it did
   * - skew (SS)
     - 143 s
     - dont_touch lifted from 891 tree buffers; one register rehung; 18
       trim buffers; worst port register offset 35.9 ps from the mean of
       554.3 ps
   * - slew (SS)
     - 80 s
     - 892 pins over 272 ps on 211 nets, no dont_touch net among them;
       153 repeaters, 4 bank pin buffers, 21 drivers moved, one driver
       over a bank upsized; 0 cells to SLVT, worst path from a bank
       +34.5 ps
   * - path (SS)
     - 84 s
     - 66 nets, one repeater; no load left out as dont_touch
   * - design (SS)
     - 103 s
     - 403 routed nets kept from the repair; 4 cells added or resized;
       134 pins over 320 ps on estimates and old SPEF, for the late
       session
   * - hold (FF, functional)
     - 96 s
     - hold -9.85 ps before; the resizer's repair 8 buffers (RSZ-0064
       left endpoints under the margin), then 39 delay cells on the
       extracted figures, none behind a dont_touch net; hold +12.04 ps
   * - shift (FF, shift mode)
     - 97 s
     - hold -7.69 ps before, with the functional session's delay cells
       held; the resizer's repair 5 buffers, 3 delay cells; hold
       +12.04 ps

No endpoint of either hold session sat on a dont_touch net, so the walk of
``flow/lib/hold_cells.tcl`` to the held net's driver did not act on this
layout; it has run on the flow case only. No other edit met a dont_touch
net or cell (no report line in any session's log).

The round's route (``5_11_route``) started at 00:44 UTC on 1,396 signal nets
without wires, the listed net ``_06390_`` among them. Its first pass ended
with 10,405 markers after 29 min 55 s (22.4 GB peak), and its second pass was 30% done
with 7,857 markers when this record was written (01:24 UTC).

Not run yet
-----------

The rest of the round's route, the threshold-voltage stages after it, the
late slew session and route, fill, GDS, the top's whole sign-off run, and
the own checks that ``make signoff`` runs after the top's flow (flat timing,
scan shift at the top, gate-level latency, four-state check on the final
netlists, ``axi_aclken`` phase, Vt share, latency table); each stays in
``signoff/pending``. The session that started the run ends before they can;
if its build folder is kept, ``make signoff`` from a checkout of the same
flow goes on from the round's route.
