RC fit and wire-capacitance correlation
=======================================

The routed block (6_final of the ECO variant) was extracted with OpenRCX
and the kit's rules, and its signal-net wire capacitance was compared with
the estimates at placement (3_place) and global route (5_1_grt) of the
final flow. The Wiarton-LOGO block implementation specification, Flow
bring-up, asks for a median error within 5% at global route with 90% of
nets over 100 um within 15%, and within 10% and 25% at placement. Both
records still miss. ``make rc-fit rc-correlation`` repeats the figures of
sections 1 to 4 in about 30 s. ``make rc-split``, given the sign-off's
extraction as in section 7, repeats those of section 5, and
``make rc-grt-trial`` makes the trials of section 6.

1 What is compared
------------------

Both sides hold wire capacitance alone. The SPEF is written with
``PIN_CAP NONE``, and the capacitance at its pin nodes is that of the wire
reaching them (a median 0.08 fF, where an inverter's input alone has
2.7 fF). An estimate with every layer and wire at 0 F/um gives 0 fF on
every net. Each net's SPEF total
was found equal to the sum of its ground and coupling entries (26,338
nets, largest difference 8e-6 relative), so coupling to other signal nets
counts once in full on the extracted side, as the estimates' per-layer C
does. No supply net is written. Coupling is 63% of all extracted
capacitance.

A net is judged when it is a routed signal net, not a clock, has a driver
and a load in the SPEF's connections and has the same pins, by instance and
pin name, in the estimate (a pin count until release 1.8, which let a net
that repair had renamed or rewired stand for another wire, runs/eco4.rst). Two faults of the scripts were found and fixed:

* The placement estimate leaves every net driven by a tie cell at 0 fF.
  These 2,129 nets (a tie output with its diode, reset or SRAM pins, 50 of
  them over 100 um) were judged at -100%. A
  tie-driven net is now left out of a record where its estimate is 0 and
  counted apart. The global-route estimate gives them a value, so they stay
  in that record.
* The driver and load of a net were not checked. The SPEF's ``*CONN``
  directions are now read, and a connection without I, O or B fails the
  check. Of the 26,338 extracted nets, 14 have a driver alone (unread
  cfg_wdata inputs with one pin each), and none of them was matched.

The flow's placement record skips a further 2,695 of its 22,670 nets
(clock nets, and nets whose pins were changed by the clock tree, repair or
the ECO) and the global-route
estimate 11 of 25,255.

2 Cause of the scatter
----------------------

The capacitance per micron of routed wire depends on the neighbours. Of
the nets over 100 um routed for 90% or more on one layer, the extracted
C/um spans the ranges below (10th to 90th percentile).

=======  ====  ==================
Layer    Nets  C/um (fF/um)
=======  ====  ==================
Metal2   24    0.122 to 0.184
Metal3   495   0.148 to 0.216
Metal4   71    0.141 to 0.231
Metal5   358   0.119 to 0.218
=======  ====  ==================

