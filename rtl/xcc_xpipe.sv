// ============================================================================
// xcc_xpipe.sv : exchange cache pipeline, stages S2 to S6
// ============================================================================

module xcc_xpipe
  import xcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // S1 operation, and the op in S3 for the miss buffer
  input  op_t                  s1_op,
  output op_t                  s3_op,

  // login CAM results and context SRAM
  output logic                 s1_link,
  input  logic                 s2_hit,
  input  logic [5:0]           s2_index,
  input  logic [11:0]          s2_gen,
  input  logic                 s2_counted,
  input  logic                 s2_install_ok,
  output logic                 s2_read,
  output logic                 s2_write,
  output logic [5:0]           s2_sram_index,
  output logic [255:0]         s2_write_data,
  input  logic [15:0]          s3_max_length,

  // fill buffer and pinned ways
  input  logic [3:0][127:0]    fill_data,
  input  logic [3:0]           s1_pinned,

  // S4 miss decision
  output op_t                  sm_op,
  output logic                 sm_login_hit,
  output logic [11:0]          sm_gen,
  output logic                 sm_hit,
  output logic                 sm_counted,
  output logic                 sm_too_long,
  input  logic                 sm_park,
  input  logic                 sm_answer,
  input  logic [7:0]           sm_status,
  input  logic                 sm_bump,

  // S4 install reports
  output logic                 install_done,
  output logic                 install_ok,
  output logic                 install_dirty,
  output logic [11:0]          install_victim,
  output logic [6:0]           install_set,
  output logic [1:0]           install_way,
  output logic                 login_done,
  output logic                 login_ok,
  output logic [5:0]           login_index,

  // S6 fill release and evicts
  output logic                 fill_release,
  output logic [1:0]           fill_release_beat,
  output logic                 install_retire,
  output logic                 evict_push,
  output logic [127:0]         evict_context,
  output logic [11:0]          evict_xid,
  output logic [ENTRY_W-1:0]   evict_entry,

  // directory queue
  output logic                 dir_push,
  output logic                 dir_push_evict,
  output logic [11:0]          dir_push_xid,
  output logic [11:0]          dir_push_gen,
  output logic [5:0]           dir_push_index,

  // login counts and bump requests
  output logic                 inuse_dec,
  output logic [5:0]           inuse_dec_index,
  output logic                 bump_request,
  output logic [5:0]           bump_request_index,
  output logic [1:0]           bump_request_reason,
  output logic [11:0]          stale_gen,
  input  logic                 stale,

  // responses
  output logic [3:0]           rsp_load,
  output logic [135:0]         rsp_in,
  output logic [3:0]           port_parked,
  output logic                 hit_event,
  output logic                 busy_event,

  // initialization
  input  logic                 init_busy,
  input  logic [10:0]          init_index
);

  localparam int SETS = 128;

  // ==========================================================================
  // S2: tag read, pseudo-LRU and pin lookup
  // ==========================================================================

  op_t              r2;
  logic [2:0]       r2_plru;
  logic [3:0]       r2_pinned;
  logic [SETS-1:0][2:0] plru;

  logic             tag_read;
  logic [63:0]      tag_data0;
  logic [63:0]      tag_data1;

  assign tag_read = s1_op.valid & (s1_op.kind == KIND_LOOKUP || s1_op.kind == KIND_XINSTALL ||
                                   s1_op.kind == KIND_SWEEP);
  assign s1_link  = fill_data[s1_op.beat0][16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2.valid <= 1'b0;
    end else begin
      r2.valid <= s1_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    r2[$bits(op_t)-2:0] <= s1_op[$bits(op_t)-2:0];
    r2_plru             <= plru[s1_op.req.xid[6:0]];
    r2_pinned           <= s1_pinned;
  end

  assign s3_op = r2;

  // ==========================================================================
  // Tag regfiles
  // ==========================================================================

  // ways 0 and 1 in the first regfile, ways 2 and 3 in the second
  logic        tag_write;
  logic        tag_write_half;
  logic [6:0]  tag_write_set;
  logic [63:0] tag_write_word;

  logic        tag_en0;
  logic        tag_en1;
  logic [6:0]  tag_addr;
  logic [63:0] tag_word;

  assign tag_en0  = init_busy ? (init_index[10:7] == 4'd0) : (tag_write & ~tag_write_half);
  assign tag_en1  = init_busy ? (init_index[10:7] == 4'd0) : (tag_write & tag_write_half);
  assign tag_addr = init_busy ? init_index[6:0] : tag_write_set;
  assign tag_word = init_busy ? 64'd0 : tag_write_word;

  xcc_rf128x64 u_tag0 (
    .clk     (clk),
    .rd_en   (tag_read),
    .rd_addr (s1_op.req.xid[6:0]),
    .rd_data (tag_data0),
    .wr_en   (tag_en0),
    .wr_addr (tag_addr),
    .wr_data (tag_word)
  );

  xcc_rf128x64 u_tag1 (
    .clk     (clk),
    .rd_en   (tag_read),
    .rd_addr (s1_op.req.xid[6:0]),
    .rd_data (tag_data1),
    .wr_en   (tag_en1),
    .wr_addr (tag_addr),
    .wr_data (tag_word)
  );

  // ==========================================================================
  // S3: way compare and victim choice
  // ==========================================================================

  logic [3:0][31:0] tag;
  logic [3:0]       way_valid;
  logic [3:0]       way_hit;
  logic             hit;
  logic [1:0]       hit_way;
  logic [3:0]       open_way;
  logic [3:0]       invalid_way;
  logic [1:0]       lru_way;
  logic [1:0]       victim_way;
  logic             victim_found;
  logic [1:0]       way;

  assign tag = {tag_data1, tag_data0};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag[w][TAG_VALID];
      way_hit[w]   = way_valid[w] & (tag[w][16:12] == r2.req.xid[11:7]) & (tag[w][11:0] == s2_gen);
    end
  end

  assign hit     = s2_hit & (|way_hit);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  assign open_way    = ~r2_pinned;
  assign invalid_way = open_way & ~way_valid;
  assign lru_way     = r2_plru[0] ? {1'b1, r2_plru[2]} : {1'b0, r2_plru[1]};

  // an invalid way first, then the pseudo-LRU way, then any way not pinned
  always_comb begin
    victim_found = |open_way;
    victim_way   = lru_way;
    if (|invalid_way) begin
      victim_way = invalid_way[0] ? 2'd0 : invalid_way[1] ? 2'd1 : invalid_way[2] ? 2'd2 : 2'd3;
    end else if (!open_way[lru_way]) begin
      victim_way = open_way[0] ? 2'd0 : open_way[1] ? 2'd1 : open_way[2] ? 2'd2 : 2'd3;
    end
  end

  always_comb begin
    case (r2.kind)
      KIND_XINSTALL: way = victim_way;
      KIND_SWEEP:    way = r2.req.seq[1:0];
      default:       way = hit_way;
    endcase
  end

  op_t         r3;
  logic        r3_login_hit;
  logic [5:0]  r3_index;
  logic [11:0] r3_gen;
  logic        r3_counted;
  logic        r3_hit;
  logic [1:0]  r3_way;
  logic [31:0] r3_tag;
  logic [63:0] r3_word;
  logic        r3_found;
  logic        r3_login_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3.valid <= 1'b0;
    end else begin
      r3.valid <= r2.valid;
    end
  end

  always_ff @(posedge clk) begin
    r3[$bits(op_t)-2:0] <= r2[$bits(op_t)-2:0];
    r3_login_hit        <= s2_hit;
    r3_index            <= s2_index;
    r3_gen              <= (r2.kind == KIND_XINSTALL) ? r2.gen : s2_gen;
    r3_counted          <= s2_counted;
    r3_hit              <= hit;
    r3_way              <= way;
    r3_tag              <= tag[way];
    r3_word             <= way[1] ? tag_data1 : tag_data0;
    r3_found            <= victim_found;
    r3_login_ok         <= s2_install_ok;
  end

  // ==========================================================================
  // S3: login context SRAM
  // ==========================================================================

  assign s2_read       = r2.valid & (r2.kind == KIND_LOOKUP) & s2_hit;
  assign s2_write      = r2.valid & (r2.kind == KIND_LINSTALL) & s2_install_ok;
  assign s2_sram_index = s2_index;
  assign s2_write_data = {fill_data[r2.beat1], fill_data[r2.beat0]};

  // ==========================================================================
  // S4: miss decision and hit outcome
  // ==========================================================================

  logic [6:0] r3_set;
  logic       lookup;
  logic       served;
  logic       exists;
  logic       answer;
  logic       modify;
  logic       closing;
  logic       withdrawn;
  logic       install;
  logic       installed;
  logic       victim_dirty;
  logic       sweep_clear;
  logic [7:0] status;

  assign r3_set  = r3.req.xid[6:0];
  assign lookup  = r3.valid & (r3.kind == KIND_LOOKUP);
  assign install = r3.valid & (r3.kind == KIND_XINSTALL);

  assign sm_op        = r3;
  assign sm_login_hit = r3_login_hit;
  assign sm_gen       = r3_gen;
  assign sm_hit       = r3_hit;
  assign sm_counted   = r3_counted;
  assign sm_too_long  = r3.req.length > s3_max_length;

  assign served    = lookup & ~sm_park & ~sm_answer & r3_hit;
  assign exists    = served & (r3.req.opcode == OP_OPEN) & ~r3.alloc;
  assign answer    = lookup & ~sm_park & (sm_answer | exists);
  assign closing   = served & (r3.req.opcode == OP_CLOSE);
  assign withdrawn = answer & r3.alloc & (sm_status == ST_ABORTED);
  assign modify    = served & (r3.req.opcode == OP_FRAME || r3.req.opcode == OP_FIRST ||
                               r3.req.opcode == OP_CLOSE || (r3.req.opcode == OP_OPEN && r3.alloc));

  always_comb begin
    if (sm_answer) begin
      status = sm_status;
    end else if (exists) begin
      status = ST_EXISTS;
    end else if (r3.req.opcode == OP_OPEN) begin
      status = ST_OPENED;
    end else if (r3.req.opcode == OP_CLOSE) begin
      status = ST_CLOSED;
    end else if (r3.replay) begin
      status = ST_FILLED;
    end else begin
      status = ST_DONE;
    end
  end

  // ==========================================================================
  // S4: pseudo-LRU and dirty bits
  // ==========================================================================

  logic [SETS-1:0][3:0] dirty;
  logic [3:0]           set_dirty;
  logic [3:0]           r3_dirty;

  // The dirty bits of the set are read in S3 and registered with the way,
  // corrected for the write of the op in S4 at the same edge, so the victim
  // check needs no 512:1 multiplexer.
  always_comb begin
    set_dirty = dirty[r2.req.xid[6:0]];
    if ((modify || installed) && r3_set == r2.req.xid[6:0]) begin
      set_dirty[r3_way] = modify | r3.alloc;
    end
  end

  always_ff @(posedge clk) begin
    r3_dirty <= set_dirty;
  end

  assign installed    = install & r3_found;
  // A victim of a stale generation is dropped without a write-back; the
  // directory sweep frees its record.
  assign victim_dirty = installed & r3_tag[TAG_VALID] & r3_dirty[r3_way] & ~stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else if (served || installed) begin
      if (!r3_way[1]) begin
        plru[r3_set][0] <= 1'b1;
        plru[r3_set][1] <= ~r3_way[0];
      end else begin
        plru[r3_set][0] <= 1'b0;
        plru[r3_set][2] <= ~r3_way[0];
      end
    end
  end

  // Dirty bits need no reset: a way is only evicted while its tag is valid,
  // and every install writes the bit.
  always_ff @(posedge clk) begin
    if (modify) begin
      dirty[r3_set][r3_way] <= 1'b1;
    end else if (installed) begin
      dirty[r3_set][r3_way] <= r3.alloc;
    end
  end

  // ==========================================================================
  // S4: tag writes
  // ==========================================================================

  logic [31:0] new_tag;
  logic        tag_change;

  assign stale_gen   = r3_tag[11:0];
  assign sweep_clear = r3.valid & (r3.kind == KIND_SWEEP) & r3_tag[TAG_VALID] & stale;
  assign tag_change  = installed | closing | (withdrawn & r3_hit) | sweep_clear;
  assign new_tag     = installed ? make_tag(1'b1, r3.req.xid[11:7], r3_gen) : (r3_tag & ~(32'd1 << TAG_VALID));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= tag_change;
    end
  end

  always_ff @(posedge clk) begin
    tag_write_half <= r3_way[1];
    tag_write_set  <= r3_set;
    tag_write_word <= r3_way[0] ? {new_tag, r3_word[31:0]} : {r3_word[63:32], new_tag};
  end

  // ==========================================================================
  // S4: reports to the miss buffer, directory and login CAM
  // ==========================================================================

  assign install_done   = install;
  assign install_ok     = installed;
  assign install_dirty  = victim_dirty;
  assign install_victim = {r3_tag[16:12], r3_set};
  assign install_set    = r3_set;
  assign install_way    = r3_way;

  assign login_done  = r3.valid & (r3.kind == KIND_LINSTALL);
  assign login_ok    = r3_login_ok;
  assign login_index = r3_index;

  assign dir_push       = closing | withdrawn | victim_dirty;
  assign dir_push_evict = install;
  assign dir_push_xid   = install ? install_victim : r3.req.xid;
  assign dir_push_gen   = r3_tag[11:0];

  assign dir_push_index = r3_index;

  assign bump_request        = (r3.valid & (r3.kind == KIND_LOGOUT) & r3_login_hit) | sm_bump;
  assign bump_request_index  = r3_index;
  assign bump_request_reason = sm_bump ? REASON_OPCODE : REASON_REGISTER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_parked <= '0;
    end else if (lookup && !r3.replay) begin
      port_parked[r3.port] <= sm_park;
    end
  end

  // ==========================================================================
  // S4: data read of one bank
  // ==========================================================================

  // Each way is one bank of two regfiles, read at the registered set and way
  // so that only two of the eight data macros run per lookup.
  logic              data_read;
  logic [3:0][127:0] bank_data;
  logic              r6_write;
  logic [6:0]        r6_set;
  logic [1:0]        r6_way;
  logic [127:0]      r6_context;

  assign data_read = (lookup & r3_hit) | installed;

  for (genvar w = 0; w < 4; w++) begin : g_bank
    logic read_bank;
    logic write_bank;

    assign read_bank  = data_read & (r3_way == 2'(w));
    assign write_bank = r6_write & (r6_way == 2'(w));

    for (genvar h = 0; h < 2; h++) begin : g_half
      xcc_rf128x64 u_data (
        .clk     (clk),
        .rd_en   (read_bank),
        .rd_addr (r3_set),
        .rd_data (bank_data[w][h*64 +: 64]),
        .wr_en   (write_bank),
        .wr_addr (r6_set),
        .wr_data (r6_context[h*64 +: 64])
      );
    end
  end

  // ==========================================================================
  // S4 register
  // ==========================================================================

  op_t         r4;
  logic        r4_write;
  logic        r4_respond;
  logic        r4_answer;
  logic        r4_modify;
  logic [7:0]  r4_status;
  logic [1:0]  r4_way;
  logic [5:0]  r4_index;
  logic        r4_counted;
  logic        r4_dirty;
  logic [11:0] r4_victim;
  logic        r4_from_r6;
  logic        r4_from_r7;

  logic        r5_write;
  logic [6:0]  r5_set;
  logic [1:0]  r5_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4.valid   <= 1'b0;
      r4_write   <= 1'b0;
      r4_respond <= 1'b0;
    end else begin
      r4.valid   <= r3.valid;
      r4_write   <= served | installed;
      r4_respond <= lookup & ~sm_park;
    end
  end

  // Forwarding matches are found one stage early: the op now in S5 will sit
  // in r6 and the op in r6 will sit in r7 when this one leaves S5.
  always_ff @(posedge clk) begin
    r4[$bits(op_t)-2:0] <= r3[$bits(op_t)-2:0];
    r4_answer           <= answer;
    r4_modify           <= modify;
    r4_status           <= status;
    r4_way              <= r3_way;
    r4_index            <= r3_index;
    r4_counted          <= r3_counted;
    r4_dirty            <= victim_dirty;
    r4_victim           <= install_victim;
    r4_from_r6          <= r5_write & (r5_set == r3_set) & (r5_way == r3_way);
    r4_from_r7          <= r6_write & (r6_set == r3_set) & (r6_way == r3_way);
  end

  // ==========================================================================
  // S5: data out and forwarding
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  op_t          r5;
  // verilator lint_on UNUSEDSIGNAL
  logic         r5_respond;
  logic         r5_answer;
  logic         r5_modify;
  logic [7:0]   r5_status;
  logic [5:0]   r5_index;
  logic         r5_counted;
  logic         r5_dirty;
  logic [11:0]  r5_victim;
  logic         r5_bypass;
  logic [127:0] r5_context;
  logic [127:0] r7_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5.valid   <= 1'b0;
      r5_write   <= 1'b0;
      r5_respond <= 1'b0;
    end else begin
      r5.valid   <= r4.valid;
      r5_write   <= r4_write;
      r5_respond <= r4_respond;
    end
  end

  always_ff @(posedge clk) begin
    r5[$bits(op_t)-2:0] <= r4[$bits(op_t)-2:0];
    r5_set              <= r4.req.xid[6:0];
    r5_way              <= r4_way;
    r5_answer           <= r4_answer;
    r5_modify           <= r4_modify;
    r5_status           <= r4_status;
    r5_index            <= r4_index;
    r5_counted          <= r4_counted;
    r5_dirty            <= r4_dirty;
    r5_victim           <= r4_victim;
    r5_bypass           <= r5_write & (r5_set == r4.req.xid[6:0]) & (r5_way == r4_way);
    if (r4_from_r6) begin
      r5_context <= r6_context;
    end else if (r4_from_r7) begin
      r5_context <= r7_context;
    end else begin
      r5_context <= bank_data[r4_way];
    end
  end

  // ==========================================================================
  // S6: update, bypass and response
  // ==========================================================================

  logic [127:0] current;
  logic [127:0] base;
  logic [127:0] updated;
  logic [31:0]  length;
  logic         restart;

  assign current = r5_bypass ? r6_context : r5_context;
  assign length  = {16'd0, r5.req.length};
  assign restart = (r5.req.opcode == OP_FIRST) | (r5.req.opcode == OP_OPEN);

  always_comb begin
    if (r5.kind == KIND_XINSTALL && r5.alloc) begin
      base = {r5.req.xid, r5.req.handle, 105'd0};
    end else if (r5.kind == KIND_XINSTALL) begin
      base = fill_data[r5.beat0];
    end else begin
      base = current;
    end
  end

  assign updated[127:96] = base[127:96];
  assign updated[95:64]  = base[95:64] + length;
  assign updated[63:32]  = restart ? length : base[63:32] + length;
  assign updated[31:16]  = r5.req.seq + 16'd1;
  assign updated[15:0]   = base[15:0] + 16'd1;

  assign fill_release      = r5.valid & (r5.kind == KIND_XINSTALL) & ~r5.alloc & r5_write;
  assign fill_release_beat = r5.beat0;
  assign install_retire    = r5.valid & (r5.kind == KIND_XINSTALL);
  assign evict_push        = r5.valid & (r5.kind == KIND_XINSTALL) & r5_dirty;
  assign evict_context     = current;
  assign evict_xid         = r5_victim;
  assign evict_entry       = r5.entry;

  logic        r6_respond;
  logic        r6_answer;
  logic [7:0]  r6_status;
  logic [1:0]  r6_port;
  logic [5:0]  r6_index;
  logic        r6_counted;
  logic [11:0] r6_xid;
  logic [10:0] r6_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_write   <= 1'b0;
      r6_respond <= 1'b0;
    end else begin
      r6_write   <= r5.valid & r5_write;
      r6_respond <= r5.valid & r5_respond;
    end
  end

  always_ff @(posedge clk) begin
    r6_set     <= r5_set;
    r6_way     <= r5_way;
    r6_context <= r5_modify ? updated : base;
    r6_answer  <= r5_answer;
    r6_status  <= r5_status;
    r6_port    <= r5.port;
    r6_index   <= r5_index;
    r6_counted <= r5_counted;
    r6_xid     <= r5.req.xid;
    r6_handle  <= r5.req.handle;
  end

  // write queue of one: r7 holds the context written at the last edge
  always_ff @(posedge clk) begin
    r7_context <= r6_context;
  end

  // ==========================================================================
  // Port responses
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rsp_load[p] = r6_respond & (r6_port == 2'(p));
    end
  end

  assign rsp_in[135:8] = r6_answer ? {r6_xid, r6_handle, 105'd0} : r6_context;
  assign rsp_in[7:0]   = r6_status;

  assign inuse_dec       = r6_respond & r6_counted;
  assign inuse_dec_index = r6_index;
  assign hit_event       = r6_respond & (r6_status == ST_DONE);
  assign busy_event      = r6_respond & (r6_status == ST_BUSY);

endmodule
