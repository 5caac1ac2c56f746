Release 1.9 layout pass
=======================

Two layout figures of release 1.8 were worse than those given for them
before: the wire-capacitance records of the release layout and the
low-power layout's power. This pass changes the placement estimate and
the low-power tree's stage A lead, rebuilds every layout, and signs each
off with its own configuration. The RTL, the testbench and the model are
unchanged.

1 Placement estimate by direction
---------------------------------

The placement estimate priced every signal wire at one C/um, fitted to the
Steiner length of every matched net. On the release layout of release 1.8
the extraction costs more per micron along x than along y. The horizontal
layers carry the bus and the channels' long runs, where the wires lie
close together, and Metal3 and Metal5 have more C per micron than Metal2
and Metal4 in the table itself. A single value therefore priced horizontal
wires low and vertical wires high. Nets under 10 um pulled the single value
down further, since their capacitance is mostly pin access and vias, and
their median error is 26% with any value per length.

``scripts/rc_fit.py`` now fits one C/um for each direction of the Steiner
tree (``set_wire_rc -h_capacitance -v_capacitance``), by the same least
mean absolute log ratio, on the nets of 10 um or more. The fits compared on
the release layout of release 1.8, with the records' own nets, are listed
below.

=============================================  ============  ============  ==================
Placement value (fF/um)                        Median        Long nets     Values
                                                             within 25%
=============================================  ============  ============  ==================
One value, every net (release 1.8)             17.9%         83.7%         0.1911
Two directions, every net                      15.2%         83.0%         0.2198, 0.1535
Two directions, nets of 10 um or more          15.6%         86.3%         0.2064, 0.1593
=============================================  ============  ============  ==================

With every net in the fit, the short nets take the vertical value down and
the long horizontal nets up, and the share falls. The table refitted with
the third rule on that layout (``make rc-table``) also moves Metal4 C by
1.5% and the other layers by less, as rc-settle had measured. It changes
every layout, since the placement estimate steers placement repair. The
release layout built with it gives the records below, and its own refit
moves no value by more than 1.4% (Metal4 C), so rc-settle passes.

==================================  ==================  ==================
Record of the release layout        Release 1.8         This pass
==================================  ==================  ==================
Placement, flow and table           17.9%, 83.7%        15.4%, 87.3%
                                    of 3,313            of 3,459
Global route, table                 11.7%, 77.8%        11.8%, 77.8%
                                    of 4,696            of 4,802
RC table refit, largest change      1.5% (Metal4 C)     1.4% (Metal4 C)
==================================  ==================  ==================

Both placement figures are now better than those given for the release 1.6
layout (17.4% and 83.7%). The global-route record is not. Its median
moved from 11.72% to 11.79% and its share stayed at 77.8%, against 11.7%
and 78.4% given before.

2 Global-route record
---------------------

The global-route estimate multiplies each layer's C by the length that the
global route puts there, priced higher where the route is crowded. Its
error on long nets is the spread of the extracted C/um with neighbour
density (0.08 to 0.25 fF/um on the same layer), and the misses are mostly
isolated wires priced as crowded (16% of long nets over +15% against 6%
under -15%). The misses are spread over the whole block, 15% to 35% of the
long nets in every 200 um square, and over every kind of net: hold chains
and reset nets miss most (68% and 72% within 15%), bus nets 78%, others
79%.

No table reaches the figures given before on this layout. A search over
the four layer values gave at best 78.2% of long nets within 15% (median
11.8%) and at best a median of 11.71% (share 77.7%). The estimates that
the layout tool offers were tried on the same routed block, with the
results listed below.

=================================================  ==================
Global-route estimate                              Median, share
=================================================  ==================
Table in force (taut routes, default crowding)     11.8%, 77.8%
Crowding factors fitted with C (attempt E)         11.9%, 77.9%
Gcell centres (set_global_route_estimate)          32.3%, 41.3%
No crowding, C refitted to the routed lengths      13.8%, 69.0%
=================================================  ==================

