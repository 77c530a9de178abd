Top route 4, fourth ECO round
=============================

The third ECO round's third try ended with every top check passing but slew:
4 pins over the 320 ps limit at SS (runs/tillite_l1_eco_3.rst). This round
reads those nets in the routed database, mends them in stages 5_22 to 5_26
(``flow/lib/top_extract.tcl`` and part ``path`` of
``flow/lib/top_round_eco.tcl``) and is signed off whole.

Causes read from the layout
---------------------------

- ``net27758`` (``wire27770``, a BUFx16f in the channel between ``u_bank0``
  and ``u_bank2`` at (158, 220) um, to the three landing-slot flops
  ``g_landing[2]...response_slot_q[203]_reg`` at (157, 55) um; 529 ps at
  their D pins). Its pins lie one above the other over ``u_bank0``, but its
  wire does not cross the bank: it runs 27 um east on M2 along the bank's
  top edge, 137 um down the column channel between ``u_bank0`` and
  ``u_bank1`` on M3 and 39 um back west on M4 in the south strip, 260 um of
  path in all. The third round's rule puts a repeater at the middle of a
  net's longest straight run of 60 um or more; this net's run down the
  channel comes in pieces of at most 51.8 um between jogs, so the rule
  passed it by ("longest run 51.8 um" in the round's log). The run records
  and README of the third round called this net one that runs over
  ``u_bank0``; that was read from its pins, not its wire, and was wrong.
- ``wire20586/A`` (330 ps) is the load of ``eco_slew_repeater_net27875``, a
  net that the third round's own repeater made: the repeater stands at the
  middle of the old net's longest run, at the east edge of ``u_bank1``
  (405, 120) um, and still drives 186 um of M3 and M2 to the south strip.
  The round judged the net it made by its placement estimate; extracted,
  it reads 330 ps.

The flow's extraction of the third round's route and sign-off's SPEF of the
same layout give the same pins: 94 pins (48 nets) over 85% of the limit,
of which 11 nets run over a bank and 13 are on a bank pin (the bank-to-bank
scan links and scan chain ends), both left as the third round left them;
the crossbar's wide select nets are no longer among them.

The round
---------

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - what it does
   * - 5_22_rc
     - SS
     - extracts the third round's route with the platform's rules (checks
       that the cut layers hold the platform's via resistance); 22 s
   * - 5_23_path
     - SS
     - for each net over 85% of the limit that keeps off the banks, has no
       bank pin and at most 12 loads: reads the routed wire as a graph
       (a piece that another meets in its middle is split there), finds the
       load at the end of the longest path from the driver, and puts a
       BUFx12f repeater at half that path's length, in front of the loads
       whose path passes that point. Paths under 100 um are left alone
       (9 nets, with paths of 58 to 97 um). 15
       repeaters, on paths of 105 to 260 um; legalized with every other
       cell locked (largest move 17.9 um); 30 nets lose their wires
   * - 5_24_hold, 5_25_shift
     - FF
     - hold in the functional mode (margin 2 ps) and in the shift mode
       (6 ps) on the sign-off SDCs: worst +2.7 ps and +6.0 ps, no cell added
   * - 5_26_route
     - SS
     - detailed route of the 30 nets: 0 markers in 2,426 s (12 threads)

The repeaters (from the stage's log)::

    net27758                    (198.2, 129.6)  half of a 260.3 um path, 3 of 3 loads behind it
    eco_slew_repeater_net27875  (368.0, 64.7)   half of a 186.4 um path, 1 of 1
    eco_slew_repeater_net27863  (364.6, 63.7)   half of a 197.0 um path, 1 of 1
    eco_slew_repeater_net27912  (367.7, 63.8)   half of a 191.3 um path, 1 of 1
    eco_slew_repeater_net27880  (362.0, 70.0)   half of a 188.4 um path, 1 of 1
    net27833                    (365.9, 64.8)   half of a 194.0 um path, 1 of 1
    net27745                    (394.2, 62.5)   half of a 202.3 um path, 1 of 1
    net20590                    (385.3, 61.9)   half of a 185.5 um path, 1 of 1
    net15295                    (4.3, 177.1)    half of a 157.2 um path, 1 of 1
    net14823                    (207.8, 128.5)  half of a 159.1 um path, 3 of 3
    net14812                    (208.3, 120.9)  half of a 133.8 um path, 3 of 3
    net11850                    (200.3, 175.0)  half of a 149.2 um path, 1 of 1
    net15731                    (212.0, 227.8)  half of a 158.1 um path, 1 of 1
    _14855_                     (147.0, 28.8)   half of a 124.3 um path, 2 of 3
    _08921_                     (117.6, 40.3)   half of a 105.1 um path, 2 of 3

Before the round was added to the flow, its path session was run on a
scratch copy of the third round's database with sign-off's SPEF; it gave
the same list. The same scratch run, on the reports' SPEF of an earlier
layout, had found 8 nets "not on their wire graph": the router writes a
T-junction as a path that ends in the middle of another, and the graph now
splits a piece at each point that another piece meets.

Sign-off
--------

The whole sign-off run with ``--record`` (14 jobs, 53 minutes, on
``build/tillite_l1/final.odb`` sha256 d5039c548fef and GDS 23492f773a00)
passes every check. Its verdict is SIGNOFF FAIL only because
``signoff/pending`` still held the slew row when it started ("nothing fails
under the pending row tillite_l1:electrical: remove the row"); the row is
removed, and ``signoff/pending`` is empty. The run wrote the top's 20
figures to ``runs/signoff.csv``. Lines from the run::

    electrical slew/func/SS         0 pins over; worst bank_pin_buffer16251/A 0.3136 ns (at most 0.32)
    electrical slew/func/TT, FF     0 pins over; worst bank_pin_buffer18414/A 0.3034 and 0.301 ns
    electrical capacitance          0 pins over; worst _31321_/Y 7.402 fF (at most 23.04)
    slack  setup/func/SS            0.013754 ns, u_bank2/brsp_valid to g_landing[2].u_landing.g_slot[2].u_gate.u_icg/ENA
    slack  output_setup/func/SS     0.006457 ns, axi_open[2]_reg/QN to axi_bvalid
    slack  hold/func/FF             0.0103 ns, req3_addr[19] to g_request_port[3].u_port.head_request[22]_reg/D
    slack  output_hold/func/FF      0.002736 ns, axi_open[2]_reg/QN to axi_bvalid
    slack  hold/shift/FF            0.006553 ns, axi_araddr[2] to axi_rdata[1]_reg/D
    clocks port_skew/func/SS        0.045832 ns (at most 0.05), 0 of 3136 port registers over
    clocks slew/func/TT             54.91 ps (at most 60)
    ir     drop/VDD 1.4821 % at u_bank2, drop/VSS 1.6479 % (at most 2)
    figures: cell_area_um2=7308.1 placed_cells=45271 power_mw=497.36 wire_length_um=9.7288e+05
    PASS lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
         placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
         sdc, constrained, exceptions, levels, goals

The worst slew is now a bank pin buffer's input at 313.6 ps, 6.4 ps under
the limit, on a net that the round left alone (a bank pin). Setup, hold and
port skew are within 0.5 ps of the third round's.

Own checks
----------

- ``scripts/flat_timing`` with bank run 6: setup +5 ps at SS, hold +3 ps at
  FF and +18 ps at SS, every loaded driver annotated (1,675 drivers of nets
  that reach no other pin counted apart); PASS.
- ``scripts/vt_share``: SLVT 9.1% of the top's 45,271 cells (4,134), 4.4% of
  the partition's 19,845; PASS.
- ``scripts/scan_shift`` on the final netlists: 8 chains of 2,911 to 2,916 flops
  shift clean, chains 0, 1, 2, 4, 5 and 7 invert the pattern; PASS.

Release run
-----------

The same layout judged with the release bars: ``signoff run
signoff/tillite_l1.toml --release`` with 14 jobs, 52 minutes, started once
``signoff/pending`` was empty and the top's figures were in
``runs/signoff.csv``. It read the same ``final.odb`` (d5039c548fef) and GDS
(23492f773a00). Its last line::

    SIGNOFF PASS tillite_l1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` says ``"release": true`` and lists no check left out. The
record check compared the 20 recorded figures and found each within its bar.
Lines from the run::

    PASS  mutants    29 of 30 mutants caught (96.7%), 20 of 20 control mutants
    PASS  coverage   lines 100% (718 of 718), branches 99.7% (311 of 312; not the else
                     at rtl/top/l1_distance_search.sv:114)
    PASS  levels     build/signoff_bank/report.json says PASS
    PASS  slack, electrical, clocks, ir, drc, lvs, routing: the figures above

Repeat
------

The round was run a second time with the committed flow (commit 01d75bb)
in a copy of the build folder, from the third round's databases, at the same
12 route threads: ``make top_gds top_picture TOP_BUILD=build/tillite_l1_repro``
redid stages 5_22 to 5_26, fill, GDS and picture only (route 2,084 s beside
other runs). ``final.odb`` and ``5_26_route.odb`` are byte for byte those of
the first run (sha256 d5039c548fef and d51acf3d05e4); the GDS has the same
size and differs in 1,308 bytes, the date fields of its structures. A first
attempt at this repeat was stopped by the kernel's out-of-memory killer in
the detailed route (22 GB) beside the release run and was started again.
