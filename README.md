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

**Release 1.3 is commit 551519a.** It adds revision B of the second stepping, `ptc_78b`:
release 1.2's 78 MHz layout with the KEY_MIN register (address 6), added by a functional ECO.
run14 ran `make signoff THREADS=8`, `make views` and `signoff run --release` on the three
configurations in a fresh clone at that commit, with an empty build folder
([runs/run14.rst](runs/run14.rst)). `ptc` gave SIGNOFF PASS with 31 checks (database 145d0399...,
GDS 5853fedd..., release 1.0's). `ptc_78` gave SIGNOFF OPEN, 31 checks passed and only the
pending power goal open, with release 1.2's database d8e6d388... and GDS 9b3d9e18....
`ptc_78b` gave SIGNOFF OPEN, 31 checks passed and only the pending power goal open (107.19 mW),
with database 6a4f77eb... and GDS f560628f.... Every own check passed on the three layouts and
failed its bad input, and `make views` built the three layouts' views. `signoff run --release` gave SIGNOFF PASS for `ptc` (31 checks; run again alone after the first
attempt, one of three run side by side, lost a routing-check process to the machine's memory
limit), and SIGNOFF FAIL for `ptc_78` and `ptc_78b` on the pending power goal alone, with 31
checks passed each, since the release bars admit no open item.

What changed from release 1.2 (commit 8f315bc) to release 1.3:

- KEY_MIN (Interface, Revision B): every candidate whose key is below it scores nothing. Reset
  0, which changes nothing; 0x88 or more gives the no-match word. The frozen RTL in `rtl/` is
  unchanged; `rtl_b/` holds revision B's copies of `ptc_config`, `ptc_cluster_in`,
  `ptc_trigger_out` and `ptc` (`make rtl-b-diff` shows the change), named by `design_b.json`.
  No stage is added and the latency stays 9.
- The bench and the model apply KEY_MIN per candidate under the bench define `PTC_REV_B`, which
  only `design_b.json` sets; revision A runs every check unchanged. On `ptc_78b`: 16 bench
  items, coverage 100% and 100%, mutants 30 of 30 and 20 of 20, gatesim on revision B's
  synthesis and on the ECO netlist.
- The functional ECO (`make eco-b`, `eco/key_min/`, [runs/eco.rst](runs/eco.rst), Revision B)
  adds 32 scan flops, 73 gates in front of the existing logic, 12 taps, 22 scan-hop buffers and
  21 antenna diodes, 160 cells in all against a budget of 300, and moves, resizes or removes no
  cell. Sign-off's equivalence and RTL checks compare the layout with revision B's netlist, and
  its frozen check holds ports, pins, pin order, outline, placement and the clock tree (with the
  32 new sinks listed) against release 1.2's 78 MHz layout.
- `signoff/ptc_78b.toml` carries every limit and goal of `ptc_78` and the 300-cell budget. The
  power goal stays pending for `ptc_78b` (107.19 mW), as for `ptc_78`.
- `make signoff` and `make views` now include `ptc_78b`, and the own checks run on its layout
  with bad inputs made from it (`make floorplan-check-78b`, `clock-check-78b`,
  `scan-check-78b`, `paths-78b`, `eco-check-78b`, and `antenna-margin` on all three layouts).
  CI runs revision B's design, bench, coverage and mutants as well.
- `ptc` and `ptc_78` are unchanged; run14 compares their databases and GDS with release 1.2's by
  SHA-256.

**Release 1.2 was commit 8f315bc.** run13 ran `make signoff THREADS=8`, `make views` and
`signoff run --release` on both configurations in a fresh clone at that commit, with an empty
build folder ([runs/run13.rst](runs/run13.rst)). `ptc` (75 MHz) gave SIGNOFF PASS with 31
checks and its release check SIGNOFF PASS with 31. `ptc_78` (78 MHz) gave SIGNOFF OPEN, 31
checks passed and only the pending power goal open; its release check gave SIGNOFF FAIL on that
goal alone (31 checks passed), since the release bars admit no open item. Our antenna margin
check passed on both layouts in the same run: no net is above 70% of an antenna limit, and the
check failed on release 1.1's 78 MHz layout, as it must.

Since release 1.2, `make eco` copies the last round's files onto `6_final.*` only when they
differ: in run13 that copy, made again by `make views`, ran while the 78 MHz release check read
the database, and that check had to be run again (runs/run13.rst). No layout changed.

What changed from release 1.1 (commit 1857e05) to release 1.2:

