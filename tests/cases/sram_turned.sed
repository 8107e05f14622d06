# ============================================================================
# sram_turned.sed
# Line-buffer SRAM 1 mirrored, pins away from the channel
# ============================================================================
/^ *- @INSTANCE@ /s/) @ORIENT@ ;$/) @MIRROR:text@ ;/
