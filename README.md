# Kasese-PTC

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC, one
flat block (`ptc`) in sky130 with sky130hd cells and eight sky130_sram_1kbyte_1rw1r_32x256_8
macros. The hit link writes the 64 front and 64 back strips of every crossing into a strip
buffer on its own 40 MHz clock. The core takes one calorimeter cluster per 75 MHz cycle, looks up
the strips of its crossing and the roads of its position, scores 12 roads at 32 intercept bins
and sends one trigger word nine cycles later. The ports, formats and rules are in
[doc/interface.rst](doc/interface.rst), and the plan with its floorplan and clocking in
[doc/plan.rst](doc/plan.rst).

![Routed block, run4](runs/ptc_routed.png)

The picture shows run4 after routing: the road bank's four macros along the north edge
(mirrored), the strip buffer's four along the south edge, and the routed standard cells of the
middle band. Our own core clock tree is drawn alone in [runs/ptc_clock.png](runs/ptc_clock.png):
the trunk leaves the south-west pin northwards, turns east in the middle band and splits into
centres, branches, taps and leaves. Both pictures come from `make pictures`
(`flow/scripts/picture.py`).

**The block is not signed off.** run4 (commit cfdea2b, a fresh clone built from an empty folder
with `make signoff THREADS=8`) reached GDS and passed 28 sign-off checks, DRC, LVS, routing,
antennas, slack, equivalence, gate-level runs, crossings and IR drop among them. It failed
electrical (slew on nets with late antenna diodes, one SRAM read pin at 30.8 fF) and clocks (ten
link clock pins at 182 ps at tt). Both stand in `signoff/pending` with their figures; the flow
changes that address them are committed and have not yet been through sign-off. Our own checks
all passed in run4 and each failed its bad input.

## Targets and results

All timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V,
from sign-off's own extraction unless a row says otherwise. The design has one level, so its flat
timing is the top's own timing.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, first stepping | 13.333 ns, slack >= 0 | WNS +0.685 ns (sign-off, every corner and mode) | run4, cfdea2b |
| Core clock, second stepping | 12.820 ns, slack >= 0 | -0.011 ns at global route; the 78 MHz ECO is the next milestone | run4, cfdea2b |
| Hold | >= 0 | +0.059 ns at ff | run4, cfdea2b |
| Scan shift | 40 ns | WNS +7.68 ns | run4, cfdea2b |
| Insertion delay, skew | 3.5 ns, 0.7 ns at ss | 3.318 ns, 0.603 ns (`checks/clock_tree.py`, extracted) | run4, cfdea2b |
| Clock-pin slew | 150 ps at tt | 181.9 ps on ten link clock pins: open | run4, cfdea2b |
| Slew, capacitance | 0.75 ns, Liberty | 609 pins over on nets with diodes, one SRAM pin at 30.8 fF: open | run4, cfdea2b |
| Throughput | 1 cluster per core cycle | 100% (`FIGURE cluster_rate_pct`) | run4, bench workload run |
| Latency | at most 12 core cycles | 9 cycles | run4, bench workload run |
| Size | planned 38,000 cells | 41,339 logic cells (sign-off), 52,419 placed | run4, cfdea2b |
| Outline | 3:2 at 46% starting utilization | core 2472.96 x 1648.32 um, die 2493.20 x 1670.08 um, 46.01% | run4, floorplan check |
| Static IR drop | 3% per rail | 0.55% (8.8 mV), fed at the met5 strap ends | run4, cfdea2b |
| Power | none | 105.7 mW, 68.5 mW of it the macros | run4, cfdea2b |
| Coverage | 90% lines and branches | 100% and 100% | run4 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | run4 |
| Routing, antennas, DRC, LVS | clean | clean | run4, cfdea2b |
| Scan chains | 8, shifted through | 8 chains, 4,753 flops pass (`checks/scan/run.py`) | run4, cfdea2b |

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

- Electrical and clock-pin slew from run4, as above; the next `make signoff` checks the fixes.
- The 78 MHz revision (12.820 ns) is the next milestone: -0.011 ns at global route in run4.
- Three mutants survive that nothing at the ports can show (signoff/pending).
- gray_to_binary is written twice, in the cluster input and the hit link.
- The RTL freeze is proposed at commit 0ec8d8e with the outline above (doc/interface.rst, RTL
  freeze).
