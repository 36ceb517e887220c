Verification plan
=================

The specification (the Interface and the Plan) and a reference model came before the RTL. The
model states the Interface in Python, the self-checking testbench states it again in
SystemVerilog, and each is written from the specification and not from the RTL. The installed
``signoff`` command then judges the bench, the netlists and the layout, and a few project
scripts cover what it does not measure.

Reference model
---------------

``model/ptc_model.py`` uses the Python standard library only and follows the Interface section
by section: the window start, candidates, keys and tie order, the trigger word, configuration
packets, registers and readback, the order of requests on one resource, and the strip buffer and
readiness rule. It contains a link-side state machine that gives live, full, first and last on
each link edge from the accepted tags and link resets, and a port-level model that turns the
words accepted in each core cycle into the output slot nine cycles later.

Its unit tests (``model/test_ptc_model.py``, run with ``python3 -m pytest -q model``) take the
worked example of the Interface, the window edges, extreme offsets and widths, ties, registers,
readiness at ages 250 and 251 and at the first tag, and a run of more than 256 crossings in
which last wraps past first. One test checks the model's fast candidate search against a
brute-force search over all back strips. ``model/make_vectors.py`` writes
``tests/cases/classify_vectors.hex``, 64 vectors of 16 words with a fixed seed, which the
bench's model run reads.

Testbench
---------

The bench (``tb/ptc_tb.sv``, top ``ptc_tb``) drives both links, keeps a model of the road
bank, registers, strip data and link timeline, and checks every word: exactly one trigger word
per accepted cluster, 9 cycles after acceptance, readback words in the slots of read
packets, empty slots for write packets, and ``trg_data`` held when nothing is valid and 0 after
a core reset. Readiness is checked in two parts, as the Plan, Clock domain crossing, describes.
``signoff`` builds the bench with Verilator and runs it once for each run below, with
``+test=NAME`` and ``+period_ns`` for the core clock. The link clock runs at 25 ns, with a phase
to the core clock that differs between runs. A run passes when its last line is ``BENCH PASS``.
``make bench`` runs them all, and together they must take less than 40 s.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it shows
   * - workload
     - A cluster in each core cycle for about 3,000 cycles, with random strips, roads and tags
       and the link running without gaps, every word checked. Prints ``FIGURE cluster_rate_pct
       N`` (accepted clusters per core cycle over the measured window, times 100) and ``FIGURE
       latency_cycles N`` (cycles from the acceptance edge to ``trg_valid``). Its activity also
       serves the power check.
   * - model
     - Each vector of ``tests/cases/classify_vectors.hex`` is written as one crossing, its roads
       and registers, and its cluster's word is compared with the model's trigger word.
   * - edges
     - Positions 0, 3, 4, 67, 68, 128 and 255, offsets -16 and +15, widths 0 and 7, ties inside
       one road and across roads (ambiguous), all-zero keys, disabled roads, energy below and at
       ENERGY_MIN.
   * - config
     - Road writes and reads, register writes and reads at all 16 addresses, readback in the
       free slots, a lookup just before and just after a road write, a cluster right after a
       register write (R5), counter reads, ``trg_data`` held while idle, and road bytes 12 to
       15 written and read back without ever scoring.
   * - idle
     - One cluster and then idle cycles (``trg_valid`` high for one cycle, ``trg_data`` held,
       R6), and a road read after a write with idle cycles between.
   * - core_reset
     - ``rst_core_n`` for exactly the minimum length in mid-traffic, with clusters and packets
       up to it and in the first cycle after ``clu_ready`` rises. Registers return to their
       defaults and the road bank keeps its contents.
   * - reset_write
     - ``rst_core_n`` asserted in each cycle around a road write (R7, S4), then readback of the
       written and the neighbouring positions.
   * - link_reset
     - ``rst_link_n`` for the minimum length in mid-traffic. Clusters during and after it are
       not ready until the link writes again and live rises, and a crossing is offered in the
       first cycle after ``hit_ready`` rises (R3).
   * - both_resets
     - Random traffic, then both resets together at the minimum length from a random state, then
       traffic at once.
   * - gray_transfer
     - Tag gaps and link resets placed in each core-cycle phase of the Gray pointer's transfer,
       with clusters aimed at the entries being rewritten (R4, S2, S3).
   * - window
     - Clusters at the edges of the readiness window: ages 250 and 251, the first tag and the
       one before it, tags not yet written, and a run of more than 256 crossings in which last
       wraps past first (S1).
   * - test_mode
     - With ``test_mode`` at 1, road writes and crossings do not reach the macros (the old
       contents classify and read back afterwards), and each reset acts straight from its pin.

