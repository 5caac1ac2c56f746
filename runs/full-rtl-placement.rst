Full RTL through placement
==========================

The full RTL (NUM_OFFSETS = 5) was taken through synthesis, the plan's
first outline, the power grid, scan and placement, then checked with the
floorplan check, the equivalence job and the early sign-off run. The runs
decided three settings: the port delays of scan_en, test_mode and
rst_cfg_n, the removal of the channel blockages, and how the equivalence
job treats an x of the RTL. The last run is ``make ci-flow`` on commit
5623543.

1 Results
---------

The figures of the last run are listed below. Timing is mode func at the
slow corner with 5% derates and the specification's uncertainty, on
placement estimates with ideal clocks.

=====================================  ===================  =================
Figure                                 Measured             Target or plan
=====================================  ===================  =================
Synthesized cells                      16,127               
Logic cells (buffers and ties aside)   15,707               
Registers, all swapped to scan         4,926                about 5,500
Floorplan utilization                  37.7%                52%
Placed cells                           21,763               31,000
Placed standard-cell area              462,801 um2          637,926 um2
Placed utilization                     37.9%                52%
Worst setup slack                      +0.535 ns            -0.42 ns or better
WNS, TNS                               0, 0                 
Worst hold slack (ideal clocks)        -0.374 ns            repaired after CTS
14 clk_core chains                     338 to 339 flops     balanced
2 clk_cfg chains                       96 and 97 flops      balanced
Global route (placed, estimate)        no overflow          
CI flow wall time                      78 s                 under 15 min
=====================================  ===================  =================

Utilization is standard-cell area over the core less the macros. The
registers alone are 241,319 um2 of the synthesized area, because every flop
of the kit carries a reset pin and a scan mux. The placed count lies
9,200 cells under the plan with NUM_OFFSETS at its largest accepted value,
so the outline is larger than the logic needs. The physical plan's smallest
outline for the stacks (about 1,998 x 1,175 um) would give about 42%.

The worst setup paths are listed below. The SRAM read paths keep about
0.85 ns, as the plan's read-path budget foresees before early macro
clocking.

=============================================  ===================================  =========
Start                                          End                                  Slack ns
=============================================  ===================================  =========
u_classifier.block_column[1]                   u_classifier.state_byte[7]           0.535
u_classifier.block_column[1]                   u_classifier.state_byte[6]           0.570
u_line_buffer.u_ram_0.u_macro (A_DOUT)         u_line_buffer.capture_0[30]          0.840
u_line_buffer.u_ram_0.u_macro (A_DOUT)         u_line_buffer.capture_0[47]          0.857
u_state_store.u_ram_0.u_macro (A_DOUT)         u_state_store.capture_0[4]           0.858
u_line_buffer.u_ram_4.u_macro (A_DOUT)         u_line_buffer.capture_4[1]           0.879
=============================================  ===================================  =========

The classifier path runs through 24 cells, with a 0.19 pF net after
``_15211_`` (sg13g2_or2_2, fanout 4). In the earlier runs the boundary
filter's ``u_horizontal.gen_plus_two.near_odd[1]`` to ``offset[0]`` path led
with 0.50 ns, and synthesis still names ``near_even[1]`` to ``offset[2]`` as
its latest path. The hold misses are all at SRAM data inputs (A_DIN of
u_block_stats.u_ram and u_line_buffer.u_ram_2 and u_ram_3, -0.37 ns), which
hold repair after the clock tree must cover.

2 Channel blockages
-------------------

The first floorplan capped the cell density of the pin channels at 60% and
of the corridor at 40% with partial placement blockages. The placed
channels then held no cell at all: global placement spread cells into
them, and the detailed placer, which takes every non-soft placement
blockage as hard, pushed them out to the channels' ends. Datapath cells of
one cone stood at x = 44 um and x = 840 um, and nets of 0.15 pF on
sg13g2_inv_1 and sg13g2_o21ai_1 gave slews of 2 ns::

    _20467_ sg13g2_xnor2_1 + PLACED ( 44640 325080 ) FS ;
    _20480_ sg13g2_o21ai_1 + PLACED ( 835200 336420 ) FN ;
    2    0.145    1.927    2.131    4.311 ^ _20467_/Y (sg13g2_xnor2_1)

The blockages were dropped and placement made timing- and
routability-driven. The floorplan check now holds the channels and the
corridor to a density of 70% instead of reading blockages.

==============================  =========  ==========  ==========  ===========
Placement                       WNS ns     TNS ns      Cells       Cells in
                                                                   W2 and E2
==============================  =========  ==========  ==========  ===========
Blockages, wire length          -6.288     -115.819    21,352      0
Blockages, timing-driven        -5.442     -139.803    22,116      0
Open channels, timing-driven    +0.504     0           21,883      5,374
==============================  =========  ==========  ==========  ===========

A global route of the open-channel placement (``global_route`` on
3_place.odb with flow/fastroute.tcl) found free tracks on every gcell edge.
162 edges exceeded the adjusted capacity by 174 tracks in all, and the
tightest area, (460.8, 590.4) to (489.6, 619.2) um, asked for 107% of what
detailed routing can fill (tools/log_excerpts.rst).

The tightest area lies in the west corridor, where the through bus runs.

3 Port delays of scan_en, test_mode and rst_cfg_n
-------------------------------------------------

These ports reach registers of both clocks. With a second delay on clk_cfg
(half of 37 ns) for scan_en and test_mode, and rst_cfg_n on clk_cfg, the
clk_cfg launch met the 8.4 ns crossing bound at clk_core registers, and
synthesis reported::

    Note: [FLOW-040] ... the clock of 8.42 ns is missed by 10.82 ns, at clk_core
    Note: [FLOW-046] the latest path runs from test_mode to u_cfg_cdc.u_core_side.u_settle.count[0]$_DFFE_PN0P_/RESET_B

rst_cfg_n also releases the clk_core copy of the cfg reset (reset_sync
u_cfg_cdc.u_cfg_reset_copy on clk_core). All three now carry their delay on
clk_core, and the clk_cfg registers see them under the crossing bound. In
shift, where the 10 ns tester budget alone exceeds the bound, the bound
starts at registers. Synthesis then met the clock with 0.65 ns to spare,
and the early sign-off run passes lock, sdc, constrained and exceptions.

4 Equivalence
-------------

The reference of the full RTL records two x findings, reads that can pass
an array's end (SV-276 at line_buffer.sv:368, boundary_filter_horizontal.sv:250,
boundary_filter_classes.sv:190 to 192 and 205). With ``golden_x: free`` the
proof stayed open, also with the resets named (13 minutes, budget used).
With ``golden_x: dont_care``, which the reference tool prescribes for such
findings, the placed netlist was proved equal in 5 s.

5 Not run or unchecked
----------------------

Clock tree synthesis, routing, DRC and extraction were not run, so the
overflow column is a placement estimate and DRC is empty. Hold was not
repaired. The SRAM read path is timed with ideal clocks only. The scan
chains were traced structurally by the floorplan check, not simulated.
