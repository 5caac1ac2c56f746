Through bus in its corridor
===========================

Note that the layouts of the runs below were built from the netlist of
sign-off run 4, of the RTL before commit 73178af and of a synthesis without
its stage margin, because the flow's database of the netlist was never
rebuilt (Sign-off runs of 2026-12-20, section 9). The floorplan conclusions
stand, since they rest on the corridor, the pins and the placement of the
stages. The timing figures are those of that netlist. The final flow's
figures, from the release run (Release 1.0), are added in section 3.

The 288-bit frame-memory read bus was moved into the corridor between the
inner strips, with stage A at the corridor's west end and stage B at its
east end, as the specification's Physical and Known risks sections ask. On
the layout of sign-off run 4 both stages stood mid-die (stage A flops
between 866 and 1,387 um from the west core edge) and the pins spread over
300 um of each edge, two thirds of them beside the inner strips rather than
the corridor. The budget behind the new floorplan is in the physical plan
(through bus). Every run below was made on the frozen outline, with the
placement margin of 0.9 ns, and was judged at global route before any
detailed routing.

1 Runs
------

Each run changed what the one before it showed to be the cause. The first
five are listed below.

===  ==========================================  ========================================  ================================
Run  Floorplan                                   Global route                              Cause found
===  ==========================================  ========================================  ================================
1    channels 111 um, corridor 120.18 um, pins   failed (GRT-0116): 1,301 nets must leave  placement had filled the
     in the corridor on Metal3 and Metal5,       the corridor's west part over 515         corridor's west part with
     stage regions of 300 um, no blockage        tracks, 9.2% of the die over              53,160 um2 of cells, logic of
                                                 100%, up to 453%                          the window and line buffer
                                                                                           among them
2    channels 121 um, corridor 100.18 um,        failed (GRT-0116): 995 nets over 477      the bus's port buffers stood in
     regions of 360 um, hard blockage over the   tracks, gcells at the band's west         the west margin up to y 628 um,
     corridor between the stages and the         entrance at 34 wires over a capacity of   and the band's pins fill more
     middle column                               22                                        tracks than the stock reductions
                                                                                           leave
3    run 2 with the port buffers in the stage    passed (tightest 139%), but clk_core      region A full: 552 hold cells
     regions and the full Metal3 and Metal5      latency up to 3.41 ns at the stage        on fmb_in and 185 buffers on
     capacity along the corridor                 flops, setup -0.801 ns                    scan_en, so the tree's buffers
                                                                                           went to the pin channel
4    scan_en with the whole period in the flow   failed (GRT-0232): 93 gcell edges short   the repeaters of the 1,100 um
     SDC, channels 116 um, corridor 110.18 um,   of real tracks, near (43.2, 475.2) um     stage A to stage B wires could
     regions of 380 um                                                                     not stand in the blocked
                                                                                           corridor and went to the west
                                                                                           margin and the channels
5    run 4 with a soft blockage                  passed: no edge short of real tracks,     
                                                 tightest 129%, 2.9% of the die over 100%
===  ==========================================  ========================================  ================================

Run 1 shows why the corridor must hold nothing but the bus. A cell between
the strips can reach the rest of the block only along the corridor,
because the strips block Metal1 to Metal4, and placement does not know
that. The router reported that 1,301 nets had to leave the area from
(0.0, 496.8) to (820.8, 626.4) um over 515 tracks (tools/log_excerpts.rst).

In run 3 the stage flops were clocked late (up to 2.28 ns against a mean
of 1.84 ns after the tree), so each fmb_in needed up to three delay cells
for hold at its input. Placement had also buffered scan_en against a setup
check at 118.8 MHz with half the period as input delay, which no mode has,
since scan_en is held in func and changes between shifts at 20 MHz.

Run 5 is the flow that was kept. Its placed block passes the floorplan
check::

    PASS keep_outs              no cell in a halo; west channel 54%, west corridor 23%, west channel 58%, east channel 61%, east corridor 21%, east channel 59%
    PASS pin_edges              every port on its edge, through bus from y 513.14 to 617.08 um in the corridor on Metal3 and Metal5
    PASS bus_stages             288 flops of stage A within 379.68 um of the west core edge, 288 of stage B within 379.68 um of the east, limit 380 um

