.. ----------------------------------------------------------------------------
.. physical.rst : Wiarton-LOGO physical plan
.. ----------------------------------------------------------------------------

=============================
Wiarton-LOGO physical plan
=============================

1 Design
========

Wiarton-LOGO is laid out flat as one level, ``wiarton_logo``, on IHP SG13G2.
It contains eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and about 27,000
standard cells after routing (fill and diodes aside, spare cells counted),
and runs ``clk_core``
at 118.8 MHz. The floorplan follows the data flow. Pixels enter on the west
edge and the mask leaves on the east edge. The 288-bit frame-memory read bus
enters and leaves inside a corridor of its own between the SRAM stacks and
crosses the block along the long axis, with one register stage at each end
of the corridor. Signals are routed on Metal2 to Metal5, with Metal1 for pin
access. The supplies use Metal1, Metal5 and TopMetal1, and TopMetal2 is left
to the chip.

Every figure carries its basis. *Macro* figures come from the SRAM's LEF.
*SRAM slow*, *SRAM typ* and *SRAM fast* mark figures that come from, or rest
on, the kit's SRAM Liberty at that corner (slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m55C). *Spec* figures are the specification's, *plan*
figures are chosen or estimated here, *flow* figures are settings of the
layout flow, and *measured* figures name the run record they come from.
The records are cited by title (section 9).

The chip takes the ECO 4 layout, a run of the release flow and its settings
on ECO 4's RTL with the release's outline, pins, pin order and SRAM places.
ECO 4's RTL includes the function of ECO 3 (Functional ECO 4 and the layout
pass of release 1.8). Figures marked *ECO 4* come from the release run of
commit 853215b of that layout and from the project's checks on it, the clock
reports, the endpoint comparison and the floorplan check among them.
Sections 5.2 (measured figures), 6 and 9 give the ECO 4 layout.

Release 1.3 places spare cells after global placement (section 10) and
changes the clock-tree stage: every estimate prices wire capacitance at
sign-off's corners, the SRAM pin diodes are placed before the tree's
repair, slews keep 60% of their limit in hand, and SRAM inputs and paths
from the reset pins keep margins of their own (section 8). Figures marked
*release 1.3* come from its release run (Metal-only ECO 2, section 5) and
from the spare-cell and margin records (Spare cells in the release layout,
Margin loss after the clock tree). The spares raise the placed cell count
to 30,002 and the cell area by 2.5%, and the other sections keep the
figures of the releases that they name.

Release 1.1 changed the layout flow again. Each through-bus stage has a
clock branch of its own and its port buffers stand halfway between pin and
flop (sections 3.3 and 7.4), global routing takes the capacity that detailed
routing was seen to fill, and the stacks stand 70 um from the die edge
instead of 50 um (section 3.1). Figures marked *release 1.1* come from its
release run (Release 1.1) and the stage figures, clock reports and endpoint
comparison of its layout. Sections 3.1, 3.2 (spans), 3.3 (stage regions) and
7.4, the global-route rows of section 6 and the last column of the tables of
section 8 give release 1.1. Other figures marked *release* still describe
the layout of release 1.0, which the changes did not touch or whose
mechanism they explain.

The layout flow had changed since sign-off run 4. The through bus now
enters inside the corridor with its stages held at the corridor's ends
(section 3.3), each stage repairs to a setup margin of its own (section 8),
every stage estimates parasitics with the RC table fitted to the routed
block (``flow/rc_table.tcl``, the flow's LAYER_PARASITICS_FILE), and the
SRAMs are clocked one tree buffer early (section 6). Measured figures marked
*release* come from the release run (Release 1.0), a whole sign-off of this
flow from an empty build folder, and from the stage reports, the floorplan
check, the clock report and the endpoint comparison of the same layout.
Sign-off run 7 (Sign-off runs of 2026-12-20) judged the same flow before
the SRAM clocks were taken early, and its figures are cited only where they
explain that change (sections 6 to 8). The run was stopped in its DRC,
because the GDS merge of its clone read copied technology files. The
layouts of sign-off runs 5 and 6 were built from the netlist of run 4,
because the flow's database of the netlist was not rebuilt (Sign-off runs
of 2026-12-20, section 9), so their figures are not used here, apart from
the clock trials of section 7.4. Figures of the layout that runs 3 and 4
judged are kept only where they explain a decision, and are marked *run-4
layout*.

The release run passed sign-off (SIGNOFF PASS), DRC and LVS included, with
28 checks passed, none failed and six that did not apply. Of the project's
own checks after it, the scan and four-state simulations, the endpoint
comparison and the clock reports passed. The RC fit's settling check and
the wire-capacitance correlation failed (Wiarton-LOGO implementation flow,
section 5), so ``make signoff`` ended with a failure, although neither
judges the layout.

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
command's utilisation_pct counts the macros as well, and reads 82.8% on
the routed block of the release run, so the project measures its own
figure. The same ratio with the cells of each stage of the release run is
listed below.

==============  ==============  ===========  ==============================
Stage           Cell area um2   Utilization  Record
==============  ==============  ===========  ==============================
Floorplan       459,559         52.0%        release
Placement       462,982         52.4%        release, after its setup repair
Clock tree      487,324         55.1%        release
Global route    510,750         57.8%        release
Routed, ECO     510,806         57.8%        release
==============  ==============  ===========  ==============================

The cell areas leave out the antenna diodes, which take 15,236 um2 on the
routed block.

The stacks set the least core height. Four strips take 765.36 um, and the
plan's 145 um channels with a 100 um corridor would have needed 1,155.4 um
of core height, which is 42% at this cell area. The frozen outline narrows
the two pin channels to 116 um instead, which leaves the corridor 110.18 um
for the through bus and its pins (section 3.2).

3 Macro placement
=================

3.1 Stacks
----------

The macros stand in two stacks of four, the line buffers to the west and
the state, statistics and fifth line buffer to the east. R0 puts a macro's
pins on its south edge and MX on its north edge. Each pair of strips faces a
shared pin channel, and the backs of the inner strips face the corridor. The
outer strips are flush with the north and south core edges. The positions
that follow from the flow's settings are listed below, as the lower-left
corners of the macros in die coordinates.

=============================  =====  ======  ========  ========  =======
Instance                       Stack  Orient    x (um)    y (um)  Pins to
=============================  =====  ======  ========  ========  =======
u_line_buffer.u_ram_0.u_macro  west   R0         70.08    927.54  W1
u_line_buffer.u_ram_1.u_macro  west   MX         70.08    620.20  W1
u_line_buffer.u_ram_2.u_macro  west   R0         70.08    318.68  W2
u_line_buffer.u_ram_3.u_macro  west   MX         70.08     11.34  W2
u_state_store.u_ram_0.u_macro  east   R0      1,047.36    927.54  E1
u_state_store.u_ram_1.u_macro  east   MX      1,047.36    620.20  E1
u_block_stats.u_ram.u_macro    east   R0      1,047.36    318.68  E2
u_line_buffer.u_ram_4.u_macro  east   MX      1,047.36     11.34  E2
=============================  =====  ======  ========  ========  =======

