Plan
====

Kasese-PTC is the strip-pattern pointing classifier of the preshower Level-1 trigger ASIC. For
each calorimeter cluster it looks up the strips of both silicon planes for its crossing and the
roads for its position, scores all roads at all intercept bins and sends one trigger word. It
accepts a cluster in each core cycle and answers nine core cycles later. What is seen at the
ports and in the registers is fixed in the Interface. This page is the specification of how we
build it, with the floorplan and clocking, and it derives the main sizes and margins.

The block is one flat level named ``ptc`` in sky130, with sky130hd standard cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. It is signed off at 75 MHz and then taken to
78 MHz by timing ECO rounds on the frozen layout. We keep it flat because the two critical
structures, the back window broadcast to all 12 road units and the 384 candidates that converge
on the sorter, would cross any partition line that could be drawn.

The hit link writes each crossing (64 front and 64 back strips) into the strip buffer, four
macros that hold 256 crossings and also form the clock crossing from ``clk_link`` to
``clk_core``. A cluster's tag reads the strip buffer and its position reads the road bank, four
more macros that hold 16 roads of one byte at each of 256 positions. The window unit aligns 32
front strips with a back window of 55 strips. Each of the 12 road units shifts and widens the
back window by its road and scores all 32 bins, and the sorter reduces the 384 candidates to a
winner, first in one lane per road and then in a 12 to 1 merge.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 44 16

   * - Unit
     - Module
     - Domain
     - Job
     - Cells (first estimate)
   * - Hit link
     - ``ptc_hit_link``
     - link
     - input registers, start detection, live, first, last (Gray) and full, gap counter
     - 600
   * - Strip buffer
     - ``ptc_strip_buffer``
     - both
     - four macros (front even, front odd, back even, back odd), write registers on the link
       side, capture registers on the core side
     - 200
   * - Cluster input
     - ``ptc_cluster_in``
     - core
     - input registers, handshake, synchronizers, readiness, energy compare, valid and
       readback bits
     - 900
   * - Road bank
     - ``ptc_road_bank``
     - core
     - four macros, roads 4m to 4m+3 in macro m, one road per byte lane
     - 200
   * - Configuration
     - ``ptc_config``
     - core
     - registers, counters, readback word
     - 1,500
   * - Window
     - ``ptc_window``
     - core
     - window start, 32 front strips, 55 back strips
     - 900
   * - Road unit (x12)
     - ``ptc_road_unit``
     - core
     - shift by the road offset, width mask, 32 bin keys
     - 16 x 1,200
   * - Sorter lane (x12)
     - ``ptc_sort_lane``
     - core
     - 32 to 1 by key with a tie flag, placed beside its road unit
     - 16 x 700
   * - Merge
     - ``ptc_sort_merge``
     - core
     - 12 to 1 by key, ambiguity
     - 800
   * - Sorter
     - ``ptc_sorter``
     - core
     - holds the lanes and the merge
     -
   * - Trigger output
     - ``ptc_trigger_out``
     - core
     - sideband, output registers, readback slot
     - 300
   * - Wrappers
     - ``ptc_sram_256x32``, ``ptc_clock_gate``, ``ptc_sync``, ``ptc_reset_sync``
     -
     - kit macro and cells under project names
     -

The estimates add up to about 36,000 cells at 16 roads, of which the road units and the sorter
hold about 31,000. The road count is settled at the first synthesis (see Size and the road
count).

The back window holds 55 strips from ``s0 - 12`` to ``s0 + 42``. A bin i with road offset d
predicts ``p = 2(s0 + i) + d``. With offsets from -16 to 15 and widths up to 7 the matching
back strips run from ``s0 - 12`` (bin 0, offset -16) to ``s0 + 41`` (bin 31, offset 15). Each
road unit shifts the window once by ``t0 + 12``, where ``t0 = floor((d - 1) / 2) - 3``, and then
looks at eight neighbours per bin, at distances ``|2m - 7|`` for even offsets and ``|2m - 6|``
for odd ones (m = 0 to 7). The 55th strip is only reached by m = 7 at an odd offset, at distance
8, which no width reaches. We keep it so that all roads use the same shifter.

Pipeline
--------

A signal suffixed ``_sK`` is held in registers written on core edge K, counted from the edge on
which the word is accepted.

===== ========================================================================================
Edge  Registered
===== ========================================================================================
0     input registers, road bank write-port registers
1     both banks sample their read address, readiness, energy compare, ROAD_MASK sample
2     read data captured beside each macro (half-cycle path from the falling edge), counters
      step, register read
3     front window (32 strips), back window (55 strips), window start, road bytes beside
      their road units
4     back window shifted by the offset of each road, width mask
5     bin keys, sorter lane level 1 (32 to 16)
6     lane levels 2 to 4 (16 to 2)
7     lane level 5 (2 to 1), merge levels 1 and 2 (12 to 3)
8     merge levels 3 and 4 (4 to 1), winner and ambiguity
9     output registers drive ``trg_*``
===== ========================================================================================

L = 9 leaves three cycles under the trigger budget of 12. Those spare cycles can only be used
before the RTL freeze, for instance for a register stage on the back window broadcast if
placement calls for one.

