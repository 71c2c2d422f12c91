// FP32 fused multiply-add of one lane
//
// The product and the addend meet in a 76-bit window. The product sits in bits 49:2, and the addend
// starts in bits 75:52 and is shifted right by the exponent difference, its bits below the window
// kept only as a sticky bit. Stage 1 unpacks, multiplies in two halves and aligns the addend, stage 2
// adds or subtracts in magnitude, stage 3 normalizes with a shift that stops at the subnormal
// boundary, and stage 4 rounds to nearest even and packs, with the special cases forced last.
module fma_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_valid,
  input  logic [1:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // stage register clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Stage 1

  // FMUL adds -0 and FADD multiplies by +1
  logic        is_fmul;
  logic        is_fadd;
  logic [31:0] operand [3];

  assign is_fmul = op == 2'b01;
  assign is_fadd = op == 2'b10;
  assign operand[0] = a;
  assign operand[1] = is_fadd ? 32'h3F80_0000 : b;
  assign operand[2] = is_fadd ? b : (is_fmul ? 32'h8000_0000 : c);

  // unpack, with zeros and subnormals at exponent 1
  logic [7:0]  exponent [3];
  logic [23:0] mantissa [3];
  logic [1:0]  is_zero;
  logic [2:0]  is_infinite;
  logic [2:0]  is_nan;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      exponent[i] = operand[i][30:23] == 8'd0 ? 8'd1 : operand[i][30:23];
      mantissa[i] = {operand[i][30:23] != 8'd0, operand[i][22:0]};
      is_infinite[i] = operand[i][30:23] == 8'hFF && operand[i][22:0] == 23'd0;
      is_nan[i] = operand[i][30:23] == 8'hFF && operand[i][22:0] != 23'd0;
    end
  end

  assign is_zero[0] = operand[0][30:0] == 31'd0;
  assign is_zero[1] = operand[1][30:0] == 31'd0;

  // special cases
  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_infinite;
  logic invalid;
  logic infinite;
  logic infinite_sign;

  assign product_sign = operand[0][31] ^ operand[1][31];
  assign addend_sign = operand[2][31];
  assign product_zero = is_zero[0] | is_zero[1];
  assign product_infinite = is_infinite[0] | is_infinite[1];
  assign invalid = (|is_nan)
                 | (is_infinite[0] & is_zero[1])
                 | (is_zero[0] & is_infinite[1])
                 | (product_infinite & is_infinite[2] & (product_sign ^ addend_sign));
  assign infinite = product_infinite | is_infinite[2];
  assign infinite_sign = product_infinite ? product_sign : addend_sign;

  // Window scale: bit j of the window weighs 2**(scale - 202 + j). It follows the product unless
  // the addend sits at the top of the window, where the product is only needed as a sticky term.
  logic [8:0]         product_exponent;
  logic signed [10:0] product_scale;
  logic signed [10:0] shift_wanted;
  logic               addend_on_top;
  logic [6:0]         shift;
  logic [8:0]         scale;

  assign product_exponent = exponent[0] + exponent[1];
  assign product_scale = $signed({2'b00, product_exponent}) - 11'sd100;
  assign shift_wanted = product_scale - $signed({3'b000, exponent[2]});
  assign addend_on_top = shift_wanted <= 11'sd0 || product_zero;
  assign shift = addend_on_top ? 7'd0 : (shift_wanted > 11'sd76 ? 7'd76 : shift_wanted[6:0]);
  assign scale = addend_on_top ? {1'b0, exponent[2]} : product_scale[8:0];

  // addend alignment
  logic [75:0] addend_window;
  logic [23:0] below_window;
  logic        addend_sticky;

  assign addend_window = {mantissa[2], 52'd0} >> shift;
  assign below_window = ~(24'hFF_FFFF << (shift - 7'd52));
  assign addend_sticky = shift > 7'd52 && (mantissa[2] & below_window) != 24'd0;

  // product in two halves
  logic [35:0] product_high;
  logic [35:0] product_low;

  assign product_high = mantissa[0] * mantissa[1][23:12];
  assign product_low = mantissa[0] * mantissa[1][11:0];

  logic [35:0] s1_product_high;
  logic [35:0] s1_product_low;
  logic [75:0] s1_addend;
  logic        s1_addend_sticky;
  logic [8:0]  s1_scale;
  logic        s1_subtract;
  logic        s1_product_sign;
  logic        s1_invalid;
  logic        s1_infinite;
  logic        s1_infinite_sign;

  always_ff @(posedge stage1_clk) begin
    s1_product_high <= product_high;
    s1_product_low <= product_low;
    s1_addend <= addend_window;
    s1_addend_sticky <= addend_sticky;
    s1_scale <= scale;
    s1_subtract <= product_sign ^ addend_sign;
    s1_product_sign <= product_sign;
    s1_invalid <= invalid;
    s1_infinite <= infinite;
    s1_infinite_sign <= infinite_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 2

  // Both differences are formed at once so that no negation follows the adder. When the addend has
  // a sticky bit the product is the larger, and forward_sum is the floor of the true difference.
  logic [76:0] product_window_high;
  logic [76:0] product_window_low;
  logic [76:0] addend_term;
  logic [76:0] forward_sum;
  logic [75:0] reverse_difference;
  logic        negative;
  logic [75:0] magnitude;

  assign product_window_high = {27'd0, s1_product_high, 14'd0};
  assign product_window_low = {39'd0, s1_product_low, 2'd0};
  assign addend_term = s1_subtract ? ~{1'b0, s1_addend} : {1'b0, s1_addend};
  assign forward_sum = product_window_high + product_window_low + addend_term
                     + {76'd0, s1_subtract & ~s1_addend_sticky};
  assign reverse_difference = s1_addend + ~product_window_high[75:0] + ~product_window_low[75:0] + 76'd2;
  assign negative = s1_subtract & forward_sum[76];
  assign magnitude = negative ? reverse_difference : forward_sum[75:0];

  logic [75:0] s2_magnitude;
  logic        s2_sticky;
  logic [8:0]  s2_scale;
  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_invalid;
  logic        s2_infinite;
  logic        s2_infinite_sign;

  always_ff @(posedge stage2_clk) begin
    s2_magnitude <= magnitude;
    s2_sticky <= s1_addend_sticky;
    s2_scale <= s1_scale;
    s2_sign <= s1_product_sign ^ negative;
    s2_subtract <= s1_subtract;
    s2_invalid <= s1_invalid;
    s2_infinite <= s1_infinite;
    s2_infinite_sign <= s1_infinite_sign;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 3

  // A marker bit stops the leading-zero count at the subnormal boundary (scale - 1 zeros).
  logic [8:0]   limit;
  logic [75:0]  marker;
  logic [127:0] padded;

  assign limit = s2_scale - 9'd1;
  assign marker = {1'b1, 75'd0} >> limit;
  assign padded = {s2_magnitude | marker, 1'b1, 51'd0};

  // leading zeros by a tree of pairs
  logic [127:0]    zero_tree  [8];
  logic [6:0]      count_tree [8][128];
  logic [6:0]      leading_zeros;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      zero_tree[level] = '0;
      for (int i = 0; i < 128; i++) begin
        count_tree[level][i] = '0;
      end
    end

    for (int i = 0; i < 128; i++) begin
      zero_tree[0][i] = ~padded[i];
    end

    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        zero_tree[level][i] = zero_tree[level - 1][2 * i + 1] & zero_tree[level - 1][2 * i];
        if (zero_tree[level - 1][2 * i + 1]) begin
          count_tree[level][i] = count_tree[level - 1][2 * i] | (7'd1 << (level - 1));
        end else begin
          count_tree[level][i] = count_tree[level - 1][2 * i + 1];
        end
      end
    end

    leading_zeros = count_tree[7][0];
  end

  // normalize
  logic [75:0] normalized;
  logic [8:0]  biased_exponent;
  logic        exact_zero;
  logic        sign;

  assign normalized = s2_magnitude << leading_zeros;
  assign biased_exponent = limit - {2'd0, leading_zeros};
  assign exact_zero = s2_magnitude == 76'd0;

  // an exact zero is +0 unless both terms were zeros of one sign
  always_comb begin
    if (s2_infinite) begin
      sign = s2_infinite_sign;
    end else if (exact_zero) begin
      sign = s2_sign & ~s2_subtract;
    end else begin
      sign = s2_sign;
    end
  end

  logic [23:0] s3_mantissa;
  logic        s3_guard;
  logic        s3_sticky;
  logic [8:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_zero;
  logic        s3_invalid;
  logic        s3_infinite;

  always_ff @(posedge stage3_clk) begin
    s3_mantissa <= normalized[75:52];
    s3_guard <= normalized[51];
    s3_sticky <= (|normalized[50:0]) | s2_sticky;
    s3_exponent <= biased_exponent;
    s3_sign <= sign;
    s3_zero <= exact_zero;
    s3_invalid <= s2_invalid;
    s3_infinite <= s2_infinite;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 4

  // The exponent field is one below the true one, so the hidden bit of a normal result adds it
  // back and a subnormal one keeps field 0. A carry out of the significand moves into the field.
  logic        round_up;
  logic        overflow;
  logic [30:0] rounded;

  assign round_up = s3_guard & (s3_sticky | s3_mantissa[0]);
  assign overflow = s3_exponent >= 9'd254;
  assign rounded = {s3_exponent[7:0], 23'd0} + {7'd0, s3_mantissa} + {30'd0, round_up};

  always_comb begin
    if (s3_invalid) begin
      result = 32'h7FFF_FFFF;
    end else if (s3_infinite) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      result = {s3_sign, 31'd0};
    end else if (overflow) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      result = {s3_sign, rounded};
    end
  end

endmodule
