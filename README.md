# Tillite-L1

Tillite-L1 is the 128 KB L1 data cache of a GPU compute unit: four banks of 64
sets by 4 ways of 128 B lines, four request and four response ports, one miss and
one fill port to the L2, protection-distance replacement with a sampler and a
distance search, and an AXI4-Lite register block. It is built in ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as one hardened bank partition, `l1_bank`, placed
four times under the top level `tillite_l1`.

Sign-off state at this commit: the partition `l1_bank` is signed off, and
the top `tillite_l1` is not. The partition's whole sign-off run and its
release run (`signoff run --release`) end in SIGNOFF PASS (bank runs 5 and 6),
and `make signoff` from a clean checkout rebuilds it byte for byte (runs 27
to 34). The top's constraints count the AXI4-Lite ports from the `core_clk`
mean (commit a8a4605), and no top built under them has been judged by a
sign-off run. `make signoff` took longer than a working session on a
machine of 15 cores at 2.0 GHz, where runs 29 to 33 stopped in the top's
first detailed route, with their build folders lost. Run 34, on a machine of
15 cores at 2.4 GHz (runs/clean_signoff_8.rst), took such a top through its
first detailed route (no marker, 2 h 46 min) and every edit session of its
ECO round, the shift-mode hold session included (hold +12.04 ps at FF on
the extracted figures in both modes); its round route and everything after
it had not ended when this commit was made. The ECO round's edits beside
dont_touch cells and nets (`flow/lib/held_cells.tcl`,
`flow/lib/hold_cells.tcl`) are tested on the flow cases
`hold_repair_held_cell` and `hold_delay_held_net` in CI; on run 34's top no
hold endpoint sat on a dont_touch net, so the delay cell in front of a held
net's driver has acted on the flow case only. Each check of the top that
waits for such a sign-off run stands in `signoff/pending` with its best
figure. The last finished top layout is
run 26 (flow of commit 0ea7c75, runs/tillite_l1_single_round_2.rst): SIGNOFF
PASS with 30 checks and its release run in SIGNOFF PASS, judged under the
earlier constraints, which counted the AXI4-Lite ports from the `axi_clk`
mean. The targets table below gives each figure with its run and the
constraints it was measured under.

Release 1.0 (tag `v1.0`, release note `doc/release.rst`) is the earlier
signed-off pair: the same partition and the top of the four-round flow (top
route 4 after its fourth ECO round, run 21), with release runs in SIGNOFF
PASS at both levels.

![tillite_l1 routed, single ECO round, second try (run 26)](runs/pictures/tillite_l1_final_single_2.png)

## Targets and results

