// ============================================================================
// reset_x_tb.sv : control outputs of a netlist known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_RING_CYCLES = 16;
  localparam int CHECK_CYCLES      = 256;

  // --------------------------------------------------------------------------
  // Ports, every input held at a known value
  // --------------------------------------------------------------------------

  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           ring_rst_n = 1'b0;

  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  logic           rx0_req_valid = 1'b0;
  logic           rx0_req_ready;
  logic [63:0]    rx0_req_data = '0;
  logic           rx0_rsp_valid;
  logic [135:0]   rx0_rsp_data;
  logic           rx1_req_valid = 1'b0;
  logic           rx1_req_ready;
  logic [63:0]    rx1_req_data = '0;
  logic           rx1_rsp_valid;
  logic [135:0]   rx1_rsp_data;
  logic           tx0_req_valid = 1'b0;
  logic           tx0_req_ready;
  logic [63:0]    tx0_req_data = '0;
  logic           tx0_rsp_valid;
  logic [135:0]   tx0_rsp_data;
  logic           tx1_req_valid = 1'b0;
  logic           tx1_req_ready;
  logic [63:0]    tx1_req_data = '0;
  logic           tx1_rsp_valid;
  logic [135:0]   tx1_rsp_data;

  logic           dma_mreq_valid;
  logic           dma_mreq_ready = 1'b1;
  logic [63:0]    dma_mreq_data;
  logic           dma_evict_valid;
  logic           dma_evict_ready = 1'b1;
  logic [127:0]   dma_evict_data;
  logic           dma_fill_val = 1'b0;
  logic [127:0]   dma_fill_data = '0;
  logic [4:0]     dma_fill_tag = '0;
  logic           dma_fill_ret;

  logic           abt_valid;
  logic           abt_ready = 1'b1;
  logic [31:0]    abt_data;

  logic [7:0]     ring_in_data = '0;
  logic           ring_in_bop = 1'b0;
  logic           ring_in_eop = 1'b0;
  logic           ring_in_val = 1'b0;
  logic           ring_in_ret;
  logic [7:0]     ring_out_data;
  logic           ring_out_bop;
  logic           ring_out_eop;
  logic           ring_out_val;
  logic           ring_out_ret = 1'b0;

  xcc dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #0.51715 core_clk = ~core_clk;
  always #2.5     ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 14;

  wire [CONTROLS-1:0] controls = {
    rx0_req_ready, rx0_rsp_valid, rx1_req_ready, rx1_rsp_valid,
    tx0_req_ready, tx0_rsp_valid, tx1_req_ready, tx1_rsp_valid,
    dma_mreq_valid, dma_evict_valid, dma_fill_ret,
    abt_valid, ring_in_ret, ring_out_val
  };

  string names [CONTROLS] = '{
    "rx0_req_ready", "rx0_rsp_valid", "rx1_req_ready", "rx1_rsp_valid",
    "tx0_req_ready", "tx0_rsp_valid", "tx1_req_ready", "tx1_rsp_valid",
    "dma_mreq_valid", "dma_evict_valid", "dma_fill_ret",
    "abt_valid", "ring_in_ret", "ring_out_val"
  };

  int unknown_count [CONTROLS];

  // --------------------------------------------------------------------------
  // Reset, then every core cycle checked
  // --------------------------------------------------------------------------

  initial begin
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS-1-index])) begin
          unknown_count[index]++;
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $error("reset_x: %s unknown in %0d of %0d cycles after reset", names[index],
               unknown_count[index], CHECK_CYCLES);
      end
    end
    $display("reset_x: %0d control outputs checked over %0d core cycles after reset",
             CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
