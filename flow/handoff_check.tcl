# ------------------------------------------------------------------------------
# handoff_check.tcl : hand-off netlist, Liberty, SPEF and SDC read back
# ------------------------------------------------------------------------------
# Seen to fail on copies of the views with the Liberty port mask_eol renamed,
# the SDC port cfg_req misspelt, one netlist cell unknown to the kit, one
# antenna diode taken out of the physical netlist, one diode left in the
# logical one and the net of cfg_addr[0] taken out of the typical SPEF, run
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

set netlist [file tail $::env(NETLIST_FILE)]
set cells 0
set counts {}
foreach inst [get_cells *] {
    incr cells
    if {[$inst liberty_cell] eq "NULL"} { fault "$netlist: [get_full_name $inst] has no Liberty cell" }
    dict incr counts [get_property $inst ref_name]
}
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
if {!$cells || ![dict size $ports]} { fault "$netlist: $cells cells and [dict size $ports] ports" }
puts "handoff_check: $netlist links, $cells cells, [dict size $ports] ports"

# ==============================================================================
# Cells of the netlist against the routed DEF
# ==============================================================================

# Fill, tap and antenna cells are physical only. The physical netlist holds
# exactly the DEF's cells, and the logical one all but those.
set physical {}
foreach lef $::env(CELL_LEF_FILES) {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        regexp {^\s*MACRO\s+(\S+)} $line -> macro
        if {[regexp {^\s*CLASS\s+(CORE\s+(SPACER|WELLTAP|ANTENNACELL)|ENDCAP)\y} $line]} { lappend physical $macro }
    }
    close $channel
}
if {![llength $physical]} { fault "no physical-only cell class read from $::env(CELL_LEF_FILES)" }

set placed {}
set channel [open $::env(DEF_FILE)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line -> declared]} { set section components; continue }
    if {$section ne "components"} continue
    if {[regexp {^END COMPONENTS} $line]} break
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} { dict incr placed $master }
}
close $channel
set total 0
dict for {master count} $placed { incr total $count }
if {![info exists declared] || $total != $declared} { fault "components of $::env(DEF_FILE) not read" }

set keep_physical [expr {$::env(PHYSICAL_CELLS) eq "1"}]
set masters [lsort -unique [concat [dict keys $placed] [dict keys $counts]]]
set left_out 0
foreach master $masters {
    set want [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {!$keep_physical && $master in $physical} {
        incr left_out $want
        set want 0
    }
    if {$have != $want} { fault "$netlist has $have $master, the DEF gives $want" }
}
if {$keep_physical} {
    puts "handoff_check: $netlist holds every cell of the DEF, $total of [llength $masters] types"
} else {
    puts "handoff_check: $netlist holds every cell of the DEF but its $left_out physical-only ones"
}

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

    # Each view must carry its own corner, not the slowest one loaded, and is
    # named TOP_MODE_CORNER
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {_([^_]+)_[^_]+_(\d+)p(\d+)V_(m?)(\d+)C$} $library -> mode volts decimals minus degrees]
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
    dict lappend insertions $mode [list $voltage $insertion [file tail $view]]
    puts "handoff_check: [file tail $view] read, [dict size $found] pins, $voltage V, $temperature C, clock tree delay $insertion ns (first clock)"
}

# The clock tree is faster at a higher supply
dict for {mode entries} [expr {[info exists insertions] ? $insertions : {}}] {
    set previous ""
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry voltage insertion name
        if {$previous ne "" && $insertion >= [lindex $previous 1]} {
            fault "$name has a clock tree delay of $insertion ns, not less than the [lindex $previous 1] ns of [lindex $previous 2]"
        }
        set previous $entry
    }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A driver without a load has no wire, so only those may stay unannotated.
# Each file is read under its own name, so that no net keeps the
# parasitics of another file.
foreach spef $::env(SPEF_FILES) {
    read_spef -name [file tail $spef] $spef
    set text [report_text report_parasitic_annotation -name [file tail $spef] -report_unannotated]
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
        # An open output, such as a spare cell's, has no net at all
        set loads {}
        if {$net ne "" && $net ne "NULL"} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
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
if {[llength $::env(SDC_FILES)]} { read_spef $::env(TIMING_SPEF_FILE) }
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
