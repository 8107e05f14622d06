# ============================================================================
# estimate_rules.tcl
# Estimates foretold from the extraction rules
# ============================================================================
# Sourced after the per-layer values of a level that sets estimate_from_rules.
# The router then estimates wires from the same rules as its extraction, and
# -flow keeps them in force over later per-layer values.
set_extraction_rules_file -flow $::rc_rules
