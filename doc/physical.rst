.. ----------------------------------------------------------------------------
.. physical.rst : Wiarton-LOGO physical plan
.. ----------------------------------------------------------------------------

=============================
Wiarton-LOGO physical plan
=============================

1 Design
========

Wiarton-LOGO is laid out flat as one level, ``wiarton_logo``, on IHP SG13G2.
It contains eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and 25,414 standard
cells after routing (fill and diodes aside), and runs ``clk_core`` at
118.8 MHz. The floorplan follows the data flow. Pixels enter on the west edge
and the mask leaves on the east edge, and the 288-bit frame-memory read bus
crosses from west to east along the long axis in a corridor of its own.
Signals are routed on Metal2 to Metal5, with Metal1 for pin access. The
supplies use Metal1, Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Every figure carries its basis. *Macro* figures come from the SRAM's LEF.
*SRAM slow*, *SRAM typ* and *SRAM fast* mark figures that come from, or rest
on, the kit's SRAM Liberty at that corner (slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m55C). *Spec* figures are the specification's, *plan*
figures are chosen or estimated here, *flow* figures are settings of the
layout flow, and *measured* figures name the run record they come from.
The records are cited by title (section 9).

2 Outline
=========

2.1 Die and core
----------------

The plan started from a first outline of 2,060 x 1,210 um, sized for an
estimated 637,926 um2 of cells. The frozen RTL synthesized to less, so the
outline was recomputed at RTL freeze from the floorplan's cell area, at the
specification's starting utilization of 52% and an aspect ratio of 1.70 : 1,
and then frozen. The frozen outline is listed below.

=============================  ===============================  ========
Quantity                       Value                            Basis
=============================  ===============================  ========
Die                            1,902.24 x 1,128.88 um           measured
Aspect ratio, die              1.69 : 1                         measured
Aspect ratio, core             1.70 : 1                         spec
Core                           (10.08, 11.34) to                measured
                               (1,892.16, 1,118.88) um
Core size                      1,882.08 x 1,107.54 um           measured
Standard-cell rows             293 of 3.78 um                   measured
Sites per row                  3,921 of 0.48 um                 measured
Core area                      2,084,478.9 um2                  measured
Macro size                     784.48 x 191.34 um               macro
Macro footprints (8)           1,200,819.2 um2                  macro
Core area less macros          883,659.7 um2                    measured
Cell area at the floorplan     459,596.6 um2                    measured
Utilization                    52.0% (52.01)                    measured
=============================  ===============================  ========

The core area for 52% is the macro footprints plus the cell area divided by
0.52, or 2,084,658.8 um2. At 1.70 : 1 that is 1,882.53 x 1,107.37 um. The
height is rounded up to 293 rows and the width down to 3,921 sites, and the
core is given on the site grid counted from the die origin, so that the
floorplan moves none of its edges. The insets are therefore 10.08 um at the
sides, 11.34 um (three rows) at the bottom and 10.00 um at the top.

2.2 Utilization
---------------

Utilization is the standard-cell area (synthesized, with scan flops, before
tree and repair buffers) over the core area less the macro footprints, so
the figure of the frozen outline is the floorplan's 52.0%. The sign-off
command's utilisation_pct counts the macros as well, and reads 82.7% on
the routed block, so the project measures its own figure. The same ratio
with the cells of each later stage of the final flow is listed below.

==============  ==============  ===========  ==============================
Stage           Cell area um2   Utilization  Record
==============  ==============  ===========  ==============================
Floorplan       459,597         52.0%        Outline at RTL freeze
Placement       462,309         52.3%        Routing and GDS
Clock tree      486,927         55.1%        Routing and GDS
Global route    505,760         57.2%        Routing and GDS
Routed, ECO     505,793         57.2%        Routing and GDS
==============  ==============  ===========  ==============================

