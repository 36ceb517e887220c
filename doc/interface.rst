Interface
=========

The classifier takes one calorimeter cluster record in every core cycle and answers each one
with exactly one trigger word, nine core cycles later. Strip hits arrive on their own link clock
and are held in the strip buffer for 256 crossings. This page gives everything that is seen at
the ports and in the registers, at the level needed to write a testbench against it.

Ports
-----

=============== ===== ==== ============ =========================================================
Port            Dir   Bits Clock        Use
=============== ===== ==== ============ =========================================================
clk_core        in    1                 core clock, 75 MHz (78 MHz in the second stepping)
clk_link        in    1                 hit link clock, 40 MHz, asynchronous to clk_core
rst_core_n      in    1    async        core reset, active low
rst_link_n      in    1    async        link reset, active low
hit_valid       in    1    clk_link     a crossing is offered
hit_tag         in    8    clk_link     crossing tag of the offered hits
hit_front       in    64   clk_link     front plane, bit s is strip s
hit_back        in    64   clk_link     back plane, bit s is strip s
hit_ready       out   1    clk_link     the link accepts a crossing
clu_valid       in    1    clk_core     a word is offered
clu_config      in    1    clk_core     the word is a configuration packet
clu_data        in    32   clk_core     cluster record or configuration packet
clu_ready       out   1    clk_core     the core accepts a word
trg_valid       out   1    clk_core     trg_data holds a trigger word
trg_readback    out   1    clk_core     trg_data holds a readback word
trg_data        out   32   clk_core     trigger or readback word
test_mode       in    1    static       1 in every test mode
scan_en         in    1    shift        scan shift enable
scan_in         in    8    shift        scan chain inputs
scan_out        out   8    shift        scan chain outputs
=============== ===== ==== ============ =========================================================

A word is accepted on a rising edge of its clock where valid and ready are both high.
``clu_ready`` is low only while the core is in reset or coming out of it, and ``hit_ready``
likewise for the link. Neither port applies back-pressure in normal operation. In functional
mode ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is ignored and ``scan_out`` carries no
meaning.

Cluster record
--------------

A word with ``clu_config`` low is a cluster record.

======= =========== ===========================================================================
Bits    Field       Use
======= =========== ===========================================================================
31:24   tag         crossing tag, selects the strip buffer entry
23:16   position    middle-layer position at quarter-strip pitch, selects the road bank entry
15:0    energy      compared with ENERGY_MIN; bits 15:12 are copied into the trigger word
======= =========== ===========================================================================

Classification
--------------

Strips are numbered 0 to 63 on each plane. The back plane is offset by half a strip, so we count
in half-strip units u, where front strip s lies at u = 2s and back strip s at u = 2s + 1. Strips
outside 0 to 63 read as not hit.

The front window holds 32 strips from the window start ``s0 = min(max(position[7:2] - 16, 0), 32)``.
Bin i (0 to 31) is front strip ``s0 + i``.

Each road r (0 to ROADS-1) is one byte at each position of the road bank. The bank holds 16
bytes at every position whatever ROADS is, so bytes ROADS to 15 are written and read back like
the others but never score. The design sets ROADS to 12.

======= ======= =============================================================================
Bits    Field   Use
======= ======= =============================================================================
7:3     offset  signed, -16 to 15 half strips, from the front strip to the predicted back hit
2:0     width   0 to 7 half strips, the half width of the road window
======= ======= =============================================================================

Candidate (r, i) predicts a back hit at ``p = 2(s0 + i) + offset``. Back strip j lies in its road
window when ``|2j + 1 - p| <= width``; at most eight back strips can do so. The candidate's two
figures are

- closeness = 8 - (the smallest ``|2j + 1 - p|`` over the hit back strips in the window), and
- count = the number of hit back strips in the window,

when front strip ``s0 + i`` is hit and at least one back strip in the window is hit. Otherwise
both are 0. Closeness is then 1 to 8 and count 1 to 8.

Every candidate of a road scores 0 when its ROAD_MASK bit is 0, and every candidate of the
cluster scores 0 when the cluster is not ready (see below) or its energy is below ENERGY_MIN.

The key of a candidate is ``{closeness, count}``, an 8-bit number, and the highest key wins.
Among equal keys the lowest road wins, and within it the lowest bin. The word is ambiguous when
the winning key is not 0 and at least one other candidate has the same key. When every key is 0
the winner is road 0, bin 0.

