Functional ECO 4 and the layout pass of release 1.8
===================================================

A test at the block's ports found one more case of the fourth fault that
ECO 3 mended: a line longer than the first, at the end of a block row,
left the last block of that row incomplete. The mend is
``eco/eco4.patch``, applied after the patches of ECO 1 to ECO 3 to a copy
(``make eco4-source``), with a new phase of the testbench and a change of
the model. The same layout pass adopts an RC table that settles on the
release layout, corrects how the RC records match nets across stages, and
brings the low-power layout's clock latency back under its earlier figure.

1 Fault and mend
----------------

In ECO 3's RTL the pixel input marked the last pair of a line by
``pix_eol`` alone. In a line after the first that is longer than the
first, pair ``W/2 - 1`` carries no ``pix_eol``, and pair ``W/2`` is refused
as the malformed condition, so the line had no last pair. The gradient
then dropped the gradient of pair ``W/2 - 1`` of the row before as one
whose right neighbour never came, although that neighbour is the clamp to
column ``W - 1`` (block specification, section 3.1), and the counts of
block column ``BC - 1`` never completed. Its result waited to the next
``pix_sof`` and was counted late.

The mend marks the pair at the width as the last of every line after the
first (``row_end`` in ``pixel_in.sv``). Row 0 still ends at ``pix_eol``,
since it sets the width, and in a well-formed line the pair at the width
is the one with ``pix_eol``. Every reader of the mark and of the width
(line buffer, window, gradient, block statistics, filter) was traced, and
none needed a change. The model flagged a longer line one clock early and
took the end of the long line as the block row's completion, which fell
inside the detection window, so it called the case ambiguous. It now
flags the line at the pair after the width and completes the block row at
pair ``W/2 - 1``.

2 Testbench on ECO 3 and on ECO 4
---------------------------------

The new phase of the malformed run holds 40 cases: row 16 longer by
``n = 1`` to 8 pairs for W of 64 and 128 and P of ``W/2 + 24`` and
``W/2 + 43``, and row 32 longer by 1 and 8 pairs at the same four corners.
Each case checks every counter step against the model, LATE_RESULTS +0,
CLASSIFIED +BC per block row and the class of each block in the next
frame's mask. The run list stays at twelve.

On ECO 3's RTL with the new testbench the sign-off bench check failed the
malformed run alone, and the other eleven runs passed. The first lines:

.. code-block:: text

   BENCH FAIL [malformed] clock 368820: row 16 of W/2 + 1 pairs, W 64, P 56: counters moved by LATE_RESULTS 1 (model 0), CLASSIFIED 3 (model 4)
   BENCH FAIL [malformed] clock 368820: row 16 of W/2 + 1 pairs, W 64, P 56: LATE_RESULTS moved by 1, expected 0
   BENCH FAIL [malformed] clock 370558: row 16 of W/2 + 1 pairs, W 64, P 56: block (3, 0) has classes 0000 in the mask of frame 60, expected 2

The run stops at the testbench's limit of 80 errors, after 16 cases. A
simulation of the same copy with the limit raised showed all 40 cases
failing in the same way. On ECO 4's RTL all twelve runs pass, with 100% of
lines and 99.2% of branches covered and 29 of 30 mutants and 20 of 20
control mutants caught. The one survivor is the flush constant of the
pixel input that survives on ECO 3 too. No mutant of the draw fell on the
changed lines. ``eco/lp.patch`` applies after the new patch unchanged, and
the low-power copy passes the twelve runs.

3 Tree stage: class margins
---------------------------

ECO 4's RTL through the release flow with the new RC table stopped at the
tree stage's class margins:

.. code-block:: text

   post_cts: SRAM inputs, 716 endpoints, worst 1.490 ns at u_block_stats.u_ram.u_macro/A_DIN[61], margin 1.50 ns
   post_cts: reset paths, 108 endpoints, worst 1.138 ns at u_line_buffer.slot_macro[13]$_DFF_PP0_/RESET_B, margin 1.60 ns

