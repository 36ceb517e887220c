Integration
===========

Kasese-PTC is handed to chip integration as the hardened block ``ptc`` in two revisions, both
signed off in run7 (commit d30ea87). The
first stepping runs the core at 75 MHz and the second at 78 MHz. The second is made by timing
ECO rounds on the frozen 75 MHz layout. Both revisions therefore share the outline, pins,
macros, power grid, clock tree and flip-flops, and differ only in standard cells that were
resized, added or removed (at most 3% of them). The ports, formats, registers and reset
behaviour are given in the Interface, and the floorplan and clocking in the Plan. Revision B of
the second stepping adds one register by a functional ECO on the 78 MHz layout and carries spare
cells, and revision B1 adds a read-only code by a metal-only change (see the sections below).

Views
-----

``make views`` builds the views of the four layouts from the final databases, into
``build/handoff/ptc_75/``, ``build/handoff/ptc_78/``, ``build/handoff/ptc_78b/`` and
``build/handoff/ptc_78b1/``. They are not
kept in the repository.

=============================== ==================================================================
File                            Content
=============================== ==================================================================
``ptc.gds``                     final layout, with the kit's cells and the SRAM layouts merged
``ptc.lef``                     abstract: pins, supply pins at the met5 strap ends, and met1 to
                                met5 blocked over the whole outline
``ptc_ss_100C_1v60.lib``,       timing models at ss, tt and ff, each written in a session with
``ptc_tt_025C_1v80.lib``,       only its corner loaded, from the ``func`` SDC without the driving
``ptc_ff_n40C_1v95.lib``        cells, with that corner's extracted parasitics, and with VPWR and
                                VGND as supply pins
``ptc.v``, ``ptc.pg.v``         gate-level netlist with scan, without and with supply pins
``ptc_ss_100C_1v60.spef`` and   parasitics extracted from the final layout with the kit's rules
the tt and ff files
``ptc_func.sdc``,               constraints of each mode as the block was signed off, clocks
``ptc_shift.sdc``               propagated
``ptc_func_model.sdc``          the ``func`` constraints without the driving cells, from which
                                the timing models are written
``MANIFEST.txt``                size and SHA-256 of each file and the database it came from
=============================== ==================================================================

The timing models carry no derate and no port budgets, so the chip applies its own on-chip
variation to the block's arcs. Each model declares VPWR as its primary power and VGND as its
primary ground pin, with a voltage map at its corner's supply (1.60 V at ss, 1.80 V at tt and
1.95 V at ff), and every signal pin names them as its related supply pins, so a chip timer sees
no extra signal inputs. ``write_timing_model`` writes the supplies as plain input pins, so
``flow/scripts/liberty_supplies.py`` rewrites them in each model that ``make views`` builds.
Before a folder is complete, OpenSTA loads each model with the corner's cell library into a
small chip netlist (``checks/chip_top.v``) and times a chip register into ``clu_valid`` and
``hit_valid`` and ``clu_ready`` and ``hit_ready`` into a chip register. The same check must
fail on the model as written, with its supplies as signal pins, and ``make views`` stops if it
does not. The SRAMs have a typical view only, which is used at every
corner, so every arc through a macro is an estimate.

Outline and pins
----------------

The die is 2,486.76 um by 1,657.84 um, exactly 3:2, and the core 2,472.96 um by 1,648.32 um at
(6.90, 4.76) um. The rows keep the 2.72 um grid of the die's origin and fill the core from 5.44
to 1,651.04 um. The outline was fixed at the RTL freeze (Interface, RTL freeze) and is the same
in both revisions.

Ports are grouped by edge as the Plan, Floorplan, lists them: the hit link and ``clk_link`` on
the west edge beside the strip buffer row, the cluster link at the centre of the north edge, the
trigger output on the east edge across the middle band, resets, test and scan on the south edge,
and ``clk_core`` at the south-west corner. Signal pins are on met2 on the north and south edges
and on met3 on the east and west edges. The block uses met1 to met4 for signals and met4 and
met5 for power, and chip signals must not be routed across it.

Antennas
--------

Both layouts pass the antenna rule of the kit, and both keep a 30% ratio margin to it: no ratio
is above 70% of the limit that the rule sets at its pin. A chip team that adds wiring over the
block, or reads the rule more strictly, has that much room. The margin is counted as OpenROAD's
repair counts it (``repair_antennas -ratio_margin 30`` repairs every ratio above 70% of its
limit). ``make antenna-margin``, part of ``make signoff``, runs ``check_antennas -verbose`` on each
final layout and ``flow/scripts/antenna_margin.py --check``, which fails when a net is above 70%
of a limit; it also runs on release 1.1's 78 MHz layout, which it must fail. On release 1.2's
layouts (run13):

