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

  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);
  localparam int LLRS_W = LANES * LLR_W;

  logic [BANKS-1:0][ROWS-1:0] request;
  logic [BANKS-1:0][ROWS-1:0] grant;
  logic [ROWS-1:0] taken;

  logic [ROWS-1:0][BANKS-1:0] head_target;    // one-hot bank of a valid head
  logic [ROWS-1:0][ADDR_W-1:0] head_addr;
  logic [ROWS-1:0] head_seg;
  logic [ROWS-1:0][LLRS_W-1:0] head_data;
  logic [ROWS-1:0][LANES-1:0] head_mask;

  // A row head targets one bank, so it is granted by at most one arbiter
  always_comb begin
    taken = '0;
    for (int target = 0; target < BANKS; target++) begin
      taken = taken | grant[target];
    end
  end

  // ROW INPUT QUEUES
  // Each row head lands in a queue of two beside the arbiters. The oldest word is always held in the head register,
  // so the arbiters and the request select start from flops and no pointer selects the data. The ready leaves a
  // flop and promises room for one word in the next cycle, which two entries give at full rate.
  for (genvar row = 0; row < ROWS; row++) begin : g_input
    logic head_valid;
    logic second_valid;
    logic [BANKS-1:0] second_target;
    logic [ADDR_W-1:0] second_addr;
    logic second_seg;
    logic [LLRS_W-1:0] second_data;
    logic [LANES-1:0] second_mask;
    logic [BANKS-1:0] incoming_target;
    logic ready;
    logic accept;
    logic advance;
    logic head_load;
    logic second_load;
    logic second_valid_next;
    logic head_clk;
    logic second_clk;

    assign rq_ready[row] = ready;
    assign accept = rq_valid[row] && ready;
    assign incoming_target = BANKS'(1) << rq_bank[row];
    assign head_valid = head_target[row] != '0;

    // The head moves on when it is taken or empty, from the second entry if that is full
    assign advance = taken[row] || !head_valid;
    assign head_load = advance && (second_valid || accept);
    assign second_load = accept && !advance;
    assign second_valid_next = second_valid ? !taken[row] : second_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_target[row] <= '0;
        second_valid <= 1'b0;
        second_target <= '0;
        ready <= 1'b0;
      end
      else begin
        if (advance) begin
          head_target[row] <= second_valid ? second_target : accept ? incoming_target : '0;
        end
        if (second_load) begin
          second_target <= incoming_target;
        end
        second_valid <= second_valid_next;
        ready <= !second_valid_next;
      end
    end

    hcb_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_addr[row] <= second_valid ? second_addr : rq_addr[row];
      head_seg[row] <= second_valid ? second_seg : rq_seg[row];
      head_data[row] <= second_valid ? second_data : rq_data[row];
      head_mask[row] <= second_valid ? second_mask : rq_mask[row];
    end

    hcb_clock_gate u_second_gate (
      .clk(clk),
      .enable(second_load),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_addr <= rq_addr[row];
      second_seg <= rq_seg[row];
      second_data <= rq_data[row];
      second_mask <= rq_mask[row];
    end

    // CHECKS
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
      if (rst_n && checks_on) begin
        a_queue_room: assert (!(accept && second_valid));
      end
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

    logic transport_valid;
    logic [ADDR_W-1:0] transport_addr;
    logic transport_seg;
    logic [LLRS_W-1:0] transport_data;
    logic [LANES-1:0] transport_mask;
    logic transport_clk;

    // ROUND ROBIN
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign request[bank][row] = head_target[row][bank];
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
        selected_addr = selected_addr | ({ADDR_W{pick[row]}} & head_addr[row]);
        selected_seg = selected_seg | (pick[row] & head_seg[row]);
        selected_data = selected_data | ({LLRS_W{pick[row]}} & head_data[row]);
        selected_mask = selected_mask | ({LANES{pick[row]}} & head_mask[row]);
      end
    end

    // TRANSPORT REGISTER
    // The arbiters and the select work on flops beside them, so the grant goes straight into the register that
    // drives the bus to the bank.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        transport_valid <= 1'b0;
      end
      else begin
        transport_valid <= granted;
      end
    end

    hcb_clock_gate u_transport_gate (
      .clk(clk),
      .enable(granted),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_addr <= selected_addr;
      transport_seg <= selected_seg;
      transport_data <= selected_data;
      transport_mask <= selected_mask;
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