The stacks set the least core height. Four strips take 765.36 um, and the
plan's 145 um channels with a 100 um corridor would have needed 1,155.4 um
of core height, which is 42% at this cell area. The frozen outline keeps the
corridor and narrows the two pin channels to 121 um instead (section 3.2).

3 Macro placement
=================

3.1 Stacks
----------

The macros stand in two stacks of four, the line buffers to the west and
the state, statistics and fifth line buffer to the east. R0 puts a macro's
pins on its south edge and MX on its north edge. Each pair of strips faces a
shared pin channel, and the backs of the inner strips face the corridor. The
outer strips are flush with the north and south core edges. The placed
positions are listed below, as the lower-left corners of the macros in die
coordinates (Outline at RTL freeze, section 2).

=============================  =====  ======  ========  ========  =======
Instance                       Stack  Orient    x (um)    y (um)  Pins to
=============================  =====  ======  ========  ========  =======
u_line_buffer.u_ram_0.u_macro  west   R0         50.40    927.54  W1
u_line_buffer.u_ram_1.u_macro  west   MX         50.40    615.20  W1
u_line_buffer.u_ram_2.u_macro  west   R0         50.40    323.68  W2
u_line_buffer.u_ram_3.u_macro  west   MX         50.40     11.34  W2
u_state_store.u_ram_0.u_macro  east   R0      1,067.52    927.54  E1
u_state_store.u_ram_1.u_macro  east   MX      1,067.52    615.20  E1
u_block_stats.u_ram.u_macro    east   R0      1,067.52    323.68  E2
u_line_buffer.u_ram_4.u_macro  east   MX      1,067.52     11.34  E2
=============================  =====  ======  ========  ========  =======

The stacks sit on the 0.48 um site grid at least 50 um from the die edge
(STACK_EDGE_GAP, flow). The west stack takes the first site beyond 50 um,
10.08 + 84 x 0.48 = 50.40 um. The east stack takes the last site that
leaves 50 um, 10.08 + 2,203 x 0.48 = 1,067.52 um, so it ends at 1,852.00 um,
50.24 um from the east edge. Rows are cut with a 5 um keep-out on every side
of each macro, which keeps cells clear of the macros' pin edges.

3.2 Regions
-----------

The space between and beside the strips is divided as listed below. The
vertical split is 1,107.54 = 4 x 191.34 + 2 x 121 + 100.18 um, with the
channel width set in the flow (PIN_CHANNEL) and the corridor taking the
rest. The regions carry no placement blockages, because the detailed placer
took partial blockages as hard and emptied the channels (Full RTL through
placement, section 2). Global placement aims at 60% everywhere, and the
floorplan check holds the channels and the corridor to 70%. The densities
are those of the placement on the frozen outline.

=================  ==========================  =========  ========  ================================
Region             Span (um)                   Size (um)  Density   Contents
=================  ==========================  =========  ========  ================================
Channel W1, E1     y 806.54 to 927.54          121.00     53, 52%   pins of both strips, A_DOUT
                                                                    capture registers
Corridor           y 515.02 to 615.20          100.18     49%       through bus
Channel W2, E2     y 202.68 to 323.68          121.00     52, 52%   pins of both strips, capture
                                                                    registers
Middle column      x 834.88 to 1,067.52        232.64     no cap    window, gradient, block
                                                                    statistics, classifier,
                                                                    boundary filter, register port
West margin        x 10.08 to 50.40            40.32      no cap    pin escape, bus wires
East margin        x 1,852.00 to 1,892.16      40.16      no cap    pin escape, bus wires
=================  ==========================  =========  ========  ================================

The 64 A_DOUT pins of a macro are spread over 763 um of its pin edge, and
placement lines the channel with the capture registers. With the 0.42 um
horizontal track pitch each channel holds 288 Metal3 tracks, and the
corridor 238 tracks on each of Metal3 and Metal5, less the power straps
(section 5.1), for the 288 bus bits.

4 Pins
======

Pins lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges, each a 0.2 x 0.72 um shape at the die boundary. Their groups,
counts and positions on the routed block are listed below.

