package monohull_pkg;

  // Packet types in tdata[63:60]
  localparam logic [3:0] TYPE_RECORD = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_ANSWER = 4'd4;

  // Kind of a record FIFO entry, bits [129:128]
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_REJECTED = 2'd3;

  localparam int ENTRY_WIDTH = 130;
  localparam int ANSWER_WIDTH = 128;
  localparam int FIFO_DEPTH = 8;

  localparam int PULSE_WIDTH = 48;
  localparam int FEATURE_WIDTH = 15;
  localparam int FEATURES_WIDTH = 60;

  // Shot queue and close spacing
  localparam int QUEUE_DEPTH = 32;
  localparam int CLOSE_SPACING = 32;

  // Cycles from a group's source data (src_valid) to its verdict outputs
  localparam int GROUP_LATENCY = 23;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_DEADLINE = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_SHOTS_CLOSED = 16'h0010;
  localparam logic [15:0] ADDR_LATE_RECORDS = 16'h0011;
  localparam logic [15:0] ADDR_OUT_OF_WINDOW = 16'h0012;
  localparam logic [15:0] ADDR_READ_DROPS = 16'h0013;
  localparam logic [15:0] ADDR_TIMING_OVERRUN = 16'h0014;
  localparam logic [15:0] ADDR_TIMING_ORDER = 16'h0015;
  localparam logic [15:0] ADDR_REJECTED = 16'h0018;
  localparam logic [15:0] ADDR_GROUP_BASE = 16'h1000;

  localparam logic [7:0] OFFSET_L = 8'h00;
  localparam logic [7:0] OFFSET_THRESHOLD = 8'h10;
  localparam logic [7:0] OFFSET_SETUP = 8'h11;
  localparam logic [7:0] OFFSET_CONTROL = 8'h12;
  localparam logic [7:0] OFFSET_COMMIT = 8'h13;
  localparam logic [7:0] OFFSET_MEAN = 8'h20;
  localparam logic [7:0] OFFSET_COV = 8'h40;

endpackage
