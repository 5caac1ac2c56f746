.. ----------------------------------------------------------------------------
.. flow.rst : Wiarton-LOGO flow as baseline for further blocks
.. ----------------------------------------------------------------------------

================================
Wiarton-LOGO implementation flow
================================

1 Design
========

The flow takes Wiarton-LOGO from its RTL to a merged GDS on IHP SG13G2. It is
handed on with its set-up scripts, cell lists, RC table and stage margins, and
with both correlation records, as the baseline for the processor's remaining
blocks (Wiarton-LOGO block implementation specification, Hand-off). The layout
runs on OpenROAD-flow-scripts, driven by the settings in ``flow/config.mk``
and by hook scripts in ``flow/`` that the flow calls at fixed points of each
stage. The hooks keep to OpenROAD's commands and variables and find every
object by query.

The stages, their hooks and the variables of ``flow/config.mk`` that hand
each hook to the flow are listed below in the order in which they run.

==============  ======================  =============================  =============================================
Stage           Hook                    Variable                       Work
==============  ======================  =============================  =============================================
Synthesis       none                                                   netlist, with the synthesis margin on the
                                                                       setup uncertainty
Floorplan       ``pins.tcl``            FOOTPRINT_TCL                  outline, tracks, every pin fixed at its edge
Floorplan       ``scan_swap.tcl``       POST_FLOORPLAN_TCL             every flop rebuilt on its scan twin
Floorplan       ``macro_place.tcl``     MACRO_PLACEMENT_TCL            SRAM stacks, then ``bus_stages.tcl`` for the
                                                                       through-bus stage regions and the corridor
                                                                       blockages
Floorplan       ``rows.tcl``            TAPCELL_TCL                    rows cut around the macros
Floorplan       ``pdn.tcl``             PDN_TCL                        power grid
Floorplan       ``check_supplies.tcl``  POST_PDN_TCL                   grid and SRAM supply pins checked
Placement       ``scan_stitch.tcl``     POST_GLOBAL_PLACE_SKIP_IO_TCL  first global placement, scan chains stitched
                                                                       by location
Placement       ``placed.tcl``          POST_DETAIL_PLACE_TCL          bus port buffers joined to their stage, setup
                                                                       repair, wire loads for the correlation
Clock tree      ``post_cts.tcl``        POST_CTS_TCL                   SRAM clock pins taken one tree buffer early
                                                                       (``sram_clock.tcl``), SDC read again on the
                                                                       built tree, setup and hold repair
Global route    ``macro_antennas.tcl``  PRE_GLOBAL_ROUTE_TCL           diodes at the SRAM pins, routing capacity
Global route    ``grt_antennas.tcl``    POST_GLOBAL_ROUTE_TCL          antenna repair
Detailed route  ``drt_antennas.tcl``    POST_DETAIL_ROUTE_TCL          antenna repair and routing again, then fill
Final           none                                                   report, GDS merged with the SRAM's GDS
ECO             ``eco.tcl``             run by make                    repair on extraction, as a variant of its own
Functional ECO  ``eco_functional.tcl``  run by make                    patched RTL taken on by the routed block, as
                                                                       variant ``eco1`` (section 3.9)
==============  ======================  =============================  =============================================

Figures of Wiarton-LOGO in this document come from the release run
(Release 1.0), a whole sign-off of this flow from an empty build folder,
with the through-bus stages at the ends of the corridor, the synthesis and
placement margins, the fitted RC table and the SRAMs clocked one tree
buffer early, and from the stage reports and own checks of its layout.
Sign-off passed. Of the own checks, rc-settle and rc-correlation failed
(section 5) and the others passed. Figures of the layout that sign-off
run 4 judged, made before these changes, are named as the run-4 layout
where they still explain a setting.

2 Tools
=======

The layout flow is the installed OpenROAD-flow-scripts (``$FLOW_HOME``) with
its IHP SG13G2 platform, run by make with the project's configuration and
hooks. Synthesis, the layout tool that runs the flow's stages, the simulator
and the equivalence check are named, with their versions and command lines,
only in ``tools/``, which the top-level Makefile includes. ``tools/README.rst``
gives the tool of every step. Other files name none of them and reach them
through make targets, so that a change of tool touches ``tools/`` alone.

The open tools do the rest. OpenROAD reads the DEF for the floorplan check,
the layout picture and the check of the hand-off LEF. OpenRCX extracts the
routed block inside the ECO and for the RC fit. KLayout merges the GDS, and
Yosys writes the cell models of the scan simulation from the kit's Liberty.
The sign-off command judges the layout and is configured in ``signoff/``.
The constraints take their port delays from its SDC procedure
``at_mean_arrival``, so it must be installed wherever a stage reads them.

3 Common and block files
========================

Most of the flow serves every block on this kit that uses the
RM_IHPSG13_1P_512x64_c2_bm_bist SRAM. The files are listed below by scope.
*Kit* files apply to another block unchanged, *kit, settings* files are
common code that reads the block's settings or names, and *block* files
belong to Wiarton-LOGO alone.

==================  =============  ===================================================
Part                Scope          Files
==================  =============  ===================================================
Cell lists, tracks  kit            ``setup/make_cell_lists.tcl``, the lists and
                                   ``tracks.tcl`` in ``setup/`` (sections 3.1, 3.2)
Layers, rows        kit            ``flow/fastroute.tcl`` (signals on Metal2 to
                                   Metal5), ``flow/rows.tcl``
RC fit              kit            ``scripts/rc_*``, ``scripts/wire_cap.tcl``
                                   (section 5)
RC table            block          ``flow/rc_table.tcl``, fitted to this block
Stage margins       kit, settings  margins in ``flow/config.mk``,
                                   ``constraints/flow.sdc``, ``flow/placed.tcl``,
                                   ``flow/post_cts.tcl`` (section 4)
Power grid          kit, settings  ``flow/pdn.tcl``, ``flow/check_supplies.tcl``,
                                   ``flow/power_sources.py`` (section 3.3)
SRAM antennas       kit            the diodes of ``flow/macro_antennas.tcl``,
                                   ``flow/grt_antennas.tcl``,
                                   ``flow/drt_antennas.tcl`` (section 3.4)
