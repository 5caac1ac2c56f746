Global route within the router's reach
======================================

The release run (Release 1.0) started detailed routing from a global route
that the router itself reported as short of tracks. Its log at 5_1_grt
read as below, and the router dropped the non-default rule of 26 clock nets
to ease congestion, among them clknet_0_clk_core and leaf nets of both
clocks.

::

    6057 gcell edges exceed the adjusted capacity by 10412 tracks, and 5 have more wires than free tracks;
      the tightest area is near (0.0, 518.4) um
    Tightest area (0.0, 518.4) (28.8, 547.2) um: 128% of what detailed routing can fill; 1.8% of the die is above 100%.
    Incremental routing left 696 tracks of overflow above the least that the routes held; 2 gcell edges have
      more wires than free tracks

Detailed routing then took 244 s and 20 iterations from 4,055 violations.
The clk_core register spread grew from 0.259 ns after the tree to 0.547 ns
at global route, and the worst setup slack fell by 0.256 ns, from +0.720 to
+0.464 ns (stage figures, slow corner, flow table).

1 Causes
--------

Three causes were found, each in the layout of the release run.

* The reductions of 0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5 had been
  taken from another block. The release block's own routed wiring, counted
  per gcell against the tracks that supply wires and macros leave free
  (``make router-use``, ``scripts/router_use.py``), shows what detailed
  routing filled without a violation. Its fullest 1% of gcells held 62% of
  Metal2, 85% of Metal3, 96% of Metal4 and 92% of Metal5, far above what
  the reductions allowed on Metal2 and Metal3.
* The 288 fmb_in port buffers stood at their pins, 125 of them within
  50 um of the west edge at the height of the corridor, with 79 hold cells, where their pin access took the vertical tracks
  that the fmb_in hold chains and the traffic along the west margin need.
  The tightest area is that gcell block. The same held for fmb_out at the
  east edge, with less traffic.
* The west margin between the die edge and the west stack was 40 um of
  core. It is the only way north and south west of the stack, and it
  carries the line buffer's data between the two west pin channels, the
  hold chains of fmb_in and the scan_en buffers across the corridor. With
  the first two causes removed, 1,498 of the 1,520 tracks of overflow that
  the main route of run 3 left against the adjusted capacity lay there.

The stage A flops, clocked late, also took 773 hold cells on fmb_in into
the same corner (Through-bus stage clocks, section 1).

2 Fixes
-------

Each layer's reduction is now one less the fill that detailed routing
reached in the fullest 1% of gcells of the release block, rounded up to
0.05, as listed below (``GRT_ADJUST_METAL2`` to ``GRT_ADJUST_METAL5``).

=======  =======================  ===============  ===============
Layer    Fill at 99th percentile  New reduction    Old reduction
=======  =======================  ===============  ===============
Metal2   0.615                    0.40             0.65
Metal3   0.849                    0.15             0.50
Metal4   0.964                    0.05             0.15
Metal5   0.920                    0.10             0.15
=======  =======================  ===============  ===============

The corridor outside the middle column keeps its full Metal3 and Metal5
capacity, as before. Placement keeps the floorplan's reductions (0.50,
0.30, 0.20, 0.20), with which it was tuned.

The port buffers of the bus stand halfway between their pin and their
stage flop before legalization (``flow/placed.tcl``). Both stacks stand
70 um from the die edge instead of 50 um (STACK_EDGE_GAP), which widens
each margin to 60 um of core and narrows the middle column from 232.64 to
192.80 um.

The pin band of the bus was kept: it lies inside the corridor by the
plan, and with the buffers off the edge and the wider margin no gcell at
its west entrance stays over capacity. The pixel input's nets, which run
north from the pixel pins along the west margin to the line buffers'
channel, share the wider margin.

The global-route stage now fails when the router drops a clock net's rule
or leaves a gcell edge with more wires than free tracks, in the main route
or in any incremental route of the stage's repair. It sets 5_1_grt.odb
aside and prints the router's lines, so that detailed routing never starts
from such a route (the recipe of ``flow-grt``). It was seen to fail on the
log of the release run, on 30 lines.

3 Before and after
------------------

The runs are listed below. Runs 1 to 3 were made with the new reductions,
the stage clock branches and the port buffers halfway, and runs 4 and 5
with the wider margins as well. The table in force changed between runs as
it was refitted (RC fit and wire-capacitance correlation, section 12).
Setup and spread are the stage figures at the slow corner with the flow's
table. The routed setup and hold are the flow's own extraction after the
ECO.

=====================  ============  =========  =========  =========  =========  =========
Figure                 Release 1.0   Run 1      Run 2      Run 3      Run 4      Run 5
=====================  ============  =========  =========  =========  =========  =========
Edges over adjusted    6,057         620        273        553        32         22
capacity (tracks)      (10,412)      (1,025)    (311)      (941)      (32)       (22)
Edges short of real    5 (2 after    0          0          0          0          0
tracks                 repair)
Clock rules dropped    26            0          0          0          0          0
Tightest area          (0, 518) um,  (0, 490),  (0, 490),  (0, 490),  (360,      (360,
                       128%          128%       118%       132%       547),      547),
                                                                      115%       116%
Clock spread, tree     0.259 ns      0.261      not kept   0.434      0.267      0.276
Clock spread, global   0.547 ns      0.515      0.481      0.537      0.451      0.325
route
Setup, tree            +0.720 ns     +0.736     not kept   +0.863     +0.879     +0.821
Setup, global route    +0.464 ns     +0.557     +0.630     +0.833     +0.872     +0.788
Setup lost, tree to    0.256 ns      0.179      not kept   0.030      0.007      0.033
global route
Detailed route         244 s,        19 s,      10 s,      78 s,      6 s,       6 s,
                       20 passes     18         8          12         16         17
Violations at the end  0             0          0          0          0          0
Routed setup, hold     +0.775,       +0.740,    +0.929,    +0.861,    +0.870,    +0.830,
(flow extraction)      +0.074 ns     +0.077     +0.066     +0.083     +0.074     +0.047
=====================  ============  =========  =========  =========  =========  =========

The overflow of run 5 against the adjusted capacity is one or two tracks on
each of 22 gcell edges. After the main route 13 of its 17 such edges stand
in one column at x = 1,044 um, where the bus leaves the middle column for
the east corridor: the middle column keeps its reductions for its own
logic, and its last gcell column carries the bus's repeater wires at 15 to
23 against 14 to 21. Two stand at the east end of stage region A, where the
stage's outputs turn into the corridor and where the router names the
tightest area, and two at the middle column's west edge and one in channel
W2. Every edge has free tracks. The overflow of runs 1 to 3 in the west
margin went only when the margin was widened (run 4).

Detailed routing time varies from run to run with the placement: run 3
took 78 s and ended with one marker that its cleanup solved only after
several windows. Every run routed clean, and the five runs took 6 to 78 s
against 244 s for the release run.

4 Not checked
-------------

The reductions were derived once, from the release block, and not again
from the new one, whose router filled 75% of Metal2 in its fullest 1% of
gcells (run 3). The placement's own reductions were not changed. The
router's "what detailed routing can fill" figure of the tightest area rests
on its own model, which was not compared with the routed block. Runs 1 to 3
were one draw each; no seed was varied.
