// Reset of the HCB netlist from an unknown state, in four-state simulation.
`timescale 1ns / 1ps
module reset_x_tb;

  localparam RESET_CYCLES = 16;     // minimum assertion, in core_clk cycles
  localparam IDLE_CYCLES = 40;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n;
  reg cfg_rst_n;
  reg axi_arvalid = 1'b0;
  reg [11:0] axi_araddr = 12'd0;

  wire llr_ready, desc_ready, dec_valid, dec_first, dec_last;
  wire hs_rd_req_valid, hs_rd_ready, hs_wr_valid, hs_wr_first, hs_wr_last;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;

  hcb dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(),
    .llr_valid(1'b0),
    .llr_ready(llr_ready),
    .llr_data(96'd0),
    .llr_first(1'b0),
    .llr_last(1'b0),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(128'd0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_tag(),
    .hs_rd_req_valid(hs_rd_req_valid),
    .hs_rd_req_ready(1'b1),
    .hs_rd_req_tag(),
    .hs_rd_req_beats(),
    .hs_rd_valid(1'b0),
    .hs_rd_ready(hs_rd_ready),
    .hs_rd_data(256'd0),
    .hs_rd_tag(16'd0),
    .hs_rd_last(1'b0),
    .hs_wr_valid(hs_wr_valid),
    .hs_wr_ready(1'b1),
    .hs_wr_data(),
    .hs_wr_first(hs_wr_first),
    .hs_wr_last(hs_wr_last),
    .hs_wr_tag(),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // OUTPUTS UNDER CHECK
  // The first nine must be low throughout the reset, every one must be known after it.
  localparam OUTPUTS = 19;
  localparam HELD_LOW = 9;
  wire [OUTPUTS-1:0] outputs = {
    axi_rresp, axi_bresp, axi_rvalid, axi_bvalid, hs_wr_last, hs_wr_first, dec_last, dec_first,
    axi_arready, axi_wready, axi_awready,
    dec_valid, hs_wr_valid, hs_rd_ready, hs_rd_req_valid, desc_ready, llr_ready};
  reg [8*16-1:0] names [0:OUTPUTS-1];
  initial begin
    names[0] = "llr_ready";        names[1] = "desc_ready";     names[2] = "hs_rd_req_valid";
    names[3] = "hs_rd_ready";      names[4] = "hs_wr_valid";    names[5] = "dec_valid";
    names[6] = "axi_awready";      names[7] = "axi_wready";     names[8] = "axi_arready";
    names[9] = "dec_first";        names[10] = "dec_last";      names[11] = "hs_wr_first";
    names[12] = "hs_wr_last";      names[13] = "axi_bvalid";    names[14] = "axi_rvalid";
    names[15] = "axi_bresp[0]";    names[16] = "axi_bresp[1]";  names[17] = "axi_rresp[0]";
    names[18] = "axi_rresp[1]";
  end

  integer reset_faults [0:OUTPUTS-1];
  integer run_faults [0:OUTPUTS-1];
  integer first_reset_fault [0:OUTPUTS-1];
  integer first_run_fault [0:OUTPUTS-1];
  reg first_value [0:OUTPUTS-1];
  integer index;
  integer samples_in_reset = 0;
  integer samples_after = 0;
  reg in_reset = 1'b0;
  reg released = 1'b0;

  // CLOCKS
  // cfg_clk is core_clk divided by two, rising with it
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk = ~cfg_clk;

  // SAMPLES
  // Sampled just after assertion, before any clock edge, then in the middle of every core_clk cycle
  task sample;
    integer item;
    for (item = 0; item < OUTPUTS; item = item + 1) begin
      if (in_reset && item < HELD_LOW && outputs[item] !== 1'b0) begin
        if (reset_faults[item] == 0) begin
          first_reset_fault[item] = samples_in_reset;
          first_value[item] = outputs[item];
        end
        reset_faults[item] = reset_faults[item] + 1;
      end
      if (released && outputs[item] !== 1'b0 && outputs[item] !== 1'b1) begin
        if (run_faults[item] == 0) begin
          first_run_fault[item] = samples_after;
          first_value[item] = outputs[item];
        end
        run_faults[item] = run_faults[item] + 1;
      end
    end
    if (in_reset) samples_in_reset = samples_in_reset + 1;
    if (released) samples_after = samples_after + 1;
  endtask

  always @(negedge core_clk) if (in_reset || released) sample;

  // REGISTER READ
  // Inputs change at the falling edge of cfg_clk, and readies and valids are taken at the rising edge
  task read_register(input [8*12-1:0] name, input [11:0] address, input [31:0] expected);
    integer waited;
    reg [31:0] value;
    reg [1:0] response;
    begin
      value = 32'bx;
      response = 2'bx;
      @(negedge cfg_clk);
      axi_arvalid = 1'b1;
      axi_araddr = address;
      waited = 0;
      @(posedge cfg_clk);
      while (axi_arready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      @(negedge cfg_clk);
      axi_arvalid = 1'b0;
      axi_araddr = 12'd0;
      if (waited < 64) begin
        waited = 0;
        @(posedge cfg_clk);
        while (axi_rvalid !== 1'b1 && waited < 64) begin
          waited = waited + 1;
          @(posedge cfg_clk);
        end
        if (waited < 64) begin
          value = axi_rdata;
          response = axi_rresp;
        end
      end
      $display("REGISTER %0s address %h value %h expected %h response %b", name, address, value, expected, response);
    end
  endtask

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      reset_faults[index] = 0;
      run_faults[index] = 0;
      first_reset_fault[index] = -1;
      first_run_fault[index] = -1;
    end

    // RESET FROM AN UNKNOWN STATE
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_reset = 1'b1;
    #0.1 sample;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.7;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;

    // IDLE, RESET VALUES, IDLE
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_register("ID", 12'h000, 32'h48434201);
    read_register("CTRL", 12'h004, 32'd0);
    read_register("STATUS", 12'h008, 32'd1);
    read_register("ERROR", 12'h00c, 32'd0);
    read_register("BLOCK_COUNT", 12'h010, 32'd0);
    read_register("ERROR_TAG", 12'h014, 32'd0);
    read_register("SCRATCH", 12'h018, 32'd0);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.7;
    for (index = 0; index < OUTPUTS; index = index + 1)
      $display("OUTPUT %0s held_low %0d reset_faults %0d first_reset_fault %0d run_faults %0d first_run_fault %0d value %b",
        names[index], index < HELD_LOW, reset_faults[index], first_reset_fault[index], run_faults[index],
        first_run_fault[index], first_value[index]);
    $display("RESET DONE reset_samples %0d run_samples %0d", samples_in_reset, samples_after);
    $finish;
  end

endmodule
