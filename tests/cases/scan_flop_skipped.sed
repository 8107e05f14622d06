# ============================================================================
# scan_flop_skipped.sed
# Core chain one flop short, chunk_pos[22] bypassed
# ============================================================================
/^ sg13g2_sdfrbpq_1 \\u_drain\.started\[5\]\$_DFFE_PP0P_ /,/;$/s/\.SCD(\\u_drain\.chunk_pos\[22\] )/.SCD(\\u_drain.chunk_pos[23] )/
