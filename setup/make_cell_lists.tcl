#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# make_cell_lists.tcl : cell lists and tracks from the installed kit
# ------------------------------------------------------------------------------
# Usage: tclsh setup/make_cell_lists.tcl [output folder]

set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set liberty  [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
set tech_lef [file join $platform lef sg13g2_tech.lef]
set cell_lef [file join $platform lef sg13g2_stdcell.lef]
set out_dir  [expr {$argc > 0 ? [lindex $argv 0] : [file dirname [info script]]}]
set top_routing_layer TopMetal1

foreach path [list $liberty $tech_lef $cell_lef] {
    if {![file readable $path]} { error "kit file missing: $path" }
}

# ==============================================================================
# Liberty reader
# ==============================================================================
# Keeps, for each cell, its flags and the pins that stand directly in the cell
# group (the pins inside test_cell repeat them and are skipped).

proc read_liberty_cells {path} {
    set cells [dict create]
    set handle [open $path]
    set depth 0
    set cell ""
    set cell_depth 0
    set pin ""
    set pin_depth 0
    while {[gets $handle line] >= 0} {
        set text [string trim $line]
        if {$cell eq "" && [regexp {^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text -> name]} {
            set cell $name
            set cell_depth $depth
            dict set cells $cell [dict create pins {} flags {} area 0]
        } elseif {$cell ne ""} {
            if {$pin eq "" && $depth == $cell_depth + 1 && [regexp {^pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text -> name]} {
                set pin $name
                set pin_depth $depth
                dict set cells $cell pins $pin [dict create direction "" function "" three_state 0]
            } elseif {$pin ne "" && [regexp {^direction\s*:\s*"?([a-z]+)"?\s*;} $text -> value]} {
                dict set cells $cell pins $pin direction $value
            } elseif {$pin ne "" && [regexp {^function\s*:\s*"([^"]*)"\s*;} $text -> value]} {
                dict set cells $cell pins $pin function $value
            } elseif {$pin ne "" && [regexp {^three_state\s*:} $text]} {
                dict set cells $cell pins $pin three_state 1
            } elseif {[regexp {^area\s*:\s*([0-9.]+)} $text -> value] && $depth == $cell_depth + 1} {
                dict set cells $cell area $value
            } elseif {[regexp {^(dont_use|is_filler_cell|is_decap_cell)\s*:\s*true} $text -> flag]} {
                dict set cells $cell flags [concat [dict get $cells $cell flags] $flag]
            } elseif {[regexp {^clock_gating_integrated_cell\s*:} $text]} {
                dict set cells $cell flags [concat [dict get $cells $cell flags] clock_gate]
            } elseif {[regexp {^(ff|latch|test_cell|statetable)\s*\(} $text -> group] && $depth == $cell_depth + 1} {
                dict set cells $cell flags [concat [dict get $cells $cell flags] $group]
            }
        }
        set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
        if {$cell ne "" && $depth <= $cell_depth} { set cell "" }
    }
    close $handle
    return $cells
}

proc pins_of {cells cell direction} {
    set found {}
    dict for {pin info} [dict get $cells $cell pins] {
        if {[dict get $info direction] eq $direction} { lappend found $pin }
    }
    return [lsort $found]
}

proc has_flag {cells cell flag} { expr {$flag in [dict get $cells $cell flags]} }

# ==============================================================================
# Classification
# ==============================================================================

set cells [read_liberty_cells $liberty]
if {[dict size $cells] < 50} { error "only [dict size $cells] cells read from $liberty" }

set kinds [dict create]
dict for {cell info} $cells {
    set inputs  [pins_of $cells $cell input]
    set outputs [pins_of $cells $cell output]
    set functions [lmap pin $outputs { dict get $info pins $pin function }]
    set tristate 0
    foreach pin $outputs { if {[dict get $info pins $pin three_state]} { set tristate 1 } }
    if {[has_flag $cells $cell is_filler_cell]} {
        set kind fill
    } elseif {[has_flag $cells $cell is_decap_cell]} {
        set kind decap
    } elseif {[has_flag $cells $cell clock_gate]} {
        set kind clock_gate
    } elseif {[has_flag $cells $cell test_cell]} {
        set kind scan_flop
    } elseif {[has_flag $cells $cell ff]} {
        set kind flop
    } elseif {[has_flag $cells $cell latch]} {
        set kind latch
    } elseif {[llength $outputs] == 0} {
        set kind diode
    } elseif {$tristate} {
        set kind tristate
    } elseif {[llength $inputs] == 0 && $functions in {{1} {0}}} {
        set kind tie
    } elseif {[has_flag $cells $cell statetable]} {
        set kind state
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && $functions eq $inputs} {
        set kind [expr {[string match *dly* $cell] ? "delay" : "buffer"}]
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && $functions eq "!$inputs"} {
        set kind inverter
    } else {
        set kind logic
    }
    dict lappend kinds $kind $cell
}

proc cells_of {kind} {
    global kinds
    expr {[dict exists $kinds $kind] ? [lsort -dictionary [dict get $kinds $kind]] : {}}
}

proc drive {cell} { lindex [split $cell _] end }

# Scan twins: same name with a leading s, same pins apart from SCD and SCE
set scan_pairs {}
foreach scan [cells_of scan_flop] {
    regsub {^sg13g2_s} $scan {sg13g2_} plain
    if {$plain ni [cells_of flop]} continue
    set scan_pins [concat [pins_of $cells $scan input] [pins_of $cells $scan output]]
    set plain_pins [concat [pins_of $cells $plain input] [pins_of $cells $plain output]]
    if {[lsort [concat $plain_pins SCD SCE]] ne [lsort $scan_pins]} continue
    lappend scan_pairs [list $plain $scan]
}
set unpaired {}
foreach flop [cells_of flop] {
    if {$flop ni [lmap pair $scan_pairs { lindex $pair 0 }]} { lappend unpaired $flop }
}

# ==============================================================================
# Lists
# ==============================================================================

# Barred everywhere: kit-marked cells, latches, three-state drivers, set-and-
# reset scan flops, the larger reset flop that the platform also bars, and
# plain flops without a scan twin, since every flop must take one.
set lockup sg13g2_dllrq_1
set dont_use {}
dict for {cell info} $cells {
    if {[has_flag $cells $cell dont_use]} { lappend dont_use $cell }
}
foreach cell [concat [cells_of latch] [cells_of tristate] [cells_of state] [cells_of diode] $unpaired] {
    lappend dont_use $cell
}
foreach cell [cells_of scan_flop] {
    if {[lsearch -index 1 $scan_pairs $cell] < 0} { lappend dont_use $cell }
}
lappend dont_use sg13g2_dfrbp_2 sg13g2_sdfrbp_2
set dont_use [lsort -unique -dictionary $dont_use]
foreach pair $scan_pairs {
    if {[lindex $pair 0] in $dont_use} {
        set dont_use [lsearch -all -inline -not -exact $dont_use [lindex $pair 1]]
        lappend dont_use [lindex $pair 1]
    }
}
set dont_use [lsort -unique -dictionary $dont_use]

# Synthesis also leaves out clock gates (only instantiated ones stay), scan
# flops (the layout swaps them in), delay cells and the lockup latch.
set synthesis_dont_use [lsort -unique -dictionary [concat $dont_use [cells_of clock_gate] \
    [lmap pair $scan_pairs { lindex $pair 1 }] [cells_of delay] $lockup]]

# Clock tree: buffers of drive 2 and up, and inverters for the builder's sizing
set clock_tree {}
foreach cell [cells_of buffer] {
    if {[drive $cell] >= 2 && $cell ni $dont_use} { lappend clock_tree $cell }
}

set hold [lsort -dictionary [concat [cells_of delay] [lsearch -all -inline [cells_of buffer] *_1]]]
set fill [cells_of fill]
set ties [cells_of tie]

# ==============================================================================
# Tracks and layers
# ==============================================================================

proc read_lef_layers {path} {
    set layers {}
    set handle [open $path]
    set layer ""
    while {[gets $handle line] >= 0} {
        set text [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $text -> name]} {
            set layer $name
            dict set layers $layer [dict create type "" direction "" pitch "" offset 0]
        } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $text -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^(TYPE|DIRECTION|PITCH|OFFSET)\s+(\S+)\s*;} $text -> key value]} {
            dict set layers $layer [string tolower $key] $value
        }
    }
    close $handle
    return $layers
}

