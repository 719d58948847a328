// These checks look inside the engine, which the sign-off bench may not do, so
// they are bound to RTL modules and built only into the extra bench. A
// flattened netlist has none of the engine's modules, and those binds then
// find nothing.

// expansion bound, worklist read (E0) to next-list append (E6)
//
// Every appended node is traced back to the pop of the node that fired it. The
// bound counts the cycles from that pop to the append, both included, less the
// cycles lost to bank conflicts. A bank conflict is one of the two that the
// architecture names: a node bank taken by the ring when a worker asks for it,
// or a second successor of one context for one visited-filter bank, which must
// wait for that bank's one check per cycle. The cycles excluded are:
//   - E1 to E3, every cycle in which the pipeline front is held, because the
//     ring took a requested bank (grant_all low), a successor could not enter
//     its filter queue (hold) or a read lost to a hold is read again (replay)
//   - E3 to E4, every cycle in which the successor is still in its worker
//     while the front is held for a filter queue
//   - E5, every cycle after its nominal check in which the check of its bank
//     and context served another successor
// Nothing else is excluded, so a stage added anywhere from E0 to E6 counts.
module expansion_bound_check #(
  parameter int NUM_WORKERS = 4
) (
  input logic                             clk,
  input logic                             rst_n,
  input logic                             issue_load,
  input logic [NUM_WORKERS-1:0]           token_valid,
  input logic                             token_context,
  input logic                             hold,
  input logic                             replay,
  input logic                             grant_all,
  input logic [NUM_WORKERS-1:0]           resolve_valid,
  input logic [NUM_WORKERS-1:0][3:0]      fired_valid,
  input logic [NUM_WORKERS-1:0][3:0][9:0] fired_node,
  input logic [NUM_WORKERS-1:0][3:0]      offer_accept,
  input logic [NUM_WORKERS-1:0][3:0][9:0] offer_node,
  input logic [NUM_WORKERS-1:0]           offer_context,
  input logic [3:0]                       inject_accept,
  input logic [3:0][9:0]                  inject_node,
  input logic                             inject_context,
  input logic [1:0][7:0]                  check,
  input logic [1:0][7:0][3:0][6:0]        queue_row,
  input logic [1:0][7:0][1:0]             queue_head,
  input logic [1:0][7:0]                  new_valid,
  input logic [1:0][7:0][6:0]             new_row,
  input logic [1:0]                       swap,
  input logic [1:0]                       job_clear
);

  localparam int BOUND = 10;

  typedef struct {
    longint pop_cycle;
    longint stalls_at_pop;
    bit     context_index;
  } token_entry;

  typedef struct {
    longint pop_cycle;
    longint move_cycle;
    int     excused;
    bit     accepted;
    bit     checked;
  } successor_entry;

  longint         cycle = 0;
  longint         stalls = 0;
  token_entry     tokens [NUM_WORKERS][$];
  successor_entry waiting [2][int];
  int             queued [2][8][$];
  bit             busy_other [2][int];

  initial bench_probe::expansion_probes++;

  function automatic void clear_all();
    foreach (tokens[w]) tokens[w].delete();
    for (int c = 0; c < 2; c++) begin
      waiting[c].delete();
      for (int b = 0; b < 8; b++) queued[c][b].delete();
    end
  endfunction

  function automatic void mark_accepted(int context_index, int node);
    if (waiting[context_index].exists(node)) waiting[context_index][node].accepted = 1'b1;
  endfunction

  // values are taken at the falling edge, settled for the cycle that ends at the next rising edge
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      clear_all();
    end else begin

      // e6 appends
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 8; b++) begin
          automatic int node;
          automatic int total;
          automatic int counted;
          if (!new_valid[c][b]) continue;
          node = int'({new_row[c][b], 3'(b)});
          // A start-table node can be appended through its injected copy while
          // its fired copy is still on the way, and that copy is then dropped.
          if (!waiting[c].exists(node) || !waiting[c][node].checked) begin
            bench_probe::expansion_untraced++;
            continue;
          end
          total = int'(cycle - waiting[c][node].pop_cycle) + 1;
          counted = total - waiting[c][node].excused;
          bench_probe::expansions++;
          if (waiting[c][node].excused > 0) bench_probe::expansion_excused++;
          if (counted > bench_probe::expansion_longest) bench_probe::expansion_longest = counted;
          if (total > bench_probe::expansion_longest_total) bench_probe::expansion_longest_total = total;
          if (counted > BOUND)
            $error("expansion bound: node 0x%03h of context %0d, popped in cycle %0d, appended after %0d cycles without bank conflicts (%0d in all), over %0d",
                   node, c, waiting[c][node].pop_cycle, counted, total, BOUND);
          waiting[c].delete(node);
        end
      end

      // e5 checks, one per bank and context, in queue order
      for (int c = 0; c < 2; c++) begin
        busy_other[c].delete();
        for (int b = 0; b < 8; b++) begin
          automatic int head;
          automatic int stored;
          if (!check[c][b]) continue;
          if (queued[c][b].size() == 0) begin
            $error("expansion bound: bank %0d of context %0d checks with no successor queued", b, c);
            continue;
          end
          head = queued[c][b].pop_front();
          stored = int'({queue_row[c][b][queue_head[c][b]], 3'(b)});
          if (head != stored)
            $error("expansion bound: bank %0d of context %0d checks node 0x%03h, queued first was 0x%03h", b, c, stored,
                   head);
          foreach (waiting[c][node]) begin
            if (node % 8 != b || waiting[c][node].checked) continue;
            if (node == head) waiting[c][node].checked = 1'b1;
            else if (cycle >= waiting[c][node].move_cycle + 2) busy_other[c][node] = 1'b1;
          end
        end
      end

      // e4 queue entries, in candidate order
      for (int w = 0; w < NUM_WORKERS; w++) begin
        for (int s = 0; s < 4; s++) begin
          if (!offer_accept[w][s]) continue;
          queued[offer_context[w]][offer_node[w][s] % 8].push_back(int'(offer_node[w][s]));
          mark_accepted(int'(offer_context[w]), int'(offer_node[w][s]));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!inject_accept[lane]) continue;
        queued[inject_context][inject_node[lane] % 8].push_back(int'(inject_node[lane]));
        mark_accepted(int'(inject_context), int'(inject_node[lane]));
      end

      // excused cycles after e3
      for (int c = 0; c < 2; c++) begin
        foreach (waiting[c][node]) begin
          if (waiting[c][node].checked || cycle <= waiting[c][node].move_cycle) continue;
          if ((hold && !waiting[c][node].accepted) || busy_other[c].exists(node)) waiting[c][node].excused++;
        end
      end

      // e3 class test, where the successors of a firing node start to wait
      for (int w = 0; w < NUM_WORKERS; w++) begin
        automatic token_entry token;
        if (!resolve_valid[w]) continue;
        if (tokens[w].size() == 0) begin
          $error("expansion bound: worker %0d resolves a node it never popped", w);
          continue;
        end
        token = tokens[w].pop_front();
        for (int s = 0; s < 4; s++) begin
          automatic int c = int'(token.context_index);
          automatic int node = int'(fired_node[w][s]);
          if (!fired_valid[w][s] || waiting[c].exists(node)) continue;
          waiting[c][node].pop_cycle = token.pop_cycle;
          waiting[c][node].move_cycle = cycle;
          waiting[c][node].excused = int'(stalls - token.stalls_at_pop);
          waiting[c][node].accepted = 1'b0;
          waiting[c][node].checked = 1'b0;
        end
      end

      // e0 pops
      if (issue_load) begin
        for (int w = 0; w < NUM_WORKERS; w++) begin
          automatic token_entry token;
          if (!token_valid[w]) continue;
          token.pop_cycle = cycle;
          token.stalls_at_pop = stalls;
          token.context_index = token_context;
          tokens[w].push_back(token);
        end
      end

      // front stalls of this cycle
      if (hold || replay || !grant_all) stalls++;

      // a step or a job ends with nothing in flight
      for (int c = 0; c < 2; c++) begin
        if (swap[c] || job_clear[c]) waiting[c].delete();
      end
    end
  end

endmodule

// E0 takes the oldest entry of every bank that has one and serves the banks in
// fixed ascending order, the bank that the ring takes next skipped
module issue_order_check #(
  parameter int NUM_WORKERS = 4
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                issue_load,
  input logic [NUM_WORKERS-1:0]              token_valid,
  input logic [NUM_WORKERS-1:0][9:0]         token_node,
  input logic                                token_context,
  input logic [1:0][31:0]                    pending,
  input logic [1:0][1:0][31:0][9:0]          list,
  input logic [1:0]                          pointer,
  input logic                                ring_present,
  input logic [2:0]                          ring_bank
);

  initial bench_probe::issue_probes++;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && issue_load) begin
      automatic int c = int'(token_context);
      automatic int oldest [8];
      automatic int worker = 0;
      automatic int banks_waiting = 0;
      foreach (oldest[b]) oldest[b] = -1;
      for (int i = 0; i < 32; i++) begin
        automatic int b = int'(list[c][pointer[c]][i][2:0]);
        if (pending[c][i] && oldest[b] < 0) oldest[b] = i;
      end
      for (int b = 0; b < 8; b++) begin
        automatic logic [9:0] expected;
        if (oldest[b] < 0 || (ring_present && ring_bank == 3'(b))) continue;
        banks_waiting++;
        if (worker >= NUM_WORKERS) continue;
        expected = list[c][pointer[c]][oldest[b]];
        if (!token_valid[worker] || token_node[worker] != expected)
          $error("issue order: worker %0d of context %0d took %s, expected node 0x%03h, the oldest of bank %0d",
                 worker, c, token_valid[worker] ? $sformatf("node 0x%03h", token_node[worker]) : "nothing", expected, b);
        worker++;
      end
      for (int w = worker; w < NUM_WORKERS; w++) begin
        if (token_valid[w]) $error("issue order: worker %0d took node 0x%03h beyond the banks waiting", w, token_node[w]);
      end
      bench_probe::issue_groups++;
      if (banks_waiting > NUM_WORKERS) bench_probe::issue_groups_full++;
    end
  end

endmodule

// E4 takes at most two successors per filter bank and cycle, and takes as many
// as that and the 4-entry queue allow
module filter_intake_check #(
  parameter int CANDIDATES = 20
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [CANDIDATES-1:0]         candidate_valid,
  input logic [CANDIDATES-1:0][9:0]    candidate_node,
  input logic [CANDIDATES-1:0]         candidate_accept,
  input logic                          cycle_context,
  input logic [1:0][7:0][2:0]          queue_count
);

  initial bench_probe::intake_probes++;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int b = 0; b < 8; b++) begin
        automatic int offered = 0;
        automatic int taken = 0;
        automatic int room;
        automatic int allowed;
        for (int i = 0; i < CANDIDATES; i++) begin
          if (candidate_accept[i] && !candidate_valid[i]) $error("filter intake: candidate %0d taken but not valid", i);
          if (!candidate_valid[i] || candidate_node[i][2:0] != 3'(b)) continue;
          offered++;
          if (candidate_accept[i]) taken++;
        end
        room = 4 - int'(queue_count[cycle_context][b]);
        allowed = (offered < 2) ? offered : 2;
        if (allowed > room) allowed = room;
        if (taken > 2)
          $error("filter intake: bank %0d of context %0d took %0d successors in one cycle", b, cycle_context, taken);
        else if (taken != allowed)
          $error("filter intake: bank %0d of context %0d took %0d of %0d successors with %0d entries free",
                 b, cycle_context, taken, offered, room);
        if (offered > 2) bench_probe::intake_over_two++;
        if (taken == 2) bench_probe::intake_two++;
      end
    end
  end

endmodule

// every SRAM enable is held low while test_mode is high
module sram_test_mode_check (
  input logic clk,
  input logic enable,
  input logic test_mode
);

  initial bench_probe::sram_probes++;

  always @(negedge clk) begin
    if (test_mode === 1'b1) begin
      bench_probe::sram_test_cycles++;
      if (enable !== 1'b0) $error("sram test mode: %m enabled while test_mode is high");
    end
  end

endmodule

bind nfa_worklist expansion_bound_check #(
  .NUM_WORKERS (NUM_WORKERS)
) u_expansion_bound_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .issue_load     (issue_load),
  .token_valid    (token_valid),
  .token_context  (token_context),
  .hold           (hold),
  .replay         (replay),
  .grant_all      (grant_all),
  .resolve_valid  (yadkin_nfa.resolve_valid),
  .fired_valid    (yadkin_nfa.fired_valid),
  .fired_node     (yadkin_nfa.fired_node),
  .offer_accept   (yadkin_nfa.offer_accept),
  .offer_node     (yadkin_nfa.offer_node),
  .offer_context  (yadkin_nfa.offer_context),
  .inject_accept  (yadkin_nfa.inject_accept),
  .inject_node    (yadkin_nfa.inject_node),
  .inject_context (yadkin_nfa.inject_context),
  .check          (yadkin_nfa.u_visited_filter.check),
  .queue_row      (yadkin_nfa.u_visited_filter.queue_row),
  .queue_head     (yadkin_nfa.u_visited_filter.queue_head),
  .new_valid      (new_valid),
  .new_row        (new_row),
  .swap           (swap),
  .job_clear      (job_clear)
);

bind nfa_worklist issue_order_check #(
  .NUM_WORKERS (NUM_WORKERS)
) u_issue_order_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .issue_load    (issue_load),
  .token_valid   (token_valid),
  .token_node    (token_node),
  .token_context (token_context),
  .pending       (pending),
  .list          (list),
  .pointer       (pointer),
  .ring_present  (ring_present),
  .ring_bank     (ring_bank)
);

