Outline at RTL freeze
=====================

The outline was recomputed from the floorplan-stage cell area of the frozen
RTL, at the specification's starting utilization of 52% and an aspect ratio
of about 1.7 : 1, and the flow was taken through placement on it.

1 Derivation
------------

Utilization is the standard-cell area (synthesized, with scan flops, before
tree and repair buffers) over the core area less the eight macro
footprints. The steps are listed below.

=========================================  ========================
Step                                       Value
=========================================  ========================
Cell area at the floorplan (measured)      459,596.6 um2
Macro footprints, 8 x 784.48 x 191.34      1,200,819.2 um2
Core area for 52%                          2,084,658.8 um2
Core at 1.70 : 1                           1,882.53 x 1,107.37 um
Rows of 3.78 um                            293 (1,107.54 um)
Sites of 0.48 um                           3,921 (1,882.08 um)
Core (measured by the floorplan)           2,084,478.9 um2
Utilization                                52.0% (52.01)
=========================================  ========================

The core is given on the site grid, from (10.08, 11.34) to
(1,892.16, 1,118.88) um, so that the floorplan snaps none of its edges. The
die is 1,902.24 x 1,128.88 um (1.69 : 1), with an inset of 10.08 um at the
sides, 11.34 um at the bottom (three rows) and 10.00 um at the top.

2 Stacks, channels and corridor
-------------------------------

The four strips of a stack take 765.36 um of the 1,107.54 um core height,
which leaves 342.18 um. The corridor keeps the plan's 100 um for the
288-bit bus and the two pin channels take the rest, 121 um each. The
corridor is then 100.18 um high, or 238 tracks on each of Metal3 and
Metal5, and each channel holds 288 Metal3 tracks. The plan's 145 um channels
would have needed the 1,155 um core height that it gives as the smallest
outline, at 42% utilization.

The macros are placed as listed below (lower-left corners, die
coordinates).

=============================  =====  ======  ========  ========
Instance                       Stack  Orient    x (um)    y (um)
=============================  =====  ======  ========  ========
u_line_buffer.u_ram_0.u_macro  west   R0         50.40    927.54
u_line_buffer.u_ram_1.u_macro  west   MX         50.40    615.20
u_line_buffer.u_ram_2.u_macro  west   R0         50.40    323.68
u_line_buffer.u_ram_3.u_macro  west   MX         50.40     11.34
u_state_store.u_ram_0.u_macro  east   R0      1,067.52    927.54
u_state_store.u_ram_1.u_macro  east   MX      1,067.52    615.20
u_block_stats.u_ram.u_macro    east   R0      1,067.52    323.68
u_line_buffer.u_ram_4.u_macro  east   MX      1,067.52     11.34
=============================  =====  ======  ========  ========

The regions follow from these positions.

=================  ==========================  =========
Region             Span (um)                   Size (um)
=================  ==========================  =========
Channel W1, E1     y 806.54 to 927.54          121.00
Corridor           y 515.02 to 615.20          100.18
Channel W2, E2     y 202.68 to 323.68          121.00
Middle column      x 834.88 to 1,067.52        232.64
West margin        x 10.08 to 50.40            40.32
East margin        x 1,851.92 to 1,892.16      40.24
=================  ==========================  =========

The stacks stand 50.40 um (west) and 50.24 um (east) from the die edge. The
through bus pins spread over 300 um centred on the corridor (y = 565.11 um),
and clk_core with rst_core_n sits 160 um above that centre.

3 Placement
-----------

The flow through placement (``make floorplan place check-floorplan``) gave
the figures below. Timing is mode func at both corners with ideal clocks on
placement estimates.

===================================  ====================  ==================
Figure                               First outline         Frozen outline
===================================  ====================  ==================
Die                                  2,060 x 1,210 um      1,902.24 x 1,128.88
Floorplan utilization                37.7%                 52.0%
Placed cells                         21,763                21,914
Placed standard-cell area            462,801 um2           463,004 um2
Placed utilization                   37.9%                 52.4%
Channel and corridor density         31 to 47%             49 to 53%
Worst setup slack                    +0.535 ns             +0.457 ns
Worst hold slack (ideal clocks)      -0.374 ns             -0.410 ns
===================================  ====================  ==================

The floorplan check passed all seven items::

    PASS utilization            floorplan 52.0% (target 52%), placed 52.4%, 21914 placed cells, 463004 um2
    PASS keep_outs              no cell in a halo; west channel 53%, west corridor 49%, west channel 52%, east channel 52%, east corridor 49%, east channel 52%
    PASS pin_edges              every port on its edge, through bus over 300 um on the corridor

4 Not checked
-------------

The corridor's share of Metal5 left free by the power straps was not counted
again for the narrower corridor. Routability of the 121 um channels is
judged at global route (runs/route.rst).
