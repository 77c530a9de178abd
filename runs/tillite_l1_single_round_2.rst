Single ECO round, second try: the reset copy, the AXI output window and a late slew session
========================================================================================

The rebuild of the single round (runs/tillite_l1_single_round.rst, run 25)
missed three checks at the top: slew (13 pins at SS, worst 644 ps), output
hold at FF (-9.3 ps on ``axi_bvalid``) and clock pin slew at TT (86.6 ps).
This try starts from that rebuild's ``5_4_vt.odb`` (sha256 34bb5441e121),
which a clean checkout gives byte for byte (run 25), with the partition of
bank run 5 (``final.odb`` bec43597630c), and runs the round again with the
changes below.

The reset copy
--------------

``u_reset.g_unit_copy[12].reset_n_q_reg`` stands at (450, 68) um on a leaf
driven from (262, 52) um through two repair buffers, and comes 68.6 ps after
the mean register arrival at SS (590.6 against 522.0 ps). Run 25 moved it
beside the driver whose arrival was nearest the mean; its output then ran
190 um to its four loads (644 ps) and the clock net that it joined read
86.6 ps at a clock pin.

The skew session now leaves such a register where it is and hangs it on the
nearest leaf of the ungated register tree whose registers arrive within
25 ps of the mean (``rehang_late_port_registers`` in
``flow/tillite_l1/port_skew.tcl``); a buffer left without a load goes with
its net:

::

    skew: wire21850 drives nothing now and goes, with net21838
    skew: u_reset.g_unit_copy\[12\].reset_n_q_reg from 590.6 ps onto region_clknet_leaf_80_clknet_east_root_regs (537.2 ps, nearest register 3.9 um away), mean 522.0 ps
    skew: u_reset.g_unit_copy\[12\].reset_n_q_reg at 534.4 ps after the move, mean 522.0 ps

The SPEF that the sessions read names the removed net and pins; the reader's
warnings for them (STA-1650, STA-1648) are suppressed in those sessions.

The AXI output window
---------------------

The five AXI outputs that the reset gates (``axi_open[0..4]_reg`` to
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid``) leave core_clk flops and are timed against axi_clk, whose
latency passes the divider flop, an inverter and the clock mux. On run 25's
layout, read with the sign-off constraints:

.. list-table::
   :header-rows: 1

   * - corner
     - launch clock at ``axi_open[2]_reg``
     - reference register (axi_clk)
     - ``axi_bvalid``
   * - FF (hold)
     - 281.3 ps
     - 350.6 ps
     - -9.3 ps
   * - SS (setup)
     - 518.5 ps
     - 529.1 ps
     - +17.1 ps

A flavour swap on the path moves hold at FF and setup at SS apart, at a
poor rate. Swapped one cell at a time on run 25's layout (hold at FF,
setup at SS, change from the base):

.. list-table::
   :header-rows: 1

   * - cell
     - swap
     - hold at FF
     - setup at SS
   * - ``axi_open[2]_reg`` (SDFHx1)
     - LVT to RVT
     - +9.2 ps
     - -28.0 ps
   * - ``axi_open[2]_reg``
     - LVT to SLVT
     - -5.6 ps
     - +16.6 ps
   * - ``_30438_`` (NOR2x1)
     - LVT to RVT
     - +2.0 ps
     - -6.4 ps
   * - ``place13430`` (BUFx6f)
     - RVT to SLVT
     - -2.7 ps
     - +14.6 ps
   * - ``output19345`` (BUFx12f)
     - RVT to SLVT
     - -2.4 ps
     - +10.3 ps
   * - ``clkbuf_0_axi_clk`` (the axi_clk root)
     - LVT to RVT
     - -2.5 ps
     - +9.8 ps

Each swap buys 1 ps of hold for 3 to 5 ps of setup, so no choice of
flavours reaches both with a margin on that layout; the cells of the
divider's branch changed neither. A buffer costs less: from the kit's
tables, BUFx4 in SLVT takes 14.1 ps at FF and 23.5 ps at SS at 1 fF
(BUFx4 RVT 17.7 and 35.0 ps). The reroute also moves the window: the
launch branch's second buffer took 63.4 ps at FF before the round's route
and 42.5 ps after it.

- The hold session gives each AXI output under 10 ps of hold at FF (on the
  estimates) an RVT BUFx4 in front of its output buffer
  (``flow/lib/top_eco.tcl``, output hold). This try: one buffer on each of
  the five outputs (``axi_bvalid`` from -4.0 to +12.0 ps on estimates).
- After the route, the threshold-voltage stage chooses the flavours of
  each such path's cells on the routed layout: the slow session writes the
  setup slack of each output and the change of each other flavour of each
  cell on its path; the fast session measures the same for hold and takes
  the choice whose smaller slack, less margins of 3 ps (hold) and 2 ps
  (setup), is largest, over every combination (``flow/lib/top_vt_eco.tcl``).

