// ============================================================================
// evict_apart_force.sv
// Eviction forced beside an expiry, bound into the bench
// ============================================================================
// Built only for the evict_apart assertion's failing case. For the one
// cycle of the first expiry or skip after checking starts, the group state
// is told that an eviction clears a slot of the same group. The design never
// does this, and its assertion evict_apart must stop the run at the next edge.
module evict_apart_force;

  logic [3:0] group;

  initial begin
    if ($test$plusargs("evict_apart_case")) begin
      wait (bond_tb.checking);
      forever begin
        @(negedge bond_tb.core_clk);
        if (bond_tb.core_rst_n &&
            (bond_tb.dut.u_group_state.engine_fire || bond_tb.dut.u_group_state.skip_fire)) begin
          break;
        end
      end
      group = bond_tb.dut.u_group_state.ev_group;
      force bond_tb.dut.u_group_state.evict_group = group;
      force bond_tb.dut.u_group_state.evict_clear = 1'b1;
      $display("[%0.1f ns] evict apart case: eviction of group %0d forced beside its expiry or skip",
               bond_tb.now_ns(), group);
      @(negedge bond_tb.core_clk);
      release bond_tb.dut.u_group_state.evict_clear;
      release bond_tb.dut.u_group_state.evict_group;
      $display("[%0.1f ns] evict apart case: force released, the assertion did not stop the run",
               bond_tb.now_ns());
    end
  end

endmodule

bind bond_tb evict_apart_force u_evict_apart_force ();
