Tillite-L1 plan
===============

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit, built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) with 5% OCV and closed for hold at FF. It is
implemented as one hardened bank partition, ``l1_bank``, placed four times
(``u_bank0`` to ``u_bank3``) under the top level ``tillite_l1``. What is seen at the
ports and registers is given in the interface note. This plan gives the inside:
units, pipeline, partition interface, clocking, resets, scan, floorplan, power and
the budgets derived from them.

Levels and units
----------------

The top level holds the request port buffers, the request crossbar, the response
landing buffers and crossbar, the L2 miss and fill interface, the two samplers,
the histogram, the distance search, the register block, the clock divider, the
test clock mux and the reset synchronizers. Each bank partition holds its data
and tag macros, the protection values, the input queue, the MSHRs, the fill
sequencer, the response queue and the init sweep.

Memories:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - word
   * - ``fakeram_256x128``
     - 8 per bank, 32 in all
     - data, one pair per way
     - low or high 128 bits of a sector, address {set, sector}
   * - ``fakeram7_64x28``
     - 4 per bank, 16 in all
     - tags, one per way
     - tag [24:0], valid [25], even parity over tag and valid [26], spare [27] (written 0)
   * - ``fakeram7_64x256``
     - 2 in the top
     - sampler words
     - seven entries and the access counter, address {bank bit 0, sampled set}

Every macro sits behind a wrapper (``l1_data_ram``, ``l1_tag_ram``,
``l1_sampler_ram``). Clock gates are behind ``l1_clock_gate`` and synchronizers
behind ``l1_sync``.

Sizes
~~~~~

The first synthesis of each level gives these counts, on the SS corner with
LVT, RVT and SLVT cells and before the scan swap.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - standard cells
     - macros
     - flops
     - SLVT
     - planned
   * - ``l1_bank``
     - flow synthesis, ``RESP_QUEUE_DEPTH`` 4
     - 16,845
     - 12
     - 3,407
     - 6.6%
     - about 20,000
   * - ``tillite_l1``
     - first top synthesis, banks as black boxes
     - 31,065
     - 2 and 4 banks
     - 8,498
     - 7.6%
     - about 15,000

The bank is within its plan. The top is about twice its estimate, and most of
its flops hold responses in the landing buffers and the output skids. The top is
planned at 31,000 cells from here on. Measured later: the partition has 15,598 logic
cells at synthesis after the path fixes and 19,845 routed (bank run 5); the top
has 28,164 at synthesis and 44,634 cells at global route on the third floorplan,
with 2,568 partition pin buffers and about 4,500 hold buffers, 45,271 cells
routed after the fourth ECO round on top route 4, and 45,225 routed by the
committed flow's single ECO round (run 26, ``scripts/vt_share``). The whole
is 45,225 + 4 x 19,845 = 124,605 cells against the requirements' 95,000.

Partition interface
-------------------

Every input of ``l1_bank`` goes to a flop at its pin, and every output leaves from
a flop, with three exceptions:

- ``bmiss_ready`` drives only the valid flop of the miss register. The miss
  register loads a new miss only while it is empty, so ``bmiss_valid`` is low for
  at least one cycle after each transfer.
- ``bfill_mshr`` also selects the set, sector and no-allocate bit of an arriving
  beat for the fill head registers.
- ``brsp_credit`` feeds the credit count directly. The response queue spends a
  returned landing credit in the cycle in which it arrives, which keeps the landing
  loop at three cycles.

Each handshake across the boundary is a credit loop or a valid and ready pair with
a flop at each end, so no combinational path crosses the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's registered copy of the core reset
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan shift enable and the partition's segments of the eight chains
   * - ``breq_valid``
     - in
     - request for this bank
   * - ``breq_tag[24:0]``, ``breq_set[5:0]``, ``breq_sector[1:0]``
     - in
     - address bits [39:15], [14:9] and [6:5]
   * - ``breq_id[7:0]``, ``breq_op[1:0]``, ``breq_port[1:0]``
     - in
     - request ID, opcode and the port that it came from
   * - ``breq_credit``
     - out
     - one-cycle pulse: an input queue entry is free again
   * - ``brsp_valid``
     - out
     - response to the top's landing buffer
   * - ``brsp_data[255:0]``, ``brsp_id[7:0]``, ``brsp_status[1:0]``, ``brsp_port[1:0]``
     - out
     - sector, ID, status and destination port
   * - ``brsp_credit``
     - in
     - one-cycle pulse: a landing buffer entry is free again
   * - ``bmiss_valid``, ``bmiss_line[30:0]``, ``bmiss_mshr[1:0]``
     - out
     - miss request: {tag, set} and the MSHR number
   * - ``bmiss_ready``
     - in
     - the top's miss slot for this bank is empty; the miss moves when both are high
   * - ``bfill_valid``, ``bfill_mshr[1:0]``, ``bfill_data[255:0]``
     - in
     - one fill beat for this bank; the data bus is shared by the four banks
   * - ``bfill_credit``
     - out
     - one-cycle pulse: a fill buffer entry is free again
   * - ``smp_valid``, ``smp_set[4:0]``, ``smp_tag[14:0]``
     - out
     - an access to a sampled set: set [5:1] and address bits [29:15]
   * - ``cfg_pd[3:0]``
     - in
     - protection distance in use
   * - ``cfg_inject``
     - in
     - one-cycle pulse: write the wrong parity bit with the next tag write that makes a line valid
   * - ``cfg_init_done``
     - out
     - the init sweep is done
   * - ``cfg_parity_error``
     - out
     - one-cycle pulse: an access found a tag parity error

