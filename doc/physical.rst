.. ----------------------------------------------------------------------------
.. physical.rst : Wiarton-LOGO physical plan
.. ----------------------------------------------------------------------------

=============================
Wiarton-LOGO physical plan
=============================

1 Design
========

Wiarton-LOGO is laid out flat as one level, ``wiarton_logo``, on IHP SG13G2.
It contains eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 31,000
placed standard cells, and runs ``clk_core`` at 118.8 MHz. The floorplan
follows the data flow. Pixels enter on the west edge and the mask leaves on
the east edge, and the 288-bit frame-memory read bus crosses from west to
east along the long axis in a corridor of its own. Signals and supplies use
Metal1 to TopMetal1, and TopMetal2 is left to the chip.

Every figure carries its basis. *Macro* figures come from the SRAM's LEF or
Liberty, *spec* figures are the specification's, and *plan* figures are
chosen or estimated here. A figure in the text without a mark is a plan
figure. Measured figures are added from runs/ as the flow reaches each stage
(section 9), and none has been measured yet.

2 Outline
=========

2.1 Die and core
----------------

The first outline is listed below. The core height is the four strips of a
stack (4 x 191.34 um) plus two pin channels and the corridor, and the core
width is two stacks, the middle column and the pin-escape margins.

=============================  ====================  ======
Quantity                       Value                 Basis
=============================  ====================  ======
Die                            2,060 x 1,210 um      plan
Aspect ratio                   1.70 : 1              spec
Core inset                     10 um                 plan
Core                           2,040 x 1,190 um      plan
Standard-cell rows             314 of 3.78 um        plan
Core area                      2,427,600 um2         plan
Macro size                     784.48 x 191.34 um    macro
Macro footprints (8)           1,200,819 um2         macro
Core area less macros          1,226,781 um2         plan
Cell area at 52%               637,926 um2           plan
=============================  ====================  ======

2.2 Utilization and the frozen outline
--------------------------------------

Utilization is the standard-cell area (synthesized, with scan flops, before
tree and repair buffers) over the core area less the macro footprints. The
starting target of 52% is the specification's. The sign-off command's
utilisation_pct counts the macros as well and would read 75.7% for the same
layout, so the project measures its own figure.

After the first synthesis the outline is recomputed at 1.70 : 1 so that the
core area equals 1,200,819 um2 plus the synthesized cell area divided by
0.52, and it is fixed at RTL freeze. The middle column and the channels
absorb the change. The outline cannot shrink below the macro stacks, which
need 1,155.4 um of core height with 145 um channels and a 100 um corridor.
That outline (about 1,998 x 1,175 um) holds 564,000 um2 of cells at 52%. A
smaller synthesized area leaves the outline there and lowers utilization.

3 Macro placement
=================

3.1 Stacks
----------

The macros stand in two stacks of four, the line buffers to the west and
the state, statistics and fifth line buffer to the east. R0 puts a macro's
pins on its south edge and MX on its north edge. Each pair of strips faces a
shared pin channel, and the backs of the inner strips face the corridor. The
outer strips are flush with the north and south core edges. Positions are
the lower-left corners of the placed macros in die coordinates.

=============================  =====  ======  ========  ========  =======
Instance                       Stack  Orient    x (um)    y (um)  Pins to
=============================  =====  ======  ========  ========  =======
u_line_buffer.u_ram_0.u_macro  west   R0         50.32  1,008.66  W1
u_line_buffer.u_ram_1.u_macro  west   MX         50.32    672.32  W1
u_line_buffer.u_ram_2.u_macro  west   R0         50.32    346.34  W2
u_line_buffer.u_ram_3.u_macro  west   MX         50.32     10.00  W2
u_state_store.u_ram_0.u_macro  east   R0      1,225.36  1,008.66  E1
u_state_store.u_ram_1.u_macro  east   MX      1,225.36    672.32  E1
u_block_stats.u_ram.u_macro    east   R0      1,225.36    346.34  E2
u_line_buffer.u_ram_4.u_macro  east   MX      1,225.36     10.00  E2
=============================  =====  ======  ========  ========  =======

The stacks sit on the 0.48 um site grid at least 50 um from the die edge
(50.32 um west, 50.16 um east). Rows are cut with a 5 um keep-out on every
side of each macro, which keeps cells clear of the macros' pin edges.

