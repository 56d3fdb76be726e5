// ============================================================================
// xcc_miss.sv : miss entries, parking slots, fills and evicts
// ============================================================================

module xcc_miss
  import xcc_pkg::*;
#(
  parameter int OUTSTANDING_MISSES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // S1: parking slots, replay stage and pinned ways
  output logic                 slot_available,
  output logic                 slot_low,
  output logic [SLOT_W-1:0]    slot_free_index,
  input  logic                 slot_take,
  output op_t                  stage_op,
  input  logic                 stage_take,
  input  logic [6:0]           s1_set,
  output logic [3:0]           s1_pinned,

  // S4 decision
  input  op_t                  sm_op,
  input  logic                 sm_login_hit,
  input  logic [11:0]          sm_gen,
  input  logic                 sm_hit,
  input  logic                 sm_counted,
  input  logic                 sm_too_long,
  input  logic                 login_room,
  output logic                 sm_park,
  output logic                 sm_answer,
  output logic [7:0]           sm_status,
  output logic                 sm_bump,

  // S4 install reports
  input  logic                 install_done,
  input  logic                 install_ok,
  input  logic                 install_dirty,
  input  logic [11:0]          install_victim,
  input  logic [6:0]           install_set,
  input  logic [1:0]           install_way,
  input  logic                 login_done,
  input  logic                 login_ok,
  input  logic [5:0]           login_index,
  output logic                 held_clear,
  output logic [5:0]           held_clear_index,

  // S6 fill release and evicts
  input  logic                 fill_release,
  input  logic [1:0]           fill_release_beat,
  input  logic                 install_retire,
  input  logic                 evict_push,
  input  logic [127:0]         evict_context,
  input  logic [11:0]          evict_xid,
  input  logic [ENTRY_W-1:0]   evict_entry,
  output logic [3:0][127:0]    fill_data,

  // directory reads
  output logic                 dir_request,
  output logic [ENTRY_W-1:0]   dir_request_entry,
  output logic [11:0]          dir_request_xid,
  output logic [11:0]          dir_request_gen,
  output logic [10:0]          dir_request_handle,
  output logic                 dir_request_open,
  input  logic                 dir_take,
  input  logic                 dir_result,
  input  logic [ENTRY_W-1:0]   dir_result_entry,
  input  logic [1:0]           dir_result_kind,
  input  logic [7:0]           dir_result_status,
  output logic [OUTSTANDING_MISSES-1:0] entry_flushed,

  // generation marks
  input  logic                 mark_valid,
  input  logic [11:0]          mark_gen,
  output logic                 any_flushed,

  // DMA engine
  output logic                 mreq_valid,
  input  logic                 mreq_ready,
  output logic [63:0]          mreq_data,
  output logic                 evict_valid,
  input  logic                 evict_ready,
  output logic [127:0]         evict_data,
  input  logic                 fill_valid,
  input  logic [127:0]         fill_beat,
  input  logic [4:0]           fill_tag,
  output logic                 fill_return,

  // status
  output logic [4:0]           in_use,
  output logic                 miss_event
);

  localparam int N      = OUTSTANDING_MISSES;
  localparam int QUEUES = N + 1;
  localparam int WAITING = N;
  localparam int SLOTS  = 2 * N;
  localparam int SLOT_LOW = 4;
  localparam int EVICT_DEPTH = 2;
  localparam int ENTRY_BITS  = $clog2(N);
  localparam int SLOT_BITS   = $clog2(SLOTS);

  localparam logic [1:0] RESULT_FETCH   = 2'd0;
  localparam logic [1:0] RESULT_ALLOC   = 2'd1;
  localparam logic [1:0] RESULT_STATUS  = 2'd2;
  localparam logic [1:0] RESULT_FLUSHED = 2'd3;

  localparam logic [1:0] ENTRY_XCH   = 2'd0;
  localparam logic [1:0] ENTRY_LOGIN = 2'd1;
  localparam logic [1:0] ENTRY_BUMP  = 2'd2;

  localparam logic [2:0] STATE_DIR     = 3'd0;
  localparam logic [2:0] STATE_FETCH   = 3'd1;
  localparam logic [2:0] STATE_INSTALL = 3'd2;
  localparam logic [2:0] STATE_EVICT   = 3'd3;
  localparam logic [2:0] STATE_REPLAY  = 3'd4;
  localparam logic [2:0] STATE_BUMP    = 3'd5;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // entries
  logic [N-1:0]            valid;
  logic [N-1:0][1:0]       kind;
  logic [N-1:0][2:0]       state;
  logic [N-1:0][11:0]      key;
  logic [N-1:0][11:0]      gen;
  logic [N-1:0][10:0]      handle;
  logic [N-1:0]            open_op;
  logic [N-1:0]            flushed;
  logic [N-1:0]            victim_valid;
  logic [N-1:0][11:0]      victim;
  logic [N-1:0]            pin_valid;
  logic [N-1:0][6:0]       pin_set;
  logic [N-1:0][1:0]       pin_way;
  logic [N-1:0][1:0]       beat0;
  logic [N-1:0][1:0]       beat1;
  logic [N-1:0]            first_beat;
  logic [N-1:0]            zero_install;
  logic [N-1:0]            fetch_pending;
  logic [N-1:0]            dir_busy;
  logic [N-1:0]            head_status_valid;
  logic [N-1:0][7:0]       head_status;
  logic [N-1:0]            head_alloc;
  logic [N-1:0]            all_busy;
  logic [N-1:0]            install_flight;
  logic [N-1:0][5:0]       login_slot;

  // queues, one per entry and one for lookups waiting for a free entry
  logic [QUEUES-1:0][SLOT_W-1:0] head;
  logic [QUEUES-1:0][SLOT_W-1:0] tail;
  logic [QUEUES-1:0][5:0]        count;
  logic [QUEUES-1:0]             replay_flight;

  // parking slots
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0]              slot_parked;
  logic [SLOTS-1:0]              slot_flushed;
  logic [SLOTS-1:0][SLOT_W-1:0]  slot_next;
  logic [SLOTS-1:0]              slot_counted;
  logic [SLOTS-1:0][11:0]        slot_gen;
  logic [SLOTS-1:0][1:0]         slot_port;
  req_t [SLOTS-1:0]              slot_req;

  // ==========================================================================
  // Parking slot allocation
  // ==========================================================================

  logic [5:0] busy_slots;

  logic [SLOTS-1:0] slot_free_select;

  always_comb begin
    slot_free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free_index = SLOT_W'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_select[s] = slot_free_index == SLOT_W'(s);
    end
  end

  assign slot_available = busy_slots != 6'(SLOTS);
  assign slot_low       = busy_slots >= 6'(SLOTS - SLOT_LOW);

  // ==========================================================================
  // S4: key match
  // ==========================================================================

  logic              lookup;
  logic [N-1:0]      match;
  logic [N-1:0]      other;
  logic              own_entry;
  logic [ENTRY_W-1:0] other_index;
  logic              any_other;
  logic              free_found;
  logic [ENTRY_W-1:0] free_index;

  assign lookup    = sm_op.valid & (sm_op.kind == KIND_LOOKUP);
  assign own_entry = sm_op.replay & (sm_op.entry < ENTRY_W'(N));

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = valid[i] & ((kind[i] == ENTRY_XCH && key[i] == sm_op.req.xid) |
                             (victim_valid[i] && victim[i] == sm_op.req.xid) |
                             (kind[i] != ENTRY_XCH && key[i][10:0] == sm_op.req.handle));
      other[i] = match[i] & ~(sm_op.replay & (sm_op.entry == ENTRY_W'(i)));
    end
  end

  always_comb begin
    other_index = '0;
    free_index  = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (other[i]) begin
        other_index = ENTRY_W'(i);
      end
      if (!valid[i]) begin
        free_index = ENTRY_W'(i);
      end
    end
  end

  assign any_other  = |other;
  assign free_found = ~(&valid);

  // ==========================================================================
  // S4: decision
  // ==========================================================================

  logic               updates;
  logic               allocate;
  logic [1:0]         allocate_kind;
  logic               rehead;
  logic [ENTRY_W-1:0] park_queue;

  assign updates = (sm_op.req.opcode == OP_FRAME) | (sm_op.req.opcode == OP_FIRST) |
                   (sm_op.req.opcode == OP_OPEN) | (sm_op.req.opcode == OP_CLOSE);

  always_comb begin
    sm_park       = 1'b0;
    sm_answer     = 1'b0;
    sm_status     = ST_DONE;
    allocate      = 1'b0;
    allocate_kind = ENTRY_XCH;
    rehead        = 1'b0;
    park_queue    = other_index;
    if (!lookup) begin
      sm_park = 1'b0;
    end else if (sm_op.forced) begin
      sm_answer = 1'b1;
      sm_status = sm_op.fstatus;
    end else if (any_other) begin
      sm_park = 1'b1;
    end else if (sm_op.req.opcode > OP_LOGOUT) begin
      sm_answer = 1'b1;
      sm_status = ST_BAD_OPCODE;
    end else if (!sm_login_hit && sm_op.req.opcode == OP_LOGOUT) begin
      sm_answer = 1'b1;
      sm_status = ST_LOGGED_OUT;
    end else if (!sm_login_hit && !login_room) begin
      sm_answer = 1'b1;
      sm_status = ST_BUSY;
    end else if (!sm_login_hit) begin
      sm_park       = 1'b1;
      allocate      = 1'b1;
      allocate_kind = ENTRY_LOGIN;
    end else if (sm_op.req.opcode == OP_LOGOUT) begin
      sm_park       = 1'b1;
      allocate      = 1'b1;
      allocate_kind = ENTRY_BUMP;
    end else if (sm_too_long && updates) begin
      sm_answer = 1'b1;
      sm_status = ST_TOO_LONG;
    end else if (sm_hit) begin
      sm_park = 1'b0;
    end else if (own_entry && kind[sm_op.entry] == ENTRY_XCH && key[sm_op.entry] == sm_op.req.xid) begin
      sm_park    = 1'b1;
      rehead     = 1'b1;
      park_queue = sm_op.entry;
    end else begin
      sm_park  = 1'b1;
      allocate = 1'b1;
    end
    if (allocate) begin
      park_queue = free_found ? free_index : ENTRY_W'(WAITING);
    end
  end

  logic              new_entry;
  logic              park;
  logic              slot_release;
  logic              park_front;
  logic [QUEUES-1:0] park_select;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      park_select[q] = park & (park_queue == ENTRY_W'(q));
    end
  end

  assign new_entry = allocate & free_found;
  assign sm_bump   = new_entry & (allocate_kind == ENTRY_BUMP);

  // ==========================================================================
  // Replay stage
  // ==========================================================================

  logic [N-1:0]       install_ready;
  logic [QUEUES-1:0]  replay_ready;
  logic               stage_load;
  logic               stage_install;
  logic [ENTRY_W-1:0] stage_entry;
  logic               stage_found;
  logic [2:0]         evict_count;
  logic [2:0]         evict_flight;
  logic               evict_room;
  logic [SLOT_W-1:0]  stage_slot;

  assign evict_room = (evict_count + evict_flight) < 3'(EVICT_DEPTH);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      install_ready[i] = valid[i] & (state[i] == STATE_INSTALL) & ~install_flight[i] &
                         ~(kind[i] == ENTRY_XCH && (flushed[i] || !evict_room));
      replay_ready[i]  = valid[i] & (state[i] == STATE_REPLAY) & (count[i] != '0) & ~replay_flight[i];
    end
    replay_ready[WAITING] = (count[WAITING] != '0) & ~replay_flight[WAITING] & free_found;
  end

  always_comb begin
    stage_found   = 1'b0;
    stage_install = 1'b0;
    stage_entry   = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (replay_ready[q]) begin
        stage_found = 1'b1;
        stage_entry = ENTRY_W'(q);
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (install_ready[i]) begin
        stage_found   = 1'b1;
        stage_install = 1'b1;
        stage_entry   = ENTRY_W'(i);
      end
    end
  end

  assign stage_load = (~stage_op.valid | stage_take) & stage_found;
  assign stage_slot = head[stage_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_op.valid <= 1'b0;
    end else if (stage_load) begin
      stage_op.valid <= 1'b1;
    end else if (stage_take) begin
      stage_op.valid <= 1'b0;
    end
  end

  // The stage decides a parked lookup's answer when the entry has already
  // settled it, so the replay needs no further lookup.
  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_op.entry <= stage_entry;
      stage_op.slot  <= stage_slot;
      stage_op.port  <= slot_port[stage_slot];
      if (stage_install) begin
        stage_op.beat0       <= beat0[stage_entry];
        stage_op.beat1       <= beat1[stage_entry];
        stage_op.gen         <= gen[stage_entry];
        stage_op.kind        <= (kind[stage_entry] == ENTRY_XCH) ? KIND_XINSTALL : KIND_LINSTALL;
        stage_op.req.opcode  <= OP_READ;
        stage_op.req.handle  <= handle[stage_entry];
        stage_op.req.xid     <= key[stage_entry];
        stage_op.req.seq     <= '0;
        stage_op.req.length  <= '0;
        stage_op.replay      <= 1'b0;
        stage_op.counted     <= 1'b0;
        stage_op.forced      <= 1'b0;
        stage_op.fstatus     <= ST_DONE;
        stage_op.alloc       <= zero_install[stage_entry[ENTRY_BITS-1:0]];
        stage_op.writer      <= kind[stage_entry] == ENTRY_XCH;
      end else begin
        stage_op.kind    <= KIND_LOOKUP;
        stage_op.req     <= slot_req[stage_slot];
        stage_op.replay  <= 1'b1;
        stage_op.counted <= slot_counted[stage_slot[SLOT_BITS-1:0]];
        stage_op.writer  <= slot_req[stage_slot].opcode == OP_CLOSE;
        stage_op.alloc   <= 1'b0;
        stage_op.forced  <= 1'b0;
        stage_op.fstatus <= ST_DONE;
        if (stage_entry < ENTRY_W'(N)) begin
          stage_op.alloc <= head_alloc[stage_entry[ENTRY_BITS-1:0]];
          if (head_status_valid[stage_entry[ENTRY_BITS-1:0]]) begin
            stage_op.forced  <= 1'b1;
            stage_op.fstatus <= head_status[stage_entry];
          end else if (all_busy[stage_entry[ENTRY_BITS-1:0]]) begin
            stage_op.forced  <= 1'b1;
            stage_op.fstatus <= ST_BUSY;
          end else if (slot_flushed[stage_slot[SLOT_BITS-1:0]]) begin
            stage_op.forced  <= 1'b1;
            stage_op.fstatus <= ST_ABORTED;
          end
        end else if (slot_flushed[stage_slot[SLOT_BITS-1:0]]) begin
          stage_op.forced  <= 1'b1;
          stage_op.fstatus <= ST_ABORTED;
        end
      end
    end
  end

  logic stage_pop;

  assign stage_pop = stage_load & ~stage_install;

  // ==========================================================================
  // Fill buffer and credits
  // ==========================================================================

  logic [3:0]         beat_busy;
  logic [1:0]         beat_free;
  logic               fill_hit;
  logic               fill_drop;
  logic               fill_keep;
  logic [ENTRY_W-1:0] fill_entry;
  logic [3:0]         beat_release;
  logic [N-1:0]       drop_ready;
  logic               drop_found;
  logic [ENTRY_W-1:0] drop_entry;
  logic [2:0]         credits;
  logic [2:0]         credit_add;

  always_comb begin
    beat_free = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (!beat_busy[b]) begin
        beat_free = 2'(b);
      end
    end
  end

  assign fill_entry = ENTRY_W'(fill_tag);
  assign fill_hit   = fill_valid & (fill_tag < 5'(N)) & valid[fill_entry[ENTRY_BITS-1:0]] & (state[fill_entry] == STATE_FETCH);
  assign fill_drop  = fill_valid & ~(fill_hit & ~(kind[fill_entry] == ENTRY_XCH && flushed[fill_entry[ENTRY_BITS-1:0]]));
  assign fill_keep  = fill_valid & ~fill_drop;

  // an install that has not issued is dropped once its entry is flushed
  always_comb begin
    drop_found = 1'b0;
    drop_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      drop_ready[i] = valid[i] & (kind[i] == ENTRY_XCH) & (state[i] == STATE_INSTALL) &
                      flushed[i] & ~install_flight[i];
      if (drop_ready[i]) begin
        drop_found = 1'b1;
        drop_entry = ENTRY_W'(i);
      end
    end
  end

  logic [ENTRY_W-1:0] login_entry;

  assign login_entry = sm_op.entry;

  always_comb begin
    beat_release = '0;
    if (fill_release) begin
      beat_release[fill_release_beat] = 1'b1;
    end
    if (drop_found && !zero_install[drop_entry[ENTRY_BITS-1:0]]) begin
      beat_release[beat0[drop_entry]] = 1'b1;
    end
    if (login_done) begin
      beat_release[beat0[login_entry]] = 1'b1;
      beat_release[beat1[login_entry]] = 1'b1;
    end
  end

  assign credit_add = 3'(beat_release[0]) + 3'(beat_release[1]) + 3'(beat_release[2]) +
                      3'(beat_release[3]) + 3'(fill_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_busy   <= '0;
      credits     <= '0;
      fill_return <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (fill_keep && beat_free == 2'(b)) begin
          beat_busy[b] <= 1'b1;
        end else if (beat_release[b]) begin
          beat_busy[b] <= 1'b0;
        end
      end
      credits     <= credits + credit_add - 3'(credits != '0);
      fill_return <= credits != '0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic beat_clk;

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (fill_keep & (beat_free == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    logic [127:0] stored_beat;

    always_ff @(posedge beat_clk) begin
      stored_beat <= fill_beat;
    end

    assign fill_data[b] = stored_beat;
  end

  // ==========================================================================
  // Evict queue
  // ==========================================================================

  logic [EVICT_DEPTH-1:0][127:0]        evict_store;
  logic [EVICT_DEPTH-1:0][11:0]         evict_store_xid;
  logic [EVICT_DEPTH-1:0][ENTRY_W-1:0]  evict_store_entry;
  logic                                 evict_head;
  logic                                 evict_tail;
  logic [1:0]                           writeback_state;
  logic                                 evict_accept;
  logic [ENTRY_W-1:0]                   evict_done_entry;

  assign evict_valid      = (evict_count != '0) & (writeback_state == 2'd2);
  assign evict_data       = evict_store[evict_head];
  assign evict_accept     = evict_valid & evict_ready;
  assign evict_done_entry = evict_store_entry[evict_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_count  <= '0;
      evict_flight <= '0;
      evict_head   <= 1'b0;
      evict_tail   <= 1'b0;
    end else begin
      evict_count  <= evict_count + 3'(evict_push) - 3'(evict_accept);
      evict_flight <= evict_flight + 3'(stage_load && stage_install && kind[stage_entry] == ENTRY_XCH) -
                      3'(install_retire);
      if (evict_push) begin
        evict_tail <= ~evict_tail;
      end
      if (evict_accept) begin
        evict_head <= ~evict_head;
      end
    end
  end

  for (genvar v = 0; v < EVICT_DEPTH; v++) begin : g_evict
    logic store_clk;

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (evict_push & (evict_tail == 1'(v))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [127:0]       stored_context;
    logic [11:0]        stored_xid;
    logic [ENTRY_W-1:0] stored_entry;

    always_ff @(posedge store_clk) begin
      stored_context <= evict_context;
      stored_xid     <= evict_xid;
      stored_entry   <= evict_entry;
    end

    assign evict_store[v]       = stored_context;
    assign evict_store_xid[v]   = stored_xid;
    assign evict_store_entry[v] = stored_entry;
  end

  // ==========================================================================
  // Miss requests
  // ==========================================================================

  logic               fetch_found;
  logic [ENTRY_W-1:0] fetch_entry;
  logic               mreq_load;
  logic               mreq_writeback;
  logic [127:0]       head_context;

  always_comb begin
    fetch_found = 1'b0;
    fetch_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (valid[i] && fetch_pending[i]) begin
        fetch_found = 1'b1;
        fetch_entry = ENTRY_W'(i);
      end
    end
  end

  assign head_context = evict_store[evict_head];
  assign mreq_load    = ~mreq_valid | mreq_ready;
  assign miss_event   = mreq_valid & mreq_ready & ~mreq_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid      <= 1'b0;
      mreq_writeback  <= 1'b0;
      writeback_state <= '0;
    end else begin
      if (mreq_load) begin
        if (evict_count != '0 && writeback_state == 2'd0) begin
          mreq_valid      <= 1'b1;
          mreq_writeback  <= 1'b1;
          writeback_state <= 2'd1;
        end else begin
          mreq_valid     <= fetch_found;
          mreq_writeback <= 1'b0;
        end
      end
      if (mreq_valid && mreq_ready && mreq_writeback) begin
        writeback_state <= 2'd2;
      end else if (evict_accept) begin
        writeback_state <= 2'd0;
      end
    end
  end

  // write-back slot is {2'b00, handle, xid}, with the handle from the context
  always_ff @(posedge clk) begin
    if (mreq_load) begin
      if (evict_count != '0 && writeback_state == 2'd0) begin
        mreq_data <= {MREQ_WRITE_BACK, 5'(evict_store_entry[evict_head]), 2'b00, head_context[115:105],
                      evict_store_xid[evict_head], evict_store_xid[evict_head], 20'd0};
      end else if (kind[fetch_entry] == ENTRY_XCH) begin
        mreq_data <= {MREQ_FETCH_XCH, 5'(fetch_entry), 2'b00, handle[fetch_entry], key[fetch_entry],
                      key[fetch_entry], 20'd0};
      end else begin
        mreq_data <= {MREQ_FETCH_LOGIN, 5'(fetch_entry), 14'd0, key[fetch_entry][10:0], 12'd0, 20'd0};
      end
    end
  end

  logic fetch_sent;

  assign fetch_sent = mreq_load & ~(evict_count != '0 && writeback_state == 2'd0) & fetch_found;

  // ==========================================================================
  // Directory requests
  // ==========================================================================

  always_comb begin
    dir_request       = 1'b0;
    dir_request_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (valid[i] && state[i] == STATE_DIR && !dir_busy[i]) begin
        dir_request       = 1'b1;
        dir_request_entry = ENTRY_W'(i);
      end
    end
  end

  assign dir_request_xid    = key[dir_request_entry];
  assign dir_request_gen    = gen[dir_request_entry];
  assign dir_request_handle = handle[dir_request_entry];
  assign dir_request_open   = open_op[dir_request_entry[ENTRY_BITS-1:0]];
  assign entry_flushed      = flushed & valid;

  // ==========================================================================
  // Entry retirement
  // ==========================================================================

  logic [N-1:0]       retire_ready;
  logic [N-1:0]       retire;
  logic               login_retire;
  logic [ENTRY_W-1:0] login_retire_entry;

  always_comb begin
    login_retire       = 1'b0;
    login_retire_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      retire_ready[i] = valid[i] & (state[i] == STATE_REPLAY) & (count[i] == '0) & ~replay_flight[i] &
                        ~install_flight[i] & ~park_select[i];
      if (retire_ready[i] && kind[i] == ENTRY_LOGIN) begin
        login_retire       = 1'b1;
        login_retire_entry = ENTRY_W'(i);
      end
    end
    for (int i = 0; i < N; i++) begin
      retire[i] = retire_ready[i] & ((kind[i] != ENTRY_LOGIN) | (login_retire_entry == ENTRY_W'(i)));
    end
  end

  // The login installed by a login entry stays pinned until the lookups
  // that waited for it have replayed.
  assign held_clear       = login_retire;
  assign held_clear_index = login_slot[login_retire_entry];

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [N-1:0] pin_match_way0;
  logic [N-1:0] pin_match_way1;
  logic [N-1:0] pin_match_way2;
  logic [N-1:0] pin_match_way3;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pin_match_way0[i] = valid[i] & pin_valid[i] & (pin_set[i] == s1_set) & (pin_way[i] == 2'd0);
      pin_match_way1[i] = valid[i] & pin_valid[i] & (pin_set[i] == s1_set) & (pin_way[i] == 2'd1);
      pin_match_way2[i] = valid[i] & pin_valid[i] & (pin_set[i] == s1_set) & (pin_way[i] == 2'd2);
      pin_match_way3[i] = valid[i] & pin_valid[i] & (pin_set[i] == s1_set) & (pin_way[i] == 2'd3);
    end
  end

  assign s1_pinned = {|pin_match_way3, |pin_match_way2, |pin_match_way1, |pin_match_way0};

  logic [QUEUES-1:0] sm_entry_select;
  logic [QUEUES-1:0] stage_select;
  logic [N-1:0]      result_select;
  logic [N-1:0]      fill_select;
  logic [N-1:0]      evict_select;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      sm_entry_select[q] = sm_op.entry == ENTRY_W'(q);
      stage_select[q]    = stage_entry == ENTRY_W'(q);
    end
    for (int i = 0; i < N; i++) begin
      result_select[i] = dir_result & (dir_result_entry == ENTRY_W'(i));
      fill_select[i]   = fill_hit & (fill_entry == ENTRY_W'(i));
      evict_select[i]  = evict_accept & (evict_done_entry == ENTRY_W'(i));
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic create;
    logic owner;
    logic install_report;
    logic login_report;
    logic marked;
    logic result;

    assign create         = new_entry & (free_index == ENTRY_W'(i));
    assign owner          = create | (rehead & sm_entry_select[i]);
    assign install_report = install_done & sm_entry_select[i];
    assign login_report   = login_done & sm_entry_select[i];
    assign marked         = mark_valid & valid[i] & (gen[i] == mark_gen);
    assign result         = result_select[i];

    // owner fields load at creation and when a replay takes over the entry
    xcc_icg u_icg (
      .clk         (clk),
      .enable      (owner),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [11:0] stored_gen;
    logic [10:0] stored_handle;
    logic        stored_open;
    logic [1:0]  stored_kind;
    logic [11:0] stored_key;

    always_ff @(posedge entry_clk) begin
      stored_gen    <= sm_gen;
      stored_handle <= sm_op.req.handle;
      stored_open   <= sm_op.req.opcode == OP_OPEN;
      if (create) begin
        stored_kind <= allocate_kind;
        stored_key  <= (allocate_kind == ENTRY_XCH) ? sm_op.req.xid : {1'b0, sm_op.req.handle};
      end
    end

    assign gen[i]     = stored_gen;
    assign handle[i]  = stored_handle;
    assign open_op[i] = stored_open;
    assign kind[i]    = stored_kind;
    assign key[i]     = stored_key;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (create) begin
        valid[i] <= 1'b1;
      end else if (retire[i]) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        install_flight[i] <= 1'b0;
        dir_busy[i]       <= 1'b0;
        fetch_pending[i]  <= 1'b0;
      end else begin
        if (stage_load && stage_install && stage_select[i]) begin
          install_flight[i] <= 1'b1;
        end else if (install_report || login_report) begin
          install_flight[i] <= 1'b0;
        end
        if (dir_take && dir_request_entry == ENTRY_W'(i)) begin
          dir_busy[i] <= 1'b1;
        end else if (result || owner) begin
          dir_busy[i] <= 1'b0;
        end
        if (create) begin
          fetch_pending[i] <= allocate_kind == ENTRY_LOGIN;
        end else if (result && dir_result_kind == RESULT_FETCH) begin
          fetch_pending[i] <= 1'b1;
        end else if (fetch_sent && fetch_entry == ENTRY_W'(i)) begin
          fetch_pending[i] <= 1'b0;
        end
      end
    end

    // state and the answers kept for the head of the queue
    always_ff @(posedge clk) begin
      if (create) begin
        case (allocate_kind)
          ENTRY_LOGIN: state[i] <= STATE_FETCH;
          ENTRY_BUMP:  state[i] <= STATE_BUMP;
          default:     state[i] <= STATE_DIR;
        endcase
        flushed[i]           <= 1'b0;
        victim_valid[i]      <= 1'b0;
        pin_valid[i]         <= 1'b0;
        first_beat[i]        <= 1'b0;
        zero_install[i]      <= 1'b0;
        head_status_valid[i] <= 1'b0;
        head_alloc[i]        <= 1'b0;
        all_busy[i]          <= 1'b0;
      end else begin
        if (owner) begin
          state[i]   <= STATE_DIR;
          flushed[i] <= 1'b0;
        end else if (marked && kind[i] == ENTRY_XCH) begin
          flushed[i] <= 1'b1;
        end

        if (marked && kind[i] == ENTRY_BUMP && state[i] == STATE_BUMP) begin
          state[i]             <= STATE_REPLAY;
          head_status_valid[i] <= 1'b1;
          head_status[i]       <= ST_LOGGED_OUT;
        end

        if (result) begin
          case (dir_result_kind)
            RESULT_FETCH: begin
              state[i] <= STATE_FETCH;
            end
            RESULT_ALLOC: begin
              state[i]        <= STATE_INSTALL;
              zero_install[i] <= 1'b1;
              head_alloc[i]   <= 1'b1;
            end
            RESULT_STATUS: begin
              state[i]             <= STATE_REPLAY;
              head_status_valid[i] <= 1'b1;
              head_status[i]       <= dir_result_status;
            end
            RESULT_FLUSHED: begin
              state[i]             <= STATE_REPLAY;
              head_status_valid[i] <= 1'b1;
              head_status[i]       <= ST_ABORTED;
            end
            default: begin
              state[i] <= STATE_REPLAY;
            end
          endcase
        end

        if (fill_select[i]) begin
          if (kind[i] == ENTRY_XCH && flushed[i]) begin
            state[i]             <= STATE_REPLAY;
            head_status_valid[i] <= 1'b1;
            head_status[i]       <= ST_ABORTED;
          end else if (kind[i] == ENTRY_XCH) begin
            state[i]        <= STATE_INSTALL;
            beat0[i]        <= beat_free;
            zero_install[i] <= 1'b0;
          end else if (!first_beat[i]) begin
            beat0[i]      <= beat_free;
            first_beat[i] <= 1'b1;
          end else begin
            beat1[i] <= beat_free;
            state[i] <= STATE_INSTALL;
          end
        end

        if (drop_found && drop_entry == ENTRY_W'(i)) begin
          state[i]             <= STATE_REPLAY;
          head_status_valid[i] <= 1'b1;
          head_status[i]       <= ST_ABORTED;
        end

        if (install_report && install_ok) begin
          pin_valid[i] <= 1'b1;
          pin_set[i]   <= install_set;
          pin_way[i]   <= install_way;
          if (install_dirty) begin
            state[i]        <= STATE_EVICT;
            victim_valid[i] <= 1'b1;
            victim[i]       <= install_victim;
          end else begin
            state[i] <= STATE_REPLAY;
          end
        end

        if (login_report) begin
          state[i]      <= STATE_REPLAY;
          all_busy[i]   <= ~login_ok;
          login_slot[i] <= login_index;
        end

        if (evict_select[i]) begin
          state[i]        <= STATE_REPLAY;
          victim_valid[i] <= 1'b0;
        end

        if (stage_pop && stage_select[i]) begin
          head_status_valid[i] <= 1'b0;
          head_alloc[i]        <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Queue updates
  // ==========================================================================

  assign park         = lookup & sm_park;
  assign slot_release = lookup & ~sm_park;
  assign park_front   = rehead;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic              pop;
    logic              push;
    logic [5:0]        remaining;
    logic [SLOT_W-1:0] next_head;

    assign pop       = stage_pop & stage_select[q];
    assign push      = park_select[q];
    assign remaining = count[q] - 6'(pop);
    assign next_head = pop ? slot_next[head[q]] : head[q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[q]         <= '0;
        replay_flight[q] <= 1'b0;
      end else begin
        count[q] <= remaining + 6'(push);
        if (pop) begin
          replay_flight[q] <= 1'b1;
        end else if (lookup && sm_op.replay && sm_entry_select[q]) begin
          replay_flight[q] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push && (park_front || remaining == '0)) begin
        head[q] <= sm_op.slot;
      end else begin
        head[q] <= next_head;
      end
      if (push && (!park_front || remaining == '0)) begin
        tail[q] <= sm_op.slot;
      end
    end
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================

  logic [SLOT_W-1:0] link_slot;
  logic              link_write;
  logic [SLOT_W-1:0] front_next;

  // a lookup parked at the back is linked behind the old tail
  assign link_write = park & ~park_front & (count[park_queue] - 6'(stage_pop && stage_entry == park_queue) != '0);
  assign link_slot  = tail[park_queue];
  assign front_next = head[park_queue];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_slots <= '0;
    end else begin
      busy_slots <= busy_slots + 6'(slot_take) - 6'(slot_release);
    end
  end

  logic [SLOTS-1:0] sm_slot_select;
  logic [SLOTS-1:0] stage_slot_select;
  logic [SLOTS-1:0] link_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sm_slot_select[s]    = sm_op.slot == SLOT_W'(s);
      stage_slot_select[s] = stage_pop & (stage_slot == SLOT_W'(s));
      link_select[s]       = link_write & (link_slot == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic store;

    assign store = park & sm_slot_select[s];

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (store),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    req_t        stored_req;
    logic [1:0]  stored_port;
    logic        stored_counted;
    logic [11:0] stored_gen;

    always_ff @(posedge slot_clk) begin
      stored_req     <= sm_op.req;
      stored_port    <= sm_op.port;
      stored_counted <= sm_counted;
      stored_gen     <= sm_gen;
    end

    assign slot_req[s]     = stored_req;
    assign slot_port[s]    = stored_port;
    assign slot_counted[s] = stored_counted;
    assign slot_gen[s]     = stored_gen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s]   <= 1'b0;
        slot_parked[s] <= 1'b0;
      end else begin
        if (slot_take && slot_free_select[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_release && sm_slot_select[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (store) begin
          slot_parked[s] <= 1'b1;
        end else if (stage_slot_select[s]) begin
          slot_parked[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        slot_flushed[s] <= 1'b0;
      end else if (mark_valid && slot_parked[s] && slot_counted[s] && slot_gen[s] == mark_gen) begin
        slot_flushed[s] <= 1'b1;
      end
      if (store && park_front) begin
        slot_next[s] <= front_next;
      end else if (link_select[s]) begin
        slot_next[s] <= sm_op.slot;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign any_flushed = |(flushed & valid);

  always_comb begin
    in_use = '0;
    for (int i = 0; i < N; i++) begin
      in_use = in_use + 5'(valid[i]);
    end
  end

endmodule
