// 32-bit integer unit of one lane
//
// The whole operation is done in the first stage, and stages 2 and 3 only carry the result so that
// it leaves in step with the FMA. One 33-bit adder serves add, subtract, the compares and min/max,
// and one right shifter serves all three shifts, with the operand reversed for a left shift.
module int_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_valid,
  input  logic [5:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [5:0] IADD = 6'h08;
  localparam logic [5:0] ISUB = 6'h09;
  localparam logic [5:0] AND  = 6'h0A;
  localparam logic [5:0] OR   = 6'h0B;
  localparam logic [5:0] XOR  = 6'h0C;
  localparam logic [5:0] SHL  = 6'h0D;
  localparam logic [5:0] SHR  = 6'h0E;
  localparam logic [5:0] SAR  = 6'h0F;
  localparam logic [5:0] SEQ  = 6'h10;
  localparam logic [5:0] SNE  = 6'h11;
  localparam logic [5:0] SLT  = 6'h12;
  localparam logic [5:0] SLE  = 6'h13;
  localparam logic [5:0] SLTU = 6'h14;
  localparam logic [5:0] SLEU = 6'h15;
  localparam logic [5:0] MIN  = 6'h18;
  localparam logic [5:0] MAX  = 6'h19;
  localparam logic [5:0] MINU = 6'h1A;
  localparam logic [5:0] MAXU = 6'h1B;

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

  // add and compare
  logic        subtract;
  logic        signed_compare;
  logic [32:0] sum;
  logic        less;
  logic        equal;

  assign subtract = op != IADD;
  assign signed_compare = op == SLT || op == SLE || op == MIN || op == MAX;
  assign sum = {signed_compare & a[31], a}
             + ({signed_compare & b[31], b} ^ {33{subtract}})
             + {32'd0, subtract};
  assign less = sum[32];
  assign equal = a == b;

  // shifts
  logic        shift_left;
  logic [31:0] a_reversed;
  logic [31:0] shift_input;
  logic [31:0] shift_fill;
  logic [31:0] shift_output;
  logic [31:0] output_reversed;
  logic [31:0] shifted;

  assign shift_left = op == SHL;
  assign a_reversed = {<<{a}};
  assign shift_input = shift_left ? a_reversed : a;
  assign shift_fill = {32{op == SAR && a[31]}} & ~(32'hFFFF_FFFF >> b[4:0]);
  assign shift_output = (shift_input >> b[4:0]) | shift_fill;
  assign output_reversed = {<<{shift_output}};
  assign shifted = shift_left ? output_reversed : shift_output;

  // result select
  logic [31:0] value;

  always_comb begin
    case (op)
      IADD:    value = sum[31:0];
      ISUB:    value = sum[31:0];
      AND:     value = a & b;
      OR:      value = a | b;
      XOR:     value = a ^ b;
      SHL:     value = shifted;
      SHR:     value = shifted;
      SAR:     value = shifted;
      SEQ:     value = {31'd0, equal};
      SNE:     value = {31'd0, ~equal};
      SLT:     value = {31'd0, less};
      SLE:     value = {31'd0, less | equal};
      SLTU:    value = {31'd0, less};
      SLEU:    value = {31'd0, less | equal};
      MIN:     value = less ? a : b;
      MAX:     value = less ? b : a;
      MINU:    value = less ? a : b;
      MAXU:    value = less ? b : a;
      default: value = 32'd0;
    endcase
  end

  // result pipeline
  logic [31:0] s1_result;
  logic [31:0] s2_result;

  always_ff @(posedge stage1_clk) begin
    s1_result <= value;
  end

  always_ff @(posedge stage2_clk) begin
    s2_result <= s1_result;
  end

  always_ff @(posedge stage3_clk) begin
    result <= s2_result;
  end

endmodule
