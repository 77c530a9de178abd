l1_bank fifth sign-off run
==========================

The fourth run's outline had been sized for the cell area of the first
synthesis (2,440 um2 with scan flops and taps) at 53%, and the routed
partition held 3,052 um2 of cells and taps, 55.4% of its core. The outline is
now sized for that routed figure plus about 30 um2 of spare cells, which gives
191.472 x 146.560 um (28,062 um2, inside the die-area goal of 27,500 to
28,600 um2). The width is unchanged, so the pins and the reserved M6 tracks
keep their x positions; the die grew 6.464 um in height.

The partition SDCs now read their drive, load and port times from one file,
``sdc/l1_bank_budget.tcl``: each input is driven by the top's BUFx4 pin buffer
with 150 ps at its own input, and each output sees 12 fF, the load of the
top's pin buffer with its wire. The sign-off port entry follows it. Spare-cell
groups (eight gates on a tie cell, 23 groups, 207 cells) are placed after
global placement. The first whole run on this database failed ``grid``::

    fail pins: 414 supply pins are on no net of their kind (global_connect ties
    cells that were added late): spare_3_oai22x1/VDD, spare_3_oai22x1/VSS, ...

because global_connect passes over a dont_touch instance. The spare-cell
script now joins the supplies itself before it marks the cells, and the
partition was built again from global placement, with the same timing to the
picosecond. The whole run with ``--record`` on that database::

    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - die (um)
     - 191.472 x 140.096
     - 191.472 x 146.560
   * - die area (um2)
     - 26,824
     - 28,062
   * - utilization, routed
     - 55.4%
     - 53.0%
   * - setup slack at SS (ps)
     - +6.9
     - +18.4
   * - hold slack at FF (ps)
     - +6.5
     - +7.7
   * - clock slew at TT / skew (ps)
     - 33.9 / 56
     - 27.9 / 72
   * - IR drop, VSS
     - 0.62%
     - 0.62%
   * - cell area (um2, sign-off)
     - 2,942
     - 2,968
   * - power
     - 111.6 mW
     - 111.7 mW

.. image:: pictures/l1_bank_final_5.png

The flow's final report reads 53.0% utilization with the spare cells counted,
4.4% SLVT, and no router marker. The routed stage read -10.4 ps at SS and
-13.2 ps of hold at FF before the ECO stage, which ended at +18.4 ps and
+7.7 ps. Paths into the tag and data macros rest on their typical-only views,
so those figures are estimates. The deck ran on 60 of the die's 300 windows.
Mutant survivors in the bank RTL (reset stuck at 1 in ``lookup_init`` and
``fill_allocate``, ``smp_tag[5]`` stuck at 1, two protection update bits) are
listed by the mutants check and were not given new tests in this run.
