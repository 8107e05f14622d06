// ============================================================================
// other_loss_corrupt.sv
// Running port's fragment spoiled on its line, bound into the bench
// ============================================================================
// Built only for the failing case of the running ports' loss check. After
// the stop, one octet of a fragment under way on a running port is changed
// before it enters a codeword. The fragment lies inside a frame of a group
// with no line on the stopped port. Its line then sends it with a bad
// TC-CRC that the bench's model does not know of, so the top drops a
// fragment that the bench holds as good.
module other_loss_corrupt;

  int          stopped;
  int          index;
  line_encoder encoder;
  tb_fragment  target;

  function automatic bit clear_of_stop(int group);
    foreach (bond_tb.group_port[group][i]) begin
      if (bond_tb.group_port[group][i] == stopped) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if ($test$plusargs("other_loss_case")) begin
      if (!$value$plusargs("stop_port=%d", stopped)) begin
        stopped = 0;
      end
      wait (bond_tb.checking);
      wait (bond_tb.dsp_run[stopped] === 1'b1);
      wait (bond_tb.dsp_run[stopped] === 1'b0);

      // a fragment inside its frame, more than a codeword from its CRC
      target = null;
      while (target == null) begin
        @(posedge bond_tb.core_clk);
        for (int p = 0; p < 4 && target == null; p++) begin
          for (int l = 0; l < bond_pkg::LINES && target == null && p != stopped; l++) begin
            encoder = bond_tb.ports[p].encoder[l];
            if (encoder.open_fragment() != null && !encoder.packet_fragment.sop &&
                clear_of_stop(encoder.packet_fragment.group) && encoder.packet_index + 70 < encoder.packet.size() - 2) begin
              target = encoder.packet_fragment;
              index  = encoder.packet_index + 70;
            end
          end
        end
      end

      encoder.packet[index] = encoder.packet[index] ^ 8'h01;
      $display("[%0.1f ns] other loss case: group %0d ID %0d (port %0d line %0d, frame %0d) spoiled at octet %0d of %0d",
               bond_tb.now_ns(), target.group, target.seq, target.port, target.line, target.frame_index, index,
               encoder.packet.size());
    end
  end

endmodule

bind bond_tb other_loss_corrupt u_other_loss_corrupt ();
