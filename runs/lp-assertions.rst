Low-power clock-gate checks
===========================

The low-power RTL (``eco/lp.patch`` on ECO 2's copy, built by ``make
lp-source``) adds 18 clock gates and narrows two enables, with 19
assertion statements, each of which fails when a register would change
while its gate is shut. The statement of the bin sums of block_stats
covers eight bins. This record shows each assertion failing on a
broken enable, and adds a further bench for the control mutant that the
locked testbench leaves alive on this RTL.

1 Assertions against broken enables
-----------------------------------

Every assertion has a deliberate test bug of its own in ``tests/faults``. A
patch removes one term of the gate's enable, or narrows it, on a copy of
the low-power sources, and names the testbench run that meets the missing
term and the message of the one assertion that must fail. ``make
assertion-faults`` simulates each patched copy with the run it names, and
passes only where the run fails and the failed assertions, counted by
message, are exactly the named one. The clean copy must pass the same runs
with no failed assertion. The sign-off configuration lists the same patches
as faults, whose command prints the failed assertions in brackets, so that
the expected text matches only when nothing else failed.

The table below gives the results of run assertion-faults (``make
assertion-faults`` on d03937e, one thread a run). Fails counts the
assertion's failures before the run ended, and the time is the patched
run's.

=======================  ======================================  ===========  =============================================  ======  ======
Patch                    Enable after the patch                  Run          Failed assertion                               Fails   Time s
=======================  ======================================  ===========  =============================================  ======  ======
lp_gate_count_sum        ``take_gradient &``                     workload     block_stats: bin sum would change behind its   128393  4.7
                         ``gradient_column_start``                            shut clock gate
lp_gate_sad_done         ``frame_start | ~rst_n``                workload     block_stats: SAD blocks done would change      1200    6.4
                                                                              behind its shut clock gate
lp_gate_count_done       ``frame_start | (count_commit &``       bottom_edge  block_stats: count blocks done would change    64      5.6
                         ``count_op_final) | ~rst_n``                         behind its shut clock gate
lp_gate_expired          ``frame_start | ~rst_n``                workload     block_stats: expired blocks would change       24      4.5
                                                                              behind their shut clock gate
lp_gate_line             ``~rst_n``                              workload     line roles would change behind their shut      5       0.6
                                                                              clock gate
lp_gate_port             address compared without bit 0          workload     boundary_filter_classes: fetch address would   51951   7.3
                                                                              change behind its shut clock gate
lp_gate_request          ``busy | ~rst_n``                       workload     boundary_filter_classes: fetch request would   1       0.5
                                                                              change behind its shut clock gate
lp_gate_column           ``line_start | ~rst_n``                 workload     boundary_filter_classes: column would change   12600   4.1
                                                                              behind its shut clock gate
lp_gate_frames           ``~rst_n``                              workload     cfg_counters: FRAMES would change behind its   6       4.2
                                                                              shut clock gate
lp_gate_malformed        ``~rst_n``                              malformed    cfg_counters: MALFORMED would change behind    27      8.8
                                                                              its shut clock gate
lp_gate_short_blanking   ``~rst_n``                              malformed    cfg_counters: SHORT_BLANKING would change      1       10.2
                                                                              behind its shut clock gate
lp_gate_late_results     ``~rst_n``                              malformed    cfg_counters: LATE_RESULTS would change        290     9.2
                                                                              behind its shut clock gate
lp_gate_dropped_results  ``~rst_n``                              malformed    cfg_counters: DROPPED_RESULTS would change     87      8.4
                                                                              behind its shut clock gate
lp_gate_classified       ``~rst_n``                              workload     cfg_counters: CLASSIFIED would change behind   720     4.0
                                                                              its shut clock gate
lp_gate_block            ``take_open | ~rst_n``                  workload     classifier: block position would change        720     3.9
                                                                              behind its shut clock gate
