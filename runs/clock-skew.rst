Clock skew and insertion delay
==============================

The sign-off command reports one latency and one skew for each clock, and
``report_clock_skew`` counts the clock gates, which the tree reaches about
1.0 ns before the last register. Neither gives the spread of the registers
alone, nor the clock arrival at the SRAMs against their own registers.
``scripts/clock_report.tcl`` measures both from the sink arrivals, for one
database and one corner a session. ``make clock-report-cts`` runs it on the
clock-tree stage (slow corner, placement estimate with the RC table in
force), and ``make clock-report`` on the routed block with the sign-off's
SPEF at the slow and at the fast corner. Each session takes about one
second in the layout tool as ``tools/own_checks.mk`` gives it. Run in
OpenROAD (``openroad -no_init``) on the routed DEF with the kit's LEFs, the
same script gave the same figures within 1 ps in 24 s.

1 Method
--------

The functional SDC is read on the propagated tree, as in the project's own
timing scripts. The latency of a sink is the arrival of its clock's rising
edge at the clock pin, taken midway between the early and the late arrival,
so that the SDC's 5% derates cancel. The sink groups are listed below.

=================  ===========================================================
Group              Sinks
=================  ===========================================================
registers          every register clock pin of the clock, SRAMs and clock
                   gates aside
port registers     registers whose D is reached from an input port other
                   than a clock, through logic alone, and registers that
                   reach an output port
srams              the A_CLK pin of every SRAM on the clock
capture registers  registers of the SRAM's clock whose D is reached from its
                   A_DOUT pins, up to the first register
driving registers  registers of the SRAM's clock that reach any of its inputs
                   but A_CLK, up to the first register
=================  ===========================================================

An SRAM offset is the SRAM's arrival less the mean, the earliest or the
latest arrival of the group, so a negative offset means that the SRAM is
clocked earlier. The gap of a port register is its distance from the mean of
all the clock's registers, from which the port budgets count. Every figure
is printed on one line starting with ``clock_report:``, and the verdict
line is judged by ``scripts/own_verdict.py``.

The check fails when a clock reaches no register or no port register, when
a register or SRAM has no rising clock arrival or more than one clock, when
an SRAM has no capture or no driving register, when a driver with loads has
no parasitics in the SPEF, when a bound cannot be read, and when a figure
exceeds its bound. The bounds are make variables, in ns, each one value for
every clock or a list of clock and value pairs. All are empty, so the
figures below are reported only.

=======================  ====================================================
Variable                 Bound on
=======================  ====================================================
CLOCK_LATENCY_MAX        the latest register latency
CLOCK_SPREAD_MAX         the register spread
CLOCK_PORT_SPREAD_MAX    the port register spread
CLOCK_PORT_GAP_MAX       the largest port register gap to the mean
CLOCK_SRAM_OFFSET_MAX    each SRAM's offset to the mean of its capture and of
                         its driving registers
=======================  ====================================================

2 Results
---------

The r4 layout was measured as below::

    R=build/flow-r4/orfs/results/ihp-sg13g2/wiarton_logo
    make clock-report-cts clock-report FLOW_RESULTS=$R/base ROUTED_ODB=$R/eco/6_final.odb \
        SIGNOFF_OUT=build/signoff-r4/wiarton_logo OWN_DIR=build/clock-dev/own OWN_THREADS=4

    PASS clock-report-cts: 4_cts.odb, sg13g2_stdcell_slow_1p08V_125C, figures only (no bounds set)
    PASS clock-report-slow: 6_final.odb, sg13g2_stdcell_slow_1p08V_125C, figures only (no bounds set)
    PASS clock-report-fast: 6_final.odb, sg13g2_stdcell_fast_1p32V_m40C, figures only (no bounds set)

The clock figures are listed below, in ns.

===========================================  ==================  ==================  ==================
Figure                                       Clock tree, slow    Routed, slow        Routed, fast
===========================================  ==================  ==================  ==================
clk_core registers                           4,733               4,733               4,733
clk_core latency, min, median, max           1.662, 1.755,       1.701, 1.828,       0.787, 0.838,
                                             1.878               2.161               1.048
clk_core mean latency                        1.759               1.839               0.849
clk_core spread                              0.216               0.460               0.261
clk_core port registers                      771                 771                 771
clk_core port register spread                0.209               0.282               0.138
clk_core largest port gap to the mean        0.112               0.155               0.082
SRAM A_CLK latency (8 SRAMs)                 1.663 to 1.692      1.710 to 1.870      0.786 to 0.897
clk_cfg registers                            193                 193                 193
clk_cfg latency, min to max                  0.684 to 0.723      0.678 to 0.721      0.283 to 0.301
clk_cfg spread                               0.039               0.043               0.018
clk_cfg port registers, spread, gap          106, 0.039, 0.026   106, 0.043, 0.029   106, 0.018, 0.012
===========================================  ==================  ==================  ==================

The routed mean of 1.839 ns and spread of 460 ps agree with the sign-off
run's 1.839 ns and 459 ps. Its port register spread of 322 ps is not
matched (282 ps here). Counting also the registers whose scan or reset pin
is reached from a port (788) left the spread at 282 ps, so the sign-off
command sorts or measures its port registers another way. The clock-tree
stage depends on the estimate. With the fitted RC table the spread is
216 ps, and with the platform's setRC.tcl it is 152 ps at a mean of
1.690 ns, close to the 157 ps of the clock-tree record. The routed spread
is about twice either estimate.