Credit loops
~~~~~~~~~~~~

Each loop is sized from its own flop count. A credit is used in the cycle that the
sender launches, and comes back usable after the receiver frees the entry, registers
the credit pulse and the sender's counter adds it.

.. list-table::
   :header-rows: 1

   * - loop
     - credits held by
     - credits
     - cycles a credit is out at full rate
   * - bank input queue
     - top, per bank
     - 4
     - 4 (send, issue, lookup, return)
   * - landing buffer
     - bank
     - 3
     - 3 (send, leave, return)
   * - bank fill buffer
     - top, per bank
     - 3
     - 3 (send, issue, return)

The input queue keeps an entry until its lookup in cycle 3, because a replay
rewinds the queue to it. The response queue, ``RESP_QUEUE_DEPTH`` entries, is
reserved at issue in cycle 2, for a request or for the fill beat that carries the
requested sector, and freed when the entry leaves in cycle 4. Three entries sustain
one hit per cycle. The depth is set in the module's own default and never
overridden.

Response queue depth
~~~~~~~~~~~~~~~~~~~~

The depth trades the partition's size against buffering. Beyond the three entries
needed at one hit per cycle, each entry lets one more response wait in the bank
while its landing buffer is full, before issue stops. Because an entry is a
268-bit register (about 270 flops), the depth moves the partition's size more than
any other choice.

We chose the depth from the flow's synthesis of ``l1_bank`` (SS corner, LVT, RVT
and SLVT cells, before the scan swap), run once for each depth on the RTL after
the first timing fixes. Cell area excludes the macros.

.. list-table::
   :header-rows: 1

   * - depth
     - logic cells
     - flops
     - cell area (um\ :sup:`2`)
   * - 3
     - 13,990
     - 3,147
     - 1,691
   * - 4
     - 14,402
     - 3,419
     - 1,802
   * - 5
     - 15,598
     - 3,687
     - 1,952
   * - 6
     - 15,566
     - 3,957
     - 2,041

The requirements ask for the depth that brings the partition nearest 20,000
cells. Depths 5 and 6 give the same count within the mapper's noise, and depth 5
is nearer by the measured figure and has 270 fewer flops, so the RTL default is
5. The partition stays about 4,400 cells under its estimate. We neither pad nor
cut the function to reach it. The outline's cell area (2,440 um\ :sup:`2`, with
the scan swap and taps) still covers depth 5.

Bank pipeline and hit latency
-----------------------------

Latency counts ``core_clk`` cycles from the cycle in which a request is transferred
at a top request port to the cycle in which its response is valid at the top
response port.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
     - ends in
   * - 0
     - top, port
     - request handshake
     - port buffer
   * - 1
     - top, south strip and over the partitions
     - bank arbitration, crossbar mux, wire to the bank
     - bank input queue
   * - 2
     - bank, issue
     - MSHR and hazard check, response slot reservation, macro address and enables
     - macro input registers
   * - 3
     - bank, lookup
     - macro read, tag and parity compare, way mux, protection read, age, reload and write back
     - response queue, protection flops
   * - 4
     - bank to top
     - response queue head to the landing buffer
     - landing buffer
   * - 5
     - top, south strip
     - port arbitration, crossbar mux
     - output buffer
   * - 6
     - top, port
     - ``rspP_valid`` high
     -

Rules of the bank pipeline:

- Every side effect of a request (protection write, tag write, response queue
  write, MSHR allocation, sample event, parity error event) happens in cycle 3, and
  only for a pass that is not replayed. A request in cycles 1 and 2 has changed
  nothing and can be squashed.
- The aging loop closes in cycle 3: the set's 16 protection bits are read, each
  way is decremented to a floor of 0, the hit way is reloaded with ``cfg_pd``, and
  the bits are written back. The next request to the same set reads them in the
  following cycle, without a bypass.
- A miss whose line matches a live MSHR, including one allocated in the previous
  cycle, or that finds no free MSHR, is replayed: the request in cycle 2 is
  squashed, the input queue rewinds to the replayed request, and that request waits
  at the head until an MSHR retires. An invalidate whose line matches a live MSHR
  is replayed the same way. A replay squashes only the request in cycle 2, never a
  fill beat.
- The line check compares the request's line in cycle 2 with the live MSHRs and
  with the line of the request in cycle 3. In cycle 3 the second compare counts
  only if that request allocated an MSHR. Without that qualifier a load hit
  followed by an invalidate of the same line waits for a retirement that never
  comes.
- Tag writes take the single port of the tag macro, so no request issues in their
  cycle. An invalidate that hits writes the way's protection value 0 in its cycle 3
  and its tag in the following cycle, in place of an issue. A request in cycle 2 to
  the same set is squashed and issues again in the next free issue slot without
  waiting for an MSHR.
- Each fill beat takes an issue slot of its own in cycle 2, ahead of waiting
  requests, does its macro writes in cycle 2, and its response and protection
  writes in cycle 3. No cycle ever has two writers of the response queue or of the
  protection flops.