lp_gate_row              ``start_frame | take_first | ~rst_n``   workload     pixel_in: row would change behind its shut     24      6.3
                                                                              clock gate
lp_gate_blank            ``(take_pair & pix_eol) | ~rst_n``      workload     pixel_in: blanking count would change behind   2100    0.4
                                                                              its shut clock gate
lp_gate_sweep            ``~rst_n``                              workload     state_store: sweep would move behind its shut  2101    0.5
                                                                              clock gate
lp_gate_window_row       ``px_valid & px_first & ~px_flush``     workload     window: row would change behind its shut       3840    6.9
                                                                              clock gate
=======================  ======================================  ===========  =============================================  ======  ======

The clean copy passed bottom_edge in 1.4 s, malformed in 8.4 s and
workload in 4.5 s. The whole target took 111 s. The sign-off faults check
(run lp-faults, ``signoff run signoff/wiarton_logo_lp.toml -j 4 --only
faults`` on cc3cc2e) passed 19 of 19 in 36 s, each item reading ``the
command exited with 1 and printed 'failed assertions: [...]'`` with the
message of the table.

The count blocks done gate keeps its commit term and loses only the last
row term, because removing the whole commit term also trips the older
check ``block row expired before its counts were complete`` a little later.
The narrowed enable passes workload and malformed and fails in bottom_edge
and full_height. The other runs were not tried with it.

The check itself was seen to fail twice on bad input. A copy of the
blanking patch whose header names the row assertion gave ``FAIL
wrong_name, run workload: failed assertions: [pixel_in: blanking count
would change behind its shut clock gate]``. The narrowed count blocks done
patch run with workload gave ``FAIL no_fire, run workload: failed
assertions: [], 0 failures``. Both ended with exit status 1.

2 Further bench for the surviving control mutant
------------------------------------------------

The sign-off mutant check on the low-power configuration left control
mutant 102 alive (run lp-cm-before, ``--only coverage,mutants`` on the
configuration of ddd4f2f): ``bit 9
of the value after 'sad_blocks_done <= '0;' stuck at 1``. Its netlist ORs
bit 9 into the D input of sad_blocks_done at every gated clock, so the
count starts a frame at 512 and climbs through the 4,096 values with bit 9
set. It wraps from 8,191 to 512 when the true count reaches 4,096, and the
classifier then finds every block from the one it is on not ready, until
the SAD count climbs past it again or the flush sets it to all blocks. The
locked testbench never has more than 4,096 blocks in a frame, so no run
sees the wrap.

The further bench ``tests/lp_large_frame_tb.sv`` (top lp_large_frame_tb,
listed under ``[[extra_bench]]``) drives one frame of 1920 x 640 pixels,
4,800 blocks, at the shortest legal line period (976 clocks). It offers
every block's result as soon as the previous one is taken, and reads
LATE_RESULTS, DROPPED_RESULTS and CLASSIFIED through a snapshot after the
flush. A block row k expires at input row 16k + 32 (Wiarton-LOGO block
specification, section 3.3), which turns the stall into late results,
since block rows 34 to 37 expire before the frame ends. The mutant was
also applied by hand to a copy of the sources
(``tests/mutants/lp_sad_done_bit9.patch``) and run with the simulator
beside the unchanged sources (run lp-large-frame-mutant, through
``tools/faults.mk``), with the results below.

=====================  ============  ===============  ==========  ======
Sources                LATE_RESULTS  DROPPED_RESULTS  CLASSIFIED  Time s
=====================  ============  ===============  ==========  ======
low-power RTL          0             0                4800        22.2
with the mutant        480           0                4320        20.6
=====================  ============  ===============  ==========  ======

The mutant's run ends with::

    BENCH FAIL [large_frame] clock 636251: LATE_RESULTS reads 480, expected 0
    BENCH FAIL [large_frame] clock 636277: CLASSIFIED reads 4320, expected 4800
    BENCH FAIL 2 errors

