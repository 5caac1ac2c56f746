Testbench review
================

The testbench and both specifications were read against the RTL, and four
points were found where the bench depended on a timing that no
specification stated, or could not see a fault. Each is now fixed in the
specifications, the testbench or its model, and is listed in the
Wiarton-LOGO design review as DR-11 to DR-14. The RTL was not changed. The
bench still has its twelve runs, and the new cases sit inside them.

1 Causes and fixes
------------------

Configuration transfer (DR-11). The reset_cfg run cuts a transfer with a cfg
reset 2 ns after the ``clk_cfg`` edge at which the host sees the write's
acknowledge, and expects the core to keep its settings. That holds only if
the transfer starts no earlier than that edge, which the interface
specification did not say. A transfer that starts one edge later still
passes, since the reset then cancels the write before it is sent. The
interface specification now gives the timing from the RTL: the bundle is
loaded and the request toggled at that edge, the core takes the bundle at
the third ``clk_core`` edge that sees the toggle, within 33.7 ns, and a cfg
reset seen before the second edge cancels the capture. The run adds a third
cut one ``clk_cfg`` clock later, which must find the bundle taken. A threshold of
100 with a confidence step of 40 then raises the stroke blocks to
OVERLAY_LEVEL in one frame, where the steps before it leave them at class 0.

Frame close and expiry (DR-12). The bench kept every result 24 clocks away
from a frame close and from a block row's expiry. The block specification
now says that a result is taken up one edge after its transfer, that the
close acts at the edge that samples ``pix_sof``, and that a block row
expires for a result taken up more than one clock after the first pair of
row 16k + 32. These are what the RTL does. The RTL's classifier sees
``frame_start`` one clock after the pin, and marks every entry of its result
buffer stale at that clock, so a result transferred at the ``pix_sof`` edge
is late. The block row's expiry count steps one clock after the first pair,
and a result transferred at that pair is judged before the step. The
statistics words of the block row are overwritten only when the first
column of the new row is written, about ten clocks later, so that result
still reads valid statistics. The model now follows these rules for a
result that the block takes up at once, and keeps the 24-clock margin for
every other result. A result transferred at the close is late in the model,
where before its outcome was left open.

Idle clocks before a line (DR-13). A line after exactly 15 idle clocks was
neither legal nor flagged. The RTL's blanking counter flags it as
malformed, and the model took it as legal. The block specification now
makes every line after fewer than 16 idle clocks malformed, and the model
counts idle clocks the same way.

Mirrored bins (DR-14). An RTL copy with every bin read as 7 - b passed all
twelve runs. The mirror keeps the total and the peak, and maps caption bins
(0, 3, 4, 7) and logo bins onto their own kind, so the class changes only
where a caption bin and a logo bin tie at the peak. The lowest bin then
decides, and no histogram without such a tie can show the mirror. The
threshold_change run now ends with a block of two ramps whose bins 0 and 1
tie at 104 pixels each (the bench finds the boundary between the ramps with
the model and fails when there is no tie). A mirror of one pixel of the
pair splits the peak instead, and six runs already failed on it.

2 New cases
-----------

The cases added are listed below, with the run that holds each.

================  ==========================================================
Run               Case
================  ==========================================================
reset_cfg         cfg reset 2 ns after the edge after the transfer's start,
                  bundle taken
me_sequencing     closing frame's last result transferred at the ``pix_sof``
                  edge (late) and one clock after it (dropped by the new
                  frame)
me_sequencing     block 0 of the next frame transferred one clock before
                  the ``pix_sof`` (dropped), at it (late) and one clock
                  after it (opens the new frame)
me_backpressure   results of block rows 0 and 1 transferred one clock before
                  (classified), at (classified) and one clock after (late)
                  the first pair of row 16k + 32
malformed         a line after 15 idle clocks
threshold_change  a tie of bins 0 and 1 at the peak
================  ==========================================================