=====  ====  ===========================================  ============================  ============
Edge   Pins  Ports                                        Position (um)                 Pitch (um)
=====  ====  ===========================================  ============================  ============
West   288   fmb_in, bit 0 at the south end               y 414.96 to 715.26            0.84 or 1.26
West   43    pix_valid, pix_sof, pix_eol, pix_cur,        y 228.06 to 298.62 (W2)       1.68
             pix_prv
West   2     clk_core, rst_core_n                         y 722.82, 727.02              4.2
East   288   fmb_out, bit 0 at the south end              y 414.96 to 715.26            0.84 or 1.26
East   7     mask_valid, mask_sof, mask_eol, mask_class   y 861.84 to 871.92 (E1)       1.68
North  38    me_valid, me_result, me_ready                x 915.84 to 986.88            1.92
South  77    cfg_req, cfg_we, cfg_addr, cfg_wdata,        x 896.64 to 1,006.08          1.44
             clk_cfg, rst_cfg_n, cfg_ack, cfg_rdata
South  2     scan_en, test_mode                           x 880.80, 883.20              2.4
South  4     scan_in and scan_out of chains 14 and 15     x 888.96 and 1,011.84         1.92
South  28    scan_in and scan_out of chains 0 to 13       x 67.20 + 135.84 n            1.92
=====  ====  ===========================================  ============================  ============

The edges carry 333 pins (west), 295 (east), 38 (north) and 111 (south),
777 in all. The through bus spreads over 300 um centred on the corridor
(y = 565.11 um), and bit n of fmb_in and fmb_out stands at the same height.
Its pins take every second or third Metal3 track, 1.046 um apart on
average, which leaves about 2.5 tracks a pin. Two thirds of them face the
inner strips rather than the corridor, so their wires run along the edge
margins into the corridor. clk_core and rst_core_n sit 160 um above the bus
centre. The flops of clk_core are split by x into 14 chains, each running up
and back down a strip of 135.87 um (the die width over 14), and each pin
pair sits below the middle of its strip. The two clk_cfg chains have their
pins on either side of the register port.

5 Power grid
============

5.1 Layers
----------

The grid uses the layers listed below. The SRAM strips block Metal1 to
Metal4, so the supplies cross them on Metal5 and TopMetal1.

==========  ==========  ======  ===========================  =====================================
Layer       Direction   Width   Pitch (VDD and VSS pair)     Connects
==========  ==========  ======  ===========================  =====================================
Metal1      horizontal  0.44    every cell row               cell rails, via stacks to TopMetal1
Metal5      horizontal  2.0     37.8 um, pair 3.78 um        TopMetal1, and the rails' via stacks
                                apart, each over a rail of   pass through it
                                its own net
Metal5      horizontal  2.0     20 um from 4 um, over        each strip's Metal4 VDD!, VDDARRAY!
                                each strip                   and VSS! pins, and TopMetal1
TopMetal1   vertical    4.0     60 um, 8 um apart            the block's VDD and VSS pins
TopMetal2   none                                             left to the chip
==========  ==========  ======  ===========================  =====================================

All widths and pitches are flow figures in microns. VDDARRAY! is joined to
VDD. On an R0 strip VDD! covers the lowest 38.8 um and VDDARRAY! the rest
(macro), mirrored under MX, so a 20 um strap pitch from 4 um puts VDD
straps over both pins in either orientation.

The TopMetal1 straps are the block's supply pins. The routed block has 32
VDD straps at x = 30.08 + 60 n um and 31 VSS straps 8 um east of the first
31 of them, each from about y = 11 to 1,119 um. A further VSS strap stands in
the east margin at x = 1,871.24 um, in four pieces beside the east strips.

Two pairs of Metal5 straps cross the corridor, at y = 543.32 and 547.10 um
and at y = 581.12 and 584.90 um. A 2 um strap with its spacing takes about
six 0.42 um tracks, so about 214 of the corridor's 238 Metal5 tracks (90%)
are left to the bus, beside all 238 Metal3 tracks.

