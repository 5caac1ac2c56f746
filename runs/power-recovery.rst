Power recovery
==============

The chip takes the ECO 2 layout, which draws 53.15 mW on the workload at the
typical corner by sign-off's power check. Release 1.5 makes a layout of the
same function for the chip's next mask set with a budget of 47.8 mW (Block
specification, section 5.5). This record holds the analysis of the ECO 2
layout, the candidate savings and the runs that judged them.

Every power figure is sign-off's: the locked testbench's workload run at
8.4175 ns, simulated on the final netlist, with the typical corner and the
extracted parasitics (``signoff run ... --only power``). The tables are
written by ``scripts/power_breakdown.py`` (``make power-breakdown
POWER_SIGNOFF=<sign-off run>``) from the run's per-instance power, its flat
netlist and its pin activity. A cell is counted in the unit of its name, or
else in the unit of the first named cells that it drives through unnamed
logic; clock buffers are counted apart. Flow estimates are made with ``make
power-estimate`` (section 6). The analysis runs were made on the ECO 2
layout rebuilt from commit 3c300f3, whose DEF is that of release 1.4.

1 Power by class and unit
-------------------------

The ECO 2 layout's power is listed below by class, in mW.

========================  =====  ======  =====
Class                     Cells  mW      %
========================  =====  ======  =====
SRAM                      8      19.850  37.3
Flops                     4925   16.950  31.9
Clock buffers             973    6.366   12.0
Clock gates               60     0.172   0.3
Repair, through bus       489    3.365   6.3
Repair, SRAM pins         21     0.013   0.0
Repair, scan data         91     0.226   0.4
Repair, other nets        4762   2.797   5.3
Hold and delay            1062   0.544   1.0
Other logic               9245   1.821   3.4
Input and output buffers  758    1.044   2.0
Total                     56592  53.150  100
========================  =====  ======  =====

The same power is listed below by unit, in mW. Clock buffers are a unit of
their own, and cells that reach only ports are counted under ports.

===============  ======  ======  ======  ======  ======  ======  ======  ======
Unit             SRAM    Flops   Repair  Hold    Logic   I/O     Other   Total
===============  ======  ======  ======  ======  ======  ======  ======  ======
pixel_in                 0.66    0.19    0.04    0.02    0.03    0.01    0.96
line_buffer      16.16   1.20    0.24    0.01    0.03    0.02    0.04    17.71
window                   2.53    1.46            0.31            0.01    4.33
gradient                 1.98    0.17    0.01    0.51            0.02    2.69
block_stats      3.36    0.98    0.16    0.01    0.15            0.03    4.70
classifier               0.45    0.04    0.03    0.04    0.04    0.01    0.62
state_store      0.33    0.08                                            0.42
boundary_filter          2.20    0.22    0.05    0.58            0.03    3.09
cfg_cdc                  1.21            0.01                    0.01    1.23
through_bus              5.64    3.47    0.28            0.95            10.35
clock tree                                                       6.37    6.37
ports                            0.41    0.10    0.16                    0.67
===============  ======  ======  ======  ======  ======  ======  ======  ======

Three figures stand out. The SRAMs take 37%, of which the five line
memories take 16.2 mW. The through bus takes 10.35 mW, almost all of it in
the switching of its 288 wires across the block and in its 576 flops, all
of which change at random every other clock on the workload. A flop costs
about 43 fJ every clock that reaches it, whether or not it changes: a
least-squares fit over the 4,925 flops gives 4.8 uW per clock per clock,
4.8 uW per D toggle per clock and 2.3 uW per scan data (SCD) toggle per
clock (R-squared 0.996). Clocks, D and SCD toggles therefore cost about
10.1, 3.6 and 1.5 mW of the flops' 16.95 mW.

2 Activity and gating
---------------------

