Routing and GDS
===============

The block was routed on the frozen outline after the clock tree of
runs/clock-tree.rst, with signals on Metal2 to Metal5, and its GDS was
merged with the SRAM's. Three whole sign-off runs judged the routed block
and its ECO variant (runs/signoff-2026-12-20.rst); the last passed.

1 Global route
--------------

Global routing takes the reductions of 0.65 on Metal2, 0.50 on Metal3 and
0.15 on Metal4 and Metal5 in its own hook, so that placement keeps the
floorplan's (0.50, 0.30, 0.20, 0.20) on which it was tuned. Before it, a
diode is placed beside each of the 2,264 SRAM inputs and the 492 pins that
SRAM outputs drive, because the SRAM abstract has no antenna values.

No gcell edge is short of real tracks, and the timing repair at this stage
stayed above its margins. The lines and figures below are those of the
final flow (run 3 of runs/signoff-2026-12-20.rst). 5,074 gcell edges
exceeded the adjusted capacity by 11,798 tracks, all with free tracks, and
the tightest area, (43.2, 691.2) to (72.0, 720.0) um, asked for 141% of
what detailed routing can fill, with 3.3% of the die above 100%
(tools/log_excerpts.rst).

The usage by layer is listed below.

=======  ========  ========  =====
Layer    Resource  Demand    Usage
=======  ========  ========  =====
Metal2   73,440    39,913    54.3%
Metal3   143,377   97,900    68.3%
Metal4   211,556   69,500    32.9%
Metal5   444,738   142,686   32.1%
=======  ========  ========  =====

The tightest area is the west margin beside the through-bus pins, where
placement put stage A and stage B of the bus together (section 4).

2 Antennas
----------

The kit marks its diode dont_use, and the flow's own antenna repair then
found 272 nets over the ratio (269 of them fmb_in, from the pin to an input
buffer in the middle column) and added nothing. The hooks now name
sg13g2_antennanp. On the first routed block::

    grt_antennas: 272 nets over the ratio, 274 diodes added, 3 left for detailed routing
    drt_antennas: round 1, 69 nets over the ratio, 10 repairs
    drt_antennas: 0 nets over the ratio after 1 rounds

and on the final flow's::

    grt_antennas: 270 nets over the ratio, 273 diodes added, 0 left for detailed routing
    drt_antennas: 0 nets over the ratio after 0 rounds

3 Detailed route and ECO
------------------------

Detailed routing of the final flow reached no violations in 25 iterations
and 87 s, with 2,549,984 um of wire (Metal2 387,722, Metal3 800,217,
Metal4 422,459, Metal5 939,584 um) and 212,143 vias; the first routed block
took 29 iterations. Fill cells (no decap) were placed after routing.

The first sign-off found four drivers over the capacitance limit and 18
pins over the slew limit, all on long nets in the west margin. The net of
``u_window.row_4[32]`` runs from its flop at (28.3, 423.4) um to gates at
(57.6, 892.1) um and read 511.5 fF at the slow corner, where 300 fF is the
limit. The ECO stage (``tools/eco.tcl``, ``make flow-eco``) repairs such
limits and timing on the routed block, routes the changed nets again and
places fill. Its first version left one driver at 300.5 fF, because the
routed repair judges limits on working parasitics of its own, on which that
net passed. The stage now runs repair_design first on the full extraction
(written as SPEF and read into both corners) with a margin of 15% for
sign-off's largest RC, about 11% above the nominal. On this layout it sized
13 cells and added three buffers, and its detailed routing ended clean::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0036] Found 501 capacitance violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.

The routed repair then reported setup slack 0.588 ns and hold slack
0.094 ns (tools/log_excerpts.rst). On the final flow's block it sized 14
cells and added one buffer.

The 492 pins left are the SRAM A_DOUT pins, whose Liberty limit of
``6.4e-14`` is read in pF and so is never met; sign-off does not count them.
``signoff run --only electrical,slack,routing,clocks,antenna`` then passed
on the ECO's variant.

4 Results
---------

The stages of the final flow are compared below, timed by
``flow/stage_figures.tcl`` in mode func at both corners with propagated
clocks. The routed figures use the flow's own extraction (nominal RC);
sign-off's are in its record.

==================  ========  ======  =======  ======  ========  ===========
Stage               Worst     TNS     Hold ns  Cells   Area um2  clk_core
                    setup ns  ns                                 spread ns
==================  ========  ======  =======  ======  ========  ===========
Placement (ideal)   -0.591    -4.165  -0.420   21,760  462,309   
Clock tree          +0.712    0       +0.094   23,177  486,927   0.152
Global route        +0.702    0       +0.010   25,413  505,760   0.574
Routed              +0.793    0       +0.060   25,413  505,760   0.414
Routed, after ECO   +0.796    0       +0.060   25,414  505,793   0.410
==================  ========  ======  =======  ======  ========  ===========

Cells and area leave out fill and diodes, and the spread is that of the
register clock arrivals at the slow corner. The routed utilization (own
definition) is 57.2%. Placement of this flow read -0.591 ns with ideal
clocks, where the earlier one read +0.457 ns; the tree and its repair
recovered it. Global route read the clock branches of the west margin up to
0.6 ns late, which routing bore out only in part.

Stage A and stage B of the through bus were both placed in the west margin,
where the plan has stage B at the east end. Regions for the two stages, at
each end of the corridor and along the edge margin beside the bus pins, were
tried on variants of the flow and dropped, as listed below.

=======================  ========  ===========  ====================  ===========
Regions                  clk_core  Post-CTS     Global route          Detailed
                         skew ps   setup ns                           route
=======================  ========  ===========  ====================  ===========
None                     157       +0.746       139% at most, 3.7%    clean
                                                over 100%
400 um into corridor     445       +0.680       failed (GRT-0116),    not run
                                                425%, 13.3% over
150 um into corridor     186       +0.098       failed (GRT-0116),    not run
                                                427%, 15.2% over
=======================  ========  ===========  ====================  ===========

With the regions, the bus wires of the pins outside the corridor's height
crowded over the west end of the lower west macro, where only Metal5 is
free.

5 IR sources
------------

``flow/power_sources.py`` writes the ``[power]`` sources of the sign-off
configuration from the routed DEF: a point wherever a TopMetal2 strap of
the chip, one per net every 100 um (VDD at y = 50 + 100k um, VSS 50 um
above), crosses a TopMetal1 strap of the same net. That gives 352 VDD and
349 VSS points. On a DEF without its SPECIALNETS section, and on one whose
TopMetal1 stripes were renamed to TopMetal2, it stopped without writing::

    power_sources: the DEF has no SPECIALNETS section
    power_sources: no TopMetal1 stripe on VDD

6 Not checked
-------------

The GDS was checked by sign-off's decks only; the stricter antenna deck
of the kit was not run. Setup at global route was not compared with the
plan's 0.6 ns loss endpoint by endpoint.