A fixed per-layer value therefore cannot follow the extraction even on the
routed geometry itself. The previous table, fitted to the routed lengths by
layer, left a median error of 14.1% on those same lengths. The bias
follows the coupling share. With the new table, the long nets in the lowest
third of coupling share are estimated 8.6% high at global route and those
in the highest third 5.6% low (placement +17.0% and -12.9%). Short nets add the pin access, which neither estimate
models. The capacitance that the global-route estimate reads back per
layer at 1 fF/um puts more wire on Metal4 and Metal5 than the router does
(1,751 against 1,248 mm of the matched nets' wire) and exceeds the routed
length by a median 16% on nets over 100 um. Section 5 shows that most of
this excess is the estimate's own pricing of crowded wire, not length.

3 Fit
-----

Per-layer C is now fitted to the length that the global route's estimate
puts on each layer, read back from the estimate itself by giving one layer
1 fF/um and the others none. The placement wire (``set_wire_rc -signal``)
is fitted to the Steiner length in the same way. The fit takes the least
mean absolute log ratio over every matched net that has an estimated
length. Resistance is still fitted
to the routed geometry with its vias (median error 0.0%). The values are
listed below.

=========  ===========  ===========
Layer      Before       After
=========  ===========  ===========
Metal2     0.145 fF/um  0.156 fF/um
Metal3     0.180 fF/um  0.178 fF/um
Metal4     0.162 fF/um  0.145 fF/um
Metal5     0.161 fF/um  0.146 fF/um
Placement  0.165 fF/um  0.191 fF/um
=========  ===========  ===========

The other fits tried are listed below. Each figure is the median error
and the share of nets over 100 um within the record's tolerance, on the
same nets as the results.

==================================  ==================  ================================
Fit                                 Figures             Result
==================================  ==================  ================================
Global route, relative least        14.2%, 69.1%        biased 8.8% low
squares
Same, with a C per pin              14.0%, 70.4%        no gain
Global route, least mean relative   12.9%, 74.9%        biased 3.9% low
error
Global route, per-via C             none                OpenROAD's set_layer_rc refuses
                                                        it (EST-0206), and the flow's
                                                        global-route estimate gives vias
                                                        none
Placement, horizontal and vertical  18.3%, 67.9%        fewer long nets within; not used
Placement, relative least squares   0.004 fF/um         pulled down by nets that moved
                                                        after placement
==================================  ==================  ================================

4 Results
---------

The figures before and after are listed below. "Flow" is the flow's own
3_place_wire_cap.csv, written at placement with the platform's table. "Table"
means 3_place or 5_1_grt estimated again offline with flow/rc_table.tcl, which
the flow does not source.

========================  ==================  ==================  ==================
Record                    Before              Measurement fixed   New table
========================  ==================  ==================  ==================
Placement, flow           22.4%, 69.2% of     19.6%, 70.3% of     19.6%, 70.3%
                          3,345 within 25%    3,295               
Placement, table          not judged          20.7%, 65.1%        19.5%, 73.8%
Global route, table       13.3%, 67.2% of     13.3%, 67.2%        12.7%, 73.6%
                          4,405 within 15%                        
========================  ==================  ==================  ==================

The check's lines::

    PASS rc-fit: 6_final, lengths of 5_1_grt and 3_place, layers Metal2 Metal3 Metal4 Metal5 fitted, median error C 12.7% on 25244 global-route nets and 19.5% on 17846 placement nets with a Steiner length, R 0.0%, table flow/rc_table.tcl; not fitted (under 1% of the estimated wire): Metal1 TopMetal1
    placement, flow       17846  2129   19.6%   -9.6%    3295   70.3%  median 10%, 90% within 25%
    placement, table      17846  2129   19.5%    0.0%    3295   73.8%  median 10%, 90% within 25%
    global route, table   25244     0   12.7%    0.1%    4405   73.6%  median 5%, 90% within 15%

The error falls with length. The global-route record by routed length is
listed below.

==============  =====  ======  ======
Routed length   Nets   Median  Bias
==============  =====  ======  ======
up to 10 um     7,646  18.3%   -2.0%
10 to 30 um     6,856  13.5%   -0.5%
30 to 100 um    6,337  10.3%   +2.0%
100 to 300 um   2,671  9.2%    +1.0%
over 300 um     1,734  7.2%    -1.1%
==============  =====  ======  ======

5 Error split
-------------

The error of each record was split by cause on the 17,846 nets that all
three records judge (3,295 of them over 100 um). The reference in sections
5 to 7 is the sign-off's extraction of the same routed DEF at the typical
corner (``typ_1p20V_25C.spef`` of the r4 sign-off), which OpenRCX made in
OpenROAD with the same rules and which timing sign-off reads. The layout
tool's own extraction of section 1 differs from it mainly on short nets.
The median ratio of the two, over all routed signal nets, is listed below.

==============  =====  ============================
Routed length   Nets   Section 1 over sign-off's
==============  =====  ============================
up to 10 um     7,646  1.168
10 to 30 um     6,856  1.072
30 to 100 um    6,337  1.050
100 to 300 um   2,671  1.019
over 300 um     1,746  1.009
==============  =====  ============================

Against the sign-off's extraction, and with the table in force, the records
on their own nets (17,846 at placement, 25,244 at global route) are 19.6%
and 69.4% within 25% (placement, flow), 21.0% and 71.4% (placement, table)
and 14.1% and 70.8% within 15% (global route, table, biased 7.7% high).

Each estimate E of a net is the extracted capacitance X times five
factors::

    E / X = L_G / L_R  *  (P_G / L_G) / (P_R / L_R)  *  P_C / P_G  *  E / P_C  *  P_R / X
            length        layer mix                     crowding      value       scatter

L_R is the routed length, read from the routed DEF. L_G is the length of
the estimate's own route. At global route it is read from the estimate's
resistance with 1 ohm/um on one layer and none on the other layers or on
the vias (the ``<layer>_route_um`` columns of ``scripts/wire_cap.tcl``), and
at placement it is the Steiner length. P_R, P_G and P_C price the routed
wire, the route's wire and the capacitance read back per layer (section 3)
with a C/um per layer fitted to the routed lengths: 0.141, 0.194, 0.182 and
0.184 fF/um on Metal2 to Metal5. Scatter is therefore the spread of the
extracted C/um about those values. Crowding is the rise of the estimate's
capacitance above its route's length times those values, and value is the
table's C/um against the routed one. A placement estimate has neither
layers nor crowding. The factors of each record are listed below, as the
median error over all nets and the share of nets over 100 um within the
record's tolerance (25% at placement, 15% at global route).

===========  ================  ================  ===================
Factor       Placement, flow   Placement, table  Global route, table
===========  ================  ================  ===================
Length       6.6%, 89.0%       6.6%, 89.0%       3.4%, 97.8%
Layer mix    none              none              1.9%, 98.8%
Crowding     none              none              12.3%, 46.1%
Value        6.8%, 100%        8.6%, 99.0%       6.8%, 36.0%
Scatter      13.8%, 82.5%      13.8%, 82.5%      13.8%, 60.0%
Record       19.6%, 69.4%      21.0%, 71.4%      13.1%, 73.0%
===========  ================  ================  ===================

The global route's own route follows the router. Its length is within 3.4%
of the routed length (median), 97.8% of the long nets lie within 15%, and
its total on these nets is 2.4% over the routed wire. Its layers differ
more (section 6), but the routed C/um of Metal3, Metal4 and Metal5 lie
within 7% of each other, so the layer mix moves the capacitance by 1.9%.
The length and layer of the global route carry little of the error.

The excess of 16% in section 2 is crowding. The estimate prices a wire a
median 12.3% above its length times the layer's value (bias +9.3%, and
+23% on nets over 300 um), and the fitted table lies 13% under the routed
C/um to make up for it on average. The rise is largest where the extracted
C/um is largest, and its logarithm correlates with that of the scatter at
-0.62 on nets over 100 um, so crowding follows part of the density
dependence of section 2. It helps. The global route priced with the
routed C/um on its route and one scale would give 15.3% and 59.9% within
15%, its read-back lengths with one scale 14.0% and 67.5%, and the same
with a value per layer refitted to them, as rc-fit does, 12.7% and 74.2%.

