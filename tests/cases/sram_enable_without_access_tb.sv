// clock gate cell of the kit, as a latch and an and gate
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sram_enable_without_access_tb;
  import nfa_pkg::*;

  localparam int NUM_WORKERS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  // ingress
  logic [63:0]      s_axis_tdata = '0;
  logic [7:0]       s_axis_tkeep = '0;
  logic             s_axis_tuser = 1'b0;
  logic             s_axis_tlast = 1'b0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic             pb_wr_en;
  logic [6:0]       pb_wr_addr;
  logic [63:0]      pb_wr_data;
  logic [1:0]       seg_valid;
  logic [1:0]       seg_pop;
  logic [1:0][15:0] seg_tag;
  logic [1:0][9:0]  seg_bytes;
  logic [1:0][5:0]  seg_start_word;
  logic [1:0]       seg_first;
  logic [1:0]       seg_last;
  logic [1:0]       seg_anchored;
  logic [1:0]       seg_error;
  logic [1:0]       seg_dropped;
  logic [1:0]       release_valid;
  logic [1:0][6:0]  release_words;
  logic [15:0]      dropped_beats;

  nfa_ingress u_ingress (.*);

  // step control, with an idle pipeline around it
  logic                                    pb_rd_en;
  logic [6:0]                              pb_rd_addr;
  logic [63:0]                             pb_rd_data;
  logic                                    class_ce;
  logic                                    class_we;
  logic [7:0]                              class_addr;
  logic [63:0]                             class_wd;
  logic [63:0]                             class_rd;
  logic [1:0][63:0]                        class_vector;
  logic [1:0]                              issue_request;
  logic                                    issue_block;
  logic [1:0]                              issue_done = 2'b11;
  logic [1:0]                              swap;
  logic [1:0]                              job_clear;
  logic [1:0]                              overflow = '0;
  logic [NUM_WORKERS-1:0][1:0]             worker_busy = '0;
  logic [NUM_WORKERS-1:0][1:0]             front_busy = '0;
  logic [1:0]                              next_empty = 2'b11;
  logic [1:0]                              filter_busy = '0;
  logic [1:0]                              staged_busy;
  logic [INJECT_LANES-1:0]                 inject_valid;
  logic [INJECT_LANES-1:0][NODE_WIDTH-1:0] inject_node;
  logic                                    inject_context;
  logic [INJECT_LANES-1:0]                 inject_accept = '1;
  logic                                    close_valid;
  logic                                    close_context;
  logic [2:0]                              close_status;
  logic                                    close_ok;
  logic [1:0][15:0]                        job_tag;
  logic [1:0][15:0]                        job_offset;
  logic                                    cfg_valid = 1'b0;
  logic                                    cfg_write = 1'b0;
  logic [15:0]                             cfg_addr = '0;
  logic [63:0]                             cfg_wdata = '0;
  logic                                    cfg_done;
  logic [63:0]                             cfg_rdata;
  logic                                    cfg_unmapped;
  logic                                    ring_present;
  logic [2:0]                              ring_bank;
  logic                                    ring_valid;
  logic [NODE_WIDTH-1:0]                   ring_node;
  logic                                    ring_write;
  logic [63:0]                             ring_wdata;
  logic [63:0]                             ring_rdata = '0;

  nfa_step_control #(.NUM_WORKERS(NUM_WORKERS)) u_step_control (.*);

  // result queue, fed by close records alone
  logic                                   issue_load = 1'b0;
  logic [NUM_WORKERS-1:0]                 token_valid = '0;
  logic [NUM_WORKERS-1:0]                 resolve_valid = '0;
  logic [NUM_WORKERS-1:0]                 match_valid = '0;
  logic [NUM_WORKERS-1:0][RULE_WIDTH-1:0] match_rule = '0;
  logic [NUM_WORKERS-1:0]                 match_context = '0;
  logic                                   reserve_ok;
  logic                                   rec_valid;
  logic [45:0]                            rec_data;
  logic                                   rec_ready = 1'b1;

  nfa_result_queue #(.NUM_WORKERS(NUM_WORKERS)) u_result_queue (.*);

  // memories
  nfa_payload_buffer u_payload_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (pb_wr_en),
    .wr_addr   (pb_wr_addr),
    .wr_data   (pb_wr_data),
    .rd_en     (pb_rd_en),
    .rd_addr   (pb_rd_addr),
    .rd_data   (pb_rd_data)
  );

  nfa_class_map u_class_map (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (class_ce),
    .we        (class_we),
    .addr      (class_addr),
    .wd        (class_wd),
    .rd        (class_rd)
  );

  // accesses seen, so the clean run shows every enable used
  int writes;
  int reads;
  int class_ring;
  int class_lookups;
  int queue_writes;
  int queue_reads;
  int records;

  always @(posedge clk) begin
    if (rst_n) begin
      writes <= writes + int'(pb_wr_en);
      reads <= reads + int'(pb_rd_en);
      class_ring <= class_ring + int'(class_ce & class_we);
      class_lookups <= class_lookups + int'(class_ce & ~class_we);
      queue_writes <= queue_writes + int'(u_result_queue.drain);
      queue_reads <= queue_reads + int'(u_result_queue.read_issue);
      records <= records + int'(rec_valid & rec_ready);
    end
  end

  // stimulus changes at the falling edge, where the ready seen holds for the next rising edge
  task automatic send_beat(input logic [63:0] data, input logic [7:0] keep, input logic user, input logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic ring_write_word(input logic [15:0] address, input logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    writes = 0;
    reads = 0;
    class_ring = 0;
    class_lookups = 0;
    queue_writes = 0;
    queue_reads = 0;
    records = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // empty start table, one class word over the ring
    ring_write_word(16'h0520, 64'd0);
    ring_write_word(16'h0400 | 16'(8'h61), 64'h1);

    // one unanchored job of 12 bytes in context 0: tag 5, first and last
    send_beat({28'd0, 1'b0, 1'b1, 1'b1, 1'b0, 16'd12, 16'd5}, 8'hff, 1'b1, 1'b0);
    send_beat(64'h6161_6161_6161_6161, 8'hff, 1'b0, 1'b0);
    send_beat(64'h0000_0000_6161_6161, 8'h0f, 1'b0, 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    repeat (300) @(posedge clk);
    $display("accesses: %0d writes, %0d reads, %0d ring and %0d byte class accesses, %0d queue writes, %0d queue reads, %0d records",
             writes, reads, class_ring, class_lookups, queue_writes, queue_reads, records);
    if (writes != 2 || reads == 0 || class_ring != 1 || class_lookups == 0 || queue_writes != 1
        || queue_reads != 1 || records != 1) begin
      $fatal(1, "the clean traffic did not use every enable");
    end

    $display("CLEAN PASS");
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "watchdog");
  end

endmodule
