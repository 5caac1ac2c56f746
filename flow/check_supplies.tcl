# ------------------------------------------------------------------------------
# check_supplies.tcl : every macro supply pin reaches the grid
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# ==============================================================================
# Grid connectivity
# ==============================================================================

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
        lappend faults "$net: $message"
    }
}

# ==============================================================================
# Vias onto each macro supply pin
# ==============================================================================

# Every Metal4 shape of every supply pin needs at least one via up to Metal5.
proc via_bottom {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    if {$via eq "NULL"} { return "" }
    [$via getBottomLayer] getName
}

set bin [expr {10 * $dbu}]
set vias [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [via_bottom $sbox] ne "Metal4"} continue
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            for {set column [expr {[$sbox xMin] / $bin}]} {$column <= [$sbox xMax] / $bin} {incr column} {
                dict lappend vias $net,$column $box
            }
        }
    }
}

proc placed_rect {inst box} {
    set bbox [$inst getBBox]
    set master_height [[$inst getMaster] getHeight]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    switch [$inst getOrient] {
        R0 { list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}] }
        MX { list [expr {$x0 + [$box xMin]}] [expr {$y0 + $master_height - [$box yMax]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $master_height - [$box yMin]}] }
        default { error "check_supplies: [$inst getName] has orientation [$inst getOrient]" }
    }
}

set checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set pin "[$inst getName]/[$mterm getName]"
        set net [[$inst findITerm [$mterm getName]] getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend faults "$pin is not on $expected"
            continue
        }
        set shapes 0
        set open 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                incr shapes
                lassign [placed_rect $inst $box] xlo ylo xhi yhi
                set hit 0
                for {set column [expr {$xlo / $bin}]} {$column <= $xhi / $bin && !$hit} {incr column} {
                    if {![dict exists $vias $expected,$column]} continue
                    foreach via [dict get $vias $expected,$column] {
                        lassign $via vxlo vylo vxhi vyhi
                        if {$vxlo < $xhi && $vxhi > $xlo && $vylo < $yhi && $vyhi > $ylo} { set hit 1; break }
                    }
                }
                if {!$hit} { incr open }
            }
        }
        if {!$shapes} { lappend faults "$pin has no Metal4 shape" }
        if {$open} { lappend faults "$pin: $open of $shapes shapes have no via" }
        incr checked
    }
}
if {!$checked} { lappend faults "no macro supply pin was found" }

# ==============================================================================
# TopMetal2 belongs to the chip
# ==============================================================================

foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            set layer [expr {[$sbox isVia] ? [via_bottom $sbox] : [[$sbox getTechLayer] getName]}]
            if {$layer in {TopMetal1 TopMetal2} && ([$sbox isVia] || $layer eq "TopMetal2")} {
                lappend faults "$net has a shape on or up to TopMetal2"
                break
            }
        }
    }
}

foreach fault $faults { puts "check_supplies: $fault" }
if {[llength $faults]} { error "check_supplies: [llength $faults] supply faults" }
puts "check_supplies: $checked macro supply pins on the grid, VDD and VSS connected"
