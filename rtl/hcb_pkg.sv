// Sizes, descriptor layout and the block record of the HCB.
package hcb_pkg;

  // SIZES
  localparam int ROWS = 8;
  localparam int BANKS = 8;
  localparam int LANES = 16;
  localparam int LLR_W = 6;
  localparam int SOFT_W = 8;
  localparam int POS_W = 15;
  localparam int WORD_W = 11;
  localparam int ADDR_W = 8;
  localparam int BANK_CREDITS = 4;
  localparam int RETURN_DEPTH = 8;
  localparam int BEAT_W = 17;
  localparam int DRAIN_W = 10;
  localparam int TAG_W = 16;
  localparam int SEG_WORDS = 1024;
  localparam int SEG_VALUES = 16384;

  // Largest number of LLRs that row r takes from one beat
  function automatic int row_lanes(input int r);
    case (r)
      0: return 16;
      1: return 8;
      2, 3: return 4;
      4, 5: return 3;
      default: return 2;
    endcase
  endfunction

  // DESCRIPTOR FIELDS
  localparam int D_BG = 0;
  localparam int D_ZC = 1;
  localparam int D_E = 10;
  localparam int D_QM = 30;
  localparam int D_RV = 34;
  localparam int D_TBS = 36;
  localparam int D_C = 60;
  localparam int D_F = 68;
  localparam int D_FLUSH = 82;
  localparam int D_KEEP = 83;
  localparam int D_SKIP = 84;
  localparam int D_TAG = 85;

  // BLOCK RECORD
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic flush;
    logic keep;
    logic skip;
    logic reject;
    logic has_beats;
    logic large_ncb;               // Ncb above 16,384, both segments
    logic [3:0] qm;
    logic [BEAT_W-1:0] beats;
    logic [3:0] last_lanes;
    logic [POS_W-1:0] ncb;
    logic [POS_W-1:0] fstart;
    logic [POS_W-1:0] fend;
    logic [ROWS-1:0][POS_W-1:0] row_start;
    logic [DRAIN_W-1:0] drain_beats;
  } block_t;

endpackage