5.2 IR drop
-----------

The static IR-drop limit is 2.5% of the supply per rail (spec), which is
30 mV at the 1.20 V of the typical corner where the drop is computed. The
grid is fed at sources where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The sign-off check assumes a horizontal TopMetal2 strap
every 100 um for each net, VDD at y = 50 + 100 n um and VSS at
y = 100 + 100 n um, which gives 352 VDD and 349 VSS sources. The
integration notes state this pitch for the chip.

The power at the workload's activity was estimated as listed below. The
SRAM figure uses the macro's typical access energy (68.9 pJ a read, 80.0 pJ
a write) at the access rates of the Wiarton-LOGO block specification,
section 4.

=========================  =======  ========  ================================================
Part                       Power    Basis     Rate or count
=========================  =======  ========  ================================================
SRAMs                      21 mW    SRAM typ  5/3 line-buffer reads and 1/3 writes a clock,
                                              1/4 statistics reads and 1/4 writes a clock
Registers and clock tree   26 mW    plan      about 5,500 registers at about 40 fJ a clock
Logic and leakage          13 mW    plan
Total                      60 mW    plan
=========================  =======  ========  ================================================

Sign-off measured 51.43 mW at the workload (Sign-off runs of 2026-12-20,
run 3, typical corner, SRAM typ). The block has 4,926 registers against
the 5,500 estimated.

The drop was estimated from the plan's power. At three times the average
density (72 mW/mm2) a Metal1 rail carries about 0.45 uA/um between TopMetal1
straps 60 um apart, and its own drop is below 0.1 mV. The via stack at each
strap, about 18 ohm with several cuts on each of Via1 to Via4 (20 ohm a
cut), carries 27 uA and drops about 0.5 mV. A TopMetal1 strap fed every
100 um adds less than 0.1 mV, so the block's own drop was estimated at about
1 mV per rail. Sign-off measured 0.660 mV (Sign-off runs of 2026-12-20,
run 3, SRAM typ), 0.055% of the supply. The grid is sized for routing
and for the strips' pins rather than for drop, so most of the 2.5% is left
to the chip's own network.

6 Clocks
========

The block has two clock trees, one for each clock. Their figures are listed
below, measured at the slow corner after the clock-tree stage (Clock tree,
section 3) unless a sign-off run is named.

==========================  ==============================  ====================  ==========
Quantity                    clk_core                        clk_cfg               Basis
==========================  ==============================  ====================  ==========
Root pin                    west edge, y 722.82 um          south edge,           measured
                                                            x 957.12 um
Frequency                   118.8 MHz                       27 MHz                spec
Sinks                       4,733 registers and 8 SRAM      193 registers         measured
                            clock pins
Fanout                      at most 8                       at most 8             Liberty
Skew bound                  150 ps                          150 ps                flow
Levels                      11                              not recorded          measured
Register latency            1.513 to 1.705 ns               0.796 to 0.819 ns     measured
Mean, spread                1.643, 0.192 ns                                       measured
Largest gap to the mean     130 ps                                                measured
Latency at sign-off         1.839 ns (run 3)                                      measured
Spread at sign-off          459 ps, port registers 322 ps                         measured
==========================  ==============================  ====================  ==========

The tree uses sg13g2_buf_2 to sg13g2_buf_16 from the kit's clock-tree list.
The Liberty fanout limit of 8 binds clock nets as well, so the leaf clusters
hold at most eight sinks. The skew is bounded to 150 ps and none is spent on
timing on purpose. No buffer distance is given, because with one the tree
builder keeps its cells no further apart than that distance and balances
every branch to the longest, which made clk_core 28 to 34 levels deep and
failed timing (Clock tree, section 2).