- A fill allocates only if its MSHR is not no-allocate and some way's protection
  value is 0 when beat 0 issues, lowest way first. Beat 0 reads the protection
  flops in cycle 2 without a forward. It does not issue in a cycle in which the
  pass in cycle 3 is to its set and can write that set's protection values (a
  load, a load-no-allocate, an invalidate, or beat 3 of a fill that allocates,
  whether or not the pass is replayed). No request issues while it waits, so it
  issues in the next free issue slot. Beat 0 writes the victim's tag invalid, each
  beat writes its sector into the victim's data pair, and beat 3 writes the new
  tag valid and reloads the victim's protection value. With no way at 0 the fill
  allocates nothing. Either way the requested sector goes to the response queue in
  its beat's cycle 3.
- The MSHR retires in the cycle in which beat 3 issues, together with its tag
  write. A request replayed in that cycle is released by this retirement.
- Every request reserves a response queue slot at issue. A request that misses or
  is replayed gives it back in cycle 3, and a squashed request holds none. A beat
  waits in the fill buffer until it has a slot where it needs one.
- Cycle 3 never finds the response queue full, because of the reservation at issue.
- An invalid way always has protection value 0: the init sweep writes 0, an
  invalidate writes 0, and a way with a tag parity error is written 0 by the access
  that finds it.
- Requests and fill beats take effect in the order in which the bank serves them,
  and a fill's victim is chosen from the protection values left by every access
  served before its first beat.

Clocking, resets and test
-------------------------

- ``core_clk`` clocks every flop and macro in functional mode. ``axi_clk`` is
  ``core_clk`` divided by two by a flop in the top, reset by the core reset, and
  clocks only the register block. The clock passes the test clock mux
  (``l1_clock_mux``), which selects ``core_clk`` in ``scan_mode``. Paths between the
  two clocks are timed as synchronous.
- ``axi_aclken`` comes from a ``core_clk`` flop at the pin, high in the cycle that
  ends on a rising edge of ``axi_clk``.
- Both reset pins pass two-flop synchronizers on ``core_clk``. In ``scan_mode`` the
  resets come from the pins. The core reset sequencer holds the divider while the
  core reset acts, releases it first, and holds the register block's synchronous
  reset for 8 more ``core_clk`` cycles. A ``core_clk`` flag for each output, at its pin, holds the AXI ready and
  valid outputs low while the register block is in reset.
- Every flop has a synchronous reset or none, since ASAP7 scan flops have no
  asynchronous reset. Each bank registers its reset at its pin.
- Full scan with eight top-level chains at 100 MHz. Each chain passes a top segment
  and one segment in each bank. Clock gates take ``scan_en`` as their test enable.

Clock tree
~~~~~~~~~~

``core_clk`` enters each level at one pin and drives one tree. The SDC gives it a
1.000 ns period, 30 ps setup and 10 ps hold uncertainty, 5% early and late derates
on cells and nets, and 10% on the macros, which have only a typical view.

``axi_clk`` is a generated clock, ``core_clk`` divided by 2, defined on the output
pin of the test clock mux (``u_clock_mux.u_mux/Y``). It is defined there and not
at the divider flop because the tree builder crashes on a generated clock at the
divider's own output. Its sinks are the register block's flops. In scan mode the
mux passes ``core_clk`` and no generated clock is defined. ``axi_aclken`` leaves a
``core_clk`` flop and is timed against ``core_clk``, since the master samples it at
every core edge.

- Each level builds its own tree. The bank's tree is built first, and the top
  sees each bank's ``core_clk`` pin as one sink.
- The SRAM clock pins are sinks of the register tree and are balanced with the
  flops. There is no separate macro tree.
- Clock gates (``ICGx1`` behind ``l1_clock_gate``) sit inside the tree.
- Clock wires are estimated with M5's resistance and capacitance in place of the
  platform's average up to M7, because the trees are routed on M5.
- The tree must keep the slew at every register and macro clock pin within
  60 ps at the typical corner, the sign-off bar for ASAP7.

The port budgets of both levels count from the mean clock arrival at that level's
registers. A boundary path is timed as budgeted only if a bank's registers see
``core_clk`` at the same mean time as the top's registers around it. We budget the
bank's insertion delay, from its ``core_clk`` pin to its registers and macros, at
150 ps at SS. This is an estimate until the bank's first tree. The top's tree
reaches each bank pin earlier than its own port registers by the bank's measured
insertion delay, at each corner, and the mean arrivals of the two levels must
then agree within 20 ps. The upper banks are the exception: their requests cross
the bank channel from the south strip, so their pins are clocked 50 ps later
than the lower banks' (see the top's tree below), and flat timing covers their
boundary paths.

The top's tree is built in parts, because the top's logic lies in three places
that a bank row separates: the south strip, the north strip (L2 port) and the
east column (sampler search and status). A single tree put its upper levels in
the bank channels, where their nets routed round the banks' pin escapes.

- The north strip, the east column and the few sinks left in the channels each
  get a root buffer and a tree of their own, built first. The south strip's
  tree is built after them.
