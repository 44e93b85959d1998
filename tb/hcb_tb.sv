// Self-checking top-level testbench of the HCB.
module hcb_tb;
  import hcb_model::*;
  import hcb_tb_pkg::*;
  import hcb_tb_runs_pkg::*;

  // CLOCKS AND RESETS
  string test = "workload";
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n;
  logic cfg_rst_n;
  bit clocks_on = 0;

  assign core_rst_n = core_rst_level;
  assign cfg_rst_n = cfg_rst_level;

  // PORTS
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic llr_valid;
  logic llr_ready;
  logic [95:0] llr_data;
  logic llr_first;
  logic llr_last;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic dec_valid;
  logic dec_ready;
  logic [255:0] dec_data;
  logic dec_first;
  logic dec_last;
  logic [15:0] dec_tag;
  logic hs_rd_req_valid;
  logic hs_rd_req_ready;
  logic [15:0] hs_rd_req_tag;
  logic [9:0] hs_rd_req_beats;
  logic hs_rd_valid;
  logic hs_rd_ready;
  logic [255:0] hs_rd_data;
  logic [15:0] hs_rd_tag;
  logic hs_rd_last;
  logic hs_wr_valid;
  logic hs_wr_ready;
  logic [255:0] hs_wr_data;
  logic hs_wr_first;
  logic hs_wr_last;
  logic [15:0] hs_wr_tag;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  hcb dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_tag(dec_tag),
    .hs_rd_req_valid(hs_rd_req_valid),
    .hs_rd_req_ready(hs_rd_req_ready),
    .hs_rd_req_tag(hs_rd_req_tag),
    .hs_rd_req_beats(hs_rd_req_beats),
    .hs_rd_valid(hs_rd_valid),
    .hs_rd_ready(hs_rd_ready),
    .hs_rd_data(hs_rd_data),
    .hs_rd_tag(hs_rd_tag),
    .hs_rd_last(hs_rd_last),
    .hs_wr_valid(hs_wr_valid),
    .hs_wr_ready(hs_wr_ready),
    .hs_wr_data(hs_wr_data),
    .hs_wr_first(hs_wr_first),
    .hs_wr_last(hs_wr_last),
    .hs_wr_tag(hs_wr_tag),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  hcb_tb_source source (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last)
  );

  hcb_tb_sink sink (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_tag(dec_tag)
  );

  hcb_tb_store store (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hs_rd_req_valid(hs_rd_req_valid),
    .hs_rd_req_ready(hs_rd_req_ready),
    .hs_rd_req_tag(hs_rd_req_tag),
    .hs_rd_req_beats(hs_rd_req_beats),
    .hs_rd_valid(hs_rd_valid),
    .hs_rd_ready(hs_rd_ready),
    .hs_rd_data(hs_rd_data),
    .hs_rd_tag(hs_rd_tag),
    .hs_rd_last(hs_rd_last),
    .hs_wr_valid(hs_wr_valid),
    .hs_wr_ready(hs_wr_ready),
    .hs_wr_data(hs_wr_data),
    .hs_wr_first(hs_wr_first),
    .hs_wr_last(hs_wr_last),
    .hs_wr_tag(hs_wr_tag)
  );

  hcb_tb_axi axi (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // CLOCK GENERATION
  // cfg_clk toggles on every core_clk rising edge, so its rising edges coincide with every other one.
  initial begin
    realtime high;
    realtime low;
    wait (clocks_on);
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    -> core_edge;
  end

  always @(posedge cfg_clk)
    -> cfg_edge;

  // PORT LEVELS IN RESET
  // The readies and valids fall with the reset itself, without a clock edge
  always @(negedge core_rst_n) begin
    #0.05;
    if (quiet_check && (llr_ready || desc_ready || hs_rd_req_valid || hs_rd_ready || hs_wr_valid || dec_valid))
      fail($sformatf("core reset not seen at once: readies %b%b%b valids %b%b%b (llr desc hs_rd, hs_rd_req hs_wr dec)",
                     llr_ready, desc_ready, hs_rd_ready, hs_rd_req_valid, hs_wr_valid, dec_valid));
  end

  always @(negedge cfg_rst_n) begin
    #0.05;
    if (quiet_check && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("cfg reset not seen at once: awready %b wready %b arready %b", axi_awready, axi_wready,
                     axi_arready));
  end

  // WATCHDOG
  longint cycle_limit = 400000;
  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $finish;
    end
    if (!datapath_empty() && cycle - last_progress > 20000) begin
      fail("watchdog: no transfer on the datapath ports for 20000 cycles");
      $finish;
    end
  end

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // both resets from time zero, judged once they have acted
    #0.1;
    core_rst_level = 0;
    cfg_rst_level = 0;
    clocks_on = 1;
    repeat (4)
      @(posedge core_clk);
    quiet_check = 1;
    repeat (12)
      @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_level = 1;
    cfg_rst_level = 1;
    last_progress = cycle;

    $display("run %s", test);
    case (test)
      "workload": hcb_tb_runs::run_workload();
      "latency": hcb_tb_runs::run_latency();
      "params": hcb_tb_runs::run_params();
      "large": hcb_tb_runs::run_large();
      "errors": hcb_tb_runs::run_errors();
      "dec_stall": hcb_tb_runs::run_dec_stall();
      "store_stall": hcb_tb_runs::run_store_stall();
      "store_order": hcb_tb_runs::run_store_order();
      "axi": hcb_tb_runs::run_axi();
      "resets": hcb_tb_runs::run_resets();
      "skips": hcb_tb_runs::run_skips();
      default: fail($sformatf("unknown run %s", test));
    endcase

    hcb_tb_runs::wait_idle();
    $display("%0d code blocks, %0d decoder and %0d store beats checked, %0d cycles", blocks.size(), beats_checked[DEC],
             beats_checked[STORE], cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