Every register group with a common enable is clocked through
``clock_gate`` (sg13g2_slgcp_1), placed beside its group, which counts as
one level of the tree. The tree reaches the gates about 1.0 ns before the
last register, so a skew report that counts the gates reads 1.35 ns for
clk_core. The through bus, the port registers and the synchronizers are
ungated.

Port paths are timed from the mean clock arrival at the registers, and
sign-off holds port registers to 2% of the period (168 ps) or 300 ps of that
mean. The plan keeps them within 150 ps. After the clock-tree stage every
register lies within 130 ps of the mean. On the routed block of run 3 the
port registers spread over 322 ps, and each stays within the sign-off
limit.

The SRAMs share the registers' tree. The plan allowed clocking them up to
0.5 ns before their capture registers to give the read path margin
(section 7.3), but the capture registers met the stage's 0.6 ns margin
without it, so the macros are not clocked early. Hold at the capture
registers stays safe, because the fast-corner clock to A_DOUT is 2.32 ns
(SRAM fast). The macros' clock arrival relative to their capture registers
has not been measured.

7 Timing budgets
================

7.1 Basis
---------

The budgets are derived at the slow corner from the figures below.

=====================================================  ==================  =========
Figure                                                 Value               Basis
=====================================================  ==================  =========
clk_core period, setup uncertainty                     8.4175, 0.25 ns     spec
clk_cfg period, setup uncertainty                      37.037, 0.75 ns     spec
On-chip variation                                      5% late, 5% early   spec
Register setup (scan flop, slow)                       0.30 ns             plan
Clock variation on a port or register path             0.10 ns             plan
SRAM clock to A_DOUT at slow (up to 64 fF)             6.42 to 6.66 ns     SRAM slow
=====================================================  ==================  =========

The clock variation allows 5% on about 1 ns of tree on each side of a
path. For an input, the path inside the block gets the period less the outside
delay, the setup uncertainty, the register's setup and the clock variation.
For an output the register's setup does not apply. Dividing the remainder
by 1.05 gives the delay the path may have before the late derate.

7.2 Ports
---------

The port budgets are listed below in nanoseconds.

==============  =======  ===========  =========  ==========  ====================================
Port            Outside  Period less  Remainder  Before      Consequence
                delay    outside and  after      derate
                         uncertainty  setup and
                                      clock
==============  =======  ===========  =========  ==========  ====================================
pix_* in        3.4      4.77         4.37       4.16        input register near the west pins
mask_* out      3.8      4.37         4.27       4.06        output register near the east pins
me_* in         4.2      3.97         3.57       3.40        two-entry skid buffer for me_result
                                                             near the north pins
me_ready out    4.2      3.97         3.87       3.68        me_ready straight from a register
fmb_in          4.6      3.57         3.17       3.02        stage A near the west pins
fmb_out         4.2      3.97         3.87       3.68        stage B near the east pins
cfg_* in        15.0     21.29        20.89      19.89       no constraint on placement
cfg_* out       15.0     21.29        21.19      20.18       no constraint on placement
==============  =======  ===========  =========  ==========  ====================================

Every clk_core port path therefore ends or starts at a register, and an
output's budget includes that register's clock to output. The positions in
the last column are the plan's. Placement is not held to them, and sign-off
timed every port within its budget (Sign-off runs of 2026-12-20, run 3).

7.3 SRAM read path
------------------

The SRAM read path is derived below. Read data enters a capture register
with no logic in front of it, and every figure rests on the SRAM slow
Liberty.

=====================================================  ===========
Step                                                   ns
=====================================================  ===========
Period less setup uncertainty                          8.17
Clock to A_DOUT, 6.66 ns with the 5% late derate       6.99
Capture register setup                                 0.30
Clock variation on the macro and register branches     0.10
Left for the A_DOUT wire                               0.77
With the macro clocked up to 0.5 ns early              up to 1.27
=====================================================  ===========

