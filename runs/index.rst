Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
stage reached, at SS for setup and FF for hold, in ps. Overflow is global-route
overflow, DRC the router's markers or the deck's rules broken. Area is the
standard-cell area without macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - l1_bank
     - placement
     - -19.1
     - -193
     - not run
     - not run
     - not run
     - 2,899
     - `l1_bank first placement <l1_bank_place_1.rst>`_
   * - 2
     - l1_bank
     - placement
     - +1.8
     - 0
     - not run
     - not run
     - not run
     - 2,487
     - `l1_bank first placement <l1_bank_place_1.rst>`_
   * - 3
     - tillite_l1
     - placement
     - -81.5
     - -3,042
     - not run
     - not run
     - not run
     - not measured
     - `tillite_l1 first placement <tillite_l1_place_1.rst>`_
   * - 4
     - l1_bank
     - sign-off (routed)
     - -18.9
     - -70
     - +1.0
     - 0
     - 0 router markers, deck pass
     - 2,879
     - `l1_bank first sign-off run <l1_bank_signoff_1.rst>`_
   * - 6
     - l1_bank
     - sign-off (routed, ECO)
     - +11.4
     - 0
     - +1.2
     - 0
     - 0 router markers, deck pass
     - 2,893
     - `l1_bank second sign-off run <l1_bank_signoff_2.rst>`_
   * - 7
     - l1_bank
     - sign-off (routed, ECO)
     - -1.1
     - -1.1
     - +1.9
     - 0
     - 0 router markers, deck pass
     - 2,915
     - `l1_bank third sign-off run <l1_bank_signoff_3.rst>`_
   * - 8
     - l1_bank
     - sign-off (routed, ECO), SIGNOFF PASS
     - +6.9
     - 0
     - +6.5
     - 0
     - 0 router markers, deck pass
     - 2,942
     - `l1_bank fourth sign-off run <l1_bank_signoff_4.rst>`_
   * - 5
     - tillite_l1
     - placement
     - -6.6
     - -61
     - not run
     - not run
     - not run
     - 6,244
     - `tillite_l1 first placement <tillite_l1_place_1.rst>`_
   * - 9
     - tillite_l1
     - global route (repaired); detailed route stopped in pass 22
     - -19.5
     - -51
     - +2.0
     - 0
     - 153 router markers after pass 21, stopped
     - not measured
     - `tillite_l1 first route <tillite_l1_route_1.rst>`_

   * - 10
     - tillite_l1
     - detailed route held to twelve passes, SLVT stage, fill, GDS; whole sign-off run in three parts
     - -14.9
     - -60
     - -53.8
     - 0
     - 144 router markers after pass 11; 148 routing items, 9 LVS shorts, DRC 700 items
     - 6,491
     - `tillite_l1 second route <tillite_l1_route_2.rst>`_

   * - 11
     - tillite_l1
     - scratch build to global route with the row, grid, scan port and scan_mode changes (repaired)
     - -12.2
     - -50
     - -7.2 (SS)
     - 0
     - not routed
     - not measured
     - `tillite_l1 second route <tillite_l1_route_2.rst>`_, last section

   * - 12
     - tillite_l1
     - global route (repaired) with the flow of commit 67512d7: rows, grid, scan ports, scan_mode repeaters, sampler taps, scan-mode clock, 15-sink leaves
     - -6.5
     - -19
     - -6.0 (SS)
     - 0
     - not routed
     - not measured
     - `tillite_l1 second route <tillite_l1_route_2.rst>`_, last section

   * - 13
     - l1_bank
     - sign-off (routed), outline for 53% routed, budget file, spare cells
     - +18.4
     - 0
     - +7.7
     - 0
     - 0 router markers, deck pass
     - 2,968
     - `l1_bank fifth sign-off run <l1_bank_signoff_5.rst>`_

   * - 14
     - tillite_l1
     - global route (repaired) on the new floorplan: 71 um south strip, east column, pin buffers, shift-mode hold repair
     - 0.0 (flow); -99.4 (stage report, one path)
     - 0
     - -26.0
     - 0
     - in detailed route
     - 7,548
     - `tillite_l1 third route <tillite_l1_route_3.rst>`_

   * - 15
     - tillite_l1
     - detailed route without a pass limit, SLVT stage, fill, GDS; whole sign-off run in three parts
     - +9.5
     - 0
     - -12.9
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,219
     - `tillite_l1 third route <tillite_l1_route_3.rst>`_

   * - 16
     - l1_bank
     - whole sign-off run of the fifth run's layout with the current bench
     - +18.4
     - 0
     - +7.7
     - 0
     - 0 router markers, deck pass
     - 2,968
     - `l1_bank fifth sign-off run <l1_bank_signoff_5.rst>`_ (same layout)

   * - 17
     - tillite_l1
     - segmented partition supply pins; routed again; ECO round (port-register clocks, hold in both modes, slew), port-register move; whole sign-off run
     - +6.7
     - 0
     - +2.4 (shift mode -0.9)
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,275
     - `tillite_l1 fourth route <tillite_l1_route_4.rst>`_

   * - 18
     - tillite_l1
     - second ECO round on the extraction (shift-mode hold, slew), route; whole sign-off run, SIGNOFF OPEN
     - +6.5
     - 0
     - +2.5 (shift mode -1.0)
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,282
     - `tillite_l1 fourth route <tillite_l1_route_4.rst>`_

   * - 19
     - tillite_l1
     - third ECO round, second try (repeaters, moved drivers, scan pin buffers, SLVT on bank paths, shift hold on sign-off's clock-gate view), route; whole sign-off run, SIGNOFF OPEN
     - -87.5
     - -115
     - +2.6 (shift mode +6.6)
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,312
     - `tillite_l1 third ECO round <tillite_l1_eco_3.rst>`_

   * - 20
     - tillite_l1
     - third ECO round, third try (nets over the banks and bank-to-bank scan links left alone), route; whole sign-off run: every check but slew (4 pins) passes
     - +6.5
     - 0
     - +2.7 (shift mode +6.0)
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,304
     - `tillite_l1 third ECO round <tillite_l1_eco_3.rst>`_

   * - 21
     - tillite_l1
     - fourth ECO round (a repeater at half of each long net's routed path, 15 repeaters), route; whole sign-off run with ``--record``: every check passes, the verdict FAIL only from a stale pending row
     - +6.5
     - 0
     - +2.7 (shift mode +6.6)
     - 0
     - 0 router markers; routing, DRC and LVS pass
     - 7,308
     - `tillite_l1 fourth ECO round <tillite_l1_eco_4.rst>`_

   * - 22
     - l1_bank
     - layout of run 13 (bank run 5), ``signoff run --release``: SIGNOFF PASS
     - +18.4
     - 0
     - +7.7
     - 0
     - 0; routing, DRC and LVS pass
     - 2,968
     - `l1_bank release run <l1_bank_release.rst>`_

   * - 23
     - tillite_l1
     - layout of run 21, ``signoff run --release``: SIGNOFF PASS
     - +6.5
     - 0
     - +2.7 (shift mode +6.6)
     - 0
     - 0; routing, DRC and LVS pass
     - 7,308
     - `tillite_l1 fourth ECO round <tillite_l1_eco_4.rst>`_

   * - 24
     - tillite_l1
     - single ECO round, first try: route ended at 797 markers after a
       router stop (DRT-1231) and a retry in the same session
     - +7.9 (flow, after the threshold stage)
     - not read
     - -61.4 (flow, reset copy scan input)
     - 0
     - 797 router markers
     - not read
     - `single ECO round <tillite_l1_single_round.rst>`_

   * - 25
     - tillite_l1
     - single ECO round, rebuild from a clean checkout (commit 1b0e4df):
       SIGNOFF FAIL on slack (output hold), clocks (clock pin slew) and
       electrical (slew)
     - +12.8
     - 0
     - -9.3 (output hold at FF; internal and shift-mode hold pass)
     - 0
     - 0; routing, DRC and LVS pass
     - 7,293
     - `single ECO round <tillite_l1_single_round.rst>`_
   * - 26
     - tillite_l1
     - single ECO round, second try, from run 25's ``5_4_vt`` (flow of
       commit 0ea7c75): reset copy rehung, AXI output delay buffers and
       flavour choice, late slew session and second route; SIGNOFF PASS
     - +4.4
     - 0
     - +3.5 (output hold at FF; +6.7 internal and in the shift mode)
     - 0
     - 0; routing, DRC and LVS pass
     - 7,295
     - `single ECO round, second try <tillite_l1_single_round_2.rst>`_
   * - 27
     - both
     - ``make signoff`` from a clean checkout (commit 7c9e739): both levels
       rebuilt byte for byte, SIGNOFF PASS at both, own checks pass;
       19,420 s
     - +4.4
     - 0
     - +3.5
     - 0
     - 0; routing, DRC and LVS pass
     - 7,295
     - `make signoff, first run <clean_signoff_1.rst>`_
   * - 28
     - both
     - ``make signoff`` on commit a8a4605 (AXI from the ``core_clk`` mean):
       partition rebuilt byte for byte, SIGNOFF PASS; top stopped in its
       first detailed route
     - -17.4 (AXI output, after the tree, placement estimates)
     - not run
     - +49.1 (AXI, after the tree)
     - not run
     - not run
     - not run
     - `make signoff, second run <clean_signoff_2.rst>`_ and
       `AXI budgets from core_clk <axi_reference.rst>`_
   * - 29
     - both
     - ``make signoff`` on commit 7f4f8e3 (tree held through the repairs,
       port delays read after estimates): top rebuilt through its global
       route, stopped in its first detailed route
     - 0.0 (global route, repaired; AXI output +13.3)
     - 0
     - +10.3 (global route, repaired; AXI input +10.7)
     - 0
     - not run
     - not run
     - `make signoff, third run <clean_signoff_3.rst>`_
   * - 30
     - both
     - ``make signoff`` on a clean checkout of the flow of run 29, empty build
       folder: partition rebuilt byte for byte, SIGNOFF PASS; top through its
       global route with run 29's figures, stopped in its first detailed
       route (pass 7)
     - 0.0 (global route, repaired)
     - 0
     - +10.3 (global route, repaired)
     - 0
     - not run
     - not run
     - `make signoff, fourth run <clean_signoff_4.rst>`_
   * - 31
     - both
     - ``make signoff`` on a clean checkout of the same flow, empty build
       folder: partition rebuilt byte for byte, SIGNOFF PASS; top through its
       global route with run 30's figures, stopped in its first detailed
       route (pass 0); two route probes on the partition
     - 0.0 (global route, repaired; AXI output +13.3)
     - 0
     - +10.3 (global route, repaired; AXI input +10.7)
     - 0
     - not run
     - not run
     - `make signoff, fifth run <clean_signoff_5.rst>`_
   * - 32
     - both
     - ``make signoff`` on a clean checkout of the same flow, empty build
       folder: partition rebuilt byte for byte, SIGNOFF PASS; top through its
       global route with the figures of runs 29 to 31, stopped in its first
       detailed route (pass 1)
     - 0.0 (global route, repaired; AXI output +13.3)
     - 0
     - +10.3 (global route, repaired; AXI input +10.7)
     - 0
     - not run
     - not run
     - `make signoff, sixth run <clean_signoff_6.rst>`_
   * - 33
     - both
     - ``make signoff`` on a clean checkout of commit 7561bc3 (the flow of
       run 29 before the ECO round's edits beside held cells), empty build
       folder: partition rebuilt byte for byte, SIGNOFF PASS; top through its
       global route with the figures of runs 29 to 32, stopped in its first
       detailed route (pass 1)
     - 0.0 (global route, repaired)
     - 0
     - +10.3 (global route, repaired)
     - 0
     - not run
     - not run
     - `make signoff, seventh run <clean_signoff_7.rst>`_
   * - 34
     - both
     - ``make signoff`` on a clean checkout of commit 0de452a (the ECO
       round's dont_touch mends), empty build folder, another machine:
       partition rebuilt byte for byte, SIGNOFF PASS; top through its global
       route with the figures of runs 29 to 33, its first detailed route (no
       marker) and the ECO round's edit sessions, shift session included;
       round route in progress at this record
     - +14.6 (routed, after the SLVT stage; flow timer)
     - 0
     - +12.04 (after the hold sessions, new nets estimated; flow timer)
     - 0
     - not run
     - not run
     - `make signoff, eighth run <clean_signoff_8.rst>`_

The cell counts at each synthesis and the choice of the response queue depth
are in `cell counts <cell_counts.rst>`_.

The pictures in ``runs/pictures`` are the flow's report pictures cut to 32
colours by ``make pictures``.
