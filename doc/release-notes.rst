.. ----------------------------------------------------------------------------
.. release-notes.rst : Wiarton-LOGO releases and known weaknesses
.. ----------------------------------------------------------------------------

==========================
Wiarton-LOGO release notes
==========================

1 Releases
==========

Wiarton-LOGO is released as layouts of one flat block on IHP SG13G2. Each
release adds layouts or changes the flow, and each is rebuilt from a
checkout of its release commit with ``build/`` linked to an empty folder. The releases and
their release runs are listed below.

=======  =============================================  ==============  ========
Release  Content                                        Release run     Duration
=======  =============================================  ==============  ========
1.9      Placement estimate, low-power stage A lead     commit 853215b  81 min
1.8      Functional ECO 4, RC table, low-power tree     commit af82278  89 min
1.7      Functional ECO 3 in a new layout               commit 2f923c8  70 min
1.6      Low-power layout in the next mask set's slot   commit 8b9d68a  83 min
1.5      Low-power layout for the chip's next mask set  commit 81f8bfd  88 min
1.4      135 MHz speed grade                            commit 824a6ac  85 min
1.3      Spare cells, margin after the tree, ECO 2      commit 7775c55  67 min
1.2      Functional ECO 1 on the routed block of 1.1    commit f87985e
1.1      Changes to the layout flow of release 1.0      commit 66a1e06
1.0      RTL, testbench, flow and release layout        commit 8345d36
=======  =============================================  ==============  ========

The chip takes the ECO 4 layout for the 118.8 MHz product and the speed
grade's layout for the 135 MHz product. The ECO 1 and ECO 2 layouts were
drawn on the routed block of the release and are built at release 1.6,
and the ECO 3 layout at release 1.7. The figures of every layout
against the block specification's targets are given in the README.

2 Known weaknesses
==================

The points below were found by the runs, while writing the testbench or by
reading, are still open, and are not covered by a passing check.

2.1 Open sign-off items
-----------------------

The first two items below stand in ``signoff/pending``.

- ``wiarton_logo_lp:goals:power_mw``: 48.15 mW against 47.8 mW. RTL clock
  gates and held data, a clock-tree plan with an early stage A, scan data
  gates and the slot's outline took 5.0 mW off the ECO 2 layout. The SRAMs
  (19.85 mW) and the through bus (about 10.5 mW) are fixed by the function
  and the outline. Wider bus spacing, a smaller tree slew margin and scan
  data gates on the bus flops were tried in release 1.9 and not taken
  (Power recovery, Release 1.9 layout pass).
- ``rc-correlation``: the wire-capacitance estimates miss both records.
  Placement reads a median of 15.4% (target 10%) with 87.3% of long nets
  within 25% (target 90%), better than the 17.4% and 83.7% given for the
  release 1.6 layout. Global route reads a median of 11.8% (target 5%) with
  77.8% within 15% (target 90%), worse than the 11.7% and 78.4% given. No
  set of per-layer values reaches 78.4% on the release layout, and the
  same flow and table give 77.6% on the ECO 4 layout and 78.8% on the
  grade's. The records stand at the floor that the scatter of extracted
  C/um with neighbour density sets, 11.3% even on the routed geometry with
  the best value per layer (RC fit and wire-capacitance correlation,
  sections 5, 10 and 11, Release 1.9 layout pass).
- ``make signoff`` ends with a failure while rc-correlation misses,
  although the sign-off command passes on three layouts and the low-power
  layout's run is open on its power goal alone.
- The kit's stricter antenna deck and metal fill were not run in the
  release runs of releases 1.1 to 1.9.

2.2 Timing and clocks
---------------------

- Registers on long nets with slack in hand still lose up to 0.898 ns
  from the tree to sign-off, more than the general clock-tree margin of
  0.6 ns, and 103 endpoints lose more than 0.6 ns in release 1.3 (68 of
  them SRAM inputs, which have a margin of their own). They all keep at
  least +0.74 ns after the tree, and those that keep under 1.5 ns lose at
  most 0.191 ns (Margin loss after the clock tree, section 6).
- The class margins of SRAM inputs (1.5 ns) and paths from the reset pins
  (1.6 ns) are checked after the tree, not repaired to, since the repair
  takes one margin for every endpoint. Where a class misses, the tree stage
  takes the repair's buffer chains off its failing paths and repairs them
  once more, which closed ECO 4's layout, but it does not aim at the
  class margin itself. The SRAM margin covers the largest
  loss measured, 1.400 ns, by 0.1 ns.
- Hold at the fast corner keeps +0.065 to +0.076 ns at sign-off, the ECO
  stage repairing hold to a margin of 0.
- In the ECO 2 layout (release 1.6) every clk_cfg leaf of flops drives 8
  sinks, the fanout limit, so ECO 2's register hangs on the clk_cfg net one
  level up the tree. It is clocked 0.444 ns before the clk_cfg mean (bound
  1.1 ns), which makes the clk_cfg spread 0.490 ns and sets the block's
  worst hold, +0.036 ns into the scan input after it. The budget had
  planned the STATUS read flop's leaf. Sign-off's clock, skew and timing
  checks pass. Only the grade's layout, with new masks, has its spare flops
  on the leaves (physical plan, section 10.4).