The 6.66 ns figure already covers a 64 fF load, and a 100 um wire to the
capture register adds about 20 fF, so the wire costs only its own RC of a
few picoseconds. The path was therefore expected to close with about
0.75 ns before early clocking. It kept 0.84 to 0.88 ns on placement with
ideal clocks (Full RTL through placement, section 1) and 0.75 to 0.79 ns
after the clock-tree stage, where the capture registers were the worst
endpoints (Clock tree, section 3).

7.4 Through bus
---------------

Stage A to stage B has one clk_core period. The period less setup
uncertainty, setup and clock variation leaves 7.77 ns, or 7.40 ns before
derate, for the clock to output, the wire and the repeaters. The plan put
stage A at the west edge and stage B at the east edge, with the 1.95 mm
between them on Metal3 and Metal5 in the corridor. Regions for the two
stages at the ends of the corridor were tried on variants of the flow and
dropped, because the bus wires of the pins outside the corridor's height
then crowded over the west end of the lower west macro and global routing
failed with 13% to 15% of the die over capacity (Routing and GDS,
section 4). The stages are placed by timing, and the long wire lies on
whichever side of them the budgets allow. In the layout of run 3 about
85% of the flops of each stage stand between x = 800 and 1,600 um, near the
corridor's height, and a few dozen stand near each edge.

7.5 Crossings and shift mode
----------------------------

Every path between clk_core and clk_cfg is bounded by 8.4 ns with
set_max_delay -ignore_clock_latency (spec). The synchronizers and held
bundles of the register port sit in the middle column, so these paths stay
short. rst_core_n and rst_cfg_n follow no clock, so each has no input delay
and is bounded in the same way from its pin, with no hold check. rst_cfg_n
reaches its copy on clk_core in 0.77 ns (Clock tree, section 2).

In mode shift both clocks run at 50 ns and every port has the 10 ns tester
budget (spec). scan_en reaches every scan-enable pin, clock-gate test enable
and macro-enable gate through a buffer tree of its own, with 39.75 ns of
the period less tester budget and uncertainty (plan). Sign-off timing in
mode shift passed at all three corners (Sign-off runs of 2026-12-20,
run 3), with +0.040 ns of hold at the fast corner.

8 Stage margins
===============

Each stage is closed to a setup margin that covers what the later stages
are known to lose. On this kit setup was expected to read about 0.6 ns worse
at global route than after the clock tree and to improve again once
extracted. The specification requires the routed, extracted WNS to land
within 0.3 ns of the post-CTS figure, and no endpoint that met its post-CTS
margin may fail sign-off. The margins are derived from the route backwards,
and those set in the flow are listed below.

==============================  ==========  ============  =================================================
Stage (after its repair)        Setup       Hold (fast)   Derivation
==============================  ==========  ============  =================================================
Route, extracted                0 ns        0 ns          sign-off, and within 0.3 ns of post-CTS WNS.
                                                          The ECO repairs to these (ECO_SETUP_MARGIN,
                                                          ECO_HOLD_MARGIN) and keeps slew and capacitance
                                                          15% inside their limits (ECO_LIMIT_MARGIN)
Global route                    0 ns        0.1 ns        post-CTS margin less the 0.6 ns that global
                                                          route was expected to read worse, so repair
                                                          there only touches paths that lost more
Clock tree                      0.6 ns      0.1 ns        covers the 0.6 ns global-route shift, and an
                                                          endpoint at its margin still passes after the
                                                          0.3 ns that the correlation rule allows
                                                          (CTS_SETUP_MARGIN, HOLD_SLACK_MARGIN)
Placement (ideal clocks)        none        none          no timing repair, timing-driven placement
Synthesis (no wires)            none        none          the clock period alone
==============================  ==========  ============  =================================================

