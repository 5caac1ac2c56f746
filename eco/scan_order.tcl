# ------------------------------------------------------------------------------
# scan_order.tcl : scan chains of a routed block, as a table
# ------------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Source of a chain net, through buffers and delay cells
proc chain_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_order: net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$driver getMTerm] getName] ne "Q"} {
                error "scan_order: [$inst getName] drives a chain from [[$driver getMTerm] getName]"
            }
            return [list flop [$inst getName]]
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            error "scan_order: [$inst getName] ([[$inst getMaster] getName]) stands in a chain"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "scan_order: chain net [$net getName] is too deep"
}

set handle [open $::env(CHAINS_FILE) w]
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        puts $handle [list spare [$inst getName] [[$inst getMaster] getName] $connections]
        incr spares
        continue
    }
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    puts $handle [list flop [$inst getName] [[$inst getMaster] getName] {*}[chain_source [$scan_data getNet]]]
    incr flops
}

set ports 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    puts $handle [list out [$bterm getName] {*}[chain_source [$bterm getNet]]]
    incr ports
}
close $handle
puts "scan_order: $flops scan flops, $ports chain outputs, $spares spare cells"