The reset path ran from the test-mode multiplexer through 17 chained
``sg13g2_buf_1`` (``rebuffer*``, ``load_slew*``, ``fanout*``) that the
placement's repair had left on the net, 5.8 ns in all, and hold repair had
then slowed it further. The SRAM input path had a similar chain on the
fanout of ``count_op_init``. Where a class now misses, the tree stage
removes the repair's buffers on its failing paths and repairs those nets
again before it checks once more. Here 34 buffers were taken out, and the
classes then kept 1.568 ns (SRAM inputs) and 2.867 ns (reset paths). A
layout that meets its margins takes no new step: the release layout built
again with the new script wrote the same DEF.

4 RC table
----------

At release 1.7 the refit on the release layout moved Metal4 C by 2.4%
against the table in force. That refit's table was adopted, the release
layout was built with it, and the refit on the new layout moved no value
by more than 1.5% (Metal4 C), within the 2% tolerance.

5 Wire-capacitance records
--------------------------

The repair after placement reuses the names of nets and buffers that it
removed (``net13012``, ``rebuffer10865``), and a load moved to a new
buffer keeps its net's pin count. The records matched nets by name and pin
count, so they compared some estimates with the extraction of another
wire. On the release layout with the new table, 438 of the 3,748 long nets
of the placement record had other pins when routed, and 43% of them lay
outside 25%. Both sides now list each net's pins by instance and pin name,
and a net is judged only where the sets are equal. The global-route record
is unchanged by this, since every net there keeps its pins to the routed
stage.

The figures below are those of rc-correlation. The release 1.6 layout was
built again from commit 8b9d68a for the comparison.

=========================================  ==================  ==================  ==================
Layout and rule                            Placement           Global route        Long nets (P, GR)
=========================================  ==================  ==================  ==================
Release 1.6, pin count (given before)      17.4%, 83.7%        11.7%, 78.4%        3,921, 4,518
Release 1.6, pin names                     17.2%, 85.2%        11.7%, 78.4%        3,632, 4,518
Release 1.7, pin count                     18.1%, 78.8%        11.8%, 77.5%        3,880, 4,830
New table, pin count                       18.3%, 80.5%        11.7%, 77.8%        3,748, 4,696
New table, pin names                       17.9%, 83.7%        11.7%, 77.8%        3,313, 4,696
=========================================  ==================  ==================  ==================

The release layout of 1.8 differs from release 1.6's by the constraints of
ECO 3 alone (hold repair of the resets and of ``scan_en`` at the clk_cfg
registers). Per net, the two layouts differ little in routed length
against the Steiner length and in extracted C per micron, and neither
global route is more crowded (30.5% and 30.7% of capacity, tightest gcell
117% and 119%). More cells move 20 um or more after placement in the new
layout (160 long nets against 91), and those nets lie within 25% in 42% of
cases in both. A fit of two placement values, one for each direction,
would take the placement median to 15.7% but leave 80.4% of long nets
within 25%, and was not adopted. Against the figures given before, the
placement share is back at 83.7% and the global-route median at 11.7%, and
the placement median (17.9% against 17.4%) and the global-route share
(77.8% against 78.4%) are not.

6 Low-power tree
----------------

With the new table the low-power flow stopped at the tree stage, since no
net up stage A's branch gave the stage a lead of 0.20 to 0.40 ns. On the
new placement the clock port drives the tree's root in the middle column
directly, and stage A's branch runs back west from it through three
levels. The lead buffer stood beside the tapped net's driver, so it drove
the whole run back, and the leads came out at -0.21 to +0.09 ns. Each net
is now also tapped beside the cell at its stage-side end, where the lead
buffer drives the same wire as that cell and gains its delay. With an
sg13g2_buf_4 as the lead buffer one tap fell in the window on ECO 3's
placement (0.207 ns, 0.134 ns routed) and none on ECO 4's, so the lead
buffer is an sg13g2_buf_8. On ECO 4's placement the tap nearest the middle
of the old window led by 0.272 ns at the tree stage and by 0.50 ns once
routed, since the lead buffer there drove a long wire to both bands, and
sign-off's clock check failed:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.50146 ns (at most 0.5), u_through_bus.stage_a[139]$_DFF_P_/CLK at 1.829, mean 2.33; 8 of 787 port registers over

The window is now 0.10 to 0.30 ns at the tree stage. The tap taken leads
by 0.137 ns there, and the routed port gap is 0.164 ns.