R1 to D5 refer to the Design review. The workload's figures must reach a cluster rate of 100
and a latency of at most 12, and the design gives 9.

Revision B
~~~~~~~~~~

Revision B's design file (``design_b.json``) sets the bench define ``PTC_REV_B``, and only it.
Under the define the bench's reference keeps KEY_MIN with the order and reset rules of the
Interface and zeroes every candidate below it before the winner is chosen, as the model does
(``model/ptc_model.py``, whose tests show that this equals testing the winner alone and that 0x87
is the largest key). Revision A builds the bench without the define and runs every check above
unchanged; the bench's change for revision B only adds lines. Revision B keeps twelve runs:
``idle`` moves into a new run, and the others change as the table says.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What revision B adds
   * - key_min
     - The idle run first, then the reset value; writes and reads with bits 15:8 reading 0; 16
       worked winners (keys 0x11 to 0x87, ties in one road and across roads, masked roads, no
       candidate) at KEY_MIN of 0, K - 1, K, K + 1, 0x87, 0x88, 0xFF and random values, so a
       winner of key K passes at K and gives the no-match word with intercept s0 at K + 1; a write
       on edge k with clusters on edges k - 1 and k + 1 and a read straight after it; not-ready
       clusters; a core reset in mid-traffic and one right after a write, with a cluster and a
       read in the first cycles after it; a link reset that leaves KEY_MIN; 240 random clusters
       with random register writes.
   * - config, core_reset, both_resets
     - Address 6 behaves as KEY_MIN in the random register writes; ``core_reset`` sets KEY_MIN
       before each reset.
   * - link_reset
     - KEY_MIN is set during the run and read back at its end.
   * - model
     - A second pass of every vector at KEY_MIN of its winner's key, one above, one below and a
       random value, against the winner test on the vector's word.
   * - workload
     - Unchanged, without KEY_MIN writes, since it gives the activity for power. The mixed
       traffic of the other runs writes KEY_MIN on 2% of its words.

One RTL fault cannot be seen at the ports: sampling KEY_MIN one edge later than the RTL does
still gives every word, because a write lands one edge before the next cluster samples it.

Revision B1
~~~~~~~~~~~

Revision B1's design file (``design_b1.json``) sets the bench defines ``PTC_REV_B`` and
``PTC_REV_B1``, and no other design file sets the second. Under it the bench expects STEPPING,
0x00B1, wherever it reads address 7, the reads of all 16 addresses included, and lets no reset
change it. The model gives 0x00B1 at address 7 on revision B1 and 0 on revisions A and B, ignores
writes there on every revision, and its tests cover both resets, a read in the first cycle after
them, reads among traffic and a write followed by a read. The bench's change for revision B1 only
adds lines, and the twelve runs are those of revision B. The cases are those of the Interface,
Revision B1: the stepping code.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Case
     - Run
     - How
   * - \(a) after each reset alone
     - core_reset, link_reset, both_resets
     - Every address is read back after each of the three core resets, after a link reset in
       mid-traffic and after the three pairs of resets.
   * - \(b) during traffic
     - core_reset, both_resets, link_reset, key_min
     - The mixed traffic reads address 7 on 2% of its words, besides the random reads and writes
       of every address. link_reset reads it in every core cycle through a link reset with
       crossings running, and key_min among its 240 random clusters.
   * - \(c) a read accepted in the first cycle after a reset ends
     - core_reset, both_resets, link_reset
     - A read of address 7 goes ahead of the first cluster and is accepted in the first cycle of
       ``clu_ready`` after each of the three core resets and each of the three pairs. Through
       the link reset the bench checks that a read is waiting when ``rst_link_n`` rises, so one
       is accepted on the first core edge after it.
   * - \(d) a write to address 7, then a read
     - config, key_min
     - With ROAD_MASK, ENERGY_MIN and KEY_MIN away from their reset values, six writes to
       address 7 (0x0000, 0xFFFF, 0x00B0, 0xFF4E, 0x0001, 0x5A5A), each followed by a read of it
       and a cluster, then every address and one position's road bytes read back. Then writes of
       0, 0x00B1 and 0xFF4E with reads on either side. key_min writes every address but 6 and
       reads all 16 back.
   * - Revisions A and B: address 7
     - config
     - The same writes, reads and clusters expect 0 at address 7 and no other register changed,
       and a write of 0x00B1 to it is read back as 0 (outside the define).

