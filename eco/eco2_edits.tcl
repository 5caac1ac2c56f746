# ------------------------------------------------------------------------------
# eco2_edits.tcl : ECO 2 connections on spare cells
# ------------------------------------------------------------------------------

read_db $::env(ODB_FILE)
source [file join $::env(PROJECT_DIR) tools wire_shapes.tcl]
set block [ord::get_db_block]
set fanout_limit 8

proc find_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} { error "eco2_edits: $pattern matches [llength $found] cells" }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2_edits: [$inst getName]/$pin is open" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# A net whose wiring reaches a held layer can't be rerouted, since its old
# wires there would go.
proc held {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    foreach layer [layers $wire] {
        if {$layer in $::env(ECO_HELD_LAYERS)} { return 1 }
    }
    return 0
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }

# Nets that carry a net's value through buffers, from the root of its buffer
# tree down, with the nets one inverter away from them as the complement
proc copies {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    set same {}
    set complement {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend same $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend pending [[$inst findITerm X] getNet] }
            if {[is_inverter $inst]} { lappend complement [[$inst findITerm Y] getNet] }
        }
    }
    list $same $complement
}

# ==============================================================================
# Cells that the ECO reads or feeds
# ==============================================================================

# Bus bits in a cell's name carry a backslash
set rdata [dict create]
foreach bit {0 1 5} { dict set rdata $bit [find_inst [string cat {u_cfg_regs.cfg_rdata\\\[} $bit {\\\]*}]] }
set ack [find_inst u_cfg_regs.cfg_ack*]
set status_flop [dict get $rdata 5]
lassign [$status_flop getLocation] origin_x origin_y

proc distance {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    lassign [$driver getLocation] x y
    expr {hypot($x - $::origin_x, $y - $::origin_y)}
}

# The read data of a cfg_rdata bit, as {cell pin net}: the flop's D, or,
# where that net reaches a held layer, the value input of the gate that
# drives it, a nor2b whose other input blocks every clock without a read.
# The ECO's terms imply a read, so they can go on either side of that gate.
proc read_data {flop} {
    set net [pin_net $flop D]
    if {![held $net]} { return [list [$flop getName] D $net] }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_nor2b_1"} {
        error "eco2_edits: [$net getName] reaches a held layer and its driver is no nor2b"
    }
    set value [pin_net $driver B_N]
    if {[held $value]} { error "eco2_edits: [$value getName] reaches a held layer too" }
    return [list [$driver getName] B_N $value]
}

set read_pins [dict create]
foreach bit {0 1 5} { dict set read_pins $bit [read_data [dict get $rdata $bit]] }

# The new register joins the chain after the STATUS bit's flop. It takes
# that flop's clk_cfg leaf if it has room for a sink, else the ungated
# clk_cfg net with room that lies deepest in the tree, a leaf of flops
# first, the nearest among equals. A net one level up clocks the register
# earlier than the flops of the leaves.
proc ungated_depth {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $depth] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} { return {"" 0} }
        set net [pin_net $driver A]
    }
    return {"" 0}
}

proc flop_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} { return 0 }
    }
    return 1
}

proc leaf_room {net} {
    expr {![llength [$net getBTerms]] && ![held $net] && [loads_of $net] + 1 <= $::fanout_limit}
}

set leaves {}
set seen {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set net [$iterm getNet]
    if {$net in $seen} continue
    lappend seen $net
    lassign [ungated_depth $net] clock depth
    if {$clock eq "clk_cfg" && [leaf_room $net]} {
        lappend leaves [list [flop_leaf $net] $depth [distance $net] $net]
    }
}
set clock_net [pin_net $status_flop CLK]
if {![leaf_room $clock_net]} {
    set clock_net ""
    set ranked [lsort -real -index 2 $leaves]
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    if {[llength $ranked]} {
        lassign [lindex $ranked 0] leaf_of_flops depth far clock_net
        puts "eco2_edits: clock taken from [$clock_net getName], depth $depth, [expr {$leaf_of_flops ? "a leaf of flops" : "ahead of the leaves"}]"
    }
}
if {$clock_net eq ""} { error "eco2_edits: no ungated clk_cfg leaf has room for a sink" }
set chain_net [pin_net $status_flop Q]
set chain_next {}
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend chain_next $iterm }
}
if {[llength $chain_next] != 1} { error "eco2_edits: [$status_flop getName] feeds [llength $chain_next] scan inputs" }
set chain_next [lindex $chain_next 0]

# ==============================================================================
# Logic on spare cells
# ==============================================================================