- In the speed grade each SRAM's clock lead over its capture registers
  lands between 0.45 and 0.75 ns, because its buffer climbs the branch one
  tree net at a time, and the clock report bounds it to 0.9 ns. The
  window's row registers behind the line buffer's pair select lose up to
  0.71 ns from the tree to sign-off in the grade, unseen by the tree stage
  because they keep more than 1.5 ns there. They keep +0.958 ns at
  sign-off. Its global route leaves 231 gcell edges over the reduced
  capacity, all within their real tracks, and detailed routing ends clean.
- The cost of clocking the grade's spare flops was measured against a
  layout with the spare clocks tied, whose placement and tree differ, so
  the figures mix the spares' cost with that of another tree (physical
  plan, section 10.4).
- The kit's fast SRAM Liberty is characterized at -55 C, while the cells'
  fast corner is at -40 C, so fast-corner figures of SRAM paths are
  estimates.

2.3 Layout and estimates
------------------------

- The spare gates are not tested until a fix uses them, and an unused
  spare flop is on no chain. ECO 2 passed over two spares whose pins held
  wires of other nets shut in, so a spare's pins may be unreachable in
  metal alone.
- ECO 1 keeps the freeze gate of the classifier with one input tied low,
  instead of removing it, as the layout tool chose the smallest edit. The
  gate and its tie cell serve no function in the ECO layouts.
- The global route leaves 65 gcell edges over the reduced capacity by 66
  tracks in release 1.3 (22 in release 1.2), all within their real
  tracks, and detailed routing ends clean. The reductions were derived
  from the release 1.0 block and not again from a later one (Global route
  within the router's reach, Spare cells in the release layout).
- The RC table for OpenROAD's own estimates (``flow/rc_table_plain.tcl``)
  holds neither record, because OpenROAD's global route prices gcell
  centre to gcell centre (OpenROAD's own wire estimates).
- The block claims 3 mV of the 2.5% IR-drop limit per rail in the
  integration notes, while sign-off judges it against the whole limit.
- The hand-off timing models leave out the exceptions with -to or
  -through (the bounds between clk_core and clk_cfg), the GDS view is
  checked by its digest only, and neither netlist carries supply
  connections (integration notes, section 13).
- Of the 2,264 diodes that the flow places at SRAM inputs of the ECO 4
  layout, 1,548 stand on tie-cell nets that drive only the diode, because
  the tied SRAM pins are fed by other tie cells, and 17 stand behind a
  repair buffer or inverter. They cost area and no function, and were
  found by reading the release 1.9 layout.

2.4 Low-power layout
--------------------

- The low-power layout's power spreads by a few tenths of a mW between
  placements of the same settings, mostly in the through bus's repeaters
  and the clock tree, and the bus's share rose by 0.19 mW against release
  1.7 for no traced cause. Its stage A lead rests on a tap up the tree that
  the placement decides: the window of 0.20 to 0.30 ns at the tree stage
  keeps the bus inputs free of hold delay and stage A within the port skew
  limit, and a placement with no tap in it stops the tree stage. Stage A
  lies 0.309 ns before the clk_core mean once routed, against the limit of
  0.5 ns, and 72 of its inputs still take a hold cell.
- The flow's power estimate propagates logic toggles at about 2.7 times
  the simulated rate and puts the flops about 30% low, so it ranks runs of
  one stage but does not foretell sign-off's figure (4.7% above it on the
  ECO 2 layout).
- The assertions of the new clock gates state that a register's update
  conditions are off while its gate is shut, not its next value. Since
  release 1.6 each of the 19 is seen to fail on a copy with its enable
  broken (Low-power clock-gate checks).
- In the next mask set's outline the low-power layout's clk_core latency
  rests on the tree builder driving its root from the clock port directly
  on this placement (latest register 2.442 ns routed, plan 2.5 ns), which
  no flow setting fixes. Its west margin holds the layout's densest
  routing. The lead of each of stage A's bands was not measured on its
  own, only the stage's mean.
- The scan data gates are exercised by the shift simulation of every chain
  and the floorplan check, and no test pattern beyond that was run. CI runs
  the low-power copy's testbench but not its coverage and mutants, which
  ``make signoff`` judges.
- The low-power layout keeps its spare flops' clocks tied, so a metal-only
  fix on its masks taps the clock tree above the leaves, as ECO 2 did.

2.5 Testbench and CI
--------------------

- The testbench cannot read NUM_OFFSETS, so its model is told the value
  with ``+offsets``. Its model guesses when the block is idle to judge
  results exactly at a frame close or an expiry, a time that the
  specification does not bound.
- The malformed run sends no estimator result after a condition in the
  first line or a missing second line, where no block can have completed,
  and none after short blanking, which is itself a frame close.
- The testbench allows ``me_ready`` to stay low for at most two clocks on a
  result offered while no result is held. The interface specification
  states only that ``me_ready`` falls when both places are held, so the
  bound is the testbench's own, chosen from the RTL's registered ready and
  not from a requirement of the estimator.
- A fault that mirrors the orientation bins changes the class only where a
  caption bin and a logo bin tie, so it is shown by a deliberate tie.
- Two mutants survive the sign-off command's draw: a constant in the pixel
  input's flush logic and one select item of the line buffer. No legal
  input reaches either (Mutant survivors). On ECO 3's RTL a control mutant
  that holds the block statistics' pair intake open survives too (19 of
  20). After ECO 3 nothing reaches the intake once a frame is stopped, so
  no port shows it by reasoning, but its proof did not finish.
- A result transferred before a frame close while another block is in
  flight waits and is late at the close, so the estimator must deliver the
  last result early enough to be taken up by the closing edge (block
  specification, section 2.2). ECO 3's gradient rule that drops a gradient
  whose right neighbour never came is reached by no testbench run. The ID
  register reads 0x574C4732 on ECO 3 as on ECO 2.
