// ============================================================================
// xcc_arb.sv : S1 arbitration over replays, sweeps and port heads
// ============================================================================

module xcc_arb
  import xcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // port FIFO heads
  input  logic [3:0]           head_valid,
  input  logic [3:0][63:0]     head_data,
  output logic [3:0]           head_pop,
  input  logic [3:0]           port_parked,

  // replays, installs and flush operations
  input  op_t                  stage_op,
  output logic                 stage_take,
  input  op_t                  flush_op,
  output logic                 flush_take,

  // parking slots and directory queue room
  input  logic                 slot_available,
  input  logic                 slot_low,
  input  logic [SLOT_W-1:0]    slot_free_index,
  output logic                 slot_take,
  input  logic [2:0]           dir_space,

  output op_t                  s1_op
);

  // ==========================================================================
  // Set guard and directory queue room
  // ==========================================================================

  // A tag write lands four edges after its op leaves S1, so an op to the
  // same set must not follow a writer by fewer than four cycles. Otherwise
  // its tag read returns the old word, or an unknown one on the write edge.
  // The sets and writer bits of S2 and S3 are kept here in copies of the
  // stage registers, apart from the wide fan-out of those stages.
  logic       writer1;
  logic       writer2;
  logic       writer3;
  logic [6:0] writer_set1;
  logic [6:0] writer_set2;
  logic [6:0] writer_set3;

  assign writer1     = s1_op.valid & s1_op.writer;
  assign writer_set1 = s1_op.req.xid[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer2 <= 1'b0;
      writer3 <= 1'b0;
    end else begin
      writer2 <= writer1;
      writer3 <= writer2;
    end
  end

  always_ff @(posedge clk) begin
    writer_set2 <= writer_set1;
    writer_set3 <= writer_set2;
  end

  // Lookups that write a tag (CLOSE, or an aborted OPEN that withdraws its
  // allocation) and exchange installs push to the directory queue. Pushes
  // in S2 and S3 are counted one cycle ahead, from the ops that move there
  // at the next edge.
  function automatic logic queues_dir(input logic valid, input logic [2:0] kind, input logic writer);
    queues_dir = valid & ((kind == KIND_XINSTALL) | (kind == KIND_LOOKUP && writer));
  endfunction

  logic       pushes1;
  logic       pushes2;
  logic [1:0] dir_later;
  logic       dir_room;

  assign pushes1  = queues_dir(s1_op.valid, s1_op.kind, s1_op.writer);
  assign dir_room = pushes1 ? (dir_space > 3'(dir_later) + 3'd1) : (dir_space > 3'(dir_later));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushes2   <= 1'b0;
      dir_later <= '0;
    end else begin
      pushes2   <= pushes1;
      dir_later <= 2'(pushes1) + 2'(pushes2);
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // candidates 0 to 3 are the port heads, 4 the replay stage, 5 the flush op
  req_t [3:0]      head_req;
  logic [5:0][6:0] candidate_set;
  logic [5:0]      guarded;
  logic [3:0]      head_ok;
  logic            stage_ok;
  logic            flush_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_req[p]      = unpack_req(head_data[p]);
      candidate_set[p] = head_req[p].xid[6:0];
    end
    candidate_set[4] = stage_op.req.xid[6:0];
    candidate_set[5] = flush_op.req.xid[6:0];
    for (int c = 0; c < 6; c++) begin
      guarded[c] = (writer1 & (writer_set1 == candidate_set[c])) | (writer2 & (writer_set2 == candidate_set[c])) |
                   (writer3 & (writer_set3 == candidate_set[c]));
    end
    for (int p = 0; p < 4; p++) begin
      head_ok[p] = head_valid[p] & slot_available & ~(slot_low & port_parked[p]) & ~guarded[p] &
                   ((head_req[p].opcode != OP_CLOSE) | dir_room);
    end
  end

  assign stage_ok = stage_op.valid & ~((stage_op.kind != KIND_LINSTALL) & guarded[4]) &
                    (~queues_dir(stage_op.valid, stage_op.kind, stage_op.writer) | dir_room);
  assign flush_ok = flush_op.valid & ~((flush_op.kind == KIND_SWEEP) & guarded[5]);

  // ==========================================================================
  // Round-robin over the ports
  // ==========================================================================

  logic [1:0] last;
  logic [1:0] chosen;
  logic       port_grant;

  always_comb begin
    port_grant = 1'b0;
    chosen     = last;
    for (int step = 4; step >= 1; step--) begin
      if (head_ok[2'(last + 2'(step))]) begin
        port_grant = 1'b1;
        chosen     = 2'(last + 2'(step));
      end
    end
  end

  assign stage_take = stage_ok;
  assign flush_take = flush_ok & ~stage_ok;
  assign slot_take  = port_grant & ~stage_ok & ~flush_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_pop[p] = slot_take & (chosen == 2'(p));
    end
  end

  // ==========================================================================
  // S1 register
  // ==========================================================================

  op_t next_op;

  always_comb begin
    next_op = '0;
    if (stage_ok) begin
      next_op = stage_op;
    end else if (flush_ok) begin
      next_op = flush_op;
    end else begin
      next_op.valid   = port_grant;
      next_op.kind    = KIND_LOOKUP;
      next_op.req     = head_req[chosen];
      next_op.port    = chosen;
      next_op.slot    = slot_free_index;
      next_op.writer  = head_req[chosen].opcode == OP_CLOSE;
      next_op.fstatus = ST_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_op.valid <= 1'b0;
      last        <= 2'd3;
    end else begin
      s1_op.valid <= next_op.valid;
      if (slot_take) begin
        last <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_op[$bits(op_t)-2:0] <= next_op[$bits(op_t)-2:0];
  end

endmodule
