# Tillite-L1

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit: four banks of 64
sets by 4 ways of 128 B lines, four request and four response ports, one miss and
one fill port to the L2, protection-distance replacement with a sampler and a
distance search, and an AXI4-Lite register block. It is built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as one hardened bank partition, `l1_bank`, placed
four times under the top level `tillite_l1`.

The design is **not signed off**. The partition `l1_bank` is signed off at its
own level: its whole sign-off run ends in SIGNOFF PASS at 53.0% utilization
and a 28,062 um2 outline (bank run 5). The top was laid out again from the
response data flow after its second route (top route 2), with a buffer at
every partition pin; the new layout reaches global route with no overflow and
no miss in the flow's own repair (top route 3), and its detailed route is the
next result. The last sign-off run of the top is that of top route 2, which
missed routing, LVS, DRC, slack, electrical, clocks and IR. The status of each
target is below.

![tillite_l1 at global route](runs/pictures/tillite_l1_grt_3.png)

## Targets and results

Figures come from the runs named in the last column (runs/index.rst lists
every run). Bank run 5 is the fifth whole sign-off run of `l1_bank`, made with
the flow and RTL of commit 06122be. Top route 2 (runs/tillite_l1_route_2.rst)
was made on the RTL of commit ce40c78 with the flow of commits 2317bf1 to
05424cb and signed off with the configuration of commit 8bb0a2a. Top route 3
(runs/tillite_l1_route_3.rst) is the new floorplan, on the RTL and flow of
commit 4dce35c, so far to global route.

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank from each port, on RTL and on the final netlists of both levels together | bench `test=latency` under signoff (commit 4dce35c); `scripts/handoff/latency_gates` on top route 2 with bank run 4 | met |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff (commit 4dce35c) | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +18.4 ps | bank run 5 | met |
| hold at FF, partition | +7.7 ps | bank run 5 | met |
| 1.0 GHz at SS, top | -14.9 ps (top route 2, sign-off); 0 ps in the flow's repair and -99.4 ps on one path in the stage report at global route (top route 3) | top routes 2 and 3 | open |
| hold at FF, top | -53.8 ps at FF, -363 ps at SS in the shift mode (top route 2, sign-off); -26.0 ps at FF on the L2 inputs at global route (top route 3) | top routes 2 and 3 | open |
| flat timing across both levels | setup -178 ps at SS, hold -50 ps at FF; 515 drivers without parasitics | `scripts/flat_timing`, top route 2 with bank run 4 | open |
| scan shift through every chain on the final netlists | top: 8 chains of 2,909 to 2,916 flops, clean; partition: 8 chains, clean | `scripts/scan_shift`, top route 2, bank run 4 | met on top route 2 |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, RTL and both synthesized netlists | `scripts/reset_xcheck` | met |
| partition utilization 53% | 53.0% routed, spare cells counted | bank run 5 | met |
| plain channels at most 12 um | 11.544 um and 11.520 um | top floorplan, top route 3 | met |
| SLVT at most 35% of cells at each level | 4.4% bank (bank run 5), 12.7% top (top route 2) | flow report, `scripts/vt_share` | met |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.62% (VSS), 0.60% (VDD); top VDD 16.2% at one channel cell, VSS not analysed | bank run 5, top route 2 | partition met, top open |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 28,164 top synthesized; 19,845 a partition routed, 44,634 top at global route | flow synthesis, bank run 5, top route 3 | recorded, not padded |
| DRC and LVS, partition | pass | bank run 5 | met |
| DRC and LVS, top | LVS: 9 shorts; DRC: 697 M6 maximum-width items on the M5 to M8 via stacks of the top's grid; routing check 148 items | top route 2, sign-off | open |
| both levels sign off flat | bank SIGNOFF PASS, recorded in `runs/signoff.csv`; top not passing | bank run 5, top route 2 | partition met, top open |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top's detailed route on the new floorplan (top route 3) has not ended
  yet. Top route 2, the last routed top, was held to twelve router passes and
  left 144 markers over a stack of multiplexer cells in the old south strip;
  the new floorplan derives the strip's height from the wires through its
  middle, moves the sampler macros, search and registers into an east column,
  selects each bank column on its own in the crossbar and holds only the port
  registers in the port regions. At global route it has no overflow and uses
  12.65% of the routing resources (21.31% on the old floorplan).