- The 78 MHz revision has a fifth ECO round (`eco/round5.tcl`) that gives it the 75 MHz
  revision's antenna margin: no ratio above 70% of its limit, a 30% ratio margin as OpenROAD's
  repair counts it. Release 1.1's 78 MHz layout had 74 nets above 70% (40 above 77%, the worst
  at 99.5%), all rerouted by the power round 2, which repaired only nets over their limit. The
  round puts 213 diodes at the violating gates, as many as each node's limit needs, and moves
  or resizes no cell; one weakly driven net, `net2198`, is rerouted with wider spacing so that
  its slew stays under the limit. The worst ratio is now 69.97% of its limit, on a net that
  round 5 did not touch. Setup is +0.238 ns at ss (from +0.250), hold +0.056 ns at ff (from
  +0.052), 1,554 of 52,832 cells are touched in all rounds (2.94%) and the power is 107.04 mW
  (from 107.03). Jumpers were
  read and tried first: the installed router inserts them only on global routes of a block
  with no detailed wiring, its guide model saw few of these nets, and 64 of the 74 violations lie
  on met3 and met4, whose jumper layer would be met5, above the signal layers
  ([runs/eco.rst](runs/eco.rst), Round 5).
- From round 5 on, the round driver (`flow/scripts/eco.tcl`) repairs every net above the margin,
  not only nets over their limit. Rounds 1 to 4 keep their loop and give release 1.1's databases
  byte for byte (round 4: 6245a463...), so round 5 is the one change to the layout.
- `make antenna-margin` is a check: `make signoff` fails when a net on either final layout is
  above 70% of an antenna limit, and the check must fail on release 1.1's 78 MHz layout.
- Release 1.1's notes took a 30% ratio margin to leave ratios at 1/1.3, 77% of their limits.
  OpenROAD's repair counts it as 30% off the limit, so it leaves them at 70%, as the 75 MHz
  layout's worst of 69.9% shows. The notes, the check and the round use 70%.
- The 75 MHz revision is unchanged: its final database is release 1.0's (145d0399...) and its
  GDS 5853fedd..., by SHA-256.