set layers [read_lef_layers $tech_lef]
set handle [open $cell_lef]
set site_width ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> site_width site_height]} break
}
close $handle
if {$site_width eq ""} { error "no site in $cell_lef" }

# Lower layers share one grid: the vertical layers' pitch in x (the site
# width) and the horizontal layers' pitch in y, so every pin has its track.
set routing {}
set x_pitch ""
set y_pitch ""
dict for {layer info} $layers {
    if {[dict get $info type] ne "ROUTING"} continue
    lappend routing $layer
    if {$layer eq $top_routing_layer} break
}
foreach layer [lrange $routing 0 end-1] {
    set pitch [dict get $layers $layer pitch]
    if {[dict get $layers $layer direction] eq "VERTICAL"} { set x_pitch $pitch } else { set y_pitch $pitch }
}
if {$x_pitch != $site_width} { error "vertical pitch $x_pitch differs from the site width $site_width" }

# ==============================================================================
# Output
# ==============================================================================

proc write_list {name purpose items} {
    global out_dir liberty
    set handle [open [file join $out_dir $name] w]
    puts $handle "# [string repeat - 78]"
    puts $handle "# $name : $purpose"
    puts $handle "# [string repeat - 78]"
    puts $handle "# Generated by setup/make_cell_lists.tcl from [file tail $liberty]; do not edit."
    foreach item $items { puts $handle $item }
    close $handle
}

