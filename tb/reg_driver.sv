// ============================================================================
// reg_driver.sv
// Register port master with handshake checks
// ============================================================================
module reg_driver (
  input  logic        clk,
  input  logic        checking,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_LIMIT = 64;

  // answer times of the register port, in cycles after the request is raised
  localparam int TOP_LIMIT     = 4;
  localparam int FORWARD_LIMIT = 10;

  bit      busy;
  bit      outstanding;
  bit      ack_before;
  longint  accesses;
  int      longest_wait;
  realtime last_sample;
  realtime last_request;
  int      extra_allowance;
  int      last_wait;
  realtime last_drop;

  initial begin
    busy         = 1'b0;
    outstanding  = 1'b0;
    ack_before   = 1'b0;
    accesses     = 0;
    longest_wait = 0;
    last_sample  = 0;
    last_request = 0;
    extra_allowance = 0;
    last_wait    = 0;
    last_drop    = -1.0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = 12'h000;
    reg_wdata    = 32'h0;
  end

  // ==========================================================================
  // Handshake checks
  // ==========================================================================
  always @(negedge clk) begin
    if (checking) begin
      if (reg_ack && !outstanding) begin
        bond_tb_pkg::tb_fail("register port: reg_ack without a request");
      end
      if (reg_ack && ack_before) begin
        bond_tb_pkg::tb_fail("register port: reg_ack high for two cycles");
      end
      ack_before = reg_ack;
    end else begin
      ack_before = 1'b0;
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // Fields change on falling edges, so the design samples them race-free.
  // With at_edge set the caller is on a falling edge already and the request
  // goes out at once.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, input bit at_edge = 1'b0);
    int waited;
    while (busy) begin
      @(negedge clk);
    end
    busy = 1'b1;

    // req stays low for a cycle after another caller's access ended on
    // this edge, even when the caller asked to go at once
    if (!at_edge || $realtime == last_drop) begin
      @(negedge clk);
    end
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = wdata;
    outstanding = 1'b1;
    last_request = $realtime;
    waited      = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        bond_tb_pkg::tb_fail($sformatf("register port: no reg_ack within %0d cycles for address 0x%03h", ACK_LIMIT, address));
        break;
      end
    end while (!reg_ack);
    rdata       = reg_rdata;
    last_sample = $realtime;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    last_wait = waited;
    if (waited > ((address >= 12'h800) ? FORWARD_LIMIT : TOP_LIMIT) + extra_allowance) begin
      bond_tb_pkg::tb_fail($sformatf("register port: 0x%03h acknowledged after %0d cycles", address, waited));
    end
    if (write && reg_ack && rdata != 32'h0) begin
      bond_tb_pkg::tb_fail($sformatf("register port: reg_rdata 0x%08h on a write to 0x%03h", rdata, address));
    end

    // request held through the acknowledge cycle, dropped in the next one
    @(negedge clk);
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 12'($urandom);
    reg_wdata   = $urandom;
    outstanding = 1'b0;
    accesses++;
    last_drop   = $realtime;
    busy        = 1'b0;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] rdata);
    access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask, input string name);
    bit [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) != (value & mask)) begin
      bond_tb_pkg::tb_fail($sformatf("register %0s (0x%03h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                                     name, address, rdata, value, mask));
    end
  endtask

endmodule
