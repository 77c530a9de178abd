Tillite-L1 interface
====================

Tillite-L1 is the L1 data cache of one GPU compute unit. It holds 128 KB in four
banks of 64 sets by 4 ways of 128 B lines, serves four request ports at up to one
load hit per port per cycle, and replaces lines with protection-distance insertion.
This note gives what is seen at the ports and registers of the top level
``tillite_l1``. Everything here is observable from outside and is checked by the
testbench against the reference model.

Clocks and resets
-----------------

Every port is synchronous to ``core_clk`` (1.0 GHz) except the AXI4-Lite slave,
whose signals are sampled and driven on ``axi_clk``. ``axi_clk`` is ``core_clk``
divided by two inside the block. It is not an output. Instead ``axi_aclken`` is
high in each ``core_clk`` cycle that ends on a rising edge of ``axi_clk``. An
AXI4-Lite master clocked by ``core_clk`` must sample and change its signals only
at the end of a cycle in which ``axi_aclken`` is high, so it sees the same edges
as the register block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - main clock, 1.0 ns
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous to ``core_clk`` (synchronized inside)
   * - ``rst_axi_n``
     - in
     - register block reset, active low, asynchronous (synchronized inside)
   * - ``scan_mode``
     - in
     - test mode, 0 in functional use
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains, shifted at 100 MHz on ``core_clk``

Reset rules
~~~~~~~~~~~

Both reset pins are synchronized to ``core_clk`` by two-flop synchronizers. A
core reset takes effect three or four cycles after its pin falls and ends three
or four cycles after its pin rises, because it is registered once more near each
unit. A register block reset alone holds the AXI ready and valid outputs low from
three cycles after its pin falls, and ends three or four cycles after its pin
rises, at the first edge that does not end an ``axi_clk`` cycle. Each is one cycle
later when the synchronizer takes the pin edge late.

- ``rst_core_n`` resets the whole design, the register block included. It must be
  held low for at least 16 ``core_clk`` cycles. While it acts, every ready and
  valid output is low. After it ends, the divider starts first and the register
  block is held in reset for 8 more ``core_clk`` cycles (4 ``axi_clk`` edges).
  Each bank then sweeps its 64 sets (all tags invalid, all protection values 0)
  and each sampler clears its 64 words. No request port is ready until both
  sweeps are done, which is at most 80 cycles after the pin rises. ``STATUS.init_done``
  shows it.
- ``rst_axi_n`` resets only the register block and its configuration registers
  (``CTRL``, ``PD_OVERRIDE``). Cache traffic, counters, the histogram and the
  distance search go on. It must be held low for at least 16 ``core_clk`` cycles.
  The distance in use stays as it was until the next window ends, or changes at
  once if the override settles to another value.
- With both low together, the core reset rules apply.
- While the register block is in reset, ``axi_awready``, ``axi_wready``,
  ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are held low by a ``core_clk``
  flag, from any start state. An AXI transfer in flight when a reset starts is lost
  and gets no response.
- The L2 resets its miss and fill state with ``rst_core_n``. No fill arrives after
  a core reset for a miss sent before it, and the beats of one fill are never cut
  by a core reset.

Request ports
-------------

There are four request ports, ``req0_`` to ``req3_``, one from each processing
block. A request is transferred in a cycle in which ``reqP_valid`` and
``reqP_ready`` are both high. ``reqP_ready`` comes from a flop. The port holds a
2-entry buffer, so a port that is never refused can present a request every cycle.
A port passes its requests to the banks in the order of transfer, and a request
waits behind the port's earlier request to a busy bank.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``reqP_valid``
     - in
     - request present
   * - ``reqP_addr[39:0]``
     - in
     - physical address: tag [39:15], set [14:9], bank [8:7], sector [6:5], byte [4:0]
   * - ``reqP_id[7:0]``
     - in
     - returned with the response
   * - ``reqP_op[1:0]``
     - in
     - 0 load, 1 load-no-allocate, 2 invalidate, 3 reserved
   * - ``reqP_ready``
     - out
     - request accepted when high with ``reqP_valid``

