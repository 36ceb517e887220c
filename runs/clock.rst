Clock tree trials
=================

These trials ran on run2's placed database (commit ac76965 for the stock tree, then the
commits named below). All figures come from ``checks/clock_tree.py`` at ss in ``func`` with
placement parasitics: late arrivals with the 5% derate, from the ``clk_core`` port to every
register and macro clock pin (4,266 sinks, 12 of them macro pins).

The stock tree builder, given clkbuf_4 to clkbuf_16 and sink clustering, reached the sinks in
5.17 to 6.68 ns, with 1.51 ns of skew. Its paths went through five to seven clkbuf_16 stages at
about 0.5 ns each before a gate, then two or three more below the gate.

A trunk of our own with the tree builder below the taps did not help much. With clkbuf_16
repeaters the trunk alone took 2.4 ns to the taps, a tap driving 31 gates took another 1.05 ns,
and the builder added three levels under each gated net. We then built the whole core tree
ourselves and changed one thing at a time:

================================================ ======== ======== ======== ==========
Tree                                             Max (ns) Min (ns) Skew     Commit
================================================ ======== ======== ======== ==========
Stock tree builder                               6.680    5.169    1.512    ac76965
clkinv_16 trunk, one centre, gates cloned to     3.918    3.201    0.717    865e8fe
one clkbuf_16 leaf of 40 sinks each
Two centre inverters                             3.503    2.694    0.810
Leaves balanced with smaller buffers and delay   3.503    3.057    0.446    72393fa
cells
================================================ ======== ======== ======== ==========

Two variants were worse and were dropped. Without leaves, with gates cloned for every 12 sinks
and driving them directly, the gate count rose to 416, and the taps and branches above them
grew too, so the latest sink came at 4.35 ns. Finer taps (6 or 8 gates each) raised the number
of branches and gave 3.90 to 4.20 ns.

The first trial of the balancing pass stopped at three buffer sizes and could not delay the
macro clock pins, since a clkbuf_4 driving one pin is hardly slower than a clkbuf_16. The
clkdlybuf4s cells in the step list fixed that.

In run3's clock stage (commit 72393fa, 8 threads) the same tree gives 3.044 to 3.494 ns and
0.450 ns of skew at ss on ``4_cts.odb``, 1.301 to 1.540 ns at ff and 1.805 to 2.109 ns at
tt. The tree has 279 cells of our own, clones included. The figures after routing, with
extracted parasitics, are in the run3 record.

Equivalence passes with the cloned gates (``signoff run --only equiv`` on run3's global-routed
database, 38 s). The net names of our clock cells had to be changed before that, because the
tree had named each net after the cell that drives it and Yosys refuses such a netlist. The
finishing stage now adds ``_net`` to those nets.
