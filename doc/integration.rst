.. ----------------------------------------------------------------------------
.. integration.rst : Wiarton-LOGO integration notes for the chip
.. ----------------------------------------------------------------------------

================================
Wiarton-LOGO integration notes
================================

1 Design
========

Wiarton-LOGO is the logo and caption detector of the frame-rate converter.
It is delivered as a hard block, one flat level named ``wiarton_logo``, on
IHP SG13G2. The outline was frozen at RTL freeze at 1,902.24 x 1,128.88 um
(Wiarton-LOGO physical plan, section 2). The block contains eight
512 x 64 SRAMs and 30,185 placed standard cells, counting the 2,765
antenna diodes and the 1,007 spare and tie cells and leaving out fill.
Signals are routed on Metal2 to Metal5. The supply straps use Metal1,
Metal5 and TopMetal1, and the block draws nothing on TopMetal2.

The pixel source drives the west edge and the interpolator takes the mask
on the east edge. The motion estimator connects on the north edge and the
register host on the south edge. The 288-bit frame-memory read bus from the
memory controller to the interpolator passes through the block from west to
east, inside a corridor between the SRAM stacks. Protocols and registers
are defined in the Wiarton-LOGO interface specification, and the function
in the Wiarton-LOGO block specification.

The chip takes the ECO 4 layout for its 118.8 MHz product, and the layout
of the 135 MHz speed grade for its faster product (section 15). Its next
mask set takes the low-power layout of the 118.8 MHz product (section 16).
The ECO 4 layout carries the function of functional ECO 4 (Wiarton-LOGO
block specification, section 6, change 1.8), which includes that of
functional ECO 3. It is a new layout of that RTL, built by the release flow
with the release's settings (flow variant eco4, then the release's ECO
stage as variant eco4_eco), with the release's outline, pins, pin order and
SRAM places. ID reads 0x574C4732, and STATUS bit 5 records ignored writes
(Wiarton-LOGO interface specification, sections 2.4 and 3.1). The ECO 1 and
ECO 2 layouts, laid out on the release's routed block, were last built at
release 1.6. The figures of these notes come from the release run of
commit 853215b (``signoff/wiarton_logo_eco4.toml``) and from the project's
own checks and timing reports on the same layout with sign-off's
extraction.

The release flow places spare cells by register density (section 14), and
its clock-tree stage estimates wire capacitance at sign-off's corners and
repairs the nets into the SRAMs with their diodes in place. Each
through-bus stage has a clock branch of its own, the bus's port buffers
stand halfway between pin and flop, and both SRAM stacks stand 70 um from
the die edge. The pins and outline are those of release 1.0. After the
clock tree the layout clocks the SRAMs one tree buffer early (section 10).

Sign-off passed all 30 checks that applied, among them DRC, LVS, timing,
clocks, power, IR drop, the equivalence with ECO 4's patched RTL and the
check that the ports, pins, pin order and outline are the release's. Its
equivalence with the RTL left one of 17,547 compare points
(u_classifier.u_judge.steady) to 20,000 random cycles, and the project's
own equivalence check proved the layout equal to that RTL. The project's
own checks passed too, among them the floorplan check, the clock reports,
the scan simulation of the routed netlist, the four-state simulation of the
RTL and the endpoint comparison. The correlation of the layout flow's
wire-capacitance estimates with extraction (Wiarton-LOGO implementation
flow, section 5) is run on the release layout only. The hand-off views are
built from the ECO 4 layout, and every hand-off check passed on them
(section 13).

2 Clocks
========

The block takes the two clocks listed below. They are asynchronous to each
other, and the block crosses between them internally.

=========  ============  =========  =====  ==========================================
Clock      Frequency     Period     Pin    Source
=========  ============  =========  =====  ==========================================
clk_core   118.8 MHz     8.4175 ns  west   the converter's processing clock, 1,760
                                           clocks per 67.5 kHz 1080p60 line
clk_cfg    27 MHz        37.037 ns  south  the system crystal
=========  ============  =========  =====  ==========================================

Every port other than the register port and the test ports is synchronous
to clk_core. The pixel source, the motion estimator, the memory controller
and the interpolator must therefore clock their side of these ports from
clk_core itself, not from a divided or separately generated clock. The
register host runs on clk_cfg. In test both clocks run at 20 MHz
(section 9).

The port budgets count from the mean clock arrival at the block's
registers, and the chip balances its clock tree to that insertion delay.
The arrivals on the ECO 4 layout, with sign-off's parasitics, are listed
below in ns. The means are sign-off's and the gaps the project's clock
report's, which times the slow and fast corners only.

===========================================  ===============  =============  ===============
Figure                                       slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
===========================================  ===============  =============  ===============
clk_core mean register arrival               1.834            1.165          0.787
clk_cfg mean register arrival                0.835            0.521          0.344
clk_core largest port register gap to mean   0.107            not timed      0.103
clk_cfg largest port register gap to mean    0.031            not timed      0.019
===========================================  ===============  =============  ===============

The clock report puts the clk_core register spread at 0.234 ns at the slow
corner and 0.170 ns at the fast corner, and the clk_cfg spread at 0.060 ns
and 0.030 ns. The largest clk_core gap is that of a register of the motion
estimator's skid buffer (u_classifier.u_skid.tail_data[2]). The gaps lie inside the bounds that the plan sets,
0.5 ns for clk_core and 1.1 ns (3% of the period) for clk_cfg (physical
plan, section 6). Each stage of the through bus has a
clock branch of its own (section 6). Sign-off holds every port register
within its bound of the mean and passed, and the port paths meet their
budgets with the gaps included (section 4). The clock slew at the typical
corner is at most 61.7 ps.

The Liberty views give a clock tree delay for each clock, but it is the
model writer's figure and not the mean register arrival. The chip balances
to the arrivals of this section.