- The banks, the divider, the AXI output flops and the three region roots are
  each fed by a branch of their own from the clock port, a chain of BUFx12 every
  120 um along the south strip and up the vertical channel.
- The south tree's root gets a chain of delay buffers that makes up the largest
  lead of a branch over the south flops. Each branch is then trimmed with delay
  buffers to its target: the mean arrival at the top's flops, less the bank's
  insertion delay for a bank pin, less the divided clock's own latency for the
  divider, and 20 ps early for the AXI output flops.
- The register block's flops sit 10 ps after the core flops, since the AXI
  outputs start from ``core_clk`` flops and the block's paths into ``core_clk``
  have several hundred picoseconds to spare.
- Trunk buffers are kept out of the 8 um of rows under the lower banks, where
  the banks' pins escape.

Reset lengths and release
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - while it acts
     - after it ends
   * - ``rst_core_n`` alone
     - the whole design is in reset, every ready and valid output is low, the
       divider is held and ``axi_aclken`` is low
     - the divider starts first, the register block is held for 8 more cycles,
       each bank sweeps its 64 sets and each sampler clears its 64 words, and the
       request ports open when both are done
   * - ``rst_axi_n`` alone
     - the register block with ``CTRL`` and ``PD_OVERRIDE`` is in reset and the AXI
       ready and valid outputs are low, while cache traffic, counters, histogram
       and search go on with ``CTRL`` taken at its reset value
     - the register block leaves reset between two ``axi_clk`` edges
   * - both
     - as ``rst_core_n`` alone
     - as ``rst_core_n`` alone

Each pin must be held low for at least 16 ``core_clk`` cycles. The needs that set
the length are listed below, for a pulse of L cycles at the pin.

.. list-table::
   :header-rows: 1

   * - item
     - need
     - reason
   * - two-flop synchronizer
     - L - 1 cycles of internal reset at least
     - the synchronizer can take either pin edge one cycle late
   * - divider
     - 2 cycles
     - ``divider_run_q`` falls first and stops the divided flop one cycle later
   * - banks
     - L - 2 cycles in reset together with the top's units
     - the top's units take their reset from a registered copy one cycle after the
       synchronizer, and the banks from a copy and their pin register two cycles
       after it
   * - credit loops and handshakes
     - 1 cycle of that overlap
     - every loop has a flop at each end, and both are reset in it
   * - register block, ``rst_axi_n`` alone
     - 2 ``axi_clk`` edges, which needs L of at least 6
     - its reset moves only between ``axi_clk`` edges and can lose up to one core
       cycle at each end
   * - register block, ``rst_core_n``
     - none
     - the sequencer holds it for 4 ``axi_clk`` edges after the divider starts,
       whatever the length of the pin pulse

The longest need is 6 cycles, and 16 cycles leave more than twice that. The
testbench drives each reset for exactly 16 cycles.

After ``rst_core_n`` rises, the RTL of ``l1_reset_sequencer``, the banks and the
samplers gives the sequence below, in ``core_clk`` edges after the pin rises.
Every step comes one edge later when the synchronizer takes the pin edge late.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 2
     - synchronizer output high, the reset sequencer leaves reset
   * - 3
     - divider released, the reset copies of the top's units and of the banks
       high, the top's units leave reset and the samplers start their clear,
       ``axi_aclken`` high in the cycle that ends on edge 4
   * - 4
     - banks leave reset and start their sweep, first ``axi_clk`` rising edge
   * - 4, 6, 8, 10
     - ``axi_clk`` edges with the register block held in reset
   * - 11
     - register block out of reset, AXI ready and valid outputs enabled
   * - 69
     - samplers done with 64 words, banks done with 64 sets (``cfg_init_done``)
   * - 70
     - ``STATUS.init_done``
   * - 71
     - ``reqP_ready`` high
   * - 72
     - first request transferred

The interface bound is 80 cycles, which leaves 7 spare. After ``rst_axi_n``
rises alone, the register block leaves reset 3 or 4 edges later, at the first
edge that does not end an ``axi_clk`` cycle, one edge later again with a late
synchronizer.

Scan chains
~~~~~~~~~~~

Chain c runs from ``scan_in[c]`` through top segment c and segment c of each bank
to ``scan_out[c]``.

- Synthesis maps every flop to ``DFFHQNx1`` to ``x3``, because ``DFFHQx4`` has no
  scan twin. The floorplan stage swaps each for the ``SDFH`` of the same drive and
  threshold, with ``SE`` on ``scan_en``.
- ``SDFH`` has only ``QN``, and ``SI`` takes the previous flop's ``QN``, so the data
  inverts at every stage. Shift patterns must carry that inversion.
- The chains are stitched after global placement. The scan flops are cut into
  eight vertical stripes of equal count, and each chain runs north through the
  west half of its stripe and back south through the east half. Both ends are
  then at the south edge with the scan pins.
- At the top, the clock tree session stitches the top's own flops again in the
  same stripes once the tree is built: the flops of one clock leaf stay
  together, the stripe's leaves west of its middle in order northward and the
  rest southward. Stitched only by location, three scan links in four joined
  flops on different leaves, and each needed hold cells at FF. A flop whose
  output is a clock (the divider) passes the chain on from its data buffer.
- The two stages of each reset synchronizer stay together in one chain, first
  stage first.