- A fourth approach to the 78 MHz power goal, wider spacing of the busiest long nets, was
  estimated and tried ([runs/power.rst](runs/power.rst), Fourth approach). Coupling is a third
  of the data nets' switching power (4.45 of 13.78 mW). A routing rule that keeps the
  neighbouring tracks free on met2 to met4 was given to the 1,000 nets that carry the most of
  it, in trial round 5 (`eco/trials/round5.tcl`, on release 1.1's layout). It routed clean and
  saved 0.22 mW (106.81 mW by sign-off's power, the best figure of any layout), but took 119
  antenna diodes, and the cells left of the budget could not close the rest. The trial is not
  part of the revision; after round 5's diodes, 30 cells of the budget are left.
- The targets table's power row says that the specification sets no power limit; 106.4 mW is
  the 78 MHz revision's release goal.

What changed from release 1.0 (commit 457d66e) to release 1.1:

- The 78 MHz revision has three more ECO rounds for power (eco/round2.tcl to round4.tcl): 376
  buffers taken out and 893 cells sized down, then 55 cells sized up for setup and slew. It
  draws 107.03 mW at ss on the sustained workload, from 108.39 mW, with +0.250 ns setup, +0.052 ns
  hold at ff, no pin over the slew limit and 2.54% of the cells touched. The goal of 106.4 mW is
  not met. It stands in `signoff/pending`, with the analysis and the approaches in
  [runs/power.rst](runs/power.rst) and the rounds in [runs/eco.rst](runs/eco.rst).
- The 75 MHz revision is unchanged: its final database has release 1.0's SHA-256
  (145d0399edfbd208...).
- The review findings of release 1.0 are fixed: the size figure (P1) and the macro power (P2)
  in this README and the integration notes, supply pins in the Liberty models with a
  chip-level OpenSTA check (P3), and the SHA-256 of both revisions' final databases and GDS in
  every run record, written by `make hashes` (P4).

## Targets and results

All timing is at ss, 1.60 V, 100 C with 5% OCV (10% on the macros) and hold at ff, -40 C, 1.95 V,
from sign-off's own extraction unless a row says otherwise. The design has one level, so its flat
timing is the top's own timing. The 75 MHz figures are from run7 (commit d30ea87), whose layout
run8, run9, run11 and run13 repeated byte for byte. The 78 MHz figures are from run13 (commit
8f315bc), release 1.2's layout, unless a row names another run. Revision B's figures are from
run14 (commit 551519a).
The margins are discussed in [doc/timing.rst](doc/timing.rst).

| Target | Specification | 75 MHz revision | 78 MHz revision | Revision B (78 MHz) |
|---|---|---|---|---|
| Core clock | 13.333 ns, 12.820 ns; slack >= 0 | WNS +0.569 ns | WNS +0.238 ns (release 1.1: +0.250, release 1.0: +0.246) | WNS +0.240 ns |
| Hold | >= 0 | +0.031 ns at ff | +0.056 ns at ff (release 1.1: +0.052, release 1.0: +0.054) | +0.056 ns at ff, in func and shift |
| Scan shift | 40 ns | WNS +7.269 ns | +7.272 ns | +7.133 ns |
| Insertion delay, skew | 3.5 ns, 0.7 ns at ss | core 3.304 and 0.463 ns, link 2.602 and 0.432 ns (`checks/clock_tree.py`) | the same trees: core 3.289 and 0.454 ns, link 2.592 and 0.443 ns | core 3.275 and 0.440 ns, link 2.591 and 0.442 ns |
| Clock-pin slew | 150 ps at tt | 127.1 ps | 127.7 ps | 130.1 ps |
| Slew, capacitance | 0.75 ns, Liberty | 0 pins over (worst 0.577 ns at an SRAM address pin) | 0 pins over (worst 0.641 ns at an SRAM address pin) | 0 pins over |
| Port budgets | cluster 45%, trigger 50%, hit link 10.0 ns | +2.974 and +4.365 ns left | +1.592 and +3.707 ns left (release 1.1: +1.592 and +3.755, release 1.0: +2.661 and +4.052) | +1.595 and +3.716 ns left |
| ECO cells touched | at most 3% of the frozen standard cells | - | 1,554 of 52,832 (2.94%, `checks/eco_cells.py`, with round 5's 213 antenna diodes; sign-off, which leaves diodes out, counts 2.54%) | functional ECO: 160 of 52,700 (0.30%) against the 78 MHz layout, within its budget of 300 cells (`checks/eco_cells.py`, 21 diodes included; sign-off counts 139); with rounds 1 to 5, 1,714 of 52,832 (3.24%) against the 75 MHz layout (sign-off: 1,488, 2.80%) |
| Throughput | 1 cluster per core cycle | 100% (`FIGURE cluster_rate_pct`) | 100% | 100% |
| Latency | at most 12 core cycles | 9 cycles | 9 cycles | 9 cycles |
| Size | planned 38,000 cells | 43,201 cells in the synthesized netlist (sign-off's `synth_cells`), of which 41,339 are not buffers or ties (the count that the size check holds against its ceiling); 52,832 standard cells placed | 52,700 placed | 43,305 cells synthesized; 52,860 placed |
| Outline | 3:2 die at 46% starting utilization | die 2486.76 x 1657.84 um (1.5000), core 2472.96 x 1648.32 um, 46.01% | the same | the same |
| Static IR drop | 3% per rail | 0.55% (8.8 mV), fed at the met5 strap ends | 0.56% (8.9 mV) | 0.56% (8.9 mV) |
| Power | none: the specification sets no power limit. 78 MHz release goal (not a specification limit): at most 106.4 mW, the 75 MHz revision's figure of release 1.0 | 106.4 mW: 48.0 mW the macros' stated 6 mW each, 20.5 mW the macro view's internal power, 37.9 mW the standard cells | 107.04 mW (48.0, 21.2 and 37.8 mW); open, 0.64 mW over the goal (release 1.1: 107.03 mW, release 1.0: 108.39 mW) | 107.19 mW; open, 0.79 mW over the goal (pending as for the 78 MHz revision) |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Routing, antennas, DRC, LVS | clean | clean; worst antenna ratio 69.9% of its limit, no net above 70%, so the base flow's 30% ratio margin holds (`make antenna-margin`, run13) | clean; worst antenna ratio 69.97% of its limit, no net above 70%, so the 30% ratio margin holds after round 5 (release 1.1: 99.5%, 74 nets above 70%) | clean; worst antenna ratio 69.97% of its limit on the same untouched net, no net above 70% |
| Scan chains | 8, shifted through | 8 chains, 4,753 flops pass (`checks/scan/run.py`) | the same on the ECO netlist | 8 chains, 4,785 flops pass, with the ECO's chain report |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
bench, coverage and mutants through `signoff`, the model's tests, synthesis, floorplan and
placement, the four-state reset check, the floorplan and scan-order check (and shows that it
fails on a mutated floorplan) and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs, about 25 minutes on 8 threads |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages into build/ptc/, each rerun only when its inputs' content changes |
| `make signoff THREADS=8` | every stage to GDS, `signoff run` on the 75 MHz configuration, the ECO rounds, `signoff run` on the 78 MHz configuration, revision B's ECO and `signoff run` on `ptc_78b`, then the own checks on the three layouts, the antenna margin check among them; 2 hours 11 minutes on 8 threads in run13, before revision B |
| `make eco` | the ECO rounds of eco/ on a copy of the frozen layout, into build/ptc_78/ |
| `make eco-b` | revision B: its synthesis and the functional ECO (`eco/key_min/key_min.tcl`) on the 78 MHz layout, into build/ptc_78b/ |
| `make rtl-b-diff` | revision B's change to the frozen RTL, as a diff of `rtl_b/` against `rtl/` |
| `make hashes` | SHA-256 of the three final databases and GDS, into build/final.sha256 (also run by `make signoff`) |
| `make views` (or `make handoff`) | the hand-off views of the three layouts into build/handoff/ptc_75/, ptc_78/ and ptc_78b/: GDS, LEF abstract, Liberty at ss, tt and ff with supply pins, Verilog with and without supplies, SPEF at each corner, SDC of each mode; each model is timed in a chip netlist by OpenSTA, and that check must fail on the model as written |
| `make bench` | the bench through `signoff` |
| `make model-check` | the reference model's tests |
| `make floorplan-check` | our floorplan and scan-order check on the placed database, and its failing case |
| `make fourstate-check` | our four-state Icarus check that no control output is unknown after a reset |
| `make clock-check` | our insertion delay and skew check of both clocks on the final layout, and its failing case |
| `make scan-check` | our scan shift simulation through all eight chains, and its failing cases |
| `make paths` | the worst path of each group at 13.333 and 12.820 ns, and its failing case |
| `make eco-check` | our count of the cells the ECO touched and of frozen cells, pins and outline, and its failing cases |
| `make floorplan-check-78`, `clock-check-78`, `scan-check-78`, `paths-78` | the same checks on the 78 MHz layout |
| `make floorplan-check-78b`, `clock-check-78b`, `scan-check-78b`, `paths-78b`, `eco-check-78b` | the same checks on revision B's layout, each with a bad input made from it; `eco-check-78b` holds the functional ECO to 300 cells, diodes included, and gives the share of all rounds and the patch against the 75 MHz layout |
| `make antenna-margin` | our antenna margin check: the worst antenna ratios of both final layouts as a share of their limits, failing when a net is above 70% of a limit, a 30% ratio margin as OpenROAD's repair counts it (`flow/scripts/antenna_margin.py --check`; it stops on a report line it cannot read); it must also fail on release 1.1's 78 MHz layout (round 4); run by `make signoff`, which fails with it |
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
| rtl/ | SystemVerilog, one module per file; the top is `ptc`; frozen |
| rtl_b/ | revision B's copies of the four modules that KEY_MIN changes; `design_b.json` names them with the rest of rtl/ |
| tb/ | the self-checking top-level testbench (12 runs) |
| model/ | the Python reference model, its tests and the generator of the bench's vectors |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own |
| flow/ | the Tcl flow: settings in flow/ptc/setup.tcl, stage scripts in flow/scripts/, floorplan, grid and scan in flow/ptc/ |
| checks/ | our own checks: floorplan and scan order, four-state reset, scan shift, clock tree insertion and skew, worst paths, ECO cell count (the antenna margin check is flow/scripts/antenna_margin.py) |
| signoff/ | the sign-off configurations (ptc.toml, ptc_78.toml, ptc_78b.toml; shared settings in ptc_common.toml, each revision's design file and faults in ptc_rev_a.toml and ptc_rev_b.toml), the locked limits, the 78 MHz and revision B limits and the pending list |
| tests/ | bench vectors and the bad inputs of our checks (cases/), the review-finding fault patches (faults/, with revision B's in faults/rev_b/) |
| doc/ | interface, plan, integration notes, timing margins, verification plan, design review |
| eco/ | the ECO rounds of the 78 MHz revision, one Tcl file a round, the power and antenna analysis scripts and the generators of the rounds, in eco/trials/ the power rounds that are not part of the revision, and in eco/key_min/ revision B's functional ECO (the patch in Verilog, its generator and gates, and the stage's script) |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- Revision B's power is 107.19 mW, 0.79 mW over the 78 MHz goal; the goal stays pending for
  `ptc_78b` (`signoff/pending`) with the analysis of the 78 MHz revision, and the release check of
  `ptc_78b` fails on it alone. The patch adds 0.15 mW, mostly the scan-hop buffers and taps that
  follow functional data.
- Revision B's RTL is kept as copies of four modules in `rtl_b/`, so `duplicates` lists them
  against `rtl/`; `make rtl-b-diff` gives the change itself.
- Four of the seven core chains pass 300 um to 1.4 mm from the configuration registers, so their
  new flops hang on long scan hops between two buffers (22 cells). A balanced count of four or
  five flops a chain was kept over shorter hops.
- Rounds 1 to 5 and the patch together touch 3.24% of the 75 MHz layout's cells by our count
  with diodes (1,714), and 2.80% by sign-off's count without them (1,488, from a scratch run of
  its frozen check with the 75 MHz layout as start). The 3% budget covers the timing rounds
  alone (2.94%); the patch has its own budget of 300 cells.
- The functional ECO's router rerouted one net that the patch does not touch
  (`u_sorter/u_merge/road_l2[5]`), which then took 10 antenna diodes.

- The 78 MHz power goal of 106.4 mW is not met (`signoff/pending`): release 1.2 draws 107.04 mW,
  0.64 mW over, and round 5's antenna diodes leave 30 cells of the 3% budget. Four approaches
  were tried
  (runs/power.rst). Sizing down and taking buffers out save power on exactly the long, busy nets
  where the antenna ratio and the slew then bind, and the diodes count against the budget; the
  edits that left a slow net were given back (1.36 mW saved, against 1.45 mW for the trial layout
  that broke the slew limit). Moving cells would save at most 0.24 mW for 1,000 cells. Wider
  spacing of the 1,000 busiest long nets saved 0.22 mW in a trial (106.81 mW, the best figure)
  for 119 diodes: the rerouted wires grew and moved to met1, so two thirds of the coupling power
  removed (0.38 of 0.56 mW) came back as capacitance to ground, and the neighbours' share did not
  appear, since the other wires of the band were pushed together. Flip-flops, clock gates, the clock tree and the macros, 70% of
  the power, are frozen.
- `signoff run --release` fails on `ptc_78` while the power goal is open, since an open item fails
  it: in run13 it failed on the goal alone, with 31 checks passing.
- `insert_buffer` crashed OpenROAD (signal 11) on the routed 78 MHz database, and `repair_timing`
  stops on joined nets (RSZ-0074), so the rounds mend setup and slew by resizes alone. One net,
  `net2602`, has its driver at the largest buffer and reads 0.729 ns by our extraction (sign-off's
  worst pin is 0.641 ns).
- The power rounds spent slack that other path groups had in plenty (doc/timing.rst): at 78 MHz
  the cluster inputs keep +1.592 ns of their budget (release 1.0: +2.661), the trigger outputs
  +3.707 ns (+4.052), the window to road unit group +4.937 ns (+5.728) and the link group
  +6.573 ns (+7.362). All are inside their budgets; the rounds held only the block's worst setup
  slack to 0.25 ns.
- The 78 MHz revision keeps 0.238 ns of setup at ss, limited by the deep compare logic of the
  sorting lanes (doc/timing.rst), and hold at ff keeps 31 ps at 75 MHz and 56 ps at 78 MHz.
- Round 5 restores the antenna margin with diodes, not jumpers: the installed router inserts
  jumpers only on global routes of a block with no detailed wiring, and 64 of the 74 nodes lie
  on met3 and met4, whose jumper layer is above the signal layers. Its count of diodes comes from
  the kit's tables and takes the pins of one net that share a layer and a ratio as one node; the
  driver's loop then checks the routed result and adds what is still short. Sign-off's count of
  touched cells leaves antenna diodes out (2.54%); ours counts them (2.94%).
- Sign-off notes that the one net with a routing rule, `net2198`, is held to the LEF's spacing
  and not to the rule's wider spacing, so its coupling is not checked against the rule.
- The SRAMs have a typical view only, and their view's power is one figure for each clock edge,
  so every figure on a macro path, the power and the IR drop are estimates.
- gray_to_binary is written twice, in the cluster input and the hit link. The RTL is frozen at
  commit 0ec8d8e, and the copy is left as it is.
- The placer puts 16 registers of the hit link near the centre of the block, 1.4 mm from their
  pins. They meet timing with 7.4 ns to spare, so no placement constraint was added.
