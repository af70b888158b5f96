// Load-store unit top
module lsu #(
  parameter int MISS_ENTRIES = 16,
  parameter int READ_ID_WIDTH = $clog2(MISS_ENTRIES)
) (
  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Request port 0
  input  logic                     req0_valid,
  output logic                     req0_ready,
  input  logic [2:0]               req0_thread,
  input  logic                     req0_store,
  input  logic [1:0]               req0_size,
  input  logic [39:0]              req0_addr,
  input  logic [63:0]              req0_wdata,
  input  logic [5:0]               req0_tag,

  // Request port 1
  input  logic                     req1_valid,
  output logic                     req1_ready,
  input  logic [2:0]               req1_thread,
  input  logic                     req1_store,
  input  logic [1:0]               req1_size,
  input  logic [39:0]              req1_addr,
  input  logic [63:0]              req1_wdata,
  input  logic [5:0]               req1_tag,

  // Return port 0
  output logic                     ret0_valid,
  output logic [63:0]              ret0_data,
  output logic [2:0]               ret0_thread,
  output logic [5:0]               ret0_tag,

  // Return port 1
  output logic                     ret1_valid,
  output logic [63:0]              ret1_data,
  output logic [2:0]               ret1_thread,
  output logic [5:0]               ret1_tag,

  // AXI4 read address
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  output logic [READ_ID_WIDTH-1:0] m_axi_arid,
  output logic [39:0]              m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,

  // AXI4 read data
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  input  logic [READ_ID_WIDTH-1:0] m_axi_rid,
  input  logic [127:0]             m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,

  // AXI4 write address
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic                     m_axi_awid,
  output logic [39:0]              m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,

  // AXI4 write data
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [127:0]             m_axi_wdata,
  output logic [15:0]              m_axi_wstrb,
  output logic                     m_axi_wlast,

  // AXI4 write response
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic                     m_axi_bid,
  input  logic [1:0]               m_axi_bresp,

  // APB slave
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [7:0]               apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [16:0]              scan_in,
  output logic [16:0]              scan_out
);

endmodule