Scatter is the floor of any per-layer table. The routed geometry itself,
priced with the best value per layer, leaves 13.8% and 60.0% of the long
nets within 15% (82.5% within 25%). Placement has no crowding, so its
length and scatter add. The global-route record by routed length is listed
below (median error, with the bias in parentheses).

==============  =====  ============  ============  ============  ============
Routed length   Nets   Length        Crowding      Scatter       Record
==============  =====  ============  ============  ============  ============
up to 10 um     5,014  7.0 (-3.0)    19.3 (+18.7)  15.3 (-4.8)   19.0 (+10.2)
10 to 30 um     4,617  3.5 (+1.0)    9.8 (+5.7)    13.6 (-1.7)   13.7 (+4.7)
30 to 100 um    4,920  3.0 (+1.5)    8.5 (+3.5)    13.6 (+5.8)   12.1 (+6.3)
100 to 300 um   2,129  2.3 (+2.1)    12.9 (+12.0)  12.8 (+3.7)   9.8 (+2.7)
over 300 um     1,166  2.0 (+1.6)    23.3 (+23.3)  10.4 (-4.4)   6.8 (+0.1)
==============  =====  ============  ============  ============  ============

Pin access is small. On nets up to 10 um the global route's route lacks
under 0.1 um of routed wire per pin, and the extraction lies 0.014 to
0.021 fF per pin above the routed wire's pricing, a median 4.8% of their
capacitance (0.90 fF). The extraction of section 1 puts 0.033 to 0.056 fF
per pin there, about twice as much. The short nets by pin count are listed
below.

====  =====  ==============  ============  ============  ===============
Pins  Nets   Route lacks     Extra C       Scatter bias  Global route
====  =====  ==============  ============  ============  ===============
2     3,588  0.04 um/pin     0.014 fF/pin  -4.6%         19.3% (+8.5%)
3     1,312  0.09 um/pin     0.021 fF/pin  -5.1%         18.2% (+12.6%)
4, 5  114    0.07 um/pin     0.018 fF/pin  -5.0%         22.5% (+21.9%)
====  =====  ==============  ============  ============  ===============

