// ============================================================================
// fcs_check.sv
// Per-group Ethernet FCS residue check
// ============================================================================
module fcs_check import bond_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Packed words
  input  logic        pk_valid,
  input  logic [3:0]  pk_group,
  input  logic [15:0] pk_group_hot,
  input  logic [31:0] pk_data,
  input  logic        pk_sof,
  input  logic        pk_eof,
  input  logic [1:0]  pk_bytes,
  input  logic        pk_lost,
  input  logic        out_ready,

  // Towards the egress registers
  output logic        in_valid,
  output logic [3:0]  in_group,
  output logic [31:0] in_data,
  output logic        in_sof,
  output logic        in_eof,
  output logic [1:0]  in_bytes,
  output logic        in_err,

  // Frame counters
  output logic        frame_valid,
  output logic [3:0]  frame_group,
  output logic        frame_error
);

  // ==========================================================================
  // CRC-32
  // ==========================================================================
  // Reflected CRC-32 (0xEDB88320) from all ones over every octet of the frame,
  // FCS included; a good frame leaves the fixed residue 0xDEBB20E3.
  localparam logic [31:0] POLY    = 32'hEDB8_8320;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] octet);
    logic [31:0] c;
    c = crc ^ {24'd0, octet};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ POLY) : (c >> 1);
    end
    return c;
  endfunction

  logic [GROUPS-1:0][31:0] crc;
  logic [31:0]             crc_in;
  logic [31:0]             crc_held;
  logic [31:0]             crc_1;
  logic [31:0]             crc_2;
  logic [31:0]             crc_3;
  logic [31:0]             crc_4;
  logic [31:0]             crc_out;
  logic                    take;

  // The group arrives one-hot from the packer as well, so the running CRC
  // is selected without a decode ahead of the byte chain.
  always_comb begin
    crc_held = '0;
    for (int g = 0; g < GROUPS; g++) begin
      crc_held = crc_held | (crc[g] & {32{pk_group_hot[g]}});
    end
  end

  assign take   = pk_valid & out_ready;
  assign crc_in = pk_sof ? 32'hFFFF_FFFF : crc_held;
  assign crc_1  = crc_byte(crc_in, pk_data[31:24]);
  assign crc_2  = crc_byte(crc_1,  pk_data[23:16]);
  assign crc_3  = crc_byte(crc_2,  pk_data[15:8]);
  assign crc_4  = crc_byte(crc_3,  pk_data[7:0]);

  always_comb begin
    unique case (pk_eof ? pk_bytes : 2'd3)
      2'd0:    crc_out = crc_1;
      2'd1:    crc_out = crc_2;
      2'd2:    crc_out = crc_3;
      default: crc_out = crc_4;
    endcase
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_crc
    gated_reg #(.WIDTH(32)) u_crc (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (take & pk_group_hot[g]),
      .d       (crc_out),
      .q       (crc[g])
    );
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign in_valid = take;
  assign in_group = pk_group;
  assign in_data  = pk_data;
  assign in_sof   = pk_sof;
  assign in_eof   = pk_eof;
  assign in_bytes = pk_bytes;
  assign in_err   = pk_eof & (pk_lost | (crc_out != RESIDUE));

  assign frame_valid = take & pk_eof;
  assign frame_group = pk_group;
  assign frame_error = in_err;

  // ==========================================================================
  // Checks
  // ==========================================================================
  property group_hot_matches;
    @(posedge clk) disable iff (!rst_n)
      pk_group_hot == (16'(1) << pk_group);
  endproperty
  assert property (group_hot_matches);

endmodule
