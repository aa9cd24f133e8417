// ----------------------------------------------------------------------
// mhe_ref_pkg.sv    Testbench reference of field, compression and tree
// ----------------------------------------------------------------------

package mhe_ref_pkg;

  typedef logic [127:0]    digest_t;
  typedef longint unsigned elem_t;

  // ====================================================================
  // Field
  // ====================================================================

  localparam elem_t P         = 64'd2013265921;
  localparam elem_t G         = 64'd31;
  localparam elem_t G_INV     = 64'd64944062;
  localparam elem_t INV_SEVEN = 64'd1725656503;
  localparam int    ROUNDS    = 14;

  localparam string CONSTANTS_SEED = "Corregidor-MHE round constants";

  function automatic elem_t fadd(elem_t a, elem_t b);
    return (a + b) % P;
  endfunction

  function automatic elem_t fsub(elem_t a, elem_t b);
    return (a + P - b) % P;
  endfunction

  function automatic elem_t fmul(elem_t a, elem_t b);
    return (a * b) % P;
  endfunction

  // The heavy functions stay out of line, since inlined into every caller
  // they make the testbench take minutes to compile.
  function automatic elem_t fpow(elem_t a, elem_t e);
    /* verilator no_inline_task */
    elem_t result = 1;
    elem_t base   = a % P;
    while (e != 0) begin
      if (e[0])
        result = fmul(result, base);
      base = fmul(base, base);
      e    = e >> 1;
    end
    return result;
  endfunction

  // ====================================================================
  // Digest packing
  // ====================================================================

  function automatic elem_t element(digest_t d, int i);
    return elem_t'(d[31*i +: 31]);
  endfunction

  function automatic digest_t pack(elem_t e0, elem_t e1, elem_t e2, elem_t e3);
    digest_t d = '0;
    d[30:0]   = e0[30:0];
    d[61:31]  = e1[30:0];
    d[92:62]  = e2[30:0];
    d[123:93] = e3[30:0];
    return d;
  endfunction

  // Pad cleared and each element reduced once, as the input port does
  function automatic digest_t canonical(digest_t d);
    elem_t e [4];
    for (int i = 0; i < 4; i++) begin
      e[i] = element(d, i);
      if (e[i] >= P)
        e[i] = e[i] - P;
    end
    return pack(e[0], e[1], e[2], e[3]);
  endfunction

  function automatic bit has_range_error(digest_t d);
    for (int i = 0; i < 4; i++)
      if (element(d, i) >= P)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_pad_error(digest_t d);
    return d[127:124] != 4'h0;
  endfunction

  // ====================================================================
  // SHAKE-128 for the round constants
  // ====================================================================

  localparam logic [63:0] KECCAK_RC [24] = '{
    64'h0000000000000001, 64'h0000000000008082, 64'h800000000000808A, 64'h8000000080008000,
    64'h000000000000808B, 64'h0000000080000001, 64'h8000000080008081, 64'h8000000000008009,
    64'h000000000000008A, 64'h0000000000000088, 64'h0000000080008009, 64'h000000008000000A,
    64'h000000008000808B, 64'h800000000000008B, 64'h8000000000008089, 64'h8000000000008003,
    64'h8000000000008002, 64'h8000000000000080, 64'h000000000000800A, 64'h800000008000000A,
    64'h8000000080008081, 64'h8000000000008080, 64'h0000000080000001, 64'h8000000080008008
  };

  localparam int SHAKE_RATE_BYTES = 168;

  function automatic logic [63:0] rotl64(logic [63:0] v, int n);
    return (n == 0) ? v : ((v << n) | (v >> (64 - n)));
  endfunction

  // Lane (x, y) is state[x + 5*y]
  function automatic void keccak_f1600(ref logic [63:0] state [25]);
    /* verilator no_inline_task */
    logic [63:0] column [5];
    logic [63:0] moved  [25];
    int          x, y, t, next_x, offset;
    logic [63:0] carried;

    for (int round = 0; round < 24; round++) begin
      /* verilator unroll_disable */

      // theta
      for (int i = 0; i < 5; i++)
        column[i] = state[i] ^ state[i + 5] ^ state[i + 10] ^ state[i + 15] ^ state[i + 20];
      for (int i = 0; i < 5; i++)
        for (int j = 0; j < 5; j++)
          state[i + 5*j] ^= column[(i + 4) % 5] ^ rotl64(column[(i + 1) % 5], 1);

      // rho and pi
      x = 1;
      y = 0;
      carried = state[1];
      for (t = 0; t < 24; t++) begin
        /* verilator unroll_disable */
        next_x = y;
        y      = (2*x + 3*y) % 5;
        x      = next_x;
        offset = ((t + 1) * (t + 2) / 2) % 64;
        moved[0] = state[x + 5*y];
        state[x + 5*y] = rotl64(carried, offset);
        carried = moved[0];
      end

      // chi
      for (int j = 0; j < 5; j++) begin
        for (int i = 0; i < 5; i++)
          column[i] = state[i + 5*j];
        for (int i = 0; i < 5; i++)
          state[i + 5*j] = column[i] ^ (~column[(i + 1) % 5] & column[(i + 2) % 5]);
      end

      // iota
      state[0] ^= KECCAK_RC[round];
    end
  endfunction

  // ====================================================================
  // Round constants
  // ====================================================================

  elem_t round_c [ROUNDS][4];
  elem_t round_d [ROUNDS][4];
  bit    constants_ready = 1'b0;

  function automatic void make_constants();
    logic [63:0] state [25];
    logic [7:0]  block [SHAKE_RATE_BYTES];
    logic [31:0] word;
    elem_t       value;
    int          taken = 0;
    int          seed_bytes = CONSTANTS_SEED.len();

    for (int i = 0; i < 25; i++)
      state[i] = '0;
    for (int i = 0; i < SHAKE_RATE_BYTES; i++)
      block[i] = 8'h00;
    for (int i = 0; i < seed_bytes; i++)
      block[i] = CONSTANTS_SEED[i];
    block[seed_bytes]           ^= 8'h1F;
    block[SHAKE_RATE_BYTES - 1] ^= 8'h80;

    // absorb
    for (int i = 0; i < SHAKE_RATE_BYTES; i++)
      state[i / 8][8*(i % 8) +: 8] ^= block[i];
    keccak_f1600(state);

    // squeeze, four bytes at a time
    while (taken < 2 * ROUNDS * 4) begin
      for (int w = 0; w < SHAKE_RATE_BYTES / 4 && taken < 2 * ROUNDS * 4; w++) begin
        word  = state[w / 2][32*(w % 2) +: 32];
        value = elem_t'(word & 32'h7FFF_FFFF);
        if (value < P) begin
          if ((taken / 4) % 2 == 0)
            round_c[taken / 8][taken % 4] = value;
          else
            round_d[taken / 8][taken % 4] = value;
          taken++;
        end
      end
      keccak_f1600(state);
    end
    constants_ready = 1'b1;
  endfunction

  // ====================================================================
  // Permutation and compression
  // ====================================================================

  localparam int MDS [4][4] = '{
    '{5, 7, 1, 3},
    '{4, 6, 1, 1},
    '{1, 3, 5, 7},
    '{1, 1, 4, 6}
  };

  function automatic void mds(ref elem_t v [4]);
    /* verilator no_inline_task */
    elem_t result [4];
    for (int i = 0; i < 4; i++) begin
      result[i] = 0;
      for (int j = 0; j < 4; j++)
        result[i] = fadd(result[i], fmul(elem_t'(MDS[i][j]), v[j]));
    end
    v = result;
  endfunction

  function automatic void linear_layer(ref elem_t x [4], ref elem_t y [4]);
    /* verilator no_inline_task */
    elem_t rotated [4];
    for (int i = 0; i < 4; i++)
      rotated[i] = y[(i + 1) % 4];
    mds(x);
    mds(rotated);
    y = rotated;
    for (int i = 0; i < 4; i++)
      y[i] = fadd(y[i], x[i]);
    for (int i = 0; i < 4; i++)
      x[i] = fadd(x[i], y[i]);
  endfunction

  function automatic void full_round(ref elem_t x [4], ref elem_t y [4], input elem_t c [4], input elem_t d [4]);
    /* verilator no_inline_task */
    elem_t square;
    for (int i = 0; i < 4; i++) begin
      x[i] = fadd(x[i], c[i]);
      y[i] = fadd(y[i], d[i]);
    end
    linear_layer(x, y);

    // open Flystel per column
    for (int i = 0; i < 4; i++) begin
      square = fmul(y[i], y[i]);
      x[i]   = fsub(x[i], fadd(fmul(G, square), G_INV));
      y[i]   = fsub(y[i], fpow(x[i], INV_SEVEN));
      square = fmul(y[i], y[i]);
      x[i]   = fadd(x[i], fmul(G, square));
    end
  endfunction

  function automatic void permute(ref elem_t x [4], ref elem_t y [4]);
    if (!constants_ready)
      make_constants();
    for (int r = 0; r < ROUNDS; r++) begin
      /* verilator unroll_disable */
      full_round(x, y, round_c[r], round_d[r]);
    end
    linear_layer(x, y);
  endfunction

  function automatic digest_t compress(digest_t left, digest_t right);
    elem_t x [4];
    elem_t y [4];
    elem_t parent [4];
    for (int i = 0; i < 4; i++) begin
      x[i] = element(left, i);
      y[i] = element(right, i);
    end
    permute(x, y);
    for (int i = 0; i < 4; i++)
      parent[i] = fadd(fadd(x[i], y[i]), fadd(element(left, i), element(right, i)));
    return pack(parent[0], parent[1], parent[2], parent[3]);
  endfunction

  // ====================================================================
  // Tree
  // ====================================================================

  // Leaves are taken canonical, in arrival order
  function automatic digest_t tree_root(digest_t leaves [$]);
    digest_t level [$];
    digest_t above [$];
    level = leaves;
    while (level.size() > 1) begin
      above.delete();
      for (int j = 0; j < level.size() / 2; j++)
        above.push_back(compress(level[2*j], level[2*j + 1]));
      level = above;
    end
    return level[0];
  endfunction

endpackage
