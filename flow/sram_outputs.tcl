# ------------------------------------------------------------------------------
# sram_outputs.tcl : SRAM read-data nets kept from repair
# ------------------------------------------------------------------------------

# A repair buffer on an SRAM's read data costs its capture path more than
# the load it takes off the macro (0.13 against 0.01 ns at the slow corner),
# and timing-driven global placement already adds one. With
# SRAM_OUTPUTS_UNBUFFERED each read-data net is kept as it stands from the
# floorplan on.
if {[info exists ::env(SRAM_OUTPUTS_UNBUFFERED)] && $::env(SRAM_OUTPUTS_UNBUFFERED)} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] setDoNotTouch 1
            incr kept
        }
    }
    puts "sram_outputs: $kept SRAM output nets kept unbuffered"
}
