# ============================================================================
# router_settings.tcl
# Top-level repair settings of the router's own
# ============================================================================
# Sourced by the top's routing hooks before each repair. At its default, the
# setup repair on the routed top stopped 0.36 ns short with 95% of the core
# still free (RSZ-9933), leaving a single-strength buffer on a 220 fF net of
# the assembler's head decode. One percent of the period is priced here at
# ten percent of area, the value the router names for a core with room.
set_opt_config -area_per_period 10
