// Position generator, word assembly and staging queue of one row stream.
module hcb_row
  import hcb_pkg::*;
#(
  parameter int ROW = 0,
  parameter int STAGE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // block parameters
  input  logic                   row_load,
  input  logic [POS_W-1:0]       row_start,
  input  logic [POS_W-1:0]       row_ncb,
  input  logic [POS_W-1:0]       row_fstart,
  input  logic [POS_W-1:0]       row_fend,
  input  logic                   row_seg,
  input  logic                   row_large,

  // chunk from the de-interleaver
  input  logic                   ch_valid,
  output logic                   ch_ready,
  input  logic [4:0]             ch_count,
  input  logic [LANES*LLR_W-1:0] ch_llr,    // lanes at and above ROW_LANES(ROW) unused
  input  logic                   ch_end,
  output logic                   row_idle,
  output logic                   row_parked,  // a closed word waits for its push

  // staging queue head to the crossbar
  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [2:0]             rq_bank,
  output logic [ADDR_W-1:0]      rq_addr,
  output logic                   rq_seg,
  output logic [LANES*LLR_W-1:0] rq_data,
  output logic [LANES-1:0]       rq_mask,

  // word pushed into the staging queue, for the combine counts
  output logic                   push,
  output logic                   push_seg,
  output logic [2:0]             push_bank
);

  localparam int WIDTH = row_lanes(ROW);
  localparam int PTR_W = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;
  localparam int COUNT_W = $clog2(STAGE_DEPTH + 1);

  typedef struct packed {
    logic [2:0] bank;
    logic [ADDR_W-1:0] addr;
    logic seg;
    logic [LANES-1:0][LLR_W-1:0] data;
    logic [LANES-1:0] mask;
  } entry_t;

  // BLOCK PARAMETERS
  // The row_ inputs come from registers of the de-interleaver that hold still for the whole block. They are
  // copied here in the first settle cycle, so that no placement path starts in another unit.

  logic split;                    // the block has fillers
  logic low_empty;                // no position below the fillers
  logic high_empty;               // no position between the fillers and Ncb
  logic fill_in_word;             // the fillers start and end inside one word
  logic [POS_W-1:0] block_ncb;
  logic [POS_W-1:0] block_fstart;
  logic [POS_W-1:0] block_fend;
  logic [POS_W-1:0] low_length;   // positions below the fillers, Ncb without fillers
  logic [POS_W-1:0] high_length;
  logic seg;

  logic [1:0] settle;             // cycles left until to_jump is valid after a load

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split <= 1'b0;
      low_empty <= 1'b0;
      high_empty <= 1'b0;
      fill_in_word <= 1'b0;
      block_ncb <= '0;
      block_fstart <= '0;
      block_fend <= '0;
      low_length <= '0;
      high_length <= '0;
    end else if (settle == 2'd2) begin
      split <= row_fstart != row_fend;
      low_empty <= row_fstart != row_fend && row_fstart == '0;
      high_empty <= row_fstart != row_fend && row_fend == row_ncb;
      fill_in_word <= row_fstart != row_fend && row_fend != row_ncb
                      && row_fstart[POS_W-1:4] == row_fend[POS_W-1:4];
      block_ncb <= row_ncb;
      block_fstart <= row_fstart;
      block_fend <= row_fend;
    end else if (settle == 2'd1) begin
      low_length <= split ? block_fstart : block_ncb;
      high_length <= block_ncb - block_fend;
    end
  end

  assign seg = row_seg & ~row_large;

  // STATE

  logic [POS_W-1:0] position;     // position of the next LLR
  logic [POS_W-1:0] to_jump;      // positions left before the next jump, at least 1
  logic near;                     // to_jump is below 32
  logic in_high;                  // position lies above the fillers

  logic hold_valid;
  logic skid_valid;
  logic skid_end;
  logic [4:0] skid_count;
  logic [WIDTH-1:0][LLR_W-1:0] skid_llr;
  logic hold_end;
  logic [4:0] hold_left;
  logic [3:0] hold_offset;
  logic [WIDTH-1:0][LLR_W-1:0] hold_llr;

  logic [LANES-1:0][LLR_W-1:0] open_data;
  logic [LANES-1:0] open_mask;
  logic open_empty;               // open_mask is zero, kept as a flop for row_idle
  logic [WORD_W-1:0] open_word;
  logic pending;                  // a closed word waits for its push
  logic [LANES-1:0][LLR_W-1:0] pending_data;
  logic [LANES-1:0] pending_mask;
  logic [WORD_W-1:0] pending_word;

  logic [COUNT_W-1:0] count;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  entry_t stage [STAGE_DEPTH];
  entry_t head;

  // PLACEMENT

  logic [3:0] lane;
  logic jump_hit;
  logic jump_in_word;
  logic finish;
  logic [4:0] take;
  logic [4:0] reach;
  logic spill;
  logic ending;
  logic close_word;
  logic close_two;
  logic lower_first;
  logic take_open;
  logic full;
  logic stall;
  logic ready_to_place;
  logic act;
  logic push_now;
  logic [3:0] shift;
  logic [LANES-1:0][LLR_W-1:0] rotated;
  logic [LANES-1:0] current_mask;
  logic [LANES-1:0] next_mask;
  logic [LANES-1:0][LLR_W-1:0] word_data;
  logic [LANES-1:0] word_mask;
  logic go_high;
  logic accept;
  logic hold_free;
  logic hold_from_chunk;
  logic hold_from_skid;
  logic skid_load;

  assign lane = position[3:0];
  assign jump_hit = hold_valid && near && (to_jump[4:0] <= hold_left);
  assign finish = hold_valid && (!near || hold_left <= to_jump[4:0]);
  assign take = jump_hit ? to_jump[4:0] : hold_left;
  assign reach = {1'b0, lane} + take;
  assign spill = reach[4] && (reach[3:0] != 4'd0);
  assign ending = hold_end && finish;
  assign full = count == COUNT_W'(STAGE_DEPTH);

  // Lane 15 is reached when take >= 16 - lane. Compared without the adder, since this feeds ch_ready.
  // A filler jump that lands in the word where the placement ends leaves that word open, so that it is written
  // once.
  assign jump_in_word = fill_in_word && !in_high;
  assign close_word = (jump_hit && !jump_in_word) || (take > {1'b0, ~lane})
                      || (ending && (open_mask != '0 || hold_left != '0));
  assign close_two = spill && ((jump_hit && !jump_in_word) || ending);

  // PARKED WORD
  // A placement that closes two words pushes the first and parks the second in a register of its own, so the row
  // goes on placing while the parked word waits for the staging queue. When a placement closes a word while one
  // is parked, the lower word is pushed and the other parked, because the drain reads the words in order and the
  // last beats of a block that wraps close its lowest words last. Two words of one row never meet in the slot,
  // since a word comes back only after Ncb - F positions. A placement that closes two words while one is parked
  // waits a cycle.
  assign ready_to_place = hold_valid && settle == 2'd0;
  assign stall = !ready_to_place || (close_word && full) || (pending && close_two);
  assign act = !stall;
  assign push_now = !full && (pending || (act && close_word));
  assign lower_first = open_word < pending_word;

  // The open word is selected without act, which stays off the wide data paths. Whenever it differs from act,
  // the staging queue is full and nothing is pushed.
  assign take_open = ready_to_place && close_word && (pending ? lower_first && !close_two : 1'b1);

  // LANE CONTROLS
  // Lane j takes hold entry (j - shift) mod 16, so one rotation serves the open word and the next. The shift
  // and the lane are kept as registered copies, one per group of four lanes, so that position and hold_offset
  // drive neither the rotation nor the lane window. Copies carry keep to survive register merging.

  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;

  (* keep *) logic [GROUPS-1:0][LANES-1:0] shift_hot;
  (* keep *) logic [GROUPS-1:0][3:0] lane_copy;

  logic hold_load;
  logic [3:0] lane_next;
  logic [3:0] offset_next;
  logic [3:0] jump_lane;
  logic [3:0] shift_next;

  assign hold_load = hold_from_chunk || hold_from_skid;
  assign jump_lane = go_high ? block_fend[3:0] : 4'd0;
  assign offset_next = hold_load ? 4'd0 : act ? hold_offset + take[3:0] : hold_offset;
  assign lane_next = row_load ? row_start[3:0] : !act ? lane : jump_hit ? jump_lane : reach[3:0];

  // A placement without a jump moves the lane and the hold offset alike and leaves the shift
  always_comb begin
    if (row_load) begin
      shift_next = row_start[3:0] - offset_next;
    end else if (hold_load) begin
      shift_next = lane_next;
    end else if (act && jump_hit) begin
      shift_next = jump_lane - hold_offset - take[3:0];
    end else begin
      shift_next = shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
      shift_hot <= {GROUPS{LANES'(1)}};
      lane_copy <= '0;
    end else begin
      shift <= shift_next;
      for (int g = 0; g < GROUPS; g++) begin
        shift_hot[g] <= LANES'(1) << shift_next;
        lane_copy[g] <= lane_next;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rotated[j] = '0;
      for (int s = 0; s < LANES; s++) begin
        if (((j - s) & 15) < WIDTH && shift_hot[j / GROUP_LANES][s]) begin
          rotated[j] = rotated[j] | hold_llr[(j - s) & 15];
        end
      end
    end
  end

  assign word_mask = open_mask | current_mask;


  // The data lanes are selected as if the row placed in this cycle, which keeps act off the wide data paths.
  // Lanes of the open word that this selects while the row stalls are not in open_mask and are written again.
  logic [LANES-1:0] current_lanes;
  logic [LANES-1:0] next_lanes;
  logic [GROUPS-1:0][4:0] group_reach;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_reach[g] = {1'b0, lane_copy[g]} + take;
    end
    for (int j = 0; j < LANES; j++) begin
      current_lanes[j] = ready_to_place && (4'(j) >= lane_copy[j / GROUP_LANES])
                         && (5'(j) < group_reach[j / GROUP_LANES]);
      next_lanes[j] = 5'(j + 16) < group_reach[j / GROUP_LANES];
      current_mask[j] = act && current_lanes[j];
      next_mask[j] = act && next_lanes[j];
      word_data[j] = current_lanes[j] ? rotated[j] : open_data[j];
    end
  end
  assign row_idle = !hold_valid && !skid_valid && !pending && open_empty;
  assign row_parked = pending;

  // POSITION

  logic [5:0] jump_low;           // low bits of to_jump - take, with the borrow
  logic [WORD_W-1:0] word_up;
  logic [POS_W-6:0] jump_high_down;

  logic [POS_W-1:0] length_next;

  assign go_high = in_high ? low_empty : (split && !high_empty);
  assign length_next = go_high ? high_length : low_length;

  // Carry select: the upper bits step by one at most, so both choices are formed from the registers
  assign jump_low = {1'b0, to_jump[4:0]} - {1'b0, take};
  assign jump_high_down = to_jump[POS_W-1:5] - 1'b1;
  assign word_up = position[POS_W-1:4] + 1'b1;

  logic [POS_W-1:0] jump_first;

  assign jump_first = (split && !in_high) ? block_fstart - position : block_ncb - position;

  // A load gives two settle cycles: the block flags and in_high first, then to_jump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      to_jump <= POS_W'(1);
      near <= 1'b1;
      in_high <= 1'b0;
      settle <= '0;
    end else if (row_load) begin
      position <= row_start;
      settle <= 2'd2;
    end else if (settle == 2'd2) begin
      in_high <= row_fstart != row_fend && position >= row_fend;
      settle <= 2'd1;
    end else if (settle == 2'd1) begin
      to_jump <= jump_first;
      near <= jump_first[POS_W-1:5] == '0;
      settle <= 2'd0;
    end else if (act && jump_hit) begin
      position <= go_high ? block_fend : '0;
      to_jump <= length_next;
      near <= length_next[POS_W-1:5] == '0;
      in_high <= go_high;
    end else if (act) begin
      position <= {reach[4] ? word_up : position[POS_W-1:4], reach[3:0]};
      to_jump <= {jump_low[5] ? jump_high_down : to_jump[POS_W-1:5], jump_low[4:0]};
      if (jump_low[5]) begin
        near <= to_jump[POS_W-1:5] == (POS_W-5)'(1);
      end
    end
  end

  // CHUNK HOLD
  // ch_ready is a register, so a chunk that arrives while the hold is busy waits in the skid entry. ch_ready
  // is raised again as the skid entry empties, so one chunk per cycle still passes.

  logic hold_clk;
  logic skid_clk;

  assign accept = ch_valid && ch_ready;
  assign hold_free = !hold_valid || (act && finish);
  assign hold_from_chunk = accept && hold_free;
  assign hold_from_skid = skid_valid && hold_free;
  assign skid_load = accept && !hold_free;

  hcb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_llr <= '0;
    end else begin
      skid_llr <= ch_llr[WIDTH*LLR_W-1:0];
    end
  end

  hcb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_from_chunk || hold_from_skid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_llr <= '0;
    end else begin
      hold_llr <= skid_valid ? skid_llr : ch_llr[WIDTH*LLR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_end <= 1'b0;
      skid_count <= '0;
      ch_ready <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_valid && !hold_free);
      ch_ready <= !(skid_load || (skid_valid && !hold_free));
      if (skid_load) begin
        skid_end <= ch_end;
        skid_count <= ch_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_end <= 1'b0;
      hold_left <= '0;
      hold_offset <= '0;
    end else if (hold_from_skid) begin
      hold_valid <= 1'b1;
      hold_end <= skid_end;
      hold_left <= skid_count;
      hold_offset <= '0;
    end else if (hold_from_chunk) begin
      hold_valid <= 1'b1;
      hold_end <= ch_end;
      hold_left <= ch_count;
      hold_offset <= '0;
    end else if (act) begin
      hold_valid <= !finish;
      hold_left <= hold_left - take;
      hold_offset <= hold_offset + take[3:0];
    end
  end

  // WORD ASSEMBLY

  logic [WORD_W-1:0] word_next;    // word of the next position once this placement is done

  assign word_next = !jump_hit ? (reach[4] ? word_up : position[POS_W-1:4])
                   : go_high ? block_fend[POS_W-1:4] : '0;

  // Every lane that takes an LLR is written, whichever word it belongs to. Lanes of a word that closes in this
  // cycle leave with the push and are masked off in the open word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_data <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (current_lanes[j] || next_mask[j]) begin
          open_data[j] <= rotated[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_mask <= '0;
      open_empty <= 1'b1;
      open_word <= '0;
    end else if (row_load) begin
      open_mask <= '0;
      open_empty <= 1'b1;
      open_word <= row_start[POS_W-1:4];
    end else if (act && close_word) begin
      open_mask <= close_two ? '0 : next_mask;
      open_empty <= close_two || next_mask == '0;
      open_word <= word_next;
    end else if (act) begin
      open_mask <= word_mask;
      open_empty <= word_mask == '0;
    end
  end

  // Parked: the second word of a two-word close, or the higher of the parked and the closing word
  logic park_second;
  logic park_open;

  assign park_second = act && close_two;
  assign park_open = act && close_word && pending && !lower_first;

  // The data register loads behind a clock gate, and its lanes are selected without act, which keeps act off
  // the rotation's path. Every lane of a second word comes from the rotation.
  logic pending_clk;

  hcb_clock_gate u_pending_gate (
    .clk(clk),
    .enable(park_second || park_open),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_data <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        pending_data[j] <= (close_two || current_lanes[j]) ? rotated[j] : open_data[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_mask <= '0;
      pending_word <= '0;
    end else if (row_load) begin
      pending <= 1'b0;
    end else if (park_second) begin
      pending <= 1'b1;
      pending_mask <= next_mask;
      pending_word <= open_word + 1'b1;
    end else if (park_open) begin
      pending_mask <= word_mask;
      pending_word <= open_word;
    end else if (push_now && !(act && close_word)) begin
      pending <= 1'b0;
    end
  end

  // STAGING QUEUE

  entry_t incoming;

  logic [WORD_W-1:0] push_word;

  assign push_word = take_open ? open_word : pending_word;
  assign incoming.bank = push_word[2:0];
  assign incoming.addr = row_large ? push_word[WORD_W-1:3] : {seg, push_word[WORD_W-2:3]};
  assign incoming.seg = seg;
  assign incoming.data = take_open ? word_data : pending_data;
  assign incoming.mask = take_open ? word_mask : pending_mask;

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_stage
    logic entry_clk;

    hcb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push_now && write_ptr == PTR_W'(e)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    entry_t entry;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= incoming;
      end
    end

    assign stage[e] = entry;
  end

  logic pop;

  assign pop = rq_valid && rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      push <= 1'b0;
      push_seg <= 1'b0;
      push_bank <= '0;
    end else begin
      count <= count + COUNT_W'(push_now) - COUNT_W'(pop);
      if (push_now) begin
        write_ptr <= (write_ptr == PTR_W'(STAGE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(STAGE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      push <= push_now;
      push_seg <= seg;
      push_bank <= incoming.bank;
    end
  end

  assign head = stage[read_ptr];
  assign rq_valid = count != '0;
  assign rq_bank = head.bank;
  assign rq_addr = head.addr;
  assign rq_seg = head.seg;
  assign rq_data = head.data;
  assign rq_mask = head.mask;

endmodule
