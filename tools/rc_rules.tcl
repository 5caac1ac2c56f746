# ------------------------------------------------------------------------------
# rc_rules.tcl : estimates foretold from the kit's extraction rules
# ------------------------------------------------------------------------------
# Sourced after the RC table. laypnr's default estimate model (forecast)
# then prices wires from the rules; the table's values stop counting for
# estimates until a later set_layer_rc or set_wire_rc ends the rules.

set_extraction_rules_file $::env(RCX_RULES)
