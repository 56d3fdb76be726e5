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
  int           mreq_stall = 0;
  int           evict_stall = 0;
  int           abt_stall = 0;
  bit           hold_all_fills = 0;
  bit           hold_xid [XIDS];
  bit           hold_handle [HANDLES];
  bit           in_host [XIDS];
  bit           clean [XIDS];
  int           fetches_of [XIDS];
  int           login_fetches_of [HANDLES];
  longint       count_writeback = 0;
  longint       count_evict = 0;
  longint       count_login_fetch = 0;
  int           outstanding_fetches = 0;
  int           most_fetches = 0;
  longint       mreq_offered_at = -1;
  bit           last_mreq_wait = 0;
  bit [63:0]    last_mreq_data = '0;
  bit           last_evict_wait = 0;
  bit [127:0]   last_evict_data = '0;
  bit           last_abt_wait = 0;
  bit [31:0]    last_abt_data = '0;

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

  function automatic bit fetch_held(fetch_t item);
    if (hold_all_fills)
      return 1;
    return item.login ? hold_handle[item.handle] : hold_xid[item.xid];
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_ready_seen = 0;
  bit     core_quiet = 1;
  longint init_done_cycle = -1;
  int     init_cycles = 0;
  int     core_resets = 0;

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
    ring_actions.delete();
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
    if (status == ST_DONE)
      count_done++;
    if (status == ST_BUSY)
      count_busy++;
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
        xid = int'(rsp_data[port][135:124]);
        found = -1;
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
            count_fetch++;
            outstanding_fetches++;
          end else begin
            writeback_t item;
            item.tag = tag;
            item.slot = slot;
            item.xid = xid;
            writebacks.push_back(item);
            count_writeback++;
          end
          tag_busy[tag] = kind + 1;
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
      count_abort++;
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
      if (bus_rng.percent(70)) begin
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

    // reset phases as seen at the port register
    low = core_rst_n !== 1'b1;
    if (low) begin
      core_low_edges++;
      core_high_edges = -1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (low && core_low_edges == 1)
      core_reset_start();
    shadow = low && core_low_edges < 3;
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

    // drive the next cycle
    if (shadow) begin
      req_valid <= '0;
      fill_val <= 0;
    end else begin
      drive_ports();
      if (functional)
        drive_fill();
      else
        fill_val <= 0;
    end
    mreq_ready <= functional && !bus_rng.percent(mreq_stall);
    evict_ready <= functional && !bus_rng.percent(evict_stall);
    abt_ready <= functional && !bus_rng.percent(abt_stall);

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
    int         label;
    longint     issued;
  } ring_command_t;

  bit [9:0]      ring_tx [$];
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
  bit [31:0]     ring_result [int];
  int            ring_result_code [int];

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
    ring_result[command.label] = data;
    ring_result_code[command.label] = code;
    if (code == 'h81 && (data & command.mask) != (command.data & command.mask))
      fail($sformatf("register %02h read %08h, expected %08h under mask %08h", address, data, command.data,
                     command.mask));
    if (command.resident_high >= 0 && (int'(data[22:16]) < command.resident_low ||
                                       int'(data[22:16]) > command.resident_high))
      fail($sformatf("STATUS shows %0d resident logins, expected %0d to %0d", data[22:16],
                     command.resident_low, command.resident_high));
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
    if (core_quiet)
      for (int index = 0; index < ring_pending.size(); index++) begin
        ring_pending[index].may_drop = 1;
        ring_pending[index].issued = ring_cycle;
      end
    else
      while (ring_pending.size() != 0 && ring_pending[0].may_drop && ring_cycle - ring_pending[0].issued > 400)
        void'(ring_pending.pop_front());

    if (quiet && (ring_out_val !== 1'b0 || ring_in_ret !== 1'b0))
      fail($sformatf("ring_out_val %b ring_in_ret %b during ring reset", ring_out_val, ring_in_ret));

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
        bit [9:0] flit;
        flit = ring_tx.pop_front();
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
    int          label;
  } ring_order_t;

  ring_order_t ring_orders [$];

  function automatic int ring_order(ring_order_e kind, int address, bit [31:0] data, bit [31:0] mask,
                                    int count = 0, int command_code = 0, int resident_low = -1);
    ring_order_t order;
    order = '{kind, address, data, mask, count, command_code, resident_low, core_quiet, ring_label};
    ring_orders.push_back(order);
    ring_label++;
    return order.label;
  endfunction

  function automatic int ring_read(int address, bit [31:0] data = 0, bit [31:0] mask = 0);
    return ring_order(RING_READ, address, data, mask);
  endfunction

  // a write whose flush (kind 0 link-down, 1 logout) the model applies at once
  function automatic int ring_write(int address, bit [31:0] data, int action_kind = -1, int action_value = 0);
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
      bit [7:0]      flits [8];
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
      command.may_drop = order.may_drop || core_quiet;
      command.label = order.label;
      command.issued = ring_cycle;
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
        for (int index = 4; index < 8; index++)
          flits[index] = 8'(rng.range(0, 255));
        if (count < 4)
          command.address = 0;
      end
      for (int index = 0; index < count; index++)
        ring_tx.push_back({index == 0, index == count - 1, flits[index]});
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
          if (wait_kind != WAIT_FETCH && wait_kind != WAIT_LOGIN_FETCH && wait_kind != WAIT_ABORTS)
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
    void'(ring_read(REG_HITS, 32'(count_done), '1));
    void'(ring_read(REG_MISSES, 32'(count_fetch), '1));
    void'(ring_read(REG_ABORTS, 32'(count_abort), '1));
    void'(ring_read(REG_BUSIES, 32'(count_busy), '1));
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
    set_gaps(0);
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
      wait_cycles(10);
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
    void'(ring_read(REG_ID, 32'h5843_4301, '1));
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
    label = ring_read(REG_ID, 32'h5843_4301, '1);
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
    label = ring_read(REG_ID, 32'h5843_4301, '1);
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
    void'(ring_read(REG_ID, 32'h5843_4301, '1));
    label = ring_read(REG_STATUS, 32'h0000_0001, 32'h007f_1f03);
    void'(ring_read(REG_HITS, 0, '1));
    void'(ring_read(REG_MISSES, 0, '1));
    void'(ring_read(REG_ABORTS, 0, '1));
    void'(ring_read(REG_BUSIES, 0, '1));
    void'(ring_read(REG_CONTROL, 0, '1));
    void'(ring_read(REG_LOGOUT, 0, '1));
    void'(ring_write(REG_ID, 32'hdead_beef));
    void'(ring_write(REG_STATUS, 32'h0000_0000));
    void'(ring_read(REG_ID, 32'h5843_4301, '1));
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
    for (int index = 0; index < 12; index++) begin
      ring_foreign();
      if (index % 3 == 0)
        void'(ring_read(REG_ID, 32'h5843_4301, '1));
    end
    ring_drain();
    ring_return_percent = 60;
    ring_gap_percent = 30;
    for (int index = 0; index < 10; index++) begin
      ring_foreign();
      void'(ring_read(REG_ID, 32'h5843_4301, '1));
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
    label = ring_read(REG_ID, 32'h5843_4301, '1);
    ring_reset_release();
    wait_ring_label(label);
    ring_drain();

    // ring reset after the command is sent, before its answer
    void'(ring_read(REG_STATUS));
    while (ring_orders.size() != 0 || ring_tx.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_pulse();
    label = ring_read(REG_ID, 32'h5843_4301, '1);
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
    label = ring_read(REG_ID, 32'h5843_4301, '1);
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
    $display("FIGURE cycles %0d", cycle);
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
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      hold_handle[handle] = 0;
      login_fetches_of[handle] = 0;
    end
    ring_rx.length = 0;
    load_logins();

    case (test_name)
      "workload":   cycle_limit = 40000;
      "latency":    cycle_limit = 10000;
      "misses":     cycle_limit = 120000;
      "flush":      cycle_limit = 120000;
      "pinned":     cycle_limit = 60000;
      "core_reset": cycle_limit = 60000;
      "ring":       cycle_limit = 60000;
      default:      cycle_limit = 80000;
    endcase

    full_reset();
    started = 1;
    if (!(test_name inside {"workload", "latency", "misses", "flush", "pinned", "core_reset", "ring", "random",
                            "random2"})) begin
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
      end_run();
    end
  end

  initial begin : flush_run
    wait (started);
    if (test_name == "flush") begin
      run_flush();
      end_run();
    end
  end

  initial begin : pinned_run
    wait (started);
    if (test_name == "pinned") begin
      run_pinned();
      end_run();
    end
  end

  initial begin : core_reset_run
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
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

  initial begin : random_run
    wait (started);
    if (test_name == "random" || test_name == "random2") begin
      run_random(6000);
      end_run();
    end
  end

endmodule
