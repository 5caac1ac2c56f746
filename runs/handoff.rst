Hand-off views
==============

``make handoff`` writes the views that the chip team receives and reads
each one back. Its first version made the LEF, the netlist and the Liberty
views from the routed database, which the sign-off report does not record,
so only the SPEF was tied to the judged layout. The Liberty views held mode
func alone and kept the block's 5% derates, the netlist kept the antenna
diodes, and the LEF's antenna figures went unchecked.

1 Changes
---------

Every view is now written from the DEF and GDS whose SHA-256 the last
sign-off report records, and from the constraints that it records. The
target stops before any view is written when the report's verdict is not
PASS or when one of those files differs from the judged one
(``flow/handoff_judged.tcl``). The checks compare the DEF, the GDS copy and
both SDC files with the same digests again, so the views are never checked
against a layout that changed after they were written.

The views that changed are listed below.

==============================  ======================================  ======================================
View                            Before                                  After
==============================  ======================================  ======================================
Liberty                         func only, one a corner, with the 5%    func and shift, one a mode and corner
                                derates (``wiarton_logo_CORNER.lib``)   (``wiarton_logo_MODE_CORNER.lib``),
                                                                        without derates
Netlist without physical cells  fill left out, 3,040 antenna diodes     fill and diodes left out
                                kept (28,462 cells)                     (``wiarton_logo.v``, 25,422 cells)
Netlist with physical cells     none                                    every placed cell
                                                                        (``wiarton_logo_physical.v``, 59,575)
LEF antenna figures             written, not checked                    checked against the routed DEF
Layout read by the views        routed database                         judged DEF
==============================  ======================================  ======================================

The SPEF names the diodes, so the parasitics and the resolved SDC are now
read back on the physical netlist. A new check times every data port of
each Liberty view, placed in a wrapper, against flat timing of the physical
netlist with sign-off's SPEF at the view's corner, with the mode's case
analysis, loads and port exceptions, no derate and propagated clocks. A
port may differ by 0.05 ns, and the median over all ports by 0.01 ns
(``flow/handoff_check_timing.tcl``).

The LEF check sums the gate and
diffusion areas of the cells on each pin's net from the kit's LEF, and
finds each layer's partial metal area as that layer's metal joined to the
pin through it and the layers below, vias included, outside the pin's own
shape.

The SPEF check read the three files into one set of parasitics, so a
net missing from one file kept the parasitics of the file before. Each file
is now read under its own name.

2 Run on the layout of sign-off run 4
-------------------------------------

The views were built from the copy of the routed block that run 4 of the
Sign-off runs of 2026-12-20 (section 8) judged, with that run's report,
while the flow's own folder was being rebuilt. The report records the DEF
under the flow's folder, so the recorded name was given on the command
line. ``make handoff`` itself, which first runs the flow's ECO stage, was
not run::

    make handoff-views handoff-checks HANDOFF_DIR=build/hand-dev/run \
      ECO_RESULTS=$PWD/build/flow-r4/orfs/results/ihp-sg13g2/wiarton_logo/eco \
      SIGNOFF_DIR=build/signoff-r4/wiarton_logo \
      HANDOFF_RECORDED_LAYOUT=build/flow/orfs/results/ihp-sg13g2/wiarton_logo/eco/6_final

Both targets passed in 123 s and again in 139 s on 4 threads, about 17 s of
it for the views. Some lines of the checks::

    handoff_judged: 4 sources equal the inputs of the passing sign-off run in build/signoff-r4/wiarton_logo
    handoff_check_lef: antenna figures compared on 763 signal pins and 1606 partial metal areas
    handoff_check: wiarton_logo.v holds every cell of the DEF but its 34153 physical-only ones
    handoff_check: wiarton_logo_physical.v holds every cell of the DEF, 59575 of 61 types
    handoff_check: wiarton_logo_func.sdc read, worst setup 0.556 ns, hold 0.186 ns
    handoff_check_timing: wiarton_logo_func_slow_1p08V_125C.lib hold slack of 757 ports, view minus flat: median -0.0001 ns, worst -0.0259 ns at cfg_addr[0]

The results of the checks are listed below.

