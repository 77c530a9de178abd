tillite_l1 third route
======================

Top route 2 did not route within a session. Its 54 um south strip held the
landing buffers, both crossbars, the output stages, the sampler macros, the
search and the registers; about 2,100 response wires crossed the strip's
middle against about 970 free horizontal tracks, and the router's markers
gathered over a stack of OA222 cells that the region ``port_0`` held against
its edge. The banks' nets over the other row arrived unbuffered with up to
681 ps of slew. This run takes the top from a new floorplan built on the
fifth partition run (191.472 x 146.560 um), with the RTL and flow of commit
ab066fa (the pin buffers' edge fix of that commit was in the build, ahead of
its commit).

Floorplan
---------

- The south strip's height comes from the wires through its middle: four
  266-bit responses and four 50-bit requests cross it, and M4 and M6 give 36
  horizontal tracks per um of which half are taken as free, so 71 um. The
  crossbar selects each bank column on its own as kept nets (commit 2189bf4),
  so that one bus per port crosses the middle instead of two.
- The bank columns stand 6 um from the west edge. The 70 um east column
  beside them holds the two sampler macros, pins facing east, and a region for
  the sampler units, histogram, search and register block, with the AXI pins
  on the east edge between the macros.
- Channels are 11.5 um. The port pins and regions follow the span of the bank
  columns, a quarter each; the port regions hold only their registers. The
  miss interface sits in a region of 20 rows under its pins.
- Die 470.016 x 391.680 um (1.2:1).

Buffers at the partition pins
-----------------------------

Every bank signal pin meets its own buffer beside it, on the pin's own edge
(requests and responses on the south edge, fill and miss on the north edge),
with the short net dont_touch: 2,568 buffers, all within 10 um of their pins
at placement. Nets with ends in both strips get a repeater in the channel
(97). The first build put every buffer below its bank, so that the fill and
miss pins on the banks' north edges were joined to buffers 150 um away; the
global route then overflowed on M7 over the lower banks (14,990 of M7's
24,896 overflow in a three-iteration probe) and was stopped.

Clock
-----

Two trial trees failed before this one. With the divider and the clock mux in
the east column, the east region's tree reached the register block's clock
through the mux, and the tree session then stopped in the builder; the
divider and the mux now join the south strip's tree. With the upper banks'
clock pins on the channel region's tree, its 139 registers (the miss
interface, which the placer had drawn into the channel) were clocked at
2.8 ns; every macro now joins no region's tree, and the miss interface has
its own region. On this build the core flops' mean arrival is 572 ps at SS,
the register block's 588 ps, the lower banks' pins 297 ps and the upper
banks' 351 ps, as the tree script aims.

Hold repair
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - mode, corner
     - hold buffers
   * - tree
     - functional, SS
     - 2,047
   * - hold
     - functional, FF
     - 2,385
   * - shift, fast
     - shift, FF
     - 75
   * - shift, slow
     - shift, SS
     - 0
   * - last repair after the tree
     - functional, SS
     - 0

Global route
------------

::

    Total         13247513       1676283           12.65%             0 /  0 /  0
    wns max 0.00
    tns max 0.00
    worst slack min 6.24

No overflow, 12.65% of the resources used (21.31% for the build of commit
67512d7 on the old floorplan). The flow's repair at global route reads no
setup or hold miss at SS. The stage's own report, on the same parasitics with
the functional SDC, reads:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - -99.4
     - +38.3
     - +41.3
   * - hold slack (ps)
     - +11.1
     - +7.7
     - -26.0
   * - clock pin slew (ps)
     - 128.3
     - 118.7
     - 115.1

The setup miss at SS is one path, ``u_bank3/cfg_init_done`` through the AND of
the four banks' init flags into ``g_request_port[0].u_port.accept_enable_reg``
(about 500 um, leaving the bank at 814 ps); the next is -20.1 ps on requests
into ``u_bank3``. The hold misses at FF are the L2 inputs (``miss_ready``,
``fill_valid``, ``fill_data``) into their first flops. The report's scan trace
stopped on one chain at the link behind the clock divider, which carries a
dozen hold buffers; the trace now follows up to 24 buffers.

.. image:: pictures/tillite_l1_grt_3.png

The congestion report of the incremental route after the repair lists 270
gcells, all in the port 3 output stage at x = 335 to 360 um near the south
edge:

.. image:: pictures/tillite_l1_grt_3_congestion.png

Detailed route
--------------

The detailed route ran without a pass limit at 12 threads and ended with no
marker after 1 h 44 min (6,269 s; 11 h 19 min of CPU, 22.9 GB peak)::

    Number of violations = 24309   (pass 0)
    Number of violations = 1364    (pass 3)
    Number of violations = 282     (pass 9)
    Number of violations = 6       (pass 14)
    Number of violations = 0

Top route 2 had been held to twelve passes after 2 h 44 min, with 144
markers left.