3 Resets
========

The block has one reset for each clock domain. Both are active low, are
asserted asynchronously and are released through two flops of their own
clock inside the block, so they can come from any source. A pulse of any
length is seen by both domains.

==========  =====  ========  ======================================================
Reset       Pin    Domain    Effect of this reset alone
==========  =====  ========  ======================================================
rst_core_n  west   clk_core  clears the pipeline, counters and applied
                             configuration, holds me_ready and mask_valid low,
                             clears the state memories, then reloads the
                             configuration from the registers
rst_cfg_n   south  clk_cfg   returns the registers to their defaults and holds
                             cfg_ack low, while the core keeps its configuration
==========  =====  ========  ======================================================

The resets need no order and either can be asserted alone at any time. At
power-up both are held until both clocks run, because their release needs
clock edges. The block bounds each reset pin's path to its flops to 8.4 ns
and gives it no input delay, so the chip may drive either reset from any
clock domain, or none. In test mode (test_mode at 1) the raw pins reach the
flops and the tester controls them. Shift mode times each raw pin with the
tester budget at the registers of both clocks (section 9).

After rst_core_n is released the block clears its state memories. A pix_sof
is taken when it is sampled at least 512 clk_core clocks (4.3 us) after the
first edge that samples rst_core_n high (two synchronizer clocks and the
510-clock sweep), and an earlier one is ignored with its frame, which is not
counted. Estimator results are dropped and counted until one with first set
arrives for a frame that the block takes from its start.

After rst_cfg_n alone the registers read their defaults while the core keeps
the configuration it had. Software must write the configuration again, or
reset the core as well, to bring the two back into agreement. Counter
registers read 0 until the next snapshot. STATUS bit 4 (core_in_reset) is set
during either reset and while the crossing settles after it (interface
specification, section 3.1).

4 Ports and budgets
===================

The interfaces are listed below with their budgets. The budget is the
outside delay at the block's pins, from the clock edge at the block's
registers, that the block is closed for. The protocols are defined in the
named section of the interface specification, or of these notes.

==================  ===============================  ==========  ========  ===============  ================
Interface           Ports                            Edge        Clock     Outside delay    Protocol
==================  ===============================  ==========  ========  ===============  ================
Pixel input         pix_valid, pix_sof, pix_eol,     west        clk_core  3.4 ns input     interface 2.1
                    pix_cur[19:0], pix_prv[19:0]
Mask                mask_valid, mask_sof, mask_eol,  east        clk_core  3.8 ns output    interface 2.2
                    mask_class[3:0]
Motion estimator    me_valid, me_result[35:0],       north       clk_core  4.2 ns each way  interface 2.3
                    me_ready
Through bus         fmb_in[287:0], fmb_out[287:0]    west, east  clk_core  4.6 ns in,       section 6
                                                                           4.2 ns out
Register port       cfg_req, cfg_we, cfg_addr[7:0],  south       clk_cfg   15 ns each way   interface 2.4, 3
                    cfg_wdata[31:0], cfg_ack,
                    cfg_rdata[31:0]
Test                scan_en, test_mode,              south       both      10 ns in shift   section 9
                    scan_in[15:0], scan_out[15:0]
==================  ===============================  ==========  ========  ===============  ================

The least outside delay is 0 ns on every port, so data at an input must not
change before the clock edge at the block's registers. The block is closed
for a sg13g2_buf_4 driving each input and a 10 fF load on each output. A
weaker driver or a heavier load is taken from the outside budget. The pins
are placed as section 5 gives.

The pixel input and the mask have no back-pressure. Mask pair (p, y) leaves
a fixed L clk_core clocks after input pair (p, y + 4), with L at most 12
(block specification, section 3.7).

The headroom at each interface of the ECO 4 layout is listed below, in ns,
with setup at the slow corner and hold at the fast corner. Each figure is
the least slack of the paths that start at an input of the interface or end
at one of its outputs, timed with sign-off's extraction and constraints.
The interfaces are timed in mode func and the test ports in mode shift.

==================  ======================  ======================  ==============================
Interface           Setup slack, slow       Hold slack, fast        Worst setup path
==================  ======================  ======================  ==============================
Pixel input         1.387                   0.123                   pix_valid to
                                                                    u_pixel_in.px_col[5]
Mask                3.121                   0.253                   u_boundary_filter.mask_eol to
                                                                    mask_eol
Motion estimator    2.031 in, 3.117 out     0.132 in, 0.207 out     me_result[2] to the skid
                                                                    buffer's tail_data[2]
Through bus         2.192 in, 2.720 out     0.112 in, 0.115 out     fmb_in[132] to stage A
Register port       15.687 in, 20.538 out   0.081 in, 0.134 out     cfg_addr[3] to cfg_rdata[4]
Test (shift)        33.173                  0.105                   scan_en to the scan enable of
                                                                    u_through_bus.stage_a[141]
==================  ======================  ======================  ==============================

The block's worst setup path is internal, at 0.817 ns from A_DOUT[51] of
u_line_buffer.u_ram_2 to its capture register (section 10). Its worst hold
path is internal too, at 0.075 ns in both modes from
u_block_stats.read_data[55] to A_DIN[57] of u_block_stats.u_ram. The
worst hold at the interfaces is 0.081 ns, from cfg_wdata[17] in mode func.

5 Pins
======

Pins lie on Metal3 on the west and east edges, with the odd bits of the
through bus on Metal5, and on Metal4 on the north and south edges. Each is a
shape 0.2 um wide along the die boundary and 0.72 um deep. The groups are
listed below with the centre of each pin, measured from the block's
south-west corner.

