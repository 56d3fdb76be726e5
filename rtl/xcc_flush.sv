// ============================================================================
// xcc_flush.sv : generation bumps, sweep sequencing and abort queue
// ============================================================================

module xcc_flush
  import xcc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // requests
  input  logic [1:0]     link_down,
  input  logic           logout_valid,
  input  logic [10:0]    logout_handle,
  output logic           logout_ready,
  input  logic           bump_request,
  input  logic [5:0]     bump_request_index,
  input  logic [1:0]     bump_request_reason,

  // login CAM
  input  logic [63:0]    valid_mask,
  input  logic [63:0]    link_mask,
  input  logic           login_installed,
  input  logic [5:0]     login_installed_index,
  output logic           bump_valid,
  output logic [5:0]     bump_index,
  output logic [5:0]     query_index,
  output logic [63:0]    bump_pending,
  input  logic           query_valid,
  input  logic [11:0]    query_gen,
  input  logic           query_prev_valid,
  input  logic [11:0]    query_prev_gen,
  output logic           clear_prev,

  // miss buffer marks
  output logic           mark_valid,
  output logic [11:0]    mark_gen,
  input  logic           any_flushed,

  // S1 operations
  output op_t            flush_op,
  input  logic           flush_take,

  // directory sweep and abort records
  output logic           sweep_start,
  input  logic           sweep_done,
  input  logic           abort_valid,
  input  logic [11:0]    abort_xid,
  input  logic [10:0]    abort_handle,
  input  logic [5:0]     abort_index,
  output logic           abort_ready,

  // abort queue
  output logic           abt_valid,
  input  logic           abt_ready,
  output logic [31:0]    abt_data,
  output logic           abort_event,
  output logic           sweep_busy
);

  localparam int DRAIN = 8;
  localparam int ABORT_DEPTH = 4;

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_BUMP   = 3'd1;
  localparam logic [2:0] PHASE_DRAIN  = 3'd2;
  localparam logic [2:0] PHASE_REMARK = 3'd3;
  localparam logic [2:0] PHASE_TAGS   = 3'd4;
  localparam logic [2:0] PHASE_SETTLE = 3'd5;
  localparam logic [2:0] PHASE_DIR    = 3'd6;
  localparam logic [2:0] PHASE_RETIRE = 3'd7;

  // ==========================================================================
  // Pending bumps
  // ==========================================================================

  logic [63:0]      pending;
  logic [63:0][1:0] pending_reason;
  logic [63:0][1:0] sweep_reason;
  logic [2:0]       phase;
  logic [5:0]       scan;
  logic             take_bump;

  assign take_bump = (phase == PHASE_BUMP) & pending[scan] & query_valid;

  for (genvar i = 0; i < 64; i++) begin : g_login
    logic link_hit;
    logic opcode_hit;

    assign link_hit   = (link_down[0] & valid_mask[i] & ~link_mask[i]) | (link_down[1] & link_mask[i]);
    assign opcode_hit = bump_request & (bump_request_index == 6'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[i] <= 1'b0;
      end else if (login_installed && login_installed_index == 6'(i)) begin
        pending[i] <= 1'b0;
      end else if (opcode_hit || link_hit) begin
        pending[i] <= 1'b1;
      end else if (phase == PHASE_BUMP && scan == 6'(i)) begin
        pending[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (opcode_hit) begin
        pending_reason[i] <= bump_request_reason;
      end else if (link_hit) begin
        pending_reason[i] <= REASON_LINK;
      end
      if (take_bump && scan == 6'(i)) begin
        sweep_reason[i] <= pending_reason[i];
      end
    end
  end

  assign bump_pending = pending;
  assign bump_valid   = take_bump;
  assign bump_index   = scan;
  assign query_index  = scan;

  // The bump marks entries and slots of the old generation at once, and the
  // walk after the drain marks again whatever parked in between.
  always_comb begin
    mark_valid = 1'b0;
    mark_gen   = query_gen;
    if (take_bump) begin
      mark_valid = 1'b1;
    end else if (phase == PHASE_REMARK && query_prev_valid) begin
      mark_valid = 1'b1;
      mark_gen   = query_prev_gen;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [3:0] wait_count;
  logic [8:0] tag_step;
  logic       tag_take;

  assign tag_take = (phase == PHASE_TAGS) & flush_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      scan       <= '0;
      wait_count <= '0;
      tag_step   <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          scan <= '0;
          if (pending != '0) begin
            phase <= PHASE_BUMP;
          end
        end
        PHASE_BUMP: begin
          scan <= scan + 6'd1;
          if (scan == 6'd63) begin
            phase      <= PHASE_DRAIN;
            wait_count <= 4'(DRAIN);
          end
        end
        PHASE_DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            phase <= PHASE_REMARK;
          end
        end
        PHASE_REMARK: begin
          scan <= scan + 6'd1;
          if (scan == 6'd63) begin
            phase    <= PHASE_TAGS;
            tag_step <= '0;
          end
        end
        PHASE_TAGS: begin
          if (tag_take) begin
            tag_step <= tag_step + 9'd1;
            if (tag_step == 9'd511) begin
              phase      <= PHASE_SETTLE;
              wait_count <= 4'(DRAIN);
            end
          end
        end
        PHASE_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            phase <= PHASE_DIR;
          end
        end
        PHASE_DIR: begin
          if (sweep_done) begin
            phase <= PHASE_RETIRE;
          end
        end
        default: begin
          if (!any_flushed) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign sweep_start = (phase == PHASE_SETTLE) & (wait_count == 4'd0);
  assign clear_prev  = (phase == PHASE_RETIRE) & ~any_flushed;
  assign sweep_busy  = phase != PHASE_IDLE;

  // ==========================================================================
  // S1 operations: tag sweep steps, then register logouts
  // ==========================================================================

  always_comb begin
    flush_op            = '0;
    flush_op.req.handle = logout_handle;
    if (phase == PHASE_TAGS) begin
      flush_op.valid       = 1'b1;
      flush_op.kind        = KIND_SWEEP;
      flush_op.req.xid     = {5'd0, tag_step[8:2]};
      flush_op.req.seq     = {14'd0, tag_step[1:0]};
      flush_op.writer      = 1'b1;
    end else if (logout_valid) begin
      flush_op.valid = 1'b1;
      flush_op.kind  = KIND_LOGOUT;
    end
  end

  assign logout_ready = flush_take & (phase != PHASE_TAGS);

  // ==========================================================================
  // Abort queue
  // ==========================================================================

  // The queue shifts towards its head, so abt_valid and abt_data come
  // straight from flops.
  logic [ABORT_DEPTH-1:0][31:0] abort_store;
  logic [2:0]                   abort_count;
  logic                         abort_pop;
  logic [31:0]                  abort_record;

  assign abort_ready  = abort_count != 3'(ABORT_DEPTH);
  assign abort_pop    = abt_valid & abt_ready;
  assign abt_data     = abort_store[0];
  assign abort_event  = abort_pop;
  assign abort_record = {abort_xid, abort_handle, sweep_reason[abort_index], 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_count <= '0;
      abt_valid   <= 1'b0;
    end else begin
      abort_count <= abort_count + 3'(abort_valid) - 3'(abort_pop);
      abt_valid   <= abort_valid | (abort_count > 3'd1) | ((abort_count == 3'd1) & ~abt_ready);
    end
  end

  for (genvar k = 0; k < ABORT_DEPTH; k++) begin : g_abort
    logic [31:0] behind;

    if (k == ABORT_DEPTH - 1) begin : g_last
      assign behind = '0;
    end else begin : g_inner
      assign behind = abort_store[k + 1];
    end

    always_ff @(posedge clk) begin
      if (abort_pop) begin
        if (abort_valid && abort_count == 3'(k + 1)) begin
          abort_store[k] <= abort_record;
        end else if (abort_count > 3'(k + 1)) begin
          abort_store[k] <= behind;
        end
      end else if (abort_valid && abort_count == 3'(k)) begin
        abort_store[k] <= abort_record;
      end
    end
  end

endmodule
