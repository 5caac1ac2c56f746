# ------------------------------------------------------------------------------
# spare_clocks.tcl : spare flops as clock tree sinks
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, SDC_FILE, ODB_FILE, SPEF_FILE or RC_FILE (with
# RC_CORNER), CLOCK_TREE_CELLS, LEAF_FANOUT_MAX and SPARE_LEAF_RADIUS (um).

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

proc load_parasitics {} {
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
    } else {
        source $::env(RC_FILE)
        estimate_parasitics -placement
    }
}

load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [file rootname [file tail [lindex $::env(LIB_FILES) 0]]]
set parasitics [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" ? [file tail $::env(SPEF_FILE)] : "placement estimate"}]
puts "spare_clocks: input [file tail $::env(ODB_FILE)] liberty $corner parasitics $parasitics"

set handle [open $::env(CLOCK_TREE_CELLS)]
set tree_cells [lsearch -all -inline -not -glob [split [string trim [read $handle]] "\n"] #*]
close $handle
set fanout_max $::env(LEAF_FANOUT_MAX)
set radius [expr {$::env(SPARE_LEAF_RADIUS) * $dbu}]

# ==============================================================================
# Register clock pins and their arrivals
# ==============================================================================

# Rising-edge latency midway between early and late arrival, as
# clock_report.tcl reads it
proc latency {pin clock} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    }
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    expr {($early + $late) / 2 - $rise}
}

set register_pins [dict create]
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins $iterm 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set time [latency $pin [lindex $clocks 0]]
    if {$time ne ""} { dict lappend arrivals [get_name [lindex $clocks 0]] $time }
}
set means [dict create]
dict for {clock times} $arrivals {
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# ==============================================================================
# Leaves of the tree
# ==============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A leaf is a net driven by a tree buffer whose loads are all register clock
# pins. It is free-running when buffers alone lead up to the clock port.
proc leaf_of {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::tree_cells} { return "" }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {![dict exists $::register_pins $iterm]} { return "" }
        lappend sinks $iterm
    }
    list [$driver getInst] $sinks
}

proc free_running {buffer} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set buffer [$driver getInst]
        if {[[$buffer getMaster] getName] ni $::tree_cells} { return 0 }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set leaf [leaf_of $net]
    if {$leaf eq "" || ![llength [lindex $leaf 1]]} continue
    lassign $leaf buffer sinks
    if {![free_running $buffer]} continue
    set clocks [get_property [sta::db_to_sta_pin [lindex $sinks 0]] clocks]
    if {[llength $clocks] != 1} continue
    set spare_only [expr {[llength [lsearch -all -glob [lmap iterm $sinks { [$iterm getInst] getName }] spare_*]] == [llength $sinks]}]
    lappend leaves [list [get_name [lindex $clocks 0]] [centre $buffer] [llength $sinks] $spare_only]
}

# Buffers, clock gates and sinks of each clock, from its port down
foreach port {clk_core clk_cfg} {
    set buffers 0
    set gates 0
    set sinks 0
    set spare_sinks 0
    set area 0.0
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $tree_cells} {
                incr buffers
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
                set below [[$inst findITerm X] getNet]
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                incr gates
                set below [[$inst findITerm GCLK] getNet]
            } else {
                incr sinks
                if {[string match spare_* [$inst getName]]} { incr spare_sinks }
                continue
            }
            if {$below ne "NULL"} { lappend nets $below }
        }
    }
    puts [format "spare_clocks: %s tree %d buffers of %.0f um2, %d clock gates, %d sinks (%d spare flops)" \
        $port $buffers $area $gates $sinks $spare_sinks]
}

# ==============================================================================
# Each spare flop
# ==============================================================================

proc free_leaves_near {inst clock} {
    lassign [centre $inst] x y
    set count 0
    set slots 0
    foreach leaf $::leaves {
        lassign $leaf leaf_clock place fanout
        if {$leaf_clock ne $clock || $fanout >= $::fanout_max} continue
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) > $::radius} continue
        incr count
        incr slots [expr {$::fanout_max - $fanout}]
    }
    list $count $slots
}