# Each line is a spare kind and its pins' signals; a pin left out stays tied
# low. A signal is a net of the block named below, or a new net (eco2_*).
# Address decode: 0x00 and 0x08, and the writable addresses 0x02 to 0x07
# and 0x09; the transfers accepted in this clock; ID bits 0 and 1; and
# write_ignored, set by a write to no writable register and cleared by a
# read of STATUS, which returns it in bit 5.
set gates {
    sg13g2_nor2_1  {A addr7 B addr6 Y eco2_addr_76_zero}
    sg13g2_nor2_1  {A addr5 B addr4 Y eco2_addr_54_zero}
    sg13g2_nor2_1  {A addr2 B addr1 Y eco2_addr_21_zero}
    sg13g2_nand2_1 {A eco2_addr_76_zero B eco2_addr_54_zero Y eco2_addr_upper_n}
    sg13g2_nand2_1 {A eco2_addr_21_zero B addr0_n Y eco2_addr_low_n}
    sg13g2_nor2_1  {A eco2_addr_upper_n B eco2_addr_low_n Y eco2_addr_id_status}
    sg13g2_nand2_1 {A eco2_addr_21_zero B addr0 Y eco2_addr_nine_n}
    sg13g2_mux2_1  {A0 eco2_addr_21_zero A1 eco2_addr_nine_n S addr3 X eco2_writable_low_n}
    sg13g2_inv_1   {A we Y eco2_we_n}
    sg13g2_and2_1  {A accept B eco2_we_n X eco2_read}
    sg13g2_and2_1  {A accept B we X eco2_write}
    sg13g2_and2_1  {A eco2_read B eco2_addr_id_status X eco2_read_id_status}
    sg13g2_mux2_1  {A0 eco2_read_id_status S addr3 X eco2_read_id}
    sg13g2_and2_1  {A eco2_read_id_status B addr3 X eco2_read_status}
    sg13g2_mux2_1  {A0 rdata0 S eco2_read_id X eco2_rdata_0}
    sg13g2_or2_1   {A rdata1 B eco2_read_id X eco2_rdata_1}
    sg13g2_o21ai_1 {A1 eco2_addr_upper_n A2 eco2_writable_low_n B1 eco2_write Y eco2_set_n}
    sg13g2_inv_1   {A eco2_read_status Y eco2_read_status_n}
    sg13g2_nand2_1 {A write_ignored B eco2_read_status_n Y eco2_hold_n}
    sg13g2_nand2_1 {A eco2_set_n B eco2_hold_n Y eco2_write_ignored_next}
    sg13g2_a21oi_1 {A1 eco2_read_status A2 write_ignored B1 rdata5 Y eco2_rdata_5_n}
    sg13g2_inv_1   {A eco2_rdata_5_n Y eco2_rdata_5}
    sg13g2_sdfrbpq_1 {D eco2_write_ignored_next CLK clock RESET_B reset SCE scan_en SCD chain Q write_ignored}
}

set uses [dict create]
foreach {master pins} $gates {
    foreach {pin signal} $pins { dict incr uses $signal }
}

# ==============================================================================
# Nets of the block, each with room for its new loads
# ==============================================================================

# A copy through buffers serves where the net itself has no room under the
# fanout limit or reaches a held layer; ports are left to their buffers.
proc room {net count} {
    expr {![llength [$net getBTerms]] && ![held $net] && [loads_of $net] + $count <= $::fanout_limit}
}

proc tap {net count} {
    lassign [copies $net] same complement
    foreach candidate [lsort -real -index 0 [lmap net $same { list [distance $net] $net }]] {
        if {[room [lindex $candidate 1] $count]} { return [list [lindex $candidate 1] 0] }
    }
    foreach candidate [lsort -real -index 0 [lmap net $complement { list [distance $net] $net }]] {
        if {[room [lindex $candidate 1] $count]} { return [list [lindex $candidate 1] 1] }
    }
    error "eco2_edits: no copy of [$net getName] has room for $count loads off the held layers"
}

set nets [dict create]
set complements {}
set sources [dict create we [[$block findBTerm cfg_we] getNet] accept [pin_net $ack D] \
    reset [pin_net $status_flop RESET_B] scan_en [pin_net $status_flop SCE]]
for {set bit 0} {$bit < 8} {incr bit} { dict set sources addr$bit [[$block findBTerm "cfg_addr\[$bit\]"] getNet] }

