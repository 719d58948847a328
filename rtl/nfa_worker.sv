module nfa_worker
  import nfa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  hold,
  input  logic                                  replay,
  input  logic                                  advance,
  input  logic                                  reissue,
  input  logic                                  issue_load,
  input  logic                                  token_valid,
  input  logic [NODE_WIDTH-1:0]                 token_node,
  input  logic                                  token_context,
  output logic                                  request_valid,
  output logic [NODE_WIDTH-1:0]                 request_node,
  output logic [2:0]                            return_bank,
  input  logic [61:0]                           return_word,
  output logic                                  read_inflight,
  input  logic [1:0][63:0]                      class_vector,
  output logic                                  resolve_valid,
  output logic                                  match_valid,
  output logic [RULE_WIDTH-1:0]                 match_rule,
  output logic                                  match_context,
  output logic [SUCCESSORS-1:0]                 fired_valid,
  output logic [SUCCESSORS-1:0][NODE_WIDTH-1:0] fired_node,
  input  logic [SUCCESSORS-1:0]                 fired_duplicate,
  output logic [SUCCESSORS-1:0]                 offer_valid,
  output logic [SUCCESSORS-1:0][NODE_WIDTH-1:0] offer_node,
  output logic                                  offer_context,
  input  logic [SUCCESSORS-1:0]                 offer_accept,
  input  logic                                  group_clear,
  output logic                                  spare_valid,
  output logic [1:0]                            busy,
  output logic [1:0]                            front_busy
);

  // e1 popped token
  logic                  pop_valid;
  logic [NODE_WIDTH-1:0] pop_node;
  logic                  pop_context;
  logic                  pop_clock;

  nfa_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    ((advance & (issue_load | pop_valid)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pop_clock)
  );

  always_ff @(posedge pop_clock) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= issue_load & token_valid;
    end
  end

  always_ff @(posedge pop_clock) begin
    pop_node <= token_node;
    pop_context <= token_context;
  end

  // e2 read in flight
  logic                  read_valid;
  logic [NODE_WIDTH-1:0] read_node;
  logic                  read_context;
  logic                  read_state_clock;
  logic                  read_data_clock;

  // bank request, the replayed read goes first
  assign request_valid = ~hold & (replay ? read_valid : pop_valid);
  assign request_node = replay ? read_node : pop_node;

  nfa_clock_gate u_read_state_gate (
    .clk       (clk),
    .enable    (pop_valid | read_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_state_clock)
  );

  // A held read loses its data, so it is read again after the hold. A repeat
  // that the ring refuses keeps its node and is made again in the next cycle.
  always_ff @(posedge read_state_clock) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_inflight <= 1'b0;
    end else if (advance) begin
      read_valid <= pop_valid;
      read_inflight <= pop_valid;
    end else if (hold) begin
      read_inflight <= 1'b0;
    end else if (reissue) begin
      read_inflight <= read_valid;
    end else if (replay) begin
      read_inflight <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      read_inflight <= 1'b0;
    end
  end

  nfa_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (advance & pop_valid),
    .scan_en   (scan_en),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_node <= pop_node;
    read_context <= pop_context;
  end

  assign return_bank = read_node[2:0];

  // e3 node word
  logic        node_valid;
  logic        node_context;
  logic [42:0] node_links;
  logic [12:0] node_rule;
  logic [7:0]  class_high;
  logic [7:0]  class_low;
  logic        node_state_clock;
  logic        node_data_clock;

  nfa_clock_gate u_node_state_gate (
    .clk       (clk),
    .enable    ((~hold & (read_inflight | node_valid)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (node_state_clock)
  );

  always_ff @(posedge node_state_clock) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= read_inflight;
    end
  end

  nfa_clock_gate u_node_data_gate (
    .clk       (clk),
    .enable    (~hold & read_inflight),
    .scan_en   (scan_en),
    .gated_clk (node_data_clock)
  );

  always_ff @(posedge node_data_clock) begin
    node_links <= return_word[42:0];
    node_rule <= return_word[61:49];
    node_context <= read_context;
    class_high <= 8'b1 << return_word[48:46];
    class_low <= 8'b1 << return_word[45:43];
  end

  // class test and successor unpack, from a class index decoded as it is
  // loaded and with the context selected last, because fire is the late signal
  logic [1:0]            class_hit;
  logic [2:0]            count;
  logic [SUCCESSORS-1:0] count_mask;
  logic                  fire;
  logic                  move;
  logic [SUCCESSORS-1:0] fresh_valid;

  always_comb begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      class_hit[context_index] = 1'b0;
      for (int high = 0; high < 8; high++) begin
        class_hit[context_index] = class_hit[context_index]
                                 | (class_high[high] & (|(class_low & class_vector[context_index][8*high +: 8])));
      end
    end
  end

  assign count = node_links[42:40];
  assign count_mask[0] = |count;
  assign count_mask[1] = count[2] | count[1];
  assign count_mask[2] = count[2] | (count[1] & count[0]);
  assign count_mask[3] = count[2];
  assign fire = node_valid & (node_context ? class_hit[1] : class_hit[0]);
  assign move = ~hold & node_valid;

  for (genvar index = 0; index < SUCCESSORS; index++) begin : gen_unpack
    assign fired_node[index] = node_links[NODE_WIDTH*index +: NODE_WIDTH];
  end

  assign fired_valid = fire ? count_mask : '0;
  assign fresh_valid = fired_valid & ~fired_duplicate;

  assign resolve_valid = move;
  assign match_valid = move & fire & node_rule[0];
  assign match_rule = node_rule[12:1];
  assign match_context = node_context;

  // e4 successor offer and its spare
  logic [SUCCESSORS-1:0]                 spare_bits;
  logic [SUCCESSORS-1:0][NODE_WIDTH-1:0] spare_node;
  logic                                  spare_context;
  logic                                  offer_state_clock;
  logic                                  offer_data_clock;
  logic                                  spare_state_clock;
  logic                                  spare_data_clock;

  assign spare_valid = |spare_bits;

  nfa_clock_gate u_offer_state_gate (
    .clk       (clk),
    .enable    ((group_clear & (spare_valid | move | (|offer_valid))) | (|offer_accept) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (offer_state_clock)
  );

  always_ff @(posedge offer_state_clock) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else if (group_clear) begin
      if (spare_valid) begin
        offer_valid <= spare_bits;
      end else if (move) begin
        offer_valid <= fresh_valid;
      end else begin
        offer_valid <= '0;
      end
    end else begin
      offer_valid <= offer_valid & ~offer_accept;
    end
  end

  nfa_clock_gate u_offer_data_gate (
    .clk       (clk),
    .enable    (group_clear & (spare_valid | move)),
    .scan_en   (scan_en),
    .gated_clk (offer_data_clock)
  );

  always_ff @(posedge offer_data_clock) begin
    if (spare_valid) begin
      offer_node <= spare_node;
      offer_context <= spare_context;
    end else begin
      offer_node <= fired_node;
      offer_context <= node_context;
    end
  end

  nfa_clock_gate u_spare_state_gate (
    .clk       (clk),
    .enable    ((group_clear & spare_valid) | move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_state_clock)
  );

  always_ff @(posedge spare_state_clock) begin
    if (!rst_n) begin
      spare_bits <= '0;
    end else if (group_clear) begin
      spare_bits <= '0;
    end else begin
      spare_bits <= fresh_valid;
    end
  end

  nfa_clock_gate u_spare_data_gate (
    .clk       (clk),
    .enable    (move & ~group_clear),
    .scan_en   (scan_en),
    .gated_clk (spare_data_clock)
  );

  always_ff @(posedge spare_data_clock) begin
    spare_node <= fired_node;
    spare_context <= node_context;
  end

  // contexts still in flight
  for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_busy
    assign front_busy[context_index] = (pop_valid & (pop_context == context_index))
                                     | (read_valid & (read_context == context_index))
                                     | (node_valid & (node_context == context_index));
    assign busy[context_index] = front_busy[context_index]
                               | ((|offer_valid) & (offer_context == context_index))
                               | (spare_valid & (spare_context == context_index));
  end

  // Without a hold, replay or lost grant a token leaves the class test exactly
  // three cycles after its pop. The age registers feed this check alone.
  logic [3:0] pop_age;
  logic [3:0] read_age;
  logic [3:0] node_age;
  logic       pop_delayed;
  logic       read_delayed;
  logic       node_delayed;

  always_ff @(posedge clk) begin
    if (advance) begin
      pop_age <= 4'd1;
      pop_delayed <= 1'b0;
    end else begin
      pop_age <= pop_age + {3'd0, pop_age != 4'd15};
      pop_delayed <= 1'b1;
    end
    if (advance) begin
      read_age <= pop_age + 4'd1;
      read_delayed <= pop_delayed;
    end else begin
      read_age <= read_age + {3'd0, read_age != 4'd15};
      read_delayed <= read_delayed | hold | replay;
    end
    if (~hold) begin
      node_age <= read_age + 4'd1;
      node_delayed <= read_delayed | replay;
    end else begin
      node_age <= node_age + {3'd0, node_age != 4'd15};
      node_delayed <= 1'b1;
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

  always_comb begin
    if (rst_n & reset_seen & move) begin
      latency_check: assert (node_delayed | (node_age == 4'd3));
    end
  end

endmodule