The choice was first made after the fast session's hold check, which had
given back two of the slow session's SLVT swaps on ``axi_bvalid``: it
predicted +11.3 ps of setup at SS, and the layout read -21.6 ps. The choice
now comes before the check, on the slow session's flavours, and its cells
leave the check's list.

Over-bank nets and the late slew session
----------------------------------------

The slew session left every net whose wire runs over a bank as it was. Three
of them, BUFx2 drivers to bank pin buffers, read 327 to 377 ps at SS on
the first route's extraction, and an SLVT driver brought 377 ps down only to
344 ps; their drivers are now BUFx12f, and the nets come back round the
bank.

After the round's route, five pins were over the limit at SS: a slew
repeater's new 200 um net (``wire20586/A``, 344.3 ps), a BUFx3 driving
166 um to three landing slots (334.3 ps, a net that read under 272 ps
before the route) and a bank's scan output over a bank
(``bfill_data[56]_reg/SI``, 323.7 ps). The slew session now runs once more
(``5_14_slew``, ``ECO_LATE``) on the routed layout's own extraction, for the
nets over the limit itself, and a second route follows:

::

    eco: 27 pins over 320.0 ps
    eco: 15 nets
    eco: eco_slew_repeater_net27394: repeater at (403.4, 99.7) on a run of 72.3 um, 1 of 1 loads behind it
    eco: net15338: repeater at (201.2, 146.2) on a run of 152.7 um, 3 of 3 loads behind it
    eco: bank_scan_out[17]: its wire runs over a bank from a bank pin, 323.7 ps at a load; pin buffered
    eco: buffers added: pin 1 repeater 2 moved 0 over_bank 0 over_bank_driver 0 bank_link 12

The other 12 nets are scan links from one bank straight to another, whose
bank pins sign-off holds to no limit. The threshold-voltage stage then runs
again on the second route (``5_16_vt``, ``5_17_vt``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - 5_5_skew
     - 136 s
     - reset copy rehung (above); 37 trim buffers, worst port register
       36.7 ps from the mean on estimates
   * - 5_6_slew
     - 47 s
     - 754 pins over 272 ps; 157 repeaters, 18 drivers moved, 3 bank pin
       buffers, 3 over-bank drivers to BUFx12f; 12 over-bank nets and 14
       bank-to-bank links left
   * - 5_7_path
     - 51 s
     - 4 repeaters
   * - 5_8_design
     - 69 s
     - 412 routed nets kept from ``repair_design``
   * - 5_9_hold
     - 58 s
     - 261 hold buffers, 5 delay cells, 5 output delay buffers
   * - 5_10_shift
     - 68 s
     - 26 hold buffers
   * - 5_11_route
     - 4,267 s
     - 1,203 nets without wires; markers by pass 11,247, 793, 672, 66, 14,
       11, 11, 0
   * - 5_12_vt, 5_13_vt
     - 27 s, 19 s
     - setup at SS -8.5 ps before, 10 cells to SLVT (+12.3 ps after); AXI
       choice: hold 3.6 to 9.9 ps at FF, setup 5.1 to 9.2 ps at SS
       predicted
   * - 5_14_slew
     - 32 s
     - 2 repeaters, 1 bank pin buffer (above)
   * - 5_15_route
     - 2,087 s
     - 16 nets without wires; markers by pass 911, 183, 182, 3, 3, 0
   * - 5_16_vt, 5_17_vt
     - 53 s, 31 s
     - setup at SS +2.6 ps before, 6 cells to SLVT (+5.1 ps after); no
       pin of the top over the slew limit in the flow's reading (22 bank
       pins); AXI choice below

