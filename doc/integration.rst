Integration
===========

Kasese-PTC is handed to chip integration as the hardened block ``ptc`` in two revisions. The
first stepping runs the core at 75 MHz and the second at 78 MHz. The second is made by timing
ECO rounds on the frozen 75 MHz layout. Both revisions therefore share the outline, pins,
macros, power grid, clock tree and flip-flops, and differ only in standard cells that were
resized, buffered or moved (at most 3% of them). The ports, formats, registers and reset
behaviour are given in the Interface, and the floorplan and clocking in the Plan.

Views
-----

=============================== ======================================================
View                            Content
=============================== ======================================================
GDS                             final layout
LEF                             abstract with pins, obstructions and supply pins
Liberty                         timing model of the block at the slow and fast corners
Netlist                         gate-level Verilog, with scan
SPEF                            parasitics extracted from the final layout
SDC                             one per mode, ``func`` and ``shift``
=============================== ======================================================

Every view is delivered for each revision, together with the ECO scripts and a note on the
timing margins. The Makefile is to build the views from a clean checkout with the installed
tools, and none of them is kept in the repository. The targets that build them are planned.

Outline and pins
----------------

The die is 2,493.20 um by 1,670.08 um and the core 2,472.96 um by 1,648.32 um, with a margin of
about 10 um on each side for pins and supply feeds. The outline was computed from the
synthesized netlist at the RTL freeze (Interface, RTL freeze) and stays fixed for both revisions.

Ports are grouped by edge as the Plan, Floorplan, lists them: the hit link and ``clk_link`` on
the west edge beside the strip buffer row, the cluster link at the centre of the north edge, the
trigger output on the east edge across the middle band, resets, test and scan on the south edge,
and ``clk_core`` at the south-west corner. Signal pins are on met2 on the north and south edges
and on met3 on the east and west edges. The block uses met1 to met4 for signals and met4 and
met5 for power, and chip signals must not be routed across it.

Clocks and port timing
----------------------

``clk_core`` and ``clk_link`` are asynchronous to each other. The crossings between them are
handled inside the block, and the chip needs no timing relation between the two.

============ ========================= ========== =========================================
Clock        Period in ``func``        ``shift``  Insertion delay and skew at ss
============ ========================= ========== =========================================
``clk_core`` 13.333 ns, 12.820 ns in   40 ns      at most 3.5 ns and 0.7 ns, macro clock
             the 78 MHz revision                  pins included
``clk_link`` 25 ns                     40 ns      no limit of its own
============ ========================= ========== =========================================

The measured insertion delay and skew of both revisions are filled in from the sign-off run.
The chip balances the core clock of the neighbouring blocks against that insertion delay.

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
those ends adds to it and belongs to the chip's share. The Plan estimates about 100 mW in total
and about 1% drop per rail. The measured power and drop are filled in from the sign-off run.

Scan and test
-------------

The block is signed off in two modes, ``func`` (``test_mode`` and ``scan_en`` at 0) and
``shift`` (both at 1, both clocks at 25 MHz). ``test_mode`` is held at 1 in all test modes. It
bypasses the reset synchronizers and holds the macro selects off, and ``scan_en`` is also the
test enable of the clock gates. Every flip-flop is on one of the eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]``. Each chain stays on one clock, and the link-domain flops
form a chain of their own. Which pair of scan pins carries the link chain, and the length of
each chain, are filled in from the sign-off run. The macros are not in the chains and are not
tested by scan, and since their selects are off in test mode, shifting leaves their contents
alone.

Macros
------

The eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros come with a typical view only (TT,
1.8 V, 25 C). We time them with that view at both corners and a derate of 10%, and any figure
on a path to or from a macro is an estimate. The macros carry no power data either, and the
power figures assume 6 mW for each.