SLVT and hold stages
--------------------

The SLVT stage read -110.7 ps of setup at SS on the routed layout's extracted
parasitics and swapped 690 cells on 285 paths to SLVT, after which it reads
+9.5 ps (3,023 swaps on top route 2). The fast session took no swap back;
it reads -39.8 ps of hold at FF, on paths that the swaps do not touch. No hold
repair runs after the detailed route in the committed flow (the ECO stage,
``make top_eco``, routes the changed nets again and was not run here).

The routed stage's own report stopped on the SPEF that it writes, because the
sampler taps' escaped names reach the file before the SLVT stage renames them
(``STA-1670 ... 5_route.spef line 41628, syntax error``). The final stage's
report reads the renamed database.

Sign-off
--------

The whole sign-off run was made in three parts on the final database and GDS
of this layout (configuration of commit 4dce35c), besides the function checks
on the RTL: layout and timing, logic, and the decks. Routing, DRC and LVS pass
on every item; each failed only on its pending row from top route 2, which
names nothing that fails any more, and the rows were removed. Lines from the
runs::

    slack  setup/func/SS      0.009521 ns (at least 0), u_bank3/brsp_valid to g_landing[3].u_landing.g_slot[1].u_gate.u_icg/ENA
    slack  hold/func/FF      -0.012866 ns, scan_in[7] to u_reset.g_unit_copy[12].reset_n_q_reg/SI; 6 of 18983 endpoints miss
    slack  hold/shift/FF     -0.014243 ns, axi_rready to u_axi.read_valid_q_reg/D; 10 of 18985 endpoints miss
    clocks port_skew/func/SS  0.068594 ns (at most 0.05), u_reset.g_unit_copy[12].reset_n_q_reg/CLK at 0.5906, mean 0.522
    electrical slew/func/SS   289 pins over; worst wire20604/A 0.6212 ns (at most 0.32)
    ir     drop/VDD          10.375 % (at most 2), 72.6 mV at u_bank2 (100.62, 302.29)
    ir     drop/VSS           9.7194 % (at most 2), 68 mV at u_bank0 (100.044, 144.204)

.. list-table::
   :header-rows: 1

   * - check
     - top route 2
     - top route 3
   * - routing
     - 148 items
     - pass
   * - DRC
     - 700 items
     - pass (384 of 1,920 windows)
   * - LVS
     - 9 shorts
     - pass
   * - setup at SS (ps)
     - -14.9
     - +9.5
   * - hold at FF (ps)
     - -53.8
     - -12.9 (6 endpoints)
   * - hold in the shift mode (ps)
     - -363 at SS
     - -14.2 at FF (10 endpoints), +2.4 at SS
   * - slew over the limit at SS
     - 600 pins
     - 289 pins
   * - clock pin slew at TT (ps)
     - 114.5
     - 52.7, passes
   * - port skew at SS (ps)
     - passed
     - 68.6 against 50
   * - IR drop VDD / VSS
     - 16.2% / not analysed
     - 10.4% / 9.7%
   * - power
     - not recorded
     - 497.3 mW (464.3 mW in the macros and banks)

Placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions, levels and every logic check (size, structure, equiv, rtl,
crossings, gatesim) pass; design, bench, coverage and mutants pass on the RTL
of commit 4dce35c. The goals check could not run in a part that has no bench
figures.

.. image:: pictures/tillite_l1_final_route3.png

The drop now lies at the banks: each bank draws its own run's power at its M5
supply pins, and the top feeds them only through the M7 straps over those pins
and the M6 stripes on one reserved track in thirty. The remaining hold misses
are a few input paths into their first flops (scan inputs and AXI ready) and
one AXI output, which the flow does not repair after the detailed route; the
port skew comes from the reset copy ``u_reset.g_unit_copy[12]``, clocked
69 ps after the register mean. The slew misses were not read further.

Own checks on the final netlists
--------------------------------

- ``scripts/scan_shift``: the eight top chains (2,911 to 2,916 flops through
  the banks' segments) shift clean; PASS.
- ``scripts/vt_share``: SLVT 9.3% of the top's 44,634 cells and 4.4% of the
  partition's 19,845; PASS.
- ``scripts/handoff/latency_gates``: 6 cycles to every bank on the final
  netlists of both levels, as on RTL; the table is ``handoff/latency.rst``.
- ``scripts/flat_timing`` with the partition's fifth run: setup -76 ps at SS
  on the scan link from ``u_bank2``'s chain into ``u_bank0``, which the
  functional sign-off holds at 0 at the bank pins and this script does not,
  then -36.8 ps on ``fill_data`` into ``u_fill.head_entry``; hold -7 ps at FF
  on ``bfill_data`` into ``u_bank3``'s fill buffer; 1,674 drivers without
  parasitics; FAIL. On top route 2 it read -178 ps, -50 ps and 515 drivers.
