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
  logic [ROWS-1:0] taken;

  logic [ROWS-1:0] head_valid;
  logic [ROWS-1:0][BANK_W-1:0] head_bank;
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
  // Each row head lands in a queue of two beside the arbiters, so that no logic follows the wire from the row. The
  // ready leaves a flop and promises room for one word in the next cycle, which two entries give at full rate.
  for (genvar row = 0; row < ROWS; row++) begin : g_input
    logic [1:0] count;
    logic write_pointer;
    logic read_pointer;
    logic [1:0][BANK_W-1:0] stored_bank;
    logic [1:0][ADDR_W-1:0] stored_addr;
    logic [1:0] stored_seg;
    logic [1:0][LLRS_W-1:0] stored_data;
    logic [1:0][LANES-1:0] stored_mask;
    logic ready;
    logic accept;
    logic [1:0] count_next;

    assign rq_ready[row] = ready;
    assign accept = rq_valid[row] && ready;
    assign count_next = count + 2'(accept) - 2'(taken[row]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        ready <= 1'b0;
      end
      else begin
        count <= count_next;
        if (accept) begin
          write_pointer <= !write_pointer;
        end
        if (taken[row]) begin
          read_pointer <= !read_pointer;
        end
        ready <= count_next != 2'd2;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      hcb_clock_gate u_gate (
        .clk(clk),
        .enable(accept && write_pointer == 1'(entry)),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_bank[entry] <= rq_bank[row];
        stored_addr[entry] <= rq_addr[row];
        stored_seg[entry] <= rq_seg[row];
        stored_data[entry] <= rq_data[row];
        stored_mask[entry] <= rq_mask[row];
      end
    end

    assign head_valid[row] = count != 2'd0;
    assign head_bank[row] = stored_bank[read_pointer];
    assign head_addr[row] = stored_addr[read_pointer];
    assign head_seg[row] = stored_seg[read_pointer];
    assign head_data[row] = stored_data[read_pointer];
    assign head_mask[row] = stored_mask[read_pointer];

    // CHECKS
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
      if (rst_n && checks_on) begin
        a_queue_room: assert (!(accept && count == 2'd2 && !taken[row]));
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
      assign request[bank][row] = head_valid[row] && head_bank[row] == BANK_W'(bank);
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
