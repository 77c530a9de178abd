# Tillite-L1

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit: four banks of 64
sets by 4 ways of 128 B lines, four request and four response ports, one miss and
one fill port to the L2, protection-distance replacement with a sampler and a
distance search, and an AXI4-Lite register block. It is built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as one hardened bank partition, `l1_bank`, placed
four times under the top level `tillite_l1`.

Release 1.0 (tag `v1.0`) is signed off at both levels. The partition
`l1_bank` ends its whole sign-off run in SIGNOFF PASS at 53.0% utilization and
a 28,062 um2 outline (bank run 6, the layout of bank run 5 with the current
bench), and its release run (`signoff run --release`) in SIGNOFF PASS. The
top, top route 4 after its fourth ECO round, passes every check of its whole
sign-off run (run 21 in `runs/index.rst`; its verdict read FAIL only because
`signoff/pending` still held the slew row that the round mended, and that row
is removed), and its release run ends in SIGNOFF PASS. Flat timing across both
levels passes at SS setup and FF hold. The release note is `doc/release.rst`.

The committed flow has since replaced the top's four ECO rounds with a single
round and one detailed route, and one stage script now serves both levels.
Its rebuild from a clean checkout (runs/tillite_l1_single_round.rst, run 25)
gives the partition byte for byte and signed off, but the top misses three
checks: 13 pins over the slew limit at SS (worst 644 ps), output hold at FF
by 9.3 ps, and clock pin slew at TT (86.6 ps against 60 at 3 pins). That layout is not signed off, so the top figures below are
still those of release 1.0, whose flow is the one at tag `v1.0`.

![tillite_l1 routed, top route 4 after its fourth ECO round](runs/pictures/tillite_l1_final_eco4.png)

## Targets and results

