# Kasese-PTC

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC, one
flat block (`ptc`) in sky130 with sky130hd cells and eight sky130_sram_1kbyte_1rw1r_32x256_8
macros. The hit link writes the 64 front and 64 back strips of every crossing into a strip
buffer on its own 40 MHz clock. The core takes one calorimeter cluster per 75 MHz cycle, looks up
the strips of its crossing and the roads of its position, scores 12 roads at 32 intercept bins
and sends one trigger word nine cycles later. The ports, formats and rules are in
[doc/interface.rst](doc/interface.rst), and the plan with its floorplan and clocking in
[doc/plan.rst](doc/plan.rst).

<img src="runs/ptc_routed.png" alt="Routed block, run7" width="450">

The routed 75 MHz layout of run7 (`make pictures`). Clock trees alone: [core](runs/ptc_clock.png), [link](runs/ptc_clock_link.png).

## Targets and results

The 75 MHz figures come from run7 (commit d30ea87) and the 78 MHz figures from run13 (commit
8f315bc). Revision B's (with its spare cells) and revision B1's come from the working checkout at
8626b53 on 8 threads, whose layouts run15 repeated byte for byte (runs/eco.rst, Spare cells in
revision B and Revision B1); where a row names run14, the figure is release 1.3's layout without
spares.

| Target | Specification | 75 MHz (`ptc`) | 78 MHz (`ptc_78`) | Revision B (`ptc_78b`) | Revision B1 (`ptc_78b1`) |
|---|---|---|---|---|---|
| Core clock | 13.333 ns, 12.820 ns; slack >= 0 | WNS +0.569 ns | WNS +0.238 ns | WNS +0.239 ns | WNS +0.239 ns |
| Hold | >= 0 | +0.031 ns at ff | +0.056 ns at ff | +0.056 ns at ff | +0.056 ns at ff, func and shift |
| Scan shift | 40 ns | WNS +7.269 ns | +7.272 ns | +7.129 ns (run15) | +7.132 ns |
| Core clock tree | 3.5 ns insertion, 0.7 ns skew at ss | 3.304 ns, 0.463 ns | 3.289 ns, 0.454 ns | 3.275 ns, 0.440 ns | 3.274 ns, 0.440 ns |
| Link clock tree | the same | 2.602 ns, 0.432 ns | 2.592 ns, 0.443 ns | 2.591 ns, 0.442 ns | 2.591 ns, 0.442 ns |
| Clock-pin slew | 150 ps at tt | 127.1 ps | 127.7 ps | 130.2 ps (run15) | 131.2 ps |
| Slew, capacitance | 0.75 ns, Liberty | 0 pins over (worst 0.577 ns, SRAM pin) | 0 pins over (worst 0.641 ns, SRAM pin) | 0 pins over | 0 pins over |
| Port budgets left | cluster 45%, trigger 50%, hit link 10.0 ns | +2.974 ns, +4.365 ns | +1.592 ns, +3.707 ns | +1.595 ns, +3.716 ns (run14) | +1.595 ns, +3.715 ns |
| ECO cells touched | at most 3% (revision B: 300 cells; B1: none) | - | 1,554 (2.94%) | 160 of 300, and 764 spare cells | 0 cells, 22 nets rerouted (at most 100) |
| Masks changed | B1: none below mcon | - | - | all (new tapeout) | mcon, met1 to met4 and their vias |
| Throughput | 1 cluster per core cycle | 100% | 100% | 100% | 100% |
| Latency | at most 12 core cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Size | planned 38,000 cells | 43,201 synthesized, 52,832 placed | 52,700 placed | 43,305 synthesized, 53,624 placed | 43,313 synthesized, 53,624 placed |
| Outline | 3:2 die at 46% starting utilization | 2486.76 x 1657.84 um, 46.01% | the same | the same | the same |
| Static IR drop | 3% per rail | 0.55% (8.8 mV) | 0.56% (8.9 mV) | 0.56% (8.9 mV) | 0.56% (8.9 mV) |
| Power | no limit (78 MHz goal 106.4 mW) | 106.4 mW | 107.04 mW, goal open | 107.19 mW, goal open | 107.20 mW, goal open |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Routing, antennas, DRC, LVS | clean | clean, worst antenna 69.9% (run13) | clean, worst antenna 69.97% | clean, worst antenna 69.97% | clean, worst antenna 69.97% (untouched `net2641`) |
| Scan chains | 8, shifted through | 4,753 flops pass | 4,753 flops pass | 4,785 flops pass | 4,785 flops pass |

Timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V, by
sign-off's own extraction. The size check counts synthesized cells without buffers and ties
(41,339 at 75 MHz). The margins and their history are in [doc/timing.rst](doc/timing.rst), the
power split in [doc/integration.rst](doc/integration.rst) and the ECO counts in
[runs/eco.rst](runs/eco.rst).

## Current release

Release 1.4 is made at commit f382eb2 but not yet complete. It adds 56 groups of spare cells (764
cells) to revision B (`ptc_78b`), whose layout is the second stepping's all-layer tapeout, and
revision B1 (`ptc_78b1`), which reads the STEPPING code 0x00B1 at address 7 and is made from
nine of those spares by a change in mcon and the metal layers above it alone. In run15, a fresh
clone at that commit with an empty build folder, `make signoff THREADS=8` took 2 h 37 min and
gave SIGNOFF PASS for `ptc` and SIGNOFF OPEN for `ptc_78` and `ptc_78b` on the pending power goal
alone, with release 1.0's and 1.2's databases and GDS for the first two. `ptc_78b1` passed 30
checks and was open on the power goal, but failed the record check, because its rows in
runs/signoff.csv were committed after f382eb2. Every own check and the mask list passed and
failed its bad input, and `make views` built the four layouts' views ([runs/run15.rst](runs/run15.rst)).
A release run at a commit with those rows and the release checks remain. Release 1.3 (commit 551519a, run14) is the last
complete release; the history is in [doc/releases.rst](doc/releases.rst).

## Open

Details are in [signoff/pending](signoff/pending), the [run records](runs/index.rst) and the
[documents](doc/index.rst).

- The 78 MHz power goal (106.4 mW) is not met, so the release checks of `ptc_78`, `ptc_78b` and
  `ptc_78b1` fail on it alone (run13, run14). Release 1.2 draws 107.04 mW, with 30 cells of the 3% budget left
  after four approaches ([runs/power.rst](runs/power.rst)).
- Revision B draws 107.19 mW and revision B1 107.20 mW, both pending on the same goal. B's patch
  adds 0.15 mW, mostly in scan-hop buffers and taps that follow functional data; the tied spares
  add only leakage.
- Revision B1's antenna repair (a layer change, then a spare diode) is unproven: in trials the
  layer change gave the same route and a spare diode, at the driver's end, did not lower the
  node. The stage uses the one mapping of its OR gates of three tried that routes with no node
  above the margin ([runs/eco.rst](runs/eco.rst), Revision B1).
- The router's access points can leave a via's li1 square a few nm off its pin, and no blockage
  moves them, so revision B1's stage moves such vias onto their pins after routing and draws back
  squares that the reroute removed (`eco/stepping/pin_vias.py`). Sign-off's routing, DRC and LVS
  judge the result.
- Sign-off counts spare cells in `cells_added` and its frozen exceptions do not take them out, so
  `ptc_78b`'s goal is 916 (the patch's 300 and 616 spares); `make eco-check-78b` holds the two
  apart.
- The spares hold no flip-flop, so a later fix that needs a register is an all-layer change.
- `rtl_b1/ptc_config.sv` copies revision B's module with one added read, as `rtl_b/` copies four
  of `rtl/`; `make rtl-b1-diff` and `make rtl-b-diff` give the changes.
- Sign-off's mutant seed 2 leaves one survivor, `u_cluster_in.write_s0` without reset, which no
  specified behaviour tells apart ([doc/verification.rst](doc/verification.rst)).
- Four core chains pass 300 um to 1.4 mm from the configuration registers, so their new flops hang
  on long scan hops (22 buffers), kept for a balanced four or five flops a chain.
