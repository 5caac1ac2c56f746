# ------------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of every clock's sinks
# ------------------------------------------------------------------------------
# Environment: LIB_FILES, SDC_FILE, ODB_FILE (or DEF_FILE and LEF_FILES), and
# SPEF_FILE for extracted parasitics or RC_FILE for the placement estimate.
# Bounds in ns, each empty for none: CLOCK_LATENCY_MAX, CLOCK_SPREAD_MAX,
# CLOCK_PORT_SPREAD_MAX, CLOCK_PORT_GAP_MAX and CLOCK_SRAM_OFFSET_MAX, each
# one value for every clock or a list of clock and value pairs.
# SPARE_FLOP_CLOCK: tied or sink, as the layout's flow settings give it.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
    set layout $::env(ODB_FILE)
    read_db $layout
} else {
    set layout $::env(DEF_FILE)
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_def $layout
}

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# As in endpoint_slack.tcl: the SDC reads the tree's mean arrival for its
# port delays, and its set_load would not reach extracted port nets, so the
# parasitics are read both before and after it.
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

# Only a driver with a load needs parasitics.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set parasitics [file tail $::env(SPEF_FILE)]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
        error "clock_report: cannot read the annotation report: $annotation"
    }
    set missing 0
    set unloaded 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {Found \d+ (partially )?unannotated} $line]} {
            set section $line
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[set port [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
            set net [expr {[$port getNet] eq "NULL" ? "" : [get_nets -quiet [[$port getNet] getName]]}]
        } else {
            error "clock_report: cannot find unannotated driver $name"
        }
        set loads 0
        if {$net ne ""} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads == 0} { incr unloaded } else { incr missing }
    }
    if {$missing + $unloaded != $listed + $partial} {
        error "clock_report: read [expr {$missing + $unloaded}] unannotated drivers of [expr {$listed + $partial}] reported"
    }
    if {$missing} { error "clock_report: $missing drivers with loads have no parasitics in $::env(SPEF_FILE)" }
} else {
    set parasitics "placement estimate"
}

set corner [file rootname [file tail [lindex $::env(LIB_FILES) 0]]]
puts "clock_report: input [file tail $layout] liberty $corner parasitics $parasitics"

# ==============================================================================
# Sink arrivals
# ==============================================================================

# Latency of the rising edge, midway between the early and late arrival so
# that the SDC's derates cancel. A rise that reaches the pin no earlier than
# the clock's fall came through an inversion and is not read.
proc latency {pin clock} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
    }
    lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
    set time [expr {($early + $late) / 2 - $rise}]
    if {$time < 0 || $time >= $fall - $rise} { return "" }
    return $time
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

# A spare flop has no clock until an ECO uses it: its clock pin is on a
# spare group's tie net.
proc tied_spare {pin} {
    if {![string match spare_* [get_full_name $pin]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

# With SPARE_FLOP_CLOCK sink a spare flop is a sink of the tree and counts
# with its clock's registers, but its D, SCD, SCE and RESET_B must all be on
# a spare group's tie-low net, which holds it in reset.
proc held_spare {cell} {
    foreach name {D SCD SCE RESET_B} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "" || $net eq "NULL"} { return 0 }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { return 0 }
        set tie [get_cells -of_objects $driver]
        if {![string match spare_* [get_full_name $tie]] || ![string match *tielo* [get_property $tie ref_name]]} { return 0 }
    }
    return 1
}

set spare_clock $::env(SPARE_FLOP_CLOCK)
if {$spare_clock ni {tied sink}} { error "clock_report: SPARE_FLOP_CLOCK is $spare_clock, not tied or sink" }

set problems {}
set clock_of {}
set arrival {}
set register_pin {}
set registers {}
set sram_pins {}
set spare_flops 0
set spare_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [get_full_name [$pin instance]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        if {[llength $clocks] == 0 && [tied_spare $pin]} {
            incr spare_flops
        } elseif {$inst ni $macros} {
            lappend problems "$name has [llength $clocks] clocks"
        }
        continue
    }
    if {$spare_clock eq "sink" && [string match spare_* $inst]} {
        if {![held_spare [$pin instance]]} {
            lappend problems "spare flop $inst is clocked and its data are live"
            continue
        }
        dict lappend spare_pins [get_name [lindex $clocks 0]] $name
    }
    set clock [lindex $clocks 0]
    set time [latency $pin $clock]
    if {$time eq ""} {
        lappend problems "$name has no rising clock arrival"
        continue
    }
    dict set clock_of $name [get_name $clock]
    dict set arrival $name $time
    if {$inst in $macros} {
        dict lappend sram_pins $inst $name
    } else {
        dict set register_pin $inst $name
        dict lappend registers [get_name $clock] $name
    }
}

