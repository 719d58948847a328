module nfa_crossbar
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [NUM_WORKERS-1:0]                 request_valid,
  input  logic [NUM_WORKERS-1:0][NODE_WIDTH-1:0] request_node,
  output logic                                   grant_all,
  input  logic [NUM_WORKERS-1:0][2:0]            return_bank,
  output logic [NUM_WORKERS-1:0][63:0]           return_word,
  input  logic                                   ring_valid,
  input  logic [NODE_WIDTH-1:0]                  ring_node,
  input  logic                                   ring_write,
  input  logic [63:0]                            ring_wdata,
  output logic [63:0]                            ring_rdata,
  output logic [BANKS-1:0]                       bank_ce,
  output logic [BANKS-1:0]                       bank_we,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]        bank_addr,
  output logic [BANKS-1:0][63:0]                 bank_wd,
  input  logic [BANKS-1:0][63:0]                 bank_rd
);

  localparam int WORKER_BITS = $clog2(NUM_WORKERS);

  logic [BANKS-1:0][NUM_WORKERS-1:0]  bank_grant;
  logic [BANKS-1:0]                   ring_bank;
  logic [BANKS-1:0][WORKER_BITS-1:0]  last_grant;
  logic [BANKS-1:0][WORKER_BITS-1:0]  last_grant_next;
  logic [NUM_WORKERS-1:0]             worker_grant;

  assign ring_bank = ring_valid ? (BANKS'(1) << ring_node[2:0]) : '0;

  // round-robin arbiter per bank, the ring takes its bank outright
  // The flop starts clear in simulation and feeds the assertions alone, so
  // synthesis removes it. Assertions are checked once a reset has acted.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_arbiter
    logic [NUM_WORKERS-1:0] want;
    logic [NUM_WORKERS-1:0] after_last;
    logic [NUM_WORKERS-1:0] upper;
    logic [NUM_WORKERS-1:0] pick_upper;
    logic [NUM_WORKERS-1:0] pick_any;

    for (genvar worker = 0; worker < NUM_WORKERS; worker++) begin : gen_want
      assign want[worker] = request_valid[worker] & (request_node[worker][2:0] == bank) & ~ring_bank[bank];
    end

    assign after_last = NUM_WORKERS'({NUM_WORKERS{1'b1}} << (32'(last_grant[bank]) + 1));

    assign upper = want & after_last;
    assign pick_upper = upper & ~(upper - 1'b1);
    assign pick_any = want & ~(want - 1'b1);
    assign bank_grant[bank] = (|upper) ? pick_upper : pick_any;

    always_comb begin
      last_grant_next[bank] = last_grant[bank];
      for (int worker = 0; worker < NUM_WORKERS; worker++) begin
        if (bank_grant[bank][worker]) begin
          last_grant_next[bank] = WORKER_BITS'(worker);
        end
      end
    end

    // bank pins
    always_comb begin
      bank_addr[bank] = ring_node[NODE_WIDTH-1:3];
      if (~ring_bank[bank]) begin
        bank_addr[bank] = '0;
        for (int worker = 0; worker < NUM_WORKERS; worker++) begin
          bank_addr[bank] = bank_addr[bank] | ({ROW_WIDTH{bank_grant[bank][worker]}} & request_node[worker][NODE_WIDTH-1:3]);
        end
      end
    end

    assign bank_ce[bank] = ((|bank_grant[bank]) | ring_bank[bank]) & ~test_mode;
    assign bank_we[bank] = ring_bank[bank] & ring_write;
    assign bank_wd[bank] = ring_wdata;

    always_comb begin
      if (rst_n & reset_seen) begin
        one_grant: assert ((bank_grant[bank] & (bank_grant[bank] - 1'b1)) == '0);
        ce_with_access: assert (~bank_ce[bank] | (|bank_grant[bank]) | ring_bank[bank]);
      end
    end
  end

  logic arbiter_clock;

  nfa_clock_gate u_arbiter_gate (
    .clk       (clk),
    .enable    ((|bank_ce) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (arbiter_clock)
  );

  always_ff @(posedge arbiter_clock) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      last_grant <= last_grant_next;
    end
  end

  // grants back to the workers
  always_comb begin
    worker_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      worker_grant = worker_grant | bank_grant[bank];
    end
  end

  // Only one pop group requests at a time and its banks are distinct, so only
  // the ring can refuse a worker. The short form keeps the arbiter off the pop path.
  logic ring_conflict;

  always_comb begin
    ring_conflict = 1'b0;
    for (int worker = 0; worker < NUM_WORKERS; worker++) begin
      ring_conflict = ring_conflict | (request_valid[worker] & (request_node[worker][2:0] == ring_node[2:0]));
    end
  end

  assign grant_all = ~(ring_valid & ring_conflict);

  always_comb begin
    if (rst_n & reset_seen) begin
      group_banks_distinct: assert (grant_all == (&(worker_grant | ~request_valid)));
    end
  end

  // read returns
  for (genvar worker = 0; worker < NUM_WORKERS; worker++) begin : gen_return
    assign return_word[worker] = bank_rd[return_bank[worker]];
  end

  assign ring_rdata = bank_rd[ring_node[2:0]];

endmodule
