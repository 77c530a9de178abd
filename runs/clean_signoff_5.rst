make signoff, fifth run: the same flow from an empty build folder (stopped)
===========================================================================

``make signoff`` on a fresh clone of commit 8623da6, with ``build`` linked to
an empty folder on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB,
started at 2026-12-30 03:12:59 UTC. The flow's inputs are those of commit
7f4f8e3 (runs 29 and 30): the commits after it change run records and
documents only. The run stopped in the top's first detailed route when
its session ended (End of the run, below).

Partition
---------

The partition was built from the checkout by 05:37:08 (8,649 s), and its
``final.odb`` has the sha256 of bank run 5's (``bec43597630c``), as in runs
27 to 30. Its ECO stage ran beside the route probes below (04:40 to 05:23),
and took longer than in run 30 for that reason; its detailed route ran alone.

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - run 30
   * - synthesis to global route (eight stages)
     - 840 s
     - 683 s
   * - detailed route
     - 3,652 s
     - 2,723 s
   * - ECO
     - 4,026 s (beside the probes)
     - 2,604 s
   * - whole ``make gds``
     - 8,649 s
     - 6,107 s

The partition's whole sign-off run (``signoff run -j 8``, 05:37 to 06:27)
ended in SIGNOFF PASS with 28 checks; not applicable: frozen, antenna,
rebuilt, levels, faults, record. Setup +18.4 ps at SS and hold +7.7 ps at FF,
bank run 5's figures. The own check ``scan_shift_partition`` passed (8
chains, the longest 461 flops).

Top through its global route
----------------------------

The top's stages gave runs 29 and 30's figures again at every point that
they recorded::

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
    worst slack min 2.14
    ...
    wns max 0.00
    tns max 0.00
    worst slack min 10.30

.. list-table::
   :header-rows: 1

   * - top stage
     - this run
     - run 30
   * - floorplan, power grid
     - 19 s, 396 s
     - 15 s, 273 s
   * - global placement, resize, detailed placement
     - 404 s, 350 s, 51 s
     - 247 s, 244 s, 36 s
   * - clock tree stages (regions, tree, hold, shift FF, shift SS, SS)
     - 65, 641, 135, 94, 92, 284 s
     - 42, 423, 89, 58, 53, 171 s
   * - global route
     - 2,870 s (ended 07:09:23)
     - 2,159 s

The top's stages to the clock tree ran beside the partition's sign-off run
and reports, as in run 30; this machine ran them about 40% slower than run
30's, which is of the same kind.

``scripts/axi_margins.tcl`` on this run's ``5_1_grt`` (one corner a session,
placement estimates, sign-off constraints) reads run 30's figures::

    AXI slow: core_clk mean 572.7 ps, axi_clk mean 587.5 ps, offset +14.8 ps
    AXI slow max outputs: 13.3 ps at axi_arready
    AXI slow min inputs: 69.8 ps at u_axi.address_held_q_reg/D
    AXI fast: core_clk mean 339.5 ps, axi_clk mean 358.0 ps, offset +18.5 ps
    AXI fast min inputs: 10.7 ps at u_axi.address_held_q_reg/D
    AXI fast min outputs: 62.2 ps at axi_aclken

The top's first detailed route started at 07:09 UTC on twelve threads.

Route probes: what an ECO route costs in a new session
------------------------------------------------------

The top's ECO round routes its changed nets in new sessions, and in run 26
its two routes took 4,267 s and 2,087 s against the first route's 5,897 s,
although they routed only 1,203 and 16 nets
(runs/tillite_l1_single_round_2.rst). Two probes
with ``scripts/route_probe.tcl`` on a copy of this run's partition
``5_route.odb`` (0 router markers) measured why. Each takes the wires off
28 of the 20,512 nets and runs the router (six threads, beside the
partition's ECO stage):

.. list-table::
   :header-rows: 1

   * - step
     - first full route (8 threads)
     - probe 1: 28 nets unwired
     - probe 2: 28 nets unwired, guides taken off the rest
   * - pin access
     - 1 min 44 s
     - 2 min 25 s
     - 2 min 47 s
   * - track assignment
     - 161,170 wires, 10 s
     - 161,170 wires, 11 s
     - 135 wires, 3 s
   * - first pass
     - 18 min 16 s, 2 h 19 min of processor time, 7,150 markers
     - 40% of it in 7 min 39 s, stopped there
     - 23 min 1 s, 2 h 14 min of processor time, 499 markers

The router sees nets with wires as already routed and routes only the
others in its first three passes, but those passes still work every tile of
the layout, at about the cost of the full route's first pass. Reading the
routed database back also gave 499 markers after the first pass for 28
nets, 434 of them metal spacing on M1 and M2, on a layout that the router had
left with none; each marker left after the first pass costs the two further
whole-layout passes. Taking the guides off the routed nets removes the track
assignment's work but not the passes' cost. A route in a new session
therefore costs at least pin access and one whole-layout pass, and in
practice three, however few nets it routes. Making the ECO routes
incremental in a new session would not shorten the run by much; what would
is fewer routes, which changes the ECO round. No flow change was made.

End of the run
--------------

The last reading of the top's first detailed route, at 07:47 UTC, had its
first pass 60% done with 12,786 violations. The stop of the session that
started the run ended it, about thirteen hours of work before the end of the
top's sign-off run, and its build folder was not kept, so nothing of it
remains. Not run: the rest of the top's first
detailed route, its threshold-voltage stages, ECO round, second and late
routes, fill, GDS, its whole sign-off run, and the own checks that
``make signoff`` runs after the top's flow (flat timing, scan shift at the
top, gate-level latency, four-state check on the final netlists,
``axi_aclken`` phase, Vt share, latency table). Run 32
(`clean_signoff_6.rst <clean_signoff_6.rst>`_) starts the same flow again
from an empty build folder.
