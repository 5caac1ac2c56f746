OpenROAD's own wire estimates
=============================

The RC table in force (``flow/rc_table.tcl``) is fitted for the layout
tool's estimator, which prices crowded wires higher. A block that estimates
with OpenROAD itself (``estimate_parasitics`` in the ``openroad`` binary)
prices every wire at its length times the layer's C. This run measured
OpenROAD's placement and global-route estimates of the release 1.0 block
(commit 8345d36) against the extraction that the release run's
rc-correlation used, first with the table in force and then with a table
fitted for OpenROAD. The targets are those of the Wiarton-LOGO block
implementation specification, Flow bring-up: a median error within 5% at
global route with 90% of nets over 100 um within 15%, and 10% and 25% at
placement. Neither record meets them with either table. Sections 1 to 6
measure the release 1.0 block; section 7 repeats the measurement on the
release 1.1 block with the flow's new global-route reductions and records
the table that is delivered (``flow/rc_table_plain.tcl``).

1 What was run
--------------

``scripts/rc_plain.tcl`` runs in OpenROAD on the placed DEF of the release
run (3_place.def), with the kit's technology, cell and SRAM LEF and the slow
Liberty. It writes OpenROAD's placement estimate, then routes the DEF with
OpenROAD's own global_route and writes the global-route estimate, each with
the lengths by direction or layer that the fit needs. ``scripts/rc_plain.py``
judges both records with the code and net rules of rc-correlation, and
``make rc-plain-table`` fits a table with ``scripts/rc_fit.py`` as rc-fit
does. The commands were as below, on 4 threads::

    V="OWN_DIR=build/plain OWN_THREADS=4 \
       FLOW_RESULTS=build/release2-build/flow/orfs/results/ihp-sg13g2/wiarton_logo/base \
       ROUTED_SPEF=build/release2-build/own/rc/routed.spef \
       ROUTED_DEF=build/release2-build/own/rc/routed.def"
    make rc-plain $V PLAIN_RC_FILE=flow/rc_table.tcl
    make rc-plain-table $V
    make rc-plain $V PLAIN_RC_FILE=build/plain/rc_table_plain.tcl

Each make run took 621 to 693 s, of which OpenROAD's pin access took about
2.5 minutes and its global route 7.5 to 8.3 minutes. The global route was
set up as listed below.

=========================  ==========================================  ===========================
Setting                    Value                                       Source
=========================  ==========================================  ===========================
Routing layers             Metal2 to Metal5, signal and clock          ``flow/fastroute.tcl``
Layer reductions           Metal2 0.65, Metal3 0.50, Metal4 and        GRT_ADJUST_* of
                           Metal5 0.15                                 ``flow/config.mk``
Options                    ``-congestion_iterations 30``               the flow's default, and
                           ``-congestion_report_iter_step 5``          ``-allow_congestion``
                           ``-verbose -allow_congestion``
Corridor adjustments       skipped                                     ``flow/macro_antennas.tcl``
SRAM diodes                not placed                                  ``flow/macro_antennas.tcl``
=========================  ==========================================  ===========================

The corridor's region adjustments were skipped. With the global-route
stage's hook sourced, OpenROAD's global_route reported GRT-0113 (``Underflow
in reduce: cap, reducedCap: 0, 65533``) on the corridor's gcells, and the
derated Metal3 resources came out at 14,431,126 against 302,495 before
derating (145,145 without the region adjustments). The hook's diodes were
left out with it. The nets at SRAM pins therefore hold fewer pins than in
the routed block and fall out of both records, as they fall out of the
flow's placement record. OpenROAD stops with GRT-0116 when overflow is left,
so ``-allow_congestion`` was added. The route ended with a total overflow of
12,669 against the adjusted capacity, the same in each of the four runs.

The lengths by layer are read back as ``scripts/wire_cap.tcl`` does, at
1 fF/um on one layer and none on the others, and each net's sum is compared
with the route's own lengths by layer (``grt::route_layer_lengths``, pin
wires included). Both came to 3,041,088 um over the 22,700 signal nets, and
no net differed by more than 3 parts per million (0.08 um of clk_core's
25,158 um), so OpenROAD prices its route plainly. The check stops the
session when a net differs by more than 0.01 um and 0.1%.

2 Records
---------

Both records judge the same 21,653 nets, the routed signal nets with a
driver and a load whose pins match the placed DEF, 4,105 of them over
100 um. The figures before and after the fit are listed below, with the
layout tool's records of the release run for comparison (19,538 and 25,802
nets there, because its placement leaves tie nets at 0 and its global route
is that of 5_1_grt).

===================  ==========================  =======================  =======================  ======================
Record               Target                      Table in force           Fitted table             Layout tool
===================  ==========================  =======================  =======================  ======================
Placement            median 10%, 90% within 25%  18.2%, 79.8%             18.2%, 79.7%             17.0%, 83.7% of 3,990
Global route         median 5%, 90% within 15%   35.9%, 46.4%             21.8%, 53.0%             11.9%, 77.6% of 4,483
Global route bias                                +32.0%                   0.0%                     +0.3%
===================  ==========================  =======================  =======================  ======================

