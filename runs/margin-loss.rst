Margin loss after the clock tree
================================

Each stage of the flow is closed to a setup margin that covers what the
later stages lose, 0.6 ns at the clock tree (Physical plan, section 8). On
the release layout of release 1.2, 267 endpoints lost more than that from
4_cts to sign-off. SRAM inputs of u_state_store and u_line_buffer lost up to
1.81 ns, and u_window.row_4[0], the worst endpoint at sign-off, fell
1.12 ns from +1.888 to +0.769 ns. None failed, because each started with
at least +1.49 ns. This record finds where the loss arises and changes the
flow so that the tree stage sees most of it.

All figures are mode func at the slow corner. The tree stage is timed as
``make slack-compare`` times it, 4_cts.odb with the placement estimate,
``constraints/func.sdc`` and propagated clocks, and the routed block is the
ECO variant with sign-off's extraction. The release layout was rebuilt from
commit 87745a8 for this record and came out the same, byte for byte.

1 Method
--------

Every endpoint of the release layout was timed four times, with the same
libraries, SDC and propagated clocks: 4_cts with the placement estimate,
the routed block with the same estimate, the routed block with sign-off's
nominal extraction, and with the slow-corner extraction that sign-off
judges. The steps split each loss into three parts, listed below.

==================  ==========================================================
Part                Difference
==================  ==========================================================
Netlist             the cells that the global-route stage, detailed routing
                    and the ECO changed or added, on the tree's estimate
Estimate            sign-off's nominal extraction against the estimate
Slow corner         sign-off's slow-corner extraction against its nominal one
==================  ==========================================================

The paths themselves were compared with report_checks at both ends, split
into launch and capture clock arrival, setup time, cell and wire delays.
The global-route stage was replayed repair by repair on 4_cts to find which
repair changed the cells.

2 Cause
-------

The loss has three causes.