The byte offset is ignored and a whole 32 B sector is returned. Consecutive 128 B
lines go to consecutive banks.

Response ports
--------------

Each request gets exactly one response, on the response port of the same number.
A response is transferred in a cycle in which ``rspP_valid`` and ``rspP_ready``
are both high. ``rspP_ready`` reaches only flops. Once ``rspP_valid`` is high, it
and the payload stay unchanged until the transfer or a core reset.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``rspP_valid``
     - out
     - response present
   * - ``rspP_data[255:0]``
     - out
     - the requested sector, byte 0 in bits [7:0]; zero for status 2 and 3
   * - ``rspP_id[7:0]``
     - out
     - the request's ID
   * - ``rspP_status[1:0]``
     - out
     - 0 hit, 1 filled (the data came from the L2), 2 invalidate done, 3 reserved opcode
   * - ``rspP_ready``
     - in
     - response taken when high with ``rspP_valid``

Responses to one port can leave in another order than their requests: a hit can
pass an earlier miss. The ID pairs them.

Load-hit latency
~~~~~~~~~~~~~~~~

A load that hits, with no other traffic in its bank or on its response port and
no earlier request waiting in its request port, has its response valid exactly 6
cycles after the cycle in which its request was transferred, to every bank from
every port. With no bank conflicts the four ports together sustain four hits per
cycle (128 B per cycle).

L2 miss and fill ports
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``miss_valid``
     - out
     - a line is requested from the L2
   * - ``miss_line[32:0]``
     - out
     - address bits [39:7] of the line
   * - ``miss_id[3:0]``
     - out
     - {bank [1:0], MSHR [1:0]}; returned on the fill
   * - ``miss_ready``
     - in
     - miss taken when high with ``miss_valid``
   * - ``fill_valid``
     - in
     - one 32 B beat of a fill
   * - ``fill_id[3:0]``
     - in
     - the ``miss_id`` of the miss that it answers
   * - ``fill_data[255:0]``
     - in
     - the beat's sector
   * - ``fill_ready``
     - out
     - beat taken when high with ``fill_valid``; from a flop

Once ``miss_valid`` is high, it and ``miss_line`` and ``miss_id`` stay unchanged
until the miss is taken or a core reset.

Rules for the L2:

- A fill has four beats, sectors 0 to 3 in that order, on four consecutive fill
  transfers with the same ``fill_id``. No other fill is interleaved with them.
  Cycles without a transfer may stand between the beats.
- Each miss gets exactly one fill, in any order relative to other misses.
- ``miss_id`` values are reused only after the fill of the earlier miss with that
  value has been transferred whole.
- The L2 resets its miss and fill state with ``rst_core_n``.

Each bank has four MSHRs, so at most 16 misses are outstanding.

Cache behaviour
---------------

Each bank holds 64 sets of 4 ways. Every line has a 4-bit protection value. The
distance in use, PD, comes from the distance search or from ``PD_OVERRIDE``.

An access is a load or load-no-allocate that completes in its bank (it is not
replayed). Every access to a set first decrements the protection value of each
of the set's four ways, stopping at 0. A hit then sets the hit way's value to PD.

.. list-table::
   :header-rows: 1

   * - request
     - outcome in the bank
     - response
   * - load, hit
     - age the set, hit way to PD
     - status 0, data from the cache
   * - load, miss
     - age the set, allocate an MSHR, send a miss
     - status 1, data from the fill
   * - load-no-allocate, hit
     - as a load hit
     - status 0
   * - load-no-allocate, miss
     - age the set, allocate an MSHR marked no-allocate, send a miss
     - status 1, data from the fill, which is never allocated
   * - invalidate, hit
     - clear the line's valid bit, its protection value to 0; no aging
     - status 2
   * - invalidate, miss
     - nothing
     - status 2
   * - reserved opcode 3
     - nothing
     - status 3