3.2 Regions
-----------

The space between and beside the strips is divided as listed below. The
vertical split is 1,190 = 4 x 191.34 + 2 x 145 + 134.64 um. Cell density is
capped in the channels and the corridor to keep room for the memory buses
and the through bus. Elsewhere global placement aims at 60%.

===================  ====================  =========  =======  =================================
Region               Span (um)             Size (um)  Density  Contents
===================  ====================  =========  =======  =================================
Channel W1, E1       y 863.66 to 1,008.66  145        60%      pins of both strips, A_DOUT
                                                               capture registers, mask output
                                                               register at the east end of E1
Corridor             y 537.68 to 672.32    134.64     40%      stage A at the west end, stage B
                                                               at the east end, bus repeaters
Channel W2, E2       y 201.34 to 346.34    145        60%      pins of both strips, capture
                                                               registers, pixel input register
                                                               at the west end of W2
Middle column        x 834.80 to 1,225.36  390.56     no cap   window, gradient, block
                                                               statistics, classifier, boundary
                                                               filter, register port
Edge margins         x 10 to 50.32 and     40         no cap   pin escape, stage A and B
                     2,009.84 to 2,050                         registers beside the stacks
===================  ====================  =========  =======  =================================

The 64 A_DOUT pins of a macro are spread over 763 um of its pin edge, so the
capture registers line the channel, each within 100 um of its pin. The
channels hold 345 Metal3 tracks each. The corridor holds 320 Metal3 and 320
Metal5 tracks, less the power straps (section 5), for the 288 bus bits.

4 Pins
======

Pins lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges. Their groups and counts are listed below, with positions as the
centre of each group.

=====  ====  ===========================================  ==========================  =======
Edge   Pins  Ports                                        Position (um)               Pitch
=====  ====  ===========================================  ==========================  =======
West   288   fmb_in                                       y 455 to 755                1.045
West   43    pix_valid, pix_sof, pix_eol, pix_cur,        y 238.6 to 309.1 (W2)       1.68
             pix_prv
West   2     clk_core, rst_core_n                         y 765                       4.2
East   288   fmb_out                                      y 455 to 755                1.045
East   7     mask_valid, mask_sof, mask_eol, mask_class   y 931.1 to 941.2 (E1)       1.68
North  38    me_valid, me_result, me_ready                x 994.5 to 1,065.5          1.92
South  77    cfg_req, cfg_we, cfg_addr, cfg_wdata,        x 975.3 to 1,084.7          1.44
             cfg_ack, cfg_rdata, clk_cfg, rst_cfg_n
South  2     scan_en, test_mode                           x 960.6                     1.92
South  4     scan_in and scan_out of chains 14 and 15     beside the register port    1.92
South  28    scan_in and scan_out of chains 0 to 13       below each chain's strip    1.92
=====  ====  ===========================================  ==========================  =======

The edges carry 333 pins (west), 295 (east), 38 (north) and 111 (south),
777 in all. The through bus spreads over 300 um centred on the corridor
(y = 605 um), which leaves about 2.5 Metal3 tracks a pin. The flops of
clk_core are split by x into 14 chains of equal length, each running up and
back down a vertical strip of the die. Their pins are spread along the south
edge at 147 um intervals, so each pair sits below its own strip.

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
Metal5      horizontal  2.0     37.8 um, over a rail of      TopMetal1, and the rails' via stacks
                                its own net (ten rows)       pass through it
Metal5      horizontal  2.0     20 um from 4 um, over        each strip's Metal4 VDD!, VDDARRAY!
                                each strip                   and VSS! pins, and TopMetal1
TopMetal1   vertical    4.0     60 um, 4 um apart            the block's VDD and VSS pins
TopMetal2   none                                             left to the chip
==========  ==========  ======  ===========================  =====================================

All widths and pitches are plan figures in microns. VDDARRAY! is joined to
VDD. On an R0 strip VDD! covers the lowest 38.8 um and VDDARRAY! the rest
(macro), mirrored under MX, so a 20 um strap pitch from 4 um puts VDD
straps over both pins in either orientation. The corridor keeps the 37.8 um
strap pitch, which leaves about 89% of its Metal5 tracks to the bus.

