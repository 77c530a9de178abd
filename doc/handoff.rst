Tillite-L1 hand-off
===================

Tillite-L1 goes to chip integration as one hard block, ``tillite_l1``, with the
bank partition ``l1_bank`` placed inside it four times (``u_bank0`` to
``u_bank3``). The package holds both levels, so that the chip team can stream,
check and time the block flat or with the partition as a macro. What the ports
do is given in the interface note, and the floorplan, clocking and budgets are
derived in the plan. Every figure below that a run gives names that run.

Delivered files
---------------

``make handoff`` builds the package in ``build/handoff/`` from the final
databases and GDS of both levels. It never starts a stage of either flow, and
it remakes the partition views only where ``make views`` finds them out of
date. The text views are written to ``handoff/`` in the repository, where they
are kept with the release, and copied into the package.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made from
   * - GDS, both levels
     - ``gds/l1_bank.gds.gz``, ``gds/tillite_l1.gds.gz``
     - ``build/l1_bank/final.gds`` and ``build/tillite_l1/final.gds``, compressed
   * - netlist without supply pins
     - ``netlist/l1_bank.v``, ``netlist/tillite_l1.v``
     - the final database, by ``write_verilog``
   * - netlist with ``VDD`` and ``VSS``
     - ``netlist/l1_bank.pg.v``, ``netlist/tillite_l1.pg.v``
     - the final database, by ``write_verilog -include_pwr_gnd``
   * - SPEF, SS, TT and FF
     - ``spef/l1_bank_SS.spef`` to ``spef/tillite_l1_FF.spef``
     - the final database, extracted with the kit's OpenRCX rules, one corner a session
   * - partition abstract
     - ``lef/l1_bank.lef``
     - ``build/views/l1_bank.lef`` (``make views``)
   * - partition timing views, SS, TT and FF
     - ``lib/l1_bank_SS.lib``, ``lib/l1_bank_TT.lib``, ``lib/l1_bank_FF.lib``
     - ``build/views`` (``make views``)
   * - constraints by mode
     - ``sdc/tillite_l1_func.sdc``, ``sdc/tillite_l1_shift.sdc``,
       ``sdc/l1_bank_func.sdc``, ``sdc/l1_bank_shift.sdc``,
       ``sdc/l1_bank_budget.tcl``
     - ``sdc/``
   * - pin order, feed points, budgets
     - ``text/``
     - ``handoff/``, generated from the layouts and the budget file
   * - notes
     - ``doc/handoff.rst``, ``doc/integration.rst``, ``doc/interface.rst``
     - ``doc/``
   * - checksums and sizes
     - ``manifest.txt``
     - ``handoff/manifest.txt``

The text views in ``handoff/`` are these:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pin_order.rst``
     - each edge's pin groups at both levels, the supply pins, the feed points
       and the reserved M6 tracks over each bank
   * - ``pin_order_tillite_l1.csv``, ``pin_order_l1_bank.csv``
     - every pin with its direction, edge, layer, centre and track index
   * - ``feed_points_tillite_l1.csv``
     - each feed pad of the top's drop analysis
   * - ``budgets.rst``, ``budgets_l1_bank.csv``
     - the partition's port budgets, the mean register clock arrival and the
       margins in flat timing
   * - ``manifest.txt``
     - SHA-256 and size of every file in the package

Notes on the views:

- The SRAM macros (``fakeram_256x128``, ``fakeram7_64x28``, ``fakeram7_64x256``)
  are empty cells in both GDS files, because the kit gives them no layout. The
  top's GDS holds the partition's own layout in place of its abstract.
- Both netlists leave out the cells without a signal pin (taps, fill and
  decaps). The top netlist instantiates ``l1_bank``, which the partition
  netlist defines.
- The kit's extraction rules hold one process corner, so the three SPEF files of
  a level carry the same parasitics and the corners differ by their Liberty.
- Each partition timing view is written by a session of its own from the
  routed partition, with its clock tree propagated and its parasitics extracted.
  The fakeram macros have only a typical view, at every corner.
- The package holds no abstract or timing model of ``tillite_l1`` itself. The
  block is timed from its netlist, SPEF and SDC, flat or with the partition's
  views.
- Every SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
  finds the register whose clock arrival is nearest the mean. A team that
  times the block without the sign-off installation needs that file, or must
  replace the reference pin with the measured mean arrival.

