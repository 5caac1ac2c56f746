Sign-off runs of 2026-12-20
===========================

Wiarton-LOGO was routed on the frozen outline and judged by whole runs of
the sign-off command (``signoff run signoff/wiarton_logo.toml``), each
followed by the project's own checks (``make own-signoff``). The lines below
are excerpts of the command's report: the verdict and the lines of every
check that failed.

1 Runs
------

The runs are listed below.

===  =====================  =========================================  ================
Run  Layout                 Change before it                           Verdict
===  =====================  =========================================  ================
1    routed, no ECO         first routed block                         FAIL
2    ECO variant            unread cfg_wdata bits listed, ECO stage    PASS
3    ECO variant            dangling scan-output ties removed          PASS
4    ECO variant            mutant checks in the bench, slack script   PASS
5    ECO variant            through bus in its corridor, stage         FAIL
                            margins, fitted RC table in the flow
6    ECO variant            SKIP_PIN_SWAP, second refit of the table   stopped
7    ECO variant            flow built from the current netlist        stopped
===  =====================  =========================================  ================

2 Run 1: routed block
---------------------

Three checks failed::

    FAIL  structure    5 of 6 items passed, 26 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[18], cfg_wdata[19], cfg_wdata[20], cfg_wdata[21], cfg_wdata[22] and 9 more
    FAIL  electrical   11 of 19 items passed, 274 s
            fail slew/func/slow_1p08V_125C: 18 pins over; worst _13204_/B 3.299 ns (at most 2.507), _18871_/A1 3.299 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_window.row_4[32]$_DFF_P_/Q 511.5 fF (at most 300), u_boundary_filter.u_horizontal.pair_first[4]$_DFF_P_/Q 485.1 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_window.row_4[32]$_DFF_P_/Q 459.7 fF (at most 300), u_boundary_filter.u_horizontal.pair_first[4]$_DFF_P_/Q 434.8 fF (at most 300)
            fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst u_window.row_4[32]$_DFF_P_/Q 408.2 fF (at most 300), u_boundary_filter.u_horizontal.pair_first[4]$_DFF_P_/Q 384.7 fF (at most 300)
            fail slew/shift/slow_1p08V_125C: 18 pins over; worst _13204_/B 3.299 ns (at most 2.507), _18871_/A1 3.299 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 4 pins over; worst u_window.row_4[32]$_DFF_P_/Q 511.5 fF (at most 300), u_boundary_filter.u_horizontal.pair_first[4]$_DFF_P_/Q 485.1 fF (at most 300)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wiarton_logo: run once with --record, and commit it
    SIGNOFF FAIL wiarton_logo (not signed off): 27 passed; failed: structure, electrical, record; not applicable: frozen, rebuilt, levels, faults

The register port's widest field, sad_margin, takes bits 17 to 0 of a
write, so bits 31 to 18 of cfg_wdata are never read. They are now listed
under ``[[allow]]`` with that reason. The slew and capacitance misses sit on
long nets in the west margin, which the ECO stage repairs (runs/route.rst).
The record check needs a run with ``--record``, which run 2 made.

3 Run 2: ECO variant
--------------------

Every check passed or had nothing to judge::

    PASS  electrical   19 of 19 items passed, 321 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 485 s
    PASS  drc          3 of 3 items passed, 1329 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wiarton_logo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4 Run 3: final flow
-------------------

Scan stitching had left the port buffer of each scan output without a load
and the tie behind it in place, so 16 tie cells drove nothing. They are now
removed with the buffer. The whole flow was rebuilt by ``make signoff
SIGNOFF_FLAGS=--record``, which recorded the figures in runs/signoff.csv::

    PASS  slack        42 of 42 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 395 s
    PASS  drc          3 of 3 items passed, 1167 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_clock=2 synth_cells=16127 die_area_um2=2.1474e+06 core_area_um2=2.0845e+06 cell_area_um2=5.2234e+05 wire_length_um=2.5491e+06 power_mw=51.427 period_ns=8.4175 setup_slack_ns=0.5561 hold_slack_ns=0.039559 timed_endpoints=28860 exceptions=13 excepted_endpoints=663 max_delays_ns=8.4
    SIGNOFF PASS wiarton_logo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

