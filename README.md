# Tillite-L1

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit: four banks of 64
sets by 4 ways of 128 B lines, four request and four response ports, one miss and
one fill port to the L2, protection-distance replacement with a sampler and a
distance search, and an AXI4-Lite register block. It is built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as one hardened bank partition, `l1_bank`, placed
four times under the top level `tillite_l1`.

![tillite_l1 placement](runs/pictures/tillite_l1_place_2.png)

The design is **not signed off**. The partition `l1_bank` is signed off at its
own level: its whole sign-off run ends in SIGNOFF PASS (bank run 4). The top is
placed, its clock tree built in regions and globally routed; its detailed route
was slow to converge and was stopped at 153 router markers after pass 21 (top
route 1); the flow now stitches the top's scan chains along the clock leaves,
which halves the hold cells in the crowded band, and the top's second route
is under way (33,842 markers after its first pass against 39,657, top route
2). Its GDS and whole sign-off run are the open work. The status of each target is below.

## Targets and results

Figures come from the runs named in the last column, made on the RTL of commit
ce40c78 with the flow of commit 5f11c39, the top's detailed route with that of
commit 5dea849 (runs/index.rst lists every run). The flow of commit 2317bf1
stitches the top's scan chains along the clock leaves; the top has not yet been
routed to the end with it (top route 2 is under way). "Bank
run 4" is the fourth whole sign-off run of `l1_bank`; "top placement 2" is the
top's placement after the RTL path fixes, and "top route 1" its first route.

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank from each port | bench `test=latency` under signoff | met |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +6.9 ps | bank run 4 | met |
| hold at FF, partition | +6.5 ps | bank run 4 | met |
| 1.0 GHz at SS, top | -16.4 ps in the global route's repair and -20.2 ps on the estimate after it (global-route parasitics), -6.6 ps at placement with ideal clocks | top route 2, top placement 2 | open: detailed route not finished |
| hold at FF, top | +9.7 ps after the FF hold repair (placement estimates); +3.8 ps at SS at global route | top route 2 | open: not routed |
| flat timing across both levels | not run | | open: the top is not routed |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, RTL and both synthesized netlists | `scripts/reset_xcheck` | met |
| partition utilization 53% | 53.1% at floorplan, 55.4% routed | bank run 4 | open: 2.3 points over after the tree, repair and ECO |
| plain channels at most 12 um | 8.04 um and 8.00 um | top floorplan | met |
| SLVT at most 35% of cells at each level | 4.2% bank, 7.1% top | `scripts/vt_share`, placements | met |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.62% (VSS), 0.60% (VDD); top not analysed | bank run 4 | partition met, top open |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 28,210 top synthesized (90,602); 19,531 and 32,978 placed | flow synthesis, bank run 4, top placement 2 | recorded, not padded |
| DRC and LVS, partition | pass | bank runs 2 to 4 | met |
| DRC and LVS, top | not run | | open |
| both levels sign off flat | bank SIGNOFF PASS, recorded in `runs/signoff.csv`; top not run whole | bank run 4 | partition met, top open |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The partition's utilization is 55.4% after routing against 53%. The outline was
  sized for 53% at floorplan, and the tree, repair, scan swap and ECO hold cells
  added 2.3 points.
- The top is not routed. Its clock tree is built in regions and its global
  route has no overflow, but its detailed route has a long tail (39,657
  router markers after the first pass, 436 after the thirteenth, 217 after
  the seventeenth, 153 after the twenty-second, at 20 to 25 minutes a late
  pass; it was stopped there, top route 1). The densest windows lie in the south strip just
  under the lower banks, where 9,238 hold buffers, all BUFx2, are up to 27% of
  the cell area: 4,807 on scan inputs and 2,143 behind input ports. The
  resizer's buffer pruning keeps the delay cells out of the hold repair; a
  trial without it cut the hold cells to 7,407 at global route, but the
  band grew denser and the resizer then crashed in its threshold swaps.
  3,196 of the 3,201 hold chains on scan inputs joined flops on different
  clock leaves, since the chains were stitched before the tree. The tree
  session now stitches them again along its leaves: taken to global route in
  a scratch folder, that halved the hold cells (4,896), left 407 on scan
  inputs, thinned the band under the banks to 0.55 and ended at -16.4 ps
  with no overflow (top route 1, scan chains along the clock leaves). The
  top is therefore taken again from global placement. Its
  sign-off run, flat timing across both levels, the scan shift simulation
  through the top's chains and the top's IR drop have therefore not run. The
  partition's own chains shift clean on its final netlist.
- The top's routed layout has two scripted ECO stages, not yet run on the top:
  SLVT swaps on the failing setup paths, which move no wire (`make top_vt`, on
  the way to the fill; on the partition's routed database it took setup from
  -19.6 to +6.6 ps), and a repair with a new route of the changed nets for
  hold misses (`make top_eco`).
- `runs/signoff.csv` holds the partition's row; the top's is written from its
  first passing whole run.
- The top is 28,210 cells at synthesis against the requirements' 15,000, because
  the landing buffers, output buffers and fill bus that the plan fixes hold about
  6,200 flops. The partition is 15,598 against 20,000 at the chosen
  `RESP_QUEUE_DEPTH` of 5. Neither is padded or cut.
- The locked limits set `cells` to 40,000 for the partition and 30,000 for the
  top, twice the requirements' size estimates; they are kept as locked.

## RTL freeze

The RTL is frozen at commit ce40c78. Later RTL changes need a reason from a
report, a review finding or a failing test, named in their commit. Measured
areas at freeze:

| level | standard cells (um2) | taps (um2) | macros (um2) | utilization | source |
|---|---|---|---|---|---|
| `l1_bank` | 2,915 | 109 (3,723 taps) | 11,587 | 55.3% | bank run 3 |
| `tillite_l1` | 6,244 | 266 (9,129 taps) | 110,410 with the four banks | 76.2% with the banks | top placement 2 |

The partition outline is 191.472 x 140.096 um, the top die 429.888 x 358.208 um.

## Layout

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file (`rtl/bank/`, `rtl/top/`, wrappers in `rtl/lib/`) |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench, reference model, L2 and AXI models |
| `model/` | Murphi models of the bank protocol and pipeline (`make model`) |
| `sdc/` | constraints by level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and per-block setup, floorplan, power grid, clock and ECO files |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/` | the project's own checks (reset four-state run, Vt share, latency figures, scan shift, flat timing, floorplan) and a placement density report |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, models note, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that each own check must reject |

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It checks the lock, runs the bench, design rules and mutants of both levels,
takes `l1_bank` through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on both levels, the floorplan and scan target check and the
own checks' bad inputs. `make signoff` rebuilds every level and runs the whole
sign-off. `make model` runs the protocol models (outside CI).

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
and rumur (Debian package) for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