- Clock gates take ``scan_en`` as their test enable and are open while the chains
  shift.
- In the shift constraints ``core_clk`` has a 10 ns period, ``scan_en`` and
  ``scan_mode`` are held at 1 and every port has 2.0 ns outside. In the functional
  constraints ``scan_en`` is held at 0. The flow lifts that and gives paths from
  ``scan_en`` the shift period for setup, so that its tree is built and repaired.

.. list-table::
   :header-rows: 1

   * - segment
     - run
     - flops
     - length per chain
   * - ``l1_bank``
     - placement of ``l1_bank`` at ``RESP_QUEUE_DEPTH`` 5
     - 3,687
     - 460 (chain 0), 461 (chains 1 to 7)
   * - ``tillite_l1`` own flops
     - top synthesis after the path fixes
     - 8,560
     - about 1,070
   * - full chain
     - top segment and four bank segments
     - 23,308
     - about 2,914, 29.1 us a load at 100 MHz

Partition floorplan
-------------------

The bank is mostly macro area. Its width follows the data macro row and its
height the utilization target of 53%, counted over standard cells, taps and
macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - data macro pair
     - 2 x 16.72 um macros and a 14.00 um channel
     - 47.44 um
   * - core width
     - 4 pairs (189.76 um) and 10 sites of slack for the macros' site grid, on the
       site grid
     - 190.35 um
   * - die width
     - core and 2 x 0.54 um margin, rounded up to the M5 pitch (0.048 um)
     - 191.472 um
   * - macro area
     - 8 x 1,404.48 and 4 x 87.78 um\ :sup:`2`
     - 11,587 um\ :sup:`2`
   * - cell area
     - cells and taps of the routed partition in bank run 4 (3,052 um\ :sup:`2`)
       and about 30 um\ :sup:`2` of spare cells, as set in the floorplan script
     - 3,090 um\ :sup:`2`
   * - core height
     - (11,587 + 3,090) / (0.53 x 190.392)
     - 145.5 um
   * - die height
     - core and 2 x 0.54 um margin, rounded up to the M6 pitch (0.064 um)
     - 146.560 um
   * - rows
     - 538 rows of 3,525 sites
     - 190.35 x 145.26 um, 27,650.2 um\ :sup:`2`

The first outline was sized for the cell area of the first synthesis with its
scan flops and taps (2,440 um\ :sup:`2`), which gave 140.096 um and 53.1% at
floorplan. The tree, the repairs, the scan swap and the ECO's hold cells then
brought the routed partition to 3,052 um\ :sup:`2` and 55.4% (bank run 4). The
outline is now sized for that routed figure, with the spare cells, and bank
run 5 ends at 53.0% routed on a 28,062 um\ :sup:`2` die.

Macro row and logic band
~~~~~~~~~~~~~~~~~~~~~~~~

Every fakeram signal pin, the clock included, is on the macro's west edge on M4.
In each pair the west macro is mirrored (MY) so that its pins face east, and the
east macro stays R0. Both then face the 14 um channel between them. The channel holds
the first 2:1 stage of the way mux for its two ways and the fill write drivers.
Neighbouring pairs stand back to back, where there are no pins. The row sits at
the north side, 1.32 um below the core edge, on the highest row at which the
macros' M4 pins fall on M4 tracks. A soft blockage holds global placement to 30%
density in each channel and leaves legalization and repair free to use it.

The logic band fills the 60 um below the macro row. It holds the tag macros,
the tag compare, the 1,024 protection flops with their 64 clock gates, the final
way mux and the response queue, with the low half of the data on the west and the
high half on the east. The tag macros stand in two columns at the centre, 10 um
apart, facing the compare logic between them.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
     - channel
   * - ``u_data0.u_low``
     - MY
     - 0.594
     - 60.480
     - 0, 17.314 to 31.320
   * - ``u_data1.u_low``
     - R0
     - 31.320
     - 60.480
     - 0
   * - ``u_data2.u_low``
     - MY
     - 48.060
     - 60.480
     - 1, 64.780 to 78.786
   * - ``u_data3.u_low``
     - R0
     - 78.786
     - 60.480
     - 1
   * - ``u_data0.u_high``
     - MY
     - 95.526
     - 60.480
     - 2, 112.246 to 126.252
   * - ``u_data1.u_high``
     - R0
     - 126.252
     - 60.480
     - 2
   * - ``u_data2.u_high``
     - MY
     - 142.992
     - 60.480
     - 3, 159.712 to 173.718
   * - ``u_data3.u_high``
     - R0
     - 173.718
     - 60.480
     - 3
   * - ``u_tag0.u_tag``, ``u_tag1.u_tag``
     - MY
     - 75.546
     - 32.400, 21.600
     -
   * - ``u_tag2.u_tag``, ``u_tag3.u_tag``
     - R0
     - 98.550
     - 32.400, 21.600
     -

Partition pins
~~~~~~~~~~~~~~

The 659 signal pins are on M5, 0.192 um deep, at least two M5 tracks apart and
0.140 um clear of the M5 straps. Within a group the bits run from the least
significant in the west. A mirrored copy reverses every edge's order at the top.

