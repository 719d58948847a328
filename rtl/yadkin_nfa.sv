module yadkin_nfa
  import nfa_pkg::*;
#(
  parameter int NUM_WORKERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_start,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_start,
  output logic         ring_out_valid,
  input  logic [575:0] credit_in_data,
  input  logic         credit_in_valid,
  output logic [575:0] credit_out_data,
  output logic         credit_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  nfa_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  nfa_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_core_rst_n)
  );

  // payload stream in
  logic             pb_wr_en;
  logic [6:0]       pb_wr_addr;
  logic [63:0]      pb_wr_data;
  logic             pb_rd_en;
  logic [6:0]       pb_rd_addr;
  logic [63:0]      pb_rd_data;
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

  nfa_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .pb_wr_en       (pb_wr_en),
    .pb_wr_addr     (pb_wr_addr),
    .pb_wr_data     (pb_wr_data),
    .seg_valid      (seg_valid),
    .seg_pop        (seg_pop),
    .seg_tag        (seg_tag),
    .seg_bytes      (seg_bytes),
    .seg_start_word (seg_start_word),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_anchored   (seg_anchored),
    .seg_error      (seg_error),
    .seg_dropped    (seg_dropped),
    .release_valid  (release_valid),
    .release_words  (release_words),
    .dropped_beats  (dropped_beats)
  );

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

  // configuration ring and bridge
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [63:0] access_rdata;
  logic        access_unmapped;
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;
  logic        cfg_unmapped;

  nfa_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_start   (ring_in_start),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_start  (ring_out_start),
    .ring_out_valid  (ring_out_valid),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_unmapped (access_unmapped)
  );

  nfa_config_bridge u_config_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_unmapped (access_unmapped),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_unmapped    (cfg_unmapped)
  );

  // step control
  logic                                   class_ce;
  logic                                   class_we;
  logic [7:0]                             class_addr;
  logic [63:0]                            class_wd;
  logic [63:0]                            class_rd;
  logic [1:0][63:0]                       class_vector;
  logic [1:0]                             issue_request;
  logic                                   issue_block;
  logic [1:0]                             issue_done;
  logic [1:0]                             swap;
  logic [1:0]                             job_clear;
  logic [1:0]                             overflow;
  logic [NUM_WORKERS-1:0][1:0]            worker_busy;
  logic [NUM_WORKERS-1:0][1:0]            worker_front_busy;
  logic [1:0]                             next_empty;
  logic [1:0]                             filter_busy;
  logic [1:0]                             staged_busy;
  logic [INJECT_LANES-1:0]                inject_valid;
  logic [INJECT_LANES-1:0][NODE_WIDTH-1:0] inject_node;
  logic                                   inject_context;
  logic [INJECT_LANES-1:0]                inject_accept;
  logic                                   close_valid;
  logic                                   close_context;
  logic [2:0]                             close_status;
  logic                                   close_ok;
  logic [1:0][15:0]                       job_tag;
  logic [1:0][15:0]                       job_offset;
  logic                                   ring_present;
  logic [2:0]                             ring_bank;
  logic                                   ring_valid;
  logic [NODE_WIDTH-1:0]                  ring_node;
  logic                                   ring_write;
  logic [63:0]                            ring_wdata;
  logic [63:0]                            ring_rdata;

  nfa_step_control #(
    .NUM_WORKERS (NUM_WORKERS)
  ) u_step_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .seg_valid      (seg_valid),
    .seg_pop        (seg_pop),
    .seg_tag        (seg_tag),
    .seg_bytes      (seg_bytes),
    .seg_start_word (seg_start_word),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_anchored   (seg_anchored),
    .seg_error      (seg_error),
    .seg_dropped    (seg_dropped),
    .release_valid  (release_valid),
    .release_words  (release_words),
    .dropped_beats  (dropped_beats),
    .pb_rd_en       (pb_rd_en),
    .pb_rd_addr     (pb_rd_addr),
    .pb_rd_data     (pb_rd_data),
    .class_ce       (class_ce),
    .class_we       (class_we),
    .class_addr     (class_addr),
    .class_wd       (class_wd),
    .class_rd       (class_rd),
    .class_vector   (class_vector),
    .issue_request  (issue_request),
    .issue_block    (issue_block),
    .issue_done     (issue_done),
    .swap           (swap),
    .job_clear      (job_clear),
    .overflow       (overflow),
    .worker_busy    (worker_busy),
    .front_busy     (worker_front_busy),
    .next_empty     (next_empty),
    .filter_busy    (filter_busy),
    .staged_busy    (staged_busy),
    .inject_valid   (inject_valid),
    .inject_node    (inject_node),
    .inject_context (inject_context),
    .inject_accept  (inject_accept),
    .close_valid    (close_valid),
    .close_context  (close_context),
    .close_status   (close_status),
    .close_ok       (close_ok),
    .job_tag        (job_tag),
    .job_offset     (job_offset),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_unmapped   (cfg_unmapped),
    .ring_present   (ring_present),
    .ring_bank      (ring_bank),
    .ring_valid     (ring_valid),
    .ring_node      (ring_node),
    .ring_write     (ring_write),
    .ring_wdata     (ring_wdata),
    .ring_rdata     (ring_rdata)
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

  // worklist and pipeline control
  logic                                   reserve_ok;
  logic                                   issue_load;
  logic [NUM_WORKERS-1:0]                 token_valid;
  logic [NUM_WORKERS-1:0][NODE_WIDTH-1:0] token_node;
  logic                                   token_context;
  logic [NUM_WORKERS-1:0]                 spare_valid;
  logic [NUM_WORKERS-1:0]                 read_inflight;
  logic                                   grant_all;
  logic                                   hold;
  logic                                   replay;
  logic                                   advance;
  logic                                   reissue;
  logic [1:0][BANKS-1:0]                  new_valid;
  logic [1:0][BANKS-1:0][ROW_WIDTH-1:0]   new_row;

  nfa_worklist #(
    .NUM_WORKERS (NUM_WORKERS)
  ) u_worklist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_request (issue_request),
    .issue_block   (issue_block),
    .ring_present  (ring_present),
    .ring_bank     (ring_bank),
    .reserve_ok    (reserve_ok),
    .issue_done    (issue_done),
    .issue_load    (issue_load),
    .token_valid   (token_valid),
    .token_node    (token_node),
    .token_context (token_context),
    .spare_valid   (spare_valid),
    .read_inflight (read_inflight),
    .grant_all     (grant_all),
    .hold          (hold),
    .replay        (replay),
    .advance       (advance),
    .reissue       (reissue),
    .swap          (swap),
    .job_clear     (job_clear),
    .new_valid     (new_valid),
    .new_row       (new_row),
    .overflow      (overflow),
    .next_empty    (next_empty)
  );

  // workers
  logic [NUM_WORKERS-1:0]                                 request_valid;
  logic [NUM_WORKERS-1:0][NODE_WIDTH-1:0]                 request_node;
  logic [NUM_WORKERS-1:0][2:0]                            return_bank;
  logic [NUM_WORKERS-1:0][63:0]                           return_word;
  logic [NUM_WORKERS-1:0]                                 resolve_valid;
  logic [NUM_WORKERS-1:0]                                 match_valid;
  logic [NUM_WORKERS-1:0][RULE_WIDTH-1:0]                 match_rule;
  logic [NUM_WORKERS-1:0]                                 match_context;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0]                 fired_valid;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0][NODE_WIDTH-1:0] fired_node;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0]                 fired_duplicate;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0]                 offer_valid;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0][NODE_WIDTH-1:0] offer_node;
  logic [NUM_WORKERS-1:0]                                 offer_context;
  logic [NUM_WORKERS-1:0][SUCCESSORS-1:0]                 offer_accept;
  logic                                                   group_clear;

  for (genvar worker = 0; worker < NUM_WORKERS; worker++) begin : gen_worker
    nfa_worker u_worker (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .hold            (hold),
      .replay          (replay),
      .advance         (advance),
      .reissue         (reissue),
      .issue_load      (issue_load),
      .token_valid     (token_valid[worker]),
      .token_node      (token_node[worker]),
      .token_context   (token_context),
      .request_valid   (request_valid[worker]),
      .request_node    (request_node[worker]),
      .return_bank     (return_bank[worker]),
      .return_word     (return_word[worker][61:0]),
      .read_inflight   (read_inflight[worker]),
      .class_vector    (class_vector),
      .resolve_valid   (resolve_valid[worker]),
      .match_valid     (match_valid[worker]),
      .match_rule      (match_rule[worker]),
      .match_context   (match_context[worker]),
      .fired_valid     (fired_valid[worker]),
      .fired_node      (fired_node[worker]),
      .fired_duplicate (fired_duplicate[worker]),
      .offer_valid     (offer_valid[worker]),
      .offer_node      (offer_node[worker]),
      .offer_context   (offer_context[worker]),
      .offer_accept    (offer_accept[worker]),
      .group_clear     (group_clear),
      .spare_valid     (spare_valid[worker]),
      .busy            (worker_busy[worker]),
      .front_busy      (worker_front_busy[worker])
    );
  end

  // bank crossbar and node banks
  logic [BANKS-1:0]                 bank_ce;
  logic [BANKS-1:0]                 bank_we;
  logic [BANKS-1:0][ROW_WIDTH-1:0]  bank_addr;
  logic [BANKS-1:0][63:0]           bank_wd;
  logic [BANKS-1:0][63:0]           bank_rd;

  nfa_crossbar #(
    .NUM_WORKERS (NUM_WORKERS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .request_valid (request_valid),
    .request_node  (request_node),
    .grant_all     (grant_all),
    .return_bank   (return_bank),
    .return_word   (return_word),
    .ring_valid    (ring_valid),
    .ring_node     (ring_node),
    .ring_write    (ring_write),
    .ring_wdata    (ring_wdata),
    .ring_rdata    (ring_rdata),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wd       (bank_wd),
    .bank_rd       (bank_rd)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    nfa_node_bank u_node_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wd        (bank_wd[bank]),
      .rd        (bank_rd[bank])
    );
  end

  // visited filter
  nfa_visited_filter #(
    .NUM_WORKERS (NUM_WORKERS)
  ) u_visited_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fired_valid     (fired_valid),
    .fired_node      (fired_node),
    .fired_duplicate (fired_duplicate),
    .offer_valid     (offer_valid),
    .offer_node      (offer_node),
    .offer_context   (offer_context),
    .offer_accept    (offer_accept),
    .group_clear     (group_clear),
    .inject_valid    (inject_valid),
    .inject_node     (inject_node),
    .inject_context  (inject_context),
    .inject_accept   (inject_accept),
    .clear           (swap | job_clear),
    .new_valid       (new_valid),
    .new_row         (new_row),
    .busy            (filter_busy)
  );

  // result records out
  logic        rec_valid;
  logic [45:0] rec_data;
  logic        rec_ready;

  nfa_result_queue #(
    .NUM_WORKERS (NUM_WORKERS)
  ) u_result_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .issue_load    (issue_load),
    .token_valid   (token_valid),
    .resolve_valid (resolve_valid),
    .match_valid   (match_valid),
    .match_rule    (match_rule),
    .match_context (match_context),
    .close_valid   (close_valid),
    .close_context (close_context),
    .close_status  (close_status),
    .job_tag       (job_tag),
    .job_offset    (job_offset),
    .reserve_ok    (reserve_ok),
    .close_ok      (close_ok),
    .staged_busy   (staged_busy),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

  nfa_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // through bus
  nfa_credit_pipe u_credit_pipe (
    .clk              (clk),
    .scan_en          (scan_en),
    .credit_in_data   (credit_in_data),
    .credit_in_valid  (credit_in_valid),
    .credit_out_data  (credit_out_data),
    .credit_out_valid (credit_out_valid)
  );

endmodule