3 SRAMs
-------

The offsets of each SRAM to the mean of its capture registers are listed
below, in ns.

===============================  ========  ==========  ======  ======
SRAM                             Captures  Clock tree  Slow    Fast
===============================  ========  ==========  ======  ======
u_block_stats.u_ram.u_macro      64        -0.060      -0.047  -0.006
u_line_buffer.u_ram_0.u_macro    60        -0.121      -0.247  -0.144
u_line_buffer.u_ram_1.u_macro    60        -0.121      -0.248  -0.144
u_line_buffer.u_ram_2.u_macro    60        -0.138      +0.002  +0.067
u_line_buffer.u_ram_3.u_macro    60        -0.182      -0.054  +0.051
u_line_buffer.u_ram_4.u_macro    60        -0.078      -0.084  -0.018
u_state_store.u_ram_0.u_macro    64        -0.141      -0.137  -0.032
u_state_store.u_ram_1.u_macro    64        -0.166      -0.184  -0.046
===============================  ========  ==========  ======  ======

The offsets to the registers that drive each SRAM are listed below, in ns,
to their mean and, on the routed block, to the latest and the earliest of
them.

===============================  =======  ==========  ======================  ======================
SRAM                             Drivers  Clock tree  Slow: mean, latest,     Fast: mean, latest,
                                          mean        earliest                earliest
===============================  =======  ==========  ======================  ======================
u_block_stats.u_ram.u_macro      175      -0.055      -0.064, -0.124, -0.001  -0.023, -0.069, +0.011
u_line_buffer.u_ram_0.u_macro    90       -0.101      -0.154, -0.309, -0.060  -0.064, -0.192, -0.008
u_line_buffer.u_ram_1.u_macro    90       -0.101      -0.154, -0.309, -0.060  -0.064, -0.192, -0.008
u_line_buffer.u_ram_2.u_macro    90       -0.098      -0.007, -0.162, +0.087  +0.046, -0.082, +0.103
u_line_buffer.u_ram_3.u_macro    90       -0.098      -0.007, -0.162, +0.087  +0.046, -0.082, +0.103
u_line_buffer.u_ram_4.u_macro    90       -0.102      -0.140, -0.294, -0.046  -0.037, -0.165, +0.020
u_state_store.u_ram_0.u_macro    47       -0.092      -0.086, -0.125, -0.028  -0.030, -0.050, +0.022
u_state_store.u_ram_1.u_macro    47       -0.092      -0.086, -0.125, -0.028  -0.030, -0.050, +0.022
===============================  =======  ==========  ======================  ======================

At the slow corner the SRAMs are clocked from 2 ps after to 248 ps before
the mean of their capture registers. The capture registers of
u_line_buffer.u_ram_3, for one, are clocked through the clock gate
u_line_buffer.u_gate_capture_3. Early clocking gives the read path margin
and stays inside the plan's 0.5 ns. The SRAMs are also clocked up to
309 ps before the latest register that drives them, which is taken off the
setup margin at their address, data and enable pins. u_line_buffer.u_ram_2 and u_ram_3 are the latest SRAMs (1.870 ns
slow) and, at the fast corner, are clocked 103 ps after their earliest
driving register, which is taken off the hold margin at their inputs.

4 Faulty inputs
---------------

The check was given the faulty inputs below and failed each time.

==========================================  ===================================================================
Bad input                                   Result
==========================================  ===================================================================
Copy of 4_cts with the A_CLK pin of         FAIL clock-report-cts: 4_cts_sram_clock_open.odb, ..., SRAM
u_line_buffer.u_ram_2.u_macro disconnected  u_line_buffer.u_ram_2.u_macro has no clock arrival
The plan's figures as bounds: latency       clock tree: clk_core register latency 1.878 over 1.500 ns;
``clk_core 1.5 clk_cfg 0.8``, spread,       clk_core register spread 0.216 over 0.150 ns, routed slow:
port gap 0.150, SRAM offset 0.5             latency 2.161, spread 0.460 and port gap 0.155 over their bounds,
                                            routed fast: ``clk_core register spread 0.261 over 0.150 ns``
CLOCK_SPREAD_MAX naming a clock clk_fast    ``clock report of 4_cts.odb ended without a verdict``, the log
                                            giving ``CLOCK_SPREAD_MAX names no clock clk_fast``
Placed-and-routed 6_final of the base       ``ended without a verdict`` at both corners, the log giving
variant with the ECO variant's SPEF         ``1 drivers with loads have no parasitics``
==========================================  ===================================================================

5 Not checked
-------------

No bounds are set, so the check passes on any complete report. The plan's
latency of 1.5 ns and skew of 150 ps are exceeded by r4 at both stages. The
routed runs used the ECO variant, named by ROUTED_ODB, because the default
routed block of FLOW_RESULTS is the base variant, which the sign-off's SPEF
does not describe. The standalone ``sta`` was not tried, because it does not
read a database. Registers are recognized by a D pin and rising edges alone,
which holds for every register of this block (sg13g2_sdfrbpq only), and a
register reached through an inverted clock fails the check instead of being
read.
