// ============================================================================
// xcc_port.sv : lookup port request FIFO and response register
// ============================================================================

module xcc_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_in_n,
  input  logic           scan_en,
  input  logic           init_done,

  input  logic           req_valid,
  output logic           req_ready,
  input  logic [63:0]    req_data,

  output logic           head_valid,
  output logic [63:0]    head_data,
  input  logic           head_pop,

  input  logic           rsp_load,
  input  logic [135:0]   rsp_in,
  output logic           rsp_valid,
  output logic [135:0]   rsp_data
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // req_valid and req_data reach flops with no gate in front of them. The
  // accept is resolved one cycle later from the sampled valid and ready.
  logic                     sampled_valid;
  logic                     sampled_ready;
  logic                     taken;

  logic [DEPTH-1:0]         fill_slot;
  logic [DEPTH-1:0]         write_slot;
  logic [DEPTH-1:0]         read_slot;
  logic [2:0]               count;
  logic [2:0]               count_next;
  logic                     stored;
  logic                     ready_next;

  logic [DEPTH-1:0][63:0]   slot_data;

  always_ff @(posedge clk) begin
    sampled_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_ready <= 1'b0;
    end else begin
      sampled_ready <= req_ready;
    end
  end

  assign taken = sampled_valid & sampled_ready;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The slot after the last accepted request is written on every edge with
  // req_ready high. A write without req_valid lands in a free slot and is
  // overwritten at the next edge, because fill_slot does not advance.
  assign write_slot = taken ? {fill_slot[DEPTH-2:0], fill_slot[DEPTH-1]} : fill_slot;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] entry;

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (req_ready & write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= req_data;
    end

    assign slot_data[slot] = entry;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // The head is slot_data at read_slot. With nothing stored, read_slot equals
  // fill_slot, so a request taken at the last edge is already at the head.
  assign head_valid = stored | taken;

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | ({64{read_slot[slot]}} & slot_data[slot]);
    end
  end

  // ==========================================================================
  // Pointers, count and ready
  // ==========================================================================

  // req_ready also takes the reset input ahead of its register, so that it
  // is low at the first edge in reset and no request is taken there.
  //
  // count holds the requests stored before the last edge. req_ready for the
  // next edge assumes that the current edge takes a request whenever
  // req_ready is high, because req_valid may not feed any logic. The pop
  // comes late from arbitration, so both outcomes are formed beforehand.
  logic [2:0] count_kept;
  logic [2:0] count_popped;
  logic       ready_kept;
  logic       ready_popped;

  assign count_kept   = count + {2'b00, taken};
  assign count_popped = count_kept - 3'd1;
  assign ready_kept   = init_done & ((count_kept + {2'b00, req_ready}) < 3'(DEPTH));
  assign ready_popped = init_done & ((count_popped + {2'b00, req_ready}) < 3'(DEPTH));
  assign count_next   = head_pop ? count_popped : count_kept;
  assign ready_next   = head_pop ? ready_popped : ready_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count     <= '0;
      stored    <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      fill_slot <= write_slot;
      if (head_pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count     <= count_next;
      stored    <= head_pop ? (count_popped != '0) : (count_kept != '0);
      req_ready <= ready_next & rst_in_n;
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic rsp_clk;

  xcc_icg u_rsp_icg (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= rsp_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_load;
    end
  end

endmodule
