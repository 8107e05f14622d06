// ============================================================================
// link_rx.sv
// Link input registers and port abort marker
// ============================================================================
module link_rx import bond_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Partition link
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [31:0] link_data,
  input  logic [3:0]  link_line,
  input  logic        link_first,
  input  logic        link_last,
  input  logic [1:0]  link_bytes,
  input  logic [13:0] link_seq,
  input  logic        link_sop,
  input  logic        link_eop,
  input  logic        link_good,
  input  logic        link_up,

  // Head entry towards the assembler
  output logic        head_valid,
  output logic        head_marker,
  output logic [31:0] head_data,
  output logic [3:0]  head_line,
  output logic        head_first,
  output logic        head_last,
  output logic [1:0]  head_bytes,
  output logic [13:0] head_seq,
  output logic        head_sop,
  output logic        head_eop,
  output logic        head_good,
  input  logic        head_pop,

  output logic        port_up
);

  // ==========================================================================
  // Entry store
  // ==========================================================================
  // The three entries are the link input registers. The ready rule keeps at
  // most two words inside, so the third entry always has room for the abort
  // marker written when link_up falls. Entries are written in rotation and
  // read through a one-hot head pointer, so the late pop from the assembler
  // reaches only the pointers and the count, never the entries' enables.
  localparam int DEPTH = 3;
  localparam int WIDTH = 54 + LINE_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            write_at;
  logic [DEPTH-1:0]            read_at;
  logic [1:0]                  count;

  logic                        word_in;
  logic                        marker_in;
  logic                        push;
  logic [2:0]                  count_push;
  logic [1:0]                  count_next;
  logic [WIDTH-1:0]            push_data;

  assign word_in   = link_valid & link_ready & link_up;
  assign marker_in = port_up & ~link_up;
  assign push      = word_in | marker_in;

  // Only the line bits that the partition can drive are stored
  assign push_data = {marker_in, link_data, link_line[LINE_BITS-1:0], link_first, link_last, link_bytes,
                      link_seq, link_sop, link_eop, link_good};

  assign count_push = {1'b0, count} + {2'b0, push};
  assign count_next = 2'(head_pop ? count_push - 3'd1 : count_push);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[e] <= '0;
      end else if (push & write_at[e]) begin
        entry[e] <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_at   <= DEPTH'(1);
      read_at    <= DEPTH'(1);
      count      <= '0;
      link_ready <= 1'b0;
      port_up    <= 1'b0;
    end else begin
      if (push) begin
        write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
      end
      if (head_pop) begin
        read_at <= {read_at[DEPTH-2:0], read_at[DEPTH-1]};
      end
      count      <= count_next;
      link_ready <= head_pop ? (count_push <= 3'd2) : (count_push <= 3'd1);
      port_up    <= link_up;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  logic [WIDTH-1:0]     head_entry;
  logic [LINE_BITS-1:0] head_line_bits;

  assign head_valid = (count != 2'd0);

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry |= entry[e] & {WIDTH{read_at[e]}};
    end
  end

  assign {head_marker, head_data, head_line_bits, head_first, head_last, head_bytes,
          head_seq, head_sop, head_eop, head_good} = head_entry;

  assign head_line = 4'(head_line_bits);

  // ==========================================================================
  // Checks
  // ==========================================================================
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> (count < 2'd3) || head_pop;
  endproperty
  assert property (no_overflow);

  property pointers_one_hot;
    @(posedge clk) disable iff (!rst_n)
      $onehot(write_at) && $onehot(read_at);
  endproperty
  assert property (pointers_one_hot);

  // The write pointer leads the head pointer by the count
  property pointers_apart;
    @(posedge clk) disable iff (!rst_n)
      (count == 2'd0 && write_at == read_at) ||
      (count == 2'd1 && write_at == {read_at[DEPTH-2:0], read_at[DEPTH-1]}) ||
      (count == 2'd2 && read_at == {write_at[DEPTH-2:0], write_at[DEPTH-1]}) ||
      (count == 2'd3 && write_at == read_at);
  endproperty
  assert property (pointers_apart);

  property pop_only_valid;
    @(posedge clk) disable iff (!rst_n)
      head_pop |-> head_valid;
  endproperty
  assert property (pop_only_valid);

endmodule
