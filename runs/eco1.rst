Functional ECO 1
================

In a frame stopped by a malformed condition, the RTL of releases 1.0 and
1.1 froze its classifier. Every motion-estimator result taken up after the
condition was held until the next ``pix_sof`` and counted late there, and
two such results filled the result buffer, so ``me_ready`` stayed low until
that edge. The block specification drops a result with first set while the
classifier is active, or with first clear while it is waiting, at once, and
classifies the result of a block that completed before the condition
(Testbench review, section 4). A stalled estimator link is a functional
fault at the chip, so the RTL was changed, as an ECO on the routed block of
release 1.1. The released RTL and the scripts that build its routed block
are unchanged.

1 Test
------

The malformed run of the testbench now sends results after each of the
seven conditions of block specification section 2.3 that can stop a frame
while results flow. The cases sit in the malformed run, since the sign-off
bench check takes twelve runs at most. Each condition stops two frames of
64 pixels and 32 lines (1,081 lines for the last condition), one in which
the classifier is active and one in which it is still waiting, and a good
frame follows. D is the clock at which the pins show the condition.

==========================  ==================================  ==============================
Condition                   Frame                               Clock D
==========================  ==================================  ==============================
Short line                  line 24 of 31 pairs                 last pair of line 24
Long line                   line 24 of 33 pairs                 pair 32 of line 24
Gap in pix_valid            3 clocks low at pair 10 of line 24  first low clock
Short horizontal blanking   line 24 after 8 idle clocks         first pair of line 24
Too few lines               31 lines                            48 clocks after line 30 starts
Stray line                  line 1 clock after flush line 1     first pair of the stray line
1,081st line                1,081 lines                         first pair of line 1,080
==========================  ==================================  ==============================

The open row is the last block row that completed before D and has not
expired, and the row after it can no longer complete. The results of each
frame and their outcomes in the model are given below.

=======  ==========================================  ======================  ==========================
Frame    Result                                      Transferred             Outcome
=======  ==========================================  ======================  ==========================
Active   blocks before the last two of the open row  as their rows complete  classified
Active   next block of the open row                  D + 1                   classified
Active   first set, two in a row                     D + 53, D + 54          dropped
Active   last block of the open row                  D + 55                  classified
Active   first block of the next row                 D + 107                 late at the next pix_sof
Waiting  first clear, two in a row                   D + 1, D + 2            dropped
Waiting  block 0 to the last block of the open row   from D + 3              classified, or late where
                                                                             the row has expired
Waiting  first block of the next row                 after the open row      late at the next pix_sof
=======  ==========================================  ======================  ==========================

The counters are read through the register port and compared with the
model as a step since the read before, so that each case is judged on its
own. ``me_ready`` is bounded at two clocks for every result offered while
the model holds no result and classifies none (interface specification,
section 2.3), and the result at D + 1 meets a link that has been idle for
many clocks. The masks of the waiting and good frames show the classes that
the frames before them left, since every classification sets the
confidence to 0 or 63.

On the released RTL the sign-off command's bench check (``--only
design,bench``, four cores) failed the malformed run with 29 errors, and
passed the other eleven. Every active frame failed on ``me_ready`` and its
counters, and every waiting frame on its counters. The first lines were::

   BENCH FAIL [malformed] clock 160023: short line, active: me_ready low on result 4 for longer than 2 clocks
   BENCH FAIL [malformed] clock 161331: short line, active: counters moved by LATE_RESULTS 2 (model 0), DROPPED_RESULTS 0 (model 1), CLASSIFIED 2 (model 3)
   BENCH FAIL [malformed] clock 161334: mask pair 16 of row 0 of frame 20 (short line, waiting): class 0000 sof 0 eol 0, expected 1111 0 0
   BENCH FAIL [malformed] clock 165392: short line, waiting, and the frame after: counters moved by LATE_RESULTS 2 (model 1), CLASSIFIED 11 (model 12)

A copy of the bench that sends the first result at D instead of D + 1 was
run on the released RTL. It classifies that result and freezes from the
next, so D + 1 is the first clock at which the released RTL holds a result.

2 Patch
-------

``eco/eco1.patch`` changes two RTL files and the testbench, and make
applies it to a copy (``make eco1-source``). The classifier loses its
``aborted`` register, the ``frozen`` term that gated the take-up of a
result, and its ``frame_abort`` input, which the top no longer connects.
Result sequencing then goes on after the condition with the rules of block
specification section 3.5, while the statistics and the mask still stop.
The testbench part adds the cases of section 1, raises the error limit of a
run from 30 to 80 and the malformed run's time limit from 3 to 5 ms, and
reports a mask mismatch once for each frame.

3 Budget
--------

The ECO's goals were set from the patch, as an upper bound of what it must
touch: the register and the gates of its next state go (at most 6 cells),
the term that read it becomes a constant (at most 4 cells added), no other
cell moves or changes size, and at most 20 nets are routed again. They
were written into ``signoff/wiarton_logo_eco1.toml`` after the ECO stage's
development runs, which gave the figures of section 4, and before the
sign-off runs that judge them.

