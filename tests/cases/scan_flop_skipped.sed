# ============================================================================
# scan_flop_skipped.sed
# Core chain one flop short
# ============================================================================
# @FLOP@ takes the scan input of the flop before it, which drops out of the chain
/^ sg13g2_[a-z0-9_]* @FLOP@ (/,/;$/s/\.SCD(@SKIPPED_Q@)/.SCD(@BEFORE:text@)/
