# ------------------------------------------------------------------------------
# rc_corners.tcl : fitted wire RC at sign-off's extraction corners
# ------------------------------------------------------------------------------

set table [file join [file dirname [info script]] rc_table.tcl]
source $table

# The table is fitted to nominal extraction, while sign-off times the slow
# corner with 12% more wire capacitance and the fast corner with 12% less
# (SPEF C_UNIT 1.12 and 0.88). Each corner of the flow (CORNERS) takes the
# table's C so scaled, and a session of one corner names it in RC_CORNER.
# Resistance is the same at every corner.
set corner_scale {slow 1.12 fast 0.88}

proc corner_rc {table scale args} {
    set file [open $table]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^set_(layer|wire)_rc .*capacitance } $line]} continue
        set words {}
        set scaled 0
        foreach word $line {
            if {$scaled} { set word [expr {$word * $scale}] }
            set scaled [string match -*capacitance $word]
            lappend words $word
        }
        {*}$words {*}$args
    }
    close $file
}

if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        corner_rc $table [dict get $corner_scale $corner] -corner $corner
    }
} elseif {[info exists ::env(RC_CORNER)]} {
    corner_rc $table [dict get $corner_scale $::env(RC_CORNER)]
}