4 ECO run
---------

``make flow-eco1`` ran in the release run below, on the release's routed
block. The layout tool took on the patched netlist, once it had the routed
block's scan flops and chains (``tools/log_excerpts.rst``)::

   Of 27438 inputs of registers, blocks and output ports 1 get another signal. 0 gates of the new netlist come,
   0 signals are mended by a few gates, 1 inputs of gates move. The solver proved 728 nets equal and gave up on 0.
   Registers, blocks and cells that pair by name: 0 come, 1 go, 0 change their kind, 0 their name, 0 hold the inverse.
   Of 27823 cells 3 go and 1 come; 1 pins of cells that stay change nets; 8 nets have other pins.

It removed ``u_classifier.aborted``, the a21oi and nor2 gates of its next
state (``_22146_`` and ``_22147_``), and tied the input of the freeze gate
(``_12964_``, pin A_N) low with a new tielo cell, ``eco13646``, placed in
the removed gates' space. The chain that held the register (chain 8) is one
flop shorter, 337 flops. Every fill cell of the start stayed, and seven new
fill cells fill the rest of the gap. The edit left both margins met, so no
repair ran, and no router marker or antenna violation remained. The stage
took under a minute.

The ``[frozen]`` figures against the budget are given below.

==================  ======  ========
Figure              Budget  Sign-off
==================  ======  ========
cells_added         4       1
cells_removed       6       3
cells_moved         0       0
cells_resized       0       0
nets_rerouted       20      10
==================  ======  ========

Ports, pins, pin order and outline are unchanged. The placement and the
clock tree are unchanged but for the three cells excepted by name, the
register among them as a clock sink.

5 Timing and sign-off
---------------------

Two clean runs made and judged both layouts, each in a clone with
``build/`` linked to an empty folder. The first, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on commit 3647a90, rebuilt the release 1.1 layout
from the released RTL (its figures equal those of the release 1.1 run),
made the ECO layout and judged both in 47 minutes on eight cores. Both
configurations gave SIGNOFF PASS and record wrote their figures, which
runs/signoff.csv keeps. Of its own checks on the ECO layout, xprop-sim
failed with no module ``wiarton_logo``, because the ``signoff`` recipe
read the patched copy's file list before the ECO had made the copy, and
passed an empty list. Commit f87985e runs those checks from a target of
their own; run again on the same build, xprop-sim passed.

The release run of release 1.2 was the second, ``make signoff THREADS=8``
on commit f87985e, in 36 minutes. It gave the same layouts, byte for byte
in the ECO's log and in every figure, and SIGNOFF PASS for both: the
release layout with 29 checks passed and the ECO layout with 30 (frozen
applies to it alone), record included, which compared each layout's
figures with those of the first run. Lock is not applicable outside the
project folder and passed for both configurations inside it. The ECO layout's lines were::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 17376 compare points rest on 20000 random cycles (u_classifier.u_judge.steady, u_gradient.gr_bin0[0], u_gradient.gr_bin1[0])
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS wiarton_logo_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The equivalence proof of the ECO layout against the patched RTL, the job
of ``make equivalence`` with ``golden_x: free`` and no finding of an x in
the RTL, was equivalent in 9 s, so the three points that the rtl check
left to random cycles are proved there. The figures of both layouts are
listed below.

===================================  ==============  ==============
Figure                               Release layout  ECO layout
===================================  ==============  ==============
Setup, func, slow                    +0.771 ns       +0.771 ns
Setup, func, typical                 +2.464 ns       +2.464 ns
Hold, func, fast                     +0.031 ns       +0.031 ns
Hold, func, slow                     +0.167 ns       +0.167 ns
Setup, shift, slow                   +5.775 ns       +5.775 ns
clk_core mean arrival, slow          1.748 ns        1.748 ns
Placed cells                         27,815          27,813
Cell area                            514,188 um2     514,116 um2
Wire length                          2,339,012 um    2,338,928 um
Power at the workload                51.93 mW        51.92 mW
IR drop                              1.143 mV        1.143 mV
DRC violations                       0               0
Registers                            4,926           4,925
Coverage, lines and branches         99.834, 98.988  99.833, 98.984
Mutants, all and control             28/30, 20/20    28/30, 20/20
===================================  ==============  ==============

The edit lies off the worst paths of every mode and corner, and no worst
slack moved by more than 0.02 ps. The coverage of the patched RTL moves with its smaller
classifier, and the branches left open are the saturation of the block
index and two waits for a state-store grant.

