// ============================================================================
// line_buffer.sv
// Per-line word buffer and descriptor crossing
// ============================================================================
module line_buffer import bond_pkg::*; (
  input  logic                           scan_en,

  // DSP side
  input  logic                           dsp_clk,
  input  logic                           dsp_rst_n,
  input  logic                           le_valid,
  input  logic [LINE_BITS-1:0]           le_line,
  input  logic                           le_word,
  input  logic [31:0]                    le_data,
  input  logic                           le_start,
  input  logic [13:0]                    le_seq,
  input  logic                           le_sop,
  input  logic                           le_eop,
  input  logic                           le_end,
  input  logic [1:0]                     le_bytes,
  input  logic                           le_good,
  input  logic                           le_crc_error,
  input  logic                           le_abort,
  input  logic                           le_sync_loss,
  input  logic [1:0]                     le_coding_errors,
  input  logic [1:0]                     le_sync_state,
  input  logic                           le_open,
  input  logic                           bad_line_word,
  output logic [LINES-1:0]               lb_room,
  output logic [LINES-1:0]               lb_xoff,

  // Core side
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           core_run,
  input  logic                           rd_en,
  input  logic [LINE_BITS-1:0]           rd_line,
  input  logic [5:0]                     rd_word,
  output logic [31:0]                    rd_data,
  input  logic [LINES-1:0][7:0]          rd_ptr,
  output logic [LINES-1:0][7:0]          safe_ptr,
  input  logic                           desc_pop,
  output logic                           desc_valid,
  output logic [LINE_BITS-1:0]           desc_line,
  output logic                           desc_start,
  output logic [13:0]                    desc_seq,
  output logic                           desc_sop,
  output logic                           desc_eop,
  output logic                           desc_end,
  output logic [7:0]                     desc_end_ptr,
  output logic [1:0]                     desc_bytes,
  output logic                           desc_good,
  output logic [LINES-1:0]               ev_crc_error,
  output logic [LINES-1:0]               ev_abort,
  output logic [LINES-1:0]               ev_sync_loss,
  output logic [LINES-1:0][1:0]          ev_coding_errors,
  output logic                           ev_bad_word,
  output logic [LINES-1:0][1:0]          line_sync_state,
  output logic [LINES-1:0]               line_open
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int WORD_BITS      = $clog2(LINE_WORDS);
  localparam int LINES_PER_SRAM = 256 / LINE_WORDS;
  localparam int SRAMS          = (LINES + LINES_PER_SRAM - 1) / LINES_PER_SRAM;
  localparam int SEL_BITS       = (SRAMS > 1) ? $clog2(SRAMS) : 1;
  localparam int XOFF_ON        = 24;
  localparam int XOFF_OFF       = 32;
  localparam int ROOM_MIN       = 4;

  // Descriptor FIFO: 16 entries, counted per line. An open fragment holds an
  // entry for its end record, so no push ever finds the FIFO full. A line
  // with DESC_XOFF entries queued raises its xoff, and after that the DSP can
  // start at most two more fragments, which DESC_CLAIMS covers. A start beyond
  // DESC_CLAIMS, or one without room, drops its fragment here, and its end is
  // counted as an abort.
  localparam int DESC_BITS   = 4;
  localparam int DESC_DEPTH  = 2 ** DESC_BITS;
  localparam int DESC_W      = LINE_BITS + 1 + 14 + 2 + 1 + 8 + 2 + 1;
  localparam int DESC_XOFF   = 3;
  localparam int DESC_CLAIMS = DESC_XOFF + 3;

  // Event FIFO: 8 entries. The core side pops one entry every core cycle, at
  // least twice the push rate of one a DSP cycle, so the entries in use never
  // exceed the pointer round trip of about six DSP cycles.
  localparam int EV_BITS = 3;
  localparam int EV_W    = LINE_BITS + 6;

  // ---------------------------------------------------------------------------
  // DSP side state per line
  // ---------------------------------------------------------------------------
  logic [LINES-1:0][7:0]                wr_ptr;
  logic [LINES-1:0][7:0]                rd_gray_core;
  logic [LINES-1:0][7:0]                rd_gray_seen;
  logic [LINES-1:0][7:0]                rd_ptr_seen;
  logic [LINES-1:0][7:0]                free_words;
  logic [LINES-1:0]                     frag_taken;
  logic [LINES-1:0]                     frag_refused;
  logic [LINES-1:0]                     frag_spoiled;
  logic [LINES-1:0]                     tail_held;
  logic [LINES-1:0]                     frozen;
  logic [LINES-1:0][DESC_BITS:0]        frozen_entry;
  logic [LINES-1:0][7:0]                frozen_ptr;
  logic [LINES-1:0][7:0]                pub_ptr;
  logic [LINES-1:0][7:0]                pub_gray;
  logic [LINES-1:0][2:0]                dsp_status;

  logic [DESC_BITS:0]                   desc_wr_ptr;
  logic [DESC_BITS:0]                   desc_used;
  logic [DESC_BITS:0]                   desc_unread;
  logic [DESC_BITS:0]                   desc_read;
  logic [DESC_BITS:0]                   desc_done;
  logic [DESC_DEPTH-1:0][DESC_W-1:0]    desc_words;
  logic [LINES-1:0][DESC_BITS:0]        desc_entries;
  logic [DESC_BITS:0]                   desc_free;
  logic [DESC_BITS:0]                   desc_claims;
  logic [LINE_BITS:0]                   open_count;
  logic [LINES-1:0]                     word_xoff;
  logic [LINES-1:0]                     entry_xoff;

  // ---------------------------------------------------------------------------
  // Read pointers from the core side
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LINES; l++) begin : g_free
    sync_gray #(.WIDTH(8)) u_rd_sync (
      .clk   (dsp_clk),
      .rst_n (dsp_rst_n),
      .d     (rd_gray_core[l]),
      .q     (rd_gray_seen[l])
    );

    always_comb begin
      rd_ptr_seen[l][7] = rd_gray_seen[l][7];
      for (int i = 6; i >= 0; i--) begin
        rd_ptr_seen[l][i] = rd_ptr_seen[l][i+1] ^ rd_gray_seen[l][i];
      end
    end

    assign free_words[l] = 8'(LINE_WORDS) - (wr_ptr[l] - rd_ptr_seen[l]);
  end

  // ---------------------------------------------------------------------------
  // Descriptor entries per line
  // ---------------------------------------------------------------------------
  // Popped entries are counted off one a cycle behind the read pointer, and
  // the FIFO counts as full up to the last one counted off, so an entry is
  // never overwritten before its line is known.
  logic                 desc_retire;
  logic [LINE_BITS-1:0] retire_line;

  assign desc_retire = desc_done != desc_read;
  assign retire_line = desc_words[desc_done[DESC_BITS-1:0]][DESC_W-1 -: LINE_BITS];
  assign desc_used   = desc_wr_ptr - desc_done;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      desc_done <= '0;
    end else begin
      desc_done <= desc_done + (DESC_BITS+1)'(desc_retire);
    end
  end

  // ---------------------------------------------------------------------------
  // Record handling for the addressed line
  // ---------------------------------------------------------------------------
  logic [7:0] rec_free;
  logic       rec_start;
  logic       rec_end;
  logic       rec_word;
  logic       desc_room;
  logic [1:0] desc_need;
  logic       take;
  logic       in_frag;
  logic       in_refused;
  logic       write;
  logic       spoiled;
  logic       desc_push;
  logic       ev_push;
  logic       ev_crc;
  logic       ev_abt;
  logic [7:0] end_ptr;

  assign rec_free  = free_words[le_line];
  assign rec_start = le_valid && le_start;
  assign rec_end   = le_valid && le_end;
  assign rec_word  = le_valid && le_word;

  // Room for the start record and, unless it also ends, the end record
  always_comb begin
    open_count = '0;
    for (int l = 0; l < LINES; l++) begin
      open_count = open_count + (LINE_BITS+1)'(frag_taken[l]);
    end
  end

  assign desc_need   = le_end ? 2'd1 : 2'd2;
  assign desc_free   = (DESC_BITS+1)'(DESC_DEPTH) - desc_used - (DESC_BITS+1)'(open_count);
  assign desc_claims = desc_entries[le_line] + (DESC_BITS+1)'(frag_taken[le_line]) + (DESC_BITS+1)'(desc_need);
  assign desc_room   = (desc_free >= (DESC_BITS+1)'(desc_need))
                       && (desc_claims <= (DESC_BITS+1)'(DESC_CLAIMS));

  // A taken fragment keeps one word free for its end word
  assign take       = rec_start && desc_room && (rec_free >= (le_end ? 8'd1 : 8'd2));
  assign in_frag    = rec_start ? take : frag_taken[le_line];
  assign in_refused = rec_start ? !take : frag_refused[le_line];
  assign write      = rec_word && in_frag && (rec_free >= (le_end ? 8'd1 : 8'd2));
  assign spoiled    = ((!rec_start && frag_spoiled[le_line]) || (rec_word && in_frag && !write));
  assign end_ptr    = wr_ptr[le_line] + 8'(write);

  assign desc_push = take || (rec_end && in_frag);
  assign ev_crc    = rec_end && le_crc_error && !in_refused;
  assign ev_abt    = rec_end && (in_refused || le_abort || (in_frag && spoiled && !le_crc_error));
  assign ev_push   = ev_crc || ev_abt || (le_valid && (le_sync_loss || le_coding_errors != '0)) || bad_line_word;

  // ---------------------------------------------------------------------------
  // Per-line pointers, publication and flow control
  // ---------------------------------------------------------------------------
  // The core may send a word without its end descriptor only below pub_ptr.
  // pub_ptr therefore stays below the newest word of an open fragment, and
  // below the last word of every fragment whose end record the core has not
  // yet popped. It moves by one a cycle so that its Gray code stays safe.
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic               hit;
    logic               line_write;
    logic               entry_read;
    logic [7:0]         target;
    logic [7:0]         pub_next;
    logic [7:0]         free_next;
    logic [DESC_BITS:0] entries_next;

    assign hit          = le_valid && (le_line == LINE_BITS'(l));
    assign line_write   = hit && write;
    assign entry_read   = (frozen_entry[l] - desc_wr_ptr + desc_unread) >= desc_unread;
    assign target       = frozen[l] ? frozen_ptr[l] : (wr_ptr[l] - 8'(tail_held[l]));
    assign pub_next     = pub_ptr[l] + 8'(pub_ptr[l] != target);
    assign free_next    = free_words[l] - 8'(line_write);
    assign entries_next = desc_entries[l] + (DESC_BITS+1)'(hit && desc_push)
                          - (DESC_BITS+1)'(desc_retire && retire_line == LINE_BITS'(l));

    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        wr_ptr[l]       <= '0;
        frag_taken[l]   <= 1'b0;
        frag_refused[l] <= 1'b0;
        frag_spoiled[l] <= 1'b0;
        tail_held[l]    <= 1'b0;
        frozen[l]       <= 1'b0;
        frozen_entry[l] <= '0;
        frozen_ptr[l]   <= '0;
        pub_ptr[l]      <= '0;
        pub_gray[l]     <= '0;
        dsp_status[l]   <= '0;
        lb_room[l]      <= 1'b0;
        word_xoff[l]    <= 1'b1;
        entry_xoff[l]   <= 1'b1;
        desc_entries[l] <= '0;
      end else begin
        // Fragment state
        if (hit) begin
          wr_ptr[l]       <= end_ptr;
          frag_taken[l]   <= in_frag && !le_end;
          frag_refused[l] <= in_refused && !le_end;
          frag_spoiled[l] <= spoiled && !le_end;
          tail_held[l]    <= ((!rec_start && tail_held[l]) || write) && !le_end;
          dsp_status[l]   <= {le_open, le_sync_state};
        end

        // Publication hold at unread end records
        if (hit && rec_end && in_frag) begin
          frozen[l]       <= 1'b1;
          frozen_entry[l] <= desc_wr_ptr;
          if (!frozen[l] || entry_read) begin
            frozen_ptr[l] <= end_ptr - 8'd1;
          end
        end else if (frozen[l] && entry_read) begin
          frozen[l] <= 1'b0;
        end

        pub_ptr[l]  <= pub_next;
        pub_gray[l] <= pub_next ^ (pub_next >> 1);

        // Room and xoff after this cycle's write and push
        lb_room[l] <= free_next >= 8'(ROOM_MIN);
        if (word_xoff[l]) begin
          word_xoff[l] <= free_next < 8'(XOFF_OFF);
        end else begin
          word_xoff[l] <= free_next < 8'(XOFF_ON);
        end
        desc_entries[l] <= entries_next;
        entry_xoff[l]   <= entries_next >= (DESC_BITS+1)'(DESC_XOFF);
      end
    end
  end

  assign lb_xoff = word_xoff | entry_xoff;

  // ---------------------------------------------------------------------------
  // Line memories
  // ---------------------------------------------------------------------------
  logic [SRAMS-1:0][31:0] sram_rd_data;
  logic [SEL_BITS-1:0]    rd_sel;
  logic [SEL_BITS-1:0]    rd_sel_d1;
  logic [SEL_BITS-1:0]    rd_sel_d2;
  logic [SEL_BITS-1:0]    wr_sel;

  assign wr_sel = SEL_BITS'(le_line / LINE_BITS'(LINES_PER_SRAM));
  assign rd_sel = SEL_BITS'(rd_line / LINE_BITS'(LINES_PER_SRAM));

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    sram_2p_256x32 u_sram (
      .scan_en (scan_en),
      .wr_clk  (dsp_clk),
      .wr_en   (write && (wr_sel == SEL_BITS'(s))),
      .wr_addr ({2'(le_line % LINE_BITS'(LINES_PER_SRAM)), wr_ptr[le_line][WORD_BITS-1:0]}),
      .wr_data (le_data),
      .rd_clk  (core_clk),
      .rd_en   (rd_en && (rd_sel == SEL_BITS'(s))),
      .rd_addr ({2'(rd_line % LINE_BITS'(LINES_PER_SRAM)), rd_word}),
      .rd_data (sram_rd_data[s])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_sel_d1 <= '0;
      rd_sel_d2 <= '0;
    end else begin
      rd_sel_d1 <= rd_sel;
      rd_sel_d2 <= rd_sel_d1;
    end
  end

  assign rd_data = sram_rd_data[rd_sel_d2];

  // ---------------------------------------------------------------------------
  // Descriptor and event FIFOs
  // ---------------------------------------------------------------------------
  logic [DESC_W-1:0] desc_wr_data;
  logic [DESC_W-1:0] desc_rd_data;
  logic [EV_W-1:0]   ev_wr_data;
  logic [EV_W-1:0]   ev_rd_data;
  logic              ev_valid;

  assign desc_wr_data = {le_line, take, le_seq, le_sop, le_eop, rec_end && in_frag,
                         end_ptr, le_bytes, le_good && !spoiled};

  desc_fifo #(.WIDTH(DESC_W), .DEPTH_BITS(DESC_BITS)) u_desc_fifo (
    .wr_clk   (dsp_clk),
    .wr_rst_n (dsp_rst_n),
    .wr_en    (desc_push),
    .wr_data  (desc_wr_data),
    .wr_ptr   (desc_wr_ptr),
    .wr_used  (desc_unread),
    .wr_read  (desc_read),
    .wr_words (desc_words),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (!core_run),
    .rd_en    (desc_pop),
    .rd_valid (desc_valid),
    .rd_data  (desc_rd_data)
  );

  assign {desc_line, desc_start, desc_seq, desc_sop, desc_eop, desc_end,
          desc_end_ptr, desc_bytes, desc_good} = desc_rd_data;

  assign ev_wr_data = {le_line, ev_crc, ev_abt, le_valid && le_sync_loss,
                       le_valid ? le_coding_errors : 2'd0, bad_line_word};

  desc_fifo #(.WIDTH(EV_W), .DEPTH_BITS(EV_BITS)) u_event_fifo (
    .wr_clk   (dsp_clk),
    .wr_rst_n (dsp_rst_n),
    .wr_en    (ev_push),
    .wr_data  (ev_wr_data),
    .wr_ptr   (),
    .wr_used  (),
    .wr_read  (),
    .wr_words (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (!core_run),
    .rd_en    (1'b1),
    .rd_valid (ev_valid),
    .rd_data  (ev_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Core side: pointers
  // ---------------------------------------------------------------------------
  logic [LINES-1:0][7:0] pub_gray_seen;

  for (genvar l = 0; l < LINES; l++) begin : g_core
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rd_gray_core[l] <= '0;
      end else begin
        rd_gray_core[l] <= rd_ptr[l] ^ (rd_ptr[l] >> 1);
      end
    end

    sync_gray #(.WIDTH(8)) u_pub_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (pub_gray[l]),
      .q     (pub_gray_seen[l])
    );

    always_comb begin
      safe_ptr[l][7] = pub_gray_seen[l][7];
      for (int i = 6; i >= 0; i--) begin
        safe_ptr[l][i] = safe_ptr[l][i+1] ^ pub_gray_seen[l][i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: counter events
  // ---------------------------------------------------------------------------
  logic [LINE_BITS-1:0] ev_line;

  assign ev_line = ev_rd_data[EV_W-1 -: LINE_BITS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_crc_error     <= '0;
      ev_abort         <= '0;
      ev_sync_loss     <= '0;
      ev_coding_errors <= '0;
      ev_bad_word      <= 1'b0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        ev_crc_error[l]     <= ev_valid && (ev_line == LINE_BITS'(l)) && ev_rd_data[5];
        ev_abort[l]         <= ev_valid && (ev_line == LINE_BITS'(l)) && ev_rd_data[4];
        ev_sync_loss[l]     <= ev_valid && (ev_line == LINE_BITS'(l)) && ev_rd_data[3];
        ev_coding_errors[l] <= (ev_valid && (ev_line == LINE_BITS'(l))) ? ev_rd_data[2:1] : 2'd0;
      end
      ev_bad_word <= ev_valid && ev_rd_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: line status
  // ---------------------------------------------------------------------------
  // The two state bits may change together, so a value is taken only after it
  // has been seen in two consecutive cycles.
  for (genvar l = 0; l < LINES; l++) begin : g_status
    logic [2:0] seen;
    logic [2:0] seen_d;

    sync_gray #(.WIDTH(3)) u_status_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (dsp_status[l]),
      .q     (seen)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        seen_d             <= '0;
        line_sync_state[l] <= '0;
        line_open[l]       <= 1'b0;
      end else begin
        seen_d <= seen;
        if (seen == seen_d) begin
          {line_open[l], line_sync_state[l]} <= seen;
        end
      end
    end
  end

endmodule