Figures come from the runs named in the last column (runs/index.rst lists
every run). Bank run 5 is the fifth whole sign-off run of `l1_bank`, made with
the flow and RTL of commit 06122be; bank run 6 signs off the same layout with
the bench of commit ce9e478, and the bank release run (commit 3d6b5bb) judges
it with the release bars. Top route 4 (runs/tillite_l1_route_4.rst) was
built with the flow of commit fc1e27e and its second ECO round with that of
commit 43e510d; its third and fourth ECO rounds (runs/tillite_l1_eco_3.rst,
runs/tillite_l1_eco_4.rst, "round 4") with the flow of commit 01d75bb (tag
`v1.0`). The top's sign-off figures are those of round 4's whole sign-off
run, recorded in `runs/signoff.csv`.

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank, on RTL and on the final netlists of both levels together | bench `test=latency` under signoff and `make latency_table` (`handoff/latency.rst`), top route 4 round 4 with bank run 5 | met |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff, top route 4 | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +18.4 ps | bank runs 5 and 6 | met |
| hold at FF, partition | +7.7 ps | bank runs 5 and 6 | met |
| 1.0 GHz at SS, top | +6.5 ps (output setup on `axi_bvalid`; +13.8 ps on internal paths at SS); passes in both modes at every corner | top route 4 round 4, sign-off | met |
| hold at FF, top | +2.7 ps (output hold on `axi_bvalid`), +10.3 ps on internal paths, +6.6 ps in the shift mode; passes at every corner (round 2: -1.0 ps in the shift mode) | top route 4 round 4, sign-off | met |
| port skew and clock slew, top | 45.8 ps at SS against 50 (0 of 3,136 port registers over); clock pin slew 54.9 ps at TT against 60 | top route 4 round 4, sign-off | met |
| slew and capacitance, top | 0 pins over 320 ps at every corner, worst `bank_pin_buffer16251/A` at 313.6 ps at SS (round 2: 89 pins, round 3: 4 pins) | top route 4 round 4, sign-off | met |
| flat timing across both levels | setup +5 ps at SS, hold +3 ps at FF and +18 ps at SS; every loaded driver annotated | `scripts/flat_timing`, top route 4 round 4 with bank run 6 | met |
| scan shift through every chain on the final netlists | top: 8 chains of 2,911 to 2,916 flops, clean; partition: 8 chains, clean | `scripts/scan_shift`, top route 4 round 4 with bank run 6, bank run 4 | met |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, RTL and both synthesized netlists | `scripts/reset_xcheck` | met |
| partition utilization 53% | 53.0% routed, spare cells counted | bank run 5 | met |
| plain channels at most 12 um | 11.544 um and 11.520 um | top floorplan, top route 4 | met |
| SLVT at most 35% of cells at each level | 4.4% bank, 9.1% top (4,134 of 45,271 cells) on the final netlists | `scripts/vt_share`, bank run 5, top route 4 round 4 | met |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.60% (VDD) and 0.62% (VSS); top 1.48% (VDD, at `u_bank2`) and 1.65% (VSS); 2.08% and 2.27% per rail | bank run 5, top route 4 round 4 | met |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 29,173 top synthesized; 19,845 a partition and 45,271 top placed (124,651) | sign-off figures synth_cells, bank run 5; `scripts/vt_share`, top route 4 round 4 | recorded, not padded |
| DRC and LVS, partition | pass | bank runs 5 and 6 | met |
| DRC and LVS, top | pass; routing check clean | top route 4 round 4, sign-off | met |
| both levels sign off flat | bank SIGNOFF PASS and release run SIGNOFF PASS; top: every check passes (round 4's whole run, figures recorded in `runs/signoff.csv`), release run SIGNOFF PASS; flat timing passes | bank run 6 and bank release run, top route 4 round 4 and top release run | met |

## Open items

`signoff/pending` lists the three checks that the committed flow's top
layout misses; release 1.0's layouts pass every check. What is open or listed
besides:

- The single ECO round does not yet close the top. Rebuilt from a clean
  checkout, its layout fails slew (13 pins over 320 ps at SS, 9 at TT and 5
  at FF; the worst four, 643 to 644 ps, on the output of the reset copy that
  the skew session moved beside a clock driver 190 um from its loads) and
  output hold at FF (-9.3 ps, `axi_open[2]_reg` to `axi_bvalid`, 5 of 1,157
  endpoints; -2.8 ps at TT) and clock pin slew at TT (86.6 ps against 60 at
  `u_reset.g_bank_copy[1].reset_n_q_reg/CLK`, 3 of 8,570 pins, on the clock
  net that the moved reset copy joined), while setup, internal hold, port
  skew, IR, routing, DRC and LVS pass (run 25). The other slew misses are the
  nets that the third and fourth rounds of top route 4 mended: a repeater's
  new net judged by its placement estimate, the landing slots' long channel
  net and bank pin buffers.
- `make signoff` from a clean checkout has not ended in SIGNOFF PASS at both
  levels, and does not fit in 5 hours: the stages of one clean run of the
  committed flow add up to about 5.7 hours here (51 minutes for the
  partition, about 3.8 hours of top stages of which the two detailed routes
  take 2.9, 55 minutes for the top's sign-off run and 10 of own checks).
  The rebuild itself was stopped once by the out-of-memory killer in its ECO
  route and resumed by hand (run record).
- The scan links from one bank straight to another have no top buffer and
  reach the next bank's `scan_in` with up to 990 ps at SS; sign-off holds
  bank pins to no limit (doc/handoff.rst, scan chains).
- The round's sessions read the kit's sequential files without the
  clock-gate `when` condition, as sign-off does (with it the flow picked
  another port-delay reference pin: +11.2 ps against sign-off's -1.0 ps in
  the shift mode); the stages before the round still read them with it.
- The routed stage's own report is not made: the sampler taps' escaped names
  reach its SPEF before the SLVT stage renames them, so the final report
  stands in.
- Of the repeated flow code that `duplicates` lists, two pairs stay: the
  per-level setup files (`flow/l1_bank/setup.tcl` and
  `flow/tillite_l1/setup.tcl`), which every stage of both levels reads, so
  that merging them reruns both flows; and the two levels' target alias
  tables, which are alike only in shape.
- The top is 29,173 cells at synthesis against the requirements' 15,000,
  because the landing buffers, output buffers and fill bus that the plan fixes
  hold about 6,200 flops. The partition is 15,598 against 20,000 at the chosen
  `RESP_QUEUE_DEPTH` of 5. Neither is padded or cut.
- The locked limits set `cells` to 40,000 for the partition and 30,000 for the
  top, twice the requirements' size estimates; they are kept as locked.
- Mutants that survive the benches: five, none observable at the pins. The AND
  of the banks' init flags stuck at 1 (the samplers' clears end on the same
  edge as the banks' sweeps after every reset); `lookup_init` and
  `fill_allocate` without their resets (the sweep and beat 0 set them again
  before any use); two protection clock-gate enables stuck on (the flops then
  reload their own value). The clock mux's test select and a sample tag bit
  are now caught by `test=reset` and `test=sampler_light`.
- In `scan_mode` a read of a core_clk register such as `STATUS` at the full
  core rate returns stale data, because its read mux keeps the divided clock's
  phase. The interface defines AXI use only through `axi_aclken` in the
  functional mode.
- The bank's tree keeps eight leaf buffers with no load, from the macro clock
  pins that leave the net before the tree is built.
- The hand-off text views in `handoff/` (pin order, budgets with their flat
  margins, feed points, latency, manifest with the checksums and sizes of
  the GDS, netlists, SPEF and views) are made by `make handoff` and
  `make latency_table` from top route 4's fourth ECO round and bank run 6.
  Netlists and GDS are not committed, since the project keeps no netlist or
  GDS in the repository; their checksums and sizes are, and `make handoff`
  rebuilds them from the committed flow.
- The fourth round's path rule leaves alone, and counts, a net whose driver
  or a load lies more than 2 um from its routed wire or off the wire's
  graph (none in round 4), and every net with a path under 100 um (9 nets of
  58 to 97 um, all under the limit at sign-off).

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
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, models note, integration and hand-off notes, release note (`release.rst`) |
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
