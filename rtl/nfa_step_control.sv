module nfa_step_control
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [1:0]                               seg_valid,
  output logic [1:0]                               seg_pop,
  input  logic [1:0][15:0]                         seg_tag,
  input  logic [1:0][9:0]                          seg_bytes,
  input  logic [1:0][5:0]                          seg_start_word,
  input  logic [1:0]                               seg_first,
  input  logic [1:0]                               seg_last,
  input  logic [1:0]                               seg_anchored,
  input  logic [1:0]                               seg_error,
  input  logic [1:0]                               seg_dropped,
  output logic [1:0]                               release_valid,
  output logic [1:0][6:0]                          release_words,
  input  logic [15:0]                              dropped_beats,
  output logic                                     pb_rd_en,
  output logic [6:0]                               pb_rd_addr,
  input  logic [63:0]                              pb_rd_data,
  output logic                                     class_ce,
  output logic                                     class_we,
  output logic [7:0]                               class_addr,
  output logic [63:0]                              class_wd,
  input  logic [63:0]                              class_rd,
  output logic [1:0][63:0]                         class_vector,
  output logic [1:0]                               issue_request,
  output logic                                     issue_block,
  input  logic [1:0]                               issue_done,
  output logic [1:0]                               swap,
  output logic [1:0]                               job_clear,
  input  logic [1:0]                               overflow,
  input  logic [NUM_WORKERS-1:0][1:0]              worker_busy,
  input  logic [NUM_WORKERS-1:0][1:0]              front_busy,
  input  logic [1:0]                               next_empty,
  input  logic [1:0]                               filter_busy,
  input  logic [1:0]                               staged_busy,
  output logic [INJECT_LANES-1:0]                  inject_valid,
  output logic [INJECT_LANES-1:0][NODE_WIDTH-1:0]  inject_node,
  output logic                                     inject_context,
  input  logic [INJECT_LANES-1:0]                  inject_accept,
  output logic                                     close_valid,
  output logic                                     close_context,
  output logic [2:0]                               close_status,
  input  logic                                     close_ok,
  output logic [1:0][15:0]                         job_tag,
  output logic [1:0][15:0]                         job_offset,
  input  logic                                     cfg_valid,
  input  logic                                     cfg_write,
  input  logic [15:0]                              cfg_addr,
  input  logic [63:0]                              cfg_wdata,
  output logic                                     cfg_done,
  output logic [63:0]                              cfg_rdata,
  output logic                                     cfg_unmapped,
  output logic                                     ring_present,
  output logic [2:0]                               ring_bank,
  output logic                                     ring_valid,
  output logic [NODE_WIDTH-1:0]                    ring_node,
  output logic                                     ring_write,
  output logic [63:0]                              ring_wdata,
  input  logic [63:0]                              ring_rdata
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    PRIME = 3'd1,
    STEP  = 3'd2,
    WAIT  = 3'd3,
    CLOSE = 3'd4,
    DRAIN = 3'd5
  } job_state_t;

  localparam int START_ENTRIES = 32;

  // configuration decode
  logic is_node;
  logic is_class;
  logic is_start;
  logic is_count;
  logic is_status;
  logic access_valid;
  logic access_node;
  logic access_class;
  logic access_start;
  logic access_count;
  logic access_status;
  logic reply_valid;
  logic reply_node;
  logic reply_class;
  logic reply_start;
  logic reply_count;
  logic reply_status;
  logic config_clock;

  assign is_node = cfg_addr[15:10] == 6'h00;
  assign is_class = cfg_addr[15:8] == 8'h04;
  assign is_start = cfg_addr[15:5] == 11'h028;
  assign is_count = cfg_addr == 16'h0520;
  assign is_status = cfg_addr == 16'h0600;

  assign ring_present = cfg_valid & is_node;
  assign cfg_done = reply_valid;
  assign ring_bank = cfg_addr[2:0];

  nfa_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (cfg_valid | access_valid | reply_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      reply_valid <= access_valid;
    end
  end

  always_ff @(posedge config_clock) begin
    access_node <= is_node;
    access_class <= is_class;
    access_start <= is_start;
    access_count <= is_count;
    access_status <= is_status;
    reply_node <= access_node;
    reply_class <= access_class;
    reply_start <= access_start;
    reply_count <= access_count;
    reply_status <= access_status;
  end

  // the ring takes its node bank in the cycle after the access is presented
  assign ring_valid = access_valid & access_node;
  assign ring_node = cfg_addr[NODE_WIDTH-1:0];
  assign ring_write = cfg_write;
  assign ring_wdata = cfg_wdata;

  // start table and count keep their contents through both resets
  logic [START_ENTRIES-1:0][NODE_WIDTH-1:0] start_table;
  logic [5:0]                               start_count;
  logic [5:0]                               start_used;
  logic                                     count_clock;

  for (genvar entry = 0; entry < START_ENTRIES; entry++) begin : gen_start
    logic                  entry_clock;
    logic [NODE_WIDTH-1:0] entry_node;

    nfa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (access_valid & access_start & cfg_write & (cfg_addr[4:0] == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_node <= cfg_wdata[NODE_WIDTH-1:0];
    end

    assign start_table[entry] = entry_node;
  end

  nfa_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (access_valid & access_count & cfg_write),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    start_count <= cfg_wdata[5:0];
  end

  assign start_used = (start_count > 6'd32) ? 6'd32 : start_count;

  // per-context job state
  job_state_t [1:0]      state;
  logic [1:0]            anchored;
  logic [1:0][2:0]       status;
  logic [1:0][15:0]      offset;
  logic [1:0][9:0]       position;
  logic [1:0][9:0]       fetch_position;
  logic [1:0]            byte_valid;
  logic [1:0][7:0]       byte_value;
  logic [1:0]            class_ready;
  logic [1:0]            class_ahead;
  logic [1:0]            inject_needed;
  logic [1:0]            busy;
  logic [1:0]            barrier;
  logic [1:0]            inject_done;
  logic [1:0]            fetch_request;
  logic [1:0]            fetch_grant;
  logic [1:0]            fetch_return;
  logic [1:0]            class_request;
  logic [1:0]            class_grant;
  logic [1:0]            close_request;
  logic [1:0]            close_grant;
  logic [1:0]            inject_start;
  logic [15:0]           jobs_closed;

  // shared ports and their owners
  logic       fetch_issue;
  logic       fetch_issue_context;
  logic [2:0] fetch_issue_lane;
  logic [6:0] fetch_address;
  logic       fetch_pending;
  logic       fetch_context;
  logic [2:0] fetch_lane;
  logic [1:0] fetch_busy;
  logic       fetch_last;
  logic       class_pending;
  logic       class_context;
  logic       ring_class;
  logic       port_clock;

  assign ring_class = access_valid & access_class;

  always_comb begin
    fetch_grant = '0;
    if (fetch_request[0] & fetch_request[1]) begin
      fetch_grant[~fetch_last] = 1'b1;
    end else begin
      fetch_grant = fetch_request;
    end
  end

  always_comb begin
    class_grant = '0;
    if (~ring_class) begin
      if (class_request[0]) begin
        class_grant[0] = 1'b1;
      end else begin
        class_grant[1] = class_request[1];
      end
    end
  end

  assign close_grant[0] = close_request[0] & close_ok;
  assign close_grant[1] = close_request[1] & ~close_request[0] & close_ok;
  assign close_valid = |close_grant;
  assign close_context = close_grant[1];
  assign close_status = status[close_grant[1]];

  // a close record takes the staging entry that a pop would reserve
  assign issue_block = close_valid;

  assign fetch_return[0] = fetch_pending & ~fetch_context;
  assign fetch_return[1] = fetch_pending & fetch_context;
  assign fetch_busy[0] = (fetch_issue & ~fetch_issue_context) | fetch_return[0];
  assign fetch_busy[1] = (fetch_issue & fetch_issue_context) | fetch_return[1];

  nfa_clock_gate u_port_gate (
    .clk       (clk),
    .enable    ((|fetch_grant) | fetch_issue | fetch_pending | (|class_grant) | class_pending | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      fetch_issue <= 1'b0;
      fetch_pending <= 1'b0;
      class_pending <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_issue <= |fetch_grant;
      fetch_pending <= fetch_issue;
      class_pending <= |class_grant;
      if (|fetch_grant) begin
        fetch_last <= fetch_grant[1];
      end
    end
  end

  always_ff @(posedge port_clock) begin
    if (|fetch_grant) begin
      fetch_issue_context <= fetch_grant[1];
      fetch_issue_lane <= fetch_position[fetch_grant[1]][2:0];
      fetch_address <= {fetch_grant[1], seg_start_word[fetch_grant[1]] + fetch_position[fetch_grant[1]][8:3]};
    end
    if (fetch_issue) begin
      fetch_context <= fetch_issue_context;
      fetch_lane <= fetch_issue_lane;
    end
    if (|class_grant) begin
      class_context <= class_grant[1];
    end
  end

  // payload byte fetch, from a registered request to keep the buffer pins short
  assign pb_rd_en = fetch_issue;
  assign pb_rd_addr = fetch_address;

  // class map, the ring goes first
  assign class_ce = ring_class | (|class_grant);
  assign class_we = ring_class & cfg_write;
  assign class_addr = ring_class ? cfg_addr[7:0] : byte_value[class_grant[1]];
  assign class_wd = cfg_wdata;

  // start table injection, four entries per cycle
  logic                    inject_busy;
  logic [2:0]              inject_batch;
  logic [INJECT_LANES-1:0] inject_mask;
  logic [INJECT_LANES-1:0] inject_left;
  logic                    inject_last;
  logic                    inject_clock;

  for (genvar lane = 0; lane < INJECT_LANES; lane++) begin : gen_inject
    assign inject_valid[lane] = inject_busy & inject_mask[lane]
                              & ({1'b0, inject_batch, 2'(lane)} < start_used);
    assign inject_node[lane] = start_table[{inject_batch, 2'(lane)}];
  end

  assign inject_left = inject_valid & ~inject_accept;
  assign inject_last = {inject_batch, 2'b00} + 6'd4 >= start_used;
  assign inject_start[0] = ~inject_busy & inject_needed[0];
  assign inject_start[1] = ~inject_busy & inject_needed[1] & ~inject_needed[0];

  nfa_clock_gate u_inject_gate (
    .clk       (clk),
    .enable    (inject_busy | (|inject_start) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    if (!rst_n) begin
      inject_busy <= 1'b0;
      inject_context <= 1'b0;
      inject_batch <= '0;
      inject_mask <= '0;
    end else if (|inject_start) begin
      inject_busy <= 1'b1;
      inject_context <= inject_start[1];
      inject_batch <= '0;
      inject_mask <= '1;
    end else if (inject_left == '0) begin
      if (inject_last) begin
        inject_busy <= 1'b0;
      end
      inject_batch <= inject_batch + 3'd1;
      inject_mask <= '1;
    end else begin
      inject_mask <= inject_mask & ~inject_accept;
    end
  end

  // job sequencing per context
  logic [1:0] pipeline_busy;
  logic [1:0] class_busy;

  always_comb begin
    pipeline_busy = '0;
    class_busy = '0;
    for (int worker = 0; worker < NUM_WORKERS; worker++) begin
      pipeline_busy = pipeline_busy | worker_busy[worker];
      class_busy = class_busy | front_busy[worker];
    end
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

  // A buffer read serves the fetch granted in the cycle before. The grant is
  // recorded for the assertion alone, so synthesis removes the flop. It shares
  // the port clock with the enable, so the two never differ for a delta.
  logic fetch_granted;

  always_ff @(posedge port_clock) begin
    fetch_granted <= rst_n & (|fetch_grant);
  end

  always_comb begin
    if (rst_n & reset_seen) begin
      read_with_fetch: assert (~pb_rd_en | fetch_granted);
      class_with_access: assert (~class_ce | ring_class | (|class_request));
    end
  end

  for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_context
    logic        open;
    logic        discard;
    logic        discard_close;
    logic        prime_done;
    logic        segment_end;
    logic        forward_ready;
    logic        fast_forward;
    logic        step_done;
    logic        resume;
    logic        reopen;
    logic        drained;
    logic        scanning;
    logic [9:0]  remaining;
    logic        job_update;
    logic        scan_update;
    logic        job_clock;
    logic        scan_clock;
    logic        byte_clock;
    logic        class_clock;
    job_state_t  state_next;
    logic [2:0]  job_status;
    logic [15:0] job_offset_count;
    logic [9:0]  scan_position;
    logic [9:0]  fetch_index;
    logic        byte_held;
    logic [7:0]  byte_data;
    logic        class_issued;
    logic        class_early;
    logic        early_ready;
    logic        inject_wanted;
    logic [15:0] tag_value;
    logic        anchored_value;
    logic [63:0] vector_value;
    job_state_t  state_value;

    assign scanning = state[context_index] == STEP;
    assign open = (state[context_index] == IDLE) & seg_valid[context_index] & seg_first[context_index];
    assign discard = (state[context_index] == IDLE) & seg_valid[context_index] & ~seg_first[context_index];
    assign discard_close = discard & seg_last[context_index];
    assign prime_done = (state[context_index] == PRIME) & barrier[context_index];
    assign segment_end = scanning & ~class_ready[context_index] & (position[context_index] == seg_bytes[context_index]);
    assign step_done = scanning & barrier[context_index];
    assign resume = (state[context_index] == WAIT) & seg_valid[context_index] & ~seg_first[context_index];
    assign reopen = (state[context_index] == WAIT) & seg_valid[context_index] & seg_first[context_index];
    assign drained = (state[context_index] == DRAIN) & ~staged_busy[context_index];
    assign remaining = seg_bytes[context_index] - position[context_index];

    // an anchored job whose list is empty can never match again, so the rest
    // of the segment is counted without steps
    assign forward_ready = scanning & anchored[context_index] & ~class_ready[context_index]
                         & issue_done[context_index] & (remaining != 10'd0);
    assign fast_forward = forward_ready & ~fetch_busy[context_index];

    assign fetch_request[context_index] = ((state[context_index] == PRIME) | scanning)
                                        & ~byte_valid[context_index] & ~forward_ready
                                        & ~fetch_busy[context_index]
                                        & (fetch_position[context_index] < seg_bytes[context_index]);
    // the next step's class vector may be read once no node of this step is
    // still before its class test
    assign early_ready = class_ready[context_index] & ~class_ahead[context_index] & issue_done[context_index]
                       & ~class_busy[context_index] & ~(class_pending & (class_context == context_index))
                       & (~anchored[context_index] | ~next_empty[context_index]);
    assign class_request[context_index] = scanning & byte_valid[context_index] & ~forward_ready
                                        & (~class_ready[context_index] | early_ready);
    assign issue_request[context_index] = scanning & class_ready[context_index] & ~issue_done[context_index];
    assign close_request[context_index] = state[context_index] == CLOSE;

    assign inject_done[context_index] = ~inject_needed[context_index] & ~(inject_busy & (inject_context == context_index));

    // step barrier
    assign barrier[context_index] = ((state[context_index] == PRIME) | (scanning & class_ready[context_index]))
                                  & issue_done[context_index] & inject_done[context_index]
                                  & ~pipeline_busy[context_index] & ~filter_busy[context_index]
                                  & ~staged_busy[context_index]
                                  & ~(class_pending & (class_context == context_index));

    assign swap[context_index] = prime_done | step_done;
    assign job_clear[context_index] = open;
    assign seg_pop[context_index] = segment_end | discard;
    assign release_valid[context_index] = (segment_end | discard) & (seg_bytes[context_index] != 10'd0);
    assign release_words[context_index] = 7'((seg_bytes[context_index] + 10'd7) >> 3);

    always_comb begin
      state_next = state[context_index];
      case (state[context_index])
        IDLE: begin
          if (open) begin
            state_next = PRIME;
          end else if (discard_close) begin
            state_next = CLOSE;
          end
        end
        PRIME: begin
          if (prime_done) begin
            state_next = STEP;
          end
        end
        STEP: begin
          if (segment_end) begin
            state_next = seg_last[context_index] ? CLOSE : WAIT;
          end
        end
        WAIT: begin
          if (reopen) begin
            state_next = CLOSE;
          end else if (resume) begin
            state_next = STEP;
          end
        end
        CLOSE: begin
          if (close_grant[context_index]) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_value <= IDLE;
      end else begin
        state_value <= state_next;
      end
    end

    // job registers, with both sums ready before the late step select, which
    // is written as gates so that synthesis keeps two adders
    logic [15:0] offset_stepped;
    logic [15:0] offset_forwarded;

    assign offset_stepped = offset[context_index] + 16'd1;
    assign offset_forwarded = offset[context_index] + {6'd0, remaining};

    assign job_update = open | discard_close | step_done | fast_forward | resume | reopen | overflow[context_index];

    nfa_clock_gate u_job_gate (
      .clk       (clk),
      .enable    (job_update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (job_clock)
    );

    always_ff @(posedge job_clock) begin
      if (!rst_n) begin
        job_status <= '0;
        job_offset_count <= '0;
      end else if (open) begin
        job_status <= {seg_dropped[context_index], seg_error[context_index], 1'b0};
        job_offset_count <= '0;
      end else if (discard_close) begin
        job_status <= 3'b010;
        job_offset_count <= '0;
      end else begin
        if (step_done | fast_forward) begin
          job_offset_count <= ({16{step_done}} & offset_stepped) | ({16{~step_done}} & offset_forwarded);
        end
        job_status <= status[context_index]
                               | {1'b0, reopen | (resume & seg_error[context_index]), overflow[context_index]};
      end
    end

    always_ff @(posedge job_clock) begin
      if (open | discard_close) begin
        tag_value <= seg_tag[context_index];
        anchored_value <= seg_anchored[context_index] & ~discard_close;
      end
    end

    // scan position
    assign scan_update = open | segment_end | step_done | fast_forward | fetch_grant[context_index]
                       | fetch_return[context_index] | class_grant[context_index] | inject_start[context_index];

    nfa_clock_gate u_scan_gate (
      .clk       (clk),
      .enable    (scan_update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (scan_clock)
    );

    always_ff @(posedge scan_clock) begin
      if (!rst_n) begin
        scan_position <= '0;
        fetch_index <= '0;
        byte_held <= 1'b0;
        class_issued <= 1'b0;
        class_early <= 1'b0;
        inject_wanted <= 1'b0;
      end else begin
        if (open | segment_end) begin
          scan_position <= '0;
        end else if (fast_forward) begin
          scan_position <= seg_bytes[context_index];
        end else if (step_done) begin
          scan_position <= position[context_index] + 10'd1;
        end

        if (open | segment_end) begin
          fetch_index <= '0;
        end else if (fast_forward) begin
          fetch_index <= seg_bytes[context_index];
        end else if (fetch_grant[context_index]) begin
          fetch_index <= fetch_position[context_index] + 10'd1;
        end

        if (fetch_return[context_index]) begin
          byte_held <= 1'b1;
        end else if (class_grant[context_index] | fast_forward) begin
          byte_held <= 1'b0;
        end

        if (step_done) begin
          class_issued <= class_early | class_grant[context_index];
          class_early <= 1'b0;
        end else if (class_grant[context_index]) begin
          class_issued <= 1'b1;
          class_early <= class_ready[context_index];
        end

        if (open | (class_grant[context_index] & ~class_ready[context_index] & ~anchored[context_index])
            | (step_done & (class_early | class_grant[context_index]) & ~anchored[context_index])) begin
          inject_wanted <= 1'b1;
        end else if (inject_start[context_index]) begin
          inject_wanted <= 1'b0;
        end
      end
    end

    // prefetched byte and the class vector of the step
    nfa_clock_gate u_byte_gate (
      .clk       (clk),
      .enable    (fetch_return[context_index]),
      .scan_en   (scan_en),
      .gated_clk (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      byte_data <= pb_rd_data[{fetch_lane, 3'b000} +: 8];
    end

    nfa_clock_gate u_class_gate (
      .clk       (clk),
      .enable    (class_pending & (class_context == context_index)),
      .scan_en   (scan_en),
      .gated_clk (class_clock)
    );

    always_ff @(posedge class_clock) begin
      vector_value <= class_rd;
    end

    assign job_offset[context_index] = offset[context_index];
    assign state[context_index] = state_value;
    assign status[context_index] = job_status;
    assign offset[context_index] = job_offset_count;
    assign position[context_index] = scan_position;
    assign fetch_position[context_index] = fetch_index;
    assign byte_valid[context_index] = byte_held;
    assign byte_value[context_index] = byte_data;
    assign class_ready[context_index] = class_issued;
    assign class_ahead[context_index] = class_early;
    assign inject_needed[context_index] = inject_wanted;
    assign job_tag[context_index] = tag_value;
    assign anchored[context_index] = anchored_value;
    assign class_vector[context_index] = vector_value;

    assign busy[context_index] = (state[context_index] != IDLE) | seg_valid[context_index];

    always_comb begin
      if (rst_n & reset_seen) begin
        step_barrier_clean: assert (~swap[context_index] | ~issue_request[context_index]);
        single_byte: assert (~(fetch_return[context_index] & byte_valid[context_index]));
      end
    end
  end

  // jobs closed counter
  logic closed_clock;

  nfa_clock_gate u_closed_gate (
    .clk       (clk),
    .enable    (close_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (closed_clock)
  );

  always_ff @(posedge closed_clock) begin
    if (!rst_n) begin
      jobs_closed <= '0;
    end else begin
      jobs_closed <= jobs_closed + 16'd1;
    end
  end

  // The reply comes in the cycle after the memory read and the bridge takes it
  // at that edge, so no read data is held here.
  logic unmapped;

  assign unmapped = ~(reply_node | reply_class | reply_start | reply_count | reply_status);
  assign cfg_unmapped = unmapped;

  always_comb begin
    cfg_rdata = '0;
    if (reply_node) begin
      cfg_rdata = ring_rdata;
    end
    if (reply_class) begin
      cfg_rdata = class_rd;
    end
    if (reply_start) begin
      cfg_rdata = {54'd0, start_table[cfg_addr[4:0]]};
    end
    if (reply_count) begin
      cfg_rdata = {58'd0, start_count};
    end
    if (reply_status) begin
      cfg_rdata = {30'd0, busy, jobs_closed, dropped_beats};
    end
    if (cfg_write) begin
      cfg_rdata = cfg_wdata;
    end
    if (unmapped) begin
      cfg_rdata = '0;
    end
  end

endmodule
