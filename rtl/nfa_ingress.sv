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

  // descriptor fields on the port
  logic [15:0] port_length;
  logic        port_context;
  logic        port_over;
  logic [6:0]  port_reserve;

  assign port_length = s_axis_tdata[31:16];
  assign port_context = s_axis_tdata[32];
  assign port_over = (|port_length[15:10]) | (port_length[9] & (|port_length[8:0]));
  assign port_reserve = port_over ? HALF_WORDS : port_length[9:3] + {6'd0, |port_length[2:0]};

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

  logic push;
  logic pending_dropped;

  // payload beat
  logic       word_in_range;
  logic       word_taken;
  logic       free_taken;
  logic [6:0] next_index;
  logic       needs_free;
  logic       spare_free;
  logic [3:0] keep_count;

  assign word_in_range = ~segment_words[6];
  assign word_taken = payload_taken & word_in_range;
  assign free_taken = word_taken & (segment_words >= descriptor_reserve);
  assign next_index = word_taken ? segment_words + 7'd1 : segment_words;
  assign needs_free = (next_index >= descriptor_reserve) & ~next_index[6];
  assign spare_free = free_taken ? (free_words[descriptor_context] >= 7'd2) : (free_words[descriptor_context] != 7'd0);

  always_comb begin
    keep_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      keep_count = keep_count + {3'd0, s_axis_tkeep[lane]};
    end
  end

  // segment end, one cycle after the last beat with its buffer write
  logic [6:0] final_words;
  logic [6:0] consumed_words;
  logic [6:0] returned_words;
  logic       segment_error;

  assign final_words = 7'((segment_bytes + 10'd7) >> 3);
  assign consumed_words = (segment_words > descriptor_reserve) ? segment_words : descriptor_reserve;
  assign returned_words = consumed_words - final_words;
  assign segment_error = (descriptor_length != {6'd0, segment_bytes}) | segment_overrun;

  // space check, with releases and returned words counted from the next cycle
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : gen_space
    logic [7:0] space_added;
    logic [7:0] space_taken;

    assign push_to[context_index] = push & (descriptor_context == context_index);
    assign pop_from[context_index] = seg_pop[context_index] & seg_valid[context_index];
    assign fits[context_index] = (free_words[context_index] == HALF_WORDS)
                               | ((port_length[15:10] == 6'd0) & (port_length[9:0] <= {free_words[context_index], 3'b000}));
    assign queue_room[context_index] = ({1'b0, queue_count[context_index]} + {3'd0, push_to[context_index]}) < 4'd4;

    assign space_added = {1'b0, free_words[context_index]}
                       + (release_valid[context_index] ? {1'b0, release_words[context_index]} : 8'd0)
                       + (push_to[context_index] ? {1'b0, returned_words} : 8'd0);
    assign space_taken = (descriptor_taken & ~s_axis_tlast & (port_context == context_index)) ? {1'b0, port_reserve}
                       : (free_taken & (descriptor_context == context_index)) ? 8'd1
                       : 8'd0;
    assign free_next[context_index] = 7'(space_added - space_taken);
  end

  // a descriptor is checked for space while ready is low and taken in the next
  // cycle, so ready comes from a flop and never waits on the length compare
  always_comb begin
    if (!in_payload) begin
      if (descriptor_taken) begin
        ready_next = ~s_axis_tlast & ((port_length != 16'd0) | (free_words[port_context] != 7'd0));
      end else begin
        ready_next = s_axis_tvalid & ~s_axis_tready & (~s_axis_tuser | (fits[port_context] & queue_room[port_context]));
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
      push <= 1'b0;
      pending_dropped <= 1'b0;
      dropped_beats <= 16'd0;
      pb_wr_en <= 1'b0;
      write_pointer <= '0;
      free_words <= {HALF_WORDS, HALF_WORDS};
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      ready <= ready_next;
      push <= (descriptor_taken | payload_taken) & s_axis_tlast;
      pb_wr_en <= word_taken;
      free_words <= free_next;

      if (descriptor_taken) begin
        in_payload <= ~s_axis_tlast;
      end else if (payload_taken & s_axis_tlast) begin
        in_payload <= 1'b0;
      end

      if (drop_taken) begin
        pending_dropped <= 1'b1;
      end else if (descriptor_taken) begin
        pending_dropped <= 1'b0;
      end

      if (drop_taken & ~&dropped_beats) begin
        dropped_beats <= dropped_beats + 16'd1;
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
    descriptor_length <= port_length;
    descriptor_context <= port_context;
    descriptor_first <= s_axis_tdata[33];
    descriptor_last <= s_axis_tdata[34];
    descriptor_anchored <= s_axis_tdata[35];
    descriptor_dropped <= pending_dropped;
    descriptor_reserve <= s_axis_tlast ? 7'd0 : port_reserve;
    descriptor_start <= write_pointer[port_context];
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
    if (descriptor_taken) begin
      segment_words <= 7'd0;
      segment_bytes <= 10'd0;
      segment_overrun <= 1'b0;
    end else begin
      segment_words <= next_index;
      if (word_in_range) begin
        segment_bytes <= segment_bytes + {6'd0, keep_count};
      end else begin
        segment_overrun <= 1'b1;
      end
    end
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

endmodule