Figures come from the runs named in the last column (runs/index.rst lists
every run). Bank run 5 is the fifth whole sign-off run of `l1_bank`, made with
the flow and RTL of commit 06122be; bank run 6 signs off the same layout with
the bench of commit ce9e478, and the bank release run (commit 3d6b5bb) judges
it with the release bars. Run 26 is the top of commit 0ea7c75's flow
(runs/tillite_l1_single_round_2.rst): the first route of top route 4, one ECO
round, a late slew session and a second route, signed off by its whole
sign-off run. Run 27's `make signoff` rebuilt that layout byte for byte and
recorded its figures (setup +4.4 ps, hold +3.5 ps, 7,294.69 um2 of cells) in
`runs/signoff.csv`, which therefore holds the top's figures under the
earlier constraints; `make signoff` records them anew with each top sign-off
run. Release 1.0's top figures (top route 4 after its fourth
ECO round) are in `doc/release.rst`. Every top figure measured on a routed
layout comes from run 26, made under the earlier constraints (AXI4-Lite
ports from the `axi_clk` mean); under the current ones, run 31's global
route (runs/clean_signoff_5.rst) gives the only estimates, and each top row
stays open until a routed top is signed off.

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank, on RTL and on the final netlists of both levels together | bench `test=latency` under signoff and `make latency_table` (`handoff/latency.rst`), run 26 with bank run 5 | met on RTL; the gate-level run met by run 26; open under the current constraints |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff, run 26 | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +18.4 ps | bank runs 5 and 6 | met |
| hold at FF, partition | +7.7 ps | bank runs 5 and 6 | met |
| 1.0 GHz at SS, top | +4.4 ps (output setup on `axi_bvalid`, AXI counted from the `axi_clk` mean), +19.2 ps on internal paths, both modes at every corner. Under the current constraints, global-route estimates only: AXI outputs +13.3 ps from the `core_clk` mean (`axi_arready`), whole top 0.0 ps after the route's repair | run 26, sign-off; run 31, global route and `scripts/axi_margins.tcl` | met by run 26; open under the current constraints |
| hold at FF, top | +3.5 ps (output hold on `axi_bvalid`, from the `axi_clk` mean), +6.7 ps on internal paths and in the shift mode, every corner. Under the current constraints, global-route estimates only: AXI inputs +10.7 ps (`u_axi.address_held_q_reg/D`) and AXI outputs +62.2 ps from the `core_clk` mean, whole top +10.3 ps | run 26, sign-off; run 31, global route and `scripts/axi_margins.tcl` | met by run 26; open under the current constraints |
| port skew and clock slew, top | 46.0 ps at SS against 50 (0 of 3,136 port registers over); clock pin slew 53.4 ps at TT against 60. Under the current constraints, estimates only: the `axi_clk` registers 14.8 ps (SS) and 18.5 ps (FF) after the `core_clk` mean | run 26, sign-off; run 31, global route | met by run 26; open under the current constraints |
| slew and capacitance, top | 0 pins over 320 ps at every corner, worst `place15610/A` at 319.5 ps at SS | run 26, sign-off | met by run 26; open under the current constraints |
| flat timing across both levels | setup +4 ps at SS, hold +4 ps at FF and +23 ps at SS; every loaded driver annotated | `scripts/flat_timing`, run 26 with bank run 6 | met by run 26; open under the current constraints |
| scan shift through every chain on the final netlists | top: 8 chains of 2,911 to 2,916 flops, clean; partition: 8 chains, clean | `scripts/scan_shift`, run 26 with bank run 6; bank run 5, again in runs 30 to 32 | met for the partition; the top met by run 26; open under the current constraints |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, on the RTL and both synthesized netlists of commit a8a4605; not yet run on final netlists | `scripts/reset_xcheck`, runs/axi_reference.rst | met on RTL and synthesized netlists; final netlists open |
| partition utilization 53% | 53.0% routed, spare cells counted | bank run 5 | met |
| plain channels at most 12 um | 11.544 um and 11.520 um | top floorplan, top route 4 (the floorplan of run 26) | met |
| SLVT at most 35% of cells at each level | 4.4% bank, 9.2% top (4,147 of 45,225 cells) on the final netlists | `scripts/vt_share`, bank run 5, run 26 | met for the partition; the top met by run 26; open under the current constraints |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.60% (VDD) and 0.62% (VSS); top 1.48% (VDD, at `u_bank2`) and 1.64% (VSS); 2.08% and 2.26% per rail | bank run 5, run 26 | met for the partition; the top met by run 26; open under the current constraints |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 29,173 top synthesized; 19,845 a partition and 45,225 top placed (124,605) | sign-off figures synth_cells, bank run 5; `scripts/vt_share`, run 26 | recorded, not padded |
| DRC and LVS, partition | pass | bank runs 5 and 6 | met |
| DRC and LVS, top | pass; routing check clean | run 26, sign-off | met by run 26; open under the current constraints |
| both levels sign off flat | partition: SIGNOFF PASS and release run SIGNOFF PASS, and SIGNOFF PASS with 28 checks again from clean checkouts; top: SIGNOFF PASS with 30 checks and release run SIGNOFF PASS under the earlier constraints, no sign-off run under the current ones | bank run 6 and bank release run, runs 28, 30, 31 and 32; run 26 | met for the partition; the top met by run 26; open under the current constraints |

## Open items

`signoff/pending` lists what is open at the top under the current
constraints, with its best figure: the top's whole sign-off run, its slack
(the AXI4-Lite margins from the `core_clk` mean) and clocks (the `axi_clk`
registers against that mean), and the own checks that read a final top
(four-state reset check on the final netlists, flat timing, top scan
shift, gate-level latency run, Vt share, latency table). No sign-off run
has judged a top built under the current constraints, so none of these has
failed; each has simply not run on such a top. The partition has no
pending row. What is open or listed besides:

- `make signoff` from a clean checkout takes 19,420 s (5 h 24 min, run 27,
  on a faster machine) against the 5 hours asked, and about 14 hours on a
  machine of 15 cores at 2.0 GHz (runs 30 and 31: the partition 6,107 s and
  8,649 s, the top's global route 2,159 s and 2,870 s), so such a run ends
  inside one working session only if its build folder is kept. The top's
  three detailed routes take 10,439 s of run 27: the router routes only the
  nets without wires, but each route in a new session works every tile of
  the layout in its first three passes at about the cost of a full first
  pass, and reading a routed database back left 499 markers after the first
  pass for 28 unwired nets of the partition (route probes,
  runs/clean_signoff_5.rst); their later passes run on one or two cores, so
  the first route serves only the round's extraction. Fewer routes, not
  incremental ones, would shorten the run.
- A GDS stream carries its write time, so GDS checksums (the hand-off
  manifest) change with every stream; `strmcmp` finds run 27's GDS of both
  levels equal to run 26's.
- `handoff/manifest.txt` lists the package of run 27. The interface,
  integration and hand-off notes and the functional SDC have changed since,
  and `make handoff` rewrites the manifest from the databases of a top
  built under the current constraints once one exists.
- The scan links from one bank straight to another have no top buffer and
  reach the next bank's `scan_in` with up to 990 ps at SS; sign-off holds
  bank pins to no limit (doc/handoff.rst, scan chains).
- The round's sessions read the kit's sequential files without the
  clock-gate `when` condition, as sign-off does (with it the flow picked
  another port-delay reference pin: +11.2 ps against sign-off's -1.0 ps in
  the shift mode); the stages before the round still read them with it.
- The resizer stops a session on an edit of a dont_touch net or cell. In the
  top's ECO round the hold repair and the far-load repeaters run with the
  mark lifted from the held delay cells; a hold endpoint on a dont_touch net
  (a bank input pin) takes its delay cell in front of the input of the cell
  that drives that net; every other edit leaves dont_touch nets and cells
  out with a report line, and the threshold-voltage sessions keep a
  dont_touch cell's flavour. An endpoint with no pin that may take a delay
  cell up to its launch register (the held net's driver has other loads,
  or is dont_touch itself) is reported and stays under the margin. In run
  34's edit sessions no edit met a dont_touch net or cell other than the
  held delay cells (no report line), so the other guards have acted on the
  flow cases only.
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
  are caught by `test=reset` and `test=sampler_light`.
- In `scan_mode` a read of a core_clk register such as `STATUS` at the full
  core rate returns stale data, because its read mux keeps the divided clock's
  phase. The interface defines AXI use only through `axi_aclken` in the
  functional mode.
- The bank's tree keeps eight leaf buffers with no load, from the macro clock
  pins that leave the net before the tree is built.
- The hand-off text views in `handoff/` (pin order, budgets with their flat
  margins, feed points, latency, manifest with the checksums and sizes of
  the GDS, netlists, SPEF and views) are made by `make handoff` and
  `make latency_table` from run 26 and bank run 6 (release 1.0's, from top
  route 4's fourth ECO round, are at tag `v1.0`).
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
| `scripts/` | the project's own checks (reset four-state run, `axi_aclken` phase proof, Vt share, latency figures, scan shift, flat timing, floorplan), the runners of the own checks' bad inputs (`test_checks`) and of the flow cases (`test_flow_cases`), four reports run by hand, outside the build and CI (a placement density report, `placement_density.tcl`; the supply rails that the straps leave long stretches of, `rail_straps.tcl`; an AXI margin and clock mean report for any top stage, `axi_margins.tcl`; a probe of a new session's detailed route on a routed block, `route_probe.tcl`; each ran as it stands at commit ce6affd, in run 31 or 32, whose records give what they read), and the hand-off generators (`scripts/handoff/`: pin order, budget table, netlists, SPEF, manifest, gate-level latency run and table) |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, models note, integration and hand-off notes, release note (`release.rst`) |
| `runs/` | run table, run records and layout pictures |
| `formal/` | the proof that `axi_aclken` is high exactly in the cycles that end on an `axi_clk` rising edge |
| `tests/cases/` | bad inputs that each own check must reject, and the flow cases: small designs on which a piece of the flow runs once as the flow runs it, which must pass, and once with the resizer's own command, which must fail as the top did or would (`hold_repair_held_cell`, `hold_delay_held_net`) |

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It checks the lock, runs the bench, design rules and mutants of both levels,
takes `l1_bank` through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` on both levels, the floorplan and scan target check, the
own checks' bad inputs, the flow cases, the four-state reset check on the RTL and both
synthesized netlists, and the `axi_aclken` phase proof. `make signoff` rebuilds every level and runs the whole
sign-off of both levels and the own checks: the partition's sign-off, reports
and scan shift beside the top's flow, and the top's scan shift and gate-level
latency run and the four-state reset check on the RTL and both final netlists
beside its sign-off run (they read only the final databases), then the
`axi_aclken` phase proof, flat timing, the Vt share and the latency table. Each own check leaves its
exit status in `build/checks/NAME.rc` and its output in `NAME.out`, and the
target fails at its end on any check that failed or left no status. `make handoff` builds the hand-off package from the final databases
(netlists, SPEF per corner, the partition's LEF and Liberty views, GDS, pin
order, budget table, manifest) and `make latency_table` the hit-latency table
from the RTL bench and a gate-level run of both levels. `make model` runs the
protocol models (outside CI).

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout,
and rumur (Debian package) for the models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