When a fill's first beat arrives in its bank and the MSHR is not no-allocate, the
victim is the lowest-numbered way of the set whose protection value is 0 (an
invalid way always has value 0). The victim's tag is made invalid with the first
beat, the four sectors are written, and with the last beat the new tag is made
valid and the victim's protection value is set to PD. A fill does not age the set.
When no way is at 0, or the MSHR is no-allocate, the fill bypasses: the sector is
returned and nothing in the set changes. Either way the requested sector's
response leaves with the beat that carries it.

Replay
~~~~~~

A load or load-no-allocate that misses while a live MSHR holds the same line
(a secondary miss), or while all four MSHRs are in use, does not complete: it
waits in its bank until an MSHR of that bank retires and then runs again. An
invalidate of a line that a live MSHR holds waits the same way, so it takes
effect after the fill. A pass that is replayed has no effect at all: no aging, no
protection write, no sample, no response, no counted parity error. Only the final
pass is an access. Requests of one bank behind a waiting request also wait, so a
bank completes its requests in the order in which it accepted them.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same line from several ports in one cycle
     - the bank's arbiter takes them one a cycle, round robin over the ports; each
       is served in that order and gets its own response
   * - same bank from several ports in different cycles
     - the order between ports is free, and each port's own requests are
       served in their order of transfer
   * - same set back to back
     - each access sees the protection values written by the one before
   * - hit under miss
     - a hit to another line of the bank is served while the miss is outstanding
       and can respond first
   * - secondary miss (a second miss to a line in flight)
     - replayed until the MSHR retires, then it hits if the fill allocated,
       or misses again if the fill bypassed
   * - invalidate against a miss in flight for its line
     - replayed until the MSHR retires, then it invalidates the filled line
   * - fill beat and a request to its set
     - they take effect in the order in which the bank serves them, which is
       free. A beat is served ahead of the requests waiting in the bank
   * - invalidate against a fill in progress to its set (another line)
     - served in order with the fill beats; it cannot hit the way being filled,
       whose tag is invalid from the first beat until the last
   * - load to a line being evicted by a fill's first beat
     - a load that read the tags before the first beat hits the old line with its
       old data; one that reads them after it misses
   * - fill bypass (no way at 0)
     - the data is returned with status 1 and the set is unchanged
   * - reserved opcode
     - status 3, data 0, no effect on the bank
   * - tag parity error
     - every completed load, load-no-allocate or invalidate of the set finds
       it, whatever its line, until the way's tag is written again. The way is
       treated as invalid (a miss unless another way hits), its protection
       value is set to 0 by each request that finds it, and ``PARITY_ERRORS``
       counts one for each such request. A load refetches the line into the
       lowest way at 0
   * - all four MSHRs in use
     - the miss is replayed until an MSHR retires
   * - response port held not ready
     - its responses wait in the landing and output buffers; requests keep being
       taken until the credits of their banks run out; no response is lost
   * - fill port held not ready by the cache
     - a beat waits until its bank has a response-queue slot for it
   * - AXI access while the register block is in reset
     - not accepted and not answered
   * - two AXI accesses to one register (write and read)
     - one write and one read may be in flight. A read taken at the edge at
       which the write lands returns the old value, and one taken later the new
       value

Sampler and distance search
---------------------------

Sets whose index is even are sampled sets (32 per bank). Every access to a sampled
set is a sampled access. It carries the line's partial tag, address bits [29:15].
Samplers 0 and 1 serve banks 0 and 1 and banks 2 and 3. Each keeps one 256-bit
word per sampled set, holding seven entries and the set's access counter:

- bits [255:224]: the set's access counter, 32 bits
- entry k at bits [32k+31:32k]: valid [31], partial tag [30:16], stamp [15:0]

A sampler takes one sampled access every two cycles, reading the word in one cycle
and writing it back in the next. A sampled access that arrives while its sampler
is busy, or in the same cycle as another one that is taken, is dropped. The lower
bank of the pair wins a tie when both arrive at an idle sampler. A sampled access
reaches its sampler a fixed number of cycles after its lookup, the same for both
banks of a pair. A dropped access adds one to its set's drop count (3 bits,
saturating at 7) and to the sampler's dropped-sample counter.

The entries are kept in recency order, entry 0 the most recent. An accepted access
updates the word:

1. The counter becomes C = counter + 1 + the set's drop count, and the drop count
   is cleared.
