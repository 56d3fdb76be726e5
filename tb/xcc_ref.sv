// ============================================================================
// xcc_ref.sv : architectural reference model of xcc
// ============================================================================

`timescale 1ns/1ps

package xcc_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int XIDS          = 4096;
  localparam int HANDLES       = 2048;
  localparam int LOGIN_ENTRIES = 64;
  // a build of the RTL with another OUTSTANDING_MISSES gives it here too
`ifdef XCC_OUTSTANDING_MISSES
  localparam int MISS_ENTRIES  = `XCC_OUTSTANDING_MISSES;
`else
  localparam int MISS_ENTRIES  = 16;
`endif
  localparam int NODE_ID       = 'h58;

  // revision of the function, and the ID register that carries it
`ifdef XCC_REV2
  localparam int        REVISION = 2;
`else
  localparam int        REVISION = 1;
`endif
  localparam bit [31:0] ID_VALUE = {24'h58_4343, 8'(REVISION)};

  localparam int OP_READ   = 0;
  localparam int OP_FRAME  = 1;
  localparam int OP_FIRST  = 2;
  localparam int OP_OPEN   = 3;
  localparam int OP_CLOSE  = 4;
  localparam int OP_LOGOUT = 5;

  localparam int ST_DONE       = 'h00;
  localparam int ST_FILLED     = 'h01;
  localparam int ST_OPENED     = 'h02;
  localparam int ST_CLOSED     = 'h03;
  localparam int ST_LOGGED_OUT = 'h04;
  localparam int ST_BUSY       = 'h10;
  localparam int ST_ABORTED    = 'h11;
  localparam int ST_UNKNOWN    = 'h12;
  localparam int ST_EXISTS     = 'h13;
  localparam int ST_TOO_LONG   = 'h14;
  localparam int ST_BAD_OPCODE = 'h15;

  // expectation codes beside a plain status value
  localparam int EXPECT_ANY    = -1;
  localparam int EXPECT_HIT    = 256;
  localparam int EXPECT_SERVED = 257;

  localparam int REASON_OPCODE   = 0;
  localparam int REASON_REGISTER = 1;
  localparam int REASON_LINK     = 2;

  // event counters in register order, HITS at 0x04 to BUSIES at 0x07
  localparam int EVENT_HIT   = 0;
  localparam int EVENT_MISS  = 1;
  localparam int EVENT_ABORT = 2;
  localparam int EVENT_BUSY  = 3;

  // A login stays counted as pinned this long after its last response or
  // its last open exchange, because the design takes its BUSY decision a few
  // cycles before the response that the bench sees.
  localparam int PIN_WINDOW = 64;

  // A flush requested through a register bumps the generation some time
  // after the command is answered, so its exchanges stay answerable until
  // the sweep shows the bump.
  localparam longint FLUSH_PENDING = 64'h7fff_ffff_ffff_ffff;

  // A bumped login is not evictable until its sweep ends, about 14,100
  // cycles, and a second bump waits for the running sweep.
  localparam int SWEEP_WINDOW = 32000;

  // ==========================================================================
  // Field packing
  // ==========================================================================

  function automatic bit [63:0] make_request(int op, int handle, int xid, int seq, int length);
    bit [63:0] word;
    word = '0;
    word[63:60] = op[3:0];
    word[59:49] = handle[10:0];
    word[48:37] = xid[11:0];
    word[36:21] = seq[15:0];
    word[20:5]  = length[15:0];
    return word;
  endfunction

  function automatic int req_op(bit [63:0] word);     return int'(word[63:60]); endfunction
  function automatic int req_handle(bit [63:0] word); return int'(word[59:49]); endfunction
  function automatic int req_xid(bit [63:0] word);    return int'(word[48:37]); endfunction
  function automatic int req_seq(bit [63:0] word);    return int'(word[36:21]); endfunction
  function automatic int req_length(bit [63:0] word); return int'(word[20:5]);  endfunction

  function automatic bit [127:0] blank_context(int xid, int handle);
    bit [127:0] value;
    value = '0;
    value[127:116] = xid[11:0];
    value[115:105] = handle[10:0];
    return value;
  endfunction

  function automatic bit [127:0] update_context(bit [127:0] current, int op, int seq, int length);
    bit [127:0] next;
    next = current;
    next[95:64] = current[95:64] + 32'(length);
    if (op == OP_FIRST || op == OP_OPEN)
      next[63:32] = 32'(length);
    else
      next[63:32] = current[63:32] + 32'(length);
    next[31:16] = 16'(seq + 1);
    next[15:0]  = current[15:0] + 16'd1;
    return next;
  endfunction

  function automatic bit is_success(int status);
    return status == ST_DONE || status == ST_FILLED || status == ST_OPENED || status == ST_CLOSED;
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ:   return "READ";
      OP_FRAME:  return "FRAME";
      OP_FIRST:  return "FIRST";
      OP_OPEN:   return "OPEN";
      OP_CLOSE:  return "CLOSE";
      OP_LOGOUT: return "LOGOUT";
      default:   return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_DONE:       return "DONE";
      ST_FILLED:     return "FILLED";
      ST_OPENED:     return "OPENED";
      ST_CLOSED:     return "CLOSED";
      ST_LOGGED_OUT: return "LOGGED_OUT";
      ST_BUSY:       return "BUSY";
      ST_ABORTED:    return "ABORTED";
      ST_UNKNOWN:    return "UNKNOWN";
      ST_EXISTS:     return "EXISTS";
      ST_TOO_LONG:   return "TOO_LONG";
      ST_BAD_OPCODE: return "BAD_OPCODE";
      EXPECT_HIT:    return "DONE (hit)";
      EXPECT_SERVED: return "a served answer";
      default:       return $sformatf("0x%02h", status);
    endcase
  endfunction

  function automatic string request_text(bit [63:0] word);
    return $sformatf("%s h=%0d x=%0d seq=%0d len=%0d", op_name(req_op(word)), req_handle(word),
                     req_xid(word), req_seq(word), req_length(word));
  endfunction

  function automatic string context_text(bit [127:0] value);
    return $sformatf("{x=%0d h=%0d bytes=%0d off=%0d next=%0d frames=%0d rsv=%0h}", value[127:116],
                     value[115:105], value[95:64], value[63:32], value[31:16], value[15:0], value[104:96]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws from its own generator so that every simulator and every
  // start state of a netlist sees the same stimulus for one seed.
  class xcc_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Architectural state
  // ==========================================================================

  typedef enum int {X_FREE, X_OPEN, X_FLUSHED} exchange_state_e;

  // saved exchange entry, for trying the orders of one cycle's responses
  typedef struct {
    int              xid;
    exchange_state_e state;
    int              owner;
    bit [127:0]      value;
    int              life;
    longint          flush_cycle;
    int              flush_reason;
    bit              refused;
    int              handles[4];
    int              counts[4];
  } exchange_save_t;

  class xcc_ref;

    // exchanges
    exchange_state_e state[XIDS];
    int              owner[XIDS];
    bit [127:0]      exchange_context[XIDS];
    int              life[XIDS];
    longint          flush_cycle[XIDS];
    int              flush_reason[XIDS];
    bit              refused[XIDS];
    longint          aborted_at[XIDS];
    bit              open_refused[XIDS];
    int              flushed;
    int              unplaced;
    int              logout_pending[HANDLES];
    longint          logout_answered[HANDLES];
    longint          flushed_at[HANDLES];
    bit              quarantined[XIDS];
    int              quarantine_count;

    // logins: contexts in host memory, open exchanges, lookups in flight
    bit [255:0]      login_host[HANDLES];
    int              open_count[HANDLES];
    int              inflight[HANDLES];
    longint          last_pinned[HANDLES];

    // registers: FREEZE and the four event counters
    bit              freeze;
    longint          counter[4];

    function new();
      for (int handle = 0; handle < HANDLES; handle++)
        login_host[handle] = '0;
      for (int xid = 0; xid < XIDS; xid++)
        life[xid] = 0;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every exchange free, no login resident
    // ------------------------------------------------------------------------

    function void reset_core();
      flushed = 0;
      unplaced = 0;
      freeze = 0;
      for (int event_kind = 0; event_kind < 4; event_kind++)
        counter[event_kind] = 0;
      for (int xid = 0; xid < XIDS; xid++) begin
        state[xid] = X_FREE;
        owner[xid] = 0;
        exchange_context[xid] = '0;
        flush_cycle[xid] = 0;
        flush_reason[xid] = 0;
        refused[xid] = 0;
        aborted_at[xid] = -1000000;
        open_refused[xid] = 0;
        quarantined[xid] = 0;
      end
      quarantine_count = 0;
      for (int handle = 0; handle < HANDLES; handle++) begin
        open_count[handle] = 0;
        inflight[handle] = 0;
        logout_pending[handle] = 0;
        logout_answered[handle] = -1000000;
        flushed_at[handle] = -1000000;
        last_pinned[handle] = -1000000;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // The design counts an event some cycles away from the one where the
    // bench sees it, so the counters are exact only where FREEZE changes
    // while no event is in flight.
    function void count_event(int event_kind);
      if (!freeze)
        counter[event_kind]++;
    endfunction

    function void control_write(bit [31:0] data);
      if (REVISION >= 2)
        freeze = data[2];
    endfunction

    function bit [31:0] control_value();
      return {29'd0, freeze, 2'd0};
    endfunction

    // Where the bench has derived the cycle at which FREEZE changed, it
    // hands over the counters and FREEZE that it checked.
    function void take_registers(bit [31:0] values [4], bit freeze_value);
      for (int event_kind = 0; event_kind < 4; event_kind++)
        counter[event_kind] = values[event_kind];
      freeze = freeze_value;
    endfunction

    function int max_length(int handle);
      return int'(login_host[handle][15:0]);
    endfunction

    function int link_of(int handle);
      return int'(login_host[handle][16]);
    endfunction

    // ------------------------------------------------------------------------
    // Bookkeeping from the bench
    // ------------------------------------------------------------------------

    function void note_accept(bit [63:0] request);
      inflight[req_handle(request)]++;
      if (req_op(request) == OP_LOGOUT)
        logout_pending[req_handle(request)]++;
    endfunction

    function void note_response(bit [63:0] request, longint now);
      inflight[req_handle(request)]--;
      last_pinned[req_handle(request)] = now;
      if (req_op(request) == OP_LOGOUT)
        logout_pending[req_handle(request)]--;
    endfunction

    function bit pinned(int handle, longint now);
      return open_count[handle] > 0 || inflight[handle] > 0 || last_pinned[handle] + PIN_WINDOW >= now ||
             flushed_at[handle] + SWEEP_WINDOW >= now;
    endfunction

    // After a reported error the exchange is no longer compared, so that one
    // fault does not repeat through every later lookup of it.
    function void quarantine(int xid, longint now);
      if (quarantined[xid])
        return;
      if (state[xid] != X_FREE)
        free_exchange(xid, now);
      quarantined[xid] = 1;
      quarantine_count++;
    endfunction

    function int pinned_count(int skip, longint now);
      int count;
      count = 0;
      for (int handle = 0; handle < HANDLES; handle++)
        if (handle != skip && pinned(handle, now))
          count++;
      return count;
    endfunction

    // logins that must be resident: those with an open or flushed exchange
    function int holding_logins();
      int count;
      count = 0;
      for (int handle = 0; handle < HANDLES; handle++)
        if (open_count[handle] > 0)
          count++;
      return count;
    endfunction

    // BUSY needs a login miss while every resident login is pinned
    function bit busy_allowed(int handle, longint now);
      if (open_count[handle] > 0)
        return 0;
      return pinned_count(handle, now) >= LOGIN_ENTRIES;
    endfunction

    function int flushed_count();
      return flushed;
    endfunction

    function int open_exchanges(int handle);
      return open_count[handle];
    endfunction

    // ------------------------------------------------------------------------
    // Exchange life
    // ------------------------------------------------------------------------

    function void allocate(int xid, int handle, bit [127:0] value, longint now);
      state[xid] = X_OPEN;
      open_refused[xid] = 0;
      owner[xid] = handle;
      exchange_context[xid] = value;
      life[xid]++;
      refused[xid] = 0;
      open_count[handle]++;
      last_pinned[handle] = now;
    endfunction

    function void free_exchange(int xid, longint now);
      if (state[xid] == X_FLUSHED)
        flushed--;
      if (state[xid] == X_FLUSHED && flush_cycle[xid] == FLUSH_PENDING)
        unplaced--;
      open_count[owner[xid]]--;
      last_pinned[owner[xid]] = now;
      state[xid] = X_FREE;
      refused[xid] = 0;
    endfunction

    // generation bump of one login: its open exchanges wait for the sweep
    function void flush_one(int xid, int reason, longint at, longint now);
      flushed_at[owner[xid]] = now;
      state[xid] = X_FLUSHED;
      flushed++;
      flush_cycle[xid] = at;
      flush_reason[xid] = reason;
      if (at == FLUSH_PENDING)
        unplaced++;
    endfunction

    function int flush_login(int handle, int reason, longint at, longint now);
      int count;
      count = 0;
      for (int xid = 0; xid < XIDS; xid++)
        if (state[xid] == X_OPEN && owner[xid] == handle) begin
          flush_one(xid, reason, at, now);
          count++;
        end
      return count;
    endfunction

    function int flush_link(int link, longint at, longint now);
      int count;
      count = 0;
      for (int xid = 0; xid < XIDS; xid++)
        if (state[xid] == X_OPEN && link_of(owner[xid]) == link) begin
          flush_one(xid, REASON_LINK, at, now);
          count++;
        end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Abort record
    // ------------------------------------------------------------------------

    function string abort_record(bit [31:0] record, longint now);
      int xid;
      int handle;
      int reason;
      xid = int'(record[31:20]);
      handle = int'(record[19:9]);
      reason = int'(record[8:7]);
      if (record[6:0] != 0)
        return $sformatf("abort record %08h has non-zero bits [6:0]", record);
      if (quarantined[xid])
        return "";
      if (state[xid] == X_FREE && open_refused[xid]) begin
        open_refused[xid] = 0;
        return $sformatf("abort record x=%0d h=%0d reason=%0d for an exchange whose OPEN was answered ABORTED",
                         xid, handle, reason);
      end
      if (state[xid] != X_FLUSHED)
        return $sformatf("abort record x=%0d h=%0d reason=%0d for an exchange that is %s", xid, handle,
                         reason, state[xid] == X_OPEN ? "open and not flushed" : "free");
      if (owner[xid] != handle)
        return $sformatf("abort record x=%0d names h=%0d, the exchange belongs to h=%0d", xid, handle,
                         owner[xid]);
      if (flush_reason[xid] != reason)
        return $sformatf("abort record x=%0d h=%0d has reason %0d, expected %0d", xid, handle, reason,
                         flush_reason[xid]);
      free_exchange(xid, now);
      aborted_at[xid] = now;

      // the sweep has started, so a register flush of this reason has bumped
      if (unplaced > 0)
        for (int other = 0; other < XIDS; other++)
          if (state[other] == X_FLUSHED && flush_cycle[other] == FLUSH_PENDING &&
              flush_reason[other] == reason) begin
            flush_cycle[other] = now;
            unplaced--;
          end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Saving one exchange around a trial order
    // ------------------------------------------------------------------------

    function exchange_save_t save(int xid, int handles[4]);
      exchange_save_t saved;
      saved.xid = xid;
      saved.state = state[xid];
      saved.owner = owner[xid];
      saved.value = exchange_context[xid];
      saved.life = life[xid];
      saved.flush_cycle = flush_cycle[xid];
      saved.flush_reason = flush_reason[xid];
      saved.refused = refused[xid];
      for (int index = 0; index < 4; index++) begin
        saved.handles[index] = handles[index];
        saved.counts[index] = open_count[handles[index]];
      end
      return saved;
    endfunction

    function void restore(exchange_save_t saved);
      if (state[saved.xid] == X_FLUSHED && saved.state != X_FLUSHED)
        flushed--;
      if (state[saved.xid] != X_FLUSHED && saved.state == X_FLUSHED)
        flushed++;
      if (state[saved.xid] == X_FLUSHED && flush_cycle[saved.xid] == FLUSH_PENDING)
        unplaced--;
      if (saved.state == X_FLUSHED && saved.flush_cycle == FLUSH_PENDING)
        unplaced++;
      state[saved.xid] = saved.state;
      owner[saved.xid] = saved.owner;
      exchange_context[saved.xid] = saved.value;
      life[saved.xid] = saved.life;
      flush_cycle[saved.xid] = saved.flush_cycle;
      flush_reason[saved.xid] = saved.flush_reason;
      refused[saved.xid] = saved.refused;
      for (int index = 3; index >= 0; index--)
        open_count[saved.handles[index]] = saved.counts[index];
    endfunction

    // ------------------------------------------------------------------------
    // Response check
    // ------------------------------------------------------------------------

    // Checks one response against the state and applies it. Returns an empty
    // string when the response is one that the interface allows.
    function string check(bit [63:0] request, longint accepted, bit [135:0] response, longint now,
                          int expect_status);
      int         op;
      int         handle;
      int         xid;
      int         seq;
      int         length;
      int         status;
      bit [127:0] seen;
      bit         too_long;

      op = req_op(request);
      handle = req_handle(request);
      xid = req_xid(request);
      seq = req_seq(request);
      length = req_length(request);
      status = int'(response[7:0]);
      seen = response[135:8];
      too_long = length > max_length(handle) &&
                 (op == OP_FRAME || op == OP_FIRST || op == OP_OPEN || op == OP_CLOSE);

      // format
      if (int'(seen[127:116]) != xid || int'(seen[115:105]) != handle)
        return $sformatf("context names x=%0d h=%0d", seen[127:116], seen[115:105]);
      if (seen[104:96] != 0)
        return "reserved context bits [104:96] are not zero";
      if (!is_success(status) && seen[104:0] != 0)
        return $sformatf("status %s with a non-zero context", status_name(status));

      if (quarantined[xid] && op <= OP_CLOSE)
        return "";

      // directed expectation
      if (expect_status == EXPECT_HIT && is_success(status) && status != ST_DONE && op != OP_OPEN &&
          op != OP_CLOSE)
        return "a resident exchange was not answered DONE";
      if (expect_status >= 0 && expect_status < 256 && status != expect_status)
        return $sformatf("the test expects %s", status_name(expect_status));
      if (expect_status == EXPECT_SERVED && !is_success(status))
        return "the test expects the lookup to be served after the one before it";

      // login not resident
      if (status == ST_BUSY) begin
        if (op > OP_LOGOUT || op == OP_LOGOUT)
          return "BUSY for a LOGOUT or an unused opcode, which need no resident login";
        if (busy_allowed(handle, now))
          return "";
        if (open_count[handle] > 0)
          return "BUSY for a login that holds an open exchange";
        return $sformatf("BUSY while only %0d other logins are pinned", pinned_count(handle, now));
      end

      // a lookup parked behind a flushed entry keeps the ABORTED it was given,
      // and so does a miss taken before its login's LOGOUT was answered
      if (op > OP_LOGOUT) begin
        if (status == ST_BAD_OPCODE)
          return "";
        if (status == ST_ABORTED && (state[xid] == X_FLUSHED || logout_pending[handle] > 0 ||
                                     accepted <= logout_answered[handle]))
          return "";
        return "expected BAD_OPCODE";
      end

      if (op == OP_LOGOUT) begin
        if (status != ST_LOGGED_OUT)
          return "expected LOGGED_OUT";
        void'(flush_login(handle, REASON_OPCODE, now, now));
        flushed_at[handle] = now;
        logout_answered[handle] = now;
        return "";
      end

      // flushed and not yet swept: a lookup taken before the bump may still
      // be answered normally, later ones are ABORTED or UNKNOWN
      if (state[xid] == X_FLUSHED) begin
        if (status == ST_ABORTED || status == ST_UNKNOWN) begin
          refused[xid] = 1;
          return "";
        end
        if (too_long && status == ST_TOO_LONG)
          return "";
        if (op == OP_OPEN && status == ST_EXISTS)
          return "";
        if (owner[xid] == handle && accepted < flush_cycle[xid] && !refused[xid])
          return apply(xid, op, seq, length, status, seen, now);
        return $sformatf("expected ABORTED or UNKNOWN, h=%0d was flushed at cycle %0d", owner[xid],
                         flush_cycle[xid]);
      end

      // the login's LOGOUT is in flight: lookups parked before it are aborted
      if (state[xid] == X_OPEN && owner[xid] == handle && logout_pending[handle] > 0 &&
          (status == ST_ABORTED || status == ST_UNKNOWN)) begin
        refused[xid] = 1;
        return "";
      end

      // a miss taken before the login's LOGOUT was answered may be aborted,
      // and then allocates nothing, also where another login holds the exchange
      if (state[xid] == X_OPEN && owner[xid] != handle && status == ST_ABORTED && op <= OP_CLOSE &&
          (logout_pending[handle] > 0 || accepted <= logout_answered[handle]))
        return "";
      if (state[xid] == X_FREE && status == ST_ABORTED && op <= OP_CLOSE &&
          (logout_pending[handle] > 0 || accepted <= logout_answered[handle])) begin
        open_refused[xid] = op == OP_OPEN;
        return "";
      end

      // so may a lookup taken before the sweep freed its exchange
      if (state[xid] == X_FREE && status == ST_ABORTED && op <= OP_CLOSE && accepted <= aborted_at[xid])
        return "";

      // the length check comes before the exchange is looked at
      if (too_long)
        return status == ST_TOO_LONG ? "" :
               $sformatf("expected TOO_LONG, the login allows %0d bytes", max_length(handle));

      case (state[xid])

        X_FREE: begin
          if (op == OP_OPEN) begin
            bit [127:0] opened;
            if (status != ST_OPENED)
              return "expected OPENED for a free exchange";
            opened = update_context(blank_context(xid, handle), OP_OPEN, seq, length);
            if (seen != opened)
              return $sformatf("expected context %s", context_text(opened));
            allocate(xid, handle, opened, now);
            // allocated before a bump that was already answered: the sweep
            // aborts it
            if (accepted <= logout_answered[handle])
              flush_one(xid, REASON_OPCODE, now, now);
            return "";
          end
          return status == ST_UNKNOWN ? "" : "expected UNKNOWN for a free exchange";
        end

        default: begin
          if (owner[xid] != handle) begin
            if (op == OP_OPEN)
              return status == ST_EXISTS ? "" :
                     $sformatf("expected EXISTS, the exchange is open for h=%0d", owner[xid]);
            return status == ST_UNKNOWN ? "" :
                   $sformatf("expected UNKNOWN, the exchange is open for h=%0d", owner[xid]);
          end
          if (refused[xid])
            return "a normal answer after the exchange was answered ABORTED";
          return apply(xid, op, seq, length, status, seen, now);
        end

      endcase
    endfunction

    // lookup of an exchange open for its own login
    function string apply(int xid, int op, int seq, int length, int status, bit [127:0] seen, longint now);
      bit [127:0] expected;

      if (op == OP_OPEN)
        return status == ST_EXISTS ? "" : "expected EXISTS for an open exchange";

      if (op == OP_CLOSE) begin
        if (status != ST_CLOSED)
          return "expected CLOSED";
      end else if (status != ST_DONE && status != ST_FILLED)
        return "expected DONE or FILLED";

      expected = (op == OP_READ) ? exchange_context[xid] : update_context(exchange_context[xid], op, seq, length);
      if (seen != expected)
        return $sformatf("expected context %s", context_text(expected));
      exchange_context[xid] = expected;
      if (op == OP_CLOSE)
        free_exchange(xid, now);
      return "";
    endfunction

  endclass

endpackage