The workload changes a register group's value in the share of clocks listed
below, averaged over its bits (for an ungated group this is the share of
clocks in which D differs from Q; for a gated group only the clocks that its
gate passes count). The largest groups are listed, with the clocks that
reach them and their power.

=================================  =====  ======  =======  =====  =====
Group                              Flops  Clocks  Changes  mW     Gated
=================================  =====  ======  =======  =====  =====
u_through_bus.stage_a              288    1.000   0.500    3.008  no
u_through_bus.stage_b              288    1.000   0.500    2.633  no
u_window.row_1                     80     0.911   0.434    0.662  yes
u_window.row_2                     80     0.911   0.434    0.650  yes
u_window.row_4                     70     0.911   0.434    0.617  yes
u_gradient.column                  46     0.859   0.387    0.379  yes
u_boundary_filter.timing           70     1.000   0.072    0.375  no
u_block_stats.count_sum            40     0.859   0.064    0.181  yes
u_line_buffer.capture_0 to _4      300    0.308   0.124    0.855  yes
u_cfg_cdc.u_counters, six counts   192    1.000   0.000    0.974  no
u_block_stats, three counts        39     1.000   0.001    0.180  no
u_classifier.block_index           13     1.000   0.001    0.060  no
u_pixel_in.px_row                  11     1.000   0.001    0.048  no
u_window.win_row                   11     0.895   0.001    0.043  yes
=================================  =====  ======  =======  =====  =====

The released RTL has 60 clock gates over 3,632 of its 4,926 flops. They
cover the pixel pipeline (window, gradient, boundary filter, block
statistics), which passes 0.86 to 0.91 of the clocks, the line memories'
capture registers (0.31), the classifier, the state store and the
configuration, which pass under 0.01. Ungated are the through bus (576),
the port registers of the pixel input, the synchronizers and 718 other
flops, among them the six 32-bit event counters of the configuration
crossing, the boundary filter's stage timing and the frame position
counters, which change in under 1% of clocks. The blanking between lines
and frames is 14% of the workload's clocks (pix_valid is high 0.859 of the
time), and the pixel pipeline's gates already stop in it.

3 SRAM accesses
---------------

The duty of each macro's select and write enable on the workload is listed
below, with its power.

=============================  =====  =====  =====
Macro                          A_MEN  A_WEN  mW
=============================  =====  =====  =====
u_block_stats.u_ram            0.429  0.215  3.361
u_line_buffer.u_ram_0          0.368  0.060  3.246
u_line_buffer.u_ram_1 to _4    0.365  0.057  3.228
u_state_store.u_ram_0          0.015  0.012  0.169
u_state_store.u_ram_1          0.014  0.012  0.162
=============================  =====  =====  =====

A line memory is read once for each stored word of each line and written
once for each word of the incoming line: on the workload's 54 words a line
and 100 lines a frame (96 with pixels and four flush lines) in 17,880
clocks that is 0.302 reads and 0.058 writes a clock, against 0.308 and
0.057 measured. The block statistics macro is read and written twice for
each block of each line (0.215 each), the least for a per-line
accumulation in two words a block. The state macros are accessed once per
block result and fetch. No macro is selected in a clock whose access the
function does not need. Each access costs 69 pJ (read) to 80 pJ (write) at
the typical corner; an unselected clock costs 0.35 pJ with A_REN high.

4 Candidates
------------

The ideas that the analysis was asked to confirm or reject are listed
below with the estimate that the analysis gave and the cost.

=======================  ==========  =====================================  =======================================
Candidate                Estimate    Cost and risk                          Outcome
=======================  ==========  =====================================  =======================================
(a) Clock gates on       1.4 to 2.7  one gate for every group, an           taken: 18 gates over 337 flops, one
ungated groups that      mW          assertion each, an equivalence proof   enable narrowed (51 flops); the line
change rarely                        with gates read as enables             memories' address counters were left
                                                                            out, since their gates cost the SRAM
                                                                            inputs 0.3 ns at the tree stage
