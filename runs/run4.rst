run4: clean checkout to sign-off
================================

run4 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder, at commit cfdea2b. The clone started at 8390bb8, and the global-route fix of cfdea2b
was pulled in before that stage ran; the stages before it have the same inputs in both commits.
A second run of the same commit in the working checkout gave a byte-identical global-routed
database, so the flow repeats exactly at 8 threads.

It carries run3's fixes: clkbuf_16 leaves of at most 28 sinks balanced by their drivers, a buf_4
at each SRAM read pin, and fault patches made again. Two stops on the way were mended in the flow:
the read buffers' supplies had to be connected before they were marked dont-touch, and the
antenna repair needed the read nets free again.

========================= ============== ============== ==========================================
Figure                    run3           run4           Source
========================= ============== ============== ==========================================
Setup slack, func         +0.587 ns      +0.685 ns      sign-off, 13.333 ns, every corner
Setup at 12.820 ns        -0.232 ns      -0.011 ns      global route, our flow's estimate
Hold slack                +0.041 ns      +0.059 ns      sign-off, ff
Setup slack, shift        +7.779 ns      +7.679 ns      sign-off, 40 ns
Core clock insertion      3.265 ns       3.318 ns       ``checks/clock_tree.py``, ss, extracted
Core clock skew           0.575 ns       0.603 ns       same
Clock-pin slew at tt      660.7 ps       181.9 ps       sign-off clocks
Static IR drop            0.55%          0.55% (8.8 mV) sign-off, ss
Power                     104.5 mW       105.7 mW       sign-off, workload run
Placed cells              50,133         52,419         sign-off placement
Cell area                 472,790 um2    481,036 um2    same
Utilization               50.0%          50.2%          same
Wire                      2.59 m         2.58 m         sign-off routing
Detailed route            1,650 s        1,453 s        make
Sign-off checks passed    24             28             sign-off
========================= ============== ============== ==========================================

Sign-off failed two checks::

    FAIL  electrical  slew/func/ss_100C_1v60: 549 pins over; worst ANTENNA_4935/DIODE 1.054 ns (at most 0.75)
    FAIL  electrical  capacitance/func/ss_100C_1v60: 1 pins over; worst u_strip_buffer/u_front_even/u_macro/dout1[1] 30.82 fF (at most 27.56)
    FAIL  clocks      slew/func/tt_025C_1v80: 181.93 ps (at most 150), u_strip_buffer/bank[3].data[17]/CLK; 10 of 4753 pins over

- Slew. 548 diode pins and 61 cell pins sit on nets that took their antenna diodes after the last
  repair at global route, some with dozens of diodes. The flow now repairs slew and capacitance
  once more after the antenna repair, with 20% margins.
- Capacitance. One SRAM read net reached 30.8 fF with its diodes. The same repair covers it.
- Clock-pin slew. The ten pins are on the link clock, which keeps the stock tree builder. Its
  leaves now hold 20 sinks within 100 um. The core clock's own leaves are all under the limit.

The own checks all passed and each failed its bad input: the floorplan check (55 items), the
four-state check, the clock tree check and the scan check (8 chains, 4,753 flops). Every other
sign-off check passed, DRC, LVS, equivalence, gate-level runs, crossings, faults and IR drop
among them, and the run wrote runs/signoff.csv.

run5
----

run5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at commit
acb49dd, with the second repair after the antenna diodes and the link clock's leaves clustered
by 20. Its verdict is SIGNOFF OPEN: 28 checks pass and the two that fail stand in
``signoff/pending``. Every own check passed and failed its bad input again.

========================= ============== ==========================================
Figure                    run5           Source
========================= ============== ==========================================
Setup slack, func         +0.567 ns      sign-off, 13.333 ns
Setup at 12.820 ns        -0.221 ns      global route, our flow's estimate
Hold slack                +0.061 ns      sign-off, ff
Setup slack, shift        +7.689 ns      sign-off, 40 ns
Core clock insertion      3.303 ns       ``checks/clock_tree.py``, ss, extracted
Core clock skew           0.589 ns       same
Clock-pin slew at tt      183.0 ps       sign-off clocks, seven link clock pins
Static IR drop            0.55%          sign-off, ss
Power                     106.2 mW       sign-off, workload run
Placed cells              52,523         sign-off placement, 490,378 um2, 50.4%
========================= ============== ==========================================

The repair after the antenna diodes took the slew misses from 609 pins to 5 and mended the SRAM
read pin, for 0.12 ns of setup at 13.333 ns and 0.21 ns at 12.820 ns, since it resized about
3,000 cells on top of the global-route repair. The five pins left are the link clock's root,
and the seven slow clock pins are still on the link clock::

    fail slew/func/ss_100C_1v60: 5 pins over; worst clkbuf_0_clk_link/A 0.9483 ns (at most 0.75), delaybuf_0_/A 0.9462 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 182.96 ps (at most 150), u_strip_buffer/bank[3].data[17]/CLK; 7 of 4753 pins over
