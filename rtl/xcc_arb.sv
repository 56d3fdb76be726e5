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

  // later stages, for the set guard
  input  op_t                  s2_view,
  input  op_t                  s3_view,

  output op_t                  s1_op
);

  // ==========================================================================
  // Set guard and directory queue room
  // ==========================================================================

  // A tag write lands four edges after its op leaves S1, so an op to the
  // same set must not follow a writer by fewer than four cycles. Otherwise
  // its tag read returns the old word, or an unknown one on the write edge.
  function automatic logic blocked(input logic [6:0] set, input op_t a, input op_t b, input op_t c);
    blocked = (a.valid & a.writer & (a.req.xid[6:0] == set)) |
              (b.valid & b.writer & (b.req.xid[6:0] == set)) |
              (c.valid & c.writer & (c.req.xid[6:0] == set));
  endfunction

  function automatic logic queues_dir(input op_t op);
    queues_dir = op.valid & ((op.kind == KIND_XINSTALL) | (op.kind == KIND_LOOKUP && op.req.opcode == OP_CLOSE));
  endfunction

  logic [1:0] dir_flight;
  logic       dir_room;

  assign dir_flight = 2'(queues_dir(s1_op)) + 2'(queues_dir(s2_view)) + 2'(queues_dir(s3_view));
  assign dir_room   = dir_space > {1'b0, dir_flight};

  // ==========================================================================
  // Candidates
  // ==========================================================================

  req_t [3:0] head_req;
  logic [3:0] head_ok;
  logic       stage_ok;
  logic       flush_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_req[p] = unpack_req(head_data[p]);
      head_ok[p]  = head_valid[p] & slot_available & ~(slot_low & port_parked[p]) &
                    ~blocked(head_req[p].xid[6:0], s1_op, s2_view, s3_view) &
                    ((head_req[p].opcode != OP_CLOSE) | dir_room);
    end
  end

  assign stage_ok = stage_op.valid &
                    ~((stage_op.kind != KIND_LINSTALL) & blocked(stage_op.req.xid[6:0], s1_op, s2_view, s3_view)) &
                    (~queues_dir(stage_op) | dir_room);

  assign flush_ok = flush_op.valid &
                    ~((flush_op.kind == KIND_SWEEP) & blocked(flush_op.req.xid[6:0], s1_op, s2_view, s3_view));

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
