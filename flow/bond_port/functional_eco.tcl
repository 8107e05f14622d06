# ============================================================================
# functional_eco.tcl
# Port partition: line re-enable skips its codeword
# ============================================================================
# The line engine's open_cleared flag is also set while the line is parked
# and its stored context holds no open packet, so the next word after a
# re-enable always reads the skip phase:
#   D = D_old | (parked & ~open)
# Bit 80 of each line's stored context is its open flag (the packed context
# from end_good at bit 0: end_waiting, pending_count[3], pending[48], crc[16],
# length[10], dropped, open).
set lines       6
set open_bit    80

proc functional_eco {} {
  for {set line 0} {$line < $::lines} {incr line} {
    set flop   [find_register "u_engine.open_cleared\[$line\]"]
    set parked [find_net "u_engine.parked\[$line\]"]
    set open   [find_net "u_engine.g_line\[$line\].stored\[$::open_bit\]"]

    set skip   [new_net eco_net_skip_$line]
    set next   [new_net eco_net_open_cleared_$line]
    set old    [move_d_pin $flop $next]
    add_cell sg13g2_nor2b_1 eco_skip_$line [list A $open B_N $parked Y $skip]
    add_cell sg13g2_or2_1 eco_open_cleared_$line [list A $old B $skip X $next] [$flop findITerm D]
  }
}
