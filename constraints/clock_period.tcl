# ------------------------------------------------------------------------------
# clock_period.tcl : clk_core period of each product, in one place
# ------------------------------------------------------------------------------
# Sourced by constraints/func.sdc, shift.sdc and flow.sdc, so that the
# release and the speed grade take their constraints from the same files.
# GRADE names the product, as a Tcl variable (sign-off's mode vars) or in
# the environment (synthesis and layout); without it, the release.

# clk_core in mode func, ns: the release at 118.8 MHz, 1,760 clocks per
# 67.5 kHz 1080p60 line, of which 960 carry its 1,920 pixels at 2 pixels per
# clock (block specification, clocks); the 135 MHz speed grade, 2,000
# clocks per 67.5 kHz line (doc/spec.rst, speed grade).
set core_periods {release 8.4175 grade135 7.4074}

set grade release
if {[info exists ::GRADE] && $::GRADE ne ""} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
if {![dict exists $core_periods $grade]} {
    error "clock_period.tcl: no clk_core period for GRADE $grade"
}
set core_period [dict get $core_periods $grade]

# The bound on a clock-domain crossing or an asynchronous input is one
# clk_core period, in whole tenths of a nanosecond: 8.4 and 7.4 ns.
set crossing_bound [expr {floor($core_period * 10.0) / 10.0}]
