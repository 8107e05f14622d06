# ============================================================================
# reset_budget_removed.sed
# Drops the raw resets' path delay bounds from written constraints
# ============================================================================
/^set_max_delay/{
:statement
/[0-9]$/!{N;b statement}
/rst_n/d
}
