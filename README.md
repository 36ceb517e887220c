# Kasese-PTC

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC, one
flat block (`ptc`) in sky130 with sky130hd cells and eight sky130_sram_1kbyte_1rw1r_32x256_8
macros. The hit link writes the 64 front and 64 back strips of every crossing into a strip
buffer on its own 40 MHz clock. The core takes one calorimeter cluster per 75 MHz cycle, looks up
the strips of its crossing and the roads of its position, scores 12 roads at 32 intercept bins
and sends one trigger word nine cycles later. The ports, formats and rules are in
[doc/interface.rst](doc/interface.rst), and the plan with its floorplan and clocking in
[doc/plan.rst](doc/plan.rst).

![Routed block, run7](runs/ptc_routed.png)

The picture shows the 75 MHz layout of run7 after routing: the road bank's four macros along the
north edge (mirrored), the strip buffer's four along the south edge, and the routed standard
cells of the middle band. Our own clock trees are drawn alone in
[runs/ptc_clock.png](runs/ptc_clock.png) (core) and [runs/ptc_clock_link.png](runs/ptc_clock_link.png)
(link): each trunk leaves its pin, turns towards the centres and splits into branches, taps and
leaves. The pictures come from `make pictures` (`flow/scripts/picture.py`).

**Release 1.0 is commit 457d66e.** `signoff run --release` gave SIGNOFF PASS for `ptc` (75 MHz,
31 checks) and for `ptc_78` (78 MHz, 32 checks) on run7's build at that commit, and nothing is
open in `signoff/pending`. The commits after it add records, docs, run8 and the `make views`
target, and leave every flow, constraint and sign-off input as it was.

