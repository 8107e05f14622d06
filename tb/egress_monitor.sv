// ============================================================================
// egress_monitor.sv
// Egress back-pressure, protocol checks and frame collection
// ============================================================================
module egress_monitor (
  input  logic        clk,
  input  logic        checking,
  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [31:0] eg_data,
  input  logic [3:0]  eg_group,
  input  logic        eg_sof,
  input  logic        eg_eof,
  input  logic [1:0]  eg_bytes,
  input  logic        eg_err
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW    = 3;

  bond_ref       model;
  int            ready_mode;
  int            ready_percent;
  int            burst_on;
  int            burst_off;
  int            burst_count;
  byte unsigned  collected[16][$];
  bit            open[16];
  bit            held;
  logic [44:0]   held_fields;
  longint        words;
  longint        cycles;
  longint        busy_cycles;
  realtime       last_word[16];
  realtime       sof_time[16];
  realtime       word_times[16][$];
  longint        negedges;
  int            hold_group;
  longint        release_at;
  bit            eof_held;
  realtime       released;

  // per-word progress of each group's open frame, kept while track is set
  bit            track;
  realtime       track_time[16][$];
  int            track_frame[16][$];
  int            track_octets[16][$];

  initial begin
    model         = null;
    ready_mode    = READY_ALWAYS;
    ready_percent = 100;
    burst_on      = 1;
    burst_off     = 0;
    burst_count   = 0;
    held          = 1'b0;
    held_fields   = '0;
    words         = 0;
    cycles        = 0;
    busy_cycles   = 0;
    eg_ready      = 1'b1;
    negedges      = 0;
    hold_group    = -1;
    release_at    = 0;
    eof_held      = 1'b0;
    released      = 0;
    track         = 1'b0;
    for (int g = 0; g < 16; g++) begin
      open[g]        = 1'b0;
      last_word[g]   = 0;
      sof_time[g]    = 0;
    end
  end

  // Frames cut by a core reset are forgotten
  function automatic void flush();
    for (int g = 0; g < 16; g++) begin
      collected[g].delete();
      open[g] = 1'b0;
    end
    held = 1'b0;
  endfunction

  // Time of the group's first word after a given time, 0 if none
  function automatic realtime first_word_after(int group, realtime from);
    foreach (word_times[group][i]) begin
      if (word_times[group][i] > from) begin
        return word_times[group][i];
      end
    end
    return 0;
  endfunction

  function automatic bit idle();
    for (int g = 0; g < 16; g++) begin
      if (open[g]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Ready patterns
  // ==========================================================================
  // eg_ready changes on falling edges. An end-of-frame word of hold_group
  // is held until the falling edge numbered release_at has passed.
  always @(negedge clk) begin
    bit ready;
    negedges++;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = (($urandom % 100) < ready_percent);
      READY_BURSTS: begin
        burst_count = burst_count + 1;
        if (burst_count >= burst_on + burst_off) begin
          burst_count = 0;
        end
        ready = (burst_count < burst_on);
      end
      default: ready = 1'b0;
    endcase
    eof_held = 1'b0;
    if (hold_group >= 0 && eg_valid && eg_eof && int'(eg_group) == hold_group) begin
      if (release_at > 0 && negedges >= release_at) begin
        ready      = 1'b1;
        hold_group = -1;
        released   = $realtime;
      end else begin
        ready    = 1'b0;
        eof_held = 1'b1;
      end
    end
    eg_ready = ready;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================
  always @(posedge clk) begin
    logic [44:0] fields;
    int          g;
    fields = {eg_data, eg_group, eg_sof, eg_eof, eg_bytes, eg_err, eg_valid, 4'h0};
    if (checking) begin
      cycles++;

      // valid and fields hold while not ready
      if (held && (!eg_valid || fields != held_fields)) begin
        bond_tb_pkg::tb_fail("egress: word changed or withdrawn while eg_ready was low");
      end
      held        = eg_valid && !eg_ready;
      held_fields = fields;

      if (eg_valid && eg_ready) begin
        g = int'(eg_group);
        words++;
        busy_cycles++;
        last_word[g] = $realtime;
        word_times[g].push_back($realtime);
        if (!eg_eof && eg_bytes != 2'd3) begin
          bond_tb_pkg::tb_fail($sformatf("egress: group %0d eg_bytes %0d on a word that is not last", g, eg_bytes));
        end
        if (eg_err && !eg_eof) begin
          bond_tb_pkg::tb_fail($sformatf("egress: group %0d eg_err on a word that is not last", g));
        end
        if (eg_sof && open[g]) begin
          bond_tb_pkg::tb_fail($sformatf("egress: group %0d eg_sof inside an open frame", g));
          collected[g].delete();
        end
        if (!eg_sof && !open[g]) begin
          bond_tb_pkg::tb_fail($sformatf("egress: group %0d word without eg_sof outside a frame", g));
        end
        if (eg_sof) begin
          sof_time[g] = $realtime;
        end
        open[g] = 1'b1;
        for (int b = 0; b <= int'(eg_bytes); b++) begin
          collected[g].push_back(eg_data[31 - 8 * b -: 8]);
        end

        // Frames carry their index in octets 2 and 3. The octet of an error
        // word is no frame data, so it does not count as progress.
        if (track) begin
          track_time[g].push_back($realtime);
          track_frame[g].push_back((collected[g].size() >= 4) ? int'({collected[g][2], collected[g][3]}) : -1);
          track_octets[g].push_back(collected[g].size() -
                                    ((eg_eof && eg_err && eg_bytes == 2'd0 && eg_data == 32'h0) ? 1 : 0));
        end
        if (eg_eof) begin
          if (eg_err) begin
            $display("[%0.1f ns] egress: group %0d frame ends with eg_err after %0d octets%0s", $realtime / 1ns, g,
                     collected[g].size(), (eg_bytes == 2'd0 && eg_data == 32'h0) ? " (error word)" : "");
          end
          if (model != null) begin
            model.receive_frame(g, collected[g], eg_err, eg_err && eg_bytes == 2'd0 && eg_data == 32'h0, sof_time[g]);
          end
          collected[g].delete();
          open[g]        = 1'b0;
        end
      end
    end else begin
      held = 1'b0;
    end
  end

endmodule
