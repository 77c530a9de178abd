Tillite-L1 release 1.0
======================

Release 1.0 delivers the block ``tillite_l1`` with its hardened bank
partition ``l1_bank`` placed four times, in ASAP7 at 1.0 GHz. The release
commit is the one that adds this note, tagged ``v1.0``. The partition's
layout is bank run 5 (flow and RTL of commit 06122be). The top's is top
route 4 (flow of commit fc1e27e) after its four ECO rounds, the third and
fourth built with the flow of commit 01d75bb. The RTL is the one frozen at
ce40c78 with the two report-driven changes that the README lists. The
hand-off note (``doc/handoff.rst``) says what the receiving team must meet.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``l1_bank``
     - whole sign-off run (bank run 6) and ``signoff run --release``
       (runs/l1_bank_release.rst)
     - SIGNOFF PASS, both
   * - ``tillite_l1``
     - whole sign-off run with ``--record`` (runs/tillite_l1_eco_4.rst) and
       ``signoff run --release``
     - SIGNOFF PASS, both (the first run's verdict read FAIL only from the stale pending row, removed before the release run)

At the release commit ``signoff/pending`` was empty. Flat timing across both levels
(``scripts/flat_timing``) passes at SS setup and FF hold with every loaded
driver annotated.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - run
   * - hit latency, at most 6 cycles to every bank
     - 6 to each bank on RTL and on the final netlists of both levels
     - sign-off bench; ``make latency_table`` (``handoff/latency.rst``)
   * - 128 B per cycle from four hits per cycle
     - 128 B per cycle
     - sign-off bench, ``test=workload``
   * - setup at SS, 1.0 GHz with 5% OCV
     - partition +18.4 ps; top +6.5 ps (output ``axi_bvalid``), +13.8 ps
       internal; flat +5 ps
     - bank run 6; top round 4 sign-off; flat timing
   * - hold at FF
     - partition +7.7 ps; top +2.7 ps (output), +10.3 ps internal, +6.6 ps
       in the shift mode; flat +3 ps
     - as above
   * - port skew, clock slew
     - top 45.8 ps of 50 at SS; clock pin slew 54.9 ps of 60 at TT
     - top round 4 sign-off
   * - data slew and capacitance
     - no pin over 320 ps at any corner (worst 313.6 ps); capacitance passes
     - top round 4 sign-off
   * - static IR drop, 3% per rail
     - partition 0.60% and 0.62%; top 1.48% and 1.65%; 2.08% and 2.27% per rail
     - bank run 5; top round 4 sign-off
   * - partition utilization 53%
     - 53.0% (28,062 um2 outline, die-area goal 27,500 to 28,600 um2)
     - bank run 5
   * - channels at most 12 um
     - 11.544 um and 11.520 um
     - top floorplan
   * - SLVT at most 35% of cells
     - 4.4% partition, 9.1% top
     - ``scripts/vt_share`` on the final databases
   * - DRC, LVS, routing
     - pass at both levels
     - bank run 6; top round 4 sign-off
   * - power (sign-off's workload, TT)
     - partition 111.7 mW; top 497.4 mW with the four banks
     - bank run 6; top round 4 sign-off
   * - cells
     - 19,845 a partition and 45,271 top, 124,651 in all (requirements'
       estimate about 95,000; recorded, not padded)
     - ``scripts/vt_share``

Deliverables
------------

``make handoff`` builds the package in ``build/handoff/`` from the final
databases (doc/handoff.rst, delivered files): both levels' GDS and final
netlists with and without supply pins, the partition's LEF abstract and its
Liberty views at SS, TT and FF, SPEF per corner for each level and the
constraints per mode. The repository holds the text views in ``handoff/``:

- ``handoff/budgets.rst`` and ``handoff/budgets_l1_bank.csv``: the
  partition's port budgets with their margins in the flat run, generated
  with ``sdc/l1_bank_budget.tcl`` from one source;
- ``handoff/pin_order.rst``, ``handoff/pin_order_l1_bank.csv`` and
  ``handoff/pin_order_tillite_l1.csv``: every pin of both levels with its
  edge, layer, coordinates and track, the reserved M6 tracks and the M9
  feed points (``handoff/feed_points_tillite_l1.csv``);
- ``handoff/latency.rst``: the hit latency to each bank from the RTL bench
  and from the final netlists;
- ``handoff/manifest.txt``: the sha256 and size of every file in the
  package.

The GDS and netlists are not committed; the manifest holds their checksums
and sizes, and ``make handoff`` rebuilds them from the committed flow and
the final databases.

Listed misses and open items
----------------------------

- ``make signoff`` from a clean checkout has not been run and would take
  longer than the 5 hours asked: the committed flow's stage times add up to
  about 6.6 h for the top and 43 min for the partition, with about 2 h of
  sign-off runs. After the first detailed route (95 min) the four ECO
  rounds route five more times, 35 to 68 min each; one round with one
  route is the way under 5 hours. The fourth
  round, repeated with the committed flow from the third round's databases,
  gave the signed-off database byte for byte (runs/tillite_l1_eco_4.rst).
- The flow merge is not done: ``flow/lib/top_eco.tcl`` and
  ``flow/lib/top_round_eco.tcl`` repeat their legalize, unwire and route
  steps, and the top's make file repeats its stage rules round by round.
- The bank-to-bank scan links have no top buffer and reach ``scan_in`` with
  up to 990 ps of transition in the shift mode (doc/handoff.rst, scan
  chains).
- The compressed netlists and GDS are not in the repository (above).
- Five mutants survive the benches, none observable at the pins (README).