=================== ================================== ==================================== ==========
Revision            Repair                             Worst ratio                          Nets > 70%
=================== ================================== ==================================== ==========
75 MHz              base flow, diodes at a 30% margin  69.87% (met3 side area 279.5 of 400, 0
                                                       ``net2072``)
78 MHz              round 5, diodes at a 30% margin    69.97% (met4 side area 3285.1 of     0
                                                       4695.2, ``net2641``, untouched by
                                                       round 5)
=================== ================================== ==================================== ==========

Release 1.1's 78 MHz layout kept no margin on the nets that its power round rerouted: 74 nets
were above 70% of a limit, 40 above 77%, and the worst at 99.5%. Round 5 put 213 diodes at their
violating gates (ECO rounds of the 78 MHz revision, Round 5), and every later ECO round repairs
every net above the margin.

Clocks and port timing
----------------------

``clk_core`` and ``clk_link`` are asynchronous to each other. The crossings between them are
handled inside the block, and the chip needs no timing relation between the two.

============ ========================= ========== ================================================
Clock        Period in ``func``        ``shift``  Insertion delay and skew at ss, tt and ff
============ ========================= ========== ================================================
``clk_core`` 13.333 ns, 12.820 ns in   40 ns      3.304 and 0.463 ns, 1.893 and 0.256 ns,
             the 78 MHz revision                  1.277 and 0.170 ns (limit 3.5 and 0.7 ns at ss)
``clk_link`` 25 ns                     40 ns      2.602 and 0.432 ns, 1.490 and 0.270 ns,
                                                  1.007 and 0.189 ns (same limits)
============ ========================= ========== ================================================

The figures are the latest sink and the spread of all sinks, macro clock pins included, from
``checks/clock_tree.py`` with sign-off's parasitics of the 75 MHz layout. The ECO leaves the
trees alone, and release 1.2's 78 MHz layout reads up to 15 ps less through the coupling of the
rerouted data wires (3.289 and 0.454 ns for ``clk_core``, 2.592 and 0.443 ns for ``clk_link``
at ss, run13). The mean arrival at the registers, from which the port
budgets count, is 2.959 ns for ``clk_core`` and 2.176 ns for ``clk_link`` at ss. The chip
balances the core clock of the neighbouring blocks against that arrival.

The budgets outside the block for all ports are given in the Interface, Timing at the ports,
for both periods. They are counted from the mean clock arrival at the block's port registers.
Every output is driven straight from a register. The block is timed with a
``sky130_fd_sc_hd__buf_4`` driving each input and a 10 fF load on each output.

Resets
------

Both resets are active low and may be asserted and released at any time, because the block
synchronizes each release on the clock of its domain. Each must be held for at least four cycles
of that clock, and both clocks must run during either reset (Interface, Resets). Either reset
can be applied alone. ``clu_ready`` and ``hit_ready`` tell the chip when the block accepts words
again. In test mode the reset synchronizers are bypassed, and the resets then act straight from
the pins.

Power
-----

The block has two supply nets, VPWR and VGND, and the macros' ``vccd1`` and ``vssd1`` are joined
to them inside. The supply pins are the two ends of each met5 strap, on the east and west die
edges (1.6 um straps, one of each net every 50 um). The chip grid must join each strap at both
ends. A strap fed from one end only sees four times the drop, since the drop of a strap with an
even load is I x R / 2 from one end and I x R / 8 from both.

The specification's limit of 3% per rail applies to the static drop inside the block, measured
from the strap ends at the power of the sustained workload. The drop of the chip grid up to
those ends adds to it and belongs to the chip's share. Sign-off measured 106.4 mW at 75 MHz
(run7) and 107.0 mW at 78 MHz (release 1.2, run13) on the sustained workload at ss. Of these,
48.0 mW is the macros' stated 6 mW each, which sign-off adds to the macro view's own internal
power, 20.5 mW at 75 MHz and 21.2 mW at 78 MHz. The standard cells draw the rest, 37.9 and
37.8 mW. Both parts of the macros' power are
estimates, since the view gives one figure for each clock edge and nothing for the array. The
static drop is 0.55% (8.8 mV) on VPWR and 0.52% on VGND at 75 MHz, and 0.56% (8.9 mV) and
0.53% at 78 MHz. Release 1.1 was to bring the 78 MHz revision to 106.4 mW. Its ECO rounds took
it from 108.4 mW to 107.0 mW, and the rest of the goal is open (the run record Power of the
78 MHz revision). A fourth approach tried since, wider spacing of the busiest long nets, did not
reach it either. Release 1.2's round 5 adds 213 antenna diodes and leaves the power at
107.04 mW (107.03 mW in release 1.1).

