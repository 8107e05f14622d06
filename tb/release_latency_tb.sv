// ============================================================================
// release_latency_tb.sv
// Release decision to first egress word, in core cycles
// ============================================================================
module release_latency_tb;

  import bond_tb_pkg::*;

  localparam int LINES = bond_pkg::LINES;

  // Requirement, in every run, contended releases included
  localparam int RELEASE_LIMIT = 6;

  // Groups of the contended run: the one that expires, and one of those
  // whose commits and release reads surround the prefetch of its expiry
  localparam int EXPIRING_GROUP   = 4;
  localparam int CONTENDING_GROUP = 5;
  localparam int CONTENDED_TRIES  = 40;

  // A decision is measured when the egress was idle and no other event
  // reached the reader for this many cycles before it
  localparam int QUIET_EGRESS = 8;
  localparam int QUIET_EVENTS = 12;

  // Shortest frame that send_frame builds: one octet and the FCS
  localparam int FRAME_MINIMUM = 5;

  // Loss timeout of the reorder runs, and the short one of the loss run
  localparam int LONG_TIMEOUT  = 40000;
  localparam int SHORT_TIMEOUT = 300;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic               core_clk   = 1'b0;
  logic               core_rst_n = 1'b1;
  logic [3:0]         dsp_clk    = '0;
  logic [3:0]         dsp_tick   = '0;
  logic [3:0]         dsp_run    = '1;
  logic [3:0]         dsp_rst_n  = '1;
  logic               checking   = 1'b0;

  logic [15:0]        dsp_data[4];
  logic [3:0]         dsp_line[4];
  logic [3:0]         dsp_valid;
  logic [LINES-1:0]   dsp_xoff[4];
  logic               eg_valid;
  logic               eg_ready   = 1'b1;
  logic [31:0]        eg_data;
  logic [3:0]         eg_group;
  logic               eg_sof;
  logic               eg_eof;
  logic [1:0]         eg_bytes;
  logic               eg_err;
  logic               reg_req;
  logic               reg_write;
  logic [11:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [9:0]         scan_out;

  always #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = ~core_clk;

  for (genvar p = 0; p < 4; p++) begin : g_dsp_clock
    initial begin
      #((1.3 * (p + 1)) * 1ns);
      forever begin
        #(DSP_PERIOD_NS / 2.0 * 1ns);
        dsp_tick[p] = ~dsp_tick[p];
        dsp_clk[p]  = dsp_tick[p] & dsp_run[p];
      end
    end
  end

  bond_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dsp0_clk   (dsp_clk[0]),
    .dsp0_rst_n (dsp_rst_n[0]),
    .dsp0_data  (dsp_data[0]),
    .dsp0_line  (dsp_line[0]),
    .dsp0_valid (dsp_valid[0]),
    .dsp0_xoff  (dsp_xoff[0]),
    .dsp1_clk   (dsp_clk[1]),
    .dsp1_rst_n (dsp_rst_n[1]),
    .dsp1_data  (dsp_data[1]),
    .dsp1_line  (dsp_line[1]),
    .dsp1_valid (dsp_valid[1]),
    .dsp1_xoff  (dsp_xoff[1]),
    .dsp2_clk   (dsp_clk[2]),
    .dsp2_rst_n (dsp_rst_n[2]),
    .dsp2_data  (dsp_data[2]),
    .dsp2_line  (dsp_line[2]),
    .dsp2_valid (dsp_valid[2]),
    .dsp2_xoff  (dsp_xoff[2]),
    .dsp3_clk   (dsp_clk[3]),
    .dsp3_rst_n (dsp_rst_n[3]),
    .dsp3_data  (dsp_data[3]),
    .dsp3_line  (dsp_line[3]),
    .dsp3_valid (dsp_valid[3]),
    .dsp3_xoff  (dsp_xoff[3]),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_group   (eg_group),
    .eg_sof     (eg_sof),
    .eg_eof     (eg_eof),
    .eg_bytes   (eg_bytes),
    .eg_err     (eg_err),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'h000),
    .scan_out   (scan_out)
  );

  dsp_driver u_dsp0 (.tick(dsp_tick[0]), .clock_running(dsp_run[0]), .dsp_data(dsp_data[0]),
                     .dsp_line(dsp_line[0]), .dsp_valid(dsp_valid[0]), .dsp_xoff(dsp_xoff[0]));
  dsp_driver u_dsp1 (.tick(dsp_tick[1]), .clock_running(dsp_run[1]), .dsp_data(dsp_data[1]),
                     .dsp_line(dsp_line[1]), .dsp_valid(dsp_valid[1]), .dsp_xoff(dsp_xoff[1]));
  dsp_driver u_dsp2 (.tick(dsp_tick[2]), .clock_running(dsp_run[2]), .dsp_data(dsp_data[2]),
                     .dsp_line(dsp_line[2]), .dsp_valid(dsp_valid[2]), .dsp_xoff(dsp_xoff[2]));
  dsp_driver u_dsp3 (.tick(dsp_tick[3]), .clock_running(dsp_run[3]), .dsp_data(dsp_data[3]),
                     .dsp_line(dsp_line[3]), .dsp_valid(dsp_valid[3]), .dsp_xoff(dsp_xoff[3]));

  reg_driver u_reg (
    .clk       (core_clk),
    .checking  (checking),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  dsp_port ports[4];

  // ==========================================================================
  // Latency measurement
  // ==========================================================================
  // The decision is the cycle in which the release loop reads the slot. After
  // a quiet spell the fragment's first word is the next egress word of its
  // group, since the words of one group leave in order.
  longint cycle;
  longint last_word;
  longint last_event;
  longint decided[16];
  bit     watching[16];
  bit     fills_word[int];
  int     short_fragments;
  bit     phase_loss;
  int     measured;
  int     histogram[int];
  int     worst;
  int     over;
  int     loss_measured;
  int     loss_worst;

  initial begin
    cycle           = 0;
    last_word       = -100;
    last_event      = -100;
    measured        = 0;
    worst           = 0;
    over            = 0;
    loss_measured   = 0;
    loss_worst      = 0;
    phase_loss      = 1'b0;
    short_fragments = 0;
    for (int g = 0; g < 16; g++) begin
      watching[g] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    int latency;
    cycle++;
    if (checking) begin
      if (eg_valid && eg_ready) begin
        if (watching[eg_group]) begin
          watching[eg_group] = 1'b0;
          latency = int'(cycle - decided[eg_group]);
          if (phase_loss) begin
            loss_measured++;
            if (latency > loss_worst) begin
              loss_worst = latency;
            end
            if (latency > RELEASE_LIMIT) begin
              $error("group %0d: first word %0d cycles after its release decision in the loss run (limit %0d)",
                     eg_group, latency, RELEASE_LIMIT);
              over++;
            end
          end else begin
            measured++;
            histogram[latency] = histogram.exists(latency) ? histogram[latency] + 1 : 1;
            if (latency > worst) begin
              worst = latency;
            end
            if (latency > RELEASE_LIMIT) begin
              $error("group %0d: first word %0d cycles after its release decision (limit %0d)",
                     eg_group, latency, RELEASE_LIMIT);
              over++;
            end
          end
        end
        if (eg_eof && eg_err) begin
          tb_fail($sformatf("group %0d: frame ended with eg_err", eg_group));
        end
        last_word = cycle;
      end
      // A fragment whose bytes end inside a word that the frame goes on to
      // fill can only leave with the next fragment, so it is not measured
      if (dut.rel_read && !watching[dut.rel_group] && !phase_contended &&
          cycle - last_word > QUIET_EGRESS && cycle - last_event > QUIET_EVENTS) begin
        if (fills_word[fragment_key(dut.rel_group, {dut.ev_seq_high, dut.rel_index})]) begin
          watching[dut.rel_group] = 1'b1;
          decided[dut.rel_group]  = cycle;
        end else begin
          short_fragments++;
        end
      end
      if (dut.ev_valid) begin
        last_event = cycle;
      end
    end
  end

  // ==========================================================================
  // Contended prefetch
  // ==========================================================================
  // The prefetch of an expiry loses the slot table's port to a commit or to
  // another group's release read in its cycle. Each expiry of the expiring
  // group is measured from its release decision to its first word.
  bit     phase_contended;
  longint prefetch_cycle;
  bit     prefetch_lost;
  string  prefetch_taker;
  longint burst_first;
  longint burst_last;
  longint expiry_decided;
  bit     expiry_watching;
  bit     expiry_contended;
  string  expiry_taker;
  int     contended_measured;
  int     contended_worst;
  int     uncontended_measured;
  int     uncontended_worst;

  initial begin
    phase_contended      = 1'b0;
    prefetch_lost        = 1'b0;
    expiry_watching      = 1'b0;
    contended_measured   = 0;
    contended_worst      = 0;
    uncontended_measured = 0;
    uncontended_worst    = 0;
  end

  always @(posedge core_clk) begin
    int latency;
    if (checking && phase_contended) begin
      if (dut.pf_read && dut.pf_group == 4'(EXPIRING_GROUP)) begin
        prefetch_cycle = cycle;
        prefetch_lost  = !dut.slot_prefetch;
        prefetch_taker = dut.rel_read ? $sformatf("release read of group %0d", dut.rel_group) :
                         dut.slot_write ? $sformatf("commit of group %0d", dut.slot_waddr[7:4]) : "none";
      end
      if (dut.slot_write && dut.slot_waddr[7:4] != 4'(EXPIRING_GROUP)) begin
        burst_first = (burst_first == 0) ? cycle : burst_first;
        burst_last  = cycle;
      end
      if (dut.rel_read && dut.ev_urgent && dut.rel_group == 4'(EXPIRING_GROUP)) begin
        expiry_decided   = cycle;
        expiry_watching  = 1'b1;
        expiry_contended = prefetch_lost;
        expiry_taker     = $sformatf("%0s %0d cycles before the decision", prefetch_taker, cycle - prefetch_cycle);
        prefetch_lost    = 1'b0;
      end
      if (eg_valid && eg_ready && eg_group == 4'(EXPIRING_GROUP) && expiry_watching) begin
        expiry_watching = 1'b0;
        latency         = int'(cycle - expiry_decided);
        if (expiry_contended) begin
          contended_measured++;
          contended_worst = (latency > contended_worst) ? latency : contended_worst;
        end else begin
          uncontended_measured++;
          uncontended_worst = (latency > uncontended_worst) ? latency : uncontended_worst;
        end
        $display("group %0d: expiry release, prefetch %0s, first word %0d cycles after the decision",
                 EXPIRING_GROUP, expiry_contended ? {"contended by the ", expiry_taker} : "uncontended", latency);
        if (latency > RELEASE_LIMIT) begin
          $error("group %0d: first word %0d cycles after its release decision after an expiry, prefetch %0s (limit %0d)",
                 EXPIRING_GROUP, latency, expiry_contended ? {"contended by the ", expiry_taker} : "uncontended",
                 RELEASE_LIMIT);
          over++;
        end
      end
    end
  end

  function automatic int fragment_key(int group, bit [13:0] seq);
    return group * 16384 + int'(seq);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  bit [13:0] next_seq[16];
  int        frames_sent;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One frame of the group cut into fragments of the given sizes, taking
  // turns on lines a and b, with a good FCS. A frame that is not sent only
  // uses up its IDs.
  task automatic send_frame(int group, int sizes[$], int port_a, int line_a, int port_b,
                            int line_b, bit send = 1'b1);
    byte unsigned octets[$];
    bit [31:0]    fcs;
    int           length;
    int           offset;
    tb_fragment   fragment;
    line_encoder  target;
    length = 0;
    foreach (sizes[i]) begin
      length += sizes[i];
    end
    if (length < FRAME_MINIMUM) begin
      tb_fail($sformatf("group %0d: frame of %0d octets asked for, shorter than its FCS and one octet", group, length));
    end
    for (int i = 0; i < length - 4; i++) begin
      octets.push_back(8'($urandom));
    end
    fcs = ethernet_fcs(octets, length - 4);
    octets.push_back(fcs[7:0]);
    octets.push_back(fcs[15:8]);
    octets.push_back(fcs[23:16]);
    octets.push_back(fcs[31:24]);
    offset = 0;
    foreach (sizes[i]) begin
      fragment     = new(group, next_seq[group]);
      fragment.sop = (i == 0);
      fragment.eop = (i == sizes.size() - 1);
      for (int k = 0; k < sizes[i]; k++) begin
        fragment.payload.push_back(octets[offset + k]);
      end
      fills_word[fragment_key(group, fragment.seq)] = fragment.eop || (offset % 4 + sizes[i] >= 4);
      offset += sizes[i];
      next_seq[group] = next_seq[group] + 14'd1;
      if (i % 2 == 0) begin
        target = ports[port_a].encoder[line_a];
      end else begin
        target = ports[port_b].encoder[line_b];
      end
      if (send) begin
        target.forced.push_back(fragment);
      end
    end
    frames_sent++;
  endtask

  // Fragment sizes of a frame, small ones included so that first words also
  // end frames
  function automatic void cut(int pieces, ref int sizes[$]);
    int size;
    int kind;
    int length;
    sizes.delete();
    length = 0;
    for (int i = 0; i < pieces; i++) begin
      kind = urange(0, 3);
      unique case (kind)
        0:       size = urange(1, 4);
        1:       size = urange(5, 12);
        2:       size = urange(13, 70);
        default: size = urange(64, 200);
      endcase
      sizes.push_back(size);
      length += size;
    end

    // A frame holds its FCS and at least one octet before it, so a frame of
    // small pieces is made up to that length in its last piece
    if (length < FRAME_MINIMUM) begin
      sizes[pieces - 1] += FRAME_MINIMUM - length;
    end
  endfunction

  task automatic map_line(int port, int line, int group);
    u_reg.write(line_map_addr(port, line), {27'h0, 1'b1, 4'(group)});
    ports[port].active[line] = 1'b1;
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (cycle - last_word < 200 || cycle - last_event < 200 || pending())) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic bit pending();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (ports[p].encoder[l].forced.size() > 0 || ports[p].encoder[l].open_fragment() != null ||
            ports[p].encoder[l].end_pending()) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int sizes[$];

    for (int p = 0; p < 4; p++) begin
      ports[p] = new(p);
    end
    u_dsp0.state = ports[0];
    u_dsp1.state = ports[1];
    u_dsp2.state = ports[2];
    u_dsp3.state = ports[3];
    for (int g = 0; g < 16; g++) begin
      next_seq[g] = 14'($urandom);
    end
    frames_sent = 0;

    // resets, high first so that every flop sees a falling edge
    #(400ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    dsp_rst_n  = 4'h0;
    cycles(16);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    dsp_rst_n  = 4'hF;
    checking   = 1'b1;
    cycles(64);

    u_reg.write(REG_LOSS_TIMEOUT, LONG_TIMEOUT);
    for (int g = 0; g < 6; g++) begin
      u_reg.write(group_addr(g, GR_CFG), {23'h0, 5'd16, 3'h0, 1'b1});
    end
    map_line(0, 0, 0);
    map_line(0, 1, 1);
    map_line(1, 1, 1);
    map_line(0, 2, 2);
    map_line(1, 2, 2);
    map_line(2, 0, 3);
    map_line(1, 3, 4);
    map_line(3, 4, 4);
    map_line(3, 3, 5);
    for (int p = 0; p < 4; p++) begin
      ports[p].enabled = 1'b1;
    end
    cycles(2000);

    // In order on one line, one fragment at a time
    for (int f = 0; f < 40; f++) begin
      cut(urange(1, 3), sizes);
      send_frame(0, sizes, 0, 0, 0, 0);
      wait_quiet(20000);
      cycles(urange(0, 30));
    end

    // Several groups at once, two lines each, fragments overtaking. Each
    // group first synchronizes on a frame of one fragment, since a frame
    // whose later fragment arrives first is dropped at the synchronization.
    sizes = '{40};
    send_frame(1, sizes, 0, 1, 0, 1);
    send_frame(2, sizes, 1, 2, 1, 2);
    send_frame(3, sizes, 2, 0, 2, 0);
    wait_quiet(20000);
    for (int f = 0; f < 40; f++) begin
      cut(urange(1, 4), sizes);
      send_frame(1, sizes, 0, 1, 1, 1);
      cut(urange(1, 4), sizes);
      send_frame(2, sizes, 1, 2, 0, 2);
      cut(urange(1, 2), sizes);
      send_frame(3, sizes, 2, 0, 2, 0);
      cycles(urange(100, 900));
    end
    wait_quiet(40000);

    // Releases that follow a loss. A whole frame of the group is never sent
    // and the next one goes on its other line, so the group waits for its
    // loss timer and then jumps to the lowest valid ID.
    u_reg.write(REG_LOSS_TIMEOUT, SHORT_TIMEOUT);
    sizes = '{40};
    send_frame(4, sizes, 1, 3, 1, 3);
    wait_quiet(40000);
    phase_loss = 1'b1;
    for (int f = 0; f < 6; f++) begin
      cut(urange(1, 2), sizes);
      send_frame(4, sizes, 1, 3, 1, 3, 1'b0);
      sizes = '{40, 30, 20};
      send_frame(4, sizes, 3, 4, 3, 4);
      cut(1, sizes);
      send_frame(5, sizes, 3, 3, 3, 3);
      wait_quiet(40000);
      cycles(SHORT_TIMEOUT + 200);
    end
    phase_loss = 1'b0;

    // Contended prefetch. The expiring group's timer starts with the commit
    // of its later frame. Short frames of five other groups on every other
    // mapped line then commit and release around its expiry, so that its
    // prefetch meets a commit or a release read. The commits move in steps
    // of a codeword on their lines, so the loss timeout is stepped by one
    // cycle a try to move the prefetch across them.
    phase_contended = 1'b1;
    begin
      int tries;
      tries = 0;
      while (tries < CONTENDED_TRIES && (contended_measured < 3 || tries < 6)) begin
        prefetch_cycle = 0;
        burst_first    = 0;
        burst_last     = 0;
        u_reg.write(REG_LOSS_TIMEOUT, SHORT_TIMEOUT + tries);
        sizes = '{24};
        send_frame(EXPIRING_GROUP, sizes, 1, 3, 1, 3, 1'b0);
        sizes = '{40};
        send_frame(EXPIRING_GROUP, sizes, 3, 4, 3, 4);
        cycles(SHORT_TIMEOUT - 120);
        sizes = '{5};
        repeat (6) begin
          send_frame(0, sizes, 0, 0, 0, 0);
          send_frame(1, sizes, 0, 1, 0, 1);
          send_frame(1, sizes, 1, 1, 1, 1);
          send_frame(2, sizes, 0, 2, 0, 2);
          send_frame(2, sizes, 1, 2, 1, 2);
          send_frame(3, sizes, 2, 0, 2, 0);
          send_frame(CONTENDING_GROUP, sizes, 3, 3, 3, 3);
        end
        wait_quiet(40000);
        cycles(SHORT_TIMEOUT + 200);
        $display("contended try %0d: prefetch at cycle %0d, other commits from %0d to %0d", tries, prefetch_cycle,
                 burst_first, burst_last);
        tries++;
      end
    end
    phase_contended = 1'b0;

    // verdict
    $display("frames sent %0d, releases measured %0d, worst %0d cycles (limit %0d)",
             frames_sent, measured, worst, RELEASE_LIMIT);
    foreach (histogram[latency]) begin
      $display("  %0d cycles: %0d releases", latency, histogram[latency]);
    end
    $display("releases in the loss run measured %0d, worst %0d cycles (limit %0d)",
             loss_measured, loss_worst, RELEASE_LIMIT);
    $display("expiry releases with a contended prefetch measured %0d, worst %0d cycles (limit %0d)",
             contended_measured, contended_worst, RELEASE_LIMIT);
    $display("expiry releases with an uncontended prefetch measured %0d, worst %0d cycles (limit %0d)",
             uncontended_measured, uncontended_worst, RELEASE_LIMIT);
    $display("fragments too short to fill a word, not measured: %0d", short_fragments);
    if (contended_measured == 0) begin
      tb_fail("no expiry release with a contended prefetch was made");
    end
    if (measured < 40) begin
      tb_fail($sformatf("only %0d releases could be measured", measured));
    end
    if (over > 0 || fail_count > 0) begin
      $fatal(1, "LATENCY FAIL: %0d releases over the limit, %0d other failures", over, fail_count);
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $error("watchdog");
    $finish;
  end

endmodule