(a) Blanking between     under 0.1   none                                   rejected: the pipeline's gates already
lines and frames         mW                                                 stop in the blanking, and the port
                                                                            registers' 40 flops gain 0.03 mW
(a) Data held at gated   0.3 mW      an AND in front of 230 flops           taken (six groups)
flops whose D moves
(b) Clock tree: leaves   1.0 to 1.5  longer latency, more skew, hold        taken: sg13g2_buf_2 and sg13g2_buf_4
of sg13g2_buf_4, no      mW          cells; a slower clock edge             leaves at a slew aim of 0.25 ns
sg13g2_buf_16
(b) Clock gates placed   not         the tree builder balances each         not tried
with their flops, or     estimated   gate's branch; copies cost an
copied                               always-running clock pin each
(c) Through-bus wires    1.2 mW      576 tracks in a corridor of about      rejected at global route: the router
at double spacing                    500 on Metal3 and Metal5               dropped the rule on 1,158 nets
(c) Through-bus          0.3 mW      the wires switch the same              tried (run 9): the wires came out no
repeaters by plan                    capacitance, whatever drives them      shorter, and the flops drove more
(c) Stage A clocked      0.3 to 0.5  port skew, within its 0.5 ns limit     taken: 0.2 to 0.4 ns
early, so that the bus   mW
inputs need no hold
delay
(d) Power recovery       0.5 mW      setup slack                            taken; it moved under 0.1 mW
(d) Smaller placement    0.3 mW      setup slack at sign-off                tried (run 8), within the spread
and tree margins
(d) Scan data gated      1.5 mW      an AND in front of each flop's scan    taken for 4,323 flops; the through
with scan_en                         data, 4% more cells                    bus's 576 congested global route
(e) SRAM selects and     0.25 mW     the macro pins change, so no           rejected: the equivalence proof
A_REN low when not                   equivalence proof at the pins          compares the macros at their pins
selected
=======================  ==========  =====================================  =======================================

5 Runs
------

Each idea was judged at the tree stage and then on the routed layout with
sign-off's power and timing checks (``--only power,slack``, with clocks and
electrical from run 6 on). The runs are listed below in order; each keeps
what the run before it had unless it says otherwise. Estimates are ``make
power-estimate`` at the tree stage where one was made.

==================================================  ========  =========  ========  ========
Run                                                 Power,    Estimate   Setup,    Hold,
                                                    mW        at tree    ns        ns
==================================================  ========  =========  ========  ========
ECO 2 layout (release 1.4)                          53.150    54.548     +0.766    +0.036
1. Tree: sg13g2_buf_4 leaves at 0.15 ns, no         52.640    not made   +0.958    +0.033
sg13g2_buf_16, SRAMs 0.20 ns early, power
recovery, spare flops as sinks; ECO 2's RTL
2. RTL clock gates (eco/lp.patch)                   50.642    52.423     +1.015    +0.089
3. Scan data gates, spare flops tied                49.400    51.529     +0.989    +0.082
4. Stage A clocked 0.49 ns early                    48.554    not made   +0.973    +0.051
5. Data held at gated flops, leaves of              47.951    not made   +0.832    +0.059
sg13g2_buf_2 or _4, stage A 0.70 ns early
6. Stage A lead held to 0.20 to 0.40 ns, leaf       47.779    not made   +1.018    +0.089
slew aim 0.25 ns, ECO stage; 51 spare groups
7. 52 spare groups (the release layout)             48.781    not made   +0.770    +0.053
8. Placement and tree margins 0.5 and 0.4 ns,       48.471    not made   +0.980    +0.087
leaf slew aim 0.30 ns
9. Run 7 with planned bus repeaters                 48.644    not made   +0.967    +0.090
==================================================  ========  =========  ========  ========

