Top route 4, single ECO round, and the rebuild from a clean checkout
====================================================================

Top route 4 reached sign-off through four ECO rounds, each with its own
detailed route of 35 to 68 minutes (runs/tillite_l1_eco_3.rst,
runs/tillite_l1_eco_4.rst). With the first route of 95 minutes that made the
top's flow about 6.6 hours, and a rebuild of both levels with their sign-off
runs more than 5 hours. The rounds were needed because each round judged the
nets that it made by placement estimates, and those nets came back over the
slew limit once routed. The single round runs the four rounds' edits on the
first route's extraction, in an order that puts the routed-wire rules first,
and routes once.

The round
---------

All sessions read the SPEF that the threshold-voltage stage extracted from
the first route (``5_3_vt.spef``), with the sign-off constraints of one mode,
and one corner a session (``flow/lib/top_eco.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - what it does
     - result (first try)
   * - 5_5_skew
     - SS
     - port registers' clocks: trim buffers for early ones, late ones hung
       higher up their branch, and a register still late moved beside a
       driver at the mean (the second round's port move)
     - 37 trim buffers, 1 clock pin moved, worst port register 36.7 ps from
       the mean on estimates
   * - 5_6_slew
     - SS
     - repeaters at the middle of the longest straight run of each long net
       near the limit, wide nets' drivers to their loads' centre, SLVT on
       paths from the banks (the third round's rules)
     - 754 pins (218 nets) over 272 ps; 157 repeaters, 18 drivers moved,
       3 bank pin buffers, 5 cells to SLVT; 15 nets over a bank and 14
       bank-to-bank scan links left alone
   * - 5_7_path
     - SS
     - a repeater at half of the routed path of each long net still near
       the limit (the fourth round's rule)
     - 4 repeaters
   * - 5_8_design
     - SS
     - ``repair_design`` on the rest, with routed nets over a bank and
       bank-to-bank scan links kept from it
     - 7 slew violations in the resizer's view, 3 buffers; 415 routed nets
       kept
   * - 5_9_hold
     - FF
     - hold repair at a 12 ps margin on the functional constraints, delay
       cells for endpoints still under it, slower flavours on the AXI
       output paths
     - 262 hold buffers, 5 delay cells, 9 flavour swaps
   * - 5_10_shift
     - FF
     - the same on the shift-mode constraints
     - 26 hold buffers, 1 delay cell
   * - 5_11_route
     - SS
     - detailed route of the 1,208 nets left without wires
     - see below
   * - 5_12_vt, 5_13_vt
     - SS, FF
     - threshold-voltage ECO on the extracted route, and its hold check
     -

The edit sessions take about 5 minutes together.

First try of the route
----------------------

The router stopped in its third pass:

::

    [ERROR DRT-1231] Pin g_landing\[2\].u_landing.g_slot\[2\].response_slot_q\[49\]_reg/SI does not have access point

This is the pin that stopped the third round's first try. The route part
then took the wires off the pin's net (``_06390_``) and routed again in the
same session, from the stopped router's state. That route ran its 64 passes
and ended at 797 markers (392 metal spacing, 205 shorts, 140 end-of-line
keep-outs), most of them on the gated clocks' M1 pins at their clock gates
(``tail_clk``, ``slot_clk``) against the rails, and the stage ended without
an error after 6,393 s. The round's earlier form had the same retry, which
had served the third round, and no count of the markers left.

Fix
---

- The route part takes the wires off ``_06390_`` before the first pass, so
  that the net is routed fresh with the rest.
- A stop of the router ends the session; the net goes on the stage's
  unroute list and the make rule starts a new session from the source
  database, which reads the list first.
- The route part counts the markers in the router's report and fails the
  stage on any.

A trial of the fixed route at 6 threads, from the same database, passed the
third pass without a stop (markers by pass: 11,016, 801, 671, 65, 30, 29,
27) and was stopped after its seventh pass, to leave the cores to the
rebuild below.

Hold at the reset copy
----------------------

The first try's layout, read at FF with the sign-off constraints (its
route markers aside), had one hold miss, and the next endpoint had +0.95 ps:

::

    u_reset.g_unit_copy[12].reset_n_q_reg/SI (SDFHx1_ASAP7_75t_L)  463.96  402.60  -61.36 (VIOLATED)

The register's clock arrives at 441.6 ps at FF, against about 300 ps at the
port registers around it. It is the reset copy that the second round's port
move had put beside a clock driver: far from its clock leaf, it is reached by
95 ps of wire. The skew session balanced first and hung its clock pin one
buffer higher up the branch, which read 526.1 ps at SS on estimates (mean
522.0 ps); the registers' own long clock wire came back with the route.
The skew session now moves a late register first, on the extracted
arrivals, and balances after: the register goes beside ``max_length21851``
(526.1 ps at its output), the driver that the second round chose.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was started at 16:01 on a clean clone of commit ad08220 (the
single round, before the fixes above) with an empty build folder, the
partition's sign-off beside the top's flow. Stages that had not yet started
were brought to later commits of the same branch as the fixes came: the
route fix (875ec15) before the ECO sessions, and the
``--record`` flag (177634a) before the top's sign-off. No stage that had run
reads a file that these commits change, so each stage saw the inputs that a
clean checkout of the last commit would give it.

- Partition: the flow took 3,075 s of stage time (route 1,379 s, ECO 1,117 s),
  and its final database is byte for byte bank run 5's (sha256
  bec43597630c). Its whole sign-off run, beside the top's synthesis and
  placement, ended in SIGNOFF PASS in 29 minutes: setup +18.4 ps, hold
  +7.7 ps.
- Top up to the first route: byte for byte top route 4's databases
  (``4_cts`` 772d940a4617, ``5_route`` b88200a01371, ``5_4_vt``
  34bb5441e121); global route 1,416 s, detailed route 5,897 s. The round's
  edit sessions gave the same databases as the first try.
- The ECO route was killed by the kernel's out-of-memory killer seven minutes
  into its second pass (22.5 GB), beside a 13 GB verification run of the
  partition's ECO stage and the CI run; ``make signoff`` ended with exit 2
  after 13,327 s.
- The hold miss at the reset copy (above) was read on the first try's
  layout meanwhile, and the clone was brought to 56cde96. The remaining steps
  of the ``signoff`` target were then run by hand in its order, without the
  partition's sign-off, which had passed: the ECO sessions (7 minutes), the
  route (4,453 s, markers by pass 11,344, 807, 672, 78, 26, 18, 18, 0), the
  threshold-voltage stage (setup +12.3 ps at SS, no swap; hold -7.9 ps at FF
  on the flow's constraints), fill, GDS and picture.
- The top's reports then stopped on a missing
  ``5_1_grt_congestion.rpt``: the global router writes that file only when
  it ends with overflow, and top route 4's build folder held one from an
  earlier run. With the report script fixed (1b0e4df), the top's sign-off
  run and reports ran side by side, then the own checks.

In all, the stages that a single clean run of the last commit would run add
up to about 5.7 hours on this machine: 51 minutes for the partition, about
3.8 hours of top stages (the two detailed routes 2.9 hours of it), 55 minutes
for the top's sign-off run, whose routing check alone takes 53 minutes, and
about 10 minutes of own checks. Several stages ran beside other work (the
first route took 5,897 s against 5,724 s alone), so the figure is an upper
bound, but it is over the 5 hours that the release asks for.

Slew after the single route
---------------------------

The flow's final report at SS reads 13 pins over the 320 ps limit. The worst
four (643 to 644 ps) are the loads of ``_08974_``, the reset copy's output:
moved first to the clock driver ``max_length21851`` at (263, 51) um, the
register now stands 190 um from its five loads at (451 to 455, 67 to 71) um,
and the design session's ``repair_design`` left the net as it was (7 slew
violations in its own view). The second round of top route 4 had made the
same move after its route, and its later rounds mended the net. The others
are the nets that the third and fourth rounds mended on top route 4:
``wire20586/A`` (353 ps, behind a slew repeater whose net the session judged
by its estimate), the landing slots' ``response_slot_q[255]`` (344 ps) and
bank pin buffers (up to 377 ps).

Sign-off of the rebuild
-----------------------

The top's whole sign-off run ends in SIGNOFF FAIL: 25 checks pass, and
slack, clocks and electrical fail.

::

    fail output_hold/func/FF: -0.009326 ns (at least 0), axi_open[2]_reg/QN to axi_bvalid; 5 of 1157 endpoints miss
    fail output_hold/func/TT: -0.002799 ns (at least 0), axi_open[1]_reg/QN to axi_wready; 4 of 1157 endpoints miss
    fail slew/func/TT: 86.554 ps (at most 60), u_reset.g_bank_copy[1].reset_n_q_reg/CLK; 3 of 8570 pins over
    fail slew/func/SS: 13 pins over; worst eco_hold27884/A 0.644 ns (at most 0.32), _26902_/A 0.6437 ns (at most 0.32)
    SIGNOFF FAIL tillite_l1 (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (four rounds)
     - single round, rebuild
   * - setup at SS
     - +6.5 ps
     - +12.8 ps
   * - hold at FF, functional mode
     - +2.7 ps
     - -9.3 ps (output hold); internal paths pass
   * - hold at FF, shift mode
     - +6.6 ps
     - +4.9 ps
   * - port skew at SS
     - 45.8 ps
     - 46.3 ps
   * - clock pin slew at TT
     - 54.9 ps
     - 86.6 ps (3 pins)
   * - pins over the slew limit at SS
     - 0
     - 13
   * - IR drop, VDD and VSS
     - 1.48% and 1.65%
     - 1.48% and 1.65%
   * - routing, DRC, LVS
     - pass
     - pass
   * - cell area
     - 7,308 um2
     - 7,293 um2

.. image:: pictures/tillite_l1_final_single.png

The three misses are in ``signoff/pending``. All three come from edits that
the round judged on estimates. The reset copy moved beside a clock driver
now drives 190 um of wire to its loads, and joins a clock net whose other
registers' clock pins then read 86.6 ps of transition at TT. On the AXI
outputs, the flow's own reading at FF of the first try's layout gave
``axi_bvalid`` +3.1 ps (launch clock at ``axi_open[2]_reg`` 303.7 ps, port
reference 360.6 ps); on the rebuild the launch comes at 281.3 ps and the
reference at 350.6 ps, and the output flavour swaps of the hold session,
judged before the route, leave -9.3 ps. The next try moves the reset copy beside the
driver nearest its loads among those near the mean arrival, and reads the
output hold and the new nets' slew on the global route's estimate after the
incremental route, before the detailed route.

The own checks that ``make signoff`` runs after the sign-off ran on this
layout as well; their results follow.
