// counts that the checks of the extra bench report, printed at the end of a run
package bench_probe;
  int expansion_probes = 0;
  int expansions = 0;
  int expansion_excused = 0;
  int expansion_untraced = 0;
  int expansion_longest = 0;
  int expansion_longest_total = 0;
  int issue_probes = 0;
  int issue_groups = 0;
  int issue_groups_full = 0;
  int intake_probes = 0;
  int intake_two = 0;
  int intake_over_two = 0;
  int sram_probes = 0;
  int sram_test_cycles = 0;
  int bridge_probes = 0;
  int bridge_acks = 0;
  int bank_probes = 0;
  int bank_enables = 0;
  int bank_ring_enables = 0;
  int bank_refused_enables = 0;
  int bank_test_cycles = 0;
endpackage

module yadkin_nfa_tb;
  import nfa_ref_model::*;

  typedef byte unsigned byte_queue[$];
  typedef int int_queue[$];

  localparam logic [15:0] ADDRESS_CLASS = 16'h0400;
  localparam logic [15:0] ADDRESS_START = 16'h0500;
  localparam logic [15:0] ADDRESS_START_COUNT = 16'h0520;
  localparam logic [15:0] ADDRESS_ENGINE_STATUS = 16'h0600;
  localparam logic [15:0] ADDRESS_RING_STATUS = 16'h0700;

  localparam int BUS_QUIET = 0;
  localparam int BUS_TOGGLE = 1;
  localparam int BUS_RANDOM = 2;

  localparam bit [255:0] ANY_BYTE = '1;

  // run options and clocks

  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 400000.0;
  bit verbose = 1'b0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design under test

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_start = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_start;
  logic ring_out_valid;
  logic [575:0] credit_in_data = '0;
  logic credit_in_valid = 1'b0;
  logic [575:0] credit_out_data;
  logic credit_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  yadkin_nfa dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_start   (ring_in_start),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_start  (ring_out_start),
    .ring_out_valid  (ring_out_valid),
    .credit_in_data  (credit_in_data),
    .credit_in_valid (credit_in_valid),
    .credit_out_data (credit_out_data),
    .credit_out_valid(credit_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  nfa_model model = new();

  // verdict

  int error_count = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s at %0d ns: %s", test_name, $time, reason);
    $error("%s", reason);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
        $finish;
      end
    end
  end

  function automatic logic [575:0] random_wide();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  // stimulus randomness, reproducible from +seed
  class stimulus_random;
    int unsigned state;

    function new(int seed);
      state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function byte_queue text(int length, string letters);
      byte_queue result;
      for (int i = 0; i < length; i++) result.push_back(letters[below(letters.len())]);
      return result;
    endfunction

    function byte_queue bytes(int length, byte_queue letters);
      byte_queue result;
      for (int i = 0; i < length; i++) result.push_back(letters[below(letters.size())]);
      return result;
    endfunction

    function byte_queue text_of(string word);
      byte_queue result;
      foreach (word[i]) result.push_back(word[i]);
      return result;
    endfunction

    function void place(ref byte_queue text, input int offset, input string word);
      foreach (word[i]) text[offset + i] = word[i];
    endfunction

    function byte_queue slice(byte_queue text, int start, int size);
      byte_queue part;
      for (int i = start; i < start + size && i < text.size(); i++) part.push_back(text[i]);
      return part;
    endfunction
  endclass

  // graph, class map and start table as the bench wants them loaded
  class graph_builder;
    bit [255:0] members [64];
    int class_total;
    bit [63:0] node [int];
    int start[$];
    int start_count;
    bit [255:0] alphabet;
    int next_row [8];
    int next_bank;

    function new();
      clear();
    endfunction

    function void clear();
      node.delete();
      start.delete();
      start_count = -1;
      class_total = 0;
      alphabet = '0;
      foreach (next_row[i]) next_row[i] = 0;
      next_bank = 0;
      void'(class_for(ANY_BYTE));
    endfunction

    function int class_for(bit [255:0] set);
      for (int i = 0; i < class_total; i++) if (members[i] == set) return i;
      if (class_total == 64) $fatal(1, "bench: more than 64 classes");
      members[class_total] = set;
      return class_total++;
    endfunction

    function bit [255:0] chars(string text);
      bit [255:0] set = '0;
      foreach (text[i]) set[text[i]] = 1'b1;
      return set;
    endfunction

    function bit [255:0] char_range(byte unsigned low, byte unsigned high);
      bit [255:0] set = '0;
      for (int value = low; value <= high; value++) set[value] = 1'b1;
      return set;
    endfunction

    function void use_letters(string letters);
      alphabet |= chars(letters);
    endfunction

    function int node_at(int bank);
      int result = next_row[bank] * 8 + bank;
      next_row[bank]++;
      return result;
    endfunction

    function int new_node();
      int result = node_at(next_bank);
      next_bank = (next_bank + 1) % 8;
      return result;
    endfunction

    function bit [63:0] node_word(int class_index, bit match, int rule, int_queue successors, int count = -1);
      bit [63:0] word = '0;
      foreach (successors[i]) word[10*i +: 10] = 10'(successors[i]);
      word[42:40] = 3'((count < 0) ? successors.size() : count);
      word[48:43] = 6'(class_index);
      word[49] = match;
      word[61:50] = 12'(rule);
      return word;
    endfunction

    function void set_node(int index, bit [255:0] set, bit match, int rule, int_queue successors);
      node[index] = node_word(class_for(set), match, rule, successors);
    endfunction

    // a chain of nodes for a literal, first node returned
    function int literal(string text, int rule);
      int nodes[$];
      int_queue successors;
      foreach (text[i]) nodes.push_back(new_node());
      foreach (text[i]) begin
        successors.delete();
        if (i + 1 < text.len()) successors.push_back(nodes[i + 1]);
        set_node(nodes[i], chars(text.substr(i, i)), i + 1 == text.len(), rule, successors);
      end
      return nodes[0];
    endfunction

    function bit [63:0] class_word_of(int value);
      bit [63:0] word = '0;
      for (int c = 0; c < class_total; c++) word[c] = members[c][value];
      return word;
    endfunction

    function bit follows_loader_rule();
      foreach (node[index]) begin
        bit [7:0] banks = '0;
        bit [63:0] word = node[index];
        for (int s = 0; s < nfa_model::successor_count(word); s++) begin
          if (banks[word[10*s +: 3]]) return 1'b0;
          banks[word[10*s +: 3]] = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // 8 or 16 sources that match any byte, each feeding two of 16 leaves in other banks
    function void workload(int sources, string letters);
      int_queue successors;
      clear();
      use_letters(letters);
      for (int i = 0; i < 16; i++) begin
        int base = (i < 8) ? 0 : 8;
        successors = '{16 + i, 16 + base + (i + 1) % 8};
        set_node(i, ANY_BYTE, 1'b0, 0, successors);
      end
      successors.delete();
      for (int i = 0; i < 16; i++) begin
        case (i % 8)
          0: set_node(16 + i, chars("e"), 1'b1, 12'h100 + i, successors);
          1: set_node(16 + i, char_range("0", "3"), 1'b1, 12'h100 + i, successors);
          2: set_node(16 + i, chars("."), 1'b1, 12'h100 + i, successors);
          3: set_node(16 + i, chars("x"), 1'b1, 12'h100 + i, successors);
          4: set_node(16 + i, char_range("a", "f"), 1'b0, 0, successors);
          default: set_node(16 + i, ANY_BYTE, 1'b0, 0, successors);
        endcase
      end
      for (int i = 0; i < sources; i++) start.push_back(i);
    endfunction

    // at most four active nodes
    function void partial(string letters);
      int_queue successors;
      clear();
      use_letters(letters);
      successors = '{2};
      set_node(0, ANY_BYTE, 1'b0, 0, successors);
      successors = '{3};
      set_node(1, ANY_BYTE, 1'b0, 0, successors);
      successors.delete();
      set_node(2, chars("e"), 1'b1, 12'h120, successors);
      set_node(3, char_range("0", "3"), 1'b1, 12'h121, successors);
      start = '{0, 1};
    endfunction
  endclass

  typedef struct {
    logic [63:0] data;
    logic [7:0] keep;
    logic user;
    logic last;
  } stream_beat;

  // beats waiting for the payload stream
  class segment_source;
    stream_beat queue[$];
    stimulus_random stimulus;
    bit used_tags [bit [15:0]];

    // full-width tags, never reused in a run
    function bit [15:0] new_tag();
      bit [15:0] tag;
      do tag = 16'(stimulus.next()); while (used_tags.exists(tag));
      used_tags[tag] = 1'b1;
      return tag;
    endfunction

    function void segment(int context_index, bit [15:0] tag, bit first, bit last, bit anchored, byte_queue payload,
                          int declared = -1, bit [27:0] reserved = '0);
      stream_beat beat;
      int length = (declared < 0) ? payload.size() : declared;
      beat.data = {reserved, anchored, last, first, 1'(context_index), 16'(length), tag};
      beat.keep = 8'($urandom());
      beat.user = 1'b1;
      beat.last = (payload.size() == 0);
      queue.push_back(beat);
      for (int start = 0; start < payload.size(); start += 8) begin
        beat.data = {$urandom(), $urandom()};
        beat.keep = '0;
        beat.user = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (start + lane < payload.size()) begin
            beat.data[8*lane +: 8] = payload[start + lane];
            beat.keep[lane] = 1'b1;
          end
        end
        beat.last = (start + 8 >= payload.size());
        queue.push_back(beat);
      end
    endfunction

    function void raw_beats(int count);
      stream_beat beat;
      for (int i = 0; i < count; i++) begin
        beat.data = {$urandom(), $urandom()};
        beat.keep = 8'hFF;
        beat.user = 1'b0;
        beat.last = (i == count - 1);
        queue.push_back(beat);
      end
    endfunction

    function byte_queue part(byte_queue text, int start, int size);
      byte_queue result;
      for (int i = start; i < start + size && i < text.size(); i++) result.push_back(text[i]);
      return result;
    endfunction

    function void job(int context_index, bit [15:0] tag, byte_queue payload, int segment_size, bit anchored = 1'b0);
      int start = 0;
      do begin
        segment(context_index, tag, start == 0, start + segment_size >= payload.size(), anchored,
                part(payload, start, segment_size));
        start += segment_size;
      end while (start < payload.size());
    endfunction

    // segments of two jobs, one of each context, in turn
    function void pair(bit [15:0] tag0, byte_queue payload0, bit [15:0] tag1, byte_queue payload1,
                       int segment_size0, int segment_size1 = -1, bit anchored = 1'b0);
      int start0 = 0;
      int start1 = 0;
      if (segment_size1 < 0) segment_size1 = segment_size0;
      while (start0 < payload0.size() || start1 < payload1.size()) begin
        if (start0 < payload0.size()) begin
          segment(0, tag0, start0 == 0, start0 + segment_size0 >= payload0.size(), anchored,
                  part(payload0, start0, segment_size0));
          start0 += segment_size0;
        end
        if (start1 < payload1.size()) begin
          segment(1, tag1, start1 == 0, start1 + segment_size1 >= payload1.size(), anchored,
                  part(payload1, start1, segment_size1));
          start1 += segment_size1;
        end
      end
    endfunction
  endclass

  class planned_segment;
    int context_index;
    bit [15:0] tag;
    bit first;
    bit last;
    bit anchored;
    byte unsigned payload[$];
  endclass

  stimulus_random stimulus;
  graph_builder graph = new();
  segment_source source = new();

  // core reset as the synchronizer sees it: it acts on the second edge after the pin falls
  // and ends on the second edge after it rises

  longint cycle = 0;
  bit core_reset_active = 1'b1;
  bit core_reset_enforced = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint core_reset_end_cycle = 0;
  realtime core_reset_end_time = 0;
  int core_resets = 0;

  // payload stream source

  int source_gap_percent = 0;
  bit source_flush_on_reset = 1'b1;
  bit source_presenting = 1'b0;

  // ingress monitor

  bit ingress_in_segment = 1'b0;
  byte_queue ingress_bytes;
  int ingress_dropped_count = 0;
  bit ingress_dropped_pending = 1'b0;
  int ingress_payload_bytes = 0;
  int ingress_descriptors = 0;
  longint first_descriptor_cycle = -1;
  longint descriptor_after_reset_cycle = -1;
  bit [255:0] class_loaded = '0;

  // payload buffer space, from the stream and the close records

  localparam int HALF_WORDS = 64;

  typedef struct {
    bit [15:0] tag;
    int words;
    longint freed_cycle;
  } held_segment;

  held_segment space_held [2][$];
  bit space_release_blocked [2] = '{1'b0, 1'b0};
  int space_context = 0;
  bit [15:0] space_tag = '0;
  int space_reserve = 0;
  int space_beats = 0;
  int space_bytes = 0;
  int space_ready_expected = -1;
  int space_free_low = 0;
  int space_free_high = 0;
  int space_checks = 0;
  int space_low_checks = 0;

  // result stream sink

  int sink_ready_percent = 100;
  bit result_stalled = 1'b0;
  logic [63:0] result_held_data = '0;
  logic result_held_last = 1'b0;
  int records_seen = 0;
  int wrapped_matches = 0;
  bit order_capture = 1'b0;
  int order_offsets[$];
  int order_rules[$];
  int matches_seen = 0;
  int closes_seen = 0;
  int closes_since_reset = 0;
  int discarded_closes_since_reset = 0;
  longint last_close_cycle = 0;
  bit timing_capture = 1'b0;
  longint match_cycle [int];
  longint close_cycle [bit [15:0]];

  // payload words that test mode leaves unwritten still hold this byte
  bit payload_fill_known = 1'b0;
  byte unsigned payload_fill = 8'h00;

  // through bus

  int bus_mode = BUS_QUIET;
  bit bus_valid_pipe [2] = '{1'b0, 1'b0};
  bit bus_known_pipe [2] = '{1'b0, 1'b0};
  logic [575:0] bus_held_pipe [2] = '{'0, '0};
  logic [575:0] bus_held = '0;
  bit bus_known = 1'b0;
  int bus_samples = 0;
  int credits_checked = 0;

  function automatic void check_bus();
    if (bus_samples >= 2) begin
      if (credit_out_valid !== bus_valid_pipe[1])
        fail($sformatf("credit_out_valid is %0b, credit_in_valid two cycles earlier was %0b", credit_out_valid,
                       bus_valid_pipe[1]));
      else if (bus_known_pipe[1] && credit_out_data !== bus_held_pipe[1])
        fail($sformatf("credit_out_data differs from the last valid credit_in_data two cycles earlier (valid %0b)",
                       bus_valid_pipe[1]));
      if (bus_valid_pipe[1]) credits_checked++;
    end
    bus_valid_pipe[1] = bus_valid_pipe[0];
    bus_known_pipe[1] = bus_known_pipe[0];
    bus_held_pipe[1] = bus_held_pipe[0];
    if (credit_in_valid) begin
      bus_held = credit_in_data;
      bus_known = 1'b1;
    end
    bus_valid_pipe[0] = credit_in_valid;
    bus_known_pipe[0] = bus_known;
    bus_held_pipe[0] = bus_held;
    bus_samples++;
  endfunction

  function automatic void space_clear();
    space_held[0].delete();
    space_held[1].delete();
    space_reserve = 0;
    space_beats = 0;
    space_bytes = 0;
    space_ready_expected = -1;
  endfunction

  function automatic void space_segment_end();
    held_segment entry;
    entry.tag = space_tag;
    entry.words = (space_bytes + 7) / 8;
    entry.freed_cycle = -1;
    space_held[space_context].push_back(entry);
    space_reserve = 0;
    space_beats = 0;
    space_bytes = 0;
  endfunction

  function automatic void space_descriptor(logic [63:0] data, logic last);
    int length = int'(data[31:16]);
    space_context = int'(data[32]);
    space_tag = data[15:0];
    space_reserve = last ? 0 : (length > SEGMENT_LIMIT) ? HALF_WORDS : (length + 7) / 8;
    space_beats = 0;
    space_bytes = 0;
    if (last) space_segment_end();
  endfunction

  // beats past the first 64 of a segment are discarded and hold no word
  function automatic void space_payload(logic [7:0] keep, logic last);
    if (space_beats < HALF_WORDS) begin
      space_beats++;
      space_bytes += $countones(keep);
    end
    if (last) space_segment_end();
  endfunction

  // A close record leaves after the scan has freed its job's segments, and the
  // segments of a context are freed in arrival order.
  function automatic void space_close(int context_index, bit [15:0] tag);
    int found = -1;
    foreach (space_held[context_index][i]) begin
      if (space_held[context_index][i].tag == tag) found = i;
      else if (found >= 0) break;
    end
    for (int i = 0; i <= found; i++) begin
      if (space_held[context_index][i].freed_cycle < 0) space_held[context_index][i].freed_cycle = cycle;
    end
  endfunction

  // s_axis_tready of the next cycle, where the free words of the half decide it
  function automatic void space_expect();
    int held = 0;
    int used;
    space_ready_expected = -1;
    if (core_reset_active || !ingress_in_segment) return;
    while (space_held[space_context].size() > 0 && space_held[space_context][0].freed_cycle >= 0 &&
           cycle >= space_held[space_context][0].freed_cycle + 2)
      void'(space_held[space_context].pop_front());
    foreach (space_held[space_context][i]) held += space_held[space_context][i].words;
    used = (space_beats > space_reserve) ? space_beats : space_reserve;
    space_free_low = HALF_WORDS - used - held;
    space_free_high = HALF_WORDS - used - (space_release_blocked[space_context] ? held : 0);
    if (space_beats >= HALF_WORDS || space_beats < space_reserve) space_ready_expected = 1;
    else if (space_free_low >= 1) space_ready_expected = 1;
    else if (space_free_high < 1) space_ready_expected = 0;
  endfunction

  function automatic void space_check();
    if (core_reset_active || space_ready_expected < 0) return;
    space_checks++;
    if (space_ready_expected == 0) space_low_checks++;
    if (s_axis_tready !== 1'(space_ready_expected))
      fail($sformatf("s_axis_tready is %b after payload beat %0d of a context %0d segment with %0d words reserved and %0d to %0d words free",
                     s_axis_tready, space_beats, space_context, space_reserve, space_free_low, space_free_high));
  endfunction

  function automatic void core_reset_acted();
    model.core_reset();
    space_clear();
    ingress_in_segment = 1'b0;
    ingress_dropped_pending = 1'b0;
    ingress_dropped_count = 0;
    closes_since_reset = 0;
    discarded_closes_since_reset = 0;
    descriptor_after_reset_cycle = -1;
    core_resets++;
    if (source_flush_on_reset) begin
      source.queue.delete();
      source_presenting = 1'b0;
    end
  endfunction

  function automatic void ingress_beat(logic [63:0] data, logic [7:0] keep, logic user, logic last);
    if (!ingress_in_segment) begin
      if (!user) begin
        ingress_dropped_count++;
        ingress_dropped_pending = 1'b1;
        return;
      end
      if (first_descriptor_cycle < 0) first_descriptor_cycle = cycle;
      if (descriptor_after_reset_cycle < 0) descriptor_after_reset_cycle = cycle;
      ingress_descriptors++;
      if (verbose) $display("%0d ns descriptor context %0d tag 0x%04h length %0d first %0b last %0b anchored %0b", $time,
                            data[32], data[15:0], data[31:16], data[33], data[34], data[35]);
      model.begin_segment(int'(data[32]), data[15:0], data[33], data[34], data[35], int'(data[31:16]),
                          ingress_dropped_pending);
      ingress_dropped_pending = 1'b0;
      ingress_bytes.delete();
      space_descriptor(data, last);
      if (last) model.end_segment(ingress_bytes);
      else ingress_in_segment = 1'b1;
      return;
    end
    if (user) fail("bench: descriptor beat inside a segment");
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) ingress_bytes.push_back((test_mode && payload_fill_known) ? payload_fill : data[8*lane +: 8]);
    end
    ingress_payload_bytes += $countones(keep);
    space_payload(keep, last);
    if (last) begin
      foreach (ingress_bytes[i]) begin
        if (i < SEGMENT_LIMIT && !class_loaded[ingress_bytes[i]])
          fail($sformatf("bench: payload byte 0x%02h has no class word loaded", ingress_bytes[i]));
      end
      model.end_segment(ingress_bytes);
      ingress_in_segment = 1'b0;
    end
  endfunction

  // The record carries the byte offset modulo 65,536, and the model counts it
  // unwrapped. A match of a job past 65,535 bytes is taken here when it is the
  // next one owed at an offset with those low 16 bits.
  function automatic bit take_wrapped_match(logic [45:0] record);
    bit was_cleared;
    int owed = -1;
    nfa_job found = model.find_job(int'(record[44]), record[15:0], was_cleared);
    if (record[45] || found == null || found.length < 65536) return 1'b0;
    foreach (found.hits[i]) begin
      if (found.hits[i].certain && !found.hits[i].received) begin
        owed = found.hits[i].offset;
        break;
      end
    end
    if (owed < 65536 || owed[15:0] != record[31:16]) return 1'b0;
    foreach (found.hits[i]) begin
      if (found.hits[i].offset == owed && found.hits[i].rule == int'(record[43:32]) && !found.hits[i].received) begin
        found.hits[i].received = 1'b1;
        found.last_offset = owed;
        found.records++;
        model.last_job = found;
        wrapped_matches++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_record(logic [63:0] data, logic last);
    string reason;
    records_seen++;
    if (verbose) $display("%0d ns record kind %0b context %0d tag 0x%04h offset %0d rule 0x%03h", $time, data[45], data[44],
                          data[15:0], data[31:16], data[43:32]);
    if (data[63:46] != '0) fail($sformatf("result beat 0x%016h has bits 63:46 set", data));
    if (last !== data[45]) fail($sformatf("m_axis_tlast %0b on a record of kind %0b", last, data[45]));
    reason = take_wrapped_match(data[45:0]) ? "" : model.check_record(data[45:0]);
    if (reason != "") begin
      fail(reason);
      if (!model.record_taken) return;
    end
    if (data[45]) begin
      closes_seen++;
      closes_since_reset++;
      if (model.last_job.discarded) discarded_closes_since_reset++;
      last_close_cycle = cycle;
      close_cycle[data[15:0]] = cycle;
      space_close(int'(data[44]), data[15:0]);
    end else begin
      matches_seen++;
      if (timing_capture) match_cycle[{data[43:32], data[31:16]}] = cycle;
      if (order_capture) begin
        order_offsets.push_back(int'(data[31:16]));
        order_rules.push_back(int'(data[43:32]));
      end
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    stream_beat beat;
    cycle++;

    // in test mode the reset pin acts directly
    if (test_mode && !rst_n && !core_reset_enforced) begin
      core_reset_enforced = 1'b1;
      core_reset_active = 1'b1;
      core_reset_acted();
    end
    if (test_mode && rst_n) core_reset_enforced = 1'b0;

    // payload stream
    taken = 1'b0;
    space_check();
    if (!core_reset_active && s_axis_tvalid && s_axis_tready) begin
      taken = 1'b1;
      void'(source.queue.pop_front());
      ingress_beat(s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast);
    end

    // result stream
    if (!core_reset_active) begin
      if (result_stalled && (!m_axis_tvalid || m_axis_tdata !== result_held_data || m_axis_tlast !== result_held_last))
        fail("result stream withdrew or changed a beat that was not taken");
      if (m_axis_tvalid && m_axis_tready) take_record(m_axis_tdata, m_axis_tlast);
      result_stalled = m_axis_tvalid && !m_axis_tready;
      result_held_data = m_axis_tdata;
      result_held_last = m_axis_tlast;
    end else begin
      if (core_reset_enforced && s_axis_tready !== 1'b0) fail("s_axis_tready is high while rst_n is asserted");
      if (core_reset_enforced && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high while rst_n is asserted");
      result_stalled = 1'b0;
    end

    check_bus();

    // core reset tracking
    if (!rst_n) begin
      core_high_edges = 0;
      if (core_low_edges < 2) core_low_edges++;
      if (core_low_edges == 2 && !core_reset_enforced) begin
        core_reset_enforced = 1'b1;
        core_reset_active = 1'b1;
        core_reset_acted();
      end
    end else begin
      core_low_edges = 0;
      if (core_reset_active) begin
        core_high_edges++;
        if (core_high_edges == 2) begin
          core_reset_active = 1'b0;
          core_reset_enforced = 1'b0;
          core_reset_end_cycle = cycle;
          core_reset_end_time = $realtime;
        end
      end
    end

    space_expect();

    // drive the payload stream
    if (taken) source_presenting = 1'b0;
    if (!source_presenting) begin
      if (!core_reset_active && source.queue.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
        beat = source.queue[0];
        s_axis_tdata <= beat.data;
        s_axis_tkeep <= beat.keep;
        s_axis_tuser <= beat.user;
        s_axis_tlast <= beat.last;
        s_axis_tvalid <= 1'b1;
        source_presenting = 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {$urandom(), $urandom()};
        s_axis_tkeep <= 8'($urandom());
        s_axis_tuser <= 1'($urandom());
        s_axis_tlast <= 1'($urandom());
      end
    end

    m_axis_tready <= ($urandom_range(99) < sink_ready_percent);

    case (bus_mode)
      // every data bit changes in every cycle, as the power runs define the toggling bus
      BUS_TOGGLE: begin
        credit_in_valid <= 1'b1;
        credit_in_data <= ~credit_in_data;
      end
      BUS_RANDOM: begin
        credit_in_valid <= 1'($urandom());
        credit_in_data <= random_wide();
      end
      default: credit_in_valid <= 1'b0;
    endcase
  end

  // configuration ring

  typedef struct {
    logic [15:0] data;
    logic start;
  } ring_word;

  typedef struct {
    logic [15:0] word [8];
    longint cycle [8];
    int size;
  } ring_frame;

  longint ring_cycle = 0;
  ring_word ring_send_queue[$];
  ring_word ring_staged_queue[$];
  longint ring_sent_cycle[$];
  longint ring_last_sent_cycle = 0;
  int ring_gap_percent = 0;
  ring_frame ring_frames[$];
  ring_frame ring_open;
  int ring_idle = 0;
  bit ring_reset_active = 1'b1;
  bit ring_reset_enforced = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  longint ring_reset_end_cycle = 0;
  int ring_accesses = 0;
  longint ring_latency_max = 0;

  initial ring_open.size = 0;

  function automatic int frame_length(logic [15:0] header);
    case (header[15:14])
      2'd0: return 2;
      2'd1, 2'd2: return 6;
      default: return 8;
    endcase
  endfunction

  function automatic void ring_close_frame();
    if (ring_open.size > 0) ring_frames.push_back(ring_open);
    ring_open.size = 0;
  endfunction

  always @(posedge ring_clk) begin
    ring_word word;
    ring_cycle++;

    // ring output
    if (!ring_reset_active) begin
      if (ring_out_valid) begin
        ring_idle = 0;
        if (ring_out_start) begin
          ring_close_frame();
          if (ring_out_data[15:14] == 2'd2) begin
            while (ring_staged_queue.size() > 0) ring_send_queue.push_back(ring_staged_queue.pop_front());
          end
        end else if (ring_open.size == 0) begin
          fail($sformatf("ring_out word 0x%04h outside a frame", ring_out_data));
        end
        if (ring_out_start || ring_open.size > 0) begin
          if (ring_open.size < 8) begin
            ring_open.word[ring_open.size] = ring_out_data;
            ring_open.cycle[ring_open.size] = ring_cycle;
            ring_open.size++;
          end
          if (ring_open.size == frame_length(ring_open.word[0])) ring_close_frame();
        end
      end else begin
        ring_idle++;
        if (ring_idle > 12) ring_close_frame();
      end
    end else begin
      if (ring_reset_enforced && ring_out_valid !== 1'b0) fail("ring_out_valid is high while ring_rst_n is asserted");
      ring_open.size = 0;
    end

    // ring reset tracking
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      if (ring_low_edges < 2) ring_low_edges++;
      if (ring_low_edges == 2 && !ring_reset_enforced) begin
        ring_reset_enforced = 1'b1;
        ring_reset_active = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      if (ring_reset_active) begin
        ring_high_edges++;
        if (ring_high_edges == 2) begin
          ring_reset_active = 1'b0;
          ring_reset_enforced = 1'b0;
          ring_reset_end_cycle = ring_cycle;
        end
      end
    end

    // ring input
    if (!ring_reset_active && ring_send_queue.size() > 0 && $urandom_range(99) >= ring_gap_percent) begin
      word = ring_send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= word.data;
      ring_in_start <= word.start;
      ring_sent_cycle.push_back(ring_cycle + 1);
      ring_last_sent_cycle = ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_data <= 16'($urandom());
    end
  end

  task automatic ring_send(logic [15:0] words[$], bit framed = 1'b1);
    ring_word word;
    foreach (words[i]) begin
      word.data = words[i];
      word.start = framed && (i == 0);
      ring_send_queue.push_back(word);
    end
  endtask

  task automatic ring_stage(logic [15:0] words[$]);
    ring_word word;
    foreach (words[i]) begin
      word.data = words[i];
      word.start = (i == 0);
      ring_staged_queue.push_back(word);
    end
  endtask

  task automatic ring_wait_frame(output ring_frame frame, output bit got, input int timeout);
    int waited = 0;
    while ((ring_frames.size() == 0 || ring_send_queue.size() > 0) && waited < timeout) begin
      @(negedge ring_clk);
      if (ring_send_queue.size() == 0) waited++;
    end
    got = (ring_frames.size() > 0);
    if (got) frame = ring_frames.pop_front();
    else frame.size = 0;
  endtask

  function automatic logic [15:0] request_header(bit write, int hop);
    return {write ? 2'd1 : 2'd0, 4'd0, 2'd0, 8'(hop)};
  endfunction

  function automatic string frame_text(ring_frame frame);
    string text = "";
    for (int i = 0; i < frame.size; i++) text = {text, $sformatf(" %04h", frame.word[i])};
    return text;
  endfunction

  function automatic void check_response(ring_frame frame, bit write, logic [15:0] address, logic [63:0] data,
                                         int status, output logic [63:0] read_data);
    string what = $sformatf("ring %s of 0x%04h: response", write ? "write" : "read", address);
    read_data = '0;
    if (frame.size != 6) begin
      fail($sformatf("%s has %0d words:%s", what, frame.size, frame_text(frame)));
      return;
    end
    if (frame.word[0][15:14] != 2'd2) fail($sformatf("%s header 0x%04h is not of kind 2", what, frame.word[0]));
    if (frame.word[0][13:10] != 4'(status))
      fail($sformatf("%s status %0d, expected %0d", what, frame.word[0][13:10], status));
    if (frame.word[0][9:0] != '0) fail($sformatf("%s header 0x%04h has reserved or hop bits set", what, frame.word[0]));
    if (frame.word[1] != address) fail($sformatf("%s carries address 0x%04h", what, frame.word[1]));
    read_data = {frame.word[2], frame.word[3], frame.word[4], frame.word[5]};
    if (write && status == 0 && read_data != data)
      fail($sformatf("%s data 0x%016h is not the data written 0x%016h", what, read_data, data));
    if (!write && status == 1 && read_data != '0)
      fail($sformatf("%s of an unmapped address returned 0x%016h", what, read_data));
  endfunction

  bit node_loaded [1024];
  bit start_loaded [32];
  bit count_loaded = 1'b0;

  initial begin
    foreach (node_loaded[i]) node_loaded[i] = 1'b0;
    foreach (start_loaded[i]) start_loaded[i] = 1'b0;
  end

  function automatic void note_write(logic [15:0] address, logic [63:0] data);
    if (address < ADDRESS_CLASS) begin
      model.write_node(int'(address), data);
      node_loaded[address] = 1'b1;
    end else if (address < ADDRESS_START) begin
      model.write_class(int'(address[7:0]), data);
      class_loaded[address[7:0]] = 1'b1;
    end else if (address < ADDRESS_START_COUNT) begin
      model.write_start(int'(address[4:0]), data[9:0]);
      start_loaded[address[4:0]] = 1'b1;
    end else if (address == ADDRESS_START_COUNT) begin
      model.write_start_count(data[5:0]);
      count_loaded = 1'b1;
    end
  endfunction

  // ring master: one access on the whole ring at a time, asked for through ring_access
  bit ring_request = 1'b0;
  bit ring_request_write = 1'b0;
  logic [15:0] ring_request_address = '0;
  logic [63:0] ring_request_data = '0;
  int ring_request_status = 0;
  int ring_request_timeout = 0;
  bit ring_request_note = 1'b0;
  logic [63:0] ring_reply_data = '0;
  bit ring_reply_done = 1'b0;

  initial begin
    ring_frame frame;
    bit got;
    logic [15:0] words[$];
    forever begin
      @(negedge ring_clk);
      if (ring_request && !ring_reply_done) begin
        words = '{request_header(ring_request_write, 0), ring_request_address};
        if (ring_request_write) begin
          words.push_back(ring_request_data[63:48]);
          words.push_back(ring_request_data[47:32]);
          words.push_back(ring_request_data[31:16]);
          words.push_back(ring_request_data[15:0]);
        end
        ring_send(words);
        ring_wait_frame(frame, got, ring_request_timeout);
        ring_reply_data = '0;
        if (!got) begin
          fail($sformatf("ring %s of 0x%04h: no response within %0d ring cycles", ring_request_write ? "write" : "read",
                         ring_request_address, ring_request_timeout));
        end else begin
          if (frame.cycle[0] - ring_last_sent_cycle > ring_latency_max)
            ring_latency_max = frame.cycle[0] - ring_last_sent_cycle;
          ring_accesses++;
          check_response(frame, ring_request_write, ring_request_address, ring_request_data, ring_request_status,
                         ring_reply_data);
          if (ring_request_note) note_write(ring_request_address, ring_request_data);
        end
        ring_reply_done = 1'b1;
      end
    end
  end

  task automatic ring_access(bit write, logic [15:0] address, logic [63:0] data, int status,
                             output logic [63:0] read_data, input int timeout = 150, input bit note = 1'b0);
    ring_request_note = note;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_status = status;
    ring_request_timeout = timeout;
    ring_request = 1'b1;
    while (!ring_reply_done) @(negedge ring_clk);
    read_data = ring_reply_data;
    ring_request = 1'b0;
    ring_reply_done = 1'b0;
  endtask

  // configuration through the ring



  task automatic config_write(logic [15:0] address, logic [63:0] data);
    logic [63:0] ignored;
    ring_access(1'b1, address, data, 0, ignored, 150, 1'b1);
  endtask

  task automatic config_read(logic [15:0] address, output logic [63:0] data);
    ring_access(1'b0, address, '0, 0, data);
  endtask

  // reads back a node, class, start or start count word against what was loaded
  task automatic config_check(logic [15:0] address);
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] mask = '1;
    config_read(address, data);
    if (address < ADDRESS_CLASS) expected = model.node_word[address];
    else if (address < ADDRESS_START) expected = model.class_word[address[7:0]];
    else if (address < ADDRESS_START_COUNT) expected = {54'd0, model.start_entry[address[4:0]]};
    else begin
      expected = {58'd0, model.start_count};
      mask = 64'h3F;
    end
    if ((data & mask) != (expected & mask))
      fail($sformatf("ring read of 0x%04h returned 0x%016h, loaded 0x%016h", address, data, expected));
  endtask

  task automatic check_engine_status(bit check_busy = 1'b1, bit busy0 = 1'b0, bit busy1 = 1'b0, bit check_closed = 1'b1);
    logic [63:0] data;
    int dropped;
    config_read(ADDRESS_ENGINE_STATUS, data);
    dropped = (ingress_dropped_count > 65535) ? 65535 : ingress_dropped_count;
    if (data[15:0] != 16'(dropped))
      fail($sformatf("ENGINE_STATUS dropped beats %0d, the stream dropped %0d", data[15:0], dropped));
    if (check_closed && data[31:16] != 16'(closes_since_reset)
        && data[31:16] != 16'(closes_since_reset - discarded_closes_since_reset))
      fail($sformatf("ENGINE_STATUS jobs closed %0d, close records since reset %0d", data[31:16], closes_since_reset));
    if (check_busy && data[33:32] != {busy1, busy0})
      fail($sformatf("ENGINE_STATUS busy bits %02b, expected %02b", data[33:32], {busy1, busy0}));
  endtask

  task automatic read_ring_status(logic [1:0] expected);
    logic [63:0] data;
    ring_access(1'b0, ADDRESS_RING_STATUS, '0, 0, data);
    if (data[1:0] != expected) fail($sformatf("RING_STATUS reads %02b, expected %02b", data[1:0], expected));
  endtask

  task automatic clear_ring_status(logic [1:0] bits);
    logic [63:0] ignored;
    ring_access(1'b1, ADDRESS_RING_STATUS, {62'd0, bits}, 0, ignored);
  endtask

  // writes what differs from the engine's contents
  task automatic load_graph();
    int count;
    foreach (graph.node[node]) begin
      if (!node_loaded[node] || model.node_word[node] != graph.node[node]) config_write(16'(node), graph.node[node]);
    end
    for (int value = 0; value < 256; value++) begin
      if (graph.alphabet[value] && (!class_loaded[value] || model.class_word[value] != graph.class_word_of(value)))
        config_write(ADDRESS_CLASS + 16'(value), graph.class_word_of(value));
    end
    foreach (graph.start[i]) begin
      if (!start_loaded[i] || model.start_entry[i] != 10'(graph.start[i]))
        config_write(ADDRESS_START + 16'(i), 64'(graph.start[i]));
    end
    count = (graph.start_count < 0) ? graph.start.size() : graph.start_count;
    if (!count_loaded || model.start_count != 6'(count)) config_write(ADDRESS_START_COUNT, 64'(count));
  endtask

  // payloads and jobs

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(string what, int timeout = 80000);
    int waited = 0;
    while ((source.queue.size() > 0 || source_presenting || model.outstanding() > 0) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      string reason = model.final_check();
      fail($sformatf("%s: no progress after %0d cycles, %0d beats unsent, %s", what, timeout, source.queue.size(),
                     reason == "" ? "segments pending" : reason));
    end
  endtask

  task automatic wait_idle_stream(int timeout = 20000);
    int waited = 0;
    while ((source.queue.size() > 0 || source_presenting) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout) fail($sformatf("payload stream stalled with %0d beats unsent", source.queue.size()));
  endtask

  task automatic wait_payload(int bytes, int timeout = 100000);
    int waited = 0;
    int target = ingress_payload_bytes + bytes;
    while (ingress_payload_bytes < target && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout) fail($sformatf("payload stream stalled: %0d of %0d bytes taken", ingress_payload_bytes, target));
  endtask

  task automatic wait_records(int count, int timeout = 100000);
    int waited = 0;
    int target = records_seen + count;
    while (records_seen < target && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout) fail($sformatf("result stream stalled: %0d of %0d records", records_seen, target));
  endtask

  task automatic wait_mid_segment(int timeout = 20000);
    int waited = 0;
    while (!(ingress_in_segment && ingress_bytes.size() >= 16 && s_axis_tvalid) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout) fail("bench: no segment in progress to interrupt");
  endtask

  // cycles between the records of one rule at offsets 8 and 40 of a lone unanchored job
  task automatic step_span(string what, int context_index, bit [11:0] rule, output longint span);
    bit [15:0] tag = source.new_tag();
    load_graph();
    match_cycle.delete();
    timing_capture = 1'b1;
    source.segment(context_index, tag, 1'b1, 1'b1, 1'b0, stimulus.text(48, SHORT_LETTERS));
    wait_idle(what);
    timing_capture = 1'b0;
    span = -1;
    if (!match_cycle.exists({rule, 16'd8}) || !match_cycle.exists({rule, 16'd40}))
      fail($sformatf("bench: %s gave no records of rule 0x%03h to time", what, rule));
    else span = match_cycle[{rule, 16'd40}] - match_cycle[{rule, 16'd8}];
  endtask

  function automatic nfa_job job(bit [15:0] tag);
    nfa_job found = model.job_of(tag);
    if (found == null) fail($sformatf("bench: no job with tag 0x%04h reached the model", tag));
    return found;
  endfunction

  function automatic void expect_status(bit [15:0] tag, bit [11:0] status);
    nfa_job found = job(tag);
    if (found != null && found.status != status)
      fail($sformatf("bench: tag 0x%04h should run with status 0x%03h, the model gives 0x%03h", tag, status, found.status));
  endfunction

  function automatic void expect_match(bit [15:0] tag, int offset, int rule, int count = 1);
    nfa_job found = job(tag);
    if (found != null && found.matches_at(offset, rule) != count)
      fail($sformatf("bench: tag 0x%04h should match rule 0x%03h %0d times at offset %0d, the model gives %0d",
                     tag, rule, count, offset, found.matches_at(offset, rule)));
  endfunction

  function automatic void expect_matches(bit [15:0] tag, int count);
    nfa_job found = job(tag);
    if (found != null && found.certain_matches() != count)
      fail($sformatf("bench: tag 0x%04h should have %0d matches, the model gives %0d", tag, count, found.certain_matches()));
  endfunction

  // resets

  task automatic core_reset_pulse(int low_cycles, bit queue_job, int context_index, bit [15:0] tag, byte_queue payload);
    @(negedge clk);
    #(0.237 * period_ns);
    rst_n = 1'b0;
    while (!core_reset_enforced) @(negedge clk);
    if (queue_job) source.segment(context_index, tag, 1'b1, 1'b1, 1'b0, payload);
    wait_cycles(low_cycles);
    #(0.113 * period_ns);
    rst_n = 1'b1;
    while (core_reset_active) @(negedge clk);
  endtask

  task automatic startup();
    fork
      begin
        repeat (6) @(posedge clk);
        #(0.31 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #3.3;
        ring_rst_n = 1'b1;
      end
    join
    while (core_reset_active || ring_reset_active) @(negedge clk);
    wait_cycles(4);
  endtask

  // graphs

  localparam string WORKLOAD_LETTERS = "abcdefghijkx0123. ";
  localparam string LOOP_LETTERS = "abcdexyzk0123456789. ";
  localparam string MATCH_LETTERS = "abcdemxz. ";
  localparam string SHORT_LETTERS = "abcde ";

  int bus_mode_pick[2] = '{BUS_TOGGLE, BUS_QUIET};
  logic [15:0] unmapped[10] = '{16'h0521, 16'h0530, 16'h05FF, 16'h0601, 16'h06FF, 16'h0701, 16'h0800, 16'h1000,
                                16'h8400, 16'hFFFF};
  byte_queue no_payload;
  int start_count_pick[3] = '{32, 63, 0};
  string anchored_texts[10] = '{"GET /index.html Host: a GET /b POST", "POST /form GET /x POST",
                                "Host: a.b GET /c Host: d POST", "GET /ab", "POST GET /", "xx", "POST", " GET /",
                                "Host: x", "POST"};

  // ring frames

  task automatic ring_back_to_back();
    ring_frame frame;
    bit got;
    logic [63:0] data;
    @(negedge ring_clk);
    ring_send('{request_header(1'b0, 0), 16'h0000});
    ring_send('{request_header(1'b0, 0), 16'h0001});
    ring_wait_frame(frame, got, 150);
    if (!got) begin
      fail("back-to-back reads: no response to the first");
      return;
    end
    check_response(frame, 1'b0, 16'h0000, '0, 0, data);
    if (node_loaded[0] && data != model.node_word[0]) fail("back-to-back reads: first read returned the wrong word");
    repeat (80) @(negedge ring_clk);
    if (ring_frames.size() > 0)
      fail($sformatf("back-to-back reads: the second request was answered:%s", frame_text(ring_frames[0])));
    ring_frames.delete();
  endtask

  // Every start entry is followed by accesses with the same low address bits and by a job
  // before it is read back, so an entry that takes another access's data shows.
  task automatic start_entries_apart();
    int_queue none;
    int entries[$];
    bit [15:0] tag;
    logic [63:0] value;
    logic [63:0] data;
    byte_queue text;
    for (int i = 0; i < 32; i++) begin
      int node = 544 + (i * 7) % 32;
      byte unsigned letter = "a" + i % 5;
      graph.set_node(node, graph.char_range(letter, letter), 1'b1, 12'h600 + i, none);
      entries.push_back(node);
    end
    graph.start = entries;
    load_graph();

    // same low address bits
    for (int i = 0; i < 32; i++) begin
      do value = {$urandom(), $urandom()} & 64'h3FFF_FFFF_FFFF_FFFF; while (value[9:0] == 10'(entries[i]));
      config_write(16'd768 + 16'(i), value);
      if (i % 2 == 0) config_write(ADDRESS_CLASS + 16'hE0 + 16'(i), {$urandom(), $urandom()});
      else config_read(16'd768 + 16'(i), data);
    end

    // every entry fires on one of the first five bytes
    tag = source.new_tag();
    text = stimulus.text(60, SHORT_LETTERS);
    stimulus.place(text, 0, "abcde");
    source.job(stimulus.below(2), tag, text, 20);
    wait_idle("job on 32 start entries");
    foreach (entries[i]) expect_match(tag, i % 5, 12'h600 + i);
    for (int i = 0; i < 32; i++) config_check(ADDRESS_START + 16'(i));
    config_check(ADDRESS_START_COUNT);
  endtask

  // tests

  task automatic test_workload();
    bit [15:0] tag0 = source.new_tag();
    bit [15:0] tag1 = source.new_tag();
    longint cycles;
    real per_byte;
    real worst;
    nfa_job job0;
    nfa_job job1;

    graph.workload(8, WORKLOAD_LETTERS);
    load_graph();
    if (!graph.follows_loader_rule()) fail("bench: workload graph breaks the loader rule");
    config_check(16'h0003);
    config_check(ADDRESS_CLASS + "e");

    // throughput
    bus_mode = BUS_RANDOM;
    first_descriptor_cycle = -1;
    source.pair(tag0, stimulus.text(1500, WORKLOAD_LETTERS), tag1, stimulus.text(1500, WORKLOAD_LETTERS), 256);
    wait_idle("workload throughput");
    cycles = last_close_cycle - first_descriptor_cycle;
    per_byte = real'(cycles) / 3000.0;
    worst = per_byte;
    $display("FIGURE rated_workload_cycles_per_byte %0.3f", per_byte);
    if (per_byte > 7.0) fail($sformatf("%0.3f cycles per byte with both contexts busy, over 7.0", per_byte));
    $display("note throughput: %0d cycles for 3000 bytes, %0d records", cycles, records_seen);
    job0 = job(tag0);
    job1 = job(tag1);
    if (job0.max_active != 16 || job1.max_active != 16)
      fail($sformatf("bench: throughput jobs reach %0d and %0d active nodes, not 16", job0.max_active, job1.max_active));

    // full load: both contexts with 32 active nodes, every bank read, through bus toggling
    graph.workload(16, WORKLOAD_LETTERS);
    load_graph();
    tag0 = source.new_tag();
    tag1 = source.new_tag();
    bus_mode = BUS_TOGGLE;
    first_descriptor_cycle = -1;
    source.pair(tag0, stimulus.text(768, WORKLOAD_LETTERS), tag1, stimulus.text(768, WORKLOAD_LETTERS), 256);
    while (first_descriptor_cycle < 0) @(negedge clk);
    wait_cycles(600);
    $display("FIGURE full_load_start_ns %0d", $time);
    #2200;
    $display("FIGURE full_load_end_ns %0d", $time);
    job0 = job(tag0);
    job1 = job(tag1);
    if (job0.closed || job1.closed) fail("bench: a full-load job closed inside the power window");
    wait_idle("workload full load");
    if (job0.max_active != 32 || job1.max_active != 32)
      fail($sformatf("bench: full-load jobs reach %0d and %0d active nodes, not 32", job0.max_active, job1.max_active));
    bus_mode = BUS_QUIET;

    // 16 active nodes with four successors each
    for (int graph_index = 0; graph_index < 3; graph_index++) begin
      rated_graph(graph_index, per_byte);
      if (per_byte > worst) worst = per_byte;
    end
    $display("FIGURE cycles_per_byte %0.3f", worst);
  endtask

  // Every node fires at every byte and lists itself and three others of the 16,
  // all in distinct banks: graph A puts two nodes in each bank, graph B four in
  // each of banks 0 to 3 and graph C the 16 in rows 0 and 1.
  function automatic int rated_node(int graph_index, int i);
    case (graph_index)
      0: return 100 + i;
      1: return 8 * (1 + i / 4) + i % 4;
      default: return i;
    endcase
  endfunction

  task automatic rated_graph(int graph_index, output real per_byte);
    string name = graph_index == 0 ? "a" : graph_index == 1 ? "b" : "c";
    int_queue successors;
    bit [15:0] tag0 = source.new_tag();
    bit [15:0] tag1 = source.new_tag();
    longint cycles;

    graph.clear();
    graph.use_letters(WORKLOAD_LETTERS);
    for (int i = 0; i < 16; i++) begin
      successors.delete();
      for (int s = 0; s < 4; s++) begin
        int other = (graph_index == 0) ? (i + 5 * s) % 16 : (i + s) % 16;
        successors.push_back(rated_node(graph_index, other));
      end
      graph.set_node(rated_node(graph_index, i), ANY_BYTE, i == 0, 12'h200 + graph_index, successors);
      graph.start.push_back(rated_node(graph_index, i));
    end
    if (!graph.follows_loader_rule()) fail($sformatf("bench: rated graph %s breaks the loader rule", name));
    load_graph();

    first_descriptor_cycle = -1;
    source.pair(tag0, stimulus.text(1500, WORKLOAD_LETTERS), tag1, stimulus.text(1500, WORKLOAD_LETTERS), 256, 256,
                1'b1);
    wait_idle($sformatf("rated graph %s", name));
    cycles = last_close_cycle - first_descriptor_cycle;
    per_byte = real'(cycles) / 3000.0;
    $display("FIGURE rated_%s_cycles_per_byte %0.3f", name, per_byte);
    // The sign-off goal holds the worst rated figure to 7.0, so a slow graph is
    // reported here and the run goes on to measure the others.
    if (per_byte > 7.0)
      $display("note throughput: %0.3f cycles per byte on rated graph %s with both contexts busy, over 7.0", per_byte,
               name);
    if (job(tag0).min_active != 16 || job(tag0).max_active != 16 || job(tag1).min_active != 16 ||
        job(tag1).max_active != 16)
      fail($sformatf("bench: rated graph %s does not keep 16 nodes active", name));
  endtask

  task automatic test_idle();
    bit [15:0] tag = source.new_tag();
    int records_before;
    graph.partial(WORKLOAD_LETTERS);
    load_graph();
    bus_mode = BUS_QUIET;
    wait_cycles(200);
    records_before = records_seen;
    $display("FIGURE idle_start_ns %0d", $time);
    #2200;
    $display("FIGURE idle_end_ns %0d", $time);
    if (records_seen != records_before) fail("records appeared with no job");
    check_engine_status();
    source.job(0, tag, stimulus.text(120, WORKLOAD_LETTERS), 64);
    wait_idle("job after idle");
  endtask

  task automatic test_partial();
    bit [15:0] tag;
    nfa_job running;
    graph.partial(WORKLOAD_LETTERS);
    load_graph();

    foreach (bus_mode_pick[i]) begin
      string window = (i == 0) ? "partial" : "partial_quiet";
      tag = source.new_tag();
      bus_mode = bus_mode_pick[i];
      first_descriptor_cycle = -1;
      source.job(0, tag, stimulus.text(1280, WORKLOAD_LETTERS), 256);
      while (first_descriptor_cycle < 0) @(negedge clk);
      wait_cycles(500);
      $display("FIGURE %s_start_ns %0d", window, $time);
      #2200;
      $display("FIGURE %s_end_ns %0d", window, $time);
      running = job(tag);
      if (running.closed) fail("bench: the partial-load job closed inside the power window");
      wait_idle("partial load");
      if (running.max_active > 4) fail($sformatf("bench: partial-load job reaches %0d active nodes", running.max_active));

      // throughput of one context at no more than four active nodes
      if (i == 0) begin
        real per_byte = real'(last_close_cycle - first_descriptor_cycle) / 1280.0;
        $display("FIGURE sparse_cycles_per_byte %0.3f", per_byte);
        $display("note sparse throughput: %0d cycles for 1280 bytes of one context, %0d active nodes at most",
                 last_close_cycle - first_descriptor_cycle, running.max_active);
      end
    end
    bus_mode = BUS_QUIET;
  endtask

  // loop-heavy workload, five placements of seven rules from the file that
  // tests/cases/loop_heavy_workload.py writes
  localparam string LOOP_WORKLOAD = "tests/cases/loop_heavy_workload.txt";
  localparam int LOOP_PLACEMENTS = 5;
  localparam int LOOP_JOB_BYTES = 1500;

  class loop_node;
    int id;
    int class_index;
    bit match;
    int rule;
    int_queue successors;
  endclass

  class loop_placement;
    int seed;
    loop_node nodes[$];
    int_queue start;
    byte_queue payload [2];
    int_queue expected [2];
  endclass

  bit [255:0] loop_classes[$];
  loop_placement loop_placements[$];
  string loop_file_name = LOOP_WORKLOAD;
  int loop_file = 0;
  int loop_file_words = 0;
  bit loop_file_bad = 1'b0;

  function automatic void loop_file_fault(string reason);
    if (!loop_file_bad)
      fail($sformatf("bench: %s, word %0d: %s", loop_file_name, loop_file_words, reason));
    loop_file_bad = 1'b1;
  endfunction

  function automatic string loop_word();
    string word = "";
    if (loop_file_bad) return "";
    if ($fscanf(loop_file, "%s", word) != 1) begin
      loop_file_fault("the file ends early");
      return "";
    end
    loop_file_words++;
    return word;
  endfunction

  function automatic void loop_keyword(string keyword);
    string word = loop_word();
    if (word != keyword) loop_file_fault($sformatf("'%s' where '%s' belongs", word, keyword));
  endfunction

  // a whole word of decimal or hex digits below a limit
  function automatic int loop_number(int radix, int limit);
    string word = loop_word();
    int value = 0;
    if (loop_file_bad) return 0;
    foreach (word[i]) begin
      int digit = -1;
      if (word[i] >= "0" && word[i] <= "9") digit = word[i] - "0";
      else if (word[i] >= "a" && word[i] <= "f") digit = word[i] - "a" + 10;
      if (digit < 0 || digit >= radix) begin
        loop_file_fault($sformatf("'%s' is no base-%0d number", word, radix));
        return 0;
      end
      value = value * radix + digit;
    end
    if (value >= limit) loop_file_fault($sformatf("%0d is out of range, the limit is %0d", value, limit));
    return value;
  endfunction

  function automatic void read_loop_workload();
    string line;
    int count;
    loop_classes.delete();
    loop_placements.delete();
    void'($value$plusargs("loop_workload=%s", loop_file_name));
    loop_file = $fopen(loop_file_name, "r");
    if (loop_file == 0) begin
      loop_file_fault("cannot be opened");
      return;
    end
    if ($fgets(line, loop_file) == 0 || line.substr(0, 0) != "#") loop_file_fault("no generator line first");

    // classes, each one range of byte values
    loop_keyword("classes");
    count = loop_number(10, 65);
    for (int i = 0; i < count && !loop_file_bad; i++) begin
      int low;
      int high;
      bit [255:0] set = '0;
      loop_keyword("class");
      if (loop_number(10, 64) != i) loop_file_fault($sformatf("classes out of order at class %0d", i));
      low = loop_number(16, 256);
      high = loop_number(16, 256);
      for (int value = low; value <= high; value++) set[value] = 1'b1;
      loop_classes.push_back(set);
    end

    while (!loop_file_bad) begin
      loop_placement placement;
      string word = loop_word();
      if (word == "end") break;
      if (word != "placement") begin
        loop_file_fault($sformatf("'%s' where 'placement' or 'end' belongs", word));
        break;
      end
      placement = new();
      placement.seed = loop_number(10, 1 << 30);

      // nodes and start table
      loop_keyword("nodes");
      count = loop_number(10, 1025);
      for (int i = 0; i < count && !loop_file_bad; i++) begin
        loop_node node = new();
        int successor_total;
        loop_keyword("node");
        node.id = loop_number(10, 1024);
        node.class_index = loop_number(10, loop_classes.size());
        node.match = 1'(loop_number(10, 2));
        node.rule = loop_number(10, 4096);
        successor_total = loop_number(10, 5);
        for (int s = 0; s < successor_total; s++) node.successors.push_back(loop_number(10, 1024));
        placement.nodes.push_back(node);
      end
      loop_keyword("start");
      count = loop_number(10, 33);
      for (int i = 0; i < count; i++) placement.start.push_back(loop_number(10, 1024));

      // one job per context, its bytes and the matches that the rules give on them
      for (int c = 0; c < 2 && !loop_file_bad; c++) begin
        loop_keyword("job");
        if (loop_number(10, 2) != c) loop_file_fault($sformatf("placement %0d: job %0d out of order", placement.seed, c));
        count = loop_number(10, 65536);
        for (int i = 0; i < count; i++) placement.payload[c].push_back(8'(loop_number(16, 256)));
        loop_keyword("matches");
        count = loop_number(10, 1 << 20);
        for (int i = 0; i < count; i++) begin
          int offset = loop_number(10, 65536);
          placement.expected[c].push_back(offset * 4096 + loop_number(10, 4096));
        end
      end
      loop_placements.push_back(placement);
    end
    $fclose(loop_file);
    if (!loop_file_bad && loop_placements.size() != LOOP_PLACEMENTS)
      loop_file_fault($sformatf("%0d placements, not %0d", loop_placements.size(), LOOP_PLACEMENTS));
  endfunction

  // The file's matches, found from the rule text, must be the matches that the
  // model finds on the loaded graph, so a wrong node word or payload byte in
  // the file fails here rather than in both the engine and the model alike.
  function automatic void check_loop_matches(loop_placement placement, int context_index, bit [15:0] tag);
    nfa_job found = job(tag);
    int owed [int];
    string where = $sformatf("placement %0d, context %0d", placement.seed, context_index);
    if (found == null) return;
    if (found.length != LOOP_JOB_BYTES)
      fail($sformatf("bench: %s: job of %0d bytes, not %0d", where, found.length, LOOP_JOB_BYTES));
    foreach (placement.expected[context_index][i]) owed[placement.expected[context_index][i]]++;
    foreach (found.hits[i]) begin
      int key = found.hits[i].offset * 4096 + found.hits[i].rule;
      if (!owed.exists(key) || owed[key] == 0) begin
        fail($sformatf("bench: %s: the model matches rule 0x%03h at offset %0d, which the workload file does not list",
                       where, found.hits[i].rule, found.hits[i].offset));
        return;
      end
      owed[key]--;
    end
    foreach (owed[key]) begin
      if (owed[key] != 0) begin
        fail($sformatf("bench: %s: the workload file lists rule 0x%03h at offset %0d, which the model does not match",
                       where, key % 4096, key / 4096));
        return;
      end
    end
  endfunction

  task automatic loop_heavy_placement(loop_placement placement, output real per_byte);
    bit [15:0] tag0 = source.new_tag();
    bit [15:0] tag1 = source.new_tag();
    longint cycles;

    // graph with the classes numbered as the file numbers them
    graph.clear();
    graph.class_total = 0;
    foreach (loop_classes[i]) begin
      if (graph.class_for(loop_classes[i]) != i) fail($sformatf("bench: loop-heavy class %0d repeats another", i));
    end
    foreach (placement.nodes[i]) begin
      loop_node node = placement.nodes[i];
      bit loops = 1'b0;
      foreach (node.successors[s]) if (node.successors[s] == node.id) loops = 1'b1;
      foreach (node.successors[s]) begin
        if (loops && node.successors[s] % 8 != node.id % 8)
          fail($sformatf("bench: placement %0d: loop node %0d has successor %0d in another bank", placement.seed,
                         node.id, node.successors[s]));
      end
      graph.set_node(node.id, loop_classes[node.class_index], node.match, node.rule, node.successors);
    end
    if (graph.node.num() != placement.nodes.size())
      fail($sformatf("bench: placement %0d lists a node twice", placement.seed));
    graph.start = placement.start;
    for (int c = 0; c < 2; c++) begin
      foreach (placement.payload[c][i]) graph.alphabet[placement.payload[c][i]] = 1'b1;
      if (placement.payload[c].size() != LOOP_JOB_BYTES)
        fail($sformatf("bench: placement %0d, context %0d: %0d bytes, not %0d", placement.seed, c,
                       placement.payload[c].size(), LOOP_JOB_BYTES));
      if (placement.expected[c].size() < 50)
        fail($sformatf("bench: placement %0d, context %0d: too few matches to show a lost node", placement.seed, c));
    end
    load_graph();

    bus_mode = BUS_RANDOM;
    first_descriptor_cycle = -1;
    source.pair(tag0, placement.payload[0], tag1, placement.payload[1], 256);
    wait_idle($sformatf("loop-heavy placement %0d", placement.seed));
    cycles = last_close_cycle - first_descriptor_cycle;
    per_byte = real'(cycles) / real'(2 * LOOP_JOB_BYTES);
    expect_status(tag0, 12'h000);
    expect_status(tag1, 12'h000);
    check_loop_matches(placement, 0, tag0);
    check_loop_matches(placement, 1, tag1);
    $display("note loops: placement %0d, %0.3f cycles per byte (%0d cycles), %0d and %0d matches, %0d and %0d active nodes at most",
             placement.seed, per_byte, cycles, job(tag0).certain_matches(), job(tag1).certain_matches(),
             job(tag0).max_active, job(tag1).max_active);
    // The sign-off goal holds the worst placement to 7.0, so a slow one is
    // reported here and the run goes on to measure the others.
    if (per_byte > 7.0)
      $display("note throughput: %0.3f cycles per byte on loop-heavy placement %0d with both contexts busy, over 7.0",
               per_byte, placement.seed);
  endtask

  // loops whose successors share the node's bank
  task automatic test_loops();
    int_queue successors;
    longint spans[2];
    longint intake_spans[3];
    int intake_nodes[5] = '{5, 13, 21, 4, 3};
    bit [15:0] tag0 = source.new_tag();
    bit [15:0] tag1 = source.new_tag();
    longint cycles;
    real per_byte;
    real worst = 0.0;

    // five placements of the loop-heavy workload
    read_loop_workload();
    foreach (loop_placements[i]) begin
      loop_heavy_placement(loop_placements[i], per_byte);
      if (per_byte > worst) worst = per_byte;
    end
    if (!loop_file_bad) $display("FIGURE loop_cycles_per_byte %0.3f", worst);

    // six rules at fixed IDs, each whole in one bank
    graph.clear();
    graph.use_letters(LOOP_LETTERS);

    // a.*b in bank 0
    successors = '{8, 16};
    graph.set_node(0, graph.chars("a"), 1'b0, 0, successors);
    graph.set_node(8, ANY_BYTE, 1'b0, 0, successors);
    successors.delete();
    graph.set_node(16, graph.chars("b"), 1'b1, 12'h031, successors);
    // x+y in bank 1
    successors = '{1, 9};
    graph.set_node(1, graph.chars("x"), 1'b0, 0, successors);
    successors.delete();
    graph.set_node(9, graph.chars("y"), 1'b1, 12'h032, successors);
    // c.*d.*e in bank 2
    successors = '{10, 18};
    graph.set_node(2, graph.chars("c"), 1'b0, 0, successors);
    graph.set_node(10, ANY_BYTE, 1'b0, 0, successors);
    successors = '{26, 34};
    graph.set_node(18, graph.chars("d"), 1'b0, 0, successors);
    graph.set_node(26, ANY_BYTE, 1'b0, 0, successors);
    successors.delete();
    graph.set_node(34, graph.chars("e"), 1'b1, 12'h033, successors);
    // [0-9]+\.[0-9]+ in bank 3
    successors = '{3, 11};
    graph.set_node(3, graph.char_range("0", "9"), 1'b0, 0, successors);
    successors = '{19};
    graph.set_node(11, graph.chars("."), 1'b0, 0, successors);
    graph.set_node(19, graph.char_range("0", "9"), 1'b1, 12'h034, successors);
    // k[a-e]*k in bank 4
    successors = '{12, 20};
    graph.set_node(4, graph.chars("k"), 1'b0, 0, successors);
    graph.set_node(12, graph.char_range("a", "e"), 1'b0, 0, successors);
    successors.delete();
    graph.set_node(20, graph.chars("k"), 1'b1, 12'h035, successors);
    // .*z.*z in bank 5, the last z looping on itself
    successors = '{13, 21};
    graph.set_node(5, graph.chars("z"), 1'b0, 0, successors);
    graph.set_node(13, ANY_BYTE, 1'b0, 0, successors);
    graph.set_node(21, graph.chars("z"), 1'b1, 12'h036, successors);
    graph.start = '{0, 1, 2, 3, 4, 5};
    load_graph();

    bus_mode = BUS_RANDOM;
    first_descriptor_cycle = -1;
    source.pair(tag0, stimulus.text(768, LOOP_LETTERS), tag1, stimulus.text(768, LOOP_LETTERS), 256);
    wait_idle("loop-heavy graph");
    cycles = last_close_cycle - first_descriptor_cycle;
    per_byte = real'(cycles) / 1536.0;
    expect_status(tag0, 12'h000);
    expect_status(tag1, 12'h000);
    if (job(tag0).certain_matches() < 50) fail("bench: loop graph gives too few matches to show a lost node");
    $display("note loops: fixed-ID graph, %0.3f cycles per byte, %0d and %0d active nodes at most", per_byte,
             job(tag0).max_active, job(tag1).max_active);

    // Two successors for one queue with room are taken in one cycle, whichever word
    // slots they come from, so reordering a node's successors leaves the step time alone.
    for (int order = 0; order < 2; order++) begin
      int_queue none;
      graph.clear();
      graph.use_letters(SHORT_LETTERS);
      successors = (order == 0) ? '{250, 251, 248} : '{248, 250, 251};
      graph.set_node(248, ANY_BYTE, 1'b0, 0, successors);
      successors = '{249};
      graph.set_node(256, ANY_BYTE, 1'b1, 12'h037, successors);
      successors = '{256};
      graph.set_node(249, ANY_BYTE, 1'b0, 0, successors);
      graph.set_node(250, ANY_BYTE, 1'b0, 0, none);
      graph.set_node(251, ANY_BYTE, 1'b0, 0, none);
      graph.start = '{248, 256, 249, 250, 251};
      step_span($sformatf("successor order %0d", order), order, 12'h037, spans[order]);
    end
    $display("note successor order: %0d and %0d cycles for 32 steps", spans[0], spans[1]);

    // E4 takes two successors of one bank in one cycle but not a third. The
    // third waits a cycle, which holds the group behind it, so 32 steps take
    // longer than when it goes to another bank. Two of one bank take no
    // longer than two of different banks.
    for (int variant = 0; variant < 3; variant++) begin
      int_queue none;
      graph.clear();
      graph.use_letters(SHORT_LETTERS);
      case (variant)
        0: successors = '{5, 13, 21};
        1: successors = '{5, 13, 4};
        default: successors = '{5, 3, 4};
      endcase
      graph.set_node(0, ANY_BYTE, 1'b1, 12'h038, successors);
      successors = '{6, 14};
      graph.set_node(8, ANY_BYTE, 1'b0, 0, successors);
      foreach (successors[i]) graph.set_node(successors[i], graph.chars("q"), 1'b0, 0, none);
      foreach (intake_nodes[i]) graph.set_node(intake_nodes[i], graph.chars("q"), 1'b0, 0, none);
      graph.start = '{0, 8};
      step_span($sformatf("successors of one bank, variant %0d", variant), variant % 2, 12'h038, intake_spans[variant]);
    end
    $display("note filter intake: %0d, %0d and %0d cycles for 32 steps with three, two and one successors in one bank",
             intake_spans[0], intake_spans[1], intake_spans[2]);
    if (intake_spans[0] <= intake_spans[1])
      fail($sformatf("three successors of one bank made 32 steps take %0d cycles, no more than two did (%0d)",
                     intake_spans[0], intake_spans[1]));
    if (intake_spans[1] != intake_spans[2])
      fail($sformatf("two successors of one bank made 32 steps take %0d cycles, not %0d as in different banks",
                     intake_spans[1], intake_spans[2]));
    if (spans[0] != spans[1])
      fail($sformatf("moving two successors of one bank to other word slots made 32 steps take %0d cycles, not %0d",
                     spans[0], spans[1]));
  endtask

  task automatic test_matches();
    int_queue successors;
    int rule_starts[$];
    int letter_loop;
    int dot_chain;
    int c_node;
    int any_node;
    int e_node;
    bit [15:0] tags[4];
    byte_queue payloads[2];
    int places[2][$];

    graph.clear();
    graph.use_letters(MATCH_LETTERS);
    rule_starts.push_back(graph.literal("cmd.exe", 12'h011));
    rule_starts.push_back(graph.literal(".exe", 12'h012));
    rule_starts.push_back(graph.literal("exe", 12'h013));
    dot_chain = graph.literal(".exe", 12'h014);
    letter_loop = graph.new_node();
    successors = '{letter_loop, dot_chain};
    graph.set_node(letter_loop, graph.char_range("a", "z"), 1'b0, 0, successors);
    rule_starts.push_back(letter_loop);
    rule_starts.push_back(graph.literal("xe", 12'h015));
    rule_starts.push_back(graph.literal("d.exe", 12'h016));
    rule_starts.push_back(graph.literal("e", 12'h017));
    c_node = graph.new_node();
    any_node = graph.new_node();
    e_node = graph.new_node();
    successors = '{any_node, e_node};
    graph.set_node(c_node, graph.chars("c"), 1'b0, 0, successors);
    graph.set_node(any_node, ANY_BYTE, 1'b0, 0, successors);
    successors.delete();
    graph.set_node(e_node, graph.chars("e"), 1'b1, 12'h018, successors);
    rule_starts.push_back(c_node);
    graph.start = rule_starts;
    load_graph();

    // eight rules ending on the final e of each cmd.exe
    bus_mode = BUS_RANDOM;
    foreach (payloads[k]) begin
      payloads[k] = stimulus.text(240, "abdmxz ");
      for (int p = 10 + 7 * k; p + 7 < 240; p += 45) begin
        stimulus.place(payloads[k], p, "cmd.exe");
        places[k].push_back(p + 6);
      end
    end
    tags[0] = source.new_tag();
    tags[1] = source.new_tag();
    source.pair(tags[0], payloads[0], tags[1], payloads[1], 64, 48);
    wait_idle("eight rules, full rate");
    foreach (places[k]) begin
      foreach (places[k][i]) begin
        for (int rule = 12'h011; rule <= 12'h018; rule++) expect_match(tags[k], places[k][i], rule);
      end
    end
    expect_status(tags[0], 12'h000);

    sink_ready_percent = 20;
    tags[2] = source.new_tag();
    tags[3] = source.new_tag();
    source.pair(tags[2], payloads[1], tags[3], payloads[0], 100);
    wait_idle("eight rules, slow sink");
    sink_ready_percent = 100;

    // sixteen matching nodes on every byte, two per bank
    graph.clear();
    graph.use_letters(MATCH_LETTERS);
    graph.start.delete();
    successors.delete();
    for (int i = 0; i < 16; i++) begin
      int node = 64 + i;
      graph.set_node(node, ANY_BYTE, 1'b1, 12'h200 + i, successors);
      graph.start.push_back(node);
    end
    load_graph();
    tags[0] = source.new_tag();
    tags[1] = source.new_tag();
    source.pair(tags[0], stimulus.text(64, MATCH_LETTERS), tags[1], stimulus.text(64, MATCH_LETTERS), 32);
    wait_idle("sixteen matches per step");
    expect_matches(tags[0], 16 * 64);
    sink_ready_percent = 35;
    source_gap_percent = 20;
    tags[2] = source.new_tag();
    tags[3] = source.new_tag();
    source.pair(tags[2], stimulus.text(40, MATCH_LETTERS), tags[3], stimulus.text(56, MATCH_LETTERS), 24);
    wait_idle("sixteen matches per step, slow sink");
    sink_ready_percent = 100;
    source_gap_percent = 0;

    // E0 serves the banks in fixed ascending order, so with one node in each of
    // the eight banks the group of banks 0 to 3 passes E3 ahead of the group of
    // banks 4 to 7, and the staging FIFO keeps that order at every offset.
    graph.clear();
    graph.use_letters(MATCH_LETTERS);
    graph.start.delete();
    successors.delete();
    for (int bank = 0; bank < 8; bank++) begin
      graph.set_node(128 + bank, ANY_BYTE, 1'b1, 12'h400 + bank, successors);
      graph.start.push_back(128 + bank);
    end
    load_graph();
    tags[0] = source.new_tag();
    order_offsets.delete();
    order_rules.delete();
    order_capture = 1'b1;
    source.job(0, tags[0], stimulus.text(24, MATCH_LETTERS), 24);
    wait_idle("one node in each bank");
    order_capture = 1'b0;
    expect_matches(tags[0], 8 * 24);
    if (order_rules.size() != 8 * 24) fail($sformatf("bench: %0d records of the bank order job", order_rules.size()));
    for (int i = 0; i + 1 < order_rules.size(); i++) begin
      if (order_offsets[i] == order_offsets[i + 1] && order_rules[i] >= 12'h404 && order_rules[i + 1] < 12'h404) begin
        fail($sformatf("at offset %0d the node of bank %0d matched ahead of the node of bank %0d, so E0 did not serve the banks in ascending order",
                       order_offsets[i], order_rules[i] - 12'h400, order_rules[i + 1] - 12'h400));
        break;
      end
    end
  endtask

  task automatic test_anchored();
    int get_rule;
    int post_rule;
    int host_rule;
    bit [15:0] tags[8];
    foreach (tags[i]) tags[i] = source.new_tag();
    graph.clear();
    foreach (anchored_texts[i]) graph.use_letters(anchored_texts[i]);
    get_rule = graph.literal("GET /", 12'h021);
    post_rule = graph.literal("POST", 12'h022);
    host_rule = graph.literal("Host:", 12'h023);
    graph.start = '{get_rule, post_rule, host_rule};
    load_graph();
    bus_mode = BUS_RANDOM;

    source.segment(0, tags[0], 1, 1, 1, stimulus.text_of(anchored_texts[0]));
    source.segment(1, tags[1], 1, 1, 1, stimulus.text_of(anchored_texts[1]));
    source.segment(0, tags[2], 1, 1, 0, stimulus.text_of(anchored_texts[2]));
    source.segment(1, tags[3], 1, 0, 1, stimulus.text_of(anchored_texts[3]));
    source.segment(1, tags[3], 0, 1, 0, stimulus.text_of(anchored_texts[4]));
    source.segment(0, tags[4], 1, 0, 0, stimulus.text_of(anchored_texts[5]));
    source.segment(0, tags[4], 0, 1, 1, stimulus.text_of(anchored_texts[6]));
    source.segment(1, tags[5], 1, 1, 1, stimulus.text_of(anchored_texts[7]));
    source.segment(0, tags[6], 1, 1, 1, stimulus.text_of(anchored_texts[8]));
    source.segment(1, tags[7], 1, 1, 1, stimulus.text_of(anchored_texts[9]));
    wait_idle("anchored jobs");

    expect_match(tags[0], 4, 12'h021);
    expect_matches(tags[0], 1);
    expect_match(tags[1], 3, 12'h022);
    expect_matches(tags[1], 1);
    expect_match(tags[2], 4, 12'h023);
    expect_match(tags[2], 14, 12'h021);
    expect_match(tags[2], 21, 12'h023);
    expect_match(tags[2], 28, 12'h022);
    expect_matches(tags[2], 4);
    expect_match(tags[3], 4, 12'h021);
    expect_matches(tags[3], 1);
    expect_match(tags[4], 5, 12'h022);
    expect_matches(tags[5], 0);
    expect_match(tags[6], 4, 12'h023);
    expect_match(tags[7], 3, 12'h022);

    // discarded segments, with and without the anchored flag, ahead of new jobs
    foreach (tags[i]) tags[i] = source.new_tag();
    source.segment(0, tags[0], 0, 1, 1, stimulus.text_of("GET /a"));
    source.segment(0, tags[1], 1, 1, 0, stimulus.text_of("xx GET /"));
    source.segment(1, tags[2], 0, 0, 1, stimulus.text_of("POST"));
    source.segment(1, tags[2], 0, 1, 1, stimulus.text_of("Host: x"));
    source.segment(1, tags[3], 1, 1, 1, stimulus.text_of("GET / GET /"));
    source.segment(0, tags[4], 0, 1, 0, no_payload);
    source.segment(0, tags[5], 1, 1, 1, stimulus.text_of(" POST"));
    source.segment(1, tags[6], 0, 1, 1, no_payload);
    source.segment(1, tags[7], 1, 1, 0, stimulus.text_of("a POST"));
    wait_idle("jobs after discarded segments");
    expect_status(tags[0], STATUS_PAYLOAD_ERROR);
    expect_status(tags[2], STATUS_PAYLOAD_ERROR);
    expect_status(tags[4], STATUS_PAYLOAD_ERROR);
    expect_status(tags[6], STATUS_PAYLOAD_ERROR);
    expect_match(tags[1], 7, 12'h021);
    expect_matches(tags[1], 1);
    expect_match(tags[3], 4, 12'h021);
    expect_matches(tags[3], 1);
    expect_matches(tags[5], 0);
    expect_match(tags[7], 5, 12'h022);
    expect_matches(tags[7], 1);

    // a full start table; a start count over 32 acts as 32, and 0 leaves no active node
    graph.start.delete();
    for (int i = 0; i < 32; i++) begin
      int_queue none;
      graph.set_node(512 + i, graph.chars("a"), 1'b1, 12'h300 + i, none);
      graph.start.push_back(512 + i);
    end
    foreach (start_count_pick[k]) begin
      bit [15:0] tag = source.new_tag();
      graph.start_count = start_count_pick[k];
      load_graph();
      source.segment(k % 2, tag, 1, 1, 0, stimulus.text_of("ab a"));
      wait_idle("start count");
      expect_matches(tag, (start_count_pick[k] == 0) ? 0 : 64);
      if (start_count_pick[k] != 0) expect_match(tag, 3, 12'h31F);
    end
  endtask

  // four sinks fed by four sources each, so every step merges duplicates
  task automatic test_contexts();
    int_queue successors;
    longint spans[2];
    bit [15:0] tag0;
    bit [15:0] tag1;
    graph.clear();
    graph.use_letters(SHORT_LETTERS);
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        successors = '{16 + g};
        graph.set_node(4 * g + k, ANY_BYTE, 1'b0, 0, successors);
        graph.start.push_back(4 * g + k);
      end
      successors = '{16 + g, 20 + g};
      graph.set_node(16 + g, ANY_BYTE, 1'b1, 12'h040 + g, successors);
      successors = '{16 + (g + 1) % 4};
      graph.set_node(20 + g, graph.chars("e"), 1'b1, 12'h044 + g, successors);
    end
    load_graph();
    bus_mode = BUS_RANDOM;

    tag0 = source.new_tag();
    tag1 = source.new_tag();
    source.pair(tag0, stimulus.text(400, SHORT_LETTERS), tag1, stimulus.text(333, SHORT_LETTERS), 100, 37);
    wait_idle("two contexts on one graph");
    expect_match(tag0, 5, 12'h040);
    expect_status(tag0, 12'h000);

    sink_ready_percent = 60;
    source_gap_percent = 25;
    tag0 = source.new_tag();
    tag1 = source.new_tag();
    source.pair(tag0, stimulus.text(150, SHORT_LETTERS), tag1, stimulus.text(290, SHORT_LETTERS), 29, 64);
    wait_idle("two contexts with back-pressure");
    sink_ready_percent = 100;
    source_gap_percent = 0;

    // A successor that two workers fire in one group is merged and queued once,
    // so the step takes no longer than when only one worker fires it.
    for (int named = 1; named <= 2; named++) begin
      graph.clear();
      graph.use_letters(SHORT_LETTERS);
      successors = (named == 2) ? '{240, 243} : '{240};
      graph.set_node(240, ANY_BYTE, 1'b1, 12'h048, successors);
      for (int node = 241; node <= 243; node++) begin
        successors = '{node};
        graph.set_node(node, ANY_BYTE, 1'b0, 0, successors);
      end
      graph.start = '{240, 241, 242, 243};
      step_span($sformatf("successor named %0d times", named), named % 2, 12'h048, spans[named - 1]);
    end
    $display("note merge: %0d and %0d cycles for 32 steps", spans[0], spans[1]);
    if (spans[1] != spans[0])
      fail($sformatf("a successor fired by two workers of one group made 32 steps take %0d cycles, not %0d",
                     spans[1], spans[0]));
  endtask

  task automatic test_core_reset();
    bit [15:0] tags[8];
    bit ring_done = 1'b0;
    realtime response_time = 0;
    logic [63:0] data;
    foreach (tags[i]) tags[i] = source.new_tag();
    graph.workload(8, WORKLOAD_LETTERS);
    load_graph();

    // ring state survives a core reset
    ring_back_to_back();

    // reset in mid-payload and mid-traffic; a descriptor waits for the first cycle after it
    bus_mode = BUS_RANDOM;
    sink_ready_percent = 60;
    source.pair(tags[0], stimulus.text(1024, WORKLOAD_LETTERS), tags[1], stimulus.text(1024, WORKLOAD_LETTERS), 256);
    wait_payload(700);
    wait_records(20);
    wait_mid_segment();
    source_flush_on_reset = 1'b1;
    core_reset_pulse(3, 1'b1, 1, tags[2], stimulus.text(200, WORKLOAD_LETTERS));
    sink_ready_percent = 100;
    wait_idle("job after a core reset");
    if (descriptor_after_reset_cycle < 0) fail("the descriptor after the reset was never taken");
    else $display("note descriptor taken %0d cycles after the reset ended",
                  descriptor_after_reset_cycle - core_reset_end_cycle);
    if (job(tags[2]).certain_matches() == 0) fail("bench: the job after the reset has no matches");
    check_engine_status();
    read_ring_status(2'b01);
    clear_ring_status(2'b01);
    read_ring_status(2'b00);

    // a ring access waits for the end of a long reset
    bus_mode = BUS_TOGGLE;
    @(negedge clk);
    #(0.237 * period_ns);
    rst_n = 1'b0;
    while (!core_reset_enforced) @(negedge clk);
    fork
      begin
        logic [63:0] value;
        ring_access(1'b0, 16'h0005, '0, 0, value, 600);
        if (value != model.node_word[5]) fail("ring read across a core reset returned the wrong word");
        response_time = $realtime;
        ring_done = 1'b1;
      end
    join_none
    wait_cycles(300);
    #(0.113 * period_ns);
    rst_n = 1'b1;
    while (core_reset_active) @(negedge clk);
    while (!ring_done) @(negedge clk);
    if (response_time < core_reset_end_time) fail("a ring access completed while rst_n was asserted");

    // a ring write that meets a core reset is still carried out
    data = {$urandom(), $urandom()} & 64'h3FFF_FFFF_FFFF_FFFF;
    ring_done = 1'b0;
    fork
      begin
        config_write(16'd1000, data);
        ring_done = 1'b1;
      end
    join_none
    repeat (3) @(negedge ring_clk);
    core_reset_pulse(3, 1'b0, 0, '0, no_payload);
    while (!ring_done) @(negedge clk);
    config_check(16'd1000);

    // the source goes on with the interrupted segment, whose beats are dropped
    bus_mode = BUS_RANDOM;
    source_flush_on_reset = 1'b0;
    source.job(0, tags[3], stimulus.text(480, WORKLOAD_LETTERS), 480);
    source.job(1, tags[4], stimulus.text(200, WORKLOAD_LETTERS), 100);
    wait_payload(160);
    wait_mid_segment();
    core_reset_pulse(4, 1'b0, 0, '0, no_payload);
    wait_idle("job after dropped beats");
    if (ingress_dropped_count == 0) fail("bench: no beats were dropped after the reset");
    expect_status(tags[4], STATUS_DROPPED_BEATS);
    check_engine_status();

    // the cut job's next segment arrives ahead of the next job
    source.job(0, tags[6], stimulus.text(480, WORKLOAD_LETTERS), 160);
    source.job(1, tags[7], stimulus.text(200, WORKLOAD_LETTERS), 100);
    wait_payload(200);
    wait_mid_segment();
    core_reset_pulse(4, 1'b0, 0, '0, no_payload);
    wait_idle("job after a cut job's next segment");
    expect_status(tags[6], STATUS_PAYLOAD_ERROR);
    expect_status(tags[7], STATUS_DROPPED_BEATS);
    check_engine_status();

    // reset while the result stream is stalled
    source_flush_on_reset = 1'b1;
    sink_ready_percent = 0;
    source.pair(tags[5], stimulus.text(400, WORKLOAD_LETTERS), source.new_tag(),
                stimulus.text(400, WORKLOAD_LETTERS), 200);
    wait_cycles(2500);
    core_reset_pulse(2, 1'b0, 0, '0, no_payload);
    sink_ready_percent = 100;
    tags[5] = source.new_tag();
    source.job(0, tags[5], stimulus.text(300, WORKLOAD_LETTERS), 128);
    wait_idle("job after a reset with a stalled sink");
    check_engine_status();
    config_check(16'h0010);
    config_check(ADDRESS_START_COUNT);
  endtask

  task automatic test_ring();
    int_queue successors;
    bit [15:0] tag = source.new_tag();
    logic [63:0] data;
    logic [63:0] value;
    logic [15:0] words[$];
    logic [15:0] expected[$];
    ring_frame frame;
    bit got;
    int base;
    int literal_start;

    // sixteen nodes of one job in bank 0
    graph.clear();
    graph.use_letters(SHORT_LETTERS);
    for (int i = 0; i < 8; i++) begin
      successors = '{64 + 8 * i};
      graph.set_node(8 * i, ANY_BYTE, 1'b0, 0, successors);
      successors.delete();
      graph.set_node(64 + 8 * i, graph.chars("e"), 1'b1, 12'h050 + i, successors);
      graph.start.push_back(8 * i);
    end
    load_graph();

    // load a second graph while bank 0 is hot
    bus_mode = BUS_RANDOM;
    source.job(0, tag, stimulus.text(1024, SHORT_LETTERS), 256);
    wait_payload(200);
    ring_gap_percent = 25;
    ring_latency_max = 0;
    graph.use_letters("xyz");
    foreach (graph.next_row[b]) graph.next_row[b] = 40;
    literal_start = graph.literal("xyzzy", 12'h058);
    foreach (graph.node[node]) begin
      if (node >= 320) begin
        config_write(16'(node), graph.node[node]);
        config_check(16'(node));
      end
    end
    for (int i = 0; i < 6; i++) begin
      config_write(16'(8 * (48 + i)), {$urandom(), $urandom()} & 64'h3FFF_FFFF_FFFF_FFFF);
      config_check(16'(8 * (48 + i)));
    end
    for (int letter = "x"; letter <= "z"; letter++) begin
      config_write(ADDRESS_CLASS + 16'(letter), graph.class_word_of(letter));
      config_check(ADDRESS_CLASS + 16'(letter));
    end
    config_write(ADDRESS_START + 16'd20, 64'(literal_start));
    config_check(ADDRESS_START + 16'd20);
    if (job(tag).closed) fail("bench: the hot job ended before the loading");
    check_engine_status(1'b1, 1'b1, 1'b0, 1'b0);
    $display("note loading beside a hot bank: longest access %0d ring cycles", ring_latency_max);
    ring_gap_percent = 0;
    wait_idle("hot bank job");

    // the new graph works
    graph.start.push_back(literal_start);
    load_graph();
    tag = source.new_tag();
    source.job(1, tag, stimulus.text_of("abxyzzy xyzzyxyzzy e"), 8);
    wait_idle("job on the second graph");
    expect_match(tag, 6, 12'h058);
    expect_match(tag, 12, 12'h058);
    expect_match(tag, 17, 12'h058);

    // a second request while one is pending is dropped without a response
    ring_back_to_back();
    read_ring_status(2'b01);
    clear_ring_status(2'b10);
    read_ring_status(2'b01);
    clear_ring_status(2'b00);
    read_ring_status(2'b01);
    clear_ring_status(2'b01);
    read_ring_status(2'b00);

    // a frame that meets a response is lost
    @(negedge ring_clk);
    ring_stage('{request_header(1'b0, 3), 16'h0001});
    ring_send('{request_header(1'b0, 0), 16'h0002});
    ring_wait_frame(frame, got, 150);
    if (!got) fail("read before a lost frame: no response");
    else check_response(frame, 1'b0, 16'h0002, '0, 0, data);
    repeat (60) @(negedge ring_clk);
    if (ring_frames.size() > 0) fail($sformatf("a frame that met a response came out:%s", frame_text(ring_frames[0])));
    ring_frames.delete();
    ring_staged_queue.delete();
    read_ring_status(2'b10);
    clear_ring_status(2'b10);
    read_ring_status(2'b00);

    // a response frame that meets a response is lost too, and the next access works
    @(negedge ring_clk);
    ring_stage('{16'h8000, 16'h0042, 16'h1111, 16'h2222, 16'h3333, 16'h4444});
    ring_send('{request_header(1'b0, 0), 16'h0008});
    ring_wait_frame(frame, got, 150);
    if (!got) fail("read before a lost response frame: no response");
    else check_response(frame, 1'b0, 16'h0008, '0, 0, data);
    repeat (60) @(negedge ring_clk);
    if (ring_frames.size() > 0)
      fail($sformatf("a response frame that met a response came out:%s", frame_text(ring_frames[0])));
    ring_frames.delete();
    ring_staged_queue.delete();
    read_ring_status(2'b10);
    clear_ring_status(2'b11);
    config_check(16'h0008);
    read_ring_status(2'b00);

    // forwarding, one ring_clk cycle later with the same gaps
    ring_gap_percent = 40;
    for (int kind = 0; kind < 4; kind++) begin
      words = '{16'h0000, 16'h1234, 16'hA5A5, 16'h5A5A, 16'h0F0F, 16'hF0F0};
      case (kind)
        0: begin words[0] = request_header(1'b0, 255); words = words[0:1]; end
        1: words[0] = request_header(1'b1, 1);
        2: words[0] = 16'h8400;
        default: begin words[0] = 16'hC000 | 16'(stimulus.below(16'h3FFF)); words = words[0:2]; end
      endcase
      expected = words;
      if (kind < 2) expected[0] = words[0] - 16'd1;
      @(negedge ring_clk);
      base = ring_sent_cycle.size();
      ring_send(words);
      ring_wait_frame(frame, got, 80);
      if (!got) begin
        fail($sformatf("frame of kind %0d was not forwarded", kind));
        continue;
      end
      if (frame.size != expected.size())
        fail($sformatf("forwarded frame has %0d words, sent %0d:%s", frame.size, expected.size(), frame_text(frame)));
      for (int i = 0; i < frame.size && i < expected.size(); i++) begin
        if (frame.word[i] != expected[i])
          fail($sformatf("forwarded word %0d is 0x%04h, expected 0x%04h", i, frame.word[i], expected[i]));
        if (frame.cycle[i] != ring_sent_cycle[base + i] + 1)
          fail($sformatf("forwarded word %0d came out %0d ring cycles after it went in", i,
                         frame.cycle[i] - ring_sent_cycle[base + i]));
      end
    end
    ring_gap_percent = 0;

    // a request cut short is discarded when the next frame starts
    @(negedge ring_clk);
    ring_send('{request_header(1'b1, 0), 16'h0010, 16'hDEAD, 16'hBEEF});
    config_check(16'h0010);

    // unmapped addresses
    foreach (unmapped[i]) ring_access(1'b0, unmapped[i], '0, 1, data);
    ring_access(1'b1, 16'h2000, 64'h0123_4567_89AB_CDEF, 1, data);
    ring_access(1'b1, 16'h0D20, 64'h0000_0000_0000_0001, 1, data);
    ring_access(1'b1, 16'h8500, 64'h0000_0000_0000_03FF, 1, data);
    ring_access(1'b1, 16'h0601, 64'h0000_0000_0000_0001, 1, data);
    config_check(16'h0000);
    config_check(ADDRESS_START);
    config_check(ADDRESS_START_COUNT);

    // start entries keep bits 9:0, start count bits 5:0
    config_write(ADDRESS_START + 16'd31, 64'hDEAD_BEEF_0000_FD55);
    config_read(ADDRESS_START + 16'd31, data);
    if (data != 64'h155) fail($sformatf("START[31] reads 0x%016h, expected 0x155", data));
    config_write(ADDRESS_START_COUNT, 64'hFFFF_FFFF_FFFF_FFC0 | 64'(model.start_count));
    config_check(ADDRESS_START_COUNT);

    // every write response echoes all 64 bits written, whatever the address keeps
    for (int i = 0; i < 4; i++) begin
      logic [15:0] entry = ADDRESS_START + 16'(stimulus.below(32));
      config_write(16'd992 + 16'(i), {$urandom(), $urandom()});
      config_write(ADDRESS_CLASS + 16'hF8 + 16'(i), {$urandom(), $urandom()});
      config_write(entry, {$urandom(), $urandom()});
      config_write(ADDRESS_START_COUNT, {$urandom(), $urandom()});
      config_check(16'd992 + 16'(i));
      config_check(ADDRESS_CLASS + 16'hF8 + 16'(i));
      config_check(entry);
      config_check(ADDRESS_START_COUNT);
    end
    load_graph();
    for (int i = 0; i < 4; i++) begin
      config_write(16'd1020 + 16'(i), {$urandom(), $urandom()} & 64'h3FFF_FFFF_FFFF_FFFF);
      config_write(ADDRESS_CLASS + 16'hF0 + 16'(i), {$urandom(), $urandom()});
    end
    for (int i = 0; i < 4; i++) begin
      config_check(16'd1020 + 16'(i));
      config_check(ADDRESS_CLASS + 16'hF0 + 16'(i));
    end

    // ring reset alone during an access, and an access in its first cycle after
    ring_back_to_back();
    tag = source.new_tag();
    source.job(1, tag, stimulus.text(600, SHORT_LETTERS), 200);
    wait_payload(100);
    @(negedge ring_clk);
    ring_send('{request_header(1'b0, 0), 16'h0008});
    while (ring_send_queue.size() > 0) @(negedge ring_clk);
    repeat (2) @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    while (!ring_reset_enforced) @(negedge ring_clk);
    value = {$urandom(), $urandom()} & 64'h3FFF_FFFF_FFFF_FFFF;
    ring_send('{request_header(1'b1, 0), 16'd1010, value[63:48], value[47:32], value[31:16], value[15:0]});
    repeat (3) @(negedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    while (ring_reset_active) @(negedge ring_clk);
    ring_wait_frame(frame, got, 200);
    if (!got) fail("no response to the write sent in the first cycle after the ring reset");
    else check_response(frame, 1'b1, 16'd1010, value, 0, data);
    note_write(16'd1010, value);
    repeat (80) @(negedge ring_clk);
    if (ring_frames.size() > 0)
      fail($sformatf("a response came out for the access abandoned by the ring reset:%s", frame_text(ring_frames[0])));
    ring_frames.delete();
    read_ring_status(2'b00);
    config_check(16'd1010);

    // words that follow a ring reset without a frame start are never taken as a header
    @(negedge ring_clk);
    ring_send('{request_header(1'b1, 0), 16'd1010, 16'h1111});
    while (ring_send_queue.size() > 0) @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    while (!ring_reset_enforced) @(negedge ring_clk);
    ring_send('{request_header(1'b1, 0), 16'd1010, 16'h0123, 16'h4567, 16'h89AB, 16'hCDEF}, 1'b0);
    repeat (2) @(negedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    while (ring_reset_active) @(negedge ring_clk);
    while (ring_send_queue.size() > 0) @(negedge ring_clk);
    config_check(16'd1010);
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() > 0) fail($sformatf("words without a frame start were answered:%s", frame_text(ring_frames[0])));
    ring_frames.delete();

    wait_idle("job across a ring reset");
    start_entries_apart();
    ring_reset_slow_core();
    check_engine_status();
    status_read_core_reset();
    ring_meets_repeated_reads();
    check_engine_status();
  endtask

  // rst_n low for exactly the given number of clock edges, so the synchronized reset lasts as many cycles
  task automatic core_reset_cycles(int length);
    @(negedge clk);
    #(0.237 * period_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b1;
    while (core_reset_active) @(negedge clk);
  endtask

  // A core reset that meets a read of ENGINE_STATUS leaves the response either
  // the status before the reset or the cleared one. Resets of 4 to 8 cycles
  // start 30 to 52 cycles after the request's last word reaches the ring input,
  // which puts them before the core half's ack, between the ack and the ring
  // half's capture, and after the capture. Zero-delay simulation always shows
  // one whole value here, and the extra bench checks the response registers.
  task automatic status_read_core_reset();
    int old_seen = 0;
    int cleared_seen = 0;
    core_reset_cycles(3);
    for (int length = 4; length <= 8; length++) begin
      for (int offset = 30; offset <= 52; offset++) begin
        logic [63:0] data;
        logic [63:0] status_before;
        int dropped = ingress_dropped_count;
        source.raw_beats(1);
        while (ingress_dropped_count == dropped) @(negedge clk);
        status_before = {32'd0, 16'(closes_since_reset), 16'(ingress_dropped_count)};
        fork
          ring_access(1'b0, ADDRESS_ENGINE_STATUS, '0, 0, data, 300);
          begin
            while (ring_send_queue.size() == 0) @(negedge clk);
            while (ring_send_queue.size() > 0) @(negedge clk);
            wait_cycles(offset);
            core_reset_cycles(length);
          end
        join
        if (data == status_before) old_seen++;
        else if (data == '0) cleared_seen++;
        else
          fail($sformatf("ring read of ENGINE_STATUS with a %0d-cycle core reset at offset %0d returned 0x%016h, neither 0x%016h nor zero",
                         length, offset, data, status_before));
      end
    end
    $display("note status reads across a core reset: %0d returned the old status, %0d the cleared one", old_seen,
             cleared_seen);
  endtask

  // ring master beside jobs, flags shared with the forked process
  bit ring_traffic = 1'b0;
  bit ring_traffic_done = 1'b0;
  int ring_traffic_accesses = 0;

  // Each parent step sends 32 successors to the filter queue of bank 0, so the
  // pipeline front stalls and repeats its reads while the ring master keeps
  // reading and rewriting parent and child words. The core clock is slowed to
  // 13 ns for these jobs, so a ring access comes about every 26 core cycles
  // instead of every 190, and a repeated read meets one seven times as often.
  task automatic ring_meets_repeated_reads();
    localparam int JOBS = 4;
    localparam int LENGTH = 150;
    real rated_ns = period_ns;
    int_queue successors;
    byte_queue letters;
    bit [15:0] tags[JOBS];
    int nodes[$];
    int lost = 0;
    int match_total = 0;
    real first;
    real slowest = 0.0;
    real per_byte;

    graph.clear();
    graph.alphabet = graph.char_range(0, 7);
    for (int parent = 0; parent < 8; parent++) begin
      successors.delete();
      for (int k = 4 * parent; k < 4 * parent + 4; k++) successors.push_back(16 + 8 * k);
      graph.set_node(8 + parent, ANY_BYTE, 1'b0, 0, successors);
      graph.start.push_back(8 + parent);
      nodes.push_back(8 + parent);
    end
    for (int k = 0; k < 32; k++) begin
      successors = '{8 + k % 8};
      graph.set_node(16 + 8 * k, ANY_BYTE, 1'b1, 12'h400 + k, successors);
      nodes.push_back(16 + 8 * k);
    end
    load_graph();
    for (int value = 0; value < 8; value++) letters.push_back(8'(value));
    period_ns = 13.0;
    watchdog_ns = $realtime + real'(JOBS * LENGTH * 130) * period_ns;

    // one ring access at a time, back to back, a read or a rewrite of the same word
    ring_traffic = 1'b1;
    ring_traffic_done = 1'b0;
    ring_traffic_accesses = 0;
    fork
      begin
        logic [63:0] data;
        while (ring_traffic) begin
          int node = nodes[stimulus.below(nodes.size())];
          if (stimulus.below(2) == 0) begin
            ring_access(1'b1, 16'(node), model.node_word[node], 0, data);
          end else begin
            ring_access(1'b0, 16'(node), '0, 0, data);
            if (data != model.node_word[node])
              fail($sformatf("ring read of node %0d returned 0x%016h, loaded 0x%016h", node, data,
                             model.node_word[node]));
          end
          ring_traffic_accesses++;
        end
        ring_traffic_done = 1'b1;
      end
    join_none

    sink_ready_percent = 90;
    first_descriptor_cycle = -1;
    foreach (tags[j]) begin
      tags[j] = source.new_tag();
      source.job(j % 2, tags[j], stimulus.bytes(LENGTH, letters), LENGTH, 1'b1);
    end
    wait_idle("jobs beside ring traffic", JOBS * LENGTH * 120);
    ring_traffic = 1'b0;
    while (!ring_traffic_done) @(negedge ring_clk);
    sink_ready_percent = 100;
    period_ns = rated_ns;

    // every match, at a steady rate
    foreach (tags[j]) begin
      nfa_job found = job(tags[j]);
      if (found == null) continue;
      lost += found.missed;
      match_total += found.certain_matches();
    end
    if (!close_cycle.exists(tags[0])) begin
      fail("bench: the first job beside ring traffic did not close");
      return;
    end
    first = real'(close_cycle[tags[0]] - first_descriptor_cycle) / real'(LENGTH);
    for (int j = 2; j < JOBS; j++) begin
      if (!close_cycle.exists(tags[j]) || !close_cycle.exists(tags[j - 2])) continue;
      per_byte = real'(close_cycle[tags[j]] - close_cycle[tags[j - 2]]) / real'(LENGTH);
      if (per_byte > slowest) slowest = per_byte;
    end
    $display("note ring beside repeated reads: %0d jobs, %0d ring accesses, %0d of %0d matches lost, %0.1f cycles per byte in the first job, %0.1f in the slowest later one",
             JOBS, ring_traffic_accesses, lost, match_total, first, slowest);
    if (slowest > 1.25 * first)
      fail($sformatf("jobs beside ring traffic slow from %0.1f to %0.1f cycles per byte", first, slowest));
  endtask

  // The core clock is slowed to 13 ns, near the slowest that the interface allows, so a core access
  // abandoned by a ring reset is still running when the next read is taken. The delay sweep moves
  // the reset across that access.
  task automatic ring_reset_slow_core();
    real rated_ns = period_ns;
    logic [63:0] data;
    ring_frame frame;
    bit got;

    config_write(16'd1020, 64'h0A5A_5A5A_0F0F_1020);
    config_write(16'd1021, 64'h1234_5678_9ABC_1021);
    period_ns = 13.0;
    for (int delay = 0; delay < 5; delay++) begin
      @(negedge ring_clk);
      ring_send('{request_header(1'b0, 0), 16'd1020});
      while (ring_send_queue.size() > 0) @(negedge ring_clk);
      repeat (delay) @(negedge ring_clk);
      #1.3;
      ring_rst_n = 1'b0;
      while (!ring_reset_enforced) @(negedge ring_clk);
      ring_send('{request_header(1'b0, 0), 16'd1021});
      @(negedge ring_clk);
      #2.9;
      ring_rst_n = 1'b1;
      while (ring_reset_active) @(negedge ring_clk);
      ring_wait_frame(frame, got, 200);
      if (!got) begin
        fail($sformatf("slow core, reset %0d cycles after a read: no response to the next read", delay));
      end else begin
        check_response(frame, 1'b0, 16'd1021, '0, 0, data);
        if (data != model.node_word[1021])
          fail($sformatf("slow core, reset %0d cycles after a read: the next read returned 0x%016h, NODE[1021] is 0x%016h",
                         delay, data, model.node_word[1021]));
      end
      repeat (40) @(negedge ring_clk);
      if (ring_frames.size() > 0)
        fail($sformatf("slow core: a response came out for the read abandoned by the ring reset:%s",
                       frame_text(ring_frames[0])));
      ring_frames.delete();
    end
    period_ns = rated_ns;
    read_ring_status(2'b00);
    config_check(16'd1020);
    config_check(16'd1021);
  endtask

  task automatic test_backpressure();
    int_queue successors;
    bit [15:0] tags[8];
    byte_queue text;
    foreach (tags[i]) tags[i] = source.new_tag();

    // full load with both streams pushing back
    graph.workload(16, WORKLOAD_LETTERS);
    load_graph();
    bus_mode = BUS_RANDOM;
    source_gap_percent = 30;
    sink_ready_percent = 40;
    source.pair(tags[0], stimulus.text(400, WORKLOAD_LETTERS), tags[1], stimulus.text(400, WORKLOAD_LETTERS), 128, 96);
    wait_idle("back-pressure on both streams");

    // 24 sources, 8 leaves: 32 active; z or y adds more and overflows
    graph.clear();
    graph.use_letters("abcdeyz ");
    for (int i = 0; i < 8; i++) begin
      successors = '{40 + i};
      graph.set_node(i, ANY_BYTE, 1'b0, 0, successors);
      successors.delete();
      graph.set_node(40 + i, graph.chars("e"), 1'b1, 12'h060 + i, successors);
      graph.start.push_back(i);
    end
    for (int i = 0; i < 16; i++) begin
      if (i < 15) begin
        successors = '{64 + i, 64 + i + 1};
        graph.set_node(8 + i, graph.chars("z"), 1'b0, 0, successors);
      end else begin
        successors = '{64 + 15};
        graph.set_node(8 + i, graph.chars("y"), 1'b0, 0, successors);
      end
      successors.delete();
      graph.set_node(64 + i, ANY_BYTE, 1'b1, 12'h070 + i, successors);
      graph.start.push_back(8 + i);
    end
    load_graph();

    source.job(0, tags[2], stimulus.text(300, "abcde "), 128);
    text = stimulus.text(300, "abcde ");
    text[150] = "y";
    source.job(1, tags[3], text, 100);
    source.job(1, tags[4], stimulus.text(200, "abcde "), 64);
    text = stimulus.text(300, "abcdez ");
    source.job(0, tags[5], text, 128);
    text = stimulus.text(50, "abcde ");
    text[49] = "y";
    source.job(1, tags[6], text, 50);
    wait_idle("overflow jobs");
    expect_status(tags[2], 12'h000);
    expect_status(tags[3], STATUS_OVERFLOW);
    expect_status(tags[4], 12'h000);
    expect_status(tags[5], STATUS_OVERFLOW);
    if (job(tags[2]).max_active != 32)
      fail($sformatf("bench: the full list holds %0d nodes, not 32", job(tags[2]).max_active));
    if (job(tags[6]).status_free != STATUS_OVERFLOW) fail("bench: the last-byte overflow case did not come about");
    source_gap_percent = 0;
    sink_ready_percent = 100;
  endtask

  function automatic bit [15:0] fixed_tag(bit [15:0] tag);
    if (source.used_tags.exists(tag)) $fatal(1, "bench: tag 0x%04h already used", tag);
    source.used_tags[tag] = 1'b1;
    return tag;
  endfunction

  // A beat dropped between a job's segments, or ahead of a segment for a context
  // with no open job, marks the next job that starts, not the segment after it.
  task automatic dropped_across_continuation();
    bit [15:0] first_tag = fixed_tag(16'h0001);
    bit [15:0] second_tag = fixed_tag(16'h0002);
    bit [15:0] open_tag = source.new_tag();
    bit [15:0] stray_tag = source.new_tag();
    bit [15:0] next_tag = source.new_tag();

    source.segment(0, first_tag, 1'b1, 1'b0, 1'b0, stimulus.text(4, SHORT_LETTERS));
    source.raw_beats(1);
    source.segment(0, first_tag, 1'b0, 1'b1, 1'b0, stimulus.text(2, SHORT_LETTERS));
    source.segment(0, second_tag, 1'b1, 1'b1, 1'b0, stimulus.text(3, SHORT_LETTERS));
    wait_idle("dropped beat between segments");
    expect_status(first_tag, 12'h000);
    expect_status(second_tag, STATUS_DROPPED_BEATS);

    source.segment(0, open_tag, 1'b1, 1'b0, 1'b0, stimulus.text(4, SHORT_LETTERS));
    source.raw_beats(1);
    source.segment(1, stray_tag, 1'b0, 1'b1, 1'b0, stimulus.text(2, SHORT_LETTERS));
    source.segment(1, next_tag, 1'b1, 1'b1, 1'b0, stimulus.text(3, SHORT_LETTERS));
    source.segment(0, open_tag, 1'b0, 1'b1, 1'b0, stimulus.text(5, SHORT_LETTERS));
    wait_idle("dropped beat before a segment with no job");
    expect_status(stray_tag, STATUS_PAYLOAD_ERROR);
    expect_status(next_tag, STATUS_DROPPED_BEATS);
    expect_status(open_tag, 12'h000);
  endtask

  task automatic test_segments();
    int_queue successors;
    bit [15:0] tags[18];
    int sizes[8] = '{1, 7, 8, 9, 512, 0, 63, 100};
    byte_queue text;
    int start;
    foreach (tags[i]) tags[i] = source.new_tag();
    graph.clear();
    graph.use_letters(SHORT_LETTERS);
    graph.start.push_back(graph.literal("abc", 12'h081));
    graph.start.push_back(graph.literal("e", 12'h082));
    load_graph();
    bus_mode = BUS_RANDOM;

    // an empty job, and one of many segment sizes
    source.segment(0, tags[0], 1, 1, 0, text);
    text = stimulus.text(700, SHORT_LETTERS);
    start = 0;
    foreach (sizes[i]) begin
      source.segment(1, tags[1], i == 0, i == 7, 0, stimulus.slice(text, start, sizes[i]));
      start += sizes[i];
    end
    wait_idle("segment sizes");
    expect_status(tags[0], 12'h000);
    if (job(tags[1]).length != 700) fail("bench: segment sizes do not add up");

    // first-segment flag on a context with an open job
    source.segment(0, tags[2], 1, 0, 0, stimulus.text(100, SHORT_LETTERS));
    source.segment(1, tags[3], 1, 0, 0, stimulus.text(30, SHORT_LETTERS));
    source.segment(0, tags[4], 1, 1, 0, stimulus.text(50, SHORT_LETTERS));
    source.segment(1, tags[3], 0, 1, 0, stimulus.text(20, SHORT_LETTERS));
    wait_idle("job restarted");
    expect_status(tags[2], STATUS_PAYLOAD_ERROR);
    expect_status(tags[3], 12'h000);
    expect_status(tags[4], 12'h000);

    // payload length differs from the length field
    source.segment(0, tags[5], 1, 1, 0, stimulus.text(90, SHORT_LETTERS), 100);
    source.segment(1, tags[6], 1, 1, 0, stimulus.text(60, SHORT_LETTERS), 40);
    source.segment(0, tags[7], 1, 1, 0, stimulus.text(600, SHORT_LETTERS), 600);
    source.segment(1, tags[8], 1, 1, 0, stimulus.text(80, SHORT_LETTERS), 600);
    source.segment(0, tags[9], 1, 0, 0, stimulus.text(64, SHORT_LETTERS));
    source.segment(0, tags[9], 0, 0, 0, stimulus.text(20, SHORT_LETTERS), 30);
    source.segment(0, tags[9], 0, 1, 0, stimulus.text(33, SHORT_LETTERS));
    wait_idle("length mismatch");
    expect_status(tags[5], STATUS_PAYLOAD_ERROR);
    expect_status(tags[6], STATUS_PAYLOAD_ERROR);
    expect_status(tags[7], STATUS_PAYLOAD_ERROR);
    expect_status(tags[8], STATUS_PAYLOAD_ERROR);
    expect_status(tags[9], STATUS_PAYLOAD_ERROR);
    if (job(tags[7]).length != 512) fail("bench: the oversized segment should scan 512 bytes");

    // beats where a descriptor is expected
    source.raw_beats(3);
    source.segment(1, tags[10], 1, 1, 0, stimulus.text(40, SHORT_LETTERS), -1, 28'hABC_1234);
    source.raw_beats(2);
    source.segment(0, tags[11], 1, 1, 0, stimulus.text(40, SHORT_LETTERS));
    source.segment(0, tags[12], 1, 1, 0, stimulus.text(40, SHORT_LETTERS));
    wait_idle("dropped beats");
    expect_status(tags[10], STATUS_DROPPED_BEATS);
    expect_status(tags[11], STATUS_DROPPED_BEATS);
    expect_status(tags[12], 12'h000);
    check_engine_status();

    // dropped beats stay pending across descriptors that start no job
    dropped_across_continuation();
    check_engine_status();

    // continuation segments with no open job, after a core reset
    source.segment(1, tags[13], 1, 0, 0, stimulus.text(100, SHORT_LETTERS));
    wait_payload(100);
    wait_cycles(300);
    core_reset_pulse(3, 1'b0, 0, '0, no_payload);
    source.segment(1, tags[13], 0, 1, 0, stimulus.text_of("abc abc e"));
    source.segment(0, tags[14], 0, 0, 0, stimulus.text_of("abcabc"));
    source.segment(0, tags[14], 0, 1, 0, stimulus.text_of("eee"));
    source.segment(0, tags[15], 1, 1, 0, stimulus.text_of("abc e"));
    wait_idle("segments without a job");
    expect_status(tags[13], STATUS_PAYLOAD_ERROR);
    expect_status(tags[14], STATUS_PAYLOAD_ERROR);
    expect_matches(tags[15], 2);
    check_engine_status();

    // a full buffer half behind a stalled result stream, and beats past a short length field
    sink_ready_percent = 0;
    text = stimulus.text(1600, SHORT_LETTERS);
    source.segment(0, tags[16], 1, 0, 0, stimulus.slice(text, 0, 256));
    source.segment(0, tags[16], 0, 0, 0, stimulus.slice(text, 256, 300), 16);
    source.segment(1, tags[17], 1, 0, 0, stimulus.slice(text, 556, 512));
    source.segment(0, tags[16], 0, 0, 0, stimulus.slice(text, 1068, 512));
    source.segment(1, tags[17], 0, 0, 0, stimulus.slice(text, 100, 64), 0);
    source.segment(0, tags[16], 0, 1, 0, stimulus.slice(text, 700, 200), 100);
    source.segment(1, tags[17], 0, 1, 0, stimulus.slice(text, 300, 400), 8);
    wait_cycles(3000);
    sink_ready_percent = 100;
    wait_idle("full buffer half");
    expect_status(tags[16], STATUS_PAYLOAD_ERROR);
    expect_status(tags[17], STATUS_PAYLOAD_ERROR);
    check_engine_status();

    // a half left with 1 to 3 free words
    for (int spare = 1; spare <= 3; spare++) begin
      nearly_full_half(spare % 2, spare, 1'b0);
      nearly_full_half((spare + 1) % 2, spare, 1'b1);
    end
    check_engine_status();

    counter_limits();
    check_engine_status();

    test_mode_writes(stimulus.below(2), graph.start[1]);
    check_engine_status();
    test_mode_resets();
    check_engine_status();
  endtask

  // Test mode holds every SRAM enable low, so payload beats and ring writes taken
  // then leave the memories as they were. The half is first filled with spaces.
  task automatic test_mode_writes(int context_index, int e_node);
    bit [15:0] tag = source.new_tag();
    byte_queue text;
    stream_beat held;
    logic [63:0] ignored;
    repeat (512) text.push_back(" ");
    source.job(context_index, tag, text, 128);
    wait_idle("half filled with spaces");
    payload_fill = " ";
    payload_fill_known = 1'b1;

    // the descriptor and two beats in test mode, the last beat after it
    text.delete();
    repeat (24) text.push_back("e");
    tag = source.new_tag();
    @(negedge clk);
    test_mode = 1'b1;
    source.segment(context_index, tag, 1'b1, 1'b1, 1'b0, text);
    held = source.queue.pop_back();
    wait_idle_stream();
    ring_access(1'b1, 16'(e_node), model.node_word[e_node] ^ 64'h0000_F000_0000_0000, 0, ignored);
    ring_access(1'b1, ADDRESS_CLASS + "e", 64'd0, 0, ignored);
    wait_cycles(10);
    test_mode = 1'b0;
    source.queue.push_back(held);
    wait_idle("segment begun in test mode");
    payload_fill_known = 1'b0;
    expect_matches(tag, 8);
    for (int offset = 16; offset < 24; offset++) expect_match(tag, offset, 12'h082);
    config_check(16'(e_node));
    config_check(ADDRESS_CLASS + "e");
  endtask

  // In test mode the reset synchronizers are bypassed, so a falling reset pin
  // turns its domain's handshakes off before the next clock edge. Each
  // handshake is high when its pin falls.
  task automatic test_mode_resets();
    bit [15:0] tag = source.new_tag();
    int waited = 0;

    // node 16, read at the end, is outside the graph: load it first, since an
    // SRAM word holds whatever it powered up with until it is written
    config_write(16'h0010, 64'h0A5C_3E00_1234_5678);

    // a match waiting on a stalled result stream, and a segment in mid-payload
    sink_ready_percent = 0;
    source.segment(0, tag, 1'b1, 1'b1, 1'b0, stimulus.text_of("abc"));
    wait_idle_stream();
    while (m_axis_tvalid !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    test_mode = 1'b1;
    source.segment(1, source.new_tag(), 1'b1, 1'b1, 1'b0, stimulus.text(400, SHORT_LETTERS));
    waited = 0;
    while (!(ingress_in_segment && s_axis_tready === 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b1)
      fail($sformatf("bench: s_axis_tready %b and m_axis_tvalid %b before the core reset in test mode", s_axis_tready,
                     m_axis_tvalid));
    #(0.2 * period_ns);
    rst_n = 1'b0;
    #(0.05 * period_ns);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is still high after rst_n fell in test mode");
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is still high after rst_n fell in test mode");
    wait_cycles(4);
    rst_n = 1'b1;
    sink_ready_percent = 100;
    while (core_reset_active) @(negedge clk);

    // a response frame on its way out
    @(negedge ring_clk);
    ring_send('{request_header(1'b0, 0), 16'h0010});
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_valid !== 1'b1) fail("bench: no response frame before the ring reset in test mode");
    #1.3;
    ring_rst_n = 1'b0;
    #0.2;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid is still high after ring_rst_n fell in test mode");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_reset_active) @(negedge ring_clk);
    test_mode = 1'b0;
    repeat (20) @(negedge ring_clk);
    ring_frames.delete();
    read_ring_status(2'b00);
    config_check(16'h0010);
  endtask

  // The head segment fills the result queue with matches behind a stalled sink,
  // so its scan stops and no word of the half is released until the sink resumes.
  task automatic nearly_full_half(int context_index, int spare, bit overrun);
    bit [15:0] tag = source.new_tag();
    byte_queue head;
    int descriptors;
    int bytes;
    int low_checks;
    sink_ready_percent = 0;
    space_release_blocked[context_index] = 1'b1;
    repeat (200) head.push_back("e");
    source.segment(context_index, tag, 1, 0, 0, head);
    source.segment(context_index, tag, 0, 0, 0, stimulus.text(8 * (64 - 25 - spare), SHORT_LETTERS));
    wait_idle_stream();
    descriptors = ingress_descriptors;
    bytes = ingress_payload_bytes;
    low_checks = space_low_checks;
    if (!overrun) begin
      source.segment(context_index, tag, 0, 0, 0, stimulus.text(8 * spare - stimulus.below(8), SHORT_LETTERS));
      source.segment(context_index, tag, 0, 1, 0, stimulus.text(1 + stimulus.below(8), SHORT_LETTERS));
      wait_cycles(600);
      if (ingress_descriptors != descriptors + 1)
        fail($sformatf("%0d free words: %0d descriptors taken, expected only the one that fits", spare,
                       ingress_descriptors - descriptors));
    end else begin
      source.segment(context_index, tag, 0, 1, 0, stimulus.text(8 * (spare + 1), SHORT_LETTERS), 8);
      wait_cycles(600);
      if (ingress_payload_bytes - bytes != 8 * spare)
        fail($sformatf("%0d free words: %0d payload words taken past a one-word length field", spare,
                       (ingress_payload_bytes - bytes) / 8));
      if (space_low_checks == low_checks) fail("bench: s_axis_tready was never checked against a full half");
    end
    space_release_blocked[context_index] = 1'b0;
    sink_ready_percent = 100;
    wait_idle($sformatf("half with %0d free words", spare));
    expect_status(tag, overrun ? STATUS_PAYLOAD_ERROR : 12'h000);
  endtask

  // The dropped-beat count saturates at 65,535. An anchored job whose list
  // empties skips the rest of its bytes, so its byte count passes 65,535 at
  // stream speed, and its close record carries the count modulo 65,536.
  task automatic counter_limits();
    logic [63:0] data;
    bit [15:0] tag;
    byte_queue text;
    source.raw_beats(65540);
    tag = source.new_tag();
    source.segment(1, tag, 1'b1, 1'b1, 1'b0, stimulus.text(40, SHORT_LETTERS));
    wait_idle("job after 65,540 dropped beats", 200000);
    expect_status(tag, STATUS_DROPPED_BEATS);
    config_read(ADDRESS_ENGINE_STATUS, data);
    if (ingress_dropped_count < 65536) fail($sformatf("bench: only %0d beats dropped", ingress_dropped_count));
    if (data[15:0] != 16'hFFFF)
      fail($sformatf("ENGINE_STATUS dropped beats reads %0d after %0d dropped, not 65535", data[15:0],
                     ingress_dropped_count));
    $display("note counter limits: %0d beats dropped, ENGINE_STATUS reads %0d", ingress_dropped_count, data[15:0]);

    tag = source.new_tag();
    text = stimulus.text(65536 + 24, SHORT_LETTERS);
    source.job(0, tag, text, 512, 1'b1);
    wait_idle("anchored job of 65,560 bytes", 200000);
    if (job(tag).length != 65560) fail("bench: the anchored job is not 65,560 bytes long");
    $display("note counter limits: anchored job of %0d bytes closed at offset %0d", job(tag).length,
             job(tag).length % 65536);
  endtask

  // The count of closed jobs and the byte offset of a match wrap at 65,536.
  // These take about a million cycles, so they run in the extra bench alone.
  task automatic test_counters();
    int_queue successors;
    logic [63:0] data;
    bit [15:0] tags[2];
    byte_queue payloads[2];
    int ends[2] = '{65536 + 5, 65536 + 9};
    int jobs_closed;
    watchdog_ns = 3000000.0;
    graph.clear();
    graph.use_letters("abcdez");
    successors = '{0, 9};
    graph.set_node(0, ANY_BYTE, 1'b0, 0, successors);
    successors.delete();
    graph.set_node(9, graph.chars("z"), 1'b1, 12'h0A0, successors);
    graph.start = '{0};
    load_graph();
    bus_mode = BUS_QUIET;

    // jobs closed, in batches so that the model's list stays short
    for (int batch = 0; batch < 65; batch++) begin
      int size = (batch < 64) ? 1024 : 8;
      nfa_job open_jobs[$];
      for (int i = 0; i < size; i++) begin
        bit [15:0] tag = 16'(batch * 1024 + i) ^ 16'h5A5A;
        source.segment(i % 2, tag, 1'b1, 1'b1, 1'b0, no_payload);
      end
      wait_idle("empty jobs", 20000);
      foreach (model.jobs[j]) if (!model.jobs[j].closed) open_jobs.push_back(model.jobs[j]);
      model.jobs = open_jobs;
    end
    jobs_closed = closes_since_reset;
    config_read(ADDRESS_ENGINE_STATUS, data);
    if (jobs_closed < 65536) fail($sformatf("bench: only %0d jobs closed", jobs_closed));
    if (data[31:16] != 16'(jobs_closed))
      fail($sformatf("ENGINE_STATUS jobs closed reads %0d after %0d close records, not %0d", data[31:16], jobs_closed,
                     jobs_closed % 65536));
    $display("note counters: %0d jobs closed, ENGINE_STATUS reads %0d", jobs_closed, data[31:16]);

    // byte offsets, one long job per context with a match before and after the wrap
    foreach (payloads[k]) begin
      tags[k] = source.new_tag();
      payloads[k] = stimulus.text(65536 + 24, "abcde");
      payloads[k][3] = "z";
      payloads[k][ends[k]] = "z";
    end
    source.pair(tags[0], payloads[0], tags[1], payloads[1], 512);
    wait_idle("jobs past 65,535 bytes", 2000000);
    foreach (tags[k]) begin
      expect_match(tags[k], 3, 12'h0A0);
      expect_match(tags[k], ends[k], 12'h0A0);
      expect_matches(tags[k], 2);
    end
    if (wrapped_matches != 2) fail($sformatf("%0d matches past offset 65,535 were taken, not 2", wrapped_matches));
    $display("note counters: %0d matches past offset 65,535, close offsets %0d and %0d", wrapped_matches,
             job(tags[0]).length % 65536, job(tags[1]).length % 65536);
  endtask

  task automatic test_random();
    planned_segment plans[2][$];
    planned_segment plan;
    int ids[$];
    int uncertain = 0;
    for (int round = 0; round < 2; round++) begin
      byte_queue letters;
      int node_total = 48 + stimulus.below(140);
      int_queue successors;
      graph.clear();
      while (letters.size() < 20) begin
        byte unsigned value = 8'(stimulus.below(256));
        if (!graph.alphabet[value]) begin
          graph.alphabet[value] = 1'b1;
          letters.push_back(value);
        end
      end
      for (int c = 0; c < ((round == 0) ? 11 : 63); c++) begin
        bit [255:0] members = '0;
        foreach (letters[i]) members[letters[i]] = (stimulus.below(100) < 30);
        void'(graph.class_for(members | (256'd1 << c)));
      end

      // the second round scatters its nodes over all rows
      ids.delete();
      while (ids.size() < node_total) begin
        int node = (round == 0) ? ids.size() : stimulus.below(1024);
        bit seen = 1'b0;
        foreach (ids[k]) if (ids[k] == node) seen = 1'b1;
        if (!seen) ids.push_back(node);
      end
      foreach (ids[n]) begin
        int count_field;
        int pick = stimulus.below(100);
        int present = (pick < 25) ? 0 : (pick < 65) ? 1 : (pick < 85) ? 2 : (pick < 93) ? 3 : 4;
        successors.delete();
        for (int s = 0; s < present; s++) successors.push_back(ids[stimulus.below(node_total)]);
        count_field = (present == 4 && stimulus.below(2) == 1) ? 5 + stimulus.below(3) : present;
        graph.node[ids[n]] = graph.node_word(stimulus.below(graph.class_total), stimulus.below(100) < 20,
                                             stimulus.below(4096), successors, count_field);
      end
      for (int i = 0; i < 1 + stimulus.below(10); i++) begin
        int node = ids[stimulus.below(node_total)];
        bit seen = 1'b0;
        foreach (graph.start[k]) if (graph.start[k] == node) seen = 1'b1;
        if (!seen) graph.start.push_back(node);
      end
      ring_gap_percent = 20;
      load_graph();
      ring_gap_percent = 0;

      // jobs of each context in order, the two contexts mixed at random
      for (int j = 0; j < 12; j++) begin
        int context_index = stimulus.below(2);
        int length = (stimulus.below(5) == 0) ? stimulus.below(8) : stimulus.below(900);
        byte_queue text = stimulus.bytes(length, letters);
        bit anchored = (stimulus.below(4) == 0);
        bit [15:0] tag = source.new_tag();
        int start = 0;
        do begin
          int size = (stimulus.below(6) == 0) ? stimulus.below(513) : 1 + stimulus.below(300);
          plan = new();
          plan.context_index = context_index;
          plan.tag = tag;
          plan.first = (start == 0);
          plan.last = (start + size >= length);
          plan.anchored = anchored;
          plan.payload = stimulus.slice(text, start, size);
          plans[context_index].push_back(plan);
          start += size;
        end while (start < length);
      end
      source_gap_percent = stimulus.below(40);
      sink_ready_percent = 40 + stimulus.below(61);
      bus_mode = BUS_RANDOM;
      while (plans[0].size() > 0 || plans[1].size() > 0) begin
        int pick = (plans[0].size() == 0) ? 1 : (plans[1].size() == 0) ? 0 : stimulus.below(2);
        plan = plans[pick].pop_front();
        source.segment(plan.context_index, plan.tag, plan.first, plan.last, plan.anchored, plan.payload);
      end
      wait_idle($sformatf("random round %0d", round));
    end
    foreach (model.jobs[i]) uncertain += model.jobs[i].hits.size() - model.jobs[i].certain_matches();
    $display("note random: %0d of %0d jobs overflowed, %0d matches after an overflow", overflowed(), model.jobs.size(),
             uncertain);
    source_gap_percent = 0;
    sink_ready_percent = 100;
  endtask

  function automatic int overflowed();
    int count = 0;
    foreach (model.jobs[i]) if (model.jobs[i].status[0]) count++;
    return count;
  endfunction

  task automatic finish_test();
    string reason;
    wait_idle("end of test");
    wait_cycles(200);
    reason = model.final_check();
    if (reason != "") fail(reason);
    check_engine_status();
    repeat (20) @(negedge ring_clk);
    if (ring_frames.size() > 0) fail($sformatf("unexpected ring frame:%s", frame_text(ring_frames[0])));
    if (records_seen == 0) fail("bench: no record was checked");
    $display("note %s: %0d records (%0d matches, %0d closes), %0d credits, %0d ring accesses, %0d core resets",
             test_name, records_seen, matches_seen, closes_seen, credits_checked, ring_accesses, core_resets);
    $display("note %s: s_axis_tready checked against buffer space in %0d cycles, %0d of them low", test_name,
             space_checks, space_low_checks);
    if (bench_probe::expansion_probes > 0)
      $display("note expansion bound: %0d appends traced, %0d with bank conflicts, longest %0d cycles without them (%0d in all), %0d start-table appends",
               bench_probe::expansions, bench_probe::expansion_excused, bench_probe::expansion_longest,
               bench_probe::expansion_longest_total, bench_probe::expansion_untraced);
    if (bench_probe::issue_probes > 0)
      $display("note issue order: %0d groups, %0d with more banks waiting than workers", bench_probe::issue_groups,
               bench_probe::issue_groups_full);
    if (bench_probe::intake_probes > 0)
      $display("note filter intake: %0d bank cycles took two successors, %0d had more than two offered",
               bench_probe::intake_two, bench_probe::intake_over_two);
    if (bench_probe::sram_probes > 0)
      $display("note sram test mode: %0d SRAMs watched, %0d SRAM cycles in test mode", bench_probe::sram_probes,
               bench_probe::sram_test_cycles);
    if (bench_probe::bridge_probes > 0)
      $display("note bridge response: %0d acks watched until request fell", bench_probe::bridge_acks);
    if (bench_probe::bank_probes > 0)
      $display("note bank enable: %0d node banks watched, %0d bank cycles enabled, %0d of them for the ring and %0d beside a worker refused for the ring, %0d cycles in test mode",
               bench_probe::bank_probes, bench_probe::bank_enables, bench_probe::bank_ring_enables,
               bench_probe::bank_refused_enables, bench_probe::bank_test_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stimulus = new(seed);
    source.stimulus = stimulus;
    startup();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "loops": test_loops();
      "matches": test_matches();
      "anchored": test_anchored();
      "contexts": test_contexts();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "segments": test_segments();
      "random": test_random();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
