Tillite-L1 design review
========================

The plan was reviewed by readers who had only the requirements and the plan, and
who worked concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading added S1 and S2. Each finding below
gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. The result column gives the outcome of the named test or run on the design as committed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - serious
     - The AXI ports were timed against an internal ``axi_clk`` that no port
       carried. After a core reset the master could not tell which core edge was
       an ``axi_clk`` edge, so a master on the wrong phase counted a handshake twice.
     - ``axi_aclken`` leaves from a flop, high in the core cycle that ends on an
       ``axi_clk`` rising edge. The master runs on ``core_clk`` with it as enable.
     - bench AXI master driven only by ``axi_aclken`` in every functional run (``test=reset`` checks its alternation after each reset, and then handshakes at every ``core_clk`` edge in ``scan_mode``, where the clock mux gives the register block ``core_clk``); SDC times ``axi_*`` against ``axi_clk``
     - passes in every bench run

   * - R2
     - serious
     - With the divider held in reset and only synchronous resets, the register
       block saw no clock edge during reset, so from a random start ``axi_bvalid``
       or ``axi_rvalid`` stayed high through reset and after it.
     - A reset sequencer on ``core_clk`` releases the divider first and holds the
       register block in reset for 8 more core cycles. A ``core_clk`` flag holds
       the AXI ready and valid outputs low meanwhile.
     - ``scripts/reset_xcheck`` (four-state, RTL and netlists); bench ``test=reset``: resets in each core cycle of an AXI read and write, first-cycle accesses
     - both pass

   * - R3
     - serious
     - Response-queue slots reserved from cycle 1 and for every outstanding fill
       held four slots at one hit per cycle, so depth 3 gave 96 B per cycle and
       four misses stopped every hit in the bank.
     - A slot is reserved at issue in cycle 2, for a request or for the fill beat
       that carries the requested sector, and freed when the entry leaves.
     - bench ``test=workload`` (``hit_bytes_per_cycle``) and ``test=fill_stream`` (16 misses held during hit streams)
     - 128 B per cycle; passes

   * - R4
     - serious
     - A landing buffer whose ready was registered again at the bank pin formed a
       two-flop loop, so a 2-entry buffer lost a response under back-pressure or
       held a bank to 2 responses in 3 cycles.
     - Credit handoff: 3 landing entries per bank, 3 credits in the bank. Every
       credit loop is sized from its own flop count.
     - bench ``test=workload`` and ``test=stall`` (each port held not ready for 3,000 and 700 cycles)
     - both pass

   * - R5
     - serious
     - A fill beat wrote the response queue and the protection flops on arrival,
       in the same cycle as the lookup ahead of it, so one of the two writes was
       lost.
     - Each beat takes an issue slot in cycle 2 and writes in cycle 3 like a
       request. Beat 0 reads the protection values with the cycle-3 write
       forwarded.
     - pipeline model (no two writers, beat-0 hold mutants); bench ``test=fill_stream`` hits around every beat and the lookup-ahead probe
     - model and run pass

   * - R6
     - serious
     - Drop and parity counters and the snapshot strobe sat on ``axi_clk`` while
       their events last one core cycle, so about half the events were lost.
     - Counters and snapshot are ``core_clk`` logic. The register block only reads
       them.
     - bench ``test=directed`` (four parity errors in one cycle) and ``test=sampler_full`` (drop counters at full load)
     - both pass

   * - R7
     - serious
     - After a core reset alone, an L2 that was not reset delivered a fill for a
       miss sent before the reset, and the reused MSHR took another line's data.
     - The L2 resets its miss and fill state with ``rst_core_n`` (interface rule).
     - bench ``test=reset``: core reset with misses outstanding, then new misses
     - passes

   * - R8
     - serious
     - Dropped samples did not advance the set's access counter, so distances
       shrank with load, and a window of accepted samples doubled under load.
     - The window counts accepted and dropped samples. Each sampled set keeps a
       saturating drop count that is added at its next accepted sample.
     - bench ``test=sampler_light`` and ``test=sampler_full``: the same reuse pattern chooses the same distance
     - both pass (distance 2)

   * - R9
     - serious
     - Partition origins and mirrored edges off the top's M5 and M6 track grids
       left the reserved M6 tracks and the edge pins unusable by the top router.
     - Every copy's origin and mirrored edge lie on the top's M5 and M6 grids,
       derived from the track offsets in the floorplan script.
     - top floorplan script stops on a bank pin or reserved M6 track off the top's tracks; ``scripts/check_floorplan.tcl``
     - passes at the first top floorplan; the top's global route has no overflow on any layer (top route 1)

   * - R10
     - minor
     - A 10 um north strip left the fill and miss buses about three quarters of
       its tracks after derates.
     - North strip 16 um tall.
     - top global route congestion over the north strip
     - no overflow over the north strip or anywhere else, M2 to M7 at 10 to 33% usage (top route 1)

   * - R11
     - minor
     - The top's buffers and crossbars point nearer 19,000 cells than 15,000.
     - No change to the function. The first synthesis count is recorded.
     - first synthesis cell counts
     - top 31,217 logic cells, recorded in the plan

   * - S1
     - serious
     - In the top's drop analysis each bank is an abstract. If no current is
       drawn at its supply pins, the top's grid carries only the sampler macros
       (12 mW) while the four banks draw several hundred mW, so both levels can
       pass their shares while the real M7 to M9 drop is far higher.
     - The top's analysis draws each bank's own measured power (macros, cells and
       clock) at its M5 supply pins, and fails when a bank has none.
     - top sign-off run, ``ir`` with each bank's own power at its pins
     - not yet run

   * - S2
     - serious
     - A second load of a line in flight reached cycle 3 while its MSHR was live.
       If the pass aged the set and sent a sample before being replayed, two
       accesses aged the set three times and the histogram gained a false reuse
       at distance 1, while every returned data stayed right.
     - A replayed pass has no side effect of any kind. Only the final pass is an
       access.
     - pipeline model invariant and mutant ``model_pipeline_replay_ages``; bench ``test=directed`` protocol cases
     - model catches the mutant; run passes

