// HARQ store side of the testbench: read requests, read data and write beats.
module hcb_tb_store
  import hcb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hs_rd_req_valid,
  output logic         hs_rd_req_ready,
  input  logic [15:0]  hs_rd_req_tag,
  input  logic [9:0]   hs_rd_req_beats,
  output logic         hs_rd_valid,
  input  logic         hs_rd_ready,
  output logic [255:0] hs_rd_data,
  output logic [15:0]  hs_rd_tag,
  output logic         hs_rd_last,
  input  logic         hs_wr_valid,
  output logic         hs_wr_ready,
  input  logic [255:0] hs_wr_data,
  input  logic         hs_wr_first,
  input  logic         hs_wr_last,
  input  logic [15:0]  hs_wr_tag
);

  typedef struct {
    int tag;
    int beats;
    int block;
    longint due;
    bit early_last;
    bit missing_last;
  } answer_t;

  answer_t answers[$];
  logic [255:0] answer_data[$][$];
  int answer_beat = 0;
  bit sending = 0;             // hs_rd_valid driven with an answer beat
  bit sending_fault = 0;       // hs_rd_valid driven with a fault beat

  bit req_held = 0;
  logic [15:0] req_held_tag;
  logic [9:0] req_held_beats;
  longint req_since = -1;

  bit wr_held = 0;
  logic [255:0] wr_held_data;
  logic wr_held_first;
  logic wr_held_last;
  logic [15:0] wr_held_tag;
  longint wr_since = -1;
  int wr_beat = 0;
  int wr_stall_left = 0;

  initial begin
    hs_rd_req_ready = 0;
    hs_rd_valid = 0;
    hs_rd_data = '0;
    hs_rd_tag = '0;
    hs_rd_last = 0;
    hs_wr_ready = 0;
    req_held_tag = '0;
    req_held_beats = '0;
    wr_held_data = '0;
    wr_held_first = 0;
    wr_held_last = 0;
    wr_held_tag = '0;
  end

  // Earlier blocks of the same tag must have written their last store beat
  function automatic void check_read_order(tb_block b, longint issued);
    for (int k = b.id - 1; k >= 0; k--) begin
      tb_block earlier;
      earlier = blocks[k];
      if (earlier.epoch != b.epoch)
        break;
      if (earlier.output_expected && earlier.cb.d.tag == b.cb.d.tag)
        if (earlier.out_last_cycle[STORE] < 0 || earlier.out_last_cycle[STORE] >= issued)
          fail($sformatf("store read for block %0d issued before block %0d of tag %0d was written back",
                         b.id, k, b.cb.d.tag));
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (quiet_check && (hs_rd_req_valid || hs_wr_valid || hs_rd_ready))
        fail($sformatf("store port active in core reset: req_valid %b wr_valid %b rd_ready %b",
                       hs_rd_req_valid, hs_wr_valid, hs_rd_ready));
      answers.delete();
      answer_data.delete();
      answer_beat = 0;
      sending = 0;
      sending_fault = 0;
      req_held = 0;
      req_since = -1;
      wr_held = 0;
      wr_since = -1;
      wr_beat = 0;
      hs_rd_valid <= 0;
      hs_rd_req_ready <= 0;
      hs_wr_ready <= 0;
    end else begin
      // WRITE CHANNEL
      if (wr_held) begin
        if (!hs_wr_valid)
          fail("hs_wr_valid dropped before hs_wr_ready");
        else if (hs_wr_data !== wr_held_data || hs_wr_first !== wr_held_first || hs_wr_last !== wr_held_last
                 || hs_wr_tag !== wr_held_tag)
          fail("hs_wr_ output changed while stalled");
      end
      if (hs_wr_valid) begin
        if (wr_since < 0)
          wr_since = cycle;
        if (hs_wr_ready) begin
          last_progress = cycle;
          if (hs_wr_first)
            wr_beat = 0;
          store_write(int'(hs_wr_tag), wr_beat, hs_wr_data);
          wr_beat++;
          check_output(STORE, hs_wr_data, hs_wr_first, hs_wr_last, int'(hs_wr_tag), wr_since);
          wr_held = 0;
          wr_since = -1;
        end else begin
          wr_held = 1;
          wr_held_data = hs_wr_data;
          wr_held_first = hs_wr_first;
          wr_held_last = hs_wr_last;
          wr_held_tag = hs_wr_tag;
        end
      end
      if (wr_stall_left > 0) begin
        wr_stall_left--;
        hs_wr_ready <= 0;
      end else if ($urandom_range(999) < wr_long_stall_permille) begin
        wr_stall_left = 50 + $urandom_range(350);
        hs_wr_ready <= 0;
      end else begin
        hs_wr_ready <= $urandom_range(99) >= wr_stall_percent;
      end

      // READ REQUESTS
      if (req_held) begin
        if (!hs_rd_req_valid)
          fail("hs_rd_req_valid dropped before hs_rd_req_ready");
        else if (hs_rd_req_tag !== req_held_tag || hs_rd_req_beats !== req_held_beats)
          fail("hs_rd_req_ output changed while stalled");
      end
      if (hs_rd_req_valid) begin
        if (req_since < 0)
          req_since = cycle;
        if (hs_rd_req_ready) begin
          last_progress = cycle;
          if (read_queue.size() == 0) begin
            fail($sformatf("store read request for tag %0d with no keep block waiting", hs_rd_req_tag));
          end else begin
            tb_block b;
            answer_t a;
            logic [255:0] data[$];
            data.delete();
            b = blocks[read_queue.pop_front()];
            if (hs_rd_req_tag != b.cb.d.tag[15:0] || hs_rd_req_beats != b.cb.drain_beats[9:0])
              fail($sformatf("store read request tag %0d beats %0d, expected tag %0d beats %0d of block %0d",
                             hs_rd_req_tag, hs_rd_req_beats, b.cb.d.tag, b.cb.drain_beats, b.id));
            if (b.desc_cycle < 0)
              fail($sformatf("store read request for block %0d before its descriptor", b.id));
            check_read_order(b, req_since);
            b.read_valid_cycle = req_since;
            for (int j = 0; j < b.cb.drain_beats; j++)
              data.push_back(store_read(b.cb.d.tag, j));
            b.set_start(data);
            a.tag = b.cb.d.tag;
            a.beats = b.cb.drain_beats;
            a.block = b.id;
            a.due = cycle + read_latency + read_hold;
            a.early_last = inject_early_last && a.beats > 1;
            a.missing_last = inject_missing_last && !a.early_last;
            if (a.early_last)
              inject_early_last = 0;
            if (a.missing_last)
              inject_missing_last = 0;
            answers.push_back(a);
            answer_data.push_back(data);
          end
          req_held = 0;
          req_since = -1;
        end else begin
          req_held = 1;
          req_held_tag = hs_rd_req_tag;
          req_held_beats = hs_rd_req_beats;
        end
      end
      hs_rd_req_ready <= $urandom_range(99) >= req_stall_percent;

      // READ DATA
      if (hs_rd_valid && hs_rd_ready) begin
        last_progress = cycle;
        if (sending_fault) begin
          injected++;
          sending_fault = 0;
        end else if (sending) begin
          answer_beat++;
          if (answer_beat == answers[0].beats) begin
            blocks[answers[0].block].read_end_cycle = cycle;
            answers.pop_front();
            answer_data.pop_front();
            answer_beat = 0;
          end
          sending = 0;
        end
      end
      if (!sending && !sending_fault) begin
        if (inject_unrequested && answers.size() == 0) begin
          inject_unrequested = 0;
          sending_fault = 1;
          fault_tag = $urandom_range(16'hffff);
        end else if (inject_wrong_tag && answers.size() > 0 && answer_beat == 0) begin
          inject_wrong_tag = 0;
          sending_fault = 1;
          fault_tag = answers[0].tag ^ (1 + $urandom_range(16'hfffe));
        end
        if (sending_fault) begin
          hs_rd_valid <= 1;
          hs_rd_tag <= 16'(fault_tag);
          hs_rd_data <= {8{$urandom}};
          hs_rd_last <= 1;
        end else if (answers.size() > 0 && cycle + 1 >= answers[0].due && $urandom_range(99) >= read_gap_percent) begin
          answer_t a;
          a = answers[0];
          sending = 1;
          hs_rd_valid <= 1;
          hs_rd_tag <= 16'(a.tag);
          hs_rd_data <= answer_data[0][answer_beat];
          if (a.early_last)
            hs_rd_last <= (answer_beat == 0);
          else if (a.missing_last)
            hs_rd_last <= 0;
          else
            hs_rd_last <= (answer_beat == a.beats - 1);
        end else begin
          hs_rd_valid <= 0;
          hs_rd_data <= {8{$urandom}};
          hs_rd_tag <= 16'($urandom);
          hs_rd_last <= $urandom_range(1);
        end
      end
    end
  end

endmodule