# ==============================================================================
# Figures
# ==============================================================================

proc median {sorted} {
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Prints one group's line and returns {min max spread mean}.
proc report_group {clock group pins} {
    set times [lsort -real [lmap pin $pins { dict get $::arrival $pin }]]
    set low [lindex $times 0]
    set high [lindex $times end]
    set average [mean $times]
    puts [format "clock_report: %s %s %d latency_min %.3f latency_median %.3f latency_max %.3f spread %.3f latency_mean %.3f" \
        $clock $group [llength $times] $low [median $times] $high [expr {$high - $low}] $average]
    list $low $high [expr {$high - $low}] $average
}

# Register clock pins of one clock among the instances that own the given pins
proc registers_of {pins clock} {
    set found {}
    foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin"} continue
        set inst [get_full_name [$pin instance]]
        if {![dict exists $::register_pin $inst]} continue
        set clock_pin [dict get $::register_pin $inst]
        if {[dict get $::clock_of $clock_pin] eq $clock} { dict set found $clock_pin 1 }
    }
    dict keys $found
}

set data_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
}
set output_starts [get_fanin -to [all_outputs] -startpoints_only -flat]

set figures {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![dict exists $registers $clock]} {
        lappend problems "$clock reaches no register"
        continue
    }
    dict set figures $clock registers [report_group $clock registers [dict get $registers $clock]]
    set mean_arrival [lindex [dict get $figures $clock registers] 3]
    if {[dict exists $spare_pins $clock]} {
        lassign [report_group $clock spare_flops [dict get $spare_pins $clock]] low high
        puts [format "clock_report: %s spare_flops to_mean_min %+.3f to_mean_max %+.3f" $clock \
            [expr {$low - $mean_arrival}] [expr {$high - $mean_arrival}]]
    }

    set ports [lsort -unique [concat [registers_of $data_pins $clock] [registers_of $output_starts $clock]]]
    if {![llength $ports]} {
        lappend problems "$clock has no port register"
    } else {
        dict set figures $clock port_registers [report_group $clock port_registers $ports]
        set gap [tcl::mathfunc::max {*}[lmap pin $ports { expr {abs([dict get $arrival $pin] - $mean_arrival)} }]]
        puts [format "clock_report: %s port_gap_max %.3f" $clock $gap]
        dict set figures $clock port_gap $gap
    }

    set srams [lsort [lmap {inst pins} $sram_pins { if {[dict get $clock_of [lindex $pins 0]] ne $clock} continue; set inst }]]
    if {[llength $srams]} {
        report_group $clock srams [lmap inst $srams { lindex [dict get $sram_pins $inst] 0 }]
    }
}

# ==============================================================================
# SRAMs against their own registers
# ==============================================================================

