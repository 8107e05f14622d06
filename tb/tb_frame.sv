// ============================================================================
// tb_frame.sv
// One Ethernet frame and the fragments that carry it
// ============================================================================
class tb_frame;

  int                group;
  int                index;
  byte unsigned      octets[$];
  bit                fcs_bad;
  tb_fragment        fragments[$];
  bit                complete;
  bit                matched;
  bit                matched_error;
  realtime           t_first_word;

  function new(int group, int index);
    this.group         = group;
    this.index         = index;
    this.fcs_bad       = 1'b0;
    this.complete      = 1'b0;
    this.matched       = 1'b0;
    this.matched_error = 1'b0;
    this.t_first_word  = 0;
  endfunction

  // GOOD when every fragment is GOOD, LOST when one is LOST, else MAYBE
  function bond_tb_pkg::fate_t fate();
    bit maybe;
    maybe = !complete;
    foreach (fragments[i]) begin
      if (fragments[i].fate == bond_tb_pkg::FATE_LOST) begin
        return bond_tb_pkg::FATE_LOST;
      end
      if (fragments[i].fate != bond_tb_pkg::FATE_GOOD) begin
        maybe = 1'b1;
      end
    end
    return maybe ? bond_tb_pkg::FATE_MAYBE : bond_tb_pkg::FATE_GOOD;
  endfunction

  function realtime last_end();
    realtime t;
    t = 0;
    foreach (fragments[i]) begin
      if (fragments[i].t_end > t) begin
        t = fragments[i].t_end;
      end
    end
    return t;
  endfunction

endclass
