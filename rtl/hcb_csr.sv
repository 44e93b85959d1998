// AXI4-Lite control port on cfg_clk with the control registers on core_clk.
module hcb_csr
  import hcb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,       // core synchronous reset
  input  logic core_rst_gate_n,  // core port reset, asynchronous assertion
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_rst_gate_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic ev_reject,
  input  logic [TAG_W-1:0] ev_reject_tag,
  input  logic ev_framing,
  input  logic [TAG_W-1:0] ev_framing_tag,
  input  logic ev_store,
  input  logic [TAG_W-1:0] ev_store_tag,
  input  logic ev_retire,
  input  logic idle,
  output logic ctrl_hold
);

  localparam logic [31:0] ID_VALUE = 32'h4843_4201;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_ERROR = 10'd3;
  localparam logic [9:0] REG_BLOCK_COUNT = 10'd4;
  localparam logic [9:0] REG_ERROR_TAG = 10'd5;
  localparam logic [9:0] REG_SCRATCH = 10'd6;

  // ---------------------------------------------------------------------------
  // RESET OF THE REGISTERS AND THEIR HANDSHAKE
  // ---------------------------------------------------------------------------

  // The registers enter reset 8 cycles after the rest of the core domain and leave it with it.
  // The delay lets the control port see the core reset and close its readies before any
  // register is cleared, so no AXI transfer is ever taken while the registers are in reset.
  logic [7:0] rst_delay;
  logic reg_rst_n;

  always_ff @(posedge core_clk) begin
    rst_delay <= {rst_delay[6:0], core_rst_n};
  end

  assign reg_rst_n = test_mode ? core_rst_n : (core_rst_n | rst_delay[7]);

  // Each side sees the other's reset
  logic core_in_reset;   // on cfg_clk
  logic cfg_in_reset;    // on core_clk
  logic core_run_cfg;
  logic cfg_run_core;

  hcb_sync #(.RESET_VALUE(1'b0)) u_core_seen (
    .clk(cfg_clk),
    .rst_n(cfg_rst_gate_n),
    .d(core_rst_n),
    .q(core_run_cfg)
  );

  hcb_sync #(.RESET_VALUE(1'b0)) u_cfg_seen (
    .clk(core_clk),
    .rst_n(core_rst_gate_n),
    .d(cfg_rst_n),
    .q(cfg_run_core)
  );

  assign core_in_reset = ~core_run_cfg;
  assign cfg_in_reset = ~cfg_run_core;

  // ---------------------------------------------------------------------------
  // AXI SLAVE ON CFG_CLK
  // ---------------------------------------------------------------------------

  logic write_ready_q;   // AW and W together
  logic read_ready_q;
  logic request;         // to the core side, held until the acknowledge
  logic request_write;
  logic [9:0] request_index;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;     // from the core side
  logic [1:0] acknowledge_resp;
  logic [31:0] acknowledge_rdata;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  // Port handshakes
  logic port_open_cfg;
  logic write_take;
  logic read_take;
  logic b_take;
  logic r_take;

  assign port_open_cfg = cfg_rst_gate_n & ~core_in_reset;

  assign axi_awready = write_ready_q & port_open_cfg;
  assign axi_wready = write_ready_q & port_open_cfg;
  assign axi_arready = read_ready_q & port_open_cfg;
  assign axi_bvalid = bvalid_q & cfg_rst_gate_n;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q & cfg_rst_gate_n;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  assign write_take = axi_awready & axi_awvalid & axi_wvalid;
  assign read_take = axi_arready & axi_arvalid;
  assign b_take = axi_bvalid & axi_bready;
  assign r_take = axi_rvalid & axi_rready;

  // Readies are registered and open for one cycle after both valids of a write, or the valid of
  // a read, were seen while the slave had nothing in progress. A write goes before a read.
  logic slave_free;

  assign slave_free = ~request & ~acknowledge & ~bvalid_q & ~rvalid_q & ~write_ready_q & ~read_ready_q
                      & ~core_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= slave_free & axi_awvalid & axi_wvalid;
      read_ready_q <= slave_free & axi_arvalid & ~(axi_awvalid & axi_wvalid);
    end
  end

  // Request to the core side
  logic request_done;
  logic request_abort;

  assign request_done = request & acknowledge & ~core_in_reset;
  assign request_abort = request & core_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else if (write_take | read_take) begin
      request <= 1'b1;
      request_write <= write_take;
    end else if (request_done | request_abort) begin
      request <= 1'b0;
    end
  end

  logic request_gclk;

  hcb_clock_gate u_request_gate (
    .clk(cfg_clk),
    .enable(write_take | read_take),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .gclk(request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (!cfg_rst_n) begin
      request_index <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else if (write_take) begin
      request_index <= axi_awaddr[11:2];
      request_wdata <= axi_wdata;
      request_wstrb <= axi_wstrb;
    end else if (read_take) begin
      request_index <= axi_araddr[11:2];
    end
  end

  // Responses
  logic [1:0] response;

  assign response = request_abort ? RESP_SLVERR : acknowledge_resp;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if ((request_done | request_abort) & request_write) begin
      bvalid_q <= 1'b1;
      bresp_q <= response;
    end else if (b_take) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else if ((request_done | request_abort) & ~request_write) begin
      rvalid_q <= 1'b1;
      rresp_q <= response;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  logic rdata_gclk;
  logic rdata_load;

  assign rdata_load = (request_done | request_abort) & ~request_write;

  hcb_clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .enable(rdata_load),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!cfg_rst_n) begin
      rdata_q <= '0;
    end else if (rdata_load) begin
      rdata_q <= request_abort ? 32'd0 : acknowledge_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // REGISTERS ON CORE_CLK
  // ---------------------------------------------------------------------------

  // The request is registered on core_clk before it enables anything, because it crosses from
  // the cfg_clk flops with 50 ps of source latency. Address and data come straight from the
  // cfg_clk flops as single-cycle timed paths, stable while the request is high.
  logic core_request;
  logic access;
  logic access_write;
  logic access_hit;

  always_ff @(posedge core_clk) begin
    if (!reg_rst_n) begin
      core_request <= 1'b0;
    end else begin
      core_request <= request & ~cfg_in_reset;
    end
  end

  assign access = core_request & ~acknowledge;
  assign access_write = access & request_write;
  assign access_hit = request_index <= REG_SCRATCH;

  always_ff @(posedge core_clk) begin
    if (!reg_rst_n) begin
      acknowledge <= 1'b0;
      acknowledge_resp <= RESP_OKAY;
    end else if (access) begin
      acknowledge <= 1'b1;
      acknowledge_resp <= access_hit ? RESP_OKAY : RESP_SLVERR;
    end else if (!core_request) begin
      acknowledge <= 1'b0;
    end
  end

  // Events from the datapath
  logic event_reject;
  logic event_framing;
  logic event_store;
  logic event_retire;
  logic [TAG_W-1:0] event_reject_tag;
  logic [TAG_W-1:0] event_framing_tag;
  logic [TAG_W-1:0] event_store_tag;
  logic idle_q;

  always_ff @(posedge core_clk) begin
    if (!reg_rst_n) begin
      event_reject <= 1'b0;
      event_framing <= 1'b0;
      event_store <= 1'b0;
      event_retire <= 1'b0;
      event_reject_tag <= '0;
      event_framing_tag <= '0;
      event_store_tag <= '0;
      idle_q <= 1'b1;
    end else begin
      event_reject <= ev_reject;
      event_framing <= ev_framing;
      event_store <= ev_store;
      event_retire <= ev_retire;
      event_reject_tag <= ev_reject_tag;
      event_framing_tag <= ev_framing_tag;
      event_store_tag <= ev_store_tag;
      idle_q <= idle;
    end
  end

  // CTRL and ERROR
  logic hold_q;
  logic [2:0] error_q;
  logic [2:0] error_clear;
  logic [2:0] error_set;

  assign error_clear = (access_write & (request_index == REG_ERROR) & request_wstrb[0]) ? request_wdata[2:0] : 3'd0;
  assign error_set = {event_store, event_framing, event_reject};

  always_ff @(posedge core_clk) begin
    if (!reg_rst_n) begin
      hold_q <= 1'b0;
      error_q <= '0;
    end else begin
      if (access_write & (request_index == REG_CTRL) & request_wstrb[0]) begin
        hold_q <= request_wdata[0];
      end
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  assign ctrl_hold = hold_q;

  // BLOCK_COUNT
  logic [31:0] block_count;
  logic count_gclk;

  hcb_clock_gate u_count_gate (
    .clk(core_clk),
    .enable(event_retire),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .gclk(count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!reg_rst_n) begin
      block_count <= '0;
    end else if (event_retire) begin
      block_count <= block_count + 32'd1;
    end
  end

  // ERROR_TAG, the rejection first, then framing, then the store
  logic [TAG_W-1:0] error_tag;
  logic [TAG_W-1:0] error_tag_next;
  logic error_event;
  logic tag_gclk;

  assign error_event = event_reject | event_framing | event_store;

  always_comb begin
    if (event_reject) begin
      error_tag_next = event_reject_tag;
    end else if (event_framing) begin
      error_tag_next = event_framing_tag;
    end else begin
      error_tag_next = event_store_tag;
    end
  end

  hcb_clock_gate u_tag_gate (
    .clk(core_clk),
    .enable(error_event),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .gclk(tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    if (!reg_rst_n) begin
      error_tag <= '0;
    end else if (error_event) begin
      error_tag <= error_tag_next;
    end
  end

  // SCRATCH
  logic [31:0] scratch;
  logic scratch_write;
  logic scratch_gclk;

  assign scratch_write = access_write & (request_index == REG_SCRATCH);

  hcb_clock_gate u_scratch_gate (
    .clk(core_clk),
    .enable(scratch_write),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .gclk(scratch_gclk)
  );

  always_ff @(posedge scratch_gclk) begin
    if (!reg_rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      for (int i = 0; i < 4; i++) begin
        if (request_wstrb[i]) begin
          scratch[8*i +: 8] <= request_wdata[8*i +: 8];
        end
      end
    end
  end

  // Read data, held until the request falls
  logic [31:0] read_value;
  logic access_read;
  logic read_gclk;

  assign access_read = access & ~request_write;

  always_comb begin
    case (request_index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, hold_q};
      REG_STATUS: read_value = {31'd0, idle_q};
      REG_ERROR: read_value = {29'd0, error_q};
      REG_BLOCK_COUNT: read_value = block_count;
      REG_ERROR_TAG: read_value = {16'd0, error_tag};
      REG_SCRATCH: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  hcb_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(access_read),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!reg_rst_n) begin
      acknowledge_rdata <= '0;
    end else if (access_read) begin
      acknowledge_rdata <= read_value;
    end
  end

endmodule
