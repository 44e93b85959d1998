// Untimed reference model of HCB rate recovery and combining.
package hcb_model;

  // REJECT REASONS
  localparam int R_ACTION = 1 << 0;
  localparam int R_QM = 1 << 1;
  localparam int R_E = 1 << 2;
  localparam int R_ZC = 1 << 3;
  localparam int R_C = 1 << 4;
  localparam int R_FILLER = 1 << 5;
  localparam int R_NCB_SHORT = 1 << 6;
  localparam int R_NCB_FILLER = 1 << 7;

  // DESCRIPTOR
  typedef struct {
    int bg;
    int zc;
    int e;
    int qm;
    int rv;
    int tbs_lbrm;
    int c;
    int f;
    bit flush;
    bit keep;
    bit skip;
    int tag;
  } desc_t;

  // Code block parameters as derived from the descriptor
  typedef struct {
    desc_t d;
    int reject;            // R_* bits, 0 when accepted
    bit has_beats;
    bit is_large;
    int n;
    int k;
    int k_prime;
    longint nref;
    int ncb;
    int k0;
    int fstart;            // first filler position
    int fend;              // first position after the fillers
    int m;                 // Ncb - F, non-filler positions
    int c0;                // non-filler positions below k0
    int l;                 // E / Qm
    int beats;             // ceil(E/16)
    int last_lanes;        // E mod 16
    int drain_beats;       // ceil(Ncb/32)
    int row_start[8];
  } cb_t;

  function automatic logic [127:0] pack(desc_t d);
    logic [127:0] v;
    v = '0;
    v[0] = d.bg[0];
    v[9:1] = d.zc[8:0];
    v[29:10] = d.e[19:0];
    v[33:30] = d.qm[3:0];
    v[35:34] = d.rv[1:0];
    v[59:36] = d.tbs_lbrm[23:0];
    v[67:60] = d.c[7:0];
    v[81:68] = d.f[13:0];
    v[82] = d.flush;
    v[83] = d.keep;
    v[84] = d.skip;
    v[100:85] = d.tag[15:0];
    return v;
  endfunction

  function automatic desc_t unpack(logic [127:0] v);
    desc_t d;
    d.bg = int'(v[0]);
    d.zc = int'(v[9:1]);
    d.e = int'(v[29:10]);
    d.qm = int'(v[33:30]);
    d.rv = int'(v[35:34]);
    d.tbs_lbrm = int'(v[59:36]);
    d.c = int'(v[67:60]);
    d.f = int'(v[81:68]);
    d.flush = v[82];
    d.keep = v[83];
    d.skip = v[84];
    d.tag = int'(v[100:85]);
    return d;
  endfunction

  // Lifting sizes of TS 38.212 Table 5.3.2-1: 2 to 384 with an odd part of 15 or less
  function automatic bit lifting_size(int zc);
    int odd;
    if (zc < 2 || zc > 384)
      return 0;
    odd = zc;
    while (odd % 2 == 0)
      odd = odd / 2;
    return odd <= 15;
  endfunction

  function automatic int k0_factor(int bg, int rv);
    case (rv)
      1: return (bg != 0) ? 13 : 17;
      2: return (bg != 0) ? 25 : 33;
      3: return (bg != 0) ? 43 : 56;
      default: return 0;
    endcase
  endfunction

  // PARAMETER DERIVATION
  function automatic cb_t derive(desc_t d);
    cb_t cb;
    int actions;

    cb.d = d;
    cb.reject = 0;
    cb.n = (d.bg != 0) ? 50 * d.zc : 66 * d.zc;
    cb.k = (d.bg != 0) ? 10 * d.zc : 22 * d.zc;
    cb.k_prime = cb.k - d.f;
    cb.nref = (d.c == 0) ? 0 : (3 * longint'(d.tbs_lbrm)) / (2 * longint'(d.c));
    cb.ncb = (longint'(cb.n) < cb.nref) ? cb.n : int'(cb.nref);
    cb.k0 = (cb.n == 0) ? 0 : int'((longint'(k0_factor(d.bg, d.rv)) * cb.ncb) / longint'(cb.n)) * d.zc;
    cb.fstart = cb.k_prime - 2 * d.zc;
    cb.fend = cb.k - 2 * d.zc;
    cb.m = cb.ncb - d.f;
    cb.l = (d.qm == 0) ? 0 : d.e / d.qm;
    cb.beats = (d.e + 15) / 16;
    cb.last_lanes = d.e % 16;
    cb.drain_beats = (cb.ncb + 31) / 32;
    cb.is_large = cb.ncb > 16384;
    cb.has_beats = !d.skip && d.e != 0;

    // reject rules
    actions = int'(d.flush) + int'(d.keep) + int'(d.skip);
    if (actions != 1)
      cb.reject |= R_ACTION;
    if (!(d.qm inside {1, 2, 4, 6, 8}))
      cb.reject |= R_QM;
    if (d.e == 0 || (d.qm != 0 && d.e % d.qm != 0))
      cb.reject |= R_E;
    if (!lifting_size(d.zc))
      cb.reject |= R_ZC;
    if (d.c == 0)
      cb.reject |= R_C;
    if (d.f > cb.k - 2 * d.zc)
      cb.reject |= R_FILLER;
    if (d.c != 0 && cb.ncb < cb.k - 2 * d.zc)
      cb.reject |= R_NCB_SHORT;
    if (d.c != 0 && cb.ncb - d.f < 32)
      cb.reject |= R_NCB_FILLER;

    // row starts
    if (cb.reject == 0) begin
      if (cb.k0 <= cb.fstart)
        cb.c0 = cb.k0;
      else if (cb.k0 < cb.fend)
        cb.c0 = cb.fstart;
      else
        cb.c0 = cb.k0 - d.f;
      for (int r = 0; r < 8; r++)
        cb.row_start[r] = (r < d.qm) ? position(cb, index_of(cb, longint'(r) * cb.l)) : 0;
    end else begin
      cb.c0 = 0;
      for (int r = 0; r < 8; r++)
        cb.row_start[r] = 0;
    end
    return cb;
  endfunction

  // Non-filler index of rate-matched bit m
  function automatic int index_of(cb_t cb, longint m);
    return int'((longint'(cb.c0) + m) % longint'(cb.m));
  endfunction

  // Circular-buffer position of a non-filler index
  function automatic int position(cb_t cb, int index);
    return (index < cb.fstart) ? index : index + cb.d.f;
  endfunction

  // Circular-buffer position of LLR n of the block
  function automatic int llr_position(cb_t cb, int n);
    int row;
    int column;
    row = n % cb.d.qm;
    column = n / cb.d.qm;
    return position(cb, index_of(cb, longint'(row) * cb.l + longint'(column)));
  endfunction

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // COMBINING
  // Start values are indexed by position, LLRs by n, and only LLRs below count are added.
  // For each position the result lies in [lo, hi]. A position hit by one row alone, or
  // where no partial sum can saturate, gets lo equal to hi.
  class hcb_combine;
    cb_t cb;
    int lo[];
    int hi[];
    int hits[];

    function new(cb_t cb_in);
      cb = cb_in;
    endfunction

    function void run(ref byte start[], ref byte llr[], input int count);
      int sequential[];
      int negative[];
      int positive[];
      int rows[];
      int index;
      int value;
      int p;
      int neg_first;
      int pos_first;

      lo = new[cb.ncb];
      hi = new[cb.ncb];
      hits = new[cb.ncb];
      sequential = new[cb.ncb];
      negative = new[cb.ncb];
      positive = new[cb.ncb];
      rows = new[cb.ncb];
      for (int q = 0; q < cb.ncb; q++) begin
        sequential[q] = (q < start.size()) ? int'(start[q]) : 0;
        negative[q] = 0;
        positive[q] = 0;
        rows[q] = 0;
        hits[q] = 0;
      end

      // walk each row in rate-matched order
      for (int r = 0; r < cb.d.qm; r++) begin
        index = index_of(cb, longint'(r) * cb.l);
        for (int j = 0; j < cb.l; j++) begin
          int n;
          n = j * cb.d.qm + r;
          if (n < count) begin
            p = position(cb, index);
            value = int'(llr[n]);
            if (rows[p] == 0 || rows[p] == (1 << r))
              sequential[p] = saturate(sequential[p] + value);
            rows[p] |= 1 << r;
            hits[p]++;
            if (value < 0)
              negative[p] += value;
            else
              positive[p] += value;
          end
          index++;
          if (index == cb.m)
            index = 0;
        end
      end

      // single row exact, several rows bounded by the two extreme orders
      for (int q = 0; q < cb.ncb; q++) begin
        if ($countones(rows[q]) <= 1) begin
          lo[q] = sequential[q];
          hi[q] = sequential[q];
        end else begin
          int s;
          s = (q < start.size()) ? int'(start[q]) : 0;
          neg_first = saturate(saturate(s + negative[q]) + positive[q]);
          pos_first = saturate(saturate(s + positive[q]) + negative[q]);
          lo[q] = (neg_first < pos_first) ? neg_first : pos_first;
          hi[q] = (neg_first < pos_first) ? pos_first : neg_first;
        end
      end
    endfunction

    // OUTPUT BEATS
    // Byte i of beat j is position 32j + i, zero at or above Ncb
    function void beat_bounds(int j, output logic [255:0] low, output logic [255:0] high);
      for (int i = 0; i < 32; i++) begin
        int q;
        q = 32 * j + i;
        low[8*i +: 8] = (q < cb.ncb) ? 8'(lo[q]) : 8'd0;
        high[8*i +: 8] = (q < cb.ncb) ? 8'(hi[q]) : 8'd0;
      end
    endfunction

    // Byte positions of a beat that fall outside the bounds
    function int beat_misses(int j, logic [255:0] data);
      int misses;
      misses = 0;
      for (int i = 0; i < 32; i++) begin
        int q;
        int v;
        q = 32 * j + i;
        v = int'($signed(data[8*i +: 8]));
        if (q >= cb.ncb) begin
          if (v != 0)
            misses |= 1 << i;
        end else if (v < lo[q] || v > hi[q]) begin
          misses |= 1 << i;
        end
      end
      return misses;
    endfunction
  endclass

endpackage
