# ============================================================================
# density_layer_dropped.sed
# TopMetal2 figures taken out of a density log
# ============================================================================
/: TopMetal2 \+\(Area\|Density\) /d
