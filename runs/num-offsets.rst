Choice of NUM_OFFSETS
=====================

NUM_OFFSETS sets the number of candidate offsets of the boundary filter
and, with it, most of the block's size. The specification accepts 3 to 5
and asks for the value that comes nearest 31,000 placed standard cells, on
a placement of each. Each value was synthesized and placed on the frozen
outline with the same flow (``make floorplan place BUILD_DIR=build/nN
SYNTH_PARAMETERS=NUM_OFFSETS=N``, RTL of commit 4b6237e, 4 threads). The
figures are listed below. Placed cells are counted before the clock tree
and repair, and utilization is the floorplan figure.

============  ===========  ===========  ============  ===========  ==============
NUM_OFFSETS   Synthesized  Logic cells  Placed cells  Utilization  Worst setup ns
============  ===========  ===========  ============  ===========  ==============
3             14,831       14,458       20,426        49.6%        +0.393
4             15,452       15,031       21,019        50.8%        +0.578
5             16,127       15,707       21,914        52.0%        +0.457
============  ===========  ===========  ============  ===========  ==============

Every value places under 31,000 cells, so the largest, 5, comes nearest and
is kept. The routed block with 5 offsets holds 28,454 cells once the clock
tree, repair buffers and antenna diodes are in (runs/signoff-2026-12-20.rst,
run 3). The rows for 5 come from the outline-freeze run
(runs/outline-freeze.rst). No logic is added to reach the planned size.
