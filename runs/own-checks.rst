Own sign-off checks
===================

The project's own checks cover what the sign-off command does not measure:
the scan chains in shift, a four-state start from reset, the RC table with
its two correlation records, and the move of every endpoint's slack from the
clock tree to the routed block. ``make own-signoff`` runs all five. Each
prints one PASS or FAIL line, writes it to ``build/own/CHECK.txt`` and fails
when an input is missing. The simulator and the layout tool are run as
``tools/own_checks.mk`` gives them.

1 Checks
--------

The checks and their inputs are listed below.

==============  ==================================  ==================================================
Target          Inputs                              Passes when
==============  ==================================  ==================================================
scan-sim        latest layout from 3_place on,      every scan_out returns a random pattern after
                the stitching report of stage 3_1   exactly its chain's reported length, shifting from
                                                    an unknown state with test_mode and scan_en high
                                                    on both clocks, and the netlist's scan flops equal
                                                    the chains' total
xprop-sim       RTL of design.json                  no control output (me_ready, mask_valid, mask_sof,
                                                    mask_eol, cfg_ack, scan_out) is unknown from 1 ns
                                                    after its reset pin first falls to the end
rc-fit          6_final or 5_route                  every layer with 1% or more of the signal wire
                                                    gets a positive R and C from the extraction
rc-correlation  3_place_wire_cap.csv, 5_1_grt,      both records meet their targets (table below)
                the routed extraction
slack-compare   4_cts, the routed block and the     routed WNS lies within 0.3 ns of the post-CTS WNS,
                sign-off's SPEF of both corners     and no endpoint that met 0.6 ns setup (slow) or
                                                    0.1 ns hold (fast) after the tree fails routed
==============  ==================================  ==================================================

The shift testbench runs clk_core at 50 ns and clk_cfg at 70 ns, so that a
flop on the other clock breaks its chain. Cell models are written from the
kit's slow Liberty by read_liberty, with a model of its own for
sg13g2_slgcp_1, whose state table read_liberty leaves out. Their flops
update with non-blocking assignments, so a clock tree of zero-delay buffers
loses no bit.

The four-state run starts with every register and memory unknown and the
reset pins high. It asserts rst_cfg_n and then rst_core_n, releases them in
the opposite order, reads and writes registers, sends a 64 x 32 frame,
resets the core alone in the middle of a second frame and the cfg side
alone with a request open. The RTL's assertions are left out of this run,
because they fire on the unknown state before the first reset.

The correlation targets are listed below. The median is that of the
absolute error of every matched signal net, and the share counts nets
whose routed length exceeds 100 um. A net is matched when it has the same
name and pin count in the estimate and the routed block, and clock nets are
left out.

============  ============  =====================  =====
Record        Median error  Tolerance for a share  Share
============  ============  =====================  =====
Placement     10%           25%                    90%
Global route  5%            15%                    90%
============  ============  =====================  =====

The placement record reads the table that the flow writes at placement. The
global-route record estimates 5_1_grt again with ``flow/rc_table.tcl`` once
that exists, and with the platform's table before. The extraction restores
the kit's resistance of every cut layer first, because the flow's
set_layer_rc leaves its own via values in the database. The post-CTS slack
is timed on 4_cts with propagated clocks and the placement estimate in mode
func, and the routed slack on the routed block with the sign-off's
parasitics, which must be newer than it. The margins are read from the
stage margins of the Wiarton-LOGO physical plan.

2 Results on the current layout
-------------------------------

The flow has reached placement, so the scan check ran on the stitched
3_place and the three routed checks stop at their missing stages.

==============  ======  =====================================================================
Target          Result  Line
==============  ======  =====================================================================
scan-sim        PASS    3_place, 16 chains, 4918 flops, each pattern back after exactly its
                        chain's length
xprop-sim       PASS    RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs,
                        4 acknowledges
rc-fit          FAIL    no routed block: neither 6_final.odb nor 5_route.odb
rc-correlation  FAIL    no global route 5_1_grt.odb
slack-compare   FAIL    no clock tree stage 4_cts.odb; no routed block
==============  ======  =====================================================================

