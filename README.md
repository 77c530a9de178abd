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
response data flow, with a buffer at every partition pin, and routed without
a pass limit to no marker in 1 h 44 min (top route 3). Its whole sign-off run,
in three parts, passes routing, DRC, LVS, setup in every mode and corner and
every logic check, and misses hold by up to 14.2 ps on a few input paths,
port skew on one reset copy, slew on 289 pins and IR drop (10.4% at the banks'
supply pins against the top's 2.0% share). Flat timing misses. The status of
each target is below.

![tillite_l1 routed](runs/pictures/tillite_l1_final_route3.png)

## Targets and results

Figures come from the runs named in the last column (runs/index.rst lists
every run). Bank run 5 is the fifth whole sign-off run of `l1_bank`, made with
the flow and RTL of commit 06122be. Top route 3 (runs/tillite_l1_route_3.rst)
was built with the RTL and flow of commit ab066fa and signed off with its
configuration; top route 2 (runs/tillite_l1_route_2.rst) is the layout before.

| target (requirements) | measured | source | status |
|---|---|---|---|
| load-hit latency at most 6 cycles to every bank | 6 to each bank, on RTL and on the final netlists of both levels together | bench `test=latency` under signoff and `make latency_table` (`handoff/latency.rst`), top route 3 with bank run 5 | met |
| four hits per cycle, 128 B per cycle | 128 B per cycle | bench `test=workload` under signoff (commit 4dce35c) | met |
| 1.0 GHz at SS with 5% OCV, setup, partition | +18.4 ps | bank run 5 | met |
| hold at FF, partition | +7.7 ps | bank run 5 | met |
| 1.0 GHz at SS, top | +9.5 ps; setup passes in both modes at every corner | top route 3, sign-off | met |
| hold at FF, top | -12.9 ps (6 endpoints) in the functional mode, -14.2 ps (10 endpoints) in the shift mode, -4.0 ps output hold on `axi_bvalid`; +2.4 ps at SS | top route 3, sign-off | open |
| flat timing across both levels | setup -76 ps at SS (a scan link between banks, which the functional sign-off holds at 0), hold -7 ps at FF; 1,674 drivers without parasitics | `scripts/flat_timing`, top route 3 with bank run 5 | open |
| scan shift through every chain on the final netlists | top: 8 chains of 2,911 to 2,916 flops, clean; partition: 8 chains, clean | `scripts/scan_shift`, top route 3, bank run 4 | met |
| no control output unknown after reset (four-state) | 0 unknown in each of three reset sequences, RTL and both synthesized netlists | `scripts/reset_xcheck` | met |
| partition utilization 53% | 53.0% routed, spare cells counted | bank run 5 | met |
| plain channels at most 12 um | 11.544 um and 11.520 um | top floorplan, top route 3 | met |
| SLVT at most 35% of cells at each level | 4.4% bank, 9.3% top (4,135 of 44,634 cells) on the final netlists | `scripts/vt_share`, bank run 5, top route 3 | met |
| static IR drop at most 3% per rail (partition share 1.0%, top 2.0%) | partition 0.62% (VSS), 0.60% (VDD); top 10.4% (VDD) and 9.7% (VSS) at the banks' supply pins | bank run 5, top route 3 | partition met, top open |
| 50 SRAM macros | 32 + 16 + 2 | RTL and both floorplans | met |
| about 95,000 cells (20,000 a partition, 15,000 top) | 15,598 a partition and 28,164 top synthesized; 19,845 a partition and 44,634 top routed (124,014) | flow synthesis, bank run 5, top route 3 | recorded, not padded |
| DRC and LVS, partition | pass | bank run 5 | met |
| DRC and LVS, top | pass (DRC on 384 of 1,920 windows); routing check clean | top route 3, sign-off | met |
| both levels sign off flat | bank SIGNOFF PASS, recorded in `runs/signoff.csv`; top not passing (hold, clocks, electrical, IR) | bank run 5, top route 3 | partition met, top open |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- IR drop at the top: 10.4% on VDD and 9.7% on VSS, both at the banks' supply
  pins, against the top's 2.0% share. Each bank draws its own run's power at
  its M5 pins, and the top feeds those only through M7 straps over the pins
  and M6 stripes on one reserved track in thirty. The top's grid over the banks
  is the next design step.
- Hold at the top: -12.9 ps at FF in the functional mode on six endpoints
  (scan inputs and request inputs into their first flops), -14.2 ps at FF in
  the shift mode on ten (AXI ready inputs), -4.0 ps of output hold on
  `axi_bvalid`. Hold is repaired after the tree in both modes, but nothing
  repairs it after the detailed route in the committed flow; `make top_eco`
  exists and was not run on this layout.
- Port skew: `u_reset.g_unit_copy[12]` is clocked 69 ps after the register
  mean at SS (limit 50 ps); 95 of 3,136 port registers are over at SS.
- Electrical: 289 pins over the 320 ps slew limit at SS, worst 621 ps; not
  read further.
- Flat timing: -76 ps of setup at SS on a scan link between the banks' chains,
  which the functional sign-off holds at 0 at the bank pins and the flat script
  does not; -36.8 ps on `fill_data` into its first flops; -7 ps of hold at FF
  on the fill bus into `u_bank3`'s fill buffer; 1,674 drivers without
  parasitics.
- The routed stage's own report stops on the SPEF that it writes, because the
  sampler taps' escaped names reach it before the SLVT stage renames them.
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
- `make signoff` has not yet been run from a clean checkout; the runs above
  were made stage by stage with the committed flow.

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
