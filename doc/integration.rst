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
(Wiarton-LOGO physical plan, section 2). Signals are routed on Metal2 to
Metal5, the supplies use Metal1, Metal5 and TopMetal1, and the block draws
nothing on TopMetal2.

The pixel source drives the west edge and the interpolator takes the mask
on the east edge. The motion estimator connects on the north edge and the
register host on the south edge. The 288-bit frame-memory read bus from the
memory controller to the interpolator passes through the block from west to
east. Protocols and registers are defined in the Wiarton-LOGO interface
specification, and the function in the Wiarton-LOGO block specification.

Figures are those of the routed block of the final flow and of its
sign-off run (run 3 of the Sign-off runs of 2026-12-20).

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
register host runs on clk_cfg.

The port budgets count from the mean clock arrival at the block's
registers. The chip balances its clock tree to the block's insertion delay,
which sign-off measured as a mean of 1.839 ns at the slow corner for
clk_core on the routed block. The block's Liberty views are to state it, but
they have not been built yet (section 9). In test both clocks run at 20 MHz
(section 8).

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
flops and the tester controls them.

After rst_core_n is released the block clears its state memories in 510
clk_core clocks (4.3 us). A frame whose pix_sof arrives before that is
ignored and not counted. Estimator results are dropped and counted until one
with first set arrives for a frame that the block takes from its start.

After rst_cfg_n alone the registers read their defaults while the core keeps
the configuration it had. Software must write the configuration again, or
reset the core as well, to bring the two back into agreement. Counter
registers read 0 until the next snapshot. STATUS bit 4 (core_in_reset) shows
when the core or its crossing is in reset or settling (interface
specification, sections 3 and 4.2).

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
Through bus         fmb_in[287:0], fmb_out[287:0]    west, east  clk_core  4.6 ns in,       section 5
                                                                           4.2 ns out
Register port       cfg_req, cfg_we, cfg_addr[7:0],  south       clk_cfg   15 ns each way   interface 2.4, 3
                    cfg_wdata[31:0], cfg_ack,
                    cfg_rdata[31:0]
Test                scan_en, test_mode,              south       both      10 ns in shift   section 8
                    scan_in[15:0], scan_out[15:0]
==================  ===============================  ==========  ========  ===============  ================

The least outside delay is 0 ns on every port, so data at an input must not
change before the clock edge at the block's registers. The block is closed
for a sg13g2_buf_4 driving each input and a 10 fF load on each output. A
weaker driver or a heavier load is taken from the outside budget. Pin
positions are given in the physical plan, section 4.

The pixel input and the mask have no back-pressure. Mask pair (p, y) leaves
a fixed L clk_core clocks after input pair (p, y + 4), with L at most 12
(block specification, section 3.7).

5 Through bus
=============

The bus passes fmb_in to fmb_out through exactly two clk_core register
stages, a latency of two clocks, with no logic, reset or enable. The two
stages are placed by timing inside the block, not at its edges, and the
port budgets of section 4 hold at the pins. Bit n enters and leaves at the
same height on both edges. The 288 pins of each edge lie from 414.96 to
715.26 um above the block's south edge, centred at 565.11 um, with bit 0 at
the south end. Neighbouring pins stand 0.84 or 1.26 um apart, two or three
Metal3 tracks.

The stages have no reset, so fmb_out is undefined for the first two clocks
after clk_core starts, and a valid flag carried in the bus means something
only from the third. A core reset does not stop the bus. The stage
registers are on the scan chains, so fmb_out carries scan data in test mode,
and the interpolator must ignore the bus there.

6 Stream timing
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
Estimator results                all of the frame's results delivered by      within 45 blank
                                 the next pix_sof                             lines
===============================  ===========================================  ===================

The chip should keep the line period constant within a frame. For a block
cut by the bottom edge of the frame (the last block row of a 1,080-line
frame holds 8 lines), the estimator must send a SAD over the lines that lie
inside the frame (interface specification, section 2.3). A frame that breaks
these rules is counted in the MALFORMED or SHORT_BLANKING register and
produces no further mask pairs (block specification, section 2.3).

7 Power
=======

The block has one supply, VDD, and its ground, VSS, at 1.20 V (1.08 V at
the slow corner and 1.32 V at the fast one). The SRAMs' array supply is
joined to VDD inside the block. Sign-off measured 51.43 mW at the
sustained workload, at the typical corner.

The supply pins are the block's TopMetal1 straps, 4 um wide, which run
vertically from about 11 to 1,119 um above the block's south edge. Their
positions are listed below, as the x of each strap's centre from the
block's west edge. TopMetal2 belongs to the chip and is empty over the
block.

=====  ======  ===================  ==============================================
Net    Straps  x (um)               Extent
=====  ======  ===================  ==============================================
VDD    32      30.08 + 60 n         full height, n = 0 to 31
VSS    31      38.08 + 60 n         full height, n = 0 to 30
VSS    1       1,871.24             four pieces beside the east strips, y 10.7 to
                                    208.5, 313.1 to 526.1, 608.0 to 813.3 and
                                    917.9 to 1,119.1
