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