Example: position 100 gives s0 = 9. Road 3 holds offset +1 and width 2. For bin 5 (front strip
14, u = 28) it predicts p = 29, and its window holds back strips 13, 14 and 15 (u = 27, 29 and
31). With front strip 14 and back strip 13 hit, closeness is 8 - 2 = 6 and count is 1.

Trigger word
------------

A cluster accepted on edge k gives ``trg_valid`` high after edge k + 9, for one cycle, with

======= ================= ======================================================================
Bits    Field             Value
======= ================= ======================================================================
31:24   tag               the cluster's tag
23:20   class             the winning road
19:14   intercept strip   s0 + the winning bin
13:10   closeness         of the winner
9:6     count             of the winner
5:2     energy            the cluster's energy[15:12]
1       ambiguous         as defined above
0       not ready         the cluster's strips were not safe to read
======= ================= ======================================================================

The latency L = 9 core cycles is fixed. When neither ``trg_valid`` nor ``trg_readback`` is high,
``trg_data`` keeps its last value; it is 0 after a core reset.

Configuration packets
---------------------

A word with ``clu_config`` high is a configuration packet. Bits 29:28 and bits that an operation
does not name are ignored.

======= ====================================================================================
Bits    Field
======= ====================================================================================
31:30   operation: 0 road write, 1 road read, 2 register write, 3 register read
27:24   road index (road operations) or register address (register operations)
23:16   position (road operations)
15:0    register data (register write); bits 7:0 are the road byte (road write)
======= ====================================================================================

A packet accepted on edge k leaves the output slot of edge k + 9 to itself. ``trg_valid`` is low
there. A read puts its readback word into that slot with ``trg_readback`` high, and a write leaves
the slot empty. Readback therefore never competes with trigger words.

The readback word is ``{packet[31:16], data}``. For a road read, data is the road byte in bits
7:0 and zero in bits 15:8. For a register read it is the register's value.

Registers
---------

===== ============ ==== ======== ==============================================================
Addr  Name         Acc  Reset    Content
===== ============ ==== ======== ==============================================================
0     ROAD_MASK    rw   0xFFFF   bit r enables road r; bits at or above ROADS read 0
1     ENERGY_MIN   rw   0x0000   clusters with a lower energy score nothing
2     CLUSTERS     ro   0        accepted cluster records, modulo 2^16
3     NOT_READY    ro   0        accepted cluster records flagged not ready, modulo 2^16
4     LINK_STATUS  ro   \-       15: live, 14: full, 13:8 zero, 7:0 last completed tag, as the
                                 core sees them
5     LINK_GAPS    ro   \-       15:8 first tag as the core holds it, 7:0 tag gaps counted by
                                 the link, modulo 256
6     KEY_MIN      rw   0x0000   revisions B, B1: bits 7:0, candidates with a lower key score
                                 nothing; bits 15:8 read 0. Revision A reads 0 and ignores
                                 writes here
7     STEPPING     ro   0x00B1   revision B1 only: 7:4 base revision (0xB), 3:0 metal
                                 revision (1), 15:8 zero. Revisions A and B read 0 here
8-15  \-           \-   \-       read as 0, writes are ignored
===== ============ ==== ======== ==============================================================

Writes to read-only addresses are ignored. LINK_STATUS and LINK_GAPS show link state through the
core's synchronizers, so a read accepted on edge k shows the link as it was at most three core
cycles before edge k. The tags and the gap count in them are exact only while live reads 1 and
has done so for three core cycles; after a tag gap or a link reset they may read a mixed value
until live rises again. The core reset clears CLUSTERS and NOT_READY and restores ROAD_MASK and
ENERGY_MIN, and KEY_MIN on revisions B and B1. It keeps the road bank.

Revision B: the minimum key
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is the second stepping (78 MHz) with one more register, KEY_MIN at address 6. The
sign-off configuration ``ptc_78b`` has it; ``ptc`` (75 MHz) and ``ptc_78`` (the 78 MHz layout of
release 1.2) are revision A, where address 6 reads 0 and ignores writes.

- Rule. Every candidate whose key ``{closeness, count}`` is below KEY_MIN[7:0] scores 0, in the
  same way as a candidate of a masked road or of a cluster below ENERGY_MIN. KEY_MIN = 0 changes
  nothing.
