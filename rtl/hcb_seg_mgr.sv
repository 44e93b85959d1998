// Code block order, segment use, store read ordering and the combine counts.
module hcb_seg_mgr
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BLOCK RECORDS
  input  logic blk_valid,
  output logic blk_ready,
  input  block_t blk,
  input  logic front_busy,   // a descriptor or record is held before the records

  // FRONT END
  output logic fe_start,
  input  logic fe_ready,
  output block_t fe_blk,
  output logic fe_seg,
  output logic fe_drop,
  input  logic fe_done,
  input  logic fe_framing,
  input  logic [TAG_W-1:0] fe_tag,

  // COMBINE COUNTS
  input  logic [ROWS-1:0] push,
  input  logic [ROWS-1:0] push_seg,
  input  logic [ROWS-1:0][2:0] push_bank,
  input  logic [BANKS-1:0] wr_done,
  input  logic [BANKS-1:0] wr_done_seg,

  // FLUSH
  output logic fl_valid,
  output logic fl_seg,
  output logic fl_all,

  // SEGMENT PORT
  output logic rdreq_valid,
  input  logic rdreq_ready,
  output logic [TAG_W-1:0] rdreq_tag,
  output logic [DRAIN_W-1:0] rdreq_beats,
  output logic fill_start,
  input  logic fill_ready,
  output logic fill_seg,
  output logic fill_large_ncb,
  input  logic fill_done,
  output logic drain_start,
  input  logic drain_ready,
  output logic drain_seg,
  output logic drain_large_ncb,
  output logic [POS_W-1:0] drain_ncb,
  output logic [DRAIN_W-1:0] drain_beats,
  output logic [TAG_W-1:0] drain_tag,
  input  logic drain_done,
  output logic [1:0][BANKS-1:0] bank_clear,   // no combine write left for the bank in the segment

  // EVENTS
  output logic ev_reject,
  output logic [TAG_W-1:0] ev_reject_tag,
  output logic ev_framing,
  output logic [TAG_W-1:0] ev_framing_tag,
  output logic ev_retire,
  output logic idle
);

  localparam int DEPTH = 4;                  // blocks from acceptance to retirement
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W = INDEX_W + 1;
  localparam int COUNT_W = 7;              // words of one bank between push and write-back, at most about 45

  // ===========================================================================
  // BLOCK QUEUE
  // ===========================================================================

  // A block takes an entry from acceptance to retirement, except for the blocks without beats
  // kept in the runs below. Each stage walks the queue in order with its own pointer and steps
  // over the blocks it has nothing to do for.
  logic [DEPTH-1:0][TAG_W-1:0] entry_tag;
  logic [DEPTH-1:0] entry_output;    // accepted flush or keep
  logic [DEPTH-1:0] entry_keep;      // accepted keep
  logic [DEPTH-1:0] entry_flush;
  logic [DEPTH-1:0] entry_beats;     // carries LLR beats
  logic [DEPTH-1:0] entry_reject;
  logic [DEPTH-1:0] entry_large;
  logic [DEPTH-1:0] entry_seg;
  logic [DEPTH-1:0][POS_W-1:0] entry_ncb;
  logic [DEPTH-1:0][DRAIN_W-1:0] entry_drain_beats;
  logic [DEPTH-1:0][DEPTH-1:0] entry_same_tag;   // tags of entries i and j are equal

  // Phases
  logic [DEPTH-1:0] prepared;        // flushed, or filled from the store
  logic [DEPTH-1:0] combined;        // front end done
  logic [DEPTH-1:0] draining;        // drain started
  logic [DEPTH-1:0] drained;

  // Blocks without beats that arrive behind an entry take none of their own. They are counted on the newest
  // entry and retire after it, one a cycle.
  localparam int RUN_W = 10;                 // longer than the port can deliver during one long block
  logic [DEPTH-1:0][RUN_W-1:0] run_count;
  logic [DEPTH-1:0] run_rejected;            // the run holds a rejected block
  logic [DEPTH-1:0][RUN_W-1:0] run_reject;   // place in the run of its last rejected block
  logic [DEPTH-1:0][TAG_W-1:0] run_tag;      // and that block's tag
  logic head_done;                           // the head block has retired, its run follows

  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] prep_ptr;
  logic [PTR_W-1:0] fe_ptr;
  logic [PTR_W-1:0] drain_ptr;

  function automatic logic [PTR_W-1:0] position(input logic [PTR_W-1:0] pointer, input logic [PTR_W-1:0] base);
    return pointer - base;
  endfunction

  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] prep_index;
  logic [INDEX_W-1:0] fe_index;
  logic [INDEX_W-1:0] drain_index;
  logic [INDEX_W-1:0] head_index;
  logic read_here;
  logic prep_here;
  logic fe_here;
  logic drain_here;
  logic head_here;

  assign read_index = read_ptr[INDEX_W-1:0];
  assign prep_index = prep_ptr[INDEX_W-1:0];
  assign fe_index = fe_ptr[INDEX_W-1:0];
  assign drain_index = drain_ptr[INDEX_W-1:0];
  assign head_index = head[INDEX_W-1:0];
  assign read_here = read_ptr != tail;
  assign prep_here = prep_ptr != tail;
  assign fe_here = fe_ptr != tail;
  assign drain_here = drain_ptr != tail;
  assign head_here = head != tail;

  // Position of entry i counted from the head
  logic [DEPTH-1:0][INDEX_W-1:0] age;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    assign age[i] = INDEX_W'(i) - head_index;
  end

  logic [PTR_W-1:0] read_position;
  logic [PTR_W-1:0] prep_position;
  logic [PTR_W-1:0] fe_position;

  assign read_position = position(read_ptr, head);
  assign prep_position = position(prep_ptr, head);
  assign fe_position = position(fe_ptr, head);

  logic [DEPTH-1:0] before_read;
  logic [DEPTH-1:0] before_prep;

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    assign before_read[i] = PTR_W'(age[i]) < read_position;
    assign before_prep[i] = PTR_W'(age[i]) < prep_position;
  end

  // ===========================================================================
  // ACCEPTANCE
  // ===========================================================================

  // Records of blocks with beats wait here for the front end, the oldest at the head
  localparam int RECORDS = 2;

  block_t record_head;
  block_t record_next;
  logic [1:0] record_count;
  logic record_push;
  logic record_pop;

  logic accept;
  logic accept_entry;
  logic accept_run;
  logic accept_output;
  logic accept_large;
  logic next_seg;
  logic [INDEX_W-1:0] tail_index;
  logic [INDEX_W-1:0] newest_index;
  logic newest_head;
  logic run_open;

  assign tail_index = tail[INDEX_W-1:0];
  assign newest_index = tail_index - 1'b1;
  assign newest_head = position(tail, head) == PTR_W'(1);
  assign blk_ready = (position(tail, head) != PTR_W'(DEPTH)) & (record_count != 2'(RECORDS));
  assign accept = blk_valid & blk_ready;

  // A block without beats has no output either. It joins the run of the newest entry unless that run is full
  // or already retiring, and then takes an entry of its own.
  assign run_open = head_here & (run_count[newest_index] != '1) & ~(newest_head & head_done);
  assign accept_run = accept & ~blk.has_beats & run_open;
  assign accept_entry = accept & ~accept_run;
  assign accept_output = ~blk.reject & ~blk.skip;
  assign accept_large = blk.large_ncb;
  assign record_push = accept & blk.has_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seg <= 1'b0;
    end else if (accept & accept_output) begin
      next_seg <= accept_large | ~next_seg;
    end
  end

  // A block that joins a run also writes the free entry at the tail. That is harmless and keeps the record
  // fields off the gate enable.
  logic entry_gclk;

  hcb_clock_gate u_entry_gate (
    .clk(clk),
    .enable(accept),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    if (!rst_n) begin
      entry_tag <= '0;
      entry_output <= '0;
      entry_keep <= '0;
      entry_flush <= '0;
      entry_beats <= '0;
      entry_reject <= '0;
      entry_large <= '0;
      entry_seg <= '0;
      entry_ncb <= '0;
      entry_drain_beats <= '0;
      entry_same_tag <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        entry_same_tag[tail_index][j] <= (INDEX_W'(j) == tail_index) | (blk.tag == entry_tag[j]);
        entry_same_tag[j][tail_index] <= (INDEX_W'(j) == tail_index) | (blk.tag == entry_tag[j]);
      end
      entry_tag[tail_index] <= blk.tag;
      entry_output[tail_index] <= accept_output;
      entry_keep[tail_index] <= accept_output & blk.keep;
      entry_flush[tail_index] <= accept_output & blk.flush;
      entry_beats[tail_index] <= blk.has_beats;
      entry_reject[tail_index] <= blk.reject;
      entry_large[tail_index] <= accept_output & accept_large;
      entry_seg[tail_index] <= accept_large ? 1'b0 : next_seg;
      entry_ncb[tail_index] <= blk.ncb;
      entry_drain_beats[tail_index] <= blk.drain_beats;
    end
  end

  // Runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= '0;
      run_rejected <= '0;
      run_reject <= '0;
      run_tag <= '0;
    end else if (accept_entry) begin
      run_count[tail_index] <= '0;
      run_rejected[tail_index] <= 1'b0;
    end else if (accept_run) begin
      run_count[newest_index] <= run_count[newest_index] + 1'b1;
      if (blk.reject) begin
        run_rejected[newest_index] <= 1'b1;
        run_reject[newest_index] <= run_count[newest_index];
        run_tag[newest_index] <= blk.tag;
      end
    end
  end

  // The head record is a register of its own and feeds the front end directly, because a
  // select between two records there put a 200-load mux on the path into the front end.
  logic head_load;
  logic head_from_next;   // record_next holds a record, own flop to keep load off blk_ready
  logic next_load;
  logic head_gclk;
  logic next_gclk;

  assign head_load = (record_push & ((record_count == 2'd0) | ((record_count == 2'd1) & record_pop)))
                     | (record_pop & head_from_next);
  assign next_load = record_push & (record_count == 2'd1) & ~record_pop;

  hcb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(head_gclk)
  );

  hcb_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(next_gclk)
  );

  // No reset and no load enable: a record is read only after it has been written, and the
  // gates alone keep the 200-bit records off the late acceptance term.
  always_ff @(posedge head_gclk) begin
    record_head <= head_from_next ? record_next : blk;
  end

  always_ff @(posedge next_gclk) begin
    record_next <= blk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_from_next <= 1'b0;
    end else if (next_load) begin
      head_from_next <= 1'b1;
    end else if (record_pop) begin
      head_from_next <= 1'b0;
    end
  end

  // ===========================================================================
  // COMBINE COUNTS
  // ===========================================================================

  // Pushes and write-backs are registered once on arrival, and counted per segment and bank. fe_done comes at least
  // one cycle after a row's last push and is registered into the phase, so a block is never seen as combined while
  // one of its words is still on its way into a count.
  logic [ROWS-1:0] push_q;
  logic [ROWS-1:0] push_seg_q;
  logic [ROWS-1:0][2:0] push_bank_q;
  logic [BANKS-1:0] done_q;
  logic [BANKS-1:0] done_seg_q;
  logic [1:0][BANKS-1:0][COUNT_W-1:0] count;
  logic [1:0][BANKS-1:0][COUNT_W-1:0] count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= '0;
      push_seg_q <= '0;
      push_bank_q <= '0;
      done_q <= '0;
      done_seg_q <= '0;
    end else begin
      push_q <= push;
      push_seg_q <= push_seg;
      push_bank_q <= push_bank;
      done_q <= wr_done;
      done_seg_q <= wr_done_seg;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [3:0] pushes;
        pushes = '0;
        for (int r = 0; r < ROWS; r++) begin
          pushes = pushes + 4'(push_q[r] & (push_seg_q[r] == 1'(s)) & (push_bank_q[r] == 3'(b)));
        end
        count_next[s][b] = count[s][b] + COUNT_W'(pushes) - COUNT_W'(done_q[b] & (done_seg_q[b] == 1'(s)));
      end
    end
  end

  // The drain reads a bank of its segment only once the bank's count is zero, so a drain read never passes a
  // combine write of its block. The drain starts as soon as the front end is done with the block, and its
  // first beat waits for banks 0 and 1 alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      bank_clear <= '1;
    end else begin
      count <= count_next;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_clear[s][b] <= count_next[s][b] == '0;
        end
      end
    end
  end

  // ===========================================================================
  // STORE READ REQUESTS
  // ===========================================================================

  // A keep block's read goes out at most one block past the next block to start on the front
  // end, so up to two blocks ahead of the one combining, and only once every earlier block
  // with its tag has drained, so that the store holds that block's last write.
  logic read_window;
  logic read_clear;
  logic read_step;
  logic [DEPTH-1:0] same_tag_busy;

  // Tags are compared once at acceptance, so read_clear sees a one-bit select here
  for (genvar i = 0; i < DEPTH; i++) begin : g_same_tag
    assign same_tag_busy[i] = before_read[i] & entry_output[i] & ~drained[i] & entry_same_tag[read_index][i];
  end

  assign read_window = read_position <= fe_position + PTR_W'(1);
  assign read_clear = read_here & entry_keep[read_index] & read_window & ~|same_tag_busy;
  assign read_step = read_here & (~entry_keep[read_index] | (rdreq_valid & rdreq_ready));

  // The request fields follow the entry at the read pointer while no request is up, so that
  // the late read_clear term loads one flop and not the whole request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdreq_valid <= 1'b0;
      rdreq_tag <= '0;
      rdreq_beats <= '0;
    end else if (rdreq_valid) begin
      rdreq_valid <= ~rdreq_ready;
    end else begin
      rdreq_valid <= read_clear;
      rdreq_tag <= entry_tag[read_index];
      rdreq_beats <= entry_drain_beats[read_index];
    end
  end

  // ===========================================================================
  // SEGMENT PREPARATION
  // ===========================================================================

  // A flush waits for the drain of every earlier block in its segments to end. A fill may
  // start once the drain before it in its segment has started, and then runs behind it.
  // Large blocks, and blocks after a large one, wait for the drain to end.
  logic [DEPTH-1:0] prep_blocked;
  logic prep_flush;
  logic prep_fill;
  logic prep_step;
  logic [INDEX_W-1:0] fill_entry;
  logic filling;

  for (genvar i = 0; i < DEPTH; i++) begin : g_prep
    logic shared;
    logic strict;

    assign shared = entry_large[prep_index] | entry_large[i] | (entry_seg[i] == entry_seg[prep_index]);
    assign strict = entry_flush[prep_index] | entry_large[prep_index] | entry_large[i];
    assign prep_blocked[i] = before_prep[i] & entry_output[i] & shared & ~(strict ? drained[i] : draining[i]);
  end

  assign prep_flush = prep_here & entry_flush[prep_index] & ~|prep_blocked;
  assign prep_fill = prep_here & entry_keep[prep_index] & ~|prep_blocked & (read_position > prep_position);
  assign prep_step = prep_here & (~entry_output[prep_index] | prep_flush | (fill_start & fill_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      fl_seg <= 1'b0;
      fl_all <= 1'b0;
    end else begin
      fl_valid <= prep_flush;
      fl_seg <= entry_seg[prep_index];
      fl_all <= entry_large[prep_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_seg <= 1'b0;
      fill_large_ncb <= 1'b0;
      fill_entry <= '0;
      filling <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_start <= ~fill_ready;
      end else begin
        fill_start <= prep_fill;
        fill_seg <= entry_seg[prep_index];
        fill_large_ncb <= entry_large[prep_index];
      end
      if (fill_start & fill_ready) begin
        fill_entry <= prep_index;
        filling <= 1'b1;
      end else if (fill_done) begin
        filling <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // FRONT END
  // ===========================================================================

  // One block at a time, in order. A rejected block with beats goes with drop set, so that
  // its beats are taken and dropped. The next start is raised while the front end still
  // works on the block before, since the front end is ready again only from the cycle of its
  // fe_done. That saves two cycles between blocks.
  logic fe_busy;
  logic fe_step;
  logic fe_go;
  logic [INDEX_W-1:0] fe_entry;

  assign fe_go = fe_here & entry_beats[fe_index] & ~fe_start & (entry_reject[fe_index] | prepared[fe_index]);
  assign fe_step = fe_here & (~entry_beats[fe_index] | (fe_start & fe_ready));
  assign record_pop = fe_start & fe_ready;
  assign fe_blk = record_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_start <= 1'b0;
      fe_seg <= 1'b0;
      fe_drop <= 1'b0;
      fe_busy <= 1'b0;
      fe_entry <= '0;
    end else begin
      if (fe_start) begin
        fe_start <= ~fe_ready;
      end else if (fe_go) begin
        fe_start <= 1'b1;
        fe_seg <= entry_seg[fe_index];
        fe_drop <= entry_reject[fe_index];
      end
      if (fe_start & fe_ready) begin
        fe_busy <= 1'b1;
        fe_entry <= fe_index;
      end else if (fe_done) begin
        fe_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // DRAIN
  // ===========================================================================

  // A block may drain once the front end is done with it. The segment port holds each bank's reads back until
  // bank_clear shows the block's writes to that bank done. The drain fields follow the entry at the drain pointer
  // while no start is up.
  logic drain_go;
  logic drain_step;
  logic [INDEX_W-1:0] drain_entry;

  assign drain_go = drain_here & entry_output[drain_index] & combined[drain_index] & ~drain_start;
  assign drain_step = drain_here & (~entry_output[drain_index] | (drain_start & drain_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_seg <= 1'b0;
      drain_large_ncb <= 1'b0;
      drain_ncb <= '0;
      drain_beats <= '0;
      drain_tag <= '0;
      drain_entry <= '0;
    end else begin
      if (drain_start) begin
        drain_start <= ~drain_ready;
      end else begin
        drain_start <= drain_go;
        drain_seg <= entry_seg[drain_index];
        drain_large_ncb <= entry_large[drain_index];
        drain_ncb <= entry_ncb[drain_index];
        drain_beats <= entry_drain_beats[drain_index];
        drain_tag <= entry_tag[drain_index];
      end
      if (drain_start & drain_ready) begin
        drain_entry <= drain_index;
      end
    end
  end

  // ===========================================================================
  // RETIREMENT
  // ===========================================================================

  // The oldest block retires once every stage has passed it: a block with output when its
  // drain has ended, a dropped block when the front end is done, a skip at once. Its run then
  // retires one block a cycle, and the entry is freed after the run.
  logic retire;
  logic retire_ready;
  logic retire_run;
  logic run_end;
  logic free_head;
  logic [RUN_W-1:0] run_retired;

  always_comb begin
    if (entry_output[head_index]) begin
      retire_ready = drained[head_index];
    end else if (entry_beats[head_index]) begin
      retire_ready = combined[head_index];
    end else begin
      retire_ready = 1'b1;
    end
  end

  assign retire = head_here & ~head_done & retire_ready
                  & (read_ptr != head) & (prep_ptr != head) & (fe_ptr != head) & (drain_ptr != head);
  assign run_end = run_retired == run_count[head_index];
  assign retire_run = head_done & ~run_end;

  // A head that is also the newest entry stays a cycle after it retires, even with an empty run,
  // because a block can join its run in the cycle in which it retires.
  assign free_head = (retire & (run_count[head_index] == '0) & ~newest_head) | (head_done & run_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      run_retired <= '0;
    end else if (free_head) begin
      head_done <= 1'b0;
      run_retired <= '0;
    end else begin
      head_done <= head_done | retire;
      run_retired <= run_retired + RUN_W'(retire_run);
    end
  end

  // ===========================================================================
  // POINTERS AND PHASES
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      read_ptr <= '0;
      prep_ptr <= '0;
      fe_ptr <= '0;
      drain_ptr <= '0;
    end else begin
      if (accept_entry) begin
        tail <= tail + 1'b1;
      end
      if (free_head) begin
        head <= head + 1'b1;
      end
      if (read_step) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (prep_step) begin
        prep_ptr <= prep_ptr + 1'b1;
      end
      if (fe_step) begin
        fe_ptr <= fe_ptr + 1'b1;
      end
      if (drain_step) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= '0;
      combined <= '0;
      draining <= '0;
      drained <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (accept & (tail_index == INDEX_W'(i))) begin
          prepared[i] <= 1'b0;
          combined[i] <= 1'b0;
          draining[i] <= 1'b0;
          drained[i] <= 1'b0;
        end else begin
          if ((prep_flush & (prep_index == INDEX_W'(i))) | (fill_done & filling & (fill_entry == INDEX_W'(i)))) begin
            prepared[i] <= 1'b1;
          end
          if (fe_done & fe_busy & (fe_entry == INDEX_W'(i))) begin
            combined[i] <= 1'b1;
          end
          if (drain_start & drain_ready & (drain_index == INDEX_W'(i))) begin
            draining[i] <= 1'b1;
          end
          if (drain_done & draining[i] & ~drained[i] & (drain_entry == INDEX_W'(i))) begin
            drained[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // EVENTS AND IDLE
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_retire <= 1'b0;
      ev_reject <= 1'b0;
      ev_reject_tag <= '0;
      ev_framing <= 1'b0;
      ev_framing_tag <= '0;
      idle <= 1'b1;
    end else begin
      ev_retire <= retire | retire_run;
      ev_reject <= (retire & entry_reject[head_index])
                   | (retire_run & run_rejected[head_index] & (run_retired == run_reject[head_index]));
      ev_reject_tag <= head_done ? run_tag[head_index] : entry_tag[head_index];
      ev_framing <= fe_done & fe_framing;
      ev_framing_tag <= fe_tag;
      idle <= ~head_here & ~blk_valid & ~front_busy;
    end
  end

  // CHECKS
  // The checks start once the reset has been seen, because the state before it is arbitrary.
  // The flag feeds nothing but the checks, so synthesis drops it.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          a_count_low: assert (!(count[s][b] == '0 && count_next[s][b] == '1));
          a_count_high: assert (count[s][b] < COUNT_W'(64));
        end
      end
      a_fe_done_owner: assert (!(fe_done && !fe_busy));
      a_fe_after_done: assert (!(fe_start && fe_ready && fe_busy && !fe_done));
      a_fill_done_owner: assert (!(fill_done && !filling));
      a_record_match: assert (!(fe_start && record_count == '0));
      a_run_kept: assert (!(accept_run && free_head && newest_head));
    end
  end

endmodule