- Rounds 1 to 5 and the patch touch 3.24% of the 75 MHz layout by our count (2.80% by sign-off's).
  The 3% budget covers the rounds alone, and the patch has its own 300 cells.
- The functional ECO's router rerouted `u_sorter/u_merge/road_l2[5]`, which the patch does not
  touch, and that net took 10 antenna diodes.
- `insert_buffer` crashed OpenROAD on the routed 78 MHz database and `repair_timing` stops on joined
  nets (RSZ-0074), so the rounds only resize. `net2602`, whose driver is already the largest
  buffer, reads 0.729 ns by our extraction (sign-off: 0.641 ns).
- The power rounds spent slack of other path groups, all still inside their budgets
  ([doc/timing.rst](doc/timing.rst)).
- At 78 MHz setup keeps 0.238 ns at ss, limited by the sorting lanes' compare logic. Hold at ff
  keeps 31 ps at 75 MHz and 56 ps at 78 MHz.
- Round 5 restores the antenna margin with diodes, since the installed router cannot put jumpers
  on these nets ([doc/releases.rst](doc/releases.rst), Release 1.2).
- Sign-off holds `net2198`, the one net with a routing rule, to the LEF's spacing, not the rule's.
- The SRAMs have a typical view only, with one power figure a clock edge, so every figure on a
  macro path, the power and the IR drop are estimates.
- gray_to_binary is written twice, in the cluster input and the hit link (RTL frozen at 0ec8d8e).
- The placer puts 16 hit-link registers near the centre, 1.4 mm from their pins. They have 7.4 ns
  to spare, so no placement constraint was added.

## Build and test

The test command is `make ci`, which `.ci/run` calls once it has checked the tools and installed
pytest. It runs bench, coverage and mutants of revisions A, B and B1 through `signoff`, the model's
tests, the four-state reset check, synthesis, floorplan and placement, the floorplan and
scan-order check with its failing case, and `signoff run --early` on the placed database.

Required tools are the `signoff` command (the project's sign-off), OpenROAD, OpenSTA (`sta`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Magic (used by sign-off's LVS), and
Python 3 with pytest, with sky130A under `$PDK_ROOT`. `THREADS` (default 4) pins the thread count
so that runs repeat exactly, and release figures come from `THREADS=8`.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs, about 25 minutes on 8 threads |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages into build/ptc/, each rerun only when its inputs' content changes |
| `make signoff THREADS=8` | every stage to GDS, the ECO rounds, revision B's ECO and spares, revision B1's metal-only change, `signoff run` on the four configurations (each in the background while the next stages build) and the own checks (3 h 0 min in run14, which ran the sign-off runs one after another) |
| `make eco`, `make eco-b`, `make eco-b1` | the ECO rounds on a copy of the frozen layout (build/ptc_78/), revision B's synthesis, functional ECO and spare cells (build/ptc_78b/), and revision B1's synthesis and metal-only change (build/ptc_78b1/) |
| `make rtl-b-diff`, `rtl-b1-diff` | revision B's change to the frozen RTL, and revision B1's to revision B's, as diffs |
| `make mask-list` | the masks that revision B1 changes, from its GDS against revision B's; fails on a mask below mcon, and must fail on revision B against the 78 MHz layout |
| `make hashes` | SHA-256 of the four final databases and GDS, into build/final.sha256 (also run by `make signoff`) |
| `make views` (or `make handoff`) | the hand-off views of the four layouts into build/handoff/ ([doc/integration.rst](doc/integration.rst), Views) |
| `make bench`, `model-check`, `fourstate-check` | the bench through `signoff`, the reference model's tests, and our four-state Icarus check that no control output is unknown after a reset |
| `make floorplan-check`, `clock-check`, `scan-check`, `paths`, each also with `-78`, `-78b` and `-78b1` | our floorplan and scan-order, clock tree, scan shift and worst-path checks on the four layouts, each with a failing case (for revisions B and B1 made from their layouts) |
| `make eco-check`, `eco-check-78b`, `eco-check-78b1` | our count of the cells that the ECO touched and of frozen items, on the 78 MHz layout, on revision B's patch (300 cells) and spares (764), and on revision B1 (none), with failing cases |
| `make antenna-margin` | our antenna margin check, which fails when a net of a final layout is above 70% of an antenna limit and must fail on release 1.1's 78 MHz layout (also run by `make signoff`) |
| `make early` | `signoff run --early` on the placed database |
| `make pictures` | the layout pictures in runs/ from the final DEF |

## Repository

| Folder or file | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, with `ptc` as the top (frozen) |
| rtl_b/, rtl_b1/ | revision B's copies of the modules that KEY_MIN changes, and revision B1's copy of `ptc_config` |
| design.json, design_b.json, design_b1.json | the design files of revisions A, B and B1 |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model, its tests and the generator of the bench's vectors |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | the Tcl flow, with settings in flow/ptc/setup.tcl and stage scripts in flow/scripts/ |
| checks/ | our own checks (floorplan and scan order, four-state reset, scan shift, clock tree, worst paths, ECO cell count), with the antenna margin check in flow/scripts/ |
| signoff/ | the sign-off configurations (ptc.toml, ptc_78.toml, ptc_78b.toml, ptc_78b1.toml), their shared settings, limits and faults, and the pending list |
| tests/ | bench vectors, the bad inputs of our checks and the review-finding fault patches |
| eco/ | the ECO rounds of the 78 MHz revision with their analysis scripts, the power trials (eco/trials/), revision B's functional ECO (eco/key_min/) and spare-cell stage (eco/spares/), and revision B1's metal-only ECO (eco/stepping/) |
| doc/ | interface, plan, integration notes, timing margins, verification plan, design review, releases |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
