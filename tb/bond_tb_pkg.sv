// ============================================================================
// bond_tb_pkg.sv
// Testbench constants, codes and CRC functions
// ============================================================================
package bond_tb_pkg;

  // ==========================================================================
  // Clocks and sizes
  // ==========================================================================
  localparam real DSP_PERIOD_NS  = 14.153;
  localparam real CORE_PERIOD_NS = 7.0765;
  localparam int  TB_LINES       = bond_pkg::LINES;
  localparam int  TB_PORTS       = 4;
  localparam int  TB_GROUPS      = 16;
  localparam int  TB_CELLS       = 256;
  localparam int  SEQ_MOD        = 16384;

  // ==========================================================================
  // Line code values
  // ==========================================================================
  localparam byte unsigned SYNC_DATA    = 8'h0F;
  localparam byte unsigned SYNC_CONTROL = 8'hF0;
  localparam byte unsigned CODE_Z       = 8'h00;
  localparam byte unsigned CODE_S       = 8'h50;
  localparam byte unsigned CODE_C0      = 8'h10;
  localparam byte unsigned CODE_BAD     = 8'h90;
  localparam byte unsigned SYNC_BAD     = 8'h3C;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_LOSS_TIMEOUT = 12'h001;
  localparam bit [11:0] REG_PORT_STATUS  = 12'h002;
  localparam bit [11:0] REG_FREE_CELLS   = 12'h003;
  localparam bit [11:0] REG_CELL_RESERVE = 12'h004;
  localparam bit [11:0] REG_GROUP_CAP    = 12'h005;
  localparam bit [31:0] ID_VALUE         = 32'h424F_4E44;
  localparam int        TIMEOUT_RESET    = 2826;
  localparam int        RESERVE_RESET    = 16;
  localparam int        CAP_RESET        = 32;

  // group register offsets
  localparam int GR_CFG          = 0;
  localparam int GR_STATE        = 1;
  localparam int GR_FRAMES       = 2;
  localparam int GR_FRAME_ERRORS = 3;
  localparam int GR_RELEASED     = 4;
  localparam int GR_LOST         = 5;
  localparam int GR_DROPPED      = 6;

  // partition register addresses and line offsets
  localparam bit [7:0] PR_PORT_STATUS    = 8'h00;
  localparam bit [7:0] PR_BAD_LINE_WORDS = 8'h01;
  localparam bit [7:0] PR_LINE_ENABLE    = 8'h02;
  localparam int LR_STATUS        = 0;
  localparam int LR_FRAGMENTS     = 1;
  localparam int LR_CRC_ERRORS    = 2;
  localparam int LR_SYNC_LOSSES   = 3;
  localparam int LR_CODING_ERRORS = 4;
  localparam int LR_ABORTS        = 5;

  function automatic bit [11:0] line_map_addr(int port, int line);
    return 12'h040 + 12'(16 * port + line);
  endfunction

  function automatic bit [11:0] group_addr(int group, int offset);
    return 12'h100 + 12'(16 * group + offset);
  endfunction

  function automatic bit [11:0] port_addr(int port, int offset);
    return 12'h800 + 12'(256 * port + offset);
  endfunction

  function automatic bit [11:0] line_addr(int port, int line, int offset);
    return port_addr(port, 8'h10 + 8 * line + offset);
  endfunction

  // ==========================================================================
  // Fragment fates
  // ==========================================================================
  // GOOD must reach egress, LOST must not, MAYBE is left to the design, and
  // EXTRA marks a copy or stray fragment that the top must drop.
  typedef enum int {
    FATE_GOOD,
    FATE_LOST,
    FATE_MAYBE,
    FATE_EXTRA
  } fate_t;

  // ==========================================================================
  // CRC
  // ==========================================================================
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, byte unsigned octet);
    bit [15:0] value;
    value = crc ^ {octet, 8'h00};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned octet);
    bit [31:0] value;
    value = crc ^ {24'h0, octet};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  // Frame check sequence as sent, first octet in [7:0]
  function automatic bit [31:0] ethernet_fcs(const ref byte unsigned octets[$], input int length);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc32_byte(crc, octets[i]);
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  // Failures are counted so that one run reports several of them; the run
  // ends with $error at the limit or at its end.
  int fail_count = 0;
  int note_count = 0;

  function automatic void tb_fail(string text);
    int limit;
    fail_count++;
    $display("[%0.1f ns] BENCH FAIL: %s", $realtime / 1ns, text);
    if (!$value$plusargs("fail_limit=%d", limit)) begin
      limit = 20;
    end
    if (fail_count >= limit) begin
      $error("failure limit reached");
    end
  endfunction

  function automatic void tb_note(string text);
    note_count++;
    $display("[%0.1f ns] note: %s", $realtime / 1ns, text);
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b + SEQ_MOD) % SEQ_MOD;
  endfunction

endpackage
