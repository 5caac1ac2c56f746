# ------------------------------------------------------------------------------
# rc_table_rules.tcl : fitted table with the extraction rules in force
# ------------------------------------------------------------------------------
# A LAYER_PARASITICS_FILE for trials: the flow's table, then the kit's rules,
# which laypnr's estimates then foretell extraction from at every step;
# -flow keeps them in force when the platform's scripts set values.

source [file join [file dirname [info script]] .. flow rc_table.tcl]
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
