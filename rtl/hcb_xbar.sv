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

  localparam int BANK_W = $clog2(BANKS);
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);
  localparam int LLRS_W = LANES * LLR_W;

  logic [BANKS-1:0][ROWS-1:0] request;
  logic [BANKS-1:0][ROWS-1:0] grant;

  // A row head targets one bank, so it is granted by at most one arbiter
  always_comb begin
    rq_ready = '0;
    for (int target = 0; target < BANKS; target++) begin
      rq_ready = rq_ready | grant[target];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [ROWS-1:0] after_last;      // rows above the last grant
    logic [ROWS-1:0] masked;
    logic [ROWS-1:0] pick;
    logic [CREDIT_W-1:0] credits;
    logic credit_return;
    logic granted;

    logic [ADDR_W-1:0] selected_addr;
    logic selected_seg;
    logic [LLRS_W-1:0] selected_data;
    logic [LANES-1:0] selected_mask;

    logic grant_valid;
    logic [ADDR_W-1:0] grant_addr;
    logic grant_seg;
    logic [LLRS_W-1:0] grant_data;
    logic [LANES-1:0] grant_mask;
    logic grant_clk;

    logic transport_valid;
    logic [ADDR_W-1:0] transport_addr;
    logic transport_seg;
    logic [LLRS_W-1:0] transport_data;
    logic [LANES-1:0] transport_mask;
    logic transport_clk;

    // ROUND ROBIN
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign request[bank][row] = rq_valid[row] && rq_bank[row] == BANK_W'(bank);
    end

    assign masked = request[bank] & after_last;
    assign pick = (masked != '0) ? (masked & (~masked + ROWS'(1))) : (request[bank] & (~request[bank] + ROWS'(1)));
    assign granted = (credits != '0) && (request[bank] != '0);
    assign grant[bank] = granted ? pick : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last <= '0;
      end
      else if (granted) begin
        after_last <= ~(ROWS'(pick << 1) - ROWS'(1));
      end
    end

    // CREDITS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        credits <= CREDIT_W'(BANK_CREDITS);
      end
      else begin
        credit_return <= cb_credit[bank];
        credits <= credits - CREDIT_W'(granted) + CREDIT_W'(credit_return);
      end
    end

    // REQUEST SELECT
    always_comb begin
      selected_addr = '0;
      selected_seg = 1'b0;
      selected_data = '0;
      selected_mask = '0;
      for (int row = 0; row < ROWS; row++) begin
        selected_addr = selected_addr | ({ADDR_W{pick[row]}} & rq_addr[row]);
        selected_seg = selected_seg | (pick[row] & rq_seg[row]);
        selected_data = selected_data | ({LLRS_W{pick[row]}} & rq_data[row]);
        selected_mask = selected_mask | ({LANES{pick[row]}} & rq_mask[row]);
      end
    end

    // GRANT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid <= 1'b0;
      end
      else begin
        grant_valid <= granted;
      end
    end

    hcb_clock_gate u_grant_gate (
      .clk(clk),
      .enable(granted),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      grant_addr <= selected_addr;
      grant_seg <= selected_seg;
      grant_data <= selected_data;
      grant_mask <= selected_mask;
    end

    // TRANSPORT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        transport_valid <= 1'b0;
      end
      else begin
        transport_valid <= grant_valid;
      end
    end

    hcb_clock_gate u_transport_gate (
      .clk(clk),
      .enable(grant_valid),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_addr <= grant_addr;
      transport_seg <= grant_seg;
      transport_data <= grant_data;
      transport_mask <= grant_mask;
    end

    assign cb_valid[bank] = transport_valid;
    assign cb_addr[bank] = transport_addr;
    assign cb_seg[bank] = transport_seg;
    assign cb_data[bank] = transport_data;
    assign cb_mask[bank] = transport_mask;

    // CHECKS
    // The checks start once the reset has been seen, because the state before it is arbitrary.
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
      if (rst_n && checks_on) begin
        a_credit_limit: assert (credits <= CREDIT_W'(BANK_CREDITS));
        a_credit_return: assert (!(credit_return && !granted && credits == CREDIT_W'(BANK_CREDITS)));
      end
    end

  end

endmodule