=====  ====  ===========================================  ======  ======================  ============
Edge   Pins  Ports                                        Layer   Position (um)           Pitch (um)
=====  ====  ===========================================  ======  ======================  ============
West   144   fmb_in even bits, bit 0 at the south end     Metal3  y 513.24 to 616.98      0.42 to 1.26
West   144   fmb_in odd bits                              Metal5  y 513.24 to 616.98      0.42 or 0.84
West   43    pix_valid, pix_sof, pix_eol, pix_cur,        Metal3  y 225.54 to 296.10      1.68
             pix_prv
West   2     clk_core, rst_core_n                         Metal3  y 718.20 and 722.40     4.2
East   144   fmb_out even bits                            Metal3  as fmb_in, bit for bit
East   144   fmb_out odd bits                             Metal5  as fmb_in, bit for bit
East   7     mask_valid, mask_sof, mask_eol, mask_class   Metal3  y 864.36 to 874.44      1.68
North  38    me_valid, me_result, me_ready                Metal4  x 915.84 to 986.88      1.92
South  77    cfg_req, cfg_we, cfg_addr, cfg_wdata,        Metal4  x 896.64 to 1,006.08    1.44
             clk_cfg, rst_cfg_n, cfg_ack, cfg_rdata
South  2     scan_en, test_mode                           Metal4  x 880.80 and 883.20     2.4
South  32    scan_in and scan_out                         Metal4  x 67.20 to 1,835.04     section 9
=====  ====  ===========================================  ======  ======================  ============

The edges carry 333 pins (west), 295 (east), 38 (north) and 111 (south),
777 signal pins in all, besides VDD and VSS (section 8). clk_cfg stands at
x = 957.12 um and rst_cfg_n at x = 958.56 um within the register port. The
pixel pins face the pin channel south of the west SRAM stack, the mask pins
the channel north of the east stack, and clk_core and rst_core_n stand about
100 um above the corridor.

The through-bus pins keep 3 um from the SRAM strips on either side of the
corridor (y 510.02 to 620.20 um), so they lie in a band from y = 513.02 to
617.20 um. The band is used as listed below, on each of the west and east
edges.

======  ========  ===================  ===========================  ===========================================
Layer   Bus bits  Pin centres (um)     Spacing of neighbours (um)   Tracks
======  ========  ===================  ===========================  ===========================================
Metal3  144 even  y 513.24 to 616.98   0.42, 0.84 or 1.26           two of every three 0.42 um tracks
Metal5  144 odd   y 513.24 to 616.98   0.42 or 0.84, and 7.56 at    the tracks at least 0.5 um clear of the
                                       each strap pair              Metal5 strap pairs at y 543.32 and 547.10,
                                                                    and 581.12 and 584.90 um
======  ========  ===================  ===========================  ===========================================

Bit n of fmb_in and bit n of fmb_out stand at the same height on the same
layer, so each wire runs straight along the corridor. The chip must reach
the odd bus bits on Metal5 at the die edge. On the layouts signed off
before run 5 every west and east pin was on Metal3.

6 Through bus
=============

The bus passes fmb_in to fmb_out through exactly two clk_core register
stages, a latency of two clocks, with no logic, reset or enable. The stages
have no reset, so fmb_out is undefined for the first two clocks after
clk_core starts, and a valid flag carried in the bus means something only
from the third. A core reset does not stop the bus. The stage registers are
on the scan chains, so fmb_out carries scan data in test mode, and the
interpolator must ignore the bus there.

Stage A stands at the corridor's west end and stage B at its east end.
Placement holds each stage, with the 288 port buffers on its side, in a
region of the corridor's height that reaches 380 um from its core edge, x
10.08 to 390.08 um for stage A and x 1,512.16 to 1,892.16 um for stage B
(physical plan, section 3.3). Between the regions the bus runs along the
corridor on Metal3 and Metal5. Seven flops of each stage stand in the west
and east margins, beside the ends of the strips, so the flops reach 7.56 um
below and above the corridor's own rows. The placed
stages of the ECO 4 layout are listed below, with the slacks of section 4.

=================================  ===========================  ===========================
Figure                             Stage A, fmb_in              Stage B, fmb_out
=================================  ===========================  ===========================
Flops, x (um)                      288, 10.08 to 389.76         288, 1,512.48 to 1,892.16
Flops, y (um)                      510.30 to 619.92             510.30 to 619.92
Farthest flop from the core edge   379.68 um                    379.68 um
Port buffers, x (um)               288, 10.08 to 194.40         288, 1,700.16 to 1,892.16
Cells between pin and flop         port buffer and 1 or 2       port buffer, and 1 or 2
                                   hold cells                   hold buffers on 60 bits
Wire from pin to flop, median      232 um                       270 um
Wire from pin to flop, longest     500 um (fmb_in[89])          1,104 um (fmb_out[0])
Setup slack, slow                  2.192 ns                     2.720 ns
Hold slack, fast                   0.112 ns                     0.115 ns
=================================  ===========================  ===========================

Each stage is clocked from a branch of its own, which keeps its flops
within 0.102 ns of the clk_core mean at the slow corner (section 2). Every
fmb_in path still carries one or two hold cells, buffers or delay cells,
295 in all, to meet the least outside delay of 0 ns, because the hold
margin of 0.1 ns and the hold uncertainty of 50 ps apply to a port path
that counts from the mean. No cell stands between an fmb_in pin and its
port buffer, and no fmb_in port buffer was made a delay cell. The port
buffers stand about halfway between pin and flop, so the pin-side wires up
to the buffers have medians of 112 um (fmb_in) and 130 um (fmb_out). The
wire figures of a stage B bit include the scan wire that its flop's output
net also carries to the next flop of its chain. Where that flop stands
outside the stage's region, the fmb_out figures are the longest. Of the
1,104 um of fmb_out[0], 913 um lie on the output net of its flop, which
also reaches u_block_stats.read_data[32] in channel E2. The worst setup
path of the bus is fmb_in[132] into stage A.

7 Stream timing
===============