The payload registers of each stage sit behind a ``ptc_clock_gate`` whose enable is the valid
bit of the previous stage, or valid or readback on the registers that also carry readback data.
The test enable is ``scan_en``. The valid and readback bits, ``trg_valid``, ``trg_readback``,
``clu_ready`` and ``hit_ready`` are on ungated flops with asynchronous reset. If the valid bits
were gated by themselves, a single cluster followed by idle cycles would freeze the output bank
with ``trg_valid`` high, and the capture bank of a road read would not be clocked. Payload
registers have no reset, apart from ``trg_data``.

ROAD_MASK and ENERGY_MIN are sampled on edge 1 together with the bank read address. A register
write accepted on edge k is written on edge k + 1 and therefore obeys the same order as a road
write (see Memories).

Stage budget
------------

The logic depth is designed for the 78 MHz period from the first RTL. Once 75 MHz signs off, the
RTL, logic, clock tree, macros, pins and flip-flops are frozen, and an ECO round may only
resize, buffer or move standard cells (at most 3% of them). No stage can be added or split
later, and each stage must fit 12.820 ns from the start.

======================================================== ============
Item at ss, 1.60 V, 100 C                                ns
======================================================== ============
Period at 78 MHz                                         12.820
Setup of a scan flop (sdfxtp)                            -0.43
Clock uncertainty                                        -0.40
Clock skew                                               -0.70
OCV on the clock paths below their common point (5%)     -0.20
Left for the launch path                                 11.09
Launch path after 5% OCV (11.09 / 1.05)                  10.56
Clock to output                                          -0.65
**Logic and wire per stage**                             **9.9**
======================================================== ============

A compare-and-select step of the sorter (8-bit key compare, then a select of key, index and tie)
takes about 2.5 ns, and three steps fit in a stage with 2.4 ns left for wire. A full adder takes
about 1.2 ns. The 8-bit population count of a bin key (three adder levels) and two
compare-and-select steps therefore share edge 5. Note that a scan flop driving 10 fF at ss has a
clock to output nearer 0.8 ns than 0.65 ns, which brings the budget to about 9.75 ns. Three
steps still fit.

Clocks, resets and modes
------------------------

============ ====================================== ======== ==================================
Clock        func                                   shift    Notes
============ ====================================== ======== ==================================
``clk_core`` 13.333 ns (75 MHz), 12.820 ns in the   40 ns    pin at the south-west corner,
             78 MHz revision                                 insertion delay at most 3.5 ns and
                                                             skew at most 0.7 ns at ss, macro
                                                             clock pins included
``clk_link`` 25 ns (40 MHz)                         40 ns    asynchronous to ``clk_core``, pin
                                                             on the west edge
============ ====================================== ======== ==================================

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1, 25 MHz).
Each is timed at the slow corner (ss_100C_1v60, maximum RC) and the fast corner (ff_n40C_1v95,
minimum RC). Uncertainty is 0.4 ns for setup and 0.05 ns for hold, and derates are 5% on cells
and nets and 10% on the macros, which have a typical view only. Power and static IR are judged
at ss.

Each domain has a reset of its own, asserted asynchronously and released through a two-flop
``ptc_reset_sync`` on the domain's clock, which ``test_mode`` bypasses. Beside it, each domain
has a two-flop chain that samples the reset pin on the clock and thereby synchronizes both the
assertion and the release. That chain clears only the macro chip selects, and in the link domain
also first, last and the gap counter.

The minimum length is four periods of the domain's clock (Interface, Resets). A low pulse of
four periods contains at least three edges at which a flop samples it cleanly, because only
the edges at its two ends can fall into a setup window. Two of them carry the assertion through
both flops of the chain, which clears the selects before the release comes through. The third
covers the spread of up to one period in the arrival of the reset across the block, which the
constraints bound to one core period. A shorter pulse could be missed by the chain
while the asynchronously cleared flops see it, and the two halves of the block would then
disagree about whether a reset happened.

After the release of ``rst_core_n``, the reset synchronizer lets go on the second edge. The
synchronizers of the link state in the core were cleared by the reset and hold real values two
edges later, and ``clu_ready`` rises on the edge after that. We wait for them because a cluster
accepted while they still read 0 would be flagged not ready although the link is live. So
``clu_ready`` rises on the fourth edge after the release, as the Interface states and the bench
checks on every edge. A release within the recovery time of an edge may be counted from the next
edge, so on silicon it can rise one edge later. In the
link domain ``hit_ready`` rises on the edge after the synchronizer lets go, that is, on the
third edge.

Clock domain crossing
---------------------

Only the link state crosses from ``clk_link`` to ``clk_core`` as logic. Live, full and the
Gray-coded last and gap tags pass through ``ptc_sync``. First is held data, which the core loads
on each edge at which it sees live low and keeps otherwise. The strip data cross through the
strip buffer macros, and nothing crosses from the core to the link. Each path from a link
register to the core is bounded to one core period without a hold check. So a Gray step settles
within one sample, and the core sees any change of a link register through its two flops within
three core periods:

====================== ============ ============
Core periods           75 MHz       78 MHz
====================== ============ ============
2                      26.7 ns      25.6 ns
3                      40.0 ns      38.5 ns
5                      66.7 ns      64.1 ns
5 plus half a link     79.2 ns      76.6 ns
cycle (12.5 ns)
====================== ============ ============

