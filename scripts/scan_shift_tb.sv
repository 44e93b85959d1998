// Scan shift of the HCB netlist against an ideal model of each chain.
module scan_shift_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hcb dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .llr_valid(1'b0),
    .llr_data(96'd0),
    .llr_first(1'b0),
    .llr_last(1'b0),
    .desc_valid(1'b0),
    .desc_data(128'd0),
    .dec_ready(1'b0),
    .hs_rd_req_ready(1'b0),
    .hs_rd_valid(1'b0),
    .hs_rd_data(256'd0),
    .hs_rd_tag(16'd0),
    .hs_rd_last(1'b0),
    .hs_wr_ready(1'b0),
    .axi_awvalid(1'b0),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr(12'd0),
    .axi_rready(1'b0)
  );

  // LONGEST, LENGTH and flop_qn, one vector of QN pins per chain in chain-file order
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int TAIL = 64;                          // random cycles after the longest chain is full
  localparam int CYCLES = 3 * LONGEST + 16 + TAIL;

  bit model [CHAINS][LONGEST];
  bit known [CHAINS][LONGEST];
  int port_errors [CHAINS];
  int flop_errors [CHAINS];
  int first_port_error [CHAINS];
  int first_flop [CHAINS];
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int cycle = 0;

  // ONE SHIFT CYCLE
  // scan_in changes mid-cycle, and every pin is compared half a cycle after the rising edge
  task automatic shift(input logic [15:0] bits);
    scan_in = bits;
    #5;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = LENGTH[chain] - 1; flop > 0; flop--) begin
        model[chain][flop] = !model[chain][flop - 1];
        known[chain][flop] = known[chain][flop - 1];
      end
      model[chain][0] = !bits[chain];
      known[chain][0] = 1'b1;
    end
    #5;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    compare();
    cycle++;
  endtask

  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int last = LENGTH[chain] - 1;
      sent[chain][cycle] = scan_in[chain];
      seen[chain][cycle] = scan_out[chain];
      if (known[chain][last] && scan_out[chain] != model[chain][last]) begin
        if (port_errors[chain] == 0) first_port_error[chain] = cycle;
        port_errors[chain]++;
      end
      for (int flop = 0; flop <= last; flop++) begin
        if (known[chain][flop] && flop_qn[chain][flop] != model[chain][flop]) begin
          if (first_flop[chain] < 0 || flop < first_flop[chain]) first_flop[chain] = flop;
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // DELAY AT THE PORT
  // The delay from scan_in to scan_out is searched over the last TAIL cycles, which saw random data only.
  task automatic measure(input int chain, output int delay, output int inverted);
    delay = -1;
    inverted = -1;
    for (int candidate = 1; candidate <= LONGEST + 1 && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match = 1'b1;
        for (int at = CYCLES - TAIL; at < CYCLES; at++) begin
          if (seen[chain][at] != (sent[chain][at - candidate + 1] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_flop[chain] = -1;
      first_port_error[chain] = -1;
    end

    // FLUSH AND PATTERN
    repeat (LONGEST + 8) shift(16'h0000);
    repeat (LONGEST + 8) shift(16'hffff);
    repeat (LONGEST + TAIL) shift(16'($urandom()));

    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      measure(chain, delay, inverted);
      $display("CHAIN %0d length %0d delay %0d inverted %0d port_errors %0d first_port_error %0d flop_errors %0d first_flop %0d",
        chain, LENGTH[chain], delay, inverted, port_errors[chain], first_port_error[chain], flop_errors[chain],
        first_flop[chain]);
    end
    $display("SHIFT DONE cycles %0d seed %0d", cycle, seed);
    $finish;
  end

endmodule
