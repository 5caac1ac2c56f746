Spare cells in the release layout
=================================

Release 1.2 held no spare cell, so any fix after the masks are made would
have cost every layer. Release 1.3 places spare cells with the release
layout (physical plan, section 10). ``flow/spares.tcl`` runs after global
placement and places one group of 14 cells and five tie cells for every
100 registers of each region, at the k-means centres of the region's
registers, with a group added wherever a register lies more than 200 um
from all groups. This record gives the run that placed them, what they
cost, and the faults found on the way.

1 Run
-----

The spare flow was run first alone on the release 1.2 flow (commit b1b83bc,
rebuilt in an empty build folder for this record with the same layout).
The script reported the lines below.

::

    spares: configuration    851 registers,  9 groups
    spares: classifier       398 registers,  4 groups
    spares: filter          1594 registers, 16 groups
    spares: window          1120 registers, 12 groups
    spares: statistics       387 registers,  4 groups
    spares: stage_a          288 registers,  3 groups
    spares: stage_b          288 registers,  3 groups
    spares: filter         one more group at u_boundary_filter.u_horizontal.segment_sum\[0\]\[13\]$_DFF_P_, 211.5 um from the others
    spares: farthest register u_line_buffer.write_macro\[1\]$_DFFE_PP0P_ at 168.1 um from a group
    spares: 52 groups, 728 cells and 260 ties

The release 1.3 flow, with the tree-stage changes of Margin loss after the
clock tree, places the same 52 groups, with the added filter group on
u_boundary_filter.u_vertical.strength[2][0] (218.2 um from the others) and
the furthest register 189.2 um from a group.

2 Faults on the way
-------------------

The first run stopped in global placement's hook on ODB-0369, because a
dont_touch cell's pins can't be connected: dont_touch is now set after the
ties are connected. The sign-off netlist then failed to read, because each
tie net had the name of its tie cell, and a Verilog netlist can't hold a
net and a cell of one name (``Cannot add cell `\spare_classifier_0_tie_0'
because a signal with the same name was already created``): tie nets are
named ``spare_REGION_N_low_K``.

The checks that count registers rejected the spare flops, as they should:
the constraint check found 52 unclocked register pins, the floorplan check
52 scan flops in no chain, the scan shift check 52 scan flops more than
the chains hold, and the clock report, in the first clean run of release
1.3, 52 register clock pins with no clock. Each now accepts a scan flop
outside the chains or without a clock only if its name starts with
``spare_`` and its clock is on a spare tie. Each was seen to fail again on
a bad copy: the floorplan check on a placed DEF with one spare flop's clock
moved onto clk_cfg (``spare_configuration_0_sdfrbpq_1_0 is in no chain``),
the scan shift check on a netlist with the same edit (``the netlist holds
4927 scan flops and the chains 4926``), the clock report on a routed block
with that flop's clock pin left open (``spare_configuration_0_sdfrbpq_1_0/CLK
has 0 clocks``), and the constraint check on a placed block with the clock
of cfg_ack taken off.

ECO 1 replaces the routed block's netlist, which would have removed every
spare. ``eco/scan_order.tcl`` now records the spares with their
connections, and ``eco/scan_netlist.tcl`` puts them into the new netlist,
so ECO 1 on the new layout again removes three cells, adds one and
reroutes 10 nets.

The hand-off check of the physical netlist warned on every open spare
output, since such a pin has no net (``object 'NULL' not found``). It now
skips a pin without a net.

3 Cost
------

The spares' cost is measured on the release 1.2 flow with and without
them, so that the tree-stage changes of release 1.3 do not enter it. The
sign-off figures come from ``signoff run --only`` of the timing, power and
IR-drop groups on each layout, the others from the flow's logs, the stage
figures and the floorplan check.

==========================================  ================  ================
Figure                                      Release 1.2       With spares
==========================================  ================  ================
Placed cells at placement                   21,677            22,678
Cell area at placement                      461,877 um2       473,698 um2
Utilization at placement (own definition)   52.3%             53.6%
Channels at placement                       58 to 60%         60 to 61%
Stage A region after global route           71.8%             73.6%
Worst setup after the tree (estimate)       +0.821 ns         +0.853 ns
Worst setup at global route (estimate)      +0.788 ns         +0.848 ns
Global route edges over adjusted capacity   22 (22 tracks)    43 (46 tracks)
Global route wire length                    2,837,603 um      2,836,030 um
Hold cells (delay cells), routed            365               469
Placed cells at sign-off                    27,815            28,859
Setup at sign-off, func slow                +0.771 ns         +0.734 ns
Hold at sign-off, func fast                 +0.031 ns         +0.049 ns
Routed wire length                          2,339,012 um      2,333,185 um
Power at the workload                       51.93 mW          52.28 mW
IR drop, worst rail                         1.143 mV          1.395 mV
clk_core skew at sign-off                   0.166 ns          0.221 ns
==========================================  ================  ================

The utilization of each physical region after routing (fill, taps and
diodes aside) is listed below, with the spares' share of the region's
area.

===============  ============  ============  ======================
Region           Release 1.2   With spares   Spares (of the area)
===============  ============  ============  ======================
Channel W1       62.6%         64.2%         1.48%
Channel E1       63.5%         64.8%         1.32%
Corridor         29.0%         30.1%         0.57%
Channel W2       65.1%         67.1%         1.67%
Channel E2       68.1%         69.2%         1.29%
Middle column    61.9%         63.4%         1.39%
West margin      53.8%         55.6%         1.06%
East margin      54.5%         57.1%         2.22%
===============  ============  ============  ======================

Every edge over the adjusted capacity still had free real tracks, and
detailed routing ended clean. The spares took 1.3 points of utilization
and moved the placement. Setup
at sign-off fell 0.037 ns, with the worst path elsewhere than before, and
hold rose. The 104 more delay cells and the larger clock skew came with the
moved placement, not with the spares themselves, which are no clock sinks
and sit on no timed path. The power added is that of the moved placement
and its delay cells, since the spares do not switch. The utilization of
each physical region with the spares of release 1.3 is given in the
physical plan (section 10.2).

4 Not run
---------

A whole sign-off of the release 1.2 flow with spares was not run, only
its timing, power and IR-drop groups and, on the ECO 2 layout of that trial,
DRC and LVS, which passed. The release 1.3 layout was judged whole (Metal-only
ECO 2, section 5). The spare gates are not tested until a fix uses them,
and an unused spare flop is on no chain.