write_list dont_use.txt "cells the layout never uses" $dont_use
write_list synthesis_dont_use.txt "cells synthesis never uses" $synthesis_dont_use
write_list clock_tree_cells.txt "clock tree buffers" $clock_tree
write_list hold_cells.txt "hold repair cells" $hold
write_list tie_cells.txt "tie cells" $ties
write_list fill_cells.txt "fill cells, without decap" $fill
write_list scan_pairs.txt "plain flop and its scan twin" [lmap pair $scan_pairs { join $pair " " }]
write_list lockup_cells.txt "lockup latch for chains across clocks" [list $lockup]
# The kit has no well-tap or end-cap cells, so this list stays empty.
write_list tap_cells.txt "well taps (none in this kit)" {}

set handle [open [file join $out_dir tracks.tcl] w]
puts $handle "# [string repeat - 78]"
puts $handle "# tracks.tcl : routing tracks on the cell grid"
puts $handle "# [string repeat - 78]"
puts $handle "# Generated by setup/make_cell_lists.tcl from [file tail $tech_lef]; do not edit."
foreach layer [lrange $routing 0 end-1] {
    puts $handle [format "make_tracks %-9s -x_offset 0 -x_pitch %s -y_offset 0 -y_pitch %s" $layer $x_pitch $y_pitch]
}
set top [dict get $layers $top_routing_layer]
puts $handle [format "make_tracks %-9s -x_offset %s -x_pitch %s -y_offset %s -y_pitch %s" $top_routing_layer \
    [dict get $top offset] [dict get $top pitch] [dict get $top offset] [dict get $top pitch]]
close $handle

puts "make_cell_lists: [dict size $cells] cells, [llength $dont_use] barred, [llength $scan_pairs] scan pairs, [llength $routing] routing layers"
