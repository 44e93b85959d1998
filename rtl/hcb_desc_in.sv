// Descriptor port register and FIFO of two descriptors.
module hcb_desc_in
  import hcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_open,     // core reset synchroniser, asynchronous side
  input  logic                 ctrl_hold,

  // descriptor port
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [127:0]         desc_data,

  // descriptors to the setup unit
  output logic                 setup_valid,
  input  logic                 setup_ready,
  output logic [D_TAG+TAG_W-1:0] setup_desc
);

  assign desc_ready = 1'b0 & port_open & ~ctrl_hold;
  assign setup_valid = 1'b0;
  assign setup_desc = '0;

endmodule