The pixel stream must give the blanking listed below, from the block
specification, sections 2.1 and 2.2. W is the line width in pixels and P the
line period in clk_core clocks, measured from the first pair of line 0 to
the first pair of line 1.

===============================  ===========================================  ===================
Rule                             Least value                                  1080p60 stream
===============================  ===========================================  ===================
Line width W                     64 to 1,920 pixels, a multiple of 16         1,920
Frame height                     32 to 1,080 lines                            1,080
Line period P                    W/2 + 16 clocks (16 clocks of horizontal     1,760 clocks
                                 blanking)
Later lines                      each starts no more than P clocks after      1,760 clocks
                                 the line before it
Next pix_sof                     5P clocks after the start of the frame's     46P (45 blank
                                 last line                                    lines)
Estimator results                all of the frame's results taken up by the   within 45 blank
                                 edge that samples the next pix_sof           lines
===============================  ===========================================  ===================

The chip should keep the line period constant within a frame. For a block
cut by the bottom edge of the frame (the last block row of a 1,080-line
frame holds 8 lines), the estimator must send a SAD over the lines that lie
inside the frame (interface specification, section 2.3). A frame that breaks
these rules is counted in the MALFORMED or SHORT_BLANKING register and
produces no further mask pairs (block specification, section 2.3).

8 Power
=======

The block has one supply, VDD, and its ground, VSS, at 1.20 V (1.08 V at
the slow corner and 1.32 V at the fast one). The SRAMs' array supply is
joined to VDD inside the block.

The supply pins are the block's TopMetal1 straps, 4 um wide, which run
vertically from about 11 to 1,119 um above the block's south edge. Their
positions are listed below, as the x of each strap's centre from the
block's west edge.

=====  ======  ===================  ==============================================
Net    Straps  x (um)               Extent
=====  ======  ===================  ==============================================
VDD    32      30.08 + 60 n         full height, n = 0 to 31
VSS    31      38.08 + 60 n         full height, n = 0 to 30
=====  ======  ===================  ==============================================

The further VSS strap that release 1.0 had in the east margin, at
x = 1,871.24 um beside the east strips, is not part of this layout.

The chip must run horizontal VDD and VSS straps on TopMetal2 across the
whole block, no more than 100 um apart for each net, with TopVia2 at every
crossing with a TopMetal1 strap of the same net. This gives each TopMetal1
strap a source every 100 um along it, which is the pitch that the block's
IR-drop sign-off assumes. The sign-off check took the VDD straps at
50 + 100 n um and the VSS straps at 100 + 100 n um above the south edge,
which gives 352 VDD and 341 VSS crossings. The straps may be placed at any
height.

Sign-off measured the block's static drop from those crossings as listed
below, at the typical corner.

=====  =======  =========  ==================================================
Rail   Drop     Of supply  Worst node
=====  =======  =========  ==================================================
VDD    1.00 mV  0.083%     rebuffer8538, at (317.35, 302.68) um
VSS    1.41 mV  0.118%     rebuffer8575, at (324.30, 298.93) um
=====  =======  =========  ==================================================

The specification limits the static drop to 2.5% per rail, 30 mV at
1.20 V. In the chip the drop inside the block adds to the drop of the
chip's network up to the crossings, so the two share that limit. The block
claims 3 mV (0.25%) per rail, from the TopVia2 crossings down to its cells,
which is more than twice its measured drop. The chip has the other 27 mV
(2.25%) per rail, from its supply pads to the TopVia2 crossings. Note that
the block's own sign-off still judges its drop against the whole 2.5%, so a
later layout whose drop exceeds 3 mV passes sign-off and must be reported
to the chip. The block's figure holds only for the strap pattern above. A
TopMetal2 pitch wider than 100 um, or a crossing without TopVia2, voids it.

The power at the testbench's sustained workload, at the typical corner, is
listed below. The total is sign-off's, and the parts are its per-instance
power summed by class (``make power-breakdown``).

============================  ========
Part                          Power
============================  ========
SRAMs                         19.85 mW
Clock tree                    6.06 mW
Registers                     17.00 mW
Logic                         9.90 mW
Total                         52.80 mW
============================  ========

The clock tree counts the clock buffers, and the logic every other cell,
clock gates, repair, hold and port buffers among them. Leakage is 0.01 mW
of the total. The activity comes from a run without cell delays, so glitch
power is left out.

9 Test
======

Every flop of the block is a scan flop, 4,982 on the chains of the ECO 4
layout, and 53 unused spare flops stand off the chains with their clock
tied low (section 14). The flops are stitched into 16 chains, each within
one clock domain, with lengths balanced within a domain and none ending on
a synchronizer's first stage. The chains are listed below, with pin
positions from the block's west edge.

==========  ========  =====  ==================  ===========================
Chains      Clock     Pins   x (um)              Length (flops)
==========  ========  =====  ==================  ===========================
0 to 13     clk_core  south  67.20 + 135.84 n    342
14          clk_cfg   south  888.96              97
15          clk_cfg   south  1,011.84            97
==========  ========  =====  ==================  ===========================

The x given is that of the scan_in pin, and the scan_out pin of a chain
stands 1.92 um east of it. test_mode is static. It is 0 in functional use
and 1 throughout test, when it passes the raw reset pins to the flops.
scan_en is 1 while shifting and 0 in capture, and is timed in shift mode
with the 10 ns tester budget, like scan_in and scan_out. Both clocks shift
at 20 MHz (50 ns), so the chip must deliver clk_cfg from the tester at that
rate too. One load of the longest chain (342 flops) then takes 17 us. In
mode shift sign-off left 5.972 ns of setup slack at the slow corner and
0.075 ns of hold slack at the fast corner.

Shift mode gives scan_en, test_mode and both reset pins the tester budget
on both clocks, so the scan enables and clock-gate test enables of the
clk_cfg registers and the removal of each raw reset at the other domain's
registers are timed as well. The least slacks at these endpoints, from
sign-off's timing of mode shift at the fast corner, are listed below.

