// ============================================================================
// unsettled_corrupt.sv
// Running fragment spoiled behind a stop's loss, bound into the bench
// ============================================================================
// Built only for the failing case of the unsettled rule of the running
// ports' loss check. After the restart, one octet of a 384-byte fragment
// under way on a running line is changed before it enters a codeword, so
// its line sends it with a bad TC-CRC that the bench's model does not know
// of. Its frame lost a fragment of the stopped port at the stop and holds a
// later fragment of the restarted port, so egress shows neither, and
// RELEASED, one short, cannot tell which of the two the top did not release.
module unsettled_corrupt;

  int          stopped;
  int          index;
  real         restart_ns;
  line_encoder encoder;
  tb_fragment  target;
  tb_frame     frame;

  function automatic bit affected(int group);
    foreach (bond_tb.group_port[group][i]) begin
      if (bond_tb.group_port[group][i] == stopped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic tb_frame frame_of(tb_fragment fragment);
    foreach (bond_tb.model.frames[fragment.group][i]) begin
      if (bond_tb.model.frames[fragment.group][i].index == fragment.frame_index) begin
        return bond_tb.model.frames[fragment.group][i];
      end
    end
    return null;
  endfunction

  // Ahead of the fragment a fragment of the stopped port was cut, and after
  // that cut a fragment of the restarted port has started
  function automatic bit hidden_beside_other(tb_frame frame, tb_fragment fragment);
    bit cut;
    bit other;
    cut   = 1'b0;
    other = 1'b0;
    foreach (frame.fragments[k]) begin
      if (frame.fragments[k] == fragment && !cut) begin
        return 1'b0;
      end
      if (frame.fragments[k].port == stopped && frame.fragments[k].fate == bond_tb_pkg::FATE_LOST) begin
        cut = 1'b1;
      end else if (cut && frame.fragments[k].port == stopped && frame.fragments[k].started) begin
        other = 1'b1;
      end
    end
    return cut && other;
  endfunction

  initial begin
    if ($test$plusargs("unsettled_case")) begin
      if (!$value$plusargs("stop_port=%d", stopped)) begin
        stopped = 0;
      end
      wait (bond_tb.checking);
      wait (bond_tb.dsp_run[stopped] === 1'b1);
      wait (bond_tb.dsp_run[stopped] === 1'b0);
      wait (bond_tb.dsp_rst_n[stopped] === 1'b0);
      wait (bond_tb.dsp_rst_n[stopped] === 1'b1);
      restart_ns = bond_tb.now_ns();

      // a fragment of an affected group other than the held one
      target = null;
      while (target == null && bond_tb.now_ns() - restart_ns < 60000.0) begin
        @(posedge bond_tb.core_clk);
        for (int g = 0; g < 16 && target == null; g++) begin
          if (g == stopped || !affected(g)) begin
            continue;
          end
          foreach (bond_tb.group_port[g][i]) begin
            if (bond_tb.group_port[g][i] == stopped || target != null) begin
              continue;
            end
            encoder = bond_tb.ports[bond_tb.group_port[g][i]].encoder[bond_tb.group_line[g][i]];
            if (encoder.open_fragment() == null || encoder.packet_fragment.sop ||
                encoder.packet_fragment.fate != bond_tb_pkg::FATE_GOOD ||
                encoder.packet_index + 70 >= encoder.packet.size() - 2) begin
              continue;
            end
            frame = frame_of(encoder.packet_fragment);
            if (frame != null && hidden_beside_other(frame, encoder.packet_fragment)) begin
              target = encoder.packet_fragment;
              index  = encoder.packet_index + 70;
            end
          end
        end
      end
      if (target == null) begin
        $display("[%0.1f ns] unsettled case: no fragment of a running port to spoil", bond_tb.now_ns());
      end else begin
        encoder.packet[index] = encoder.packet[index] ^ 8'h01;
        $display("[%0.1f ns] unsettled case: group %0d ID %0d (port %0d line %0d, frame %0d) spoiled at octet %0d of %0d",
                 bond_tb.now_ns(), target.group, target.seq, target.port, target.line, target.frame_index, index,
                 encoder.packet.size());
      end
    end
  end

endmodule

bind bond_tb unsettled_corrupt u_unsettled_corrupt ();