In the release run the own checks of the release layout gave the lines
of release 1.1: scan-sim, xprop-sim, rc-settle (0.8%), slack-compare
(0.821 and 0.769 ns) and the clock reports pass, and rc-correlation fails
as listed in ``signoff/pending``, so ``make signoff`` exits non-zero. On
the ECO layout every own check passed::

   PASS scan-sim: 6_final, 16 chains, 4925 flops, each pattern back after exactly its chain's length
   PASS xprop-sim: RTL, 0 unknown of 6205 core and 1414 cfg samples, 1280 mask pairs, 4 acknowledges
   PASS slack-compare: 4_cts.odb against 6_final with the sign-off's parasitics, WNS post-CTS 0.821 ns, routed 0.769 ns
        (shift -0.052, limit 0.3); 0 setup and 0 hold endpoints fail routed after meeting 0.6 and 0.1 ns post-CTS;
        6 endpoints of 3 cells removed by the ECO set aside
   PASS clock-report-slow: 6_final.odb, sg13g2_stdcell_slow_1p08V_125C, 22 bounds met
   PASS clock-report-fast: 6_final.odb, sg13g2_stdcell_fast_1p32V_m40C, 22 bounds met

``make handoff`` then built every view from the ECO layout, and every check
passed: 25,054 cells in the logical netlist and 56,747 in the physical one,
779 LEF pins with the antenna figures of 763 signal pins, and each Liberty
view within 0.0046 ns (setup) and 0.0056 ns (hold) of flat timing at every
port.

A third clean run, ``make signoff THREADS=8`` on commit 87745a8 (the
release 1.2 documents on f87985e, and CI's install of ``patch``) on a new
machine with an empty build folder and an empty HOME, took 36 minutes 43
seconds. It gave SIGNOFF PASS for both layouts, 29 and 30 checks passed,
and the record check of each passed against the rows of the 3647a90
run. Its own checks gave the lines above
for both layouts, rc-correlation failed with the same figures, the
equivalence proof of the ECO layout was equivalent, and ``make signoff``
exited non-zero on rc-correlation alone. ``make handoff`` after it built
and checked every view with the figures above (25,054 and 56,747 cells,
Liberty within 0.0046 and 0.0056 ns) in under two minutes. ``.ci/run`` in another clean
clone of that commit, with an empty HOME, passed in 9 minutes.

6 Checks seen to fail
---------------------

Each new check was seen to fail on a bad input, listed below. The testbench
copies were run on the patched RTL, as the sign-off command runs the
malformed run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What fails
   * - Model keeps a result with first set while active
     - counters of all seven active cases
   * - Model lets a result with first clear open a stopped frame
     - counters of all seven waiting cases
   * - Model counts a completed block late after the condition
     - counters of every case, and the mask of each following frame
   * - Bench compares LATE_RESULTS with the model's DROPPED_RESULTS
     - every counter step with a late or dropped result
   * - ``me_ready`` bound of 0 clocks instead of 2
     - the bound, on result 4 of the 1,081-line waiting frame, which the
       patched RTL holds one clock
   * - Results 8 clocks apart instead of 52
     - the check that no result is held when a bounded one is offered
   * - Condition at line 12, before block row 0 completes
     - the check for an open row, in four cases
   * - Blanking of 5P
     - the check that the results end before the next ``pix_sof``, in three
       waiting frames
   * - Released RTL
     - ``me_ready`` bound, counters, mask and the count of differing pairs
   * - ECO layout without ``[frozen]`` except
     - frozen: placement (3 changes) and clock_tree (1 change)
   * - slack-compare on the ECO layout without the removed cells
     - 6 endpoints of the removed register not timed once routed
   * - slack-compare with a cell listed as removed that is still there
     - cells listed as removed are still timed

The patched netlist as synthesized, with plain flops and no chains, made
the layout tool take all 4,925 scan flops as changed, and it was not used
(``tools/log_excerpts.rst``).

7 Not run
---------

The gate-level runs of the new cases beyond the sign-off command's gatesim
check, the mutant check with other seeds, the kit's stricter antenna deck
and metal fill were not run. The RC table was not fitted again on the ECO
layout, whose wires differ from the release's on 10 nets, and rc-settle and
rc-correlation were run on the release layout only. The first-line
conditions and a missing second line are not covered, because no block can
complete in the first line, and short blanking is itself a frame close,
which the close cases cover. The mutant check on the patched RTL kept the
known survivors 23 and 25. An earlier run of it, on a bench that differed
only in a message, took mutant 25 as equivalent and drew another, so the
message of commit 3647a90, which says that mutant 25 is now caught, is
wrong.

8 On the release 1.3 layout
---------------------------

Release 1.3 rebuilds ECO 1 on a release layout with spare cells and a
changed clock-tree stage. The released RTL and the synthesis settings are
unchanged, and the synthesized netlist of the release flow came out byte
for byte as in release 1.2, so the names in the ``[frozen]`` exceptions
(``_22146_``, an sg13g2_a21oi_1, ``_22147_``, an sg13g2_nor2_1, and the
register ``u_classifier.aborted``) name the same cells as before. The ECO
step carries the routed block's spares into its netlist, so that the
layout tool keeps them. In the first clean run of release 1.3 (commit
51519cc) it removed exactly those three cells, added one tie cell and
rerouted 10 nets, within the budget of 4, 6, 0, 0 and 20, and the ECO 1
configuration passed every check but record, whose rows were those of
release 1.2 (Metal-only ECO 2, section 5).
