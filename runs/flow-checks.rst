Flow checks on faulty inputs
============================

The flow through placement and the floorplan check must fail on the faults
that CI is meant to catch. Each fault below was planted in a copy of the
repository and run with ``make floorplan`` or ``make place``; the floorplan
and utilization scripts were given edited DEF files. All runs used the
flow on a temporary top that instantiates the eight SRAM wrappers, the
through bus and a few registers on both clocks, since the RTL then held
only the through bus. That top was not kept.

1 Flow
------

Every planted fault stopped the flow. The failing step and its message are
listed below.

==========================  ==========================================  =================================================================
Fault                       Planted as                                  Stopped at
==========================  ==========================================  =================================================================
Unconstrained endpoint      mask output delays deleted from flow.sdc    ``check_setup: flow.sdc leaves gaps on the placed block``
                                                                        (7 ports missing set_output_delay, 7 unconstrained endpoints)
Constraint matching nothing ``set_false_path -from [get_ports           synthesis: ``SDC-002 constraints/flow.sdc:112: get_ports:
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
check_floorplan.tcl     scan inputs of cfg_rdata[13] and                     ``FAIL scan_chains chain 0 breaks after 33 flops;
                        u_line_buffer.captured[3][0] swapped                 chain 15 breaks after 87 flops``
utilization.tcl         floorplan DEF with its ROW lines deleted             ``utilization: no rows, so no core area``
======================  ===================================================  ==================================================

3 Not covered
-------------

A macro supply that reaches the grid through another macro's straps only
is not a planted case. The domain test of a chain is reached only when a
chain is continuous; the swap above broke continuity first.
