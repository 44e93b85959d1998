// Store read requests, fill from the store and drain to the decoder and the store.
module hcb_seg_port
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,   // core reset synchroniser, asynchronous side

  // DRAIN COMMAND
  input  logic drain_start,
  output logic drain_ready,
  input  logic drain_seg,
  input  logic drain_large_ncb,
  input  logic [POS_W-1:0] drain_ncb,
  input  logic [DRAIN_W-1:0] drain_beats,
  input  logic [TAG_W-1:0] drain_tag,
  output logic drain_done,
  input  logic [1:0][BANKS-1:0] bank_clear,

  // READ REQUESTS
  input  logic rdreq_valid,
  output logic rdreq_ready,
  input  logic [TAG_W-1:0] rdreq_tag,
  input  logic [DRAIN_W-1:0] rdreq_beats,

  // FILL COMMAND
  input  logic fill_start,
  output logic fill_ready,
  input  logic fill_seg,
  input  logic fill_large_ncb,
  output logic fill_done,

  // BANKS
  output logic [BANKS-1:0] dr_valid,
  output logic [BANKS-1:0][ADDR_W-1:0] dr_addr,
  output logic [BANKS-1:0][$clog2(RETURN_DEPTH)-1:0] dr_slot,
  input  logic [BANKS-1:0] dr_rvalid,
  input  logic [BANKS-1:0][LANES*SOFT_W-1:0] dr_rdata,
  input  logic [BANKS-1:0][$clog2(RETURN_DEPTH)-1:0] dr_rslot,
  output logic [BANKS-1:0] fw_valid,
  output logic [ADDR_W-1:0] fw_addr,
  output logic [1:0][LANES*SOFT_W-1:0] fw_data,   // even word, odd word
  input  logic [BANKS-1:0] fw_credit,

  // STORE READ PORT
  output logic hs_rd_req_valid,
  input  logic hs_rd_req_ready,
  output logic [TAG_W-1:0] hs_rd_req_tag,
  output logic [DRAIN_W-1:0] hs_rd_req_beats,
  input  logic hs_rd_valid,
  output logic hs_rd_ready,
  input  logic [2*LANES*SOFT_W-1:0] hs_rd_data,
  input  logic [TAG_W-1:0] hs_rd_tag,
  input  logic hs_rd_last,

  // STORE WRITE PORT
  output logic hs_wr_valid,
  input  logic hs_wr_ready,
  output logic [2*LANES*SOFT_W-1:0] hs_wr_data,
  output logic hs_wr_first,
  output logic hs_wr_last,
  output logic [TAG_W-1:0] hs_wr_tag,

  // DECODER PORT
  output logic dec_valid,
  input  logic dec_ready,
  output logic [2*LANES*SOFT_W-1:0] dec_data,
  output logic dec_first,
  output logic dec_last,
  output logic [TAG_W-1:0] dec_tag,

  // STORE ERROR EVENT
  output logic ev_store,
  output logic [TAG_W-1:0] ev_store_tag
);

  localparam int WORD_BITS = LANES * SOFT_W;
  localparam int BEAT_BITS = 2 * WORD_BITS;
  localparam int SLOT_W = $clog2(RETURN_DEPTH);
  localparam int PAIRS = BANKS / 2;
  localparam int READS = 2;   // outstanding store read requests
  localparam logic [$clog2(RETURN_DEPTH):0] BUFFER_FULL = ($clog2(RETURN_DEPTH)+1)'(RETURN_DEPTH);
  localparam logic [$clog2(READS):0] READS_FULL = ($clog2(READS)+1)'(READS);

  // Bank address of beat j: words 2j and 2j+1 share the row j div 4 of their pair
  function automatic logic [ADDR_W-1:0] beat_address(input logic [DRAIN_W-1:0] beat, input logic seg, input logic large_block);
    if (large_block) begin
      return beat[DRAIN_W-1:2];
    end
    return {seg, beat[ADDR_W:2]};
  endfunction

  // ===========================================================================
  // DRAIN
  // ===========================================================================

  logic drain_active;
  logic drain_accept;
  logic drain_begin;   // command registered on arrival
  logic drain_take;
  logic active_seg;
  logic active_large;
  logic [DRAIN_W-1:0] active_beats;
  logic [TAG_W-1:0] active_tag;
  logic [31:0] last_keep;        // bytes of the last beat below Ncb
  logic [DRAIN_W-1:0] issued;
  logic issue;
  logic issue_first;
  logic [DRAIN_W-1:0] issue_beat;
  logic drain_end;

  // Return buffer bookkeeping, which both port readies reach
  typedef struct packed {
    logic signed [5:0] pointer_gap;         // beats loaded on the decoder port minus those on the store port
    logic [$clog2(RETURN_DEPTH):0] used;    // slots issued and not yet released
    logic [RETURN_DEPTH-1:0] low_valid;
    logic [RETURN_DEPTH-1:0] high_valid;
    logic [RETURN_DEPTH-1:0] taken_dec;
    logic [RETURN_DEPTH-1:0] taken_store;
  } buffer_t;

  buffer_t buffer;

  // The command lands in flops before any decode, because it comes from the segment manager
  // about 200 um away. The drain begins in the cycle after the handshake.
  assign drain_ready = ~drain_active & ~drain_begin;
  assign drain_accept = drain_start & drain_ready;
  assign drain_take = drain_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_begin <= 1'b0;
    end else begin
      drain_begin <= drain_accept;
    end
  end

  // Command registers
  logic command_gclk;

  hcb_clock_gate u_command_gate (
    .clk(clk),
    .enable(drain_accept),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    if (!rst_n) begin
      active_seg <= 1'b0;
      active_large <= 1'b0;
      active_beats <= '0;
      active_tag <= '0;
      last_keep <= '1;
    end else if (drain_accept) begin
      active_seg <= drain_seg;
      active_large <= drain_large_ncb;
      active_beats <= drain_beats;
      active_tag <= drain_tag;
      for (int i = 0; i < 32; i++) begin
        last_keep[i] <= (drain_ncb[4:0] == 5'd0) | (5'(i) < drain_ncb[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
    end else if (drain_take) begin
      drain_active <= 1'b1;
    end else if (drain_end) begin
      drain_active <= 1'b0;
    end
  end

  // Read issue, one beat a cycle in pair order, so each bank gets at most one read in four
  // cycles. A beat waits until both banks of its pair have written every combine result of
  // the block. Beat 0 can be issued as the drain begins, since the return buffer is always
  // empty between drains.
  logic [BANKS-1:0] clear;
  logic [BANKS-1:0] seen_clear;
  logic [PAIRS-1:0] pair_clear;

  assign clear = active_large ? bank_clear[0] & bank_clear[1] : bank_clear[active_seg];

  // A bank once clear stays open for the rest of the drain. A keep block two blocks on can
  // combine into the same segment while the drain still runs, and its counts would otherwise
  // hold the drain back, although it only writes words that the drain has already read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_clear <= '0;
    end else if (drain_accept) begin
      seen_clear <= '0;
    end else if (drain_take | drain_active) begin
      seen_clear <= seen_clear | clear;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_clear
    assign pair_clear[p] = (clear[2*p] | seen_clear[2*p]) & (clear[2*p+1] | seen_clear[2*p+1]);
  end

  assign issue_first = drain_take & pair_clear[0];
  assign issue = issue_first
                 | (drain_active & (issued != active_beats) & (buffer.used != BUFFER_FULL) & pair_clear[issued[1:0]]);
  assign issue_beat = issue_first ? '0 : issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (drain_take) begin
      issued <= DRAIN_W'(issue_first);
    end else if (issue) begin
      issued <= issued + 1'b1;
    end
  end

  logic [BANKS-1:0] read_valid;
  logic [ADDR_W-1:0] read_addr;
  logic [SLOT_W-1:0] read_slot;
  logic issue_seg;
  logic issue_large;

  assign issue_seg = active_seg;
  assign issue_large = active_large;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_addr <= '0;
      read_slot <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        read_valid[2*p] <= issue & (issue_beat[1:0] == 2'(p));
        read_valid[2*p+1] <= issue & (issue_beat[1:0] == 2'(p));
      end
      if (issue) begin
        read_addr <= beat_address(issue_beat, issue_seg, issue_large);
        read_slot <= issue_beat[SLOT_W-1:0];
      end
    end
  end

  assign dr_valid = read_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_bus
    assign dr_addr[b] = read_addr;
    assign dr_slot[b] = read_slot;
  end

  // Bank returns land in flops before any decode, because banks 6 and 7 lie about 400 um away
  logic [BANKS-1:0] return_valid;
  logic [BANKS-1:0][SLOT_W-1:0] return_slot;
  logic [BANKS-1:0][WORD_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_slot <= '0;
    end else begin
      return_valid <= dr_rvalid;
      return_slot <= dr_rslot;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_return_in
    logic data_gclk;

    hcb_clock_gate u_data_gate (
      .clk(clk),
      .enable(dr_rvalid[b]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      return_data[b] <= dr_rdata[b];
    end
  end

  // Return buffer. Slot s always comes back from pair s mod 4, its low word from the even bank.
  logic [RETURN_DEPTH-1:0] low_write;
  logic [RETURN_DEPTH-1:0] high_write;
  logic [RETURN_DEPTH-1:0][WORD_BITS-1:0] low_data;
  logic [RETURN_DEPTH-1:0][WORD_BITS-1:0] high_data;

  for (genvar s = 0; s < RETURN_DEPTH; s++) begin : g_return
    localparam int EVEN = 2 * (s % PAIRS);
    localparam int ODD = EVEN + 1;
    logic low_gclk;
    logic high_gclk;
    logic [WORD_BITS-1:0] low_word;
    logic [WORD_BITS-1:0] high_word;

    assign low_write[s] = return_valid[EVEN] & (return_slot[EVEN] == SLOT_W'(s));
    assign high_write[s] = return_valid[ODD] & (return_slot[ODD] == SLOT_W'(s));

    hcb_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_write[s]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(low_gclk)
    );

    hcb_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_write[s]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(high_gclk)
    );

    // The gates alone select the slot, so the decode drives two gates and no data enables
    always_ff @(posedge low_gclk) begin
      low_word <= return_data[EVEN];
    end

    always_ff @(posedge high_gclk) begin
      high_word <= return_data[ODD];
    end

    assign low_data[s] = low_word;
    assign high_data[s] = high_word;
  end

  // Output registers, one per port, with their own read pointers into the buffer
  typedef struct packed {
    logic valid;                        // output register full
    logic first;
    logic last;
    logic done;                         // last beat taken
    logic [DRAIN_W-1:0] next;           // beat to load next
    logic [RETURN_DEPTH-1:0] select;    // its slot, one-hot
    logic is_last;                      // it is the block's last beat
    logic more;                         // it exists
  } port_t;

  localparam port_t PORT_RESET = '{select: RETURN_DEPTH'(1), default: '0};

  port_t dec_port;
  port_t store_port;
  logic [BEAT_BITS-1:0] dec_beat;
  logic [BEAT_BITS-1:0] store_beat;

  // A port takes the beat at its read pointer from the buffer, or straight from the banks in the
  // cycle it arrives. The bypass saves the buffer cycle of the drain latency budget.
  logic [RETURN_DEPTH-1:0] low_here;
  logic [RETURN_DEPTH-1:0] high_here;

  assign low_here = buffer.low_valid | low_write;
  assign high_here = buffer.high_valid | high_write;

  function automatic logic [BEAT_BITS-1:0] port_beat(
    input logic [RETURN_DEPTH-1:0][WORD_BITS-1:0] low,
    input logic [RETURN_DEPTH-1:0][WORD_BITS-1:0] high,
    input logic [RETURN_DEPTH-1:0] low_stored,
    input logic [RETURN_DEPTH-1:0] high_stored,
    input logic [BANKS-1:0][WORD_BITS-1:0] returned,
    input logic [RETURN_DEPTH-1:0] select,
    input logic last_beat,
    input logic [31:0] keep
  );
    logic [BEAT_BITS-1:0] beat;
    beat = '0;
    for (int s = 0; s < RETURN_DEPTH; s++) begin
      if (select[s]) begin
        beat[WORD_BITS-1:0] |= low_stored[s] ? low[s] : returned[2*(s%PAIRS)];
        beat[BEAT_BITS-1:WORD_BITS] |= high_stored[s] ? high[s] : returned[2*(s%PAIRS)+1];
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (last_beat & ~keep[i]) begin
        beat[8*i +: 8] = 8'd0;
      end
    end
    return beat;
  endfunction

  // Port state after the edge. Each port keeps its slot as a one-hot register and its end tests
  // as flags computed a beat ahead, because the binary pointer decode and compares were too slow
  // for the load enables.
  function automatic port_t port_after(
    input port_t port,
    input logic reset,
    input logic start,
    input logic stop,
    input logic load,
    input logic take,                   // the beat in the output register is taken
    input logic [DRAIN_W-1:0] beats
  );
    port_t after;
    after = port;
    if (reset) begin
      return PORT_RESET;
    end
    if (start) begin
      after.next = '0;
      after.select = RETURN_DEPTH'(1);
      after.is_last = beats == DRAIN_W'(1);
      after.more = beats != '0;
    end else if (load) begin
      after.valid = 1'b1;
      after.first = port.next == '0;
      after.last = port.is_last;
      after.next = port.next + 1'b1;
      after.select = {port.select[RETURN_DEPTH-2:0], port.select[RETURN_DEPTH-1]};
      after.is_last = port.next + DRAIN_W'(2) == beats;
      after.more = ~port.is_last;
    end else if (take) begin
      after.valid = 1'b0;
    end
    after.done = ~stop & (port.done | (take & port.last));
    return after;
  endfunction

  // Neither port may run more than eight beats ahead of the beats taken on the other. A
  // released slot alone would allow nine, with the ninth in the output register.
  logic signed [5:0] dec_lead;
  logic signed [5:0] store_lead;
  logic dec_lead_ok;
  logic store_lead_ok;

  assign dec_lead = buffer.pointer_gap + 6'(store_port.valid);
  assign store_lead = 6'(dec_port.valid) - buffer.pointer_gap;
  assign dec_lead_ok = dec_lead < 6'sd8;
  assign store_lead_ok = store_lead < 6'sd8;

  // LATE READIES
  // dec_ready and hs_wr_ready arrive late in the cycle. Every register they reach is computed
  // from registered state for each value of the readies, index 0 with a ready low and 1 with it
  // high, and the readies select last. The synchronous reset is part of each candidate, so that
  // nothing follows the select.
  logic dec_can_load;
  logic store_can_load;
  logic [1:0] dec_load;
  logic [1:0] store_load;

  assign dec_can_load = drain_active & ~dec_port.done & dec_port.more & dec_lead_ok
                        & |(dec_port.select & low_here & high_here & ~buffer.taken_dec);
  assign store_can_load = drain_active & ~store_port.done & store_port.more & store_lead_ok
                          & |(store_port.select & low_here & high_here & ~buffer.taken_store);

  assign dec_load[0] = dec_can_load & ~dec_port.valid;
  assign dec_load[1] = dec_can_load & (~dec_port.valid | port_open);
  assign store_load[0] = store_can_load & ~store_port.valid;
  assign store_load[1] = store_can_load & (~store_port.valid | port_open);

  // Port registers
  port_t [1:0] dec_after;
  port_t [1:0] store_after;
  port_t dec_port_next;
  port_t store_port_next;

  assign dec_after[0] = port_after(dec_port, ~rst_n, drain_take, drain_end, dec_load[0], 1'b0, active_beats);
  assign dec_after[1] = port_after(dec_port, ~rst_n, drain_take, drain_end, dec_load[1], dec_valid, active_beats);
  assign store_after[0] = port_after(store_port, ~rst_n, drain_take, drain_end, store_load[0], 1'b0, active_beats);
  assign store_after[1] = port_after(store_port, ~rst_n, drain_take, drain_end, store_load[1], hs_wr_valid, active_beats);

  hcb_late_select #(.WIDTH($bits(port_t))) u_dec_port_select (
    .select(dec_ready),
    .high(dec_after[1]),
    .low(dec_after[0]),
    .out(dec_port_next)
  );

  hcb_late_select #(.WIDTH($bits(port_t))) u_store_port_select (
    .select(hs_wr_ready),
    .high(store_after[1]),
    .low(store_after[0]),
    .out(store_port_next)
  );

  always_ff @(posedge clk) begin
    dec_port <= dec_port_next;
    store_port <= store_port_next;
  end

  // Buffer bookkeeping, by {hs_wr_ready, dec_ready}. A slot is released once both ports have
  // taken it, and both ports take beats in order, so at most one slot is released in a cycle.
  buffer_t [3:0] buffer_after;
  buffer_t buffer_store_held;
  buffer_t buffer_store_taken;
  buffer_t buffer_next;

  for (genvar o = 0; o < 4; o++) begin : g_buffer_after
    logic [RETURN_DEPTH-1:0] dec_has;
    logic [RETURN_DEPTH-1:0] store_has;
    logic [RETURN_DEPTH-1:0] released;

    assign dec_has = buffer.taken_dec | ({RETURN_DEPTH{dec_load[o % 2]}} & dec_port.select);
    assign store_has = buffer.taken_store | ({RETURN_DEPTH{store_load[o / 2]}} & store_port.select);
    assign released = dec_has & store_has;

    always_comb begin
      if (!rst_n) begin
        buffer_after[o] = '0;
      end else begin
        buffer_after[o].pointer_gap = drain_take ? '0 : buffer.pointer_gap + 6'(dec_load[o % 2]) - 6'(store_load[o / 2]);
        buffer_after[o].used = buffer.used + issue - |released;
        buffer_after[o].low_valid = low_here & ~released;
        buffer_after[o].high_valid = high_here & ~released;
        buffer_after[o].taken_dec = dec_has & ~released;
        buffer_after[o].taken_store = store_has & ~released;
      end
    end
  end

  // hs_wr_ready is the later of the two and selects last
  hcb_late_select #(.WIDTH($bits(buffer_t))) u_buffer_held_select (
    .select(dec_ready),
    .high(buffer_after[1]),
    .low(buffer_after[0]),
    .out(buffer_store_held)
  );

  hcb_late_select #(.WIDTH($bits(buffer_t))) u_buffer_taken_select (
    .select(dec_ready),
    .high(buffer_after[3]),
    .low(buffer_after[2]),
    .out(buffer_store_taken)
  );

  hcb_late_select #(.WIDTH($bits(buffer_t))) u_buffer_select (
    .select(hs_wr_ready),
    .high(buffer_store_taken),
    .low(buffer_store_held),
    .out(buffer_next)
  );

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  assign dec_valid = dec_port.valid & port_open;
  assign dec_first = dec_port.first;
  assign dec_last = dec_port.last;
  assign hs_wr_valid = store_port.valid & port_open;
  assign hs_wr_first = store_port.first;
  assign hs_wr_last = store_port.last;

  // Output data
  // The data registers load through gates of 64 flops each. A gate opens whenever its register is
  // empty or can be emptied in the cycle, so that no ready reaches a gate enable, and the ready
  // then chooses between the next beat and the held one.
  localparam int DATA_GROUPS = BEAT_BITS / 64;

  logic dec_take_beat;
  logic store_take_beat;
  logic [BEAT_BITS-1:0] dec_data_next;
  logic [BEAT_BITS-1:0] store_data_next;

  assign dec_beat = port_beat(low_data, high_data, buffer.low_valid, buffer.high_valid, return_data, dec_port.select,
                              dec_port.is_last, last_keep);
  assign store_beat = port_beat(low_data, high_data, buffer.low_valid, buffer.high_valid, return_data, store_port.select,
                                store_port.is_last, last_keep);
  assign dec_take_beat = dec_ready | ~dec_port.valid;
  assign store_take_beat = hs_wr_ready | ~store_port.valid;

  hcb_late_select #(.WIDTH(BEAT_BITS)) u_dec_data_select (
    .select(dec_take_beat),
    .high(dec_beat),
    .low(dec_data),
    .out(dec_data_next)
  );

  hcb_late_select #(.WIDTH(BEAT_BITS)) u_store_data_select (
    .select(store_take_beat),
    .high(store_beat),
    .low(hs_wr_data),
    .out(store_data_next)
  );

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_out_data
    logic dec_gclk;
    logic store_gclk;

    hcb_clock_gate u_dec_gate (
      .clk(clk),
      .enable(dec_load[1]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(dec_gclk)
    );

    hcb_clock_gate u_store_gate (
      .clk(clk),
      .enable(store_load[1]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(store_gclk)
    );

    always_ff @(posedge dec_gclk) begin
      dec_data[64*g +: 64] <= dec_data_next[64*g +: 64];
    end

    always_ff @(posedge store_gclk) begin
      hs_wr_data[64*g +: 64] <= store_data_next[64*g +: 64];
    end
  end

  // The tag is held for the whole drain, so both ports show it from the command register
  assign dec_tag = active_tag;
  assign hs_wr_tag = active_tag;

  // Drain end once the last beat has been taken on both ports
  assign drain_end = drain_active & dec_port.done & store_port.done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_end;
    end
  end
  // ===========================================================================
  // STORE READ REQUESTS
  // ===========================================================================

  logic [TAG_W-1:0] request_tag;
  logic [DRAIN_W-1:0] request_beats;
  logic pending_pop;

  // Request register and the requests the store has taken and not yet answered in full, oldest
  // in entry 0
  typedef struct packed {
    logic valid;                                // request register full
    logic [$clog2(READS):0] pending;
    logic [READS-1:0][TAG_W-1:0] tag;
    logic [READS-1:0][DRAIN_W-1:0] beats;
  } requests_t;

  requests_t requests;

  assign rdreq_ready = ~requests.valid & (requests.pending != READS_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_tag <= '0;
      request_beats <= '0;
    end else if (rdreq_valid & rdreq_ready) begin
      request_tag <= rdreq_tag;
      request_beats <= rdreq_beats;
    end
  end

  assign hs_rd_req_valid = requests.valid & port_open;
  assign hs_rd_req_tag = request_tag;
  assign hs_rd_req_beats = request_beats;

  // hs_rd_req_ready arrives late, so the requests are computed for both of its values, index 0
  // with it low and 1 with it high, each with the reset inside, and it selects last
  logic [1:0] request_fire;
  requests_t [1:0] requests_after;
  requests_t requests_next;

  assign request_fire[0] = 1'b0;
  assign request_fire[1] = hs_rd_req_valid;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      requests_after[r] = requests;
      if (!rst_n) begin
        requests_after[r] = '0;
      end else begin
        if (rdreq_valid & rdreq_ready) begin
          requests_after[r].valid = 1'b1;
        end else if (request_fire[r]) begin
          requests_after[r].valid = 1'b0;
        end
        if (pending_pop) begin
          requests_after[r].tag[0] = requests.tag[1];
          requests_after[r].beats[0] = requests.beats[1];
        end
        if (request_fire[r]) begin
          if (requests.pending == ($clog2(READS)+1)'(pending_pop ? 1 : 0)) begin
            requests_after[r].tag[0] = request_tag;
            requests_after[r].beats[0] = request_beats;
          end else begin
            requests_after[r].tag[1] = request_tag;
            requests_after[r].beats[1] = request_beats;
          end
        end
        requests_after[r].pending = requests.pending + request_fire[r] - pending_pop;
      end
    end
  end

  hcb_late_select #(.WIDTH($bits(requests_t))) u_requests_select (
    .select(hs_rd_req_ready),
    .high(requests_after[1]),
    .low(requests_after[0]),
    .out(requests_next)
  );

  always_ff @(posedge clk) begin
    requests <= requests_next;
  end
  // ===========================================================================
  // FILL
  // ===========================================================================

  // Read data skid of two beats, so that hs_rd_ready comes from a flop
  logic [1:0] skid_valid;
  logic [1:0][BEAT_BITS-1:0] skid_data;
  logic [1:0][TAG_W-1:0] skid_tag;
  logic [1:0] skid_last;
  logic skid_write;
  logic skid_read;
  logic skid_ready_q;
  logic skid_push;
  logic skid_pop;

  logic [1:0] skid_count_next;

  assign hs_rd_ready = skid_ready_q & port_open;
  assign skid_push = hs_rd_valid & hs_rd_ready;
  assign skid_count_next = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_ready_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (skid_push & (skid_write == 1'(i))) begin
          skid_valid[i] <= 1'b1;
        end else if (skid_pop & (skid_read == 1'(i))) begin
          skid_valid[i] <= 1'b0;
        end
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      skid_ready_q <= skid_count_next < 2'd2;
    end
  end

  // The entries load through their gates alone. The free entry at skid_write loads the port in
  // every cycle with hs_rd_ready high, so that the late hs_rd_valid reaches no gate enable, and
  // it counts only once a push has moved skid_write past it.
  for (genvar i = 0; i < 2; i++) begin : g_skid_entry
    logic entry_gclk;

    hcb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(hs_rd_ready & (skid_write == 1'(i))),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      skid_data[i] <= hs_rd_data;
      skid_tag[i] <= hs_rd_tag;
      skid_last[i] <= hs_rd_last;
    end
  end

  // Head beat: dropped when no request is outstanding or its tag is not the oldest request's,
  // otherwise written by the running fill
  logic head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [TAG_W-1:0] head_tag;
  logic head_last;
  logic head_match;
  logic head_drop;
  logic head_use;

  assign head_valid = skid_valid[skid_read];
  assign head_data = skid_data[skid_read];
  assign head_tag = skid_tag[skid_read];
  assign head_last = skid_last[skid_read];
  assign head_match = (requests.pending != '0) & (head_tag == requests.tag[0]);
  assign head_drop = head_valid & ~head_match;

  logic fill_active;
  logic fill_take;
  logic fill_loaded;   // every beat of the fill has been passed to the banks
  logic active_fill_seg;
  logic active_fill_large_ncb;
  logic [DRAIN_W-1:0] fill_beat;
  logic [BANKS-1:0] send;
  logic [BANKS-1:0] credit_return;   // fw_credit landed
  logic [BANKS-1:0] bank_free;       // the bank's fill register will be empty when a word reaches it
  logic [BANKS-1:0] bank_open;
  logic [PAIRS-1:0] pair_open;
  logic drain_clear;
  logic beat_final;

  assign fill_ready = ~fill_active;
  assign fill_take = fill_start & fill_ready;

  // BANK CREDITS
  // One credit per bank stands for its fill register. A beat goes out only when both banks of its pair hold
  // their credit, so that the bus never waits and each bank takes its word without a ready.
  assign bank_open = bank_free | credit_return;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_open
    assign pair_open[p] = bank_open[2*p] & bank_open[2*p+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      bank_free <= '1;
    end else begin
      credit_return <= fw_credit;
      bank_free <= bank_open & ~send;
    end
  end

  // Fill beat j waits for the drain of its segment to issue the read of beat j
  assign drain_clear = ~drain_active
                       | ~(active_large | active_fill_large_ncb | (active_seg == active_fill_seg))
                       | (issued > fill_beat)
                       | (issued == active_beats);

  assign head_use = head_valid & head_match & fill_active & ~fill_loaded & pair_open[fill_beat[1:0]] & drain_clear;
  assign skid_pop = head_drop | head_use;
  assign beat_final = fill_beat == requests.beats[0] - 1'b1;
  assign pending_pop = head_use & beat_final;

  for (genvar b = 0; b < BANKS; b++) begin : g_send
    assign send[b] = head_use & (fill_beat[1:0] == 2'(b / 2));
  end

  // The fill is done once its last beat has left the bus, since a bank always takes its word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_loaded <= 1'b0;
      active_fill_seg <= 1'b0;
      active_fill_large_ncb <= 1'b0;
      fill_beat <= '0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      if (fill_take) begin
        fill_active <= 1'b1;
        fill_loaded <= 1'b0;
        active_fill_seg <= fill_seg;
        active_fill_large_ncb <= fill_large_ncb;
        fill_beat <= '0;
      end else if (head_use) begin
        fill_beat <= fill_beat + 1'b1;
        fill_loaded <= beat_final;
      end else if (fill_active & fill_loaded & ~|fw_valid) begin
        fill_active <= 1'b0;
        fill_done <= 1'b1;
      end
    end
  end

  // FILL BUS
  // One registered beat to every bank. The even word goes to the even bank of the pair and the odd word to the
  // odd bank, both at the same address, and the valid of each bank is held for one cycle.
  logic bus_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= '0;
    end else begin
      fw_valid <= send;
    end
  end

  hcb_clock_gate u_bus_gate (
    .clk(clk),
    .enable(head_use),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    if (!rst_n) begin
      fw_addr <= '0;
    end else begin
      fw_addr <= beat_address(fill_beat, active_fill_seg, active_fill_large_ncb);
    end
    fw_data <= head_data;
  end

  // Store errors: a dropped beat, or a last flag that disagrees with the beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_store <= 1'b0;
      ev_store_tag <= '0;
    end else begin
      ev_store <= head_drop | (head_use & (head_last != beat_final));
      ev_store_tag <= head_tag;
    end
  end

endmodule