A cluster accepted on core edge c0 is judged on c0 + 1 from the synchronizer outputs of edge c0,
and it has finished its strip buffer read by c0 + 2 (address sampled on c0 + 1, read on the
falling edge, data captured on c0 + 2). A crossing accepted on link edge n is written into the
array on the falling edge after n + 3 and shows in last on n + 4. The figures of the readiness
rule follow from these numbers, and each holds at both periods.

(a) Live falls on the edge n of the start, and its write reaches the array 3.5 link cycles later
    (87.5 ns). A cluster that was judged ready just before the core saw live low was judged at
    most 3 core periods after live fell and finished its read 2 periods later. 87.5 ns is more
    than 5 core periods (66.7 ns, 64.1 ns). No write of a new sequence can therefore reach an
    entry that such a cluster is reading. This is why the link keeps a delay stage before the
    write registers. With one stage less, the write would reach the array 62.5 ns after live
    fell, which is too early at 75 MHz.

(b) First takes the start's tag on edge n + 2, 50 ns after live fell. That is later than the
    40.0 ns (38.5 ns) after which the core surely sees live low, and the core loads first only
    while it sees live low. First therefore does not change while the core sees live high, and
    the copy that the core uses always belongs to the same sequence as its last. A copy caught
    during the change is overwritten on later edges, and the last load comes after live has
    risen on n + 6, when first has been steady for 100 ns.

(c) Live rises on edge n + 6, 50 ns after last took the start's tag on n + 4. The jump of last
    is therefore settled in the synchronizers before the core can see live high. From
    then on last steps by one per write, which a Gray synchronizer tolerates, even with a step
    in each link cycle. An earlier form of this rule required the tags to be steady before
    live rises, which cannot hold while a crossing arrives in each link cycle.

(d) The overwrite guard. The copy of last that judges a cluster can be up to 3 core periods old
    at the acceptance edge, and the read ends 2 periods after acceptance. A write changes the
    array half a link cycle before it shows in last. So the writes that the core has not yet
    seen but that can change the array before the read ends show in last within a window of 5
    core periods plus 12.5 ns (79.2 ns, 76.6 ns). Such a window holds at most 4 link edges, and
    those writes carry the tags last + 1 to last + 4 as the core sees it. Ages 252 to 255 are
    therefore unsafe. We keep one more crossing of margin, and a cluster is ready only at ages 0
    to 250.

(e) Full. Without it, the window from first to last would collapse each time last wraps past
    first, that is, in any run of more than 256 crossings. Full rises on the edge after the
    span reaches 250, when the sequence holds 251 entries. From then on all ages that the guard
    allows lie inside the sequence, and the guard alone decides. The core sees full up to
    3 core periods late, 65 ns (63.5 ns) after last reached the span of 250. By then last has
    advanced by at most two more, and a span of 252 is still below 256. The window therefore
    stays correct meanwhile.

A link reset takes live and full low at once. First, last and the gap counter are cleared by the
link's synchronized chain, on the third link edge after the assertion at the earliest, 50 ns
after live fell. As in (c), the core sees live low before their jump reaches it. The strip
buffer's select chain lets at most two more writes through, and those continue the old sequence
with the tags after last, which the guard of (d) already covers.

The bench cannot predict the synchronized live bit to the cycle and checks readiness in two
parts. A word flagged ready must carry the classification of the last completed write of its
tag, and no later write may reach that entry before its read ends. A word must be flagged
ready when the cluster is well inside the window, that is, live rose and the write of the tag
showed in last more than 3 core periods before the acceptance, and the age is at most 250. It
must be flagged not ready when the cluster is clearly outside: no start yet, the link in reset,
a tag before first, or an age of 253 or more by the last tag of the link at acceptance (the copy
in the core can lag by two crossings). Words within a few cycles of a change may go either way.

Memories
--------

=================== ========================================= =================================
Macros              Port 0, used for writes only              Port 1, read only
=================== ========================================= =================================
Strip buffer (x4)   link writes on ``clk_link``, address =    lookups on ``clk_core``,
                    crossing tag, whole words                 address = cluster tag
Road bank (x4)      configuration writes on ``clk_core``,     lookups and road reads on
                    address = position, one byte lane         ``clk_core``, address = position
=================== ========================================= =================================

**Road write order.** A road write accepted on edge k loads the write-port registers on edge k,
straight from ``clu_data``. The macro samples them on edge k + 1 and writes on the falling edge
of that cycle. A lookup or road read accepted on edge k + 1 samples its address on edge k + 2
and sees the new road, and one accepted on k - 1 or earlier sampled its address on edge k and
sees the old one. Only one word is accepted per cycle, so a write and a lookup never meet at one
edge.

**Half-cycle read.** The macro samples the read address on edge 1 and drives ``dout1`` after the
falling edge, 0.34 to 0.48 ns in its typical view. The data are captured on edge 2, half a
period later (6.41 ns at 78 MHz), which leaves about 4.3 ns after the derated macro delay,
setup, uncertainty and skew. The real limit is the output's 27.6 fF load. Routed wire costs
about 0.14 to 0.21 fF/um and a flop input about 2 fF, so the limit allows roughly 120 um of
wire. We keep the capture flops within about 50 um of the pins (about 10 fF), which leaves room
for detours. The kit's Verilog model drives the read data to X one nanosecond after every rising
clock edge, read or not. The capture banks are therefore clocked only on the edge after a read,
and they share a clock tap with their macro.

