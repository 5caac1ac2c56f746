# ------------------------------------------------------------------------------
# handoff_check.tcl : hand-off netlist, Liberty, SPEF and SDC read back
# ------------------------------------------------------------------------------
# Seen to fail on a copy of the views with the Liberty port mask_eol renamed,
# the SDC port cfg_req misspelt and one netlist cell unknown to the kit, run
# as make handoff-checks HANDOFF_DIR=COPY.

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "handoff_check: FAIL $text"
}

# Output of a report as text
proc report_text {args} {
    sta::redirect_string_begin
    catch {{*}$args}
    return [sta::redirect_string_end]
}

# ==============================================================================
# Netlist, linked with the kit's cells and the SRAM
# ==============================================================================

foreach library $::env(LIBERTY_FILES) { read_liberty $library }
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

set cells 0
foreach inst [get_cells *] {
    incr cells
    if {[$inst liberty_cell] eq "NULL"} { fault "netlist: [get_full_name $inst] has no Liberty cell" }
}
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
if {!$cells || ![dict size $ports]} { fault "netlist: $cells cells and [dict size $ports] ports" }
puts "handoff_check: netlist links, $cells cells, [dict size $ports] ports"

# ==============================================================================
# Liberty views
# ==============================================================================

# The bus pins stand beside their bits, so only the bits are compared.
foreach view $::env(VIEW_LIBERTY_FILES) {
    read_liberty $view
    set library [get_name [lindex [get_libs -quiet [file rootname [file tail $view]]] 0]]
    set cell [get_lib_cells -quiet $library/$::env(TOP)]
    if {$library eq "" || $cell eq ""} { fault "[file tail $view]: no cell $::env(TOP)"; continue }
    set found {}
    foreach pin [get_lib_pins $library/$::env(TOP)/*] {
        if {[$pin is_bus]} continue
        dict set found [get_name $pin] [get_property $pin direction]
    }
    foreach name [dict keys $ports] {
        if {![dict exists $found $name]} {
            fault "[file tail $view]: port $name missing"
        } elseif {[dict get $found $name] ne [dict get $ports $name]} {
            fault "[file tail $view]: port $name is [dict get $found $name], not [dict get $ports $name]"
        }
    }

    # Each view must carry its own corner, not the slowest one loaded
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $library -> volts decimals minus degrees]
        || ![regexp {nom_voltage : ([0-9.]+);} $text -> voltage]
        || ![regexp {nom_temperature : (-?[0-9.]+);} $text -> temperature]
        || ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)[,"]} $text -> insertion]} {
        fault "[file tail $view]: corner, nominal conditions or clock tree delay not read"
        continue
    }
    set temperature_wanted [expr {($minus eq "m" ? -1 : 1) * $degrees}]
    if {abs($voltage - "$volts.$decimals") > 1e-6 || abs($temperature - $temperature_wanted) > 1e-6} {
        fault "[file tail $view]: written at $voltage V and $temperature C"
    }
    lappend insertions [list $voltage $insertion [file tail $view]]
    puts "handoff_check: [file tail $view] read, [dict size $found] pins, $voltage V, $temperature C, clock tree delay $insertion ns (first clock)"
}

# The clock tree is faster at a higher supply
set previous ""
foreach entry [lsort -real -index 0 [expr {[info exists insertions] ? $insertions : {}}]] {
    lassign $entry voltage insertion name
    if {$previous ne "" && $insertion >= [lindex $previous 1]} {
        fault "$name has a clock tree delay of $insertion ns, not less than the [lindex $previous 1] ns of [lindex $previous 2]"
    }
    set previous $entry
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A driver without a load has no wire, so only those may stay unannotated.
foreach spef $::env(SPEF_FILES) {
    read_spef $spef
    set text [report_text report_parasitic_annotation -report_unannotated]
    set lines [split $text "\n"]
    set open 0
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        # A port's net carries the port's name in a Verilog netlist
        if {[set pin [get_pins -quiet $name]] ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fault "[file tail $spef]: unannotated $name is no pin or port"
            continue
        }
        set loads {}
        if {$net ne ""} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
        if {[llength $loads]} { fault "[file tail $spef]: $name drives [llength $loads] pins but has no parasitics" }
        incr open
    }
    if {![regexp {Found (\d+) unannotated} $text -> count] || $count != $open} {
        fault "[file tail $spef]: annotation report not read"
    }
    puts "handoff_check: [file tail $spef] annotates every driver with a load ($open without one)"
}

# ==============================================================================
# Constraints
# ==============================================================================

# A tool at the chip lacks the sign-off procedures, so the file must hold
# resolved delays only. Slack is reported at the Liberty corner loaded.
read_spef $::env(TIMING_SPEF_FILE)
foreach sdc $::env(SDC_FILES) {
    set text [read [set channel [open $sdc]]]
    close $channel
    if {[regexp -line {^\s*source\s} $text] || [string match *at_mean_arrival* $text]} {
        fault "[file tail $sdc]: still sources a procedure"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { fault "[file tail $sdc]: $message"; continue }
    foreach line [split $output "\n"] {
        if {[string match -nocase *warning* $line]} { fault "[file tail $sdc]: $line" }
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "handoff_check: %s read, worst setup %.3f ns, hold %.3f ns" [file tail $sdc] \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

if {[llength $faults]} {
    puts "handoff_check: [llength $faults] faults"
    exit 1
}
puts "handoff_check: passed"