The second route took 35 minutes for 16 nets: the router worked the whole
layout again (911 markers after its first pass, against 11,247 for the
round's 1,203 nets), and it moved the clock wires once more, so that the
AXI window moved too. After the second route, before the choice:
``axi_bvalid`` hold -4.2 ps at FF and setup +28.3 ps at SS; after it:

::

    eco: axi_arready: hold 10.8, setup 6.7 ps before; 1 swaps, hold 10.2 ps (predicted 10.2), setup at SS predicted 9.9 ps
    eco: axi_awready: hold 11.2, setup 6.2 ps before; 4 swaps, hold 10.5 ps (predicted 10.6), setup at SS predicted 9.8 ps
    eco: axi_bvalid: hold -4.2, setup 28.3 ps before; 2 swaps, hold 4.9 ps (predicted 4.8), setup at SS predicted 3.5 ps
    eco: axi_rvalid: hold 7.2, setup 5.1 ps before; 0 swaps, hold 7.2 ps (predicted 7.2), setup at SS predicted 5.1 ps
    eco: axi_wready: hold 3.7, setup 24.5 ps before; 2 swaps, hold 8.9 ps (predicted 8.9), setup at SS predicted 8.5 ps

The first attempt of the second route was killed by the out-of-memory killer
in its third pass (route 22 GB beside the sign-off run of the
``5_13_vt`` layout); that sign-off run was stopped and the route run again
alone. The stopped sign-off run had read, on ``5_13_vt``: output hold +2.2 ps
at FF (``axi_bvalid``), output setup +6.1 ps at SS, internal hold +6.1 ps,
the ``slack`` check passing, and four pins over the slew limit at SS
(``wire20586/A`` 344.3 ps, three ``response_slot_q[255]`` at 334 ps), which
the late session above mends.

Sign-off
--------

The whole sign-off run of the ``5_17_vt`` layout (``signoff run -j 6
signoff/tillite_l1.toml``, with ``signoff/pending`` empty) ends in SIGNOFF
PASS:

::

    PASS  slack        36 of 36 items passed, 2064 s
    PASS  clocks       13 of 13 items passed, 2614 s
    PASS  electrical   13 of 13 items passed, 2062 s
    PASS  routing      6 of 6 items passed, 3427 s
    SIGNOFF PASS tillite_l1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (rebuild)
     - run 26
   * - setup at SS
     - +12.8 ps
     - +4.4 ps (output ``axi_bvalid``); +19.2 ps internal
   * - hold at FF, functional mode
     - -9.3 ps (output hold)
     - +3.5 ps (output ``axi_bvalid``); +6.7 ps internal
   * - hold at FF, shift mode
     - +4.9 ps
     - +6.7 ps
   * - port skew at SS (core_clk)
     - 46.3 ps
     - 46.0 ps (TT 33.6, FF 27.0 ps)
   * - clock pin slew at TT
     - 86.6 ps (3 pins)
     - 53.4 ps
   * - pins over the slew limit
     - 13 at SS
     - 0; worst ``place15610/A`` 319.5 ps at SS
   * - IR drop, VDD and VSS
     - 1.48% and 1.65%
     - 1.48% and 1.64%
   * - routing, DRC, LVS
     - pass
     - pass; 0 router markers
   * - cells, cell area, utilization
     - 45,222 cells, 7,293 um2
     - 45,225 cells, 7,295 um2, 67.2%
   * - SLVT share
     - 9.1%
     - 9.2% (4,147 cells)

The release run of the same layout (``signoff run --release -j 6
signoff/tillite_l1.toml``, 3,599 s) ends in SIGNOFF PASS with the same 30
checks passed and the same slack figures (setup +4.4 ps, hold +3.5 ps).

.. image:: pictures/tillite_l1_final_single_2.png

The picture is the flow's ``final_layout.png`` cut to 32 colours with
pngquant, as ``make pictures`` does.

Own checks on this layout, with the partition of bank run 5 and its
sign-off run:

- ``scripts/flat_timing``: PASS; setup +4 ps at SS, hold +4 ps at FF and
  +23 ps at SS; 1,674 drivers whose nets reach no other pin carry no
  parasitics.
- ``scripts/vt_share``: PASS; 9.2% top, 4.4% partition.
- ``scripts/scan_shift``: PASS on the top's final netlist with the
  partition's (8 chains of 2,911 to 2,916 flops, chains 0, 1, 2, 4, 5 and 7
  inverting; 37 minutes in Icarus) and on the partition alone.
- ``make latency_table``: 6 cycles to each bank on RTL and at gate level
  (``handoff/latency.rst``).

Reproduction
------------

The six edit sessions were run again from the committed scripts (commit
0ea7c75) into a scratch folder from the same ``5_4_vt.odb``; each database
matched this run's by sha256 (``5_5_skew`` 6498d6896206, ``5_6_slew``
6d1bdb1781d6, ``5_7_path`` 4367a5f47865, ``5_8_design`` 617ea1b68c5c,
``5_9_hold`` aa97bc14d997, ``5_10_shift`` 1a3a29de1c3a). The
threshold-voltage sessions after the round's route were run again after the
late stages were added, and gave the same ``5_12_vt`` and ``5_13_vt``. The
route sessions were not run twice.

Stage time
----------

The top's stages of this run: edit sessions 429 s, round route 4,267 s
(beside the partition stages of a clean rebuild that was stopped), the
threshold-voltage stages 46 s, late slew session 32 s, late route 2,087 s
(alone), threshold-voltage stages 84 s, fill, GDS and picture 55 s; the
sign-off run 3,427 s. With run 25's figures for the partition (3,075 s)
and the top's stages up to ``5_4_vt`` (8,388 s, of which the first route
5,897 s), a clean ``make signoff`` of this flow adds up to about 6.1 hours
before its own checks, against the 5 hours asked.