- Winner and ambiguity follow from the zeroed keys by the rules above. If the winning key W is at
  least KEY_MIN, the word is the one that revision A gives: the zeroed candidates lie below W, so
  neither the winner nor the candidates that tie with it change. If W is below KEY_MIN, every key
  is 0 and the word is the no-match word: class 0, intercept strip s0 (bin 0), closeness 0,
  count 0, ambiguous 0. Tag, energy and the not-ready flag are as in revision A.
- Range. The largest key that a candidate can reach is 0x87: a closeness of 8 needs an odd
  offset, and then at most seven back strips lie in the window, while a count of 8 needs an even
  offset and gives a closeness of at most 7. KEY_MIN of 0x88 or more therefore makes every
  trigger word a no-match word.
- Width. A write takes data bits 7:0; bits 15:8 are ignored and read 0.
- Order. KEY_MIN obeys the rule of ROAD_MASK and ENERGY_MIN: a write accepted on edge k takes
  effect for every cluster accepted on edge k + 1 or later and for none accepted earlier, and a
  register read accepted after the write returns the new value.
- Resets. The core reset restores 0. The link reset leaves KEY_MIN as it is.
- Readback words, ``trg_readback`` and the latency of 9 are unchanged.

Revision B1: the stepping code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B1 is revision B with a read-only code at address 7, so that software can tell the
steppings apart without writing a register. It is made from revision B's layout by a change in
the metal layers alone, and the sign-off configuration ``ptc_78b1`` has it.

- Value. STEPPING reads 0x00B1: the base revision 0xB in bits 7:4 and the metal revision 1 in bits
  3:0. Bits 15:8 read 0.
- Writes. Every revision ignores writes to address 7. A write there changes no register on
  revision B1, and address 7 reads 0 afterwards on revisions A and B.
- Resets. Neither reset changes STEPPING. A read accepted in the first cycle after a reset ends
  returns 0x00B1, as does a read during traffic.
- Addresses 8 to 15 read 0 on every revision. Nothing else changes: KEY_MIN, the readback words,
  ``trg_readback`` and the latency of 9 are as on revision B.

Order of requests on one resource
---------------------------------

Only one word is accepted per core cycle, so the following cases are the only ones where two
requests meet.

- Road write and lookup. A road write accepted on edge k takes effect for every cluster or road
  read accepted on edge k + 1 or later, and for none accepted earlier.
- Register write and cluster. Exactly the same rule holds for ROAD_MASK and ENERGY_MIN, and for
  KEY_MIN on revisions B and B1.
- Two writes to one road or register. The later one wins.
- Counter read and cluster. A register read accepted on edge k counts the clusters accepted up
  to edge k - 1.
- Readback and trigger word. Each has its own slot, so they never meet.
- Strip buffer write and lookup. A cluster flagged ready never reads an entry that a write is
  changing; the readiness rule below guarantees this. A cluster flagged not ready may read any
  data, which is ignored.

Strip buffer and readiness
--------------------------

The link writes each accepted crossing into the strip buffer entry given by its tag. The link
tracks four things, which the core reads through two-stage synchronizers:

- live, which is high while the written tags form one unbroken sequence and the core may use
  the tags below,
- first, the tag of the first crossing written since the last start (held data, which the core
  samples while its synchronized live bit is low and keeps while it is high),
- last, the tag of the last completed write, in Gray code, and
- full, which is high once the sequence holds at least 251 entries.

A start is a crossing accepted with no crossing before it since the link reset, or with a tag
other than the previous one plus 1 (modulo 256). A start other than the first after a link reset
is a tag gap, which LINK_GAPS counts. Idle cycles (``hit_valid`` low) are not gaps.

A crossing accepted on link edge n is written by the macro on the falling edge after link edge
n + 3, and last takes its tag on edge n + 4. A start on edge n takes live low on edge n itself,
first takes the start's tag on edge n + 2, and live rises on edge n + 6 unless another start
came in between. Full falls with live. While live is high, full rises on the edge after (last - first) mod 256
first reaches 250, that is, once the sequence holds 251 entries. Last steps by one for every write after the start and jumps only
while live is low.

The core judges a cluster with tag t on the edge after its acceptance, with ``age = (last - t)
mod 256`` and ``span = (last - first) mod 256``:

    ready = live and age <= 250 and (full or age <= span)