Review of the first full pass
-----------------------------

The first routed top (top route 2) and the partition's fourth whole run were
read against the requirements in the same way. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - C1
     - serious
     - The 54 um south strip held the landing buffers, both crossbars, the
       output stages, the sampler macros, the search and the registers. About
       2,100 response wires crossed its middle against about 970 free tracks,
       and 100 OA222 cells of the response multiplexer were stacked at the edge
       of the region ``port_0``. Top route 2 was held to twelve passes and left
       144 markers, 127 of them over that stack.
     - The strip's height is derived from the wires through its middle (four
       266-bit responses and four 50-bit requests at 18 free tracks per um,
       71 um). The crossbar selects each bank column on its own, as kept nets,
       so one bus per port crosses the middle. The sampler macros, the search
       and the register block stand in an east column beside the banks, with
       the AXI pins. The port pins and regions follow the banks' span, and the
       port regions hold only their registers.
     - global-route congestion map and overflow; detailed route to 0 markers
     - top route 3: no overflow at global route, 12.65% of resources (21.31%
       before); detailed route ends at 0 markers
   * - C2
     - serious
     - The partition was closed with a BUFx4 on each input and 10 fF on each
       output, while the top's nets over a bank arrived unbuffered with 555 to
       681 ps of slew. Flat timing read -178 ps at SS with both levels passing
       on their own.
     - One budget file (``sdc/l1_bank_budget.tcl``) sets the partition's drive,
       load and times. The top puts a buffer beside every partition pin and a
       repeater in the channel on every net that runs over both bank rows.
     - ``scripts/flat_timing`` at SS setup and FF hold with every loaded driver annotated
     - top route 3: +0.8 ps at SS and -13 ps at FF, once the port delays count
       from the top's own register mean and the scan links are held at 0 as in
       the functional sign-off (-76 ps and -7 ps before); every driver with a
       load annotated, 1,674 drivers of nets that reach no other pin counted
       apart (-178 ps, -50 ps and 515 drivers on top route 2). Top route 4 with
       bank run 6: setup -2.0 ps at SS into a landing slot's clock-gate enable,
       hold +2 ps at FF; fails. Its third ECO round (second try): -115 ps on
       the top's own setup miss and -9.8 to -12.9 ps into landing clock-gate
       enables from ``u_bank2``, hold +3 ps at FF; fails. Its third try: setup +5 ps at SS, hold +3 ps
       at FF, every loaded driver annotated; passes (runs/tillite_l1_eco_3.rst).
       Its fourth round: setup +5 ps at SS, hold +3 ps at FF; passes
       (runs/tillite_l1_eco_4.rst)
   * - C3
     - serious
     - 53.1% at floorplan became 55.4% routed after scan swap, tree, repair and
       ECO cells.
     - The outline is sized for the routed cell area of the fourth run plus the
       spare cells, 191.472 x 146.560 um.
     - die-area goal in the whole partition run; utilization on the routed partition
     - bank run 5: SIGNOFF PASS, 28,062 um2, 53.0% routed
   * - C4
     - serious
     - ``rspP_ready`` reached the output stages' clock-gate enables through
       logic and missed setup by 14.9 ps at SS.
     - The output stages write at a pointer on the arbiter's push and read
       through a mux at a pointer, so no port input reaches a gate enable.
     - bench (latency, workload, stall tests); setup on those endpoints
     - bench passes, 6 cycles to every bank, 128 B per cycle; no port input
       reaches a gate enable in the synthesized top
   * - C5
     - serious
     - Hold was repaired in the functional mode only: -53.8 ps at FF and -363 ps
       in the shift mode.
     - The scan-mode clock input and the sampler taps are hung on the tree at
       their targets, and hold is repaired in the shift mode at FF and SS in
       stages of their own before the last functional session at SS.
     - sign-off slack in both modes at every corner
     - top route 3: setup passes everywhere; hold -12.9 ps at FF and -14.2 ps
       at FF in the shift mode on a few input paths, not repaired after the
       detailed route. Top route 4 repairs hold after the detailed route in
       both modes at FF, balances the port registers' clocks at SS and moves a
       late port register beside its clock: hold +2.4 ps at FF, -0.9 ps in the
       shift mode on 3 endpoints, port skew 45.7 ps against 50
       (runs/tillite_l1_route_4.rst). The shift-mode miss came from the kit's
       clock-gate ``when`` condition, which moved the flow's port-delay
       reference pin away from sign-off's; the third ECO round reads the
       gates as sign-off does: hold +2.6 ps at FF and +6.6 ps in the shift
       mode on its second try; on its third, setup and hold pass in both
       modes at every corner (runs/tillite_l1_eco_3.rst). After the fourth
       round: hold +2.7 ps at FF and +6.6 ps in the shift mode, every check
       of the whole sign-off run passes (runs/tillite_l1_eco_4.rst)
   * - C6
     - serious
     - The top's detailed route was ended by a pass limit.
     - The limit is removed.
     - the route log ending at 0 markers, its time recorded
     - top route 3: 0 markers after 1 h 44 min
   * - C7
     - serious
     - VDD read 16.2% at one channel cell and VSS was not analysed.
     - Rows are cut a row further from the macros, the M5 to M8 stacks are kept
       to six rows and the feed points to their straps; each bank draws its own
       run's power at its pins.
     - top ``ir`` check on both rails; the 3% per rail target with the
       partition's share
     - top route 3: both rails analysed, the banks' power drawn at their pins;
       VDD 10.4%, VSS 9.7% at the banks; fails. The analysis put each bank's
       current at the centre of each of its 33 strap rectangles, beside single
       vias. With the straps written as 25 segments each, top route 4's
       sign-off reads 1.48% on VDD and 1.65% on VSS and passes; with the
       partition's 0.60% and 0.62%, 2.08% and 2.27% per rail against 3%
