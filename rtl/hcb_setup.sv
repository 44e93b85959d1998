// Descriptor check and block record arithmetic on one shared divider.
module hcb_setup
  import hcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // descriptors from the port FIFO
  input  logic                 setup_valid,
  output logic                 setup_ready,
  input  logic [D_TAG+TAG_W-1:0] setup_desc,

  // block records to the segment manager
  output logic                 blk_valid,
  input  logic                 blk_ready,
  output block_t               blk,

  output logic                 busy           // a descriptor or a record is held
);

  localparam int DESC_W = D_TAG + TAG_W;
  localparam int DIV_W = 26;      // 3 TBS_LBRM is the widest dividend
  localparam int REM_W = POS_W;

  typedef enum logic [4:0] {
    IDLE,
    CHECK,       // field checks into flags
    SIZES,
    TRIPLE,      // 3 TBS_LBRM, upper half
    NREF,        // Nref = floor(3 TBS_LBRM / 2C)
    LIMIT,
    BOUND,
    SCALE,       // a Ncb
    K0_DIV,      // floor(a Ncb / N)
    K0_MUL,      // times Zc
    LENGTH,
    E_DIV,       // E / 6
    MOD_START,
    MOD,         // L mod (Ncb - F)
    FIRST,
    WRAP,
    ROWS_STEP,
    DONE
  } state_t;

  state_t state;
  logic record_write;
  logic [DESC_W-1:0] desc;

  // The descriptor stays at the head of the port FIFO while it is worked on, and leaves with its record. A copy
  // is taken as the work starts, so that the checks begin at a register of this unit. A descriptor without beats
  // leaves the FIFO as it is copied and goes down the short lane below instead.
  logic desc_clk;
  logic head_beatless;            // skip set or E zero
  logic lane_copy;                // desc holds a descriptor of the short lane
  logic lane_move;                // it moves on to the lane's check stage
  logic desc_free;
  logic lane_pop;

  assign head_beatless = setup_desc[D_SKIP] || setup_desc[D_E +: 20] == '0;
  assign desc_free = !lane_copy || lane_move;
  assign lane_pop = state == IDLE && setup_valid && head_beatless && desc_free;

  hcb_clock_gate u_desc_gate (
    .clk(clk),
    .enable(state == IDLE && setup_valid && desc_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      desc <= '0;
    end else begin
      desc <= setup_desc;
    end
  end

  assign setup_ready = record_write || lane_pop;

  logic bg;
  logic [8:0] zc;
  logic [19:0] e;
  logic [3:0] qm;
  logic [1:0] rv;
  logic [23:0] tbs;
  logic [7:0] c;
  logic [13:0] f;
  logic flush;
  logic keep;
  logic skip;
  logic [TAG_W-1:0] tag;

  assign bg = desc[D_BG];
  assign zc = desc[D_ZC +: 9];
  assign e = desc[D_E +: 20];
  assign qm = desc[D_QM +: 4];
  assign rv = desc[D_RV +: 2];
  assign tbs = desc[D_TBS +: 24];
  assign c = desc[D_C +: 8];
  assign f = desc[D_F +: 14];
  assign flush = desc[D_FLUSH];
  assign keep = desc[D_KEEP];
  assign skip = desc[D_SKIP];
  assign tag = desc[D_TAG +: TAG_W];

  // DESCRIPTOR CHECKS

  logic [5:0] scale;              // k0 numerator of the RV table
  logic zc_ok;
  logic qm_ok;
  logic e_aligned;
  logic field_reject;

  always_comb begin
    case ({bg, rv})
      3'b001: scale = 6'd17;
      3'b010: scale = 6'd33;
      3'b011: scale = 6'd56;
      3'b101: scale = 6'd13;
      3'b110: scale = 6'd25;
      3'b111: scale = 6'd43;
      default: scale = 6'd0;
    endcase
  end

  // A lifting size is 2 to 384 with an odd part of at most 15
  always_comb begin
    logic found;
    found = 1'b0;
    zc_ok = 1'b0;
    for (int i = 0; i < 9; i++) begin
      if (!found && zc[i]) begin
        found = 1'b1;
        zc_ok = (zc >> i) < 9'd16;
      end
    end
    if (zc < 9'd2 || zc > 9'd384) begin
      zc_ok = 1'b0;
    end
  end

  assign e_aligned = (qm == 4'd2) ? e[0] == 1'b0
                   : (qm == 4'd4) ? e[1:0] == 2'd0
                   : (qm == 4'd8) ? e[2:0] == 3'd0
                   : 1'b1;

  assign qm_ok = qm == 4'd1 || qm == 4'd2 || qm == 4'd4 || qm == 4'd6 || qm == 4'd8;

  logic action_ok;
  logic [4:0] checks;             // registered in CHECK, all set for a good descriptor

  assign action_ok = {flush, keep, skip} == 3'b100 || {flush, keep, skip} == 3'b010 || {flush, keep, skip} == 3'b001;
  assign field_reject = checks != '1;

  // WORKING REGISTERS

  logic reject;
  logic [POS_W-1:0] filler;       // F
  logic [POS_W-1:0] n_full;       // N, 66 Zc or 50 Zc
  logic [POS_W-1:0] filler_end;   // K - 2Zc, 20 Zc or 8 Zc
  logic [POS_W-1:0] filler_start; // K' - 2Zc
  logic [POS_W-1:0] ncb;
  logic [POS_W-1:0] usable;       // M = Ncb - F
  logic [20:0] product;           // a Ncb, then k0
  logic [POS_W-1:0] point;        // c(i), non-filler positions before the row start
  logic [POS_W:0] step_wrap;      // L mod M, minus M
  logic [2:0] row;
  logic [ROWS-1:0][POS_W-1:0] row_start;

  // Row start write, one cycle behind its point
  logic start_write;
  logic [2:0] start_row;
  logic start_low;
  logic [POS_W-1:0] start_point;
  logic [POS_W-1:0] start_shifted;

  // SHARED DIVIDER

  // Restoring division, one quotient bit per cycle. The dividend is loaded left-aligned in quotient, which shifts
  // the quotient bits in from the bottom.
  logic [DIV_W-1:0] quotient;
  logic [REM_W-1:0] remainder;
  logic [REM_W-1:0] divisor;
  logic [4:0] steps;
  logic triple_carry;
  logic [REM_W:0] partial;
  logic [REM_W+1:0] difference;
  logic quotient_bit;
  logic dividing;                 // state is NREF, K0_DIV, E_DIV or MOD
  logic [20:0] multiplicand;      // Ncb in SCALE, Zc in K0_MUL

  assign partial = {remainder, quotient[DIV_W-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign quotient_bit = !difference[REM_W+1];

  // ROW STARTS

  logic [POS_W-1:0] k0;
  logic [POS_W-1:0] step;         // L mod M, the remainder left by the last division
  logic [19:0] length;            // L = E / Qm
  logic [POS_W-1:0] below_k0;     // c0
  logic [POS_W-1:0] point_sum;
  logic [POS_W:0] point_wrap;

  assign k0 = product[POS_W-1:0];

  // Shift-and-add step of a Ncb and of the k0 product, multiplier bits from the top of quotient[5:0]
  logic [20:0] product_next;

  assign product_next = (product << 1) + (quotient[5] ? multiplicand : 21'd0);
  assign step = remainder;

  assign length = (qm == 4'd2) ? e >> 1
                : (qm == 4'd4) ? e >> 2
                : (qm == 4'd6) ? quotient[19:0]
                : (qm == 4'd8) ? e >> 3
                : e;

  always_comb begin
    if (filler == '0 || k0 < filler_start) begin
      below_k0 = k0;
    end else if (k0 >= filler_end) begin
      below_k0 = k0 - filler;
    end else begin
      below_k0 = filler_start;
    end
  end

  // Both sums are formed at once and the sign of the wrapped one picks, to keep one adder per cycle
  assign point_sum = point + step;
  assign point_wrap = {1'b0, point} + step_wrap;

  // SEQUENCE

  logic [1:0] record_count;
  logic lane_check;               // the lane's check stage holds a descriptor
  logic lane_write;

  // The lane takes descriptors only while the sequence is idle, so its records are older than the sequence's and go
  // first
  assign lane_write = lane_check && record_count != 2'd2;
  assign record_write = state == DONE && record_count != 2'd2 && !lane_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reject <= 1'b0;
      filler <= '0;
      n_full <= '0;
      filler_end <= '0;
      filler_start <= '0;
      ncb <= '0;
      usable <= '0;
      product <= '0;
      point <= '0;
      step_wrap <= '0;
      row <= '0;
      row_start <= '0;
      checks <= '0;
      start_write <= 1'b0;
      start_row <= '0;
      start_low <= 1'b0;
      start_point <= '0;
      start_shifted <= '0;
      quotient <= '0;
      remainder <= '0;
      divisor <= '0;
      steps <= '0;
      triple_carry <= 1'b0;
      dividing <= 1'b0;
      multiplicand <= '0;
    end else begin
      if (dividing) begin
        quotient <= {quotient[DIV_W-2:0], quotient_bit};
        remainder <= quotient_bit ? difference[REM_W-1:0] : partial[REM_W-1:0];
        steps <= steps - 1'b1;
      end

      case (state)
        IDLE: begin
          if (setup_valid && !head_beatless && desc_free) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          reject <= 1'b0;
          checks <= {action_ok, qm_ok, e_aligned, e != '0 && c != '0, zc_ok};
          filler <= POS_W'(f);
          n_full <= bg ? (POS_W'(zc) << 5) + (POS_W'(zc) << 4) + (POS_W'(zc) << 1)
                       : (POS_W'(zc) << 6) + (POS_W'(zc) << 1);
          filler_end <= bg ? POS_W'(zc) << 3 : (POS_W'(zc) << 4) + (POS_W'(zc) << 2);
          remainder <= '0;
          divisor <= {6'd0, c, 1'b0};
          steps <= 5'(DIV_W);
          state <= SIZES;
        end

        // 3 TBS_LBRM is added in two halves over two cycles
        SIZES: begin
          {triple_carry, quotient[12:0]} <= 14'(tbs[12:0]) + {tbs[11:0], 1'b0};
          filler_start <= filler_end - filler;
          if (field_reject || filler > filler_end) begin
            reject <= 1'b1;
            state <= DONE;
          end else begin
            state <= TRIPLE;
          end
        end

        TRIPLE: begin
          quotient[DIV_W-1:13] <= 13'(tbs[23:13]) + 13'(tbs[23:12]) + 13'(triple_carry);
          dividing <= 1'b1;
          state <= NREF;
        end

        NREF: begin
          if (steps == 5'd1) begin
            dividing <= 1'b0;
            state <= LIMIT;
          end
        end

        LIMIT: begin
          ncb <= (quotient >= DIV_W'(n_full)) ? n_full : quotient[POS_W-1:0];
          state <= BOUND;
        end

        BOUND: begin
          usable <= ncb - filler;
          multiplicand <= 21'(ncb);
          product <= '0;
          quotient[5:0] <= scale;
          steps <= 5'd6;
          state <= SCALE;
        end

        SCALE: begin
          // Ncb below K - 2Zc or leaving fewer than 32 positions
          if (steps == 5'd6 && (ncb < filler_end || usable < POS_W'(32))) begin
            reject <= 1'b1;
            state <= DONE;
          end else begin
            product <= product_next;
            quotient[5:0] <= quotient[5:0] << 1;
            steps <= steps - 1'b1;
            if (steps == 5'd1) begin
              quotient <= {product_next, 5'd0};
              remainder <= '0;
              divisor <= n_full;
              steps <= 5'd21;
              dividing <= 1'b1;
              state <= K0_DIV;
            end
          end
        end

        K0_DIV: begin
          if (steps == 5'd1) begin
            product <= '0;
            multiplicand <= 21'(zc);
            steps <= 5'd6;
            dividing <= 1'b0;
            state <= K0_MUL;
          end
        end

        K0_MUL: begin
          // quotient holds floor(a Ncb / N), below 64
          product <= product_next;
          quotient[5:0] <= quotient[5:0] << 1;
          steps <= steps - 1'b1;
          if (steps == 5'd1) begin
            state <= LENGTH;
          end
        end

        LENGTH: begin
          quotient <= {e, 6'd0};
          remainder <= '0;
          divisor <= POS_W'(6);
          steps <= 5'd20;
          if (qm == 4'd6) begin
            dividing <= 1'b1;
            state <= E_DIV;
          end else begin
            state <= MOD_START;
          end
        end

        E_DIV: begin
          if (steps == 5'd1) begin
            dividing <= 1'b0;
            state <= MOD_START;
          end
        end

        MOD_START: begin
          // E mod 6 is left in the remainder
          quotient <= {length, 6'd0};
          remainder <= '0;
          divisor <= usable;
          steps <= 5'd20;
          if (qm == 4'd6 && remainder != '0) begin
            reject <= 1'b1;
            state <= DONE;
          end else begin
            dividing <= 1'b1;
            state <= MOD;
          end
        end

        MOD: begin
          if (steps == 5'd1) begin
            dividing <= 1'b0;
            state <= FIRST;
          end
        end

        FIRST: begin
          point <= below_k0;
          step_wrap <= {1'b0, step} - {1'b0, usable};
          state <= WRAP;
        end

        WRAP: begin
          if (point >= usable) begin
            point <= point - usable;
          end
          row <= '0;
          state <= ROWS_STEP;
        end

        ROWS_STEP: begin
          point <= point_wrap[POS_W] ? point_sum : point_wrap[POS_W-1:0];
          row <= row + 1'b1;
          if (row == 3'(ROWS - 1)) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (record_write) begin
            state <= IDLE;
          end
        end

        default: begin
          dividing <= 1'b0;
          state <= IDLE;
        end
      endcase

      start_write <= state == ROWS_STEP;
      start_row <= row;
      start_low <= point < filler_start;
      start_point <= point;
      start_shifted <= point + filler;
      if (start_write) begin
        row_start[start_row] <= start_low ? start_point : start_shifted;
      end
    end
  end

  // SHORT LANE
  // A descriptor without beats needs only its checks, and takes one cycle a descriptor, so that runs of skips
  // between two code blocks do not hold up the next block's setup. N exceeds both Ncb bounds, so Ncb = min(N, Nref)
  // falls short of a bound exactly when floor(3 TBS_LBRM / 2C) does, that is when 3 TBS_LBRM < 2C times the bound,
  // and no division is needed.
  logic [TAG_W-1:0] lane_tag;
  logic [2:0] lane_action;        // flush, keep, skip
  logic [3:0] lane_qm;
  logic lane_fields_ok;
  logic [DIV_W-1:0] lane_triple;  // 3 TBS_LBRM
  logic [22:0] lane_filler_bound; // C (K - 2Zc)
  logic [22:0] lane_usable_bound; // C (F + 32)
  logic lane_reject;

  logic [POS_W-1:0] desc_filler_end;
  logic [5:0] digit_sum;
  logic e_six;                    // E is a multiple of 6

  assign desc_filler_end = bg ? POS_W'(zc) << 3 : (POS_W'(zc) << 4) + (POS_W'(zc) << 2);

  // E mod 3 from the base-4 digits, since 4 mod 3 is 1
  always_comb begin
    digit_sum = '0;
    for (int i = 0; i < 10; i++) begin
      digit_sum = digit_sum + 6'(e[2*i +: 2]);
    end
  end

  assign e_six = !e[0] && (digit_sum % 6'd3) == 6'd0;
  assign lane_move = lane_copy && (!lane_check || lane_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_copy <= 1'b0;
      lane_check <= 1'b0;
    end else begin
      lane_copy <= lane_pop || (lane_copy && !lane_move);
      lane_check <= lane_move || (lane_check && !lane_write);
    end
  end

  logic lane_clk;

  hcb_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_move),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_tag <= '0;
      lane_action <= '0;
      lane_qm <= '0;
      lane_fields_ok <= 1'b0;
      lane_triple <= '0;
      lane_filler_bound <= '0;
      lane_usable_bound <= '0;
    end else begin
      lane_tag <= tag;
      lane_action <= {flush, keep, skip};
      lane_qm <= qm;
      lane_fields_ok <= action_ok && qm_ok && e_aligned && e != '0 && c != '0 && zc_ok
                        && POS_W'(f) <= desc_filler_end && (qm != 4'd6 || e_six);
      lane_triple <= DIV_W'(tbs) + (DIV_W'(tbs) << 1);
      lane_filler_bound <= 23'(c) * 23'(desc_filler_end);
      lane_usable_bound <= 23'(c) * (23'(f) + 23'd32);
    end
  end

  assign lane_reject = !lane_fields_ok || lane_triple < DIV_W'({lane_filler_bound, 1'b0})
                       || lane_triple < DIV_W'({lane_usable_bound, 1'b0});

  // RECORD QUEUE

  block_t record;
  logic [3:0] last_lanes;

  assign last_lanes = e[3:0];

  block_t full_record;
  block_t lane_record;

  always_comb begin
    lane_record = '0;
    lane_record.tag = lane_tag;
    lane_record.flush = lane_action[2];
    lane_record.keep = lane_action[1];
    lane_record.skip = lane_action[0];
    lane_record.reject = lane_reject;
    lane_record.qm = lane_qm;
  end

  assign record = lane_check ? lane_record : full_record;

  always_comb begin
    full_record = '0;
    full_record.tag = tag;
    full_record.flush = flush;
    full_record.keep = keep;
    full_record.skip = skip;
    full_record.reject = reject;
    full_record.has_beats = !skip && e != '0;
    full_record.large_ncb = ncb > POS_W'(SEG_VALUES);
    full_record.qm = qm;
    full_record.beats = BEAT_W'((21'(e) + 21'd15) >> 4);
    full_record.last_lanes = last_lanes;
    full_record.ncb = ncb;
    full_record.fstart = filler_start;
    full_record.fend = filler_end;
    full_record.row_start = row_start;
    if (start_write) begin
      full_record.row_start[start_row] = start_low ? start_point : start_shifted;
    end
    full_record.drain_beats = DRAIN_W'((16'(ncb) + 16'd31) >> 5);
  end

  logic write_ptr;
  logic read_ptr;
  block_t records [2];

  for (genvar i = 0; i < 2; i++) begin : g_record
    logic record_clk;
    block_t stored;

    hcb_clock_gate u_record_gate (
      .clk(clk),
      .enable((record_write || lane_write) && write_ptr == 1'(i)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= record;
      end
    end

    assign records[i] = stored;
  end

  logic pop;

  assign pop = blk_valid && blk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      record_count <= '0;
    end else begin
      write_ptr <= write_ptr ^ (record_write || lane_write);
      read_ptr <= read_ptr ^ pop;
      record_count <= record_count + 2'(record_write || lane_write) - 2'(pop);
    end
  end

  assign blk_valid = record_count != 2'd0;
  assign blk = records[read_ptr];
  assign busy = state != IDLE || lane_copy || lane_check || record_count != 2'd0;

endmodule
