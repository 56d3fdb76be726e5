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

  // S3 operation, one stage ahead of the decision, and the S4 operation
  // verilator lint_off UNUSEDSIGNAL
  input  op_t                  s3_op,
  input  op_t                  sm_op,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0]          s3_gen,

  // S4 decision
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

  localparam int N           = OUTSTANDING_MISSES;
  localparam int QUEUES      = N + 1;
  localparam int WAITING     = N;
  localparam int SLOTS       = 2 * N;
  localparam int SLOT_LOW    = 4;
  localparam int EVICT_DEPTH = 2;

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

  // The lowest set bit of a vector as a one-hot, by a prefix OR of log depth
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = {vector[SLOTS-2:0], 1'b0};
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_one = vector & ~below;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  // entries
  logic [N-1:0]            valid;
  logic [N-1:0][1:0]       kind;
  logic [N-1:0]            exchange;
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

  logic [5:0]       busy_slots;
  logic [SLOTS-1:0] slot_free_select;

  assign slot_free_select = lowest_one(~slot_busy);

  always_comb begin
    slot_free_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_index = slot_free_index | ({SLOT_W{slot_free_select[s]}} & SLOT_W'(s));
    end
  end

  assign slot_available = busy_slots != 6'(SLOTS);
  assign slot_low       = busy_slots >= 6'(SLOTS - SLOT_LOW);

  // ==========================================================================
  // S3: key compare one stage ahead
  // ==========================================================================

  // Keys are compared with the op in S3 and registered. At the same edge the
  // op in S4 may create an entry or name a victim, so those two cases compare
  // the new key instead. The generation compare is for a logout entry, whose
  // generation is the one that its bump retires.
  logic [N-1:0] xch_match;
  logic [N-1:0] login_match;
  logic [N-1:0] gen_match;
  logic [N-1:0] victim_match;
  logic [N-1:0] create;
  logic [N-1:0] victim_load;
  logic [1:0]   allocate_kind;
  logic         sm_logout;

  assign sm_logout = sm_op.req.opcode == OP_LOGOUT;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (create[i]) begin
        xch_match[i]   <= (allocate_kind == ENTRY_XCH) & (sm_op.req.xid == s3_op.req.xid);
        login_match[i] <= (allocate_kind != ENTRY_XCH) & (sm_op.req.handle == s3_op.req.handle);
        gen_match[i]   <= sm_gen == s3_gen;
      end else begin
        xch_match[i]   <= (kind[i] == ENTRY_XCH) & (key[i] == s3_op.req.xid);
        login_match[i] <= (kind[i] != ENTRY_XCH) & (key[i][10:0] == s3_op.req.handle);
        gen_match[i]   <= gen[i] == s3_gen;
      end
      if (victim_load[i]) begin
        victim_match[i] <= install_victim == s3_op.req.xid;
      end else begin
        victim_match[i] <= victim[i] == s3_op.req.xid;
      end
    end
  end

  // Lookups of one exchange form a chain in arrival order across the
  // queues: a new lookup follows the newest held lookup of its exchange,
  // and a replay follows the lookup that arrived before it while that one
  // is still held. The target is found in S3 and corrected for the S4 op,
  // which may release the target, re-park it, or become the newest itself.
  logic [SLOTS-1:0]              slot_held;
  logic [SLOTS-1:0]              slot_tail;
  logic [SLOTS-1:0]              slot_prev_valid;
  logic [SLOTS-1:0][SLOT_W-1:0]  slot_prev;
  logic [SLOTS-1:0][ENTRY_W-1:0] slot_queue;
  logic [SLOTS-1:0]              s3_slot_one;
  logic [SLOTS-1:0]              tail_hit;
  logic [SLOTS-1:0]              prev_one;
  logic [SLOTS-1:0]              target;
  logic [SLOTS-1:0]              target_next;
  logic [QUEUES-1:0]             target_queue;
  logic [QUEUES-1:0]             follow_queue_next;
  logic                          prev_valid;
  logic [SLOT_W-1:0]             prev_slot;
  logic                          new_tail;
  logic                          follow_valid;
  logic [SLOT_W-1:0]             follow_slot;
  logic [QUEUES-1:0]             follow_queue;
  logic [SLOTS-1:0]              sm_slot_select;
  logic [QUEUES-1:0]             park_select;
  logic                          park;
  logic                          slot_release;

  always_comb begin
    prev_valid = 1'b0;
    prev_slot  = '0;
    for (int t = 0; t < SLOTS; t++) begin
      s3_slot_one[t] = s3_op.slot == SLOT_W'(t);
      tail_hit[t]    = slot_held[t] & slot_tail[t] & (slot_req[t].xid == s3_op.req.xid);
      if (s3_slot_one[t]) begin
        prev_valid = slot_prev_valid[t];
        prev_slot  = slot_prev[t];
      end
    end
    for (int t = 0; t < SLOTS; t++) begin
      prev_one[t] = prev_valid & (prev_slot == SLOT_W'(t));
    end
    target = (s3_op.replay ? prev_one : tail_hit) & slot_held;
    target_queue = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (target[t]) begin
        target_queue = target_queue | (QUEUES'(1) << slot_queue[t]);
      end
    end
  end

  assign new_tail    = park & ~sm_logout & ~sm_op.replay & ~s3_op.replay & (sm_op.req.xid == s3_op.req.xid);
  assign target_next = new_tail ? sm_slot_select : (target & ~(sm_slot_select & {SLOTS{slot_release}}));
  assign follow_queue_next = (new_tail | (park & |(target & sm_slot_select))) ? park_select : target_queue;

  always_ff @(posedge clk) begin
    follow_valid <= |target_next;
    follow_queue <= follow_queue_next;
    follow_slot  <= '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (target_next[t]) begin
        follow_slot <= SLOT_W'(t);
      end
    end
  end

  // ==========================================================================
  // S4: key match
  // ==========================================================================

  logic               lookup;
  logic [QUEUES-1:0]  sm_entry_select;
  logic [N-1:0]       match;
  logic [N-1:0]       other;
  logic [N-1:0]       other_select;
  logic [N-1:0]       free_select;
  logic               own_match;
  logic [ENTRY_W-1:0] other_index;
  logic [ENTRY_W-1:0] free_index;
  logic               any_other;
  logic               free_found;
  logic               entry_free;

  assign lookup = sm_op.valid & (sm_op.kind == KIND_LOOKUP);

  // Held LOGOUT of the same login
  // A LOGOUT can wait without its logout entry, in the list without an
  // entry or behind a login fetch. Every later lookup of its login then
  // parks in the same list, so none is served with the generation that the
  // bump retires. The S4 op may park the LOGOUT or answer it at this edge.
  logic [SLOTS-1:0]  logout_hit;
  logic [SLOTS-1:0]  logout_kept;
  logic [SLOTS-1:0]  logout_pick;
  logic [QUEUES-1:0] logout_pick_queue;
  logic [QUEUES-1:0] sm_logout_select;
  logic              sm_logout_parks;
  logic              sm_logout_key;
  logic              logout_key;
  logic [QUEUES-1:0] logout_queue;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      logout_hit[t] = slot_held[t] & (slot_req[t].opcode == OP_LOGOUT) &
                      (slot_req[t].handle == s3_op.req.handle) & ~s3_slot_one[t];
    end
    logout_kept = logout_hit & ~(sm_slot_select & {SLOTS{lookup}});
    logout_pick = lowest_one(logout_kept);
    logout_pick_queue = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (logout_pick[t]) begin
        logout_pick_queue = logout_pick_queue | (QUEUES'(1) << slot_queue[t]);
      end
    end
  end

  assign sm_logout_key = sm_logout_parks & (sm_op.req.handle == s3_op.req.handle) & (sm_op.slot != s3_op.slot);

  always_ff @(posedge clk) begin
    logout_key   <= sm_logout_key | (|logout_kept);
    logout_queue <= sm_logout_key ? sm_logout_select : logout_pick_queue;
  end

  // A replay whose login hits matches a login's handle only at a logout
  // entry, and only with the generation that the entry's bump retires: up to
  // the bump that is every replay of the login, after it only a replay that
  // read the CAM before the bump. A replay reads the CAM again each time, so
  // a lookup joins a logout entry by its handle at most once after the bump,
  // and replays cannot pass lookups back and forth through that key.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      sm_entry_select[q] = sm_op.entry == ENTRY_W'(q);
    end
    for (int i = 0; i < N; i++) begin
      match[i] = valid[i] & ((~sm_logout & (xch_match[i] | (victim_valid[i] & victim_match[i]))) |
                             (login_match[i] & (~sm_op.replay | ~sm_login_hit |
                                                ((kind[i] == ENTRY_BUMP) & ~sm_op.alloc & gen_match[i]))));
      other[i] = match[i] & ~(sm_op.replay & sm_entry_select[i]);
    end
  end

  // a replay goes back to the head of its own entry when that entry owns
  // its exchange
  assign own_match    = sm_op.replay & |(sm_entry_select[N-1:0] & xch_match);
  assign other_select = N'(lowest_one(SLOTS'(other)));
  assign free_select  = N'(lowest_one(SLOTS'(~valid)));
  assign any_other    = |other;
  assign free_found   = ~(&valid);

  // While lookups wait for a free entry, a lookup that needs one joins them,
  // so that it cannot overtake an earlier lookup of its exchange. Only the
  // replay from that list takes a free entry then.
  assign entry_free = free_found & (((count[WAITING] == '0) & ~replay_flight[WAITING]) |
                                    (sm_op.replay & sm_entry_select[WAITING]));

  always_comb begin
    other_index = '0;
    free_index  = '0;
    for (int i = 0; i < N; i++) begin
      other_index = other_index | ({ENTRY_W{other_select[i]}} & ENTRY_W'(i));
      free_index  = free_index | ({ENTRY_W{free_select[i]}} & ENTRY_W'(i));
    end
  end

  // ==========================================================================
  // S4: decision
  // ==========================================================================

  // The outcomes are taken in this order: follow an earlier lookup of the
  // exchange, the answer fixed while parked, a matching entry, then the
  // request itself. The length check needs the login context SRAM, which
  // arrives late in the cycle, so every outcome is formed first and the
  // length only selects.
  logic               updates;
  logic               login_miss;
  logic               logout;
  logic               bad_opcode;
  logic               follow;
  logic               forced;
  logic               logout_join;
  logic               join_other;
  logic               settled;
  logic               late;
  logic               length_stop;
  logic               early_answer;
  logic               early_allocate;
  logic               allocate;
  logic               rehead;
  logic [7:0]         early_status;

  assign updates = (sm_op.req.opcode == OP_FRAME) | (sm_op.req.opcode == OP_FIRST) |
                   (sm_op.req.opcode == OP_OPEN) | (sm_op.req.opcode == OP_CLOSE);

  assign login_miss  = ~sm_login_hit;
  assign logout      = sm_logout;
  assign bad_opcode  = sm_op.req.opcode > OP_LOGOUT;
  assign length_stop = sm_too_long & updates;

  // A replayed LOGOUT or allocating head is older than any held LOGOUT
  // that it meets, so it does not wait behind one.
  assign follow         = lookup & follow_valid & ~logout;
  assign forced         = lookup & ~follow & sm_op.forced;
  assign logout_join    = lookup & ~follow & ~sm_op.forced & logout_key &
                          ~(sm_op.replay & (logout | sm_op.alloc));
  assign join_other     = lookup & ~follow & ~sm_op.forced & ~logout_join & any_other;
  assign settled        = lookup & ~follow & ~sm_op.forced & ~logout_join & ~any_other;
  assign late           = settled & ~bad_opcode & ~login_miss & ~logout;
  assign early_answer   = forced | (settled & bad_opcode) |
                          (settled & ~bad_opcode & login_miss & (logout | ~login_room));
  assign early_allocate = settled & ~bad_opcode & ((login_miss & ~logout & login_room) | (~login_miss & logout));

  always_comb begin
    if (sm_op.forced) begin
      early_status = sm_op.fstatus;
    end else if (bad_opcode) begin
      early_status = ST_BAD_OPCODE;
    end else if (logout) begin
      early_status = ST_LOGGED_OUT;
    end else begin
      early_status = ST_BUSY;
    end
  end

  always_comb begin
    if (login_miss) begin
      allocate_kind = ENTRY_LOGIN;
    end else if (logout) begin
      allocate_kind = ENTRY_BUMP;
    end else begin
      allocate_kind = ENTRY_XCH;
    end
  end

  // A head that allocated its exchange and then misses lost it to a bump
  // between its install and its replay. It is answered ABORTED and withdraws
  // the allocation, as at the stage.
  logic lost;

  assign lost      = late & ~length_stop & ~sm_hit & sm_op.alloc;
  assign sm_answer = early_answer | (late & length_stop) | lost;
  assign sm_status = ~late ? early_status : (length_stop ? ST_TOO_LONG : ST_ABORTED);
  assign sm_park   = follow | logout_join | join_other | early_allocate |
                     (late & ~length_stop & ~sm_hit & ~sm_op.alloc);
  assign allocate  = early_allocate | (late & ~length_stop & ~sm_hit & ~sm_op.alloc & ~own_match);
  assign rehead    = late & ~length_stop & ~sm_hit & ~sm_op.alloc & own_match;

  logic              new_entry;
  logic              park_front;
  logic [ENTRY_W-1:0] park_queue;

  // where a LOGOUT parks, from its early outcomes only
  assign sm_logout_parks = lookup & logout & (logout_join | join_other | early_allocate);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      sm_logout_select[i] = (early_allocate & entry_free & free_select[i]) | (join_other & other_select[i]) |
                            (logout_join & logout_queue[i]);
    end
    sm_logout_select[WAITING] = (early_allocate & ~entry_free) | (logout_join & logout_queue[WAITING]);
  end

  assign park         = lookup & sm_park;
  assign slot_release = lookup & ~sm_park;
  assign park_front   = rehead;
  assign new_entry    = allocate & entry_free;
  assign sm_bump      = new_entry & (allocate_kind == ENTRY_BUMP);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      create[i]      = new_entry & free_select[i];
      park_select[i] = create[i] | (rehead & sm_entry_select[i]) | (join_other & other_select[i]) |
                       (follow & follow_queue[i]) | (logout_join & logout_queue[i]);
    end
    park_select[WAITING] = (follow & follow_queue[WAITING]) | (logout_join & logout_queue[WAITING]) |
                           (allocate & ~entry_free);
    park_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      park_queue = park_queue | ({ENTRY_W{park_select[q]}} & ENTRY_W'(q));
    end
  end

  // ==========================================================================
  // Replay stage
  // ==========================================================================

  logic [N-1:0]       install_ready;
  logic [QUEUES-1:0]  replay_ready;
  logic [QUEUES-1:0]  stage_select;
  logic               stage_load;
  logic               stage_install;
  logic               stage_found;
  logic               stage_exchange;
  logic [ENTRY_W-1:0] stage_entry;
  logic [SLOT_W-1:0]  stage_slot;
  logic [SLOTS-1:0]   stage_slot_one;
  logic [2:0]         evict_count;
  logic [2:0]         evict_flight;
  logic [2:0]         evict_count_next;
  logic [2:0]         evict_flight_next;
  logic               evict_room;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      install_ready[i] = valid[i] & (state[i] == STATE_INSTALL) & ~install_flight[i] &
                         ~(kind[i] == ENTRY_XCH && (flushed[i] || !evict_room));
      replay_ready[i]  = valid[i] & (state[i] == STATE_REPLAY) & (count[i] != '0) & ~replay_flight[i];
    end
    replay_ready[WAITING] = (count[WAITING] != '0) & ~replay_flight[WAITING] & free_found;
  end

  // installs first, then replays, the lowest entry of each
  assign stage_install = |install_ready;
  assign stage_found   = stage_install | (|replay_ready);
  assign stage_select  = stage_install ? QUEUES'(lowest_one(SLOTS'(install_ready))) :
                                         QUEUES'(lowest_one(SLOTS'(replay_ready)));
  assign stage_load    = (~stage_op.valid | stage_take) & stage_found;

  always_comb begin
    stage_entry = '0;
    stage_slot  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      stage_entry = stage_entry | ({ENTRY_W{stage_select[q]}} & ENTRY_W'(q));
      stage_slot  = stage_slot | ({SLOT_W{stage_select[q]}} & head[q]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      stage_slot_one[s] = stage_slot == SLOT_W'(s);
    end
  end

  // fields of the chosen entry and of the slot at the head of its list
  logic [1:0]  pick_beat0;
  logic [1:0]  pick_beat1;
  logic [11:0] pick_gen;
  logic [10:0] pick_handle;
  logic [11:0] pick_key;
  logic        pick_alloc;
  logic        pick_status_valid;
  logic [7:0]  pick_status;
  logic        pick_all_busy;
  req_t        pick_req;
  logic [1:0]  pick_port;
  logic        pick_counted;
  logic        pick_flushed;

  always_comb begin
    stage_exchange    = 1'b0;
    pick_beat0        = '0;
    pick_beat1        = '0;
    pick_gen          = '0;
    pick_handle       = '0;
    pick_key          = '0;
    pick_alloc        = 1'b0;
    pick_status_valid = 1'b0;
    pick_status       = '0;
    pick_all_busy     = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (stage_select[i]) begin
        stage_exchange    = stage_exchange | (kind[i] == ENTRY_XCH);
        pick_beat0        = pick_beat0 | beat0[i];
        pick_beat1        = pick_beat1 | beat1[i];
        pick_gen          = pick_gen | gen[i];
        pick_handle       = pick_handle | handle[i];
        pick_key          = pick_key | key[i];
        pick_alloc        = pick_alloc | (stage_install ? zero_install[i] : head_alloc[i]);
        pick_status_valid = pick_status_valid | head_status_valid[i];
        pick_status       = pick_status | head_status[i];
        pick_all_busy     = pick_all_busy | all_busy[i];
      end
    end
    pick_req     = '0;
    pick_port    = '0;
    pick_counted = 1'b0;
    pick_flushed = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage_slot_one[s]) begin
        pick_req     = pick_req | slot_req[s];
        pick_port    = pick_port | slot_port[s];
        pick_counted = pick_counted | slot_counted[s];
        pick_flushed = pick_flushed | slot_flushed[s];
      end
    end
  end

  // A failed login install answers BUSY only to lookups of that login. A
  // lookup of another login can wait in the same list behind an earlier
  // lookup of its exchange.
  logic       pick_busy;
  logic       pick_forced;
  logic [7:0] pick_fstatus;
  logic       withdraw;

  assign pick_busy   = pick_all_busy & (pick_req.handle == pick_key[10:0]);
  assign pick_forced = pick_status_valid | pick_busy | pick_flushed;

  always_comb begin
    if (pick_status_valid) begin
      pick_fstatus = pick_status;
    end else if (pick_busy) begin
      pick_fstatus = ST_BUSY;
    end else if (pick_flushed) begin
      pick_fstatus = ST_ABORTED;
    end else begin
      pick_fstatus = ST_DONE;
    end
  end

  // A head that allocated its exchange and is then aborted by a bump
  // withdraws the allocation: it frees the record and clears the tag of its
  // zero install like a CLOSE, so no abort record names an exchange whose
  // OPEN was refused.
  assign withdraw = pick_alloc & pick_forced & (pick_fstatus == ST_ABORTED);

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
      stage_op.port  <= pick_port;
      if (stage_install) begin
        stage_op.beat0       <= pick_beat0;
        stage_op.beat1       <= pick_beat1;
        stage_op.gen         <= pick_gen;
        stage_op.kind        <= stage_exchange ? KIND_XINSTALL : KIND_LINSTALL;
        stage_op.req.opcode  <= OP_READ;
        stage_op.req.handle  <= pick_handle;
        stage_op.req.xid     <= pick_key;
        stage_op.req.seq     <= '0;
        stage_op.req.length  <= '0;
        stage_op.replay      <= 1'b0;
        stage_op.counted     <= 1'b0;
        stage_op.forced      <= 1'b0;
        stage_op.fstatus     <= ST_DONE;
        stage_op.alloc       <= pick_alloc;
        stage_op.writer      <= stage_exchange;
      end else begin
        stage_op.kind    <= KIND_LOOKUP;
        stage_op.req     <= pick_req;
        stage_op.replay  <= 1'b1;
        stage_op.counted <= pick_counted;
        stage_op.writer  <= (pick_req.opcode == OP_CLOSE) | withdraw;
        stage_op.alloc   <= pick_alloc;
        stage_op.forced  <= pick_forced;
        stage_op.fstatus <= pick_fstatus;
      end
    end
  end

  logic stage_pop;

  assign stage_pop = stage_load & ~stage_install;

  // ==========================================================================
  // Fill buffer and credits
  // ==========================================================================

  // Every beat is written to a free place of the buffer at the edge that
  // brings it, with an enable that needs no decode of its tag. Its tag is
  // judged one cycle later, and a beat that no entry waits for is released
  // then. A tag of OUTSTANDING_MISSES or more names no entry and is dropped.
  logic [3:0]   beat_busy;
  logic [1:0]   beat_free;
  logic         beat_seen;
  logic [4:0]   beat_seen_tag;
  logic [1:0]   beat_seen_place;
  logic [N-1:0] fill_tagged;
  logic [N-1:0] fill_select;
  logic         fill_hit;
  logic         fill_flushed;
  logic         fill_drop;
  logic [3:0]   beat_release;
  logic [N-1:0] drop_ready;
  logic [N-1:0] drop_select;
  logic [2:0]   credits;
  logic [2:0]   credit_add;

  always_comb begin
    beat_free = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (!beat_busy[b]) begin
        beat_free = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
    end else begin
      beat_seen <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_seen_tag   <= fill_tag;
    beat_seen_place <= beat_free;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fill_tagged[i] = beat_seen & (beat_seen_tag == 5'(i));
      fill_select[i] = fill_tagged[i] & valid[i] & (state[i] == STATE_FETCH);
    end
  end

  assign fill_hit     = |fill_select;
  assign fill_flushed = |(fill_select & flushed & exchange);
  assign fill_drop    = beat_seen & ~(fill_hit & ~fill_flushed);

  // an install that has not issued is dropped once its entry is flushed
  always_comb begin
    for (int i = 0; i < N; i++) begin
      drop_ready[i] = valid[i] & (kind[i] == ENTRY_XCH) & (state[i] == STATE_INSTALL) &
                      flushed[i] & ~install_flight[i];
    end
  end

  assign drop_select = N'(lowest_one(SLOTS'(drop_ready)));

  always_comb begin
    beat_release = '0;
    if (fill_release) begin
      beat_release[fill_release_beat] = 1'b1;
    end
    if (fill_drop) begin
      beat_release[beat_seen_place] = 1'b1;
    end
    for (int i = 0; i < N; i++) begin
      if (drop_select[i] && !zero_install[i]) begin
        beat_release[beat0[i]] = 1'b1;
      end
      if (login_done && sm_entry_select[i]) begin
        beat_release[beat0[i]] = 1'b1;
        beat_release[beat1[i]] = 1'b1;
      end
    end
  end

  assign credit_add = 3'(beat_release[0]) + 3'(beat_release[1]) + 3'(beat_release[2]) +
                      3'(beat_release[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_busy   <= '0;
      credits     <= '0;
      fill_return <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (fill_valid && beat_free == 2'(b)) begin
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
      .enable      (fill_valid & (beat_free == 2'(b))),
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

  // The queue shifts towards its head, so the evict channel comes straight
  // from the flops of the first place.
  logic [EVICT_DEPTH-1:0][127:0]        evict_store;
  logic [EVICT_DEPTH-1:0][11:0]         evict_store_xid;
  logic [EVICT_DEPTH-1:0][ENTRY_W-1:0]  evict_store_entry;
  logic                                 mreq_load;
  logic                                 mreq_writeback;
  logic                                 writeback_wait;
  logic                                 writeback_start;
  logic                                 writeback_sent;
  logic                                 evict_accept;
  logic [N-1:0]                         evict_select;

  assign evict_data      = evict_store[0];
  assign evict_accept    = evict_valid & evict_ready;
  assign writeback_start = (evict_count != '0) & ~writeback_wait & ~evict_valid;
  assign writeback_sent  = mreq_valid & mreq_ready & mreq_writeback;

  // Room for every install from S1 to S6 is kept in a flop, formed from the
  // next counts, so the replay stage's choice starts from registers.
  assign evict_count_next  = evict_count + 3'(evict_push) - 3'(evict_accept);
  assign evict_flight_next = evict_flight + 3'(stage_load && stage_install && stage_exchange) -
                             3'(install_retire);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      evict_select[i] = evict_accept & (evict_store_entry[0] == ENTRY_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_count    <= '0;
      evict_flight   <= '0;
      evict_room     <= 1'b1;
      writeback_wait <= 1'b0;
      evict_valid    <= 1'b0;
    end else begin
      evict_count  <= evict_count_next;
      evict_flight <= evict_flight_next;
      evict_room   <= (evict_count_next + evict_flight_next) < 3'(EVICT_DEPTH);
      if (mreq_load && writeback_start) begin
        writeback_wait <= 1'b1;
      end else if (writeback_sent) begin
        writeback_wait <= 1'b0;
      end
      if (writeback_sent) begin
        evict_valid <= 1'b1;
      end else if (evict_ready) begin
        evict_valid <= 1'b0;
      end
    end
  end

  for (genvar v = 0; v < EVICT_DEPTH; v++) begin : g_evict
    logic               store_clk;
    logic               shift;
    logic               load;
    logic [127:0]       behind_context;
    logic [11:0]        behind_xid;
    logic [ENTRY_W-1:0] behind_entry;

    if (v == EVICT_DEPTH - 1) begin : g_last
      assign behind_context = '0;
      assign behind_xid     = '0;
      assign behind_entry   = '0;
    end else begin : g_inner
      assign behind_context = evict_store[v + 1];
      assign behind_xid     = evict_store_xid[v + 1];
      assign behind_entry   = evict_store_entry[v + 1];
    end

    assign shift = evict_accept & (evict_count > 3'(v + 1));
    assign load  = evict_push & (evict_count == 3'(v) + 3'(evict_accept));

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (shift | load),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [127:0]       stored_context;
    logic [11:0]        stored_xid;
    logic [ENTRY_W-1:0] stored_entry;

    always_ff @(posedge store_clk) begin
      if (evict_count > 3'(v + 1)) begin
        stored_context <= behind_context;
        stored_xid     <= behind_xid;
        stored_entry   <= behind_entry;
      end else begin
        stored_context <= evict_context;
        stored_xid     <= evict_xid;
        stored_entry   <= evict_entry;
      end
    end

    assign evict_store[v]       = stored_context;
    assign evict_store_xid[v]   = stored_xid;
    assign evict_store_entry[v] = stored_entry;
  end

  // ==========================================================================
  // Miss requests
  // ==========================================================================

  logic [N-1:0]       fetch_select;
  logic               fetch_found;
  logic [ENTRY_W-1:0] fetch_entry;
  logic               fetch_exchange;
  logic [10:0]        fetch_handle;
  logic [11:0]        fetch_key;
  logic               fetch_sent;

  assign fetch_select = N'(lowest_one(SLOTS'(valid & fetch_pending)));
  assign fetch_found  = |(valid & fetch_pending);

  always_comb begin
    fetch_entry    = '0;
    fetch_exchange = 1'b0;
    fetch_handle   = '0;
    fetch_key      = '0;
    for (int i = 0; i < N; i++) begin
      if (fetch_select[i]) begin
        fetch_entry    = fetch_entry | ENTRY_W'(i);
        fetch_exchange = fetch_exchange | (kind[i] == ENTRY_XCH);
        fetch_handle   = fetch_handle | handle[i];
        fetch_key      = fetch_key | key[i];
      end
    end
  end

  assign mreq_load  = ~mreq_valid | mreq_ready;
  assign miss_event = mreq_valid & mreq_ready & ~mreq_writeback;
  assign fetch_sent = mreq_load & ~writeback_start & fetch_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid     <= 1'b0;
      mreq_writeback <= 1'b0;
    end else if (mreq_load) begin
      mreq_valid     <= writeback_start | fetch_found;
      mreq_writeback <= writeback_start;
    end
  end

  // write-back slot is {2'b00, handle, xid}, with the handle from the context
  always_ff @(posedge clk) begin
    if (mreq_load) begin
      if (writeback_start) begin
        mreq_data <= {MREQ_WRITE_BACK, 5'(evict_store_entry[0]), 2'b00, evict_store[0][115:105],
                      evict_store_xid[0], evict_store_xid[0], 20'd0};
      end else if (fetch_exchange) begin
        mreq_data <= {MREQ_FETCH_XCH, 5'(fetch_entry), 2'b00, fetch_handle, fetch_key, fetch_key, 20'd0};
      end else begin
        mreq_data <= {MREQ_FETCH_LOGIN, 5'(fetch_entry), 14'd0, fetch_key[10:0], 12'd0, 20'd0};
      end
    end
  end

  // ==========================================================================
  // Directory requests
  // ==========================================================================

  // The request is held in a register, so the directory SRAM address comes
  // from flops. The entry held there is left out of the next choice.
  logic [N-1:0] dir_wanted;
  logic [N-1:0] dir_pick;
  logic [N-1:0] dir_request_select;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      dir_wanted[i] = valid[i] & (state[i] == STATE_DIR) & ~dir_busy[i] & ~(dir_request & dir_request_select[i]);
    end
  end

  assign dir_pick = N'(lowest_one(SLOTS'(dir_wanted)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_request <= 1'b0;
    end else if (!dir_request || dir_take) begin
      dir_request <= |dir_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (!dir_request || dir_take) begin
      dir_request_select <= dir_pick;
      dir_request_entry  <= '0;
      dir_request_xid    <= '0;
      dir_request_gen    <= '0;
      dir_request_handle <= '0;
      dir_request_open   <= 1'b0;
      for (int i = 0; i < N; i++) begin
        if (dir_pick[i]) begin
          dir_request_entry  <= ENTRY_W'(i);
          dir_request_xid    <= key[i];
          dir_request_gen    <= gen[i];
          dir_request_handle <= handle[i];
          dir_request_open   <= open_op[i];
        end
      end
    end
  end

  assign entry_flushed = flushed & valid;

  // ==========================================================================
  // Entry retirement
  // ==========================================================================

  logic [N-1:0] retire_ready;
  logic [N-1:0] login_ready;
  logic [N-1:0] login_retire_select;
  logic [N-1:0] retire;
  logic         login_retire;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      retire_ready[i] = valid[i] & (state[i] == STATE_REPLAY) & (count[i] == '0) & ~replay_flight[i] &
                        ~install_flight[i] & ~park_select[i];
      login_ready[i]  = retire_ready[i] & (kind[i] == ENTRY_LOGIN);
    end
  end

  // one login entry retires per cycle, because each releases one login
  assign login_retire_select = N'(lowest_one(SLOTS'(login_ready)));
  assign login_retire        = |login_ready;
  assign retire              = (retire_ready & ~login_ready) | login_retire_select;

  // The login installed by a login entry stays pinned until the lookups
  // that waited for it have replayed.
  assign held_clear = login_retire;

  always_comb begin
    held_clear_index = '0;
    for (int i = 0; i < N; i++) begin
      held_clear_index = held_clear_index | ({6{login_retire_select[i]}} & login_slot[i]);
    end
  end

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

  logic [N-1:0] result_select;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      result_select[i] = dir_result & (dir_result_entry == ENTRY_W'(i));
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic owner;
    logic install_report;
    logic login_report;
    logic marked;
    logic result;

    assign owner          = create[i] | (rehead & sm_entry_select[i]);
    assign install_report = install_done & sm_entry_select[i];
    assign login_report   = login_done & sm_entry_select[i];
    assign marked         = mark_valid & valid[i] & (gen[i] == mark_gen);
    assign result         = result_select[i];
    assign victim_load[i] = install_report & install_ok & install_dirty;
    assign exchange[i]    = kind[i] == ENTRY_XCH;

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
      if (create[i]) begin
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
      end else if (create[i]) begin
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
        if (dir_take && dir_request_select[i]) begin
          dir_busy[i] <= 1'b1;
        end else if (result || owner) begin
          dir_busy[i] <= 1'b0;
        end
        if (create[i]) begin
          fetch_pending[i] <= allocate_kind == ENTRY_LOGIN;
        end else if (result && dir_result_kind == RESULT_FETCH) begin
          fetch_pending[i] <= 1'b1;
        end else if (fetch_sent && fetch_select[i]) begin
          fetch_pending[i] <= 1'b0;
        end
      end
    end

    // state and the answers kept for the head of the queue
    always_ff @(posedge clk) begin
      if (create[i]) begin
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
        // a head back at the directory drops its pin, so the next install
        // of the entry never waits for a way that it holds itself
        if (owner) begin
          state[i]     <= STATE_DIR;
          flushed[i]   <= 1'b0;
          pin_valid[i] <= 1'b0;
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
            beat0[i]        <= beat_seen_place;
            zero_install[i] <= 1'b0;
          end else if (!first_beat[i]) begin
            beat0[i]      <= beat_seen_place;
            first_beat[i] <= 1'b1;
          end else begin
            beat1[i] <= beat_seen_place;
            state[i] <= STATE_INSTALL;
          end
        end

        if (drop_select[i]) begin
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

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic              pop;
    logic              push;
    logic [5:0]        remaining;
    logic [SLOT_W-1:0] head_next;
    logic [SLOT_W-1:0] next_head;

    assign pop       = stage_pop & stage_select[q];
    assign push      = park_select[q];
    assign remaining = count[q] - 6'(pop);

    always_comb begin
      head_next = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head[q] == SLOT_W'(s)) begin
          head_next = slot_next[s];
        end
      end
    end

    assign next_head = pop ? head_next : head[q];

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

  // A lookup parked at the back is linked behind the old tail of its queue.
  // Its place, and the old head for one parked at the front, are taken from
  // the queue by its one-hot select.
  logic              link_write;
  logic [SLOT_W-1:0] link_slot;
  logic [SLOT_W-1:0] front_next;
  logic              queue_left;

  always_comb begin
    link_slot  = '0;
    front_next = '0;
    queue_left = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (park_select[q]) begin
        link_slot  = link_slot | tail[q];
        front_next = front_next | head[q];
        queue_left = queue_left | ((count[q] - 6'(stage_pop & stage_select[q])) != '0);
      end
    end
  end

  assign link_write = park & ~park_front & queue_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_slots <= '0;
    end else begin
      busy_slots <= busy_slots + 6'(slot_take) - 6'(slot_release);
    end
  end

  logic [SLOTS-1:0] stage_slot_select;
  logic [SLOTS-1:0] link_select;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sm_slot_select[s]    = sm_op.slot == SLOT_W'(s);
      stage_slot_select[s] = stage_pop & stage_slot_one[s];
      link_select[s]       = link_write & (link_slot == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic store;
    logic write;

    // Each lookup owns its slot from S1 to S4, so the slot is written at
    // every S4 of its lookup, and only the parking decides what it means.
    assign store = park & sm_slot_select[s];
    assign write = lookup & sm_slot_select[s];

    xcc_icg u_icg (
      .clk         (clk),
      .enable      (write),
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

    // chain of the lookups of one exchange
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_held[s]       <= 1'b0;
        slot_tail[s]       <= 1'b0;
        slot_prev_valid[s] <= 1'b0;
      end else begin
        if (write) begin
          slot_held[s] <= park;
        end
        if (write && !sm_op.replay) begin
          slot_tail[s] <= park & ~sm_logout;
        end else if (write && !park) begin
          slot_tail[s] <= 1'b0;
        end else if (follow && !sm_op.replay && follow_slot == SLOT_W'(s)) begin
          slot_tail[s] <= 1'b0;
        end
        if (write && !sm_op.replay) begin
          slot_prev_valid[s] <= follow;
        end else if (slot_release && slot_prev[s] == sm_op.slot) begin
          slot_prev_valid[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write && !sm_op.replay) begin
        slot_prev[s] <= follow_slot;
      end
      if (park && sm_slot_select[s]) begin
        slot_queue[s] <= park_queue;
      end
    end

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
      // A LOGOUT that waits behind an earlier one is not aborted by its bump:
      // it replays with the new generation and bumps again. A replay that
      // parks again keeps its mark.
      if (store && !sm_op.replay) begin
        slot_flushed[s] <= 1'b0;
      end else if (mark_valid && slot_parked[s] && slot_counted[s] && slot_gen[s] == mark_gen &&
                   slot_req[s].opcode != OP_LOGOUT) begin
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