The RC table is fitted to nominal extraction, while sign-off times setup
at the slow corner with 12% more wire capacitance (sign-off's note: "max
and min RC are its capacitance times 1.12 and 0.88"). Every estimate from
placement to global route therefore prices wire capacitance 12% under
sign-off's. The slow
corner's share averaged 0.30 ns over the 267 endpoints and was 0.47 ns on
u_window.row_4[0].

Before global route, ``flow/macro_antennas.tcl`` puts a diode beside every
SRAM input and every pin that an SRAM output drives, 2,756 in all. Each
counts against the Liberty fanout limit of 8, so the global-route stage's
repair_design found 29 fanout violations on nets into the SRAMs that the
tree stage never saw. It rebuilt them with sg13g2_buf_1 and sg13g2_buf_2
and sized their drivers down (rebuffer9876, which drives the u_state_store
data bus, from sg13g2_buf_16 to sg13g2_buf_1). Those paths kept more than
the global-route margin of 0 ns, so the timing repair left them. This is
all of the 1.81 ns of u_state_store.u_ram_1 A_DIN[7] and 1.18 of the
1.73 ns of u_line_buffer.u_ram_1 A_DIN[5]. The same repair put a chain of
ten buffers on rst_core_n, which cost the six reset bounds 1.46 ns of
their 8.4 ns bound.

Paths with slack in hand keep small cells on long nets, whose delay moves
most with any error of the load. u_window.row_4[0] ends in an
sg13g2_nand3_1 that drives 91 fF on the estimate and 130 fF at sign-off,
with a slew of 1.24 ns at the tree and 1.76 ns at sign-off, and the
estimate missed 0.64 ns on the path at the nominal corner. The tree stage
leaves such nets alone, because their slew is under the limit of 2.5 ns and
their slack above the margin.

The clocks, the constraints, the SRAM pins and the ECO are not causes. Both
ends time propagated clocks. Launch and capture arrival each moved by at
most 0.04 ns, and the clocks' share of a loss listed here is under
0.06 ns. ``constraints/flow.sdc`` and ``constraints/func.sdc`` give every
path listed here the same slack at 4_cts, with the same uncertainty and
derates. The SRAM clock lead is in force at both ends, and the SRAM
capture clock moved by at most 0.016 ns. On the SRAM inputs listed here
the pin slew moved by at most 0.07 ns and the setup time by at most
0.16 ns. Detailed routing and the ECO changed two of the 267 endpoints by
more than 10 ps, both for the better.

The path of u_window.row_4[0] is listed below in nanoseconds. Capture
arrival is given less the period.

==========================  ========  ========  ========
u_window.row_4[0]           4_cts     Sign-off  Change
==========================  ========  ========  ========
Launch clock arrival        1.834     1.855     +0.020
Capture clock arrival       1.661     1.664     +0.003
Reconvergence credit        0.049     0.048     -0.001
Setup time                  0.612     0.676     +0.065
Cell delays                 5.364     6.061     +0.697
Wire delays                 0.180     0.519     +0.340
Slew at the D pin           1.239     1.759     +0.520
Largest load on the path    278 fF    330 fF    +52 fF
Slack                       +1.888    +0.769    -1.119
==========================  ========  ========  ========

The worst SRAM input, u_state_store.u_ram_1 A_DIN[7], is listed below. The
setup time is the SRAM's, which Liberty gives as negative.

==========================  ========  ========  ========
u_state_store A_DIN[7]      4_cts     Sign-off  Change
==========================  ========  ========  ========
Launch clock arrival        1.868     1.861     -0.007
Capture clock arrival       1.450     1.435     -0.015
Reconvergence credit        0.108     0.106     -0.001
Setup time                  -0.787    -0.762    +0.025
Cell delays                 4.000     5.724     +1.725
Wire delays                 0.097     0.151     +0.054
Slew at A_DIN[7]            0.220     0.246     +0.026
Cells on the data path      8         13        +5
Slack                       +4.547    +2.735    -1.813
==========================  ========  ========  ========

The worst input of u_line_buffer, u_ram_1 A_DIN[5], is listed below.

==========================  ========  ========  ========
u_line_buffer A_DIN[5]      4_cts     Sign-off  Change
==========================  ========  ========  ========
Launch clock arrival        1.831     1.871     +0.040
Capture clock arrival       1.514     1.501     -0.014
Reconvergence credit        0.049     0.048     -0.001
Setup time                  -0.714    -0.837    -0.123
Cell delays                 3.642     5.359     +1.717
Wire delays                 0.072     0.153     +0.081
Slew at A_DIN[5]            0.173     0.159     -0.015
Slack                       +4.900    +3.171    -1.729
==========================  ========  ========  ========

The loss of these paths and of a sample of the other 267 is split below in
nanoseconds. The clocks' share is included in the parts.

==============================================  ======  ========  ======  ========  ========  ======
Endpoint                                        4_cts   Sign-off  Loss    Netlist   Estimate  Slow
==============================================  ======  ========  ======  ========  ========  ======
u_window.row_4[0]                               +1.888  +0.769    -1.119  -0.014    -0.639    -0.466
u_state_store.u_ram_1 A_DIN[7]                  +4.547  +2.735    -1.813  -1.862    +0.439    -0.389
u_line_buffer.u_ram_1 A_DIN[5]                  +4.900  +3.171    -1.729  -1.183    -0.248    -0.297
u_line_buffer.u_ram_4 A_ADDR[0]                 +4.302  +2.638    -1.664  -0.552    -0.753    -0.358
u_line_buffer.u_ram_3 A_REN                     +3.243  +2.043    -1.199  -0.064    -0.717    -0.418
u_line_buffer.write_macro[0]                    +3.368  +2.188    -1.180  -0.030    -0.687    -0.463
u_window.gen_row_5.row_5[0]                     +2.060  +0.997    -1.063  +0.003    -0.622    -0.444
u_block_stats.u_ram A_WEN                       +2.611  +1.644    -0.967  -0.204    -0.405    -0.358
u_through_bus.stage_b[190]                      +5.594  +4.794    -0.800  +0.002    -0.555    -0.247
u_state_store.u_ram_0 A_BM[47]                  +6.433  +5.647    -0.786  -0.579    -0.024    -0.183
u_reset_core.stage2 RESET_B                     +7.408  +5.949    -1.458  -1.483    +0.090    -0.066
==============================================  ======  ========  ======  ========  ========  ======

The 267 endpoints are listed by class below, with the worst loss and the
mean of each part in nanoseconds.

===============  =========  ==========  =======  ========  ======  ==============
Class            Endpoints  Worst loss  Netlist  Estimate  Slow    Least at 4_cts
===============  =========  ==========  =======  ========  ======  ==============
SRAM inputs      173        1.813       -0.423   -0.182    -0.312  +2.521
Registers, scan  53         1.180       +0.023   -0.401    -0.347  +1.532
Through bus      34         0.800       -0.003   -0.443    -0.226  +5.455
Reset bounds     6          1.460       -1.483   +0.090    -0.065  +7.400
Clock gate       1          0.722       +0.038   -0.346    -0.415  +1.495
===============  =========  ==========  =======  ========  ======  ==============

3 Fix
-----

The flow is changed in three places.

- ``flow/rc_corners.tcl`` sources the fitted table and gives each corner of
  the flow (CORNERS) its C times sign-off's factor, 1.12 at slow and 0.88 at
  fast. It is the LAYER_PARASITICS_FILE, so placement, the tree and global
  route repair against the corners that sign-off judges. The own checks
  that time the tree stage read it with RC_CORNER, and the placement record
  of the wire-capacitance correlation takes the table unscaled, because it
  is judged against nominal extraction.
- ``flow/post_cts.tcl`` places the SRAM diodes before its repairs and runs
  repair_design, so that the tree stage rebuilds and times the nets into
  the SRAMs. ``flow/macro_antennas.tcl`` places them anew before global
  route.
- The tree stage's repair_design keeps 60% of each slew limit in hand
  (CTS_SLEW_MARGIN, 1.0 of 2.5 ns), so that long nets get stronger drivers.

4 Before and after
------------------

The release layout and the flow with the fix, both from the release
floorplan and placement settings, are compared below. The routed side of
the comparison is sign-off's slow-corner extraction, and the sign-off
figures are those of ``signoff run --only timing`` on each layout.

==============================================  ===============  ===============
Figure                                          Release flow     With the fix
==============================================  ===============  ===============
WNS after the tree                              +0.821 ns        +0.777 ns
WNS routed, sign-off's parasitics               +0.769 ns        +0.770 ns
Shift (limit 0.3 ns)                            -0.052 ns        -0.006 ns
Endpoints that met 0.6 ns and fail              0                0
Endpoints that lose more than 0.6 ns            267              11
Worst loss                                      1.813 ns         0.875 ns
Worst loss, under 1.5 ns after the tree         0.722 ns         0.100 ns
Worst loss, SRAM inputs                         1.813 ns         0.875 ns
Worst loss, registers and scan data             1.180 ns         0.676 ns
Worst loss, reset bounds                        1.460 ns         0.182 ns
Setup at sign-off, func slow                    +0.771 ns        +0.771 ns
Hold at sign-off, func fast                     +0.031 ns        +0.072 ns
Setup at sign-off, shift slow                   +5.775 ns        +5.303 ns
clk_core mean latency at sign-off               1.748 ns         1.722 ns
Cells after the tree                            23,120           23,827
Cell area after the tree                        485,025 um2      493,773 um2
Cells, routed                                   25,048           25,816
Cell area, routed                               499,127 um2      508,756 um2
==============================================  ===============  ===============

``make slack-compare`` on the fixed layout gave the line below.

::

    PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.777 ns, routed 0.770 ns (shift -0.006, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS

Each part of the fix was also run alone on the release placement. The
figures below are at the slow corner against sign-off's extraction.

=========================  ===========  ==========  ==========
Flow                       Over 0.6 ns  Worst loss  WNS shift
=========================  ===========  ==========  ==========
Release                    267          1.813 ns    -0.052 ns
Slow-corner C alone        58           1.100 ns    -0.012 ns
SRAM diodes alone          164          1.757 ns    -0.059 ns
Both                       45           0.971 ns    -0.019 ns
Both and the slew margin   11           0.875 ns    -0.006 ns
=========================  ===========  ==========  ==========

With the slow-corner C alone, 56 of the 58 were SRAM inputs of
u_state_store and u_line_buffer whose nets global route rebuilt. With both,
36 of the 45 were u_window registers on long nets.

The flow gives the same layout on every run, so four more placements were
made for both flows, at PLACE_DENSITY 0.70 and 0.74 (0.60 places at the
floor of 0.67) and with the placer's seeds 2 and 3. They are listed below.

=====================  =======================================  =======================================
Placement              Release flow: shift, over 0.6, worst     With the fix: shift, over 0.6, worst
=====================  =======================================  =======================================
Release settings       -0.052 ns, 267, 1.813 ns                 -0.006 ns, 11, 0.875 ns
Density 0.70           +0.037 ns, 395, 1.895 ns                 +0.036 ns, 93, 1.036 ns
Density 0.74           -0.017 ns, 440, 1.883 ns                 +0.144 ns, 31, 1.096 ns
Seed 2                 +0.011 ns, 384, 1.676 ns                 +0.050 ns, 42, 1.245 ns
Seed 3                 -0.165 ns, 397, 1.545 ns                 +0.049 ns, 7, 0.697 ns
=====================  =======================================  =======================================

On every placement no endpoint that met 0.6 ns after the tree failed, and
routed WNS lay within 0.3 ns of the post-CTS figure. With the fix, the
endpoints under 1.5 ns after the tree lost at most 0.121 ns, against 0.722
before, and no endpoint lost more than 43% of its post-CTS slack, against
66%. The largest losses left are SRAM inputs, up to 1.245 ns, registers,
up to 0.988 ns, and on one placement the reset bounds, 1.012 ns. Every
endpoint that lost more than 0.6 ns had at least 1.69 ns after the tree,
against 1.49 ns before.

5 Class margins
---------------

What the SRAM inputs still lose arises at global route. Its hold repair
pads the SRAM inputs to the hold margin of 0.1 ns at the fast corner, and
sizes their drivers down to do so. On the fixed release layout it took
rebuffer8564 from sg13g2_buf_2 to sg13g2_buf_1, which cost
u_line_buffer.u_ram_4 A_ADDR[0] 0.64 ns of its 0.74 ns loss. The tree stage
cannot see this, so the class needs a margin of its own. The largest loss
over the five placements above was 1.245 ns, and on the layout of release
1.3, with spare cells, it was 1.400 ns (section 6). The clock-tree margin
for SRAM data, address and control inputs is therefore 1.5 ns
(CTS_SRAM_INPUT_MARGIN), with 0.1 ns to spare.

The paths from the reset pins lose when global route buffers a reset net,
1.460 ns on the release layout and up to 1.012 ns with the fix. They get a
margin of 1.6 ns (CTS_RESET_MARGIN).

The tree's repair takes one margin for every endpoint, so these two are
checked rather than repaired. ``flow/post_cts.tcl`` times both classes
after its repair and stops the flow if either keeps less than its margin.
On the release 1.3 layout the SRAM inputs kept at least 1.655 ns and the
108 endpoints reached from the reset pins at least 1.904 ns.

6 The release 1.3 layout
------------------------

Release 1.3 places spare cells after global placement (Spare cells in the
release layout), which moved the placement, so the fix was judged again on
that layout. The endpoints are listed by class below, from ``make
slack-compare`` of the release run of release 1.3 (4_cts with the corner
estimate against sign-off's slow-corner extraction of the routed block).

===============  =========  ===========  ==========  ==============
Class            Endpoints  Over 0.6 ns  Worst loss  Least at 4_cts
===============  =========  ===========  ==========  ==============
SRAM inputs      716        68           1.400 ns    +1.655 ns
Registers        10,063     30           0.898 ns    +0.739 ns
Through bus      1,152      1            0.630 ns    +2.397 ns
Reset bounds     8          4            0.808 ns    +7.256 ns
All              11,939     103          1.400 ns    +0.739 ns
===============  =========  ===========  ==========  ==============

The worst loss is u_line_buffer.u_ram_1 A_ADDR[4], from +3.328 ns after the
tree to +1.927 ns. The endpoints that kept under 1.5 ns after the tree lost
at most 0.191 ns (u_pixel_in.since[13], from +1.443 to +1.252 ns). Post-CTS
WNS is +0.739 ns and the routed WNS +0.766 ns, 0.027 ns above it, and no
endpoint that met its post-CTS margin fails. The placement of the spares
is what separates this from the five placements above, on which the fix
left at most 93 endpoints over 0.6 ns.

7 Not run
---------

Only sign-off's timing group was run on the fixed layout, with the own
checks slack-compare, clock-report-cts, clock-report, rc-settle and
rc-correlation. The whole sign-off run, functional ECO 1 on the new block,
the hand-off views, the equivalence proof, scan-sim and xprop-sim were not
run. rc-settle passes on the fixed layout (largest change 1.1%, clock wire
C). rc-correlation still misses both records, placement at a median of
17.5% with 81.1% of long nets within 25% (16.9% and 85.5% on the release
layout) and global route at 11.9% with 77.7% within 15% (11.7% and
78.4%).

The four other placements and the runs of each part alone were judged with
an extraction made as sign-off makes it, which reproduces sign-off's SPEF
of the release layout byte for byte, and not with sign-off itself. The
stage figures and the ECO still estimate with the nominal table. The tree
stage checks the SRAM inputs and the reset paths against their own margins
but does not repair them to those margins, and slack-compare does not
judge them against those margins. The slew margin was tried at
60% and 50% on the release placement only, and 50% left 52 endpoints over
0.6 ns.
