# ------------------------------------------------------------------------------
# read_def.tcl : a routed DEF saved as a stage database
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef [file normalize $lef]
}
read_def [file normalize $::env(DEF_FILE)]

# The grid's supply rules, which a DEF does not carry; without them the
# final report warns (ODB-0378)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

write_db $::env(ODB_FILE)
