Design review
=============

The plan was reviewed before design work began, by working concrete cases through it and
recomputing its budgets, and it was reviewed a second time after it had been corrected. The
findings below are R1 to R8 and C1 from the first review, S1 to S4 from the second, D1 to D5
from our own review of the specification, L1 to L7 from a review of what run5 had landed, and
B1 to B6 from a review of the plan for revision B (KEY_MIN) before it was built.
Each was shown with the failing case given, and the fix is now part of the Interface, the Plan
or the flow unless the row says that it is open.

Bench runs are those of the Verification plan, and all of them pass on the RTL and on the final
netlists of both revisions. Layout checks and runs are named by the run record that shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Mirrored so that ``dout1`` faces south, each road bank macro puts ``din0``, ``wmask0``,
       ``addr0[0]``, ``clk0`` and ``addr1[7:4]`` (42 pins) on its north face. With 39 um left
       for halos and no channel, configuration writes and four lookup address bits could not be
       routed. The strip buffer's ``addr1[7:4]`` face the south edge alike.
     - high
     - North and south channels of 60 um with tap rows, pin faces stated (Plan, Floorplan)
     - floorplan check (channel widths, pin faces, orientations), global route without overflow
       at the macro faces (route planned)
   * - R2
     - The macro LEF obstructs met4 over about 98% of its area. A met4 strap at local x = 200 um
       runs 394 um through it, which gives shorts and LVS failures on all eight macros.
     - high
     - met4 straps end at the macro halos, and met5 crosses the macros onto their ``vccd1`` and
       ``vssd1`` met4 stripes (Plan, Power grid)
     - floorplan check (strap extents), ``signoff run`` routing, grid and lvs (planned)
   * - R3
     - The link writes up to tag 100, is reset for 10 link cycles and restarts at 111. A cluster
       for crossing 105 passes the age guard and reads the word written 256 crossings earlier,
       with the not-ready flag clear. Power-up and tag gaps fail the same way.
     - high
     - The link keeps the first tag since its reset or the last gap, and a cluster is ready only
       inside the window from first to last (Interface, Strip buffer and readiness)
     - link_reset, window, gray_transfer
   * - R4
     - Tag 10 followed by 12 changes Gray bits 0 and 2 together. The core can then read 13 for a
       cycle and pass a cluster for crossing 13 about 25 ns before it is written. A pointer
       reset to 0 followed by tag 200 changes four bits.
     - high
     - A live bit falls with each start and rises only after the pointer has settled, and the
       core ignores the pointer while it sees live low (Plan, Clock domain crossing)
     - gray_transfer, link_reset
   * - R5
     - A register write accepted on edge 10 loads on edge 11. A cluster accepted on edge 11 took
       the old register value at acceptance but reads the new road on edge 12.
     - medium
     - ROAD_MASK and ENERGY_MIN are sampled with the cluster on edge 1, together with the bank
       address (Plan, Pipeline)
     - config
   * - R6
     - One cluster, then idle. With each stage gated by its valid bit, the clock of the output
       bank stops with ``trg_valid`` high and the word repeats in each cycle. The capture bank
       of a road read is gated off and its readback carries stale data.
     - medium
     - Valid and readback bits, ``trg_valid`` and ``trg_readback`` on ungated flops, payload
       gated by valid or readback (Plan, Pipeline)
     - idle, mutants on the gate enables (planned)
   * - R7
     - A road write to position 37 is under way when ``rst_core_n`` falls just before the
       macro's edge. Address bits 0 and 2 clear inside its 0.103 ns setup window and position 32
       is overwritten, although the road bank keeps its contents through a core reset.
     - medium
     - Write-port registers take their reset synchronously to the port's clock. Replaced by the
       stronger fix of S4.
     - reset_write
   * - R8
     - The north-east road bank capture banks are 3.3 mm from the south-west clock pin. A 2.05
       mm clkbuf_16 trunk (1.29 ns), a stock clkbuf_8 tree below it (1.42 ns), a gate, a leaf
       and 5% OCV give 3.72 ns against the specification's 3.5 ns. The tree is frozen before the
       78 MHz ECO.
     - medium
     - Own tree from the pin to every sink. The trunk became clkinv_16 stages, since clkbuf_16
       stages took 0.5 ns each, and gates are cloned beside their leaves rather than at the
       taps (Plan, Clock tree)
     - ``checks/clock_tree.py`` in make signoff: 2.69 to 3.27 ns and 0.58 ns of skew at ss on
       run3's extracted layout
   * - C1
     - With up to 0.7 ns of skew the stage budget is about 9.9 ns, not 10.5 ns. The unit table
       sums to about 36,000 cells.
     - note
     - Both figures corrected (Plan, Stage budget and Units)
     - trial synthesis cell count (Plan, Size and the road count)
   * - S1
     - First tag 0 and a run of 261 crossings without a gap. Last is then 260 mod 256 = 4 and
       the span is 4. A cluster for tag 249, written 11 crossings ago, has age 11, which exceeds
       the span, and is flagged not ready. The window from first to last collapses each time
       last wraps past first.
     - high
     - Full bit, which rises once the sequence holds 251 entries, after which only the age guard
       applies (Plan, Clock domain crossing, (e))
     - window, the model's unit test of the wrap
   * - S2
     - Crossings 10 and 11, then 140. Entry 140 still holds the crossing of the previous lap, at
       age 127 in the old sequence, and a cluster for it is ready while the core still sees live
       high, which can last 40 ns after live fell. Such a cluster reads until 66.7 ns after the
       fall at 75 MHz. A write on the falling edge after link edge n + 2 reaches the array at
       62.5 ns, and the lookup returns the new strips with the not-ready flag clear.
     - high
     - The write reaches the array only after link edge n + 3, 87.5 ns after live fell and more
       than 5 core periods, and first is loaded on n + 2 (Plan, Clock domain crossing, (a) and
       (b))
     - gray_transfer
   * - S3
     - The first rule let live rise only after both tags had been steady for longer than the
       synchronizer delay. With a crossing in each link cycle last steps every 25 ns, and after
       any gap or link reset live does not rise again and all clusters stay not ready.
     - high
     - Live rises on n + 6, 50 ns after last took the start's tag, and the later steps by one
       are tolerated by the Gray synchronizer (Plan, Clock domain crossing, (c))
     - link_reset, gray_transfer, workload after a start
   * - S4
     - With R7's fix the write-port registers are reset synchronously, but by the core reset,
       whose assertion is asynchronous. It reaches the D inputs of the eight address bits at
       different times. On the edge just after the assertion some bits can load 0 and others
       keep the position while the select is still set, and a wrong road is written.
     - medium
     - The address, data and mask registers have no reset and an enable that does not depend on
       ``clu_ready``. Only the select is cleared, by a reset whose assertion is also
       synchronized (Plan, Memories).
     - reset_write shows the rule (the write completes or does not happen, neighbours are
       unchanged). The hazard itself is a matter of timing, which no simulation can show, and
       the structure is what covers it.
   * - D1
     - The example in the Interface, Classification: position 100, road 3 with offset +1 and
       width 2, bin 5 predicts p = 29. Back strip 15 lies at u = 31 and ``|31 - 29| = 2`` is
       within the width. The road window therefore holds strips 13, 14 and 15, but the example
       says 13, 14 and no other. Its result (closeness 6, count 1) is unchanged.
     - low
     - The example now names strip 15. Fixed in the Interface.
     - the model's unit test of the worked example, with a case of strip 15 hit alone giving
       closeness 6 and count 1 (planned)
   * - D2
     - Crossings 9 and 10, then 20. Last jumps on n + 4 from Gray 0x0F to 0x1E, two bits, and a
       read of LINK_STATUS in the next three core cycles can return last = 11 or 21. The core
       loads its copy of first while it sees live low and first changes on n + 2, so
       LINK_GAPS[15:8] can return a mix of the two first tags. After a link reset the gap
       counter is cleared on the third or fourth link edge, and LINK_GAPS[7:0] can read a mixed
       value for up to about 140 ns (11 core cycles), not only in the three core cycles that the
       Interface gives.
     - low
     - The Interface, Registers, now says that the tags and the gap count are exact only while
       live reads 1 and has done so for three core cycles. Fixed in the Interface.
       Readiness is not affected, because it ignores last and first while live is low.
     - None in RTL simulation, which has no metastability. The bench should read these fields
       only while live is high (planned).
   * - D3
     - ``rst_link_n`` falls just before a link edge while a crossing waits in stage 1. The
       Interface gives the strip buffer's write registers no reset but says nothing of their
       load enable, and in the RTL their clock gate and the select both take the link's valid
       bit, which the reset clears at once. The fall reaches the latch of the gate and the
       select at different times. The gate can then give a short pulse that loads some address
       bits and not others while the select still takes 1, and the macro writes a mixed address
       on the next edge. This is S4 in the link domain.
     - medium
     - The Plan, Memories, now requires that the load enable of write-port registers depend on
       no register with an asynchronous reset. The link's write pipeline bits (valid and start of
       stages 0 to 3) now take only the synchronized reset, so the gate enables and the select
       change on clock edges alone. Fixed.
     - Structure, as for S4 (link_reset and gray_transfer check the function)
   * - D4
     - The ``clk1`` pin of the north-east road bank macro sits near its east end, about 3.5 mm
       from the clock pin rather than 3.3 mm. A trunk with a clkbuf_16 every 500 um (six stages,
       2.07 ns at ss), a cloned gate driving 0.4 mm (0.60 ns) and one clkbuf_8 leaf level (0.52
       ns) reaches the far gated banks at 3.18 ns, or 3.34 ns with 5% OCV, over the 3.2 ns CTS
       target.
     - medium
     - Trunk stages about 1 mm apart, which gives 2.53 ns, or 2.66 ns with OCV (Plan, Clock
       tree). As built, a clkinv_16 root drives the 2.2 mm run to two centre inverters.
     - As R8
   * - D5
     - At ss a scan flop (sdfxtp_1) driving 5 to 12 fF has 0.75 to 0.83 ns clock to output, not
       0.65 ns, and its setup is 0.43 ns. The stage budget is then about 9.75 ns.
     - note
     - None needed. Three compare-and-select steps (7.5 ns) still fit with 2.2 ns for wire.
     - timing of the placed design at 12.820 ns (place stage report)
   * - L1
     - The link clock kept the stock tree builder, whose root buffer sat far from the
       ``clk_link`` pin. The port drove a long wire, five pins at the root reached 0.948 ns at ss
       against 0.75 ns, and seven strip buffer write flops saw 183 ps of clock slew at tt against
       150 ps (run5).
     - high
     - The link clock gets the core clock's tree from its own pin: a clkinv_16 root inside the
       core at the pin, centres, branches and taps of clkinv_16, gates cloned beside clkbuf_16
       leaves of at most 28 sinks, and the same leaf balancing (Plan, Clock tree). The clock
       tree check judges both clocks against 3.5 ns and 0.7 ns at ss.
     - ``signoff run`` electrical and clocks, clock tree check (run6)
   * - L2
     - The proposed die of 2,493.20 x 1,670.08 um is 1.4929 to 1, because the margins were added
       to a 3:2 core.
     - medium
     - The die is 2,486.76 x 1,657.84 um, exactly 3:2, around the same core at (6.90, 4.76) um.
       The floorplan stage takes both from the settings and stops when the netlist no longer
       starts at 46%.
     - the locked outline goals, floorplan check with its wrong-outline mutant (run6)
   * - L3
     - Two mutants of ``u_cluster_in.settled`` survived, because the bench accepted
       ``clu_ready`` anywhere within five cycles after the release of ``rst_core_n``.
     - medium
     - The Interface, Resets, states that ``clu_ready`` rises on the fourth rising edge of
       ``clk_core`` after the release (the second in test mode). The bench checks it on every
       edge and sends a cluster in exactly that first cycle. The RTL is unchanged.
     - bench runs core_reset and both_resets, mutants 30 of 30 and 20 of 20 (run6)
   * - L4
     - No record showed a worst path, so the margins of the groups could not be judged.
     - medium
     - ``checks/worst_paths.py`` gives the worst path of each group at ss in ``func`` at 13.333
       and 12.820 ns with sign-off's parasitics, and ``make signoff`` runs it on both revisions.
     - the run records from run6 on
   * - L5
     - The Interface gave 6.4 ns for the trigger output budget at 78 MHz and the SDC applied
       6.5 ns.
     - low
     - Both give 6.5 ns, half of 12.820 ns rounded up to 0.1 ns, so the block never gets more
       than its half (Interface, Timing at the ports).
     - sign-off's port check in the 78 MHz configuration
   * - L6
     - The README called the 78 MHz revision the next milestone, and this document said that the
       bench runs were not recorded as passing.
     - low
     - Both now say what the runs show.
     - this document and the README
   * - L7
     - The slew repair after the antenna diodes cost 0.21 ns of setup at 12.820 ns (-0.011 to
       -0.221 ns at global route, run4 to run5).
     - note
     - Setup and hold are repaired again at 12.820 ns after that repair. Every run record gives
       the 12.820 ns slack from sign-off's extraction.
     - global route report (-0.058 ns in run6), the run records
   * - B1
     - The bench could not serve revision B. ``config`` writes random data to every address and
       expects address 6 to read 0, so revision B would return its low byte (0x9C, say), keep it
       as KEY_MIN, and every later cluster would then miss the bench's winner. ``core_reset`` and
       ``both_resets`` write random data to addresses 2 to 15 as well. A define in ``rtl/`` would
       also have changed the frozen RTL.
     - high
     - ``rtl/`` is not edited. Revision B's four changed modules are in ``rtl_b/``, named by
       ``design_b.json``, whose bench define ``PTC_REV_B`` turns on KEY_MIN in the bench's
       reference and its tests. Revision A runs every existing check unchanged, and the bench's
       diff only adds lines (Plan, Revision B).
     - bench, gatesim, coverage and mutants of ``ptc_78b``, the bench of ``ptc`` unchanged, the
       frozen layouts by SHA-256
   * - B2
     - New scan flops would break the chain balance. The seven core chains hold 607 or 608 flops
       and the floorplan check allows a spread of 2, so 32 flops in the nearest chains give 631 and
       616 against 607. The scan shift check read the 75 MHz chain report, which lists none of
       them.
     - medium
     - Four or five new flops go into each core chain, as one group where the chain passes
       nearest, which takes the chains to 612 and 613. The ECO writes a chain report of its own,
       which the floorplan and scan checks of ``ptc_78b`` read.
     - floorplan check and scan shift on the ``ptc_78b`` layout
   * - B3
     - The leaf beside ``ptc_config`` had no slew headroom. ``u_config/not_ready[5]/CLK`` is the
       block's worst clock-pin slew, 127.7 ps at tt against 150 ps, and eight more sinks on that
       leaf would add about 29% of its pin load.
     - medium
     - KEY_MIN joins two other ungated leaves, chosen by their measured slew (about 65 ps at tt
       with 12 and 13 sinks), four flops each. The carry flops join the cluster input's gated
       leaves of edges 1 to 3. No clock cell changes, and the clock-pin slew is measured again.
     - clock check (insertion, skew) and sign-off's clock-pin slew on the ``ptc_78b`` layout
   * - B4
     - Copying the fan-in cones of ``register_s2[7:0]``, ``trg_data[23:6]``, ``trg_data[1]`` and
       ``side_s4[13:6]`` would remove about 82 cells and add about 162, 244 of the 300-cell budget
       before hold buffers, repeaters and diodes.
     - medium
     - The patch adds gates in front of the existing logic (``eco/key_min/patch.v``) and removes
       none. Removed cells and diodes count against the budget, which is a goal of ``ptc_78b``.
     - the functional ECO's cell count in sign-off and in ``make eco-check-78b``
   * - B5
     - The plan named 0x88 as the largest key, which no cluster can reach. A closeness of 8 needs
       an odd offset, with at most seven back strips in the window, and a count of 8 needs an
       even offset, with a closeness of at most 7.
     - low
     - The Interface gives 0x87 as the largest key, and KEY_MIN of 0x88 or more gives the
       no-match word for every cluster.
     - bench run key_min (KEY_MIN of 0x87 and 0x88 against a word of key 0x87), the model's test
       of the largest key over every road byte and bin
   * - B6
     - The plan listed the macros as a frozen item, which sign-off's frozen table does not know.
     - note
     - The frozen table of ``ptc_78b`` keeps placement, which covers every start cell, the macros
       among them, with ports, clock tree, pins, pin order and outline.
     - sign-off's frozen check of ``ptc_78b``