The check's lines were::

    FAIL rc-plain: routed.spef against OpenROAD's placement and global route of 3_place.def with rc_table.tcl,
      placement, plain median 18.2% (target 10%), 79.8% of 4105 nets over 100 um within 25%;
      global route, plain median 35.9% (target 5%), 46.4% of 4105 nets over 100 um within 15%
    FAIL rc-plain: routed.spef against OpenROAD's placement and global route of 3_place.def with rc_table_plain.tcl,
      placement, plain median 18.2% (target 10%), 79.7% of 4105 nets over 100 um within 25%;
      global route, plain median 21.8% (target 5%), 53.0% of 4105 nets over 100 um within 15%

The global-route record by routed length is listed below, as the median
error with the bias in parentheses.

==============  =====  ===============  ==============
Routed length   Nets   Table in force   Fitted table
==============  =====  ===============  ==============
up to 10 um     6,498  121.4 (+121.4)   50.0 (+38.9)
10 to 30 um     5,246  40.9 (+38.6)     23.5 (-4.2)
30 to 100 um    5,804  25.7 (+21.7)     15.2 (-7.0)
100 to 300 um   2,432  15.0 (-2.8)      14.5 (-7.7)
over 300 um     1,673  18.9 (-10.9)     13.3 (+2.0)
==============  =====  ===============  ==============

3 Fitted table
--------------

``make rc-plain-table`` fitted the values below to the lengths of
OpenROAD's route and Steiner tree, and wrote them to
``build/plain/rc_table_plain.tcl``. Resistance is fitted to the routed
geometry as before and moved by 1.2% at most. Metal1 keeps the value of the
table in force, and TopMetal1 carries no wire.

===================  ===========  ===========  ======
Value (fF/um)        In force     Fitted       Change
===================  ===========  ===========  ======
Metal2 C             0.1575       0.0887       -43.6%
Metal3 C             0.1774       0.1661       -6.4%
Metal4 C             0.1464       0.1471       +0.5%
Metal5 C             0.1467       0.2030       +38.3%
Placement, signal    0.1932       0.1923       -0.5%
Placement, clock     0.1588       0.1551       -2.3%
===================  ===========  ===========  ======

The fit's line was::

    PASS rc-plain-table: routed.spef, lengths of OpenROAD's global route and placement of 3_place.def,
      layers Metal2 Metal3 Metal4 Metal5 fitted, median error C 21.8% on 21653 global-route nets and
      18.2% on 21653 placement nets with a Steiner length, R 0.0%, ...; largest change 43.6% (Metal2 C)

4 Cause
-------

OpenROAD builds a net's global-route parasitics from gcell centre to gcell
centre (7.2 um gcells) and adds a wire from each pin to the centre of its
gcell. Its route is therefore far longer than the routed wire on short
nets, while the layout tool's global route stays within 2% of it. The median
ratio of each route's length to the routed length is listed below, on the
nets of the records.

==============  =====  ========  ===========
Routed length   Nets   OpenROAD  Layout tool
==============  =====  ========  ===========
up to 10 um     6,498  2.667     1.009
10 to 30 um     5,246  1.533     1.017
30 to 100 um    5,804  1.271     1.015
100 to 300 um   2,432  1.106     1.021
over 300 um     1,673  1.121     1.018
==============  =====  ========  ===========

On nets up to 10 um the route adds a median 4.0 um a pin, most of it on
Metal2, which carries 606.7 mm in OpenROAD's route against 269.2 mm routed
on the judged nets. The table in force lies about 13% under the routed C/um
(RC fit and wire-capacitance correlation, section 5). It therefore reads the
nets over 300 um 10.9% low, as that record expected (section 9), and every
net under 100 um far high. A per-layer C cannot take off a length per pin.
The fit lowers Metal2 C by 44% and raises Metal5 C, which carries the long
nets, by 38%, so that the bias is 0. The values then no longer describe the
wire, and the short nets still read 50% off. Even on the routed geometry a
per-layer table leaves a median 13.8% (same record, section 5).

The placement estimate prices the Steiner length at the table's signal wire,
as the layout tool's does, so the fit hardly moves it. On the 19,538 nets
that the flow's placement record judges, OpenROAD's estimate gives 17.2% and
80.6% of the 3,990 long nets within 25%, against 17.0% and 83.7%. The two
differ on 180 nets that cross the SRAM strips, where OpenROAD takes the
Steiner tree straight over the macros and the layout tool leads the wire
round them (OpenROAD's estimate is a median 0.50 of the layout tool's
there). OpenROAD also prices the 2,115 nets driven by tie cells, which the
flow's record leaves out. They read 37.1% (bias +21.0%), with 60 of the 115
over 100 um within 25%.

