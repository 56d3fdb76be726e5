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
  input  logic [15:0]    scan_in,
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

endmodule