**Both revisions are signed off.** run7 ran `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a
fresh clone with an empty build folder, at commit d30ea87 (the clone started at 3d7098b and took
the three following commits, which touch only `signoff/pending`, `signoff/ptc_78.toml` and the ECO
round driver, before the steps that read them). It gave SIGNOFF PASS for `ptc` (75 MHz, 30 checks)
and for `ptc_78` (78 MHz, the frozen 75 MHz layout after one ECO round), and every own check passed
and failed its bad input. run8 repeated it at one commit, 198ef46, with nothing pulled during the
run, followed by `make views`: both verdicts were SIGNOFF PASS again, every own check passed, and
both layouts came out byte-identical to run7's. The 75 MHz layout is frozen, and `make` rebuilds it
exactly at 8 threads from any commit since d30ea87 (the later commits change only records, docs
and the view targets).

## Targets and results

All timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V,
from sign-off's own extraction unless a row says otherwise. The design has one level, so its flat
timing is the top's own timing. Every figure is from run7 (commit d30ea87). The margins are
discussed in [doc/timing.rst](doc/timing.rst).

| Target | Specification | 75 MHz revision | 78 MHz revision |
|---|---|---|---|
| Core clock | 13.333 ns, 12.820 ns; slack >= 0 | WNS +0.569 ns | WNS +0.246 ns |
| Hold | >= 0 | +0.031 ns at ff | +0.054 ns at ff |
| Scan shift | 40 ns | WNS +7.269 ns | +7.269 ns |
| Insertion delay, skew | 3.5 ns, 0.7 ns at ss | core 3.304 and 0.463 ns, link 2.602 and 0.432 ns (`checks/clock_tree.py`) | the same trees |
| Clock-pin slew | 150 ps at tt | 127.1 ps | 127.1 ps |
| Slew, capacitance | 0.75 ns, Liberty | 0 pins over (worst 0.577 ns at an SRAM address pin) | 0 pins over |
| Port budgets | cluster 45%, trigger 50%, hit link 10.0 ns | +2.974 and +4.365 ns left | +2.661 and +4.052 ns left |
| ECO cells touched | at most 3% of the frozen standard cells | - | 13 of 52,832 (0.02%, `checks/eco_cells.py`) |
| Throughput | 1 cluster per core cycle | 100% (`FIGURE cluster_rate_pct`) | 100% |
| Latency | at most 12 core cycles | 9 cycles | 9 cycles |
| Size | planned 38,000 cells | 43,201 cells in the synthesized netlist (sign-off's `synth_cells`); 52,832 placed | 52,844 placed |
| Outline | 3:2 die at 46% starting utilization | die 2486.76 x 1657.84 um (1.5000), core 2472.96 x 1648.32 um, 46.01% | the same |
| Static IR drop | 3% per rail | 0.55% (8.8 mV), fed at the met5 strap ends | 0.56% |
| Power | none | 106.4 mW, about 68.5 mW of it the macros | 108.4 mW |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Routing, antennas, DRC, LVS | clean | clean | clean |
| Scan chains | 8, shifted through | 8 chains, 4,753 flops pass (`checks/scan/run.py`) | the same on the ECO netlist |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
bench, coverage and mutants through `signoff`, the model's tests, synthesis, floorplan and
placement, the four-state reset check, the floorplan and scan-order check (and shows that it
fails on a mutated floorplan) and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs, about 25 minutes on 8 threads |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages into build/ptc/, each rerun only when its inputs' content changes |
| `make signoff THREADS=8` | every stage to GDS, `signoff run` on the 75 MHz configuration, the ECO rounds, `signoff run` on the 78 MHz configuration, then the own checks on both; about 2 hours 10 minutes on 8 threads |
| `make eco` | the ECO rounds of eco/ on a copy of the frozen layout, into build/ptc_78/ |
| `make hashes` | SHA-256 of both revisions' final databases and GDS, into build/final.sha256 (also run by `make signoff`) |
| `make views` (or `make handoff`) | the hand-off views of both revisions into build/handoff/ptc_75/ and ptc_78/: GDS, LEF abstract, Liberty at ss, tt and ff with supply pins, Verilog with and without supplies, SPEF at each corner, SDC of each mode; each model is timed in a chip netlist by OpenSTA, and that check must fail on the model as written |
| `make bench` | the bench through `signoff` |
| `make model-check` | the reference model's tests |
| `make floorplan-check` | our floorplan and scan-order check on the placed database, and its failing case |
| `make fourstate-check` | our four-state Icarus check that no control output is unknown after a reset |
| `make clock-check` | our insertion delay and skew check of both clocks on the final layout, and its failing case |
| `make scan-check` | our scan shift simulation through all eight chains, and its failing cases |
| `make paths` | the worst path of each group at 13.333 and 12.820 ns, and its failing case |
| `make eco-check` | our count of the cells the ECO touched and of frozen cells, pins and outline, and its failing cases |
| `make floorplan-check-78`, `clock-check-78`, `scan-check-78`, `paths-78` | the same checks on the 78 MHz layout |
| `make early` | `signoff run --early` on the placed database |
| `make pictures` | the layout pictures in runs/ from the final DEF (`flow/scripts/picture.py`) |

`THREADS` (default 4) pins the thread count, so that runs repeat exactly. The release figures
come from `THREADS=8`.

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, and Python 3 with pytest. The PDK is sky130A under
`$PDK_ROOT`.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is `ptc` |
| tb/ | the self-checking top-level testbench (12 runs) |
| model/ | the Python reference model, its tests and the generator of the bench's vectors |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | the Tcl flow: settings in flow/ptc/setup.tcl, stage scripts in flow/scripts/, floorplan, grid and scan in flow/ptc/ |
| checks/ | our own checks: floorplan and scan order, four-state reset, scan shift, clock tree insertion and skew, worst paths, ECO cell count |
| signoff/ | the sign-off configurations of both revisions (ptc.toml, ptc_78.toml, shared settings in ptc_common.toml), the locked limits, the 78 MHz limits and the pending list |
| tests/ | bench vectors and the bad inputs of our checks (cases/), the review-finding fault patches (faults/) |
| doc/ | interface, plan, integration notes, timing margins, verification plan, design review |
| eco/ | the ECO rounds of the 78 MHz revision, one Tcl file a round, and the power analysis scripts that generated rounds 2 and 3 |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- The 78 MHz revision keeps 0.246 ns of setup at ss, limited by the deep compare logic of the
  sorting lanes (doc/timing.rst), and hold at ff keeps 31 ps at 75 MHz and 54 ps at 78 MHz.
- The SRAMs have a typical view only and no power data, so every figure on a macro path, the
  power and the IR drop are estimates.
- gray_to_binary is written twice, in the cluster input and the hit link. The RTL is frozen at
  commit 0ec8d8e, and the copy is left as it is.
- The placer puts 16 registers of the hit link near the centre of the block, 1.4 mm from their
  pins. They meet timing with 7.4 ns to spare, so no placement constraint was added.