.. list-table::
   :header-rows: 1

   * - edge
     - group, west to east
     - span
   * - south
     - ``brsp_data[127:0]``
     - from 2 um inside the core edge to the control group
   * - south
     - ``breq_*``, ``brsp_valid``, ``brsp_id``, ``brsp_status``, ``brsp_port``,
       ``brsp_credit``, ``smp_*``, ``cfg_*``, ``scan_in``, ``scan_en``, ``rst_n``,
       ``core_clk``, ``scan_out``
     - centred on the bank
   * - south
     - ``brsp_data[255:128]``
     - from the control group to 2 um inside the core edge
   * - north
     - ``bfill_data[64q+63:64q]``
     - over channel q
   * - north
     - ``bmiss_valid``, ``bmiss_line``, ``bmiss_mshr``, ``bmiss_ready``
     - after the second quarter of the fill data, over channel 1
   * - north
     - ``bfill_valid``, ``bfill_mshr``, ``bfill_credit``
     - ahead of the third quarter, over channel 2

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

Every third M6 track over the bank is kept free of bank shapes, starting at local
y = 0.016 um, which is 730 tracks at a 0.192 um period. The bank's database puts
an obstruction on each across the whole die, and its router uses only the other
two tracks in three. The abstract covers M6 with 730 bars that stop half a wire
width and a spacing short of each reserved track.

Placing copies
~~~~~~~~~~~~~~

The bank is built on the kit's own tracks, which start at x = 0.012 um on M5 and
y = 0.016 um on M6, like the top's. A copy lines up with the top's tracks under
these rules, and the outline is a whole number of M5 pitches wide and M6 pitches
tall for the same reason.

.. list-table::
   :header-rows: 1

   * - orientation
     - x
     - y
   * - R0 (banks 0 and 2)
     - origin on a multiple of 0.048 um
     - origin on a multiple of 0.064 um
   * - MY (banks 1 and 3)
     - east edge at 0.024 um modulo 0.048 um, twice the M5 offset
     - origin on a multiple of 0.064 um

Top floorplan
-------------

The top's height is set by the two strips, the two bank rows and the channel
between them, and its width by the 1.2:1 aspect ratio. Positions are rounded
up to the M6 grid in y and the M5 grid in x.

The south strip's height comes from the horizontal wires through its middle.
Each port on one half of the strip takes a response from the other half's bank
column, 266 bits after the column select, and each port's 50-bit request
reaches the other column: 4 x 266 + 4 x 50 = 1,264 wires. M4 and M6 give 36
horizontal tracks per um, and we take half of them as free for through wires
after power, pin access and the strip's own logic, so the strip needs 71 um.
The first floorplan had 54 um, about 970 free tracks, for about 2,100 wires,
because the multiplexer then mixed both columns' terms in one gate.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - south strip
     - 1,264 / 18 tracks per um on the M6 grid
     - 0 to 71.040 um
   * - lower bank row
     - bank height
     - 71.040 to 217.600 um
   * - horizontal channel
     - 11.5 um on the M6 grid
     - 217.600 to 229.120 um
   * - upper bank row
     - bank height
     - 229.120 to 375.680 um
   * - north strip
     - 16 um
     - 375.680 to 391.680 um
   * - die width
     - 1.2 x 391.680 on the M5 grid
     - 470.016 um
   * - west column
     - 6 um
     - 6.000 um
   * - vertical channel
     - 11.5 um, widened so that the mirrored east edge lands at 0.024 um modulo
       0.048 um
     - 11.544 um
   * - east column
     - what is left, at least two halos, a sampler macro, its pin clearance
       and 26 um of logic
     - 69.528 um

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_bank0``
     - R0
     - 6.000
     - 71.040
   * - ``u_bank1``
     - MY
     - 209.016 (east edge 400.488)
     - 71.040
   * - ``u_bank2``
     - R0
     - 6.000
     - 229.120
   * - ``u_bank3``
     - MY
     - 209.016 (east edge 400.488)
     - 229.120
   * - ``g_sampler[0].u_sampler.u_ram.u_ram``
     - MY
     - 404.514
     - 71.280
   * - ``g_sampler[1].u_sampler.u_ram.u_ram``
     - MY
     - 404.514
     - 231.120

The sampler macros stand in the east column beside the banks, pins facing east
toward a region that holds the sampler units, histogram, search and register
block; the AXI pins sit on the east edge between the macros. Nothing of these
stands in the crossbar's span. The port pins and port regions take a quarter
each of the two bank columns' span, and the port regions hold only their
registers. Every bank signal pin meets its own buffer beside it, on the pin's
edge, and a net with ends in both strips gets a repeater in the channel.
Both channels are plain and under the 12 um limit. Placement blockages cover each
bank and its 2 um halo and keep the top's cells off the banks in every later
legalization.

The strips are the top's placement area:

- The south strip holds the port skids, the request crossbar, the landing buffers,
  the response crossbar with its output skids, the samplers with their macros,
  the histogram, the search and the register block. The sampler macros stand
  back to back, 4 um apart, 24 um short of the east edge. Macro 0 (banks 0 and
  1) faces west into the strip, and macro 1 (banks 2 and 3) faces east toward the
  histogram, search and registers in the last 24 um.
- The north strip holds the miss arbiter, the miss output register, the fill
  input register and the fill bus, which fans out to all four banks.
