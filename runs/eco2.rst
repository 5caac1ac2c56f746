Metal-only ECO 2
================

ECO 2 changes the register port so that software can tell the metal
revisions apart and see writes that had no effect. ID (0x00) reads
0x574C4732, and STATUS bit 5, write_ignored, is set by an acknowledged
write to an address that holds no writable register and cleared by a cfg
reset and by an acknowledged read of STATUS, which returns the value from
before the clear (interface specification, sections 2.4 and 3.1). The
change is made in metal alone on the routed block of ECO 1, from the spare
cells that release 1.3 places with the release layout. The released RTL
and the scripts that build its routed block are unchanged, and the RTL and
testbench change is ``eco/eco2.patch``, applied after ``eco/eco1.patch``.

1 Test
------

The cases were written first and run on the RTL of ECO 1. They sit in
three of the twelve runs, since the sign-off bench check takes twelve runs
at most, and every STATUS read of the bench is checked against the bench's
own copy of write_ignored. The model (``model/logo_model.sv``) holds the
register map, so it takes the new ID and bit as well.

========== =================================================================
Run        Cases
========== =================================================================
registers  ID reads 0x574C4732; an ignored write to 0x00, 0x01, 0x08, 0x0C,
           0x13 and 0xFF, each followed back to back by the clearing read
           of STATUS (bit 5 set) and a second read (bit 5 clear); writes to
           0x02 to 0x07 and to SNAPSHOT leave the bit clear; a configuration
           write does not clear it
reset_core a core reset alone keeps the bit; a STATUS read in the first
           clk_cfg clock after the release returns it set
reset_cfg  a cfg reset alone with the bit set, and a STATUS read in the
           first clock after it (bit clear); a cfg reset cutting back-to-back
           ignored writes, then an ignored write in the first clock after it
           (bit set, then clear); the bit set before the mid-frame cfg reset
           is clear after it
========== =================================================================

On the RTL of ECO 1 with the new cases (``signoff run`` with the bench
check only, on a copy with ``eco/eco1.patch`` and the testbench and model of
the patch), three runs fail and nine pass. The first lines are below.

::

    FAIL  bench        13 of 16 items passed, 235 s
    == run test=registers: 20 errors
    BENCH FAIL [registers] clock 838: register 00000000 reads 574c4731 after power-up, expected 574c4732
    BENCH FAIL [registers] clock 3420: STATUS write_ignored 0, expected 1
    BENCH FAIL [registers] clock 4432: write to 00000000: write_ignored 0, expected 1
    == run test=reset_core: 2 errors
    BENCH FAIL [reset_core] clock 24478: STATUS write_ignored 0, expected 1
    == run test=reset_cfg: 3 errors
    BENCH FAIL [reset_cfg] clock 10531: registers after a cfg reset: register 00000000 reads 574c4731, expected 574c4732

On the patched RTL all twelve runs pass in 9.6 s together (ECO 1: 8.9 s).
Coverage of the patched copy is 99.8% of lines and 99.0% of branches, and
the mutant check caught 28 of 30 mutants and 20 of 20 in control logic.
The two survivors are those of every earlier release (pixel_in.sv line
169 and line_buffer.sv line 360). The draw put no mutant on the new logic,
so five mutants of it were made by hand (set term, clear term, reset value,
read bit and ID) and run on the three runs above, and all five were caught.

The four-state simulation (``make xprop-sim``) now checks ``cfg_rdata`` as
well as ``cfg_ack`` for unknown values, and reads STATUS before and twice
after an ignored write. It passes on the released RTL and on the patched
RTL, and it fails on a copy of the patched RTL whose write_ignored has no
reset (``1 unknown of 6258 core and 1426 cfg samples``, first line
``unknown cfg_ack=1 cfg_rdata=000000X0``).

2 Budget
--------

The budget below was written before the judged run, from the edits that
``eco/eco2_edits.tcl`` writes on the ECO 1 layout of the first trial of
the spare flow (an RTL-only copy of the change, before the bench cases).

