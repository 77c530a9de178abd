tillite_l1 second route
=======================

The top taken again from global placement with the flow of commit 2317bf1,
which stitches the top's scan chains again along the clock leaves once the
tree is built (doc/plan.rst, scan chains), on the same RTL, views and
floorplan as the first route.

Flow
----

Global placement gave the same database as before (the first stitch is
unchanged), so resizing and detailed placement were not run again. The
figures below equal those of the scratch trial in the first route's record,
so the flow repeats them.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - scan links across clock nets
     - 6,060 of 8,469
     - 530 of 8,491
   * - FF hold repair: cells inserted
     - 5,448
     - 2,357
   * - hold cells at global route
     - 9,238
     - 4,896
   * - densest 10 um bin
     - 0.68
     - 0.60
   * - global-route usage, overflow
     - 22.48%, 0
     - 21.56%, 0
   * - WNS at global route before and after repair (ps)
     - -50.9, -19.5
     - -47.3, -16.4
   * - estimate after the incremental route (ps)
     - -986.8
     - -20.2
   * - hold at SS after the repair (ps)
     - +2.0
     - +3.8

The estimate after the incremental route now agrees with the repair's own
figure; in the first route it had read -986.8 ps.

Detailed route
--------------

Started at 12 threads on this global route:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it, first route
     - markers after it, second route
   * - 0
     - 39,657 (31.5 min at 6 threads, 16.6 at 12)
     - 33,842 (19.0 min at 12 threads)
   * - 1
     - 14,233
     - 10,899

The first pass left 15% fewer markers and the second 23% fewer. Above M2 they fell by a fifth to a
third (M3 spacing 1,742 against 2,028, M4 end-of-line keep-outs 2,233
against 3,004), but M2 kept nearly as many (6,177 end-of-line keep-outs
against 6,345, 2,397 shorts against 2,528), so the crowding on M2 is not
mostly the hold cells'. That start ended with its session in pass 2.

Detailed route, second start: passes 0 to 11
----------------------------------------------

Started again from the same global route, at 12 threads, with the router
held to passes 0 to 11 (flow of commit 4b1568a). It repeated the first
start's counts exactly and ended after 2 h 44 min:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes
   * - 0
     - 33,842
     - 18.6
   * - 1
     - 10,899
     - 24.3
   * - 2
     - 8,625
     - 11.6
   * - 3
     - 1,909
     - 17.0
   * - 4
     - 1,119
     - 12.7
   * - 5
     - 947
     - 13.5
   * - 6
     - 782
     - 13.5
   * - 7
     - 669
     - 13.9
   * - 8
     - 585
     - 11.0
   * - 9
     - 377
     - 9.9
   * - 10
     - 305
     - 10.6
   * - 11
     - 144
     - 6.9

From pass 4 on a pass used two cores or fewer of the twelve. The first route
had 436 markers after pass 12 and 3,628 after pass 3.

The 144 markers left (``5_route_drc.rpt``, read by a script over its
boxes): 127 lie in one window of 2 by 7 um, x = 105.3 to 107.1 um and
y = 6.7 to 13.7 um (80 on M2, 20 on M3, 18 on M4, 5 on M5 and 4 cuts:
shorts, end-of-line keep-outs and spacing). Under that window stand 100
OA222x2 cells in three columns, every one a member of the region
``port_0``: the region takes the gates in front of its registers three
levels deep, which brings in the response multiplexers, and the placer
pushed them against the region's east edge (x = 107.47 um), towards the
banks that feed them. In 2 um bins that is the most pin-dense spot of the
layout (58 pins per um2 against 40 to 45 elsewhere). 16 more are M6 spacing
markers along the east edges of u_bank0 (x = 210.96 um) and u_bank1
(x = 410.4 um), between a top wire and the partition's M6 obstruction, and
one is an M6 spacing to VSS at (157.4, 13.8) um.

Threshold-voltage ECO, fill and GDS
------------------------------------

``make top_gds`` (flow of commit 05424cb). The SLVT stage read -134.0 ps
at SS on the extracted route and swapped 3,023 cells on 885 paths to reach
+4.7 ps in its own session (874, 10 and 1 paths under its 5 ps margin in
three rounds); the FF session found hold at -50.2 ps and took
back no swap, since no hold-failing path runs through a swapped cell. SLVT
is then 12.7% of the top's cells.

