tillite_l1 first route
======================

The top was taken from placement through its clock tree, global and detailed
route, fill and GDS for the first time, with the views of the partition's
fourth sign-off run.

Clock tree
----------

The first tree was built as one tree for the whole top, with the banks, the
divider and the AXI output flops on branches of their own. Placement estimates
gave WNS -27.8 ps after the tree and its repair, but global-route parasitics
gave WNS -864.5 ps and hold -544.9 ps::

    2   26.8   82.2  604.9  976.3 ^ clkbuf_2_0_1_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                            -864.5   slack (VIOLATED)   u_bank3/breq_set[0]

The top's logic lies in three places that a bank row separates: the south
strip, the north strip (L2 port, 976 flops) and the east column (sampler
search and status, 865 flops). The builder centred the tree on the die, put
its upper levels in the horizontal bank channel (``clkbuf_2_0_0`` at
331.6, 196.3) and the next level at the mouth of the gap between the sampler
macros and bank 1 (331.6, 51.0). The 87 fF net between them was routed down
the vertical channel on M2, M3 and M5 with 605 ps of wire. An obstruction-aware
build of the same tree read -725 ps.

The tree is now built in parts (doc/plan.rst, clock tree):

- The north strip, the east column and the sinks left in the channels get root
  buffers and trees of their own, built first in a session of their own (the
  builder stops with CTS-0065 when it runs twice in one session). The south
  strip's tree is built after them.
- Each region root is fed by a branch from the clock port, as the banks are.
- A delay chain at the south tree's root makes up the branches' lead, and every
  branch is trimmed to its target. Without it the regions and the upper banks
  came up to 83 ps late, because a trim only adds delay.
- Balanced, the upper banks' request inputs missed by 35.9 ps after repair,
  since their requests cross the bank channel, so the upper banks are clocked
  50 ps late. Repair at placement then reached -5.4 ps.
- Trunk buffers are kept out of the 8 um of rows under the lower banks. A 2 um
  trunk net there read 405 ps on global-route parasitics.

Moving the ~1,060 channel cells into the strips, as a trial, made timing worse
(-143 ps after the tree) and was dropped.

Global route
------------

The global router now routes the worst tenth of the nets first and chooses
their layers by resistance. Before repair, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - one tree
     - -864.5
     - -544,252
     - -544.9
     - 0
   * - regions, unbalanced
     - -670.5
     - -394,135
     - -261.5
     - 0
   * - regions, balanced, rows under the banks kept clear, resistance-aware
     - -50.9
     - -8,685
     - -0.3
     - 0

Repair on those parasitics reached -19.5 ps (three AXI ready outputs). The
estimate after the incremental route closed read -986.8 ps, which a placement
estimate of the same database (-20.1 ps) does not bear out, so the detailed
route was started on it and judged on extracted parasitics.

Detailed route
--------------

The detailed route runs with 6 threads, M2 to M7, on the global route above.
Its first pass left many markers, mostly end-of-line keep-outs, shorts and
spacing on M2 to M4 in the south strip, and the later passes take off fewer
each time:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
   * - 0 (31.5 min)
     - 39,657
   * - 1
     - 14,233
   * - 2
     - 11,892
   * - 3
     - 3,628
   * - 4
     - 2,647
   * - 5
     - 2,310
   * - 6
     - 2,145
   * - 7
     - 1,973
   * - 8
     - 1,666
   * - 9
     - 1,404
   * - 10
     - 947
   * - 11
     - 595
   * - 12
     - 436

Passes 3 to 8 each took off only 7 to 13% of what was left, in about 10
minutes a pass, and from the ninth the router took off a third a pass. The
route had not ended when this record was written, so the top has no routed
database, GDS or whole sign-off run yet, and flat timing and the top's scan
shift simulation wait on it.

