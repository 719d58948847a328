module nfa_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      s_axis_tdata,
  input  logic [7:0]       s_axis_tkeep,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  output logic             pb_wr_en,
  output logic [6:0]       pb_wr_addr,
  output logic [63:0]      pb_wr_data,
  output logic [1:0]       seg_valid,
  input  logic [1:0]       seg_pop,
  output logic [1:0][15:0] seg_tag,
  output logic [1:0][9:0]  seg_bytes,
  output logic [1:0][5:0]  seg_start_word,
  output logic [1:0]       seg_first,
  output logic [1:0]       seg_last,
  output logic [1:0]       seg_anchored,
  output logic [1:0]       seg_error,
  output logic [1:0]       seg_dropped,
  input  logic [1:0]       release_valid,
  input  logic [1:0][6:0]  release_words,
  output logic [15:0]      dropped_beats
);

  localparam int CONTEXTS = 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 37;
  localparam logic [6:0] HALF_WORDS = 7'd64;

  // port handshake
  logic ready;
  logic ready_next;
  logic in_payload;
  logic beat_taken;
  logic descriptor_taken;
  logic drop_taken;
  logic payload_taken;

  assign s_axis_tready = ready & rst_n;
  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign descriptor_taken = beat_taken & ~in_payload & s_axis_tuser;
  assign drop_taken = beat_taken & ~in_payload & ~s_axis_tuser;
  assign payload_taken = beat_taken & in_payload;

  // A waiting descriptor is copied here first and checked for space in the next
  // cycle, because the port leaves too little of the cycle for the arithmetic.
  // The beat stays on the port meanwhile, as ready is low, so it is copied
  // once, in the first cycle that it waits.
  logic        peek_valid;
  logic [15:0] peek_length;
  logic        peek_context;
  logic        peek_user;
  logic        peek_last;
  logic        peek_over;
  logic [6:0]  peek_reserve;
  logic        peek_clock;

  nfa_clock_gate u_peek_gate (
    .clk       (clk),
    .enable    (s_axis_tvalid & ~ready & ~in_payload & ~peek_valid),
    .scan_en   (scan_en),
    .gated_clk (peek_clock)
  );

  always_ff @(posedge peek_clock) begin
    peek_length <= s_axis_tdata[31:16];
    peek_context <= s_axis_tdata[32];
    peek_user <= s_axis_tuser;
    peek_last <= s_axis_tlast;
  end

  assign peek_over = (|peek_length[15:10]) | (peek_length[9] & (|peek_length[8:0]));
  assign peek_reserve = peek_over ? HALF_WORDS : peek_length[9:3] + {6'd0, |peek_length[2:0]};

  // held descriptor and segment progress
  logic [15:0] descriptor_tag;
  logic [15:0] descriptor_length;
  logic        descriptor_context;
  logic        descriptor_first;
  logic        descriptor_last;
  logic        descriptor_anchored;
  logic        descriptor_dropped;
  logic [6:0]  descriptor_reserve;
  logic [5:0]  descriptor_start;
  logic [6:0]  segment_words;
  logic [9:0]  segment_bytes;
  logic        segment_overrun;

  // per-context space and queues
  logic [1:0][5:0]                    write_pointer;
  logic [1:0][6:0]                    free_words;
  logic [1:0][6:0]                    free_next;
  logic [1:0][2:0]                    queue_count;
  logic [1:0][1:0]                    queue_head;
  logic [1:0][1:0]                    queue_tail;
  logic [1:0]                         push_to;
  logic [1:0]                         pop_from;
  logic [1:0]                         fits;
  logic [1:0]                         queue_room;

  logic grant;
  logic grant_pending;
  logic last_taken;
  logic push;
  logic pending_dropped;

  // payload beat, with the port only selecting between precomputed terms
  logic       word_in_range;
  logic       word_taken;
  logic       beyond_reserve;
  logic       free_taken;
  logic       free_taken_late;
  logic [6:0] following_words;
  logic       needs_free_now;
  logic       needs_free_next;
  logic       needs_free;
  logic [6:0] free_current;
  logic       free_one;
  logic       free_two;
  logic       free_three;
  logic       spare_free;

  assign word_in_range = ~segment_words[6];
  assign word_taken = payload_taken & word_in_range;
  assign beyond_reserve = segment_words >= descriptor_reserve;
  assign free_taken = word_taken & beyond_reserve;
  assign following_words = segment_words + 7'd1;
  assign needs_free_now = beyond_reserve & ~segment_words[6];
  assign needs_free_next = (following_words >= descriptor_reserve) & ~following_words[6];
  assign needs_free = word_taken ? needs_free_next : needs_free_now;

  // a word taken beyond the reservation leaves free_words one cycle late
  assign free_current = free_words[descriptor_context];
  assign free_one = free_current != 7'd0;
  assign free_two = free_current >= 7'd2;
  assign free_three = free_current >= 7'd3;
  assign spare_free = free_taken ? (free_taken_late ? free_three : free_two)
                                 : (free_taken_late ? free_two : free_one);

  // segment end, two cycles after the last beat once its byte count is in
  logic [6:0] final_words;
  logic [6:0] consumed_words;
  logic [6:0] returned_words;
  logic       segment_error;

  assign final_words = 7'((segment_bytes + 10'd7) >> 3);
  assign consumed_words = (segment_words > descriptor_reserve) ? segment_words : descriptor_reserve;
  assign returned_words = consumed_words - final_words;
  assign segment_error = (descriptor_length != {6'd0, segment_bytes}) | segment_overrun;

  // Released words come from the segment queue head through step control, so
  // they are counted one cycle late to keep that path off the space adder.
  logic [1:0]      released_valid;
  logic [1:0][6:0] released_words;

  always_ff @(posedge clk) begin
    released_words <= release_words;
  end

  // space check on the copied descriptor, with releases and returned words counted from the next cycle
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : gen_space
    logic [7:0] space_added;
    logic [7:0] space_taken;

    assign push_to[context_index] = push & (descriptor_context == context_index);
    assign pop_from[context_index] = seg_pop[context_index] & seg_valid[context_index];
    assign fits[context_index] = (free_words[context_index] == HALF_WORDS)
                               | ((peek_length[15:10] == 6'd0) & (peek_length[9:0] <= {free_words[context_index], 3'b000}));
    assign queue_room[context_index] = ({1'b0, queue_count[context_index]} + {3'd0, push_to[context_index]}) < 4'd4;

    assign space_added = {1'b0, free_words[context_index]}
                       + (released_valid[context_index] ? {1'b0, released_words[context_index]} : 8'd0)
                       + (push_to[context_index] ? {1'b0, returned_words} : 8'd0);
    assign space_taken = (grant_pending & ~peek_last & (peek_context == context_index)) ? {1'b0, peek_reserve}
                       : (free_taken_late & (descriptor_context == context_index)) ? 8'd1
                       : 8'd0;
    assign free_next[context_index] = 7'(space_added - space_taken);
  end

  // A descriptor is granted from the copy while ready is low and taken in the
  // next cycle, where its space is reserved. Beats without tuser are not copied
  // first, they are only dropped.
  assign grant = peek_valid & peek_user & fits[peek_context] & queue_room[peek_context];

  always_comb begin
    if (!in_payload) begin
      if (descriptor_taken) begin
        ready_next = ~s_axis_tlast & ((peek_length != 16'd0) | (free_words[peek_context] != 7'd0));
      end else begin
        ready_next = ~ready & ((s_axis_tvalid & ~s_axis_tuser) | grant);
      end
    end else begin
      if (payload_taken & s_axis_tlast) begin
        ready_next = 1'b0;
      end else begin
        ready_next = ~needs_free | spare_free;
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_payload <= 1'b0;
      peek_valid <= 1'b0;
      grant_pending <= 1'b0;
      released_valid <= '0;
      free_taken_late <= 1'b0;
      last_taken <= 1'b0;
      push <= 1'b0;
      pending_dropped <= 1'b0;
      pb_wr_en <= 1'b0;
      write_pointer <= '0;
      free_words <= {HALF_WORDS, HALF_WORDS};
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      ready <= ready_next;
      peek_valid <= s_axis_tvalid & ~ready & ~in_payload;
      grant_pending <= ~ready & ~in_payload & grant;
      released_valid <= release_valid;
      free_taken_late <= free_taken;
      last_taken <= (descriptor_taken | payload_taken) & s_axis_tlast;
      push <= last_taken;
      pb_wr_en <= word_taken;
      free_words <= free_next;

      if (descriptor_taken) begin
        in_payload <= ~s_axis_tlast;
      end else if (payload_taken & s_axis_tlast) begin
        in_payload <= 1'b0;
      end

      if (drop_taken) begin
        pending_dropped <= 1'b1;
      end else if (descriptor_taken & s_axis_tdata[33]) begin
        pending_dropped <= 1'b0;
      end

      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (push_to[context_index]) begin
          write_pointer[context_index] <= write_pointer[context_index] + final_words[5:0];
          queue_tail[context_index] <= queue_tail[context_index] + 2'd1;
        end
        if (pop_from[context_index]) begin
          queue_head[context_index] <= queue_head[context_index] + 2'd1;
        end
        queue_count[context_index] <= queue_count[context_index] + {2'd0, push_to[context_index]} - {2'd0, pop_from[context_index]};
      end
    end
  end

  // dropped beats, counted behind a gate so the port only drives its enable
  logic dropped_clock;

  nfa_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (drop_taken | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (!rst_n) begin
      dropped_beats <= 16'd0;
    end else if (~&dropped_beats) begin
      dropped_beats <= dropped_beats + 16'd1;
    end
  end

  // descriptor register
  logic descriptor_clock;

  nfa_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (descriptor_taken),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_tag <= s_axis_tdata[15:0];
    descriptor_length <= s_axis_tdata[31:16];
    descriptor_context <= s_axis_tdata[32];
    descriptor_first <= s_axis_tdata[33];
    descriptor_last <= s_axis_tdata[34];
    descriptor_anchored <= s_axis_tdata[35];
    descriptor_dropped <= pending_dropped;
    descriptor_reserve <= peek_last ? 7'd0 : peek_reserve;
    descriptor_start <= write_pointer[peek_context];
  end

  // segment counters
  logic segment_clock;

  nfa_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (descriptor_taken | payload_taken),
    .scan_en   (scan_en),
    .gated_clk (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    if (!in_payload) begin
      segment_words <= 7'd0;
      segment_overrun <= 1'b0;
    end else if (word_in_range) begin
      segment_words <= following_words;
    end else begin
      segment_overrun <= 1'b1;
    end
  end

  // byte count, one cycle behind the beats
  logic [7:0] write_keep;
  logic [3:0] keep_count;
  logic       bytes_clock;

  always_comb begin
    keep_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      keep_count = keep_count + {3'd0, write_keep[lane]};
    end
  end

  nfa_clock_gate u_bytes_gate (
    .clk       (clk),
    .enable    (descriptor_taken | pb_wr_en),
    .scan_en   (scan_en),
    .gated_clk (bytes_clock)
  );

  always_ff @(posedge bytes_clock) begin
    segment_bytes <= pb_wr_en ? segment_bytes + {6'd0, keep_count} : 10'd0;
  end

  // payload buffer write
  logic write_clock;

  nfa_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (word_taken),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    pb_wr_addr <= {descriptor_context, descriptor_start + segment_words[5:0]};
    pb_wr_data <= s_axis_tdata;
    write_keep <= s_axis_tkeep;
  end

  // segment queues
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : gen_queue
    logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_slot
      logic                   entry_enable;
      logic                   entry_clock;
      logic [ENTRY_WIDTH-1:0] entry_data;

      assign entry_enable = push_to[context_index] & (queue_tail[context_index] == slot);

      nfa_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_data <= {descriptor_tag,
                       segment_bytes,
                       descriptor_start,
                       descriptor_first,
                       descriptor_last,
                       descriptor_anchored,
                       segment_error,
                       descriptor_dropped};
      end

      assign queue_entry[slot] = entry_data;
    end

    logic [ENTRY_WIDTH-1:0] head_entry;

    assign head_entry = queue_entry[queue_head[context_index]];
    assign seg_valid[context_index] = queue_count[context_index] != 3'd0;
    assign seg_tag[context_index] = head_entry[36:21];
    assign seg_bytes[context_index] = head_entry[20:11];
    assign seg_start_word[context_index] = head_entry[10:5];
    assign seg_first[context_index] = head_entry[4];
    assign seg_last[context_index] = head_entry[3];
    assign seg_anchored[context_index] = head_entry[2];
    assign seg_error[context_index] = head_entry[1];
    assign seg_dropped[context_index] = head_entry[0];
  end

  // The flop starts clear in simulation and feeds the assertions alone, so
  // synthesis removes it. Assertions are checked once a reset has acted.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a granted descriptor is the beat held on the port, so it is taken next
  always_comb begin
    if (rst_n & reset_seen) begin
      grant_taken: assert (grant_pending == descriptor_taken);
    end
  end

  // A buffer write serves the payload beat taken in the cycle before. The beat
  // is recorded here for the assertion alone, so synthesis removes the flop.
  logic word_waiting;

  always_ff @(posedge clk) begin
    word_waiting <= rst_n & word_taken;
  end

  always_comb begin
    if (rst_n & reset_seen) begin
      write_with_beat: assert (~pb_wr_en | word_waiting);
    end
  end

endmodule