The package is built with these make variables, which name its inputs:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_BANK_ODB``, ``HANDOFF_TOP_ODB``
     - ``build/l1_bank/final.odb``, ``build/tillite_l1/final.odb``
   * - ``HANDOFF_BANK_GDS``, ``HANDOFF_TOP_GDS``
     - ``build/l1_bank/final.gds``, ``build/tillite_l1/final.gds``
   * - ``HANDOFF_VIEWS``
     - ``build/views``
   * - ``HANDOFF_ARRIVAL``
     - ``build/signoff_bank/report.json``, the partition's sign-off report
   * - ``HANDOFF_FLAT``
     - ``build/checks/flat_timing``, the folder that ``scripts/flat_timing``
       writes. Left empty, the margins are recorded as not measured
   * - ``HANDOFF_DIR``, ``HANDOFF_TEXT``
     - ``build/handoff``, ``handoff``

A missing input stops the build. So does a pin off its track, a feed point
off its strap, or a reserved track of the partition that its abstract does
not leave open.

Modes, corners and derates
--------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - functional (``*_func.sdc``)
     - ``core_clk`` 1,000 ps, and at the top ``axi_clk``, ``core_clk`` divided by 2,
       defined at ``u_clock_mux.u_mux/Y``
     - ``scan_mode`` 0 (top), ``scan_en`` 0
   * - scan shift (``*_shift.sdc``)
     - ``core_clk`` 10,000 ps, no divided clock
     - ``scan_mode`` 1 (top), ``scan_en`` 1

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty conditions
     - checked for
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - hold and clock slew
   * - FF
     - 0.77 V, 0 C
     - hold

Both levels use the same margins:

- 30 ps of setup and 10 ps of hold uncertainty on every clock.
- 5% derates on cell and net delays, early 0.95 and late 1.05.
- 10% derates both ways on the fakeram macros, which ship only a typical view.
- Input delays and output delays count from the mean clock arrival at the
  level's own registers.
- At the top every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
  carries 10 fF. The partition's drive and load come from its budget file.

Timing exceptions
-----------------

The delivered SDCs hold only these exceptions.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
     - what covers it
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - every SDC, by mode
     - selects the mode, which sets the clock mux, the reset source and the
       scan flops' data input
     - the other mode has its own SDC and is timed too. The sign-off
       equivalence check holds ``scan_en`` at 0, and ``scripts/scan_shift``
       shifts every chain on the final netlists
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_axi_n``
     - ``tillite_l1_func.sdc``
     - both pins are asynchronous and feed only the first stage of a two-flop
       synchronizer, so only the wire to that stage is bounded
     - the sign-off crossing check, configured with the synchronizer scheme for
       both pins, passed on top route 2 (runs/tillite_l1_route_2.rst, sign-off
       run)
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_axi_n``
     - ``tillite_l1_func.sdc``
     - the synchronizer takes any arrival
     - as above
   * - ``set_multicycle_path`` 2 for setup and 1 for hold, from the AXI inputs
       to ``axi_clk`` and from ``axi_clk`` to the AXI outputs
     - ``tillite_l1_func.sdc``
     - the master launches and samples only at edges that end a cycle with
       ``axi_aclken`` high, and those are exactly the ``axi_clk`` rising edges
     - ``formal/aclken_phase.sby`` proves the second half on the RTL of the
       reset sequencer (``scripts/aclken_phase``, run in CI with a planted
       late flag that it must reject). The first half is the master's rule in
       the interface note

The flow itself adds multicycle paths from ``scan_en`` (ten cycles for setup,
and five for the register block), so that the enable's tree is built and
repaired while its case analysis is lifted (``flow/lib/util.tcl``,
``flow/tillite_l1/flow.sdc``). They are not part of the delivered SDCs, in
which ``scan_en`` is held by case analysis.

What the chip must meet
-----------------------

Port budgets
~~~~~~~~~~~~

