Tillite-L1 integration notes
============================

Tillite-L1 is handed to chip integration as one hard block, ``tillite_l1``,
470.016 by 391.680 um in ASAP7. It routes signals on M1 to M7 and carries its
supplies on M8 and M9 over the whole die. Inside it the bank partition
``l1_bank`` (191.472 by 146.560 um, M1 to M6) is placed four times as ``u_bank0``
to ``u_bank3``. The sign-off state of each level is given in the README's
targets table. What the ports do is specified in the interface note, and the
floorplan, clocking and budgets are derived in the plan.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases:
GDS, netlists, SPEF, the SDC of each mode, and the bank's LEF abstract and
Liberty. The hand-off note lists them under Delivered files, and what is left
open for the receiving team under Open items.

In the bank's abstract every occupied layer is covered, with two exceptions. M5
is left open at the pins, so that the top reaches the signal pins and lands its
supply vias on the M5 straps. M6 is left open on the reserved tracks.

Placing the block
-----------------

The block's origin is its lower-left corner. The south edge faces the processing
blocks, the north edge faces the L2 and the AXI4-Lite port is on the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - south
     - M5
     - request and response ports, ports 0 to 3 from west to east, with clock,
       resets and scan between ports 1 and 2
     - 1,301
   * - north
     - M5
     - fill and miss ports, between x = 104.652 and 301.836 um
     - 301
   * - east
     - M6
     - ``axi_aclken`` and AXI4-Lite, between y = 122.128 and 227.024 um
     - 99

Layers:

- Signals use M1 to M7. M8 and M9 carry only the supplies.
- ``VDD`` and ``VSS`` pins are the M9 straps, 1.6 um wide at a 10 um pitch, VDD
  and VSS in turn 5 um apart. The drop analysis assumes the parent grid's bumps
  50 um apart on each rail, VSS half a pitch off VDD, each on a 16 um pad over an
  M9 strap.
- Over each bank every third M6 track is free of bank shapes, 764 tracks a bank
  at a 0.192 um period. The top's supply stripes take 51 of them and its signal
  wires none, which leaves 713 a bank for the compute unit's register-file
  write-back bus. The pin order in the hand-off package lists where they lie
  and which are taken (hand-off note, Reserved M6 tracks).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``core_clk``
     - the only clock input, 1.0 GHz, driving one tree at each level
   * - ``rst_core_n``
     - asynchronous, active low, held low for at least 16 ``core_clk`` cycles
   * - ``rst_axi_n``
     - asynchronous, active low, held low for at least 16 ``core_clk`` cycles
   * - ``scan_mode``
     - 0 in functional use, 1 for test
   * - ``scan_en``
     - 0 in functional use, 1 while the chains shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains shifted at 100 MHz on ``core_clk``
   * - ``axi_aclken``
     - output, high in each ``core_clk`` cycle that ends on an ``axi_clk`` rising edge

``axi_clk`` is ``core_clk`` divided by two inside the block and never leaves it.
Both reset pins pass two-flop synchronizers. Their wire from the pin to the first
stage is bounded at 1,000 ps and has no hold check. After ``rst_core_n``
rises, the request ports take their first request at most 80 cycles later. In
scan mode both resets come straight from the pins, and the tester must hold them
inactive while the chains shift.

AXI4-Lite
---------

The AXI4-Lite master runs on ``core_clk`` and uses ``axi_aclken`` as its clock
enable. It samples and changes its signals only at the end of a cycle in which
``axi_aclken`` is high, and so sees the same edges as the register block. The
AXI signals are timed against ``core_clk``, counted from the mean clock arrival
at the block's ``core_clk`` registers like every other port, with 800 ps
outside. A path between the master and the register block's ``axi_clk`` flops
has the whole 2 ns ``axi_clk`` cycle, and hold is checked at the shared edge.
The ready and valid outputs are also gated by ``core_clk`` flags that change
between ``axi_clk`` edges, and those paths have one ``core_clk`` cycle.
``axi_aclken`` is timed against ``core_clk`` with 800 ps outside, so the
master's enable path may use that much of the core cycle.

After ``rst_core_n`` rises, ``axi_aclken`` is first high in the cycle that ends on
the fourth ``core_clk`` edge, and the register block opens on the eleventh edge
(one edge later for both when the synchronizer takes the pin edge late). While
the register block is in reset, every AXI ready and valid output is low, and a
transfer in flight is lost without a response. Every response is OKAY, and write strobes are
ignored.

In a zero-delay simulation the divided clock's edge lands a delta after the
``core_clk`` edge, so a master that changes its AXI inputs exactly at the
``core_clk`` edge can be sampled with the new values. Drive the inputs with a
small delay after the edge, as a driving flop would; the testbench drives them
0.1 period after it.

L2 rules
--------

The L2 side must follow these rules, which the testbench's L2 model obeys:

- A fill is four beats, sectors 0 to 3 in order, on four consecutive fill
  transfers with the same ``fill_id``. No other fill is interleaved with them, and
  idle cycles may stand between the beats.
- Each miss gets exactly one fill, in any order relative to other misses.
- A ``miss_id`` value ({bank, MSHR}) is reused only after the fill of the earlier
  miss with that value has been transferred whole. At most 16 misses are
  outstanding.
- The L2 resets its miss and fill state with ``rst_core_n``, so no fill arrives
  after a core reset for a miss sent before it.
- ``fill_ready`` comes from a flop, and a beat can wait on it for as long as its
  bank has no response slot.

Port budgets
------------

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and 10 fF of load. The
outside figure is the share of the cycle left to the logic and wires outside the
block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
   * - ``reqP_valid``, ``reqP_addr``, ``reqP_id``, ``reqP_op``, ``reqP_ready``
     - ``core_clk``
     - 450 ps
   * - ``rspP_valid``, ``rspP_data``, ``rspP_id``, ``rspP_status``, ``rspP_ready``
     - ``core_clk``
     - 500 ps
   * - ``miss_*``, ``fill_*``
     - ``core_clk``
     - 550 ps
   * - ``axi_*`` except ``axi_aclken``
     - ``core_clk``, two cycles to and from ``axi_clk`` flops
     - 800 ps
   * - ``axi_aclken``
     - ``core_clk``
     - 800 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``
     - 500 ps
   * - every port in shift mode
     - ``core_clk`` at 10 ns
     - 2,000 ps

Every hold check starts from a zero outside delay.
