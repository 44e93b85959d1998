// One bank SRAM of 256 words of 128 bits.
module hcb_sram
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [LANES*SOFT_W-1:0] wdata,
  output logic [LANES*SOFT_W-1:0] rdata
);

  fakeram_256x128 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

endmodule