Each case was seen to fail on a copy of the RTL or the model in the build
folder, built and run as the sign-off command's bench check does. The copies
are listed below. The close and expiry cases fail through the counters at
the run's next snapshot, and the counts name the case, since each copy
changes only the cases listed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Copy
     - Case that fails
     - Counters against the model
   * - Transfer starts one clk_cfg edge late
     - Late cut
     - Mask, below
   * - Result buffer takes the close from the pins, one clock early
     - Both results at the ``pix_sof``
     - LATE 0 not 2, DROPPED 14 not 20, CLASSIFIED 62 not 54
   * - Classifier sees the close one clock late
     - Both results one clock after the ``pix_sof``
     - LATE 4 not 2, DROPPED 26 not 20, CLASSIFIED 46 not 54
   * - Result decided two edges after its transfer
     - Block 0 one clock before the ``pix_sof``, and both results at the expiry
     - LATE 3 not 2, DROPPED 19 not 20 (me_sequencing), LATE 23 not 21, CLASSIFIED 289 not 291 (me_backpressure)
   * - Result decided three edges after its transfer
     - Also the result one clock before the expiry
     - LATE 24 not 21, CLASSIFIED 288 not 291
   * - Expiry seen one clock late
     - Result one clock after the expiry
     - LATE 20 not 21, CLASSIFIED 292 not 291
   * - Line after 15 idle clocks taken
     - 15 idle clocks
     - Mask, below
   * - Model with the former idle rule
     - 15 idle clocks
     - Mask, below
   * - Bins mirrored (b to 7 - b)
     - Tie
     - Mask, below

The first lines of the runs that failed on the mask are given below.

.. code-block:: text

   transfer starts one clk_cfg edge late, test=reset_cfg:
   BENCH FAIL [reset_cfg] clock 46101: mask pair 0 of row 0 of frame 9: class 0000 sof 1 eol 0, expected 1111 1 0

   line after 15 idle clocks taken, test=malformed:
   BENCH FAIL [malformed] clock 23691: mask pair 0 of row 11 of frame 8 sent after the frame was cut

   model with the former idle rule, test=malformed:
   BENCH FAIL [malformed] clock 23692: mask pair 0 of row 11 of frame 8 missing

   bins mirrored, test=threshold_change:
   BENCH FAIL [threshold_change] clock 58002: mask pair 8 of row 0 of frame 10: class 1010 sof 0 eol 0, expected 1111 0 0

The copy that sees the close one clock late was also run with a print of
each late and dropped event, which put the two extra late results at the
results one clock after the close and the eight lost classifications in
the frame whose block 0 came one clock after it. The transfer that starts
one edge late passes the two earlier cuts, as section 1 says.

3 Sign-off run
--------------

The sign-off command was run on the working tree with
``--only lock,design,bench,coverage,mutants`` and four cores. Its report
ends as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 741 s
           note: survivor 23 (all): rtl/pixel_in.sv:169: bit 0 of a constant inverted in 'flush_first = 1'b1;', in the logic of u_pixel_in.flush_more
           note: survivor 25 (all): rtl/line_buffer.sv:360: u_line_buffer.pair_select[0] stuck at 0 in '2'd2: macro_pair[macro] = capture[macro][59:40];', in the logic of u_line_buffer.macro_pair (Yosys's $eq, pin A, bit 0 of 2)
   SIGNOFF PARTIAL wiarton_logo (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The figures before and after are given below. The figures before are the
sign-off command's on the previous testbench. The two survivors are the
known ones (Mutant survivors, section 3). The simulation time moves by about
a second between runs on this machine, which other runs used at the
same time. An earlier run of the same
check on the new cases gave 9.6 s.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Testbench runs                  12               12
Bench check, simulation         9.9 s            10.8 s
Lines covered                   99.834%          99.834%
Branches covered                98.988%          98.988%
Mutants caught, all modules     28 of 30         28 of 30
Mutants caught, control logic   20 of 20         20 of 20
Mirrored bins                   not caught       caught
==============================  ===============  ===============

4 Open points
-------------

The points below were found or left open by this review.

- In a frame stopped by a malformed condition the RTL freezes the
  classifier, so a result that the block specification drops at once (first
  set while active, or first clear while waiting) is held until the next
  ``pix_sof`` and counted as late, and two such results stop the link until
  then. The model drops them at once, as the specification says. No run
  sends such a result after a malformed condition, and the RTL was left as
  it is. Functional ECO 1 later fixed it, with new cases in the malformed
  run (Functional ECO 1).
- The model takes the block to be idle one margin after a result's block
  completes plus one margin for each classification. The specification
  bounds no classification time, so this is an estimate. The close and
  expiry cases leave more than 80 idle clocks before each result, and a
  wrong estimate can only make the bench fail, never pass.
- The synchronizers resolve at once in simulation. The specification's
  33.7 ns bound allows one more clock for a late resolution, which the late
  cut's 37 ns window covers.
- The mutant check was run with the default seed only, and the gate-level
  runs were not repeated on the new cases.