5.2 IR drop
-----------

The static IR-drop limit is 2.5% of the supply per rail (spec), which is
30 mV at the 1.20 V of the typical corner where the drop is computed. The
grid is fed at sources where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The plan assumes a VDD and a VSS strap every 100 um on
TopMetal2, so each TopMetal1 strap has a source every 100 um along it. The
integration notes state this pitch for the chip.

The power at the workload's activity is estimated below. The SRAM figure
uses the macro's typical access energy (68.9 pJ a read, 80.0 pJ a write) at
the access rates of the Wiarton-LOGO block specification, section 4.

=========================  =======  ======  ================================================
Part                       Power    Basis   Rate or count
=========================  =======  ======  ================================================
SRAMs                      21 mW    macro   5/3 line-buffer reads and 1/3 writes a clock,
                                            1/4 statistics reads and 1/4 writes a clock
Registers and clock tree   26 mW    plan    about 5,500 registers at about 40 fJ a clock
Logic and leakage          13 mW    plan
Total                      60 mW    plan
=========================  =======  ======  ================================================

At three times the average density (72 mW/mm2) a Metal1 rail carries about
0.45 uA/um between TopMetal1 straps 60 um apart. Its own drop is below
0.1 mV. The via stack at each strap, about 18 ohm with several cuts on each
of Via1 to Via4 (20 ohm a cut), carries 27 uA and drops about 0.5 mV. A TopMetal1 strap fed every 100 um adds less than
0.1 mV. The block's own drop is therefore estimated at about 1 mV per rail,
under 0.1% of the supply (plan). The grid is sized for routing and for the
strips' pins rather than for drop, so most of the 2.5% is left to the
chip's own network.

6 Clocks
========

The block has two clock trees, one for each clock. Their plan figures are
listed below.

==================  ===========================  ===========================
Quantity            clk_core                     clk_cfg
==================  ===========================  ===========================
Root pin            west edge, y 765 um          south edge, middle column
Frequency           118.8 MHz (spec)             27 MHz (spec)
Sinks               about 5,500 registers and    about 400 registers
                    8 SRAM clock pins
Fanout              at most 8 (Liberty)          at most 8 (Liberty)
Levels              5 below the root (8^5)       3 below the root (8^3)
Insertion delay     about 1.5 ns at slow         about 0.8 ns at slow
Skew                at most 150 ps               at most 150 ps
==================  ===========================  ===========================

The tree uses sg13g2_buf_2 to sg13g2_buf_16 from the kit's clock-tree list.
The Liberty fanout limit of 8 binds clock nets as well, so the leaf clusters
hold at most eight sinks. The clk_core trunk runs from the west pin along
the corridor to the middle of the die, where the tree divides towards the
four channels and the middle column.

Every register group with a common enable is clocked through
``clock_gate`` (sg13g2_slgcp_1), placed beside its group, which counts as
one level of the tree. The through bus, the port registers and the
synchronizers are ungated.

Port paths are timed from the mean clock arrival at the registers, and
sign-off holds port registers to 2% of the period (168 ps) or 300 ps of that
mean. The plan keeps them within 150 ps. Stage A at the west edge and
stage B at the east edge are both port registers, so the tree balances the
two ends of the die.

Each SRAM's A_CLK pin sits at the middle of its pin edge, 386.4 um from the
macro's west side (macro). The SRAMs are clocked 0.2 to 0.5 ns earlier than
their capture registers, by taking their clock from a level above the
registers' leaves. This gives the read path its margin (section 7.3). The
macro inputs have several ns spare, so they lose nothing, and hold into the
macros improves. Hold at the capture registers stays safe, because the
fast-corner clock to A_DOUT is 2.32 ns (macro).

7 Timing budgets
================

7.1 Basis
---------

The budgets are derived at the slow corner from the figures below.