The record moves with the layout more than with any estimate. Built by the
same flow with the same table, the ECO 4 layout gives 11.6% and 77.6% and
the speed grade 11.5% and 78.8%. A trial of the global route's capacity
derived again from this layout's router fill (Metal3 to Metal5 reductions
of 0.20, 0.10 and 0, against 0.15, 0.05 and 0.10) gave 11.6% and 77.7%.
Its Metal5 figure came from the corridor, where the bus fills every track
by plan, so the rule does not apply as derived, and the trial was not
adopted. The global-route figures therefore stay 0.1 point (median) and
0.6 point (share) worse than those given before, and the row in
``signoff/pending`` says so.

3 Low-power power
-----------------

The low-power layout of release 1.7, built again from commit 2f923c8, drew
48.555 mW, as given, and that of release 1.8 48.775 mW. Sign-off's power
by instance (``make power-breakdown``) puts the difference in hold delay.
At release 1.8 stage A led the block by 0.137 ns after the tree, and 288
hold cells (sg13g2_dlygate4sd3_1, 0.43 mW) stood between the fmb_in port
buffers and stage A. At release 1.7 the lead was 0.238 ns and that path had
none. The window of 0.10 to 0.30 ns, which release 1.8 had opened to find a
tap at all, therefore let the lead fall below what the bus inputs need.

With the new RC table the tree stage at first found no tap in that window
either (0.015, 0.021, 0.350 and 0.802 ns with an sg13g2_buf_8). An
sg13g2_buf_4 on the same nets leads by about half as much, and its tap at
0.175 ns gave a layout of 48.607 mW with 378 hold cells on the bus inputs.
``flow/stage_lead.tcl`` now tries both cells at five points along each net
up stage A's branch, from the cell at its stage end to its driver, and the
window starts at 0.20 ns again. The tap taken is an sg13g2_buf_8 at 0.75 of
the way from clkbuf_leaf_0_clk_core to clkbuf_1_0__f_clk_core, 0.272 ns
ahead after the tree. The runs are listed below, with sign-off's power,
timing and clock checks and the slack comparison.

==========================================  ========  =======  =======  ==========  ========  ======================
Low-power layout                            Power     Setup    Hold     Bus hold    Bus       Slack comparison
                                            (mW)      (ns)     (ns)     cells       wire pF
==========================================  ========  =======  =======  ==========  ========  ======================
Release 1.7 (2f923c8), lead 0.238 ns        48.555    +1.077   +0.076   0           100.1     +0.078 (given)
Release 1.8 (af82278), lead 0.137 ns        48.775    +0.927   +0.078   288         not read  -0.095 (given)
New table, buf_4 lead 0.175 ns              48.607    +1.088   +0.072   378         104.6     not run
New table, lead 0.272 ns (this pass)        48.145    +1.077   +0.065   72          99.2      +0.100
Same, tree slew margin 40%                  48.018    +0.543   +0.063   91          not read  -0.426 (fails)
Same, scan data gates on the bus flops      48.250    +0.938   +0.094   not read    not read  -0.174, clock report
                                                                                              fails
==========================================  ========  =======  =======  ==========  ========  ======================

Against release 1.7 the layout of this pass draws 0.41 mW less. Hold delay
takes 0.10 mW less, the other repair buffers 0.22 mW less and the logic
0.20 mW less. The through bus's repeaters and flops together take 0.19 mW
more, with a similar mix of repeaters (141, 76 and 40 bits with an
sg13g2_buf_4, _2 and _1, against 136, 101 and 47) and 99.2 pF of bus wire
against 100.1 pF. The cause of that rise was not traced.

Three other ideas were tried and not taken. Bus wires at twice and three
times the least spacing (create_ndr and assign_ndr on the 605 nets from
stage A through its repeaters to stage B) were dropped by the global
router on every bus net, since the route kept some overflow, and the
global-route stage stopped on two gcell edges short of tracks. A tree
slew margin of 40% in place of 60% took 0.13 mW off, but the SRAM inputs of
u_line_buffer.u_ram_4 lost 0.94 ns after the tree (A_WEN from +1.481 to
+0.544 ns), and the slack comparison failed. Scan data gates on the bus
flops as well (4,955 gates) moved the placement, drew 48.25 mW, and put the
state store SRAMs' clocks 1.04 ns from their captures, over the clock
report's bound of 0.9 ns.