The chains hold 338 or 337 flops on clk_core (chains 0 to 13) and 97 and 96
on clk_cfg (chains 14 and 15). Both simulations take about two seconds.

The three routed checks were run through their make targets on the flow's
small example block gcd, routed on the same kit in the build folder, with
its own extraction standing in for the sign-off's SPEF. The fit gave
0.44 ohm/um and 0.115 to 0.146 fF/um on Metal2 to Metal5 and 20 ohm a via,
and slack-compare passed with a WNS shift of 0.005 ns. That block's nets are
too short for its correlation figures to mean anything for this one.

3 Faulty inputs
---------------

Each check was given the faulty inputs below and failed.

==============  ==========================================  ================================================================
Check           Bad input                                   Result
==============  ==========================================  ================================================================
scan-sim        3_place with flop 101 of chain 5 bypassed   ``chain 5 returns the pattern after 336 shifts, the report gives
                (its successor's SCD on flop 100's Q)       337 flops``
scan-sim        3_place with one SCD of chain 15 opened     ``chain 15 (96 flops reported) is broken: its output never
                                                            follows the pattern``
scan-sim        report with chains 14 and 15 given 98       ``chain 14 returns the pattern after 97 shifts, the report gives
                and 95 flops                                98 flops`` and the same for chain 15
scan-sim        report with chain 14 alone given 98 flops   ``the netlist holds 4918 scan flops and the chains 4919``
xprop-sim       RTL copy with the reset values of           ``6182 unknown of 6205 core and 1414 cfg samples``, me_ready
                classifier_skid's head_valid and            unknown from the core reset on
                tail_valid removed
rc-fit          routed DEF naming a via Via2_ZZ             ``net _000_: via Via2_ZZ of unknown cut layer``, no table written
rc-fit          SPEF without its R_UNIT line                ``gives no C or R unit before its nets``
rc-correlation  estimates equal to the extraction, then     PASS at 0.0%, then ``placement median 30.0% (target 10%)`` and
                scaled by 1.3                               ``global route median 30.0% (target 5%)``
slack-compare   routed table with one endpoint of 1.869 ns  ``1 setup and 0 hold endpoints fail routed after meeting 0.6 and
                post-CTS set to -0.050 ns                   0.1 ns post-CTS``
slack-compare   physical plan without its clock-tree row    ``gives no clock-tree margins or routed WNS rule``
slack-compare   SPEF missing                                ``sign-off parasitics ... missing or older than 6_final.odb``
==============  ==========================================  ================================================================

Two first attempts at an RTL fault for xprop-sim passed, and were replaced:
found_valid and mask_valid of the boundary filter without their reset
values. Both registers are loaded from known inputs before the first reset,
so the outputs never became unknown.

4 Not checked
-------------

The routed checks have not run on this block, so neither correlation figure
and no RC table exists for it yet. TopMetal1 carries no signal wire, because
the flow routes signals up to Metal5, so it cannot be fitted and the table
marks it. Metal1 carries pin access only and keeps the previous table's
value. The scan check shifts only: capture, the scan_en switch at speed and
the SRAM's enable during shift are not simulated. The four-state run covers
the RTL, not the netlist, and judges control outputs only, so mask_class,
cfg_rdata and fmb_out may be unknown without a failure.

5 Later changes
---------------

The routed checks have since run on the signed-off block. Their results
stand in runs/signoff-2026-12-20.rst and runs/rc-correlation.rst, which
supersede section 4's first sentence.

- slack-compare first stopped on the routed block, because sign-off's SPEF
  has no entry for 34 drivers that have no load (cfg_wdata[31:18] and
  A_DOUT[63:60] of the line-buffer SRAMs). The timing script now takes a
  driver without a load as having no wire and still fails on a driver with
  loads and no parasitics. Given the placed block's database against the
  ECO variant's SPEF, it failed with ``1 drivers with loads have no
  parasitics``. On the ECO variant it passes: post-CTS WNS 0.756 ns, routed
  0.556 ns, and no endpoint that met its post-CTS margin fails.
- rc-fit and rc-correlation now fit per-layer C to the global route's
  per-layer lengths and judge three records (runs/rc-correlation.rst).