- ECO 4's mend also covers a line after the first that ends before the
  width, a ``pix_valid`` that falls right after pair ``W/2 - 1`` and a
  ``pix_sof`` there without ``pix_eol``, but no testbench run sends them.
  For a shorter line the model tracks completion by block row, not by
  block, and calls the case ambiguous.
- The low-power layout meets its clk_core latency because the tree builder
  drives the tree's root from the clock port directly on this placement.
  On the placements of releases 1.6 and 1.7 it put a buffer at the port
  and the latest register came 0.2 to 0.35 ns later. No flow setting fixes
  the choice, so a new placement can miss the 2.5 ns again, which the
  clock report would show.
- On the low-power RTL the control mutant that holds bit 9 of the value
  clearing ``sad_blocks_done`` is caught only by the further bench of one
  large frame (``tests/lp_large_frame_tb.sv``).
- Whether the sign-off command judges a drawn mutant equivalent moves
  between runs, even of one commit and one RTL. In the release run of
  release 1.4 the mutant of line 360 of ``line_buffer.sv`` survived on the
  release and ECO 2 copies and not on the ECO 1 copy or the grade's,
  although the grade and ECO 2 judge the same RTL and testbench. One clean
  run of commit a036216 gave 29 of 30 on the ECO 1 copy too, while another
  run of that commit and the release run of 7775c55 gave 28 of 30 on every
  copy. The README therefore gives each layout's mutant figure from the
  run it names.
- ``.ci/run`` alone on this machine took 18.8 minutes on commit 124c446
  (1,130 s, of which the three testbench, coverage and mutant runs took
  about 17 minutes) and 12.7 minutes on commit 047d20b (761 s, 12 minutes
  of them in those runs), so it stays under the 20 minutes aimed at, but
  its time varies by half between two runs alone. Release 1.5 adds the
  low-power copy's testbench to CI, and ``.ci/run`` with an empty HOME
  passed alone on commit d3f7b8d in 1,097 s (18.3 minutes).

3 Release 1.9
=============

Release 1.9 is a layout pass. The placement estimate prices each direction
of wire on its own, and the low-power tree's stage A lead is held again to
a window that keeps the bus inputs free of hold delay. Every layout is
built again, and the RTL, the testbench and the model are unchanged.

3.1 Changes
-----------

The RC table's placement wire has one C for horizontal and one for
vertical wire, fitted to the nets of 10 um or more, and the table was
refitted on the release layout of release 1.8. On the release layout that
it builds the placement record reads 15.4% and 87.3%, against 17.9% and
83.7% at release 1.8, and the refit moves no value by more than 1.4%. The
global-route record reads 11.8% and 77.8%, against 11.7% and 78.4% given
before, and is not restored (Release 1.9 layout pass, sections 1 and 2).

In the low-power tree, stage A's lead buffer is tried as an sg13g2_buf_8
and an sg13g2_buf_4 at five points along each net up its branch, and the
window of its lead is 0.20 to 0.30 ns at the tree stage. At release 1.8 a
lead of 0.137 ns had left 288 hold cells on the bus inputs. The low-power
layout draws 48.15 mW, against 48.78 mW at release 1.8 and 48.56 mW at
release 1.7, and the budget of 47.8 mW stays open (section 3 of the same
record).

3.2 Release run
---------------

Release 1.9 delivers the release, ECO 4, speed-grade and low-power
layouts. To rebuild it, check out the release commit, link ``build/`` to an
empty folder and run ``make signoff THREADS=4``, then ``make handoff``,
``make handoff-grade135`` and ``make handoff-lp``.

The release run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in
a clean checkout of commit 853215b with an empty build folder (81 min),
which wrote the four layouts' rows of ``runs/signoff.csv``, so its record
check was not compared. The hand-off targets then ran in the same checkout
and built and checked every view. The release, ECO 4 and grade layouts
gave SIGNOFF PASS with 29, 30 and 29 checks passed, and the low-power
layout SIGNOFF OPEN with 29, the goals check open on its power alone
(48.15 mW). Every layout's DEF was equal byte for byte to the one that the
same commit built in the project's build folder.

The main figures were setup +0.895, +0.817, +0.416 and +1.077 ns, hold
+0.077, +0.075, +0.077 and +0.065 ns, power 53.10, 52.80, 61.25 and
48.15 mW, and IR 0.95, 1.41, 1.65 and 1.07 mV, for the release, ECO 4,
grade and low-power layouts. Every own check passed but rc-correlation,
which is listed in ``signoff/pending``. The four proofs were EQUIVALENT.
The sign-off command caught 28 of 30 mutants on the release, ECO 4 and
grade copies and 29 of 30 on the low-power copy, with 20 of 20 control
mutants on each. ``.ci/run`` with an empty HOME passed alone on commit
853215b in 1,017 s (17.0 minutes). The kit's stricter antenna deck and
metal fill were not run.

4 Release 1.8
=============

Release 1.8 carries functional ECO 4 into every product, adopts an RC
table that settles on the release layout, and brings the low-power
layout's clk_core latency under the plan's 2.5 ns.

4.1 Changes
-----------