The inner strips of the run-4 layout stood at y = 615.20 and 323.68 um, with
121 um channels (Outline at RTL freeze, section 2). The stacks sit on the
0.48 um site grid at least 70 um from the die edge (STACK_EDGE_GAP, flow).
The west stack takes the first site beyond 70 um,
10.08 + 125 x 0.48 = 70.08 um. The east stack takes the last site that
leaves 70 um, 10.08 + 2,161 x 0.48 = 1,047.36 um, so it ends at 1,831.84 um,
70.40 um from the east edge. Rows are cut with a 5 um keep-out on every side
of each macro, which keeps cells clear of the macros' pin edges. Release 1.0
kept 50 um. The west margin is the only way north and south west of the
west stack, and its 40 um of core held nearly all of the global route's
remaining overflow (Global route within the router's reach, section 1), so
both margins were widened by 20 um at the cost of the middle column.

3.2 Regions
-----------

The space between and beside the strips is divided as listed below. The
vertical split is 1,107.54 = 4 x 191.34 + 2 x 116 + 110.18 um, with the
channel width set in the flow (PIN_CHANNEL) and the corridor taking the
rest. Global placement aims at 60% everywhere, and the floorplan check holds
the channels and the corridor to 70% (CHANNEL_DENSITY_MAX). The densities
are those of the placement of the release run, taken over the width of
the strips.

=================  ==========================  =========  ========  ================================
Region             Span (um)                   Size (um)  Density   Contents
=================  ==========================  =========  ========  ================================
Channel W1, E1     y 811.54 to 927.54          116.00     58, 59%   pins of both strips, A_DOUT
                                                                    capture registers
Corridor           y 510.02 to 620.20          110.18     23, 21%   through bus, its pins and its
                                                                    two register stages
Channel W2, E2     y 202.68 to 318.68          116.00     56, 59%   pins of both strips, capture
                                                                    registers
Middle column      x 854.56 to 1,047.36        192.80     no cap    window, gradient, block
                                                                    statistics, classifier,
                                                                    boundary filter, register port
West margin        x 10.08 to 70.08            60.00      no cap    pin escape, traffic between
                                                                    the west channels
East margin        x 1,831.84 to 1,892.16      60.32      no cap    pin escape
=================  ==========================  =========  ========  ================================

The 64 A_DOUT pins of a macro are spread over 763 um of its pin edge, and
placement lines the channel with the capture registers. With the 0.42 um
horizontal track pitch each channel holds 276 Metal3 tracks. The channels
carry no placement blockage, because the detailed placer took partial
blockages as hard and emptied the channels (Full RTL through placement,
section 2).

3.3 Through-bus corridor
------------------------

The through bus runs from its pins on the west edge to those on the east
edge at the same heights inside the corridor (section 4), through stage A
at the corridor's west end and stage B at its east end. The corridor is
divided along its length as listed below (flow).

==============  ======================  =================  ==========================================
Part            x (um)                  Placement          Holds
==============  ======================  =================  ==========================================
Stage A         10.08 to 390.08         inclusive region   stage A flops, fmb_in port buffers, other
                                                           cells
West stretch    390.08 to 854.56        soft blockage      bus wires and their repeaters
Middle column   854.56 to 1,047.36      open               logic of the middle column
East stretch    1,047.36 to 1,512.16    soft blockage      bus wires and their repeaters
Stage B         1,512.16 to 1,892.16    inclusive region   stage B flops, fmb_out port buffers, other
                                                           cells
==============  ======================  =================  ==========================================

Each stage region spans the corridor's height and BUS_STAGE_LENGTH (380 um)
from its core edge. A region holds its own stage's flops in and lets other
cells join them, so that the tree's and the repairs' buffers can stand
beside the flops. Port buffering comes after the floorplan has made the
regions, so the 288 input and the 288 output port buffers of the bus are
added to their stage after placement and legalized there.

The stretches between the stage regions and the middle column carry soft
placement blockages. The strips block Metal1 to Metal4, so a cell placed
there can reach the rest of the block only along the corridor, whose tracks
belong to the bus. The blockages are soft so that the bus's own repeaters
can still stand along its wires. Without them placement put logic into the
west stretch, and global routing failed because 1,301 nets had to leave the
corridor's west part over 515 tracks. Hard blockages pushed the bus's
repeaters into the pin channels and the west margin, and global routing
failed again with 93 gcell edges short of tracks.

The area of a stage region is budgeted below.

=================================================  ========
Item                                               um2
=================================================  ========
288 stage flops, sg13g2_sdfrbpq_1 at 63.504 um2    18,289
288 port buffers, sg13g2_buf_1 at 7.258 um2        2,090
Flops and port buffers                             20,379
Region rows, 26 of 3.78 um (98.28 um) x 380 um     37,346
Left for hold cells and repeaters                  16,967
=================================================  ========

The rows keep 5 um from each strip, so the corridor holds 26 rows. The flops
and port buffers fill 55% of a region. At global route of release 1.1
region A held 26,361 um2 (71.8% of its rows) and region B 21,227 um2
(57.8%). Between the fmb_in ports and the stage A flops stand 365 cells
beside the port buffers, about one delay cell a bit, which the hold margin
and uncertainty ask for on a port path that counts from the mean clock
arrival. In release 1.0, with the stage A flops clocked late
(section 7.4), region A held 32,033 um2 (88%), 773 cells of hold repair
on fmb_in among them.

Along the corridor each of Metal3 and Metal5 has 262 tracks
(110.18 / 0.42 um). Each pair of Metal5 straps that crosses it takes about
16 tracks (section 5.1). Two pairs cross it and a further strap covers its
upper 1.28 um, so about 226 Metal5 tracks remain. The 288 bus wires run
straight, one to a track, 144 on each layer. That leaves about 118 Metal3
and 82 Metal5 tracks for the stages' own wiring, their clock, scan and
repeaters. Global routing keeps the full Metal3 and Metal5 capacity along
the corridor outside the middle column (``flow/macro_antennas.tcl``),
because the straight bus wires need no reserve for detailed routing. The
rest of the block takes the reductions that detailed routing was seen to
need (15% on Metal3, 10% on Metal5, Wiarton-LOGO implementation flow,
section 3.8). With those of release 1.0 (50% and 15%) the gcells at the
west entrance of the pin band read 34 wires over a capacity of 22.

The floorplan check holds every stage A flop within 380 um of the west core
edge and every stage B flop within 380 um of the east core edge, both
inside the corridor. It also requires the bus pins to lie inside the pin
band on Metal3 and Metal5 (section 4), and exactly the two soft corridor
blockages. On the placement of the release run the farthest flop of either
stage stands 379.68 um from its edge. On the layout of sign-off run 4 the
check fails with the lines below, and finds neither corridor blockage. The
band of that layout is narrower, because its corridor was 100.18 um high.

::

    FAIL pin_edges              through bus from y 414.86 to 715.36 um leaves the band 518.02 to 612.20 um
    FAIL bus_stages             u_through_bus.stage_a\[0\]$_DFF_P_ stands 865.92 um from its core edge; ...

The run-4 layout spread the bus pins over 300 um centred on the corridor,
so two thirds of them faced the inner strips. Stage regions were tried on
it and dropped, because the wires of the pins outside the corridor's height
crowded over the west end of the lower west macro and global routing failed
with 13% to 15% of the die over capacity (Routing and GDS, section 4). Its
stages were placed by timing, with about 85% of the flops of each stage
between x = 800 and 1,600 um.

4 Pins
======

Pins lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges, each a 0.2 x 0.72 um shape at the die boundary. The odd bits of
the through bus use Metal5, which runs horizontally as Metal3 does. The
groups, counts and positions of the release run are listed below.

=====  ====  ===========================================  ==============================  =============
Edge   Pins  Ports                                        Position (um)                   Pitch (um)
=====  ====  ===========================================  ==============================  =============
West   144   fmb_in even bits on Metal3, bit 0 at the     y 513.24 to 616.98 (corridor)   0.42 to 1.26
             south end
West   144   fmb_in odd bits on Metal5                    y 513.24 to 616.98 (corridor)   0.42 or 0.84
West   43    pix_valid, pix_sof, pix_eol, pix_cur,        y 225.54 to 296.10 (W2)         1.68
             pix_prv
West   2     clk_core, rst_core_n                         y 718.20, 722.40                4.2
East   144   fmb_out even bits on Metal3, bit 0 at the    y 513.24 to 616.98 (corridor)   0.42 to 1.26
             south end
East   144   fmb_out odd bits on Metal5                   y 513.24 to 616.98 (corridor)   0.42 or 0.84
East   7     mask_valid, mask_sof, mask_eol, mask_class   y 864.36 to 874.44 (E1)         1.68
North  38    me_valid, me_result, me_ready                x 915.84 to 986.88              1.92
South  77    cfg_req, cfg_we, cfg_addr, cfg_wdata,        x 896.64 to 1,006.08            1.44
             clk_cfg, rst_cfg_n, cfg_ack, cfg_rdata
South  2     scan_en, test_mode                           x 880.80, 883.20                2.4
South  4     scan_in and scan_out of chains 14 and 15     x 888.96 and 1,011.84           1.92
South  28    scan_in and scan_out of chains 0 to 13       x 67.20 + 135.84 n              1.92
=====  ====  ===========================================  ==============================  =============

The edges carry 333 pins (west), 295 (east), 38 (north) and 111 (south),
777 in all. The through-bus pins keep 3 um from the strips
(BUS_PIN_CLEARANCE), so they use a band from y = 513.02 to 617.20 um,
104.18 um of the corridor's 110.18 um, with 248 tracks of 0.42 um on each
layer. The budget of the band is listed below.

=====================  ===========  =========================  ==============================
Layer                  Bus bits     Tracks in the band         Pin spacing (um)
=====================  ===========  =========================  ==============================
Metal3                 144, even    166, two of every three    0.42, 0.84 or 1.26
Metal5                 144, odd     216, clear of the straps   0.42 or 0.84, and 7.56 at
                                                               each strap pair
=====================  ===========  =========================  ==============================

Each layer's bits are spread evenly over its tracks, and a Metal5 pin keeps
0.5 um from the straps that cross the band (section 5.1). Bit n of fmb_in
and fmb_out stands at the same height, so each wire runs straight along the
corridor. The placed pin shapes span y = 513.14 to 617.08 um.

clk_core and rst_core_n sit about 100 um above the corridor. The flops of
clk_core are split by x into 14 chains, each running up and back down a
strip of 135.87 um (the die width over 14), and each pin pair sits below
the middle of its strip. The two clk_cfg chains have their pins on either
side of the register port.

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

All widths and pitches are flow figures in microns. The Metal5 straps over
the cell area are the settings STRAP_WIDTH, STRAP_SPACING, STRAP_PITCH and
STRAP_OFFSET (2.0, 1.78, 37.8, and 2.78 um from the core's lower edge),
which the grid and the pin placement both read. VDDARRAY! is joined to VDD.
On an R0 strip VDD! covers the lowest 38.8 um and VDDARRAY! the rest
(macro), mirrored under MX, so a 20 um strap pitch from 4 um puts VDD
straps over both pins in either orientation.

The TopMetal1 straps are the block's supply pins. The routed block has 32
VDD straps at x = 30.08 + 60 n um and 31 VSS straps 8 um east of the first
31 of them, each from about y = 11 to 1,119 um. In release 1.0 a further
VSS strap stood in the east margin at x = 1,871.24 um, in four pieces beside
the east strips. With the east stack 20 um further in (release 1.1) the
grid no longer draws it.

Two pairs of Metal5 straps cross the corridor's pin band, at y = 543.32 and
547.10 um and at y = 581.12 and 584.90 um, and one strap at y = 618.92 um
covers the corridor's upper 1.28 um, above the band. A pair with its
spacing and 0.5 um of clearance on either side takes 6.78 um, or 16 tracks
of 0.42 um, so 216 of the band's 248 Metal5 tracks are left to the bus,
beside all 248 Metal3 tracks.

5.2 IR drop
-----------

The static IR-drop limit is 2.5% of the supply per rail (spec), which is
30 mV at the 1.20 V of the typical corner where the drop is computed. The
grid is fed at sources where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The sign-off check assumes a horizontal TopMetal2 strap
every 100 um for each net, VDD at y = 50 + 100 n um and VSS at
y = 100 + 100 n um, which gives 352 VDD and 341 VSS sources on the ECO 4
layout (349 VSS in release 1.0). The integration notes state this
pitch for the chip.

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

Sign-off measured 52.80 mW at the workload on the ECO 4 layout (typical
corner, SRAM typ), of which the SRAMs take 19.85 mW, the clock buffers
6.24 mW, the registers 16.99 mW and the logic 9.72 mW (53.92 mW in
release 1.0). The block has 4,982 registers against the 5,500 estimated.

The drop was estimated from the plan's power. At three times the average
density (72 mW/mm2) a Metal1 rail carries about 0.45 uA/um between TopMetal1
straps 60 um apart, and its own drop is below 0.1 mV. The via stack at each
strap, about 18 ohm with several cuts on each of Via1 to Via4 (20 ohm a
cut), carries 27 uA and drops about 0.5 mV. A TopMetal1 strap fed every
100 um adds less than 0.1 mV, so the block's own drop was estimated at about
1 mV per rail. Sign-off measured 1.00 mV on VDD and 1.41 mV on VSS on
the ECO 4 layout (SRAM typ), at most 0.118% of the supply (1.003 and
1.062 mV in release 1.0).
The grid is sized for routing and for the strips' pins rather than for
drop, so most of the 2.5% is left to the chip's own network.

6 Clocks
========

The block has two clock trees, one for each clock. Their figures are listed
below at the slow corner, from the project's clock report after the tree
and at sign-off on the ECO 4 layout, and from the stage figures of the
global-route stage of release 1.1.

==========================  ==============================  ====================  ============
Quantity                    clk_core                        clk_cfg               Basis
==========================  ==============================  ====================  ============
Root pin                    west edge, y 718.20 um          south edge,           flow
                                                            x 957.12 um
Frequency                   118.8 MHz                       27 MHz                spec
Sinks                       4,788 registers and 8 SRAM      194 registers         ECO 4
                            clock pins
Fanout                      at most 8                       at most 8             Liberty
Skew bound                  150 ps                          150 ps                flow
Register latency after the  1.810 to 1.981 ns               0.847 to 0.867 ns     ECO 4
tree
Mean, spread                1.924, 0.171 ns                 0.857, 0.020 ns       ECO 4
SRAM clock pins after the   1.683 to 1.740 ns                                     ECO 4
tree
Spread at global route      0.325 ns, mean 1.913 ns                               release 1.1
(stage figures)
Stage flops at global       1.893 to 1.956 ns (A),                                release 1.1
route                       1.878 to 1.958 ns (B)
Largest port register gap   82 ps                           9 ps                  ECO 4
to the mean after the tree
Latency at sign-off         1.834 ns (mean)                 0.835 ns (mean)       ECO 4
Spread at sign-off          234 ps, port registers 209 ps   60 ps                 ECO 4
==========================  ==============================  ====================  ============

The tree uses sg13g2_buf_2 to sg13g2_buf_16 from the kit's clock-tree list.
The Liberty fanout limit of 8 binds clock nets as well, so the leaf clusters
hold at most eight sinks. The skew is bounded to 150 ps and none is spent on
timing on purpose. No buffer distance is given, because with one the tree
builder keeps its cells no further apart than that distance and balances
every branch to the longest, which made clk_core 28 to 34 levels deep and
failed timing (Clock tree, section 2). Each through-bus stage has a branch
of its own, below a buffer where the corridor meets the middle column
(section 7.4).

Every register group with a common enable is clocked through
``clock_gate`` (sg13g2_slgcp_1), placed beside its group, which counts as
one level of the tree. The tree reaches the gates about 0.95 ns before the
last register, so a skew report that counts the gates reads 1.14 ns for
clk_core on the routed block of the release run. The through bus, the port
registers and the synchronizers are ungated.

``make clock-report`` measures the register spread, the port registers' gap
to the mean and the SRAMs' clock offsets on the tree and on the routed
block (Clock skew and insertion delay, section 1). The bounds that the plan
allows for clk_core are listed below, against the routed ECO 4 layout at
the slow corner with sign-off's parasitics.
The report met every bound after the tree and on the routed block at both
corners.

======================================  ===========  ======================  ==========================
Figure                                  After tree   At sign-off             ECO 4, routed
======================================  ===========  ======================  ==========================
Median register latency, clk_core       2.5 ns       2.5 ns                  1.828 ns (mean 1.834 ns)
Register spread                         0.75 ns      0.75 ns                 234 ps
Port register gap to the register mean  0.5 ns       0.5 ns                  107 ps
SRAM against its capture registers'     0.5 ns       0.5 ns                  164 to 276 ps early
mean
SRAM against its latest driving         0.5 ns       0.5 ns                  322 ps early
register
======================================  ===========  ======================  ==========================

The chip balances its own tree to the block's mean register arrival, so
every nanosecond of insertion delay is a nanosecond of the chip's tree. The
plan estimated 1.5 ns and allows 1 ns of growth, 2.5 ns at the slow
corner, for clk_cfg 1.5 ns.

Every register-to-register path is timed with its own clock arrivals, so
the register spread is bounded only to keep its growth after the tree
within the clock-tree stage's setup margin of 0.6 ns (section 8). Added to
the tree's own skew bound of 150 ps, that allows 0.75 ns.

Port paths are timed from the mean clock arrival at the registers, and the
chip balances its tree to that mean, so the gap of a port register to the
mean comes off its port path. Sign-off holds clk_core port registers to
0.5 ns of the mean (3% of the clk_cfg period, 1.1 ns, for clk_cfg), and the plan
takes the same bound, because every port budget keeps more than that in hand
(section 7.2). After the tree of the ECO 4 layout they lie within 82 ps of
the mean, inside the tree's skew bound of 150 ps, and on the routed block
within 107 ps at the slow corner. In release 1.0, before the stages had
their own branches, u_through_bus.stage_a[33] lay 318 ps after the mean
(section 7.4).

The SRAMs share the registers' tree. The plan allows an SRAM to be clocked
up to 0.5 ns before the mean of its capture registers, which the read path
gains (section 7.3), and clocking it early costs the paths into it as much,
so the same 0.5 ns bounds its offset to the latest register that drives it.
A late SRAM clock comes off the read path, which sign-off times on its own
arrivals, so the report holds the offset to 0.5 ns either way.

The tree gives the SRAM clock pins buffers of their own at its lowest
levels. In sign-off run 7 global routing made the macros' clock later than
their capture registers', and the worst read path lost 0.458 ns from the
tree to global route (section 8). After the tree the flow therefore takes
out the buffer ahead of each SRAM clock net where it drives macros alone
and its parent stays within the fanout limit (``flow/sram_clock.tcl``), so
that every SRAM is clocked one tree buffer early. On the routed ECO 4
layout the SRAMs lie 164 to 276 ps before their capture registers' mean at
the slow corner, and up to 322 ps before the latest register that drives
them, all inside these bounds. Hold at the capture registers stays
safe, because the fast-corner clock to A_DOUT is 2.32 ns (SRAM fast).
``make clock-report`` judges every figure of the table above against
these bounds.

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
fmb_in          4.6      3.57         3.17       3.02        stage A within 380 um of the west
                                                             pins
fmb_out         4.2      3.97         3.87       3.68        stage B within 380 um of the east
                                                             pins
cfg_* in        15.0     21.29        20.89      19.89       no constraint on placement
cfg_* out       15.0     21.29        21.19      20.18       no constraint on placement
==============  =======  ===========  =========  ==========  ====================================

Every clk_core port path therefore ends or starts at a register, and an
output's budget includes that register's clock to output. The positions in
the last column are the plan's. Placement holds the two bus stages to
theirs (section 3.3) and no other register. Sign-off timed every port
within its budget on the layout of the release run, with at least 0.954 ns
of setup slack on a clk_core input. That is fmb_in[113], whose wire the
router took round by the middle column, and the next interface keeps
1.140 ns (pix_valid).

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
0.75 ns before early clocking. Before the current flow it kept 0.84 to
0.88 ns on placement with ideal clocks (Full RTL through placement,
section 1) and 0.75 to 0.79 ns after the clock-tree stage, where the
capture registers were the worst endpoints (Clock tree, section 3). In the
release run it is the latest path at synthesis, where it misses the
synthesis margin by 0.005 ns (section 8). With the SRAMs clocked one tree
buffer early (section 6) it is also the worst setup path after the tree and
at sign-off, with 0.749 ns from u_line_buffer.u_ram_2's A_DOUT[3] to its
capture register, and the next read path keeps 0.832 ns. In sign-off run 7,
before that change, the same path kept only 0.212 ns.

7.4 Through bus
---------------

Stage A to stage B has one clk_core period. The period less setup
uncertainty, setup and clock variation leaves 7.77 ns, or 7.40 ns before
derate, for the clock to output, the wire and the repeaters. Stage A stands
within 380 um of the west pins and stage B within 380 um of the east pins
(section 3.3), so the wire between them is 1,122 to 1,882 um long and runs
straight along the corridor on Metal3 and Metal5. The port paths keep their
budgets of 3.02 ns (fmb_in) and 3.68 ns (fmb_out) before derate over at
most a region's length and a port buffer.

Each stage has a clock branch of its own. Before the tree is built a
buffer (sg13g2_buf_16) is put in ahead of each stage's 288 flops, 10 um into
the middle column where the corridor meets it, beside the tree's trunk. The
tree builder balances a branch below it that runs straight along the
corridor, and the branch's cells near the region join the stage's region,
each at the middle of what it drives (flow). The port buffers stand halfway
between their pin and their flop. At global route of release 1.1 the
stage A flops were clocked at 1.893 to 1.956 ns and the stage B flops at
1.878 to 1.958 ns, against a clk_core mean of 1.913 ns, and region A was
72% full.

In release 1.0 the tree builder had grouped the stage flops with registers
of the pin channels and placed its buffers in the channels, so their clock
wires ran round the strips, and its leaf buffers were legalized outside the
full region. The stage A flops were then clocked at 2.078 to 2.432 ns at
global route against a mean of 2.108 ns, and their hold repair on fmb_in
filled region A to 88% (Through-bus stage clocks, section 1). A variant
that moved every tree buffer clocking one stage alone into its region, and
cluster diameters of 50 and 100 um, had been tried on the run-4 layout and
made the stage flops later.

7.5 Crossings and shift mode
----------------------------

Every path between clk_core and clk_cfg is bounded by 8.4 ns with
set_max_delay -ignore_clock_latency (spec). The synchronizers and held
bundles of the register port sit in the middle column, so these paths stay
short. rst_core_n and rst_cfg_n follow no clock in mode func, so each has
no input delay there and is bounded in the same way from its pin, with no
hold check. At sign-off of the release run rst_cfg_n reaches its copy on
clk_core with 7.82 ns of the bound to spare.

In mode shift both clocks run at 50 ns and every port has the 10 ns tester
budget (spec). scan_en reaches every scan-enable pin, clock-gate test enable
and macro-enable gate through a buffer tree of its own, with 39.75 ns of
the period less tester budget and uncertainty (plan). In mode func scan_en
and test_mode are held, and they change only between shifts. The flow's
constraints therefore give their trees the whole clk_core period, with no
input delay, which still covers shift several times over. With half the
period, placement buffered scan_en for a setup check that no mode has.
Sign-off timing in mode shift passed at all three corners on the layout of
the release run, with +5.786 ns of setup at the slow corner and +0.068 ns
of hold at the fast corner, the removal check of u_reset_cfg.stage1 from
rst_cfg_n.

scan_en, test_mode and the raw resets reach the registers of both clocks. In
mode shift each of them therefore takes the tester budget on both clocks,
and the flow's constraints give each a least delay of 0 ns on both clocks,
so that the hold of the clk_cfg registers' scan enables and clock gates and
the removal of each raw reset at the other domain's registers are timed and
repaired. The clock-pair hold exceptions would otherwise drop these checks
(Functional ECO 3, section 3). On the ECO 4 layout sign-off's shift timing
left +5.972 ns of setup at the slow corner and +0.075 ns of hold at the fast
corner, and the least of these checks kept +0.249 ns (removal of rst_cfg_n
at clk_core registers) and +0.455 ns (hold at the scan enables of chains 14
and 15), both at the fast corner.

8 Stage margins
===============

Each stage is closed to a setup margin that covers what the later stages
were measured to lose. The specification requires the routed, extracted WNS
to land within 0.3 ns of the post-CTS figure, and no endpoint that met its
post-CTS margin may fail sign-off. From release 1.3 on, every estimate of
the flow prices wire capacitance at sign-off's corners, 1.12 times the
fitted table at the slow corner and 0.88 times at the fast one
(``flow/rc_corners.tcl``), so that a margin covers the estimate's own error
and not the corner. The margins set in the flow are listed below.

==============================  ==========  ============  =================================================
Stage (after its repair)        Setup       Hold (fast)   Derivation
==============================  ==========  ============  =================================================
Route, extracted                0 ns        0 ns          sign-off, and within 0.3 ns of post-CTS WNS.
                                                          The ECO stage (``tools/eco.tcl``) repairs to
                                                          these (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) and
                                                          keeps slew and capacitance 15% inside their
                                                          limits (ECO_LIMIT_MARGIN)
Global route                    0 ns        0.1 ns        the clock-tree margin already covers what
                                                          global route loses, so repair there only
                                                          touches paths that lost more
                                                          (HOLD_SLACK_MARGIN)
Clock tree                      0.6 ns      0.1 ns        the largest later loss measured near the
                                                          worst path, 0.476 ns from the tree to global
                                                          route in the release run, with 0.12 ns to
                                                          spare (CTS_SETUP_MARGIN, HOLD_SLACK_MARGIN).
                                                          Slews keep 60% of their limit in hand
                                                          (CTS_SLEW_MARGIN)
Clock tree, SRAM inputs         1.5 ns      0.1 ns        the largest loss of an SRAM data, address or
                                                          control input from the tree to sign-off,
                                                          1.400 ns in release 1.3 and 1.245 ns over five
                                                          placements, with 0.1 ns to spare
                                                          (CTS_SRAM_INPUT_MARGIN). Checked, not repaired
Clock tree, reset paths         1.6 ns      none          the largest loss of a path from a reset pin,
                                                          1.460 ns in release 1.2, with 0.14 ns to spare
                                                          (CTS_RESET_MARGIN). Checked, not repaired
Placement (ideal clocks)        0.9 ns      none          the clock-tree margin, the tree's spread of
                                                          0.164 ns and the hold repair's delay cells
                                                          (PLACE_SETUP_MARGIN)
Synthesis (no wires)            1.2 ns      none          the 1.24 ns that placement lost on the worst
                                                          path of the run-4 layout, whose synthesis kept
                                                          no margin (SYNTH_SETUP_MARGIN, added to the
                                                          setup uncertainty of both clocks)
==============================  ==========  ============  =================================================

The change of the worst setup slack from one stage to the next is listed
below in nanoseconds, with the growth of the clk_core register spread. The
figures are mode func at the slow corner. Those of the release run rest on
the fitted RC table (RC fit and wire-capacitance correlation) up to global
route, on the flow's own extraction for the routed block and on sign-off's
extraction for sign-off. Its register spread leaves out the SRAM clock
pins, which are clocked early on purpose (section 6). Those of the run-4
layout rest on the platform's table (Routing and GDS, section 4) and, at
sign-off, on sign-off's extraction (Sign-off runs of 2026-12-20,
section 8).

=================================  =============================  =============================  =============================
Change                             Run-4 layout                   Release 1.0                    Release 1.1
=================================  =============================  =============================  =============================
Synthesis to placement             -1.24, from +0.65 to -0.591    -0.495, from +1.195 to +0.700  -0.389, from +1.195 to +0.806
                                   with no repair at placement    after repair to 0.9            after repair to 0.9
Placement to clock tree, after     +1.303, from -0.591 to +0.712  +0.020, from +0.700 to +0.720  +0.015, from +0.806 to +0.821
its repair
Clock tree to global route         -0.010, from +0.712 to +0.702  -0.256, from +0.720 to +0.464  -0.033, from +0.821 to +0.788
Clock tree to routed, flow's       +0.084, from +0.712 to +0.796  +0.055, from +0.720 to +0.775  +0.009, from +0.821 to +0.830
extraction, after ECO
Clock tree to sign-off             -0.154, from +0.710 to +0.556  +0.029, from +0.720 to +0.749  -0.050, from +0.821 to +0.771
Register spread, tree to global    +0.422, from 0.152 to 0.574    +0.301, from 0.164 to 0.465    +0.049, from 0.276 to 0.325
route                                                                                            (stage figures)
=================================  =============================  =============================  =============================

Each margin is derived from these changes. The clock spread grows after the
tree as the clock wires are routed, and a path whose capture register moves
early loses that growth on top of its own wire's change. The growth was
0.30 ns in the release run and 0.42 ns on the run-4 layout. Sign-off run 7
(Sign-off runs of 2026-12-20), the same flow before the SRAM clocks were
taken early, lost more than the growth on its worst path, 0.458 ns from the
tree to global route and 0.423 ns to sign-off. That path is a single read
of u_line_buffer.u_ram_2 (A_DOUT[3] to its capture register), which lost
because global routing made the macro's clock later than its capture
registers' (section 6). In the release run the same path kept +0.720 ns
after the tree and +0.749 ns at sign-off.

Of the endpoints of the release run that kept less than 1.2 ns after the
tree, u_window.row_4[1] lost most. Its estimate fell 0.476 ns from
+0.940 ns after the tree to +0.464 ns at global route, the worst slack
there, and sign-off times it at +0.985 ns. None of those endpoints lost
more than 0.1 ns from the tree to sign-off. Endpoints with more slack after
the tree lost more. u_window.row_1[9] fell 1.17 ns from +2.114 to
+0.948 ns, fmb_in[113], whose wire the router took round by the middle
column, 1.53 ns from +2.488 to +0.954 ns, and SRAM inputs up to 1.84 ns,
but none of them fell below +0.94 ns. The clock-tree margin of 0.6 ns
therefore covers the losses measured near the worst path with 0.12 ns to
spare, and no endpoint that met 0.6 ns after the tree failed at sign-off.
It would not cover a loss as large as those of the slacker endpoints on the
worst path itself. The routed WNS of the release run lies 0.029 ns above
the post-CTS WNS, inside the specification's 0.3 ns, and
``make slack-compare`` passes. Run 7 missed that limit by 0.123 ns, and the
run-4 layout came within 0.154 ns. Global route and the routed stage repair
setup only to zero, because the clock-tree margin has already paid for
their losses.

Placement times ideal clocks, so it must keep the clock-tree margin plus
what the tree takes. The tree adds a register spread of 0.164 ns in the
release run, and its hold repair adds delay cells on paths that also have
setup to keep, so placement repairs to 0.9 ns. The repair reached only
+0.700 ns, and the clock tree's own repair then closed at +0.720 ns.

Synthesis sees no wires. On the run-4 layout, whose synthesis kept no
margin, the worst path fell from +0.65 ns at synthesis (Full RTL through
placement, section 3) to -0.591 ns at placement, 1.24 ns. Synthesis
therefore adds 1.2 ns to the setup uncertainty, so that placement starts its
repair near zero. A larger margin would gain nothing, because the latest
path at synthesis already misses the 1.2 ns by 0.005 ns. It runs from an
SRAM's A_DOUT to its capture register, and its delay is the macro's clock
to output, which synthesis cannot shorten (section 7.3).

The hold margin of 0.1 ns comes from hold into the SRAM inputs, which
needed that much on this kit (SRAM fast), while 0.03 ns left nothing at
sign-off. Placement reads -0.346 ns of hold with ideal clocks in the
release run. The tree's repair brought it to +0.089 ns, 0.011 ns short of
its margin, global route read +0.084 ns and the routed block +0.074 ns.
Sign-off found +0.069 ns at the fast corner, on A_DIN[37] of
u_block_stats.u_ram. The ECO's 15% covers sign-off's largest RC, which lies
about 11% above the nominal one that the routed repair works on.

The stages of release 1.1 are listed below, timed in mode func with
propagated clocks from the clock tree on. Setup is taken at the slow corner
and hold at the worse of the slow and fast corners. Up to global route the
figures are the flow's estimates with the fitted RC table, the routed row
uses the flow's own extraction and the last row sign-off's. The spread is
that of the registers in the clock report after the tree and at sign-off,
and that of the stage figures at global route. Cells and area leave out
fill and diodes.

====================================  ========  =======  ===========  ======  ========
Stage                                 Worst     Hold ns  clk_core     Cells   Area um2
                                      setup ns           spread ns
====================================  ========  =======  ===========  ======  ========
Synthesis, 1.2 ns margin              +1.195                          16,047
Placement (ideal), repaired to 0.9    +0.806    -0.409                21,677  461,877
Clock tree                            +0.821    +0.074   0.138        23,120  485,025
Global route                          +0.788    +0.056   0.325        25,048  499,121
Routed, after ECO                     +0.830    +0.047                25,048  499,127
Sign-off                              +0.771    +0.031   0.166        25,048  499,127
====================================  ========  =======  ===========  ======  ========

The endpoint comparison on the layout of release 1.1
(``make slack-compare``, 4_cts against the routed block with sign-off's
parasitics) gave the line below.

::

    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.821 ns, routed 0.769 ns (shift -0.052, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS

Endpoints with slack in hand still lose more than the margin. Of the
endpoints of release 1.1, SRAM inputs of u_state_store and u_line_buffer
lost up to 1.81 ns from the tree to sign-off, from +4.55 to +2.73 ns, and
267 endpoints lost more than 0.6 ns. Each of them had at least +1.49 ns
after the tree and kept at least +0.77 ns at sign-off, so the clock-tree
margin covers them only because they started with slack in hand. The worst
endpoint at sign-off, u_window.row_4[0], is one of them: it fell 1.12 ns,
from +1.888 ns after the tree to +0.769 ns.

Release 1.3 found three causes (Margin loss after the clock tree). The
table is fitted to nominal extraction, while sign-off times the slow corner
with 12% more wire capacitance, which cost u_window.row_4[0] 0.47 ns. The
SRAM pin diodes were placed only before global route and counted against
the fanout limit there, so global route rebuilt the nets into the SRAMs with
small buffers that the tree had never timed, which cost
u_state_store.u_ram_1 A_DIN[7] 1.86 ns. Paths with slack in hand kept small
drivers on long nets, whose delay moves most with any error of the load.
The flow now estimates at sign-off's corners, places the diodes before the
tree's repair and keeps 60% of each slew limit in hand after the tree. On
the release 1.2 placement that took the endpoints that lose more than
0.6 ns from 267 to 11 and the worst loss from 1.813 to 0.875 ns. On the
release 1.3 layout, whose spare cells moved the placement, 103 endpoints
lose more than 0.6 ns, 68 of them SRAM inputs, and the worst loss is
1.400 ns, an SRAM address input that kept +1.927 ns. Endpoints that kept
under 1.5 ns after the tree lost at most 0.191 ns.

The SRAM inputs still lose more than the general margin, because global
route's hold repair pads them and sizes their drivers down, which the tree
stage cannot see. The paths from the reset pins lose when global route
buffers a reset net. Each of these classes therefore keeps a clock-tree
margin of its own, which covers its largest measured loss (table above).
The tree's repair takes one margin for every endpoint, so
``flow/post_cts.tcl`` checks the two classes after its repair and stops the
flow if either misses its margin. In release 1.3 the SRAM inputs kept at
least 1.655 ns after the tree and the paths from the reset pins at least
1.904 ns.

9 Plan and measured figures
===========================

The main figures are listed below against their measured values on the ECO 4
layout, which come from the release run of commit 853215b and from the
project's checks on that layout unless another record is named. The last
column names the SRAM Liberty that a figure rests on.

==============================  ====================  ================================  ===============================  ====
Figure                          Plan                  Measured                          Record                           SRAM
==============================  ====================  ================================  ===============================  ====
Die                             2,060 x 1,210 um      1,902.24 x 1,128.88 um            Outline at RTL freeze
Utilization (own definition)    52%                   52.4%                             floorplan check
Placed standard cells           31,000                22,938 with the spares            floorplan check
Routed standard cells                                 27,420, or 30,185 with diodes     release run of 853215b
Through-bus stage reach         380 um                379.68 um                         floorplan check
clk_core insertion delay        1.5 ns (slow)         1.810 to 1.981 ns after the       clock reports
                                                      tree, 1.834 ns (mean) at
                                                      sign-off
clk_core skew at port regs      150 ps after the      82 ps from the mean after the     clock reports
                                tree, 0.5 ns at       tree, 107 ps routed
                                sign-off
SRAM clock against capture      0.5 ns either way     164 to 276 ps early, routed       clock reports                    slow
registers
Post-CTS worst setup            0.6 ns or better      +0.827 ns                         slack-compare                    slow
Routed, extracted worst setup   within 0.3 ns of CTS  +0.817 ns, 0.010 ns below CTS     slack-compare passes             slow
Worst hold at sign-off          0 ns                  +0.075 ns (fast, both modes)      release run of 853215b           fast
Power at the workload           60 mW                 52.80 mW                          release run of 853215b           typ
IR drop per rail                about 1 mV            1.00 mV (VDD), 1.41 mV (VSS)      release run of 853215b           typ
==============================  ====================  ================================  ===============================  ====

Every figure above meets the plan but the drop of VSS, 1.41 mV against
about 1 mV, which stays far inside the specification's 2.5% (30 mV). The
latest port register lies 107 ps after the mean, inside the 0.5 ns that
the plan and sign-off allow (section 6).

The run records cited in this plan are listed below.

=======================================  ==========================================================
Record                                   Runs
=======================================  ==========================================================
Full RTL through placement               the full RTL through placement on the first outline
Outline at RTL freeze                    the recomputed outline through placement
Clock tree                               the clock trees on the frozen outline
Routing and GDS                          global and detailed route, antennas, ECO and GDS of the
                                         run-4 layout
Sign-off runs of 2026-12-20              whole sign-off runs 1 (routed block), 2 and 3 (ECO
                                         variants), 4 (final testbench, on the layout of run 3),
                                         5 and 6 (layouts built from the netlist of run 4) and 7
                                         (the current flow before the SRAM clocks were taken
                                         early, stopped in its DRC), and the project's own
                                         checks after them
Release 1.0                              the release run, a whole sign-off of the current flow
                                         from an empty build folder, and the project's own
                                         checks after it
Clock skew and insertion delay           register spread, port register gaps and SRAM clock
                                         offsets of the run-4 layout at the tree and routed
RC fit and wire-capacitance correlation  the RC table that every stage of the current flow reads
Margin loss after the clock tree         the causes of the loss from the tree to sign-off and the
                                         fix of release 1.3
Spare cells in the release layout        the spare-cell run and what the spares cost
Metal-only ECO 2                         ECO 2 and the release run of release 1.3
Functional ECO 3                         the faults and mends of ECO 3, its layout by the release
                                         flow and the sign-off run and own checks of that layout
Functional ECO 4 and the layout pass of  the fault and mend of ECO 4, the tree stage's class repair,
release 1.8                              the RC table and the wire-capacitance records of release
                                         1.8
Release 1.9 layout pass                  the placement estimate by direction, the global-route
                                         record, the low-power stage A lead and power, and the
                                         release run of release 1.9
=======================================  ==========================================================

10 Spare cells
==============

From release 1.3 on, the layout carries spare cells, so that a fix after
the masks are made can be drawn in metal alone. They are placed after
global placement, when every register has its place, by
``flow/spares.tcl`` (Wiarton-LOGO implementation flow, section 3.10).

10.1 Cell mix
-------------

Each group holds the cells listed below. ECO 1 needed no cell kind in
metal, since its change only ties one term of the classifier to a constant
and leaves a register and two gates without loads. ECO 2 needed a register
with a reset on clk_cfg, two-input gates of both polarities for address
decodes, and-gates for the transfer terms, a mux for decodes that depend on
one address bit, and a complex gate for the read-data terms. The kinds are
also the design's own most used ones: sg13g2_inv_1 (2,013 cells in release
1.2), sg13g2_nand2_1 (1,250), sg13g2_o21ai_1 (1,009), sg13g2_nor2_1 (853)
and sg13g2_a21oi_1 (720), and the flop is the design's scan flop with a
reset, sg13g2_sdfrbpq_1 (4,900 of its 4,926 flops).

================  =====  ===========  ====================================
Cell              Count  Area (um2)   Use
================  =====  ===========  ====================================
sg13g2_inv_1      2      10.9         either polarity of any signal
sg13g2_nand2_1    2      14.5         decodes, and-or terms
sg13g2_nor2_1     2      14.5         decodes
sg13g2_and2_1     2      18.1         transfer terms
sg13g2_or2_1      1      9.1          a set term into a register
sg13g2_a21oi_1    1      9.1          and-or term
sg13g2_o21ai_1    1      9.1          or-and term
sg13g2_mux2_1     2      36.3         a decode split by one bit, a clear
sg13g2_sdfrbpq_1  1      63.5         a register with reset, off chain
sg13g2_tielo      5      36.3         one for each 8 tied inputs
Group                    221.4
================  =====  ===========  ====================================

Every input is tied low and every output is open. A group has 33 inputs,
so five tie cells keep each under the fanout limit of 8. The gates and tie
cells are dont_touch, so that no repair removes or resizes them. The flop
is left free, because the tree builder stops on a dont_touch flop, and its
clock is tied low, so that it is no clock sink and holds its reset. Spare
flops are not on the scan chains, so neither the scan shift check nor any
other test reaches an unused spare. A spare flop that an ECO uses is joined
to a chain of its clock by the same edit (ECO 2 put it into chain 14), and
the scan shift check covers it from then on.

10.2 Groups and reach
---------------------

A region gets one group for every 100 registers (SPARE_REGISTERS_PER_GROUP),
rounded up, and its groups stand at the centres of a k-means clustering of
its registers, so that they follow its register density. Each group then
moves onto the register nearest its centre, which is always a legal place.
A fix must find every kind within 200 um (SPARE_REACH) of any register, so
a group is added on any register further than that from all groups. The regions and their groups
in release 1.3 are listed below.

===============================  =========  ======  ==========
Region (units)                   Registers  Groups  Area (um2)
===============================  =========  ======  ==========
Configuration (u_cfg_regs,       851        9       1,992
u_cfg_cdc, u_reset_cfg)
Classifier and state store       398        4       885
Filter                           1,594      17      3,763
Window and gradient (with        1,120      12      2,656
u_pixel_in, u_line_buffer,
u_reset_core)
Statistics                       387        4       885
Through-bus stage A              288        3       664
Through-bus stage B              288        3       664
All                              4,926      52      11,511
===============================  =========  ======  ==========

The filter got one group more than its count, on a register of
u_boundary_filter.u_vertical 218.2 um from the others. After it, the
register furthest from any group lies 189.2 um away. The spares take
11,511 um2, 2.5% of the cell area at the floorplan. The share of each
physical region's area that they take, and its utilization after routing
(fill, taps and diodes aside), are listed below.

===============  ======  ============  ====================  ====================
Region           Groups  Spares        Utilization,          Utilization,
                         (of area)     release 1.2           release 1.3
===============  ======  ============  ====================  ====================
Channel W1       6       1.33%         62.6%                 66.8%
Channel E1       6       1.46%         63.5%                 67.6%
Corridor         3       0.54%         29.0%                 30.0%
Channel W2       9       2.11%         65.1%                 70.4%
Channel E2       6       1.46%         68.1%                 70.7%
Middle column    13      1.10%         61.9%                 63.5%
West margin      2       1.17%         53.8%                 57.3%
East margin      7       2.32%         54.5%                 60.0%
===============  ======  ============  ====================  ====================

The rest of the rise comes from the tree stage's larger repair (section 8).
The cost of the spares alone is recorded in Spare cells in the release
layout.

10.4 Spare flops in the speed grade
-----------------------------------

The release and ECO 4 layouts keep their spare flops off the clock tree,
because the chip takes their masks. On the release layout every clk_cfg leaf
of flops drove 8 sinks, so ECO 2's register had to tap the tree one level
above the leaves and was clocked 0.444 ns early. On the ECO 4 layout seven
of the 8 ungated clk_cfg leaves drive 8 loads, and only
clkbuf_leaf_11_clk_cfg in channel E2 drives 6, so a spare flop of
clk_cfg joins that leaf or taps the tree above the leaves. The speed grade
is drawn with new masks, so its spare flops are clock sinks from the start
(SPARE_FLOP_CLOCK = sink in the grade's settings). Before the tree is built,
``flow/spares.tcl`` joins each spare flop's CLK to the ungated clock of the
nearest register of its region, clk_cfg for the configuration region and
clk_core elsewhere. D, SCD, SCE and RESET_B stay on the group's tie-low net,
so the flop is held in reset and its output stays 0. The tree builder then
places each spare flop in a leaf like any other sink. An ECO that needs a
register rewires D, RESET_B and the scan pins in metal and keeps the leaf's
clock, which arrives with the register mean of its domain.

The checks of constraints, floorplan, scan shift and clock tree accept a
spare flop only by its name and either a tied clock or held data, and never
on a chain. ``make spare-clocks`` shows on the grade's layout that every
spare flop is a sink of a leaf net of the tree with its data held. The
figures of the grade's layout of ECO 2's RTL are listed below, against the
same flow with the spare clocks tied, from the stage figures, the clock
report and the flow's power report at the slow corner.

==========================================  ================  ================
Figure                                      Clock tied        Spare sinks
==========================================  ================  ================
Spare flops on the tree                     0                 53 (44 clk_core,
                                                              9 clk_cfg)
clk_core register sinks                     4,732             4,776
Clock-tree buffers (both clocks)            939               992
clk_core register mean, spread (tree)       1.979, 0.221 ns   1.769, 0.207 ns
clk_cfg register mean, spread (tree)        0.891, 0.018 ns   0.878, 0.042 ns
Spare flop against its domain's mean        not clocked       -0.097 to +0.078
                                                              ns (clk_core),
                                                              within 0.009 ns
                                                              (clk_cfg)
Clock power, total power (report_power,     4.94, 37.6 mW     5.52, 38.2 mW
default activity, slow)
==========================================  ================  ================

The spares add 53 clock pins, about 1% of the sinks, and free one tie cell
in each group, since the clock no longer takes a tied input. That changes
the placement, so the two trees differ by more than the spares: the figures
above mix the spares' cost with that of a different tree, and the clock
power rose by 0.58 mW at the default activity.

11 Speed grade 135 MHz
======================

The speed grade runs clk_core at 135 MHz (7.4074 ns, 2,000 clocks per
67.5 kHz line) at the slow corner. It has the function of the layout that
the chip takes (ECO 4's patched RTL with NUM_OFFSETS = 5), the release's
outline, pins and pin order, the same eight SRAMs in the same places and
orientations, and the spare cells of the release flow. It is a layout of
its own (flow variant grade135, ``make flow-grade135``), built by the
release flow with the settings of this section, and judged by sign-off
against its own limits, which repeat the specification's but for the
clk_core period in mode func and the crossing bound. Its run record is
Speed grade 135 MHz. The figures of this section are those of its layout
of ECO 2's RTL, as built up to release 1.6.

11.1 Targets
------------

The grade's targets that differ from the release's are listed below. Every
other target, the port budgets in nanoseconds among them, is the
release's.

==============================  ==============  ==============
Target                          Release         Grade
==============================  ==============  ==============
clk_core in mode func (slow)    8.4175 ns       7.4074 ns
Crossing and asynchronous       8.4 ns          7.4 ns
input bound
Function                        release RTL     ECO 4's RTL
==============================  ==============  ==============

Both products take their constraints from the same files. The clk_core
period and the crossing bound of each product stand once, in
``constraints/clock_period.tcl``, and GRADE picks the product: sign-off sets
it in the grade's mode entries, and the flow and synthesis read it from the
environment.

11.2 Trial
----------

The release flow, unchanged but for the period, was run on the grade's RTL
through the tree and global route and then routed for a sign-off timing
run. Every endpoint that missed was an SRAM capture register. After the
tree 135 of the 492 read paths missed, worst -0.103 ns, and at sign-off 21
missed, worst -0.020 ns from u_line_buffer.u_ram_2's A_DOUT[31]. Logic kept
+1.034 ns, ports +0.801 ns, SRAM inputs +1.162 ns and reset paths +2.205 ns
at sign-off. The release's SRAM input margin after the tree (1.5 ns) would
have stopped the stage, since the worst SRAM input kept 0.770 ns there.

11.3 Stage margins
------------------

The grade keeps the release's margins for synthesis, placement, the tree
and route, and its own class margins after the tree, each from the grade's
own losses between the tree and sign-off on the closure run (section 11.5,
``make slack-compare`` on the grade's layout). The margins are listed
below.

==============================  ==========  ============  =================================================
Stage (after its repair)        Setup       Hold (fast)   Derivation
==============================  ==========  ============  =================================================
Route, extracted                0 ns        0 ns          sign-off, and within 0.3 ns of post-CTS WNS
Global route                    0 ns        0.1 ns        as in the release (section 8)
Clock tree                      0.6 ns      0.1 ns        endpoints within 0.6 ns above this margin after
                                                          the tree lost at most 0.066 ns; those between
                                                          1.2 and 1.5 ns lost up to 0.309 ns, and the
                                                          largest loss, 0.993 ns, came from +5.06 ns
Clock tree, SRAM capture        0.15 ns     none          the largest loss of a read path, 0.025 ns (0.043
                                                          ns in attempt 2), with 0.1 ns to spare
                                                          (CTS_SRAM_CAPTURE_MARGIN). Checked, not
                                                          repaired, since repair can't shorten a read
Clock tree, SRAM inputs         0.8 ns      0.1 ns        the largest loss of an SRAM input that kept
                                                          under 2 ns after the tree, 0.631 ns (A_REN of
                                                          u_line_buffer.u_ram_4, +1.94 to +1.31 ns), with
                                                          0.17 ns to spare (CTS_SRAM_INPUT_MARGIN)
Clock tree, reset paths         0.7 ns      none          the largest loss at a reset pin, 0.614 ns (from
                                                          +5.33 ns), with 0.09 ns to spare
                                                          (CTS_RESET_MARGIN)
Placement (ideal clocks)        0.9 ns      none          as in the release. On the grade's layout logic
                                                          kept at least +0.524 ns after placement (scan_en
                                                          into a scan enable) and +0.829 ns after the
                                                          tree, and the read paths can't reach it before
                                                          the SRAMs are clocked early (+0.061 ns)
Synthesis (no wires)            1.2 ns      none          as in the release. The grade's synthesis keeps
                                                          its 20 worst paths on the read paths, which
                                                          miss it by 1.01 ns with ideal clocks
==============================  ==========  ============  =================================================

A loss grows with the slack that an endpoint keeps after the tree, because
repair leaves slack-rich paths on weak drivers. No endpoint that met its
margin after the tree fails at sign-off, and the routed WNS lies within
0.3 ns of the post-CTS WNS (section 11.5).

11.4 Macro clock plan
---------------------

Read data enters a capture register with no logic in front of it, so the
read path is set by the SRAM's access time, and the margin that the grade
needs there comes from clocking each SRAM before its capture registers.
The read path at the slow corner is derived below from the SRAM slow
Liberty.

=====================================================  ===========
Step                                                   ns
=====================================================  ===========
Period less setup uncertainty                          7.157
Clock to A_DOUT, 6.42 to 6.56 ns for a sharp clock     6.74 to 6.89
and 1 to 64 fF, with the 5% late derate
Capture register setup (sg13g2_sdfrbpq_1, D)           0.32
Clock variation on the macro and register branches     0.10
Left with the SRAM clocked with its registers          -0.15 to 0.00
=====================================================  ===========

A repair buffer on the read data (sg13g2_buf_1) costs another 0.13 ns, and
a clock slew of 0.4 ns at the SRAM adds 0.07 ns to its access. The read
path therefore closes only with the SRAM clocked early. Clocking it early
costs each path into it as much: the inputs must meet the SRAM's setup of
up to 0.85 ns (A_MEN, A_WEN), 0.46 ns (A_REN), and less than zero for A_ADDR,
A_DIN and A_BM at the slow corner. In the trial the SRAM inputs kept at
least +1.162 ns at sign-off and lost at most 0.631 ns after the tree among
those near the margin, so a lead of 0.40 ns leaves them more than 0.5 ns.
Hold at the SRAM inputs gains from the lead. Hold at the capture registers
rests on the fast-corner clock to A_DOUT of 2.35 to 2.48 ns, against a
lead of about 0.3 ns at that corner. The SRAM fast Liberty is characterised
at -55 C, not the block's -40 C, so the fast-corner SRAM figures are
estimates.

The plan is therefore the same for every SRAM: each is clocked at least
0.40 ns (SRAM_CLOCK_LEAD_NS) before the mean of its capture registers, by
the tree itself. After the tree ``flow/sram_clock.tcl`` finds each SRAM's
capture registers by query (the registers in the fan-out of its outputs),
gives the SRAM a buffer of its own (sg13g2_buf_8, SRAM_CLOCK_CELL) beside
its clock pin, so that a long tap keeps a sharp edge, and drives that
buffer from the deepest net up the SRAM's own branch with room under the
fanout limit. The buffer then climbs the branch one net at a time, timing
the SRAM's arrival with propagated clocks, until the lead is met. The
register tree is not touched, and sign-off times the result from
propagated clocks. The read-data nets keep no repair buffer from the
floorplan on (SRAM_OUTPUTS_UNBUFFERED, ``flow/sram_outputs.tcl``), since
timing-driven global placement had buffered every one of them. The capture
registers lie beside their SRAM's output pins, 14 um from them at the
median and 30 um at most after placement.

The clock of each SRAM on the closure run is listed below, at the slow
corner with sign-off's parasitics, with its offset to the mean of its
capture and of its driving registers, and the worst setup slack of its
read paths, all in ns. A negative offset means that the SRAM is clocked
earlier. The clk_core register mean is 1.717 ns there.

==============================  =========  ==========  ==========  ===========
SRAM                            Clock, ns  Captures    Drivers     Read setup
==============================  =========  ==========  ==========  ===========
u_block_stats.u_ram             1.151      -0.572      -0.562      +0.586
u_line_buffer.u_ram_0           1.145      -0.576      -0.601      +0.531
u_line_buffer.u_ram_1           1.316      -0.449      -0.430      +0.429
u_line_buffer.u_ram_2           1.015      -0.698      -0.731      +0.693
u_line_buffer.u_ram_3           1.190      -0.534      -0.556      +0.539
u_line_buffer.u_ram_4           0.979      -0.753      -0.767      +0.743
u_state_store.u_ram_0           1.185      -0.526      -0.524      +0.512
u_state_store.u_ram_1           1.187      -0.521      -0.523      +0.538
==============================  =========  ==========  ==========  ===========

The leads fall between 0.45 and 0.75 ns, because a branch's nets lie 0.12
to 0.3 ns apart. The project's clock report bounds the offset of an SRAM to
its capture and driving registers to 0.9 ns in the grade (0.5 ns in the
release): a lead of 0.75 ns still leaves every SRAM input more than 1 ns
after the tree, and the bound catches a buffer that climbed two nets too
far.

11.5 Closure
------------

Three changes closed the grade, each judged after the tree and global
route, with a sign-off timing run of each routed layout (Speed grade 135
MHz, sections 2 to 4). Their figures are listed below at the slow corner
(hold at the fast corner).

===================================  =========  =========  =========  =========  ==========
Run                                  Tree       Global     Sign-off   Sign-off   Read paths
                                     (setup)    route      setup      hold       missing
===================================  =========  =========  =========  =========  ==========
Trial, release flow                  -0.103     -0.251     -0.020     +0.032     21
1, SRAMs tapped 0.45 ns early        +0.060     -0.617     +0.126     +0.028     0
2, lead of at least 0.40 ns          +0.249     +0.209     +0.241     +0.080     0
3, own SRAM clock buffers, read      +0.418     +0.471     +0.429     +0.073     0
data unbuffered, spare sinks
===================================  =========  =========  =========  =========  ==========

On the closure run the routed WNS is 0.010 ns above the post-CTS WNS. The
worst paths at sign-off are read paths (+0.429 ns), then the window's row
registers behind the line buffer's pair select (+0.958 ns), the pixel
input's ports (+0.986 ns) and the SRAM inputs (+1.075 ns). The window path
loses up to 0.712 ns from the tree to sign-off, but it keeps more than
1.5 ns after the tree, where repair does not strengthen its drivers, and
+0.958 ns at sign-off. The pixel input's counters (u_pixel_in.since) keep
+1.1 ns. No RTL change was needed. The release run of release 1.4 judged
the same layout, byte for byte, with the same figures (Speed grade 135 MHz,
section 5).

12 Low-power layout
===================

The low-power layout is the layout of the chip's next mask set. It has the
function of the ECO 4 layout (ECO 4's patched RTL with NUM_OFFSETS = 5),
with a further RTL patch of clock gates and data holds
(``eco/lp.patch``), the release's outline, pins and pin order, the eight
SRAMs in their places and orientations, and the 52 spare groups of the
release flow. It is built by the release flow with the settings of this
section (flow variant lp, ``make flow-lp``), repaired on its routed
database by the release's ECO stage (variant lp_eco), and judged by
sign-off against the specification's limits with a goal of 47.8 mW on the
workload (Block specification, section 5.5). Its analysis and runs are in
the run record Power recovery. The figures of this section are those of
its layouts of ECO 2's RTL, as built up to release 1.6, and the ECO 2
layout was the chip's layout when they were taken.

12.1 Where the power goes
-------------------------

On the ECO 2 layout the SRAMs take 19.85 mW, the flops 16.95 mW, the clock
tree 6.37 mW and the through bus 10.35 mW of the 53.15 mW. Each SRAM is
selected only in the clocks whose access the function needs, so the macros'
power is fixed by the function. Each bit of the through bus changes every
other clock on the workload and crosses the block twice, as a register and
as a wire of about 1.9 mm, so its power is fixed by the outline but for the
bus's hold delay and repeaters. A flop costs about 43 fJ in every clock
that reaches it, 40 fJ for each change of its D input and 20 fJ for each
change of its scan data, whether it loads or not. The saving therefore
lies in the clocks that reach registers that do not change, in the clock
tree, and in inputs that move while their flop holds.

12.2 RTL
--------

``eco/lp.patch`` adds 18 clock gates (the ``clock_gate`` wrapper, test
enable on ``scan_en``) over 337 flops that were clocked every clock, and
narrows two gates' enables (51 flops). Each gate's enable is the condition
under which its registers' next value can differ from their value, and an
assertion beside it fails if a register would change while its gate is
shut. The patch also makes the D input of 230 gated flops stand still while
their gate is shut, by an AND with the gate's enable, where the source moves
in most clocks. The gates are listed below.

==================================  ==========================================  =====
Module                              Enable                                      Flops
==================================  ==========================================  =====
cfg_counters (six counters)         the counter's event                         192
block_stats (three block counts)    frame start, a commit or a row expiring     40
block_stats (count_sum, narrowed)   a pair that starts a column or has an edge  40
classifier (block position)         a result that opens the frame, or an        27
                                    advance
pixel_in (row, blanking count)      frame start, a line's first pair, or        16
                                    blanking not yet counted out
state_store (sweep)                 a sweep step                                10
boundary_filter (line roles)        a line start                                20
boundary_filter_classes (fetch      a new fetch address, a fetch, a line start  32
port, request, column)              or a segment advance
window (win_row, narrowed)          a line's first valid pair or a new row      11
==================================  ==========================================  =====

The line memories' address counters were left ungated: their gates made
the launch of the SRAM addresses 0.3 ns later at the tree stage, for
0.05 mW. The boundary filter's stage timing (70 flops, 0.375 mW) stays
ungated, because its fields that change rarely share one array with fields
that change every few clocks, and splitting it would rename registers. The
patched RTL passes the twelve bench runs, and equivalence with ECO 2's RTL
is proved with registers paired and clock gates read as enables (``make
equivalence-lp-rtl``).

12.3 Clock tree
---------------

The tree of the low-power layout differs from the release's in three ways.

* Leaves are driven by sg13g2_buf_2 or sg13g2_buf_4, at a slew aim of
  0.25 ns at the registers, and the tree is built without sg13g2_buf_16. An
  sg13g2_buf_8 leaf costs about three times the internal energy of an
  sg13g2_buf_4 leaf for the same eight sinks, and the clock slew at the
  registers stays under 0.125 ns at the typical corner, against the limit
  of 0.15 ns. The clk_core register mean at the slow corner moves from
  1.75 to 2.04 ns, which the port budgets, measured from the mean arrival,
  do not see.
* Each SRAM is clocked at least 0.20 ns before the mean of its capture
  registers by a buffer of its own (``flow/sram_clock.tcl``, as in the
  speed grade), in place of one tree level. At 118.8 MHz the read paths
  need less lead than in the grade, and a smaller lead leaves the SRAM
  inputs more margin. The leads land between 0.26 and 0.65 ns after the
  tree, because a branch's nets lie up to 0.3 ns apart, so the clock
  report bounds the SRAM offsets to 0.9 ns, as in the grade.
* Stage A of the through bus is clocked 0.20 to 0.30 ns before the mean
  arrival of clk_core at the tree stage (``flow/stage_lead.tcl``). The bus
  inputs arrive at the mean arrival, so a stage A clocked with the block
  needs hold delay on most of its 288 inputs, and those cells switch with
  the bus. A lead of 0.137 ns left 288 such cells (0.43 mW) and one of
  0.175 ns 378, while 0.238 ns left none. The branch buffer of stage A is
  fed by a lead buffer from a net up its own branch. Each net with room
  under the fanout limit is tried at five points from the cell at its stage
  end to its driver, with an sg13g2_buf_8 and an sg13g2_buf_4, and the tap
  whose lead lies nearest the middle of the window is kept. The leads of
  neighbouring nets lie up to 0.4 ns apart, and the points and the smaller
  cell fill the gaps. The tap taken is an sg13g2_buf_8 at 0.75 of the way
  along clknet_1_0__f_clk_core, 0.272 ns ahead after the tree, and the
  routed port gap of clk_core is 0.309 ns. Routing moves the lead, and
  most where the lead buffer drives a long wire to both bands: a tap
  0.27 ns ahead at the tree stage once put stage A 0.50 ns before the mean,
  over the port skew limit of 0.5 ns, so the window ends at 0.30 ns. Stage
  B keeps its place, since an early stage B would need the hold delay at
  the bus outputs instead. The early stage A moves part of that hold delay
  to the paths from stage A to stage B, which are short at the fast corner.

The spare flops keep their clocks tied, as in the release. As clock sinks
they drew 0.23 mW on the workload in run 2 of the run record, so a
metal-only ECO of this layout taps the tree above the leaves, as ECO 2 did
(section 10.4). The placement of the low-power layout left 51 spare groups
by the release's rules, so SPARE_GROUPS_LEAST adds groups at the farthest
register, as the reach rule does, until the layout has the release's 52.

12.4 Stage margins
------------------

The low-power layout keeps the release's margins but for the class margins
after the tree, which are the speed grade's (section 11.3). Its tree is
later and its SRAM leads smaller than the release's, and the release's
SRAM input margin of 1.5 ns stopped the tree stage on endpoints that kept
1.0 to 1.4 ns there. The grade's margins come from the losses measured
with the same repairs and diodes at the tree stage. The margins are listed
below, with the losses that ``make slack-compare`` measured between the
tree and sign-off on the layout of the release run (post-CTS WNS 1.013 ns,
routed 0.769 ns, no endpoint that met its margin after the tree failing).

==============================  ==========  ============  =================================================
Stage (after its repair)        Setup       Hold (fast)   Derivation
==============================  ==========  ============  =================================================
Route, extracted                0 ns        0 ns          sign-off, and within 0.3 ns of post-CTS WNS
Global route                    0 ns        0.1 ns        as in the release (section 8)
Clock tree                      0.6 ns      0.1 ns        as in the release (section 8)
Clock tree, SRAM inputs         0.8 ns      0.1 ns        the grade's (section 11.3); on the low-power
                                                          layout an SRAM input under 2 ns after the
                                                          tree lost at most 0.675 ns (A_WEN of
                                                          u_line_buffer.u_ram_4, +1.934 to +1.258 ns)
Clock tree, reset paths         0.7 ns      none          the grade's (section 11.3); a reset pin lost
                                                          at most 0.529 ns there (from +5.61 ns)
Placement (ideal clocks)        0.9 ns      none          as in the release
Synthesis (no wires)            1.2 ns      none          as in the release
==============================  ==========  ============  =================================================

12.5 Scan data gates
--------------------

Each flop's scan data (SCD) follows the Q of the flop before it on its
chain, so in functional mode every change of a flop reached the next
flop's scan mux and the wire between them, 1.5 mW on the ECO 2 layout. In
the low-power layout the chains are stitched as in the release, and the
scan data of each flop passes an sg13g2_and2_1 with the scan enable of the
flop before it, placed beside that flop (SCAN_DATA_GATE in
``flow/scan_stitch.tcl``). In functional mode ``scan_en`` is 0, so the AND
holds the scan data low and the wire between the flops still. In shift the
AND passes the chain. A synchronizer's first stage feeds its second stage
directly, since it may feed nothing else. The through bus's 576 flops feed
theirs directly too (SCAN_DATA_UNGATED): with their 576 gates beside the
stages, global route left 1,268 gcell edges over their capacity at the
stage regions. The layout carries 4,323 scan data gates, 39,200 um2 of
cells.

12.6 Closure
------------

Nine routed layouts judged the ideas, each with sign-off's power and timing
checks (Power recovery, section 5). The layout of release 1.5's release
run, in the released outline, has every setting of this section then and
keeps the release's 52 spare groups. Its ECO
stage added one hold buffer on its routed database. It draws 48.78 mW on the
workload, 0.98 mW over the budget of 47.8 mW, which stays open in
``signoff/pending``. A layout of the same settings that kept 51 spare groups
drew 47.78 mW. The placements of the two differ by one spare group, and
their through-bus repeaters by 0.80 mW and their trees by 0.34 mW, so a
layout of these settings lands within about 1 mW of either figure. Its
figures are listed below.

==============================  ==============  ==============
Figure                          ECO 2 layout    Low-power
==============================  ==============  ==============
Power on the workload           53.15 mW        48.78 mW
SRAMs                           19.85 mW        19.85 mW
Flops                           16.95 mW        13.90 mW
Clock tree                      6.37 mW         4.58 mW
Through bus                     10.35 mW        10.53 mW
Setup, slow corner              +0.766 ns       +0.770 ns
Hold, fast corner               +0.036 ns       +0.053 ns
Port skew, clk_core, slow       under 0.5 ns    0.338 ns
Clock slew, typical             under 0.15 ns   0.123 ns
==============================  ==============  ==============

What limits the figure is listed below. The SRAMs draw 19.85 mW, fixed by
the accesses that the function needs, and the through bus about 10.5 mW,
fixed by 576 flops and 288 wires of about 1.9 mm that change every other
clock. Of the 18.4 mW left, the flops take 8.3 mW outside the bus, most of
them in the pixel pipeline, whose gates pass 0.86 to 0.91 of the clocks
because the data changes with every pair. The bus's wires were given wider
spacing, planned repeaters and scan data gates, and each was judged and
rejected (Power recovery, section 4).

13 Next mask set's outline
==========================

The chip's next mask set gives the block a slot of at most 2,040,000 um2
with every pin on its present edge (Block specification, section 5.6). The
low-power layout (section 12) takes it with the outline of this section,
built by ``make flow-lp`` from ``flow/outline_slot.mk``, which replaces the
released outline, channels and bus plan for the variant lp alone. The
release, ECO 4 and speed-grade layouts keep the outline of section 2, as
did the ECO 1 and ECO 2 layouts, last built at release 1.6, and the ECO 3
layout, last built at release 1.7.
The analysis and the runs are in the run record Area recovery.

13.1 Where the released outline's area goes
-------------------------------------------

Release 1.5's low-power layout was measured by region. The loads at global
route, as logic cell area over row area, are listed below.

==================  ========  =========  ===========
Region              Rows um2  Cells um2  Utilization
==================  ========  =========  ===========
Stage A             36,768    23,999     65.3%
Stage B             36,776    23,281     63.3%
West stretch        43,893    1,642      3.7%
East stretch        43,924    797        1.8%
Channels W1 to E2   320,256   268,028    81.2 to 87.6%
Middle column       205,121   165,689    80.8%
West margin         55,653    34,044     61.2%
East margin         56,099    40,837     72.8%
==================  ========  =========  ===========

The corridor's two stretches hold 87,817 um2 of rows and 2,439 um2 of
cells, the bus's repeaters and a few cells of other nets, so the corridor
between the stages carries wires alone. The rest of the layout carries
about 79% of its rows. The layout's own cell area is 461,897 um2 at the
floorplan, 519,840 um2 after placement, 542,495 um2 after the tree and
558,316 um2 at global route, with 15,050 um2 of antenna diodes on the routed
block.

13.2 Outline
------------

The outline keeps the released width, so the stacks, the middle column
(192.80 um), the two margins (60 um) and every north and south pin keep
their places. Only the corridor's height is given back. The plan's review
of release 1.3 found that at 1.7 : 1 the middle column and the margins run
out of width, and the middle column already carries 80.8%. The height is
the most rows under the slot, 278, since 279 rows give 2,046,735 um2.

=============================  ==========================  ========
Quantity                       Value                       Basis
=============================  ==========================  ========
Die                            1,902.24 x 1,072.18 um      derived
Die area                       2,039,544 um2               derived
Aspect ratio, die              1.774 : 1                   derived
Core                           (10.08, 11.34) to           derived
                               (1,892.16, 1,062.18) um
Standard-cell rows             278 of 3.78 um              derived
Core area less macros          776,946 um2                 measured
Cell area at the floorplan     461,897 um2                 measured
Utilization                    59.5%                       measured
=============================  ==========================  ========

The core height splits as 1,050.84 = 4 x 191.34 + 2 x 141.74 + 2.0 um.
The inner strips stand back to back 2.0 um apart (STACK_BACK_GAP), and each
pin channel grows from 116 to 141.74 um (PIN_CHANNEL). The macro's NWell
reaches its back edge, which its LEF does not show, and the kit asks for
1.8 um of PWell between NWells of different nets (NW.b1). At 0.48 um the
sign-off DRC found 2,530 such faults along the gap, so the gap is 2.0 um,
0.2 um beyond the rule, and the floorplan check holds it to 1.8 um
(STRIP_WELL_GAP). At 2.0 um the facing metal obstructions of Metal1 to
Metal4 also keep the kit's spacing for wide shapes (0.60 um).

13.3 Regions
------------

The regions of the new floorplan are listed below with their rows, the
load that release 1.5's layout put on the same logic at global route and
the load that the layout of this section carries after routing
(``make area-regions``).

==================  ==========================  ========  =============  ===========
Region              Span (um)                   Rows um2  Release 1.5    This layout
                                                          load, um2      routed
==================  ==========================  ========  =============  ===========
Channel W1, E1      y 729.10 to 870.84,         83,890    65,000 and     81.5% and
                    outside the stage bands     each      66,300         82.2%
Channel W2, E2      y 202.68 to 344.42,         83,890    66,600 and     83.6% and
                    outside the stage bands     each      70,200         84.2%
Stage bands A       x 10.08 to 390.08, two      40,220    24,000         56.6%
                    bands of 14 rows
Stage bands B       x 1,512.16 to 1,892.16      40,220    23,300         52.0%
Middle column       x 854.56 to 1,047.36        194,350   165,700        80.5%
West margin         x 10.08 to 70.08            52,510    34,000         76.6%
East margin         x 1,831.84 to 1,892.16      52,940    40,800         75.1%
==================  ==========================  ========  =============  ===========

Each channel keeps 34 rows after the 5 um keep-outs at both strips. The
channels take the corridor's rows and carry about what they carried
before, the middle column loses 56.7 um of its height, and the margins
gain the logic that the corridor's ends held. Global placement aims at 60%
everywhere, so it spreads the load evenly.

13.4 Stage bands
----------------

Each stage stands in two bands of 14 rows (52.92 um) at the middle of its
channels, from its core edge to 380 um in (BUS_STAGE_ROWS, BUS_STAGE_LENGTH).
A band holds its 144 flops (9,145 um2) and 144 port buffers (1,045 um2),
51% of its 20,110 um2 of rows, with room for the stage's tree and hold
cells. Other cells never enter a region, and the first attempt gave each
stage the outer 380 um of both channels at full height. The channels then
kept only 465 um of their length for the rest, which placement filled to
94%, and the tree stage's legalizer threw cells up to 1,100 um away (Area
recovery, section 2). The bands leave the rows along both strips' pin
edges open to the SRAMs' capture logic.

13.5 Through bus
----------------

Bits 0 to 143 enter and leave at the height of the south channels and bits
144 to 287 at the north channels', spread over each channel's height less
3 um at each strip (BUS_PIN_CLEARANCE), even bits on Metal3 and odd bits on
Metal5, as in section 4. A wire runs from its pin to its stage A flop in
the band, along its channel, through the middle column and along the east
channel to stage B, 1,122 um between the bands' inner ends and up to about
1,930 um between the farthest flops. Each channel carries 72 bus wires on
each of Metal3 and Metal5 against 337 tracks of 0.42 um. The bus pins span
the channel's height and the bands its middle, so most wires turn
vertically within the first few microns of their pins. The strips obstruct
Metal1 to Metal4, so a bus wire can cross over a strip only on Metal5. The
bus's timing on the routed layout is given in section 13.10.

13.6 Pins
---------

Every pin keeps its edge and its order. The edges carry 333 pins (west),
295 (east), 38 (north) and 111 (south), as in section 4. Only the heights
of the west and east pins change. The bus pins of the south channels span
y = 205.68 to 341.42 um and those of the north channels y = 732.10 to
867.84 um on both edges. The pixel pins stay at the middle of the south
channel, the mask pins at the middle of the north channel. clk_core and
rst_core_n stay 100 um above the lower edge of the upper inner strip, as in
the released outline, now beside that strip. ``flow/pins.tcl`` places
every pin from the outline.

13.7 Power grid over the strips
-------------------------------

The grid keeps section 5.1's layers, widths and pitches. The Metal5 straps
over each strip stand at a 20 um pitch from 4 um, a VDD and a VSS strap of
2.0 um 4.0 um apart, so 12 um of every 20 um stay free, about 26 Metal5
tracks in each pitch. The bus does not need them, because it has its
tracks in the channels (section 13.5). The TopMetal1 straps cross the
whole core at the 60 um pitch, 56.7 um shorter than before. The chip's
TopMetal2 straps feed them every 100 um, so the shorter die has 310 VSS
and 352 VDD feed points against 341 and 352, for about the same current.
The IR drop is measured by sign-off (section 13.10).

13.8 Clock tree and scan
------------------------

Each band of a stage gets a branch buffer of its own at its middle, at the
core edge (``flow/stage_clock.tcl``). With one buffer for both bands of
stage A, 529 um apart, the stage's branch ran deeper than the rest of the
tree, and the nets up it gave leads of 0.168 ns and then 1.219 ns, none in
section 12.3's window. Stage A's lead buffer feeds both
of its band buffers from one net up the first one's branch
(``flow/stage_lead.tcl``). The tree's root stands in the middle column,
and stage A's branch runs back west from it through three levels. Beside
the nets' drivers the taps gave stage A little lead, because the lead
buffer drove the whole run back from each. Nearer the cell that carries
the branch on, it drives the same wire as that cell and gains its delay,
so every net is tried at five points from that cell to its driver. The
tree stage moves the tree cells behind each band buffer into
their own band (``flow/post_cts.tcl``). The scan chains are stitched by
placement as in the release flow. Timing repair may swap the two inputs of
a scan data gate, and the floorplan check follows a chain through a gate
from either input.

13.9 Floorplan check
--------------------

The floorplan check holds the layout to this section: a die of at most
2,040,000 um2 at 1.6 : 1 to 1.9 : 1 (OUTLINE_AREA_MAX), a starting
utilization of 59.5% (FLOORPLAN_UTILIZATION_TARGET), every pin on its edge
with the bus pins in the channels' bands on Metal3 and Metal5, the stage
flops within 380 um of their core edges inside the pin channels, facing
strips at least 1.8 um apart and their obstructions at least each layer's
spacing apart, the keep-outs and the scan chains (BUS_PLAN channels).

13.10 Closure
-------------

The low-power layout of release 1.9 is built from ECO 4's RTL with
``eco/lp.patch`` in this outline. Its figures below come from the release
run of commit 853215b, the counts from its routed DEF and the global route
from the flow's log. The power of 48.145 mW misses the goal of 47.8 mW by
0.35 mW. The through-bus figures are from sign-off's extraction and
constraints at the corner named.

=====================================  ==================================
Figure                                 Release 1.9 low-power layout
=====================================  ==================================
Die area                               2,039,544 um2 (slot 2,040,000 um2)
Placed standard cells                  34,652
Cell area with diodes                  573,341 um2
Setup, slow corner                     +1.077 ns
Hold, fast corner                      +0.065 ns
Shift setup, slow corner               +5.984 ns
clk_core register mean, slow           2.211 ns
Port skew, clk_core                    0.309 ns
Static IR drop, worse rail             1.07 mV (0.089%)
Power on the workload                  48.145 mW
Stage A to stage B, setup, slow        +4.80 ns
Stage A to stage B, hold, fast         +0.29 ns
fmb_in to stage A, setup and hold      +2.17 ns, +0.12 ns
Global route, edges over the           273, none short of free tracks
adjusted capacity
=====================================  ==================================

The tree builder puts the tree's root (sg13g2_buf_8) in the middle column
at the height of the inner strips, driven by the clock port directly. The
placements of releases 1.6 and 1.7 had a repair buffer (sg13g2_buf_4) at
the port, which drove about 1,500 um to the tree's top buffer, and their
latest register arrived at 2.623 and 2.792 ns routed. On this placement the
latest register arrives at 2.463 ns after the tree and 2.442 ns routed at
the slow corner, within the plan's 2.5 ns. The clock report judges the
latest register, not the median. Which buffer the tree builder puts at the
port follows the placement, and no flow setting fixes it.
