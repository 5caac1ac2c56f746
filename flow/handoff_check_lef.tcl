# ------------------------------------------------------------------------------
# handoff_check_lef.tcl : abstract LEF against the routed DEF
# ------------------------------------------------------------------------------
# Seen to fail on a copy of the LEF with pin cfg_ack moved 5 um off the
# south edge, run as make handoff-checks HANDOFF_DIR=COPY.

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "handoff_check_lef: FAIL $text"
}

# ==============================================================================
# Outline and pins of the routed DEF
# ==============================================================================

set channel [open $::env(DEF_FILE)]
set pins {}
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} continue
    if {[regexp {^PINS } $line]} { set section pins; continue }
    if {[regexp {^END PINS} $line]} break
    if {$section ne "pins"} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set pin $name; dict set pins $pin {} }
    foreach key {DIRECTION USE} {
        if {[regexp "\\+ $key (\\S+)" $line -> value]} { dict set pins $pin $key $value }
    }
}
close $channel
if {![info exists def_units] || ![info exists x1] || ![dict size $pins]} { error "no outline or pins read from $::env(DEF_FILE)" }
set die_width  [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# ==============================================================================
# Abstract
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} { error "no macro $::env(TOP) in $::env(LEF_FILE)" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    fault "size $width x $height um, the DEF's die is $die_width x $die_height um"
}
puts "handoff_check_lef: size $width x $height um"

# ==============================================================================
# Pins by edge
# ==============================================================================

# The interface table of the plan, first match wins
set edges {
    {fmb_in\[*} west {pix_*} west clk_core west rst_core_n west
    {fmb_out\[*} east {mask_*} east
    {me_*} north
    {cfg_*} south clk_cfg south rst_cfg_n south {scan_*} south test_mode south
}
set signal_layers {Metal3 Metal4}

set seen {}
foreach term [$master getMTerms] {
    set name [$term getName]
    dict set seen $name 1
    if {![dict exists $pins $name]} { fault "$name is no pin of the DEF"; continue }
    set direction [dict get $pins $name DIRECTION]
    if {[$term getIoType] ne $direction} { fault "$name is [$term getIoType], the DEF has $direction" }

    set boxes {}
    foreach mpin [$term getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { fault "$name has no shape"; continue }

    if {[$term getSigType] in {POWER GROUND}} {
        if {[$term getSigType] ne [dict get $pins $name USE]} { fault "$name is [$term getSigType], the DEF has [dict get $pins $name USE]" }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { fault "supply $name has a shape on [[$box getTechLayer] getName]" }
        }
        continue
    }

    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} { fault "$name has no edge in the plan"; continue }
    set touched {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} { fault "$name is on $layer" }
        if {[$box xMin] == 0}                    { dict set touched west 1 }
        if {[$box xMax] == [$master getWidth]}   { dict set touched east 1 }
        if {[$box yMin] == 0}                    { dict set touched south 1 }
        if {[$box yMax] == [$master getHeight]}  { dict set touched north 1 }
    }
    if {[dict keys $touched] ne [list $expected]} {
        fault "$name touches the edges {[dict keys $touched]}, the plan puts it on the $expected edge"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $seen $name]} { fault "DEF pin $name is missing" }
}
puts "handoff_check_lef: [dict size $seen] pins, [dict size $pins] in the DEF"

if {[llength $faults]} {
    puts "handoff_check_lef: [llength $faults] faults"
    exit 1
}
puts "handoff_check_lef: passed"