ECO 4 ends every line after the first at the width, so a line longer than
the first leaves the block of its last pair within the width complete
before its malformed condition (``eco/eco4.patch``, changes table row 1.8,
run record Functional ECO 4). ECO 3's RTL counted that block's result as
late. The testbench's malformed run has 40 new cases, which fail on ECO 3's
RTL and pass on ECO 4's. The 118.8 MHz product takes ECO 4 in a new run of
the release flow (``make flow-eco4``), judged by
``signoff/wiarton_logo_eco4.toml``, and the speed grade and the low-power
layout take the same function. ECO 3's layout scripts and configuration
stay in the tree and run at release 1.7 (commit 2f923c8).

The RC table refitted on release 1.7's release layout is adopted, and its
refit on the layout that it builds moves no value by more than 1.5%. The
RC fit and the wire-capacitance records match a net across stages by its
pin names. Where a class misses its margin at the tree stage, the stage
takes the repair's buffer chains off the failing paths and repairs them
again. In the low-power tree, stage A's lead buffer is an sg13g2_buf_8 that
taps either end of a net up its branch, with a lead of 0.10 to 0.30 ns at
the tree stage.

4.2 Release run
---------------

Release 1.8 delivers the release, ECO 4, speed-grade and low-power
layouts. To rebuild it, check out the release commit, link ``build/`` to an
empty folder and run ``make signoff THREADS=4``, then ``make handoff``,
``make handoff-grade135`` and ``make handoff-lp``.

The release run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in
a clean checkout of commit af82278 with an empty build folder (89 min),
which wrote the four layouts' rows of ``runs/signoff.csv``, so its record
check was not compared. The hand-off targets then ran in the same checkout
and built and checked every view. The release, ECO 4 and grade layouts
gave SIGNOFF PASS with 29, 30 and 29 checks passed, and the low-power
layout SIGNOFF OPEN with 29, the goals check open on its power alone
(48.78 mW). Every layout's DEF was equal byte for byte to the one that the
same commit built in the project's build folder.

The main figures were setup +0.931, +0.779, +0.428 and +0.927 ns, hold
+0.085, +0.070, +0.070 and +0.078 ns, power 53.09, 53.23, 60.78 and
48.78 mW, and IR 1.11, 1.02, 1.28 and 1.10 mV, for the release, ECO 4,
grade and low-power layouts. Every own check passed but rc-correlation,
which is listed in ``signoff/pending``. The four proofs were EQUIVALENT.
The sign-off command caught 29 of 30 mutants on the release copy and 28 of
30 on the ECO 4, grade and low-power copies, with 20 of 20 control mutants
on each. ``.ci/run`` with an empty HOME passed alone on commit af82278 in
1,089 s (18.2 minutes). The kit's stricter antenna deck and metal fill were
not run.

5 Release 1.7
=============

Release 1.7 carries functional ECO 3 into every product. The chip's
118.8 MHz product takes it in a new layout with the release's outline,
pins and SRAM places, and the speed grade and the low-power layout take
the same function.

5.1 Changes
-----------

ECO 3 mends four departures of the ECO 2 RTL from the block specification
(``eco/eco3.patch``, changes table row 1.7, run record Functional ECO 3). A
block in flight at a frame close is finished with the thresholds of its
own frame and counted as classified, where ECO 2 lost it as late. A
``pix_sof`` on a pair with ``pix_eol`` starts a frame, which is malformed.
A second line 65,536 clocks after the first makes the frame malformed. A
malformed condition leaves the statistics of the pairs received before it
to finish, so every block complete before it is classified. The
testbench has one new phase for each, which fails on ECO 2's RTL.

The shift-mode constraints time the hold of ``scan_en`` into the clk_cfg
registers and clock gates and the removal of each raw reset at the other
domain's registers, which the clock-pair hold exceptions had dropped, and
the layout's SDC has the same checks, so the flow repairs them. Every
layout was built again with these constraints.

The 118.8 MHz product is a new run of the release flow and its settings
(``make flow-eco3``), judged by ``signoff/wiarton_logo_eco3.toml`` with the
locked limits and the chip's ports, pins, pin order and outline frozen.
ECO 1 and ECO 2 were drawn on the release's routed block, which the new
constraints change, so ``make signoff`` and CI no longer build them. Their
patches stay, since ECO 3's RTL is built on them, and their layout scripts
and configurations stay in the tree and run at release 1.6 (commit
8b9d68a).

5.2 Release run
---------------

Release 1.7 delivers the release, ECO 3, speed-grade and low-power
layouts. To rebuild it, check out the release commit, link ``build/`` to an
empty folder and run ``make signoff THREADS=4``, then ``make handoff``,
``make handoff-grade135`` and ``make handoff-lp``.

The release run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in
a clean checkout of commit 2f923c8 beside the project's locked limits with
an empty build folder (70 min), which wrote the four layouts' rows of
``runs/signoff.csv``, so its record check was not compared. The hand-off
targets then ran in the same checkout with commit e349a53, which changes
only the order in which the Makefile sets ECO 3's layout folder, and built
and checked every view. The release, ECO 3 and grade layouts gave SIGNOFF
PASS with 29, 30 and 29 checks passed (not applicable: frozen on the
release and the grade, and rebuilt, levels, faults and record). The
low-power layout gave SIGNOFF OPEN with 29 checks passed, the goals check
open on its power alone (48.56 mW). Every layout was equal byte for byte
to the one that the same commit built in the project's build folder.