- Each landing buffer belongs in the south strip under its bank's column, below
  where that bank's response pins come down. Banks 0 and 2 use the west column
  and banks 1 and 3 the east column. The floorplan script sets no region for
  them yet. In the first top placement the placer put those of banks 2 and 3 in
  the horizontal channel (median y about 197 um) and those of banks 0 and 1 near
  the die centre.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span
   * - south
     - M5
     - port p in quarter p (107.472 um each), request then response
     - 1 um inside the quarter's ends and clear of the centre group
   * - south
     - M5
     - ``scan_in``, ``scan_mode``, ``scan_en``, ``rst_core_n``, ``core_clk``,
       ``rst_axi_n``, ``scan_out``
     - 212.928 to 216.960 um, between ports 1 and 2
   * - north
     - M5
     - ``fill_data[127:0]``, ``fill_valid``, ``fill_id``, ``fill_ready``, ``miss_*``,
       ``fill_data[255:128]``
     - 107.472 to 322.416 um
   * - east
     - M6
     - ``axi_aclken``, then the AXI channels AW, W, B, AR and R
     - y = 1.552 um upward to 51.016 um, below the bank halo

The first top placement used its regions as follows.

.. list-table::
   :header-rows: 1

   * - region
     - row area (um\ :sup:`2`)
     - cells (um\ :sup:`2`)
     - used
   * - south strip
     - 18,375
     - 4,364
     - 23.7%
   * - north strip
     - 5,750
     - 535
     - 9.3%
   * - horizontal channel
     - 1,495
     - 665
     - 44.5%
   * - vertical channel, lower
     - 560
     - 311
     - 55.5%
   * - vertical channel, upper
     - 560
     - 122
     - 21.8%
   * - west and east columns
     - 9,726
     - 125
     - 1.3%

Timing budgets
--------------

Partition ports
~~~~~~~~~~~~~~~

Of the 970 ps left after the 30 ps setup uncertainty, each boundary path gives the
top 600 ps and the bank 370 ps. Hold is checked from a zero delay on both sides.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside
     - inside
     - first placement of ``l1_bank``, SS
   * - ``breq_*``, ``bfill_*``, ``cfg_pd``, ``cfg_inject``, ``rst_n``, ``scan_in``
     - in
     - 0.60 ns
     - 0.40 ns to the first flop, which sits at the pin
     - setup at the pin 46 to 321 ps (``breq_id`` 108 ps, ``bfill_valid`` 321 ps)
   * - ``brsp_credit``
     - in
     - 0.60 ns
     - 0.40 ns into the launch logic of the response queue
     - 227 ps
   * - ``bmiss_ready``
     - in
     - 0.60 ns
     - 0.40 ns into the miss handshake logic
     - 351 ps, slack -3.1 ps to ``bmiss_line``
   * - ``brsp_*``, ``bmiss_*``, ``smp_*``, ``breq_credit``, ``bfill_credit``,
       ``cfg_init_done``, ``cfg_parity_error``, ``scan_out``
     - out
     - 0.60 ns
     - 0.40 ns from the launching flop
     - clock to output 143 to 255 ps (``brsp_data`` 255 ps)

The inside figures are the bank's own SS timing view, written from that
placement with an ideal clock.

The outside share comes from the top's two long boundary paths. The lengths are
taken from the floorplan, and the wire delays are our estimate of about 1.1 ps
per um for a buffered M7 wire at SS.

- Cycle 1 runs from a port skid through the bank arbiter and the crossbar mux to
  the bank's request pins. The farthest is port 0 to bank 3, about 260 um along
  the south strip (from port 0 at x of about 54 um to bank 3's control pins at
  about 315 um) and 148 um up over bank 1 and the channel on M7. That is about
  0.45 ns of wire, which leaves 0.15 ns of the 0.60 ns share for the skid flop,
  the arbiter and the final mux stage.
- Cycle 4 runs from the bank's queue head, which is the output register at the
  ``brsp`` pins, to its landing buffer. For banks 2 and 3 it crosses bank 0 or 1,
  about 150 um on M7 and 0.17 ns. With about 0.1 ns for the landing buffer's
  entry select (an estimate), the path uses about half of its 0.60 ns. For banks
  0 and 1 the wire is a few um.
- ``bmiss_ready`` comes from the top's miss slot flop in the north strip and
  ``brsp_credit`` from the landing buffer's credit flop in the south strip. For
  the bank row away from that strip each crosses the other row, about 150 um.

The first top placement does not meet this split on cycle 1. Bank arbitration
takes about 0.59 ns from the skid flop's clock edge to the crossbar mux select,
and the worst path (``g_request_port[2]`` to ``u_bank2/breq_id``) reaches the pin
at 870 ps. It misses by only 5.3 ps at the top because the bank's timing view
asks 108 ps at most at the request pins. The budgets stay as they are until the
top's arbitration path is shortened or the split for the request pins is moved.

Top ports
~~~~~~~~~

