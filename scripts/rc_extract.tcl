# ------------------------------------------------------------------------------
# rc_extract.tcl : routed wiring and its OpenRCX extraction
# ------------------------------------------------------------------------------
# Environment: ODB_FILE, TECH_LEF, RCX_RULES, DEF_FILE, SPEF_FILE.

read_db $::env(ODB_FILE)

# The flow's set_layer_rc leaves its own via resistances in the database, and
# the rules hold none, so the kit's resistance of each cut is restored.
set tech [ord::get_db_tech]
set handle [open $::env(TECH_LEF)]
set layer ""
while {[gets $handle line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set found [$tech findLayer $layer]
        if {$found ne "NULL" && [$found getType] eq "CUT"} { $found setResistance $ohms }
    }
}
close $handle

# The DEF is written first, because extraction drops the router's patches.
write_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