Faulty designs, each a temporary copy outside the repository with a wrapper around the top or
another module in place, were run through ``signoff run --only design,bench``, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Runs that fail
   * - Address 7 reads 0x00B0 (revision B1)
     - config, key_min, core_reset, link_reset, both_resets
   * - A write to address 7 lands in KEY_MIN (revision B1)
     - config, key_min
   * - Address 7 reads 0 for a read accepted in the first cycle after a core reset (revision B1)
     - core_reset, both_resets, at each of their three first-cycle reads and nowhere else
   * - Revision B's configuration module under the revision B1 bench
     - config, key_min, core_reset, link_reset, both_resets
   * - Revision A reads 0x00B1 at address 7 (revision A's bench)
     - config, core_reset, both_resets

Gate level, coverage and mutants
--------------------------------

``signoff`` runs the same bench on the synthesized and on the final netlist, from three random
start states and from all ones. For that reason the bench judges no output before the reset has
acted. It measures coverage of the RTL by the bench (90% of lines and branches, or 85% of
toggles), and it plants mutants in copies of the RTL, of which the bench must catch 85% of 30
over all modules and 70% of 20 more in control logic. A surviving mutant leads to a better test.

Mutants of seeds 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run CONFIG --only design,bench,mutants --seed 2`` and ``--seed 3`` draw other mutants
than the default. On ``ptc`` and ``ptc_78b1`` they left survivors in the shared reset and link
logic. Three of them break a specified behaviour that the bench did not check, and the bench now
checks it, in lines that every revision runs:

- ``hit_ready`` rises on the third link edge after the release of ``rst_link_n`` (Plan, Clocks,
  resets and modes), so it must still be low after the first and second. Every run checks this
  at each release that lies 0.1 ns or more clear of a link edge. A reset synchronizer whose first
  flop keeps no reset lets go one edge early and fails here.
- With ``test_mode`` at 1 each reset acts straight from its pin (Interface, Test mode), and
  ``hit_ready`` rises on the edge after the synchronizer lets go, so on the first link edge.
  test_mode now also pulses ``rst_link_n`` in test mode. A bypass that stays off fails here.
- A link reset clears first, last and the gap counter (Plan, Clock domain crossing). link_reset
  now ends with a tag gap, a link reset and no crossing after it, and LINK_STATUS and LINK_GAPS
  must then read 0. A last that loads its stage's tag without the valid bit takes a tag from
  before the reset and fails here.

Each configuration was run before the new checks (``ptc`` on the bench of release 1.3,
``ptc_78b1`` on the bench with the revision B1 checks) and after them. Caught counts both draws,
30 over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 12 6 13 13 56

   * - Configuration
     - Seed
     - Caught before
     - Caught after
     - Left, and why
   * - ``ptc``
     - 2
     - 46 of 50 (30, 16)
     - 49 of 50 (30, 19)
     - ``rtl/ptc_cluster_in.sv:80``, ``u_cluster_in.write_s0`` never reset. No difference at
       the ports was found: all twelve runs pass on it, and config, idle, core_reset,
       reset_write, both_resets and test_mode also from random starts and with bench seeds 0
       to 2, and the road writes that reset_write accepts
       just before ``rst_core_n`` falls complete on it as on the design. The Interface, Resets,
       lets such a write complete or not, so no specified behaviour separates them.
   * - ``ptc``
     - 3
     - 49 of 50 (30, 19)
     - 50 of 50 (30, 20)
     - none
   * - ``ptc_78b1``
     - 2
     - 46 of 50 (30, 16)
     - 49 of 50 (30, 19)
     - ``rtl_b/ptc_cluster_in.sv:84``, the same register in revision B's module, for the same
       reason.
   * - ``ptc_78b1``
     - 3
     - 49 of 50 (30, 19)
     - 50 of 50 (30, 20)
     - none

The survivors caught after were the link reset synchronizer's first flop without reset
(``rtl/ptc_reset_sync.sv:12``, both seeds), its test-mode bypass stuck off
(``rtl/ptc_reset_sync.sv:23``, seed 2) and last loaded without its valid bit
(``rtl/ptc_hit_link.sv:202``, seed 2). With the default seed ``ptc``, ``ptc_78b`` and
``ptc_78b1`` catch all 50, and their benches and coverage pass.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Check
     - What it holds
     - Status
   * - ``checks/floorplan_check.py``
     - On the placed database, and on the final database of each revision: the frozen die and
       core rows, the die's 3:2, starting utilization within half a point of 46%, keep-outs and
       channels, pin sides, macro orientations and rows, strap extents, scan chains and their
       clocks, signal routing layers. A placed database with a macro turned, a pin on the wrong
       edge, two chains that trade clocks and the old die must fail.
     - in CI and make signoff
   * - ``checks/scan/run.py`` (Verilator)
     - A different pseudo-random pattern is shifted into each of the eight chains of the final
       netlist of each revision at once. Each ``scan_out`` must return it delayed by exactly the chain's length,
       and after that many shifts every flop must hold the bit that the stitch report's order
       predicts. A report with two flops swapped and a netlist with one flop skipped must fail.
     - exists, in make signoff
   * - ``checks/fourstate/run.py`` (Icarus)
     - No control output (``clu_ready``, ``hit_ready``, ``trg_valid``, ``trg_readback``) is
       unknown after both resets from an all-X start, nor after each reset alone in
       mid-traffic. The SRAM and clock gate are our own behavioural models, because Icarus
       cannot elaborate the kit's SRAM model. A patch that takes the reset off ``trg_valid``
       makes it fail.
     - exists, in CI
   * - ``checks/clock_tree.py``
     - Late arrival at every register and macro clock pin of each clock, in one OpenSTA session
       for each corner and mode, with sign-off's extracted parasitics. Both clocks at ss must
       stay within 3.5 ns of insertion delay and 0.7 ns of skew, in both revisions. A database
       with one macro clock pin behind four delay cells must fail.
     - in make signoff
   * - ``checks/worst_paths.py``
     - The worst setup path of each group (SRAM read, window to road unit, road unit to sorter,
       merge to trigger, cluster inputs, trigger outputs, link domain) at ss in ``func`` with
       sign-off's parasitics, at 13.333 and 12.820 ns, with its depth and place. A group that
       matches nothing must fail.
     - in make signoff
   * - ``checks/eco_cells.py``
     - Cells added, removed, resized and moved by each ECO round and in total, against the
       frozen layout's standard cells, at most 3%. No register, latch, clock tree cell, macro,
       pin or outline may change. A round that moves over 3% of the cells and one that moves a
       flop and resizes a clock buffer must fail.
     - in make signoff

Each of these fails when it cannot run, when a file or report section is missing, or when a line
cannot be parsed.

Sign-off
--------

``signoff run signoff/ptc.toml`` and ``signoff/ptc_78.toml`` cover everything else: the bench and its figures, coverage,
mutants and gate-level runs, equivalence of the final netlist with the synthesized one and with
the RTL, netlist structure, clock-domain crossings, setup and hold in ``func`` and ``shift`` at
the slow and fast corners with extracted parasitics and OCV, port budgets, slew, capacitance and
fanout, placement, routing, antennas, the power grid, power and static IR drop, DRC and LVS.

CI runs ``signoff run --only lock,design,bench`` on each landing, with mutants from the first
landing whose bench passes and coverage from the RTL freeze on. It also runs the flow through
global placement, ``signoff run --early`` on the placed database and the floorplan check. ``make
signoff`` rebuilds the block from a clean checkout and runs the whole sign-off and the project
checks, outside CI. Items that do not yet pass stand in ``signoff/pending`` (the command
takes one list) with their figure and reason.

The model, its unit tests, the vectors, the bench with its 12 runs, coverage, mutants, the
four-state check and the floorplan check run in CI. The gate-level runs, the scan and clock tree
checks and the whole sign-off runs of both revisions are part of ``make signoff``. The 78 MHz
configuration adds the frozen check (ports, logic, clock tree, pins, pin order and outline
against the 75 MHz layout) and the share of cells touched as a goal. The bench's throughput and
latency figures are measured by sign-off itself as goals, so no own script repeats them.
