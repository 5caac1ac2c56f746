Release 1.1
===========

The release run rebuilt the block from a clean checkout and judged it. A
clone of commit 66a1e06 was given ``build/`` as a link to an empty folder,
and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff

``make signoff`` took 23 minutes on eight cores, most of it in the sign-off
command's DRC, and ``make handoff`` two. Its global route (5_1_grt.odb) is
byte for byte that of flow run 5 (Global route within the router's reach),
and its routed DEF that of earlier clean runs of commits 2a08810 and
9f83633, whose layout inputs are the same. The run on 9f83633, made the
same way, gave the same figures, the same runs/signoff.csv and the same
hand-off lines; 66a1e06 adds the trial wrappers of the estimate models,
under which the ECO and the stage figures read the flow's table from its
setting instead of by name.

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

and every other check passed as well. The lock check was not applicable in
a clone outside the project's folder, where the locked copies that it
compares with are not found. The earlier clean run of commit 2a08810, made
without ``--record``, failed only its record check against the figures of
release 1.0 (13 of 16 items), as expected after the flow changed. The main
figures are listed below against release 1.0.

==============================  ======================  ======================  ========================
Figure                          Release 1.1             Release 1.0             Limit or plan
==============================  ======================  ======================  ========================
Setup slack (func, slow)        +0.771 ns               +0.749 ns               0 ns
Hold slack (fast)               +0.031 ns               +0.068 ns               0 ns
Setup slack in shift (slow)     +5.775 ns               +5.786 ns               0 ns
clk_core mean latency (slow)    1.748 ns                1.910 ns                2.5 ns (plan bound)
Spread, port-register gap       166 ps, 65 ps           446 ps, 318 ps          0.75 ns, 0.5 ns
Clock slew (typical)            62.9 ps                 81.4 ps                 150 ps
Placed cells                    27,815                  28,787                  57,000
Cell area                       514,188 um2             526,042 um2
Utilization (sign-off's)        82.3%                   82.8%
Wire length                     2,339,012 um            2,597,979 um
DRC, router violations          0, 0                    0, 0                    0
Power at the workload           51.93 mW                53.92 mW                60 mW (plan)
Static IR drop                  1.14 mV (0.095%)        1.06 mV (0.089%)        2.5%
Coverage, lines and branches    99.8%, 99.0%            99.8%, 99.0%            90%
Mutants                         28 of 30, 20 of 20      28 of 30, 20 of 20      26 of 30, 14 of 20
==============================  ======================  ======================  ========================

The spread and the port-register gap are the project's clock report at the
slow corner on sign-off's parasitics. Hold fell by 37 ps: the ECO repairs
hold to a margin of 0, and the fewer delay cells of the new flow leave less
in hand on the worst hold path.

2 Own checks
------------

The project's own checks gave::

    PASS scan-sim: 6_final, 16 chains, 4926 flops, each pattern back after exactly its chain's length
    PASS xprop-sim: RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs, 4 acknowledges
    PASS rc-settle: 6_final, lengths of 5_1_grt and 3_place, largest change 0.8% (Metal3 C) against the previous table, tolerance 2%; settled
    FAIL rc-correlation: ... placement, flow median 16.9% (target 10%), 85.5% of 4093 nets over 100 um within 25%; ... global route, table median 11.7% (target 5%), 78.4% of 4557 nets over 100 um within 15%
    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.821 ns, routed 0.769 ns (shift -0.052, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS
    PASS clock-report-cts: 4_cts.odb, sg13g2_stdcell_slow_1p08V_125C, 22 bounds met
    PASS clock-report-slow: 6_final.odb, sg13g2_stdcell_slow_1p08V_125C, 22 bounds met
    PASS clock-report-fast: 6_final.odb, sg13g2_stdcell_fast_1p32V_m40C, 22 bounds met

so ``make signoff`` exited with status 2. rc-correlation stands in
signoff/pending with its best figures and cause (RC fit and
wire-capacitance correlation, sections 5 and 11). rc-settle passes, so its
row of release 1.0 is gone.

3 Stage margins
---------------

Each stage's worst setup and hold in mode func at the slow (setup) and fast
(hold) corners, against its margin, is listed below. Placement, tree and
global route are timed by ``make stage-figures`` with the flow's estimates,
the routed block on the flow's own extraction, and sign-off on its own.

====================  ============  ==============  ==============  ============================
Stage                 Margin,       Worst setup     Worst hold      Against the margin
                      setup, hold
====================  ============  ==============  ==============  ============================
Synthesis (estimate)  1.2 ns        missed by       none            0.005 ns short, SRAM read
                                    0.005 ns                        path (same netlist as 1.0)
Placement (ideal)     0.9 ns        +0.806 ns       -0.409 ns       0.094 ns short, SRAM read
                                                    (ideal)         path
Clock tree            0.6, 0.1 ns   +0.821 ns       +0.074 ns       setup met, hold 0.026 short
Global route          0, 0.1 ns     +0.788 ns       +0.056 ns       setup met, hold 0.044 short
Routed, after ECO     0, 0 ns       +0.830 ns       +0.047 ns       met
Sign-off              0, 0 ns       +0.771 ns       +0.031 ns       met
====================  ============  ==============  ==============  ============================

The tree lost 0.033 ns to global route, against 0.256 ns in release 1.0,
and the routed WNS lies 0.052 ns below the post-CTS WNS. The hold misses at
the tree and at global route are within the 0.1 ns margin's own allowance
and are repaired on the routed block.

4 Global route and stage flops
------------------------------

The global route of the run left no gcell edge short of real tracks and
dropped no clock rule, and the stage check passed with the router's lines
below. The 22 edges over the reduced capacity are located in the global
route's record (section 3).

::

    [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (360.0, 547.2) (388.8, 576.0) um: 116% of what detailed routing can fill; 1.6% of the die is above 100%.
    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

Detailed routing took 6 s and ended clean. At global route the stage A
flops were clocked 1.893 to 1.956 ns and the stage B flops 1.878 to
1.958 ns against a mean of 1.913 ns, and region A was 71.8% full
(Through-bus stage clocks, section 3).

5 Hand-off views
----------------

``make handoff`` built the views from the layout that this run judged and
read each back. Its lines included::

    handoff_judged: 4 sources equal the inputs of the passing sign-off run in build/signoff/wiarton_logo
    handoff_check_lef: 779 pins, 779 in the DEF
    handoff_check_lef: antenna figures compared on 763 signal pins and 1069 partial metal areas
    handoff_check: wiarton_logo.v links, 25056 cells, 777 ports
    handoff_check: wiarton_logo.v holds every cell of the DEF but its 31686 physical-only ones
    handoff_check: wiarton_logo_physical.v holds every cell of the DEF, 56742 of 58 types
    handoff_check: wiarton_logo_func_slow_1p08V_125C.lib read, 777 pins, 1.08 V, 125.0 C, clock tree delay 0.62508 ns (first clock)
    handoff_check: wiarton_logo_func.sdc read, worst setup 0.771 ns, hold 0.167 ns
    handoff_check: wiarton_logo_shift.sdc read, worst setup 5.775 ns, hold 0.167 ns

and each of the six Liberty views passed its timing check against flat
timing of the physical netlist with sign-off's parasitics, within 5.6 ps
at every port. The 14 pins cfg_wdata[31:18] join no gate, so they carry no
antenna figures. The views are not committed.

6 Not run
---------

The kit's stricter antenna deck and metal fill were not run. The lock check
did not compare the limits and the RTL outside the project's folder. The
estimate-model attempts and OpenROAD's own estimates were measured on the
block of flow run 5, whose global route is the one of this run, and not
again here.