A global route of the same tree with a layer adjustment of 0.25 on M2 to M4
(0.10 above), as the partition uses, ended with congestion: 254 overflowing
gcells, 227 of them on M6, and the estimate read WNS -2,764 ps from the
detours. The 0.10 adjustment therefore stays, and the strip's crowding on the
lower layers is left to the detailed router. The 5,000 hold buffers that the
tree's FF repair adds in the strip, against a 10 ps margin on top of the
SDC's 10 ps hold uncertainty, are the lever for the next run if the route's
tail stays long.

Detailed route, second start
----------------------------

The first start of the detailed route was stopped after its thirteenth pass,
with its session. It was started again from the same global route, pinned at
12 threads of its own (``ROUTE_THREADS`` in ``flow/tillite_l1/top.mk``). The
router repeated the first start's marker counts exactly through pass 12, so
its result does not depend on the thread count. Twelve threads halved the
first pass (16.6 min against 31.5) but not the later ones, which spend most
of their time in a few crowded windows:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes at 12 threads
   * - 0
     - 39,657
     - 16.6
   * - 1
     - 14,233
     - 19.2
   * - 2
     - 11,892
     - 11.1
   * - 3
     - 3,628
     - 19.6
   * - 4
     - 2,647
     - 15.8
   * - 5
     - 2,310
     - 13.9
   * - 6
     - 2,145
     - 13.3
   * - 7
     - 1,973
     - 11.0
   * - 8
     - 1,666
     - 10.5
   * - 9
     - 1,404
     - 12.1
   * - 10
     - 947
     - 12.2
   * - 11
     - 595
     - 13.3
   * - 12
     - 436
     - 13.5
   * - 13
     - 342
     - 10.3
   * - 14
     - 293
     - 15.9
   * - 15
     - 256
     - 17.1
   * - 16
     - 217
     - 13.4
   * - 17
     - 1,133
     - 16.9
   * - 18
     - 333
     - 34.8
   * - 19
     - 242
     - 25.1
   * - 20
     - 175
     - 22.4
   * - 21
     - 153
     - 20.7

After pass 14 the markers are spacing, shorts and end-of-line keep-outs on
M2 and M3 (about two thirds of them), and each pass takes off about 15%.
Pass 17 tore up more of the layout and left 1,133 markers, and pass 18, the
longest since the first, brought them back to 333. After pass 21 the 153
markers were end-of-line keep-outs, shorts and spacing, 99 of them on M2.
The route was stopped in pass 22: at 20 to 25 minutes a pass it could not
end before the session did, and the flow had by then changed its scan
chains (below), so the top is routed again on the new placement.
The placement under this route is densest in the south strip between x = 260
and 330 um, 10 to 40 um up, and in the east column at x = 420 um: cell
density up to 0.68 in 10 um bins, taps left out, with up to 26 cell pins per
square micron (``scripts/placement_density.tcl`` on ``5_1_grt.odb``). In the
band 30 to 40 um up, just under the lower banks, hold buffers are 20 to 27%
of the cell area. That band holds the request paths into the banks, and the
upper banks are clocked 50 ps late for their setup. Excerpt::

        x_um     y_um  density   pins hold_share
         280       30     0.68   2332       0.27
         270       30     0.67   2263       0.24
         310       30     0.65   2194       0.21
         420       30     0.62   2599       0.12
         320       30     0.62   2041       0.16
         220       10     0.61   2564       0.27

