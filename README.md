# Tillite-L1

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit: four banks of 64
sets by 4 ways of 128 B lines, four request and four response ports, one miss and
one fill port to the L2, protection-distance replacement with a sampler and a
distance search, and an AXI4-Lite register block. It is built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as one hardened bank partition, `l1_bank`, placed
four times under the top level `tillite_l1`.

The design is **not signed off**. The partition `l1_bank` is signed off at its
own level: its whole sign-off run ends in SIGNOFF PASS (bank run 4). The top
has a routed database and a GDS (top route 2): its detailed route was held
to twelve router passes and left 144 markers, 127 of them in one 2 by 7 um
window; its whole sign-off run, in three parts, passes placement, macros,
grid, power, corners, parasitics, sdc, constrained, exceptions, levels and
every logic check, and misses routing, LVS, DRC, slack, electrical, clocks and
IR. The scan shift through the top's eight chains passes; flat timing
misses. The status of each target is below.

![tillite_l1 routed](runs/pictures/tillite_l1_final_route2.png)

## Targets and results

Figures come from the runs named in the last column, made on the RTL of commit
ce40c78. Bank run 4 used the flow of commit 5f11c39. Top route 2 was placed,
clocked and globally routed with the flow of commit 2317bf1, routed in detail
with that of commit 4b1568a, and taken through the SLVT stage, fill and GDS
with that of commit 05424cb; its sign-off run used the configuration of
commit 8bb0a2a (runs/index.rst lists every run). "Bank run 4" is the fourth
whole sign-off run of `l1_bank`; "top route 2" is the top's second route
(runs/tillite_l1_route_2.rst).

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank from each port | bench `test=latency` under signoff | met |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +6.9 ps | bank run 4 | met |
| hold at FF, partition | +6.5 ps | bank run 4 | met |
| 1.0 GHz at SS, top | -14.9 ps (6 endpoints: rsp*_ready into the output stages' clock-gate enables) | top route 2, sign-off | open |
| hold at FF, top | -53.8 ps (163 endpoints); -25.6 ps at SS; -363 ps at SS in the shift mode | top route 2, sign-off | open |
| flat timing across both levels | setup -178 ps at SS, hold -50 ps at FF; 515 drivers without parasitics | `scripts/flat_timing`, top route 2 with bank run 4 | open |
| scan shift through every chain on the final netlists | top: 8 chains of 2,909 to 2,916 flops, clean; partition: 8 chains, clean | `scripts/scan_shift`, top route 2, bank run 4 | met |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, RTL and both synthesized netlists | `scripts/reset_xcheck` | met |
| partition utilization 53% | 53.1% at floorplan, 55.4% routed | bank run 4 | open: 2.3 points over after the tree, repair and ECO |
| plain channels at most 12 um | 8.04 um and 8.00 um | top floorplan | met |
| SLVT at most 35% of cells at each level | 4.3% bank, 12.7% top (5,074 of 40,086 cells) on the final netlists | `scripts/vt_share`, bank run 4, top route 2 | met |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.62% (VSS), 0.60% (VDD); top VDD 16.2% at one channel cell, VSS not analysed | bank run 4, top route 2 | partition met, top open |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 28,210 top synthesized (90,602); 19,531 and 32,978 placed | flow synthesis, bank run 4, top placement 2 | recorded, not padded |
| DRC and LVS, partition | pass | bank runs 2 to 4 | met |
| DRC and LVS, top | LVS: 9 shorts; DRC: 697 M6 maximum-width items on the M5 to M8 via stacks of the top's grid, 3 in the router's window; routing check 148 items | top route 2, sign-off | open |
| both levels sign off flat | bank SIGNOFF PASS, recorded in `runs/signoff.csv`; top whole run in three parts, not passing | bank run 4, top route 2 | partition met, top open |

## Open items

The flow after top route 2 mends several of its misses (rows and grid by the
banks, feed points, scan port buffers, scan_mode repeaters, the sampler
taps, the scan-mode clock and the clock leaves). Taken to global route with
the flow of commit 67512d7 it ends with no overflow, WNS -6.5 ps after the
repair, hold -6.0 ps at SS and 3 clock pins over the TT slew limit; it has
not been routed in detail (runs/tillite_l1_route_2.rst, last sections).

Every miss stands in `signoff/pending` with its figure. The main ones:

- The partition's utilization is 55.4% after routing against 53%. The outline was
  sized for 53% at floorplan, and the tree, repair, scan swap and ECO hold cells
  added 2.3 points.
- The top's detailed route does not end within a working session: at 12
  threads its late passes use two cores or fewer. It is held to passes 0 to
  11 (2 h 44 min), which left 144 markers (top route 2). 127 of them lie over
  a stack of 100 OA222x2 cells that the region `port_0` takes in as gates in
  front of its registers and that the placer pushes against the region's
  east edge; 16 are M6 spacings along the banks' east edges. Two region
  trials (taller regions for ports 2 and 3; one level of gates instead of
  three) removed the stack but moved the crowding within the south strip
  between x = 215 and 330 um and cost hold at SS; neither is in the flow.
  That part of the strip holds more logic than its rows carry at the density
  the router clears.
- Timing on the routed top: setup -14.9 ps at SS on the response ready
  inputs into the output stages' clock gates, a path that the RTL after the
  freeze no longer has; hold -53.8 ps at FF on 163
  endpoints (the sampler macros' data inputs: sampler 1's tap was hung on a
  region tree that the trim then delayed, so it was clocked about 100 ps
  after its registers; the flow now hangs the taps after the trims, not yet
  routed; `miss_ready` and `fill_valid` into their
  first flops; the miss output queue), where the FF repair after the tree
  had left +9.7 ps on placement estimates; and -363 ps at SS in the shift
  mode on AXI inputs into registers that scan mode clocks from core_clk
  through the clock mux, behind delay buffers that the tree builder put on
  the mux's scan-mode input (the flow now hangs that input on the tree at
  the core mean instead, -33 ps before hold repair on a scratch tree, not
  yet routed). The flow repairs hold in the functional mode only.
  The SLVT stage (`make top_vt`) took the extracted setup from -134 ps to
  +4.7 ps with 3,023 swaps; `make top_eco`, the repair with a new route of
  the changed nets, has not run on the top.
