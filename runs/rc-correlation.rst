RC fit and wire-capacitance correlation
=======================================

The routed block (6_final of the ECO variant) was extracted with OpenRCX
and the kit's rules, and its signal-net wire capacitance was compared with
the estimates at placement (3_place) and global route (5_1_grt) of the
final flow. The Wiarton-LOGO block implementation specification, Flow
bring-up, asks for a median error within 5% at global route with 90% of
nets over 100 um within 15%, and within 10% and 25% at placement. Both
records still miss. ``make rc-fit rc-correlation`` repeats every figure
below in about 15 s.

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
and a load in the SPEF's connections and has the same pin count in the
estimate. Two faults of the scripts were found and fixed:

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
models. The global route also puts more wire on Metal4 and Metal5 than the
router does (1,751 against 1,248 mm of the matched nets' wire), and its
length exceeds the routed one by a median 16% on nets over 100 um.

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

5 Faulty inputs
---------------

Each changed script was given a faulty input and failed.

==============  ===========================================  ==========================================================
Check           Bad input                                    Result
==============  ===========================================  ==========================================================
rc-fit          global-route lengths without Metal3_um       ``has no column Metal3_um``, no table written
rc-fit          5_1_grt.odb missing                          ``no 5_1_grt.odb in build/rc/none/``
rc-correlation  SPEF without the ``*CONN`` directions          ``no direction I, O or B in '*I *27828:A *D sg13g2_inv_1'``
rc-correlation  Liberty without tie cells                    ``no tie cell in ...``
rc-correlation  tie nets given 1.5 fF in the placement       all 19,975 nets judged, none left out as ties
                estimate
==============  ===========================================  ==========================================================

6 Not met and not checked
-------------------------

Neither record meets its target, with the flow's own estimates or with the
table. The limit is the density dependence of C/um in section 2, which no
per-layer value can follow. OpenROAD takes neither a via nor a per-pin
capacitance, nor a factor for crowded wires, so the hand-off table has none.
TopMetal1 carries 133 um of estimated signal wire and none routed, so it
has no fitted value, and Metal1 keeps the platform's. No supply net is
written to the SPEF, so coupling to supply wires can only lie in the ground
capacitance, and it was not measured apart. The table was read by OpenROAD
without a warning, but OpenROAD's own estimates were not compared, because
it cannot read the flow's databases.
