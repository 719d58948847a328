module nfa_worklist
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [1:0]                             issue_request,
  input  logic                                   issue_block,
  input  logic                                   ring_present,
  input  logic [2:0]                             ring_bank,
  input  logic                                   reserve_ok,
  output logic [1:0]                             issue_done,
  output logic                                   issue_load,
  output logic [NUM_WORKERS-1:0]                 token_valid,
  output logic [NUM_WORKERS-1:0][NODE_WIDTH-1:0] token_node,
  output logic                                   token_context,
  input  logic [NUM_WORKERS-1:0]                 spare_valid,
  input  logic [NUM_WORKERS-1:0]                 read_inflight,
  input  logic                                   grant_all,
  output logic                                   hold,
  output logic                                   replay,
  output logic                                   advance,
  output logic                                   reissue,
  input  logic [1:0]                             swap,
  input  logic [1:0]                             job_clear,
  input  logic [1:0][BANKS-1:0]                  new_valid,
  input  logic [1:0][BANKS-1:0][ROW_WIDTH-1:0]   new_row,
  output logic [1:0]                             overflow,
  output logic [1:0]                             next_empty
);

  logic [1:0][1:0][LIST_DEPTH-1:0][NODE_WIDTH-1:0] list;
  logic [1:0]                                      pointer;
  logic [1:0][LIST_DEPTH-1:0]                      pending;
  logic [1:0][5:0]                                 next_count;

  // pipeline hold and replay, shared by every worker
  assign hold = |spare_valid;
  assign advance = ~hold & ~replay & grant_all;
  assign reissue = replay & ~hold & grant_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else if (hold) begin
      replay <= replay | (|read_inflight);
    end else if (grant_all) begin
      replay <= 1'b0;
    end
  end

  // E0 pops from registered per-bank candidates. The scan for the next
  // candidates runs beside the pop, so the pop never waits on the list scan.
  logic                                  scan_context;
  logic [1:0]                            scan_select;
  logic [LIST_DEPTH-1:0][NODE_WIDTH-1:0] current;
  logic [LIST_DEPTH-1:0]                 current_pending;
  logic [BANKS-1:0]                      scan_first_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       scan_first_row;
  logic [BANKS-1:0][4:0]                 scan_first_index;
  logic [BANKS-1:0]                      scan_second_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       scan_second_row;
  logic [BANKS-1:0][4:0]                 scan_second_index;
  logic [BANKS-1:0]                      candidate_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       candidate_row;
  logic [BANKS-1:0][4:0]                 candidate_index;
  logic                                  candidate_context;
  logic                                  candidate_fresh;
  logic                                  candidate_clock;
  logic [LIST_DEPTH-1:0]                 candidate_mask;
  logic [BANKS-1:0]                      bank_has;
  logic [BANKS-1:0][2:0]                 bank_rank;
  logic [BANKS-1:0]                      bank_taken;
  logic [LIST_DEPTH-1:0]                 popped;
  logic                                  pop_fits;
  logic                                  pop_last;
  logic                                  scan_next;

  assign scan_select = {scan_context, pointer[scan_context]};

  always_comb begin
    current = '0;
    for (int half = 0; half < 4; half++) begin
      if (scan_select == 2'(half)) begin
        current = list[half / 2][half % 2];
      end
    end
  end

  assign current_pending = pending[scan_context];

  // first and second pending entry of each bank, from one parallel prefix
  // of "at least one" and "at least two" earlier hits
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_scan
    logic [LIST_DEPTH-1:0] hit;
    logic [LIST_DEPTH-1:0] first;
    logic [LIST_DEPTH-1:0] second;

    for (genvar index = 0; index < LIST_DEPTH; index++) begin : gen_hit
      assign hit[index] = current_pending[index] & (current[index][2:0] == bank);
    end

    always_comb begin
      logic [LIST_DEPTH-1:0] some;
      logic [LIST_DEPTH-1:0] more;
      logic [LIST_DEPTH-1:0] some_below;
      logic [LIST_DEPTH-1:0] more_below;
      some = hit;
      more = '0;
      for (int shift = 1; shift < LIST_DEPTH; shift = shift * 2) begin
        more = more | (more << shift) | (some & (some << shift));
        some = some | (some << shift);
      end
      some_below = some << 1;
      more_below = more << 1;
      first = hit & ~some_below;
      second = hit & some_below & ~more_below;
    end

    assign scan_first_valid[bank] = |hit;
    assign scan_second_valid[bank] = |second;

    always_comb begin
      scan_first_row[bank] = '0;
      scan_second_row[bank] = '0;
      scan_first_index[bank] = '0;
      scan_second_index[bank] = '0;
      for (int index = 0; index < LIST_DEPTH; index++) begin
        scan_first_row[bank] = scan_first_row[bank] | ({ROW_WIDTH{first[index]}} & current[index][NODE_WIDTH-1:3]);
        scan_second_row[bank] = scan_second_row[bank] | ({ROW_WIDTH{second[index]}} & current[index][NODE_WIDTH-1:3]);
        scan_first_index[bank] = scan_first_index[bank] | ({5{first[index]}} & 5'(index));
        scan_second_index[bank] = scan_second_index[bank] | ({5{second[index]}} & 5'(index));
      end
    end
  end

  // banks with a candidate go to the workers in bank order
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_has
    assign bank_has[bank] = candidate_fresh & candidate_valid[bank] & ~(ring_present & (ring_bank == bank));
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rank[bank] = '0;
      for (int lower = 0; lower < bank; lower++) begin
        bank_rank[bank] = bank_rank[bank] + {2'd0, bank_has[lower]};
      end
    end
  end

  always_comb begin
    token_valid = '0;
    token_node = '0;
    popped = '0;
    candidate_mask = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken[bank] = bank_has[bank] & (32'(bank_rank[bank]) < NUM_WORKERS);
      if (bank_taken[bank]) begin
        popped = popped | (LIST_DEPTH'(1) << candidate_index[bank]);
      end
      if (candidate_valid[bank]) begin
        candidate_mask = candidate_mask | (LIST_DEPTH'(1) << candidate_index[bank]);
      end
      for (int worker = 0; worker < NUM_WORKERS; worker++) begin
        if (bank_has[bank] & (32'(bank_rank[bank]) == 32'(worker))) begin
          token_valid[worker] = 1'b1;
          token_node[worker] = token_node[worker] | {candidate_row[bank], 3'(bank)};
        end
      end
    end
  end

  assign token_context = candidate_context;
  assign issue_load = advance & issue_request[candidate_context] & ~issue_block & reserve_ok & candidate_fresh;

  // The scan moves to the other context once this pop can empty the list, so
  // the other context finds its candidates ready. The test uses registered
  // state only and may move one cycle early.
  assign pop_fits = ((pending[candidate_context] & ~candidate_mask) == '0) & ((candidate_valid & ~bank_taken) == '0);
  assign pop_last = issue_load & pop_fits & (candidate_context == scan_context);

  always_comb begin
    scan_next = scan_context;
    if (~issue_request[scan_context] | pop_last) begin
      scan_next = ~scan_context;
    end
  end

  // a popped candidate is replaced by the second entry of its bank
  nfa_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    ((|issue_request) | ~candidate_fresh | (|swap) | (|job_clear) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (!rst_n) begin
      candidate_fresh <= 1'b0;
      scan_context <= 1'b0;
    end else begin
      candidate_fresh <= ~swap[scan_context] & ~job_clear[scan_context];
      scan_context <= scan_next;
    end
  end

  always_ff @(posedge candidate_clock) begin
    candidate_context <= scan_context;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (issue_load & bank_taken[bank] & (candidate_context == scan_context)) begin
        candidate_valid[bank] <= scan_second_valid[bank];
        candidate_row[bank] <= scan_second_row[bank];
        candidate_index[bank] <= scan_second_index[bank];
      end else begin
        candidate_valid[bank] <= scan_first_valid[bank];
        candidate_row[bank] <= scan_first_row[bank];
        candidate_index[bank] <= scan_first_index[bank];
      end
    end
  end

  // per-context list state and e6 append
  // The flop starts clear in simulation and feeds the assertions alone, so
  // synthesis removes it. Assertions are checked once a reset has acted.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_context
    logic [3:0]                             added;
    logic [BANKS-1:0][5:0]                  position;
    logic [BANKS-1:0][NODE_WIDTH-1:0]       rotated;
    logic [6:0]                             total;
    logic [5:0]                             count_next;
    logic [LIST_DEPTH-1:0]                  write;
    logic [LIST_DEPTH-1:0]                  filled;
    logic                                   pop_here;
    logic                                   state_clock;
    logic                                   pointer_value;
    logic [LIST_DEPTH-1:0]                  pending_value;
    logic [5:0]                             count_value;

    always_comb begin
      logic [3:0] running;
      running = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        position[bank] = next_count[context_index] + {2'd0, running};
        running = running + {3'd0, new_valid[context_index][bank]};
      end
      added = running;
    end

    // new nodes rotated onto the eight write lanes, lane = position mod 8
    always_comb begin
      rotated = '0;
      for (int lane = 0; lane < BANKS; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (new_valid[context_index][bank] & (position[bank][2:0] == 3'(lane))) begin
            rotated[lane] = rotated[lane] | {new_row[context_index][bank], 3'(bank)};
          end
        end
      end
    end

    assign total = {1'b0, next_count[context_index]} + {3'd0, added};
    assign count_next = (total > 7'd32) ? 6'd32 : total[5:0];
    assign overflow[context_index] = total > 7'd32;

    for (genvar index = 0; index < LIST_DEPTH; index++) begin : gen_write
      assign write[index] = (index >= next_count[context_index]) & (index < total);
      assign filled[index] = index < count_next;
    end

    assign pop_here = issue_load & (candidate_context == context_index);

    nfa_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (swap[context_index] | job_clear[context_index] | pop_here | (|new_valid[context_index]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!rst_n) begin
        pointer_value <= 1'b0;
        pending_value <= '0;
        count_value <= '0;
      end else if (job_clear[context_index]) begin
        pending_value <= '0;
        count_value <= '0;
      end else if (swap[context_index]) begin
        pointer_value <= ~pointer_value;
        pending_value <= filled;
        count_value <= '0;
      end else begin
        count_value <= count_next;
        if (pop_here) begin
          pending_value <= pending_value & ~popped;
        end
      end
    end

    assign pointer[context_index] = pointer_value;
    assign pending[context_index] = pending_value;
    assign next_count[context_index] = count_value;

    assign issue_done[context_index] = pending[context_index] == '0;
    assign next_empty[context_index] = next_count[context_index] == '0;

    // list storage, one clock gate per entry
    for (genvar half = 0; half < 2; half++) begin : gen_half
      for (genvar index = 0; index < LIST_DEPTH; index++) begin : gen_entry
        logic                  entry_clock;
        logic [NODE_WIDTH-1:0] entry_node;

        nfa_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (write[index] & (pointer[context_index] != half)),
          .scan_en   (scan_en),
          .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_node <= rotated[index % BANKS];
        end

        assign list[context_index][half][index] = entry_node;
      end
    end

    always_comb begin
      if (rst_n & reset_seen) begin
        no_append_at_open: assert (~(job_clear[context_index] & (|new_valid[context_index])));
        no_pop_at_swap: assert (~(swap[context_index] & pop_here));
      end
    end
  end

endmodule