=======================================  ==========  ==========
Endpoints (pins)                         Check       Slack (ns)
=======================================  ==========  ==========
Scan enables of chains 14 and 15 (194)   hold        0.455
Test enables of clk_cfg clock gates (6)  hold        0.594
rst_core_n at clk_cfg registers (7)      removal     0.559
rst_cfg_n at clk_core registers (9)      removal     0.249
=======================================  ==========  ==========

The SRAM enables are forced off while scan_en is high, so shifting never
writes the memories, although capture cycles can. The macros' BIST ports
are tied inactive inside the block, so the chip has no BIST access to them.
Shifting was simulated through every chain of the routed netlist of the
ECO 4 layout, each pattern returning after exactly its chain's length.
Capture, the switch of scan_en at speed and the SRAM enables during shift
were not simulated. The switch of scan_en is timed by sign-off in mode
shift, which passed.

10 SRAM clocking
================

The SRAMs share clk_core's tree with the registers. The tree balances each
pair of SRAM clock pins with buffers that drive nothing else, and after the
tree the layout takes out the buffer ahead of each of the four SRAM clock
nets, so that every SRAM is clocked one tree buffer early, which the read
path gains. Their clock arrivals were measured by the project's own clock
report on the routed ECO 4 layout with sign-off's parasitics. The offsets
are listed below, in ns. An offset is the SRAM's A_CLK arrival less
the mean arrival of its capture registers, or less the mean, the latest and
the earliest arrival of the registers that drive its inputs, so a negative
offset means that the SRAM is clocked earlier.

===============================  ================  ================  ============================
SRAM                             A_CLK arrival,    To capture mean,  To drivers: mean, latest,
                                 slow and fast     slow and fast     earliest (slow)
===============================  ================  ================  ============================
u_block_stats.u_ram.u_macro      1.618, 0.697      -0.251, -0.104    -0.251, -0.322, -0.160
u_line_buffer.u_ram_0.u_macro    1.716, 0.787      -0.234, -0.103    -0.147, -0.188, -0.086
u_line_buffer.u_ram_1.u_macro    1.716, 0.787      -0.164, -0.037    -0.147, -0.188, -0.086
u_line_buffer.u_ram_2.u_macro    1.705, 0.775      -0.178, -0.051    -0.158, -0.199, -0.097
u_line_buffer.u_ram_3.u_macro    1.705, 0.775      -0.183, -0.052    -0.158, -0.199, -0.097
u_line_buffer.u_ram_4.u_macro    1.618, 0.697      -0.276, -0.115    -0.245, -0.286, -0.184
u_state_store.u_ram_0.u_macro    1.618, 0.684      -0.213, -0.091    -0.255, -0.302, -0.160
u_state_store.u_ram_1.u_macro    1.618, 0.684      -0.202, -0.086    -0.255, -0.302, -0.160
===============================  ================  ================  ============================

The A_CLK arrivals range from 1.618 to 1.716 ns at the slow corner and from
0.684 to 0.787 ns at the fast corner. The physical plan allows an SRAM up
to 0.5 ns before the mean of its capture registers and at most 0.10 ns
after it (physical plan, section 6). Every SRAM is clocked 164 to 276 ps
before that mean at the slow corner and 37 to 115 ps before it at the fast
corner. The SRAMs are clocked up to 322 ps before the latest register that
drives them, which is taken off the setup margin at their inputs. At the
slow corner every SRAM is clocked before its earliest driving register as
well, by at least 86 ps. At the fast corner u_line_buffer.u_ram_0 to
u_ram_3 are clocked 13 to 25 ps after their earliest driving register, and
the other SRAMs at least 55 ps before it.

The slacks of the SRAM paths of the ECO 4 layout are listed below, timed
with sign-off's extraction and constraints in mode func.

===============================  ===========  ===================================================
Path                             Slack (ns)   Worst endpoint
===============================  ===========  ===================================================
Read, setup, slow                0.817        u_line_buffer.capture_2[51], from u_ram_2's A_DOUT[51]
SRAM inputs, setup, slow         2.024        A_WEN of u_line_buffer.u_ram_4
SRAM inputs, hold, fast          0.075        A_DIN[57] of u_block_stats.u_ram
Read, hold, fast                 2.153        u_line_buffer.capture_4[7]
===============================  ===========  ===================================================

The SRAM's fast Liberty is characterized at -55 C while the standard cells'
fast corner is at -40 C, so the fast-corner SRAM figures are estimates.

11 Keep-outs above the block
============================

The hand-off LEF blocks every layer that the block uses, Metal1 to
TopMetal1, over the whole outline, pins aside, so the chip routes nothing
across the block below TopMetal2. The chip reaches the signal pins only at
the die edge, on Metal3 on the west and east edges, on Metal5 for the odd
through-bus bits, and on Metal4 on the north and south edges.

TopMetal2 is free for the chip. The block draws no signal or supply wire
above TopMetal1, which sign-off's routing check confirmed on the ECO 4
layout. Over the block TopMetal2 carries the chip's VDD and VSS straps of
section 8, and no chip signal may cross the block on it, because the
block's parasitics and its timing at sign-off hold no wire above TopMetal1.

The signal pins of the LEF carry the antenna figures of the block's own
wiring, gates and diodes, for the chip's router. The block holds 2,765
antenna diodes, 2,756 of them at SRAM pins (2,264 at inputs and 492 at
outputs). The seal ring, the pad ring and metal fill are the chip's. The
block carries no metal fill, and its density was not checked at sign-off.

12 Timing the block at the chip
===============================

The chip can time the block flat, from its netlist and parasitics, or as a
cell, from its Liberty views. The files are those of section 13.

12.1 Flat timing
----------------

