# ------------------------------------------------------------------------------
# scan_netlist.tcl : a new netlist given the routed block's chains
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MACRO_NAME).lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_verilog $::env(NETLIST_IN)
link_design $::env(TOP)

set block [ord::get_db_block]
set db [ord::get_db]

# ==============================================================================
# Chains of the routed block
# ==============================================================================

set sources [dict create]
set masters [dict create]
set outputs [dict create]
set spares {}
set handle [open $::env(CHAINS_FILE)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        flop {
            dict set masters [lindex $line 1] [lindex $line 2]
            dict set sources [lindex $line 1] [lrange $line 3 4]
        }
        out { dict set outputs [lindex $line 1] [lrange $line 2 3] }
        spare { lappend spares [lrange $line 1 3] }
    }
}
close $handle

# A flop that the new netlist drops passes its place in the chain on to
# the flop after it.
set dropped {}
proc chain_net {source} {
    global block sources dropped
    lassign $source kind name
    while {$kind eq "flop" && [$block findInst $name] eq "NULL"} {
        if {$name ni $dropped} { lappend dropped $name }
        lassign [dict get $sources $name] kind name
    }
    if {$kind eq "port"} { return [[$block findBTerm $name] getNet] }
    set q [[$block findInst $name] findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        $q connect $net
    }
    return $net
}

# ==============================================================================
# Scan flops as in the routed block
# ==============================================================================

proc rebuild {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set rebuilt [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$rebuilt findITerm $pin] connect $net }
    return $rebuilt
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach name [dict keys $masters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$db findMaster [dict get $masters $name]]
    if {[[$inst getMaster] getName] ne [$master getName]} { set inst [rebuild $inst $master] }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]
        && ![dict exists $masters [$inst getName]]} {
        error "scan_netlist: [$inst getName] is a new flop, which no chain holds"
    }
}

foreach name [dict keys $sources] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    [$inst findITerm SCD] connect [chain_net [dict get $sources $name]]
}

# Chain outputs, which the RTL ties low
foreach port [dict keys $outputs] {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $old
    }
    $bterm connect [chain_net [dict get $outputs $port]]
}

# ==============================================================================
# Spare cells of the routed block, as they are connected there
# ==============================================================================

foreach spare $spares {
    lassign $spare name master_name connections
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        [$inst findITerm $pin] connect $net
    }
}

puts "scan_netlist: [llength $spares] spare cells"
puts "scan_netlist: $swapped scan flops, [dict size $outputs] chain outputs, dropped from chains: $dropped"

# ==============================================================================
# Chain report
# ==============================================================================

source [file join $::env(PROJECT_DIR) eco chain_report.tcl]
write_chain_report $block [dict keys $outputs] $::env(CHAINS_REPORT)

write_verilog $::env(NETLIST_OUT)
