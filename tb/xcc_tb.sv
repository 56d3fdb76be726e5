// ============================================================================
// xcc_tb.sv : self-checking top-level testbench of xcc
// ============================================================================

`timescale 1ns/1ps

module xcc_tb;

  import xcc_ref_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 1.0343;
  real  ring_period_ns = 5.0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // lookup ports in the order rx0, rx1, tx0, tx1
  logic [3:0]   req_valid = '0;
  logic [63:0]  req_data [4];
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [135:0] rsp_data [4];

  wire          mreq_valid;
  logic         mreq_ready = 0;
  wire  [63:0]  mreq_data;
  wire          evict_valid;
  logic         evict_ready = 0;
  wire  [127:0] evict_data;
  logic         fill_val = 0;
  logic [127:0] fill_data = '0;
  logic [4:0]   fill_tag = '0;
  wire          fill_ret;

  wire          abt_valid;
  logic         abt_ready = 0;
  wire  [31:0]  abt_data;

  logic [7:0]   ring_in_data = '0;
  logic         ring_in_bop = 0;
  logic         ring_in_eop = 0;
  logic         ring_in_val = 0;
  wire          ring_in_ret;
  wire  [7:0]   ring_out_data;
  wire          ring_out_bop;
  wire          ring_out_eop;
  wire          ring_out_val;
  logic         ring_out_ret = 0;

  wire  [15:0]  scan_out;

  initial
    for (int port = 0; port < 4; port++)
      req_data[port] = '0;

  xcc dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .rx0_req_valid   (req_valid[0]),
    .rx0_req_ready   (req_ready[0]),
    .rx0_req_data    (req_data[0]),
    .rx0_rsp_valid   (rsp_valid[0]),
    .rx0_rsp_data    (rsp_data[0]),
    .rx1_req_valid   (req_valid[1]),
    .rx1_req_ready   (req_ready[1]),
    .rx1_req_data    (req_data[1]),
    .rx1_rsp_valid   (rsp_valid[1]),
    .rx1_rsp_data    (rsp_data[1]),
    .tx0_req_valid   (req_valid[2]),
    .tx0_req_ready   (req_ready[2]),
    .tx0_req_data    (req_data[2]),
    .tx0_rsp_valid   (rsp_valid[2]),
    .tx0_rsp_data    (rsp_data[2]),
    .tx1_req_valid   (req_valid[3]),
    .tx1_req_ready   (req_ready[3]),
    .tx1_req_data    (req_data[3]),
    .tx1_rsp_valid   (rsp_valid[3]),
    .tx1_rsp_data    (rsp_data[3]),
    .dma_mreq_valid  (mreq_valid),
    .dma_mreq_ready  (mreq_ready),
    .dma_mreq_data   (mreq_data),
    .dma_evict_valid (evict_valid),
    .dma_evict_ready (evict_ready),
    .dma_evict_data  (evict_data),
    .dma_fill_val    (fill_val),
    .dma_fill_data   (fill_data),
    .dma_fill_tag    (fill_tag),
    .dma_fill_ret    (fill_ret),
    .abt_valid       (abt_valid),
    .abt_ready       (abt_ready),
    .abt_data        (abt_data),
    .ring_in_data    (ring_in_data),
    .ring_in_bop     (ring_in_bop),
    .ring_in_eop     (ring_in_eop),
    .ring_in_val     (ring_in_val),
    .ring_in_ret     (ring_in_ret),
    .ring_out_data   (ring_out_data),
    .ring_out_bop    (ring_out_bop),
    .ring_out_eop    (ring_out_eop),
    .ring_out_val    (ring_out_val),
    .ring_out_ret    (ring_out_ret)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  localparam int    INIT_LIMIT    = 2060;
  localparam int    FLUSH_GRACE   = 24;
  localparam int    EVICT_WINDOW  = 16;
  localparam int    STALL_LIMIT   = 20000;
  localparam int    BENCH_NODE    = 'h10;
  localparam int    WIDE_LOGIN    = 1900;

  localparam int REG_ID      = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_LOGOUT  = 'h02;
  localparam int REG_STATUS  = 'h03;
  localparam int REG_HITS    = 'h04;
  localparam int REG_MISSES  = 'h05;
  localparam int REG_ABORTS  = 'h06;
  localparam int REG_BUSIES  = 'h07;

  string     test_name = "";
  bit        trace = 0;
  bit        started = 0;
  longint    cycle = 0;
  longint    cycle_limit = 200000;
  int        errors = 0;
  int        printed = 0;
  bit        finished = 0;
  xcc_ref    model;
  xcc_random rng;
  xcc_random bus_rng;
  xcc_random ring_rng;

  function automatic string port_name(int port);
    case (port)
      0:       return "rx0";
      1:       return "rx1";
      2:       return "tx0";
      default: return "tx1";
    endcase
  endfunction

  function automatic void fail(string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
      printed++;
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  // ==========================================================================
  // Lookup stimulus and bookkeeping
  // ==========================================================================

  typedef struct {
    bit [63:0] data;
    int        expect_status;
    int        label;
    longint    accepted;
  } lookup_t;

  lookup_t    waiting [4][$];
  lookup_t    pending [4][$];
  bit         presenting [4];
  int         gap_percent [4];
  int         next_label = 1;
  int         outcome_status [int];
  bit [127:0] outcome_context [int];
  longint     outcome_cycle [int];
  longint     accept_cycle [int];
  realtime    accept_time [int];
  realtime    rise_time [4];
  longint     answered [4];
  longint     total_accepted = 0;
  longint     total_answered = 0;
  longint     last_progress = 0;
  longint     status_count [256];

  // counters that the registers must match, cleared by a core reset
  longint     count_done = 0;
  longint     count_busy = 0;
  longint     count_fetch = 0;
  longint     count_abort = 0;

  // core cycle of every counted event, in register order, since the core reset
  longint     event_cycles [4][$];

  // Orders stay small where the tests place them and are expanded once a
  // cycle, because every call site of a function is inlined.
  typedef struct {
    int port;
    int op;
    int handle;
    int xid;
    int seq;
    int length;
    int expect_status;
    int label;
  } order_t;

  order_t orders [$];

  function automatic int send(int port, int op, int handle, int xid, int seq = -1, int length = -1,
                              int expect_status = EXPECT_ANY);
    order_t order;
    order = '{port, op, handle, xid, seq, length, expect_status, next_label};
    orders.push_back(order);
    next_label++;
    return order.label;
  endfunction

  function automatic void take_orders();
    while (orders.size() != 0) begin
      order_t  order;
      lookup_t item;
      order = orders.pop_front();
      if (order.seq < 0)
        order.seq = rng.range(0, 65535);
      if (order.length < 0)
        order.length = (order.op == OP_READ || order.op > OP_CLOSE) ? 0 :
                       rng.range(0, model.max_length(order.handle));
      item.data = make_request(order.op, order.handle, order.xid, order.seq, order.length);
      item.expect_status = order.expect_status;
      item.label = order.label;
      item.accepted = -1;
      waiting[order.port].push_back(item);
    end
  endfunction

  function automatic bit lookups_idle();
    if (orders.size() != 0)
      return 0;
    for (int port = 0; port < 4; port++)
      if (waiting[port].size() != 0 || pending[port].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int pending_total();
    int count;
    count = orders.size();
    for (int port = 0; port < 4; port++)
      count += waiting[port].size() + pending[port].size();
    return count;
  endfunction

  function automatic void set_gaps(int percent);
    for (int port = 0; port < 4; port++)
      gap_percent[port] = percent;
  endfunction

  // ==========================================================================
  // DMA engine model state
  // ==========================================================================

  typedef struct {
    int         tag;
    bit         login;
    int         handle;
    int         xid;
    int         slot;
    longint     ready_at;
    int         beats_sent;
  } fetch_t;

  typedef struct {
    int tag;
    int slot;
    int xid;
  } writeback_t;

  typedef struct {
    int         xid;
    bit [127:0] data;
    longint     deadline;
  } evict_check_t;

  fetch_t       fetches [$];
  writeback_t   writebacks [$];
  evict_check_t evict_checks [$];
  bit [127:0]   host_context [int];
  int           host_life [int];
  int           tag_busy [32];
  int           credits = 4;
  int           login_beat = -1;
  int           fill_latency_min = 8;
  int           fill_latency_max = 40;
  int           second_beat_percent = 70;
  int           mreq_stall = 0;
  int           evict_stall = 0;
  int           abt_stall = 0;
  bit           hold_all_fills = 0;
  bit           evict_hold = 0;
  bit           mreq_hold = 0;
  bit           abt_hold = 0;
  int           plru_guard [128][2];
  bit           plru_armed [128];
  int           plru_checked = 0;
  int           plru_victim [128];
  bit           hold_xid [XIDS];
  bit           hold_handle [HANDLES];
  bit           in_host [XIDS];
  bit           clean [XIDS];
  int           fetches_of [XIDS];
  longint       fetch_taken_at [XIDS];
  int           login_fetches_of [HANDLES];
  longint       count_writeback = 0;
  longint       count_evict = 0;
  longint       last_evict_at = -1;
  longint       count_login_fetch = 0;
  int           outstanding_fetches = 0;
  int           most_fetches = 0;
  longint       mreq_offered_at = -1;
  bit           last_mreq_wait = 0;
  bit [63:0]    last_mreq_data = '0;
  bit           last_evict_wait = 0;
  bit [127:0]   last_evict_data = '0;
  bit           last_abt_wait = 0;
  int           last_writeback_xid = -1;
  bit [31:0]    last_abt_data = '0;
  int           abort_records_of [XIDS];

  function automatic int tags_in_use();
    int count;
    count = 0;
    for (int tag = 0; tag < 32; tag++)
      if (tag_busy[tag] != 0)
        count++;
    return count;
  endfunction

  function automatic bit dma_idle();
    return fetches.size() == 0 && writebacks.size() == 0 && tags_in_use() == 0 && credits == 4 &&
           !mreq_valid && !evict_valid && evict_checks.size() == 0;
  endfunction

  function automatic bit fetch_outstanding(int xid);
    foreach (fetches[index])
      if (!fetches[index].login && fetches[index].xid == xid)
        return 1;
    return 0;
  endfunction

  function automatic bit fetch_held(fetch_t item);
    if (hold_all_fills)
      return 1;
    return item.login ? hold_handle[item.handle] : hold_xid[item.xid];
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int     core_low_edges = 0;
  longint core_reset_cycle = -100;
  bit     core_reset_mark = 0;
  int     core_high_edges = 0;
  bit     core_ready_seen = 0;
  bit     core_quiet = 1;
  longint init_done_cycle = -1;
  int     init_cycles = 0;
  int     core_resets = 0;

  // req_valid and req_ready at the first two edges that sample core_rst_n low
  logic [3:0] reset_edge_valid [2];
  logic [3:0] reset_edge_ready [2];
  bit         reset_offer = 0;

  // times of the last core edges, for the crossing window of a ring command
  localparam int EDGE_HISTORY = 16384;
  realtime core_edge_time [EDGE_HISTORY];

  // flush requests that arrive from the ring domain
  typedef struct {
    int kind;
    int value;
  } ring_action_t;

  ring_action_t ring_actions [$];

  // ==========================================================================
  // Core-domain bench step
  // ==========================================================================

  function automatic void core_reset_start();
    for (int port = 0; port < 4; port++) begin
      waiting[port].delete();
      pending[port].delete();
      presenting[port] = 0;
    end
    fetches.delete();
    writebacks.delete();
    evict_checks.delete();
    for (int tag = 0; tag < 32; tag++)
      tag_busy[tag] = 0;
    for (int xid = 0; xid < XIDS; xid++) begin
      in_host[xid] = 0;
      clean[xid] = 0;
    end
    credits = 4;
    login_beat = -1;
    outstanding_fetches = 0;
    last_mreq_wait = 0;
    last_evict_wait = 0;
    last_abt_wait = 0;
    mreq_offered_at = -1;
    count_done = 0;
    count_busy = 0;
    count_fetch = 0;
    count_abort = 0;
    for (int event_kind = 0; event_kind < 4; event_kind++)
      event_cycles[event_kind].delete();
    ring_actions.delete();
    core_reset_mark = 1;
    model.reset_core();
    core_ready_seen = 0;
    init_done_cycle = -1;
    core_resets++;
  endfunction

  // one response, checked and applied; quiet when trying an order
  function automatic bit take_response(int port, int index, bit report);
    lookup_t    item;
    bit [135:0] response;
    string      message;
    item = pending[port][index];
    response = rsp_data[port];
    message = model.check(item.data, item.accepted, response, cycle, item.expect_status);
    if (message != "") begin
      if (report) begin
        fail($sformatf("%s answered %s with %s %s (taken at %0d): %s", port_name(port),
                       request_text(item.data), status_name(int'(response[7:0])),
                       context_text(response[135:8]), item.accepted, message));
        model.quarantine(req_xid(item.data), cycle);
      end
      return 0;
    end
    return 1;
  endfunction

  function automatic void record_response(int port, int index);
    lookup_t item;
    int      status;
    item = pending[port][index];
    status = int'(rsp_data[port][7:0]);
    if (trace)
      note($sformatf("answer %s %s: %s %s", port_name(port), request_text(item.data), status_name(status),
                     context_text(rsp_data[port][135:8])));
    outcome_status[item.label] = status;
    outcome_context[item.label] = rsp_data[port][135:8];
    outcome_cycle[item.label] = cycle;
    status_count[status]++;
    if (status == ST_DONE) begin
      count_done++;
      event_cycles[EVENT_HIT].push_back(cycle);
      model.count_event(EVENT_HIT);
    end
    if (status == ST_BUSY) begin
      count_busy++;
      event_cycles[EVENT_BUSY].push_back(cycle);
      model.count_event(EVENT_BUSY);
    end
    if (status == ST_OPENED || ((status == ST_DONE || status == ST_FILLED) && req_op(item.data) != OP_READ))
      clean[req_xid(item.data)] = 0;
    model.note_response(item.data, cycle);
    answered[port]++;
    total_answered++;
  endfunction

  // rsp_valid is a register output: its rise, not the next sampling edge,
  // marks the answer
  always @(posedge rsp_valid[0]) rise_time[0] = $realtime;
  always @(posedge rsp_valid[1]) rise_time[1] = $realtime;
  always @(posedge rsp_valid[2]) rise_time[2] = $realtime;
  always @(posedge rsp_valid[3]) rise_time[3] = $realtime;

  task automatic check_responses();
    int         ports [4];
    int         indexes [4];
    int         count;
    bit         done [4];
    count = 0;

    // match each response to the oldest request of its exchange on the port
    for (int port = 0; port < 4; port++)
      if (rsp_valid[port] === 1'b1) begin
        int xid;
        int found;
        bit logged_out;
        xid = int'(rsp_data[port][135:124]);
        found = -1;
        logged_out = int'(rsp_data[port][7:0]) == ST_LOGGED_OUT;

        // A LOGOUT's xid field is ignored, so its answer may pass the
        // lookups of that xid and be passed by them. LOGGED_OUT is matched to
        // the oldest LOGOUT, other answers skip it.
        for (int index = 0; index < pending[port].size(); index++)
          if (req_xid(pending[port][index].data) == xid &&
              (req_op(pending[port][index].data) == OP_LOGOUT) == logged_out) begin
            found = index;
            break;
          end
        if (found < 0)
          for (int index = 0; index < pending[port].size(); index++)
            if (req_xid(pending[port][index].data) == xid) begin
              found = index;
              break;
            end
        if (found < 0)
          fail($sformatf("%s gave a response for x=%0d with no request of that exchange outstanding",
                         port_name(port), xid));
        else begin
          ports[count] = port;
          indexes[count] = found;
          count++;
        end
      end
      else if (rsp_valid[port] !== 1'b0)
        fail($sformatf("%s rsp_valid is unknown", port_name(port)));

    for (int member = 0; member < 4; member++)
      done[member] = 0;

    // responses of one exchange in one cycle may stand in either order
    for (int first = 0; first < count; first++) begin
      int group [4];
      int size;
      int xid;
      if (done[first])
        continue;
      xid = int'(rsp_data[ports[first]][135:124]);
      size = 0;
      for (int member = first; member < count; member++)
        if (!done[member] && int'(rsp_data[ports[member]][135:124]) == xid) begin
          group[size++] = member;
          done[member] = 1;
        end
      if (size == 1) begin
        void'(take_response(ports[first], indexes[first], 1));
        record_response(ports[first], indexes[first]);
      end else begin
        int             order [4];
        int             handles [4];
        bit             passed;
        exchange_save_t saved;
        for (int member = 0; member < 4; member++)
          handles[member] = model.owner[xid];
        for (int member = 0; member < size; member++)
          handles[member] = req_handle(pending[ports[group[member]]][indexes[group[member]]].data);
        passed = 0;
        for (int code = 0; code < 256 && !passed; code++) begin
          bit used [4];
          bit valid;
          valid = 1;
          for (int member = 0; member < 4; member++)
            used[member] = 0;
          for (int member = 0; member < size; member++) begin
            order[member] = (code >> (2 * member)) & 3;
            if (order[member] >= size || used[order[member]])
              valid = 0;
            else
              used[order[member]] = 1;
          end
          if (!valid || (code >> (2 * size)) != 0)
            continue;
          saved = model.save(xid, handles);
          passed = 1;
          for (int member = 0; member < size && passed; member++)
            passed = take_response(ports[group[order[member]]], indexes[group[order[member]]], 0);
          if (!passed)
            model.restore(saved);
        end
        if (!passed)
          for (int member = 0; member < size; member++)
            void'(take_response(ports[group[member]], indexes[group[member]], 1));
        for (int member = 0; member < size; member++)
          record_response(ports[group[member]], indexes[group[member]]);
      end
    end

    for (int member = 0; member < count; member++)
      pending[ports[member]].delete(indexes[member]);
    if (count > 0)
      last_progress = cycle;
  endtask

  // miss requests, write-backs and evicts
  task automatic check_dma();
    // credits come back one a cycle
    if (fill_ret === 1'b1) begin
      credits++;
      if (credits > 4)
        fail($sformatf("dma_fill_ret returned a credit beyond the four that the engine holds"));
    end

    // an evict is offered only after its write-back request was taken
    if (evict_valid === 1'b1 && writebacks.size() == 0)
      fail("dma_evict_valid is high with no write-back request accepted and unpaired");

    if (last_mreq_wait && (mreq_valid !== 1'b1 || mreq_data !== last_mreq_data))
      fail("dma_mreq changed or dropped before it was accepted");
    if (last_evict_wait && (evict_valid !== 1'b1 || evict_data !== last_evict_data))
      fail("dma_evict changed or dropped before it was accepted");

    if (mreq_valid === 1'b1 && mreq_offered_at < 0)
      mreq_offered_at = cycle;

    // evict transfer pairs with the oldest write-back request
    if (evict_valid === 1'b1 && evict_ready && writebacks.size() != 0) begin
      writeback_t   item;
      evict_check_t check;
      item = writebacks.pop_front();
      if (int'(evict_data[127:116]) != item.xid || int'(evict_data[115:105]) != (item.slot >> 12))
        fail($sformatf("evict carries %s, its write-back request named x=%0d slot=%07h",
                       context_text(evict_data), item.xid, item.slot));
      host_context[item.slot] = evict_data;
      host_life[item.slot] = model.life[item.xid];
      in_host[item.xid] = 1;
      check.xid = item.xid;
      check.data = evict_data;
      check.deadline = cycle + EVICT_WINDOW;
      evict_checks.push_back(check);
      tag_busy[item.tag] = 0;
      count_evict++;
      last_evict_at = cycle;
    end

    if (trace && mreq_valid === 1'b1 && mreq_ready)
      note($sformatf("mreq kind %0d tag %0d slot %07h x=%0d", mreq_data[63:62], mreq_data[61:57], mreq_data[56:32],
                     mreq_data[31:20]));
    if (trace && evict_valid === 1'b1 && evict_ready)
      note($sformatf("evict %s", context_text(evict_data)));
    if (trace && abt_valid === 1'b1 && abt_ready)
      note($sformatf("abort x=%0d h=%0d reason %0d", abt_data[31:20], abt_data[19:9], abt_data[8:7]));
    if (trace && fill_val)
      note($sformatf("fill tag %0d", fill_tag));

    // miss request taken
    if (mreq_valid === 1'b1 && mreq_ready) begin
      int kind;
      int tag;
      int slot;
      int xid;
      kind = int'(mreq_data[63:62]);
      tag = int'(mreq_data[61:57]);
      slot = int'(mreq_data[56:32]);
      xid = int'(mreq_data[31:20]);
      if (mreq_data[19:0] != 0)
        fail($sformatf("miss request %016h has non-zero bits [19:0]", mreq_data));
      if (tag >= MISS_ENTRIES)
        fail($sformatf("miss request names entry %0d of %0d", tag, MISS_ENTRIES));
      else if (tag_busy[tag] != 0 && kind != 3)
        fail($sformatf("miss request reuses entry %0d, which is still outstanding", tag));
      case (kind)
        0, 2: begin
          int handle;
          handle = (slot >> 12) & 'h7ff;
          if ((slot >> 23) != 0 || (slot & 'hfff) != xid)
            fail($sformatf("miss request kind %0d names slot %07h for x=%0d", kind, slot, xid));
          if ((model.state[xid] == X_FREE || model.owner[xid] != handle) && !model.quarantined[xid]) begin
            fail($sformatf("%s of x=%0d h=%0d, which is not open for that login",
                           kind == 0 ? "fetch" : "write-back", xid, handle));
            model.quarantine(xid, cycle);
          end
          if (kind == 0) begin
            fetch_t item;
            if ((!host_life.exists(slot) || host_life[slot] != model.life[xid]) && !model.quarantined[xid])
              fail($sformatf("fetch of x=%0d h=%0d, whose context was never written back", xid, handle));
            if (model.state[xid] == X_FLUSHED && mreq_offered_at - model.flush_cycle[xid] > FLUSH_GRACE)
              fail($sformatf("fetch of x=%0d offered at %0d, after its login was flushed at %0d", xid,
                             mreq_offered_at, model.flush_cycle[xid]));
            item.tag = tag;
            item.login = 0;
            item.handle = handle;
            item.xid = xid;
            item.slot = slot;
            item.ready_at = cycle + bus_rng.range(fill_latency_min, fill_latency_max);
            item.beats_sent = 0;
            fetches.push_back(item);
            in_host[xid] = 0;
            clean[xid] = 1;
            fetches_of[xid]++;
            fetch_taken_at[xid] = cycle;
            count_fetch++;
            event_cycles[EVENT_MISS].push_back(cycle);
            model.count_event(EVENT_MISS);
            outstanding_fetches++;
          end else begin
            writeback_t item;
            item.tag = tag;
            item.slot = slot;
            item.xid = xid;
            writebacks.push_back(item);
            count_writeback++;
            last_writeback_xid = xid;
          end
          tag_busy[tag] = kind + 1;

          // the two exchanges used last in a set are never its victim
          if (kind == 2)
            plru_victim[xid % 128] = xid;
          if (kind == 2 && plru_armed[xid % 128]) begin
            if (xid == plru_guard[xid % 128][0] || xid == plru_guard[xid % 128][1])
              fail($sformatf("write-back of x=%0d, one of the two exchanges used last in set %0d", xid, xid % 128));
            plru_armed[xid % 128] = 0;
            plru_checked++;
          end
        end
        1: begin
          fetch_t item;
          int handle;
          handle = slot & 'h7ff;
          if ((slot >> 11) != 0)
            fail($sformatf("login fetch %016h has non-zero bits [56:43]", mreq_data));
          item.tag = tag;
          item.login = 1;
          item.handle = handle;
          item.xid = 0;
          item.slot = slot;
          item.ready_at = cycle + bus_rng.range(fill_latency_min, fill_latency_max);
          item.beats_sent = 0;
          fetches.push_back(item);
          tag_busy[tag] = 2;
          login_fetches_of[handle]++;
          count_login_fetch++;
          count_fetch++;
          event_cycles[EVENT_MISS].push_back(cycle);
          model.count_event(EVENT_MISS);
          outstanding_fetches++;
        end
        default:
          fail($sformatf("miss request %016h uses kind 3", mreq_data));
      endcase
      if (tags_in_use() > MISS_ENTRIES)
        fail($sformatf("%0d fetches and write-backs outstanding", tags_in_use()));
      if (outstanding_fetches > most_fetches)
        most_fetches = outstanding_fetches;
      mreq_offered_at = -1;
    end

    // evicted contexts must match the model once its updates have been answered
    for (int index = evict_checks.size() - 1; index >= 0; index--) begin
      evict_check_t check;
      check = evict_checks[index];
      if (model.quarantined[check.xid] ||
          (model.state[check.xid] != X_FREE && model.exchange_context[check.xid] == check.data))
        evict_checks.delete(index);
      else if (cycle > check.deadline) begin
        fail($sformatf("evicted context %s of x=%0d differs from the model's %s", context_text(check.data),
                       check.xid, context_text(model.exchange_context[check.xid])));
        evict_checks.delete(index);
      end
    end

    last_mreq_wait = mreq_valid === 1'b1 && !mreq_ready;
    last_mreq_data = mreq_data;
    last_evict_wait = evict_valid === 1'b1 && !evict_ready;
    last_evict_data = evict_data;
  endtask

  task automatic check_aborts();
    if (last_abt_wait && (abt_valid !== 1'b1 || abt_data !== last_abt_data))
      fail("abort record changed or dropped before it was accepted");
    if (abt_valid === 1'b1 && abt_ready) begin
      string message;
      message = model.abort_record(abt_data, cycle);
      if (message != "")
        fail(message);
      abort_records_of[int'(abt_data[31:20])]++;
      count_abort++;
      event_cycles[EVENT_ABORT].push_back(cycle);
      model.count_event(EVENT_ABORT);
      last_progress = cycle;
    end
    last_abt_wait = abt_valid === 1'b1 && !abt_ready;
    last_abt_data = abt_data;
  endtask

  // next fill beat, under credit; a login's second beat follows its first
  task automatic drive_fill();
    fill_val <= 0;
    if (credits == 0)
      return;
    if (login_beat >= 0) begin
      if (bus_rng.percent(second_beat_percent)) begin
        fill_val <= 1;
        fill_tag <= 5'(fetches[login_beat].tag);
        fill_data <= model.login_host[fetches[login_beat].handle][255:128];
        credits--;
        tag_busy[fetches[login_beat].tag] = 0;
        fetches.delete(login_beat);
        login_beat = -1;
        outstanding_fetches--;
      end
      return;
    end
    begin
      int choices [$];
      for (int index = 0; index < fetches.size(); index++)
        if (fetches[index].ready_at <= cycle && !fetch_held(fetches[index]))
          choices.push_back(index);
      if (choices.size() != 0) begin
        int index;
        index = choices[bus_rng.range(0, choices.size() - 1)];
        fill_val <= 1;
        fill_tag <= 5'(fetches[index].tag);
        credits--;
        if (fetches[index].login) begin
          fill_data <= model.login_host[fetches[index].handle][127:0];
          login_beat = index;
        end else begin
          fill_data <= host_context.exists(fetches[index].slot) ? host_context[fetches[index].slot] : '0;
          tag_busy[fetches[index].tag] = 0;
          fetches.delete(index);
          outstanding_fetches--;
        end
      end
    end
  endtask

  task automatic drive_ports();
    take_orders();
    for (int port = 0; port < 4; port++) begin
      if (presenting[port])
        continue;
      if (waiting[port].size() != 0 && !bus_rng.percent(gap_percent[port])) begin
        req_valid[port] <= 1;
        req_data[port] <= waiting[port][0].data;
        presenting[port] = 1;
      end else
        req_valid[port] <= 0;
    end
  endtask

  always @(posedge core_clk) begin : core_step
    bit low;
    bit shadow;
    bit functional;
    cycle++;
    core_edge_time[cycle % EDGE_HISTORY] = $realtime;

    // reset phases as seen at the port register
    low = core_rst_n !== 1'b1;
    if (low) begin
      core_low_edges++;
      core_high_edges = -1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (low && core_low_edges == 1) begin
      core_reset_start();
      core_reset_cycle = cycle;
    end
    if (cycle - core_reset_cycle < 2) begin
      reset_edge_valid[cycle - core_reset_cycle] = req_valid;
      reset_edge_ready[cycle - core_reset_cycle] = req_ready;
    end

    // the two edges after the reset reaches the port register belong to
    // the traffic before it, also for a reset of one cycle
    shadow = cycle - core_reset_cycle < 2;
    core_quiet = low || core_high_edges <= 1;
    functional = !low && core_high_edges >= 2 && core_ready_seen;

    // initialization ends when the ports become ready together
    if (!low && core_high_edges >= 2 && !core_ready_seen && req_ready !== 4'b0000) begin
      if (req_ready !== 4'b1111)
        fail($sformatf("req_ready rose on only some ports (%b) after initialization", req_ready));
      core_ready_seen = 1;
      init_done_cycle = cycle;
      init_cycles = core_high_edges;
      if (core_high_edges > INIT_LIMIT)
        fail($sformatf("initialization took %0d cycles after core_rst_n was seen high", core_high_edges));
      functional = 1;
    end
    if (!low && !core_ready_seen && core_high_edges > INIT_LIMIT + 1 && core_high_edges % 1000 == 0)
      fail($sformatf("req_ready still low %0d cycles after core_rst_n was seen high", core_high_edges));

    // every output idle in reset and until initialization ends
    if (!shadow && !functional) begin
      if (req_ready !== 4'b0000)
        fail($sformatf("req_ready is %b while the core is in reset or initializing", req_ready));
      if (rsp_valid !== 4'b0000 || mreq_valid !== 1'b0 || evict_valid !== 1'b0 || abt_valid !== 1'b0 ||
          fill_ret !== 1'b0)
        fail($sformatf("outputs active in reset or initialization: rsp %b mreq %b evict %b abt %b ret %b",
                       rsp_valid, mreq_valid, evict_valid, abt_valid, fill_ret));
    end

    if (functional) begin
      // requests taken
      for (int port = 0; port < 4; port++)
        if (req_valid[port] && req_ready[port] === 1'b1) begin
          lookup_t item;
          item = waiting[port].pop_front();
          item.accepted = cycle;
          accept_cycle[item.label] = cycle;
          accept_time[item.label] = $realtime;
          if (trace)
            note($sformatf("take %s %s", port_name(port), request_text(item.data)));
          pending[port].push_back(item);
          model.note_accept(item.data);
          presenting[port] = 0;
          total_accepted++;
          last_progress = cycle;
        end
      check_responses();
      check_dma();
      check_aborts();
      while (ring_actions.size() != 0) begin
        ring_action_t action;
        int count;
        action = ring_actions.pop_front();
        if (action.kind == 0)
          count = model.flush_link(action.value, FLUSH_PENDING, cycle);
        else
          count = model.flush_login(action.value, REASON_REGISTER, FLUSH_PENDING, cycle);
        note($sformatf("%s %0d flushed %0d open exchanges", action.kind == 0 ? "link-down of link" :
                       "register logout of h=", action.value, count));
      end
      if (pending_total() == 0)
        last_progress = cycle;
      if (pending_total() != 0 && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no request taken or answered for %0d cycles", STALL_LIMIT));
        note($sformatf("req_ready %b, mreq_valid %b, evict_valid %b, abt_valid %b, %0d fetches, %0d write-backs, %0d credits",
                       req_ready, mreq_valid, evict_valid, abt_valid, fetches.size(), writebacks.size(), credits));
        for (int port = 0; port < 4; port++)
          for (int index = 0; index < pending[port].size(); index++)
            note($sformatf("outstanding on %s: %s taken at %0d", port_name(port), request_text(pending[port][index].data),
                           pending[port][index].accepted));
        finish_run();
      end
    end else if (shadow) begin
      // transfers in the first reset cycles belong to the dropped traffic
      for (int port = 0; port < 4; port++)
        presenting[port] = 0;
    end

    // drive the next cycle; a test can keep the requests offered at the
    // first reset edge up for one more edge
    if (shadow) begin
      if (!reset_offer || cycle != core_reset_cycle)
        req_valid <= '0;
      fill_val <= 0;
    end else begin
      drive_ports();
      if (functional)
        drive_fill();
      else
        fill_val <= 0;
    end
    mreq_ready <= functional && !mreq_hold && !bus_rng.percent(mreq_stall);
    evict_ready <= functional && !evict_hold && !bus_rng.percent(evict_stall);
    abt_ready <= functional && !abt_hold && !bus_rng.percent(abt_stall);

    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Register ring node model
  // ==========================================================================

  typedef struct {
    int         length;
    bit [9:0]   flits [16];
  } packet_t;

  typedef struct {
    int         code;
    int         address;
    bit [31:0]  data;
    bit [31:0]  mask;
    int         resident_low;
    int         resident_high;
    bit         may_drop;
    bit         kept;
    bit         live;
    bit         init_status;
    longint     low;
    int         label;
    longint     issued;
    bit         timed;
  } ring_command_t;

  bit [10:0]     ring_tx [$];
  ring_command_t ring_pending [$];
  packet_t       forward_expect [$];
  packet_t       ring_rx;
  int            ring_credits = 4;
  int            ring_gap_percent = 0;
  int            ring_return_percent = 60;
  int            down_held = 0;
  int            ring_low_edges = 0;
  int            ring_high_edges = 0;
  longint        ring_cycle = 0;
  int            ring_answers = 0;
  int            ring_forwarded = 0;
  int            ring_label = 1;
  bit            ring_keep = 0;
  bit            ring_live = 0;
  int            status_entries_low = 0;
  int            core_low_ring_edges = 0;
  bit [31:0]     ring_result [int];
  int            ring_result_code [int];

  // Bit 10 of a ring_tx entry marks the last flit of a timed command. The
  // bench keeps the ring edge that took it and the edge that brought the
  // first flit of its answer.
  bit            ring_timed = 0;
  bit            timed_last_driven = 0;
  realtime       timed_transfer_time = 0;
  realtime       timed_answer_time = 0;
  bit            timed_transfer_seen = 0;
  bit            timed_answer_seen = 0;
  realtime       ring_rx_start_time = 0;

  function automatic void ring_reset_start();
    ring_orders.delete();
    ring_tx.delete();
    ring_pending.delete();
    forward_expect.delete();
    ring_rx.length = 0;
    ring_credits = 4;
    down_held = 0;
  endfunction

  function automatic void ring_answer(packet_t packet);
    ring_command_t command;
    int            code;
    int            address;
    bit [31:0]     data;
    code = int'(packet.flits[2][7:0]);
    address = int'(packet.flits[3][7:0]);
    data = '0;
    if (packet.length >= 8)
      data = {packet.flits[7][7:0], packet.flits[6][7:0], packet.flits[5][7:0], packet.flits[4][7:0]};
    ring_answers++;

    // commands dropped by a reset may go unanswered
    while (ring_pending.size() != 0 && ring_pending[0].may_drop &&
           !(ring_pending[0].code == code && (ring_pending[0].address == address || ring_pending[0].address < 0)))
      void'(ring_pending.pop_front());
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring answer code %02h address %02h with no command outstanding", code, address));
      return;
    end
    command = ring_pending.pop_front();
    if (code != command.code || (command.address >= 0 && address != command.address)) begin
      fail($sformatf("ring answer code %02h address %02h, expected code %02h address %02h", code, address,
                     command.code, command.address));
      return;
    end
    if (packet.length != (code == 'h81 ? 8 : 4))
      fail($sformatf("ring answer code %02h has %0d flits", code, packet.length));
    if (command.timed) begin
      timed_answer_time = ring_rx_start_time;
      timed_answer_seen = 1;
    end
    ring_result[command.label] = data;
    ring_result_code[command.label] = code;
    if (code == 'h81 && (data & command.mask) != (command.data & command.mask))
      fail($sformatf("register %02h read %08h, expected %08h under mask %08h", address, data, command.data,
                     command.mask));
    if (command.resident_high >= 0 && (int'(data[22:16]) < command.resident_low ||
                                       int'(data[22:16]) > command.resident_high))
      fail($sformatf("STATUS shows %0d resident logins, expected %0d to %0d", data[22:16],
                     command.resident_low, command.resident_high));

    // a STATUS read during initialization shows nothing resident or running
    if (command.init_status && code == 'h81 && !core_ready_seen && (data & 32'h007f_1f03) != 0)
      fail($sformatf("STATUS read %08h during initialization, expected zero in every field", data));

    // registers read while lookups run lie between the counts at the
    // command and at its answer
    if (command.live && code == 'h81) begin
      if (address == REG_STATUS) begin
        if (data[0] != 1'b1 || int'(data[12:8]) < status_entries_low || int'(data[12:8]) > MISS_ENTRIES)
          fail($sformatf("STATUS read %08h while lookups run, expected initialized and %0d to %0d miss entries",
                         data, status_entries_low, MISS_ENTRIES));
      end else if (longint'(data) < command.low || longint'(data) > counter_value(address) + 2)
        fail($sformatf("register %02h read %0d while lookups run, expected %0d to %0d", address, data,
                       command.low, counter_value(address) + 2));
    end
  endfunction

  function automatic longint counter_value(int address);
    case (address)
      REG_HITS:   return model.counter[EVENT_HIT];
      REG_MISSES: return model.counter[EVENT_MISS];
      REG_ABORTS: return model.counter[EVENT_ABORT];
      REG_BUSIES: return model.counter[EVENT_BUSY];
      default:    return 0;
    endcase
  endfunction

  function automatic void ring_packet_done(packet_t packet);
    if (packet.length >= 4 && int'(packet.flits[0][7:0]) == BENCH_NODE && int'(packet.flits[1][7:0]) == NODE_ID) begin
      ring_answer(packet);
      return;
    end
    if (forward_expect.size() == 0) begin
      fail($sformatf("ring packet to node %02h from %02h that nobody sent", packet.flits[0][7:0],
                     packet.flits[1][7:0]));
      return;
    end
    begin
      packet_t expected;
      bit      same;
      expected = forward_expect.pop_front();
      same = expected.length == packet.length;
      for (int index = 0; index < packet.length && same; index++)
        same = expected.flits[index] == packet.flits[index];
      if (!same)
        fail($sformatf("forwarded packet to node %02h differs from the one sent (%0d flits, sent %0d)",
                       packet.flits[0][7:0], packet.length, expected.length));
      ring_forwarded++;
    end
  endfunction

  always @(posedge ring_clk) begin : ring_step
    bit low;
    bit shadow;
    bit quiet;
    ring_cycle++;

    low = ring_rst_n !== 1'b1;
    if (low) begin
      ring_low_edges++;
      ring_high_edges = -1;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (low && ring_low_edges == 1)
      ring_reset_start();
    shadow = low && ring_low_edges < 3;
    quiet = (low && !shadow) || (!low && ring_high_edges <= 1);

    // commands that meet a core reset may be dropped; one still unanswered
    // long after the reset is taken as dropped
    // a core reset shorter than a ring cycle still marks the commands in
    // flight, which it may drop
    if (core_quiet || core_reset_mark)
      for (int index = 0; index < ring_pending.size(); index++) begin
        if (!ring_pending[index].kept)
          ring_pending[index].may_drop = 1;
        ring_pending[index].issued = ring_cycle;
      end
    else
      while (ring_pending.size() != 0 && ring_pending[0].may_drop && ring_cycle - ring_pending[0].issued > 400)
        void'(ring_pending.pop_front());
    core_reset_mark = 0;

    if (quiet && (ring_out_val !== 1'b0 || ring_in_ret !== 1'b0))
      fail($sformatf("ring_out_val %b ring_in_ret %b during ring reset", ring_out_val, ring_in_ret));

    // the node takes no flit while it sees the core in reset
    if (core_rst_n !== 1'b1)
      core_low_ring_edges++;
    else
      core_low_ring_edges = 0;
    if (core_low_ring_edges >= 6 && ring_in_ret !== 1'b0)
      fail($sformatf("ring_in_ret returned a credit %0d ring cycles into a core reset", core_low_ring_edges));

    if (!low && !quiet) begin
      // credits from xcc for its input buffer
      if (ring_in_ret === 1'b1) begin
        ring_credits++;
        if (ring_credits > 4)
          fail("ring_in_ret returned more than four credits");
      end

      // flits from xcc into the next node's buffer
      if (ring_out_val === 1'b1) begin
        down_held++;
        if (down_held > 4)
          fail("xcc sent a ring flit without a credit");
        if (ring_out_bop && ring_rx.length != 0) begin
          fail("ring packet started before the previous one ended");
          ring_rx.length = 0;
        end
        if (ring_out_bop)
          ring_rx_start_time = $realtime;
        if (!ring_out_bop && ring_rx.length == 0)
          fail("ring flit outside a packet");
        else if (ring_rx.length < 16)
          ring_rx.flits[ring_rx.length++] = {ring_out_bop, ring_out_eop, ring_out_data};
        if (ring_out_eop && ring_rx.length != 0) begin
          ring_packet_done(ring_rx);
          ring_rx.length = 0;
        end
      end else if (ring_out_val !== 1'b0)
        fail("ring_out_val is unknown");
    end

    // the node takes the timed command's last flit at this edge
    if (timed_last_driven && !low) begin
      timed_transfer_time = $realtime;
      timed_transfer_seen = 1;
    end
    timed_last_driven = 0;

    // next cycle
    take_ring_orders();
    ring_out_ret <= 0;
    ring_in_val <= 0;
    if (!low) begin
      if (down_held > 0 && ring_rng.percent(ring_return_percent)) begin
        ring_out_ret <= 1;
        down_held--;
      end
      if (ring_tx.size() != 0 && ring_credits > 0 && !ring_rng.percent(ring_gap_percent)) begin
        bit [10:0] flit;
        flit = ring_tx.pop_front();
        timed_last_driven = flit[10];
        ring_in_val <= 1;
        ring_in_bop <= flit[9];
        ring_in_eop <= flit[8];
        ring_in_data <= flit[7:0];
        ring_credits--;
      end
    end
  end

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  typedef enum int {RING_READ, RING_WRITE, RING_BAD, RING_FOREIGN} ring_order_e;

  typedef struct {
    ring_order_e kind;
    int          address;
    bit [31:0]   data;
    bit [31:0]   mask;
    int          count;
    int          command_code;
    int          resident_low;
    bit          may_drop;
    bit          kept;
    bit          live;
    int          label;
    bit          timed;
  } ring_order_t;

  ring_order_t ring_orders [$];

  function automatic int ring_order(ring_order_e kind, int address, bit [31:0] data, bit [31:0] mask,
                                    int count = 0, int command_code = 0, int resident_low = -1);
    ring_order_t order;
    order = '{kind, address, data, mask, count, command_code, resident_low, core_quiet && !ring_keep, ring_keep,
              ring_live, ring_label, ring_timed};
    ring_orders.push_back(order);
    ring_label++;
    return order.label;
  endfunction

  function automatic int ring_read(int address, bit [31:0] data = 0, bit [31:0] mask = 0);
    return ring_order(RING_READ, address, data, mask);
  endfunction

  // a write whose flush (kind 0 link-down, 1 logout) the model applies at once,
  // as it does FREEZE
  function automatic int ring_write(int address, bit [31:0] data, int action_kind = -1, int action_value = 0);
    if (address == REG_CONTROL)
      model.control_write(data);
    if (action_kind >= 0) begin
      ring_action_t action;
      action.kind = action_kind;
      action.value = action_value;
      ring_actions.push_back(action);
    end
    return ring_order(RING_WRITE, address, data, 0);
  endfunction

  // a malformed command, answered 0x8f
  function automatic void ring_bad(int count, int command_code, int address);
    void'(ring_order(RING_BAD, address, 0, 0, count, command_code));
  endfunction

  // a packet for another node, forwarded unchanged
  function automatic void ring_foreign();
    void'(ring_order(RING_FOREIGN, 0, 0, 0));
  endfunction

  function automatic void take_ring_orders();
    while (ring_orders.size() != 0) begin
      ring_order_t   order;
      ring_command_t command;
      bit [7:0]      flits [16];
      int            count;
      order = ring_orders.pop_front();
      if (order.kind == RING_FOREIGN) begin
        packet_t packet;
        int      node;
        do
          node = rng.range(1, 255);
        while (node == NODE_ID || node == BENCH_NODE);
        packet.length = rng.range(2, 9);
        for (int index = 0; index < packet.length; index++) begin
          bit [7:0] value;
          value = index == 0 ? 8'(node) : 8'(rng.range(0, 255));
          packet.flits[index] = {index == 0, index == packet.length - 1, value};
          ring_tx.push_back(packet.flits[index]);
        end
        forward_expect.push_back(packet);
        continue;
      end
      command.code = order.kind == RING_READ ? 'h81 : (order.kind == RING_WRITE ? 'h82 : 'h8f);
      command.address = order.address;
      command.data = order.kind == RING_READ ? order.data : '0;
      command.mask = order.kind == RING_READ ? order.mask : '0;
      command.resident_low = order.resident_low;
      command.resident_high = order.resident_low >= 0 ? LOGIN_ENTRIES : -1;
      command.kept = order.kept;
      command.may_drop = !order.kept && (order.may_drop || core_quiet);
      command.live = order.live;
      command.init_status = order.kind == RING_READ && order.address == REG_STATUS && !core_ready_seen;
      command.low = counter_value(order.address);
      command.label = order.label;
      command.issued = ring_cycle;
      command.timed = order.timed;
      flits[0] = 8'(NODE_ID);
      flits[1] = 8'(BENCH_NODE);
      flits[2] = order.kind == RING_READ ? 8'h01 : (order.kind == RING_WRITE ? 8'h02 : 8'(order.command_code));
      flits[3] = 8'(order.address);
      flits[4] = order.data[7:0];
      flits[5] = order.data[15:8];
      flits[6] = order.data[23:16];
      flits[7] = order.data[31:24];
      count = order.kind == RING_READ ? 4 : (order.kind == RING_WRITE ? 8 : order.count);
      if (order.kind == RING_BAD) begin
        for (int index = 4; index < 16; index++)
          flits[index] = 8'(rng.range(0, 255));
        if (count < 4)
          command.address = 0;
      end
      for (int index = 0; index < count; index++)
        ring_tx.push_back({order.timed && index == count - 1, index == 0, index == count - 1, flits[index]});
      ring_pending.push_back(command);
    end
  endfunction

  function automatic bit ring_idle();
    return ring_orders.size() == 0 && ring_tx.size() == 0 && ring_pending.size() == 0 && forward_expect.size() == 0;
  endfunction

  // ==========================================================================
  // Waiting and settling
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every other wait runs in one waiter process, so that the many call
  // sites stay small after the tasks are inlined.
  typedef enum int {
    WAIT_DRAIN,
    WAIT_RING,
    WAIT_SETTLE,
    WAIT_LABEL,
    WAIT_RING_LABEL,
    WAIT_FETCH,
    WAIT_LOGIN_FETCH,
    WAIT_ABORTS,
    WAIT_FETCHES,
    WAIT_INITIALIZED
  } wait_kind_e;

  wait_kind_e wait_kind;
  longint     wait_value = 0;
  longint     wait_limit = 0;
  longint     wait_seen = 0;
  bit         wait_done = 0;
  event       wait_start;

  task automatic wait_for(wait_kind_e kind, longint value, longint limit);
    wait_kind = kind;
    wait_value = value;
    wait_limit = limit;
    wait_done = 0;
    -> wait_start;
    wait (wait_done);
  endtask

  function automatic bit wait_met(wait_kind_e kind, longint value);
    case (kind)
      WAIT_DRAIN:       return lookups_idle();
      WAIT_RING:        return ring_idle();
      WAIT_SETTLE:      return lookups_idle() && dma_idle() && model.flushed_count() == 0 && abt_valid !== 1'b1;
      WAIT_LABEL:       return outcome_status.exists(int'(value));
      WAIT_RING_LABEL:  return ring_result.exists(int'(value));
      WAIT_FETCH:       return fetches_of[value[11:0]] > wait_seen;
      WAIT_LOGIN_FETCH: return login_fetches_of[value[10:0]] > wait_seen;
      WAIT_ABORTS:      return count_abort > value;
      WAIT_FETCHES:     return count_fetch >= value;
      default:          return core_ready_seen && core_rst_n === 1'b1;
    endcase
  endfunction

  function automatic void wait_timeout(wait_kind_e kind, longint value, longint limit);
    case (kind)
      WAIT_DRAIN: begin
        fail($sformatf("%0d lookups still outstanding %0d cycles into a drain", pending_total(), limit));
        for (int port = 0; port < 4; port++)
          for (int index = 0; index < pending[port].size() && index < 3; index++)
            note($sformatf("outstanding on %s: %s taken at %0d", port_name(port),
                           request_text(pending[port][index].data), pending[port][index].accepted));
      end
      WAIT_RING:
        fail($sformatf("ring still busy after %0d cycles: %0d flits to send, %0d commands, %0d forwards",
                       limit, ring_tx.size(), ring_pending.size(), forward_expect.size()));
      WAIT_SETTLE:
        fail($sformatf("not settled after %0d cycles: %0d lookups, %0d fetches, %0d write-backs, %0d credits, %0d flushed exchanges without a record",
                       limit, pending_total(), fetches.size(), writebacks.size(), credits, model.flushed_count()));
      WAIT_LABEL:       fail($sformatf("request %0d not answered within %0d cycles", value, limit));
      WAIT_RING_LABEL:  fail($sformatf("ring command %0d not answered within %0d cycles", value, limit));
      WAIT_FETCH:       fail($sformatf("no fetch of x=%0d within %0d cycles", value, limit));
      WAIT_LOGIN_FETCH: fail($sformatf("no login fetch of h=%0d within %0d cycles", value, limit));
      WAIT_ABORTS:      fail($sformatf("no abort record within %0d cycles of a flush", limit));
      WAIT_FETCHES:     fail($sformatf("only %0d of %0d fetches within %0d cycles", count_fetch, value, limit));
      default:          fail($sformatf("initialization did not end within %0d cycles", limit));
    endcase
  endfunction

  initial begin : waiter
    forever begin
      longint start;
      @(wait_start);
      start = cycle;
      while (!wait_met(wait_kind, wait_value)) begin
        if (cycle - start > wait_limit) begin
          wait_timeout(wait_kind, wait_value, wait_limit);
          // a missed fetch or record lets the run go on to its own checks
          if (wait_kind != WAIT_FETCH && wait_kind != WAIT_LOGIN_FETCH && wait_kind != WAIT_ABORTS &&
              wait_kind != WAIT_FETCHES)
            finish_run();
          break;
        end
        @(posedge core_clk);
      end
      wait_done = 1;
    end
  end

  task automatic drain(int limit = 60000);
    wait_for(WAIT_DRAIN, 0, limit);
  endtask

  task automatic ring_drain(int limit = 20000);
    wait_for(WAIT_RING, 0, limit);
  endtask

  // every lookup answered, every miss served and every sweep ended
  task automatic settle(int limit = 60000);
    wait_for(WAIT_SETTLE, 0, limit);
  endtask

  task automatic wait_label(int label, int limit = 20000);
    wait_for(WAIT_LABEL, label, limit);
  endtask

  task automatic wait_ring_label(int label, int limit = 20000);
    wait_for(WAIT_RING_LABEL, label, limit);
  endtask

  task automatic wait_fetch(int xid, int count_seen, int limit = 4000);
    wait_seen = count_seen;
    wait_for(WAIT_FETCH, xid, limit);
  endtask

  task automatic wait_login_fetch(int handle, int count_seen, int limit = 4000);
    wait_seen = count_seen;
    wait_for(WAIT_LOGIN_FETCH, handle, limit);
  endtask

  task automatic wait_fetches(longint total, int limit = 4000);
    wait_for(WAIT_FETCHES, total, limit);
  endtask

  // the first abort record shows that a register flush has bumped
  task automatic wait_aborts(longint count_seen, int limit = 40000);
    wait_for(WAIT_ABORTS, count_seen, limit);
  endtask

  function automatic void expect_status(int label, int status, string what);
    if (!outcome_status.exists(label))
      fail($sformatf("%s: no response", what));
    else if (outcome_status[label] != status)
      fail($sformatf("%s: answered %s, expected %s", what, status_name(outcome_status[label]),
                     status_name(status)));
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Holds core_rst_n low; requests queued meanwhile stay offered through the
  // reset and initialization and must be taken at the first ready edge.
  task automatic core_reset_begin(int length = 4);
    @(posedge core_clk);
    core_rst_n <= 0;
    wait_cycles(3 + length);
  endtask

  task automatic core_reset_end();
    core_rst_n <= 1;
    @(posedge core_clk);
  endtask

  task automatic wait_initialized(int limit = 2200);
    wait_for(WAIT_INITIALIZED, 0, limit);
  endtask

  task automatic restart_core();
    core_reset_begin();
    core_reset_end();
    wait_initialized();
  endtask

  // long enough for five ring clock edges
  task automatic full_reset();
    core_rst_n <= 0;
    ring_rst_n <= 0;
    wait_cycles(30);
    core_rst_n <= 1;
    ring_rst_n <= 1;
    wait_initialized();
    note($sformatf("initialized %0d cycles after core_rst_n was seen high", init_cycles));
  endtask

  // ==========================================================================
  // Setup tasks
  // ==========================================================================

  // Login contexts in host memory: link by handle parity, and every eighth
  // login allows only 1024 bytes, so that TOO_LONG can be reached.
  function automatic void load_logins();
    for (int handle = 0; handle < HANDLES; handle++) begin
      bit [255:0] value;
      value = {rng.next(), rng.next(), rng.next(), rng.next()};
      value[15:0] = (handle % 8 == 7) ? 16'd1024 : 16'd2112;
      if (handle >= WIDE_LOGIN && handle < WIDE_LOGIN + 8)
        value[15:0] = 16'hffff;
      value[16] = handle[0];
      model.login_host[handle] = value;
    end
  endfunction

  function automatic int owner_of(int xid);
    return model.owner[xid];
  endfunction

  function automatic bit is_open(int xid);
    return model.state[xid] == X_OPEN;
  endfunction

  // A dirty exchange that was not written back must still be cached. A clean
  // one may have been dropped as a victim without a trace on the bus.
  function automatic bit surely_resident(int xid);
    return is_open(xid) && !in_host[xid] && !clean[xid];
  endfunction

  // opens exchanges across the ports, each on its own login
  task automatic open_all(int xids [$], int handles [$], bit one_port = 0);
      for (int index = 0; index < xids.size(); index++)
      void'(send(one_port ? 0 : index % 4, OP_OPEN, handles[index], xids[index], -1, -1, ST_OPENED));
    drain();
  endtask

  // a frame for every open exchange in the list, so that each is dirty
  task automatic touch_all(int xids [$]);
    int port;
    port = 0;
    foreach (xids[index])
      if (is_open(xids[index])) begin
        void'(send(port, OP_FRAME, owner_of(xids[index]), xids[index]));
        port = (port + 1) % 4;
      end
    drain();
  endtask

  // STATUS bit 1 shows a sweep still walking the directory after its last record
  task automatic wait_sweep_end(int limit = 40000);
    longint start;
    start = cycle;
    forever begin
      int label;
      label = ring_read(REG_STATUS);
      wait_ring_label(label);
      if (ring_result[label][1] == 1'b0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS shows a sweep still running %0d cycles on", limit));
        break;
      end
      wait_cycles(200);
    end
  endtask

  // registers that count events since the core reset
  task automatic check_counters();
    settle();
    ring_drain();
    wait_sweep_end();
    void'(ring_read(REG_HITS, 32'(counter_value(REG_HITS)), '1));
    void'(ring_read(REG_MISSES, 32'(counter_value(REG_MISSES)), '1));
    void'(ring_read(REG_ABORTS, 32'(counter_value(REG_ABORTS)), '1));
    void'(ring_read(REG_BUSIES, 32'(counter_value(REG_BUSIES)), '1));
    void'(ring_order(RING_READ, REG_STATUS, 32'h0000_0001, 32'h0000_1f03, 0, 0, model.holding_logins()));
    ring_drain();
    note($sformatf("counters: %0d DONE, %0d fetches, %0d abort records, %0d BUSY", count_done, count_fetch,
                   count_abort, count_busy));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  localparam int HIT_PER_PORT = 2400;
  localparam int HIT_WINDOW   = 8192;

  task automatic run_workload();
    int     xids [$];
    int     handles [$];
    longint start_count;
    longint start_cycle;
    int     rate;
    int     half_rate [2];

    // exchanges 0 to 127 opened in order after the reset fill way 0 of every
    // set, so the first half of the hit phase reads one data bank only
    for (int xid = 0; xid < 128; xid++) begin
      xids.push_back(xid);
      handles.push_back(16 + xid % 8);
    end
    open_all(xids, handles, 1);
    xids.delete();
    handles.delete();
    for (int xid = 128; xid < 384; xid++) begin
      xids.push_back(xid);
      handles.push_back(16 + xid % 8);
    end
    open_all(xids, handles);
    settle();

    // hit phase: four saturated ports
    set_gaps(0);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < HIT_PER_PORT; index++) begin
        int xid;
        xid = index < HIT_PER_PORT / 2 ? rng.range(0, 127) : rng.range(0, 383);
        void'(send(port, index % 5 == 4 ? OP_READ : OP_FRAME, 16 + xid % 8, xid, -1, rng.range(0, 1024),
                   EXPECT_HIT));
      end
    wait_cycles(64);
    start_count = total_answered;
    start_cycle = cycle;
    wait_cycles(HIT_WINDOW / 2);
    half_rate[0] = int'((total_answered - start_count) * 1000 / (HIT_WINDOW / 2));
    wait_cycles(HIT_WINDOW / 2);
    rate = int'((total_answered - start_count) * 1000 / (cycle - start_cycle));
    half_rate[1] = 2 * rate - half_rate[0];
    for (int port = 0; port < 4; port++)
      if (waiting[port].size() == 0)
        fail($sformatf("%s ran out of requests inside the measured window", port_name(port)));
    note($sformatf("hit phase: %0d lookups answered per 1000 cycles on one way, %0d on three ways",
                   half_rate[0], half_rate[1]));
    $display("FIGURE hit_lookups_per_kcycle %0d", rate);
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int xids [$];
    int handles [$];
    int worst;
    worst = 0;
    for (int port = 0; port < 4; port++) begin
      xids.push_back(1000 + port);
      handles.push_back(200 + port);
    end
    open_all(xids, handles);
    settle();
    for (int port = 0; port < 4; port++)
      for (int op = OP_READ; op <= OP_FRAME; op++) begin
        int label;
        int latency;
        wait_cycles(20);
        label = send(port, op, 200 + port, 1000 + port, -1, -1, EXPECT_HIT);
        wait_label(label);
        latency = int'((rise_time[port] - accept_time[label]) / core_period_ns + 0.5);
        expect_status(label, ST_DONE, "hit on an idle pipeline");
        note($sformatf("%s %s hit answered %0d cycles after it was taken", port_name(port), op_name(op),
                       latency));
        if (latency > worst)
          worst = latency;
      end
    $display("FIGURE hit_latency_cycles %0d", worst);
    settle();

    // logins never installed are fetched, whatever their CAM entries held
    // before the reset
    for (int index = 0; index < 2; index++) begin
      int handle;
      int fetched;
      int label;
      handle = index == 0 ? 0 : HANDLES - 1;
      fetched = login_fetches_of[handle];
      label = send(index, OP_READ, handle, 1010 + index, -1, -1, ST_UNKNOWN);
      void'(send(index, OP_FRAME, handle, 1010 + index, -1, model.max_length(handle) + 1, ST_TOO_LONG));
      wait_label(label);
      if (login_fetches_of[handle] == fetched)
        fail($sformatf("a lookup of h=%0d, which was never resident, was answered without a login fetch", handle));
    end
    drain();

    wide_contexts();
    plru_rounds();
    check_counters();
  endtask

  // Contexts whose byte counts and offsets pass 2^24 in every way of two
  // sets, with misses and write-backs of them
  task automatic wide_contexts();
    int xids [$];
    int handles [$];
    for (int member = 0; member < 5; member++)
      for (int set = 0; set < 2; set++) begin
        xids.push_back(set + 128 * (member + 20));
        handles.push_back(WIDE_LOGIN + set);
      end
    open_all(xids, handles);
    for (int round = 0; round < 300; round++)
      foreach (xids[index])
        void'(send(index % 4, round % 50 == 0 ? OP_FIRST : OP_FRAME, owner_of(xids[index]), xids[index], -1,
                   rng.range(65000, 65535)));
    settle();
    foreach (xids[index])
      void'(send(index % 4, OP_READ, owner_of(xids[index]), xids[index]));
    settle();
    note($sformatf("wide contexts: x=%0d holds %s", xids[0], context_text(model.exchange_context[xids[0]])));
  endtask

  // Five dirty exchanges in each free set. Each round frames the four
  // cached ones and then misses on the fifth, whose victim must not be one
  // of the last two framed. The orders assume that an empty set fills ways
  // 0 to 3 in turn and that a fill takes its victim's way. They end on
  // ways in both halves and in one half, so that a pseudo-LRU bit that
  // loses its value shows.
  task automatic plru_rounds();
    int sets [$];
    int way_of [int];
    int pairs [6][2];
    pairs = '{'{0, 2}, '{1, 3}, '{2, 0}, '{3, 1}, '{0, 1}, '{3, 2}};
    for (int set = 2; set < 128; set++)
      if (set < 104 || set > 107)
        sets.push_back(set);

    // one member of every set at a time
    for (int member = 0; member < 5; member++) begin
      foreach (sets[index])
        void'(send(index % 4, OP_OPEN, 210 + sets[index] % 8, sets[index] + 128 * (member + 24), -1, -1,
                   ST_OPENED));
      drain();
      foreach (sets[index])
        if (member < 4)
          way_of[sets[index] + 128 * (member + 24)] = member;
        else if (plru_victim[sets[index]] >= 0 && way_of.exists(plru_victim[sets[index]]))
          way_of[sets[index] + 128 * (member + 24)] = way_of[plru_victim[sets[index]]];
    end
    settle();

    for (int round = 0; round < 6; round++) begin
      int misses [$];
      foreach (sets[index]) begin
        int  by_way [4];
        int  host;
        int  order [4];
        int  count;
        host = -1;
        by_way = '{-1, -1, -1, -1};
        for (int member = 0; member < 5; member++) begin
          int xid;
          xid = sets[index] + 128 * (member + 24);
          if (in_host[xid])
            host = xid;
          else if (way_of.exists(xid))
            by_way[way_of[xid]] = xid;
        end
        if (host < 0 || by_way[0] < 0 || by_way[1] < 0 || by_way[2] < 0 || by_way[3] < 0)
          continue;
        count = 0;
        for (int way = 0; way < 4; way++)
          if (way != pairs[round][0] && way != pairs[round][1])
            order[count++] = way;
        order[2] = pairs[round][0];
        order[3] = pairs[round][1];
        foreach (order[step])
          void'(send(index % 4, OP_FRAME, owner_of(by_way[order[step]]), by_way[order[step]]));
        plru_guard[sets[index]] = '{by_way[order[2]], by_way[order[3]]};
        plru_victim[sets[index]] = -1;
        misses.push_back(host);
      end
      drain();
      foreach (misses[index]) begin
        plru_armed[misses[index] % 128] = 1;
        void'(send(index % 4, OP_FRAME, owner_of(misses[index]), misses[index], -1, -1, ST_FILLED));
      end
      settle();
      foreach (misses[index])
        if (plru_victim[misses[index] % 128] >= 0 && way_of.exists(plru_victim[misses[index] % 128]))
          way_of[misses[index]] = way_of[plru_victim[misses[index] % 128]];
      for (int set = 0; set < 128; set++)
        plru_armed[set] = 0;
    end
    note($sformatf("pseudo-LRU: %0d victims checked", plru_checked));
  endtask

  // ==========================================================================
  // Run: misses, fills, write-backs and evicts
  // ==========================================================================

  // exchange k of the eviction set s
  function automatic int set_member(int set, int member);
    return set + 128 * (member + 8);
  endfunction

  // Frames every cached exchange of the sets until no frame misses, so that
  // each set holds four dirty contexts and residency is known.
  task automatic make_dirty(int sets [16]);
    for (int round = 0; round < 6; round++) begin
      longint fetched;
      int     cached [$];
      fetched = count_fetch;
      for (int index = 0; index < 16; index++)
        for (int member = 0; member < 8; member++)
          if (!in_host[set_member(sets[index], member)])
            cached.push_back(set_member(sets[index], member));
      touch_all(cached);
      settle();
      if (count_fetch == fetched)
        break;
    end
  endtask

  // ==========================================================================
  // Replay order: the protocol model's counterexamples
  // ==========================================================================

  int race_pool [$];

  function automatic void expect_order(int first, int second, string what);
    if (outcome_cycle.exists(first) && outcome_cycle.exists(second) && outcome_cycle[second] < outcome_cycle[first])
      fail($sformatf("%s: answered at cycle %0d, before the earlier lookup (cycle %0d)", what,
                     outcome_cycle[second], outcome_cycle[first]));
  endfunction

  // M1: the login fill lands around the second lookup of a login that was
  // not resident
  task automatic login_race(int offset, int port, int handle, int xid);
    int fetched;
    int first;
    int second;
    int third;
    fetched = login_fetches_of[handle];
    hold_handle[handle] = 1;
    first = send(0, OP_OPEN, handle, xid, -1, -1, ST_OPENED);
    wait_login_fetch(handle, fetched);
    wait_cycles(fill_latency_max + 2);
    if (offset < 0) begin
      second = send(port, OP_FRAME, handle, xid, -1, -1, EXPECT_SERVED);
      third = send(3, OP_READ, handle, xid, -1, -1, EXPECT_SERVED);
      wait_cycles(-offset);
      hold_handle[handle] = 0;
    end else begin
      hold_handle[handle] = 0;
      wait_cycles(offset);
      second = send(port, OP_FRAME, handle, xid, -1, -1, EXPECT_SERVED);
      third = send(3, OP_READ, handle, xid, -1, -1, EXPECT_SERVED);
    end
    drain();
    expect_order(first, second, $sformatf("M1 offset %0d: FRAME of h=%0d x=%0d", offset, handle, xid));
    expect_order(first, third, $sformatf("M1 offset %0d: READ of h=%0d x=%0d", offset, handle, xid));
    void'(send(port, OP_CLOSE, handle, xid, -1, -1, ST_CLOSED));
    drain();
  endtask

  // M3 and M4: OPEN and FRAME of one exchange while fetches of other
  // exchanges hold the miss entries
  task automatic entry_race(int held, int handle, int xid, string what);
    int     targets [$];
    int     opened;
    int     frames [2];
    int     hit;
    int     resident;
    longint fetched_before;
    resident = -1;
    foreach (race_pool[index])
      if (in_host[race_pool[index]] && is_open(race_pool[index]) && targets.size() < held)
        targets.push_back(race_pool[index]);
      else if (surely_resident(race_pool[index]))
        resident = race_pool[index];
    if (targets.size() < held || resident < 0) begin
      fail($sformatf("%s: only %0d exchanges in host memory", what, targets.size()));
      return;
    end
    fetched_before = count_fetch;
    foreach (targets[index]) begin
      hold_xid[targets[index]] = 1;
      void'(send(index % 4, OP_FRAME, owner_of(targets[index]), targets[index], -1, -1, ST_FILLED));
    end
    wait_fetches(fetched_before + held);
    wait_cycles(4);
    opened = send(0, OP_OPEN, handle, xid, -1, -1, ST_OPENED);
    frames[0] = send(0, OP_FRAME, handle, xid, -1, -1, EXPECT_SERVED);
    wait_cycles(3);
    frames[1] = send(1, OP_READ, handle, xid, -1, -1, EXPECT_SERVED);
    hit = send(2, OP_FRAME, owner_of(resident), resident, -1, -1, EXPECT_HIT);
    wait_cycles(120);
    if (held >= MISS_ENTRIES && outcome_status.exists(opened))
      fail($sformatf("%s: OPEN answered while every miss entry held a fetch", what));
    if (!outcome_status.exists(hit))
      fail($sformatf("%s: a hit waited behind the miss entries", what));
    foreach (targets[index])
      hold_xid[targets[index]] = 0;
    drain();
    expect_order(opened, frames[0], $sformatf("%s: FRAME on the OPEN's port", what));
    expect_order(opened, frames[1], $sformatf("%s: READ on another port", what));
    void'(send(2, OP_CLOSE, handle, xid, -1, -1, ST_CLOSED));
    settle();
    note($sformatf("%s: OPEN answered at %0d, FRAME at %0d, READ at %0d", what, outcome_cycle[opened],
                   outcome_cycle[frames[0]], outcome_cycle[frames[1]]));
  endtask

  // M2: OPEN of a free exchange, and LOGOUT of its login one cycle later
  task automatic logout_race(int port, int handle, int xid, int spare, string what);
    int opened;
    int label;
    opened = send(0, OP_OPEN, handle, xid);
    if (port != 0)
      wait_cycles(1);
    label = send(port, OP_LOGOUT, handle, spare, -1, -1, ST_LOGGED_OUT);
    settle();
    wait_sweep_end();
    if (!outcome_status.exists(opened))
      fail($sformatf("%s: OPEN not answered", what));
    else if (outcome_status[opened] != ST_ABORTED && outcome_status[opened] != ST_OPENED)
      fail($sformatf("%s: OPEN answered %s, expected ABORTED, or OPENED with an abort record", what,
                     status_name(outcome_status[opened])));
    else
      note($sformatf("%s: OPEN of x=%0d answered %s at %0d, LOGOUT at %0d", what, xid,
                     status_name(outcome_status[opened]), outcome_cycle[opened], outcome_cycle[label]));
    void'(send(1, OP_READ, handle, xid, -1, -1, ST_UNKNOWN));
    void'(send(2, OP_FRAME, handle, xid, -1, -1, ST_UNKNOWN));
    drain();
  endtask

  task automatic run_races();
    int stalls [3];
    stalls = '{mreq_stall, evict_stall, abt_stall};

    // M1 at fill offsets from four cycles before the second lookup to ten after
    fill_latency_min = 8;
    fill_latency_max = 8;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    second_beat_percent = 100;
    for (int offset = -4; offset <= 10; offset++)
      for (int port = 0; port < 2; port++)
        login_race(offset, port, 700 + 2 * (offset + 4) + port, 2048 + 8 * (2 * (offset + 4) + port));
    settle();
    note("M1 done");

    // M3, M4 and a login miss that finds no free entry
    fill_latency_min = 20;
    fill_latency_max = 60;
    entry_race(MISS_ENTRIES, 41, 2560, "M3");
    entry_race(MISS_ENTRIES - 1, 760, 2568, "M4");
    entry_race(MISS_ENTRIES, 761, 2576, "login miss with every entry busy");
    entry_race(MISS_ENTRIES - 1, 56, 2584, "M3 with one entry free");

    // M2 on CAM entry 0 and on a later entry, on one port and on two
    logout_race(0, 40, 2592, 3990, "M2 on one port");
    logout_race(1, 705, 2600, 3991, "M2 on two ports");
    mreq_stall = stalls[0];
    evict_stall = stalls[1];
    abt_stall = stalls[2];
    second_beat_percent = 70;
  endtask

  task automatic run_misses();
    int xids [$];
    int handles [$];
    int sets [16];
    int label;

    fill_latency_min = 20;
    fill_latency_max = 120;
    mreq_stall = 30;
    evict_stall = 30;
    abt_stall = 20;

    // back-to-back frames of one exchange, then from four ports at once
    xids = '{700};
    handles = '{40};
    open_all(xids, handles);
    set_gaps(0);
    for (int index = 0; index < 48; index++)
      void'(send(0, index % 7 == 3 ? OP_FIRST : OP_FRAME, 40, 700));
    drain();
    for (int index = 0; index < 32; index++)
      for (int port = 0; port < 4; port++)
        void'(send(port, (index + port) % 9 == 0 ? OP_READ : OP_FRAME, 40, 700));
    drain();
    note("back-to-back frames of one exchange done");

    // DR-11: a tag is cleared by CLOSE and reused
    xids.delete();
    handles.delete();
    for (int member = 0; member < 4; member++) begin
      xids.push_back(800 + 128 * member);
      handles.push_back(41);
    end
    open_all(xids, handles);
    void'(send(0, OP_CLOSE, 41, 800, -1, -1, ST_CLOSED));
    void'(send(0, OP_READ, 41, 800, -1, -1, ST_UNKNOWN));
    void'(send(0, OP_FRAME, 41, 800, -1, -1, ST_UNKNOWN));
    void'(send(0, OP_OPEN, 41, 800, -1, -1, ST_OPENED));
    void'(send(0, OP_READ, 41, 800));
    drain();
    void'(send(1, OP_READ, 41, 800, -1, -1, EXPECT_HIT));
    drain();
    for (int member = 0; member < 4; member++)
      void'(send(member, OP_CLOSE, 41, 800 + 128 * member, -1, -1, ST_CLOSED));
    drain();
    for (int member = 0; member < 4; member++)
      void'(send(member, OP_READ, 41, 800 + 128 * member, -1, -1, ST_UNKNOWN));
    for (int member = 0; member < 4; member++)
      void'(send(member, OP_OPEN, 41, 800 + 128 * (member + 4), -1, -1, ST_OPENED));
    drain();
    for (int member = 0; member < 4; member++)
      void'(send(member, OP_FRAME, 41, 800 + 128 * (member + 4), -1, -1, EXPECT_HIT));
    drain();
    note("tag clear and reuse done");

    // eight exchanges in each of 16 sets: every set overflows into host memory
    for (int index = 0; index < 16; index++)
      sets[index] = 5 + 7 * index;
    xids.delete();
    handles.delete();
    for (int member = 0; member < 4; member++)
      for (int index = 0; index < 16; index++) begin
        xids.push_back(set_member(sets[index], member));
        handles.push_back(48 + index % 4);
      end
    open_all(xids, handles);
    touch_all(xids);
    xids.delete();
    handles.delete();
    for (int member = 4; member < 8; member++)
      for (int index = 0; index < 16; index++) begin
        xids.push_back(set_member(sets[index], member));
        handles.push_back(48 + index % 4);
      end
    open_all(xids, handles);
    settle();
    note($sformatf("eviction sets built: %0d write-backs so far", count_writeback));

    // random frames over the 128 exchanges keep misses and evicts going
    set_gaps(30);
    for (int index = 0; index < 600; index++) begin
      int xid;
      int op;
      xid = set_member(sets[rng.range(0, 15)], rng.range(0, 7));
      op = rng.percent(20) ? OP_READ : (rng.percent(10) ? OP_FIRST : OP_FRAME);
      void'(send(rng.range(0, 3), op, owner_of(xid), xid));
    end
    settle();

    // reads alone: victims fetched and never written become clean and are
    // dropped without a write-back, while their next lookups follow closely
    set_gaps(0);
    for (int index = 0; index < 800; index++) begin
      int xid;
      xid = set_member(sets[rng.range(0, 3)], rng.range(0, 7));
      void'(send(index % 4, OP_READ, owner_of(xid), xid));
    end
    settle();
    note($sformatf("random misses done: %0d fetches, %0d write-backs", count_fetch, count_writeback));

    // case (a): 16 simultaneous misses into sets full of dirty contexts
    begin
      int     targets [16];
      longint writebacks_before;
      longint fetches_before;
      longint start;
      make_dirty(sets);
      for (int index = 0; index < 16; index++) begin
        int count;
        targets[index] = -1;
        count = 0;
        for (int member = 0; member < 8; member++)
          if (in_host[set_member(sets[index], member)] && is_open(set_member(sets[index], member))) begin
            count++;
            if (targets[index] < 0)
              targets[index] = set_member(sets[index], member);
          end
        if (count != 4)
          note($sformatf("set %0d holds %0d of its 8 exchanges in host memory", sets[index], count));
      end
      writebacks_before = count_writeback;
      fetches_before = count_fetch;
      most_fetches = 0;
      hold_all_fills = 1;
      for (int index = 0; index < 16; index++)
        if (targets[index] >= 0)
          void'(send(index % 4, OP_FRAME, owner_of(targets[index]), targets[index], -1, -1, ST_FILLED));
      start = cycle;
      while (count_fetch - fetches_before < 16 && cycle - start < 600)
        @(posedge core_clk);
      note($sformatf("case (a): %0d fetches outstanding at once", most_fetches));
      hold_all_fills = 0;
      settle();
      if (count_writeback - writebacks_before < 16)
        fail($sformatf("case (a): 16 fills into full dirty sets gave only %0d write-backs",
                       count_writeback - writebacks_before));
      // the victims come back from host memory with their updates
      xids.delete();
      for (int index = 0; index < 16; index++)
        for (int member = 0; member < 8; member++)
          xids.push_back(set_member(sets[index], member));
      for (int index = 0; index < xids.size(); index++)
        if (is_open(xids[index]))
          void'(send(index % 4, OP_READ, owner_of(xids[index]), xids[index]));
      settle();
      make_dirty(sets);
    end

    // DR-5: lookups of each victim wait while its evict is held back, then
    // fetch it again. The misses are sent one at a time, so that miss entry
    // k holds set k + round and every entry sees victims of four sets.
    begin
      int checked;
      int stalls;
      checked = 0;
      stalls = evict_stall;
      evict_stall = 0;
      for (int round = 0; round < 4; round++) begin
        int targets [$];
        for (int index = 0; index < 16; index++)
          for (int member = 0; member < 8; member++)
            if (in_host[set_member(sets[(index + round) % 16], member)] &&
                is_open(set_member(sets[(index + round) % 16], member))) begin
              targets.push_back(set_member(sets[(index + round) % 16], member));
              break;
            end
        foreach (targets[index]) begin
          hold_xid[targets[index]] = 1;
          void'(send(index % 4, OP_FRAME, owner_of(targets[index]), targets[index], -1, -1, ST_FILLED));
          wait_fetches(count_fetch + 1);
        end
        foreach (targets[index]) begin
          longint written;
          longint start;
          int     victim;
          int     lookups [2];
          written = count_writeback;
          evict_hold = 1;
          hold_xid[targets[index]] = 0;
          start = cycle;
          while (count_writeback == written && cycle - start < 400)
            @(posedge core_clk);
          if (count_writeback == written) begin
            evict_hold = 0;
            continue;
          end
          victim = last_writeback_xid;
          lookups[0] = send((index + 1) % 4, OP_FRAME, owner_of(victim), victim, -1, -1, ST_FILLED);
          lookups[1] = send((index + 2) % 4, OP_READ, owner_of(victim), victim, -1, -1, ST_FILLED);
          wait_cycles(40);
          if (outcome_status.exists(lookups[0]) || outcome_status.exists(lookups[1]))
            fail($sformatf("DR-5: a lookup of x=%0d was answered while its evict was held", victim));
          evict_hold = 0;
          wait_label(lookups[0]);
          wait_label(lookups[1]);
          checked++;
        end
        drain();
      end
      evict_stall = stalls;
      settle();
      note($sformatf("DR-5: %0d victims looked up while their evicts were held", checked));
    end

    // DR-2: a long fetch on one streaming exchange while three ports hit
    begin
      int     stream;
      int     hits [$];
      longint earlier [4];
      stream = -1;
      for (int member = 0; member < 8 && stream < 0; member++)
        if (in_host[set_member(sets[0], member)] && is_open(set_member(sets[0], member)))
          stream = set_member(sets[0], member);
      for (int index = 1; index < 16; index++)
        for (int member = 0; member < 8; member++)
          if (surely_resident(set_member(sets[index], member)))
            hits.push_back(set_member(sets[index], member));
      if (stream < 0 || hits.size() < 8)
        fail("DR-2: no exchange in host memory to stream");
      else begin
        int fetched;
        fetched = fetches_of[stream];
        hold_xid[stream] = 1;
        for (int index = 0; index < 96; index++)
          void'(send(0, OP_FRAME, owner_of(stream), stream));
        for (int port = 1; port < 4; port++)
          for (int index = 0; index < 400; index++) begin
            int xid;
            xid = hits[rng.range(0, hits.size() - 1)];
            void'(send(port, OP_FRAME, owner_of(xid), xid, -1, -1, EXPECT_HIT));
          end
        wait_fetch(stream, fetched);
        for (int port = 0; port < 4; port++)
          earlier[port] = answered[port];
        wait_cycles(600);
        for (int port = 1; port < 4; port++)
          if (answered[port] - earlier[port] < 100)
            fail($sformatf("DR-2: %s got %0d hits in 600 cycles while a fetch was outstanding",
                           port_name(port), answered[port] - earlier[port]));
        note($sformatf("DR-2: hits during the long fetch: rx1 %0d, tx0 %0d, tx1 %0d",
                       answered[1] - earlier[1], answered[2] - earlier[2], answered[3] - earlier[3]));
        hold_xid[stream] = 0;
        settle();
      end
    end

    // DR-5: hits on the victim set during an outstanding miss, then two
    // misses to one set
    begin
      int resident [$];
      int host [$];
      int set;
      set = sets[3];
      for (int member = 0; member < 8; member++)
        if (in_host[set_member(set, member)] && is_open(set_member(set, member)))
          host.push_back(set_member(set, member));
        else if (surely_resident(set_member(set, member)))
          resident.push_back(set_member(set, member));
      if (host.size() < 3 || resident.size() < 2)
        fail($sformatf("DR-5: set %0d has %0d exchanges in host memory", set, host.size()));
      else begin
        int fetched;
        fetched = fetches_of[host[0]];
        hold_xid[host[0]] = 1;
        void'(send(0, OP_FRAME, owner_of(host[0]), host[0], -1, -1, ST_FILLED));
        wait_fetch(host[0], fetched);
        for (int index = 0; index < 120; index++) begin
          int xid;
          xid = resident[index % resident.size()];
          void'(send(1 + index % 3, OP_FRAME, owner_of(xid), xid));
        end
        wait_cycles(60);
        hold_xid[host[0]] = 0;
        settle();

        hold_xid[host[1]] = 1;
        hold_xid[host[2]] = 1;
        void'(send(1, OP_FRAME, owner_of(host[1]), host[1], -1, -1, ST_FILLED));
        void'(send(2, OP_READ, owner_of(host[2]), host[2], -1, -1, ST_FILLED));
        wait_cycles(200);
        for (int index = 0; index < 40; index++) begin
          int xid;
          xid = set_member(set, rng.range(0, 7));
          if (xid != host[1] && xid != host[2])
            void'(send(index % 2 == 0 ? 0 : 3, OP_FRAME, owner_of(xid), xid));
        end
        hold_xid[host[1]] = 0;
        hold_xid[host[2]] = 0;
        settle();
        for (int member = 0; member < 8; member++)
          void'(send(member % 4, OP_READ, owner_of(set_member(set, member)), set_member(set, member)));
        settle();
      end
    end

    // DR-7: OPEN into a set while the frames of the way's old owner stream
    begin
      int members [4];
      int fresh;
      for (int member = 0; member < 4; member++)
        members[member] = 62 + 128 * (20 + member);
      fresh = 62 + 128 * 24;
      xids.delete();
      handles.delete();
      for (int member = 0; member < 4; member++) begin
        xids.push_back(members[member]);
        handles.push_back(56);
      end
      open_all(xids, handles);
      for (int offset = 0; offset < 8; offset++) begin
        int old_owner;
        int newcomer;
        old_owner = (offset % 2 == 0) ? members[0] : fresh;
        newcomer = (offset % 2 == 0) ? fresh : members[0];
        for (int index = 0; index < 24; index++)
          void'(send(0, OP_FRAME, 56, old_owner));
        wait_cycles(4);
        void'(send(2, OP_CLOSE, 56, old_owner));
        wait_cycles(offset / 2);
        void'(send(3, OP_OPEN, 56, newcomer));
        for (int index = 0; index < 8; index++)
          void'(send(3, OP_FRAME, 56, newcomer));
        drain();
        if (!is_open(newcomer))
          fail($sformatf("DR-7: x=%0d was not opened", newcomer));
      end
      settle();
    end

    race_pool.delete();
    for (int index = 0; index < 16; index++)
      for (int member = 0; member < 8; member++)
        race_pool.push_back(set_member(sets[index], member));
    run_races();
    check_counters();
  endtask

  // ==========================================================================
  // Run: flush by logout and link-down
  // ==========================================================================

  localparam int FLUSH_LOGINS = 7;

  // login j owns six exchanges in each of its four sets, two of them spilled
  function automatic int flush_member(int login, int set, int member);
    return (20 + 4 * login + set) + 128 * (24 + member);
  endfunction

  task automatic build_flush_login(int login, int handle);
    int xids [$];
    int handles [$];
    for (int member = 0; member < 6; member++)
      for (int set = 0; set < 4; set++) begin
        xids.push_back(flush_member(login, set, member));
        handles.push_back(handle);
      end
    open_all(xids, handles);
    touch_all(xids);
  endtask

  function automatic int host_exchange_of(int login, int skip = -1);
    for (int member = 0; member < 6; member++)
      for (int set = 0; set < 4; set++) begin
        int xid;
        xid = flush_member(login, set, member);
        if (in_host[xid] && is_open(xid) && xid != skip)
          return xid;
      end
    return -1;
  endfunction

  function automatic int resident_exchange_of(int login, int which);
    int count;
    count = 0;
    for (int member = 0; member < 6; member++)
      for (int set = 0; set < 4; set++) begin
        int xid;
        xid = flush_member(login, set, member);
        if (!in_host[xid] && is_open(xid))
          if (count++ == which)
            return xid;
      end
    return -1;
  endfunction

  task automatic run_flush();
    int logins [FLUSH_LOGINS];
    int label;
    int spare;

    fill_latency_min = 20;
    fill_latency_max = 80;
    mreq_stall = 20;
    evict_stall = 20;
    abt_stall = 30;
    spare = 4000;

    // handles: even ones sit on link 0, odd ones on link 1
    logins = '{70, 71, 72, 74, 75, 77, 79};
    for (int login = 0; login < FLUSH_LOGINS; login++)
      build_flush_login(login, logins[login]);
    settle();

    // DR-4: logout by opcode while a fill of the login is outstanding
    begin
      int handle;
      int host;
      int fetched;
      int parked;
      handle = logins[0];
      host = host_exchange_of(0);
      fetched = fetches_of[host];
      hold_xid[host] = 1;
      parked = send(0, OP_READ, handle, host, -1, -1, ST_ABORTED);
      wait_fetch(host, fetched);
      for (int index = 0; index < 12; index++) begin
        int xid;
        xid = resident_exchange_of(0, index);
        if (xid >= 0)
          void'(send(1, OP_FRAME, handle, xid));
      end
      label = send(2, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT);
      wait_label(label);

      // every record is posted, but the sweep cannot end while the marked
      // fetch is outstanding
      begin
        longint start;
        start = cycle;
        while (model.flushed_count() != 0 && cycle - start < 40000)
          @(posedge core_clk);
      end
      wait_cycles(3000);
      label = ring_read(REG_STATUS, 32'h0000_0003, 32'h0000_0003);
      wait_ring_label(label);
      hold_xid[host] = 0;
      settle();
      expect_status(parked, ST_ABORTED, "DR-4: lookup parked on a flushed fetch");
      for (int member = 0; member < 6; member++)
        for (int set = 0; set < 4; set++)
          void'(send(set, OP_READ, handle, flush_member(0, set, member), -1, -1, ST_UNKNOWN));
      void'(send(0, OP_OPEN, handle, flush_member(0, 0, 0), -1, -1, ST_OPENED));
      drain();
      note($sformatf("DR-4 logout done, %0d abort records so far", count_abort));
    end

    // OPEN of a new exchange by a login whose sweep is running
    begin
      int handle;
      int fresh;
      handle = logins[1];
      fresh = 3900;
      label = send(0, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT);
      wait_label(label);
      void'(send(1, OP_OPEN, handle, fresh, -1, -1, ST_OPENED));
      for (int index = 0; index < 20; index++)
        void'(send(1, OP_FRAME, handle, fresh, -1, -1));
      settle();
      void'(send(2, OP_READ, handle, fresh, -1, -1, EXPECT_HIT));
      settle();
    end

    // case (b): lookups that miss around the generation bump
    begin
      int handle;
      int hosts [$];
      int skip;
      handle = logins[2];
      skip = -1;
      for (int member = 0; member < 6; member++)
        for (int set = 0; set < 4; set++)
          if (in_host[flush_member(2, set, member)] && is_open(flush_member(2, set, member)))
            hosts.push_back(flush_member(2, set, member));
      fill_latency_min = 30;
      fill_latency_max = 60;
      if (hosts.size() < 6)
        fail($sformatf("case (b): only %0d exchanges in host memory", hosts.size()));
      else begin
        void'(send(0, OP_FRAME, handle, hosts[0]));
        wait_cycles(2);
        void'(send(1, OP_FRAME, handle, hosts[1]));
        wait_cycles(2);
        label = send(2, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT);
        wait_cycles(1);
        void'(send(3, OP_READ, handle, hosts[2]));
        wait_cycles(2);
        void'(send(0, OP_FRAME, handle, hosts[3]));
        wait_cycles(5);
        void'(send(1, OP_READ, handle, hosts[4]));
        wait_label(label);
        void'(send(3, OP_FRAME, handle, hosts[5], -1, -1, -1));
        settle();
        foreach (hosts[index])
          void'(send(index % 4, OP_READ, handle, hosts[index], -1, -1, ST_UNKNOWN));
        settle();
      end
      fill_latency_min = 20;
      fill_latency_max = 80;
    end

    // link-down of link 0 with a fill outstanding; link 1 keeps hitting
    begin
      int handle;
      int host;
      int fetched;
      int parked;
      int other;
      longint aborts;
      handle = logins[3];
      host = host_exchange_of(3);
      other = logins[4];
      fetched = fetches_of[host];
      hold_xid[host] = 1;
      parked = send(0, OP_FRAME, handle, host, -1, -1, ST_ABORTED);
      wait_fetch(host, fetched);
      for (int index = 0; index < 60; index++) begin
        int xid;
        xid = resident_exchange_of(4, index % 8);
        void'(send(1 + index % 3, OP_FRAME, other, xid));
      end
      aborts = count_abort;
      label = ring_write(REG_CONTROL, 32'h1, 0, 0);
      wait_ring_label(label);
      wait_aborts(aborts);
      hold_xid[host] = 0;
      settle();
      expect_status(parked, ST_ABORTED, "link-down: lookup parked on a flushed fetch");
      note($sformatf("link-down done, %0d abort records so far", count_abort));
    end

    // logout by register, fill outstanding
    begin
      int handle;
      int host;
      int fetched;
      int parked;
      longint aborts;
      handle = logins[4];
      host = host_exchange_of(4);
      fetched = fetches_of[host];
      hold_xid[host] = 1;
      parked = send(3, OP_READ, handle, host, -1, -1, ST_ABORTED);
      wait_fetch(host, fetched);
      aborts = count_abort;
      label = ring_write(REG_LOGOUT, 32'(handle), 1, handle);
      wait_ring_label(label);
      wait_aborts(aborts);
      hold_xid[host] = 0;
      settle();
      expect_status(parked, ST_ABORTED, "register logout: lookup parked on a flushed fetch");
    end

    // two logouts of one login back to back
    begin
      int handle;
      handle = logins[5];
      void'(send(0, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT));
      void'(send(1, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT));
      settle();
    end

    // link-down of link 1 while the login's exchanges stream
    begin
      int handle;
      handle = logins[6];
      for (int index = 0; index < 80; index++) begin
        int xid;
        xid = resident_exchange_of(6, index % 10);
        if (xid >= 0)
          void'(send(index % 4, OP_FRAME, handle, xid));
      end
      wait_cycles(20);
      label = ring_write(REG_CONTROL, 32'h2, 0, 1);
      settle();
      for (int member = 0; member < 6; member++)
        void'(send(member % 4, OP_READ, handle, flush_member(6, 0, member), -1, -1, ST_UNKNOWN));
      settle();
    end

    // misses of the login at CAM entry 0 arbitrated one to four cycles
    // before its LOGOUT, one of them an OPEN of a free exchange. Two held
    // evicts fill the evict queue, so their fills wait for the install
    // until after the bump.
    begin
      int     handle;
      int     xids [$];
      int     handles [$];
      int     hosts [$];
      int     closers [$];
      int     blockers [$];
      longint written;
      handle = logins[0];
      for (int member = 0; member < 5; member++)
        for (int set = 52; set < 54; set++) begin
          xids.push_back(set + 128 * (member + 8));
          handles.push_back(93);
        end
      open_all(xids, handles);
      touch_all(xids);
      foreach (xids[index])
        if (in_host[xids[index]] && is_open(xids[index]))
          blockers.push_back(xids[index]);
      xids.delete();
      handles.delete();
      for (int member = 0; member < 5; member++)
        for (int set = 48; set < 52; set++) begin
          xids.push_back(set + 128 * (member + 8));
          handles.push_back(handle);
        end
      open_all(xids, handles);
      touch_all(xids);
      handles.delete();
      for (int index = 0; index < 96; index++) begin
        closers.push_back(2200 + index);
        handles.push_back(90);
      end
      open_all(closers, handles);
      settle();
      foreach (xids[index])
        if (in_host[xids[index]] && is_open(xids[index]))
          hosts.push_back(xids[index]);
      written = count_writeback;
      evict_hold = 1;
      foreach (blockers[index])
        void'(send(index, OP_FRAME, 93, blockers[index], -1, -1, ST_FILLED));
      begin
        longint start;
        start = cycle;
        while (count_writeback < written + blockers.size() && cycle - start < 1000)
          @(posedge core_clk);
      end

      // two fills delivered before the LOGOUT, then misses close to it
      if (hosts.size() >= 4) begin
        longint start;
        int     fetched [2];
        fetched = '{fetches_of[hosts[0]], fetches_of[hosts[1]]};
        for (int index = 0; index < 2; index++)
          void'(send(index, OP_FRAME, handle, hosts[index]));
        start = cycle;
        while ((fetch_outstanding(hosts[0]) || fetch_outstanding(hosts[1]) || fetches_of[hosts[0]] == fetched[0] ||
                fetches_of[hosts[1]] == fetched[1]) && cycle - start < 1000)
          @(posedge core_clk);
        wait_cycles(4);
      end
      for (int index = 2; index < hosts.size() && index < 4; index++) begin
        void'(send(index, OP_FRAME, handle, hosts[index]));
        wait_cycles(1);
      end
      void'(send(3, OP_OPEN, handle, 2190));
      wait_cycles(1);
      label = send(0, OP_LOGOUT, handle, spare++, -1, -1, ST_LOGGED_OUT);
      wait_label(label);
      wait_cycles(200);
      evict_hold = 0;

      // CLOSEs streamed into the directory sweep, each exchange reopened
      // afterwards by another login
      wait_cycles(1000);
      for (int round = 0; round < 2; round++) begin
        foreach (closers[index])
          void'(send(index % 4, OP_CLOSE, 90 + round, closers[index], -1, -1, ST_CLOSED));
        drain();
        foreach (closers[index])
          void'(send(index % 4, OP_OPEN, 91 + round, closers[index], -1, -1, ST_OPENED));
        drain();
      end
      settle();
    end

    check_counters();
  endtask

  // ==========================================================================
  // Run: every login pinned
  // ==========================================================================

  task automatic run_pinned();
    int xids [$];
    int handles [$];
    int label;
    int unpinned;
    int fresh;

    fill_latency_min = 10;
    fill_latency_max = 60;

    // 64 logins, each with one open exchange; login 103 gets three
    for (int index = 0; index < 64; index++) begin
      xids.push_back(1280 + index);
      handles.push_back(100 + index);
    end
    xids.push_back(1280 + 64);
    handles.push_back(103);
    xids.push_back(1280 + 65);
    handles.push_back(103);
    open_all(xids, handles);
    settle();

    // DR-3: logins that miss get BUSY at once, closing frames still flow
    begin
      longint logins_before;
      logins_before = count_login_fetch;
      for (int index = 0; index < 8; index++)
        void'(send(index % 4, (index % 2) != 0 ? OP_OPEN : OP_READ, 200 + index, 3000 + index, -1, -1, ST_BUSY));
      for (int index = 0; index < 16; index++)
        void'(send(index % 4, OP_FRAME, 110 + index, 1290 + index, -1, -1, EXPECT_HIT));
      drain();
      if (count_login_fetch != logins_before)
        fail("DR-3: a login fetch was issued while every resident login was pinned");
      void'(send(0, OP_CLOSE, 100, 1280, -1, -1, ST_CLOSED));
      drain();
      wait_cycles(PIN_WINDOW + 8);
      void'(send(1, OP_OPEN, 300, 3100, -1, -1, ST_OPENED));
      drain();
      if (count_login_fetch == logins_before)
        fail("DR-3: no login fetch after a login became evictable");
      settle();
    end

    // case (d): a login fill returns when no login is evictable any more
    begin
      int fetched;
      int first;
      int second;
      void'(send(0, OP_CLOSE, 101, 1281, -1, -1, ST_CLOSED));
      drain();
      wait_cycles(PIN_WINDOW + 8);
      fetched = login_fetches_of[400];
      hold_handle[400] = 1;
      first = send(0, OP_READ, 400, 3200, -1, -1, ST_BUSY);
      second = send(1, OP_OPEN, 400, 3201, -1, -1, ST_BUSY);
      wait_login_fetch(400, fetched);
      label = send(2, OP_OPEN, 101, 1281, -1, -1, ST_OPENED);
      wait_label(label);
      wait_cycles(4);
      hold_handle[400] = 0;
      settle();
      note($sformatf("case (d): the dropped login fill left %0d credits", credits));
    end

    // DR-6: OPEN of the only evictable login while another login's fill
    // installs, at several offsets
    unpinned = 102;
    void'(send(0, OP_CLOSE, 102, 1282, -1, -1, ST_CLOSED));
    drain();
    fresh = 3400;
    for (int offset = -6; offset <= 6; offset += 2) begin
      int newcomer;
      int fetched;
      int opened;
      int lookup;
      newcomer = 500 + offset + 6;
      wait_cycles(PIN_WINDOW + 8);
      fetched = login_fetches_of[newcomer];
      hold_handle[newcomer] = 1;
      lookup = send(0, OP_READ, newcomer, 3300 + offset + 6);
      wait_login_fetch(newcomer, fetched);
      wait_cycles(10);
      if (offset < 0) begin
        opened = send(2, OP_OPEN, unpinned, fresh);
        wait_cycles(-offset);
        hold_handle[newcomer] = 0;
      end else begin
        hold_handle[newcomer] = 0;
        wait_cycles(offset);
        opened = send(2, OP_OPEN, unpinned, fresh);
      end
      drain();
      if (outcome_status[opened] == ST_OPENED) begin
        void'(send(1, OP_READ, unpinned, fresh));
        void'(send(1, OP_CLOSE, unpinned, fresh, -1, -1, ST_CLOSED));
      end else if (outcome_status[lookup] != ST_BUSY)
        unpinned = newcomer;
      drain();
      fresh++;
    end
    settle();

    // case (e): logout frees the login's three exchanges, then it is evictable
    begin
      // pin every resident login first
      void'(send(0, OP_OPEN, unpinned, 3490, -1, -1, ST_OPENED));
      settle();
      wait_cycles(PIN_WINDOW + 8);
      void'(send(1, OP_READ, 600, 3500, -1, -1, ST_BUSY));
      drain();
      label = send(2, OP_LOGOUT, 103, 3501, -1, -1, ST_LOGGED_OUT);
      settle();
      if (model.open_exchanges(103) != 0)
        fail("case (e): the logged-out login still holds exchanges");
      wait_sweep_end();
      model.flushed_at[103] = -1000000;
      wait_cycles(PIN_WINDOW + 8);
      void'(send(3, OP_OPEN, 600, 3500, -1, -1, ST_OPENED));
      settle();
    end

    // M2 with every other login pinned: after OPEN and LOGOUT on consecutive
    // cycles and the sweep, the login is the one that a new login evicts
    begin
      int opened;
      void'(send(0, OP_CLOSE, 600, 3500, -1, -1, ST_CLOSED));
      drain();
      opened = send(0, OP_OPEN, 600, 3600);
      void'(send(0, OP_LOGOUT, 600, 3601, -1, -1, ST_LOGGED_OUT));
      settle();
      wait_sweep_end();
      note($sformatf("M2: OPEN answered %s", status_name(outcome_status[opened])));
      model.flushed_at[600] = -1000000;
      wait_cycles(PIN_WINDOW + 8);
      void'(send(1, OP_READ, 600, 3600, -1, -1, ST_UNKNOWN));
      drain();
      wait_cycles(PIN_WINDOW + 8);
      void'(send(2, OP_OPEN, 601, 3602, -1, -1, ST_OPENED));
      settle();
    end

    // every CAM entry in turn: its login closes its exchanges, and a new
    // login must take that entry, the only one evictable
    begin
      int holders [$];
      for (int handle = 0; handle < HANDLES; handle++)
        if (model.open_exchanges(handle) > 0)
          holders.push_back(handle);
      if (holders.size() != LOGIN_ENTRIES)
        fail($sformatf("%0d logins hold exchanges, expected every CAM entry pinned", holders.size()));
      foreach (holders[index]) begin
        for (int xid = 0; xid < XIDS; xid++)
          if (model.state[xid] == X_OPEN && model.owner[xid] == holders[index])
            void'(send(index % 4, OP_CLOSE, holders[index], xid, -1, -1, ST_CLOSED));
        drain();
        void'(send((index + 1) % 4, OP_OPEN, 800 + index, 3700 + index, -1, -1, ST_OPENED));
        drain();
      end
      settle();
      note($sformatf("every CAM entry reused: %0d login fetches", count_login_fetch));
    end

    // link-down of both links bumps every resident login in one sweep, and
    // after the first record no lookup of their exchanges is served
    begin
      ring_action_t action;
      longint       aborts;
      int           flushed;
      aborts = count_abort;
      action.kind = 0;
      action.value = 1;
      ring_actions.push_back(action);
      label = ring_write(REG_CONTROL, 32'h3, 0, 0);
      wait_ring_label(label);
      wait_aborts(aborts);
      flushed = 0;
      for (int xid = 0; xid < XIDS; xid++)
        if (model.state[xid] == X_FLUSHED) begin
          void'(send(flushed % 4, OP_READ, owner_of(xid), xid));
          flushed++;
        end
      settle();
      wait_sweep_end();
      for (int index = 0; index < LOGIN_ENTRIES; index++)
        model.flushed_at[800 + index] = -1000000;
      wait_cycles(PIN_WINDOW + 8);
      void'(send(0, OP_OPEN, 900, 3800, -1, -1, ST_OPENED));
      settle();
      note($sformatf("link-down of both links: %0d exchanges read after the first record", flushed));
    end

    check_counters();
  endtask

  // ==========================================================================
  // Run: core reset in mid-traffic
  // ==========================================================================

  task automatic traffic_for_reset(int base, int handle);
    int xids [$];
    int handles [$];
    for (int member = 0; member < 6; member++)
      for (int set = 0; set < 6; set++) begin
        xids.push_back(base + set + 128 * member);
        handles.push_back(handle + set % 3);
      end
    open_all(xids, handles);
    touch_all(xids);
    settle();
  endtask

  task automatic first_after_reset(int base, int handle);
    int labels [4];
    // requests offered through the reset; the first is taken at the first ready edge
    labels[0] = send(0, OP_READ, handle, base, -1, -1, ST_UNKNOWN);
    labels[1] = send(1, OP_FRAME, handle + 1, base + 1, -1, -1, ST_UNKNOWN);
    labels[2] = send(2, OP_OPEN, handle + 2, base + 2, -1, -1, ST_OPENED);
    labels[3] = send(3, OP_CLOSE, handle, base + 128, -1, -1, ST_UNKNOWN);
    core_reset_end();
    wait_cycles(2);
    void'(ring_read(REG_ID, ID_VALUE, '1));
    wait_initialized();
    drain();
    for (int port = 0; port < 4; port++)
      if (accept_cycle[labels[port]] != init_done_cycle)
        fail($sformatf("%s: first request taken at %0d, req_ready rose at %0d", port_name(port),
                       accept_cycle[labels[port]], init_done_cycle));
    note($sformatf("core reset %0d: initialized after %0d cycles", core_resets, init_cycles));
  endtask

  task automatic run_core_reset();
      int label;

    fill_latency_min = 60;
    fill_latency_max = 250;
    mreq_stall = 20;
    evict_stall = 20;

    traffic_for_reset(200, 80);

    // case (c): fetches and fills in flight when the core reset comes
    for (int index = 0; index < 300; index++) begin
      int xid;
      xid = 200 + rng.range(0, 5) + 128 * rng.range(0, 5);
      if (is_open(xid))
        void'(send(index % 4, OP_FRAME, owner_of(xid), xid));
    end
    label = ring_read(REG_ID, ID_VALUE, '1);
    begin
      longint start;
      start = cycle;
      while ((fetches.size() < 4 || credits == 4) && cycle - start < 3000)
        @(posedge core_clk);
      note($sformatf("core reset with %0d fetches, %0d write-backs and %0d fill beats in flight", fetches.size(),
                     writebacks.size(), 4 - credits));
      if (fetches.size() < 2)
        fail("case (c): too few fetches in flight at the core reset");
    end
    core_reset_begin();

    // DR-8: exchanges from before the reset are gone
    first_after_reset(200, 80);
    ring_drain();
    for (int member = 0; member < 6; member++)
      void'(send(member % 4, OP_READ, 80 + member % 3, 200 + member % 6 + 128 * member, -1, -1, ST_UNKNOWN));
    settle();

    // traffic again after the reset, with misses and write-backs
    fill_latency_min = 10;
    fill_latency_max = 60;
    traffic_for_reset(300, 90);
    for (int index = 0; index < 200; index++) begin
      int xid;
      xid = 300 + rng.range(0, 5) + 128 * rng.range(0, 5);
      if (is_open(xid))
        void'(send(index % 4, OP_FRAME, owner_of(xid), xid));
    end
    settle();

    // second reset during a sweep, with an evict held back and a ring command
    // answered just before
    label = ring_read(REG_ID, ID_VALUE, '1);
    wait_ring_label(label);
    evict_stall = 100;
    for (int index = 0; index < 100; index++) begin
      int xid;
      xid = 300 + rng.range(0, 5) + 128 * rng.range(0, 5);
      if (is_open(xid))
        void'(send(index % 4, OP_READ, owner_of(xid), xid));
    end
    void'(send(0, OP_LOGOUT, 90, 4000, -1, -1, EXPECT_ANY));
    begin
      longint start;
      start = cycle;
      while (writebacks.size() == 0 && cycle - start < 3000)
        @(posedge core_clk);
    end
    wait_cycles(30);
    core_reset_begin(6);
    evict_stall = 20;
    first_after_reset(300, 90);

    // the ring answers right after the core reset, and repeats nothing
    label = ring_read(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    wait_ring_label(label);
    ring_drain();
    settle();
    for (int index = 0; index < 100; index++) begin
      int xid;
      xid = 300 + rng.range(0, 5) + 128 * rng.range(0, 5);
      void'(send(index % 4, OP_OPEN, 90 + index % 3, xid));
    end
    settle();
    check_counters();

    // ring flits sent while the ring node sees the core in reset wait in its
    // buffer and are answered after the reset
    begin
      int kept [$];
      ring_drain();
      @(posedge core_clk);
      core_rst_n <= 0;
      wait_cycles(60);
      ring_keep = 1;
      kept.push_back(ring_read(REG_ID, ID_VALUE, '1));
      ring_foreign();
      kept.push_back(ring_read(REG_STATUS));
      kept.push_back(ring_write(REG_CONTROL, 32'h0));
      ring_keep = 0;
      wait_cycles(400);
      core_reset_end();
      wait_initialized();
      ring_drain();
      foreach (kept[index])
        if (!ring_result.exists(kept[index]))
          fail($sformatf("ring command %0d sent during a core reset was not answered", kept[index]));
    end

    // core resets of one and of eight cycles at 16 phases of a ring command,
    // most of the short ones too short for the ring node to see
    for (int offset = 0; offset < 32; offset += 2) begin
      void'(ring_read(REG_HITS));
      while (ring_orders.size() != 0 || ring_tx.size() != 0)
        @(posedge core_clk);
      wait_cycles(offset);
      core_rst_n <= 0;
      wait_cycles(offset % 8 == 6 ? 8 : 1);
      core_rst_n <= 1;
      wait_initialized();
      label = ring_read(REG_ID, ID_VALUE, '1);
      wait_ring_label(label);
      ring_drain();
    end
    note($sformatf("ring after the short resets: %0d answers", ring_answers));
    for (int index = 0; index < 40; index++)
      void'(send(index % 4, OP_OPEN, 90 + index % 3, 300 + index));
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: register ring
  // ==========================================================================

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    ring_rst_n <= 0;
    repeat (3) @(posedge ring_clk);
  endtask

  // the command queued here is driven in the first cycle after the reset
  task automatic ring_reset_release();
    ring_rst_n <= 1;
    @(posedge ring_clk);
  endtask

  task automatic run_ring();
    int label;
    int xids [$];
    int handles [$];

    // registers after reset
    void'(ring_read(REG_ID, ID_VALUE, '1));
    label = ring_read(REG_STATUS, 32'h0000_0001, 32'h007f_1f03);
    void'(ring_read(REG_HITS, 0, '1));
    void'(ring_read(REG_MISSES, 0, '1));
    void'(ring_read(REG_ABORTS, 0, '1));
    void'(ring_read(REG_BUSIES, 0, '1));
    void'(ring_read(REG_CONTROL, 0, '1));
    void'(ring_read(REG_LOGOUT, 0, '1));
    void'(ring_write(REG_ID, 32'hdead_beef));
    void'(ring_write(REG_STATUS, 32'h0000_0000));
    void'(ring_read(REG_ID, ID_VALUE, '1));
    ring_drain();

    // malformed commands and foreign packets, with a slow next node
    ring_return_percent = 15;
    ring_bad(4, 'h07, REG_ID);
    ring_foreign();
    ring_bad(5, 'h01, REG_ID);
    ring_bad(6, 'h02, REG_HITS);
    ring_foreign();
    ring_bad(4, 'h01, 'h40);
    ring_bad(8, 'h02, 'h20);
    ring_bad(2, 'h01, 0);
    ring_bad(10, 'h02, REG_HITS);
    ring_bad(12, 'h01, REG_ID);
    for (int index = 0; index < 12; index++) begin
      ring_foreign();
      if (index % 3 == 0)
        void'(ring_read(REG_ID, ID_VALUE, '1));
    end
    ring_drain();
    ring_return_percent = 60;
    ring_gap_percent = 30;
    for (int index = 0; index < 10; index++) begin
      ring_foreign();
      void'(ring_read(REG_ID, ID_VALUE, '1));
    end
    ring_drain();
    ring_gap_percent = 0;
    note($sformatf("ring: %0d answers, %0d packets forwarded", ring_answers, ring_forwarded));

    // lookups that move the counters
    for (int member = 0; member < 6; member++)
      for (int set = 0; set < 4; set++) begin
        xids.push_back(900 + set + 128 * member);
        handles.push_back(60 + set);
      end
    open_all(xids, handles);
    touch_all(xids);
    void'(send(0, OP_READ, 60, 3333, -1, -1, ST_UNKNOWN));
    void'(send(1, OP_LOGOUT, 61, 3334, -1, -1, ST_LOGGED_OUT));
    void'(send(2, 9, 62, 3335, -1, -1, ST_BAD_OPCODE));
    settle();
    check_counters();

    // STATUS and the counters read while lookups run and three fetches wait
    begin
      int     held [$];
      int     resident [$];
      longint fetched_before;
      foreach (xids[index])
        if (in_host[xids[index]] && is_open(xids[index]) && held.size() < 3)
          held.push_back(xids[index]);
        else if (surely_resident(xids[index]))
          resident.push_back(xids[index]);
      fetched_before = count_fetch;
      foreach (held[index]) begin
        hold_xid[held[index]] = 1;
        void'(send(index, OP_FRAME, owner_of(held[index]), held[index], -1, -1, ST_FILLED));
      end
      wait_fetches(fetched_before + held.size());
      status_entries_low = held.size();
      set_gaps(80);
      ring_live = 1;
      for (int round = 0; round < 6; round++) begin
        for (int index = 0; index < 400; index++) begin
          int xid;
          xid = resident[rng.range(0, resident.size() - 1)];
          if (index % 40 == 7)
            void'(send(index % 4, OP_READ, 63, 3340 + round, -1, -1, ST_UNKNOWN));
          else
            void'(send(index % 4, index % 3 == 0 ? OP_READ : OP_FRAME, owner_of(xid), xid));
        end
        wait_cycles(20);
        void'(ring_read(REG_HITS));
        void'(ring_read(REG_MISSES));
        void'(ring_order(RING_READ, REG_STATUS, 0, 0, 0, 0, model.holding_logins()));
        void'(ring_read(REG_ABORTS));
        void'(ring_read(REG_BUSIES));
        ring_drain();
        if (round == 3)
          foreach (held[index])
            hold_xid[held[index]] = 0;
        if (round == 3)
          status_entries_low = 0;
      end
      ring_live = 0;
      set_gaps(0);
      settle();
      note($sformatf("registers read under traffic: %0d answers so far", ring_answers));
    end

    // DR-9: ring reset in the middle of a command's flits
    fill_latency_min = 10;
    fill_latency_max = 40;
    for (int index = 0; index < 200; index++) begin
      int xid;
      xid = xids[rng.range(0, xids.size() - 1)];
      if (is_open(xid))
        void'(send(index % 4, OP_FRAME, owner_of(xid), xid));
    end
    void'(ring_read(REG_HITS));
    while (ring_orders.size() != 0 || ring_tx.size() > 2)
      @(posedge ring_clk);
    ring_reset_pulse();
    label = ring_read(REG_ID, ID_VALUE, '1);
    ring_reset_release();
    wait_ring_label(label);
    ring_drain();

    // ring reset after the command is sent, before its answer
    void'(ring_read(REG_STATUS));
    while (ring_orders.size() != 0 || ring_tx.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_pulse();
    label = ring_read(REG_ID, ID_VALUE, '1);
    ring_reset_release();
    wait_ring_label(label);
    ring_drain();

    // ring reset while an answer leaves, and while a packet is forwarded
    void'(ring_read(REG_ID));
    while (ring_rx.length == 0)
      @(posedge ring_clk);
    ring_reset_pulse();
    label = ring_read(REG_MISSES);
    ring_reset_release();
    wait_ring_label(label);
    ring_drain();
    ring_return_percent = 10;
    ring_foreign();
    ring_foreign();
    while (ring_rx.length == 0)
      @(posedge ring_clk);
    ring_reset_pulse();
    ring_return_percent = 60;
    ring_foreign();
    label = ring_read(REG_ID, ID_VALUE, '1);
    ring_reset_release();
    wait_ring_label(label);
    ring_drain();

    // a write in flight at the reset, then a write in the first cycle after
    void'(ring_write(REG_CONTROL, 32'h0));
    while (ring_orders.size() != 0 || ring_tx.size() > 4)
      @(posedge ring_clk);
    ring_reset_pulse();
    label = ring_write(REG_ID, 32'h1234_5678);
    ring_reset_release();
    wait_ring_label(label);
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: FREEZE of the event counters
  // ==========================================================================

  localparam int FREEZE_LOGINS = 64;
  localparam int SPILL_SET     = 70;

  bit [31:0] counters_read [4];

  function automatic int spill_member(int member);
    return SPILL_SET + 128 * (member + 2);
  endfunction

  function automatic longint events_of(int event_kind);
    case (event_kind)
      EVENT_HIT:   return count_done;
      EVENT_MISS:  return count_fetch;
      EVENT_ABORT: return count_abort;
      default:     return count_busy;
    endcase
  endfunction

  function automatic string counter_name(int event_kind);
    case (event_kind)
      EVENT_HIT:   return "HITS";
      EVENT_MISS:  return "MISSES";
      EVENT_ABORT: return "ABORTS";
      default:     return "BUSIES";
    endcase
  endfunction

  // the four counters, each also checked against the model
  task automatic read_counters();
    int labels [4];
    ring_drain();
    for (int event_kind = 0; event_kind < 4; event_kind++)
      labels[event_kind] = ring_read(REG_HITS + event_kind, 32'(counter_value(REG_HITS + event_kind)), '1);
    ring_drain();
    for (int event_kind = 0; event_kind < 4; event_kind++)
      counters_read[event_kind] = ring_result.exists(labels[event_kind]) ? ring_result[labels[event_kind]] : '0;
  endtask

  // Compares the counters read last with an earlier read plus the events
  // since a point, independent of the model's FREEZE.
  function automatic void expect_counts(bit [31:0] base [4], longint since [4], string what);
    for (int event_kind = 0; event_kind < 4; event_kind++) begin
      longint expected;
      expected = longint'(base[event_kind]) + events_of(event_kind) - since[event_kind];
      if (longint'(counters_read[event_kind]) != expected)
        fail($sformatf("%s: %s reads %0d, expected %0d (%0d read before, %0d events since)", what,
                       counter_name(event_kind), counters_read[event_kind], expected, base[event_kind],
                       events_of(event_kind) - since[event_kind]));
    end
  endfunction

  // hits on the pinned logins' exchanges, misses in the spilled set and
  // BUSY for logins that are not resident
  task automatic freeze_traffic(int round);
    longint earlier [4];
    for (int event_kind = 0; event_kind < 4; event_kind++)
      earlier[event_kind] = events_of(event_kind);
    for (int index = 0; index < 32; index++) begin
      int xid;
      xid = 1280 + (index + 32 * round) % FREEZE_LOGINS;
      void'(send(index % 4, OP_FRAME, owner_of(xid), xid, -1, -1, EXPECT_HIT));
    end
    for (int pass = 0; pass < 2; pass++)
      for (int member = 0; member < 6; member++)
        void'(send(member % 4, OP_FRAME, owner_of(spill_member(member)), spill_member(member)));
    for (int index = 0; index < 4; index++)
      void'(send(index, OP_READ, 600 + 4 * round + index, 3000 + 4 * round + index, -1, -1, ST_BUSY));
    settle();
    foreach (earlier[event_kind])
      if (event_kind != EVENT_ABORT && events_of(event_kind) == earlier[event_kind])
        fail($sformatf("round %0d of traffic gave no event for %s", round, counter_name(event_kind)));
    note($sformatf("round %0d: %0d DONE, %0d fetches, %0d BUSY", round, events_of(EVENT_HIT) - earlier[EVENT_HIT],
                   events_of(EVENT_MISS) - earlier[EVENT_MISS], events_of(EVENT_BUSY) - earlier[EVENT_BUSY]));
  endtask

  task automatic run_freeze();
    int        xids [$];
    int        handles [$];
    int        label;
    longint    aborts;
    bit [31:0] frozen [4];
    longint    since [4];
    longint    at_freeze [4];
    longint    at_clear [4];

    fill_latency_min = 10;
    fill_latency_max = 40;

    // ID and CONTROL after reset
    note($sformatf("revision %0d, ID %08h", REVISION, ID_VALUE));
    void'(ring_read(REG_ID, ID_VALUE, '1));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    ring_drain();

    // 64 logins pinned by an open exchange each, and six dirty exchanges
    // of one set, two of them in host memory
    for (int index = 0; index < FREEZE_LOGINS; index++) begin
      xids.push_back(1280 + index);
      handles.push_back(100 + index);
    end
    open_all(xids, handles);
    xids.delete();
    handles.delete();
    for (int member = 0; member < 6; member++) begin
      xids.push_back(spill_member(member));
      handles.push_back(100);
    end
    open_all(xids, handles);
    touch_all(xids);
    check_counters();

    // FREEZE set by a write with every other bit high, read back alone
    read_counters();
    frozen = counters_read;
    foreach (since[event_kind])
      since[event_kind] = events_of(event_kind);
    at_freeze = since;
    void'(ring_write(REG_CONTROL, 32'hffff_fffc));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    ring_drain();
    freeze_traffic(0);
    read_counters();
    if (REVISION >= 2)
      foreach (since[event_kind])
        since[event_kind] = events_of(event_kind);
    expect_counts(frozen, since, "counters while FREEZE is set");

    // a ring reset keeps FREEZE
    ring_reset_pulse();
    label = ring_read(REG_CONTROL, model.control_value(), '1);
    ring_reset_release();
    wait_ring_label(label);
    void'(ring_read(REG_ID, ID_VALUE, '1));
    ring_drain();
    freeze_traffic(1);
    read_counters();
    if (REVISION >= 2)
      foreach (since[event_kind])
        since[event_kind] = events_of(event_kind);
    expect_counts(frozen, since, "counters after a ring reset with FREEZE set");

    // FREEZE cleared: counting resumes, and the events of the freeze are lost
    foreach (at_clear[event_kind])
      at_clear[event_kind] = events_of(event_kind);
    void'(ring_write(REG_CONTROL, 32'hffff_fff8));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    ring_drain();
    freeze_traffic(2);
    read_counters();
    expect_counts(frozen, since, "counters after FREEZE was cleared");
    note($sformatf("HITS %0d at FREEZE and %0d after it, with %0d DONE while frozen and %0d after",
                   frozen[EVENT_HIT], counters_read[EVENT_HIT], at_clear[EVENT_HIT] - at_freeze[EVENT_HIT],
                   count_done - at_clear[EVENT_HIT]));
    check_counters();

    // FREEZE and link-down of link 0 in one write: the records are not counted
    frozen = counters_read;
    foreach (since[event_kind])
      since[event_kind] = events_of(event_kind);
    aborts = count_abort;
    label = ring_write(REG_CONTROL, 32'h0000_0005, 0, 0);
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    wait_ring_label(label);
    wait_aborts(aborts);
    settle();
    wait_sweep_end();
    if (count_abort == aborts)
      fail("no abort record after the link-down written with FREEZE");
    void'(send(0, OP_READ, 100, 1280, -1, -1, ST_UNKNOWN));
    void'(send(1, OP_FRAME, 101, 1281, -1, -1, EXPECT_HIT));
    settle();
    read_counters();
    if (REVISION >= 2)
      foreach (since[event_kind])
        since[event_kind] = events_of(event_kind);
    expect_counts(frozen, since, "counters after a link-down with FREEZE set");
    note($sformatf("link-down of link 0 with FREEZE: %0d abort records, ABORTS reads %0d", count_abort - aborts,
                   counters_read[EVENT_ABORT]));

    // FREEZE cleared with link-down of link 1: these records count
    aborts = count_abort;
    label = ring_write(REG_CONTROL, 32'h0000_0002, 0, 1);
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    wait_ring_label(label);
    wait_aborts(aborts);
    check_counters();
    note($sformatf("registers: HITS %0d, MISSES %0d, ABORTS %0d, BUSIES %0d", counter_value(REG_HITS),
                   counter_value(REG_MISSES), counter_value(REG_ABORTS), counter_value(REG_BUSIES)));

    // A core reset clears FREEZE and the counters. The write of FREEZE is
    // repeated after its read-back so that it is the last command before
    // the reset, because the ring keeps the last command's words after its
    // answer and a FREEZE that loads them outside a command would be set
    // again when the reset ends.
    void'(ring_write(REG_CONTROL, 32'h0000_0004));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    void'(ring_write(REG_CONTROL, 32'h0000_0004));
    ring_drain();
    core_reset_begin();
    core_reset_end();
    wait_initialized();
    void'(ring_read(REG_ID, ID_VALUE, '1));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    read_counters();
    xids.delete();
    handles.delete();
    for (int index = 0; index < 8; index++) begin
      xids.push_back(2000 + index);
      handles.push_back(700 + index % 4);
    end
    open_all(xids, handles);
    touch_all(xids);
    touch_all(xids);
    check_counters();
    note($sformatf("registers after the core reset: HITS %0d, MISSES %0d", counter_value(REG_HITS),
                   counter_value(REG_MISSES)));
  endtask

  // ==========================================================================
  // Runs: the cycle at which FREEZE takes effect, and FREEZE around resets
  // ==========================================================================

  localparam int CUT_STREAM  = 40;
  localparam int CUT_SWEEP   = 40;
  localparam int CUT_SPILL   = 70;
  localparam int CUT_SETS    = 16;

  typedef struct {
    longint low;
    longint high;
  } span_t;

  int cut_misses [2][$];

  // first core edge at or after a time, and last one at or before it
  function automatic longint edge_at_or_after(realtime at);
    longint at_edge;
    at_edge = cycle;
    if (core_edge_time[at_edge % EDGE_HISTORY] < at)
      return at_edge + 1;
    while (cycle - at_edge < EDGE_HISTORY - 2 && core_edge_time[(at_edge - 1) % EDGE_HISTORY] >= at)
      at_edge--;
    return at_edge;
  endfunction

  function automatic longint edge_at_or_before(realtime at);
    longint at_edge;
    at_edge = cycle;
    while (cycle - at_edge < EDGE_HISTORY - 2 && core_edge_time[at_edge % EDGE_HISTORY] > at)
      at_edge--;
    return at_edge;
  endfunction

  // Cycles, numbered by the core edge that ends them, in which the timed
  // command can execute: from the ring edge that took its last flit to the
  // one that brought the first flit of its answer.
  function automatic span_t command_window();
    span_t window;
    window.low = edge_at_or_after(timed_transfer_time + 2.0 * ring_period_ns) + 2;
    window.high = timed_answer_seen ? edge_at_or_before(timed_answer_time - 4.0 * ring_period_ns) : cycle;
    return window;
  endfunction

  // Cut cycles that a counter admits when `old_count` of its events logged
  // from index `first` on fell on the old side of the change of FREEZE
  function automatic span_t cut_span(int event_kind, int first, longint old_count);
    span_t  span;
    longint total;
    total = event_cycles[event_kind].size() - first;
    if (old_count < 0 || old_count > total) begin
      span.low = 1;
      span.high = 0;
      return span;
    end
    span.low = old_count == 0 ? 0 : event_cycles[event_kind][first + old_count - 1] + 1;
    span.high = old_count == total ? cycle + 1000000 : event_cycles[event_kind][first + old_count];
    return span;
  endfunction

  function automatic string span_text(span_t span);
    if (span.low > span.high)
      return "none";
    if (span.low == 0 || span.high > cycle)
      return $sformatf("%0s to %0s", span.low == 0 ? "open" : $sformatf("%0d", span.low),
                       span.high > cycle ? "open" : $sformatf("%0d", span.high));
    return $sformatf("%0d to %0d", span.low, span.high);
  endfunction

  // The four counters must admit one common cut, inside the window of the
  // write, and each must have seen events on both sides of it.
  function automatic void check_cut(string what, span_t window, int first [4], longint old_count [4]);
    span_t common;
    string text;
    common = window;
    text = "";
    for (int event_kind = 0; event_kind < 4; event_kind++) begin
      span_t span;
      span = cut_span(event_kind, first[event_kind], old_count[event_kind]);
      text = {text, $sformatf("%s %s, ", counter_name(event_kind), span_text(span))};
      if (span.low > span.high)
        fail($sformatf("%s: %s counted %0d of %0d events on the old side", what, counter_name(event_kind),
                       old_count[event_kind], event_cycles[event_kind].size() - first[event_kind]));
      else if (span.low == 0 || span.high > cycle)
        fail($sformatf("%s: no %s event on one side of the cut, so the test shows nothing for it", what,
                       counter_name(event_kind)));
      else if (span.high < window.low || span.low > window.high)
        fail($sformatf("%s: %s admits cycles %0d to %0d, outside the window %0d to %0d", what,
                       counter_name(event_kind), span.low, span.high, window.low, window.high));
      if (span.low > common.low)
        common.low = span.low;
      if (span.high < common.high)
        common.high = span.high;
    end
    note($sformatf("%s: cut admitted by %swindow %0d to %0d", what, text, window.low, window.high));
    if (common.low > common.high)
      fail($sformatf("%s: the four counters and the window share no cycle (%swindow %0d to %0d)", what, text,
                     window.low, window.high));
    else
      note($sformatf("%s: common cut %s", what, span_text(common)));
  endfunction

  // DONE and BUSY answers in turn, one a cycle: hits on rx0 and tx0, logins
  // that are not resident on rx1 and tx1
  task automatic cut_stream(int round);
    for (int index = 0; index < CUT_STREAM; index++) begin
      int xid;
      xid = 1280 + (2 * index + round) % 60;
      void'(send(0, OP_FRAME, owner_of(xid), xid, -1, -1, EXPECT_HIT));
      xid = 1280 + (2 * index + 1 + round) % 60;
      void'(send(2, OP_READ, owner_of(xid), xid, -1, -1, EXPECT_HIT));
      void'(send(1, OP_READ, 600 + index % 8, 3000 + index % 8, -1, -1, ST_BUSY));
      void'(send(3, OP_READ, 608 + index % 8, 3008 + index % 8, -1, -1, ST_BUSY));
    end
  endtask

  // 64 pinned logins, 16 spilled sets that leave 32 contexts in host
  // memory, and two logins with 40 more exchanges each for the sweeps
  task automatic cut_setup();
    int xids [$];
    int handles [$];
    for (int index = 0; index < FREEZE_LOGINS; index++) begin
      xids.push_back(1280 + index);
      handles.push_back(100 + index);
    end
    open_all(xids, handles);
    for (int sweep = 0; sweep < 2; sweep++) begin
      xids.delete();
      handles.delete();
      for (int index = 0; index < CUT_SWEEP; index++) begin
        xids.push_back(400 + 128 * sweep + index);
        handles.push_back(163 - sweep);
      end
      open_all(xids, handles);
    end
    xids.delete();
    handles.delete();
    for (int set = CUT_SPILL; set < CUT_SPILL + CUT_SETS; set++)
      for (int member = 0; member < 6; member++) begin
        xids.push_back(set + 128 * (member + 2));
        handles.push_back(100 + set - CUT_SPILL);
      end
    open_all(xids, handles);
    touch_all(xids);
    settle();
    for (int round = 0; round < 2; round++)
      cut_misses[round].delete();
    foreach (xids[index])
      if (in_host[xids[index]])
        cut_misses[cut_misses[0].size() > cut_misses[1].size()].push_back(xids[index]);
    note($sformatf("%0d and %0d contexts in host memory for the two rounds", cut_misses[0].size(),
                   cut_misses[1].size()));
  endtask

  // One write of CONTROL amid traffic. Fetches wait in the miss entries
  // and abort records in their queue, both let go just before the write can
  // execute, while DONE and BUSY answers alternate.
  task automatic cut_write(bit [31:0] data, int round, string what);
    span_t     window;
    bit [31:0] before_read [4];
    longint    since [4];
    int        first [4];
    longint    old_side [4];
    int        label;
    int        lead;

    settle();
    wait_sweep_end();
    read_counters();
    before_read = counters_read;
    foreach (first[event_kind]) begin
      first[event_kind] = event_cycles[event_kind].size();
      since[event_kind] = events_of(event_kind);
    end

    // Fetches held in the miss entries and abort records in their queue.
    // The misses are sent once the tag sweep has passed their sets, which
    // they would hold up, and before the directory sweep reaches the swept
    // login's records, which would hold up their directory reads.
    mreq_hold = 1;
    abt_hold = 1;
    hold_all_fills = 1;
    void'(send(round, OP_LOGOUT, 163 - round, 3100 + round, -1, -1, ST_LOGGED_OUT));
    wait_cycles(600);
    foreach (cut_misses[round][index])
      void'(send(index % 4, OP_READ, owner_of(cut_misses[round][index]), cut_misses[round][index]));
    for (int count = 0; count < 4000 && abt_valid !== 1'b1; count++)
      wait_cycles(1);
    if (abt_valid !== 1'b1)
      fail($sformatf("%s: no abort record offered", what));
    wait_cycles(20);

    // the write amid the answers
    cut_stream(round);
    wait_cycles(16);
    timed_transfer_seen = 0;
    timed_answer_seen = 0;
    ring_timed = 1;
    label = ring_write(REG_CONTROL, data);
    ring_timed = 0;
    wait (timed_transfer_seen);
    lead = int'(2.0 * ring_period_ns / core_period_ns) - 2;
    wait_cycles(lead - 6);
    mreq_hold = 0;
    wait_cycles(6);
    abt_hold = 0;
    wait_ring_label(label);
    window = command_window();
    wait_cycles(100);
    hold_all_fills = 0;
    settle();
    wait_sweep_end();

    // counters as the design holds them
    if (REVISION < 2) begin
      read_counters();
      expect_counts(before_read, since, {what, ", revision 1"});
      note($sformatf("%s: revision 1 counts all %0d DONE, %0d fetches, %0d records and %0d BUSY", what,
                     events_of(EVENT_HIT) - since[EVENT_HIT], events_of(EVENT_MISS) - since[EVENT_MISS],
                     events_of(EVENT_ABORT) - since[EVENT_ABORT], events_of(EVENT_BUSY) - since[EVENT_BUSY]));
    end else begin
      int labels [4];
      for (int event_kind = 0; event_kind < 4; event_kind++)
        labels[event_kind] = ring_read(REG_HITS + event_kind);
      ring_drain();
      for (int event_kind = 0; event_kind < 4; event_kind++) begin
        longint logged;
        longint counted;
        counters_read[event_kind] = ring_result.exists(labels[event_kind]) ? ring_result[labels[event_kind]] : '0;
        logged = event_cycles[event_kind].size() - first[event_kind];
        counted = longint'(counters_read[event_kind]) - longint'(before_read[event_kind]);
        old_side[event_kind] = data[2] ? counted : logged - counted;
      end
      check_cut(what, window, first, old_side);
      model.take_registers(counters_read, data[2]);
    end

    // the swept login takes an exchange again, so that it stays pinned
    void'(send(0, OP_OPEN, 163 - round, 1343 - round, -1, -1, ST_OPENED));
    drain();
  endtask

  task automatic run_freeze_cut();
    fill_latency_min = 10;
    fill_latency_max = 40;
    cut_setup();
    check_counters();
    cut_write(32'h0000_0004, 0, "FREEZE set");
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    cut_write(32'h0000_0000, 1, "FREEZE cleared");
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    check_counters();
  endtask

  // A write of CONTROL with FREEZE and a core reset asserted a number of
  // core cycles after the ring node took the write's last flit, or, for a
  // negative number, as the write is queued
  task automatic write_into_reset(int delay, ref int dropped);
    int        label;
    int        control_label;
    longint    reset_from;
    longint    reset_to;
    bit        answered;
    span_t     window;
    bit [31:0] expected;
    bit [31:0] registers [4];
    string     outcome;

    settle();
    ring_drain();
    timed_transfer_seen = 0;
    timed_answer_seen = 0;
    ring_timed = 1;
    label = ring_write(REG_CONTROL, 32'h0000_0004);
    ring_timed = 0;
    if (delay >= 0) begin
      wait (timed_transfer_seen);
      wait_cycles(delay);
    end
    core_reset_begin(16);
    reset_from = core_reset_cycle + 1;
    core_reset_end();
    reset_to = cycle + 1;
    wait_initialized();
    ring_drain();

    // dropped, executed before the reset (cleared by it) or after it
    answered = ring_result.exists(label);
    window = command_window();
    expected = 0;
    if (!answered) begin
      outcome = "dropped";
      dropped++;
    end else if (window.high < reset_from) begin
      outcome = "executed before the reset";
    end else if (window.low > reset_to) begin
      outcome = "executed after the reset";
      expected = REVISION >= 2 ? 32'h0000_0004 : 32'h0;
    end else begin
      outcome = "answered";
      fail($sformatf("write of FREEZE answered with a window %0d to %0d that meets the core reset of %0d to %0d",
                     window.low, window.high, reset_from, reset_to));
    end
    control_label = ring_read(REG_CONTROL, expected, '1);
    ring_drain();
    note($sformatf("write of FREEZE, core reset %s (core in reset %0d to %0d): %s, CONTROL %08h",
                   delay < 0 ? "as the write was queued" : $sformatf("%0d cycles after its transfer", delay),
                   reset_from, reset_to, outcome,
                   ring_result.exists(control_label) ? ring_result[control_label] : 32'hffff_ffff));

    // the counters follow the FREEZE that the design holds
    foreach (registers[event_kind])
      registers[event_kind] = 32'(model.counter[event_kind]);
    model.take_registers(registers, expected[2]);
    begin
      int xids [$];
      int handles [$];
      for (int index = 0; index < 4; index++) begin
        xids.push_back(2000 + index);
        handles.push_back(700 + index);
      end
      open_all(xids, handles);
      touch_all(xids);
    end
    check_counters();
    if (expected[2]) begin
      void'(ring_write(REG_CONTROL, 32'h0));
      ring_drain();
    end
  endtask

  task automatic run_freeze_reset();
    int        xids [$];
    int        handles [$];
    int        dropped;
    bit [31:0] frozen [4];
    longint    since [4];
    longint    ready_at;
    int        delays [7] = '{-1, 0, 3, 6, 9, 14, 24};

    fill_latency_min = 10;
    fill_latency_max = 40;
    for (int index = 0; index < FREEZE_LOGINS; index++) begin
      xids.push_back(1280 + index);
      handles.push_back(100 + index);
    end
    open_all(xids, handles);
    xids.delete();
    handles.delete();
    for (int member = 0; member < 6; member++) begin
      xids.push_back(spill_member(member));
      handles.push_back(100);
    end
    open_all(xids, handles);
    touch_all(xids);
    check_counters();

    // ring reset while FREEZE is set and answers, fetches and records flow
    void'(ring_write(REG_CONTROL, 32'h0000_0004));
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    read_counters();
    frozen = counters_read;
    foreach (since[event_kind])
      since[event_kind] = events_of(event_kind);
    cut_stream(0);
    for (int pass = 0; pass < 2; pass++)
      for (int member = 0; member < 6; member++)
        void'(send(member % 4, OP_FRAME, owner_of(spill_member(member)), spill_member(member)));
    void'(send(1, OP_LOGOUT, 163, 3100, -1, -1, ST_LOGGED_OUT));
    wait_cycles(40);
    ring_reset_pulse();
    ring_reset_release();
    settle();
    wait_sweep_end();
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    read_counters();
    if (REVISION >= 2)
      foreach (since[event_kind])
        since[event_kind] = events_of(event_kind);
    expect_counts(frozen, since, "counters after a ring reset amid traffic with FREEZE set");
    void'(send(0, OP_OPEN, 163, 1343, -1, -1, ST_OPENED));
    drain();
    cut_stream(1);
    settle();
    read_counters();
    if (REVISION >= 2)
      foreach (since[event_kind])
        since[event_kind] = events_of(event_kind);
    expect_counts(frozen, since, "counters after a ring reset amid traffic, FREEZE still set");

    // core reset while FREEZE is set and answers flow; the requests queued
    // in the reset are taken at the first ready edge and their events count
    cut_stream(0);
    wait_cycles(40);
    core_reset_begin();
    for (int index = 0; index < 4; index++)
      void'(send(index, OP_OPEN, 700 + index, 2000 + index, -1, -1, ST_OPENED));
    core_reset_end();
    wait_initialized();
    ready_at = init_done_cycle;
    void'(ring_read(REG_CONTROL, model.control_value(), '1));
    drain();
    for (int index = 0; index < 4; index++)
      void'(send(index, OP_FRAME, 700 + index, 2000 + index, -1, -1, EXPECT_HIT));
    settle();
    if (event_cycles[EVENT_MISS].size() == 0)
      fail("no fetch after the core reset");
    else
      note($sformatf("first event after the core reset: a fetch at cycle %0d, %0d cycles after req_ready rose",
                     event_cycles[EVENT_MISS][0], event_cycles[EVENT_MISS][0] - ready_at));
    check_counters();

    // a write of FREEZE that meets a core reset
    dropped = 0;
    foreach (delays[index])
      write_into_reset(delays[index], dropped);
    if (dropped == 0)
      fail("no write of FREEZE was dropped by a core reset");
  endtask

  // ==========================================================================
  // Run: the four counters read while events flow with FREEZE set
  // ==========================================================================

  localparam int READ_ROUNDS    = 8;
  localparam int READ_BACKLOG   = 48;
  localparam int READ_GROUPS    = 8;

  bit     read_feeding = 0;
  int     read_step = 0;
  longint read_spill_at [int];

  // events of a counter logged from index `first` on, before cut cycle `cut`
  function automatic longint events_before(int event_kind, int first, longint cut);
    longint count;
    count = 0;
    for (int index = first; index < event_cycles[event_kind].size(); index++)
      if (event_cycles[event_kind][index] < cut)
        count++;
    return count;
  endfunction

  // events of a counter logged from index `first` on, in cycles low to high
  function automatic longint events_within(int event_kind, int first, longint low, longint high);
    longint count;
    count = 0;
    for (int index = first; index < event_cycles[event_kind].size(); index++)
      if (event_cycles[event_kind][index] >= low && event_cycles[event_kind][index] <= high)
        count++;
    return count;
  endfunction

  // one lookup on each port: DONE on rx0 and tx0, BUSY on rx1 and tx1, as
  // in cut_stream
  function automatic void read_stream(int step);
    int xid;
    xid = 1280 + (2 * step) % 60;
    void'(send(0, OP_FRAME, owner_of(xid), xid, -1, -1, EXPECT_HIT));
    xid = 1280 + (2 * step + 1) % 60;
    void'(send(2, OP_READ, owner_of(xid), xid, -1, -1, EXPECT_HIT));
    void'(send(1, OP_READ, 600 + step % 8, 3000 + step % 8, -1, -1, ST_BUSY));
    void'(send(3, OP_READ, 608 + step % 8, 3008 + step % 8, -1, -1, ST_BUSY));
  endfunction

  // Keeps a short backlog of answers, so that they flow one a cycle and a
  // lookup sent beside them is taken within a few tens of cycles
  initial begin : read_feeder
    forever begin
      @(posedge core_clk);
      while (read_feeding && pending_total() < READ_BACKLOG)
        read_stream(read_step++);
    end
  end

  // first core edge at or after a time, which may lie in the next cycles
  function automatic longint edge_ahead(realtime at);
    realtime last;
    realtime period;
    last = core_edge_time[cycle % EDGE_HISTORY];
    if (at <= last)
      return edge_at_or_after(at);
    period = last - core_edge_time[(cycle - 1) % EDGE_HISTORY];
    return cycle + longint'($ceil((at - last) / period - 1.0e-6));
  endfunction

  // One timed read of a register: its value and the window of cycles in
  // which it can execute. With `release_kind` EVENT_MISS or EVENT_ABORT, the
  // held fetches or abort records are let go so that they are taken in the
  // cycle before the window's first and in its first three, which puts
  // events of that kind beside the read.
  task automatic timed_read(int address, int release_kind, output bit [31:0] value, output span_t window,
                            output bit answered);
    int label;
    timed_transfer_seen = 0;
    timed_answer_seen = 0;
    ring_timed = 1;
    label = ring_read(address);
    ring_timed = 0;
    if (release_kind == EVENT_MISS || release_kind == EVENT_ABORT) begin
      longint low;
      wait (timed_transfer_seen);
      low = edge_ahead(timed_transfer_time + 2.0 * ring_period_ns) + 2;
      while (cycle < low - 4)
        @(posedge core_clk);
      if (release_kind == EVENT_MISS)
        mreq_hold = 0;
      else
        abt_hold = 0;
      while (cycle < low + 3)
        @(posedge core_clk);
      mreq_hold = 1;
      abt_hold = 1;
    end
    wait_ring_label(label);
    answered = ring_result.exists(label);
    value = answered ? ring_result[label] : '0;
    window = command_window();
  endtask

  // One write of CONTROL amid DONE and BUSY answers, made as freeze_cut
  // makes it: the fetches of `misses` and the abort records of a logout by
  // opcode are held, and let go just before the write can execute.
  task automatic read_run_write(bit [31:0] data, int round, int misses [$], string what, output span_t window);
    int label;
    int lead;
    mreq_hold = 1;
    abt_hold = 1;
    hold_all_fills = 1;
    void'(send(round, OP_LOGOUT, 163 - round, 3100 + round, -1, -1, ST_LOGGED_OUT));
    wait_cycles(600);
    foreach (misses[index])
      void'(send(index % 4, OP_READ, owner_of(misses[index]), misses[index]));
    for (int count = 0; count < 4000 && abt_valid !== 1'b1; count++)
      wait_cycles(1);
    if (abt_valid !== 1'b1)
      fail($sformatf("%s: no abort record offered", what));
    wait_cycles(20);
    cut_stream(round);
    wait_cycles(16);
    timed_transfer_seen = 0;
    timed_answer_seen = 0;
    ring_timed = 1;
    label = ring_write(REG_CONTROL, data);
    ring_timed = 0;
    wait (timed_transfer_seen);
    lead = int'(2.0 * ring_period_ns / core_period_ns) - 2;
    wait_cycles(lead - 6);
    mreq_hold = 0;
    wait_cycles(6);
    abt_hold = 0;
    wait_ring_label(label);
    window = command_window();
  endtask

  // Contexts of the spilled sets that are surely in host memory, so that a
  // lookup of each is a fetch; none looked up in the last 400 cycles
  function automatic void spilled_in_host(ref int xids [$], input int most);
    xids.delete();
    for (int member = 0; member < 6; member++)
      for (int set = CUT_SPILL; set < CUT_SPILL + CUT_SETS; set++) begin
        int xid;
        xid = set + 128 * (member + 2);
        if (xids.size() < most && in_host[xid] && !fetch_outstanding(xid) &&
            !(read_spill_at.exists(xid) && cycle - read_spill_at[xid] < 400))
          xids.push_back(xid);
      end
  endfunction

  // FREEZE is set amid traffic, as in freeze_cut. While it is set, DONE and
  // BUSY answers keep flowing one a cycle, fetches of spilled contexts are
  // made and the swept login's abort records trickle out, and the four
  // counters are read one at a time. At revision 2 every read must equal the
  // snapshot: the count before the first read plus the logged events before
  // one cut cycle inside the write's window, the same cycle for every read
  // of all four counters. FREEZE is then cleared amid traffic, and the
  // totals must count the events before the first cut and from the second
  // on, and none in between; both cuts are checked by the ranges of
  // freeze_cut. At revision 1 nothing holds: each read lies between the
  // events counted at the start and at the end of its window, and the
  // totals count every event.
  task automatic run_freeze_read();
    span_t     set_window;
    span_t     clear_window;
    span_t     common;
    bit [31:0] before_read [4];
    bit [31:0] held [4];
    bit        held_seen [4];
    bit [31:0] final_read [4];
    longint    since [4];
    int        first [4];
    int        first_clear [4];
    longint    old_side [4];
    longint    frozen_events [4];
    longint    set_at;
    longint    reads_end;
    longint    events_at_set [4];
    int        reads;
    int        reads_of [4];
    int        reads_met [4];
    longint    window_events;
    int        next_spill;
    int        spill [$];
    int        label;

    fill_latency_min = 10;
    fill_latency_max = 40;
    cut_setup();

    // The swept login of the first write takes 32 more exchanges, in sets
    // that hold nothing else, in groups of four every 128 exchange IDs. The
    // directory sweep reaches a group about every 390 cycles, so its abort
    // records wait in the queue for the next read of ABORTS.
    begin
      int xids [$];
      int handles [$];
      for (int index = 0; index < READ_GROUPS * 4; index++) begin
        xids.push_back(86 + index + 128 * (4 + index / 4));
        handles.push_back(163);
      end
      open_all(xids, handles);
    end
    check_counters();

    // counters before the write that sets FREEZE
    settle();
    wait_sweep_end();
    read_counters();
    before_read = counters_read;
    foreach (first[event_kind]) begin
      first[event_kind] = event_cycles[event_kind].size();
      since[event_kind] = events_of(event_kind);
      held_seen[event_kind] = 0;
    end

    read_run_write(32'h0000_0004, 0, cut_misses[0], "FREEZE set", set_window);
    set_at = cycle;
    foreach (events_at_set[event_kind])
      events_at_set[event_kind] = events_of(event_kind);
    note($sformatf("FREEZE set: window %0d to %0d, answered at %0d", set_window.low, set_window.high, set_at));
    if (REVISION >= 2)
      for (longint cut = set_window.low; cut <= set_window.high; cut++)
        note($sformatf("FREEZE set: snapshot if it takes effect at the end of cycle %0d: HITS %0d, MISSES %0d, ABORTS %0d, BUSIES %0d",
                       cut, longint'(before_read[EVENT_HIT]) + events_before(EVENT_HIT, first[EVENT_HIT], cut),
                       longint'(before_read[EVENT_MISS]) + events_before(EVENT_MISS, first[EVENT_MISS], cut),
                       longint'(before_read[EVENT_ABORT]) + events_before(EVENT_ABORT, first[EVENT_ABORT], cut),
                       longint'(before_read[EVENT_BUSY]) + events_before(EVENT_BUSY, first[EVENT_BUSY], cut)));

    // Reads while events flow. The answers run one a cycle from a short
    // backlog. Fetches and abort records are held, and let go beside each
    // read of MISSES and of ABORTS; six contexts in host memory are looked
    // up before each read of HITS, so that six fetches wait for the next
    // read of MISSES and cover its window.
    read_feeding = 1;
    mreq_hold = 1;
    abt_hold = 1;
    common = set_window;
    reads = 0;
    foreach (reads_of[event_kind]) begin
      reads_of[event_kind] = 0;
      reads_met[event_kind] = 0;
    end
    window_events = 0;
    next_spill = 0;
    label = ring_read(REG_CONTROL, model.control_value(), '1);
    wait_ring_label(label);
    for (int round = 0; round < READ_ROUNDS; round++)
      for (int event_kind = 0; event_kind < 4; event_kind++) begin
        bit [31:0] value;
        span_t     window;
        bit        answered;
        longint    nearby;
        if (hold_all_fills && cycle - set_at >= 100)
          hold_all_fills = 0;
        if (event_kind == EVENT_HIT) begin
          spilled_in_host(spill, 6);
          note($sformatf("round %0d: %0d contexts in host memory looked up for the read of MISSES", round, spill.size()));
          foreach (spill[index]) begin
            void'(send(next_spill % 4, OP_FRAME, owner_of(spill[index]), spill[index]));
            read_spill_at[spill[index]] = cycle;
            next_spill++;
          end
        end
        timed_read(REG_HITS + event_kind, event_kind, value, window, answered);
        if (!answered) begin
          fail($sformatf("read of %s while events flow not answered", counter_name(event_kind)));
          continue;
        end
        reads++;
        reads_of[event_kind]++;
        // events that reach the counter's register in the cycles of the window
        nearby = events_within(event_kind, first[event_kind], window.low - 1, window.high - 1);
        if (nearby != 0)
          reads_met[event_kind]++;
        note($sformatf("read %0d: %s %0d, window %0d to %0d, %0d of its events in cycles %0d to %0d", reads,
                       counter_name(event_kind), value, window.low, window.high, nearby, window.low - 1,
                       window.high - 1));
        if (event_kind == EVENT_MISS) begin
          string trace_text;
          trace_text = "";
          for (longint at = window.low - 6; at <= window.high + 2; at++)
            trace_text = {trace_text, $sformatf("%0d", events_within(EVENT_MISS, first[EVENT_MISS], at, at))};
          note($sformatf("read %0d: fetches in cycles %0d to %0d: %s", reads, window.low - 6, window.high + 2, trace_text));
        end
        for (int kind = 0; kind < 4; kind++)
          window_events += events_within(kind, first[kind], window.low - 1, window.high - 1);
        if (REVISION >= 2) begin
          span_t span;
          span = cut_span(event_kind, first[event_kind], longint'(value) - longint'(before_read[event_kind]));
          if (held_seen[event_kind] && value != held[event_kind])
            fail($sformatf("%s read %0d while FREEZE is set (window %0d to %0d), after reading %0d", counter_name(event_kind),
                           value, window.low, window.high, held[event_kind]));
          if (!held_seen[event_kind]) begin
            held[event_kind] = value;
            held_seen[event_kind] = 1;
          end
          if (span.low > span.high || span.high < common.low || span.low > common.high)
            fail($sformatf("%s read %0d while FREEZE is set (window %0d to %0d), which no cut in cycles %0d to %0d gives; it gives %0d there",
                           counter_name(event_kind), value, window.low, window.high, common.low, common.high,
                           longint'(before_read[event_kind]) + events_before(event_kind, first[event_kind], common.low)));
          else begin
            if (span.low > common.low)
              common.low = span.low;
            if (span.high < common.high)
              common.high = span.high;
          end
        end else begin
          longint low;
          longint high;
          low = longint'(before_read[event_kind]) + events_before(event_kind, first[event_kind], window.low - 1);
          high = longint'(before_read[event_kind]) + events_before(event_kind, first[event_kind], window.high);
          if (longint'(value) < low || longint'(value) > high)
            fail($sformatf("%s read %0d in window %0d to %0d, expected %0d to %0d with every event counted",
                           counter_name(event_kind), value, window.low, window.high, low, high));
        end
      end
    reads_end = cycle;
    label = ring_read(REG_CONTROL, model.control_value(), '1);
    wait_ring_label(label);
    read_feeding = 0;
    note($sformatf("FREEZE set: %0d reads in cycles %0d to %0d, with %0d DONE, %0d fetches, %0d abort records and %0d BUSY logged meanwhile",
                   reads, set_at, reads_end, events_of(EVENT_HIT) - events_at_set[EVENT_HIT],
                   events_of(EVENT_MISS) - events_at_set[EVENT_MISS], events_of(EVENT_ABORT) - events_at_set[EVENT_ABORT],
                   events_of(EVENT_BUSY) - events_at_set[EVENT_BUSY]));
    note($sformatf("FREEZE set: reads that met an event of their own counter in their window: HITS %0d of %0d, MISSES %0d of %0d, ABORTS %0d of %0d, BUSIES %0d of %0d; %0d events of all four in the windows",
                   reads_met[EVENT_HIT], reads_of[EVENT_HIT], reads_met[EVENT_MISS], reads_of[EVENT_MISS],
                   reads_met[EVENT_ABORT], reads_of[EVENT_ABORT], reads_met[EVENT_BUSY], reads_of[EVENT_BUSY],
                   window_events));
    foreach (events_at_set[event_kind])
      if (events_of(event_kind) == events_at_set[event_kind])
        fail($sformatf("no %s event while the counters were read", counter_name(event_kind)));
      else if (reads_met[event_kind] == 0)
        fail($sformatf("no read of %s met an event of its own in its window", counter_name(event_kind)));
    mreq_hold = 0;
    abt_hold = 0;
    hold_all_fills = 0;
    settle();
    wait_sweep_end();

    if (REVISION >= 2) begin
      note($sformatf("FREEZE set: the reads held HITS %0d, MISSES %0d, ABORTS %0d, BUSIES %0d, for cut cycles %s",
                     held[EVENT_HIT], held[EVENT_MISS], held[EVENT_ABORT], held[EVENT_BUSY], span_text(common)));
      foreach (old_side[event_kind])
        old_side[event_kind] = longint'(held[event_kind]) - longint'(before_read[event_kind]);
      check_cut("FREEZE set", set_window, first, old_side);
      model.take_registers(held, 1);
    end

    // the swept login takes an exchange again, so that it stays pinned
    void'(send(0, OP_OPEN, 163, 1343, -1, -1, ST_OPENED));
    drain();

    // settled, the counters still hold the snapshot; FREEZE is then cleared
    // amid traffic
    settle();
    wait_sweep_end();
    read_counters();
    if (REVISION >= 2)
      foreach (held[event_kind])
        if (counters_read[event_kind] != held[event_kind])
          fail($sformatf("%s reads %0d with the block settled and FREEZE set, the snapshot was %0d",
                         counter_name(event_kind), counters_read[event_kind], held[event_kind]));
    spilled_in_host(spill, 16);
    note($sformatf("FREEZE cleared: %0d contexts in host memory looked up", spill.size()));
    read_run_write(32'h0000_0000, 1, spill, "FREEZE cleared", clear_window);
    note($sformatf("FREEZE cleared: window %0d to %0d, answered at %0d", clear_window.low, clear_window.high, cycle));
    wait_cycles(100);
    hold_all_fills = 0;
    settle();
    wait_sweep_end();

    // final totals
    begin
      int labels [4];
      for (int event_kind = 0; event_kind < 4; event_kind++)
        labels[event_kind] = ring_read(REG_HITS + event_kind);
      ring_drain();
      for (int event_kind = 0; event_kind < 4; event_kind++)
        final_read[event_kind] = ring_result.exists(labels[event_kind]) ? ring_result[labels[event_kind]] : '0;
    end
    if (REVISION >= 2) begin
      for (int event_kind = 0; event_kind < 4; event_kind++) begin
        longint logged;
        first_clear[event_kind] = first[event_kind] + int'(longint'(held[event_kind]) - longint'(before_read[event_kind]));
        logged = event_cycles[event_kind].size() - first_clear[event_kind];
        old_side[event_kind] = logged - (longint'(final_read[event_kind]) - longint'(held[event_kind]));
        frozen_events[event_kind] = old_side[event_kind];
      end
      check_cut("FREEZE cleared", clear_window, first_clear, old_side);

      // The totals that the rule gives for a clear in the window's cycles:
      // the snapshot and the events from the clear's cut on, which are all
      // the events since the first read less those after the set's cut and
      // before the clear's
      for (int event_kind = 0; event_kind < 4; event_kind++) begin
        longint all;
        longint fewest;
        longint most;
        all = longint'(before_read[event_kind]) + events_of(event_kind) - since[event_kind];
        fewest = all - events_before(event_kind, first_clear[event_kind], clear_window.high);
        most = all - events_before(event_kind, first_clear[event_kind], clear_window.low);
        if (longint'(final_read[event_kind]) < fewest || longint'(final_read[event_kind]) > most)
          fail($sformatf("%s reads %0d after FREEZE was cleared, where the events outside the frozen span give %0d to %0d",
                         counter_name(event_kind), final_read[event_kind], fewest, most));
      end
      for (int event_kind = 0; event_kind < 4; event_kind++)
        note($sformatf("%s: %0d before, %0d counted up to the set, %0d frozen and not counted, %0d counted from the clear; reads %0d of %0d logged",
                       counter_name(event_kind), before_read[event_kind],
                       longint'(held[event_kind]) - longint'(before_read[event_kind]), frozen_events[event_kind],
                       longint'(final_read[event_kind]) - longint'(held[event_kind]), final_read[event_kind],
                       longint'(before_read[event_kind]) + events_of(event_kind) - since[event_kind]));
      model.take_registers(final_read, 0);
    end else begin
      counters_read = final_read;
      expect_counts(before_read, since, "counters after the reads, revision 1");
      note($sformatf("revision 1 counts all %0d DONE, %0d fetches, %0d records and %0d BUSY",
                     events_of(EVENT_HIT) - since[EVENT_HIT], events_of(EVENT_MISS) - since[EVENT_MISS],
                     events_of(EVENT_ABORT) - since[EVENT_ABORT], events_of(EVENT_BUSY) - since[EVENT_BUSY]));
    end
    void'(ring_read(REG_CONTROL, model.control_value(), '1));

    // the second swept login takes an exchange again
    void'(send(0, OP_OPEN, 162, 1342, -1, -1, ST_OPENED));
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================

  task automatic run_random(int requests);
    int pool [$];
    int handles [16];

    fill_latency_min = 5;
    fill_latency_max = 150;
    mreq_stall = 25;
    evict_stall = 25;
    abt_stall = 25;
    for (int port = 0; port < 4; port++)
      gap_percent[port] = rng.range(0, 50);
    for (int index = 0; index < 16; index++)
      handles[index] = 30 + index;
    for (int set = 0; set < 16; set++)
      for (int member = 0; member < 10; member++)
        pool.push_back(set * 8 + 128 * (member + 2));

    for (int index = 0; index < requests; index++) begin
      int xid;
      int port;
      int roll;
      int handle;
      xid = pool[rng.range(0, pool.size() - 1)];
      port = rng.range(0, 3);
      roll = rng.range(0, 99);
      handle = is_open(xid) ? owner_of(xid) : handles[rng.range(0, 15)];
      if (roll < 30)
        void'(send(port, OP_FRAME, handle, xid));
      else if (roll < 38)
        void'(send(port, OP_FIRST, handle, xid));
      else if (roll < 52)
        void'(send(port, OP_READ, handle, xid));
      else if (roll < 70)
        void'(send(port, OP_OPEN, is_open(xid) ? handles[rng.range(0, 15)] : handle, xid));
      else if (roll < 82)
        void'(send(port, OP_CLOSE, handle, xid));
      else if (roll < 86)
        void'(send(port, rng.range(6, 15), handle, xid));
      else if (roll < 92)
        void'(send(port, OP_FRAME, handles[rng.range(0, 15)], xid));
      else
        void'(send(port, OP_FRAME, handle, xid, -1, model.max_length(handle) + rng.range(1, 3000)));
      if (index % 64 == 63) begin
        if (rng.percent(40))
          ring_foreign();
        while (pending_total() > 48)
          @(posedge core_clk);
      end
      if (index % 500 == 499)
        for (int port = 0; port < 4; port++)
          gap_percent[port] = rng.range(0, 50);
    end
    settle();
    ring_drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: lookups of a login behind its LOGOUT, which finds no logout entry
  // ==========================================================================

  localparam int LOGOUT_LOGIN  = 1201;
  localparam int LOGOUT_XID    = 291;
  localparam int MISS_LOGIN    = 1300;
  localparam int MISS_XID      = 2304;
  localparam int HELD_LOGIN    = 1202;
  localparam int HELD_CACHED   = 320;
  localparam int HELD_SPILLED  = 449;

  function automatic string edge_text(longint at, longint base);
    return at >= base ? $sformatf("t + %0d", at - base) : $sformatf("t - %0d", base - at);
  endfunction

  // ABORTED or UNKNOWN for a lookup that the LOGOUT taken at t must refuse
  function automatic void expect_refused(int label, int logout, bit updates, string what);
    int    xid;
    string swept;
    if (!outcome_status.exists(label)) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    if (outcome_status[label] == ST_ABORTED || outcome_status[label] == ST_UNKNOWN)
      return;
    xid = int'(outcome_context[label][127:116]);
    swept = "";
    if (model.aborted_at[xid] > outcome_cycle[label])
      swept = $sformatf("; the sweep then aborted x=%0d at cycle %0d", xid, model.aborted_at[xid]);
    if (swept != "" && updates)
      swept = {swept, ", so the update was lost"};
    fail($sformatf("%s: taken at %s, answered %s at %s with %s, expected ABORTED or UNKNOWN%s", what,
                   edge_text(accept_cycle[label], accept_cycle[logout]), status_name(outcome_status[label]),
                   edge_text(outcome_cycle[label], accept_cycle[logout]), context_text(outcome_context[label]),
                   swept));
  endfunction

  function automatic void expect_next_edge(int first, int second, string what);
    if (!accept_cycle.exists(first) || !accept_cycle.exists(second) ||
        accept_cycle[second] != accept_cycle[first] + 1)
      fail($sformatf("%s: taken at cycle %0d, not at the edge after the LOGOUT (%0d), so the case was not set up",
                     what, accept_cycle.exists(second) ? accept_cycle[second] : -1,
                     accept_cycle.exists(first) ? accept_cycle[first] : -1));
  endfunction

  // case a: every miss entry holds a login fetch whose fill is held
  task automatic logout_entries_busy();
    int handles [$];
    int entries;
    int waiting_misses;
    int label;
    int logout;
    int frame;
    int read;
    int records;

    void'(send(0, OP_OPEN, LOGOUT_LOGIN, LOGOUT_XID, -1, -1, ST_OPENED));
    drain();
    void'(send(0, OP_FRAME, LOGOUT_LOGIN, LOGOUT_XID, -1, -1, EXPECT_HIT));
    settle();

    // login misses on ports 1 to 3, one at a time, until two find no entry
    entries = 0;
    waiting_misses = 0;
    for (int index = 0; index < 40 && waiting_misses < 2; index++) begin
      int     handle;
      longint start;
      handle = MISS_LOGIN + index;
      hold_handle[handle] = 1;
      handles.push_back(handle);
      void'(send(1 + index % 3, OP_READ, handle, MISS_XID + index, -1, 0, ST_UNKNOWN));
      start = cycle;
      while (login_fetches_of[handle] == 0 && cycle - start < 100)
        @(posedge core_clk);
      if (login_fetches_of[handle] != 0)
        entries++;
      else
        waiting_misses++;
    end
    label = ring_read(REG_STATUS);
    wait_ring_label(label);
    if (int'(ring_result[label][12:8]) != entries)
      fail($sformatf("case a: STATUS shows %0d miss entries in use with %0d login fetches held",
                     ring_result[label][12:8], entries));
    note($sformatf("case a: %0d login misses, STATUS shows %0d miss entries in use", handles.size(),
                   ring_result[label][12:8]));

    // LOGOUT(A) at edge t, FRAME(A, X) at t + 1 and READ(A, X) at t + 2
    records = abort_records_of[LOGOUT_XID];
    logout = send(0, OP_LOGOUT, LOGOUT_LOGIN, 0, 0, 0, ST_LOGGED_OUT);
    frame = send(0, OP_FRAME, LOGOUT_LOGIN, LOGOUT_XID, 5, 5);
    read = send(0, OP_READ, LOGOUT_LOGIN, LOGOUT_XID, 0, 0);
    wait_cycles(200);
    expect_next_edge(logout, frame, "case a: FRAME");
    foreach (handles[index])
      hold_handle[handles[index]] = 0;
    wait_label(logout, 4000);
    settle();
    wait_sweep_end();

    expect_status(logout, ST_LOGGED_OUT, "case a: LOGOUT with every miss entry busy");
    expect_refused(frame, logout, 1, $sformatf("case a: FRAME h=%0d x=%0d behind LOGOUT with every miss entry busy",
                                               LOGOUT_LOGIN, LOGOUT_XID));
    expect_refused(read, logout, 0, $sformatf("case a: READ h=%0d x=%0d behind the FRAME", LOGOUT_LOGIN,
                                              LOGOUT_XID));
    expect_order(frame, read, "case a: READ behind the FRAME of its exchange");
    if (abort_records_of[LOGOUT_XID] - records != 1)
      fail($sformatf("case a: %0d abort records of x=%0d, expected one", abort_records_of[LOGOUT_XID] - records,
                     LOGOUT_XID));
    note($sformatf("case a: LOGOUT taken at %0d and answered at t + %0d, FRAME answered %s at t + %0d",
                   accept_cycle[logout], outcome_cycle[logout] - accept_cycle[logout],
                   status_name(outcome_status[frame]), outcome_cycle[frame] - accept_cycle[logout]));
    void'(send(1, OP_READ, LOGOUT_LOGIN, LOGOUT_XID, -1, 0, ST_UNKNOWN));
    drain();
  endtask

  // case b: the LOGOUT's xid field names an exchange whose lookup is held
  task automatic logout_names_held();
    int xids [$];
    int handles [$];
    int records [$];
    int fetched;
    int held;
    int logout;
    int frame;
    int read;

    // X cached, and Y written back by the four exchanges after it in its set
    xids.push_back(HELD_CACHED);
    for (int member = 0; member < 5; member++)
      xids.push_back(HELD_SPILLED + 128 * member);
    foreach (xids[index])
      handles.push_back(HELD_LOGIN);
    open_all(xids, handles, 1);
    for (int round = 0; round < 4 && !in_host[HELD_SPILLED]; round++)
      for (int member = 1; member < 5; member++) begin
        void'(send(0, OP_FRAME, HELD_LOGIN, HELD_SPILLED + 128 * member));
        drain();
      end
    void'(send(0, OP_FRAME, HELD_LOGIN, HELD_CACHED));
    settle();
    if (!in_host[HELD_SPILLED] || !surely_resident(HELD_CACHED)) begin
      fail($sformatf("case b: x=%0d not written back or x=%0d not cached", HELD_SPILLED, HELD_CACHED));
      return;
    end
    foreach (xids[index])
      records.push_back(abort_records_of[xids[index]]);

    fetched = fetches_of[HELD_SPILLED];
    hold_xid[HELD_SPILLED] = 1;
    held = send(1, OP_READ, HELD_LOGIN, HELD_SPILLED, -1, 0);
    wait_fetch(HELD_SPILLED, fetched);
    wait_cycles(4);
    logout = send(0, OP_LOGOUT, HELD_LOGIN, HELD_SPILLED, 0, 0, ST_LOGGED_OUT);
    frame = send(0, OP_FRAME, HELD_LOGIN, HELD_CACHED, 5, 5);
    read = send(0, OP_READ, HELD_LOGIN, HELD_CACHED, 0, 0);
    wait_cycles(200);
    expect_next_edge(logout, frame, "case b: FRAME");
    hold_xid[HELD_SPILLED] = 0;
    wait_label(logout, 4000);
    settle();
    wait_sweep_end();

    expect_status(logout, ST_LOGGED_OUT, "case b: LOGOUT naming a held exchange");
    expect_refused(frame, logout, 1, $sformatf("case b: FRAME h=%0d x=%0d behind LOGOUT with xid field %0d",
                                               HELD_LOGIN, HELD_CACHED, HELD_SPILLED));
    expect_refused(read, logout, 0, $sformatf("case b: READ h=%0d x=%0d behind the FRAME", HELD_LOGIN,
                                              HELD_CACHED));
    expect_refused(held, logout, 0, $sformatf("case b: READ h=%0d x=%0d, a miss whose fetch the logout meets",
                                              HELD_LOGIN, HELD_SPILLED));
    expect_order(frame, read, "case b: READ behind the FRAME of its exchange");
    foreach (xids[index])
      if (abort_records_of[xids[index]] - records[index] != 1)
        fail($sformatf("case b: %0d abort records of x=%0d, expected one", abort_records_of[xids[index]] -
                       records[index], xids[index]));
    note($sformatf("case b: LOGOUT taken at %0d and answered at t + %0d, FRAME answered %s at t + %0d",
                   accept_cycle[logout], outcome_cycle[logout] - accept_cycle[logout],
                   status_name(outcome_status[frame]), outcome_cycle[frame] - accept_cycle[logout]));
    foreach (xids[index])
      void'(send(index % 4, OP_READ, HELD_LOGIN, xids[index], -1, 0, ST_UNKNOWN));
    drain();
  endtask

  task automatic run_logout_entry();
    fill_latency_min = 10;
    fill_latency_max = 40;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    set_gaps(0);
    logout_entries_busy();
    logout_names_held();
    check_counters();
  endtask

  // ==========================================================================
  // Run: misses and CLOSEs while the abort consumer holds abt_ready low
  // ==========================================================================

  localparam int STALL_LOGIN       = 1500;
  localparam int STALL_EXCHANGES   = 40;
  localparam int STALL_OTHER       = 1501;
  localparam int STALL_CLOSER      = 1510;
  localparam int STALL_CLOSES      = 24;

  // A READ of a free exchange reaches S4 about 5 cycles after it is taken,
  // then waits for one sweep record and up to six queued frees (9 cycles),
  // reads its record (3) and replays through S1 to the port (7): about 25
  // cycles, held here to 200. The CLOSEs need one queued free each, at most
  // 4 cycles apiece beside the sweep, so 24 take about 100 cycles; 400 here.
  localparam int STALL_READ_BOUND  = 200;
  localparam int STALL_CLOSE_BOUND = 400;
  localparam int STALL_TOP_LOGIN   = 1530;
  localparam int STALL_TOP_XID     = 4091;
  localparam int STALL_TOP_COUNT   = 5;
  localparam int STALL_SWEEP_WAIT  = 16000;

  task automatic run_abort_stall();
    int     xids [$];
    int     handles [$];
    int     closers [$];
    int     records [STALL_EXCHANGES];
    int     top_records [STALL_TOP_COUNT];
    int     labels [$];
    int     logout;
    int     read;
    int     label;
    int     closed;
    longint start;

    fill_latency_min = 10;
    fill_latency_max = 40;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    set_gaps(0);

    // login Z in sets 16 to 55, where the directory sweep comes early; O
    // resident; four exchanges each for six more logins
    for (int index = 0; index < STALL_EXCHANGES; index++) begin
      xids.push_back(16 + index);
      handles.push_back(STALL_LOGIN);
    end
    xids.push_back(1792);
    handles.push_back(STALL_OTHER);
    for (int index = 0; index < STALL_CLOSES; index++) begin
      closers.push_back(1088 + index);
      xids.push_back(1088 + index);
      handles.push_back(STALL_CLOSER + index / 4);
    end
    open_all(xids, handles);
    settle();
    for (int index = 0; index < STALL_EXCHANGES; index++)
      records[index] = abort_records_of[16 + index];

    // LOGOUT(Z), abort queue filled while abt_ready stays low
    abt_hold = 1;
    logout = send(0, OP_LOGOUT, STALL_LOGIN, 0, 0, 0, ST_LOGGED_OUT);
    wait_label(logout);
    start = cycle;
    while (abt_valid !== 1'b1 && cycle - start < 3000)
      @(posedge core_clk);
    if (abt_valid !== 1'b1)
      fail("no abort record offered within 3000 cycles of the LOGOUT");
    wait_cycles(300);
    label = ring_read(REG_STATUS, 32'h0000_0003, 32'h0000_0003);
    wait_ring_label(label);
    note($sformatf("abort queue held from cycle %0d, STATUS %08h", start, ring_result[label]));

    // a miss of the resident login O
    read = send(2, OP_READ, STALL_OTHER, 'h801, -1, 0, ST_UNKNOWN);
    start = cycle;
    while (!outcome_status.exists(read) && cycle - start < STALL_READ_BOUND)
      @(posedge core_clk);
    if (!outcome_status.exists(read))
      fail($sformatf("READ h=%0d x=%0d of a free exchange not answered within %0d cycles while abt_ready is low and the abort queue full",
                     STALL_OTHER, 'h801, STALL_READ_BOUND));
    else
      note($sformatf("READ of a free exchange answered %s %0d cycles after it was taken",
                     status_name(outcome_status[read]), outcome_cycle[read] - accept_cycle[read]));

    // CLOSEs of six other logins on the four ports
    foreach (closers[index])
      labels.push_back(send(index % 4, OP_CLOSE, STALL_CLOSER + index / 4, closers[index], -1, -1, ST_CLOSED));
    start = cycle;
    closed = 0;
    while (closed < STALL_CLOSES && cycle - start < STALL_CLOSE_BOUND) begin
      @(posedge core_clk);
      closed = 0;
      foreach (labels[index])
        if (outcome_status.exists(labels[index]))
          closed++;
    end
    if (closed < STALL_CLOSES)
      fail($sformatf("%0d of %0d CLOSEs answered within %0d cycles while abt_ready is low and the abort queue full",
                     closed, STALL_CLOSES, STALL_CLOSE_BOUND));
    else
      note($sformatf("%0d CLOSEs answered within %0d cycles", closed, cycle - start));

    // every record of Z once abt_ready rises
    abt_hold = 0;
    settle();
    wait_sweep_end();
    for (int index = 0; index < STALL_EXCHANGES; index++)
      if (abort_records_of[16 + index] - records[index] != 1)
        fail($sformatf("%0d abort records of x=%0d h=%0d, expected one", abort_records_of[16 + index] -
                       records[index], 16 + index, STALL_LOGIN));
    for (int index = 0; index < 8; index++)
      void'(send(index % 4, OP_READ, STALL_LOGIN, 16 + 5 * index, -1, 0, ST_UNKNOWN));
    drain();

    // A login at the five highest exchange IDs is logged out with abt_ready
    // held low through the whole sweep. Four records fill the abort queue,
    // and the last record of the directory then waits, so the sweep must
    // still run when the wait ends, and post that record once abt_ready
    // rises.
    xids.delete();
    handles.delete();
    for (int index = 0; index < STALL_TOP_COUNT; index++) begin
      xids.push_back(STALL_TOP_XID + index);
      handles.push_back(STALL_TOP_LOGIN);
    end
    open_all(xids, handles);
    settle();
    for (int index = 0; index < STALL_TOP_COUNT; index++)
      top_records[index] = abort_records_of[STALL_TOP_XID + index];
    abt_hold = 1;
    logout = send(1, OP_LOGOUT, STALL_TOP_LOGIN, 0, 0, 0, ST_LOGGED_OUT);
    wait_label(logout);
    wait_cycles(STALL_SWEEP_WAIT);
    label = ring_read(REG_STATUS, 32'h0000_0003, 32'h0000_0003);
    wait_ring_label(label);
    note($sformatf("%0d cycles after LOGOUT(%0d) with abt_ready low: STATUS %08h", STALL_SWEEP_WAIT,
                   STALL_TOP_LOGIN, ring_result[label]));
    abt_hold = 0;
    settle();
    wait_sweep_end();
    for (int index = 0; index < STALL_TOP_COUNT; index++)
      if (abort_records_of[STALL_TOP_XID + index] - top_records[index] != 1)
        fail($sformatf("%0d abort records of x=%0d h=%0d after the sweep waited at the last record, expected one",
                       abort_records_of[STALL_TOP_XID + index] - top_records[index], STALL_TOP_XID + index,
                       STALL_TOP_LOGIN));
    check_counters();
  endtask

  // ==========================================================================
  // Run: req_ready at the first edge in reset
  // ==========================================================================

  localparam int READY_LOGIN = 1600;
  localparam int READY_XID   = 1400;

  // core_rst_n first sampled low at edge E0, with a request taken on every
  // port there; req_ready must be low on every port at E0 + 1
  task automatic ready_at_reset(int length);
    int     xids [$];
    int     handles [$];
    longint start;
    string  ports;

    for (int port = 0; port < 4; port++) begin
      xids.push_back(READY_XID + port);
      handles.push_back(READY_LOGIN + port);
    end
    open_all(xids, handles);
    settle();
    for (int index = 0; index < 32; index++)
      void'(send(index % 4, OP_READ, READY_LOGIN + index % 4, READY_XID + index % 4));
    start = cycle;
    do
      @(negedge core_clk);
    while (!(req_valid === 4'b1111 && req_ready === 4'b1111) && cycle - start < 200);
    reset_offer = 1;
    core_rst_n <= 0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1;
    reset_offer = 0;
    wait_initialized();

    if ((reset_edge_valid[0] & reset_edge_ready[0]) !== 4'b1111)
      fail($sformatf("reset of %0d edges: req_valid %b and req_ready %b at E0 (cycle %0d), so not every port took a request there",
                     length, reset_edge_valid[0], reset_edge_ready[0], core_reset_cycle));
    ports = "";
    for (int port = 0; port < 4; port++)
      if (reset_edge_ready[1][port] !== 1'b0) begin
        if (ports != "")
          ports = {ports, ", "};
        ports = {ports, port_name(port)};
      end
    if (ports != "")
      fail($sformatf("reset of %0d edges: req_ready %b at E0 + 1 (cycle %0d), the first edge in reset, with req_valid %b, so %s took a second request that is dropped without a response",
                     length, reset_edge_ready[1], core_reset_cycle + 1, reset_edge_valid[1], ports));
    else
      note($sformatf("reset of %0d edges: req_ready low on every port from E0 + 1 (cycle %0d)", length,
                     core_reset_cycle + 1));
    for (int port = 0; port < 4; port++)
      void'(send(port, OP_READ, READY_LOGIN + port, READY_XID + port, -1, 0, ST_UNKNOWN));
    drain();
  endtask

  task automatic run_reset_ready();
    set_gaps(0);
    ready_at_reset(2);
    ready_at_reset(5);
    check_counters();
  endtask

  // ==========================================================================
  // Run: a register write around a short core reset
  // ==========================================================================

  localparam int COMMAND_LOGIN = 1700;

  // At revision 2 the write sets FREEZE, which a core reset clears, so
  // CONTROL read after the reset shows whether the write ran after it. At
  // revision 1 no write leaves a trace that outlives the core reset and the
  // initialization, and a one-shot LOGOUT write stands in for it.
  task automatic command_into_reset(int delay, int length, ref int outcomes [3]);
    int        label;
    int        control_label;
    longint    reset_from;
    longint    reset_to;
    bit        answered;
    span_t     window;
    bit [31:0] control;
    string     outcome;

    settle();
    ring_drain();
    timed_transfer_seen = 0;
    timed_answer_seen = 0;
    ring_timed = 1;
    if (REVISION >= 2)
      label = ring_write(REG_CONTROL, 32'h0000_0004);
    else
      label = ring_write(REG_LOGOUT, 32'(COMMAND_LOGIN));
    ring_timed = 0;
    wait (timed_transfer_seen);
    wait_cycles(delay);
    core_rst_n <= 0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1;
    wait_initialized();
    reset_from = core_reset_cycle + 1;
    reset_to = core_reset_cycle + length + 1;
    ring_drain();

    answered = ring_result.exists(label);
    window = command_window();
    control_label = ring_read(REG_CONTROL);
    ring_drain();
    control = ring_result.exists(control_label) ? ring_result[control_label] : 32'hffff_ffff;
    if (!answered) begin
      outcome = "no answer";
      outcomes[0]++;
      if (control != 0)
        fail($sformatf("write of CONTROL %0d core cycles after its last flit, core reset of %0d edges (in reset %0d to %0d): no answer packet, yet CONTROL reads %08h after the reset, so the write ran unanswered",
                       delay, length, reset_from, reset_to, control));
    end else begin
      outcome = $sformatf("answered, window %0d to %0d", window.low, window.high);
      outcomes[control == 0 ? 1 : 2]++;
      if (REVISION >= 2 && window.high < reset_from && control != 0)
        fail($sformatf("write of FREEZE answered before the core reset, yet CONTROL reads %08h after it", control));
      if (REVISION >= 2 && window.low > reset_to && control != 32'h0000_0004)
        fail($sformatf("write of FREEZE answered after the core reset, yet CONTROL reads %08h", control));
    end
    note($sformatf("write %0d cycles after its last flit, core reset of %0d edges (%0d to %0d): %s, CONTROL %08h",
                   delay, length, reset_from, reset_to, outcome, control));
    if (control == 32'h0000_0004) begin
      void'(ring_write(REG_CONTROL, 32'h0));
      ring_drain();
    end
  endtask

  task automatic run_reset_command();
    int outcomes [3];
    int xids [$];
    int handles [$];

    outcomes = '{0, 0, 0};
    for (int delay = 0; delay < 4; delay++)
      for (int length = 2; length < 6; length++)
        command_into_reset(delay, length, outcomes);
    note($sformatf("writes around short core resets: %0d without an answer, %0d answered and cleared by the reset, %0d answered and run after it",
                   outcomes[0], outcomes[1], outcomes[2]));
    for (int index = 0; index < 4; index++) begin
      xids.push_back(2000 + index);
      handles.push_back(700 + index);
    end
    open_all(xids, handles);
    touch_all(xids);
    check_counters();
  endtask

  // ==========================================================================
  // Run: lookups of a logged-out login between two miss entries
  // ==========================================================================

  localparam int LOOP_LOGIN  = 'h100;
  localparam int LOOP_OTHER  = 'h101;
  localparam int LOOP_XID    = 'h200;
  localparam int LOOP_LENGTH = 100;
  localparam int LOOP_LAST   = -1;

  // A lookup behind a LOGOUT waits at most for the bump, and a bump at most
  // for a running sweep of about 14,100 cycles. The rest of the bound covers
  // the fills of 2 to 60 cycles and the replays of the burst.
  localparam int LOOP_BOUND  = 16000;

  // Each variant reseeds the DMA model, so that its fill latencies are the
  // same whether it runs alone or inside the pinned run.
  localparam int LOOP_SEEDS [4]   = '{11, 12, 13, 14};
  localparam int LOOP_OFFSETS [6] = '{LOOP_LAST, 0, 40, 100, 175, 320};

  // READ FRAME CLOSE OPEN OPEN, OPEN FRAME of the other login (plus 16),
  // FRAME FIRST READ, opcodes 6 to 15, CLOSE READ, OPEN CLOSE of the other
  localparam int LOOP_STEPS [24]  = '{OP_READ, OP_FRAME, OP_CLOSE, OP_OPEN, OP_OPEN, OP_OPEN + 16,
                                      OP_FRAME + 16, OP_FRAME, OP_FIRST, OP_READ, 6, 7, 8, 9, 10, 11, 12,
                                      13, 14, 15, OP_CLOSE, OP_READ, OP_OPEN + 16, OP_CLOSE + 16};

  // Moves a LOGOUT ahead of the requests still waiting on its port.
  function automatic void queue_next(int port, int label);
    lookup_t item;
    int      last;
    int      place;
    take_orders();
    last = waiting[port].size() - 1;
    if (last < 0 || waiting[port][last].label != label)
      return;
    item = waiting[port][last];
    waiting[port].delete(last);
    place = presenting[port] ? 1 : 0;
    if (place > waiting[port].size())
      place = waiting[port].size();
    waiting[port].insert(place, item);
  endfunction

  // The burst of the fault case on rx0, all on x=0x200, with the logins not
  // resident. The LOGOUT comes last, or moves ahead of the requests still
  // waiting at its offset, counted from the take of the second OPEN. A
  // LOGOUT before that OPEN is left out, because the model cannot tell an
  // OPEN that the sweep aborts from one that allocated after the bump.
  task automatic loop_case(int seed, int offset, output bit complete);
    int     labels [$];
    int     ops [$];
    int     handles [$];
    int     logout;
    int     status_label;
    int     unanswered;
    longint start;
    longint first;
    longint newest;
    string  what;
    string  missing;

    restart_core();
    bus_rng = new(seed);
    what = offset == LOOP_LAST ? $sformatf("seed %0d, LOGOUT last", seed) :
           $sformatf("seed %0d, LOGOUT at offset %0d", seed, offset);

    for (int index = 0; index < 24; index++) begin
      int op;
      int handle;
      op = LOOP_STEPS[index] % 16;
      handle = LOOP_STEPS[index] >= 16 ? LOOP_OTHER : LOOP_LOGIN;
      ops.push_back(op);
      handles.push_back(handle);
      labels.push_back(send(0, op, handle, LOOP_XID, index, (op == OP_READ || op > OP_CLOSE) ? 0 : LOOP_LENGTH));
    end

    start = cycle;
    if (offset == LOOP_LAST)
      logout = send(0, OP_LOGOUT, LOOP_LOGIN, LOOP_XID, 0, 0, ST_LOGGED_OUT);
    else begin
      while (!accept_cycle.exists(labels[4]) && cycle - start < LOOP_BOUND)
        @(posedge core_clk);
      wait_cycles(offset);
      logout = send(0, OP_LOGOUT, LOOP_LOGIN, LOOP_XID, 0, 0, ST_LOGGED_OUT);
      queue_next(0, logout);
    end
    labels.push_back(logout);
    ops.push_back(OP_LOGOUT);
    handles.push_back(LOOP_LOGIN);

    // every request answered within the bound after the last was taken
    forever begin
      unanswered = 0;
      newest = start;
      foreach (labels[index]) begin
        if (!outcome_status.exists(labels[index]))
          unanswered++;
        if (accept_cycle.exists(labels[index]) && accept_cycle[labels[index]] > newest)
          newest = accept_cycle[labels[index]];
      end
      if (unanswered == 0 || cycle - newest > LOOP_BOUND)
        break;
      @(posedge core_clk);
    end

    first = accept_cycle.exists(labels[0]) ? accept_cycle[labels[0]] : start;
    complete = unanswered == 0;
    if (!complete) begin
      missing = "";
      foreach (pending[0][index])
        missing = {missing, $sformatf("; %s taken at first + %0d", request_text(pending[0][index].data),
                                      pending[0][index].accepted - first)};
      foreach (waiting[0][index])
        missing = {missing, $sformatf("; %s never taken", request_text(waiting[0][index].data))};
      fail($sformatf("%s: %0d of %0d requests unanswered %0d cycles after the last was taken%s", what,
                     unanswered, labels.size(), LOOP_BOUND, missing));
      status_label = ring_read(REG_STATUS);
      wait_ring_label(status_label);
      note($sformatf("%s: STATUS shows %0d miss entries in use", what, ring_result[status_label][12:8]));
      return;
    end

    // LOGGED_OUT, and the lookups of the login behind it refused
    expect_status(logout, ST_LOGGED_OUT, $sformatf("%s: LOGOUT h=%0d", what, LOOP_LOGIN));
    foreach (labels[index])
      if (handles[index] == LOOP_LOGIN && ops[index] != OP_OPEN && ops[index] <= OP_CLOSE &&
          accept_cycle[labels[index]] > accept_cycle[logout])
        expect_refused(labels[index], logout, ops[index] != OP_READ,
                       $sformatf("%s: %s h=%0d x=%0d behind the LOGOUT", what, op_name(ops[index]), LOOP_LOGIN,
                                 LOOP_XID));
    newest = first;
    foreach (labels[index])
      if (outcome_cycle[labels[index]] > newest)
        newest = outcome_cycle[labels[index]];
    note($sformatf("%s: LOGOUT taken at first + %0d and answered at first + %0d, all %0d answered by first + %0d",
                   what, accept_cycle[logout] - first, outcome_cycle[logout] - first, labels.size(), newest - first));
  endtask

  task automatic run_logout_loop();
    bit complete;
    fill_latency_min = 2;
    fill_latency_max = 60;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    set_gaps(0);
    for (int seed_index = 0; seed_index < 4; seed_index++)
      for (int offset_index = 0; offset_index < 6; offset_index++)
        loop_case(LOOP_SEEDS[seed_index], LOOP_OFFSETS[offset_index], complete);
    if (!complete)
      restart_core();
    check_counters();
  endtask

  // ==========================================================================
  // Run: READ, CLOSE and OPEN of written-back exchanges of one set
  // ==========================================================================

  localparam int REINSTALL_LOGIN = 'h95;

  // All in set 0x6e: the exchanges looked up, and four more that keep them
  // out of the cache
  localparam int REINSTALL_XIDS [5]    = '{'h3ee, 'h56e, 'h6ee, 'h86e, 'ha6e};
  localparam int REINSTALL_FILLERS [4] = '{'h0ee, 'h16e, 'h1ee, 'h26e};

  // A fill of up to 60 cycles, the install with its write-back, the replays
  // and the directory read and install of the OPEN take 100 to 200 cycles
  // for the last exchange of the set. The bound stays well under the stall
  // watchdog, so that a hang fails its variant and the next one still runs.
  localparam int REINSTALL_BOUND = 2000;

  // Each variant reseeds the DMA model, so that its fills come alike alone
  // and inside the misses run.
  localparam int REINSTALL_HELD_SEEDS [2] = '{21, 22};
  localparam int REINSTALL_LATE_SEEDS [6] = '{31, 32, 33, 34, 35, 36};
  localparam int REINSTALL_FIVE_SEEDS [3] = '{41, 42, 43};

  function automatic bit reinstall_spilled(int count);
    for (int index = 0; index < count; index++)
      if (!in_host[REINSTALL_XIDS[index]] || !is_open(REINSTALL_XIDS[index]))
        return 0;
    return 1;
  endfunction

  // On each port a READ, then a CLOSE and an OPEN of the same exchange on
  // the next two edges. Held fills come back once the fourth fetch is out,
  // the others 2 to 60 cycles after their fetch. At 8 entries the fifth READ
  // waits at its port while 12 lookups are parked, so its fetch can only
  // follow the release.
  task automatic reinstall_case(int count, bit held, int seed, output bit complete);
    int     xids [$];
    int     handles [$];
    int     fillers [$];
    int     labels [$];
    int     status_label;
    int     unanswered;
    longint fetched;
    longint start;
    longint first;
    longint newest;
    string  what;
    string  missing;

    restart_core();
    bus_rng = new(seed);
    fill_latency_min = 2;
    fill_latency_max = held ? 2 : 60;
    if (held)
      what = $sformatf("%0d exchanges of set 0x6e, fills held, seed %0d", count, seed);
    else
      what = $sformatf("%0d exchanges of set 0x6e, fills 2 to 60 cycles late, seed %0d", count, seed);
    complete = 1;

    // opened and framed, then written back by the fillers of the set
    for (int index = 0; index < count; index++) begin
      xids.push_back(REINSTALL_XIDS[index]);
      handles.push_back(REINSTALL_LOGIN);
    end
    open_all(xids, handles);
    touch_all(xids);
    handles.delete();
    foreach (REINSTALL_FILLERS[index]) begin
      fillers.push_back(REINSTALL_FILLERS[index]);
      handles.push_back(REINSTALL_LOGIN);
    end
    open_all(fillers, handles);
    for (int round = 0; round < 4 && !reinstall_spilled(count); round++)
      touch_all(fillers);
    settle();
    if (!reinstall_spilled(count)) begin
      fail($sformatf("%s: the exchanges were not all written back to host memory, so the case was not set up",
                     what));
      return;
    end

    // the burst
    fetched = count_fetch;
    foreach (xids[index])
      hold_xid[xids[index]] = held;
    foreach (xids[index]) begin
      labels.push_back(send(index % 4, OP_READ, REINSTALL_LOGIN, xids[index], -1, 0, ST_FILLED));
      labels.push_back(send(index % 4, OP_CLOSE, REINSTALL_LOGIN, xids[index], -1, -1, ST_CLOSED));
      labels.push_back(send(index % 4, OP_OPEN, REINSTALL_LOGIN, xids[index], -1, -1, ST_OPENED));
    end
    if (held) begin
      wait_fetches(fetched + 4, REINSTALL_BOUND);
      foreach (xids[index])
        hold_xid[xids[index]] = 0;
    end

    // every request answered within the bound after the last take
    start = cycle;
    forever begin
      unanswered = 0;
      newest = start;
      foreach (labels[index]) begin
        if (!outcome_status.exists(labels[index]))
          unanswered++;
        if (accept_cycle.exists(labels[index]) && accept_cycle[labels[index]] > newest)
          newest = accept_cycle[labels[index]];
      end
      if (unanswered == 0 || cycle - newest > REINSTALL_BOUND)
        break;
      @(posedge core_clk);
    end

    first = accept_cycle.exists(labels[0]) ? accept_cycle[labels[0]] : start;
    if (unanswered != 0) begin
      complete = 0;
      missing = "";
      for (int port = 0; port < 4; port++) begin
        foreach (pending[port][index])
          missing = {missing, $sformatf("; %s on %s taken at first + %0d", request_text(pending[port][index].data),
                                        port_name(port), pending[port][index].accepted - first)};
        foreach (waiting[port][index])
          missing = {missing, $sformatf("; %s on %s never taken", request_text(waiting[port][index].data),
                                        port_name(port))};
      end
      fail($sformatf("%s: %0d of %0d requests unanswered %0d cycles after the last was taken%s", what,
                     unanswered, labels.size(), REINSTALL_BOUND, missing));
      status_label = ring_read(REG_STATUS);
      wait_ring_label(status_label);
      note($sformatf("%s: STATUS shows %0d miss entries in use, %0d fetches outstanding", what,
                     ring_result[status_label][12:8], fetches.size()));
      return;
    end

    newest = first;
    foreach (labels[index])
      if (outcome_cycle[labels[index]] > newest)
        newest = outcome_cycle[labels[index]];
    note($sformatf("%s: all %0d answered by first + %0d, %0d fetches", what, labels.size(), newest - first,
                   count_fetch - fetched));

    // the reopened exchanges and the written-back fillers read back
    foreach (xids[index])
      void'(send(index % 4, OP_READ, REINSTALL_LOGIN, xids[index], -1, 0, EXPECT_SERVED));
    foreach (fillers[index])
      void'(send(index % 4, OP_READ, REINSTALL_LOGIN, fillers[index], -1, 0, EXPECT_SERVED));
    settle();
  endtask

  task automatic run_reinstall();
    bit complete;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    set_gaps(0);
    foreach (REINSTALL_HELD_SEEDS[index])
      reinstall_case(4, 1, REINSTALL_HELD_SEEDS[index], complete);
    foreach (REINSTALL_LATE_SEEDS[index])
      reinstall_case(4, 0, REINSTALL_LATE_SEEDS[index], complete);
    reinstall_case(5, 1, REINSTALL_FIVE_SEEDS[0], complete);
    reinstall_case(5, 0, REINSTALL_FIVE_SEEDS[1], complete);
    reinstall_case(5, 0, REINSTALL_FIVE_SEEDS[2], complete);
    if (!complete)
      restart_core();
    check_counters();
  endtask

  // ==========================================================================
  // Run: lookup of a victim after its evict
  // ==========================================================================

  localparam int REFETCH_SETS [4]   = '{'h0a, 'h30, 'h51, 'h77};
  localparam int REFETCH_LOGINS [4] = '{'h96, 'h99, 'ha2, 'hab};
  localparam int REFETCH_SEEDS [4]  = '{51, 52, 53, 54};
  localparam int REFETCH_ROUNDS     = 4;
  localparam int REFETCH_BOUND      = 2000;

  // Lookups of the missing exchange, its head included. At 8 entries ten of
  // them leave six of the 16 parking slots free, so the victim's lookup is
  // never held back at its port.
  localparam int REFETCH_LOOKUPS    = MISS_ENTRIES > 8 ? 12 : 10;

  int refetch_margins [$];
  int refetch_places [4];

  function automatic int refetch_member(int set, int member);
    return set + 128 * (member + 16);
  endfunction

  // The victim's key is dropped when its evict is taken, so a lookup of the
  // victim that follows misses and is fetched while the installing entry
  // still replays its list, one replay at a time. The evict of the victim's
  // own install is not held, and the exchange that it writes back is the
  // next round's miss.
  task automatic refetch_case(int set, int handle, int round, xcc_random order_rng);
    int     host;
    int     cached [$];
    int     labels [$];
    int     victim;
    int     place;
    int     probe;
    int     delay;
    longint written;
    longint evicted;
    longint fetched;
    longint released;
    longint start;
    longint last;
    string  what;

    what = $sformatf("victim_refetch: set 0x%02h round %0d", set, round);
    host = -1;
    for (int member = 0; member < 5; member++)
      if (in_host[refetch_member(set, member)] && is_open(refetch_member(set, member)))
        host = refetch_member(set, member);
      else if (is_open(refetch_member(set, member)))
        cached.push_back(refetch_member(set, member));

    // the cached four framed in a new order, which moves the pseudo-LRU victim
    for (int index = cached.size() - 1; index > 0; index--) begin
      int other;
      int xid;
      other = order_rng.range(0, index);
      xid = cached[index];
      cached[index] = cached[other];
      cached[other] = xid;
    end
    foreach (cached[index])
      void'(send(0, OP_FRAME, handle, cached[index]));
    settle();
    foreach (cached[index])
      if (!surely_resident(cached[index]))
        host = -1;
    if (host < 0 || cached.size() != 4 || in_host[host] == 0) begin
      fail($sformatf("%s: the set does not hold four dirty contexts and one in host memory, so the case was not set up",
                     what));
      return;
    end

    // the miss, with the evict of its victim held back
    written = count_writeback;
    evicted = count_evict;
    evict_hold = 1;
    labels.push_back(send(round % 4, OP_FRAME, handle, host, -1, -1, ST_FILLED));
    start = cycle;
    while (count_writeback == written && cycle - start < REFETCH_BOUND)
      @(posedge core_clk);
    if (count_writeback == written) begin
      fail($sformatf("%s: the fill of x=%0d into a set of four dirty contexts gave no write-back", what, host));
      evict_hold = 0;
      settle();
      return;
    end
    victim = last_writeback_xid;
    place = -1;
    foreach (cached[index])
      if (cached[index] == victim)
        place = index;
    if (place < 0)
      fail($sformatf("%s: the fill of x=%0d wrote back x=%0d, which is not cached in its set", what, host, victim));
    else
      refetch_places[place]++;

    // the rest of the lookups of the exchange, parked behind its head
    for (int index = 1; index < REFETCH_LOOKUPS; index++)
      labels.push_back(send(index % 4, index % 3 == 0 ? OP_READ : OP_FRAME, handle, host, -1, -1, ST_FILLED));
    start = cycle;
    while (!accept_cycle.exists(labels[REFETCH_LOOKUPS - 1]) && cycle - start < REFETCH_BOUND)
      @(posedge core_clk);
    wait_cycles(8);
    foreach (labels[index])
      if (outcome_status.exists(labels[index]))
        fail($sformatf("%s: a lookup of x=%0d was answered while the evict of its victim x=%0d was held (specification 4.5: the entry's lookups replay when the evict is accepted)",
                       what, host, victim));

    // the evict let go, then one lookup of the victim 0 to 4 cycles after
    // the bench sees it taken
    delay = order_rng.range(0, 4);
    evict_hold = 0;
    start = cycle;
    while (count_evict == evicted && cycle - start < REFETCH_BOUND)
      @(posedge core_clk);
    if (count_evict == evicted)
      fail($sformatf("%s: the evict of x=%0d was not taken within %0d cycles of its release", what, victim,
                     REFETCH_BOUND));
    released = last_evict_at;
    wait_cycles(delay);
    fetched = fetches_of[victim];
    probe = send((round + 2) % 4, round % 2 == 0 ? OP_FRAME : OP_READ, owner_of(victim), victim, -1, -1, ST_FILLED);
    foreach (labels[index])
      wait_label(labels[index], REFETCH_BOUND);
    wait_label(probe, REFETCH_BOUND);

    // the victim's fetch is out before the entry has replayed its list
    last = 0;
    foreach (labels[index])
      if (outcome_cycle[labels[index]] > last)
        last = outcome_cycle[labels[index]];
    if (fetches_of[victim] == fetched)
      fail($sformatf("%s: the lookup of the victim x=%0d was answered without a fetch", what, victim));
    else begin
      if (fetch_taken_at[victim] >= last)
        fail($sformatf("%s: the fetch of the victim x=%0d was taken at evict + %0d, after the last of the %0d lookups of x=%0d was answered at evict + %0d; its lookup, taken at evict + %0d, found the victim key that the evict drops (specification 4.5) and waited for the entry's replays",
                       what, victim, fetch_taken_at[victim] - released, REFETCH_LOOKUPS, host, last - released,
                       accept_cycle[probe] - released));
      refetch_margins.push_back(int'(last - fetch_taken_at[victim]));
      note($sformatf("%s: x=%0d wrote back x=%0d (place %0d of the framing order); victim taken at evict + %0d, fetched at evict + %0d, last of %0d lookups of x=%0d answered at evict + %0d, margin %0d cycles",
                     what, host, victim, place, accept_cycle[probe] - released, fetch_taken_at[victim] - released,
                     REFETCH_LOOKUPS, host, last - released, last - fetch_taken_at[victim]));
    end
    settle();
  endtask

  task automatic run_victim_refetch();
    int least;
    int most;
    fill_latency_min = 8;
    fill_latency_max = 40;
    mreq_stall = 0;
    evict_stall = 0;
    abt_stall = 0;
    set_gaps(0);
    refetch_margins.delete();
    refetch_places = '{0, 0, 0, 0};

    // five exchanges of each set on one login, so that one is in host memory
    foreach (REFETCH_SETS[index]) begin
      xcc_random order_rng;
      int        xids [$];
      int        handles [$];
      bus_rng = new(REFETCH_SEEDS[index]);
      order_rng = new(REFETCH_SEEDS[index]);
      for (int member = 0; member < 5; member++) begin
        xids.push_back(refetch_member(REFETCH_SETS[index], member));
        handles.push_back(REFETCH_LOGINS[index]);
      end
      open_all(xids, handles);
      settle();
      for (int round = 0; round < REFETCH_ROUNDS; round++)
        refetch_case(REFETCH_SETS[index], REFETCH_LOGINS[index], round, order_rng);
    end

    least = REFETCH_BOUND;
    most = -REFETCH_BOUND;
    foreach (refetch_margins[index]) begin
      if (refetch_margins[index] < least)
        least = refetch_margins[index];
      if (refetch_margins[index] > most)
        most = refetch_margins[index];
    end
    if (refetch_margins.size() != REFETCH_ROUNDS * 4)
      fail($sformatf("victim_refetch: %0d of %0d cases checked", refetch_margins.size(), REFETCH_ROUNDS * 4));
    note($sformatf("victim_refetch: %0d cases, %0d lookups each, margin %0d to %0d cycles; victims by place in the framing order %0d, %0d, %0d, %0d",
                   refetch_margins.size(), REFETCH_LOOKUPS, least, most, refetch_places[0], refetch_places[1],
                   refetch_places[2], refetch_places[3]));
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (!lookups_idle())
      fail($sformatf("%0d lookups unanswered at the end of the run", pending_total()));
    $display("[%s] %0d requests taken, %0d answered; %0d fetches (%0d login), %0d write-backs, %0d abort records",
             test_name, total_accepted, total_answered, count_fetch, count_login_fetch, count_writeback,
             count_abort);
    if (model.quarantine_count != 0)
      $display("[%s] %0d exchanges were left unchecked after their first error", test_name, model.quarantine_count);
    $display("[%s] run ended at cycle %0d", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;
    model = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    rng = new(seed);
    bus_rng = new(seed + 1);
    ring_rng = new(seed + 2);
    for (int port = 0; port < 4; port++) begin
      presenting[port] = 0;
      gap_percent[port] = 0;
      answered[port] = 0;
    end
    for (int status = 0; status < 256; status++)
      status_count[status] = 0;
    for (int tag = 0; tag < 32; tag++)
      tag_busy[tag] = 0;
    for (int xid = 0; xid < XIDS; xid++) begin
      hold_xid[xid] = 0;
      in_host[xid] = 0;
      clean[xid] = 0;
      fetches_of[xid] = 0;
      abort_records_of[xid] = 0;
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      hold_handle[handle] = 0;
      login_fetches_of[handle] = 0;
    end
    for (int set = 0; set < 128; set++) begin
      plru_armed[set] = 0;
      plru_guard[set] = '{-1, -1};
      plru_victim[set] = -1;
    end
    ring_rx.length = 0;
    load_logins();

    // pinned and logout_loop leave room for every variant of logout_loop to
    // run out its bound on a design that hangs, and misses and reinstall do
    // the same for reinstall
    case (test_name)
      "workload":   cycle_limit = 40000;
      "latency":    cycle_limit = 40000;
      "misses":     cycle_limit = 140000;
      "flush":      cycle_limit = 200000;
      "pinned":     cycle_limit = 580000;
      "core_reset": cycle_limit = 120000;
      "ring":       cycle_limit = 60000;
      "freeze":     cycle_limit = 120000;
      "freeze_cut": cycle_limit = 60000;
      "freeze_reset": cycle_limit = 100000;
      "freeze_read": cycle_limit = 60000;
      "logout_entry": cycle_limit = 60000;
      "abort_stall": cycle_limit = 60000;
      "reset_ready": cycle_limit = 20000;
      "reset_command": cycle_limit = 80000;
      "logout_loop":  cycle_limit = 480000;
      "reinstall":  cycle_limit = 80000;
      "victim_refetch": cycle_limit = 40000;
      default:      cycle_limit = 80000;
    endcase

    full_reset();
    started = 1;
    if (!(test_name inside {"workload", "latency", "misses", "flush", "pinned", "core_reset", "ring", "freeze",
                            "freeze_cut", "freeze_reset", "freeze_read", "logout_entry", "abort_stall",
                            "reset_ready", "reset_command", "logout_loop", "reinstall", "victim_refetch",
                            "random", "random2"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run is a process of its own, which keeps the generated code of
  // one process small.

  task automatic end_run();
    settle();
    ring_drain();
    finish_run();
  endtask

  initial begin : workload_run
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin : latency_run
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      end_run();
    end
  end

  initial begin : misses_run
    wait (started);
    if (test_name == "misses") begin
      run_misses();
      run_reinstall();
      run_victim_refetch();
      end_run();
    end
  end

  initial begin : flush_run
    wait (started);
    if (test_name == "flush") begin
      run_flush();
      restart_core();
      run_abort_stall();
      end_run();
    end
  end

  initial begin : pinned_run
    wait (started);
    if (test_name == "pinned") begin
      run_pinned();
      restart_core();
      run_logout_entry();
      run_logout_loop();
      end_run();
    end
  end

  initial begin : core_reset_run
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_reset_ready();
      end_run();
    end
  end

  initial begin : ring_run
    wait (started);
    if (test_name == "ring") begin
      run_ring();
      end_run();
    end
  end

  initial begin : freeze_run
    wait (started);
    if (test_name == "freeze") begin
      run_freeze();
      // The locked limit allows twelve runs, so the freeze run goes on with
      // the reads of freeze_read after a core reset.
      core_reset_begin();
      core_reset_end();
      wait_initialized();
      run_freeze_read();
      end_run();
    end
  end

  initial begin : freeze_cut_run
    wait (started);
    if (test_name == "freeze_cut") begin
      run_freeze_cut();
      end_run();
    end
  end

  initial begin : freeze_reset_run
    wait (started);
    if (test_name == "freeze_reset") begin
      run_freeze_reset();
      run_reset_command();
      end_run();
    end
  end

  initial begin : freeze_read_run
    wait (started);
    if (test_name == "freeze_read") begin
      run_freeze_read();
      end_run();
    end
  end

  // The locked limit allows twelve runs, so each of the tests below also
  // closes one of the runs above.

  initial begin : logout_entry_run
    wait (started);
    if (test_name == "logout_entry") begin
      run_logout_entry();
      end_run();
    end
  end

  initial begin : abort_stall_run
    wait (started);
    if (test_name == "abort_stall") begin
      run_abort_stall();
      end_run();
    end
  end

  initial begin : reset_ready_run
    wait (started);
    if (test_name == "reset_ready") begin
      run_reset_ready();
      end_run();
    end
  end

  initial begin : reset_command_run
    wait (started);
    if (test_name == "reset_command") begin
      run_reset_command();
      end_run();
    end
  end

  initial begin : logout_loop_run
    wait (started);
    if (test_name == "logout_loop") begin
      run_logout_loop();
      end_run();
    end
  end

  initial begin : reinstall_run
    wait (started);
    if (test_name == "reinstall") begin
      run_reinstall();
      end_run();
    end
  end

  initial begin : victim_refetch_run
    wait (started);
    if (test_name == "victim_refetch") begin
      run_victim_refetch();
      end_run();
    end
  end

  initial begin : random_run
    wait (started);
    if (test_name == "random" || test_name == "random2") begin
      run_random(6000);
      end_run();
    end
  end

endmodule
