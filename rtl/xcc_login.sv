// ============================================================================
// xcc_login.sv : login CAM, counts, generations and context SRAM
// ============================================================================

module xcc_login
  import xcc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // S2 compare and login install
  // verilator lint_off UNUSEDSIGNAL
  input  op_t            s1_op,
  // verilator lint_on UNUSEDSIGNAL
  input  logic           s1_link,
  output logic           s2_hit,
  output logic [5:0]     s2_index,
  output logic [11:0]    s2_gen,
  output logic           s2_counted,
  output logic           s2_install_ok,
  output logic           installed,
  output logic [5:0]     installed_index,

  // S3 context SRAM
  input  logic           s2_read,
  input  logic           s2_write,
  input  logic [5:0]     s2_sram_index,
  input  logic [255:0]   s2_write_data,
  output logic [15:0]    s3_max_length,

  // counts
  input  logic           inuse_dec,
  input  logic [5:0]     inuse_dec_index,
  input  logic           dir_open_valid,
  input  logic           dir_open_up,
  input  logic [5:0]     dir_open_index,
  input  logic           held_clear,
  input  logic [5:0]     held_clear_index,

  // generation bumps and the end of a sweep
  input  logic           bump_valid,
  input  logic [5:0]     bump_index,
  input  logic           clear_prev,
  input  logic [5:0]     query_index,
  output logic           query_valid,
  output logic [11:0]    query_gen,
  output logic           query_prev_valid,
  output logic [11:0]    query_prev_gen,
  output logic [63:0]    valid_mask,
  output logic [63:0]    link_mask,

  // stale generation checks
  input  logic [11:0]    stale_gen_a,
  output logic           stale_a,
  input  logic [11:0]    stale_gen_b,
  output logic           stale_b,
  input  logic [11:0]    live_gen,
  input  logic [63:0]    bump_pending,
  output logic           live,

  // status
  output logic           any_room,
  output logic [6:0]     resident
);

  localparam int LOGINS = 64;

  // ==========================================================================
  // CAM storage
  // ==========================================================================

  logic [LOGINS-1:0]         valid;
  logic [LOGINS-1:0]         link;
  logic [LOGINS-1:0][10:0]   handle;
  logic [LOGINS-1:0][5:0]    epoch;
  logic [LOGINS-1:0]         prev_valid;
  logic [LOGINS-1:0][5:0]    prev_epoch;
  logic [LOGINS-1:0][12:0]   open_count;
  logic [LOGINS-1:0][5:0]    inuse_count;
  logic [LOGINS-1:0]         held;

  // ==========================================================================
  // S2 compare
  // ==========================================================================

  logic [LOGINS-1:0] match;
  logic              lookup;

  assign lookup = s1_op.valid & (s1_op.kind == KIND_LOOKUP || s1_op.kind == KIND_LOGOUT);

  always_comb begin
    for (int i = 0; i < LOGINS; i++) begin
      match[i] = valid[i] & (handle[i] == s1_op.req.handle);
    end
  end

  // Handles are unique in the CAM, so the hit vector is one-hot and an
  // AND-OR tree replaces the 64:1 multiplexer.
  logic [5:0] hit_index;
  logic [5:0] hit_epoch;

  always_comb begin
    hit_index = '0;
    hit_epoch = '0;
    for (int i = 0; i < LOGINS; i++) begin
      hit_index = hit_index | ({6{match[i]}} & 6'(i));
      hit_epoch = hit_epoch | ({6{match[i]}} & epoch[i]);
    end
  end

  // ==========================================================================
  // Login install victim
  // ==========================================================================

  logic [LOGINS-1:0] open_zero;
  logic [LOGINS-1:0] inuse_zero;
  logic [LOGINS-1:0] room;
  logic [LOGINS-1:0] install_select;
  logic              any_invalid;
  logic              install;
  logic              install_found;
  logic [5:0]        install_index;
  logic [5:0]        install_epoch;

  // The lowest set bit of a vector as a one-hot, by a prefix OR of log depth.
  function automatic logic [LOGINS-1:0] lowest_one(input logic [LOGINS-1:0] vector);
    logic [LOGINS-1:0] below;
    below = {vector[LOGINS-2:0], 1'b0};
    for (int span = 1; span < LOGINS; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_one = vector & ~below;
  endfunction

  // Zero flags of the counts are kept in flops, so the search starts from
  // registers.
  assign room          = ~valid | (open_zero & inuse_zero & ~prev_valid & ~held);
  assign any_invalid   = ~(&valid);
  assign install_found = |room;

  // invalid entries first, then the lowest evictable one
  assign install_select = any_invalid ? lowest_one(~valid) : lowest_one(room);

  always_comb begin
    install_index = '0;
    install_epoch = '0;
    for (int i = 0; i < LOGINS; i++) begin
      install_index = install_index | ({6{install_select[i]}} & 6'(i));
      install_epoch = install_epoch | ({6{install_select[i]}} & epoch[i]);
    end
  end

  assign install         = s1_op.valid & (s1_op.kind == KIND_LINSTALL) & install_found;
  assign installed       = install;
  assign installed_index = install_index;

  // ==========================================================================
  // S2 results
  // ==========================================================================

  logic count_up;
  logic first_count;

  assign first_count = s1_op.valid & (s1_op.kind == KIND_LOOKUP) & ~s1_op.counted;
  assign count_up    = first_count & (|match);

  always_ff @(posedge clk) begin
    s2_hit        <= lookup & (|match);
    s2_counted    <= s1_op.counted | count_up;
    s2_install_ok <= install;
    if (s1_op.kind == KIND_LINSTALL) begin
      s2_index <= install_index;
      s2_gen   <= {install_index, install_epoch + 6'd1};
    end else begin
      s2_index <= hit_index;
      s2_gen   <= {hit_index, hit_epoch};
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // index decoders shared by all entries
  logic [LOGINS-1:0] bump_select;
  logic [LOGINS-1:0] inuse_select;
  logic [LOGINS-1:0] open_select;
  logic [LOGINS-1:0] held_select;

  always_comb begin
    for (int i = 0; i < LOGINS; i++) begin
      bump_select[i]  = bump_valid & (bump_index == 6'(i));
      inuse_select[i] = inuse_dec & (inuse_dec_index == 6'(i));
      open_select[i]  = dir_open_valid & (dir_open_index == 6'(i));
      held_select[i]  = held_clear & (held_clear_index == 6'(i));
    end
  end

  for (genvar i = 0; i < LOGINS; i++) begin : g_entry
    logic entry_clk;
    logic write_entry;
    logic bump_entry;
    logic inc_inuse;
    logic dec_inuse;
    logic change_open;

    assign write_entry = install & install_select[i];
    assign bump_entry  = bump_select[i];
    assign inc_inuse   = first_count & match[i];
    assign dec_inuse   = inuse_select[i];
    assign change_open = open_select[i];

    // handle and link load only at an install
    xcc_icg u_icg (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] stored_handle;
    logic        stored_link;

    always_ff @(posedge entry_clk) begin
      stored_handle <= s1_op.req.handle;
      stored_link   <= s1_link;
    end

    assign handle[i] = stored_handle;
    assign link[i]   = stored_link;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i]      <= 1'b0;
        epoch[i]      <= '0;
        prev_valid[i] <= 1'b0;
        held[i]       <= 1'b0;
      end else begin
        if (write_entry) begin
          valid[i] <= 1'b1;
        end
        if (write_entry || bump_entry) begin
          epoch[i] <= epoch[i] + 6'd1;
        end
        if (bump_entry) begin
          prev_valid[i] <= 1'b1;
        end else if (clear_prev) begin
          prev_valid[i] <= 1'b0;
        end
        if (write_entry) begin
          held[i] <= 1'b1;
        end else if (held_select[i]) begin
          held[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bump_entry) begin
        prev_epoch[i] <= epoch[i];
      end
    end

    // Counts are qualified by valid and start at zero on each install. Both
    // neighbours of each count are formed from the flops, so the late
    // increment and decrement only select.
    logic [5:0]  inuse_plus;
    logic [5:0]  inuse_minus;
    logic [12:0] open_plus;
    logic [12:0] open_minus;

    assign inuse_plus  = inuse_count[i] + 6'd1;
    assign inuse_minus = inuse_count[i] - 6'd1;
    assign open_plus   = open_count[i] + 13'd1;
    assign open_minus  = open_count[i] - 13'd1;

    always_ff @(posedge clk) begin
      if (write_entry) begin
        inuse_count[i] <= '0;
        open_count[i]  <= '0;
      end else begin
        if (inc_inuse && !dec_inuse) begin
          inuse_count[i] <= inuse_plus;
        end else if (dec_inuse && !inc_inuse) begin
          inuse_count[i] <= inuse_minus;
        end
        if (change_open) begin
          open_count[i] <= dir_open_up ? open_plus : open_minus;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_entry) begin
        inuse_zero[i] <= 1'b1;
        open_zero[i]  <= 1'b1;
      end else begin
        if (inc_inuse && !dec_inuse) begin
          inuse_zero[i] <= 1'b0;
        end else if (dec_inuse && !inc_inuse) begin
          inuse_zero[i] <= inuse_count[i] == 6'd1;
        end
        if (change_open) begin
          open_zero[i] <= dir_open_up ? 1'b0 : (open_count[i] == 13'd1);
        end
      end
    end
  end

  // ==========================================================================
  // Context SRAM
  // ==========================================================================

  // Only the maximum frame length is read; the rest is held for the host
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] sram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  xcc_ram64x256 u_sram (
    .clk     (clk),
    .en      (s2_read | s2_write),
    .wr      (s2_write),
    .addr    (s2_sram_index),
    .wr_data (s2_write_data),
    .rd_data (sram_read_data)
  );

  assign s3_max_length = sram_read_data[15:0];

  // ==========================================================================
  // Queries
  // ==========================================================================

  assign query_valid      = valid[query_index];
  assign query_gen        = {query_index, epoch[query_index]};
  assign query_prev_valid = prev_valid[query_index];
  assign query_prev_gen   = {query_index, prev_epoch[query_index]};
  assign valid_mask       = valid;
  assign link_mask        = link & valid;

  // A generation is stale while a sweep is pending for it. Its upper six
  // bits name the CAM entry that owns it.
  assign stale_a = prev_valid[stale_gen_a[11:6]] & (prev_epoch[stale_gen_a[11:6]] == stale_gen_a[5:0]);
  assign stale_b = prev_valid[stale_gen_b[11:6]] & (prev_epoch[stale_gen_b[11:6]] == stale_gen_b[5:0]);

  // A generation is live while it is the current one of a resident login
  // and no bump of that login is pending.
  assign live = valid[live_gen[11:6]] & (epoch[live_gen[11:6]] == live_gen[5:0]) & ~bump_pending[live_gen[11:6]];

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_room <= 1'b0;
      resident <= '0;
    end else begin
      any_room <= |room;
      if (install && any_invalid) begin
        resident <= resident + 7'd1;
      end
    end
  end

endmodule