For flat timing the chip reads the physical netlist
``wiarton_logo_physical.v`` with the SPEF of each corner
(``wiarton_logo_CORNER.spef``) and the resolved SDC of each mode
(``wiarton_logo_func.sdc``, ``wiarton_logo_shift.sdc``). The SPEF names the
antenna diodes, so it reads onto the physical netlist and not onto the
logical one.

The SPEF files are sign-off's own extraction, copied unchanged, so that the
chip's timing rests on the parasitics that the block was signed off with.
They hold one extraction, and the corner is set by the capacitance unit in
their header, which a reader must honour. The corners are listed below.

=================  ==========================  ==================  ============
Corner             Standard cells              SRAM                SPEF C_UNIT
=================  ==========================  ==================  ============
slow_1p08V_125C    sg13g2_stdcell, slow        slow_1p08V_125C     1.12 pF
typ_1p20V_25C      sg13g2_stdcell, typical     typ_1p20V_25C       1 pF
fast_1p32V_m40C    sg13g2_stdcell, fast        fast_1p32V_m55C     0.88 pF
=================  ==========================  ==================  ============

The committed constraints take their port delays from the sign-off
command's procedure at_mean_arrival. The resolved SDC files are these
constraints read on the routed block at the slow corner and written back by
the timer, with each port delay set against the clock pin of the register
whose arrival lies nearest the mean and with the clocks propagated. A tool
at the chip reads them without that procedure. They name pins inside the
block, so they serve flat timing only.

12.2 Liberty views
------------------

The block has a Liberty view for each mode and corner,
``wiarton_logo_MODE_CORNER.lib`` for modes func and shift at the three
corners of section 12.1, six in all. Each view is made in a session of its
own, with only its corner's cell and SRAM views and its corner's SPEF
loaded, from the mode's constraints without set_driving_cell, which would
count the clock port's driver into every arc. The func views hold scan_en
and test_mode at 0. The shift views hold test_mode at 1 and carry the arcs
of scan_en and of the resets in shift. A top that reads a view uses its own
constraints at the block's pins.

The hand-off checks time every data port of each view, placed in a wrapper,
against flat timing of the physical netlist with sign-off's SPEF at the
view's corner, with the mode's case analysis, loads and port exceptions, no
derate and propagated clocks. A port may differ by 0.05 ns and the median
over all ports by 0.01 ns.

12.3 Derates
------------

The Liberty views carry no derate for on-chip variation. Each view is
written from its mode's constraints without the block's 5% early and late
derates, so its arcs are the nominal delays of the routed block at that
corner with sign-off's parasitics. The chip applies its own on-chip
variation derate once, to the block's arcs as to its own paths. The
resolved SDC files keep the block's derates, because they repeat the
block's own sign-off on the netlist and SPEF. A chip that times the block
flat replaces them with its own.

12.4 Limits
-----------

The model writer leaves out exceptions that name an end point (-to or
-through), which here are the bounds between clk_core and clk_cfg. A port
path under such a bound is then timed as an ordinary path, so a view can be
tighter than the block. The hand-off timing check sets every path between
the two clocks false in both of its sessions and therefore does not compare
those paths. Each view's minimum period of a clock includes the mode's
clock uncertainty. The fast views combine the cells at -40 C with the SRAM
at -55 C (section 10).

13 Hand-off views
=================

``make handoff`` writes every view afresh in ``build/handoff/``, from the
ECO 4 layout as its sign-off run judged it. The views are listed below.
None of them is committed.

==================  ================================  ======================================================
View                File in build/handoff/            Made from
==================  ================================  ======================================================
GDS                 wiarton_logo.gds                  copy of the judged 6_final.gds, with the standard
                                                      cells and the eight SRAMs
LEF                 wiarton_logo.lef                  abstract of the judged DEF, with the outline, the
                                                      signal pins and their antenna figures, VDD and VSS on
                                                      TopMetal1, and Metal1 to TopMetal1 blocked over the
                                                      whole outline
Logical netlist     wiarton_logo.v                    the judged DEF without fill and diodes, the SRAMs as
                                                      instances and the scan chains stitched
Physical netlist    wiarton_logo_physical.v           every placed cell of the judged DEF
Spare cells         wiarton_logo_spares.txt           every spare of the judged DEF with its cell, place,
                                                      orientation and free pins (section 14)
Liberty             wiarton_logo_MODE_CORNER.lib      section 12.2, six views
SPEF                wiarton_logo_CORNER.spef          copy of sign-off's extraction at that corner
SDC                 wiarton_logo_func.sdc,            the mode's constraints resolved on the routed block
                    wiarton_logo_shift.sdc            (section 12.1)
==================  ================================  ======================================================

Every view is written from the DEF and GDS whose SHA-256 the last sign-off
report records, and from the constraints that it records. The target stops
before any view is written when the report's verdict is not PASS or when
one of those files differs from the judged one. The checks compare the
DEF, the GDS copy and both SDC files with the same digests again, so the
views are never checked against a layout that changed after they were
written. ``make handoff`` fails if any check fails or if a check session
prints a warning.

13.1 Checks
-----------

The checks of the hand-off views on the ECO 4 layout of the release run of
commit 853215b are listed below.

================  ========================================  =============================================
Check             Passes when                               Result on the ECO 4 layout
================  ========================================  =============================================
Sources           DEF, GDS, func.sdc and shift.sdc equal    equal, verdict PASS
                  the inputs of a passing sign-off run
LEF               read by OpenROAD, size equal to the       1,902.24 x 1,128.88 um, 779 pins on their
                  DEF's die, every pin of the DEF with the  edges, antenna figures of 763 signal pins
                  same direction, each signal pin on the    equal to the DEF's (1,101 partial metal
                  edge of its interface on Metal3, Metal4   areas)
                  or Metal5, VDD and VSS on TopMetal1
                  only, antenna figures equal to the
                  routed DEF's
