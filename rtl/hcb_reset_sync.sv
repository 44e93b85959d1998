// Reset synchroniser of one clock domain, with a port gate and a synchronous reset.
module hcb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,     // reset port, asynchronous
  input  logic test_mode,
  output logic rst_gate_n,   // asserted with the port, released on the second edge
  output logic rst_n         // asserted and released on the second edge
);

  logic gate_meta;
  logic gate_q;
  logic sync_meta;
  logic sync_q;

  // PORT GATE
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      gate_meta <= 1'b0;
      gate_q <= 1'b0;
    end else begin
      gate_meta <= 1'b1;
      gate_q <= gate_meta;
    end
  end

  // FUNCTIONAL RESET
  // No asynchronous clear here, so that no functional flop sees a reset edge between clock edges.
  always_ff @(posedge clk) begin
    sync_meta <= rst_in_n;
    sync_q <= sync_meta;
  end

  assign rst_gate_n = test_mode ? rst_in_n : gate_q;
  assign rst_n = test_mode ? rst_in_n : sync_q;

endmodule
