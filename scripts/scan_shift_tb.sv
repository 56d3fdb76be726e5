// ============================================================================
// scan_shift_tb.sv : a pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_LENGTH   = 4096;

  // --------------------------------------------------------------------------
  // Ports: shift mode, every other input held
  // --------------------------------------------------------------------------

  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           core_rst_n = 1'b1;
  logic           ring_rst_n = 1'b1;

  logic           scan_en = 1'b1;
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
  logic           dma_mreq_ready = 1'b0;
  logic [63:0]    dma_mreq_data;
  logic           dma_evict_valid;
  logic           dma_evict_ready = 1'b0;
  logic [127:0]   dma_evict_data;
  logic           dma_fill_val = 1'b0;
  logic [127:0]   dma_fill_data = '0;
  logic [4:0]     dma_fill_tag = '0;
  logic           dma_fill_ret;

  logic           abt_valid;
  logic           abt_ready = 1'b0;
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
  // Both clocks at the shift period, in phase
  // --------------------------------------------------------------------------

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Chain lengths, from the stitching record (+length0=868 ..)
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // SDFH has only QN, so each stage inverts: a chain of odd length returns
  // the complement of what went in.
  bit [31:0] lfsr    [CHAINS];
  bit        sent    [CHAINS][$];
  int        checked [CHAINS];
  int        wrong   [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge core_clk);

      // what left each chain after the last edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sent[chain].size() >= length[chain]) begin
          bit expected;
          expected = sent[chain][sent[chain].size() - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end

      // next bit of each chain's pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA_CYCLES || wrong[chain] > 0) begin
        $error("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong at scan_out",
               chain, length[chain], wrong[chain], checked[chain]);
      end
    end
    $display("scan_shift: %0d chains shifted for %0d cycles, longest %0d flops",
             CHAINS, longest + EXTRA_CYCLES, longest);
    $finish;
  end

endmodule