Two faults of the stage were found on this run and mended before the
GDS that the figures below come from:

- The sampler macros' clock taps were named from the macros' pins with the
  hierarchy's escapes kept (``clknet_tap_g_sampler\_0\__...``), and the
  timer could not read them back from the SPEF it had written (STA-1670).
  The stage now renames those four nets and cells (commit 3daba61).
- The database saved after ``extract_parasitics`` had its routed wires
  rewritten: a net of 613 wire codes kept 122, a 10 um window that held 5
  rule markers after the route held 23,921, and sign-off's routing check
  found 46,615 items (20,156 minimum-area on M2, 10,606 corner spacing on
  M2 to M7) and LVS 9 wires missing from the GDS. The stage now saves its
  swaps on a fresh copy of the routed database (commit 05424cb); the same
  window then holds 5 markers again.

Top report after the fill (``reports/final.txt``, the flow's extraction)
-------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst setup slack (ps)
     - -41.1
     - +43.4
     - +69.5
   * - worst hold slack (ps)
     - -25.6
     - -27.9
     - -50.2
   * - core_clk flops: mean arrival, spread (ps)
     - 620.5, 247.7
     - 458.2, 197.1
     - 364.6, 175.1
   * - bank clock pins against the top's flops: u_bank0..3 (ps)
     - -22, -24, +39, +40
     - -9, -12, +44, +45
     - -3, -6, +45, +47
   * - clock pin slew, worst (ps)
     - 145.0
     - 114.5
     - 100.6

40,086 cells, 6,757 um2 of cells, utilization 76.6% with the banks.

The worst hold paths at FF: the sampler macros' data inputs from their own
registers (-50.2 ps; the macro's clock arrives 440.8 ps after the edge, its
launching flop's at 337.7, and the macro needs 50 ps of hold),
``miss_ready`` and ``fill_valid`` into their first flops (-42.2, -29.9),
and the miss slots into the miss output queue (-26.9, 31 endpoints). The
FF hold repair after the tree had left +9.7 ps on placement estimates.

Sign-off run
------------

``signoff run signoff/tillite_l1.toml`` in three parts on this GDS, each
with its own ``--out``: the layout and timing checks, the logic checks and
the decks; the function checks ran on the same RTL before (latency figures,
bench). Every check that fails only on a pending row that names the first
route ("nothing fails under the pending row") passes on this layout; those
rows are removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, levels
     - pass
   * - size, structure, gatesim, equiv, rtl, crossings
     - pass (equiv, rtl and crossings after commit 8bb0a2a; before it, 32 bank
       scan inputs differed from the RTL's ties and a shift-mode crossing
       entry matched nothing)
   * - routing
     - 148 items: 127 in the window over the OA222x2 stack, 17 M6 spacings at
       the banks' east edges
   * - lvs
     - 9 shorts, among them nets whose router markers lie in that window
   * - slack
     - setup -14.9 ps at SS (6 endpoints: rsp*_ready into the output
       stages' clock-gate enables); hold -25.6 ps at SS, -38.0 at TT, -53.8 at
       FF (163 endpoints) in the functional mode, and -363 ps at SS in the
       shift mode (101 endpoints, AXI inputs into registers that scan mode
       clocks from core_clk through the clock mux); output hold -3.7 ps at
       FF on axi_bvalid
   * - electrical
     - 600 pins over the 320 ps slew limit at SS: the scan_mode net, which
       is held by case analysis and so neither buffered at its port nor
       repaired (758 ps), and the landing buffers' inputs from u_bank2,
       driven across u_bank0 (up to 555 ps); 4 drivers over their
       capacitance limit; 8 scan ports reach logic without a buffer
   * - clocks
     - clock pin slew at TT 114.5 ps against 60 on 339 of 8,560 pins
   * - ir
     - VDD 16.2% (113 mV) at one cell in the channel between the bank rows,
       (145.5, 200.1) um, with an average of 2.8 mV; VSS not analysed: the
       generated feed point (28.04, 358.0) um lies past the end of its M9
       strap
   * - drc
     - 700 items: 697 of M6.W.2 (maximum vertical width of M6, 640 nm) on
       the 54 by 1,574 nm M6 pieces of the top grid's M5 to M8 via stacks,
       and 3 (M5.S.2, V4.S.1-2-3) in the router's window
   * - goals
     - not measured in this part (the bench figures come from the function
       checks)

Power at the workload: 497 mW, with each bank counted at the 111.6 mW of
its own run.

Own checks on this layout
-------------------------

- ``scripts/scan_shift --top build/signoff_top/layout/final.v --bank
  build/signoff_bank/layout/final.v``: PASS. Eight chains of 2,909 to 2,916
  flops through the banks; chains 0 and 4 invert the pattern.
- ``scripts/vt_share build/signoff_top/layout/final.v
  build/signoff_bank/layout/final.v``: PASS, SLVT 12.7% of the top's
  40,086 cells and 4.3% of the partition's 19,531.
- ``scripts/flat_timing --top build/signoff_top --bank build/signoff_bank``:
  FAIL. Setup -178 ps at SS, hold -32 ps at SS and -50 ps at FF, setup
  +70 ps at FF; 515 drivers had no parasitics in either corner. The worst
  setup paths run from the top's ``bfill_data`` registers into the fill
  buffers of ``u_bank1``, where the bank's first input cell sees the slow
  slew of its top net (681 ps in that stage).

Trials on the same tree (not taken into the flow)
--------------------------------------------------

Each was taken to global route in a scratch folder with the committed
scripts and the one change named.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - result at global route
   * - layer adjustment 0.40 on M2 (0.10 elsewhere)
     - most first-pass markers are on M2
     - no overflow after 44 min of extra iterations, M2 demand 296,014
       against 397,332, but WNS -162.3 ps after the repair and hold -3.0 ps
       at SS: the detours cost more than M2 gained
   * - 0.40 on M2 and 0.25 on M3
     - the same, with M3 the next layer
     - no overflow, WNS -113.5 ps and hold -13.7 ps at SS
   * - port regions 2 and 3 as tall as their cells need for the area of
       ports 0 and 1 (95 rows)
     - the densest 10 um bins lay in those two regions
     - the crowding moved to the band above them (0.72 at y = 30 um against
       0.60), WNS -13.0 ps, hold -27.7 ps at SS
   * - the port regions take one level of gates in front of their
       registers instead of three
     - the stack of 100 OA222x2 members against port 0's edge under 127
       of the 144 markers
     - port regions of 957 to 959 cells instead of 1,911 to 1,914; the
       stack is gone (most pins in a 2 um bin after placement 44 against
       58), but at global route the densest 10 um bin is 0.71 at
       (220, 10) um against 0.60, WNS -145.6 ps before the repair and -15.0
       after, and hold -32.0 ps at SS after it against +3.8

The two region trials move the crowding rather than remove it: the south
strip between x = 215 and 330 um, where ports 2 and 3, the landing buffers
of banks 1 and 3 and the west-facing pins of the sampler macros meet, holds
more logic than its rows carry at the density the router clears. The
stack itself is a property of the cone rule at a region's edge and is the
first cause of the markers left after twelve passes.

Causes read from this run, and what the flow does about them
-------------------------------------------------------------

- IR: the two VDD rails next to the halo under and over the upper banks lie
  within 0.05 um of it, where the grid puts no via to the M5 straps; each
  was fed only along itself, 200 um between straps, with 239 cells on them
  (``scripts/rail_straps.tcl`` on this layout). Commit 21c28a0 cuts the
  rows a row further from a macro's top and bottom; on a scratch floorplan
  and placement the report then lists no such rail and placement is legal.
- DRC: the 697 M6.W.2 items are the 54 by 1,574 nm M6 pieces of the M5 to
  M8 via stacks (2,762 pieces over 640 nm in the grid). Commit 21c28a0
  keeps those stacks to six cut rows; the tallest piece is then 454 nm.
- VSS IR: the feed point at (28.04, 358.0) um lay past its strap's end;
  commit 6a7f4ea keeps each pad's points on its strap and the list is
  generated again (558 VSS points against 567).
- The sampler macros' taps: sampler 1 took a leaf of the east region's
  tree before the trim delayed that region's input, and was clocked at
  663.4 ps at SS against its estimate of 565.7. Commit f401af8 hangs the
  taps after every trim; on a scratch tree the samplers are then clocked at
  590.5 and 605.4 ps against a register mean of 615.4 ps.
- Shift-mode hold: in scan mode the AXI registers take core_clk through
  the clock mux's B1 input, behind a chain of 16 BUFx12 delay buffers that
  the tree builder balanced there (``delaybuf_4`` to ``delaybuf_19``); they
  are clocked at 0.99 ns at SS against a mean of 0.58 ns, so every AXI input
  misses hold by up to 363 ps. Commit 98856f0 hangs B1 again from the
  tree once the trims are in and removes the chain (13 buffers on a scratch
  tree); timed in the shift mode with placement parasitics, the register
  block is then clocked at 566 to 643 ps against a core mean of 616 ps, and
  the worst AXI input hold reads -32.8 ps before hold repair against -377.3
  ps on this layout with the same estimate.
- The scan ports' buffers: the tree session's new stitch took the old
  chains apart and removed every buffer left without loads, the ports'
  buffers on scan_in and scan_out among them, so the chains met 8 ports
  directly. The ``scan_mode`` net is held by case analysis in every flow
  session, so neither the port buffering nor the repair touched it; it runs
  210 um from the south pin to the clock mux at the east edge. Commit
  88df9bf keeps the ports' buffers through the stitch and buffers
  scan_mode at its pin and beside its far loads; with only that, the wire
  to the far buffer still read 601 ps at global route, and commit 67512d7
  puts a repeater every 50 um on the way (five, each stage under 61 ps on
  placement parasitics).

Scratch build of the flow after these commits
---------------------------------------------

With the row, grid, port and scan_mode changes (commits 21c28a0 and
88df9bf), taken to global route in a scratch folder: every scan port and
scan_mode meets one buffer; the FF hold repair after the tree inserted
1,686 cells (2,357 in top route 2); the global route ends with no overflow
(21.28%), WNS -40.1 ps before its repair and -12.2 ps after (-47.3 and
-20.2 in top route 2), and hold -7.2 ps at SS on the ``axi_rvalid``
output, which the repair left (+3.8 ps in top route 2). The scan shift
through a netlist written from that build's tree stage passes (eight
chains of 2,909 to 2,916 flops). The sampler tap change (commit f401af8)
was checked on the tree stage alone. None of it has been routed.

Scratch builds of the tree and global route after the clock changes
-------------------------------------------------------------------

- Flow of commit 98856f0 (sampler taps after the trims, the mux's scan-mode
  input hung again): the tree and its FF hold repair ran (1,637 hold
  cells), but the repair after the global route stopped with GRT-0183
  (heap underflow during 3D maze routing) on ``_04620_``, a scan link with
  one functional load that no repair had touched. The same stop came with
  the repair run with no incremental route open, so the fault lies in the
  router's reroute of this layout, not in the incremental mode alone; it
  is a known fault of this router version. No global route was saved.
- With leaves of 15 sinks over 30 um (commit 37b4dfc): 1,806 FF hold cells
  after the tree; the global route ends with no fault, WNS -33.4 ps before
  its repair and -5.1 ps after, hold -6.3 ps at SS. Clock pins over 60 ps at
  TT: 33 at the tree stage on placement parasitics (283 with the old
  leaves, worst 105.2 ps against 120.6) and 4 at global route (66.0 ps),
  for 845 clock buffers against 570. Not routed.
- The committed flow of commit 67512d7 taken to global route in the
  project's build folder: 1,806 FF hold cells after the tree; the global
  route ends with no overflow (21.31%), WNS -33.2 ps before its repair and
  -6.5 ps after (TNS -19.4 ps), hold -6.0 ps at SS; on global-route
  parasitics 73 pins over the 320 ps slew limit at SS (worst 405 ps, on a
  scan link; scan_mode no longer among them) and 3 clock pins over 60 ps at
  TT (66.7 ps). The landing buffers' inputs from u_bank2 read under 60 ps
  there, against 555 ps routed in top route 2, so the estimate of the nets
  that cross a bank is far from the routed figure; not yet read further.
  Not routed: the detailed route starts from this global route.