=====  ======  ===================  ==============================================

The chip must run horizontal VDD and VSS straps on TopMetal2 across the
whole block, no more than 100 um apart for each net, with TopVia2 at every
crossing with a TopMetal1 strap of the same net. This gives each TopMetal1
strap a source every 100 um along it, which is the pitch that the block's
IR-drop sign-off assumes. The sign-off check took the VDD straps at
50 + 100 n um and the VSS straps at 100 + 100 n um above the south edge,
which gives 352 VDD and 349 VSS crossings. The straps may be placed at any
height, but a wider pitch raises the block's drop.

The block is signed off at a static drop of 2.5% per rail (30 mV at
1.20 V), measured from those crossings. That is the block's share of the
budget only if the chip adds nothing. The chip's own drop up to the
crossings adds to the block's, so the chip must account for its drop and
the block's measured drop together against its own limit. Sign-off
measured the block's own drop at 0.660 mV (physical plan, section 5.2).

8 Test
======

Every flop of the block is a scan flop, 4,926 in all. The flops are
stitched into 16 chains, each within one clock domain, with lengths balanced
within a domain and none ending on a synchronizer's first stage. The chains
of the routed block are listed below, with pin positions from the block's
west edge.

==========  ========  =====  ==================  ===========================
Chains      Clock     Pins   x (um)              Length (flops)
==========  ========  =====  ==================  ===========================
0 to 13     clk_core  south  67.20 + 135.84 n    339 (chain 0), 338 (others)
14          clk_cfg   south  888.96              97
15          clk_cfg   south  1,011.84            96
==========  ========  =====  ==================  ===========================

test_mode is static. It is 0 in functional use and 1 throughout test, when
it passes the raw reset pins to the flops. scan_en is 1 while shifting and
0 in capture, and is timed in shift mode with the 10 ns tester budget, like
scan_in and scan_out. Both clocks shift at 20 MHz (50 ns), so the chip must
deliver clk_cfg from the tester at that rate too. One load of the longest
chain (339 flops) then takes 17 us. The scan_out pin of a chain stands
1.92 um east of its scan_in pin.

The SRAM enables are forced off while scan_en is high, so shifting never
writes the memories, although capture cycles can. The macros' BIST ports
are tied inactive inside the block, so the chip has no BIST access to them.
Shifting was simulated through every chain of the routed netlist, each
pattern returning after exactly its chain's length. Capture, the switch of
scan_en at speed and the SRAM enables during shift were not simulated. The
switch of scan_en is timed by sign-off in mode shift, which passed.

9 Hand-off views
================

The views are listed below with where ``make signoff`` writes them, below
``build/``. The layout views come from the ECO's variant of the routed
block, which is what sign-off judges. None of them is committed. ``make
handoff`` gathers them, with the LEF, Liberty and resolved SDC views, in
``build/handoff/`` (section 10).

=========  ==================================================  ====================================
View       Contents                                            Written to
=========  ==================================================  ====================================
GDS        merged layout with the standard cells and the       flow/orfs/results/ihp-sg13g2/
           eight SRAMs                                         wiarton_logo/eco/6_final.gds
DEF        routed layout with pins and supply straps           same folder, 6_final.def
Netlist    final Verilog with the SRAMs as instances and the   same folder, 6_final.v
           scan chains stitched
SPEF       sign-off's extraction at max, nominal and min RC    signoff/wiarton_logo/parasitics/,
           (corners slow_1p08V_125C, typ_1p20V_25C and         one file per corner
           fast_1p32V_m40C)
LEF        outline, signal pins on Metal3 and Metal4, VDD      handoff/wiarton_logo.lef
           and VSS on TopMetal1, obstructions on Metal1 to
           TopMetal1
Liberty    timing view of the block for each of the three      handoff/, one file per corner
           corners, from constraints without driving cells
=========  ==================================================  ====================================

The constraints of modes func and shift are the committed constraints/func.sdc
and constraints/shift.sdc. Their port delays count from the mean register
arrival through the sign-off command's SDC procedure at_mean_arrival, so
the hand-off carries copies resolved by the timer (section 10), which a
tool at the chip reads without it. The 6_final.sdc beside the
layout is the flow's own constraint set, with scan_en and test_mode left
free, and is not a hand-off view.

For flat timing at the chip, the netlist and SPEF are read with the block's
SDC. Note that the SRAM's fast Liberty is characterized at -55 C while the
standard cells' fast corner is at -40 C, so the fast view combines the two.

10 Views built by make handoff
==============================

``make handoff`` builds every hand-off view of the block, LEF and Liberty
included, in ``build/handoff/``. It first runs ``make flow-eco`` and then
writes each view afresh from the ECO variant of the routed block, which is
the layout that sign-off judged. The views are never committed.

The views and how each is made are listed below.

==========  ====================================  ==================================================
View        File in build/handoff/                Made by
==========  ====================================  ==================================================
GDS         wiarton_logo.gds                      copy of the variant's merged 6_final.gds
LEF         wiarton_logo.lef                      abstract of the routed block, with its pins and
                                                  every layer that it uses (Metal1 to TopMetal1)
                                                  blocked over the whole outline
