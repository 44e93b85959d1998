// Shared state of the HCB testbench: code blocks in flight, scoreboard and store contents.
package hcb_tb_pkg;
  import hcb_model::*;

  // PORTS OF THE SCOREBOARD
  localparam int DEC = 0;
  localparam int STORE = 1;

  // REGISTERS
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERROR = 12'h00c;
  localparam logic [11:0] A_BLOCK_COUNT = 12'h010;
  localparam logic [11:0] A_ERROR_TAG = 12'h014;
  localparam logic [11:0] A_SCRATCH = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h48434201;
  localparam int E_DESC_REJECT = 1;
  localparam int E_FRAMING = 2;
  localparam int E_STORE = 4;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ACTIONS
  localparam int FLUSH = 0;
  localparam int KEEP = 1;
  localparam int SKIP = 2;

  // FRAMING OF A BLOCK ON THE LLR PORT
  localparam int FRAME_OK = 0;
  localparam int FRAME_EARLY_LAST = 1;   // llr_last before beat ceil(E/16)
  localparam int FRAME_NO_LAST = 2;      // extra beats after beat ceil(E/16), llr_last on the final one
  localparam int FRAME_CUT = 3;          // the next block's llr_first cuts this one
  localparam int FRAME_NO_FIRST = 4;     // llr_first missing on the first beat
  localparam int FRAME_NO_END = 5;       // no llr_last on any beat, extra beats included

  // LLR VALUES
  localparam int LLR_FULL = 0;           // -32 to 31
  localparam int LLR_SMALL = 1;          // -3 to 3, no saturation
  localparam int LLR_EXTREME = 2;        // -32 or 31

  // RUN STATE
  real period_ns = 0.909;
  int reset_epoch = 0;
  longint cycle = 0;                     // core_clk edges since time zero
  int errors = 0;
  bit quiet_check = 0;                   // judge port levels in reset
  longint last_progress = 0;             // last handshake on a datapath port
  logic core_rst_level = 1;
  logic cfg_rst_level = 1;
  event core_edge;
  event cfg_edge;

  // DEMAPPER
  int llr_gap_percent = 0;
  int desc_gap_percent = 0;
  int desc_taken = 0;                    // descriptors taken since the last core reset
  longint last_desc_cycle = -1;
  bit source_busy = 0;                   // a descriptor or beat on the port
  bit stream_open = 0;                   // the latest queued beat has no llr_last

  // DECODER
  int dec_stall_percent = 0;
  int dec_long_stall_permille = 0;       // chance that a stall of 50 to 400 cycles starts
  longint dec_first_valid = -1;          // first dec_valid since the marker was cleared

  // STORE
  int read_latency = 32;                 // cycles from request to the first read beat
  int read_hold = 0;                     // extra cycles before each answer
  int read_gap_percent = 0;
  int req_stall_percent = 0;
  int wr_stall_percent = 0;
  int wr_long_stall_permille = 0;
  bit inject_unrequested = 0;            // a beat while no request is outstanding
  bit inject_wrong_tag = 0;              // a beat with another tag ahead of the next answer
  bit inject_early_last = 0;             // hs_rd_last on the first beat of the next answer
  bit inject_missing_last = 0;           // no hs_rd_last on the last beat of the next answer
  int injected = 0;                      // fault beats taken
  int fault_tag = 0;

  // AXI MASTER
  int bready_stall_percent = 0;
  int rready_stall_percent = 0;
  longint cfg_cycle = 0;
  bit wr_busy = 0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  int aw_wait = 0;
  int w_wait = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit b_done = 0;
  logic [1:0] b_resp = '0;
  longint aw_cycle = -1;                 // cfg edge that took AW and W
  longint b_core_cycle = -1;             // core edge of the write response
  longint response_cycle = -1;           // cfg edge of the latest B or R
  bit rd_busy = 0;
  logic [11:0] rd_addr = '0;
  int ar_wait = 0;
  bit ar_done = 0;
  bit r_done = 0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_data = '0;
  longint ar_cycle = -1;
  int caught_slverr = 0;                 // accesses ended by a core reset
  int caught_okay = 0;                   // accesses that ended before the reset was seen

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // CODE BLOCK
  class tb_block;
    int id;
    int epoch;                 // core resets before the block was made
    cb_t cb;
    logic [127:0] desc;
    byte llr[];                // LLR n in rate-matched transmission order
    int framing;
    int cut_beat;              // beat of the framing fault
    int extra_beats;
    int delivered;             // LLRs that reach the buffer
    bit beats_held;            // its beats are not offered yet
    bit desc_held;             // its descriptor is not offered yet
    bit output_expected;
    int prev_output;           // block with output before this one
    bit read_expected;
    byte start[];
    bit start_known;
    hcb_combine result;
    longint desc_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint read_valid_cycle;
    longint read_end_cycle;    // last store read beat taken
    longint out_first_cycle[2];
    longint out_last_cycle[2];
    int out_beats[2];
    longint out_prev_cycle[2];
    int out_gap_max[2];        // longest idle run between two output beats

    function new(int block_id, desc_t d);
      id = block_id;
      epoch = reset_epoch;
      cb = derive(d);
      desc = pack(d);
      framing = FRAME_OK;
      cut_beat = 0;
      extra_beats = 0;
      output_expected = (cb.reject == 0) && (d.flush || d.keep);
      read_expected = (cb.reject == 0) && d.keep;
      start_known = 0;
      desc_cycle = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      read_valid_cycle = -1;
      read_end_cycle = -1;
      out_first_cycle = '{-1, -1};
      out_last_cycle = '{-1, -1};
      out_beats = '{0, 0};
      out_prev_cycle = '{-1, -1};
      out_gap_max = '{0, 0};
      llr = new[d.e];
      delivered = d.e;
      beats_held = 0;
      desc_held = 0;
    endfunction

    function void fill_llr(int mode);
      foreach (llr[n]) begin
        case (mode)
          LLR_SMALL: llr[n] = byte'(int'($urandom_range(6)) - 3);
          LLR_EXTREME: llr[n] = $urandom_range(1) ? 8'sd31 : -8'sd32;
          default: llr[n] = byte'(int'($urandom_range(63)) - 32);
        endcase
      end
    endfunction

    // Start values from the store beats of the block's tag
    function void set_start(ref logic [255:0] beats[$]);
      start = new[cb.ncb];
      for (int q = 0; q < cb.ncb; q++)
        start[q] = byte'(beats[q / 32][8 * (q % 32) +: 8]);
      start_known = 1;
      compute();
    endfunction

    function void set_flush_start();
      start = new[cb.ncb];
      foreach (start[q])
        start[q] = 0;
      start_known = 1;
      compute();
    endfunction

    function void compute();
      result = new(cb);
      result.run(start, llr, delivered);
    endfunction
  endclass

  // LLR BEAT
  typedef struct {
    logic [95:0] data;
    bit first;
    bit last;
    int block;                 // -1 for a beat that belongs to no descriptor
    bit block_first;
    bit block_final;           // the block's last LLR beat
    bit early;                 // may be taken ahead of its descriptor
  } beat_t;

  tb_block blocks[$];          // every block since time zero
  int desc_queue[$];           // blocks whose descriptors wait for the port
  beat_t beat_queue[$];        // beats waiting for the port
  int out_queue[2][$];         // blocks with output, per port, in order
  int read_queue[$];           // keep blocks waiting for their store read request
  longint out_beats_total[2] = '{0, 0};
  longint beats_checked[2] = '{0, 0};  // every output beat compared with the model
  longint max_lead = 0;                  // largest beat lead of one output port over the other
  int last_output = -1;                  // latest block with output since the last core reset

  // STORE CONTENTS
  // Unwritten beats read as a fixed pattern of their tag and beat.
  logic [255:0] store_mem[int];

  function automatic logic [255:0] store_read(int tag, int beat);
    logic [255:0] word;
    int key;
    key = tag * 1024 + beat;
    if (store_mem.exists(key))
      return store_mem[key];
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = (tag * 32'h9e3779b1) ^ (beat * 32'h85ebca6b) ^ (i * 32'hc2b2ae35) ^ 32'h5bd1e995;
    return word;
  endfunction

  function automatic void store_write(int tag, int beat, logic [255:0] word);
    store_mem[tag * 1024 + beat] = word;
  endfunction

  // Datapath state is dropped by a core reset, the store keeps its contents
  function automatic void core_reset_flush();
    reset_epoch++;
    desc_queue.delete();
    beat_queue.delete();
    out_queue[DEC].delete();
    out_queue[STORE].delete();
    read_queue.delete();
    out_beats_total = '{0, 0};
    last_output = -1;
    stream_open = 0;
  endfunction

  function automatic bit datapath_empty();
    return desc_queue.size() == 0 && beat_queue.size() == 0 && out_queue[DEC].size() == 0
           && out_queue[STORE].size() == 0 && read_queue.size() == 0;
  endfunction

  // SCOREBOARD
  // One output beat on the decoder or store write port
  function automatic void check_output(int port, logic [255:0] data, bit first, bit last, int tag, longint valid_cycle);
    string name;
    tb_block b;
    int beat;
    int misses;
    longint lead;
    name = (port == DEC) ? "dec" : "hs_wr";
    if (out_queue[port].size() == 0) begin
      fail($sformatf("%s beat with no code block expected, tag %0d", name, tag));
      return;
    end
    b = blocks[out_queue[port][0]];
    beat = b.out_beats[port];

    // order against the LLR port and the block before
    if (beat == 0) begin
      b.out_first_cycle[port] = valid_cycle;
      if (b.last_beat_cycle < 0 || valid_cycle <= b.last_beat_cycle)
        fail($sformatf("%s output of block %0d before its last LLR beat was taken", name, b.id));
      if (b.prev_output >= 0)
        for (int p = 0; p < 2; p++)
          if (blocks[b.prev_output].out_last_cycle[p] < 0 || blocks[b.prev_output].out_last_cycle[p] >= valid_cycle)
            fail($sformatf("%s output of block %0d before block %0d had ended on %s", name, b.id, b.prev_output,
                           (p == DEC) ? "dec" : "hs_wr"));
    end

    if (!b.start_known) begin
      fail($sformatf("%s output of keep block %0d before its store read", name, b.id));
      b.set_flush_start();
    end
    if (tag != b.cb.d.tag)
      fail($sformatf("%s beat %0d of block %0d: tag %0d, expected %0d", name, beat, b.id, tag, b.cb.d.tag));
    if (first != (beat == 0))
      fail($sformatf("%s beat %0d of block %0d: first %0d", name, beat, b.id, first));
    if (last != (beat == b.cb.drain_beats - 1))
      fail($sformatf("%s beat %0d of block %0d: last %0d", name, beat, b.id, last));
    misses = b.result.beat_misses(beat, data);
    if (misses != 0) begin
      int i;
      int q;
      for (i = 0; i < 32; i++)
        if (misses[i])
          break;
      q = 32 * beat + i;
      fail($sformatf("%s beat %0d of block %0d (tag %0d): position %0d is %0d, expected %0d to %0d, %0d bytes wrong",
                     name, beat, b.id, tag, q, $signed(data[8*i +: 8]),
                     (q < b.cb.ncb) ? b.result.lo[q] : 0, (q < b.cb.ncb) ? b.result.hi[q] : 0, $countones(misses)));
    end

    if (beat > 0 && cycle - b.out_prev_cycle[port] - 1 > b.out_gap_max[port])
      b.out_gap_max[port] = int'(cycle - b.out_prev_cycle[port] - 1);
    b.out_prev_cycle[port] = cycle;
    b.out_beats[port]++;
    beats_checked[port]++;
    out_beats_total[port]++;
    lead = out_beats_total[DEC] - out_beats_total[STORE];
    if (lead < 0)
      lead = -lead;
    if (lead > 8 && lead > max_lead)
      fail($sformatf("decoder and store write ports are %0d and %0d beats on, %0d apart", out_beats_total[DEC],
                     out_beats_total[STORE], lead));
    if (lead > max_lead)
      max_lead = lead;
    if (beat == b.cb.drain_beats - 1 || last) begin
      b.out_last_cycle[port] = cycle;
      void'(out_queue[port].pop_front());
    end
  endfunction

endpackage
