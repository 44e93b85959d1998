// Hand-computed cases for the reference model.
module hcb_model_tb;
  import hcb_model::*;

  int errors = 0;

  task automatic expect_int(string what, int got, int want);
    if (got != want) begin
      $display("BENCH FAIL model %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  function automatic desc_t small_desc(int rv, int qm, int e);
    desc_t d;
    d.bg = 1;
    d.zc = 2;
    d.e = e;
    d.qm = qm;
    d.rv = rv;
    d.tbs_lbrm = 1000;
    d.c = 1;
    d.f = 4;
    d.flush = 1;
    d.keep = 0;
    d.skip = 0;
    d.tag = 3;
    return d;
  endfunction

  function automatic desc_t large_desc(int rv, int qm, int e, int f);
    desc_t d;
    d.bg = 0;
    d.zc = 384;
    d.e = e;
    d.qm = qm;
    d.rv = rv;
    d.tbs_lbrm = 32768;
    d.c = 3;
    d.f = f;
    d.flush = 1;
    d.keep = 0;
    d.skip = 0;
    d.tag = 9;
    return d;
  endfunction

  initial begin
    cb_t cb;
    desc_t d;
    hcb_combine comb;
    byte start[];
    byte llr[];
    logic [255:0] low;
    logic [255:0] high;

    // DERIVATION, BG2 ZC 2
    cb = derive(small_desc(0, 2, 8));
    expect_int("bg2 n", cb.n, 100);
    expect_int("bg2 ncb", cb.ncb, 100);
    expect_int("bg2 fstart", cb.fstart, 12);
    expect_int("bg2 fend", cb.fend, 16);
    expect_int("bg2 m", cb.m, 96);
    expect_int("bg2 reject", cb.reject, 0);
    expect_int("bg2 rv1 k0", derive(small_desc(1, 2, 8)).k0, 26);
    expect_int("bg2 rv1 c0", derive(small_desc(1, 2, 8)).c0, 22);
    expect_int("bg2 rv2 k0", derive(small_desc(2, 2, 8)).k0, 50);
    expect_int("bg2 rv3 k0", derive(small_desc(3, 2, 8)).k0, 86);
    expect_int("bg2 rv3 c0", derive(small_desc(3, 2, 8)).c0, 82);

    // DERIVATION, BG1 ZC 384
    cb = derive(large_desc(0, 8, 9216, 0));
    expect_int("bg1 ncb", cb.ncb, 16384);
    expect_int("bg1 drain", cb.drain_beats, 512);
    expect_int("bg1 large", cb.is_large, 0);
    expect_int("bg1 beats", cb.beats, 576);
    for (int r = 0; r < 8; r++)
      expect_int($sformatf("bg1 row %0d", r), cb.row_start[r], 1152 * r);
    expect_int("bg1 rv1 k0", derive(large_desc(1, 8, 9216, 0)).k0, 3840);
    expect_int("bg1 rv2 k0", derive(large_desc(2, 8, 9216, 0)).k0, 8064);
    expect_int("bg1 rv3 k0", derive(large_desc(3, 8, 9216, 0)).k0, 13824);
    cb = derive(large_desc(0, 8, 9216, 100));
    expect_int("bg1 filler row 6", cb.row_start[6], 6912);
    expect_int("bg1 filler row 7", cb.row_start[7], 8164);
    d = large_desc(0, 8, 9216, 0);
    d.c = 1;
    d.tbs_lbrm = 1277992;
    cb = derive(d);
    expect_int("large ncb", cb.ncb, 25344);
    expect_int("large flag", cb.is_large, 1);
    expect_int("large drain", cb.drain_beats, 792);
    expect_int("pack", int'(unpack(pack(d)).tbs_lbrm), 1277992);

    // REJECT RULES
    d = small_desc(0, 2, 8);
    d.keep = 1;
    expect_int("two actions", derive(d).reject, R_ACTION);
    d = small_desc(0, 3, 9);
    expect_int("qm 3", derive(d).reject, R_QM);
    d = small_desc(0, 4, 10);
    expect_int("e not multiple", derive(d).reject, R_E);
    d = small_desc(0, 2, 0);
    expect_int("e zero", derive(d).reject, R_E);
    expect_int("e zero beats", derive(d).has_beats, 0);
    expect_int("zc 17", lifting_size(17), 0);
    expect_int("zc 384", lifting_size(384), 1);
    expect_int("zc 352", lifting_size(352), 1);
    expect_int("zc 1", lifting_size(1), 0);
    expect_int("zc 256", lifting_size(256), 1);
    expect_int("zc 512", lifting_size(512), 0);
    d = small_desc(0, 2, 8);
    d.c = 0;
    expect_int("c zero", derive(d).reject, R_C);
    d = small_desc(0, 2, 8);
    d.f = 17;
    expect_int("f over", derive(d).reject & R_FILLER, R_FILLER);
    d = small_desc(0, 2, 8);
    d.f = 16;
    expect_int("f at limit", derive(d).reject, 0);
    d = small_desc(0, 2, 8);
    d.tbs_lbrm = 10;
    d.f = 0;
    expect_int("ncb short", derive(d).reject, R_NCB_SHORT | R_NCB_FILLER);
    d = small_desc(0, 2, 8);
    d.tbs_lbrm = 32;
    d.f = 16;
    expect_int("ncb 48 f 16", derive(d).reject, 0);
    d.tbs_lbrm = 31;
    expect_int("ncb 46 f 16", derive(d).reject, R_NCB_FILLER);

    // PLACEMENT, RV 1, QM 2
    cb = derive(small_desc(1, 2, 8));
    start = new[cb.ncb];
    foreach (start[q])
      start[q] = 0;
    llr = new[8];
    foreach (llr[n])
      llr[n] = byte'(n + 1);
    comb = new(cb);
    comb.run(start, llr, 8);
    for (int q = 0; q < cb.ncb; q++) begin
      int want;
      case (q)
        26: want = 1;
        27: want = 3;
        28: want = 5;
        29: want = 7;
        30: want = 2;
        31: want = 4;
        32: want = 6;
        33: want = 8;
        default: want = 0;
      endcase
      expect_int($sformatf("rv1 lo %0d", q), comb.lo[q], want);
      expect_int($sformatf("rv1 hi %0d", q), comb.hi[q], want);
    end

    // WRAP AND FILLER SKIP, RV 3, QM 1
    cb = derive(small_desc(3, 1, 40));
    llr = new[40];
    foreach (llr[n])
      llr[n] = byte'(n - 20);
    comb = new(cb);
    comb.run(start, llr, 40);
    for (int i = 0; i < 14; i++)
      expect_int($sformatf("wrap pos %0d", 86 + i), comb.lo[86 + i], i - 20);
    for (int i = 0; i < 12; i++)
      expect_int($sformatf("wrap pos %0d", i), comb.lo[i], 14 + i - 20);
    for (int i = 12; i < 16; i++)
      expect_int($sformatf("filler pos %0d", i), comb.lo[i], 0);
    for (int i = 0; i < 14; i++)
      expect_int($sformatf("wrap pos %0d", 16 + i), comb.lo[16 + i], 26 + i - 20);
    comb.beat_bounds(3, low, high);
    expect_int("beat 3 byte 3", int'($signed(low[31:24])), 99 - 86 - 20);
    expect_int("beat 3 byte 4", int'(low[39:32]), 0);

    // REPETITION ACROSS ROWS, QM 2, L 100 OVER M 96
    cb = derive(small_desc(0, 2, 200));
    expect_int("rep row 1 start", cb.row_start[1], 4);
    llr = new[200];
    foreach (llr[n])
      llr[n] = 1;
    comb = new(cb);
    comb.run(start, llr, 200);
    for (int q = 0; q < 100; q++) begin
      int want;
      want = (q < 8) ? 3 : (q < 12) ? 2 : (q < 16) ? 0 : 2;
      expect_int($sformatf("rep pos %0d", q), comb.lo[q], want);
      expect_int($sformatf("rep hi %0d", q), comb.hi[q], want);
    end

    // SATURATION BOUNDS ACROSS ROWS
    foreach (llr[n])
      llr[n] = 0;
    llr[0] = 31;
    llr[192] = 31;
    llr[185] = -32;
    start[0] = 120;
    comb.run(start, llr, 200);
    expect_int("bound lo", comb.lo[0], 95);
    expect_int("bound hi", comb.hi[0], 127);
    comb.run(start, llr, 190);
    expect_int("short block lo", comb.lo[0], 95);
    expect_int("short block hi", comb.hi[0], 119);

    // SATURATION IN ONE ROW IS EXACT
    cb = derive(small_desc(0, 1, 200));
    foreach (llr[n])
      llr[n] = 0;
    llr[0] = 31;
    llr[96] = -32;
    llr[192] = 31;
    start[0] = 100;
    comb = new(cb);
    comb.run(start, llr, 200);
    expect_int("row order lo", comb.lo[0], 126);
    expect_int("row order hi", comb.hi[0], 126);
    expect_int("beat match", comb.beat_misses(0, 256'd126), 0);
    expect_int("beat miss", comb.beat_misses(0, 256'd125), 1);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d model errors", errors);
    $finish;
  end

endmodule
