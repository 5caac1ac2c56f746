Release 1.0
===========

The release run rebuilt the block from a clean checkout and judged it. A
clone of commit 8345d36 was given ``build/`` as a link to an empty folder,
and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff

``make signoff`` took 24 minutes on eight cores: synthesis, the flow to the
ECO variant and its merged GDS in about eight, the sign-off command in 17,
and the project's own checks. Its routed DEF is byte for byte the one of
an earlier clean run of commit adf5159, whose layout inputs are the same,
so the flow repeats exactly at a pinned thread count.

1 Sign-off
----------

The command's lines were::

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wiarton_logo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every other check passed as well. The lock check was not applicable
in a clone outside the project's folder, where the locked copy that it
compares with is not found; the limits file of this commit is the locked
one, which the runs in the project's folder compared and passed. The main figures are listed below.

==============================  ======================  ========================
Figure                          Release run             Limit or plan
==============================  ======================  ========================
Setup slack (func, slow)        +0.749 ns               0 ns
Hold slack (shift, fast)        +0.068 ns               0 ns
Setup slack in shift (slow)     +5.786 ns               0 ns
clk_core mean latency (slow)    1.910 ns                2.5 ns (plan bound)
Spread, port-register gap       446 ps, 318 ps          0.75 ns, 0.5 ns
Clock slew (typical)            81.4 ps                 150 ps
Placed cells                    28,787                  57,000
Cell area                       526,042 um2
Utilization (sign-off's)        82.8%
Wire length                     2,597,979 um
DRC, router violations          0, 0                    0
Power at the workload           53.92 mW                60 mW (plan)
Static IR drop                  1.06 mV (0.089%)        2.5%
Coverage, lines and branches    99.8%, 99.0%            90%
Mutants                         28 of 30, 20 of 20      26 of 30, 14 of 20
==============================  ======================  ========================

2 Own checks
------------

The project's own checks gave::

    PASS scan-sim: 6_final, 16 chains, 4926 flops, each pattern back after exactly its chain's length
    PASS xprop-sim: RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs, 4 acknowledges
    FAIL rc-settle: 6_final, lengths of 5_1_grt and 3_place, largest change 2.6% (Metal4 C) against the previous table, tolerance 2%; run the flow with the new table and fit again
    FAIL rc-correlation: ... placement, flow median 17.0% (target 10%), 83.7% of 3990 nets over 100 um within 25%; ... global route, table median 11.9% (target 5%), 77.6% of 4483 nets over 100 um within 15%
    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.720 ns, routed 0.749 ns (shift +0.029, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS
    PASS clock-report-cts: 4_cts.odb, sg13g2_stdcell_slow_1p08V_125C, 22 bounds met
    PASS clock-report-slow: 6_final.odb, sg13g2_stdcell_slow_1p08V_125C, 22 bounds met
    PASS clock-report-fast: 6_final.odb, sg13g2_stdcell_fast_1p32V_m40C, 22 bounds met

so ``make signoff`` exited with status 2. rc-settle and rc-correlation
stand in signoff/pending (RC fit and wire-capacitance correlation,
section 10).

3 Stage margins
---------------

Each stage's worst setup and hold in mode func at the slow (setup) and fast
(hold) corners, against its margin, is listed below. Placement, tree and
global route are timed by ``make stage-figures`` with the flow's
estimates, the routed block on the flow's own extraction, and sign-off on
its own.

====================  ============  ==============  ==============  ============================
Stage                 Margin,       Worst setup     Worst hold      Against the margin
                      setup, hold
====================  ============  ==============  ==============  ============================
Synthesis (estimate)  1.2 ns        missed by       none            0.005 ns short, SRAM read
                                    0.005 ns                        path
Placement (ideal)     0.9 ns        +0.700 ns       -0.346 ns       0.200 ns short, SRAM read
                                                    (ideal)         path (capture_2[3])
Clock tree            0.6, 0.1 ns   +0.720 ns       +0.089 ns       setup met, hold 0.011 short
Global route          0, 0.1 ns     +0.464 ns       +0.084 ns       setup met, hold 0.016 short
Routed, after ECO     0, 0 ns       +0.775 ns       +0.074 ns       met
Sign-off              0, 0 ns       +0.749 ns       +0.068 ns       met
====================  ============  ==============  ==============  ============================

The synthesis and placement margins are not reachable on the SRAM read
paths, whose slack the macro's clock to output sets (physical plan, section
7.3); every other path met them. The hold misses at the tree and at global
route are within the 0.1 ns margin's own allowance and are repaired on the
routed block.

4 Hand-off views
----------------

``make handoff`` built the views from the layout that this run judged and
read each back, in about six minutes. Its lines were::

    handoff_judged: 4 sources equal the inputs of the passing sign-off run in build/signoff/wiarton_logo
    handoff_check_lef: 779 pins, 779 in the DEF
    handoff_check_lef: antenna figures compared on 763 signal pins and 1135 partial metal areas
    handoff_check: wiarton_logo.v links, 25996 cells, 777 ports
    handoff_check: wiarton_logo.v holds every cell of the DEF but its 30492 physical-only ones
    handoff_check: wiarton_logo_physical.v holds every cell of the DEF, 56488 of 58 types
    handoff_check: wiarton_logo_func_slow_1p08V_125C.lib read, 777 pins, 1.08 V, 125.0 C, clock tree delay 0.59787 ns (first clock)
    handoff_check: wiarton_logo_func.sdc read, worst setup 0.749 ns, hold 0.176 ns
    handoff_check: wiarton_logo_shift.sdc read, worst setup 5.786 ns, hold 0.176 ns
    handoff_check_timing: wiarton_logo_func_slow_1p08V_125C.lib setup slack of 759 ports, view minus flat: median 0.0001 ns, worst -0.0035 ns at cfg_req
    handoff_check_timing: wiarton_logo_func_slow_1p08V_125C.lib hold slack of 757 ports, view minus flat: median -0.0006 ns, worst -0.0055 ns at me_result[26]

and each of the six Liberty views passed its timing check against flat
timing of the physical netlist with sign-off's parasitics, within 5.5 ps
at every port. The 14 pins cfg_wdata[31:18] join no gate, so they carry no
antenna figures. The views are not committed.

5 Not run
---------

The kit's stricter antenna deck and metal fill were not run. The RC table
was not refitted below its tolerance. The lock check did not compare the
limits outside the project's folder.
