Through-bus stage clocks
========================

At global route of the release run (Release 1.0) the stage A flops of the
through bus were clocked 2.078 to 2.432 ns, against a clk_core register
mean of 2.108 ns, and sign-off put u_through_bus.stage_a[33] 318 ps after
the mean. Region A held 32,033 um2 (87.9% of its rows), with 773 cells
between the fmb_in ports and the stage flops beyond the port buffers,
nearly all of them hold repair. The candidate flow with the third refit of
the RC table (RC fit and wire-capacitance correlation, section 10) ended
its ECO at +0.004 ns of setup against +0.775 ns, with more hold buffers at
every stage. Figures in this record are the stage figures (``make
stage-figures``) at the slow corner with the flow's table, unless named
otherwise.

1 Cause
-------

The clock path of stage_a[8] at global route of the release run ran from
the root buffer at the west edge (25, 627 um) to the trunk in the middle
column, down to a buffer in channel W2 (328, 302 um), up to one in channel
W1 (199, 824 um) and back into the corridor, so its last wires ran round
the strips. The tree builder had grouped the stage
flops with registers of the pin channels. Its leaf buffers could not stand
in region A, which held the stage's flops and hold cells, and were
legalized at its east edge (x = 390 um), from where each drove eight flops
over up to 360 um of wire.

Late stage flops need hold repair on fmb_in, whose input delay counts from
the mean clock arrival, and the hold cells fill region A, which pushes the
next tree's buffers further out. The candidate flow shows that loop. The
table alone moved Metal4 C by 2.6%, and its placement and tree came out
different. At global route its stage A flops were clocked 2.245 to
3.411 ns against a mean of 2.214 ns, 947 hold cells stood on fmb_in and
region A was 99.9% full, while stage B and every other figure stayed near
the release run's, as listed below.

=========================  ===================  ===================
Global route               Release run          Candidate flow
=========================  ===================  ===================
Worst setup                +0.464 ns            +0.196 ns
clk_core spread            0.547 ns             1.456 ns
Stage A latest after mean  0.324 ns             1.196 ns
Stage B latest after mean  0.192 ns             0.057 ns
Cells on fmb_in chains     1,061                1,235
Region A fill              87.9%                99.9%
=========================  ===================  ===================

The swing came from the stage A branch and its hold repair, not from the
table's values.

2 Fix
-----

Before the tree is built, each stage gets a buffer of its own
(sg13g2_buf_16, ``flow/stage_clock.tcl``) that drives its 288 flops. It
stands where the corridor meets the middle column, 10 um inside the middle
column (STAGE_CLOCK_INSET), beside the tree's trunk, so that the tree
balances a branch for the stage's flops alone and its wire runs straight
along the corridor. The buffer is dont_touch, which the tree builder needs
to keep a cell put in by hand. After the tree, the branch's cells that
stand within 50 um of the stage region join the region's group, leaves
first, each at the middle of what it drives (``flow/post_cts.tcl``), and
are legalized beside their flops. The port buffers of the bus stand
halfway between their pin and their flop (Global route within the router's
reach, section 2).

3 Before and after
------------------

The figures below are at global route, with the release run, flow run 3
(the fix on the release floorplan) and flow run 5 (the fix with the wider
margins, the release 1.1 flow). The cells on the chains between the bus
ports and the stage flops include the 288 port buffers of each side.

=========================  ==================  ==================  ==================
Global route               Release run         Run 3               Run 5
=========================  ==================  ==================  ==================
clk_core mean              2.108 ns            1.768 ns            1.913 ns
Stage A latency            2.078 to 2.432 ns   1.658 to 1.799 ns   1.893 to 1.956 ns
Stage A latest after mean  0.324 ns            0.031 ns            0.043 ns
Stage B latency            2.055 to 2.300 ns   1.668 to 1.813 ns   1.878 to 1.958 ns
Stage B latest after mean  0.192 ns            0.045 ns            0.045 ns
Cells on fmb_in chains     1,061               575                 653
Cells on fmb_out chains    288                 440                 294
Region A fill              87.9%               69.2%               71.8%
Region B fill              56.2%               61.0%               57.8%
=========================  ==================  ==================  ==================

After the tree of run 5 the stage flops lie within 25 ps of the mean, and
fmb_in has one delay cell a bit, which the hold margin of 0.1 ns and the
hold uncertainty of 50 ps ask for on a port path that counts from the mean.

A refit now moves the routed slack by little. Run 4 and run 5 differ only
in the table (iterations 5 and 6), whose refit moved Metal4 C by 3.7%,
more than the tolerance. The routed setup slack of the flow's extraction
went from +0.870 to +0.830 ns, and the cells on the fmb_in chains from 632
to 653 at global route.

4 Not checked
-------------

The stage buffer's cell and inset were chosen once and not varied. The
sign-off figures of the stage flops are in the release record (Release
1.1). Hold repair on fmb_in was not given a smaller margin, which would
take out the last delay cell of each bit.