**Address, data and mask pins.** The macro's Liberty asks for 0.04 ns transitions on these pins,
which no cell meets. The flow reads a copy without that limit, the SDC holds the pins to the
design limit, and their drivers sit within about 100 um of the pins, in padded rows in the gaps
and channels.

**Write-port registers.** An asynchronous reset reaches the D inputs of an address register at
different times. If it arrives inside the 0.103 ns setup window of the macro while the select is
still active, some address bits change and the write lands on a wrong position, although the
road bank must keep its contents through a core reset. The address, data and mask registers
therefore have no reset, and their load enable must not depend on any register with an
asynchronous reset. The road bank loads them on each configuration word offered on the port,
without ``clu_ready``. The strip buffer loads them on link edge 2 of each accepted crossing,
from valid bits that only the synchronized chain clears, so the asynchronous ``hit_ready``
decides a single bit a cycle before the load. Only the chip select is cleared, by the domain's
synchronized chain (see Clocks, resets and modes). The select is a single bit. When a reset
catches it in its setup window it settles within the cycle, and the write either completes with
the registered address or does not happen. While ``test_mode`` is high both selects of all
macros are held off.

Floorplan
---------

The outline is a 3:2 rectangle at 46% starting utilization, where the starting utilization is
the synthesized standard-cell area (before scan, taps and repair) plus the macro area, over the
core area. With about 340,000 um2 of cells and 8 x 479.78 x 397.5 = 1,525,700 um2 of macros, we
get (340,000 + 1,525,700) / 0.46 = 4,055,900 um2, about 4.06 mm2, and a core of
sqrt(1.5 x 4,055,900) = 2,466 um by 1,644 um. At RTL freeze the synthesized netlist had
349,827 um2 of cells, which gave a core of 2,472.96 x 1,648.32 um at 46.01%. The outline is now
fixed: the die is 2,486.76 x 1,657.84 um, exactly 3:2, and the core sits at (6.90, 4.76) um.
Both margins keep the rows and the met1 to met3 tracks in phase (6.90 um is 15 sites and 4.76 um
is 14 met1 pitches), and the rows fill the core from 5.44 to 1,651.04 um, 605 rows of 2.72 um.
The floorplan stage takes die and core from the settings and stops if the netlist no longer
starts within half a point of 46%.

::

                        clu_* (north edge, centre)
    +--------------------------------------------------------------+
    |          north channel, 60 um: road bank write ports         |
    |  [road 0] 60 [road 1]     200 um     [road 2] 60 [road 3]  MX|
    |                                                              |
    |  hit link     middle band, about 729 um:         merge and    | trg_*
    |  column       window in the centre, road units   trigger      | (east)
    |               and lanes around it                output      |
    |                                                              |
    |  [strip ] 60 [strip ]     200 um     [strip ] 60 [strip ]  R0|
    |          south channel, 60 um: strip buffer write ports      |
    +--------------------------------------------------------------+
    clk_core       rst_*, test_mode, scan_* (south edge)

    hit_* and clk_link enter on the west edge, beside the strip buffer row.

Each macro row is 4 x 479.78 + 60 + 200 + 60 = 2,239 um wide and centred, which leaves about
113 um at each end. Each row and its channel take 60 + 397.5 = 457.5 um, and the middle band is
1,644 - 2 x 457.5 = 729 um tall. As built, each macro's top edge sits 0.8 um above a multiple of
6.9 um, which routed cleanly on this kit, so the strip buffer row spans 65.60 to 463.10 um, the
road bank row 1,190.30 to 1,587.80 um, and the middle band is 727.20 um tall. Macros keep 60 um
within a pair and 200 um at the centre gap,
and each macro has a 10 um halo with tap rows. Rows narrower than 14 um beside a macro get no
taps and are removed.

The road bank is mirrored (MX) so that its read data face south into the middle band, and the
strip buffer is unrotated (R0) so that its read data face north. The macro has pins on all four
faces:

=============================================== ======================= =======================
Pins (face in R0)                               Road bank, MX           Strip buffer, R0
=============================================== ======================= =======================
dout1, clk1, addr1[0] (north)                   middle band             middle band
din0, wmask0, addr0[0], clk0, dout0,            north channel           south channel
addr1[7:4] (south)
addr0[7:1], csb0, web0 (west)                   west gap                west gap
addr1[3:1], csb1 (east)                         east gap                east gap
=============================================== ======================= =======================

So each bank's write port (42 used pins) faces its channel, and four bits of its lookup
address come from the channel too. This is why both channels are 60 um wide.

================ ============================================================= ======
Edge             Ports                                                         Pins
================ ============================================================= ======
West             ``hit_valid``, ``hit_tag``, ``hit_front``, ``hit_back``,      139
                 ``hit_ready``, ``clk_link``, beside the strip buffer row
North            ``clu_valid``, ``clu_config``, ``clu_data``, ``clu_ready``,    35
                 within 90 um of the centre
East             ``trg_valid``, ``trg_readback``, ``trg_data``, across the      34
                 middle band
South            ``rst_core_n``, ``rst_link_n``, ``test_mode``, ``scan_en``     4
                 near the centre, one ``scan_in`` and ``scan_out`` pair in      16
                 each eighth of the edge
South-west       ``clk_core``                                                   1
================ ============================================================= ======

