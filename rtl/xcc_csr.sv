// ============================================================================
// xcc_csr.sv : register file behind the register ring
// ============================================================================

module xcc_csr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_toggle,
  input  logic         cmd_write,
  input  logic [7:0]   cmd_addr,
  // Only CONTROL [1:0] (revision 2: [2:0]) and LOGOUT [10:0] take write data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cmd_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ans_toggle,
  output logic [7:0]   ans_code,
  output logic [31:0]  ans_rdata,
  input  logic         ring_in_reset,

  output logic [1:0]   link_down,
  output logic         logout_valid,
  output logic [10:0]  logout_handle,
  input  logic         logout_ready,

  input  logic         init_done,
  input  logic         sweep_busy,
  input  logic [4:0]   miss_in_use,
  input  logic [6:0]   logins_resident,
  input  logic         hit_event,
  input  logic         miss_event,
  input  logic         abort_event,
  input  logic         busy_event
);

  // Register map and answer codes
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_LOGOUT  = 8'h02;
  localparam logic [7:0]  ADDR_STATUS  = 8'h03;
  localparam logic [7:0]  ADDR_HITS    = 8'h04;
  localparam logic [7:0]  ADDR_MISSES  = 8'h05;
  localparam logic [7:0]  ADDR_ABORTS  = 8'h06;
  localparam logic [7:0]  ADDR_BUSIES  = 8'h07;

  // The low byte of ID is the revision
  localparam logic [31:0] ID_VALUE     = {24'h58_4343, 8'(xcc_pkg::XCC_REVISION)};

  localparam logic [7:0]  CODE_READ    = 8'h81;
  localparam logic [7:0]  CODE_WRITE   = 8'h82;
  localparam logic [7:0]  CODE_NONE    = 8'h8f;
  localparam logic [7:0]  CODE_DROPPED = 8'h00;

  // ==========================================================================
  // Crossing state
  // ==========================================================================

  // ring_in_reset and cmd_toggle pass separate synchronizers and can resolve
  // one cycle apart, so the toggle is trusted only two cycles after
  // ring_in_reset falls. During those cycles the answer toggle takes the
  // command toggle, and a command left unanswered is closed with code 0x00,
  // which the ring node drops.
  logic [1:0]  ring_reset_hold;
  logic        quiet;
  logic        realign;
  logic        live;

  assign quiet   = ring_in_reset | (|ring_reset_hold);
  assign realign = rst_n & ~ring_in_reset & (|ring_reset_hold);
  assign live    = rst_n & ~quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_reset_hold <= 2'b11;
    end else begin
      ring_reset_hold <= {ring_reset_hold[0], ring_in_reset};
    end
  end

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic        logout_wait;
  logic        pending;
  logic        mapped;
  logic        logout_write;
  logic        control_write;
  logic        execute;
  logic        logout_taken;
  logic        answer;
  logic [7:0]  answer_code;
  logic [31:0] read_value;
  logic [31:0] status;

  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] aborts;
  logic [31:0] busies;
  logic        freeze;

  assign pending       = live & (cmd_toggle != ans_toggle) & ~logout_wait;
  assign mapped        = cmd_addr[7:3] == 5'd0;
  assign logout_write  = cmd_write & (cmd_addr == ADDR_LOGOUT);
  assign control_write = cmd_write & (cmd_addr == ADDR_CONTROL);

  // A LOGOUT waits while an earlier logout is still offered
  assign execute       = pending & ~(logout_write & logout_valid);
  assign logout_taken  = live & logout_wait & logout_valid & logout_ready;
  assign answer        = (execute & ~logout_write) | logout_taken;

  always_comb begin
    if (logout_taken) begin
      answer_code = CODE_WRITE;
    end else if (!mapped) begin
      answer_code = CODE_NONE;
    end else if (cmd_write) begin
      answer_code = CODE_WRITE;
    end else begin
      answer_code = CODE_READ;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status = {9'd0, logins_resident, 3'd0, miss_in_use, 6'd0, sweep_busy, init_done};

  always_comb begin
    case (cmd_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {29'd0, freeze, 2'd0};
      ADDR_STATUS:  read_value = status;
      ADDR_HITS:    read_value = hits;
      ADDR_MISSES:  read_value = misses;
      ADDR_ABORTS:  read_value = aborts;
      ADDR_BUSIES:  read_value = busies;
      default:      read_value = '0;
    endcase
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  // The answer registers have no reset. A core reset must leave the toggle
  // phase as it was, or the ring's last command would run a second time.
  always_ff @(posedge clk) begin
    if (realign) begin
      ans_toggle <= cmd_toggle;
      if (cmd_toggle != ans_toggle) begin
        ans_code <= CODE_DROPPED;
      end
    end else if (answer) begin
      ans_toggle <= cmd_toggle;
      ans_code   <= answer_code;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & ~cmd_write) begin
      ans_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Link-down and logout requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_down    <= 2'b00;
      logout_valid <= 1'b0;
      logout_wait  <= 1'b0;
    end else begin
      link_down <= (execute & control_write) ? cmd_wdata[1:0] : 2'b00;

      if (execute & logout_write) begin
        logout_valid <= 1'b1;
      end else if (logout_ready) begin
        logout_valid <= 1'b0;
      end

      if (execute & logout_write) begin
        logout_wait <= 1'b1;
      end else if (logout_taken | quiet) begin
        logout_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute & logout_write) begin
      logout_handle <= cmd_wdata[10:0];
    end
  end

  // ==========================================================================
  // FREEZE (revision 2)
  // ==========================================================================

  // A write of CONTROL sets FREEZE to data bit 2. While it is 1 the event
  // counters hold, and events are not counted. A core reset clears it; a
  // ring reset leaves it. In revision 1 it is always 0.

  if (xcc_pkg::XCC_REVISION >= 2) begin : g_freeze
    logic freeze_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freeze_q <= 1'b0;
      end else if (execute & control_write) begin
        freeze_q <= cmd_wdata[2];
      end
    end

    assign freeze = freeze_q;
  end else begin : g_no_freeze
    assign freeze = 1'b0;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // The events are registered before they count, because two of them come
  // from input ports and the counters are 32 bits wide.
  logic hit_seen;
  logic miss_seen;
  logic abort_seen;
  logic busy_seen;

  // An event at the ports in cycle t counts at the end of cycle t + 1, if
  // FREEZE is 0 in cycle t + 1 (interface, section 6.3). Fetches and abort
  // records are taken at the ports, so their registers are that one cycle.
  // DONE and BUSY answers are taken from the pipeline's last stage, one
  // cycle ahead of the ports, so revision 2 gives them a second register.
  // It has no reset: it takes the first register's 0 in the first cycle of
  // a core reset. Revision 1 counts them from the first register.
  logic hit_counted;
  logic busy_counted;

  if (xcc_pkg::XCC_REVISION >= 2) begin : g_answer_late
    logic hit_late;
    logic busy_late;

    always_ff @(posedge clk) begin
      hit_late  <= hit_seen;
      busy_late <= busy_seen;
    end

    assign hit_counted  = hit_late;
    assign busy_counted = busy_late;
  end else begin : g_answer_seen
    assign hit_counted  = hit_seen;
    assign busy_counted = busy_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_seen   <= 1'b0;
      miss_seen  <= 1'b0;
      abort_seen <= 1'b0;
      busy_seen  <= 1'b0;
      hits       <= '0;
      misses     <= '0;
      aborts     <= '0;
      busies     <= '0;
    end else begin
      hit_seen   <= hit_event;
      miss_seen  <= miss_event;
      abort_seen <= abort_event;
      busy_seen  <= busy_event;
      hits       <= hits + {31'd0, hit_counted & ~freeze};
      misses     <= misses + {31'd0, miss_seen & ~freeze};
      aborts     <= aborts + {31'd0, abort_seen & ~freeze};
      busies     <= busies + {31'd0, busy_counted & ~freeze};
    end
  end

endmodule