Netlist     wiarton_logo.v                        written from the routed block without the fill
                                                  cells, which have no signal pin
Liberty     wiarton_logo_CORNER.lib               timing model in mode func, one session for each
                                                  corner with only that corner's views and SPEF
                                                  loaded, from func.sdc without set_driving_cell
SPEF        wiarton_logo_CORNER.spef              copy of sign-off's extraction at that corner
SDC         wiarton_logo_func.sdc,                the mode's constraints read on the routed block
            wiarton_logo_shift.sdc                at the slow corner and written back by the timer
==========  ====================================  ==================================================

The corners and the views that each Liberty model is made from are listed
below. The SPEF files hold one extraction, and the corner is set by the
capacitance unit in their header, which a reader must honour.

=================  ==========================  ==================  ============
Corner             Standard cells              SRAM                SPEF C_UNIT
=================  ==========================  ==================  ============
slow_1p08V_125C    sg13g2_stdcell, slow        slow_1p08V_125C     1.12 pF
typ_1p20V_25C      sg13g2_stdcell, typical     typ_1p20V_25C       1 pF
fast_1p32V_m40C    sg13g2_stdcell, fast        fast_1p32V_m55C     0.88 pF
=================  ==========================  ==================  ============

10.1 Parasitics
---------------

The SPEF is sign-off's own rather than a new extraction, so that the
Liberty views and a flat run at the chip rest on the same parasitics as
the block's sign-off. It is copied only when sign-off's report records the
SHA-256 of the current 6_final.def among its inputs. Otherwise the target
stops and asks for ``make signoff``. The views of this section come from
the sign-off run with the verdict PASS.

10.2 Constraints
----------------

The committed SDC files take their port delays from the sign-off command's
procedure at_mean_arrival. The hand-off SDC files hold the result instead.
Each port delay is written against the clock pin of the register whose
clock arrival lies nearest the mean, chosen at the slow corner, with the
clocks propagated. These files name pins inside the block, so they serve
flat timing with the netlist and SPEF. A top that reads the Liberty view
uses its own constraints at the block's pins.

10.3 Liberty views
------------------

The models carry mode func only, with scan_en and test_mode held at 0, so
shift timing is given by wiarton_logo_shift.sdc alone. They keep the 5%
early and late derates of func.sdc, so a top that derates the block's arcs
again counts them twice. The model leaves out exceptions that name an end
point, which here are the bounds between clk_core and clk_cfg. A port path
under such a bound is then timed as an ordinary path, so the view can be
tighter than the block.

10.4 Checks
-----------

``make handoff`` fails if any of the checks below fails or if a check
session prints a warning. The results are those of the views described
above.

=========  ======================================================  =================================
View       Check                                                   Result
=========  ======================================================  =================================
LEF        read by OpenROAD. Its size equals the DEF's die, it     1,902.24 x 1,128.88 um, 779 pins
           has every pin of the DEF with the same direction, each
           signal pin touches exactly the edge that section 4
           gives its interface, on Metal3 or Metal4, and VDD and
           VSS lie on TopMetal1 only
Netlist    read by OpenSTA and linked with the kit's slow cells     28,462 cells, 777 ports
           and the SRAM, with no black box
Liberty    each read by OpenSTA, with every port of the netlist    777 pins each, clk_cfg tree delay
           as a pin of the same direction, nominal voltage and     0.579, 0.374 and 0.258 ns
           temperature of its own corner, and a clock tree delay
           that falls from the slow to the fast corner
SPEF       each read on the netlist, every driver with a load      34 drivers without a load and
           annotated                                               without parasitics
SDC        each read by OpenSTA on the netlist with the slow       setup 0.556 ns and hold 0.186 ns
           SPEF, with no source command and no warning             in func, setup 5.797 ns and hold
                                                                   0.186 ns in shift (slow corner)
=========  ======================================================  =================================

The 34 drivers without a load are cfg_wdata[31:18], which are never
stored, and A_DOUT[63:60] of five SRAMs. The func setup slack at the slow
corner equals sign-off's (0.556 ns).

Each check was seen to fail once, on a copy of the views with one fault,
run as ``make handoff-checks HANDOFF_DIR=COPY``. The faults and what the
checks reported are listed below.

==========================================================  ==========================================
Fault                                                       Reported
==========================================================  ==========================================
LEF pin cfg_ack moved 5 um off the south edge               cfg_ack touches no edge
Liberty pin mask_eol renamed in the slow view               port mask_eol missing
SDC port cfg_req misspelt in func                           port not found, as a warning
one netlist cell replaced by a name that the kit lacks      the instance has no Liberty cell
sign-off report with another SHA-256 for 6_final.def        the last sign-off run judged another layout
==========================================================  ==========================================

The GDS copy is not checked by the target. The Liberty arcs are not
compared with flat timing of the netlist and SPEF, and the LEF's antenna
figures and obstructions are not checked.