The budget of 47.8 mW stays open, 0.35 mW away. The figure is 0.41 mW
under release 1.7's 48.56 mW and 0.63 mW under release 1.8's 48.78 mW.

4 Release run
-------------

The release run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 853215b with an empty build folder (81 min). The
four layouts' DEFs were equal byte for byte to those built in the
project's build folder, and ``make handoff``, ``make handoff-grade135``
and ``make handoff-lp`` built and checked every view in that checkout. The
verdicts and main figures are listed below against release 1.8.

================================  ==================  ==================  ==================  ==================
Figure (release 1.8, 1.9)         Release             ECO 4               Grade               Low power
================================  ==================  ==================  ==================  ==================
Verdict, checks passed            PASS 29, PASS 29    PASS 30, PASS 30    PASS 29, PASS 29    OPEN 29, OPEN 29
Setup, slow corner (ns)           +0.931, +0.895      +0.779, +0.817      +0.428, +0.416      +0.927, +1.077
Hold, fast corner (ns)            +0.085, +0.077      +0.070, +0.075      +0.070, +0.077      +0.078, +0.065
Shift setup, slow (ns)            +5.895, +5.736      +6.113, +5.972      +4.750, +4.329      +5.862, +5.984
Shift hold, other clock (ns)      +0.256, +0.172      +0.190, +0.249      +0.139, +0.111      +0.166, +0.242
Placed cells                      30,044, 29,693      30,143, 30,185      29,176, 29,352      34,893, 34,652
Power (mW)                        53.09, 53.10        53.23, 52.80        60.78, 61.25        48.78, 48.15
IR drop, worse rail (mV)          1.11, 0.95          1.02, 1.41          1.28, 1.65          1.10, 1.07
Latest clk_core register (ns)     1.943, 1.923        1.910, 1.966        1.922, 1.887        2.441, 2.442
Slack comparison (ns)             +0.087, +0.061      -0.008, -0.010      +0.041, +0.004      -0.095, +0.100
Mutants, control mutants          29/30, 28/30;       28/30, 28/30;       28/30, 28/30;       28/30, 29/30;
                                  20/20, 20/20        20/20, 20/20        20/20, 20/20        20/20, 20/20
================================  ==================  ==================  ==================  ==================

Every own check passed but rc-correlation, which stays in
``signoff/pending`` with the global-route figures above. The RC table's
refit moved no value by more than 1.4% (rc-settle), the floorplan checks
of the ECO 4, grade and low-power layouts passed, and the grade's spare
flops are each a sink of a leaf with their data held. The four
equivalence proofs were EQUIVALENT. The low-power layout is open on its
power goal alone. ``.ci/run`` with an empty HOME passed alone on commit 853215b in
1,017 s.

5 Not done and weaknesses
-------------------------

- The global-route record stays worse than the figures given before
  (11.8% against 11.7%, 77.8% against 78.4%), and no estimate or table was
  found that changes that on this layout.
- The low-power power goal of 47.8 mW stays open, 0.35 mW away, and the
  rise of the through bus's share against release 1.7 (0.19 mW) was not
  traced.
- The low-power stage A lead rests on a tap that the placement decides. A
  placement with no tap between 0.20 and 0.30 ns stops the tree stage, as
  the first run of this pass did at 0.10 to 0.30 ns with one lead cell.
  72 of the 288 bus inputs still carry a hold cell at a lead of 0.272 ns.
- The speed grade's shift hold into the other clock fell from +0.139 to
  +0.111 ns and its IR drop rose from 1.28 to 1.65 mV, both within their
  limits; their causes were not traced.
- The kit's stricter antenna deck and metal fill were not run.
