// Crossbar from the row staging queues to the bank request FIFOs.
module hcb_xbar
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ROW REQUESTS
  input  logic [ROWS-1:0] rq_valid,
  output logic [ROWS-1:0] rq_ready,
  input  logic [ROWS-1:0][$clog2(BANKS)-1:0] rq_bank,
  input  logic [ROWS-1:0][ADDR_W-1:0] rq_addr,
  input  logic [ROWS-1:0] rq_seg,
  input  logic [ROWS-1:0][LANES*LLR_W-1:0] rq_data,
  input  logic [ROWS-1:0][LANES-1:0] rq_mask,

  // BANK REQUESTS
  output logic [BANKS-1:0] cb_valid,
  output logic [BANKS-1:0][ADDR_W-1:0] cb_addr,
  output logic [BANKS-1:0] cb_seg,
  output logic [BANKS-1:0][LANES*LLR_W-1:0] cb_data,
  output logic [BANKS-1:0][LANES-1:0] cb_mask,
  input  logic [BANKS-1:0] cb_credit
);

  assign rq_ready = '0;
  assign cb_valid = '0;
  assign cb_addr = '0;
  assign cb_seg = '0;
  assign cb_data = '0;
  assign cb_mask = '0;

endmodule
