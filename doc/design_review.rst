.. ----------------------------------------------------------------------------
.. design_review.rst : Wiarton-LOGO design review findings
.. ----------------------------------------------------------------------------

=============================
Wiarton-LOGO design review
=============================

1 Review
========

The plan (Wiarton-LOGO architecture) and the locked sign-off limits were
reviewed before any design work. The reviewers had only the requirements
(Wiarton-LOGO block implementation specification) and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. The plan was corrected for every
finding marked fixed, and DR-1 to DR-7 are those findings.

DR-8 to DR-10 were found after the plan was fixed. Their fixes are in the
Wiarton-LOGO block specification and the Wiarton-LOGO interface
specification. DR-11 to DR-14 were found when the testbench and both
specifications were read against the RTL. Their fixes are in the
specifications, the testbench and its model.

Every finding is covered by a testbench run, a sign-off check or a flow
run. The testbench runs are judged by the sign-off command's bench check,
which ran all twelve of them in the whole sign-off runs of 2026-12-20. Each
cover of DR-1 to DR-10 passed in run 3 of those, the run of the final flow
(Sign-off runs of 2026-12-20, sections 4 and 6). The covers of DR-11 to
DR-14 passed in the bench check of the testbench review, and each new case
was seen to fail on a broken copy of the RTL (Testbench review, sections 2
and 3).

DR-15 was left open by that review as a difference between the RTL and the
block specification. It is fixed by functional ECO 1 (release 1.2), a patch
of the RTL and the testbench applied to the routed block of release 1.1,
and its cover passes in the ECO's sign-off (Functional ECO 1).

DR-16 to DR-18 come with release 1.3: the spare cells of the release layout,
the margin that endpoints lost after the clock tree, and metal-only ECO 2.
Their covers pass in the release run of release 1.3 (Metal-only ECO 2,
section 5).

DR-19 to DR-22 come with release 1.4, the 135 MHz speed grade: its read
paths, its stage margins, the clocking of spare flops and the clock period
of each product. Their covers pass in the release run of release 1.4
(Speed grade 135 MHz).

DR-23 to DR-27 come with release 1.5, the low-power layout: two faults in
the records of release 1.4, and the clock gates, the early stage A and the
scan data gates of the new layout. Their covers pass in the release run of
release 1.5 (Power recovery).

DR-28 to DR-38 come with release 1.6, the low-power layout in the next mask
set's outline (physical plan, section 13). DR-28 to DR-32 are the five
cases that the review of the plan raised before the plan section was
written. DR-33 to DR-37 were found by a review of the plan section by a
reviewer who had no part in it and had only the block specification and
the plan, and DR-38 by sign-off on the second attempt. Their covers are
the runs of Area recovery.

2 Findings
==========

