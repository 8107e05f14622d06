# ============================================================================
# functional_eco.tcl
# Top: eviction waits for freed cells
# ============================================================================
# The slot table's eviction machine leaves its idle state only while no
# freed cells are in the cell list's walk or free queue. In the idle state
# (all state bits 0 from reset) a busy list holds the state, and the tried
# count, which the idle state clears on a request and holds otherwise:
#   block      = idle & (walk_busy | queue_count != 0)
#   ev_state D = D_old & ~block
#   ev_tried D = D_old | (block & Q)
# The old next state arrives late, so it takes the fast pin of one gate,
# placed at the flip-flop. State bit 0 already drives eight pins, the
# kit's fanout limit, so the idle decode starts from the design's own NOR
# of bits 0 and 1.
proc state_low_pair {bit0 bit1} {
  foreach iterm [$bit1 getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [lmap pin {A B} {[pin_net $inst $pin] getName}]
    if {[lsort $inputs] eq [lsort [list [$bit0 getName] [$bit1 getName]]]} {
      return [pin_net $inst Y]
    }
  }
  error "functional eco: no NOR2 of [$bit0 getName] and [$bit1 getName]"
}

proc functional_eco {} {
  set state [lmap bit {0 1 2} {find_net "u_slot_table.ev_state\[$bit\]"}]
  set busy  [list [find_net u_cell_list.walk_busy] \
                  {*}[lmap bit {0 1 2} {find_net "u_cell_list.queue_count\[$bit\]"}]]
  set low   [state_low_pair [lindex $state 0] [lindex $state 1]]

  set idle      [new_net eco_net_evict_idle]
  set list_busy [new_net eco_net_evict_list_busy]
  set block     [new_net eco_net_evict_block]
  set free      [new_net eco_net_evict_free]
  add_cell sg13g2_nor2b_1 eco_evict_idle [list A [lindex $state 2] B_N $low Y $idle]
  add_cell sg13g2_or4_1 eco_evict_list_busy [list A [lindex $busy 0] B [lindex $busy 1] C [lindex $busy 2] \
    D [lindex $busy 3] X $list_busy]
  add_cell sg13g2_and2_1 eco_evict_block [list A $idle B $list_busy X $block]
  add_cell sg13g2_nand2_1 eco_evict_free [list A $idle B $list_busy Y $free]

  foreach bit {0 1 2} {
    set flop [find_register "u_slot_table.ev_state\[$bit\]"]
    set next [new_net eco_net_ev_state_$bit]
    set old  [move_d_pin $flop $next]
    add_cell sg13g2_and2_2 eco_ev_state_$bit [list A $old B $free X $next] [$flop findITerm D]
  }
  foreach bit {0 1 2 3 4} {
    set flop [find_register "u_slot_table.ev_tried\[$bit\]"]
    set held [pin_net $flop Q]
    set next [new_net eco_net_ev_tried_$bit]
    set old  [move_d_pin $flop $next]
    add_cell sg13g2_a21o_2 eco_ev_tried_$bit [list A1 $block A2 $held B1 $old X $next] [$flop findITerm D]
  }
}