From four link cycles and three core cycles after a crossing's acceptance, clusters of its tag
are judged against it. A cluster accepted earlier may be judged against the previous crossing of
that tag, and is then classified from its strips when ready.

Clusters that are not ready score nothing and carry the not-ready flag. The reasons for the
figures 250, 2, 6 and 251 are derived in the plan, under Clock domain crossing.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own
clock. ``test_mode`` bypasses both synchronizers.

=========== ================== ===============================================================
Reset       Minimum length     Effect
=========== ================== ===============================================================
rst_core_n  4 clk_core cycles  drops every word in flight, clears trg_valid, trg_readback and
                               trg_data, restores the registers, keeps the road bank;
                               clu_ready is low until the fourth rising edge of clk_core
                               after the release
rst_link_n  4 clk_link cycles  stops strip buffer writes after at most two more, takes live and
                               full low at once, restarts the tag sequence; hit_ready is low
=========== ================== ===============================================================

Both clocks must run during either reset. The first rising edge of clk_core after rst_core_n
goes high counts as the first, so a word offered in the first cycle of ``clu_ready`` is accepted
on the fifth edge and handled like any other. A release within the recovery time of an edge may
be counted from the next edge, and with ``test_mode`` at 1 ``clu_ready`` rises on the second.
``hit_ready`` rises within three link cycles of the release of rst_link_n.

During a link reset and until the link has written again and live has risen, the core keeps
accepting clusters and flags each one not ready. During a core reset the link keeps writing, and
a cluster accepted after the core reset is judged by the same rule as any other. The registers
that drive a macro's write port have no reset, apart from the chip select, which is cleared by a
reset whose assertion is also synchronized to that port's clock. An asynchronous reset can
therefore never write a wrong address, and a write that is under way either completes or does
not happen.

Test mode
---------

With ``test_mode`` at 1 the chip selects of all eight macros are held off, so the strip buffer and
the road bank keep their contents through scan shift and capture, and each reset acts straight
from its pin without the synchronizer's two-cycle release. ``scan_en`` at 1 shifts the scan
chains. Functional behaviour is defined only with both at 0.

Timing at the ports
-------------------

All ports are timed at ss, 1.60 V, 100 C.

============================= ================================== ===============================
Interface                     Budget outside the block           Revision
============================= ================================== ===============================
hit_* inputs                  10.0 ns after clk_link             both
clu_* inputs                  6.0 ns after clk_core              75 MHz
clu_* inputs                  5.8 ns after clk_core              78 MHz
trg_* outputs                 6.7 ns before clk_core             75 MHz
trg_* outputs                 6.5 ns before clk_core             78 MHz
clu_ready output              6.7 ns before clk_core             75 MHz, 6.5 ns at 78 MHz
hit_ready output              12.5 ns before clk_link            both
============================= ================================== ===============================

The budgets of clu_ready and hit_ready are our own, half the period of their clock. Every output
is driven straight from a register. Each budget is its share of the period rounded up to 0.1 ns,
which never leaves the block more than its share. At 78 MHz half the period is 6.41 ns, so the
trigger outputs are held to 6.5 ns outside the block and keep 6.32 ns inside it.

RTL freeze
----------

The RTL is frozen at commit 0ec8d8e, the last commit that changed ``rtl/``. The first full pass
through the layout (run3) called for no further RTL change, and none was made since. From the
freeze on, the RTL changes only for a reason found in a report, a review or a failing test.

======================================== ===========================================================
Item                                     Value at the freeze
======================================== ===========================================================
Synthesized netlist                      41,348 cells without buffers and ties, 4,754 flip-flops,
                                         84 clock gates, 349,827 um2 of standard cells
Macros                                   8 sky130_sram_1kbyte_1rw1r_32x256_8, 1,525,700 um2
Starting utilization                     46.01% of the core
Core                                     2,472.96 um by 1,648.32 um, 3:2, at (6.90, 4.76) um
Die                                      2,486.76 um by 1,657.84 um, 3:2
======================================== ===========================================================

The first proposal added margins of 10.12 and 10.88 um to a 3:2 core, which left the die at
1.4929 to 1. The die is now exactly 3:2 around the same core. The margins of 6.90 um (15 sites)
and 4.76 um (14 met1 pitches) hold the pins and supply feeds and keep the rows and tracks in
phase. Both revisions keep this outline, and the floorplan stage takes it from the settings.
