// ============================================================================
// line_engine.sv
// Per-line codeword sync and fragment recovery
// ============================================================================
module line_engine import bond_pkg::*; (
  input  logic                 dsp_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Words from port_rx
  input  logic                 rx_valid,
  input  logic [LINE_BITS-1:0] rx_line,
  input  logic [15:0]          rx_data,

  // Line buffer space and line enables
  input  logic [LINES-1:0]     lb_room,
  input  logic [LINES-1:0]     line_enable,

  // Records to the line buffer
  output logic                 le_valid,
  output logic [LINE_BITS-1:0] le_line,
  output logic                 le_word,
  output logic [31:0]          le_data,
  output logic                 le_start,
  output logic [13:0]          le_seq,
  output logic                 le_sop,
  output logic                 le_eop,
  output logic                 le_end,
  output logic [1:0]           le_bytes,
  output logic                 le_good,
  output logic                 le_crc_error,
  output logic                 le_abort,
  output logic                 le_sync_loss,
  output logic [1:0]           le_coding_errors,
  output logic [1:0]           le_sync_state,
  output logic                 le_open
);

  // ---------------------------------------------------------------------------
  // Line coding
  // ---------------------------------------------------------------------------
  localparam logic [7:0] SYNC_DATA      = 8'h0F;
  localparam logic [7:0] SYNC_CONTROL   = 8'hF0;
  localparam logic [7:0] IDLE_CHAR      = 8'h00;
  localparam logic [7:0] START_CHAR     = 8'h50;
  localparam logic [7:0] END_FIRST      = 8'h10;
  localparam logic [7:0] END_LAST       = 8'h4F;
  localparam logic [6:0] CODEWORD_LAST  = 7'd64;
  localparam logic [9:0] PACKET_LIMIT   = 10'(MAX_FRAG_BYTES + 4);
  localparam logic [9:0] PACKET_MINIMUM = 10'd5;
  localparam logic [15:0] CRC_POLY      = 16'h1021;
  localparam logic [15:0] CRC_INIT      = 16'hFFFF;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } sync_state_t;

  // Decoding position inside a codeword after its sync octet.
  // Only the phases that carry packet octets have odd codes, because the
  // second octet's packing then waits on one bit of the first octet's phase.
  typedef enum logic [2:0] {
    PHASE_FIRST   = 3'd0,
    PHASE_TAIL    = 3'd1,
    PHASE_IDLE    = 3'd2,
    PHASE_DATA    = 3'd3,
    PHASE_SKIP    = 3'd4,
    PHASE_REMNANT = 3'd6
  } phase_t;

  // Pending holds payload and trailing octets, earliest at the top.
  // The last two octets of an open packet may be its TC-CRC, so they are
  // only packed once the end is known or further octets have arrived.
  // Sync count is the good sync octets seen in PRESYNC and one bad one in SYNC.
  typedef struct packed {
    sync_state_t sync_state;
    logic        sync_count;
    logic [6:0]  position;
    phase_t      phase;
    logic [5:0]  remaining;
    logic        open;
    logic        dropped;
    logic [9:0]  length;
    logic [15:0] crc;
    logic [47:0] pending;
    logic [2:0]  pending_count;
    logic        end_waiting;
    logic        end_good;
  } context_t;

  function automatic logic [15:0] crc_octet(input logic [15:0] crc, input logic [7:0] octet);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (value[15] ^ octet[bit_index]) begin
        value = {value[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  context_t                 bank [LINES];
  context_t                 s2_context;
  context_t                 next_context;
  logic                     s2_valid;
  logic [LINE_BITS-1:0]     s2_line;
  logic [15:0]              s2_data;

  logic                     record_valid;
  logic                     record_word;
  logic [31:0]              record_data;
  logic                     record_start;
  logic [15:0]              record_header;
  logic                     record_end;
  logic [1:0]               record_bytes;
  logic                     record_good;
  logic                     record_crc_error;
  logic                     record_abort;
  logic                     record_sync_loss;
  logic [1:0]               record_coding_errors;

  context_t                 read_context;
  logic [LINES-1:0]         parked;
  logic [LINES-1:0]         end_cleared;
  logic [LINES-1:0]         open_cleared;
  logic [LINES-1:0]         end_waiting;
  logic [LINES-1:0]         packet_open;
  logic [LINES-1:0]         close_wanted;
  logic [LINES-1:0]         close_ready;
  logic [LINES-1:0]         close_take;
  logic                     close_valid;
  logic                     close_emit;

  // ---------------------------------------------------------------------------
  // Stage 1: context read with bypass
  // ---------------------------------------------------------------------------
  // The flags of a close apply until the line's next word is read
  always_comb begin
    read_context = bank[rx_line];
    if (end_cleared[rx_line]) begin
      read_context.end_waiting = 1'b0;
    end
    if (open_cleared[rx_line]) begin
      read_context.open  = 1'b0;
      read_context.phase = PHASE_SKIP;
    end
  end

  // A word that follows a word of the same line takes the context that
  // stage 2 writes back in this cycle, because the bank still holds the old one.
  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_line    <= '0;
      s2_data    <= '0;
      s2_context <= '0;
    end else begin
      s2_valid <= rx_valid && !parked[rx_line];
      s2_line  <= rx_line;
      s2_data  <= rx_data;
      if (s2_valid && s2_line == rx_line) begin
        s2_context <= next_context;
      end else begin
        s2_context <= read_context;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: two octets through sync, delineation and packing
  // ---------------------------------------------------------------------------
  always_comb begin
    context_t    state;
    logic [63:0] work;
    logic [3:0]  work_count;
    logic [63:0] finish_work;
    logic [3:0]  finish_count;
    logic [3:0]  unconfirmed;
    logic [7:0]  octet;
    logic        is_sync;
    logic        packet_octet;
    logic        packet_end;
    logic        packet_abort;
    logic        packet_begin;
    logic        too_long;
    logic        start;
    logic        finish;
    logic        finish_abort;
    logic        finish_short;
    logic        finish_good;
    logic        finish_started;
    logic        room;

    state                = s2_context;
    state.end_waiting    = 1'b0;
    work                 = {s2_context.pending, 16'h0000};
    work_count           = {1'b0, s2_context.pending_count};
    finish_work          = '0;
    finish_count         = '0;
    unconfirmed          = '0;
    start                = 1'b0;
    finish               = 1'b0;
    finish_abort         = 1'b0;
    finish_short         = 1'b0;
    finish_good          = 1'b0;
    finish_started       = 1'b0;
    room                 = lb_room[s2_line];
    record_header        = '0;
    record_sync_loss     = 1'b0;
    record_coding_errors = '0;

    for (int index = 0; index < 2; index++) begin
      octet        = (index == 0) ? s2_data[15:8] : s2_data[7:0];
      is_sync      = (octet == SYNC_DATA) || (octet == SYNC_CONTROL);
      packet_octet = 1'b0;
      packet_end   = 1'b0;
      packet_abort = 1'b0;
      packet_begin = 1'b0;
      too_long     = 1'b0;

      // Codeword sync and control characters
      unique case (state.sync_state)
        HUNT: begin
          if (is_sync) begin
            state.sync_state = PRESYNC;
            state.sync_count = 1'b0;
            state.position   = 7'd1;
          end
        end

        PRESYNC: begin
          if (state.position == 7'd0) begin
            if (!is_sync) begin
              state.sync_state = HUNT;
            end else if (state.sync_count) begin
              state.sync_state = SYNC;
              state.sync_count = 1'b0;
              if (octet == SYNC_CONTROL) begin
                state.phase = PHASE_FIRST;
              end else begin
                state.phase          = PHASE_SKIP;
                record_coding_errors = record_coding_errors + 2'd1;
              end
            end else begin
              state.sync_count = 1'b1;
            end
          end
          state.position = (state.position == CODEWORD_LAST) ? 7'd0 : state.position + 7'd1;
        end

        SYNC: begin
          if (state.position == 7'd0) begin
            if (is_sync) begin
              state.sync_count = 1'b0;
              if (octet == SYNC_CONTROL) begin
                state.phase = PHASE_FIRST;
              end else if (state.open) begin
                state.phase = PHASE_DATA;
              end else begin
                state.phase          = PHASE_SKIP;
                record_coding_errors = record_coding_errors + 2'd1;
              end
            end else begin
              state.phase          = PHASE_SKIP;
              packet_abort         = 1'b1;
              record_coding_errors = record_coding_errors + 2'd1;
              if (state.sync_count) begin
                state.sync_state = HUNT;
                record_sync_loss = 1'b1;
              end else begin
                state.sync_count = 1'b1;
              end
            end
          end else begin
            unique case (state.phase)
              PHASE_FIRST: begin
                if (state.open) begin
                  if (octet >= END_FIRST && octet <= END_LAST) begin
                    state.remaining = 6'(octet - END_FIRST);
                    if (octet == END_FIRST) begin
                      packet_end  = 1'b1;
                      state.phase = PHASE_IDLE;
                    end else begin
                      state.phase = PHASE_TAIL;
                    end
                  end else begin
                    state.phase          = PHASE_SKIP;
                    packet_abort         = 1'b1;
                    record_coding_errors = record_coding_errors + 2'd1;
                  end
                end else if (octet == IDLE_CHAR) begin
                  state.phase = PHASE_IDLE;
                end else if (octet == START_CHAR) begin
                  state.phase  = PHASE_DATA;
                  packet_begin = 1'b1;
                end else if (octet >= END_FIRST && octet <= END_LAST) begin
                  // This ends a packet that began before SYNC or reset or was
                  // aborted. Its last octets are skipped and decoding goes on.
                  state.remaining = 6'(octet - END_FIRST);
                  if (octet == END_FIRST) begin
                    state.phase = PHASE_IDLE;
                  end else begin
                    state.phase = PHASE_REMNANT;
                  end
                end else begin
                  state.phase          = PHASE_SKIP;
                  record_coding_errors = record_coding_errors + 2'd1;
                end
              end

              PHASE_TAIL: begin
                packet_octet    = 1'b1;
                state.remaining = state.remaining - 6'd1;
                if (state.remaining == 6'd0) begin
                  packet_end  = 1'b1;
                  state.phase = PHASE_IDLE;
                end
              end

              PHASE_REMNANT: begin
                state.remaining = state.remaining - 6'd1;
                if (state.remaining == 6'd0) begin
                  state.phase = PHASE_IDLE;
                end
              end

              PHASE_IDLE: begin
                if (octet == START_CHAR) begin
                  state.phase  = PHASE_DATA;
                  packet_begin = 1'b1;
                end else if (octet != IDLE_CHAR) begin
                  state.phase          = PHASE_SKIP;
                  record_coding_errors = record_coding_errors + 2'd1;
                end
              end

              PHASE_DATA: begin
                packet_octet = 1'b1;
              end

              default: begin
              end
            endcase
          end
          state.position = (state.position == CODEWORD_LAST) ? 7'd0 : state.position + 7'd1;
        end

        default: begin
          state.sync_state = HUNT;
        end
      endcase

      // Packet octet: header, payload or TC-CRC
      if (packet_octet && !state.dropped) begin
        if (state.length == PACKET_LIMIT) begin
          too_long = 1'b1;
        end else begin
          state.crc = crc_octet(state.crc, octet);
          if (state.length == 10'd0) begin
            work[63:56] = octet;
          end else if (state.length == 10'd1) begin
            start         = 1'b1;
            record_header = {work[63:56], octet};
          end else begin
            // Octet lanes are decoded with constant selects. A variable
            // part-select here becomes a negative-offset shift in the generic
            // netlist of the mutant check, which the simulator reads as zero.
            for (int lane = 0; lane < 8; lane++) begin
              if (work_count == 4'(lane)) begin
                work[63 - 8 * lane -: 8] = octet;
              end
            end
            work_count = work_count + 4'd1;
          end
          state.length = state.length + 10'd1;
        end
      end

      // Packet end or abort
      if (packet_end || packet_abort || too_long) begin
        if (state.open && !state.dropped) begin
          finish         = 1'b1;
          finish_abort   = packet_abort || too_long;
          finish_short   = state.length < PACKET_MINIMUM;
          finish_good    = (state.crc == 16'h0000) && !finish_short;
          finish_started = state.length >= 10'd2;
          finish_work    = work;
          finish_count   = work_count;
        end
        if (too_long) begin
          state.dropped = 1'b1;
        end else begin
          state.open = 1'b0;
        end
      end

      // Packet begin after S
      if (packet_begin) begin
        state.open    = 1'b1;
        state.dropped = 1'b0;
        state.length  = '0;
        state.crc     = CRC_INIT;
        work_count    = '0;
      end
    end

    // Record and packing
    record_word      = 1'b0;
    record_data      = work[63:32];
    record_end       = 1'b0;
    record_bytes     = 2'd3;
    record_good      = 1'b0;
    record_crc_error = 1'b0;
    record_abort     = 1'b0;
    record_start     = start || (finish && !finish_started);

    if (s2_context.end_waiting) begin
      record_word      = 1'b1;
      record_data      = s2_context.pending[47:16];
      record_end       = 1'b1;
      record_bytes     = 2'd0;
      record_good      = s2_context.end_good;
      record_crc_error = !s2_context.end_good;
    end else if (finish) begin
      record_word = 1'b1;
      record_data = finish_work[63:32];
      record_end  = 1'b1;
      if (finish_abort) begin
        record_abort = 1'b1;
      end else if (finish_short) begin
        record_crc_error = 1'b1;
      end else if (finish_count == 4'd7) begin
        // Five payload octets are left after C_1 and the last octet in one
        // word. The full word goes now and the end waits in the context. It
        // leaves through the close path in the first free cycle, or with the
        // next word of this line if that comes first, which then never
        // carries a record of its own.
        if (room) begin
          record_end        = 1'b0;
          state.end_waiting = 1'b1;
          state.end_good    = finish_good;
          work              = finish_work << 32;
          work_count        = 4'd3;
        end else begin
          record_abort = 1'b1;
        end
      end else begin
        record_bytes     = 2'(finish_count - 4'd3);
        record_good      = finish_good;
        record_crc_error = !finish_good;
      end
    end else if (state.open && !state.dropped) begin
      if (state.phase == PHASE_TAIL) begin
        unconfirmed = (state.remaining >= 6'd2 || work_count == 4'd0) ? 4'd0 : 4'd1;
      end else begin
        unconfirmed = (work_count >= 4'd2) ? 4'd2 : work_count;
      end
      if (work_count - unconfirmed >= 4'd5) begin
        record_word = 1'b1;
        if (room) begin
          work       = work << 32;
          work_count = work_count - 4'd4;
        end else begin
          record_end    = 1'b1;
          record_abort  = 1'b1;
          state.dropped = 1'b1;
        end
      end
    end

    state.pending       = work[63:16];
    state.pending_count = work_count[2:0];
    next_context        = state;

    record_valid = s2_valid && (record_word || record_start || record_sync_loss
                                || record_coding_errors != '0
                                || state.sync_state != s2_context.sync_state
                                || state.open != s2_context.open);
  end

  // ---------------------------------------------------------------------------
  // Context banks, one clock gate per line
  // ---------------------------------------------------------------------------
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic     write_enable;
    logic     bank_clk;
    context_t stored;

    assign write_enable = s2_valid && (s2_line == LINE_BITS'(line));

    clock_gate u_gate (
      .clk       (dsp_clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next_context;
      end
    end

    assign bank[line] = stored;
  end

  // ---------------------------------------------------------------------------
  // Close of disabled lines and waiting end records
  // ---------------------------------------------------------------------------
  // A disabled line is parked, so its words are dropped here too and its bank
  // holds still. The close record then ends its packet as a sync loss would.
  // The line stays parked after its enable returns until that record has
  // left, so that no record of its new words can overtake it. A close sets
  // flags of the line instead of writing its bank, because a second write
  // port on every context would cost far more than stage 1 applying them.
  //
  // The waiting end record of an enabled line leaves the same way, without
  // parking the line. It is taken only while neither stage holds a word of
  // the line and stage 2 writes no record, so the record register is free in
  // the next cycle and the close record leaves at once, ahead of any later
  // record of the line.
  logic [LINE_BITS-1:0] close_index;
  logic                 chosen_end_waiting;
  logic                 chosen_end_good;
  logic                 chosen_open;
  logic                 chosen_short;
  logic [7:0]           chosen_octet;
  logic [1:0]           chosen_sync_state;
  logic                 chosen_abort;
  logic [LINE_BITS-1:0] close_line;
  logic                 close_end;
  logic                 close_start;
  logic [7:0]           close_octet;
  logic [1:0]           close_bytes;
  logic                 close_good;
  logic                 close_crc_error;
  logic                 close_abort;
  logic [1:0]           close_sync_state;
  logic                 close_open;

  // Lowest line with something to close
  always_comb begin
    close_index = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (close_ready[l]) begin
        close_index = LINE_BITS'(l);
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_close
    assign end_waiting[l]  = bank[l].end_waiting && !end_cleared[l];
    assign packet_open[l]  = bank[l].open && !open_cleared[l];
    assign close_wanted[l] = end_waiting[l] || packet_open[l];

    // Stage 2's record decision comes late in the cycle, so it only gates
    // the take and stays off the choice of the line
    assign close_ready[l]  = parked[l] ? close_wanted[l] :
                             end_waiting[l] && !(rx_valid && rx_line == LINE_BITS'(l)) &&
                             !(s2_valid && s2_line == LINE_BITS'(l));
    assign close_take[l]   = !close_valid && close_ready[l] && (close_index == LINE_BITS'(l)) &&
                             (parked[l] || !record_valid);

    always_ff @(posedge dsp_clk or negedge rst_n) begin
      if (!rst_n) begin
        parked[l]       <= 1'b0;
        end_cleared[l]  <= 1'b0;
        open_cleared[l] <= 1'b0;
      end else begin
        parked[l] <= !line_enable[l]
                     || (parked[l] && (close_wanted[l] || (close_valid && close_line == LINE_BITS'(l))));

        // One step a close, the waiting end record before the open packet
        if (close_take[l]) begin
          end_cleared[l]  <= end_waiting[l] || end_cleared[l];
          open_cleared[l] <= !end_waiting[l] || open_cleared[l];
        end else if (rx_valid && !parked[l] && rx_line == LINE_BITS'(l)) begin
          end_cleared[l]  <= 1'b0;
          open_cleared[l] <= 1'b0;
        end

        // The rest of the codeword is skipped on every re-enable, as after a
        // coding error, since words of the line may have been dropped
        if (parked[l] && !bank[l].open) begin
          open_cleared[l] <= 1'b1;
        end
      end
    end
  end

  // Fields of the chosen line
  assign chosen_end_waiting = end_waiting[close_index];
  assign chosen_end_good    = bank[close_index].end_good;
  assign chosen_open        = packet_open[close_index];
  assign chosen_short       = bank[close_index].length < 10'd2;
  assign chosen_octet       = bank[close_index].pending[47:40];
  assign chosen_sync_state  = bank[close_index].sync_state;
  assign chosen_abort       = !chosen_end_waiting && chosen_open && !bank[close_index].dropped;

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid      <= 1'b0;
      close_line       <= '0;
      close_end        <= 1'b0;
      close_start      <= 1'b0;
      close_octet      <= '0;
      close_bytes      <= '0;
      close_good       <= 1'b0;
      close_crc_error  <= 1'b0;
      close_abort      <= 1'b0;
      close_sync_state <= HUNT;
      close_open       <= 1'b0;
    end else if (close_take != '0) begin
      close_valid      <= 1'b1;
      close_line       <= close_index;
      close_end        <= chosen_end_waiting || chosen_abort;
      close_start      <= chosen_abort && chosen_short;
      close_octet      <= chosen_octet;
      close_bytes      <= chosen_end_waiting ? 2'd0 : 2'd3;
      close_good       <= chosen_end_waiting && chosen_end_good;
      close_crc_error  <= chosen_end_waiting && !chosen_end_good;
      close_abort      <= chosen_abort;
      close_sync_state <= chosen_sync_state;
      close_open       <= chosen_end_waiting && chosen_open;
    end else if (close_emit) begin
      close_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------
  logic                 decoded_valid;
  logic [LINE_BITS-1:0] decoded_line;
  logic                 decoded_word;
  logic [31:0]          decoded_data;
  logic                 decoded_start;
  logic [13:0]          decoded_seq;
  logic                 decoded_sop;
  logic                 decoded_eop;
  logic                 decoded_end;
  logic [1:0]           decoded_bytes;
  logic                 decoded_good;
  logic                 decoded_crc_error;
  logic                 decoded_abort;
  logic                 decoded_sync_loss;
  logic [1:0]           decoded_coding_errors;
  logic [1:0]           decoded_sync_state;
  logic                 decoded_open;

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid         <= 1'b0;
      decoded_line          <= '0;
      decoded_word          <= 1'b0;
      decoded_data          <= '0;
      decoded_start         <= 1'b0;
      decoded_seq           <= '0;
      decoded_sop           <= 1'b0;
      decoded_eop           <= 1'b0;
      decoded_end           <= 1'b0;
      decoded_bytes         <= '0;
      decoded_good          <= 1'b0;
      decoded_crc_error     <= 1'b0;
      decoded_abort         <= 1'b0;
      decoded_sync_loss     <= 1'b0;
      decoded_coding_errors <= '0;
      decoded_sync_state    <= HUNT;
      decoded_open          <= 1'b0;
    end else begin
      decoded_valid         <= record_valid;
      decoded_line          <= s2_line;
      decoded_word          <= s2_valid && record_word;
      decoded_data          <= record_data;
      decoded_start         <= s2_valid && record_start;
      decoded_seq           <= record_header[13:0];
      decoded_sop           <= record_header[15];
      decoded_eop           <= record_header[14];
      decoded_end           <= s2_valid && record_end;
      decoded_bytes         <= record_bytes;
      decoded_good          <= record_good;
      decoded_crc_error     <= record_crc_error;
      decoded_abort         <= record_abort;
      decoded_sync_loss     <= s2_valid && record_sync_loss;
      decoded_coding_errors <= s2_valid ? record_coding_errors : 2'd0;
      decoded_sync_state    <= next_context.sync_state;
      decoded_open          <= next_context.open;
    end
  end

  // ---------------------------------------------------------------------------
  // Records to the line buffer
  // ---------------------------------------------------------------------------
  // A close record takes a cycle without a decoded record. The choice rests on
  // a register, so it stays off the stage 2 paths.
  assign close_emit = close_valid && !decoded_valid;

  assign le_valid         = decoded_valid || close_valid;
  assign le_line          = close_emit ? close_line : decoded_line;
  assign le_word          = close_emit ? close_end : decoded_word;
  assign le_data          = close_emit ? {close_octet, 24'h000000} : decoded_data;
  assign le_start         = close_emit ? close_start : decoded_start;
  assign le_seq           = close_emit ? '0 : decoded_seq;
  assign le_sop           = !close_emit && decoded_sop;
  assign le_eop           = !close_emit && decoded_eop;
  assign le_end           = close_emit ? close_end : decoded_end;
  assign le_bytes         = close_emit ? close_bytes : decoded_bytes;
  assign le_good          = close_emit ? close_good : decoded_good;
  assign le_crc_error     = close_emit ? close_crc_error : decoded_crc_error;
  assign le_abort         = close_emit ? close_abort : decoded_abort;
  assign le_sync_loss     = !close_emit && decoded_sync_loss;
  assign le_coding_errors = close_emit ? 2'd0 : decoded_coding_errors;
  assign le_sync_state    = close_emit ? close_sync_state : decoded_sync_state;
  assign le_open          = close_emit ? close_open : decoded_open;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  property close_alone;
    @(posedge dsp_clk) disable iff (!rst_n)
      s2_valid |-> !close_take[s2_line];
  endproperty
  assert property (close_alone);

  // The end record of an enabled line leaves in the cycle after its take
  property end_close_at_once;
    @(posedge dsp_clk) disable iff (!rst_n)
      close_take[close_index] && !parked[close_index] |=> close_emit;
  endproperty
  assert property (end_close_at_once);

endmodule
