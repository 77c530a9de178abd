tillite_l1 fourth route
=======================

Top route 3 passed routing, DRC, LVS and setup, and missed the top's drop
share by five times (10.4% on VDD at the banks' supply pins), hold by up to
14.2 ps at FF on a few input and output paths, port skew on one reset copy
and slew on 289 pins. This run is built from the same floorplan with the flow
of commit 14c7bea, the move stage of the following commit, and the partition's
fifth run.

Drop at the banks
-----------------

The drop analysis gives a block's current to the centre of each rectangle of
its supply pins. The bank's abstract wrote each M5 strap as one rectangle, so
each bank drew its 112 mW at 33 points halfway up its straps, each next to a
single VIA56 and VIA67 into the top's joints. The figures of route 3 at the
banks were that injection: the top's own cells read at most 10.8 mV. The
abstract now writes each strap as 25 segments of one strap pitch. The same
analysis on route 3's layout, run by hand with the segmented abstract and the
sign-off's resistances and feed points, read:

.. list-table::
   :header-rows: 1

   * - rail
     - one rectangle a strap (route 3 sign-off)
     - 25 segments a strap (same layout)
   * - VDD
     - 72.6 mV (10.4%) at ``u_bank2``
     - 10.4 mV (1.48%) at ``u_bank2``
   * - VSS
     - 68.0 mV (9.7%) at ``u_bank0``
     - 11.5 mV (1.65%) at a top cell on the west edge

The grid scripts join a strap's segments before they place stripes and
joints, so the joints are unchanged (825 VSS and 858 VDD a bank), and the
placement, tree and routes came out as in route 3: no overflow at 12.65% at
global route, 0 markers after 5,724 s of detailed route, and the SLVT stage
again swapped 690 cells, from -110.7 to +9.5 ps at SS.

ECO on the routed layout
------------------------

The ECO stages run after the SLVT stage, one corner a session, on its
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - corner, mode
     - what it did
     - time
   * - port-register clocks
     - SS
     - 3,138 port registers against the mean of all 8,502 core_clk
       registers (522.0 ps): 37 trim buffers in front of the early request
       port registers, the late reset copy hung one buffer higher; worst
       offset 68.6 to 36.7 ps on the estimate
     - 108 s
   * - hold
     - FF, functional
     - -38.7 to +12.0 ps: 262 hold buffers and 5 delay cells; outputs apart,
       ``axi_bvalid`` and ``axi_rvalid`` met by seven slower flavours on
       their gates (to +2.0 and +2.3 ps)
     - 69 s
   * - hold
     - FF, shift
     - 3 hold buffers
     - 66 s
   * - slew and route
     - SS
     - 85 buffers on 91 nets over the slew limit; 957 nets routed again, 0
       markers (6,176 after pass 0)
     - 2,640 s
   * - SLVT again
     - SS, then FF
     - setup +5.2 ps at SS, no swap needed
     - 76 s
   * - late port registers
     - SS
     - the reset copy ``u_reset.g_unit_copy[12]`` moved beside a clock buffer
       at the mean (below)
     -

The repair at SS that the last session once ran stopped on an ECO net's
global route (GRT-0703) in a trial on route 3's layout, and the hold buffers on
``axi_bvalid`` then broke its setup by 50 ps, since that output leaves an
early-clocked flop with about 10 ps between hold at FF and setup at SS. The
outputs are therefore left out of the resizer's hold repair and get slower
threshold flavours on their gates instead, which move no wire.

After the ECO route, the reset copy ``u_reset.g_unit_copy[12]``, which the
clock stage had hung one buffer higher, read -50.3 ps of hold at FF from
``scan_in[7]``: it lies in the east column beside the sampler that it serves,
about 95 ps of clock wire and 283 ps of slew away from the south strip's
tree, and the resizer had put a wire-length buffer on that wire. Hanging it
higher cannot mend a wire. The move stage puts each port register still more
than 35 ps late beside the driver on its own branch whose arrival is nearest
the mean, and routes its nets again.

Sign-off
--------

The whole sign-off run on the moved layout (final database and GDS of the
flow of commit fc1e27e) ends in SIGNOFF FAIL on two checks; 27 pass, among
them routing, DRC, LVS, clocks, IR, power, every logic and function check and
the partition's level (bank run 6). Lines from the run::

    slack  setup/func/SS          0.006718 ns, u_bank3/brsp_valid to g_landing[3].u_landing.g_slot[1].u_gate.u_icg/ENA
    slack  output_hold/func/FF    0.002435 ns, axi_open[2]_reg/QN to axi_bvalid
    slack  hold/shift/FF         -0.000877 ns, axi_bready to u_axi.response_valid_q_reg/D; 3 of 18985 endpoints miss
    clocks port_skew/func/SS      0.045698 ns (at most 0.05); 0 of 3136 port registers over
    electrical slew/func/SS       112 pins over; worst u_reset.g_unit_copy[12].reset_n_q_reg/D 0.5036 ns (at most 0.32)
    ir     drop/VDD               1.4823 % (at most 2), 10.4 mV at u_bank2
    ir     drop/VSS               1.6494 % (at most 2), 11.5 mV at input19266

.. list-table::
   :header-rows: 1

   * - check
     - top route 3
     - top route 4
   * - setup at SS (ps)
     - +9.5
     - +6.7
   * - hold at FF (ps)
     - -12.9 (6 endpoints)
     - +2.4
   * - hold in the shift mode at FF (ps)
     - -14.2 (10 endpoints)
     - -0.9 (3 endpoints)
   * - port skew at SS (ps)
     - 68.6 against 50
     - 45.7
   * - clock pin slew at TT (ps)
     - 52.7
     - 52.7
   * - slew over the limit at SS
     - 289 pins
     - 112 pins on 27 nets
   * - IR drop VDD / VSS
     - 10.4% / 9.7%
     - 1.48% / 1.65%
   * - power
     - 497.3 mW
     - 497.4 mW
   * - placed cells
     - 44,634
     - 45,120

The slew misses are 27 nets: single-load nets from channel repeaters to the
landing buffers and bank pin buffers, which run long on the lower layers
through the channels, and the D and Q nets of the moved reset copy. The first
ECO round repaired slew on placement estimates for the nets that it made. A
second round extracts the moved layout, repairs hold in the shift mode at FF
(18 hold buffers) and slew at SS (18 buffers on the 27 nets) on that
extraction, and routes again (2,382 s, 0 markers).

Second ECO round
----------------

Its whole sign-off run (flow of commit 43e510d) ends in SIGNOFF OPEN: the
same 27 checks pass (setup +6.5 ps at SS, functional hold +2.5 ps at FF,
port skew 45.9 ps, IR 1.48% and 1.65%, routing, DRC, LVS), and the two open
items moved little::

    slack  hold/shift/FF     -0.001002 ns, axi_bready to u_axi.response_valid_q_reg/D; 4 of 18985 endpoints miss
    electrical slew/func/SS  89 pins over; worst g_landing[2].u_landing.g_slot[0].response_slot_q[203]_reg/D 0.4746 ns

The round's hold session read +12.0 ps on that endpoint, and sign-off reads
-1.0 ps. The ECO sessions read the SDC before the SPEF, so the port delays'
reference pin is chosen on placement estimates, which would offset every port
path by the reference's change in arrival; this is the likely cause and has
not been tested. The slew misses are again long single-load nets into the
landing slots from the channels; the buffers of the round did not shorten
them, and their routes were not read further.

Own checks
----------

- ``scripts/scan_shift`` on the final netlists: 8 chains of 2,911 to 2,916
  flops shift clean; PASS.
- ``scripts/vt_share``: SLVT 9.2% of the top's 45,120 cells, 4.4% of the
  partition's 19,845; PASS.
- ``scripts/flat_timing`` with bank run 6: setup -2.0 ps at SS from
  ``u_bank3/brsp_valid_reg`` into ``g_landing[3].u_landing.g_slot[1]``'s
  clock-gate enable (+6.7 ps at the top with the bank's timing view), hold
  +2 ps at FF and +18 ps at SS; every loaded driver annotated; FAIL.
- The final report's layout picture came out blank and is not committed.