Signal pins are on met2 (north and south) and met3 (east and west). Signals route on met1 to
met4, and power uses met4 and met5.

=========================== =====================================================================
Region                      Place
=========================== =====================================================================
Hit link                    west end of the south channel and the west column, by its pins
Strip buffer write ports    south channel, beside each macro
Cluster input, road bank    north channel at the centre gap, below the cluster link pins
write ports
Capture banks               within about 50 um of the read data pins of their macro
Window                      centre of the middle band
Road units and lanes        around the window, each lane beside its road unit
Merge and trigger output    east end of the middle band, by the trigger pins
=========================== =====================================================================

The placer would pack logic into the 60 um gaps of each pair, and the router then overflows at
their mouths. The half of each pair gap away from the address pins therefore carries a soft
placement blockage.

Clock tree
----------

The core clock enters at the south-west corner and most of its sinks lie in the centre and the
east, up to 3.5 mm away. The stock tree builder, run on the placed design, gave 5.2 to 6.7 ns of
insertion delay and 1.5 ns of skew at ss, against the specification's 3.5 ns and 0.7 ns. We
therefore build both clock trees ourselves (``flow/ptc/clock.tcl``), with the same stages to
every sink. The counts below are those of run6.

========================== ===================== ============= ============= =========================
Level                      Cell                  ``clk_core``  ``clk_link``  Placement
========================== ===================== ============= ============= =========================
Root                       clkinv_16             1             1             inside the core at the
                                                                             pin
Centres                    clkinv_16             2             1             centre of each half of
                                                                             the branches
Branches                   clkinv_16             8             2             centre of up to 4 taps
Taps                       clkinv_16             30            8             centre of up to 10 gates
Gates                      sdlclkp_4 or smaller  229           29            one clone beside each
                                                                             leaf
Ungated groups             clkbuf_4 or smaller   22            7             in place of a gate, for
                                                                             sinks with no gate
Leaves                     clkbuf_16             251           36            centre of up to 28 sinks
                                                                             within 300 um
========================== ===================== ============= ============= =========================

A clkbuf_16 stage takes about 0.5 ns at ss and a clkinv_16 stage about 0.3 ns, so everything
above the gates is an inverter, four of them to every gate. The gate is the weak cell of the
path. Each gate is therefore cloned, so that it drives one leaf placed beside it, and the
leaves carry the load of the registers. The 76 gates of the core clock in the RTL became 229,
and the 8 of the link clock 29. A single centre inverter drove 0.6 to 0.8 pF of branch wiring
in 0.85 ns, and two centres took 0.4 ns off the latest sink.

The trunk starts inside the core at the pin and runs north or south to the centres' height, then
east. For the core clock that is the south-west corner, with the trunk clear of the macro rows
along the west edge. The link clock's pin is on the west edge beside the strip buffer row, and
its sinks are the hit link at the west edge, the strip buffer's write registers and ``clk0``
pins in the south channel, and a few registers of the hit link near the centre. The stock tree
builder had left the link clock's root buffer far from the pin, so the port drove a long wire
(0.948 ns at ss in run5) and the leaves under the strip buffer's write gates gave 183 ps of
clock slew at tt, over the 150 ps limit.

Groups at every level are found by k-means on the placed positions, which is deterministic. A
group that holds more than one and a half times its size, or is too wide, is split again. After
the tree is built, a leaf whose sinks see the clock early steps down its driver to a smaller
gate or buffer or a clkdlybuf4s delay cell, one step a pass, until the sinks' spread at ss is
within 0.45 ns. Each clock is balanced on its own. The macro clock pins, which share a leaf
with few other sinks, are the ones that need the delay cells.

Our own clock tree check (``checks/clock_tree.py``) measures the late arrival at every register
and macro clock pin of each clock, in one OpenSTA session for each corner and mode, with
sign-off's parasitics. It fails over 3.5 ns of insertion delay or 0.7 ns of skew at ss, for
either clock. The figures of the runs are in the run records.

Power grid
----------

The grid has met1 rails (0.48 um, following the rows), met4 vertical straps (1.6 um, one of each
net every 30 um) and met5 horizontal straps (1.6 um, one of each net every 50 um). The macro LEF
obstructs met4 over about 98% of its area, so the met4 straps end at the macro halos. The met5
straps cross the macros and drop onto each macro's ``vccd1`` and ``vssd1`` met4 stripes at
its east and west sides. The 30 um met4 pitch puts a strap of each net in each 40 um row piece
between the paired macros. The block is fed only at the two ends of its met5 straps, on the east
and west edges, where the chip grid joins it.

