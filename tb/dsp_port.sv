// ============================================================================
// dsp_port.sv
// Line streams, flow control and statistics of one DSP bus
// ============================================================================
class dsp_port;

  localparam int LINES = bond_pkg::LINES;

  int            port;
  line_encoder   encoder[LINES];
  bit            active[LINES];
  bit            stop_before_end[LINES];
  int            allowance[LINES];
  bit            xoff_seen[LINES];
  bit            xoff_ignored[LINES];
  longint        xoff_cycles[LINES];
  longint        line_words[LINES];
  int            next_line;
  bit            enabled;
  int            xoff_lag;
  int            ignore_xoff_words;
  int            bad_line_words;
  int            bad_line_spacing;
  int            bad_line_countdown;
  int            idle_line;
  bit [15:0]     idle_data;

  // statistics
  bit            measuring;
  longint        measured_words;
  longint        measured_cycles;
  bit            throttled;
  longint        words_sent;
  longint        bad_words_sent;
  realtime       last_edge;
  realtime       restarts[$];

  function new(int port);
    this.port = port;
    for (int l = 0; l < LINES; l++) begin
      encoder[l]     = new(port, l);
      active[l]      = 1'b0;
      stop_before_end[l] = 1'b0;
      allowance[l]   = 0;
      xoff_seen[l]   = 1'b0;
      xoff_ignored[l] = 1'b0;
      xoff_cycles[l] = 0;
      line_words[l]  = 0;
    end
    next_line          = 0;
    enabled            = 1'b0;
    xoff_lag           = 8;
    ignore_xoff_words  = 0;
    bad_line_words     = 0;
    bad_line_spacing   = 16;
    bad_line_countdown = 0;
    idle_line          = -1;
    idle_data          = 16'h0000;
    measuring          = 1'b0;
    measured_words     = 0;
    measured_cycles    = 0;
    throttled          = 1'b0;
    words_sent         = 0;
    bad_words_sent     = 0;
    last_edge          = 0;
  endfunction

  function void start_measure();
    measuring       = 1'b1;
    measured_words  = 0;
    measured_cycles = 0;
    throttled       = 1'b0;
  endfunction

  function void stop_measure();
    measuring = 1'b0;
  endfunction

  function real measured_mbps();
    if (measured_cycles == 0) begin
      return 0.0;
    end
    return 16.0 * real'(measured_words) * 1000.0 / (real'(measured_cycles) * bond_tb_pkg::DSP_PERIOD_NS);
  endfunction

  // Every line stream starts again with idle codewords
  function void restart_lines(int idle);
    for (int l = 0; l < LINES; l++) begin
      encoder[l].restart(idle);
      allowance[l] = 0;
    end
    ignore_xoff_words = 2;
    restarts.push_back($realtime);
  endfunction

  // Fragments whose packet is open on any line of the port
  function void open_fragments(ref tb_fragment list[$]);
    tb_fragment fragment;
    for (int l = 0; l < LINES; l++) begin
      fragment = encoder[l].open_fragment();
      if (fragment != null) begin
        list.push_back(fragment);
      end
    end
  endfunction

endclass