=====================================================  ==================  ======
Figure                                                 Value               Basis
=====================================================  ==================  ======
clk_core period, setup uncertainty                     8.4175, 0.25 ns     spec
clk_cfg period, setup uncertainty                      37.037, 0.75 ns     spec
On-chip variation                                      5% late, 5% early   spec
Register setup (sg13g2_sdfrbp_1, slow)                 0.30 ns             plan
Clock variation on a port or register path             0.10 ns             plan
SRAM clock to A_DOUT at slow (up to 64 fF)             6.42 to 6.66 ns     macro
=====================================================  ==================  ======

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
fmb_in          4.6      3.57         3.17       3.02        stage A at the west edge
fmb_out         4.2      3.97         3.87       3.68        stage B at the east edge
cfg_* in        15.0     21.29        20.89      19.89       no constraint on placement
cfg_* out       15.0     21.29        21.19      20.18       no constraint on placement
==============  =======  ===========  =========  ==========  ====================================

Every clk_core port path therefore ends or starts at a register beside its
pins. An output's budget includes that register's clock to output.

7.3 SRAM read path
------------------

The SRAM read path is derived below. Read data enters a capture register
with no logic in front of it.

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
few picoseconds. The path therefore closes with about 0.75 ns to spare
before early clocking (plan).

7.4 Through bus
---------------

Stage A to stage B has one clk_core period over about 1.95 mm. The period
less setup uncertainty, setup and clock variation leaves 7.77 ns, or
7.40 ns before derate, for the clock to output, the wire and the repeaters.
The bus runs on Metal3 and Metal5 in the corridor with two repeaters a bit,
about 650 um apart, which keeps each segment near 100 fF (plan). The
repeater spacing is set by slew and capacitance, not by delay.

7.5 Crossings and shift mode
----------------------------

Every path between clk_core and clk_cfg is bounded by 8.4 ns with
set_max_delay -ignore_clock_latency (spec). The synchronizers and held
bundles of the register port sit in the middle column, so these paths stay
short.

In mode shift both clocks run at 50 ns and every port has the 10 ns tester
budget (spec). scan_en reaches every scan-enable pin, clock-gate test enable
and macro-enable gate through a buffer tree of its own, with 39.75 ns of
the period less tester budget and uncertainty (plan).

8 Stage margins
===============

Each stage is closed to a setup margin that covers what the later stages
are known to lose. On this kit setup reads about 0.6 ns worse at global
route than after the clock tree and improves again once extracted. The
specification requires the routed, extracted WNS to land within 0.3 ns of
the post-CTS figure, and no endpoint that met its post-CTS margin may fail
sign-off. The margins are derived from the route backwards.

==============================  ==========  ============  =================================================
Stage (after its repair)        Setup       Hold (fast)   Derivation
==============================  ==========  ============  =================================================
Route, extracted                0 ns        0 ns          sign-off, and within 0.3 ns of post-CTS WNS
Global route                    0 ns        0.1 ns        post-CTS margin less the 0.6 ns that global
                                                          route reads worse, so repair there only
                                                          touches paths that lost more than usual
Clock tree                      0.6 ns      0.1 ns        covers the 0.6 ns global-route shift, and an
                                                          endpoint at its margin still passes after the
                                                          0.3 ns that the correlation rule allows
Placement (ideal clocks)        0.9 ns      none          clock-tree margin plus 0.3 ns for skew and
                                                          clock variation on the tree's branches
Synthesis (no wires)            1.2 ns      none          placement margin plus 0.3 ns for placed wires
                                                          and port buffers
==============================  ==========  ============  =================================================

All margins are plan figures. The hold margin of 0.1 ns comes from hold
into the SRAM inputs, which needed that much on this kit, while 0.03 ns
left nothing at sign-off. The SRAM read path (section 7.3) is held to its
own budget by placement and the early macro clock, since no synthesis or
placement step can shorten it. The margins are derived again from the first
complete run's stage-to-stage differences, which are recorded by endpoint in
runs/.

9 Plan and measured figures
===========================

The main figures are listed below against their measured values. Each
measured value is entered from its run record in runs/.

==============================  ====================  =========
Figure                          Plan                  Measured
==============================  ====================  =========
Die                             2,060 x 1,210 um      pending
Utilization (own definition)    52%                   pending
Placed standard cells           31,000                pending
clk_core insertion delay        1.5 ns (slow)         pending
clk_core skew at port regs      150 ps                pending
Post-CTS WNS                    0.6 ns or better      pending
Routed, extracted WNS           within 0.3 ns of CTS  pending
Power at the workload           60 mW                 pending
IR drop per rail                about 1 mV            pending
==============================  ====================  =========