Logical netlist   linked with the kit's cells and the       27,428 cells, the DEF's 56,606 less its
                  SRAM, with every cell of the DEF but      29,178 fill cells and diodes
                  fill and diodes
Physical netlist  linked, with every cell of the DEF        56,606 cells, equal for each of the 60 cell
                                                            types
Liberty           every port of the netlist as a pin of     777 pins in each of the six views, clock
                  the same direction, the voltage and       tree delay 0.721, 0.456 and 0.311 ns from
                  temperature of its corner, a clock tree   slow to fast in both modes
                  delay that falls from slow to fast
Liberty against   every data port within 0.05 ns of flat    setup within 0.0036 ns and hold within
flat timing       timing, median within 0.01 ns             0.0087 ns at every port, medians within
                                                            0.0004 ns
SPEF              each file read on the physical netlist    974 drivers without a load and without
                  under its own name, every driver with a   parasitics in each file
                  load annotated
SDC               each read on the physical netlist with    func setup 0.817 ns and hold 0.205 ns,
                  the slow SPEF, with no warning            shift setup 5.972 ns and hold 0.205 ns
================  ========================================  =============================================

Among the drivers without a load are the open outputs of the unused spare
cells, cfg_wdata[31:18], which are never stored, and A_DOUT[63:60] of the
five line-buffer SRAMs. The drivers were counted, not listed one by one.
The pins cfg_wdata[31:18] join no gate and no diode, so they carry no
antenna figure. The ECO 4 layout's DEF holds 56,606 cells of 60 types,
26,413 of them fill and 2,765 diodes, so its physical netlist is to hold
56,606 cells and its logical netlist 27,428, of which 1,007 are spare and
tie cells. The spare-cell list holds the 742 spares, all of them unused.

13.2 Faults
-----------

Each check was seen to fail once, on a copy of the views or of the
sign-off report with one fault (Hand-off views, section 3). The faults are
listed below.

================  ===================================================================================
Check             Faults that it caught
================  ===================================================================================
Sources           report verdict FAIL, the recorded digest of the DEF, the GDS or func.sdc changed,
                  the layout read without its recorded name, the DEF changed after the views were
                  written
LEF               pin cfg_ack moved 5 um off the south edge, every antenna statement taken out, one
                  partial metal area changed
Netlists          one diode taken out of the physical netlist, one left in the logical netlist, one
                  cell renamed to a name that the kit lacks
Liberty           pin mask_eol renamed in the slow func view
Liberty against   the slow or the fast func view written with the 5% derates, the slow func view
flat timing       renamed as the slow shift view
SPEF              the net of cfg_addr[0] taken out of the typical file
SDC               port cfg_req misspelt in func
================  ===================================================================================

13.3 Not checked
----------------

The GDS copy is compared with the judged GDS by digest only. The LEF's
obstructions, side areas, cut areas and maximum ratios are not checked.
Neither netlist carries supply connections.

14 Spare cells
==============

The ECO 4 layout holds 53 groups of spare cells for fixes drawn in metal
alone. Each group holds two sg13g2_inv_1, two sg13g2_nand2_1,
two sg13g2_nor2_1, two sg13g2_and2_1, one sg13g2_or2_1, one sg13g2_a21oi_1,
one sg13g2_o21ai_1, two sg13g2_mux2_1 and one sg13g2_sdfrbpq_1 (a scan flop
with reset), with five sg13g2_tielo that tie every input low. Outputs are
open. A spare flop has its clock tied low, so it is no clock sink, and it
is on no scan chain until a fix joins it to one.

The groups follow the register density of each region, one for every 100
registers, and every register lies within 200 um of a group (185.8 um at
most at placement). The statistics region has one group more than its
count, on a register 206.2 um from its other groups. The regions and their
groups are listed below, each group counted where the mean of its cells
stands. A group's instances are named ``spare_REGION_N_KIND_K`` and its
tie cells ``spare_REGION_N_tie_K``.

===========================  ======  ===================================================
Region                       Groups  Where the groups stand
===========================  ======  ===================================================
configuration                9       channel W2 (3), channel E2 (3), middle column (3)
classifier                   5       channel E1 (1), channel E2 (1), middle column (2),
                                     east margin (1)
filter                       16      channel W1 (2), channel E1 (5), channel W2 (1),
                                     middle column (4), west margin (1), east margin (3)
window                       12      channel W1 (4), channel W2 (3), channel E2 (1),
                                     middle column (3), west margin (1)
statistics                   5       channel W2 (1), channel E2 (2), middle column (1),
                                     west margin (1)
stage_a                      3       corridor (2), west margin (1)
stage_b                      3       corridor (1), east margin (2)
===========================  ======  ===================================================

``wiarton_logo_spares.txt`` of the hand-off views lists every spare of the
judged layout with its cell, lower-left corner in um, orientation and free
pins, those still tied or open. No spare of the ECO 4 layout is used, so
every pin of the list is free. A fix that uses a spare flop connects its
clock to a leaf of its clock tree with room under the fanout limit of 8 and
its reset, and joins it to a scan chain of its clock.

15 Speed grade 135 MHz
======================

The block comes in two products, which the chip takes as listed below.
Both have the pins, outline, pin order, SRAM places and supply straps of
the release, so one footprint and one top-level floorplan serve both.

==============================  ====================================  ====================================
Item                            Release product (118.8 MHz)           Speed grade (135 MHz)
==============================  ====================================  ====================================
Layout                          ECO 4, by the release flow            its own, from ECO 4's RTL
                                (flow variant eco4)                   (flow variant grade135)