The outside figure is the share of the cycle that the logic and wires outside
the block may use, counted from the mean clock arrival at the block's
registers. Hold is checked from a zero outside delay. In top route 2 that mean
arrival was 620.5 ps at SS, 458.2 ps at TT and 364.6 ps at FF after the
``core_clk`` pin (runs/tillite_l1_route_2.rst, top report after the fill).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
   * - ``reqP_valid``, ``reqP_addr``, ``reqP_id``, ``reqP_op`` in, ``reqP_ready`` out
     - ``core_clk``
     - 450
   * - ``rspP_valid``, ``rspP_data``, ``rspP_id``, ``rspP_status`` out, ``rspP_ready`` in
     - ``core_clk``
     - 500
   * - ``miss_*`` and ``fill_*``, in and out
     - ``core_clk``
     - 550
   * - AXI4-Lite inputs and outputs
     - ``core_clk``, two cycles to and from ``axi_clk`` flops
     - 800
   * - ``axi_aclken`` out
     - ``core_clk``
     - 800
   * - ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 500
   * - ``rst_core_n``, ``rst_axi_n``
     - ``core_clk``
     - 0, with at most 1,000 ps from the pin to the first synchronizer stage
   * - every port, shift mode
     - ``core_clk`` (10,000 ps)
     - 2,000

The AXI4-Lite master runs on ``core_clk`` and changes and samples its signals
only at the end of a cycle in which ``axi_aclken`` is high (interface note,
clocks and resets), so its budget counts from the ``core_clk`` mean like every
other port's. Paths between the master and the register block's ``axi_clk``
flops have the 2,000 ps ``axi_clk`` cycle. The ``core_clk`` flags that gate the
ready and valid outputs have one ``core_clk`` cycle.

Clock, mux and resets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - in use
     - for test
   * - ``core_clk``
     - the only clock input, 1.0 GHz, one tree at each level
     - 100 MHz while the chains shift
   * - ``scan_mode``
     - 0
     - 1, so that the clock mux ``l1_clock_mux`` passes ``core_clk`` to the
       register block in place of the divided clock and both resets come
       straight from their pins
   * - ``scan_en``
     - 0
     - 1 while the chains shift
   * - ``rst_core_n``, ``rst_axi_n``
     - asynchronous, active low, each held low for at least 16 ``core_clk``
       cycles, two-flop synchronizers inside
     - held inactive while the chains shift

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

One M6 track in three over each bank is kept free of bank shapes, so that the
compute unit's register-file write-back bus can cross the block there. The
abstract leaves exactly those tracks open. The top's supply stripes take some
of them and the top's signal wires a few more. ``handoff/pin_order.rst``
lists, for each bank, the open tracks, the ones taken and the ones left free,
as read from the routed top. The crossing bus must keep to the free ones and
stay off M6 elsewhere over the banks.

Supply and drop
~~~~~~~~~~~~~~~

The supply pins are the top's M9 straps, ``VDD`` and ``VSS`` in turn, over the
whole height of the block. M8 and M9 carry only the supplies. The static drop
limit of 3% per rail is shared between the levels, because their drops add.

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

The top's analysis is fed only at the feed points of
``signoff/tillite_l1_feed_points.toml`` (``make feed_points``). They model the
parent grid's bumps as 16 um pads on the M9 straps, 50 um apart on each rail,
with ``VSS`` half a pitch off ``VDD``, and points 2 um apart along each pad.
The chip's grid must bring the supply to the M9 straps at those pads, which
``handoff/feed_points_tillite_l1.csv`` lists. The shares assume an ideal supply
there.

The partition's abstract writes each M5 supply strap as 25 abutting
rectangles of one strap pitch (5.8 um) rather than one. The metal is the same,
and so are the LVS and the routing. The drop analysis gives a block's current
to the centre of each rectangle of its supply pins, so with one rectangle a
strap a bank drew its whole 112 mW at 33 points halfway up its straps, next to
single vias, and the top read 72.6 mV there on route 3's layout. Drawn along
the strap, as the bank's rails draw it, the same layout reads 10.4 mV. A chip
that analyses the block hierarchically should feed the bank's current along its
straps in the same way, or use the bank's own drop map.

Scan chains
~~~~~~~~~~~

The block has eight chains, ``scan_in[c]`` to ``scan_out[c]``, shifted at
100 MHz on ``core_clk`` with ``scan_mode`` and ``scan_en`` at 1. Chain c runs
through top segment c and segment c of each bank, and both ends sit on the
south edge. The scan flops are ``SDFH``, which have only ``QN``, so the data
inverts at every stage, and shift patterns must carry that inversion. Clock
gates take ``scan_en`` as their test enable and are open while the chains
shift.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length
     - source
   * - ``tillite_l1``, whole chain
     - 8
     - 2,911 to 2,916 flops, chains 0, 1, 2, 4, 5 and 7 invert the pattern
     - ``scripts/scan_shift`` on run 26, with bank run 6
       (runs/tillite_l1_single_round_2.rst; top route 4's fourth ECO round
       gave the same lengths)
   * - ``l1_bank`` segment
     - 8
     - 460 flops (chain 0) and 461 (chains 1 to 7)
     - placement of ``l1_bank`` at ``RESP_QUEUE_DEPTH`` 5 (plan, scan chains)