Scan                kit, settings  ``flow/scan.tcl``, ``flow/scan_swap.tcl``,
                                   ``flow/scan_stitch.tcl`` (section 3.5)
ECO                 kit            ``tools/eco.tcl`` (section 3.6)
Functional ECO      kit, settings  ``eco/``, ``tools/eco_functional.tcl`` (section 3.9)
SRAM clocks         kit, settings  ``flow/sram_clock.tcl`` (SRAM_CLOCK_LEAD)
Stage reports       kit            ``flow/stage_figures.tcl``,
                                   ``flow/check_constraints.tcl``,
                                   ``flow/write_def.tcl``, ``flow/layout_picture.tcl``
Own checks          kit, settings  ``scripts/`` (section 6)
Hand-off            kit, settings  ``flow/handoff_*.tcl``, ``tools/handoff.mk``
Make                kit            ``Makefile``, ``tools/*.mk``,
                                   ``scripts/signoff_scripts.mk``
Settings            block          ``flow/config.mk`` (design, libraries, outline,
                                   stacks, bus, straps, scan, clock tree)
Macro plan          block          ``flow/geometry.tcl``, ``flow/macro_place.tcl``
Pins                block          ``flow/pins.tcl``
Through bus         block          ``flow/bus_stages.tcl``, the bus parts of
                                   ``flow/placed.tcl`` and ``flow/macro_antennas.tcl``
                                   (section 3.7)
Constraints         block          ``constraints/*.sdc``
Sign-off            block          ``signoff/*.toml``, ``design.json``
==================  =============  ===================================================

3.1 Technology set-up and cell lists
------------------------------------

``setup/make_cell_lists.tcl`` reads the kit's slow standard-cell Liberty,
technology LEF and cell LEF from the installed platform and writes the cell
lists and ``tracks.tcl``, each with a header that names its generator. It
runs in a plain Tcl shell with ``FLOW_HOME`` set, and its output is
committed. It stops when a kit file is missing, when fewer than 50
cells are read, or when the vertical routing pitch differs from the site
width. The lists are given below.

==========================  ================================================  ======================
File                        Cells                                             Read by
==========================  ================================================  ======================
``dont_use.txt``            cells that the kit marks dont_use, latches,       DONT_USE_CELLS, ECO
                            three-state and state-table cells, the diode,
                            flops without a scan twin, set-and-reset scan
                            flops, sg13g2_dfrbp_2 and its twin
``synthesis_dont_use.txt``  the above, clock gates (instantiated ones stay),  synthesis
                            scan flops, delay cells and the lockup latch
``clock_tree_cells.txt``    buffers of drive 2 and up                         CTS_BUF_LIST
``fill_cells.txt``          fill cells, without decap cells                   FILL_CELLS, ECO
``scan_pairs.txt``          each plain flop with its scan twin                scan swap, scan checks
``hold_cells.txt``          delay cells and buffers of drive 1                no stage
``tie_cells.txt``           sg13g2_tiehi and sg13g2_tielo                     no stage
``lockup_cells.txt``        sg13g2_dllrq_1                                    no stage
``tap_cells.txt``           none, because the kit has no well-tap or end-cap  no stage
                            cell
==========================  ================================================  ======================

Every list is a subset of the kit's own cells, and the tracks use the
technology LEF's own pitches. Nothing adds a cell, a layer, a via or a rule,
and no kit file is changed or copied into the repository. The flow's other
settings only tighten the kit's rules. Signals stay on Metal2 to Metal5,
nothing is drawn on TopMetal2, antennas are repaired with a 10% margin on
the ratio (ANTENNA_RATIO_MARGIN) and the ECO keeps slew and capacitance 15%
inside their limits. The GDS therefore holds only the kit's cells and its
SRAM, drawn within the kit's rules, and the kit's DRC and LVS decks apply to
it unchanged. The cells that the kit marks dont_use are placed only by
name: the fill cells, the clock gate sg13g2_slgcp_1 that the RTL
instantiates, and the diode sg13g2_antennanp that the antenna hooks name
(section 3.4).

3.2 Tracks
----------

``setup/tracks.tcl`` puts Metal1 to Metal5 on one grid from the die origin,
0.48 um in x (the site width and the pitch of Metal2 and Metal4) and 0.42 um
in y (the pitch of Metal1, Metal3 and Metal5), so that every cell pin lies on
a track of each layer. TopMetal1 keeps its own pitch of 2.28 um at an offset
of 1.64 um. The flow reads it as MAKE_TRACKS in place of the platform's
track script. A block's core must start on the 0.48 um site grid counted
from the die origin, or the floorplan moves its edges (Flow bring-up to
placement, section 1).

3.3 Power grid over the SRAMs
-----------------------------

The SRAM strips block Metal1 to Metal4, so the grid crosses them on Metal5
and TopMetal1. It has one domain. The macros' VDD! and VDDARRAY! are joined
to VDD and their VSS! to VSS. The layers are listed below.

===================  ==============================================  =============================
Layer                Shapes                                          Set by
===================  ==============================================  =============================
Metal1               0.44 um rails along every row                   ``flow/pdn.tcl``
Metal5, cell area    2.0 um straps in VDD and VSS pairs every 37.8   STRAP_WIDTH, STRAP_SPACING,
                     um (ten rows), each over a rail of its own net  STRAP_PITCH, STRAP_OFFSET
Metal5, over SRAMs   2.0 um straps every 20 um from 4 um, on the     ``flow/pdn.tcl``
                     macros' Metal4 supply pins
TopMetal1            4.0 um straps, VDD and VSS 8 um apart, a pair   ``flow/pdn.tcl``
                     every 60 um from 20 um, the block's supply
                     pins
TopMetal2            none, left to the chip
===================  ==============================================  =============================

The cell-area straps form a grid of their own, because they run the same way
as the rails. Each stands over a rail of its own net, so the rails' via
stacks to TopMetal1 pass through it. On an R0 macro VDD! covers the lowest
38.8 um and VDDARRAY! the rest, mirrored under MX, and the 20 um pitch from
4 um puts VDD straps over both in either orientation. A block with another
SRAM must check that pitch again.

``flow/check_supplies.tcl`` stops the floorplan unless both nets pass the
grid's connectivity check, every Metal4 shape of every SRAM supply pin has
a via up to Metal5, and neither net has a shape on TopMetal2.
``flow/power_sources.py`` writes the ``[power]`` sources of the sign-off
configuration from the routed DEF, wherever a TopMetal1 strap crosses a
TopMetal2 strap of its net. The chip is assumed to run those straps every
100 um for each net, and the sign-off IR drop holds only for that pitch,
which the integration notes state for the chip.

3.4 SRAM antennas
-----------------

The SRAM's abstract carries no antenna figures, so a net across its edge
can break the rule in the GDS while the router's antenna check passes.
``flow/macro_antennas.tcl`` therefore places a diode beside each SRAM input
and beside each pin that an SRAM output drives, before global route. The
repairs after global route (ANTENNA_RATIO_MARGIN) and after detailed route
(up to ANTENNA_ROUTE_ROUNDS rounds) name the diode themselves, because the
kit marks it dont_use and the flow's own repair then adds nothing. On
Wiarton-LOGO the hook placed 2,264 diodes at SRAM inputs and 492 at pins
that SRAMs drive. In the release run global route then found 32 nets over
the ratio and its repair added 6 diodes, detailed routing added 37 more and
ended with no violation, so the routed block holds 2,799 diodes. On the
run-4 layout the kit's antenna deck with every diode counted for nothing
found no violation (Stricter antenna deck).

3.5 Scan insertion and stitching
--------------------------------

The RTL carries the ports scan_in, scan_out, scan_en and test_mode, with
scan_out tied low, and synthesis maps to plain flops. After the floorplan,
``flow/scan_swap.tcl`` rebuilds every flop under its own name on its scan
twin and joins its SCE pin to scan_en. It runs before the power grid,
because on this kit the swap fails once the grid is built, and it stops on
any register other than a clock gate or a macro that has no twin.

After a first global placement, ``flow/scan_stitch.tcl`` groups the flops by
the clock port that reaches them and stitches SCAN_CHAINS chains, of which
those in SCAN_CFG_CHAINS take the second clock. The flops of each clock are
split by x into chains of equal length. Each chain runs up one half of its
strip and down the other, so that both ends lie at the south edge beside
its pins. The first stage of a synchronizer (a register named stage1 beside
its stage2) is stitched with its second stage as one unit, so no chain ends
on a first stage. The last flop drives scan_out in place of the tie, which
is removed with its port buffer. The clock names clk_core and clk_cfg are
written into the script. The sign-off configuration lists the scan ports as
inserted by the layout, with scan_en held at 0 for the comparison with the
RTL. Wiarton-LOGO has 16 chains and 4,926 scan flops, 338 or 339 on each
clk_core chain and 97 and 96 on the two clk_cfg chains.

3.6 ECO stage
-------------

``make flow-eco`` runs ``tools/eco.tcl`` on the routed block and writes
6_1_fill of a variant of its own (``eco``), from which the flow then makes
the final report and the merged GDS. Sign-off and the hand-off views take
this variant. The script removes the fill, extracts the block with the
kit's rules and reads the extraction into both corners. It repairs slew and
capacitance first, keeping ECO_LIMIT_MARGIN in hand, because sign-off's
largest RC lies about 11% above the nominal extraction. It then repairs
timing on extraction for up to three rounds to ECO_SETUP_MARGIN and
ECO_HOLD_MARGIN, routes every changed net again and undoes a round that
loses. Fill is placed again, and the script stops if a router marker or an
antenna violation remains. In the release run the ECO started from
+0.775 ns of setup and +0.074 ns of hold on its own extraction. Its limit
repair sized 2 cells and added one buffer, its first timing round buffered
one more net for slew, and the second changed nothing. It still reports 492
SRAM output pins (A_DOUT) over the capacitance limit less its margin, which
sign-off's electrical check passed.

3.7 Through bus
---------------

The 288-bit through bus (fmb_in on the west edge, fmb_out on the east edge)
belongs to Wiarton-LOGO alone. It shows how the flow carries a wide bus past
macro stacks. Its settings are listed below.

===================  =============  ==================================================
Setting              Value          Use
===================  =============  ==================================================
PIN_CHANNEL          116 um         pin channels of the stacks, which leave the
                                    corridor between the inner strips 110.18 um high
BUS_PIN_CLEARANCE    3 um           gap between the strips and the bus pins
BUS_STAGE_LENGTH     380 um         length of each stage region from its core edge
STAGE_CLOCK_CELL     sg13g2_buf_16  each stage's own clock buffer
STAGE_CLOCK_INSET    10 um          distance of that buffer into the middle column
STRAP_*              see 3.3        Metal5 straps, read by the grid and by the pin
                                    placement
===================  =============  ==================================================

The bus pins stand inside the corridor, bit n of fmb_in and fmb_out at the
same height, so that each wire runs straight along the corridor. Even bits
are spread over two of every three Metal3 tracks of the band and odd bits
over the Metal5 tracks clear of the grid's straps. ``flow/pins.tcl`` stops
when either layer has fewer tracks in the band than it has bits.

``flow/bus_stages.tcl`` holds register stage A in a placement region at the
corridor's west end and stage B in one at its east end, each over the
corridor's height and BUS_STAGE_LENGTH from its core edge. The regions only
hold the stage flops in, so that the tree's and the repairs' buffers can
stand beside them. After placement has buffered the ports,
``flow/placed.tcl`` joins the port buffers of fmb_in to stage A and those of
fmb_out to stage B, puts each halfway between its pin and its flop and
legalizes them. Left at their pins, the buffers filled the first 40 um of
each edge and took the vertical tracks that the entry of the bus needs.

Before the tree is built, ``flow/stage_clock.tcl`` gives each stage a
buffer of its own (STAGE_CLOCK_CELL) that drives its 288 flops, placed
STAGE_CLOCK_INSET into the middle column where the corridor meets it. The
tree builder then balances one branch for each stage, from beside its
trunk and straight along the corridor, and ``flow/post_cts.tcl`` adds the
branch's cells near the region to the region's group, each at the middle of
what it drives. Clustered with the rest of the block, the stage flops had
hung below buffers in the pin channels, whose wires ran round the strips,
and were the latest sinks of clk_core. The corridor between each stage
region and the middle column is a placement blockage, because a cell there
can reach the rest of the block only along the corridor, whose tracks the
bus needs. For the same reason global routing keeps the full Metal3 and
Metal5 capacity of the corridor outside the middle column
(``flow/macro_antennas.tcl``). Each of these steps stops unless it finds
exactly 288 flops or port buffers for its stage.

A block whose outline has no corridor runs the bus in its pin channels
(BUS_PLAN channels, ``flow/outline_slot.mk``): the first half of the bits
at the south channels' height and the rest at the north channels'. No
other cell ever enters a placement region, so each stage then takes only
BUS_STAGE_ROWS rows at the middle of its two channels, and a stage
region spanning a channel's height leaves the rest of the channel's logic
too little room. Each band gets a branch buffer of its own, and the tree
stage moves the tree cells behind each buffer into its band. Where the
inner strips stand back to back, STACK_BACK_GAP and STRIP_WELL_GAP hold
them far enough apart for the kit's NWell rule, since the macro's NWell
reaches its edge and its LEF does not show it.

3.8 Global-route capacity
-------------------------

Global routing reduces each layer's capacity to what detailed routing was
seen to fill. ``make router-use`` counts, in every gcell of a routed DEF,
the signal wire along each layer's preferred direction against the tracks
that supply wires and macros leave free (``scripts/router_use.py``). A
layer's reduction is one less the fill of its fullest 1% of gcells, rounded
up to 0.05. On the release 1.0 block of Wiarton-LOGO that gave the values
below (GRT_ADJUST_METAL2 to GRT_ADJUST_METAL5, set in
``flow/macro_antennas.tcl`` before global routing). Placement keeps the
floorplan's own reductions (``flow/fastroute.tcl``), with which it was
tuned.

=======  ============  =========
Layer    Fill (99th)   Reduction
=======  ============  =========
Metal2   0.615         0.40
Metal3   0.849         0.15
Metal4   0.964         0.05
Metal5   0.920         0.10
=======  ============  =========

The global-route stage fails when the router drops the non-default rule of
a clock net to ease congestion, or leaves any gcell edge with more wires
than free tracks, in its main route or in the incremental routes of the
stage's repair. It then sets 5_1_grt.odb aside, so that the next call routes
again, and prints the router's lines; the recipe is that of ``flow-grt``
(``tools/tools.mk``). Overflow against the reduced capacity alone is
reported but passes, because the reduction is a reserve and not a limit of
the router. A new block measures its own fill on its first routed layout
and sets its reductions from it.

3.9 Functional ECO
------------------

A functional change to a released block is made on the release's routed
database, so that the released RTL and scripts still rebuild that database
and the chip can take either layout. The change to the RTL and the
testbench is a patch in ``eco/`` (``eco/eco1.patch`` for ECO 1).
``make eco1-source`` copies ``rtl/``, ``tb/``, ``model/`` and
``design.json`` to ``build/eco1/src``, applies the patch there and points
the copied ``design.json`` at the copied files (``eco/design_paths.py``).
``make flow-eco1`` then runs the steps below, after the release's own flow
to its ECO variant.

1. The patched copy is synthesized with the release's synthesis script and
   settings, so that registers keep their RTL names.
2. ``eco/scan_order.tcl`` reads the chains of the release's routed block,
   and ``eco/scan_netlist.tcl`` gives the new netlist the same scan flops,
   cell sizes and chain order. A flop that the new netlist drops hands its
   place in the chain to the flop after it. The new netlist then differs
   from the routed block only where the RTL changed. The script also writes
   the chain report that the scan shift check reads.
3. ``tools/eco_functional.tcl`` has the routed block take on that netlist.
   The layout tool keeps every cell and wire that still serves, removes the
   logic that the change leaves dead and adds what it needs. Every cell of
   the start is locked while new cells are placed, and only changed nets are
   routed. Timing is repaired only if the edit leaves ECO_SETUP_MARGIN or
   ECO_HOLD_MARGIN unmet, because a repair round on the whole block also
   pads and buffers far from the edit. The start's fillers are put back
   wherever no new cell stands, the gaps left by removed cells are filled,
   and the script stops on a router marker or an antenna violation.
4. The result is written as 6_1_fill of variant ``eco1``, from which the
   flow makes the final report and the merged GDS.

The ECO has its own sign-off configuration
(``signoff/wiarton_logo_eco1.toml``). It shares every setting and the
locked limits with the release's configuration through
``signoff/wiarton_logo.common.toml``, judges the patched RTL and testbench,
and holds the layout to the release's in its ``[frozen]`` table: ports,
pins, pin order, outline, the placement of every cell that the ECO keeps
and the clock tree, with the removed cells excepted by name. Its goals are
the ECO's budget of added, removed, moved and resized cells and rerouted
nets. ``make equivalence-eco1`` proves the ECO's layout equal to the
patched RTL with the job of ``make equivalence``. A later ECO adds its own
patch, stage and configuration in the same way, starting from the layout
that the chip takes; ECO 2 does so in metal alone (section 3.11).

3.10 Spare cells
----------------

Spare cells are placed with the release layout, so that a later fix can be
made in metal alone. ``flow/spares.tcl`` runs after global placement
(POST_GLOBAL_PLACE_TCL), when every register has its place and before
timing repair and legalization. It finds the registers of each region by
their instance names (configuration, classifier and state store, filter,
window and gradient, statistics, and the two through-bus stages), gives a
region one group for every SPARE_REGISTERS_PER_GROUP registers, and places
the groups at the centres of a k-means clustering of the region's register
places, each moved onto the nearest register so that it lands in a legal
area. While a register lies further than SPARE_REACH from every group, a
group is added on that register. Each group holds the cells of
SPARE_CELLS. Every input is tied low by a tie cell (SPARE_TIE_CELL) for
each SPARE_TIE_FANOUT inputs, so that the cells' fanout limit holds, and
outputs are left open. Gates and tie cells are dont_touch. The flops are
left free, because the tree builder stops on a dont_touch flop, and their
clock is tied low, so they are no clock sinks and stay out of the scan
chains. The checks that count registers (the constraint check, the
floorplan check and the scan shift check) accept a scan flop outside the
chains only if its name starts with ``spare_`` and its clock is on a spare
tie. The physical plan (section 10) gives the mix and the figures, and the
hand-off views include a list of every spare with its free pins.

3.11 Metal-only ECO
-------------------

A change after the masks are made is built from spare cells and drawn in
metal alone. ECO 2 is the first. Its RTL change is ``eco/eco2.patch``,
applied after ``eco/eco1.patch`` to a copy in ``build/eco2/src`` (``make
eco2-source``), and ``make flow-eco2`` runs the steps below on the routed
block of ECO 1.

1. The patched copy is synthesized as the release is. The netlist serves
   sign-off and the equivalence proof, not the layout.
2. ``eco/eco2_edits.tcl`` writes the edits as a list of pin connections.
   The new logic is written out gate by gate on spare kinds, the nets that
   it reads are found by query (ports through their buffers, flop pins,
   the deepest clk_cfg net with room for a sink), and the nearest unused
   spares of the configuration region take the gates. A net that the edit must
   reroute is taken only if its wiring stays below the held layers and it
   has room under the fanout limit. Otherwise a copy of it through buffers,
   or its complement through one inverter, serves instead. The new register
   joins the chain after the flop beside which it reads.
3. ``flow/eco_metal.tcl`` starts from the routed DEF, applies the edits,
   makes every other net special with its wires, patches and vias as
   special shapes, and routes the changed nets alone between
   ECO_METAL_BOTTOM_LAYER and ECO_METAL_TOP_LAYER. It stops on any router
   violation, any unrouted net and any wire on ECO_HELD_LAYERS. Where the
   router finds a spare's pin shut in by held wires, the spare is passed
   over and the edits are written again (up to ECO_METAL_ATTEMPTS times).
4. ``flow/def_splice.py`` replaces the statements of the changed nets in
   the routed DEF and adds the new nets, so that every other byte of the
   DEF stays as it was, and ``flow/read_def.tcl`` saves the patched DEF as
   6_1_fill of variant ``eco2``, from which the flow makes the final report
   and the merged GDS. ``eco/scan_report.tcl`` writes the chain report of
   the result for the scan shift check.

The held nets keep their wires only because they are special while the
changed nets are routed: the router moves neighbouring wires and clock
trunks to make way even when they are marked FIXED or dont_touch. A net
that must be rerouted loses its old wiring, so a net whose wiring reaches
a held layer can't be edited, and the edit takes another point of the
logic (ECO 2 moves two read-data terms to the value input of the gate that
blocks read data outside a read). The sign-off configuration
(``signoff/wiarton_logo_eco2.toml``) holds the result to the ECO 1 layout in
its ``[frozen]`` table with ``base_layers`` and the held layers, and its
goals allow no added, removed, moved or resized cell.

4 Stage margins
===============

Each stage is closed to a setup margin that covers what the later stages
are known to lose. The derivation of every value stands in the stage margins of
the Wiarton-LOGO physical plan (section 8). The values are settings of
``flow/config.mk``, applied as listed below.

===============  =======================  ===============  ==========================================
Stage            Settings                 Value            Applied by
===============  =======================  ===============  ==========================================
Synthesis        SYNTH_SETUP_MARGIN       1.2 ns           ``constraints/flow.sdc``, which adds it to
                                                           the setup uncertainty of both clocks when
                                                           synthesis passes it as SETUP_STAGE_MARGIN
Placement        PLACE_SETUP_MARGIN       0.9 ns           setup repair with ideal clocks after
                                                           detailed placement (``flow/placed.tcl``)
Clock tree       CTS_SETUP_MARGIN,        0.6 ns, 0.1 ns   setup and hold repair on the built tree
                 HOLD_SLACK_MARGIN                         (``flow/post_cts.tcl``)
Clock tree       CTS_SLEW_MARGIN          60%              repair_design before the timing repair,
                                                           with the SRAM pin diodes already placed
Clock tree       CTS_SRAM_INPUT_MARGIN,   1.5 ns, 1.6 ns   a check after the repair: the stage stops
classes          CTS_RESET_MARGIN                          if an SRAM input or a path from a reset
                                                           pin keeps less
Global route     HOLD_SLACK_MARGIN        0.1 ns hold      the flow's own repair after global route
Route, ECO       ECO_SETUP_MARGIN,        0 ns, 0 ns,      repair on extraction (``tools/eco.tcl``)
                 ECO_HOLD_MARGIN,         15%
                 ECO_LIMIT_MARGIN
===============  =======================  ===============  ==========================================

The layout stages read the SDC without the synthesis margin and repair to
their own. The specification requires the routed, extracted WNS to land
within 0.3 ns of the post-CTS WNS, and no endpoint that met its post-CTS
margin may fail sign-off (Wiarton-LOGO block implementation specification,
Flow bring-up). ``make slack-compare`` checks both, with the clock-tree
margins that it reads from the physical plan. In the release run of
release 1.1 global route read 0.033 ns worse than the clock-tree stage, and
the routed WNS at sign-off's extraction lay 0.052 ns below the post-CTS
WNS, so the comparison passes (Wiarton-LOGO physical plan, section 8). In
release 1.0, before the stage flops had a clock branch of their own and
the global route its measured capacity, global route had read 0.256 ns
worse than the tree. A new
block keeps these values until its own stage figures
(``make stage-figures``) and slack comparison are known, and then derives
its margins again in the same way.

5 RC table and correlation
==========================

5.1 Fit
-------

The flow reads ``flow/rc_corners.tcl`` as its LAYER_PARASITICS_FILE at
every stage that estimates parasitics, from placement to global route, and
so do the own checks that time the clock-tree stage. It sources the fitted
table ``flow/rc_table.tcl`` and gives each corner its C times the factor of
sign-off's extraction, 1.12 at the slow corner and 0.88 at the fast one, so
that repairs aim at the corners that sign-off judges (Margin loss after the
clock tree). The table itself stays nominal, as the extraction that it is
fitted to and judged against, and the stage figures and the ECO's working
estimate take it unscaled. The ECO's repair and sign-off work on
extraction. Note that the flow's detailed placement reads the platform's
table again, so ``flow/placed.tcl`` sources the file in force once more
before its own estimates, and takes the nominal table for its correlation
record.

``make rc-fit`` writes the table (``scripts/rc_fit.py``). It extracts the
routed block with OpenRCX and the kit's rules and estimates 3_place and
5_1_grt. Each layer's C is fitted to the length that the global-route
estimate puts on that layer, by the least mean absolute log ratio over every
matched signal net. The placement wire gets one C for each direction of the
Steiner tree, fitted in the same way to the nets of 10 um or more, since
horizontal wire costs more per micron on this block and the capacitance of
shorter nets is mostly pin access and vias. R is fitted to the routed
geometry with its vias. A layer that
carries less than 1% of the estimated signal wire keeps the previous table's
value, which holds for Metal1 and TopMetal1 on Wiarton-LOGO. The table's
header records the digest of the routed DEF that it was fitted to. The
values in force are listed below.

=========================  ===========  ===========
Layer or wire              C (fF/um)    R (ohm/um)
=========================  ===========  ===========
Metal2                     0.155        0.432
Metal3                     0.166        0.440
Metal4                     0.149        0.439
Metal5                     0.159        0.440
Placement signal, x        0.206        0.439
Placement signal, y        0.159        0.439
Placement, clock wire      0.159        0.438
Via1 to Via4               none         20 ohm a via
=========================  ===========  ===========

The table is an input of the floorplan stage, so a new table rebuilds every
layout stage. ``make signoff`` refits it as one of the own checks. The table has
settled when ``make rc-settle`` passes, that is when a fit from a block made
with the table in force moves no value by more than RC_TOLERANCE (2%). Until
then the flow is run again with the new table. The table in force was
fitted on the release layout of release 1.8, and on the release layout
that it builds the refit moves no value by more than 1.4% (Metal4 C), so
rc-settle passes. Each change to the flow moved the layers' share of wire
and took one or two refits (RC fit and wire-capacitance correlation,
section 12).

5.2 Estimators and their tables
-------------------------------

Each estimate takes the table or model listed below.

======================================  ==============================  ==========================================
Estimate                                Table or model                  Note
======================================  ==============================  ==========================================
The layout tool's placement and its     ``flow/rc_corners.tcl``,        the flow's own; set_wire_rc prices the
repairs                                 set_wire_rc values              Steiner length by direction, C scaled
The layout tool's global route, tree    ``flow/rc_corners.tcl`` with    the estimator prices lone and crowded
and repairs                             the estimator's default         wires apart (about 0.68 and 1.64 times
                                        crowding factors                the layer's C), C scaled by corner
The ECO's working parasitics and the    ``flow/rc_table.tcl``           nominal, as the correlation records
correlation records                                                     judge it
OpenROAD's placement estimate           ``flow/rc_table_plain.tcl``     fitted to OpenROAD's Steiner length
OpenROAD's global-route estimate        ``flow/rc_table_plain.tcl``     fitted to OpenROAD's own global route,
                                                                        which prices gcell centre to centre
Timing sign-off and the ECO's repair    OpenRCX extraction with the     no table
                                        kit's rules
======================================  ==============================  ==========================================

The layout tool's other models, its extraction rules in force for
estimates and crowding factors fitted with C, were tried and not adopted
(RC fit and wire-capacitance correlation, section 11).

5.3 Correlation records
-----------------------

Both records compare the estimated wire capacitance of every signal net
that has a driver and a load with the extraction of the routed block. Their
figures are listed below with their runs. *Flow* is the flow's own estimate
at placement, and *table* an estimate made again with the table in force.
A share counts the nets over 100 um.

===============================  ==========================  =======================  ======================================
Record                           Target                      Measured                 Run
===============================  ==========================  =======================  ======================================
Placement, flow                  median 10%, 90% within 25%  15.4%, 87.3% of 3,459    release layout, release 1.9
Global route, table              median 5%, 90% within 15%   11.8%, 77.8% of 4,802    release layout, release 1.9
Placement, extraction rules      median 10%, 90% within 25%  14.4%, 81.0%             attempt D on the release 1.1 block
Global route, crowding fitted    median 5%, 90% within 15%   11.7%, 78.5%             attempt E on the release 1.1 block
OpenROAD placement, plain table  median 10%, 90% within 25%  18.1%, 81.5% of 4,209    OpenROAD on the release 1.1 block
OpenROAD global route, plain     median 5%, 90% within 15%   21.5%, 54.5% of 4,209    OpenROAD on the release 1.1 block
table
===============================  ==========================  =======================  ======================================

Neither record meets its target with any estimate. Both stand open in
``signoff/pending``, and ``make signoff`` ends with a failure on
rc-correlation although the sign-off command passes. The limit is in the
wiring itself. Coupling is 63% of the extracted capacitance, and even the
routed geometry, priced with the best value per layer, leaves a median
error of 11.3% (the scatter of the error split, RC fit and wire-capacitance
correlation, sections 5 and 11). The estimator's crowding follows part of
that density dependence, about as much with any of its models. Short nets
add pin access, which no estimate models, and the global-route error falls
from 17.2% on nets up to 10 um to 7.7% on nets over 300 um. The placement
record also loses the nets whose pins the clock tree, repair or the ECO
changed.

OpenROAD's own global route prices each net from gcell centre to gcell
centre and adds a wire to each pin, so its route is more than twice the
routed length on short nets, and no per-layer value corrects that
(OpenROAD's own wire estimates). The plain table is therefore fitted for
the average and holds neither record.

5.4 A new block
---------------

The table holds Wiarton-LOGO's layer mix and wiring density, not the kit's.
A new block starts from it, refits it after its first route and runs again
until ``make rc-settle`` passes. Both records are then measured on the new
block's own extraction, against the specification's targets. A block that
estimates with OpenROAD itself takes ``flow/rc_table_plain.tcl`` instead,
refitted on its own placed DEF and extraction with ``make rc-plain-table``
and ``make rc-plain-adopt``, and judged with ``make rc-plain``.

6 Own checks
============

The project's own checks cover what the sign-off command does not measure.
Each prints one PASS or FAIL line, writes it to ``build/own/CHECK.txt`` and
fails when an input is missing. ``make own-signoff`` runs scan-sim,
xprop-sim, rc-fit, rc-correlation, slack-compare, clock-report-cts and
clock-report, each even after another has failed. The checks and their
targets are listed below.

================  =============================================  ===============================================
Target            Checks                                         Passes when
================  =============================================  ===============================================
check-floorplan   placed block against the floorplan and         utilization within three points of the plan,
                  scan targets (``check_floorplan.tcl``)         macros in their slots, keep-outs and channel
                                                                 density, pins on their edges, chains by clock
                                                                 and length, routing layers
stage-figures     timing and size of 3_place, 4_cts and          reports only
                  5_1_grt (``flow/stage_figures.tcl``)
scan-sim          shift through every chain of the latest        every pattern returns after exactly its chain's
                  layout (``scan_chains.py``,                    length
                  ``scan_shift_tb.sv``)
xprop-sim         four-state run of the RTL from an unknown      no control output is unknown after reset
                  state (``xprop_tb.sv``)
rc-fit            the RC fit (section 5.1)                       every fitted layer gets a positive R and C
rc-settle         the RC fit against the table in force          no value moves by more than RC_TOLERANCE
rc-correlation    both records (section 5.2)                     both meet their targets
rc-split          correlation error split by cause               reports only
rc-grt-trial      global route again with other layer            reports only
                  adjustments
slack-compare     endpoint slack after the tree against the      routed WNS within 0.3 ns of the post-CTS WNS,
                  routed block (``endpoint_slack.tcl``,          and no endpoint that met its clock-tree margin
                  ``slack_compare.py``)                          fails
clock-report-cts  latency, spread, port registers and SRAM       every figure within its bound (CLOCK_*_MAX,
                  offsets after the tree (``clock_report.tcl``)  empty by default, which reports only)
clock-report      the same on the routed block at the slow       the same
                  and fast corners
handoff-checks    every hand-off view read back                  each view matches the layout and its corner
================  =============================================  ===============================================

Each check was seen to fail on a faulty input (Own sign-off checks,
section 3, Flow checks on faulty inputs, Clock skew and insertion delay,
section 4, and RC fit and wire-capacitance correlation, section 5). Three
parts are written for this block. The scan and four-state testbenches
instantiate ``wiarton_logo`` with its ports, ``check_floorplan.tcl`` holds
the macro plan and the edge of each port group, and ``slack_compare.py``
reads the clock-tree margins from the stage margins table of the physical
plan.

7 A new block
=============

7.1 Settings
------------

A block that takes up the flow sets the items listed below.

==================  ==================================================  ===================================================
Item                Where                                               Note
==================  ==================================================  ===================================================
Outline             DIE_AREA, CORE_AREA                                 core on the site grid from the die origin, sized
                                                                        from the floorplan's cell area at the starting
                                                                        utilization (``make floorplan`` prints it)
Macro plan          ``flow/geometry.tcl``, ``flow/macro_place.tcl``,    R0 puts an SRAM's pins on its south edge and MX
                    STACK_EDGE_GAP, PIN_CHANNEL, MACRO_ROWS_HALO_X      on its north edge, the same plan goes into
                    and _Y                                              ``check_floorplan.tcl``
Pins                ``flow/pins.tcl``                                   edges also in ``check_floorplan.tcl`` and
                                                                        ``flow/handoff_check_lef.tcl``
Clocks and modes    ``constraints/*.sdc``, ``signoff/NAME.toml``,       port delays from at_mean_arrival, one
                    CTS_MAX_SKEW, SCAN_CHAINS, SCAN_CFG_CHAINS          ``[[mode]]`` per SDC, clock names in
                                                                        ``flow/scan_stitch.tcl``
Margins             the settings of section 4                           start from these, derive again from the block's
                                                                        own stage figures
RC table            ``flow/rc_table.tcl``                               start from this one, refit (section 5.3)
Sign-off            ``signoff/NAME.toml``, ``design.json``, limits      the limits are the specification's
Own checks          the three parts named in section 6
==================  ==================================================  ===================================================

7.2 Figures that differ
-----------------------

The figures of Wiarton-LOGO that another block should expect to differ are
listed below with what they depend on. They come from the release run and
the checks on its layout.

===================================  ==================================  ============================================
Figure                               Wiarton-LOGO                        Depends on
===================================  ==================================  ============================================
Placed cells                         28,787 with diodes, 25,988 without  logic, scan flops, tree and repair buffers,
                                     (fill aside)                        diodes at the SRAM pins and from repair
Synthesized cells                    16,047                              the RTL
Cell area, floorplan to routed       459,559 to 510,806 um2              tree and repair buffers
Utilization, own definition          52.0% at the floorplan, 57.8%       the starting utilization and the buffers
                                     routed                              added after it
Utilization, sign-off                82.8%                               the macros' share of the core, which it
                                                                         counts
clk_core insertion delay (slow)      mean 1.910 ns                       sink count and spread, macro blockages
clk_core register spread             446 ps, port registers 318 ps       the tree's balance over the die
Post-CTS to routed WNS               0.720 to 0.749 ns                   the stage margins and the wiring
Wire C, placement and global route   medians 17.0% and 11.9%             layer mix and wiring density (section 5)
SRAM diodes                          2,756                               SRAM pins in use
ECO                                  2 cells sized, 2 buffers added      long nets at the slew and capacitance limits
Static IR drop                       1.06 mV                             power density and the chip's strap pitch
===================================  ==================================  ============================================

7.3 Period and macro clock plan
-------------------------------

A block sets its clock periods in ``constraints/clock_period.tcl``, one
entry per product, and every mode's SDC and the flow's SDC source that file,
so that a product can't take a period that its constraints don't. GRADE,
from the environment or a sign-off mode's vars, picks the product, and the
crossing bound follows the period. A product of its own is a flow variant
(``make flow-grade135`` for Wiarton-LOGO's speed grade) with its settings in
an ``ifeq ($(FLOW_VARIANT),...)`` block of ``flow/config.mk``, its own
synthesis folder, and a sign-off configuration with a limits file of its
own, since included files can't override each other.

A block whose SRAM read paths bind takes up the macro clock plan with three
settings. SRAM_CLOCK_LEAD_NS gives the least lead of each SRAM before the
mean of its capture registers, which ``flow/sram_clock.tcl`` builds after
the tree with a buffer of its own per SRAM (SRAM_CLOCK_CELL) on the deepest
net of the SRAM's branch that meets it. The lead is derived from the
macro's access time, the capture setup and the SRAM inputs' slack (Physical
plan, section 11.4). SRAM_OUTPUTS_UNBUFFERED keeps the read-data nets from
repair from the floorplan on, because timing-driven placement buffers them
at a loss. CTS_SRAM_CAPTURE_MARGIN makes the tree stage stop if a read
path keeps less than its class margin. Without SRAM_CLOCK_LEAD_NS the
release's SRAM_CLOCK_LEAD takes the SRAM clock pins one tree level early.
The clock report's SRAM offset bound (CLOCK_SRAM_OFFSET_MAX) and the stage
margins that ``slack_compare.py`` reads (PLAN_SECTION) are set for each
product.

7.4 Power
---------

A block judges power ideas at the tree stage with the flow's own estimate,
before routing. ``make activity`` runs the testbench's workload on the RTL
of a copy of the sources (DESIGN_JSON) and writes the activity of every
input port, register output, clock gate and SRAM pin as
``set_power_activity`` commands for a named netlist; ``make power-estimate
POWER_ODB=...`` reads a stage's database at the typical corner with the
flow's RC table and that activity, lets the tool propagate the rest, and
breaks the power down by class and unit with ``scripts/power_breakdown.py``.
The estimate counts logic toggles about 2.7 times as often as the
sign-off's simulation and puts the flops 3 mW low on Wiarton-LOGO (Power
recovery, section 6), so it serves for differences between runs of one
stage. ``make power-breakdown POWER_SIGNOFF=...`` gives the same tables
from a sign-off run's own power.

The low-power layout's settings (``make flow-lp``, Physical plan, section
12) serve a block that takes them up:

===========================  ============================================================
Setting                      Use
===========================  ============================================================
CTS_ARGS                     leaf cells (``-sink_clustering_buffer``) and their slew aim
                             (``-max_slew``); the leaves take most of the tree's power
SRAM_CLOCK_LEAD_NS           each SRAM's lead by time (section 7.3), in place of a level
STAGE_A_CLOCK_LEAD_NS        least lead of a register stage whose inputs arrive at the
                             mean arrival, so that its inputs need no hold delay
STAGE_A_CLOCK_LEAD_MAX_NS    greatest lead of that stage, within the port skew limit
STAGE_A_LEAD_CELLS           the buffers tried as the feed of the stage's branch
SCAN_DATA_GATE               an AND with the scan enable in front of each scan data pin
SCAN_DATA_UNGATED            registers, by name pattern, that feed their chain directly
CTS_RECOVER_POWER            share of paths with slack that the tree stage sizes down
SPARE_GROUPS_LEAST           least count of spare groups, added at the farthest register
===========================  ============================================================

The low-power variant ends with the release's ECO stage on its routed
database (ECO_VARIANT lp_eco), which repairs slew, capacitance and hold
on the extracted layout.

8 Running the flow
==================

The make targets are listed below in the order of a full run. The stage
targets, from ``make floorplan`` to ``make flow-eco``, first bring the
stages before them up to date.

========================  ===========================================================
Command                   Result
========================  ===========================================================
``make synth``            netlist and cell counts
``make floorplan``        floorplan with pins, scan swap, macros, stage regions and
                          grid, with the utilization
``make place``            stitched and placed block, each mode's SDC read strictly
``make check-floorplan``  placed block against the floorplan and scan targets
``make equivalence``      placed netlist against the RTL
``make early``            sign-off command on the placed DEF, constraints only
``make flow-cts``         clock tree
``make flow-grt``         global route
``make flow-route``       detailed route and fill
``make flow-final``       final report and merged GDS
``make flow-eco``         ECO variant and its GDS
``make flow-eco1``        functional ECO 1 on the ECO variant, and its GDS
``make stage-figures``    timing and size of the placed, clock-tree and global-route
                          stages against their margins
``make signoff``          ECO variant, functional ECO 1, IR sources, the whole
                          sign-off run and the own checks on each of the two layouts
``make rc-settle``        whether the RC table has settled (section 5.1)
``make handoff``          hand-off views in ``build/handoff/``, each read back
========================  ===========================================================

``make ci`` runs the testbench, coverage and mutants through the sign-off
command and then the first six targets, as CI does. ``make signoff`` fails
when either the sign-off command or an own check fails, and runs both to
the end, so that every figure is current. ``make handoff`` takes its views
only from the layout and constraints that the last passing sign-off run
judged.

``build/`` is a link to ``/var/cache/wiarton``, outside the checkout, and
holds every generated file. Nothing below it is committed. The flow works in
``build/flow`` (BUILD_DIR), the sign-off run in ``build/signoff``, the own
checks in ``build/own`` and the hand-off in ``build/handoff``. BUILD_DIR and
FLOW_VARIANT give a trial a folder of its own.

A stage is redone when the content of its inputs changes, not their date.
Before a stage runs, make writes a stamp in
``build/flow/stamps/VARIANT/STAGE.sha`` with the SHA-256 of every input of
the stage and the stamp of the stage before it. When the stamp changes, the
stage's results and logs are deleted, so that the flow builds that stage and
every later one again. When it does not, they are touched, because the flow
itself compares the dates of hook scripts. A new hook must be added to its
stage's inputs (STAGE_INPUTS_stage in the Makefile), or a change to it does
not rebuild the stage.

THREADS (8 by default) sets the threads of synthesis, the flow's stages, the
ECO, the stage figures and the equivalence check, for example
``make signoff THREADS=4``. The own checks take OWN_THREADS (4 by default),
and the hand-off views four threads of their own.