Sign-off configuration          ``signoff/wiarton_logo_eco4.toml``    ``signoff/wiarton_logo_grade135.toml``
clk_core in mode func           8.4175 ns                             7.4074 ns
Crossing bound                  8.4 ns                                7.4 ns
Function                        ID 0x574C4732, STATUS write_ignored   the same
Hand-off views                  ``make handoff``,                     ``make handoff-grade135``,
                                build/handoff/                        build/handoff-grade135/
==============================  ====================================  ====================================

The grade's views are built as those of section 13, from the grade's layout
as its passing sign-off run judged it, and are checked the same way. Its
Liberty views carry the grade's period in their constraints, so a chip that
takes the grade must time it with its own views, never with the release's.
The grade's figures below are those of its layout of ECO 4's RTL in the
release run of commit 853215b (``signoff/wiarton_logo_grade135.toml``). Its
clk_core tree is balanced to a register mean of 1.769 ns at the slow
corner, against 1.834 ns in the release product (section 2). Each SRAM is
clocked before its capture registers by a buffer of its own (Wiarton-LOGO
physical plan, section 11.4), which the chip sees only as the block's
insertion delay.

The grade's spare flops are clock sinks with their data held in reset
(physical plan, section 10.4), so a metal-only fix on the grade's masks
takes a register's clock from its leaf, as listed in
``wiarton_logo_spares.txt`` of the grade's views.

The grade draws more power at its higher clock. At the testbench's
workload at 135 MHz sign-off measured 61.3 mW, against 52.8 mW for the
release product at 118.8 MHz, and 1.65 mV (0.138%) of static drop on the
worse rail, against 1.41 mV.

16 Low-power layout
===================

The chip's next mask set takes the low-power layout of the 118.8 MHz
product in place of the ECO 4 layout. Its function, pins and pin order are
those of the ECO 4 layout, and it stands in the next mask set's smaller
outline (section 16.1). What the chip sees differently is listed below. The
low-power figures are those of its layout of ECO 4's RTL in the release run
of commit 853215b (``signoff/wiarton_logo_lp.toml``).

==============================  ====================================  ====================================
Item                            ECO 4 layout                          Low-power layout
==============================  ====================================  ====================================
Layout                          ECO 4, by the release flow            its own, from ECO 4's RTL with
                                (flow variant eco4)                   ``eco/lp.patch`` (variant lp_eco)
Sign-off configuration          ``signoff/wiarton_logo_eco4.toml``    ``signoff/wiarton_logo_lp.toml``
Outline                         1,902.24 x 1,128.88 um                1,902.24 x 1,072.18 um
Power on the workload           52.8 mW                               48.1 mW (budget 47.8 mW, missed)
clk_core register mean, slow    1.834 ns                              2.211 ns
Widest clk_core port register   0.108 ns (after the mean, a skid      0.309 ns (before the mean, through-
gap to the mean, slow           buffer register)                      bus stage A)
Static drop, worse rail         1.41 mV (0.118%)                      1.07 mV (0.089%)
Hand-off views                  ``make handoff``, build/handoff/      ``make handoff-lp``, build/handoff-lp/
==============================  ====================================  ====================================

The clk_core tree is later, because its leaves are smaller cells (Wiarton-LOGO
physical plan, section 12.3). The port budgets count from the register mean
as before, so the chip sees the later tree only as the block's insertion
delay in the Liberty views, which must come from this layout's views and
not the ECO 4 layout's. Stage A of the through bus is clocked before the
register mean at the slow corner, within the port skew limit of 0.5 ns,
so that most bus inputs need no hold delay in the block (72 of the 288
still carry a hold cell). The
chip's driver of ``fmb_in`` has to hold its data 0 ns after the register
mean, as before.

In functional mode each flop's scan data stands still behind an AND with
``scan_en``, except on the through bus. The chains, their order, their
lengths and the scan ports are as the flow stitched them, and a tester
shifts them as before. The layout has 53 spare groups of the release's
kinds, placed by the release's rules on its own registers and listed in
``wiarton_logo_spares.txt`` of its views, with their flops' clocks tied,
so a metal-only fix on these masks taps a register's clock above the
leaves, as ECO 2 did.

16.1 Outline, pins and grid of the next mask set
------------------------------------------------

The low-power layout keeps the released width and is 56.7 um shorter, so
the chip's floorplan gives it the slot below. The SRAM stacks keep their
x places, and the inner strips of each stack stand back to back 2.0 um
apart, so the through-bus corridor of the released outline is gone.

==========================  ==========================================
Item                        Next mask set
==========================  ==========================================
Die                         1,902.24 x 1,072.18 um (2,039,544 um2)
Core                        (10.08, 11.34) to (1,892.16, 1,062.18) um
Rows                        278 of 3.78 um
SRAM strips, y (um)         11.34, 344.42, 537.76 and 870.84, both
                            stacks, orientations as released
Pins                        333 west, 295 east, 38 north, 111 south,
                            each on its released edge and in its order
fmb_in and fmb_out          bits 0 to 143 at y = 205.7 to 341.7 um,
                            bits 144 to 287 at y = 732.8 to 867.9 um,
                            bit n of both at the same height
clk_core, rst_core_n        west edge, y = 635.4 and 639.6 um
TopMetal1 straps            as released, x = 30.08 + 60 n um (VDD) and
                            8 um east of the first 31 (VSS), from about
                            y = 11 to 1,062 um
==========================  ==========================================

The north and south pins keep their x places. On the west and east edges
only the heights change: the bus pins moved from the corridor into the
heights of the two pin channels, and the pixel and mask pins keep the
middle of their channels. The chip's TopMetal2 straps feed the TopMetal1
straps every 100 um as before, which gives the shorter die 352 VDD and 310
VSS feed points. The chip's driver of ``fmb_in`` and receiver of
``fmb_out`` see the same budgets as before, and the block's insertion delay
is this layout's (register mean 2.211 ns at the slow corner, from its own
Liberty views). The hand-off LEF of ``make handoff-lp`` carries this
outline and these pins.