The hold margin of 0.1 ns comes from hold into the SRAM inputs, which needed
that much on this kit (SRAM fast), while 0.03 ns left nothing at sign-off.
The ECO's 15% covers sign-off's largest RC, which lies about 11% above the
nominal one that the routed repair works on. The plan's margins of 0.9 ns at
placement and 1.2 ns at synthesis are not set in the flow. Synthesis met
the clock with 0.65 ns to spare (Full RTL through placement, section 3),
and placement of the final flow read -0.591 ns with ideal clocks, which the
tree and its repair recovered.

The stages of the final flow are listed below, timed in mode func at both
corners with propagated clocks (Routing and GDS, section 4). The routed
figures use the flow's nominal extraction. Setup rests on the SRAM slow
Liberty and hold on the SRAM fast Liberty.

==================  ========  ======  =======  ======  ========
Stage               Worst     TNS     Hold     Cells   Area um2
                    setup ns  ns      ns
==================  ========  ======  =======  ======  ========
Placement (ideal)   -0.591    -4.165  -0.420   21,760  462,309
Clock tree          +0.712    0       +0.094   23,177  486,927
Global route        +0.702    0       +0.010   25,413  505,760
Routed              +0.793    0       +0.060   25,413  505,760
Routed, after ECO   +0.796    0       +0.060   25,414  505,793
==================  ========  ======  =======  ======  ========

Global route read only 0.01 ns worse than the clock-tree stage, not the
0.6 ns that the margin allows for. At sign-off's extraction the routed setup
slack was +0.556 ns (Sign-off runs of 2026-12-20, run 3). The project's
endpoint comparison (``make slack-compare``) stops on 34 drivers that have
no load and so no parasitics. A copy that skips them read 0.756 ns after
the tree and 0.556 ns routed, a shift of 0.200 ns, with no endpoint that met
its post-CTS margin failing. That copy is not the project's check, so the
0.3 ns rule stays open. The margins have not been derived again from these
differences.

9 Plan and measured figures
===========================

The main figures are listed below against their measured values. Run 3 is
the sign-off run of the final flow (Sign-off runs of 2026-12-20, sections 4
and 5). The last column names the SRAM Liberty that a figure rests on.

==============================  ====================  ================================  ===========================  ====
Figure                          Plan                  Measured                          Record                       SRAM
==============================  ====================  ================================  ===========================  ====
Die                             2,060 x 1,210 um      1,902.24 x 1,128.88 um            Outline at RTL freeze
Utilization (own definition)    52%                   52.0%                             Outline at RTL freeze
Placed standard cells           31,000                21,914                            Outline at RTL freeze
Routed standard cells                                 25,414, or 28,454 with diodes     Routing and GDS, run 3
clk_core insertion delay        1.5 ns (slow)         1.513 to 1.705 ns after the       Clock tree, run 3
                                                      tree, 1.839 ns at sign-off
clk_core skew at port regs      150 ps                130 ps from the mean after the    Clock tree, run 3
                                                      tree, 322 ps spread at sign-off
Post-CTS worst setup            0.6 ns or better      +0.712 ns                         Routing and GDS              slow
Routed, extracted worst setup   within 0.3 ns of CTS  +0.556 ns, 0.200 ns below CTS     Run 3, rule still open       slow
                                                      by a copy of the comparison
Worst hold at sign-off          0 ns                  +0.040 ns (fast)                  Run 3                        fast
Power at the workload           60 mW                 51.43 mW                          Run 3                        typ
IR drop per rail                about 1 mV            0.660 mV                          Run 3                        typ
==============================  ====================  ================================  ===========================  ====

The run records cited in this plan are listed below.

===============================  ==========================================================
Record                           Runs
===============================  ==========================================================
Full RTL through placement       the full RTL through placement on the first outline
Outline at RTL freeze            the recomputed outline through placement
Clock tree                       the clock trees on the frozen outline
Routing and GDS                  global and detailed route, antennas, ECO and GDS of the
                                 final flow
Sign-off runs of 2026-12-20      whole sign-off runs 1 (routed block), 2 and 3 (ECO
                                 variants), and the project's own checks after them
===============================  ==========================================================