The findings are listed below with their fixes and covers. Section numbers
refer to the block specification unless the interface specification is
named.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The request and acknowledge toggles were each cleared by their own
       domain's reset. A core reset while a second configuration write was
       open made them equal, and the cfg side took the write as done
       although the core never captured it. A cfg reset just after a write
       flipped the request while the bundle was being reset.
     - high
     - Each side receives the other side's reset, starts and accepts no
       transfer while it is asserted, and closes an open transfer with a
       defined result. The bundle has no reset, and a core reset ends with
       one full reload (interface specification, section 4).
     - Testbench runs reset_core and reset_cfg, passed in sign-off run 3
   * - DR-2
     - The estimator repeated one result in a 1,080-row frame. Every later
       result moved up one block, and the 8,161st named block 8,160, which
       never completes. The next frame's results waited behind it, so
       me_ready stayed low and the mask froze until reset.
     - high
     - A result whose index is not below the frame's block count, or that
       is still held at the next pix_sof, is dropped and counted
       (section 3.5).
     - Testbench run me_sequencing (a repeated result, results beyond the
       block count, a missing one), passed in sign-off run 3
   * - DR-3
     - At 1,920 x 1,080 block row 67 is complete only on the first flush
       line. Results arriving after the next pix_sof were judged with the
       new frame's thresholds. In a 1,920 x 32 frame the filter could fetch
       block row 1 before the previous frame's classifier had written it.
     - medium
     - Classification of a frame closes at the next pix_sof, and later
       results are dropped as late. New configuration reaches the
       classifier only at the close, block rows 0 and 1 are fetched after
       pix_sof, and the least vertical blanking covers the flush lines and
       the estimator's last block row (sections 2.2, 3.5 and 4).
     - Testbench runs threshold_change, me_sequencing and full_width
       (1,920 x 32 frames), passed in sign-off run 3
   * - DR-4
     - The Sobel row of input row r is computed during row r + 1, so when a
       block's SAD held all 16 rows its counts held 15. A result waiting
       under back-pressure was judged on 15 rows, and a caption block with
       its edges on the last row was classed differently from the model.
     - medium
     - A block is complete only when both its SAD and its counts hold all
       of its rows, and the rows of each are fixed (section 3.3).
     - Testbench run me_backpressure, passed in sign-off run 3
   * - DR-5
     - Mode func held scan_en at 0 and mode shift held it at 1. The
       sign-off check of constrained paths failed in both modes, and the
       switch from shift to capture was never timed at the scan-enable
       pins, clock-gate test enables and macro-enable gates.
     - medium
     - Mode shift holds only test_mode at 1. scan_en is a timed input with
       the 10 ns tester budget, and the flow repairs hold with it free
       (section 5.4).
     - Sign-off timing in mode shift at all three corners, passed in
       sign-off run 3. The scan shift simulation (make scan-sim) through
       all 16 chains of 6_final, passed after run 3 with every pattern back
       after exactly its chain's length
   * - DR-6
     - A core reset after 4,000 results of a frame, while the estimator
       kept its place. After the clearing sweep result 4,000 was taken as
       block 0, and blocks 0 to 4,159 were updated with another frame's
       vectors.
     - medium
     - After a core reset results are dropped and counted until one with
       first set arrives for a frame taken from its start (section 3.5).
     - Testbench runs reset_core and me_sequencing (a core reset in
       mid-frame while the estimator keeps sending), passed in sign-off
       run 3
   * - DR-7
     - Sign-off reads cells as the planned size and allows 1.5 times it, so
       the locked 62,000 passes a synthesized netlist of 93,000 cells
       against about 31,000 planned.
     - high (as reported)
     - Not changed. The value is a ceiling at twice the plan, because
       synthesis settings alone move the count by half. The size target is
       held by setting NUM_OFFSETS (3 to 5) nearest 31,000 placed cells,
       and the README reports the placed count against 31,000.
     - Placement counts in the run records at NUM_OFFSETS = 5, the largest
       accepted value. The count stayed under 31,000 at every stage (21,914
       placed on the frozen outline, 25,414 routed, 28,454 with diodes at
       sign-off run 3), so no smaller setting was placed
   * - DR-8
     - At H = 1,080 block row 67 holds only lines 1,072 to 1,079. Its
       zero-vector SAD covered 8 lines and the estimator's SAD 16, so
       moving texture with mean differences of 18 and 10 gave 2,304
       against 2,560, and the zero vector won.
     - high
     - Both SADs cover only the block's real rows, and the estimator's SAD
       for a cut block is defined so (section 3.3, interface
       specification, section 2.3).
     - Testbench runs bottom_edge (heights 33, 40 and 47, so 1, 8 and 15
       real rows in the cut block row) and full_height (1,080 lines), passed
       in sign-off run 3
   * - DR-9
     - After a core reset alone the core's request toggle returned to 0
       while the cfg side's acknowledge stayed at 1. The core asked for its
       reload within a few clocks, the cfg side saw request equal to
       acknowledge, and the reload was lost.
     - high
     - While the other side is in reset or settling, a destination keeps
       its acknowledge equal to the synchronized request. After its own
       release a source sets its request to the settled synchronized
       acknowledge before it starts (interface specification,
       section 4.2).
     - Testbench run reset_core, passed in sign-off run 3
   * - DR-10
     - The acknowledge and the copy of the other side's reset crossed
       through separate synchronizers. A core reset could complete an open
       counter read with stale data and no error flag, and a reset pulse
       shorter than 37 ns could be missed.
     - medium
     - The other side's reset is caught asynchronously by a reset
       synchronizer and held until it is seen. Transfers wait a settling
       count after it is released (interface specification, section 4.2).
     - Testbench runs reset_core (a 12 ns core reset) and reset_cfg (5 ns
       cfg resets), passed in sign-off run 3
   * - DR-11
     - The reset_cfg run cuts a configuration transfer with a cfg reset 2 ns
       after the clk_cfg edge at which the host sees the write's acknowledge,
       and expects the core to keep its settings. The interface
       specification did not say when a transfer starts or when the core
       takes the bundle. A design that loaded the bundle one edge earlier,
       at the acknowledge itself, would have the bundle taken before the cut
       and fail the run while meeting the specification.
     - low
     - The interface specification gives the edge that starts a transfer,
       the clk_core edge at which the core takes the bundle and the window in
       which a cfg reset cancels it, as the RTL has them (interface
       specification, section 3.3). The run adds a cut one clk_cfg clock
       later, which must find the bundle taken.
     - Testbench run reset_cfg. The new cut failed on an RTL copy that starts
       the transfer one clk_cfg edge late
   * - DR-12
     - The testbench kept every result 24 clocks away from frame closes and
       block row expiries, because the block specification did not say at
       which clock either acts on a result. A result transferred at the edge
       that samples pix_sof is late in the RTL, while the model had no
       outcome for it.
     - medium
     - A result is taken up one edge after its transfer. The close acts at
       the pix_sof edge, so a result transferred at that edge is late, while
       one taken up at that edge is judged in the previous frame. A block
       row expires for a result taken up more than one clock after the first
       pair of row 16k + 32 (sections 3.3 and 3.5). The model follows these
       rules for a result that the block takes up at once.
     - Testbench runs me_sequencing (the last result at and one clock after
       the pix_sof, block 0 of the next frame one clock before, at and one
       clock after it) and me_backpressure (results one clock before, at and
       one clock after the expiry of block rows 0 and 1). Each case failed on
       an RTL copy with the close, the take-up or the expiry moved by one or
       two clocks
   * - DR-13
     - A line that followed exactly 15 idle clocks was neither legal nor
       flagged. The RTL flags it as malformed, and the model took it as
       legal.
     - low
     - A line that follows fewer than 16 idle clocks makes the frame
       malformed, as the RTL does (sections 2.1 and 2.3). The model counts
       idle clocks the same way.
     - Testbench run malformed, with a line after 15 idle clocks. Every line
       of its other frames follows exactly 16. The new frame failed on an RTL
       copy that takes a line after 15 idle clocks, and on the former model
   * - DR-14
     - An RTL copy whose bins were mirrored (bin b read as 7 - b) passed all
       twelve runs. The mirror keeps the total, the peak and the kind
       (caption or logo) of a single peak bin, so it changes a class only
       where a logo bin and a caption bin tie at the peak, and no run held
       such a tie.
     - low
     - The threshold_change run ends with a block whose bins 0 and 1 tie at
       the peak. The lowest bin, 0, gives a caption, where the mirror gives
       bins 6 and 7 and a logo. No case without such a tie can show the
       mirror. A mirror of one pixel of the pair splits the peak and is seen
       without a tie by six runs.
     - Testbench run threshold_change, which failed on the mirrored RTL copy
   * - DR-15
     - In a frame stopped by a malformed condition the RTL froze its
       classifier. A result that section 3.5 drops at once (first set while
       active, first clear while waiting) was held until the next
       ``pix_sof`` and counted late there, a result of a completed block was
       not classified, and two such results held ``me_ready`` low until the
       next ``pix_sof``. The model followed the specification, and no run
       sent a result after a malformed condition.
     - high
     - Functional ECO 1 takes the freeze out, so result sequencing goes on
       after the condition. Section 2.3 now says so, section 6 lists the
       change, and the interface specification (section 2.3) bounds
       ``me_ready`` for a result offered to an empty block.
     - Testbench run malformed, with results after each of the seven
       conditions that can stop a frame while results flow. It fails on the
       released RTL and passes on the patched RTL in the ECO's sign-off
   * - DR-16
     - The released layout held no spare cell, so any fix after the masks
       are made would cost every layer.
     - medium
     - Spare groups of 14 cells (inverters, nand2, nor2, and2, or2, a21oi,
       o21ai, mux2 and a scan flop with reset) are placed after global
       placement, one for every 100 registers of a region and within 200 um
       of every register (physical plan, section 10). Inputs are tied low,
       gates are dont_touch, and the flops stay off the tree and the chains
       until used.
     - The floorplan check counts spare flops outside the chains by name and
       tied clock, and fails on one whose clock is not tied. Sign-off of the
       release layout (DRC, LVS, timing, power) with the spares, and the
       spare-cell list of the hand-off views
   * - DR-17
     - Endpoints lost up to 1.81 ns from the tree to sign-off, 267 of them
       more than the tree's margin of 0.6 ns, so the rule that no endpoint
       which met its post-CTS margin fails held only because they started
       with slack.
     - medium
     - Estimates price wire C at sign-off's corners, the SRAM pin diodes
       are placed before the tree's repair, slews keep 60% of their limit in
       hand after the tree, and SRAM inputs (1.5 ns) and paths from the
       reset pins (1.6 ns) keep clock-tree margins of their own, which the
       tree stage checks (physical plan, section 8).
     - ``make slack-compare`` on the release layout, and the class check of
       the tree stage; the comparison of the cause and fix in Margin loss
       after the clock tree
   * - DR-18
     - Software could not tell the metal revision of the block, and a
       write to an address without a writable register went unseen.
     - low
     - ECO 2 (release 1.3): ID reads 0x574C4732 and STATUS bit 5 records an
       ignored write (interface specification, sections 2.4 and 3.1), drawn
       in metal from spare cells on the ECO 1 layout.
     - Testbench runs registers, reset_core and reset_cfg, which fail on the
       ECO 1 RTL and pass on the patched RTL; equivalence of the ECO 2 layout
       with the patched RTL; the ``[frozen]`` check of the ECO's sign-off
   * - DR-19
     - At 7.4074 ns the release flow leaves 21 SRAM read paths failing at
       sign-off (worst -0.020 ns): the macros' access takes 6.78 ns and
       the SRAMs are clocked with their capture registers.
     - high (speed grade)
     - Each SRAM clocked at least 0.40 ns before its capture registers from
       a buffer of its own, built in the tree by query; read-data nets kept
       unbuffered (physical plan, section 11.4).
     - Sign-off timing of the grade's layout; the tree stage's read-path
       class check; the clock report's SRAM offsets
   * - DR-20
     - A stage margin derived at 8.4175 ns stops the grade's tree stage
       (SRAM inputs 0.770 against 1.5 ns) or no longer covers what the grade
       loses.
     - medium (speed grade)
     - The grade's class margins derived from its own losses from the tree
       to sign-off (physical plan, section 11.3).
     - ``make slack-compare`` on the grade's layout against section 11.3
   * - DR-21
     - Every clk_cfg leaf of flops drives 8 sinks, so a metal-only ECO that
       needs a register must tap the tree above the leaves (ECO 2's register
       is clocked 0.444 ns early).
     - low
     - In the grade's layout, spare flops are sinks of their region's leaves
       with their data held in reset (physical plan, section 10.4). The
       release and ECO layouts keep their masks.
     - ``make spare-clocks`` on the grade's layout; the constraint,
       floorplan, scan and clock checks, each seen to fail on a spare flop
       with live data
   * - DR-22
     - A clock period written in each SDC lets a product's constraints drift
       apart from another's.
     - low
     - One file holds each product's clk_core period and crossing bound
       (``constraints/clock_period.tcl``), sourced by every SDC.
     - Sign-off's sdc check on both products (period 8.4175 and 7.4074 ns,
       bounds 8.4 and 7.4 ns)
   * - DR-23
     - ``constraints/clock_period.tcl`` gave the release 1,000 clocks of a
       2,000-pixel line, and the changes row 1.4 gave the grade a line in
       1,000 of its 2,000 clocks, where section 5.1 gives 1,760 clocks per
       1080p60 line of which 960 carry pixels.
     - low
     - Both corrected to section 5.1's figures; no other copy was found in
       the repository.
     - Reading of both files against section 5.1
   * - DR-24
     - The README gave the release run's checks passed as 29, 30, 30 and 29,
       while a checkout beside the project's locked limits gives 30, 31, 31
       and 30: the lock check is not applicable in a clone that has no
       locked limits beside it, so the count depends on where the checkout
       stands.
     - low
     - The release run is made in a checkout beside the locked limits, and
       each count is given with its list of checks not applicable.
     - The README's release 1.5 section against the release run's reports
   * - DR-25
     - A clock gate whose enable misses a case that changes its registers
       silently changes the function of the low-power layout.
     - high (low-power layout)
     - Each new enable is the register's own update condition, with an
       assertion that fails if a register would change while its gate is
       shut; the patched RTL is proved equal to ECO 2's RTL with registers
       paired and gates read as enables.
     - Twelve bench runs on RTL and netlists; ``make equivalence-lp-rtl``;
       two assertions seen to fail on copies with an enable term removed
   * - DR-26
     - Stage A clocked early for the bus inputs' hold moves its registers
       away from the clock mean that the port budgets count from, and an
       early stage B would need hold delay at the bus outputs.
     - medium (low-power layout)
     - The lead is held between 0.20 and 0.40 ns, under the port skew limit
       of 0.5 ns, and stage B keeps its place (physical plan, section 12.3).
     - Sign-off's clocks check (port skew) and hold at the fast corner
   * - DR-27
     - A gate in front of a flop's scan data makes a synchronizer's first
       stage feed a second load, which the crossing rules forbid, and gates
       beside the through-bus stages crowd their regions.
     - medium (low-power layout)
     - First stages and the through bus feed their chains directly
       (physical plan, section 12.5).
     - Sign-off's crossings check; global route of the low-power layout;
       ``make scan-sim`` through every chain
   * - DR-28
     - Stage regions that overfill the edge margins: stage A's 288 flops and
       port buffers (20,379 um2) in the west margin, which already held
       34,044 um2 of its 55,653 um2 of rows, fill it past 90%. Placed in
       the channels' outer 380 um instead, the regions kept other cells out
       of 41% of each channel's length, placement filled the rest to 94%
       and the tree stage stopped at -4.464 ns.
     - high
     - Each stage stands in two bands of 14 rows at the middle of its
       channels (physical plan, section 13.4), 51% full with its own cells.
     - ``make area-regions``: placement density and global-route overflow
       by region and the bands' contents (runs/area-recovery-slot.txt)
   * - DR-29
     - A middle column that runs out of width at 1.7 : 1: 135 um wide
       against 232.64 um, over 90% full.
     - high
     - The released width is kept and only the corridor's height is given
       back, 1.774 : 1 (physical plan, section 13.2).
     - The floorplan check's outline line; ``make area-regions`` (middle
       column 80.4% routed)
   * - DR-30
     - Abutted strips that break the kit's spacing: with no gap, the
       Metal2 obstructions of two back edges stand 0.05 um apart against
       0.21 um. At 0.48 um the macro's NWell, which reaches its edge,
       leaves 0.48 um of PWell against 1.8 um (NW.b1, 2,530 faults at
       sign-off), and the LEF's wide Metal1 to Metal4 obstructions ask
       0.60 um.
     - high
     - The inner strips stand 2.0 um apart, and the floorplan check holds
       the gap to 1.8 um (STRIP_WELL_GAP).
     - Sign-off's DRC with the kit's deck; the floorplan check's
       strip_gaps line, seen to fail on the 0.48 um layout
   * - DR-31
     - An outline derived from 52% cannot give the slot: 52% of the
       low-power layout's cell area needs 2,089,000 um2 of core alone.
     - high
     - The outline is the slot, and the starting utilization that it gives
       on the layout's own floorplan cell area, 59.5%, is stated as this
       layout's (block specification, section 5.6).
     - The floorplan check's utilization and outline lines
   * - DR-32
     - Planned bus repeaters do not recover the 1 mW that the power budget
       misses (48.64 against 48.78 mW in release 1.5's run 9).
     - medium
     - None: the bus keeps its repair, and the power budget stays open with
       the new layout's 48.70 mW in ``signoff/pending``.
     - Sign-off's power check on the workload; ``make power-breakdown``
   * - DR-33
     - The tree stage moved only the tree cells of a stage's first region
       box into the region, so the cells of the other band stood outside
       it, as in release 1.0, where that made the stage late.
     - medium
     - Every box of a region takes the tree cells behind its own branch
       buffer (``flow/post_cts.tcl``).
     - The tree stage's log (cells joined per band buffer);
       ``make area-regions`` (tree cells in all four bands)
   * - DR-34
     - With one branch buffer for two bands 529 um apart, stage A's lead
       window was lowered to 0.15 ns to take a lead of 0.168 ns, with
       18 ps in hand and more hold delay on the bus inputs.
     - medium
     - Each band has a branch buffer of its own and stage A's lead buffer
       feeds both, so the window is 0.20 to 0.40 ns again (0.256 ns).
     - The tree stage's lead lines; sign-off's clocks check (port skew)
       and hold at the fast corner
   * - DR-35
     - The plan counted 35 rows in each channel where the 5 um keep-outs
       leave 34, so the channels' loads were given 3 points low.
     - low
     - The plan gives the measured rows (83,887 um2 a channel outside the
       band) and the routed loads.
     - ``make area-regions`` (runs/area-recovery-slot.txt)
   * - DR-36
     - The bus pins span the channel's height and the pixel and mask pins
       its middle, so most bus wires turn vertically at the edge, beside
       the margin's own traffic, with no track budget.
     - low
     - None: global route keeps every gcell edge within its free tracks and
       detailed routing ends clean.
     - Global route and ``make area-regions`` (west margin 316 gcells over
       on Metal2, none short of free tracks); detailed route
   * - DR-37
     - The plan said that the shorter die can only lower the IR drop, but
       the chip's TopMetal2 straps feed it at 310 VSS points against 341.
     - low
     - The plan gives the feed points and takes the drop from sign-off.
     - Sign-off's ir check with the layout's own feed points
   * - DR-38
     - The tree builder hung 11 branches on the clk_cfg port against the
       fanout limit of 8 (sign-off's electrical check on attempt 3's first
       run).
     - medium
     - A clock net over the limit has its loads moved behind buffers split
       by height, so each branch gains the same delay
       (``flow/post_cts.tcl``).
     - Sign-off's electrical check (fanout)

3 Checked without a finding
===========================

The reviewers recomputed the items below and found that they close: the
outline and macro fit (1,145 of 1,190 um of core height, 2,060 um width),
pin counts per edge, corridor and channel tracks for the through bus and the
memory data, the port budgets, the SRAM read path, SRAM input hold, memory
access slots, state-word addressing (highest word 509), the 12-clock mask
latency with 16-column segments (no spare stage), the crossing bound,
clock-tree depth, IR drop on the planned grid and the rest of the limits.

The review of the next mask set's outline recomputed the items below and
found that they close: the die against the slot (2,039,544 of
2,040,000 um2), the bus pins' tracks in each channel on Metal3 and Metal5,
every pin on its released edge (777), the through bus's setup, slew and
hold between the stages, the Metal5 straps over the strips clear of each
other, the scan chains and the floorplan check's reading of the new
floorplan.
