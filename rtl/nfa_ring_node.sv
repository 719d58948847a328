module nfa_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_start,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_start,
  output logic        ring_out_valid,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [63:0] access_wdata,
  input  logic        access_done,
  input  logic [63:0] access_rdata,
  input  logic        access_unmapped
);

  localparam logic [15:0] RING_STATUS_ADDRESS = 16'h0700;
  localparam logic [1:0]  KIND_RESPONSE = 2'd2;
  localparam logic [2:0]  SHORT_FRAME_WORDS = 3'd2;
  localparam logic [2:0]  LONG_FRAME_WORDS = 3'd6;

  // frame state
  logic       forwarding;
  logic       taking;
  logic       take_discard;
  logic       long_frame;
  logic [2:0] word_count;
  logic [2:0] frame_words;
  logic       passing;

  // access and response state
  logic       busy;
  logic       launch;
  logic       waiting;
  logic       respond;
  logic       sending;
  logic [2:0] send_index;
  logic       status_dropped;
  logic       status_lost;

  // held request and response
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic        response_unmapped;

  // output stage
  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;

  // incoming word
  logic [1:0] header_kind;
  logic       header_request;
  logic       header_here;
  logic       new_frame;
  logic       forward_word;
  logic       forward;
  logic       lost_word;
  logic       take_word;
  logic       take_complete;
  logic [15:0] forward_data;

  assign header_kind = ring_in_data[15:14];
  assign header_request = ~header_kind[1];
  assign header_here = header_request & (ring_in_data[7:0] == 8'd0);
  assign new_frame = ring_in_valid & ring_in_start;
  assign frame_words = long_frame ? LONG_FRAME_WORDS : SHORT_FRAME_WORDS;
  assign passing = forwarding & (word_count < frame_words);

  assign forward_word = ring_in_valid & (ring_in_start ? ~header_here : forwarding);
  assign forward = forward_word & ~sending;
  assign lost_word = forward_word & sending;
  assign take_word = ring_in_valid & ~ring_in_start & taking & (word_count < frame_words);
  assign take_complete = take_word & (word_count + 3'd1 == frame_words);

  // a forwarded request leaves with its hop count one lower
  assign forward_data = (ring_in_start & header_request) ? {ring_in_data[15:8], ring_in_data[7:0] - 8'd1} : ring_in_data;

  // local register and access results
  logic        local_access;
  logic        local_done;
  logic        bridge_done;
  logic        result_load;
  logic [63:0] result_data;
  logic        result_unmapped;
  logic [1:0]  status_clear;

  assign local_access = request_address == RING_STATUS_ADDRESS;
  assign local_done = launch & local_access;
  assign bridge_done = access_done & waiting;
  assign result_load = local_done | bridge_done;
  assign status_clear = (local_done & request_write) ? request_data[1:0] : 2'b00;

  always_comb begin
    if (local_access) begin
      result_data = {62'd0, status_lost, status_dropped};
    end else if (access_unmapped) begin
      result_data = 64'd0;
    end else begin
      result_data = access_rdata;
    end
  end

  assign result_unmapped = ~local_access & access_unmapped;

  // response words
  logic        start_send;
  logic        send_word;
  logic [2:0]  send_select;
  logic [15:0] response_word;

  assign start_send = respond & ~passing & ~forward_word;
  assign send_word = start_send | sending;
  assign send_select = sending ? send_index : 3'd0;

  always_comb begin
    case (send_select)
      3'd0: response_word = {KIND_RESPONSE, 3'd0, response_unmapped, 2'd0, 8'd0};
      3'd1: response_word = request_address;
      3'd2: response_word = request_data[63:48];
      3'd3: response_word = request_data[47:32];
      3'd4: response_word = request_data[31:16];
      default: response_word = request_data[15:0];
    endcase
  end

  // control
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
      taking <= 1'b0;
      take_discard <= 1'b0;
      long_frame <= 1'b0;
      word_count <= 3'd0;
      busy <= 1'b0;
      launch <= 1'b0;
      waiting <= 1'b0;
      respond <= 1'b0;
      sending <= 1'b0;
      send_index <= 3'd0;
      status_dropped <= 1'b0;
      status_lost <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_word | forward;
      launch <= take_complete & ~take_discard;

      if (new_frame) begin
        forwarding <= ~header_here & ~sending;
        taking <= header_here;
        take_discard <= busy;
        long_frame <= |header_kind;
        word_count <= 3'd1;
      end else if (ring_in_valid) begin
        if (lost_word) begin
          forwarding <= 1'b0;
        end
        if (word_count != 3'd7) begin
          word_count <= word_count + 3'd1;
        end
      end

      if (take_complete & ~take_discard) begin
        busy <= 1'b1;
      end
      if (launch & ~local_access) begin
        waiting <= 1'b1;
      end
      if (result_load) begin
        waiting <= 1'b0;
        respond <= 1'b1;
      end

      if (start_send) begin
        respond <= 1'b0;
        sending <= 1'b1;
        send_index <= 3'd1;
      end else if (sending) begin
        send_index <= send_index + 3'd1;
        if (send_index == 3'd5) begin
          sending <= 1'b0;
          busy <= 1'b0;
        end
      end

      status_dropped <= (status_dropped & ~status_clear[0]) | (take_complete & take_discard);
      status_lost <= (status_lost & ~status_clear[1]) | lost_word;
    end
  end

  // output register
  logic out_clock;

  nfa_clock_gate u_out_gate (
    .clk       (ring_clk),
    .enable    (send_word | forward),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= send_word ? response_word : forward_data;
    out_start <= send_word ? (send_select == 3'd0) : ring_in_start;
  end

  // request address and kind
  logic address_clock;

  nfa_clock_gate u_address_gate (
    .clk       (ring_clk),
    .enable    (take_word & ~take_discard & (word_count == 3'd1)),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= ring_in_data;
    request_write <= long_frame;
  end

  // request data, bits 63:48 first; a read result replaces it, a write keeps it for the response
  for (genvar word = 0; word < 4; word++) begin : gen_data
    logic        data_clock;
    logic [15:0] data_word;

    nfa_clock_gate u_data_gate (
      .clk       (ring_clk),
      .enable    ((take_word & ~take_discard & (word_count == 3'(word + 2))) | (result_load & ~request_write)),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_word <= result_load ? result_data[63 - 16*word -: 16] : ring_in_data;
    end

    assign request_data[63 - 16*word -: 16] = data_word;
  end

  logic status_clock;

  nfa_clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (status_clock)
  );

  always_ff @(posedge status_clock) begin
    response_unmapped <= result_unmapped;
  end

  assign ring_out_valid = out_valid & ring_rst_n;
  assign ring_out_start = out_start & out_valid & ring_rst_n;
  assign ring_out_data = out_data;

  assign access_valid = launch & ~local_access;
  assign access_write = request_write;
  assign access_addr = request_address;
  assign access_wdata = request_data;

endmodule