The new logic takes 24 spares of the configuration region, the nearest
first: a register (sg13g2_sdfrbpq_1), four nor2, five nand2, four
inverters, four and2, one or2, three mux2, one o21ai and one a21oi. The
trial took them from three groups (spare_configuration_4, _6 and _2).
One inverter serves an address bit whose buffered net reaches Metal5, so
that its complement, one inverter away, is read instead.

No cell is added, removed, moved or resized. The nets rerouted are at
most 56: the 24 new nets, at most 17 nets of the block that gain or lose a
pin (eight address bits, cfg_we, the accepted transfer, three read-data
nets, the cfg reset, scan_en, the clk_cfg leaf and the chain net after the
STATUS read flop), and the five tie nets of each of at most three spare
groups. The trial rerouted 52.

The register is the one new sink of the clock tree, on the clk_cfg leaf
of the STATUS read flop, and it joins chain 14 after that flop. The masks
from Via4 up (Via4, Metal5, TopVia1, TopMetal1) and every base layer are
held. The changed nets are routed on Metal2 and Metal3, with Metal1 only at
pins, and Metal4 and Via3 may change only where a rerouted net loses old
wiring there, so at most seven masks change (Metal1 to Metal4 and Via1 to
Via3).

3 Change on spares
------------------

``eco/eco2_edits.tcl`` writes the new logic gate by gate on the spare
kinds, from nets of the ECO 1 block that it finds by query: the address
bits and cfg_we after their input buffers, the accepted transfer at the D
pin of cfg_ack, the read data of cfg_rdata bits 0, 1 and 5, the cfg reset,
scan_en and a clk_cfg leaf. The gates decode ID (0x00), STATUS (0x08) and
the writable addresses (0x02 to 0x07 and 0x09), form the accepted read and
write, clear bit 0 and set bit 1 of the read data on a read of ID, and
build write_ignored's next state, set by a write to no writable register
and cleared by a read of STATUS, which ORs the register into bit 5 of the
read data. The equivalence check of sign-off and the proof of ``make
equivalence-eco2`` compare the result with the resynthesized patched RTL.

Three nets could not be taken as they stand. The buffered address bit 0
reaches Metal5, so its complement, one inverter away, is read and a spare
inverter restores it. The read data of bits 1 and 5 reach Metal5 at the
flops' D pins, so their terms go on the value input of the nor2b that
blocks read data outside a read, which the terms imply. The STATUS read
flop's clk_cfg leaf already drives 8 sinks, the fanout limit, and so does
every other clk_cfg leaf of flops, so the register takes the ungated
clk_cfg net with room that lies deepest in the tree, nearest first:
clknet_leaf_0_clk_cfg, which feeds a tree buffer and two clock gates one
level above the leaves. The register is therefore clocked 0.444 ns before
the clk_cfg mean at the slow corner (section 5), where the budget had
planned the STATUS flop's leaf. The cfg reset and scan_en are taken from a buffer
ahead of the nets at the STATUS flop, which are full. The router found the
pins of spare_configuration_3_and2_1_1 and spare_configuration_4_mux2_1_0
shut in by held wires, so they were passed over on the second and third
attempts.

The spares used are listed below with their distance from the STATUS read
flop.

===================================  ================  =========
Spare                                Cell              Distance
===================================  ================  =========
spare_configuration_3_sdfrbpq_1_0    sg13g2_sdfrbpq_1  44.3 um
spare_configuration_3 (other 11)     inv_1 x2, nor2_1  33.5 to
                                     x2, nand2_1 x2,   45.5 um
                                     mux2_1 x2,
                                     and2_1, or2_1,
                                     o21ai_1, a21oi_1
spare_configuration_4 (9)            inv_1 x2, nor2_1  82.9 to
                                     x2, nand2_1 x2,   121.9 um
                                     and2_1 x2,
                                     mux2_1
spare_configuration_6 (2)            and2_1, nand2_1   179.4 and
                                                       182.1 um
===================================  ================  =========

The kinds are those of the budget (section 2), from the three groups that
it allowed. The register joins chain 14 after cfg_rdata[5], whose length
grows from 97 to 98 flops against 96 on chain 15.

