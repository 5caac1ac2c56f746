Flow checks on faulty inputs
============================

The flow through placement and the floorplan check must fail on the faults
that CI is meant to catch. Each fault below was planted in a copy of the
repository and run with ``make floorplan`` or ``make place``; the floorplan
and utilization scripts were given edited DEF files. The flow faults were
run on a temporary top that instantiates the eight SRAM wrappers, the
through bus and a few registers on both clocks, since the RTL then held
only the through bus (that top was not kept). The floorplan check's faults
were planted again in the placed DEF of the full RTL after the check began
to follow scan links through inverters.

1 Flow
------

Every planted fault stopped the flow. The failing step and its message are
listed below.

==========================  ==========================================  =================================================================
Fault                       Planted as                                  Stopped at
==========================  ==========================================  =================================================================
Unconstrained endpoint      mask output delays deleted from flow.sdc    ``check_setup: flow.sdc leaves gaps on the placed block``
                                                                        (7 ports missing set_output_delay, 7 unconstrained endpoints)
Unmatched constraint        ``set_false_path -from [get_ports           synthesis: ``SDC-002 constraints/flow.sdc:112: get_ports:
                            no_such_port]`` added to flow.sdc           nothing is named no_such_port``; check_constraints.tcl on the
                                                                        placed block alone: ``get_ports no_such_port matches nothing``
Macro outside the core      STACK_EDGE_GAP = 0                          ``MPL-0034`` from place_macro, stage 2_2
Macros overlapping          PIN_CHANNEL = -100                          ``MPL-0041`` from place_macro, stage 2_2
Unconnected supply          VDDARRAY! left off VDD in pdn.tcl           ``check_supplies: ...u_macro/VDDARRAY! is not on VDD``, 8 faults
Supply pin without via      macro straps from 40 um, 7 straps           ``check_supplies: ...u_macro/VDD!: 64 of 68 shapes have no via``
==========================  ==========================================  =================================================================

2 Floorplan and utilization scripts
-----------------------------------

Each script failed on its bad input and passed on the unedited DEF.

======================  ===================================================  ==================================================
Script                  Bad input                                            Result
======================  ===================================================  ==================================================
check_floorplan.tcl     u_line_buffer.u_ram_1 turned from FS (MX) to N       ``FAIL macros ... is R0, not MX``
check_floorplan.tcl     pix_valid moved to (500, 0.36) um                    ``FAIL pin_edges pix_valid is on the south edge``
check_floorplan.tcl     u_cfg_regs.grad_threshold[9] moved from its          ``FAIL scan_chains chain 10 holds
                        clk_cfg chain into chain 10, links kept whole        u_cfg_regs.grad_threshold[9] on clk_cfg``
check_floorplan.tcl     scan inputs of a u_cfg_regs and a u_line_buffer      ``FAIL scan_chains chain 10 breaks after 346
                        flop swapped between their chains                    flops; chain 14 breaks after 89 flops``
utilization.tcl         floorplan DEF with its ROW lines deleted             ``utilization: no rows, so no core area``
======================  ===================================================  ==================================================

3 Equivalence job
-----------------

One sg13g2_nand2_1 of the placed netlist was changed to sg13g2_nor2_1 in a
copy, and the same job was run on it. The equivalence checker reported
the netlists not equivalent and failed after 7.5 minutes (its message is
kept in tools/log_excerpts.rst); the unchanged netlist is proved in 5 s.

4 Not covered
-------------

A macro supply that reaches the grid only through another macro's straps
is not a planted case.
