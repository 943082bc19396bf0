// FGU testbench reference model

package fgu_tb_pkg;

  // Opcodes
  localparam bit [5:0] OP_NOP     = 6'h00;
  localparam bit [5:0] OP_MODE    = 6'h01;
  localparam bit [5:0] OP_STORE   = 6'h02;
  localparam bit [5:0] OP_FADD    = 6'h08;
  localparam bit [5:0] OP_FSUB    = 6'h09;
  localparam bit [5:0] OP_FMUL    = 6'h0A;
  localparam bit [5:0] OP_FMADD   = 6'h0B;
  localparam bit [5:0] OP_FMSUB   = 6'h0C;
  localparam bit [5:0] OP_FNMSUB  = 6'h0D;
  localparam bit [5:0] OP_FNMADD  = 6'h0E;
  localparam bit [5:0] OP_FDIV    = 6'h10;
  localparam bit [5:0] OP_FSQRT   = 6'h11;
  localparam bit [5:0] OP_SHUF    = 6'h18;
  localparam bit [5:0] OP_PADD8   = 6'h20;
  localparam bit [5:0] OP_PSUB8   = 6'h21;
  localparam bit [5:0] OP_PADDS8  = 6'h22;
  localparam bit [5:0] OP_PSUBS8  = 6'h23;
  localparam bit [5:0] OP_PAVG8   = 6'h24;
  localparam bit [5:0] OP_PMIN8   = 6'h25;
  localparam bit [5:0] OP_PMAX8   = 6'h26;
  localparam bit [5:0] OP_PABSD8  = 6'h27;
  localparam bit [5:0] OP_PADD16  = 6'h28;
  localparam bit [5:0] OP_PSUB16  = 6'h29;
  localparam bit [5:0] OP_PADDS16 = 6'h2A;
  localparam bit [5:0] OP_PSUBS16 = 6'h2B;
  localparam bit [5:0] OP_PAVG16  = 6'h2C;
  localparam bit [5:0] OP_PMIN16  = 6'h2D;
  localparam bit [5:0] OP_PMAX16  = 6'h2E;
  localparam bit [5:0] OP_PMUL16  = 6'h2F;
  localparam bit [5:0] OP_LOAD    = 6'h3F;

  // Register map
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_ROUND       = 12'h008;
  localparam bit [11:0] ADDR_INJECT_MASK = 12'h010;
  localparam bit [11:0] ADDR_INJECT_CTRL = 12'h014;
  localparam bit [11:0] ADDR_CORRECTED   = 12'h020;
  localparam bit [11:0] ADDR_UNCORRECTED = 12'h024;
  localparam bit [11:0] ADDR_ERROR_LOG   = 12'h028;
  localparam bit [11:0] ADDR_OPERATIONS  = 12'h030;
  localparam bit [11:0] ADDR_CONFLICTS   = 12'h034;
  localparam bit [11:0] ADDR_FLAGS       = 12'h040;
  localparam bit [31:0] ID_VALUE         = 32'h4647_5531;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Flags {NV, DZ, OF, UF, NX}
  localparam bit [4:0] FLAG_NV = 5'h10;
  localparam bit [4:0] FLAG_DZ = 5'h08;
  localparam bit [4:0] FLAG_OF = 5'h04;
  localparam bit [4:0] FLAG_UF = 5'h02;
  localparam bit [4:0] FLAG_NX = 5'h01;

  localparam bit [31:0] QNAN = 32'h7FC0_0000;

  localparam bit [1:0] RM_RNE = 2'd0;
  localparam bit [1:0] RM_RTZ = 2'd1;
  localparam bit [1:0] RM_RDN = 2'd2;
  localparam bit [1:0] RM_RUP = 2'd3;

  // Bench-wide state shared with the driver modules
  longint unsigned bench_cycle = 0;
  real             bench_period_ns = 1.1764;
  int unsigned     fail_count = 0;
  string           fail_first[$];

  // Pure functions carry a no_inline_task pragma, because Verilator would
  // otherwise copy them into every caller and the bench would take long to build.
  // Keep them in this package: in the bench module they become class members
  // beside the long test process, which the sign-off build compiles in a file
  // of its own with only plain declarations, and the build then fails.

  // Record one failed check
  function automatic void bench_fail(string message);
    fail_count++;
    if (fail_first.size() < 8) fail_first.push_back(message);
    if (fail_count <= 40) $display("BENCH FAIL: cycle %0d: %s", bench_cycle, message);
    else if (fail_count == 41) $display("BENCH FAIL: further failures not printed");
  endfunction

  // Operation attributes
  function automatic bit [2:0] op_reads(bit [5:0] opcode);
    /* verilator no_inline_task */
    if (opcode == OP_STORE || opcode == OP_FSQRT) return 3'b001;
    if (opcode inside {OP_FADD, OP_FSUB, OP_FMUL, OP_FDIV}) return 3'b011;
    if (opcode inside {[OP_PADD8:OP_PMUL16]}) return 3'b011;
    if (opcode inside {[OP_FMADD:OP_FNMADD]} || opcode == OP_SHUF) return 3'b111;
    return 3'b000;
  endfunction

  function automatic bit op_writes(bit [5:0] opcode);
    /* verilator no_inline_task */
    return opcode inside {[OP_FADD:OP_FNMADD], OP_FDIV, OP_FSQRT, OP_SHUF, [OP_PADD8:OP_PMUL16]};
  endfunction

  function automatic bit op_late(bit [5:0] opcode);
    /* verilator no_inline_task */
    return opcode == OP_FDIV || opcode == OP_FSQRT;
  endfunction

  // Operations that read their sources at the pick, which can wait for a credit or the divider
  function automatic bit op_reads_at_pick(bit [5:0] opcode);
    /* verilator no_inline_task */
    return opcode == OP_STORE || op_late(opcode);
  endfunction

  function automatic bit op_is_fma(bit [5:0] opcode);
    /* verilator no_inline_task */
    return opcode inside {[OP_FADD:OP_FNMADD]};
  endfunction

  // Distinct registers read, as a 32-bit mask
  function automatic bit [31:0] read_set(bit [5:0] opcode, bit [4:0] a, bit [4:0] b, bit [4:0] c);
    /* verilator no_inline_task */
    bit [2:0]  used = op_reads(opcode);
    bit [31:0] set = '0;
    if (used[0]) set[a] = 1'b1;
    if (used[1]) set[b] = 1'b1;
    if (used[2]) set[c] = 1'b1;
    return set;
  endfunction

  // Extra read cycles, the most distinct registers read in one bank less one
  function automatic int extra_reads(bit [5:0] opcode, bit [4:0] a, bit [4:0] b, bit [4:0] c);
    /* verilator no_inline_task */
    bit [31:0] set = read_set(opcode, a, b, c);
    int most = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int count = 0;
      for (int row = 0; row < 8; row++) count += int'(set[row * 4 + bank]);
      if (count > most) most = count;
    end
    return (most > 1) ? most - 1 : 0;
  endfunction

  // FP32 classification
  function automatic bit fp_is_nan(bit [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp_is_snan(bit [31:0] x);
    /* verilator no_inline_task */
    return fp_is_nan(x) && !x[22];
  endfunction

  function automatic bit fp_is_inf(bit [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic bit fp_is_zero(bit [31:0] x);
    /* verilator no_inline_task */
    return x[30:0] == 0;
  endfunction

  // Finite nonzero value as significand times two to the exponent
  function automatic void fp_unpack(input bit [31:0] x, output bit [23:0] significand, output int exponent);
    /* verilator no_inline_task */
    if (x[30:23] == 0) begin
      significand = {1'b0, x[22:0]};
      exponent = -149;
    end else begin
      significand = {1'b1, x[22:0]};
      exponent = int'(x[30:23]) - 150;
    end
  endfunction

  // Exact values are held as an integer on a grid of two to the -300
  typedef bit [639:0] wide_t;
  localparam int GRID = -300;

  function automatic int wide_msb(wide_t m);
    /* verilator no_inline_task */
    for (int i = 639; i >= 0; i--) if (m[i]) return i;
    return -1;
  endfunction

  // Round m * 2^x (plus a sticky part below it) to the quantum 2^q
  function automatic void round_at(input bit sign, input wide_t m, input int x, input bit sticky_in,
                                   input int q, input bit [1:0] rm,
                                   output bit [25:0] significand, output bit inexact);
    /* verilator no_inline_task */
    int    shift = q - x;
    bit    round_bit;
    bit    sticky;
    bit    up;
    wide_t below;
    if (shift <= 0) begin
      significand = 26'(m << (-shift));
      round_bit = 1'b0;
      sticky = sticky_in;
    end else if (shift > 640) begin
      significand = '0;
      round_bit = 1'b0;
      sticky = sticky_in | (m != 0);
    end else begin
      significand = (shift == 640) ? 26'd0 : 26'(m >> shift);
      round_bit = m[shift - 1];
      below = (shift == 1) ? wide_t'(0) : (m << (641 - shift));
      sticky = sticky_in | (below != 0);
    end
    inexact = round_bit | sticky;
    case (rm)
      RM_RNE:  up = round_bit & (sticky | significand[0]);
      RM_RTZ:  up = 1'b0;
      RM_RDN:  up = inexact & sign;
      default: up = inexact & ~sign;
    endcase
    significand = significand + 26'(up);
  endfunction

  // Round a nonzero exact value to FP32 with RISC-V flags, giving {flags, bits}
  function automatic bit [36:0] fp_round(bit sign, wide_t m, int x, bit sticky_in, bit [1:0] rm);
    /* verilator no_inline_task */
    int        top = wide_msb(m);
    int        e = top + x;
    int        q = (e < -126) ? -149 : e - 23;
    bit [25:0] significand;
    bit [25:0] unbounded;
    bit        inexact;
    bit        unbounded_inexact;
    bit        tiny;
    int        biased;
    bit [4:0]  flags = '0;
    bit [31:0] bits;
    round_at(sign, m, x, sticky_in, q, rm, significand, inexact);
    if (significand[24]) begin
      significand = significand >> 1;
      q = q + 1;
    end
    // Tininess after rounding, at unbounded exponent range
    if (e >= -126) tiny = 1'b0;
    else if (e <= -128) tiny = 1'b1;
    else begin
      round_at(sign, m, x, sticky_in, e - 23, rm, unbounded, unbounded_inexact);
      tiny = !unbounded[24];
    end
    if (significand == 0) begin
      bits = {sign, 31'd0};
    end else if (significand[23]) begin
      biased = q + 150;
      if (biased >= 255) begin
        flags = FLAG_OF | FLAG_NX;
        case (rm)
          RM_RNE:  bits = {sign, 8'hFF, 23'd0};
          RM_RTZ:  bits = {sign, 8'hFE, 23'h7FFFFF};
          RM_RDN:  bits = sign ? {1'b1, 8'hFF, 23'd0} : {1'b0, 8'hFE, 23'h7FFFFF};
          default: bits = sign ? {1'b1, 8'hFE, 23'h7FFFFF} : {1'b0, 8'hFF, 23'd0};
        endcase
        return {flags, bits};
      end
      bits = {sign, 8'(biased), significand[22:0]};
    end else begin
      bits = {sign, 8'd0, significand[22:0]};
    end
    if (inexact) flags |= FLAG_NX;
    if (inexact && tiny) flags |= FLAG_UF;
    return {flags, bits};
  endfunction

  // Fused a*b + c, or a*b alone when product_only
  function automatic bit [36:0] fp_fma(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [1:0] rm, bit product_only);
    /* verilator no_inline_task */
    bit        product_sign = a[31] ^ b[31];
    bit        invalid;
    bit [23:0] sig_a;
    bit [23:0] sig_b;
    bit [23:0] sig_c;
    int        exp_a;
    int        exp_b;
    int        exp_c;
    wide_t     product;
    wide_t     addend;
    // NaN and invalid cases
    invalid = fp_is_snan(a) || fp_is_snan(b) || (!product_only && fp_is_snan(c));
    if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_zero(a) && fp_is_inf(b))) return {FLAG_NV, QNAN};
    if (fp_is_nan(a) || fp_is_nan(b) || (!product_only && fp_is_nan(c)))
      return {invalid ? FLAG_NV : 5'd0, QNAN};
    // Infinite product or addend
    if (fp_is_inf(a) || fp_is_inf(b)) begin
      if (!product_only && fp_is_inf(c) && c[31] != product_sign) return {FLAG_NV, QNAN};
      return {5'd0, product_sign, 8'hFF, 23'd0};
    end
    if (!product_only && fp_is_inf(c)) return {5'd0, c};
    // Zero product
    if (fp_is_zero(a) || fp_is_zero(b)) begin
      if (product_only) return {5'd0, product_sign, 31'd0};
      if (fp_is_zero(c)) begin
        if (c[31] == product_sign) return {5'd0, product_sign, 31'd0};
        return {5'd0, rm == RM_RDN, 31'd0};
      end
      return {5'd0, c};
    end
    fp_unpack(a, sig_a, exp_a);
    fp_unpack(b, sig_b, exp_b);
    product = wide_t'(48'(sig_a) * 48'(sig_b)) << (exp_a + exp_b - GRID);
    if (product_only || fp_is_zero(c)) return fp_round(product_sign, product, GRID, 1'b0, rm);
    fp_unpack(c, sig_c, exp_c);
    addend = wide_t'(sig_c) << (exp_c - GRID);
    if (c[31] == product_sign) return fp_round(product_sign, product + addend, GRID, 1'b0, rm);
    if (product > addend) return fp_round(product_sign, product - addend, GRID, 1'b0, rm);
    if (addend > product) return fp_round(c[31], addend - product, GRID, 1'b0, rm);
    return {5'd0, rm == RM_RDN, 31'd0};
  endfunction

  function automatic void fp_normalize(inout bit [23:0] significand, inout int exponent);
    /* verilator no_inline_task */
    while (!significand[23]) begin
      significand = significand << 1;
      exponent = exponent - 1;
    end
  endfunction

  function automatic bit [36:0] fp_div(bit [31:0] a, bit [31:0] b, bit [1:0] rm);
    /* verilator no_inline_task */
    bit         sign = a[31] ^ b[31];
    bit [23:0]  sig_a;
    bit [23:0]  sig_b;
    int         exp_a;
    int         exp_b;
    bit [127:0] numerator;
    bit [127:0] quotient;
    bit [127:0] remainder;
    if (fp_is_nan(a) || fp_is_nan(b)) return {(fp_is_snan(a) || fp_is_snan(b)) ? FLAG_NV : 5'd0, QNAN};
    if (fp_is_inf(a) && fp_is_inf(b)) return {FLAG_NV, QNAN};
    if (fp_is_zero(a) && fp_is_zero(b)) return {FLAG_NV, QNAN};
    if (fp_is_inf(a)) return {5'd0, sign, 8'hFF, 23'd0};
    if (fp_is_inf(b)) return {5'd0, sign, 31'd0};
    if (fp_is_zero(b)) return {FLAG_DZ, sign, 8'hFF, 23'd0};
    if (fp_is_zero(a)) return {5'd0, sign, 31'd0};
    fp_unpack(a, sig_a, exp_a);
    fp_unpack(b, sig_b, exp_b);
    fp_normalize(sig_a, exp_a);
    fp_normalize(sig_b, exp_b);
    numerator = 128'(sig_a) << 60;
    quotient = numerator / 128'(sig_b);
    remainder = numerator % 128'(sig_b);
    return fp_round(sign, wide_t'(quotient), exp_a - exp_b - 60, remainder != 0, rm);
  endfunction

  function automatic bit [127:0] isqrt(bit [127:0] n);
    /* verilator no_inline_task */
    bit [127:0] root = '0;
    bit [127:0] bit_value = 128'd1 << 126;
    while (bit_value > n) bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (n >= root + bit_value) begin
        n = n - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic bit [36:0] fp_sqrt(bit [31:0] a, bit [1:0] rm);
    /* verilator no_inline_task */
    bit [23:0]  sig_a;
    int         exp_a;
    bit [127:0] radicand;
    bit [127:0] root;
    if (fp_is_nan(a)) return {fp_is_snan(a) ? FLAG_NV : 5'd0, QNAN};
    if (fp_is_zero(a)) return {5'd0, a};
    if (a[31]) return {FLAG_NV, QNAN};
    if (fp_is_inf(a)) return {5'd0, a};
    fp_unpack(a, sig_a, exp_a);
    fp_normalize(sig_a, exp_a);
    radicand = 128'(sig_a) << 60;
    if (exp_a % 2 != 0) begin
      radicand = radicand << 1;
      exp_a = exp_a - 1;
    end
    root = isqrt(radicand);
    return fp_round(1'b0, wide_t'(root), exp_a / 2 - 30, root * root != radicand, rm);
  endfunction

  // One lane element of an FMA-family operation
  function automatic bit [36:0] fp_lane(bit [5:0] opcode, bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [1:0] rm);
    /* verilator no_inline_task */
    localparam bit [31:0] ONE = 32'h3F80_0000;
    case (opcode)
      OP_FADD:   return fp_fma(a, ONE, b, rm, 1'b0);
      OP_FSUB:   return fp_fma(a, ONE, {~b[31], b[30:0]}, rm, 1'b0);
      OP_FMUL:   return fp_fma(a, b, 32'd0, rm, 1'b1);
      OP_FMADD:  return fp_fma(a, b, c, rm, 1'b0);
      OP_FMSUB:  return fp_fma(a, b, {~c[31], c[30:0]}, rm, 1'b0);
      OP_FNMSUB: return fp_fma({~a[31], a[30:0]}, b, c, rm, 1'b0);
      OP_FNMADD: return fp_fma({~a[31], a[30:0]}, b, {~c[31], c[30:0]}, rm, 1'b0);
      OP_FDIV:   return fp_div(a, b, rm);
      OP_FSQRT:  return fp_sqrt(a, rm);
      default:   return '0;
    endcase
  endfunction

  // One lane element of a pixel operation
  function automatic bit [31:0] pixel_lane(bit [5:0] opcode, bit [31:0] a, bit [31:0] b);
    /* verilator no_inline_task */
    bit [31:0] r = '0;
    if (opcode inside {[OP_PADD8:OP_PABSD8]}) begin
      for (int i = 0; i < 4; i++) begin
        bit [7:0] x = a[8*i +: 8];
        bit [7:0] y = b[8*i +: 8];
        bit [8:0] sum = {1'b0, x} + {1'b0, y};
        bit [7:0] value;
        case (opcode)
          OP_PADD8:  value = x + y;
          OP_PSUB8:  value = x - y;
          OP_PADDS8: value = sum[8] ? 8'hFF : sum[7:0];
          OP_PSUBS8: value = (x > y) ? x - y : 8'd0;
          OP_PAVG8:  value = 8'((sum + 9'd1) >> 1);
          OP_PMIN8:  value = (x < y) ? x : y;
          OP_PMAX8:  value = (x > y) ? x : y;
          default:   value = (x > y) ? x - y : y - x;
        endcase
        r[8*i +: 8] = value;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        bit [15:0]   x = a[16*i +: 16];
        bit [15:0]   y = b[16*i +: 16];
        int          sx = int'(signed'(x));
        int          sy = int'(signed'(y));
        int          s;
        bit [16:0]   sum = {1'b0, x} + {1'b0, y};
        bit [31:0]   product = 32'(x) * 32'(y);
        bit [15:0]   value;
        case (opcode)
          OP_PADD16:  value = x + y;
          OP_PSUB16:  value = x - y;
          OP_PADDS16: begin
            s = sx + sy;
            value = (s > 32767) ? 16'h7FFF : (s < -32768) ? 16'h8000 : 16'(s);
          end
          OP_PSUBS16: begin
            s = sx - sy;
            value = (s > 32767) ? 16'h7FFF : (s < -32768) ? 16'h8000 : 16'(s);
          end
          OP_PAVG16:  value = 16'((sum + 17'd1) >> 1);
          OP_PMIN16:  value = (sx < sy) ? x : y;
          OP_PMAX16:  value = (sx > sy) ? x : y;
          default:    value = product[15:0];
        endcase
        r[16*i +: 16] = value;
      end
    end
    return r;
  endfunction

  function automatic bit [127:0] shuffle(bit [127:0] a, bit [127:0] b, bit [127:0] c);
    /* verilator no_inline_task */
    bit [255:0] source = {b, a};
    bit [127:0] r;
    for (int i = 0; i < 16; i++) r[8*i +: 8] = source[8 * int'(c[8*i +: 5]) +: 8];
    return r;
  endfunction

  // Whole-vector result of a writing operation, giving {flags, result}
  function automatic bit [132:0] execute(bit [5:0] opcode, bit [127:0] a, bit [127:0] b, bit [127:0] c, bit [1:0] rm);
    /* verilator no_inline_task */
    bit [127:0] result = '0;
    bit [4:0]   flags = '0;
    bit [36:0]  lane;
    if (opcode == OP_SHUF) return {5'd0, shuffle(a, b, c)};
    for (int k = 0; k < 4; k++) begin
      if (opcode inside {[OP_PADD8:OP_PMUL16]}) begin
        result[32*k +: 32] = pixel_lane(opcode, a[32*k +: 32], b[32*k +: 32]);
      end else begin
        lane = fp_lane(opcode, a[32*k +: 32], b[32*k +: 32], c[32*k +: 32], rm);
        result[32*k +: 32] = lane[31:0];
        flags |= lane[36:32];
      end
    end
    return {flags, result};
  endfunction

  // Hsiao (39,32) code
  localparam bit [31:0] ECC_MASK [7] = '{32'h0000_7FFF, 32'h01FF_801F, 32'h7E07_81E1, 32'h8E38_8E22,
                                        32'hB2C9_3244, 32'hD552_5488, 32'h69A4_6910};

  function automatic bit [6:0] ecc_check(bit [31:0] data);
    /* verilator no_inline_task */
    bit [6:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(data & ECC_MASK[j]);
    return check;
  endfunction

  function automatic bit [6:0] ecc_column(int i);
    /* verilator no_inline_task */
    bit [6:0] column;
    for (int j = 0; j < 7; j++) column[j] = ECC_MASK[j][i];
    return column;
  endfunction

  // Decode a stored 39-bit word, giving {uncorrectable, corrected, data}
  function automatic bit [33:0] ecc_decode(bit [38:0] word);
    /* verilator no_inline_task */
    bit [31:0] data = word[31:0];
    bit [6:0]  syndrome = ecc_check(word[31:0]) ^ word[38:32];
    if (syndrome == 0) return {2'b00, data};
    if ($countones(syndrome) == 1) return {2'b01, data};
    for (int i = 0; i < 32; i++) begin
      if (ecc_column(i) == syndrome) begin
        data[i] = ~data[i];
        return {2'b01, data};
      end
    end
    return {2'b10, data};
  endfunction

  // FP32 values for tests
  function automatic bit [31:0] float_ordinary();
    /* verilator no_inline_task */
    bit [31:0] r = $urandom();
    r[30:23] = 8'(117 + $urandom_range(20));
    return r;
  endfunction

  function automatic bit [31:0] float_special();
    /* verilator no_inline_task */
    case ($urandom_range(15))
      0:  return 32'h0000_0000;
      1:  return 32'h8000_0000;
      2:  return 32'h7F80_0000;
      3:  return 32'hFF80_0000;
      4:  return 32'h7FC0_0000 | ($urandom() & 32'h003F_FFFF);
      5:  return 32'h7F80_0001 | ($urandom() & 32'h003F_FFFF);
      6:  return {1'($urandom()), 8'd0, 23'($urandom())};
      7:  return {1'($urandom()), 8'd1, 23'($urandom())};
      8:  return {1'($urandom()), 8'hFE, 23'($urandom())};
      9:  return {1'($urandom()), 8'd0, 23'd1};
      10: return {1'($urandom()), 8'(1 + $urandom_range(30)), 23'($urandom())};
      11: return {1'($urandom()), 8'(220 + $urandom_range(34)), 23'($urandom())};
      12: return 32'h3F80_0000;
      13: return {1'($urandom()), 8'd127, 23'($urandom() & 32'h7)};
      default: return $urandom();
    endcase
  endfunction

  function automatic bit [31:0] float_any(int special_percent);
    /* verilator no_inline_task */
    if ($urandom_range(99) < special_percent) return float_special();
    return float_ordinary();
  endfunction

  // Register classes used by generated traffic
  localparam int CLASS_FLOAT = 0;
  localparam int CLASS_PIXEL = 1;
  localparam int CLASS_CONTROL = 2;
  localparam int CLASS_ANY = 3;

  // Operation records
  typedef struct {
    bit         is_load;
    bit [5:0]   opcode;
    bit [4:0]   dst;
    bit [4:0]   src_a;
    bit [4:0]   src_b;
    bit [4:0]   src_c;
    bit [5:0]   tag;
    bit         reserved;
    bit [127:0] data;
    bit [5:0]   file_expect;
    bit         from_file;
    bit         probe;
    longint     not_before;
    int         expect_latency;
    int         line;
  } item_t;

  typedef struct {
    item_t      item;
    int         kind;
    int         thread;
    longint     issue_edge;
    bit [4:0]   flags;
    bit         error;
    bit [127:0] store_data;
    int         extra;
    bit         conflict_free;
    bit         exempt;
    bit         write_conflicted;
    bit         in_window;
    bit [31:0]  reads;
    bit [3:0]   lanes_corrected;
    bit [3:0]   lanes_uncorrected;
    int         queue_ahead;
  } flight_t;

  // Random choices and failure text
  function automatic bit chance(int percent);
    /* verilator no_inline_task */
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic string describe(flight_t f);
    /* verilator no_inline_task */
    return $sformatf("thread %0d tag %02h op %02h dst r%0d src r%0d r%0d r%0d issued at edge %0d",
                     f.thread, f.item.tag, f.item.opcode, f.item.dst, f.item.src_a, f.item.src_b,
                     f.item.src_c, f.issue_edge);
  endfunction

  // Program building
  function automatic item_t blank_item();
    /* verilator no_inline_task */
    item_t it;
    it.is_load = 1'b0;
    it.opcode = OP_NOP;
    it.dst = 5'($urandom());
    it.src_a = 5'($urandom());
    it.src_b = 5'($urandom());
    it.src_c = 5'($urandom());
    it.tag = '0;
    it.reserved = 1'($urandom());
    it.data = '0;
    it.file_expect = '0;
    it.from_file = 1'b0;
    it.probe = 1'b0;
    it.not_before = 0;
    it.expect_latency = -1;
    it.line = 0;
    return it;
  endfunction

  // Unused fields keep random values, which the design must ignore
  function automatic item_t make_op(bit [5:0] opcode, int dst, int a, int b, int c);
    /* verilator no_inline_task */
    item_t    it = blank_item();
    bit [2:0] used = op_reads(opcode);
    it.opcode = opcode;
    if (op_writes(opcode)) it.dst = 5'(dst);
    if (used[0] || opcode == OP_MODE) it.src_a = 5'(a);
    if (used[1]) it.src_b = 5'(b);
    if (used[2]) it.src_c = 5'(c);
    return it;
  endfunction

  function automatic item_t make_load(int dst, bit [127:0] data);
    /* verilator no_inline_task */
    item_t it = blank_item();
    it.is_load = 1'b1;
    it.opcode = OP_LOAD;
    it.dst = 5'(dst);
    it.data = data;
    return it;
  endfunction

  // Generated register values
  function automatic bit [127:0] random_vector(int r, int special_percent);
    /* verilator no_inline_task */
    bit [127:0] value;
    for (int k = 0; k < 4; k++) begin
      if (r < 16) value[32*k +: 32] = float_any(special_percent);
      else value[32*k +: 32] = $urandom();
    end
    return value;
  endfunction

  // Register choice for generated traffic
  function automatic bit in_class(int r, int register_class);
    /* verilator no_inline_task */
    case (register_class)
      CLASS_FLOAT:   return r < 16;
      CLASS_PIXEL:   return r >= 16 && r < 28;
      CLASS_CONTROL: return r >= 28;
      default:       return 1'b1;
    endcase
  endfunction

  // A register of a class in a bank (bank < 0: any), avoiding the last
  // three destinations and, for a destination, one bank
  function automatic int pick_from(int last0, int last1, int last2, int avoid_bank, int register_class, int bank);
    /* verilator no_inline_task */
    int choices [$];
    int kept [$];
    for (int r = 0; r < 32; r++) begin
      if (in_class(r, register_class) && (bank < 0 || r % 4 == bank) && r != last0 && r != last1 && r != last2)
        choices.push_back(r);
    end
    if (bank < 0 && avoid_bank >= 0) begin
      foreach (choices[i]) if (choices[i] % 4 != avoid_bank) kept.push_back(choices[i]);
      if (kept.size() > 0) choices = kept;
    end
    if (choices.size() == 0) begin
      for (int r = 0; r < 32; r++) if (in_class(r, register_class) && (bank < 0 || r % 4 == bank)) choices.push_back(r);
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void bank_order(output int banks [4]);
    /* verilator no_inline_task */
    for (int i = 0; i < 4; i++) banks[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j = int'($urandom_range(i));
      int keep = banks[i];
      banks[i] = banks[j];
      banks[j] = keep;
    end
  endfunction

  // One operation with no two distinct sources in a bank
  function automatic item_t free_op_from(int last0, int last1, int last2, int avoid_bank);
    /* verilator no_inline_task */
    int       banks [4];
    int       roll = int'($urandom_range(99));
    bit [5:0] opcode;
    int       dst = 0;
    int       a = 0;
    int       b = 0;
    int       c = 0;
    bank_order(banks);
    if (roll < 50) begin
      opcode = 6'(8 + $urandom_range(6));
      a = pick_from(last0, last1, last2, -1, CLASS_FLOAT, banks[0]);
      b = chance(10) ? a : pick_from(last0, last1, last2, -1, CLASS_FLOAT, banks[1]);
      c = chance(10) ? b : pick_from(last0, last1, last2, -1, CLASS_FLOAT, banks[2]);
      dst = pick_from(last0, last1, last2, avoid_bank, CLASS_FLOAT, -1);
    end else if (roll < 80) begin
      opcode = 6'(32 + $urandom_range(15));
      a = pick_from(last0, last1, last2, -1, CLASS_PIXEL, banks[0]);
      b = chance(10) ? a : pick_from(last0, last1, last2, -1, CLASS_PIXEL, banks[1]);
      dst = pick_from(last0, last1, last2, avoid_bank, CLASS_PIXEL, -1);
    end else if (roll < 92) begin
      opcode = OP_SHUF;
      c = pick_from(last0, last1, last2, -1, CLASS_CONTROL, banks[0]);
      a = pick_from(last0, last1, last2, -1, chance(50) ? CLASS_PIXEL : CLASS_FLOAT, banks[1]);
      b = pick_from(last0, last1, last2, -1, chance(50) ? CLASS_PIXEL : CLASS_FLOAT, banks[2]);
      dst = pick_from(last0, last1, last2, avoid_bank, CLASS_PIXEL, -1);
    end else if (roll < 98) begin
      opcode = OP_STORE;
      a = pick_from(last0, last1, last2, -1, CLASS_ANY, -1);
    end else if (roll < 99) begin
      opcode = OP_MODE;
      a = int'($urandom_range(31));
    end else begin
      opcode = OP_NOP;
    end
    return make_op(opcode, dst, a, b, c);
  endfunction

  // One operation with extra reads of one bank (1 or 2)
  function automatic item_t conflict_op_from(int last0, int last1, int last2, int extra);
    /* verilator no_inline_task */
    int       bank = int'($urandom_range(3));
    int       regs [$];
    int       spare [$];
    bit [5:0] opcode;
    int       dst;
    for (int r = bank; r < 16; r += 4) begin
      if (r != last0 && r != last1 && r != last2) regs.push_back(r);
      else spare.push_back(r);
    end
    regs.shuffle();
    while (regs.size() < 3) regs.push_back(spare.pop_front());
    if (extra == 1) begin
      case ($urandom_range(3))
        0: opcode = OP_FADD;
        1: opcode = OP_FMUL;
        2: opcode = OP_PADD16;
        default: opcode = OP_FDIV;
      endcase
      // A repeated source still leaves two distinct reads in the bank
      if (chance(50)) opcode = OP_FMADD;
      dst = pick_from(last0, last1, last2, -1, CLASS_FLOAT, -1);
      return make_op(opcode, dst, regs[0], regs[1],
                     chance(50) ? regs[0] : pick_from(last0, last1, last2, -1, CLASS_FLOAT, (bank + 1) % 4));
    end
    opcode = chance(70) ? 6'(8'h0B + $urandom_range(3)) : OP_SHUF;
    dst = pick_from(last0, last1, last2, -1, opcode == OP_SHUF ? CLASS_PIXEL : CLASS_FLOAT, -1);
    return make_op(opcode, dst, regs[0], regs[1], regs[2]);
  endfunction

  // Names of a comma-separated plusarg
  function automatic void split_list(string list, ref string names [$]);
    /* verilator no_inline_task */
    int first = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Vector file lines
  function automatic bit skip_line(string line);
    /* verilator no_inline_task */
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