The clock report judges the latest clk_core register. At releases 1.6 and
1.7 the tree builder put an sg13g2_buf_4 at the clock port, which drove
about 1,600 um to the tree's top buffer at the south end of the middle
column, and the two top levels cost 0.865 ns. On the new placements the
port drives the root directly, and the same span costs 0.657 ns. At 1.7
the latest registers, the window's rows in the west margin, hung on the
far end of a 3,430 um top net, which routing made 0.11 ns slower than the
estimate, so the latest register rose from 2.699 ns after the tree to
2.792 ns routed. The choice of the buffer at the port follows the
placement, and two trials that forced the root (a root buffer placed by
hand, and an sg13g2_buf_16 root) helped one placement and hurt the other,
so neither was taken.

The figures below are those of the slow corner, with sign-off's
parasitics for the routed columns.

=======================================  ============  ==============  ============  ============
Figure                                   Release 1.6   Release 1.7     ECO 3 RTL,    ECO 4 RTL,
                                                                       buf_8, 0.20   buf_8, 0.10
                                                                       to 0.40 ns    to 0.30 ns
=======================================  ============  ==============  ============  ============
Latest register after the tree (ns)      2.734         2.699           2.150         2.453
Latest register, routed (ns)             2.623         2.792           2.091         2.441
Stage A lead, tree stage (ns)            0.256         0.238           0.272         0.137
Routed port gap, clk_core (ns)           not recorded  0.284           0.249         0.164
Setup, func (ns)                         +0.546        +1.077          +1.048        +0.927
Hold, fast corner (ns)                   +0.075        +0.076          +0.076        +0.078
Power on the workload (mW)               48.70         48.56           48.41         48.78
=======================================  ============  ==============  ============  ============

The third column is a trial of the new tree settings on ECO 3's RTL, which
the release does not build. The power of the ECO 4 layout is 0.22 mW over
release 1.7's, within the spread of about 1 mW between placements of the
same settings, and the power goal of 47.8 mW stays open.

7 Release run
-------------

The release run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a
clean checkout of commit af82278 with an empty build folder (89 min). The
four layouts' DEFs were equal byte for byte to those built in the project's
build folder, and ``make handoff``, ``make handoff-grade135`` and ``make
handoff-lp`` built and checked every view in that checkout. The verdicts
and main figures are listed below.

============================  ============  ============  ============  ============
Figure                        Release       ECO 4         Grade         Low power
============================  ============  ============  ============  ============
Verdict, checks passed        PASS, 29      PASS, 30      PASS, 29      OPEN, 29
Setup, slow corner (ns)       +0.931        +0.779        +0.428        +0.927
Hold, fast corner (ns)        +0.085        +0.070        +0.070        +0.078
Shift hold, other clock (ns)  +0.256        +0.190        +0.139        +0.166
Placed cells                  30,044        30,143        29,176        34,893
Power (mW)                    53.09         53.23         60.78         48.78
IR drop (mV)                  1.11          1.02          1.28          1.10
Latest clk_core reg. (ns)     1.943         1.910         1.922         2.441
Slack comparison (ns)         +0.087        -0.008        +0.041        -0.095
Mutants, control mutants      29/30, 20/20  28/30, 20/20  28/30, 20/20  28/30, 20/20
============================  ============  ============  ============  ============

Against release 1.7 the ECO 4 layout loses 0.096 ns of setup and 0.004 ns
of hold against ECO 3's, and draws 0.58 mW less power. The four
equivalence proofs were EQUIVALENT, and every own check passed but
rc-correlation. ``.ci/run`` with an empty HOME passed alone on commit
af82278 in 1,089 s.

8 Not done and weaknesses
-------------------------

- The placement median (17.9%) and the global-route share (77.8%) of the
  wire-capacitance records stay worse than the figures given before
  (17.4% and 78.4%), and the low-power power (48.78 mW) is worse than
  release 1.7's 48.56 mW. No cause tied to a setting was found for either.
- The low-power latency rests on the tree builder's choice at the clock
  port, which follows the placement.
- ECO 4's mend of a line shorter than the width, of ``pix_valid`` falling
  and of ``pix_sof`` right after pair ``W/2 - 1`` is reached by no
  testbench run, and the mutant of the pixel input's flush constant still
  survives, unproved.
- The class repair of the tree stage removes buffer chains on failing
  paths and repairs again once; it was needed on ECO 4's layout alone and
  is not otherwise exercised.
- The kit's stricter antenna deck and metal fill were not run.
