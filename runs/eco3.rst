Functional ECO 3
================

Tests at the block's ports found four places where the RTL of the ECO 2
function departs from the block specification, and the shift-mode
constraints had lost the hold check from ``scan_en`` into the clk_cfg
registers. The RTL mends are ``eco/eco3.patch``, applied after ECO 1's and
ECO 2's patches to a copy (``make eco3-source``), with one new phase of the
testbench for each fault and the model changes that they need. The
118.8 MHz product takes ECO 3 in a new run of the release flow and its
settings (variant eco3), with the release's outline, pins and SRAM places.
The speed grade and the low-power layout take the same RTL, and
``eco/lp.patch`` is carried onto it.

1 Faults and mends
------------------

The causes and mends are listed below. Each mend is at its cause, and the
testbench phase that covers it is named in the last column.

=====================  ==========================================  ==========================================  ====================
Fault                  Cause in the ECO 2 RTL                      Mend                                        Test phase
=====================  ==========================================  ==========================================  ====================
A result taken up in   The frame start reset the classifier's      The close no longer cancels a block in      me_sequencing, last
the last 12 clocks     step machine, gated its statistics and      flight. The seven thresholds that the       phase (64 x 32 with
before ``pix_sof``     state requests and cancelled the judge;     classifier uses are copied while a result   N = 1, 6, 12;
is lost                the result buffer marked the head entry     is decided, so a carried block is judged    128 x 48; 192 x 70
                       stale although its block was in flight      with its own frame's, and the buffer marks  with N = 1, 12)
                                                                   only entries not yet taken up as stale
``pix_sof`` with       The pixel input set the malformed flag in   Every ``pix_sof`` after the clearing sweep  malformed, one-pair
``pix_eol`` starts no  place of the frame start, so the previous   starts a frame, and a one-pair first line   first line after a
frame                  frame never closed                          makes it malformed at that pair, with its   two-pair control
                                                                   abort one clock later as for two pairs
Second line at 65,536  Row 0 decided that no second line came one  Row 0 decides at 65,535 clocks, the rule    malformed, last
clocks accepted        clock late, and the line period wrapped     of every later row                          phase (six lines
                       to 0                                                                                    65,536 clocks apart)
Statistics in flight   The malformed condition cleared the Sobel   A condition only stops the intake; work in  malformed, row 17
dropped at a           pipeline and the count column waiting for   flight is cleared at a frame start alone,   after k = 0, 5, 11
malformed condition    its macro slot                              and a gradient whose right neighbour never  idle clocks, stray
                                                                   came is dropped                             line after flush
                                                                                                               line 1
=====================  ==========================================  ==========================================  ====================

A carried block finishes within 13 clocks of the closing edge. Its last
statistics read comes at most 4 clocks after that edge, and the new frame's
first statistics write at least 12 clocks after it, so the carried block
reads its own frame's counts. The filter's first fetch of the new frame
comes at least 52 clocks after the edge, and an assertion of the classifier
fails if the filter fetches while a block of the closed frame is in flight.

2 Testbench on ECO 2 and on ECO 3
---------------------------------

The four phases were run on ECO 2's RTL with the new testbench and model
(sign-off bench check, twelve runs, 12.3 s of simulation). The ten runs
without a new phase passed, and me_sequencing and malformed failed on the
new phases alone, with 54 and 29 errors. A few of the lines are given
below.

.. code-block:: text

   BENCH FAIL [me_sequencing] clock 36543: 64 x 32, last result 1 clocks before the close: counters moved by LATE_RESULTS 1 (model 0), CLASSIFIED 7 (model 8)
   BENCH FAIL [me_sequencing] clock 40106: 64 x 32, last result 1 clocks before the close, the frame after: block (3, 1) has classes 0000 in the mask of frame 17, expected 3
   BENCH FAIL [malformed] clock 318795: first line of 1 pair : the link took 4 results before the next pix_sof, expected 2
   BENCH FAIL [malformed] clock 318917: first line of 1 pair : counters moved by LATE_RESULTS 0 (model 4), DROPPED_RESULTS 4 (model 0)
   BENCH FAIL [malformed] clock 326599: row 17 after 0 idle clocks, W 64, P 48: counters moved by LATE_RESULTS 2 (model 0), CLASSIFIED 2 (model 4)
   BENCH FAIL [malformed] clock 349166: stray line 0 idle clocks after flush line 1, W 64, P 48: counters moved by LATE_RESULTS 2 (model 0), CLASSIFIED 6 (model 8)
   BENCH FAIL [malformed] clock 428117: second line 65,536 clocks after the first, after the condition: counters moved by MALFORMED 0 (model 1)
   BENCH FAIL [malformed] clock 692138: second line 65,536 clocks after the first: 64 mask pairs sent for the frame, 1 with mask_sof

The points at k = 11 pass on ECO 2, as the fault report says. With
``eco/eco3.patch`` every run passes. The sign-off run of ECO 3 (section 4)
passed bench (16 of 16 items), gatesim (24 of 24), coverage (lines 100%,
branches 99.2%) and mutants (28 of 30 and 19 of 20).

3 Shift-mode hold into the other clock
--------------------------------------

``shift.sdc`` gave ``scan_en``, ``test_mode`` and ``rst_core_n`` their delays
on clk_core alone and ``rst_cfg_n`` on clk_cfg alone, and the clock-pair
hold false paths then dropped the hold check of every path from these ports
into the other clock's registers. ``flow.sdc`` had the same gap, and a hold
false path on both reset ports besides. Each of these ports now has a delay
on both clocks. In ``flow.sdc`` scan_en and test_mode take only a ``-min``
on clk_cfg, and the resets a ``-min`` on each clock with an unclocked
``-max``, so that the 8.4 ns crossing bound still starts at the pin.

The rows below come from sign-off's own timing rows of mode shift
(``make shift-hold-report``, fast corner, the worst slack of each class)
on the ECO 2 layout with the old and the new constraints, and on the ECO 3
layout. The before column was taken with the constraints of commit 0e783d0.

=======================================  ==========  ==========  ===========  ==========
Endpoints (pins)                         Check       ECO 2, old  ECO 2, new   ECO 3
=======================================  ==========  ==========  ===========  ==========
SCE of chains 14 and 15 (194)            hold        none        +0.385 ns    +0.137 ns
Test enables of clk_cfg clock gates (6)  hold        none        +1.055 ns    +0.364 ns
``rst_core_n`` at clk_cfg registers (7)  removal     none        +0.602 ns    +0.471 ns
``rst_cfg_n`` at clk_core registers (9)  removal     none        +0.083 ns    +0.154 ns
=======================================  ==========  ==========  ===========  ==========

Setup and recovery into the same pins were timed before and after (+37.4
ns on the chain SCE pins of the ECO 2 layout at the fast corner). With the
old constraints sign-off had only max rows for these pins. No endpoint fails
on either layout, and no exception was added; ``flow.sdc`` lost one.
Sign-off's excepted endpoints rose from 664 to 6,475, because the clock-pair
exceptions now also match the added delays into the registers of the other
clock, each of which keeps its hold check on its own clock.

4 Layout
--------

The ECO 3 layout was built by ``make flow-eco3`` (THREADS=4) and judged by
``signoff run signoff/wiarton_logo_eco3.toml --record`` on commit 2f923c8
in the project's build folder: SIGNOFF PASS, 30 checks passed, with rebuilt,
levels, faults and record not applicable. The frozen check found the ports,
pins, pin order and outline of the release's routed block unchanged. The
own checks passed (scan shift through 16 chains of 4,982 flops, four-state
simulation, slack comparison with routed WNS 0.064 ns above post-CTS, clock
reports, floorplan check), and ``make equivalence-eco3`` proved the layout
EQUIVALENT to ECO 3's RTL. The figures are compared with the ECO 2 layout's
from the release run of release 1.6 below.

=====================================  ==============  ==============
Figure                                 ECO 2 layout    ECO 3 layout
=====================================  ==============  ==============
Setup slack, func, slow (ns)           +0.766          +0.875
Hold slack, worst mode and corner      +0.036          +0.074
Setup slack, shift, slow (ns)          +3.558          +6.363
Placed standard cells                  30,000          29,828
Registers                              4,926           4,982
Cell area (um2)                        540,503         542,887
Wire length (um)                       2,403,750       2,321,265
Power at the workload (mW)             53.15           53.81
Static IR drop, worse rail             1.06 mV         1.21 mV
DRC, LVS                               0, clean        0, clean
=====================================  ==============  ==============

The 56 new registers are the classifier's copy of the thresholds and the
pixel input's delayed abort. Power rose by 0.66 mW, of which the clock tree
gives 6.99 against 6.37 mW. The release layout, the speed grade and the
low-power layout were built again with the new constraints and ECO 3's RTL
in the same pass.

5 Release run
-------------

The release run of release 1.7 (``make signoff THREADS=4
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 2f923c8, 70 min)
built the four layouts equal byte for byte to those above and gave SIGNOFF
PASS for the release (29 checks), ECO 3 (30) and the grade (29), and
SIGNOFF OPEN for the low-power layout on its power goal alone (48.56 mW).
Its figures are in the README. The shift-mode report of each run gave a
worst hold or removal slack into the other clock of +0.118 ns (release),
+0.137 ns (ECO 3), +0.333 ns (grade) and +0.204 ns (low power), none
failing. Two own checks moved with the new layouts. The RC table refitted
on the release layout moves Metal4 C by 2.4% against the 2% that settling
allows, since the hold repair of the new checks changed that layout, and
the table was not adopted, because adopting it rebuilds every layout; it
stands in ``signoff/pending``. The low-power layout's slack comparison now
passes (+0.078 ns from the tree to routing), and its clock report still
finds clk_core's register latency at 2.792 ns routed against 2.5 ns.

6 Not done and weaknesses
-------------------------

- A result transferred before the close while another block is in flight
  is not yet taken up and is still late. The block specification now says
  that every result must be taken up by the closing edge (section 2.2), and
  the back-to-back form of the first fault report gives LATE_RESULTS 1 when
  its last result waits behind a block in flight.
- The ID register still reads 0x574C4732, so software cannot tell ECO 3
  from ECO 2 by it.
- Mutants: three survive on ECO 3's RTL. Mutant 103 holds the block
  statistics' pair intake at 1 whatever the accumulating flag and the abort
  say. After the mend of the fourth fault nothing reaches the intake once
  a frame is stopped, so it shows at no port by reasoning, but its proof
  did not finish. Mutants 23 (pixel input, ``flush_first``) and 25 (line
  buffer, ``pair_select`` bit 0, which counts 0 to 2 only) survive as on
  ECO 2, where mutant 25 was proved to change nothing.
- The gradient's new rule (a gradient whose right neighbour never came is
  dropped) is reached by no testbench run: with it removed the twelve runs
  still pass.
- Not run on ECO 3: the kit's stricter antenna deck, metal fill, the RC
  correlation records (the release layout alone carries them).