The static IR estimate per rail at ss (1.60 V, where the specification's 3% is 48 mV) goes as
follows. The total is about 100 mW, of which 8 x 6 mW = 48 mW are the macros, since the SRAMs
carry no power data. That is 62.5 mA on each rail. The core height of 1,644 um holds 33 met5
straps of each net, and one strap carries about 62.5 / 33 = 1.9 mA. A strap is 2,466 um long,
which at the nominal 0.0285 ohm/sq is 0.0285 x 2,466 / 1.6 = 43.9 ohm. Fed at both ends with an
even load, the largest drop is at the middle and equals I x R / 8 = 1.9 mA x 43.9 ohm / 8 =
10.4 mV, or 0.65%.

======================================================= ========== ==========
Case (one met5 strap of each rail)                      mV         % of 1.60 V
======================================================= ========== ==========
Even load, nominal sheet resistance (43.9 ohm)          10.4       0.65
Even load, maximum sheet resistance 0.0358 ohm/sq       13.1       0.82
(55.2 ohm)
Cells only in the middle band (52 mW over 15 straps,    15.4       0.96
2.2 mA each), maximum resistance
Same current all drawn at the middle of the strap            30.7       1.9
(I x R / 4), bound
======================================================= ========== ==========

The lower layers add little. A met1 rail piece between two met4 straps is 30 um long
(7.8 ohm) and, at twice the average current density, carries about 4 uA, which gives a few
microvolts. A met4 piece between two met5 straps is 50 um long (1.5 ohm) and carries about
40 uA. We expect about 1% per rail, and less than 2% in the worst bound. The sign-off IR check
measures the drop at the power of the sustained workload.

As built on the frozen outline, the grid has 32 met5 straps of VPWR and 33 of VGND, fed at 64
and 66 strap ends. At the workload's 106.4 mW sign-off measured 8.8 mV (0.55%) on VPWR and
8.4 mV (0.52%) on VGND in run7, both at a road bank macro, against 48 mV.

Second stepping
---------------

The 78 MHz revision is the frozen 75 MHz layout after ECO rounds, each a script in ``eco/``
that ``flow/scripts/eco.tcl`` applies to the round before. A round reads the layout's
parasitics at ss and ff, extracted in a session of its own, runs its edits on the data path
with every register, latch, clock gate, clock tree cell and macro marked dont-touch, locks
every unchanged cell while the new and resized ones are legalized, reroutes the nets whose
pins changed or moved, repairs antennas and fills again.

The budget is 3% of the frozen layout's standard cells. Fill, decap and tap cells are left out
of the count and of the denominator, and an antenna diode that a round adds counts as added. The
frozen layout of run7 has 52,832 such cells, so all rounds together may add, remove, resize or
move 1,584 of them. ``checks/eco_cells.py`` counts them per round and in total, and fails above
3% or when a register, clock tree cell, macro, pin or the outline changed. The 78 MHz
sign-off configuration holds the same share as a goal, from sign-off's own counts.

The 75 MHz flow already repairs setup at 12.820 ns, in placement, after the tree and twice at
global route, so the frozen layout comes close to the second stepping's period before any
round. What the rounds did, and the figures before and after, are in the run records.

Revision B
----------

Revision B is the second stepping with KEY_MIN (see the Interface, Revision B). It is added to
the 78 MHz layout of release 1.2 by a functional ECO, and signed off as a third configuration,
``ptc_78b``. The 75 MHz layout and release 1.2's 78 MHz layout stay as released, byte for byte.
``rtl/`` stays the frozen RTL, and ``rtl_b/`` holds revision B's copies of the four modules
that change, which ``design_b.json`` lists in place of theirs.

============================ ======================================================================
Module                       Change
============================ ======================================================================
``ptc_config``               KEY_MIN (8 flops, core reset to 0) beside ENERGY_MIN, written at
                             address 6 and read back in bits 7:0 of the register read
``ptc_cluster_in``           KEY_MIN sampled on edge 1 with ROAD_MASK (``key_min_s1``) and carried
                             on edges 2 and 3 behind the existing stage gates
``ptc_trigger_out``          ``key_min_s3`` rides in bits 13:6 of a cluster's sideband, which hold
                             nothing until the key lands there on edge 9; a winner below it is
                             forced to the no-match word ahead of the intercept adder
``ptc``                      the two new connections
============================ ======================================================================

No stage is added and the latency stays 9. The sideband of a readback keeps its own word, so
readback is unchanged. Testing the winner alone gives the same word as zeroing every candidate
below KEY_MIN. If the winning key W is at least KEY_MIN, every candidate that is zeroed lies
below W, so neither the winner nor the candidates that tie with it change. If W is below
KEY_MIN, every candidate is, every key becomes 0 and the word is the no-match word. The
testbench's reference applies the rule per candidate, so the bench checks this rather than
taking it for granted.

The patch
~~~~~~~~~

No tool computes a functional patch, and copying the fan-in cones of the changed registers from
revision B's netlist would replace about 80 cells of the layout and add about 160. We write the
change instead as gates in front of the existing logic, in ``eco/key_min/patch.v``: a mux that
loads KEY_MIN, an AND-OR onto each of the eight register read bits for address 6, an AND-OR onto
each sideband bit 13:6 of edge 4 for a cluster, and the compare with the force gates between the
sorter's edge 8 registers and the trigger word logic. Yosys maps it with the flow's library and
``eco/key_min/make_patch.py`` writes the gates into ``eco/key_min/patch.tcl``. The force gates take
only the functional loads of the sorter's outputs, and the scan inputs that those outputs also
feed keep them. Sign-off's equivalence check then compares the layout's netlist with revision B's
synthesized netlist register by register.

``eco/key_min/key_min.tcl`` adds the 32 flops and the gates, each first placed at the centre of
what it joins and then legalized into free sites with every other cell locked. KEY_MIN joins two
ungated ``clk_core`` leaves beside the configuration registers (``clk_core_direct_8`` and
``_13``, with about 65 ps of clock-pin slew at tt), since the leaf of ENERGY_MIN and NOT_READY
already has the block's worst clock-pin slew. The carry flops join the cluster input's gated
leaves of edges 1, 2 and 3. No clock buffer or gate is added, moved or resized. Every new flop is
a scan flop. Each core chain takes four or five of them as one group, in the gap between two
neighbouring flops that the group lengthens least, which takes the seven core chains from 607
and 608 flops to 612 and 613. Four chains pass 300 um or more from the configuration registers,
so a scan hop over 150 um runs from a ``buf_4`` beside its driver to a ``buf_8`` beside the scan
input, whose larger gate keeps the long wire within its antenna limit. The ECO writes a new chain
report, which the floorplan and scan checks read.

The patch's nets of 8 to 18 loads (the write select, the two address decodes, the readback
inverter and the force signal) are driven through a ``buf_8``, since ABC sizes each gate for a
single load. The cluster word's data and address nets already reach the configuration registers
at up to 0.64 ns of slew at ss, so the patch reads them through a ``buf_2`` placed beside the
nearest existing load, repeaters included, rather than loading them further.

