// ============================================================================
// bond_port.sv
// Port partition: eight lines from one DSP chip
// ============================================================================
module bond_port import bond_pkg::*; (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 dsp_clk,
  input  logic                 dsp_rst_n,
  input  logic [15:0]          dsp_data,
  input  logic [3:0]           dsp_line,
  input  logic                 dsp_valid,
  output logic [LINES-1:0]     dsp_xoff,
  output logic                 link_valid,
  input  logic                 link_ready,
  output logic [31:0]          link_data,
  output logic [3:0]           link_line,
  output logic                 link_first,
  output logic                 link_last,
  output logic [1:0]           link_bytes,
  output logic [13:0]          link_seq,
  output logic                 link_sop,
  output logic                 link_eop,
  output logic                 link_good,
  output logic                 link_up,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic dsp_side_clk;
  logic core_side_rst_n;
  logic dsp_side_rst_n;
  logic run;
  logic dsp_in_reset;
  logic dsp_stopped;

  clock_mux u_dsp_clock_mux (
    .func_clk (dsp_clk),
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .clk_out  (dsp_side_clk)
  );

  port_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .dsp_clk         (dsp_side_clk),
    .dsp_rst_n       (dsp_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_side_rst_n),
    .dsp_side_rst_n  (dsp_side_rst_n),
    .run             (run),
    .dsp_in_reset    (dsp_in_reset),
    .dsp_stopped     (dsp_stopped)
  );

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Line enables into the DSP domain
  // ---------------------------------------------------------------------------
  logic [LINES-1:0] line_enable;
  logic [LINES-1:0] line_enable_dsp;

  for (genvar l = 0; l < LINES; l++) begin : g_enable
    sync_bit #(.RESET_VALUE(1'b1)) u_sync (
      .clk   (dsp_side_clk),
      .rst_n (dsp_side_rst_n),
      .d     (line_enable[l]),
      .q     (line_enable_dsp[l])
    );
  end

  // ---------------------------------------------------------------------------
  // DSP side
  // ---------------------------------------------------------------------------
  logic                 rx_valid;
  logic [LINE_BITS-1:0] rx_line;
  logic [15:0]          rx_data;
  logic                 bad_line;
  logic [LINES-1:0]     lb_room;
  logic [LINES-1:0]     lb_xoff;

  logic                 le_valid;
  logic [LINE_BITS-1:0] le_line;
  logic                 le_word;
  logic [31:0]          le_data;
  logic                 le_start;
  logic [13:0]          le_seq;
  logic                 le_sop;
  logic                 le_eop;
  logic                 le_end;
  logic [1:0]           le_bytes;
  logic                 le_good;
  logic                 le_crc_error;
  logic                 le_abort;
  logic                 le_sync_loss;
  logic [1:0]           le_coding_errors;
  logic [1:0]           le_sync_state;
  logic                 le_open;

  port_rx u_rx (
    .dsp_clk     (dsp_side_clk),
    .rst_n       (dsp_side_rst_n),
    .dsp_valid   (dsp_valid),
    .dsp_line    (dsp_line),
    .dsp_data    (dsp_data),
    .dsp_xoff    (dsp_xoff),
    .line_enable (line_enable_dsp),
    .lb_xoff     (lb_xoff),
    .rx_valid    (rx_valid),
    .rx_line     (rx_line),
    .rx_data     (rx_data),
    .bad_line    (bad_line)
  );

  line_engine u_engine (
    .dsp_clk          (dsp_side_clk),
    .rst_n            (dsp_side_rst_n),
    .scan_en          (scan_en),
    .rx_valid         (rx_valid),
    .rx_line          (rx_line),
    .rx_data          (rx_data),
    .lb_room          (lb_room),
    .line_enable      (line_enable_dsp),
    .le_valid         (le_valid),
    .le_line          (le_line),
    .le_word          (le_word),
    .le_data          (le_data),
    .le_start         (le_start),
    .le_seq           (le_seq),
    .le_sop           (le_sop),
    .le_eop           (le_eop),
    .le_end           (le_end),
    .le_bytes         (le_bytes),
    .le_good          (le_good),
    .le_crc_error     (le_crc_error),
    .le_abort         (le_abort),
    .le_sync_loss     (le_sync_loss),
    .le_coding_errors (le_coding_errors),
    .le_sync_state    (le_sync_state),
    .le_open          (le_open)
  );

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------
  logic                  rd_en;
  logic [LINE_BITS-1:0]  rd_line;
  logic [5:0]            rd_word;
  logic [31:0]           rd_data;
  logic [LINES-1:0][7:0] rd_ptr;
  logic [LINES-1:0][7:0] safe_ptr;
  logic                  desc_pop;
  logic                  desc_valid;
  logic [LINE_BITS-1:0]  desc_line;
  logic                  desc_start;
  logic [13:0]           desc_seq;
  logic                  desc_sop;
  logic                  desc_eop;
  logic                  desc_end;
  logic [7:0]            desc_end_ptr;
  logic [1:0]            desc_bytes;
  logic                  desc_good;
  logic [LINES-1:0]      ev_crc_error;
  logic [LINES-1:0]      ev_abort;
  logic [LINES-1:0]      ev_sync_loss;
  logic [LINES-1:0][1:0] ev_coding_errors;
  logic                  ev_bad_word;
  logic [LINES-1:0][1:0] line_sync_state;
  logic [LINES-1:0]      line_open;

  line_buffer u_buffer (
    .scan_en          (scan_en),
    .dsp_clk          (dsp_side_clk),
    .dsp_rst_n        (dsp_side_rst_n),
    .le_valid         (le_valid),
    .le_line          (le_line),
    .le_word          (le_word),
    .le_data          (le_data),
    .le_start         (le_start),
    .le_seq           (le_seq),
    .le_sop           (le_sop),
    .le_eop           (le_eop),
    .le_end           (le_end),
    .le_bytes         (le_bytes),
    .le_good          (le_good),
    .le_crc_error     (le_crc_error),
    .le_abort         (le_abort),
    .le_sync_loss     (le_sync_loss),
    .le_coding_errors (le_coding_errors),
    .le_sync_state    (le_sync_state),
    .le_open          (le_open),
    .bad_line_word    (bad_line),
    .lb_room          (lb_room),
    .lb_xoff          (lb_xoff),
    .core_clk         (core_clk),
    .core_rst_n       (core_side_rst_n),
    .core_run         (run),
    .rd_en            (rd_en),
    .rd_line          (rd_line),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .rd_ptr           (rd_ptr),
    .safe_ptr         (safe_ptr),
    .desc_pop         (desc_pop),
    .desc_valid       (desc_valid),
    .desc_line        (desc_line),
    .desc_start       (desc_start),
    .desc_seq         (desc_seq),
    .desc_sop         (desc_sop),
    .desc_eop         (desc_eop),
    .desc_end         (desc_end),
    .desc_end_ptr     (desc_end_ptr),
    .desc_bytes       (desc_bytes),
    .desc_good        (desc_good),
    .ev_crc_error     (ev_crc_error),
    .ev_abort         (ev_abort),
    .ev_sync_loss     (ev_sync_loss),
    .ev_coding_errors (ev_coding_errors),
    .ev_bad_word      (ev_bad_word),
    .line_sync_state  (line_sync_state),
    .line_open        (line_open)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  logic [LINES-1:0] frag_sent;
  logic [LINES-1:0] link_abort;

  port_drain u_drain (
    .clk          (core_clk),
    .rst_n        (core_side_rst_n),
    .run          (run),
    .desc_valid   (desc_valid),
    .desc_pop     (desc_pop),
    .desc_line    (desc_line),
    .desc_start   (desc_start),
    .desc_seq     (desc_seq),
    .desc_sop     (desc_sop),
    .desc_eop     (desc_eop),
    .desc_end     (desc_end),
    .desc_end_ptr (desc_end_ptr),
    .desc_bytes   (desc_bytes),
    .desc_good    (desc_good),
    .safe_ptr     (safe_ptr),
    .rd_ptr       (rd_ptr),
    .rd_en        (rd_en),
    .rd_line      (rd_line),
    .rd_word      (rd_word),
    .rd_data      (rd_data),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_line    (link_line),
    .link_first   (link_first),
    .link_last    (link_last),
    .link_bytes   (link_bytes),
    .link_seq     (link_seq),
    .link_sop     (link_sop),
    .link_eop     (link_eop),
    .link_good    (link_good),
    .link_up      (link_up),
    .frag_sent    (frag_sent),
    .link_abort   (link_abort)
  );

  port_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_side_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .link_up          (link_up),
    .dsp_in_reset     (dsp_in_reset),
    .dsp_stopped      (dsp_stopped),
    .line_sync_state  (line_sync_state),
    .line_open        (line_open),
    .ev_bad_word      (ev_bad_word),
    .ev_fragment      (frag_sent),
    .ev_crc_error     (ev_crc_error),
    .ev_sync_loss     (ev_sync_loss),
    .ev_coding_errors (ev_coding_errors),
    .ev_abort         (ev_abort),
    .ev_link_abort    (link_abort),
    .line_enable      (line_enable)
  );

endmodule