4 Layout
--------

``flow/eco_metal.tcl`` routed the 51 changed nets on Metal2 and Metal3,
with Metal1 at pins, while every other net was held as special wiring, and
the router reported no violation. The nets are the 24 new ones, 17 of the
block that gained or lost a pin, and 10 tie nets of the three groups.
Against the ECO 1 DEF, the COMPONENTS, PINS, SPECIALNETS, VIAS, BLOCKAGES
and REGIONS sections are equal, GROUPS differs only in the order of its
members, which the flow writes anew, and the NETS section differs only in
those 51 nets. The shapes that changed are counted by layer below (a via
counts on each layer that it is drawn on).

==========  ==========  ==========  =========  =========
Layer       Wires out   Wires in    Vias out   Vias in
==========  ==========  ==========  =========  =========
Metal1      0           0           73         93
Via1        0           0           73         93
Metal2      122         514         134        443
Via2        0           0           61         350
Metal3      73          314         76         350
Via3        0           0           15         0
Metal4      9           0           15         0
==========  ==========  ==========  =========  =========

Seven masks change, Metal1 to Metal4 and Via1 to Via3, within the budget.
Via3 and Metal4 change only where old wiring of a tapped net was taken
out. No shape on Via4, Metal5, TopVia1 or TopMetal1 and no cell moved.

5 Release run
-------------

The release run of release 1.3 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 7775c55 with an
empty build folder, which took 67 minutes, followed by ``make handoff``.
It gave SIGNOFF PASS for the release layout (28 checks passed), the ECO 1
layout (29) and the ECO 2 layout (29), and wrote their record rows into
``runs/signoff.csv``. The figures equal those of a first clean run of
commit 51519cc, whose only sign-off failures were the record checks
against the rows of release 1.2, and whose clock report failed on the
spare flops (Spare cells in the release layout, section 2). The lines of the ECO 2 configuration are below.

::

    PASS  frozen       12 of 12 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        8 of 8 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

The ``[frozen]`` check held ports, pins, pin order, outline, placement,
base layers, the clock tree with the one sink excepted, and Via4, Metal5,
TopVia1 and TopMetal1, with no difference. The goals met the budget of
section 2: 0, 0, 0 and 0 cells and 51 of at most 56 nets. Timing, power
and clocks of the ECO 1 and ECO 2 layouts are compared below, from the
same run.

====================================  ==============  ==============
Figure                                ECO 1 layout    ECO 2 layout
====================================  ==============  ==============
Setup, func slow                      +0.766 ns       +0.766 ns
Hold, func and shift fast             +0.074 ns       +0.036 ns
Setup, shift slow                     +4.992 ns       +3.558 ns
Power at the workload                 53.14 mW        53.15 mW
IR drop, worst rail                   1.059 mV        1.059 mV
clk_cfg spread, slow                  0.057 ns        0.490 ns
clk_cfg largest port register gap     0.034 ns        0.444 ns
Placed cells                          30,000          30,000
Routed wire length                    2,398,190 um    2,403,749 um
====================================  ==============  ==============

The worst hold is the new register's scan output into cfg_rdata[18], which
its early clock shortens, and the worst shift setup runs from a held
counter through the new read-data gates into cfg_rdata[5]. The own checks
on the ECO 2 layout passed: the scan shift through all 16 chains (chain 14
with 98 flops), the four-state simulation of the patched RTL, the slack
comparison (post-CTS 0.739 ns, routed 0.766 ns) and the clock report at
both corners. ``make equivalence-eco2`` proved the ECO 2 layout equal to
the resynthesized patched RTL (EQUIVALENT, with golden_x free), and
``make handoff`` built and checked every view from it.

6 Not run
---------

Gate-level runs of the new cases beyond the command's gatesim, mutant seeds
other than the default, the kit's stricter antenna deck, metal fill, and
an RC refit on the ECO layout were not run. A capture of the new register
through scan was not simulated. The new logic is timed by sign-off but was
not placed for timing, since its cells stood where the spares were, which
the 37 ns of clk_cfg allows.