- Timing at the top's global route: the flow's repair reads no miss at SS,
  while the stage report reads -99.4 ps on one path, the AND of the four banks'
  init flags from `u_bank3` into the far request port's accept flop (about
  500 um), and -20.1 ps on requests into `u_bank3`. Hold at FF reads -26.0 ps
  on the L2 inputs into their first flops. Hold is now repaired in the shift
  mode too, at FF and SS. The routed figures and the SLVT stage's result
  follow the route.
- Clock pin slew at TT reads 118.7 ps at global route against the 60 ps limit
  (114.5 ps on top route 2); it was not mended by the smaller leaves.
- Electrical, IR, DRC and LVS of the top are known only from top route 2:
  600 pins over the slew limit (the partition pins now have their own
  buffers), VDD drop 16.2% at one channel cell with VSS not analysed (rows,
  grid stacks and feed points have been mended since), 697 M6 width items on
  the grid's stacks (now kept to six cut rows), 9 LVS shorts in the router's
  window.
- Flat timing across both levels: setup -178 ps at SS and 515 drivers without
  parasitics on top route 2. The partition now states its drive and load in
  one budget file, and the top buffers every partition pin to meet it; not yet
  measured flat.
- `runs/signoff.csv` holds the partition's row; the top's is written from its
  first passing whole run.
- The top is 28,164 cells at synthesis against the requirements' 15,000,
  because the landing buffers, output buffers and fill bus that the plan fixes
  hold about 6,200 flops. The partition is 15,598 against 20,000 at the chosen
  `RESP_QUEUE_DEPTH` of 5. Neither is padded or cut.
- The locked limits set `cells` to 40,000 for the partition and 30,000 for the
  top, twice the requirements' size estimates; they are kept as locked.
- Mutants that survive the benches: the AND of the banks' init flags stuck at
  1 and the clock mux's test select stuck at 0 at the top, and five in the
  bank's RTL (resets in `lookup_init` and `fill_allocate`, a sample tag bit,
  two protection update enables). They pass the mutant check's bars and have
  no test of their own yet.

## RTL freeze

The RTL is frozen at commit ce40c78. Later RTL changes need a reason from a
report, a review finding or a failing test, named in their commit. One such
change follows top route 2's setup miss on the response ready inputs: no port
input reaches a clock-gate enable any more. The response and miss output
buffers (`l1_output_buffer`) are written and read by pointer, and the request
and fill input buffers load a free entry without waiting for the valid. The
synthesized top has 28,164 logic cells and 8,570 flops against 28,210 and
8,560 at freeze. A second change follows design-review finding C1: the
response crossbar selects each bank column on its own, as kept nets, so that
one response bus per port crosses the middle of the south strip. Both are in
top route 3. Measured areas at freeze:

| level | standard cells (um2) | taps (um2) | macros (um2) | utilization | source |
|---|---|---|---|---|---|
| `l1_bank` | 2,915 | 109 (3,723 taps) | 11,587 | 55.3% | bank run 3 |
| `tillite_l1` | 6,244 | 266 (9,129 taps) | 110,410 with the four banks | 76.2% with the banks | top placement 2 |

The partition outline was then 191.472 x 140.096 um and the top die 429.888 x
358.208 um. Since bank run 5 the partition is 191.472 x 146.560 um, sized for
its routed cell area at 53%, and the top die is 470.016 x 391.680 um.

## Layout

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file (`rtl/bank/`, `rtl/top/`, wrappers in `rtl/lib/`) |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench, reference model, L2 and AXI models |
| `model/` | Murphi models of the bank protocol and pipeline (`make model`) |
| `sdc/` | constraints by level and mode, and the partition's port budget (`sdc/l1_bank_budget.tcl`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and per-block setup, floorplan, power grid, clock and ECO files |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/` | the project's own checks (reset four-state run, Vt share, latency figures, scan shift, flat timing, floorplan), a placement density report, and the hand-off generators (`scripts/handoff/`: pin order, budget table, netlists, SPEF, manifest, gate-level latency run and table) |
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
sign-off. `make handoff` builds the hand-off package from the final databases
(netlists, SPEF per corner, the partition's LEF and Liberty views, GDS, pin
order, budget table, manifest) and `make latency_table` the hit-latency table
from the RTL bench and a gate-level run of both levels. `make model` runs the
protocol models (outside CI).

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
and rumur (Debian package) for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
