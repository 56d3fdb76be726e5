// ============================================================================
// xcc_pkg.sv : shared codes and pipeline operation types
// ============================================================================

package xcc_pkg;

  // ==========================================================================
  // Revision of the function
  // ==========================================================================

  // Revision 1 is the function of releases 1.0 and 1.1 and of the base
  // layers of release 1.2. Revision 2 adds CONTROL bit 2 (FREEZE) and the
  // revision byte 0x02 of ID, for the metal-only respin of release 1.2. A
  // build selects revision 2 with the define XCC_REV2.
`ifdef XCC_REV2
  localparam int unsigned XCC_REVISION = 2;
`else
  localparam int unsigned XCC_REVISION = 1;
`endif

  // ==========================================================================
  // Opcodes and status codes
  // ==========================================================================

  localparam logic [3:0] OP_READ   = 4'd0;
  localparam logic [3:0] OP_FRAME  = 4'd1;
  localparam logic [3:0] OP_FIRST  = 4'd2;
  localparam logic [3:0] OP_OPEN   = 4'd3;
  localparam logic [3:0] OP_CLOSE  = 4'd4;
  localparam logic [3:0] OP_LOGOUT = 4'd5;

  localparam logic [7:0] ST_DONE       = 8'h00;
  localparam logic [7:0] ST_FILLED     = 8'h01;
  localparam logic [7:0] ST_OPENED     = 8'h02;
  localparam logic [7:0] ST_CLOSED     = 8'h03;
  localparam logic [7:0] ST_LOGGED_OUT = 8'h04;
  localparam logic [7:0] ST_BUSY       = 8'h10;
  localparam logic [7:0] ST_ABORTED    = 8'h11;
  localparam logic [7:0] ST_UNKNOWN    = 8'h12;
  localparam logic [7:0] ST_EXISTS     = 8'h13;
  localparam logic [7:0] ST_TOO_LONG   = 8'h14;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h15;

  // ==========================================================================
  // Directory records and DMA request kinds
  // ==========================================================================

  localparam logic [1:0] REC_FREE     = 2'd0;
  localparam logic [1:0] REC_RESIDENT = 2'd1;
  localparam logic [1:0] REC_HOST     = 2'd2;

  localparam logic [1:0] MREQ_FETCH_XCH   = 2'd0;
  localparam logic [1:0] MREQ_FETCH_LOGIN = 2'd1;
  localparam logic [1:0] MREQ_WRITE_BACK  = 2'd2;

  localparam logic [1:0] REASON_OPCODE   = 2'd0;
  localparam logic [1:0] REASON_REGISTER = 2'd1;
  localparam logic [1:0] REASON_LINK     = 2'd2;

  // ==========================================================================
  // Pipeline operations
  // ==========================================================================

  localparam logic [2:0] KIND_LOOKUP   = 3'd0;
  localparam logic [2:0] KIND_XINSTALL = 3'd1;
  localparam logic [2:0] KIND_LINSTALL = 3'd2;
  localparam logic [2:0] KIND_SWEEP    = 3'd3;
  localparam logic [2:0] KIND_LOGOUT   = 3'd4;

  localparam int SLOT_W  = 6;
  localparam int ENTRY_W = 5;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [10:0] handle;
    logic [11:0] xid;
    logic [15:0] seq;
    logic [15:0] length;
  } req_t;

  // One operation as it leaves S1. Lookups carry their parking slot; replays
  // also carry their entry and what was decided while they were parked.
  typedef struct packed {
    logic                valid;
    logic [2:0]          kind;
    req_t                req;
    logic [1:0]          port;
    logic [SLOT_W-1:0]   slot;
    logic [ENTRY_W-1:0]  entry;
    logic                replay;
    logic                counted;
    logic                forced;
    logic [7:0]          fstatus;
    logic                alloc;
    logic [1:0]          beat0;
    logic [1:0]          beat1;
    logic [11:0]         gen;
    logic                writer;
  } op_t;

  // Tag word of one way: valid, exchange ID bits [11:7], login generation
  localparam int TAG_VALID = 17;

  // bits [4:0] of a request are reserved
  // verilator lint_off UNUSEDSIGNAL
  function automatic req_t unpack_req(input logic [63:0] data);
    unpack_req.opcode = data[63:60];
    unpack_req.handle = data[59:49];
    unpack_req.xid    = data[48:37];
    unpack_req.seq    = data[36:21];
    unpack_req.length = data[20:5];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [31:0] make_tag(input logic valid, input logic [4:0] xid_high,
                                           input logic [11:0] gen);
    make_tag = {14'd0, valid, xid_high, gen};
  endfunction

endpackage