and the same check on the placement of run 4 failed::

    FAIL keep_outs              no corridor blockage from x 390.08 to 834.88 um; no corridor blockage from x 1067.52 to 1512.16 um
    FAIL pin_edges              through bus from y 414.86 to 715.36 um leaves the band 518.02 to 612.20 um
    FAIL bus_stages             u_through_bus.stage_a\[0\]$_DFF_P_ stands 865.92 um from its core edge; ...

At global route region A held 24,518 um2 of cells (66% of its rows): the
288 flops, 418 sg13g2_buf_1 (port buffers and hold cells), 143
sg13g2_buf_2 and 121 delay cells. Region B held 20,401 um2 (55%).

2 Clock of the stages
---------------------

The stage flops remain the latest clk_core sinks at global route. The tree
builder groups them with registers of the pin channels and places the
joining buffers there, so their wires run round the lower west strip
through the west margin. Two changes were tried on run 5 and dropped, as
listed below. Figures are clk_core register latency at the slow corner.

===============================================  ====================  ====================
Change                                           After the tree        Global route
===============================================  ====================  ====================
None (run 5)                                     1.451 to 1.665 ns     1.527 to 2.083 ns
Tree buffers that clock one stage alone moved    1.451 to 1.665 ns     1.533 to 2.267 ns
into its region (85 buffers)
Leaf clusters of at most 50 um across            1.904 to 2.134 ns     stage flops up to 3.0 ns
Leaf clusters of at most 100 um across           1.612 to 1.891 ns     stage flops up to 2.5 ns
===============================================  ====================  ====================

Moving the buffers kept the junction in the channel, so its one long net
still ran round the strip, and clusters with a diameter made the tree
deeper. The spread after routing is measured by the clock report at
sign-off (Clock skew and insertion delay).

3 Before and after
------------------

The flow of run 5 is compared below with the layout of run 4 of the
sign-off runs of 2026-12-20 and with the layout of the release run
(Release 1.0). That is the same flow built from the netlist of the current
RTL with the synthesis margin, and with each SRAM clock pin taken one tree
buffer early after the tree. Timing is the flow's own, slow corner, mode
func, with the fitted RC table of the flow in force.

============================  ===========================  ===========================  ===========================
Figure                        Run 4 layout                 Run 5                        Release run
============================  ===========================  ===========================  ===========================
Bus pins                      y 414.86 to 715.36 um,       y 513.14 to 617.08 um,       y 513.14 to 617.08 um,
                              Metal3                       Metal3 and Metal5            Metal3 and Metal5
Stage A from the west edge    866 to 1,387 um              at most 379.68 um            at most 379.68 um
Stage B from the east edge    mid-die                      at most 379.68 um            at most 379.68 um
Global route, tightest        141%, 3.3% of the die over   129%, 2.9% of the die over   128%, 1.8% of the die over
fmb_in antenna diodes         269                          none needed                  33
Placement setup               -0.591 ns (no repair)        +0.579 ns (repair to 0.9)    +0.700 ns (repair to 0.9)
Clock tree setup, hold        +0.712, +0.094 ns            +0.605, +0.073 ns            +0.720, +0.089 ns
Global route setup, hold      +0.702, +0.010 ns            +0.486, +0.036 ns            +0.464, +0.084 ns
Routed after ECO, setup,      +0.796, +0.060 ns            +0.562, +0.069 ns            +0.775, +0.074 ns
hold
Detailed route                87 s, 25 iterations          199 s, clean                 265 s, clean
============================  ===========================  ===========================  ===========================

In the release run the worst setup slack fell by 0.256 ns from the clock
tree to global route, against 0.119 ns in run 5, while the clk_core
register spread grew from 0.164 to 0.465 ns. Sign-off run 7 (Sign-off runs
of 2026-12-20) had built the same flow without the early SRAM clocks and
lost 0.458 ns there, on an SRAM read path. That run was stopped in its DRC,
because the GDS merge of its clone read copied technology files. At global
route of the release run the stage A flops were clocked at 2.078 to
2.432 ns against a mean of 2.108 ns, and region A held 32,033 um2 (86% of
its rows), with 541 delay cells beside the flops and buffers, nearly all of
them hold repair on fmb_in.

4 Not checked
-------------

Whether a tree with its own branch for each stage region would bring the
stage flops to the mean latency was not tried. The routed figures above
are the flow's own extraction; sign-off's are in its record.
