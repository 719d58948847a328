module nfa_result_queue
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic                                   issue_load,
  input  logic [NUM_WORKERS-1:0]                 token_valid,
  input  logic [NUM_WORKERS-1:0]                 resolve_valid,
  input  logic [NUM_WORKERS-1:0]                 match_valid,
  input  logic [NUM_WORKERS-1:0][RULE_WIDTH-1:0] match_rule,
  input  logic [NUM_WORKERS-1:0]                 match_context,
  input  logic                                   close_valid,
  input  logic                                   close_context,
  input  logic [2:0]                             close_status,
  input  logic [1:0][15:0]                       job_tag,
  input  logic [1:0][15:0]                       job_offset,
  output logic                                   reserve_ok,
  output logic                                   close_ok,
  output logic [1:0]                             staged_busy,
  output logic                                   rec_valid,
  output logic [45:0]                            rec_data,
  input  logic                                   rec_ready
);

  // One staging entry is reserved for every node from its pop to its class
  // test, which covers the three groups in flight and the one being popped.
  localparam int DEPTH = 4 * NUM_WORKERS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SOURCES = NUM_WORKERS + 1;
  localparam int ENTRY_WIDTH = 2 + RULE_WIDTH;

  // A pop reserves a full group at once and gives back the unused entries one
  // cycle later, to keep the pop logic off this adder.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic [COUNT_BITS-1:0] unused;
  logic [COUNT_BITS-1:0] unused_next;
  logic                  drain;
  logic                  reserve_clock;

  // Matches decide late, so they only pick one of the finished sums, as the
  // pop does after them. The picks are written as gates so that synthesis
  // does not fold the sums back into one adder behind the select.
  logic [COUNT_BITS-1:0]                  resolved_count;
  logic [COUNT_BITS-1:0]                  matched_count;
  logic [COUNT_BITS-1:0]                  reserved_base;
  logic [NUM_WORKERS:0][COUNT_BITS-1:0]   reserved_held;
  logic [NUM_WORKERS:0][COUNT_BITS-1:0]   reserved_loaded;
  logic [COUNT_BITS-1:0]                  held_next;
  logic [COUNT_BITS-1:0]                  loaded_next;

  always_comb begin
    unused_next = COUNT_BITS'(NUM_WORKERS);
    resolved_count = '0;
    matched_count = '0;
    for (int worker = 0; worker < NUM_WORKERS; worker++) begin
      unused_next = unused_next - COUNT_BITS'(token_valid[worker]);
      resolved_count = resolved_count + COUNT_BITS'(resolve_valid[worker]);
      matched_count = matched_count + COUNT_BITS'(resolve_valid[worker] & match_valid[worker]);
    end
  end

  assign reserved_base = reserved + COUNT_BITS'(close_valid) - resolved_count - COUNT_BITS'(drain) - unused;

  always_comb begin
    held_next = '0;
    loaded_next = '0;
    for (int matched = 0; matched <= NUM_WORKERS; matched++) begin
      reserved_held[matched] = reserved_base + COUNT_BITS'(matched);
      reserved_loaded[matched] = reserved_base + COUNT_BITS'(matched + NUM_WORKERS);
      held_next = held_next | ({COUNT_BITS{matched_count == COUNT_BITS'(matched)}} & reserved_held[matched]);
      loaded_next = loaded_next | ({COUNT_BITS{matched_count == COUNT_BITS'(matched)}} & reserved_loaded[matched]);
    end
  end

  assign reserved_next = ({COUNT_BITS{issue_load}} & loaded_next) | ({COUNT_BITS{~issue_load}} & held_next);
  assign reserve_ok = 32'(reserved) + NUM_WORKERS <= DEPTH;
  assign close_ok = 32'(reserved) < DEPTH;

  nfa_clock_gate u_reserve_gate (
    .clk       (clk),
    .enable    (issue_load | close_valid | (|resolve_valid) | drain | (unused != '0) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (reserve_clock)
  );

  always_ff @(posedge reserve_clock) begin
    if (!rst_n) begin
      reserved <= '0;
      unused <= '0;
    end else begin
      reserved <= reserved_next;
      unused <= issue_load ? unused_next : '0;
    end
  end

  // staging fifo, up to one match per worker and one close record per cycle
  logic [SOURCES-1:0]                  source_valid;
  logic [SOURCES-1:0][ENTRY_WIDTH-1:0] source_entry;
  logic [COUNT_BITS-1:0]               written;
  logic [INDEX_BITS-1:0]               stage_head;
  logic [INDEX_BITS-1:0]               stage_tail;
  logic [COUNT_BITS-1:0]               stage_count;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0]   stage_entry;
  logic                                stage_clock;

  for (genvar worker = 0; worker < NUM_WORKERS; worker++) begin : gen_source
    assign source_valid[worker] = match_valid[worker];
    assign source_entry[worker] = {1'b0, match_context[worker], match_rule[worker]};
  end

  assign source_valid[NUM_WORKERS] = close_valid;
  assign source_entry[NUM_WORKERS] = {1'b1, close_context, 9'd0, close_status};

  function automatic logic [INDEX_BITS-1:0] wrap(input logic [INDEX_BITS:0] index);
    wrap = (32'(index) >= DEPTH) ? INDEX_BITS'(32'(index) - DEPTH) : index[INDEX_BITS-1:0];
  endfunction

  // The k-th record of a cycle goes to the k-th entry after the tail. The late
  // match valids only select among slots and sums built from flops.
  logic [SOURCES-1:0]                  slot_valid;
  logic [SOURCES-1:0][ENTRY_WIDTH-1:0] slot_entry;
  logic [INDEX_BITS-1:0]               tail_next;
  logic [COUNT_BITS-1:0]               count_next;

  always_comb begin
    logic [COUNT_BITS-1:0] running;
    running = '0;
    slot_entry = '0;
    for (int source = 0; source < SOURCES; source++) begin
      for (int slot = 0; slot < SOURCES; slot++) begin
        if (source_valid[source] & (running == COUNT_BITS'(slot))) begin
          slot_entry[slot] = slot_entry[slot] | source_entry[source];
        end
      end
      running = running + COUNT_BITS'(source_valid[source]);
    end
    written = running;
    for (int slot = 0; slot < SOURCES; slot++) begin
      slot_valid[slot] = written > COUNT_BITS'(slot);
    end
  end

  always_comb begin
    tail_next = '0;
    count_next = '0;
    for (int added = 0; added <= SOURCES; added++) begin
      tail_next = tail_next | ({INDEX_BITS{written == COUNT_BITS'(added)}}
                               & wrap({1'b0, stage_tail} + (INDEX_BITS+1)'(added)));
      count_next = count_next | ({COUNT_BITS{written == COUNT_BITS'(added)}}
                                 & (stage_count - COUNT_BITS'(drain) + COUNT_BITS'(added)));
    end
  end

  nfa_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    ((|source_valid) | drain | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      stage_head <= drain ? wrap({1'b0, stage_head} + 1'b1) : stage_head;
      stage_tail <= tail_next;
      stage_count <= count_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [INDEX_BITS-1:0]  distance;
    logic                   take;
    logic [ENTRY_WIDTH-1:0] data;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_value;

    assign distance = wrap((INDEX_BITS+1)'(entry + DEPTH) - {1'b0, stage_tail});

    always_comb begin
      take = 1'b0;
      data = '0;
      for (int slot = 0; slot < SOURCES; slot++) begin
        if (distance == INDEX_BITS'(slot)) begin
          take = slot_valid[slot];
          data = slot_entry[slot];
        end
      end
    end

    nfa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= data;
    end

    assign stage_entry[entry] = entry_value;
  end

  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   head_context;

  assign head_entry = stage_entry[stage_head];
  assign head_context = head_entry[RULE_WIDTH];

  // staged records per context, counted so the step barrier sees a flop
  logic [1:0][COUNT_BITS-1:0] staged_count;
  logic                       staged_clock;

  nfa_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    ((|source_valid) | drain | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (staged_clock)
  );

  for (genvar context_index = 0; context_index < 2; context_index++) begin : gen_busy
    logic [COUNT_BITS-1:0] added;
    logic [COUNT_BITS-1:0] count_value;

    always_comb begin
      added = '0;
      for (int source = 0; source < SOURCES; source++) begin
        added = added + COUNT_BITS'(source_valid[source] & (source_entry[source][RULE_WIDTH] == context_index));
      end
    end

    always_ff @(posedge staged_clock) begin
      if (!rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= count_value + added - COUNT_BITS'(drain & (head_context == context_index));
      end
    end

    assign staged_count[context_index] = count_value;
    assign staged_busy[context_index] = count_value != '0;
  end

  // Tag and offset are taken at the queue write. They still belong to the
  // record's job and step, because a step and a job wait for their records.
  logic [45:0]            write_record;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             queue_count;
  logic                   read_issue;
  logic                   read_pending;
  logic                   out_valid;
  logic [45:0]            out_data;
  logic [45:0]            read_data;
  logic                   record_taken;
  logic                   queue_clock;
  logic                   out_clock;

  assign drain = (stage_count != '0) & (queue_count != 6'd32);
  assign write_record = {head_entry, job_offset[head_context], job_tag[head_context]};

  fakeregfile_32x46 u_sram (
    .wclk      (clk),
    .wen_in    (drain & ~test_mode),
    .waddr_in  (write_pointer),
    .wdata_in  (write_record),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_issue & ~test_mode),
    .raddr_in  (read_pointer),
    .rdata_out (read_data)
  );

  // The word read last cycle is offered at once and kept if the egress does
  // not take it, so the egress sees a plain fifo.
  assign rec_valid = out_valid | read_pending;
  assign rec_data = out_valid ? out_data : read_data;
  assign record_taken = rec_valid & rec_ready;
  assign read_issue = (queue_count != 6'd0) & (~rec_valid | record_taken);

  nfa_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (drain | read_issue | rec_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, drain};
      read_pointer <= read_pointer + {4'd0, read_issue};
      queue_count <= queue_count + {5'd0, drain} - {5'd0, read_issue};
      read_pending <= read_issue;
      out_valid <= rec_valid & ~record_taken;
    end
  end

  nfa_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_pending & ~record_taken),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= read_data;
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
    if (rst_n & reset_seen) begin
      staging_room: assert (32'(stage_count) + 32'(written) <= DEPTH);
      reservation_bound: assert (32'(reserved) <= DEPTH);
      record_reserved: assert (32'(stage_count) <= 32'(reserved));
      staged_split: assert (32'(staged_count[0]) + 32'(staged_count[1]) == 32'(stage_count));
      write_with_record: assert (~(drain & ~test_mode) | ((|staged_busy) & (queue_count < 6'd32)));
      read_with_record: assert (~(read_issue & ~test_mode) | ((queue_count != 6'd0) & (~rec_valid | rec_ready)));
    end
  end

endmodule