Review of revision B1
---------------------

The plan for the spare cells and revision B1 (STEPPING by a metal-only change) was reviewed
before either was built, against the plan, the interface, the sign-off files, revision B's ECO
scripts and the round driver. Its findings are numbered S1 to S4 within this section, apart from
the second plan review's S1 to S4 above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops with the clock pin tied would appear as unclocked register pins in every
       mode and corner of the timing check (56 of them), and no list exempts them, so neither
       ``ptc_78b`` nor ``ptc_78b1`` could pass.
     - high
     - The groups hold no flip-flop, and a later fix that needs a register stays an all-layer
       change (Plan, Spare cells). One group was tried first on a copy of the database with
       sign-off's logic, timing and routing checks.
     - sign-off of ``ptc_78b`` and ``ptc_78b1``; the trial group's run (ECO rounds of the 78 MHz
       revision, Spare cells in revision B)
   * - S2
     - A spare ``conb_1`` dropped into a free site with no padding can sit beside a spare
       ``nand2`` in a three-site gap and break npc.2 in the all-layer base.
     - medium
     - Each spare ``conb_1`` keeps one free site on each side during legalization, every other
       cell is locked, and fill goes back afterwards.
     - DRC of ``ptc_78b`` in sign-off
   * - S3
     - Revision B1 had too few ways to repair an antenna. The round driver reroutes every net
       whose pins change and the router moves neighbours too, and revision B's first route left
       12 nodes above the margin, which took 21 diodes. The plan gave two spare diodes a group,
       no layer change, and no cell may be added.
     - medium
     - ``eco/stepping/stepping.tcl`` reroutes a node above the margin one layer higher first,
       then joins a spare diode. The groups beside the configuration registers, the cluster input
       and the trigger output hold eight diodes each.
     - antenna margin check on the ``ptc_78b1`` layout; routing and antenna in sign-off
   * - S4
     - The test that address 7 reads 0 sat under the define that only revision B1's design file
       sets, so revisions A and B never compiled it.
     - low
     - That test runs outside the define on revisions A and B, and the STEPPING tests run on B1.
     - bench of ``ptc``, ``ptc_78b`` and ``ptc_78b1`` (Verification plan)