The error of short nets at global route therefore comes from crowding and
scatter, and at placement (26.4%) from the Steiner length (15.8%) and
scatter (15.3%). Against the extraction of section 1 the split is alike
(global route 12.2%, with length 3.4%, layer mix 1.4%, crowding 12.3% and
scatter 13.2%, and 75.8% within 15%).

6 Global route that follows the router
--------------------------------------

The router's layer use was compared with the global route's own route on
the nets over 100 um, as listed below (the 17,830 nets of the trials).

=======  =========  =========  ==========  =============
Layer    Routed     Route      Read back   Routed/route
=======  =========  =========  ==========  =============
Metal2   103.2 mm   80.7 mm    90.5 mm     1.280
Metal3   384.5 mm   273.5 mm   300.7 mm    1.406
Metal4   253.1 mm   282.7 mm   339.7 mm    0.895
Metal5   475.1 mm   611.1 mm   754.2 mm    0.777
Total    1,215.9    1,248.0    1,485.1     0.974
=======  =========  =========  ==========  =============

To move wire from Metal4 and Metal5 down to Metal2 and Metal3, the
clock-tree stage of r4 (4_cts) was routed again with lower reductions on
Metal2 and Metal3 and higher ones above. Each trial ran
``scripts/rc_global_route.tcl`` through ``make rc-grt-trial`` on 4 threads,
with the floorplan's routing layers (``flow/fastroute.tcl``), the stage's
SRAM diodes (``flow/macro_antennas.tcl`` as committed for r4, both named
by ``TRIAL_HOOKS``) and
``flow/rc_table.tcl`` sourced, and was estimated as 5_1_grt is. No repair
follows a trial, so the routes are compared on the 17,830 nets that every
record judges and that keep their name and pins in 4_cts, 5_1_grt and
6_final. Nets that the repair buffered or gave a diode, and nets that the
ECO changed, fall out. Each route is judged with its values per layer
refitted to its own read-back lengths, as rc-fit would do after a flow run
with it. A trial is made and judged as below, with the r4 results given
in ``FLOW_RESULTS`` and the sign-off's extraction as in section 7::

    make rc-grt-trial TRIAL=t3 TRIAL_ADJUST="0.20 0.10 0.30 0.30"
    make rc-split RC_TRIALS="t0 t1 t2 t3 t4"

The trials are listed below, with the overflow against the adjusted
capacity. No gcell edge of any trial lacks real tracks.

========  ========================  ==================  ==========================  =============
Route     Adjustment Metal2 to 5    Overflow (edges)    Routed/route Metal2 to 5    Record
========  ========================  ==================  ==========================  =============
5_1_grt   0.65, 0.50, 0.15, 0.15    11,798 (5,074)      1.28, 1.41, 0.90, 0.78      12.7%, 74.2%
t0        0.65, 0.50, 0.15, 0.15    11,358 (4,843)      1.27, 1.39, 0.92, 0.79      13.5%, 69.5%
t1        0.50, 0.30, 0.20, 0.20    6,324 (2,859)       1.11, 1.21, 0.99, 0.86      13.5%, 69.0%
t2        0.35, 0.20, 0.25, 0.25    5,770 (2,545)       1.03, 1.16, 1.02, 0.88      13.5%, 68.2%
t3        0.20, 0.10, 0.30, 0.30    3,717 (1,618)       0.97, 1.09, 1.04, 0.93      13.5%, 68.5%
t4        0.65, 0.50, 0.40, 0.40    28,506 (11,723)     1.11, 1.26, 0.94, 0.82      13.5%, 70.0%
========  ========================  ==================  ==========================  =============

The trial t3 brings every layer within 10% of the router and cuts the
overflow to a third, and the capacitance record does not move. The length
and layer of the global route were already close, and the layer mix
carries 2% (section 5). Trial t0, with the flow's own values, is 0.8
points worse in median and 4.7 points in share than 5_1_grt on the same
nets. 5_1_grt was routed with the platform's values, then repaired and
partly rerouted, and which of these makes the gap was not measured. That
gap between two routes of one placement is larger than any change made by
the adjustments.