==============================  ==================================================
Check                           Result
==============================  ==================================================
Sources                         DEF, GDS, func.sdc and shift.sdc equal run 4's
                                inputs, verdict PASS
LEF                             1,902.24 x 1,128.88 um, 779 pins on their edges,
                                antenna figures of 763 signal pins equal to the
                                DEF's (1,606 partial metal areas)
Netlist without physical cells  25,422 cells linked, the DEF's 59,575 less 31,113
                                fill and 3,040 diodes
Netlist with physical cells     59,575 cells linked, equal to the DEF for each of
                                the 61 cell types
Liberty                         777 pins in each of the six views, clock tree
                                delay 0.579, 0.374 and 0.258 ns (clk_cfg) from
                                slow to fast in both modes
Liberty against flat timing     setup within 0.0045 ns and hold within 0.0315 ns
                                at every port, medians within 0.0002 ns
SPEF                            34 drivers without a load and without parasitics
                                in each file
SDC                             func setup 0.556 ns and hold 0.186 ns, shift
                                setup 5.797 ns and hold 0.186 ns (slow corner)
==============================  ==================================================

The 14 pins cfg_wdata[31:18] join no gate and no diode, so they carry no
antenna figure. The largest difference between a view and flat timing is
the hold slack at cfg_addr[0], whose input buffer drives its wire with a
0.42 ns delay from an ideal edge.

3 Faults
--------

Each check was seen to fail once on a copy of the views with one fault, run
as ``make handoff-checks HANDOFF_DIR=COPY``, or on a copy of the sign-off
report run as ``make handoff-views SIGNOFF_DIR=COPY``. The faults and what
was reported are listed below.

========================================================  ==========================================================
Fault                                                     Reported
========================================================  ==========================================================
report verdict FAIL                                       verdict is FAIL, not PASS, and no view is written
report digest of 6_final.def changed                      the DEF differs from the one that the run judged
report digest of 6_final.gds changed                      the GDS differs from the one that the run judged
report digest of func.sdc changed                         func.sdc differs from the one that the run judged
layout read without its recorded name                     the run did not judge the DEF and the GDS
DEF changed after the views were written                  the DEF is not what the sign-off run judged
LEF pin cfg_ack moved 5 um off the south edge             cfg_ack touches no edge
every antenna statement taken out of the LEF              2,653 faults, gate, diffusion and metal areas of 0
fmb_in[0] Metal5 partial metal area set to 16.9191 um2    16.9191 um2 in the LEF, 169.1910 from the routed wires
one diode taken out of the physical netlist               3,039 sg13g2_antennanp, the DEF gives 3,040
one diode left in the netlist without physical cells      1 sg13g2_antennanp, the DEF gives 0
one cell replaced by a name that the kit lacks            no Liberty cell, and the nand2_1 count one short
Liberty pin mask_eol renamed in the slow func view        port mask_eol missing
slow func view written with the 5% derates                801 faults, medians -0.0893 ns setup, -0.0887 ns hold
fast func view written with the 5% derates                243 faults, medians -0.0429 ns setup, -0.0430 ns hold
slow func view renamed as the slow shift view             no arcs for scan_en or the resets' hold, reset setup
                                                          1.1 to 1.4 ns apart
SDC port cfg_req misspelt in func                         port not found, as a warning
net of cfg_addr[0] taken out of the typical SPEF          cfg_addr[0] drives 1 pin but has no parasitics
========================================================  ==========================================================

Before the SPEF check was changed, the copy without the net of cfg_addr[0]
passed, because that net kept the parasitics of the slow file. The fast
view with derates was judged by the two sessions of the timing check run
directly, not through the make target.

4 Not checked
-------------

The GDS copy is compared with the judged GDS by digest only. The LEF's
obstructions, side areas, cut areas and maximum ratios are not checked. The
model writer leaves out exceptions that have -through or -to, which here
are the bounds between clk_core and clk_cfg, so a port path under such a
bound is timed as an ordinary path in the views. The timing check sets
every path between the two clocks false in both sessions and therefore does
not see those paths. The views' minimum period of each clock includes the
mode's clock uncertainty. Neither netlist carries supply connections. The
target was not yet run on the flow's own folder after a new sign-off run.