bind nfa_visited_filter filter_intake_check #(
  .CANDIDATES (CANDIDATES)
) u_filter_intake_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .candidate_valid  (candidate_valid),
  .candidate_node   (candidate_node),
  .candidate_accept (candidate_accept),
  .cycle_context    (cycle_context),
  .queue_count      (queue_count)
);

bind fakeram7_128x64 sram_test_mode_check u_test_mode_check (
  .clk       (clk),
  .enable    (ce_in),
  .test_mode (yadkin_nfa.test_mode)
);

bind fakeram_256x64 sram_test_mode_check u_test_mode_check (
  .clk       (clk),
  .enable    (ce_in),
  .test_mode (yadkin_nfa.test_mode)
);

bind fakeregfile_128x64 sram_test_mode_check u_test_mode_check (
  .clk       (wclk),
  .enable    (wen_in | ren_in),
  .test_mode (yadkin_nfa.test_mode)
);

bind fakeregfile_32x46 sram_test_mode_check u_test_mode_check (
  .clk       (wclk),
  .enable    (wen_in | ren_in),
  .test_mode (yadkin_nfa.test_mode)
);

// The ring half captures the response registers on a ring_clk edge of its own
// choosing once it has seen the ack, so they must hold from the rise of
// core_ack until request falls, through a core reset too. They are sampled on
// the core clock's falling edge, away from the edges that load them.
module bridge_response_check (
  input logic        clk,
  input logic        request,
  input logic        core_ack,
  input logic [63:0] response_data,
  input logic        response_unmapped
);

  bit          open_window = 1'b0;
  logic [63:0] held_data;
  logic        held_unmapped;

  initial bench_probe::bridge_probes++;

  always @(negedge clk) begin
    if (request !== 1'b1) begin
      open_window = 1'b0;
    end else if (open_window) begin
      if (response_data !== held_data || response_unmapped !== held_unmapped)
        $error("bridge response: %m changed from 0x%016h (unmapped %b) to 0x%016h (unmapped %b) after core_ack rose, with request high",
               held_data, held_unmapped, response_data, response_unmapped);
      held_data = response_data;
      held_unmapped = response_unmapped;
    end else if (core_ack === 1'b1) begin
      open_window = 1'b1;
      held_data = response_data;
      held_unmapped = response_unmapped;
      bench_probe::bridge_acks++;
    end
  end

endmodule

// A node bank is enabled only in a cycle in which a worker's valid request
// names a node of that bank or the ring takes the bank, and never in test mode.
// The requests and the ring access are taken as the workers and step control
// drive them and the enables at the SRAM pins, not from the arbiter's grants.
// When the ring refuses one worker of a pop group, the banks of the others are
// still read, and each such read counts as an access.
module bank_enable_check #(
  parameter int NUM_WORKERS = 4,
  parameter int BANKS       = 8
) (
  input logic                             clk,
  input logic                             rst_n,
  input logic                             test_mode,
  input logic [NUM_WORKERS-1:0]           request_valid,
  input logic [NUM_WORKERS-1:0][9:0]      request_node,
  input logic                             ring_valid,
  input logic [9:0]                       ring_node,
  input logic [BANKS-1:0]                 enable
);

  bit reset_seen = 1'b0;

  initial bench_probe::bank_probes += BANKS;

  always @(negedge clk) begin
    if (rst_n === 1'b0) reset_seen = 1'b1;
    if (reset_seen) begin
      automatic bit refused = 1'b0;
      for (int w = 0; w < NUM_WORKERS; w++) begin
        if (ring_valid === 1'b1 && request_valid[w] === 1'b1 && request_node[w][2:0] == ring_node[2:0]) refused = 1'b1;
      end
      if (test_mode === 1'b1) bench_probe::bank_test_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        automatic bit requested = 1'b0;
        automatic bit ring_taken = ring_valid === 1'b1 && ring_node[2:0] == 3'(b);
        for (int w = 0; w < NUM_WORKERS; w++) begin
          if (request_valid[w] === 1'b1 && request_node[w][2:0] == 3'(b)) requested = 1'b1;
        end
        if (enable[b] === 1'b0) continue;
        bank_with_access: assert ((requested || ring_taken) && test_mode === 1'b0)
          else $error("bank enable: node bank %0d enabled %s", b,
                      test_mode !== 1'b0 ? "in test mode" : "with no request naming it and no ring access");
        bench_probe::bank_enables++;
        if (ring_taken) bench_probe::bank_ring_enables++;
        else if (refused) bench_probe::bank_refused_enables++;
      end
    end
  end

endmodule

bind nfa_config_bridge bridge_response_check u_bridge_response_check (
  .clk               (clk),
  .request           (request),
  .core_ack          (core_ack),
  .response_data     (response_data),
  .response_unmapped (response_unmapped)
);

bind nfa_crossbar bank_enable_check #(
  .NUM_WORKERS (NUM_WORKERS),
  .BANKS       (nfa_pkg::BANKS)
) u_bank_enable_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (yadkin_nfa.test_mode),
  .request_valid (yadkin_nfa.request_valid),
  .request_node  (yadkin_nfa.request_node),
  .ring_valid    (yadkin_nfa.ring_valid),
  .ring_node     (yadkin_nfa.ring_node),
  .enable        ({yadkin_nfa.gen_bank[7].u_node_bank.u_sram.ce_in, yadkin_nfa.gen_bank[6].u_node_bank.u_sram.ce_in,
                   yadkin_nfa.gen_bank[5].u_node_bank.u_sram.ce_in, yadkin_nfa.gen_bank[4].u_node_bank.u_sram.ce_in,
                   yadkin_nfa.gen_bank[3].u_node_bank.u_sram.ce_in, yadkin_nfa.gen_bank[2].u_node_bank.u_sram.ce_in,
                   yadkin_nfa.gen_bank[1].u_node_bank.u_sram.ce_in, yadkin_nfa.gen_bank[0].u_node_bank.u_sram.ce_in})
);
