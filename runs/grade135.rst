Speed grade 135 MHz
===================

The speed grade runs clk_core at 7.4074 ns instead of 8.4175 ns, with the
function of the layout that the chip takes (ECO 2's patched RTL), the
release's outline, pins and macro places, and the spare cells of the
release flow (Physical plan, section 11). On the release layout every
endpoint under +1.01 ns was an SRAM capture register, on the macro's
6.81 ns clock to A_DOUT, so the grade was expected to be bounded by the
macros' access time. This record holds the trial and the three runs that
closed it, each judged after the tree and global route with the flow's own
estimates and then routed for a sign-off timing run
(``signoff run signoff/wiarton_logo_grade135.toml --only timing``).

All figures are mode func at the slow corner, and hold at the fast corner.
Classes are those of the physical plan: SRAM capture (a path from an SRAM's
clock pin), SRAM inputs, reset paths, ports and logic. The flow and
sign-off runs of this record were made from commits df943c9 to 842eb04 at
the stated settings, with the tree and global route timed by
``make class-report`` and the routed layouts by sign-off.

1 Trial
-------

The release flow ran unchanged but for the period, with the tree stage's
class check turned off (CTS_SRAM_INPUT_MARGIN and CTS_RESET_MARGIN set to
-100 on the command line), since the release's SRAM input margin of 1.5 ns
would have stopped it: the worst SRAM input kept 0.770 ns after the tree.
Synthesis already named the read path (FLOW-046, u_state_store.u_ram_1
A_DOUT[0] to capture_1[0], 6.75 ns of the period's 7.41 ns with the
synthesis margin). The endpoints under +0.5 ns are listed below by class.

================  ================  ================  ================  ================
Class             Placement         Tree              Global route      Sign-off
================  ================  ================  ================  ================
SRAM capture      492, 492 fail,    492, 135 fail,    492, 12 fail,     21 fail, worst
                  worst -0.116      worst -0.103      worst -0.017      -0.020
SRAM inputs       none              none              none              worst +1.162
Reset paths       none              none              none              worst +2.205
Ports             none              none              none              worst +0.801
Logic             4, worst +0.285   10, worst +0.315  5, 1 fail, worst  worst +1.034
                                                      -0.251
================  ================  ================  ================  ================

The worst paths were these:

- sign-off, -0.020 ns: u_line_buffer.u_ram_2.u_macro/A_DOUT[31] to
  u_line_buffer.capture_2[31], the SRAM clocked at 1.544 ns and its
  capture register at 1.528 ns, 6.778 ns to A_DOUT, a repair buffer
  (rebuffer6756, sg13g2_buf_1) of 0.128 ns and 0.327 ns of setup;
- global route, -0.251 ns: u_line_buffer.pair_select[1] to
  u_window.row_4[11], the window's row select, which kept +1.034 ns at
  sign-off;
- hold, +0.032 ns: scan_in[11] to u_cfg_cdc.u_core_side.pending[28] (SCD).

Only the read paths missed. The SRAM clocks were taken one tree level early
as in the release, but the capture registers are behind clock gates, one
level deeper than the SRAMs' own branches, so the SRAMs were clocked with
their capture registers rather than ahead of them.

2 Attempt 1: the SRAM clocks tapped higher up
---------------------------------------------

Cause: the read path needs the SRAM clocked before its capture registers
(Physical plan, section 11.4), and the SRAM inputs keep more than 1 ns to
pay for it. Fix: ``flow/sram_clock.tcl`` measures the mean arrival of each
SRAM's capture registers after the tree (registers in the fan-out of its
outputs), and moves the SRAM's clock pin onto the net up its own branch
whose driver arrives nearest to 0.45 ns before it, among nets with room
under the fanout limit. The taps landed 0.36 to 0.49 ns early. Results:

- tree +0.060 ns (read paths), SRAM inputs 0.960 ns;
- global route -0.617 ns on u_line_buffer.pair_select[1] to
  u_window.row_4[2], whose last gate (sg13g2_nand3_1) drove 110 fF there;
- sign-off +0.126 ns on u_line_buffer.u_ram_0's read paths, whose tap was
  the nearest but only 0.397 ns early, and hold +0.028 ns.

The nearest tap left one SRAM short of the lead, and every read path still
ran through a repair buffer. On this layout's tree stage, taking the 492
buffers off the read data raised the worst read path from +0.060 to
+0.166 ns with the placement estimate (u_line_buffer.capture_0[30] +0.08 to
+0.18 ns): the buffer costs 0.13 ns and saves the macro about 0.01 ns of
load.

3 Attempt 2: a lead of at least 0.40 ns
---------------------------------------

Fix: the tap became the latest net that arrives at least 0.40 ns before the
capture registers' mean (SRAM_CLOCK_LEAD_NS), and the read-data nets were
set dont_touch before the placement stage's repair (SRAM_OUTPUTS_UNBUFFERED).
Results: tree +0.249 ns, global route +0.209 ns (logic +0.388 ns), sign-off
setup +0.241 ns and hold +0.080 ns, routed WNS 0.009 ns under post-CTS.

