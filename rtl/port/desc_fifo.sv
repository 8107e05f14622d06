// ============================================================================
// desc_fifo.sv
// Asynchronous flop FIFO with Gray-coded pointers
// ============================================================================
module desc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_BITS = 4
) (
  // Write side
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_BITS:0] wr_ptr,
  output logic [DEPTH_BITS:0] wr_used,
  output logic [DEPTH_BITS:0] wr_read,
  output logic [(2**DEPTH_BITS)-1:0][WIDTH-1:0] wr_words,

  // Read side
  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_clear,
  input  logic                rd_en,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] rd_ptr;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] rd_gray_seen;
  logic [DEPTH_BITS:0] wr_gray_seen;
  logic [DEPTH_BITS:0] rd_ptr_seen;
  logic [DEPTH_BITS:0] wr_ptr_next;
  logic [DEPTH_BITS:0] rd_ptr_next;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign wr_ptr_next = wr_ptr + (DEPTH_BITS+1)'(wr_en);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      mem[wr_ptr[DEPTH_BITS-1:0]] <= wr_data;
    end
  end

  sync_gray #(.WIDTH(DEPTH_BITS+1)) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  always_comb begin
    rd_ptr_seen[DEPTH_BITS] = rd_gray_seen[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) begin
      rd_ptr_seen[i] = rd_ptr_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  // Stored words for the writer's own accounting
  for (genvar i = 0; i < DEPTH; i++) begin : g_words
    assign wr_words[i] = mem[i];
  end

  // Upper bound, because the read pointer is seen late
  assign wr_used = wr_ptr - rd_ptr_seen;
  assign wr_read = rd_ptr_seen;

  // The writer checks wr_used before every write
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_en) begin
      assert (wr_used != (DEPTH_BITS+1)'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  sync_gray #(.WIDTH(DEPTH_BITS+1)) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_valid    = !rd_clear && (rd_gray != wr_gray_seen);
  assign rd_data     = mem[rd_ptr[DEPTH_BITS-1:0]];
  assign rd_ptr_next = rd_ptr + (DEPTH_BITS+1)'(rd_en && rd_valid);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
