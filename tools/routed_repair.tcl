# ============================================================================
# routed_repair.tcl
# laypnr's own repair of a routed level
# ============================================================================
# Sourced by the top's late-fix hook ahead of the project's own rounds.
# repair_routed_timing extracts, repairs, routes and extracts again, and
# undoes a round that loses. Its extraction is nominal, so the level's
# margin covers the slow corner's extra capacitance.
repair_routed_timing -setup_margin $::routed_repair_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rc_rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin]
