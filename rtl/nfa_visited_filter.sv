module nfa_visited_filter
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic [NUM_WORKERS*SUCCESSORS-1:0]                 fired_valid,
  input  logic [NUM_WORKERS*SUCCESSORS-1:0][NODE_WIDTH-1:0] fired_node,
  output logic [NUM_WORKERS*SUCCESSORS-1:0]                 fired_duplicate,
  input  logic [NUM_WORKERS*SUCCESSORS-1:0]                 offer_valid,
  input  logic [NUM_WORKERS*SUCCESSORS-1:0][NODE_WIDTH-1:0] offer_node,
  input  logic [NUM_WORKERS-1:0]                            offer_context,
  output logic [NUM_WORKERS*SUCCESSORS-1:0]                 offer_accept,
  output logic                                              group_clear,
  input  logic [INJECT_LANES-1:0]                           inject_valid,
  input  logic [INJECT_LANES-1:0][NODE_WIDTH-1:0]           inject_node,
  input  logic                                              inject_context,
  output logic [INJECT_LANES-1:0]                           inject_accept,
  input  logic [1:0]                                        clear,
  output logic [1:0][BANKS-1:0]                             new_valid,
  output logic [1:0][BANKS-1:0][ROW_WIDTH-1:0]              new_row,
  output logic [1:0]                                        busy
);

  localparam int OFFERS = NUM_WORKERS * SUCCESSORS;
  localparam int CANDIDATES = OFFERS + INJECT_LANES;
  localparam int CANDIDATE_BITS = $clog2(CANDIDATES);

  // e3 merge of equal successors fired by one group
  always_comb begin
    fired_duplicate = '0;
    for (int later = 1; later < OFFERS; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (fired_valid[earlier] & (fired_node[earlier] == fired_node[later])) begin
          fired_duplicate[later] = 1'b1;
        end
      end
    end
  end

  // e4 candidates of one context per cycle
  logic                                  worker_any;
  logic                                  group_context;
  logic                                  inject_allowed;
  logic                                  cycle_context;
  logic [CANDIDATES-1:0]                 candidate_valid;
  logic [CANDIDATES-1:0][NODE_WIDTH-1:0] candidate_node;
  logic [CANDIDATES-1:0]                 candidate_accept;

  always_comb begin
    group_context = 1'b0;
    for (int worker = 0; worker < NUM_WORKERS; worker++) begin
      group_context = group_context | ((|offer_valid[worker*SUCCESSORS +: SUCCESSORS]) & offer_context[worker]);
    end
  end

  assign worker_any = |offer_valid;
  assign inject_allowed = ~worker_any | (inject_context == group_context);
  assign cycle_context = worker_any ? group_context : inject_context;
  assign candidate_valid = {inject_valid & {INJECT_LANES{inject_allowed}}, offer_valid};
  assign candidate_node = {inject_node, offer_node};

  assign offer_accept = candidate_accept[OFFERS-1:0];
  assign inject_accept = candidate_accept[CANDIDATES-1:OFFERS];
  assign group_clear = ~|(offer_valid & ~offer_accept);

  // queue state
  logic [1:0][BANKS-1:0][2:0]                              queue_count;
  logic [1:0][BANKS-1:0][1:0]                              queue_head;
  logic [1:0][BANKS-1:0][QUEUE_DEPTH-1:0][ROW_WIDTH-1:0]   queue_row;
  logic [BANKS-1:0][CANDIDATES-1:0]                        bank_accept;
  logic [BANKS-1:0]                                        write_first;
  logic [BANKS-1:0]                                        write_second;
  logic [BANKS-1:0][ROW_WIDTH-1:0]                         first_row;
  logic [BANKS-1:0][ROW_WIDTH-1:0]                         second_row;

  // up to two candidates per bank enter its queue, the earliest first
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_network
    logic [CANDIDATES-1:0] hit;
    logic [CANDIDATES-1:0] seen_one;
    logic [CANDIDATES-1:0] seen_two;
    logic [CANDIDATES-1:0] first;
    logic [CANDIDATES-1:0] second;
    logic [2:0]            used;
    logic                  room_one;
    logic                  room_two;

    for (genvar index = 0; index < CANDIDATES; index++) begin : gen_hit
      assign hit[index] = candidate_valid[index] & (candidate_node[index][2:0] == bank);
    end

    // parallel prefix of "at least one" and "at least two" earlier hits
    always_comb begin
      logic [CANDIDATES-1:0] prefix_one;
      logic [CANDIDATES-1:0] prefix_two;
      logic [CANDIDATE_BITS-1:0] lower;
      prefix_one = hit;
      prefix_two = '0;
      for (int level = 0; (1 << level) < CANDIDATES; level++) begin
        for (int index = 0; index < CANDIDATES; index++) begin
          if (((index >> level) & 1) == 1) begin
            lower = CANDIDATE_BITS'(((index >> level) << level) - 1);
            prefix_two[index] = prefix_two[index] | prefix_two[lower] | (prefix_one[index] & prefix_one[lower]);
            prefix_one[index] = prefix_one[index] | prefix_one[lower];
          end
        end
      end
      seen_one = {prefix_one[CANDIDATES-2:0], 1'b0};
      seen_two = {prefix_two[CANDIDATES-2:0], 1'b0};
    end

    assign first = hit & ~seen_one;
    assign second = hit & seen_one & ~seen_two;
    assign used = queue_count[cycle_context][bank];
    assign room_one = used != 3'd4;
    assign room_two = ~used[2] & ~(used[1] & used[0]);
    assign bank_accept[bank] = (first & {CANDIDATES{room_one}}) | (second & {CANDIDATES{room_two}});
    assign write_first[bank] = (|first) & room_one;
    assign write_second[bank] = (|second) & room_two;

    always_comb begin
      first_row[bank] = '0;
      second_row[bank] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        first_row[bank] = first_row[bank] | ({ROW_WIDTH{first[index]}} & candidate_node[index][NODE_WIDTH-1:3]);
        second_row[bank] = second_row[bank] | ({ROW_WIDTH{second[index]}} & candidate_node[index][NODE_WIDTH-1:3]);
      end
    end
  end

  always_comb begin
    candidate_accept = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate_accept = candidate_accept | bank_accept[bank];
    end
  end

  // queues, visited slices and check per bank and context
  logic [1:0][BANKS-1:0] check;
  logic [1:0][BANKS-1:0] fresh;

  // The flop starts clear in simulation and feeds the assertions alone, so
  // synthesis removes it. Assertions are checked once a reset has acted.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A swap or job start clears its context's slices one cycle later, from a
  // register: the clear is decided at the end of the step barrier, too late
  // to fan out to 1,024 slice bits in the same cycle. A check in that next
  // cycle reads its slice as clear.
  logic [1:0] clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= clear;
    end
  end

  for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_context
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
      logic                 push_first;
      logic                 push_second;
      logic [1:0]           tail;
      logic [ROW_WIDTH-1:0] head_row;
      logic                 state_clock;
      logic                 slice_clock;
      logic [127:0]         slice;
      logic                 stale;
      logic                 cleared;
      logic [2:0]           count_value;
      logic [1:0]           head_value;
      logic [QUEUE_DEPTH-1:0][ROW_WIDTH-1:0] row_value;

      assign push_first = write_first[bank] & (cycle_context == context_index);
      assign push_second = write_second[bank] & (cycle_context == context_index);
      assign tail = queue_head[context_index][bank] + queue_count[context_index][bank][1:0];
      assign check[context_index][bank] = queue_count[context_index][bank] != 3'd0;
      assign head_row = queue_row[context_index][bank][queue_head[context_index][bank]];

      nfa_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (push_first | check[context_index][bank] | (clear_pending[context_index] & ~stale) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (state_clock)
      );

      always_ff @(posedge state_clock) begin
        if (!rst_n) begin
          count_value <= '0;
          head_value <= '0;
          stale <= 1'b1;
        end else begin
          count_value <= count_value + {2'd0, push_first} + {2'd0, push_second} - {2'd0, check[context_index][bank]};
          head_value <= head_value + {1'b0, check[context_index][bank]};
          stale <= cleared & ~check[context_index][bank];
        end
      end

      assign queue_count[context_index][bank] = count_value;
      assign queue_head[context_index][bank] = head_value;
      assign queue_row[context_index][bank] = row_value;

      for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
        logic                 take_first;
        logic                 take_second;
        logic                 entry_clock;
        logic [ROW_WIDTH-1:0] entry_row;

        assign take_first = push_first & (tail == entry);
        assign take_second = push_second & (2'(tail + 2'd1) == entry);

        nfa_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (take_first | take_second),
          .scan_en   (scan_en),
          .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_row <= take_first ? first_row[bank] : second_row[bank];
        end

        assign row_value[entry] = entry_row;
      end

      // e5 check and set, a swap clears only its own context
      // A clear only marks the slice stale, and the next check writes its one
      // bit over the stale contents, so the 128 flops are clocked on checks
      // alone and a bank that sees no check in a step stays shut.
      assign cleared = stale | clear_pending[context_index];

      nfa_clock_gate u_slice_gate (
        .clk       (clk),
        .enable    (check[context_index][bank]),
        .scan_en   (scan_en),
        .gated_clk (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice <= (cleared ? 128'd0 : slice) | (128'd1 << head_row);
      end

      assign fresh[context_index][bank] = check[context_index][bank] & ~(slice[head_row] & ~cleared);

      always_comb begin
        if (rst_n & reset_seen) begin
          no_clear_in_check: assert (~(clear[context_index] & check[context_index][bank]));
        end
      end
    end

    // e6 append request, registered check result
    logic                             result_clock;
    logic [BANKS-1:0]                 valid_value;
    logic [BANKS-1:0][ROW_WIDTH-1:0]  result_row;

    nfa_clock_gate u_result_gate (
      .clk       (clk),
      .enable    ((|check[context_index]) | (|new_valid[context_index]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clock)
    );

    always_ff @(posedge result_clock) begin
      if (!rst_n) begin
        valid_value <= '0;
      end else begin
        valid_value <= fresh[context_index];
      end
    end

    // a row is read only with its valid bit, so each is clocked on its own check
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_result
      logic                 row_clock;
      logic [ROW_WIDTH-1:0] checked_row;

      nfa_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (check[context_index][bank]),
        .scan_en   (scan_en),
        .gated_clk (row_clock)
      );

      always_ff @(posedge row_clock) begin
        checked_row <= queue_row[context_index][bank][queue_head[context_index][bank]];
      end

      assign result_row[bank] = checked_row;
    end

    assign new_valid[context_index] = valid_value;
    assign new_row[context_index] = result_row;

    assign busy[context_index] = |check[context_index];
  end

endmodule