The same script follows each chain of hold buffers from what drives it to
the first other cell. None of them ends on a bank pin, so the upper banks'
late clock is not what they mend. On ``4_1_cts.odb`` (the tree and its SS
repair) and on ``5_1_grt.odb`` (after the FF hold repair and the global
route's repair):

.. list-table::
   :header-rows: 1

   * - chain from, to
     - buffers after the tree
     - buffers at global route
   * - top cell to scan input (SI)
     - 1,456
     - 4,807
   * - input port to a gate or buffer input
     - 895
     - 2,143
   * - bank output to D
     - 944
     - 1,056
   * - top cell to D
     - 461
     - 836
   * - others
     - 59
     - 396
   * - all
     - 3,815
     - 9,238

All but four of them are BUFx2 (the four were sized up later). The resizer's
buffer pruning drops the delay cells that the repair is given (HB1xp67 to
HB4xp67), so a port's hold takes four or five buffers in a chain. A trial of the FF hold repair on
``4_1_cts.odb`` with ``set_opt_config -disable_buffer_pruning true`` added
3,917 HB4xp67 cells where the flow added 5,448 BUFx2, for the same area
(about 400 um2), and ended at +9.8 ps of hold at FF. The trial was taken on to global route in a scratch folder:

- The SS repair after it stopped with signal 11 as the resizer set up its
  moves, with or without the setting, and with the HB cells held
  dont-touch. With ``-skip_vt_swap -skip_crit_vt_swap`` it ran and reached
  -34.9 ps (the flow's SS repair: -35.1 ps).
- The global route (the flow's script, its repair given the same two skips)
  had no overflow and 22.29% usage (flow: 22.48%), WNS -60.1 ps before
  repair (flow: -50.9) and -16.5 ps after it (flow: -19.5), hold at SS
  +1.3 ps.
- Hold cells fell from 9,238 to 7,407, behind input ports from 2,143 to
  1,259, but the scan inputs still took 4,374, one a chain, and the larger
  delay cells made the densest bin denser (0.72 against 0.68, 30% hold
  cells), with 2 to 4% fewer pins.

So the delay cells alone do not thin the crowded band, and the resizer's
crash keeps the threshold swaps out of any repair after them. On ``5_1_grt.odb``
3,196 of the 3,201 hold-cell chains that run from a flop to a scan input
join flops on different clock nets (``scripts/placement_density.tcl``): the
chains are stitched by location after placement, before the tree, whose
leaves cluster the flops otherwise. A chain order that follows the tree's
leaves, stitched again after the tree, is the next lever, with the flow's
10 ps hold margin on top of the SDC's 10 ps uncertainty.

Scan chains along the clock leaves
----------------------------------

Over all scan links from a flop, 6,060 of 8,469 joined flops on different
clock nets (``scripts/placement_density.tcl`` on ``5_1_grt.odb``). The tree session now
stitches the top's flops again once the tree is built, in the same stripes,
with each leaf's flops together (``flow/lib/top_restitch.tcl``, doc/plan.rst,
scan chains). The divider's output is a clock net by then, so its successor
takes the divider's data buffer. Taken from this run's ``3_place.odb`` to
global route in a scratch folder with the committed scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location
     - stitched along the leaves
   * - scan links from a flop across clock nets
     - 6,060 of 8,469
     - 530 of 8,491
   * - setup after the tree's SS repair (ps)
     - -42.5
     - -30.9
   * - hold at SS after it (ps)
     - -103.9
     - +9.5
   * - FF hold repair: endpoints, cells inserted
     - 4,172, 5,448
     - 1,551, 2,357
   * - hold cells at global route
     - 9,238
     - 4,896
   * - of them on scan inputs
     - 4,807
     - 407
   * - densest 10 um bin
     - 0.68
     - 0.60
   * - band 30 to 40 um up: density, hold share
     - 0.61 to 0.68, 20 to 27%
     - 0.54 to 0.55, 6 to 8%
   * - global-route usage, overflow
     - 22.48%, 0
     - 21.56%, 0
   * - WNS before and after the global route's repair (ps)
     - -50.9, -19.5
     - -47.3, -16.4
   * - hold at SS after it (ps)
     - +2.0
     - +3.8

The densest bin left, 0.60 at the south edge (x 220 um), holds the input
ports' hold chains (2,236 cells, four or five a port), which the delay
cells would shorten once the resizer's crash after them is avoided. The
flow now stitches along the leaves, so the top is taken again from global
placement.

So this run has no routed database, GDS or whole sign-off run.
