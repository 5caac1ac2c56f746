Flow bring-up to placement
==========================

The flow was first run through placement while the RTL held only the
through bus, on a temporary top with the eight SRAM wrappers, the through
bus and registers on both clocks (about 4,000 cells, not kept). The run
settled three points of the floorplan and power grid scripts.

1 Core snapping
---------------

The plan's core of 10 to 2,050 um by 10 to 1,200 um is snapped by the
floorplan to the site grid counted from the die origin::

    [WARNING IFP-0028] Core area lower left (10.000, 10.000) snapped to (10.080, 11.340).
    [INFO IFP-0001] Added 314 rows of 4249 site CoreSite.
    [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2049.600 1198.260 ) um

The core keeps the plan's 314 rows, but lies 1.34 um higher, so the strips
flush with its edges stand at the positions below.

=====================  ==============  ================
Slot                   Plan y (um)     Placed y (um)
=====================  ==============  ================
north (R0)             1,008.66        1,006.92
upper (MX)             672.32          670.58
lower (R0)             346.34          347.68
south (MX)             10.00           11.34
=====================  ==============  ================

The stacks' x are 50.40 um (west) and 1,225.44 um (east), on the site grid
counted from the snapped core. The corridor is 131.56 um high (plan
134.64 um) and each channel 145 um.

2 Power grid
------------

With the Metal5 straps in the same grid as the Metal1 rails, the grid
generator stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 219.0200) - (2049.6000, 234.5800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Rails and straps both run horizontally, so the generator takes the rails
between two Metal5 straps for unconnected channels. Moving the straps over
rails of their own net (37.8 um pitch) did not help. The Metal5 straps now
form a grid of their own, joined to the TopMetal1 straps, and the rails
join TopMetal1 directly. The supply check then passed::

    check_supplies: 24 macro supply pins on the grid, VDD and VSS connected

3 Macro placer blockages
------------------------

The macro placer, which the flow runs after the stacks are placed by
query, found no unfixed macro but laid soft blockages over whole stack
columns, channels and corridor included::

    [INFO MPL-0013] Skipping macro placement.
    [INFO MPL-0076] Created 20 soft blockages around macros.

The macro halo of the flow is now zero, so the placer adds nothing, and the
5 um keep-out is made by cutting the rows (MACRO_ROWS_HALO_X and _Y). The
only blockages left are the six density caps of the channels and corridor.

4 Results
---------

On the temporary top the flow ran from synthesis to the placed DEF in
30 s, the floorplan check passed all seven items and the placed netlist was
proved equal to its RTL. Timing on that top says nothing of the block, and
the figures are not kept.