A query of the read-data nets afterwards showed each still driving one
sg13g2_buf_1 placed 12 to 27 um from the pin: timing-driven global
placement (3_3_place_gp) had inserted them before the placement stage's
hook ran, so the whole gain of this attempt came from the lead. The
losses from the tree to sign-off on this layout gave the class margins'
first figures: read paths 0.043 ns, SRAM inputs 0.292 ns for those under
1.5 ns after the tree, logic 0.625 ns between 1.2 and 1.5 ns.

4 Attempt 3: own SRAM clock buffers, read data unbuffered
---------------------------------------------------------

With the grade's clocked spare flops added (Physical plan, section 10.4)
the tree changed, and the tree stage stopped on its new read-path check:
u_state_store.capture_1[14] kept 0.053 ns against the margin of 0.15 ns.
The SRAM was tapped 0.50 ns early, on clknet_5_1_0_clk_core, but that net's
driver lay far from the macro, so the clock reached the SRAM with a slew of
0.411 ns and its access took 6.871 ns instead of about 6.80 ns, and the
path still ran through a repair buffer.

Fix: the read-data nets are kept from the floorplan on
(``flow/sram_outputs.tcl``, sourced after the scan swap), before global
placement can buffer them, and each SRAM gets a clock buffer of its own
(sg13g2_buf_8) beside its clock pin. The buffer starts on the deepest net
up the SRAM's branch and climbs one net a round, timed with propagated
clocks, until the SRAM arrives at least 0.40 ns before its capture
registers. The read data now drive their capture registers directly, 14 um
away at the median and 30 um at most after placement. Results:

=================================  ================  ================
Figure                             Attempt 2         Attempt 3
=================================  ================  ================
Tree, worst setup                  +0.249            +0.418
Global route, worst setup          +0.209            +0.471
Sign-off setup                     +0.241            +0.429
Sign-off hold                      +0.080            +0.073
Routed WNS against post-CTS        -0.009            +0.010
SRAM leads at sign-off             0.45 to 0.52      0.45 to 0.75
Worst logic at sign-off            +0.653            +0.958
Worst SRAM input at sign-off       +1.131            +1.075
=================================  ================  ================

The losses from the tree to sign-off on this layout, by the slack that an
endpoint kept after the tree, set the grade's class margins (Physical plan,
section 11.3):

===============================  =========  =========================================
Slack after the tree             Endpoints  Worst change to sign-off
===============================  =========  =========================================
under 0.6 ns                     364        -0.025 (u_line_buffer.capture_0[17])
0.6 to 0.9 ns                    133        -0.022
0.9 to 1.2 ns                    59         -0.066 (u_pixel_in.since[4])
1.2 to 1.5 ns                    176        -0.309 (u_window.gen_row_5.row_5[6])
1.5 to 2.0 ns                    570        -0.712 (u_window.row_2[0])
2 ns and more                    10,637     -0.993 (u_line_buffer.u_ram_4 A_DIN[53])
===============================  =========  =========================================

SRAM inputs under 2 ns after the tree lost at most 0.631 ns (A_REN of
u_line_buffer.u_ram_4), and reset pins 0.614 ns from +5.33 ns. The window
path loses most of the logic, but keeps more than 1.5 ns after the tree and
+0.958 ns at sign-off, so it was left as it is. The pixel input's counters
keep +1.1 ns. No RTL change was needed, so the grade's RTL is ECO 2's.

5 Release run
-------------

The release run of release 1.4 was ``make signoff THREADS=8`` in a clean
checkout of commit 824a6ac with an empty build folder (5,086 s), then
``make handoff`` and ``make handoff-grade135``. The grade's layout was the
same DEF, byte for byte, as attempt 3's, and the release, ECO 1 and ECO 2
layouts the same as release 1.3's. Its verdicts and the grade's figures
are listed below.

==================================  ==========================================
Item                                Result
==================================  ==========================================
Sign-off, four configurations       SIGNOFF PASS, 29, 30, 30 and 29 checks
                                    passed (release, ECO 1, ECO 2, grade)
Grade setup, slow corner            +0.429 ns at 7.4074 ns
Grade hold, fast corner             +0.073 ns
Grade mode shift                    +4.347 ns setup
Grade placed cells                  29,092
Grade power at the workload         60.6 mW at 135 MHz
Grade IR drop                       1.45 mV (0.121%)
Grade coverage, mutants             99.8%, 99.0%; 29 of 30, 20 of 20
Grade own checks                    scan-sim, xprop-sim, slack-compare
                                    (0.418 to 0.429 ns), clock reports at the
                                    tree and both corners, floorplan check and
                                    spare-clocks pass; equivalence EQUIVALENT
Hand-off views of the grade         built and checked (``make handoff-grade135``)
Own checks of the other layouts     all pass but rc-correlation (pending)
==================================  ==========================================

6 Not run, and weaknesses
-------------------------

- The closure runs used six threads (THREADS=6). The same flow with eight
  gave the same DEF and netlist byte for byte, so the layout that the
  release run judges is that of attempt 3.
- The spare-clock cost was measured on two placements that differ by one
  tie cell per group, so it mixes the spares with a different tree.
- Fast-corner SRAM figures rest on the SRAM's -55 C Liberty.
- The window path still loses up to 0.71 ns after the tree; the tree stage
  does not see it, since it keeps more than 1.5 ns there.
