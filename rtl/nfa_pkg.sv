package nfa_pkg;

  localparam int NODE_WIDTH = 10;
  localparam int ROW_WIDTH = 7;
  localparam int BANKS = 8;
  localparam int SUCCESSORS = 4;
  localparam int LIST_DEPTH = 32;
  localparam int QUEUE_DEPTH = 4;
  localparam int INJECT_LANES = 4;
  localparam int RULE_WIDTH = 12;

endpackage