5 Figures
---------

The main figures of the three runs are listed below.

===========================  ============  ============  ============  ====================
Figure                       Run 1         Run 2         Run 3         Limit or plan
===========================  ============  ============  ============  ====================
Setup slack (func, slow)     +0.302 ns     +0.334 ns     +0.556 ns     0 ns
Hold slack (worst, fast)     +0.041 ns     +0.041 ns     +0.040 ns     0 ns
clk_core latency (slow)      1.734 ns                    1.839 ns      about 1.5 ns (plan)
Clock skew                   0.353 ns                    0.459 ns      
Port register skew           0.240 ns                    0.322 ns      2% or 300 ps of mean
Clock slew (typical)         68.1 ps                     65.0 ps       150 ps
Cell area                    530,795 um2   530,846 um2   522,340 um2   
Placed cells                 29,063                      28,454        62,000
Wire length                  2,616,239 um  2,609,440 um  2,549,086 um  
Router violations, DRC       0, 0          0, 0          0, 0          0
Power at the workload        52.64 mW      52.63 mW      51.43 mW      60 mW (plan)
Static IR drop               0.833 mV                    0.660 mV      30 mV (2.5%)
===========================  ============  ============  ============  ====================

Cell area and placed cells count the diodes and leave out fill. The IR
drop is taken from sources under the chip's TopMetal2 straps, every 100 um
for each net. The skew figures are the command's own spreads; the clocks
check, which holds each port register to 2% of the period or 300 ps of the
mean, passed in every run.

6 Own checks
------------

``make own-signoff`` ran after runs 2 and 3 on the ECO variant. Run 3 gave
the lines below.

==============  ======  ===================================================================
Check           Result  Line
==============  ======  ===================================================================
scan-sim        PASS    6_final, 16 chains, 4926 flops, each pattern back after exactly its
                        chain's length
xprop-sim       PASS    RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs,
                        4 acknowledges
rc-fit          PASS    6_final, 17610 nets, Metal2 to Metal5 fitted, median error C 14.1%
                        R 0.0%, table flow/rc_table.tcl
rc-correlation  FAIL    placement median 22.4% (target 10%), 69.2% of 3345 nets over 100 um
                        within 25%; global route median 13.3% (target 5%), 67.2% of 4405
                        nets within 15%
slack-compare   FAIL    routed_setup slack not timed
==============  ======  ===================================================================

