// Demapper side of the testbench: descriptors and LLR beats.
module hcb_tb_source
  import hcb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [95:0]  llr_data,
  output logic         llr_first,
  output logic         llr_last
);

  int desc_block = -1;
  bit offer;
  beat_t beat;
  bit beat_loaded = 0;

  initial begin
    desc_valid = 0;
    desc_data = '0;
    llr_valid = 0;
    llr_data = '0;
    llr_first = 0;
    llr_last = 0;
    beat = '{data: '0, first: 0, last: 0, block: -1, block_first: 0, block_final: 0, early: 0};
  end

  // DESCRIPTORS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (quiet_check && desc_ready)
        fail("desc_ready high in core reset");
      desc_valid <= 0;
      desc_block = -1;
      desc_taken = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        blocks[desc_block].desc_cycle = cycle;
        last_desc_cycle = cycle;
        desc_taken++;
        last_progress = cycle;
        desc_block = -1;
      end
      offer = 0;
      if (desc_block < 0 && desc_queue.size() > 0)
        if (!blocks[desc_queue[0]].desc_held)
          offer = $urandom_range(99) >= desc_gap_percent;
      if (offer) begin
        desc_block = desc_queue.pop_front();
        desc_valid <= 1;
        desc_data <= blocks[desc_block].desc;
      end else if (desc_block < 0) begin
        desc_valid <= 0;
        desc_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // LLR BEATS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (quiet_check && llr_ready)
        fail("llr_ready high in core reset");
      llr_valid <= 0;
      beat_loaded = 0;
    end else begin
      if (llr_valid && llr_ready) begin
        last_progress = cycle;
        if (beat.block >= 0) begin
          tb_block b;
          b = blocks[beat.block];
          if (!beat.early && (b.desc_cycle < 0 || b.desc_cycle >= cycle))
            fail($sformatf("LLR beat of block %0d taken before its descriptor", b.id));
          if (beat.block_first)
            b.first_beat_cycle = cycle;
          if (beat.block_final)
            b.last_beat_cycle = cycle;
        end
        beat_loaded = 0;
      end
      if (!beat_loaded && beat_queue.size() > 0 && !(beat_queue[0].block >= 0 && blocks[beat_queue[0].block].beats_held)
          && $urandom_range(99) >= llr_gap_percent) begin
        beat = beat_queue.pop_front();
        beat_loaded = 1;
        llr_valid <= 1;
        llr_data <= beat.data;
        llr_first <= beat.first;
        llr_last <= beat.last;
      end else if (!beat_loaded) begin
        llr_valid <= 0;
        llr_data <= {$urandom, $urandom, $urandom};
        llr_first <= $urandom_range(1);
        llr_last <= $urandom_range(1);
      end
    end
  end

  always @(posedge core_clk)
    source_busy <= desc_block >= 0 || beat_loaded;

endmodule
