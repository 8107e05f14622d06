// ============================================================================
// line_encoder.sv
// 64/65-octet codeword stream of one DSP line
// ============================================================================
class line_encoder;

  localparam byte unsigned MARK_NONE  = 0;
  localparam byte unsigned MARK_START = 1;
  localparam byte unsigned MARK_END   = 2;
  localparam byte unsigned MARK_CHUNK = 3;

  int             port;
  int             line;
  frame_source    source;
  tb_fragment     forced[$];

  // codeword being sent
  byte unsigned   codeword[65];
  byte unsigned   mark_kind[65];
  tb_fragment     mark_fragment[65];
  int             position;

  // packet being sent
  byte unsigned   packet[$];
  int             packet_index;
  tb_fragment     packet_fragment;
  bit             open;

  // stream control
  int             idle_codewords;
  bit             hold;
  int             bad_sync_count;
  bit             bad_control_pending;
  bit             all_data_pending;
  int             gap_percent;
  bit             sync_loss_pending;
  int             sync_loss_stage;
  tb_fragment     sync_loss_fragment;
  tb_fragment     bad_control_fragment;
  longint         octets_sent;
  longint         codewords_sent;
  tb_fragment     last_started;

  // whole codewords sent ahead of the built ones, 65 octets each
  byte unsigned   injected[$];

  // headers and intact last octets as sent, never cleared
  tb_fragment     headers_sent[$];
  tb_fragment     ends_sent[$];

  function new(int port, int line);
    this.port            = port;
    this.line            = line;
    this.source          = null;
    this.hold            = 1'b0;
    this.gap_percent     = 0;
    this.octets_sent     = 0;
    this.codewords_sent  = 0;
    restart(4);
  endfunction

  // Fresh stream: the next octet opens a codeword, no packet is open. A
  // packet already placed in the dropped part of the codeword is never sent.
  function void restart(int idle);
    tb_fragment unsent;
    for (int i = (position < 65 ? position : 65); i < 65; i++) begin
      unsent = mark_fragment[i];
      if (mark_kind[i] == MARK_START && unsent != null) begin
        if (!unsent.started) begin
          if (unsent.fate != bond_tb_pkg::FATE_EXTRA) begin
            unsent.fate = bond_tb_pkg::FATE_LOST;
          end
          unsent.line_fate = bond_tb_pkg::FATE_LOST;
        end
      end
    end
    position            = 65;
    open                = 1'b0;
    packet.delete();
    packet_index        = 0;
    packet_fragment     = null;
    idle_codewords      = idle;
    bad_sync_count      = 0;
    bad_control_pending = 1'b0;
    all_data_pending    = 1'b0;
    sync_loss_pending   = 1'b0;
    sync_loss_stage     = 0;
    sync_loss_fragment  = null;
    bad_control_fragment = null;
    last_started        = null;
    injected.delete();
  endfunction

  // Fragment whose packet is open on the line, if any
  function tb_fragment open_fragment();
    return open ? packet_fragment : null;
  endfunction

  // --------------------------------------------------------------------------
  // Packet supply
  // --------------------------------------------------------------------------
  function tb_fragment take_fragment();
    tb_fragment fragment;
    if (hold || idle_codewords > 0 || all_data_pending || sync_loss_stage > 0) begin
      return null;
    end
    if (forced.size() > 0) begin
      fragment      = forced.pop_front();
      fragment.port = port;
      fragment.line = line;
      return fragment;
    end
    if (source == null) begin
      return null;
    end
    return source.next_fragment(port, line);
  endfunction

  function void put_packet_octet(int index);
    int payload_index;
    codeword[index] = packet[packet_index];
    payload_index   = packet_index - 2;
    if (packet_index == packet.size() - 1) begin
      mark_kind[index]     = MARK_END;
      mark_fragment[index] = packet_fragment;
    end else if (payload_index >= 0 && payload_index < packet.size() - 4 && payload_index % 64 == 63) begin
      mark_kind[index]     = MARK_CHUNK;
      mark_fragment[index] = packet_fragment;
    end
    packet_index++;
  endfunction

  // Z idles, then S and the new packet filling the codeword to its end
  function void fill_rest(int index);
    tb_fragment fragment;
    int         length;
    int         start;
    fragment = null;
    if (index > 64) begin
      return;
    end
    fragment = take_fragment();
    if (fragment == null) begin
      for (int i = index; i < 65; i++) begin
        codeword[i] = bond_tb_pkg::CODE_Z;
      end
      return;
    end
    fragment.packet(packet);
    length = packet.size();
    start  = (64 - length > index) ? 64 - length : index;
    for (int i = index; i < start; i++) begin
      codeword[i] = bond_tb_pkg::CODE_Z;
    end
    codeword[start]      = bond_tb_pkg::CODE_S;
    mark_kind[start]     = MARK_START;
    mark_fragment[start] = fragment;
    packet_fragment      = fragment;
    packet_index         = 0;
    open                 = 1'b1;
    last_started         = fragment;
    for (int i = start + 1; i < 65; i++) begin
      put_packet_octet(i);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Codewords
  // --------------------------------------------------------------------------
  function void build_codeword();
    int remaining;
    for (int i = 0; i < 65; i++) begin
      mark_kind[i]     = MARK_NONE;
      mark_fragment[i] = null;
    end
    if (injected.size() >= 65) begin
      for (int i = 0; i < 65; i++) begin
        codeword[i] = injected.pop_front();
      end
      codewords_sent++;
      return;
    end
    remaining = packet.size() - packet_index;
    if (idle_codewords > 0) begin
      idle_codewords--;
    end

    // two bad sync octets in the middle of a packet, then idle codewords
    // so that the receiver finds the true sync again without a false candidate
    if (sync_loss_stage == 2) begin
      sync_loss_stage = 0;
      open            = 1'b0;
      idle_codewords  = 5;
      remaining       = 0;
    end
    if (sync_loss_pending && open && remaining >= 128) begin
      sync_loss_pending  = 1'b0;
      sync_loss_stage    = 1;
      bad_sync_count     = 2;
      sync_loss_fragment = packet_fragment;
    end else if (sync_loss_stage == 1 && bad_sync_count == 1) begin
      sync_loss_stage = 2;
    end
    if (open && remaining >= 64) begin
      codeword[0] = bond_tb_pkg::SYNC_DATA;
      for (int i = 1; i < 65; i++) begin
        put_packet_octet(i);
      end
    end else if (open) begin
      codeword[0] = bond_tb_pkg::SYNC_CONTROL;
      if (bad_control_pending) begin
        // rest of the codeword is ignored by the receiver
        bad_control_pending  = 1'b0;
        bad_control_fragment = packet_fragment;
        open                 = 1'b0;
        codeword[1]         = bond_tb_pkg::CODE_BAD;
        for (int i = 2; i < 65; i++) begin
          codeword[i] = bond_tb_pkg::CODE_Z;
        end
      end else begin
        codeword[1] = bond_tb_pkg::CODE_C0 + 8'(remaining);
        for (int i = 0; i < remaining; i++) begin
          put_packet_octet(2 + i);
        end
        open = 1'b0;

        // idle rest of the codeword, now and then
        if (($urandom % 100) < gap_percent) begin
          for (int i = 2 + remaining; i < 65; i++) begin
            codeword[i] = bond_tb_pkg::CODE_Z;
          end
        end else begin
          fill_rest(2 + remaining);
        end
      end
    end else if (all_data_pending) begin
      all_data_pending = 1'b0;
      codeword[0]      = bond_tb_pkg::SYNC_DATA;
      for (int i = 1; i < 65; i++) begin
        codeword[i] = 8'($urandom);
      end
    end else begin
      codeword[0] = bond_tb_pkg::SYNC_CONTROL;
      fill_rest(1);
    end
    if (bad_sync_count > 0) begin
      bad_sync_count--;
      codeword[0] = bond_tb_pkg::SYNC_BAD;
    end
    codewords_sent++;
  endfunction

  // Octets still to go before the current packet's last octet is out, -1
  // when no packet is on its way. The packet may already be closed for the
  // builder while its last octets wait in the codeword.
  function int octets_to_end();
    int count;
    count = 0;
    for (int i = position; i < 65; i++) begin
      count++;
      if (mark_kind[i] == MARK_END && mark_fragment[i] == packet_fragment) begin
        return count;
      end
    end
    return open ? count + 1000 : -1;
  endfunction

  // The last octet of a packet still waits in the current codeword
  function bit end_pending();
    for (int i = position; i < 65; i++) begin
      if (mark_kind[i] == MARK_END) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function byte unsigned next_octet(realtime now);
    byte unsigned octet;
    tb_fragment   fragment;
    if (position >= 65) begin
      build_codeword();
      position = 0;
    end
    octet    = codeword[position];
    fragment = mark_fragment[position];
    case (mark_kind[position])
      MARK_START: begin
        fragment.t_start = now;
        fragment.started = 1'b1;
        headers_sent.push_back(fragment);
      end
      MARK_END: begin
        fragment.t_end = now;
        fragment.ended = 1'b1;
        if (!fragment.bad_crc && fragment != sync_loss_fragment) begin
          ends_sent.push_back(fragment);
        end
      end
      MARK_CHUNK: begin
        fragment.t_chunk.push_back(now);
      end
      default: begin
      end
    endcase
    position++;
    octets_sent++;
    return octet;
  endfunction

endclass