The stage ``key_min`` of the Makefile runs the round driver with this file on release 1.2's
78 MHz layout, so it reroutes the changed nets, repairs antennas at the 30% margin and fills as
a round does, in its own build folder. The budget is 300 cells added, removed, resized or moved
against that layout, antenna diodes and any timing repair included. ``checks/eco_cells.py``
holds it with the diodes counted, and sign-off holds it as a goal of ``ptc_78b`` from its own
counts, which leave the diodes out.

Spare cells
~~~~~~~~~~~

Revision B is the second stepping's new all-layer tapeout, so its layout carries spare gates
that a later fix can wire up by changing metal masks only. The stage ``spares`` of the Makefile
(``eco/spares/spares.tcl``) runs after ``key_min`` on its database and writes revision B's final
database and GDS. It changes no functional cell, net, clock or scan connection.

=========== ========================================================================== ======
Group       Cells                                                                       Count
=========== ========================================================================== ======
Grid        two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one ``nand3_2``,               13
            ``mux2_2``, ``xor2_2`` and ``buf_4``, two ``diode_2``, one ``conb_1``
Unit        the same gates with eight ``diode_2``                                          19
=========== ========================================================================== ======

Fifty groups sit on a grid of 12 columns by 4 rows over the middle band (about 206 by 182 um)
and in the centre gaps of the two macro rows. Six more sit beside the configuration registers'
stage-2 read, the cluster input's stage registers and the trigger output's last stage, two each,
where a fix to registers, readback or the trigger word would need gates. That gives 56 groups
and 764 cells, about 1.4% of the placed cells. The groups beside a unit hold eight diodes,
because revision B's patch needed 21 diodes and a metal-only change cannot add one.

There is no spare flip-flop. A spare register with its clock tied would be reported as an
unclocked register pin in every mode, and one on a clock leaf would cost clock power and change
the tree, so a later fix that needs a register stays an all-layer change.

Each group's centre is found by query: a grid point, or for a unit the two windows within 60 um
of its cells' centroid that hold the most fill, 40 um apart at least. Fill within 20 um of the
centre in x and two rows in y is taken out, the group's cells go in at the centre and are
legalized into the free sites with every other cell locked, and fill goes back into what is
left. The tie cell keeps one free site on each side, since ``conb_1`` breaks npc.2 beside some
cells. Every input of a spare gate goes to its group's ``conb_1`` output LO (a diode's pin stays
open) and every output is left open, so a spare never toggles and costs only leakage. The
names start with ``spare_``: ``spare_g01`` to ``spare_g50`` on the grid and ``spare_config_0``,
``spare_cluster_1`` and so on beside the units.

Revision B's functional budget stays 300 cells for the patch. ``checks/eco_cells.py`` holds the
patch to 300 and the spares to their planned 764, each apart. Sign-off counts every added cell
but the antenna diodes in ``cells_added``, spares included, and its frozen table's exceptions do
not take them out, as the trial group showed (ECO rounds of the 78 MHz revision, Spare cells in
revision B). Its goal for ``ptc_78b`` is therefore the patch's 300 plus the 616 spares that its
count sees (764 less 148 diodes), 916.

Revision B1
-----------

Revision B1 adds STEPPING (see the Interface, Revision B1) to revision B's layout by a change
in the metal layers alone, and is signed off as a fourth configuration, ``ptc_78b1``. Its RTL is
revision B's with ``rtl_b1/ptc_config.sv`` in place of ``ptc_config``, which ``design_b1.json``
lists, and ``make rtl-b1-diff`` shows the change.

The read of address 7 needs a decode of ``address_s1 == 7`` and an OR of the code's bits 0, 4,
5 and 7 into the stage-2 register read. The existing read gives 0 at address 7, and so does
revision B's address-6 term, so the OR gives exactly 0x00B1 there and changes nothing at any
other address. A road read of road 7 keeps its road byte, since stage 3 takes the register read
only for register operations.

========================== ================================= ===================================
Function                   Spare                             Inputs
========================== ================================= ===================================
low three address bits     ``nand3_2``                       ``address_s1[0]``, ``[1]``, ``[2]``
address 7                  ``nor2_2``                        that output and ``address_s1[3]``
bits 0 and 4               ``mux2_2``                        old D on A0, address 7 on A1 and S
bits 5 and 7               ``nor2_2`` and ``inv_2``          old D and address 7
========================== ================================= ===================================

