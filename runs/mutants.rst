Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and runs the twelve testbench runs on each. A mutant is
caught when a run fails or hangs. The draw of the default seed left four
survivors. Two were reachable and now have a check of their own. The other
two cannot change any pin under any input and are recorded here as known
weaknesses of the check, since its proof gave up on both.

1 Survivors and their answers
-----------------------------

The four survivors and what became of each are listed below.

====================================  =============================  ====================================
Mutant                                Pin effect                     Answer
====================================  =============================  ====================================
cfg_settle.sv:25, ``done`` stuck at   The core side neither follows  reset_cfg run: two transfers cut by
1 in ``u_core_side.u_settle``         nor waits after a release,     a cfg reset, at both request
                                      and captures a bundle whose    parities (section 2)
                                      transfer a cfg reset has cut
cfg_counters.sv:100, ``frames[6]``    FRAMES reads 64 low once 64    registers run: 64 more short frames
stuck at 0                            frames have completed          and a snapshot (section 2)
pixel_in.sv:169, constant of          none                           known weakness (section 3.1)
``flush_first = 1'b1`` inverted in
the logic of ``flush_more``
line_buffer.sv:360, ``pair_select``   none                           known weakness (section 3.2)
bit 0 stuck at 0 in the ``2'd2``
case item
====================================  =============================  ====================================

2 New checks
------------

The registers run now ends with 64 more frames of 64 x 32 pixels at the
least blanking (5P), which carries FRAMES from 4 to 68, and a snapshot that
compares every counter with the model. A stuck bit 6 reads 4 instead of 68.

The reset_cfg run now ends with two configuration writes that a cfg reset
cuts 2 ns after the ``clk_cfg`` edge following the write's acknowledge. That
is the earliest edge at which the held bundle can take the new value. In
2 ns no ``clk_core`` edge can pass the request through both synchronizer
flops, and the core captures nothing while it sees the cfg reset
(Wiarton-LOGO interface specification, section 4.2), so the core must keep
its pending settings. The cfg reset returns the request to its reset value,
and one transfer lies between the two cuts, so one cut meets a request that
toggled from 1 to 0. The reset cannot undo that toggle, and a core without
its follow window takes the bundle. The kept settings (default threshold,
CONF_DEC 63) clear every block of two weak-edge frames, while the cut
threshold of 100 would keep the stroke blocks above CAND_LEVEL, so the mask
of the second frame shows the difference.

Each check was seen to fail on its mutant, planted by hand in a scratch copy
of the RTL and built with the bench as the sign-off command builds it. The
first lines of the failing runs are given below.

.. code-block:: text

   frames[6] stuck at 0, test=registers:
   BENCH FAIL [registers] clock 128918: registers final: FRAMES read behind the snapshot 4, expected 68
   BENCH FAIL [registers] clock 128944: registers final: register 00000010 reads 00000004, expected 00000044

   done stuck at 1 in the core side's windows, test=reset_cfg:
   BENCH FAIL [reset_cfg] clock 36818: mask pair 0 of row 0 of frame 7: class 1111 sof 1 eol 0, expected 0000 1 0
   BENCH FAIL [reset_cfg] clock 36819: mask pair 1 of row 0 of frame 7: class 1111 sof 0 eol 0, expected 0000 0 0

Every run passes on the real RTL. The twelve runs now take 7 to 9 s together
in Verilator (9.1 s in the sign-off command's bench check, which ran beside
the mutant check), against the specification's 40 s. The registers run went
from 0.2 s to 0.9 s and the reset_cfg run stayed near 0.3 s.

3 Known weaknesses
------------------

The check's proof stopped at its frame limit on both mutants below, with
the same lines for each:

.. code-block:: text

   No output failed in 7 frames.  Time =     0.02 sec
   Reached limit on the number of timeframes (8).

The induction would need an invariant that the proof does not find, which is
given below for each. Both mutants were also planted by hand, and all twelve
runs pass on each, as the arguments predict.

3.1 Flush line start in pixel_in
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant raises ``flush_more`` in the clock at which flush lines 2 to 4
start, together with ``flush_first``. Every reader of ``flush_more`` is
listed below with its value in that clock.

==============================  ==============================================
Reader                          Value under the mutant
==============================  ==============================================
``px_valid``, ``px_flush``      already set by ``flush_first``
``px_col``                      cleared, because a line start takes priority
``flush_on``                    set, because ``flush_first`` takes priority
``px_last`` (``flush_last``)    set only when ``px_col`` equals
                                ``width_pairs - 2``
==============================  ==============================================

A flush line is W/2 pairs long and ends at ``px_col = width_pairs - 1``. The
next flush line starts one line period P later, and P is at least W/2 + 16
clocks for any input, because row 1 is taken only after 16 idle clocks
behind row 0. The clock at which a flush line starts therefore always finds
``px_col = width_pairs - 1``, and ``px_last`` stays low. A ``pix_sof`` or a
line in the flush lines leaves the FLUSH state before this branch is
reached. No register of pixel_in changes, so no pin does.

3.2 Pair select of the line buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant makes the ``2'd2`` item of the macro pair select also match
``pair_select = 3``. ``pair_select`` is reset to 0, cleared in CAPTURE_FIRST
and otherwise steps 0, 1, 2, 0 on every shift, so it never holds 3 after a
core reset, whatever the inputs. The register is clocked without a gate, so
scan_en does not reach it in the RTL.

4 Result
--------

The mutant check was run once more on the new testbench with the default
seed. Its counts before and after are given below.

=====================  ==============  ==============  =====
Draw                   Caught before   Caught after    Bar
=====================  ==============  ==============  =====
All modules            26 of 30        28 of 30        26
Control logic          20 of 20        20 of 20        14
=====================  ==============  ==============  =====

The cfg_settle mutant is now caught by the reset_cfg run and the counter
mutant by the registers run. The report ends as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 296 s
   note: survivor 23 (all): rtl/pixel_in.sv:169: bit 0 of a constant inverted in 'flush_first = 1'b1;', in the logic of u_pixel_in.flush_more
   note: survivor 25 (all): rtl/line_buffer.sv:360: u_line_buffer.pair_select[0] stuck at 0 in '2'd2: macro_pair[macro] = capture[macro][59:40];', in the logic of u_line_buffer.macro_pair (Yosys's $eq, pin A, bit 0 of 2)

The two survivors are those of section 3. Another seed draws other mutants
and was not run. Coverage and the gate-level runs were not repeated on the
new testbench.
