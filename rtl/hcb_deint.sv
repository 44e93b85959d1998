// Beat framing and lane to row mapping of one code block at a time.
module hcb_deint
  import hcb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // block start from the segment manager
  input  logic                             fe_start,
  output logic                             fe_ready,
  input  block_t                           fe_blk,
  input  logic                             fe_seg,
  input  logic                             fe_drop,
  output logic                             fe_done,
  output logic                             fe_framing,
  output logic [TAG_W-1:0]                 fe_tag,

  // beats from the LLR port register
  input  logic                             beat_valid,
  output logic                             beat_ready,
  input  logic [LANES*LLR_W-1:0]           beat_data,
  input  logic                             beat_first,
  input  logic                             beat_last,
  output logic                             blk_open,

  // block parameters to the rows
  output logic                             row_load,
  output logic [ROWS-1:0][POS_W-1:0]       row_start,
  output logic [POS_W-1:0]                 row_ncb,
  output logic [POS_W-1:0]                 row_fstart,
  output logic [POS_W-1:0]                 row_fend,
  output logic                             row_seg,
  output logic                             row_large,

  // chunks to the rows
  output logic                             ch_valid,
  input  logic [ROWS-1:0]                  ch_ready,
  output logic [ROWS-1:0][4:0]             ch_count,
  output logic [ROWS-1:0][LANES*LLR_W-1:0] ch_llr,
  output logic                             ch_end,
  input  logic [ROWS-1:0]                  row_idle
);

  // Lane maps, one per Qm and, for Qm 6, per beat phase (beat b starts at LLR 16b, which is 0, 4 or 2 mod 6)
  localparam int MAPS = 7;
  localparam int MAP_Q1 = 0;
  localparam int MAP_Q2 = 1;
  localparam int MAP_Q4 = 2;
  localparam int MAP_Q8 = 3;
  localparam int MAP_Q6_P0 = 4;
  localparam int MAP_Q6_P4 = 5;
  localparam int MAP_Q6_P2 = 6;

  // Lane of slot j of row r under a map, -1 when the slot is unused
  function automatic int map_lane(input int map, input int r, input int j);
    int qm;
    int first;
    int lane;
    case (map)
      MAP_Q1: qm = 1;
      MAP_Q2: qm = 2;
      MAP_Q4: qm = 4;
      MAP_Q8: qm = 8;
      default: qm = 6;
    endcase
    if (r >= qm) return -1;
    case (map)
      MAP_Q6_P4: first = (r + 2) % 6;
      MAP_Q6_P2: first = (r + 4) % 6;
      default: first = r;
    endcase
    lane = first + j * qm;
    if (lane >= LANES) return -1;
    return lane;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    RUN,       // beats go to the rows
    FLUSH      // waiting for the rows to close their words
  } state_t;

  state_t state;
  logic drop;
  logic overrun;                  // beats past ceil(E/16) of an earlier block, dropped up to llr_last
  logic started;                  // a beat of this block has been taken
  logic framing;
  logic [TAG_W-1:0] tag;
  logic [BEAT_W-1:0] beats_left;
  logic last_expected;            // the next beat is beat ceil(E/16)
  logic [3:0] last_lanes;
  logic [MAPS-1:0] map;           // one-hot, for the next beat

  logic all_ready;
  logic end_early;                // llr_first inside the block, the block ends before this beat
  logic take_beat;

  assign fe_ready = state == IDLE;
  assign blk_open = fe_start && fe_ready;

  // The chunk is offered only in a cycle in which every row is ready, so ch_valid also marks the transfer
  assign all_ready = &ch_ready;

  // Beats past ceil(E/16) are dropped apart from the block, so that the block ends at that beat and the next one
  // can open while they still arrive. A beat with llr_first is left in the port register for the next block.
  always_comb begin
    beat_ready = 1'b0;
    end_early = 1'b0;
    ch_valid = 1'b0;
    if (overrun) begin
      beat_ready = !beat_first;
    end else if (state == RUN) begin
      if (beat_valid && started && beat_first) begin
        end_early = drop || all_ready;
      end else begin
        beat_ready = drop || all_ready;
      end
      ch_valid = beat_valid && !drop && all_ready;
    end
  end

  assign take_beat = beat_valid && beat_ready && !overrun;

  // LANE TO ROW MAPPING

  logic [4:0] beat_lanes;
  logic [LANES-1:0] lane_used;
  logic [ROWS-1:0][LANES-1:0] slot_used;
  logic [ROWS-1:0][4:0] count_next;
  logic [ROWS-1:0][LANES*LLR_W-1:0] llr_next;

  assign beat_lanes = (last_expected && last_lanes != 4'd0) ? {1'b0, last_lanes} : 5'd16;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_used[i] = 5'(i) < beat_lanes;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_slot
      logic [MAPS-1:0][LLR_W-1:0] candidate;
      logic [MAPS-1:0] counted;
      logic [LLR_W-1:0] selected;

      for (genvar m = 0; m < MAPS; m++) begin : g_map
        if (j < row_lanes(r) && map_lane(m, r, j) >= 0) begin : g_lane
          assign candidate[m] = map[m] ? beat_data[map_lane(m, r, j)*LLR_W +: LLR_W] : '0;
          assign counted[m] = map[m] && lane_used[map_lane(m, r, j)];
        end else begin : g_none
          assign candidate[m] = '0;
          assign counted[m] = 1'b0;
        end
      end

      always_comb begin
        selected = '0;
        for (int m = 0; m < MAPS; m++) begin
          selected = selected | candidate[m];
        end
      end

      assign llr_next[r][j*LLR_W +: LLR_W] = selected;
      assign slot_used[r][j] = |counted;
    end

    assign count_next[r] = 5'($countones(slot_used[r]));
  end

  // FRAMING

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drop <= 1'b0;
      overrun <= 1'b0;
      started <= 1'b0;
      framing <= 1'b0;
      tag <= '0;
      beats_left <= '0;
      last_expected <= 1'b0;
      last_lanes <= '0;
      map <= '0;
      fe_done <= 1'b0;
      fe_framing <= 1'b0;
      fe_tag <= '0;
    end else begin
      fe_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fe_start) begin
            state <= RUN;
            drop <= fe_drop;
            started <= 1'b0;
            framing <= 1'b0;
            tag <= fe_blk.tag;
            beats_left <= fe_blk.beats;
            last_expected <= fe_blk.beats == BEAT_W'(1);
            last_lanes <= fe_blk.last_lanes;
            case (fe_blk.qm)
              4'd2: map <= MAPS'(1) << MAP_Q2;
              4'd4: map <= MAPS'(1) << MAP_Q4;
              4'd6: map <= MAPS'(1) << MAP_Q6_P0;
              4'd8: map <= MAPS'(1) << MAP_Q8;
              default: map <= MAPS'(1) << MAP_Q1;
            endcase
          end
        end
        RUN: begin
          if (end_early) begin
            state <= FLUSH;
            framing <= 1'b1;
          end else if (take_beat) begin
            started <= 1'b1;
            beats_left <= beats_left - 1'b1;
            last_expected <= beats_left == BEAT_W'(2);
            map <= {map[MAP_Q6_P4], map[MAP_Q6_P0], map[MAP_Q6_P2], map[MAP_Q8:MAP_Q1]};
            if (!started && !beat_first) begin
              framing <= 1'b1;
            end
            if (last_expected != beat_last) begin
              framing <= 1'b1;
            end
            if (last_expected || beat_last) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (&row_idle) begin
            state <= IDLE;
            fe_done <= 1'b1;
            fe_framing <= framing;
            fe_tag <= tag;
          end
        end
        default: state <= IDLE;
      endcase

      // beats past the end
      if (overrun) begin
        overrun <= !(beat_valid && (beat_first || beat_last));
      end else begin
        overrun <= take_beat && last_expected && !beat_last;
      end
    end
  end

  // CHUNK

  assign ch_end = end_early || last_expected || beat_last;
  assign ch_count = end_early ? '0 : count_next;
  assign ch_llr = llr_next;

  // ROW PARAMETERS
  // The rows take their start positions straight from the command as it is accepted. The other parameters are
  // held here for the whole block.

  assign row_load = blk_open && !fe_drop;
  assign row_start = fe_blk.row_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ncb <= '0;
      row_fstart <= '0;
      row_fend <= '0;
      row_seg <= 1'b0;
      row_large <= 1'b0;
    end else if (blk_open) begin
      row_ncb <= fe_blk.ncb;
      row_fstart <= fe_blk.fstart;
      row_fend <= fe_blk.fend;
      row_seg <= fe_seg;
      row_large <= fe_blk.large_ncb;
    end
  end

endmodule
