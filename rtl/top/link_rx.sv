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
  // marker written when link_up falls. Entries shift towards entry 0, which
  // is the head, so the assembler decodes a register and not a multiplexer.
  localparam int DEPTH = 3;
  localparam int WIDTH = 54 + LINE_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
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

  // The pop comes late from the assembler across the die, so the entry
  // enables and the count are prepared for both outcomes and the pop only
  // selects between them. An entry that loads takes the new word, with or
  // without a pop, and an entry that shifts never meets a load of its own,
  // so the data inputs do not wait for the pop.
  assign count_push = {1'b0, count} + {2'b0, push};
  assign count_next = 2'(head_pop ? count_push - 3'd1 : count_push);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             load_stay;
    logic             load_pop;
    logic             shift;
    logic [WIDTH-1:0] entry_in;

    assign load_stay = push & (count == 2'(e));
    assign load_pop  = push & (count == 2'(e + 1));
    if (e < DEPTH - 1) begin : g_shift
      assign shift    = (count > 2'(e + 1));
      assign entry_in = (load_stay | load_pop) ? push_data : entry[e+1];
    end else begin : g_last
      assign shift    = 1'b0;
      assign entry_in = push_data;
    end

    // The last entry loads every push once two words are held, because an
    // entry at or above count holds nothing, so its enable does not wait for
    // the pop.
    logic enable;
    if (e < DEPTH - 1) begin : g_enable_pop
      assign enable = head_pop ? (load_pop | shift) : load_stay;
    end else begin : g_enable_push
      assign enable = push & count[1];
    end

    // The entries hold their value through a data enable and not a clock
    // gate. The pop and the abort reach the enable late from the assembler,
    // and a gate would take them a full gate insertion delay earlier.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[e] <= '0;
      end else if (enable) begin
        entry[e] <= entry_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      link_ready <= 1'b0;
      port_up    <= 1'b0;
    end else begin
      count      <= count_next;
      link_ready <= head_pop ? (count_push <= 3'd2) : (count_push <= 3'd1);
      port_up    <= link_up;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_valid = (count != 2'd0);

  logic [LINE_BITS-1:0] head_line_bits;

  assign {head_marker, head_data, head_line_bits, head_first, head_last, head_bytes,
          head_seq, head_sop, head_eop, head_good} = entry[0];

  assign head_line = 4'(head_line_bits);

  // ==========================================================================
  // Checks
  // ==========================================================================
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      push |-> (count < 2'd3) || head_pop;
  endproperty
  assert property (no_overflow);

  property pop_only_valid;
    @(posedge clk) disable iff (!rst_n)
      head_pop |-> head_valid;
  endproperty
  assert property (pop_only_valid);

endmodule