The top's budgets are the specification's limits. Every port is registered near
its pin, the response and miss outputs through their buffer's read mux and the AXI
ready and valid outputs through the gate with the reset flag. The inside figure is
what the period leaves after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - ``reqP_valid``, ``reqP_addr``, ``reqP_id``, ``reqP_op`` in, ``reqP_ready`` out
     - ``core_clk``
     - 450 ps
     - 520 ps
   * - ``rspP_valid``, ``rspP_data``, ``rspP_id``, ``rspP_status`` out,
       ``rspP_ready`` in
     - ``core_clk``
     - 500 ps
     - 470 ps
   * - ``miss_*``, ``fill_*``
     - ``core_clk``
     - 550 ps
     - 420 ps
   * - ``axi_*`` except ``axi_aclken``
     - ``core_clk``, two cycles to and from ``axi_clk`` flops
     - 800 ps
     - 1,170 ps, and 170 ps from the ``core_clk`` flags that gate the ready
       and valid outputs
   * - ``axi_aclken``
     - ``core_clk``
     - 800 ps
     - 170 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``core_clk``
     - 500 ps
     - 470 ps
   * - ``rst_core_n``, ``rst_axi_n``
     - none
     - 0 ps
     - at most 1,000 ps to the first synchronizer stage, no hold check
   * - every port in shift mode
     - ``core_clk`` at 10 ns
     - 2,000 ps
     - 7,970 ps

The scan ports carry no data in functional mode and are held to a loose figure
so that they stay constrained. ``axi_aclken`` has the tightest inside figure, so
its flop must drive the pin directly. In the first top placement it misses by
27 ps.

The valid and ready inputs of the request, response, miss and fill ports reach
only flops, never a clock-gate enable, because the gate's enable needs about 50 ps
more setup than a flop at SS. The request and fill input buffers load each entry
that can take the input whether or not the valid is high, and the valid sets only
their occupancy flops. The response and miss output buffers write the slot at
their write pointer on a push from the arbiter and present the slot at their read
pointer, so the port's ready moves only the read pointer and the occupancy flops.

Power grid and IR drop
----------------------

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch and place
   * - M1, M2
     - rails on the row boundaries, VDD and VSS in turn
     - 0.018 um
     - 0.54 um for each net
   * - M4
     - one VSS and VDD pair, 0.168 um apart, in each band of three empty rows
     - 0.120 um
     - every 80 rows (21.6 um) from row 40, six bands
   * - M5
     - VSS and VDD pairs, 0.456 um apart, centred on M5 tracks
     - 0.120 um
     - 5.760 um, the first VSS 1.344 um from the core edge, 33 pairs
   * - M6
     - none, left to signals and the reserved tracks
     -
     -

The M5 straps join the M2 rails through via stacks and the M4 straps directly.
The M4 straps run in bands with no rows, because a wide M4 strap over a row would
block the via stacks from the M2 rails of the other net. The M5 straps are the
bank's supply pins. The fakeram supply pins are M4 bars across the whole macro,
and the M5 straps pass over them. M4 to M5 vias alone therefore join every
macro.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch and place
   * - M1, M2, M5
     - as in the bank, for the top's own rows
     -
     -
   * - M6
     - a VSS and a VDD stripe on neighbouring reserved tracks across each bank,
       with a VIA56 on the bank's M5 pin and a VIA67 to the M7 strap at each
       crossing of its own net
     - 0.032 um
     - one pair in every 30 reserved tracks (5.76 um), 792 VSS and 825 VDD joints
       a bank
   * - M7
     - straps over the banks, on the nearest M7 track over each bank M5 supply pin
     - 0.416 um
     - 5.760 um, pairs 0.576 um apart
   * - M8
     - straps over the whole die
     - 1.600 um
     - 10 um, VSS first at 2.5 um from the core edge
   * - M9
     - straps over the whole die, the top's supply pins
     - 1.600 um
     - 10 um, VDD first at 2.5 um from the core edge

The top's own M5 straps join M8 directly, and over the banks M8 joins the M7
straps. The grid generator builds no via on a 32 nm M6 wire, so the M6 stripes and
their vias are added after the grid, on the reserved tracks. The parent grid's
bumps are taken as 50 um apart on each rail, with VSS half a pitch off VDD and a
16 um pad on an M9 strap. The drop analysis feeds the grid only at those pads, at
points 2 um apart along each, and not on every strap.

IR drop
~~~~~~~

The static drop limit is shared between the levels, because their drops add on
every rail.

.. list-table::
   :header-rows: 1

   * - level
     - share of the supply
     - from
     - to
   * - ``l1_bank``
     - 1.0%
     - its M5 supply pins
     - every cell and macro of the bank
   * - ``tillite_l1``
     - 2.0%
     - the M9 feed points
     - the bank M5 pins and the top's own cells and macros
   * - both
     - 3.0%
     -
     -

The analysis uses these SRAM powers at 1 GHz, which are estimates.

.. list-table::
   :header-rows: 1

   * - macro
     - power
     - count
     - total
   * - ``fakeram_256x128``
     - 8 mW
     - 32
     - 256 mW
   * - ``fakeram7_64x28``
     - 1.5 mW
     - 16
     - 24 mW
   * - ``fakeram7_64x256``
     - 6 mW
     - 2
     - 12 mW

Each bank's macros draw 70 mW. The top's analysis draws each bank's own measured
power (macros, cells and clock) at that bank's M5 supply pins, and it fails when a
bank has none. Otherwise the top's grid would carry only the 12 mW of the sampler
macros.
