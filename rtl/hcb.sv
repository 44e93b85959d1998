// HARQ combining buffer of one LDPC decode pipe.
module hcb
  import hcb_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  // CLOCKS, RESETS AND SCAN
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // LLR PORT
  input  logic llr_valid,
  output logic llr_ready,
  input  logic [LANES*LLR_W-1:0] llr_data,
  input  logic llr_first,
  input  logic llr_last,

  // DESCRIPTOR PORT
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,

  // DECODER PORT
  output logic dec_valid,
  input  logic dec_ready,
  output logic [255:0] dec_data,
  output logic dec_first,
  output logic dec_last,
  output logic [TAG_W-1:0] dec_tag,

  // STORE READ PORT
  output logic hs_rd_req_valid,
  input  logic hs_rd_req_ready,
  output logic [TAG_W-1:0] hs_rd_req_tag,
  output logic [DRAIN_W-1:0] hs_rd_req_beats,
  input  logic hs_rd_valid,
  output logic hs_rd_ready,
  input  logic [255:0] hs_rd_data,
  input  logic [TAG_W-1:0] hs_rd_tag,
  input  logic hs_rd_last,

  // STORE WRITE PORT
  output logic hs_wr_valid,
  input  logic hs_wr_ready,
  output logic [255:0] hs_wr_data,
  output logic hs_wr_first,
  output logic hs_wr_last,
  output logic [TAG_W-1:0] hs_wr_tag,

  // CONTROL PORT
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // RESETS
  // ===========================================================================

  logic core_open;      // port gate, falls with the port
  logic core_reset_n;   // functional, on clock edges
  logic cfg_open;
  logic cfg_reset_n;

  hcb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_gate_n(core_open),
    .rst_n(core_reset_n)
  );

  hcb_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_gate_n(cfg_open),
    .rst_n(cfg_reset_n)
  );

  // PORT GATES
  // The north and west port groups lie up to 450 um from the east edge. Each has its own synchroniser on
  // core_rst_n, placed beside its ports, so that the asynchronous gate does not cross the outline within
  // a port budget.
  logic north_open;
  logic west_open;

  hcb_reset_sync u_north_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_gate_n(north_open),
    .rst_n()
  );

  hcb_reset_sync u_west_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_gate_n(west_open),
    .rst_n()
  );

  // RESET COPIES
  // Each unit takes its reset from a registered copy of its own, so that no reset tree spans the
  // outline. The copies add one cycle to the reset, which the minimum assertion covers.
  localparam int UNITS = 8;   // desc_in, setup, llr_in, deint, xbar, seg_mgr, seg_port, csr

  logic [UNITS-1:0] unit_reset_n;
  logic [ROWS-1:0] row_reset_n;
  logic [BANKS-1:0] bank_reset_n;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    hcb_reset_copy u_copy (
      .clk(core_clk),
      .rst_in_n(core_reset_n),
      .rst_n(unit_reset_n[u])
    );
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_reset
    hcb_reset_copy u_copy (
      .clk(core_clk),
      .rst_in_n(core_reset_n),
      .rst_n(row_reset_n[r])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    hcb_reset_copy u_copy (
      .clk(core_clk),
      .rst_in_n(core_reset_n),
      .rst_n(bank_reset_n[b])
    );
  end

  // ===========================================================================
  // FRONT END
  // ===========================================================================

  logic ctrl_hold;
  logic setup_valid;
  logic setup_ready;
  logic [D_TAG+TAG_W-1:0] setup_desc;
  logic setup_busy;
  logic blk_valid;
  logic blk_ready;
  block_t blk;

  hcb_desc_in u_desc_in (
    .clk(core_clk),
    .rst_n(unit_reset_n[0]),
    .scan_en(scan_en),
    .port_open(north_open),
    .ctrl_hold(ctrl_hold),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_desc(setup_desc)
  );

  hcb_setup u_setup (
    .clk(core_clk),
    .rst_n(unit_reset_n[1]),
    .scan_en(scan_en),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_desc(setup_desc),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk(blk),
    .busy(setup_busy)
  );

  logic blk_open;
  logic [ROWS-1:0] ch_ready;
  logic [ROWS-1:0] row_parked;
  logic beat_valid;
  logic beat_ready;
  logic [LANES*LLR_W-1:0] beat_data;
  logic beat_first;
  logic beat_last;

  hcb_llr_in u_llr_in (
    .clk(core_clk),
    .rst_n(unit_reset_n[2]),
    .port_open(north_open),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .blk_open(blk_open),
    .rows_ready(&ch_ready && !(|row_parked)),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last)
  );

  logic fe_start;
  logic fe_ready;
  block_t fe_blk;
  logic fe_seg;
  logic fe_drop;
  logic fe_done;
  logic fe_framing;
  logic [TAG_W-1:0] fe_tag;
  logic row_load;
  logic [ROWS-1:0][POS_W-1:0] row_start;
  logic [POS_W-1:0] row_ncb;
  logic [POS_W-1:0] row_fstart;
  logic [POS_W-1:0] row_fend;
  logic row_seg;
  logic row_large;
  logic ch_valid;
  logic [ROWS-1:0][4:0] ch_count;
  logic [ROWS-1:0][LANES*LLR_W-1:0] ch_llr;
  logic ch_end;
  logic [ROWS-1:0] row_idle;

  hcb_deint u_deint (
    .clk(core_clk),
    .rst_n(unit_reset_n[3]),
    .fe_start(fe_start),
    .fe_ready(fe_ready),
    .fe_blk(fe_blk),
    .fe_seg(fe_seg),
    .fe_drop(fe_drop),
    .fe_done(fe_done),
    .fe_framing(fe_framing),
    .fe_tag(fe_tag),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .blk_open(blk_open),
    .row_load(row_load),
    .row_start(row_start),
    .row_ncb(row_ncb),
    .row_fstart(row_fstart),
    .row_fend(row_fend),
    .row_seg(row_seg),
    .row_large(row_large),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_count(ch_count),
    .ch_llr(ch_llr),
    .ch_end(ch_end),
    .row_idle(row_idle)
  );

  logic [ROWS-1:0] rq_valid;
  logic [ROWS-1:0] rq_ready;
  logic [ROWS-1:0][2:0] rq_bank;
  logic [ROWS-1:0][ADDR_W-1:0] rq_addr;
  logic [ROWS-1:0] rq_seg;
  logic [ROWS-1:0][LANES*LLR_W-1:0] rq_data;
  logic [ROWS-1:0][LANES-1:0] rq_mask;
  logic [ROWS-1:0] push;
  logic [ROWS-1:0] push_seg;
  logic [ROWS-1:0][2:0] push_bank;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    hcb_row #(
      .ROW(r),
      .STAGE_DEPTH(STAGE_DEPTH)
    ) u_row (
      .clk(core_clk),
      .rst_n(row_reset_n[r]),
      .scan_en(scan_en),
      .row_load(row_load),
      .row_start(row_start[r]),
      .row_ncb(row_ncb),
      .row_fstart(row_fstart),
      .row_fend(row_fend),
      .row_seg(row_seg),
      .row_large(row_large),
      .ch_valid(ch_valid),
      .ch_ready(ch_ready[r]),
      .ch_count(ch_count[r]),
      .ch_llr(ch_llr[r]),
      .ch_end(ch_end),
      .row_idle(row_idle[r]),
      .row_parked(row_parked[r]),
      .rq_valid(rq_valid[r]),
      .rq_ready(rq_ready[r]),
      .rq_bank(rq_bank[r]),
      .rq_addr(rq_addr[r]),
      .rq_seg(rq_seg[r]),
      .rq_data(rq_data[r]),
      .rq_mask(rq_mask[r]),
      .push(push[r]),
      .push_seg(push_seg[r]),
      .push_bank(push_bank[r])
    );
  end

  // ===========================================================================
  // CROSSBAR AND BANKS
  // ===========================================================================

  logic [BANKS-1:0] cb_valid;
  logic [BANKS-1:0][ADDR_W-1:0] cb_addr;
  logic [BANKS-1:0] cb_seg;
  logic [BANKS-1:0][LANES*LLR_W-1:0] cb_data;
  logic [BANKS-1:0][LANES-1:0] cb_mask;
  logic [BANKS-1:0] cb_credit;

  hcb_xbar u_xbar (
    .clk(core_clk),
    .rst_n(unit_reset_n[4]),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_bank(rq_bank),
    .rq_addr(rq_addr),
    .rq_seg(rq_seg),
    .rq_data(rq_data),
    .rq_mask(rq_mask),
    .cb_valid(cb_valid),
    .cb_addr(cb_addr),
    .cb_seg(cb_seg),
    .cb_data(cb_data),
    .cb_mask(cb_mask),
    .cb_credit(cb_credit)
  );

  logic [BANKS-1:0] dr_valid;
  logic [BANKS-1:0][ADDR_W-1:0] dr_addr;
  logic [BANKS-1:0][$clog2(RETURN_DEPTH)-1:0] dr_slot;
  logic [BANKS-1:0] dr_rvalid;
  logic [BANKS-1:0][LANES*SOFT_W-1:0] dr_rdata;
  logic [BANKS-1:0][$clog2(RETURN_DEPTH)-1:0] dr_rslot;
  logic [BANKS-1:0] fw_valid;       // fill bus, shared by all banks
  logic [ADDR_W-1:0] fw_addr;
  logic [1:0][LANES*SOFT_W-1:0] fw_data;
  logic [BANKS-1:0] fw_credit;
  logic fl_valid;
  logic fl_seg;
  logic fl_all;
  logic [BANKS-1:0] wr_done;
  logic [BANKS-1:0] wr_done_seg;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hcb_bank u_bank (
      .clk(core_clk),
      .rst_n(bank_reset_n[b]),
      .scan_en(scan_en),
      .cb_valid(cb_valid[b]),
      .cb_addr(cb_addr[b]),
      .cb_seg(cb_seg[b]),
      .cb_data(cb_data[b]),
      .cb_mask(cb_mask[b]),
      .cb_credit(cb_credit[b]),
      .dr_valid(dr_valid[b]),
      .dr_addr(dr_addr[b]),
      .dr_slot(dr_slot[b]),
      .dr_rvalid(dr_rvalid[b]),
      .dr_rdata(dr_rdata[b]),
      .dr_rslot(dr_rslot[b]),
      .fw_valid(fw_valid[b]),
      .fw_addr(fw_addr),
      .fw_data(fw_data[b % 2]),
      .fw_credit(fw_credit[b]),
      .fl_valid(fl_valid),
      .fl_seg(fl_seg),
      .fl_all(fl_all),
      .wr_done(wr_done[b]),
      .wr_done_seg(wr_done_seg[b])
    );
  end

  // ===========================================================================
  // SEGMENTS
  // ===========================================================================

  logic rdreq_valid;
  logic rdreq_ready;
  logic [TAG_W-1:0] rdreq_tag;
  logic [DRAIN_W-1:0] rdreq_beats;
  logic fill_start;
  logic fill_ready;
  logic fill_seg;
  logic fill_large_ncb;
  logic fill_done;
  logic drain_start;
  logic drain_ready;
  logic drain_seg;
  logic drain_large_ncb;
  logic [POS_W-1:0] drain_ncb;
  logic [DRAIN_W-1:0] drain_beats;
  logic [TAG_W-1:0] drain_tag;
  logic drain_done;
  logic [1:0][BANKS-1:0] bank_clear;
  logic ev_reject;
  logic [TAG_W-1:0] ev_reject_tag;
  logic ev_framing;
  logic [TAG_W-1:0] ev_framing_tag;
  logic ev_store;
  logic [TAG_W-1:0] ev_store_tag;
  logic ev_retire;
  logic idle;

  hcb_seg_mgr u_seg_mgr (
    .clk(core_clk),
    .rst_n(unit_reset_n[5]),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk(blk),
    .front_busy(setup_busy | setup_valid),
    .fe_start(fe_start),
    .fe_ready(fe_ready),
    .fe_blk(fe_blk),
    .fe_seg(fe_seg),
    .fe_drop(fe_drop),
    .fe_done(fe_done),
    .fe_framing(fe_framing),
    .fe_tag(fe_tag),
    .push(push),
    .push_seg(push_seg),
    .push_bank(push_bank),
    .wr_done(wr_done),
    .wr_done_seg(wr_done_seg),
    .fl_valid(fl_valid),
    .fl_seg(fl_seg),
    .fl_all(fl_all),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_tag(rdreq_tag),
    .rdreq_beats(rdreq_beats),
    .fill_start(fill_start),
    .fill_ready(fill_ready),
    .fill_seg(fill_seg),
    .fill_large_ncb(fill_large_ncb),
    .fill_done(fill_done),
    .drain_start(drain_start),
    .drain_ready(drain_ready),
    .drain_seg(drain_seg),
    .drain_large_ncb(drain_large_ncb),
    .drain_ncb(drain_ncb),
    .drain_beats(drain_beats),
    .drain_tag(drain_tag),
    .drain_done(drain_done),
    .bank_clear(bank_clear),
    .ev_reject(ev_reject),
    .ev_reject_tag(ev_reject_tag),
    .ev_framing(ev_framing),
    .ev_framing_tag(ev_framing_tag),
    .ev_retire(ev_retire),
    .idle(idle)
  );

  hcb_seg_port u_seg_port (
    .clk(core_clk),
    .rst_n(unit_reset_n[6]),
    .scan_en(scan_en),
    .port_open(west_open),
    .drain_start(drain_start),
    .drain_ready(drain_ready),
    .drain_seg(drain_seg),
    .drain_large_ncb(drain_large_ncb),
    .drain_ncb(drain_ncb),
    .drain_beats(drain_beats),
    .drain_tag(drain_tag),
    .drain_done(drain_done),
    .bank_clear(bank_clear),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_tag(rdreq_tag),
    .rdreq_beats(rdreq_beats),
    .fill_start(fill_start),
    .fill_ready(fill_ready),
    .fill_seg(fill_seg),
    .fill_large_ncb(fill_large_ncb),
    .fill_done(fill_done),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .dr_slot(dr_slot),
    .dr_rvalid(dr_rvalid),
    .dr_rdata(dr_rdata),
    .dr_rslot(dr_rslot),
    .fw_valid(fw_valid),
    .fw_addr(fw_addr),
    .fw_data(fw_data),
    .fw_credit(fw_credit),
    .hs_rd_req_valid(hs_rd_req_valid),
    .hs_rd_req_ready(hs_rd_req_ready),
    .hs_rd_req_tag(hs_rd_req_tag),
    .hs_rd_req_beats(hs_rd_req_beats),
    .hs_rd_valid(hs_rd_valid),
    .hs_rd_ready(hs_rd_ready),
    .hs_rd_data(hs_rd_data),
    .hs_rd_tag(hs_rd_tag),
    .hs_rd_last(hs_rd_last),
    .hs_wr_valid(hs_wr_valid),
    .hs_wr_ready(hs_wr_ready),
    .hs_wr_data(hs_wr_data),
    .hs_wr_first(hs_wr_first),
    .hs_wr_last(hs_wr_last),
    .hs_wr_tag(hs_wr_tag),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_tag(dec_tag),
    .ev_store(ev_store),
    .ev_store_tag(ev_store_tag)
  );

  // ===========================================================================
  // CONTROL
  // ===========================================================================

  hcb_csr u_csr (
    .core_clk(core_clk),
    .core_rst_n(unit_reset_n[7]),
    .core_rst_gate_n(core_open),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_reset_n),
    .cfg_rst_gate_n(cfg_open),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ev_reject(ev_reject),
    .ev_reject_tag(ev_reject_tag),
    .ev_framing(ev_framing),
    .ev_framing_tag(ev_framing_tag),
    .ev_store(ev_store),
    .ev_store_tag(ev_store_tag),
    .ev_retire(ev_retire),
    .idle(idle),
    .ctrl_hold(ctrl_hold)
  );

endmodule
