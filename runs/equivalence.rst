Equivalence without the x allowance
===================================

The equivalence check proves the placed netlist equal to the RTL in mode
func (scan_en held at 0, scan outputs off both sides). Until commit 73178af
its job let an x of the RTL match any value, because synthesis reported
reads past the end of arrays in line_buffer, boundary_filter_horizontal,
boundary_filter_classes and boundary_filter, and the reference then named
an indexed x. The RTL now pads those arrays to their index range with zeros
and picks the neighbourhood role by case, and the job requires the netlist
to agree whatever an x holds.

1 Findings of the reference
---------------------------

The findings of the reference before and after the RTL change are listed
below.

==================  ================================  ==========================
RTL                 x findings                        Array reads past the end
==================  ================================  ==========================
before 73178af      x Const, x Index                  six (line 368 of
                                                      line_buffer, and five in
                                                      the boundary filter)
73178af             x Const                           none
==================  ================================  ==========================

The remaining x Const are the defaults that the reference writes for an
if-else chain or a case with a hold (eight cells), selected only when no
branch is, where the register holds its value. The make target now fails
on a finding of an indexed x, an undriven net or a case pragma.

2 Runs
------

Each run judged the placed netlist of the layout named below.

===========================  ===========  ===========================================
Placed netlist               golden_x     Verdict
===========================  ===========  ===========================================
sign-off run 4 (old RTL)     dont_care    EQUIVALENT (recorded then)
sign-off run 5               free         no answer after 652 s of 900 (exit 2)
sign-off run 5, reset named  free         no answer after 839 s of 1,200 (exit 2)
sign-off run 6               free         no answer (exit 2)
sign-off run 6, x defaults   free         no answer (exit 2)
set to 0 in a copy of the
reference
sign-off run 6               dont_care    no answer after 614 s (exit 2)
the release flow             dont_care    EQUIVALENT
the release flow             free         EQUIVALENT in about 2 minutes
===========================  ===========  ===========================================

The layouts of runs 5 and 6 had been built from the netlist of run 4, of
the RTL before the change, because the flow's database of the netlist was
never rebuilt (Sign-off runs of 2026-12-20, section 9). Their registers
behind the padded reads therefore did differ from the new RTL, and no job
setting could prove them. On the flow that rebuilds that database, the job
with golden_x: free proved the placed netlist equal to the RTL, and that is
the job that CI runs.

3 Seen to fail
--------------

The check's failure on a wrong netlist is recorded in the flow checks'
record (a copy of the placed netlist with one sg13g2_nand2_1 changed to
sg13g2_nor2_1). Under golden_x: free the placed netlists of runs 5 and 6,
which implement the old RTL, were not proved either, but ended without an
answer rather than with a difference.
