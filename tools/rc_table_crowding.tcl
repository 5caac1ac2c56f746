# ------------------------------------------------------------------------------
# rc_table_crowding.tcl : fitted table with fitted crowding factors
# ------------------------------------------------------------------------------
# A LAYER_PARASITICS_FILE for trials: the flow's table, then the crowding
# factors of make rc-crowding-fit for laypnr's global-route estimates.

source [file join [file dirname [info script]] .. flow rc_table.tcl]
source [file join [file dirname [info script]] rc_crowding.tcl]