Scan and test
-------------

The block is signed off in two modes, ``func`` (``test_mode`` and ``scan_en`` at 0) and
``shift`` (both at 1, both clocks at 25 MHz). ``test_mode`` is held at 1 in all test modes. It
bypasses the reset synchronizers and holds the macro selects off, and ``scan_en`` is also the
test enable of the clock gates. Every flip-flop is on one of the eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]``. Each chain stays on one clock, and the link-domain flops
form a chain of their own, from ``scan_in[0]`` to ``scan_out[0]`` (499 flops). The seven core
chains hold 607 or 608 flops each. The macros are not in the chains and are not
tested by scan, and since their selects are off in test mode, shifting leaves their contents
alone.

Revision B
----------

Revision B (``ptc_78b``) is the 78 MHz layout of release 1.2 with KEY_MIN at address 6
(Interface, Revision B), added by a functional ECO (Plan, Revision B). For the chip it is a
drop-in replacement of that revision:

- Outline, pins, pin order, supply straps, macros and the clock trees' cells are unchanged; sign-off's
  frozen check holds them against release 1.2's 78 MHz layout, and no cell of that layout moved.
- The ports and their budgets are unchanged. The cluster inputs keep +1.595 ns and the trigger
  outputs +3.716 ns of their budgets at 12.820 ns, within a few ps of release 1.2.
- KEY_MIN resets to 0, at which the block classifies exactly as revision A. Software that never
  writes address 6 sees no difference, except that address 6 now reads back what was written
  there (bits 7:0).
- The clock trees gained 32 sinks on existing leaves. ``clk_core`` reads 3.275 ns of insertion and
  0.440 ns of skew at ss, and the worst clock-pin slew is 130.1 ps at tt (127.7 ps before).
- The seven core scan chains hold 612 or 613 flops (607 or 608 before), and the chain order is
  in the ECO's chain report (``build/ptc_78b/reports/scan_chains.rpt``), which the tester's
  patterns must follow. The link chain is unchanged.
- Power on the sustained workload is 107.19 mW at ss, 0.15 mW above release 1.2's 78 MHz layout.
- ``make views`` writes its views into ``build/handoff/ptc_78b/``, with the same files as the
  other revisions.

Spare cells and revision B1
---------------------------

Revision B's layout carries 56 groups of spare gates (764 cells, Plan, Spare cells) for fixes
that change metal masks only. For the chip they are invisible: every input is tied low by its
group's ``conb_1``, every output is open, and none is on a clock net or scan chain, so they never
toggle and the ports, timing, clock trees, chains and power of revision B are as before. A later
fix can use inverters, NAND, NOR, mux, XOR and buffer gates and diodes near the configuration
registers, the cluster input and the trigger output or on a 200 um grid, but no register, so a
fix that needs a flip-flop is an all-layer change.

Revision B1 (``ptc_78b1``) is revision B with STEPPING at address 7 (Interface, Revision B1),
made from eight of those spares by a metal-only change (Plan, Revision B1). It is a drop-in
replacement of revision B:

- The masks that change are mcon and the metal and via layers above it, as ``make mask-list``
  lists them from the two GDS files. Every mask below mcon, li1 included, is identical.
- Cells, places, fill, outline, pins, pin order and the clock trees are those of revision B,
  which sign-off's frozen check holds (``base_layers``).
- The scan chains and their order are revision B's (``build/ptc_78b/reports/scan_chains.rpt``).
- Software that reads address 7 gets 0x00B1 on revision B1 and 0 on revisions A and B. Nothing
  else differs at the ports.
- ``make views`` writes its views into ``build/handoff/ptc_78b1/``.

Macros
------

The eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros come with a typical view only (TT,
1.8 V, 25 C). We time them with that view at both corners and a derate of 10%, and any figure
on a path to or from a macro is an estimate. Their view gives an internal power for each
clock edge but nothing for the array, so sign-off adds the stated 6 mW of each macro to the
view's own figure, and both parts of the macros' power are estimates.
