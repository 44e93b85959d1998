// One SRAM bank with its request FIFO, port scheduler and combine pipeline.
module hcb_bank
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // COMBINE REQUESTS
  input  logic cb_valid,
  input  logic [ADDR_W-1:0] cb_addr,
  input  logic cb_seg,
  input  logic [LANES*LLR_W-1:0] cb_data,
  input  logic [LANES-1:0] cb_mask,
  output logic cb_credit,

  // DRAIN READS
  input  logic dr_valid,
  input  logic [ADDR_W-1:0] dr_addr,
  input  logic [$clog2(RETURN_DEPTH)-1:0] dr_slot,
  output logic dr_rvalid,
  output logic [LANES*SOFT_W-1:0] dr_rdata,
  output logic [$clog2(RETURN_DEPTH)-1:0] dr_rslot,

  // FILL WRITES
  input  logic fw_valid,
  input  logic [ADDR_W-1:0] fw_addr,
  input  logic [LANES*SOFT_W-1:0] fw_data,
  output logic fw_credit,

  // FLUSH
  input  logic fl_valid,
  input  logic fl_seg,
  input  logic fl_all,

  // WRITE DONE
  output logic wr_done,
  output logic wr_done_seg
);

  localparam int WORDS = 2 ** ADDR_W;
  localparam int DATA_W = LANES * SOFT_W;
  localparam int LLRS_W = LANES * LLR_W;
  localparam int INDEX_W = $clog2(BANK_CREDITS);
  localparam int SELECT_COPIES = 4;
  localparam int GROUP_LANES = LANES / SELECT_COPIES;
  localparam int COUNT_W = $clog2(BANK_CREDITS + 1);
  localparam int SLOT_W = $clog2(RETURN_DEPTH);

  // Sign-extended LLR added to a soft value, saturating at -128 and 127
  function automatic logic [SOFT_W-1:0] add_llr(input logic [SOFT_W-1:0] value, input logic [LLR_W-1:0] llr);
    logic [SOFT_W:0] sum;
    sum = {value[SOFT_W-1], value} + {{(SOFT_W+1-LLR_W){llr[LLR_W-1]}}, llr};
    if (sum[SOFT_W] != sum[SOFT_W-1]) begin
      return {sum[SOFT_W], {(SOFT_W-1){~sum[SOFT_W]}}};
    end
    return sum[SOFT_W-1:0];
  endfunction

  // ACCESS STAGE
  logic port_enable;
  logic port_write;
  logic [ADDR_W-1:0] port_addr;
  logic access_combine;
  logic access_drain;
  logic access_fill;
  logic access_result;
  logic [1:0] access_buffer;
  logic [INDEX_W-1:0] access_index;
  logic [SELECT_COPIES-1:0][BANK_CREDITS-1:0] access_select;   // one-hot access_index per lane group
  logic [SLOT_W-1:0] access_slot;

  // COMBINE STAGE
  logic combine_valid;
  logic [ADDR_W-1:0] combine_addr;
  logic forward_sram;
  logic forward_result;
  logic [1:0] forward_buffer;
  logic [LLRS_W-1:0] combine_llrs;     // masked lanes already zero
  logic combine_seg;
  logic combine_clk;
  logic [DATA_W-1:0] forward_data;
  logic [DATA_W-1:0] combined;

  // RESULT REGISTER
  logic result_valid;
  logic [ADDR_W-1:0] result_addr;
  logic result_seg;
  logic [DATA_W-1:0] result_data;
  logic result_clk;

  // WRITE BUFFER
  logic [1:0] buffer_valid;
  logic buffer_older;                   // index of the older entry, or of the only one
  logic [1:0][ADDR_W-1:0] buffer_addr;
  logic [1:0] buffer_seg;
  logic [1:0][DATA_W-1:0] buffer_data;
  logic [1:0] buffer_remain;
  logic result_moves;
  logic result_slot;
  logic [1:0] buffer_valid_next;
  logic buffer_older_next;

  // REQUEST FIFO
  logic [BANK_CREDITS-1:0][ADDR_W-1:0] entry_addr;
  logic [BANK_CREDITS-1:0] entry_seg;
  logic [BANK_CREDITS-1:0][LLRS_W-1:0] entry_data;
  logic [BANK_CREDITS-1:0][LANES-1:0] entry_mask;
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic [COUNT_W-1:0] request_count;
  logic request_arrived;
  logic request_available;
  logic [ADDR_W-1:0] request_addr;

  // DRAIN QUEUE
  logic [1:0][ADDR_W-1:0] drain_addr;
  logic [1:0][SLOT_W-1:0] drain_slot;
  logic drain_write_pointer;
  logic drain_read_pointer;
  logic [1:0] drain_count;
  logic drain_arrived;
  logic [1:0] drain_occupied;
  logic drain_available;
  logic [ADDR_W-1:0] drain_head_addr;
  logic [SLOT_W-1:0] drain_head_slot;

  // FILL REGISTER
  logic fill_valid;
  logic [ADDR_W-1:0] fill_addr;
  logic [DATA_W-1:0] fill_data;
  logic fill_available;
  logic fill_valid_next;
  logic fill_clk;

  // SCHEDULER
  logic [2:0] pending_next;
  logic combine_room;
  logic pick_full;
  logic pick_drain;
  logic pick_fill;
  logic pick_combine;
  logic pick_writeback;
  logic writeback_to_buffer;
  logic writeback_index;
  logic [ADDR_W-1:0] writeback_addr;
  logic writeback_seg;
  logic [ADDR_W-1:0] port_addr_next;

  // SRAM AND VALID BITS
  logic [WORDS-1:0] word_valid;
  logic read_valid;
  logic [DATA_W-1:0] sram_rdata;
  logic [DATA_W-1:0] sram_wdata;
  logic flush_valid;
  logic flush_seg;
  logic flush_all;

  // DRAIN RETURN
  logic drain_return;
  logic [SLOT_W-1:0] drain_return_slot;
  logic drain_clk;

  // REQUEST FIFO
  // Requests are written straight from the crossbar bus and become visible a cycle later, so that no logic follows
  // the long wire. An entry keeps its payload until the read stage has copied it. Its credit returns at issue, and
  // the credit loop through the crossbar is longer than that, so the entry cannot be refilled earlier.
  for (genvar entry = 0; entry < BANK_CREDITS; entry++) begin : g_entry
    logic entry_clk;
    logic [ADDR_W-1:0] stored_addr;
    logic stored_seg;
    logic [LLRS_W-1:0] stored_data;
    logic [LANES-1:0] stored_mask;

    hcb_clock_gate u_gate (
      .clk(clk),
      .enable(cb_valid && write_pointer == INDEX_W'(entry)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= cb_addr;
      stored_seg <= cb_seg;
      stored_data <= cb_data;
      stored_mask <= cb_mask;
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_seg[entry] = stored_seg;
    assign entry_data[entry] = stored_data;
    assign entry_mask[entry] = stored_mask;
  end

  // Visible entries are those counted plus the one written in the cycle before
  assign request_available = (request_count != '0) || request_arrived;
  assign request_addr = entry_addr[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      request_count <= '0;
      request_arrived <= 1'b0;
      cb_credit <= 1'b0;
    end
    else begin
      if (cb_valid) begin
        write_pointer <= (write_pointer == INDEX_W'(BANK_CREDITS - 1)) ? '0 : write_pointer + INDEX_W'(1);
      end
      if (pick_combine) begin
        read_pointer <= (read_pointer == INDEX_W'(BANK_CREDITS - 1)) ? '0 : read_pointer + INDEX_W'(1);
      end
      request_arrived <= cb_valid;
      request_count <= request_count + COUNT_W'(request_arrived) - COUNT_W'(pick_combine);
      cb_credit <= pick_combine;
    end
  end

  // DRAIN QUEUE
  // Reads are written straight from the bus into a slot, like the combine requests
  assign drain_occupied = drain_count + 2'(drain_arrived);
  assign drain_available = drain_occupied != 2'd0;
  assign drain_head_addr = drain_addr[drain_read_pointer];
  assign drain_head_slot = drain_slot[drain_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write_pointer <= 1'b0;
      drain_read_pointer <= 1'b0;
      drain_count <= 2'd0;
      drain_arrived <= 1'b0;
    end
    else begin
      if (dr_valid) begin
        drain_write_pointer <= !drain_write_pointer;
      end
      if (pick_drain) begin
        drain_read_pointer <= !drain_read_pointer;
      end
      drain_arrived <= dr_valid;
      drain_count <= drain_occupied - 2'(pick_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid) begin
      drain_addr[drain_write_pointer] <= dr_addr;
      drain_slot[drain_write_pointer] <= dr_slot;
    end
  end

  // FILL REGISTER
  // The fill bus carries a word for this bank only while the segment port holds the bank's credit, so the
  // register is always free when fw_valid arrives. The credit goes back when the word is picked for the SRAM,
  // and its round trip is longer than the one cycle left until the write.
  assign fill_available = fill_valid && !access_fill;
  assign fill_valid_next = fw_valid || fill_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fw_credit <= 1'b0;
    end
    else begin
      fill_valid <= fill_valid_next;
      fw_credit <= pick_fill;
    end
  end

  hcb_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fw_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_addr <= fw_addr;
    fill_data <= fw_data;
  end

  // WRITE BUFFER STATE AT THE NEXT CYCLE
  // The result register empties every cycle. When it is not written to the SRAM it moves into a free buffer entry.
  always_comb begin
    buffer_remain = buffer_valid & ~access_buffer;
    result_moves = result_valid && !access_result;
    result_slot = buffer_remain[0];
    buffer_valid_next = buffer_remain;
    if (result_moves) begin
      buffer_valid_next[result_slot] = 1'b1;
    end
    if (buffer_remain == 2'b11) begin
      buffer_older_next = buffer_older;
    end
    else begin
      buffer_older_next = buffer_remain[1];
    end
  end

  // SCHEDULER
  // The scheduler picks the access of the next cycle, so that the SRAM inputs come from flops. Results not yet
  // written are counted from the read onward, and a combine read is issued only while at most two are pending:
  // its result then always finds a free buffer entry.
  assign pending_next = 3'(buffer_valid_next[0]) + 3'(buffer_valid_next[1]) + 3'(combine_valid) + 3'(access_combine);
  assign combine_room = pending_next < 3'd3;

  assign pick_full = buffer_valid_next == 2'b11;
  assign pick_drain = !pick_full && drain_available;
  assign pick_fill = !pick_full && !drain_available && fill_available;
  assign pick_combine = !pick_full && !drain_available && !fill_available && request_available && combine_room;
  assign pick_writeback = pick_full || (!drain_available && !fill_available && !(request_available && combine_room) && (buffer_valid_next != 2'b00 || combine_valid));

  // Oldest result first, a buffer entry before the result register
  assign writeback_to_buffer = buffer_valid_next != 2'b00;
  assign writeback_index = buffer_older_next;

  always_comb begin
    if (!writeback_to_buffer) begin
      writeback_addr = combine_addr;
      writeback_seg = combine_seg;
    end
    else if (buffer_remain[writeback_index]) begin
      writeback_addr = buffer_addr[writeback_index];
      writeback_seg = buffer_seg[writeback_index];
    end
    else begin
      writeback_addr = result_addr;
      writeback_seg = result_seg;
    end
  end

  always_comb begin
    if (pick_drain) begin
      port_addr_next = drain_head_addr;
    end
    else if (pick_fill) begin
      port_addr_next = fill_addr;
    end
    else if (pick_combine) begin
      port_addr_next = request_addr;
    end
    else begin
      port_addr_next = writeback_addr;
    end
  end

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      access_combine <= 1'b0;
      access_drain <= 1'b0;
      access_fill <= 1'b0;
      access_result <= 1'b0;
      access_buffer <= 2'b00;
      wr_done <= 1'b0;
      wr_done_seg <= 1'b0;
    end
    else begin
      port_enable <= pick_drain || pick_fill || pick_combine || pick_writeback;
      port_write <= pick_fill || pick_writeback;
      access_combine <= pick_combine;
      access_drain <= pick_drain;
      access_fill <= pick_fill;
      access_result <= pick_writeback && !writeback_to_buffer;
      access_buffer[0] <= pick_writeback && writeback_to_buffer && !writeback_index;
      access_buffer[1] <= pick_writeback && writeback_to_buffer && writeback_index;
      wr_done <= pick_writeback;
      wr_done_seg <= writeback_seg;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= port_addr_next;
    access_index <= read_pointer;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      access_select[copy] <= BANK_CREDITS'(1) << read_pointer;
    end
    access_slot <= drain_head_slot;
  end

  // SRAM
  // Write data is an AND-OR of flops with registered selects.
  assign sram_wdata = ({DATA_W{access_fill}} & fill_data)
                    | ({DATA_W{access_result}} & result_data)
                    | ({DATA_W{access_buffer[0]}} & buffer_data[0])
                    | ({DATA_W{access_buffer[1]}} & buffer_data[1]);

  hcb_sram u_sram (
    .clk(clk),
    .ce(port_enable),
    .we(port_write),
    .addr(port_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      flush_seg <= 1'b0;
      flush_all <= 1'b0;
    end
    else begin
      flush_valid <= fl_valid;
      flush_seg <= fl_seg;
      flush_all <= fl_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end
    else begin
      for (int word = 0; word < WORDS; word++) begin
        if (flush_valid && (flush_all || flush_seg == word[ADDR_W-1])) begin
          word_valid[word] <= 1'b0;
        end
        else if (port_write && port_addr == ADDR_W'(word)) begin
          word_valid[word] <= 1'b1;
        end
      end
    end
  end

  // FORWARD SELECT
  // Computed in the read cycle for the combine cycle. The combine stage moves into the result register, the result
  // register into the free buffer entry, and nothing is written back during a read. Newest match wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      forward_sram <= 1'b0;
      forward_result <= 1'b0;
      forward_buffer <= 2'b00;
    end
    else begin
      read_valid <= word_valid[port_addr];
      forward_sram <= 1'b0;
      forward_result <= 1'b0;
      forward_buffer <= 2'b00;
      if (combine_valid && combine_addr == port_addr) begin
        forward_result <= 1'b1;
      end
      else if (result_valid && result_addr == port_addr) begin
        forward_buffer[buffer_valid[0]] <= 1'b1;
      end
      else if (buffer_valid[!buffer_older] && buffer_addr[!buffer_older] == port_addr) begin
        forward_buffer[!buffer_older] <= 1'b1;
      end
      else if (buffer_valid[buffer_older] && buffer_addr[buffer_older] == port_addr) begin
        forward_buffer[buffer_older] <= 1'b1;
      end
      else begin
        forward_sram <= word_valid[port_addr];
      end
    end
  end

  // COMBINE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end
    else begin
      combine_valid <= access_combine;
    end
  end

  always_ff @(posedge clk) begin
    combine_addr <= port_addr;
  end

  // The request is copied out of the FIFO in the read cycle, so that the combine cycle starts from flops
  hcb_clock_gate u_combine_gate (
    .clk(clk),
    .enable(access_combine),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(combine_clk)
  );

  // The FIFO entry is chosen by one-hot flops, one copy per lane group, because a shared binary index reached
  // every lane through a deep buffer tree.
  always_ff @(posedge combine_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LLR_W-1:0] llr;
      llr = '0;
      for (int entry = 0; entry < BANK_CREDITS; entry++) begin
        if (access_select[lane / GROUP_LANES][entry] && entry_mask[entry][lane]) begin
          llr = llr | entry_data[entry][lane*LLR_W +: LLR_W];
        end
      end
      combine_llrs[lane*LLR_W +: LLR_W] <= llr;
    end
    combine_seg <= |(access_select[0] & entry_seg);
  end

  // The SRAM data arrives late in the cycle, so the sum over forwarded flops is formed beside it and chosen last.
  // An invalid word with no forward reads as zero.
  assign forward_data = ({DATA_W{forward_result}} & result_data)
                      | ({DATA_W{forward_buffer[0]}} & buffer_data[0])
                      | ({DATA_W{forward_buffer[1]}} & buffer_data[1]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LLR_W-1:0] llr;
      llr = combine_llrs[lane*LLR_W +: LLR_W];
      combined[lane*SOFT_W +: SOFT_W] = forward_sram ? add_llr(sram_rdata[lane*SOFT_W +: SOFT_W], llr)
                                                     : add_llr(forward_data[lane*SOFT_W +: SOFT_W], llr);
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= combine_valid;
    end
  end

  hcb_clock_gate u_result_gate (
    .clk(clk),
    .enable(combine_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_addr <= combine_addr;
    result_seg <= combine_seg;
    result_data <= combined;
  end

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      buffer_older <= 1'b0;
    end
    else begin
      buffer_valid <= buffer_valid_next;
      buffer_older <= buffer_older_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic buffer_clk;
    logic [ADDR_W-1:0] stored_addr;
    logic stored_seg;
    logic [DATA_W-1:0] stored_data;

    hcb_clock_gate u_gate (
      .clk(clk),
      .enable(result_moves && result_slot == 1'(entry)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored_addr <= result_addr;
      stored_seg <= result_seg;
      stored_data <= result_data;
    end

    assign buffer_addr[entry] = stored_addr;
    assign buffer_seg[entry] = stored_seg;
    assign buffer_data[entry] = stored_data;
  end

  // DRAIN RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_return <= 1'b0;
      dr_rvalid <= 1'b0;
    end
    else begin
      drain_return <= access_drain;
      dr_rvalid <= drain_return;
    end
  end

  always_ff @(posedge clk) begin
    drain_return_slot <= access_slot;
  end

  hcb_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_return),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    dr_rdata <= {DATA_W{read_valid}} & sram_rdata;
    dr_rslot <= drain_return_slot;
  end

  // CHECKS
  logic [5:0] access_kinds;
  logic hit_pending;

  assign access_kinds = {access_combine, access_drain, access_fill, access_result, access_buffer};
  assign hit_pending = (combine_valid && combine_addr == port_addr)
                    || (result_valid && result_addr == port_addr)
                    || (buffer_valid[0] && buffer_addr[0] == port_addr)
                    || (buffer_valid[1] && buffer_addr[1] == port_addr);

  // The checks start once the reset has been seen, because the state before it is arbitrary.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      a_drain_overflow: assert (!(dr_valid && drain_occupied == 2'd2 && !pick_drain));
      a_drain_count: assert (!(drain_count == 2'd2 && drain_arrived));
      a_fifo_overflow: assert (!(cb_valid && request_count + COUNT_W'(request_arrived) == COUNT_W'(BANK_CREDITS)));
      a_fifo_entry_busy: assert (!(cb_valid && access_combine && write_pointer == access_index));
      a_result_place: assert (!(result_moves && buffer_remain == 2'b11));
      a_pending_limit: assert (pending_next <= 3'd3);
      a_one_access: assert ((access_kinds & (access_kinds - 6'd1)) == 6'd0);
      a_drain_no_pending: assert (!(access_drain && hit_pending));
      a_fill_overrun: assert (!(fw_valid && fill_valid));
      a_fill_no_pending: assert (!(access_fill && hit_pending));
      a_flush_no_write: assert (!(flush_valid && port_write && (flush_all || flush_seg == port_addr[ADDR_W-1])));
    end
  end

endmodule
