// ============================================================================
// bond_ref.sv
// Reference model of egress frames and counters
// ============================================================================
class bond_ref;

  // ==========================================================================
  // Sent traffic
  // ==========================================================================
  tb_frame     frames[16][$];
  tb_fragment  fragments[$];
  int          next_match[16];
  tb_frame     pending[16][$];
  int          serial;

  // ==========================================================================
  // Observed egress
  // ==========================================================================
  int          frames_seen[16];
  int          error_frames_seen[16];
  int          good_frames_seen[16];
  int          error_words_seen[16];
  int          octets_seen[16];
  int          corrupt_frames;
  tb_frame     received[16][$];

  // ==========================================================================
  // Counter expectations
  // ==========================================================================
  // Line error counters are sums of what the tests injected; group counters
  // are derived from fragment fates unless a test fixes a range itself.
  int          line_add_low[string];
  int          line_add_high[string];
  int          group_fixed_low[string];
  int          group_fixed_high[string];
  realtime     epoch;

  function new();
    serial = 0;
    epoch  = 0;
    for (int g = 0; g < 16; g++) begin
      next_match[g] = 0;
    end
    clear_observed();
  endfunction

  function void clear_observed();
    for (int g = 0; g < 16; g++) begin
      frames_seen[g]       = 0;
      error_frames_seen[g] = 0;
      good_frames_seen[g]  = 0;
      error_words_seen[g]  = 0;
      octets_seen[g]       = 0;
      received[g].delete();
    end
    corrupt_frames = 0;
  endfunction

  function void add_frame(tb_frame frame);
    frames[frame.group].push_back(frame);
  endfunction

  function void add_fragment(tb_fragment fragment);
    fragment.serial = serial;
    serial++;
    fragments.push_back(fragment);
  endfunction

  // ==========================================================================
  // Frame matching
  // ==========================================================================
  function bit same_octets(const ref byte unsigned a[$], const ref byte unsigned b[$]);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function bit is_prefix(const ref byte unsigned part[$], const ref byte unsigned whole[$], input int length);
    if (length > whole.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < length; i++) begin
      if (part[i] != whole[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function string difference(const ref byte unsigned got[$], tb_frame frame);
    int first;
    first = -1;
    for (int i = 0; i < got.size() && i < frame.octets.size(); i++) begin
      if (got[i] != frame.octets[i]) begin
        first = i;
        break;
      end
    end
    return $sformatf("got %0d octets, frame %0d of group %0d has %0d (fragments %0s), first difference at %0d%0s%0s",
                     got.size(), frame.index, frame.group, frame.octets.size(), fragment_list(frame), first,
                     stop_point(frame, first), octets_around(got, frame, first));
  endfunction

  // Octets 0 to 3 and the word around the first difference, got against sent
  function string octets_around(const ref byte unsigned got[$], input tb_frame frame, input int first);
    string text;
    int    from;
    if (first < 0) begin
      return "";
    end
    text = ", octets got/sent";
    for (int i = 0; i < 4 && i < got.size() && i < frame.octets.size(); i++) begin
      text = {text, $sformatf(" %02h/%02h", got[i], frame.octets[i])};
    end
    from = first - first % 4;
    if (from >= 4) begin
      text = {text, $sformatf(", from %0d", from)};
      for (int i = from; i < from + 4 && i < got.size() && i < frame.octets.size(); i++) begin
        text = {text, $sformatf(" %02h/%02h", got[i], frame.octets[i])};
      end
    end
    return text;
  endfunction

  // Fragment of a frame that holds a given octet
  function string stop_point(tb_frame frame, int octet);
    int offset;
    if (octet < 0) begin
      return "";
    end
    offset = 0;
    foreach (frame.fragments[i]) begin
      if (octet < offset + frame.fragments[i].payload.size()) begin
        return $sformatf(", in ID %0d (port %0d line %0d, ended on the bus at %0.1f ns)", frame.fragments[i].seq,
                         frame.fragments[i].port, frame.fragments[i].line, frame.fragments[i].t_end / 1ns);
      end
      offset += frame.fragments[i].payload.size();
    end
    return "";
  endfunction

  // A frame may go missing or end in error only when one of its fragments
  // was not certain to arrive, or its FCS was sent bad
  function bit must_arrive(tb_frame frame);
    return frame.fate() == bond_tb_pkg::FATE_GOOD;
  endfunction

  // Egress frames are counted at once but matched later, once the tests
  // have settled the fates of the fragments around an outage
  function void receive_frame(int group, const ref byte unsigned got[$], input bit error, input bit error_word,
                              input realtime first_word);
    tb_frame frame;
    frames_seen[group]++;
    if (error) begin
      error_frames_seen[group]++;
    end else begin
      good_frames_seen[group]++;
    end
    if (error_word) begin
      error_words_seen[group]++;
    end
    frame               = new(group, -1);
    frame.octets        = got;
    frame.matched_error = error;
    frame.complete      = error_word;
    frame.t_first_word  = first_word;
    pending[group].push_back(frame);
    received[group].push_back(frame);
  endfunction

  function void match_pending();
    tb_frame frame;
    for (int g = 0; g < 16; g++) begin
      while (pending[g].size() > 0) begin
        frame = pending[g].pop_front();
        check_frame(g, frame.octets, frame.matched_error, frame.complete, frame.t_first_word);
      end
    end
  endfunction

  // First frame from index on that the egress frame matches, -1 if none
  function int find_later(int group, int index, const ref byte unsigned got[$], input bit error, input int data_length);
    tb_frame frame;
    for (int i = index; i < frames[group].size(); i++) begin
      frame = frames[group][i];
      if (same_octets(got, frame.octets) && error == frame.fcs_bad) begin
        return i;
      end
      if (error && !must_arrive(frame) && is_prefix(got, frame.octets, data_length)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function string fragment_list(tb_frame frame);
    string text;
    text = "";
    foreach (frame.fragments[i]) begin
      text = {text, $sformatf("%0s%0d", (i == 0) ? "" : " ", frame.fragments[i].seq)};
    end
    return text;
  endfunction

  function void check_frame(int group, const ref byte unsigned got[$], input bit error, input bit error_word,
                            input realtime first_word);
    int            later;
    int            index;
    tb_frame       frame;
    int            data_length;
    data_length = error_word ? got.size() - 1 : got.size();
    index       = next_match[group];
    while (index < frames[group].size()) begin
      frame = frames[group][index];
      if (!error && !frame.fcs_bad && same_octets(got, frame.octets)) begin
        break;
      end
      if (error && frame.fcs_bad && same_octets(got, frame.octets)) begin
        break;
      end
      if (error && !must_arrive(frame) && is_prefix(got, frame.octets, data_length)) begin
        break;
      end
      if (must_arrive(frame)) begin
        later = find_later(group, index + 1, got, error, data_length);
        if (later < 0) begin
          corrupt_frames++;
          bond_tb_pkg::tb_fail($sformatf("group %0d: egress frame (error %0b, first word at %0.1f ns) does not match the next frame due: %s",
                                         group, error, first_word / 1ns, difference(got, frame)));
          next_match[group] = index + 1;
          return;
        end

        // egress went on with a later frame, so the frames due before it are missing
        for (int i = index; i < later; i++) begin
          if (must_arrive(frames[group][i])) begin
            bond_tb_pkg::tb_fail($sformatf("group %0d: frame %0d (%0d octets, fragments %0s) is missing, egress went on with frame %0d",
                                           group, i, frames[group][i].octets.size(), fragment_list(frames[group][i]), later));
          end
        end
        index = later;
        break;
      end
      index++;
    end
    if (index >= frames[group].size()) begin
      corrupt_frames++;
      bond_tb_pkg::tb_fail($sformatf("group %0d: egress frame (error %0b, %0d octets, first word at %0.1f ns, octets 0-3 %02h %02h %02h %02h) matches no frame sent after frame %0d",
                                     group, error, got.size(), first_word / 1ns, got.size() > 0 ? got[0] : 8'h0,
                                     got.size() > 1 ? got[1] : 8'h0, got.size() > 2 ? got[2] : 8'h0,
                                     got.size() > 3 ? got[3] : 8'h0, next_match[group] - 1));
      return;
    end
    frames[group][index].matched       = 1'b1;
    frames[group][index].matched_error = error;
    frames[group][index].t_first_word  = first_word;
    next_match[group] = index + 1;
  endfunction

  // Every frame that had to arrive and ended before the cut time has arrived
  function int unmatched(int group, realtime cutoff, bit report);
    int count;
    match_pending();
    count = 0;
    foreach (frames[group][i]) begin
      if (must_arrive(frames[group][i]) && !frames[group][i].matched && frames[group][i].last_end() < cutoff) begin
        count++;
        if (report && count <= 3) begin
          bond_tb_pkg::tb_fail($sformatf("group %0d: frame %0d (%0d octets, ended at %0.1f ns) never left",
                                         group, frames[group][i].index, frames[group][i].octets.size(),
                                         frames[group][i].last_end() / 1ns));
        end
      end
    end
    return count;
  endfunction

  function int frames_due(int group);
    int count;
    count = 0;
    foreach (frames[group][i]) begin
      if (must_arrive(frames[group][i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shortest time from a frame's first fragment end on the bus to its first
  // egress word: the path of a fragment released as soon as it commits
  function real shortest_latency_ns();
    real best;
    real value;
    best = 1.0e9;
    for (int g = 0; g < 16; g++) begin
      foreach (frames[g][i]) begin
        if (frames[g][i].matched && !frames[g][i].matched_error && frames[g][i].fragments.size() > 0 &&
            frames[g][i].fragments[0].ended) begin
          value = (frames[g][i].t_first_word - frames[g][i].fragments[0].t_end) / 1ns;
          if (value < best) begin
            best = value;
          end
        end
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Counter expectations
  // ==========================================================================
  function string line_key(int port, int line, int which);
    return $sformatf("%0d.%0d.%0d", port, line, which);
  endfunction

  function void expect_line(int port, int line, int which, int low, int high);
    string key;
    key = line_key(port, line, which);
    if (!line_add_low.exists(key)) begin
      line_add_low[key]  = 0;
      line_add_high[key] = 0;
    end
    line_add_low[key]  += low;
    line_add_high[key] += high;
  endfunction

  function void fix_group(int group, int which, int low, int high);
    string key;
    key                   = $sformatf("%0d.%0d", group, which);
    group_fixed_low[key]  = low;
    group_fixed_high[key] = high;
  endfunction

  function void line_range(int port, int line, int which, output int low, output int high);
    string key;
    low  = 0;
    high = 0;
    if (which == bond_tb_pkg::LR_FRAGMENTS) begin
      foreach (fragments[i]) begin
        if (fragments[i].port == port && fragments[i].line == line && fragments[i].t_start >= epoch) begin
          if (fragments[i].line_fate == bond_tb_pkg::FATE_GOOD && fragments[i].ended) begin
            low++;
            high++;
          end else if (fragments[i].line_fate == bond_tb_pkg::FATE_MAYBE) begin
            high++;
          end
        end
      end
    end
    if (which == bond_tb_pkg::LR_CRC_ERRORS) begin
      foreach (fragments[i]) begin
        if (fragments[i].port == port && fragments[i].line == line && fragments[i].t_start >= epoch &&
            fragments[i].bad_crc && fragments[i].ended) begin
          low++;
          high++;
        end
      end
    end
    key = line_key(port, line, which);
    if (line_add_low.exists(key)) begin
      low  += line_add_low[key];
      high += line_add_high[key];
    end
  endfunction

  function void group_range(int group, int which, output int low, output int high);
    string key;
    int    good;
    int    maybe;
    int    lost;
    int    extra;
    int    bad;
    int    declared;
    int    delivered;
    key = $sformatf("%0d.%0d", group, which);
    if (group_fixed_low.exists(key)) begin
      low  = group_fixed_low[key];
      high = group_fixed_high[key];
      return;
    end
    good       = 0;
    maybe      = 0;
    lost       = 0;
    extra      = 0;
    bad        = 0;
    declared   = 0;
    delivered  = 0;
    foreach (fragments[i]) begin
      // an ID given to a packet that never went out is still a lost ID
      if (fragments[i].group != group || (!fragments[i].started && (fragments[i].extra || fragments[i].fate != bond_tb_pkg::FATE_LOST)) ||
          (fragments[i].started && fragments[i].t_start < epoch)) begin
        continue;
      end
      case (fragments[i].fate)
        bond_tb_pkg::FATE_GOOD:  good++;
        bond_tb_pkg::FATE_MAYBE: maybe++;
        bond_tb_pkg::FATE_LOST:  lost++;
        default:                 extra++;
      endcase
      if (fragments[i].bad_crc && fragments[i].ended) begin
        bad++;
      end
      if (fragments[i].extra && fragments[i].ended && fragments[i].line_fate == bond_tb_pkg::FATE_GOOD) begin
        delivered++;
      end

      // A lost ID is declared once a later ID has arrived, unless every line
      // of its group had fallen by then, so that the group may leave sync
      // without a count instead (Specification, 3.4)
      if (fragments[i].fate == bond_tb_pkg::FATE_LOST && !fragments[i].extra && !fragments[i].after_fall) begin
        for (int j = i + 1; j < fragments.size(); j++) begin
          if (fragments[j].group == group && !fragments[j].extra && fragments[j].fate == bond_tb_pkg::FATE_GOOD &&
              bond_tb_pkg::seq_diff(fragments[j].seq, fragments[i].seq) < 8192) begin
            declared++;
            break;
          end
        end
      end
    end
    case (which)
      bond_tb_pkg::GR_FRAMES: begin
        low  = frames_seen[group];
        high = frames_seen[group];
      end
      bond_tb_pkg::GR_FRAME_ERRORS: begin
        low  = error_frames_seen[group];
        high = error_frames_seen[group];
      end
      bond_tb_pkg::GR_RELEASED: begin
        low  = good;
        high = good + maybe;
      end
      bond_tb_pkg::GR_LOST: begin
        low  = declared;
        high = lost + maybe;
      end
      bond_tb_pkg::GR_DROPPED: begin
        low  = bad + delivered;
        high = lost + maybe + extra;
      end
      default: begin
        low  = 0;
        high = 0;
      end
    endcase
  endfunction

endclass
