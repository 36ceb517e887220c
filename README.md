# Kasese-PTC

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC, one
flat block (`ptc`) in sky130 with sky130hd cells and eight sky130_sram_1kbyte_1rw1r_32x256_8
macros. The hit link writes the 64 front and 64 back strips of every crossing into a strip
buffer on its own 40 MHz clock. The core takes one calorimeter cluster per 75 MHz cycle, looks up
the strips of its crossing and the roads of its position, scores 12 roads at 32 intercept bins
and sends one trigger word nine cycles later. The ports, formats and rules are in
[doc/interface.rst](doc/interface.rst), and the plan with its floorplan and clocking in
[doc/plan.rst](doc/plan.rst).

![Routed block, run5](runs/ptc_routed.png)

The picture shows run5 after routing: the road bank's four macros along the north edge
(mirrored), the strip buffer's four along the south edge, and the routed standard cells of the
middle band. Our own core clock tree is drawn alone in [runs/ptc_clock.png](runs/ptc_clock.png):
the trunk leaves the south-west pin northwards, turns east in the middle band and splits into
centres, branches, taps and leaves. Both pictures come from `make pictures`
(`flow/scripts/picture.py`).

**The block is not signed off.** run4 (commit cfdea2b) ran `make signoff THREADS=8` in a fresh
clone from an empty build folder, and run5 (commit acb49dd) repeated it with the fixes for
run4's misses. run5's verdict is SIGNOFF OPEN: 28 checks pass, DRC, LVS, routing, antennas, slack,
equivalence, gate-level runs, crossings, faults and IR drop among them, and the two that fail,
electrical and clocks, are both on the link clock's stock tree and stand in `signoff/pending`
with their figures. Our own checks all passed and each failed its bad input.

## Targets and results

All timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V,
from sign-off's own extraction unless a row says otherwise. The design has one level, so its flat
timing is the top's own timing.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, first stepping | 13.333 ns, slack >= 0 | WNS +0.567 ns (sign-off, every corner and mode) | run5, acb49dd |
| Core clock, second stepping | 12.820 ns, slack >= 0 | -0.221 ns at global route; the 78 MHz ECO is the next milestone | run5, acb49dd |
| Hold | >= 0 | +0.061 ns at ff | run5, acb49dd |
| Scan shift | 40 ns | WNS +7.69 ns | run5, acb49dd |
| Insertion delay, skew | 3.5 ns, 0.7 ns at ss | 3.303 ns, 0.589 ns (`checks/clock_tree.py`, extracted) | run5, acb49dd |
| Clock-pin slew | 150 ps at tt | 183.0 ps on seven link clock pins: open | run5, acb49dd |
| Slew, capacitance | 0.75 ns, Liberty | 5 pins over at the link clock's root (0.948 ns): open | run5, acb49dd |
| Throughput | 1 cluster per core cycle | 100% (`FIGURE cluster_rate_pct`) | run5, bench workload run |
| Latency | at most 12 core cycles | 9 cycles | run5, bench workload run |
| Size | planned 38,000 cells | 41,339 logic cells (sign-off), 52,523 placed | run5, acb49dd |
| Outline | 3:2 at 46% starting utilization | core 2472.96 x 1648.32 um, die 2493.20 x 1670.08 um, 46.01% | run5, floorplan check |
| Static IR drop | 3% per rail | 0.55% (8.9 mV), fed at the met5 strap ends | run5, acb49dd |
| Power | none | 106.2 mW, about 68.5 mW of it the macros | run5, acb49dd |
| Coverage | 90% lines and branches | 100% and 100% | run5 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | run5 |
| Routing, antennas, DRC, LVS | clean | clean | run5, acb49dd |
| Scan chains | 8, shifted through | 8 chains, 4,753 flops pass (`checks/scan/run.py`) | run5, acb49dd |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
bench, coverage and mutants through `signoff`, the model's tests, synthesis, floorplan and
placement, the four-state reset check, the floorplan and scan-order check (and shows that it
fails on a mutated floorplan) and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs, about 25 minutes on 8 threads |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages into build/ptc/, each rerun only when its inputs' content changes |
| `make signoff THREADS=8` | every stage to GDS, the whole `signoff run`, then the own checks; about 75 minutes |
| `make bench` | the bench through `signoff` |
| `make model-check` | the reference model's tests |
| `make floorplan-check` | our floorplan and scan-order check on the placed database |
| `make fourstate-check` | our four-state Icarus check that no control output is unknown after a reset |
| `make clock-check` | our insertion delay and skew check on the final layout, and its failing case |
| `make scan-check` | our scan shift simulation through all eight chains, and its failing cases |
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
| checks/ | our own checks: floorplan and scan order, four-state reset, scan shift, clock tree insertion and skew |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tests/ | bench vectors (cases/), the review-finding fault patches (faults/) |
| doc/ | interface, plan, integration notes, verification plan, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- The link clock keeps the stock tree builder, whose root sits far from its pin (0.948 ns slew)
  and whose leaves under the strip buffer's write gates give 183 ps at tt. It needs a root of our
  own at the pin and leaf sizing, as the core clock has.
- The 78 MHz revision (12.820 ns) is the next milestone: -0.221 ns at global route in run5
  (-0.011 ns in run4, before the repair after the antenna diodes).
- Three mutants survive that nothing at the ports can show (signoff/pending).
- gray_to_binary is written twice, in the cluster input and the hit link.
- The RTL freeze is proposed at commit 0ec8d8e with the outline above (doc/interface.rst, RTL
  freeze).
