// ============================================================================
// bond_tb.sv
// Self-checking top-level testbench of bond_engine
// ============================================================================
module bond_tb;

  import bond_tb_pkg::*;

  localparam int LINES = bond_pkg::LINES;

  // The expiry decision may come up to this many cycles before the timeout
  localparam int EXPIRY_LEAD = 15;

  // link_up falls within this many core cycles of a port reset pin's fall,
  // and of the last DSP clock edge before a stop, which is seen after 16
  localparam real RESET_DETECT_CYCLES = 4.0;
  localparam real STOP_DETECT_CYCLES  = 32.0;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string   test_name;
  int      seed;
  int      dump;
  int      watch;
  real     core_period;
  bit      clocks_ready;
  realtime watchdog_ns;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic        core_clk;
  logic [3:0]  dsp_clk;
  logic [3:0]  dsp_tick;
  logic [3:0]  dsp_run;
  real         dsp_phase[4];
  logic        core_rst_n;
  logic [3:0]  dsp_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk = 1'b0;
  logic        checking;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic [15:0]        dsp_data[4];
  logic [3:0]         dsp_line[4];
  logic [3:0]         dsp_valid;
  logic [LINES-1:0]   dsp_xoff[4];
  logic               eg_valid;
  logic               eg_ready;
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
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (10'h000),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================
  dsp_driver u_dsp0 (.tick(dsp_tick[0]), .clock_running(dsp_run[0]), .dsp_data(dsp_data[0]),
                     .dsp_line(dsp_line[0]), .dsp_valid(dsp_valid[0]), .dsp_xoff(dsp_xoff[0]));
  dsp_driver u_dsp1 (.tick(dsp_tick[1]), .clock_running(dsp_run[1]), .dsp_data(dsp_data[1]),
                     .dsp_line(dsp_line[1]), .dsp_valid(dsp_valid[1]), .dsp_xoff(dsp_xoff[1]));
  dsp_driver u_dsp2 (.tick(dsp_tick[2]), .clock_running(dsp_run[2]), .dsp_data(dsp_data[2]),
                     .dsp_line(dsp_line[2]), .dsp_valid(dsp_valid[2]), .dsp_xoff(dsp_xoff[2]));
  dsp_driver u_dsp3 (.tick(dsp_tick[3]), .clock_running(dsp_run[3]), .dsp_data(dsp_data[3]),
                     .dsp_line(dsp_line[3]), .dsp_valid(dsp_valid[3]), .dsp_xoff(dsp_xoff[3]));

  egress_monitor u_egress (
    .clk      (core_clk),
    .checking (checking),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_data  (eg_data),
    .eg_group (eg_group),
    .eg_sof   (eg_sof),
    .eg_eof   (eg_eof),
    .eg_bytes (eg_bytes),
    .eg_err   (eg_err)
  );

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

  bond_ref      model;
  frame_source  source[16];
  dsp_port      ports[4];
  int           group_port[16][$];
  int           group_line[16][$];
  int           group_window[16];
  bit           group_used[16];
  bit           skip_state[16];
  int           loss_timeout;

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  // Edges are placed on an ideal grid so that periods average exactly to
  // their nominal value whatever the simulator's time precision.
  initial begin
    real next;
    core_clk = 1'b0;
    wait (clocks_ready);
    next = $realtime / 1ns;
    forever begin
      next = next + core_period / 2.0;
      #((next - $realtime / 1ns) * 1ns);
      core_clk = ~core_clk;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_dsp_clock
    initial begin
      real next;
      dsp_clk[p]  = 1'b0;
      dsp_tick[p] = 1'b0;
      wait (clocks_ready);
      next = $realtime / 1ns + dsp_phase[p];
      forever begin
        next = next + DSP_PERIOD_NS / 2.0;
        #((next - $realtime / 1ns) * 1ns);
        if (!dsp_tick[p]) begin
          dsp_tick[p] = 1'b1;
          dsp_clk[p]  = dsp_run[p];
        end else begin
          dsp_tick[p] = 1'b0;
          dsp_clk[p]  = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Reset-time checks
  // ==========================================================================
  // Nothing is judged until a reset has acted: the core outputs two cycles
  // into a core reset, a port's xoff a while into its own reset.
  int core_reset_cycles;
  int port_reset_ticks[4];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_cycles <= 0;
    end else begin
      core_reset_cycles <= core_reset_cycles + 1;
      if (core_reset_cycles >= 2 && (eg_valid || reg_ack)) begin
        tb_fail("egress or register port active during core reset");
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_xoff_check
    always @(posedge dsp_tick[p]) begin
      if (core_rst_n && dsp_rst_n[p]) begin
        port_reset_ticks[p] <= 0;
      end else if (dsp_run[p]) begin
        port_reset_ticks[p] <= port_reset_ticks[p] + 1;
        if (port_reset_ticks[p] >= 12 && dsp_xoff[p] != '1) begin
          tb_fail($sformatf("port %0d: dsp_xoff 0x%0h while the port is held in reset", p, dsp_xoff[p]));
        end
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (clocks_ready);
    #(watchdog_ns * 1ns);
    $display("BENCH FAIL: watchdog expired in test %0s", test_name);
    $error("watchdog");
    $finish;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Branches still running in each fork that the bench waits on. A fork
  // with join gives the simulator (Verilator 5.046) a local that it loses
  // when it splits a long routine, so each such fork is started with
  // join_none and waited on through its own counter here.
  int forks_left [10];

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void add_line(int group, int port, int line);
    group_port[group].push_back(port);
    group_line[group].push_back(line);
    group_used[group] = 1'b1;
  endfunction

  function automatic void clear_layout();
    for (int g = 0; g < 16; g++) begin
      group_port[g].delete();
      group_line[g].delete();
      group_used[g]   = 1'b0;
      skip_state[g]   = 1'b0;
      group_window[g] = 16;
    end
  endfunction

  // Two-line groups over different ports: group g has line g/4 of port g%4
  // and line LINES/2+g/4 of port (g+1)%4, 4 x (LINES/2) groups in all
  localparam int PAIR_GROUPS = 4 * (LINES / 2);

  function automatic void layout_pairs();
    clear_layout();
    for (int g = 0; g < PAIR_GROUPS; g++) begin
      add_line(g, g % 4, g / 4);
      add_line(g, (g + 1) % 4, LINES / 2 + g / 4);
    end
  endfunction

  // Groups with a line on the given port
  function automatic void groups_on_port(int port, ref int groups[$]);
    groups.delete();
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == port) begin
          groups.push_back(g);
          break;
        end
      end
    end
  endfunction

  // Reset of everything, then both resets released on one edge. At the start
  // of a run the pins are already low from the power-on step.
  task automatic reset_all();
    checking   = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    dsp_rst_n  = 4'h0;
    cycles(16);
    @(negedge core_clk);
    dsp_rst_n  = 4'hF;
    core_rst_n = 1'b1;
    checking   = 1'b1;
    cycles(4);
  endtask

  function automatic void make_sources(int frame_min, int frame_max, int frag_min, int frag_max);
    bit [13:0] first;
    for (int g = 0; g < 16; g++) begin
      first = (g % 3 == 0) ? 14'(SEQ_MOD - 1 - urange(0, 20)) : 14'($urandom);
      source[g]           = new(g, model, first);
      source[g].frame_min = frame_min;
      source[g].frame_max = frame_max;
      source[g].frag_min  = frag_min;
      source[g].frag_max  = frag_max;
    end
  endfunction

  // Map every line of the layout, enable its groups and attach the streams
  task automatic configure();
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        u_reg.write(line_map_addr(group_port[g][i], group_line[g][i]), {27'h0, 1'b1, 4'(g)});
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) begin
        u_reg.write(group_addr(g, GR_CFG), {23'h0, 5'(group_window[g]), 3'h0, 1'b1});
      end
    end
    attach_lines();
  endtask

  function automatic void attach_lines();
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        ports[group_port[g][i]].active[group_line[g][i]]         = 1'b1;
        ports[group_port[g][i]].encoder[group_line[g][i]].source = source[g];
      end
    end
  endfunction

  function automatic void start_ports(int idle);
    for (int p = 0; p < 4; p++) begin
      ports[p].restart_lines(idle);
      ports[p].enabled = 1'b1;
    end
  endfunction

  // A group takes the ID of its first arrival, so each group starts on one
  // line and its other lines join once that first fragment has ended and
  // had time to arrive (or after 12 us at most).
  task automatic staggered_start(int idle);
    for (int g = 0; g < 16; g++) begin
      for (int i = 1; i < group_port[g].size(); i++) begin
        ports[group_port[g][i]].encoder[group_line[g][i]].hold = 1'b1;
      end
    end
    start_ports(idle);
    fork
      begin
        real start;
        bit  waiting[16];
        bit  any;
        start = now_ns();
        for (int g = 0; g < 16; g++) begin
          waiting[g] = group_port[g].size() > 1;
        end
        do begin
          cycles(32);
          any = 1'b0;
          for (int g = 0; g < 16; g++) begin
            if (waiting[g] && ((source[g].issued.size() > 0 && source[g].issued[0].ended &&
                                now_ns() - source[g].issued[0].t_end / 1ns > 2000.0) || now_ns() - start > 30000.0)) begin
              waiting[g] = 1'b0;
              foreach (group_port[g][i]) begin
                ports[group_port[g][i]].encoder[group_line[g][i]].hold = 1'b0;
              end
            end
            any |= waiting[g];
          end
        end while (any);
      end
    join_none
  endtask

  function automatic bit lines_quiet();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (ports[p].encoder[l].open || ports[p].encoder[l].end_pending() || ports[p].encoder[l].forced.size() > 0) begin
          return 1'b0;
        end
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (source[g] == null) begin
        continue;
      end
      if (!source[g].idle()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int frames_missing(bit report);
    int count;
    count = 0;
    for (int g = 0; g < 16; g++) begin
      count += model.unmatched(g, $realtime, report);
    end
    return count;
  endfunction

  // Stop new frames, let every line finish and every due frame leave. With
  // admission set, the fates that the admission rules leave open are
  // settled once the reorder buffer has emptied, before any frame is judged.
  task automatic quiesce(real limit_ns, bit admission = 1'b0);
    real start;
    real quiet_ns;
    for (int g = 0; g < 16; g++) begin
      if (source[g] != null) begin
        source[g].running = 1'b0;
      end
    end
    start = now_ns();
    while (!lines_quiet() && now_ns() - start < limit_ns) begin
      cycles(64);
    end
    if (!lines_quiet()) begin
      tb_fail("traffic did not finish its frames in time");
    end
    quiet_ns = now_ns();
    if (admission) begin
      while ((free_values.size() == 0 || free_values[$] != TB_CELLS) && now_ns() - quiet_ns < limit_ns) begin
        cycles(64);
      end
      cycles(64);
      watch_cells = 1'b0;
      mark_late_at_sync();
      mark_admission();
    end
    start    = now_ns();
    while (frames_missing(1'b0) > 0 && now_ns() - start < 20000.0) begin
      cycles(64);
    end
    void'(frames_missing(1'b1));

    // A frame may still wait on a lost fragment. Its later fragment reached
    // the top soon after the lines went quiet, and the group must resume
    // within LOSS_TIMEOUT + 8 cycles of that.
    cycles(200);
    while (frames_open() && now_ns() - quiet_ns < (loss_timeout + 8) * core_period + 3000.0) begin
      cycles(64);
    end
    for (int g = 0; g < 16; g++) begin
      if (u_egress.open[g] && !skip_state[g] && open_tail(g) == 0) begin
        tb_fail($sformatf("group %0d: a frame is still open on egress %0.1f us after the traffic ended", g,
                          (now_ns() - quiet_ns) / 1000.0));
      end
    end

    // a group waiting on a dropped last ID may still run its timer
    while (admission && now_ns() - quiet_ns < (loss_timeout + 8) * core_period + 3000.0) begin
      cycles(64);
    end
  endtask

  function automatic bit frames_open();
    for (int g = 0; g < 16; g++) begin
      if (u_egress.open[g] && !skip_state[g] && open_tail(g) == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic check_range(bit [11:0] address, int low, int high, string name);
    bit [31:0] value;
    u_reg.read(address, value);
    if (int'(value) < low || int'(value) > high) begin
      tb_fail($sformatf("%0s (0x%03h) reads %0d, expected %0d..%0d", name, address, value, low, high));
    end
  endtask

  task automatic check_group_counters(int group);
    int low;
    int high;
    string names[7];
    names = '{"", "", "FRAMES", "FRAME_ERRORS", "RELEASED", "LOST", "DROPPED"};
    for (int which = GR_FRAMES; which <= GR_DROPPED; which++) begin
      model.group_range(group, which, low, high);
      check_range(group_addr(group, which), low, high, $sformatf("group %0d %0s", group, names[which]));
    end
  endtask

  task automatic check_line_counters(int port, int line);
    int low;
    int high;
    string names[6];
    names = '{"", "FRAGMENTS", "CRC_ERRORS", "SYNC_LOSSES", "CODING_ERRORS", "ABORTS"};
    for (int which = LR_FRAGMENTS; which <= LR_ABORTS; which++) begin
      model.line_range(port, line, which, low, high);
      check_range(line_addr(port, line, which), low, high, $sformatf("port %0d line %0d %0s", port, line, names[which]));
    end
  endtask

  // Once the traffic has ended and every frame has left, a group waits on
  // the ID after the last one sent, synchronized and with its timer stopped.
  // Where its last IDs were left to the design, it may wait on the first of
  // them, or have left sync at an expiry with no valid slot.
  task automatic check_group_state(int group);
    bit [31:0] value;
    bit        waiting;
    u_reg.read(group_addr(group, GR_STATE), value);
    waiting = value[16] ? seq_diff(source[group].next_seq, value[13:0]) <= open_tail(group) : open_tail(group) > 0;
    if (value[17] || !waiting) begin
      tb_fail($sformatf("group %0d: GROUP_STATE 0x%08h at the end, expected synchronized, timer stopped, ID %0d",
                        group, value, source[group].next_seq));
    end
  endtask

  // With +lost_rule_case the LOST count of the group with the highest
  // declared lower bound is cleared just before the counters are read, as
  // a design would leave it that failed to count its losses, so the
  // model's rule on LOST must fail on that group alone.
  task automatic clear_declared_losses();
    int low;
    int high;
    int chosen;
    int chosen_low;
    chosen     = -1;
    chosen_low = 0;
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) begin
        model.group_range(g, GR_LOST, low, high);
        if (low > chosen_low) begin
          chosen     = g;
          chosen_low = low;
        end
      end
    end
    if (chosen < 0) begin
      tb_fail("lost rule case: no group has a declared loss to clear");
      return;
    end
    u_reg.write(group_addr(chosen, GR_LOST), 32'h0);
    $display("lost rule case: LOST of group %0d cleared, the model requires at least %0d", chosen, chosen_low);
  endtask

  task automatic check_all_counters();
    model.match_pending();
    mark_falls();
    if ($test$plusargs("lost_rule_case")) begin
      clear_declared_losses();
    end
    for (int g = 0; g < 16; g++) begin
      if (group_used[g] && !skip_state[g]) begin
        check_group_state(g);
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) begin
        check_group_counters(g);
        foreach (group_port[g][i]) begin
          check_line_counters(group_port[g][i], group_line[g][i]);
        end
      end
    end
  endtask

  task automatic check_free_cells(string cause = "");
    bit [31:0] value;
    u_reg.read(REG_FREE_CELLS, value);
    if (value[8:0] != 9'(TB_CELLS)) begin
      tb_fail($sformatf("FREE_CELLS reads %0d after the traffic ended, expected %0d%0s", value[8:0], TB_CELLS, cause));
    end
  endtask

  function automatic void report_traffic();
    int frames;
    int due;
    for (int g = 0; g < 16; g++) begin
      frames += model.frames_seen[g];
      due    += model.frames_due(g);
    end
    $display("traffic: %0d frames out (%0d had to arrive), %0d fragments sent, egress busy %0d of %0d cycles",
             frames, due, model.fragments.size(), u_egress.words, u_egress.cycles);
  endfunction

  // ==========================================================================
  // Fates after an outage
  // ==========================================================================
  function automatic void downgrade(tb_fragment fragment, fate_t fate);
    if (fragment.fate == FATE_GOOD || (fragment.fate == FATE_MAYBE && fate == FATE_LOST)) begin
      fragment.fate = fate;
    end
    if (fragment.line_fate == FATE_GOOD || (fragment.line_fate == FATE_MAYBE && fate == FATE_LOST)) begin
      fragment.line_fate = fate;
    end
  endfunction

  // A port went down at from_ns and its lines started again at to_ns.
  // Fragments that ended shortly before the outage may or may not have left
  // the partition; those in flight or sent during the outage are lost.
  function automatic void mark_outage(int port, real from_ns, real to_ns);
    tb_fragment fragment;
    foreach (model.fragments[i]) begin
      fragment = model.fragments[i];
      if (fragment.port != port || !fragment.started) begin
        continue;
      end
      if (fragment.ended && fragment.t_end / 1ns < from_ns - 1500.0) begin
        continue;
      end
      if (fragment.t_start / 1ns > to_ns) begin
        continue;
      end
      if (fragment.ended && fragment.t_end / 1ns < from_ns) begin
        downgrade(fragment, FATE_MAYBE);
      end else begin
        downgrade(fragment, FATE_LOST);
      end
    end
  endfunction

  // Everything of a group between two times is left to the design
  function automatic void mark_group_window(int group, real from_ns, real to_ns);
    tb_fragment fragment;
    foreach (model.fragments[i]) begin
      fragment = model.fragments[i];
      if (fragment.group == group && fragment.started && !fragment.extra &&
          (!fragment.ended || fragment.t_end / 1ns >= from_ns) && fragment.t_start / 1ns <= to_ns) begin
        downgrade(fragment, FATE_MAYBE);
      end
    end
  endfunction

  // Specification 4: when link_up falls, ABORTS of a line counts the
  // fragment whose first word has left for the top and whose last word has
  // not. The first word can leave once the first 16-word chunk, or the whole
  // fragment, is on the bus (2.6), and every word leaves within LINK_SLACK of
  // its last octet on the bus. A line's chunks leave in order, so a fall
  // cuts at most one fragment a line.
  function automatic void expect_link_aborts(int port, real fall_early_ns, real fall_late_ns);
    tb_fragment fragment;
    real        ready_ns;
    real        slack_ns;
    real        since_ns;
    bit         certain;
    bit         possible;
    string      cuts;
    slack_ns = LINK_SLACK / 1ns;
    cuts     = "";

    // fragments open at an earlier fall were cut there
    since_ns = 0.0;
    foreach (ports[port].restarts[i]) begin
      if (ports[port].restarts[i] / 1ns < fall_early_ns && ports[port].restarts[i] / 1ns > since_ns) begin
        since_ns = ports[port].restarts[i] / 1ns;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      certain  = 1'b0;
      possible = 1'b0;
      foreach (model.fragments[i]) begin
        fragment = model.fragments[i];
        if (fragment.port != port || fragment.line != l || !fragment.started || fragment.t_start / 1ns < since_ns) begin
          continue;
        end
        if (fragment.t_chunk.size() > 0) begin
          ready_ns = fragment.t_chunk[0] / 1ns;
        end else if (fragment.ended) begin
          ready_ns = fragment.t_end / 1ns;
        end else begin
          continue;
        end
        if (ready_ns > fall_late_ns || (fragment.ended && fragment.t_end / 1ns + slack_ns < fall_early_ns)) begin
          continue;
        end
        possible = 1'b1;
        if (ready_ns + slack_ns < fall_early_ns && (!fragment.ended || fragment.t_end / 1ns > fall_late_ns)) begin
          certain = 1'b1;
        end
      end
      model.expect_line(port, l, LR_ABORTS, certain, possible);
      if (possible) begin
        cuts = {cuts, $sformatf(" line %0d %0s", l, certain ? "1" : "0..1")};
      end
    end
    $display("aborts: port %0d link down %0.1f..%0.1f ns,%0s", port, fall_early_ns, fall_late_ns,
             cuts == "" ? " no fragment cut" : cuts);
  endfunction

  // ==========================================================================
  // Port clock stop and port reset
  // ==========================================================================
  task automatic stop_and_restart(int port, real stop_ns, real hold_ns, output real t_stop, output real t_restart);
    bit [31:0] value;
    dsp_run[port] = 1'b0;
    @(posedge dsp_tick[port]);
    t_stop = ports[port].last_edge / 1ns;
    mark_outage(port, t_stop, t_stop);
    $display("[%0.1f ns] port %0d: DSP clock stopped", now_ns(), port);
    wait_ns(stop_ns);

    // stop seen by the core side
    // A stopped port holds its DSP side in reset, so bit 1 reads 1 as well
    u_reg.expect_read(port_addr(port, PR_PORT_STATUS), 32'h6, '1,
                      $sformatf("port %0d PORT_STATUS while its DSP clock is stopped", port));
    u_reg.expect_read(REG_PORT_STATUS, 32'hF & ~(32'h1 << port), '1,
                      $sformatf("PORT_STATUS while port %0d's DSP clock is stopped", port));

    @(negedge core_clk);
    dsp_rst_n[port] = 1'b0;
    wait_ns(100.0);
    dsp_run[port] = 1'b1;
    wait_ns(hold_ns);

    // clock back with the pin still low: DSP side in reset, clock seen
    u_reg.expect_read(port_addr(port, PR_PORT_STATUS), 32'h2, '1,
                      $sformatf("port %0d PORT_STATUS in reset with its DSP clock running", port));
    @(negedge core_clk);
    dsp_rst_n[port] = 1'b1;
    ports[port].restart_lines(5);
    t_restart = now_ns();
    mark_outage(port, t_stop, t_restart);
    expect_link_aborts(port, t_stop + 16.0 * core_period, t_stop + STOP_DETECT_CYCLES * core_period);
    $display("[%0.1f ns] port %0d: clock running and reset released", now_ns(), port);
    wait_link_up(port, "the restart of its DSP clock");
  endtask

  // After a release the port reads link_up alone, and every port is up
  task automatic wait_link_up(int port, string cause);
    bit [31:0] value;
    real       start;
    start = now_ns();
    do begin
      u_reg.read(port_addr(port, PR_PORT_STATUS), value);
    end while (!value[0] && now_ns() - start < 2000.0);
    if (value != 32'h1) begin
      tb_fail($sformatf("port %0d PORT_STATUS reads 0x%08h %0.1f ns after %0s, expected 0x00000001", port, value,
                        now_ns() - start, cause));
    end
    u_reg.expect_read(REG_PORT_STATUS, 32'hF, '1, $sformatf("PORT_STATUS after %0s of port %0d", cause, port));
  endtask

  // Port reset alone in mid-traffic with a register access and a bus word in
  // the first cycle after its release
  task automatic reset_port(int port, real hold_ns, output real t_assert, output real t_release);
    bit [31:0] value;
    @(negedge core_clk);
    dsp_rst_n[port] = 1'b0;
    t_assert = now_ns();
    mark_outage(port, t_assert, t_assert);
    wait_ns(hold_ns / 2.0);
    u_reg.expect_read(port_addr(port, PR_PORT_STATUS), 32'h2, '1, $sformatf("port %0d PORT_STATUS in reset", port));
    u_reg.expect_read(REG_PORT_STATUS, 32'hF & ~(32'h1 << port), '1, $sformatf("PORT_STATUS while port %0d is in reset", port));
    wait_ns(hold_ns / 2.0);
    while (u_reg.busy) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    dsp_rst_n[port] = 1'b1;
    ports[port].restart_lines(5);
    t_release = now_ns();
    forks_left[0] = 2;
    fork
      begin
        u_reg.access(1'b0, port_addr(port, PR_PORT_STATUS), 32'h0, value, 1'b1);
        forks_left[0]--;
      end
      begin
        check_xoff_release(port);
        forks_left[0]--;
      end
    join_none
    wait (forks_left[0] == 0);
    mark_outage(port, t_assert, t_release);
    expect_link_aborts(port, t_assert, t_assert + RESET_DETECT_CYCLES * core_period);
    $display("[%0.1f ns] port %0d: reset from %0.1f ns to %0.1f ns", now_ns(), port, t_assert, t_release);
  endtask

  // Port resets of 4 core cycles, after each of which one line alone takes
  // the bus once xoff has fallen, so that the partition sees its first sync
  // octet and its third codeword, about 70 DSP cycles after the release,
  // carries a packet that must be delivered. Before its own reset each line
  // writes one payload word and rests for 4 us, so that the reset meets its
  // buffer one word past the start of its 8-bit pointers.
  task automatic short_reset(int port, int line);
    real t_assert;
    real t_release;
    real start;
    @(negedge core_clk);
    dsp_rst_n[port] = 1'b0;
    t_assert = now_ns();
    cycles(4);
    @(negedge core_clk);
    dsp_rst_n[port] = 1'b1;
    ports[port].restart_lines(3);
    for (int l = 0; l < LINES; l++) begin
      ports[port].active[l] = 1'b0;
    end
    t_release = now_ns();
    start     = now_ns();
    while (dsp_xoff[port][line] && now_ns() - start < 1000.0) begin
      @(negedge dsp_tick[port]);
    end
    ports[port].active[line] = 1'b1;
    mark_outage(port, t_assert, t_release);
    expect_link_aborts(port, t_assert, t_assert + RESET_DETECT_CYCLES * core_period);
  endtask

  // One payload word on a line alone on the bus, then a rest
  task automatic one_word(int port, int line);
    int          group;
    int          key;
    real         start;
    tb_fragment  word;
    line_encoder encoder;
    group = -1;
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == port && group_line[g][i] == line) begin
          group = g;
        end
      end
    end
    encoder = ports[port].encoder[line];
    key     = 16 * port + line;
    source[group].line_choices[key] = '{4};
    word = source[group].next_fragment(port, line);
    source[group].line_choices.delete(key);
    encoder.source = null;
    encoder.forced.push_back(word);
    for (int l = 0; l < LINES; l++) begin
      ports[port].active[l] = (l == line);
    end
    start = now_ns();
    while (!word.ended && now_ns() - start < 4000.0) begin
      cycles(16);
    end
    if (!word.ended) begin
      tb_fail($sformatf("port %0d line %0d: the one-word fragment before its short reset was not sent", port, line));
    end
    wait_ns(4000.0);
    encoder.source = source[group];
  endtask

  // The packet checked after each reset is long, so that its first chunk
  // leaves before its end record, and the line sends nothing after it.
  task automatic short_resets(int port);
    int          group;
    int          key;
    real         start;
    line_encoder encoder;
    ports[port].encoder[0].source = null;
    short_reset(port, 0);
    for (int line = 0; line < LINES; line++) begin
      one_word(port, line);
      encoder = ports[port].encoder[line];
      group   = -1;
      for (int g = 0; g < 16; g++) begin
        foreach (group_port[g][i]) begin
          if (group_port[g][i] == port && group_line[g][i] == line) begin
            group = g;
          end
        end
      end
      key = 16 * port + line;
      source[group].line_choices[key] = '{256};
      short_reset(port, line);
      start = now_ns();
      while (encoder.last_started == null && now_ns() - start < 3000.0) begin
        cycles(8);
      end
      encoder.source = null;
      source[group].line_choices.delete(key);
      while (encoder.last_started != null && !encoder.last_started.ended && now_ns() - start < 10000.0) begin
        cycles(16);
      end
      if (encoder.last_started == null || !encoder.last_started.ended) begin
        tb_fail($sformatf("port %0d line %0d: no packet was sent after its short reset", port, line));
      end
      encoder.source = source[group];
      $display("[%0.1f ns] port %0d line %0d: ID %0d sent after a short reset", now_ns(), port, line,
               (encoder.last_started != null) ? int'(encoder.last_started.seq) : -1);
    end
    for (int l = 0; l < LINES; l++) begin
      ports[port].active[l] = 1'b1;
    end
  endtask

  // xoff falls within 4 core cycles and 3 DSP cycles of the release, and
  // one DSP cycle more for its output register
  task automatic check_xoff_release(int port);
    wait_ns(4.0 * core_period + 4.5 * DSP_PERIOD_NS);
    if (dsp_xoff[port] != '0) begin
      tb_fail($sformatf("port %0d: dsp_xoff 0x%0h still high after the port reset ended", port, dsp_xoff[port]));
    end
  endtask

  // ==========================================================================
  // Line status
  // ==========================================================================
  task automatic wait_lines_sync(real limit_ns, output real done_ns);
    bit [31:0] value;
    bit        all;
    real       start;
    start = now_ns();
    do begin
      all = 1'b1;
      for (int g = 0; g < 16 && all; g++) begin
        foreach (group_port[g][i]) begin
          u_reg.read(line_addr(group_port[g][i], group_line[g][i], LR_STATUS), value);
          if (value[1:0] != 2'd2) begin
            all = 1'b0;
            break;
          end
        end
      end
    end while (!all && now_ns() - start < limit_ns);
    if (!all) begin
      tb_fail("lines did not reach SYNC in time");
    end
    done_ns = now_ns();
  endtask

  // ==========================================================================
  // Link events at the bus
  // ==========================================================================
  // Fragment headers and intact last octets as the encoders sent them, and
  // each port's link going down or up as the bench stops its clock or holds
  // its reset, so that an immediate loss can be judged against the lines'
  // started IDs without looking inside the design.
  localparam int LINK_FIRST = 0;
  localparam int LINK_GOOD  = 1;
  localparam int LINK_UP    = 2;
  localparam int LINK_DOWN  = 3;

  // The top sees a bus event 30 cycles to about 1 us later, and only the ports are observed.
  localparam realtime LINK_SLACK = 1.5us;

  typedef struct {
    realtime at;
    int      kind;
    int      port;
    int      line;
    int      seq;
    bit      core;
  } link_event_t;

  link_event_t link_changes[$];
  logic [3:0]  link_open = '0;

  function automatic void note_link(int kind, int port, int line, int seq);
    link_event_t entry;
    entry.at   = $realtime;
    entry.kind = kind;
    entry.port = port;
    entry.line = line;
    entry.seq  = seq;
    entry.core = core_rst_n !== 1'b1;
    link_changes.push_back(entry);
  endfunction

  always @(core_rst_n or dsp_rst_n or dsp_run) begin
    logic [3:0] open_now;
    for (int p = 0; p < 4; p++) begin
      open_now[p] = core_rst_n === 1'b1 && dsp_rst_n[p] === 1'b1 && dsp_run[p] === 1'b1;
      if (open_now[p] != link_open[p]) begin
        note_link(open_now[p] ? LINK_UP : LINK_DOWN, p, 0, 0);
      end
    end
    link_open = open_now;
  end

  // Bus events of a group's ports and lines up to a time
  function automatic void group_link_events(int group, realtime to, ref link_event_t events[$]);
    link_event_t entry;
    int          port;
    int          line;
    foreach (link_changes[i]) begin
      if (link_changes[i].at <= to) begin
        events.push_back(link_changes[i]);
      end
    end
    foreach (group_port[group][g]) begin
      port = group_port[group][g];
      line = group_line[group][g];
      foreach (ports[port].encoder[line].headers_sent[i]) begin
        if (ports[port].encoder[line].headers_sent[i].t_start > to) begin
          break;
        end
        entry.at   = ports[port].encoder[line].headers_sent[i].t_start;
        entry.kind = LINK_FIRST;
        entry.port = port;
        entry.line = line;
        entry.seq  = int'(ports[port].encoder[line].headers_sent[i].seq);
        events.push_back(entry);
      end
      foreach (ports[port].encoder[line].ends_sent[i]) begin
        if (ports[port].encoder[line].ends_sent[i].t_end > to) begin
          break;
        end
        entry.at   = ports[port].encoder[line].ends_sent[i].t_end;
        entry.kind = LINK_GOOD;
        entry.port = port;
        entry.line = line;
        entry.seq  = int'(ports[port].encoder[line].ends_sent[i].seq);
        events.push_back(entry);
      end
    end
    events.sort(item) with (item.at);
  endfunction

  // Rule 3 of the loss timer: with a later ID of the group committed, the
  // expected ID may be declared lost at once when every running line of the
  // group has started a later ID. A line's started ID is cleared when its
  // port's link goes down. The move was seen between two register reads, so
  // the rule must hold at some time between them. Each port passes its bus
  // events to the top in order, so at a time t the top has seen every event
  // of a port up to t - LINK_SLACK and some prefix of those up to t.
  function automatic bit passed_by_all(int group, int expected, realtime from, realtime to);
    int          group_ports[$];
    bit          listed;
    link_event_t events[$];
    realtime     times[$];
    realtime     t;
    bit          every_port;
    bit          one_later;
    bit          port_ok;
    bit          port_later;

    foreach (group_port[group][i]) begin
      listed = 1'b0;
      foreach (group_ports[k]) begin
        listed |= group_ports[k] == group_port[group][i];
      end
      if (!listed) begin
        group_ports.push_back(group_port[group][i]);
      end
    end
    group_link_events(group, to, events);

    // times at which the possible views change
    times.push_back(from);
    times.push_back(to);
    foreach (events[e]) begin
      t = events[e].at;
      if (t > from && t < to) begin
        times.push_back(t);
      end
      t = t + LINK_SLACK;
      if (t > from && t < to) begin
        times.push_back(t);
      end
    end

    foreach (times[n]) begin
      every_port = 1'b1;
      one_later  = 1'b0;
      foreach (group_ports[k]) begin
        port_view(group, expected, group_ports[k], times[n], events, port_ok, port_later);
        every_port &= port_ok;
        one_later  |= port_later;
      end
      if (every_port && one_later) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether some view of one port at time t lets the rule hold on its lines,
  // and whether such a view also holds an intact later ID
  function automatic void port_view(int group, int expected, int port, realtime t, ref link_event_t events[$],
                                    output bit ok, output bit later);
    bit up;
    bit started[$];
    int started_seq[$];
    bit later_valid;
    bit lines_ok;
    int index;
    int ahead;

    foreach (group_port[group][i]) begin
      started.push_back(1'b0);
      started_seq.push_back(0);
    end
    up          = 1'b0;
    later_valid = 1'b0;
    ok          = 1'b0;
    later       = 1'b0;
    foreach (events[e]) begin
      if (events[e].at > t) begin
        break;
      end
      if (events[e].port != port) begin
        continue;
      end

      // view before this event, once the event may still be unseen
      if (events[e].at > t - LINK_SLACK) begin
        lines_ok = port_lines_ok(group, expected, port, up, started, started_seq);
        ok      |= lines_ok;
        later   |= lines_ok && later_valid;
      end

      index = -1;
      foreach (group_port[group][i]) begin
        if (group_port[group][i] == port && group_line[group][i] == events[e].line) begin
          index = i;
        end
      end
      case (events[e].kind)
        LINK_UP: begin
          up = 1'b1;
        end
        LINK_DOWN: begin
          up = 1'b0;
          foreach (group_port[group][i]) begin
            if (group_port[group][i] == port) begin
              started[i] = 1'b0;
            end
          end
        end
        LINK_FIRST: begin
          if (index >= 0) begin
            started[index]     = 1'b1;
            started_seq[index] = events[e].seq;
          end
        end
        default: begin
          ahead = seq_diff(events[e].seq, expected);
          if (index >= 0 && ahead > 0 && ahead < group_window[group]) begin
            later_valid = 1'b1;
          end
        end
      endcase
    end
    lines_ok = port_lines_ok(group, expected, port, up, started, started_seq);
    ok      |= lines_ok;
    later   |= lines_ok && later_valid;
  endfunction

  function automatic bit port_lines_ok(int group, int expected, int port, bit up, bit started[$], int started_seq[$]);
    int ahead;
    if (!up) begin
      return 1'b1;
    end
    foreach (group_port[group][i]) begin
      if (group_port[group][i] == port) begin
        ahead = seq_diff(started_seq[i], expected);
        if (!started[i] || ahead == 0 || ahead >= SEQ_MOD / 2) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Losses after every line fell
  // ==========================================================================
  // A line counts as fallen from its port's link-down until its group
  // advances while another line is up. An advance is taken as certain only
  // when a frame left before time t whose first fragment ended after the
  // top saw the fall, while a line on another port stayed up. Every other
  // case leaves the line fallen, which can only lower the bound on LOST.
  // A core reset clears the marks, so its link-down is no fall.
  function automatic bit port_up(int port, realtime t);
    bit up;
    up = 1'b0;
    foreach (link_changes[i]) begin
      if (link_changes[i].at > t) begin
        break;
      end
      if (link_changes[i].port == port) begin
        up = link_changes[i].kind == LINK_UP;
      end
    end
    return up;
  endfunction

  function automatic bit port_fell(int port, realtime from, realtime to);
    foreach (link_changes[i]) begin
      if (link_changes[i].port == port && link_changes[i].kind == LINK_DOWN && !link_changes[i].core &&
          link_changes[i].at >= from && link_changes[i].at <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit may_be_fallen(int group, int index, realtime t);
    int      port;
    realtime fall;
    bit      found;
    bit      other_up;
    tb_frame frame;
    port  = group_port[group][index];
    found = 1'b0;
    foreach (link_changes[i]) begin
      if (link_changes[i].at > t + LINK_SLACK) begin
        break;
      end
      if (link_changes[i].port == port && link_changes[i].kind == LINK_DOWN) begin
        fall  = link_changes[i].at;
        found = !link_changes[i].core;
      end
    end
    if (!found) begin
      return 1'b0;
    end
    foreach (model.frames[group][i]) begin
      frame = model.frames[group][i];
      if (!frame.matched || frame.fragments.size() == 0 || !frame.fragments[0].ended ||
          frame.fragments[0].t_end <= fall + LINK_SLACK || frame.t_first_word >= t) begin
        continue;
      end
      other_up = 1'b0;
      foreach (group_port[group][m]) begin
        if (group_port[group][m] != port && port_up(group_port[group][m], frame.t_first_word) &&
            !port_fell(group_port[group][m], fall - LINK_SLACK, frame.t_first_word)) begin
          other_up = 1'b1;
        end
      end
      if (other_up) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Link-down that cut a lost fragment: the outage it started in, or the
  // first one before its end
  function automatic bit cut_at(tb_fragment fragment, output realtime loss);
    bit found;
    found = 1'b0;
    foreach (link_changes[i]) begin
      if (link_changes[i].port != fragment.port || link_changes[i].kind != LINK_DOWN) begin
        continue;
      end
      if (link_changes[i].at <= fragment.t_start) begin
        loss  = link_changes[i].at;
        found = !port_up(fragment.port, fragment.t_start);
      end else if (!found && (!fragment.ended || link_changes[i].at <= fragment.t_end)) begin
        loss = link_changes[i].at;
        return 1'b1;
      end
    end
    return found;
  endfunction

  function automatic void mark_falls();
    tb_fragment fragment;
    realtime    loss;
    bit         every;
    foreach (model.fragments[i]) begin
      fragment = model.fragments[i];
      if (fragment.fate != FATE_LOST || fragment.extra || !fragment.started || !group_used[fragment.group]) begin
        continue;
      end
      if (!cut_at(fragment, loss)) begin
        continue;
      end
      every = 1'b1;
      foreach (group_port[fragment.group][k]) begin
        every &= may_be_fallen(fragment.group, k, loss);
      end
      fragment.after_fall = every;
      if (every) begin
        $display("model: group %0d ID %0d lost at %0.1f ns after every line fell, LOST may skip it",
                 fragment.group, fragment.seq, loss / 1ns);
      end
    end
  endfunction

  // ==========================================================================
  // Timer probe
  // ==========================================================================
  // GROUP_STATE of each watched group is read until its loss timer starts
  // (bit 17 rises) and then until the expected ID moves, by expiry or at
  // once under rule 3. Each event is bracketed between two reads: it lies
  // after the request of the last read that did not show it and before the
  // acknowledge of the first read that did.
  localparam int PROBE_IDLE   = 0;
  localparam int PROBE_LATER  = 1;
  localparam int PROBE_START  = 2;
  localparam int PROBE_EXPIRY = 4;
  localparam int PROBE_DONE   = 5;

  int      probe_phase[16];
  int      probe_focus;
  int      probe_id[16];
  bit      probe_reads[16];
  bit      start_seen[16];
  realtime start_low[16];
  realtime start_high[16];
  realtime expiry_low[16];
  realtime expiry_high[16];
  realtime probe_last[16];

  task automatic probe_step(int g);
    bit [31:0]  value;
    tb_fragment waited;
    real        later_ns;
    case (probe_phase[g])
      PROBE_LATER: begin
        waited = first_missing(g);
        if (has_fate(waited, FATE_LOST) || has_fate(waited, FATE_MAYBE)) begin
          later_ns = later_commit_ns(g, waited);
          if (later_ns < 1.0e11) begin
            probe_phase[g] = PROBE_START;
          end
        end
      end
      PROBE_START: begin
        u_reg.read(group_addr(g, GR_STATE), value);
        if (!probe_reads[g]) begin
          probe_reads[g] = 1'b1;
          probe_id[g]    = int'(value[13:0]);
          start_seen[g]  = !value[17];
        end
        // A move before the timer ran is a release, and the probe follows
        // the group to the ID it waits on next
        if (int'(value[13:0]) != probe_id[g]) begin
          probe_id[g]   = int'(value[13:0]);
          start_seen[g] = !value[17];
        end
        if (value[17]) begin
          if (start_seen[g]) begin
            start_low[g]  = probe_last[g];
            start_high[g] = u_reg.last_sample;
          end
          probe_phase[g] = PROBE_EXPIRY;
        end
        probe_last[g] = u_reg.last_request;
      end
      PROBE_EXPIRY: begin
        u_reg.read(group_addr(g, GR_STATE), value);
        waited = fragment_of(g, probe_id[g]);

        // a fragment certain to arrive filled the slot, so the probe follows
        // the group to its next wait
        if (int'(value[13:0]) != probe_id[g] && has_fate(waited, FATE_GOOD)) begin
          probe_id[g]    = int'(value[13:0]);
          start_seen[g]  = !value[17];
          probe_phase[g] = value[17] ? PROBE_EXPIRY : PROBE_START;
        end else if (int'(value[13:0]) != probe_id[g]) begin
          expiry_low[g]  = probe_last[g];
          expiry_high[g] = u_reg.last_sample;
          probe_phase[g] = PROBE_DONE;
        end
        probe_last[g] = u_reg.last_request;
      end
      default: begin
      end
    endcase
  endtask

  // Groups whose loss timer will be judged; polling begins once the fates of
  // the outage are marked and ends after limit_ns. A focus group is checked
  // between every two reads and, while it waits for its timer to start, read
  // alone, so that its start is bracketed by one read rather than a round.
  task automatic run_probe(int groups[$], real limit_ns, int focus = -1);
    real start;
    bit  polled;
    for (int g = 0; g < 16; g++) begin
      probe_phase[g] = PROBE_IDLE;
      probe_reads[g] = 1'b0;
      start_seen[g]  = 1'b0;
      probe_last[g]  = $realtime;
    end
    foreach (groups[i]) begin
      probe_phase[groups[i]] = PROBE_LATER;
    end
    probe_focus = focus;
    start       = now_ns();
    while (now_ns() - start < limit_ns) begin
      polled = 1'b0;
      foreach (groups[i]) begin
        if (focus >= 0) begin
          if (probe_phase[focus] == PROBE_LATER) begin
            probe_step(focus);
          end
          while (probe_phase[focus] == PROBE_START && now_ns() - start < limit_ns) begin
            probe_step(focus);
          end
        end
        if (probe_phase[groups[i]] == PROBE_START || probe_phase[groups[i]] == PROBE_EXPIRY) begin
          polled = 1'b1;
          probe_step(groups[i]);

          // The register driver takes the first caller that finds it free
          // on a falling edge, so without this pause the probe would take
          // every access and hold off the stop's own reads, and with them
          // the restart.
          repeat (2) @(negedge core_clk);
        end else begin
          probe_step(groups[i]);
        end
      end
      if (!polled) begin
        cycles(4);
      end
    end
  endtask

  // Null-safe tests; the simulator does not always stop at a false left
  // operand of && on objects
  function automatic bit has_ended(tb_fragment fragment);
    if (fragment == null) begin
      return 1'b0;
    end
    return fragment.ended;
  endfunction

  function automatic bit has_fate(tb_fragment fragment, fate_t fate);
    if (fragment == null) begin
      return 1'b0;
    end
    return fragment.fate == fate;
  endfunction

  function automatic tb_fragment first_missing(int group);
    foreach (model.fragments[i]) begin
      if (model.fragments[i].group == group && !model.fragments[i].extra && model.fragments[i].started &&
          model.fragments[i].fate != FATE_GOOD) begin
        return model.fragments[i];
      end
    end
    return null;
  endfunction

  // The fragment of a group's ID, null for an ID never sent
  function automatic tb_fragment fragment_of(int group, int seq);
    foreach (model.fragments[i]) begin
      if (model.fragments[i].group == group && !model.fragments[i].extra && model.fragments[i].started &&
          int'(model.fragments[i].seq) == seq) begin
        return model.fragments[i];
      end
    end
    return null;
  endfunction

  function automatic real later_commit_ns(int group, tb_fragment waited);
    real later_ns;
    later_ns = 1.0e12;
    foreach (model.fragments[i]) begin
      if (model.fragments[i].group == group && model.fragments[i].serial > waited.serial && !model.fragments[i].extra &&
          model.fragments[i].fate == FATE_GOOD && model.fragments[i].ended && model.fragments[i].t_end / 1ns < later_ns &&
          seq_diff(model.fragments[i].seq, waited.seq) < 16) begin
        later_ns = model.fragments[i].t_end / 1ns;
      end
    end
    return later_ns;
  endfunction

  // ==========================================================================
  // Resume after a loss
  // ==========================================================================
  // Specification 4 and 5.2: a group affected by a stop has the first word of
  // its next fragment out within LOSS_TIMEOUT + 8 cycles of its timer's
  // start. The probe brackets the start and the move of the expected ID
  // between register reads. A group is judged when the probe saw its timer
  // start and the ID it waited on was lost, whether the ID moved at the
  // expiry or at once under rule 3. It is left out when its lost fragment
  // starts a frame, or lies in a frame that an earlier loss had ended at
  // egress, since the rest of that frame is dropped and no word is due, and
  // when an uncertain fragment may have filled the slot itself. The worst
  // margin is a lower bound, taken from the earliest possible start; a miss
  // is reported only when even the latest start misses, except for the
  // probe's focus group after an expiry, whose start is bracketed by one
  // read and which must meet the bound from the earliest start.
  int    resume_judged;
  bit    resume_expiry[16];
  int    resume_expiry_only;
  int    resume_skipped;
  int    resume_rule3;
  real   resume_worst;
  string result_key;

  // One machine-readable line of a run's results
  function automatic void result(string fields);
    $display("result %0s %0s", result_key, fields);
  endfunction

  function automatic void skip_resume(int group, string label, string reason);
    resume_skipped++;
    $display("resume %0s group %0d: not judged (%0s)", label, group, reason);
    result($sformatf("group=%0d class=unjudged reason=\"%0s\"", group, reason));
  endfunction

  function automatic void measure_resume(int group, string label);
    tb_fragment waited;
    real        first_ns;
    real        late_low;
    real        late_high;
    real        margin_low;
    real        margin_high;
    real        after_start;
    bit         at_once;
    waited = null;
    if (probe_phase[group] != PROBE_DONE || expiry_high[group] == 0) begin
      skip_resume(group, label, "no move of the expected ID seen while its timer ran");
      return;
    end
    waited = fragment_of(group, probe_id[group]);
    if (waited == null) begin
      skip_resume(group, label, $sformatf("ID %0d was never sent", probe_id[group]));
      return;
    end
    if (waited.fate == FATE_GOOD) begin
      skip_resume(group, label, $sformatf("ID %0d arrived and filled its slot", waited.seq));
      return;
    end
    if (waited.sop) begin
      skip_resume(group, label, $sformatf("lost ID %0d starts a frame, no word is due", waited.seq));
      return;
    end
    if (frame_closed_before(waited)) begin
      skip_resume(group, label, $sformatf("an earlier loss had ended frame %0d of lost ID %0d at egress, no word is due",
                                          waited.frame_index, waited.seq));
      return;
    end
    first_ns = u_egress.first_word_after(group, expiry_low[group]) / 1ns;
    if (first_ns == 0.0) begin
      tb_fail($sformatf("resume %0s group %0d: no word after ID %0d was declared lost", label, group, waited.seq));
      return;
    end
    late_low  = (first_ns - expiry_high[group] / 1ns) / core_period;
    late_high = (first_ns - expiry_low[group] / 1ns) / core_period;
    at_once   = passed_by_all(group, probe_id[group], expiry_low[group], expiry_high[group]);

    if (start_seen[group]) begin
      after_start = (expiry_high[group] - start_low[group]) / 1ns / core_period;
      if (waited.fate != FATE_LOST && after_start < loss_timeout - EXPIRY_LEAD) begin
        skip_resume(group, label, $sformatf("uncertain ID %0d moved before the timeout, by its arrival or rule 3", waited.seq));
        return;
      end
      margin_low  = (start_low[group] / 1ns + (loss_timeout + 8) * core_period - first_ns) / core_period;
      margin_high = (start_high[group] / 1ns + (loss_timeout + 8) * core_period - first_ns) / core_period;
      $display("resume %0s group %0d: ID %0d lost, timer start %0.1f..%0.1f ns, moved %0.1f..%0.1f ns%0s, first word %0.1f ns, margin to timeout + 8 %0.1f..%0.1f cycles",
               label, group, waited.seq, start_low[group] / 1ns, start_high[group] / 1ns, expiry_low[group] / 1ns,
               expiry_high[group] / 1ns, at_once ? " under rule 3" : "", first_ns, margin_low, margin_high);
      if (margin_high < 0.0) begin
        tb_fail($sformatf("resume %0s group %0d: first word more than timeout + 8 cycles after the timer start", label, group));
      end
      if (after_start < loss_timeout - EXPIRY_LEAD && !at_once) begin
        tb_fail($sformatf("resume %0s group %0d: ID %0d declared lost %0.1f cycles at most after the timer start, more than %0d before LOSS_TIMEOUT, while a running line had not started a later ID",
                          label, group, probe_id[group], after_start, EXPIRY_LEAD));
      end
      // The focus group's start is bracketed by one read, so after an expiry
      // the bound must hold from the earliest start that the reads allow
      if (!at_once && group == probe_focus && margin_high >= 0.0 && margin_low < 0.0) begin
        tb_fail($sformatf("resume %0s group %0d: bound not shown after the expiry, first word up to %0.1f cycles after the timer start against LOSS_TIMEOUT + 8 = %0d, with the start bracketed to %0.1f cycles",
                          label, group, (first_ns - start_low[group] / 1ns) / core_period, loss_timeout + 8,
                          (start_high[group] - start_low[group]) / 1ns / core_period));
      end
      if (!at_once) begin
        resume_expiry[group] = 1'b1;
        $display("expiry %0s group %0d: ID %0d settled by the loss timer, timer start %0.1f..%0.1f ns, moved %0.1f..%0.1f ns (%0.1f..%0.1f cycles after the start, decision due at %0d), first word %0.1f ns (%0.1f..%0.1f cycles after the start), bound LOSS_TIMEOUT + 8 = %0d cycles, margin %0.1f..%0.1f cycles",
                 label, group, waited.seq, start_low[group] / 1ns, start_high[group] / 1ns, expiry_low[group] / 1ns,
                 expiry_high[group] / 1ns, (expiry_low[group] - start_high[group]) / 1ns / core_period, after_start,
                 loss_timeout - EXPIRY_LEAD, first_ns, (first_ns - start_high[group] / 1ns) / core_period,
                 (first_ns - start_low[group] / 1ns) / core_period, loss_timeout + 8, margin_low, margin_high);
      end
      resume_judged++;
      resume_rule3 += at_once;
      if (margin_low < resume_worst) begin
        resume_worst = margin_low;
      end
      result($sformatf("group=%0d class=judged id=%0d move=%0s start_ns=%0.1f..%0.1f first_word_ns=%0.1f bound_cycles=%0d margin_cycles=%0.1f..%0.1f",
                       group, waited.seq, at_once ? "rule3" : "expiry", start_low[group] / 1ns, start_high[group] / 1ns,
                       first_ns, loss_timeout + 8, margin_low, margin_high));
    end else if (waited.fate != FATE_LOST) begin
      skip_resume(group, label, $sformatf("uncertain ID %0d, timer start not seen", waited.seq));
      return;
    end else begin
      resume_expiry_only++;
      $display("resume %0s group %0d: ID %0d lost, timer already running, moved %0.1f..%0.1f ns%0s, first word %0.1f ns: %0.1f..%0.1f cycles after the move",
               label, group, waited.seq, expiry_low[group] / 1ns, expiry_high[group] / 1ns, at_once ? " under rule 3" : "",
               first_ns, late_low, late_high);
      result($sformatf("group=%0d class=move_only id=%0d move=%0s first_word_ns=%0.1f after_move_cycles=%0.1f..%0.1f",
                       group, waited.seq, at_once ? "rule3" : "expiry", first_ns, late_low, late_high));
    end

    // Rule 3 may move the ID to one that a running line has only started,
    // so only an expiry must be followed by a word within 8 cycles
    if (!at_once && late_low > 8.0) begin
      tb_fail($sformatf("resume %0s group %0d: first word at least %0.1f cycles after the expiry", label, group, late_low));
    end
  endfunction

  function automatic void report_resume(string label);
    $display("resume %0s: %0d groups judged from their timer start (%0d moved under rule 3), %0d seen from the move only, %0d not judged, worst margin to timeout + 8 %0s",
             label, resume_judged, resume_rule3, resume_expiry_only, resume_skipped,
             resume_judged > 0 ? $sformatf("%0.1f cycles", resume_worst) : "none");
    result($sformatf("resume judged=%0d rule3=%0d move_only=%0d unjudged=%0d worst_margin_cycles=%0s",
                     resume_judged, resume_rule3, resume_expiry_only, resume_skipped,
                     resume_judged > 0 ? $sformatf("%0.1f", resume_worst) : "none"));
  endfunction

  // ==========================================================================
  // Free cells during a run
  // ==========================================================================
  int      fewest_free;
  bit      watch_cells;
  realtime free_times[$];
  int      free_values[$];

  task automatic watch_free_cells(int interval = 100);
    bit [31:0] value;
    fewest_free = TB_CELLS;
    watch_cells = 1'b1;
    free_times.delete();
    free_values.delete();
    fork
      while (watch_cells) begin
        u_reg.read(REG_FREE_CELLS, value);
        free_times.push_back($realtime);
        free_values.push_back(int'(value[8:0]));
        if (int'(value[8:0]) < fewest_free) begin
          fewest_free = int'(value[8:0]);
        end
        cycles(interval);
      end
    join_none
  endtask

  function automatic int fewest_between(real from_ns, real to_ns);
    int fewest;
    fewest = TB_CELLS;
    foreach (free_times[i]) begin
      if (free_times[i] / 1ns >= from_ns && free_times[i] / 1ns <= to_ns && free_values[i] < fewest) begin
        fewest = free_values[i];
      end
    end
    return fewest;
  endfunction

  // A sample at or below level lies in [from, to], or the last one before
  // from is at or below it. Without a sample before from the answer is yes.
  function automatic bit free_at_most(realtime from, realtime to, int level);
    int low;
    int high;
    int middle;
    low  = 0;
    high = free_times.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (free_times[middle] < from) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    if (low == 0) begin
      return 1'b1;
    end
    for (int i = low - 1; i < free_times.size() && free_times[i] <= to; i++) begin
      if (free_values[i] <= level) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Admission allowance
  // ==========================================================================
  // A fragment that is not expected next is dropped when a chunk of it finds
  // the free cells at CELL_RESERVE, or when at its commit its cells would
  // take its group's committed cells past GROUP_CAP, and a committed
  // fragment can be evicted once no cell is free (Specification, 3.5). The
  // bench bounds from above what a group holds: a chunk counts from the
  // moment its last octet is on the bus, and its fragment until its last
  // octet has left the egress or a later frame of its group has begun
  // there, and never before its last chunk can have reached the top. The
  // cap counts only fragments that may be committed at the commit, those
  // whose last octet was on the bus by then, open assemblies not at all.
  // FREE_CELLS is read about every 8 cycles, in which each link brings at
  // most two chunks, so a sample within NEAR_CELLS of a level may hide it.
  localparam int NEAR_CELLS = 8;

  int admission_cap[16];
  int admission_reserve[16];
  int admission_evict[16];
  int admission_bound[16];

  function automatic int fragment_cells(tb_fragment fragment);
    return (fragment.payload.size() + 63) / 64;
  endfunction

  function automatic realtime chunk_time(tb_fragment fragment, int chunk);
    return (chunk < fragment.t_chunk.size()) ? fragment.t_chunk[chunk] : fragment.t_end;
  endfunction

  // Octets of the fragment's frame up to its own last octet
  function automatic int frame_offset(tb_fragment fragment);
    int offset;
    tb_frame frame;
    offset = 0;
    for (int i = 0; i < model.frames[fragment.group].size(); i++) begin
      frame = model.frames[fragment.group][i];
      if (frame.index == fragment.frame_index) begin
        for (int j = 0; j < frame.fragments.size(); j++) begin
          offset += frame.fragments[j].payload.size();
          if (frame.fragments[j] == fragment) begin
            return offset;
          end
        end
      end
    end
    return -1;
  endfunction

  // Time after which the fragment surely holds no cell, 0 for never
  function automatic realtime cells_gone(tb_fragment fragment);
    int      g;
    int      offset;
    realtime gone;
    g      = fragment.group;
    offset = frame_offset(fragment);
    if (!fragment.ended || offset < 0) begin
      return 0;
    end
    for (int i = 0; i < u_egress.track_time[g].size(); i++) begin
      if (u_egress.track_frame[g][i] > fragment.frame_index ||
          (u_egress.track_frame[g][i] == fragment.frame_index && u_egress.track_octets[g][i] >= offset)) begin
        gone = u_egress.track_time[g][i];
        return (gone > fragment.t_end + LINK_SLACK) ? gone : fragment.t_end + LINK_SLACK;
      end
    end
    return 0;
  endfunction

  // Cells of a fragment that the top may hold at some time in [from, to]
  function automatic int cells_held(tb_fragment fragment, realtime gone, realtime from, realtime to);
    int count;
    count = 0;
    if (gone != 0 && gone <= from) begin
      return 0;
    end
    for (int k = 0; k < fragment_cells(fragment); k++) begin
      if ((k < fragment.t_chunk.size() || fragment.ended) && chunk_time(fragment, k) <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  // Leaves a fragment to the design where a rule of admission could have
  // dropped it. Fragments after a drop in its frame need no mark: the
  // frame's fate covers them.
  function automatic void mark_admission();
    tb_fragment members[$];
    realtime    gone[$];
    realtime    from;
    realtime    to;
    realtime    last;
    int         others;
    int         committed;
    bit         by_cap;
    bit         by_reserve;
    bit         by_eviction;
    last = (free_times.size() > 0) ? free_times[$] : $realtime;
    for (int g = 0; g < 16; g++) begin
      members.delete();
      gone.delete();
      admission_cap[g]     = 0;
      admission_reserve[g] = 0;
      admission_evict[g]   = 0;
      admission_bound[g]   = 0;
      foreach (model.fragments[i]) begin
        if (model.fragments[i].group == g && model.fragments[i].started && !model.fragments[i].extra) begin
          members.push_back(model.fragments[i]);
          gone.push_back(cells_gone(model.fragments[i]));
        end
      end
      foreach (members[m]) begin
        if (!members[m].ended) begin
          continue;
        end
        by_cap      = 1'b0;
        by_reserve  = 1'b0;
        for (int k = 0; k < fragment_cells(members[m]); k++) begin
          from   = chunk_time(members[m], k);
          to     = from + LINK_SLACK;
          others = 0;
          foreach (members[n]) begin
            if (n != m) begin
              others += cells_held(members[n], gone[n], from, to);
            end
          end
          if (others + k + 1 > admission_bound[g]) begin
            admission_bound[g] = others + k + 1;
          end
          by_reserve |= free_at_most(from, to, RESERVE_RESET + NEAR_CELLS);
        end

        // cap at the commit, on committed fragments only
        from      = members[m].t_end;
        to        = from + LINK_SLACK;
        committed = 0;
        foreach (members[n]) begin
          if (n != m && members[n].ended && members[n].t_end <= to && (gone[n] == 0 || gone[n] > from)) begin
            committed += fragment_cells(members[n]);
          end
        end
        by_cap = (committed + fragment_cells(members[m]) > CAP_RESET);
        by_eviction = free_at_most(chunk_time(members[m], 0), (gone[m] != 0) ? gone[m] : last, NEAR_CELLS);
        admission_cap[g]     += by_cap;
        admission_reserve[g] += by_reserve;
        admission_evict[g]   += by_eviction;
        if ((by_cap || by_reserve || by_eviction) && members[m].fate == FATE_GOOD) begin
          members[m].fate = FATE_MAYBE;
        end
      end
      if (members.size() > 0) begin
        $display("admission: group %0d: %0d fragments, highest bound %0d cells, open to the cap %0d, the reserve %0d, eviction %0d, longest wait of a frame %0.1f us",
                 g, members.size(), admission_bound[g], admission_cap[g], admission_reserve[g], admission_evict[g],
                 longest_wait(g) / 1000.0);
      end
    end
  endfunction

  // A group synchronizes on the first intact fragment whose last word
  // reaches the top, and an older fragment still arriving is then dropped as
  // late (Specification, 3.4). Any fragment that ended within LINK_SLACK of
  // the group's first end may be that one.
  function automatic void mark_late_at_sync();
    tb_fragment candidates[$];
    realtime    first_end;
    for (int g = 0; g < 16; g++) begin
      candidates.delete();
      first_end = 0;
      foreach (model.fragments[i]) begin
        if (model.fragments[i].group == g && model.fragments[i].ended && !model.fragments[i].bad_crc &&
            !model.fragments[i].extra && (first_end == 0 || model.fragments[i].t_end < first_end)) begin
          first_end = model.fragments[i].t_end;
        end
      end
      foreach (model.fragments[i]) begin
        if (model.fragments[i].group == g && model.fragments[i].ended && !model.fragments[i].bad_crc &&
            !model.fragments[i].extra && model.fragments[i].t_end <= first_end + LINK_SLACK) begin
          candidates.push_back(model.fragments[i]);
        end
      end
      foreach (model.fragments[i]) begin
        foreach (candidates[c]) begin
          if (model.fragments[i].group == g && model.fragments[i].started && !model.fragments[i].extra &&
              model.fragments[i] != candidates[c] && model.fragments[i].fate == FATE_GOOD &&
              seq_diff(candidates[c].seq, model.fragments[i].seq) < SEQ_MOD / 2) begin
            model.fragments[i].fate = FATE_MAYBE;
            $display("admission: group %0d: ID %0d may be late to ID %0d, on which the group may synchronize",
                     g, model.fragments[i].seq, candidates[c].seq);
          end
        end
      end
    end
  endfunction

  // Longest time from the moment a frame's first fragment was on the bus,
  // or its group's previous egress word if later, to its own first word
  function automatic real longest_wait(int group);
    real     longest;
    real     ready;
    int      tag;
    longest = 0.0;
    for (int i = 0; i < u_egress.track_time[group].size(); i++) begin
      tag = u_egress.track_frame[group][i];
      if (tag < 0 || tag >= model.frames[group].size() || (i > 0 && u_egress.track_frame[group][i - 1] == tag)) begin
        continue;
      end
      ready = model.frames[group][tag].fragments[0].t_end / 1ns;
      if (i > 0 && u_egress.track_time[group][i - 1] / 1ns > ready) begin
        ready = u_egress.track_time[group][i - 1] / 1ns;
      end
      if (u_egress.track_time[group][i] / 1ns - ready > longest) begin
        longest = u_egress.track_time[group][i] / 1ns - ready;
      end
    end
    return longest;
  endfunction

  // A group whose last fragments were left to the design may wait on the
  // first of them with its frame open, until a later ID arrives
  function automatic int open_tail(int group);
    int count;
    count = 0;
    if (source[group] == null) begin
      return 0;
    end
    for (int i = source[group].issued.size() - 1; i >= 0; i--) begin
      if (source[group].issued[i].fate == FATE_GOOD) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  // Every line at full bus rate: two-line groups over different ports, one
  // four-line group over all ports and two one-line groups.
  task automatic test_workload();
    int  pair_port[$];
    int  pair_line[$];
    real lowest;
    real rate;

    clear_layout();
    for (int p = 0; p < 4; p++) begin
      add_line(13, p, LINES - 1);
    end
    add_line(14, 0, LINES - 2);
    add_line(15, 1, LINES - 2);
    for (int l = 0; l < LINES - 1; l++) begin
      for (int p = 0; p < 4; p++) begin
        if (l < LINES - 2 || p >= 2) begin
          pair_port.push_back(p);
          pair_line.push_back(l);
        end
      end
    end
    for (int g = 0; g < pair_port.size() / 2; g++) begin
      add_line(g, pair_port[2 * g], pair_line[2 * g]);
      add_line(g, pair_port[2 * g + 1], pair_line[2 * g + 1]);
    end
    make_sources(64, 1518, 64, 512);
    source[13].frag_min = 256;

    reset_all();
    configure();
    staggered_start(5);

    wait_ns(16000.0);
    for (int p = 0; p < 4; p++) begin
      ports[p].start_measure();
    end
    wait_ns(50000.0);
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      ports[p].stop_measure();
      rate = ports[p].measured_mbps();
      $display("port %0d: %0.1f Mb/s accepted over %0d DSP cycles, throttled %0b", p, rate,
               ports[p].measured_cycles, ports[p].throttled);
      if (ports[p].throttled) begin
        tb_fail($sformatf("port %0d: dsp_xoff throttled the workload", p));
      end
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE min_port_mbps %0.1f", lowest);
    if (lowest < 1130.0) begin
      tb_fail($sformatf("lowest port rate %0.1f Mb/s is below 1130", lowest));
    end

    quiesce(80000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Test: one_line
  // ==========================================================================
  // One line takes every bus word of its port; fragments of 1 to 512 octets
  task automatic test_one_line();
    real rate;
    clear_layout();
    add_line(0, 0, 0);
    add_line(1, 3, LINES - 1);
    make_sources(64, 1518, 1, 512);

    reset_all();
    configure();
    staggered_start(5);
    wait_ns(3000.0);
    ports[0].start_measure();
    ports[3].start_measure();
    wait_ns(40000.0);
    for (int p = 0; p < 4; p += 3) begin
      ports[p].stop_measure();
      rate = ports[p].measured_mbps();
      $display("port %0d: one line at %0.1f Mb/s, throttled %0b", p, rate, ports[p].throttled);
      if (ports[p].throttled || rate < 1130.0) begin
        tb_fail($sformatf("port %0d: one line did not run at the bus rate", p));
      end
    end
    quiesce(40000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
    fall_twice();
    skip_at_boundary();
    evict_from_even_groups();
    evict_beside_spares(1);
    evict_beside_spares(2);
    evict_beside_spares(4);
  endtask

  // ==========================================================================
  // New layout after a core reset
  // ==========================================================================
  // Every line stops and loses its queued fragments, and the model counts
  // from the reset on, so a run can add a phase with its own layout.
  task automatic restart_engine();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        ports[p].active[l]         = 1'b0;
        ports[p].encoder[l].source = null;
        ports[p].encoder[l].hold   = 1'b0;
        while (ports[p].encoder[l].forced.size() > 0) begin
          void'(ports[p].encoder[l].forced.pop_front());
        end
      end
    end
    u_egress.ready_mode = 0;
    reset_all();
    u_egress.flush();
    model.clear_observed();
    model.epoch  = $realtime;
    loss_timeout = TIMEOUT_RESET;
  endtask

  // ==========================================================================
  // Eviction beside spare cells of other ports
  // ==========================================================================
  // Groups 0 to 2 each have line A on port 3 and line B on port 0. A sends
  // the first fragment, one ID is never sent, and B's fragments wait behind
  // the gap because A has not started a later ID. B sends 84 - v cells in
  // fragments of up to 8 cells, then every group in turn one fragment of v
  // cells, its furthest. The 252 committed cells leave FREE_CELLS at 4, so
  // the free list is empty and every port holds its spare. The fragments of
  // v cells go one at a time, because a port can still admit a chunk in the
  // cycle in which the free cells reach the reserve, and the fragment that
  // is dropped after it would return its cells. A fill takes about 200 us
  // at the rate of three lines, so only v = 1, 2 and 4 are run. A victim of
  // one cell goes back to the free list without a walk through its links.
  localparam int SPARE_GROUPS = 3;
  localparam int SPARE_HELD   = 252;
  localparam int SPARE_FREE   = 4;

  task automatic spare_fragments(int group, int size, int count, real limit_ns);
    real start;
    source[group].line_choices[group] = '{size};
    source[group].frame_limit         = source[group].frames_made + count;
    ports[0].encoder[group].source    = source[group];
    start = now_ns();
    while ((source[group].frames_made < source[group].frame_limit || !source[group].issued[$].ended) &&
           now_ns() - start < limit_ns) begin
      cycles(16);
    end
    if (source[group].frames_made < source[group].frame_limit || !source[group].issued[$].ended) begin
      tb_fail($sformatf("spare cells: line B of group %0d did not send its fragments of %0d octets within %0.0f ns",
                        group, size, limit_ns));
    end
    ports[0].encoder[group].source = null;
  endtask

  task automatic spare_filler(int group, int cells);
    if (cells % 8 != 0) begin
      spare_fragments(group, 64 * (cells % 8), 1, 40000.0);
    end
    spare_fragments(group, 512, cells / 8, 400000.0);
  endtask

  task automatic settle_free_cells(output bit [31:0] value);
    bit [31:0] previous;
    real       start;
    start = now_ns();
    u_reg.read(REG_FREE_CELLS, value);
    do begin
      previous = value;
      cycles(200);
      u_reg.read(REG_FREE_CELLS, value);
    end while (value != previous && now_ns() - start < 20000.0);
  endtask

  task automatic evict_beside_spares(int victim_cells);
    tb_fragment fragment;
    tb_fragment waiting[$];
    tb_fragment expected;
    bit [31:0]  value;
    bit [31:0]  fragments_before;
    bit [31:0]  fragments_after;
    int         dropped_before;
    int         dropped_after;
    int         filler;
    int         free_before;
    int         deficit;
    int         allowed;
    int         evicted;
    int         port;
    int         line;
    real        start;

    restart_engine();
    clear_layout();
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      add_line(g, 3, g);
      add_line(g, 0, g);
    end
    add_line(3, 1, 3);
    make_sources(64, 1518, 64, 512);
    configure();
    for (int g = 0; g <= SPARE_GROUPS; g++) begin
      source[g].one_fragment_frames = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        ports[p].encoder[l].source = null;
      end
    end
    start_ports(5);
    wait_ns(10000.0);
    u_reg.write(REG_CELL_RESERVE, 32'(SPARE_FREE));
    u_reg.write(REG_GROUP_CAP, 32'h100);
    set_timeout(24'hFF_FFFF);

    // every group synchronized on its line A
    for (int g = 0; g <= SPARE_GROUPS; g++) begin
      port = (g < SPARE_GROUPS) ? 3 : 1;
      line = (g < SPARE_GROUPS) ? g : 3;
      source[g].line_choices[16 * port + line] = '{64};
      source[g].frame_limit                    = 1;
      ports[port].encoder[line].source         = source[g];
      start = now_ns();
      while ((source[g].issued.size() == 0 || !source[g].issued[0].ended) && now_ns() - start < 20000.0) begin
        cycles(16);
      end
      ports[port].encoder[line].source = null;
    end
    wait_ns(3000.0);
    for (int g = 0; g <= SPARE_GROUPS; g++) begin
      u_reg.read(group_addr(g, GR_STATE), value);
      if (!group_on_next(g, value)) begin
        tb_fail($sformatf("spare cells: group %0d state 0x%08h after its first fragment, expected 0x%04h synchronized",
                          g, value, source[g].next_seq));
      end
    end

    // a skipped ID, then B's fragments behind it
    filler = SPARE_HELD / SPARE_GROUPS - victim_cells;
    // The skipped ID must be a whole frame, or the source sends the rest of
    // that frame on line B ahead of the fill.
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      source[g].line_choices[g] = '{64};
      source[g].frame_limit     = -1;
      fragment                  = source[g].next_fragment(0, g);
      fragment.fate             = FATE_LOST;
      fragment.line_fate        = FATE_LOST;
    end
    forks_left[8] = 3;
    fork
      begin
        spare_filler(0, filler);
        forks_left[8]--;
      end
      begin
        spare_filler(1, filler);
        forks_left[8]--;
      end
      begin
        spare_filler(2, filler);
        forks_left[8]--;
      end
    join_none
    wait (forks_left[8] == 0);
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      spare_fragments(g, 64 * victim_cells, 1, 20000.0);
      wait_ns(1000.0);
    end
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      for (int i = 2; i < source[g].issued.size(); i++) begin
        waiting.push_back(source[g].issued[i]);
      end
    end
    settle_free_cells(value);
    free_before    = int'(value[8:0]);
    dropped_before = 0;
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      u_reg.read(group_addr(g, GR_DROPPED), value);
      dropped_before += int'(value);
    end
    if (free_before != SPARE_FREE || dropped_before != 0) begin
      tb_fail($sformatf("spare cells: FREE_CELLS reads %0d and DROPPED of groups 0 to %0d sums to %0d with %0d cells committed, expected %0d and 0",
                        free_before, SPARE_GROUPS - 1, dropped_before, SPARE_HELD, SPARE_FREE));
    end

    // group 3's expected fragment of 8 cells
    u_reg.read(line_addr(1, 3, LR_FRAGMENTS), fragments_before);
    source[3].line_choices[16 + 3] = '{512};
    source[3].frame_limit          = source[3].frames_made + 1;
    ports[1].encoder[3].source     = source[3];
    start = now_ns();
    while (source[3].issued.size() < 2 && now_ns() - start < 5000.0) begin
      cycles(16);
    end
    expected = source[3].issued[$];
    wait_fragment_end(expected, 30000.0);
    ports[1].encoder[3].source = null;
    do begin
      cycles(32);
      u_reg.read(line_addr(1, 3, LR_FRAGMENTS), fragments_after);
    end while (fragments_after == fragments_before && now_ns() - start < 35000.0);
    wait_ns(2000.0);
    dropped_after = 0;
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      u_reg.read(group_addr(g, GR_DROPPED), value);
      dropped_after += int'(value);
    end
    evicted = dropped_after - dropped_before;
    deficit = fragment_cells(expected) - free_before;
    allowed = (deficit > 0) ? (deficit + victim_cells - 1) / victim_cells : 0;
    $display("[%0.1f ns] spare cells, v = %0d: %0d cells free, group 3's expected fragment of %0d cells %0s at the top, %0d evictions allowed, %0d counted in DROPPED",
             now_ns(), victim_cells, free_before, fragment_cells(expected), fragments_after == fragments_before ? "not" : "ended",
             allowed, evicted);
    if (fragments_after == fragments_before) begin
      tb_fail($sformatf("spare cells, v = %0d: group 3's expected fragment did not reach the top", victim_cells));
    end
    if (evicted > allowed) begin
      tb_fail($sformatf("spare cells, v = %0d: %0d fragments evicted for an expected fragment of %0d cells with %0d cells free, victims of %0d cells, at most ceil(%0d / %0d) = %0d allowed (Specification, 3.5)",
                        victim_cells, evicted, fragment_cells(expected), free_before, victim_cells, deficit,
                        victim_cells, allowed));
    end

    // drain through rule 3
    // A and then B start a later ID, so every gap that the skip or an
    // eviction left is declared lost at once. The new timeout does not reach
    // a timer that already runs, so none of them would expire within the
    // run. The reserve and cap stay low until the drain fragments are in.
    foreach (waiting[i]) begin
      downgrade(waiting[i], FATE_MAYBE);
    end
    set_timeout(1000);
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      source[g].line_choices[16 * 3 + g] = '{64};
      source[g].frame_limit              = source[g].frames_made + 1;
      ports[3].encoder[g].source         = source[g];
    end
    start = now_ns();
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      while ((source[g].frames_made < source[g].frame_limit || !source[g].issued[$].ended) &&
             now_ns() - start < 20000.0) begin
        cycles(16);
      end
      ports[3].encoder[g].source = null;
    end
    wait_ns(2000.0);
    for (int g = 0; g < SPARE_GROUPS; g++) begin
      spare_fragments(g, 64, 1, 20000.0);
    end
    quiesce(40000.0);
    start = now_ns();
    do begin
      cycles(64);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) != TB_CELLS && now_ns() - start < 20000.0);
    check_free_cells($sformatf(" (spare cells, v = %0d)", victim_cells));
    u_reg.write(REG_CELL_RESERVE, 32'd16);
    u_reg.write(REG_GROUP_CAP, 32'd32);
  endtask

  // ==========================================================================
  // Two falls of a one-line group
  // ==========================================================================
  // Group 2 runs alone on port 1 line 2. Port 1 is reset, the line restarts
  // the group and stands again with its first fragment. A second reset must
  // then take the group out of sync as the first did, so that it follows
  // the IDs sent after it, which lie 100 behind the expected one. A group
  // still in sync would take them as late and drop them all.
  task automatic fall_twice();
    bit [31:0] value;
    real       t_assert;
    real       t_release;
    int        lag;

    add_line(2, 1, 2);
    source[2].running = 1'b1;
    u_reg.write(line_map_addr(1, 2), {27'h0, 1'b1, 4'd2});
    u_reg.write(group_addr(2, GR_CFG), {23'h0, 5'(group_window[2]), 3'h0, 1'b1});
    ports[1].active[2]         = 1'b1;
    ports[1].encoder[2].source = source[2];
    wait_ns(12000.0);

    for (int fall = 0; fall < 2; fall++) begin
      reset_port(1, 1000.0, t_assert, t_release);
      if (fall == 1) begin
        source[2].next_seq = source[2].next_seq - 14'd100;
      end
      mark_group_window(2, t_assert, t_release + 12000.0);
      do begin
        u_reg.read(group_addr(2, GR_STATE), value);
        lag = seq_diff(source[2].next_seq, value[13:0]);
      end while ((!value[16] || lag > 32) && now_ns() - t_release < 12000.0);
      $display("one_line: fall %0d of port 1, group 2 expects ID %0d, %0d behind the next ID sent, %0.1f us after the release",
               fall + 1, value[13:0], lag, (now_ns() - t_release) / 1000.0);
      if (!value[16] || lag > 32) begin
        tb_fail($sformatf("one_line: group 2 did not follow its IDs after fall %0d of port 1, GROUP_STATE 0x%08h, next ID %0d",
                          fall + 1, value, source[2].next_seq));
      end
      wait_ns(12000.0 - (now_ns() - t_release));
    end
    model.fix_group(2, GR_LOST, 0, 16);
    model.fix_group(2, GR_DROPPED, 0, 40);

    quiesce(40000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Early loss across an ID block boundary
  // ==========================================================================
  // Group 3 has lines 0 and 1 of port 2, one-fragment frames of 64 octets
  // sent one at a time. Line 0 sends a bad 0x04FF and line 1 then 0x0500,
  // so the early check fails while line 0 still stands at 0x04FF. Line 0's
  // start of 0x0501 must repeat the check, which now passes, and 0x04FF is
  // declared lost long before the expiry. The IDs cross a 256 boundary with
  // lower bits below the expected ID's, which a compare that skipped a
  // block would take as behind.
  task automatic wait_fragment_end(tb_fragment fragment, real limit_ns);
    real start;
    start = now_ns();
    while (!fragment.ended && now_ns() - start < limit_ns) begin
      cycles(16);
    end
    if (!fragment.ended) begin
      tb_fail($sformatf("one_line: %0s did not end within %0.0f ns", fragment.describe(), limit_ns));
    end
  endtask

  task automatic skip_at_boundary();
    tb_fragment fragment;
    bit [31:0]  value;
    real        start;
    real        waited;

    for (int l = 0; l < 2; l++) begin
      add_line(3, 2, l);
      u_reg.write(line_map_addr(2, l), {27'h0, 1'b1, 4'd3});
      source[3].line_choices[32 + l] = '{64};
      ports[2].encoder[l].source     = null;
      ports[2].active[l]             = 1'b1;
    end
    u_reg.write(group_addr(3, GR_CFG), {23'h0, 5'(group_window[3]), 3'h0, 1'b1});
    source[3].one_fragment_frames = 1'b1;
    source[3].running             = 1'b1;
    source[3].next_seq            = 14'h04FE;

    // synchronize on 0x04FE
    fragment = source[3].next_fragment(2, 1);
    ports[2].encoder[1].forced.push_back(fragment);
    wait_fragment_end(fragment, 5000.0);
    wait_ns(2000.0);
    u_reg.read(group_addr(3, GR_STATE), value);
    if (!value[16] || value[13:0] != 14'h04FF) begin
      tb_fail($sformatf("one_line: group 3 state 0x%08h after ID 0x04FE, expected 0x04FF synchronized", value));
    end

    // bad 0x04FF on line 0, then 0x0500 on line 1
    source[3].corrupt_count = 1;
    fragment = source[3].next_fragment(2, 0);
    ports[2].encoder[0].forced.push_back(fragment);
    wait_fragment_end(fragment, 5000.0);
    fragment = source[3].next_fragment(2, 1);
    ports[2].encoder[1].forced.push_back(fragment);
    wait_fragment_end(fragment, 5000.0);
    wait_ns(1500.0);
    u_reg.read(group_addr(3, GR_STATE), value);
    if (value[13:0] != 14'h04FF) begin
      tb_fail($sformatf("one_line: group 3 left 0x04FF (state 0x%08h) while line 0 still stood at it", value));
    end

    // 0x0501 on line 0 repeats the check
    fragment = source[3].next_fragment(2, 0);
    ports[2].encoder[0].forced.push_back(fragment);
    wait_fragment_end(fragment, 5000.0);
    start = now_ns();
    do begin
      cycles(32);
      u_reg.read(group_addr(3, GR_STATE), value);
    end while (value[13:0] != 14'h0502 && now_ns() - start < 3000.0);
    waited = now_ns() - start;
    $display("one_line: group 3 expects 0x%04h %0.1f us after 0x0501 ended on port 2 line 0", value[13:0],
             waited / 1000.0);
    if (value[13:0] != 14'h0502) begin
      tb_fail($sformatf("one_line: group 3 still expects 0x%04h 3 us after line 0 started 0x0501; 0x04FF must be declared lost without the expiry",
                        value[13:0]));
    end

    quiesce(40000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Eviction with victims in even groups only
  // ==========================================================================
  // Groups 4, 6, 8 and 10 take four free lines of every port and fill the
  // buffer with 512-octet fragments while egress is held, CELL_RESERVE is
  // at the four spare cells and GROUP_CAP is open. Group 5 on port 3 line 0
  // then sends its expected fragment of 512 octets. It must reach the top
  // with egress still held, and when port 3 can reach fewer than its 8
  // cells a fragment of an even group must be evicted for it.
  //
  // With +eviction_count the evictions are also held to the cells that the
  // expected fragment misses. An eviction is due only while the fragment
  // finds no free cell, so one victim of v cells covers v missing cells and
  // the even groups' DROPPED may rise by ceil(missing / v) at most, v being
  // the fewest cells of any filler fragment that can be a victim.
  localparam int EVEN_FILLERS[4] = '{4, 6, 8, 10};

  // Lines left free by groups 0 to 3 and group 5
  function automatic int filler_line(int port, int index);
    if (port == 1) begin
      return (index < 2) ? index : index + 1;
    end
    return (port == 2) ? index + 2 : index + 1;
  endfunction

  task automatic evict_from_even_groups();
    tb_fragment fragment;
    bit [31:0]  value;
    bit [31:0]  previous;
    bit [31:0]  fragments_before;
    int         dropped_before;
    int         dropped_after;
    int         free_before;
    int         reachable;
    int         needed;
    int         victim_cells;
    int         allowed;
    real        fill_start;
    real        start;
    bit         busy;

    foreach (EVEN_FILLERS[i]) begin
      for (int p = 0; p < 4; p++) begin
        add_line(EVEN_FILLERS[i], p, filler_line(p, i));
        u_reg.write(line_map_addr(p, filler_line(p, i)), {27'h0, 1'b1, 4'(EVEN_FILLERS[i])});
        source[EVEN_FILLERS[i]].line_choices[16 * p + filler_line(p, i)] = '{512};
      end
      source[EVEN_FILLERS[i]].one_fragment_frames = 1'b1;
      u_reg.write(group_addr(EVEN_FILLERS[i], GR_CFG), {23'h0, 5'(group_window[EVEN_FILLERS[i]]), 3'h0, 1'b1});
    end
    add_line(5, 3, 0);
    u_reg.write(line_map_addr(3, 0), {27'h0, 1'b1, 4'd5});
    u_reg.write(group_addr(5, GR_CFG), {23'h0, 5'(group_window[5]), 3'h0, 1'b1});
    source[5].one_fragment_frames = 1'b1;
    source[5].running             = 1'b1;
    source[5].line_choices[48]    = '{512};
    ports[3].encoder[0].source    = null;
    ports[3].active[0]            = 1'b1;
    add_line(7, 0, 5);
    u_reg.write(line_map_addr(0, 5), {27'h0, 1'b1, 4'd7});
    u_reg.write(group_addr(7, GR_CFG), {23'h0, 5'(group_window[7]), 3'h0, 1'b1});
    source[7].one_fragment_frames = 1'b1;
    source[7].running             = 1'b1;
    source[7].line_choices[5]     = '{512};
    ports[0].encoder[5].source    = null;
    ports[0].active[5]            = 1'b1;

    // group 5 synchronized on its next ID
    fragment = source[5].next_fragment(3, 0);
    ports[3].encoder[0].forced.push_back(fragment);
    wait_fragment_end(fragment, 10000.0);
    wait_ns(3000.0);
    u_reg.read(group_addr(5, GR_STATE), value);
    if (!group_on_next(5, value)) begin
      tb_fail($sformatf("one_line: group 5 state 0x%08h after its first fragment, expected 0x%04h synchronized", value,
                        source[5].next_seq));
    end

    // group 7 synchronized on its next ID
    fragment = source[7].next_fragment(0, 5);
    ports[0].encoder[5].forced.push_back(fragment);
    wait_fragment_end(fragment, 10000.0);
    wait_ns(3000.0);
    u_reg.read(group_addr(7, GR_STATE), value);
    if (!group_on_next(7, value)) begin
      tb_fail($sformatf("one_line: group 7 state 0x%08h after its first fragment, expected 0x%04h synchronized", value,
                        source[7].next_seq));
    end

    // held egress, a full buffer
    u_egress.ready_mode = 3;
    u_reg.write(REG_CELL_RESERVE, 32'(bond_pkg::PORTS));
    u_reg.write(REG_GROUP_CAP, 32'h1FF);
    fill_start = now_ns();
    foreach (EVEN_FILLERS[i]) begin
      source[EVEN_FILLERS[i]].running = 1'b1;
      for (int p = 0; p < 4; p++) begin
        ports[p].encoder[filler_line(p, i)].source = source[EVEN_FILLERS[i]];
        ports[p].active[filler_line(p, i)]         = 1'b1;
      end
    end
    start = now_ns();
    do begin
      cycles(64);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) > bond_pkg::PORTS && now_ns() - start < 60000.0);
    foreach (EVEN_FILLERS[i]) begin
      source[EVEN_FILLERS[i]].running = 1'b0;
    end

    // Fillers cut off at the reserve give their cells back, so the count
    // is read once it no longer moves rather than at the reserve.
    start = now_ns();
    do begin
      cycles(64);
      busy = 1'b0;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          busy |= ports[p].encoder[filler_line(p, i)].open || ports[p].encoder[filler_line(p, i)].end_pending();
        end
      end
    end while (busy && now_ns() - start < 20000.0);
    u_reg.read(REG_FREE_CELLS, value);
    do begin
      previous = value;
      cycles(200);
      u_reg.read(REG_FREE_CELLS, value);
    end while (value != previous && now_ns() - start < 40000.0);
    free_before = int'(value[8:0]);
    reachable   = free_before - (bond_pkg::PORTS - 1);
    dropped_before = 0;
    foreach (EVEN_FILLERS[i]) begin
      u_reg.read(group_addr(EVEN_FILLERS[i], GR_DROPPED), value);
      dropped_before += int'(value);
    end
    u_reg.read(line_addr(3, 0, LR_FRAGMENTS), fragments_before);

    // Group 5's line shares port 3 with five others and runs at the line
    // rate, so its 512 octets take 22.2 us to send, not 4 us at the bus rate.
    fragment = source[5].next_fragment(3, 0);
    ports[3].encoder[0].forced.push_back(fragment);
    start = now_ns();
    wait_fragment_end(fragment, 30000.0);
    do begin
      cycles(32);
      u_reg.read(line_addr(3, 0, LR_FRAGMENTS), value);
    end while (value == fragments_before && now_ns() - start < 35000.0);
    dropped_after = 0;
    foreach (EVEN_FILLERS[i]) begin
      u_reg.read(group_addr(EVEN_FILLERS[i], GR_DROPPED), value);
      dropped_after += int'(value);
    end
    u_reg.read(line_addr(3, 0, LR_FRAGMENTS), value);
    $display("one_line: %0d free cells with egress held, %0d of them reachable from port 3, group 5's expected fragment %0s at the top %0.1f us after its start, DROPPED of the even groups %0d to %0d",
             free_before, reachable, value == fragments_before ? "not" : "ended", (now_ns() - start) / 1000.0,
             dropped_before, dropped_after);
    if (value == fragments_before) begin
      tb_fail("one_line: group 5's expected fragment waited with egress held");
    end
    if (reachable < 8 && dropped_after == dropped_before) begin
      tb_fail($sformatf("one_line: %0d cells reachable from port 3 and no fragment of an even group evicted for group 5's expected fragment",
                        reachable));
    end
    if ($test$plusargs("eviction_count")) begin
      needed       = (fragment.payload.size() + 63) / 64;
      victim_cells = needed;
      foreach (EVEN_FILLERS[i]) begin
        foreach (source[EVEN_FILLERS[i]].issued[f]) begin
          // the group's first fragment synchronizes it and is never a victim
          if (f > 0 && (source[EVEN_FILLERS[i]].issued[f].payload.size() + 63) / 64 < victim_cells) begin
            victim_cells = (source[EVEN_FILLERS[i]].issued[f].payload.size() + 63) / 64;
          end
        end
      end
      allowed = (needed > reachable) ? (needed - reachable + victim_cells - 1) / victim_cells : 0;
      $display("one_line: group 5's fragment needs %0d cells with %0d reachable, victims of %0d cells or more, %0d evictions allowed, %0d counted in DROPPED",
               needed, reachable, victim_cells, allowed, dropped_after - dropped_before);
      if (dropped_after - dropped_before > allowed) begin
        tb_fail($sformatf("one_line: %0d fragments of the even groups evicted for group 5's expected fragment, which missed %0d cells and needed %0d evictions",
                          dropped_after - dropped_before, needed - reachable, allowed));
      end
    end

    expected_on_port_0();

    // open egress and drain
    u_reg.write(REG_CELL_RESERVE, 32'd16);
    u_reg.write(REG_GROUP_CAP, 32'd32);
    foreach (EVEN_FILLERS[i]) begin
      mark_group_window(EVEN_FILLERS[i], fill_start, now_ns() + 2000.0);
      model.fix_group(EVEN_FILLERS[i], GR_LOST, 0, 64);
      model.fix_group(EVEN_FILLERS[i], GR_DROPPED, 0, 256);
    end
    u_egress.ready_mode = 0;
    quiesce(60000.0);

    // The filler frames may be lost, so quiesce does not wait for the reader
    // to drain them. The held cells are waited for here.
    start = now_ns();
    do begin
      cycles(64);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) != TB_CELLS && now_ns() - start < 60000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Eviction for port 0
  // ==========================================================================
  // With egress still held, group 7 on port 0 line 5 then sends expected
  // fragments of 512 octets, each once the one before has reached the top,
  // so that the cells held grow by 8 with each. Each port asks for an
  // eviction on its own, so port 0's fragments must reach the top as port
  // 3's did, and one of them must take a victim once they need more cells
  // than port 0 could reach when they started.
  task automatic expected_on_port_0();
    tb_fragment fragment;
    bit [31:0]  value;
    bit [31:0]  previous;
    bit [31:0]  fragments_before;
    int         dropped_before;
    int         dropped_after;
    int         reachable;
    int         needed;
    real        start;

    start = now_ns();
    u_reg.read(REG_FREE_CELLS, value);
    do begin
      previous = value;
      cycles(200);
      u_reg.read(REG_FREE_CELLS, value);
    end while (value != previous && now_ns() - start < 20000.0);
    reachable      = int'(value[8:0]) - (bond_pkg::PORTS - 1);
    needed         = 0;
    dropped_before = 0;
    foreach (EVEN_FILLERS[i]) begin
      u_reg.read(group_addr(EVEN_FILLERS[i], GR_DROPPED), value);
      dropped_before += int'(value);
    end
    dropped_after = dropped_before;

    while (dropped_after == dropped_before && needed <= reachable) begin
      u_reg.read(line_addr(0, 5, LR_FRAGMENTS), fragments_before);
      fragment = source[7].next_fragment(0, 5);
      ports[0].encoder[5].forced.push_back(fragment);
      needed += 8;
      start   = now_ns();
      wait_fragment_end(fragment, 30000.0);
      do begin
        cycles(32);
        u_reg.read(line_addr(0, 5, LR_FRAGMENTS), value);
      end while (value == fragments_before && now_ns() - start < 35000.0);
      dropped_after = 0;
      foreach (EVEN_FILLERS[i]) begin
        u_reg.read(group_addr(EVEN_FILLERS[i], GR_DROPPED), previous);
        dropped_after += int'(previous);
      end
      $display("one_line: %0d cells reachable from port 0, %0d taken by group 7, its expected fragment %0s at the top %0.1f us after its start, DROPPED of the even groups %0d to %0d",
               reachable, needed, value == fragments_before ? "not" : "ended", (now_ns() - start) / 1000.0,
               dropped_before, dropped_after);
      if (value == fragments_before) begin
        tb_fail("one_line: group 7's expected fragment on port 0 waited with egress held");
        break;
      end
    end
    if (dropped_after == dropped_before) begin
      tb_fail($sformatf("one_line: %0d cells reachable from port 0, %0d taken by group 7's expected fragments and no fragment of an even group evicted",
                        reachable, needed));
    end
  endtask

  // ==========================================================================
  // Shared steps of the directed tests
  // ==========================================================================
  task automatic set_timeout(int cycles_value);
    u_reg.write(REG_LOSS_TIMEOUT, 32'(cycles_value));
    loss_timeout = cycles_value;
  endtask

  task automatic wait_until_issued(int group, int count, real limit_ns);
    real start;
    start = now_ns();
    while (source[group].issued.size() < count && now_ns() - start < limit_ns) begin
      cycles(32);
    end
  endtask

  function automatic int count_fate(int group, fate_t fate);
    int count;
    count = 0;
    foreach (model.fragments[i]) begin
      if (model.fragments[i].group == group && model.fragments[i].started && !model.fragments[i].extra &&
          model.fragments[i].fate == fate) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int longest_lost_run(int group);
    int run;
    int best;
    run  = 0;
    best = 0;
    foreach (source[group].issued[i]) begin
      if (source[group].issued[i].fate == FATE_LOST) begin
        run++;
        if (run > best) begin
          best = run;
        end
      end else begin
        run = 0;
      end
    end
    return best;
  endfunction

  task automatic check_rates(int skip_port, string label);
    for (int p = 0; p < 4; p++) begin
      if (p != skip_port && ports[p].measuring) begin
        ports[p].stop_measure();
        $display("%0s: port %0d at %0.1f Mb/s, throttled %0b", label, p, ports[p].measured_mbps(), ports[p].throttled);
        if (ports[p].throttled || ports[p].measured_mbps() < 1130.0) begin
          tb_fail($sformatf("%0s: port %0d lost its rate", label, p));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================
  // Port 0 carries one one-line group per kind of error, port 3 a burst
  // loss longer than the window and a group with bad FCS, ports 1 and 2
  // clean two-line groups.
  task automatic test_errors();
    tb_fragment fragment;
    tb_fragment burst_first;
    real        expiry_ns;
    int         beyond_lost;
    int         beyond_maybe;
    int         seen;
    int         burst_base;
    int         last_bad;

    clear_layout();
    for (int l = 0; l < 6; l++) begin
      add_line(l, 0, l);
    end
    add_line(7, 3, 1);
    add_line(6, 3, 0);
    for (int l = 0; l < LINES; l++) begin
      add_line(8 + l, 1, l);
      add_line(8 + l, 2, l);
    end
    make_sources(64, 1024, 64, 384);
    for (int g = 0; g < 8; g++) begin
      source[g].frag_max = 256;
    end
    source[6].frame_min     = 64;
    source[6].frame_max     = 200;
    source[6].frag_max      = 128;
    source[7].fcs_bad_every = 3;

    reset_all();
    configure();
    set_timeout(1000);
    staggered_start(5);
    wait_ns(30000.0);
    for (int g = 0; g < 8; g++) begin
      while (source[g].issued.size() < 3) begin
        cycles(64);
      end
    end

    $display("[%0.1f ns] errors: every error group has sent 3 fragments, injecting", now_ns());

    // TC-CRC error
    source[0].corrupt_count = 1;
    model.fix_group(0, GR_LOST, 1, 1);
    model.fix_group(0, GR_DROPPED, 1, 1);

    // TC-CRC errors on a line of each other port, counted by the model
    corrupt_on_line(8, 1, 0);
    corrupt_on_line(9, 2, 1);
    corrupt_on_line(7, 3, 1);

    // sync loss in the middle of a packet
    ports[0].encoder[1].sync_loss_pending = 1'b1;
    model.expect_line(0, 1, LR_SYNC_LOSSES, 1, 1);
    model.expect_line(0, 1, LR_CODING_ERRORS, 2, 3);
    model.expect_line(0, 1, LR_ABORTS, 1, 1);
    model.fix_group(1, GR_LOST, 1, 1);
    model.fix_group(1, GR_DROPPED, 1, 1);

    // bad control character, then an all-data codeword between packets
    ports[0].encoder[2].bad_control_pending = 1'b1;
    model.expect_line(0, 2, LR_CODING_ERRORS, 2, 2);
    model.expect_line(0, 2, LR_ABORTS, 1, 1);
    model.fix_group(2, GR_LOST, 1, 1);
    model.fix_group(2, GR_DROPPED, 1, 1);

    // packet of 4 octets and packet of 600 payload octets, under the ID
    // that the group expects next
    fragment           = source[3].stray(source[3].next_seq, 0, 3, 0);
    fragment.line_fate = FATE_LOST;
    ports[0].encoder[3].forced.push_back(fragment);
    fragment           = source[3].stray(source[3].next_seq, 0, 3, 600);
    fragment.line_fate = FATE_LOST;
    ports[0].encoder[3].forced.push_back(fragment);
    model.expect_line(0, 3, LR_CRC_ERRORS, 1, 1);
    model.expect_line(0, 3, LR_ABORTS, 1, 1);
    model.expect_line(0, 3, LR_CODING_ERRORS, 0, 2);
    model.fix_group(3, GR_LOST, 0, 0);
    model.fix_group(3, GR_DROPPED, 1, 2);

    // late, then beyond the window; both short, so that the next fragment's
    // first chunk restarts the timer well within the timeout
    ports[0].encoder[4].forced.push_back(source[4].stray(source[4].next_seq - 14'd100, 0, 4, 8));
    ports[0].encoder[4].forced.push_back(source[4].stray(source[4].next_seq + 14'd40, 0, 4, 8));
    model.fix_group(4, GR_LOST, 0, 0);

    // burst loss longer than the window
    burst_base              = source[6].issued.size();
    source[6].corrupt_count = 20;

    // words for lines that do not exist
    ports[0].bad_line_words = 7;
    ports[1].bad_line_words = 5;

    // duplicate of the latest fragment that has ended; the next one usually
    // starts in the codeword of that end, so the line's newest is still open
    fragment = null;
    for (int i = source[5].issued.size() - 1; i >= 0 && fragment == null; i--) begin
      if (source[5].issued[i].ended) begin
        fragment = source[5].issued[i];
      end
    end
    ports[0].encoder[5].forced.push_back(source[5].duplicate(fragment, 0, 5));
    model.fix_group(5, GR_LOST, 0, 0);
    $display("[%0.1f ns] errors: duplicate of ID %0d queued", now_ns(), fragment.seq);

    // the all-data codeword goes out once the bad control character has
    while (ports[0].encoder[2].bad_control_fragment == null) begin
      cycles(16);
    end
    downgrade(ports[0].encoder[2].bad_control_fragment, FATE_LOST);
    ports[0].encoder[2].all_data_pending = 1'b1;
    $display("[%0.1f ns] errors: bad control character sent in ID %0d", now_ns(), ports[0].encoder[2].bad_control_fragment.seq);
    while (ports[0].encoder[1].sync_loss_fragment == null) begin
      cycles(16);
    end
    downgrade(ports[0].encoder[1].sync_loss_fragment, FATE_LOST);
    $display("[%0.1f ns] errors: sync loss sent in ID %0d", now_ns(), ports[0].encoder[1].sync_loss_fragment.seq);

    // fates of the burst group once the expiry has passed
    wait_until_issued(6, burst_base + 60, 60000.0);
    wait_ns(10000.0);
    burst_first = null;
    seen        = 0;
    last_bad    = -1;
    for (int i = burst_base; i < source[6].issued.size(); i++) begin
      if (source[6].issued[i].bad_crc) begin
        seen++;
        last_bad = i;
      end
    end
    if (last_bad >= 0 && last_bad + 1 < source[6].issued.size()) begin
      burst_first = source[6].issued[last_bad + 1];
    end
    if (!has_ended(burst_first)) begin
      tb_fail($sformatf("errors: the burst loss did not run (%0d bad of %0d issued since the injection)", seen,
                        source[6].issued.size() - burst_base));
    end else begin
      expiry_ns    = burst_first.t_end / 1ns + 1000 * core_period;
      beyond_lost  = 0;
      beyond_maybe = 0;
      foreach (source[6].issued[i]) begin
        fragment = source[6].issued[i];
        if (fragment.serial >= burst_first.serial && fragment.t_start / 1ns < expiry_ns + 1000.0) begin
          if (fragment.ended && fragment.t_end / 1ns < expiry_ns - 300.0) begin
            downgrade(fragment, FATE_LOST);
            fragment.line_fate = FATE_GOOD;
            beyond_lost++;
          end else begin
            downgrade(fragment, FATE_MAYBE);
            fragment.line_fate = FATE_GOOD;
            beyond_maybe++;
          end
        end
      end
      $display("errors: burst of 20 lost IDs, then %0d beyond the window before the expiry and %0d around it",
               beyond_lost, beyond_maybe);
      model.fix_group(6, GR_LOST, 1, 1);
      model.fix_group(6, GR_DROPPED, 20 + beyond_lost, 20 + beyond_lost + beyond_maybe);
    end

    wait_ns(10000.0);
    quiesce(60000.0);
    report_traffic();
    check_all_counters();
    check_crc_counts();
    check_range(port_addr(0, PR_BAD_LINE_WORDS), 7, 7, "port 0 BAD_LINE_WORDS");
    check_range(port_addr(1, PR_BAD_LINE_WORDS), 5, 5, "port 1 BAD_LINE_WORDS");
    check_range(port_addr(2, PR_BAD_LINE_WORDS), 0, 0, "port 2 BAD_LINE_WORDS");
    check_free_cells();
    check_counter_clears(0);

    // counters that hold errors clear on a write
    for (int l = 0; l < 4; l++) begin
      for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
        u_reg.write(line_addr(0, l, c), 32'hFFFF_FFFF);
        u_reg.expect_read(line_addr(0, l, c), 32'h0, '1, $sformatf("port 0 line %0d counter %0d after clear", l, c));
      end
    end

    // two coding errors around a codeword boundary
    boundary_errors();
  endtask

  // ==========================================================================
  // Coding errors at a codeword boundary
  // ==========================================================================
  // Port 0 line 0 sends idle codewords while the port's other lines pause.
  // A bad control character goes at octet 64 or 62 of a codeword that starts
  // on an even octet of the line, so it is the first octet of its bus word,
  // and the next codeword opens with an all-data or a bad sync octet. At
  // octet 64 both errors share one bus word. Each is one count in
  // CODING_ERRORS (Specification, 2.2 and 2.3), and no packet is open, so
  // the line's other counters stay and it remains in SYNC.
  localparam int           BOUNDARY_TRIES       = 8;
  localparam byte unsigned BOUNDARY_BAD_CONTROL = 8'h77;
  localparam byte unsigned BOUNDARY_BAD_SYNC    = 8'h5A;
  localparam real          BOUNDARY_LIMIT_NS    = 1000.0;
  localparam real          BOUNDARY_RESYNC_NS   = 5000.0;

  bit [31:0] boundary_counts[6];

  function automatic bit idle_codeword(line_encoder encoder);
    bit idle;
    idle = (encoder.codeword[0] == SYNC_CONTROL);
    for (int i = 1; i < 65; i++) begin
      idle &= (encoder.codeword[i] == CODE_Z);
    end
    return idle;
  endfunction

  task automatic boundary_try(string label, int octet, byte unsigned sync, int attempt, output int rise,
                              output real waited_ns);
    line_encoder encoder;
    bit [31:0]   counts[6];
    bit [31:0]   status;
    longint      start;
    real         sent_ns;
    string       names[6];

    names   = '{"", "FRAGMENTS", "CRC_ERRORS", "SYNC_LOSSES", "CODING_ERRORS", "ABORTS"};
    encoder = ports[0].encoder[0];
    rise      = -1;
    waited_ns = 0.0;

    // A line that left SYNC in the try before is given time to find it
    // again, and the counts are taken afresh.
    u_reg.read(line_addr(0, 0, LR_STATUS), status);
    if (status[2:0] != 3'd2) begin
      sent_ns = now_ns();
      while (status[2:0] != 3'd2 && now_ns() - sent_ns < BOUNDARY_RESYNC_NS) begin
        cycles(32);
        u_reg.read(line_addr(0, 0, LR_STATUS), status);
      end
      if (status[2:0] != 3'd2) begin
        tb_fail($sformatf("errors: boundary case %0s, try %0d: port 0 line 0 LINE_STATUS 0x%0h before the try, expected 0x2 (SYNC, no packet open)",
                          label, attempt, status));
        return;
      end
      for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
        u_reg.read(line_addr(0, 0, c), boundary_counts[c]);
      end
    end

    // bad character first in its bus word, the next codeword given
    do begin
      @(negedge dsp_tick[0]);
      start = encoder.octets_sent - encoder.position;
    end while (encoder.position < 1 || encoder.position > 60 || start % 2 != 0 || !idle_codeword(encoder));
    encoder.codeword[octet] = BOUNDARY_BAD_CONTROL;
    encoder.injected.push_back(sync);
    repeat (64) begin
      encoder.injected.push_back(CODE_Z);
    end

    // sync octet of the codeword after it sent, then both counts awaited
    while (encoder.octets_sent <= start + 130) begin
      @(negedge dsp_tick[0]);
    end
    sent_ns = now_ns();
    do begin
      u_reg.read(line_addr(0, 0, LR_CODING_ERRORS), counts[LR_CODING_ERRORS]);
    end while (counts[LR_CODING_ERRORS] < boundary_counts[LR_CODING_ERRORS] + 2 && now_ns() - sent_ns < BOUNDARY_LIMIT_NS);
    waited_ns = now_ns() - sent_ns;
    for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
      if (c != LR_CODING_ERRORS) begin
        u_reg.read(line_addr(0, 0, c), counts[c]);
      end
    end
    u_reg.read(line_addr(0, 0, LR_STATUS), status);

    // exact counts
    rise = int'(counts[LR_CODING_ERRORS] - boundary_counts[LR_CODING_ERRORS]);
    if (rise != 2) begin
      tb_fail($sformatf("errors: boundary case %0s, try %0d: port 0 line 0 CODING_ERRORS rose by %0d (%0d to %0d), expected exactly 2 for 8'h%02h at octet %0d and sync octet 8'h%02h after it (Specification, 2.2 and 2.3)",
                        label, attempt, rise, boundary_counts[LR_CODING_ERRORS], counts[LR_CODING_ERRORS],
                        BOUNDARY_BAD_CONTROL, octet, sync));
    end
    for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
      if (c != LR_CODING_ERRORS && counts[c] != boundary_counts[c]) begin
        tb_fail($sformatf("errors: boundary case %0s, try %0d: port 0 line 0 %0s reads %0d, expected %0d as before the try",
                          label, attempt, names[c], counts[c], boundary_counts[c]));
      end
    end
    if (status[2:0] != 3'd2) begin
      tb_fail($sformatf("errors: boundary case %0s, try %0d: port 0 line 0 LINE_STATUS 0x%0h, expected 0x2 (SYNC, no packet open)",
                        label, attempt, status));
    end
    boundary_counts = counts;
  endtask

  task automatic boundary_errors();
    string        labels[4];
    int           octets[4];
    byte unsigned syncs[4];
    bit           paused[LINES];
    bit [31:0]    status;
    bit [31:0]    value;
    int           rise;
    int           exact;
    string        rises;
    real          waited_ns;
    real          longest_ns;

    labels  = '{"A", "B", "A at octet 62", "B at octet 62"};
    octets  = '{64, 64, 62, 62};
    syncs   = '{SYNC_DATA, BOUNDARY_BAD_SYNC, SYNC_DATA, BOUNDARY_BAD_SYNC};
    while (ports[0].encoder[0].open || ports[0].encoder[0].end_pending() || ports[0].encoder[0].forced.size() > 0) begin
      cycles(16);
    end

    // line 0 alone on the bus
    for (int l = 1; l < LINES; l++) begin
      paused[l]          = ports[0].active[l];
      ports[0].active[l] = 1'b0;
    end
    wait_ns(1000.0);
    u_reg.read(line_addr(0, 0, LR_STATUS), status);
    if (!ports[0].active[0] || status[2:0] != 3'd2) begin
      tb_fail($sformatf("errors: boundary cases need port 0 line 0 sending in SYNC with no packet open, LINE_STATUS 0x%0h",
                        status));
      return;
    end
    for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
      u_reg.read(line_addr(0, 0, c), boundary_counts[c]);
    end

    for (int k = 0; k < 4; k++) begin
      exact      = 0;
      rises      = "";
      longest_ns = 0.0;
      for (int attempt = 1; attempt <= BOUNDARY_TRIES; attempt++) begin
        boundary_try(labels[k], octets[k], syncs[k], attempt, rise, waited_ns);
        exact += (rise == 2);
        rises  = {rises, $sformatf(" %0d", rise)};
        if (rise == 2 && waited_ns > longest_ns) begin
          longest_ns = waited_ns;
        end
      end
      $display("[%0.1f ns] errors: boundary case %0s, 8'h%02h at octet %0d, sync 8'h%02h: CODING_ERRORS rose by 2 in %0d of %0d tries (rises%0s)%0s",
               now_ns(), labels[k], BOUNDARY_BAD_CONTROL, octets[k], syncs[k], exact, BOUNDARY_TRIES, rises,
               exact > 0 ? $sformatf(", read at most %0.0f ns after the next sync octet", longest_ns) : "");
    end

    // no late count
    wait_ns(2000.0);
    u_reg.read(line_addr(0, 0, LR_CODING_ERRORS), value);
    if (value != boundary_counts[LR_CODING_ERRORS]) begin
      tb_fail($sformatf("errors: boundary cases: port 0 line 0 CODING_ERRORS moved from %0d to %0d after the last try",
                        boundary_counts[LR_CODING_ERRORS], value));
    end

    for (int l = 1; l < LINES; l++) begin
      ports[0].active[l] = paused[l];
    end
  endtask

  // The next packet of a line carries the group's next ID with a bad TC-CRC
  function automatic void corrupt_on_line(int group, int port, int line);
    line_encoder encoder;
    tb_fragment  fragment;
    encoder                     = ports[port].encoder[line];
    source[group].corrupt_count = 1;
    fragment                    = source[group].next_fragment(port, line);
    encoder.forced.push_back(fragment);
  endfunction

  // CRC_ERRORS of every mapped line summed per port, read against the
  // model's counts. check_all_counters has judged each line already; a port
  // whose lines were sent no bad TC-CRC would leave its check empty.
  task automatic check_crc_counts();
    bit [31:0] value;
    int        low;
    int        high;
    int        read_sum;
    int        low_sum;
    int        high_sum;
    for (int p = 0; p < 4; p++) begin
      read_sum = 0;
      low_sum  = 0;
      high_sum = 0;
      for (int g = 0; g < 16; g++) begin
        if (!group_used[g]) begin
          continue;
        end
        foreach (group_port[g][i]) begin
          if (group_port[g][i] == p) begin
            model.line_range(p, group_line[g][i], LR_CRC_ERRORS, low, high);
            u_reg.read(line_addr(p, group_line[g][i], LR_CRC_ERRORS), value);
            read_sum += int'(value);
            low_sum  += low;
            high_sum += high;
          end
        end
      end
      $display("errors: port %0d CRC_ERRORS %0d over its mapped lines, model %0d..%0d", p, read_sum, low_sum, high_sum);
      if (high_sum == 0) begin
        tb_fail($sformatf("errors: port %0d was sent no bad TC-CRC, so its CRC_ERRORS check is empty", p));
      end
    end
  endtask

  // ==========================================================================
  // Counter clears of one line
  // ==========================================================================
  // A packet of 4 octets on every mapped line of the port first gives each
  // CRC_ERRORS a count. The counters of each line are then cleared one at a
  // time from the highest offset down, and after each write every counter
  // of the line is read back: the written one must read 0 and the others
  // keep their values. Offsets 6 and 7 of a line read 0. The traffic must
  // have ended.
  task automatic check_counter_clears(int port);
    bit [31:0]  held[8];
    bit [31:0]  value;
    int         watched;
    tb_fragment short_one;
    real        start;

    // one short packet per line
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == port) begin
          short_one           = source[g].stray(source[g].next_seq, port, group_line[g][i], 0);
          short_one.line_fate = FATE_LOST;
          ports[port].encoder[group_line[g][i]].forced.push_back(short_one);
        end
      end
    end
    start = now_ns();
    while (!lines_quiet() && now_ns() - start < 20000.0) begin
      cycles(64);
    end
    if (!lines_quiet()) begin
      tb_fail($sformatf("port %0d: the short packets were not sent", port));
    end
    wait_ns(2000.0);

    watched = 0;
    for (int l = 0; l < LINES; l++) begin
      for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
        u_reg.read(line_addr(port, l, c), held[c]);
      end
      for (int c = LR_ABORTS + 1; c < 8; c++) begin
        u_reg.expect_read(line_addr(port, l, c), 32'h0, '1, $sformatf("port %0d line %0d offset %0d", port, l, c));
      end

      for (int c = LR_ABORTS; c >= LR_FRAGMENTS; c--) begin
        for (int k = LR_FRAGMENTS; k < c; k++) begin
          watched += (held[k] != 0);
        end
        u_reg.write(line_addr(port, l, c), 32'h0000_0001 << c);
        held[c] = 32'h0;
        for (int k = LR_FRAGMENTS; k <= LR_ABORTS; k++) begin
          u_reg.read(line_addr(port, l, k), value);
          if (value != held[k]) begin
            tb_fail($sformatf("port %0d line %0d: counter at offset %0d reads %0d after a clear of offset %0d, expected %0d",
                              port, l, k, value, c, held[k]));
            held[k] = value;
          end
        end
      end
    end

    // without a count below the cleared offset the check shows nothing
    if (watched == 0) begin
      tb_fail($sformatf("port %0d: no line held a count below a cleared counter", port));
    end
    $display("counter clears, port %0d: %0d counts watched through clears of higher offsets", port, watched);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  // scan_en moves every clock root to scan_clk, which the bench holds low, so
  // a pulse of it while every functional clock is low must give no clock
  // edge. A word for a line that does not exist waits on port 0's bus
  // through the pulse, with the DSP clocks stopped, and must not be counted.
  task automatic check_scan_enable_pulse();
    bit [31:0] value;
    real       start;

    start = now_ns();
    do begin
      u_reg.read(REG_PORT_STATUS, value);
    end while (value[3:0] != 4'hF && now_ns() - start < 5000.0);
    if (value[3:0] != 4'hF) begin
      tb_fail($sformatf("scan_en pulse: PORT_STATUS 0x%0h, the ports never came up", value));
      return;
    end

    // stopped DSP clocks, bad-line word on port 0's bus
    @(negedge core_clk);
    dsp_run = 4'h0;
    ports[0].bad_line_words = 1;
    ports[0].enabled        = 1'b1;
    @(posedge dsp_tick[0]);
    #(1ns);
    wait (dsp_clk == 4'h0);
    if (!dsp_valid[0] || dsp_line[0] < 4'(LINES)) begin
      tb_fail("scan_en pulse: the bad-line word is not on port 0's bus");
    end

    // pulse within a low phase of the core clock
    @(negedge core_clk);
    scan_en = 1'b1;
    #(1ns);
    scan_en = 1'b0;

    // The driver takes the word off the bus on its next tick, before the
    // clocks run again, so no functional edge samples it either.
    @(posedge dsp_tick[0]);
    #(1ns);
    ports[0].enabled = 1'b0;
    dsp_run          = 4'hF;
    cycles(200);
    check_range(port_addr(0, PR_BAD_LINE_WORDS), 0, 0, "port 0 BAD_LINE_WORDS after a scan_en pulse with the clocks low");
  endtask

  // ==========================================================================
  // Test mode and shift
  // ==========================================================================
  task automatic wait_ports_up(string step);
    bit [31:0] value;
    real       start;
    start = now_ns();
    do begin
      u_reg.read(REG_PORT_STATUS, value);
    end while (value[3:0] != 4'hF && now_ns() - start < 5000.0);
    if (value[3:0] != 4'hF) begin
      tb_fail($sformatf("%0s: PORT_STATUS 0x%0h, the ports did not come up", step, value));
    end
  endtask

  // Test mode passes every reset pin around its synchronizer. With the pins
  // high and the functional clocks running the ports stay up, and each port
  // reset pin still takes its own port down while it is low.
  task automatic check_test_mode();
    wait_ports_up("test mode");
    @(negedge core_clk);
    test_mode = 1'b1;
    cycles(64);
    u_reg.expect_read(REG_PORT_STATUS, 32'hF, '1, "PORT_STATUS in test mode");

    for (int p = 0; p < 4; p++) begin
      @(negedge core_clk);
      dsp_rst_n[p] = 1'b0;
      cycles(16);
      u_reg.expect_read(REG_PORT_STATUS, 32'hF & ~(32'h1 << p), '1,
                        $sformatf("PORT_STATUS in test mode with port %0d's reset pin low", p));
      @(negedge core_clk);
      dsp_rst_n[p] = 1'b1;
      wait_ports_up($sformatf("test mode, port %0d reset released", p));
    end

    @(negedge core_clk);
    test_mode = 1'b0;
    cycles(64);
    u_reg.expect_read(REG_PORT_STATUS, 32'hF, '1, "PORT_STATUS after test mode");
  endtask

  // In shift every clock root takes scan_clk, and the RTL captures its idle
  // state, so every dsp_xoff bit is low after the edges. The reset leaves
  // every bit high, so a DSP side that sees no scan_clk edge keeps them high.
  localparam int    SHIFT_EDGES   = 3072;
  localparam real   SCAN_PERIOD   = 40.0;

  task automatic check_scan_shift();
    int high_ports;
    checking = 1'b0;

    // functional clocks low, every reset asserted through the bypass
    @(negedge core_clk);
    dsp_run = 4'h0;
    wait (dsp_clk == 4'h0);
    @(negedge core_clk);
    test_mode  = 1'b1;
    core_rst_n = 1'b0;
    dsp_rst_n  = 4'h0;
    #(1ns);
    scan_en = 1'b1;
    wait_ns(SCAN_PERIOD);
    core_rst_n = 1'b1;
    dsp_rst_n  = 4'hF;
    wait_ns(SCAN_PERIOD);
    for (int p = 0; p < 4; p++) begin
      if (dsp_xoff[p] !== '1) begin
        tb_fail($sformatf("shift: port %0d dsp_xoff 0x%0h after the reset, before any scan_clk edge", p, dsp_xoff[p]));
      end
    end

    repeat (SHIFT_EDGES) begin
      wait_ns(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      wait_ns(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    high_ports = 0;
    for (int p = 0; p < 4; p++) begin
      if (dsp_xoff[p] !== '0) begin
        tb_fail($sformatf("shift: port %0d dsp_xoff 0x%0h after %0d scan_clk edges, expected 0", p, dsp_xoff[p],
                          SHIFT_EDGES));
        high_ports++;
      end
    end
    if (high_ports == 0) begin
      $display("[%0.1f ns] shift: dsp_xoff low on every port after %0d scan_clk edges", now_ns(), SHIFT_EDGES);
    end

    // back to functional mode through a full reset
    core_rst_n = 1'b0;
    dsp_rst_n  = 4'h0;
    wait_ns(SCAN_PERIOD);
    @(negedge core_clk);
    scan_en = 1'b0;
    #(1ns);
    test_mode = 1'b0;
    dsp_run   = 4'hF;
    reset_all();
  endtask

  // A bus cycle without dsp_valid carries no word, whatever it shows. Each
  // idle bus holds sync octets for line 0 with dsp_valid low, which a line
  // in HUNT would take for a candidate sync octet if it read them.
  task automatic check_idle_bus();
    for (int p = 0; p < 4; p++) begin
      ports[p].enabled   = 1'b0;
      ports[p].idle_line = 0;
      ports[p].idle_data = {SYNC_DATA, SYNC_DATA};
    end
    wait_ns(2000.0);
    for (int p = 0; p < 4; p++) begin
      u_reg.expect_read(line_addr(p, 0, LR_STATUS), 32'h0, '1,
                        $sformatf("port %0d line 0 LINE_STATUS with sync octets on its idle bus", p));
      ports[p].idle_line = -1;
    end
  endtask

  task automatic check_reset_values();
    bit [31:0] value;
    u_reg.expect_read(REG_ID, ID_VALUE, '1, "ID");
    u_reg.expect_read(REG_LOSS_TIMEOUT, 32'(TIMEOUT_RESET), '1, "LOSS_TIMEOUT");
    u_reg.expect_read(REG_FREE_CELLS, 32'(TB_CELLS), '1, "FREE_CELLS");
    u_reg.expect_read(REG_CELL_RESERVE, 32'd16, '1, "CELL_RESERVE");
    u_reg.expect_read(REG_GROUP_CAP, 32'd32, '1, "GROUP_CAP");
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 16; l++) begin
        u_reg.expect_read(line_map_addr(p, l), 32'h0, '1, $sformatf("LINE_MAP %0d.%0d", p, l));
      end
    end
    for (int g = 0; g < 16; g++) begin
      u_reg.expect_read(group_addr(g, GR_CFG), 32'h100, '1, $sformatf("GROUP_CFG %0d", g));
      u_reg.expect_read(group_addr(g, GR_STATE), 32'h0, '1, $sformatf("GROUP_STATE %0d", g));
      for (int c = GR_FRAMES; c <= GR_DROPPED; c++) begin
        u_reg.expect_read(group_addr(g, c), 32'h0, '1, $sformatf("group %0d counter %0d", g, c));
      end
    end
    for (int p = 0; p < 4; p++) begin
      u_reg.expect_read(port_addr(p, PR_BAD_LINE_WORDS), 32'h0, '1, $sformatf("port %0d BAD_LINE_WORDS", p));
      u_reg.expect_read(port_addr(p, PR_LINE_ENABLE), 32'((1 << LINES) - 1), '1, $sformatf("port %0d LINE_ENABLE", p));
      for (int l = 0; l < LINES; l++) begin
        u_reg.expect_read(line_addr(p, l, LR_STATUS), 32'h0, '1, $sformatf("port %0d line %0d LINE_STATUS", p, l));
        for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
          u_reg.expect_read(line_addr(p, l, c), 32'h0, '1, $sformatf("port %0d line %0d counter %0d", p, l, c));
        end
      end
    end
  endtask

  task automatic check_read_write();
    bit [31:0] value;

    // top configuration
    u_reg.write(REG_LOSS_TIMEOUT, 32'hFFFF_FFFF);
    u_reg.expect_read(REG_LOSS_TIMEOUT, 32'h00FF_FFFF, '1, "LOSS_TIMEOUT all ones");
    u_reg.write(REG_LOSS_TIMEOUT, 32'h00AB_CDEF);
    u_reg.expect_read(REG_LOSS_TIMEOUT, 32'h00AB_CDEF, '1, "LOSS_TIMEOUT pattern");
    u_reg.write(REG_LOSS_TIMEOUT, 32'(TIMEOUT_RESET));
    u_reg.write(REG_CELL_RESERVE, 32'hFFFF_FFFF);
    u_reg.expect_read(REG_CELL_RESERVE, 32'h1FF, '1, "CELL_RESERVE all ones");
    u_reg.write(REG_CELL_RESERVE, 32'h0A5);
    u_reg.expect_read(REG_CELL_RESERVE, 32'h0A5, '1, "CELL_RESERVE pattern");
    u_reg.write(REG_CELL_RESERVE, 32'd16);
    u_reg.write(REG_GROUP_CAP, 32'hFFFF_FFFF);
    u_reg.expect_read(REG_GROUP_CAP, 32'h1FF, '1, "GROUP_CAP all ones");
    u_reg.write(REG_GROUP_CAP, 32'h15A);
    u_reg.expect_read(REG_GROUP_CAP, 32'h15A, '1, "GROUP_CAP pattern");
    u_reg.write(REG_GROUP_CAP, 32'd32);

    // read-only registers keep their value
    u_reg.write(REG_ID, 32'h0);
    u_reg.write(REG_PORT_STATUS, 32'h0);
    u_reg.write(REG_FREE_CELLS, 32'h0);
    u_reg.expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
    u_reg.expect_read(REG_PORT_STATUS, 32'hF, '1, "PORT_STATUS after a write");
    u_reg.expect_read(REG_FREE_CELLS, 32'(TB_CELLS), '1, "FREE_CELLS after a write");

    // line map
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 16; l++) begin
        u_reg.write(line_map_addr(p, l), 32'hFFFF_FFE0 | 32'((p * 16 + l) % 32));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 16; l++) begin
        u_reg.expect_read(line_map_addr(p, l), (l < LINES) ? 32'((p * 16 + l) % 32) : 32'h0, '1,
                          $sformatf("LINE_MAP %0d.%0d pattern", p, l));
        u_reg.write(line_map_addr(p, l), 32'h0);
      end
    end

    // group configuration and state
    for (int g = 0; g < 16; g++) begin
      u_reg.write(group_addr(g, GR_CFG), 32'h0);
      u_reg.expect_read(group_addr(g, GR_CFG), 32'h010, '1, $sformatf("GROUP_CFG %0d window 0", g));
      u_reg.write(group_addr(g, GR_CFG), 32'hFFFF_FFFF);
      u_reg.expect_read(group_addr(g, GR_CFG), 32'h101, '1, $sformatf("GROUP_CFG %0d all ones", g));
      u_reg.write(group_addr(g, GR_CFG), 32'(((g % 16) + 1) << 4));
      u_reg.expect_read(group_addr(g, GR_CFG), 32'(((g % 16) + 1) << 4), '1, $sformatf("GROUP_CFG %0d window", g));
      u_reg.write(group_addr(g, GR_CFG), 32'h1A0);
      u_reg.expect_read(group_addr(g, GR_CFG), 32'h100, '1, $sformatf("GROUP_CFG %0d window 26", g));
      u_reg.write(group_addr(g, GR_STATE), 32'hFFFF_FFFF);
      u_reg.expect_read(group_addr(g, GR_STATE), 32'h0, '1, $sformatf("GROUP_STATE %0d after a write", g));
    end

    // partition registers
    for (int p = 0; p < 4; p++) begin
      u_reg.write(port_addr(p, PR_LINE_ENABLE), 32'hFFFF_FFFF);
      u_reg.expect_read(port_addr(p, PR_LINE_ENABLE), 32'((1 << LINES) - 1), '1, $sformatf("port %0d LINE_ENABLE all ones", p));
      u_reg.write(port_addr(p, PR_LINE_ENABLE), 32'h5A);
      u_reg.expect_read(port_addr(p, PR_LINE_ENABLE), 32'h5A & 32'((1 << LINES) - 1), '1, $sformatf("port %0d LINE_ENABLE pattern", p));
      u_reg.write(port_addr(p, PR_LINE_ENABLE), 32'((1 << LINES) - 1));
      u_reg.write(port_addr(p, PR_PORT_STATUS), 32'h0);
      u_reg.expect_read(port_addr(p, PR_PORT_STATUS), 32'h1, '1, $sformatf("port %0d PORT_STATUS after a write", p));
      u_reg.write(line_addr(p, 0, LR_STATUS), 32'hFFFF_FFFF);
      u_reg.expect_read(line_addr(p, 0, LR_STATUS), 32'h0, '1, $sformatf("port %0d LINE_STATUS after a write", p));
    end
  endtask

  task automatic check_unknown_addresses();
    bit [11:0] unknown[$];
    unknown = '{12'h006, 12'h007, 12'h00F, 12'h03F, 12'h080, 12'h0C5, 12'h0FF, 12'h107, 12'h10F, 12'h1F9,
                12'h200, 12'h3A7, 12'h7FF, 12'h803, 12'h80F, 12'h816, 12'h817, 12'h84E, 12'h8FF,
                12'h907, 12'hA0A, 12'hBF0, 12'hC00, 12'hD11, 12'hFFF};
    for (int l = LINES; l < 16; l++) begin
      unknown.push_back(line_addr(1, l, LR_FRAGMENTS));
    end
    foreach (unknown[i]) begin
      u_reg.write(unknown[i], 32'hFFFF_FFFF);
    end
    foreach (unknown[i]) begin
      u_reg.expect_read(unknown[i], 32'h0, '1, "unknown address");
    end
    check_reset_values();
  endtask

  // A counter write and an increment in one cycle: the write wins. One
  // word with a bad line number is sent at offsets around the cycle in
  // which a clear of BAD_LINE_WORDS is raised. The counter, loaded with 2
  // first, must then read 0 (increment before or with the write) or 1
  // (after it), 0 up to some offset and 1 from there, never 2 or 3.
  task automatic sweep_write_and_increment();
    int        results[$];
    bit [31:0] value;
    ports[2].bad_line_spacing = 1;
    for (int offset = -16; offset <= 16; offset++) begin
      ports[2].bad_line_words = 2;
      wait_ns(500.0);
      forks_left[1] = 2;
      fork
        begin
          repeat (20) begin
            @(negedge core_clk);
          end
          u_reg.access(1'b1, port_addr(2, PR_BAD_LINE_WORDS), 32'h0, value, 1'b1);
          forks_left[1]--;
        end
        begin
          wait_ns((19.5 + offset) * core_period - DSP_PERIOD_NS);
          @(negedge dsp_tick[2]);
          ports[2].bad_line_countdown = 0;
          ports[2].bad_line_words     = 1;
          forks_left[1]--;
        end
      join_none
      wait (forks_left[1] == 0);
      wait_ns(500.0);
      u_reg.read(port_addr(2, PR_BAD_LINE_WORDS), value);
      results.push_back(int'(value));
      if (value > 1) begin
        tb_fail($sformatf("BAD_LINE_WORDS reads %0d after a clear that met an increment at offset %0d", value, offset));
      end
    end
    for (int i = 1; i < results.size(); i++) begin
      if (results[i - 1] == 1 && results[i] == 0) begin
        tb_fail("BAD_LINE_WORDS after clear: an earlier increment counted and a later one not");
      end
    end
    $display("write and increment sweep, offsets -16..16 cycles: %p", results);
    if (results[0] != 0 || results[results.size() - 1] != 1) begin
      tb_note("the write and increment sweep did not cross the meeting cycle");
    end
    u_reg.write(port_addr(2, PR_BAD_LINE_WORDS), 32'h0);
  endtask

  // Groups 2 to 4 of the registers run lose their line or their enable at
  // change_ns. Fragments that start after it are marked as they start,
  // because the sources finish their open frames during the quiesce.
  real change_ns[5];
  bit  marking_changes;

  function automatic void mark_changes();
    tb_fragment fragment;
    foreach (model.fragments[i]) begin
      fragment = model.fragments[i];
      if (fragment.group >= 2 && fragment.group <= 4 && fragment.started) begin
        if (fragment.t_start / 1ns > change_ns[fragment.group] + 300.0) begin
          downgrade(fragment, FATE_LOST);
          if (fragment.group == 4) begin
            fragment.line_fate = FATE_LOST;
          end else begin
            fragment.line_fate = FATE_GOOD;
          end
        end else if (!fragment.ended || fragment.t_end / 1ns > change_ns[fragment.group] - 1500.0) begin
          downgrade(fragment, FATE_MAYBE);
        end
      end
    end
  endfunction

  // Fragment A of 61 payload octets starts at octet 1 of a control codeword
  // and ends two octets into the next one, so that B starts at octet 4. B
  // has 57 or 121 payload octets, chosen by the parity of the codeword
  // starts, so that C1 and its last octet share one bus word. Its last word
  // then waits for the line's next bus word, which is held back until the
  // line has been disabled and enabled again.
  task automatic close_waiting_end(int group, int port, int line, bit bad);
    line_encoder encoder;
    tb_fragment  first;
    tb_fragment  second;
    longint      next_start;
    int          key;
    bit [31:0]   enable;

    encoder = ports[port].encoder[line];
    key     = 16 * port + line;
    enable  = 32'((1 << LINES) - 1);
    while (encoder.open || encoder.end_pending() || encoder.forced.size() > 0) begin
      cycles(16);
    end

    // both fragments queued before the next codeword is built
    @(negedge dsp_tick[port]);
    next_start = encoder.octets_sent - encoder.position + 65;
    source[group].line_choices[key] = '{61};
    first = source[group].next_fragment(port, line);
    source[group].line_choices[key] = (next_start % 2 == 1) ? '{57} : '{121};
    source[group].corrupt_count = bad ? 1 : 0;
    second = source[group].next_fragment(port, line);
    encoder.forced.push_back(first);
    encoder.forced.push_back(second);

    // hold the line after the word with the last octet
    while (!second.ended) begin
      @(negedge dsp_tick[port]);
    end
    ports[port].active[line] = 1'b0;

    wait_ns(500.0);
    u_reg.write(port_addr(port, PR_LINE_ENABLE), enable & ~(32'h1 << line));
    wait_ns(1000.0);
    u_reg.expect_read(line_addr(port, line, LR_STATUS), 32'h2, 32'h7,
                      $sformatf("port %0d line %0d LINE_STATUS while disabled", port, line));
    u_reg.write(port_addr(port, PR_LINE_ENABLE), enable);
    wait_ns(1000.0);
    ports[port].active[line] = 1'b1;
    $display("[%0.1f ns] registers: line %0d.%0d disabled after ID %0d (%0d octets, bad TC-CRC %0b)", now_ns(),
             port, line, second.seq, second.payload.size(), bad);
  endtask

  // A and B are queued as in close_waiting_end and C follows B in the same
  // codeword, long enough that its S comes right after B's last octet. The
  // line pauses after the bus word that leaves B's end waiting, so the end
  // goes out through the close path while the line is enabled. That close
  // must leave the line's state alone, or C, which the next word starts,
  // is skipped with the rest of the codeword.
  task automatic open_after_waiting_end(int group, int port, int line);
    line_encoder encoder;
    tb_fragment  first;
    tb_fragment  second;
    tb_fragment  third;
    longint      next_start;
    int          key;
    bit [31:0]   counted_before;
    bit [31:0]   value;
    real         start;

    encoder = ports[port].encoder[line];
    key     = 16 * port + line;
    while (encoder.open || encoder.end_pending() || encoder.forced.size() > 0) begin
      cycles(16);
    end
    wait_ns(2000.0);
    u_reg.read(line_addr(port, line, LR_FRAGMENTS), counted_before);

    @(negedge dsp_tick[port]);
    next_start = encoder.octets_sent - encoder.position + 65;
    source[group].line_choices[key] = '{61};
    first = source[group].next_fragment(port, line);
    source[group].line_choices[key] = (next_start % 2 == 1) ? '{57} : '{121};
    second = source[group].next_fragment(port, line);
    source[group].line_choices[key] = '{200};
    third = source[group].next_fragment(port, line);
    encoder.forced.push_back(first);
    encoder.forced.push_back(second);
    encoder.forced.push_back(third);

    // pause after the word with B's last octet
    while (!second.ended) begin
      @(negedge dsp_tick[port]);
    end
    ports[port].active[line] = 1'b0;
    wait_ns(1000.0);
    ports[port].active[line] = 1'b1;
    wait_fragment_end(third, 20000.0);

    // A, B and C counted
    start = now_ns();
    do begin
      cycles(32);
      u_reg.read(line_addr(port, line, LR_FRAGMENTS), value);
    end while (value != counted_before + 3 && now_ns() - start < 3000.0);
    $display("[%0.1f ns] registers: line %0d.%0d paused with the end of ID %0d waiting, ID %0d of %0d octets next, FRAGMENTS up by %0d",
             now_ns(), port, line, second.seq, third.seq, third.payload.size(), value - counted_before);
    if (value != counted_before + 3) begin
      tb_fail($sformatf("registers: line %0d.%0d FRAGMENTS up by %0d, not 3, after IDs %0d to %0d: the close of ID %0d's waiting end while the line paused must not skip ID %0d, which opens in the next bus word",
                        port, line, value - counted_before, first.seq, third.seq, second.seq, third.seq));
    end
  endtask

  // A and B are queued as in close_waiting_end on a line whose port carries
  // other traffic. The line stops one bus word before B's end, the disable
  // is written, and that word follows delay DSP cycles after the write
  // starts. The delays span the disable's way to the line engine, so in
  // some round the word's waiting end meets a disabled line. Its close then
  // waits for a cycle without another line's record, which depends on the
  // phase of the other lines, and must still carry B's last octet. A word that comes too late is dropped, so B
  // ends as an abort and the line loses its codeword alignment. The round
  // then waits for the line to regain SYNC and allows the errors on the way.
  task automatic end_at_disable(int group, int port, int line, int delay);
    line_encoder encoder;
    tb_fragment  first;
    tb_fragment  second;
    longint      next_start;
    int          key;
    bit [31:0]   enable;
    bit [31:0]   aborts_before;
    bit [31:0]   aborts_after;
    bit [31:0]   status;
    real         start;

    encoder = ports[port].encoder[line];
    key     = 16 * port + line;
    enable  = 32'((1 << LINES) - 1);
    while (encoder.open || encoder.end_pending() || encoder.forced.size() > 0) begin
      cycles(16);
    end
    u_reg.read(line_addr(port, line, LR_ABORTS), aborts_before);

    @(negedge dsp_tick[port]);
    next_start = encoder.octets_sent - encoder.position + 65;
    source[group].line_choices[key] = '{61};
    first = source[group].next_fragment(port, line);
    source[group].line_choices[key] = (next_start % 2 == 1) ? '{57} : '{121};
    second = source[group].next_fragment(port, line);
    encoder.forced.push_back(first);
    encoder.forced.push_back(second);

    // stop one word before B's end
    while (!first.ended) begin
      @(negedge dsp_tick[port]);
    end
    ports[port].stop_before_end[line] = 1'b1;
    while (!second.started || encoder.octets_to_end() < 1 || encoder.octets_to_end() > 2) begin
      @(negedge dsp_tick[port]);
    end
    cycles(64);

    // disable, then the end word after delay cycles
    forks_left[9] = 1;
    fork
      begin
        u_reg.write(port_addr(port, PR_LINE_ENABLE), enable & ~(32'h1 << line));
        forks_left[9]--;
      end
    join_none
    repeat (delay) @(negedge dsp_tick[port]);
    ports[port].stop_before_end[line] = 1'b0;
    while (!second.ended) begin
      @(negedge dsp_tick[port]);
    end
    ports[port].active[line] = 1'b0;
    wait (forks_left[9] == 0);
    wait_ns(1000.0);
    u_reg.read(line_addr(port, line, LR_ABORTS), aborts_after);
    u_reg.write(port_addr(port, PR_LINE_ENABLE), enable);
    wait_ns(1000.0);
    ports[port].active[line] = 1'b1;

    // a late word: B lost on the line, the line found again
    if (aborts_after != aborts_before) begin
      downgrade(second, FATE_MAYBE);
      second.line_fate = FATE_LOST;
      model.expect_line(port, line, LR_ABORTS, 1, 1);
      model.expect_line(port, line, LR_CODING_ERRORS, 0, 4);
      model.expect_line(port, line, LR_SYNC_LOSSES, 0, 2);
      wait_ns(10000.0);
      start = now_ns();
      do begin
        cycles(64);
        u_reg.read(line_addr(port, line, LR_STATUS), status);
      end while (status[1:0] != 2'd2 && now_ns() - start < 20000.0);
      if (status[1:0] != 2'd2) begin
        tb_fail($sformatf("registers: line %0d.%0d LINE_STATUS 0x%0h, not in SYNC %0.0f ns after a disable that dropped a word",
                          port, line, status, now_ns() - start + 10000.0));
      end
    end
    $display("[%0.1f ns] registers: line %0d.%0d disabled, its word with the end of ID %0d sent %0d cycles after the write began, ID %0d %0s",
             now_ns(), port, line, second.seq, delay, second.seq, (aborts_after != aborts_before) ? "aborted" : "ended");
  endtask

  // A and B are queued as in close_waiting_end, B's length set by flip and
  // extra around the 57 or 121 payload octets that put C1 and B's last octet
  // in one bus word, and the line then sends no further word. Every end
  // alignment must leave without a further word, so FRAGMENTS counts both
  // within END_WORD_LIMIT_NS of the line's last bus word. The limit holds
  // the four DSP cycles (57 ns) from the bus word to the line buffer and a
  // wait behind one 16-word chunk of each of the port's four lines, 64 core
  // cycles (453 ns), with room left for the counter's read (Specification,
  // 2.5 and 2.6).
  localparam real END_WORD_LIMIT_NS = 1000.0;

  task automatic held_end_word(int group, int port, int line, bit flip, int extra);
    line_encoder encoder;
    tb_fragment  first;
    tb_fragment  second;
    longint      next_start;
    bit [31:0]   counted_before;
    bit [31:0]   value;
    int          octet;
    longint      sent;
    bit          second_in_word;
    real         end_ns;
    real         seen_ns;

    encoder = ports[port].encoder[line];
    while (encoder.open || encoder.end_pending() || encoder.forced.size() > 0) begin
      cycles(16);
    end
    wait_ns(2000.0);
    u_reg.read(line_addr(port, line, LR_FRAGMENTS), counted_before);

    @(negedge dsp_tick[port]);
    next_start = encoder.octets_sent - encoder.position + 65;
    source[group].line_choices[16 * port + line] = '{61};
    first = source[group].next_fragment(port, line);
    source[group].line_choices[16 * port + line] = ((next_start % 2 == 1) ^ flip) ? '{57 + extra} : '{121 + extra};
    second = source[group].next_fragment(port, line);
    encoder.forced.push_back(first);
    encoder.forced.push_back(second);
    while (!second.ended) begin
      @(negedge dsp_tick[port]);
    end
    second_in_word = (encoder.mark_kind[encoder.position - 1] == 2);
    octet          = second_in_word ? encoder.position - 1 : encoder.position - 2;

    // A last octet at octet 64 is known as the end only from the C0 of the
    // next codeword, so the word that carries C0 goes out as well.
    if (octet == 64) begin
      sent = encoder.octets_sent;
      while (encoder.octets_sent == sent) begin
        @(negedge dsp_tick[port]);
      end
    end
    ports[port].active[line] = 1'b0;
    end_ns = now_ns();

    // both fragments counted, or the limit passed
    seen_ns = -1.0;
    do begin
      u_reg.read(line_addr(port, line, LR_FRAGMENTS), value);
      if (value == counted_before + 2) begin
        seen_ns = now_ns();
      end
    end while (seen_ns < 0.0 && now_ns() - end_ns < END_WORD_LIMIT_NS + 500.0);
    $display("[%0.1f ns] registers: ID %0d of %0d payload octets ends at octet %0d of its codeword, %0s in its bus word, FRAGMENTS of line %0d.%0d %0s",
             now_ns(), second.seq, second.payload.size(), octet, second_in_word ? "second" : "first", port, line,
             seen_ns < 0.0 ? "not counted" : $sformatf("counted %0.1f ns after its last bus word", seen_ns - end_ns));
    if (flip == 1'b0 && extra == 0 && !(octet == 2 && second_in_word)) begin
      tb_fail($sformatf("registers: ID %0d was meant to end with C1 and its last octet in one bus word", second.seq));
    end
    if (seen_ns < 0.0 || seen_ns - end_ns > END_WORD_LIMIT_NS) begin
      tb_fail($sformatf("registers: line %0d.%0d FRAGMENTS reads %0d, not %0d, %0.0f ns after the last bus word of ID %0d (%0d payload octets, last octet at octet %0d of its codeword, %0s in its bus word) with no further word of the line, limit %0.0f ns: a chunk with the fragment's last word must be sent (Specification, 2.6)",
                        port, line, value, counted_before + 2, now_ns() - end_ns, second.seq, second.payload.size(), octet,
                        second_in_word ? "second" : "first", END_WORD_LIMIT_NS));
    end
    ports[port].active[line] = 1'b1;
  endtask

  // ==========================================================================
  // Counter reads right after a clear
  // ==========================================================================
  // Four groups of two lines with fragments of 1 to 64 octets, 30% of them
  // with a bad TC-CRC, after a core reset. Each round clears one counter
  // and reads it at once, and the read may return only the increments
  // between the write and the read (Ports and Registers, 5.1 and 7). The
  // bench's read follows the write's acknowledge by 5 cycles. In these a
  // group releases at most one fragment (one every 6 cycles), ends at most
  // one frame of 16 words or more, and drops at most the two fragments that
  // its two ports can commit (one every 5 cycles a port, Specification,
  // 5.2), so CLEAR_BOUND is 2.
  localparam int CLEAR_ROUNDS    = 2500;
  localparam int CLEAR_BOUND     = 2;
  localparam int CLEAR_KINDS[4]  = '{GR_RELEASED, GR_FRAMES, GR_RELEASED, GR_DROPPED};

  bit corrupting;

  task automatic clears_under_traffic();
    bit [31:0] value;
    bit [31:0] old_value;
    longint    written;
    int        bound;
    int        group;
    int        kind;
    int        misses;

    restart_engine();
    clear_layout();
    for (int g = 0; g < 4; g++) begin
      add_line(g, g, 0);
      add_line(g, (g + 1) % 4, 1);
    end
    make_sources(64, 600, 1, 64);
    configure();
    staggered_start(5);

    // 30% of the fragments with a bad TC-CRC
    corrupting = 1'b1;
    fork
      begin
        int seen[4];
        seen = '{0, 0, 0, 0};
        while (corrupting) begin
          cycles(4);
          for (int g = 0; g < 4; g++) begin
            if (source[g].issued.size() != seen[g]) begin
              seen[g]                 = source[g].issued.size();
              source[g].corrupt_count = (($urandom % 100) < 30) ? 1 : 0;
            end
          end
        end
      end
    join_none
    wait_ns(20000.0);

    misses = 0;
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      group = round % 4;
      kind  = CLEAR_KINDS[(round / 4) % 4];
      cycles($urandom % 16);
      u_reg.read(group_addr(group, kind), old_value);
      u_reg.write(group_addr(group, kind), $urandom);
      written = u_egress.negedges;
      u_reg.access(1'b0, group_addr(group, kind), 32'h0, value, 1'b1);
      bound = int'(u_egress.negedges - written);
      if (int'(value) > CLEAR_BOUND) begin
        misses++;
        if (misses <= 5) begin
          $display("[%0.1f ns] clears: group %0d counter %0d read %0d before its clear and %0d right after it, %0d cycles after the write",
                   now_ns(), group, kind, old_value, value, bound);
        end
      end
    end
    corrupting = 1'b0;
    $display("clears: %0d reads right after a clear, %0d above %0d", CLEAR_ROUNDS, misses, CLEAR_BOUND);
    if (misses > 0) begin
      tb_fail($sformatf("clears: %0d of %0d counter reads right after a clear returned more than %0d, the increments possible since the write: a write clears the counter (Ports and Registers, 5.1 and 7)",
                        misses, CLEAR_ROUNDS, CLEAR_BOUND));
    end
    quiesce(40000.0);

    // A fragment committed behind a dropped ID keeps its cells until its
    // group's loss timer expires, because no later fragment arrives to pass
    // the gap. The count is read again for up to a loss timeout before it is
    // judged.
    begin
      bit [31:0] value;
      real       start;
      start = now_ns();
      u_reg.read(REG_FREE_CELLS, value);
      while (value[8:0] != 9'(TB_CELLS) && now_ns() - start < (loss_timeout + 8) * core_period + 3000.0) begin
        wait_ns(250.0);
        u_reg.read(REG_FREE_CELLS, value);
      end
    end
    check_free_cells(" (clears step)");
  endtask

  // With +line_enable_skip the line is held at octet 4 of an idle codeword,
  // disabled and enabled again, and the codeword goes on with a packet of 57
  // payload octets whose S is octet 50. On re-enable the rest of the
  // codeword must be skipped (Ports and Registers, 5.3), so the packet never
  // opens. Its tail then arrives as C47 with no packet open, which is
  // skipped without a count (Specification, 2.2). The packet is therefore
  // lost for its line and group, and a later fragment declares its ID lost.
  task automatic reenable_mid_codeword(int group, int port, int line, output tb_fragment skipped,
                                       output int released_before);
    line_encoder encoder;
    tb_fragment  later;
    bit          idle;
    bit [31:0]   enable;
    bit [31:0]   value;
    real         enabled_ns;

    encoder = ports[port].encoder[line];
    enable  = 32'((1 << LINES) - 1);
    while (encoder.open || encoder.end_pending() || encoder.forced.size() > 0) begin
      cycles(16);
    end

    // RELEASED once the earlier fragments have left
    wait_ns(20000.0);
    u_reg.read(group_addr(group, GR_RELEASED), value);
    released_before = int'(value);

    // hold at octet 4 of an idle codeword
    forever begin
      @(negedge dsp_tick[port]);
      idle = (encoder.codeword[0] == SYNC_CONTROL);
      for (int i = 1; i < 65; i++) begin
        idle &= (encoder.codeword[i] == CODE_Z);
      end
      if (idle && encoder.position == 4) begin
        break;
      end
    end
    ports[port].active[line] = 1'b0;

    // packet placed in the rest of the held codeword
    source[group].line_choices[16 * port + line] = '{57};
    skipped = source[group].next_fragment(port, line);
    encoder.forced.push_back(skipped);
    encoder.fill_rest(50);
    if (encoder.codeword[50] != CODE_S || encoder.packet_fragment != skipped) begin
      tb_fail($sformatf("line_enable_skip: ID %0d was not placed at octet 50 of port %0d line %0d", skipped.seq,
                        port, line));
    end

    wait_ns(500.0);
    u_reg.write(port_addr(port, PR_LINE_ENABLE), enable & ~(32'h1 << line));
    wait_ns(1000.0);
    u_reg.expect_read(line_addr(port, line, LR_STATUS), 32'h2, 32'h7,
                      $sformatf("port %0d line %0d LINE_STATUS while disabled at octet 4", port, line));
    u_reg.write(port_addr(port, PR_LINE_ENABLE), enable);
    wait_ns(1000.0);
    enabled_ns = now_ns();
    skipped.fate      = FATE_LOST;
    skipped.line_fate = FATE_LOST;
    ports[port].active[line] = 1'b1;

    // next fragment once the tail is out
    while (!skipped.ended || encoder.open || encoder.end_pending()) begin
      cycles(16);
    end
    later = source[group].next_fragment(port, line);
    encoder.forced.push_back(later);
    while (!later.ended) begin
      cycles(16);
    end
    $display("[%0.1f ns] line_enable_skip: line %0d.%0d enabled again at octet 4, group %0d ID %0d started at octet 50 (%0.1f ns) and ended at %0.1f ns, ID %0d followed",
             now_ns(), port, line, group, skipped.seq, skipped.t_start / 1ns, skipped.t_end / 1ns, later.seq);
    if (skipped.t_start / 1ns < enabled_ns) begin
      tb_fail($sformatf("line_enable_skip: ID %0d started at %0.1f ns, before the line was enabled again", skipped.seq,
                        skipped.t_start / 1ns));
    end
  endtask

  // The skipped packet's frame must not leave egress
  task automatic check_skipped_frame(tb_fragment skipped, int released_before);
    bit [31:0] released;
    bit        found;
    model.match_pending();
    u_reg.read(group_addr(skipped.group, GR_RELEASED), released);
    found = 1'b0;
    foreach (model.frames[skipped.group][i]) begin
      if (model.frames[skipped.group][i].fragments.size() > 0 && model.frames[skipped.group][i].fragments[0] == skipped) begin
        found = 1'b1;
        $display("line_enable_skip: frame %0d of group %0d (ID %0d) left egress %0b, RELEASED of group %0d reads %0d before the disable and %0d at the end (1 more is due, the ID after it)",
                 i, skipped.group, skipped.seq, model.frames[skipped.group][i].matched, skipped.group, released_before,
                 released);
        if (model.frames[skipped.group][i].matched) begin
          tb_fail($sformatf("line_enable_skip: frame %0d of group %0d left egress, although its ID %0d started in the rest of the codeword in which port %0d line %0d was enabled again, which must be skipped (Ports and Registers, 5.3)",
                            i, skipped.group, skipped.seq, skipped.port, skipped.line));
        end
      end
    end
    if (!found) begin
      tb_fail($sformatf("line_enable_skip: no frame of group %0d holds ID %0d", skipped.group, skipped.seq));
    end
  endtask

  task automatic test_registers();
    bit [31:0]  value;
    bit [31:0]  line_status;
    int         idle_lines[3][2];
    tb_fragment skipped;
    int         released_before;

    idle_lines = '{'{3, 0}, '{3, 1}, '{3, 5}};

    clear_layout();
    add_line(0, 0, 0);
    add_line(0, 0, 1);
    add_line(1, 1, 0);
    add_line(2, 3, 2);
    add_line(3, 3, 3);
    add_line(4, 3, 4);
    add_line(5, 2, 3);
    add_line(6, 2, 1);
    add_line(7, 2, 2);
    add_line(8, 2, 0);
    make_sources(64, 600, 64, 256);
    source[1].frame_max           = 128;
    source[1].frag_max            = 128;
    source[1].one_fragment_frames = 1'b1;
    source[5].one_fragment_frames = 1'b1;
    source[8].one_fragment_frames = 1'b1;

    reset_all();
    check_test_mode();

    // The sign-off's gate runs hold scan_en low on a netlist with inserted
    // chains, so its DSP side sees no scan_clk. The shift step runs on the
    // RTL only, when asked for.
    if ($test$plusargs("scan_shift")) begin
      check_scan_shift();
    end
    check_scan_enable_pulse();
    check_idle_bus();
    cycles(8);
    check_reset_values();
    check_read_write();
    check_unknown_addresses();

    // counters under traffic
    configure();
    ports[2].encoder[3].source = null;
    ports[2].encoder[3].forced.push_back(source[5].next_fragment(2, 3));
    ports[2].encoder[0].source = null;
    ports[2].encoder[0].forced.push_back(source[8].next_fragment(2, 0));
    staggered_start(5);
    ports[2].bad_line_words = 5;
    wait_ns(20000.0);

    // lines without traffic stay in HUNT beside running ones
    foreach (idle_lines[i]) begin
      u_reg.expect_read(line_addr(idle_lines[i][0], idle_lines[i][1], LR_STATUS), 32'h0, '1,
                        $sformatf("port %0d line %0d LINE_STATUS without traffic", idle_lines[i][0], idle_lines[i][1]));
    end
    check_range(port_addr(2, PR_BAD_LINE_WORDS), 5, 5, "port 2 BAD_LINE_WORDS");
    u_reg.write(port_addr(2, PR_BAD_LINE_WORDS), 32'h1234);
    check_range(port_addr(2, PR_BAD_LINE_WORDS), 0, 0, "port 2 BAD_LINE_WORDS after clear");
    sweep_write_and_increment();

    // disable with an end record waiting, one round with a bad TC-CRC
    for (int round = 0; round < 5; round++) begin
      close_waiting_end(5, 2, 3, round == 2);
    end

    // end alignments with no further word of the line, C1 with its last
    // octet in one bus word at the end
    for (int extra = -1; extra <= 3; extra++) begin
      held_end_word(5, 2, 3, 1'b1, extra);
    end
    for (int extra = 1; extra <= 4; extra++) begin
      held_end_word(5, 2, 3, 1'b0, extra);
    end
    held_end_word(5, 2, 3, 1'b0, 0);

    // an end closed while the line pauses, the next packet open
    for (int round = 0; round < 2; round++) begin
      open_after_waiting_end(5, 2, 3);
    end
    if ($test$plusargs("line_enable_skip")) begin
      reenable_mid_codeword(5, 2, 3, skipped, released_before);
    end
    for (int round = 0; round < 3; round++) begin
      close_waiting_end(8, 2, 0, 1'b0);
    end

    // disable as an end waits, other lines' records in the way
    // Group 9 takes port 0 line 2 for this step only, beside group 0 on lines
    // 0 and 1 of the port.
    add_line(9, 0, 2);
    u_reg.write(line_map_addr(0, 2), {27'h0, 1'b1, 4'd9});
    u_reg.write(group_addr(9, GR_CFG), {23'h0, 5'(group_window[9]), 3'h0, 1'b1});
    source[9].one_fragment_frames = 1'b1;
    ports[0].encoder[2].source    = null;
    ports[0].active[2]            = 1'b1;
    wait_ns(5000.0);
    for (int delay = 0; delay < 5; delay++) begin
      end_at_disable(9, 0, 2, delay);
    end

    // unmapped line: fragments go without a count
    u_reg.write(line_map_addr(3, 2), 32'h02);
    change_ns[2] = now_ns();
    model.fix_group(2, GR_DROPPED, 0, 0);
    model.fix_group(2, GR_LOST, 0, 0);

    // disabled group: fragments are dropped at commit and counted
    u_reg.write(group_addr(3, GR_CFG), 32'h100);
    change_ns[3] = now_ns();

    // disabled line: words dropped, an open packet ends bad
    u_reg.write(port_addr(3, PR_LINE_ENABLE), 32'((1 << LINES) - 1) & ~32'(1 << 4));
    change_ns[4] = now_ns();
    model.expect_line(3, 4, LR_ABORTS, 0, 1);
    model.fix_group(4, GR_DROPPED, 0, 1);
    model.fix_group(4, GR_LOST, 0, 0);

    // A fragment that ended on the bus shortly before a change can still wait
    // in the line buffer behind other lines' chunks, so it may go either way.
    marking_changes = 1'b1;
    fork
      while (marking_changes) begin
        mark_changes();
        cycles(16);
      end
    join_none
    wait_ns(20000.0);
    skip_state[2] = 1'b1;
    skip_state[3] = 1'b1;
    skip_state[4] = 1'b1;
    quiesce(40000.0);
    marking_changes = 1'b0;
    mark_changes();
    model.fix_group(3, GR_DROPPED, count_fate(3, FATE_LOST), count_fate(3, FATE_LOST) + count_fate(3, FATE_MAYBE));
    model.fix_group(3, GR_LOST, 0, 0);
    report_traffic();
    check_all_counters();
    if (skipped != null) begin
      check_skipped_frame(skipped, released_before);
    end

    // every counter clears on a write
    for (int c = GR_FRAMES; c <= GR_DROPPED; c++) begin
      u_reg.write(group_addr(0, c), 32'h5555_5555);
      u_reg.expect_read(group_addr(0, c), 32'h0, '1, $sformatf("group 0 counter %0d after clear", c));
    end
    for (int c = LR_FRAGMENTS; c <= LR_ABORTS; c++) begin
      u_reg.write(line_addr(3, 4, c), 32'h5555_5555);
      u_reg.expect_read(line_addr(3, 4, c), 32'h0, '1, $sformatf("port 3 line 4 counter %0d after clear", c));
      u_reg.write(line_addr(0, 0, c), 32'h5555_5555);
      u_reg.expect_read(line_addr(0, 0, c), 32'h0, '1, $sformatf("port 0 line 0 counter %0d after clear", c));
    end
    u_reg.expect_read(line_addr(0, 0, LR_STATUS), 32'h2, 32'h3, "port 0 line 0 LINE_STATUS in SYNC");
    u_reg.expect_read(line_addr(3, 4, LR_STATUS), 32'h2, 32'h3, "port 3 line 4 LINE_STATUS kept while disabled");
    u_reg.read(group_addr(0, GR_STATE), value);
    if (!value[16] || value[17]) begin
      tb_fail($sformatf("GROUP_STATE of group 0 reads 0x%08h after its traffic, expected synchronized and no timer", value));
    end
    if (value[13:0] != source[0].next_seq) begin
      tb_fail($sformatf("GROUP_STATE of group 0 expects ID %0d, the next ID sent is %0d", value[13:0], source[0].next_seq));
    end
    // A packet open on a line at its disable must end bad and return its
    // cells, so a shortfall here names that case.
    u_reg.read(line_addr(3, 4, LR_STATUS), line_status);
    check_free_cells($sformatf(" (port 3 line 4 LINE_STATUS 0x%0h, packet open %0b: a packet open when its line is disabled must end bad and free its cells, Ports and Registers section 5.3)",
                               line_status, line_status[2]));
    $display("registers: %0d accesses, longest answer %0d cycles", u_reg.accesses, u_reg.longest_wait);
    clears_under_traffic();
  endtask

  // ==========================================================================
  // Test: stop_restart
  // ==========================================================================
  // Two-line groups over different ports. The lines of the stopped port
  // (port 0 unless +stop_port=N) send 64-byte fragments, their partners mix
  // 64 and 384 bytes, the other groups stay within 384 bytes, which the stop
  // budget and the transit limit cover. The clock stops while the partner of
  // group N, on port N + 1, has just started a 384-byte fragment, so its
  // group loses several IDs in a row. Group N's two lines are then held
  // until its expected ID moves, so that its loss timer expires and the
  // resume bound is judged on the expiry path as well as under rule 3.
  localparam real STOP_SEARCH_NS = 400000.0;

  task automatic test_stop_restart();
    real         t_stop;
    real         t_restart;
    real         search_start;
    real         held_ns;
    tb_fragment  partner;
    tb_fragment  waited;
    line_encoder stopped_line;
    line_encoder partner_line;
    int          longest;
    bit          found;
    int          affected[$];
    int          stopped;
    int          partner_port;

    if (!$value$plusargs("stop_port=%d", stopped)) begin
      stopped = 0;
    end
    if (stopped < 0 || stopped > 3) begin
      tb_fail($sformatf("stop_restart: +stop_port=%0d is not a port", stopped));
      return;
    end
    partner_port = (stopped + 1) % 4;
    result_key   = $sformatf("stop_restart stopped=%0d", stopped);

    layout_pairs();
    groups_on_port(stopped, affected);
    make_sources(256, 1518, 64, 384);
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == stopped) begin
          source[g].line_choices[16 * stopped + group_line[g][i]] = '{64};
          source[g].line_choices[16 * group_port[g][1 - i] + group_line[g][1 - i]] = '{64, 384};
        end
      end
    end

    reset_all();
    configure();
    staggered_start(5);
    watch_free_cells();
    wait_ns(25000.0);

    // Stop point: the partner's 384-byte fragment takes the ID after the one
    // open on the stopped line, which the stop cuts. No later slot is valid
    // until that fragment commits, after the restart, so the check of rule 3
    // at the commit finds the held, restarted line without a started ID and
    // only the timer can settle the cut ID. The cut fragment must not start
    // a frame, so that a word is due after its loss, and the one before it
    // must have ended over 1.5 us before the stop, so that it is certain.
    stopped_line = ports[stopped].encoder[0];
    partner_line = ports[partner_port].encoder[LINES / 2];
    found        = 1'b0;
    search_start = now_ns();
    while (!found && now_ns() - search_start < STOP_SEARCH_NS) begin
      @(posedge dsp_tick[partner_port]);
      partner = partner_line.open_fragment();
      waited  = stopped_line.open_fragment();
      if (partner != null && waited != null) begin
        found = partner.group == stopped && partner.payload.size() == 384 && partner_line.octets_to_end() > 370 &&
                waited.started && !waited.sop && seq_diff(partner.seq, waited.seq) == 1 &&
                now_ns() - waited.t_start / 1ns > 1600.0 && stopped_line.octets_to_end() > 4;
      end
    end
    if (!found) begin
      tb_fail($sformatf("stop_restart: no stop point for group %0d within %0.0f ns", stopped, STOP_SEARCH_NS));
      return;
    end
    stopped_line.hold = 1'b1;
    partner_line.hold = 1'b1;
    held_ns           = now_ns();
    $display("[%0.1f ns] stop_restart: group %0d ID %0d cut on port %0d line 0, ID %0d on port %0d line %0d, both lines held",
             now_ns(), stopped, waited.seq, stopped, partner.seq, partner_port, LINES / 2);
    for (int p = 0; p < 4; p++) begin
      if (p != stopped) begin
        ports[p].start_measure();
      end
    end
    forks_left[2] = 3;
    fork
      begin
        stop_and_restart(stopped, 10000.0, 1000.0, t_stop, t_restart);
        forks_left[2]--;
      end
      begin
        run_probe(affected, 60000.0, stopped);
        forks_left[2]--;
      end
      begin
        while (probe_phase[stopped] != PROBE_DONE && now_ns() - held_ns < 60000.0) begin
          cycles(16);
        end
        stopped_line.hold = 1'b0;
        partner_line.hold = 1'b0;
        forks_left[2]--;
      end
    join_none
    wait (forks_left[2] == 0);
    check_rates(stopped, "stop_restart");
    for (int p = 0; p < 4; p++) begin
      if (p != stopped) begin
        result($sformatf("port=%0d rate_mbps=%0.1f floor_mbps=1130 throttled=%0b", p, ports[p].measured_mbps(),
                         ports[p].throttled));
      end
    end
    watch_cells = 1'b0;

    quiesce(80000.0);
    report_traffic();
    longest = 0;
    for (int g = 0; g < 16; g++) begin
      if (longest_lost_run(g) > longest) begin
        longest = longest_lost_run(g);
      end
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == stopped) begin
          measure_resume(g, "stop_restart");
        end
      end
    end
    $display("stop_restart: longest run of lost IDs %0d, fewest free cells %0d", longest, fewest_free);
    if (longest < 3) begin
      tb_fail("stop_restart: no group lost three IDs in a row");
    end
    report_resume("stop_restart");
    if (!resume_expiry[stopped]) begin
      tb_fail($sformatf("stop_restart: group %0d was not judged from its timer start after an expiry, so the expiry path went unjudged",
                        stopped));
    end
    report_other_losses(stopped);
    check_all_counters();
    check_free_cells();
    model.match_pending();
    result($sformatf("corrupt_frames=%0d", model.corrupt_frames));
  endtask

  // Fragments of the running ports that the engine did not release. Egress
  // settles a fragment where its frame shows it: every fragment of a frame
  // that left whole was released, and so was every one that left ahead of
  // an error word short of at most the three residue octets. A fragment cut
  // inside by the error word was lost, and so was the one after the last
  // released one, which was skipped, since a group that keeps a running line
  // never leaves sync here. A
  // fragment that starts a frame of which no word left was not released,
  // because a released start of a frame is never dropped and its first
  // word leaves even when an error word follows. The rest are
  // settled by RELEASED, which counts released IDs. What it leaves after the
  // fragments seen at egress decides them only when it covers all of them or
  // leaves no choice between ports.
  localparam int SETTLED_WHOLE  = 0;
  localparam int SETTLED_BEFORE = 1;
  localparam int SETTLED_AT     = 2;
  localparam int SETTLED_NONE   = 3;
  localparam int SETTLED_UNSENT = 4;

  // The egress frame of a sent frame is the one whose data, up to an error
  // word, is a prefix of it. Octets 2 and 3 carry the frame's index, so no
  // other frame shares the prefix. The error word discards the packer's
  // residue, so up to three octets of the last fragment out never leave.
  function automatic void settle_by_egress(int group, ref int settled[int]);
    tb_frame frame;
    tb_frame out;
    int      data;
    int      offset;
    int      size;
    foreach (model.frames[group][i]) begin
      frame = model.frames[group][i];
      out   = null;
      foreach (model.received[group][r]) begin
        data = model.received[group][r].complete ? model.received[group][r].octets.size() - 1 :
                                                   model.received[group][r].octets.size();
        if (data >= 4 && data <= frame.octets.size() &&
            model.is_prefix(model.received[group][r].octets, frame.octets, data)) begin
          out = model.received[group][r];
          break;
        end
      end
      offset = 0;
      foreach (frame.fragments[k]) begin
        size = frame.fragments[k].payload.size();
        if (out == null) begin
          settled[frame.fragments[k].serial] = (frame.fragments[k].sop && size >= 8) ? SETTLED_UNSENT : SETTLED_NONE;
        end else if (data >= frame.octets.size()) begin
          settled[frame.fragments[k].serial] = SETTLED_WHOLE;
        end else if (offset + size <= data + 3) begin
          settled[frame.fragments[k].serial] = SETTLED_BEFORE;
        end else if (out.complete && (offset < data || k > 0 && offset - frame.fragments[k - 1].payload.size() < data &&
                                                      offset - data <= 3)) begin
          settled[frame.fragments[k].serial] = SETTLED_AT;
        end else begin
          settled[frame.fragments[k].serial] = SETTLED_NONE;
        end
        offset += size;
      end
    end
  endfunction

  // A fragment ahead of the lost one in its frame did not leave egress, so
  // the frame had ended with an error word, or never started, before the
  // loss. The rest of it is dropped up to the next start of a frame.
  function automatic bit frame_closed_before(tb_fragment waited);
    int      settled[int];
    tb_frame frame;
    settle_by_egress(waited.group, settled);
    foreach (model.frames[waited.group][i]) begin
      frame = model.frames[waited.group][i];
      if (frame.index != waited.frame_index) begin
        continue;
      end
      foreach (frame.fragments[k]) begin
        if (frame.fragments[k] == waited) begin
          return 1'b0;
        end
        if (!settled.exists(frame.fragments[k].serial) || (settled[frame.fragments[k].serial] != SETTLED_WHOLE &&
                                                             settled[frame.fragments[k].serial] != SETTLED_BEFORE)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic report_other_losses(int stopped);
    bit [31:0]  value;
    tb_fragment fragment;
    tb_fragment open[$];
    int         settled[int];
    int         how;
    int         whole;
    int         ahead;
    int         at_error;
    int         running;
    int         shown;
    int         others;
    int         left;
    int         fewest;
    int         most;
    int         lost;
    int         unsettled;
    int         total_lost;
    int         total_unsettled;
    string      text;

    total_lost      = 0;
    total_unsettled = 0;
    for (int g = 0; g < 16; g++) begin
      if (!group_used[g]) begin
        continue;
      end
      settled.delete();
      settle_by_egress(g, settled);
      running  = 0;
      whole    = 0;
      ahead    = 0;
      at_error = 0;
      shown    = 0;
      others   = 0;
      open.delete();

      // fragments settled at egress
      foreach (model.fragments[i]) begin
        fragment = model.fragments[i];
        if (fragment.group != g || !fragment.started || fragment.extra || fragment.t_start < model.epoch) begin
          continue;
        end
        how = settled.exists(fragment.serial) ? settled[fragment.serial] : SETTLED_NONE;
        if (how == SETTLED_WHOLE || how == SETTLED_BEFORE) begin
          shown++;
        end
        if (fragment.port != stopped && fragment.fate == FATE_GOOD) begin
          running++;
          whole    += how == SETTLED_WHOLE;
          ahead    += how == SETTLED_BEFORE;
          at_error += how == SETTLED_AT;
          if (how == SETTLED_NONE || how == SETTLED_UNSENT) begin
            open.push_back(fragment);
          end
        end else if (how == SETTLED_NONE && fragment.fate != FATE_LOST) begin
          others++;
        end
        if (fragment.port == stopped && fragment.fate == FATE_MAYBE) begin
          $display("stop_restart: group %0d uncertain ID %0d of port %0d, frame %0d: %0s", g, fragment.seq,
                   stopped, fragment.frame_index,
                   (how == SETTLED_AT) ? "skipped, its frame ends with an error word where it would start" :
                   (how == SETTLED_NONE) ? "not settled at egress" :
                   (how == SETTLED_UNSENT) ? "not released, no word of the frame it starts left" :
                   "released, its octets left");
        end
      end

      // the rest by RELEASED
      u_reg.read(group_addr(g, GR_RELEASED), value);
      left   = int'(value) - shown;
      fewest = open.size() - ((left < open.size()) ? left : open.size());
      most   = open.size() - ((left > others) ? left - others : 0);
      if (left < 0 || left > open.size() + others) begin
        tb_fail($sformatf("stop_restart: group %0d RELEASED %0d against %0d fragments seen at egress and %0d unsettled",
                          g, int'(value), shown, open.size() + others));
        fewest = 0;
        most   = open.size();
      end
      lost      = at_error + fewest;
      unsettled = most - fewest;
      $display("stop_restart: group %0d: %0d fragments of running ports, %0d in frames out whole, %0d out before an error word, %0d by RELEASED, %0d lost at an error word, %0d lost by RELEASED, %0d unsettled (RELEASED %0d, %0d seen at egress, %0d others unsettled)",
               g, running, whole, ahead, open.size() - most, at_error, fewest, unsettled, int'(value), shown, others);
      if (unsettled > 0) begin
        text = "";
        foreach (open[k]) begin
          text = {text, $sformatf(" %0d (port %0d, frame %0d)", open[k].seq, open[k].port, open[k].frame_index)};
        end
        $display("stop_restart: group %0d: released or not among%0s and %0d others", g, text, others);
      end
      result($sformatf("group=%0d running=%0d whole=%0d before_error=%0d by_count=%0d lost_at_error=%0d lost_by_count=%0d unsettled=%0d",
                       g, running, whole, ahead, open.size() - most, at_error, fewest, unsettled));
      total_lost      += lost;
      total_unsettled += unsettled;
    end
    result($sformatf("lost_other_ports=%0d unsettled_other_ports=%0d", total_lost, total_unsettled));
    if (total_lost > 0) begin
      tb_fail($sformatf("stop_restart: %0d fragments of the running ports were lost", total_lost));
    end
    if (total_unsettled > 0) begin
      tb_fail($sformatf("stop_restart: %0d fragments of the running ports may be lost, neither egress nor RELEASED settles them",
                        total_unsettled));
    end
  endtask

  // ==========================================================================
  // Test: many_expiries
  // ==========================================================================
  // Two-line groups over different ports. The partners of port 0's lines send
  // 64-byte fragments and are held idle before the stop, so that the affected
  // groups wait on port 0 with no later ID. All partners start again at the
  // stop in one codeword slot, so the affected timers start within a few chunk
  // times of each other and expire close together.
  task automatic test_many_expiries();
    real t_stop;
    real t_restart;
    int  partner_port[$];
    int  partner_line[$];
    int  affected[$];

    layout_pairs();
    groups_on_port(0, affected);
    make_sources(1024, 1518, 64, 384);
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == 0) begin
          source[g].line_choices[group_line[g][i]] = '{128, 192, 256};
          source[g].line_choices[16 * group_port[g][1 - i] + group_line[g][1 - i]] = '{64};
          partner_port.push_back(group_port[g][1 - i]);
          partner_line.push_back(group_line[g][1 - i]);
        end
      end
    end

    reset_all();
    configure();
    staggered_start(5);
    wait_ns(30000.0);
    foreach (partner_port[i]) begin
      ports[partner_port[i]].encoder[partner_line[i]].hold = 1'b1;
    end
    wait_ns(8000.0);
    for (int p = 1; p < 4; p++) begin
      ports[p].start_measure();
    end
    forks_left[3] = 3;
    fork
      begin
        stop_and_restart(0, 10000.0, 1000.0, t_stop, t_restart);
        forks_left[3]--;
      end
      begin
        wait_ns(100.0);
        foreach (partner_port[i]) begin
          ports[partner_port[i]].encoder[partner_line[i]].hold = 1'b0;
        end
        forks_left[3]--;
      end
      begin
        run_probe(affected, 40000.0);
        forks_left[3]--;
      end
    join_none
    wait (forks_left[3] == 0);
    check_rates(0, "many_expiries");
    quiesce(80000.0);
    report_traffic();
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == 0) begin
          measure_resume(g, "many_expiries");
        end
      end
    end
    report_resume("many_expiries");
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Test: three_line
  // ==========================================================================
  // Group 0 has line 0 of ports 0, 1 and 2 with 256, 384 and 64-byte
  // fragments. Port 0 stops while port 1 has just started a 384-byte
  // fragment, whose transit is below the loss timeout but far beyond the
  // chunk time of port 2's line; that fragment must not be declared lost
  // when the timer of port 0's fragment expires.
  task automatic test_three_line();
    real        t_stop;
    real        t_restart;
    tb_fragment waited;
    tb_fragment long_one;
    bit         found;

    clear_layout();
    add_line(0, 0, 0);
    add_line(0, 1, 0);
    add_line(0, 2, 0);
    for (int l = 1; l < LINES; l++) begin
      add_line(l, 0, l);
      add_line(l, 3, l);
      add_line(7 + l, 1, l);
      add_line(7 + l, 2, l);
    end
    make_sources(256, 1518, 64, 384);
    source[0].one_fragment_frames = 1'b1;
    source[0].line_choices[0]     = '{256};
    source[0].line_choices[16]    = '{384};
    source[0].line_choices[32]    = '{64};

    reset_all();
    configure();
    staggered_start(5);
    wait_ns(25000.0);

    found = 1'b0;
    while (!found) begin
      @(posedge dsp_tick[1]);
      long_one = ports[1].encoder[0].open_fragment();
      waited   = ports[0].encoder[0].open_fragment();
      if (long_one != null && waited != null) begin
        found = ports[1].encoder[0].octets_to_end() > 370 && ports[0].encoder[0].octets_to_end() > 40 &&
                seq_diff(long_one.seq, waited.seq) > 1 && seq_diff(long_one.seq, waited.seq) < 16;
      end
    end
    $display("three_line: stop with ID %0d open on port 0 and ID %0d of 384 bytes starting on port 1", waited.seq, long_one.seq);
    forks_left[4] = 2;
    fork
      begin
        stop_and_restart(0, 10000.0, 1000.0, t_stop, t_restart);
        forks_left[4]--;
      end
      begin
        run_probe('{0}, 40000.0);
        forks_left[4]--;
      end
    join_none
    wait (forks_left[4] == 0);
    wait_ns(10000.0);
    quiesce(80000.0);
    report_traffic();
    if (long_one.fate != FATE_GOOD) begin
      tb_fail("three_line: the 384-byte fragment was marked uncertain");
    end
    if (!model.frames[0][long_one.frame_index].matched) begin
      tb_fail($sformatf("three_line: frame of ID %0d (384 bytes on a running port) did not leave", long_one.seq));
    end
    measure_resume(0, "three_line");
    report_resume("three_line");
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Test: ids_behind
  // ==========================================================================
  // Group 0 has lines 0 and 1 of port 1, 512 and 64-byte fragments. Port 1
  // is reset while its 512-byte fragment is open and a later ID waits. The
  // sender then continues 100 IDs behind. The group must release what waits
  // within the timeout, become unsynchronized and take the new IDs.
  task automatic test_ids_behind();
    real        t_assert;
    real        t_release;
    tb_fragment open_one;
    bit         found;

    clear_layout();
    add_line(0, 1, 0);
    add_line(0, 1, 1);
    for (int l = 2; l < LINES; l++) begin
      add_line(l, 0, l);
      add_line(l, 2, l);
    end
    add_line(8, 3, 0);
    add_line(9, 3, 1);
    add_line(15, 3, 2);
    make_sources(600, 1518, 64, 384);
    source[0].line_choices[16] = '{512};
    source[0].line_choices[17] = '{64};
    short_odd_fragments(15);

    reset_all();
    configure();
    set_timeout(1000);
    staggered_start(5);
    wait_ns(25000.0);

    found = 1'b0;
    while (!found) begin
      @(posedge dsp_tick[1]);
      open_one = ports[1].encoder[0].open_fragment();
      if (open_one != null) begin
        found = ports[1].encoder[0].octets_to_end() > 100 && !open_one.sop &&
                now_ns() - open_one.t_start / 1ns > 3000.0 && source[0].next_seq != open_one.seq + 14'd1;
      end
    end
    forks_left[5] = 2;
    fork
      begin
        reset_port(1, 1000.0, t_assert, t_release);
        source[0].next_seq = source[0].next_seq - 14'd100;
        forks_left[5]--;
      end
      begin
        run_probe('{0}, 20000.0);
        forks_left[5]--;
      end
    join_none
    wait (forks_left[5] == 0);
    mark_group_window(0, t_release, t_release + 16000.0);
    model.fix_group(0, GR_LOST, 1, 8);
    model.fix_group(0, GR_DROPPED, 0, 20);
    wait_ns(40000.0);
    fall_again();
    quiesce(60000.0);
    report_traffic();
    measure_resume(0, "ids_behind");
    report_resume("ids_behind");
    if (model.unmatched(0, $realtime, 1'b0) > 0 || model.good_frames_seen[0] < 3) begin
      tb_fail("ids_behind: group 0 did not resume with the IDs behind");
    end
    check_all_counters();
    check_free_cells();
    recheck_on_short_start();
  endtask

  // ==========================================================================
  // Rule 3 on a short start
  // ==========================================================================
  // Group 2 has line B on port 0 and line A on port 2. An ID x is never
  // sent, B sends x + 1, which waits because A's last ID is behind x, and A
  // then starts x + 2 with 25 to 32 payload octets. Every running line has
  // then started a later ID, so x + 1 must leave at once (Specification,
  // 3.4, rule 3). A fragment of fewer than 16 words reaches the top in one
  // chunk once its last word is in the line buffer, so the wait counts from
  // its last bus word. RECHECK_LIMIT holds the record's four DSP cycles (8
  // core cycles), a wait behind one 16-word chunk of each of port 2's six
  // lines (96), the release choice (16) and the release path (6), rounded
  // up from 126 cycles. Starts of 24 and 33 octets are judged alike.
  localparam int RECHECK_LIMIT    = 200;
  localparam int RECHECK_SIZES[10] = '{24, 25, 26, 27, 28, 29, 30, 31, 32, 33};

  task automatic recheck_on_short_start();
    tb_fragment skipped;
    tb_fragment waiting;
    tb_fragment starting;
    tb_fragment rescue;
    bit [31:0]  value;
    realtime    out;
    real        start_ns;
    int         size;
    int         late;

    set_timeout(24'hFF_FFFF);
    source[2].running             = 1'b1;
    source[2].one_fragment_frames = 1'b1;
    ports[0].encoder[2].source    = null;
    ports[2].encoder[2].source    = null;
    source[2].line_choices[2]     = '{64};
    late = 0;
    foreach (RECHECK_SIZES[i]) begin
      size              = RECHECK_SIZES[i];
      skipped           = source[2].next_fragment(0, 2);
      skipped.fate      = FATE_LOST;
      skipped.line_fate = FATE_LOST;
      waiting           = source[2].next_fragment(0, 2);
      ports[0].encoder[2].forced.push_back(waiting);
      wait_fragment_end(waiting, 20000.0);
      wait_ns(3000.0);
      u_reg.read(group_addr(2, GR_STATE), value);
      if (value[13:0] != skipped.seq || !value[17]) begin
        tb_fail($sformatf("ids_behind: group 2 state 0x%08h with ID %0d skipped, expected it waiting on that ID",
                          value, skipped.seq));
      end

      source[2].line_choices[34] = '{size};
      starting = source[2].next_fragment(2, 2);
      ports[2].encoder[2].forced.push_back(starting);
      wait (starting.ended);
      start_ns = starting.t_end / 1ns;
      do begin
        cycles(8);
        out = u_egress.first_word_after(2, starting.t_start);
      end while (out == 0 && now_ns() - start_ns < 3.0 * RECHECK_LIMIT * core_period);
      $display("[%0.1f ns] ids_behind: ID %0d of %0d octets on line 2.2 after ID %0d waited behind lost ID %0d, first word out %0s",
               now_ns(), starting.seq, size, waiting.seq, skipped.seq,
               out == 0 ? "not yet" : $sformatf("%0.0f cycles after the start's last bus word", (out / 1ns - start_ns) / core_period));
      if (out == 0 || (out / 1ns - start_ns) / core_period > RECHECK_LIMIT) begin
        late++;
        tb_fail($sformatf("ids_behind: ID %0d waited behind lost ID %0d after line 2.2 started ID %0d of %0d payload octets, %0s, limit %0d cycles: the rule 3 check must be made again when a line starts a fragment (Specification, 3.4)",
                          waiting.seq, skipped.seq, starting.seq, size,
                          out == 0 ? $sformatf("nothing out within %0.0f cycles", 3.0 * RECHECK_LIMIT) :
                                     $sformatf("first word %0.0f cycles after the start's last bus word", (out / 1ns - start_ns) / core_period),
                          RECHECK_LIMIT));
      end

      // a later start releases a group that is still waiting
      if (out == 0) begin
        source[2].line_choices[34] = '{64};
        rescue = source[2].next_fragment(2, 2);
        ports[2].encoder[2].forced.push_back(rescue);
        wait_fragment_end(rescue, 20000.0);
      end
      wait_ns(3000.0);
    end
    $display("ids_behind: %0d of %0d starts of 24 to 33 payload octets released late", late, $size(RECHECK_SIZES));
    set_timeout(1000);
    quiesce(40000.0);
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Residues and a second fall of port 1
  // ==========================================================================
  // Frames of 64 to 300 octets in fragments of 5 to 61, so that most
  // fragment and frame ends leave the egress packer a residue of 1 to 3
  // octets while other groups' frames end around them.
  function automatic void short_odd_fragments(int group);
    source[group].frame_min = 64;
    source[group].frame_max = 300;
    source[group].frag_min  = 5;
    source[group].frag_max  = 61;
  endfunction

  // Group 0 has both its lines on port 1, and both now send fragments of
  // 512 octets. Port 1 is reset again once a fragment on line 1 has had its
  // first chunk on the bus for LINK_SLACK and is still far from its end.
  // Its first word has then left for the top, so ABORTS of the line must
  // count the link going down (Specification, 4). Before its first chunk is
  // complete, 2.8 us into a fragment at 188.4 Mb/s and about 1 us on a line
  // with half the bus, a reset leaves ABORTS unchanged.
  task automatic fall_again();
    bit [31:0]  aborts_before;
    bit [31:0]  aborts_after;
    real        t_assert;
    real        t_release;
    real        start;
    tb_fragment open_one;
    bit         found;
    int         cut_seq;

    source[0].line_choices[16] = '{512};
    source[0].line_choices[17] = '{512};
    u_reg.read(line_addr(1, 1, LR_ABORTS), aborts_before);
    found = 1'b0;
    start = now_ns();
    while (!found && now_ns() - start < 30000.0) begin
      @(posedge dsp_tick[1]);
      open_one = ports[1].encoder[1].open_fragment();
      if (open_one != null) begin
        found = ports[1].encoder[1].octets_to_end() > 100 && open_one.t_chunk.size() > 0 &&
                $realtime - open_one.t_chunk[0] > LINK_SLACK;
      end
    end
    cut_seq = found ? int'(open_one.seq) : -1;
    if (found) begin
      $display("ids_behind: port 1 line 1 ID %0d open for %0.1f ns, first chunk on the bus %0.1f ns ago", cut_seq,
               now_ns() - open_one.t_start / 1ns, now_ns() - open_one.t_chunk[0] / 1ns);
    end
    if (!found) begin
      tb_fail("ids_behind: no long fragment open on port 1 line 1");
    end

    reset_port(1, 1000.0, t_assert, t_release);
    mark_group_window(0, t_assert, t_release + 16000.0);
    model.fix_group(0, GR_LOST, 1, 16);
    model.fix_group(0, GR_DROPPED, 0, 40);
    u_reg.read(line_addr(1, 1, LR_ABORTS), aborts_after);
    $display("ids_behind: port 1 line 1 ABORTS %0d before the reset that cut ID %0d, %0d after it", aborts_before,
             cut_seq, aborts_after);
    if (aborts_after != aborts_before + 1) begin
      tb_fail($sformatf("ids_behind: port 1 line 1 ABORTS goes from %0d to %0d at a reset that cut ID %0d on the link",
                        aborts_before, aborts_after, cut_seq));
    end
    source[0].line_choices[16] = '{512};
    source[0].line_choices[17] = '{64};
    wait_ns(15000.0);
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================
  // core_rst_n alone in mid-traffic. A register read goes out in the first
  // cycle after the pin rises. Lines keep sending and find sync again by
  // themselves; once every line is in SYNC the map is written again, and
  // every group must resume from its first arrival.
  task automatic test_core_reset();
    bit [31:0]  value;
    real        t_reset;
    real        t_sync;
    real        t_enable;
    real        first_arrival;
    int         newest[16];
    tb_fragment fragment;

    // Every end codeword carries the next start, so a line that is in SYNC
    // again meets C_k with no packet open and must skip its k octets to find
    // the S behind them.
    layout_pairs();
    make_sources(64, 1518, 64, 384);
    reset_all();
    configure();
    staggered_start(5);
    wait_ns(35000.0);

    // reset alone, then a read in the first cycle after it
    @(negedge core_clk);
    checking   = 1'b0;
    core_rst_n = 1'b0;
    t_reset    = now_ns();
    cycles(12);
    u_egress.flush();
    model.clear_observed();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking   = 1'b1;
    u_reg.extra_allowance = 2;
    u_reg.access(1'b0, REG_ID, 32'h0, value, 1'b1);
    u_reg.extra_allowance = 0;
    if (value != ID_VALUE) begin
      tb_fail($sformatf("core_reset: first read after the reset returned 0x%08h", value));
    end
    $display("core_reset: read in the first cycle after the reset answered after %0d cycles", u_reg.last_wait);
    model.epoch = t_reset * 1ns;

    // map again, wait for sync on every line, then enable the groups
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        u_reg.write(line_map_addr(group_port[g][i], group_line[g][i]), {27'h0, 1'b1, 4'(g)});
      end
    end
    wait_lines_sync(60000.0, t_sync);
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) begin
        u_reg.write(group_addr(g, GR_CFG), 32'h101);
      end
    end
    t_enable = now_ns();
    $display("core_reset: every line in SYNC %0.1f us after the reset, groups enabled", (t_sync - t_reset) / 1000.0);

    // A group takes the ID of its first arrival after the enable. Every ID
    // up to the newest one that can have arrived first is left open.
    wait_ns(40000.0);
    for (int g = 0; g < 16; g++) begin
      first_arrival = 1.0e12;
      foreach (source[g].issued[i]) begin
        fragment = source[g].issued[i];
        if (fragment.t_start / 1ns > t_sync && fragment.t_start / 1ns > t_enable - 500.0 &&
            fragment.t_start / 1ns < first_arrival) begin
          first_arrival = fragment.t_start / 1ns;
        end
      end
      newest[g] = -1;
      foreach (source[g].issued[i]) begin
        fragment = source[g].issued[i];
        if (fragment.t_start / 1ns < first_arrival + 6000.0) begin
          newest[g] = i;
        end
      end
      foreach (source[g].issued[i]) begin
        fragment = source[g].issued[i];
        if (i <= newest[g] || fragment.t_start / 1ns < t_sync) begin
          downgrade(fragment, FATE_MAYBE);
        end
      end
      model.fix_group(g, GR_LOST, 0, 16);
      model.fix_group(g, GR_DROPPED, 0, 64);
    end
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        model.expect_line(p, l, LR_CODING_ERRORS, 0, 8);
        model.expect_line(p, l, LR_SYNC_LOSSES, 0, 2);
        model.expect_line(p, l, LR_CRC_ERRORS, 0, 2);
        model.expect_line(p, l, LR_ABORTS, 0, 2);
      end
    end
    quiesce(80000.0);
    report_traffic();
    for (int g = 0; g < 16; g++) begin
      if (group_used[g] && model.good_frames_seen[g] == 0) begin
        tb_fail($sformatf("core_reset: group %0d did not resume", g));
      end
    end
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Test: port_reset
  // ==========================================================================
  // Each port reset alone in mid-traffic, one after another. The other ports
  // keep their rate and their groups lose nothing. Port 3 then has a short
  // reset for each line, which comes back alone at the bus rate.
  task automatic test_port_reset();
    real t_assert;
    real t_release;

    layout_pairs();
    make_sources(64, 1518, 64, 384);
    reset_all();
    configure();
    set_timeout(1000);
    staggered_start(5);
    wait_ns(35000.0);
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          ports[q].start_measure();
        end
      end
      reset_port(p, 1000.0, t_assert, t_release);
      wait_ns(14000.0);
      check_rates(p, $sformatf("port_reset %0d", p));
    end
    short_resets(3);
    wait_ns(10000.0);
    quiesce(80000.0);
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Release wait
  // ==========================================================================
  // Specification, 3.3: a group whose expected fragment has reached the top
  // has its first word out within 130 (15 + e) + 30 cycles with eg_ready = 1, e
  // being the times that other groups leave loss during the wait. A
  // fragment has reached the top once its line's FRAGMENTS, polled through
  // the register port, counts it. Every fragment that the encoder ended
  // with a good TC-CRC is taken to count, so the count can only be reached
  // late, and the poll's own delay makes the wait shorter too. A fragment is
  // judged only when it leaves right after its predecessor ID, so the
  // group's expected ID was its own from the later of the two times, and
  // nothing could remove it. A group is taken to leave loss at every word
  // that follows a gap in its IDs or an error word, which counts skips and
  // new synchronizations too.
  localparam int RELEASE_TURN_CYCLES = 130;
  localparam int RELEASE_PATH_CYCLES = 30;

  bit      release_watch;
  longint  wall_cycles;
  longint  ready_cycles;
  int      polled_count[4][LINES][$];
  longint  polled_ready[4][LINES][$];
  longint  polled_wall[4][LINES][$];
  int      word_frame[16][$];
  int      word_first[16][$];
  int      word_last[16][$];
  longint  word_ready[16][$];
  longint  word_wall[16][$];
  realtime word_time[16][$];
  int      word_tag[16];
  int      word_octets[16];

  bit      polling;

  // A line is read again while it has ended more fragments with a good
  // TC-CRC since the reset than it counted
  task automatic poll_fragment_counts();
    bit [31:0] value;
    int        count_history[$];
    longint    ready_history[$];
    longint    wall_history[$];
    int        last[4][LINES];
    int        ended[4][LINES];
    int        scanned[4][LINES];
    bit        pending;
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        last[p][l]    = 0;
        ended[p][l]   = 0;
        scanned[p][l] = 0;
      end
    end
    polling = 1'b1;
    while (release_watch) begin
      pending = 1'b0;
      for (int p = 0; p < 4 && release_watch; p++) begin
        for (int l = 0; l < LINES && release_watch; l++) begin
          while (scanned[p][l] < ports[p].encoder[l].ends_sent.size()) begin
            ended[p][l] += (ports[p].encoder[l].ends_sent[scanned[p][l]].t_end >= model.epoch);
            scanned[p][l]++;
          end
          if (ended[p][l] <= last[p][l]) begin
            continue;
          end
          pending = 1'b1;
          u_reg.read(line_addr(p, l, LR_FRAGMENTS), value);
          if (int'(value) > last[p][l]) begin
            last[p][l] = int'(value);
            // Through local copies: the simulator puts a push to an array
            // of queues inside two loops into one shared history
            count_history = polled_count[p][l];
            ready_history = polled_ready[p][l];
            wall_history  = polled_wall[p][l];
            count_history.push_back(int'(value));
            ready_history.push_back(ready_cycles);
            wall_history.push_back(wall_cycles);
            polled_count[p][l] = count_history;
            polled_ready[p][l] = ready_history;
            polled_wall[p][l]  = wall_history;
          end

          // The register port goes to whoever waits next, so the other
          // readers of this run are not starved.
          cycles(2);
        end
      end
      if (!pending) begin
        cycles(8);
      end
    end
    polling = 1'b0;
  endtask

  task automatic stop_fragment_polls();
    release_watch = 1'b0;
    while (polling) begin
      cycles(1);
    end
  endtask

  // First poll at which a fragment certainly counted, 0 if none
  function automatic int polled_arrival(tb_fragment fragment);
    int place;
    place = 0;
    foreach (ports[fragment.port].encoder[fragment.line].ends_sent[i]) begin
      place += (ports[fragment.port].encoder[fragment.line].ends_sent[i].t_end >= model.epoch);
      if (ports[fragment.port].encoder[fragment.line].ends_sent[i] == fragment) begin
        foreach (polled_count[fragment.port][fragment.line][k]) begin
          if (polled_count[fragment.port][fragment.line][k] >= place) begin
            return k + 1;
          end
        end
        return 0;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    int g;
    int octets;
    if (checking && release_watch) begin
      wall_cycles++;
      ready_cycles += eg_ready;
      if (eg_valid && eg_ready) begin
        g = int'(eg_group);
        if (eg_sof) begin
          word_tag[g]    = (eg_bytes == 2'd3) ? int'(eg_data[15:0]) : -1;
          word_octets[g] = 0;
        end
        octets = (eg_eof && eg_err && eg_bytes == 2'd0 && eg_data == 32'h0) ? 0 : int'(eg_bytes) + 1;
        word_frame[g].push_back(octets == 0 ? -1 : word_tag[g]);
        word_first[g].push_back(word_octets[g]);
        word_octets[g] += octets;
        word_last[g].push_back(word_octets[g]);
        word_ready[g].push_back(ready_cycles);
        word_wall[g].push_back(wall_cycles);
        word_time[g].push_back($realtime);
      end
    end
  end

  task automatic watch_releases();
    release_watch = 1'b1;
    wall_cycles   = 0;
    ready_cycles  = 0;
    for (int g = 0; g < 16; g++) begin
      word_tag[g]    = -1;
      word_octets[g] = 0;
    end
    fork
      poll_fragment_counts();
    join_none
  endtask

  // Fragment of a frame that holds a given octet
  function automatic tb_fragment fragment_at(int group, int tag, int octet);
    int offset;
    if (tag < 0 || tag >= model.frames[group].size()) begin
      return null;
    end
    offset = 0;
    foreach (model.frames[group][tag].fragments[i]) begin
      offset += model.frames[group][tag].fragments[i].payload.size();
      if (octet < offset) begin
        return model.frames[group][tag].fragments[i];
      end
    end
    return null;
  endfunction

  // Ready-cycle counts of the words that follow a gap in their group's IDs
  longint  loss_exit_ready[16][$];

  function automatic void loss_exits(int group);
    tb_fragment previous;
    tb_fragment following;
    loss_exit_ready[group].delete();
    for (int i = 1; i < word_frame[group].size(); i++) begin
      if (word_frame[group][i] < 0) begin
        continue;
      end
      if (word_frame[group][i - 1] < 0) begin
        loss_exit_ready[group].push_back(word_ready[group][i]);
        continue;
      end
      previous  = fragment_at(group, word_frame[group][i - 1], word_last[group][i - 1] - 1);
      following = fragment_at(group, word_frame[group][i], word_first[group][i]);
      if (previous == null || following == null) begin
        loss_exit_ready[group].push_back(word_ready[group][i]);
      end else if (previous != following && following.seq != previous.seq + 14'd1) begin
        loss_exit_ready[group].push_back(word_ready[group][i]);
      end
    end
  endfunction

  function automatic void check_release_waits(string label);
    tb_fragment previous;
    tb_fragment following;
    int         poll;
    longint     arrival_ready;
    longint     arrival_wall;
    longint     start;
    longint     wall;
    longint     wait_cycles;
    longint     limit;
    int         others;
    int         judged;
    int         over;
    longint     worst;
    int         worst_group;
    judged      = 0;
    over        = 0;
    worst       = 0;
    worst_group = -1;
    for (int g = 0; g < 16; g++) begin
      loss_exits(g);
    end
    for (int g = 0; g < 16; g++) begin
      for (int i = 1; i < word_frame[g].size(); i++) begin
        if (word_frame[g][i - 1] < 0 || word_frame[g][i] < 0) begin
          continue;
        end
        previous = fragment_at(g, word_frame[g][i - 1], word_last[g][i - 1] - 1);
        following  = fragment_at(g, word_frame[g][i], word_first[g][i]);
        if (previous == null || following == null || previous == following || following.seq != previous.seq + 14'd1) begin
          continue;
        end
        poll = polled_arrival(following);
        if (poll == 0 || polled_wall[following.port][following.line][poll - 1] > word_wall[g][i]) begin
          continue;
        end
        arrival_ready = polled_ready[following.port][following.line][poll - 1];
        arrival_wall  = polled_wall[following.port][following.line][poll - 1];
        start       = (arrival_ready > word_ready[g][i - 1]) ? arrival_ready : word_ready[g][i - 1];
        wall        = word_wall[g][i] - ((arrival_wall > word_wall[g][i - 1]) ? arrival_wall : word_wall[g][i - 1]);
        wait_cycles = word_ready[g][i] - start;
        others      = 0;
        for (int h = 0; h < 16; h++) begin
          foreach (loss_exit_ready[h][x]) begin
            others += (h != g && loss_exit_ready[h][x] > start && loss_exit_ready[h][x] <= word_ready[g][i]);
          end
        end
        limit       = RELEASE_TURN_CYCLES * (15 + others) + RELEASE_PATH_CYCLES;
        judged++;
        if (wait_cycles > worst) begin
          worst       = wait_cycles;
          worst_group = g;
        end
        if (wait_cycles > limit) begin
          over++;
          if (over <= 8) begin
            tb_fail($sformatf("%0s: group %0d ID %0d waited %0d cycles with eg_ready high (%0d in all) after its line counted it, until %0.1f ns, limit %0d with %0d exits from loss",
                              label, g, following.seq, wait_cycles, wall, word_time[g][i] / 1ns, limit, others));
          end
        end
      end
    end
    $display("%0s: release waits judged %0d, worst %0d cycles with eg_ready high (group %0d), %0d over the limit",
             label, judged, worst, worst_group, over);
    if (judged == 0) begin
      tb_fail($sformatf("%0s: no release wait could be judged", label));
    end
  endfunction

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================
  // Egress is slowed with random and burst patterns while two ports run,
  // which must lose nothing; then held low with every port running on
  // 512-byte fragments until the reader contexts and the expected fragments
  // hold every cell and the links stall. Port 0 then fills its line buffers:
  // lines that obey dsp_xoff lose nothing, while lines 0 and 4, or the lines
  // that +overflow_lines names, ignore it and overflow. Drops are allowed
  // only as the admission rules, the loss timer and the overflow give them,
  // never a corrupt frame or a lost cell.
  //
  // Layout: the pairs, with groups 0, 7, 8 and 10 split so that all 16 groups
  // run. Port 0 lines 0, 2 and 4 are then groups of their own (0, 8 and 13).
  localparam int SPLIT_GROUPS[4] = '{0, 7, 8, 10};

  // Line 4 sends 52-word fragments after its first of 16 words, and it falls
  // silent after an even count of them, so that its read pointer rests at 4
  // modulo 8 when the link stalls. Its buffer then overflows in the second
  // fragment, with the first one whole and unsent in front of it.
  localparam int OVERFLOW_BYTES = 208;

  // With +obeying_line, line 1 falls silent once the egress is held, so that
  // its buffer is empty when the link stalls. It then sends short fragments
  // and obeys dsp_xoff while lines 0 and 4 overflow, and must lose none of
  // them. With +obeying_line=2 the obeying line is line 2 instead, whose
  // short fragment stalls the link and which goes on sending short fragments
  // behind it.
  localparam int OBEYING_DEFAULT = 1;
  localparam int OBEYING_BYTES = 16;

  // +overflow_lines names the lines that ignore dsp_xoff, one digit each.
  // A named line other than 0 and 4 falls silent with the obeying line once
  // the egress is held and then sends 16-byte frames as line 0 does, so that
  // it fills the descriptor FIFO rather than its buffer. A named line 2 stalls
  // the link with a 16-byte fragment, as it does when it obeys.
  localparam string OVERFLOW_DEFAULT = "04";

  // Group of a mapped line, -1 if none
  function automatic int line_group(int port, int line);
    for (int g = 0; g < 16; g++) begin
      foreach (group_port[g][i]) begin
        if (group_port[g][i] == port && group_line[g][i] == line) begin
          return g;
        end
      end
    end
    return -1;
  endfunction

  function automatic int count_started(int port, int line, real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (model.fragments[f]) begin
      count += (model.fragments[f].port == port && model.fragments[f].line == line && model.fragments[f].started &&
                model.fragments[f].t_start / 1ns >= from_ns && model.fragments[f].t_start / 1ns <= to_ns);
    end
    return count;
  endfunction

  task automatic test_backpressure();
    real       t_full;
    real       t_xoff;
    real       t_open;
    real       t_egress;
    int        fewest;
    int        sent;
    int        started;
    longint    xoff_lines;
    bit [31:0] value;
    string     overflow_text;
    int        overflow_lines[$];
    int        short_lines[$];
    int        busy_lines[$];
    bit [31:0] obeying_aborts;
    bit        obeying;
    int        obeying_line;

    obeying = $test$plusargs("obeying_line");
    if (!$value$plusargs("obeying_line=%d", obeying_line)) begin
      obeying_line = OBEYING_DEFAULT;
    end
    if (obeying && !(obeying_line inside {1, 2, 3, 5})) begin
      tb_fail($sformatf("backpressure: line %0d cannot be the obeying line", obeying_line));
    end
    if (!$value$plusargs("overflow_lines=%s", overflow_text)) begin
      overflow_text = OVERFLOW_DEFAULT;
    end
    for (int i = 0; i < overflow_text.len(); i++) begin
      int l;
      l = overflow_text[i] - "0";
      if (!(l inside {[0:LINES-1]}) || (obeying && l == obeying_line) || l inside {overflow_lines}) begin
        tb_fail($sformatf("backpressure: line %0s cannot overflow beside obeying line %0d", overflow_text.substr(i, i),
                          obeying_line));
        continue;
      end
      overflow_lines.push_back(l);
      if (!(l inside {0, 4})) begin
        short_lines.push_back(l);
      end
    end
    layout_pairs();
    foreach (SPLIT_GROUPS[i]) begin
      add_line(12 + i, group_port[SPLIT_GROUPS[i]][1], group_line[SPLIT_GROUPS[i]][1]);
      void'(group_port[SPLIT_GROUPS[i]].pop_back());
      void'(group_line[SPLIT_GROUPS[i]].pop_back());
    end
    make_sources(64, 1518, 64, 384);
    source[13].line_choices[4]     = '{OVERFLOW_BYTES};
    source[13].one_fragment_frames = 1'b1;
    for (int p = 0; p < 4; p++) begin
      ports[p].xoff_lag = 16;
    end
    reset_all();
    configure();
    staggered_start(5);
    watch_free_cells(2);
    u_egress.track = 1'b1;
    // Release-wait bound of review row T13
    watch_releases();
    for (int p = 2; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        ports[p].encoder[l].hold = 1'b1;
      end
    end
    wait_ns(20000.0);

    // lossless phases with two ports' traffic
    u_egress.ready_percent = 60;
    u_egress.ready_mode    = 1;
    wait_ns(20000.0);
    u_egress.burst_on   = 3;
    u_egress.burst_off  = 2;
    u_egress.ready_mode = 2;
    wait_ns(20000.0);
    u_egress.ready_mode = 0;

    // all ports on 512-byte frames, port 0 lines 0, 2 and 4 silent
    for (int p = 2; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        ports[p].encoder[l].hold = 1'b0;
      end
    end
    for (int g = 0; g < 16; g++) begin
      source[g].one_fragment_frames = 1'b1;
      foreach (group_port[g][i]) begin
        if (group_port[g][i] != 0 || !(group_line[g][i] inside {0, 4})) begin
          source[g].line_choices[16 * group_port[g][i] + group_line[g][i]] = '{512};
        end
      end
    end
    ports[0].encoder[0].hold = 1'b1;
    ports[0].encoder[2].hold = 1'b1;
    do begin
      sent = 0;
      foreach (source[13].issued[i]) begin
        sent += (source[13].issued[i].port == 0 && source[13].issued[i].line == 4);
      end
      if (sent % 2 == 1) begin
        cycles(16);
      end
    end while (sent % 2 == 1);
    ports[0].encoder[4].hold = 1'b1;
    wait_ns(15000.0);

    // egress held until the cells run out
    t_full = now_ns();
    u_egress.ready_mode = 3;
    if (obeying) begin
      ports[0].encoder[obeying_line].hold = 1'b1;
    end
    foreach (short_lines[i]) begin
      ports[0].encoder[short_lines[i]].hold = 1'b1;
    end
    busy_lines = overflow_lines;
    busy_lines.push_back(2);
    if (obeying) begin
      busy_lines.push_back(obeying_line);
    end
    threshold_quiet(busy_lines, overflow_lines, obeying);
    xoff_lines = 0;
    for (int l = 0; l < LINES; l++) begin
      xoff_lines -= ports[0].xoff_cycles[l];
    end
    while (free_values[$] > 8 && now_ns() - t_full < 60000.0) begin
      @(posedge core_clk);
    end

    // An expected fragment on line 2 now finds no cell and no victim, so
    // port 0's link stalls behind its first word.
    threshold_settle();
    if (obeying) begin
      u_reg.read(line_addr(0, obeying_line, LR_ABORTS), obeying_aborts);
    end
    if ((obeying && obeying_line == 2) || 2 inside {short_lines}) begin
      source[line_group(0, 2)].line_choices[2] = '{OBEYING_BYTES};
    end
    ports[0].encoder[2].hold = 1'b0;
    while ((dsp_xoff[0] & 6'b101110) == '0 && now_ns() - t_full < 60000.0) begin
      @(posedge core_clk);
    end
    t_xoff = now_ns();
    if (dsp_xoff[0] == '0) begin
      tb_fail("backpressure: port 0 never raised dsp_xoff while egress was held");
    end
    $display("[%0.1f ns] backpressure: port 0 dsp_xoff 0x%0h, %0.1f us after egress stopped", t_xoff, dsp_xoff[0],
             (t_xoff - t_full) / 1000.0);
    threshold_rise();

    // The overflow lines send and ignore xoff. Line 0 sends frames of 16
    // bytes, which fill the descriptor FIFO rather than its buffer. Without
    // +obeying_line the other lines are held meanwhile.
    source[0].line_choices[0] = '{16};
    foreach (short_lines[i]) begin
      source[line_group(0, short_lines[i])].line_choices[short_lines[i]] = '{16};
    end
    if (obeying) begin
      source[line_group(0, obeying_line)].line_choices[obeying_line] = '{OBEYING_BYTES};
      if (obeying_line != 2 && (dsp_xoff[0][obeying_line] || ports[0].encoder[obeying_line].open_fragment() != null)) begin
        tb_fail($sformatf("backpressure: port 0 line %0d has no room to obey dsp_xoff", obeying_line));
      end
    end
    threshold_late_rise();
    for (int l = 0; l < LINES; l++) begin
      ports[0].encoder[l].hold = !(l inside {overflow_lines} || (obeying && l == obeying_line));
    end
    foreach (overflow_lines[i]) begin
      ports[0].xoff_ignored[overflow_lines[i]] = 1'b1;
    end
    wait_ns(10000.0);
    foreach (overflow_lines[i]) begin
      ports[0].xoff_ignored[overflow_lines[i]] = 1'b0;
    end
    source[0].line_choices[0] = '{512};
    foreach (short_lines[i]) begin
      ports[0].encoder[short_lines[i]].hold = 1'b1;
      source[line_group(0, short_lines[i])].line_choices[short_lines[i]] = '{512};
    end
    if (obeying) begin
      ports[0].encoder[obeying_line].hold = 1'b1;
      source[line_group(0, obeying_line)].line_choices[obeying_line] = '{512};
      u_reg.read(line_addr(0, obeying_line, LR_ABORTS), value);
      $display("backpressure: port 0 line %0d obeyed xoff, %0d fragments started, ABORTS %0d", obeying_line,
               count_started(0, obeying_line, t_full, now_ns()), value - obeying_aborts);
      if (value != obeying_aborts) begin
        tb_fail($sformatf("backpressure: port 0 line %0d obeyed dsp_xoff and lost %0d fragments (ABORTS %0d to %0d)",
                          obeying_line, value - obeying_aborts, obeying_aborts, value));
      end
    end

    // egress again, the other lines once the FIFO has drained
    u_egress.ready_mode    = 1;
    u_egress.ready_percent = 97;
    t_egress               = now_ns();
    wait_ns(10000.0);
    u_egress.ready_mode = 0;
    threshold_fall(t_egress, 10000.0);
    for (int l = 0; l < LINES; l++) begin
      ports[0].encoder[l].hold = 1'b0;
    end
    t_open = now_ns();
    wait_ns(10000.0);
    fewest = fewest_between(t_full, now_ns());
    for (int l = 0; l < LINES; l++) begin
      xoff_lines += ports[0].xoff_cycles[l];
    end
    $display("backpressure: fewest free cells %0d while egress was held, port 0 xoff held for %0d line-cycles",
             fewest, xoff_lines);
    if (fewest > TB_CELLS / 2) begin
      tb_fail("backpressure: the reorder buffer never filled");
    end

    // A fragment whose line waited under xoff can outlast the loss timeout.
    // Lines that obeyed xoff keep ABORTS at 0. Lines 0 and 4 alone on the bus
    // certainly overflow in the window. With more lines ignoring xoff each
    // has a smaller share of the bus and need not reach its limits, so only
    // the upper bound holds.
    for (int g = 0; g < 16; g++) begin
      mark_group_window(g, t_full, t_open);
    end
    foreach (overflow_lines[i]) begin
      started = 0;
      foreach (model.fragments[f]) begin
        started += (model.fragments[f].port == 0 && model.fragments[f].line == overflow_lines[i] &&
                    model.fragments[f].started && model.fragments[f].t_start / 1ns >= t_xoff &&
                    model.fragments[f].t_start / 1ns <= t_open);
      end
      model.expect_line(0, overflow_lines[i], LR_ABORTS, short_lines.size() == 0, started);
    end
    quiesce(80000.0, 1'b1);
    foreach (overflow_lines[i]) begin
      u_reg.read(line_addr(0, overflow_lines[i], LR_ABORTS), value);
      $display("backpressure: port 0 line %0d ignored xoff, ABORTS %0d", overflow_lines[i], value);
    end
    stop_fragment_polls();
    check_release_waits("backpressure");
    report_traffic();
    check_all_counters();
    check_free_cells();
  endtask

  // ==========================================================================
  // Step: dsp_xoff thresholds
  // ==========================================================================
  // Part of backpressure, on port 0. When the egress is held, each measured
  // line stops taking fragments from its source and ends on a multiple of
  // four written words, where bit 0 of the read pointer's Gray code is 0.
  // Once the link has stalled and their words have left, the lines send one
  // fragment each in turn, alone on the bus, and obey dsp_xoff with its lag
  // of 16 words. A line's bit must rise exactly with the bus word that leaves
  // fewer than 24 free words, after the latency of specification section
  // 2.5. A line that does not overflow later must then hold it while the
  // link stalls and see it fall once the egress runs.
  //
  // The first line sends 512 bytes and keeps its fragment open until the
  // egress runs. The others send 192 bytes, which end within the lag, so that
  // they hold no descriptor entry while the overflow lines send. Line 0 and
  // the other lines that overflow with 16-byte frames are measured in the
  // stall too, because those frames fill the descriptor FIFO rather than the
  // buffer. Line 4, whose read pointer already rests on a multiple of four,
  // is measured on the first fragment of its overflow instead, alone on the
  // bus and ignoring dsp_xoff. Line 2 stalls the link and is not measured.
  // With +obeying_line only the first quiet line is measured, to leave the
  // obeying line its descriptor entries.
  localparam int BUFFER_WORDS       = 64;
  localparam int XOFF_ON_FREE       = 24;
  localparam int XOFF_OFF_FREE      = 32;
  localparam int CHUNK_WORDS        = 16;
  localparam int THRESHOLD_BYTES    = 512;
  localparam int SHORT_BYTES        = 192;
  localparam int THRESHOLD_LINES[5] = '{5, 3, 1, 0, 4};
  localparam int OVERFLOW_LINE      = 4;

  // The bus word is sampled one DSP edge after the DSP drives it, its record
  // reaches the line buffer four edges later and the pin one more, so the
  // DSP first samples the new bit on the seventh edge.
  localparam int SAMPLE_CYCLES     = 1;
  localparam int RECORD_CYCLES     = 4;
  localparam int PIN_CYCLES        = 1;
  localparam int RISE_CYCLES       = SAMPLE_CYCLES + RECORD_CYCLES + PIN_CYCLES;

  int  threshold_lines[$];
  int  threshold_late = -1;
  int  threshold_words[LINES];
  int  threshold_held[LINES];
  bit  threshold_hold[LINES];
  bit  threshold_overflow[LINES];
  bit  threshold_measured[LINES];
  bit  threshold_watching[LINES];
  real threshold_fall_ns[LINES];

  // Words a line has written since the run's reset: every fragment placed
  // in its stream, each packed from its first payload octet
  function automatic int words_written(int line);
    tb_fragment open;
    int         words;
    open  = ports[0].encoder[line].open_fragment();
    words = 0;
    foreach (model.fragments[f]) begin
      if (model.fragments[f].port == 0 && model.fragments[f].line == line &&
          (model.fragments[f].started || model.fragments[f] == open)) begin
        words += (model.fragments[f].payload.size() + 3) / 4;
      end
    end
    return words;
  endfunction

  function automatic int good_ends(int line);
    int count;
    count = 0;
    foreach (model.fragments[f]) begin
      count += (model.fragments[f].port == 0 && model.fragments[f].line == line && model.fragments[f].ended &&
                !model.fragments[f].bad_crc);
    end
    return count;
  endfunction

  // At the egress hold: the lines to measure
  task automatic threshold_quiet(int busy_lines[$], int overflow_lines[$], bit first_only);
    int line;
    threshold_lines.delete();
    threshold_late = -1;
    foreach (THRESHOLD_LINES[i]) begin
      line                     = THRESHOLD_LINES[i];
      threshold_overflow[line] = line inside {overflow_lines};
      threshold_measured[line] = 1'b0;
      threshold_watching[line] = 1'b0;
      if (first_only ? (line inside {busy_lines} || threshold_lines.size() > 0)
                     : (line inside {busy_lines} && !threshold_overflow[line])) begin
        continue;
      end
      if (threshold_overflow[line] && line == OVERFLOW_LINE) begin
        threshold_late = line;
        $display("[%0.1f ns] threshold: port 0 line %0d is measured as it overflows, after %0d words", now_ns(), line,
                 words_written(line));
      end else begin
        threshold_lines.push_back(line);
        threshold_pad(line);
      end
    end
    if (threshold_lines.size() == 0 && threshold_late < 0) begin
      $display("threshold: every line of port 0 has a role in this run, the threshold step is left out");
    end
  endtask

  // The line takes no more fragments from its source and ends on a multiple
  // of four words
  task automatic threshold_pad(int line);
    int         group;
    int         words;
    int         size;
    int         saved[$];
    bit         had_choices;
    tb_fragment last;

    group                         = line_group(0, line);
    threshold_hold[line]          = ports[0].encoder[line].hold;
    ports[0].encoder[line].hold   = 1'b0;
    ports[0].encoder[line].source = null;
    had_choices                   = source[group].line_choices.exists(line);
    if (had_choices) begin
      saved = source[group].line_choices[line];
    end

    // A frame already being cut can give a shorter piece, so the words are
    // counted again after each one.
    words = words_written(line);
    for (int round = 0; round < 4 && words % 4 != 0; round++) begin
      size = 64 + 4 * ((4 - words % 4) % 4);
      source[group].line_choices[line] = '{size};
      last = source[group].next_fragment(0, line);
      if (last == null) begin
        break;
      end
      ports[0].encoder[line].forced.push_back(last);
      words += (last.payload.size() + 3) / 4;
    end
    if (had_choices) begin
      source[group].line_choices[line] = saved;
    end else begin
      source[group].line_choices.delete(line);
    end
    $display("[%0.1f ns] threshold: port 0 line %0d goes quiet after %0d words", now_ns(), line, words);
  endtask

  // Before the link stalls: every word of the lines must have left
  task automatic threshold_settle();
    int  kept[$];
    bit  empty;
    real start;
    start = now_ns();
    foreach (threshold_lines[i]) begin
      threshold_empty(threshold_lines[i], start, empty);
      if (empty) begin
        kept.push_back(threshold_lines[i]);
      end else begin
        ports[0].encoder[threshold_lines[i]].source = source[line_group(0, threshold_lines[i])];
        ports[0].encoder[threshold_lines[i]].hold   = threshold_hold[threshold_lines[i]];
      end
    end
    threshold_lines = kept;
    if (threshold_late >= 0) begin
      threshold_empty(threshold_late, start, empty);
      if (!empty) begin
        threshold_late = -1;
      end
    end
  endtask

  task automatic threshold_empty(int line, real start, output bit empty);
    line_encoder encoder;
    bit [31:0]   fragments;
    bit [31:0]   aborts;
    int          expected;
    encoder = ports[0].encoder[line];
    while ((encoder.open || encoder.end_pending() || encoder.forced.size() > 0) && now_ns() - start < 40000.0) begin
      cycles(16);
    end
    expected = good_ends(line);
    do begin
      cycles(32);
      u_reg.read(line_addr(0, line, LR_FRAGMENTS), fragments);
    end while (fragments != expected && now_ns() - start < 40000.0);
    u_reg.read(line_addr(0, line, LR_ABORTS), aborts);
    threshold_words[line] = words_written(line);
    empty = !encoder.open && fragments == expected && aborts == 0 && threshold_words[line] % 4 == 0;
    if (!empty) begin
      tb_fail($sformatf("threshold: port 0 line %0d is not empty before the stall: FRAGMENTS %0d of %0d, ABORTS %0d, %0d words written",
                        line, fragments, expected, aborts, threshold_words[line]));
    end
  endtask

  // Octet of packet octet j (from 1), counted from the sync octet of the
  // codeword in which the packet starts at position 1
  function automatic int packet_octet(int j);
    return (j <= 63) ? 1 + j : 65 * (1 + (j - 64) / 64) + 1 + (j - 64) % 64;
  endfunction

  // With the link stalled: the lines one after another
  task automatic threshold_rise();
    int line;
    foreach (threshold_lines[i]) begin
      line = threshold_lines[i];
      threshold_measure(line, (i == 0 && !threshold_overflow[line]) ? THRESHOLD_BYTES : SHORT_BYTES, 1'b0);
      if (threshold_overflow[line]) begin
        ports[0].encoder[line].source = source[line_group(0, line)];
        ports[0].encoder[line].hold   = threshold_hold[line];
      end
    end
  endtask

  // At the start of the overflow: line 4 on its first fragment
  task automatic threshold_late_rise();
    int line;
    if (threshold_late < 0) begin
      return;
    end
    line                          = threshold_late;
    threshold_hold[line]          = ports[0].encoder[line].hold;
    ports[0].encoder[line].hold   = 1'b0;
    ports[0].encoder[line].source = null;
    ports[0].xoff_ignored[line]   = 1'b1;
    threshold_measure(line, OVERFLOW_BYTES, 1'b1);
    ports[0].encoder[line].source = source[line_group(0, line)];
    ports[0].encoder[line].hold   = threshold_hold[line];
  endtask

  // One line alone on the bus, counted word by word. The line engine keeps
  // back the octets that may be a packet's TC-CRC, so a payload word that
  // ends on the second octet of its bus word was seen to take one cycle more
  // than the four of the specification. The fragment is therefore started on
  // a codeword whose parity puts the last octet of payload word 41 first in
  // its bus word. A line that ignores dsp_xoff is followed until 16 edges
  // after the rise.
  task automatic threshold_measure(int line, int bytes, bit ignoring);
    line_encoder encoder;
    tb_fragment  fragment;
    bit          active[LINES];
    int          group;
    int          target;
    int          saved[$];
    bit          had_choices;
    longint      base;
    longint      next_codeword;
    longint      words;
    int          cycle;
    int          position[2];
    int          packet_octets;
    int          complete;
    int          complete_word;
    int          complete_cycle;
    int          rise_word;
    int          rise_cycle;
    int          quiet_cycles;
    bit          started;
    bit          trailing;
    bit          gap;
    bit [31:0]   fragments;

    encoder = ports[0].encoder[line];
    group   = line_group(0, line);
    target  = BUFFER_WORDS - XOFF_ON_FREE + 1;
    u_reg.read(line_addr(0, line, LR_FRAGMENTS), fragments);
    if (fragments != good_ends(line) || words_written(line) != threshold_words[line]) begin
      tb_fail($sformatf("threshold: port 0 line %0d changed before its fragment (FRAGMENTS %0d of %0d)", line, fragments,
                        good_ends(line)));
      return;
    end
    had_choices = source[group].line_choices.exists(line);
    if (had_choices) begin
      saved = source[group].line_choices[line];
    end
    source[group].line_choices[line] = '{bytes};
    fragment = source[group].next_fragment(0, line);
    if (had_choices) begin
      source[group].line_choices[line] = saved;
    end else begin
      source[group].line_choices.delete(line);
    end
    if (fragment.payload.size() != bytes) begin
      tb_fail($sformatf("threshold: the fragment of port 0 line %0d has %0d bytes, expected %0d", line,
                        fragment.payload.size(), bytes));
    end

    // line alone on the bus, fragment into the codeword of the right parity
    for (int l = 0; l < LINES; l++) begin
      active[l]          = ports[0].active[l];
      ports[0].active[l] = (l == line);
    end
    do begin
      @(negedge dsp_tick[0]);
      if (dsp_xoff[0][line]) begin
        tb_fail($sformatf("threshold: port 0 line %0d has dsp_xoff high with its buffer empty", line));
      end
      next_codeword = encoder.octets_sent + 65 - encoder.position;
    end while ((next_codeword + packet_octet(2 + 4 * target)) % 2 != 0);
    encoder.forced.push_back(fragment);

    // Octets of the packet are those after its start code, less the sync
    // octet at the head of every codeword. The header takes two of them.
    base           = ports[0].line_words[line];
    words          = 0;
    cycle          = 0;
    packet_octets  = 0;
    complete       = 0;
    complete_word  = 0;
    complete_cycle = 0;
    rise_word      = 0;
    rise_cycle     = 0;
    quiet_cycles   = 0;
    started        = 1'b0;
    trailing       = 1'b0;
    gap            = 1'b0;
    while (cycle < 4000 && quiet_cycles < 64 && !(ignoring && rise_word != 0 && cycle >= rise_cycle + 16)) begin
      @(negedge dsp_tick[0]);
      if (ports[0].line_words[line] != base) begin
        base        = ports[0].line_words[line];
        position[1] = encoder.position - 1;
        position[0] = (position[1] == 0) ? 64 : position[1] - 1;
        for (int i = 0; i < 2; i++) begin
          if (started && position[i] != 0) begin
            packet_octets++;
            complete = (packet_octets > 2) ? (packet_octets - 2) / 4 : 0;
            if (complete > (bytes + 3) / 4) begin
              complete = (bytes + 3) / 4;
            end
            if (complete == target && complete_word == 0) begin
              complete_word  = int'(words) + 1;
              complete_cycle = cycle + 1;
              trailing       = (i == 1);
            end
          end else if (!started && !(i == 0 && position[1] == 0) &&
                       encoder.mark_kind[position[i]] == line_encoder::MARK_START &&
                       encoder.mark_fragment[position[i]] == fragment) begin
            started = 1'b1;
          end
        end
        if (started) begin
          words++;
          cycle++;
          quiet_cycles = 0;
        end
      end else if (started) begin
        cycle++;
        quiet_cycles++;
        gap |= (rise_word == 0);
      end
      if (rise_word == 0 && dsp_xoff[0][line]) begin
        rise_word  = int'(words);
        rise_cycle = cycle;
      end else if (rise_word != 0 && !dsp_xoff[0][line]) begin
        tb_fail($sformatf("threshold: port 0 line %0d dsp_xoff fell with the link stalled and %0d words free", line,
                          BUFFER_WORDS - complete));
        break;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      ports[0].active[l] = active[l];
    end

    // figures and verdict
    $display("threshold: port 0 line %0d empty after %0d words, payload word %0d (%0d words free) complete with bus word %0d of the fragment",
             line, threshold_words[line], target, BUFFER_WORDS - target, complete_word);
    $display("threshold: port 0 line %0d dsp_xoff rose after bus word %0d, expected after word %0d (%0d DSP edges later)",
             line, rise_word, complete_word + RISE_CYCLES, RISE_CYCLES);
    if (gap || trailing || complete_word == 0) begin
      tb_fail($sformatf("threshold: port 0 line %0d was not counted as planned (gap %0d, word ends on its second octet %0d)",
                        line, gap, trailing));
    end
    if (rise_word == 0 || rise_cycle != complete_cycle + RISE_CYCLES) begin
      tb_fail($sformatf("threshold: port 0 line %0d dsp_xoff rose after bus word %0d, expected after word %0d",
                        line, rise_word, complete_word + RISE_CYCLES));
    end
    threshold_held[line] = complete;
    if (ignoring) begin
      $display("threshold: port 0 line %0d goes on ignoring dsp_xoff after bus word %0d with %0d payload words sent",
               line, words, complete);
    end else begin
      $display("threshold: port 0 line %0d stopped after bus word %0d with %0d payload words sent, dsp_xoff held",
               line, words, complete);
    end
    if (!threshold_overflow[line]) begin
      threshold_measured[line] = 1'b1;
      threshold_fall_ns[line]  = 0.0;
      threshold_watching[line] = 1'b1;
    end
  endtask

  // Once the egress runs, the drain takes the whole chunks of each line, at
  // least two of them, which leaves 32 or more free words
  task automatic threshold_fall(real egress_ns, real limit_ns);
    bit [31:0] aborts;
    int        line;
    foreach (threshold_lines[i]) begin
      line                     = threshold_lines[i];
      threshold_watching[line] = 1'b0;
      if (threshold_overflow[line]) begin
        continue;
      end
      ports[0].encoder[line].source = source[line_group(0, line)];
      if (!threshold_measured[line]) begin
        continue;
      end
      if (BUFFER_WORDS - threshold_held[line] + 2 * CHUNK_WORDS < XOFF_OFF_FREE) begin
        tb_fail($sformatf("threshold: port 0 line %0d holds %0d words, too many for two chunks to clear dsp_xoff",
                          line, threshold_held[line]));
      end
      if (threshold_fall_ns[line] == 0.0 || threshold_fall_ns[line] > egress_ns + limit_ns) begin
        tb_fail($sformatf("threshold: port 0 line %0d dsp_xoff did not fall within %0.1f us of the egress running",
                          line, limit_ns / 1000.0));
      end else if (threshold_fall_ns[line] < egress_ns) begin
        tb_fail($sformatf("threshold: port 0 line %0d dsp_xoff fell %0.1f ns before the egress ran, with %0d words free",
                          line, egress_ns - threshold_fall_ns[line], BUFFER_WORDS - threshold_held[line]));
      end else begin
        $display("threshold: port 0 line %0d dsp_xoff fell %0.2f us after the egress ran, at least %0d words free once two chunks left",
                 line, (threshold_fall_ns[line] - egress_ns) / 1000.0,
                 BUFFER_WORDS - threshold_held[line] + 2 * CHUNK_WORDS);
      end
      u_reg.read(line_addr(0, line, LR_ABORTS), aborts);
      if (aborts != 0) begin
        tb_fail($sformatf("threshold: port 0 line %0d obeyed dsp_xoff and counts %0d ABORTS", line, aborts));
      end
    end
  endtask

  always @(negedge dsp_tick[0]) begin
    for (int l = 0; l < LINES; l++) begin
      if (threshold_watching[l] && threshold_fall_ns[l] == 0.0 && !dsp_xoff[0][l]) begin
        threshold_fall_ns[l] = now_ns();
      end
    end
  end

  // ==========================================================================
  // Paced releases with eg_ready at random
  // ==========================================================================
  // Two one-line groups on ports 0 and 1 with eg_ready 1 in 70% of cycles.
  // The egress may hold the packer in any cycle (Ports and Registers, 3.4),
  // so every frame must leave intact and no design assertion may fire.
  task automatic paced_at_random_ready();
    restart_engine();
    clear_layout();
    add_line(0, 0, 0);
    add_line(1, 1, 0);
    make_sources(64, 1518, 16, 200);
    configure();
    staggered_start(5);
    u_egress.ready_percent = 70;
    u_egress.ready_mode    = 1;
    wait_ns(80000.0);
    u_egress.ready_mode = 0;
    quiesce(40000.0);
    $display("[%0.1f ns] random ready: %0d and %0d frames of groups 0 and 1 out with eg_ready at 70%%", now_ns(),
             model.frames_seen[0], model.frames_seen[1]);
    if (model.frames_seen[0] < 10 || model.frames_seen[1] < 10) begin
      tb_fail("random ready: fewer than 10 frames of a group left egress");
    end
    check_free_cells(" (random ready step)");
  endtask

  // ==========================================================================
  // Test: races
  // ==========================================================================
  // A line stops on the bus just before the word that ends its open packet
  // and is let go on a chosen DSP edge when its turn comes.
  task automatic wait_stalled(int port, int line);
    do begin
      @(negedge dsp_tick[port]);
    end while (ports[port].encoder[line].octets_to_end() < 1 || ports[port].encoder[line].octets_to_end() > 2);
  endtask

  task automatic release_at(int port, int line, real at_ns);
    if (at_ns > now_ns()) begin
      wait_ns(at_ns - now_ns());
    end
    do begin
      @(negedge dsp_tick[port]);
    end while (ports[port].next_line != line && ports[port].active[ports[port].next_line]);
    ports[port].stop_before_end[line] = 1'b0;
  endtask

  function automatic bit stalled(int port, int line);
    return ports[port].encoder[line].octets_to_end() >= 1 && ports[port].encoder[line].octets_to_end() <= 2;
  endfunction

  // R4: the expected fragment's last word reaches the top around the cycle
  // in which the loss timer, started by the commit of the next ID, expires.
  // Offsets count from the expiry decision, EXPIRY_LEAD cycles early.
  task automatic race_expiry(int timeout, int offset);
    tb_fragment first;
    tb_fragment second;
    real        end_second;
    first  = source[0].next_fragment(3, 1);
    second = source[0].next_fragment(3, 0);
    ports[3].stop_before_end[1] = 1'b1;
    ports[3].encoder[1].forced.push_back(first);
    ports[3].encoder[0].forced.push_back(second);
    wait_stalled(3, 1);

    while (!(second.ended)) begin
      @(posedge core_clk);
    end
    end_second = second.t_end / 1ns;
    release_at(3, 1, end_second + (timeout - EXPIRY_LEAD + offset) * core_period - DSP_PERIOD_NS);
    while (!(first.ended)) begin
      @(posedge core_clk);
    end
    $display("races: expiry race at offset %0d: ID %0d ended %0.1f cycles after ID %0d, less the timeout and the lead",
             offset, first.seq, (first.t_end / 1ns - end_second) / core_period - timeout + EXPIRY_LEAD, second.seq);
    if (offset <= -12) begin
      first.fate = FATE_GOOD;
    end else if (offset >= 12) begin
      first.fate = FATE_LOST;
    end else begin
      first.fate = FATE_MAYBE;
    end
    cycles(timeout + 200);
  endtask

  // One ID on two ports: the same fragment ends on port 2 and on port 3
  // about offset cycles apart.
  task automatic race_duplicate(int offset);
    tb_fragment original;
    tb_fragment copy;
    original = source[1].next_fragment(2, 0);
    copy     = source[1].duplicate(original, 3, 2);
    ports[2].stop_before_end[0] = 1'b1;
    ports[3].stop_before_end[2] = 1'b1;
    ports[2].encoder[0].forced.push_back(original);
    ports[3].encoder[2].forced.push_back(copy);
    forks_left[6] = 2;
    fork
      begin
        wait_stalled(2, 0);
        forks_left[6]--;
      end
      begin
        wait_stalled(3, 2);
        forks_left[6]--;
      end
    join_none
    wait (forks_left[6] == 0);

    // port 3's other lines pause, so that line 2 goes on the edge chosen
    ports[3].active[0] = 1'b0;
    ports[3].active[1] = 1'b0;
    forks_left[7] = 2;
    fork
      begin
        release_at(2, 0, now_ns() + 200.0);
        forks_left[7]--;
      end
      begin
        release_at(3, 2, now_ns() + 200.0 + offset * core_period);
        forks_left[7]--;
      end
    join_none
    wait (forks_left[7] == 0);
    while (!(original.ended && copy.ended)) begin
      @(posedge core_clk);
    end
    $display("races: ID %0d ended on port 3 %0.1f cycles after port 2", original.seq,
             (copy.t_end - original.t_end) / 1ns / core_period);
    ports[3].active[0] = 1'b1;
    ports[3].active[1] = 1'b1;
    cycles(200);
  endtask

  // R5: a port reset that meets a fragment's last word at the top
  task automatic race_port_reset(int offset);
    tb_fragment fragment;
    real        t_assert;
    real        t_release;
    fragment = source[2].next_fragment(1, 0);
    ports[1].encoder[0].forced.push_back(fragment);
    while (!(fragment.ended)) begin
      @(posedge core_clk);
    end
    wait_ns(offset * core_period);
    @(negedge core_clk);
    dsp_rst_n[1] = 1'b0;
    t_assert = now_ns();
    cycles(20);
    @(negedge core_clk);
    dsp_rst_n[1] = 1'b1;
    ports[1].restart_lines(5);
    t_release = now_ns();
    mark_outage(1, t_assert, t_release);
    if (offset > 40) begin
      fragment.fate      = FATE_GOOD;
      fragment.line_fate = FATE_GOOD;
    end else begin
      fragment.fate      = FATE_MAYBE;
      fragment.line_fate = FATE_MAYBE;
    end
    wait_ns(4000.0);
  endtask

  // An eviction and an expiry in one cycle. Egress is held and the filler
  // groups 8 to 15 fill the buffer, then group 2 takes cells until
  // FREE_CELLS, which counts the four ports' spare cells, is one above them.
  // CELL_RESERVE stays at its least value, one cell a port, so group 0's ID
  // n+1 still finds room and takes the pool's last cell while n is held
  // before its end on port 3 line 1. n+1 is then the newest fragment that is
  // not expected. Group 1's expected fragment on port 3 line 2 takes port
  // 3's spare, and the next one of group 1 needs a cell around the expiry
  // that makes n+1 expected. Whenever GROUP_STATE shows n+1 expected or
  // released after the expiry, n+1 must leave on egress.
  localparam int SPARE_CELLS      = 4;
  localparam int FILL_RESERVE     = 12;
  localparam int FILL_SWITCH      = 48;
  localparam int FILL_HOLD        = 20;
  localparam int TOP_UP_LIMIT     = 16;
  localparam int EVICTION_TIMEOUT = 400;
  localparam int EVICTION_FROM    = -1;
  localparam int EVICTION_COUNT   = 2;

  int eviction_kept;
  int eviction_evicted;

  // Port 0's lines and the lines of groups 14 and 15 on the other ports
  function automatic bit is_filler(int port, int line);
    return port == 0 || (port < 3 && line > 0) || (port == 3 && line > 2);
  endfunction

  function automatic void set_fillers(bit hold, int first_port = 0);
    for (int p = first_port; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (is_filler(p, l)) begin
          ports[p].encoder[l].hold = hold;
        end
      end
    end
  endfunction

  // Held fillers of ports 1 to 3 send idle codewords only, which take five
  // sixths of the bus from the race lines and set the length of every race
  // step. They leave the bus during the directed races.
  function automatic void filler_bus(bit on);
    for (int p = 1; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (is_filler(p, l)) begin
          ports[p].active[l] = on;
        end
      end
    end
  endfunction

  // A filler line with an open packet, or one above a cell if big_only
  function automatic bit fillers_open(bit big_only = 1'b0);
    tb_fragment fragment;
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        fragment = ports[p].encoder[l].open_fragment();
        if (is_filler(p, l) && fragment != null && (!big_only || fragment.payload.size() > 64)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A filler line whose last octets are still to be sent
  function automatic bit fillers_busy();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (is_filler(p, l) && (ports[p].encoder[l].open || ports[p].encoder[l].end_pending() ||
                                ports[p].encoder[l].forced.size() > 0)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Fillers send one-fragment frames of one size
  function automatic void size_fillers(int first_port, int last_port, int size);
    for (int g = 8; g < 16; g++) begin
      source[g].one_fragment_frames = 1'b1;
      foreach (group_port[g][i]) begin
        if (group_port[g][i] >= first_port && group_port[g][i] <= last_port) begin
          source[g].line_choices[16 * group_port[g][i] + group_line[g][i]] = '{size};
        end
      end
    end
  endfunction

  // A bounded wait, so that a stalled port ends the race with a report
  task automatic wait_end(tb_fragment fragment, real limit_ns, string step, inout bit stuck);
    real       start;
    bit [31:0] value;
    start = now_ns();
    while (!stuck && !fragment.ended && now_ns() - start < limit_ns) begin
      cycles(8);
    end
    if (!stuck && !fragment.ended) begin
      stuck = 1'b1;
      u_reg.read(REG_FREE_CELLS, value);
      tb_fail($sformatf("races: eviction stuck at %0s: group %0d ID %0d on port %0d line %0d did not end within %0.0f ns, FREE_CELLS %0d, dsp_xoff %02h %02h %02h %02h",
                        step, fragment.group, fragment.seq, fragment.port, fragment.line, limit_ns, value[8:0],
                        dsp_xoff[0], dsp_xoff[1], dsp_xoff[2], dsp_xoff[3]));
    end
  endtask

  // A packet that fills its codeword to the last octet ends at the top only
  // with the next codeword's control octet, one word later on its line. The
  // time returned is the bus edge of that word.
  task automatic wait_delimited(tb_fragment fragment, real limit_ns, string step, inout bit stuck, output real seen_ns);
    line_encoder encoder;
    int          port;
    longint      sent;
    real         start;
    seen_ns = 0.0;
    port    = fragment.port;
    encoder = ports[port].encoder[fragment.line];
    start   = now_ns();
    while (!stuck && !fragment.ended && now_ns() - start < limit_ns) begin
      @(negedge dsp_tick[port]);
    end
    sent = encoder.octets_sent;
    while (!stuck && fragment.ended && encoder.octets_sent < sent + 2 && now_ns() - start < limit_ns) begin
      @(negedge dsp_tick[port]);
    end
    if (!stuck && encoder.octets_sent < sent + 2) begin
      stuck = 1'b1;
      tb_fail($sformatf("races: eviction stuck at %0s: group %0d ID %0d on port %0d line %0d was not seen to end within %0.0f ns, dsp_xoff %02h",
                        step, fragment.group, fragment.seq, port, fragment.line, limit_ns, dsp_xoff[port]));
    end
    if (!stuck) begin
      seen_ns = ports[port].last_edge / 1ns;
    end
  endtask

  function automatic bit group_on_next(int group, bit [31:0] state);
    return state[16] && state[13:0] == source[group].next_seq;
  endfunction

  // A group whose expected ID is not the next of its source gets one more
  // fragment. An ID that an earlier round evicted never arrives, and the
  // loss timer that this fragment starts skips it.
  task automatic align_group(int group, int port, int line, inout bit stuck);
    bit [31:0]   state;
    real         start;
    tb_fragment  extra;
    line_encoder encoder;
    u_reg.read(group_addr(group, GR_STATE), state);
    if (stuck || group_on_next(group, state)) begin
      return;
    end
    extra   = source[group].next_fragment(port, line);
    encoder = ports[port].encoder[line];
    encoder.forced.push_back(extra);
    wait_end(extra, 10000.0, $sformatf("the alignment of group %0d", group), stuck);
    start = now_ns();
    do begin
      cycles(32);
      u_reg.read(group_addr(group, GR_STATE), state);
    end while (!group_on_next(group, state) && now_ns() - start < 20000.0);
  endtask

  // Nothing on its way from the fillers, and FREE_CELLS steady
  task automatic settle_fillers(output int free_cells);
    bit [31:0] value;
    bit [31:0] previous;
    real       start;
    start = now_ns();
    while (fillers_busy() && now_ns() - start < 20000.0) begin
      cycles(32);
    end
    u_reg.read(REG_FREE_CELLS, value);
    do begin
      previous = value;
      cycles(200);
      u_reg.read(REG_FREE_CELLS, value);
    end while (value != previous && now_ns() - start < 40000.0);
    free_cells = int'(value[8:0]);
  endtask

  // Fragments of six cells take the buffer down to FILL_SWITCH, and one-cell
  // fragments on port 0 then towards FILL_HOLD while the big ones end.
  // Expected chunks pass the reserve, and a group whose window is full drops
  // its arrivals, so the fill stops somewhere above the spares and settles.
  // Group 2's fragments on port 1 line 0 then take the rest, up to 8 cells
  // at a time, and every chunk takes exactly one cell: an expected one
  // always, another because the free count before it is still above
  // CELL_RESERVE. The top-up stays within group 2's window of 16.
  task automatic fill_buffer(output int free_cells, inout bit stuck);
    bit [31:0]  value;
    real        start;
    int         cells;
    tb_fragment top_up;

    // big fragments
    u_reg.write(REG_CELL_RESERVE, 32'(FILL_RESERVE));
    size_fillers(0, 3, 384);
    set_fillers(1'b0);
    start = now_ns();
    do begin
      cycles(32);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) > FILL_SWITCH && now_ns() - start < 60000.0);

    // one-cell fragments on port 0 while the big ones end
    size_fillers(0, 0, 64);
    set_fillers(1'b1, 1);
    start = now_ns();
    while (fillers_open(1'b1) && now_ns() - start < 30000.0) begin
      cycles(32);
    end
    start = now_ns();
    do begin
      cycles(32);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) > FILL_HOLD && now_ns() - start < 10000.0);
    set_fillers(1'b1);
    settle_fillers(free_cells);

    // group 2 down to one cell above the spares
    u_reg.write(REG_CELL_RESERVE, 32'(SPARE_CELLS));
    for (int l = 1; l < LINES; l++) begin
      ports[1].active[l] = 1'b0;
    end
    for (int round = 0; round < TOP_UP_LIMIT && !stuck && free_cells > SPARE_CELLS + 1; round++) begin
      cells = free_cells - SPARE_CELLS - 1;
      if (cells > bond_pkg::MAX_FRAG_BYTES / 64) begin
        cells = bond_pkg::MAX_FRAG_BYTES / 64;
      end
      source[2].line_choices[16 * 1 + 0] = '{64 * cells};
      top_up = source[2].next_fragment(1, 0);
      ports[1].encoder[0].forced.push_back(top_up);
      wait_end(top_up, 10000.0, "the top-up", stuck);
      cycles(100);
      u_reg.read(REG_FREE_CELLS, value);
      free_cells = int'(value[8:0]);
    end
    source[2].line_choices.delete(16 * 1 + 0);
    for (int l = 1; l < LINES; l++) begin
      ports[1].active[l] = 1'b1;
    end
  endtask

  task automatic race_eviction(int timeout, int offset);
    tb_fragment first;
    tb_fragment second;
    tb_fragment last_cell;
    tb_fragment trigger;
    bit [31:0]  value;
    bit [31:0]  state;
    int         free_start;
    int         free_before;
    bit [13:0]  distance;
    real        start;
    real        fill_start;
    real        trigger_ns;
    real        second_seen;
    real        trigger_seen;
    bit         kept;
    bit         stuck;

    // groups 0 to 2 on the next IDs of their sources
    stuck = 1'b0;
    align_group(0, 3, 0, stuck);
    align_group(1, 2, 0, stuck);
    align_group(2, 1, 0, stuck);

    // held egress, a full buffer
    u_egress.ready_mode = 3;
    u_reg.write(REG_GROUP_CAP, 32'h1FF);
    fill_start = now_ns();
    start      = now_ns();
    fill_buffer(free_start, stuck);
    $display("races: eviction at offset %0d: the fill took %0.1f us and left %0d free cells", offset,
             (now_ns() - start) / 1000.0, free_start);
    if (free_start != SPARE_CELLS + 1) begin
      tb_fail($sformatf("races: eviction at offset %0d starts with %0d free cells instead of %0d, one above the spares",
                        offset, free_start, SPARE_CELLS + 1));
    end

    // n, n+1, group 1's last cell and the trigger held before their ends
    first     = source[0].next_fragment(3, 1);
    second    = source[0].next_fragment(3, 0);
    last_cell = source[1].next_fragment(3, 2);
    trigger   = source[1].next_fragment(3, 2);
    u_reg.read(group_addr(0, GR_STATE), state);
    if (!state[16] || state[13:0] != first.seq) begin
      tb_fail($sformatf("races: eviction at offset %0d: group 0 expects ID %0d (synchronized %0b) instead of n = %0d",
                        offset, state[13:0], state[16], first.seq));
    end
    u_reg.read(group_addr(1, GR_STATE), state);
    if (state[16] && state[13:0] != last_cell.seq) begin
      tb_fail($sformatf("races: eviction at offset %0d: group 1 expects ID %0d instead of %0d", offset,
                        state[13:0], last_cell.seq));
    end
    for (int l = 0; l < 3; l++) begin
      ports[3].stop_before_end[l] = 1'b1;
    end
    ports[3].encoder[1].forced.push_back(first);
    ports[3].encoder[0].forced.push_back(second);
    ports[3].encoder[2].forced.push_back(last_cell);
    ports[3].encoder[2].forced.push_back(trigger);
    start = now_ns();
    while (!stuck && !(stalled(3, 0) && stalled(3, 1) && stalled(3, 2)) && now_ns() - start < 10000.0) begin
      @(negedge dsp_tick[3]);
    end
    if (!stuck && !(stalled(3, 0) && stalled(3, 1) && stalled(3, 2))) begin
      stuck = 1'b1;
      tb_fail($sformatf("races: eviction stuck: port 3 lines 0 to 2 did not reach their ends, dsp_xoff %02h", dsp_xoff[3]));
    end

    // n+1 into the pool's last cell
    if (!stuck) begin
      release_at(3, 0, now_ns());
    end
    wait_delimited(second, 10000.0, "n+1", stuck, second_seen);

    // port 3's other lines pause, so that line 2 goes on the edge chosen
    for (int l = 0; l < LINES; l++) begin
      ports[3].active[l] = (l == 2);
    end

    // group 1's last cell into port 3's spare, the trigger held again
    if (!stuck) begin
      release_at(3, 2, now_ns());
      start = now_ns();
      while (!last_cell.ended && now_ns() - start < 10000.0) begin
        @(negedge dsp_tick[3]);
      end
      ports[3].stop_before_end[2] = 1'b1;
    end
    wait_end(last_cell, 10000.0, "group 1's last cell", stuck);
    start = now_ns();
    while (!stuck && !stalled(3, 2) && now_ns() - start < 10000.0) begin
      @(negedge dsp_tick[3]);
    end
    if (!stuck && !stalled(3, 2)) begin
      stuck = 1'b1;
      tb_fail($sformatf("races: eviction stuck: the trigger on port 3 line 2 did not reach its end, dsp_xoff %02h", dsp_xoff[3]));
    end
    cycles(60);
    u_reg.read(REG_FREE_CELLS, value);
    free_before = int'(value[8:0]);

    // The trigger's last octet goes on the first tick after its release and
    // its end is seen one word later, so the release comes 1.5 DSP periods
    // early, and a quarter more so that it never lands on the tick itself.
    // Ticks come every two core cycles, and the timeout's parity gives the
    // other cycle.
    trigger_ns = second_seen + (timeout - EXPIRY_LEAD + offset) * core_period - 1.75 * DSP_PERIOD_NS;
    if (!stuck && now_ns() > trigger_ns) begin
      tb_fail($sformatf("races: eviction at offset %0d: the trigger was due at %0.1f ns, before its set-up ended", offset,
                        trigger_ns));
    end
    if (!stuck) begin
      release_at(3, 2, trigger_ns);
    end
    wait_delimited(trigger, 10000.0, "the trigger", stuck, trigger_seen);
    cycles(40);
    u_reg.read(group_addr(0, GR_STATE), state);
    u_reg.read(REG_FREE_CELLS, value);
    distance = state[13:0] - 14'(second.seq);
    kept     = state[16] && distance <= 14'd1;

    // +eviction_self_test treats every offset as kept, so that an offset
    // whose n+1 was evicted before the expiry shows the check firing. Run
    // once, it failed at offsets -1 and 0 with n+1 never leaving egress.
    if ($test$plusargs("eviction_self_test")) begin
      kept = 1'b1;
    end
    if (kept) begin
      eviction_kept++;
    end else begin
      eviction_evicted++;
    end
    $display("races: eviction at offset %0d: free cells %0d at the start, %0d before the trigger, %0d after it; group 1 ID %0d ended %0.1f cycles after ID %0d less the timeout and the lead; group 0 then expects %0d (synchronized %0b)",
             offset, free_start, free_before, value[8:0], trigger.seq,
             (trigger_seen - second_seen) / core_period - timeout + EXPIRY_LEAD, second.seq,
             state[13:0], state[16]);
    if (free_before != SPARE_CELLS - 1) begin
      tb_fail($sformatf("races: eviction at offset %0d: %0d free cells before the trigger instead of %0d", offset,
                        free_before, SPARE_CELLS - 1));
    end

    // let n end late, open egress and drain the buffer
    for (int l = 0; l < LINES; l++) begin
      ports[3].active[l] = 1'b1;
    end
    for (int l = 0; l < 3; l++) begin
      ports[3].stop_before_end[l] = 1'b0;
    end
    wait_end(first, 10000.0, "n", stuck);
    u_reg.write(REG_CELL_RESERVE, 32'd16);
    u_reg.write(REG_GROUP_CAP, 32'd32);
    for (int g = 8; g < 16; g++) begin
      mark_group_window(g, fill_start, now_ns() + 2000.0);
    end
    u_egress.ready_mode = 0;
    first.fate  = FATE_MAYBE;
    second.fate = kept ? FATE_GOOD : FATE_MAYBE;
    start = now_ns();
    do begin
      cycles(64);
      u_reg.read(REG_FREE_CELLS, value);
    end while (int'(value[8:0]) < TB_CELLS && now_ns() - start < 50000.0);
    cycles(timeout + 100);
    model.match_pending();
    if (kept && !stuck && !model.frames[0][second.frame_index].matched) begin
      tb_fail($sformatf("races: group 0 ID %0d became expected at the expiry (offset %0d) but never left egress; an expected fragment must not be evicted",
                        second.seq, offset));
    end
  endtask

  task automatic test_races();
    int          offsets[7];
    int          eviction_from;
    int          eviction_count;
    real         t_fill;
    real         t_tail;
    real         start;
    bit          waiting;
    tb_fragment  warm_up[3];
    line_encoder encoder;

    clear_layout();
    add_line(0, 3, 0);
    add_line(0, 3, 1);
    add_line(1, 2, 0);
    add_line(1, 3, 2);
    add_line(2, 1, 0);
    for (int l = 0; l < LINES; l++) begin
      add_line(8 + l, 0, l);
    end
    for (int l = 1; l < LINES; l++) begin
      add_line(14, 1, l);
      add_line(15, 2, l);
    end
    for (int l = 3; l < LINES; l++) begin
      add_line(14, 3, l);
    end
    make_sources(64, 600, 64, 256);
    skip_state[0]  = 1'b1;
    skip_state[14] = 1'b1;
    skip_state[15] = 1'b1;
    for (int g = 0; g < 3; g++) begin
      source[g].one_fragment_frames = 1'b1;
      source[g].frag_min            = 20;
      source[g].frag_max            = 20;
    end
    skip_state[2] = 1'b1;
    model.expect_line(1, 0, LR_ABORTS, 0, 14);

    reset_all();
    configure();
    for (int g = 0; g < 3; g++) begin
      foreach (group_port[g][i]) begin
        ports[group_port[g][i]].encoder[group_line[g][i]].source = null;
      end
    end
    for (int p = 1; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        if (is_filler(p, l)) begin
          ports[p].encoder[l].hold = 1'b1;
        end
      end
    end
    start_ports(5);
    wait_ns(10000.0);

    // one fragment each first, so that every group is synchronized
    // The queue is reached through a handle because Verilator 5.046 carries
    // a pushed queue over from one loop pass to the next when the indices in
    // its path change in the loop, which sent group 0's fragment on all three
    // lines.
    for (int g = 0; g < 3; g++) begin
      encoder    = ports[group_port[g][0]].encoder[group_line[g][0]];
      warm_up[g] = source[g].next_fragment(group_port[g][0], group_line[g][0]);
      encoder.forced.push_back(warm_up[g]);
    end
    wait_ns(6000.0);

    // expiry against a late fill, at both parities of the timeout
    filler_bus(1'b0);
    offsets = '{-16, -4, -2, 0, 2, 4, 16};
    for (int parity = 0; parity < 2; parity++) begin
      set_timeout(160 + parity);
      foreach (offsets[i]) begin
        race_expiry(160 + parity, offsets[i]);
      end
    end
    set_timeout(TIMEOUT_RESET);
    $display("[%0.1f ns] races: expiry races done", now_ns());

    // one ID on two ports
    for (int offset = -4; offset <= 4; offset++) begin
      race_duplicate(offset);
    end
    $display("[%0.1f ns] races: duplicate races done", now_ns());

    // port reset against the last word
    for (int offset = 0; offset <= 48; offset += 4) begin
      race_port_reset(offset);
    end
    race_port_reset(200);
    $display("[%0.1f ns] races: port reset races done", now_ns());

    // Port 1's fillers come back to SYNC after its resets, 195 octets at a
    // sixth of the bus, before the fill
    filler_bus(1'b1);
    wait_ns(9000.0);

    // eviction against the expiry. Each offset costs a fill and a drain of
    // the whole buffer, about 1 s of run time, so the default offsets are
    // the two around the same-cycle case and +eviction_from/+eviction_count
    // widen the sweep.
    if (!$value$plusargs("eviction_from=%d", eviction_from)) begin
      eviction_from = EVICTION_FROM;
    end
    if (!$value$plusargs("eviction_count=%d", eviction_count)) begin
      eviction_count = EVICTION_COUNT;
    end
    eviction_kept    = 0;
    eviction_evicted = 0;
    t_fill           = now_ns();
    for (int i = 0; i < eviction_count; i++) begin
      set_timeout(EVICTION_TIMEOUT + (i % 2));
      race_eviction(EVICTION_TIMEOUT + (i % 2), eviction_from + i);
    end

    $display("[%0.1f ns] races: eviction races done", now_ns());

    // The last fragments of the fill may have been dropped, and a group
    // skips such an ID only once a later one arrives. The fillers therefore
    // run again on the empty buffer until every filler group has started a
    // fragment after the marked window, and each group ends on one that
    // arrives.
    size_fillers(0, 3, 64);
    set_fillers(1'b0);
    t_tail = now_ns() + 2000.0;
    for (int g = 8; g < 16; g++) begin
      if (!group_used[g]) begin
        continue;
      end
      mark_group_window(g, t_fill, t_tail);
      model.fix_group(g, GR_LOST, 0, 64);
      model.fix_group(g, GR_DROPPED, 0, 256);
    end
    start = now_ns();
    do begin
      cycles(64);
      waiting = 1'b0;
      for (int g = 8; g < 16; g++) begin
        if (group_used[g] && (source[g].issued.size() == 0 || !source[g].issued[$].started ||
                              source[g].issued[$].t_start / 1ns <= t_tail)) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && now_ns() - start < 40000.0);
    set_timeout(TIMEOUT_RESET);
    $display("[%0.1f ns] races: fillers restarted", now_ns());
    $display("races: eviction against expiry, n+1 kept %0d times, evicted before the expiry %0d times",
             eviction_kept, eviction_evicted);
    if (eviction_kept == 0 || eviction_evicted == 0) begin
      tb_note("races: the eviction sweep did not cross the expiry");
    end

    quiesce(100000.0);
    report_traffic();
    model.fix_group(0, GR_LOST, 0, 14 + 2 * eviction_count);
    model.fix_group(0, GR_DROPPED, 0, 14 + 2 * eviction_count);
    model.fix_group(2, GR_LOST, 0, 14);
    model.fix_group(2, GR_DROPPED, 0, 14);
    check_all_counters();
    check_free_cells();
    paced_at_random_ready();
  endtask

  // ==========================================================================
  // Group watch
  // ==========================================================================
  // +watch=G polls GROUP_STATE and the loss counters of group G through the
  // register port and prints every change, to time a failure from outside.
  task automatic watch_group(int group);
    bit [31:0] state;
    bit [31:0] lost;
    bit [31:0] dropped;
    bit [31:0] last_state;
    bit [31:0] last_lost;
    bit [31:0] last_dropped;
    last_state   = '1;
    last_lost    = '1;
    last_dropped = '1;
    forever begin
      cycles(8);
      if (!core_rst_n) begin
        continue;
      end
      u_reg.read(group_addr(group, GR_STATE), state);
      u_reg.read(group_addr(group, GR_LOST), lost);
      u_reg.read(group_addr(group, GR_DROPPED), dropped);
      if (state != last_state || lost != last_lost || dropped != last_dropped) begin
        $display("[%0.1f ns] watch: group %0d expected %0d synchronized %0b timer %0b LOST %0d DROPPED %0d",
                 now_ns(), group, state[13:0], state[16], state[17], lost, dropped);
      end
      last_state   = state;
      last_lost    = lost;
      last_dropped = dropped;
    end
  endtask

  // ==========================================================================
  // Debug listing
  // ==========================================================================
  // +dump=G lists every fragment and frame of group G at the end of the run
  function automatic void dump_group(int group);
    tb_fragment fragment;
    foreach (model.fragments[i]) begin
      fragment = model.fragments[i];
      if (fragment.group == group) begin
        $display("dump: seq %5d %0s%0s port %0d line %0d %3d bytes start %9.1f end %9.1f fate %0s line %0s%0s%0s frame %0d",
                 fragment.seq, fragment.sop ? "S" : "-", fragment.eop ? "E" : "-", fragment.port, fragment.line,
                 fragment.payload.size(), fragment.t_start / 1ns, fragment.ended ? fragment.t_end / 1ns : -1.0,
                 fragment.fate.name(), fragment.line_fate.name(), fragment.bad_crc ? " bad" : "",
                 fragment.extra ? " extra" : "", fragment.frame_index);
      end
    end
    foreach (model.frames[group][i]) begin
      $display("dump: frame %0d %0d octets %0s matched %0b error %0b first word %0.1f", i, model.frames[group][i].octets.size(),
               model.frames[group][i].fate().name(), model.frames[group][i].matched, model.frames[group][i].matched_error,
               model.frames[group][i].t_first_word / 1ns);
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  // Each run's task is started from an initial block of its own, so that
  // the simulator builds each run as a routine of its own, not all twelve
  // inside the main block.
  int test_id;
  bit test_done;
  initial begin
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 2);
    test_one_line();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 3);
    test_errors();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 4);
    test_stop_restart();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 5);
    test_core_reset();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 6);
    test_port_reset();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 7);
    test_registers();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 8);
    test_backpressure();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 9);
    test_races();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 10);
    test_three_line();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 11);
    test_ids_behind();
    test_done = 1'b1;
  end
  initial begin
    wait (test_id == 12);
    test_many_expiries();
    test_done = 1'b1;
  end

  initial begin
    checking     = 1'b0;
    clocks_ready = 1'b0;
    test_mode    = 1'b1;
    scan_en      = 1'b0;
    core_rst_n   = 1'b1;
    dsp_rst_n    = 4'hF;
    dsp_run      = 4'hF;
    loss_timeout = TIMEOUT_RESET;
    for (int p = 0; p < 4; p++) begin
      port_reset_ticks[p] = 0;
    end
    core_reset_cycles = 0;
    resume_judged      = 0;
    probe_focus        = -1;
    resume_expiry_only = 0;
    resume_skipped     = 0;
    resume_rule3       = 0;
    resume_worst       = 1.0e9;
    result_key        = "";
    for (int g = 0; g < 16; g++) begin
      probe_phase[g]   = PROBE_IDLE;
      resume_expiry[g] = 1'b0;
      expiry_high[g]   = 0;
    end
    fewest_free       = TB_CELLS;
    watch_cells       = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    result_key = test_name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = CORE_PERIOD_NS;
    end
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      dsp_phase[p] = real'($urandom % 14000) / 1000.0;
    end
    watchdog_ns = 1.0e6;

    model = new();
    for (int p = 0; p < 4; p++) begin
      ports[p] = new(p);
    end
    for (int g = 0; g < 16; g++) begin
      source[g] = null;
    end
    u_dsp0.state   = ports[0];
    u_dsp1.state   = ports[1];
    u_dsp2.state   = ports[2];
    u_dsp3.state   = ports[3];
    u_egress.model = model;
    if ($value$plusargs("watch=%d", watch)) begin
      fork
        begin
          wait (checking);
          watch_group(watch);
        end
      join_none
    end
    clear_layout();
    $display("test %0s, seed %0d, core period %0.4f ns, DSP period %0.3f ns", test_name, seed, core_period, DSP_PERIOD_NS);

    // Power-on reset
    // The pins fall in test mode, where every reset synchronizer passes its
    // pin through, so every asynchronous reset sees a falling edge before the
    // first clock edge. The simulator resets a flop only on that edge, and a
    // flop behind a closed clock gate would otherwise keep its start value.
    wait_ns(0.001);
    core_rst_n = 1'b0;
    dsp_rst_n  = 4'h0;
    wait_ns(0.001);
    test_mode  = 1'b0;

    clocks_ready = 1'b1;

    case (test_name)
      "workload":      test_id = 1;
      "one_line":      test_id = 2;
      "errors":        test_id = 3;
      "stop_restart":  test_id = 4;
      "core_reset":    test_id = 5;
      "port_reset":    test_id = 6;
      "registers":     test_id = 7;
      "backpressure":  test_id = 8;
      "races":         test_id = 9;
      "three_line":    test_id = 10;
      "ids_behind":    test_id = 11;
      "many_expiries": test_id = 12;
      default:         tb_fail($sformatf("unknown test %0s", test_name));
    endcase
    if (test_id != 0) begin
      wait (test_done);
    end

    model.match_pending();
    if ($value$plusargs("dump=%d", dump)) begin
      dump_group(dump);
    end
    if (fail_count > 0) begin
      $display("BENCH FAIL: %0d failures in test %0s", fail_count, test_name);
      $error("test %0s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