Detailed routing of t0 and t3 in a session of their own (4 threads, the
flow's detailed-route options, without repair or antenna rounds) took
183 s, with 1 violation left after 64 iterations, and 24 s with none. The
router's layer split of the two came out within 3% on every layer. The
flow's own detailed route of r4 took 87 s on 8 threads. Each was run once.

No change of the adjustments is proposed for the estimates, because none
of them moves the capacitance record. The setting that makes the global
route follow the router is that of t3.

7 Refitting the table
---------------------

``make rc-fit`` fits a new table from the routed block and the lengths of
its 5_1_grt and 3_place and writes it to the build folder; ``make
rc-table`` runs it and copies the table into ``flow/rc_table.tcl``, which
the flow reads at every step that estimates parasitics
(LAYER_PARASITICS_FILE). Sign-off's own checks fit and judge but never
change the table in force. The table now names the
routed block that it was fitted to (a SHA-256 of the routed DEF without its
comment lines), and rc-fit reports the largest relative change of any value
against the table in force: C and R of each layer, R of each via, and the
placement's signal and clock wires. ``make rc-settle`` runs rc-fit and
passes when no value moved by more than ``RC_TOLERANCE`` (0.02) and the
table in force was fitted to another routed block. It fails when the table
moved more, when the table in force names no block (as the present one),
or when it was fitted to the same block, because a second fit of one block
cannot show that the flow has settled. The step is repeated as below until
rc-settle passes.

#. Run the flow with the table in force.
#. Run ``make rc-settle``; if it fails, ``make rc-table`` adopts the new
   table and the flow runs again.

A tolerance of 2% lies above the noise of the fit itself. Fits to two
random halves of the nets differ by 0.5% to 1.1% per layer on average
(3.0% at most, on Metal5), and a fit started from another table lands
within 0.1%. It is close to what a reroute moves, since the values
refitted to 5_1_grt and to t0 differ by 1.4% on Metal3, so settling may
take more than one flow run.

The fit takes the sign-off's extraction when it is named, with the DEF
that was extracted::

    make rc-settle ROUTED_SPEF=build/signoff/wiarton_logo/parasitics/typ_1p20V_25C.spef \
                   ROUTED_DEF=build/signoff/wiarton_logo/layout/final.def

Fitted to the r4 sign-off extraction, the table would change as listed
below. It was written to the build folder only, and ``flow/rc_table.tcl``
is unchanged.

=========  =============  ==============  ======
Value      In force       Sign-off fit    Change
=========  =============  ==============  ======
Metal2 C   0.1555 fF/um   0.1428 fF/um    -8.2%
Metal3 C   0.1785 fF/um   0.1607 fF/um    -9.9%
Metal4 C   0.1453 fF/um   0.1446 fF/um    -0.5%
Metal5 C   0.1456 fF/um   0.1452 fF/um    -0.3%
Placement  0.1914 fF/um   0.1781 fF/um    -7.0%
Metal2 R   0.432 ohm/um   0.449 ohm/um    +3.8%
=========  =============  ==============  ======

With it, the global-route record against the sign-off's extraction goes
from 14.1% (bias +7.7%) and 70.8% within 15% to 13.1% and 71.8%, and the
placement record with the table from 21.0% and 71.4% to 19.7% and 70.9%
(25,244 and 17,846 nets). ``rc-settle`` fails on it, because the table in
force names no routed block.

8 Faulty inputs
---------------

Each changed script was given a faulty input and failed. The settling
check was also given a good step, which passed.

==============  ===========================================  ==========================================================
Check           Bad input                                    Result
==============  ===========================================  ==========================================================
rc-fit          global-route lengths without Metal3_um       ``has no column Metal3_um``, no table written
rc-fit          5_1_grt.odb missing                          ``no 5_1_grt.odb in build/rc/none/``
rc-correlation  SPEF without the ``*CONN`` directions          ``no direction I, O or B in '*I *27828:A *D sg13g2_inv_1'``
rc-correlation  Liberty without tie cells                    ``no tie cell in ...``
rc-correlation  tie nets given 1.5 fF in the placement       all 19,975 nets judged, none left out as ties
                estimate
rc-split        estimates made with Metal3 C 10% higher      ``18015 of 21393 estimates over 1 fF differ from ...
                than the table named                         applied to their lengths by more than 1%``
rc-split        global-route estimate without the route      ``has no column Metal1_route_um``
                lengths
rc-split        ``ROUTED_SPEF`` without ``ROUTED_DEF``       ``ROUTED_SPEF is given without ROUTED_DEF``
rc-fit          ``ROUTED_SPEF`` naming a missing file        ``no none.spef in build/signoff-r4/wiarton_logo/parasitics/``
rc-settle       previous table of another block, Metal3 C    FAIL, ``largest change 2.8% (Metal3 C) ... run the flow
                2.9% above the new fit                       with the new table and fit again``
rc-settle       previous table of another block, same        PASS, ``largest change 0.0% ... settled``
                values
rc-settle       previous table fitted to the same block      FAIL, ``the previous table was fitted to this same routed
                                                             block, not to a run made with it``
rc-grt-trial    three adjustments in ``TRIAL_ADJUST``        ``TRIAL_ADJUST needs four values, Metal2 to Metal5``
==============  ===========================================  ==========================================================

9 Not met and not checked
-------------------------

Neither record meets its target, with the flow's own estimates, with the
table or with either of the layout tool's other estimate models
(section 11). The limit is the density dependence of C/um in section 2,
which no per-layer value follows, and which the estimator's crowding and
its extraction rules follow only in part. OpenROAD's estimator takes
neither a via nor a per-pin capacitance, nor a factor for crowded wires.
The layout tool's estimator does price crowded wires, by default at about
0.68 and 1.64 times the layer's C for a lone and a crowded wire, which is
why the table in force lies about 13% under the routed C/um; a fit of both
factors with C gains nothing (section 11). TopMetal1 carries 133 um of
estimated signal wire and none routed, so it has no fitted value, and
Metal1 keeps the platform's. No supply net is written to the SPEF, so
coupling to supply wires can only lie in the ground capacitance, and it was
not measured apart.

OpenROAD cannot read the flow's databases, but it reads the placed DEF, and
its own estimates were measured against the same extraction (OpenROAD's own
wire estimates). Its placement estimate prices like the layout tool's. Its
global route prices each net from gcell centre to gcell centre with a wire
to each pin, so with the hand-off table it reads high on short nets and low
on the longest, not 13% low overall as expected here before. A table fitted
to it (``flow/rc_table_plain.tcl``) removes the bias but not the spread,
and neither record meets its target with it.

The two extractions of section 5 differ by 17% on nets up to 10 um, and
neither was checked against a third reference. Sections 1 to 4 still use
the layout tool's own extraction, which rc-fit takes unless ``ROUTED_SPEF``
is given, so the table in force is fitted to it.

The global-route trials had no repair and none of the diodes that antenna
repair adds after global route, were judged on 17,830 nets, and no flow was
run with their settings. The detailed-route times come from one run of
each. The route lengths read from resistance carry a small part on every
layer of every net, the same on each layer (a median 0.013 um, 0.06 um at
the 99th percentile), which was left in. The route-length columns of
``scripts/wire_cap.tcl`` were not given a faulty input. rc-split is not
among the checks of ``make own-signoff``; rc-settle is. rc-crowding-fit was
seen to fail on a length table without the estimate's own column
(``wire_cap_ff``), before the basis script wrote one. The attempts of
section 11 were judged on one block each, and each flow with a model in
force was run once.

10 The table in the flow, and three attempts on the records
-----------------------------------------------------------

The fitted table is now the flow's LAYER_PARASITICS_FILE, read at
placement, repair, the clock tree, global route and the ECO's working
parasitics, and it was fitted again on each routed block that the flow
made with the table before, with a tolerance of 2% on every value. The
steps are listed below. The first two blocks were built from the netlist of
sign-off run 4 (Sign-off runs of 2026-12-20, section 9); their routing
geometry is that of the final floorplan.

==========================================  ============================  ===================
Routed block, table in force                 Largest change of the refit   Adopted
==========================================  ============================  ===================
through-bus run 5, table of run 4            5.7% (clock wire C)           iteration 1
sign-off run 5, iteration 1                  2.8% (Metal5 C)               iteration 2
sign-off run 7, iteration 2                  1.8%                          not needed then
release run, iteration 2 (after the SRAM     2.6% (Metal4 C)               not adopted
clock change)
candidate flow, iteration 3                  2.6% (Metal4 C)               not adopted
==========================================  ============================  ===================

The candidate flow with the release run's refit (iteration 3) moved
Metal4 C by 2.6% again, and its routed block ended the ECO at +0.004 ns of
setup slack on the flow's own extraction, against +0.775 ns with iteration 2,
after its repairs had taken more hold cells (625 after the tree and 1,224
at global route, against 480 and 942 with iteration 2). The table in force
therefore stays at iteration 2.

The refits move by about as much as one flow run moves the block (a reroute
alone moved Metal3 by 1.4%, section 7), so the table settles within the
noise of the fit rather than below it. rc-settle therefore fails on the
release run at 2.6%, and stands in signoff/pending.

Three attempts were aimed at the records' errors, each at a different
cause. The figures are the median error and the share of nets over 100 um
within the record's tolerance (25% for placement, 15% for global route).

================================  =======================  =======================  ================================
Attempt                           Placement                Global route             Result
================================  =======================  =======================  ================================
Before (sign-off run 4, platform  19.6%, 70.3% of 3,295    12.7%, 73.6% of 4,405    
table at placement)
A: global route that follows the  not changed              13.5%, 68.2% to 70.0%    no gain: the route length was
router's layer use (section 6)                                                      within 3.4% already
B: the fitted table in the flow,  17.4%, 81.1% of 3,594    11.9%, 74.5% of 4,277    placement estimates on the
refitted (sign-off run 5)                                                           fitted wire, small gain
C: the corridor kept for the bus  17.0%, 83.7% of 3,990    11.9%, 77.6% of 4,483    fewer long mixed bundles, more
with its stages at the ends                                                         nets within
(release run)
Targets                           10%, 90%                 5%, 90%
================================  =======================  =======================  ================================

Attempts B and C came in together: sign-off run 5 already had the
corridor, and the release run adds the current netlist and the early SRAM
clock, so no run separates the table's effect from the floorplan's. From
run 4 to the release the share of long nets within tolerance rose by 13
points at placement and 4 at global route, but the medians stay near the
floor that the scatter of C/um with neighbour density sets (section 5: a
median of 13.8% even on the routed geometry with the best per-layer
values), so both records stay open in signoff/pending.

11 Estimate models aimed at the density dependence
---------------------------------------------------

Two further attempts were aimed at the cause that section 5 puts first, the
scatter of the extracted C/um with neighbour density, and at the estimate's
crowding. Both use estimate models of the layout tool's own, in hooks
sourced after the table (``tools/rc_rules.tcl`` and a crowding file fitted
by ``make rc-crowding-fit``), and leave ``flow/rc_table.tcl`` as it is. They
were judged on the routed block of flow run 5, the release 1.1 flow (Global
route within the router's reach, section 3), against the same extraction
and on the same nets as the records of the flow itself::

    make rc-attempt ATTEMPT=rules ATTEMPT_HOOK=tools/rc_rules.tcl
    make rc-crowding-fit
    make rc-attempt ATTEMPT=crowding ATTEMPT_HOOK=build/own/rc_crowding.tcl
    make rc-split RC_ATTEMPTS="rules crowding"

Attempt D puts the kit's extraction rules in force for every estimate
(set_extraction_rules_file), so that the estimate foretells extraction from
the rules, including the coupling to neighbours that the global route puts
beside each wire, instead of pricing by the table. The table's values then
no longer count for estimates; the estimator's own messages say which model
is in force (EST-0322 and EST-0324). Marking the table's values as fitted
(set_layer_rc -fitted) kept the rules in force, and the estimates were the
same as with the rules alone.

Attempt E keeps the table and fits the estimator's two crowding factors of
each layer, for a lone and for a crowded wire (set_layer_rc -crowding),
jointly with C to the routed block. The lone and crowded length of every
net on each layer is read back with 1 fF/um on that layer and factors of
{1 0} and {0 1} (``tools/rc_crowding_basis.tcl``). On the release block
the estimate with the table at three other pairs of factors matched these
lengths within 0.01% on 99% of the nets, so it is linear in both factors. C for lone and crowded wire is then fitted
per layer by the least mean absolute log ratio, as rc-fit fits C. The fit
gave the factors listed below, on the table of iteration 6. Fitted alike,
the estimator's default factors come out near 0.68 and 1.64 on every layer.

=======  ==============  =================  ===================
Layer    Lone, crowded   Lone C (fF/um)     Crowded C (fF/um)
=======  ==============  =================  ===================
Metal2   0.76, 1.27      0.117              0.197
Metal3   0.77, 1.53      0.127              0.253
Metal4   0.73, 1.52      0.108              0.225
Metal5   0.77, 1.58      0.121              0.248
=======  ==============  =================  ===================

The records of both attempts are listed below, with the flow's own records
on the same block before them.

===========================  ======================  ======================
Estimate (run 5 block)       Placement               Global route
===========================  ======================  ======================
Flow, table in force         16.9%, 85.5% of 4,093   11.7%, 78.4% of 4,557
D: extraction rules          14.4%, 81.0%            11.8%, 74.9%
E: crowding fitted with C    16.9%, 85.5% (no        11.7%, 78.5%
                             crowding at placement)
Targets                      10%, 90%                5%, 90%
===========================  ======================  ======================

In the split's terms, on the 19,491 nets that every record judges (4,093
over 100 um), the attempts change only the pricing of the same route, which
the split counts as crowding with a value of 1. The factors are listed
below as median error and share of long nets within 15%.

===============  ==============  ==============  ==============
Factor           Flow            D: rules        E: crowding
===============  ==============  ==============  ==============
Length           3.5%, 99.7%     3.5%, 99.7%     3.5%, 99.7%
Layer mix        1.3%, 100%      1.3%, 100%      1.3%, 100%
Crowding         15.3%, 31.4%    11.0%, 76.0%    8.4%, 85.0%
Value            15.3%, 18.0%    none            none
Scatter          11.3%, 73.5%    11.3%, 73.5%    11.3%, 73.5%
Record           11.2%, 79.0%    11.4%, 75.6%    11.2%, 79.1%
===============  ==============  ==============  ==============

Both models price the route closer to its routed value than the table with
the default factors does, but neither follows the scatter better. The log
of each model's pricing correlates with the log of the scatter at -0.55
(flow), -0.58 (rules) and -0.54 (crowding) over all nets and at -0.59,
-0.61 and -0.59 on the long nets, so each recovers about the same part of
the density dependence, and the record stays at the scatter's floor. By
routed length the rules model gains on nets over 100 um (8.4% against
21.4% of pricing error) and loses on nets of 30 to 100 um, where it prices
6.6% low. The rules model gains 2.5 points of median at placement and
loses 4.5 points of share, because it prices the Steiner length of long
nets low. Neither attempt meets a record, so neither was adopted and the
flow keeps the table with the estimator's default factors.

Each model was then also put in force at every estimating step of the
flow, from placement to the ECO's working parasitics, by naming a wrapper
as LAYER_PARASITICS_FILE in ``flow/config.mk`` (``tools/rc_table_rules.tcl``,
with the rules kept in force against the platform's own settings, and
``tools/rc_table_crowding.tcl`` with the factors above), and the flow was
run from the floorplan on 6 threads. Each block was judged on its own
extraction, with the model in force for the records' estimates (RC_HOOK).
The results are listed below against the release 1.1 block.

============================  ======================  ======================  ==========================
Flow with                     Placement, flow         Global route, table     Routed setup, hold (flow's
                                                                              extraction)
============================  ======================  ======================  ==========================
Table (release 1.1)           16.9%, 85.5% of 4,093   11.7%, 78.4% of 4,557   +0.830, +0.047 ns
D: extraction rules           14.8%, 80.3% of 4,073   12.0%, 73.3% of 4,686   +0.787, +0.010 ns
E: crowding fitted with C     17.0%, 85.1% of 4,093   11.7%, 78.3% of 4,545   +0.832, +0.055 ns
============================  ======================  ======================  ==========================

With the rules in force, placement repair ended at +0.586 ns against
+0.806 ns with the table, global route read +0.268 ns of setup against
+0.788 ns, and the routed block kept less hold. The crowding
factors leave placement and the tree as they are, since the placement
estimate has no crowding, and move the global route's record by 0.1 point.
Both runs routed clean, with no gcell edge short of tracks and no clock
rule dropped.

12 Settling the table with the new flow
---------------------------------------

The release 1.1 flow changed the global route's capacity, the stage clocks,
the port buffers and the stacks' margins (Global route within the router's
reach, Through-bus stage clocks). Each change moved the layers' share of
wire, so the table was refitted on each routed block, as listed below.

===================================  ===========================  ===========
Routed block, table in force         Largest change of the refit  Adopted
===================================  ===========================  ===========
flow run 1, iteration 2              7.7% (Metal5 C)              iteration 4
flow run 2, iteration 4              2.2% (Metal4 C)              iteration 5
flow run 3, iteration 5              1.8% (Metal4 C)              settled
flow run 4 (margins 70 um),          3.7% (Metal4 C)              iteration 6
iteration 5
flow run 5, iteration 6              0.8% (Metal3 C)              settled
===================================  ===========================  ===========

The candidate flow of section 10 had swung with a table that moved by
2.6%. That swing came from the stage A flops' clock branch and their hold
repair (Through-bus stage clocks, section 1), which the new flow removes.
Between runs 4 and 5 the table moved Metal4 C by 3.7%, and the routed setup
slack of the flow's extraction went from +0.870 to +0.830 ns. Metal4
carries the least signal wire of the four layers (355 mm of 2,396 mm in
run 3), so its fitted C moves most when the vertical wiring shifts.
