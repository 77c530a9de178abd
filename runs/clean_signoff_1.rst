make signoff from a clean checkout, first run (run 27)
=======================================================

``make signoff`` was run on a fresh clone of commit 7c9e739 with an empty
build folder, nothing else of the project's beside it but one CI run
(``.ci/run``, nice 19, in the first 20 minutes). Thread counts are the make
files' own: 8 for the partition, 6 for the top's sessions and its sign-off
run, 12 for the top's routes and edit sessions.

Result
------

::

    start 2026-12-28 05:19:06 7c9e739d9047c84727fc2dce4794e829c03de1cd
    end 2026-12-28 10:42:46 rc=0 elapsed=19420 s
    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tillite_l1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own check scan_shift_partition: passed
    own check scan_shift_top: passed
    own check latency_gates: passed
    own check flat_timing: passed
    own check vt_share: passed
    own check latency_table: passed

Both levels were rebuilt byte for byte: every database of the top from the
first route to ``final.odb`` has the sha256 of run 26's (table below), the
partition's ``final.odb`` that of bank run 5 (``bec43597630c``), and the
partition's GDS differs from the earlier stream only in its time stamps
(``strmcmp`` reports no difference). The sign-off figures are therefore run
26's, now from a clean checkout.

Databases
---------

.. list-table::
   :header-rows: 1

   * - database
     - sha256 (first 12)
     - same as run 26 (bank run 5)
   * - ``l1_bank/final.odb``
     - bec43597630c
     - yes
   * - ``tillite_l1/5_route.odb``
     - b88200a01371
     - yes
   * - ``tillite_l1/5_3_vt.odb``
     - 3fc3b925bfc2
     - yes
   * - ``tillite_l1/5_4_vt.odb``
     - 34bb5441e121
     - yes
   * - ``tillite_l1/5_5_skew.odb``
     - 6498d6896206
     - yes
   * - ``tillite_l1/5_6_slew.odb``
     - 6d1bdb1781d6
     - yes
   * - ``tillite_l1/5_7_path.odb``
     - 4367a5f47865
     - yes
   * - ``tillite_l1/5_8_design.odb``
     - 617ea1b68c5c
     - yes
   * - ``tillite_l1/5_9_hold.odb``
     - aa97bc14d997
     - yes
   * - ``tillite_l1/5_10_shift.odb``
     - 1a3a29de1c3a
     - yes
   * - ``tillite_l1/5_11_route.odb``
     - 49a8a28b53a5
     - yes
   * - ``tillite_l1/5_12_vt.odb``
     - 2322346f083f
     - yes
   * - ``tillite_l1/5_13_vt.odb``
     - f8f04017b3e7
     - yes
   * - ``tillite_l1/5_14_slew.odb``
     - 258eda98d3f7
     - yes
   * - ``tillite_l1/5_15_route.odb``
     - f8bdf939802a
     - yes
   * - ``tillite_l1/5_16_vt.odb``
     - 3cd9fc4316be
     - yes
   * - ``tillite_l1/5_17_vt.odb``
     - 2363a89ff530
     - yes
   * - ``tillite_l1/final.odb``
     - 717e3e7ba385
     - yes

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - what ran
   * - partition to GDS
     - 05:19 to 06:03 (44 min)
     - ``make gds`` of ``l1_bank``: stages 2,748 s, of which route 1,107 s
       and ECO 1,174 s
   * - top to GDS
     - 06:03 to 09:42 (3 h 39 min)
     - beside it the partition's sign-off run (SIGNOFF PASS, 28 checks),
       reports and scan shift; top stages: global route 1,092 s, first
       route 4,640 s, edit sessions 310 s, round route 3,202 s, late slew
       session 54 s, late route 2,597 s, threshold-voltage stages 208 s
   * - top sign-off
     - 09:42 to 10:40 (3,434 s)
     - ``signoff run -j 6``, beside it the top's reports, its scan shift and
       the gate-level latency run
   * - own checks after it
     - about 2 min
     - flat timing, Vt share, latency table
   * - whole target
     - 19,420 s (5 h 24 min): missed
     - against the 5 hours asked

The detailed routes take 10,439 s, 55% of the run. Their first passes use the
twelve threads (the first route's pass 0: 3 h 16 min of processor time in
18 min), while the later passes, with a few hundred markers left, run on one
or two cores: the first route's passes 4 to 16 took about 40 minutes. The
round's route and the late route route the whole layout again from its
guides (the late route: 911 markers after its first pass, for 16 changed
nets), so the first route's wiring serves only the round's extraction.

Own checks
----------

Flat timing: setup +4 ps and hold +23 ps at SS, setup +77 ps and hold +4 ps
at FF. Vt share: SLVT 4.4% of the partition's cells and 9.2% of the top's.
Scan shift: 8 chains at each level, clean (partition 460 to 461 flops a
chain). Hit latency 6 cycles to every bank on RTL and on the final netlists
(``handoff/latency.rst`` as committed).

The 5 hours asked are missed by 24 minutes; this is the fourth figure over
the target after the three flows listed in the README.