5 Faulty inputs
---------------

The new checks were given the faulty inputs below and failed on each.
rc-plain fails on both tables already, so the doubled Metal3 C is shown by
its figures.

==============  ===========================================  ==========================================================
Check           Bad input                                    Result
==============  ===========================================  ==========================================================
rc-plain        the table in force with Metal3 C doubled     FAIL, global route 78.1% and 22.5% within 15% (35.9% and
                                                             46.4% with the table in force), placement unchanged
rc-plain        a copy of ``rc_plain.tcl`` that reads the    ``net clk_core reads back 25409.571 um against
                lengths back at 1.01 fF/um                   25158.065 um of its route``, no estimate written
rc-plain        no global-route reductions read from         ``no GRT_ADJUST_METAL2 in flow/config.mk; ...``
                ``flow/config.mk`` (``plain_setting=``)
rc-plain        ``PLACE_DEF`` naming a missing file          ``no 3_place.def in build/plain/none/``
rc-plain        ``ROUTED_SPEF`` without ``ROUTED_DEF``       ``ROUTED_SPEF is given without ROUTED_DEF``
rc-plain-table  ``PLAIN_RC_FILE`` naming a missing file      ``no none.tcl in build/plain/``
rc-plain-table  ``ROUTED_SPEF`` naming a missing file        ``no none.spef in build/plain/``
==============  ===========================================  ==========================================================

6 Not met and not checked
-------------------------

Neither record meets its target with either table, because OpenROAD's
route lengths carry a per-pin excess that no per-layer value can follow,
on top of the scatter that limits the layout tool's records. The fitted
table of this block was written to the build folder only; the delivered
one is fitted on the release 1.1 block (section 7).

OpenROAD routed the placed DEF, without the clock tree, repair, SRAM diodes
or the corridor's adjustments that the flow's 5_1_grt has, because it
cannot read the flow's databases. The global-route records of OpenROAD and
of the layout tool therefore come from different routes of different
netlists. The reference was the layout tool's extraction of the routed block
that rc-correlation uses, not the sign-off's. No gcell size other than the
default was tried, and each table was measured once. rc-plain and
rc-plain-table are not among the checks of ``make own-signoff``.

7 The release 1.1 block
-----------------------

The release 1.1 flow reduces the global route's capacity less (Metal2 0.40,
Metal3 0.15, Metal4 0.05, Metal5 0.10), and its block differs in placement
and clock tree (Global route within the router's reach). The three steps
were run again on the placed DEF and the extraction of that block (flow
run 5, the release 1.1 flow), and the fitted table was adopted as
``flow/rc_table_plain.tcl``::

    make rc-plain PLAIN_RC_FILE=flow/rc_table.tcl
    make rc-plain-table PLAIN_RC_FILE=flow/rc_table.tcl
    make rc-plain-adopt
    make rc-plain PLAIN_RC_FILE=flow/rc_table_plain.tcl

Both records judge 21,601 nets, 4,209 of them over 100 um. Their figures
are listed below.

===================  ==========================  =======================  =======================
Record               Target                      Hand-off table           Plain table
===================  ==========================  =======================  =======================
Placement            median 10%, 90% within 25%  18.0%, 81.6%             18.1%, 81.5%
Global route         median 5%, 90% within 15%   32.1%, 37.9%             21.5%, 54.5%
Global route bias                                +27.6%                   0.0%
===================  ==========================  =======================  =======================

The global-route record by routed length is listed below, as the median
error with the bias in parentheses.

==============  =====  ===============  ==============
Routed length   Nets   Hand-off table   Plain table
==============  =====  ===============  ==============
up to 10 um     6,477  117.4 (+117.4)   52.0 (+43.6)
10 to 30 um     5,304  39.9 (+37.9)     23.7 (+0.9)
30 to 100 um    5,611  21.3 (+18.0)     14.7 (-5.3)
100 to 300 um   2,624  17.2 (-11.5)     14.5 (-10.7)
over 300 um     1,585  21.9 (-21.3)     11.9 (-5.6)
==============  =====  ===============  ==============

The delivered table is listed below. As on the release 1.0 block, Metal2 C
falls and Metal5 C rises to balance the per-pin excess of short nets
against the long nets, so the values hold the average of OpenROAD's
estimate on this block and describe no wire. The placement values stay
within 1% of the hand-off table's.

===================  ===========  ===========
Value (fF/um)        Hand-off     Plain
===================  ===========  ===========
Metal2 C             0.1549       0.0879
Metal3 C             0.1641       0.1786
Metal4 C             0.1475       0.1759
Metal5 C             0.1572       0.2197
Placement, signal    0.1896       0.1879
Placement, clock     0.1582       0.1582
===================  ===========  ===========

The OpenROAD route of this block read back 2,439,675 um by layer, equal to
its own total. Its overflow against the new reductions and the judged nets
were not compared with those of section 2.

