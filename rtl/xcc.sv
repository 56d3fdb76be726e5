// ============================================================================
// xcc.sv : exchange and login context cache, top level
// ============================================================================

module xcc #(
  parameter int OUTSTANDING_MISSES = 16
) (
  // clocks and resets
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,

  // scan
  input  logic           scan_en,
  // The scan chains are stitched in the layout, which connects scan_in
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]    scan_out,

  // receive port 0
  input  logic           rx0_req_valid,
  output logic           rx0_req_ready,
  input  logic [63:0]    rx0_req_data,
  output logic           rx0_rsp_valid,
  output logic [135:0]   rx0_rsp_data,

  // receive port 1
  input  logic           rx1_req_valid,
  output logic           rx1_req_ready,
  input  logic [63:0]    rx1_req_data,
  output logic           rx1_rsp_valid,
  output logic [135:0]   rx1_rsp_data,

  // transmit port 0
  input  logic           tx0_req_valid,
  output logic           tx0_req_ready,
  input  logic [63:0]    tx0_req_data,
  output logic           tx0_rsp_valid,
  output logic [135:0]   tx0_rsp_data,

  // transmit port 1
  input  logic           tx1_req_valid,
  output logic           tx1_req_ready,
  input  logic [63:0]    tx1_req_data,
  output logic           tx1_rsp_valid,
  output logic [135:0]   tx1_rsp_data,

  // DMA engine
  output logic           dma_mreq_valid,
  input  logic           dma_mreq_ready,
  output logic [63:0]    dma_mreq_data,
  output logic           dma_evict_valid,
  input  logic           dma_evict_ready,
  output logic [127:0]   dma_evict_data,
  input  logic           dma_fill_val,
  input  logic [127:0]   dma_fill_data,
  input  logic [4:0]     dma_fill_tag,
  output logic           dma_fill_ret,

  // abort queue
  output logic           abt_valid,
  input  logic           abt_ready,
  output logic [31:0]    abt_data,

  // register ring
  input  logic [7:0]     ring_in_data,
  input  logic           ring_in_bop,
  input  logic           ring_in_eop,
  input  logic           ring_in_val,
  output logic           ring_in_ret,
  output logic [7:0]     ring_out_data,
  output logic           ring_out_bop,
  output logic           ring_out_eop,
  output logic           ring_out_val,
  input  logic           ring_out_ret
);

  import xcc_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_q;
  logic ring_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  assign scan_out = '0;

  // ==========================================================================
  // Lookup ports
  // ==========================================================================

  logic              init_done;
  logic [3:0]        head_valid;
  logic [3:0][63:0]  head_data;
  logic [3:0]        head_pop;
  logic [3:0]        rsp_load;
  logic [135:0]      rsp_in;

  xcc_port u_port_rx0 (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .rst_in_n   (core_rst_n),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .req_valid  (rx0_req_valid),
    .req_ready  (rx0_req_ready),
    .req_data   (rx0_req_data),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_pop   (head_pop[0]),
    .rsp_load   (rsp_load[0]),
    .rsp_in     (rsp_in),
    .rsp_valid  (rx0_rsp_valid),
    .rsp_data   (rx0_rsp_data)
  );

  xcc_port u_port_rx1 (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .rst_in_n   (core_rst_n),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .req_valid  (rx1_req_valid),
    .req_ready  (rx1_req_ready),
    .req_data   (rx1_req_data),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_pop   (head_pop[1]),
    .rsp_load   (rsp_load[1]),
    .rsp_in     (rsp_in),
    .rsp_valid  (rx1_rsp_valid),
    .rsp_data   (rx1_rsp_data)
  );

  xcc_port u_port_tx0 (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .rst_in_n   (core_rst_n),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .req_valid  (tx0_req_valid),
    .req_ready  (tx0_req_ready),
    .req_data   (tx0_req_data),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .head_pop   (head_pop[2]),
    .rsp_load   (rsp_load[2]),
    .rsp_in     (rsp_in),
    .rsp_valid  (tx0_rsp_valid),
    .rsp_data   (tx0_rsp_data)
  );

  xcc_port u_port_tx1 (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .rst_in_n   (core_rst_n),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .req_valid  (tx1_req_valid),
    .req_ready  (tx1_req_ready),
    .req_data   (tx1_req_data),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .head_pop   (head_pop[3]),
    .rsp_load   (rsp_load[3]),
    .rsp_in     (rsp_in),
    .rsp_valid  (tx1_rsp_valid),
    .rsp_data   (tx1_rsp_data)
  );

  // ==========================================================================
  // S1 arbitration
  // ==========================================================================

  op_t               s1_op;
  op_t               s3_op;
  op_t               stage_op;
  op_t               flush_op;
  logic              stage_take;
  logic              flush_take;
  logic              slot_available;
  logic              slot_low;
  logic [SLOT_W-1:0] slot_free_index;
  logic              slot_take;
  logic [2:0]        dir_space;
  logic [3:0]        port_parked;

  xcc_arb u_arb (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .port_parked     (port_parked),
    .stage_op        (stage_op),
    .stage_take      (stage_take),
    .flush_op        (flush_op),
    .flush_take      (flush_take),
    .slot_available  (slot_available),
    .slot_low        (slot_low),
    .slot_free_index (slot_free_index),
    .slot_take       (slot_take),
    .dir_space       (dir_space),
    .s1_op           (s1_op)
  );

  // ==========================================================================
  // Login CAM
  // ==========================================================================

  logic              s1_link;
  logic              s2_hit;
  logic [5:0]        s2_index;
  logic [11:0]       s2_gen;
  logic              s2_counted;
  logic              s2_install_ok;
  logic              login_installed;
  logic [5:0]        login_installed_index;
  logic              s2_read;
  logic              s2_write;
  logic [5:0]        s2_sram_index;
  logic [255:0]      s2_write_data;
  logic [15:0]       s3_max_length;
  logic              inuse_dec;
  logic [5:0]        inuse_dec_index;
  logic              dir_open_valid;
  logic              dir_open_up;
  logic [5:0]        dir_open_index;
  logic              held_clear;
  logic [5:0]        held_clear_index;
  logic              bump_valid;
  logic [5:0]        bump_index;
  logic              clear_prev;
  logic [5:0]        query_index;
  logic              query_valid;
  logic [11:0]       query_gen;
  logic              query_prev_valid;
  logic [11:0]       query_prev_gen;
  logic [63:0]       valid_mask;
  logic [63:0]       link_mask;
  logic [11:0]       dir_stale_gen;
  logic              dir_stale;
  logic [11:0]       tag_stale_gen;
  logic              tag_stale;
  logic [11:0]       dir_live_gen;
  logic              dir_live;
  logic [63:0]       bump_pending;
  logic              login_room;
  logic [6:0]        logins_resident;

  xcc_login u_login (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .scan_en          (scan_en),
    .s1_op            (s1_op),
    .s1_link          (s1_link),
    .s2_hit           (s2_hit),
    .s2_index         (s2_index),
    .s2_gen           (s2_gen),
    .s2_counted       (s2_counted),
    .s2_install_ok    (s2_install_ok),
    .installed        (login_installed),
    .installed_index  (login_installed_index),
    .s2_read          (s2_read),
    .s2_write         (s2_write),
    .s2_sram_index    (s2_sram_index),
    .s2_write_data    (s2_write_data),
    .s3_max_length    (s3_max_length),
    .inuse_dec        (inuse_dec),
    .inuse_dec_index  (inuse_dec_index),
    .dir_open_valid   (dir_open_valid),
    .dir_open_up      (dir_open_up),
    .dir_open_index   (dir_open_index),
    .held_clear       (held_clear),
    .held_clear_index (held_clear_index),
    .bump_valid       (bump_valid),
    .bump_index       (bump_index),
    .clear_prev       (clear_prev),
    .query_index      (query_index),
    .query_valid      (query_valid),
    .query_gen        (query_gen),
    .query_prev_valid (query_prev_valid),
    .query_prev_gen   (query_prev_gen),
    .valid_mask       (valid_mask),
    .link_mask        (link_mask),
    .stale_gen_a      (dir_stale_gen),
    .stale_a          (dir_stale),
    .stale_gen_b      (tag_stale_gen),
    .stale_b          (tag_stale),
    .live_gen         (dir_live_gen),
    .bump_pending     (bump_pending),
    .live             (dir_live),
    .any_room         (login_room),
    .resident         (logins_resident)
  );

  // ==========================================================================
  // Exchange pipeline
  // ==========================================================================

  logic [3:0][127:0]  fill_data;
  logic [3:0]         s1_pinned;
  op_t                sm_op;
  logic               sm_login_hit;
  logic [11:0]        sm_gen;
  logic               sm_hit;
  logic               sm_counted;
  logic               sm_too_long;
  logic               sm_park;
  logic               sm_answer;
  logic [7:0]         sm_status;
  logic               sm_bump;
  logic               install_done;
  logic               install_ok;
  logic               install_dirty;
  logic [11:0]        install_victim;
  logic [6:0]         install_set;
  logic [1:0]         install_way;
  logic               login_done;
  logic               login_ok;
  logic [5:0]         login_index;
  logic               fill_release;
  logic [1:0]         fill_release_beat;
  logic               install_retire;
  logic               evict_push;
  logic [127:0]       evict_context;
  logic [11:0]        evict_xid;
  logic [ENTRY_W-1:0] evict_entry;
  logic               dir_push;
  logic               dir_push_evict;
  logic [11:0]        dir_push_xid;
  logic [11:0]        dir_push_gen;
  logic [5:0]         dir_push_index;
  logic               bump_request;
  logic [5:0]         bump_request_index;
  logic [1:0]         bump_request_reason;
  logic               hit_event;
  logic               busy_event;
  logic               init_busy;
  logic [10:0]        init_index;

  xcc_xpipe u_xpipe (
    .clk                 (core_clk),
    .rst_n               (core_rst_q),
    .s1_op               (s1_op),
    .s3_op               (s3_op),
    .s1_link             (s1_link),
    .s2_hit              (s2_hit),
    .s2_index            (s2_index),
    .s2_gen              (s2_gen),
    .s2_counted          (s2_counted),
    .s2_install_ok       (s2_install_ok),
    .s2_read             (s2_read),
    .s2_write            (s2_write),
    .s2_sram_index       (s2_sram_index),
    .s2_write_data       (s2_write_data),
    .s3_max_length       (s3_max_length),
    .fill_data           (fill_data),
    .s1_pinned           (s1_pinned),
    .sm_op               (sm_op),
    .sm_login_hit        (sm_login_hit),
    .sm_gen              (sm_gen),
    .sm_hit              (sm_hit),
    .sm_counted          (sm_counted),
    .sm_too_long         (sm_too_long),
    .sm_park             (sm_park),
    .sm_answer           (sm_answer),
    .sm_status           (sm_status),
    .sm_bump             (sm_bump),
    .install_done        (install_done),
    .install_ok          (install_ok),
    .install_dirty       (install_dirty),
    .install_victim      (install_victim),
    .install_set         (install_set),
    .install_way         (install_way),
    .login_done          (login_done),
    .login_ok            (login_ok),
    .login_index         (login_index),
    .fill_release        (fill_release),
    .fill_release_beat   (fill_release_beat),
    .install_retire      (install_retire),
    .evict_push          (evict_push),
    .evict_context       (evict_context),
    .evict_xid           (evict_xid),
    .evict_entry         (evict_entry),
    .dir_push            (dir_push),
    .dir_push_evict      (dir_push_evict),
    .dir_push_xid        (dir_push_xid),
    .dir_push_gen        (dir_push_gen),
    .dir_push_index      (dir_push_index),
    .inuse_dec           (inuse_dec),
    .inuse_dec_index     (inuse_dec_index),
    .bump_request        (bump_request),
    .bump_request_index  (bump_request_index),
    .bump_request_reason (bump_request_reason),
    .stale_gen           (tag_stale_gen),
    .stale               (tag_stale),
    .rsp_load            (rsp_load),
    .rsp_in              (rsp_in),
    .port_parked         (port_parked),
    .hit_event           (hit_event),
    .busy_event          (busy_event),
    .init_busy           (init_busy),
    .init_index          (init_index)
  );

  // ==========================================================================
  // Miss buffer
  // ==========================================================================

  logic                          dir_request;
  logic [ENTRY_W-1:0]            dir_request_entry;
  logic [11:0]                   dir_request_xid;
  logic [11:0]                   dir_request_gen;
  logic [10:0]                   dir_request_handle;
  logic                          dir_request_open;
  logic                          dir_take;
  logic                          dir_result;
  logic [ENTRY_W-1:0]            dir_result_entry;
  logic [1:0]                    dir_result_kind;
  logic [7:0]                    dir_result_status;
  logic [OUTSTANDING_MISSES-1:0] entry_flushed;
  logic                          mark_valid;
  logic [11:0]                   mark_gen;
  logic                          any_flushed;
  logic [4:0]                    miss_in_use;
  logic                          miss_event;

  xcc_miss #(
    .OUTSTANDING_MISSES (OUTSTANDING_MISSES)
  ) u_miss (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .scan_en            (scan_en),
    .slot_available     (slot_available),
    .slot_low           (slot_low),
    .slot_free_index    (slot_free_index),
    .slot_take          (slot_take),
    .stage_op           (stage_op),
    .stage_take         (stage_take),
    .s1_set             (s1_op.req.xid[6:0]),
    .s1_pinned          (s1_pinned),
    .s3_op              (s3_op),
    .s3_gen             (s2_gen),
    .sm_op              (sm_op),
    .sm_login_hit       (sm_login_hit),
    .sm_gen             (sm_gen),
    .sm_hit             (sm_hit),
    .sm_counted         (sm_counted),
    .sm_too_long        (sm_too_long),
    .login_room         (login_room),
    .sm_park            (sm_park),
    .sm_answer          (sm_answer),
    .sm_status          (sm_status),
    .sm_bump            (sm_bump),
    .install_done       (install_done),
    .install_ok         (install_ok),
    .install_dirty      (install_dirty),
    .install_victim     (install_victim),
    .install_set        (install_set),
    .install_way        (install_way),
    .login_done         (login_done),
    .login_ok           (login_ok),
    .login_index        (login_index),
    .held_clear         (held_clear),
    .held_clear_index   (held_clear_index),
    .fill_release       (fill_release),
    .fill_release_beat  (fill_release_beat),
    .install_retire     (install_retire),
    .evict_push         (evict_push),
    .evict_context      (evict_context),
    .evict_xid          (evict_xid),
    .evict_entry        (evict_entry),
    .fill_data          (fill_data),
    .dir_request        (dir_request),
    .dir_request_entry  (dir_request_entry),
    .dir_request_xid    (dir_request_xid),
    .dir_request_gen    (dir_request_gen),
    .dir_request_handle (dir_request_handle),
    .dir_request_open   (dir_request_open),
    .dir_take           (dir_take),
    .dir_result         (dir_result),
    .dir_result_entry   (dir_result_entry),
    .dir_result_kind    (dir_result_kind),
    .dir_result_status  (dir_result_status),
    .entry_flushed      (entry_flushed),
    .mark_valid         (mark_valid),
    .mark_gen           (mark_gen),
    .any_flushed        (any_flushed),
    .mreq_valid         (dma_mreq_valid),
    .mreq_ready         (dma_mreq_ready),
    .mreq_data          (dma_mreq_data),
    .evict_valid        (dma_evict_valid),
    .evict_ready        (dma_evict_ready),
    .evict_data         (dma_evict_data),
    .fill_valid         (dma_fill_val),
    .fill_beat          (dma_fill_data),
    .fill_tag           (dma_fill_tag),
    .fill_return        (dma_fill_ret),
    .in_use             (miss_in_use),
    .miss_event         (miss_event)
  );

  // ==========================================================================
  // Directory
  // ==========================================================================

  logic        sweep_start;
  logic        sweep_done;
  logic        dir_abort_valid;
  logic [11:0] dir_abort_xid;
  logic [10:0] dir_abort_handle;
  logic [5:0]  dir_abort_index;
  logic        dir_abort_ready;

  xcc_dir #(
    .OUTSTANDING_MISSES (OUTSTANDING_MISSES)
  ) u_dir (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .init_busy      (init_busy),
    .init_index     (init_index),
    .init_done      (init_done),
    .push           (dir_push),
    .push_evict     (dir_push_evict),
    .push_xid       (dir_push_xid),
    .push_gen       (dir_push_gen),
    .push_index     (dir_push_index),
    .space          (dir_space),
    .request        (dir_request),
    .request_entry  (dir_request_entry),
    .request_xid    (dir_request_xid),
    .request_gen    (dir_request_gen),
    .request_handle (dir_request_handle),
    .request_open   (dir_request_open),
    .take           (dir_take),
    .result         (dir_result),
    .result_entry   (dir_result_entry),
    .result_kind    (dir_result_kind),
    .result_status  (dir_result_status),
    .entry_flushed  (entry_flushed),
    .open_valid     (dir_open_valid),
    .open_up        (dir_open_up),
    .open_index     (dir_open_index),
    .stale_gen      (dir_stale_gen),
    .stale          (dir_stale),
    .live_gen       (dir_live_gen),
    .live           (dir_live),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .abort_valid    (dir_abort_valid),
    .abort_xid      (dir_abort_xid),
    .abort_handle   (dir_abort_handle),
    .abort_index    (dir_abort_index),
    .abort_ready    (dir_abort_ready)
  );

  // ==========================================================================
  // Flush engine
  // ==========================================================================

  logic [1:0]  link_down;
  logic        logout_valid;
  logic [10:0] logout_handle;
  logic        logout_ready;
  logic        abort_event;
  logic        sweep_busy;

  xcc_flush u_flush (
    .clk                   (core_clk),
    .rst_n                 (core_rst_q),
    .link_down             (link_down),
    .logout_valid          (logout_valid),
    .logout_handle         (logout_handle),
    .logout_ready          (logout_ready),
    .bump_request          (bump_request),
    .bump_request_index    (bump_request_index),
    .bump_request_reason   (bump_request_reason),
    .valid_mask            (valid_mask),
    .link_mask             (link_mask),
    .login_installed       (login_installed),
    .login_installed_index (login_installed_index),
    .bump_valid            (bump_valid),
    .bump_index            (bump_index),
    .query_index           (query_index),
    .bump_pending          (bump_pending),
    .query_valid           (query_valid),
    .query_gen             (query_gen),
    .query_prev_valid      (query_prev_valid),
    .query_prev_gen        (query_prev_gen),
    .clear_prev            (clear_prev),
    .mark_valid            (mark_valid),
    .mark_gen              (mark_gen),
    .any_flushed           (any_flushed),
    .flush_op              (flush_op),
    .flush_take            (flush_take),
    .sweep_start           (sweep_start),
    .sweep_done            (sweep_done),
    .abort_valid           (dir_abort_valid),
    .abort_xid             (dir_abort_xid),
    .abort_handle          (dir_abort_handle),
    .abort_index           (dir_abort_index),
    .abort_ready           (dir_abort_ready),
    .abt_valid             (abt_valid),
    .abt_ready             (abt_ready),
    .abt_data              (abt_data),
    .abort_event           (abort_event),
    .sweep_busy            (sweep_busy)
  );

  // ==========================================================================
  // Registers and the ring node
  // ==========================================================================

  logic        cmd_toggle_ring;
  logic        cmd_toggle_core;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        ans_toggle_core;
  logic        ans_toggle_ring;
  logic [7:0]  ans_code;
  logic [31:0] ans_rdata;
  logic        ring_reset_in_core;
  logic        core_reset_in_ring;

  xcc_csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .cmd_toggle      (cmd_toggle_core),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ans_toggle      (ans_toggle_core),
    .ans_code        (ans_code),
    .ans_rdata       (ans_rdata),
    .ring_in_reset   (ring_reset_in_core),
    .link_down       (link_down),
    .logout_valid    (logout_valid),
    .logout_handle   (logout_handle),
    .logout_ready    (logout_ready),
    .init_done       (init_done),
    .sweep_busy      (sweep_busy),
    .miss_in_use     (miss_in_use),
    .logins_resident (logins_resident),
    .hit_event       (hit_event),
    .miss_event      (miss_event),
    .abort_event     (abort_event),
    .busy_event      (busy_event)
  );

  xcc_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_q),
    .core_in_reset (core_reset_in_ring),
    .ring_in_data  (ring_in_data),
    .ring_in_bop   (ring_in_bop),
    .ring_in_eop   (ring_in_eop),
    .ring_in_val   (ring_in_val),
    .ring_in_ret   (ring_in_ret),
    .ring_out_data (ring_out_data),
    .ring_out_bop  (ring_out_bop),
    .ring_out_eop  (ring_out_eop),
    .ring_out_val  (ring_out_val),
    .ring_out_ret  (ring_out_ret),
    .cmd_toggle    (cmd_toggle_ring),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .ans_toggle    (ans_toggle_ring),
    .ans_code      (ans_code),
    .ans_rdata     (ans_rdata)
  );

  xcc_sync u_sync (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_q),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_q),
    .cmd_toggle_ring    (cmd_toggle_ring),
    .cmd_toggle_core    (cmd_toggle_core),
    .ans_toggle_core    (ans_toggle_core),
    .ans_toggle_ring    (ans_toggle_ring),
    .ring_reset_in_core (ring_reset_in_core),
    .core_reset_in_ring (core_reset_in_ring)
  );

endmodule
