// Code-block helpers and the runs of the HCB testbench.
package hcb_tb_runs_pkg;
  import hcb_model::*;
  import hcb_tb_pkg::*;

  class hcb_tb_runs;

    // AXI ACCESSES
    static task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                                      input int aw_delay = 0, input int w_delay = 0);
      while (wr_busy)
        @(cfg_edge);
      wr_addr = addr;
      wr_data = data;
      wr_strb = strb;
      aw_wait = aw_delay;
      w_wait = w_delay;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      wr_busy = 1;
    endtask

    static task automatic start_read(input logic [11:0] addr, input int ar_delay = 0);
      while (rd_busy)
        @(cfg_edge);
      rd_addr = addr;
      ar_wait = ar_delay;
      ar_done = 0;
      r_done = 0;
      rd_busy = 1;
    endtask

    static task automatic wait_write(output logic [1:0] resp);
      int waited;
      waited = 0;
      while (wr_busy && !b_done && waited < 2000) begin
        @(cfg_edge);
        waited++;
      end
      if (!b_done) begin
        fail($sformatf("no write response for 0x%03x", wr_addr));
        resp = 2'bxx;
      end else begin
        resp = b_resp;
      end
      wr_busy = 0;
    endtask

    static task automatic wait_read(output logic [31:0] data, output logic [1:0] resp);
      int waited;
      waited = 0;
      while (rd_busy && !r_done && waited < 2000) begin
        @(cfg_edge);
        waited++;
      end
      if (!r_done) begin
        fail($sformatf("no read response for 0x%03x", rd_addr));
        resp = 2'bxx;
        data = '0;
      end else begin
        resp = r_resp;
        data = r_data;
      end
      rd_busy = 0;
    endtask

    static task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                                input logic [1:0] want = OKAY);
      logic [1:0] resp;
      start_write(addr, data, strb);
      wait_write(resp);
      if (resp !== want)
        fail($sformatf("write 0x%03x: response %0d, expected %0d", addr, resp, want));
    endtask

    static task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
      logic [1:0] resp;
      start_read(addr);
      wait_read(data, resp);
      if (resp !== want)
        fail($sformatf("read 0x%03x: response %0d, expected %0d", addr, resp, want));
    endtask

    static task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = '1);
      logic [31:0] data;
      read(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("read 0x%03x: 0x%08x, expected 0x%08x under mask 0x%08x", addr, data, want, mask));
    endtask

    // The master is reset with the slave and drops its access
    static task automatic abort();
      wr_busy = 0;
      rd_busy = 0;
    endtask

    // RESETS
    // Between edges, 0.3 of a period after a core_clk edge, which may be made a cfg_clk edge as well
    static task automatic to_reset_point(bit cfg_aligned);
      if (cfg_aligned)
        @(cfg_edge);
      else
        @(core_edge);
      #(period_ns * 0.3);
    endtask

    static task automatic resets(bit core, bit cfg);
      to_reset_point(1);
      assert_resets(core, cfg);
      release_resets();
    endtask

    // CODE BLOCKS
    static function automatic string action_name(desc_t d);
      if (d.keep)
        return "keep";
      return "flush";
    endfunction

    static function automatic desc_t make_desc(int bg, int zc, int e, int qm, int rv, int tbs_lbrm, int c, int f,
                                               int action, int tag);
      desc_t d;
      d.bg = bg;
      d.zc = zc;
      d.e = e;
      d.qm = qm;
      d.rv = rv;
      d.tbs_lbrm = tbs_lbrm;
      d.c = c;
      d.f = f;
      d.flush = action == FLUSH;
      d.keep = action == KEEP;
      d.skip = action == SKIP;
      d.tag = tag;
      return d;
    endfunction

    // BG1, Zc 384, C 3 and TBS_LBRM 32,768 give Nref = Ncb = 16,384
    static function automatic desc_t bg1_desc(int e, int qm, int rv, int action, int tag, int f = 0);
      return make_desc(0, 384, e, qm, rv, 32768, 3, f, action, tag);
    endfunction

    // One code block of an 8,000-bit transport block: Ncb = N = 25,344
    static function automatic desc_t full_desc(int e, int qm, int rv, int action, int tag, int f = 0);
      return make_desc(0, 384, e, qm, rv, 1277992, 1, f, action, tag);
    endfunction

    static function automatic int add_block(desc_t d, int llr_mode = LLR_FULL, int framing = FRAME_OK,
                                            int cut_beat = 0, int extra_beats = 0);
      tb_block b;
      b = new(blocks.size(), d);
      if (b.cb.has_beats)
        b.fill_llr(llr_mode);
      b.framing = framing;
      b.cut_beat = cut_beat;
      b.extra_beats = extra_beats;
      blocks.push_back(b);
      queue_block(b);
      return b.id;
    endfunction

    static function automatic void queue_block(tb_block b);
      int sent;
      desc_queue.push_back(b.id);
      if (b.cb.has_beats) begin
        case (b.framing)
          FRAME_EARLY_LAST: begin
            sent = b.cut_beat + 1;
            b.delivered = (16 * sent < b.cb.d.e) ? 16 * sent : b.cb.d.e;
          end
          FRAME_NO_LAST, FRAME_NO_END: sent = b.cb.beats + b.extra_beats;
          FRAME_CUT: begin
            sent = b.cut_beat;
            b.delivered = 16 * sent;
          end
          default: sent = b.cb.beats;
        endcase
        if (b.cb.reject != 0)
          b.delivered = 0;
        for (int k = 0; k < sent; k++) begin
          beat_t beat;
          for (int i = 0; i < 16; i++) begin
            int n;
            n = 16 * k + i;
            beat.data[6*i +: 6] = (n < b.cb.d.e && k < b.cb.beats) ? 6'(b.llr[n]) : 6'($urandom);
          end
          beat.first = (k == 0) && b.framing != FRAME_NO_FIRST;
          beat.last = (k == sent - 1) && b.framing != FRAME_CUT && b.framing != FRAME_NO_END;
          beat.block = b.id;
          beat.block_first = k == 0;
          beat.block_final = (b.framing == FRAME_NO_LAST || b.framing == FRAME_NO_END) ? k == b.cb.beats - 1
                                                                                       : k == sent - 1;
          push_beat(beat);
        end
      end
      b.prev_output = -1;
      if (b.output_expected) begin
        b.prev_output = last_output;
        last_output = b.id;
        out_queue[DEC].push_back(b.id);
        out_queue[STORE].push_back(b.id);
      end
      if (b.read_expected)
        read_queue.push_back(b.id);
      if (b.output_expected && b.cb.d.flush)
        b.set_flush_start();
    endfunction

    // A first beat behind a beat without llr_last can wait in the port register ahead of its descriptor
    static function automatic void push_beat(beat_t beat);
      beat.early = beat.first && stream_open;
      stream_open = !beat.last;
      beat_queue.push_back(beat);
    endfunction

    // Beats of no code block, llr_last on the final one when asked
    static function automatic void add_loose_beats(int count, bit last);
      for (int k = 0; k < count; k++) begin
        beat_t beat;
        beat.data = {$urandom, $urandom, $urandom};
        beat.first = 0;
        beat.last = last && k == count - 1;
        beat.block = -1;
        beat.block_first = 0;
        beat.block_final = 0;
        push_beat(beat);
      end
    endfunction

    static task automatic wait_beats_taken(int limit);
      int waited;
      waited = 0;
      while ((beat_queue.size() != 0 || source_busy) && waited < limit) begin
        @(core_edge);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("LLR beats still waiting after %0d cycles", limit));
    endtask

    // Cycles from the block's final LLR beat to its last output beat on both ports, -1 past the limit
    static task automatic wait_output(int id, int limit, output int ended);
      tb_block b;
      int waited;
      b = blocks[id];
      waited = 0;
      while (b.last_beat_cycle < 0 && waited < 2000) begin
        @(core_edge);
        waited++;
      end
      while ((b.out_last_cycle[DEC] < 0 || b.out_last_cycle[STORE] < 0) && b.last_beat_cycle >= 0
             && cycle - b.last_beat_cycle < limit)
        @(core_edge);
      ended = -1;
      if (b.out_last_cycle[DEC] >= 0 && b.out_last_cycle[STORE] >= 0) begin
        longint last;
        last = (b.out_last_cycle[DEC] > b.out_last_cycle[STORE]) ? b.out_last_cycle[DEC] : b.out_last_cycle[STORE];
        ended = int'(last - b.last_beat_cycle);
      end else
        fail($sformatf("block %0d (tag 0x%04x): %0d of %0d decoder and %0d store beats %0d cycles after its final beat",
                       id, b.cb.d.tag, b.out_beats[DEC], b.cb.drain_beats, b.out_beats[STORE], limit));
    endtask

    // Wait until every queued block has left the ports, then for STATUS.IDLE
    static task automatic wait_idle(int limit = 200000);
      int waited;
      logic [31:0] status;
      waited = 0;
      while ((!datapath_empty() || source_busy) && waited < limit) begin
        @(core_edge);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("code blocks still pending after %0d cycles", limit));
      for (int tries = 0; tries < 50; tries++) begin
        read(A_STATUS, status);
        if (status[0])
          break;
      end
      if (!status[0])
        fail("STATUS.IDLE stays clear after the last output");
    endtask

    static task automatic expect_count();
      expect_read(A_BLOCK_COUNT, desc_taken);
    endtask

    // Read ERROR and ERROR_TAG, clear the bits and read them back as zero
    static task automatic expect_error(int bits, int tag);
      expect_read(A_ERROR, bits, 32'h7);
      if (bits != 0)
        expect_read(A_ERROR_TAG, tag, 32'hffff);
      write(A_ERROR, 32'h7);
      expect_read(A_ERROR, 0, 32'h7);
    endtask

    static task automatic wait_cycles(int n);
      repeat (n)
        @(core_edge);
    endtask

    // Position bank of the last word of each row
    static function automatic int last_word_banks(cb_t cb, output bit distinct);
      int used;
      used = 0;
      distinct = 1;
      for (int r = 0; r < cb.d.qm; r++) begin
        int bank;
        bank = (llr_position(cb, (cb.l - 1) * cb.d.qm + r) / 16) % 8;
        if (used[bank])
          distinct = 0;
        used[bank] = 1;
      end
      return used;
    endfunction

    // LATENCY CONDITION
    // The bound holds when every word written by the rows in the last TAIL_BEATS beats lies in a bank of its own.
    // A row counts a word once for each run of its LLRs on it, a run that starts before those beats included, so a
    // word that a row meets again after a wrap, or that two rows share, puts two writes on one bank.
    localparam int TAIL_BEATS = 3;

    typedef int word_list_t[$];

    // The rows are walked as the model walks them, one step of the non-filler index per column
    static function automatic word_list_t tail_words(cb_t cb, int row, int window);
      word_list_t words;
      int first;
      int j;
      int index;
      first = 16 * ((cb.beats > window) ? cb.beats - window : 0);
      j = (first > row) ? (first - row + cb.d.qm - 1) / cb.d.qm : 0;
      index = index_of(cb, longint'(row) * cb.l + j);
      for (; j < cb.l; j++) begin
        int word;
        word = ((index < cb.fstart) ? index : index + cb.d.f) / 16;
        if (words.size() == 0 || words[$] != word)
          words.push_back(word);
        index++;
        if (index == cb.m)
          index = 0;
      end
      return words;
    endfunction

    static function automatic bit own_banks(cb_t cb, int window = TAIL_BEATS);
      int used;
      used = 0;
      for (int r = 0; r < cb.d.qm; r++) begin
        word_list_t words;
        words = tail_words(cb, r, window);
        foreach (words[i]) begin
          if (used[words[i] % 8])
            return 0;
          used[words[i] % 8] = 1;
        end
      end
      return 1;
    endfunction

    // Words of the last beats, rows apart, such as "10 11 | 11 12 0 4"
    static function automatic string words_text(cb_t cb, int window);
      string text;
      text = "";
      for (int r = 0; r < cb.d.qm; r++) begin
        word_list_t words;
        words = tail_words(cb, r, window);
        if (r > 0)
          text = {text, " |"};
        foreach (words[i])
          text = {text, (r == 0 && i == 0) ? "" : " ", $sformatf("%0d", words[i])};
      end
      return text;
    endfunction

    // Positions of LLRs first to last in runs, such as "207-240 0-50 72-80"
    static function automatic string position_runs(cb_t cb, int first, int last);
      string text;
      int start;
      int previous;
      text = "";
      for (int n = first; n <= last + 1; n++) begin
        int p;
        p = (n <= last) ? llr_position(cb, n) : -1;
        if (n > first && p != previous + 1) begin
          text = {text, (text == "") ? "" : " ", (start == previous) ? $sformatf("%0d", start)
                                                                      : $sformatf("%0d-%0d", start, previous)};
          start = p;
        end
        if (n == first)
          start = p;
        previous = p;
      end
      return text;
    endfunction

    // A wrap or a filler jump of any row in the last beats
    static function automatic void tail_breaks(cb_t cb, int window, output bit wrap, output bit jump);
      int first;
      wrap = 0;
      jump = 0;
      first = 16 * ((cb.beats > window) ? cb.beats - window : 0);
      for (int r = 0; r < cb.d.qm; r++) begin
        int j;
        int index;
        int previous;
        j = (first > r) ? (first - r + cb.d.qm - 1) / cb.d.qm : 0;
        index = index_of(cb, longint'(r) * cb.l + j);
        previous = -1;
        for (; j < cb.l; j++) begin
          int p;
          p = (index < cb.fstart) ? index : index + cb.d.f;
          if (previous >= 0 && p < previous) begin
            wrap = 1;
            if (p != 0 || previous != cb.ncb - 1)
              jump = 1;
          end else if (previous >= 0 && p > previous + 1) begin
            jump = 1;
          end
          previous = p;
          index++;
          if (index == cb.m)
            index = 0;
        end
      end
    endfunction

    static function automatic void expect_text(string what, string text, string want);
      $display("%s: %s", what, text);
      if (text != want)
        fail($sformatf("%s: %s, expected %s", what, text, want));
    endfunction

    // Edges from the one that takes the last LLR beat to the first cycle with dec_valid high
    static task automatic measure_latency(desc_t d, output int id, output int latency);
      id = add_block(d);
      dec_first_valid = -1;
      wait_idle();
      latency = int'(dec_first_valid - 1 - blocks[id].last_beat_cycle);
    endtask

    static function automatic string block_text(desc_t d);
      cb_t cb;
      cb = derive(d);
      return $sformatf("BG%0d Zc %0d E %0d Qm %0d RV %0d Ncb %0d F %0d", d.bg + 1, d.zc, d.e, d.qm, d.rv, cb.ncb, d.f);
    endfunction

    // SWEEP OF SHORT BLOCKS
    // A fixed xorshift sequence of its own keeps the set of blocks apart from the bench's other random draws
    localparam int SWEEP_BLOCKS = 20;
    static int unsigned sweep_state = 32'h2545f491;

    static function automatic int draw(int range);
      sweep_state ^= sweep_state << 13;
      sweep_state ^= sweep_state >> 17;
      sweep_state ^= sweep_state << 5;
      return int'(sweep_state % (range + 1));
    endfunction

    // Qm, BG and RV follow the index, so that 20 blocks give every Qm with every RV and both base graphs. Every third
    // block is aimed at a wrap and every third at a filler jump in its last beats. Random blocks rarely keep the words
    // of their last beats on banks of their own at Qm 4 to 8, so each block is drawn again until it does, up to a
    // limit, and otherwise meets its aim alone. At Qm 8 each row has a word of its own in the last three beats, so a
    // wrap there always shares a bank, and a filler jump avoids it only inside one word (F of 10 or less).
    static function automatic desc_t sweep_desc(int index, int tag);
      int qms[5] = '{1, 2, 4, 6, 8};
      int zcs[17] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 24, 32};
      int qm;
      int bg;
      int rv;
      int aim;
      desc_t d;
      desc_t fallback;
      bit found;
      bit kept;
      qm = qms[index % 5];
      bg = (index / 5) % 2;
      rv = index % 4;
      aim = index % 3;
      found = 0;
      kept = 0;
      for (int sets = 0; !found && (sets < 64 || !kept); sets++) begin
        int zc;
        int n;
        int fillable;
        int f;
        int c;
        int tbs;
        zc = zcs[draw(16)];
        n = (bg != 0) ? 50 * zc : 66 * zc;
        fillable = (bg != 0) ? 8 * zc : 20 * zc;
        if (aim != 2 && draw(3) == 0)
          f = 0;
        else if (aim == 2 && draw(1) == 0)
          f = 1 + draw(((fillable < 10) ? fillable : 10) - 1);
        else
          f = 1 + draw(fillable - 1);
        if (draw(2) == 0) begin
          tbs = 16777215;
          c = 1;
        end else begin
          int low;
          int target;
          low = (fillable > f + 32) ? fillable : f + 32;
          target = (low < n) ? low + draw(n - low) : n;
          c = 1 + draw(7);
          tbs = (2 * c * target + 2) / 3;
        end
        d = make_desc(bg, zc, 16 * qm, qm, rv, tbs, c, f, FLUSH, tag);
        if (derive(d).reject == 0) begin
          for (int tries = 0; tries < 64 && !found; tries++) begin
            cb_t cb;
            bit wrap;
            bit jump;
            bit hit;
            d.e = qm * ((30 + draw(670)) / qm);
            cb = derive(d);
            tail_breaks(cb, TAIL_BEATS, wrap, jump);
            hit = aim == 0 || (aim == 1 && wrap) || (aim == 2 && jump);
            if (hit && !kept) begin
              fallback = d;
              kept = 1;
            end
            found = hit && own_banks(cb);
          end
        end
      end
      return found ? d : fallback;
    endfunction

    // RUNS

    // Idle cycles allowed between two decoder beats of a drain, with the decoder always ready
    localparam int DRAIN_GAP = 3;

    // Back-to-back code blocks at Ncb 16,384 with the in-step cases
    static task automatic run_workload();
      // E, Qm, RV, action, tag, F
      int plan[15][6] = '{
        '{9216, 8, 0, FLUSH, 1, 0},
        '{8448, 2, 1, FLUSH, 2, 0},
        '{12000, 4, 2, FLUSH, 3, 96},
        '{9216, 8, 2, KEEP, 1, 0},
        '{8448, 6, 3, FLUSH, 4, 0},
        '{25344, 6, 0, FLUSH, 5, 0},
        '{16000, 8, 1, KEEP, 2, 0},
        '{20000, 2, 3, KEEP, 3, 96},
        '{9216, 8, 3, KEEP, 1, 0},
        '{13824, 6, 2, KEEP, 4, 0},
        '{25344, 8, 1, KEEP, 5, 0},
        '{10240, 4, 0, FLUSH, 6, 40},
        '{9216, 1, 2, FLUSH, 8, 0},
        '{11000, 1, 3, KEEP, 2, 0},
        '{9216, 2, 2, FLUSH, 7, 0}
      };
      int ids[$];
      int keep_id;
      tb_block draining;
      tb_block keep;
      real worst;

      // Qm 1 with the fillers up to Ncb and 72 turns of Ncb - F, where a slow jump would cost a cycle each turn
      ids.push_back(add_block(make_desc(0, 384, 9216, 1, 0, 15360, 3, 7552, FLUSH, 9)));
      foreach (plan[i])
        ids.push_back(add_block(bg1_desc(plan[i][0], plan[i][1], plan[i][2], plan[i][3], plan[i][4], plan[i][5])));

      // A keep block at Ncb 400 in the segment of the last block fills behind that block's drain and combines while
      // it runs. The drain must not stall on the keep block's writes.
      void'(add_block(small_desc(96, 2, 0, FLUSH, 10)));
      keep_id = add_block(make_desc(1, 8, 480, 2, 1, 16777215, 1, 0, KEEP, 11));
      wait_idle();
      draining = blocks[ids[$]];
      keep = blocks[keep_id];
      $display("drain of block %0d, %0d cycles: keep block %0d read by cycle %0d, combining from cycle %0d",
               draining.id, draining.out_last_cycle[DEC] - draining.out_first_cycle[DEC], keep.id,
               keep.read_end_cycle - draining.out_first_cycle[DEC],
               keep.first_beat_cycle - draining.out_first_cycle[DEC]);
      $display("drain of block %0d: largest gap %0d cycles between decoder beats", draining.id,
               draining.out_gap_max[DEC]);
      if (keep.first_beat_cycle < 0 || keep.first_beat_cycle >= draining.out_last_cycle[DEC])
        fail($sformatf("keep block %0d did not combine during the drain of block %0d, the case is void", keep.id,
                       draining.id));
      if (draining.out_gap_max[DEC] > DRAIN_GAP)
        fail($sformatf("drain of block %0d behind keep block %0d: %0d cycles without a decoder beat", draining.id,
                       keep.id, draining.out_gap_max[DEC]));

      // rate of each block up to the next block's first beat
      worst = 1000.0;
      for (int i = 0; i + 1 < ids.size(); i++) begin
        tb_block b;
        real rate;
        b = blocks[ids[i]];
        rate = real'(b.cb.d.e) / real'(blocks[ids[i + 1]].first_beat_cycle - b.first_beat_cycle);
        $display("block %0d: E %0d Qm %0d RV %0d %s, %0.2f LLRs per cycle", b.id, b.cb.d.e, b.cb.d.qm, b.cb.d.rv,
                 action_name(b.cb.d), rate);
        if (b.cb.d.e >= 9216 && rate < worst)
          worst = rate;
      end
      $display("FIGURE llr_per_cycle %0.2f", worst);
      if (worst < 15.0)
        fail($sformatf("%0.2f LLRs per cycle, below 15", worst));
      expect_count();
      expect_error(0, 0);
    endtask

    // Last LLR beat to the first dec_valid, after the previous output has ended
    static task automatic run_latency();
      // E, Qm, action, tag
      int plan[5][4] = '{
        '{1152, 8, FLUSH, 11},
        '{576, 4, FLUSH, 12},
        '{544, 2, FLUSH, 13},
        '{1152, 1, FLUSH, 14},
        '{1152, 8, KEEP, 11}
      };
      int qms[5] = '{1, 2, 4, 6, 8};
      int group_blocks[5];
      int group_admitted[5];
      int group_worst[5];
      int group_worst_admitted[5];
      int group_wraps[5];
      int group_jumps[5];
      int group_admitted_wraps[5];
      int group_admitted_jumps[5];
      int odd_ncb;
      int sweep_first;
      desc_t chain[$];
      string names[$];
      int previous;
      int worst;
      int id;
      int latency;
      desc_t d;
      cb_t cb;
      worst = 0;

      foreach (plan[i]) begin
        measure_latency(bg1_desc(plan[i][0], plan[i][1], 0, plan[i][2], plan[i][3]), id, latency);
        if (own_banks(blocks[id].cb)) begin
          $display("latency E %0d Qm %0d %s: %0d cycles", plan[i][0], plan[i][1], action_name(blocks[id].cb.d),
                   latency);
          if (latency > 20)
            fail($sformatf("latency E %0d Qm %0d: %0d cycles, above 20", plan[i][0], plan[i][1], latency));
          if (latency > worst)
            worst = latency;
        end else begin
          $display("latency E %0d Qm %0d %s: %0d cycles, words of the last beats share a bank (information)",
                   plan[i][0], plan[i][1], action_name(blocks[id].cb.d), latency);
        end
      end

      // all last words on bank 7
      begin
        bit distinct;
        id = add_block(bg1_desc(9216, 8, 0, FLUSH, 15));
        if (last_word_banks(blocks[id].cb, distinct) != 8'h80)
          fail("in-step latency case does not put every last word on bank 7");
        dec_first_valid = -1;
        wait_idle();
        $display("latency in step, E 9216 Qm 8, all last words on one bank: %0d cycles (information)",
                 int'(dec_first_valid - 1 - blocks[id].last_beat_cycle));
      end

      // WRAP AND FILLER JUMP IN THE LAST BEATS
      // the row wraps at Ncb 241 in beat 3 and jumps the fillers 51 to 71 in its last three beats
      d = make_desc(1, 9, 94, 1, 3, 482, 3, 21, FLUSH, 5);
      cb = derive(d);
      expect_text("case A N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "450 241 207 51-71 94");
      expect_text("case A positions", position_runs(cb, 0, d.e - 1), "207-240 0-50 72-80");
      expect_text("case A words of the last three beats", words_text(cb, 3), "0 1 2 3 4 5");
      if (!own_banks(cb))
        fail("case A is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case A");

      // fillers 0 to 111, beat 22 of 24 wraps from 699 to 112
      d = make_desc(1, 14, 384, 1, 2, 16777215, 1, 112, FLUSH, 6);
      cb = derive(d);
      expect_text("case B N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "700 700 350 0-111 384");
      expect_text("case B positions of beat 22", position_runs(cb, 336, 351), "686-699 112-113");
      expect_text("case B words of the last three beats", words_text(cb, 3), "42 43 7 8 9");
      if (!own_banks(cb))
        fail("case B is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case B");

      // filler jump from 160 to 180 in beat 5, wrap at Ncb 196 in beat 6
      d = make_desc(0, 9, 97, 1, 2, 7448, 57, 19, FLUSH, 'h14);
      cb = derive(d);
      expect_text("case C N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "594 196 90 161-179 97");
      expect_text("case C positions", position_runs(cb, 0, d.e - 1), "90-160 180-195 0-9");
      expect_text("case C words of the last three beats", words_text(cb, 3), "9 10 11 12 0");
      if (!own_banks(cb))
        fail("case C is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case C");

      // a row of 112 over the 51 non-filler positions of Ncb 65, wraps in beats 4 and 7
      d = make_desc(1, 3, 112, 1, 0, 10444, 241, 14, FLUSH, 'h38);
      cb = derive(d);
      expect_text("case D N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "150 65 0 10-23 112");
      expect_text("case D positions", position_runs(cb, 0, d.e - 1), "0-9 24-64 0-9 24-64 0-9");
      expect_text("case D words of the last three beats", words_text(cb, 3), "1 2 3 4 0");
      if (!own_banks(cb))
        fail("case D is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case D");

      // two rows, row 0 jumps from 69 to 100 in beat 2 and wraps at Ncb 113 in beat 4
      d = make_desc(0, 5, 80, 2, 2, 17478, 232, 30, FLUSH, 'h62);
      cb = derive(d);
      expect_text("case E N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "330 113 55 70-99 40");
      expect_text("case E positions of beat 2", position_runs(cb, 16, 31),
                  "63 20 64 21 65 22 66 23 67 24 68 25 69 26 100 27");
      expect_text("case E positions of beat 4", position_runs(cb, 48, 63),
                  "109 36 110 37 111 38 112 39 0 40 1 41 2 42 3 43");
      expect_text("case E words of the last three beats", words_text(cb, 3), "6 7 0 | 1 2 3");
      if (!own_banks(cb))
        fail("case E is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case E");

      // five words in the last beat, two closed at the filler jump and two at the wrap
      d = make_desc(0, 11, 90, 1, 1, 450, 3, 153, FLUSH, 'h71);
      cb = derive(d);
      expect_text("case F positions", position_runs(cb, 0, d.e - 1), "55-66 220-224 0-66 220-224 0");
      expect_text("case F words of the last three beats", words_text(cb, 3), "1 2 3 4 13 14 0");
      if (!own_banks(cb))
        fail("case F is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case F");

      // fillers 0 to 139, so the row wraps from 208 to 140. The wrap in beat 2 closes words 12 and 13, every later
      // placement closes one word, and the last beat closes 12 and 13 at the wrap and 8 and 9 at its end.
      d = make_desc(0, 7, 108, 1, 3, 418, 3, 140, FLUSH, 'h7a);
      cb = derive(d);
      expect_text("case G N Ncb k0 fillers L", $sformatf("%0d %0d %0d %0d-%0d %0d", cb.n, cb.ncb, cb.k0, cb.fstart,
                                                          cb.fend - 1, cb.l), "462 209 175 0-139 108");
      expect_text("case G positions", position_runs(cb, 0, d.e - 1), "175-208 140-208 140-144");
      expect_text("case G words of the last three beats", words_text(cb, 3), "10 11 12 13 8 9");
      if (!own_banks(cb))
        fail("case G is not taken as free of bank contention");
      chain.push_back(d);
      names.push_back("case G");

      // two blocks outside the condition
      d = make_desc(1, 9, 2558, 1, 2, 16777215, 1, 65, FLUSH, 7);
      cb = derive(d);
      expect_text("words of the last three beats", words_text(cb, 3), "26 27 28 0 4 5");
      if (own_banks(cb))
        fail("words 28 and 4 on bank 4 are taken as free of bank contention");
      chain.push_back(d);
      names.push_back("two words on bank 4");
      d = make_desc(1, 8, 44, 2, 3, 131, 1, 50, FLUSH, 8);
      cb = derive(d);
      expect_text("words of rows 0 and 1", words_text(cb, 3), "10 11 | 11 12 0 4");
      if (own_banks(cb))
        fail("rows 0 and 1 on word 11 are taken as free of bank contention");
      chain.push_back(d);
      names.push_back("rows 0 and 1 on one word");

      // SWEEP
      sweep_first = chain.size();
      for (int i = 0; i < SWEEP_BLOCKS; i++) begin
        chain.push_back(sweep_desc(i, 100 + i));
        names.push_back($sformatf("sweep %0d", i));
      end
      odd_ncb = 0;
      foreach (group_blocks[g]) begin
        group_blocks[g] = 0;
        group_admitted[g] = 0;
        group_worst[g] = 0;
        group_worst_admitted[g] = 0;
        group_wraps[g] = 0;
        group_jumps[g] = 0;
        group_admitted_wraps[g] = 0;
        group_admitted_jumps[g] = 0;
      end

      // Each descriptor is offered at once, so that the setup's divisions overlap the block before. Its beats wait
      // until the output of the block before has ended.
      previous = -1;
      for (int i = 0; i <= chain.size(); i++) begin
        if (i < chain.size()) begin
          id = add_block(chain[i]);
          blocks[id].beats_held = 1;
        end

        // latency of the block before
        if (previous >= 0) begin
          int g;
          int ended;
          bit admitted;
          bit wrap;
          bit jump;
          wait_output(previous, 5000, ended);
          d = blocks[previous].cb.d;
          cb = blocks[previous].cb;
          latency = int'(dec_first_valid - 1 - blocks[previous].last_beat_cycle);
          admitted = own_banks(cb);
          if (!admitted)
            $display("latency %s, %s: %0d cycles, words of the last beats share a bank (information)", names[i - 1],
                     block_text(d), latency);
          else if (i - 1 < sweep_first)
            $display("latency %s, %s: %0d cycles", names[i - 1], block_text(d), latency);
          if (admitted && latency > 20)
            fail($sformatf("latency %s, %s: %0d cycles, above 20", names[i - 1], block_text(d), latency));
          if (admitted && latency > worst)
            worst = latency;

          if (i - 1 >= sweep_first) begin
            tail_breaks(cb, TAIL_BEATS, wrap, jump);
            odd_ncb += (cb.ncb % 16) != 0;
            g = (i - 1 - sweep_first) % 5;
            group_blocks[g]++;
            group_wraps[g] += wrap;
            group_jumps[g] += jump;
            if (latency > group_worst[g])
              group_worst[g] = latency;
            if (admitted) begin
              group_admitted[g]++;
              group_admitted_wraps[g] += wrap;
              group_admitted_jumps[g] += jump;
              if (latency > group_worst_admitted[g])
                group_worst_admitted[g] = latency;
            end
          end
        end

        dec_first_valid = -1;
        if (i < chain.size())
          blocks[id].beats_held = 0;
        previous = id;
      end
      wait_idle();
      foreach (qms[g]) begin
        $display("latency sweep Qm %0d: %0d blocks, %0d wrap and %0d jump the fillers in the last three beats", qms[g],
                 group_blocks[g], group_wraps[g], group_jumps[g]);
        $display("latency sweep Qm %0d: %0d free of contention, %0d wrap and %0d jump, worst %0d cycles, %0d in all",
                 qms[g], group_admitted[g], group_admitted_wraps[g], group_admitted_jumps[g],
                 group_worst_admitted[g], group_worst[g]);
        if (group_wraps[g] == 0 || group_jumps[g] == 0)
          fail($sformatf("latency sweep Qm %0d: no block with a wrap or no block with a filler jump", qms[g]));
      end
      $display("latency sweep: %0d blocks with Ncb not a multiple of 16", odd_ncb);

      $display("FIGURE latency_cycles %0d", worst);
      expect_count();
    endtask

    // Every base graph, Qm and RV, with fillers, repetition and small Ncb
    static task automatic run_params();
      int zcs[10] = '{2, 3, 5, 7, 9, 12, 15, 26, 40, 64};
      int qms[5] = '{1, 2, 4, 6, 8};
      int tag;
      tag = 100;

      for (int bg = 0; bg < 2; bg++)
        for (int qi = 0; qi < 5; qi++) begin
          int zc;
          int fillable;
          int n;
          int f;
          int ncb;
          int tbs;
          zc = zcs[$urandom_range(9)];
          fillable = (bg != 0) ? 8 * zc : 20 * zc;
          n = (bg != 0) ? 50 * zc : 66 * zc;
          f = $urandom_range(3) == 0 ? 0 : $urandom_range(fillable);
          ncb = ($urandom_range(2) == 0) ? n : fillable + $urandom_range(n - fillable);
          if (ncb - f < 32)
            ncb = f + 32;
          tbs = (ncb == n) ? 16777215 : 2 * ncb;
          for (int rv = 0; rv < 4; rv++) begin
            int qm;
            int m;
            int e;
            qm = qms[qi];
            m = ncb - f;
            e = qm * (1 + $urandom_range((($urandom_range(3) == 0) ? 3 * m : m + m / 2) / qm));
            void'(add_block(make_desc(bg, zc, e, qm, rv, tbs, 3, f, (rv == 0) ? FLUSH : KEEP, tag),
                            $urandom_range(2)));
          end
          tag++;
        end

      // both rows on each word in consecutive cycles, exact sums
      void'(add_block(bg1_desc(32768, 2, 0, FLUSH, tag++), LLR_SMALL));
      // k0 inside the fillers
      void'(add_block(make_desc(1, 2, 100, 2, 1, 100, 3, 6, FLUSH, tag++)));
      // fillers from position 0
      void'(add_block(make_desc(1, 4, 400, 4, 2, 16777215, 1, 32, FLUSH, tag++)));
      // Ncb - F of 32
      void'(add_block(make_desc(1, 2, 200, 8, 3, 96, 3, 16, FLUSH, tag++)));
      // Ncb equal to K - 2Zc
      void'(add_block(make_desc(0, 2, 100, 1, 1, 80, 3, 8, FLUSH, tag++)));
      // C and TBS_LBRM with a rounded Nref
      void'(add_block(make_desc(0, 13, 1998, 6, 2, 1001, 2, 50, FLUSH, tag++)));
      // repetition with saturation, then a keep block on top of it
      void'(add_block(make_desc(1, 5, 1200, 4, 0, 16777215, 1, 0, FLUSH, tag), LLR_EXTREME));
      void'(add_block(make_desc(1, 5, 1600, 2, 3, 16777215, 1, 0, KEEP, tag++), LLR_EXTREME));
      // row 6 at Qm 8 reaching Ncb or the fillers from 42 to 184 positions away, with and without beat gaps
      for (int gap = 0; gap < 2; gap++) begin
        wait_idle();
        llr_gap_percent = 30 * gap;
        void'(add_block(make_desc(1, 64, 4160, 8, 0, 16777215, 1, 0, FLUSH, tag++)));
        void'(add_block(bg1_desc(21600, 8, 0, FLUSH, tag++)));
        void'(add_block(make_desc(1, 64, 360, 8, 0, 16777215, 1, 200, FLUSH, tag++)));
      end
      wait_idle();
      llr_gap_percent = 0;
      // Qm 6 on 32 positions in banks 0 to 2, so the staging queues fill. Small LLRs keep the sums exact.
      for (int rv = 0; rv < 4; rv++)
        void'(add_block(make_desc(0, 7, 1200, 6, rv, 114, 1, 139, FLUSH, tag++), LLR_SMALL));
      // fillers up to Ncb, first filler off lane 0
      void'(add_block(make_desc(0, 5, 1000, 1, 2, 200, 3, 13, FLUSH, tag++)));
      // row 3 parks word 1 at the filler jump from 16 to 60, and its next chunk closes word 3
      void'(add_block(make_desc(0, 3, 192, 4, 0, 16777215, 1, 43, FLUSH, tag++)));
      // Row 7 splits a chunk at both jumps of each of its five turns over Ncb - F of 32, so the next chunk waits in
      // its skid entry. Small LLRs keep the sums exact.
      void'(add_block(make_desc(1, 5, 1280, 8, 3, 128, 3, 32, FLUSH, tag++), LLR_SMALL));
      // Row 1 closes words 1 and 2 at the filler jump from 36 to 56, then parks word 3 when it closes lanes 8 to 11
      // at the wrap at Ncb 60, once on each of its ten turns. Small LLRs keep the sums exact.
      void'(add_block(make_desc(1, 7, 800, 2, 2, 40, 1, 20, FLUSH, tag++), LLR_SMALL));
      // Qm 6 over rows of every length modulo Ncb - F
      for (int k = 0; k < 12; k++) begin
        int zc;
        int m;
        zc = zcs[$urandom_range(9)];
        m = 50 * zc - 4;
        void'(add_block(make_desc(1, zc, 6 * (1 + $urandom_range(m / 2 + k * m / 4)), 6, k % 4, 16777215, 1, 4, FLUSH,
                                  tag++)));
      end
      wait_idle();
      expect_count();
      expect_error(0, 0);
    endtask

    // Ncb above 16,384 in both segments, between normal blocks
    static task automatic run_large();
      void'(add_block(bg1_desc(9216, 8, 0, FLUSH, 20)));
      void'(add_block(full_desc(30000, 6, 1, FLUSH, 21)));
      void'(add_block(bg1_desc(12000, 4, 2, KEEP, 20)));
      void'(add_block(full_desc(25344, 8, 2, KEEP, 21, 0)));
      void'(add_block(make_desc(0, 384, 10000, 2, 3, 40000, 3, 200, FLUSH, 22)));
      void'(add_block(make_desc(0, 384, 8000, 4, 0, 40000, 3, 200, KEEP, 22)));
      void'(add_block(bg1_desc(9216, 6, 1, FLUSH, 23)));
      void'(add_block(full_desc(40000, 8, 3, KEEP, 21)));
      void'(add_block(make_desc(1, 384, 9600, 2, 2, 16777215, 1, 120, FLUSH, 24)));
      void'(add_block(bg1_desc(9216, 8, 3, KEEP, 23)));
      wait_idle();
      expect_count();
      expect_error(0, 0);
    endtask

    // Small BG2 block: Zc 2, Ncb 100, fillers at 12 to 15
    static function automatic desc_t small_desc(int e, int qm, int rv, int action, int tag);
      return make_desc(1, 2, e, qm, rv, 200, 1, 4, action, tag);
    endfunction

    // A rejected descriptor, then a good block behind it
    static task automatic reject_case(desc_t d, string what);
      int id;
      id = add_block(d);
      if (blocks[id].cb.reject == 0)
        fail($sformatf("reject case %s is accepted by the model", what));
      void'(add_block(small_desc(96, 2, 1, FLUSH, d.tag + 1)));
      wait_idle();
      expect_error(E_DESC_REJECT, d.tag);
      expect_count();
    endtask

    // Every action, reject rule and framing fault, one case each
    static task automatic run_errors();
      desc_t d;
      int id;
      int next;
      int taken;
      int ended;

      // accepted actions
      void'(add_block(small_desc(160, 2, 0, FLUSH, 200)));
      void'(add_block(small_desc(120, 4, 2, KEEP, 200)));
      void'(add_block(small_desc(64, 2, 0, SKIP, 201)));
      void'(add_block(small_desc(96, 1, 3, KEEP, 202)));
      wait_idle();
      expect_error(0, 0);
      expect_count();

      // reject rules
      d = small_desc(64, 2, 0, FLUSH, 210);
      d.flush = 0;
      reject_case(d, "no action");
      d = small_desc(64, 2, 0, FLUSH, 212);
      d.keep = 1;
      reject_case(d, "flush and keep");
      d = small_desc(64, 2, 0, SKIP, 214);
      d.flush = 1;
      reject_case(d, "flush and skip");
      d = small_desc(64, 2, 0, KEEP, 216);
      d.flush = 1;
      d.skip = 1;
      reject_case(d, "every action");
      reject_case(small_desc(63, 3, 0, FLUSH, 218), "Qm 3");
      reject_case(small_desc(16, 0, 0, FLUSH, 220), "Qm 0");
      reject_case(small_desc(40, 10, 0, FLUSH, 222), "Qm 10");
      reject_case(small_desc(18, 4, 0, FLUSH, 224), "E not a multiple of Qm");
      reject_case(small_desc(0, 2, 0, FLUSH, 226), "E zero");
      reject_case(small_desc(0, 2, 0, SKIP, 228), "E zero on a skip");
      reject_case(make_desc(1, 17, 64, 2, 0, 200, 1, 4, FLUSH, 230), "Zc 17");
      reject_case(make_desc(1, 1, 64, 2, 0, 200, 1, 0, FLUSH, 232), "Zc 1");
      reject_case(make_desc(0, 416, 64, 2, 0, 32768, 3, 0, FLUSH, 234), "Zc 416");
      reject_case(make_desc(1, 2, 64, 2, 0, 200, 0, 4, FLUSH, 236), "C zero");
      reject_case(make_desc(1, 2, 64, 2, 0, 200, 1, 17, FLUSH, 238), "F above K - 2Zc");
      reject_case(make_desc(0, 384, 64, 2, 0, 9333, 2, 0, FLUSH, 240), "Ncb below K - 2Zc");
      reject_case(make_desc(1, 2, 64, 2, 0, 31, 1, 16, FLUSH, 242), "Ncb - F below 32");

      // framing faults
      id = add_block(small_desc(256, 2, 1, FLUSH, 250), LLR_FULL, FRAME_EARLY_LAST, 5);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 251)));
      wait_idle();
      expect_error(E_FRAMING, 250);
      id = add_block(small_desc(120, 2, 2, FLUSH, 252), LLR_FULL, FRAME_NO_LAST, 0, 3);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 253)));
      wait_idle();
      expect_error(E_FRAMING, 252);
      id = add_block(small_desc(256, 8, 3, FLUSH, 254), LLR_FULL, FRAME_CUT, 6);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 255)));
      wait_idle();
      expect_error(E_FRAMING, 254);
      id = add_block(small_desc(200, 1, 0, FLUSH, 256), LLR_FULL, FRAME_NO_FIRST);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 257)));
      wait_idle();
      expect_error(E_FRAMING, 256);
      expect_count();

      // a rejected block with beats next to a framing fault
      d = small_desc(64, 2, 0, FLUSH, 258);
      d.keep = 1;
      void'(add_block(d));
      void'(add_block(small_desc(256, 2, 1, FLUSH, 259), LLR_FULL, FRAME_EARLY_LAST, 3));
      void'(add_block(small_desc(96, 4, 0, FLUSH, 260)));
      wait_idle();
      expect_error(E_DESC_REJECT | E_FRAMING, 259);
      expect_count();

      // store read beat with no request outstanding
      inject_unrequested = 1;
      wait_cycles(50);
      if (injected != 1)
        fail("unrequested store read beat was not taken");
      expect_error(E_STORE, int'(fault_tag));

      // beats and a descriptor offered under HOLD
      write(A_CTRL, 1);
      expect_read(A_CTRL, 1, 1);
      taken = desc_taken;
      id = add_block(small_desc(96, 2, 0, FLUSH, 262));
      wait_cycles(200);
      if (desc_taken != taken || blocks[id].first_beat_cycle >= 0)
        fail("descriptor or beat taken under CTRL.HOLD");
      expect_read(A_STATUS, 1, 1);
      write(A_CTRL, 0);
      wait_idle();
      expect_count();
      expect_error(0, 0);

      // NO LLR_LAST ON ANY BEAT
      // The fault is known at beat 30, so the block must drain and retire with no further beat sent. The drain of
      // 33 beats takes about 50 cycles.
      id = add_block(make_desc(0, 16, 480, 1, 0, 16777215, 1, 0, FLUSH, 16'h3333), LLR_FULL, FRAME_NO_END);
      wait_output(id, 300, ended);
      if (ended >= 0)
        $display("block without llr_last: output ended %0d cycles after beat 30", ended);
      expect_count();
      expect_error(E_FRAMING, 16'h3333);
      expect_read(A_STATUS, 1, 1);

      // later beats dropped up to and including one with llr_last, with no effect
      taken = desc_taken;
      add_loose_beats(4, 0);
      add_loose_beats(1, 1);
      wait_beats_taken(100);
      wait_cycles(100);
      if (desc_taken != taken)
        fail("descriptor taken with the dropped beats");
      expect_count();
      expect_error(0, 0);
      expect_read(A_STATUS, 1, 1);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 16'h3334)));
      wait_idle();
      expect_count();
      expect_error(0, 0);

      // the next block's first beat right behind beat 30
      void'(add_block(make_desc(0, 16, 480, 1, 2, 16777215, 1, 0, FLUSH, 16'h3335), LLR_FULL, FRAME_NO_END));
      void'(add_block(small_desc(96, 4, 0, FLUSH, 16'h3336)));
      wait_idle();
      expect_count();
      expect_error(E_FRAMING, 16'h3335);

      // dropped beats cut by the next block's first beat
      void'(add_block(make_desc(0, 16, 480, 2, 1, 16777215, 1, 0, FLUSH, 16'h3337), LLR_FULL, FRAME_NO_END));
      add_loose_beats(3, 0);
      void'(add_block(small_desc(96, 4, 0, FLUSH, 16'h3338)));
      wait_idle();
      expect_count();
      expect_error(E_FRAMING, 16'h3337);

      // forty dropped beats, then the next block's first beat with its descriptor 20 cycles behind it
      id = add_block(make_desc(0, 16, 480, 4, 3, 16777215, 1, 0, FLUSH, 16'h3339), LLR_FULL, FRAME_NO_END, 0, 40);
      next = add_block(small_desc(96, 4, 0, FLUSH, 16'h333a));
      blocks[next].desc_held = 1;
      for (int waited = 0; beat_queue.size() >= blocks[next].cb.beats && waited < 2000; waited++)
        @(core_edge);
      wait_cycles(20);
      blocks[next].desc_held = 0;
      wait_idle();
      if (blocks[id].out_first_cycle[DEC] >= 0)
        $display("block without llr_last before 40 dropped beats: output from %0d cycles after beat 30",
                 blocks[id].out_first_cycle[DEC] - blocks[id].last_beat_cycle);
      if (blocks[next].first_beat_cycle >= 0 && blocks[next].desc_cycle >= 0)
        $display("next block: descriptor taken %0d cycles after its first beat",
                 blocks[next].desc_cycle - blocks[next].first_beat_cycle);
      expect_count();
      expect_error(E_FRAMING, 16'h3339);
    endtask

    // Mixed code blocks for the back-pressure runs
    static task automatic stall_traffic(int tag);
      void'(add_block(bg1_desc(9216, 8, 0, FLUSH, tag)));
      void'(add_block(small_desc(320, 4, 1, FLUSH, tag + 1)));
      void'(add_block(bg1_desc(12000, 6, 2, FLUSH, tag + 2, 48)));
      void'(add_block(bg1_desc(9216, 8, 2, KEEP, tag)));
      void'(add_block(small_desc(96, 2, 3, KEEP, tag + 1)));
      void'(add_block(bg1_desc(8448, 2, 3, KEEP, tag + 2, 48)));
      wait_idle();
    endtask

    static task automatic run_dec_stall();
      dec_stall_percent = 50;
      stall_traffic(300);
      dec_stall_percent = 0;
      dec_long_stall_permille = 8;
      stall_traffic(310);
      dec_long_stall_permille = 0;
      dec_stall_percent = 90;
      stall_traffic(320);
      dec_stall_percent = 0;
      expect_count();
      expect_error(0, 0);
    endtask

    static task automatic run_store_stall();
      wr_stall_percent = 50;
      stall_traffic(400);
      wr_stall_percent = 0;
      wr_long_stall_permille = 8;
      stall_traffic(410);
      wr_long_stall_permille = 0;
      wr_stall_percent = 90;
      stall_traffic(420);
      wr_stall_percent = 0;

      // read data held back while writes are taken
      read_hold = 1500;
      stall_traffic(430);
      read_hold = 0;
      expect_count();
      expect_error(0, 0);
    endtask

    // Tags reused in flight, an in-order store, and faulty read data
    static task automatic run_store_order();
      // the same tag in back-to-back blocks
      void'(add_block(bg1_desc(9216, 8, 0, FLUSH, 7)));
      void'(add_block(bg1_desc(9216, 8, 2, KEEP, 7)));
      void'(add_block(bg1_desc(12000, 4, 3, KEEP, 7)));
      void'(add_block(small_desc(64, 2, 0, FLUSH, 8)));
      void'(add_block(small_desc(64, 2, 1, KEEP, 8)));
      wait_idle();

      // a keep block at Ncb 16,384, then a large keep block
      void'(add_block(full_desc(9216, 8, 0, FLUSH, 31)));
      void'(add_block(bg1_desc(9216, 4, 0, FLUSH, 30)));
      void'(add_block(bg1_desc(9216, 4, 1, KEEP, 30)));
      void'(add_block(full_desc(12000, 8, 1, KEEP, 31)));
      void'(add_block(bg1_desc(9216, 4, 2, KEEP, 30)));
      wait_idle();

      // request back-pressure and gaps in the read data
      req_stall_percent = 60;
      read_gap_percent = 40;
      void'(add_block(bg1_desc(9216, 8, 3, KEEP, 7)));
      void'(add_block(small_desc(96, 2, 2, KEEP, 8)));
      void'(add_block(full_desc(9216, 6, 2, KEEP, 31)));
      void'(add_block(small_desc(128, 4, 3, KEEP, 8)));
      wait_idle();
      req_stall_percent = 0;
      read_gap_percent = 0;
      expect_count();
      expect_error(0, 0);

      // read beat with the wrong tag ahead of the answer
      inject_wrong_tag = 1;
      void'(add_block(small_desc(96, 2, 0, KEEP, 8)));
      wait_idle();
      if (injected != 1)
        fail("store read beat with the wrong tag was not taken");
      expect_error(E_STORE, int'(fault_tag));

      // hs_rd_last on the first beat, then missing on the last
      inject_early_last = 1;
      void'(add_block(bg1_desc(9216, 8, 1, KEEP, 7)));
      wait_idle();
      expect_error(E_STORE, 7);
      inject_missing_last = 1;
      void'(add_block(bg1_desc(9216, 8, 2, KEEP, 7)));
      void'(add_block(small_desc(96, 4, 1, KEEP, 8)));
      wait_idle();
      expect_error(E_STORE, 7);

      // read beat with no request outstanding
      inject_unrequested = 1;
      wait_cycles(50);
      expect_error(E_STORE, int'(fault_tag));
      expect_count();
    endtask

    // Every register, strobes, the map's edges and the handshake orders
    static task automatic run_axi();
      logic [31:0] scratch;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] resp;
      logic [11:0] outside[7] = '{12'h01c, 12'h020, 12'h024, 12'h100, 12'h7fc, 12'h800, 12'hffc};
      int taken;

      // reset values, address bits 1:0 ignored
      expect_read(A_ID, ID_VALUE);
      expect_read(A_CTRL, 0, 1);
      expect_read(A_STATUS, 1, 1);
      expect_read(A_ERROR, 0, 7);
      expect_read(A_BLOCK_COUNT, 0);
      expect_read(A_ERROR_TAG, 0, 16'hffff);
      expect_read(A_SCRATCH, 0);
      expect_read(12'h003, ID_VALUE);
      expect_read(12'h009, 1, 1);

      // SCRATCH under every strobe pattern
      scratch = 0;
      for (int strb = 0; strb < 16; strb++) begin
        value = $urandom;
        write(A_SCRATCH | 12'(strb % 4), value, 4'(strb));
        for (int i = 0; i < 4; i++)
          if (strb[i])
            scratch[8*i +: 8] = value[8*i +: 8];
        expect_read(A_SCRATCH, scratch);
      end

      // read-only registers keep their values
      write(A_ID, ~ID_VALUE);
      write(A_STATUS, 0);
      write(A_BLOCK_COUNT, 32'h5);
      write(A_ERROR_TAG, 32'hffff);
      expect_read(A_ID, ID_VALUE);
      expect_read(A_STATUS, 1, 1);
      expect_read(A_BLOCK_COUNT, 0);
      expect_read(A_ERROR_TAG, 0, 16'hffff);

      // outside the map
      foreach (outside[i]) begin
        read(outside[i], data, SLVERR);
        if (data !== 0)
          fail($sformatf("read of 0x%03x outside the map returns 0x%08x", outside[i], data));
        write(outside[i], 32'hffffffff, 4'hf, SLVERR);
      end
      expect_read(A_SCRATCH, scratch);
      expect_read(A_CTRL, 0, 1);
      expect_read(A_ERROR, 0, 7);

      // CTRL.HOLD lies in byte 0
      write(A_CTRL, 32'hffffffff, 4'b1110);
      expect_read(A_CTRL, 0, 1);
      write(A_CTRL, 32'h1, 4'b0001);
      expect_read(A_CTRL, 1, 1);
      write(A_CTRL, 32'h0);
      expect_read(A_CTRL, 0, 1);

      // ERROR clears on a one in byte 0 only
      begin
        desc_t d;
        d = small_desc(64, 2, 0, FLUSH, 500);
        d.skip = 1;
        void'(add_block(d));
        void'(add_block(small_desc(130, 2, 0, FLUSH, 501), LLR_FULL, FRAME_EARLY_LAST, 2));
        wait_idle();
      end
      expect_read(A_ERROR, E_DESC_REJECT | E_FRAMING, 7);
      expect_read(A_ERROR_TAG, 501, 16'hffff);
      write(A_ERROR, 32'h0);
      write(A_ERROR, 32'h7, 4'b1110);
      expect_read(A_ERROR, E_DESC_REJECT | E_FRAMING, 7);
      write(A_ERROR, E_FRAMING);
      expect_read(A_ERROR, E_DESC_REJECT, 7);
      write(A_ERROR, E_DESC_REJECT);
      expect_read(A_ERROR, 0, 7);
      expect_read(A_ERROR_TAG, 501, 16'hffff);
      expect_read(A_BLOCK_COUNT, 2);

      // AW before W, W before AW
      for (int k = 0; k < 6; k++) begin
        value = $urandom;
        start_write(A_SCRATCH, value, 4'hf, (k < 3) ? 0 : k, (k < 3) ? k + 1 : 0);
        wait_write(resp);
        if (resp !== OKAY)
          fail("write with AW and W apart did not end OKAY");
        expect_read(A_SCRATCH, value);
      end

      // a write and a read waiting together, the write goes first
      for (int k = 0; k < 4; k++) begin
        logic [31:0] previous;
        previous = scratch;
        scratch = $urandom;
        @(cfg_edge);
        case (k)
          0: begin
            start_write(A_SCRATCH, scratch);
            start_read(A_SCRATCH);
          end
          1: begin
            start_write(A_SCRATCH, scratch);
            start_read(A_SCRATCH, 1);
          end
          2: begin
            start_write(A_SCRATCH, scratch, 4'hf, 1, 1);
            start_read(A_SCRATCH);
          end
          default: begin
            start_write(A_SCRATCH, scratch, 4'hf, 0, 2);
            start_read(A_SCRATCH, 1);
          end
        endcase
        wait_write(resp);
        wait_read(data, resp);
        if (k < 2 && data !== scratch)
          fail($sformatf("read waiting with a write returns 0x%08x, expected 0x%08x", data, scratch));
        if (k >= 2 && data !== scratch && data !== previous)
          fail($sformatf("read next to a write returns 0x%08x, expected 0x%08x or 0x%08x", data, previous, scratch));
      end

      // back-pressure on B and R
      bready_stall_percent = 70;
      rready_stall_percent = 70;
      for (int k = 0; k < 40; k++) begin
        case ($urandom_range(4))
          0: begin
            value = $urandom;
            write(A_SCRATCH, value);
            scratch = value;
          end
          1: expect_read(A_SCRATCH, scratch);
          2: expect_read(A_ID, ID_VALUE);
          3: read(12'h040, data, SLVERR);
          default: write(12'hf00, $urandom, 4'hf, SLVERR);
        endcase
      end
      bready_stall_percent = 0;
      rready_stall_percent = 0;

      // STATUS and BLOCK_COUNT around a code block held by the decoder
      dec_stall_percent = 100;
      void'(add_block(small_desc(96, 2, 0, FLUSH, 502)));
      wait_cycles(300);
      expect_read(A_STATUS, 0, 1);
      expect_read(A_BLOCK_COUNT, 2);
      dec_stall_percent = 0;
      wait_idle();
      expect_read(A_BLOCK_COUNT, 3);

      // HOLD takes effect with the write response
      for (int k = 0; k < 30; k++)
        void'(add_block(small_desc(32, 2, k % 4, FLUSH, 510 + k)));
      wait_cycles(40);
      write(A_CTRL, 1);
      taken = desc_taken;
      wait_cycles(300);
      if (last_desc_cycle > b_core_cycle)
        fail($sformatf("descriptor taken at cycle %0d after the HOLD response at %0d", last_desc_cycle,
                       b_core_cycle));
      if (desc_taken == 30)
        fail("every descriptor was taken before HOLD, the case is void");
      expect_read(A_STATUS, 1, 1);
      write(A_CTRL, 0);
      wait_idle();
      expect_count();
      expect_read(A_SCRATCH, scratch);
    endtask

    // Rate of a block up to the first beat of the next
    static function automatic void check_rate(int id, int next, string gap);
      tb_block b;
      real rate;
      b = blocks[id];
      rate = real'(b.cb.d.e) / real'(blocks[next].first_beat_cycle - b.first_beat_cycle);
      $display("skips: block %0d (tag %0d) before %s, %0.2f LLRs per cycle", id, b.cb.d.tag, gap, rate);
      if (rate < 15.0)
        fail($sformatf("block %0d before %s: %0.2f LLRs per cycle, below 15", id, gap, rate));
    endfunction

    // One code block of a transport block with C 255: floor(3 x 2,785,280 / 510) = 16,384 = Ncb
    static function automatic desc_t c255_desc(int action, int tag);
      return make_desc(0, 384, 9216, 8, 0, 2785280, 255, 0, action, tag);
    endfunction

    // Rejected descriptors without beats, one reject rule each
    static function automatic desc_t reject_desc(int kind, int tag);
      desc_t d;
      d = bg1_desc(9216, 8, 0, SKIP, tag);
      case (kind % 8)
        0: d.flush = 1;
        1: d.keep = 1;
        2: begin
          d.skip = 0;
          d.flush = 1;
          d.e = 0;
        end
        3: d.e = 0;
        4: d.qm = 3;
        5: d.zc = 17;
        6: d = make_desc(0, 384, 9216, 8, 0, 9333, 2, 0, SKIP, tag);
        default: d = make_desc(1, 2, 64, 2, 0, 31, 1, 16, SKIP, tag);
      endcase
      return d;
    endfunction

    // Until both output ports have taken the block's last beat
    static task automatic wait_ended(int id);
      while (blocks[id].out_last_cycle[DEC] < 0 || blocks[id].out_last_cycle[STORE] < 0)
        @(core_edge);
    endtask

    // Runs of descriptors without beats between long blocks
    static task automatic run_skips();
      localparam int SKIPS = 254;
      localparam int REJECTS = 300;
      localparam int GAP = 300;
      int ids[$];
      int run_length;
      int last_tag;

      // C - 1 skips behind the one block of a transport block
      ids.push_back(add_block(c255_desc(FLUSH, 1)));
      for (int k = 0; k < SKIPS; k++)
        void'(add_block(c255_desc(SKIP, 16'h1000 + k)));
      ids.push_back(add_block(bg1_desc(9216, 8, 1, FLUSH, 2)));

      // rejected descriptors with a skip now and then, behind the second block while the first drains
      run_length = REJECTS;
      for (int k = 0; k < REJECTS; k++) begin
        int id;
        if (k % 60 == 30) begin
          void'(add_block(bg1_desc(9216, 8, 0, SKIP, 16'h2000 + k)));
          run_length++;
        end
        last_tag = 16'h3000 + k;
        id = add_block(reject_desc(k, last_tag));
        if (blocks[id].cb.reject == 0 || blocks[id].cb.has_beats)
          fail($sformatf("block %0d is not a rejected block without beats", id));
      end
      ids.push_back(add_block(bg1_desc(9216, 8, 2, FLUSH, 3)));

      // two runs of 300 skips in a row, past 256 and inside the 480 of the throughput figure
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < GAP; k++)
          void'(add_block(bg1_desc(9216, 8, 0, SKIP, 16'h4000 + g * GAP + k)));
        ids.push_back(add_block(bg1_desc(9216, 8, (g == 0) ? 3 : 0, FLUSH, 4 + g)));
      end

      // Each run retires one block a cycle once the block ahead of it has retired, and the next long block drains
      // for 512 cycles after that. BLOCK_COUNT is read 40 cycles after the run's last retirement is due, past the 32
      // cycles that a read needs to show it.
      wait_ended(ids[0]);
      wait_cycles(SKIPS + 40);
      expect_read(A_BLOCK_COUNT, 1 + SKIPS);
      wait_ended(ids[1]);
      wait_cycles(run_length + 40);
      expect_read(A_BLOCK_COUNT, 2 + SKIPS + run_length);
      expect_error(E_DESC_REJECT, last_tag);
      for (int g = 0; g < 2; g++) begin
        wait_ended(ids[2 + g]);
        wait_cycles(GAP + 40);
        expect_read(A_BLOCK_COUNT, 3 + g + SKIPS + run_length + (g + 1) * GAP);
      end

      wait_idle();
      check_rate(ids[0], ids[1], $sformatf("%0d skips", SKIPS));
      check_rate(ids[1], ids[2], $sformatf("%0d rejected descriptors", REJECTS));
      check_rate(ids[2], ids[3], $sformatf("%0d skips", GAP));
      check_rate(ids[3], ids[4], $sformatf("the second %0d skips", GAP));
      expect_count();

      // skips raise no error, so ERROR_TAG keeps the last rejected tag
      expect_error(0, 0);
      expect_read(A_ERROR_TAG, last_tag, 32'hffff);
    endtask

    // RESET CASES
    // Asserted at once, released after the minimum length
    static task automatic assert_resets(bit core, bit cfg);
      if (core) begin
        core_rst_level = 0;
        core_reset_flush();
      end
      if (cfg) begin
        cfg_rst_level = 0;
        abort();
      end
    endtask

    static task automatic release_resets();
      repeat (16)
        @(core_edge);
      #(period_ns * 0.3);
      core_rst_level = 1;
      cfg_rst_level = 1;
    endtask

    // A reset in a given core cycle of a SCRATCH access
    static task automatic reset_in_access(bit core, bit cfg, bit is_write, int offset);
      logic [31:0] old;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] resp;
      longint asserted;
      longint taken_at;
      bit taken_before;

      old = $urandom;
      value = $urandom;
      write(A_SCRATCH, old);
      @(cfg_edge);
      if (is_write)
        start_write(A_SCRATCH, value);
      else
        start_read(A_SCRATCH);
      repeat (offset)
        @(core_edge);
      #(period_ns * 0.3);
      asserted = cfg_cycle;
      assert_resets(core, cfg);
      taken_before = is_write ? aw_done : ar_done;
      release_resets();

      if (cfg) begin
        // the master was reset too, and a response now would be flagged
        wait_cycles(40);
        read(A_SCRATCH, data);
        if (core && data !== 0)
          fail($sformatf("SCRATCH after both resets is 0x%08x", data));
        if (!core && is_write && !taken_before && data !== old)
          fail($sformatf("SCRATCH after a cfg reset before the write was taken is 0x%08x, expected 0x%08x", data,
                         old));
        if (!core && is_write && taken_before && data !== old && data !== value)
          fail($sformatf("SCRATCH after a cfg reset in a write is 0x%08x, neither 0x%08x nor 0x%08x", data, old,
                         value));
        if (!core && !is_write && data !== old)
          fail($sformatf("SCRATCH after a cfg reset in a read is 0x%08x, expected 0x%08x", data, old));
      end else begin
        // the access ends, with SLVERR or OKAY if the reset caught it, else as usual
        data = 0;
        if (is_write)
          wait_write(resp);
        else
          wait_read(data, resp);
        taken_at = is_write ? aw_cycle : ar_cycle;
        if (taken_at > asserted + 4) begin
          if (resp !== OKAY || (!is_write && data !== 0))
            fail($sformatf("access taken after a core reset ends with response %0d data 0x%08x", resp, data));
          expect_read(A_SCRATCH, is_write ? value : 0);
        end else begin
          // an access still open once the reset has surely been seen must end with SLVERR
          if (resp !== SLVERR && (resp !== OKAY || response_cycle > asserted + 8))
            fail($sformatf("access caught by a core reset ends with response %0d, %0d cfg cycles after the reset",
                           resp, response_cycle - asserted));
          if (resp === SLVERR)
            caught_slverr++;
          else
            caught_okay++;
          if (!is_write && resp === OKAY && data !== old && data !== 0)
            fail($sformatf("read caught by a core reset returns 0x%08x", data));
          expect_read(A_SCRATCH, 0);
        end
      end
      if (core) begin
        expect_read(A_BLOCK_COUNT, 0);
        expect_read(A_ERROR, 0, 7);
      end
    endtask

    // Traffic for the mid-traffic resets
    static task automatic reset_traffic(int tag);
      void'(add_block(bg1_desc(9216, 8, 0, FLUSH, tag)));
      void'(add_block(bg1_desc(12000, 4, 1, FLUSH, tag + 1)));
      void'(add_block(bg1_desc(9216, 8, 2, KEEP, tag)));
      void'(add_block(small_desc(96, 2, 0, FLUSH, tag + 2)));
      void'(add_block(bg1_desc(8448, 2, 3, KEEP, tag + 1)));
    endtask

    // Resets alone and together, in every cycle of an access and in mid-traffic
    static task automatic run_resets();
      logic [31:0] data;
      logic [1:0] resp;
      int count;

      // an access and a code block in the first cycle after the first reset
      start_read(A_ID);
      void'(add_block(small_desc(64, 2, 0, FLUSH, 600)));
      wait_read(data, resp);
      if (resp !== OKAY || data !== ID_VALUE)
        fail("first read after reset failed");
      wait_idle();

      // each reset in each cycle of a write and a read
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 20; offset++) begin
          reset_in_access(kind != 1, kind != 0, 1, offset);
          reset_in_access(kind != 1, kind != 0, 0, offset);
        end

      $display("accesses caught by a core reset: %0d ended with SLVERR, %0d with OKAY", caught_slverr, caught_okay);
      if (caught_slverr == 0)
        fail("no access was caught by a core reset");

      // an access offered in core reset is taken once the readies rise
      write(A_SCRATCH, 32'h1234);
      to_reset_point(1);
      assert_resets(1, 0);
      wait_cycles(2);
      start_write(A_SCRATCH, 32'h5678);
      release_resets();
      wait_write(resp);
      if (resp !== OKAY)
        fail("write offered in core reset did not end OKAY");
      expect_read(A_SCRATCH, 32'h5678);

      // a write and a read offered in the first cycle after a cfg reset alone, released on and between cfg_clk
      // edges; the readies stay low for five cfg_clk edges (checked by the master), then each access ends OKAY
      for (int aligned = 0; aligned < 2; aligned++) begin
        write(A_SCRATCH, 32'h0bad_0000 + aligned);
        to_reset_point(aligned);
        assert_resets(0, 1);
        release_resets();
        start_write(A_SCRATCH, 32'h600d_0000 + aligned);
        wait_write(resp);
        if (resp !== OKAY)
          fail($sformatf("write offered as a cfg reset ends: response %0d", resp));
        to_reset_point(aligned);
        assert_resets(0, 1);
        release_resets();
        start_read(A_SCRATCH);
        wait_read(data, resp);
        if (resp !== OKAY || data !== 32'h600d_0000 + aligned)
          fail($sformatf("read offered as a cfg reset ends: response %0d data 0x%08x", resp, data));
      end

      // store contents for the keep blocks after each reset
      void'(add_block(bg1_desc(9216, 8, 0, FLUSH, 650)));
      void'(add_block(small_desc(128, 4, 0, FLUSH, 651)));
      wait_idle();

      // core reset alone in mid-traffic, then a keep block at once
      reset_traffic(610);
      wait_cycles(1500);
      to_reset_point(0);
      assert_resets(1, 0);
      release_resets();
      void'(add_block(bg1_desc(9216, 8, 1, KEEP, 650)));
      void'(add_block(small_desc(96, 2, 1, KEEP, 651)));
      wait_idle();
      expect_count();
      expect_error(0, 0);
      expect_read(A_SCRATCH, 0);

      // cfg reset alone in mid-traffic, the datapath runs on
      write(A_SCRATCH, 32'hcafe0001);
      reset_traffic(620);
      wait_cycles(1200);
      resets(0, 1);
      start_write(A_SCRATCH, 32'hcafe0002, 4'hf);
      wait_write(resp);
      wait_idle();
      expect_count();
      expect_read(A_SCRATCH, 32'hcafe0002);
      expect_error(0, 0);

      // both in mid-traffic, with a store read held back
      read_hold = 400;
      reset_traffic(630);
      wait_cycles(2200);
      to_reset_point(1);
      assert_resets(1, 1);
      release_resets();
      read_hold = 0;
      start_read(A_BLOCK_COUNT);
      void'(add_block(bg1_desc(9216, 8, 2, KEEP, 650)));
      void'(add_block(small_desc(64, 1, 3, KEEP, 651)));
      wait_read(data, resp);
      if (resp !== OKAY || data !== 0)
        fail($sformatf("BLOCK_COUNT after both resets: response %0d value %0d", resp, data));
      wait_idle();
      expect_count();
      expect_error(0, 0);

      // core reset at random points of the traffic
      for (int k = 0; k < 3; k++) begin
        reset_traffic(640 + 3 * k);
        wait_cycles(200 + $urandom_range(3000));
        resets(1, 0);
        void'(add_block(small_desc(96, 4, k, FLUSH, 660 + k)));
        wait_idle();
        expect_count();
        expect_error(0, 0);
      end
    endtask

  endclass

endpackage