# A spare of the configuration region belongs to clk_cfg, every other one to
# clk_core, as flow/spares.tcl assigns them.
set data_pins {D SCD SCE RESET_B}
set faults {}
set spares 0
set near {}
set fanouts {}
set offsets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr spares
    set name [$inst getName]
    set domain [expr {[string match spare_configuration_* $name] ? "clk_cfg" : "clk_core"}]
    lassign [free_leaves_near $inst $domain] free free_slots
    dict lappend near $domain $free
    set line [format "spare_clocks: %-32s %-8s free_leaves %d free_slots %2d" $name $domain $free $free_slots]

    foreach pin $data_pins {
        set data [[$inst findITerm $pin] getNet]
        set tie [expr {$data eq "NULL" ? "" : [driver_of $data]}]
        if {$tie eq "" || ![string match *tielo* [[[$tie getInst] getMaster] getName]]} {
            lappend faults "$name/$pin is not tied low"
        }
    }

    set net [[$inst findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "" : [leaf_of $net]}]
    if {$leaf eq ""} {
        puts "$line, no leaf"
        lappend faults "$name/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], which is no leaf of the tree"
        continue
    }
    lassign $leaf buffer sinks
    set fanout [llength $sinks]
    if {$fanout > $fanout_max} { lappend faults "leaf [$net getName] drives $fanout sinks" }
    dict lappend fanouts $domain $fanout

    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
    if {$clock ne $domain} { lappend faults "$name is on [expr {$clock eq "" ? "[llength $clocks] clocks" : $clock}], expected $domain" }
    set time [expr {$clock eq "" ? "" : [latency $pin [lindex $clocks 0]]}]
    if {$time eq "" || ![dict exists $means $domain]} {
        puts "$line, leaf [$net getName] fanout $fanout, no arrival"
        lappend faults "$name/CLK has no clock arrival"
        continue
    }
    set offset [expr {$time - [dict get $means $domain]}]
    dict lappend offsets $domain $offset
    set distance [expr {hypot([lindex [centre $buffer] 0] - [lindex [centre $inst] 0], [lindex [centre $buffer] 1] - [lindex [centre $inst] 1]) / $dbu}]
    puts [format "%s, leaf %s by %s at %.0f um fanout %d, arrival %.3f against the mean %.3f, %+.3f ns" \
        $line [$net getName] [[$buffer getMaster] getName] $distance $fanout $time [dict get $means $domain] $offset]
}
if {!$spares} { lappend faults "no spare flop in [file tail $::env(ODB_FILE)]" }

# ==============================================================================
# Summary
# ==============================================================================

proc span {values format} {
    if {![llength $values]} { return "none" }
    format "$format to $format" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc listed {values key} { expr {[dict exists $values $key] ? [dict get $values $key] : {}} }

dict for {domain counts} $near {
    set leaf_count 0
    set free_count 0
    set spare_count 0
    foreach leaf $leaves {
        if {[lindex $leaf 0] ne $domain} continue
        incr leaf_count
        if {[lindex $leaf 2] < $fanout_max} { incr free_count }
        incr spare_count [lindex $leaf 3]
    }
    puts [format "spare_clocks: %s %d spare flops, leaf fanout %s, offset to the register mean %s ns,\
 free leaves within %.0f um %s; %d free-running leaves, %d with a free slot, %d with spare flops alone" \
        $domain [llength $counts] [span [listed $fanouts $domain] %d] [span [listed $offsets $domain] %+.3f] \
        [expr {$radius / $dbu}] [span $counts %d] $leaf_count $free_count $spare_count]
}

# Clock power, with the default activities, from the extracted layout only
if {$parasitics ne "placement estimate"} {
    with_output_to_variable power { report_power }
    foreach line [split $power "\n"] {
        if {[regexp {^(Sequential|Clock|Total) } $line]} { puts "spare_clocks: power $line" }
    }
}

set stage "[file tail $::env(ODB_FILE)], $corner"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "spare_clocks: problem $fault" }
    if {[llength $faults] > 10} { puts "spare_clocks: and [expr {[llength $faults] - 10}] problems more" }
    puts "spare_clocks FAIL: $stage, [llength $faults] [expr {[llength $faults] == 1 ? "problem" : "problems"}], such as [lindex $faults 0]"
    exit 1
}
puts "spare_clocks PASS: $stage, $spares spare flops, each a sink of a leaf with its data held"
