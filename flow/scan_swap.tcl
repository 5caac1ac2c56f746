# ------------------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin
# ------------------------------------------------------------------------------

# Runs after the floorplan and before the power grid: on this kit the swap
# fails once the grid is built.
source [file join $::env(PROJECT_DIR) flow scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set pairs [scan_pairs]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_swap: no scan_en net" }

# swapMaster needs equal pin counts, so each flop is rebuilt under its own
# name on the scan master, with its connections carried over.
proc rebuild {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if {$scan eq "NULL"} { error "scan_swap: $name could not be rebuilt on [$master getName]" }
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    return $scan
}

set swapped 0
set already 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $pairs $master]} {
        set scan [rebuild $inst [$db findMaster [dict get $pairs $master]]]
        [$scan findITerm SCE] connect $scan_en
        incr swapped
    } elseif {$master in [dict values $pairs]} {
        incr already
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *gcp* $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
}

puts "scan_swap: $swapped flops swapped, $already were scan flops already"
if {$swapped + $already == 0} { error "scan_swap: no flops found" }

source [file join [file dirname [info script]] sram_outputs.tcl]
