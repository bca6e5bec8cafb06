package tsf_pkg;

  // Sizing
  parameter int CONTEXTS = 32;
  parameter int CTX_BITS = 6;
  parameter int SLOTS = 256;
  parameter int SLOT_BITS = 8;
  parameter int PERIOD_CYCLES = 512;
  parameter int FRAME_PERIODS = 256;
  parameter int PORTS = 4;

  // Cell beats and sideband
  parameter int BEAT_BITS = 256;
  parameter int SIDE_BITS = 16;
  parameter int SIDE_VALID = 0;
  parameter int SIDE_PAGE = 1;
  parameter int SIDE_BEAT = 2;
  parameter int SIDE_PARITY_LSB = 8;

  // Ring flit
  parameter int FLIT_BITS = 48;
  parameter logic [1:0] OP_READ = 2'd0;
  parameter logic [1:0] OP_WRITE = 2'd1;
  parameter logic [1:0] OP_READ_RSP = 2'd2;
  parameter logic [1:0] OP_WRITE_RSP = 2'd3;
  parameter logic [1:0] ST_NEW = 2'd0;
  parameter logic [1:0] ST_ACCEPTED = 2'd1;
  parameter logic [1:0] ST_RETRY = 2'd2;
  parameter logic [1:0] ST_DONE = 2'd3;

  // Node numbers
  parameter logic [3:0] NODE_TOP = 4'd0;
  parameter logic [3:0] NODE_FABRIC = 4'd1;
  parameter logic [3:0] NODE_SLICE0 = 4'd4;

  // Register map, common to every node
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_STATUS = 16'h0001;

  // Top node
  parameter logic [15:0] TOP_CONTROL = 16'h0002;
  parameter logic [15:0] TOP_FRAME_ERRORS = 16'h0003;
  parameter logic [15:0] TOP_PERIOD = 16'h0004;

  // Slice node
  parameter logic [15:0] SLICE_BUS_ERRORS = 16'h0002;
  parameter logic [15:0] SLICE_CONTEXT_ERRORS = 16'h0003;
  parameter logic [15:0] SLICE_PARITY_ERRORS = 16'h0004;
  parameter logic [15:0] SLICE_UNASSIGNED = 16'h0005;
  parameter logic [15:0] SLICE_SLOT_MAP = 16'h1000;
  parameter logic [15:0] SLICE_SLOT_TAG = 16'h1200;
  parameter logic [15:0] SLICE_CONTEXT = 16'h2000;
  parameter int CTX_POINTER0 = 0;
  parameter int CTX_POINTER1 = 1;
  parameter int CTX_INGRESS_CELLS = 2;
  parameter int CTX_OVERRUNS = 3;
  parameter int CTX_UNDERRUNS = 4;
  parameter int CTX_EGRESS_CELLS = 5;
  parameter int CTX_EMPTY_SLOTS = 6;
  parameter int CTX_STAGED = 7;

  // Fabric node
  parameter logic [15:0] FABRIC_PAGE_ERRORS = 16'h0002;
  parameter logic [15:0] FABRIC_COLLISIONS = 16'h0006;
  parameter logic [15:0] FABRIC_PARITY_ERRORS = 16'h000a;
  parameter logic [15:0] FABRIC_CALENDAR = 16'h1000;

  // Port timing, in cycles from the frame_ref cycle
  parameter int CLOSE_LEAD = 4;
  parameter int EGRESS_OFFSET = 18;
  parameter int WALK_CYCLES = 256;

endpackage