# An address bit that is read in both senses takes one of them from the
# block and the other from a spare inverter.
dict for {signal source} $sources {
    set count [expr {[dict exists $uses $signal] ? [dict get $uses $signal] : 0}]
    set inverse_count [expr {[dict exists $uses ${signal}_n] ? [dict get $uses ${signal}_n] : 0}]
    if {!$count && !$inverse_count} continue
    lassign [tap $source [expr {max($count, $inverse_count)}]] net inverted
    if {!$inverse_count && $inverted} { error "eco2_edits: $signal is found only inverted" }
    if {!$inverted} {
        dict set nets $signal [$net getName]
        if {$inverse_count} { lappend complements sg13g2_inv_1 [list A $signal Y eco2_${signal}_n] }
        dict set nets ${signal}_n eco2_${signal}_n
    } else {
        dict set nets ${signal}_n [$net getName]
        lappend complements sg13g2_inv_1 [list A ${signal}_n Y eco2_$signal]
        dict set nets $signal eco2_$signal
    }
}
set gates [concat $complements $gates]

foreach bit {0 1 5} {
    set net [lindex [dict get $read_pins $bit] 2]
    if {[loads_of $net] - 1 + [dict get $uses rdata$bit] > $fanout_limit} { error "eco2_edits: [$net getName] has no room" }
    dict set nets rdata$bit [$net getName]
}
dict set nets clock [$clock_net getName]
dict set nets chain [$chain_net getName]
dict set nets write_ignored u_cfg_regs.write_ignored

# ==============================================================================
# Spares, nearest groups first
# ==============================================================================

# A spare whose pins the router found shut in by held wires on an earlier
# attempt is passed over.
set blocked {}
if {[file exists $::env(SPARES_BLOCKED)]} {
    set handle [open $::env(SPARES_BLOCKED)]
    set blocked [split [string trim [read $handle]] "\n"]
    close $handle
}

set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_configuration_* $name] || [string match spare_*_tie_* $name] || $name in $blocked} continue
    lassign [$inst getLocation] x y
    dict lappend free [[$inst getMaster] getName] [list [expr {hypot($x - $origin_x, $y - $origin_y)}] $inst]
}
dict for {master entries} $free { dict set free $master [lsort -real -index 0 $entries] }

# ==============================================================================
# Edits
# ==============================================================================

set edits {}
set used {}
set touched {}
set new_nets {}
set dbu [$block getDbUnitsPerMicron]

foreach {master pins} $gates {
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "eco2_edits: no spare $master left" }
    lassign [lindex [dict get $free $master] 0] far inst
    dict set free $master [lrange [dict get $free $master] 1 end]
    lappend used [list [$inst getName] $master [format %.1f [expr {$far / $dbu}]]]
    foreach {pin signal} $pins {
        set net [expr {[dict exists $nets $signal] ? [dict get $nets $signal] : $signal}]
        if {[$block findNet $net] eq "NULL" && $net ni $new_nets} {
            lappend new_nets $net
            lappend edits [list eco_new_net $net]
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend edits [list eco_disconnect [$inst getName] $pin]
            lappend touched [[$iterm getNet] getName]
        }
        lappend edits [list eco_connect [$inst getName] $pin $net]
        lappend touched $net
    }
    if {$master eq "sg13g2_sdfrbpq_1"} { set register $inst }
}

# New read data into the flops or their read gates, and the register into
# the chain
foreach bit {0 1 5} {
    lassign [dict get $read_pins $bit] cell pin net
    lappend touched [$net getName] eco2_rdata_$bit
    lappend edits [list eco_disconnect $cell $pin] [list eco_connect $cell $pin eco2_rdata_$bit]
}
lappend touched [$chain_net getName]
lappend edits [list eco_disconnect [[$chain_next getInst] getName] SCD] \
    [list eco_connect [[$chain_next getInst] getName] SCD u_cfg_regs.write_ignored]

# ==============================================================================
# Edit list and spares used
# ==============================================================================

set handle [open $::env(EDITS_FILE) w]
puts $handle "# ECO 2 edits on [file tail $::env(ODB_FILE)], written by eco/eco2_edits.tcl; do not edit."
foreach edit $edits { puts $handle $edit }
close $handle

set handle [open $::env(SPARES_FILE) w]
foreach entry $used { puts $handle [format "%-40s %-16s %8s um" {*}$entry] }
close $handle

puts "eco2_edits: taps [lmap {signal net} $nets { expr {[string match eco2_* $net] ? [continue] : "$signal=$net"} }]"
puts "eco2_edits: [llength $used] spares, [llength $new_nets] new nets, [llength [lsort -unique $touched]] nets to route,\
    [llength $edits] edits; register [$register getName] on [$clock_net getName], chain before [[$chain_next getInst] getName]"