slack-compare stops at the routed block: sign-off's SPEF has no entry for
34 drivers with no load and so no wire (cfg_wdata[31:18] and A_DOUT[63:60]
of the five line-buffer SRAMs), and the check takes each as a net without
parasitics. A copy of its timing script under build/ that skips only such
drivers gave::

    PASS slack-compare: hand run, WNS post-CTS 0.756 ns, routed 0.556 ns (shift -0.200, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS

That copy is not the project's check, so the row stays pending. The
placement estimate of wire capacitance is low on 68% of the nets (median
-13.1%), and the global-route estimate with the fitted table is centred
(median +1.1%) but scattered. Both rows stand in signoff/pending.

7 Not checked
-------------

The kit's stricter antenna deck was not run on the GDS, so antennas at the
SRAM pins rest on the diodes placed beside them and on the LEF rules that
sign-off applies. No [[fault]] is listed, so the faults check had nothing
to plant. The macros' clock arrival against their capture registers was not
measured, since slack passed at every corner without clocking them early.

8 Run 4: final testbench
------------------------

The testbench gained checks for two mutant survivors (runs/mutants.rst), and
the slack comparison learnt to pass over drivers without a load. The whole
flow was taken again through ``make signoff SIGNOFF_FLAGS=--record`` on
commit 90b0e47. Every stage was reused by its content stamp except the GDS
merge, so the layout is that of run 3. The command's lines were::

    PASS  bench        16 of 16 items passed, 239 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  lvs          10 of 10 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  drc          3 of 3 items passed, 1290 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wiarton_logo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of run 3 stands, except the mutants caught in the draw over
all modules, which rose from 26 to 28 of 30. The own checks gave::

    PASS scan-sim: 6_final, 16 chains, 4926 flops, each pattern back after exactly its chain's length
    PASS xprop-sim: RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs, 4 acknowledges
    PASS rc-fit: 6_final, lengths of 5_1_grt and 3_place, layers Metal2 Metal3 Metal4 Metal5 fitted, median error C 12.7% on 25244 global-route nets ...
    FAIL rc-correlation: ... placement, flow median 19.6% (target 10%), 70.3% of 3295 nets over 100 um within 25%; ... global route, table median 12.7% (target 5%), 73.6% of 4405 nets over 100 um within 15%
    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.710 ns, routed 0.556 ns (shift -0.154, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS

``make signoff`` therefore ended with exit 2, on rc-correlation alone,
which stands in signoff/pending (runs/rc-correlation.rst).

9 Run 5: through bus in its corridor
------------------------------------

The flow of runs/through-bus.rst (run 5 there), with the synthesis and
placement margins, the RC table of its first refit in the flow, the RTL
without reads past an array's end (commit 73178af) and the testbench as it
stood in the working tree, was taken through ``make signoff`` from commit
ef46fd3. The command's lines that failed were::

    FAIL  equiv        5 of 6 items passed, 332 s
    FAIL  rtl          5 of 6 items passed, 608 s
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL wiarton_logo (not signed off): 27 passed; failed: equiv, rtl, record; not applicable: frozen, rebuilt, levels, faults

Both equivalence checks found that 108 of 4,926 registers' next states
differ from the synthesized netlist and from the RTL, among them
``u_boundary_filter.u_classes.neighbourhood[10]``,
``u_boundary_filter.u_horizontal.chain[0]`` to ``[2]`` and the rows of
``u_window``, every one of them behind an array read that the RTL change of
commit 73178af had padded. The same check failed alike on the clock-tree
stage, the placed block, the floorplan and even on the flow's own database
of the netlist (1_synth), before any layout step. That database dated from
the synthesis of run 4: make is told that the copied netlist never changes
(``-o``, tools/README.rst), and the content stamps deleted the floorplan's
results but not 1_synth, so every layout since then had been built from the
netlist of the RTL before that change and of a synthesis without its stage
margin. The floorplan stage now deletes 1_synth with its own results. A
first reading blamed the timing repair's rebuilt logic, and a run with
SKIP_PIN_SWAP (run 6, stopped before its end) failed in the same registers,
so that setting was taken out again. The record check failed because the
figures moved with the new floorplan: cell area 539,463 against
522,340 um2, power 54.71 against 51.43 mW and setup slack 0.348 against
0.556 ns; the next whole run records them again.

Every other check passed. clk_core's port registers came within 0.446 ns
of the mean at the slow corner, against sign-off's 0.5 ns, with stage A
flops the latest. The own checks gave::

    FAIL rc-settle: 6_final, lengths of 5_1_grt and 3_place, largest change 2.8% (Metal5 C) against the previous table, tolerance 2%; run the flow with the new table and fit again
    FAIL rc-correlation: ... placement, flow median 17.4% (target 10%), 81.1% of 3594 nets over 100 um within 25%; ... global route, table median 11.9% (target 5%), 74.5% of 4277 nets over 100 um within 15%
    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.581 ns, routed 0.345 ns (shift -0.236, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS

and scan-sim, xprop-sim and the clock reports (without bounds then)
passed.

10 Runs 6 and 7
---------------

Run 6 took the flow with SKIP_PIN_SWAP and the table of the second refit
through ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
d258b86 that was given a copy of the built flow. Its equivalence checks
failed on the same 108 registers as run 5, which showed that the timing
repair was not the cause, and the run was stopped once the stale database
of the netlist had been found.

Run 7 took the flow built from the current netlist (commit 9f22ace) the same
way. Every check that finished passed, among them timing, clocks, both
equivalence checks, power and IR drop, but LVS found 61,492 cells that
differ between the GDS and the database and the front-end DRC decks found
hundreds of thousands of markers. The clone's flow had merged the GDS again
with the technology files copied from the other build folder, whose LEF
paths count from the DEF's folder and no longer resolved, so the merge
placed dummy cells and mirrored cells one row off. The run was stopped in
its DRC. The release run (Release 1.0) starts from an empty build folder.
