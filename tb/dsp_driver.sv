// ============================================================================
// dsp_driver.sv
// DSP chip model driving one upstream bus
// ============================================================================
module dsp_driver (
  input  logic                          tick,
  input  logic                          clock_running,
  output logic [15:0]                   dsp_data,
  output logic [3:0]                    dsp_line,
  output logic                          dsp_valid,
  input  logic [bond_pkg::LINES-1:0]    dsp_xoff
);

  localparam int LINES = bond_pkg::LINES;

  dsp_port state;

  initial begin
    state     = null;
    dsp_data  = 16'h0000;
    dsp_line  = 4'h0;
    dsp_valid = 1'b0;
  end

  // ==========================================================================
  // Line choice
  // ==========================================================================
  // A line under xoff may still send xoff_lag words, as the DSP does while
  // the request travels through the pads and the board.
  function automatic bit may_send(int l);
    int to_end;
    if (!state.active[l]) begin
      return 1'b0;
    end
    if (state.stop_before_end[l]) begin
      to_end = state.encoder[l].octets_to_end();
      if (to_end >= 1 && to_end <= 2) begin
        return 1'b0;
      end
    end
    if (state.ignore_xoff_words > 0 || !clock_running || state.xoff_ignored[l]) begin
      return 1'b1;
    end
    return !dsp_xoff[l] || state.allowance[l] > 0;
  endfunction

  function automatic int pick_line();
    int l;
    for (int i = 0; i < LINES; i++) begin
      l = (state.next_line + i) % LINES;
      if (may_send(l)) begin
        return l;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Bus
  // ==========================================================================
  always @(posedge tick) begin
    int           l;
    bit           any_xoff;
    byte unsigned first;
    byte unsigned second;
    if (state != null) begin
      if (clock_running) begin
        state.last_edge = $realtime;
      end

      // xoff edges and allowances
      any_xoff = 1'b0;
      for (int i = 0; i < LINES; i++) begin
        if (clock_running) begin
          if (dsp_xoff[i] && !state.xoff_seen[i]) begin
            state.allowance[i] = state.xoff_lag;
          end
          state.xoff_seen[i] = dsp_xoff[i];
          if (dsp_xoff[i] && state.active[i]) begin
            any_xoff = 1'b1;
            state.xoff_cycles[i]++;
          end
        end
      end
      if (state.measuring) begin
        state.measured_cycles++;
        if (any_xoff) begin
          state.throttled = 1'b1;
        end
      end

      // one word a cycle
      l = state.enabled ? pick_line() : -1;
      if (state.bad_line_countdown > 0) begin
        state.bad_line_countdown--;
      end
      if (state.enabled && state.bad_line_words > 0 && state.bad_line_countdown == 0) begin
        dsp_data                 <= 16'($urandom);
        dsp_line                 <= 4'(LINES + int'($urandom % (16 - LINES)));
        dsp_valid                <= 1'b1;
        state.bad_line_words     -= 1;
        state.bad_line_countdown  = state.bad_line_spacing;
        state.bad_words_sent++;
      end else if (l >= 0) begin
        first  = state.encoder[l].next_octet($realtime);
        second = state.encoder[l].next_octet($realtime);
        dsp_data  <= {first, second};
        dsp_line  <= 4'(l);
        dsp_valid <= 1'b1;
        if (state.ignore_xoff_words > 0) begin
          state.ignore_xoff_words--;
        end else if (clock_running && dsp_xoff[l] && state.allowance[l] > 0) begin
          state.allowance[l]--;
        end
        state.next_line = (l + 1) % LINES;
        state.words_sent++;
        state.line_words[l]++;
        if (state.measuring && !dsp_xoff[l]) begin
          state.measured_words++;
        end
      end else if (state.idle_line >= 0) begin
        dsp_valid <= 1'b0;
        dsp_data  <= state.idle_data;
        dsp_line  <= 4'(state.idle_line);
      end else begin
        dsp_valid <= 1'b0;
        dsp_data  <= 16'($urandom);
        dsp_line  <= 4'($urandom);
      end
    end
  end

endmodule
