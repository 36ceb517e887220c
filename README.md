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

**Release 1.0 is commit 457d66e, and it is still the current release.** `signoff run --release`
gave SIGNOFF PASS for `ptc` (75 MHz, 31 checks) and for `ptc_78` (78 MHz, 32 checks) on run7's
build at that commit.

**Release 1.1 is not made.** It asks the 78 MHz revision to draw at most 106.4 mW on the sustained
workload at ss, by ECO rounds within the 3% budget. The best layout, after trial rounds 2 and 3
(signed off in the working checkout at 24b8f3a), reached 106.94 mW from 108.39 mW, but it leaves
60 pins over the 0.75 ns slew limit, and the round that was to mend
them crashed OpenROAD. That layout is therefore kept out of the revision, as trial rounds in
`eco/trials/`, and the 78 MHz revision is still release 1.0's layout (round 1 only). The power
goal stands in `signoff/pending` under the three-attempt rule, with the analysis and the three
approaches in [runs/power.rst](runs/power.rst) and the rounds in [runs/eco.rst](runs/eco.rst).
The review findings of release 1.0 are fixed: the size figure (P1) and the macro power (P2) in
this README and the integration notes, supply pins in the Liberty models with a chip-level
OpenSTA check (P3), and the SHA-256 of both revisions' final databases and GDS in every run
record, written by `make hashes` (P4).

**The 75 MHz revision is unchanged and signed off.** run9 ran `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder. Its 75 MHz final database has
the SHA-256 145d0399edfbd208... of release 1.0, and its verdict was SIGNOFF PASS with 30 checks.
The clone started at 41391b7 and took the ECO-only commits f2738e0 and 24b8f3a before its ECO
stage, so its 78 MHz part ran trial rounds 1 to 3 (runs/run9.rst). The 78 MHz revision as it
stands, release 1.0's layout byte for byte (SHA-256 df09b53ee9253638...), was signed off again
in the working checkout with the new power goal: SIGNOFF OPEN, with only the pending power goal
failing. `make handoff` built both revisions' views there, with the supply pins in every model.

## Targets and results

All timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V,
from sign-off's own extraction unless a row says otherwise. The design has one level, so its flat
timing is the top's own timing. Every figure is from run7 (commit d30ea87), whose layouts run8
and run9 (75 MHz) repeated byte for byte, unless a row names another run. The margins are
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
| Size | planned 38,000 cells | 43,201 cells in the synthesized netlist (sign-off's `synth_cells`), of which 41,339 are not buffers or ties (the count that the size check holds against its ceiling); 52,832 standard cells placed | 52,844 placed |
| Outline | 3:2 die at 46% starting utilization | die 2486.76 x 1657.84 um (1.5000), core 2472.96 x 1648.32 um, 46.01% | the same |
| Static IR drop | 3% per rail | 0.55% (8.8 mV), fed at the met5 strap ends | 0.56% |
| Power | 78 MHz: at most 106.4 mW (release 1.1) | 106.4 mW: 48.0 mW the macros' stated 6 mW each, 20.5 mW the macro view's internal power, 37.9 mW the standard cells | 108.4 mW (48.0, 21.2 and 39.2 mW); open, the trial rounds reached 106.94 mW (working checkout at 24b8f3a) with 60 pins over the slew limit |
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
| eco/ | the ECO rounds of the 78 MHz revision, one Tcl file a round, the power analysis scripts, and in eco/trials/ the power rounds that are not part of the revision |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- Release 1.1: the 78 MHz power goal of 106.4 mW is not met (`signoff/pending`). Three
  approaches were tried within the 3% budget (runs/power.rst). Sizing down and taking buffers
  out reached 106.94 mW by sign-off, 1.45 mW of the 2.0 mW asked, but both raise the antenna
  ratio of long nets, whose diodes count against the budget, and together they left 60 pins over
  the 0.75 ns slew limit. Resizes mended 47 of them. `insert_buffer` on the remaining six nets
  crashed OpenROAD (signal 11), so round 4 never ran. Moving cells would save at most 0.24 mW
  for 1,000 cells. The next step is a slew repair of those six nets that the router accepts, or
  fewer removals on them, and then the goal's last 0.5 mW.
- `signoff run --release` was not run for this state: an open item fails it.
- The 78 MHz revision keeps 0.246 ns of setup at ss, limited by the deep compare logic of the
  sorting lanes (doc/timing.rst), and hold at ff keeps 31 ps at 75 MHz and 54 ps at 78 MHz.
- The SRAMs have a typical view only, and their view's power is one figure for each clock edge,
  so every figure on a macro path, the power and the IR drop are estimates.
- gray_to_binary is written twice, in the cluster input and the hit link. The RTL is frozen at
  commit 0ec8d8e, and the copy is left as it is.
- The placer puts 16 registers of the hit link near the centre of the block, 1.4 mm from their
  pins. They meet timing with 7.4 ns to spare, so no placement constraint was added.