- Electrical: the `scan_mode` net is held by case analysis, so it was neither
  buffered at its port nor repaired (758 ps slew; the flow now buffers it,
  and keeps the scan ports' buffers through the tree session's stitch, not
  yet routed), and the landing buffers'
  inputs from `u_bank2` are driven across `u_bank0` with up to 555 ps; 600
  pins are over the 320 ps limit at SS. The clock pins' slew at TT is 114.5
  ps against 60 on 339 of 8,560 pins, on leaves of up to 30 sinks; the flow
  now builds leaves of 15 sinks over 30 um, which leaves 4 pins over at
  global route on a scratch build (not yet routed).
- IR: the top's VDD drop is 16.2% at one cell in the channel between the
  bank rows (average 2.8 mV); VSS was not analysed, because the generated
  feed point list (`make feed_points`) held a point past the end of an M9
  strap. The flow after top route 2 cuts the rows a row further from the
  macros' tops and bottoms, so that no cell sits on a rail that the M5
  straps leave unfed (`scripts/rail_straps.tcl`), and keeps the feed points
  on their straps; the top has not been routed with it yet.
- DRC: 697 of the deck's 700 items are M6 pieces 1.57 um tall (the limit
  is 640 nm) in the via stacks that join the top's M5 straps to its M8
  straps; 3 lie in the router's window. The flow after top route 2 keeps
  those stacks to six cut rows (454 nm); not yet routed.
- Flat timing across both levels: setup -178 ps at SS, where the banks' first
  input cells see the slow slew of the top's nets, and 515 drivers without
  parasitics.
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
report, a review finding or a failing test, named in their commit. One such
change follows top route 2's setup miss on the response ready inputs: no port
input reaches a clock-gate enable any more. The response and miss output
buffers (`l1_output_buffer`) are written and read by pointer, and the request
and fill input buffers load a free entry without waiting for the valid. The
synthesized top has 28,164 logic cells and 8,570 flops against 28,210 and
8,560 at freeze. The change has not been placed or routed. Measured areas at
freeze:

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