2. If a valid entry k holds the partial tag, the reuse distance is
   d = (C - stamp) mod 65,536. For d from 1 to 16, histogram bin d - 1 counts one.
   Entry k is taken out. Otherwise entry 6 is taken out and no bin counts.
3. The entries in front of the one taken out move back one place, and entry 0
   becomes {1, partial tag, C[15:0]}.

Window. Every sampled access, accepted or dropped, counts toward the window, in
the order in which the accesses reach the samplers. The window ends in the cycle
in which its count reaches 65,536 or more. Accesses counted in that cycle belong to
it, so its total N is between 65,536 and 65,539. At the end of a window the
histogram bins and N are copied into the snapshot registers, the live histogram
and the count restart from 0, and the search runs on the snapshot. Accepted and
dropped accesses are counted in the same pipeline step as the accepted ones' bins,
so the snapshot holds exactly the bins of the accesses that its window counts.

Search. With N_i the snapshot's bin i - 1 (reuses at distance i), each candidate
distance p from 1 to 15 is scored by

    H(p) = N_1 + ... + N_p
    C(p) = 1 N_1 + 2 N_2 + ... + p N_p + (N - H(p)) (p + 4)
    E(p) = H(p) / C(p)

The chosen distance is the p with the largest E(p), the smallest p on a tie. E is
compared by cross products, so the result is exact. A search in which every H(p)
is 0 broadcasts nothing. The search takes at most 2,000 cycles, and the chosen
distance is broadcast to the four banks when it ends, if ``CTRL.search_en`` is 1.

After ``rst_core_n`` the distance in use is 4.

Registers
---------

The register block is an AXI4-Lite slave with 8-bit byte addresses and 32-bit
data, without PROT. Every address not listed reads 0 and ignores writes. Every
response is OKAY. Write strobes are ignored (whole-word writes). AW and W can
arrive in either order or together. One write and one read are accepted at a time.
A write lands at the ``axi_clk`` edge that takes the later of its AW and W. The
banks take up a distance changed by a ``CTRL`` or ``PD_OVERRIDE`` write two
``core_clk`` cycles after that edge, and an ``INJECT`` mask three cycles after it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``search_en``: broadcast each search result (the search runs and sets ``STATUS[11:8]`` either way); [1] ``pd_override_en``: use ``PD_OVERRIDE`` in place of the last broadcast distance
   * - 0x04
     - ``PD_OVERRIDE``
     - RW
     - 0x4
     - [3:0] distance used while ``pd_override_en`` is 1
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - [0] ``init_done``, [1] ``search_busy``, [7:4] distance in use by the banks, [11:8] last searched distance, 4 after ``rst_core_n`` and unchanged by a search in which every H(p) is 0
   * - 0x0C
     - ``INJECT``
     - WO
     - 
     - [3:0] bank mask: the next tag write that makes a line valid in each masked bank gets the wrong parity bit
   * - 0x10
     - ``DROPPED0``
     - RO
     - 0
     - sampled accesses dropped by sampler 0, 32 bits, wrapping
   * - 0x14
     - ``DROPPED1``
     - RO
     - 0
     - sampled accesses dropped by sampler 1
   * - 0x18
     - ``PARITY_ERRORS``
     - RO
     - 0
     - completed requests that found a tag parity error, over all banks, wrapping
   * - 0x1C
     - ``WINDOWS``
     - RO
     - 0
     - windows completed
   * - 0x20
     - ``WINDOW_TOTAL``
     - RO
     - 0
     - N of the last window
   * - 0x40 + 4i
     - ``HIST[i]``, i = 0 to 15
     - RO
     - 0
     - bin i of the last window's snapshot (reuses at distance i + 1), 17 bits

Bits outside the fields read 0, and ``INJECT`` reads 0. ``rst_core_n`` resets
every register. ``rst_axi_n`` resets ``CTRL`` and ``PD_OVERRIDE`` only. The
read-only counters are kept in ``core_clk`` logic, since their events last one
core cycle, and count up to 2 drops per sampler and 4 parity errors per cycle.
