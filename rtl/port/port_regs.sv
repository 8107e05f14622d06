// ============================================================================
// port_regs.sv
// Configuration sub-port, line enables and counters
// ============================================================================
module port_regs import bond_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,

  // Configuration sub-port
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // Status
  input  logic                      link_up,
  input  logic                      dsp_in_reset,
  input  logic                      dsp_stopped,
  input  logic [LINES-1:0][1:0]     line_sync_state,
  input  logic [LINES-1:0]          line_open,

  // Counter events
  input  logic                      ev_bad_word,
  input  logic [LINES-1:0]          ev_fragment,
  input  logic [LINES-1:0]          ev_crc_error,
  input  logic [LINES-1:0]          ev_sync_loss,
  input  logic [LINES-1:0][1:0]     ev_coding_errors,
  input  logic [LINES-1:0]          ev_abort,
  input  logic [LINES-1:0]          ev_link_abort,

  output logic [LINES-1:0]          line_enable
);

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_PORT_STATUS    = 8'h00;
  localparam logic [7:0] ADDR_BAD_LINE_WORDS = 8'h01;
  localparam logic [7:0] ADDR_LINE_ENABLE    = 8'h02;
  localparam int         LINE_BASE           = 'h10;
  localparam int         LINE_STRIDE         = 8;
  localparam int         OFS_STATUS          = 0;
  localparam int         OFS_FRAGMENTS       = 1;
  localparam int         OFS_CRC_ERRORS      = 2;
  localparam int         OFS_SYNC_LOSSES     = 3;
  localparam int         OFS_CODING_ERRORS   = 4;
  localparam int         OFS_ABORTS          = 5;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic             req_q;
  logic             write_q;
  logic [7:0]       addr_q;
  logic [LINES-1:0] wdata_q;
  logic             served;
  logic             access;
  logic             clear_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= cfg_req;
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata[LINES-1:0];
    end
  end

  // One access per request, because cfg_req is still seen high after the ack
  assign access      = req_q && !served;
  assign clear_write = access && write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else begin
      served <= access || (served && req_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Line enables
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= '1;
    end else if (clear_write && (addr_q == ADDR_LINE_ENABLE)) begin
      line_enable <= wdata_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A write of any value clears a counter and wins over a same-cycle event
  logic [31:0]            bad_words;
  logic [LINES-1:0][31:0] fragments;
  logic [LINES-1:0][31:0] crc_errors;
  logic [LINES-1:0][31:0] sync_losses;
  logic [LINES-1:0][31:0] coding_errors;
  logic [LINES-1:0][31:0] aborts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_words <= '0;
    end else if (clear_write && (addr_q == ADDR_BAD_LINE_WORDS)) begin
      bad_words <= '0;
    end else begin
      bad_words <= bad_words + 32'(ev_bad_word);
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    localparam logic [7:0] BASE = 8'(LINE_BASE + LINE_STRIDE * l);

    logic line_write;

    assign line_write = clear_write && (addr_q[7:3] == BASE[7:3]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fragments[l]     <= '0;
        crc_errors[l]    <= '0;
        sync_losses[l]   <= '0;
        coding_errors[l] <= '0;
        aborts[l]        <= '0;
      end else begin
        if (line_write && (addr_q[2:0] == 3'(OFS_FRAGMENTS))) begin
          fragments[l] <= '0;
        end else begin
          fragments[l] <= fragments[l] + 32'(ev_fragment[l]);
        end

        if (line_write && (addr_q[2:0] == 3'(OFS_CRC_ERRORS))) begin
          crc_errors[l] <= '0;
        end else begin
          crc_errors[l] <= crc_errors[l] + 32'(ev_crc_error[l]);
        end

        if (line_write && (addr_q[2:0] == 3'(OFS_SYNC_LOSSES))) begin
          sync_losses[l] <= '0;
        end else begin
          sync_losses[l] <= sync_losses[l] + 32'(ev_sync_loss[l]);
        end

        if (line_write && (addr_q[2:0] == 3'(OFS_CODING_ERRORS))) begin
          coding_errors[l] <= '0;
        end else begin
          coding_errors[l] <= coding_errors[l] + 32'(ev_coding_errors[l]);
        end

        // A buffer abort and a link-down abort can meet in one cycle
        if (line_write && (addr_q[2:0] == 3'(OFS_ABORTS))) begin
          aborts[l] <= '0;
        end else begin
          aborts[l] <= aborts[l] + 32'(ev_abort[l]) + 32'(ev_link_abort[l]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_PORT_STATUS:    read_value = {29'd0, dsp_stopped, dsp_in_reset, link_up};
      ADDR_BAD_LINE_WORDS: read_value = bad_words;
      ADDR_LINE_ENABLE:    read_value = 32'(line_enable);
      default:             read_value = '0;
    endcase
    for (int l = 0; l < LINES; l++) begin
      if (addr_q[7:3] == 5'((LINE_BASE + LINE_STRIDE * l) >> 3)) begin
        case (int'(addr_q[2:0]))
          OFS_STATUS:        read_value = {29'd0, line_open[l], line_sync_state[l]};
          OFS_FRAGMENTS:     read_value = fragments[l];
          OFS_CRC_ERRORS:    read_value = crc_errors[l];
          OFS_SYNC_LOSSES:   read_value = sync_losses[l];
          OFS_CODING_ERRORS: read_value = coding_errors[l];
          OFS_ABORTS:        read_value = aborts[l];
          default:           read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= access;
      cfg_rdata <= (access && !write_q) ? read_value : '0;
    end
  end

endmodule
