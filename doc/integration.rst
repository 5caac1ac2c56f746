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
IHP SG13G2. The first outline is 2,060 x 1,210 um, and the outline is fixed
at RTL freeze (Wiarton-LOGO physical plan, section 2). The block routes on
Metal1 to TopMetal1 and draws nothing on TopMetal2.

The pixel source drives the west edge and the interpolator takes the mask
on the east edge. The motion estimator connects on the north edge and the
register host on the south edge. The 288-bit frame-memory read bus from the
memory controller to the interpolator passes through the block from west to
east. Protocols and registers are defined in the Wiarton-LOGO interface
specification, and the function in the Wiarton-LOGO block specification.

Figures marked plan are estimates that the block's runs will replace.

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
which is about 1.5 ns at the slow corner (plan) and is stated in the
block's Liberty views. In test both clocks run at 20 MHz (section 8).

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
clock edges. In test mode (test_mode at 1) the raw pins reach the flops and
the tester controls them.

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
stages, a latency of two clocks, with no logic, reset or enable. Stage A
stands at the west edge and stage B at the east edge. Bit n enters and
leaves at the same height on both edges, with the 288 pins spread over
300 um centred 605 um above the block's south edge and bit 0 at the south
end (plan).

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
joined to VDD inside the block. The power at the sustained workload is about
60 mW (plan).

The supply pins are the block's TopMetal1 straps. They run vertically over
the full core height, 4 um wide, with a VDD and VSS pair every 60 um across
the core. TopMetal2 belongs to the chip and is empty over the block.

The chip must run horizontal VDD and VSS straps on TopMetal2 across the
whole block, no more than 100 um apart for each net, with TopVia2 at every
crossing with a TopMetal1 strap of the same net. This gives each TopMetal1
strap a source every 100 um along it, which is the pitch that the block's
IR-drop sign-off assumes. The straps may be placed at any height, but a
wider pitch raises the block's drop.

The block is signed off at a static drop of 2.5% per rail (30 mV at
1.20 V), measured from those crossings. That is the block's share of the
budget only if the chip adds nothing. The chip's own drop up to the
crossings adds to the block's, so the chip must account for its drop and
the block's measured drop together against its own limit. The block's own
drop is estimated at about 1 mV per rail (physical plan, section 5.2), and
the measured figure will be given with the views.

8 Test
======

Every flop of the block is a scan flop. The flops are stitched into 16
chains, each within one clock domain, with lengths balanced within a domain
and none ending on a synchronizer's first stage.

==========  ===============  =========  ======================================
Chains      Clock            Pins       Length
==========  ===============  =========  ======================================
0 to 13     clk_core         south      about 390 flops each (plan)
14 and 15   clk_cfg          south      about 200 flops each (plan)
==========  ===============  =========  ======================================

test_mode is static. It is 0 in functional use and 1 throughout test, when
it passes the raw reset pins to the flops. scan_en is 1 while shifting and
0 in capture, and is timed in shift mode with the 10 ns tester budget, like
scan_in and scan_out. Both clocks shift at 20 MHz (50 ns), so the chip must
deliver clk_cfg from the tester at that rate too. One load of the longest
chain then takes about 20 us.

The SRAM enables are forced off while scan_en is high, so shifting never
writes the memories, although capture cycles can. The macros' BIST ports
are tied inactive inside the block, so the chip has no BIST access to them.

9 Hand-off views
================

The views listed below are built by make from the routed database, and
none of them is committed. None has been built yet.

=========  ==================================================  ===========================
View       Contents                                            Corners
=========  ==================================================  ===========================
GDS        merged layout with the standard cells and the
           eight SRAMs
LEF        outline, signal pins on Metal3 and Metal4, VDD
           and VSS on TopMetal1, obstructions on Metal1 to
           TopMetal1
Liberty    timing view of the block, one corner per session,   slow_1p08V_125C,
           written from constraints without driving cells      typ_1p20V_25C,
                                                               fast_1p32V_m40C
Netlist    final Verilog with the SRAMs as instances and the
           scan chains stitched
SPEF       extracted parasitics                                max, nominal and min RC
SDC        the functional and shift-mode constraints           func, shift
=========  ==================================================  ===========================

For flat timing at the chip, the netlist and SPEF are read with the block's
SDC. Note that the SRAM's fast Liberty is characterized at -55 C while the
standard cells' fast corner is at -40 C, so the fast view combines the two.
