// Integrated clock gate for one register group.
module hcb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,     // domain's synchronous reset
  input  logic scan_en,
  output logic gclk
);

  // The reset opens the gate, so that flops behind it see the edges that reset them
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | ~rst_n),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