That takes eight gates from the two groups beside the configuration registers
(``eco/stepping/stepping.tcl``). A spare input leaves its tie for a signal, and a spare output
takes over the rewired D pin of ``register_s2``. No cell is added, removed, moved or resized and
the fill is not touched, so the stage runs neither the round driver's filler removal nor its
diode insertion. The changed nets, the two groups' tie nets among them, are routed again by
incremental global and detailed routing. A node still above the 30% antenna margin is rerouted
first with its net one layer higher, which leaves the gate only a short stub below the long
segment, and then takes a spare diode of the same two groups.

Every via from li1 to met1 brings its own li1 square, the size of its cut. The router's access
point can leave a few nm of that square off the cell's li1 pin, and a reroute can take away such
a square that revision B had, so a metal-only change can still alter the li1 mask. The router
keeps its access points whatever blockage is put on li1, mcon or met1, so the stage puts the
li1 right after routing (``eco/stepping/pin_vias.py``). A new via that leaves its pin moves
onto it by the distance that it overhangs, with a met1 patch back to where its wire lands, and a
square that a reroute took away is drawn again on li1 alone. The stage then compares the li1 of
every via with revision B's and fails on any difference, and the mask list compares the GDS.

``ptc_78b1`` is frozen against revision B's final database for its base layers (the same cells in
the same places, fill too), ports, pins, pin order, outline and clock tree, and holds the
rerouted nets to 100 at most. The mask list (``make mask-list``, ``checks/mask_list.py``)
compares B1's GDS with revision B's layer by layer and names the masks that change. It fails
when a mask below mcon differs, and it fails on revision B against the 78 MHz layout, which
added cells.

Scan
----

Every flip-flop is a scan flop on one of eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by location after global placement and balanced in length. The
link-domain flops have a chain of their own, and no chain changes clock. No chain ends on a
synchronizer's first stage, which keeps the scan outputs away from flops that sample an
asynchronous signal in functional mode. The macros are not in the chains, and their chip selects
are held off while ``test_mode`` is high, and shifting can neither write nor read them.
``test_mode`` also bypasses both reset synchronizers so that the tester drives the resets
directly, and the clock gates' test enable is ``scan_en``. Both clocks run at 40 ns in shift.

Size and the road count
-----------------------

The road count is the parameter ``ROADS`` of ``ptc``, planned at 16. The road bank holds 16
bytes at each position, and 12 to 16 roads fit its four macros, and more would need a fifth
macro, which the eight-macro plan excludes. ``ROADS`` is set within 12 to 16 at the first
synthesis, to the count whose standard-cell total (without buffers and ties) comes nearest
38,000. At 16 roads the first estimate is about 36,000 cells. If 16 roads still fall well short,
the planned size is corrected in the documents, and no logic is added to reach it.

The first synthesis at 16 roads, with an area-recovering ABC script, gave 92,721 cells, of
which each road unit took 3,359 and each sorter lane about 2,170. Yosys's own ABC script with
the delay target roughly halved both (1,634 per road unit and 1,333 per lane), which puts the
block at about 52,000 cells at 16 roads and about 40,000 at 12. We therefore set ``ROADS`` to 12,
the count nearest 38,000, and keep the plain mapping, since the stages still fit at ss.

After the lane was rebalanced (one compare level on edge 5 instead of two, see Pipeline) the
synthesized netlist at 12 roads holds 41,348 cells without buffers and ties (4,754 flops and 84
clock gates among them) and 1,852 buffers and ties, with about 350,000 um2 of standard cells.

======================== ========= ====== ========================================
Unit                     Cells     Flops  Note
======================== ========= ====== ========================================
Road unit (each of 12)   1,634     84
Sorter (12 lanes, merge) 18,682    2,298  about 1,500 per lane
Window                   963       125
Hit link                 527       334
Configuration            386       124
Cluster input            364       178
Strip buffer             306       289    port registers beside four macros
Trigger output           281       194
Road bank                241       212    port registers beside four macros
======================== ========= ====== ========================================

The outline is computed from this netlist by the floorplan script (see Floorplan).

Sign-off names
--------------

======================== ==========================================================================
Item                     Name
======================== ==========================================================================
Level and top module     ``ptc``
Clocks                   ``clk_core``, ``clk_link`` (the SDC names equal the ports)
Modes                    ``func``, ``shift``
Port prefixes            ``hit_``, ``clu_``, ``trg_``, ``rst_``, ``scan_``, ``test_mode``
Bench figures            ``FIGURE cluster_rate_pct`` (accepted clusters per core cycle of the
                         sustained workload, times 100), ``FIGURE latency_cycles`` (core cycles
                         from the acceptance edge to ``trg_valid``)
======================== ==========================================================================

The 78 MHz revision has a second sign-off configuration on the ECO's database, with the same
limits at the new period and a frozen table against the 75 MHz layout. Revision B's
configuration ``ptc_78b`` has the 78 MHz limits, the functional budget and a frozen table against
the 78 MHz layout.
Revision B1's configuration ``ptc_78b1`` has the 78 MHz limits, a frozen table against
revision B's layout with its base layers kept, and a bound on the rerouted nets.
