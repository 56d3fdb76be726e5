// ============================================================================
// xcc_sync.sv : crossings between core and ring clock domains
// ============================================================================

module xcc_sync (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic cmd_toggle_ring,
  output logic cmd_toggle_core,

  input  logic ans_toggle_core,
  output logic ans_toggle_ring,

  output logic ring_reset_in_core,
  output logic core_reset_in_ring
);

  logic ring_running_core;
  logic core_running_ring;

  // Handshake toggles

  xcc_sync2 u_cmd_toggle (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cmd_toggle_ring),
    .q     (cmd_toggle_core)
  );

  xcc_sync2 u_ans_toggle (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ans_toggle_core),
    .q     (ans_toggle_ring)
  );

  // Reset of the other domain
  // Each synchronizer carries the other domain's active-low reset and clears
  // to 0 in its own reset, so every side sees the other as in reset until two
  // of its own clock edges have passed a high level.

  xcc_sync2 u_ring_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_running_core)
  );

  xcc_sync2 u_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running_ring)
  );

  assign ring_reset_in_core = ~ring_running_core;
  assign core_reset_in_ring = ~core_running_ring;

endmodule
