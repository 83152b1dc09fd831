// Hop-averaging settling engine of one receive channel.
module hae #(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 32
) (
  // CORE CLOCK AND RESET
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // SAMPLES FROM THE DOWNCONVERTER
  input  logic                   ddc_valid,
  input  logic [31:0]            ddc_data,

  // HOP SEQUENCER
  input  logic                   hop_trigger,
  input  logic [15:0]            hop_tag,

  // READOUT STREAM
  output logic                   dma_valid,
  input  logic                   dma_ready,
  output logic [63:0]            dma_data,
  output logic                   dma_last,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