# Offsets are the SRAM's clock arrival less that of the registers, so a
# positive offset means the SRAM is clocked later.
if {![llength $macros]} { lappend problems "the block holds no SRAM" }
set sram_offsets {}
foreach inst [lsort $macros] {
    if {![dict exists $sram_pins $inst]} {
        lappend problems "SRAM $inst has no clock arrival"
        continue
    }
    if {[llength [dict get $sram_pins $inst]] != 1} {
        lappend problems "SRAM $inst has [llength [dict get $sram_pins $inst]] clocked pins"
        continue
    }
    set clock_pin [dict get $sram_pins $inst]
    set clock [dict get $clock_of $clock_pin]
    set time [dict get $arrival $clock_pin]
    set line [format "clock_report: %s sram %s pin %s latency %.3f" $clock $inst [get_property [get_pins $clock_pin] lib_pin_name] $time]

    set outputs [get_pins -quiet $inst/* -filter "direction == output"]
    set captures {}
    if {[llength $outputs]} {
        set captures [registers_of [get_fanout -from $outputs -endpoints_only -flat] $clock]
    }
    set inputs [lmap pin [get_pins -quiet $inst/* -filter "direction == input"] {
        if {[get_full_name $pin] eq $clock_pin} continue
        set pin
    }]
    set drivers {}
    if {[llength $inputs]} {
        set drivers [registers_of [get_fanin -to $inputs -startpoints_only -flat] $clock]
    }

    foreach {group pins} [list capture $captures driver $drivers] {
        if {![llength $pins]} {
            lappend problems "SRAM $inst has no $group register on $clock"
            append line " ${group}s 0"
            continue
        }
        set times [lmap pin $pins { dict get $arrival $pin }]
        set offset_mean [expr {$time - [mean $times]}]
        append line [format " %ss %d to_%s_mean %.3f to_%s_min %.3f to_%s_max %.3f" $group [llength $pins] \
            $group $offset_mean $group [expr {$time - [tcl::mathfunc::min {*}$times]}] \
            $group [expr {$time - [tcl::mathfunc::max {*}$times]}]]
        dict set sram_offsets "$inst $group" [list $clock $offset_mean]
    }
    puts $line
}

# ==============================================================================
# Verdict
# ==============================================================================

# A bound is one value for every clock or a list of clock and value pairs.
proc bound {name clock} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { return "" }
    set value [string trim $::env($name)]
    if {[llength $value] == 1} {
        set limit $value
    } elseif {[llength $value] % 2 == 0} {
        foreach named [dict keys $value] {
            if {[llength [get_clocks -quiet $named]] != 1} { error "clock_report: $name names no clock $named" }
        }
        if {![dict exists $value $clock]} { return "" }
        set limit [dict get $value $clock]
    } else {
        error "clock_report: cannot read $name \"$value\""
    }
    if {![string is double -strict $limit] || $limit < 0} { error "clock_report: cannot read $name \"$value\"" }
    return $limit
}

set checked 0
proc judge {what value limit} {
    if {$limit eq ""} return
    incr ::checked
    if {$value > $limit} { lappend ::problems [format "%s %.3f over %.3f ns" $what $value $limit] }
}

dict for {clock groups} $figures {
    judge "$clock register latency" [lindex [dict get $groups registers] 1] [bound CLOCK_LATENCY_MAX $clock]
    judge "$clock register spread" [lindex [dict get $groups registers] 2] [bound CLOCK_SPREAD_MAX $clock]
    if {[dict exists $groups port_registers]} {
        judge "$clock port register spread" [lindex [dict get $groups port_registers] 2] [bound CLOCK_PORT_SPREAD_MAX $clock]
        judge "$clock port register gap to the mean" [dict get $groups port_gap] [bound CLOCK_PORT_GAP_MAX $clock]
    }
}
dict for {key figure} $sram_offsets {
    lassign $key inst group
    lassign $figure clock offset
    judge "SRAM $inst offset to its ${group}s" [expr {abs($offset)}] [bound CLOCK_SRAM_OFFSET_MAX $clock]
}

set stage "[file tail $layout], $corner"
if {[llength $problems]} {
    set shown [join [lrange $problems 0 2] "; "]
    if {[llength $problems] > 3} { append shown "; and [expr {[llength $problems] - 3}] more" }
    foreach problem $problems { puts "clock_report: problem $problem" }
    puts "clock_report FAIL: $stage, $shown"
    exit 1
}
if {$checked} {
    set held [llength [concat {*}[dict values $spare_pins]]]
    puts "clock_report PASS: $stage, $checked bounds met, $spare_flops spare flops without a clock[expr {$spare_clock eq "sink" ? ", $held on the tree with their data held" : ""}]"
} else {
    puts "clock_report PASS: $stage, figures only (no bounds set)"
}