The sign-off run with the further bench (run lp-cm-after, on the
configuration of 7b221bc) catches mutant 102 in ``lp_large_frame_tb.test=
large_frame`` with the same two lines. The bench takes 3.7 s in the mutant
build and 6.0 s in the coverage build, against 8.5 s for the twelve runs of
the locked testbench.

The checks before and after the further bench are compared below. Both
runs used ``-j 4``. A run of the assertion faults shared the machine with
lp-cm-before for two minutes, so part of the difference in time is noise.

=====================================  ===================  ===================
Figure                                 lp-cm-before         lp-cm-after
=====================================  ===================  ===================
Lines covered                          99.7% (1243 / 1247)  99.7% (1243 / 1247)
Branches covered                       94.5% (513 / 543)    94.5% (513 / 543)
Mutants, all                           28 of 30             28 of 30
Mutants, control                       19 of 20             20 of 20
Coverage check time                    395 s                399 s
Mutant check time                      614 s                658 s
=====================================  ===================  ===================

A further bench counts for coverage and mutants but not at a release, so
the release bars still see 19 of 20 control mutants from the locked
testbench alone. The two mutants left over all modules are those of every
earlier release (pixel_in.sv line 169 and line_buffer.sv line 367, the
Mutant survivors record, section 3).

3 Branches left uncovered
-------------------------

The further bench reaches no branch that the locked testbench misses. The
30 branches of ``coverage/uncovered.txt`` fall into the groups below. The
24 branches of the first two rows come from ``eco/lp.patch``. A gated
register's update arm is written as the gate's own enable, so the arm that
updates nothing, or the zero that feeds a held D pin, is reached only when
a gate opens for another reason. With scan_en low, which every run holds,
a gate opens only for its own condition, a frame start that the code
handles first, or a reset, where the reset arm is taken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Branches
     - Reason
   * - block_stats.sv 219 (cond_else), 536, 558, 583 (else); boundary_filter.sv
       119; boundary_filter_classes.sv 110, 278; boundary_filter_horizontal.sv
       142, 144, 201, 202 (cond_else); boundary_filter_vertical.sv 78
       (cond_else); cfg_counters.sv 129, 149, 169, 189, 209, 229; line_buffer.sv
       93, 97 (cond_else); pixel_in.sv 291, 308; state_store.sv 60 (else where
       not marked)
     - gated update arm, reached only with scan_en high
   * - classifier.sv 197 (else)
     - gated block position, whose gate opens for take_open or advance,
       neither of which is true in a frame start's clock
   * - boundary_filter_classes.sv 102 (elsif; lines 102 and 103)
     - reachable: a frame abort while a class fetch is in progress
       (fetch_begin or busy), which no run has
   * - pixel_in.sv 129 (if; lines 129 and 130)
     - reachable: pix_sof and pix_eol on one pair, which no run sends
   * - classifier.sv 205 (else)
     - reachable only with 8,191 results in one frame, above the 8,160 blocks
       of the largest frame
   * - classifier.sv 254, 265 (else)
     - reachable: a state access refused because the boundary filter fetches
       from the same bank in that clock, a clash that no run has
   * - reset_sync.sv 25 (cond_then)
     - test_mode, held low in every run

The last four rows do not depend on the clock gates. The frame abort during
a class fetch is the one branch that the gates made harder to reach and
that a run could still reach.

4 Time in sign-off and CI
-------------------------

The sign-off bench check runs the testbench of the design alone, so the
further bench adds nothing to CI, which judges the low-power configuration
with ``--only lock,design,bench`` (16 of 16 items passed in 208 s with the
further bench listed, against 194 s without it, all of it the same
Verilator build and twelve runs). A full sign-off of this configuration
gains the faults check (36 s, not applicable before) and about 48 s in
the coverage and mutant checks, about 1.5 minutes in all.

The faults check was timed with a build folder that held only the
low-power sources. In a full sign-off each fault copies the project and its
build folder, and that copy was not timed with the layouts in place.
