package are_pkg;

  // Packet types
  localparam logic [3:0] TYPE_DATA   = 4'd1;
  localparam logic [3:0] TYPE_REDUCE = 4'd2;
  localparam logic [3:0] TYPE_GATHER = 4'd3;
  localparam logic [3:0] TYPE_RESULT = 4'd4;
  localparam logic [3:0] TYPE_CONFIG = 4'd5;

  // Ring roles
  localparam logic [1:0] ROLE_SINGLE = 2'd0;
  localparam logic [1:0] ROLE_FIRST  = 2'd1;
  localparam logic [1:0] ROLE_MIDDLE = 2'd2;
  localparam logic [1:0] ROLE_LAST   = 2'd3;

  // Event codes
  localparam logic [3:0] EVENT_CHUNK_DONE    = 4'd1;
  localparam logic [3:0] EVENT_HEADER_ERROR  = 4'd2;
  localparam logic [3:0] EVENT_PORT_RESET    = 4'd3;
  localparam logic [3:0] EVENT_SCHEDULE_DONE = 4'd4;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h1000;

endpackage