The main figures were setup +0.674, +0.875, +0.377 and +1.077 ns, hold
+0.072, +0.074, +0.065 and +0.076 ns, power 53.35, 53.81, 61.45 and
48.56 mW, and IR 1.12, 1.21, 2.40 and 1.51 mV, for the release, ECO 3,
grade and low-power layouts. Every own check passed but rc-correlation,
rc-settle (2.4% on Metal4 C, limit 2%) and the low-power layout's clock
report (clk_core latency 2.792 ns routed, 2.699 ns after the tree), all
listed in ``signoff/pending``. The five proofs were EQUIVALENT. The
sign-off command caught 29 of 30 mutants on the release, ECO 3 and grade
copies and 28 of 30 on the low-power RTL, with 20, 19, 19 and 20 of 20
control mutants. ``.ci/run`` with an empty HOME passed alone on commit
a162e44 in 1,192 s (19.9 minutes). The kit's stricter antenna deck and
metal fill were not run.

6 Release 1.6
=============

Release 1.6 moves the low-power layout into the next mask set's slot of at
most 2,040,000 um2 (block specification, section 5.6). The other four
layouts keep their masks.

6.1 Changes
-----------

The low-power layout keeps the released width and gives back the
through-bus corridor, whose stretches held only bus wires and a few
repeaters. Its die is 1,902.24 x 1,072.18 um (2,039,544 um2, 1.77 : 1),
with a starting utilization of 59.5% over the core less the SRAMs. The
inner SRAM strips of each stack stand back to back 2.0 um apart, the
kit's 1.8 um of PWell between the macros' NWells with 0.2 um in hand. The
through bus enters and leaves in the pin channels, bits 0 to 143 in the
south pair and the rest in the north pair, and each stage stands in two
bands of 14 rows at the middle of its channels, each band with a branch
buffer of its own. Every pin keeps its edge and order. The function and
the power settings are release 1.5's. The physical plan's section 13 and
the run record Area recovery give the analysis, the three attempts and
the before-and-after figures.

The flow gained the following for it, none of which changes the released
layouts: the outline file ``flow/outline_slot.mk``, stage bands and band
branch buffers, the split of a clock net over the fanout limit, IR-drop
feed points per outline, the floorplan check's outline, utilization,
well-gap and bus-plan settings, and ``make area-regions`` for a layout
with the bus in its channels. The floorplan check now follows a scan chain
through a scan data gate that repair renamed or whose inputs it swapped.

6.2 Release run
---------------

Release 1.6 delivers what release 1.5 did, with the low-power layout in
the new outline. To rebuild it, check out the release commit, link
``build/`` to an empty folder and run ``make signoff THREADS=8``, then
``make handoff``, ``make handoff-grade135`` and ``make handoff-lp``.