The scan links from one bank straight to another (``u_bank0`` to
``u_bank2`` and so on) have no top buffer and run round a bank: at SS they
reach the next bank's ``scan_in`` with up to 990 ps of transition (top route
4, third ECO round; the fourth round leaves them as they are). Sign-off holds a bank pin to no slew limit, and the
shift at 100 MHz leaves them several nanoseconds, but the partition was
closed on its budget's input transition; a flat shift-mode analysis at the
chip level will show them.

Spare cells
~~~~~~~~~~~

Each level carries groups of spare gates for metal-only changes, placed by
``flow/lib/spare_cells.tcl`` at global placement. A group is one ``TIELOx1``
and one each of ``INVx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2xp5`` and ``AND2x2``, all LVT, with every input on the tie's
net and every output open. The spare cells number 1.3% of the placed logic
cells, about 1% once the tree and repairs have added theirs, and the groups are
spread evenly over the free sites of a 2 um grid clear of the macros, their
halos and the placement blockages. They are ``dont_touch``, so no repair moves
or removes them.

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - tie cell and its net
     - ``spare_N_tie``, ``spare_N_lo``
   * - gates
     - ``spare_N_invx2``, ``spare_N_bufx4``, ``spare_N_nand2x1``, ``spare_N_nor2x1``,
       ``spare_N_aoi22x1``, ``spare_N_oai22x1``, ``spare_N_xor2xp5``, ``spare_N_and2x2``

To use a gate in a metal-only change: take the group nearest the logic
being changed, lift ``dont_touch`` on the gate, move the inputs that the
change needs from ``spare_N_lo`` to the new nets and connect its output to the
new load. Only wires and vias change, and the base layers stay as delivered. No spare flop is
provided, because the tree builder stops on a ``dont_touch`` flop. Note that
bank run 4 and top route 2 were built before the spare cells and hold none.

Open items
----------

The sign-off state of each level is given in the README's targets table.
The package listed in ``handoff/manifest.txt`` was made from the layouts of
run 27: ``l1_bank`` of bank run 5, signed off in bank run 6 and its release
run, and ``tillite_l1`` of run 26, signed off under the constraints that
counted the AXI4-Lite ports from the ``axi_clk`` mean
(runs/tillite_l1_single_round_2.rst). Release 1.0 (``doc/release.rst``)
delivered the four-round top of top route 4, whose release run also passed.
No top built under the current constraints, which count the AXI4-Lite ports
from the ``core_clk`` mean, has been detail-routed or signed off;
``signoff/pending`` lists each top check that is open for that reason, with
its best figure. Open or listed for the receiving team:

- The bank-to-bank scan links above: up to 990 ps of transition at a
  bank's ``scan_in`` in the shift mode, as read on top route 4 (run 26's
  flow reads 22 bank pins over 320 ps at SS, the figure not taken); bank
  pins have no sign-off limit.
- The tightest margins of run 26's top at sign-off, AXI4-Lite ports counted
  from the ``axi_clk`` mean: output setup
  +4.4 ps at SS and output hold +3.5 ps at FF on ``axi_bvalid``, internal
  and shift-mode hold +6.7 ps at FF, port skew 46.0 ps of 50, clock pin
  slew 53.4 ps of 60 at TT, and the worst data slew 319.5 ps of 320 at
  ``place15610/A``.
- Flat timing across both levels: setup +4 ps at SS and hold +4 ps at FF
  (``scripts/flat_timing``, every loaded driver annotated).
- The SRAM macros have typical timing views only, so paths that touch them
  are estimates at SS and FF (sign-off's note).
- In ``scan_mode`` a read of a core_clk register at the full core rate
  returns stale data (interface note); AXI is defined only through
  ``axi_aclken`` in the functional mode.
- A full rebuild from a clean checkout takes longer than 5 hours (README,
  open items).
