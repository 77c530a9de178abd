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