The release run was ``make signoff THREADS=8`` in a clean checkout of
commit 8b9d68a beside the project's locked limits with an empty build
folder (83 min), followed by the three hand-off targets, which built and
checked every view. The release, ECO 1, ECO 2 and grade layouts were
equal byte for byte to those of release 1.5 (DEF and netlist, against
release 1.5's commit rebuilt on the same machine) and gave SIGNOFF PASS
with 30, 31, 31 and 30 checks passed (not applicable: frozen on the
release and the grade, and rebuilt, levels and faults on all four), lock
and record included. The low-power layout, equal byte for byte to the
layout whose record rows were written by its sign-off run with
``--record``, gave SIGNOFF OPEN with 30 checks passed, the goals check
open on its power alone (not applicable: frozen, rebuilt and levels).

The low-power layout's main figures in that run were 2,039,544 um2,
48.697 mW, setup +0.546 ns, hold +0.075 ns, IR 1.03 mV, DRC 0 and LVS
clean. Every own check passed on every layout but rc-correlation and, on
the low-power layout, the slack comparison and the clock report's
latency at the slow corner, all listed in ``signoff/pending``. The five
proofs were EQUIVALENT. In this run the sign-off command caught 29 of 30
mutants on the copies of the four released layouts and 28 of 30 on the
low-power RTL, with 20 of 20 control mutants each. ``.ci/run`` with an
empty HOME passed alone on the release commit in 1,059 s. The kit's
stricter antenna deck and metal fill were not run.

7 Release 1.5
=============

Release 1.5 adds the low-power layout of the 118.8 MHz product, a fifth
layout for the chip's next mask set, and fixes two faults in the records of
release 1.4. The other four layouts keep their masks.

7.1 Changes
-----------

The changes of release 1.5 are listed below.

- Analysis (Power recovery, sections 1 to 4): the ECO 2 layout's
  53.15 mW by class and unit, the activity of each register group, the 60
  clock gates over 3,632 flops, the SRAM accesses against the fewest that
  the function needs (every access is needed), and the candidate savings
  with their estimates and costs, from ``scripts/power_breakdown.py`` on
  sign-off's per-instance power.
- RTL: ``eco/lp.patch`` adds 18 clock gates over 337 flops that were
  clocked every clock, narrows two gates' enables and holds the D inputs of
  230 gated flops while their gates are shut, with an assertion for each
  new enable (DR-25). The twelve bench runs pass on the patched RTL and on
  both netlists, and ``make equivalence-lp-rtl`` proves it equal to ECO 2's
  RTL with registers paired and clock gates read as enables.
- Layout (``make flow-lp``, physical plan, section 12): leaves of
  sg13g2_buf_2 or sg13g2_buf_4 at a slew aim of 0.25 ns and no
  sg13g2_buf_16, each SRAM clocked at least 0.20 ns early by a buffer of
  its own, stage A of the through bus clocked 0.20 to 0.40 ns early so
  that its inputs need no hold delay (DR-26), each flop's scan data behind
  an AND with ``scan_en`` outside the through bus (DR-27), the speed
  grade's class margins, the release's 52 spare groups, and the release's
  ECO stage on the routed block. The flow estimates a stage's power from
  the workload (``make power-estimate``), 4.7% above sign-off on the ECO 2
  layout.
- Sign-off: ``signoff/wiarton_logo_lp.toml`` holds the layout to the
  specification's limits with a goal of 47.8 mW, the block's budget for
  the next mask set. The miss stands in ``signoff/pending``. ``make
  signoff`` builds and judges all five layouts with the low-power layout's
  own checks and proofs, and ``make handoff-lp`` builds and checks its
  views from its judged layout.
- Corrections: the release's and the grade's clock figures in
  ``constraints/clock_period.tcl`` and in the changes row 1.4 give 1,760
  clocks per 1080p60 line, of which 960 carry pixels (DR-23). The notes of
  release 1.4 say which check made the counts of checks depend on the
  checkout (DR-24).

The DR numbers are rows of the Wiarton-LOGO design review.

7.2 Power saving
----------------

The saving of the low-power layout against the ECO 2 layout is listed
below by class, in mW, from sign-off's power check. The ECO 2 layout's
figures come from the sign-off run of commit 3c300f3 on this release's
machine, and the low-power layout's from the release run.

========================  ======  =========  ======
Class                     ECO 2   Low-power  Saving
========================  ======  =========  ======
SRAM                      19.850  19.847     0.003
Flops                     16.950  13.904     3.046
Clock buffers and gates   6.538   4.781      1.757
Repair, through bus       3.365   3.430      -0.065
Repair, other nets        3.036   3.369      -0.333
Hold and delay            0.544   0.623      -0.079
Other logic               1.821   2.055      -0.234
Input and output buffers  1.044   0.771      0.273
Total                     53.150  48.781     4.369
========================  ======  =========  ======

The same saving is listed below by unit, in mW, from the same two runs.

========================  ======  =========  ======
Unit                      ECO 2   Low-power  Saving
========================  ======  =========  ======
pixel_in                  0.96    1.21       -0.25
line_buffer               17.71   17.52      0.19
window                    4.33    3.74       0.59
gradient                  2.69    2.56       0.13
block_stats               4.70    4.41       0.29
classifier                0.62    0.28       0.34
state_store               0.42    0.37       0.05
boundary_filter           3.09    2.68       0.41
cfg_cdc                   1.23    0.27       0.96
through_bus               10.35   10.53      -0.18
clock tree                6.37    4.58       1.79
ports                     0.67    0.63       0.04
========================  ======  =========  ======

The flops save most where the new gates stop clocks (cfg_cdc, classifier,
block_stats) and where scan data now stands still, and the tree saves 1.8
mW in its leaves. The 4,323 scan data gates and the repairs of a later tree
cost 0.6 mW in logic and repair buffers.

7.3 Release run
---------------

Release 1.5 delivers what release 1.4 did, with the low-power layout's
patch, settings, scripts, sign-off configuration, records and layout
picture. To rebuild it, check out the release commit, link ``build/`` to
an empty folder and run ``make signoff THREADS=8``, then ``make handoff``,
``make handoff-grade135`` and ``make handoff-lp``.

The release run was ``make signoff THREADS=8`` in a clean checkout of
commit 81f8bfd beside the project's locked limits with an empty build
folder (88 min), followed by ``make handoff``, ``make handoff-grade135`` and
``make handoff-lp``, which built and checked the views of the ECO 2 layout,
the grade's layout and the low-power layout that the run judged. The
release, ECO 1, ECO 2 and grade layouts were equal byte for byte to those
of release 1.4 and gave SIGNOFF PASS with 30, 31, 31 and 30 checks passed
(not applicable: frozen on the release and the grade, and rebuilt, levels
and faults on all four), lock and record included. The low-power layout,
equal byte for byte to the layout whose record rows were written by its
sign-off run with ``--record`` on commit 62fc76a's settings, gave SIGNOFF
OPEN with 29 checks passed, the goals check open on its power alone (not
applicable: frozen, rebuilt, levels and faults).

The low-power layout's main figures in that run were 48.781 mW, setup
+0.770 ns, hold +0.053 ns, IR 0.97 mV, DRC 0 and LVS clean. Every own
check passed on every layout but rc-correlation, and the five proofs
(ECO 1, ECO 2 and grade layouts, the low-power layout against its RTL, and
its RTL against ECO 2's) were EQUIVALENT. In this run the sign-off command
caught 28, 28, 29 and 28 of 30 mutants on the copies of the four released
layouts (20 of 20 control mutants each), and 28 of 30 and 19 of 20 on the
low-power RTL. The kit's stricter antenna deck and metal fill were not
run.

8 Release 1.4
=============

Release 1.4 adds the 135 MHz speed grade of the block, a fourth layout
beside the release layout and the two ECO layouts, which keep their masks.

8.1 Changes
-----------

The changes of release 1.4 are listed below.

- Constraints: the clk_core period and the crossing bound of each product
  stand once, in ``constraints/clock_period.tcl``, which every mode's SDC
  and the flow's SDC source. GRADE picks the product (DR-22).
- The grade: ECO 2's RTL through the release flow as variant grade135
  (``make flow-grade135``), judged by ``signoff/wiarton_logo_grade135.toml``
  with limits that repeat the specification's but for the clk_core period
  (7.4074 ns) and the crossing bound (7.4 ns). The trial, the release flow
  at the new period, missed on 21 SRAM read paths at sign-off (worst
  -0.020 ns) and nothing else (Speed grade 135 MHz).
- Macro clock plan: each SRAM is clocked at least 0.40 ns before the mean
  of its capture registers by a clock buffer of its own, which the tree
  stage drives from the deepest net up the SRAM's branch that meets the
  lead, found by query and timed with propagated clocks. The read-data
  nets keep no repair buffer from the floorplan on (physical plan,
  section 11.4, DR-19). Three attempts took the grade from -0.020 to
  +0.429 ns at sign-off.
- The grade's class margins after the tree are derived from its own
  losses (read paths 0.15, SRAM inputs 0.8, reset paths 0.7 ns), and the
  tree stage stops if a read path misses its margin (physical plan,
  section 11.3, DR-20).
- The grade's spare flops are clock sinks of their region's leaves with
  their data held in reset, and the checks of constraints, floorplan, scan
  and clocks accept a spare flop only so or with its clock tied (physical
  plan, section 10.4, DR-21).
- ``make signoff`` builds and judges all four layouts, with the grade's own
  checks (scan shift, four-state simulation, slack comparison, clock
  reports, floorplan check, spare-flop query) and its equivalence proof.
  ``make handoff-grade135`` builds and checks the grade's views.
- Corrections: the ``[frozen]`` reason of ECO 2 names the net that its
  register is tapped into, the spare-cell table of the physical plan says
  that the spare flop is off the chains, and the README gives each
  layout's mutant figure from the run it names.

8.2 Release run
---------------

Release 1.4 delivers what release 1.3 did, with the grade's flow settings,
scripts, sign-off configuration, limits, records and layout picture. To
rebuild it, check out the release commit, link ``build/`` to an empty
folder and run ``make signoff THREADS=8``, then ``make handoff`` and ``make
handoff-grade135``.

The release run was ``make signoff THREADS=8`` in a clean checkout of
commit 824a6ac with an empty build folder (85 min), followed by ``make
handoff`` and ``make handoff-grade135``, which built and checked every
view of the ECO 2 layout and of the grade's layout that the run judged
(Speed grade 135 MHz, section 5). It judged the release layout with
``signoff/wiarton_logo.toml``, the ECO 1 layout with
``signoff/wiarton_logo_eco1.toml``, the ECO 2 layout with
``signoff/wiarton_logo_eco2.toml``, and the grade's layout with
``signoff/wiarton_logo_grade135.toml`` and the grade's own limits
(``signoff/wiarton_logo_grade135.limits.toml``).

The four configurations gave SIGNOFF PASS with 29, 30, 30 and 29 checks
passed, the record check included. That clone stood where the sign-off
command finds no locked limits beside it, so its lock check was not
applicable. A checkout beside them gives 30, 31, 31 and 30 checks passed,
lock and record among them, with frozen not applicable on the release and
the grade, and rebuilt, levels and faults on all four (DR-24). The grade's
record rows were written before it by the grade's sign-off run with
``--record`` on commit 91a6bad. Every own check passed on every layout but
rc-correlation, the three equivalence proofs were EQUIVALENT, and the
release, ECO 1 and ECO 2 layouts were equal byte for byte to those of
release 1.3. ``.ci/run`` with an empty HOME passed alone on commit 124c446
in 1,130 s and on commit 047d20b, the record of this run, in 761 s. The
kit's stricter antenna deck and metal fill were not run.

9 Release 1.3
=============

Release 1.3 adds spare cells to the release flow, fixes the margin lost
after the clock tree at its causes, and makes metal-only ECO 2 on the
routed block of ECO 1. The released RTL and testbench are unchanged.

9.1 Changes
-----------

The changes of release 1.3 are listed below.

- Spare cells: 52 groups of 14 cells (inverters, nand2, nor2, and2, or2,
  a21oi, o21ai, mux2 and a scan flop with reset) and five tie cells are
  placed after global placement, one group for every 100 registers of a
  region and every register within 200 um of a group (189.2 um at most).
  Gates are dont_touch, flops stay off the clock tree and the chains until
  used, and the hand-off views list every spare with its free pins
  (physical plan, section 10, Spare cells in the release layout, DR-16).
- Margin after the tree: every estimate prices wire capacitance at
  sign-off's corners, the SRAM pin diodes are placed before the tree's
  repair, slews keep 60% of their limit in hand after the tree, and SRAM
  inputs (1.5 ns) and paths from the reset pins (1.6 ns) keep clock-tree
  margins of their own, checked by the tree stage. Endpoints that lose
  more than 0.6 ns fell from 267 to 103 and the worst loss from 1.813 to
  1.400 ns (Margin loss after the clock tree, DR-17).
- ECO 2: ID reads 0x574C4732 and STATUS bit 5, write_ignored, records an
  acknowledged write to an address without a writable register
  (``eco/eco2.patch``, interface specification sections 2.4 and 3.1,
  DR-18). ``make flow-eco2`` builds it from 24 spares of the configuration
  region and routes 51 nets on Metal2 and Metal3 with every other net held.
  No cell is added, removed, moved or resized, seven masks change (Metal1
  to Metal4, Via1 to Via3) and Via4 to TopMetal1 are held. Its sign-off
  configuration holds it to the ECO 1 layout with ``base_layers`` and the
  held layers in its ``[frozen]`` table, with goals of 0, 0, 0, 0 and 56
  nets (Metal-only ECO 2).
- ECO 1 is rebuilt on the new release layout and keeps its budget (one
  cell added, three removed, 10 nets). Its ``[frozen]`` exceptions still
  name the same synthesized cells.
- The four-state simulation checks ``cfg_rdata`` too and reads STATUS
  around an ignored write, and the hand-off views come from the ECO 2
  layout, which the chip takes.

9.2 Release run
---------------

Release 1.3 delivers what release 1.2 did, with the spare flow, ECO 2's
patch, scripts, sign-off configuration and record. To rebuild it, check out
the release commit, link ``build/`` to an empty folder and run ``make
signoff THREADS=8`` and then ``make handoff``.

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a clean checkout of commit 7775c55 with an empty build folder (67 min),
followed by ``make handoff``, which built and checked every view from the
ECO 2 layout that the run judged (Metal-only ECO 2, section 5). The three
configurations gave SIGNOFF PASS with 28, 29 and 29 checks passed. Their
record rows, written by that run, are in ``runs/signoff.csv``. A clean run
of commit 51519cc before it gave the same figures and verdicts but for the
record check, whose rows were those of release 1.2, and found the clock
report's fault on the spare flops, fixed in 7775c55. ``.ci/run`` with an
empty HOME passed on commit 7775c55. The kit's stricter antenna deck and
metal fill were not run.

10 Release 1.2
==============

Release 1.2 is functional ECO 1 on the routed block of release 1.1
(Functional ECO 1). The released RTL, testbench and layout flow are
unchanged, and make rebuilds the release 1.1 layout from them.

10.1 Changes
------------

The changes of release 1.2 are listed below.

- The classifier no longer stops result sequencing at a malformed
  condition, so results that the block specification drops at once are
  dropped, results of completed blocks are classified, and the estimator
  link is held only by a result whose block can no longer complete
  (DR-15). The change is ``eco/eco1.patch``, with the testbench cases that
  fail on the released RTL.
- ``make flow-eco1`` synthesizes the patched copy, gives its netlist the
  routed block's scan chains and has the routed block take it on. One
  register and two gates are removed, one tie cell is added, 10 nets are
  routed again and no cell is moved, within the budget of 4, 6, 0, 0 and
  20.
- The ECO has its own sign-off configuration with a ``[frozen]`` table on
  the release's routed block, and the hand-off views are built from the ECO
  layout, which the chip takes (integration notes).
- The block specification (sections 2.3 and 6) and the interface
  specification (section 2.3) say what sequencing does after the condition
  and bound ``me_ready``.

10.2 Release run
----------------

Release 1.2 delivers what release 1.1 did, with the ECO's patch, scripts,
sign-off configuration and record. To rebuild it, check out the release
commit, link ``build/`` to an empty folder and run ``make signoff
THREADS=8`` and then ``make handoff``. The two take about 40 minutes on
eight cores.

The release run was ``make signoff THREADS=8`` in a clean checkout of
commit f87985e with an empty build folder (Functional ECO 1), followed by
``make handoff``, which built and checked every view from the ECO layout
that the run judged. Its record check compared both layouts' figures with
those that an earlier clean run of commit 3647a90 had recorded. It did not
run the kit's stricter antenna deck or any metal fill. The same run on
commit 87745a8, on a new machine with an empty build folder, gave the same
verdicts and figures, and its record check passed for both layouts
(Functional ECO 1, section 5). Tag v1.2 marks the commit that records that
run.

11 Release 1.1
==============

Release 1.1 changes the layout flow of release 1.0 and keeps its RTL,
constraints and sign-off configuration.

11.1 Changes
------------

The changes of release 1.1 are listed below.

- Each through-bus stage has a clock branch of its own, from a buffer where
  the corridor meets the middle column, whose cells join the stage's
  region. The bus's port buffers stand halfway between pin and flop. The
  stage flops now lie within 45 ps of the clk_core mean at global route,
  against up to 324 ps, and the hold cells on fmb_in fell from 773 to 365
  (Through-bus stage clocks).
- Global routing takes, on each layer, the share of tracks that detailed
  routing was seen to fill (``make router-use``), and the global-route
  stage fails on a dropped clock rule or an edge short of real tracks.
  The stacks stand 70 um from the die edge. No edge is short of tracks and
  no clock net loses its rule. Detailed routing takes 6 s against 244 s
  (Global route within the router's reach).
- The RC table was refitted on the new flow until the refit moved no value
  by more than 0.8%, so rc-settle passes. Two estimate models of the layout
  tool were tried on the records and not adopted, and a table was fitted
  for OpenROAD's own estimates (RC fit and wire-capacitance correlation,
  sections 11 and 12, OpenROAD's own wire estimates).
- The equivalence proof's make target no longer carries a tool's name.

11.2 Release run
----------------

Release 1.1 delivers what release 1.0 did: the RTL and its testbench and
model, the specification, interface, physical plan, integration notes and
flow description, the constraints of both modes, the flow with its set-up
scripts, cell lists, fitted RC tables, stage margins and hooks, the own
checks, the sign-off configuration, and the run records with both
correlation records. The hand-off views (GDS, LEF, Liberty, netlists,
SPEF, SDC) are built by ``make handoff`` and are not committed.

Release 1.1 (commit cf66cf1, tag v1.1) is rebuilt from a checkout of its
commit in the same way, in about half an hour on eight cores. Its release
run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 66a1e06 with an empty build folder (run record
Release 1.1), followed by ``make handoff``, which built and checked every
view from the layout that the run judged. It did not run the kit's
stricter antenna deck or any metal fill.

Release 1.0 (run record Release 1.0, commit 50bedb2, tag v1.0) was the
same run on commit 8345d36, before the changes above.