Run 5 broke the port skew limit at stage A, whose lead was not bounded
then, and run 6 left a bus wire over its slew and capacitance limits before
the ECO stage was added. Run 6 kept 51 spare groups, one fewer than the
release layout, so run 7 adds the groups back; the one further group moved
the placement, and with it the through bus's repeaters (+0.80 mW) and the
tree (+0.34 mW). Run 8 took the clock slew at the typical corner to 141 ps
of its 150 ps limit, and its 0.3 mW against run 7 lies within that spread,
so it was not kept. Run 9 replaced each bit's repaired chain between the
stages by two sg13g2_buf_2 on the line between its flops
(``flow/bus_repeaters.tcl``, not kept): the stage A flops then drove
31.6 pF of wire where the repairs' buffers had, and the bus's wires came to
98.0 pF against 96.8 pF in run 7. The release run's layout is run 7's.

Three further runs were stopped before routing: the through bus at double
spacing (section 4), and scan data gates on the through bus, which left
1,268 gcell edges over their capacity and 84 with more wires than free
tracks beside stage A's region (near x = 43 um, y = 490 to 605 um), and,
gated at stage B alone, 478 edges and 32 beside stage B's region. Earlier,
gates on the line memories' address counters stopped the tree stage on
its SRAM input margin, and the release's class margins of 1.5 and 1.6 ns
stopped it on runs whose SRAM inputs and reset paths kept 1.0 to 1.5 ns;
the grade's margins were taken for the later runs (Physical plan, section
12.4).

The budget of 47.8 mW stays open. The SRAMs' 19.85 mW and the through
bus's 10.5 mW are fixed by the function and the outline, and the rest of
the block is within 1 mW of it, with a spread of about 1 mW between
placements of the same settings.

6 Flow estimate
---------------

``make activity`` simulates the workload on the RTL and writes its activity
as ``set_power_activity`` on every input port, register output, clock gate
and SRAM pin of the layout; ``make power-estimate`` reads a stage's
database at the typical corner with the flow's RC and the activity, and
lets the tool propagate the rest. On the ECO 2 layout with the flow's own
extraction it gave 55.67 mW against sign-off's 53.15 (+4.7%), by class:

========================  ========  ========  =======
Class                     Sign-off  Estimate  Diff.
========================  ========  ========  =======
SRAM                      19.850    19.851    +0.001
Flops                     16.950    13.941    -3.009
Clock buffers             6.366     6.451     +0.085
Repair, through bus       3.365     3.401     +0.036
Repair, other nets        2.797     5.040     +2.243
Hold and delay            0.544     0.791     +0.247
Other logic               1.821     4.739     +2.918
Input and output buffers  1.044     1.054     +0.010
Total                     53.150    55.672    +2.522
========================  ========  ========  =======

The SRAM, clock, through-bus and port figures agree within 0.1 mW. The
logic is propagated, not simulated, and the propagation counts about 2.7
times the toggles of sign-off's simulation at logic outputs; the flops'
internal power is computed lower by the layout tool than by sign-off (7.2
against 10.1 uW on one flop with the same activity). The estimate is
therefore used for differences between runs of one stage, not for the
budget. At placement it lacks the tree (47.55 mW on the release flow).

7 Release run
-------------

``make signoff THREADS=8`` from a clean checkout of commit 81f8bfd with an
empty build folder built the low-power layout equal byte for byte to run 7
and judged it SIGNOFF OPEN, with 29 checks passed and the goals check open
on the power goal alone (48.781 mW against 47.8 mW). Every other limit
held: setup +0.770 ns, hold +0.053 ns, port skew 0.338 ns, clock slew
0.123 ns, IR 0.97 mV (0.081%), DRC 0 and LVS clean. Its own checks, its
equivalence with its RTL and the proof of its RTL against ECO 2's passed,
and ``make handoff-lp`` built and checked its views. Not run: the kit's
stricter antenna deck, metal fill, an RC refit on this layout (it uses the
release's table), other mutant seeds, and a CI run alone.
