// ============================================================================
// xcc_dir.sv : exchange directory controller and its two SRAMs
// ============================================================================

module xcc_dir
  import xcc_pkg::*;
#(
  parameter int OUTSTANDING_MISSES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // initialization
  output logic                 init_busy,
  output logic [10:0]          init_index,
  output logic                 init_done,

  // frees and evicts from S4
  input  logic                 push,
  input  logic                 push_evict,
  input  logic [11:0]          push_xid,
  input  logic [11:0]          push_gen,
  input  logic [5:0]           push_index,
  output logic [2:0]           space,

  // reads for miss entries
  input  logic                 request,
  input  logic [ENTRY_W-1:0]   request_entry,
  input  logic [11:0]          request_xid,
  input  logic [11:0]          request_gen,
  input  logic [10:0]          request_handle,
  input  logic                 request_open,
  output logic                 take,
  output logic                 result,
  output logic [ENTRY_W-1:0]   result_entry,
  output logic [1:0]           result_kind,
  output logic [7:0]           result_status,
  input  logic [OUTSTANDING_MISSES-1:0] entry_flushed,

  // login counts and stale generations
  output logic                 open_valid,
  output logic                 open_up,
  output logic [5:0]           open_index,
  output logic [11:0]          stale_gen,
  input  logic                 stale,
  output logic [11:0]          live_gen,
  input  logic                 live,

  // sweep and abort records
  input  logic                 sweep_start,
  output logic                 sweep_done,
  output logic                 abort_valid,
  output logic [11:0]          abort_xid,
  output logic [10:0]          abort_handle,
  output logic [5:0]           abort_index,
  input  logic                 abort_ready
);

  localparam int DEPTH = 6;

  localparam logic [1:0] RESULT_FETCH   = 2'd0;
  localparam logic [1:0] RESULT_ALLOC   = 2'd1;
  localparam logic [1:0] RESULT_STATUS  = 2'd2;
  localparam logic [1:0] RESULT_FLUSHED = 2'd3;

  localparam logic [2:0] PHASE_INIT  = 3'd0;
  localparam logic [2:0] PHASE_IDLE  = 3'd1;
  localparam logic [2:0] PHASE_WAIT  = 3'd2;
  localparam logic [2:0] PHASE_EVAL  = 3'd3;

  localparam logic [1:0] JOB_READ  = 2'd0;
  localparam logic [1:0] JOB_EVICT = 2'd1;
  localparam logic [1:0] JOB_SWEEP = 2'd2;

  // ==========================================================================
  // Free and evict queue
  // ==========================================================================

  logic [DEPTH-1:0]       queue_evict;
  logic [DEPTH-1:0][11:0] queue_xid;
  logic [DEPTH-1:0][11:0] queue_gen;
  logic [DEPTH-1:0][5:0]  queue_index;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_pop;

  logic                   head_evict;
  logic [11:0]            head_xid;
  logic [11:0]            head_gen;
  logic [5:0]             head_index;

  assign space = 3'(DEPTH) - queue_count;

  always_comb begin
    head_evict = 1'b0;
    head_xid   = '0;
    head_gen   = '0;
    head_index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (queue_head == 3'(k)) begin
        head_evict = queue_evict[k];
        head_xid   = queue_xid[k];
        head_gen   = queue_gen[k];
        head_index = queue_index[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == 3'(DEPTH - 1)) ? '0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(DEPTH - 1)) ? '0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_evict[queue_tail] <= push_evict;
      queue_xid[queue_tail]   <= push_xid;
      queue_gen[queue_tail]   <= push_gen;
      queue_index[queue_tail] <= push_index;
    end
  end

  // ==========================================================================
  // Job choice
  // ==========================================================================

  logic [2:0]         phase;
  logic [10:0]        init_count;
  logic               sweep_active;
  logic [11:0]        sweep_address;
  logic               sweep_turn;
  logic               start_free;
  logic               start_evict;
  logic               start_read;
  logic               start_sweep;

  logic [1:0]         job;
  logic [11:0]        job_xid;
  logic [11:0]        job_gen;
  logic [10:0]        job_handle;
  logic               job_open;
  logic [ENTRY_W-1:0] job_entry;

  // Frees and evicts go first, so a read always sees the frees queued before
  // it. A running sweep takes every other job.
  always_comb begin
    start_free  = 1'b0;
    start_evict = 1'b0;
    start_read  = 1'b0;
    start_sweep = 1'b0;
    if (phase == PHASE_IDLE) begin
      if (sweep_active && sweep_turn) begin
        start_sweep = 1'b1;
      end else if (queue_count != '0) begin
        start_free  = ~head_evict;
        start_evict = head_evict;
      end else if (request) begin
        start_read = 1'b1;
      end else if (sweep_active) begin
        start_sweep = 1'b1;
      end
    end
  end

  assign queue_pop = start_free | start_evict;
  assign take      = start_read;

  // ==========================================================================
  // SRAM access
  // ==========================================================================

  logic [11:0] access_xid;
  logic        access;
  logic        write;
  logic [38:0] write_record;
  logic [38:0] read_data0;
  logic [38:0] read_data1;
  logic        eval_write;
  logic [38:0] eval_record;

  always_comb begin
    if (start_free || start_evict) begin
      access_xid = head_xid;
    end else if (start_read) begin
      access_xid = request_xid;
    end else if (start_sweep) begin
      access_xid = sweep_address;
    end else begin
      access_xid = job_xid;
    end
  end

  assign access       = init_busy | start_free | start_evict | start_read | start_sweep | eval_write;
  assign write        = init_busy | start_free | eval_write;
  assign write_record = eval_write ? eval_record : '0;

  xcc_ram2048x39 u_half0 (
    .clk     (clk),
    .en      (init_busy | (access & ~access_xid[11])),
    .wr      (write),
    .addr    (init_busy ? init_count : access_xid[10:0]),
    .wr_data (write_record),
    .rd_data (read_data0)
  );

  xcc_ram2048x39 u_half1 (
    .clk     (clk),
    .en      (init_busy | (access & access_xid[11])),
    .wr      (write),
    .addr    (init_busy ? init_count : access_xid[10:0]),
    .wr_data (write_record),
    .rd_data (read_data1)
  );

  // ==========================================================================
  // Phases
  // ==========================================================================

  logic [38:0] record;
  logic [1:0]  record_state;
  logic [11:0] record_gen;
  logic [24:0] record_slot;
  logic        sweep_yield;

  assign init_busy  = phase == PHASE_INIT;
  assign init_index = init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= PHASE_INIT;
      init_count    <= '0;
      init_done     <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_turn    <= 1'b0;
      sweep_address <= '0;
    end else begin
      case (phase)
        PHASE_INIT: begin
          init_count <= init_count + 11'd1;
          if (init_count == 11'd2047) begin
            phase     <= PHASE_IDLE;
            init_done <= 1'b1;
          end
        end
        PHASE_IDLE: begin
          if (start_evict || start_read || start_sweep) begin
            phase <= PHASE_WAIT;
          end
          if (start_free || start_evict || start_read) begin
            sweep_turn <= 1'b1;
          end
        end
        PHASE_WAIT: begin
          phase <= PHASE_EVAL;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (sweep_start) begin
        sweep_active  <= 1'b1;
        sweep_address <= '0;
      end else if (phase == PHASE_EVAL && job == JOB_SWEEP) begin
        sweep_turn <= 1'b0;
        if (!sweep_yield) begin
          sweep_address <= sweep_address + 12'd1;
          if (sweep_address == 12'd4095) begin
            sweep_active <= 1'b0;
          end
        end
      end
    end
  end

  assign sweep_done = phase == PHASE_EVAL && job == JOB_SWEEP && !sweep_yield && sweep_address == 12'd4095;

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      job_xid    <= access_xid;
      job_entry  <= request_entry;
      job_gen    <= start_evict ? head_gen : request_gen;
      job_handle <= request_handle;
      job_open   <= request_open;
      if (start_read) begin
        job <= JOB_READ;
      end else if (start_evict) begin
        job <= JOB_EVICT;
      end else begin
        job <= JOB_SWEEP;
      end
    end
  end

  // The read data is registered with its compares, and the checks of the
  // login CAM and the miss entry are made in the same cycle. A bump that
  // lands at the next edge is caught by the live check, which sees its
  // pending request, and the directory sweep runs while no bump or
  // retirement can happen.
  logic [38:0] read_record;
  logic        gen_match;
  logic        record_stale;
  logic        own_stale;
  logic        current;
  logic        flushed;

  assign read_record = job_xid[11] ? read_data1 : read_data0;
  assign stale_gen   = read_record[36:25];
  assign live_gen    = job_gen;

  always_ff @(posedge clk) begin
    if (phase == PHASE_WAIT) begin
      record       <= read_record;
      gen_match    <= read_record[36:25] == job_gen;
      record_stale <= stale;
      own_stale    <= stale & (read_record[36:31] == job_gen[11:6]);
      current      <= live;
      flushed      <= |(entry_flushed & (OUTSTANDING_MISSES'(1) << job_entry));
    end
  end

  // ==========================================================================
  // Evaluation
  // ==========================================================================

  assign record_state = record[38:37];
  assign record_gen   = record[36:25];
  assign record_slot  = record[24:0];

  always_comb begin
    eval_write    = 1'b0;
    eval_record   = '0;
    sweep_yield   = 1'b0;
    result        = 1'b0;
    result_kind   = RESULT_STATUS;
    result_status = ST_UNKNOWN;
    open_valid    = 1'b0;
    open_up       = 1'b0;
    open_index    = job_gen[11:6];
    abort_valid   = 1'b0;
    if (start_free) begin
      open_valid = 1'b1;
      open_index = head_index;
    end
    if (phase == PHASE_EVAL) begin
      case (job)
        JOB_READ: begin
          result = 1'b1;
          if (flushed) begin
            result_kind = RESULT_FLUSHED;
          end else if (!current) begin
            result_status = ST_ABORTED;
          end else if (record_state == REC_FREE && job_open) begin
            result_kind = RESULT_ALLOC;
            eval_write  = 1'b1;
            eval_record = {REC_RESIDENT, job_gen, 2'b00, job_handle, job_xid};
            open_valid  = 1'b1;
            open_up     = 1'b1;
          end else if (record_state == REC_FREE) begin
            result_status = ST_UNKNOWN;
          end else if (gen_match && job_open) begin
            result_status = ST_EXISTS;
          end else if (gen_match) begin
            result_kind = RESULT_FETCH;
          end else if (own_stale) begin
            result_status = ST_ABORTED;
          end else if (job_open) begin
            result_status = ST_EXISTS;
          end else begin
            result_status = ST_UNKNOWN;
          end
        end
        JOB_EVICT: begin
          if (record_state == REC_RESIDENT && gen_match) begin
            eval_write  = 1'b1;
            eval_record = {REC_HOST, record_gen, record_slot};
          end
        end
        // A stale record with the abort queue full gives up its turn
        // unwritten and is read again at the sweep's next turn, so misses,
        // frees and evicts go on while the abort consumer stalls.
        default: begin
          if (record_state != REC_FREE && record_stale) begin
            sweep_yield = ~abort_ready;
            eval_write  = abort_ready;
            abort_valid = abort_ready;
            open_valid  = abort_ready;
            open_index  = record_gen[11:6];
          end
        end
      endcase
    end
  end

  assign result_entry = job_entry;
  assign abort_xid    = job_xid;
  assign abort_handle = record_slot[22:12];
  assign abort_index  = record_gen[11:6];

endmodule
